name,figure,value
barasat_sq,cell_area_um2,15015.1
barasat_sq,core_area_um2,50419.9
barasat_sq,die_area_um2,51398.6
barasat_sq,power_mw,93.4324
barasat_sq,wire_length_um,1.03413e+06
