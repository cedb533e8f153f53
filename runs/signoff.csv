name,figure,value
lancetfish_ppp,bench_bits_per_cycle,4
lancetfish_ppp,bench_latency_cycles,88
lancetfish_ppp,cell_area_um2,7053.16
lancetfish_ppp,core_area_um2,15843.9
lancetfish_ppp,die_area_um2,17015.7
lancetfish_ppp,excepted_endpoints,1462
lancetfish_ppp,exceptions,13
lancetfish_ppp,hold_slack_ns,0.011639
lancetfish_ppp,max_delays_ns,1
lancetfish_ppp,period_ns,1
lancetfish_ppp,power_mw,49.2925
lancetfish_ppp,setup_slack_ns,0.043694
lancetfish_ppp,standard_cell_power_mw,20.5032
lancetfish_ppp,synth_cells,49662
lancetfish_ppp,throughput_gbps,4
lancetfish_ppp,timed_endpoints,24614
lancetfish_ppp,wire_length_um,339436
