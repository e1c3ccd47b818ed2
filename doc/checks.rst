==============
Project checks
==============

The sign-off command does not measure the reset phase of the divided clocks,
unknown outputs after reset, the scan chains, the clock tree figures, the SLVT
share, the utilization, the activity of the accumulator macros and the enable
duties, or what reset leaves in flags that no port shows. The checks below
cover them. Each is a make target
(from ``tools/checks.mk``), writes its logs under ``build/checks``, and fails
when it cannot run: a missing file or tool, a crash, a time-out of 10 minutes,
an unreadable line or a missing pass line all count as failures. The
simulations run on cores 8 to 11 with 4 threads, beside the layout on cores 0
to 7.

Checks
======

====================== ================================================ ============================================= ==========================
Target                 Measures                                         Limit                                         Input
====================== ================================================ ============================================= ==========================
``reset-phase``        clk_sym edges from the end of the synchronized   42 edges to clk_half, 44 to clk_qtr and       synthesized netlist
                       request to the first clk_half and clk_qtr        count 3 after edge 61, identical for 16       (``RESET_NETLIST``)
                       rising edge after ``rst_half`` and ``rst_qtr``   pulses; every clk_qtr rise meets a clk_half
                       fall, and the divider count 61 edges after it    rise within 169 ps
``reset-phase-routed`` the same, with the routed delays at SS and at    44 edges to clk_half, 48 to clk_qtr, the      routed netlist and DEF
                       FF, the annotation and the timing checks         rest as above; the whole SDF applied; timing  (``ROUTED_NETLIST``,
                                                                        violations only on asynchronous stages        ``ROUTED_DEF``)
``four-state``         control outputs (``tap_data``, ``tap_load``,      known from 64 clk_sym cycles after the        RTL and synthesized
                       ``trim_clk``, ``trim_data``, ``ahb_hreadyout``,   power-up release and through each later       netlist
                       ``ahb_hresp``, ``ahb_hrdata``) in four states     reset alone                                   (``FOUR_STATE_NETLIST``)
``scan-shift``         a 48-bit pattern through each of the 16 chains    the pattern leaves after exactly the listed   routed netlist and the
                       in shift, on its own shift clock                  length, inverted for an odd length            tree stage's chain list
                                                                                                                       (``SCAN_NETLIST``,
                                                                                                                       ``SCAN_CHAINS``)
``clocks``             insertion delay per clock at the slow corner,     mean 380 ps within 19 ps; 60 ps; 120 ps       routed DEF, else the
                       skew within each clock and at every crossing                                                    latest with a clock tree
                       of clk_sym with clk_half or clk_qtr at both
                       corners, and the spread of the 16 stamp bits
``cells``              SLVT share of the standard cells in the netlist   28%; 65%, with a note above the planned 62%   placed netlist and DEF
                       and the DEF, spare cells left out, and cells,
                       taps, spare cells and macros over the core
``random-start``       the testbench's ``host`` run from random         no assertion fires and the run passes, for    RTL (``RANDOM_RTL``)
                       two-state values of every flop and memory of     each of 9 seeds (13 to 20 and 39)
                       the block, with every RTL assertion enabled.
                       Its power-up reset lasts 300 clk_sym cycles, and
                       the bench watches the trims, taps and
                       ``trim_clk`` through it
``activity``           reads and writes of each accumulator macro at    the counts that the read-modify-write rule    RTL (``ACTIVITY_RTL``)
                       its pins, and the enable duty of every register  gives for the bench's windows, resets and
                       group, on the testbench's ``workload`` run       bank reads, exactly; each duty within the
                                                                        rounding of the clock gating tables
``reset-state``        ``acc_rd_valid`` and ``window_filled`` after     0 on every such edge, and a reply at the      RTL (``RESET_STATE_RTL``)
                       every clk_half edge in reset, over 24 resets     last stage on the first edge of a reset for
                       that land on bank reads by the host and the      each reader and on both clk_qtr phases
                       solver
====================== ================================================ ============================================= ==========================

