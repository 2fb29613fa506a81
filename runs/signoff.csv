name,figure,value
pe_dir_bank,bench_spread_accepts_per_kcycle,1000
pe_dir_bank,cell_area_um2,271.684
pe_dir_bank,core_area_um2,4159.27
pe_dir_bank,die_area_um2,4223.53
pe_dir_bank,excepted_endpoints,0
pe_dir_bank,exceptions,2
pe_dir_bank,hold_slack_ns,0.01383
pe_dir_bank,period_ns,1.111
pe_dir_bank,power_mw,18.6314
pe_dir_bank,setup_slack_ns,0.012949
pe_dir_bank,synth_cells,1712
pe_dir_bank,timed_endpoints,1152
pe_dir_bank,wire_length_um,23442.6
