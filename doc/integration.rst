=============================
Ancenis-TQM integration notes
=============================

Ancenis-TQM (``tqm``) is placed in the lane between the TX DSP to the north and
the analog front end to the south. It takes the 144-bit symbol tap from the TX
DSP and returns the precompensation taps to it. The sampler front end below it
delivers the samples and takes the driver trims, and the SoC fabric programs it
over AHB-Lite from the west. The front end is not part of the block. Its
behavioural model, Liberty view and LEF abstract are handed over with it.

The ports and registers are specified in the Ancenis-TQM interface, and the
function in the Ancenis-TQM specification. The outline, pins, clock figures
and scan chains below come from run 033, the layout of release 2.2; the other
figures come from run 024 unless a row says otherwise.

Outline and pins
================

The block is 358.24 um wide and 58.32 um high (20,892 um\ :sup:`2`), with
its origin at the south-west corner. Pins stand on the west, north and south
edges, and none on the east edge. Horizontal edges carry pins on M5 and M7,
and the west edge on M4 and M6. Pins keep 0.2 um clear of the power straps
that reach the edges. The positions are the centres of the pins in the routed
database, along the edge from the origin.

===== ================== ====== ================== ==========
Edge  Ports              Bits   Position (um)      Layers
===== ================== ====== ================== ==========
north ``tap_data``       120    169.62 to 189.42   M5, M7
north ``sym_data``       144    171.47 to 242.70   M5, M7
north ``rst_sym_n``      1      181.16             M5
north ``tap_load``       1      185.87             M5
north ``clk_sym``        1      203.72             M5
south ``trim_clk``       1      19.02              M5
south ``trim_data``      64     45.61 to 49.07     M5, M7
south ``rst_smp_n``      1      183.08             M5
south ``smp_valid``      1      187.41             M7
south ``clk_smp``        1      187.98             M5
south ``smp_time``       10     189.46 to 196.62   M5, M7
south ``smp_data``       12     199.69 to 200.27   M5, M7
west  ``scan_in``        16     1.26 to 57.42      M4, M6
west  ``ahb_hwdata``     32     5.48 to 37.93      M4, M6
west  ``scan_out``       16     13.07 to 14.70     M4, M6
west  ``scan_mode``      1      28.33              M4
west  ``scan_en``        1      34.28              M4
west  ``rst_fab_n``      1      36.49              M4
west  ``ahb_haddr``      12     41.77 to 48.53     M4, M6
west  ``ahb_hrdata``     32     48.02 to 55.98     M4, M6
west  ``ahb_hsize``      3      48.40 to 48.59     M4, M6
west  ``clk_fab``        1      50.19              M6
west  ``ahb_hwrite``     1      50.89              M4
west  ``ahb_hready``     1      51.85              M4
west  ``ahb_hsel``       1      51.95              M4
west  ``ahb_htrans``     2      51.98 to 57.52     M4, M6
west  ``ahb_hresp``      1      53.52              M6
west  ``ahb_hreadyout``  1      53.68              M4
===== ================== ====== ================== ==========

The symbol, tap and clock pins lie over the centre region beside the history
macros and the symbol tap, the trim pins over the west region beside the trim
register, and the sampler pins over the centre region beside the ingest. The
pin placer chooses the exact slots within those spans, so a new layout can move
them. The LEF abstract of the hand-off gives the final positions, and the
sampler's abstract is written from them.

Power
=====

The supply pins ``VDD`` and ``VSS`` are the M8 straps, 1.6 um wide at a pitch
of 10.8 um, which run the whole length of the strip. Shapes of lower layers
that reach the edge are not pins. The chip connects its M9 grid to the M8
straps by vias along their length.

=========== ====== ========== ========== ============ ===========================
Layer       Dir    Width (um) Pitch (um) Extent       Connects
=========== ====== ========== ========== ============ ===========================
M1, M2      horiz  0.018      0.54       rows         cell rails
M5          vert   0.120      10.8       core         rails, M6
M5          vert   0.120      2.4        each macro   macro M4 supply pins, M6
M6          horiz  0.288      5.4        core         M5, M7
M7          vert   0.544      5.4        whole strip  M6, M8
M8          horiz  1.600      10.8       whole strip  M7, the chip's grid
=========== ====== ========== ========== ============ ===========================

