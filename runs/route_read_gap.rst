Read gaps and global route overflow
===================================

The placement of commit 8f8c155 overflowed by 19,661 in global route, with the tightest
gcells at 134% of what detailed routing can fill. Most of the overflow is horizontal and
lies in the read gaps of the pickup 1 column and of both estimator columns and at their
mouths. A column blocks met1 to met3 over its two macros, so the wires between the slices
can cross it only in the read gap (64.8 um) and in the strips south and north of it, on
met1 and met3 alone. The centre logic packs between the two estimator columns at the
target density, and every wire from it to the west (the filter outputs and active taps of
pickups 0 and 1, the ring request and readback, the west hop registers of u_comb) funnels
through the gap of the west estimator column.

Runs
----

Each run places one netlist with the slices held and routes it globally with the layer
adjustments of ``flow/route_layers.tcl`` (``make groute``). The gap is the distance
between the two macros of every column after snapping the top edges to the 6.9 um grid.
Setup repair is the placement step of the placement repair run record. The first four
runs place the netlist of commit 8f8c155, the next four that of commit 006bc9d, and the
last one that of commit 613f9a0, with the weights and multipliers of each pickup in u_sumw
held in that pickup's slice.

.. list-table::
   :header-rows: 1

   * - Gap (um)
     - Setup repair
     - Place density
     - Utilization
     - Overflow
     - Tightest gcell
     - Die above 100%
   * - 64.8
     - no
     - 0.55
     - 57%
     - 19,661
     - 134%
     - 2.1%
   * - 133.8
     - no
     - 0.55
     - 57%
     - 7,075
     - 115%
     - 1.0%
   * - 133.8
     - yes
     - 0.55
     - 60%
     - 8,812
     - 117%
     - 1.2%
   * - 202.8
     - yes
     - 0.55
     - 59%
     - 2,233
     - 107%
     - 0.3%
   * - 202.8
     - yes
     - 0.55
     - 60%
     - 4,838
     - 119%
     - 1.1%
   * - 202.8
     - yes
     - 0.45
     - 60%
     - 5,101
     - 112%
     - 0.6%
   * - 202.8
     - yes
     - 0.40
     - 60%
     - 4,858
     - 122%
     - 0.7%
   * - 161.4
     - yes
     - 0.55
     - 60%
     - 7,151
     - 119%
     - 1.2%
   * - 202.8
     - yes
     - 0.55
     - 61%
     - 3,482
     - 114%
     - 0.2%

Overflowing gcells by area:

.. list-table::
   :header-rows: 1

   * - Area
     - 64.8 um, 8f8c155
     - 133.8 um, 8f8c155
     - 202.8 um, 8f8c155
     - 202.8 um, 006bc9d
   * - read gaps
     - 2,230
     - 1,495
     - 337
     - 31
   * - west side channels
     - 628
     - 132
     - 155
     - 79
   * - east side channels
     - 1,061
     - 194
     - 192
     - 280
   * - strips south
     - 965
     - 301
     - 12
     - 337
   * - strips north
     - 944
     - 38
     - 103
     - 133
   * - logic between the columns
     - 2,102
     - 649
     - 877
     - 2,723

From the reports of the 202.8 um run on commit 006bc9d::

    met1            631764        301669           47.75%             6 /  0 / 1336
    met2            649322        377378           58.12%             0 /  6 / 2651
    met3            630629        290954           46.14%             1 /  0 / 654
    met4            432624        170919           39.51%             0 /  1 / 197
    Total          2344339       1140920           48.67%             7 /  7 / 4838

The tightest gcell, at (2152.8, 717.6) um, is filled to 119% of what detailed routing can
fill, and 1.1% of the die lies above 100%.

The met3 and met4 capacity is lower in the runs with the 202.8 um gap because the router
did not have to give up the capacity kept back for detailed routing.

Decision
--------

We widen the gap to 200 um (``FLOOR_SRAM_GAP``), which gives 202.8 um after snapping. The
strips are then about 100 um high, and they still hold full rows. A lower place density
only moved the overflow from the centre into the strips, so it stays at 0.55. The gap of
161.4 um was worse than both others, because the strips overflowed, so we did not look for
a best value between them. Note that two placements of the same floorplan differ by up to
a factor of two in overflow, so only the large steps above are meaningful.

On commit 613f9a0 the overflow is 3,482 (met1 1,485, met2 1,360, met3 556, met4 81),
with 1,136 overflowing gcells in the centre logic and 778 in the strips north of the
columns. The tightest gcell is filled to 114% and 0.2% of the die lies above 100%. This
run bars the two-stage buffers (see the placement repair run record); a run of the same
netlist with them gave 3,229. Holding the sum weights beside their delay lines takes the four pickup sums off
the columns, since only the weighted products now cross them.

What remains is in the centre logic at the east mouth of the west estimator column, where
the wires of pickups 0 and 1 and of the ring turn into the centre. The 85 active-tap bits
of each pickup filter, which only u_set reads, are a large part of it. A narrower readback
would need an RTL change.

What was not checked
--------------------

No detailed route was run, so there is no DRC count. The two density runs and the 161.4 um
run were placed once each. The placements of the 133.8 and 202.8 um runs on commit 8f8c155
were overwritten before they were timed, so only the runs on commits 006bc9d and 613f9a0
have slack figures (see the placement repair run record). Cells stand in the read gaps
despite their soft blockages (see the picture, ``place_read_gap.png``), and we did not find
out which step puts them there.
