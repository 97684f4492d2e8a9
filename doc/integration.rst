Sandflat-SYNC integration
=========================

Sandflat-SYNC (``sync_top``) is the NR-NTN downlink sync searcher of the
repeater chip, built in IHP SG13G2 for one clock of 138.24 MHz. The top holds
ten 256 x 64 SRAMs of the half-frame buffer, the 256 x 48 candidate table and
four hardened copies of the search partition ``pss_search`` (``u_search0`` to
``u_search3``, west to east). The formats behind each port are in the
Sandflat-SYNC interface document, and the derivation of the sizes and margins
is in the specification.

The partition is described as signed off in run P5. Its outline, pins,
layers and keep-outs are fixed. The top's floorplan is that of run T15 (the
SRAM rows packed toward the core's ends around one central logic column),
which its later runs keep. Figures measured only on the earlier floorplan's
run T10 are marked T10: the top's IR drop, scan lengths and shift slack. The
clock figures are those of run C2 on T15 (``runs/c2_clock_report.rst``).

Deliverables
------------

``make handoff`` writes the hand-off into ``build/handoff/`` from the
databases that sign-off reads (the top's variant ``base``, the flow's own
result since run T16, and the partition's ``base``). Netlists, SPEF and constraints come from sign-off's own extraction
of each level (``signoff run ... --only parasitics``), so they match the
timing that sign-off reports. The target fails when a file of
``scripts/handoff/manifest.txt`` is missing, empty or not of its kind, and
writes ``SHA256SUMS`` beside the files when all are present.

.. list-table::
   :header-rows: 1

   * - folder
     - contents
   * - ``gds/``
     - ``sync_top.gds`` (the partitions and SRAMs merged in), ``pss_search.gds``
   * - ``lef/``
     - ``sync_top.lef`` and ``pss_search.lef``, the abstracts of the block and of the partition
   * - ``lib/``
     - ``sync_top_CORNER.lib`` and ``pss_search_CORNER.lib`` for the corners ``slow``, ``typ`` and ``fast``
   * - ``verilog/``
     - ``LEVEL.v`` and ``LEVEL.pg.v`` (with supply pins) for ``sync_top`` and ``pss_search``
   * - ``spef/``
     - ``LEVEL_CORNER.spef`` at ``slow_1p08V_125C``, ``typ_1p20V_25C`` and ``fast_1p32V_m40C``
   * - ``sdc/``
     - ``LEVEL_MODE_CORNER.sdc`` for the modes ``func`` and ``shift``, as sign-off read them

The top's views are written from its final database by
``make sync_top-handoff-views``, in one session for each view, so that chip
integration can place the block as a hard macro and time it hierarchically.
``sync_top.lef`` gives the 6,624.96 x 1,247.4 um outline, the 161 signal pins
and the supply pins, with every routing layer that the block uses marked as
an obstruction over its area. Each ``sync_top_CORNER.lib`` is a timing model
of the block in ``func`` from the flow's extraction at that corner's
capacitance, read with the SRAMs' and the partition's views of the same
corner. It holds the clock tree's insertion delay, and the clock port is
taken without a driving cell, so the integrator's own clock driver adds to
it. With ``HANDOFF_ECO=1`` the same views of the top with the ECO partition
come as ``sync_top_pss_eco.lef`` and ``sync_top_pss_eco_CORNER.lib``.

Each SDC is written out with its port budgets already referred to a register
clock pin near the mean arrival of that corner, so the files differ by corner
only in that pin. The committed sources are ``constraints/sync_top.sdc`` and
``constraints/pss_search.sdc``, which compute the pin in the session.

``make handoff HANDOFF_ECO=1`` adds the partition's ECO (variant ``eco``) as
``pss_search_eco`` files beside the frozen ones, and the top built with it
(variant ``pss_eco``, whose GDS holds the ECO partition) as
``sync_top_pss_eco`` files. It stops before copying anything when either
variant or its sign-off configuration is missing.

Partition outline and pins
--------------------------

``pss_search`` is a block of 1,615.68 x 680.40 um, placed in R0. Every signal
pin lies on the north edge on Metal4, 0.20 um wide and 0.72 um deep, in
the order of the data flow. The supply pins are the Metal5 straps (see Power).

.. list-table::
   :header-rows: 1

   * - pins
     - dir
     - width
     - x of the pins (um)
   * - ``rst_n``
     - in
     - 1
     - 36.38
   * - ``bc_valid``, ``bc_first``, ``bc_last``
     - in
     - 1 each
     - 65.18, 93.98, 122.78
   * - ``bc_data``
     - in
     - 8
     - 236.06 to 249.70
   * - ``seed_valid``
     - in
     - 1
     - 276.38
   * - ``seed_data``
     - in
     - 40
     - 474.14 to 549.22
   * - ``clk``
     - in
     - 1
     - 867.74
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - 894.62, 923.42
   * - ``scan_in``
     - in
     - 4
     - 944.54 to 950.50
   * - ``scan_out``
     - out
     - 4
     - 1,069.34 to 1,075.30
   * - ``peak_ready``
     - in
     - 1
     - 1,109.66
   * - ``peak_valid``
     - out
     - 1
     - 1,138.46
   * - ``peak_data``
     - out
     - 32
     - 1,422.62 to 1,482.34

Every input except ``peak_ready`` goes straight into a flop, and every output
comes straight from one. ``peak_ready`` only enables the load of the peak
output register.

Layers and keep-outs
--------------------

The partition routes its signals on Metal2 to Metal4 and uses Metal5 only for
its supply straps. Its abstract obstructs Metal1 to Metal5 over the whole
block, so the top must not route any signal over a partition. TopMetal1 and
TopMetal2 carry the top's power grid over the whole die, partitions included.

.. list-table::
   :header-rows: 1

   * - layer
     - inside ``pss_search``
     - top, outside the partitions
     - top, over a partition
   * - Metal1
     - cell rails
     - cell rails
     - not used
   * - Metal2 to Metal4
     - signals, Metal4 straps and pins
     - signals
     - not used
   * - Metal5
     - supply straps and pins
     - signals, SRAM supply straps
     - not used
   * - TopMetal1, TopMetal2
     - not used
     - power grid and ring
     - power grid, with vias down to the partition's Metal5 straps

The floorplan below is that of run T15 (``flow/floorplan``), which every
later top run keeps. The partitions stand in one row along the south edge of
the top's core (y = 18.90 um), with 39.84 um channels between ``u_search0``
and ``u_search1`` and between ``u_search2`` and ``u_search3``, and a 46.56 um
centre channel between ``u_search1`` and ``u_search2`` that carries the wires
of the top's south pins. These channels are soft placement blockages, which
only the top's repair buffers may use.

The ten 256 x 64 SRAMs of the half-frame buffer stand in two rows packed
toward the core's ends: row A along the north edge (three at each end, R0,
pins south), row B above the two outer partitions (two at each end, MX, pins
north toward the memory channel above it). The 256 x 48 candidate table
stands in row A beside the ingest gap (x = 2,421.20 to 3,586.64 um), which
leads from the north pins into the core. Between row B's groups the centre of
the die is one logic column (x = 1,616.72 to 5,007.92 um, y = 699.30 to
1,109.72 um) that joins the memory channels under row A at both ends and the
ingest gap, and no SRAM row cuts it. The strips under row B's groups
(y = 699.30 to 759.78 um) are kept free of cells as wire channels. Every SRAM
has a hard halo of 10 um.

