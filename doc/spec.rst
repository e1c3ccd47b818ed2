==========================
Ancenis-TQM specification
==========================

Ancenis-TQM monitors the quadrature error of one 200G PAM4 transmit lane. It
correlates sub-sampled driver output with the symbols that were sent, estimates
the timing and amplitude of each of the four launch phases, and moves the
driver trims and the precompensation taps by a bounded least-squares step.
The block is one flat level, ``tqm``, in ASAP7, with about 44,000 cells by its
planned size (36,855 in the synthesized netlist, see "Size") and 20 SRAM
macros in a strip between the TX DSP (north) and the analog front end
(south).

The RTL is frozen at commit 102b888. From then on an RTL change needs a reason
from a report, a review or a failing test, which its commit names.

The ports and registers are given in the interface description. This document
gives the function, the pipeline, the clocking and the floorplan, to the level
of detail that the reference model and the RTL share.

Units
=====

============ ============ ===================================================== =====================
Unit         Clock        Function                                              Macros
============ ============ ===================================================== =====================
clock_reset  clk_sym      divider, bypass muxes, reset synchronizers and
                          reset sequencer
sym_tap      clk_sym      symbol input register, ring write, cycle count in
                          binary and Gray code
history      clk_sym,     ring of 128 words of 72 symbols                       3 x fakeregfile_128x64
             clk_half
ingest       clk_smp,     stamps each sample, Gray-pointer FIFO of 8 entries
             clk_half
window       clk_half     stamp choice, line delay, ring read, alignment,
                          sample accounting, window time-out
banks        clk_half     broadcast, 32 lanes, two banks of 2,048               16 x fakeregfile_128x64
                          accumulators, bin counts, zero sweep, window sequence
solver       clk_qtr      profile, errors, bounded least-squares update         1 x fakeram_256x64
tap_out      clk_qtr,     tap staging register and one-edge tap load
             clk_sym
trim_out     clk_qtr      trim register and forwarded clock
core_regs    clk_qtr      registers, core half of the host handshake
host         clk_fab      AHB-Lite slave, host half of the handshake
============ ============ ===================================================== =====================

The sizing parameter ``LANES`` is one of 8, 16 or 32. Only the lanes and the
decimation rule depend on it.

Size
----

The plan estimated 80,000 cells. The first synthesis of the whole block at
``LANES`` = 32 gave 43,815 cells and 11,816 registers besides the 20 macros:

============= ======= ==========
Unit          Cells   Plan
============= ======= ==========
banks         27,145  46,000
solver        7,462   20,000
window        4,386   4,000
ingest        1,258   1,300
core_regs     1,135   5,000 (with host)
sym_tap       775     2,000
tap_out       762     800
trim_out      412     300
host          361
clock_reset   101     300
============= ======= ==========

The lanes are small, since each product is a shift and an add of the 12-bit
sample, so ``LANES`` moves the count by about 1,100 cells, and 32 is nearest
to the plan. The planned size of the block is therefore corrected to 44,000
cells; the design is neither padded nor cut. The floorplan is sized from the
synthesized netlist (see the Ancenis-TQM floorplan).

The planned size stays at 44,000 cells, while synthesis now gives 36,855
cells besides the 20 macros, 5,942 fewer than the 42,797 of release 1.3 for
the same function. The clock gates of release 2.0 (see "Clock gating") took
the place of the hold multiplexers of 3,020 register bits and of 1,650
inverters, which make up most of the difference. The layout adds scan, clock
trees, repair and hold cells and the spare cells (see the Ancenis-TQM
floorplan), which synthesis does not count.

Clocks
======

============ ==================== =========== ========================================
Clock        Source               Period (ps) Relation
============ ==================== =========== ========================================
clk_sym      port ``clk_sym``     677.6       master
clk_half     divider              1355.2      synchronous to clk_sym
clk_qtr      divider              2710.4      synchronous to clk_sym
trim_clk     clk_qtr forwarded    2710.4      forwarded on port ``trim_clk``
clk_smp      port ``clk_smp``     3200        asynchronous
clk_fab      port ``clk_fab``     2000        asynchronous
============ ==================== =========== ========================================

The divider is a two-bit up counter ``sym_phase`` on clk_sym. clk_half is the
inverse of bit 0 and clk_qtr is bit 1, each taken through a bypass mux. Both
divided clocks therefore rise on the clk_sym edge into count 2, clk_half rises
again on the edge into count 0, and every clk_qtr rising edge coincides with a
clk_half rising edge. The constraints create the generated clocks on the bypass
mux outputs with these edges (clk_half edges 1, 3, 5 and clk_qtr edges 1, 5, 9
of clk_sym), so that a clk_half to clk_qtr path is timed in 1355.2 ps.

