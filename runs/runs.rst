Runs
====

Layout runs, each on the netlist of its time. WNS and TNS are setup at the
slow corner (SS) and the worst hold is at the fast corner (FF), from the
flow's own reports at the stage reached, in ps. Overflow is in tracks of
the global route, and the DRC count is that of the detailed router. Area is
the utilization of the core by cells, taps and SRAMs. A dash marks a figure
that the run did not give.

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist
     - Stage reached
     - WNS
     - TNS
     - Worst hold
     - Overflow
     - DRC count
     - Area
   * - layout 1
     - six regions
     - global route, stopped
     - +25.0
     - 0
     - +1.8
     - 112
     - -
     - 61.9%
   * - layout 2
     - six regions
     - detailed route (trial copy)
     - +19.8
     - 0
     - +10.2
     - 7
     - 0
     - -
   * - layout 3
     - six regions
     - final
     - +29.5
     - 0
     - +8.3
     - 0
     - 0
     - -
   * - layout 4
     - four regions
     - final, layout sign-off failed
     - +32.5
     - 0
     - +6.9
     - 0
     - 0
     - 62.6%
   * - layout 5
     - four regions
     - final, layout sign-off passed
     - +24.9
     - 0
     - +9.5
     - 0
     - 0
     - 62.6%
   * - layout 6
     - four regions
     - final, layout sign-off passed
     - +32.7
     - 0
     - +8.3
     - 0
     - 0
     - 62.6%
   * - layout 7
     - four regions
     - ECO on layout 6
     - +32.5
     - 0
     - +12.2
     - -
     - 0
     - 63.1%
   * - layout 8
     - four regions, frozen RTL
     - final on the frozen outline, whole sign-off
     - +32.0
     - 0
     - +8.2
     - 0
     - 0
     - 62.6%
   * - layout 9
     - four regions, spare cells
     - final, release sign-off
     - +42.7
     - 0
     - +8.5
     - 0
     - 0
     - 63.7%
   * - layout 1200-1
     - four regions, spare cells, synthesized for 941 ps, at 833 ps
     - final, not signed off
     - +25.0
     - 0
     - +9.3
     - 0
     - 0
     - 66.4%
   * - layout 1200-2
     - four regions, spare cells, synthesized for 833 ps, at 833 ps
     - final, sign-off of the 1.2 GHz grade
     - +23.7
     - 0
     - +9.1
     - 0
     - 0
     - 66.0%
   * - layout dfe6-1
     - six regions (``dfe6``), one slice column a stack
     - global route, stopped
     - +27.3
     - 0
     - +9.9
     - 1
     - -
     - -
   * - layout dfe6-2
     - six regions, stacks split at 68
     - detailed route
     - +19.7
     - 0
     - +8.8
     - 0
     - 0
     - 62.2%
   * - layout dfe6-3
     - six regions, split and spaced stacks, middle SRAMs facing west
     - final, sign-off stopped
     - +36.7
     - 0
     - +9.4
     - 0
     - 0
     - 62.2%
   * - layout dfe6-4
     - six regions, split and spaced stacks, middle SRAMs facing opposite ways
     - final, sign-off of ``dfe6``
     - +33.5
     - 0
     - +9.2
     - 0
     - 0
     - 62.2%
   * - layout 10
     - four regions, leaf clock gates
     - final, release 1.3 sign-off
     - +34.6
     - 0
     - +8.8
     - 0
     - 0
     - 63.5%
   * - layout 1200-3
     - four regions, leaf clock gates, synthesized for 833 ps, at 833 ps
     - final, release 1.3 sign-off of the 1.2 GHz grade
     - +24.9
     - 0
     - +8.4
     - 0
     - 0
     - 66.5%
   * - layout dfe6-5
     - six regions, leaf clock gates
     - final, sign-off passed, PHY trial missed hold at eq by 3.1 ps
     - +44.3
     - 0
     - +8.2
     - 0
     - 0
     - 63.7%
   * - layout dfe6-6
     - six regions, leaf clock gates, eq inputs padded for hold
     - final, release 1.3 sign-off of ``dfe6``
     - +33.1
     - 0
     - +8.1
     - 0
     - 0
     - 63.7%
   * - layout 11
     - four regions, leaf clock gates; leaf gate clocks one level higher
     - global route, stopped
     - +16.6
     - 0
     - +9.6
     - 1
     - -
     - -
   * - layout 12
     - four regions, leaf clock gates; chains restitched after the tree
     - final
     - +28.7
     - 0
     - +10.4
     - 0
     - 0
     - 62.5%
   * - layout 13
     - as 12, hold margin 4 ps
     - global route, stopped
     - +18.4
     - 0
     - +8.5
     - 1
     - -
     - -
   * - layout 14
     - as 12, hold margin 4 ps, ends that miss it only
     - final, hold missed
     - +23.1
     - 0
     - -1.4
     - 0
     - 0
     - 62.0%
   * - layout 15
     - as 12, hold margin 10 ps, ends that miss it only
     - final
     - +34.6
     - 0
     - +4.8
     - 0
     - 0
     - 62.1%
   * - layout 16
     - as 15, hold buffers padded
     - global route, stopped
     - +15.3
     - 0
     - +9.9
     - 1
     - -
     - -
   * - layout 17
     - as 16, congested gcells spread
     - final, sign-off passed, PHY trial missed hold at scan_in by 2.5 ps
     - +29.3
     - 0
     - +7.8
     - 0
     - 0
     - 62.1%
   * - layout 1200-4
     - four regions at 833 ps; chains restitched after the tree
     - final
     - +23.5
     - 0
     - +10.3
     - 0
     - 0
     - 65.5%
   * - layout 1200-5
     - as 1200-4, hold margin 4 ps
     - global route, stopped
     - +17.6
     - 0
     - +8.9
     - 1
     - -
     - -
   * - layout 1200-6
     - as 1200-4, hold margin 4 ps, ends that miss it only
     - final, hold at 0.0
     - +27.9
     - 0
     - 0.0
     - 0
     - 0
     - 65.2%
   * - layout 1200-7
     - as 1200-4, hold margin 10 ps, ends that miss it only
     - global route, stopped
     - +17.0
     - 0
     - +9.0
     - 1
     - -
     - -
   * - layout 1200-8
     - as 1200-7, hold buffers padded (congested gcells spread, none found)
     - final, sign-off passed, PHY trial missed hold at eq and scan_in by up to 0.4 ps
     - +27.7
     - 0
     - +7.4
     - 0
     - 0
     - 65.3%
   * - layout dfe6-7
     - six regions; chains restitched after the tree
     - final
     - +23.1
     - 0
     - +7.4
     - 0
     - 0
     - 62.3%
   * - layout dfe6-8
     - as dfe6-7, hold margin 4 ps
     - final
     - +26.3
     - 0
     - +8.9
     - 0
     - 0
     - 62.3%
   * - layout dfe6-9
     - as dfe6-7, hold margin 4 ps, ends that miss it only
     - final
     - +30.9
     - 0
     - +1.5
     - 0
     - 0
     - 61.9%
   * - layout dfe6-10
     - as dfe6-7, hold margin 10 ps, ends that miss it only
     - final
     - +30.8
     - 0
     - +4.7
     - 0
     - 0
     - 61.9%
   * - layout dfe6-11
     - as dfe6-10, hold buffers padded (congested gcells spread, none found)
     - final, sign-off's equivalence failed (ring chain's end)
     - +24.9
     - 0
     - +6.3
     - 0
     - 0
     - 61.9%
   * - layout dfe6-12
     - as dfe6-11, ring chain's end joined through its own buffers only
     - final, equivalence proved, replaced by dfe6-13 before its sign-off ended
     - +24.9
     - 0
     - +4.0
     - 0
     - 0
     - 61.9%
   * - layout 18
     - as 17, input ports held 10 ps over the margin
     - final, release 1.4 sign-off of ``dfe``
     - +25.7
     - 0
     - +4.9
     - 0
     - 0
     - 62.1%
   * - layout 1200-9
     - as 1200-8, input ports held 10 ps over the margin
     - final, release 1.4 sign-off of ``dfe_1200``
     - +22.7
     - 0
     - +6.3
     - 0
     - 0
     - 65.2%
   * - layout dfe6-13
     - as dfe6-12, input ports held 10 ps over the margin
     - final, release 1.4 sign-off of ``dfe6``
     - +29.3
     - 0
     - +8.0
     - 0
     - 0
     - 62.0%
   * - layout 18-r1
     - revision 1 on layout 18, spare cells and metal alone
     - final, release 1.7 sign-off of ``dfe_eco1``
     - +23.6
     - 0
     - +5.6
     - 0
     - 0
     - 62.1%
   * - layout 1200-9-r1
     - revision 1 on layout 1200-9
     - final, release 1.7 sign-off of ``dfe_1200_eco1``
     - +19.1
     - 0
     - +6.5
     - 0
     - 0
     - 65.2%
   * - layout dfe6-13-r1
     - revision 1 on layout dfe6-13
     - final, release 1.7 sign-off of ``dfe6_eco1``
     - +26.6
     - 0
     - +5.1
     - 0
     - 0
     - 62.0%
   * - layout 1200-9-r1, clock branch trial
     - revision 1, new sinks joined to their clock leaf by a branch from the nearest old sink
     - scratch detailed route, stopped
     - -
     - -
     - -
     - 0
     - 23
     - 65.2%
   * - layout c-1
     - revision 1, patched copy (``dfe_c``), slice columns on every row
     - first global route after the tree, stopped
     - +39.4
     - 0
     - +10.0
     - 9
     - -
     - 73.6%
   * - layout c-2
     - revision 1, patched copy (``dfe_c``), columns of at most 34 on every other row
     - final, release 1.8 sign-off of ``dfe_c``
     - +30.4
     - 0
     - +6.6
     - 0
     - 0
     - 73.2%
   * - layout 19
     - mended RTL (fecd563), flow of layout 18
     - final, sign-off of ``dfe``
     - +21.1
     - 0
     - +7.6
     - 0
     - 0
     - 62.0%
   * - layout 19-r1
     - revision 1 on layout 19, spare cells and metal alone
     - final, sign-off of ``dfe_eco1``
     - +18.5
     - 0
     - +6.7
     - 0
     - 0
     - 62.0%
   * - layout 1200-10
     - mended RTL, flow of layout 1200-9
     - final, sign-off of ``dfe_1200``
     - +22.7
     - 0
     - +8.3
     - 0
     - 0
     - 65.0%
   * - layout 1200-10-r1
     - revision 1 on layout 1200-10
     - final, sign-off of ``dfe_1200_eco1``
     - +20.4
     - 0
     - +8.0
     - 0
     - 0
     - 65.0%
   * - layout dfe6-14
     - mended RTL, flow of layout dfe6-13
     - final; four-copy trial missed hold, replaced by dfe6-15 before its sign-off ended
     - +21.1
     - 0
     - +7.5
     - 0
     - 0
     - 61.5%
   * - layout dfe6-14-r1
     - revision 1 on layout dfe6-14
     - final, replaced with dfe6-14
     - +18.8
     - 0
     - +7.8
     - 0
     - 0
     - 61.5%
   * - layout dfe6-15
     - as dfe6-14, input ports held 10 ps more at FF
     - final, sign-off of ``dfe6``
     - +18.5
     - 0
     - +7.2
     - 0
     - 0
     - 61.5%
   * - layout dfe6-15-r1
     - revision 1 on layout dfe6-15
     - final, sign-off of ``dfe6_eco1``
     - +14.8
     - 0
     - +6.2
     - 0
     - 0
     - 61.5%
   * - layout c-3
     - mended RTL, patched copy (``dfe_c``), flow of layout c-2
     - final; sign-off passed but for the record, four-copy trial missed hold
     - +35.8
     - 0
     - +2.7
     - 0
     - 0
     - 73.0%
   * - layout c-4
     - as c-3, input ports held 15 ps more at FF
     - final, sign-off of ``dfe_c``
     - +25.3
     - 0
     - +7.4
     - 0
     - 0
     - 73.0%

