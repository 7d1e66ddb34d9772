set sdc_mode [expr {[info exists ::sdc_mode] ? $::sdc_mode : "func"}]
if {$sdc_mode ni {func mbist shift capture flow}} {
  error "criffel_lrc.sdc: unknown mode $sdc_mode"
}

# clocks
# the tester's edges; a copy of this file that carries them inline skips it
if {![info exists tester_shift]} {
  source [file join [file dirname [info script]] tester.tcl]
}
set tester [dict create shift $tester_shift capture $tester_capture]
set core_period [dict get {func 8.0 mbist 8.0 flow 8.0 shift 0 capture 0} $sdc_mode]
set cfg_period  [dict get {func 20.0 mbist 20.0 flow 20.0 shift 0 capture 0} $sdc_mode]
if {$sdc_mode in {shift capture}} {
  set cycle [dict get $tester $sdc_mode]
  set core_period [dict get $cycle period]
  set cfg_period [dict get $cycle period]
  # latest input after the previous edge, and the strobe's lead on the next one
  set tester_input [expr {[dict get $cycle period] - [dict get $cycle rise] + [dict get $cycle inputs]}]
  set tester_output [expr {[dict get $cycle rise] - [dict get $cycle strobe] + $tester_latency}]
}
set tap_period  50.0

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name cfg_clk -period $cfg_period [get_ports cfg_clk]
create_clock -name tck -period $tap_period [get_ports tck]

set_clock_uncertainty -setup 0.24 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# test controls
switch $sdc_mode {
  func -
  mbist {
    # functional modes: scan test is off and the reset synchronizers are in use
    set_case_analysis 0 [get_ports test_mode]
    # functional modes: every scan flop takes its functional input
    set_case_analysis 0 [get_ports scan_en]
  }
  shift {
    # shift: reset muxes pass the reset ports and scan_en opens the clock gates
    set_case_analysis 1 [get_ports test_mode]
    # shift: every scan flop takes its scan input
    set_case_analysis 1 [get_ports scan_en]
  }
  capture {
    # capture: reset muxes pass the reset ports and clock gates follow their enables
    set_case_analysis 1 [get_ports test_mode]
    # capture: scan flops take their functional input for one pulse
    set_case_analysis 0 [get_ports scan_en]
  }
}

# port electrical
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# port budgets, from the mean register clock arrival
source /opt/signoff/sdc.tcl

set core_outside [at_mean_arrival core_clk]
set cfg_outside  [at_mean_arrival cfg_clk]
set tap_outside  [at_mean_arrival tck]

if {$sdc_mode in {func mbist flow}} {
  set census_inputs [get_ports {cin_valid cin_data[*] cin_row[*] cin_col[*]}]
  set_input_delay {*}$core_outside -max 3.2 $census_inputs
  set_input_delay {*}$core_outside -min 0.0 $census_inputs
  set_output_delay {*}$core_outside -max 3.2 [get_ports cin_ready]
  set_output_delay {*}$core_outside -min 0.0 [get_ports cin_ready]

  set_input_delay {*}$core_outside -max 3.6 [get_ports mo_ready]
  set_input_delay {*}$core_outside -min 0.0 [get_ports mo_ready]
  set map_outputs [get_ports {mo_valid mo_data[*] mo_stripe[*] mo_row[*] mo_col[*]}]
  set_output_delay {*}$core_outside -max 3.6 $map_outputs
  set_output_delay {*}$core_outside -min 0.0 $map_outputs

  set register_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
  set_input_delay {*}$cfg_outside -max 10.0 $register_inputs
  set_input_delay {*}$cfg_outside -min 0.0 $register_inputs
  set register_outputs [get_ports {reg_ack reg_rdata[*]}]
  set_output_delay {*}$cfg_outside -max 10.0 $register_outputs
  set_output_delay {*}$cfg_outside -min 0.0 $register_outputs
} else {
  # Test modes hold the census, map and register ports still, and the tester
  # drives and strobes them at its own edges.
  set held_inputs [get_ports {cin_valid cin_data[*] cin_row[*] cin_col[*] mo_ready}]
  set_input_delay {*}$core_outside -max $tester_input $held_inputs
  set_input_delay {*}$core_outside -min 0.0 $held_inputs
  set held_outputs [get_ports {cin_ready mo_valid mo_data[*] mo_stripe[*] mo_row[*] mo_col[*]}]
  set_output_delay {*}$core_outside -max $tester_output $held_outputs
  set_output_delay {*}$core_outside -min 0.0 $held_outputs

  set register_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
  set_input_delay {*}$cfg_outside -max $tester_input $register_inputs
  set_input_delay {*}$cfg_outside -min 0.0 $register_inputs
  set register_outputs [get_ports {reg_ack reg_rdata[*]}]
  set_output_delay {*}$cfg_outside -max $tester_output $register_outputs
  set_output_delay {*}$cfg_outside -min 0.0 $register_outputs
}

