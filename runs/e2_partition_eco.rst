E2 to E7: the saturating-sum ECO on the frozen partition
========================================================

Aim: the saturating sum of ``energy_comb`` (plan, Saturating-sum ECO) patched
into P5's routed ``pss_search`` by ``make pss_search-eco``, with the ports,
pins, outline and clock tree unchanged and at least 95% of the frozen cells in
place, then signed off as its own level and read by the top.

Runs E2 to E6: routing that did not end
---------------------------------------

Runs E2 to E6 were made in earlier sessions on the branch that holds the ECO
flow. Their logs were lost with those machines; what is below is what the
flow's comments and the plan kept of them.

- E2 (first try) let frozen cells within 10 um of a new cell move: 800 moved
  and 1,743 nets were to be routed again, and detailed routing stalled at 7
  Metal2 violations after 30 iterations. A later try of E2 resized a mux
  gate of ``energy_comb`` whose pins lay under a leaf of a write clock, and
  the markers stood between that leaf (non-default spacing) and the gate's
  nets. In E2, 3,733 frozen cells lay on the paths through the patch (7.9%
  of the partition), which is why the fan-in cones were not copied.
- E3 to E6 locked every frozen cell (no nudge) and kept one free site on
  either side of each new cell. Each stalled, for hours, at two to seven
  Metal2 markers beside the same kind of write-clock leaf.

E6, the last of them, added 358 cells (184 of ``energy_saturate``, 54 OR
gates), locked 47,349, and went from -1.84 ns to +0.09 ns of setup
(placement estimates, slow) in two rounds of sizing and pin swaps, with hold
at +0.02 ns. 630 nets were to be routed again. Its first detailed-route pass
stopped at 7 Metal2 markers (5 spacing, 2 short), all between
``clknet_1_0_0_u_energy/gen_file[15].write_clk`` and the nets
``u_energy/_05754_`` and ``u_energy/net14196``, near (179.4 to 180.0,
133.5 to 139.3) um. A round that removed the wires of 24 nets at the markers
went from 77 to 18 violations in its first iterations before the machine
stopped.

Cause
-----

On the frozen database (P5 rebuilt, ``6_final.odb``), 46,756 of its 46,757
signal nets have wires. In one OpenROAD session the count stays 46,756 after
``remove_fillers``, ``global_route -start_incremental``,
``estimate_parasitics -placement`` and ``pin_access``, and falls to 0 at
``global_route -end_incremental`` after ``pin_access``; without
``pin_access`` the incremental route keeps every wire. The ECO stage had put
``pin_access`` before ``-end_incremental`` against DRT-1231 (a pin with no
access point in the guides). So each pass of runs E2 to E6, capped at 20 or
30 iterations for an ECO of 630 nets, was in fact a detailed route of the
whole block, which P5 needed 64 iterations and 27 to 80 minutes to finish.
The markers beside the clock leaf were where such a capped route ended.

Fix: ``ECO_REROUTE = all`` (the default since ``bb5e812``) destroys every
wire, routes the block globally again with the partition's layer adjustments
(Metal2 0.65, Metal3 and Metal4 0.15) and runs detailed routing to the end.
The mode ``touched`` is kept, with its marker rounds and a fall-back to
``all``.

E7 and E8: the whole block routed again
---------------------------------------

