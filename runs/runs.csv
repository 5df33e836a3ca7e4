run,date,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,notes
first-placement,2026-12-20,0978d0f,place,0.472,0.000,,,,,func at ss with ideal clocks; shift +22.076 ns; 63783 cells; utilization 46.01% at the floorplan
first-route,2026-12-20,1c30456,final,0.126,0.000,0.105,0,0,752198,"sign-off at ss/ff, both modes; 8 quick groups pass; clk_sym insertion 3.94 ns over its 3.8 ns limit, skew 0.38 ns; 1504 clock-gate copies; equivalence no answer"
first-signoff,2026-12-20,7decabe,signoff,0.126,0.000,0.105,0,19,752198,"whole sign-off run: 28 checks pass, drc fails on 19 npc.2 markers at and2_0; layout from 18cd18f; own checks: insertion 3.94 ns over 3.8, net cap 89.2% under 90%, place and cts margins short"
release-1.0,2026-12-21,3841899,signoff,0.839,0.000,0.141,0,0,657666,"two cycles per transform, 37584 cells synthesized; one make signoff in a clean clone with an empty build folder: SIGNOFF PASS, 28 passed; release run (--release) SIGNOFF PASS, 30 passed; own checks all pass: clk_sym insertion 3.612 ns, skew 0.392 ns, net cap 93.2%, total -0.9%, paths +2.0%, four margins met; die 3446.78 x 1724.48 um"
clock-trial-tap-inverters,2026-12-20,9bbfbdc,cts,,,,,,,"trial in the working tree, two cycles per transform: latest clk_sym sink at the clock stage 4.13 ns with tap trees of clock inverters alone, as 053a975 set them (three inverter segments and leaf copies of eight within 80 um, as read from the comment); figure only in the config.mk comment and message of 9bbfbdc, no log kept"
clock-trial-trunk-3seg,2026-12-20,9bbfbdc,cts,,,,,,,"trial: latest clk_sym sink 3.74 ns with a trunk of three clock-inverter segments; figure only in the config.mk comment of 9bbfbdc, no log kept"
clock-trial-trunk-2seg,2026-12-20,9bbfbdc,cts,,,,,,,"trial: latest clk_sym sink 3.70 ns with two clkinv_16 segments of about 1.2 mm behind a clkbuf_16 at the pin, leaf copies of eight within 80 um; trunk chosen; figure only in the config.mk comment of 9bbfbdc, no log kept"
clock-trial-spine-2,2026-12-20,9bbfbdc,cts,,,,,,,"trial: latest clk_sym sink 3.91 ns with a spine to two sub-roots along the channel; not used (CTS_SPINE_LEVELS 0); figure only in the config.mk comment of 9bbfbdc, no log kept"
clock-trial-leaf-6-60,2026-12-20,9bbfbdc,cts,,,,,,,"trial: latest clk_sym sink 3.51 ns with leaf gate copies of at most six registers within 60 um; chosen (CTS_GATE_SINKS 6, CTS_GATE_SPAN 60); figure only in the config.mk comment and message of 9bbfbdc, no log kept"
clock-trial-leaf-4-50,2026-12-20,9bbfbdc,cts,,,,,,,"trial: latest clk_sym sink 3.56 ns with leaf gate copies of four within 50 um; not used; figure only in the config.mk comment of 9bbfbdc, no log kept"
clock-trial-slew-aim,2026-12-20,9bbfbdc,cts,,,,,,,"trial: a tap-tree slew aim of 0.15 ns (CTS_MAX_SLEW) gave latest clk_sym sinks of 3.57 ns with leaf copies of eight and 3.64 ns with six; not used; figure only in the config.mk comment of 9bbfbdc, no log kept"
clock-release-cts,2026-12-21,3841899,cts,0.484,0.000,0.106,,,,"release build, clock stage: latest clk_sym sink 3.510 ns, skew 0.569 ns with derates (reports/cts_clock.rpt); clkbuf_16 at the pin and two clkinv_16 segments of 1221 and 1223 um; 21 clock gates, 1830 after copies; 3.670 ns on the router's extraction after the ECO; own check on sign-off's SPEF 3.612 ns, skew 0.392 ns"
npc2-first-signoff,2026-12-20,7decabe,signoff,,,,,19,,"same run as first-signoff (layout 18cd18f): 19 npc.2 markers, each where sky130_fd_sc_hd__and2_0 abuts another cell, 0.16 um at its left edge; only conb_1 was padded; marker database not kept"
npc2-release,2026-12-21,3841899,signoff,,,,,0,,"same run as release-1.0: drc 3 of 3 items pass, 236 rules, 0 markers; set-up of 4efb014 pads and2_0 and conb_1 one site each side (kit: npc spacing 0.27 um, 427 cells with npc); 4 and2_0 and 122 conb_1 in the final netlist"
estimate-fit-router,2026-12-20,5ee4794,own-checks,,,,,,,"first per-layer fit, to the router's extraction of the flow's first route: total +3.6% to -0.5%, nets within 15% (wires) 83.1% to 89.2%, worst of 200 paths +5.9% to +3.0%; against sign-off's extraction of that route +4.1%, 76.9%, +4.6% (kit_setup.py comment); figures from the commit, no log kept"
estimate-first-signoff,2026-12-20,7decabe,own-checks,,,,,,,"same run as first-signoff (layout 18cd18f), fit of 5ee4794, wires alone: total -0.4%, nets within 15% 89.2% under 90% (fail), worst path +3.0%; extraction read by the checks not stated in the record"
estimate-refit-signoff,2026-12-20,64240ab,own-checks,,,,,,,"refit against a plain OpenROAD extraction (as sign-off) of a routed layout of 4efb014's flow, one cycle per transform, 6537 nets over 100 um: total +2.2% to -1.9%, nets within 15% (wires and pins, now judged) 91.2% to 92.9% as the fit predicts, wires alone 81.1% before; router's extraction 524.8 against 475.1 pF; figures from the commit, no log kept"
estimate-release,2026-12-21,3841899,own-checks,,,,,,,"same run as release-1.0, on sign-off's SPEF: total -0.9%, nets within 15% 93.2% (wires and pins) of 5670 nets, worst of 200 paths +2.0%; wires alone -1.4% and 83.8%, not judged"
antenna-validation,2026-12-20,9bbfbdc,signoff,,,,,,,validation run before 9bbfbdc: sign-off's antenna check found 22 nets where the ECO's router check found none and the kit's LEFs 1; the ECO now checks as sign-off does; layout commit and logs not kept
antenna-first-release-build,,3d54c70,eco,,,,,,,"first build of release 1.0 in a clean clone of 3d54c70 (committed 2026-12-20 23:48): 7 gate pins still over the antenna limit after the first round's diodes, up to 1150 in side-area ratio (message of 8ecf547); stopped before sign-off; date, first-pass pin count, slack and logs not kept"
antenna-earlier-signoff,2026-12-21,8ecf547,signoff,,,,,,,"routed database of the 3d54c70 build with the ECO of 8ecf547 (buffer beside a gate that still breaks the rule), then make signoff: failed only on the npc.2 row of signoff/pending, read before 8cc2a16; release run on that layout SIGNOFF PASS, 29 passed (release-1.0 record); ECO, antenna and DRC figures not kept"
antenna-eco-release,2026-12-21,3841899,eco,0.697,0.000,0.146,,,,"release build ECO: 10 pins over a limit at its start by sign-off's kind of check; 135 gate pins within 10% repaired, 813 nets touched; round 1: 7 pins still over, a buffer each, 16 nets touched; round 2: 0; 0 pins over at the end, 0 router violations; sign-off antenna 0 nets"
fsync_fast-first-signoff,2026-12-21,17dd004,signoff,0.870,0.000,0.138,0,0,758585,"one transform per cycle, 45203 cells synthesized; die 3496.46 x 1748.96 um; whole sign-off with --record: SIGNOFF PASS, 29 passed; own checks all pass: clk_sym insertion 3.537 ns, skew 0.364 ns, net cap 94.1%, total -1.4%, paths +1.6%, four margins met; power 130.82 mW (estimate)"
release-1.1,2026-12-21,4b5ceca,signoff,0.839,0.000,0.141,0,0,657666,"fsync and fsync_fast side by side in one make signoff from a clean clone (72 min): SIGNOFF PASS 29 passed each; release runs SIGNOFF PASS 30 passed each; fsync layout identical to release 1.0; fsync_fast setup +0.870 ns, hold +0.138 ns, cell area 758585 um2, own checks all pass on both"
gated-second-build,2026-12-21,05b972a,signoff,1.111,0.000,0.137,0,0,643466,"fsync, gated netlist, three-segment trunk, clean clone: power 83.84 mW (estimate), clk_sym insertion 3.364 ns, skew 0.347 ns, all own checks pass; SIGNOFF FAIL on rtl (one address array on two gated clocks, fixed in 02c6299); fsync_fast: antenna 1 net (3815 against 3482, ECO fixed in c3c9f14 and 005adb6), power 69.53+40 mW, insertion 3.412 ns"
gated-build-005adb6,2026-12-21,005adb6,signoff,1.124,0.000,0.136,0,0,659940,"make signoff in a clean clone, both grades (90 min): fsync power 84.54 mW, SIGNOFF FAIL on gatesim reset_rpt from random start seed 3 (bench takes rpt_valid risen at time 0 before the power-on reset; listed in tb/pending, so OPEN), own checks pass with the scan port check of 8ce956e; fsync_fast SIGNOFF PASS 29 passed, setup +0.885 ns, hold +0.133 ns, cell area 741693 um2, power 108.66 mW, own checks pass; release runs not started"
trunk-rail-vias,2026-12-21,edfca27,final,1.022,0.000,0.138,0,0,,"fsync and fsync_fast built in the working tree with one rail's via stacks left out along the trunk's east run: trunk segments 1 and 2 on met3 at the rule (127/130 and 177/146 ohms, against 518/533 and 519/1112); own clock check on own extraction: pin to tree 1.176 and 1.254 ns, insertion 3.296 and 3.306 ns; sign-off grid, routing, power and ir pass, ir 0.141% and 0.069%; layouts identical to release 1.2"
release-1.2,2026-12-21,5b01f0a,signoff,1.147,0.000,0.135,0,0,658995,"fsync and fsync_fast side by side in one make signoff from a clean clone (81 min): SIGNOFF PASS 29 passed each, own checks all pass; fsync_fast setup +0.894 ns, hold +0.135 ns, cell area 741517 um2; power 84.52 and 108.73 mW (estimates); clock segments within budget (trunk 1.180 and 1.262 ns); mutants 100% and 95% each; release runs SIGNOFF PASS 30 passed each (53 and 56 min); CI 8 min 59 s"
release-1.2.1,2026-12-22,40de38b,signoff,1.147,0.000,0.135,0,0,658995,"layouts of release 1.2 (DEF, netlists and views identical; GDS and SPEF differ in dates only); make signoff in a clean clone (107 min): SIGNOFF PASS 29 passed each, own checks all pass with three new ones: final netlist equivalence (clock-gate copies merged, exit 0 both), gate-level runs from seeds 4 and 5 (24 of 24 each), scan shift power 87.92 and 94.51 mW and drop 0.156% and 0.155% (estimates); release runs SIGNOFF PASS 30 passed each (56 and 61 min)"
pls-turn-eco-3,2026-12-22,e99bc5e,signoff,0.183,0.000,,0,0,,"PLS turn ECO, make signoff in a clean clone on a new machine: frozen DEF sums of release 1.2.1 reproduced; fsync SIGNOFF FAIL on equiv (9 registers undecided) and goal cells_added 508 > 500, all else pass, power 84.56 mW, IR 0.1405% (estimates); fsync_fast SIGNOFF FAIL on equiv, rtl and gatesim at u_hdr.read_address[9] (a reused net wrongly matched), setup +0.475 ns, power 108.80 mW; own checks, views and release runs not read or not run; release 1.3 not reached"
pls-turn-eco-4,2026-12-22,30f6596,signoff,0.208,0.000,0.135,0,0,,"PLS turn ECO, make signoff in a clean clone (73 min): netlist comparison's matches proved by Z3 (one wrong net of fsync_fast refuted), new cells at drive 2, slew margin on ECO nets alone; fsync_fast SIGNOFF PASS 30 passed, setup +0.208 ns, cells_added 456, power 108.77 mW (estimate); fsync SIGNOFF FAIL on equiv alone (9 u_hdr.low_1 registers undecided against the patched synthesis; rtl and own equivalence pass), setup +0.270 ns, cells_added 464, power 84.55 mW (estimate); own checks and views pass on both; fsync_fast release run SIGNOFF PASS 31 passed (31 min); fsync release run not made"
estimate-wires,2026-12-23,af8f1c6,own-checks,,,,,,,"estimate check judges the wires alone: on release 1.2.1's rebuilt layouts (DEF sums equal) with sign-off's ss extraction, nets within 15% 83.6% (fsync) and 84.1% (fsync_fast), FAIL against 90%, listed; PLS turn ECO layouts 83.7% and 83.9%; totals -1.3% -1.7% -1.1% -1.7%, worst path +2.4% +2.1% +2.7% +2.1%; refit predicts 83.5% and 84.3%; no layout change, no whole sign-off"
