=========================
Ancenis-TQM verification
=========================

The top-level testbench ``tqm_tb`` (``tb/tqm_tb.sv``) drives the block only
through its ports. It sends random PAM4 symbols on ``sym_data``, feeds the
sampler port from a behavioural model of the front end, programs the block
over AHB-Lite and compares what it reads back with a reference model written
from the Ancenis-TQM specification. It never looks inside ``dut``. Each run
ends with the line ``BENCH PASS``, or prints ``BENCH FAIL`` with the reason and
stops on ``$error``.

Bench
=====

===================== ==================================== ===============================================================
Part                  File                                 Function
===================== ==================================== ===============================================================
clocks and resets     ``tb/tqm_tb.sv``                     clk_sym from ``+period_ns``, clk_fab at 2 ns, the three resets
symbol source         ``tb/tqm_tb.sv``                     72 random symbols a cycle, recorded by cycle in the model
sampler front end     ``views/sampler/sampler_model.sv``   clk_smp, ``smp_valid``, ``smp_data`` and ``smp_time``
AHB-Lite master       ``tb/tqm_tb.sv``                     one transfer at a time, checks the two-cycle ERROR response
pipelined master      ``tb/tqm_tb.sv``                     a transfer on every clk_fab edge, with the wait states of each
                                                           (``host`` and ``fabric_reset``)
multi-slave fabric    ``tb/tqm_tb.sv``                     ``fabric_reset`` only: a second slave with wait states and the
                                                           ``ahb_hready`` multiplexer
reference model       ``tb/tqm_model.sv``                  package ``tqm_model``, class ``reference``
output monitors       ``tb/tqm_tb.sv``                     ``tap_data``, ``tap_load``, ``trim_data`` and ``trim_clk``,
                                                           also through every ``rst_sym_n``
response monitor      ``tb/tqm_tb.sv``                     zero-wait OKAY for IDLE, BUSY, ID and HSTAT
watchdog              ``tb/tqm_tb.sv``                     80 us of simulated time, 60 us for the workload, 120 us for
                                                           stamps, 200 us for fabric_reset, 900 us for timeout
===================== ==================================== ===============================================================

The time step is 1 ps, so a clk_sym half period of 338.8 ps runs as 339 ps and
clk_sym as 678 ps. The checks and the figures therefore take every period from
the clocks as they are driven, not from ``+period_ns``. The clk_half period is
twice the mean clk_sym period from the first edge of the run to the last, and
the sampler model times its own clk_smp edges.

Every run starts with all three resets asserted, releases them, polls
``HSTAT`` until the core has left reset and ``STATUS`` until the banks are
idle. ``rst_sym_n`` is released after 52 clk_sym cycles, and after 300 in the
``host`` run. The monitors of output changes are armed only then, so nothing
is judged before reset has acted. The reset and response monitors run from the
start, with bounds that hold from any start state. The bench sets every
variable of its own in its initial block, and the runs pass when the block's
flops and memories start from random values, as they do in the gate-level runs.

Output monitors
---------------

The monitors run in every run. ``tap_data`` may change only on a clk_sym edge
that also raises ``trim_clk`` (the forwarded clk_qtr), with ``tap_load`` high
for exactly that symbol cycle. A change of ``tap_data`` without ``tap_load`` is
allowed only to zero while ``rst_sym_n`` acts. ``trim_data`` may change only on
a rising edge of ``trim_clk``, so it is stable for a whole period before each
edge on which the front end captures it.

Through every ``rst_sym_n``, power-up included, the outputs are judged on each
clk_sym edge, counted from the assertion or from the release:

===================== ================== ========================= ==========================================
Output                Value              From                      Until
===================== ================== ========================= ==========================================
``tap_data``,         zero, low          edge 4 of the reset       edge 40 after the release
``tap_load``
``trim_data``         0x80 in each trim  edge 12 of the reset      edge 40 after the release
``trim_clk``          low, no rising     edge 18 of the reset      edge 16 after the release, and risen again
                      edge                                         by edge 23
===================== ================== ========================= ==========================================

The bounds hold at power-up, where the ``rst_sym_n`` synchronizer starts from
any state and can take one edge more than in a reset from running. The request
is then asserted by edge 2 and the divided resets by edge 3. ``rst_qtr`` is
taken on the next clk_qtr edge and the trim register loads 0x80 on the one
after, by edge 11, within the twelve cycles for which the divider runs after
the request (specification, "Symbol domain and divided domains"). ``trim_clk``
stops within 16 cycles and restarts 16 cycles after the request ends, which is
2 or 3 edges after the release. A four-state simulation starts the divider
unknown, and the trims and ``trim_clk`` then stay unknown until the first
restart, so unknown values pass in the power-up reset alone. The runs in two
states, from zeros or from random values, judge every value.

The response monitor holds the host to the zero-wait OKAY that the AMBA 3
AHB-Lite Protocol Specification ("Transfer types") asks for an IDLE or BUSY
transfer and the interface ("Transfers") gives for ID and HSTAT. When an
address phase to the block ends with IDLE or BUSY, or as a word access of ID or
HSTAT, ``ahb_hreadyout`` must be high and ``ahb_hresp`` low on the next edge.
The handling of ``rst_fab_n`` is left out. It lasts from the fall of the pin to
the first clk_fab edge, from the seventh after the release on, that finds
``ahb_hreadyout`` or ``ahb_hresp`` high, and covers a data phase that the fall
cuts. An address phase that ends in the closing ERROR is judged.

Sampler model
=============

