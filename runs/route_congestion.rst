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

Reserve on the frozen design
----------------------------

The fix above left the router no reserve for pin access anywhere. We judged
the frozen four-region design (layout of the four-region netlist with the
spare cells and the M8 supply pins, clock tree database) again at its
first global route, by ``make congestion-map``, which routes the clock
tree database once at the given adjustments and draws the router's
overflow over a grey map of the demand in the route guides (M2 and M3,
counted over whole gcells, so the grey overstates the use), with the lane
slice slots in blue.

With 0.25 on every layer the route overflowed by 60 tracks on 50 gcell
edges. The edges lie on the slice columns again: the ``sample_delay_q``
column of lane 3 (x = 71 um), the ``partial_q`` columns of lanes 1 and 3
(x = 45 and 88 um) and the columns of lane 5. They are on M2 and on M4
and M6, where the reserve also takes tracks from the band-crossing lane
nets. With the reserve on the pin-access layers only, 0.25 on M2 and 0.2
on M3, the same database routes with no overflow, and the tightest area is
at 96% of what detailed routing can fill, beside the ``partial_q`` column of
lane 3 (x = 87 to 89 um). The four-region band has 6 um more height for
each lane's columns than the six-region one, which is what the columns
needed. No change to the columns was needed, and none was made.

.. image:: route_congestion_uniform.png
   :width: 48%
.. image:: route_congestion_reserve.png
   :width: 48%

Left: 0.25 on M2 to M7, 60 tracks over (red). Right: 0.25 on M2 and 0.2 on
M3, no overflow.

The routing stage now runs with 0.25 on M2, 0.2 on M3 and none above. On the
layout of the same inputs the first global route and the route after the
repair both had no overflow, and detailed routing ended with no violation:

.. list-table::
   :header-rows: 1

   * - Layout
     - Adjustment
     - Overflow, first / after repair
     - Router violations
     - Setup at global route (SS)
   * - layout 8 (signed off)
     - 0 on M2 to M7
     - 0 / 0
     - 0
     - +20.5 ps
   * - layout 9, trial
     - 0.25 on M2 to M7
     - 60 / not routed
     - not routed
     -
   * - layout 9
     - 0.25 on M2, 0.2 on M3, 0 above
     - 0 / 0
     - 0
     - +29.6 ps

The router's lines for layout 9::

  first global route: overflow 0
  [INFO GRT-9011] Tightest area (86.6, 49.0) (88.9, 51.3) um: 98% of what detailed routing can fill; 0.0% of the die is above 100%.
  global route: overflow 0 tracks, setup 29.6 ps, hold 9.6 ps
  detailed route: 0 violations