In scan shift (``scan_mode`` high) the bypass muxes select clk_sym, every reset
synchronizer passes its reset pin straight through, and the block shifts at
200 MHz on clk_sym, clk_smp and clk_fab.

The staging-to-tap path from clk_qtr to clk_sym is an ordinary single-cycle
path: setup in one symbol period and hold on the same edge, with no exception.
Its hold at the fast corner depends on the divided trees tracking the clk_sym
tree, so they are built from the same buffer types.

On an edge that the clocks share, a divided flop takes the value that a
clk_sym flop held before the edge, as for any path between balanced trees.
Zero-delay simulation differs here. A divided clock there changes a delta
after clk_sym, so the divided flop takes the new value, one divided edge
earlier than the layout. The only clk_sym to divided paths are levels that hold
for many cycles (the divided resets before their own flops, and
``ring_filled``), so the difference moves them by one divided period and
changes no phase. The reset sequence below gives the counts of both, and the
layout's are the ones that the block must meet.

Clock gating
------------

Registers that hold their value for most cycles of the workload take their
clock through a clock gate. Each gate is the wrapper ``tqm_clock_gate``
around the kit's integrated clock gate, a latch that is transparent while the
clock is low followed by an AND with the clock. The gated clock therefore
carries whole high phases only. The gate is open when its enable or the test
enable is high. The test enable is ``scan_en``, so every gate is open in scan
shift, and in capture each gate follows its functional enable, which scan test
therefore observes.

A register group is gated when the workload shows its enable high in at most
half of its clock's cycles, and the group holds at least 16 flops. Below that
the gate's own clock pin and its share of the tree cost about what the group
saves. The enable of a group is the condition on which any of its flops loads,
including its synchronous reset or clear, so that a gated flop sees exactly
the edges on which its value can change and a reset always reaches it. The
enable is a flop output or logic of the gate's own clock, since the gate
samples it before the rising edge. A term from clk_qtr (CLEAR and
``solver_ack``) is allowed in a clk_half enable, because every clk_qtr edge is
a clk_half edge and the path is timed like any other between them. The tap
register's gate on clk_sym takes its enable from a clk_sym flop that samples
``param_commit`` one symbol cycle ahead of the load, where ``param_commit``
cannot change, so that no gate clock pin of clk_sym ends a path from clk_qtr. A group that is not gated keeps its multiplexer.

The macros' clocks are gated in their wrappers where a macro is idle. The
history macros take their read clock through a gate that opens on a read, and
the solver store its clock through a gate that opens on an access. The
accumulator macros are not gated, because they read and write on every
clk_half cycle while a window is open.

The clock trees are built through the gates. Each gate is copied so that
every copy drives at most one cluster of the tree (24 registers within 40 um)
and stands at its centre, in place of a leaf buffer. A copy whose registers
come out ahead of the ungated registers of its clock gets delay buffers before
its clock pin. The insertion delay and skew targets hold for gated and ungated
sinks alike (see the Ancenis-TQM floorplan).

The duty of a group is the share of its clock's rising edges at which the
enable is high, over the whole workload run of the testbench, which is the run
that gives the activity for power. The groups below are gated. A group listed
as "8 x 41" has one gate for each of its eight parts. In all, 109 gates serve
7,012 flops, and four more gate macro clocks.

=============================================== ======== ========= ================================================== =============
Group                                           Clock    Flops     Enable                                             Duty
=============================================== ======== ========= ================================================== =============
window ``head_*`` (popped entry)                clk_half 41        ``pop``                                            0.310
window stage 1 (``s1_*``)                       clk_half 30        ``head_valid``                                     0.310
window stage 2 (``s2_*``)                       clk_half 48        ``s1_valid``                                       0.310
window stage 3 and ring data (``s3_*``)         clk_half 217       ``s2_valid``                                       0.310
window broadcast (``bc_*``)                     clk_half 82        ``kept``                                           0.267
window ``bank``, ``bank1_count``                clk_half 16        ``window_go`` or ``kept``                          0.267
ACCEPTED, KEPT                                  clk_half 2 x 32    reset, CLEAR or a count                            0.267
SET_ASIDE                                       clk_half 32        reset, CLEAR or a count                            0.044
STALE, LOST                                     clk_half 2 x 32    reset, CLEAR or a count                            0.001
OCTANT0 to OCTANT7                              clk_half 8 x 32    reset, CLEAR or a split entry in the octant        0.001 to 0.040
TIMEOUTS and STATUS timed out                   clk_half 33        reset, CLEAR or a time-out                         0.001
TURNAROUND                                      clk_half 32        reset, CLEAR or the first kept sample              0.001
banks centre broadcast (``centre_*``)           clk_half 82        ``bc_valid``                                       0.267
banks count read bins (``count_bin``)           clk_half 18        ``request_valid`` or ``reply_valid[1:0]``          0.034
banks read reply (``acc_rd_data``)              clk_half 64        ``reply_valid[3]``                                 0.033
bank control window count (``windows_done``)    clk_half 16        reset, or FULL with ``solver_ack``                 0.001
bin count read data                             clk_half 16        sweep, a count read or the cycle after a read      0.056
bin counts, by bank and phase                   clk_half 8 x 128   sweep, or a kept sample in the group's bins        0.056
tile hop (``hop_*``), each tile                 clk_half 8 x 26    ``sample_valid``                                   0.267
tile products and bin of a bank, each tile      clk_half 16 x 125  ``hop_valid`` of the bank                          0.133
tile read data (``rd_data``)                    clk_half 8 x 64    reset, a read reply or the cycle after it          0.021 (tile 0), 0.001
solver read bus data (``bus_data``)             clk_qtr  64        ``acc_rd_valid``                                   0.033
solver host read data, store and bank           clk_qtr  2 x 32    ``store_reply``, ``acc_reply``                     0.017, 0.000
solver bin sums and counts                      clk_qtr  32, 33,   ``take_result`` in its slot of four                0.008
                                                         50, 17
