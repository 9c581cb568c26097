run,level,stage,netlist_cells,die_um,wns_func_ps,tns_func_ps,hold_func_ps,wns_shift_ps,overflow,drc,placed_area_um2,hold_shift_ss_ps,hold_shift_ff_ps,record
top-first-place,coulee_vtx,global route,20723,392.7 x 302.9,66.8,0.0,5.0,6359.5,0,not run,5322,,,
top-scan-tile-last,coulee_vtx,global route,25785,432.4 x 342.9,-40.9,-40.9,5.1,6113.9,0,not run,,,,top-scan-order.rst
top-scan-tile-first,coulee_vtx,placement,25785,432.4 x 342.9,-131.6,-131.6,0.1,6202.4,,not run,,,,top-scan-order.rst
top-scan-tile-middle,coulee_vtx,placement,25785,432.4 x 342.9,-28.6,-36.2,1.7,6373.0,,not run,,,,top-scan-order.rst
top-scan-nearest,coulee_vtx,placement,25785,432.4 x 342.9,43.5,0.0,5.1,6377.5,,not run,6534,,,top-scan-order.rst
top-trial,coulee_vtx,global route,26256,441.9 x 342.9,-36.4,-36.4,5.1,6429.7,0,not run,6544,,,top-placed-trial.rst
top-cts-first,coulee_vtx,clock tree,23704,430.7 x 331.0,78.5,0.0,12.0,,,not run,6357,,,top-clock-tree.rst
top-cts-sram-leaves,coulee_vtx,clock tree,23704,430.7 x 331.0,78.5,0.0,12.0,,,not run,6311,,,top-clock-tree.rst
top-route-first,coulee_vtx,routed,23704,430.7 x 331.0,139.1,0.0,14.0,,0,0,6841,,,top-route-first.rst
top-route-second,coulee_vtx,routed,23709,430.7 x 331.0,119.9,0.0,16.9,681.5,0,0,6659,46.7,12.4,top-route-first.rst
top-signoff-first,coulee_vtx,sign-off,23709,430.7 x 331.0,127.8,0.0,16.4,,0,0,6607,,,top-signoff-first.rst
top-grid-12um,coulee_vtx,routed,23709,430.7 x 331.0,125.3,0.0,16.6,720.1,0,0,6662,,,top-power-grid.rst
top-signoff-second,coulee_vtx,sign-off,23709,430.7 x 331.0,110.8,0.0,16.2,733.4,0,0,6662,,,top-signoff-first.rst
top-recovered,coulee_vtx,sign-off,23709,430.7 x 331.0,40.6,0.0,15.6,747.9,0,0,6647,41.2,15.6,vt-recovery.rst
release-1.0,coulee_vtx,sign-off,23709,430.7 x 331.0,40.6,0.0,15.6,747.9,0,0,6647,41.2,15.6,release-1.0.rst
eco-1.1-cone-copy,coulee_vtx_eco,routed (layout tool's extraction),24179,430.7 x 331.0,2.5,0.0,11.2,,0,not run,6714,,,eco-1.1.rst
eco-1.1-signoff-first,coulee_vtx_eco,sign-off (failed parasitics and slew),24163,430.7 x 331.0,,,,,0,0,6731,,,eco-1.1.rst
eco-1.1-nearest-leaf,coulee_vtx_eco,sign-off,24163,430.7 x 331.0,35.9,0.0,11.7,747.9,0,0,6731,41.2,11.7,eco-1.1.rst
eco-1.1,coulee_vtx_eco,sign-off,24163,430.7 x 331.0,35.3,0.0,11.2,747.9,0,0,6730,41.2,11.2,eco-1.1.rst
release-1.1,coulee_vtx_eco,sign-off,24163,430.7 x 331.0,35.3,0.0,11.2,747.9,0,0,6730,41.2,11.2,release-1.1.rst
grade-1100-placed,coulee_vtx_1100,placement (ideal clocks),24056,430.7 x 331.0,-104.5,-1242.2,-6.3,556.9,,not run,,,,grade-1100-first.rst
grade-1100-run1,coulee_vtx_1100,sign-off (failed electrical),24056,430.7 x 331.0,11.1,0.0,12.8,570.3,0,0,6817,37.2,12.8,grade-1100-first.rst
grade-1100-run2,coulee_vtx_1100,global route (stopped at the floor),24056,430.7 x 331.0,-39.1,,,,,not run,,,,grade-1100-first.rst
grade-1100-run3,coulee_vtx_1100,sign-off,24056,430.7 x 331.0,27.9,0.0,14.4,585.7,0,0,6778,36.4,14.4,grade-1100-first.rst
release-1.2,coulee_vtx_1100,sign-off,24056,430.7 x 331.0,27.9,0.0,14.4,585.7,0,0,6778,36.4,14.4,release-1.2.rst
compact-first,coulee_vtx_compact,sign-off,24163,405.6 x 306.2,48.5,0.0,12.7,717.5,0,0,6691,47.7,12.7,compact-first.rst
release-1.3,coulee_vtx_compact,sign-off,24163,405.6 x 306.2,48.5,0.0,12.7,717.5,0,0,6691,47.7,12.7,release-1.3.rst
metal-eco-1.4-first,coulee_vtx_compact_eco,routed (layout tool's extraction),24166,405.6 x 306.2,31.9,0.0,13.6,,0,0,6691,,,metal-eco-1.4.rst
metal-eco-1.4-second,coulee_vtx_compact_eco,routed (layout tool's extraction),24166,405.6 x 306.2,40.3,0.0,13.6,,0,0,6691,,,metal-eco-1.4.rst
metal-eco-1.4-signoff,coulee_vtx_compact_eco,sign-off,24150,405.6 x 306.2,48.5,0.0,12.7,717.4,0,0,6691,47.7,12.7,metal-eco-1.4.rst
release-1.4-third-run,coulee_vtx_eco,sign-off,24163,430.7 x 331.0,35.3,0.0,11.2,747.9,0,0,6730,41.2,11.2,release-schedule.rst
release-1.4-scheduler-check,coulee_vtx_1100,sign-off,24056,430.7 x 331.0,27.9,0.0,14.4,585.7,0,0,6778,36.4,14.4,release-schedule.rst
csr-mend-x2-gates,coulee_vtx_eco,sign-off,24154,430.7 x 331.0,33.2,0.0,11.8,747.9,0,0,6733,41.2,11.8,csr-mend.rst
csr-mend-x3-gates,coulee_vtx_eco,sign-off,24154,430.7 x 331.0,33.0,0.0,11.8,747.9,0,0,6734,41.2,11.8,csr-mend.rst
csr-mend-grade,coulee_vtx_1100,sign-off,24042,430.7 x 331.0,27.1,0.0,14.6,492.1,0,0,6774,39.9,14.6,csr-mend.rst
csr-mend-compact,coulee_vtx_compact_eco,sign-off,24153,405.6 x 306.2,48.5,0.0,12.7,716.3,0,0,6691,47.7,12.7,csr-mend.rst
