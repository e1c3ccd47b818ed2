==============
Project checks
==============

The sign-off command does not measure the reset phase of the divided clocks,
unknown outputs after reset, the scan chains, the clock tree figures, the SLVT
share or the utilization. The checks below cover them. Each is a make target
(from ``tools/checks.mk``), writes its logs under ``build/checks``, and fails
when it cannot run: a missing file or tool, a crash, a time-out of 10 minutes,
an unreadable line or a missing pass line all count as failures. The
simulations run on cores 8 to 11 with 4 threads, beside the layout on cores 0
to 7.

Checks
======

================= ================================================ ============================================= ==========================
Target            Measures                                         Limit                                         Input
================= ================================================ ============================================= ==========================
``reset-phase``   clk_sym edges from the release of                45 edges to clk_half, 47 to clk_qtr and       synthesized netlist
                  ``rst_sym_n`` to the first clk_half and clk_qtr  count 3 on edge 64, identical for 16 pulses;  (``RESET_NETLIST``)
                  rising edge after ``rst_half`` and ``rst_qtr``   every clk_qtr rise meets a clk_half rise
                  fall, and the divider count 64 edges after the
                  release
``four-state``    control outputs (``tap_data``, ``tap_load``,      known from 64 clk_sym cycles after the        RTL and synthesized
                  ``trim_clk``, ``trim_data``, ``ahb_hreadyout``,   power-up release and through each later       netlist
                  ``ahb_hresp``, ``ahb_hrdata``) in four states     reset alone                                   (``FOUR_STATE_NETLIST``)
``scan-shift``    a 48-bit pattern through each of the 16 chains    the pattern leaves after exactly the listed   placed netlist and chain
                  in shift, on its own shift clock                  length, inverted for an odd length            list (``SCAN_NETLIST``,
                                                                                                                  ``SCAN_CHAINS``)
``clocks``        insertion delay per clock at the slow corner,     mean 380 ps within 19 ps; 60 ps; 120 ps       routed DEF, else the
                  skew within each clock and at every crossing                                                    latest with a clock tree
                  of clk_sym with clk_half or clk_qtr at both
                  corners, and the spread of the 16 stamp bits
``cells``         SLVT share of the standard cells in the netlist   28%; 65%, with a note above the planned 62%   placed netlist and DEF
                  and the DEF, and cells, taps and macros over
                  the core
``random-start``  the testbench's ``host`` run from random         no assertion fires and the run passes, for    RTL (``RANDOM_RTL``)
                  two-state values of every flop and memory of     each of 8 seeds (13 to 20)
                  the block, with every RTL assertion enabled
================= ================================================ ============================================= ==========================

``make checks`` runs the first five. ``make test`` also runs ``random-start``,
which takes about 10 s.

Reset phase
-----------

The bench drives the clocks at their real periods and gives ``rst_sym_n`` a
power-up reset and then 16 pulses. Each pulse starts and ends at a random
offset within a clk_sym period, and is shorter than a period, a few periods,
up to 40 periods or up to 400 periods long. The divided clocks are observed at
the bypass mux outputs (``u_clock_reset/u_half_mux.u_mux/Y`` and
``u_clock_reset/u_qtr_mux.u_mux/Y``) and the divided resets at their local
flops. A netlist without the ``clock_reset`` module is read as the flat one of
the layout.

The expected counts follow from the reset sequencer in the specification: the
request ends on the third clk_sym edge after the release, and the divided
resets are released 40 edges later on an edge into count 2. In zero-delay
simulation a divided clock rises a delta after clk_sym, so each local reset
flop takes the release on that same edge, and rst_half and rst_qtr fall on
edge 43. The layout adds one divided period to both counts and changes no
phase.

Four-state simulation
---------------------

All flops and memories start unknown. The three resets are asserted together
at power-up and released one after another, and each is later asserted alone
in mid-traffic (a 200 ns ``rst_sym_n``, a 50 ns ``rst_smp_n``, and a 0.5 ns and
a 40 ns ``rst_fab_n``). The sampler offers a sample every clk_smp cycle, the
symbol tap carries random symbols, and the host runs windows with RUN set and
reads registers that have reset values. The store and the accumulators are
not read, because they start unknown by design. The outputs are sampled every
50 ps.

Scan shift
----------

All three clock pins run at 5 ns with ``scan_mode`` and ``scan_en`` high and
the resets inactive. The pattern (a walking one, alternating bits, and bits
that no shift repeats) enters every chain at once, and each output is compared
for 48 cycles after the chain's length. The lockup latch ahead of the
falling-edge group counts as no stage.

Clock trees
-----------

