T16: the top rebuilt, and the top with the ECO partition
=========================================================

The build folder was lost with a machine. ``make pss_search-final
pss_search-views`` and then ``make sync_top-final`` rebuilt both levels from
the committed files (the top's inputs as at ``dccb021``; 6 threads for the
partition, 8 for the top). The partition gave P5's figures again (setup
+0.42 ns, TNS 0 in the flow's final report). The top did not give T15's:
since ``9328a9f`` the partition's timing views carry sign-off's capacitance
unit at each corner, so the top's flow repairs against different partition
timing than T15 did. This rebuild is therefore a run of its own, T16.

Base variant
------------

Synthesis to GDS took 1 hour 50 minutes on 8 threads, beside the partition's
ECO runs. The flow's final report gives setup -0.04 ns (TNS -0.04 ns) at slow,
against -0.31 ns for T15's base variant.

``signoff run signoff/sync_top.toml -j 6 -D variant=base`` (``735fbe5``) was
stopped after 47 minutes, during ``drc``, because the machine ran short of
memory for the ECO top's run below. Groups that had reported::

   OPEN  electrical   15 of 19 items passed
           fail slew/func/slow_1p08V_125C: 30 pins over; worst u_cfg_regs/g_stage[5].u_stage_gate/u_icg/GATE
                3.483 ns (at most 2.507)
           fail capacitance/func/slow_1p08V_125C: 2 pins over; worst u_hfb_ctrl/_4051_/Y 317.4 fF (at most 300),
                hold31986/X 315.3 fF
           (the same in shift)
   OPEN  slack        39 of 42 items passed
           fail setup/func/slow_1p08V_125C: -0.4495 ns (at least 0), u_hfb_ctrl/g_bank[7].select_lane[4]$_SDFF_PN0_/Q
                to u_hfb_ctrl/replay_parts[13]$_DFF_P_/D; 6 of 16197 endpoints miss, by 0.7008 ns in all
           fail hold/func/fast_1p32V_m40C: -0.001721 ns (at least 0), u_cfg_regs/g_stage[4].g_wide.stored[8]$_DFF_P_/Q
                to u_cfg_regs/ephemeris[104]$_DFF_PN0_/D; 1 of 16197 endpoints miss
           fail hold/shift/fast_1p32V_m40C: -0.001733 ns, the same path
   ERROR lvs          12 of 13 items passed
           error inside/pss_search: nothing shows that this macro is clean: give its SPICE as netlist, or give
                its gds and sign that off first

Passed: lock, design, size, structure, bench, equiv, placement, crossings,
antenna, parasitics, corners, coverage, grid, constrained, clocks,
exceptions, sdc, power, gatesim, routing, macros, ir, mutants, rtl. Not
reported: drc, levels, goals, record. ``lvs`` needs the partition's own run on
its rebuilt GDS in ``build/signoff/pss_search`` first, which had not been made
when the top's run started. The base variant is not the top's final
database: the ECO stage repairs slew, capacitance, setup and hold against
sign-off's extraction.

The top's ECO stage
-------------------

``make sync_top-eco`` read sign-off's extraction of the base (setup -0.45 ns,
hold -0.00 ns in its session), repaired 178 cells to -0.02 ns and routed the
whole top again. Detailed routing reached no violation after 16 iterations
(1 hour 30 minutes, one iteration alone over 40 minutes on one thread); the
antenna check then found 29 nets, and the route after their repair was at its
second iteration when the stage was stopped, at 1 hour 38 minutes, to free
memory for the sign-off below. The top's final database of this build
therefore does not exist yet.

The top with the ECO partition
------------------------------

