name,figure,value
orx_chip,bench_block_cycles,22874
orx_chip,bench_candidate_cycles,20703
orx_chip,bench_search_end_ns,6.53876e+06
orx_chip,bench_search_start_ns,3.55116e+06
orx_chip,cell_area_um2,1.77649e+06
orx_chip,core_area_um2,6.15938e+06
orx_chip,die_area_um2,1.02016e+07
orx_chip,excepted_endpoints,466
orx_chip,exceptions,16
orx_chip,hold_slack_ns,0.033285
orx_chip,max_delays_ns,8
orx_chip,multicycles,6
orx_chip,period_ns,8.474
orx_chip,power_mw,137.449
orx_chip,setup_slack_ns,-0.150929
orx_chip,synth_cells,166654
orx_chip,timed_endpoints,77829
orx_chip,wire_length_um,7.85056e+06