divider operands, each divider                  clk_qtr  2 x 20    ``start``                                          0.004
divider steps, each divider                     clk_qtr  2 x 36    ``start`` or a step left                           0.033
solver quotient (``y_value``)                   clk_qtr  16        ``divider_done``                                   0.008
solver profile and phase sums                   clk_qtr  86        ``y_valid``                                        0.008
solver amplitude and timing totals              clk_qtr  42        ``pass_start`` or the last bin of a phase          0.001
solver error chain                              clk_qtr  160       the last bin of a phase or ``rotate_chain``        0.045
solver gain high half                           clk_qtr  32        a gain word read                                   0.021
solver multiplier operands                      clk_qtr  66        ``operand_load``                                   0.042
multiplier partial products                     clk_qtr  97        ``operand_valid``                                  0.042
multiplier product                              clk_qtr  64        ``partial_valid``                                  0.042
solver accumulator                              clk_qtr  64        ``product_valid``                                  0.042
solver parameter word                           clk_qtr  64        a parameter read in UPDATE                         0.005
solver step delta, value sum                    clk_qtr  17, 18    ``accumulator_ready``, ``delta_valid``             0.005
solver trim and tap parts                       clk_qtr  25        ``part_valid``                                     0.005
solver store address and write data             clk_qtr  72        a store access in the next cycle                   0.069
solver settling count                           clk_qtr  16        COMMIT, RESULT or a count above zero               0.009
core registers (configuration)                  clk_qtr  110       reset or a register write                          0.001
core access address and data                    clk_qtr  43        an access starts                                   0.029
core read data and error                        clk_qtr  33        an access ends                                     0.029
tap staging                                     clk_qtr  120       a tap part write                                   0.003
trim staging                                    clk_qtr  64        a trim part write                                  0.002
trim register                                   clk_qtr  64        reset or ``param_commit``                          0.001
tap register                                    clk_sym  120       reset, ``core_in_reset`` or the load edge          0.002
FIFO entries                                    clk_smp  8 x 41    a write to the entry                               0.091
host write data                                 clk_fab  32        ISSUE                                              0.065
host read data                                  clk_fab  32        reset, a start or acknowledge, or the cycle after  0.087
history read clock, each macro                  clk_half 3 macros  ``hist_re``                                        0.310
solver store clock                              clk_qtr  1 macro   ``ram_ce``                                         0.069
=============================================== ======== ========= ================================================== =============

The gates of the bin counts, of the tap and trim staging registers and of the
core registers serve registers whose conditions differ. Behind these gates
each register keeps its own condition: the bin of a counter, the part of a
staging register and the address of a core register.

The groups below keep their clock, either because their enable is high in more
than half of the cycles or because they hold fewer than 16 flops.

=============================================== ======== ========= ================================================== =============
Group                                           Clock    Flops     Enable                                             Duty
=============================================== ======== ========= ================================================== =============
window sample events                            clk_half 7         ``head_valid``                                     0.310
window open cycle count (``open_count``)        clk_half 20        ``window_go`` or ``win_open``                      0.629
OPEN_CYCLES                                     clk_half 32        reset, CLEAR or ``win_open``                       0.629
cycles since the last kept sample               clk_half 32        every cycle                                        1.000
banks read request address                      clk_half 12        ``acc_rd_req``                                     0.033
bank control drain count                        clk_half 6         OPEN or DRAIN                                      0.632
read-modify-write pipelines, one per bank       clk_half 16 x 246  a sample or bus read in the stage                  0.533 to 0.556
accumulator macro reads                         clk_half 16 macros ``read_enable``                                    0.542 (tile 0), 0.533
accumulator macro writes                        clk_half 16 macros ``write_enable``                                   0.555
solver bank read counters                       clk_qtr  2 x 8     ``pass_start`` or a request or result              0.035
symbol register                                 clk_sym  144       every cycle                                        1.000
ring write address and data                     clk_sym  199       ``hist_we``                                        0.999
ingest input register, sample and fine code     clk_smp  22        ``smp_valid``                                      0.730
host address phase                              clk_fab  13        ``accept``                                         0.022
=============================================== ======== ========= ================================================== =============

