=======================
Ancenis-TQM constraints
=======================

The block is timed in two modes from ``constraints/tqm_func.sdc`` (functional)
and ``constraints/tqm_shift.sdc`` (scan shift). Both are written in ps and fF,
the units of the ASAP7 libraries, and are read on the flat layout. Every limit
below comes from the specification's sections "Clocks" and "Crossings" and from
the block's sign-off limits.

Functional mode
===============

Clocks
------

========== ====================================== =========== ================= =====================
Clock      Defined on                             Period (ps) Setup uncertainty Relation
========== ====================================== =========== ================= =====================
clk_sym    port ``clk_sym``                       677.6       20.4              master
clk_half   ``u_clock_reset/u_half_mux.u_mux/Y``   1355.2      40.7              clk_sym edges 1, 3, 5
clk_qtr    ``u_clock_reset/u_qtr_mux.u_mux/Y``    2710.4      81.4              clk_sym edges 1, 5, 9
trim_clk   port ``trim_clk``                      2710.4      81.4              clk_qtr forwarded
clk_smp    port ``clk_smp``                       3200        96                asynchronous
clk_fab    port ``clk_fab``                       2000        60                asynchronous
========== ====================================== =========== ================= =====================

Setup uncertainty is 3% of each period, and hold uncertainty is 8 ps on every
clock. The divided clocks are generated on the outputs of the two bypass muxes,
with edges that put every clk_qtr rising edge on a clk_half rising edge, so a
clk_half to clk_qtr path is timed in 1355.2 ps. Each mux is a kit cell
(AO22x2) placed by ``rtl/tqm_clock_mux.sv``, because the layout is read flat
and a generated clock needs a leaf pin whose name survives synthesis.

``scan_mode`` and ``scan_en`` are held at 0. ``scan_in`` is held at 0 too,
since the chip ties the scan inputs low outside test. ``scan_out`` is low in
functional mode, so the stitched chains must gate it, or it becomes an
unconstrained output here.

Variation
---------

Cells and nets are derated by 5% early and late, which is about 19 ps on each
side of a 380 ps clock tree below its common point. The two SRAM macro types
have a typical view only and take 10%, which raises the clock-to-output of
218 ps to 240 ps.

Ports
-----

Every input is driven by ``BUFx4_ASAP7_75t_R``, the output stage of a
neighbouring block of moderate strength, within the limit of drive 8. Every
output is loaded with 5 fF, which is one input pin of the neighbour (about
0.5 fF) and 25 um of wire on M4 to M7 (0.15 to 0.19 fF/um).

The external delays of the symbol tap, the taps and the AHB-Lite ports count
from the mean clock arrival at the block's registers. The sampler inputs and
the trims count from the clock at the block's pin, because the front end
launches the samples on the clk_smp that it forwards and captures the trims on
``trim_clk``. The block keeps the rest of the period less the setup
uncertainty.

============ ============================================ ========= ======== ========== ========== ===========
Interface    Ports                                        Clock     From     Max (ps)   Min (ps)   Block (ps)
============ ============================================ ========= ======== ========== ========== ===========
symbol tap   ``sym_data``                                 clk_sym   mean     305        0          352.2
taps         ``tap_data``, ``tap_load``                   clk_sym   mean     270        0          387.2
sampler      ``smp_valid``, ``smp_data``, ``smp_time``    clk_smp   pin      1440       200        1664
trims        ``trim_data``                                trim_clk  pin      1080       0          1549
AHB-Lite     ``ahb_*``, inputs and outputs                clk_fab   mean     1100       0          840
============ ============================================ ========= ======== ========== ========== ===========

Crossings
---------

Every asynchronous crossing keeps a bound set by ``set_max_delay
-ignore_clock_latency``, with ``set_false_path -hold`` on the same paths. No
clock groups are declared. A bound counts from the launching register's clock
pin and includes the setup time of the capturing register.

A level or a Gray code into a two-flop synchronizer is bounded by the period of
the faster clock of the pair, which brings every bit to the first stage within
one period of either clock. Held data (fifo words, handshake address and data)
is used two edges of the receiving clock after its qualifier is seen, so the
same bound leaves at least one receiving period of margin.

====================== ================= ========= ============================================= =========================================== ==========
Crossing               From clock        To clock  From                                          To                                          Bound (ps)
====================== ================= ========= ============================================= =========================================== ==========
symbol reset           pin               clk_sym   ``rst_sym_n``                                 first stages of ``u_sym_reset``             677.6
sampler reset          pin               clk_smp   ``rst_smp_n``                                 first stages of ``u_smp_reset``             3200
fabric reset           pin               clk_fab   ``rst_fab_n``                                 first stages of ``u_fab_reset``             2000
stamp counts           clk_sym           clk_smp   ``stamp_gray``, ``stamp_gray_fall``           ``u_sync_stamp0``, ``u_sync_stamp1``        160
core in reset          clk_sym           clk_smp,  ``core_in_reset``                             synchronizers in ingest and host            677.6
                                         clk_fab
