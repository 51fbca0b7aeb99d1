Layout sign-off: port buffers and the scan_en tree
==================================================

The first routed layout of the four-region netlist (layout 4) passed slack,
clocks, placement, routing, grid and macros, and failed the electrical
group::

  fail slew/func/SS: 52 pins over; worst g_region[2].u_region.accumulator_q[5][15]$_SDFF_PP0_/SE 0.3971 ns (at most 0.32)
  fail port_buffers: 69 ports meet logic with no buffer or pad between: eq_sample[0], eq_sample[10], ...

Cause
-----

``scan_en`` is held at 0 by case analysis in ``func`` and at 1 in
``shift``. The timer of the flow then gives its nets no slew at all (27 ps
reported at that SE pin), so neither repair nor the flow's own limit report
saw that a BUFx2 of the placement's ``scan_en`` tree drove 51 SE pins. With
the case analysis lifted the same pin read 405 ps at SS, against the
sign-off's 397 ps. The ports had no buffers because no stage inserted them.

Fix
---

The clock tree stage buffers every switching port (81 inputs, 91 outputs),
and both the tree and the routing stage repair slew and capacitance with
the ``scan_en`` case analysis lifted, then set it again. The final stage
reports the limits the same way, and counts the violations in its summary.

.. list-table::
   :header-rows: 1

   * - Figure
     - Layout 4
     - Layout 5
     - Layout 6
   * - Electrical group
     - 10 of 13 items
     - 13 of 13
     - 13 of 13
   * - Setup slack, SS (sign-off)
     - +43.6 ps
     - +34.0 ps
     - +43.0 ps
   * - Hold slack, FF (sign-off)
     - +6.5 ps
     - +8.9 ps
     - +8.1 ps
   * - Setup slack, SS (flow)
     - +32.5 ps
     - +24.9 ps
     - +32.7 ps
   * - Hold slack, FF (flow)
     - +6.9 ps
     - +9.5 ps
     - +8.3 ps

Layout 6 is layout 5 without the padding beside the slice columns, which had been
added against the congestion and was found not to act on it. It passed
all seven groups as well (clock skew 9.5 ps, latency 208 ps). Only the
groups slack, electrical, clocks, placement, routing, grid and macros were
run; drc, lvs, antenna, power and ir were not.
