name,figure,value
barasat_sq,cell_area_um2,15015.1
barasat_sq,core_area_um2,50419.9
barasat_sq,die_area_um2,51398.6
barasat_sq,excepted_endpoints,332
barasat_sq,exceptions,15
barasat_sq,hold_slack_ns,-0.1036
barasat_sq,max_delays_ns,11.176
barasat_sq,period_ns,1.176
barasat_sq,power_mw,93.4324
barasat_sq,setup_slack_ns,-0.313236
barasat_sq,timed_endpoints,87972
barasat_sq,wire_length_um,1.03413e+06
