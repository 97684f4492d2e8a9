E1: strong-cell run and the saturating-sum ECO
==============================================

Aim: a bench run with a strong nearby cell that fails on the frozen RTL,
because its lane sum wraps at 2^18, and passes once the sum saturates
(plan, Saturating-sum ECO). The change had been raised from a system
simulation in which such a cell wrapped the sum.

Result: the run cannot fail on the frozen RTL. With samples requantized to
+-7 a lane sum reaches at most 50,176 (interface document, Sum range and
saturation). The strongest cell that the front end can send, clipped at
+-127 and searched at shift 0, gives a largest sum of 49,404 on both RTLs,
and every peak word, peak report and first correction matches the model.
The frozen sum wraps only in the unit bench of ``energy_comb``, which drives
segment values up to 32 x 54 at the unit's ports, beyond what the lanes
form from requantized samples. The saturating adder works there, and it
changes nothing that the partition's ports can show.

All runs were made on ``f083665`` (the patch is that of ``5cf7779``,
unchanged since), with two threads. ``a79435c`` then changed two comments in
the patch, and ``make eco-model-test``, ``make eco-bench`` and
``make eco-bench-frozen`` were run again on it with the same lines.

.. list-table::
   :header-rows: 1

   * - run
     - frozen RTL
     - patched RTL
   * - ``strong_cell`` at the top
     - BENCH PASS, largest sum 49,404 (``make eco-bench-frozen``, which therefore fails)
     - BENCH PASS, largest sum 49,404 (``make eco-bench``)
   * - the twelve bench runs at the top
     - 15 of 15 items (``signoff run signoff/sync_top.toml --only lock,design,bench -j 2``)
     - 15 of 15 items (``make eco-bench``)
   * - ``strong_cell`` with a sum planted to wrap at 2^15
     - fails on 20 peak words (``make eco-bench-frozen-selftest``)
     -
   * - ``energy_comb`` unit bench: strong, limit, random, reachable
     - FAIL, FAIL, pass, pass (``make eco-unit-frozen``)
     - pass, pass, pass, pass (``make eco-unit``)
   * - partition unit bench (``tests/unit/pss_search/run.py``)
     -
     - UNIT PASS, five scenarios (``make eco-unit``)
   * - model tests
     - 47 passed (``make model-test``)
     - 53 passed (``make eco-model-test``)
   * - lint of ``make lint``
     - five UNUSEDSIGNAL warnings in ``trk_cand`` and ``trk_loop``
     - the same five (``make eco-lint``), Yosys's check clean
   * - partition coverage, mutants
     - 100% lines and branches (README, run P5); 26 of 30 and 17 of 20 (README, bench of ``939c5a3``)
     - 100% lines, 99.4% branches; 26 of 30 and 17 of 20 (``make eco-function``)

The strong-cell run on the frozen RTL (``make eco-bench-frozen``):

::

   PASS  bench        4 of 4 items passed, 25 s
     run/test=strong_cell,case_root=src passed, so no peak was lost or misranked
     strong_cell: largest sum of the last peak report 49404, limit 262143
     summary: 47670 cycles, 14770 words taken, 4 status, 13 peak (13 checked), 0 readback reports
     summary: 3 corrections (3 checked), 0 table readbacks checked, 566 cycles with fe_ready low
   EXPECTED FAILURE NOT SEEN

The same run with the frozen adder cut to 15 bits in a copy
(``make eco-bench-frozen-selftest``) shows that the run catches a wrapped
peak when one can occur. The sum 0x0aa14 (43,540) is reported as 0x02a14:

::

   FAIL  bench        0 of 1 items passed, 25 s
     run/test=strong_cell,case_root=src failed on 20 peak words, as expected
     ERROR: cycle 6199: half-frame 0 round 0 word 0 (partition 0 rank 0): 04b02a14, expected 04b0aa14
   EXPECTED FAILURE SEEN

The ``energy_comb`` unit bench on the frozen RTL (``make eco-unit-frozen``).
In the limit case the three PSS of lane 0 end at 2^18 - 2, 2^18 - 1 and 2^18:

::

   strong: 24 lanes, 72 sums at the limit, FAIL
     sum 0: dut (0, [98951, 101880, 101143]) model (0, [262143, 262143, 262143])
   limit: 3 lanes, 8 sums at the limit, FAIL
     sum 0: dut (0, [262142, 262143, 0]) model (0, [262142, 262143, 262143])
     sum 1: dut (7, [262143, 0, 1]) model (7, [262143, 262143, 262143])
   random: 96 lanes, 0 sums at the limit, pass
   reachable: 24 lanes, 0 sums at the limit, pass
   UNIT FAIL

On the patched RTL all four scenarios pass (``UNIT PASS``).

Coverage and mutants of the patched partition (``make eco-function``,
``signoff run signoff/pss_search_eco_rtl.toml --only
lock,design,bench,coverage,mutants -j 2``):

::

   PASS  coverage     3 of 3 items passed
     branches: 99.359 % (at least 90), 155 of 156 covered; not energy_comb.sv:109 (cond_then)
   PASS  mutants      2 of 2 items passed
     all: 26 of 30 caught; control: 17 of 20 caught (1 others proved equivalent)
   SIGNOFF PARTIAL pss_search_eco_rtl (not signed off): 5 passed

The one branch left is the saturating arm, which no stream at the top can
reach. The seven survivors are those of the frozen partition listed in the
README (the lane flag masked by the segment-end flag, the two seed-load terms,
the list shift after the list is empty, the pass flag, the lost reset of
``valid_d`` and the energy-valid flag ``valid_k``). None lies in the new
adder.

Not checked: synthesis, timing and the layout of the patched partition, which
belong to the ECO flow, and gate-level simulation. ``make eco-bench-frozen``
fails as the table shows and must stay out of CI.
