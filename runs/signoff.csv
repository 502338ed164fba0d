name,figure,value
engine,bench_carriers,40
engine,bench_latency_cycles,5438
engine,cell_area_um2,736831
engine,core_area_um2,1.45007e+06
engine,die_area_um2,1.48914e+06
engine,excepted_endpoints,0
engine,exceptions,5
engine,hold_slack_ns,0.078386
engine,period_ns,8.547
engine,power_mw,25.8404
engine,setup_slack_ns,0.194144
engine,synth_cells,32903
engine,timed_endpoints,36208
engine,wire_length_um,1.85347e+06
marlstone,bench_carriers,40
marlstone,bench_latency_cycles,5438
marlstone,cell_area_um2,308958
marlstone,core_area_um2,1.03279e+07
marlstone,die_area_um2,1.04672e+07
marlstone,excepted_endpoints,2980
marlstone,exceptions,21
marlstone,hold_slack_ns,0.047328
marlstone,max_delays_ns,73.547
marlstone,period_ns,8.547
marlstone,power_mw,122.401
marlstone,setup_slack_ns,0.296655
marlstone,synth_cells,9487
marlstone,timed_endpoints,19273
marlstone,wire_length_um,1.97256e+06
