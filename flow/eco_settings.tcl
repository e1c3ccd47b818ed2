# window time-out ECO on the routed base
# The base's cells and taps stand 28 um2 below the 65% limit, and the patch adds 58 um2 before
# its own repair. Area comes back first from hold cells that hold no longer needs. Where they
# give less than the target, cells that setup slack lets shrink give the rest, as long as
# 20 ps of setup slack remain.
set eco_hold_release 45.0
set eco_area_target 45.0
set eco_recover_margin 20.0
# The repair after the patch aims above the flow's zero: the routed wires of its nets read the
# read-back path into hs_rdata 3 ps worse than the estimate that the repair worked on.
set eco_setup_margin 10.0