``make checks`` runs all of them but ``random-start``, and ``make test`` runs
all of them. On cores 8 to 11 ``random-start`` takes about 38 s, and
``make activity`` and ``make reset-state`` took 2.5 s and 0.8 s.

Reset phase
-----------

The bench drives the clocks at their real periods and gives ``rst_sym_n`` a
power-up reset and then 16 pulses. Each pulse starts and ends at a random
offset within a clk_sym period, and is shorter than a period, a few periods,
up to 40 periods or up to 400 periods long. The divided clocks are observed at
the bypass mux outputs (``u_clock_reset/u_half_mux.u_mux/Y`` and
``u_clock_reset/u_qtr_mux.u_mux/Y``), the request at the last stage of the
``rst_sym_n`` synchronizer and the divided resets at their local flops. A
netlist without the ``clock_reset`` module is read as the flat one of the
layout.

Edges are counted from the edge on which the synchronized request ends,
because the synchronizer takes the pin's release on either side of its clock
arrival. In zero-delay simulation the request ends on the third edge after the
release at the pin. With the routed delays it ends on the second edge for a
release early in the period and on the third otherwise, both at SS and at FF.
The expected counts are those of the specification's reset sequence, for a
zero-delay netlist in ``reset-phase`` and for the layout in
``reset-phase-routed``. The divider count is read half a clk_sym period after
its edge, because the divided clocks leave their muxes about 110 ps after the
edge at SS. A clk_qtr rise passes when a clk_half rise lies within a quarter
symbol period (169 ps) of it. clk_half taken from bit 0 puts the nearest one a
whole symbol period away.

Routed delays
~~~~~~~~~~~~~

``reset-phase-routed`` reads the routed netlist (``build/flow/final.v``) with
its fill, tap and decap cells, and an SDF for each corner that
``scripts/write_sdf.tcl`` writes from ``build/flow/final.def`` in an OpenROAD
session of its own. The session reads the kit's LEF and the Liberty of that
corner, sets the cut resistances that sign-off sets, extracts the routing with
the kit's RC rules, and reads the result back as a SPEF with '|' as its
divider, since the flat instance names hold '/'. It refuses a database with
unrouted nets or more than 1% of the drivers left without parasitics. The
functional constraints are read with all clocks propagated, so that every
clock pin has its real slew. The SDF and its log go to ``build/checks/routed``
and are written again whenever the DEF is newer.

The SS run takes the maximum values and the FF run the minimum values. The
cell models have a time precision of 10 ps. Rounded to it, the SDF moved the
SS clock arrival at the ``qtr_reset_local`` flop from 397 to 360 ps, which is
more than half the skew limit, so the simulation runs every module at 1 ps.
The timing checks of the cell models run and report without making any flop
unknown. A run fails when the simulator's annotation summary shows fewer cells
matched or entries applied than the SDF holds, or an empty delay field, or
when a timing check fires elsewhere than on:

* a stage on which a ``set_false_path -hold`` of the functional constraints
  ends, that is the first stage of every synchronizer and the clearing stages
  of the reset synchronizers;
* the plain last stage of the ``rst_sym_n`` synchronizer within a symbol
  period of an assertion at the pin. The assertion clears the stage before it
  at once, so it arrives at any instant, but the input then stays low for two
  more edges. The release must pass this stage without a violation.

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
falling-edge group counts as no stage. The tree stage orders each chain again
leaf by leaf, so the routed netlist and the tree stage's list go together;
the placed netlist's chains hold the same members in another order.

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

Activity
--------

The probe ``scripts/activity.sv`` holds the duty probe (see the Ancenis-TQM
verification, section "Enable duties"), and with it the testbench unchanged,
in the ``workload`` run. At the pins of each of the 16 accumulator macros it
counts the clk_half edges on which the read enable and the write enable are
high. The expected counts follow the rule of the specification (section
"Read-modify-write") from what the bench itself holds, never from the block:

=========================== ===================================================================
Figure                      Source
=========================== ===================================================================
kept samples of each bank   W for every window that the bench saw complete (``windows_done``),
                            with W from the reference model's configuration
solver bus reads            32 of macro 0 in each bank for every such window
host bus reads              every ACC_DATA read answered OKAY, at the ACC_ADDR last written,
                            from the bench's record of its transfers
