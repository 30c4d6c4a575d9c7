Design review
=============

The plan was reviewed before any design work by reviewers who had only the
requirements and the plan. They worked concrete cases through it and reported
faults they could show. A second review of the plan added six cases (S1 to S6),
and the design work itself found one more (R15). Closure of the routed layout
found six more (C1 to C6). The plan of release 1.1, the tap hold, had five
more (E1 to E5), the plan of release 2.0's spare cells four (F1 to F4), and
the plan of release 2.1's push error seven (G1 to G7), the plan of release
3.0's 125 MHz core grade four (H1 to H4), the closure of that grade seven
more (H5 to H11), and the hand-off of release 3.0 two (H12 and H13). The plan
of release 3.1's power recovery had four (P1 to P4), and that of release
4.0's single-port bins four more (D1 to D4, in their own section below). Each
row gives the failing case, its severity, the fix now in the specification,
and the test or run that covers it. Bench runs are named by their ``+test=``
argument.

.. list-table::
   :header-rows: 1
   :widths: 5 9 36 28 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - serious
     - With N pushes configured and pushes every 2,048 adc_clk cycles, push N+1 arrives right after record N ends, long before ``host_ready`` can rise, and was averaged. At N = 65,536 a bin at -2^31 then wraps.
     - Run states armed, running, complete and readout. A complete run averages nothing more until its readout ends.
     - bench ``header_counts`` (pushes past N, header and every bin against the model)
   * - R2
     - serious
     - A readout request at record word 1 cut the record, or read ``bins_a0_0[0]`` on port A in the cycle its write landed.
     - The request ends the run after the last write of the record in progress. The header counts whole records.
     - bench ``readout_race`` (requests swept in 2.5 ns steps across the first words of a record and across word 2,047 of back-to-back records); SRAM wrapper assertion; model's same-address flag
   * - R3
     - serious
     - After reset, with N = 1 and one push, every bin came out as its power-up contents plus ``e``.
     - Reset arms the run, so the first averaged record overwrites.
     - bench ``first_record``, and ``domain_resets``, which opens with N = 1 from a random start state; gate-level runs from random starts
   * - R4
     - serious
     - A FIFO bubble between words 99 and 100 gave lane 0 of word 100 the bubble's template sample instead of ``t[199]``.
     - ``t[n-1]`` loads on word steps only and clears at each record's first word.
     - bench ``adaptation`` (stretched adc_clk periods inside the first 512 words, then every bin against the model)
   * - R5
     - serious
     - Template packets for the running mode queued behind one handshake and about 27 were lost silently, and short packets every 60 to 80 ns outran the handshake.
     - 8-entry command FIFO into core_clk, one holding register for a template word, dropped words counted and flagged.
     - bench ``templates`` (loading during records of that mode, back-to-back short packets)
   * - R6
     - serious
     - The host could not read or clear the error state, and the dropped-push counts had no port.
     - 16-byte readout header with four counts; the readout start clears them and ``host_error``.
     - bench ``header_counts``, ``templates`` and ``malformed`` (each header count after each kind of drop)
   * - R7
     - serious
     - Holding off whole pushes during the readout froze the taps and baseline for 16 records.
     - Records always run through the cancellers and LMS updates; only the averager is held off.
     - bench ``adaptation`` (blank pushes during a readout, weights' effect on the next run)
   * - R8
     - serious
     - The floorplan widths added up to more than the core, and the clock trunk channel lay inside two halos with no buffer sites.
     - Width budget written out: west strip 594, channel 100 without halo on the pinless edges, east strip 250.
     - floorplan check in CI; placed layout picture
   * - R9
     - serious
     - C4 held a multiply, a 32-bit add, a shift and an 18-bit add, about 7.7 ns of 8.4, with no stage to spare in the loop.
     - The weight and the rounding constant are rows of the compressor tree, then one add, a shift and the clamp; ``t`` is Booth-recoded in stage T.
     - placed timing at the slow corner with scan flops, OCV and uncertainty (runs/)
   * - R10
     - minor
     - ``b += e >>> kb`` stepped in e's LSB, so at kb = 15 it could only fall and at kb = 8 it settled half a code off.
     - ``b`` has 15 more fraction bits and its rounded top is subtracted.
     - model tests; bench ``first_record`` (constant offsets at kb = 15, 8 and 3)
   * - R11
     - minor
     - The SRAM clock lead was counted against the read path, while it helps reads and costs flop-to-SRAM paths.
     - Budget table corrected, flop-to-SRAM line added.
     - timing of flop-to-SRAM paths at slow and SRAM-input hold at fast (runs/)
   * - R12
     - minor
     - The DDR window lost about 0.8 ns to pad edge difference and derate, so host_clk's 0.6 ns uncertainty on ``rd_clk`` would have left about 80 ps.
     - ``rd_clk`` in the middle of the readout pads, output muxes clustered, setup uncertainty of ``rd_clk`` 50 ps.
     - sign-off output timing of ``rd_data`` and ``rd_valid`` in both corners
   * - R13
     - minor
     - In shift, random address and enable bits made the two-port macros read and write one address in one cycle, and overwrote templates.
     - Wrappers hold the memory enables low in test mode; templates are reloaded after a scan test.
     - scan shift simulation with the wrapper assertion active
   * - R14
     - minor
     - The throughput figure counted a record past N.
     - The figure ends at the rise of ``host_ready``, with N of 16.
     - bench ``workload`` (FIGURE lines)
   * - R15
     - serious
     - With a valid bit carried through a free-running pipeline, a bubble between word s and s+3 changed which errors the weights for word s+3 held. The adapted weights, and so the spectra, then depended on the phase between adc_clk and core_clk, and no model could predict them bit for bit.
     - The core datapath steps once for each FIFO word and holds in a bubble, so the LMS delay is always four words.
     - bench ``adaptation`` (bubbles at every pipeline stage around record boundaries) and every bit-exact bench run
   * - S1
     - serious
     - With ``mu = 15``, a 50 LSB template tail and +-256 LSB noise, the truncating shift gave 0 for positive and -1 for negative products, so every blank record pulled each tap down by about 200 LSB, and that ringing residue never averages out.
     - The tap update is rounded: the constant ``2^(mu-1)`` is one more row of the C4 compressor tree, and the model does the same.
     - model tests of weight drift and of ``tap_update`` against a truncating model; bench ``tap_update`` (bit-exact against the rounding model)
   * - S2
     - serious
     - If the clock muxes followed ``test_mode`` and ``scan_en``, the capture cycle switched the adc and host trees back to their pads and lost the loaded state; if only ``test_mode``, the capture paths between domains were timed by neither mode.
     - The muxes follow ``test_mode`` alone, and the shift constraints leave ``scan_en`` free, so capture paths between domains are timed at 25 MHz.
     - shift-mode timing at both corners; bench ``test_mode`` (every domain on ``core_clk`` with ``scan_en`` low)
   * - S3
     - serious
     - A 5 MHz ring one sample early wants ``w0 = 1.975``, and one blank update of 0.027 wrapped it to -1.997, giving a 400-code prediction error. The 32-bit C4 sum was also too narrow for ``w * 2^15``.
     - ``w`` saturates at its 18-bit limits, the C4 sum is 34 bits, and the clamp is in the C4 budget.
     - model tests of saturation and of ``tap_update`` against wrapping weights; bench ``tap_update`` (weights driven into saturation at mu = 0); placed timing of C4
   * - S4
     - serious
     - ``rst_n`` falling near a core_clk edge cleared a template SRAM's address and enable flops inside its setup and hold window, which can corrupt stored words, and the host would go on with the old templates.
     - Registers on SRAM pins take a synchronous reset, and templates are undefined after any reset and must be reloaded; the model invalidates them.
     - bench ``resets`` (templates reloaded after a reset in the middle of a load, then blank records against the model); model tests (templates undefined after reset, a case without the reload is refused)
   * - S5
     - serious
     - The ten readout outputs at 30 mA into 10 pF had one east I/O ground pad, and when most fell together the I/O ground could move by about 0.6 V.
     - The east VDD and VSS pads were exchanged with one south IOVDD and IOVSS, and the four east I/O supply pads sit among the readout outputs.
     - pad order in the floorplan check and the pad list; core IR drop at sign-off (0.30% in run ``signoff-freeze``)
   * - S6
     - minor
     - Writing N = 500 after 600 records of a run with N = 1,000 left the end of the run open: an equality test would run to 65,536, a greater-or-equal test would end at 600 or 601.
     - N is latched when the first averaged record of a run starts, and a new N applies to the next run.
     - bench ``header_counts`` (N written during a run and in the complete state); model test of that case against an N that is not latched
   * - C1
     - minor
     - The locked routing limit ``top_layer = Metal5`` also counted ports, and this chip's 58 signal ports are its bond pads on TopMetal2, so it could never pass, while the requirement limits signal routing.
     - The limit left the locked limits. ``scripts/signal_layers.py`` measures signal wiring on Metal1 to Metal5 and fails on any signal shape below Metal5 over an SRAM away from its pins.
     - ``make check_signal_layers`` (seen to fail on a DEF with a Metal3 wire across ``bins_a0_0``)
   * - C2
     - serious
     - Our routed timing put 1.6 pF on every pad net and read cuts at a tenth of their resistance and one RC corner for both, so the repair judged input hold 0.1 ns better than sign-off (shift hold +0.029 ns at sign-off against the 0.1 ns aimed at).
     - The flow reads a bond pad abstract with its pin on TopMetal2 only, cuts at the technology LEF's resistance, and the routed layout as sign-off extracts it, scaled for each corner. Port paths get 0.02 ns more hold margin, from the correlation.
     - ``scripts/timing_correlation.py`` on every routed layout (runs/, correlation)
   * - C3
     - minor
     - The shift constraints took ``rd_data[7:4]`` and ``rd_valid`` out of timing with a false path that rested on the test program alone.
     - The false path is gone. The half-cycle paths from the falling-edge readout registers meet the tester's 10 ns at every corner.
     - shift-mode timing at sign-off
   * - C4
     - minor
     - Five mutants of the sign-off draw escaped the bench: 18 and 30 (a synchronizer's stage 2 without reset), 92 and 100 (a gate held open, lane 0's ``mu`` loaded every cycle), and 24 (the averaged-count gate) was caught by one random start only.
     - None in the design. The ``test_mode`` run resets the chip with ``core_clk`` stopped and catches 18 and 30. Mutants 24, 92 and 100 are proven to change no pin. No pin sequence can show 24 in simulation, since its only effect comes before the reset's first falling edge.
     - bench ``test_mode``; ``make mutant_proofs`` and ``make mutant_proof_controls`` (runs/, mutants)
   * - C5
     - minor
     - Moving the readout muxes onto their own clock buffer could leave the tree leaf that fed them driving nothing (one in the freeze layout).
     - That step removes every tree buffer left without a load.
     - ``make check_unloaded_cells`` (seen to fail on the freeze layout)
   * - C6
     - serious
     - On the north and south edges the core ring is TopMetal2, so the grid generator dropped every strap from the pad cells to the ring. Those pads reached the core only through the pad rails and the corners, and two VDD and two VSS pads carried almost no current.
     - Each north and south pad cell gets a TopMetal2 strap from its vdd rail to the VDD ring and a TopMetal1 strap from its vss rail to the VSS ring (``flow/pad_straps.tcl``).
     - current of each supply pad in the static IR analysis (integration note, Supplies)
   * - E1
     - serious
     - Hold applied at the LMS update's enable: records run back to back, an adapting blank record is followed by a held one, and at the held record's word 0 the adapting record's last words are still in the five-stage update-flag pipeline, so their updates are lost. The reverse order applies the last updates of a held (leaky) record.
     - The hold enters the per-word update flag at its source (in record, blank and not held), so each word carries its own record's decision; ``lms_update`` and the weight loop are not touched (specification, Canceller and LMS loop).
     - bench ``hold`` (twelve blank records back to back, held and adapting in turn, with normal records' bins after each group compared bit for bit with the model, which applies the rule word by word). In this chip the rejected placement gives the same pins: with 1,024-sample templates the updates of record words 513 to 2,047 are all zero, so the deliberate fault ``hold_at_update_enable`` survives every run and is listed with that reason (``tests/faults/unseen.txt``); the model's tests show both rules equal with these templates and different with a template that reaches the record's end. ``make hold_proofs`` proves that both placements give the same weights at every step in functional use (``scan_en`` low), since every update they treat differently has zero taps; ``make hold_proof_controls`` shows the proof harness failing with 16-word records and with a template read over the whole record, where the placements differ.
   * - E2
     - serious
     - The final database has a filler or decap cell in every free site, so with every release 1.0 cell locked the new cells could not be legalized, and removing fillers to make room would fail the frozen placement compare.
     - Filler and decap cells are removed only in small windows beside the loads, the new cells placed there, and the windows filled again; the level's goals count logic cells.
     - the level's ``frozen`` check (placement unchanged, the two new flip-flops the only clock-tree additions) and its goals (cells added, removed, resized, moved, nets rerouted); ECO run record (runs/, tap hold ECO)
   * - E3
     - minor
     - The plan ran fill, GDS merge and extraction before timing repair, so a hold buffer added by repair would be in the netlist but not in the routed database or the GDS, and the parasitics would be stale.
     - Route, extract, time and repair the touched cones until clean; fill cells, metal fill, GDS merge and the final extraction come last.
     - ECO run record (step order and times); the level's ``lvs``, ``parasitics`` and ``slack`` checks
   * - E4
     - minor
     - One checkout signs off both levels, so editing the interface in place would make release 1.0's text say that opcode 6 is HOLD while its RTL drops it. The plan also said nothing else in the interface changed, while the weight equation's condition, the blank-record sentence and the readout meeting row do.
     - A release 1.1 section of the interface stated every changed row and applied only to the ECO level, and the release 1.0 text stayed. From release 2.0 on, the interface and specification describe the chip with the hold as their main text, with a note that releases before 1.1 drop opcode 6; releases 1.0 and 1.1 build from their own commits with their own documents.
     - the model, cases and bench, written from the interface; every case of release 1.0 comes out of the generator unchanged (``make cases_check``)
   * - E5
     - minor
     - A HOLD that leaves the command FIFO in the core cycle in which a record starts had no stated outcome, and the only same-cycle rule of the interface (a readout request is taken first) suggests the opposite order to the one the settings registers give.
     - HOLD is a setting: in that cycle it applies from the next record, as every setting; a meeting row says so.
     - bench ``hold``, twelve parts that aim a STEP and its twin HOLD at record starts in 2.5 ns steps and accept only the model's outcomes (the fault ``hold_same_cycle`` fails four of them). The bench can't name the cycle itself, since STEP and HOLD behave alike there. ``make hold_proofs`` proves on the host link and the sequencer that a record takes ``hold_taps`` as set before its start cycle and every word's update flag carries it; the controls fail on a sequencer that takes the setting's next value and on one that takes it a cycle late.
   * - F1
     - serious
     - 100 to 160 spare flip-flops with ``CLK`` tied low are registers that no clock reaches: the placement stage's setup check, sign-off's early and full ``constrained`` check, and the clock tree and clock-slew scripts all fail on them. A later change would also have to join a flip-flop to a full leaf.
     - Each spare flip-flop is a sink of the ungated clock root of its nearest register, joined before the tree is built, so the tree balances it; ``D`` stays tied low (specification, Spare cells).
     - the placement stage's checks and sign-off's early run in CI; ``signoff-s6``: ``constrained`` 19 of 19 and ``clocks`` 13 of 13; ``scripts-s6``: clock insertion 3.438 ns and skew 0.582 ns within 3.5 and 0.6 ns, clock slew in every mode and corner, and the spare check's clock-tree item for all 42 flip-flops (34 on ``core_clk``)
   * - F2
     - serious
     - Spare scan flip-flops on no chain: the floorplan check counts fewer chained flip-flops than scan flip-flops and fails, the scan chain script fails, and a spare flip-flop used by a change would be a non-scan register.
     - Islands are placed before the scan stitch, which takes the spare flip-flops into the four chains by location with ``SCE`` on ``scan_en``.
     - floorplan check in CI (chains 975, 976, 975, 976 on ``layout-s6``); ``scripts-s6``: scan shift simulation flushes every chain of the routed netlist, and the spare check finds each spare flip-flop on a chain (11, 8, 12 and 11)
   * - F3
     - serious
     - The planned 67 islands of 256 um2 take utilization over the 52% that fixed the locked outline, and a 250 um grid leaves cells about 300 um away in the narrow mouth between a template pair.
     - Islands of one flip-flop, five gates and two tie cells (127 um2), 42 of them (5,334 um2), on a staggered grid with a line along every band between macros narrower than the pitch, then in the gaps farthest from any island; reach measured and reported with its region.
     - ``scripts-s6``: utilization 51.99% (at most 52%); spare check 42 islands, 5,334 um2, reach 388 um from a cell of the west strip, over the plan's 300 um aim (an open item); runs/, spare cells
   * - F4
     - minor
     - A later metal-only change that lists the spares it uses under ``except`` with ``base_layers`` kept fails: a used spare keeps its master and place, so the entry matches no change.
     - The metal-only change keeps ``base_layers`` and ``clock_tree`` with no ``except`` entry for used spares; their new connections are netlist changes, which that table does not keep (integration note, Spare cells).
     - release 2.1's level ``tarawa_abc_push_error`` keeps ``ports``, ``base_layers``, ``clock_tree``, ``pins``, ``pin_order`` and ``outline`` with no ``except`` entry, and its ``frozen`` check passes on the ECO's layout (``signoff-pe``); on a copy of that layout's DEF with one decap cell swapped for a fill cell it fails ``base_layers`` (``frozen-probe``)
   * - G1
     - serious
     - The spare flip-flop's ``RESET_B`` taken from the nearest core reset branch, and the ignored event, the ``cfg_hold_taps`` load enable and command FIFO read bit 1 each gaining a load: a branch already at the library's fanout limit of 8 goes to 9, sign-off's ``electrical`` check fails, and a metal-only change has no new buffer to mend it.
     - Every net that gains a load is checked against 8 before the first edit. A signal is taken from the nearest branch with room (the net itself or one behind buffers or inverter pairs), the reset from the nearest branch of the core reset tree with fewer than 8 loads, and a miss is mended only with other spare cells.
     - the ECO stage's own load check: ``load-check-p1`` filled the load enable to 8 loads and the stage stopped with the full-net message before any edit; in ``eco-p1`` the reset came from a branch with 5 loads (113 of the tree's branches were full) and no changed net has more than 6 loads; sign-off ``electrical`` at the level (``signoff-pe``)
   * - G2
     - minor
     - The island placement marks every spare gate and both tie nets dont_touch, so the first rewire (the mux's ``S`` off the low tie) is refused and the stage stops.
     - The stage clears the mark on the used cells and on their island's two tie nets first. It is a mark in the database, not in a mask.
     - the ECO stage's log (``eco-p1``: marks cleared on four cells and two nets, then 13 pins rewired); the level's ``frozen`` check, with no cell added, removed, resized or moved (``signoff-pe``)
   * - G3
     - minor
     - HOLD ``6 3 5`` leaves the command FIFO in core cycle c, and a push is taken in the same cycle: the error is set at the end of c+1 with the new value, where the plan said that pushes from c+1 on follow it.
     - Pushes taken in the HOLD's cycle or later follow the new value, and a meeting row of the interface gives that cycle.
     - bench ``push_error``: twelve parts aim a HOLD ``6 2 4`` at an ignored push in 2.5 ns steps, each with a twin one clock-phase repeat later, and accept only the model's outcomes. The bench can't name the cycle (a scratch fault that used the setting one core cycle late passed every run), so ``make push_error_proofs`` proves on the patched RTL that a push ignored in the HOLD's cycle follows the new value and one in the cycle before the old; its controls with the setting a cycle late or early end in counterexamples (``proofs-pe``)
   * - G4
     - minor
     - With ``push_error`` = 1, a READOUT taken at word 100 of an averaged record and a push ignored at word 1,500: ``host_error`` stays high until the readout starts about 1,950 cycles later, although the plan said that the request clears it.
     - The error clears when the readout starts, and a push ignored between the request and the start is counted in that readout's header.
     - bench ``push_error``: pushes ignored at words 50 and 1,500 after a request at word 100 keep ``host_error`` high until the start and both count in the header; the fault ``push_error_cleared_at_request`` is caught by that run alone. ``make push_error_proofs`` proves that only the start clears the flag and that a push ignored in the start cycle or the one before sets it again (``proofs-pe``)
   * - G5
     - minor
     - The plan left interface rows that become false (a HOLD with reserved bits counts only bit 0, settings apply from the next record, the HOLD meeting rows), and release 2.0's ``hold`` case sends payloads 0xB, 0xE and 0x6 with bit 1 set, which now set ``push_error``.
     - Those rows are rewritten for release 2.1 with a note on earlier releases, and the patched model's ``hold`` outcome follows bit 1.
     - the patched model's tests (111 pass); ``make push_error_src`` regenerates every release 2.0 case unchanged and fails if ``hold`` comes out unchanged, where the push after HOLD ``6 6 0`` now raises ``host_error``
   * - G6
     - minor
     - The plan put the threshold for an ignored push at 2,048 core cycles (19.88 us), but a record is 2,048 ``adc_clk`` words (20.48 us), so a push period of 20.2 us already loses every second push.
     - The threshold is 2,048 ``adc_clk`` cycles, as the interface's record length says.
     - bench ``push_error``: pushes 2,020 words apart lose every second one (header words 0 and 2 read 4)
   * - G7
     - minor
     - The plan's resets of one domain alone left out ``core_clk`` stopped across ``rst_n`` with ADC and host traffic running, and its ``rst_n`` sweep left out the capture FIFO crossing that carries the push flags.
     - The ``core_clk`` run and the capture FIFO sweep are added (interface, A domain alone in reset).
     - bench ``domain_resets`` at both levels: each clock stopped across ``rst_n`` with traffic on the other two and an access on its third edge after the restart, and 178 resets swept in 2.5 ns steps over the capture, command and readout FIFO crossings from a random start state (``signoff-m1``, ``signoff-pe``)
   * - H1
     - serious
     - A drawn ``core_clk`` trunk with equal branches was built at release 1.0 and rejected: the west strip's far end came 1.8 ns after the channel foot, insertion reached 3.43 ns at the tree stage, 3.56 ns at global route and 3.86 ns in our own check, ``host_clk`` skew 0.71 ns, the clock cells doubled, and the worst setup path moved by 2 ps because it launches and captures inside one lane.
     - The tree builder's tree stays, with the SRAM lead. The cause of release 2.0's depth moving with the island set is the spare flip-flops as sinks, so they are kept off the tree build and joined after it to a net of their own tree at the registers' median latency. The root and inner levels take ``sg13g2_buf_16``, since the 125 MHz netlist's trunk came out as a slow chain. Each lane's local skew on its C4 and SRAM read paths is in the clock note.
     - runs/, clock tree depth and the spare islands (tree stage on five placements, with and without the spares and with 19 spares removed); the clock script on each routed layout (``scripts-p5``); sign-off ``clocks`` (``signoff-p5``)
   * - H2
     - serious
     - The case generator fixed the core period at 9.708 ns: twin packets 48.54 us apart meet ``core_clk`` in the same phase only there (6,067.5 periods at 8.0 ns), and release 2.1's RTL failed nine checks of ``hold`` at 8.0 ns. The core leaves reset up to 19.4 ns after ``rst_n`` at 103 MHz against 16.0 ns at 125 MHz, so the third-edge checks are tightest at the slower clock.
     - The generator takes the core period and writes each grade's cases to their own folder, picked with ``+cases=``; twins are 97.08 us apart, and generation stops on a spacing that is not a whole number of periods. ``domain_resets`` runs at both periods, ``sustained`` at 9.708 ns and the rest at 8.0 ns.
     - the bench's twelve runs at both periods (``signoff-p5``); the generator's tests of both periods (``model/tests/test_core_grades.py``); the generator fails on 48.54 us at 8,000 ps (runs/, cases at both core periods)
   * - H3
     - serious
     - The plan budgeted C4 from the error path alone, but the step size path (``tap_step_c4`` to the weights, 8.667 ns in release 2.0) needs 1.1 to 1.5 ns less, and splitting ``e`` does nothing for it. A weight stored pre-shifted by ``mu`` is not exact: 1,000 stored as 16,000 at ``mu`` = 4 reads back as 62 at ``mu`` = 8.
     - C3 shifts ``e`` left by 15 - ``mu`` into a register of each tap, and C4 adds the weight at scale 2^15, the Booth rows of that register and a fixed rounding bit, then keeps bits 15 and up and clamps them (specification, Loop arithmetic). It cost 61,000 um2 of placed cells.
     - the adaptation case, with records back to back at different step sizes, bit for bit at 8.0 ns (``signoff-p5``); ``make lms_compare``, a simulation of 10.8 million steps against release 2.0's update with ``mu`` changing at any step, and since H11 a proof (``make lms_proofs``), whose controls fail; placed timing of every C4 path (runs/, RTL for the 125 MHz core clock) and routed (``signoff-p5``)
   * - H4
     - minor
     - The 2P read leaves 0.50 ns, not 0.68 ns, after the derated 7.50 ns read, the early derate on the lead and the scan flop's 0.30 ns setup; the 1P read leaves 1.43 ns, and release 2.0's four gates behind it and the Booth recoding (about 1.5 ns) miss by 0.1 ns before any wire.
     - Both macro kinds get ``read_data_q`` at their data pins, with the reads set up a cycle earlier so that nothing after the register moves; the layout sets each register in the first row past the halo in front of its pin.
     - routed timing of every SRAM read path at the slow corner and hold at the fast corner (``signoff-p5``); ``make lane_placement`` on ``layout-p5``: 384 read registers 46 to 54 um from their pins on average and no other cell on a read net, so no hold buffer sits on those wires
   * - H5
     - serious
     - The kit's filler sets its squares on one fixed grid, 0.42 um from drawn metal. Over the lane logic of the 125 MHz netlist (20 to 24% of a window) the short wires leave gaps that would hold a square, but not at a grid point, and nine 800 um windows of the west strip read 23.7 to 24.8% on Metal2 to Metal5 against 25% (``signoff-p5``). Spreading the cells (``layout-p6``, a density of 0.45) spread the wires too and lowered those windows to 22.8%.
     - Metal1 to Metal5 fill of our own keeps the kit's squares, spacings and keep-outs, and tries a new grid origin for each part of the free area that is left (specification, Fill). No cell or wire moves, so it costs no wire length or setup.
     - ``scripts/window_coverage.py`` on every window of release 2.1's layout, ``layout-p5``, ``layout-p6`` and ``layout-p8`` (worst window 26.6% on Metal2 in ``layout-p8``); sign-off ``drc`` (``signoff-p8``)
   * - H6
     - serious
     - A spare flip-flop joined after the tree at the median of its tree's estimated latencies could still land outside the registers' range when no net nearby was late enough (``spare_fill7_ff`` at 1.943 ns, 0.017 ns before the earliest ``host_clk`` register in ``scripts-p5``). Without the spares, ``host_clk`` still spanned 0.642 ns, because ``host_ready`` and ``host_error`` were the earliest registers and the falling-edge readout registers come 0.58 ns late from the pad.
     - The join may add up to two buffers where no net is late enough, and a join outside the tree's register range counts as a miss and is tried again. The clock script lists the spares of each domain against its registers and fails on any outside. ``host_ready`` and ``host_error`` take the readout's extra clock buffer, and the falling-edge readout registers' clock inverters take the clock from two leaves of their own behind the common readout buffer, so that they are the domain's earliest registers and the pad's 0.58 ns falls inside the 0.6 ns.
     - the clock script on ``layout-p5`` (fails, two ``host_clk`` spares outside), ``layout-p8`` (every spare inside, ``host_clk`` still 0.620 ns with the readout registers on a tree leaf) and ``layout-p9`` (every spare inside, ``host_clk`` 0.395 ns); the release run's own scripts
   * - H7
     - minor
     - The islands' reach was sampled from 20 um inside each row's start to 20 um short of its end, and every 40 um up the core, so the readout mux at the east edge was 410.2 um from its island while the placement reported 399 um.
     - Each sampled row is covered to both ends, and the first and last rows are always sampled. The grid is tried at 25 shifts of up to a quarter pitch, and after the gap islands the island nearest the farthest point moves towards it while that shortens the reach.
     - the spare check on ``layout-p8``: 44 islands, reach 359.3 um against the check's 400 um (the plan's aim of 300 um is not met); 409 um over the rows with the grid as drawn on ``layout-p7``'s placement, 332 um with the shifts and moves
   * - H8
     - minor
     - The plan put each lane's LMS update beside its canceller, but no region or guidance held it there, and the placer set the two 280 to 660 um apart.
     - The specification's floorplan now describes the placement that the layout has and why: the paths between canceller and LMS update do not set the clock (1.51 to 2.05 ns of slack from the canceller into the LMS update, 0.17 to 0.62 ns from the weights into the products, in ``signoff-p5``).
     - ``make lane_placement`` on each layout (``layout-p8``: 281 to 658 um), its figures in the integration note; sign-off ``slack`` (``signoff-p8``)
   * - H9
     - minor
     - The first pass's record gave functional hold as +0.114 ns beside setup at +0.114 ns, while runs/signoff.csv held 0.100 ns. Both were right (functional hold at the fast corner is +0.1139 ns, and 0.100 ns is scan shift's), but a figure copied by hand can't be told from one that is wrong.
     - ``make timing_record`` writes each mode and corner's worst setup and hold, the failing endpoints and TNS, and the three worst setup paths and the worst hold path with their latencies and CRPR, from sign-off's own reports, and stops on any missing or unparsed figure.
     - ``make timing_record`` on ``signoff-p5`` and ``signoff-p8`` (runs/, closure of the 125 MHz grade); its failures on ten damaged copies of ``signoff-p5``'s reports
   * - H10
     - minor
     - The first layout read 51.56% against the utilization band of 51.5 to 52.0%, so a closure change that removed cells could leave the band with the die fixed.
     - The die and the band stay. Closure added 16 buffers of the spare flip-flops' own (62 against 46), readout clock buffers and leaves, and repair moved the rest, so ``layout-p9`` has 51,477 cells against ``layout-p5``'s 50,973.
     - the utilization check on ``layout-p8`` (51.64%) and ``layout-p9`` (51.71%)
   * - H11
     - serious
     - The formal equivalence of the LMS update's exact form with release 2.0's, as one problem with every input free and ``mu`` changing at any step, gave no answer in 20 minutes, so the exactness rested on simulation alone.
     - The proof is cut into one update step per ``mu`` in three parts (Booth rows, sums, clamp) with the registers cut, and the pipeline and weight banks with the new weights cut, under stated invariants that the step problems prove (formal README, LMS update proofs). Directed cases at each ``mu`` cover the extremes of ``e``, ``t`` and ``w`` and both clamps.
     - ``make lms_proofs``: 49 problems in 85 s on four jobs; ``make lms_proof_controls``: 50 controls that each end in a counterexample; ``make lms_compare`` with the directed phase, checked against the update rule
   * - H12
     - minor
     - The release run's ``--release`` leaves out the kit's extra DRC rules on a design of this size, and they had run only on ``layout-p8``, whose readout clock leaves and fill grid differ from the release. A receiver who runs the whole deck on the GDS could find what no run of ours had looked for.
     - Sign-off's DRC runs without ``--release`` on the exact release GDS, and on each later release candidate before its release run. A marker is fixed at its cause in the next layout, never waived.
     - ``drc-full-3.0``: 863 rules on release 3.0's GDS in 1 h 11 min, no counted marker (987 Pad.fR inside the kit's pad cells, not counted, as in releases 2.x)
   * - H13
     - minor
     - Our Metal1 to Metal5 fill keeps the kit's 0.42 um from drawn metal but tries more grid origins, so more squares sit beside signal wires, and neither the flow's extraction nor sign-off's sees fill, while release 3.0 has +0.232 ns of setup and +0.102 ns of hold.
     - ``make fill_timing`` puts the GDS's fill squares into a copy of the final DEF as grounded metal, which bounds floating fill from above, extracts every corner as the flow does and times both modes as sign-off does. A slack that went negative would make the next release's fill keep further from the nets that need it.
     - ``fill-timing-3.0``: setup +0.231 ns and hold +0.098 ns (shift, fast) with the fill, net capacitance +4.5%; the script stops on a GDS without fill and on a DEF of another die
   * - P1
     - serious
     - With one gate per unit and the hold muxes turned into its ``step`` term, word k steps in cycle c, k+1 in c+1, c+2 is a bubble and k+2 steps in c+3. The template read data shows word k only in c+2, where stage T's capture must load with ``step`` low, so word k is predicted with word k-1's template (about 128 words per record and lane at 125 MHz). The averager's port A setup loads in the cycle before a step, which can be a bubble, and would add e(k+2) into another bin.
     - Each register group is gated on its own load condition. Stage T's template capture and ``step_last`` have a gate open in every step and the cycle after it, the averager's capture register and write strobe likewise until the strobe clears, and port A's setup loads on ``next_step``, a readout read or to end a read (specification, Activity clock gates).
     - ``make release_compare``: release 3.1 against release 3.0 at every pin, cycle for cycle, at 8.0 and 9.708 ns, with a bubble forced after each step over template words 0 to 511 and over every averaged word (``compare-3.1``), and its controls, which fail on a capture gate without ``step_last`` and a port A gate on ``step``; ``make gating_proofs``: the canceller, LMS update and averager of channel A proved by k-induction to agree with release 3.0's wherever a pin or kept register reads them (``gating-proofs-3.1``), and ``make gating_proof_controls``; the locked bench at both grades (``signoff-b1``)
   * - P2
     - serious
     - Sign-off's power check weighs each ``when`` group of a macro clock pin by the product of the pins' duties, and a bin macro's ``A_MEN`` and ``A_REN`` are one net, so a read of duty p counts p^2 x 48 pJ: 0.12 mW a macro against 0.85 mW, about 1.9 mW for all twelve against 14.9 mW at Liberty energy. The breakdown would show the SRAMs near zero and IR and pad currents would miss about 11 mA.
     - The goal's saving is planned from the standard cells. Our own count of each macro's access cycles in the workload times its typical Liberty energy is reported beside sign-off's figure, the documents mark macro power as an estimate, and IR drop and pad currents are bounded again with it.
     - ``make sram_energy`` on release 3.0 (``sram-count-3.0``: 14.93 mW against sign-off's 2.36 mW, each macro row equal to p^2 x E within 0.001 mW) and on release 3.1; it stops on a trace with no access and on a Liberty without the energy group
   * - P3
     - minor
     - A read register gate at its group's root moves the split between the 2P macro's clock and its read register up the tree, where early derate on a 2.0 ns capture branch and late derate on the macro's 0.97 ns branch take about 0.15 ns, leaving 0.40 ns after the read, not 0.50 ns.
     - Each read data gate sits in its SRAM wrapper, and the layout sets every clock gate at the centre of its registers, so the read register's gate stands in front of its macro.
     - routed slow-corner timing of every 2P read path with CRPR: worst +0.462 ns (``bins_b0_0``), against +0.272 ns in release 3.0 (``signoff-b1``); the gated groups of the clock note
   * - P4
     - minor
     - The plan counted 16 held-off records with four blank. The case has 15 with three blank, so records run 62.2%, blank records 12.4% and averaged records 28.4% of the 115,237 words.
     - The phases are counted from the case file by script.
     - ``scripts/workload_phases.py`` beside the power table by unit (runs/, power of release 3.0 by unit and kind), which stops on a case whose readout comes before its configured records

Release 4.0 change (the single-port bin derivative)
---------------------------------------------------

The plan of release 4.0 was reviewed by one reviewer who had the requirements
and the plan, and read the released specification, interface, RTL, model,
floorplan and pad scripts, the locked bench, the kit's SRAM views and the
sign-off command's help, across ordinary operation at both clocks, limits and
mode changes, and budgets. The reviewer confirmed the single-port macro's
figures and the outline arithmetic, and found one serious fault and three
minor ones.

.. list-table::
   :header-rows: 1
   :widths: 5 9 36 28 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - D1
     - serious
     - At 125 MHz, records R1 and R2 are averaged and R2's push comes on the second word after R1's word 2,047. Cycle c is R1's step 2,048, and R1's last write is due in c+1, which is a bubble. Cycle c+2 is R2's step 0 and reads word 0. The plan held the write back by the gap between records, so it moved into c+2 and met the read. With ``A_REN`` and ``A_WEN`` high the macro writes through, one word is corrupted and the wrapper assertion fires, at about one boundary with a one-word gap in four at 125 MHz and one in 33 at 103 MHz. The word-level model sees no bubbles and could not flag it.
     - The port is decided in every cycle, and a pending write goes in the first cycle with no read, never by the gap (specification, Averager). The model holds the write back at word level and flags a read and a write of one macro in one slot. The cycle rule is left to the ``sram_bins`` assertion and a proof.
     - bench and comparison cases with records 0 to 3 words apart and the bubble before and after the new record's first step, at both grades (``tests/cases``, made by ``model/gen_cases.py``); the averager port proof that no macro reads and writes in one cycle
   * - D2
     - minor
     - The readout start waits for the last write, which the new schedule moves by one or two cycles. A packet with a bad check that leaves the command FIFO between release 3.1's start and release 4.0's is counted in the next header and keeps ``host_error`` high through the readout in release 3.1, and is counted in this header and cleared with ``host_error`` in release 4.0, which is another level on a pin for 327 us. A readout that ends earlier also lets a push in that window start a run.
     - Release 3.1's start, re-arm and ``host_ready`` cycles are kept wherever the schedule allows. Every move is listed with its bound and its effect on the header counts, ``host_error`` and the run state (interface, Cycles that moved from release 3.1), and the comparison with release 3.1 allows exactly those.
     - ``make release_compare``: release 4.0 against release 3.1 at every pin, with events stepped across the readout's start and end, and ``make release_compare_controls``
   * - D3
     - minor
     - The plan gave about 2,250 um between the corners. The ring takes 320 um a side, so a 2,748 um die leaves 2,108 um and a pad pitch of about 105 um, against 129 um in release 3.1.
     - Figure and pitch corrected. The die is still set by its core, since one set by its pads would be about 2,240 um. The bonding diagram is drawn from the new pitch (specification, Pads).
     - the pad script and bonding diagram of the first full layout
   * - D4
     - minor
     - The floorplan picture put the sequencer and all of channel A's port registers in the north-west, while the text put the sequencer at the west strip's south end beside the push, blank and mode registers, and the ``adc_a`` pads span the whole west edge.
     - Picture redrawn with channel A's port registers along the west edge, the capture FIFO where they meet channel B's, and the sequencer and reset control at the west strip's south end (specification, Floorplan).
     - the floorplan script and the layout picture of the first full layout; the macros, port registers and templates follow the drawing, but no script holds the sequencer at the south end or the FIFO at the north-west corner, and the placer puts them elsewhere (open, runs/, first full pass of release 4.0)
