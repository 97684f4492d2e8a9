R1: release 1.0
===============

Release 1.0 is commit ``f1e89d0``. Both levels, the partition's ECO and the
top with it were built from a clean checkout into an empty build folder, and
the sign-off command was run with its release bars (``--release``) at each
level on those layouts. The top's final database is the flow's base variant
since this run (``SYNC_TOP_FINAL_VARIANT``, ``mk/sync_top.mk``): the top's
own ECO stage had not finished its whole-top route on T16 after 1 hour
38 minutes, and with it ``make signoff`` would run past seven hours.

Build
-----

``make release`` on a clean clone of ``f305810`` (build folder empty, 15
cores, 47 GB; the partition's flow at 6 threads, the top's at 8, the ECO at
6), 02:49 to 05:49 UTC on 2026-12-24. ``scripts/signoff_all.sh``'s log::

   signoff-all: 02:49 start pss_search-final
   signoff-all: 03:43 pass pss_search-final
   signoff-all: 03:44 pass pss_search-views
   signoff-all: 03:44 pass eco-src
   signoff-all: 05:00 pass pss_search-eco
   signoff-all: 05:01 pass pss_search-eco-views
   signoff-all: 05:23 pass sync_top-final
   signoff-all: 05:23 pass check-floorplan
   signoff-all: 05:26 pass netver-scan
   signoff-all: 05:26 pass pss_search-eco-compare
   signoff-all: 05:27 pass netver-xprop-final
   signoff-all: 05:27 pass netver-latency
   signoff-all: 05:37 FAIL flat-sta (exit 2)
   signoff-all: 05:37 pass sync_top-pss-eco
   signoff-all: 05:38 pass sync_top-pss-eco-compare
   signoff-all: 05:49 FAIL flat-sta-eco (exit 2)
   signoff-pss_search: SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own
   (the same for signoff-pss_search_eco, signoff-sync_top and signoff-sync_top_pss_eco)

The run was started with ``SIGNOFF_RECORD=1`` beside ``make release``'s
``--release``, which the sign-off command refuses before it checks anything,
so the four sign-off steps did not run. ``scripts/signoff_all.sh`` now
stops at once on that pair (seen failing at ``f1e89d0``). ``flat-sta`` and
``flat-sta-eco`` fail on timing (below), not on a missing input.

``f1e89d0`` differs from ``f305810`` only in ``runs/signoff.csv`` (the top's
setup and hold figures of T16's base variant, written by ``signoff run
signoff/sync_top.toml --only slack --record`` on the working build of T16)
and in ``scripts/signoff_all.sh``; no stage reads either, so the layouts
stand for ``f1e89d0``. The checkout was moved there and each level's
sign-off was run in it with ``-j 4 --release`` (the two tops one after the
other, after their partitions' runs, for memory and for ``lvs``).

Sign-off with the release bars
------------------------------

``signoff run signoff/pss_search.toml -j 4 --release`` (03:53 to 04:11)::

   SIGNOFF PASS pss_search: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults

Setup +0.0995 ns and hold +0.0081 ns at their corners, 39,749 synthesis
cells, 696,610 um2 of cells, 46.19 mW; ``record`` passes (16 of 16).

``signoff run signoff/pss_search_eco.toml -j 4 --release`` (05:23 to 05:44)::

   FAIL  slack        41 of 42 items passed
           fail setup/func/slow_1p08V_125C: -0.23466 ns (at least 0), u_energy/lane_k[1]$_DFF_P_/Q to
                u_energy/sum_value[41]$_DFF_P_/D; 45 of 9388 endpoints miss, by 5.337 ns in all
   SIGNOFF FAIL pss_search_eco (not signed off): 29 passed; failed: slack;
           not applicable: macros, rebuilt, levels, faults

The ECO of the release is E12's third try, rebuilt exactly (record passes,
17 of 17): hold +0.017 ns, 99.76% of the frozen cells kept.

