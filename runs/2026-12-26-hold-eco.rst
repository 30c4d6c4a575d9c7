Release 1.1: the tap hold ECO
=============================

Release 1.1 adds the HOLD packet and the ``hold_taps`` setting (interface,
Release 1.1: tap hold; specification, Release 1.1) as an ECO on release 1.0's
final routed database. This record gives the ECO run, the sign-off of the
``tarawa_abc_hold`` level on its layout, and the checks around them.

Runs
----

- ``eco-dev3``: ``make hold_eco`` with the scripts of ``eco/hold/layout/``
  (as committed in ``b8d1b3d``) on a copy of ``layout-n4``'s flow folder,
  which is release 1.0's layout (same DEF and GDS content as the clean build
  ``release-1.0``). Eight threads.
- ``signoff-hold1``: ``signoff run signoff/tarawa_abc_hold.toml -j 8
  --record`` on that layout, with ``layout-n4``'s final DEF as the frozen
  start (``-D layout=... -D start=...``). It renewed ``runs/signoff.csv``
  with the level's rows.
- ``scripts-hold1`` and ``handoff-hold1``: ``make hold_signoff_scripts`` and
  ``make hold_handoff hold_handoff_timing_check hold_handoff_equivalence``
  on that layout and that run's outputs.
- ``faults-hold``: ``signoff run --only faults`` with the ten deliberate
  faults of the new logic (``eco/hold/mutants``).
- ``proofs-hold``: ``make hold_proofs hold_proof_controls`` (``eco/hold/formal``).

The ECO
-------

The stage reads release 1.0's ``6_final.odb`` and leaves it as it is. Each
step saves its own database in the flow's ``hold`` variant, so a run that
stops goes on from the last one. The order is the plan's (design review,
E2 and E3): edit, scan stitch and incremental global route; detailed route;
repair of the touched cones in shift and then functional mode, each on
extracted wires; fill cells into the opened windows; the seal ring, the
flow's final report and GDS merge; metal and device fill; timing before and
after. The figures below are the stage's own report
(``build/flow/hold_final/eco_report.txt``, written by
``eco/hold/layout/figures.tcl``) for ``eco-dev3``.

