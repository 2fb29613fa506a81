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
skagway_pe,bench_spread_accepts_per_kcycle,1000
skagway_pe,cell_area_um2,8467.54
skagway_pe,core_area_um2,36741.6
skagway_pe,die_area_um2,38439.9
skagway_pe,excepted_endpoints,6402
skagway_pe,exceptions,48
skagway_pe,hold_slack_ns,0.007593
skagway_pe,max_delays_ns,1.111
skagway_pe,period_ns,1.111
skagway_pe,power_mw,120.167
skagway_pe,setup_slack_ns,0.014046
skagway_pe,synth_cells,53890
skagway_pe,timed_endpoints,37367
skagway_pe,wire_length_um,528975
skagway_pe_eco,bench_spread_accepts_per_kcycle,1000
skagway_pe_eco,cell_area_um2,8343.89
skagway_pe_eco,core_area_um2,36741.6
skagway_pe_eco,die_area_um2,38439.9
skagway_pe_eco,eco_changed_fraction,0.000104466
skagway_pe_eco,excepted_endpoints,6388
skagway_pe_eco,exceptions,48
skagway_pe_eco,hold_slack_ns,0.006862
skagway_pe_eco,max_delays_ns,1.111
skagway_pe_eco,period_ns,1.111
skagway_pe_eco,power_mw,119.89
skagway_pe_eco,setup_slack_ns,0.010381
skagway_pe_eco,synth_cells,53373
skagway_pe_eco,timed_endpoints,37269
skagway_pe_eco,wire_length_um,520285
skagway_pe_metal_eco,bench_spread_accepts_per_kcycle,1000
skagway_pe_metal_eco,cell_area_um2,8344.09
skagway_pe_metal_eco,core_area_um2,36741.6
skagway_pe_metal_eco,die_area_um2,38439.9
skagway_pe_metal_eco,excepted_endpoints,6388
skagway_pe_metal_eco,exceptions,48
skagway_pe_metal_eco,hold_slack_ns,0.005886
skagway_pe_metal_eco,max_delays_ns,1.111
skagway_pe_metal_eco,metal_eco_changed_cells,0
skagway_pe_metal_eco,period_ns,1.111
skagway_pe_metal_eco,power_mw,119.892
skagway_pe_metal_eco,setup_slack_ns,0.012381
skagway_pe_metal_eco,synth_cells,53843
skagway_pe_metal_eco,timed_endpoints,37269
skagway_pe_metal_eco,wire_length_um,520484