.. list-table:: Partition origins, run T15
   :header-rows: 1

   * - instance
     - x (um)
   * - ``u_search0``
     - 17.76
   * - ``u_search1``
     - 1,673.28
   * - ``u_search2``
     - 3,335.52
   * - ``u_search3``
     - 4,991.04

Top outline and pins
--------------------

The die is 6,624.96 x 1,247.40 um (8.264 mm2), which is also the bound on the
die area fixed at RTL freeze. The signal pins are 0.20 x 1.00 um, alternately
on Metal2 and Metal4 at 0.48 um steps (0.96 um on each layer). The supply
pins ``VDD`` and ``VSS`` are the TopMetal2 stripes.

.. list-table:: Top pins, run T15, west to east
   :header-rows: 1

   * - edge
     - pins
     - x (um)
   * - north
     - ``corr_data[47:0]``, ``corr_valid``, ``clk``, ``rst_n``, ``fe_valid``, ``fe_data[31:0]``, ``fe_ready``
     - 2,984.16 to 3,024.48
   * - south
     - ``rpt_valid``, ``rpt_data[31:0]``, ``rpt_ready``, ``scan_en``, ``test_mode``, ``scan_in[19:0]``, ``scan_out[19:0]``
     - 3,294.24 to 3,330.24

Power
-----

