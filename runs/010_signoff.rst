==========================================
010 sign-off: the first whole sign-off run
==========================================

The whole sign-off command was run twice on the routed block of run 010. The
first run read a copy of the flow's database. The second ran from a clean
clone of commit a938509, after ``.ci/run`` had rebuilt the block there, with
the GDS written by ``make gds`` in that clone; its figures below are the ones
that the README quotes.

The first run failed structure, crossings and routing besides clocks and
electrical:

.. code-block:: text

   FAIL  structure    4 of 6 items passed
           fail latch: 1 latches not listed under [[allow]] what = "latch": scan_lockup_1
           fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": ahb_htrans[0]
   FAIL  crossings    1 of 2 items passed
           fail unlisted/func: 478 crossings with no [[crossing]] entry
   FAIL  routing      4 of 8 items passed
           fail rules/Metal_Spacing/M4: 179 ... VDD and _0075_ at 248.446 2.676 um ...

The lockup latch and the unread ``ahb_htrans[0]`` were listed with their
reasons, and every crossing of the specification was entered with its scheme.
The routing markers lay between the macros' M4 supply stripes and the wires to
their pins: sign-off read the kit's abstracts, while the flow routes against
copies whose stripes stop 0.144 um short, so the configuration now names those
copies. In the second run all three pass.

.. code-block:: text

   PASS  crossings    10 of 10 items passed
   PASS  slack        39 of 39 items passed
   PASS  routing      5 of 5 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      20 of 20 items passed
   OPEN  electrical   6 of 13 items passed
           fail slew/func/SS: 43 pins over; worst u_clock_reset/u_smp_reset.clear_n[0]$_DFF_PN0_/SETN 4.536 ns (at most 0.32)
   OPEN  clocks       22 of 25 items passed
           fail tree/func: clk_sym: drives 2 registers with no tree between
           fail port_skew/shift/SS/clk_sym: 0.32064 ns (at most 0.25), u_clock_reset/sym_phase[0]$_DFF_P_/CLK at 0.02678, mean 0.3474
   PASS  lvs          7 of 7 items passed
   PASS  drc          3 of 3 items passed

====================================== ============== ==============
Figure                                 First run      Second run
====================================== ============== ==============
setup slack, worst (ps)                +8.7           +5.1
hold slack, worst (ps)                 +5.1           +4.8
static IR drop                         1.87%          2.22%
power, workload (mW)                   102.8          103.3
of which macros (mW)                   85.0           85.0
utilization                            60.4%          60.4%
router violations                      398            0
checks failed                          6              3 open
====================================== ============== ==============

The project's clock check reads the same database as sign-off. At SS the
mean insertion is 413 ps for clk_sym, 479 for clk_half and 464 for clk_qtr,
against 380 +/- 19, and the skew at the clk_sym to divided-clock crossings is
79 ps at SS and 64 at FF, against 60. The trees are padded to 380 ps on
estimated parasitics, and every routed tree lands later, the divided ones by
about 100 ps because their divider flop and bypass mux carry more load than
the estimate gives.

Not run: the record check, since no run has been recorded yet.
