T23: the stale entry rule, laid out once from synthesis
=======================================================

T23 lays the top out from synthesis for one RTL change in ``trk_cand``
(``e3e6e4f``): another key's peak above the threshold takes an entry whose
stale bit is set, whatever its gain. Before it, only the held key's own peaks
lowered an entry's score, so a key that got no more peaks kept eight times its
last mean until reset and kept every weaker key out of its entry (design
review Z3). The flow is T22's (synthesis to GDS, then the ECO stage's two
passes), on 12 threads (``4c5274e``), run as ``make sync_top-eco2``.

The machine of this run had an empty build folder, so every level was built
again from the committed files first.

Function
--------

* ``make faults``: all 10 tests pass, ``strong_hypothesis`` and the new
  ``cell_replaced`` among them. ``cell_replaced``: a PSS-2 cell at amplitude 90
  in half-frames 0 to 2, then a PSS-0 cell at amplitude 35 at the same
  samples, its SSS reference written before half-frame 3's mark, noise 3 rms,
  a word every 3 cycles. On the RTL it gives 15 corrections, in the periods
  of half-frames 0 to 5 and 14 to 22; entry 68 ends with the weak cell's key,
  confirmed, score 4,729, as the table rule gives.
* ``make faults-before``: ``cell_replaced`` fails on ``85ca11f`` (corrections
  only in the periods of half-frames 0 to 5) and on ``71fe336``; every other
  test fails as before.
* Locked bench (``signoff run --only lock,design,bench``): 15 of 15.
* Reference model: 59 passed, the new ``test_stale_entry_goes_to_any_other_key``
  among them, which fails on the model before the change. ``trk_cand`` unit
  bench: a far weaker key (sum 0x900 at shift 2 against a saturated score)
  takes a stale entry and the scan then takes it; the bench fails on the RTL
  of ``85ca11f``.

Partitions
----------