.. list-table::
   :header-rows: 1
   :widths: 40 25 35

   * - figure
     - estimate before the edit
     - ``eco-dev3``
   * - logic cells added
     - 10 (2 flip-flops, 8 gates)
     - 10: ``cfg_hold_taps`` and ``record_hold`` (``sg13g2_sdfrbpq_1``); opcode 6 decode (``nor4``), length and check test (``nand4``), new-kind select (``nand3b``, ``or2``, ``mux2``); setting load (``nor2b``, ``mux2``); update flag (``nor2b``)
   * - logic cells removed, resized, moved
     - 0, 0, 0
     - 0, 0, 0
   * - hold delay cells added by the repair
     - 0 to 4
     - 0 (no touched end under the 0.1 ns margin)
   * - fill and decap cells in the opened windows
     - 
     - 102 removed, 102 fill cells put back (84 of them differ in kind or place from release 1.0's)
   * - nets rerouted
     - about 34 (24 changed, 10 new)
     - 28 rerouted and 10 new, 38 in all at sign-off (the router also moved 4 neighbouring nets)
   * - router DRC after detailed route, after fill
     - 
     - 0, 0
   * - run time
     - 
     - 574 s, of which 415 s metal and device fill and 38 s the GDS merge

Timing on extracted wires, worst over the clocks (ns), before (release 1.0)
and after the ECO, from the stage's report:

.. list-table::
   :header-rows: 1

   * - mode
     - check
     - before
     - after
     - end after
   * - func
     - setup, slow
     - +0.464
     - +0.464
     - ``rd_data[7]``
   * - func
     - hold, fast
     - +0.101
     - +0.101
     - ``u_core.tmpl_a_1.u_macro/A_ADDR[7]``
   * - shift
     - setup, slow
     - +1.223
     - +1.223
     - ``rd_data[6]``
   * - shift
     - hold, fast
     - +0.102
     - +0.102
     - ``u_core.gen_lane[3].u_canceller.code_c1[2]`` scan input

The new paths: setup into and out of both new flip-flops has at least 7.56
ns in functional mode and 37.8 ns in shift; hold at the fast corner is at
least +0.246 ns in functional mode and +0.184 ns in shift (into
``record_hold``'s scan input). Through any changed net, the worst is +4.430
ns of setup and +0.199 ns of hold in functional mode, +0.125 ns of hold in
shift.

The scan stitch put ``cfg_hold_taps`` between ``cfg_push_count[10]`` and
``u_command_fifo.read_data[30]`` and ``record_hold`` between
``record_kb[1]`` and ``record_kb[2]``, all on ``core_clk``'s tree, so no
lockup latch was needed; chains 0 and 1 grew by one flip-flop each (965,
966, 964, 965), and the scan shift simulation flushed all four on the
routed netlist (``scripts-hold1``).

The picture ``doc/tarawa_abc_hold_eco.png`` (``make hold_picture``) shows the
ECO region with the new cells and their nets highlighted: two groups of
cells joined by one long net along the channel between two SRAMs.

Sign-off of the level
---------------------

``signoff-hold1``'s last lines::

  PASS  frozen       7 of 7 items passed, 246 s
          note: clock_tree: frozen.except allows 2 changes
  PASS  rtl          7 of 7 items passed, 783 s
          note: not a full proof: 395 of 14744 compare points rest on 20000 random cycles (...)
  PASS  lvs          23 of 23 items passed, 2489 s
  PASS  drc          3 of 3 items passed, 3547 s
          note: not counted: 987 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ...)
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        8 of 8 items passed, 0 s
  PASS  faults       10 of 10 items passed, 170 s
  N/A   record       18 figures were written to runs/signoff.csv, not compared
  figures: bench_msps=399.75 ... synth_cells=36806 ... power_mw=38.807 period_ns=9.708 setup_slack_ns=0.4605 hold_slack_ns=0.10092 timed_endpoints=23480 ...
  SIGNOFF PASS tarawa_abc_hold: 31 passed; not applicable: rebuilt, levels, record

The goals: cells added 10 (at most 14), removed 0 (at most 2), resized 0 (at
most 4), moved 0 (exactly 0), nets rerouted 38 (at most 50). Setup at the
slow corner +0.4605 ns (func) and +1.2228 ns (shift); hold at the fast
corner +0.1009 ns (func) and +0.1023 ns (shift). Mutants 29 of 30 and 18 of
20: mutant 24 (the averaged-count gate), which release 1.0's random-start
run caught with seed 38, survives on release 1.1's bench (that run did not
catch it here). ``make mutant_proofs`` proves on release 1.0's RTL that it
changes no pin, and the patch leaves that gate's logic as it is. Coverage 99.65% of
lines and 99.25% of branches. The run took 62 minutes on eight jobs.

The frozen check leaves fill and decap cells out of its comparison, so the
opened windows' fill cells need no entry; a first configuration that listed
them as ``FILLER_*`` failed with "frozen.except names that match no change".
The equivalence check was seen to fail on release 1.0's layout against the
patched synthesis (17 command-FIFO kind registers differ, and the two new
registers have no partner).

Every own script passed on the ECO layout (``scripts-hold1``): utilization
51.85%, ``core_clk`` insertion 3.054 ns and skew 0.159 ns with the SRAMs,
``host_clk`` skew 0.494 ns, hold buffers 1.12%, current density 10.8% of the
limit at worst, TopMetal2 spacing, clock-pin slew 0.142 ns at worst, the
four-state start-up on the patched RTL, scan chains and scan shift, signal
layers, and no cell without a load. ``handoff-hold1`` read every view back,
found each corner's Liberty view within 4.5 to 6.9 ps of flat timing at
every port, and proved the hand-off netlist equal to the patched RTL; the
same proof on release 1.0's netlist ended NOT-EQUIVALENT.

One mistake during this work: a first hand-off call pointed the layout
variables at the ECO's folder but not the flow folder, so make rebuilt the ECO
from an older database under ``build/flow`` and began to overwrite the ECO's
final DEF while ``signoff-hold1`` was running. It was stopped; the DEF was
restored from the ECO's own results (same content), and ``signoff-hold1``
judges the copy of the layout that it exported at its start. Runs on a
copied layout since then point ``FLOW_WORK`` at the copy, from which every
release 1.1 path follows, and override nothing else.