Eight gates for the OCTANT counters, one each, hold their duty at 0.040 or
less, where one gate for all eight would give 0.156. The bin counts with a gate
for each counter or for four counters would see 0.027 or 0.039 against 0.056
for eight, which saves less clock power than the 56 or 8 further gates take.

Resets
======

Each of ``rst_sym_n``, ``rst_smp_n`` and ``rst_fab_n`` is an asynchronous
active-low input. Each enters a reset synchronizer whose first stages clear
asynchronously, so that a pulse of any width is caught, and whose last stage is
a plain flop, so that the domain's reset is asserted and released on a clock
edge. All other flops use this synchronous reset. Flops with no functional need
for a reset (data paths, FIFO words, pipeline data) have none.

Symbol domain and divided domains
---------------------------------

``rst_sym_n`` resets clk_sym, clk_half and clk_qtr logic. Its synchronizer has
two clearing stages and one plain stage, giving the request ``rst_sym``. The
reset sequencer runs on clk_sym and uses a counter of cycles since the request
ended:

1. While the request is asserted, clk_sym logic is in reset and the divided
   resets ``rst_half`` and ``rst_qtr`` are asserted synchronously. Each is
   taken once more on its own clock before it fans out, so that its tree has a
   whole divided period. The divider keeps running until the request is
   twelve cycles old and ``trim_data`` shows 0x80 in every trim, so that every
   divided flop sees its reset on at least one clock edge and the store
   completes its last cycle normally. Then the divider is held at count 1,
   where both divided clocks are low. The trims reach 0x80 only on a clk_qtr
   edge with ``rst_qtr`` high, so a hold that power-up leaves in the
   sequencer's flops is dropped on the next edge. The hold only ever stops a
   clock after a complete high phase, so no short pulse reaches clk_half,
   clk_qtr or ``trim_clk``.
2. When the request ends, clk_sym logic leaves reset on that edge.
3. ``SEQ_DIVIDER_START`` (16) symbol cycles later the divider leaves count 1;
   clk_half and clk_qtr rise on that edge into count 2.
4. ``SEQ_CORE_RELEASE`` (40) symbol cycles after the request ended, on the
   edge into count 2 that is then due, the sequencer releases the divided
   resets, and ``rst_half`` and ``rst_qtr`` follow on the next edge of their
   own clocks. The divided domains have seen at least six clk_qtr edges in
   reset, and they always leave reset in the same phase to clk_sym.

The counts below are clk_sym edges from the edge on which the request ends.
The layout's hold for the routed netlist with its delays at both corners.

========================================= ====== ==================
Event                                     Layout Zero-delay netlist
========================================= ====== ==================
sequencer releases the divided resets     40     40
``rst_half`` falls                        42     40
``rst_qtr`` falls                         44     40
first clk_half rising edge after that     44     42
first clk_qtr rising edge after that      48     44
divider count after edge 61               3      3
========================================= ====== ==================

``core_in_reset`` is a clk_sym flop that is high from the first edge of the
request until the divided resets are released. The other domains take a
synchronized copy of it. Its shortest duration, about 41 symbol cycles
(28 ns), is longer than the round trip through the clk_smp synchronizers that
the FIFO needs.

Flags read inside the block
---------------------------

Two clk_half flags are read only by other units, so no port shows what reset
leaves in them. Each is 0 after every clk_half edge that finds ``rst_half``
asserted, so from the first edge of the reset on for as long as it lasts,
whatever its input holds then.

=================== ======= ===================================================
Flag                Unit    Meaning
=================== ======= ===================================================
``acc_rd_valid``    banks   a bank read reply for the solver. A reply still in
                            flight when the reset reaches the banks is dropped.
``window_filled``   window  the window has filled, for the bank control
=================== ======= ===================================================

Sampler domain
--------------

``rst_smp_n`` resets the FIFO write side. Its synchronizer has four clearing
stages and one plain stage, so the domain's reset lasts at least four clk_smp
cycles (12.8 ns) and is seen by clk_half.

Fabric domain
-------------

``rst_fab_n`` resets the host. Its synchronizer has four clearing stages and one
plain stage, so a 0.5 ns pulse gives a reset of at least four clk_fab cycles
(8 ns), which clk_qtr sees.

Resets across a crossing
------------------------

