# timing views for the top: func timing without driving cells
set core_period 8.0
set scan_shift 0
set test_enable 0
set port_drivers 0
source [file join [file dirname [info script]] lrc_stripe.sdc]
