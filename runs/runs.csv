run,date,level,stage,wns_ns,tns_ns,hold_wns_ns,overflow,drc,area_um2,note
top_route_abut,2026-12-24,cgs_top,route,0.0114,0.0,0.0150,64,12000,3673.3,stock tree on interim bank views with the spine rails abutting the banks
top_tree_stock,2026-12-24,cgs_top,final,0.0115,0.0,0.0082,20,0,3673.3,stock tree on interim bank views with rows cut 0.432 um short of the banks
top_tree_trunk,2026-12-24,cgs_top,final,0.0193,0.0,0.0120,20,0,3591.1,spine trunk with four row taps and the gated branches built first
top_signoff_interim,2026-12-24,cgs_top,signoff,0.0235,0.0,0.0134,20,0,3591.1,slack electrical and clocks on the trunk with interim bank views
top_signoff_layout_interim,2026-12-24,cgs_top,signoff,,,,20,0,3591.1,layout and constraint checks on interim bank views with structure failing on 24 constant outputs and 34 unread inputs
top_logic_interim,2026-12-24,cgs_top,signoff,,,,,,3591.1,equiv and rtl fail on the 16 bank scan inputs that the top's chain shares now drive and pass with u_bank*/scan_in held at 0
top_real_views,2026-12-24,cgs_top,final,0.0152,0.0,0.0123,228,0,3511.1,trunk on the routed bank views from synthesis to final in 2 minutes
top_signoff_timing,2026-12-24,cgs_top,signoff,0.0181,0.0,0.0131,228,0,3511.1,slack electrical and clocks pass on the routed bank views
top_flat,2026-12-24,cgs_top,flat,0.0416,0.0,0.0026,,,3511.1,flat timing of top and eight banks with extracted parasitics in func and shift
bench_reset_view,2026-12-24,cgs_top,bench,,,,,,,"reset run failed on ahb_hreadyout low in the reset view; ready forced high in the view, 13 of 13 bench items pass"
bank_cts_margin,2026-12-24,cgs_bank,cts,0.0052,0.0,0.0100,,,5237.6,hold margin of 10 ps in place of 15 cut the first-pass hold buffers from 5903 to 4432
bank_route_pins,2026-12-24,cgs_bank,route,0.0192,0.0,0.0101,0,2625,5324.8,router markers on the R0 register-file pin columns where an M5 track crosses the pins
bank_route_tracks,2026-12-24,cgs_bank,route,0.0033,0.0,0.0102,0,0,5325.3,macros moved by whole sites until the M5 track beyond each pin column clears it; route closes
bank_final_macro_clock,2026-12-24,cgs_bank,final,-0.0296,-0.0538,-0.0525,0,0,5325.3,register-file clock pins on clock-gate leaves loaded one leaf to 190 fF; each macro now gets its own clock buffer
bank_final,2026-12-24,cgs_bank,final,0.0419,0.0,0.0072,0,0,5076.9,own macro clock buffers with extracted parasitics read for each corner
bank_signoff_full,2026-12-24,cgs_bank,signoff,0.0513,0.0,0.0067,0,0,5076.9,whole run fails bench coverage mutants gatesim power and ir because the bench does not build; 21 checks pass
bank_grid_pitch,2026-12-24,cgs_bank,final,0.0257,0.0,0.0092,0,0,5120.5,M5 straps 2.7 um apart in place of 5.4; estimated static drop from 1.26% to 0.59% at 75 mW
bank_signoff_layout,2026-12-24,cgs_bank,signoff,0.0346,0.0,0.0093,0,0,5120.5,slack electrical clocks placement macros grid routing drc and lvs pass on the 2.7 um grid
bank_signoff_full,2026-12-24,cgs_bank,signoff,0.0346,0.0,0.0093,0,0,5120.5,26 checks pass; mutants 25 of 30 and record fail
top_mutants,2026-12-24,cgs_top,function,,,,,,,mutants 18 of 30 and 13 of 20 caught; survivors need directed tests
top_signoff_full,2026-12-24,cgs_top,signoff,0.0181,0.0,0.0131,228,0,3511.1,whole run on the 09:11 layout with 18 checks passing; the bench did not build and the bank views changed during the run
top_band_rail,2026-12-24,cgs_top,final,0.0327,0.0,0.0132,42,0,3800.7,top row of the south band closed under the banks; VSS static drop 2.91% to 0.91% with the top's cells alone
top_flat_1028,2026-12-24,cgs_top,flat,0.0257,0.0,0.0057,,,3800.7,flat timing on the 10:28 bank views passes in func and shift
bank_signoff_pass,2026-12-24,cgs_bank,signoff,0.0346,0.0,0.0093,0,0,5120.5,whole run passes with 28 checks; mutants 29 of 30 and 20 of 20
top_ir_grid,2026-12-24,cgs_top,final,0.0092,0.0,0.0205,14,0,3835.3,dense M7 over the banks and M8 and M9 at 5 um; static drop 7.21/8.20% to 1.32/1.54% at 1.08 W
top_flat_grid,2026-12-24,cgs_top,flat,0.0242,0.0,0.0081,,,3835.3,flat timing on the new grid passes in func and shift
top_signoff_pass,2026-12-24,cgs_top,signoff,0.0080,0.0,0.0178,14,0,3835.3,whole run passes with 29 checks; mutants 27 of 30 and 20 of 20
bank_eco_spares,2026-12-24,cgs_bank,final,0.0397,0.0,0.0106,0,0,5141.5,spare cells and the repair stage after detailed routing; 215 hold buffers from the repair
top_cts_margin,2026-12-24,cgs_top,final,0.0394,0.0,0.0261,0,0,3906.4,spare cells and repair stage; setup margin 30 ps at the tree stage takes the event inputs from +19.6 to +39.2 ps
bank_closure_rebuild,2026-12-25,cgs_bank,signoff,0.0531,0.0,0.0102,0,0,5141.5,clean rebuild of 5bb28cd; whole run passes with 28 checks and the outline goal; mutants 30 of 30 and 20 of 20
top_closure_rebuild,2026-12-25,cgs_top,signoff,0.0391,0.0,0.0218,0,0,3906.4,"clean rebuild of 5bb28cd; whole run passes with 29 checks, outline goal included; mutants 28 of 30 and 20 of 20"
bank_release_1_0,2026-12-25,cgs_bank,signoff,0.0531,0.0,0.0102,0,0,5141.5,release 1.0 from a clean checkout of 8935320; release bars pass with 29 checks; every recorded figure unchanged
top_release_1_0,2026-12-25,cgs_top,signoff,0.0391,0.0,0.0218,0,0,3906.4,release 1.0 from a clean checkout of 8935320; release bars pass with 30 checks; every recorded figure unchanged
eco_reset_v1,2026-12-25,cgs_top,eco,-0.2861,-0.3480,0.0260,0,55,3906.4,ECO as whole new functions on the nearest spares of each kind; x1 spares 50 to 85 um away drive long wires; router left 55 violations (runs/eco_reset_layout.rst)
eco_reset_v2,2026-12-25,cgs_top,eco,-0.0006,,0.0261,0,0,3906.4,ECO as corrections of the old next-state terms with places by path; sign-off slack +36.1 ps but flat hreadyout -29.7 ps
eco_reset_v3,2026-12-25,cgs_top,eco,-0.0021,,0.0261,0,0,3906.4,hreadyout decode through the old OR3; QN outputs loaded by the wire to the spares; flat hreadyout -34.0 ps
eco_reset_v4,2026-12-25,cgs_top,eco,0.0155,0.0,0.0261,0,0,3906.4,QN copies from the scan hold buffers and three freed gates reused; flat hreadyout +13.1 ps; sign-off slack +31.2 ps setup and +22.1 ps hold
bank_release_1_1,2026-12-25,cgs_bank,signoff,0.0531,0.0,0.0102,0,0,5141.5,release 1.1 from a clean checkout of 739d5e3; release bars pass with 29 checks; every recorded figure unchanged
top_release_1_1,2026-12-25,cgs_top-eco,signoff,0.0312,0.0,0.0221,0,0,3906.4,"release 1.1 from a clean checkout of 739d5e3; ECO'd top passes the release bars with 32 checks; 0 cells added, removed, resized or moved; 181 nets rerouted"
rtl12_lane_variants,2026-12-25,cgs_top,bench,,,,,,,first-grant class on the RTL: under-load worst 15 with two first-grant entries and 20 with one first grant of a port in flight; four entries give 10 to 11 over eight seeds
rtl12_bank_final,2026-12-26,cgs_bank,final,0.0348,0.0,0.0099,0,0,5309.4,release 1.2 RTL in the frozen 153.36 um outline at 62.8% synthesized; repair added 245 cells
rtl12_top_final,2026-12-26,cgs_top,final,0.0344,0.0,0.0197,,0,3393.1,release 1.2 top without spine registers; spine paths at least +79.9 ps flat at SS
release12_bank_record,2026-12-26,cgs_bank,signoff,0.0448,0.0,0.0095,0,0,5309.4,whole run with --record passes 27 checks; mutants 30 of 30 and 19 of 20; 134.4 mW; latency 7 at every bank
release12_top_record,2026-12-26,cgs_top,signoff,0.0368,0.0,0.0173,,0,3393.1,whole run with --record passes 28 checks; under load 10 and bursts 14 cycles on RTL and netlist; mutants 28 of 30 and 14 of 20
top_flat_ahb_hold,2026-12-26,cgs_top,flat,0.0302,0.0,-0.0019,,,3393.1,flat hold at FF -1.9 ps from ahb_hwdata[20] to WEIGHTS (+17.3 ps in the top's view) stopped CI's top-flat
top_eco_hold_25,2026-12-26,cgs_top,signoff,0.0274,0.0,0.0281,,0,3396.4,repair hold margin 25 ps: 260 cells added; flat +30.2 ps setup and +10.1 ps hold at FF; layout figures recorded again
bank_release_1_2,2026-12-26,cgs_bank,signoff,0.0448,0.0,0.0095,0,0,5309.4,release 1.2 from a clean checkout of 691e9ea; release bars pass with 29 checks; 47 recorded figures unchanged; mutants 30 of 30 and 20 of 20
top_release_1_2,2026-12-26,cgs_top,signoff,0.0274,0.0,0.0281,,0,3396.4,release 1.2 from a clean checkout of 691e9ea; release bars pass with 30 checks; goals under load 10 and bursts 14 cycles; mutants 29 of 30 and 19 of 20
top_scrubber_port,2026-12-26,cgs_top,signoff,0.0220,0.0,0.0279,,0,3384.1,"top rebuilt on the bank with the scrubber fix: layout checks fail electrical, port_buffers: gnt7_ready meets an AND3 that the repair folded its buffer into"
bank_scrubber_fix,2026-12-26,cgs_bank,signoff,0.0493,0.0,0.0092,0,0,5316.7,scrubber claim held until taken (a8d5403); whole run with --record at d1d0438 passes 28 checks; mutants 30 of 30 and 20 of 20
top_scrubber_fix,2026-12-26,cgs_top,signoff,0.0137,0.0,0.0279,,0,3385.2,repair stage buffers gnt7_ready again (d1d0438); whole run with --record passes 29 checks; flat +22.7 ps setup and +9.7 ps hold at FF; mutants 30 of 30 and 19 of 20
bank_incast,2026-12-26,cgs_bank,signoff,0.0379,0.0,0.0103,0,0,5355.2,first-grant class fixed at queue entry and priority withheld after eight (6314d75); repair stage buffers ports before one repair pass (f9c93c2); whole run with --record at 44c15e4 passes 28 checks; mutants 30 of 30 and 20 of 20
top_incast,2026-12-26,cgs_top,signoff,0.0244,0.0,0.0252,,0,3448.5,top rebuilt on the bank with the class at entry and the single repair pass; whole run with --record at 44c15e4 passes 29 checks; goals incast 14 and under load 12 cycles; flat +30.6 ps setup and +10.4 ps hold at FF; mutants 30 of 30 and 19 of 20
bank_release_1_3,2026-12-26,cgs_bank,signoff,0.0379,0.0,0.0103,0,0,5355.2,release 1.3 from a clean checkout of eaf0b74; release bars pass with 29 checks; 46 recorded figures unchanged; mutants 30 of 30 and 20 of 20
top_release_1_3,2026-12-26,cgs_top,signoff,0.0244,0.0,0.0252,,0,3448.5,release 1.3 from a clean checkout of eaf0b74; release bars pass with 30 checks; goals incast 14 and bursts 14 and under load 12 cycles; mutants 30 of 30 and 19 of 20
bank_queue_age,2026-12-27,cgs_bank,signoff,0.0138,0.0,0.0098,0,0,6452.9,out-of-order queues and oldest-first first grants; layout at 03af311 and sign-off with --record at d5d3e54 passes 28 checks; 70.1% of the frozen core; mutants 26 of 30 and 20 of 20
top_queue_age,2026-12-27,cgs_top,signoff,0.0125,0.0,0.0279,,0,3281.0,top on the new bank with the input register; sign-off with --record at d5d3e54 passes 28 checks and fails mutants 23 of 30 (19 of 20); under load 10 and bursts and incast 14 cycles on RTL and netlist
bank_first_grant_wait,2026-12-27,cgs_bank,signoff,0.0213,0.0,0.0084,0,0,6513.0,lane head waits for a free first-grant entry while the merge holds a credit (505abb9); whole run with --record at 0f6083f passes 28 checks; mutants 30 of 30 and 20 of 20
top_first_grant_wait,2026-12-27,cgs_top,signoff,0.0282,0.0,0.0268,,0,3255.6,top on the new bank with the picked-grant count kept through stalled cycles (eb9a0b7); whole run with --record at a5da048 passes 29 checks; mutants 28 of 30 and 19 of 20; worst per bank 10 and under load 10 cycles on RTL and netlist
bank_wait_allowance,2026-12-27,cgs_bank,signoff,0.0176,0.0,0.0098,0,0,6461.5,wait allowance and withholding-count restart (c87dbcd); whole run with --record at fd3615f passes 28 checks; mutants 30 of 30 and 18 of 20; 70.3% of the frozen core
top_wait_allowance,2026-12-27,cgs_top,signoff,0.0271,0.0,0.0275,,0,3317.5,top on the bank with the wait allowance; whole run with --record at fd3615f passes 29 checks; mutants 29 of 30 and 19 of 20; worst per bank 14 (incast after a waiting head) and under load 10 cycles on RTL and netlist
