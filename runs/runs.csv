run,date,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,notes
first-placement,2026-12-20,0978d0f,place,0.472,0.000,,,,,func at ss with ideal clocks; shift +22.076 ns; 63783 cells; utilization 46.01% at the floorplan
first-route,2026-12-20,1c30456,final,0.126,0.000,0.105,0,0,752198,"sign-off at ss/ff, both modes; 8 quick groups pass; clk_sym insertion 3.94 ns over its 3.8 ns limit, skew 0.38 ns; 1504 clock-gate copies; equivalence no answer"
first-signoff,2026-12-20,7decabe,signoff,0.126,0.000,0.105,0,19,752198,"whole sign-off run: 28 checks pass, drc fails on 19 npc.2 markers at and2_0; layout from 18cd18f; own checks: insertion 3.94 ns over 3.8, net cap 89.2% under 90%, place and cts margins short"
release-1.0,2026-12-21,3841899,signoff,0.839,0.000,0.141,0,0,657666,"two cycles per transform, 37584 cells synthesized; one make signoff in a clean clone with an empty build folder: SIGNOFF PASS, 28 passed; release run (--release) SIGNOFF PASS, 30 passed; own checks all pass: clk_sym insertion 3.612 ns, skew 0.392 ns, net cap 93.2%, total -0.9%, paths +2.0%, four margins met; die 3446.78 x 1724.48 um"
