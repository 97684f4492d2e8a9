T20: the top's misses after the port repairs, mended at their causes
===================================================================

T19 laid out the port repairs with T18's flow and ended further from the
targets than T18: setup -0.2225 ns on 41 endpoints, 15 SRAM data-input slew
pins, 5 SRAM data-output capacitance pins, and flat hold from the top's input
ports missed at fast. T20 mends each cause in the RTL or the flow and lays
the top out once more from synthesis (8 threads, partition P5 as it was),
followed by the top's ECO stage on the routed database.

Causes and mends
----------------

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - miss in T19
     - cause, read on T19's sign-off extraction
     - mend
   * - ``u_trk_cand/read_q``, 36 endpoints, -0.2225 ns
     - The tree builder puts every SRAM clock pin on its macro tree, together
       with the four partitions and the clock gates, and pads each SRAM branch
       with delay buffers up to the latency of the gated subtrees and the
       partitions' own trees. The table was clocked at 4.93 ns against
       3.73 ns for ``read_q``, and the ten buffer banks 0.4 to 0.9 ns after
       their capture registers. The access takes 5.67 ns of the 7.233 ns
       period, so only about 0.98 ns of lateness fits.
     - The SRAM clock pins leave the clock net before the tree is built and
       join the nearest register-tree leaf with room after it
       (``flow/sync_top/sram_clocks.tcl``, ``PRE_CTS_TCL`` and the first of
       ``CTS_ADJUST_TCL``).
   * - ``u_sched_ephem/delay_step`` from ``ephemeris[49]``, -0.219 ns
     - Two hold delay cells (1.57 ns at slow) on the first net of the 24-bit
       step adder. The gated shadow clock of ``cfg_regs`` reaches
       ``ephemeris`` 0.47 ns before ``sched_ephem``'s registers at fast, and
       the global-route hold repair backs a delay cell out only when the
       design's worst slack falls below the setup margin. With the table's
       read at -0.27 ns at that stage, it padded this path down to that
       figure.
     - No own change: with the table's read met, the global-route repair
       keeps its setup margin on every path.
   * - ``u_cfg_regs/register_data[7]``, -0.092 ns
     - The readback select fans out from ``read_address`` through unit
       buffers that the global-route repair left at -0.27 ns of worst slack.
     - As above.
   * - 15 data inputs of ``u_hfb_sram2`` and ``u_hfb_sram7`` over the 0.595 ns
       slew limit
     - One write-data register for each column. Column 2's banks stand at the
       two edges of the centre column, 1.8 mm apart, so its register sat
       between them and drove each pin through a buf_8 and 800 to 1,450 um of
       wire.
     - Each bank has its own write-data register and clock gate, loaded only
       for a write to that bank (``hfb_ctrl.sv``, ``g_write``). Synthesis
       keeps them apart, since each has its own gated clock.
   * - 5 data outputs of ``u_hfb_sram3`` and ``u_hfb_sram4`` over 64 fF
     - The first wire segment from the pin to the long-wire buffer or the
       capture register (up to 285 um) was within the repair's 20% margin on
       its estimate and over the limit on the extraction.
     - After global placement each SRAM data output net gets one dont_touch
       buf_4 12 um outside the macro's halo, in line with its pin
       (``flow/sync_top/sram_outputs.tcl``, 688 buffers).
   * - flat ``func`` hold at fast, -0.043 ns on 7 endpoints from input ports
     - Flat timing counts the ports' budgets from the mean clock arrival over
       both levels' registers, 0.24 ns before the top's own mean at fast, and
       the top's flow repaired port hold against its own mean only.
     - In the flow's mode the SDC sets the inputs' minimum delay 0.3 ns
       earlier than sign-off's budget, so the flow repairs port hold for the
       earlier reference too (``constraints/sync_top.sdc``).

The locked bench passes with the RTL change (15 of 15), so do coverage and
the mutant run (``--only lock,design,bench,coverage,mutants``), the port-fault
benches (``make faults``, 8 of 8) and the top's smoke bench. The mutant draw
changes with the RTL. It has three survivors. Two are the known ones, the
scan start in ``sched_hyp`` and the read-conflict term of ``tail_go``. The
third is new to the draw: ``doppler[1]`` stuck at 0 in ``u_trk_sss``'s
rotator. In ``trk_sss`` every pass starts with a seed load (``seed_load`` is
``sss_valid && sss_first``, the same condition that loads the pass
frequency), so the rotator's ``doppler`` register is never read there, and no
test can tell the mutant apart. The tracking unit bench passes on it, which
was run to confirm that.

