run,design,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
001,debug core,placement,-12.42,,,0.099,,2356459,first stitch; timer names missed the REF_CLK flops
001,debug core,placement,0.000,0.000,-0.629,0.099,,2356459,after fixes; hold with ideal clocks
004,pktbuf,placement,-0.629,-9.229,-0.640,0.099,,2909470,stock placement repair
004,pktbuf,placement,0.000,0.000,-0.640,0.099,,2906380,setup repair before legalization; worst +0.203
010,pktbuf NUM_CLASSES=2,synthesis,,,,,,,42079 cells; chosen
010,pktbuf NUM_CLASSES=4,synthesis,,,,,,,46090 cells
010,pktbuf NUM_CLASSES=8,synthesis,,,,,,,53687 cells
005,pktbuf,placement,-12.047,-35.751,-0.657,,,,chains 2 to 4 began on core flops
005,pktbuf,placement,0.000,0.000,-0.604,0.095,,2840811,MAC regions and REF_CLK chain starts; worst +0.041
007,pktbuf,placement,-1.962,-13.298,,0.096,,,density 0.60; one repair; legalization moved cells 400 um
007,pktbuf,placement,0.000,0.000,-0.655,0.096,,2837535,density 0.65; second repair after legalization; worst +0.783
011,pktbuf,clock tree,0.967,0.000,0.100,,,2879173,placement of run 007; 496 hold cells; clk skew 0.445 slow; SRAM leads 0.23 to 0.35 slow
012,pktbuf,global route,,,,52544,,,channels filled by placement; adjustments 0.65/0.5/0.15; router gave up
012,pktbuf,clock tree,0.520,0.000,0.100,,,2876348,channel density 15%; 542 hold cells; clk skew 0.244 slow; SRAM leads -0.06 to 0.18 slow
012,pktbuf,global route,-0.106,-0.136,-0.040,0,,2927565,channel density 15%; adjustments 0; 100 rounds
013,pktbuf,detailed route,-0.556,-0.868,-0.005,0,0,2927636,extracted without pad nets; 0 antenna faults; GDS with seal ring
014,pktbuf,sign-off,-1.211,,,,,,trial layout of run 013; stopped in DRC; netlist checks stopped on lock-up names
015,pktbuf,clock tree,0.826,0.000,0.101,,,,core 2304 um; 450 hold cells (266 at SRAMs); SRAM leads 0.19 to 0.37 slow
015,pktbuf,detailed route,0.254,0.000,-0.010,0,0,,before the ECO; slow corner; hold -0.041 fast
015,pktbuf,ECO,0.256,0.000,0.030,0,0,,four rounds; 147 hold buffers; clk skew 0.507 slow; SRAM leads 0.221 to 0.376 slow
016,pktbuf,sign-off,0.256,0.000,0.030,0,,,whole run on the filled GDS; fails electrical (pad loads) and gatesim (csr seed 2); rtl passes alone after [[retimed]]; DRC not ended at commit
022,pktbuf,RTL assertions,,,,,,,csr run with assertions live; passes; three damaged copies fail
023,pktbuf,bench,,,,,,,MDIO monitor ignores a reset-time MDC fall; csr seed 2 on the final netlist passes
024,pktbuf,rebuild,0.256,0.000,0.030,,,,clean clone to filled GDS in 12 min; netlist DEF and database equal; GDS equal but for time stamps
017,pktbuf,sign-off,0.256,0.000,0.030,0,,,whole run at af4d405; all pass but electrical (pad loads; pending); gatesim and rtl pass; DRC extra groups 0 and 4 not ended at commit
018,pktbuf,sign-off,0.256,0.000,0.030,0,0,,whole run at 30e3897 on a rebuild from an empty build folder; all pass but electrical (pad loads; pending); DRC passes with all extra groups (5.2 h); record fails for want of runs/signoff.csv
027,pktbuf NUM_CLASSES=2,synthesis,,,,,,,43077 standard cells flat (43148 with signal pads); units alone 40958 (-4.9%); flops equal by unit
028,pktbuf,sign-off sdc and electrical,0.199,0.000,0.031,,,,board load 9.5 pF on tri-state and bidirectional pins; MDIO timed by a 3 ns edge; electrical 28 of 28 on the layout of run 018
029,pktbuf,ECO,0.152,0.000,0.050,0,,,rebuilt with ring 14 um and TopMetal2 straps 6 um; flow timing; no IR hot spot left; BIST VDD 7.25 mV VSS 6.21 mV at own power
025,pktbuf,bench,,,,,,,crossing assertions bound to every rst_sync and cdc_word; make check-assertions 12 of 12 runs; mutants 28 of 30 and 19 of 20 (from 26 and 17)
026,pktbuf,bist,,,,,,,faulty-memory marches on the final netlist flagged exactly (22 of 22); with slow-corner SDF at 117.5 MHz 22 of 22; a stuck comparator bit fails 2 marches; mutant 15 caught
030,pktbuf,sign-off checks,0.141,0.000,0.064,0,0,1104258,"final layout check by check at ba21a31; all pass, goals, record and drc with all extra groups (4.8 h) included; mutants 29 of 30 and 19 of 20; LVS 29 of 29"
031,pktbuf,bench,,,,,,,resets run failed with seeds 5 and 12 (TAP driver late random TMS inside the joint reset); driver fixed; resets seeds 1 to 12 pass; make check-assertions 12 of 12; mutants 29 of 30 and 19 of 20
032,pktbuf,whole sign-off,0.141,0.000,0.064,0,0,1104258,"whole signoff run at 724707f from an empty build folder; SIGNOFF PASS with 29 checks; drc with all extra groups; whole run 5.2 h; record 28 of 28 with no figure moved; own checks of make signoff pass; --release on a second clone of the same commit SIGNOFF PASS with 30 checks (extra rule groups left out at a release); release commit c227ed3 from a fresh clone: same GDS, all checks but drc pass with the same figures, own checks pass"
033,pktbuf,make signoff at release,0.141,0.000,0.064,0,0,1104258,make signoff from a fresh clone of release commit c227ed3 with an empty build folder and the locked limits beside it; same GDS digest; SIGNOFF PASS with 30 checks (lock 2 of 2; drc with all extra groups; record 28 of 28); 139 of 140 report figures equal to run 032 (only the simulator run time differs); workload run and own checks pass with the same figures; run 4.2 h alone; make signoff 4.6 h
034,pktbuf,sign-off checks,0.071,0.000,0.068,0,,1124474,"mended RTL of the release 1.0 faults with pad plates; every new test fails on release 1.0 and passes; power over the port-A pass 156.94 mW; VDD 7.09 / VSS 7.77 mV, no hot spot; clock skew 0.525 ns; all checks but drc, lvs, gatesim and check-bist-sdf pass on the final layout; mutants 29 of 30 and 20 of 20"
035,pktbuf,make signoff at release candidate,0.312,0.000,0.057,0,0,1129609,"make signoff from a fresh clone of 44db17a with an empty build folder and the locked limits beside it; SIGNOFF PASS with 30 checks (lock 2 of 2; drc with all extra groups, 9804 s; lvs 29 of 29; record 30 of 30); broadcast workload 78.07 mW; all own checks pass; GDS digest 3b12cdefd357f14b as run 034; 2 h 54 min; a first run at 1772616 stopped on Slt.c.TM2 of the single pad plates"
036,pktbuf,sign-off checks,0.404,0.000,0.039,0,,1128420,"mended RTL of the MBIST_STATUS fault of release 1.0.1; the new bench, crossing and unit tests fail on 1.0.1 and pass; first build failed electrical (test mode net 2.695 ns slew) until the ECO repaired constant nets and extraction took the LEF via resistance; power 157.00 mW; VDD 7.00 / VSS 8.01 mV, no hot spot; clock skew 0.589 ns; size, structure, equiv, crossings, electrical, slack, exceptions, constrained, clocks, sdc, power, ir pass"
037,pktbuf,make signoff at release candidate,0.404,0.000,0.039,0,,1128420,"make signoff from a fresh clone of bd5060d with an empty build folder and the locked limits beside it; GDS digest af950e19eef4663a as run 036; 27 of 30 checks passed (lvs 29 of 29 in 3414 s; mutants 29 of 30 and 19 of 20; coverage 98.97% lines); stopped in DRC after 5.6 h with extra group 0 and latch-up still running after 5.1 h, so no verdict; broadcast 78.45 mW and every own check pass on a copy of its build"
038,pktbuf,make signoff at release candidate,0.404,0.000,0.039,0,,1128420,"second make signoff from a fresh clone of bd5060d with an empty build folder, alone on the machine; GDS digest af950e19eef4663a as runs 036 and 037; 27 of 30 checks passed (lvs 29 of 29 in 4012 s; density deck 7265 s); DRC latch-up group 5.6 h with no marker; at 12:18 UTC extra group 0 had run 7.0 h with no verdict yet"
