run,date,level,stage reached,WNS ns,TNS ns,hold WNS ns,overflow,DRC count,area um2,commit
sector_route_1,2026-12-25,mtp_sector,sign-off (FAIL),0.753,0.000,0.074,0,2,259500,uncommitted (on a2fd22f)
sector_route_2,2026-12-25,mtp_sector,sign-off (PASS),0.894,0.000,0.076,0,0,260479,b533024
sector_signoff_3,2026-12-25,mtp_sector,sign-off (PASS),0.894,0.000,0.076,0,0,260479,4a697c2
top_route_1,2026-12-25,halfbeak_mtp,detailed route (2273 violations),-0.481,-1.048,0.091,242,2273,645850,2de4a93
top_route_2,2026-12-25,halfbeak_mtp,GDS,1.959,0.000,0.108,3,0,619762,0b071f5
top_signoff_1,2026-12-25,halfbeak_mtp,sign-off (running: electrical FAIL),1.959,0.000,0.108,3,0,619762,580b8c6
top_signoff_2,2026-12-25,halfbeak_mtp,sign-off (incomplete: 18 checks pass),1.721,0.000,0.083,3,0,,67feda9
top_signoff_3,2026-12-25,halfbeak_mtp,sign-off (full run killed for memory in routing; 26 checks pass with the single-check runs; drc not finished),1.721,0.000,0.083,3,0,614866,6d549c3
sector_signoff_4,2026-12-25,mtp_sector,sign-off (PASS; the run that the own checks of the sector read),0.894,0.000,0.076,0,0,260479,6a4e92a
top_quick4,2026-12-26,halfbeak_mtp,sign-off without drc and lvs (28 checks pass; mutants 29 of 30 and control 18 of 20),1.721,0.000,0.083,3,,614866,uncommitted (on 6a28118; committed as ea29d59)
top_bench5,2026-12-26,halfbeak_mtp,"coverage, mutants and gatesim (pass; mutants 28 of 30 with mutant 28 undecided)",,,,,,,uncommitted (on bb01cf4; committed as b2f1114)
top_quick6,2026-12-26,halfbeak_mtp,sign-off without drc and lvs (28 checks pass),1.721,0.000,0.083,3,,614866,uncommitted (on b2f1114; committed as 7d7f2de)
sector_signoff_5,2026-12-26,mtp_sector,sign-off (PASS),0.894,0.000,0.076,0,0,260479,b2f1114
top_signoff_4,2026-12-26,halfbeak_mtp,sign-off (28 checks pass in one run and routing and lvs alone; drc killed for memory at 4 h 42 min before the deck),1.721,0.000,0.083,3,0,614866,7d7f2de
top_drc6,2026-12-26,halfbeak_mtp,drc alone on the merged GDS (27 markers of TM2.bR),1.721,0.000,0.083,3,27,614866,afe5a8f
top_lvs6,2026-12-26,halfbeak_mtp,lvs alone on the merged GDS (pass),,,,,,,afe5a8f
top_lvs7,2026-12-26,halfbeak_mtp,"routing, antenna and lvs alone (pass)",,,,,0,,5ed65e1
top_drc7,2026-12-26,halfbeak_mtp,drc alone (no marker; FAIL only on a stale pending row),,,,,0,,5ed65e1
top_signoff_5,2026-12-26,halfbeak_mtp,sign-off (PASS),1.483,0.000,0.082,6,0,614795,778cd9c
top_signoff_6,2026-12-26,halfbeak_mtp,sign-off (PASS; extra DRC rules pass alone in top_drc_extra2),1.483,0.000,0.082,6,0,614795,cd3ddbb
top_drc_extra2,2026-12-26,halfbeak_mtp,drc alone with the kit's extra rules (pass),,,,,0,,cd3ddbb
clean_signoff_6,2026-12-26,both,make signoff from a clean checkout (PASS on both levels; top DRC with the extra rules),1.483,0.000,0.082,6,0,614795,0ed88f1
sector_mutants_7,2026-12-26,mtp_sector,"design, bench, coverage and mutants (pass; mutants 30 of 30, control 20 of 20)",,,,,,,uncommitted (on 44372ae; committed as 0fe29bc)
top_mutants_7,2026-12-26,halfbeak_mtp,"design, bench, coverage and mutants (pass; mutants 28 of 30, control 20 of 20)",,,,,,,uncommitted (on 44372ae; committed as 0fe29bc)
rebuild_sector_7,2026-12-26,mtp_sector,GDS (clock slew over the limit at 4 / 6 / 2 pins),,,,,0,,uncommitted (on 44372ae)
rebuild_top_7,2026-12-26,halfbeak_mtp,GDS (clock slew over the limit at 3 pins at slow),,,,,0,,uncommitted (on 44372ae)
rebuild_sector_8,2026-12-26,mtp_sector,GDS (clock slew over the limit at 1 pin a corner),,,,,0,,uncommitted (on 44372ae)
rebuild_sector_9,2026-12-26,mtp_sector,GDS (clock slew over the limit at 1 pin at typical and fast),,,,,0,,uncommitted (on 44372ae)
rebuild_sector_10,2026-12-26,mtp_sector,GDS (no clock pin over the limit),0.951,0.000,0.095,36,0,,uncommitted (on 44372ae; committed as c244b57)
rebuild_top_8,2026-12-26,halfbeak_mtp,GDS (no clock pin over the limit),0.733,0.000,0.099,0,0,,uncommitted (on 44372ae; committed as c244b57)
clock_slew_7,2026-12-26,both,layout rebuilds to the clock-path slew limit (GDS; no pin over the limit on the last),0.951,0.000,0.095,36,0,260176,c244b57
sector_signoff_7,2026-12-26,mtp_sector,sign-off (PASS),0.923,0.000,0.090,36,0,260176,c244b57
top_signoff_7,2026-12-26,halfbeak_mtp,sign-off (stopped in drc; lvs ERROR beside a sector run; own flat hold -0.004 ns),,,,0,,,c244b57
top_signoff_8,2026-12-26,halfbeak_mtp,sign-off (PASS),0.152,0.000,0.102,0,0,601387,fe1e093
sector_release_1_0,2026-12-26,mtp_sector,sign-off with --release (PASS),0.923,0.000,0.090,36,0,260176,2c7203e
top_release_1_0,2026-12-26,halfbeak_mtp,sign-off with --release (PASS),0.152,0.000,0.102,0,0,601387,2c7203e
clean_release_1_0,2026-12-26,both,make signoff and make handoff from a clean checkout (PASS on both levels; top DRC with the extra rules),0.152,0.000,0.102,0,0,601387,beee6df
eco_before_sector,2026-12-26,mtp_sector,sign-off electrical and sdc only on release 1.0 with the ECO constraints (FAIL: 661 pins over 0.80 ns at slow),0.923,0.000,0.090,,,260176,uncommitted (on 684781d)
eco_before_top,2026-12-26,halfbeak_mtp,sign-off electrical and sdc only on release 1.0 with the ECO constraints (FAIL: 3495 pins over 0.80 ns at slow),0.152,0.000,0.102,,,601387,uncommitted (on 684781d)
sector_eco_signoff_1,2026-12-26,mtp_sector,sign-off (stopped in drc; the ECO changed under it),,,,,,,uncommitted (on 6ac0d19)
sector_eco_signoff_2,2026-12-26,mtp_sector,sign-off (PASS; superseded when scan_mode was timed in the rounds),0.942,0.000,0.133,0,0,264540,uncommitted (on 6ac0d19)
sector_eco_signoff_3,2026-12-26,mtp_sector,sign-off with --record (PASS),0.929,0.000,0.132,0,0,266428,7b6c2f2
sector_eco_release_1,2026-12-26,mtp_sector,sign-off with --release (PASS),0.929,0.000,0.132,0,0,266428,7b6c2f2
top_eco_signoff_1,2026-12-26,halfbeak_mtp,sign-off with --record (FAIL: goal ir_drop_pct 0.859% against 0.788%),1.373,0.000,0.111,0,0,623287,7b6c2f2
top_eco_signoff_2,2026-12-26,halfbeak_mtp,sign-off (stopped in drc after ir: drop 0.840%),,,,0,,,1e49817
top_eco_signoff_3,2026-12-26,halfbeak_mtp,sign-off with --record (FAIL: goal ir_drop_pct 0.836%; OPEN with the goal listed),1.604,0.000,0.102,0,0,617751,fab837f
top_eco_release_1,2026-12-26,halfbeak_mtp,sign-off with --release (FAIL: the listed goal ir_drop_pct is open; 31 other checks passed),1.604,0.000,0.102,0,0,617751,fab837f
clean_release_1_1,2026-12-26,both,make signoff and make handoff from a clean checkout (sector PASS; top OPEN on the listed static drop goal; first part stopped on a missing rule after the sector's run),1.604,0.000,0.102,0,0,617751,b1bec40 then 5cee601
top_eco_signoff_4,2026-12-26,halfbeak_mtp,sign-off with --record (FAIL: the goal ir_drop_pct passed at 0.777% while its row still stood in the pending list; 30 other checks passed),1.556,0.000,0.103,0,0,617685,06c2cbb
top_eco_release_2,2026-12-26,halfbeak_mtp,sign-off with --release (PASS; pending list empty),1.556,0.000,0.103,0,0,617685,06c2cbb
clean_release_1_1_2,2026-12-26,both,make signoff and make handoff from a clean checkout (PASS at both levels; own checks passed),1.556,0.000,0.103,0,0,617685,487408a
top_eco_signoff_5,2026-12-26,halfbeak_mtp,sign-off with --record (PASS),1.556,0.000,0.103,0,0,617685,487408a
top_eco_release_3,2026-12-26,halfbeak_mtp,sign-off with --release (PASS),1.556,0.000,0.103,0,0,617685,487408a
clean_release_1_1_3,2026-12-27,both,make signoff and make handoff from a clean checkout (PASS at both levels; own checks passed with the clock slew target against release 1.0 open as listed),1.556,0.000,0.103,0,0,617685,c2099a6
sector_spares_signoff_1,2026-12-27,mtp_sector,sign-off with --record (PASS; spare stage of 8cd5096),0.928,0.000,0.133,0,0,271737,8cd5096
top_spares_signoff_1,2026-12-27,halfbeak_mtp,sign-off with --record (PASS; levels on the sector's 1.2 views),1.551,0.000,0.103,0,0,627410,8cd5096
sector_spares_release_1,2026-12-27,mtp_sector,sign-off with --release (PASS),0.928,0.000,0.133,0,0,271737,8cd5096
top_spares_release_1,2026-12-27,halfbeak_mtp,sign-off with --release (PASS),1.551,0.000,0.103,0,0,627410,8cd5096
sector_density_1,2026-12-27,mtp_sector,density rules on the unfilled GDS of release 1.2 (--only drc; no maximum broken; minimums below as listed),,,,,,,88d2d29
top_density_1,2026-12-27,halfbeak_mtp,density rules on the unfilled GDS of release 1.2 (--only drc; no maximum broken; minimums below as listed),,,,,,,88d2d29
clean_release_1_2_1,2026-12-27,both,make signoff and make handoff from a clean checkout (PASS at both levels; own checks passed with the clock slew against release 1.0 and the top spare spread open as listed; 1.0 and 1.1 layouts as released),1.551,0.000,0.103,0,0,627410,cba319b
sector_fill_signoff_1,2026-12-27,mtp_sector,sign-off with --record on the filled GDS (FAIL: frozen refuses a start equal to the final layout; all else passed),0.928,0.000,0.133,0,0,271737,98b720f
sector_fill_signoff_2,2026-12-27,mtp_sector,sign-off with --record on the filled GDS (PASS; frozen against release 1.1),0.928,0.000,0.133,0,0,271737,513b139
sector_fill_release_1,2026-12-27,mtp_sector,sign-off with --release on the filled GDS (PASS),0.928,0.000,0.133,0,0,271737,513b139
top_fill_signoff_1,2026-12-27,halfbeak_mtp,sign-off with --record on the top filled with its first guard of 661 nets (PASS; filled again after),1.551,0.000,0.103,0,0,627410,513b139
top_fill_signoff_2,2026-12-27,halfbeak_mtp,sign-off with --record on the final filled GDS (PASS; levels on the sector's 1.3 views),1.551,0.000,0.103,0,0,627410,db702f8
sector_density_fill_1,2026-12-27,mtp_sector,density rules on the filled GDS of release 1.3 (--only drc; main rules clean; global Activ and TopMetal2 below as listed),,,,,0,,d92dca7
top_density_fill_1,2026-12-27,halfbeak_mtp,density rules on the filled GDS of release 1.3 (--only drc; main rules clean; 14 windows round the keep-out below as listed),,,,,0,,d92dca7
top_fill_release_1,2026-12-27,halfbeak_mtp,sign-off with --release on the final filled GDS (PASS),1.551,0.000,0.103,0,0,627410,db702f8
clean_release_1_3_1,2026-12-27,both,make signoff and make handoff from a clean checkout (PASS at both levels; own checks passed with the clock slew against release 1.0 and the top spare spread open as listed; 1.0 to 1.2 layouts as released; 113 + 2 min),1.551,0.000,0.103,0,0,627410,db702f8
si_trials_1,2026-12-27,mtp_sector,ECO trials for crosstalk (make si-trials; 608 victims at twice the spacing worse on every figure; 124 kept met setup and halved the hold misses; every hold and transition target still missed; not shipped),0.135,,-0.148,,0,,6554a39
clean_release_1_4_1,2026-12-27,both,make signoff and make handoff from a clean checkout (PASS at both levels; own checks passed with ten checks open as listed; crosstalk and glitch open; 1.0 to 1.3 layouts as released; 139 + 2 min),1.551,0.000,0.103,0,0,627410,44714ed
rebuild_1_4_2,2026-12-28,both,"make -k -j4 handoff into an empty build on a newly set up machine (PASS at both levels, 31 and 32 checks with lock; own checks passed with ten checks open as listed; 1.0 to 1.3 layouts as released; 137 min)",1.551,0.000,0.103,0,0,627410,aabe807
tool_probes_1,2026-12-28,both,"make tool-probes on the build of rebuild_1_4_2 (frozen refuses release 1.2's DEF at both levels; fill on VSS in a copy of the database extracted, grid no verdict; fill on a floating net not extracted; make tool-probes at 7776b12 ran both levels' sign-off again first, PASS, and gave the same; 57 min)",,,,,,,7776b12
drc_flat_1_3,2026-12-28,halfbeak_mtp,"flat reading of the kit's main and extra decks and fill touching drawn metal on release 1.3's filled top GDS, built again at 5248796 (FAIL: 3,600 TM1Fil.c and 16 off-grid pin markers inside the kit's SRAM, 3,986 TopMetal1 fill boxes under or touching the top's wires)",,,,,3616,,uncommitted (on 5248796)
sector_fill_signoff_3,2026-12-28,mtp_sector,sign-off on the filled GDS with the fill clear of the top's metal (PASS; make signoff),0.928,0.000,0.133,0,0,271737,eae8a18
top_fill_signoff_3,2026-12-28,halfbeak_mtp,sign-off on the filled GDS with the sectors' new fill (PASS; levels on the sector's 1.5 views),1.551,0.000,0.103,0,0,627410,eae8a18
sector_fill_release_2,2026-12-28,mtp_sector,sign-off with --release on the same GDS (PASS),0.928,0.000,0.133,0,0,271737,eae8a18
top_fill_release_2,2026-12-28,halfbeak_mtp,sign-off with --release on the same GDS (PASS),1.551,0.000,0.103,0,0,627410,eae8a18
drc_flat_1,2026-12-28,halfbeak_mtp,"make check-drc-flat-top on release 1.5's filled top GDS (FAIL as listed: 16 off-grid pin markers inside the kit's SRAM; no fill marker; extra deck 0; no fill box touching a drawn shape; 85 min)",,,,,16,,eae8a18
sector_density_fill_2,2026-12-28,mtp_sector,density rules on release 1.5's filled GDS (--only drc; global TopMetal1 25.75%; global Activ and TopMetal2 below as listed),,,,,0,,eae8a18
top_density_fill_2,2026-12-28,halfbeak_mtp,density rules on release 1.5's filled GDS (--only drc; global TopMetal1 42.29%; 14 windows round the keep-out below as listed),,,,,0,,eae8a18
sector_fill_signoff_4,2026-12-28,mtp_sector,sign-off in make signoff after the pending rows took release 1.5's figures (PASS),0.928,0.000,0.133,0,0,271737,fc593d9
top_fill_signoff_4,2026-12-28,halfbeak_mtp,sign-off in the same make signoff (PASS; levels on the sector's 1.5 views),1.551,0.000,0.103,0,0,627410,fc593d9
