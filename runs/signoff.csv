name,figure,value
vjet_tile,bench_cycles,5510
vjet_tile,bench_event_interval_cycles,150
vjet_tile,bench_jet_latency_cycles,183
vjet_tile,bench_vtx_latency_cycles,75
vjet_tile,cell_area_um2,7612.57
vjet_tile,core_area_um2,12371.9
vjet_tile,die_area_um2,12867.4
vjet_tile,excepted_endpoints,50
vjet_tile,exceptions,4
vjet_tile,hold_slack_ns,0.009155
vjet_tile,period_ns,1
vjet_tile,power_mw,15.3568
vjet_tile,setup_slack_ns,0.002589
vjet_tile,synth_cells,37714
vjet_tile,timed_endpoints,57736
vjet_tile,wire_length_um,383836
vjet_top,bench_cycles,5510
vjet_top,bench_event_interval_cycles,150
vjet_top,bench_jet_latency_cycles,183
vjet_top,bench_vtx_latency_cycles,75
vjet_top,cell_area_um2,4964.99
vjet_top,core_area_um2,182929
vjet_top,die_area_um2,186647
vjet_top,excepted_endpoints,1668
vjet_top,exceptions,18
vjet_top,hold_slack_ns,0.012455
vjet_top,max_delays_ns,1
vjet_top,period_ns,1
vjet_top,power_mw,151.006
vjet_top,setup_slack_ns,0.015189
vjet_top,synth_cells,29767
vjet_top,timed_endpoints,21384
vjet_top,wire_length_um,342750
