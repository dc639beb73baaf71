name,figure,value
notchback_ddt,bench_symbol_cycles,93077
notchback_ddt,cell_area_um2,948416
notchback_ddt,core_area_um2,3.37901e+06
notchback_ddt,die_area_um2,3.46078e+06
