run,stage reached,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,utilization_pct,record
place_01,floorplan (failed),,,,,,,,place_01_assertions.rst
place_02,detailed placement,-3.99,-3.99,-7.15,,,4117.7,49.7,place_02_first_placement.rst
place_03,detailed placement,-2.19,-2.19,-7.15,,,3995.6,49.5,place_03_scan_enable_in_global.rst
route_01,detailed route (stopped in its second pass),-9.78,-18.34,-5.75,0,10862,4741.8,50.8,route_01_stock_tree.rst
route_02,detailed route (stopped at 4 markers; global route figures),-4.01,-5.75,1.21,0,4,4662.2,50.6,route_02_balanced_tree.rst
route_03,detailed route (0 markers; stopped at fill; global route figures),-9.95,-29.60,0.11,0,0,4680.9,,route_03_fill_stop.rst
route_04,detailed route (0 markers); routed extraction before the ECO stage,1.49,0.00,-16.18,0,0,4684.1,,route_04_routed.rst
signoff_01,GDS and whole sign-off; ECO stage with 317 hold buffers,0.77,0.00,-3.29,0,736,4707.2,50.7,signoff_01.rst
signoff_02,GDS and whole sign-off; ECO stage with slew repair and 307 hold buffers,0.68,0.00,0.09,0,736,4709.4,50.7,signoff_02.rst
drc_01,sign-off DRC on signoff_02's layout under seeds 1 and 2 (no layout change),,,,,684 and 638,,,drc_01_sram_pins.rst
outline_01,global route of the first pass's outline with the bump grid (trial beside route_05),-4.14,-5.29,1.49,0,,4680.7,49.5,outline_01.rst
cts_04,tree stage trials from route_04's placement (best A2b; global route figures),-21.60,,0.70,0,,4664.4,,cts_04_attempts.rst
route_05,detailed route (0 markers) and two ECO rounds on the smallest outline and the bump grid,2.82,0.00,5.02,0,0,4731.9,,route_05_closure.rst
signoff_03,GDS and whole sign-off (working build); SIGNOFF OPEN with drc (tool rows) and the die area goal,2.82,0.00,4.60,0,736,4731.9,51.8,signoff_03.rst
handoff_02,hand-off views counted from the pins on the layout of signoff_03 (views and port comparison only),,,,,,,,handoff_02_pin_views.rst
signoff_04,release 1.0 (commit d55949d): make signoff from a clean checkout with --record; SIGNOFF OPEN with drc (tool rows) and the die area goal,2.82,0.00,4.60,0,736,4731.9,51.8,signoff_04_release_1_0.rst
cts_05,tree stage and global route of the channel trunk (working build),-13.78,-159.75,3.22,0,,4564.0,,cts_05_channel_trunk.rst
route_06,detailed route (0 markers) and ECO round 0 of the channel trunk (working build); round 1 stopped at DRT-1231 and is not finished,5.88,0.00,-0.52,0,0,4581.0,,route_06_channel_trunk.rst
route_07,ECO rounds 0 to 2 on route_06's routed database (working build; round 1 ran a second session after DRT-1231),5.87,0.00,5.51,0,0,,,route_07_eco_rounds.rst
signoff_05,make signoff from a clean checkout of commit f3e4c8b with --record; SIGNOFF OPEN with drc (tool rows) and the die area goal; clk skew 39.4 ps at SS,5.87,0.00,5.51,0,770,4591.9,51.5,signoff_05_06_trunk_candidates.rst
signoff_06,make signoff from a clean checkout of commit 6e31c71 with --record; SIGNOFF OPEN with drc (tool rows) and the die area goal; clk skew 29.5 ps at SS and hold 4.59 ps at FF,6.90,0.00,4.59,0,756,4597.7,51.5,signoff_05_06_trunk_candidates.rst
signoff_07,release 1.1 (commit 66fe5da): make signoff from a clean checkout with --record; SIGNOFF OPEN with drc (tool rows) and the die area goal; clk skew 29.5 ps at SS and 28.5 ps at FF,6.90,0.00,5.51,0,756,4597.7,51.5,signoff_07_release_1_1.rst
scan_order_01,scan order stage on release 1.1's tree database (no routing; placement estimates),7.03,0.00,-12.58,,,4504.7,,scan_order_01.rst
eco_trial_01,64 delay cells routed into release 1.1's final database with the sign-off's DRC alone,5.43,0.00,,0,756,,,eco_trial_01_delay_cells.rst
route_08,trial of the hold repair change through ECO round 3 (working build; rounds 1 to 3 run by hand),1.47,0.00,5.52,0,0,,,route_08_hold_repair_trial.rst
signoff_08,make signoff from a clean checkout of commit 0a4b772 with --record; SIGNOFF FAIL on gatesim equiv rtl power and ir from a scan order fault (fixed in fcb8cb3); drc (tool rows) and die area open,1.47,0.00,5.52,0,772,4445.8,51.2,signoff_08_hold_repair_attempt.rst
signoff_09,make signoff from a clean checkout of commit 9804dc1 with --record; SIGNOFF FAIL on slack (setup at SS in func -6.54 ps from the ECO balance round 1); equiv rtl gatesim power and ir pass; drc (tool rows) and die area open,-6.54,-6.93,5.51,0,772,4444.2,51.2,signoff_09_hold_repair_attempt.rst
signoff_10,make signoff with --record in a clone with an empty build (stages to detailed route from cd8bf6d; ECO stage on from 72f7556); SIGNOFF OPEN on drc (tool rows) and die area,8.25,0.00,5.51,0,772,4443.5,51.2,signoff_10_balance_setup_guard.rst
