run,level,stage_reached,setup_wns_ps,setup_tns_ps,hold_wns_ps,overflow,drc_count,cell_area_um2,cells,note
01,txs_tile,synthesis,,,,,,2456.9,16299,first synthesis at 740.7 ps (RTL of 07:31)
01,txs_top,synthesis,3.1,,,,,1573,10517,trial synthesis with tiles and SRAMs as black boxes
02,txs_tile,placement,-75.1,,,0,,,,synthesis late derate 1.05; before placement repair
02,txs_tile,placement,-8.2,,,0,,,,synthesis late derate 1.05; after placement repair
02,txs_tile,placement,-22.5,,,0,,,,synthesis late derate 1.10; before placement repair
02,txs_tile,placement,15.1,0.0,,0,,,,synthesis late derate 1.10; after placement repair
03,txs_top,placement,-43.9,,,0,,,,scan_out held to 330 ps in func modes
03,txs_top,placement,55.4,0.0,,0,,,,scan_out held to 100 ps in func modes (carries nothing there)
04,txs_tile,placement,16.0,0.0,26.9,0,,2728.7,17237,clean build at commit 6b3b5f0; 72.2% utilization; hold at SS with ideal clocks
04,txs_top,placement,63.3,0.0,30.6,0,,2624.5,18977,clean build at commit 6b3b5f0; 58.8% utilization with macros; hold at SS with ideal clocks
06,txs_tile,clock tree,-0.5,-0.5,5.2,,,,,tree with default skew; tap clock gates 140 ps early; scratch
06,txs_tile,clock tree,3.9,0.0,6.3,,,2757.4,,skew limit 30 ps and 30 ps useful skew; hold at FF
06,txs_tile,global route,4.2,0.0,10.0,2,,2772.8,,layer adjustment 0.25
06,txs_tile,global route,7.6,0.0,9.9,0,,2771.2,,layer adjustment 0.20
06,txs_tile,detailed route,14.3,0.0,9.9,,0,2771.2,,routed M1-M6
06,txs_tile,sign-off,15.5,0.0,9.8,,0,2771.2,17625,whole signoff run: SIGNOFF OPEN (only record open); IR 0.365%; clock slew 31.6 ps at TT
07,txs_top,sign-off,19.8,,9.5,,0,2900.9,,first whole run (commit faf05bb): SIGNOFF FAIL on ir (VSS 1.23%) and levels (tile run before the last RTL change)
07,txs_tile,sign-off,15.5,0.0,9.8,,0,2771.2,17625,whole run with --record (commit 61c2b17): every check passed but record (stale pending row)
07,txs_top,sign-off,,,,,0,,,whole run (commit b50ed9f): SIGNOFF FAIL on ir only (VSS 1.115%); other figures not kept
07,txs_top,detailed route,26.3,0.0,10.6,0,0,,,commit f5a55a9; flow figures at FF for hold
07,txs_tile,sign-off,15.5,0.0,9.8,,0,2771.2,17625,make signoff on commit f5a55a9: SIGNOFF PASS
07,txs_top,sign-off,24.7,0.0,11.0,,0,3055.6,23584,make signoff on commit f5a55a9: SIGNOFF PASS; IR VDD 0.797% VDD_SW 0.918% VSS 0.968%; clock slew 36.5 ps at TT
11,txs_tile,handoff,15.5,,9.8,,,,,make handoff: the timer on the written netlist and SPEF and SDC within 0.08 ps of sign-off
11,txs_top,handoff,44.7,,7.8,,,,,make handoff on the top rebuilt after d0c62b2: within 0.15 ps of sign-off --only timing on that layout
12,txs_top,flat timing,21.5,,4.1,,,,,flat netlists of the sign-off layouts (commit f5a55a9): setup at SS and hold at FF; worst hold sym_cfg into P1 (13.7 ps in sign-off); tile pins within 1 ps of the Liberty
13,txs_top,sign-off ir,,,,,,,,layout of d0c62b2 with three rails in turn on M8 and M9: IR VDD 0.778% VDD_SW 0.918% VSS 0.933%
13,txs_top,sign-off ir,,,,,,,,M8 banded by rail up to the north edge of the north row: IR VDD 0.746% VDD_SW 0.881% VSS 0.940%
13,txs_top,sign-off ir,,,,,,,,commit 66a1582 with M9 banded over the margins too: IR VDD 0.766% VDD_SW 0.888% VSS 0.809%
13,txs_top,detailed route,2.0,0.0,6.2,0,0,,,commit 66a1582 placed at density 0.55: IR VDD 0.789% VDD_SW 0.888% VSS 0.792%
14,txs_top,sign-off,44.4,0.0,3.8,,0,2930.9,,make signoff on commit 66a1582: top record and flat hold at FF (-4.2 ps on sym_data into P1) failed
14,txs_top,sign-off timing,5.7,0.0,9.1,,0,2973.8,,symbol ports with 15 ps more hold margin at the tree (commit 1fa0165): flat hold +6.3 ps at FF
14,txs_tile,sign-off,15.5,0.0,9.8,,0,2771.2,17625,release run (make signoff --record on a clean checkout of e9a724b; release ca6b495): SIGNOFF PASS and --release PASS; IR VDD 0.365% VSS 0.329%
14,txs_top,sign-off,5.7,0.0,9.1,,0,2973.8,23197,release run (make signoff --record on a clean checkout of e9a724b; release ca6b495): SIGNOFF PASS and --release PASS; IR VDD 0.784% VDD_SW 0.888% VSS 0.802%; flat hold +6.3 ps at FF
15,txs_top,bench,,,,,,,,CLEAR command of release 1.1 (RTL 012dfc3): 12 of 12 bench runs pass in 21.1 s; coverage 100% of 651 lines and 266 branches; mutants 27 and 17 at seed 1 and 28 and 19 at seed 2
16,txs_top,functional ECO,13.1,0.0,9.5,,0,2975.9,,CLEAR decode and hold step on the 1.0 top (flow timing): 29 cells added and 7 hold buffers removed; 75 nets rerouted; 0 router violations
16,txs_tile,sign-off,15.5,0.0,9.8,,0,2771.2,17625,release 1.1 run (make signoff --record on a clean checkout of 683dd19; release 66b827c): SIGNOFF PASS; final DEF and netlist equal release 1.0's
16,txs_top,sign-off,17.1,0.0,9.1,,0,2975.9,23219,release 1.1 run (make signoff --record on a clean checkout of 683dd19; release 66b827c): SIGNOFF PASS with frozen; IR VDD 0.784% VDD_SW 0.888% VSS 0.802%; flat setup +17.2 ps SS hold +6.3 ps FF
17,txs_tile,sign-off,12.6,0.0,9.5,,0,2795.6,17899,release 1.2 run (make signoff --record on a clean clone of 66ead6d; release 4426130): SIGNOFF PASS; 9 spare clusters (135 cells 15.75 um2 reach 14.3 um); placed utilization 72.5%
17,txs_top,sign-off,50.2,0.0,10.2,,0,3006.2,22754,release 1.2 run (make signoff --record on a clean clone of 66ead6d; release 4426130): SIGNOFF PASS; 22 spare clusters (330 cells 38.49 um2 reach 31.8 um); revision 0x12; IR VDD 0.821% VDD_SW 0.892% VSS 0.850%; flat setup +16.1 ps SS hold +9.3 ps FF
18,txs_top_eco,metal-only fix,41.3,0.0,9.6,,0,3006.2,22754,fix 1.3 on the rebuilt 1.2 top (flow timing): spare03_inverter0 into the WAKE decode and revision bit 0 on its TIEHI; 0 cells changed; 6 nets rerouted; 0 router violations
18,txs_tile,sign-off,12.6,0.0,9.5,,0,2795.6,17899,release 1.3 run (make signoff --record on a clean clone of 8e6c03b; release c755ed4): SIGNOFF PASS; the tile of release 1.2 byte for byte
18,txs_top_eco,sign-off,50.2,0.0,10.2,,0,3006.2,22754,release 1.3 run (make signoff --record on a clean clone of 8e6c03b; release c755ed4): SIGNOFF PASS with frozen (0 cells changed; 6 nets rerouted); WAKE 256 cycles; IR VDD 0.623% VDD_SW 0.892% VSS 0.813%; flat setup +16.1 ps SS hold +9.3 ps FF
19,txs_tile,sign-off,12.6,0.0,9.5,,0,2795.6,17899,baseline of release 1.3 at full rate (whole sign-off of the 1.3 tile with the locked bench and the window 2250-3250 ns; record fails on 1.3's figures): power 13.364 mW; IR VDD 0.383% VSS 0.400%
19,txs_top,power and ir,,,,,,3006.2,22754,baseline of release 1.3 at full rate (fixed top of 1.3; --only power,ir with the window): power 138.764 mW with tiles at 13.364 mW; IR VDD 1.258% VDD_SW 1.192% VSS 1.203%
20,txs_tile,sign-off,13.1,0.0,11.0,,0,2629.1,17315,measure P1 alone (TERM_LEVELS 5; so_p1_tile): power 12.124 mW; IR 0.402%; record fails on 1.3's figures
20,txs_tile,sign-off,1.6,0.0,9.5,,0,2615.1,17450,P1 P2 and P6 (tree at 50 ps BUFx4f-BUFx8; so_all_tile): power 11.761 mW; SS model minimum period 752.65 ps
20,txs_top,sign-off,24.8,0.0,12.2,,0,3000.7,,P3-P5 on the tile of P1 P2 P6 (so_all_top; drc mutants coverage not run): power 123.703 mW; FAIL min_period -11.95 ps at every tile clock pin
20,txs_top,sign-off,32.7,0.0,10.9,,0,2943.1,,P3-P5 on the tile of P1 (so_p345_top): power 126.710 mW; IR VDD 1.180% VDD_SW 1.082% VSS 1.009%
20,txs_top,detailed route,0.4,0.0,8.8,0,0,,,P7 on the tile of P1 P2 P6' (flow timing): P2 outputs at +0.4 ps; not kept
20,txs_tile,sign-off,10.4,0.0,10.4,,0,2606.9,17343,release run of 759da33 (P1 P2 P6'): SIGNOFF PASS; power 11.786 mW; IR 0.345%
20,txs_top,sign-off,28.2,0.0,8.3,,0,2997.8,22419,release run of 759da33: SIGNOFF PASS; power 124.242 mW; flat timing FAIL setup -31.6 ps SS hold -8.2 ps FF; spare-slack FAIL (a cluster serves no register); not released
21,txs_tile,sign-off,11.5,0.0,10.6,,0,2620.1,17341,release 2.0 run (make signoff --record on a clean clone of e111cd7; release 0412c45): SIGNOFF PASS; power 11.985 mW (-10.3%); IR VDD 0.400% VSS 0.390%; placed utilization 68.4% (pending)
21,txs_top,sign-off,21.5,0.0,9.7,,0,3016.2,22926,release 2.0 run (make signoff --record on a clean clone of e111cd7; release 0412c45): SIGNOFF PASS; power 125.582 mW (-9.5%; target -10% missed); IR VDD 1.115% VDD_SW 1.069% VSS 1.131%; flat setup +17.4 ps SS hold +9.7 ps FF
22,txs_tile,sign-off,8.8,0.0,9.4,1,0,2608.3,17326,development build of b624acf: outline 220 rows x 1128 sites; placed 71.8%; global route one M4 edge one track into the reserve; sign-off failed record only (2.0 areas)
22,txs_top,sign-off,13.7,0.0,8.5,0,0,2943.2,,first layout (d690554): electrical FAIL 9 scan enable pins over slew; u_tile0/scan_en 320.5 ps against 289.4
22,txs_top,detailed route,-117.8,-3000.1,9.1,0,0,,,second layout: repair_design with scan_en free buffered 378 nets; discarded
22,txs_top,sign-off,14.6,0.0,8.5,0,0,2943.7,,third layout (70e0f3c): 21 of 21 checks run passed; power 124.930 mW; flat +12.1/+4.9 ps; its release run (f02546d) failed spare-check (51.5 um)
23,txs_tile,sign-off,8.8,0.0,9.4,,0,2608.3,17326,release 3.0 run (make signoff --record on a clean clone of 339b7ed; release 4d7b1e1): SIGNOFF PASS; power 11.951 mW; IR VDD 0.336% VSS 0.366%; placed utilization 71.8%
23,txs_top,sign-off,23.3,0.0,9.5,,0,3028.4,22633,release 3.0 run (make signoff --record on a clean clone of 339b7ed; release 4d7b1e1): SIGNOFF PASS; power 125.290 mW (-9.71% against 1.3; 2.0 target missed); IR VDD 1.159% VDD_SW 1.103% VSS 1.364%; flat setup +13.4 ps SS hold +9.5 ps FF
24,txs_top,bench,,,,,,,,testbench at 666.6 ps (dcc4065): vectors of tests/cases_666p6ps pass the locked top and tile benches on the 3.0 RTL at 0.6666 ns (18.0018 GBd; 10 cycles; WAKE 256); every sweep combination of 740.7 ps hit at 666.6 ps
25,txs_tile,final,-51.9,-5531.6,1.7,,0,2672.7,17958,run A: 3.0's flow at 666.6 ps (d617f95); placed 73.0% (floorplan check failed); 438 failing ends; top not built
25,txs_tile,final,-74.8,-4147.0,4.0,,0,2678.8,18093,run B: Vt repair at placement and after the tree; placed 72.9%; every failing end a tap or reset input
25,txs_top,detailed route,5.4,0.0,9.0,0,0,3009.1,22921,run B top on run B's tile: tap crossing +21.6 ps through the tile's views
25,txs_tile,final,-18.4,-509.1,1.9,,0,2672.9,18006,run C: clock gates of the pins in SLVT before the tree
25,txs_tile,final,6.4,0.0,6.2,,0,2682.1,17850,run D: tile/top split at 666.6 ps; Vt on the global route; eco stage; placed 73.1% (floorplan check failed)
25,txs_tile,final,7.2,0.0,8.5,1,0,2638.6,17739,run E: synthesis at a derate of 1.05; placed 71.9%
25,txs_top,detailed route,11.5,0.0,8.1,0,0,2954.3,22430,run E top (global route with 8% held back); built before the east margin's straps
26,txs_tile,sign-off,7.0,0.0,8.8,,0,2638.6,17739,release 4.0 run (make signoff --record on a clean clone of 4816cb8; release 4f56335): SIGNOFF PASS at 666.6 ps; power 13.793 mW; IR VDD 0.503% VSS 0.492%; placed 71.9%; SLVT 3.48%
26,txs_top,sign-off,14.4,0.0,8.1,0,0,2925.4,,release 4.0 run (make signoff --record on a clean clone of 4816cb8; release 4f56335): SIGNOFF PASS at 666.6 ps; power 142.367 mW; IR VDD 1.199% VDD_SW 1.286% VSS 1.407%; flat setup +15.9 ps SS hold +3.1 ps FF