# tap, with tdo launched on the falling edge
set_input_delay {*}$tap_outside -max 20.0 [get_ports {tms tdi}]
set_input_delay {*}$tap_outside -min 0.0 [get_ports {tms tdi}]
set_output_delay {*}$tap_outside -max 10.0 [get_ports tdo]
set_output_delay {*}$tap_outside -min 0.0 [get_ports tdo]

# scan ports
# The chains run from the south edge to anywhere in the spine. In shift and
# capture they take the tester's edges. Outside those modes they are idle and
# get a fifth of the period. The flow uses that share too, so scan_en and the
# chains get buffers and hold repair without setup repair on what are 40 ns
# paths. test_mode is static and stays untimed in the flow.
if {$sdc_mode in {shift capture}} {
  set scan_input_share $tester_input
  set scan_output_share $tester_output
} else {
  set scan_input_share [expr {0.2 * $core_period}]
  set scan_output_share [expr {0.2 * $core_period}]
}
set scan_inputs [get_ports {scan_in[*]}]
if {$sdc_mode in {shift flow}} {
  set scan_inputs [get_ports {scan_in[*] scan_en}]
}
set_input_delay {*}$core_outside -max $scan_input_share $scan_inputs
set_input_delay {*}$core_outside -min 0.0 $scan_inputs
set_output_delay {*}$core_outside -max $scan_output_share [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {scan_out[*]}]

# resets
# Reset ports are asserted asynchronously and released through synchronizers
# (through the bypass muxes in test modes). Bound the wire to one core period
# and drop hold, which has no meaning for an asynchronous input.
set reset_ports [get_ports {core_rst_n cfg_rst_n trst_n}]
set_max_delay $core_period -ignore_clock_latency -from $reset_ports
# see above: asynchronous reset inputs
set_false_path -hold -from $reset_ports

# clock domain crossings
# The register port hands xfer_* to the core through a request synchronizer,
# and the data is held from before the request until after the acknowledge.
# Bound each crossing to one core period, below the two-stage synchronizer's
# latency, and drop hold across the asynchronous boundary. Shift and capture
# run both clocks from one tester clock, with the cfg_clk tree built to the
# core_clk latency, so there the crossings are timed as synchronous paths. The
# flow times them that way too, so that hold is repaired for the test modes.
if {$sdc_mode in {func mbist}} {
  set_max_delay $core_period -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks core_clk]
  # see above: register port to core
  set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks core_clk]
  # see above: acknowledge and read data back to the register port
  set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks cfg_clk]
  # see above: core to register port
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cfg_clk]
}

# The MBIST start request and the status word cross between tck and the core
# through two-stage synchronizers in both directions, in every mode. The status
# settles for 16 core cycles before done is raised, so one functional core
# period (8 ns) bounds it in every mode.
set tap_bound 8.0
set_max_delay $tap_bound -ignore_clock_latency -from [get_clocks tck] -to [get_clocks core_clk]
# see above: TAP to core
set_false_path -hold -from [get_clocks tck] -to [get_clocks core_clk]
# see above: core to TAP
set_max_delay $tap_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks tck]
# see above: core to TAP
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tck]

# observe flops of the partitions, flat: as in the partition's constraints,
# func and mbist hold their clock gate shut by case analysis, so they get no
# clock there and need no exception
