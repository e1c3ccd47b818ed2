======================
Ancenis-TQM interface
======================

The block has three clock inputs (``clk_sym``, ``clk_smp``, ``clk_fab``), each
with its own asynchronous active-low reset, and one forwarded clock output
(``trim_clk``). Every other port belongs to one of them.

Ports
=====

======= ==================== ===== ========= ==============================================================
Edge    Port                 Dir   Clock     Description
======= ==================== ===== ========= ==============================================================
north   ``clk_sym``          in              symbol clock, 1.4757 GHz
north   ``rst_sym_n``        in    async     resets the symbol, clk_half and clk_qtr logic
north   ``sym_data[143:0]``  in    clk_sym   72 symbols a cycle, symbol 0 in [1:0], TX DSP Gray level code
north   ``tap_data[119:0]``  out   clk_sym   12 precompensation taps of 10 bits, tap t in [10t+9:10t]
north   ``tap_load``         out   clk_sym   high for the symbol cycle in which new taps first appear
south   ``clk_smp``          in              sampler clock, 312.5 MHz
south   ``rst_smp_n``        in    async     resets the FIFO write side
south   ``smp_valid``        in    clk_smp   a sample is present
south   ``smp_data[11:0]``   in    clk_smp   sample, two's complement
south   ``smp_time[9:0]``    in    clk_smp   fine time code f, units of 677.6/1024 ps
south   ``trim_clk``         out             clk_qtr forwarded; ``trim_data`` changes after its rising edge
south   ``trim_data[63:0]``  out   trim_clk  8 driver trims of 8 bits, trim t in [8t+7:8t]
west    ``clk_fab``          in              fabric clock, 500 MHz
west    ``rst_fab_n``        in    async     resets the host interface
west    ``ahb_hsel``         in    clk_fab   AHB-Lite slave select
west    ``ahb_haddr[11:0]``  in    clk_fab   byte address within the 4 KiB window
west    ``ahb_htrans[1:0]``  in    clk_fab   transfer type; NONSEQ and SEQ start a transfer
west    ``ahb_hwrite``       in    clk_fab   write when high
west    ``ahb_hsize[2:0]``   in    clk_fab   must be 3'b010 (word)
west    ``ahb_hwdata[31:0]`` in    clk_fab   write data, in the data phase
west    ``ahb_hready``       in    clk_fab   previous transfer complete
west    ``ahb_hreadyout``    out   clk_fab   this slave's transfer complete
west    ``ahb_hrdata[31:0]`` out   clk_fab   read data
west    ``ahb_hresp``        out   clk_fab   ERROR when high
west    ``scan_mode``        in    static    high in scan: dividers bypassed, reset pins direct
west    ``scan_en``          in    shift     scan shift enable
west    ``scan_in[15:0]``    in    shift     scan chain inputs
west    ``scan_out[15:0]``   out   shift     scan chain outputs; low in functional mode
======= ==================== ===== ========= ==============================================================

Transfers
=========

A transfer starts when ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]`` are
high on a clk_fab edge. The response is one of:

* OKAY with no wait state, for the host registers ID and HSTAT;
* OKAY after wait states (``ahb_hreadyout`` low, ``ahb_hresp`` low), for core
  registers and the store, while the four-phase handshake to the core
  completes;
* the two-cycle ERROR response (``ahb_hresp`` high with ``ahb_hreadyout`` low,
  then both high) in the cases listed below.

An ERROR is given, and nothing is written, for:

* an ``ahb_hsize`` other than word, or ``ahb_haddr[1:0]`` not zero;
* an address that is not in the register map;
* any core register or store address while the core is in reset
  (``HSTAT.core_in_reset`` high), and an access in flight when the core
  enters reset;
* a store access while the solver is busy;
* a read of ACC_DATA while the banks are not idle or the solver is busy.

Read data is zero with ERROR.

Registers
=========

All registers are 32 bits. Fields not listed read as zero and ignore writes.
Reset values apply after the reset of the register's own domain.

Host registers (clk_fab)
------------------------

======= ======== ==== ===================================================================
Address Name     Type Fields
======= ======== ==== ===================================================================
0x000   ID       RO   0x5451_4D00 + LANES
0x004   HSTAT    RO   [0] core_in_reset: the core is in reset; core accesses give ERROR
======= ======== ==== ===================================================================

