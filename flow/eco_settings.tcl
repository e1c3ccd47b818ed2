# window time-out ECO on the routed base
# The base's cells and taps stand 28 um2 below the 65% limit, and the patch adds 58 um2 before
# its own repair. Area comes back first from hold cells that hold no longer needs, then from
# cells that setup slack lets shrink, down to this margin.
set eco_hold_release 45.0
set eco_recover_margin 20.0
set eco_area_target 45.0
# The repair after the patch aims above the flow's zero: the routed wires of its nets read the
# read-back path into hs_rdata 3 ps worse than the estimate that the repair worked on.
set eco_setup_margin 10.0
