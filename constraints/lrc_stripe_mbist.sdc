# the macros' BIST pins are timed in func as well, so this mode differs only in name
set core_period 8.0
set scan_shift 0
set test_enable 0
source [file join [file dirname [info script]] lrc_stripe.sdc]