The static IR drop at the slow corner is 1.23% on VDD and 1.28% on VSS (7.7
and 8.1 mV) against the specification's 3% of 0.63 V, with the M8 straps as
the source. The worst points are a cell of tile 6 (VDD) and a macro clock
buffer over the tile 3 macros (VSS).
The drop of the chip's grid down to the M8 straps adds to it, so the chip's
share of the 3% is what the block leaves, about 1.6%.

The drop is computed from the power of the workload bench at SS, 102.2 mW.
The macros' part of it comes from the kit's Liberty, which charges 1.345 pJ on
every edge of a macro clock pin: about 6.0 mW for a history macro, 4.0 mW for
an accumulator macro and 1.0 mW for the store, 82 mW in all. The
specification's estimate of the same macros is 28.3 mW (1.8, 1.4 and 0.5 mW
each). The figure is therefore an overestimate on the safe side, and no
macro power is added to it.

Clocks
======

============ ============================= =========== ==================================================
Clock        Provided by                   Period (ps) Notes
============ ============================= =========== ==================================================
clk_sym      lane TX PLL, north pin        677.6       insertion delay matched to the TX DSP's tree
clk_half     divider inside the block      1355.2      nothing to provide
clk_qtr      divider inside the block      2710.4      nothing to provide, forwarded as ``trim_clk``
clk_smp      front end, south pin          3200        asynchronous to every other clock
clk_fab      SoC fabric, west pin          2000        asynchronous to every other clock
============ ============================= =========== ==================================================

The block's clock trees are built to an insertion delay of 380 ps at the slow
corner from each clock pin to every sink, the divided clocks included, which
is the insertion delay of the TX DSP's tree. The measured delays are the means
over each clock's registers and macro clock pins on the routed block with
extracted wires:

========= ============ ============ ============ ============
Clock     SS mean (ps) SS skew (ps) FF mean (ps) FF skew (ps)
========= ============ ============ ============ ============
clk_sym   386.0        52.8         245.9        12.8
clk_half  382.8        35.0         245.3        29.5
clk_qtr   381.3        29.2         234.0        14.9
clk_smp   374.2        8.8          240.0        5.8
clk_fab   388.3        3.4          249.9        3.1
========= ============ ============ ============ ============

The symbol tap and tap budgets below are taken against the clock edge at the
block's ``clk_sym`` pin with that delay on both sides. The chip must therefore
bring clk_sym to the block's pin and to the TX DSP's clock pin with matched
delay from a common point, or correct both budgets by the difference. clk_sym
stands 6.0 ps above 380 ps at SS, inside the specification's tolerance of
19 ps, and the chip must count that difference against the tap budgets.

clk_half and clk_qtr are divided from clk_sym inside the block and leave it
only as ``trim_clk``, which is clk_qtr taken from the clk_qtr tree to the
``trim_clk`` pin. ``trim_data`` is launched on clk_qtr and changes after a
rising edge of ``trim_clk``, and the front end captures it with ``trim_clk`` on
the next rising edge. The constraints create ``trim_clk`` as a clock generated
from clk_qtr at the port, so the trim budget counts from the edge at the pin.
clk_sym and clk_smp must come from independent references, or from references
with a deliberate offset, because the bins fill only through the frequency
offset between them (see `Frequency offset`_).

Port timing
===========

In the functional mode the external delays of the symbol tap, the taps and the
AHB-Lite ports count from the mean clock arrival at the block's registers. The
sampler inputs count from clk_smp at the block's pin, and the trims from
``trim_clk`` at its pin. The block keeps the rest of the period less the setup uncertainty (3%
of the period). Every input is driven by ``BUFx4_ASAP7_75t_R`` and every output
carries 5 fF.

========== ========= =================================== ============================================
Ports      Clock     Outside the block (ns)              Meaning
========== ========= =================================== ============================================
``sym_*``  clk_sym   input 0.305                         data arrives at most 305 ps after the edge
``tap_*``  clk_sym   output 0.27                         270 ps of the period is used in the TX DSP
``smp_*``  clk_smp   input 0.2 min, 1.44 max             data changes 0.2 to 1.44 ns after the edge
``trim_*`` trim_clk  output 1.08                         1.08 ns of the period is used in the front end
``ahb_*``  clk_fab   input 1.1, output 1.1               1.1 ns of the period is used in the fabric
========== ========= =================================== ============================================

In scan shift every port has 2.5 ns of the 5 ns shift period outside the block,
both for inputs and outputs, minimum 0, against clk_sym, clk_smp and clk_fab.
The reset and mode pins are static in both modes.

Resets
======