sweeps                      every release of ``rst_sym_n`` and every window
=========================== ===================================================================

The windows count as kept samples only because every window of the
``workload`` run fills, which the run checks itself (KEPT is 3 x 2W and
TIMEOUTS 0). A macro passes when both of its counts are exactly as expected.
In the ``workload`` run (three windows of W = 1,024, the power-up reset, no
ACC_DATA read) every macro writes 12,800 words and reads 12,288, and the two
macros of tile 0 read 192 more for the solver's 96 bus reads of each.

``scripts/check_activity.py`` then reads the two duty tables of the
specification (section "Clock gating") and holds the duty of every group to
its figure within the rounding of three decimals, which it prints as a range
of enabled cycles. A group that gives a range holds each of its parts within
it, and one that gives a figure per part ("0.021 (tile 0), 0.001") holds its
parts in that order. The script names the probe rows of each group. A group
of the tables that it does not know, or a probe row missing from the log,
fails. It prints a line for each macro and for each part of a group, with the
expected and measured counts, and ends with ``ACTIVITY PASS`` or
``ACTIVITY FAIL``.

The probe reads tile 0 alone for the groups that every tile holds alike (hop,
products, read-modify-write stages), since all tiles see the same samples.
The read data of tiles 1 to 7 is enabled only in the 12 clk_half cycles of
the power-up reset, 0.0005 of the 23,047, so its figure of 0.001 lies on the
rounding edge. A longer ``workload`` run would round it to 0.000, and the
table must then follow the run.

Reset state
-----------

``scripts/reset_state.sv`` is a bench of its own around ``tqm``, with the
register map of the testbench's reference model. It powers the block up,
programs a window of one sample per bank and then asserts ``rst_sym_n`` for
40 ns 24 times:

* 16 times during an ACC_DATA read, 0 to 15 clk_sym periods after the read's
  request reaches the banks;
* 8 times during the solver's read pass after a window has filled, 40 to 47
  clk_sym periods after its first request reaches the banks.

After each reset it waits until ``HSTAT`` shows the core out of reset,
programs the window again and waits until the banks are idle. At the falling
clk_half edge after every rising edge that finds ``rst_half`` asserted,
``acc_rd_valid`` and ``window_filled`` must be 0 (see the specification,
section "Flags read inside the block").

A lost reset of ``acc_rd_valid`` shows only when the last stage of the read
reply (``reply_valid[3]``) is high on the first clk_half edge of the reset.
The log therefore gives, for the first edge of every reset, whether it was
also a clk_qtr edge, ``rst_qtr``, and the request and the four reply stages
as the edge found them. The check also fails unless a reply stood at the last
stage for at least one host read and one solver pass, once on a clk_qtr edge
and once between clk_qtr edges. On the RTL this held for 4 of the host reads
and all 8 solver passes, 6 on each phase. The run ends with
``RESET STATE PASS`` or ``RESET STATE FAIL``.

Cell classes
------------

``cells`` also counts the DEF's components by class, with their area: logic,
buffers (``BUF`` and the hold cells ``HB``), ties, spare cells, taps, macros
and fill. The spare cells are the instances named
``spare_<region>_<n>_<role>``, their own tie cells among them, which the
floorplan places for metal-only ECOs. Synthesis holds none, so the SLVT share
leaves them out of the netlist and the DEF and stays that of the synthesized
cells. They are RVT and would otherwise lower the share. The utilization
counts them with the other cells, and fill is not counted. The rules of the
spare cells themselves belong to the floorplan check (see the floorplan,
section "Checks").

Hand-off views
==============

``make handoff`` writes the views of the routed block into ``build/handoff``
from ``final.def``, ``final.v`` and ``final.gds`` in ``BUILD``, without
rebuilding them, and then runs ``make handoff-check``. The check
(``scripts/check_handoff.py``) fails on a missing, empty or unreadable view and
on any of these disagreements:

* the ports of both netlists, the LEF abstract and the eight timing models, by
  name, direction and width, against the port table of the interface;