Core registers (clk_qtr)
------------------------

======= ============== ==== ========== ==============================================================
Address Name           Type Reset      Fields
======= ============== ==== ========== ==============================================================
0x010   CTRL           RW   0          [0] RUN: windows follow one another; [1] SOLVE: update trims
                                       and taps after each window
0x014   CMD            WO   0          [0] START: one window, when idle and RUN is clear;
                                       [1] APPLY: load trims and taps from the stored values;
                                       [2] CLEAR: zero the statistics counters and STATUS timed out.
                                       Reads as zero.
0x018   STATUS         RO              [0] window open; [1] sweeping; [2] solver busy, also while an
                                       APPLY loads and for SETTLE clk_qtr cycles after its load;
                                       [3] banks idle; [4] last window flagged; [5] last window
                                       updated; [6] timed out: a window has timed out since the last
                                       CLEAR or ``rst_sym_n``; [31:16] windows completed (wraps).
                                       ``rst_sym_n`` clears [6:4] and [31:16]
0x020   WINDOW         RW   1023       [14:0] W - 1, kept samples per bank per window
0x024   LINE_DELAY     RW   0          [6:0] Dc, cycles; [25:16] Du, eighths of a UI (a value above 575
                                       is stored as 575). Dc must be at most 100, since about 24 symbol
                                       cycles pass between the stamp and the ring read; above that the
                                       samples read stale words
0x028   STAMP          RW   0          [9:0] f0, the fine code at which stamp0 changes
0x02C   MIN_COUNT      RW   1          [16:0] least samples in every lag-0 bin for an update
0x030   SETTLE         RW   64         [15:0] clk_qtr cycles after a load before the next window
0x038   WINDOW_TIMEOUT RW   0          [19:0] T, clk_half cycles that a window stays open at most
                                       without filling (1 to 1,048,575, which is 1.36 ns to 1.42 ms);
                                       0 turns the time-out off
0x040   OCTANT0..7     RO              samples with differing stamps in fine-code octant 0 to 7, at
                                       0x040 to 0x05C
0x060   ACCEPTED       RO              samples accumulated or decimated while a window was open
0x064   SET_ASIDE      RO              samples popped while no window was open
0x068   STALE          RO              samples set aside for a stale or unfilled ring
0x06C   LOST           RO              samples lost to a full FIFO
0x070   OPEN_CYCLES    RO              clk_half cycles with a window open
0x074   TURNAROUND     RO              clk_half cycles from a window's last kept sample to the next
                                       window's first
0x078   KEPT           RO              samples accumulated
0x07C   TIMEOUTS       RO              windows closed by the time-out
0x080   TRIM_LO        RO              ``trim_data[31:0]``
0x084   TRIM_HI        RO              ``trim_data[63:32]``
0x088   TAP0..3        RO              ``tap_data`` [31:0], [63:32], [95:64], [119:96], at 0x088 to
                                       0x094
0x0A0   ACC_ADDR       RW   0          [6:0] word; [9:7] macro; [10] bank; [11] half (0 bits [31:0],
                                       1 bits [63:32]); [12] kind (0 accumulator, 1 bin count). A bin
                                       count is selected by bank and word [4:0] = {p, e} and reads in
                                       bits [15:0] of half 0; macro and word [6:5] are ignored, and
                                       half 1 reads zero
0x0A4   ACC_DATA       RO              the word that ACC_ADDR selects
0x800   STORE          RW              solver store: word haddr[10:3], half haddr[2], at 0x800 to
                                       0xFFC
======= ============== ==== ========== ==============================================================

The statistics counters (0x040 to 0x07C) are 32 bits, wrap, and are zeroed by
``rst_sym_n`` and by CLEAR. Writes to read-only registers are ignored and answered
OKAY.

Where requests meet
===================

============================================== ================================================================
Case                                           Outcome
============================================== ================================================================
host store access against the solver           ERROR while STATUS.solver busy is set; otherwise the host access
                                               completes before the solver next starts
host write of half a store word                the other half is kept (the core reads the word and writes it back)
START while a window runs or RUN is set        ignored
START and RUN together                         windows run as for RUN
APPLY while the solver is busy                 performed when the solver is next idle
APPLY while another APPLY waits                one load
CLEAR while counting                           counters and STATUS timed out read zero after the write; events of
                                               the same cycle are lost
