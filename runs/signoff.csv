name,figure,value
orx_chip,bench_block_cycles,22859
orx_chip,bench_candidate_cycles,20703
orx_chip,bench_search_end_ns,6.53876e+06
orx_chip,bench_search_start_ns,3.55116e+06
orx_chip,cell_area_um2,1.75084e+06
orx_chip,core_area_um2,5.66849e+06
orx_chip,die_area_um2,9.56046e+06
orx_chip,excepted_endpoints,468
orx_chip,exceptions,16
orx_chip,hold_slack_ns,-1.02872
orx_chip,max_delays_ns,8
orx_chip,multicycles,6
orx_chip,period_ns,8.474
orx_chip,power_mw,142.242
orx_chip,setup_slack_ns,-1.81349
orx_chip,synth_cells,164510
orx_chip,timed_endpoints,80629
orx_chip,wire_length_um,7.73251e+06
