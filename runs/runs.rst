Runs
====

Every run is the whole block at full size. Setup slack is at ss with 5% derate, hold at
ff, both with ideal clocks and placement parasitics until a clock tree is built. WNS is
given as func_a / func_b / shift, and TNS for func_a. Overflow is the global router's
total on met1 to met4. Area is the placed design area with the SRAMs.

The five worst setup paths at ss and hold paths at ff of each mode, with the parts of
their delay, are tabulated from a sign-off run's timing reports by
``scripts/worst_paths.py --timing DIR`` (``make worst-paths`` for the last ``make signoff``).

.. list-table::
   :header-rows: 1

   * - Run
     - Date
     - Commit (RTL)
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC count
     - Area (um2)
   * - slices ignored (:doc:`place_slices`)
     - 2026-12-22
     - ade0dda
     - placement
     - -3.70 / -1.64 / -1.64
     - -475.5
     - 0.166
     - not run
     - not run
     - 3,348,279
   * - regions, buffers in their driver's region (:doc:`place_slices`)
     - 2026-12-22
     - ade0dda
     - global route
     - -9.17 / -5.79 / -5.79
     - -14,454
     - 0.119
     - 146,316
     - not run
     - not kept
   * - buffers taken out of the regions (:doc:`place_slices`)
     - 2026-12-22
     - ade0dda
     - global route
     - -42.50 / -39.09 / -17.52
     - -32,702
     - 0.078
     - 1,077,102
     - not run
     - not kept
   * - buffers join the slice they stand in (:doc:`place_slices`)
     - 2026-12-22
     - ade0dda
     - global route
     - -4.23 / -3.72 / -3.72
     - -1,097.8
     - 0.078
     - 26,456
     - not run
     - 3,382,022
   * - first RTL timing fixes (:doc:`place_rtl_fixes`)
     - 2026-12-22
     - 8f8c155
     - global route
     - -2.82 / +0.60 / +2.46
     - -815.5
     - 0.084
     - 19,661
     - not run
     - 3,373,088
   * - setup repair of the placed database (:doc:`place_repair`)
     - 2026-12-22
     - 8f8c155
     - placement
     - +0.06 / +3.14 / +3.14
     - 0
     - 0.084
     - not run
     - not run
     - 3,552,796
   * - read gap 133.8 um (:doc:`route_read_gap`)
     - 2026-12-22
     - 8f8c155
     - global route
     - not timed
     - not timed
     - not timed
     - 7,075
     - not run
     - 3,375,025
   * - read gap 133.8 um, setup repair at placement (:doc:`route_read_gap`)
     - 2026-12-22
     - 8f8c155
     - global route
     - not timed
     - not timed
     - not timed
     - 8,812
     - not run
     - not kept
   * - read gap 202.8 um, setup repair at placement (:doc:`route_read_gap`)
     - 2026-12-22
     - 8f8c155
     - global route
     - not timed
     - not timed
     - not timed
     - 2,233
     - not run
     - 3,518,618
   * - read gap 202.8 um, whole flow (:doc:`route_read_gap`)
     - 2026-12-22
     - 006bc9d
     - global route
     - -1.16 / +2.25 / +3.12
     - -1.2
     - 0.076
     - 4,838
     - not run
     - 3,556,051
   * - carry-save multipliers, hop registers, held sum weights (:doc:`route_read_gap`)
     - 2026-12-22
     - 613f9a0
     - global route
     - +0.28 / +2.92 / +3.11
     - 0
     - 0.096
     - 3,482
     - not run
     - 3,586,268
   * - first clock tree and detailed route (:doc:`route_first`)
     - 2026-12-22
     - 006bc9d
     - detailed route, 630 violations, GDS
     - -6.02 / -2.61 / +0.04
     - -5,640
     - 0.092
     - 21,220
     - 630
     - 3,643,541
   * - the whole flow on the current RTL and flow (:doc:`route_current`)
     - 2026-12-22
     - 6961d81
     - GDS, router clean
     - -2.93 / -1.21 / +2.90
     - -475.2
     - 0.000
     - 2,696 after repair rounds
     - 0
     - not read
   * - first whole sign-off, on the layout above (:doc:`signoff_first`)
     - 2026-12-22
     - 6961d81
     - sign-off, FAIL
     - -3.11 / -1.39 / +2.78 (sign-off)
     - not read
     - 0.039
     - as above
     - 0 (deck, 236 rules)
     - as above
   * - own clk_dsp tree, outline 5,200 x 1,300 um, build ct2 (:doc:`clock_tree`, :doc:`route_tree`)
     - 2026-12-23
     - steps toward bd08e79 (RTL 613f9a0)
     - GDS, router clean
     - -1.85 / -0.13 / +2.97
     - -5.8
     - 0.041
     - 495 after repair
     - 0
     - 3,584,601
   * - slice regions end at placement, read registers at their pins, build ct4 (:doc:`route_tree`)
     - 2026-12-23
     - steps toward bd08e79 (RTL 613f9a0)
     - GDS, router clean
     - -0.20 / +2.56 / +2.97
     - -1.3
     - 0.106
     - 2,437 after repair
     - 0
     - 3,584,601
   * - repair margins, build ct5 (:doc:`route_tree`)
     - 2026-12-23
     - bd08e79 (RTL 613f9a0)
     - GDS, router clean
     - +0.05 / +2.53 / +2.97
     - 0
     - 0.107
     - 1,180 after repair
     - 0
     - 3,587,771
   * - port buffers, plain-width clock wires, build ct7 (:doc:`route_tree`)
     - 2026-12-23
     - db72eb8 (RTL 613f9a0)
     - GDS, router clean
     - +0.26 / +2.91 / +2.97
     - 0
     - 0.100
     - 1,124 after repair
     - 0
     - 3,600,178
   * - gate copies of 8 loads, 128 taps, build ct10 (:doc:`route_tree`)
     - 2026-12-23
     - 9c0a103 (RTL 613f9a0)
     - GDS, router clean
     - +0.31 / +2.89 / +2.97
     - 0
     - 0.101
     - 1,586 after repair
     - 0
     - 3,600,178
   * - whole sign-off on ct7 (:doc:`signoff_whole`)
     - 2026-12-23
     - db72eb8 (RTL 613f9a0)
     - sign-off, FAIL (crossings, clock slew at tt)
     - met at every corner (sign-off)
     - 0
     - 0.096
     - as ct7
     - 0 (deck, 236 rules)
     - as ct7
   * - whole sign-off on ct10 (:doc:`signoff_whole`)
     - 2026-12-23
     - 9c0a103 (RTL 613f9a0)
     - sign-off, PASS
     - +0.38 / +2.85 / +2.98 (sign-off, ss)
     - 0
     - 0.096
     - as ct10
     - 0 (deck, 236 rules)
     - as ct10
   * - no taps, clkinv_8 leaves, balance step, build ct16 (:doc:`route_tree`, :doc:`clock_tree`)
     - 2026-12-23
     - 75f82dc (RTL 613f9a0)
     - GDS, router clean; clk_dsp 3.89 / 0.52 ns
     - +0.23 / +2.53 / +2.97
     - 0
     - 0.102
     - 2,054 after repair
     - 0
     - as ct22
   * - branch stages of 4, 2, 4, 8 children, build ct22, the layout of record (:doc:`route_tree`)
     - 2026-12-23
     - 0fb9c50 (RTL 613f9a0)
     - GDS, router clean; clk_dsp 3.81 / 0.38 ns
     - +0.38 / +2.93 / +2.97
     - 0
     - 0.101
     - 1,378 after repair
     - 0
     - 3,600,177
   * - whole sign-off on ct22 (:doc:`signoff_whole`)
     - 2026-12-23
     - 0fb9c50 (RTL 613f9a0)
     - sign-off, PASS
     - +0.376 / +2.82 / +2.98 (sign-off, ss)
     - 0
     - 0.096
     - as ct22
     - 0 (deck, 236 rules)
     - as ct22
   * - IR drop with the straps fed at their ends, on ct22 (:doc:`ir_edge_feed`)
     - 2026-12-23
     - 0fb9c50 (RTL 613f9a0)
     - sign-off ir only, PASS: 1.77% per rail
     - as ct22
     - as ct22
     - as ct22
     - as ct22
     - as ct22
     - as ct22
   * - SRAM input buffers at placement, build sram-1 (:doc:`sram_pins`)
     - 2026-12-23
     - 85fc727 (RTL 613f9a0)
     - GDS, router clean; slack and electrical pass (sign-off)
     - +0.345 / +2.77 / +2.98 (sign-off, ss)
     - 0
     - 0.092
     - 1,469 after repair
     - 0
     - not measured
   * - the same, buffers held after placement, build sram-2 (:doc:`sram_pins`)
     - 2026-12-23
     - 85fc727 and a hold step, not kept
     - GDS, router clean; recovery -0.382 ns, 6 clock pins over the slew limit
     - +0.258 / +2.79 / +2.98 (sign-off, ss)
     - 0
     - 0.092
     - 1,455 after repair
     - 0
     - not measured
   * - SRAM input buffers after the clock tree, build sram-3 (:doc:`sram_pins`)
     - 2026-12-23
     - 643c974 (RTL 613f9a0)
     - GDS, router clean; 2 pins over the slew limit (0.5025 ns)
     - +0.423 / +2.81 / +2.98 (sign-off, ss)
     - 0
     - 0.097
     - 1,441 after repair
     - 0
     - as ct22, with pin buffers
   * - the same, buffers legalized alone, build sram-4 (:doc:`sram_pins`)
     - 2026-12-23
     - 008e9e5 (RTL 613f9a0)
     - GDS, router clean; 1 pin over the slew limit (0.5038 ns)
     - +0.534 / +2.63 / +2.98 (sign-off, ss)
     - 0
     - 0.096
     - 1,426 after repair
     - 0
     - as ct22, with 7,687 um2 of pin buffers
   * - new RTL, leaves recentred after repair, build ct23 (:doc:`clock_routed`)
     - 2026-12-23
     - trial after 88e7dbc (RTL 88e7dbc)
     - GDS, router clean; clk_dsp 3.943 / 0.525 ns
     - +0.21 / +2.62 / +2.62
     - 0
     - 0.073
     - not measured
     - 0
     - not measured
   * - routed clock balance, two rounds, build ct25 (:doc:`clock_routed`)
     - 2026-12-23
     - trial before 32c9b3f (RTL 88e7dbc)
     - GDS, router clean; clk_dsp 3.943 / 0.370 ns
     - +0.08 / +2.55 / not read
     - 0
     - 0.112
     - not measured
     - 0
     - not measured
   * - tree step window 0.6 ns, build ct26 (:doc:`clock_routed`)
     - 2026-12-23
     - trial before 32c9b3f (RTL 88e7dbc)
     - GDS, router clean; clk_dsp 3.894 / 0.379 ns; sign-off slack, clocks, electrical pass
     - +0.25 (sign-off, ss)
     - 0
     - 0.106 (sign-off)
     - 2,279 after repair
     - 0
     - not measured
   * - trim of the latest leaves, build ct29 (:doc:`clock_routed`)
     - 2026-12-23
     - 32c9b3f (RTL 88e7dbc)
     - GDS, router clean; clk_dsp 3.874 / 0.376 ns; sign-off electrical fails (16 branch inputs at 0.512 ns)
     - +0.31 (sign-off, ss)
     - 0
     - 0.109 (sign-off)
     - 2,464 after repair
     - 0
     - not measured
   * - SRAM input buffers, repair 30% inside the slew limit, build ct31 (:doc:`clock_routed`)
     - 2026-12-23
     - 9cecbb0 (RTL 88e7dbc)
     - GDS, router clean; clk_dsp 3.826 / 0.320 ns; sign-off slack, clocks, electrical pass
     - +0.18 (sign-off, ss)
     - 0
     - 0.094 (sign-off)
     - 1,653 after repair
     - 0
     - not measured
   * - west half sum in its slice, build ct32 (:doc:`route_congestion`)
     - 2026-12-23
     - 4453acf (RTL 88e7dbc)
     - whole sign-off FAIL: electrical (6 branch inputs at 0.502 ns, 2 ports without buffer), faults (coverage counts not copied), record
     - +0.32 (sign-off, ss)
     - 0
     - 0.096 (sign-off)
     - 482 after repair
     - 0 (deck)
     - cell area 1,294,300
   * - last branch stage of clkinv_8, build ct33
     - 2026-12-23
     - 60d067b (RTL 88e7dbc)
     - GDS, router clean; clk_dsp 3.845 / 0.348 ns; sign-off: 2 ports without buffer
     - +0.08 / +2.46 / +2.46
     - 0
     - 0.101
     - 646 after repair
     - 0
     - not measured
   * - every buffer at a pin held, build ct34
     - 2026-12-23
     - 3bf1cb3 (RTL 88e7dbc)
     - GDS, router clean; clk_dsp 3.845 / 0.354 ns
     - +0.16 / +2.45 / +2.45
     - 0
     - 0.102
     - 532 after repair
     - 0
     - not measured
   * - make signoff from a clean checkout, build flow (:doc:`signoff_final`)
     - 2026-12-23
     - 3bf1cb3 (RTL 88e7dbc)
     - sign-off, PASS (30 checks); own checks pass
     - +0.215 (sign-off, ss); +0.155 / +2.45 / +2.45 (make clocks)
     - 0
     - 0.097 (sign-off)
     - 532 after repair
     - 0 (deck)
     - cell area 1,296,775
   * - placement density 0.45, build d45 (:doc:`route_congestion`)
     - 2026-12-23
     - c616591 (flow of 3bf1cb3)
     - GDS, router clean; not taken
     - -0.02 (flow's final report)
     - not measured
     - not measured
     - 635 after repair
     - 0 (router)
     - not measured
   * - placement density 0.40, build d40 (:doc:`route_congestion`)
     - 2026-12-23
     - c616591 (flow of 3bf1cb3)
     - GDS, router clean; not taken
     - +0.06 (flow's final report)
     - not measured
     - not measured
     - 224 after repair
     - 0 (router)
     - not measured
   * - placement density 0.35, build d35 (:doc:`route_congestion`)
     - 2026-12-23
     - c616591 (flow of 3bf1cb3)
     - GDS, router clean; not taken
     - +0.12 (flow's final report)
     - not measured
     - not measured
     - 227 after repair
     - 0 (router)
     - not measured
   * - density 0.40, gap keep-outs 40 um past the channels, build m40 (:doc:`route_congestion`)
     - 2026-12-23
     - c616591 (flow of 3bf1cb3)
     - GDS, router clean; not taken
     - +0.24 (flow's final report)
     - not measured
     - not measured
     - 302 after repair
     - 0 (router)
     - not measured
   * - release 1.0, make release from a clean checkout (:doc:`release`)
     - 2026-12-23
     - ab12cab (RTL 88e7dbc)
     - GDS, SIGNOFF PASS under the release bars, views checked
     - +0.215
     - 0.000
     - 0.097
     - 532 after repair
     - 0 (router and KLayout deck)
     - 3,585,326
   * - grid ECO, ir check with the strap-end feed, run ir-eco (:doc:`grid_eco`)
     - 2026-12-23
     - 0f3af36 (flow of ab12cab)
     - ECO database and GDS; drop 0.70% / 0.71%, worst via4 cut 1.78 mA
     - not measured
     - not measured
     - not measured
     - 532 after repair (unchanged)
     - no via4 or met5 finding in a window (KLayout deck)
     - 3,585,326
   * - release 1.1, make release from a clean checkout, with the grid ECO (:doc:`release_1_1`)
     - 2026-12-23
     - 0f3af36 (RTL 88e7dbc)
     - GDS after the grid ECO, SIGNOFF PASS under the release bars with the frozen check, views checked
     - +0.215
     - 0.000
     - 0.097
     - 532 after repair
     - 0 (router and KLayout deck)
     - 3,585,326
   * - power by part, unit and register group on release 1.1, run ir-1.1, with load counts and
       the gating bound (:doc:`power_analysis`)
     - 2026-12-24
     - 0817669 (RTL 88e7dbc)
     - sign-off power only: 295.6 mW at the workload (func_a, tt), 127.5 mW of it clock network
       and registers; held groups 16.7 mW; gating bound 17.9 to 24.4 mW; func_b run on func_a's
       activity
     - as release 1.1
     - as release 1.1
     - as release 1.1
     - as release 1.1
     - as release 1.1
     - as release 1.1
   * - grid drawn by the grid script at the floorplan, ir check with the strap-end feed, run grid (:doc:`grid_script`)
     - 2026-12-24
     - fd77e59 (RTL 88e7dbc)
     - GDS; grid equal to the ECO's but for two cuts at 12 bar ends; drop 0.70% / 0.71%, worst via4 cut 1.78 mA
     - +0.12 (flow's final report)
     - not measured
     - not measured
     - 655 after repair
     - 0 (router)
     - 3,595,868
   * - placement density 0.40 on the release 1.1 RTL, build b40 (:doc:`density_baseline`)
     - 2026-12-24
     - 937764a (RTL 88e7dbc)
     - GDS after the grid ECO, router clean; sign-off slack, clocks, power pass, electrical FAIL (9 clock gate pins up to 0.670 ns at ss)
     - +0.263 (sign-off, ss); +0.059 / +2.22 / +2.22 (make clocks)
     - 0
     - 0.106 (sign-off)
     - 224 after repair
     - 0 (router)
     - cell area 1,306,860
   * - control at density 0.55, build b55: the release 1.1 layout again (:doc:`density_baseline`)
     - 2026-12-24
     - 937764a with PLACE_DENSITY=0.55 (RTL 88e7dbc)
     - GDS after the grid ECO, router clean; sign-off slack, electrical, clocks pass
     - +0.215 (sign-off, ss); +0.155 / +2.45 / +2.45 (make clocks)
     - 0
     - 0.097 (sign-off)
     - 532 after repair
     - 0 (router)
     - cell area 1,296,775
   * - gated RTL, gate copies of 8 within 70 um, layouts g3 and g4 (:doc:`clock_gating`)
     - 2026-12-24
     - ff5d9ae and b3d32bb's guard (RTL a9fee86)
     - GDS after the grid ECO, router clean; sign-off slack, clocks, power pass, electrical FAIL (2 and 4 data pins up to 0.573 ns at ss)
     - +0.162 / +0.105 (sign-off, ss, g3 / g4)
     - 0
     - 0.042 / 0.085 (sign-off)
     - not read
     - 0 (router)
     - not read
   * - gated RTL with the first slew repair, layout g5 (:doc:`clock_gating`)
     - 2026-12-24
     - b3d32bb (RTL a9fee86)
     - GDS, router clean; sign-off slack FAIL (recovery -0.013 ns), electrical FAIL (5 clock pins up to 0.542 ns)
     - -0.013 (recovery); +0.180 / +2.51 / +2.81 (make clocks)
     - 0
     - 0.097 (make clocks)
     - not read
     - 0 (router)
     - not read
   * - gated RTL at density 0.40, layout g5d40 (:doc:`clock_gating`)
     - 2026-12-24
     - b3d32bb with PLACE_DENSITY=0.40, 6 threads
     - GDS, router clean; make clocks FAIL (insertion 4.038 ns in func_a)
     - +0.353 / +2.67 / +2.67 (make clocks)
     - 0
     - 0.099 (make clocks)
     - 284 edges over at the route
     - 0 (router)
     - not read
   * - gated RTL with the slew repair that only makes drivers larger, layout g6 (:doc:`clock_gating`, :doc:`worst_paths_g6`)
     - 2026-12-24
     - 122e09e (RTL a9fee86)
     - GDS, router clean; sign-off slack, electrical, clocks, power pass (run t6); 272.3 mW
     - +0.185 (sign-off, ss); +0.179 / +2.51 / +2.81 (make clocks)
     - 0
     - 0.098 (sign-off)
     - 521 after repair
     - 0 (router)
     - not read
   * - whole sign-off run with --record from a clean clone of layout g6's sources (:doc:`clock_gating`)
     - 2026-12-24
     - 30c9107 (RTL a9fee86)
     - SIGNOFF PASS, 30 checks passed; own checks pass; runs/signoff.csv renewed; 272.3 mW
     - +0.185 (sign-off, ss)
     - 0
     - 0.098 (sign-off)
     - not read
     - 0 (sign-off drc)
     - 1.29124e6 of cells (sign-off figure)
   * - release 1.2, first release run, make release from a clean checkout of the gated RTL's layout (:doc:`release_1_2`, :doc:`worst_paths_release_1_2`)
     - 2026-12-24
     - fb01a23 (RTL a9fee86)
     - GDS, SIGNOFF PASS under the release bars (31 checks), own checks and views checked; 272.3 mW, 105.9 mW clock network and registers
     - +0.185 / +2.40 / +2.98 (sign-off, ss)
     - 0.000
     - 0.098
     - 521 after repair
     - 0 (router and KLayout deck)
     - 1.29124e6 of cells (sign-off figure)
   * - release 1.2, make release from a clean checkout of e28b47f, on which CI passes (:doc:`release_1_2`, :doc:`worst_paths_release_1_2`)
     - 2026-12-24
     - e28b47f (RTL a9fee86)
     - GDS, SIGNOFF PASS under the release bars (31 checks), own checks and views checked; the same DEF, netlist and database as the first release run, and the same figures
     - +0.185 / +2.40 / +2.98 (sign-off, ss)
     - 0.000
     - 0.098
     - 521 after repair
     - 0 (router and KLayout deck)
     - 1.29124e6 of cells (sign-off figure)
   * - rel11-b, func_b power on release 1.1's layout (:doc:`power_func_b`)
     - 2026-12-24
     - 0f3af36 (RTL 88e7dbc), rebuilt in a clean clone
     - GDS and grid ECO; power check alone in func_b with the workload at 12.5 ns: 231.8 mW, period item of clk_a failed (tool row); in func_a 295.56 mW, as the release
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
   * - rel14-b, func_b power on release 1.2's layout (:doc:`power_func_b`)
     - 2026-12-24
     - e28b47f (RTL a9fee86), the release run's build
     - power check alone in func_b with the workload at 12.5 ns: 214.8 mW, period item of clk_a failed (tool row)
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
   * - release-1.2-c, make release from a clean checkout of 52b6e72, which adds the func_b measurement and its tool row (:doc:`release_1_2`)
     - 2026-12-24
     - 52b6e72 (RTL a9fee86)
     - GDS, SIGNOFF PASS under the release bars (31 checks), own checks and views checked; the same DEF and database and the same figures line as the run of e28b47f
     - +0.185 / +2.40 / +2.98 (sign-off, ss)
     - 0.000
     - 0.098
     - 521 after repair
     - 0 (router and KLayout deck)
     - 1.29124e6 of cells (sign-off figure)

   * - base, make final of 25be053 on a new machine (:doc:`rtl_repairs_1_3`)
     - 2026-12-25
     - 25be053 (RTL a9fee86)
     - GDS; the same final DEF as release 1.2's run (sha256 ebfac68b...)
     - not read
     - not read
     - not read
     - 521 after repair
     - 0 (router)
     - not read
   * - r26, the first repaired RTL (:doc:`rtl_repairs_1_3`)
     - 2026-12-25
     - 0eb3057
     - GDS; sign-off slack, electrical, clocks, crossings and power pass
     - +0.193 / +2.36 / +2.98 (sign-off, ss)
     - 0.000
     - 0.065
     - 669 after repair
     - 0 (router)
     - not read
   * - r27, answers only for the request's own words (:doc:`rtl_repairs_1_3`)
     - 2026-12-25
     - 20f9eb3
     - GDS; sign-off crossings fails (rst_n through a consensus term of the reset bypass), slack, electrical, clocks and power pass
     - +0.126 / +2.45 / +2.98 (sign-off, ss)
     - 0.000
     - 0.087
     - 256 after repair
     - 0 (router)
     - not read
   * - r28, the reset bypass as one a22o cell (:doc:`rtl_repairs_1_3`)
     - 2026-12-25
     - dee5ddd
     - GDS; sign-off slack, electrical, clocks, crossings and power pass; runs/signoff.csv renewed from it
     - +0.339 / +2.59 / +2.98 (sign-off, ss)
     - 0.000
     - 0.096
     - 558 after repair
     - 0 (router)
     - 1.28651e6 of cells (sign-off figure)

   * - release-1.3, make release from a clean checkout of d5cb3f0 (:doc:`release_1_3`)
     - 2026-12-25
     - d5cb3f0 (RTL dee5ddd)
     - GDS, SIGNOFF PASS under the release bars (31 checks), own checks and views checked; the same DEF and database as r28
     - +0.163 / +2.66 / +2.97 (our clock report); +0.339 func_a (sign-off, ss)
     - 0.000
     - 0.096 (sign-off)
     - 558 after repair
     - 0 (router and KLayout deck)
     - 1.2865e6 of cells (sign-off figure)

   * - exp29, the routed balance and slew repair on the kit's max calibre rules, a trial after the release (:doc:`release_1_3`)
     - 2026-12-25
     - 0e3b120 with two extraction lines changed in its clone (RTL dee5ddd)
     - GDS; clk_dsp insertion with sign-off's parasitics 4.219 / 4.181 / 3.950 ns at ss, skew 0.411 ns (r28: 4.322, 0.530)
     - +0.297 / +2.68 / +2.98 (our clock report with sign-off's parasitics, ss)
     - 0.000
     - 0.095
     - 558 after repair
     - 0 (router)
     - not read

   * - r30, release 1.4's RTL, routed balance and slew repair on the max rules (:doc:`rtl_repairs_1_4`)
     - 2026-12-25
     - e4bc44f (RTL f926e83)
     - GDS; sign-off slack, electrical, power and the whole run (record) pass
     - +0.118 / +2.45 / +2.66 (sign-off, ss)
     - 0.000
     - 0.059
     - 2,000 after repair
     - 0 (router)
     - not read

   * - r31 to r37, trials on release 1.4's RTL: a second column driver, synthesis at high effort, wire estimates on the max rules and three margins (:doc:`rtl_repairs_1_4`)
     - 2026-12-25
     - working tree of f926e83 with the change of each trial
     - GDS; sign-off slack and electrical, power on r32, r34, r36 and r37
     - -0.187 (r32, recovery) to +0.549 (r34) in func_a
     - 0.000 except r32
     - 0.047 to 0.074
     - 761 to 1,619 after repair
     - 0 (router)
     - not read

   * - r38, the ECO of r28 to release 1.4's RTL (:doc:`rtl_repairs_1_4`)
     - 2026-12-26
     - 7b66a6f (RTL f926e83, base d5cb3f0)
     - GDS; whole sign-off with --record, SIGNOFF PASS (30 checks); own checks pass but for the insertion limit
     - +0.339 / +2.59 / +2.98 (sign-off, ss)
     - 0.000
     - 0.097
     - 558 after repair (the base's route)
     - 0 (router and KLayout deck)
     - 1.2867e6 of cells (sign-off figure)

   * - r38 trials, three ECO variants to keep new wires off the clock root net (:doc:`rtl_repairs_1_4`)
     - 2026-12-26
     - working tree of 19726ce with the change of each trial
     - GDS; sign-off parasitics, slack and electrical on two of them
     - +0.339 (func_a, ss)
     - 0.000
     - 0.097
     - 558 (the base's route)
     - 0 (router)
     - not read

   * - release-1.4, make release from a clean checkout of a9bd427 (:doc:`release_1_4`)
     - 2026-12-25
     - a9bd427 (RTL f926e83)
     - GDS, the same DEF and database as r30; SIGNOFF FAIL under the release bars: 30 checks pass, faults fails for want of disk space
     - +0.118 / +2.45 / +2.66 (sign-off, ss)
     - 0.000
     - 0.059 (sign-off)
     - 2,000 after repair
     - 0 (router and KLayout deck)
     - 1.2743e6 of cells (sign-off figure)

   * - release-1.4b, make release from a clean checkout of bb40560 (:doc:`release_1_4`)
     - 2026-12-26
     - bb40560 (RTL f926e83, base d5cb3f0)
     - GDS, the same DEF and database as r38; SIGNOFF PASS under the release bars (31 checks); own checks pass but for the insertion limit; views checked
     - +0.339 / +2.59 / +2.98 (sign-off, ss)
     - 0.000
     - 0.097 (sign-off)
     - 558 after repair (the base's route)
     - 0 (router and KLayout deck)
     - 1.2867e6 of cells (sign-off figure)

   * - r39 to r49, ECO trials of r28 to release 1.5's RTL: keep-out around the clock root net, chain positions of the new registers, a move of the root inverter (:doc:`rtl_repairs_1_5`)
     - 2026-12-26
     - working tree of 82e6f13 to 6e21b31 with the change of each trial
     - GDS; sign-off parasitics, slack and electrical and our clock report on all but r40 and r45
     - +0.339 / +2.55 to +2.60 / +2.98 (sign-off, ss)
     - 0.000
     - 0.093 to 0.098
     - 558 (the base's route)
     - 0 (router)
     - not read

   * - r50, the ECO of r28 to release 1.5's RTL (:doc:`rtl_repairs_1_5`)
     - 2026-12-26
     - 6e21b31 (RTL d12b6f0, base d5cb3f0)
     - GDS; sign-off parasitics, slack and electrical, our clock report, equivalence and reset path checks on build eco3; the whole sign-off is the release run below
     - +0.339 / +2.59 / +2.98 (sign-off, ss)
     - 0.000
     - 0.098
     - 558 after repair (the base's route)
     - 0 (router and KLayout deck)
     - 1.2870e6 of cells (sign-off figure)

   * - release-1.5, make release from a clean checkout of 9075e33 (:doc:`release_1_5`)
     - 2026-12-26
     - 9075e33 (RTL d12b6f0, base d5cb3f0)
     - GDS, the same DEF and database as r50; SIGNOFF PASS under the release bars (31 checks, twelve faults caught, record 20 of 20); own checks pass but for the insertion limit; views checked
     - +0.339 / +2.59 / +2.98 (sign-off, ss)
     - 0.000
     - 0.098 (sign-off)
     - 558 after repair (the base's route)
     - 0 (router and KLayout deck)
     - 1.2870e6 of cells (sign-off figure)

The scan shift simulation of the last layout's final netlist, through all eight chains, is
recorded in :doc:`scan_shift`.
