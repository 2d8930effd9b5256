Runs
====

Every run is the whole block at full size. Setup slack is at ss with 5% derate, hold at
ff, both with ideal clocks and placement parasitics until a clock tree is built. WNS is
given as func_a / func_b / shift, and TNS for func_a. Overflow is the global router's
total on met1 to met4. Area is the placed design area with the SRAMs.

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