The model builds the driver output from the symbols on ``sym_data``. Symbol n
of cycle c is launched at the clk_sym edge of that cycle plus the line latency,
n UI and the skew of its phase (n mod 4), and is scaled by the gain of its
phase. Each level ramps linearly from the previous one over 3 ps, and the
skews must stay below one UI less that rise time. A sample is the output at
the sample instant times 200 codes per level, plus up to 8 codes of noise.

One sample is taken per clk_smp period. The period is set in picoseconds or in
UI of the simulated clk_sym, so that exactly 340 UI, 340 UI with an offset in
ppm, or 3.2 ns can be run. A queue can also give each sample its own period, or
place its clk_smp edge at an offset in picoseconds from a clk_sym rising edge.
Outputs change 0.2 ns after the edge, the least input delay of the port.

========================= ==================================================================
Setting                   Meaning
========================= ==================================================================
``set_interval_ps``       sampler period in picoseconds (3200 after power-up)
``set_interval_ui``       sampler period in UI of the measured clk_sym period
``set_phase``             gain and skew (ps) of one launch phase
``set_latency``           line latency in cycles and UI (4 cycles after power-up)
``set_change_code``       the change code f0 that the block is programmed with
``offer``, ``set_stream`` offer a number of samples, or one every period
``queue_interval``        one sample, valid or not, and the period to the next one
``queue_offset``          one sample, and the offset of the next one from a clk_sym edge
``measure_start``         restarts the mean clk_smp period that ``measured_interval`` returns
========================= ==================================================================

Change code and line delay
--------------------------

The change code and the line delay are derived from the model's timing and
are not calibrated through the OCTANT counters. The ingest registers a sample
two clk_smp edges after the edge on which the first synchronizer stage
captured its stamps. The model places the sample instant a fixed delay after
that capture edge, f0 x T/1024 - 0.5 ps for a clk_sym period T. ``stamp0``
then changes between fine codes f0 - 1 and f0, and ``stamp1`` at f0 + 512,
exactly when both clocks have edges on whole picoseconds, so STAMP is set to
f0. The bench programs LINE_DELAY with the model's latency, in whole cycles and
eighths of a UI.

The model also reports, for every sample, the clk_sym cycle that holds its
instant. The reference model takes that cycle and the fine code as the
sample's true time.

Reference model
===============

The class ``reference`` holds the configuration as programmed, the symbols
sent (1,024 cycles), both banks with their bin counts, the statistics that it
can predict and a copy of the solver store. It implements:

* the symbol levels of the TX DSP's Gray code;
* both stamps of a sample in cycle k at fine code f, the choice of the stamp
  whose change is further from f, and the corrected cycle;
* u, the line delay with its borrow, n and e;
* the outcome of each popped sample, with decimation at LANES below 32, the
  bank order and the end of the window after the W-th sample of bank 1;
* the window time-out: whether a window whose W-th bank 1 sample reaches
  stage 4 in a given open cycle fills or times out first, the sums that a
  timed-out window keeps, STATUS timed out, TIMEOUTS, and the cycles that each
  time-out adds to OPEN_CYCLES, also when T is written into the open window;
* the 155 clk_half cycles from a time-out under RUN to the next window, as the
  open cycle in that window of a sample whose cycle in the window before is
  known;
* the window of 32 symbols, both products per lag, the accumulator address map
  and 32-bit wrap, and the bin counts per bank;
* the OCTANT counts;
* the solver bit for bit: profile, errors, flag, the update with its step and
  bounds, the result word, and the trims and taps loaded from the parameters.

The bench keeps the model's configuration equal to the block's by writing both
in one task.

Windows with known samples
--------------------------

The cycle on which a window opens is not fixed by the specification, so every
window that is compared with the model is run the same way. The sampler is
held quiet, START is written, ``STATUS`` is polled until the window is open,
and exactly the 2W samples that the window keeps are offered. The bench then
waits until the window count has moved, the banks are idle and the solver is
no longer busy, runs the model's solver and compares:

* bin counts and accumulators through ACC_ADDR and ACC_DATA;
* the profile, errors and result word in the store (words 128 to 140);
* the parameters (words 80 to 99) after an update;
* ``trim_data`` and ``tap_data`` at the ports and in TRIM_LO, TRIM_HI and TAP0
  to TAP3;
* the flagged and updated bits of ``STATUS``.

TURNAROUND is read after every such window. It must be zero after the first
window since ``rst_sym_n``. After a later window it must be within two clk_half
cycles of the time between the clk_smp edges that registered the previous
window's last kept sample and this window's first. The margin covers the
latency from the sampler port to the window unit, which can differ by a
clk_half cycle between two samples at the crossing and by one more at the pop
slot.

Sustained runs check the counters' invariants instead: every offered sample is
accepted, set aside, stale or lost exactly once, and KEPT is 2W per window.

Windows closed by the time-out
------------------------------

The open cycles are counted from an edge that the host cannot see, so a
sample cannot be aimed at cycle T from the ports alone. The bench uses the
fact that its clocks repeat together. clk_sym (678 ps) and clk_fab (2 ns)
return to the same phase every 678 ns, which holds 1,000 clk_sym, 500 clk_half
and 250 clk_qtr periods. The sampler runs at five clk_sym periods, locked once
for the whole run 200 ps after a clk_sym edge, since a second lock can move it
by one clk_sym period within the frame. A window that is started at the same
point of this frame, with the block idle and the same transfers and samples
after it, opens on the same clk_half edge and receives its samples in the same
open cycles. The ``timeout`` run starts one such window of one sample per bank
with these limits:

