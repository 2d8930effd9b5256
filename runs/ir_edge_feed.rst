IR drop with the straps fed at their ends
=========================================

The signed-off IR drop feeds every met5 strap along its whole length, since sign-off takes
a block's supply pins as ideal sources where no pads or bumps are given. That is not how the
chip can supply the block. The supply pins are the 45 VDD and 46 VSS straps on met5, the
kit's top metal, and they end 25 um inside the west and east edges of the outline, so a chip
grid cannot cross the block and can meet the straps only at those ends.

We ran sign-off's ir check on the final layout, a copy of the clean build of commit
3bf1cb3 (``build/final-copy``), with a configuration variant of its own,
``signoff/gesso_tcc_edge_feed.toml`` (in release 1.0, commit ab12cab; release 1.1 removed it,
since its main configuration takes the same strap-end feed, runs/grid_eco.rst). It includes ``signoff/gesso_tcc.toml`` with its
limits unchanged and adds ``[power]`` sources at both ends of every strap, 1 um in from the
end, 182 points in all. The points are written by ``scripts/integration_pins.py --feed``
from the final DEF of that build, and they are the same as those of the earlier layout of
record (build ct22, commit 0fb9c50), since the grid did not move::

    signoff run signoff/gesso_tcc_edge_feed.toml -D build=build/final-copy --only ir --out build/final-ir -j 6

The run took 11 minutes with the power check that it needs. From its report:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 650 s
           note: static, with ideal supplies: VDD at the 90 points of power.sources; VSS at the 92 points of power.sources
   drop/VDD   1.7247 % (at most 3), 31 mV at clk_dsp_column_1341 (2544.26, 312.8)
   drop/VSS   1.7326 % (at most 3), 31.2 mV at clk_dsp_column_1470 (2659.26, 429.76)

   Total power      : 2.96e-01 W
   Average IR drop  : 2.10e-02 V
   Worstcase IR drop: 3.12e-02 V

.. list-table::
   :header-rows: 1

   * - Feed
     - Run
     - VDD drop
     - VSS drop
     - Worst place
   * - every met5 strap along its length (as signed off)
     - whole sign-off run of the clean build of 3bf1cb3
     - 0.031% (0.56 mV)
     - 0.046% (0.83 mV)
     - u_dly_d2 SRAM (VDD), u_dly_s0 SRAM (VSS)
   * - both ends of every met5 strap only
     - this run
     - 1.72% (31.0 mV)
     - 1.73% (31.2 mV)
     - the middle of the length (x = 2,544 and 2,659 um)
   * - both ends of every met5 strap only, earlier layout
     - the same variant on ct22
     - 1.77% (31.9 mV)
     - 1.77% (31.8 mV)
     - x = 2,448 um

Both runs on the final layout take the same power, 295.6 mW at tt with the bench workload
in func_a and 5 mW for each SRAM (301.2 mW on ct22). The drop is now set by the straps
themselves: each carries its share of the current half the length of the block, and the
worst place lies near mid-length, as far as it can be from either end. Each rail stays
within the specification's 3%, but the two drops add for a cell, and the chip's own drop up
to the strap ends comes on top, since the limit is shared between the levels.

Current density
---------------

Sign-off does not judge current density, so ``scripts/ir_currents.py`` reads the segment
currents that the ir check writes (``ir/VDD.current.csv`` and ``ir/VSS.current.csv``) and
holds the single-cut via4 to 2.49 mA and the 1.6 um straps to the technology LEF's average
limits (at 90 C junction temperature):

.. code-block:: text

   /var/cache/gesso-release/flow/signoff/whole/ir/VDD.current.csv: 390523 segments
     via4 cuts 5565, over 2.49 mA: 0, worst 1.466 mA at (4284.37, 952.00)
   /var/cache/gesso-release/flow/signoff/whole/ir/VSS.current.csv: 391611 segments
     via4 cuts 5492, over 2.49 mA: 0, worst 1.025 mA at (4287.77, 965.60)
   PASS current
   build/final-ir/ir/VDD.current.csv: 390523 segments
     met5       worst 5.051 mA
     via4 cuts 5565, over 2.49 mA: 12, worst 4.701 mA at (210.63, 353.60)
   build/final-ir/ir/VSS.current.csv: 391657 segments
     met4       worst 6.261 mA
     via4 cuts 5492, over 2.49 mA: 8, worst 3.361 mA at (5042.77, 965.60)
   FAIL current

With the edge feed the metal stays within its limits (5.1 mA on a met5 strap against 16.3
mA, and 6.3 mA on the 1.74 um met4 side bar of an SRAM ring against 11.8 mA), but 20 via4
cuts carry up to 1.9 times their limit, as on ct22 (worst 4.770 and 3.413 mA there). All of
them join a strap to the met4 side bars of an SRAM ring in the four pickup columns (x = 207
to 211, 679, 962 to 966, 4,284 to 4,288, 4,571 and 5,039 to 5,043 um), where the ring
carries current along the length beside the strap. The whole sign-off run's feed leaves
every cut below 1.5 mA. The drop figures pass, so nothing in the layout was changed; the
via currents are a known weakness of the block's grid when it is fed at the strap ends.

Not checked
-----------

- A feed at one end of the straps only, and a feed at fewer straps than all of them, were
  not run. The figures above hold only if the chip meets every strap at both ends.
- The chip's own grid, its drop up to the strap ends and its pad positions are not known
  here, so the total drop at a cell of the block is not computed.
- The power rests on the typical-only SRAM view with 5 mW for each SRAM, and on activity
  without glitches, so both drops are estimates.
- The via limits are average-current limits; the check uses the average power of the
  workload at tt, not at ff or at a higher temperature.
