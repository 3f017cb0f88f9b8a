name,figure,value
amethyst_vrf,bench_compressed_writes_per_cycle,2
amethyst_vrf,bench_read_latency_cycles,7
amethyst_vrf,bench_read_operands_per_cycle,4
amethyst_vrf,cell_area_um2,10314.7
amethyst_vrf,core_area_um2,32336.8
amethyst_vrf,die_area_um2,37262.3
amethyst_vrf,excepted_endpoints,4230
amethyst_vrf,exceptions,12
amethyst_vrf,hold_slack_ns,0.009646
amethyst_vrf,max_delays_ns,10.937
amethyst_vrf,multicycles,3
amethyst_vrf,period_ns,0.937
amethyst_vrf,power_mw,101.527
amethyst_vrf,setup_slack_ns,0.021222
amethyst_vrf,synth_cells,62201
amethyst_vrf,timed_endpoints,57147
amethyst_vrf,wire_length_um,792156
amethyst_vrf_eco,bench_compressed_writes_per_cycle,2
amethyst_vrf_eco,bench_read_latency_cycles,7
amethyst_vrf_eco,bench_read_operands_per_cycle,4
amethyst_vrf_eco,cell_area_um2,10367.9
amethyst_vrf_eco,core_area_um2,32336.8
amethyst_vrf_eco,die_area_um2,37262.3
amethyst_vrf_eco,excepted_endpoints,4230
amethyst_vrf_eco,exceptions,12
amethyst_vrf_eco,hold_slack_ns,0.009624
amethyst_vrf_eco,max_delays_ns,10.937
amethyst_vrf_eco,multicycles,3
amethyst_vrf_eco,period_ns,0.937
amethyst_vrf_eco,power_mw,101.555
amethyst_vrf_eco,setup_slack_ns,0.021607
amethyst_vrf_eco,synth_cells,62713
amethyst_vrf_eco,timed_endpoints,57147
amethyst_vrf_eco,wire_length_um,801231