================ ================================================================================
T                Expected outcome
================ ================================================================================
0 (off)          fills. A filled window is open up to the cycle of its W-th sample, so the rise
                 of OPEN_CYCLES gives N, the cycle of the bank 1 sample (96 in RTL simulation)
N                fills in cycle T, with no time-out, and OPEN_CYCLES rises by N again
N - 1            times out. OPEN_CYCLES rises by N - 1, and the bank 1 sample is set aside
2^k + N/2        fills in cycle N, for each k from 12 to 19. A limit that lost bit k of T would
                 time the window out at N/2
================ ================================================================================

The model predicts every outcome after the first from N. After every time-out
the bench waits until TIMEOUTS has moved and the banks are idle, and compares
with the model:

* the window count, the flagged and updated bits and STATUS timed out;
* store words 128 to 140, ``trim_data`` and ``tap_data``, and that no
  ``tap_load`` came;
* the bin counts and touched words that the window kept;
* ACCEPTED, SET_ASIDE, KEPT and TIMEOUTS, STALE and LOST at zero, and
  OPEN_CYCLES. OPEN_CYCLES is predicted exactly while every window since the
  last CLEAR either timed out or was one of the timed windows above;
* TURNAROUND as for any window, when the timed-out window kept a sample.

A T written below the count that an open window has reached takes effect in a
cycle that the ports fix only within the write's crossing. Windows of W = 16
are started at the frame point with the time-out off, keep three samples, and
have T written 600 ns after that point. T = 1 gives C, the first open cycle
that uses the new value (312 in RTL simulation). The bench checks C against the
bounds that the specification allows. C is at least the clk_half cycles from
the end of the STATUS read that showed the window open to the start of the
write. It is at most the count one cycle after the end of the write, with the
window opened no sooner than 128 sweep cycles after the START write began. In
RTL simulation the bounds are 290 and 330. T = C written at the same point
must then close the window in cycle C, and T = 1 written one frame later in
cycle C + 500.

A window with T = 2^19 and no sample must still be open 1,000 cycles before T
and must time out within 1,000 cycles after it, adding exactly 2^19 to
OPEN_CYCLES. The count reaches 2^19 only by carrying through each of bits 0 to
18, so any of bits 0 to 19 stuck at 0 keeps it below T, and a bit stuck at 1
times the window out early. ``sym_data`` is held and the sampler is quiet while
the window waits.

Under RUN the next window opens 155 clk_half cycles after the end of cycle T of
a timed-out window (see "Window time-out" in the specification). RUN is
written at the frame point with the time-out off, and two samples are offered
700 ns after that point, the bank 1 sample four sampler periods after the bank
0 sample. The bank 1 sample then reaches the window unit in open cycle M (408
in RTL simulation). The same start with T = M - 155 - 80 times the first
window out with no sample, and the same two samples fill the next window in its
open cycle M - T - 155, which is 80. RUN is cleared once STATUS shows the sweep
after the time-out, so that the filled window is the last. OPEN_CYCLES must
grow by T + 80 over the two windows, and moves by one for every cycle by which
the second window opens late or early. The filled window is compared with the
model as any window with known samples.

Runs
====

Each run is selected with ``+test=NAME``. Together they take 18 to 30 s of
Verilator time in sign-off's bench check, as the machine's load allows (18.4 s
in run 033), more than half of it in the ``timeout`` run (see below).

================ =====================================================================================
Run              Stimulus and checks
================ =====================================================================================
``workload``     Sampler at 3.2 ns without a gap, RUN and SOLVE set, W = 1024, a time-out of 6,000
                 clk_half cycles, random gains and a step bound of 2, three windows. Checks the
                 sample accounting, KEPT = 3 x 2048, ACCEPTED = KEPT, no stale or lost sample and
                 no time-out. Prints both figures.
``resets``       Words 120 to 127 of accumulator macro 0 and word 127 of the others read zero after
                 power-up. A burst at 48 UI with no window open, six samples for every pop, so that each FIFO
                 entry carries a lost count of 4 to 6. LOST plus SET_ASIDE must equal the samples
                 offered.
                 ``rst_smp_n`` alone while samples are set aside, then inside a window (nothing from
                 the reset interval is accumulated); ``rst_fab_n`` alone inside a window with a core
                 read cut short, a read in the first clk_fab cycle after release, and the window
                 compared with the model; ``rst_sym_n`` alone with a window half filled and taps
                 loaded, with the taps, trims and ``trim_clk`` checked against the interface, an
                 access just after release (ERROR) and just after ``HSTAT`` clears, then a window of
                 one sample per bank compared word by word with the half-filled window's words,
                 and an APPLY of new values. ``rst_sym_n`` in the middle of an ACC_DATA read
                 (ERROR), then ACC_DATA read until the core answers, and the first OKAY must give
                 the swept zero. Last, ``rst_sym_n`` alone with the sampler offering 48 samples
                 inside it. After release ACCEPTED, SET_ASIDE, STALE and LOST must be zero and the
                 same words as after power-up must read zero, and the first window of one sample
                 per bank must give ACCEPTED = KEPT = 2 with none set aside, stale or lost.
``line_delay``   Latency of 40 cycles and 17.3 UI, a 3 ps skew on phase 2, W = 512. The correlation
                 over all bins is largest at lag 0, and the timing error of phase 2 is the largest.
``same_word``    Bursts at 170 UI that outrun the bank, so that samples of one bank meet the same
                 words four clk_half cycles apart between others. All touched words and counts.
