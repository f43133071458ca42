run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2
01_first_placement,3_place,-4.321,-669.7,-0.300,,,3023589
02_placement_repair,3_place,-2.337,-309.5,-0.258,,,3020943
03_current_rtl,3_place,-2.792,-284.5,-0.360,,,2890074