Both ran ``make pss_search-eco`` on 6 threads while the top's run T15 used
8, from P5 rebuilt on this machine (47,349 cells, setup +0.42 ns in the
flow's final report, the same figures as P5). The patch is the same in both:
358 cells added (184 of ``energy_saturate``, 54 OR gates), every frozen cell
locked for the first legalization.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - repair (placement estimates, slow / fast)
     - detailed route
   * - E7
     - ``6fbc2d0`` (``bb5e812`` with comments changed)
     - setup -1.84 ns before, -0.00 after one round, +0.09 ns after two; hold +0.02 ns; 72 frozen cells resized, 630 nets touched
     - whole block from new global routes: 4 markers from iteration 16 to 27, then stopped by hand; no marker report was written
   * - E8
     - ``53b3db4``
     - resized and movable cells padded like new ones, and 530 cells beside clock buffers held: setup -0.05 ns after one round, +0.01 ns after two; hold +0.02 ns; 67 frozen cells free to move, 634 nets touched
     - whole block: 38 markers at iteration 8, 15 at 12, 3 from iteration 14 on

E8's marker reports (every fourth iteration) name, at iteration 12, three
Metal2 spacing markers, each between the clock net
``clknet_1_0_0_u_energy/gen_file[13].write_clk``, which carries the tree's
non-default rule ``CTS_NDR_4``, and a neighbour: the output of the frozen
flop ``gen_file[15].entry[28]`` at (198.8, 144.6) um, and the net
``_06078_`` at (199.6, 159.8) um. In the 4 um around the first marker the
ECO placed one new buffer (in the row below), reconnected one frozen buffer
to the patch without moving it, and moved one frozen buffer away; the flop
and the clock net's cells stand where P5 put them. As in E6, the router could not meet the wider
spacing of a trunk-level clock net beside dense register-file pins once the
block was routed from guides other than P5's. 129 clock nets of the
partition carry that rule.

E8's route went on, with two or three markers, to iteration 53, where it
ended with none. Routed from guides other than P5's, the block needed 53
iterations, against which the capped passes of E2 to E6 had no chance.

``eco_reroute.tcl`` (``470f2c1``) was written while E8 still stood at three
markers, for a route that ``eco_patch.tcl`` leaves with markers: it drops
the non-default rule from the clock nets that the markers name and from no
other, removes the wires of every net that a marker names, and routes again
from the saved guides, and it stops if a marker names no such clock net or if
markers remain. ``make pss_search-eco`` runs it only after a route with
markers, so E8 did not run it, and it has not run yet.

E8's result
-----------

After the route, two antenna rounds put in 39 and 1 diodes and routed again
with no violation, and the flow's final report and GDS followed. The stage
took 2 hours 40 minutes (09:19 to 11:59) on 6 threads beside T15.

.. code-block:: text

   finish report_worst_slack: worst slack max -0.04      (flow's extraction, slow)
   finish report_tns:         tns max -0.09
   PASS outline: die 1615.68 x 680.40 um and core unchanged
   PASS pins: 100 pins with the same direction, layer, shape and place
   PASS placement: 47,234 of 47,349 frozen cells keep their place (99.76%, at least 95%)
   cells: 477 added, 0 removed, 67 resized, 115 moved
   added cells span 1383.4 x 635.0 um: cell density there 64.5% frozen, 65.0% after the ECO
   240 bins of 25 um hold added cells: mean density 70.8% frozen, 73.8% after, fullest 96.8% and 97.8%
   eco_compare: PASS

``make pss_search-eco-views`` then failed, as it should where the abstract
changes::

   pss_search-eco-views: the ECO's LEF differs from the frozen one
   <      RECT  3.695 0.275 1611.025 680.4 ;
   >      RECT  3.215 0.275 1611.025 680.4 ;

The obstruction of every layer, Metal1 to Metal5, reaches 0.48 um (one
Metal2 track) further west than the frozen one, so the routed top, which
may route in that strip beside each partition, could short to the ECO's
shapes there. E8 is therefore not a partition that the top can take: the
whole-block route must keep within the frozen obstruction. The next run
needs routing blockages on every layer outside the frozen obstruction (here
the strip x < 3.695 um) before the global route, and the flow's final
report's -0.04 ns, against P5's +0.42 ns in the same report, needs repair
with margin. The frozen cells kept (99.76%) and the density near the patch
(65.0% against 64.5%) meet the plan.

``signoff run signoff/pss_search_eco.toml -j 4 --record`` was started on
E8 for the level's own verdict; see below.

The run (``53b3db4`` with later changes to scripts that the run does not
read, 4 jobs, about 30 minutes) ended::

   FAIL  frozen       4 of 5 items passed
           fail clock_tree: 2 changes: clkbuf_leaf_168_clk_regs (was sg13g2_buf_8 ... at 1381.92 226.8 MX,
                is sg13g2_buf_8 ... at 1384.8 226.8 MX), port_skew_buf17008 (...)
   FAIL  electrical   13 of 19 items passed
           fail fanout/func/slow_1p08V_125C: 1 pins over; worst u_energy/first_k$_DFF_P_/Q 10 (at most 8)
           (the same pin in every mode and corner)
   FAIL  slack        41 of 42 items passed
           fail setup/func/slow_1p08V_125C: -0.36329 ns (at least 0), u_energy/lane_k[0]$_DFF_P_/Q to
                u_energy/gen_file[21].entry[4]$_DFF_P_/D; 285 of 9388 endpoints miss, by 28.04 ns in all
   SIGNOFF FAIL pss_search_eco (not signed off): 26 passed; failed: frozen, slack, electrical;
           not applicable: macros, rebuilt, levels, faults, record

Passed: lock, design, size, structure, equiv, placement, antenna, routing,
lvs, grid, crossings, bench, parasitics, corners, power, rtl, ir,
exceptions, constrained, clocks, sdc, drc, coverage, gatesim, mutants and
goals (frozen cells kept 99.76%). Hold at fast is +0.0077 ns (P5: +0.0081).
Sign-off counts 39,757 synthesis cells and 701,625 um2 of cells.

What each failure says, and what the next run needs:

- ``slack``: the changed paths, from ``lane_k`` through the old sum's
  multiplexer, ``energy_saturate`` and the OR into the register files, miss
  by 0.363 ns in sign-off where the repair's placement estimates gave
  +0.01 ns. The whole-block route costs these paths more than the estimate
  allows. The repair needs sign-off's extraction of the routed patch (as
  the top's ECO stage does) or a margin of about 0.4 ns.
- ``frozen``: two clock-tree buffers moved by 2.88 um in a legalization.
  Clock-tree cells must stay locked in every legalization, and the check
  that they do belongs in the stage.
- ``electrical``: the patch's taps put 10 loads on ``first_k``; the patch
  must buffer it.
- The abstract's obstruction (above) must stay the frozen one.

E9 to E11: fixes for E8's four failures
---------------------------------------

Each of E8's failures was traced before the next run:

- The two clock buffers were in place in E8's ``eco_patch_before_route.odb``
  and had moved in its ``6_final.odb``. Nothing but ``repair_antennas``
  places cells after that point, and it legalises its 40 diodes with every
  cell free. The stage now locks every placed cell around each antenna
  repair and checks after every placement step that each of the 6,385
  frozen cells on a clock net keeps its master and place
  (``::eco_check_clock_cells``, which stops the stage otherwise).
- The abstract's obstruction is the block's bounding box (``dbBlock
  getBBox``: 3.695, 0.275 to 1611.025, 680.4 um frozen). E8's whole-block
  route put ``net16454`` on Metal2 at x = 3.36 um. While the patch is routed
  the die area is now set to the frozen bounding box, and set back before
  the database is written. Routing obstructions were tried first and
  rejected: the bounding box grows with each one and does not shrink when
  it is destroyed.
- ``first_k`` drives 7 loads in the frozen netlist. ``energy_saturate``'s
  three now hang on one ``sg13g2_buf_2`` beside the register.
- The repair's margin. E8's repair gave the worst path +0.013 ns in
  placement estimates against -0.363 ns in sign-off. E8's sign-off path
  runs through ``sg13g2_buf_1`` cells of the register-file select tree and
  at the write data (``place14304``, ``place14313``, ``place13252``,
  ``place13253``) that the clock keep-off of 2 um held, and through a
  ``sg13g2_nand4_1`` and a ``sg13g2_nor4_2`` of ``energy_saturate`` (0.51 and
  0.49 ns at slow), which have no larger size.

``tests/flow/eco_clock_check.tcl`` exercises the clock check and the die
fence on P5's database. The clock check passes there and fails once one
clock buffer (``clkload197``) is moved by one site; the fence leaves the die
area and bounding box as they were.

The three runs differ only in the repair (each 6 threads, in parallel):

.. list-table:: Repair of the changed paths, worst setup slack in placement estimates at slow (ns)
   :header-rows: 1

   * - run
     - commit
     - settings
     - before repair
     - round 1
     - round 2
     - round 3
   * - E9
     - ``9b57c31``
     - setup margin 0.45 ns on every endpoint, clock keep-off off
     - -1.58
     - +0.14
     - +0.31
     - +0.16
   * - E10
     - ``417bd5a``
     - 0.45 ns more setup uncertainty at the 1,350 registers that the patch reaches, margin 0 elsewhere
     - -1.58
     - +0.14
     - +0.35
     - +0.25
   * - E11
     - ``80249f9``
     - as E10, with ``energy_saturate`` mapped without 4-input NAND and NOR cells
     - -1.45
     - +0.18
     - +0.05
     - +0.18

In E9 every pass of ``repair_timing`` stood at the clock-gate enable
``u_reference/u_shift_gate/u_icg/GATE`` (a frozen path at +0.36 ns in the
estimates, which the repair may not change) and its slack stayed there for
over 100 iterations. E9 was stopped during detailed routing once E10's
first round showed the cause. The third round of E10 and E11 lost slack
against the second, in the legalisation that follows each round. The
slacks above are net of the 0.45 ns margin.

E10 and E11 both routed with no violation (E10 in 2 hours 20 minutes to
GDS, E11 in 1 hour 45 minutes, 6 threads each beside the other), and each
checked its 6,385 clock cells after every placement and antenna step. Each
route kept to the die held at the frozen box and ended narrower than it:
the bounding box starts at x = 4.655 um against the frozen 3.695 um, and is
equal on the other three sides.

.. list-table:: E10 and E11 after routing (flow's final report with the flow's SPEF, ``make pss_search-eco-compare``'s script)
   :header-rows: 1

   * - run
     - setup at slow
     - hold
     - diodes
     - added, resized, moved
     - frozen cells kept
     - density near the patch
   * - E10
     - +0.162 ns
     - +0.006 ns
     - 75, 1, 36
     - 471, 181, 168
     - 99.65%
     - 65.3% (64.8% frozen)
   * - E11
     - +0.125 ns
     - +0.012 ns
     - 77, 1, 1
     - 466, 142, 129
     - 99.73%
     - 65.2% (64.6% frozen)

The flow's final report reads the SPEF at the kit's capacitance, and
sign-off at 1.12 times it at slow (run G1). With sign-off's extraction, E11
has -0.13 ns of setup at slow (TNS -0.32 ns on 7 endpoints) and +0.005 ns
of hold, against E8's -0.363 ns on 285 endpoints.

The abstract now fits the frozen one instead of equalling it. The top reads
the frozen LEF, so ``make pss_search-eco-views`` writes the ECO's own
abstract beside it, checks with ``scripts/lef_within.py`` that its pins
equal the frozen ones and that every obstruction lies inside the frozen
obstruction, and delivers the frozen LEF. E11's abstract passes. The check
fails on E8's obstruction and on a pin moved to another layer
(``make pss_search-lef-within-selftest``).

Second step on E11: repair against sign-off's extraction
--------------------------------------------------------

``make pss_search-eco-sr`` extracts the routed patch with sign-off's own
configuration and repairs it with ``flow/common/eco_repair.tcl`` on the
paths through the patch's 352 cells (4,085 cells in scope, every other cell
and net held), into the variant ``eco_sr``. Three tries on E11:

- Antenna diodes held as out of scope stopped ``repair_design`` with
  RSZ-3006 on ``u_energy/_06036_``. Diodes are now left free.
- With the flow's hold margin of 0.05 ns, every frozen hold path counted as
  a violation (49 endpoints), and the repair stopped with RSZ-3009 on a
  held register output. The step now uses a hold margin of 0 and repairs
  hold only below it. Setup went from -0.131 to +0.029 ns with two cells
  sized up and seven pin swaps.
- Routing only the 24 touched nets stopped with DRT-1231 (no access point)
  at ``u_energy/_13190_/A1`` in the first iteration, as on the top's run
  T8. The step now destroys every wire and routes the block again from the
  guides.

E11's patch, signed off before its second step (``signoff run
signoff/pss_search_eco.toml -j 4 -D final=eco``, 37 minutes beside the
second step's route)::

   FAIL  electrical   17 of 19 items passed
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_energy/first_j$_DFF_P_/Q 327.8 fF (at most 300)
   FAIL  slack        41 of 42 items passed
           fail setup/func/slow_1p08V_125C: -0.17001 ns (at least 0), u_energy/lane_k[0]$_DFF_P_/Q to
                u_energy/gen_file[21].entry[28]$_DFF_P_/D; 8 of 9388 endpoints miss, by 0.5317 ns in all
   FAIL  record       16 of 17 items passed
           fail setup_slack_ns: -0.17001, recorded as -0.36329 (within 0.145)
   SIGNOFF FAIL pss_search_eco (not signed off): 27 passed; failed: slack, electrical, record

``frozen`` now passes (ports, pins, pin order, outline and clock tree), and so
do equiv, drc, lvs, routing, antenna, goals (99.728% of frozen cells kept),
bench, coverage, mutants and gatesim. Hold is +0.012 ns. ``record`` compares
with E8's row, since this run was made without ``--record``. The whole-block
route lengthened the wire of ``first_j``, a frozen register that the patch
does not touch, to 327.8 fF.

The whole-block route of the second step ended clean (4, 1 and 23 diodes),
and its result was signed off with ``--record`` until the slack group
reported, then stopped::

   FAIL  electrical   17 of 19 items passed
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_energy/first_j$_DFF_P_/Q 310 fF (at most 300)
   FAIL  slack        41 of 42 items passed
           fail setup/func/slow_1p08V_125C: -0.31849 ns (at least 0), u_energy/lane_k[1]$_DFF_P_/Q to
                u_energy/gen_file[21].entry[53]$_DFF_P_/D; 32 of 9388 endpoints miss, by 5.462 ns in all

A new route of every net makes new wires, so the extraction that the repair
used no longer holds: +0.03 ns in the repair became -0.318 ns, worse than
the patch it started from. A fourth try routed only the 24 touched nets and
the 211 nets of the cells within 10 um of them
(``ECO_NEIGHBOUR_UM``), and stopped with DRT-1231 at
``u_rotator/out_first$_DFF_PN0_/SCD`` and ``u_energy/_14191_/A1``, pins of
cells that the repair did not touch, far from the changed cells for the
first. The second step is therefore left out of the ECO (``make
pss_search-eco-sr`` stays as an optional step in the variant ``eco_sr``),
and the ECO partition is E11's patch itself: its views pass the fit check
and it is signed off with ``--record`` below.

E11's pin and placement comparison (``make pss_search-eco-compare``, scripts at ``e196dcb``) and view fit::

   eco_compare.py: build/pss_search/results/ihp-sg13g2/pss_search/eco/6_final.odb against build/pss_search/results/ihp-sg13g2/pss_search/base/6_final.odb
   PASS outline: die 1615.68 x 680.40 um and core unchanged
   PASS pins: 100 pins with the same direction, layer, shape and place
   PASS placement: 47,220 of 47,349 frozen cells keep their place (99.73%, at least 95%)
   cells: 466 added, 0 removed, 142 resized, 129 moved
   added cells span 1405.4 x 646.4 um: cell density there 64.6% frozen, 65.2% after the ECO
   239 bins of 25 um hold added cells: mean density 71.1% frozen, 74.5% after, fullest 96.8% and 98.0%
   eco_compare: PASS
   lef_within: PASS pins equal, 5 obstruction rectangles inside the frozen abstract's

Worst paths by module
---------------------

``make pss_search-eco-paths`` (``scripts/module_paths.tcl``) on P5 and on
E11, each with its own sign-off extraction at slow, worst slack into each
module's registers (ns):

.. list-table::
   :header-rows: 1

   * - module
     - setup, P5
     - setup, E11
     - hold, P5
     - hold, E11
   * - ``u_rotator``
     - +1.467
     - +1.418
     - +0.137
     - +0.144
   * - ``u_reference``
     - +1.513
     - +1.602
     - +0.140
     - +0.138
   * - ``u_lanes``
     - +0.100
     - +0.181
     - +0.118
     - +0.134
   * - ``u_energy``
     - +0.213
     - -0.170
     - +0.144
     - +0.160
   * - ``u_peaks``
     - +0.833
     - +0.878
     - +0.220
     - +0.223
   * - ``u_port``
     - +0.329
     - +0.289
     - +0.235
     - +0.248

Only ``u_energy`` loses slack. The rotator's one-cycle phase loop
(``first_b`` to ``phase[23]``) keeps +1.42 ns against +1.47 ns frozen, and
the cell density beside the patch is 65.2% against 64.6% (the region's
target is 58% at the floorplan, 64.5% after routing in P5). The other
modules move by up to 0.09 ns either way, since the whole block was routed
again.

E11's sign-off (``signoff run signoff/pss_search_eco.toml -j 8 --record``
at ``cf05d95``, 36 minutes) gives the figures of its earlier run and writes
the row ``pss_search_eco`` of ``runs/signoff.csv``::

   FAIL  electrical   17 of 19 items passed
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_energy/first_j$_DFF_P_/Q 327.8 fF (at most 300)
   FAIL  slack        41 of 42 items passed
           fail setup/func/slow_1p08V_125C: -0.17001 ns (at least 0), u_energy/lane_k[0]$_DFF_P_/Q to
                u_energy/gen_file[21].entry[28]$_DFF_P_/D; 8 of 9388 endpoints miss, by 0.5317 ns in all
   SIGNOFF FAIL pss_search_eco (not signed off): 27 passed; failed: slack, electrical;
           not applicable: macros, rebuilt, levels, faults, record

Still open for the ECO partition: setup at slow on the changed paths
(0.170 ns on 8 endpoints), ``first_j``'s capacitance after the whole-block
route, and a way to route a repair against sign-off's extraction without
routing the block again.

E12: repair on the global routes, and the patch mapped without weak gates
-------------------------------------------------------------------------

The partition was rebuilt from the committed files on a new machine (``make
pss_search-final pss_search-views`` at ``dccb021``, 6 threads, 65 minutes):
setup +0.42 ns and TNS 0 in the flow's final report, as P5.

E11's repair read placement estimates, which put its changed paths at
+0.18 ns (net of the 0.45 ns endpoint margin) where sign-off's extraction of
the routed block gave -0.170 ns. E12 adds a repair on the whole block's new
global routes, after the placement rounds and before detailed routing
(``::eco_grt_repair`` in ``flow/pss_search/eco_procs.tcl``), estimated with
sign-off's capacitance scale. Three tries, 6 threads each, beside the top's
rebuild:

.. list-table:: Worst setup slack at slow on the changed paths (ns)
   :header-rows: 1

   * - try
     - commit
     - settings
     - placement rounds (0.45 ns margin)
     - global routes, before (0.1 ns margin)
     - after the global-route repair
   * - 1
     - ``09e7f7c``
     - ``repair_design`` on the whole block over 0.28 pF, then two sizing rounds
     - -0.40, -0.27
     - -0.27
     - -0.88, -0.78
   * - 2
     - ``958bbd1``
     - capacitance repaired on the nets over 0.28 pF alone, then two sizing rounds
     - as try 1
     - -0.27
     - -0.60, -1.01
   * - 3
     - ``735fbe5``
     - ``energy_saturate`` mapped without the complex gates that come only in size 1; no sizing round on the global routes; capacitance repaired on the nets over 0.32 pF alone
     - -0.01 (three rounds)
     - -0.49
     - -0.49 (8 nets over 0.32 pF, 9 buffers)

In try 1, ``repair_design`` buffered 66 nets of the frozen partition for
fanout (9 or 10 loads against the Liberty's 8, which sign-off does not judge
and P5 passed with), and in both tries each sizing round's legalisation and
new global routes lost slack, so tries 1 and 2 were stopped at the start of
detailed routing. Try 2's worst path ran through ``energy_saturate``'s
``sg13g2_a221oi_1`` (0.57 ns) and ``sg13g2_nand3_1`` (0.62 ns), which have no
larger size; try 3 maps ``energy_saturate`` without the complex gates that
come only in size 1 (194 cells, ABC's own delay estimate 1.09 ns against its
target of 0.5 ns).

The global-route estimate of the changed paths lies well below the
placement estimate: 0.35 ns in try 1 and 0.83 ns in try 3 (placement +0.44 ns
without the margin, global routes -0.39 ns). In try 3 the worst path on the
global routes no longer runs through the patch: it is the frozen adder of
``u_energy``, where the whole-block global route gave the net of
``_14179_`` (a frozen ``sg13g2_nand4_1``) 57 fF and 0.91 ns. On the frozen
block's own route the same path met; each new route of the whole block
brings such detours on frozen paths that the ECO's repair does not see in
placement estimates and may not change.

Try 3 (variant ``eco``, ``735fbe5``) routed with no violation and no antenna
violation in 1 hour 29 minutes (6 threads, beside the top's rebuild). The
flow's final report gives setup 0.00 ns at slow (the flow's SPEF, at the
kit's capacitance). ``make pss_search-eco-compare`` and the view fit::

   PASS outline: die 1615.68 x 680.40 um and core unchanged
   PASS pins: 100 pins with the same direction, layer, shape and place
   PASS placement: 47,235 of 47,349 frozen cells keep their place (99.76%, at least 95%)
   cells: 478 added, 0 removed, 121 resized, 114 moved
   added cells span 1286.9 x 638.8 um: cell density there 64.2% frozen, 64.8% after the ECO
   234 bins of 25 um hold added cells: mean density 71.2% frozen, 74.6% after, fullest 99.1% and 98.8%
   eco_compare: PASS
   lef_within: PASS pins equal, 5 obstruction rectangles inside the frozen abstract's

Try 3 signed off (``signoff run signoff/pss_search_eco.toml -j 6 --record``
at ``735fbe5``, 36 minutes beside the top's ECO stage; row ``pss_search_eco``
of ``runs/signoff.csv`` replaced)::

   PASS  electrical   19 of 19 items passed
   FAIL  slack        41 of 42 items passed
           fail setup/func/slow_1p08V_125C: -0.23466 ns (at least 0), u_energy/lane_k[1]$_DFF_P_/Q to
                u_energy/sum_value[41]$_DFF_P_/D; 45 of 9388 endpoints miss, by 5.337 ns in all
   SIGNOFF FAIL pss_search_eco (not signed off): 28 passed; failed: slack;
           not applicable: macros, rebuilt, levels, faults, record

The capacitance repair on the global routes cleared the electrical group
(E11's ``first_j`` at 327.8 fF), and frozen, equiv, DRC, LVS, routing,
antenna, goals (99.76% of frozen cells kept), bench, coverage, mutants and
gatesim pass; hold is +0.017 ns. Setup is worse than E11's (-0.170 ns on 8
endpoints). Sign-off's worst path is the one that the global-route estimate
named: from ``lane_k[1]`` through the frozen register-file select tree and
adder, where the frozen ``sg13g2_nand4_1`` ``_14179_`` drives 67.9 fF
(1.07 ns) and the frozen ``place13211`` (``sg13g2_buf_2``) 240.5 fF
(0.59 ns, 0.83 ns of slew at the register), to ``sum_value[41]``. Both are
wires of frozen nets that the whole-block route made longer; the patch's own
cells on it are the OR gate at ``update`` (0.27 ns).

Next step for the ECO partition: route only the nets that the patch and the
repair touched, keeping every frozen wire, so that the frozen paths keep the
timing that P5 signed off. The touched-net route of E2 to E6 routed every net
(``global_route -end_incremental`` after ``pin_access`` leaves no wire), and
without ``pin_access`` detailed routing stopped with DRT-1231; neither has
been solved.

E13: only the touched nets routed, every other wire kept
--------------------------------------------------------

E13 routes only the nets that the patch and its repair touched and keeps
every other wire of the frozen partition (``ECO_REROUTE = touched``, the
default since ``b69b10e``). Three causes had kept the touched-net route
from working; each was found on a copy of the database before the next try:

1. ``global_route -end_incremental`` after ``pin_access`` takes the wire
   from every net. The incremental global route of the patch now ends first,
   which keeps 46,354 wires (every net but the 745 touched ones and the 26
   new ones), and ``pin_access`` runs after it.
2. The guides of that route were made without access points and missed some
   (DRT-1231 on five frozen ``sg13g2_a22oi_1`` A1 pins whose nets' drivers
   the repair had resized). A second incremental global route, after
   ``pin_access``, routes the 771 unwired nets again with them
   (``::eco_guides_with_access``; each net is marked by disconnecting and
   reconnecting one of its pins).
3. In the stage itself the same pins failed again. On a copy of the stage's
   database before routing, ``detailed_route`` alone ran clean, so two steps
   between were tried. Without the fence (the die held at the frozen
   bounding box moves the global-route grid by 3.695 um), the pins still
   failed. ``repair_antennas`` before the route reads detailed routing when
   wires exist, and left global-route wires on 753 of the 771 unwired nets;
   with it before the route the copy failed with DRT-1231, and with the
   access-point guides made after it only 18 nets were left unwired. The
   touched route therefore runs without the fence and without the antenna
   repair before it; antennas are repaired in the rounds after detailed
   routing, and the abstract fit check still fails if a wire leaves the
   frozen bounding box.

Run (``b69b10e``, 4 threads, beside the release build): the placement and
the repair are E12's third try (369 cells added, the changed paths at
-0.01 ns net of the 0.45 ns margin after three rounds). 745 nets lost their
wires and 771 were routed; detailed routing went 3,688, 1,731, 1,649, 65 and
0 markers in five iterations (about 20 minutes), one antenna diode was added
and routed in two more, and the bounding box equals the frozen one. No net
needed the capacitance repair on global routes of E12 (that repair belongs to
the whole-block route). The flow's final report gives setup +0.12 ns at slow
(E12: 0.00 ns). ``make pss_search-eco-views pss_search-eco-compare``::

   PASS outline: die 1615.68 x 680.40 um and core unchanged
   PASS pins: 100 pins with the same direction, layer, shape and place
   PASS placement: 47,235 of 47,349 frozen cells keep their place (99.76%, at least 95%)
   cells: 370 added, 0 removed, 121 resized, 114 moved
   added cells span 687.8 x 370.4 um: cell density there 71.0% frozen, 72.7% after the ECO
   158 bins of 25 um hold added cells: mean density 76.0% frozen, 80.5% after, fullest 99.1% and 98.8%
   eco_compare: PASS
   lef_within: PASS pins equal, 5 obstruction rectangles inside the frozen abstract's

E13 signed off (``signoff run signoff/pss_search_eco.toml -j 4 --record`` at
``b69b10e``, 40 minutes beside the release build; row ``pss_search_eco`` of
``runs/signoff.csv`` replaced)::

   FAIL  slack        41 of 42 items passed
           fail setup/func/slow_1p08V_125C: -0.15493 ns (at least 0), u_energy/lane_k[0]$_DFF_P_/Q to
                u_energy/gen_file[21].entry[4]$_DFF_P_/D; 65 of 9388 endpoints miss, by 3.944 ns in all
   SIGNOFF FAIL pss_search_eco (not signed off): 28 passed; failed: slack;
           not applicable: macros, rebuilt, levels, faults, record

Everything else passes, electrical, frozen (with the clock tree), equiv, DRC,
LVS, routing, antenna and goals (99.759% kept) among them; hold +0.0089 ns.
The worst setup slack is 0.080 ns better than E12's and TNS 3.944 against
5.337 ns, but 65 endpoints miss against 45. The worst path is now a changed
path of the patch itself (``lane_k`` through the register-file select to the
register files), not a frozen wire, so the remaining miss is the gap between
the placement estimate that the repair reads (+0.44 ns without its margin) and
sign-off's extraction of the routed patch.

E13, second step: repair against sign-off's extraction (E13 sr)
---------------------------------------------------------------

``make pss_search-eco-sr-run PSS_SEARCH_ECO_CORES=4
PSS_SEARCH_ECO_SR_NEIGHBOUR_UM=0`` (inputs as at ``4f1470a``; variant
``eco_sr``) read sign-off's extraction of E13 in ``flow/common/eco_repair.tcl``
and repaired the paths through the patch's cells against it: -0.12 ns before
(TNS -2.04 ns), +0.03 ns after with its 0.03 ns margin, 12 cells new or
changed. The touched-net route of that script now has the same access-point
guides as the ECO stage and no antenna repair before it; with no neighbour
nets unrouted (E11's workaround for DRT-1231), 47 nets were routed in five
iterations (765, 599, 591, 12, 0 markers) with no DRT-1231. The flow's final
report gives +0.07 ns. ``make pss_search-eco-views pss_search-eco-compare
PSS_SEARCH_ECO_FINAL_VARIANT=eco_sr``: the view fit passes; 99.75% of the
frozen cells kept (372 added, 126 resized, 118 moved).

Sign-off (``signoff run signoff/pss_search_eco.toml -D final=eco_sr -j 2``)::

   fail setup/func/slow_1p08V_125C: -0.18858 ns (at least 0), u_energy/lane_k[0]$_DFF_P_/Q to
        u_energy/gen_file[17].entry[17]$_DFF_P_/D; 84 of 9388 endpoints miss, by 4.851 ns in all
   SIGNOFF FAIL pss_search_eco (not signed off): 28 passed; failed: slack;
           not applicable: macros, rebuilt, levels, faults, record

Every other group passes, DRC, LVS, frozen, equiv and mutants among them.
Its ``--record`` figures were not kept: ``runs/signoff.csv`` holds E13's. The repair's own reading of sign-off's extraction (-0.12 ns before it) was
0.035 ns better than sign-off's (-0.155 ns), and after the 47 nets' new
wires sign-off reads 0.22 ns less than the repair's +0.03 ns, so the second
step loses slack here as on E11. The ECO partition stays E13.

E13 at the top
--------------

``make sync_top-pss-eco-run`` on T16's base variant with E13's views (at
``b69b10e``, before the touched-route change of ``eco_repair.tcl``): with the
frozen views 8 setup misses at 8 clock pins were carried over, and with
E13's views nothing on a path through the partitions' pins failed beyond
them, so no cell changed and nothing was routed.

Its sign-off (``signoff run signoff/sync_top_pss_eco.toml -j 6 -D start=base
--record`` at ``9792789``, 32 minutes)::

   FAIL  electrical   15 of 19 items passed   (the top's 30 slew and 2 capacitance pins)
   FAIL  slack        39 of 42 items passed   (setup -0.4495 ns on 6 endpoints, hold -0.0017 ns on 1: the top's)
   FAIL  levels       0 of 1 items passed     (E13's own run fails)
   SIGNOFF FAIL sync_top_pss_eco (not signed off): 28 passed; failed: slack, electrical, levels;
           not applicable: rebuilt, faults, record

With E13's views the top has no capacitance pin beyond its own two: E12's
views had added ``place25969`` at 616.7 fF. LVS, DRC, frozen, equiv, IR,
gatesim and mutants pass. The record's ``sync_top_pss_eco`` rows now hold
these figures (only the power moved, 253.34 against 253.44 mW).

``make flat-sta-eco`` (T16 with E13, sign-off's extraction of both levels)::

   func  slow  setup -0.450 ns, TNS -10.887 ns on 209 endpoints (E12: -19.069 on 222)
               crossing setup -0.089 ns, hold +0.877 ns
   func  typ   setup +1.421 ns, hold +0.015 ns
   func  fast  setup +2.195 ns, hold -0.002 ns on 1 endpoint
   shift fast  hold -0.057 ns on 3 endpoints (the reset synchronizer's removal), slow and typical met

The worst path is the top's own; the partition's miss counts in each of the
four copies.

E13 rebuilt, and its worst path against the frozen partition
------------------------------------------------------------

The build folder was lost again, and ``make eco-src pss_search-eco`` rebuilt
E13 exactly from ``a15515f`` (6 threads): ``make pss_search-eco-compare``
gave the same figures (99.76% kept; 370 added, 121 resized, 114 moved), and
``signoff run signoff/pss_search_eco.toml -j 3`` the same slack
(-0.15493 ns on 65 endpoints, ``lane_k[0]`` to ``gen_file[21].entry[4]``).

The same start and end pins read in both sign-off extractions at slow in
``func`` (``scripts/path_stages.tcl``; ns)::

                                  frozen (P5)   E13
   data arrival at entry[4]/D     6.910         8.660
   data required                  8.452         8.505
   slack                          +1.541        -0.155

The frozen path runs through the read-select tree and the adder to the sum
bit, then two ``sg13g2_buf_1`` cells (0.79 ns after a 0.78 ns slew) to the
register file. E13's worst path leaves the frozen logic at the old sum bit
(``_13802_/Y``, 5.352 ns) and passes through the patch: a buffer (0.30 ns),
the saturation detect ``cell280`` ``nor2b_2`` (0.43 ns, 47 fF, 0.38 ns slew),
``cell281`` (0.29), ``cell283`` ``a21oi_2`` (0.45 ns, 63 fF, 0.43 ns slew),
``cell292`` (0.25), ``cell319`` ``or4_1`` (0.41), the trunk and group
buffers (0.19 and 0.18), and the update NOR and inverter (0.17 and 0.18),
2.90 ns in all, before the register file's two buffers, which the repair had
sized to ``buf_4`` (0.40 ns). The patch's cells on it zig-zag between x = 80
and 243 um and y = 83 and 234 um, about 600 um of wire on one path::

   u_energy/_13802_                  sg13g2_nor2b_2  at  85.0  90.7
   u_energy/eco_old_sum_0_9_buffer   sg13g2_buf_2    at  79.7  83.2
   u_energy/eco_saturate_cell280     sg13g2_nor2b_2  at 174.2 207.9
   u_energy/eco_saturate_cell281     sg13g2_nor2_2   at 101.8 132.3
   u_energy/eco_saturate_cell283     sg13g2_a21oi_2  at 165.1 219.2
   u_energy/eco_saturate_cell292     sg13g2_a21oi_2  at 215.0 132.3
   u_energy/eco_saturate_cell319     sg13g2_or4_1    at 243.4 158.8
   u_energy/eco_saturate_0_trunk_buffer  sg13g2_buf_8  at 233.3 139.9
   u_energy/eco_update_0_4_4_nor     sg13g2_nor2_2   at 160.3 234.4

The patch's cells are placed at the mean of all their pins, every net alike,
so a cell that also drives a wide net is pulled off its chain.

E14: the failing chains straightened (stopped at the repair)
-----------------------------------------------------------

E14 (``0933efd``, ``PSS_SEARCH_ECO_STRAIGHTEN_ROUNDS=3``, 4
threads, variant ``eco14``) placed each new cell on the 300 worst failing
changed paths at the mean of its neighbours along them, three rounds with a
legalisation after each, before the repair (``::eco_straighten_paths``).
The changed paths' estimate (with the 0.45 ns endpoint margin), ns::

   step                    E13 WNS / TNS       E14 WNS / TNS
   before repair           -2.32 / -1,687      -2.32 / -1,687
   straightened, round 3                       -2.14 / -1,280
   repair round 1          -0.25 / -8.14       -0.34 / -20.42
   repair round 2          -0.18 / -2.62       -0.27 / -2.06
   repair round 3          -0.01 / -0.01       -0.31 / -4.43

Straightening took a quarter of the TNS off before the repair, but the
repair, which only sizes and swaps pins, then ended 0.30 ns worse than on
E13, so the run was stopped before routing and the step is off by default.
The cause was not traced further; the legalisation after each round moves the
straightened cells to free sites near their targets in a block at 71 to 80%
density, which can undo part of the straightening.