``bins``         Exactly 340 UI (one bin, flagged, no update), 1 ppm (flagged) and 20 ppm with a
                 skew on phase 1 and a gain on phase 3 (every bin filled, update), each against the
                 model. Last, 4,096 samples of the top level in one odd bin at exactly 340 UI
                 (flagged), whose count above 2,048 takes the divider's partial remainders to bit 11.
``host``         Reset value and access type of every register, wrong size, misaligned and unmapped
                 accesses (ERROR, nothing written), half-word store writes, a 0.5 ns ``rst_fab_n``
                 pulse during a read followed at once by reads of other registers (WINDOW_TIMEOUT
                 kept), a write across 1 us of ``rst_sym_n`` (ERROR, not applied, WINDOW_TIMEOUT
                 back to zero), ACC_DATA during a window and while the solver is busy, store
                 access while busy (ERROR), START while a window runs (ignored), APPLY while busy
                 (performed after the settling time), CLEAR. Last, eight pulses of ``rst_sym_n`` of
                 200 clk_fab cycles, released 0.5 and 1.5 ns into a clk_fab cycle. From ten edges
                 before the release to 50 after it the master presents on every edge IDLE
                 transfers, ID reads, HSTAT reads, or ID and HSTAT writes in turn. Every data phase
                 must be a zero-wait OKAY, and HSTAT must read 1 up to one read and 0 from it on.
``taps``         ``scan_mode`` high with the resets inactive for 64 clk_sym edges, in which
                 ``trim_clk`` must follow clk_sym on every edge, then all three resets again. A
                 solver update and two APPLY commands, the last one inverting every tap and trim
                 bit. One ``tap_load`` per load, all 120 bits on one edge with a ``trim_clk`` rising
                 edge, trims at the same instant, values from the model.
``stamps``       STAMP at 0, 255, 256, 300, 511, 512, 700, 767, 768 and 1023, with samples 1 and
                 2 ps either side of both stamp changes and eight between. Counts, lag 0 to 3
                 accumulators, KEPT and the eight OCTANT counters against the model.
``solver``       Two windows with random gains up to 0.75 in Q16 and parameters set so that the step,
                 the maximum and the minimum all clamp. Store, results and outputs after each window.
``sequence``     Sixteen windows of one sample per bank. Four STATUS reads start after each window's
                 first sample, 1.75 ns later in each window than in the one before.
                 The earliest read that shows the solver busy must start at least 18 clk_half
                 cycles after the latest read that shows the window open. banks_full rises 24
                 clk_half cycles after the window fills, the core takes each read up to a clk_qtr
                 period after it starts, and one clk_half cycle is left for the registers behind
                 the two bits. TURNAROUND after every window.
``fabric_reset`` A pipelined master on a multi-slave fabric presents a SETTLE write or a WINDOW
                 read behind an older access in its data phase (none, a second slave with two wait
                 states, an ID read, a MIN_COUNT read). One edge of a ``rst_fab_n`` pulse is swept
                 in 0.1 ns steps across the cycle in which the transfer is presented and the next
                 one: the falling edge of pulses of 0.5, 6 and 16 ns, and the rising edge of a 6 ns
                 pulse (1,280 trials). Every transfer must end with OKAY and its effect, or with
                 ERROR, and ``ahb_hreadyout`` must be low from the third edge after the fall to the
                 sixth after the rise. A transfer whose address cycle holds the falling edge of a
                 pulse of up to 6 ns must be performed. Then 20 transfers in the closing ERROR
                 after ``rst_fab_n`` (see "Transfers around rst_fab_n").
``timeout``      The timed windows with T off, N and N - 1 (see "Windows closed by the time-out").
                 T = 1 with no sample. The sampler stopped after 11 samples of W = 16 at
                 T = 600, then a window of W = 4 that must start with bank 0, fill and leave
                 STATUS timed out set, then CLEAR, the timed windows with the upper bits of T
                 and an empty window with T = 2^19. An empty window with T = 0 for 2 us, and
                 T = 5,000 written while it is open, which closes it at exactly 5,000 cycles.
                 T = 1, T = C and T = 1 one frame later written below the count of open windows.
                 Under RUN, T = 400 and SETTLE = 500, the sampler stopped after 9 samples with an
                 APPLY load in flight: the window times out while the solver is still busy, the
                 next one opens and times out after RUN is cleared, and the APPLY load completes
                 once. A window after the empty one (TURNAROUND from the last window that kept a
                 sample). The timed windows under RUN around a time-out, and ``rst_sym_n``, which
                 clears STATUS timed out, TIMEOUTS and WINDOW_TIMEOUT.
================ =====================================================================================

Three cases of the ``timeout`` run hold the time-out to rules that the other
runs leave open: a T written below the count, T = 2^19, and the next window
under RUN. Sign-off's bench check ran the bench on copies of the RTL, each with
one of the faults below, and the ``timeout`` run failed on every one:

============================ ============================================== ===============================================
Case                         Fault in the RTL                               Failure
============================ ============================================== ===============================================
T written below the count    the limit times out only when the count        T = 1 written below the count: no time-out
                             equals T
T = 2^19                     bit 13 of the open cycle count stuck at 0      T = 2^19: no time-out
T = 2^19                     bit 19 of the open cycle count stuck at 0      T = 2^19: no time-out
T = 2^19                     bit 13 of the open cycle count stuck at 1      STATUS never showed window open, in the timed
                                                                            window with T = N
next window under RUN        the bank control idles for one cycle before    OPEN_CYCLES 660, model 661
                             the sweep after a timed-out drain under RUN
============================ ============================================== ===============================================

