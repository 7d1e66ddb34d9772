set ::sdc_mode capture
source [file join [file dirname [info script]] criffel_lrc.sdc]
