name,figure,value
cgs_bank,cell_area_um2,5076.9
cgs_bank,core_area_um2,14575.3
cgs_bank,die_area_um2,14575.3
cgs_bank,excepted_endpoints,0
cgs_bank,exceptions,2
cgs_bank,hold_slack_ns,0.006681
cgs_bank,period_ns,0.952
cgs_bank,setup_slack_ns,0.051269
cgs_bank,synth_cells,32120
cgs_bank,timed_endpoints,23790
cgs_bank,wire_length_um,254107
