set core_period 20.0
set scan_shift 0
set test_enable 1
source [file join [file dirname [info script]] lrc_stripe.sdc]
