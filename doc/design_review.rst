Design review
=============

The plan was reviewed before design work by readers who had only the
requirements and the plan, and who worked concrete cases through it. A second
reading of the plan and the requirements followed, also by case. Each finding
below is one that could be shown with a failing case. The plan was corrected
as given under the fix, and the last column names the testbench run (``+test=``
of ``tb/sync_top_tb.sv``) or the flow run that covers it. Where a covering run
does not exist yet or does not pass, the row says so and the item is listed in
the README's open items.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A round at 24 offsets covers 528 offsets, so a window starting at 9,599 reads to sample 10,253, past the half. An SSS behind offset 511 reaches 912 samples past the window start.
     - serious
     - Lanes past offset 511 are masked, and samples past the window's 640 are replayed as zero. The SSS pass reads past the half from the other half at the index less 9,600, once those samples are written.
     - ``window_edge``
   * - R2
     - A throughput figure taken from one round cannot see replay stopping at the half swap (up to 46,080 cycles, 776 hypotheses a half-frame).
     - serious
     - A replay period runs from one window being complete to the next, and the figure is whole periods' cycles over the rounds in them.
     - ``workload``
   * - R3
     - With ``rpt_ready`` low for 1 ms the report path fills, the table stops, ``peak_ready`` falls, and a readback stalls the parser, so ``fe_ready`` falls and samples are lost.
     - serious
     - A bounded report queue that drops whole reports and counts them. A readback that finds no room sets a flag in the next status report.
     - ``report_stall``
   * - R4
     - A truncated packet shifted all later parsing, because headers could only be found by counting.
     - serious
     - Samples are limited to -127 to +127, a header is marked by -128, every packet word carries its index, and a check word ends the packet. A broken packet is dropped and counted, and the breaking word is parsed afresh.
     - ``framing``
   * - R5
     - A seed loaded during a round changed its later passes, and a polynomial packet across a half-frame start mixed new delay with old Doppler.
     - serious
     - Next and active seed registers in the partition, shadow configuration copied at half-frame starts only, and a two-round history for crediting peaks.
     - ``config_timing`` (seeds at every pass position, packets across half-frame starts)
   * - R6
     - After a reset the stale candidate table merged old energies with new peaks, and reset values of the configuration could drive a correction.
     - serious
     - The table is cleared in 256 cycles with ``peak_ready`` low, configuration groups have valid bits, and nothing runs until every group is written.
     - ``reset``; four-state simulation of the netlist (``make netver-xprop``: no unknown on ``fe_ready``, ``rpt_valid`` or ``corr_valid`` after reset)
   * - R7
     - The SSS was rotated by the unconverged loop, so a PSS found 15 kHz from it gave an SSS near a null and nothing was ever confirmed.
     - serious
     - The confirmation is rotated by the candidate's own Doppler and rate, in four segments, and the loop loads from the first confirmation.
     - ``acquire`` (0, 7.5 and 15 kHz from the prediction)
   * - R8
     - A single-port SRAM with a 5.57 ns read cannot read and write a table entry in one cycle.
     - serious
     - One peak every two cycles, the write three cycles after the read, forwarding of updates in flight, and the table macro facing the centre column.
     - ``table`` (112 readbacks against the table rule)
   * - R9
     - A 60 um memory channel cannot hold the capture scan flops of two facing SRAM rows at 52%, and ten SRAMs with 40 um channels failed global route on this kit.
     - serious
     - A 120 um channel, the sample select beside each capture register, and the banks combined in three column groups (west, centre, east) whose sample registers the spine repeaters OR.
     - floorplan check (regions at or under 52%, runs T5 to T8); top global route of runs T7 and T8 with no overflow. With a 60 um channel it did not converge (run T6).
   * - R10
     - With the ready inputs taken into flops, a word was lost when ready fell and sent twice when it rose.
     - serious
     - ``rpt_ready`` and ``peak_ready`` only enable the output register's load, and ``fe_ready`` is a flop that is high only when a word will fit.
     - ``random`` (random valid gaps and ready patterns)
   * - R11
     - It was not defined whether the correction is absolute and from which sample it applies, so the table and scheduler could not keep their offsets.
     - serious
     - The correction is absolute, applied from the front end's next half-frame start and named in its frame mark. The block's predictions subtract the correction in force.
     - ``config_timing`` (18 corrections applied by the front-end model, sequence wrap)
   * - R12
     - The partition's cell area was underestimated (3,200 scan flops alone are 203,000 um2 of 300,000).
     - minor
     - Areas are estimated from counted flops and recomputed from synthesis.
     - synthesis size table in the plan
   * - R13
     - A partition grid on Metal5 only cannot reach the Metal1 rails.
     - minor
     - Vertical Metal4 straps in the partition grid.
     - sign-off ``grid`` and ``ir`` of the routed partition (runs P4 and P5): every supply pin joined, 0.056% static drop; the top passes both in run T8
   * - R14
     - The SSS pass would have looked like a search pass to the partitions.
     - minor
     - The confirmation pass has its own valid, seen only by the SSS correlator.
     - ``acquire``
   * - R15
     - Without peak suppression a strong cell fills all four peaks with adjacent offsets.
     - minor
     - Only local maxima over adjacent offsets of one PSS are kept.
     - ``workload`` (peak words against the model)
   * - R16
     - A rotating sum file misaligns because lane segment ends are staggered.
     - minor
     - A sum file indexed by lane, and two squarers a PSS.
     - ``workload``
   * - R17
     - A shift change inside a half-frame scales energies by four a bit.
     - minor
     - The shift changes only at half-frame starts and is passed to the table for scaling.
     - ``window_edge`` (gain step case)
   * - R18
     - The SRAM writes through to its output on a write with read enable high.
     - minor
     - Writes hold the read enable low.
     - ``workload``
   * - R19
     - A Doppler-rate step per sample is far below the Doppler LSB.
     - minor
     - 12 extra fraction bits in the rotator's frequency register.
     - ``acquire``
   * - R20
     - With a 20 ms SSB period, three of four half-frames may carry no PSS.
     - minor
     - A configured SSB period of one, two or four half-frames.
     - ``acquire`` (SSB periods of one, two and four half-frames)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - Nothing in the stream marked the half-frame start. After a reset whose first word was sample 4,000 of the front end's half-frame, the block called it sample 0 and its window never held the PSS.
     - serious
     - A ``FRAME`` packet marks sample 0 of each half-frame and names the correction in force. Filling starts at the first mark, and a misplaced mark restarts the half-frame in fill.
     - ``slip``
   * - S2
     - The plan let the input buffer take a word while ``fe_ready`` was low, so a standard source sent it again.
     - serious
     - A word is taken only at an edge with ``fe_valid`` and ``fe_ready`` both high, and ``fe_ready`` is a flop that is high only when the word will fit.
     - ``random``, ``reset``
   * - S3
     - The planned bands do not fit the outline that 58% and 52% utilization will give at RTL freeze.
     - serious
     - The bands are sized from the synthesized areas and the utilization targets in the floorplan generator, and the outline is derived in the plan.
     - floorplan check and outline derivation, run T1
   * - S4
     - A window start stepping from 0 to 9,599 let replay read overwritten samples, and one stepping from 9,599 to 0 left one sample of replay time.
     - serious
     - A period also closes 64 samples before new data reaches its window, a fill write into a window in replay waits for the round, and a forward wrap skips the duplicate half-frame.
     - ``wrap``, and ``tests/unit/sync_top/run_wrap_rate.sh`` at the real rate
   * - S5
     - The SSS pass of a candidate at offset 511 could run before its samples were written.
     - serious
     - The confirmation pass waits until the candidate's last SSS sample is written, while rounds go on.
     - ``window_edge``
   * - S6
     - A gain change at the half-frame start left the tail of a window in the new gain.
     - serious
     - The first 640 samples of a half-frame are requantized twice, with the old shift for the previous half's tail and the new one for the new half.
     - ``window_edge`` (gain step case)