The top with the ECO partition (run E12's third try) was built from T16's
base variant, since its ECO stage had not finished::

   make sync_top-pss-eco-run SYNC_TOP_ECO_VARIANT=base

The stage reads sign-off's extraction of the base twice, in two sessions:
first with the frozen partition's views, which gave 8 register clock pins
capturing setup misses and 34 slew and capacitance violations; then with the
ECO partition's views, where each of those clock pins carries its frozen miss
as less uncertainty. With the ECO's views nothing failed setup on a path
through the partitions' pins: the partition's ECO changes no port timing
that the top needs repaired. Hold missed by 2 ps at one endpoint outside the
paths through the partitions (the same as the base's sign-off), which the
scoped repair may not change. A first try repaired slew and capacitance on
the paths through the partitions' pins as well (16 buffers, since the ECO's
views added violations among many that the frozen top already had); its
touched-net route stood at 2,838 markers after three iterations and was
stopped, and slew and capacitance repair is now off in this stage
(``SYNC_TOP_PSS_ECO_REPAIR_DESIGN``). The second try changed no cell and
routed nothing; the flow's final report and GDS step merged the ECO
partition's GDS.

``make sync_top-pss-eco-compare SYNC_TOP_ECO_VARIANT=base``::

   PASS outline: die 6624.96 x 1247.40 um and core unchanged
   PASS pins: 163 pins with the same direction, layer, shape and place
   PASS placement: 58,025 of 58,025 frozen cells keep their place (100.00%, at least 95%)
   cells: 0 added, 0 removed, 0 resized, 0 moved
   eco_compare: PASS

Flat timing with the ECO
------------------------

``make flat-sta-eco`` (``735fbe5``, 3 jobs): T16 with the ECO partition
(variant ``pss_eco``) and E12, each level from sign-off's netlist and
extraction at each corner, every net annotated, no endpoint unconstrained.
Summary (``scripts/flat_sta.py``'s ``summary.csv``, ns)::

   mode  corner  setup WNS  TNS      failing  hold WNS  failing  crossing setup  crossing hold
   func  slow    -0.4495    -19.069  222      +0.0069   0        -0.1047         +0.8667
   func  typ     +1.4168     0       0        +0.0148   0        +2.626          +0.4317
   func  fast    +2.1985     0       0        -0.0017   1        +4.1821         +0.1914
   shift slow    +22.4986    0       0        +0.0070   0        +33.0748        +0.8669
   shift typ     +25.3214    0       0        +0.0148   0        +35.8718        +0.4316
   shift fast    +26.9335    0       0        -0.0541   3        +37.4495        +0.1913

The worst setup path is the top's own (``u_hfb_ctrl`` bank capture to the
replay multiplexer, as in the top's sign-off). Of the 40 worst setup
endpoints reported, 39 lie inside the four partitions: the ECO partition's
setup miss (E12, -0.235 ns) counts once in each copy. The worst crossing at
slow is the recovery of ``u_search2``'s ``u_reference`` registers from
``u_reset_sync`` (-0.105 ns); the ``peak_valid`` crossing into
``u_trk_cand`` meets by 0.308 ns in T16. Hold misses: ``u_cfg_regs``
``ephemeris[104]`` at fast (2 ps, as in the top's sign-off) and, in
``shift`` at fast, the reset synchronizer's removal from ``rst_n`` (-0.054 ns
on 3 endpoints).

Flat timing of the frozen design, and the partition's own run
--------------------------------------------------------------

``make flat-sta SYNC_TOP_ECO_VARIANT=base`` (``735fbe5``): T16's base with the
rebuilt P5, every net annotated::

   mode  corner  setup WNS  TNS     failing  hold WNS  failing  crossing setup  crossing hold
   func  slow    -0.450     -1.533  25       +0.007    0        -0.094          +0.875
   func  typ     +1.425      0      0        +0.015    0        +2.678          +0.436
   func  fast    +2.192      0      0        -0.002    1        +4.226          +0.194
   shift slow    +22.520     0      0        +0.007    0        +33.004         +0.875
   shift typ     +25.370     0      0        +0.015    0        +35.831         +0.436
   shift fast    +26.973     0      0        -0.060    3        +37.425         +0.194

With the ECO partition the top's own worst path and the hold misses stay;
the failing endpoints grow from 25 to 222 (the ECO partition's own setup miss
in each of the four copies) and the worst crossing moves from -0.094 to
-0.105 ns (a partition's reset recovery from ``u_reset_sync``).

``signoff run signoff/pss_search.toml -j 4`` on the rebuilt partition GDS
(``735fbe5``, 46 minutes beside the other runs): ``SIGNOFF PASS pss_search:
29 passed; not applicable: frozen, macros, rebuilt, levels, faults``.

``make handoff HANDOFF_ECO=1 SYNC_TOP_ECO_VARIANT=base`` wrote the hand-off
of both levels, frozen and with the ECO, from these databases (the top's
from T16's base variant, since its ECO stage had not finished): ``handoff:
56 files, 1158.1 MB, as the manifest lists``.

Sign-off of the top with the ECO partition
------------------------------------------

``signoff run signoff/sync_top_pss_eco.toml -j 5 -D start=base --record``
(``735fbe5``; 36 minutes; a first start beside the base's run was killed by
the kernel for memory), which writes the rows ``sync_top_pss_eco`` of
``runs/signoff.csv``::

   FAIL  electrical   15 of 19 items passed
           fail slew/func/slow_1p08V_125C: 30 pins over; worst u_cfg_regs/g_stage[5].u_stage_gate/u_icg/GATE 3.483 ns
           fail capacitance/func/slow_1p08V_125C: 3 pins over; worst u_hfb_ctrl/_4051_/Y 317.4 fF (at most 300),
                place25969/X 616.7 fF (at most 600)
   FAIL  slack        39 of 42 items passed
           fail setup/func/slow_1p08V_125C: -0.4495 ns, u_hfb_ctrl/g_bank[7].select_lane[4] to replay_parts[13];
                6 of 16197 endpoints miss
           fail hold/func/fast_1p32V_m40C: -0.001721 ns, u_cfg_regs ... to ephemeris[104]; 1 endpoint
   FAIL  levels       0 of 1 items passed
           fail pss_search: build/signoff/pss_search_eco/report.json says FAIL
   SIGNOFF FAIL sync_top_pss_eco (not signed off): 28 passed; failed: slack, electrical, levels;
           not applicable: rebuilt, faults, record

Passed: lock, design, size, structure, equiv, bench, crossings, antenna,
grid, placement, parasitics, corners, frozen (ports, pins, order, outline,
clock tree, logic), coverage, power, routing, exceptions, constrained,
clocks, sdc, gatesim, macros, ir, lvs, drc, rtl, mutants, goals. Slack and
the slew pins are those of T16's base variant; they fail here rather than
stay open because ``signoff/pending`` names ``sync_top``. The capacitance pin
``place25969`` (616.7 fF against its 600 fF limit) is one more than the
base's two: the ECO partition's views change the load on that net, and this
stage leaves slew and capacitance unrepaired (see above). ``levels`` fails
because the ECO partition's own run fails on setup.
