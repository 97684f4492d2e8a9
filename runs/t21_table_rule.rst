T21: the top laid out with the candidate table's new rule
=========================================================

The candidate table's update rule changed so that an entry keeps a cell's
strongest hypothesis across half-frames (``trk_cand``, interface document,
Candidate table). T21 lays the top out once more from synthesis with T20's
flow (8 threads, partition P5 as it was), followed by the top's ECO stage on
the routed database.

The rule and its test
---------------------

For a steady cell on nine Doppler steps (``doppler_spacing`` 4,095, cell at
+2 steps, 40 against noise of 5 rms), the port-fault test
``strong_hypothesis`` of ``tb/faults_track_tb.sv`` gives:

.. list-table::
   :header-rows: 1

   * - RTL
     - keys of the corrections, half-frames 0 to 7
     - last Cf
     - verdict
   * - ``42e39b2`` (old rule)
     - -1, +2, +2, +2, -1, -1, none, -1
     - -44,020
     - fail (``make faults-before``)
   * - ``4edb12b`` (new rule)
     - -1, +2, +2, +2, +2, +2, +2, +2
     - 129,512
     - pass (``make faults``)

The first correction carries a key of the first round, because the scan of
a period follows that round. A scan after the round that completes the grid's
first walk was tried on the RTL and dropped: the locked testbench then failed
``acquire`` (no correction in half-frame 1 although every candidate
confirms) and ``config_timing`` (7 corrections, too few to wrap the sequence
number), since periods of three rounds closed before the confirmation. The
locked bench passes 15 of 15 with the new rule alone.

Layout
------

Synthesis to GDS took 91 minutes, 65 of them in detailed routing. At global route the repair ended at
-0.184 ns, on 41 endpoints, all from ``rpt_ready`` into ``u_rpt_mux``. T20
ended that stage at +0.044 ns. The flow's final report on sign-off's
extraction read -0.2668 ns on 40 endpoints, hold +0.0439 ns at fast, and
one slew pin (``u_hfb_sram7/u_macro/A_ADDR[7]``, 0.596 ns against 0.595 ns).

