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
