# The mode files set core_period, scan_shift, test_enable and port_drivers and
# then source this file. Alone it serves the layout: scan_en and test_mode stay
# free, so the scan paths get hold repair too.
if {![info exists core_period]} { set core_period 8.0 }
if {![info exists port_drivers]} { set port_drivers 1 }

# core_clk
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 0.24 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# test controls
# scan_en and test_mode are static in each mode, so each mode file holds them by
# case analysis: they select shift, capture or the functional clocks and resets.
if {[info exists scan_shift]} {
    set_case_analysis $scan_shift [get_ports scan_en]
}
if {[info exists test_enable]} {
    set_case_analysis $test_enable [get_ports test_mode]
}

# port groups
set census_inputs  [get_ports {cs_valid cs_data[*] cs_row[*] cs_col[*]}]
set census_outputs [get_ports cs_ready]
set map_inputs     [get_ports ms_ready]
set map_outputs    [get_ports {ms_valid ms_data[*] ms_row[*] ms_col[*]}]
set command_inputs [get_ports {sm_cmd_valid sm_cmd[*] sm_bounds[*]}]
set command_outputs [get_ports {sm_row_ready sm_done sm_summary[*] idle}]
set seam_inputs    [get_ports {smw_valid smw_op smw_addr[*] smw_e1[*] sme_valid sme_op sme_addr[*] sme_cd[*]}]
set seam_outputs   [get_ports {smw_rvalid smw_rdata[*] sme_rvalid sme_rdata[*]}]
set config_inputs  [get_ports {stripe_id[*] cfg_passes[*] cfg_margin[*] cfg_tolerance}]
set mbist_inputs   [get_ports {bist_en bist_men bist_wen bist_ren bist_addr[*] bist_data bist_clear}]
set mbist_outputs  [get_ports {bist_fail[*]}]
set reset_inputs   [get_ports rst_n]
set test_inputs    [get_ports {test_mode scan_en scan_in[*]}]
set test_outputs   [get_ports {scan_out[*]}]

set data_inputs  [concat $census_inputs $map_inputs $command_inputs $seam_inputs $config_inputs $mbist_inputs $reset_inputs $test_inputs]
set data_outputs [concat $census_outputs $map_outputs $command_outputs $seam_outputs $mbist_outputs $test_outputs]

# drivers and loads
# the views for the top are written without driving cells
if {$port_drivers} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [concat [get_ports core_clk] $data_inputs]
}
set_load 0.010 $data_outputs

# port budgets
# Each port meets a register of the top across the pin. Half the period goes to
# each side, and the top's half gives up 0.4 ns to the partition for the wire
# from the west-edge pins to port registers up to 1.3 mm into the band. The
# least delays are the top's fastest clock-to-output and its register's hold.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set port_budget [expr {$core_period / 2.0 - 0.4}]

set_input_delay {*}$outside -max $port_budget $data_inputs
set_input_delay {*}$outside -min 0.1 $data_inputs
set_output_delay {*}$outside -max $port_budget $data_outputs
set_output_delay {*}$outside -min 0.0 $data_outputs

# observe flops
# Their clock gate opens only with test_mode or scan_en, so in func and mbist
# they capture nothing, and the map macros' negative setup would leave no
# room to time them at 8 ns. Those modes need no exception: with both pins
# held at 0 by case analysis the gate's output is constant, so the timer
# takes no clock to the observe flops and checks none of their data pins. A
# false path there matched no path in any mode, and the sign-off's
# exceptions check rejected it. The RTL assertion observe_held holds the
# flops steady while the gate is shut. Shift and capture time them like any
# register. The layout, which times one 8 ns clock with the test pins free,
# times them over two cycles as a stand-in for capture at 20 ns.
set observe_data [get_pins -quiet *u_observe.signature*/D]
if {![info exists scan_shift] && [llength $observe_data]} {
    # see above: the layout's stand-in for capture at 20 ns
    set_multicycle_path -setup 2 -to $observe_data
    # see above: hold stays on the launching edge
    set_multicycle_path -hold 1 -to $observe_data
}