Each of the three reset pins is asynchronous and active low, and a pulse of any
width is caught. Each reset is applied and released on edges of its own clock,
so the clock of a domain must run while its reset is asserted and until the
release has passed through the synchronizer. After ``rst_sym_n`` falls, clk_sym
must run for at least 16 cycles, within which the divided clocks stop low.

The resets can be asserted and released in any order, and each one alone. The
crossings block their transfers while either side is in reset. At power-up all
three should be asserted with the clocks running and then released in any
order. The core registers answer with ERROR while ``HSTAT.core_in_reset`` is
set, so the host polls HSTAT before it programs the block.

============= ============================================================================
Reset         Effect seen from outside
============= ============================================================================
``rst_sym_n`` The symbol, clk_half and clk_qtr logic is reset. The taps return to zero and
              every trim to 0x80, and ``trim_clk`` stops low until the divider restarts.
              HSTAT.core_in_reset is set until the divided domains leave reset, and a
              window can open once the ring has filled after the release. The solver
              store is not cleared, so the gain matrix and parameters are kept, but the
              trims and taps keep their reset values until the next update or APPLY.
``rst_smp_n`` Only the FIFO write side is reset.
``rst_fab_n`` Only the host interface is reset. The core keeps running, and a window
              sequence under RUN continues.
============= ============================================================================

The interface's section "Resets seen at the ports" gives every output during
and after each reset.

Scan
====

The block has 16 scan chains of SDFH and SDFL flops, with ``scan_in[i]`` and
``scan_out[i]`` on the west edge. ``scan_mode`` high bypasses the dividers, so
clk_half and clk_qtr follow clk_sym, and every reset synchronizer passes its
reset pin straight through. ``scan_en`` high selects the scan path. The tester
shifts at 200 MHz and holds the three reset pins high while it shifts, so the
chip drives all three clock pins (``clk_sym``, ``clk_smp`` and ``clk_fab``) at
5 ns from its test clock. The front end has no test clock, so the chip needs a
mux ahead of the block's ``clk_smp`` pin for scan. ``scan_mode`` must be held
low in functional mode, where ``scan_out`` reads low.

========= ============ ============================ =================
Chains    Shift clock  Functional clock tree        Flops per chain
========= ============ ============================ =================
0         clk_fab      clk_fab                      104
1         clk_smp      clk_smp                      423
2         clk_sym      clk_sym                      515
3 to 13   clk_sym      clk_half                     833 or 834
14, 15    clk_sym      clk_qtr                      876
========= ============ ============================ =================

Each chain stays on one clock tree, so its flops shift on one skew budget.
Two lockup latches (``scan_lockup_1`` and ``scan_lockup_2``, DLLx1) stand in
chain 2, one where the chain passes from rising-edge to falling-edge flops
of the symbol tap and one after the divider flops at the clk_sym root. The
chain list, with the order of the flops, is handed over with the netlist.

Programming
===========

The host programs the block through the registers of the Ancenis-TQM interface,
section "Registers". After the resets it proceeds as follows:

1. Poll HSTAT until ``core_in_reset`` reads zero, and read ID to find LANES
   (ID is 0x5451_4D00 + LANES).
2. Load the gain matrix into store words 0 to 79 and the 20 parameters with
   their bounds into words 80 to 99 (half ``h`` of word ``w`` is at byte address
   0x800 + 8w + 4h). Write CMD.APPLY to drive the starting trims
   and taps from the stored values.
3. Write WINDOW, MIN_COUNT and SETTLE (see `Frequency offset`_ for W and
   MIN_COUNT). SETTLE, in clk_qtr cycles of 2.71 ns, must cover the
   TX-to-sampler latency and the driver's settling after a trim change.
4. Find the stamp change code and write STAMP.
5. Find the line delay with a lag scan and write LINE_DELAY.
6. Write CTRL with RUN and SOLVE set.

WINDOW, LINE_DELAY, STAMP and WINDOW_TIMEOUT are written only while no window
is open (STATUS bit 0 low). From then on windows follow one another, and each
one that is not flagged moves the trims and taps by a bounded step. STATUS gives
the count of completed windows, whether the last one was flagged or updated and
whether a window has timed out, and TRIM_LO, TRIM_HI and TAP0 to TAP3 show the
values at the ports.

Gain matrix and bounds
----------------------