Every crossing has two halves, and each half is held in reset by its own
domain's reset and by a synchronized copy of the other side's. A half that
keeps running first blocks its transfers with a registered signal and only
then clears its pointers or handshake state, and it ignores the other side's
pointer until both have restarted.

* FIFO write side: held by ``rst_smp`` or by the synchronized ``core_in_reset``.
  On entry it raises ``smp_in_reset`` and stops writing on the same edge, and
  clears its write pointer two clk_smp cycles later. It leaves reset with the
  pointer at zero.
* FIFO read side: flushed by ``rst_half`` or by the synchronized
  ``smp_in_reset``. While flushed it pops nothing, clears its read pointer and
  treats the FIFO as empty, whatever the synchronized write pointer shows.
* Host half of the handshake: reset by ``rst_fab``; the synchronized
  ``core_in_reset`` ends any access in flight with an ERROR response and makes
  the host answer ERROR for every core register until it falls.
* Core half of the handshake: reset by ``rst_qtr`` or by the synchronized
  ``fab_in_reset``. After either, it acts on a request only once it has seen the
  request low.

Symbol tap and history ring
===========================

Symbols arrive as 72 PAM4 symbols a cycle on ``sym_data``, symbol 0 in bits
[1:0] and sent first. The level code is the TX DSP's Gray code:

==== =====
Code Level
==== =====
00   -3
01   -1
11   +1
10   +3
==== =====

Each clk_sym edge registers ``sym_data`` and advances an 8-bit binary cycle
count. The symbols registered on an edge belong to the cycle number that the
count takes on that same edge. The Gray code of the count is registered on the
same edge (``stamp_gray``), and a copy of it is registered on the next falling
edge of clk_sym (``stamp_gray_fall``). Both are launched from flops that stand
beside the ingest synchronizers.

On the next edge the registered symbols are written to ring word
``count[6:0]``. The word is split into three chunks of 24 symbols. Chunk
``m`` (symbols 24m to 24m+23) goes to history macro ``m``:

=========== ==========================================
Bits        Content
=========== ==========================================
[47:0]      symbol 24m+i in bits [2i+1:2i]
[55:48]     tag: the cycle count [7:0]
[63:56]     zero
=========== ==========================================

``ring_filled`` rises 128 cycles after clk_sym logic leaves reset, once every
word has been written since the reset.

Ingest
======

The sampler delivers one 12-bit signed sample (``smp_data``) and a 10-bit fine
time code (``smp_time``) on each clk_smp edge with ``smp_valid`` high. The
fine code f gives the sample's place in the symbol period in units of
677.6/1024 ps.

Each bit of ``stamp_gray`` and ``stamp_gray_fall`` passes through a two-flop
synchronizer on clk_smp. The input register captures ``smp_valid``,
``smp_data``, ``smp_time`` and the outputs of both second stages on one edge.
The stamps of a sample are therefore the Gray counts as the first stages
captured them two clk_smp edges before the edge that registers the sample.
They are converted to binary (``stamp0`` from the rising-edge count,
``stamp1`` from the falling-edge copy) and written with the sample into an
8-entry FIFO on the next edge.

When a valid sample finds the FIFO full, it is lost. A saturating 3-bit count
of lost samples is written with the next entry and then cleared.

The read side on clk_half synchronizes the Gray write pointer through two
flops and presents the oldest entry to the window unit.

Window
======

The window unit pops at most one entry every two clk_half cycles, which is
369 MS/s against the sampler's 312.5.

Stage 1: stamp choice and line delay
------------------------------------

Let f0 be the programmed change code (``STAMP``) and f1 = (f0 + 512) mod 1024.
``stamp0`` changes where f crosses f0 and ``stamp1`` where f crosses f1. For a
sample in cycle k (the cycle whose period contains the sample instant)::

   stamp0 = k - [f < f0]
   stamp1 = k - [f < f1] - [f0 >= 512]

where [x] is 1 when x holds, and all cycle arithmetic is modulo 256. The unit
uses the stamp whose change is further from f:

* d = (f - f0) mod 1024. If 256 <= d < 768, ``stamp0`` is chosen and
  k = stamp0 + [f < f0].
* Otherwise ``stamp1`` is chosen and k = stamp1 + [f < f1] + [f0 >= 512].

The correction makes k step where f wraps from 1023 to 0, as u does below, so a
constant line delay aligns every sample whatever its fine code.

The eighth-UI position is u = (9 f) >> 4, from 0 to 575. The programmed line
delay (Dc cycles, Du eighths) is subtracted with a borrow::

   v = u - Du;  b = [v < 0];  if b then v = v + 576
   k' = k - Dc - b            (mod 256)
   i  = v >> 3                (UI within the cycle, 0 to 71)
   e  = v mod 8               (eighth-UI position)
   n  = 72 k' + i             (index of the sample's UI; phase n mod 4 = i mod 4)

