name,figure,value
lrj_tile,bench_event_period_cycles,405
lrj_tile,bench_step_cycles,16
lrj_tile,cell_area_um2,7579.38
lrj_tile,core_area_um2,14588.2
lrj_tile,die_area_um2,14676.6
lrj_tile,excepted_endpoints,8
lrj_tile,exceptions,3
lrj_tile,hold_slack_ns,0.013446
lrj_tile,period_ns,1.111
lrj_tile,power_mw,8.90351
lrj_tile,setup_slack_ns,0.013106
lrj_tile,synth_cells,47356
lrj_tile,timed_endpoints,24022
lrj_tile,wire_length_um,286947
lrj_top,bench_event_period_cycles,405
lrj_top,bench_latency_cycles,258
lrj_top,cell_area_um2,8897.12
lrj_top,core_area_um2,213840
lrj_top,die_area_um2,214459
lrj_top,excepted_endpoints,456
lrj_top,exceptions,11
lrj_top,hold_slack_ns,0.008143
lrj_top,max_delays_ns,1.111
lrj_top,period_ns,1.111
lrj_top,power_mw,110.93
lrj_top,setup_slack_ns,0.010242
lrj_top,synth_cells,29331
lrj_top,timed_endpoints,64759
lrj_top,wire_length_um,661522
