run,level,stage reached,cells,setup WNS ns,setup TNS ns,hold WNS ns,overflow,DRC count,cell area um2,core area um2,utilization %,record
01,fmtrx_eq,place,28942,-0.161,-0.452,-0.678,not routed,not routed,540283,1436134,51.0,01_partition_first_placement.rst
02,fmtrx_eq,pdn (failed),23031,,,,,,,1266796,,02_partition_grid_channels.rst
03,fmtrx_eq,place,23031,-0.053,-0.089,-0.693,not routed,not routed,459461,1266796,51.5,03_partition_scan_stitch.rst
04,fmtrx_eq,place,23031,-0.655,-18.969,-0.695,not routed,not routed,,1266796,,03_partition_scan_stitch.rst
05,fmtrx_eq,place,23031,0.457,0.000,-0.674,not routed,not routed,,1266796,51.4,03_partition_scan_stitch.rst
06,fmtrx,pdn,34445,,,,,,,,,06_top_memory_straps.rst
07,fmtrx,place,32584,-6.136,-685.500,-0.536,not routed,not routed,695732,7594035,81.9,07_top_first_placement.rst
08,fmtrx_eq,tree,23031,0.534,0.000,0.100,not routed,not routed,,1271784,53.5,08_partition_tree.rst
09,fmtrx_eq,tree,23031,0.573,0.000,0.101,not routed,not routed,478087,1300295,51.6,08_partition_tree.rst
10,fmtrx,place,32506,-5.010,-233.327,-0.552,not routed,not routed,692041,7806529,81.4,07_top_first_placement.rst
11,fmtrx,place,32462,-3.281,-161.442,-0.544,not routed,not routed,692322,7806529,81.8,11_top_scan_chains.rst
12,fmtrx_eq,tree,23073,0.494,0.000,0.102,not routed,not routed,484000,1307814,51.7,08_partition_tree.rst
13,fmtrx_eq,route,23073,0.659,0.000,0.009,1 (2 gcells),0,484439,1307814,51.8,13_partition_route.rst
14,fmtrx_eq,route,23073,0.349,0.000,0.079,1 (4 gcells),0,485610,1307814,51.9,13_partition_route.rst
15,fmtrx_eq,route,23073,0.430,0.000,0.077,1 (2 gcells),0,485991,1307814,51.9,13_partition_route.rst
16,fmtrx,place,33540,-3.383,-338.328,-0.543,not routed,not routed,712923,7806529,82.1,16_clean_build.rst
17,fmtrx_eq,tree (latency over),23073,0.531,0.000,0.101,not routed,not routed,,1307814,51.8,17_partition_tree_latency.rst
18,fmtrx_eq,tree,23073,0.503,0.000,0.100,not routed,not routed,480288,1307814,51.4,17_partition_tree_latency.rst
19,fmtrx_eq,final,23073,0.467,0.000,0.050,0,0,480330,1307814,51.4,19_partition_final.rst
20,fmtrx,place,33540,-2.175,-29.483,-0.486,not routed,not routed,,8350043,76.5,20_top_fences.rst
21,fmtrx,place,33540,-0.408,-1.108,-0.546,not routed,not routed,698041,8350043,76.5,20_top_fences.rst
22,fmtrx,place (failed region check),33540,-0.946,-4.781,-0.551,not routed,not routed,702234,8350043,76.6,22_top_placed_repair.rst
23,fmtrx,place,33540,-1.419,-17.790,-0.524,not routed,not routed,703180,8350043,76.6,22_top_placed_repair.rst
24,fmtrx,place,,-2.424,-6.284,-0.524,not routed,not routed,703786,8350043,76.6,22_top_placed_repair.rst
25,fmtrx,place (failed region check),33474,-1.166,-4.013,-0.516,not routed,not routed,,8350043,76.6,22_top_placed_repair.rst
26,fmtrx,place,33474,-0.165,-0.408,-0.516,not routed,not routed,698471,8350043,76.5,26_top_placed_closed.rst
27,fmtrx,place,33474,0.190,0.000,-0.522,not routed,not routed,702254,8350043,76.6,26_top_placed_closed.rst
28,fmtrx,place,33647,0.234,0.000,-0.516,not routed,not routed,,8350043,,28_top_long_wires.rst
29,fmtrx,tree,33474,-4.894,-5.878,0.144,not routed,not routed,,8350043,77.1,29_top_clock_spine.rst
30,fmtrx,tree,33474,-4.961,-5.993,0.127,not routed,not routed,743835,8350043,77.1,29_top_clock_spine.rst
31,fmtrx,tree,33647,-5.346,-33.593,0.014,not routed,not routed,749188,8350043,77.1,29_top_clock_spine.rst
32,fmtrx,route (stopped at global route),33474,-11.382,-4034.1,,341 gcells,not routed,,8350043,,32_top_global_route.rst
33,fmtrx,route (stopped at global route),33647,-4.424,,0.159,284 gcells,not routed,,8350043,,32_top_global_route.rst
34,fmtrx,route (stopped at global route),33647,-4.554,,0.140,239 gcells,not routed,,8350043,,32_top_global_route.rst
35,fmtrx,final (experiment: 80 um channels),33647,-3.698,-3.999,0.050,8 gcells,0,751561,8544372,75.4,32_top_global_route.rst
36,fmtrx,final (experiment: 80 um channels),33647,-3.710,-4.184,-0.017,3 gcells,0,751757,8544372,75.4,32_top_global_route.rst
37,fmtrx,route (stopped at global route),33647,-4.667,,0.135,7 gcells,not routed,,8350043,,32_top_global_route.rst
38,fmtrx,route (stopped at global route),33647,-4.547,,0.180,10 gcells,not routed,,8350043,,32_top_global_route.rst
39,fmtrx,final (experiment: clk_core combinational),33647,-3.574,-4.621,0.069,11 gcells,0,750055,8350043,77.2,32_top_global_route.rst
40,fmtrx,final,33607,0.487,0.000,0.005,0 gcells,0,757467,8350043,77.2,40_top_routed.rst
41,fmtrx_eq,sign-off (SIGNOFF PASS),23071,0.467,0.000,0.050,0,0,480330,1307814,51.4,41_partition_signoff.rst
42,fmtrx_eq,sign-off (SIGNOFF PASS),23071,0.467,0.000,0.050,0,0,480330,1307814,51.4,42_partition_rebuilt.rst
43,fmtrx,final (experiment: shift hold by plain repair),33607,-1.094,-1.261,0.042,0 gcells,0,,8350043,77.4,43_top_shift_hold.rst
44,fmtrx,sign-off timing (tree aimed at 4.72 ns),33607,0.531,0.000,0.029,0 gcells,0,,8350043,77.3,44_top_clock_insertion.rst
45,fmtrx,sign-off (FAIL: 8 checks),33598,0.715,0.000,0.032,0 gcells,1,764811,8350043,77.3,45_top_first_signoff.rst
46,fmtrx,sign-off (SIGNOFF PASS),33598,0.594,0.000,0.032,0 gcells,0,761440,8350043,77.3,46_top_signoff.rst
47,fmtrx_eq,sign-off (FAIL: rebuilt only; spare cells),23071,0.396,0.000,0.073,0,0,483245,1307814,51.7,47_spares_clock_targets.rst
48,fmtrx,final (tree at 4.29 ns; route repair without buffering; ECO sizing),33598,0.046,0.000,0.138,1 gcell,0,,8350043,77.3,47_spares_clock_targets.rst
49,fmtrx,final (port units 0.17 and 0.23 ns later; ECO with 390 buffers),33598,0.099,0.000,0.150,1 gcell,0,,8350043,77.3,47_spares_clock_targets.rst
50,fmtrx,sign-off (FAIL: rebuilt levels record),33598,0.352,0.000,0.054,1 gcell,0,764403,8350043,77.3,47_spares_clock_targets.rst
51,both,make signoff from a clean clone (SIGNOFF PASS both levels; release runs below),33598,0.352,0.000,0.054,1 gcell,0,764403,8350043,77.3,51_release.rst
52,both,make signoff from a clean clone with the layouts of run 51 (SIGNOFF PASS both levels; hand-off SDCs a corner; keep-out and strap corridors open),33598,0.352,0.000,0.054,1 gcell,0,764403,8350043,77.3,52_handoff_release.rst
53,fmtrx_eq,sign-off (FAIL: record only; setup +0.594 ns is over 0.15 ns from the recorded +0.396 ns),23071,0.594,0.000,0.099,0,0,484440,1307814,51.7,53_extraction.rst
53,fmtrx,final (flat setup and hold; equal on both extractions; top sign-off stopped at DRC with every check before it passing),33598,0.377,0.000,0.036,0 gcells,,778365,8350043,77.5,53_extraction.rst
54,both,make signoff from a clean clone with run 53's layouts (cut off by a machine shutdown; partition SIGNOFF PASS recorded; flat-timing-bad FAILED on a gated leaf),23071,0.594,0.000,0.099,0,0,484440,1307814,51.7,55_release.rst
55,fmtrx_eq,make signoff from a clean clone of af74fa2 with an empty build folder (SIGNOFF PASS recorded and under the release bars),23071,0.594,0.000,0.099,0,0,484445,1307814,51.8,55_release.rst
55,fmtrx,make signoff from a clean clone of af74fa2 with an empty build folder (SIGNOFF PASS recorded and under the release bars; every project check passed),33598,0.155,0.000,0.061,0 gcells,0,781086,8350043,77.5,55_release.rst
56,both,power breakdown of run 55's layouts (sign-off's power check of each level; no layout made),,,,,,,,,,56_power_breakdown.rst
57,both,glitch power on run 55's layouts (timed netlist simulation of a workload window; no layout made),,,,,,,,,,57_glitch_power.rst
58,fmtrx_eq,final (gated RTL; flow figures; partition power 23.90 mW; not signed off),21150,0.335,0.000,0.097,0,not run,468944,1259393,52.5,58_power_gating.rst
58,fmtrx,route (FAILED: 777 gcells over capacity after repair; gated RTL),31293,0.552,0.000,0.159,777 gcells,not routed,755259,8102552,77.1,58_power_gating.rst
58,fmtrx,final (gated RTL; partition gates in the flow's own tree and hold margin 0.05 ns outside main; latest sink 5.258 ns; top's own power 60.54 mW; not signed off),31293,0.182,0.000,0.031,0,not run,,8102552,77.6,58_power_gating.rst
59,fmtrx_eq,final (release 1.3; SIGNOFF PASS with record and release bars; sign-off figures),21150,0.539,0.000,0.087,0,0,465622,1259393,52.3,59_release_1_3.rst
59,fmtrx,final (release 1.3; SIGNOFF PASS with record and release bars; sign-off figures; block power 156.26 mW),31562,0.808,0.000,0.054,0,0,787069,8102552,77.5,59_release_1_3.rst
60,both,final (release 1.2 and 1.3 layouts; the workload with wire delays traced to the bench's ADC drive against the timed clock tree; no layout change),,,,,,,,,,60_wire_delays.rst
61,fmtrx_eq,final (release 1.4; spare cells and the tree stage's own clock tree; SIGNOFF PASS with record and release bars; sign-off figures),21150,0.532,0.000,0.108,0,0,469434,1259393,52.6,61_release_1_4.rst
61,fmtrx,final (release 1.4; spare cells; reset multiplexer at its hub; channel straps apart; SIGNOFF PASS with record and release bars; sign-off figures; block power 158.79 mW),31562,0.659,0.000,0.055,0,0,796581,8102552,77.6,61_release_1_4.rst
62,fmtrx_eq,final (release 1.4 candidate; trunk judged by its registers; tree stage 1.288 to 1.488 ns; SIGNOFF PASS with record and release bars; sign-off figures; not released),21150,0.460,0.000,0.103,0,0,468748,1259393,52.5,62_release_1_4_tree.rst
62,fmtrx,final (release 1.4 candidate; SIGNOFF PASS with record and release bars; make signoff failed on the timed band-switch runs; block power 158.61 mW; not released),31586,0.411,0.000,0.064,0,0,806372,8102552,77.7,62_release_1_4_tree.rst
63,fmtrx_eq,final (design mends: the detector's own multipliers; two-root tree with bounded leaves; tree stage 1.174 to 1.428 ns; SIGNOFF PASS with record; sign-off figures),22788,0.784,0.000,0.107,0,0,493230,1304994,52.5,63_design_mends.rst
63,fmtrx,final (design mends: one adaptation enable a round; stale rounds discarded and frozen; bridge resets and idle handshake; SIGNOFF PASS with record; every project check of make signoff passed; block power 159.14 mW),31554,0.444,0.000,0.065,0,0,798463,8321996,77.9,63_design_mends.rst
64,fmtrx_eq,final (ring bridge link; partition unchanged from run 63; SIGNOFF PASS with record; sign-off figures),22788,0.784,0.000,0.107,0,0,493230,1304994,52.5,64_bridge_link.rst
64,fmtrx,final (ring bridge link after either reset; no cell in the central channel's mouth; SIGNOFF PASS with record; every project check of make signoff passed; block power 159.56 mW),31638,0.573,0.000,0.063,1,0,797975,8321996,77.9,64_bridge_link.rst
