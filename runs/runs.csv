run,stage reached,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,utilization_pct,record
place_01,floorplan (failed),,,,,,,,place_01_assertions.rst
place_02,detailed placement,-3.99,-3.99,-7.15,,,4117.7,49.7,place_02_first_placement.rst
place_03,detailed placement,-2.19,-2.19,-7.15,,,3995.6,49.5,place_03_scan_enable_in_global.rst
