=========================
Ancenis-TQM design review
=========================

The plan was reviewed against the requirements before design work, for faults
in ordinary operation, at limits, on errors and mode changes, and against the
budgets, by working concrete cases through it (DR-1 to DR-15). A second reading
of the plan and the requirements gave DR-16 to DR-19. The first synthesis gave
DR-20, a change of the architecture, which was worked through in the same way.
The clock gates of release 2.0 changed the clock structure, and their plan
was reviewed the same way by a reviewer who had only the requirements and the
plan (DR-35 to DR-40).
Every fix stands in the Ancenis-TQM specification or the Ancenis-TQM interface,
and the table names the section where one applies.

A high finding breaks the function or a locked target. A medium one costs a
result or a margin that the design needs, and a low one appears only around a
reset or in a rare sequence. Names in ``literal`` are runs of the top-level
testbench (``+test=NAME``), and the other entries are the project's own scripts
and checks.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 34 18

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Samples whose fine code lay within 15 codes of the stamp change were
       dropped. That is 3% of the traffic (303 MS/s) against a goal of 312.0,
       which allows 0.16%. At W = 16,384 the 173 ns zero sweep alone used more
       than that allowance.
     - high
     - Two stamps change 512 codes apart, one from the Gray count and one from
       its falling-edge copy, and the one whose change lies further from f is
       used, so no sample is dropped. The goal counts samples accepted while a
       window is open, and the turnaround is budgeted at 2 µs and reported
       ("Ingest", "Stage 1").
     - ``workload`` over at least three windows (``accepted_msps``,
       ``turnaround_ns``)
   * - DR-2
     - With alignment in whole cycles only, a TX-to-sampler latency of
       20 cycles and 30.5 UI put the main cursor at lag 30, the phase label 2
       off, and half of each profile in the wrong bin.
     - high
     - A programmed line delay in cycles and eighths of a UI is subtracted with
       a borrow before n and e are formed (LINE_DELAY, "Stage 1").
     - ``line_delay``, with a latency of 40 cycles, 17 UI and a fraction and a
       skew on phase 2 alone
   * - DR-3
     - In a five-cycle read-modify-write the next sample of a bank reads a word
       on the edge that writes it. Forwarding from the add stage misses that
       write, and about 3% of the updates were lost.
     - medium
     - A read takes the pipeline's value for every write that the macro cannot
       yet return, the same-edge write included. The macro model returns X for
       a read of a word written on the same edge. Since DR-20 the macro writes
       one edge before the next read, so no such write remains, and an
       assertion holds it ("Read-modify-write").
     - ``same_word``, with the X-returning macro model
   * - DR-4
     - At 85,000 cells for 32 lanes and 78,000 for 16, the sizing rule chooses
       16 lanes and only 156 MS/s is accumulated, so a goal on accumulated
       samples could never be met.
     - medium
     - The goal counts samples accepted (accumulated or decimated) and holds at
       any LANES. A count far from 80,000 corrects the planned size, and the
       working ceiling is 105,000 synthesized cells.
     - first synthesis count per unit in runs/, ``workload`` at the chosen
       LANES
   * - DR-5
     - The sampler period is exactly 340 UI, so at zero offset every sample
       falls in one (phase, e) bin. At 1 ppm a full window sweeps the bins
       5.57 times and their populations differ by 20%. Sums alone then read as
       gain and timing error.
     - high
     - Each bank counts its samples in 32 bins by (n mod 4, e), the solver
       divides every sum by its count, and a window with a bin below MIN_COUNT
       makes no update and is flagged ("Bin counts", "Algorithm"). The
       integration notes give the offset that a window needs.
     - ``bins`` at exactly 340 UI, 1 ppm and 20 ppm with a known phase skew
   * - DR-6
     - The locked ceiling of 160,000 cells lets synthesis reach 240,000, and
       sign-off fits about 110,000 cells in one level on the machine.
     - low
     - None to the limit, which stays at twice the estimate because synthesis
       settings alone move the count by half. A working ceiling of 105,000
       synthesized cells is added.
     - first synthesis count per unit in runs/
   * - DR-7
     - With clk_half from bit 0 and clk_qtr from bit 1 of the divider, clk_qtr
       rose 677.6 ps after clk_half. Generated clocks by plain division assume
       coincident edges, so every clk_half to clk_qtr path was timed in
       1355.2 ps against 677.6 ps in silicon.
     - high
     - clk_half is the inverse of bit 0 and clk_qtr is bit 1, so both rise into
       count 2. The generated clocks stand on the bypass mux outputs with the
       edges that the RTL gives ("Clocks").
     - sixteen-reset netlist simulation, which also checks that every clk_qtr
       rising edge meets a clk_half rising edge, and sign-off timing of a
       clk_half to clk_qtr path
   * - DR-8
     - Host, solver and trims (about 25,300 cells, 3,855 µm²) and the store
       (702 µm²) in a west region of 80 µm by 70 µm came to 81% against 62%.
     - high
     - Each region's width follows from its cells (west 105 µm, tiles 139 µm
       on each side, centre 50 µm, strip 433 µm).
     - floorplan check in CI, which fails above 65% in any region
   * - DR-9
     - Tile channels of 16 µm less the 2 µm row halo at each macro left rows of
       12 µm, and rows under 14 µm beside a macro get no taps.
     - medium
     - Channels are 18 µm, tiles 34.7 µm, and the macros of neighbouring tiles
       stand back to back.
     - early sign-off run on the floorplan (taps)
   * - DR-10
     - The accumulator macros have no reset and were cleared only at the end of
       a window. A rst_sym_n 30,000 samples into a window left those sums for
       the next one, three such resets could overflow 2^31, and a netlist run
       from random memory contents gave wrong results.
     - high
     - Every window starts with a sweep that writes zero to every macro, and so
       does every release of rst_sym_n ("Zero sweep").
     - ``resets`` (half a window, rst_sym_n alone, then a one-sample window
       against the model), netlist runs from a random start
   * - DR-11
     - A write in flight when rst_sym_n asserted held ahb_hreadyout low through
       the reset and then landed in the reset core. The core missed a 0.5 ns
       rst_fab_n pulse during a read, so the next read returned old data. A
       toggle handshake gave a phantom access.
     - high
     - Each half of the handshake is reset by its own reset and by a
       synchronized copy of the other's. The core acts only on a request that
       it has seen low after its reset, a core reset ends an access with ERROR,
       and after any reset the host holds ahb_hreadyout low until both sides
       are idle ("Resets across a crossing").
     - ``host`` (0.5 ns rst_fab_n pulse during a read, write across a 1 µs
       rst_sym_n, no phantom access)
   * - DR-12
     - Each Gray bit has its own launch and capture clock arrivals. With 60 ps
       of skew in each tree the change point spread over up to 181 codes, and a
       narrow guard band placed samples a whole cycle off.
     - medium
     - The stamp choice of DR-1 tolerates a quarter period (256 codes), and the
       stamp bits are launched from flops beside the first synchronizer stages.
     - clock skew and stamp-spread measurement on the routed database at both
       corners
   * - DR-13
     - Under rst_sym_n alone the FIFO write side kept storing samples stamped
       during the reset, and a window that opened soon after the release could
       take them.
     - low
     - The write side is held in reset by a synchronized copy of
       core_in_reset ("Resets across a crossing").
     - ``resets`` (rst_sym_n in mid-traffic, no sample from the reset interval
       accumulated)
   * - DR-14
     - The solver writes the 120-bit staging register in parts, so a load
       between two writes mixed old and new taps.
     - low
     - The parts are committed together, and the tap register loads all
       120 bits on the next clk_qtr rising edge with tap_load high ("Taps and
       trims").
     - ``taps``
   * - DR-15
     - The kit's Liberty charges 1.345 pJ on every macro clock edge, about
       82 mW for the 20 macros at the workload's rates against the specified
       28.3 mW. Adding the specified figures would count macro power twice.
     - medium
     - No macro power is added, and IR drop is taken at the Liberty's higher
       figure, which is on the safe side.
     - sign-off power and IR-drop checks, with the macro share read from their
       report
   * - DR-16
     - The chosen stamp stepped at f = f0 + 256 while u wraps at f = 0, so
       about half the samples were placed 72 symbols off. A constant line delay
       cannot correct an error that depends on f.
     - high
     - The chosen stamp is corrected to the cycle of the sample,
       k = stamp + [f < change], so k steps where u wraps ("Stage 1").
     - ``stamps``, with change codes across the whole range
   * - DR-17
     - The solver's update could land after the next window had opened, so
       that window mixed samples taken with the old and the new settings.
     - medium
     - The next window opens only after the trims and taps have loaded and
       SETTLE clk_qtr cycles have passed ("Window sequence", "Solver").
     - ``taps``, ``workload`` (turnaround reported)
   * - DR-18
     - Asserting rst_sym_n could cut a clk_qtr pulse short and corrupt the
       store.
     - high
     - The reset is asserted synchronously, the divided domains see it while
       their clocks still run, and the divider is held at count 1 only after a
       complete high phase ("Symbol domain and divided domains").
     - sixteen-reset netlist simulation, ``resets``
   * - DR-19
     - Resetting one domain asynchronously cleared flops that feed running
       logic in another domain.
     - high
     - Every reset is synchronous to its domain. Each half of a crossing first
       blocks its transfers, then clears, and ignores the other side until
       both have restarted ("Resets across a crossing").
     - ``resets``, ``host``
   * - DR-20
     - The first synthesis gave 14,513 flops on the clk_sym shift clock, with
       clk_smp and clk_fab on a chain each. Fourteen chains of 1,000 cannot
       hold them, so the plan's 16 chains did not fit.
     - high
     - The read-modify-write writes from the add register, three edges after
       its read and one edge before the word's next read. The write register
       and the two 64-bit forwarding registers of every macro go, 3,072 flops
       in all ("Read-modify-write").
     - ``same_word``; the scan chain counts in the floorplan check
   * - DR-21
     - At the planned outline rules the strip was 438.6 x 54 um (8.1:1,
       23,684 um2), set by 18 um tile channels, against about 6:1 and
       21,600 um2.
     - high
     - The core follows from the starting utilization of 62% at 6:1, and the
       regions share it by need with 8 um least channels and taps in every
       short row (Floorplan document, "Outline").
     - floorplan check (area, aspect ratio, starting utilization), run 014
   * - DR-22
     - The divided trees stood 40 to 100 ps above the 380 ps insertion delay,
       and the clk_sym crossings reached 79 ps of skew at SS.
     - high
     - The shorter strip, no branch padding, macro clock buffers at their pins
       and root padding one buffer at a time (Floorplan document, "Clock
       trees").
     - ``make clocks``, runs 012 and 014
   * - DR-23
     - In shift the divided trees skipped the divider's clock-to-output delay
       and chains crossed between trees, so 5,177 hold buffers were needed and
       hold repair could not finish.
     - medium
     - Delay cells on the bypass inputs and chains cut by clock tree.
     - hold buffers per run in runs/, 941 in run 014
   * - DR-24
     - One shared tie cell and enable trees driven along the whole strip left
       pins at 0.66 to 5.6 ns of slew, and per-load ties named like their
       nets broke the netlist reading.
     - medium
     - Separated per-load ties from the repair command, and enable trees of
       60 um clusters fed by a chain along the strip.
     - sign-off electrical, parasitics and rtl checks, run 014
   * - DR-25
     - The kit's macro views end their M4 supply stripes 48 nm inside the pin
       edge. The router, reading views with shorter stripes, put vias just
       outside the edge, whose M4 pads broke the corner spacing to the stripe
       ends (70 markers).
     - medium
     - V3 and V4 cuts are kept out of a strip at each pin edge while the
       router runs, so the pins are entered on M4 from the channel.
     - sign-off routing check, runs 013 to 015
   * - DR-26
     - The sampler front end's abstract was 433 um wide with its pins where the
       438.6 um outline had them, so none of its 89 pins faced the 6:1 block.
     - medium
     - The abstract is written from the block's south pins in the routed
       database (``make sampler-lef``).
     - hand-off check, run 015
   * - DR-27
     - The history ring is written on clk_sym and read on clk_half inside each
       macro, a crossing that the clock check did not judge. Its write clock
       stood 52 ps after its read clock at SS, with clk_sym at 398.8 ps.
     - medium
     - The crossing report judges each history macro's clock pins, and
       clk_sym's padding aims 23.7 ps lower.
     - ``make crossings``, runs 015 and 016
   * - DR-28
     - A transfer presented as ``rst_fab_n`` asserts, or held through it, was
       answered OKAY without effect, so a read returned zero and a write was
       lost (720 of 1,280 trials).
     - high
     - After each reset the host ends its wait with one ERROR response unless
       it performs the transfer that it held (interface, "Transfers around
       rst_fab_n").
     - bench ``fabric_reset``
   * - DR-29
     - The bound on the core's read data ran to every clk_fab endpoint. When a
       scan chain ended on ``hs_rdata``, its ``scan_out`` path took the 2 ns
       bound against a 2.5 ns output budget, and hold repair then took back
       118 fixes.
     - medium
     - The bound ends at the clk_fab registers.
     - sign-off slack, runs 019 and 020
   * - DR-30
     - After routing, the flow timed on wires estimated from the placement,
       since its extraction never reached the timer, and its fast corner read
       both of the kit's Liberty files of the RVT simple gates. Its ECO read
       hold at a macro data pin 9.2 ps away from the extracted wires, and
       sign-off failed hold at FF by 4.0 ps where the flow read +1.1 ps.
     - medium
     - The routed stages read their extraction through a SPEF file, and the
       fast corner reads one Liberty file of each group, as sign-off does.
     - sign-off slack, runs 021 and 022 (flow and sign-off 1.5 ps apart)
   * - DR-31
     - Hold repair used BUFx2 and BUFx4 cells, since the bar on ``*xp*`` cells
       also barred the kit's hold cells, padded ends that already met its
       margin, and found no room for cells of a placement region once rows
       filled. The final layout came to 65.004% of the core against 65%.
     - medium
     - The hold cells are freed for hold repair alone, which pads only the
       ends that miss its margin and runs with the cells out of their regions;
       the margin is 5 ps.
     - ``make cells``, runs 021 and 022 (64.89%)
   * - DR-32
     - The divider's scan lockup latch took its data through the 14-buffer
       hold chain of the logic clocked one insertion delay later, and borrowed
       96 ps, which sign-off read as a worst setup slack of 0 ps and which hid
       the setup margin of every clock.
     - low
     - The latch has one buffer of its own beside the divider (constraints,
       "Scan lockup latches").
     - sign-off slack, ``make setup-margin``, runs 023 and 024
   * - DR-33
     - The tree builder placed the root buffer of clk_half 159 um from its east
       branch. The east tiles carried 65 ps of wire delay against 10 ps in the
       west, where cells made up the difference, so the east end was late by
       28 ps at SS and 37 ps at FF, and the clk_half skew at FF read 53.1 ps.
       The divided trees also came out near or above their aims before any
       root padding, so the placement rather than the flow set them.
     - medium
     - The root nets take the builder's double-spaced rule, the divided trees
       aim on their measured estimate-to-routed offsets, and a second placement
       seed shows that the flow sets every insertion delay.
     - ``make clocks``, runs 023 and 024
   * - DR-34
     - A window that received no samples stayed open until ``rst_sym_n``, so
       a front end that stopped under RUN held the block until a reset.
     - medium
     - WINDOW_TIMEOUT closes a window that has not filled after T clk_half
       cycles, with no solver pass, a sticky STATUS bit and a count in
       TIMEOUTS. The W-th sample in cycle T closes it as filled. With RUN
       cleared the banks go idle after either close. No pass is in flight at
       a time-out, since a window opens only after ``solver_ack`` falls, and
       an APPLY load in flight completes unchanged ("Window time-out").
     - ``timeout``, with T = 1, a stopped sampler under RUN and after RUN is
       cleared, the W-th sample in cycle T, an APPLY in flight, and CLEAR
   * - DR-35
     - In zero-delay netlist simulation a gated flop is clocked at least one
       delta after an ungated flop of its clock, so it could take the new value
       on a shared edge (a read bus register one cycle early, gated and ungated
       clk_half flops leaving reset on different edges).
     - high
     - The netlist simulations keep the layout's and the cell models' order:
       sign-off's netlist runs use flop models that update after every clock
       net has settled, and the project's runs with the kit's models were run
       on the gated netlists. No fix in the design was needed.
     - sign-off ``gatesim`` on the synthesized and final netlists;
       ``reset-phase`` (zero delay, 16 of 16 with the counts of the
       specification), ``four-state``, ``scan-shift``
   * - DR-36
     - A gate at the leaf level delays its registers by its own delay unless
       the tree balances through it, which costs the 380 +/- 19 ps insertion
       target and the skew at the tap crossing.
     - medium
     - Each gate is copied so that a copy drives one cluster of the tree in
       place of its leaf buffer, the trees start at the clock ports and muxes,
       and a copy whose registers arrive early gets delay buffers before its
       clock pin ("Clock gating").
     - ``make clocks`` and ``make crossings`` on the release layout, run 030
   * - DR-37
     - With the test enable on ``scan_mode`` every gate stood open in capture
       as well, and the gated groups had lost their hold multiplexers, so an
       enable stuck low escaped scan test.
     - medium
     - The test enable is ``scan_en``: every gate is open in shift, and in
       capture each follows its functional enable.
     - ``scan-shift`` through every chain; sign-off timing in ``shift``
   * - DR-38
     - An enable decoded from the divider, which is clocked at the tree root,
       reached the gate one tree depth early, and the tap register's gate took
       ``param_commit`` across from clk_qtr into a clk_sym gate.
     - low
     - The tap gate takes its enable from a clk_sym flop that samples
       ``param_commit`` one symbol cycle ahead of the load, and the divider's
       logic loads keep their delay chain.
     - ``taps``; sign-off gating checks in ``func`` at SS and FF; ``make
       crossings``
   * - DR-39
     - The plan gave no power budget. The macro gates count for nothing in a
       logic power target, and two separate thresholds on duty and size admit
       groups that save nothing once the gate's own clock pin is counted.
     - medium
     - The duties were measured on the workload before the groups were chosen
       (``make duty``), the macro gates are reported apart from the logic
       power, and the result is judged on sign-off's power of the release
       layout.
     - sign-off power, run 030 (logic power 13.657 mW, within the 13.7 mW
       goal; run 028: 13.96 mW)
   * - DR-40
     - One gate for a group spread along the strip cannot stand with all of
       it, and its tree then moves the common clock point toward the root.
     - low
     - Groups are gated per tile or per hop, and the layout copies each gate
       for every cluster of its registers.
     - ``make clocks`` on the release layout, run 030