The solver forms eight errors each window, the timing error of each phase
(x0 to x3) and the amplitude error of each phase (x4 to x7), and moves
parameter i by (sum over k of K[i][k] x[k]) >>> 16, within its step bound. K is
computed off chip from the measured sensitivity J, where J[k][i] is the change
in error k for a unit change of parameter i. J can be measured with the block
itself, by writing one parameter value in the store, applying it with
CMD.APPLY, running one window with SOLVE clear and reading the errors from
store words 136 to 139. The errors are mean-removed in two groups of four, so
the rows of each group of J sum to zero and J J^T has a rank of six at most,
with no inverse. The minimum-norm step is therefore K = -g J^+, with J^+ the
pseudo-inverse of J, where a loop gain g below one keeps the loop stable
against noise in the errors. Each entry is stored as a signed Q16 value
(K × 65536, rounded).

Only the low bits of a parameter reach the port (bits [7:0] for a trim and
[9:0] for a tap). The minimum and maximum of each parameter must therefore keep
its value inside the range of that field, in the encoding that the driver and
the TX DSP use.

Stamp change code
-----------------

The two stamps of a sample differ by one exactly when its fine code f lies in
the half period that starts at the true change code f0, whatever STAMP holds.
The counters OCTANT0 to OCTANT7 count such samples by f[9:7]. To find f0, the
host writes CMD.CLEAR, lets the sampler run for a time in which the sampling
instants drift by at least 4 UI (see `Frequency offset`_), and reads the eight
counters. No window needs to be open. Three consecutive octants a+1 to a+3
(modulo 8) then read full and a+5 to a+7 read near zero, and the two octants a
and a+4 share one full count between them. The change code is::

   f0 = 128 a + 128 c(a+4) / (c(a) + c(a+4))

For example, counts of 0, 0, 9,800, 39,100, 39,000, 39,050, 29,300 and 0 give
a = 2 and f0 = 256 + 128 × 29,300 / 39,100 = 352. The stamp choice tolerates an
error in STAMP of up to a quarter period (256 codes) less the spread of the
stamp bits' change points, so an estimate within 32 codes leaves nearly all of
that margin to the spread.

When STAMP and the true change code lie on opposite sides of code 0 (for
example a true change code of 30 and a STAMP of 940), every sample is placed
one cycle (72 UI) later, which the line delay must absorb. A line delay found
under one STAMP therefore holds only while STAMP stays on the same side of
code 0.

Line delay
----------

The line delay L, in eighths of a UI, is 576 Dc + Du. When L is short of the
true TX-to-sampler latency by j UI, the main cursor of the correlation appears
at lag j, and when L is too long it falls outside the 32 lags. The coarse scan
therefore starts at L = 0 and, for each trial value, runs one window with
CMD.START and SOLVE clear. Once STATUS shows the banks idle and the solver not
busy, the host sums the 64 linear accumulators of each lag (both banks, four
phases and eight positions, read through ACC_ADDR and ACC_DATA). When one lag j
stands out, L is increased by 8j, which moves the peak to lag 0. Otherwise L is
increased by 256 (32 UI) and the scan goes on, so the range of 128 cycles takes
at most 288 trials.

The fine step then centres the pulse in the eighth-UI positions. The host reads
the lag-0 profile from store words 128 to 135, forms the timing sum of each
phase (positions 4 to 7 less positions 0 to 3) and their mean, and moves Du by
one eighth at a time until the mean changes sign. The update itself removes the
mean timing of the four phases, so this step affects only the binning of the
samples.

Frequency offset
================

The sampler period is exactly 340 UI at nominal frequencies, and 340 is a
multiple of 4, so without an offset every sample of a window falls in the same
few (phase, e) bins and the window is flagged. An offset of d ppm between the
two references moves the sampling instants against the symbols by
0.10625 d UI per microsecond, and by s = 340 R |d| × 10^-6 UI from one kept
sample to the next. A window of W kept samples per bank lasts::

   T = 2 W R × 3.2 ns,   R = 32 / LANES

and the sampling instants drift over it by::

   D = 2 W R × 340 × |d| × 10^-6 UI

The 32 bins are not equally wide. A position u = (9 f) >> 4 spans one or two
fine codes, and the kept samples of a window visit the UI of a cycle in a
pattern of their own, so a bin fills in proportion to its width only when the
instants sweep the 4 UI of the four phases several times, in steps that are
small against an eighth of a UI. Two conditions give that:

* D of at least 16 UI, four sweeps, which needs |d| ≥ 23,529 / (W R) ppm;
* s of at most 1/32 UI, four steps in an eighth, which needs
  |d| ≤ 91.9 / R ppm: 91.9 ppm at LANES = 32, 46.0 at 16 and 23.0 at 8.

