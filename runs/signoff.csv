name,figure,value
sfb_chip,bench_ack_latency_ns,213
sfb_chip,bench_lane_clocks_per_word,4
sfb_chip,bench_power_from_ns,49700
sfb_chip,bench_power_to_ns,88240
sfb_chip,bench_replay_latency_ns,216.6
sfb_chip,bench_spw_data_pct,95.05
sfb_chip,cell_area_um2,981102
sfb_chip,core_area_um2,3.51518e+06
sfb_chip,die_area_um2,6.76333e+06
sfb_chip,excepted_endpoints,59858
sfb_chip,exceptions,22
sfb_chip,hold_slack_ns,0.057108
sfb_chip,max_delays_ns,30.5
sfb_chip,period_ns,7.5
sfb_chip,power_mw,99.5677
sfb_chip,setup_slack_ns,0.256883
sfb_chip,synth_cells,35438
sfb_chip,timed_endpoints,101894
sfb_chip,wire_length_um,3.02693e+06
sfb_chip_150,bench_ack_latency_ns,210
sfb_chip_150,bench_lane_clocks_per_word,4
sfb_chip_150,bench_power_from_ns,49700
sfb_chip_150,bench_power_to_ns,83940
sfb_chip_150,bench_replay_latency_ns,215.2
sfb_chip_150,bench_spw_data_pct,95.16
sfb_chip_150,cell_area_um2,984971
sfb_chip_150,core_area_um2,3.51518e+06
sfb_chip_150,die_area_um2,6.76333e+06
sfb_chip_150,excepted_endpoints,59854
sfb_chip_150,exceptions,22
sfb_chip_150,hold_slack_ns,0.04602
sfb_chip_150,max_delays_ns,29.666
sfb_chip_150,period_ns,6.666
sfb_chip_150,power_mw,109.981
sfb_chip_150,setup_slack_ns,0.038486
sfb_chip_150,synth_cells,35580
sfb_chip_150,timed_endpoints,102014
sfb_chip_150,wire_length_um,3.11165e+06
sfb_chip_trunk_eco,bench_ack_latency_ns,213
sfb_chip_trunk_eco,bench_lane_clocks_per_word,4
sfb_chip_trunk_eco,bench_power_from_ns,49700
sfb_chip_trunk_eco,bench_power_to_ns,88240
sfb_chip_trunk_eco,bench_replay_latency_ns,216.6
sfb_chip_trunk_eco,bench_spw_data_pct,95.05
sfb_chip_trunk_eco,cell_area_um2,992513
sfb_chip_trunk_eco,core_area_um2,3.51518e+06
sfb_chip_trunk_eco,die_area_um2,6.76333e+06
sfb_chip_trunk_eco,excepted_endpoints,48232
sfb_chip_trunk_eco,exceptions,22
sfb_chip_trunk_eco,hold_slack_ns,0.049926
sfb_chip_trunk_eco,max_delays_ns,30.5
sfb_chip_trunk_eco,period_ns,7.5
sfb_chip_trunk_eco,power_mw,151.432
sfb_chip_trunk_eco,setup_slack_ns,0.183307
sfb_chip_trunk_eco,synth_cells,45483
sfb_chip_trunk_eco,timed_endpoints,91197
sfb_chip_trunk_eco,wire_length_um,3.05632e+06