The other eleven runs passed on each copy, except on the last fault of the
count. A bit stuck at 1 from bit 13 up puts the count above every T below
8,192 from the first open cycle, so the window with T = N closes before STATUS
can show it open, and the workload run (T = 6,000) reaches its watchdog. The
window with T = 2^19, run alone on that copy, fails as well (the window closed
more than 1,000 cycles early).

The cost is the window with T = 2^19, 711 us of the run's 782 us of simulated
time. The other two cases add about 18 us. Each run was timed alone on one
core, taking the least of three tries, with the bench built with sign-off's
Verilator options:

============== ========= =========
Runs           before    after
============== ========= =========
``timeout``    0.66 s    9.8 s
all twelve     6.6 s     16.0 s
============== ========= =========

Sign-off's bench check of run 031 gave 30.0 s for all twelve runs, within its
40 s, and its gate-level runs of the whole bench passed from all four starts on
both netlists. The time of the ``timeout`` run alone on a gate-level netlist
was not read.

Transfers around rst_fab_n
--------------------------

The ``fabric_reset`` run first failed in 720 of 1,280 trials. In every miss
the host answered a data phase with OKAY after the reset without performing
it, so a read returned zero and a write was lost. Three cases missed:

* the older MIN_COUNT read, whose data phase the pulse cut, in every trial;
* the transfer under test when the pulse started in its data phase;
* the transfer under test when the pulse was 16 ns long, because the host keeps
  its record of a transfer taken in reset for eight cycles only.

Release edges never missed. The unit bench had seen the second case once in
60 trials. The cause was that the host left reset in its idle state, which
raises ``ahb_hreadyout`` with OKAY, whenever its record held no transfer. The
host now ends its wait after every reset with one two-cycle ERROR response
unless it performs a held transfer, as the interface document states.

============================== ============ ==========
Trials (1,280)                 before       after
============================== ============ ==========
misses                         720          0
ERROR responses                0            720
writes answered ERROR, applied 0            0
============================== ============ ==========

The other ten runs pass unchanged. Only the host's sweep is covered here. A
transfer that a single-slave fabric presents during the reset is covered by the
``resets`` and ``host`` runs, where the master also abandons the access that the
reset cuts.