With both, every lag-0 bin receives at least W/48 of the 2W kept samples, so a
MIN_COUNT up to W/48 does not flag a window for lack of offset. Both also need
W of at least 256. A larger offset steps past bins: at LANES = 32 and
1,176 ppm the instants step 0.4 UI, and 12 to 16 of the 32 bins receive
samples, whatever W is. A smaller drift leaves some bins short or empty: at
LANES = 8 and 70 ppm (s = 0.095 UI), W = 32 to 41 (D = 6.1 to 7.8 UI) left a
bin empty in some start phases.

============== ============= ========================== ==================
W (LANES = 32) Duration T    Least offset (D = 16 UI)   Drift D at 40 ppm
============== ============= ========================== ==================
1,024 (reset)  6.55 µs       23.0 ppm                   27.9 UI
8,192          52.4 µs       2.87 ppm                   223 UI
32,768         209.7 µs      0.72 ppm                   891 UI
============== ============= ========================== ==================

For example, with the reset value W = 1,024 at LANES = 32 a window lasts
6.55 µs. A 40 ppm offset drifts 27.9 UI in that time, in steps of 0.0136 UI,
and the least-filled bin held 51 samples (the mean is 64) in the worst of 300
start phases of each sign. A 20 ppm offset drifts only 13.9 UI, below the
least offset, and W must then grow in proportion.

These figures come from ``scripts/offset_bins.py``, which bins the kept
samples by the specification's formulas. Its counts equal those of the
testbench's reference model in 1,000 random cases (``make offset-bins``). Its
sweep of 400,000 random cases within both conditions (each LANES, W from 256
to 32,768, offsets of either sign, random start phase and line delay, seeds 11
to 14) found no bin below W/48; the least-filled held W/39.5.

Sampler front end views
=======================

The front end is described as one cell, ``sampler``, by three views in
``views/sampler/``: the behavioural model ``sampler_model.sv``, the Liberty view
``sampler.lib`` and the LEF abstract ``sampler.lef``.

============== ======== ========= ============================================================
Pin            Dir      Clock     Timing in ``sampler.lib``
============== ======== ========= ============================================================
``clk_smp``    out      clk_smp   forwarded clock, where the chip creates clk_smp
``smp_valid``  out      clk_smp   1.33 to 1.35 ns after ``clk_smp``
``smp_data``   out      clk_smp   as ``smp_valid``
``smp_time``   out      clk_smp   as ``smp_valid``
``trim_clk``   in                 capture clock, 1.5 fF
``trim_data``  in       trim_clk  setup 0.96 to 1.00 ns, hold -0.025 to -0.05 ns, 0.6 fF
============== ======== ========= ============================================================

The Liberty view is at the ASAP7 slow corner (0.63 V, 100 °C), in ps and fF.
Its output arcs give the late edge of the sampler outputs, which leaves 90 ps
of the 1.44 ns budget for the wires and slews between the two blocks. The early
edge of 0.2 ns is a fast-corner figure that the view does not carry, and the
block times it through its own input budget, from clk_smp at its pin. The setup of 1.00 ns at most
leaves 80 ps of the 1.08 ns trim budget in the same way, and the negative hold
fits the block's output minimum of zero. At chip level the sampler clock is
created on the instance's ``clk_smp`` pin with a period of 3200 ps. The outputs
are launched on the clock that the front end forwards, so their arcs start at
that output pin. OpenSTA warns about such arcs (STA-1212 and STA-1214) and times
them as written. The drive of ``clk_smp`` is not modelled, which is harmless
over the 2 µm between the two blocks. The model has no trim inputs, because the
testbench checks the trims at the block's ports.

The LEF abstract is a CLASS BLOCK macro of 358.24 µm by 4.32 µm with no site,
as wide as the block. It is placed in R0 at the block's x origin, with its
north edge 2 µm below the block's south edge. Each of its pins then faces the
block pin of the same name across that channel, at the same x and on the same
layer, and connects by a straight wire. ``make sampler-lef`` writes it from the
block's south pins in the routed database, so it is written again whenever
they move. The signal pins are 0.384 µm long at the north edge. VSS and VDD
are M8 straps along the whole macro. M1 to M4 are obstructed over the whole
macro and M5 to M7 up to y = 3.82 µm. ``rst_smp_n`` is not a pin of the
front end. It is driven from the chip's reset logic through the channel.

Hand-off views
==============

