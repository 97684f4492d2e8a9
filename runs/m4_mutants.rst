M4: sharper tests for the surviving mutants
===========================================

The mutant check of both levels was run again on ``8aed119`` with the bench
of M3 (``signoff run ... --only lock,design,bench,mutants -j 2``, signoff
1.6d). It left the same survivors as the last sign-off runs of both levels
(T10 ECO and P5), two at the top and seven in the partition:

.. code-block:: text

   sync_top    PASS  mutants      2 of 2 items passed, 924 s
                 note: survivor 8 (all): rtl/sched_hyp.sv:282: 'scan_armed && report_peak_valid && report_peak_tag == scan_tag' inverted in 'end else if (...) begin', in the logic of u_sched_hyp.scan_start
                 note: survivor 107 (control): rtl/hfb_ctrl.sv:154: '|(read_now & tail_banks)' stuck at 0, in the logic of u_hfb_ctrl.tail_go
   pss_search  PASS  mutants      2 of 2 items passed, 492 s
                 note: survivor 1 (all): rtl/pss_ref.sv:64: u_reference.u_table.chip[1] stuck at 1 in 'chip == 8'(CHIPS - 1)', in the logic of u_reference.lane_end_final
                 note: survivor 3 (all): rtl/rotator.sv:63: u_rotator.seed_load stuck at 1 as the condition of 'end else if (seed_load) begin', in the logic of u_rotator.doppler
                 note: survivor 9 (all): rtl/peak_top4.sv:147: 'merge_pss == PSS_WIDTH'(pss)' stuck at 1 in 'merging && (merge_pss == PSS_WIDTH'(pss))', in the logic of u_peaks.gen_list[0].shift_out
                 note: survivor 15 (all): rtl/rotator.sv:147: u_rotator.valid_d is never reset
                 note: survivor 96 (control): rtl/pss_search.sv:81: seed_fresh stuck at 1
                 note: survivor 100 (control): rtl/pss_search.sv:183: the value after 'if (rotated_valid && rotated_first) begin' inverted, in the logic of lanes_last
                 note: survivor 109 (control): rtl/energy_comb.sv:76: u_energy.valid_k stuck at 1

To see what each survivor changes at the ports, the check's own bench build
(its mutated netlist and the RTL around it) was copied into the build folder,
with a trace of every report word taken, every correction and every change of
``fe_ready`` added to the bench. With each survivor switched on, the twelve
runs gave the same trace as the unmutated design for all seven partition
survivors and for top mutant 8. Top mutant 107 moved only times: in
``confirm`` ``fe_ready`` was low for 2,482 cycles instead of 2,512 and one
status report arrived 12 cycles earlier, and in ``wrap`` two status reports
arrived one cycle earlier. Every word and correction was the same. The
``reset`` run as changed below gave the same trace with each of the eight
survivors that it does not catch.

Energy-valid flag (109)
-----------------------

With ``valid_k`` stuck at 1, the energy stage writes the sum file and raises
``sum_valid`` from whatever its unreset stages hold. A synchronized reset
holds the partition in reset for at least two edges, which flush those stages,
so nothing is left when the reset ends. With ``test_mode`` high the
synchronizer is bypassed, and a reset can last one edge or none. If it falls
while the last segment energies of a pass are in the stages, the mutant gives
one or two sums after the reset. The peak unit counts them from offset 0, and
every peak of the next round 0 is reported one or two offsets late.

The ``reset`` run now ends with four such resets (``d01e391``): one edge,
none, one edge and none, 76, 77, 91 and 92 cycles after a round 0 report,
that is in round 1. Each is followed by fresh configuration and a round 0 that
the bench checks against its model. When the reset is bypassed, the bench
expects ``fe_ready`` low at the first edge after ``rst_n`` rises and high at
the second, and it drops ``test_mode`` two edges after the release. Each of
the four resets alone fails mutant 109 (tried in a copy of the bench with the
other three held for four edges without the bypass):

.. code-block:: text

   ERROR: cycle 94149: half-frame 0 round 0 word 0 (partition 0 rank 0): 0cb46510, expected 0cb06510

The places were found by moving one reset over every cycle of a pass in the
copied bench with mutant 109 on (152 places, with no edge in reset and with
one). With the RTL's assertions on, the latency assertion in ``bc_spine.sv``
(line 96) failed at 80 and 61 of those places, within four cycles of the
reset and so before the mutant shows. Two of those places, tried on the
unmutated design, failed the same way. The assertion compares the repeaters
with a replay read four cycles back, and its ``disable iff`` does not cover a
reset that falls in between. It also failed at 41 of 152 places for a reset
shorter than one cycle with ``test_mode`` low, which the interface allows.
With assertions off the unmutated design passed at all 456 places, so only
the assertion is wrong. The RTL is frozen, so the bench keeps its bypassed
resets where no replay read came in the four cycles before. Its other resets
hold ``rst_n`` low for three or four edges, so the assertion looks back only
into the reset.

Survivors after M4
------------------

.. list-table::
   :header-rows: 1

   * - mutant
     - why no port or report can differ in function mode
   * - partition 1 (all)
     - The final-chip flag is also set at chip 125, but ``corr_lanes`` reads it
       only together with the segment-end flag of the same lane, which is set
       at chips 31, 63, 95 and 127. Both shift on the same clock.
   * - partition 3 (all), 96 (control)
     - Both differ only at a round start without a fresh seed, when the next
       seed register holds a seed the partition has not loaded, which happens
       only after a reset. The scheduler sends four seeds before the first
       round of each period and four more during pass 1 of every round, and
       starts no round before they are out, so every round at every partition
       starts with a fresh seed. At the partition's own ports a stale seed
       after a reset would show them, but the interface gives the next seed
       register no reset value to test against.
   * - partition 9 (all)
     - The PSS 0 list shifts in all twelve merge steps instead of the first
       four. After four it is empty and shifts zeros. The next candidate can
       only come from the lane 0 sum of the next pass, 128 cycles after the
       last sum of a round, because a pass is 151 samples without a gap.
   * - partition 15 (all)
     - ``valid_d`` takes ``valid_c``, which is in reset, at the first edge in
       reset. After a bypassed reset with no edge it sends one sample without
       ``first``, which finds the chip counter parked and every lane flag
       clear, so no segment ends. The bypassed reset at every cycle of a pass
       (304 resets, assertions off) left the bench passing.
   * - partition 100 (control)
     - ``lanes_last`` toggles in every cycle between pass starts and is read
       at lane 0's final segment, a fixed number of cycles after the pass
       start because a pass has no gap, where it holds the pass's own flag.
   * - top 8 (all)
     - The scan also starts in the cycle after the fifteenth peak word of the
       period's first round. The sixteenth word comes two cycles later and
       starts the scan again from entry 0 with a new generation, so the early
       reads are discarded. The two starts differ only if a period opened
       between those two words, when the count would stay at 15. A period
       opens only while no round is busy, and a round follows its
       predecessor within a few cycles unless a confirmation pass comes
       between. That case needs a confirmation pass right after a period's
       first round, and the next window completed inside it at one of two
       exact cycles. No test built from the ports reaches it.
   * - top 107 (control)
     - The tail write is taken a cycle earlier and waits for the read in the
       issue stage, so only ``fe_ready`` and the times of later reports move
       (traces above). The interface bounds the wait at two cycles and sets no
       lower bound.

.. list-table::
   :header-rows: 1

   * - figure
     - before (``8aed119``)
     - after (``d01e391``)
   * - top, caught over all modules
     - 29 of 30
     - 29 of 30
   * - top, caught in control logic
     - 19 of 20
     - 19 of 20
   * - partition, caught over all modules
     - 26 of 30
     - 26 of 30
   * - partition, caught in control logic
     - 17 of 20
     - 18 of 20 (109 by ``test=reset``)
   * - top line and branch coverage
     - 99.05%, 97.81% (T10 ECO sign-off, the same bench)
     - 99.05%, 97.94%
   * - partition line and branch coverage
     - 100%, 100% (P5)
     - 100%, 100%
   * - cycles of the ``reset`` run, and of all twelve runs
     - 85,084, 1,152,136
     - 113,947, 1,180,999

The runs after the change were ``signoff run ... --only
lock,design,bench,coverage,mutants -j 2``, as in CI, at both levels. They
passed every group, with 986 s for the top's mutants and 505 s for the
partition's. The machine was shared and loaded during both runs. The CPU time
of single unchanged runs differed by up to 78% between them, so the check's
``rtl_simulation_s`` (top 16.8 s before and 22.9 s after, partition 20.1 s and
16.7 s) measures the load more than the change. The added cycles are 2.5% of
the bench.

Sign-off's ``gatesim`` ran with the changed bench on the netlists of the
partition's P5 rebuild and of run T10 ECO, and passed 24 of 24 at each level
(658 s and 259 s), the ``reset`` run included from three random starts and all
ones.

Not checked: the survivors' arguments rest on the RTL and on traces of the
bench's runs, not on a proof. The copied bench and its scans are not kept in
the repository.
