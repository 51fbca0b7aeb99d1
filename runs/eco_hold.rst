ECO on the routed layout
========================

The final layout of layout 6 met setup and hold, so no ECO was needed. The ECO
stage was run once on it to see it work, with its own targets of 10 ps of
setup and 12 ps of hold, above the 10 ps hold margin of the earlier stages.

From its summary::

  before_setup_wns_ps 32.7
  before_hold_wns_ps 8.3
  setup_wns_ps 32.5
  hold_wns_ps 12.2
  changed_cells 920
  rerouted_nets 1828
  router_violations 0

The stage kept every unchanged cell in place, removed the wires of the
nets whose pins changed or whose cells moved, and routed them again
incrementally. Hold repair added 859 buffers for 131 endpoints, and setup lost
0.2 ps. The new GDS was streamed, but the ECO
layout was not taken through sign-off, and the stage is not part of the
normal flow.