Layouts 1 to 3 are described in the record of the global route congestion
beside the lane slices, layouts 4 to 6 in that of the layout sign-off, and
layout 7 in that of the ECO. The global-route figures of layouts 1 and 2 are
estimates on global routes, those from the final stage come from the
extracted layout.

Layout 6 went through the first whole sign-off run (``signoff_first.rst``),
and layout 8, the same flow with the outline frozen and the hold-channel
blockages of the straddling rows lifted, through the second one
(``signoff_second.rst``). ``signoff.csv`` is written by ``signoff run
--record`` from the second one.

Layout 9 is the layout of release 1.0: the same four-region netlist with
396 spare cells, the supply pins on M8 and a routing reserve of 25% on M2
and 20% on M3 (``route_congestion.rst``). A fresh clone built it from
commit 0183917 and it went through the release sign-off (``release.rst``).
The same inputs gave the same DEF in a working copy, checksum for checksum.

Layouts 1200-1 and 1200-2 are of the 1.2 GHz grade (core clock 833 ps), on
the frozen RTL, outline and flow of layout 9 (``grade_1200.rst``). Layout
1200-2, on the netlist synthesized for 833 ps, went through the grade's
sign-off, and its figures are under ``dfe_1200`` in ``signoff.csv``. Layout
9 came out of the same commits with its DEF and GDS unchanged.

