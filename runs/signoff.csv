name,figure,value
orx_chip,bench_block_cycles,22859
orx_chip,bench_candidate_cycles,20703
orx_chip,bench_search_end_ns,6.53876e+06
orx_chip,bench_search_start_ns,3.55116e+06
orx_chip,cell_area_um2,1.61584e+06
orx_chip,core_area_um2,5.66849e+06
orx_chip,die_area_um2,9.56046e+06
orx_chip,excepted_endpoints,502
orx_chip,exceptions,16
orx_chip,hold_slack_ns,-3.34094
orx_chip,max_delays_ns,8
orx_chip,multicycles,6
orx_chip,period_ns,8.474
orx_chip,power_mw,129.485
orx_chip,setup_slack_ns,-1.2493
orx_chip,synth_cells,167883
orx_chip,timed_endpoints,75392
orx_chip,wire_length_um,7.54195e+06