Layout
------

The first start stopped after global placement: ``insert_buffer`` refused the
SRAM output buffers (EST-0104), because the scan stitch had edited nets after
the placement estimate. Both new scripts now estimate again before they edit.
The figures below are from the second start, top inputs as at ``8bbd3ca``,
8 threads, synthesis to GDS in 93 minutes.

.. list-table::
   :header-rows: 1

   * - figure
     - T19
     - T20 base
   * - setup after the global-route repair (fitted estimates)
     - -0.27 ns
     - +0.044 ns
   * - hold buffers after the tree / at global route
     - not read / 336
     - 1,272 / 7
   * - flow's final report on sign-off's extraction, setup at slow
     - -0.2225 ns, 41 endpoints
     - -0.0756 ns, 3 endpoints
   * - sign-off setup at slow in ``func``
     - -0.22253 ns, 41 of 16,287
     - -0.05638 ns, 2 of 16,932
   * - sign-off hold at fast
     - +0.0386 ns
     - +0.0401 ns
   * - SRAM slew / capacitance pins
     - 15 / 5
     - 0 / 0
   * - antenna
     - pass
     - 2 nets (ratio 206.7 and 334.9 against 200)

The sign-off figures of the base are from ``signoff run --only
parasitics,slack,electrical,antenna,clocks``. The hold repair after the tree started from
2,832 endpoints, the worst an SRAM data input at -1.457 ns, and the base holds
2,226 hold cells in all, 481 of them in chains that end at SRAM pins; the
rest end at registers. T19's count after the tree was not read. The two setup endpoints are ``rpt_ready`` to
``u_rpt_mux/rpt_data[31]`` and ``rpt_data[0]``. Each path carries a
``dlygate4sd3_1`` of 0.79 to 0.86 ns that the flow's port-hold repair placed
against the earlier reference, which leaves nothing of the port's 3.6 ns
budget.

SRAM read paths on T20's final database, sign-off's extraction at slow:

.. list-table::
   :header-rows: 1

   * - SRAM
     - clock at the macro
     - clock at the capture register
     - read slack
   * - candidate table
     - 4.239 ns (T19 4.934)
     - 3.681 ns
     - +0.630 ns (T19 -0.223)
   * - banks 0 to 9
     - 4.096 to 4.311 ns
     - 3.594 to 4.029 ns
     - +0.200 to +0.734 ns

The SRAMs are still clocked 0.1 to 0.6 ns after their capture registers,
because the nearest leaf with room was up to 843 um away and the clock-net
split then gave each a buffer of its own. The table's write path, which its
late clock had helped, keeps +0.586 ns, and the SRAM inputs' hold is
+0.20 ns or more.

ECO stage
---------

The first ECO stage ran as before, with ``repair_design`` on its own 20%
margins. It added 60 buffers, among them a ``buf_1`` at x = 2,652 um that
drove ``seed_data[2]`` of ``u_search2`` and ``u_search3`` over 2.8 mm, and
its result failed sign-off: setup -0.58576 ns on 64 endpoints and 34 slew pins
up to 5.06 ns (``--only parasitics,slack,electrical,antenna``). The base
already meets slew and capacitance in sign-off, so the stage now runs without
``repair_design`` (``SYNC_TOP_ECO_REPAIR_DESIGN = 0``).

The second ECO stage (``2102513``) resized one cell, added two hold buffers
and nine antenna diodes, and routed 10 nets again in 42 minutes. Sign-off
then read -0.06367 ns on the two ``rpt_ready`` endpoints, which the stage had
read at +0.05 ns or better, and its ``ir`` check stopped: the 688 SRAM output
buffers had no supply nets, because ``global_connect`` skips dont_touch cells
(ODB-0383) and the flow had made them dont_touch before its last
``global_connect``. Both causes were found on the base database:

* The stage sourced the constraints before it read sign-off's extraction, so
  ``at_mean_arrival`` chose the port budgets' reference register on unextracted
  clock nets (``u_cfg_regs/shadow_reference[219]``). With the extraction that
  register is 0.2 ns early, and ``rpt_data[31]`` read +0.140 ns. Sourced after
  the extraction, as in sign-off, the reference is
  ``u_trk_cand/readback_data[21]`` and the path reads -0.057 ns, with one
  corner or two.
* Letting the held cells go for ``global_connect`` connects all 688.