Layouts dfe6-1 to dfe6-4 are of the six-region derivative ``dfe6`` on the
frozen RTL with its define, in its own frozen outline of 185.328 x
123.660 um (``dfe6.rst``). Layouts dfe6-1 and dfe6-2 tried the slice
columns (``route_congestion_dfe6.rst``); their figures are from the routing
stage, on global routes. Layout dfe6-4 went through the derivative's
sign-off, and its figures are under ``dfe6`` in ``signoff.csv``. Layouts 9
and 1200-2 came out of the same commits with their DEF and GDS unchanged.

Layouts 10, 1200-3 and dfe6-5 are the three macros with the leaf clock
gates of release 1.3 (``power.rst``), each on its frozen outline, floorplan
and flow. They lower standard-cell power at full load by 18 to 20%. A run of
the same flow with power recovery on the global routes changed no cell in
layout 10 and was not kept. Layout dfe6-5 passed sign-off, but its
four-copy trial missed hold at the eq pins by 3.1 ps, so the derivative's
flow pads its eq inputs for 15 ps more hold, which gave layout dfe6-6.
Layouts 10 and 1200-3 came out of that flow change with their DEF and GDS
unchanged.

Layouts 11 to 18, 1200-4 to 1200-9 and dfe6-7 to dfe6-13 are the cures of
release 1.4 for the hold buffers that the leaf gates brought
(``hold_scan.rst``), each from the release 1.3 placement of its macro. The
final layouts 18, 1200-9 and dfe6-13 have 1,330, 1,410 and 2,011 hold
buffers, against 4,003, 4,046 and 6,396 in release 1.3. Layouts 17 and
1200-8 passed sign-off, but their four-copy trials missed hold at the input
pins, which now keep 10 ps more hold than the registers. In layouts dfe6-7
to dfe6-11 the restitch joined the end of the ring chain to ``scan_out[8]``
through a functional inverter and rewired it, which sign-off's equivalence
check found on dfe6-11 (``request_addr_q[3]`` and ``cfg_addr_q[3]``); their
hold and timing figures stand, but they are not equivalent to the RTL. Two more runs of
layouts 13 and 1200-5 with three times the congestion iterations at the
judgement route stopped with the same one track of overflow and are not
tabled. Figures of the stopped runs are estimates on global routes, those of
the final ones come from the extracted layout.