fifo write pointer     clk_smp           clk_half  write pointer, ``smp_in_reset``               read side synchronizers                     1355.2
fifo words             clk_smp           clk_half  ``entry_*`` of the write side                 clk_half registers                          1355.2
fifo read pointer      clk_half          clk_smp   read pointer                                  write side synchronizer                     1355.2
host request           clk_fab           clk_qtr   ``hs_req``, ``fab_in_reset``                  core_regs synchronizers                     2000
request data           clk_fab           clk_qtr   ``hs_addr``, ``hs_write``, ``hs_wdata``       ``access_*`` registers of core_regs         2000
core acknowledge       clk_qtr           clk_fab   ``hs_ack``                                    host synchronizer                           2000
response data          clk_qtr           clk_fab   ``hs_rdata``, ``hs_error``                    clk_fab registers                           2000
====================== ================= ========= ============================================= =========================================== ==========

A reset pin only clears the first stages of its synchronizer, so its bound
only keeps the wire within one period of that clock.

The stamp bits get a bound far below the others. The ingest picks the stamp
whose change point lies further from the sample's fine code, which tolerates a
spread of a quarter symbol period (169 ps) between the change points of the 16
bits. At the slow corner the shortest such path (the launching flop, the
inverter after its QN output and the setup of the first stage) takes about
120 ps, so the 160 ps bound leaves about 40 ps for wiring and the path delays
of the 16 bits differ by less than that. The launching flops stand beside the
first stages, so the clock skew between them adds little, and the spread stays
well under 169 ps. The spread itself is measured on the routed layout.

The staging-to-tap path from clk_qtr to clk_sym is an ordinary single-cycle
path with hold on the same edge, and has no exception.

Scan lockup latches
-------------------

The layout flow puts a lockup latch (``DLLx1``, transparent while its clock is
low) behind the last flop of a chain segment wherever the next flop of the
chain is clocked later, among them the latch behind the divider flop
``sym_phase[1]`` that leads into the first clk_sym flop of its chain. In the
functional mode the latch still stores whatever its D input carries, so its
setup and hold checks are timed like those of any register, although its
output reaches only a scan input, which ``scan_en`` at 0 keeps from every
functional path. No exception removes these checks, because the same latch
must pass them in the shift mode.

The divider flop and its latch hang on the same root buffer of clk_sym, so the
latch opens half a clk_sym period after the flop launches. In run 022 the
latch took its data through the 14-buffer hold chain that delays the divider
outputs for the logic clocked one insertion delay later, which brought the
data 81 ps after the latch opened. The path then borrowed 96 ps from the
latch (329.9 ps could have been borrowed) and gave the worst setup slack of
the block as 0 ps. The layout flow now gives the latch one buffer of its own
beside the divider, and the path meets the latch's opening edge without
borrowing.

The worst setup slack of each clock, with paths that end at a latch set apart,
is taken from the sign-off run's setup reports by ``scripts/setup_margin.py``.

Names
-----

Synthesis keeps each unit and each bank tile as a module, so every cell name
in the layout begins with its unit instance and a slash. Levels inside a unit
are joined by a dot (``u_ingest/u_write.u_sync_stamp0.meta[3]``). The
constraints name cells this way, with wildcards that stay inside one register
or synchronizer.

Shift mode
==========

Scan shifts at 200 MHz. ``scan_mode`` and ``scan_en`` are held at 1, so the
bypass muxes pass clk_sym to the divided domains, and the reset pins are held
at 1 because the tester keeps them high while it shifts.

========== ================================== =========== =================
Clock      Defined on                         Period (ps) Setup uncertainty
========== ================================== =========== =================
clk_sym    port ``clk_sym``                   5000        150
clk_smp    port ``clk_smp``                   5000        150
clk_fab    port ``clk_fab``                   5000        150
trim_clk   port ``trim_clk``, from clk_sym    5000        150
========== ================================== =========== =================

Hold uncertainty is 8 ps, and drivers, loads and derates are as in the
functional mode. Every port has half the shift period outside the block (2500
ps maximum, 0 minimum), since the length of the chip's scan routing to the
tester is not known here. The block keeps 5000 - 2500 - 150 = 2350 ps for each
scan path, more than three periods of the functional clk_sym. A chain runs on
one shift clock, and the chain order decides which scan port feeds which clock,
so ``scan_in`` and ``scan_out`` are timed against all three shift clocks. The
functional ports are timed against their own clocks with the same budget.

The crossing bounds of the functional mode are kept, because the shift clocks
still meet on those paths, and hold repair must not lengthen them.

The sign-off configuration gives every port the driver ``BUFx4_ASAP7_75t_R``
and a load of 5 fF in both modes, and holds these budgets for the shift mode:

========= ========== =========== ===========
Ports     Modes      Input (ns)  Output (ns)
========= ========== =========== ===========
``*``     shift      0.0, 2.5    0.0, 2.5
========= ========== =========== ===========