The 3% static IR drop allowed from the chip's supply to any cell is split
into 1.5% in the top, from its TopMetal2 pins to every cell, SRAM and
partition pin, and 1.5% inside a partition, from its Metal5 pins. The drops
of the two levels add.

.. list-table::
   :header-rows: 1

   * - level
     - grid
     - supply pins
   * - ``pss_search``
     - Metal1 rails (0.44 um), vertical Metal4 straps of 1.0 um every 25.2 um, horizontal Metal5 straps of 2.0 um every 30.24 um (offset 7.56 um)
     - the Metal5 straps, ``VDD`` (22) and ``VSS`` (23)
   * - ``sync_top``
     - Metal1 rails, TopMetal1 stripes of 4.0 um every 45.6 um, TopMetal2 stripes of 4.0 um every 48.0 um, a TopMetal1 and TopMetal2 ring of 5.0 um; Metal5 straps of 2.0 um every 12.6 um over each SRAM's Metal4 pins (``VDD!``, ``VDDARRAY!``, ``VSS!``)
     - the TopMetal2 stripes

The top reaches each partition's Metal5 straps with vias from the TopMetal1
stripes that cross them, so the partition is fed along the length of every
strap.

.. list-table:: Static IR drop
   :header-rows: 1

   * - level
     - limit
     - measured
     - run
   * - ``pss_search``
     - 1.5%
     - 0.056% on ``VSS`` (0.669 mV), 0.051% on ``VDD`` (0.616 mV), at the workload's 46.2 mW
     - P5
   * - ``sync_top``
     - 1.5%
     - 0.172% (2.07 mV), ideal supplies at the pins, each partition counted at 46.19 mW, 250.05 mW in all
     - T10 ECO

Clock
-----

The only clock is ``clk``, at 138.24 MHz (7.233 ns) in the mode ``func`` and
25 MHz (40 ns) in the mode ``shift``. The four partition ``clk`` pins are sinks of
the top's tree, and each of the eleven SRAM clock pins hangs on a leaf of the
top's register tree. Each partition has a tree
of its own, and the top reaches its ``clk`` pin early by about that tree's
latency, taken from the partition's timing view (``min_clock_tree_path`` and
``max_clock_tree_path`` on ``clk``), so that the partitions' registers are
clocked with the top's.

The figures below, from before the SRAM clock pins moved to the register
tree, are the insertion delay from the ``clk`` port to each pin at the rising
edge, with sign-off's extraction of each level and no on-chip
variation derate (``make clock-report``, run C2 on T15 after its ECO stage,
with the partition of run P5 rebuilt at ``cab0bdf``). Skew is the latest
arrival less the earliest. Run C1 measured the earlier floorplan (T10 ECO) and
is kept in ``runs/c1_clock_report.rst``.

.. list-table:: Top registers and SRAM clock pins (ns, run C2)
   :header-rows: 1

   * - corner
     - top registers (7,543): min, median, max
     - skew
     - SRAM clock pins (11): min, median, max
     - skew
   * - slow
     - 3.887, 4.289, 4.860
     - 0.973
     - 4.181, 4.583, 5.051
     - 0.870
   * - typical
     - 2.513, 2.736, 3.080
     - 0.567
     - 2.675, 2.884, 3.164
     - 0.489
   * - fast
     - 1.742, 1.897, 2.104
     - 0.362
     - 1.858, 1.977, 2.155
     - 0.297

The offset that the top gives a partition is the median of the top's
registers less the arrival at the partition's ``clk`` pin. The partition's
own tree latency is measured in the partition alone, from its ``clk`` port
to its 4,680 registers, and read from its view.

