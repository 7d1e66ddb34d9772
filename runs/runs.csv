run,stage,setup_wns_ns,setup_tns_ns,hold_wns_ns,overflow,drc,cell_area_um2,note
lrc_stripe_01,finish,0.236,0.000,0.036,0,0,546280,outline from the synthesized area at 62%; sign-off setup 0.174 hold 0.025
lrc_stripe_02a,finish,0.275,0.000,0.006,,,,leaf clusters of 7; routing took 0.09 ns of hold at the memories' inputs
lrc_stripe_02b,finish,0.299,0.000,0.119,,,585937,hold margin of 0.2 ns everywhere; rejected for its area
lrc_stripe_02c,finish,0.296,0.000,0.022,,,548310,0.2 ns hold uncertainty at the memories' clock pins (flow hold includes it); sign-off setup 0.279 hold 0.115
lrc_stripe_03,finish,-0.576,-7.294,0.050,,,,lockup latch put on a repeater that logic shares
lrc_stripe_04,finish,0.333,0.000,0.051,0,0,548393,lockups on scan-only wires; sign-off setup 0.259 hold 0.097; DRC and LVS pass; port buffers far from pins
lrc_stripe_05,finish,0.324,0.000,0.010,0,0,545596,port buffers at pins; antenna margin; lockups beside their clock drivers; sign-off setup 0.292 hold 0.122; DRC and LVS pass
lrc_stripe_06,finish,0.252,0.000,0.122,0,0,546013,MBIST writes the two-port maps through port B; sign-off figures from the clean run of 22562f7; DRC and LVS pass
criffel_lrc_01,place,-3.970,-3236.540,,,,580566,stand-in partition 1.30 x 1.11 mm; rows in the margins took a quarter of the logic a millimetre away
criffel_lrc_02,grt,-0.060,-0.060,,119061,,,rows in spine and channel; global route failed at the channel (444%)
criffel_lrc_03,grt,0.000,0.000,,,,,partition rows at the north edge; global route failed beside the keep-out (342%); with the band to the north the next run reached GDS with 0 DRC
criffel_lrc_04,finish,0.155,0.000,0.046,,0,,partition's views; cfg_clk delayed to core_clk; flat WNS and hold (shift fast)
criffel_lrc_05,finish,0.180,0.000,0.068,,0,,partition rows centred; rows 4 um from the partitions; IR 0.87% VDD 0.89% VSS; flat figures
criffel_lrc_06,finish,0.247,0.000,0.060,7538,0,586361,partial sign-off passes 13 groups; diodes at partition inputs; repeaters on scan port wires
criffel_lrc_07,finish,0.283,0.000,0.043,,0,589300,one buffer at each partition clock pin after detailed routing; flat boundary spread 0.174 ns slow; partial sign-off passes
criffel_lrc_08,finish,0.231,0.000,0.044,9182,0,602736,partition of run 06; every chain ends on a core_clk register; flat figures; sign-off setup 0.169 hold 0.062; 801 hold buffers at global route; overflow is over the adjusted capacity, with free tracks on every edge
criffel_lrc_08a,finish,0.094,0.000,0.044,,,,clock-pin buffers after the tree while the estimated gap exceeded half a buffer; 326 hold buffers at global route; partitions late after routing; boundary spread 0.254 ns slow; rejected
criffel_lrc_08b,grt,,,,,,,clock-pin buffers after the tree while the estimated gap exceeded a whole buffer; 859 hold buffers at global route; not routed; rejected
criffel_lrc_09a,finish,0.215,0.000,0.060,,0,,estimates at the corner's capacitance scale; ECO on routed wires; clock-pin buffers sized after the tree; no hold buffer; flat boundary spread 0.212 to 0.256 ns slow; views' latency from the router's nominal extraction; rejected
criffel_lrc_09b,finish,0.215,0.000,0.037,,0,,views from the scaled extraction; the trim after routing overshot by a 0.151 ns buffer; boundary spread up to 0.244 ns; rejected
criffel_lrc_09c,finish,0.215,0.000,0.043,,0,589323,trim step 0.15 ns; boundary 0.148 to 0.155 ns; 19 hold buffers; sign-off setup 1.014 hold 0.062 (timing and electrical only)
criffel_lrc_09d,finish,0.266,0.000,0.066,,0,,views and flat timing on the platform's Liberty; buf_4 delay buffers routed 0.12 ns later than estimated; boundary up to 0.254 ns; rejected
criffel_lrc_09e,finish,0.266,0.000,0.066,,0,593394,delay buffers buf_8 and buf_16 only; boundary up to 0.212 ns; rejected
criffel_lrc_09f,finish,0.266,0.000,0.066,,0,,late delay buffers removed after routing; boundary 0.097 to 0.168 ns; sign-off electrical fails 8 port loads and 3 slews; rejected
criffel_lrc_09g,finish,0.266,0.000,0.066,,0,593403,ECO repairs slew and load misses; 3 slews still fail at sign-off, read 1.62 ns by the router's extraction; rejected
criffel_lrc_09h,route,,,,,0,,routed layouts extracted in OpenROAD; trim overshot and removed no buffer; rejected
criffel_lrc_09,finish,0.243,0.000,0.052,7669,0,596490,flat figures; sign-off setup 1.152 hold 0.050; 15 hold buffers; boundary 0.160 ns slow; channel 39.90 um
criffel_lrc_eco1a,finish,,,,,0,,release 1.1 ECO with the bare STATUS decode; equiv failed on xfer_rdata[10] (writes load 1); rejected
criffel_lrc_eco1b,finish,,,,,0,,ECO gates legalized by the placer; router moved 3 neighbouring nets, 39 rerouted against 36 planned; rejected
criffel_lrc_eco1,finish,0.243,0.000,0.052,,0,596600,release 1.1 ECO: 10 cells in spans free of Metal2, 36 nets rerouted; sign-off setup 1.152 hold 0.050
lrc_stripe_07a,grt,,,,,,,first 2.0 partition; 116 of 294 observe taps off their pins after the tree (262 after placement); stopped at the tap check
lrc_stripe_07b,finish,0.353,0.000,0.048,0,0,,taps moved onto the pins' nets through buffered and inverted copies; two A_DIN pins 0.94 ns of slew at sign-off (limit 0.595); rejected
lrc_stripe_07,finish,0.351,0.000,0.010,0,0,572527,2.0 base: taps fed by a buffer beside the pin where the tree gate stands over 40 um away; sign-off setup 0.295 hold 0.105; 164 hold buffers
criffel_lrc_10,finish,0.285,0.000,0.061,9230,0,618745,2.0 top, flat figures; sign-off setup 0.591 hold 0.060; no hold buffer; boundary 0.185 ns slow; skew 0.626 ns slow; overflow at the partitions' pin edges cleared by detailed routing
criffel_lrc_eco2,finish,0.285,0.000,0.061,0,0,618745,2.1 metal-only ECO on the 2.0 top: 16 spare cells, 55 nets changed, 54 rerouted; sign-off setup 0.591 hold 0.060; masks Metal1-4 and Via1-3 only
criffel_lrc_11a,grt,,,,1,,,3.0 base top: Metal1-TopMetal1 stacks of two cuts; one Metal2 edge over its derated capacity
criffel_lrc_11b,cts,,,,,,,and Metal2 derating 0.20 in the floorplan's routing settings; new placement; stopped at the lockup placement (no leaf with room in a cfg_clk branch)
criffel_lrc_11c,finish,0.285,0.000,0.062,0,0,,derating 0.20 at global route only; flat figures; boundary spread 0.234 ns at u_stripe1 and 0.205 ns at u_stripe2 (limit 0.2); rejected
criffel_lrc_11d,finish,,,,0,0,,every delay buffer resized after routing; gaps moved under 5 ps; rejected
criffel_lrc_11e,finish,0.285,0.000,0.062,0,0,,partitions balanced 0.06 ns early at the tree; boundary 0.199 ns u_stripe2 and 0.195 ns u_stripe3
criffel_lrc_11,finish,0.285,0.000,0.042,0,0,617689,3.0 base top: balanced 0.07 ns early at the tree; flat figures; sign-off setup 1.119 hold 0.024; no hold buffer; boundary 0.198 ns slow (u_stripe2); skew 0.587 ns slow; detailed route from 490 violations
lrc_stripe_08a,finish,0.329,0.000,0.063,,0,,3.0 gates of the solver and port registers (411e3eb); flow figures; own power 30.45 mW
lrc_stripe_08b,place,,,,,,,suppressed partner reads and silent left writes (d0294d4); stopped at the scan stitch: chain 4 had no flop to end on
lrc_stripe_08c,finish,0.316,0.000,0.036,,0,,stitch takes a last flop from the closest chain with one (f2ba109); own power 28.66 mW
lrc_stripe_08d,finish,0.321,0.000,0.059,,0,,port register window and lockup leaves (28ee789); outline followed the cell area to 956.34 um; rejected
lrc_stripe_08,finish,0.455,0.000,0.034,1,0,555370,3.0 partition at the 2.0 outline (34d143f); sign-off setup 0.397 hold 0.105; port registers 0.075 ns after the tree; power 28.3 mW
criffel_lrc_12a,finish,1.023,0.000,0.033,,0,,3.0 top gates on the base partition views (67c9366); flow figures; top power 10.67 mW
criffel_lrc_12b,finish,0.293,0.000,0.068,,0,,gated partition (411e3eb); flat figures; boundary 0.125 ns slow
criffel_lrc_12c,finish,0.263,0.000,0.027,,0,,partition with suppressed accesses (d0294d4); flat figures; boundary 0.163 ns slow
criffel_lrc_12d,finish,0.242,0.000,0.054,,0,,boundary window and trim with the tool's own tree (28ee789); flat figures; boundary 0.128 ns; partition outline short; rejected
criffel_lrc_12e,finish,0.388,0.000,-0.011,,0,,partition at the 2.0 outline; flat hold missed from scan_in[1]; rejected
criffel_lrc_12,finish,0.388,0.000,0.065,2,0,614231,3.0 top (34d143f): ECO reads scan inputs 0.1 ns earlier; flat figures; boundary 0.168 ns slow and 0.128 ns fast
lrc_stripe_09a,finish,0.32,0.000,0.06,0,0,,outline from the cells at 62% (d4309f8): 956.34 um tall and 61.98% at the start; flow figures
lrc_stripe_09b,finish,0.31,0.000,,0,0,,port window without overshoot (5c2169e); port registers within 0.077 ns; flow figures
lrc_stripe_09,finish,0.30,0.000,0.106,1,0,559575,main (d2d302c): gates open in reset; 960.12 um and 61.57% at the start; sign-off setup 0.249 hold 0.106; power 29.1 mW
criffel_lrc_13a,finish,0.242,0.000,0.037,,0,,MBIST start mend on partition 09a (574602e); flat figures; boundary 0.198 ns slow over the goal; window crept to 0.142 ns
criffel_lrc_13b,finish,0.234,0.000,0.044,,0,,window without overshoot; flat figures; routing spread the top's receivers of u_stripe1 to 0.182 ns
criffel_lrc_13c,finish,0.234,0.000,0.044,,0,,routed top-edge step (5c2169e); flat figures; boundary 0.170 ns; sign-off crossings failed on a lockup after a synchronizer's first stage
criffel_lrc_13d,finish,0.234,0.000,0.044,,0,,no lockup after a first stage (6d103f1); flat figures; boundary 0.164 ns; gate-level runs failed from a random start
criffel_lrc_13,finish,0.282,0.000,0.048,0,0,628641,main (d2d302c): gates open in reset; flat figures; sign-off setup 1.366 hold 0.045; boundary 0.147 ns slow and 0.084 ns fast; skew 0.640 ns slow
