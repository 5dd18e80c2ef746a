name,figure,value
eis_tile,bench_job_end_ns,23230.1
eis_tile,bench_job_start_ns,998.1
eis_tile,bench_samples_per_cycle,1.309
eis_tile,cell_area_um2,8153.11
eis_tile,core_area_um2,12815.5
eis_tile,die_area_um2,13309.6
eis_tile,excepted_endpoints,0
eis_tile,exceptions,1
eis_tile,hold_slack_ns,0.001096
eis_tile,period_ns,0.888
eis_tile,power_mw,25.1688
eis_tile,setup_slack_ns,0.007893
eis_tile,synth_cells,42213
eis_tile,timed_endpoints,45804
eis_tile,wire_length_um,339743
eis_top,bench_job_end_ns,23230.1
eis_top,bench_job_start_ns,998.1
eis_top,bench_samples_per_cycle,1.309
eis_top,cell_area_um2,12235.6
eis_top,core_area_um2,161319
eis_top,die_area_um2,161319
eis_top,excepted_endpoints,4638
eis_top,exceptions,12
eis_top,hold_slack_ns,0.005009
eis_top,max_delays_ns,2.22
eis_top,period_ns,0.888
eis_top,power_mw,347.982
eis_top,setup_slack_ns,0.004677
eis_top,synth_cells,46187
eis_top,timed_endpoints,85840
eis_top,wire_length_um,956615