.. list-table::
   :header-rows: 1

   * - level
     - build
     - sign-off (``--record``)
   * - ``pss_search`` (P5's flow)
     - ``make pss_search-final pss_search-views`` at ``e3e6e4f``, 6 threads,
       111 minutes (detailed route 57, three antenna rounds)
     - ``-j 3`` beside the top's run, at ``4c5274e``: SIGNOFF PASS, 28 passed;
       setup +0.099537 ns, hold +0.0081 ns, 39,749 cells at synthesis: P5's
       figures, so the record's row is unchanged
   * - ``pss_search`` ECO (E13's settings)
     - ``make eco-src pss_search-eco pss_search-eco-views``, 6 threads, done
       46 minutes after the partition
     - ``-j 3``: SIGNOFF OPEN, 28 passed, open on ``slack`` (its pending
       row): setup -0.15493 ns on 65 of 9,388 endpoints, hold +0.008912 ns,
       99.759% of frozen cells kept: E13's figures

Top
---

Base (``make sync_top-final`` inside ``make sync_top-eco2``, 08:18 to 10:32
beside the partitions' runs): global route -0.168 ns after its repair, on
``u_hfb_ctrl`` ``g_bank[9].captured[63]``. On sign-off's extraction, as the
ECO stage's first pass reads it, the base has -0.07 ns of setup at slow
(TNS -0.13 ns), hold +0.03 ns at fast, and two pins over the slew limit:
``partition_antenna_357/A`` (2.55 ns against 2.51) and the table SRAM's
``A_DIN[33]`` (0.62 ns against 0.60). T21's base read -0.37 ns there.

First ECO pass: ``rpt_ready``'s port buffer moved from (3310.08, 941.22) to
its pin, as in T21; the first two setup tries stopped on RSZ-0074; the
driver of ``A_DIN[33]`` sized from ``sg13g2_buf_2`` to ``sg13g2_buf_4``; 13
cells new or changed, 27 nets routed again.

.. list-table::
   :header-rows: 1

   * - step
     - its input's worst setup at slow, as read on sign-off's extraction
     - changes
     - nets routed again
     - time (12 threads)
   * - base (``base``)
     - global route -0.168 ns after its repair
     - the flow from synthesis
     -
     - 135 min (08:18 to 10:33), beside the partitions' rebuilds and sign-off
   * - pass 1 (``eco``)
     - base, -0.07 ns (TNS -0.13 ns); hold +0.03 ns
     - ``rpt_ready``'s buffer to its pin; setup tries 1 and 2 stopped on
       RSZ-0074; ``A_DIN[33]``'s driver sized; 13 cells new or changed
     - 27
     - 32 min
   * - pass 2 (``eco2``)
     - pass 1, -0.08 ns (TNS -0.13 ns); hold +0.03 ns
     - clock push: 1 register, 2 ``sg13g2_buf_2`` (``clknet_leaf_524_clk_regs``);
       setup repair made no move on its 16 endpoints (RSZ-0062), the worst
       ``u_hfb_ctrl`` ``g_bank[8].captured[6]``; 5 hold buffers (hold +0.066 ns
       in the stage's view); 7 cells new or changed
     - 13
     - 32 min

Both passes ran at the committed state, so their stamps are current.

The setup miss left is on the capture registers of SRAM bank 8's read data,
paths that start at the SRAM's clock. The ECO stage's clock push serves only
registers that capture an input port, and the resizer found no move on these
paths. A later clock for these capture registers, as the push gives
``rpt_ready``'s, or an earlier one for the SRAM, is the next step; neither is
run here.

The one slew pin lies on ``net23760``, bit 1 of the seed broadcast from one
``sg13g2_buf_4`` at x = 2,136 um to ``u_search2`` (x = 3,336 um) and
``u_search3`` (x = 4,991 um), at the antenna cell beside ``u_search3``'s pin.
The ECO stage runs no ``repair_design`` (T20's stage added 60 buffers with it
and left 34 slew pins after the touched route), so neither pass repaired it.

Sign-off
--------

``signoff run signoff/sync_top.toml -j 12 -D variant=eco2`` started on the
final database as soon as the second pass had ended (without ``--record``;
the session's time did not allow a full run before the layout's misses were
mended). The items that had reported when this record was written::

   PASS  lock, design, size, bench (15 of 15), structure, antenna, equiv,
         crossings, grid, placement, parasitics, corners, coverage,
         exceptions, clocks (10 of 10), sdc, macros, gatesim (24 of 24),
         power, routing, ir, mutants, rtl, lvs (12 of 12)
   FAIL  electrical   17 of 19 items passed
         fail slew/func/slow_1p08V_125C: 2 pins over; worst partition_antenna_357/A 2.555 ns (at most 2.507), u_hfb_sram0/u_macro/A_REN 0.6298 ns (at most 0.5952)
         fail slew/shift/slow_1p08V_125C: the same 2 pins
   FAIL  slack        41 of 42 items passed
         fail setup/func/slow_1p08V_125C: -0.080452 ns (at least 0), u_hfb_sram8/u_macro/A_DOUT[6] to u_hfb_ctrl/g_bank[8].captured[6]$_DFF_P_/D; 3 of 16932 endpoints miss, by 0.1337 ns in all

Worst slack by corner from its reports: setup -0.0805 ns at slow, +1.4263 ns
at typical, +2.1227 ns at fast in ``func``; hold +0.2028, +0.1297 and
+0.0664 ns at slow, typical and fast in both modes.

The worst path: ``u_hfb_sram8``'s clock leaves leaf ``clkbuf_leaf_520_clk_regs``
(its net carries 528.9 fF) and reaches the clock-split buffer in front of the
macro 0.63 ns later, so the macro is clocked at 4.579 ns, while the capture
register behind bank 8's capture gate is clocked at 3.791 ns (11.024 ns less
one period): the read path loses 0.79 ns to the clock. The SRAM's clock-to-output
is 5.47 ns.

Pending rows for these items, keyed as the sign-off names them, are in
``signoff/pending``; ``signoff run --only parasitics,slack,electrical`` with
them gives SIGNOFF PARTIAL, open on slack and electrical. The items of the
full run that had not reported when this record was written (drc, levels,
goals and the rest) are not counted here.

Flat timing with P5 (``make flat-sta``, sign-off's extraction of both levels):
``func`` slow setup -0.081 ns on 3 endpoints (the top's own miss), typical
+1.446 ns, fast +2.129 ns; hold +0.044, +0.024 and +0.008 ns at slow,
typical and fast in both modes; crossings setup +1.555 ns and hold +0.703 ns
at slow (+0.096 ns hold at fast); ``shift`` met at every corner. Not met.

Not run for T23: the top with the ECO partition (``make sync_top-pss-eco``)
and its sign-off, and flat timing with E13.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - item
     - T22 (RTL before the stale entry rule)
     - T23
   * - setup at slow, ``func``
     - +0.13058 ns
     - -0.080452 ns on 3 endpoints
   * - hold at fast
     - +0.056267 ns
     - +0.0664 ns
   * - slew, capacitance, fanout pins
     - 0
     - 2 slew pins at slow
   * - antenna nets
     - 0
     - 0
   * - ECO stage, pass 1 and pass 2 (threads)
     - 71 and 43 min (8)
     - 32 and 32 min (12)

Next steps, not run here: hang ``u_hfb_sram8``'s clock on a nearer leaf or give
bank 8's capture registers a later clock, repair the seed broadcast bit 1 and
``u_hfb_sram0``'s ``A_REN`` in the ECO stage, then the full sign-off of both
top levels with ``--record`` and flat timing.
