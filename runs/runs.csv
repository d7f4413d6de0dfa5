run,rtl,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,utilization_pct,note
place_00,working tree before the first top-level commit,place,-146.7,-52878,,0.098,,16963,58,grid and repair trials (place_00.rst)
place_01,f7f86bb with the lane units of the working tree,place,13.3,0,6.2,0.099,,16799,57,first full design (place_01.rst)
place_02,d619951 with the lane units of the working tree,place,8.5,0,5.7,0.099,,16893,58,centre slice from the netlist's remaining cells
place_03,980cbf6 with the working tree,place,20.9,0,-8.6,0.100,,16890,61,die at 62% and M6 at 8.64 um (place_03.rst)
place_04,9b84994 with pair_engine of the working tree,place,1.7,0,-8.0,0.100,,16952,61,lane RTL grew to 14379 registers; calculator multipliers worst
