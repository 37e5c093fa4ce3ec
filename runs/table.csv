run,stage,WNS_ps,TNS_ps,hold_ps,overflow,DRC,cell_area_um2,utilization_pct,note
stub_channel_caps,detailed placement (stopped),,,,,,,,"throwaway top; legalization stalled on capped channels, see stub_detail_place_stall.rst"
stub_halos,placement,,,,0.099,,,,"throwaway top; halos, caps removed after global placement"
rtl_lanes8_snapshot,placement,21.2,0,-6.3,0.099,,8185.3,53.7,"RTL as first written, eight lanes; first outline derived from its synthesis"
rtl_lanes8,placement,66.3,0,-6.1,0.099,,8116.6,53.7,"committed RTL, eight lanes; see place_first.rst"
rtl_lanes6,placement,87.3,0,-8.1,0.099,,7718.1,54.0,"committed RTL, six lanes, outline derived again; see place_first.rst"
rtl_lanes6_349a9df,placement,70.7,0,-5.6,0.099,,7732.2,54.0,"divider registers renamed in the RTL; chains stitched branch by branch"
rtl_lanes6_da430a9,placement,34.6,0,-7.0,0.099,,7712.4,54.0,"gain tag registers renamed; chains stitched branch by branch; flow-ci PASS in 11 min 50 s"
cts_trial_1,clock tree (failed),,,,,,,,"hold repair stopped at the buffer limit (RSZ-0060); see cts_trial.rst"
cts_trial_5,clock tree,-25.3,-1128.9,-10.4,,,8261.4,,"propagated clocks, placement parasitics; see cts_trial.rst"
pass1_grt,global route,19.0,0,7.1,0,,,,"first full pass: RTL of da430a9, flow of 3ad4cef; SS with global-route parasitics after repair"
pass1,final (GDS),1.2,0,-1.2,0,0,8278.3,55.7,"first full pass; sign-off run with extracted parasitics, SS setup and FF hold; see pass1.rst"
pass2,final (GDS),-8.6,-28.5,8.8,0,0,8512.6,56.6,"tree and scan-port fixes, hold margin 16 ps; clocks and electrical pass; see pass2.rst"
tree50,clock tree,,,,,,,,"CTS_BUF_DISTANCE 50 on the pass2 placement: port registers 63.5 ps from the mean at SS against 53.3 (estimated); not kept"
restitch,clock tree,,,,,,,,"chains ordered by clock leaf after the tree: 952 hold cells at the tree stage against 1,449; see closure.rst"
pass1eco,ECO on the routed database,3.3,0,3.0,,,,,"threshold-voltage swaps on pass1: 22 for hold, 1 for setup; no placement or wire change; see closure.rst"
release_515a1ab,final (GDS),3.0,0,-0.4,0,,,,"make signoff on a clean checkout: SIGNOFF FAIL; the ECO wrote the extracted database (routing, DRC, LVS markers) and missed a shift hold of -0.44 ps at SS; see release.rst"
release,final (GDS),3.0,0,5.1,0,0,8141.5,55.2,"make signoff on a clean checkout of 77f896e from an empty build, 3,383 s: SIGNOFF PASS, 28 passed, own checks pass; see release.rst"
ecotry_2,ECO detailed route (stopped),,,,,,,,"40 delay cells on the release database, every net's guides kept: 163 then 88 markers, DRT-1231 in iteration 2; see eco_cells.rst"
ecotry_3,ECO detailed route (stopped),,,,,,,,"guides only on the 80 changed nets, other cells locked: 157 then 88 markers, the same DRT-1231; see eco_cells.rst"
ecotry_4,ECO detailed route,,,,,38,,,"and the tree's non-default rules taken off: 74 markers after iteration 0, 38 after 64; see eco_cells.rst"
ecotry_5,ECO detailed route,3.0,0,7.3,,0,,,"and guides on the 9,905 nets within 5 um of a cell: 0 markers after four iterations, 43 nets changed; extracted hold +8.7 ps FF, +7.3 ps SS; see eco_cells.rst"
ecov8,final (GDS),3.0,0,8.1,0,0,,,"the ECO stage's delay-cell steps with ECO_HOLD_TARGET=8 on the release's routed database: 15 cells, 15 nets rerouted; SIGNOFF PASS, 29 passed; not the release; see eco_cells.rst"
clean1,sign-off,3.1,0,5.1,0,0,,,"make signoff NUM_CORES=8 SIGNOFF_JOBS=8 on a clean clone of b0bd4cb with an empty build folder: 3,684 s, SIGNOFF PASS dardanelle_gbt 29 passed, own checks pass; wire length 350,224 um, 72.06 mW; GDS checksum differs from the release run's"
rebuild1222,sign-off,3.0,0,5.1,0,0,8141.5,,"1.0 rebuilt by make final from 2787ca2 on a replaced machine with an empty build folder (detailed route 70 min beside other jobs); sign-off 29 passed, rebuilt failed against the views committed before handoff/1.0 was regenerated from this database, then passed alone (--only lock,rebuilt); wire length 350,150 um, 72.05 mW; start database of release 1.1"
skip_functional,functional ECO,,,,,,,,"eco/skip/functional.tcl on rebuild1222's 6_final.odb: 156 cells added, 34 register inputs rewired, no 1.0 cell moved; see eco_skip.rst"
skip_route,ECO detailed route,,,,,0,,,"flow/eco_route.tcl on skip_functional: 156 new cells, 253 changed nets, 9,067 nets with guides, 32 non-default rules off; markers 1,351, 251, 226, 66, 1, 1, 0 over seven iterations, 34 min on 8 threads; wire length 352,738 um; see eco_skip.rst"
skip_final,sign-off,3.1,0,5.1,0,0,8163.2,,"1.1 after the ECO and final stages: 29 passed, frozen 5 of 5 (cells moved 0, added 156, nets rerouted 385); failed rebuilt (views not yet committed, then passed alone) and record (no row yet); see eco_skip.rst"
rebuild1223,sign-off,3.1,0,5.1,0,0,8141.5,55.2,"1.0 rebuilt by make final from a clean clone of ccf8c45 on the present machine (30 min, detailed route 16 min); signoff/dardanelle_gbt.toml 30 passed, SIGNOFF PASS (views of this run committed in handoff/1.0); wire length 350,257 um, 72.06 mW; start database of release 1.1"
skip1223_route,ECO detailed route,,,,,0,,,"eco/skip/functional.tcl and flow/eco_route.tcl on rebuild1223's 6_final.odb: 156 cells added, 34 register inputs rewired, no 1.0 cell moved; markers 1,165, 254, 249, 61, 0; route 10 min 15 s on 8 threads; wire length 352,846 um; see eco_skip.rst"
skip1223,sign-off,3.9,0,5.1,0,0,8163.2,55.3,"release 1.1: --record run 28 passed (rebuilt failed on the views of rebuild1222's ECO, then views rebuilt and committed); --release from 1787ec9: SIGNOFF PASS dardanelle_gbt_skip 31 passed, frozen cells moved 0, added 156, nets rerouted 401; own checks pass; wire length 352,841 um, 72.09 mW"
clean1223,sign-off,3.2,0,5.1,0,0,,,"make signoff NUM_CORES=8 SIGNOFF_JOBS=8 on a clean clone of 7dd77a6 with an empty build folder, 4,583 s: 1.0 29 passed, 1.1 30 passed (frozen: moved 0, added 156, nets rerouted 390), own checks pass for both; rebuilt failed for both, views up to 5 ps (1.1%) from the committed ones, since rebuilds are not repeatable (eco_skip.rst, Repeatability); 1.0 setup +3.1 ps"
canon1223,sign-off,3.2,0,4.7,0,0,8141.4,55.2,"1.0 built by make signoff NUM_CORES=8 on a clean clone of 0f2cae3 (tree-stage and global-route repairs made again in order of place, flow/canonical.tcl): flow about 32 min (detailed route 17 min 34 s); sign-off 28 passed, rebuilt failed against the views of rebuild1223, own checks pass; its views committed (3736a9e); --record from 3736a9e SIGNOFF PASS dardanelle_gbt 29 passed; --release from c9f4ce9 SIGNOFF PASS dardanelle_gbt 30 passed; wire length 350,064 um, 72.07 mW; start database of 1.1"
canon1223b,sign-off,3.2,0,4.7,0,0,8141.4,55.2,"the same make signoff on a second clean clone at a longer path, started when canon1223's detailed route ended: every 1.0 database byte-identical to canon1223's from synthesis to 6_final.odb, and, after 49349e5, every 1.1 database too; LEF, SDC, Liberty and netlist views identical for both releases (SPEF and GDS differ in date stamps)"
canonskip1223_stop,ECO detailed route (stopped),,,,,,,,"eco/skip/functional.tcl and flow/eco_route.tcl at 0f2cae3 on canon1223's 6_final.odb, near nets keeping their 1.0 wires: DRT-1231 (scan input scanner/left_sum[0][23]/SI has no access point) in the second iteration; the same in canon1223b"
canonskip1223_route,ECO detailed route,,,,,0,,,"the ECO route with the near nets' wires taken off (49349e5): 156 cells, 253 changed nets, 9,066 guided nets of which 8,813 near nets routed afresh; markers 6,726, 385, 201, 7, 0; 11 min 8 s on 8 threads; timing ECO resized 7 cells (6 rec_ setup, 1 scan hold); see eco_skip.rst"
canonskip1223,sign-off,3.0,0,3.9,0,0,8163.2,55.3,"release 1.1 on canon1223: make signoff in the clean clone 29 passed, rebuilt failed against the views of skip1223; views committed (3736a9e); --record from 3736a9e SIGNOFF PASS dardanelle_gbt_skip 30 passed; --release from c9f4ce9 SIGNOFF PASS dardanelle_gbt_skip 31 passed, frozen cells moved 0, added 156, resized 7, nets rerouted 6,979; own checks pass; wire length 352,529 um, 72.10 mW"
canonclean1223,sign-off,3.2,0,4.7,0,0,8141.4,55.2,"make signoff NUM_CORES=8 SIGNOFF_JOBS=8 on a clean checkout of c9f4ce9 at a third path, empty build folder, lock compared: exit 0 after 4,542 s; SIGNOFF PASS dardanelle_gbt 30 passed and SIGNOFF PASS dardanelle_gbt_skip 31 passed, rebuilt 7 of 7 for each, own checks pass for both; databases match canon1223's (same DEF and views; a few bytes of pin-access data differ from the global route stage on); 1.1 setup +3.0 ps, hold +3.9 ps"
sparetry,placement,-4.5,-8.1,-8.1,0.193,,,,"1.1 RTL at 833.3 ps with 560 spare cells in 56 clusters, trial1200 without spares met setup; see spares_1200.rst"
gridtry,floorplan,,,,,,,54,"1.1 RTL at 833.3 ps with speed1200/pdn.tcl (SPEED_TRIAL=1); source of signoff/power_sources_1200.toml, 168 feed points per supply; M8 and M9 straps equal to gridswap's; see grid_1200.rst"
ir-before,sign-off power and ir,,,,,,,,"release 1.1's final database with 1.0's grid at 833.3 ps (-D variant=skip): 80.79 mW, VDD 2.14% (15.0 mV), VSS 2.98% (20.8 mV), both at the lane 1 bank; see grid_1200.rst"
gridswap,sign-off power and ir,,,,,,,,"copy of release 1.1's final database with the speed grade's grid (make speed-grid-ir), not a speed-grade database: 80.79 mW, VDD 1.30% (9.06 mV), VSS 1.80% (12.6 mV), both at the lane 1 bank; grid 7 of 7; no DRC; see grid_1200.rst"
trial1200n,tree stage,-6.9,-12.5,,,,,,"1.1 RTL at 833.3 ps with 1.0's flow and no speed-grade hooks; ingress mean skew 27.2 ps, 910 RVT HB4xp67 hold cells; see trial_1200.rst and ingress_1200.rst"
trial1200b,tree stage,0.0,0.0,,,,,,"1.1 RTL with the speed grade's tree-stage hooks; ingress mean skew 12.5 ps, ingress setup +15.8 ps worst; see ingress_1200.rst"
speed1200_full1,sign-off,6.9,0,2.2,0,0,8383.9,,"speed grade RTL, first full run: SIGNOFF FAIL 29 passed, clocks port_skew 42.5 ps (limit 41.7), record; see closure_1200.rst"
speed1200_full2,sign-off,7.1,0,3.0,0,0,8383.9,,"with the ECO step's leaf swaps: 30 passed, port registers 34.2 ps from the mean; --record from the files of ae62312 SIGNOFF PASS dardanelle_gbt_1200 30 passed; 82.62 mW, IR 1.40/1.80%, wire 353,990 um"
speed1200_full2,release,7.1,0,3.0,0,0,8383.9,56.1,"signoff run --release from the files of 0112f01, lock and record compared: SIGNOFF PASS dardanelle_gbt_1200 31 passed (antenna, levels, faults not applicable); mutants 30 of 30 and 19 of 20 (101 survives without extra benches)"
clean1200,sign-off,3.2,0,4.7,0,0,8141.4,55.2,"make signoff NUM_CORES=8 SIGNOFF_JOBS=8 on a clean checkout of 4350f81, empty build folder: SIGNOFF PASS dardanelle_gbt 30 passed and dardanelle_gbt_skip 31 passed with rebuilt, record and own checks; the speed grade stopped in its ECO route (DRT-1231) after 6,493 s because its tree hook's repeaters took a run-dependent order; see closure_1200.rst"
speed1200_full3,sign-off,9.4,0,3.8,0,0,8384.1,56.1,"tree stage onwards with the leaf repeaters in canonical order (8f889e5); every stage byte-identical to a second build in the clean checkout; --record from the files of 0b70e1f: SIGNOFF PASS dardanelle_gbt_1200 30 passed; port registers 32.3 ps, 82.62 mW, IR 1.39/1.80%, wire 354,049 um"
speed1200_full3,release,9.4,0,3.8,0,0,8384.1,56.1,"signoff run --release from the files of 7e4fa08, lock and record compared: SIGNOFF PASS dardanelle_gbt_1200 31 passed; make speed-own-checks pass (SLVT 21.2%, 560 spares, 9 chains)"
clean1200b,sign-off,9.4,0,3.8,0,0,8384.1,56.1,"make signoff NUM_CORES=8 SIGNOFF_JOBS=8 in the clean1200 checkout brought to 7e4fa08, its stages up to date by content: SIGNOFF PASS dardanelle_gbt 30, dardanelle_gbt_skip 31, dardanelle_gbt_1200 31 passed, rebuilt and record pass for each, every own check passes; exit 0 after 2,113 s"
clean1224,sign-off,9.4,0,3.8,0,0,8384.1,56.1,"make signoff NUM_CORES=8 SIGNOFF_JOBS=8 on a fresh clone of 725201a, empty build folder and HOME: SIGNOFF PASS dardanelle_gbt 30 (setup +3.2, hold +4.7 ps), dardanelle_gbt_skip 31 (+3.0, +3.9 ps) and dardanelle_gbt_1200 31 passed (figures in this row), rebuilt and record pass for each, every own check passes; speed grade databases byte-identical to speed1200_full3; exit 0 after 12,417 s"
mend1224,eco (stopped),15.4,,-2.2,0,,,,"1.0 from the RTL that keeps the results through a core reset (a46824e), make final NUM_CORES=8; route 0 markers; eco swaps leave shift hold -2.2 ps at FF (hist_port/parent_data[236] SI), one delay cell, whose incremental route stopped with DRT-1231 on a far scan-enable pin; runs/reset_race.rst"
mend1200,eco (stopped),4.0,,-22.1,0,,,,"speed grade from the mended RTL, make speed-final NUM_CORES=8; route 0 markers; three delay cells for shift hold at FF, incremental route stopped with DRT-1231 on hist_port/hout_tdata[47] SE; runs/reset_race.rst"
mend1224b,sign-off (failed),11.2,0,2.0,0,0,8149.5,55.3,"1.0 from the mended RTL at b2fe097, make final NUM_CORES=8: the eco stage's near-scope route stopped with DRT-1231 and the whole reroute ended with 0 markers in 27 min; signoff --record: electrical failed, two hold cells driving scan inputs 53 um away at 370 and 344 ps of slew at SS (limit 320); runs/reset_race.rst"
mend1224c,sign-off,11.2,0,2.0,0,0,8149.5,55.3,"1.0 from the mended RTL at 488f9d9 with the eco stage's slew step (hold5046 to SLVT, hold4961 to LVT): signoff --record from the files of 60ee0a5, SIGNOFF PASS dardanelle_gbt 29 passed; own checks pass (SLVT 23.5%, 8,815 flops on 9 chains), accumulate paths +152.6 ps"
mendskip1224,sign-off,9.7,0,1.7,0,0,8171.3,55.3,"1.1 ECO on mend1224c (make skip-final NUM_CORES=8 at 488f9d9): the functional route's near scope stopped with DRT-1231, whole reroute 0 markers in 15 min, 2 delay cells routed in the near scope; signoff --record from the files of 7868bcc: SIGNOFF PASS dardanelle_gbt_skip 30 passed, frozen 0 moved, 22,873 nets rerouted"
mend1200b,eco,-4.8,,-3.2,0,,,,"speed grade from the mended RTL at b2fe097: near scope stopped with DRT-1231, whole reroute 0 markers in 29 min; the flow's sessions on the rerouted database read func setup -4.8 ps at SS, hold -3.2 ps at FF; not signed off"
mend1200c,eco,3.3,,-0.03,0,,,,"speed grade at 0389a36 with the swaps again after the route: FF hold -0.03 ps at lanes[3].lane_unit/address_bin[0] SI (launching flop already RVT); not signed off"
release1224,sign-off,11.2,0,2.0,0,0,8149.5,55.3,"signoff run --release of 1.0 (mend1224c) and 1.1 (mendskip1224) from a clean worktree of 58dc97f, lock and recorded figures compared: SIGNOFF PASS dardanelle_gbt 30 passed, dardanelle_gbt_skip 31 passed"
mend1200d,sign-off (failed),3.3,0,2.4,0,0,8303.3,,"speed grade at c9ca788 (capture step): signoff --record, not committed: clocks failed, port_skew 49.5 ps at SS and 43.4 ps at TT against 41.7 ps (46 of 878 port registers early, hist_port/hout_valid 331.9 ps against a mean of 381.5 ps); the eco stage's first step had left port registers 43.2 ps from the mean already; 29 other checks pass"
mend1200e,sign-off,8.3,0,3.0,0,0,8303.3,55.8,"speed grade at 754b171 with the clock step after the eco stage's route (nine clock buffers to RVT), make speed-final NUM_CORES=8; route database the same as mend1200d's; signoff --record: SIGNOFF PASS dardanelle_gbt_1200 30 passed, port_skew 39.0 ps at SS, 37.2 at TT, 36.1 at FF (limit 41.7); own checks pass (SLVT 20.4%, 9,210 flops on 9 chains, 560 spares), accumulate paths +118.9 ps; --release from a clean worktree of e52fbdd: SIGNOFF PASS 31 passed"
clean1225,sign-off (stopped),11.2,0,2.0,0,0,8149.5,55.3,"make signoff NUM_CORES=8 SIGNOFF_JOBS=8 from an empty build folder, clean clone of 754b171 brought to e52fbdd before its first sign-off run: 1.0 and 1.1 rebuilt byte for byte (routed, filled and final databases, DEF, netlist, views as mend1224c and mendskip1224), SIGNOFF PASS dardanelle_gbt 30 passed and dardanelle_gbt_skip 31 passed, own checks pass; stopped in the speed grade's eco stage for time, its route giving the same DEF as mend1200e's; figures are 1.0's"
