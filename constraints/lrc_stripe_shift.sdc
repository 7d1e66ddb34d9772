set core_period 40.0
set scan_shift 1
set test_enable 1
source [file join [file dirname [info script]] lrc_stripe.sdc]
