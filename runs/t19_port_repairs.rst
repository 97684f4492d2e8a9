T19: six repairs at the top's ports, laid out once
==================================================

The top's RTL at ``71fe336`` broke the interface document in six cases, each
reachable with legal input at the ports of ``sync_top``. All six lie in top
modules, so the partition, its views and its ECO are unchanged. The repairs
are ``79c6be9``. The rules they follow are stated in the interface document
(Ports, Frame mark and corrections in force, Candidate table, SSS
confirmation and loop, Further rules), and the top was then laid out once
from synthesis as run T19.

Causes and repairs
------------------

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - case
     - cause at ``71fe336``
     - repair
   * - slip rewrites the window in replay
     - ``frame_restart`` cleared the written counts and ``fill_complete`` but
       left ``period_open`` as it was, so a round followed every round while
       each fill write into the window waited for the round in progress
     - a slip closes the open period whose window the restarted fill writes
       again (``fill_distance`` 0, or 1 with the window reaching the tail);
       the round in progress finishes (``hfb_ctrl.sv``)
   * - ``rpt_valid`` waits for ``rpt_ready``
     - the output register loaded only while ``rpt_ready`` was high
     - it also loads while empty; the queue still lets go of a word when the
       output register takes it, so its room is unchanged (``rpt_mux.sv``)
   * - entry 16 half-frames old reads as recent
     - the 4-bit difference of field and count wraps
     - a sweep at every half-frame start sets entry bit 43 (stale) on valid
       entries 12 to 15 half-frames behind the count; a same-key update
       clears it and the scan skips stale entries (``trk_cand.sv``)
   * - confirmed bit on a replacing key
     - the flag write set bit 42 on whatever the entry held
     - the flag write carries the candidate's key and sets the bit only on a
       match (``trk_loop.sv``, ``trk_cand.sv``)
   * - ``delay`` + ``delay_step`` overflow
     - a 25-bit signed sum read sums of 2^24 or more as negative
     - 26-bit sum (``sched_ephem.sv``)
   * - latency assertion after a short reset
     - ``disable iff`` covers only cycles with the synchronized reset low, and
       ``$past(..., 4)`` looked back to a read from before the reset
     - a four-bit history with the repeaters' reset gates the check, so it
       never looks back across a reset, also one that no edge samples with
       ``test_mode`` high (``bc_spine.sv``; synthesis removes the history)

Port-fault benches
------------------

``make faults`` builds ``tb/faults_stream_tb.sv`` and ``tb/faults_track_tb.sv``
with Verilator (assertions on) and runs each test on the RTL as it is.
``make faults-before`` runs the same tests on the RTL at ``71fe336``, where
each must report its fault. Both are in CI. Figures from ``f548128``:

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - test
     - RTL at ``71fe336``
     - repaired RTL
   * - ``slip_own`` (``ws`` 100, slip at sample 2,000, 144 cycles a word)
     - 469 words held, longest wait 3,320 cycles, back-pressure 267,876
       cycles, 86 peak reports from rounds started after the slip
     - no word held, back-pressure 0, no round after the slip
   * - ``slip_tail`` (``ws`` 9,300, slip at sample 500 of the next half-frame)
     - 245 words held, back-pressure 139,619 cycles, 43 later rounds
     - 1 word held for 269 cycles (the round in progress), no later round
   * - ``report_wait_valid`` (receiver raises ready only on valid)
     - no report leaves
     - 4 readbacks, 3 status and 5 peak reports, words stable while waiting
   * - ``delay_wrap`` (``delay`` 9,100, step 7,400 samples x 2^10)
     - window start 9,460, no report for the next half-frame
     - window starts 8,844, 6,644, 4,444
   * - ``stale_entry`` (strong cell for three half-frames, then a weak one)
     - no correction for the live cell in the periods of 18, 19 and 21
     - the weak cell confirmed in every period from 7 to 21 that ran a third
       round (13 of 15)
   * - ``confirm_key`` (replacement between scan and confirmation)
     - entry reads ``040021e00045``
     - ``000021e00045``
   * - ``short_reset``, ``short_reset_test`` (40 short resets during replay)
     - latency assertion fails at reset 4 (``test_mode`` 0) and at reset 0
       (``test_mode`` 1)
     - no assertion fails; readbacks, status and the first peak report after
       the last reset are right

Two checks are narrower than the cases that led to them. In
``stale_entry`` about one period in seven closes during its round 1 at one
word every two cycles, which drops the confirmation request as the interface
allows (periods 13 and 20), so the test requires a confirmation only in
periods that ran a third round. In ``confirm_key`` the noise of the stimulus
gives the entry ``000021e00045`` (score 2,168) rather than the score 2,173
named for that case, so the expected entry comes from the table rule fed by
the bench's own peak reports. ``delay_wrap`` reads the window start from peak
report word 2, since no port shows the stored delay.

The locked bench passes on the repaired RTL (``make bench``, 15 of 15), and
so do coverage and mutants (``signoff run signoff/sync_top.toml --only
lock,design,bench,coverage,mutants``, the same two survivors as before: the
scan-start condition in ``sched_hyp`` and a read-conflict term in
``hfb_ctrl``). The reference model and the ``trk_cand`` unit bench follow the
stale and confirmation rules (54 model tests; unit bench 4 passed). The unit
bench's ``trk_loop`` part fails with seeds 5 and 6 on mark counts, on the
repaired RTL and at ``71fe336`` alike; its default seed passes. This is not
traced.