``make handoff`` writes the views from the routed database into
``build/handoff`` and checks that they agree with each other. Each mode and
corner is written in an OpenROAD session of its own, with the parasitics of
sign-off's extraction and from the constraints without their
``set_driving_cell`` lines, because a driving cell on a clock port would enter
every arc of the models.

=========================================== ===================================================== ===========================================================
File                                        Content                                               Limits
=========================================== ===================================================== ===========================================================
``tqm.gds``                                 the routed block                                      no memory layout, the 20 macros are empty cells
``tqm.v``                                   final netlist with taps and fill                      flat, with escaped names that hold ``/``
``tqm_logical.v``                           final netlist without taps, fill and decap            tie cells kept
``tqm_scan_chains.txt``                     the 16 chains with the order of their flops
``tqm.lef``                                 LEF abstract, pins on their edges and layers          no antenna data, supply pins are the M8 straps
``tqm_func_SS.lib``, ``tqm_func_FF.lib``    timing models of the functional mode, late edges      macro timing is an estimate
``tqm_shift_SS.lib``, ``tqm_shift_FF.lib``  timing models of the shift mode, late edges           macro timing is an estimate
``tqm_func_SS_min.lib`` and the other three the same models with the early output edges           read as the min library of their model
``tqm_SS.spef``, ``tqm_FF.spef``            parasitics of the routed block                        one set of extraction rules serves both corners
``tqm_func_SS.sdc``, ``tqm_func_FF.sdc``,   constraints of each mode and corner that stand alone  see `Standalone constraints`_
``tqm_shift_SS.sdc``, ``tqm_shift_FF.sdc``
``sampler_model.sv``, ``sampler.lib``,      the front end's model, Liberty and LEF                see `Sampler front end views`_
``sampler.lef``
=========================================== ===================================================== ===========================================================

Timing models
-------------

Each model is one cell, ``tqm``, in a library named after its mode and corner
(``tqm_func_SS`` for example), in ps and fF. The writer writes the mode whose
constraints are in force, and Liberty has no modes, so each mode has models of
its own. Every arc counts from the clock edge at the block's pin, with the
clock tree inside the block, its 5% derate and the macros' 10% already in
it. A parent therefore sets a derate of 1.0 on the ``tqm`` instance.

The setup and hold arcs of an input are those of its worst path in the block's
own timing: the data delay and setup time less the clock arrival at the
register, and the clock arrival and hold time less the data delay. An output's
arcs are its arrival after the clock edge, measured on the block at external
loads of 1.44, 5, 11.52, 23.04 and 46.08 fF with the parasitics read again at
each load. They include the block's wire to the pin, so an output pin has no
capacitance of its own. A Liberty arc holds one delay, so the late edges stand
in the model and the early ones in its min library (``_min``), which a timer
reads beside it (``read_liberty -min`` in OpenSTA). Hold at the outputs must
be timed with both.

The models leave out the clock tree path arcs of the writer and the arcs
between ``trim_clk`` and itself that the writer derives from the generated
clock on that port. ``trim_data`` is launched on clk_qtr, a clock divided
inside the block, for which the writer gives no arc. Its arcs in both modes are
measured like the others, from ``clk_sym``, whose edge the clk_qtr edge
follows.

================================ ============================================================ ==================================
Chip-level analysis              Models                                                       Constraints
================================ ============================================================ ==================================
functional setup                 ``tqm_func_SS.lib`` with ``tqm_func_SS_min.lib``               ``tqm_func_SS.sdc``
functional hold                  ``tqm_func_FF.lib`` with ``tqm_func_FF_min.lib``, and the      ``tqm_func_FF.sdc``, ``tqm_func_SS.sdc``
                                 SS pair
scan shift setup                 ``tqm_shift_SS.lib`` with ``tqm_shift_SS_min.lib``             ``tqm_shift_SS.sdc``
scan shift hold                  ``tqm_shift_FF.lib`` with ``tqm_shift_FF_min.lib``, and the    ``tqm_shift_FF.sdc``, ``tqm_shift_SS.sdc``
                                 SS pair
================================ ============================================================ ==================================

In the shift models the scan ports have arcs on the shift clocks with the
dividers bypassed: ``scan_in`` has setup and hold arcs and ``scan_out`` clock
to output arcs on the clock of its chain (see `Scan`_), and ``scan_en`` has
setup and hold arcs on each of the three shift clocks. The block's own shift
constraints hold ``scan_en`` at 1, so its sign-off does not time it. The shift
sessions release it and give it the budget of the other shift ports (2.5 ns
maximum, 0 minimum, against all three clocks), so its arcs are measured
figures with no sign-off limit behind them. ``scan_mode`` stays at 1 in the
shift models and has no arc. It selects the mode itself, and released it would
reach every register's asynchronous reset through the synchronizer bypass.
The chip must therefore set it before the first shift edge and hold it through
the test.

