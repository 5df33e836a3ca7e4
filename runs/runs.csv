run,date,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,notes
first-placement,2026-12-20,0978d0f,place,0.472,0.000,,,,,func at ss with ideal clocks; shift +22.076 ns; 63783 cells; utilization 46.01% at the floorplan
