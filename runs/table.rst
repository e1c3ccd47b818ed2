====
Runs
====

Every run is at the slow corner (SS, 0.63 V, 100 C) with both modes' constraints,
OCV and uncertainty, and with the scan flops in. WNS is the worst setup slack
over all clocks in both modes. Hold is the worst hold slack, with ideal clocks
up to run 008 and with the built trees at both corners from run 009. Overflow
counts global routing edges over their real capacity. DRC counts the router's
violations after detailed routing.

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
008   42,362    placement, early sign-off partial +131.4     0         -7.5       none     none  13,750
009   42,218    global route, timing not met      -282.3     -28,417   -103.0     0        none  14,513
010   42,315    detailed route, ECO and GDS       +23.3      0         +5.4       0        0     14,190
011   42,315    routed, taken back                0.0        0         -9.2       0        0     14,427
012   42,412    routed, 6:1 outline (try h)       not read   not read  not read      0        0     13,969
013   42,412    detailed route, extraction failed none       none      none       0        1,176 13,951
014   42,412    routed, ECO and GDS               +18.7      0         +0.2       0        0     13,959
015   42,412    whole sign-off passed, recorded   +18.8      0         +0.4       0        0     as 014
016   42,412    routed, FF hold missed            +68.2      0         -0.3       0        0     not read
017   42,412    routed, clk_half missed           +72.0      0         +0.0       0        0     not read
018   42,351    routed, port hold missed          -587       not read  -25.7      0        0     not read
019   42,351    routed, port hold missed          -587       not read  -25.7      0        0     not read
020   42,351    release run                       0.0        0         +1.2       0        0     13,784
021a  42,351    routed, FF hold missed            0.0        0         -4.0       0        0     13,784
021b  42,351    routed, hold repair mended        0.0        0         +6.6       0        0     13,784
021c  42,351    routed, margin 5 ps               0.0        0         +3.7       0        0     13,784
022   42,351    release run                       0.0        0         +3.7       0        0     13,784
023a  42,351    routed, clk_half skew missed      not read   not read  not read   0        0     not read
023b  42,351    tree stage, no change             none       none      none       none     none  as 023a
023c  42,351    routed, clock check passed        not read   not read  not read   0        0     not read
023d  42,351    routed, slack and clocks passed   +66.6      0         +3.7       0        0     13,784
023e  42,351    routed, not kept                  not read   not read  not read   0        0     not read
023f  42,351    routed, seed 2, clocks passed     not read   not read  not read   0        0     not read
024   42,351    release run                       +66.6      0         +3.7       0        0     13,784
025   42,797    window time-out ECO, routed       +15.7      0         +5.2       none     0     not read
026   42,797    release run of the ECO            +29.9      0         +3.8       none     0     not read
027   36,926    whole sign-off failed, recorded   +33.4      0         +2.6       0        0     13,468
028   36,855    whole sign-off passed, recorded   +50.5      0         +3.9       0        0     13,542
029   36,855    whole sign-off passed, recorded   +63.7      0         +3.0       0        0     13,403
030   36,855    whole sign-off passed, recorded   +62.8      0         +2.3       0        0     13,378
031   36,855    whole sign-off passed, recorded   +69.7      0         +3.0       0        0     13,261
032   36,940    sign-off passed, clocks missed    +68.5      0         +1.6       0        0     13,476
033   36,940    whole sign-off passed, recorded   +33.1      0         +2.8       0        0     13,506
===== ========= ================================= ========== ========= ========== ======== ===== ===========

Cells are those of the synthesized netlist, before the scan swap and repair.
Area is the placed design's cell and macro area, taps included.