* a logical cell that differs in count between the two netlists, or a tap,
  fill or decap cell left in the logical one;
* a LEF pin on another edge or layer than the floorplan's pin table and the
  interface give, or a supply pin off M8;
* a timing model whose library is not named after its file, whose area is not
  the LEF outline, or without VDD and VSS as supply pins;
* a standalone SDC whose first line does not name its mode and corner, or
  that holds a ``source`` command, a ``-reference_pin``, a pin, cell, net or
  library cell, a port that the model lacks, a clock that it does not create,
  or an input delay on an output;
* a clock of the block's pins that is missing or has another period, a clock
  of an inner pin that is defined, a generated clock that comes from another
  clock port or edges than in the block's constraints, or one without an early
  and a late source latency;
* an exception from the block's pins that is missing, or one that is neither
  the block's nor the multicycle path of the trims that the hand-off adds (see
  the integration notes, section "Standalone constraints");
* a functional standalone SDC whose sampler or trim delays differ from the
  figures that the constraints document's port table counts from the pin;
* a clock pin of the models that is no clock port of ``func``;
* a port whose budget differs between the model and the block (below);
* a SPEF of another design, without the ``|`` divider, or with other ports
  than the netlist;
* a GDS whose top cell is not ``tqm`` or whose extent leaves the outline by
  more than 0.1 um;
* a sampler view whose ports are not the block's south ports (``rst_smp_n``
  aside) with the opposite direction, or a sampler LEF pin that does not face
  the block pin of its name on the same layer.

Port budgets
------------

Each writing session records the worst setup and hold slack at every port
under the block's own constraints, on the routed netlist with the parasitics
of that corner and the tree built (``build/handoff/logs/ports_*.txt``). The
check then times each standalone SDC on its model alone, in a top that
instantiates the model with the same ports, with the late model and its min
library, in OpenSTA, and records the same two slacks. A port passes when
both are within 2 ps of the block's. The block's port delays count from the
register that sign-off picks nearest each clock's mean arrival, and the
standalone ones from the mean itself, and that register stands within 1 ps of
the mean at either edge. A port with a path on one side only fails, and the
checks without a path on either side (the reset pins' hold, scan ports held
by case analysis) are listed. A clock port or a port held constant must be so
on both sides. A timer that stops, does not finish, or prints an error or a
warning fails the mode and corner.

The shift sessions time ``scan_en``, which the block's own shift constraints
hold at 1, as the integration notes describe, and the block's side of the
comparison uses the same constraints.

On the layout of run 022 every port passed. The differences below are the
model's slack less the block's. The four sessions ran two at a time on cores
8 to 11 and took 852 s.

========== =========== ==================== ========== ==================
Model      Setup (ps)  Port                 Hold (ps)  Port
========== =========== ==================== ========== ==================
func, SS   -0.88       ``sym_data[101]``    -0.59      ``tap_data[12]``
func, FF   +0.10       ``ahb_haddr[6]``     -0.33      ``sym_data[101]``
shift, SS  -0.26       ``sym_data[0]``      +0.25      ``tap_data[114]``
shift, FF  +0.10       ``ahb_hwdata[22]``   -0.07      ``scan_out[3]``
========== =========== ==================== ========== ==================

``make handoff-cases`` applies the edits of each ``tests/cases/handoff_*.txt``
to a copy of ``build/handoff`` and fails unless the check refuses the copy
with the message on the case's first line. An edit replaces a match or adds a
number to it.

================================ ==================================================
Case                             Fault
================================ ==================================================
``handoff_renamed_pin``          the abstract names ``smp_valid`` differently
``handoff_moved_pin``            ``trim_clk`` leaves the abstract by the west edge
``handoff_narrow_bus``           the FF functional model's ``smp_time`` has 9 bits
``handoff_missing_clock_pin``    the SS shift SDC generates ``trim_clk`` from an
                                 inner pin
``handoff_missing_spef``         the FF parasitics are missing
``handoff_truncated_model``      the SS functional model ends inside its cell
``handoff_port_delay_off``       the SS functional SDC gives ``sym_data[5]`` 10 ps
                                 more outside the block
