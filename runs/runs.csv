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
