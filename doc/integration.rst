Integration notes
=================

The PHY top places four copies of the ``dfe`` macro, one per port. Each copy
is a hard macro with its own LEF, Liberty (slow and fast), GDS, netlist and
SPEF, all built by ``make handoff``. The copies are identical: the register
ring addresses them by hop count, so they need no strap pins.

Placement
---------

- The equalizer of the port sits to the west of its copy (``eq_*`` pins on
  the west edge) and the decoder to the east (``dec_*`` on the east edge).
- ``ring_in_*`` pins lie on the west half of the north edge and
  ``ring_out_*`` on the east half. Copies placed side by side in one row
  chain with short hops from one copy's ``ring_out_*`` to the next copy's
  ``ring_in_*``. Hop count 0 addresses the first copy after the host.
- ``core_clk`` enters at the middle of the south edge. The macro balances
  its own tree from that pin; the top needs to balance only the pin
  arrivals of the four copies.
- The supply pins are the macro's horizontal M8 straps (1.6 um wide, 10.8 um
  apart for each net). M9 is free over the macro: the top's vertical M9
  straps cross it and join the M8 pins through via arrays. The macro
  obstructs M1 to M8, so the top routes nothing but its M9 straps over it.

Timing budgets
--------------

The macro is signed off with the budgets below, counted from the mean clock
arrival at its port registers. The top must keep its own paths inside the
rest of the cycle.

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget inside the macro
     - Left to the top
   * - ``eq_*``
     - 566 ps after a 375 ps input delay
     - 375 ps from the equalizer's register
   * - ``dec_*``
     - 516 ps before a 425 ps output delay
     - 425 ps to the decoder's register
   * - ``ring_in_*``, ``ring_out_*``
     - 5 ns each way at 100 MHz
     - 5 ns each way

Static IR drop is budgeted at 2% of the supply inside the macro. The top's
own drop adds to it, so the top's grid must keep its share below the chip's
total budget less these 2%.

Resets and test
---------------

``core_rst_n`` and ``ring_rst_n`` are synchronized inside the macro. Their
minimum lengths are given in the specification. ``scan_en`` holds every
clock gate open; the nine chains have their own ``scan_in`` and
``scan_out`` pins on the south edge, eight on ``core_clk`` and one on
``ring_clk``.

Hand-off
--------

``make release`` writes the views below to ``build/handoff`` and reads each
one back with ``make check-handoff``. ``make check-handoff-cases`` gives every
check copies of the views that each break one of its rules, and all of them
are refused. The figures come from layout 8, routed on 2026-12-23 at 05:56
UTC with the flow scripts of commit fe92563, whose views were written and
read back on 2026-12-23. ``dfe_views.txt`` in the folder records the layout
date, the commit at writing and a checksum of each view.

.. list-table::
   :header-rows: 1

   * - View
     - Written by
     - Read back by
   * - ``dfe.gds``
     - ``make final``, copied by ``make handoff``
     - sign-off ``drc`` and ``lvs`` on the original, ``make
       check-handoff-files`` compares the copy
   * - ``dfe.lef``
     - ``make handoff``, every layer in use blocked over the die
     - ``make check-handoff-lef``: size against the die of the DEF, pins and
       shapes against the DEF, each signal pin on its edge and layer, supply
       pins on the layer of the grid script, M1 to M7 closed except within
       0.2 um of a pin
   * - ``dfe_slow.lib``, ``dfe_fast.lib``
     - ``make handoff``, one session a corner
     - ``make check-handoff-liberty``: pins and arcs, area against the die,
       pin capacitance, setup, hold and clock-to-output against the block's
       own timing at that corner
   * - ``dfe.v``
     - ``make handoff``
     - ``make check-handoff-netlist``: equivalence with the RTL, ``scan_en``
       at 0
   * - ``dfe_slow.spef``, ``dfe_fast.spef``
     - ``make final``, copied by ``make handoff``
     - ``make check-handoff-files`` compares, and the Liberty check times the
       block with them
   * - ``dfe_func.sdc``, ``dfe_shift.sdc``
     - ``make handoff``, both corners loaded
     - read into a mode each by the Liberty check, which stops on a query
       that matches nothing. Their content is not compared.
   * - ``dfe_power.rpt``
     - ``make handoff-power``
     - ``make check-handoff-power``: every group and branch present, groups
       and branches add up, ratio recomputed
   * - ``slices.tcl``, ``slices.tsv``
     - ``make place``, copied by ``make release``
     - not read back. ``make check-slices-routed`` holds the routed layout
       to the same slots.
   * - ``dfe_views.sdc`` (the constraints of the models)
     - ``make handoff``
     - not read back
   * - ``dfe_power_full.json``, ``dfe_power_idle.json``
     - ``make check-idle-power``, copied by ``make release``
     - not read back

ASAP7 has one set of extraction rules with a single density model, and the
sign-off command's own extraction of layout 8 gave the same file for SS, TT
and FF. Both SPEF files are therefore copies of the one extraction of the
final stage. That extraction differs from the sign-off's by a few percent on
the port nets (``dec_valid``: 0.705 fF and 151.7 ohm against 0.639 fF and
153.4 ohm).

The timing models describe the functional mode and are written from the
constraints without their driving cells. A model written with them came out
the same byte for byte, so the router does not count the port driver into
the arcs. The top must apply the following:

- The setup and hold tables include the 5% derates of the constraints, but
  the clock-to-output arcs carry none. The top must derate the macro's arcs
  by the cell derates of the constraints (1.05 late, 0.95 early). Without
  them, 728 of the 1,360 compared values at SS missed by up to 20.3 ps.
- The models carry no clock uncertainty.
- ``scan_en`` has no arc, since case analysis holds it in both modes. The
  reset pins have a setup arc only, since their hold is false.

The Liberty check times every data port in the routed database with the SPEF
of its corner, with no uncertainty, at slews of 20 and 80 ps and external
loads of 0 and 4 fF. It compares 1,360 values of the ``eq_``, ``dec_``,
``ring_in_``, ``ring_out_`` and scan ports at each corner. A value may differ
by 2 ps or 1%, whichever is larger. The tables are rounded to 0.01 ps and
the load axis is interpolated between 2.88 and 23.04 fF, and 2 ps is a
quarter of the 8 ps hold uncertainty of the constraints. On layout 8
the largest difference was 0.69 ps at SS and 0.25 ps at FF, and every pin
capacitance was within 0.01 fF of its net in the layout.

The LEF check reads the supply layer from the grid script of the checkout
(``HANDOFF_PDN``), so a LEF must be checked with the script that built its
layout. An abstract written with the router's default bloat instead of
blocked layers left 1,266 to 10,291 um2 open on each layer from M1 to M7 and
was refused.

The hand-off netlist holds the fill and tap cells. The equivalence check
drops them (190,208 instances) and proved the rest equal to the RTL in about
20 s. At TT the standard cells draw 29.515 mW at full load and 0.681 mW idle,
2.31%. The SRAMs add 12.013 mW and 0.516 mW, which are estimates.