The closing ERROR ends a data phase that the reset cut short, and a master
with no data phase open on the block ignores it (interface, "Transfers around
rst_fab_n"). The run ends with 20 transfers that meet it. ``rst_fab_n`` is held
low for ten clk_fab cycles with nothing in flight, and the bench waits for the
first cycle of the ERROR at the ports. The address phase of a WINDOW read, a
WINDOW write, CMD.APPLY, an ID read or an HSTAT read then ends on the edge that
closes the first or the second cycle of the ERROR. ``ahb_hready`` is high from
the default slave, or the transfer has waited behind a second slave's data
phase whose wait states end in that cycle. Each transfer must be performed once
with its own response: ID and HSTAT as a zero-wait OKAY with their values, the
WINDOW read with the value last written, the WINDOW write read back, and APPLY
with one ``tap_load``, the model's trims and taps, and no second load once the
solver is idle again (SETTLE is 16).

Responses and outputs around resets
-----------------------------------

The response monitor, the reset monitor and the directed cases that feed them
were run on the RTL of release 2.1 (commit 02b615c), and each failed as below.
The current RTL passes them.

========================== ============================================== ===============================================
Check                      Fault in the RTL                               Failure
========================== ============================================== ===============================================
response monitor,          a wait state on the clk_fab edge after the     IDLE transfer answered with hreadyout 0 and
``host`` run               one on which the host's copy of                hresp 0, in the first pulse. Each of the eight
                           ``core_in_reset`` falls                        pulses fails on its own check, on the transfer
                                                                          after the first HSTAT read of zero
closing ERROR transfers,   no address phase taken in the first cycle of   ERROR without its first cycle, for each of the
``fabric_reset`` run       the closing ERROR, whose second cycle ends     ten transfers in the first cycle. Those in the
                           the new data phase                             second cycle pass
reset monitor, ``host``    the divider held from the first edge of the    ``trim_data`` not 0x80 in each trim on edge 12,
run from random states     power-up reset when the sequencer starts from  in seeds 14 to 20. Seeds 13 and 39 pass
                           some states, so the trims keep their
                           power-up values
========================== ============================================== ===============================================

In the later resets of the ``resets``, ``host``, ``taps`` and ``timeout`` runs
both RTLs give the same edges: ``trim_clk`` last high before edge 12 to 15 of
the reset, the trims at 0x80 by edge 9, and ``trim_clk`` rising again on edge
19 after the release.

The monitors cost little time, and the new cases add 5 us of simulated time to
the ``host`` run and as much to ``fabric_reset``. Each run was timed alone on one
core with sign-off's Verilator build, taking the least of three tries:

================= ========= =========
Runs              before    after
================= ========= =========
``host``          0.43 s    0.47 s
``fabric_reset``  1.57 s    1.56 s
``timeout``       11.1 s    10.6 s
all twelve        18.6 s    18.1 s
================= ========= =========

The other runs moved by 0.05 s at most either way. These differences, and that
of the ``timeout`` run, lie within the spread of the tries.

Assertions from a random start
------------------------------

Every clocked assertion in the RTL waits until its own domain's reset has been
asserted on four edges in a row. The count stands beside the assertions of
each module and is read by nothing else, so synthesis drops it. A count of
one edge is not enough, because the divided resets can show asserted for a
single edge from random state, before the reset pins have reached them. The
parameter check of ``core_regs`` needs no state and is not held off.

The project check ``random-start`` (see the project checks) runs the ``host``
run from nine random states of the block's flops and memories in the
simulator's two-state mode, with every assertion on. Before the change, seed 16
fired ``sweep_alone``, ``bus_alone`` and ``bank_spacing`` at the first clk_half
edge. With the count at one edge it still fired them, and with two or four
edges 40 seeds pass. The bad case ``random_start_armed_on_first_edge`` sets
the count of the bank's assertions back to one edge and must fail. The clock
gates moved the random values to other flops, after which seed 16 no longer
showed the fault and the bad case passed. Of seeds 1 to 40 only seed 39 then
fired ``bus_alone`` with the count at one edge, so the check runs seeds
13 to 20 and 39.

The ``host`` run holds ``rst_sym_n`` for 300 clk_sym cycles at power-up, so the
check also holds the trims, taps and ``trim_clk`` of a long reset from random
states to the reset monitor. A run from zeros leaves the reset sequencer in a
state that lets the divider run, and cannot show a divider held from the start.
The bad case ``random_start_trims_kept_in_reset`` holds the divider in reset
whatever the trims show and must fail (seed 14).

Surviving mutants
-----------------

Sign-off's mutants check of run 029 left three control mutants alive, within
its bar (17 of 20 caught). In run 030, on the same RTL and bench, it left two
of them and one of the thirty drawn over all modules (29 of 30 caught, 18 of
20 in control logic, with the ``window_filled`` mutant below proven
equivalent). In run 029 the other 47 mutants drawn were caught, and in run 030
the other 47 as well, with one of them proven equivalent.

None of the four reaches a port, so the testbench cannot catch them. Each is
now caught by a project check beside the bench that reads the block's
internals and holds them to a figure of the specification (see the project
checks), and each has a bad case there that applies it to a copy of the RTL.
Sign-off's own count is unchanged, because its benches are the testbench
alone.

===================================== =============== =================== ======================================
Mutant                                Where           Check               Bad case
===================================== =============== =================== ======================================
reset of ``acc_rd_valid`` lost        banks           ``reset-state``     ``reset_state_reply_flag_kept``
``window_filled`` set in reset        window          ``reset-state``     ``reset_state_filled_set``
read return gate enable inverted      tile 3          ``activity``        ``activity_read_data_gate_inverted``
read enable held at 1                 tile 1, bank 0  ``activity``        ``activity_read_enable_stuck``
===================================== =============== =================== ======================================

Reset of acc_rd_valid
~~~~~~~~~~~~~~~~~~~~~

The reset of ``acc_rd_valid`` in ``banks`` is lost, so that the flag takes
``reply_valid[3]`` on every clk_half edge, in reset too. It is equivalent at
every port, because the only cycle in which it differs is never taken by the
flag's one reader, ``bus_valid`` in the solver.

Both divided resets come from one clk_sym flop, ``core_reset_next`` registered
as ``half_reset`` and ``qtr_reset``, and each is taken once more on its own
clock. Let H0 be the first clk_half edge after that flop rises, so that
``rst_half`` is high from H0, and H1, H2 the clk_half edges after it. Every
clk_qtr edge is also a clk_half edge, so ``rst_qtr`` rises on H0 or on H1. The
divider runs until the request is twelve clk_sym cycles old and the trims
show 0x80, so H0 to H5 all occur.

======================== ========================================== ==========================================
Signal                   Original                                   Mutant
======================== ========================================== ==========================================
``acc_rd_valid`` on H1   ``rst_half`` high, becomes 0               becomes ``reply_valid[3]``, which can be 1
                                                                    when a bank read was in flight
``reply_valid`` on H1    ``rst_half`` high, becomes 0               the same
``acc_rd_valid`` on H2   0                                          ``reply_valid[3]``, now 0, so equal again
``bus_valid``, case A    ``rst_qtr`` rises on H0, so the solver is  the same, because the solver samples the
                         in reset on H2, the next clk_qtr edge,     mutant's value on H2 only, and its reset
                         and ``bus_valid`` becomes 0                makes ``bus_valid`` 0
``bus_valid``, case B    ``rst_qtr`` rises on H1, so the clk_qtr    the same, because the mutant's value lasts
                         edges are H1 and H3, and ``bus_valid``     from H1 to H2 and no clk_qtr edge samples
                         takes the values from before H1 and after  it
                         H2
======================== ========================================== ==========================================

In scan mode both resets are ``rst_sym`` and both clocks are clk_sym, which is
case A. ``reply_valid`` stays 0 for the rest of the reset, because it is reset
itself and the solver's reset holds ``acc_rd_req`` low, so the two designs stay
equal through the release. ``bus_valid`` is therefore the same on every edge,
and so is everything that it feeds (``acc_reply``, ``take_result`` and the
ports behind them). The difference never reaches the solver, so no ERROR from
the host is needed to hide it. Sign-off's proof does not settle the mutant
within its time, and no test at the ports can show it.

The specification gives the flag as 0 on every clk_half edge in reset
(section "Flags read inside the block"), and ``reset-state`` holds it to that
on H1 and after. Its resets land on ACC_DATA reads and on the solver's read
pass at stepped offsets, so that a reply stands at the last stage on H1 in
both cases A (H1 between clk_qtr edges, ``rst_qtr`` already high) and B (H1
a clk_qtr edge). This held for 12 of its 24 resets, and with the mutant the
flag was 1 after H1 in each of them.

window_filled in reset
~~~~~~~~~~~~~~~~~~~~~~

The mutant sets ``window_filled`` in reset (a survivor in run 029, proven
equivalent in run 030). The bank control reads the flag only in its OPEN
state, and it is itself in reset while the flag is high and in its first sweep
on the edge after, when the flag takes ``closing`` again, so no port can see
it. ``reset-state`` holds the flag to 0 on every clk_half edge in reset, as
the specification gives, and the mutant fails on all 444 edges in reset of
its run.

Read return gate of tile 3
~~~~~~~~~~~~~~~~~~~~~~~~~~

The mutant only changes the enable of a clock gate. In tile 3 the enable of
the read return becomes ``!(rst_half || |bus_valid) || read_returned``, so the
register misses the first cycle of each bus reply and is loaded in idle
cycles instead. Every bus read lasts one clk_qtr cycle, so each reply holds
the same data for two clk_half cycles, and the solver takes ``acc_rd_data``
on the clk_qtr edge that ends the second. The register also returns to zero
on the first idle cycle, as before. The mutant is therefore equivalent at
every port.

The specification's clock gating tables give each gate's duty on the
``workload`` run, and ``activity`` holds every measured duty to them within
the rounding of three decimals. With the mutant the gate of tile 3 is open in
23,034 of 23,047 clk_half cycles, where 0.001 allows 12 to 34.

Read enable of tile 1, bank 0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The survivor of run 030 over all modules holds the read enable of one
accumulator bank (tile 1, bank 0) at 1, so that its macro reads the addressed
word on every clk_half edge. The read data is taken only where a flag follows
it down the pipeline: the bus reply masks it with ``bus_valid`` and the write
of the sum follows ``data_op``, and both flags are unchanged. The extra reads
change nothing at the ports, only the macro's power.

The specification gives every macro's reads and writes for each operation
(section "Read-modify-write"), and ``activity`` counts them at the macro pins
against the bench's windows, resets and bank reads. With the mutant the macro
reads on 23,046 edges, where the 3,072 kept samples of bank 0 in the
``workload`` run give 12,288.

Second draw
-----------

Sign-off's mutants check with seed 2 left seven survivors. Two of them change
only the activity of a macro or a clock gate (the read enable of tile 7, bank
0 held at 1, and the reset term of tile 0's read return gate stuck at 1) and
are left to the project check ``activity``. Of the other five, the testbench
now catches three. The remaining two are equivalent at every port. The results
below come from sign-off's mutated build of the testbench, run with each
mutant switched on.

Run again with seed 2 on the release bench of run 031, the check caught 28 of
30 mutants over all modules and 18 of 20 in control logic, and left the two
equivalent mutants and the two activity mutants. Whether ``activity`` refuses
those two was not run.

=================================== ============ ============== ===========================================
Mutant                              Where        Run            Check
=================================== ============ ============== ===========================================
tap staging bit 7 inverted          tap output   none           equivalent at the ports
trim part enable set in reset       solver       none           equivalent at the ports
FIFO write side misses core reset   ingest       ``resets``     counters after ``rst_sym_n`` with samples
                                                                offered inside it
divider remainder bit 11 at 0       divider 1    ``bins``       store words 128 to 135 after the window of
                                                                4,096 samples in one odd bin
zero sweep ends at word 119         bank control ``resets``     words 120 to 127 after power-up
=================================== ============ ============== ===========================================

Tap staging
~~~~~~~~~~~

The mutant inverts bit 7 on the input of staging word 0, which every tap part
write clocks. Bit 7 of tap 0 is therefore inverted by its own write and again
by each of the eleven writes of the other taps. Every load writes the twelve
taps in order before it commits, and the tap register takes the staging
register only on the commit, so the bit is right whenever ``tap_data`` can
show it. The ``taps`` run's APPLY that inverts every tap bit and the APPLY
after ``rst_sym_n`` in ``resets`` pass with the mutant. Only scan shift clocks
the staging without a part write.

Trim part enable in reset
~~~~~~~~~~~~~~~~~~~~~~~~~

The mutant raises ``trim_part_we`` on every clk_qtr edge in reset, so the trim
staging takes the part that the solver last held (trim 3, the low byte of the
last tap value). Out of reset the enable is unchanged. ``trim_data`` shows
0x80 in each trim throughout the reset, and every load after it writes all
eight trims before it commits, so the corrupted staging word never reaches
``trim_data``. The APPLY of new values after ``rst_sym_n`` in ``resets``
passes with the mutant.

FIFO write side in core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The mutant holds the synchronized ``core_in_reset`` of the FIFO's write side
at 0, so that ``rst_sym_n`` alone no longer stops the writes. Samples offered
in the reset fill the FIFO, whose read side is flushed, and are popped after
release as if they had just arrived. The ``resets`` run offers 48 samples
inside ``rst_sym_n`` and then none, so that every counter must read zero after
release. With the mutant the eight samples that filled the FIFO are set aside
after release, and SET_ASIDE reads 8.

Partial remainder of divider 1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A partial remainder is below the divisor, so bit 11 can be set only in a bin
with more than 2,048 samples. No other window of the testbench holds more than
1,024 samples per bank. The ``bins`` run ends with a window of W = 2,048 at
exactly 340 UI while every symbol is at the top level, so that all 4,096
samples fall in one odd bin, which the second divider takes (bin 27). The
constant level gives a sum large enough that the partial remainders pass
2,048, and the run prints the largest (3,815). With
the mutant the profile of bin 27 in store word 134 reads 0x0551 where the
model gives 0x0773.

End of the zero sweep
~~~~~~~~~~~~~~~~~~~~~

The mutant ends the sweep at word 119. The sweep counter then stands at 120,
so every later sweep starts there, wraps and writes all 128 words. Only the
sweep after the release of ``rst_sym_n`` misses words 120 to 127, and the sweep
of the next window clears them. The ``resets`` run therefore reads those words
after power-up, before any window, while the macros still hold their start
values, and again after its last ``rst_sym_n``. With the mutant word 120 of
macro 0 in bank 0 reads 0xFFFFFFFF after power-up. The check needs macros
that start from values other than zero, as in sign-off's runs from all ones
and from random values, and passes the mutant from a start of zeros. To keep
the run short it reads all of words 120 to 127 in macro 0 only, and word 127
in the other macros.

Figures
-------

The workload run prints two figures.

=================== ===========================================================================
Figure              Definition
=================== ===========================================================================
``accepted_msps``   ACCEPTED / (OPEN_CYCLES x clk_half period), in MS/s. The goal is 312.0.
``turnaround_ns``   TURNAROUND x clk_half period, from the last kept sample of a window to the
                    first kept sample of the next. The budget is 2 us.
=================== ===========================================================================

The clk_half period in both figures is twice the mean clk_sym period measured
over the run (1.356 ns at the 1 ps time step), so the figures follow the clock
that the block actually received. The run prints the clk_sym, clk_qtr and
clk_smp periods that it measured and fails if the ``trim_clk`` period over the
windows is not four clk_sym periods.

Running the bench
=================

The sign-off command builds the bench with Verilator (``--binary --timing``,
time scale 1 ns / 1 ps) and runs each plusargs entry of ``design.json`` from the
project's root with ``+period_ns=0.6776``. ``+verbose`` prints every transfer and
every change of ``tap_data`` and ``trim_data``. The same files also run in the
project's four-state simulator. Both modules declare their own time unit and
precision, because a cell library read before them may set a coarser one.

Enable duties
=============

The duties in the clock gating tables of the specification come from the
workload run, with a probe beside the bench (``scripts/enable_duty.sv``) that
instantiates ``tqm_tb`` unchanged and reads the block's enables by
hierarchical reference. For every register group it counts the rising edges of
the group's clock over the whole run, and the edges at which the enable was
high just before the edge, as the gate's latch holds it. An unknown enable, as
before a register's first load, does not count. A gated group is read at its
gate's enable pin, and a group left ungated at the condition on which its
flops load. ``make duty`` runs the probe in the four-state simulator on the
RTL and prints a row per group (clock, flops, cycles, cycles enabled, duty).
The project check ``activity`` runs the same probe and holds every row that
makes up a group of the specification's tables to the group's duty, within
the rounding of three decimals (see the project checks). The rows
of candidate groupings that the tables do not list (the OCTANT counters
under one gate, the bin counters by four and one by one) stay in its log
unjudged.

The groups were first measured on the RTL without gates, from their load
conditions written out in the probe, and again at the gates once they were in.
Every duty came out the same, except that of the host read data, whose gate
also opens on an acknowledge that ends in ERROR (0.045 before, 0.087 at the
gate). The workload run gives the same figures with and without the gates.

Reset phase on the layout
=========================

The reset phase bench (see the project checks) also runs on the routed
netlist of run 015 (``build/flow/final.v``, with scan flops, clock trees,
repair and ECO cells, flat) with the delays of its routed database
(``build/flow/final.def``, 51,452 signal nets, all routed). OpenROAD extracts
the routing with the kit's RC rules and writes one SDF per corner from the SS
or FF Liberty. The SS run takes the maximum delays and the FF run the minimum.
Both SDF files were applied whole: 47,390 cells, 614,162 (SS) and 615,146 (FF)
IOPATH entries, 145,882 INTERCONNECT entries and 457,195 timing checks.

======================================= ========== ========== ==================
Figure (clk_sym edges after request)    SS, delays FF, delays zero-delay netlist
======================================= ========== ========== ==================
request end after the pin's release     2 or 3     2 or 3     3
first clk_half edge after ``rst_half``  44         44         42
first clk_qtr edge after ``rst_qtr``    48         48         44
divider count after edge 61             3          3          3
pulses alike                            16 of 16   16 of 16   16 of 16
======================================= ========== ========== ==================

The zero-delay column holds for the synthesized and for the routed netlist.
The differences (2 edges for clk_half, 4 for clk_qtr) are the one divided
period that the specification's reset sequence gives for the layout, and the
phase to clk_sym is the same in all three. With seed 3 the request ended on
the second edge for 8 of the 16 releases at SS and 5 at FF, because the
synchronizer's clock arrives well after the pin's edge (407 ps at SS) and a
release early in the period is taken on that edge.

The simulated clock arrivals agree with static timing on the same extraction.
At SS, with the on-chip variation taken out, OpenROAD gives 407 ps at the
clk_sym flop ``half_reset``, 371 ps at ``half_reset_local`` and 398 ps at
``qtr_reset_local``. The simulation gives 410, 369 and 397 ps. The divided
flops are therefore clocked 36 and 9 ps ahead of the clk_sym flop whose output
they take, and take its old value on the shared edge.

Timing checks fired only where the bench accepts them. At SS there were 42
violations, 40 on synchronizer first stages (the clk_smp stamp synchronizers
and the clearing stages of the ``rst_sym_n`` synchronizer) and 2 on its plain
stage 126 ps after a pin assertion. At FF there were 26, all on first stages
(the stamp, ``smp_in_reset`` and ``core_in_reset`` synchronizers). The bad
case ``reset_routed_local_bypass`` passes the zero-delay check and fails the
routed one.

What was not simulated: the typical corner, on-chip variation, a crosstalk
delta in the SDF, and the macros' own timing beyond the typical Liberty. The
simulator reported 11,833 timing checks with negative limits that it could
not honour, and these were not judged.
