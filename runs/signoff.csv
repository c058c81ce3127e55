name,figure,value
coho_port,bench_accepted_events_permille,816
coho_port,bench_grant_rate_permille,1000
coho_port,bench_idle_latency_cycles,13
coho_port,cell_area_um2,10767.7
coho_port,core_area_um2,20240.5
coho_port,die_area_um2,20864
coho_port,excepted_endpoints,0
coho_port,exceptions,2
coho_port,hold_slack_ns,0.009473
coho_port,period_ns,1.176
coho_port,power_mw,55.0043
coho_port,setup_slack_ns,0.004323
coho_port,synth_cells,78169
coho_port,timed_endpoints,33266
coho_port,wire_length_um,643504
coho_sch,bench_accepted_events_permille,816
coho_sch,bench_grant_rate_permille,1000
coho_sch,bench_idle_latency_cycles,13
coho_sch,cell_area_um2,9000.35
coho_sch,core_area_um2,220791
coho_sch,die_area_um2,222984
coho_sch,die_aspect_ratio,2.18563
coho_sch,excepted_endpoints,352
coho_sch,exceptions,23
coho_sch,hold_slack_ns,0.004642
coho_sch,max_delays_ns,1.176
coho_sch,period_ns,1.176
coho_sch,power_mw,18.3425
coho_sch,setup_slack_ns,0.008655
coho_sch,synth_cells,42470
coho_sch,timed_endpoints,53844
coho_sch,wire_length_um,683674