The launch phase of symbol n is n mod 4, which equals i mod 4 because 72 is a
multiple of 4.

Stage 2: ring read
------------------

The correlation window is symbols n-31 to n. Its first symbol is a = n - 31,
in cycle ka and at UI ia of that cycle (borrowing into the previous cycle when
i < 31). The chunk of a is ca = 3 ka + (ia div 24), counted modulo 384 over the
ring. The window lies within chunks ca, ca+1 and ca+2, one in each macro:
macro m reads the chunk c of these three with c mod 3 = m, at word c div 3
(mod 128), and expects tag (c div 3) mod 256 computed from ka.

Stage 3: ring data
------------------

The three macro outputs are registered at the macro pins.

Stage 4: alignment and sample accounting
----------------------------------------

The three chunks are joined in the order ca, ca+1, ca+2 and the 32 symbols from
offset (ia mod 24) are taken. ``bc_symbols[2j+1:2j]`` is the code of symbol
n - j, for lags j from 0 to 31.

Each popped sample then has exactly one outcome, decided in this order:

============ ========================================================== ===========================
Outcome      Condition                                                  Counted in
============ ========================================================== ===========================
set aside    no window is open                                          SET_ASIDE
stale        ``ring_filled`` is low, or a tag differs from its cycle    STALE
decimated    LANES < 32 and the decimation count is not zero            ACCEPTED
kept         otherwise                                                  ACCEPTED and KEPT
============ ========================================================== ===========================

The decimation count runs modulo 32/LANES over the samples that are decimated
or kept, and restarts at zero when a window opens, so one sample in 32/LANES is
kept. At LANES = 32 every sample that reaches the last row is kept.

Kept samples alternate between bank 0 and bank 1, starting with bank 0 in each
window. The window closes when bank 1 has received its W-th sample, or when it
times out (see "Window time-out"). Samples still in stages 1 to 3 are set aside
at either close. The unit also counts, for every popped entry, the lost count
that it carries (LOST) and, when ``stamp0`` and ``stamp1`` differ, the octant
f[9:7] (OCTANT0 to OCTANT7). The two stamps differ by one exactly when f lies
between f0 and f1, so the four octants with high counts show the host where f0
lies.

OPEN_CYCLES counts clk_half cycles with a window open. TURNAROUND is the number
of clk_half cycles from the last kept sample of a window to the first kept
sample of the next window that keeps one, updated at that sample. TIMEOUTS
counts the windows that timed out.

Lanes and banks
===============

Broadcast
---------

A kept sample leaves stage 4 with its bank, sample, symbols, phase
p = n mod 4 and e. Stages 5 and 6 carry it east and west along the strip, one
register stage per hop of at most 170 um, so every tile receives it at stage 6.

Lanes
-----

Lane j forms two products of the sample s with the level x of symbol n - j::

   linear  = s * x          (14 bits signed)
   squared = s * x * x      (16 bits signed; x*x is 1 or 9)

Tile g holds lanes 4g to 4g+3 and registers their products at stage 7. With
LANES below 32, lanes are reused: lane l in pass q serves lag q LANES + l, and
each kept sample takes 32/LANES passes.

Accumulator address map
-----------------------

Each bank holds 32 lags x 2 terms x 4 phases x 8 eighth-UI positions, 2,048
accumulators of 32 bits, in eight macros. Macro g of a bank holds lags 4g to
4g+3. For lag j the launch phase of the symbol is q = (p - j) mod 4, and::

   macro = j >> 2
   word  = {j[1:0], q[1:0], e[2:0]}
   bits [31:0]  = linear accumulator
   bits [63:32] = squared-level accumulator

Accumulators add with two's-complement wrap. With W at most 32,768 a 32-bit
accumulator cannot overflow, because 18,432 x 32,768 is below 2^31.

Read-modify-write
-----------------

A bank receives a sample at most every four clk_half cycles, and each of its
macros performs four read-modify-writes for it, one per cycle, for lags 4g to
4g+3 in that order. Per macro the pipeline is:

====== ======================================================================
Edge   Work
====== ======================================================================
1      read address and enable registered at the macro pins
2      the macro reads
3      read data registered at the macro pins
4      both 32-bit adds, result registered at the write pins
5      the macro writes
====== ======================================================================

The read-modify-write therefore takes five clk_half edges, and the macro
writes three edges after it reads. The same word is read again no sooner than
four operations later, on edge 6 or after, so every read returns the last write
of its word and no value is forwarded. An assertion in the pipeline checks that
no read meets a pending write to its word. The project's macro model returns X
for a read of a word that is written on the same edge, so a pipeline that let
the two meet would fail the testbench.

