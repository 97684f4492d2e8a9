T8: top with the routed partition's views, to GDS and its ECO stage
===================================================================

The top was rebuilt from synthesis with the RTL frozen at ``13bbb5e``, the
top flow of ``4e27b72`` and the views of the routed partition of run P5,
written one corner a session. Against run T7 the flow splits clock nets after
the tree, buffers open ports, uses sign-off's RC factors in its estimates,
keeps 20% off the slew and capacitance limits in ``repair_design`` and aims
hold repair 0.1 ns above zero. ``make sync_top-final`` ran on 8 threads, next
to a sign-off run of the partition and a trial ECO on the database of run T7,
so the machine was loaded beyond its 15 cores for most of it.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - ``func`` WNS, TNS (ns)
     - other
   * - placement with setup repair
     - 16 min
     - -0.39, -7.05
     - spine 31.5%, memory channel 45.9%, ingest gap 36.2%, row gaps 33.4%; floorplan check 32 of 32
   * - clock tree, clock-net split, port buffers, repair
     - 8 min
     - -0.48, -14.42
     - 364 split buffers on 232 clock nets, 3 port buffers (``scan_in`` 17 to 19), hold +0.10
   * - global route and its repairs
     - 26 min
     - -2.48, -40.49
     - no overflow (Metal2 33%, Metal3 58%, Metal4 9%, Metal5 40%)
   * - detailed route
     - 116 min
     - 
     - 0 violations after three rounds of antenna repair
   * - final report (flow's extraction)
     - 6 min
     - -3.90, -71.85
     - 41 slew, 13 capacitance and 10 fanout violations (T7: 100, 52, 22)

The setup loss between the tree and global route has the cause found in run
T7. The datapath modules of the tracker straddle the lower SRAM row, so nets
between their cells go round the SRAMs' ends, and the repair at global route
stops at ``u_trk_sss/square_im[20]``. Setup repair cannot move a cell across
an SRAM, and the placer does not see the detour.

The routed database holds 59,415 cells besides fill (7,543 flops), 1.057 mm2.
The clock-net split left one register clock pin over 150 ps at typical, where
run T7 had 35, and the port check finds no open port. The flow's final report
shows 41 slew, 13 capacitance and 10 fanout violations, against 100, 52 and
22 in run T7.

Sign-off of the base database
-----------------------------

``signoff run signoff/sync_top.toml -D variant=base -j 6`` ran on the routed
database before the ECO stage, in both modes and at every corner, with the
partition of run P5. Its groups as they reported:

.. code-block:: text

   PASS  lock, design, size, structure, crossings, antenna, placement, coverage, bench, parasitics, equiv,
         corners, power, grid, exceptions, constrained, sdc, gatesim, routing, ir, mutants, lvs, rtl
   FAIL  macros       15 of 16 items passed: nothing fails under the pending row sync_top:macros:lef/pss_search

The partition's abstract now matches its routed layout, so the row left from
run T7 was removed. The groups ``slack``, ``clocks``, ``electrical``,
``drc`` and ``levels`` had not reported when this record was written; the
DRC deck had run for over an hour. The run's own timing reports (one
corner a session, sign-off's extraction) give:

.. list-table::
   :header-rows: 1

   * - ``func``, corner
     - setup WNS (ns), failing of 16,197
     - hold WNS (ns), failing
     - worst setup path
   * - slow
     - -4.629, 207
     - -0.355, 13
     - ``u_trk_sss/magnitude_im[3]`` to ``u_trk_sss/square_im[20]``
   * - typical
     - -0.004, 1
     - -0.206, 12
     - the same
   * - fast
     - +2.149, 0
     - -0.139, 23
     -

Recovery and removal of the synchronized reset are met at every corner
(+0.329 ns recovery at slow). Every hold miss ends on a scan input of a
``cfg_regs`` stage register, launched by ``sss_reference``. At slow, 67 pins
are over the slew limit (worst 4.01 ns against 2.51 ns in the rotator of
``trk_sss``), 30 over the capacitance limit and 9 over the fanout of 8
(worst 28, a repair buffer in ``trk_cand``).

Netlist checks and flat timing
------------------------------

On the routed databases of T8 and P5, ``make netver-scan-top`` shifted every
one of the 20 chains (16 of 1,170 and four of 1,885 or 1,886 flops),
``make netver-latency`` found four stages on all 320 SRAM-to-partition paths,
and ``make netver-xprop-final`` saw no unknown on the control outputs in 604
cycles from reset. ``make flat-sta`` (flow's nominal SPEF of each level,
one mode and corner a session) gave:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup WNS (ns), failing
     - hold WNS (ns), failing
     - crossing paths at the partition ports, setup and hold (ns)
     - capture minus launch latency there (ns)
   * - ``func``, slow
     - -3.899, 124
     - -0.346, 16
     - 0.523, 0.753
     - -0.768 to 0.692
   * - ``func``, typical
     - -0.004, 1
     - -0.206, 12
     - 2.934, 0.411
     - -0.483 to 0.470
   * - ``func``, fast
     - 2.146, 0
     - -0.139, 14
     - 4.312, 0.226
     - -0.385 to 0.384
   * - ``shift``, each corner
     - 22.368 or more, 0
     - as in ``func``
     - 33.290 or more, 0.226 or more
     -

No endpoint is unconstrained and every net is annotated. The paths across
the partition ports meet setup and hold at every corner.

ECO stage
---------

``make sync_top-eco`` read sign-off's extraction of the base database
(setup -4.63 ns, hold -0.35 ns in its session, matching sign-off). Design
repair buffered 198 nets, setup repair sized 220 cells and reached -3.88 ns,
and hold repair added 255 delay cells, 565 cells in all. Routing only the
touched nets stopped with ``DRT-1231`` (no access point) on
``u_hfb_ctrl/g_bank[2].captured[57]/SCD``, an untouched flop. The stage now
routes every net again from the global routes. Routing took about 90 minutes on 8
threads, of which three routing passes after antenna repair (35, 1 and 1
nets), and ended with no violation.

The layout and timing groups of sign-off on the ECO variant (``--only
placement, macros, grid, routing, antenna, parasitics, corners, slack,
clocks, electrical, sdc, constrained, exceptions, lvs``) and their timing
reports give, against the base database:

.. list-table::
   :header-rows: 1

   * - figure, sign-off
     - base
     - after the ECO stage
   * - setup at slow, ``func``
     - -4.629 ns, 207 endpoints
     - -4.421 ns, 126 endpoints
   * - setup at typical
     - -0.004 ns, 1 endpoint
     - +0.123 ns
   * - hold at slow, typical, fast
     - -0.355, -0.206, -0.139 ns
     - +0.159, +0.108, +0.054 ns
   * - pins over slew, capacitance, fanout at slow
     - 67, 30, 9
     - 18, 18, 0
   * - register clock pins over 150 ps at typical
     - 1 (159 ps)
     - 1 (160.5 ps)
   * - flow's final report, setup WNS and TNS
     - -3.90, -71.85 ns
     - -3.71, -86.00 ns

The partial run ended ``SIGNOFF PARTIAL sync_top: 11 passed; open: slack,
clocks, electrical``, with LVS clean on the ECO variant. It also found a miss
that the base database did not have: reset recovery at slow is -1.364 ns on
98 of 1,816 endpoints (+0.329 ns before). The design repair had split the
fanout of the reset net's buffers with ``sg13g2_buf_1`` cells, sized against
the estimate of nets that were not routed yet, and after routing one of them
drives 328 fF in 1.48 ns:

.. code-block:: text

     6  347.9687  0.1016  0.2396   5.2897 ^ place26142/X (sg13g2_buf_16)
     4  327.7121  2.0637  1.4768   7.4052 ^ fanout36764/X (sg13g2_buf_1)
     8  213.8317  1.3480  1.5877   8.9929 ^ fanout36762/X (sg13g2_buf_1)

The ECO closes hold and most of the electrical misses. Setup at slow stays
short by the detour of the tracker's nets, which no repair on the routed
database can remove. The next ECO round has to keep the reset net out of the
design repair, or size its new buffers against the routed extraction.

An earlier trial of the same script on the database of run T7 (touched nets
only) went through to fill: setup -4.11 to -2.92 ns in its session, 610 hold
buffers, three routing passes for antenna repair. The script now repairs
antennas on the global routes before detailed routing.

Full sign-off of the ECO variant
--------------------------------

``signoff run signoff/sync_top.toml -j 4`` on the ECO variant (main at
``555b538`` with ``[decks] extra_rules = false`` added, so the kit's extra
rule sets are left out, as at a release of over 10,000 cells; the run prints
so). Output in ``build/signoff/sync_top-t8eco-full``:

.. code-block:: text

   SIGNOFF FAIL sync_top (not signed off): 25 passed; failed: rtl, drc, record;
   open: slack, clocks, electrical; not applicable: frozen, rebuilt, faults
   FAIL  drc   3 of 4 items passed, 2948 s
         fail rule/TV1.b: 3 of '5.21. TV1.b : Min. TopVia1 space: 0.42 um' at
         (5411.24, 940.96), (5411.24, 865.36), (5411.24, 903.16)
   FAIL  rtl   4 of 6 items passed, 3152 s
         fail registers: 225 of 7581 registers' next states differ from the RTL
         fail macros: 126 of 3290 macro inputs differ from the RTL
   ERROR record  runs/signoff.csv has no row for sync_top

The other 25 groups passed, LVS, routing, antenna, IR, grid, equiv, gatesim,
bench, coverage, mutants and levels among them. slack, clocks and electrical
are open on their pending rows with the figures above.

- DRC: the main deck finds only the three TopVia1 pairs already seen in the
  base run, where the SRAM grid's strap via and a core rail's stack meet under
  a TopMetal1 stripe that straddles the east edge of ``u_hfb_sram8``. The
  floorplan now removes the strap's via at such places
  (``flow/sync_top/post_pdn.tcl``, from run T10 on).
- rtl: the base database passed this group; the ECO variant does not.
  ``equiv``, which compares the final netlist with the synthesized one
  register by register and fails on any undecided point, passed on the same
  run. The group's ``points.txt`` lists 78 differing registers, 147 netlist
  registers and 126 SRAM and partition inputs that it could not pair, and 94
  RTL registers without a partner (26 in the base run): ``east_bc_last``
  and others that synthesis merged with a twin, whose partners the base run
  found. Not yet explained; the ECO changes sizes, buffers and pin order only
  (repair_design, repair_timing). An own netlist comparison of the base and
  ECO databases with Yosys (equiv_make, equiv_struct, equiv_simple) paired
  36,782 nets and proved all but 291, all of them cell input pins. The one
  looked at, ``u_trk_sss/_5316_`` (``sg13g2_xnor2_1``), has its A and B nets
  exchanged by the ECO, so pairing by pin name cannot prove such a point; that
  script is not committed, and the 291 points are not settled.
  The second ECO trial below passed this group, so the misses belong to the
  first ECO's netlist, which is no longer built.
- record: the top has no row in ``runs/signoff.csv`` yet; it gets one with
  ``--record`` on the run that is to stand.

Second ECO trial: the reset tree kept
-------------------------------------

The ECO's design repair had split the reset net's fanout with
``sg13g2_buf_1`` cells sized against no wire (328 fF on one of them), and
reset recovery went from +0.33 to -1.36 ns. ``flow/common/eco_repair.tcl``
now marks every net with an asynchronous reset load, the nets above it up to
the first driver that is not a buffer, and those buffers as do-not-touch for
the repairs, and clears the marks afterwards (``ECO_KEEP_RESET_TREE=1``, set by
``make sync_top-eco``). Run as variant ``eco2`` on 4 threads from the same
base database: "reset tree kept, 6043 nets and 313 buffers", 560 cells new or
changed, every net routed again from the guides, and the flow's final report
gave setup TNS -63.70 ns (first ECO: -86 ns), 14 slew and 9 capacitance
violations.

``signoff run signoff/sync_top.toml --only
slack,electrical,clocks,lvs,routing,antenna,equiv,rtl -D variant=eco2 -j 4``
then ran on it. Its ``rtl`` group passed every item (7 of 8, the eighth being
the pending row ``sync_top:rtl:*`` that matched nothing; 11 of 25,961 points
rest on 20,000 random cycles). The machine was shut down before the other
groups had reported, and the build folder was lost with it, so this trial's
slack, recovery, electrical, clock and LVS figures were not read. The rebuild
that followed (run T10) builds the ECO this way as the variant ``eco``.