Standalone constraints
----------------------

The standalone constraints give numbers where the block's own constraints
name internal objects, so that every object in them resolves against the
model alone. They hold the clocks of the block's pins with their periods and
uncertainties, the case analysis and loads of the ports, and the port delays,
and their first line names the mode and the corner.

The block's port delays of the symbol tap, the taps and the AHB-Lite ports
count from the register whose clock arrival stands at each clock's mean (see
`Port timing`_). The standalone delays count from the clock edge at the
block's pin, so each of these carries the mean insertion delay of its clock at
that corner, at the late edge for a maximum and at the early edge for a
minimum, added to an input delay and subtracted from an output delay. The
sampler inputs and the trims already count from the pin and keep their
figures: 1440 ps and 200 ps on clk_smp, 1080 ps and 0 on ``trim_clk``. The
means are taken over the registers of each tree at their active edge, with
macros, clock gates and dividers aside, as sign-off takes them, and so stand
below the figures of `Clocks`_, which include the macro clock pins. The clk_smp
means serve the shift mode's scan budgets. The hand-off of the layout of run
033 wrote:

=============== =========== ========= ========= =========== ========= =========
Clock           SS mean     SS early  SS late   FF mean     FF early  FF late
=============== =========== ========= ========= =========== ========= =========
clk_sym, func   367.4       344.3     390.5     237.2       222.9     251.6
clk_sym, shift  357.4       331.2     383.6     236.7       220.5     252.9
clk_smp         370.1       346.4     393.9     238.0       223.4     252.6
clk_fab         384.1       360.0     408.3     248.1       233.0     263.1
=============== =========== ========= ========= =========== ========= =========

For example, the symbol tap's 305 ps becomes an input delay of 695.5 ps at SS
(305 + 390.5) and its minimum of 0 becomes 344.3 ps. In the shift mode the
bypass muxes put the divided trees on clk_sym, so its mean covers 11,440
registers against 519 in the functional mode.

``trim_clk`` is generated on its port from ``clk_sym``, on edges 1, 5 and 9
in the functional mode (clk_qtr forwarded) and divided by 1 in the shift mode,
with its arrival at the pin as source latency. ``trim_data`` and ``trim_clk``
share the clock path up to the clock mux driver, and the block's timing
removes the pessimism of that shared part, so the source latency is the early
arrival at the pin plus that part's spread and the late arrival less it. At
SS in the functional mode trim_clk arrives 211.4 to 243.8 ps after the
clk_sym edge, the shared part spreads by 25.3 ps, and the source latency is
236.7 ps early and 218.5 ps late (FF: 142.9 to 162.9 ps, 13.8 ps, 156.7 and
149.1 ps, and in the shift mode 210.8 and 198.2 ps at SS, 150.5 and 145.1 ps
at FF). In the functional mode ``trim_data`` changes only on every fourth
clk_sym edge, so a multicycle path of 4 (setup) and 3 (hold) from clk_sym to
trim_clk puts its launch on the clk_sym edge that starts the trim_clk period.

A parent does not need an arc from ``clk_sym`` to ``trim_clk``. The front end
captures ``trim_data`` on ``trim_clk``, both from the block, so the trim
budget rests on the two arrivals at the pins, and the source latency gives
trim_clk's arrival wherever a parent relates it to other clocks. The writer
relates an output only to the clock port whose edge launches it. In the
functional mode trim_clk comes through the divider flop and rises on every
fourth clk_sym edge only, so the writer cannot give the arc. In the shift mode
it would give one only with trim_clk left undefined, which would also lose
the trim budget at the pin. The arc is not written in either mode.

The standalone files leave out:

* the divided clocks clk_half and clk_qtr, which are generated on the bypass
  mux pins inside the block and reach no port but ``trim_clk``;
* the crossing bounds between the block's own registers, which act inside the
  model only and are met at the block's sign-off;
* the derates, which the arcs already hold;
* ``set_propagated_clock``, which the block's sessions set and the parent
  decides for itself.

Each reset pin keeps its bound and its hold false path from the pin. The
block bounds the pin to the first stages of its synchronizer without clock
latency, and the model's arc holds the clock arrival at that stage, so the
standalone bound is the block's less that arrival (677.6 ps becomes 333.3 ps
for ``rst_sym_n`` at SS). The bound still ignores clock latency, so that it
takes no clock uncertainty, as in the block.