register write against the core reading it     the new value is used from the clk_half cycle after the write;
                                               WINDOW, LINE_DELAY, STAMP and WINDOW_TIMEOUT should be written
                                               while no window is open, else the open window uses both values
ACC_DATA while a window runs                   ERROR
access of the wrong size, misaligned or        ERROR, nothing written
unmapped
rst_sym_n during a core access                 ERROR ends the access; HSTAT.core_in_reset is set; accesses to
                                               core addresses give ERROR until it clears
rst_fab_n during a core access                 the core drops its side; the host holds ``ahb_hreadyout`` low
                                               after reset until request and acknowledge are both idle, then
                                               ends the access with ERROR (see below); the next access acts
                                               once
rst_smp_n during traffic                       samples stop; the FIFO empties on both sides; the window unit
                                               sees no sample from the reset interval
============================================== ================================================================

Resets seen at the ports
========================

=============== ====================================================================================
Reset           What the ports show
=============== ====================================================================================
``rst_sym_n``   The request starts on the first clk_sym edge after ``rst_sym_n`` falls and ends on the
                third after it rises; the counts below are clk_sym edges from those two edges.
                ``tap_data`` is zero and ``tap_load`` low from the second edge of the request until
                the 40th edge after it ends, when the divided domains leave reset. ``trim_data``
                shows 0x80 in each trim from the first clk_qtr edge in reset, and ``trim_clk``
                stops low within 16 edges of the request's start and rises again on the 16th edge
                after it ends. Core accesses give ERROR. After release the banks sweep, and a
                window can open once the ring has filled (128 cycles).
``rst_smp_n``   No port changes. Samples registered before the clk_smp edge on which the
                synchronized reset takes effect are stored, except those still in the FIFO when
                the read side's flush reaches it, which are dropped and not counted. The first
                sample stored after the reset is the one registered on the sixth clk_smp edge after
                ``rst_smp_n`` rises.
``rst_fab_n``   ``ahb_hreadyout`` low, ``ahb_hresp`` low and ``ahb_hrdata`` zero from the second clk_fab edge
                after assertion until the handshake is idle, 11 clk_fab cycles after release with
                the core running.
                Then one transfer is held or answered as the next section says. The core keeps running.
=============== ====================================================================================

Transfers around rst_fab_n
==========================

The host is in reset from the first clk_fab edge after ``rst_fab_n`` falls until
the fifth edge after it rises. The host performs no transfer in that time, and
it never completes a data phase with OKAY without performing the transfer.
Where ``ahb_hready`` is the block's own ``ahb_hreadyout``, a transfer presented
during the reset is not accepted, because ``ahb_hready`` stays low, so the
master keeps presenting it until the host is ready. Where ``ahb_hready`` comes
from another slave's data phase, the fabric can complete the address phase of a
transfer to this block while the host is in reset. The host then takes the
transfer and holds its data phase with ``ahb_hreadyout`` low.

================================================== =============================================================
Transfer                                           Outcome
================================================== =============================================================
address phase on the edge at which the host enters held through the reset and performed once after it, with its
reset, or during the reset, and the reset ends     normal response
within eight clk_fab cycles after that address
phase
the same, with a longer reset                      the two-cycle ERROR response after the reset; nothing is written
data phase already under way when the host enters  the two-cycle ERROR response after the reset; a write may have
reset                                              been performed, because the core can take the request before
                                                   it sees the host's reset
address phase after the reset ends                 held until the handshake is idle, then performed once
================================================== =============================================================

When the host leaves reset and holds no transfer, it ends its wait with one
two-cycle ERROR response. That response closes a data phase that the reset cut
short, and a master with no data phase open on this block ignores it. An
address phase can complete in the response's first cycle only when no data
phase of this block is open; the host then takes that transfer in place of the
response's second cycle and performs it with its normal response. A
``rst_fab_n`` pulse of up to 6 ns keeps the host in reset for at most eight
cycles, so a transfer presented in the cycle in which such a pulse starts is
always performed.

Scan
====

In scan (``scan_mode`` high) the dividers are bypassed, so clk_half and clk_qtr
are clk_sym, and each reset synchronizer passes its reset pin directly. There
are 16 chains on ``scan_in`` and ``scan_out``, each within one shift clock, of at
most 1,000 flops. The chain membership and order are generated by the flow and
listed with the netlist.