Each macro reads and writes only for the operations below, one word on each
clk_half edge with its enable high. Both enables are low in every other cycle.

=================================== ===== ======
Operation                           Reads Writes
=================================== ===== ======
kept sample of the macro's bank     4     4
bus read of one of its words        2     0
zero sweep                          0     128
=================================== ===== ======

The solver and the host read the banks over one bus from clk_qtr, and each
read holds its request for a whole clk_qtr cycle, so the macro reads the word
on both clk_half edges of that cycle. A reset cuts short the operations in
flight.

Bin counts
----------

Each bank counts its kept samples in 32 counters of 16 bits, indexed by
{p, e} of the sample. The bins of lag j follow by rotating the phase, so the
solver can divide every sum by its sample count.

Zero sweep
----------

The macros have no reset. Every window starts with a sweep that writes zero to
all 128 words of every macro, one word a cycle (173 ns), and every release of
``rst_sym_n`` starts such a sweep. The counts are cleared with it.

Window sequence
---------------

The bank control runs on clk_half:

1. After reset it sweeps and goes idle.
2. When RUN is set, or a START command arrives while idle, it sweeps, waits
   until the solver has finished its previous pass (``solver_ack`` low), and
   opens a window.
3. When the window unit reports the window filled, it waits 24 cycles for the
   pipeline to drain and raises ``banks_full``.
4. When the solver acknowledges that it has read the banks, it drops
   ``banks_full`` and counts the window. If RUN is still set it goes back to
   step 2, so the next sweep overlaps the solver's computation; otherwise it
   goes idle and the accumulators keep the window's sums for the host.
5. When the window unit reports the window timed out instead of filled, it
   waits the same 24 cycles and raises no ``banks_full``. If RUN is set at the
   end of the wait it goes back to step 2, otherwise it goes idle and the
   accumulators keep the timed-out window's sums.

The next window therefore opens only after the trims and taps of the previous
update have loaded and the programmed settling time has passed. A window
receives no samples until it opens; samples that arrive meanwhile are set
aside and counted. Clearing RUN lets the open window, or the one whose sweep
has begun, finish, when it fills or when it times out.

Window time-out
---------------

A window that receives too few samples, for example because the front end
stops delivering them under RUN, is closed by a time-out of T clk_half cycles
(WINDOW_TIMEOUT). T = 0 turns the time-out off, and a window that receives no
samples then stays open until ``rst_sym_n``.

The window unit counts the cycles in which a window is open, starting at 1 in
the first one. The window times out at the end of cycle T unless bank 1
receives its W-th kept sample in that cycle, in which case it closes as filled
and no time-out is counted. A timed-out window is therefore open for exactly T
cycles, and OPEN_CYCLES grows by T. A window that fills is open up to and
including the cycle of its W-th kept sample. A sample that reaches stage 4 in
cycles 1 to T has the outcome that it has in any open window. The count is
compared with T in every open cycle, so a T written while a window is open at
or below the count already reached times that window out at the end of the
first cycle that sees the new value.

At a time-out the window unit sets the sticky STATUS bit timed out and adds one
to TIMEOUTS. The timed-out window raises no ``banks_full``, so the solver makes
no pass for it. The trims and taps, store words 128 to 140 (profile, errors and
result), the STATUS bits last window flagged and last window updated, and the
count of windows completed keep their values.

No solver pass is in flight while a window is open, because a window opens only
after ``solver_ack`` has fallen, and the solver drops it only at the end of its
pass, after any load and the settling time. An APPLY load can be in flight at a
time-out. It completes as it would in an open window, and the time-out neither
waits for it nor changes the trims and taps that it loads.

Under RUN, with the solver idle, the first open cycle of the next window
begins 155 clk_half cycles after the end of cycle T. The steps of the window
sequence give the figure:

====== =====================================================================
Cycles Step
====== =====================================================================
1      the bank control takes the time-out from the window unit
24     drain wait
128    zero sweep, one word a cycle
1      ``solver_ack`` found low
1      the window unit takes the open command from the bank control
155    in all
====== =====================================================================

Solver
======

The solver is a sequential datapath on clk_qtr with one 32 x 32 signed
multiplier in two stages, a 64-bit accumulator and a divider. It owns the store
(fakeram_256x64, single port, read data one cycle after the address).

Store layout
------------

============ ============================================================================
Words        Content
============ ============================================================================
0 to 79      gain matrix K, 20 rows of 8 signed Q16 entries: K[i][k] in word 4i + (k >> 1),
             bits [31:0] for even k and [63:32] for odd k
80 to 99     parameter i in word 80 + i: value [15:0], minimum [31:16], maximum [47:32]
             (all signed) and step bound [63:48] (unsigned)
100 to 127   free
128 to 135   profile y[p][e], written each window: word 128 + 2p + (e >> 2),
             16-bit field e mod 4
