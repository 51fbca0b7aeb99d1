Release 1.0
===========

Release 1.0 of the ``dfe`` macro is layout 9 of the runs table: the RTL
frozen at commit 34c8cd7 (``NUM_REGIONS`` = 4), the outline frozen with it
(153.36 x 102.6 um), 396 spare cells, the supply pins on M8 and a routing
reserve on M2 and M3. It was built from an empty ``build/`` in a fresh clone
of commit 5871eda, where ``make signoff`` rebuilt the layout to GDS, gave
SIGNOFF PASS and passed every own check, and ``signoff run signoff/dfe.toml
--release`` gave SIGNOFF PASS with nothing open. ``make release`` and ``make
phy-trial`` then passed in the same clone. ``runs/release.rst`` records the
runs.

Views
-----

``make release`` writes the views to ``build/handoff`` and reads each one
back. The hand-off section of ``doc/integration.rst`` gives the command and
the check of every view.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Read back by
   * - Layout
     - ``dfe.gds``
     - sign-off ``drc`` and ``lvs``, compared with the signed-off GDS
   * - Abstract
     - ``dfe.lef``
     - ``make check-handoff-lef``
   * - Timing models, SS and FF
     - ``dfe_slow.lib``, ``dfe_fast.lib``
     - ``make check-handoff-liberty``
   * - Netlist
     - ``dfe.v``
     - ``make check-handoff-netlist`` (equivalence with the RTL)
   * - Parasitics, SS and FF
     - ``dfe_slow.spef``, ``dfe_fast.spef``
     - compared with the flow's extraction
   * - Constraints, func and shift
     - ``dfe_func.sdc``, ``dfe_shift.sdc``
     - read into the Liberty check, every query matching
   * - Power, full load and idle at TT
     - ``dfe_power.rpt``
     - ``make check-handoff-power``
   * - Lane slices
     - ``slices.tcl``, ``slices.tsv``
     - ``make check-slices-routed`` on the layout
   * - Spare cells
     - ``dfe_spares.txt``
     - ``make check-spares`` (count against the flow settings)

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release run
   * - Setup at SS, func and shift
     - +57.4 ps, +192.3 ps
   * - Hold at FF, both modes
     - +8.9 ps
   * - Decisions delivered at 15 of 17
     - 5,626.1 per us
   * - Cells, synthesized and placed
     - 44,874 and 52,276 (396 spare cells)
   * - Die, utilization
     - 153.36 x 102.6 um (15,734.7 um2, aspect 1.495), 63.7%
   * - Global route overflow, router violations
     - 0 with 25% of M2 and 20% of M3 reserved, 0
   * - IR drop (estimate)
     - 0.57% VDD, 0.64% VSS
   * - Power in the sign-off workload (estimate)
     - 29.5 mW
   * - Idle against full load, standard cells, TT
     - 2.3%
   * - SLVT share, slices
     - 0.0%, 0.000 um of 918 registers
   * - Coverage, mutants
     - 99.5% of lines, 99.4% of branches; 30 of 30 and 20 of 20
   * - Clock skew and mean insertion at SS
     - 10.4 ps, 209.5 ps
   * - PHY trial
     - four copies placed, 0 overflow and 0 router violations, every class
       met at SS and FF, top drop 0.49% and 0.68% against its 1.0% share

Open items
----------

Nothing is listed in ``signoff/pending``. The following are known and
stated where they apply:

- Tracker moves to D - 1 at full rate leave the window buffer one read
  behind until a bubble. The equalizer port therefore has an interface rule
  (``eq_valid`` low at least once in every 128 cycles, design review R15).
  Beyond the rule the region test and the bench show wrong symbols; both
  keep these cases as listed misses (``runs/loop_sweep.rst``).
- Timing through the SRAMs, their power and the IR drop rest on the SRAM's
  typical-only view and on 3 mW per SRAM, so they are estimates.
- The DRC deck runs on 36 of the 176 windows of 10 um that sign-off draws.
- Equivalence is proved with ``scan_en`` at 0. The scan test shifts through
  every chain and does not capture.
- The reset pins pass the crossing check on their written reason.
- The clock-to-output arcs of the timing models carry no derate, so the top
  must apply the 5% cell derates (``doc/integration.rst``).
- With a core clock slower than about 1.7 ns a ring access can find the
  handshake busy and is dropped (``RING_STATUS.dropped``).
- The PHY placement trial ran no DRC or LVS on the top, and its top drop
  meets the top's 1.0% share only with bumps at a 50 um pitch or less.
- The testbench's own misses are listed in ``tb/README.rst``.
