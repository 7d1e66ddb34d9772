name,figure,value
criffel_lrc,bench_row_cycles,2786
criffel_lrc,cell_area_um2,618689
criffel_lrc,core_area_um2,3.59889e+06
criffel_lrc,die_area_um2,6.99699e+06
criffel_lrc,excepted_endpoints,3160
criffel_lrc,exceptions,16
criffel_lrc,hold_slack_ns,0.064953
criffel_lrc,max_delays_ns,68
criffel_lrc,period_ns,8
criffel_lrc,power_mw,123.739
criffel_lrc,setup_slack_ns,1.50681
criffel_lrc,synth_cells,25467
criffel_lrc,timed_endpoints,52068
criffel_lrc,wire_length_um,2.70945e+06
criffel_lrc_eco2,bench_row_cycles,2786
criffel_lrc_eco2,cell_area_um2,618745
criffel_lrc_eco2,core_area_um2,3.59889e+06
criffel_lrc_eco2,die_area_um2,6.99699e+06
criffel_lrc_eco2,excepted_endpoints,3160
criffel_lrc_eco2,exceptions,16
criffel_lrc_eco2,hold_slack_ns,0.060236
criffel_lrc_eco2,max_delays_ns,68
criffel_lrc_eco2,period_ns,8
criffel_lrc_eco2,power_mw,204.734
criffel_lrc_eco2,setup_slack_ns,0.591032
criffel_lrc_eco2,synth_cells,26274
criffel_lrc_eco2,timed_endpoints,51380
criffel_lrc_eco2,wire_length_um,2.7357e+06
lrc_stripe,bench_row_cycles,2885
lrc_stripe,cell_area_um2,555370
lrc_stripe,core_area_um2,719602
lrc_stripe,die_area_um2,1.26881e+06
lrc_stripe,excepted_endpoints,0
lrc_stripe,exceptions,2
lrc_stripe,hold_slack_ns,0.105282
lrc_stripe,period_ns,8
lrc_stripe,power_mw,28.2776
lrc_stripe,setup_slack_ns,0.396944
lrc_stripe,synth_cells,18312
lrc_stripe,timed_endpoints,51314
lrc_stripe,wire_length_um,1.5035e+06
