T24: the stale entry rule's layout through a mended ECO stage
==============================================================

T24 lays the top out again for the RTL of T23 (the stale entry rule,
``e3e6e4f``) with the same base flow, and runs the ECO stage's two passes
with three changes (``bb2e00d``). T23's sign-off had failed on three items,
and so had the top with the ECO partition, which changed no cell:

* setup -0.080452 ns at slow on 3 of 16,932 endpoints, ``u_hfb_sram8``
  ``A_DOUT[6]`` into ``u_hfb_ctrl`` ``g_bank[8].captured[6]``: the SRAM's
  clock joins a leaf net of 529 fF and reaches the macro 0.79 ns after the
  capture registers' clock; the stage's setup repair found no move
  (RSZ-0062) and its clock push served only registers that capture an input
  port;
* slew at slow in both modes on ``partition_antenna_357/A`` (2.555 ns against
  2.507), bit 1 of the seed broadcast, a 3.3 mm net from one
  ``sg13g2_buf_4``: the stage sized drivers only for macro inputs;
* slew at slow in both modes on ``u_hfb_sram0`` ``A_REN`` (0.6298 ns against
  0.5952), on a net that the second pass changed: the stage reads the nets
  that it makes without wires, so it never saw the pin over.

The machine's build folder was empty at the start, so the partition, its
ECO and the top were built again from the committed files.

Changes to the ECO stage
------------------------

* The clock push (``flow/common/eco_clock_push.tcl``) now also serves
  registers that capture a setup path from an SRAM's or a partition's
  output, in both passes; the captures of input ports are still pushed in
  the second pass only. The limits are unchanged: the register's clock at
  most 0.3 ns after the mean arrival, 0.3 ns of room on the paths that it
  launches and 0.02 ns on its hold.
* Every pin over its slew limit on the stage's extraction, not only a macro
  input, gets the next drive strength at its net's driver
  (``ECO_SLEW_SIZING = all``). Pins on clock nets, held drivers and macro
  outputs are printed and left.
* The second pass extracts its routed result as sign-off does (the kit's
  rules, slow at 1.12 and fast at 0.88 of the extracted capacitance), sizes
  the drivers of pins then over their slew limit, and routes their nets
  again (``ECO_ROUTED_SLEW_CHECK``).

Trials of the slew code before the top's run, on the partition's routed
database (``make pss_search-final``), with a test SDC that lowers the slew
limit to 1.6 ns (the partition meets 2.0 ns everywhere; 42 pins are over
1.5 ns), run through the flow's ``run`` target with
``flow/common/eco_repair.tcl``, 2 and 3 threads, no setup or hold repair:

.. list-table::
   :header-rows: 1

   * - trial
     - result
   * - sizing before the route, then the check after it
     - 10 drivers sized (inverters, buffers, one ``nor4``, four scan flops),
       37 nets routed again, 0 route violations; after the route, on its
       own extraction, one pin left over its limit, whose driver
       (``sg13g2_xnor2_1``) has no larger cell, printed and not sized
   * - sizing only after the route, extraction in the ECO session
     - stopped by hand: the detailed route after the sizing stood at 474,434
       violations after three iterations, against 1,093 in the first trial
   * - sizing only after the route, extraction in a session of its own on a
       copy of the database (as committed)
     - the same 10 drivers sized after the route, 37 nets routed again,
       0 route violations

Build
-----

