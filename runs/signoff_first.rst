First whole sign-off run
========================

The whole ``signoff run signoff/dfe.toml`` ran on layout 6 (four regions,
``build/flow/6_final.def`` and ``.gds``), both modes, with 8 jobs, in
12 minutes. The verdict was SIGNOFF FAIL: 24 checks passed, and coverage,
mutants, drc, lvs and record failed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, worst mode and corner
     - +43.0 ps
   * - Hold slack, worst mode and corner
     - +8.1 ps
   * - Power at the workload (TT)
     - 29.3 mW
   * - Die, core
     - 15,735 um2, 14,648 um2
   * - Cell area
     - 7,681.8 um2
   * - Wire length
     - 277,930 um

Stream
------

drc and lvs both stopped at the same item::

    fail gds/cells: 95 cells differ between the GDS and the database:
      NAND3x2_ASAP7_75t_L is not drawn as in its library, ...
    fail rule/M4.S.2: 14 of 'Min. horizontal spacing between M4 : 40nm'
      at (18.83, 18.73) in dfe, ...

The stream script had asked the DEF reader to draw every cell from its LEF
as well as taking it from the kit's GDS, so the LEF pin and obstruction
shapes lay on top of each cell's drawn metal. The M4 spacing markers were
between such LEF shapes at the SRAM's pin edge. The reader now takes every
cell from the GDS and draws none from its LEF. A run of drc and lvs alone on
the new GDS of the same layout passed both (lvs 7 of 7, drc 3 of 3, with
29,430 markers in 13 rules that stock blocks also break, which are not
judged).

Bench quality
-------------

::

    fail lines: 87.736 % (at least 90), 651 of 742 covered
    fail branches: 82.663 % (at least 90), 267 of 323 covered
    fail all: 70 % (at least 85), 21 of 30 caught
    fail control: 65 % (at least 70), 13 of 20 caught

The survivors sit in the tracker's copy of the delays, single read-back
bits, the ring's reset synchronizer, and the region's move, retarget and
read scheduler logic. They are answered by sharper testbench runs, not by
changes to the design. Both stand in ``signoff/pending`` until then.

Record
------

``runs/signoff.csv`` did not exist yet. It is written with ``--record`` by
the first whole run after these fixes.
