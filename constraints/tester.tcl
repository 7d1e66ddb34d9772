# tester cycles of scan test, in ns from the start of each cycle
# The scan patterns take their waveforms from here, and criffel_lrc.sdc takes
# the shift and capture clocks and port budgets, so the sign-off times what
# the tester applies. Inputs change at "inputs", outputs are strobed at
# "strobe", and core_clk and cfg_clk are high from "rise" to "fall".
set tester_shift   {period 40.0 inputs 0.0 strobe 12.0 rise 24.0 fall 34.0}
set tester_capture {period 20.0 inputs 0.0 strobe 5.0 rise 12.0 fall 17.0}

# scan_en falls at the start of a settle cycle of the shift period, with the
# clocks stopped, ahead of each capture cycle
set tester_settle_cycles 1

# The budgets are taken against the registers' mean clock arrival, while the
# tester's edges are at the clock pins. Outputs therefore give up this much
# clock insertion, the largest that the two levels' trees are allowed.
set tester_latency 4.0
