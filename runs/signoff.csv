name,figure,value
amethyst_vrf,bench_compressed_writes_per_cycle,2
amethyst_vrf,bench_read_latency_cycles,7
amethyst_vrf,bench_read_operands_per_cycle,4
amethyst_vrf,cell_area_um2,10317.1
amethyst_vrf,core_area_um2,32336.8
amethyst_vrf,die_area_um2,37262.3
amethyst_vrf,excepted_endpoints,4230
amethyst_vrf,exceptions,12
amethyst_vrf,hold_slack_ns,0.009382
amethyst_vrf,max_delays_ns,10.937
amethyst_vrf,multicycles,3
amethyst_vrf,period_ns,0.937
amethyst_vrf,power_mw,101.51
amethyst_vrf,setup_slack_ns,0.023287
amethyst_vrf,synth_cells,62201
amethyst_vrf,timed_endpoints,57147
amethyst_vrf,wire_length_um,790504
