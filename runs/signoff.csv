name,figure,value
akepa,bench_cycles_per_chunk,3452
akepa,cell_area_um2,12457.2
akepa,core_area_um2,164142
akepa,die_area_um2,166464
akepa,excepted_endpoints,21105
akepa,exceptions,21
akepa,hold_slack_ns,0.000357
akepa,max_delays_ns,30.8928
akepa,period_ns,0.8928
akepa,power_mw,258.784
akepa,setup_slack_ns,0.004519
akepa,synth_cells,50577
akepa,timed_endpoints,64892
akepa,wire_length_um,1.18686e+06
akepa_tile,bench_cycles_per_chunk,3452
akepa_tile,cell_area_um2,4452.85
akepa_tile,core_area_um2,6177.14
akepa_tile,die_area_um2,6533.71
akepa_tile,excepted_endpoints,0
akepa_tile,exceptions,4
akepa_tile,hold_slack_ns,0.001977
akepa_tile,period_ns,0.8928
akepa_tile,power_mw,20.053
akepa_tile,setup_slack_ns,0.005554
akepa_tile,synth_cells,26642
akepa_tile,timed_endpoints,18732
akepa_tile,wire_length_um,163090