Architecture changes
--------------------

Changes made to the plan after the reviews, each with the case that led to it
and what covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - id
     - case
     - severity
     - change
     - covered by
   * - A1
     - The top logic came out at 0.63 mm2, so the planned centre column and 120 um memory channel would push the die past what the 52% rule allows.
     - serious
     - Tracking and report logic moved into the spine and row gaps, and the centre column became a 40 um wiring channel. The memory channel was cut to 60 um, and went back to 120 um once its global route failed to converge (run T6).
     - runs T1, T6 and T7
   * - A2
     - One 40-bit seed bus per partition costs 164 wires along the spine.
     - minor
     - One shared seed bus with a west and an east copy, and one strobe per partition.
     - ``config_timing`` (seed at every pass position)
   * - A3
     - A 70% budget at ``rst_n`` and ``peak_ready`` left too little inside the partition for their fan-out (run P1, -0.55 ns).
     - minor
     - 50% at ``rst_n`` and 60% at ``peak_ready``, both driven by one top flop near the centre.
     - run P2; flat timing (``make flat-sta``, run T10 after its ECO stage): the paths across the partition ports meet setup (0.633 ns) and hold (0.217 ns) at every corner
   * - A4
     - With the synchronized reset low from power-up and no falling edge, the lane flags in ``pss_ref`` and the shadow and working-set registers in ``cfg_regs`` sat behind shut clock gates and kept random values, which shifted the first round's peak words (bench runs from random starts).
     - serious
     - Their clock gates are open while ``rst_n`` is low.
     - all twelve bench runs from zero, all ones and random starts (Verilator random initialization, seeds 1 to 24); ``gatesim`` in the full sign-off run
   * - A5
     - The ten-bank AND-OR chain into one sample register at the centre crossed the whole strip in one cycle (run T4, -1.84 ns).
     - serious
     - Three sample registers, one for each group of columns, ORed by the spine repeaters in the next cycle, so the broadcast stays at four cycles.
     - bench assertions in ``bc_spine`` (every search read reaches every partition's input register after four edges) and ``make netver-latency`` (four register stages on all 320 SRAM-to-partition paths)
   * - A6
     - A system simulation of a strong nearby cell reported the partition's 18-bit lane sum wrapping. From requantized samples the sum reaches at most 50,176, and the strongest cell that the front end can deliver peaks at 49,404 on the frozen RTL (run E1).
     - minor
     - The sum saturates at 2^18 - 1, as an ECO patch applied to a copy of the frozen sources (plan, Saturating-sum ECO). The peak list, peak port and candidate table are unchanged.
     - ``energy_comb`` unit bench (fails on the frozen RTL, passes on the patched one); ``strong_cell`` run (passes on both); ``make eco-bench``

Closure review
--------------

A reading of the repository after run T10's ECO stage, with the findings
below. Each names the run or check that covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - id
     - failing case
     - severity
     - change
     - covered by
   * - V1
     - SRAM row B cut the top's logic in two, and global placement spread the tracker over both sides, so the router took nets 1.4 mm round the SRAMs for pins 170 um apart (T10 ECO: -4.423 ns at sign-off, ``u_trk_sss`` ``magnitude_im`` to ``square_im``). Moving cells after placement piled them at the row's gaps (T9, T11, T12).
     - serious
     - New floorplan: both SRAM rows packed toward the core's ends, row B's groups over a wire channel above the outer partitions, and all top logic in one centre column joined to the memory channel (plan, Floorplan). Reviewed by a reader with only the requirements, the plan and the floorplan (findings F1 to F13 below).
     - runs T13 to T15 (``runs/t13_centre_column.rst``); ``make row-crossings``; sign-off of T15 before its ECO stage: setup -0.791 ns at slow against -4.423 ns
   * - V2
     - The top's slew and capacitance misses were the long wires of the detours and the buffers that repair put on them.
     - serious
     - Removed at the cause by V1. The flow's repair margins (20% slew and capacitance at the slow corner) are unchanged.
     - sign-off ``electrical`` of T15 (16 slew, 5 capacitance pins before its ECO stage)
   * - V3
     - The clock tree reached 150.46 ps at typical against 150 ps.
     - minor
     - Leaves of at most six sinks in the tree and in the split after it, against eight before (plan, Clocks, reset and modes).
     - sign-off ``clocks`` of T15 (clock slew met)
   * - V4
     - Nothing measured or stated the offset given to the partitions' clock pins or bounded the spread of the top's tree.
     - minor
     - ``make clock-report`` measures insertion delay and skew at the top's registers, the SRAM clock pins, each partition pin and flat at the partitions' registers, and the plan states the intended offset.
     - run C1 (T10 ECO and P5); ``make clock-report`` on T15 (not run yet)
   * - V5
     - The partition keeps +0.0081 ns of hold at the fast corner and flat timing +0.005 ns, so a change that lands in the partition could lose it.
     - minor
     - The partition is not changed for the top's closure. Its port budgets and its own hold margin are those of P5.
     - flat timing (``make flat-sta``) on T15 (not run yet)
   * - V6
     - The plan's band table said row B's pins face south, but MX puts them north toward the channel.
     - editorial
     - Band table rewritten with the new floorplan, pictures redrawn from the new database.
     - plan, Floorplan; ``make check-floorplan`` (``sram_pin_edges``)
   * - V7
     - Nine mutants survived (seven in the partition, two at the top).
     - minor
     - Sharper tests where a port or report can see the difference; the rest listed with the reason.
     - run M4
   * - V8
     - The README gave cell counts at synthesis that differ from sign-off's ``synth_cells``.
     - editorial
     - The README gives sign-off's figure and says what the other count leaves out.
     - README, targets

Floorplan review
----------------

The new floorplan (run T13c) was read by a reviewer who had only the
requirements, the plan and the generated floorplan with a placement picture.
Wire delays in the findings are the reviewer's estimates at 1.3 ns/mm.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - id
     - failing case
     - severity
     - change
     - covered by
   * - F1
     - Banks in order along row A and then row B put bank 5 at the east end of row A, 4.2 to 5 mm from its column group's sample register at the west (columns are banks c and c + 5, grouped west 0-1, centre 2, east 3-4).
     - serious
     - SRAM slots named by bank: each column's banks stacked at the ends, column 2 at the centre column's edges (run T14).
     - runs T14 and T15; ``make netver-latency`` on T15 not run yet
   * - F2
     - The centre channel is 46.56 um, above a 40 um limit for channels between partitions.
     - none
     - Not a fault: the 40 um limit is for the plain channels between partitions 0 and 1 and between 2 and 3 (39.84 um). The centre channel carries the 76 south ports.
     - ``make check-floorplan`` (``plain_channels``, ``centre_channel``)
   * - F3
     - Global placement can still put logic in the memory channel above row B that connects to an outer partition's pins, and such nets go round row B's groups.
     - minor
     - Listed with their slack by ``make row-crossings``; in T13c they are ``u_search3``'s peak port into ``trk_cand`` cells and repair buffers, each starting at a register.
     - ``make row-crossings`` on T14 (18 pairs on 10 nets); sign-off ``slack`` of T15
   * - F4
     - ``rst_n`` and ``peak_ready`` of the farthest partition lie about 2.5 to 3.3 mm from one top flop, which at 1.3 ns/mm would exceed the 3.62 ns budget of ``rst_n``.
     - minor
     - Not changed: the paths are buffered, and the budgets are judged by flat timing.
     - flat timing on T15 (not run yet)
   * - F5
     - No keep-out along the partitions' pin edges under the centre column.
     - minor
     - Not changed: the same edges routed with no violation in runs T8 and T10.
     - sign-off ``routing`` of T15 (passes)
   * - F6
     - Nothing keeps top routing off the partitions.
     - none
     - Not a fault: the floorplan script puts obstructions on Metal1 to Metal4 below each partition's pin strip and on Metal5 between its supply pins.
     - ``make check-floorplan`` (``partition_obstructions``)
   * - F7
     - The ingest gap's placement cap of 65% is above the 52% rule.
     - minor
     - Not changed: the cap steers global placement, and the final share is judged by the utilization check (25.4% in T13c).
     - ``make check-floorplan`` (``utilization_ingest_gap``)
   * - F8
     - The plan said the outline follows from the utilization rules, but at 52% the height above the partitions would be 473.9 um, not 529.2 um.
     - editorial
     - The plan states that the outline was fixed at RTL freeze from the first floorplan's band stack.
     - plan, Floorplan
   * - F9
     - The plan's area figures used different stages without saying so.
     - editorial
     - Each figure names its stage and what it is a share of.
     - plan, Floorplan
   * - F10
     - ``clk`` enters 305 um west of the die centre.
     - minor
     - Not changed: the north pins are centred over the ingest gap, and the tree balances its branches.
     - ``make clock-report`` on T15 (not run yet)
   * - F11
     - The grid's via fix was validated on run T8's floorplan only, and the top's IR drop was not derived for the new one.
     - minor
     - Judged by sign-off on the new layout.
     - sign-off ``grid`` of T15 (passes); ``drc`` and ``ir`` of T15 (both pass)
   * - F12
     - The plan's top chain length (1,860) did not match the top's flop count at placement.
     - editorial
     - The plan gives the stitched chains' length from the 7,543 scan flops.
     - ``make netver-scan-top``
   * - F13
     - Smaller mismatches between the plan's text and the generated floorplan (end channel height, the place of stage 3, which nets cross an SRAM row).
     - editorial
     - Plan corrected.
     - plan, Floorplan and Broadcast and seeds

Release 1.1 review
------------------

Findings read from the repository at ``4647327`` and one ``make signoff`` on a
clean checkout of it. The last column names the run or test that answers
each; where that answer is partial, the row says what is open.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - id
     - failing case
     - severity
     - change
     - covered by
   * - W1
     - The flow steered by figures that sign-off does not read: its final report read the extraction at 1 PF where sign-off reads 1.12 at slow, and its estimates came from the kit's nominal layer figures.
     - serious
     - Both levels' final reports add figures on each corner's scaled extraction (``final_signoff_rc.tcl``). ``scripts/rc_calibrate.py`` fits each layer's resistance and capacitance to the routed extraction, and the top reads the fit (``flow/sync_top/rc_calibrated.tcl``) from T18 on.
     - ``runs/w1_correlation.rst``: on T17 the estimate's worst setup was 0.21 ns kind (12.5% bias on the worst 100), the fitted one 0.005 ns (-1.7%); Metal5 holds 2.4 times the kit's capacitance. T18 with the fit: global route +0.117 ns, flow's final report on sign-off's extraction -0.049 ns, sign-off -0.155 ns (one port-fed endpoint)
   * - W2
     - Every worst path of T13 to T16 ended in the one sample register that took banks 2 and 7, 1.8 mm apart.
     - serious
     - Banks 2 and 7 each have their own sample register, and the spine ORs four parts (RTL, ``hfb_ctrl.sv``, ``sync_top.sv``).
     - locked bench passes (``make bench``, ``a15515f``); top mutants pass with the same two survivors; ``make netver-latency`` on T17: four stages on all 320 paths; T16's path read stage by stage and no select-stage path among T17's or T18's worst (``runs/t17_t18_top.rst``)
   * - W3
     - The ``cfg_regs`` stage clock-gate enables reached sign-off at 3.48 ns of slew.
     - serious
     - Cause: the tree builder moved the gates up to 600 um toward their sinks (T16 rebuilt: 1.0 to 2.9 ns of slew at ``4_cts``), global routing put the enables on Metal5, and repair_design read Metal5 at half its extracted capacitance. The enable drivers now move beside their gates after the tree (``place_gate_enables.tcl``), and the estimates are fitted (W1).
     - T17 ``4_cts``: the stage enables at 0.45 ns or less; T18 sign-off: no clock-gate enable over its limit, 7 SRAM data-input slews and 2 SRAM output loads remain (open)
   * - W4
     - The top's ECO stage routed the whole top and did not finish in 1 h 38 min.
     - serious
     - It routes the touched nets only, with the access-point guides of E13, and repairs hold to 0.03 ns on sign-off's extraction.
     - T17's ECO stage: 52 minutes, but its routed result 0.27 ns worse than its repair read (``runs/t17_t18_top.rst``); open
   * - W5
     - Hold repaired to 0.1 ns on the flow's estimates missed by 1.7 ps in sign-off.
     - minor
     - The top's ECO stage repairs hold on sign-off's extraction to 0.03 ns. The partition keeps P5's +0.008 ns at fast.
     - T18 sign-off: hold +0.0385 ns at fast; P5 +0.008 ns at fast, below the 0.02 ns aim, kept since the partition is frozen (open)
   * - W6
     - Flat timing missed a partition's reset recovery (0.094 ns) and ``shift`` hold at ``u_reset_sync`` (0.060 ns) where each level met.
     - minor
     - Read, not changed. Flat, the port budgets count from the mean arrival over all 26,282 registers, partitions' included, which at fast lies 0.24 ns before the top's own mean, so the removal check from ``rst_n`` loses that much. The recovery crossing depends on the skew between the reset synchronizer and each copy's registers (T17: -0.91 to -1.05 ns) and meets by 1.23 ns or more on T17.
     - ``make flat-sta`` on T17 (``build/flatsta_t17``); ``shift`` hold at fast -0.130 ns on T17, open
   * - W7
     - No ECO partition passed setup after four tries.
     - serious
     - (a) read: the patch adds 2.90 ns on a zig-zag chain to a path with +1.541 ns. (b) straightening the chains (E14) left the repair 0.30 ns worse and was stopped.
     - ``runs/e2_partition_eco.rst`` (E13 rebuilt, E14); open
   * - W8
     - The hand-off had neither the budgets nor the flat timing report.
     - minor
     - ``timing/budgets.csv`` (by level, instance and pin, from sign-off's constraints) and the flat summary, crossings, arrivals and worst paths, frozen and with the ECO, are in the manifest.
     - ``make handoff-selftest`` (fails on a garbled budget line and on a summary without its header)
   * - W9
     - ``make signoff`` held the ECO partition's sign-off back until the top was built.
     - minor
     - Each step starts when its own inputs exist (``scripts/signoff_all.sh``).
     - the script run with stand-in commands; release 1.1 not made

Port review
-----------

Cases worked through the top's RTL at ``71fe336`` with legal input at the
ports of ``sync_top``, each against the interface document. All lie in top
modules. The repairs are one RTL change (``79c6be9``), laid out once as
run T19.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - id
     - failing case
     - severity
     - change
     - covered by
   * - X1
     - A slip whose restarted fill wrote the window in replay held the front end off for a round per SRAM word (about 220,000 cycles at the real-time rate), and the rounds mixed samples from before and after the slip.
     - serious
     - A slip ends the open period whose window the restarted fill writes again (its own half-frame's, or the previous one's through the tail). The round in progress finishes, and only writes into its window wait for it.
     - ``faults_stream_tb`` ``slip_own`` and ``slip_tail`` (``make faults``, ``make faults-before``)
   * - X2
     - A receiver that waits for ``rpt_valid`` before raising ``rpt_ready`` got no report.
     - serious
     - The report output register also loads while empty.
     - ``report_wait_valid``
   * - X3
     - An entry untouched for 16 half-frames read as recent again and took the candidate from the live cell.
     - serious
     - A sweep at every half-frame start sets a stale bit (entry bit 43) on entries 12 to 15 half-frames behind the count, and the scan skips stale entries.
     - ``faults_track_tb`` ``stale_entry``; model tests and the ``trk_cand`` unit bench
   * - X4
     - A confirmation set the confirmed bit on a key that had replaced the candidate's.
     - minor
     - The flag write carries the candidate's key and sets the bit only on a match.
     - ``confirm_key``; model tests and the unit bench
   * - X5
     - ``delay`` + ``delay_step`` overflowed the 25-bit sum, so the window left the half-frame.
     - serious
     - 26-bit sum.
     - ``delay_wrap``
   * - X6
     - A short reset during replay fired the replay latency assertion, with ``test_mode`` low or high.
     - minor
     - The check is gated by a reset history, so it never looks back across a reset.
     - ``short_reset``, ``short_reset_test``
   * - X7
     - The hand-off had no abstract or timing view of ``sync_top``.
     - serious
     - ``sync_top.lef`` and ``sync_top_{slow,typ,fast}.lib`` are written from the top's final database, and from the top with the ECO partition.
     - ``make handoff HANDOFF_ECO=1`` on T19: 83 files, manifest check passes (``runs/t19_port_repairs.rst``)
   * - X8
     - The comment on the clock-net split gave 8 sinks and 300 um, where the flow sets 6 and 200.
     - editorial
     - Comment corrected.
     - ``flow/sync_top/config.mk``

Layout of the port repairs
--------------------------

Misses of run T19, the port repairs' first layout, traced on its sign-off
extraction. The changes are one RTL change in the top (``679fd0e``) and
three flow changes, laid out once as run T20.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - id
     - failing case
     - severity
     - change
     - covered by
   * - Y1
     - The tree builder padded every SRAM clock to the latency of the partitions and the gated subtrees, so the candidate table was clocked 1.2 ns after the registers that capture its reads, and its read missed setup by 0.22 ns.
     - serious
     - The SRAM clock pins leave the clock net before the tree is built and join the nearest register-tree leaf after it.
     - sign-off ``slack`` on T20 (table read +0.630 ns)
   * - Y2
     - With the design's worst slack at -0.27 ns at global route, the hold repair padded other paths down to that figure (``delay_step``, ``register_data``).
     - serious
     - None of its own; with Y1 the global-route repair ends at +0.044 ns.
     - sign-off ``slack`` on T20
   * - Y3
     - One write-data register served both banks of a column, and column 2's banks stand 1.8 mm apart, so 15 of their data inputs missed the slew limit.
     - serious
     - Each bank has its own write-data register and clock gate.
     - sign-off ``electrical`` on T20, locked bench, ``make faults``
   * - Y4
     - Five SRAM data outputs drove more than 64 fF of wire to their capture registers.
     - serious
     - A dont_touch buffer just outside the halo on each data output net.
     - sign-off ``electrical`` on T20
   * - Y5
     - Flat timing counts port budgets from the mean over both levels' registers, 0.24 ns earlier at fast than the top's own, so port hold missed flat.
     - serious
     - The flow repairs input hold against a minimum delay 0.3 ns earlier than sign-off's budget.
     - ``make flat-sta`` on T20; the delay cells cost ``rpt_ready`` its setup (open, ``signoff/pending``)

Candidate table rule
--------------------

A case worked through the top's RTL at ``42e39b2`` with a steady, strong cell
on a grid that the correlation resolves, and a second case through the RTL at
``85ca11f`` with a strong cell that goes and a weaker cell at its place. Each
mend is one RTL change in ``trk_cand``, laid out from synthesis (Z1 in run T21,
Z3 in runs T23 and T24, of which T24 passes sign-off).

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - id
     - failing case
     - severity
     - change
     - covered by
   * - Z1
     - Every hypothesis of a cell updates the same entry. A weaker peak of another key took 1/8 of the score, and a peak above what was left replaced the key, so along the walk the neighbours wore the strongest key down. With nine Doppler steps, the scans confirmed a key of the first round in most half-frames, and Cf settled about two steps from the cell.
     - serious
     - A new key starts at 8G, the score that a steady run of its peaks reaches. Another key replaces the entry only when 8G exceeds the score, and a weaker peak of another key leaves the entry unchanged.
     - ``strong_hypothesis`` of ``make faults``, which fails on ``42e39b2``; locked bench; trk_cand unit bench
   * - Z2
     - The scan of a period follows its first round, so the first scan after a cell appears sees only the grid's first four hypotheses, and the first correction after reset can load one of them.
     - minor
     - None. A scan after the round that completes the grid's first walk confirms too late in periods of three rounds, and loses corrections that the locked testbench requires (tests ``acquire`` and ``config_timing``). The loop halves Cf's error each half-frame after that.
     - ``strong_hypothesis`` (last Cf within 1/16 step of +1 to +2 steps after eight half-frames)
   * - Z3
     - After Z1's mend only the held key's own peaks lower an entry's score. A key that gets no more peaks (its cell gone, or back under another key, or one strong burst) kept eight times its last mean until reset, and every weaker key was left out of its entry, so a weaker cell at a gone cell's place was never confirmed.
     - serious
     - A stale entry, one that no peak has updated for 12 half-frames, goes to the next peak of any other key above the threshold, with the score 8G.
     - ``cell_replaced`` of ``make faults``, which fails on ``85ca11f``; trk_cand unit bench (a far weaker key takes a stale entry); reference model test; ``strong_hypothesis``