The cause is the port buffer's place. T21's placer left ``input8325``
(``rpt_ready``'s buffer, ``sg13g2_buf_16``) at (3,311, 941) um, beside its
loads and 941 um from the pin. T20 had it at the pin. The port's driving
cell then drives the whole wire: 0.387 ns with a 0.461 ns slew at slow,
and the buffer another 0.266 ns. The capture registers also sit on a leaf
0.45 ns earlier than the register that the port budget counts from.

ECO stage
---------

The first ECO stage stopped in ``repair_timing`` with RSZ-0074 (no tree from
the global routes for a net of ``u_rpt_mux``) after three iterations that
changed nothing. The stage now

* moves the own buffer of each port in ``ECO_PORT_BUFFER_PORTS``
  (``rpt_ready``) back beside its pin when it stands more than 100 um away,
  and legalizes it with the new cells;
* runs a setup repair that stops on RSZ-0074 again without buffering, and
  goes on if that stops too;
* gives a macro input over its slew limit the next drive strength at its
  driver.

On T21's placement estimate, the move takes the worst ``rpt_ready`` setup
endpoint from -0.21 to +0.22 ns at slow, and the flow's own port hold (0.3 ns
stricter than sign-off's) from +0.117 to -0.009 ns at fast. The extraction
that the stage reads still holds the two nets' old wires, so its repairs saw
these paths as before. Both setup repairs stopped on RSZ-0074, the hold
repair found +0.0439 ns and did nothing, and ``u_hfb_sram7/place23766`` went
from ``sg13g2_buf_2`` to ``sg13g2_buf_4``. Two cells changed and four nets
were routed again.

Sign-off
--------

Full run with ``--record`` at ``e5febe4`` (variant ``eco``, ``-j 8``)::

   PASS  electrical   19 of 19 items passed
   FAIL  slack        41 of 42 items passed
         fail setup/func/slow_1p08V_125C: -0.26716 ns (at least 0), u_hfb_ctrl/generator_index[0]$_DFFE_PP_/Q
         to u_hfb_ctrl/g_bank[1].port_select$_DFF_PN0_/D; 8 of 16932 endpoints miss, by 0.7276 ns in all
   FAIL  antenna      0 of 1 items passed
   SIGNOFF FAIL sync_top (not signed off): 28 passed; failed: antenna, slack; not applicable: frozen, rebuilt, faults, record

Hold is met at every corner (+0.0390 ns at fast), and LVS, DRC, IR drop,
equivalence, gate-level simulation, coverage (99.07% of lines, 97.74% of
branches) and mutants (29 of 30, 19 of 20) pass. The eight setup endpoints
are two:

* ``u_hfb_ctrl`` ``generator_index[0]`` to ``g_bank[1].port_select`` and
  ``port_write`` (-0.267 and -0.261 ns). The select fans out to bank 1 across
  the die through ``place20124`` (``sg13g2_buf_4`` into 517 fF, 0.77 ns
  slew) and ``place20123`` (0.91 ns). In the base these endpoints lay behind
  the ``rpt_ready`` misses.
* ``rpt_ready`` into ``u_rpt_mux`` (``due_select``, to -0.044 ns), now with
  the buffer at the pin. The capture registers sit on a leaf whose clock
  arrives 0.45 ns before the budget's reference register's.

The three antenna nets are inputs of ``u_hfb_ctrl/sram_write_data``
registers (ratio 219.55 on Metal4, 310.56 and 203.67 on Metal3, against
200). The ECO stage's route ended its antenna repair with them. Both items
stand in ``signoff/pending``; with those rows, ``--only
parasitics,slack,antenna`` gives SIGNOFF PARTIAL, both open.

The partition was signed off again first, since its report predated the
change to ``trk_cand.sv`` (``signoff run signoff/pss_search.toml -j 4
--record`` at ``064b66a``: SIGNOFF PASS, 28 passed), and so was the ECO
partition after ``make eco-src`` (at ``ee41274``: SIGNOFF OPEN, 28 passed,
open on its E13 setup row).

The top with the ECO partition (``make sync_top-pss-eco-run``) changed no
cell. Its full run with ``--record`` at ``e5febe4`` (``-j 6``) gives SIGNOFF
FAIL, 28 passed: the top's own setup misses (open on their row), the top's
three antenna nets (failed, since their row was written after the run had
started; ``--only antenna`` with the row gives them open), and ``levels``
open on the ECO partition's E13 row.

Flat timing with P5 (``make flat-sta``) misses only the bank-1 select::

   FAIL func/slow setup: worst slack -0.267 ns, total -0.528 ns at 2 endpoints
   func/fast: setup 2.071 ns (tns 0.000, 0 failing), hold 0.008 ns (tns 0.000, 0 failing), ...

The ``rpt_ready`` endpoints meet in flat timing, whose port budgets count from
the mean over both levels' registers. Hold is +0.044, +0.024 and +0.008 ns at
slow, typical and fast in both modes, as in T20.

A second pass
-------------

The ECO stage run again on T21's ECO result (``make sync_top-eco-run
SYNC_TOP_VARIANT=eco SYNC_TOP_ECO_VARIANT=eco2``) resized one cell on the
``u_hfb_ctrl`` select path before its setup repair stopped on RSZ-0074 in
``u_rpt_mux`` again. Its own view then read -0.047 ns, all on ``rpt_ready``
paths. It routed five nets again, and its antenna repair ended with no net
left. Sign-off's timing, electrical and antenna groups on it (``--only
parasitics,slack,electrical,antenna -D variant=eco2``)::

   PASS  electrical   19 of 19 items passed
   OPEN  slack        41 of 42 items passed
         fail setup/func/slow_1p08V_125C: -0.043755 ns (at least 0), rpt_ready to u_rpt_mux/due_select[8]$_DFFE_PN0P_/D;
         6 of 16932 endpoints miss, by 0.201 ns in all
   FAIL  antenna      1 of 2 items passed
         fail pending/nets: nothing fails under the pending row sync_top:antenna:nets: remove the row

Hold reads +0.0392 ns at fast. This pass is not part of ``make``, and
neither its full sign-off nor the top with the ECO partition on it was run,
so T21's first ECO result stays the final database.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - item
     - T20 (``a9480e0``)
     - T21 (``e5febe4``)
   * - setup at slow, ``func``
     - +0.0792 ns
     - -0.26716 ns on 8 endpoints
   * - hold at fast
     - +0.0390 ns
     - +0.0390 ns
   * - slew, capacitance, fanout pins
     - 0
     - 0
   * - antenna nets
     - 0
     - 3
   * - cells at synthesis
     - 39,230
     - 39,082
   * - flat ``func`` setup at slow, with P5
     - +0.100 ns
     - -0.267 ns on 2 endpoints
   * - flat hold at fast, with P5
     - +0.008 ns
     - +0.008 ns

With E13 (``make flat-sta-eco``), flat ``func`` setup at slow is -0.267 ns on
186 endpoints, the top's two and E13's own paths in each copy, and hold is
met everywhere.

Not run: the second pass's full sign-off, the top with the ECO partition on
it, and its flat timing.
