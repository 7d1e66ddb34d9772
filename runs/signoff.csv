name,figure,value
criffel_lrc,bench_row_cycles,2786
criffel_lrc,cell_area_um2,628641
criffel_lrc,core_area_um2,3.59889e+06
criffel_lrc,die_area_um2,6.99699e+06
criffel_lrc,excepted_endpoints,3388
criffel_lrc,exceptions,16
criffel_lrc,hold_slack_ns,0.045218
criffel_lrc,max_delays_ns,68
criffel_lrc,period_ns,8
criffel_lrc,power_mw,127.724
criffel_lrc,setup_slack_ns,1.36555
criffel_lrc,synth_cells,25681
criffel_lrc,timed_endpoints,52104
criffel_lrc,wire_length_um,2.64056e+06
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
lrc_stripe,cell_area_um2,559575
lrc_stripe,core_area_um2,695126
lrc_stripe,die_area_um2,1.24432e+06
lrc_stripe,excepted_endpoints,0
lrc_stripe,exceptions,2
lrc_stripe,hold_slack_ns,0.105734
lrc_stripe,period_ns,8
lrc_stripe,power_mw,29.1187
lrc_stripe,setup_slack_ns,0.248612
lrc_stripe,synth_cells,18329
lrc_stripe,timed_endpoints,51326
lrc_stripe,wire_length_um,1.53777e+06
