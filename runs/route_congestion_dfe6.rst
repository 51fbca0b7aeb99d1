Slice columns of the six-region derivative
==========================================

At six regions each lane's ``partial_q`` column holds 102 scan flops
(six region sums of 17 bits) against 68 at four, and 612 region-sum nets
enter the lane band against 408. The routing reserve of 0.25 on M2 and 0.2
on M3 that both grades of ``dfe`` use was set on the four-region band, so
the derivative's slice layout was judged on its own congestion map and
global route before its outline was frozen.

Every layout below is of the six-region netlist (66,246 cells as
synthesized) in the outline that the freeze rule gives, 185.328 x 123.660 um,
with the shared reserve unchanged. The maps were drawn by ``make
congestion-map MACRO=dfe6 CONGESTION_NAME=...``, which routes the clock tree
database once; the overflow columns give that first route and the
routing stage's route after its repair.

One column
----------

With the four-region slice layout (one ``partial_q`` column of 102 rows
a lane) the first global route overflowed by one track on M2, and the route
after repair too, so the routing stage stopped::

  global route: overflow 1 tracks, setup 27.3 ps, hold 9.9 ps
  violation type: Horizontal congestion
    comment: capacity:19 usage:16 congestion:1
    bbox = (113.4300, 59.2800) - (114.0000, 59.8500) on Layer -

The tightest places were beside the lane columns in the band's middle rows
(98% of what detailed routing can fill at x = 98 to 100 um, lane 3), as in
the review of the plan. A scan flop a row leaves almost no M2 track inside
the column, and the adders that abut it reach their pins over M2.

Split and spaced columns
------------------------

``flow/slices.tcl`` now splits a stack of more than ``slice_column_limit``
registers into equal columns side by side, which the shared settings leave
off (0). The derivative sets it to 68, the four-region height, so each
``partial_q`` stack becomes the north tiles' half (regions 0 to 2) and the
south tiles' half (regions 3 to 5), and a lane has four columns. Split
alone, the first route still overflowed by 2 tracks at the new columns
(93% at x = 107 to 109 um), though the route after repair was clean.
With the registers on every other row as well (``slice_row_pitch`` 2),
the cells beside a column get the free rows' M2 tracks, and the first
route had no overflow. The tightest place moved off the columns, to the
west corner of the ring node's patch (86% at x = 82 to 84 um, y = 84 to
87 um).

.. list-table::
   :header-rows: 1

   * - Slice layout
     - Overflow, first / after repair (tracks)
     - Tightest place
     - Setup at placement / global route (SS)
     - Router violations
   * - one column, every row
     - 1 / 1
     - 98%, lane 3 columns
     - +31.6 / +27.3 ps
     - not routed
   * - split at 68, every row
     - 2 / 0
     - 93%, lane 3 columns
     - +37.9 / +19.7 ps
     - 0
   * - split at 68, every other row
     - 0 / 0
     - 86%, ring patch corner
     - +23.7 / +14.3 ps
     - 0

.. image:: route_congestion_dfe6_column.png
   :width: 32%
.. image:: route_congestion_dfe6_split.png
   :width: 32%
.. image:: route_congestion_dfe6_spaced.png
   :width: 32%

Left to right: one column, split, split and spaced. Red marks the router's
overflow, blue the slice slots, grey the demand in the route guides on M2
and M3. The right one is drawn from the committed settings; the other two
came from trial copies of ``flow/settings_dfe6.tcl`` (without the column
limit and row pitch, and without the row pitch), given to the same rule as
``FLOW_DERIVATIVE_SETTINGS`` with a scratch ``FLOW_DIR``. The first of them
was also before the outline was frozen, at the same derived size.

The derivative keeps the split and spaced columns and the shared reserve,
in ``flow/settings_dfe6.tcl``, and the outline was frozen after this run.
No shared setting moved the released layouts: after each change to the
shared flow scripts (the derivative's settings file, the column limit, the
middle SRAM and the ring pins around it) the final DEF and GDS of ``dfe``
and ``dfe_1200`` were rebuilt and compared with the released ones, and were
equal byte for byte. The place lost at placement (+23.7 against +37.9 ps)
is the taller column's longer wires, and the final stage still had +36.7 ps
at SS.