.. list-table:: Partition clock pins (ns, run C2)
   :header-rows: 1

   * - corner
     - arrival at ``clk``, ``u_search0`` to ``u_search3``
     - offset given
     - view, min to max
     - own tree: min, median, max (skew)
   * - slow
     - 2.124, 2.061, 1.993, 2.000
     - 2.165, 2.227, 2.296, 2.289
     - 1.395 to 1.965
     - 1.428, 1.788, 2.054 (0.625)
   * - typical
     - 1.361, 1.328, 1.298, 1.290
     - 1.375, 1.408, 1.438, 1.446
     - 0.901 to 1.261
     - 0.896, 1.127, 1.270 (0.374)
   * - fast
     - 0.934, 0.915, 0.894, 0.888
     - 0.963, 0.982, 1.002, 1.009
     - 0.617 to 0.852
     - 0.601, 0.763, 0.827 (0.226)

On T15 the offsets exceed the view's maximum path by 0.20 to 0.33 ns at slow
(0.11 to 0.19 ns at typical, 0.11 to 0.16 ns at fast), and the own tree's
median by 0.38 to 0.51 ns at slow. Timed flat (the top's netlist with the four
partitions' netlists and each level's SPEF), each partition's registers
therefore reach their median before the top's:

.. list-table:: Partition registers timed flat, median less the top registers' median (ns, run C2)
   :header-rows: 1

   * - corner
     - ``u_search0``
     - ``u_search1``
     - ``u_search2``
     - ``u_search3``
   * - slow
     - -0.333
     - -0.395
     - -0.464
     - -0.462
   * - typical
     - -0.229
     - -0.261
     - -0.291
     - -0.300
   * - fast
     - -0.193
     - -0.212
     - -0.233
     - -0.236

At slow the partitions' registers span 3.465 to 4.221 ns flat, against 3.887
to 4.860 ns for the top's: the earliest partition registers come 0.42 ns
before the earliest top register, and the latest registers of the design are
top registers. Port budgets at both levels count from the mean clock arrival of
the level's registers, so the top's spread is what its port paths see; the
partition port crossings timed flat on T15 ECO meet setup by 0.313 ns and
hold by 0.211 ns (``make flat-sta``).

Reset
-----

``rst_n`` is active low. It is asserted asynchronously and released through
the two-stage synchronizer ``reset_sync`` at the top, so the logic leaves reset
on the second rising edge of ``clk`` after ``rst_n`` rises. The partitions
take the synchronized reset at their ``rst_n`` pins, where it reaches about
800 asynchronous resets. With ``test_mode`` high the synchronizer is
bypassed and ``rst_n`` drives every flop directly. In ``func`` the path from
``rst_n`` is bounded to one period, and the synchronized reset tree met
recovery by 0.436 ns at slow in sign-off (T10 ECO).

A reset clears the configuration, empties the half-frame buffer and takes the
correction in force as zero. The candidate table is cleared in the 256 cycles
after the reset ends, while ``peak_ready`` is low at every partition. The
clock gates of the configuration registers and of the partitions' lane flags
are open while the reset is asserted, so those registers leave reset with
their reset values even when ``rst_n`` was low from power-up.

.. list-table:: Ports during and after reset
   :header-rows: 1

   * - port
     - in reset
     - after the synchronized release
   * - ``fe_ready``
     - low
     - rises in the first cycle after the release
   * - ``corr_valid``, ``corr_data``
     - low, zero
     - low until the first confirmed candidate, which needs all five configuration groups
   * - ``rpt_valid``
     - low
     - low until the first report (a readback, or the status report of the first half-frame)
   * - ``rpt_data``
     - zero
     - undefined while ``rpt_valid`` is low
   * - ``scan_out``
     - the last flop of each chain
     - no function outside ``shift``
   * - partition ``bc_valid``, ``bc_first``, ``bc_last``, ``seed_valid``
     - low (top flops with reset)
     - low until the first round
   * - partition ``bc_data``, ``seed_data``
     - not reset, qualified by their valid
     -
   * - partition ``peak_ready``
     - low
     - low for the 256 cycles of the table clear
   * - partition ``peak_valid``, ``peak_data``
     - low, zero
     - low until a round's peaks are sent

Scan
----

Every flop is a scan flop, and ``scan_en`` is the test enable of every clock
gate. The top's 20 scan ports carry each partition's four chains and four
chains of the top's own flops.

