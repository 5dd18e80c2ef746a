name,figure,value
eis_tile,bench_job_end_ns,23230.1
eis_tile,bench_job_start_ns,998.1
eis_tile,bench_samples_per_cycle,1.309
eis_tile,cell_area_um2,8127.74
eis_tile,core_area_um2,12815.5
eis_tile,die_area_um2,13309.6
eis_tile,excepted_endpoints,0
eis_tile,exceptions,1
eis_tile,hold_slack_ns,0.005311
eis_tile,period_ns,0.888
eis_tile,power_mw,25.6196
eis_tile,setup_slack_ns,-0.003404
eis_tile,synth_cells,42249
eis_tile,timed_endpoints,45808
eis_tile,wire_length_um,363405
