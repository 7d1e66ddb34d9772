name,figure,value
criffel_lrc,bench_row_cycles,2786
criffel_lrc,cell_area_um2,596495
criffel_lrc,core_area_um2,3.59889e+06
criffel_lrc,die_area_um2,6.99699e+06
criffel_lrc,excepted_endpoints,3156
criffel_lrc,exceptions,16
criffel_lrc,hold_slack_ns,0.050418
criffel_lrc,max_delays_ns,68
criffel_lrc,period_ns,8
criffel_lrc,power_mw,198.794
criffel_lrc,setup_slack_ns,1.15178
criffel_lrc,synth_cells,26384
criffel_lrc,timed_endpoints,51344
criffel_lrc,wire_length_um,2.70694e+06
lrc_stripe,bench_row_cycles,2885
lrc_stripe,cell_area_um2,546013
lrc_stripe,core_area_um2,685335
lrc_stripe,die_area_um2,1.23452e+06
lrc_stripe,excepted_endpoints,0
lrc_stripe,exceptions,2
lrc_stripe,hold_slack_ns,0.12155
lrc_stripe,period_ns,8
lrc_stripe,power_mw,39.9626
lrc_stripe,setup_slack_ns,0.251712
lrc_stripe,synth_cells,19925
lrc_stripe,timed_endpoints,50760
lrc_stripe,wire_length_um,1.32681e+06
