M1 and M2: mutant baseline
==========================

The mutant check reads the RTL with Yosys, flattens it and runs the bench on
that netlist. On ``0b17820`` every run failed there before any mutant was
switched on (M1):

.. code-block:: text

   ERROR: cycle 10683: half-frame 0 round 0 word 0 (partition 0 rank 0): 14740105, expected 0d4003a0

All sixteen peak sums were about a quarter of the expected ones. A trace of
the flattened netlist against the RTL first differed in the buffer's fill
word: only its first 16 bits were ever written. Yosys writes the variable
slice write ``own_word[16 * pair +: 16]`` as a part select at a negative base,
which is legal, and Verilator 5.046 reads it as offset zero (it warns with
SELRANGE on exactly those lines). The write was rewritten with constant
slices, proved equal to the old module with Yosys ``equiv_simple``.

.. list-table::
   :header-rows: 1

   * - figure
     - M1
     - M2 (``db7ee73``)
   * - baseline on the flattened RTL
     - every run failed
     - every run passed
   * - caught over all modules
     -
     - 27 of 30 (90%, one proved equal)
   * - caught in control logic
     -
     - 17 of 20 (85%)
   * - line and branch coverage
     - 99.0%, 97.6%
     -

Six mutants survived M2 and are being answered with better tests:
the scan start condition in ``sched_hyp``, bit 7 of the held confirm
address in ``trk_cand``, the candidate take in ``trk_loop``, and three in
``hfb_ctrl`` (a first-sample flag without reset, the period-open term of the
open condition, and the read-conflict term of the tail write).

A new bench run, ``confirm``, answers three of the six survivors (M3): it
runs a confirmation with its SSS in the tail while round 0 reads the same
SRAM, with the threshold at the candidate's exact SSS sum, and reads back the
confirmed entry and its neighbour. The flag without reset was removed in the
RTL's timing changes. Two survivors remain. One starts the table scan a cycle
early, which reads the same entries and picks the same candidate. The other
drops the read-conflict term of the tail write, whose only effect is one more
cycle of ``fe_ready`` low, inside the two-cycle wait that the interface
allows. M3 scored 29 of 30 and 19 of 20, with 99.0% of lines and 97.8% of
branches covered.
