run,rtl,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,cells,note
001-stub-floorplan,port stub,global place (diverged),,,,0.50,not routed,182,150,outline from the 7000 um2 estimate
002-full-rtl-placement,second netlist,global place,-232.7,-128138,-12.8,0.0985,not routed,11609,86340,sign-off func constraints; flow constraints -332.7 ps
003-base-taps,full RTL (8594266),synthesis,,,,,,10028,80076,BASE_TAPS 25 gives 94400 cells; 9 chosen; ECO trial 80621 cells
004-outline-from-netlist,third netlist,global place,27.1,0,-12.6,0.0995,not routed,12108,91672,sign-off func constraints; flow constraints -135.8 ps
005-clock-tree,frozen RTL (79dbc25),clock tree trials,,,,,not routed,,,stock builder 482 ps mean; split gates and branch buffers 245-295 ps at the flip-flops
006-first-full-pass,frozen RTL (79dbc25),GDS,-34.4,-2953,-45.8,0,8 router (deck 0),13465,106818,sign-off func SDC; IR drop 9.9%; clock 352.2 ps and skew 80.3 ps
007-closure-trials,17889b5,clock tree,met,0,-34.7,0,not routed,,105644,SRAM gates ICGx2 on a leaf; 10971 hold buffers; clk 268.2-392.3 ps (placement estimate)
008-closure-trials,17889b5,clock tree,1.3,0,10.0,,not routed,,96580,SRAM gates ICGx5 one level up; 1709 hold buffers; clk 269.5-342.1 ps (placement estimate)
009-closure,17889b5,GDS,-15.8,-61.5,3.5,0,6801 router (patches lost),12786,92422,sign-off func SDC; IR drop VDD 1.44% VSS 1.26% at 53.9 mW; clk 251.9-325.2 ps; 1947 hold buffers
010-repair-reroute,17889b5,GDS,-56.9,-308.8,6.4,0,0,,92422,repair of run 009 with a new global route of every net; routing DRC LVS clean; not recorded in signoff.csv
011-repair-reroute,17889b5,GDS,-63.1,-382.2,,0,0,,92422,repair inside old guides; clk 273.7-341.6 ps window met; HB1 cells used as wire buffers; sign-off stopped after timing
012-repair-reroute,17889b5,GDS,-16.7,-61.0,5.1,0,0,12801,92422,repair of run 009 inside old guides; hold cells for hold only; slew routing DRC LVS clk window 273.4-340.6 ps met; 22 sign-off checks pass
013-clean-rebuild,62d9372,GDS,30.5,0,9.2,0,0,12647,91174,make signoff from a clean clone; 2 clk delay buffers; clk 296.4-347.0 ps window met; 26 sign-off checks pass and the 3 failures are 2 stale pending rows and the record of run 012
014-eco,c137143,GDS,-31.4,-80.8,5.5,0,0,12681,90511,ECO of 263 instances on run 013; equiv frozen LVS DRC pass; setup and 16 slew pins on new nets open; 27 sign-off checks pass
015-eco-round,ed99d54,GDS,4.8,0,5.2,0,0,12681,90511,ECO of 261 instances on run 013 with changed nets timed on placement estimates; no second round needed; SIGNOFF PASS 29 checks after --record; all own checks pass
016-release,4f17c2d,GDS,30.5,0,9.2,0,0,12647,91174,make signoff from a clean clone of release 1.0 in 3 h 51 min; base equal to run 013 and changed revision equal to run 015 (ECO of 261; setup 4.8 ps; hold 5.2 ps); SIGNOFF PASS 29 and 30 checks in the run and with --release; all own checks pass on both
017-power-breakdown,c622215,GDS,30.5,0,9.2,0,0,12647,91174,release 1.0 rebuilt with make finish (repair equal to run 016); sign-off power 53.957 mW split by tree level class and unit with make power-breakdown
018-power-levers,b473779,GDS,17.6,0,6.2,0,0,12651,91065,load enables in base filter and mask refiner; split gates leaves and branches sized for 40 ps; clk 280.5-341.4 ps skew 60.9; power 46.884 mW; sign-off passes all but goals and record (stale power row and 1.0 figures)
019-release,dd93b4e,GDS,17.6,0,6.2,0,0,12651,91065,make signoff from a clean clone of release 1.1 in 4 h 21 min; base equal to run 018 (46.884 mW) and changed revision ECO of 261 (setup 22.6 ps; hold 6.0 ps; 46.956 mW); SIGNOFF PASS 29 and 30 checks in the run and with --release; all own checks and both pin order checks pass
020-spare-pool,b512f76,clock tree (estimates),1.1,,,,,,,spare pool of 1337 cells in 46 islands; change mapped onto the pool after the tree in three trials (last: +16.7 ps into target and -9.9 ps into rd_value[8] at SS on placement estimates; base own worst +1.1 ps)
021-pool-base,2845c66,detailed route (before repair),7.5,0.0,-28.3,0,0,,,make signoff on a clean clone with the pool of run 020; routed with no overflow and no violation; stages 1.5 to 2.6 times run 019's on this machine; not ended when recorded; metal-only ECO edits ran on its routed database and its routing was stopped for memory; equivalence of the edited database failed on two faults of the edits and on register names; it passes 6 of 6 after their fix (read-back -3.8 ps on estimates)
022-release-1.2,9d82262,GDS (base),0.6,0,8.2,0,0,12852,91065,run 021 build resumed with later commits; swap stage mended the slew miss (hold19006 to SLVT); base SIGNOFF PASS 29 checks with lock and record (47.249 mW; IR 1.28%); own checks and base views pass; change: first detailed route stopped on DRT-1231 with the fill in place; second run with the fill set aside
023-release-1.2-rebuild,9d4ec7a,GDS (base); detailed route (change),0.6,0,8.2,0,0,12852,91065,make signoff from an empty folder on a clean clone: base equal to run 022 in every figure (SIGNOFF PASS 29 checks; --release PASS; own checks and base views pass); change routed with every untouched net held: 471 to 7 violations (shorts at spare pins under held wires); release of six held nets failed on guides and memory
024-release-1.2,b841aed,GDS (both revisions),29.7,0,8.2,0,0,12886,91214,register interface mend; make finish from an empty folder on a clean clone (GDS in 2 h 24 min); first sign-off failed clocks (clock-pin slew 77.7 ps at TT on three spare flip-flops) and the own clock-tree check (clk skew 81.9 ps and 10 sinks at 259.4 ps); stage sinks added two leaf buffers and 13 hold buffers and routed again; base --release SIGNOFF PASS 29 checks; all-layer change of 266 instances in two rounds with --release 29 passed and equiv failed (8 registers undecided); own checks and views with pin order pass on both
025-changed-equivalence,b841aed,sign-off on run 024 databases (changed revision); base rebuilt to GDS,22.9,0,7.7,0,0,12921,,sign-off again on run 024's databases; equiv of the changed revision leaves low_sum_s6[6..13] undecided at a fixed ABC limit of 50000 conflicts (patience 16 the same); tool row in signoff/pending; make eco-next-state proves low_sum_s6[3..13] equal by BDDs in about 30 s and fails on swapped names; changed SIGNOFF OPEN 29 passed at 3fdbd66; power split of 1.2 (47.346 and 47.427 mW); threshold-slack target +30.2 ps; make signoff from an empty folder on a clean clone of 320e327 rebuilt the base equal to run 024 (same DEF and GDS records; SIGNOFF PASS same figures; own checks pass) and was stopped in the change's second ECO round (its first round equal to run 024's)