The stage now reads the extraction first, connects the supply pins of held
cells and stops if any supply pin is left on no net, and writes
``6_final.sdc``, which the top with the ECO partition reads. The third run of
it (``a9480e0``) found 7 endpoints under its 0.05 ns margin (worst
``rpt_data[31]`` at -0.057 ns, the others ``u_ingest_parser/sample_tail`` and
``u_search2/scan_in[0]`` among them), resized three cells, added one hold
buffer, and routed 12 nets again in 43 minutes. Its flow report on
sign-off's extraction reads setup +0.0629 ns and hold +0.039 ns at fast, with
no slew or capacitance pin over its limit.

Sign-off
--------

Full run with ``--record`` at ``a9480e0`` (variant ``eco``, ``-j 6``)::

   PASS  electrical   19 of 19 items passed
   PASS  slack        42 of 42 items passed
   PASS  lvs          12 of 12 items passed
   PASS  drc          3 of 3 items passed
   FAIL  levels       0 of 1 items passed
           fail pss_search: build/signoff/pss_search/report.json says PASS, but changed since: rtl/hfb_ctrl.sv
   figures: ... setup_slack_ns=0.079244 hold_slack_ns=0.038951 timed_endpoints=37762 ...
   SIGNOFF FAIL sync_top (not signed off): 29 passed; failed: levels; not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - T18
     - T19
     - T20
   * - setup at slow in ``func``
     - -0.15523 ns, 1 endpoint
     - -0.22253 ns, 41 endpoints
     - +0.0792 ns
   * - hold at fast
     - +0.0385 ns
     - +0.0386 ns
     - +0.0390 ns
   * - SRAM slew / capacitance pins
     - 7 / 2
     - 15 / 5
     - 0 / 0
   * - flat ``func`` hold at slow / typical / fast
     - not run
     - not met at fast (-0.043 ns)
     - +0.044 / +0.024 / +0.008 ns
   * - flat ``func`` setup at slow
     - not run
     - -0.2225 ns
     - +0.100 ns
   * - synthesis cells
     - not read
     - 39,171
     - 39,230

Flat timing (``make flat-sta``, sign-off's extraction of T20 after its ECO
stage and of P5) passes in every mode and at every corner. Its fast hold
figure, +0.008 ns, is the partition's own. The port paths that missed in T19
now hold flat, with the budgets counted from the mean over both levels.

With the ECO partition
----------------------

``make sync_top-pss-eco-run`` read T20 after its ECO stage with E13's views
and found nothing to repair (hold +0.039 ns at fast, no setup miss of the
top's own), so no cell changed and no net was routed again; the comparison
passes with 59,449 of 59,449 cells in place. The target was called directly,
since ``make sync_top-pss-eco`` first ran the base's final report again.

Flat timing with E13 (``make flat-sta-eco``) misses only inside the
partitions: ``func`` setup at slow -0.130 ns on 186 endpoints, E13's own
paths (``u_energy/lane_k`` to the register files) in each copy. Hold meets in
both modes at every corner (+0.043 / +0.024 / +0.009 ns at slow / typical /
fast), and the crossings meet.

The first sign-off run of the top with E13 was made while the ECO partition's
own run was also under way. Its ``drc`` found no ECO partition report, and
its ``rtl`` check failed on 344 registers and macro inputs of the write-data
path, because the ECO's source copy (``make eco-src``) still held the earlier
``hfb_ctrl.sv``. The copy was made again, and the runs were repeated in
order.

The partition was then signed off again (``signoff run
signoff/pss_search.toml -j 5``: SIGNOFF PASS, 29 passed), since its report
predated the change to ``hfb_ctrl.sv``, and the top's full run with
``--record`` was repeated on the same database (``-j 8``)::

   PASS  levels       1 of 1 items passed
   SIGNOFF PASS sync_top: 30 passed; not applicable: frozen, rebuilt, faults, record

The ECO partition's run, repeated after ``make eco-src``, gives SIGNOFF OPEN
(29 passed, open on its setup row, E13's -0.155 ns). The top with it was
signed off only in part (``--only
parasitics,slack,electrical,antenna,clocks,equiv,rtl,frozen,goals``): every
timing, electrical, antenna, equivalence, rtl and frozen item passes, and
``goals`` errs only for want of the figures of the groups left out. Its full
run followed in the next session, at ``42e39b2`` (the bench's table reference
in a package of its own, the RTL unchanged), on the same database
(``signoff run signoff/sync_top_pss_eco.toml -j 8 --record``)::

   PASS  lvs          12 of 12 items passed, 1113 s
   SIGNOFF OPEN sync_top_pss_eco (not signed off): 30 passed; open: levels; not applicable: rebuilt, faults, record

``levels`` is open only because the ECO partition's own run is open on E13's
setup row.