Release 1.5 adds no layout. Its fresh clone rebuilt layouts 18, 1200-9
and dfe6-13 with final DEFs equal byte for byte to those of release 1.4
(``release.rst``), and the test hand-off runs on them are in
``test_handoff.rst``.

Release 1.6 adds no macro layout either. Its fresh clone rebuilt layouts
18, 1200-9 and dfe6-13 with final DEFs equal byte for byte to those of
release 1.4, and the four-copy trial tops, now with fill, passed sign-off's
layout and deck checks (``phy_trial.rst``, section Sign-off's layout and
deck checks). The trial tops are not macros of this design and have no row
in the table.

Release 1.7 adds revision 1 of each macro, made on layouts 18, 1200-9 and
dfe6-13 by the metal-only stage (``revision1.rst``). Its rows give the
stage's own final report; the router count is that of the scratch route of
the changed nets, and overflow that of its global route. The clock branch
trial left 23 markers, all between a clock leaf's held wiring and the
branch at the old sink's pin, and was not kept (``revision1.rst``).

Release 1.8 adds the compact derivative ``dfe_c`` on 85% of the die of
``dfe`` (``compact.rst``). Layout c-1 kept the slice columns of ``dfe`` and
was stopped at the first global route with 9 gcell edges over capacity
beside the columns; its figures are those of the tree stage. Layout c-2,
with the registers on every other row, routed with no overflow and no
marker and went through the sign-off of ``dfe_c``. The six released levels
came out of the same commits with their final DEFs unchanged.

Layouts 19, 1200-10, dfe6-14 and c-3 carry the ring reset and tracker
read-back mend (``ring_reset.rst``). Each was made from its macro's frozen
outline, floorplan and flow, with no setting changed, and revision 1 of the
three released macros was made on the new layouts by the same metal-only
stage, with 80, 79 and 74 nets routed again and no router marker. The
figures are those of the flow's final reports; sign-off's own figures are
in ``signoff.csv`` and ``release.rst``.

Layout c-3 passed every check of sign-off but the record (its wire length
and count of excepted endpoints had moved), with +4.6 ps of hold at FF, but
its four-copy trial missed hold at FF in func: -10.8 ps at ``scan_in`` and
-2.8 ps at the eq pins of copies 0 and 3 and -0.7 ps at those of copies 1
and 2, where layout c-2 had held +2.0 ps at ``scan_in`` with the same
lead. The trial clocks the tester from the
copy's earliest register, so the copy's own margin at its input ports is
all that it keeps there. Layout c-4 holds the input ports of ``dfe_c`` 15
ps more than ``dfe`` (``flow/settings_dfe_c.tcl``, ``port_hold_margin`` 35
ps), and its trial holds +6.7 ps at ``scan_in`` in func and +12.7 ps in
shift, with a top drop of 0.74% and 0.62%. In the same way the trial of
layout dfe6-14 missed hold at ``scan_in`` by 2.4 ps, and layout dfe6-15
holds the input ports of ``dfe6`` 10 ps more (``port_hold_margin`` 30 ps,
with the eq lead of 15 ps on top), which gave +6.0 ps at ``scan_in`` and a
top drop of 0.62% and 0.75%. Revision 1 on dfe6-15 routed 74 nets again
with no marker and took the same spare flops as on dfe6-14.
