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
function in the Ancenis-TQM specification.

Clocks
======

============ ============================= =========== ===================================================
Clock        Provided by                   Period (ps) Notes
============ ============================= =========== ===================================================
clk_sym      lane TX PLL, north pin        677.6       insertion delay matched to the TX DSP's tree
clk_half     divider inside the block      1355.2      nothing to provide
clk_qtr      divider inside the block      2710.4      nothing to provide, forwarded as ``trim_clk``
clk_smp      front end, south pin          3200        asynchronous to every other clock
clk_fab      SoC fabric, west pin          2000        asynchronous to every other clock
============ ============================= =========== ===================================================

The block's clock trees are built to an insertion delay of 380 ps at the slow
corner from each clock pin to every sink, the divided clocks included, which
is the insertion delay of the TX DSP's tree. The symbol tap and tap budgets
below are taken against the clock edge at the block's ``clk_sym`` pin with that
delay on both sides. The chip must therefore bring clk_sym to the block's pin
and to the TX DSP's clock pin with matched delay from a common point, or
correct both budgets by the difference.

clk_half and clk_qtr are divided from clk_sym inside the block and leave it
only as ``trim_clk``. ``trim_data`` is launched on clk_qtr and changes after a
rising edge of ``trim_clk``, and the front end captures it on the next rising
edge. clk_sym and clk_smp must come from independent references, or from
references with a deliberate offset, because the bins fill only through the
frequency offset between them (see `Frequency offset`_).

========== ========= =============================== ==============================================
Ports      Clock     Budget at the block's pins (ns) Meaning
========== ========= =============================== ==============================================
``sym_*``  clk_sym   input 0.305                     data arrives at most 305 ps after the edge
``tap_*``  clk_sym   output 0.27                     270 ps of the period is used in the TX DSP
``smp_*``  clk_smp   input 0.2 min, 1.44 max         data changes 0.2 to 1.44 ns after the edge
``trim_*`` trim_clk  output 1.08                     1.08 ns of the period is used in the front end
``ahb_*``  clk_fab   input 1.1, output 1.1           1.1 ns of the period is used in the fabric
========== ========= =============================== ==============================================

Scan
----

In scan (``scan_mode`` high) the dividers are bypassed and every reset
synchronizer passes its reset pin straight through. The chip shifts the 16
chains at 200 MHz with ``scan_en`` high and must drive all three clock pins
(``clk_sym``, ``clk_smp`` and ``clk_fab``) at 5 ns from its test clock. The
front end has no test clock, so the chip needs a mux ahead of the block's
``clk_smp`` pin for scan. The chain list is delivered with the netlist.
``scan_mode`` must be held low in functional mode, where ``scan_out`` reads low.

Resets
======

Each of the three reset pins is asynchronous and active low, and a pulse of any
width is caught. Each reset is applied and released on edges of its own clock,
so the clock of a domain must run while its reset is asserted and until the
release has passed through the synchronizer. After ``rst_sym_n`` falls, clk_sym
must run for at least 12 cycles, within which the divided clocks stop low.

The resets can be asserted and released in any order, and each one alone. The
crossings block their transfers while either side is in reset. At power-up all
three should be asserted with the clocks running and then released in any
order. The core registers answer with ERROR while ``HSTAT.core_in_reset`` is
set, so the host polls HSTAT before it programs the block.

============= ============================================================================
Reset         Effect seen from outside
============= ============================================================================
``rst_sym_n`` The symbol, clk_half and clk_qtr logic is reset. The taps return to zero and
              every trim to 0x80. ``trim_clk`` stops low and restarts 12 symbol cycles
              after the release. HSTAT.core_in_reset falls about 40 symbol cycles (27 ns)
              after the release, plus the synchronizers, and a window can open once
              the ring has filled, 128 symbol cycles after it. The solver store is not
              cleared, so the gain matrix and parameters are kept, but the trims and
              taps keep their reset values until the next update or APPLY.
``rst_smp_n`` Only the FIFO write side is reset. Samples offered during the reset and in the
              two clk_smp cycles before it are not stored.
``rst_fab_n`` Only the host interface is reset. The core keeps running, and a window
              sequence under RUN continues. ``ahb_hreadyout`` is low for about four
              clk_fab cycles after the release.
============= ============================================================================

The interface's section "Resets seen at the ports" gives every output during
and after each reset.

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

WINDOW, LINE_DELAY and STAMP are written only while no window is open (STATUS
bit 0 low). From then on windows follow one another, and each one that is not
flagged moves the trims and taps by a bounded step. STATUS gives the count of
completed windows and whether the last one was flagged or updated, and TRIM_LO,
TRIM_HI and TAP0 to TAP3 show the values at the ports.

Gain matrix and bounds
----------------------

