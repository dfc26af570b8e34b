name,figure,value
tdi_lock,bench_latency_cycles,9
tdi_lock,bench_payload_gbps,512
tdi_lock,cell_area_um2,11809
tdi_lock,core_area_um2,33819.3
tdi_lock,die_area_um2,35605.1
tdi_lock,excepted_endpoints,8
tdi_lock,exceptions,5
tdi_lock,hold_slack_ns,0.004424
tdi_lock,max_delays_ns,11
tdi_lock,period_ns,1
tdi_lock,power_mw,125.027
tdi_lock,setup_slack_ns,0.006788
tdi_lock,synth_cells,69104
tdi_lock,timed_endpoints,70165
tdi_lock,wire_length_um,833323