The clock script (``scripts/check_clocks.tcl``) reads the DEF named by
``CLOCKS_DEF``. By default this is the routed one, and otherwise the latest
after the clock tree (``6_groute``, ``5_repair`` or ``5_cts``). Each corner is
measured in a session of its own with the slow (SS) or fast (FF) Liberty and
the functional constraints, because with both corners loaded a divided clock
takes the slow latency up to its divider at the fast corner too. The
parasitics come from the SPEF named by ``CLOCKS_SPEF`` when it exists
(``{corner}`` in the name stands for ``SS`` or ``FF``). Without one, they are
extracted from a routed database with the kit's RC rules, which are the same
at both corners, with the cut resistances that sign-off sets (the kit's RC
script gives a thousandth of them), written to a SPEF that names '|' as its
divider, and read back, or estimated from placement with the clock wires on M5
as in the flow. A SPEF is read with the hierarchy divider named in its header, and
the check fails when more than 1% of the drivers are left without parasitics.
Each session prints the database, its count of routed nets, the parasitics
that it used and its worst setup slack. A database with only part of its nets
routed is refused.

The session times the design as sign-off does, so its worst setup slack and
the clock path arrival at each register equal those of the sign-off timing on
the same database and parasitics. Where the kit holds two releases of a
library at a corner, only the first is read. The constraints are read with the tree marked as built, so that
the port delays count from the register nearest each clock's mean arrival and
not from the ideal edge. All clocks are propagated, with on-chip variation
and with the recovery, removal and clock gating checks enabled.

The registers of a clock are its edge-triggered flops and the macro clock pins
that it reaches. The divider flops are left out, because they hang on the
``clk_sym`` root by design and the divided clocks' arrivals include them. They
still count as launching registers at the crossings. A clock has a tree when
no net drives more than 64 of its register clock pins (the flow's clusters
hold 24). Without a tree on every clock, insertion delay and skew mean
nothing, so the figures are not measured and the check fails.

The arrival at a register is taken midway between its early and late arrival,
so that the 5% on-chip variation of the constraints cancels. It is counted
from the ideal edge at the clock port, so a divided clock includes the path
from ``clk_sym`` through the divider flop and the bypass mux. A falling-edge
register is counted from the falling edge.

=================== =========== ================================================== =====================
Figure              Corners     Definition                                          Limit
=================== =========== ================================================== =====================
insertion delay     slow        mean arrival over the registers of each clock       380 ps, within 19 ps
skew                slow, fast  latest minus earliest arrival within each clock     60 ps
crossing skew       slow, fast  capture minus launch arrival, for every endpoint    60 ps either way
                                that clk_sym, clk_half or clk_qtr captures from
                                another of them and every launching register in
                                its fan-in, both directions
stamp spread        slow, fast  latest minus earliest change point of the eight    120 ps
                                rising-edge bits, of the eight falling-edge bits,
                                and of all sixteen, as three figures
=================== =========== ================================================== =====================

The insertion delay matches the TX DSP's tree at 380 ps. The mean must lie
within 19 ps of it, which is the 5% on-chip variation that timing already
allows on each side of a 380 ps tree, so the symbol tap and the taps see no
clock offset at the TX DSP beyond what sign-off covers. The earliest and
latest registers are printed and judged through the skew. Crossing pairs
include the scan inputs, because static timing checks them in the functional
mode too.

The change point of a stamp bit is the arrival of its data at the first
synchronizer stage (``u_ingest/u_write.u_sync_stamp*.meta*``), counted from
the ``clk_sym`` edge that launches it, less the ``clk_smp`` arrival at that
stage. Rising and falling data are both counted. The stamp choice tolerates a
quarter symbol period (169 ps). The 49 ps between that and the limit cover
what the figure leaves out: the on-chip variation of the path sections that
the bits do not share, and the spread of setup time among the first stages.

Each session prints a table of the trees, the crossings and the stamp bits,
and one PASS or FAIL line per figure. The last line is ``CLOCKS PASS`` or
``CLOCKS FAIL``.

Bad cases
=========

``make checks-cases`` runs each check on the bad inputs in ``tests/cases`` and
fails unless each one fails with the message on its first line. A netlist case
lists pin edits, which ``scripts/patch_netlist.py`` applies to a copy of the
netlist in ``build/checks/cases``. An edit that finds no instance or pin stops
the case, so a case that no longer fits the netlist fails. A clock case is a
script that edits the database after the check reads it (``CLOCKS_EDIT``). An
RTL case names a file and pairs of text to replace, which
``scripts/edit_rtl.py`` applies to a copy in ``build/checks/cases``. Text that
is not found exactly once stops the case.

==================================== ============ ==================================================
Case                                 Check        Fault
==================================== ============ ==================================================
``reset_phase_free_divider``         reset-phase  the divider hold is tied off
``reset_phase_half_from_bit0``       reset-phase  clk_half taken from bit 0, so clk_qtr rises on a
                                                  falling clk_half edge
``four_state_unknown_tap_load``      four-state   the ``tap_load`` flop takes an unknown input
``scan_shift_skipped_flops``         scan-shift   chain 5 skips its first two flops
``cells_over_utilization``           cells        two flops fill a two-row core
``cells_slvt_share``                 cells        three of four cells are SLVT
``clocks_delayed_stamp_bit``         clocks       four hold buffers ahead of the first stage of
                                                  rising-edge stamp bit 3
``random_start_armed_on_first_edge`` random-start the bank's assertions arm after one edge of
                                                  ``rst_half``
==================================== ============ ==================================================
