name,figure,value
barasat_sq,bench_accept_rate_permille,1000
barasat_sq,bench_cycles,1929
barasat_sq,bench_dispatch_rate_permille,1000
barasat_sq,bench_first_grant_latency_cycles,6
barasat_sq,bench_grant_latency_cycles,6
barasat_sq,bench_steady_from_ns,627
barasat_sq,bench_steady_to_ns,1832
barasat_sq,cell_area_um2,17126.3
barasat_sq,core_area_um2,50419.9
barasat_sq,die_area_um2,51398.6
barasat_sq,excepted_endpoints,332
barasat_sq,exceptions,15
barasat_sq,hold_slack_ns,-0.007947
barasat_sq,max_delays_ns,11.176
barasat_sq,period_ns,1.176
barasat_sq,power_mw,102.543
barasat_sq,setup_slack_ns,-0.067152
barasat_sq,synth_cells,89696
barasat_sq,timed_endpoints,92636
barasat_sq,wire_length_um,1.21593e+06