``signoff run signoff/sync_top.toml -j 4 --release -D variant=base``
(05:23 to 05:59)::

   FAIL  electrical   15 of 19 items passed
           fail slew/func/slow_1p08V_125C: 30 pins over; worst u_cfg_regs/g_stage[5].u_stage_gate/u_icg/GATE
                3.483 ns (at most 2.507)
           fail capacitance/func/slow_1p08V_125C: 2 pins over; worst u_hfb_ctrl/_4051_/Y 317.4 fF (at most 300),
                hold31986/X 315.3 fF
           (the same in shift)
   FAIL  slack        39 of 42 items passed
           fail setup/func/slow_1p08V_125C: -0.4495 ns (at least 0), u_hfb_ctrl/g_bank[7].select_lane[4]$_SDFF_PN0_/Q
                to u_hfb_ctrl/replay_parts[13]$_DFF_P_/D; 6 of 16197 endpoints miss, by 0.7008 ns in all
           fail hold/func/fast_1p32V_m40C: -0.001721 ns (at least 0), u_cfg_regs/g_stage[4].g_wide.stored[8]$_DFF_P_/Q
                to u_cfg_regs/ephemeris[104]$_DFF_PN0_/D; 1 of 16197 endpoints miss
           fail hold/shift/fast_1p32V_m40C: -0.001733 ns, the same path
   SIGNOFF FAIL sync_top (not signed off): 29 passed; failed: slack, electrical;
           not applicable: frozen, rebuilt, faults

Every failure is one of the two rows of ``signoff/pending``, which the
release bars do not allow. Passed: lock, design, size, structure, equiv,
crossings, coverage, placement, grid, bench, antenna, power, parasitics,
corners, routing, ir, constrained, clocks, exceptions, sdc, lvs, macros,
gatesim, drc, rtl, mutants, levels, goals, record. Figures: 38,862
synthesis cells, 1.0375 mm2 of cells, 5.034 m of wire, 252.77 mW.

``signoff run signoff/sync_top_pss_eco.toml -j 4 --release -D start=base``
(05:59 to 06:37)::

   FAIL  electrical   15 of 19 items passed
           fail slew/func/slow_1p08V_125C: 30 pins over (as the top)
           fail capacitance/func/slow_1p08V_125C: 3 pins over; worst u_hfb_ctrl/_4051_/Y 317.4 fF (at most 300),
                place25969/X 616.7 fF (at most 600)
   FAIL  slack        39 of 42 items passed (as the top: -0.4495 ns setup, -0.0017 ns hold)
   FAIL  levels       0 of 1 items passed
           fail pss_search: build/signoff/pss_search_eco/report.json says FAIL
   SIGNOFF FAIL sync_top_pss_eco (not signed off): 29 passed; failed: slack, electrical, levels;
           not applicable: rebuilt, faults

The ECO partition's views add one capacitance pin at the top
(``place25969``), which the top's ECO stage with the partition (``make
sync_top-pss-eco``) leaves unrepaired; frozen (100% of the top's cells
kept), equiv, lvs, drc, ir, gatesim, mutants, goals and record pass; 253.44 mW.

Flat timing
-----------

``make flat-sta`` (frozen) and ``make flat-sta-eco`` (with the ECO) in the
same build, from sign-off's extraction and netlist of each level at each
corner (``scripts/flat_sta.py``'s summary, ns)::

   frozen   func  slow  setup -0.450 (25 failing)  hold +0.007  crossing setup -0.094  hold +0.875
            func  typ   setup +1.425               hold +0.015  crossing setup +2.678  hold +0.436
            func  fast  setup +2.192               hold -0.002 (1 failing)  crossing hold +0.194
            shift fast  hold -0.060 (3 failing)
   ECO      func  slow  setup -0.450 (222 failing) hold +0.007  crossing setup -0.105  hold +0.867
            func  typ   setup +1.417               hold +0.015  crossing setup +2.626  hold +0.432
            func  fast  setup +2.199               hold -0.002 (1 failing)  crossing hold +0.191
            shift fast  hold -0.054 (3 failing)

These equal the figures of T16 and E12 (``t16_top_rebuild.rst``); ``shift``
at slow and typical meets.

Hand-off
--------

``make handoff HANDOFF_ECO=1`` in the same checkout after the build: 56
files, 1158.1 MB, the manifest check passes.
