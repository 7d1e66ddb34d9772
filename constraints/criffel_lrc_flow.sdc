set ::sdc_mode flow
source [file join [file dirname [info script]] criffel_lrc.sdc]