.. list-table::
   :header-rows: 1

   * - chains
     - ports
     - flops a chain
   * - ``u_search0`` to ``u_search3``, four each
     - ``scan_in`` and ``scan_out`` bits 4k to 4k+3 for partition k, through the partition's ``scan_in[3:0]`` and ``scan_out[3:0]``
     - 1,170
   * - the top's own
     - bits 16 to 19, on the south edge
     - 1,885 or 1,886 (T10 ECO)

A load takes the longest chain's 1,886 cycles, 75.4 us at 25 MHz. Every chain
shifted in the netlist check of run T10 ECO and P5 (``make netver-scan``).
Sign-off times two modes:

.. list-table::
   :header-rows: 1

   * - mode
     - ``clk``
     - ``scan_en``
     - ``test_mode``
     - port budgets
   * - ``func``
     - 7.233 ns
     - 0
     - 0
     - see below
   * - ``shift``
     - 40 ns
     - 1
     - 1
     - 10 ns on every top input and output

In ``shift`` the top met setup by 22.18 ns or more and hold as in ``func``
(T10 ECO).

Port budgets
------------

Every budget counts from the mean clock arrival at the level's registers, with
a 5% derate on cells and nets, 0.22 ns of setup and 0.05 ns of hold
uncertainty. Minimum delays are zero on every port. Inputs are driven by
``sg13g2_buf_2`` and outputs load 10 fF.

.. list-table:: ``sync_top`` in ``func``, delay outside the block (ns)
   :header-rows: 1

   * - ports
     - input
     - output
   * - ``fe_valid``, ``fe_data``, ``fe_ready``
     - 2.9
     - 2.9
   * - ``corr_valid``, ``corr_data``
     -
     - 3.3
   * - ``rpt_ready``, ``rpt_valid``, ``rpt_data``
     - 3.6
     - 3.6
   * - ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in``
     - 2.9
     -
   * - ``scan_out``
     -
     - 3.6

The partition's budgets hold at the nearest and the farthest copy alike. The
top gets the share of the period given below, and the partition the rest
less the setup uncertainty.

.. list-table:: ``pss_search``, both modes
   :header-rows: 1

   * - pins
     - outside (top)
     - inside (partition)
   * - every input and output except the two below
     - 70% (5.063 ns at 7.233 ns)
     - 1.95 ns to or from the pin flop
   * - ``peak_ready``
     - 60% (4.340 ns)
     - 2.67 ns to the load enable of the peak register
   * - ``rst_n``
     - 50% (3.617 ns)
     - 3.40 ns to the asynchronous resets

Timed flat on run T17 with P5 (``make flat-sta``, sign-off's extraction of
both levels), the paths across the partition pins meet setup by 0.028 ns at
slow (``u_search0``'s ``peak_data`` into ``u_trk_cand``) and hold by
0.173 ns at fast, and the partitions' reset recovery from ``u_reset_sync``
meets by 1.23 ns or more. Release 1.0 (T16) missed that recovery at
``u_search2`` by 0.094 ns. Read flat, the port budgets count from the mean
clock arrival over every register, the partitions' included, which lies
0.24 ns before the top's own mean at fast, so a top port's hold check reads
that much worse flat than in the top's sign-off (T17: ``shift`` hold at fast
-0.130 ns from ``rst_n`` to ``u_reset_sync``, not met).

ECO of the partition
--------------------

The partition's non-coherent energy sum (``energy_comb``, 18 bits) saturates
at its largest value instead of wrapping. The change is made as an ECO on the
signed-off partition (``make pss_search-eco``, variant ``eco``; plan,
Saturating-sum ECO). The patch's cells are placed into free sites with every
frozen cell locked, the changed paths are repaired from placement estimates
with 0.45 ns of extra setup margin at the registers they reach, and only
the nets that the patch and the repair touched are routed again; every other
wire of the frozen partition is kept (since run E13; up to E12 the whole
block was routed again, which lengthened frozen wires on the changed
paths).

For the integrator the ECO changes only the partition's Liberty views and
GDS. The outline, the 100 pins and the LEF stay exactly as frozen. While the
ECO routes, no wire may leave the frozen abstract's obstruction: ``make
pss_search-eco-views`` checks that the ECO's own abstract lies inside the
frozen one (in E13 its bounding box equals the frozen one) and then delivers
the frozen LEF. Every clock-tree cell keeps its master
and place.