.. list-table::
   :header-rows: 1

   * - step
     - commit
     - time
   * - ``make pss_search-final pss_search-views`` (P5's flow, 6 threads)
     - ``b0681d9``
     - 51 min (06:39 to 07:31), alone on the machine
   * - ``make eco-src pss_search-eco pss_search-eco-views`` (E13's settings,
       6 threads)
     - ``b0681d9``
     - 19 min, beside the top
   * - ``make sync_top-eco2``: base from synthesis (12 threads)
     - ``b0681d9`` (the base's inputs are those of ``4c5274e``)
     - 80 min (07:31 to 08:51), beside the partition's ECO
   * - pass 1 (``eco``)
     - ``bb2e00d`` content
     - 32 min
   * - pass 2 (``eco2``)
     - ``bb2e00d`` content
     - 27 min

The base's inputs are T23's, and the stage's view of the base on sign-off's
extraction is T23's: setup -0.07 ns (TNS -0.13 ns), hold +0.03 ns, and the
same two slew pins (``partition_antenna_357/A``, and the table SRAM's
``A_DIN[33]``).

Pass 1, on the base's extraction:

* ``rpt_ready``'s port buffer moved from (3310.08, 941.22) to its pin, as in
  T21 and T23;
* clock push, captures of SRAM and partition outputs: 12 ``sg13g2_buf_2``
  (11 in the first round on the capture clocks of banks 8 and 9, one more
  deep in the second); three registers of bank 8 held by the limit on their
  clock (up to 4.19 ns against a mean of 3.84 ns); worst setup -0.07 to
  -0.03 ns;
* setup repair (first try, no RSZ-0074 stop): 8 cells resized; 4 hold
  buffers; ``place23761`` (the seed broadcast driver) from ``sg13g2_buf_4``
  to ``sg13g2_buf_8`` and the table SRAM's ``A_DIN[33]`` driver from
  ``sg13g2_buf_2`` to ``sg13g2_buf_4``; in the stage's view setup +0.07 ns,
  hold +0.05 ns;
* 24 cells new or changed, 47 nets routed again, antenna diodes added in the
  route's rounds.
* The flow's final report on sign-off's extraction: setup +0.0644 ns at
  slow, hold +0.0490 ns at fast, no pin over a slew or capacitance limit.

Pass 2, on pass 1's extraction:

* clock push, captures of input ports, SRAM and partition outputs: 9
  ``sg13g2_buf_2`` (8, then one more deep); two bank-8 registers held by the
  clock limit; in the stage's view setup -0.04 to +0.06 ns;
* setup repair: no move on its 2 endpoints (RSZ-0062); 5 hold buffers
  (hold +0.07 ns in the stage's view); 14 cells new or changed, 27 nets
  routed again;
* after the route, on its own extraction: setup +0.06 ns, hold +0.05 ns,
  and one pin over its slew limit, ``u_hfb_sram0`` ``A_REN``, whose driver
  ``u_hfb_ctrl/_4623_`` was sized from ``sg13g2_nor2b_1`` to
  ``sg13g2_nor2b_2``; 3 nets routed again;
* the flow's final report on sign-off's extraction: setup +0.0643 ns at
  slow, hold +0.0479 ns at fast, no pin over a slew or capacitance limit.

Both passes ran at the content of ``bb2e00d``. A later commit changed only
comments in ``flow/common/eco_repair.tcl`` and ``mk/sync_top.mk``, so the
passes' stamps ask for both passes again; they were not run again. The picture of the final database is ``sync_top_final_t24.png``.

Sign-off
--------

``signoff run signoff/sync_top.toml -j 8 --record -D variant=eco2`` on the
final database, with the three pending rows of T23 for the top removed
first::

   SIGNOFF PASS sync_top: 30 passed; not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - setup, ``func``
     - +0.0643 ns at slow (``u_hfb_sram8`` ``A_DOUT[1]`` to ``u_hfb_ctrl``
       ``g_bank[8].captured[1]``, one of the registers that the push held by
       its clock limit), +1.4066 ns at typical, +2.1283 ns at fast
   * - hold, both modes
     - +0.20244 ns at slow, +0.12952 ns at typical, +0.047924 ns at fast
       (``u_rpt_mux`` ``g_queue[1].stored[25]`` to ``fetch_word[25]``)
   * - electrical
     - 19 of 19; no pin over a limit; worst slew ``u_trk_cand`` table SRAM
       ``A_DIN[37]`` 0.5848 ns (at most 0.5952), worst capacitance 295 fF
       (at most 300), worst fanout 5 (at most 8)
   * - antenna, drc, lvs, ir, equiv, gatesim
     - pass (no antenna net; 590 KLayout rules, no marker; lvs 12 of 12)
   * - coverage, mutants
     - 99.072% of lines, 97.744% of branches; 29 of 30 and 19 of 20 caught
   * - record
     - 16 figures written to ``runs/signoff.csv``: setup +0.0643 ns, hold
       +0.047924 ns, 39,108 cells at synthesis, 1.0768 mm2 of cells,
       5.029 m of wire, 251.35 mW

The top with the ECO partition
------------------------------

``make sync_top-pss-eco-run`` from ``eco2`` with E13's views (rebuilt for
this run): no setup miss with the frozen views, none lost with the ECO's,
hold +0.048 ns in its view; no cell or net changed, no routing.
``make sync_top-pss-eco-compare``: PASS, 59,523 of 59,523 frozen cells in
place, outline and 163 pins unchanged. ``signoff run
signoff/sync_top_pss_eco.toml -j 10 --record -D start=eco2``::

   SIGNOFF OPEN sync_top_pss_eco (not signed off): 30 passed; open: levels; not applicable: rebuilt, faults, record

``levels`` is open on the ECO partition's own run (E13, -0.15493 ns, its
pending row). Setup +0.0643 ns at slow, hold +0.047997 ns at fast, frozen
6 of 6 (no change).

The partitions' own runs (``signoff run -j 3 --record``, beside the top's
build): ``pss_search`` SIGNOFF PASS, 28 passed, setup +0.099537 ns, hold
+0.0081 ns; ``pss_search_eco`` SIGNOFF OPEN, 28 passed, open on its setup row
(-0.15493 ns), hold +0.008912 ns, 99.759% of frozen cells kept. These are
P5's and E13's figures, and their rows in ``runs/signoff.csv`` are unchanged.