The solver forms eight errors each window, the timing error of each phase
(x0 to x3) and the amplitude error of each phase (x4 to x7), and moves
parameter i by (sum over k of K[i][k] x[k]) >>> 16, within its step bound. K is
computed off chip from the measured sensitivity J, where J[k][i] is the change
in error k for a unit change of parameter i. J can be measured with the block
itself, by writing one parameter value in the store, applying it with
CMD.APPLY, running one window with SOLVE clear and reading the errors from
store words 136 to 139. With 20 parameters and eight errors the minimum-norm
step is K = -g J^T (J J^T)^-1, where a loop gain g below one keeps the loop
stable against noise in the errors. Each entry is stored as a signed Q16 value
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
0.10625 d UI per microsecond. A window of W kept samples per bank lasts::

   T = 2 W R × 3.2 ns,   R = 32 / LANES

and the sampling instants drift over it by::

   D = 2 W R × 340 × d × 10^-6 UI

The drift must be at least 4 UI, one full sweep of the 32 (phase, e) bins, which
gives d ≥ 5,882 / (W R) ppm. When D is at least 4 UI, every lag-0 bin receives at least W/32 samples of the 2W kept in a window, so a
MIN_COUNT up to W/32 does not flag a window for lack of offset.

==================== ============= ========================= ===================
W (LANES = 32)       Duration T    Least offset (D = 4 UI)   Drift D at 20 ppm
==================== ============= ========================= ===================
1,024 (reset value)  6.55 µs       5.74 ppm                  13.9 UI
8,192                52.4 µs       0.72 ppm                  111 UI
32,768               209.7 µs      0.18 ppm                  446 UI
==================== ============= ========================= ===================

For example, with the reset value W = 1,024 at LANES = 32 a window lasts
2 × 1,024 × 3.2 ns = 6.55 µs. A 20 ppm offset drifts 0.10625 × 20 × 6.55 =
13.9 UI in that time, 3.5 sweeps, so the least-filled bin holds 3/3.5 of the
mean of 64 samples, about 55, and MIN_COUNT must not exceed 55. Below 5.74 ppm
the window is too short, and W must grow in proportion. There is no upper limit
on the offset from the binning.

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
block times it through its own input budget. The setup of 1.00 ns at most
leaves 80 ps of the 1.08 ns trim budget in the same way, and the negative hold
fits the block's output minimum of zero. At chip level the sampler clock is
created on the instance's ``clk_smp`` pin with a period of 3200 ps. The outputs
are launched on the clock that the front end forwards, so their arcs start at
that output pin. OpenSTA warns about such arcs (STA-1212 and STA-1214) and times
them as written. The drive of ``clk_smp`` is not modelled, which is harmless
over the 2 µm between the two blocks.

The LEF abstract is a CLASS BLOCK macro of 433.0 µm by 4.32 µm with no site,
as wide as the block's outline. It is placed in R0 at the block's x origin,
with its north edge 2 µm below the block's south edge. Each of its pins then
faces the block pin of the same name across that channel, on the same layer,
and connects by a straight wire. The signal pins are 0.384 µm long at the
north edge, on M5 (0.024 µm wide) or M7 (0.032 µm wide). VSS and VDD are M8
straps along the whole macro at y = 0.48 to 0.96 µm and 1.92 to 2.40 µm. M1 to
M4 are obstructed over the whole macro and M5 to M7 up to y = 3.82 µm.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Pins, west to east
     - Centre x (µm)
     - Slots
   * - ``trim_data[0]`` to ``[31]``, ``trim_clk``, ``trim_data[32]`` to ``[63]``
     - 52.5
     - 65
   * - ``smp_time[0]`` to ``[9]``, ``smp_valid``, ``rst_smp_n``, ``clk_smp``,
       ``smp_data[0]`` to ``[11]``
     - 269.0
     - 25

The slots are 0.96 µm apart, the clock pin stands in the middle slot of its
group, and slot k from the middle lies at the centre plus 0.96 k µm, moved to
the nearest track of its layer (M5 at 0.012 + 0.048 i µm, M7 at
0.016 + 0.064 i µm). The clock pins and odd slots are on M7 and even slots on
M5. The trim group lies in the block's west region, beside the trim register,
and the sampler group in the centre region, beside the ingest. The
``rst_smp_n`` slot is the block's pin alone. It is driven from the chip's reset
logic through the channel, on M6. The block's south pins take exactly these
positions and layers, and the LEF is regenerated if they move.

Handover
========

================================== ===================================================
Item                               Source
================================== ===================================================
GDS of ``tqm``                     built by ``make views``
netlist of ``tqm`` and chain list  built by ``make views``
SDC, functional and scan shift     ``constraints/tqm_func.sdc``,
                                   ``constraints/tqm_shift.sdc``
LEF abstract of ``tqm``            built by ``make views``
Liberty of ``tqm``, SS and FF      built by ``make views``
parasitics (SPEF)                  built by ``make views``
front end model                    ``views/sampler/sampler_model.sv``
front end Liberty and LEF          ``views/sampler/sampler.lib``,
                                   ``views/sampler/sampler.lef``
================================== ===================================================

Known limitations
=================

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
* A window that receives no samples stays open until ``rst_sym_n``. When the
  front end stops delivering samples under RUN, the block waits, and
  ``rst_sym_n`` recovers it.
