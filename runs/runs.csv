run,date,level,stage reached,WNS ns,TNS ns,hold WNS ns,overflow,DRC count,cell area um2,cells,utilization %,commit,note
tile_outline_trial_32,2026-12-23,vlsu_tile,final (GDS),,,,0,0,2922.1,20503,54.68,uncommitted,"32 entries on 92.160 x 61.560 um before the outline reset; growth 0.146; routed timing not valid (SPEF not read back)"
tile_outline_trial,2026-12-23,vlsu_tile,final (GDS),0.061,0.000,0.020,0,0,3869.0,26909,53.32,2892802,"40 entries on 107.136 x 71.280 um; growth 0.147; sign-off setup +0.081 ns, hold +0.019 ns"
vlsu_top_place_tile40_first,2026-12-23,vlsu_top,detailed placement,-0.100,-0.565,,0,,5003.6,34235,38.2,6af3d0e,"first run on the 107.136 x 71.280 um tile with the old settings (spine 27.0 um); scan_en into the far tiles missed at the clk period; cells without taps"
vlsu_top_place_tile40,2026-12-23,vlsu_top,detailed placement,0.078,0.000,,0,,5029.2,33755,39.9,5b6dfaf,"spine 25.92 um, die 451.584 x 173.880 um, fenced strips, scan_en over the shift period; +0.028 ns after a trial global route; drop 1.36% tiles, 0.97% spine; cells without taps"
tile_signoff_first,2026-12-24,vlsu_tile,whole sign-off,0.081,0.000,0.019,0,0,3839.0,25881,53.32,beb1794,"layout of 2892802; 24 checks passed; structure, gatesim and record failed (runs/tile_signoff_first.rst)"
vlsu_top_groute_design_repair,2026-12-24,vlsu_top,global route,0.021,0.000,0.025,0,,,49479,,uncommitted,"design repair on the global routes buffered 12,106 nets into and over the tiles that met every limit; not routed further; cells without taps"
vlsu_top_route_first,2026-12-24,vlsu_top,final (GDS),0.056,0.000,0.013,0,0,5375.0,38634,32.46,9b6daa4,"timing repair only on the global routes, scan_en on placement's repair chains, hold margin 25 ps; sign-off slack, electrical and clocks passed, setup +0.064 ns, hold +0.015 ns; cells without taps, utilization beside the tiles"
vlsu_top_route_scan_tree,2026-12-24,vlsu_top,final (GDS),0.125,0.000,0.017,0,0,5666.0,41962,34.21,ee862c8,"own scan_en tree (546 buffers), its setup into cfg_clk flops over the shift period; sign-off electrical failed on scan_out[3] without a buffer; cells without taps"
vlsu_top_route,2026-12-24,vlsu_top,final (GDS),0.094,0.000,0.005,0,0,5538.7,40635,33.44,e215bd7,"own scan_en tree, scan outputs buffered after stitching, hold margin 15 ps; sign-off slack, electrical and clocks passed, setup +0.114 ns, hold +0.005 ns; cells without taps, 2,500 tracks over the adjusted global-route capacity and none over the real one"
power_placed_tile,2026-12-24,vlsu_tile,placement (power),,,,,,3681.0,24263,50.7,9fb667b,"typical corner, bench activity, no clock tree: full load 4.246 mW, idle 0.127 mW (3.0%), one stream 1.411 mW (33.2%), 100% of pins annotated; the top's own logic 5.364 mW, idle 6.8%, one stream 30.2% (runs/power_placed_tile.rst)"
tile_signoff_second,2026-12-24,vlsu_tile,whole sign-off,0.086,0.000,0.022,0,0,3813.2,25982,52.97,9ec51b1,"RTL 19cd798 (release counted in ins_ready); every design check passed; failed only on two pending rows that no longer failed, record open (runs/tile_signoff_second.rst)"
flat_timing_19cd798,2026-12-24,vlsu_top,flat timing,0.066,0.000,0.002,,,,,,16c1235,"routed top of the unchanged flow on the tile of 19cd798; hold +1.73 ps at FF on bank_cpl_tag into u_tile7, +2.30 ps at SS; all PASS"
vlsu_top_route_previous_flow,2026-12-24,vlsu_top,finish,0.052,0.000,0.000,0,0,5564.5,40527,33.60,19cd798,"previous stages rerun on the tile's routed views and the same netlist, for comparison; 8,910 buffers kept from global placement's repair and 9,335 hold buffers (4,499 on bank outputs); no GDS; cells without taps"
vlsu_top_restitch_trial,2026-12-24,vlsu_top,detailed route,0.131,0.000,0.013,0,0,5026.2,31269,30.35,uncommitted,"chains stitched again in clock order and no repair kept from global placement, hold still repaired on the global routes, which put 2,583 hold buffers on the bank outputs; cells without taps"
vlsu_top_restitch_first,2026-12-24,vlsu_top,final (GDS),0.128,0.000,0.012,0,0,4784.3,28419,28.89,2cd2781,"chains stitched again in clock order, no repair kept from global placement, hold on placement estimates at global route; sign-off slack passed, electrical failed on slew at 24 pins at SS (moved clock gates, long scan links); cells without taps"
vlsu_top_restitch_tree_repair,2026-12-24,vlsu_top,global route,-0.036,-0.259,,0,,5361.2,37625,32.37,uncommitted,"design repair behind the tree: setup repair on the global routes stalled on the far tiles' scan inputs and added 8,419 buffers, also with -skip_last_gasp; not routed further; cells without taps"
vlsu_top_restitch_groute_repair,2026-12-24,vlsu_top,finish,0.130,0.000,0.011,0,0,4790.4,28505,28.93,uncommitted,"design repair at the global-route stage on placement estimates; 2 pins over the slew limit after routing by the flow's extraction (long nets led along M2 and M3); cells without taps"
vlsu_top_restitch,2026-12-24,vlsu_top,final (GDS),0.060,0.000,0.010,0,0,4799.5,28706,28.98,4d63901,"chains stitched again in clock order, no repair kept from global placement, slew, load and hold at global route on placement estimates with wires over 100 um buffered; 537 hold buffers; sign-off slack, electrical, clocks, routing, ir and structure passed, setup +0.071 ns, hold +0.008 ns, drop 0.514%; cells without taps"
tile_signoff_third,2026-12-24,vlsu_tile,whole sign-off,0.086,0.000,0.022,0,0,3813.2,25982,52.97,c386267,"SIGNOFF PASS vlsu_tile, 27 checks, with --record (runs/signoff.csv); layout of 19cd798"
own_checks_first,2026-12-24,both,final (own checks),,,,,,3861.7,26844,53.22,b3e3ca4,"routed layouts of b3e3ca4: gated flops tile 98.2%, top 98.1%; SLVT tile 0.3%, top 9.7%; 8 of 8 root gates; block power at the typical corner 51.70 mW at full load, idle 7.4%, one stream 42.2%; the top's ir check stops on 546 scan_en tree nets named like their buffers, so both levels' drop is not added (runs/own_checks_first.rst)"
vlsu_top_signoff_first,2026-12-24,vlsu_top,whole sign-off,0.127,0.000,0.012,0,,4675.6,29996,28.4,6a395b3,"24 checks passed; gatesim, placement, drc, lvs, levels, record failed (runs/vlsu_top_signoff_first.rst); GDS merge dropped the tiles' kit cells"
flat_timing_restitch,2026-12-24,vlsu_top,flat timing,0.076,0.000,0.007,,,,,,6a395b3,"routed top of the restitched flow on the tile of 19cd798; hold +7.42 ps at FF on bank_cpl_tag into u_tile3; all PASS"
own_power_final,2026-12-24,both,final (own power),,,,,,,,,8f4e382,"typical corner, final netlists with SPEF: full load 48.921 mW, idle 6.9%, one stream 41.0% (top's own 44.4%, tiles 40.0%)"
tile_signoff_fifth,2026-12-24,vlsu_tile,whole sign-off,0.086,0.000,0.022,0,0,3813.2,25982,52.97,83e4de5,"SIGNOFF PASS vlsu_tile, 27 checks, --record, same figures; run again so that the top's levels check finds a run on the present GDS file"
vlsu_top_checks_rerun,2026-12-24,vlsu_top,sign-off checks,,,,,,,,,83e4de5,"placement, lvs, levels and ir (tiles at 4.34 mW: 0.664% VDD, 0.541% VSS) pass after the GDS merge and fence fixes; own drop of both levels at 1.25x: VDD 1.16%, VSS 0.91%"
tile_outline_smaller_step,2026-12-24,vlsu_tile,final,0.047,0.000,0.019,0,0,3851.6,26760,54.11,uncommitted,"growth 0.139 on 5a11725: 105.984 x 70.740 um, over the 54% target; not taken (runs/tile_outline_smaller.rst)"
tile_outline_wider,2026-12-24,vlsu_tile,final,0.095,0.000,0.021,0,0,3821.7,26705,53.39,uncommitted,"growth 0.139 and aspect 1.5064 on 5a11725: 106.560 x 70.740 um, off the sizing rule and the specified aspect; not taken (runs/tile_outline_smaller.rst)"
tile_signoff_sixth,2026-12-24,vlsu_tile,whole sign-off,0.086,0.000,0.022,0,0,3813.2,25982,52.97,cd34a8c,"SIGNOFF PASS vlsu_tile, 27 checks, --record, 8 jobs; RTL with the assertions armed after four reset edges, same netlist and layout"
vlsu_top_signoff_second,2026-12-24,vlsu_top,whole sign-off,0.104,0.000,0.013,0,0,4781.4,30001,,5a11725,"SIGNOFF PASS vlsu_top, 29 checks, --record, 8 jobs; grid with 78 nm V6 pitch on the M2 to M7 stacks, DRC clean; gate simulation 24 of 24; drop 0.665% VDD, 0.594% VSS (runs/vlsu_top_signoff_second.rst)"
flat_timing_second,2026-12-24,vlsu_top,flat timing,0.076,0.000,0.004,,,,,,5a11725,"top laid out again with the grid fix: hold +3.89 ps at FF from cmd_stride[12] into stream 0's command register; inside the tiles flat equals alone; all PASS"
own_checks_second,2026-12-24,both,final (own checks),,,,,,,,52.97,5a11725,"layouts of the second whole top sign-off: gated 98.2% / 98.1%, 8 of 8 root gates, SLVT 0.3% / 4.5%, full load 49.183 mW TT, idle 7.3%, one stream 41.3%, drop of both levels at 1.25x VDD 1.16% VSS 0.91%; tile utilization FAIL 52.97%; scan shift 52 chains PASS"
tile_signoff_seventh,2026-12-24,vlsu_tile,whole sign-off,0.086,0.000,0.022,0,0,3813.2,25982,52.97,4d2b81e,"SIGNOFF PASS vlsu_tile, 27 checks, --record, 8 jobs; bench with the bank walks of the colliding run, layout unchanged; mutants 100% / 100% (runs/mutant_survivors.rst)"
vlsu_top_signoff_third,2026-12-24,vlsu_top,whole sign-off,0.104,0.000,0.013,0,0,4781.4,30001,,4d2b81e,"SIGNOFF PASS vlsu_top, 29 checks, --record, 8 jobs; bench with the bank walks; mutants 96.7% (29 of 30) / 100%, survivors 0 and 6 now caught, 18 remains (runs/mutant_survivors.rst)"
tile_outline_54,2026-12-24,vlsu_tile,final (GDS),0.047,0.000,0.019,0,0,3851.6,26760,54.11,1adbf65,"105.984 x 70.740 um, the outline of the sizing rule nearest 54% (growth 0.142); same netlist as the freeze; flow figures, 8 threads; own utilization check PASS (53.5 to 54.5%)"
tile_signoff_eighth,2026-12-24,vlsu_tile,whole sign-off,0.074,0.000,0.019,0,0,3821.8,25740,54.11,1adbf65,"SIGNOFF PASS vlsu_tile, 27 checks, --record, 6 jobs, on the new outline; die 7,497.3 um2 against its goal; drop 0.279%; 4.408 mW at the workload; mutants 100% / 100%"
vlsu_top_outline_54,2026-12-24,vlsu_top,final (GDS),0.089,0.000,0.001,0,0,4835.5,31309,29.48,1adbf65,"top floorplanned again on the new tile: die 446.976 x 172.800 um, tile pitch 110.592 um; flow figures, 8 threads; worst hold bank_cpl_tag into tile 6 (+0.9 ps)"
vlsu_top_signoff_fourth,2026-12-24,vlsu_top,whole sign-off,0.087,0.000,0.003,0,0,4802.1,30166,,ed91cc2,"SIGNOFF PASS vlsu_top, 29 checks, --record, 8 jobs, on the new tile; tiles at 4.41 mW; drop 0.588%; mutants 96.7% (29 of 30) / 100%, survivor 18 remains"
flat_timing_third,2026-12-24,vlsu_top,flat timing,0.094,0.000,0.002,,,,,,ed91cc2,"layouts of the fourth top sign-off: hold +2.42 ps at FF from bank_cpl_tag[213] into tile 6's completion register; inside the tiles flat equals alone; all PASS"
own_checks_third,2026-12-24,both,final (own checks),,,,,,,,54.11,ed91cc2,"layouts of the fourth top sign-off: gated 98.2% / 98.1%, 8 of 8 root gates, SLVT 0.3% / 6.1%, full load 50.259 mW TT, idle 7.3%, one stream 41.1%, drop of both levels at 1.25x VDD 1.08% VSS 0.96%; tile utilization PASS 54.11%; scan shift 52 chains PASS; four-state reset PASS"
tile_signoff_ninth,2026-12-25,vlsu_tile,whole sign-off,0.049,0.000,0.023,0,0,3803.7,25907,53.86,673323f,"SIGNOFF PASS vlsu_tile, 27 checks, --record, 6 jobs; gated ins_ready, repair on extracted wires; worst setup rst_n to ins_ready[3]; mutants 100% / 100%; layout equal byte for byte to the closing run's"
vlsu_top_record_partial,2026-12-25,vlsu_top,partial sign-off,0.128,0.000,0.013,0,0,4694.7,,,673323f,"9 checks with --record (drc slack placement power size routing ir electrical clocks), all PASS; renews cell area, wire length and slack in runs/signoff.csv; one hold buffer outside the strips, fixed in db9510c"
tile_closing,2026-12-25,vlsu_tile,whole sign-off,0.049,0.000,0.023,0,0,3803.7,25907,53.86,db9510c,"closing run (make signoff on a clean clone, empty build): SIGNOFF PASS vlsu_tile, 28 checks with record; repair on extracted wires: 40 ends, 32 buffers, 21 resized (runs/closing_run.rst)"
vlsu_top_closing,2026-12-25,vlsu_top,whole sign-off,0.130,0.000,0.013,0,0,4694.8,29970,,db9510c,"closing run: SIGNOFF PASS vlsu_top, 30 checks with levels and record; drop 0.588%; mutants 96.7% / 100%, survivor 18 remains; repair on extracted wires: 53 hold ends, 2 buffers, 52 resized; worst hold scan_in[0] into chain 0"
flat_timing_fourth,2026-12-25,vlsu_top,flat timing,0.051,0.000,0.014,,,,,,db9510c,"closing run: setup +51.1 ps at SS inside tile 2, hold +13.9 ps at FF from cmd_base[9]; bank completions into the tiles +14.4 ps; inside the tiles flat equals alone"
own_checks_fourth,2026-12-25,both,final (own checks),,,,,,,,53.86,db9510c,"closing run: gated 98.2% / 98.1%, 8 of 8 root gates, SLVT 1.5% / 6.0%, repeaters of the bank paths all in the strips, full load 49.510 mW TT, idle 7.0%, one stream 42.4%, drop of both levels at 1.25x VDD 1.07% VSS 0.90%; scan shift 52 chains PASS; four-state reset PASS; gds-repeat PASS"
tile_release,2026-12-25,vlsu_tile,whole sign-off,0.049,0.000,0.023,0,0,3803.7,25907,53.86,3ff8ac3,"release run (make signoff on a clean clone, empty build): SIGNOFF PASS vlsu_tile, 28 checks with record, and again with --release; layout byte for byte the closing run's (runs/release_1_0.rst)"
vlsu_top_release,2026-12-25,vlsu_top,whole sign-off,0.130,0.000,0.013,0,0,4694.8,29970,,3ff8ac3,"release run: SIGNOFF PASS vlsu_top, 30 checks with levels and record, and again with --release; drop 0.588%; mutants 96.7% / 100%, survivor 18 remains; layout byte for byte the closing run's"
flat_timing_release,2026-12-25,vlsu_top,flat timing,0.051,0.000,0.014,,,,,,3ff8ac3,"release run: setup +51.1 ps at SS, hold +13.9 ps at FF, as in the closing run"
own_checks_release,2026-12-25,both,final (own checks),,,,,,,,53.86,3ff8ac3,"release run: gated 98.2% / 98.1%, 8 of 8 root gates, SLVT 1.5% / 6.0%, repeaters all in the strips, full load 49.510 mW TT, idle 7.0%, one stream 42.4%, drop at 1.25x VDD 1.07% VSS 0.90%; scan shift, four-state reset and gds-repeat PASS"
handoff_release,2026-12-25,both,hand-off,,,,,,,,,3ff8ac3,"release run's clone: make handoff, 137 files with manifest; own power simulation (3778 s); resolved constraints of 2 levels x 2 modes x 3 corners read back equal; views read back"
ins_ready_probe_release,2026-12-25,vlsu_tile,timing probe,,,,,,,,,3ff8ac3,"make ins-ready-probe at 7f5c1c0 on the release run's tile, ins_ready[3] at SS: flow's timer +15.1 ps (required time from the reference pin's early arrival 168.5 ps, launch 202.1 ps), OpenSTA +48.8 ps (late arrival 201.5 ps at both ends); the two timers take different reference pins"
repair_rounds_tile,2026-12-25,vlsu_tile,repair on extracted wires,0.016,0.000,0.025,,0,3833.5,26928,53.86,a882773,"release 1.0 tile's 10_finish; 3 rounds, round 2 undone; hold link into valid_q[33] 24.0 to 40.6 ps; sign-off timing setup +48.9 ps, hold +24.1 ps"
repair_rounds_top,2026-12-25,vlsu_top,repair on extracted wires,0.131,0.000,0.015,,0,4728.1,31113,28.83,a882773,"release 1.0 top's 8_finish; 1 round, no end left; files the same as the release's 9_eco"
power_breakdown_1_0,2026-12-25,both,power by unit,,,,,,,,,3ff8ac3,"make power-breakdown on the release run's own power check (netlists, SPEF and dumps of 3ff8ac3), typical corner: tile clock network 872 of 2013 uW a tile with one stream; top command links 1540 uW idle from fields toggling behind a low cmd_valid; sums equal 3.490 / 21.012 / 49.510 mW"
make_signoff_1_1,2026-12-25,both,make signoff,,,,,,,,53.76,5011054,"clean clone, 6 of 9 steps passed: both sign-offs failed only at record (figures moved) and the top also at levels; xcheck failed on the new gate assertions (fixed in 0cf3a9c, netlists the same); own checks, scan shift, flat timing, gds-repeat passed; 9,819 s"
tile_record_1_1,2026-12-25,vlsu_tile,sign-off --record,0.040382,0,0.023681,,0,3796.6,25999,53.76,0cf3a9c,"layouts of make_signoff_1_1; SIGNOFF PASS vlsu_tile, 27 passed; runs/signoff.csv renewed (commit 6a253e7); power 4.315 mW; 3,043 s"
vlsu_top_record_1_1,2026-12-25,vlsu_top,sign-off --record,0.022211,0,0.01531,,0,4749.3,30865,,0cf3a9c,"layouts of make_signoff_1_1; all checks passed but levels, read at the start while the tile's record run was under way; figures written to runs/signoff.csv; power 45.32 mW; 4,099 s"
tile_release_1_1,2026-12-25,vlsu_tile,sign-off --release,0.040382,0,0.023681,,0,3796.6,25999,53.76,6a253e7,"release bars, record compared: SIGNOFF PASS vlsu_tile, 28 passed, release true; 2,999 s"
flat_timing_1_1,2026-12-25,both,flat timing,0.03884,0,0.01605,,,,,,5011054,"make flat-timing in make_signoff_1_1: func_slow setup +38.84 ps from cmd_valid[2]; func_fast hold +16.05 ps"
own_checks_1_1,2026-12-25,both,final (own checks),,,,,,,,53.76,5011054,"gated 98.2% / 98.1%, 8 of 8 root gates, SLVT 2.4% / 6.0%, 2,324 repeaters in the strips, full load 48.798 mW TT, idle 4.0%, one stream 37.8%, release 1.1 targets met; drop at 1.25x VDD 1.03% VSS 0.90%"
power_breakdown_1_1,2026-12-25,both,power by unit,,,,,,,,,5011054,"make power-breakdown on the hand-off power simulation of make_signoff_1_1: tile 1,786 uW with one stream, top command links 738 uW idle; 1,789 s"
handoff_1_1,2026-12-25,both,hand-off,,,,,,,,,5011054,"make -j3 handoff in make_signoff_1_1's clone, 137 files with manifest; own power simulation; resolved constraints read back equal; 464 s"
ins_ready_probe_1_1,2026-12-25,vlsu_tile,timing probe,,,,,,,,,5011054,"make ins-ready-probe PROBE_ENDPOINT='ins_ready[2]' on make_signoff_1_1's tile: flow's timer +3.7 ps, OpenSTA +39.9 ps, 36.2 ps apart"
vlsu_top_release_1_1,2026-12-25,vlsu_top,sign-off --release,0.022211,0,0.01531,,0,4749.3,30865,,6a253e7,"release bars, levels on the tile record run, record compared 18 of 18: SIGNOFF PASS vlsu_top, 30 passed, release true; 3,608 s"
ci_1_1,2026-12-25,both,landing checks,,,,,,,,,dd4806e,".ci/run on a clean clone with an empty home: 9 passed, 0 failed, 1,288 s"
cmd_valid_path,2026-12-25,vlsu_top,repair on extracted wires,0.097,0.000,0.016,0,0,4728.1,31392,28.83,61430eb,"release 1.1 top from 5_cts with the hold pads of the setup repairs on global routes taken out; OpenSTA +90.6 / +16.2 ps; sign-off slack, electrical and placement +93.5 / +14.6 ps, 30,249 placed cells"
tile_spares,2026-12-25,vlsu_tile,final (GDS),0.0124,0,0.0174,0,0,3863.6,27351,54.28,ecc8dad,"12 spare groups in 4 x 3 (156 cells, 21.9 um2), TILE_THREADS=4; the same netlist and flow without spares gave release 1.1's tile exactly (3826.4 um2, +9.0 ps, +25.1 ps); ends under the margins only on ins_ready (setup +12.4 ps at SS, hold +17.4 ps at FF); spare check PASS, reach 25.8 um of 27.4; gating 98.2%, SLVT 2.2%"
top_spares,2026-12-25,vlsu_top,final (GDS),0.0555,0,0.0151,0,0,4789.3,31842,29.20,ecc8dad,"34 spare groups, 18 along the spine and 8 in each strip (442 cells), on tile_spares, TOP_THREADS=4; 30,699 cells without taps; no end under the margins after the repair stage; spare check PASS, reach 28.9 um of 31.6; gating 98.1%, SLVT 4.0%, 8 of 8 root gates"
tile_spares_signoff_design_rtl,2026-12-25,vlsu_tile,sign-off --only design rtl,,,,,,,,,7bb91d7,"layout tile_spares with no entry for the spares: design 14 of 14, rtl 6 of 6 (150 s); rtl still rests 6 of 10714 compare points (u_insert.pointer and ready_q) on random cycles, as before the spares"
top_spares_signoff_design,2026-12-25,vlsu_top,sign-off --only design,,,,,,,,,7bb91d7,"layout top_spares: design 14 of 14 (40 s)"
tile_spares_signoff_structure,2026-12-25,vlsu_tile,sign-off --only structure constrained,,,,,,,,,7bb91d7,"layout tile_spares with no entry for the spares: structure 6 of 6 (33 s), constrained 19 of 19 (1,091 s), 14,790 timed endpoints"
tile_spares_signoff_slack,2026-12-25,vlsu_tile,sign-off --only slack electrical,0.050497,,0.01962,,,,,,5d5c4f7,"layout tile_spares: slack 30 of 30, electrical 13 of 13 (412 s); thinnest hold at FF from ins_addr[24] into the window (release 1.1: +40.4 ps, +23.7 ps)"
top_spares_signoff_slack,2026-12-25,vlsu_top,sign-off --only slack electrical,0.066823,,0.013117,,,,,,5d5c4f7,"layout top_spares on the tile_spares views: slack 36 of 36, electrical 13 of 13 (320 s); hold +13.1 ps at FF, under the flow's 15 ps margin (release 1.1: +22.2 ps, +15.3 ps)"
tile_hold_signoff,2026-12-25,vlsu_tile,repair stage + partial sign-off,0.040382,0,0.02507,,0,3828.8,27049,53.79,076534b,"release 1.1's 10_finish repaired on OpenROAD's extraction: flow hold +25.1 ps, sign-off --only timing hold +25.07 ps (was +23.68 ps), build/so/tile_timing"
top_hold_signoff,2026-12-25,vlsu_top,repair stage + partial sign-off,0.013709,0,0.01531,,0,4782.6,32008,29.16,076534b,"release 1.1's 8_finish on the new tile views: flow hold +15.4 ps, sign-off hold +15.31 ps; setup cmd_valid[2] to held_q[3] +13.71 ps in sign-off against +21.1 ps in the flow (port reference register), build/so/top_timing"
ins_ready_budget,2026-12-25,vlsu_tile,synthesis to repair stage + partial sign-off,0.080094,0,0.02476,,0,3883.1,27529,54.55,685490b,"rst_n 215 ps, ins_ready 740 ps: ins_ready[2] +67.2 ps in the flow's timer, +104.6 ps in OpenSTA; flat end to end +143.11 ps at SS, +91.97 ps hold at FF; build/so/tile_timing_budget, build/timing/flat"
eco_tile_tag_gate,2026-12-25,vlsu_tile,metal-only change (dry run),0.050,0.000,0.021,,0,3863.6,27351,54.28,a3fdcc1,"tag gates open in the first cycle of reset, on the spare layout of ecc8dad: a flop with its clock gate, an AND-OR, a NAND and an INVx3 of group 09, 8 moved pins, 11 nets rerouted; sign-off frozen, equiv (3,504 registers), timing and the locked bench on the patched RTL pass; flow's worst slacks unchanged"
eco_top_fanout_buffer,2026-12-25,vlsu_top,metal-only change (dry run),0.068,0.000,0.013,,0,4789.3,31842,29.20,a3fdcc1,"spare_04_buf4 takes 14 of the 16 loads of middle_q[0]'s net on the worst path, on the spare layout of ecc8dad: +55.5 to +67.7 ps through it in the flow's timer, worst setup 55.5 to 56.4 ps; sign-off frozen (logic and clock tree kept), equiv and timing pass"
eco_refusals,2026-12-25,vlsu_tile,metal-only change refused,,,,,,,,,a3fdcc1,"a mux2, which no group holds, and six NAND gates beside one gate, five beyond the reach: both stop before the database is touched; the target fails when a case runs to the end"
tile_candidate_1_2,2026-12-25,vlsu_tile,final (GDS),0.0469,0,0.0251,0,0,3858.1,27258,54.20,a073fe7,"release 1.2 candidate: spares, thermometer insertion logic, rst_n/ins_ready budgets, kit hold buffers, rounds may spend setup above margin, inputs' hold 5 ps early, spend_slack; TILE_THREADS=8 (same at 3)"
top_candidate_1_2,2026-12-25,vlsu_top,final (GDS),0.0941,0,0.0152,0,0,4837.9,32059,29.50,a7948d5,"on tile_candidate_1_2; hold pads of setup repair at global route taken out, inputs on clk 6 ps early; 30,916 cells without taps, 442 spares; TOP_THREADS=6"
tile_candidate_1_2_signoff,2026-12-25,vlsu_tile,whole sign-off --record,0.077674,,0.025056,,0,3828.3,,,a073fe7,"SIGNOFF PASS vlsu_tile, 27 passed; rtl all proved; mutants 100/100; power 4.143 mW; first run on the layout before the input allowance read hold +22.4 ps on inputs"
top_candidate_1_2_signoff,2026-12-25,vlsu_top,whole sign-off --record,0.087719,,0.016006,,0,4804.5,,,a7948d5,"SIGNOFF PASS vlsu_top, 29 passed, levels among them; mutants 93.3/100 (survivors 6 and 18); drop 0.553% with tiles at 4.143 mW; power 43.28 mW"
eco_tile_tag_gate_signoff,2026-12-25,vlsu_tile,dry run whole sign-off --record,0.07805,,0.023329,,0,3828.3,,,659578a,"SIGNOFF PASS vlsu_tile_tag_gate, 28 passed: frozen 0 changes, equiv 3,504 registers, rtl all proved; spare flop, clock gate and 3 gates of group 09"
eco_top_fanout_buffer_signoff,2026-12-25,vlsu_top,dry run whole sign-off --record,0.087719,,0.016006,,0,4804.5,,,7de65ee,"SIGNOFF PASS vlsu_top_fanout_buffer, 30 passed: frozen with logic and clock tree kept, 6 nets rerouted for 3 changed; spare_00_buf4 takes 24 loads, path +456.2 to +467.6 ps"
ci_1_2_candidate,2026-12-25,both,landing checks,,,,,,,,,17a7ad1,".ci/run on a clean clone: 9 passed, 0 failed, 1,338 s beside two sign-offs"
tile_release_1_2,2026-12-26,vlsu_tile,make signoff on a clean clone,0.077674,0,0.025056,,0,3828.3,26238,54.20,d0c25b8,"release run: SIGNOFF PASS vlsu_tile, 28 passed, record among them; under the release bars SIGNOFF PASS, release true; 5 DRC draws cover 80 of 88 windows, no judged marker"
vlsu_top_release_1_2,2026-12-26,vlsu_top,make signoff on a clean clone,0.087719,0,0.016006,,0,4804.5,30916,,d0c25b8,"release run: SIGNOFF PASS vlsu_top, 30 passed, levels and record among them; under the release bars SIGNOFF PASS, release true; mutants 93.3/100; 5 DRC draws cover 365 of 810 windows, no judged marker"
both_release_1_2,2026-12-26,both,make signoff and make handoff,,,,,,,,,d0c25b8,"9 of 9 steps in 9,072 s; flat +114.8 / +16.0 ps; power 46.614, 17.539 (37.6%), 1.707 mW (3.7%), release 1.1 targets met; drop at 1.25x 0.96 / 0.84%; handoff 137 files"
ci_release_1_2,2026-12-26,both,landing checks,,,,,,,,,417095b,".ci/run on a clean clone with an empty HOME: 9 passed, 0 failed, 963 s"
tile_ins_ready_budget_trial,2026-12-26,vlsu_tile,layout with budgets 210/770 ps and flat timing with the release top,0.0449,,0.0251,,,3854.9,27146,54.16,6e76ebb,"trial, constraints not committed: flat need after u_tile1/ins_ready[2] 760.9 ps against 770 (release 749.7 against 740); ins_ready driven by HB1xp67 in both"
interface_figures,2026-12-26,vlsu_top,RTL simulation (make interface-figures),,,,,,,,,80c13f4,"BENCH PASS in 78.0 s; one stream 8.00 at the length bound (16 elements at L = 1, 24 at L = 2 to 8), 7.53 with 16 at L = 2, four streams of 17 elements 22.67; first element on a crowded tile by cycle 10; completing transfer within 5 + M; cfg_ack by edge 7; +tighten=1 BENCH FAIL with 2573 errors; clk stopped in a configuration reset gave 20 writes in 20 trials that no transfer asked for (runs/interface_figures.rst)"
vlsu_top_layout_1_3_first,2026-12-26,vlsu_top,final (GDS) and sign-off without drc and levels,0.066666,0,0.015329,,,5421.5,40209,,f1f9d64,"first layout on the mended command port with the flow of release 1.2: the first setup repair on the global routes resized the whole top (11,771 buffers) for 15 ends 1 to 11 ps short on the tiles' scan inputs; 27 checks passed; superseded"
vlsu_top_candidate_1_3,2026-12-26,vlsu_top,final (GDS) and sign-off without drc,0.068644,0,0.015231,,,4739.1,30958,,2f06d8e,"first setup repair on the global routes with a few cells at a time, hold buffers kept out of the wire-length repair; sign-off with --record: 28 checks passed (drc not run), mutants 93.3/100 with survivors 6 and 18 as in release 1.2, power 43.081 mW with the tiles; flat timing +91.9 / +15.1 ps; rst_n 202.5 and ins_ready 727.5 ps against the tile's 215 and 740 ps budgets"
vlsu_tile_candidate_1_3,2026-12-26,vlsu_tile,whole sign-off on the release 1.2 layout rebuilt,0.077674,0,0.025056,,0,3828.3,26238,54.20,2f06d8e,"tile GDS equal to release 1.2's (sha256 cd6022c295d7); SIGNOFF PASS vlsu_tile, 27 passed, figures equal to runs/signoff.csv"
pre_release_1_3,2026-12-26,both,make pre-release,,,,,,,,,bcd4eaf,"release 1.3 candidate: four-state reset, unit tests, locked bench of both levels, scan shift; 5 of 5 in 345 s at 12 jobs a step"
ci_release_1_3,2026-12-26,both,landing checks,,,,,,,,,7957858,".ci/run on a clean clone with an empty HOME: 9 passed, 0 failed, 991 s, beside the release 1.3 run's own checks and DRC draws"
vlsu_top_release_1_3,2026-12-26,vlsu_top,make signoff on a clean clone,0.068644,0,0.015231,,0,4739.1,29815,,ff95ecb,"release run: SIGNOFF PASS vlsu_top, 30 passed, levels and record among them; under the release bars SIGNOFF PASS, release true; mutants 93.3/100; 5 DRC draws cover 363 of 810 windows, no judged marker"
vlsu_tile_release_1_3,2026-12-26,vlsu_tile,make signoff on a clean clone,0.077674,0,0.025056,,0,3828.3,26238,54.20,ff95ecb,"release run: SIGNOFF PASS vlsu_tile, 28 passed, record among them; under the release bars SIGNOFF PASS, release true; GDS equal to release 1.2's"
both_release_1_3,2026-12-26,both,make signoff and make handoff,,,,,,,,,ff95ecb,"9 of 9 steps in 7,303 s; flat +91.9 / +15.1 ps; power 46.418, 17.418 (37.5%), 1.724 mW (3.7%), release 1.1 targets met; drop at 1.25x 0.96 / 0.84%; handoff 137 files"
ci_release_1_3_docs,2026-12-26,both,landing checks,,,,,,,,,394b8f4,".ci/run on a clean clone with an empty HOME: 9 passed, 0 failed, 963 s, on the machine alone"