Flat timing
-----------

``make flat-sta`` (T24 with P5, sign-off's extraction and netlist of each
level): PASS at every mode and corner.

.. list-table::
   :header-rows: 1

   * - mode / corner
     - setup (ns)
     - hold (ns)
     - crossings setup / hold (ns)
   * - ``func`` slow
     - +0.064
     - +0.044
     - +1.574 / +0.703
   * - ``func`` typ
     - +1.446
     - +0.024
     - +3.537 / +0.306
   * - ``func`` fast
     - +2.128
     - +0.008
     - +4.618 / +0.096
   * - ``shift`` slow / typ / fast
     - +22.276 / +25.143 / +26.789
     - +0.044 / +0.024 / +0.008
     - met

``make flat-sta-eco`` (T24 with E13): FAIL on ``func`` slow setup, -0.130 ns
on 188 endpoints; the 20 that its report lists are all E13's own
``u_energy`` paths inside the four partitions (worst
``u_search1/u_energy/gen_file[21].entry[4]``). Typical +1.448 ns, fast
+2.128 ns, hold +0.043 / +0.024 / +0.009 ns, crossings met, ``shift`` met.

CI
--

CI dry runs on clean clones (empty HOME, shared documents read-only):
``bb2e00d`` at ``CI_JOBS=3`` beside the sign-off runs, 17 passed, 0 failed,
984 s; ``70e4c1b`` at ``CI_JOBS=8``, 17 passed, 0 failed, 633 s;
``b19731d`` at ``CI_JOBS=8``, 17 passed, 0 failed, 892 s.

Open
----

* The worst setup path is still bank 8's read capture (+0.0643 ns at slow):
  three of its capture registers reached the push's limit of 0.3 ns after
  the mean clock arrival, and the SRAM's clock still joins the same leaf.
* The partition with the late change (E13) misses by 0.155 ns in its own
  run, and so flat timing with it and the top's ``levels`` with it stay
  open.