Spare cells
===========

The layout holds 23 groups of spare cells for a change made in metal alone:
three in the west region (two west of the store and one below it), two in
every accumulator tile (one in the channel between the macros and one above
them) and four in the centre (one in each channel and two above the history
macros). Each group is 51 RVT cells, named ``spare_<region>_<n>_<role>``:

========================= ===========================================================
Cells                     Use in a metal-only change
========================= ===========================================================
4 DFFHQNx1, 1 DFFASRHQNx1 register bits, the second with an asynchronous set and reset
1 ICGx1                   the clock of the group's flops, or of a new register group
NAND2, NAND3, NOR2, NOR3, decode and enable terms, reset and load terms, mux selects
AOI21, OAI21, AOI22,
OAI22, XOR2
INVx1, INVx2              inversions, and Q from the flops' QN
BUFx2, BUFx4              a buffer for a longer wire
TIEHIx1, TIELOx1          constants
6 TIELOx1, 1 TIEHIx1      the tie-offs that hold the group's inputs (``tie_lo<k>``,
                          ``tie_hi<k>``)
========================= ===========================================================

Every register of the block lies within 35 um (Manhattan distance) of a
group's centre. The cells are fixed and keep their masters, places and
orientations in the hand-off DEF, netlists and GDS, and are in no scan chain.
Their inputs are on the group's tie nets (``spare_<region>_<n>_lo<k>`` and
``_hi<k>``) and their outputs are open. The flops' clock pins are on the net
``spare_<region>_<n>_clock``, which the group's clock gate drives with its
enable and test enable tied low. The gate's own clock pin hangs on the output
of the nearest register clock gate, so that timing sees every spare flop
clocked. The timing models and the LEF abstract are written from the layout
that holds them: the models' area is the outline's, and the abstract's
obstructions cover their rows. Their leakage is in sign-off's power figure,
and the models carry no power.

A metal-only change uses a spare cell in three steps: the wire from the tie
net to each input that the change needs is cut, the new nets are routed to
those inputs and to the output, and the cells that the change leaves out are
kept as they are. A spare flop that needs a clock of its own, or an edge in
every cycle, takes its clock pin, or the group's gate, off the gate's clock
net onto a leaf net of the clock that it needs. The group's clock gate then
serves as the gate of a new register group once its enable is cut from the
tie and routed to the enable. A flop behind the group's gate is clocked one
gate delay after the registers of the net that it hangs on, which the change
must time.

Estimates and open items
========================

* The kit's SRAM views are abstract and typical-only and have no layout. The
  GDS contains no memory layout, and every figure that rests on the macros
  (their timing with a 10% derate, power and IR drop) is an estimate. The chip
  must substitute memories with the same pins and timing.
* The front end's views are written by the project from the block's budgets. The
  Liberty view has the slow corner only, so hold at the sampler interface at
  the fast corner rests on the front end's 0.2 ns figure. The views carry no
  power.
* The latency from a symbol on ``sym_data`` to the sample that contains it, the
  front end and the ingest included, must stay below the ring's 128 cycles
  (86.7 ns). Older symbols are overwritten, and such samples are counted as
  STALE.
* WINDOW_TIMEOUT is zero after reset, and a window that receives no samples
  then stays open until ``rst_sym_n``. A time-out must exceed the time that a
  window takes to fill, 2W x 32/LANES sampler periods when no sample is stale
  (6.55 us, or 4,836 clk_half cycles, at W = 1024 and LANES = 32). A timed-out
  window makes no update and the next one opens after its sweep, so a front
  end that stops under RUN costs windows but needs no reset.
* Thin margins of run 033: hold at the fast corner has 2.8 ps to spare, at the
  write data of history macro 1; setup has 33.1 ps, on the divider's path into
  a lockup latch; the clk_sym skew is 52.8 ps at SS against 60 ps; and the
  final utilization of 64.97% leaves about 6 um2 under the 65% limit. A
  metal-only ECO adds no cell and uses the 1,173 spare cells in 23 groups (see
  `Spare cells`_); a change that needs new cells must stay within those 6 um2
  or move the limit.
* The models give ``trim_clk`` no arc from ``clk_sym`` (see `Standalone
  constraints`_). The arcs of ``scan_en`` in the shift models rest on the
  hand-off's own budget for it, and ``scan_mode`` has none.
