====================================
008: scan outputs gated by scan_mode
====================================

Run 007 failed the early sign-off on 16 functional outputs without an output
delay::

   FAIL  constrained  18 of 19 items passed
           fail output_delay/func: 16 outputs have no set_output_delay: scan_out[0], ...

Each chain ended on its last flop's QN, so ``scan_out`` toggled in the
functional mode. The stitcher now ends every chain on an AND2 cell
(``scan_out_gate_<n>``) whose other input is ``scan_mode``. The functional
constraints hold ``scan_mode`` at 0, so each scan output is a constant there
and needs no delay, while the shift mode keeps its budget of half the period.
The floorplan check follows a chain through that gate and fails a chain that
reaches its port without one (``tests/cases/floorplan_ungated_scan_out.def``).

The sign-off settings had since gained the port drivers, loads and shift
budgets, and ``make ci`` then passed in 2 min 39 s on 8 threads:

======================== ================ ================
Check                    Run 007          Run 008
======================== ================ ================
constrained              18 of 19         19 of 19
sdc                      16 of 22         22 of 22
exceptions               3 of 3           3 of 3
Early verdict            FAIL             PARTIAL
Floorplan check          passed           passed
Worst setup, clk_qtr     +105.1 ps        +131.4 ps
======================== ================ ================