``handoff_spare_unfixed``        a spare gate of tile 3 is left free to move in
                                 the hand-off DEF
``handoff_sampler_budget_mean``  the FF functional SDC counts the sampler minimum
                                 from the mean clk_smp arrival at the registers
================================ ==================================================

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

==================================== ================== ==================================================
Case                                 Check              Fault
==================================== ================== ==================================================
``reset_phase_free_divider``         reset-phase        the divider hold is tied off
``reset_phase_half_from_bit0``       reset-phase        clk_half taken from bit 0, so clk_qtr rises on a
                                                        falling clk_half edge
``reset_routed_local_bypass``        reset-phase-routed both local divided reset flops take the
                                                        sequencer's next state past its own flops
``four_state_unknown_tap_load``      four-state         the ``tap_load`` flop takes an unknown input
``scan_shift_skipped_flops``         scan-shift         chain 5 skips its first two flops
``cells_over_utilization``           cells              two flops fill a two-row core
``cells_slvt_share``                 cells              three of four cells are SLVT
``clocks_delayed_stamp_bit``         clocks             four hold buffers ahead of the first stage of
                                                        rising-edge stamp bit 3
``clocks_delayed_tap_register``      clocks             four hold buffers ahead of the clock pin of tap
                                                        register bit 7
``random_start_armed_on_first_edge`` random-start       the bank's assertions arm after one edge of
                                                        ``rst_half``
``random_start_trims_kept_in_reset`` random-start       the sequencer holds the divider in reset whatever
                                                        the trims show
``gate_copies_enable_apart``         gate-copies        a copy of tile 0's product gate takes the enable
                                                        of another gate, in the routed netlist
``gate_copies_inverted_enable``     gate-copies        a copy takes its gate's enable through one
                                                        inverter (a small netlist of its own)
``activity_read_enable_stuck``       activity           the read enable of tile 1's bank 0 macro is held
                                                        at 1
``activity_read_data_gate_inverted`` activity           tile 3's read return gate opens on idle cycles in
                                                        place of reply cycles
``reset_state_reply_flag_kept``      reset-state        ``acc_rd_valid`` loses its reset
``reset_state_filled_set``           reset-state        reset sets ``window_filled``
==================================== ================== ==================================================

The equivalence cases stand in the tools' notes with the job that runs them.
``gate-copies`` is the merge that the equivalence job makes first: each clock
gate copy of the tree stage (``NAME_copyN``) goes into its gate where its
clock, enable and test enable come from the gate's nets through buffers and
pairs of inverters alone, and its registers move onto the gate's output. Anything else fails
with ``GATE COPIES FAIL`` and writes nothing.

The routed case shows what only the delays can. Without them the edit changes
nothing, because a divided clock rises a delta after clk_sym and the local
flop took the sequencer's new value on the shared edge already. It passes
``reset-phase`` with 42 and 44 edges. With the layout's delays each divided
reset now ends one divided period early, and ``reset-phase-routed`` refuses it
at SS with 42 and 44 edges against 44 and 48.

The last four cases are the mutants that sign-off's mutants check left alive
(see the Ancenis-TQM verification, section "Surviving mutants"). Sign-off
changed one instance in two of them, so these cases give ``bank_rmw`` a
parameter that only tile 1's bank 0 sets, and make the changed gate enable
depend on ``TILE``. In ``make checks-cases`` each was refused:

==================================== ============================================================
Case                                 Refused with
==================================== ============================================================
``activity_read_enable_stuck``       ``FAIL macro tile 1 bank 0: reads expected 12288 measured
                                     23046``, and the macro's read duty 1.000 against 0.533
``activity_read_data_gate_inverted`` ``FAIL group tile read data``, tile 3 enabled in 23,034
                                     cycles against 12 to 34 (0.001)
``reset_state_reply_flag_kept``      ``RESET STATE FAIL acc_rd_valid 1`` after the first edge of
                                     the 12 resets with a reply at the last stage, and unknown
                                     after the power-up reset
``reset_state_filled_set``           ``RESET STATE FAIL window_filled 1`` on all 444 clk_half
                                     edges in reset
==================================== ============================================================
