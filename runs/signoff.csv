name,figure,value
mac_tile,bench_cycles_per_block,272
mac_tile,cell_area_um2,3004.75
mac_tile,core_area_um2,4936.2
mac_tile,die_area_um2,5262.8
mac_tile,excepted_endpoints,0
mac_tile,exceptions,2
mac_tile,hold_slack_ns,0.012172
mac_tile,period_ns,0.943
mac_tile,power_mw,11.3134
mac_tile,setup_slack_ns,0.01637
mac_tile,synth_cells,22289
mac_tile,timed_endpoints,7028
mac_tile,wire_length_um,84430.2
neva_mac,bench_cycles_per_block,272
neva_mac,cell_area_um2,3688.62
neva_mac,core_area_um2,64012
neva_mac,die_area_um2,64012
neva_mac,excepted_endpoints,4
neva_mac,exceptions,6
neva_mac,hold_slack_ns,0.00478
neva_mac,max_delays_ns,5.943
neva_mac,period_ns,0.943
neva_mac,power_mw,198.945
neva_mac,setup_slack_ns,0.002484
neva_mac,synth_cells,15180
neva_mac,timed_endpoints,26986
neva_mac,wire_length_um,572074
