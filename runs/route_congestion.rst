Global route congestion beside the lane slices
==============================================

The first routing runs were made on the six-region netlist (66,246 cells as
synthesized). With the usual capacity adjustment of 0.25 on M2 to M7, the
global route ended with 112 tracks of overflow on 110 gcell edges, and the
routing stage stopped before detailed routing. Every overflowing edge lay
on the west side of a ``partial_q`` column of the lane slices, 43 of them at
x = 107 to 108 um beside lane 3 (next to the centre cluster) and 16 beside
lane 1, mostly on M2. A line of the congestion report::

  violation type: Horizontal congestion
  comment: capacity:14 usage:17 congestion:3
  bbox = (107.7300, 61.5600) - (108.3000, 62.1300) on Layer -

Cause
-----

A slice column holds one scan flop a row. The SDFH cells use most of their
M2 tracks for pins and internal wiring, so a column is a wall on M2, and
the adders that abut it reach their pins over M2 from the west. Long lane
nets that cross the band middle add to the same gcells. Lower adjustments
left 10 to 13 tracks on the same edges, a higher one on M2 and M3 as well,
and M1 for signals changed nothing. Keeping neighbours two sites off the
columns and building the tree without non-default rules did not help
either, and both were taken out again.

The detailed router closed the same design at an adjustment of 0.3 on M2,
0.15 on M3 and none above, with 7 tracks of overflow left, with no
violation (layout 2, the judgement skipped in a trial copy of the stage). The
adjustment only reserves room for pin access, which this router finds
itself.

Fix
---

No adjustment on M2 to M7. The global route then has no overflow, and the
detailed route has no violation. The columns remain the tightest place
(101% of what detailed routing can fill at x = 106 to 108 um), so a denser
lane band will show here first.

.. list-table::
   :header-rows: 1

   * - Layout
     - Adjustment
     - Overflow (tracks)
     - Router violations
   * - layout 1
     - 0.25 on M2 to M7
     - 112
     - not routed
   * - layout 2
     - 0.3 M2, 0.15 M3, 0 above
     - 7
     - 0
   * - layout 3
     - 0 on M2 to M7
     - 0
     - 0

The router's own log lines for layouts 1 and 3 are in the tool notes, section
"Layout stages after placement".
