====
Runs
====

Every run is at the slow corner (SS, 0.63 V, 100 C) with both modes' constraints,
OCV and uncertainty, and with the scan flops in. WNS is the worst setup slack
over all clocks in both modes, and hold is the worst hold slack with ideal
clocks. No run has reached the clock tree or routing yet, so overflow and DRC
are not measured.

===== ========= ================================= ========== ========= ========== ======== ===== ===========
Run   Cells     Stage reached                     WNS (ps)   TNS (ps)  Hold (ps)  Overflow DRC   Area (um2)
===== ========= ================================= ========== ========= ========== ======== ===== ===========
001   48,079    placement, stopped at stitching   none       none      none       none     none  none
002   43,835    placement                         -312.1     not read  -8.3       none     none  13,830
003   43,835    placement, check failed           +33.8      0         not read   none     none  not read
004   43,835    placement, check passed           +17.3      0         not read   none     none  not read
005   43,835    placement, check passed           +14.9      0         not read   none     none  not read
006   43,835    placement, check passed           +25.0      0         not read   none     none  13,899
007   42,362    placement, early sign-off failed  +105.1     0         -8.3       none     none  13,826
===== ========= ================================= ========== ========= ========== ======== ===== ===========

Cells are those of the synthesized netlist, before the scan swap and repair.
Area is the placed design's cell and macro area, taps included.
