set kit $::env(FLOW_HOME)/platforms/ihp-sg13g2
set stripe_power [expr {$::env(IR_STRIPE_MW) * 1e-3}]

# typical corner, as the drop limit is judged there
read_liberty $kit/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $::env(TOP_STRIPE_TYP_LIB)
read_db $::env(IR_DB)
set ::sdc_mode func
set ::clock_tree_built 1
source $::env(IR_ROOT)/constraints/criffel_lrc.sdc
set_propagated_clock [all_clocks]
source $kit/setRC.tcl
estimate_parasitics -placement

# The partitions draw the power of their own runs, which the top's timing
# views do not carry, so it is set by instance.
foreach instance [get_cells -filter "ref_name == lrc_stripe" *] {
  set_pdnsim_inst_power -inst [get_full_name $instance] -power $stripe_power
}
report_power

foreach {net volts} {VDD 1.2 VSS 0.0} {
  set_pdnsim_net_voltage -net $net -voltage $volts
  analyze_power_grid -net $net -voltage_file $::env(IR_DIR)/$net.voltage.csv \
    -error_file $::env(IR_DIR)/$net.errors
}
