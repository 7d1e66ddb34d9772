# antenna margin
# The router's check leaves out the metal inside the memories' input pins
# (a ratio of about 50 on their address pins), and passed a net that sign-off
# read at 230 against 200. Repair works with 30% in hand, and nets that got
# diodes are routed again.
if {[llength [repair_antennas -ratio_margin 30]]} {
    detailed_route {*}$::all_args
}
check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas_margin.log
