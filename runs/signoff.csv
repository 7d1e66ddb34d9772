name,figure,value
lrc_stripe,bench_row_cycles,2786
lrc_stripe,cell_area_um2,545596
lrc_stripe,core_area_um2,685335
lrc_stripe,die_area_um2,1.23452e+06
lrc_stripe,excepted_endpoints,0
lrc_stripe,exceptions,2
lrc_stripe,hold_slack_ns,0.121692
lrc_stripe,period_ns,8
lrc_stripe,power_mw,39.8976
lrc_stripe,setup_slack_ns,0.292122
lrc_stripe,synth_cells,19817
lrc_stripe,timed_endpoints,50816
lrc_stripe,wire_length_um,1.31344e+06
