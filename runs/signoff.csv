name,figure,value
bsd_cluster,bench_symbols_per_cycle,3.381
bsd_cluster,cell_area_um2,9569.03
bsd_cluster,core_area_um2,147267
bsd_cluster,die_area_um2,148169
bsd_cluster,excepted_endpoints,830
bsd_cluster,exceptions,13
bsd_cluster,hold_slack_ns,0.004825
bsd_cluster,max_delays_ns,11.111
bsd_cluster,period_ns,1.111
bsd_cluster,power_mw,188.289
bsd_cluster,setup_slack_ns,0.025526
bsd_cluster,synth_cells,53055
bsd_cluster,timed_endpoints,82328
bsd_cluster,wire_length_um,454272
bsd_engine,bench_symbols_per_cycle,3.381
bsd_engine,cell_area_um2,7141.25
bsd_engine,core_area_um2,28166.2
bsd_engine,die_area_um2,28895.9
bsd_engine,excepted_endpoints,0
bsd_engine,exceptions,4
bsd_engine,hold_slack_ns,0.013997
bsd_engine,period_ns,1.111
bsd_engine,power_mw,42.8086
bsd_engine,setup_slack_ns,0.031427
bsd_engine,synth_cells,46499
bsd_engine,timed_endpoints,38200
bsd_engine,wire_length_um,517492