136 to 139   errors x[k], written each window: word 136 + (k >> 1), 32-bit field k mod 2
140          result of the last window: bit 0 updated, bit 1 flagged, bits [63:2] zero
141 to 255   free
============ ============================================================================

Parameters 0 to 7 are the driver trims and parameters 8 to 19 the
precompensation taps.

Algorithm
---------

When ``banks_full`` rises the solver reads, for both banks, the 32 lag-0 linear
accumulators (macro 0, words {00, p, e}) and the 32 bin counts, and then raises
``solver_ack``. For each phase p and position e, in integer arithmetic::

   S[p][e] = L0[p][e] + L1[p][e]                       (33 bits signed)
   C[p][e] = N0[p][e] + N1[p][e]                       (17 bits)
   y[p][e] = S / C truncated toward zero, saturated to 16 bits signed
             (0 where C = 0)
   A[p]    = sum over e of y[p][e]                          (amplitude)
   D[p]    = sum over e = 4..7 of y[p][e] - sum over e = 0..3 of y[p][e]   (timing)
   mA      = (sum over p of A[p]) >>> 2                     (floor)
   mD      = (sum over p of D[p]) >>> 2
   x[p]    = D[p] - mD          for p = 0..3                (timing errors)
   x[4+p]  = A[p] - mA          for p = 0..3                (amplitude errors)

The window is flagged when any C[p][e] is below MIN_COUNT. The profile, the
errors and the result word are written to the store in every window. When
SOLVE is set and the window is not flagged, each parameter is updated::

   acc   = sum over k of K[i][k] * x[k]                     (64 bits signed)
   delta = acc >>> 16, limited to [-step_i, +step_i]
   value = value_i + delta, limited to maximum_i, then to minimum_i

and written back with its bounds. The trims and taps are then loaded from the
parameter values: trim t is value_t[7:0] on ``trim_data[8t+7:8t]`` and tap t is
value_(8+t)[9:0] on ``tap_data[10t+9:10t]``. The solver writes the staging
registers in parts and commits them on one clk_qtr edge. After a load it waits
SETTLE clk_qtr cycles, which covers the TX-to-sampler latency, before dropping
``solver_ack``. The APPLY command performs the same load from the stored
values without an update.

Timing and the mean-removed errors make the update insensitive to the
absolute delay and gain of the lane: only the differences between the four
phases, which are the quadrature error, are driven to zero.

Taps and trims
==============

New taps and trims are written into staging registers on clk_qtr and
committed. Both load on the clk_qtr rising edge that ends the commit cycle:
the trim register's 64 bits on clk_qtr, and the tap register's 120 bits on
the clk_sym edge that coincides with it, and ``tap_load`` is high for the
symbol cycle that starts on that edge. The staging and tap registers stand
next to each other. The trims are launched on clk_qtr; ``trim_clk`` is clk_qtr
forwarded, and the front end captures on its next rising edge. Under reset the
taps are zero and each trim is 0x80.

Host
====

The host is an AHB-Lite slave on clk_fab that decodes a 4 KiB window, word
accesses only. Core registers live on clk_qtr and are reached through a
four-phase handshake with held data: the host raises a request with address,
direction and write data, the core acts once and raises an acknowledge with
read data and an error flag, and both return to idle. The configuration that
the core reads while running is written only through this handshake.

The core registers are clk_qtr flops. The window unit and the bank control
read the configuration (WINDOW, LINE_DELAY, STAMP, WINDOW_TIMEOUT and RUN)
directly on clk_half, and START and CLEAR reach clk_half as toggles, so each
command acts once. The statistics counters and the STATUS bit timed out are
clk_half flops that the core reads directly in the same way.

Crossings
=========

============================ ============= ================================ ===========================================
From                         To            What                             Structure
============================ ============= ================================ ===========================================
clk_smp                      clk_half      samples with stamps              Gray-pointer FIFO, 8 entries
clk_sym                      clk_smp       cycle counts                     Gray code, two-flop synchronizer per bit
clk_fab                      clk_qtr       register accesses                four-phase handshake with held data
clk_qtr                      clk_fab       read data and error              handshake return, held data
clk_sym                      clk_smp,      ``core_in_reset``                two-flop synchronizer
                             clk_fab
clk_smp                      clk_half      ``smp_in_reset``                 two-flop synchronizer
clk_fab                      clk_qtr       ``fab_in_reset``                 two-flop synchronizer
reset pins                   each domain   reset                            reset synchronizer
clk_sym, clk_half, clk_qtr   each other    all data                         timed synchronously, no synchronizer
============================ ============= ================================ ===========================================

Every asynchronous crossing keeps a bound in the constraints
(``set_max_delay -ignore_clock_latency`` with ``set_false_path -hold``), and no
clock groups are declared.