.. list-table:: ECO partition, runs E11 to E13 (``runs/e2_partition_eco.rst``)
   :header-rows: 1

   * - figure
     - frozen (P5)
     - E11
     - E12 (in release 1.0)
     - E13 (touched nets only)
   * - cells added, resized, moved
     -
     - 466, 142, 129
     - 478, 121, 114
     - 370, 121, 114
   * - frozen cells in place
     -
     - 99.73%
     - 99.76%
     - 99.76%
   * - cell density near the patch
     - 64.6% (E12's span: 64.2%)
     - 65.2%
     - 64.8%
     - 72.7% over E13's narrower span (71.0% frozen)
   * - setup at slow, sign-off
     - +0.0995 ns
     - -0.170 ns on 8 endpoints
     - -0.235 ns on 45 endpoints (frozen adder wires lengthened by the route)
     - -0.155 ns on 65 endpoints (the patch's own paths)
   * - hold at fast, sign-off
     - +0.0081 ns
     - +0.012 ns
     - +0.017 ns
     - +0.0089 ns
   * - capacitance
     - met
     - ``first_j`` 327.8 fF (300 fF limit)
     - met
     - met

The top with the ECO partition (``make sync_top-pss-eco``, variant
``pss_eco``) reads the routed top with the frozen partition's views and then
with the ECO's, and repairs only setup slack that the ECO loses on paths
through the partitions' pins. With E12 it lost none, so no cell of the top
changed (run T16, built from the top's base variant; ``runs/t16_top_rebuild.rst``;
the same with E13's views):
the ECO needs nothing from the top but the new Liberty and GDS. Its sign-off fails on the top's own setup, hold and slew misses, on
one capacitance pin that E12's views add (``place25969``, 616.7 fF against
600 fF, not repaired by this stage; E13's views add none), and because the
ECO partition's own run fails; LVS, DRC and the frozen checks pass.

Open items
----------

- Release 1.0 (``f1e89d0``, ``runs/r1_release.rst``): the partition gives
  SIGNOFF PASS; the top (T16, the flow's base variant) fails on setup at slow
  by 0.4495 ns on 6 of 16,197 endpoints (bank capture to the replay
  multiplexer in ``u_hfb_ctrl``), on hold at fast by 0.0017 ns on one
  endpoint (``u_cfg_regs``), on 30 slew pins (clock-gate enables in
  ``cfg_regs``) and 2 capacitance pins; the ECO partition fails on setup
  (E12, -0.235 ns on 45 endpoints) and the top with it on the top's items and
  on ``levels``. Flat timing of the release misses ``func`` slow setup by
  0.450 ns, the partitions' reset-recovery crossing by 0.094 ns (0.105 ns
  with the ECO) and ``shift`` hold at fast by 0.060 ns on the reset
  synchronizer's removal from ``rst_n``.
- The top's sign-off of T15 after its ECO stage was SIGNOFF OPEN with
  -0.719 ns on 23 endpoints, one slew pin and three and one capacitance pins
  (``runs/t13_centre_column.rst``); T16's ECO stage did not finish.
- Flat timing of T15 ECO with P5 (sign-off's extraction of each level, run
  G1) misses setup at slow in ``func`` by 0.719 ns on 36 endpoints, the
  ``peak_valid`` crossing by 0.223 ns, and hold in ``shift`` by up to
  0.109 ns at fast on 2 endpoints (removal of the reset synchronizer from
  ``rst_n``).
- The static IR drop and shift slack of the top are those of T10, the
  earlier floorplan.
- The partition's timing views come from the flow's extraction scaled to
  sign-off's capacitance unit of each corner, not from sign-off's own
  extraction, and the clock figures of runs C1 and C2 were taken without
  derates.
- The partition ECO misses setup at slow: E12 (in release 1.0) by 0.235 ns,
  E13 (only the touched nets routed, now the default) by 0.155 ns. With
  E13's views the top adds no capacitance pin, and its sign-off and flat
  timing fail only on the top's own misses (flat ``func`` slow -0.450 ns on
  209 endpoints, ``shift`` fast hold -0.057 ns).
