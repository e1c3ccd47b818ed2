=====================
Window time-out ECO
=====================

The window time-out (WINDOW_TIMEOUT, the STATUS bit timed out and TIMEOUTS) is
applied as a functional ECO to the routed layout of release 1.2. The RTL and
the scripts of the frozen design stay as they are, so that ``make`` still
rebuilds the release's database. The change lives here as a patch, and its
own stages work on the routed base.

Files
=====

============================== ===============================================================
File                           Content
============================== ===============================================================
``base_tqm.v.gz``              the synthesized netlist of release 1.2, from which the base is
                               rebuilt (gzip; its header names the commit and the script)
``window_timeout_rtl.patch``   the RTL change, applied to a copy of ``rtl/``
``window_timeout_tb.patch``    the testbench change, applied to a copy of ``tb/``: the
                               reference model of the time-out, the bench's ``timeout`` run,
                               which the ECO's sign-off runs too, and the time-out checks of
                               the ``host`` and ``workload`` runs
``eco.mk``                     the make rules, included by the top-level ``Makefile``
============================== ===============================================================

The stage scripts are ``flow/eco_area.tcl``, ``flow/eco_patch.tcl`` and
``flow/eco_timing.tcl``, with their settings in ``flow/eco_settings.tcl``.
``scripts/eco_diff.py`` writes the patch, and ``signoff/tqm_eco.toml`` is the
sign-off configuration of the result.

Base
====

``ECO_BASE`` names the base's folder, which holds ``final.odb``,
``final.def`` and ``scan_chains.txt``. By default it is ``build/base_flow``,
which ``make base`` builds from ``base_tqm.v.gz`` through the unchanged flow.
That build gives the release's ``final.def`` byte for byte. Another folder,
such as the release's own database, is named on the command line::

   make eco-gds ECO_BASE=/path/to/release

Stages
======

=============== ==================================== ============================================
Target          Output                               Step
=============== ==================================== ============================================
``eco-synth``   ``build/eco/synth/tqm.v``            the patched RTL copy in ``build/eco/rtl``,
                                                     synthesized by ``tools/synth.tcl``
``eco-area``    ``build/eco/9_area/9_area.odb``      hold cells that hold no longer needs are
                                                     taken out, then cells with setup slack are
                                                     shrunk; the touched nets are rerouted
``eco-patch``   ``build/eco/9_patch/9_patch.odb``    the difference from ``build/eco/patch.txt``:
                                                     new cells at their seeds, old logic that
                                                     drives nothing removed, the base locked
                                                     while the new cells are legalized, and only
                                                     the touched nets rerouted
``eco``         ``build/eco/final.def``              limits, setup and hold repaired on the
                                                     extracted wires, fill, the final database
``eco-gds``     ``build/eco/final.gds``              the stream-out, as for the release
=============== ==================================== ============================================

The patch compares the new synthesized netlist with the recovered base by
simulation on the same weighted random values of every register, macro output
and input port. An input pin of a register, a macro or an output port whose
values differ, or whose cone reaches a register that the base lacks, is a
changed end. Its cone comes from the new netlist, and a net of the base
replaces a cone wherever it carries the same values from the same leaves. A
net that is nearly constant on random values is replaced only where both
cones have at most 15 leaves and agree on all their values. Registers keep
their names, so the changed ends and the new flops pair by name. New gates
are named ``eco`` and their number, in their unit.

New flops take the scan twin of their synthesized flop and the scan enable of
the nearest scan flop, and join the chain of that flop's clock tree just
behind it, so every chain stays on one tree. ``build/eco/scan_chains.txt`` is
the chain list of the result.

Checks
======

===================== ==========================================================
Target                Check
===================== ==========================================================
``eco-checks``        cells, clocks and crossings, scan shift and the routed
                      reset phase on the ECO's final layout, and the reset
                      phase, four states and random start on the patched RTL,
                      its bench and its synthesized netlist
``eco-route-check``   unrouted nets, router markers and the clock slack report
``eco-equivalence``   the final netlist against the patched RTL, both modes
``eco-held``          the final netlist with the time-out's flops held at their
                      reset values against the base's netlist
``eco-report``        cells added, removed, resized and moved, nets rerouted,
                      wire length, hold cells and clock trees against the base
``eco-signoff``       ``signoff/tqm_eco.toml``, into ``build/eco/signoff``;
                      ``ECO_ONLY`` passes groups or checks to ``--only``
===================== ==========================================================

The ECO's sign-off reads the patched RTL and bench through
``build/eco/design.json``, which is written from ``design.json`` with the
paths of the copies. Its ``[frozen]`` table starts from the base's
``final.def`` and keeps the ports, pins, pin order, outline and clock trees;
the new flops are the only new sinks of the clock trees.