Layout
------

The partition was rebuilt first (P5's flow, 6 threads, 57 minutes) and
signed off again: SIGNOFF PASS, 29 passed, setup +0.0995 ns and hold
+0.0081 ns, the figures of P5. T19 is T18's flow on the repaired RTL (top
inputs as at ``c728f66``, 8 threads). Synthesis to GDS took 80 minutes.

.. list-table::
   :header-rows: 1

   * - figure
     - T18
     - T19
   * - setup after the global-route repair
     - +0.117 ns
     - -0.27 ns (the candidate table's read)
   * - flow's final report on sign-off's extraction, setup at slow
     - -0.0494 ns
     - -0.2225 ns, 41 endpoints
   * - sign-off setup at slow in ``func``
     - -0.15523 ns, 1 endpoint
     - -0.22253 ns, 41 of 16,287 endpoints
   * - sign-off hold at fast
     - +0.0385 ns
     - +0.0386 ns
   * - SRAM slew pins at slow / capacitance pins
     - 7 / 2
     - 15 / 5
   * - synthesis cells
     - not read here
     - 39,171

Sign-off with ``--record`` at ``f36465f``::

   OPEN  electrical   11 of 19 items passed
   OPEN  slack        41 of 42 items passed
   SIGNOFF OPEN sync_top (not signed off): 28 passed; open: slack, electrical;
   not applicable: frozen, rebuilt, faults, record

Of the 41 setup endpoints, 36 are ``u_trk_cand/read_q`` bits read from the
candidate table SRAM, whose clock arrives at 5.11 ns through a clock-split
buffer and a chain of delay buffers, 1.26 ns after ``read_q``'s. The access
then takes 5.66 ns. This is the path that led T17 (-0.287 ns, 1.09 ns of clock
lateness) and that T18 met. Four are ``u_sched_ephem/delay_step`` from
``u_cfg_regs/ephemeris[49]`` (-0.219 ns), the step update of the ephemeris,
which the repairs did not touch, and one is ``u_cfg_regs/register_data[7]``
(-0.092 ns). The slew pins are all data inputs of ``u_hfb_sram2`` and
``u_hfb_sram7``, the two banks of column 2, which stand at the two edges of
the centre column and share one write-data register. The capacitance pins
are data outputs of ``u_hfb_sram3`` and ``u_hfb_sram4``. None of these was
worked on here, since the repairs asked for no other closure work.

Every ``make`` run of a stage that follows the top's final database (here
``make sync_top-pss-eco``) ran the flow's final report and GDS merge of the
base variant again, after the stamp check had touched the results in stage
order. The rewritten ``6_final.odb`` has the same size, and sign-off passed
LVS and DRC on it, but the re-run was not traced.

The top's views for the hand-off (``make sync_top-handoff-views``) first
stopped because the top's constraints give the clock port a driving cell. The
views now read a copy without it. The abstract is 6,624.96 x 1,247.4 um with
163 pins, and the slow view gives ``rpt_valid`` 4.80 ns from ``clk`` (2.14 ns
at fast), the tree's insertion delay included.

With the ECO partition
----------------------

E13 was rebuilt on the rebuilt partition (``make pss_search-eco``, 6
threads) and gave its recorded figures again: -0.15493 ns on 65 of 9,388
endpoints, compare PASS (99.76% kept). ``make sync_top-pss-eco`` on T19 first
stopped in its frozen-view pass: ``u_search3/scan_in[1]``, a partition's bus
pin, was looked up with escaped brackets and not found. With the lookup
fixed, the repair added 2 cells and routed 2 nets again (0 violations after
seven iterations, one antenna round), and the top's comparison then divided
by zero on two added cells in one row, which it now spans by their boxes
(PASS, 57,459 of 57,459 cells kept). Its final report on sign-off's
extraction reads setup -0.2221 ns on 41 endpoints and hold +0.0296 ns at fast.

Sign-off with ``--record`` at ``0ee3b51`` gave SIGNOFF FAIL with 28 groups
passing. Slack and electrical fail on the top's own items (setup -0.22214 ns,
the same SRAM pins), and ``levels`` is open because the ECO partition's run is
open. With a pending row for each item, a run of those groups gives all of
them open.

Flat timing, sign-off's extraction of both levels (``make flat-sta``,
``make flat-sta-eco``)::

   frozen    func slow setup -0.2225 (41)   func fast hold -0.043 (7)   shift fast hold -0.077 (9)   crossings +0.349 / +0.058
   with E13  func slow setup -0.2221 (225)  func fast hold -0.049 (8)   shift fast hold -0.083 (10)  crossings +0.346 / +0.060

Every hold miss starts at a top input port (``fe_data``, ``fe_valid``,
``scan_in``, ``rpt_ready``, and ``rst_n`` into ``u_reset_sync`` in
``shift``); the top's own sign-off meets them, since its port budgets count
from its own registers' mean arrival.

``make handoff HANDOFF_ECO=1`` first stopped because ``budgets.py`` did not
take an instance line that carries its first pin, as the extraction's
netlist writes them. With that fixed it wrote 83 files, 1,157.9 MB, and the
manifest check passed, the top's LEF and three Liberty views among them, and
the same views of the top with the ECO partition.
