P5: partition routed to GDS and through sign-off
==========================================

The partition was built from synthesis to GDS with the RTL of ``9552aa4``
(unchanged for the partition up to ``8123985``) and the partition flow of
``d737b91``, on 6 threads, with ``make pss_search-final`` and then
``make pss_search-views``.

Cause of the P3 and P4 misses
-----------------------------

In run P3 the repair at global route had reached +0.008 ns. Legalising its 76
buffers then moved cells by up to 51 um, because ``energy_comb`` had almost no
free sites left after the tree, and the incremental global route sent the
moved cells' nets round the crowded Metal3 of that block. The three-pin net of
``u_energy/_11788_`` (``sg13g2_nand3_1``, 230 um between its pins) came out
with about 1,000 um of guides and 0.13 pF, and the gate took 1.50 ns. A full
global route of the same database read -0.50 ns instead of -1.11 ns, so the
loss came from the reroutes after the repair and not from the logic.

The tree builder had used ``sg13g2_buf_16`` throughout: 1,243 of them, 56,400
um2 or 8.6% of the cell area. The 25 um bins of ``energy_comb`` went from 70%
full after placement to 79% after the tree. The tree is now built from
``sg13g2_buf_4`` and ``sg13g2_buf_8`` (29,300 um2, 74% in those bins), the
post-tree repair aims 0.6 ns above zero and the repair at global route
0.2 ns above zero.

Two more misses appeared on the way. The RTL of ``9552aa4`` feeds ``rst_n``
into the enable of the lane flags' clock gate in ``pss_ref``. The tree
builder moved that gate about 670 um toward its sinks and left its enable's
NAND behind, so the gating check missed by 0.24 ns after the tree. The flow
now moves each cell that drives nothing but a clock gate's enable beside its
gate before the post-tree repair (``flow/common/place_gate_enables.tcl``, 25
cells).

The first routed database (trial E below) met setup by 0.21 ns in the flow's
own extraction but missed by 0.127 ns in sign-off, and its port skew was
0.319 ns against 0.3 ns. Sign-off takes 1.12 and 0.88 times the capacitance
at the slow and fast corners and 20 ohm for each cut of Via1 to Via4, where
the platform's estimates use 2 ohm. The flow's estimates now use the same
figures (``flow/common/ihp_signoff_rc.tcl``), which made the path that failed
read 0.36 ns worse at global route. The lane registers behind the same gate
were clocked about 0.3 ns before the mean. Each port register that the slow
corner clocks more than 0.2 ns early now gets a clock buffer of its own after
the tree (``flow/common/port_register_skew.tcl``, 79 buffers).

.. list-table:: Setup at the slow corner in ``func``, flow's estimates
   :header-rows: 1

   * - trial
     - change
     - after the tree
     - global route, before its repair
     - global route, end
     - TNS at global route
   * - P3
     -
     - 0.00 ns
     - -1.52 ns
     - -1.11 ns
     - -81.88 ns
   * - A
     - post-tree repair aims 0.6 ns above zero
     - +0.29 ns
     - -1.68 ns
     - -1.24 ns
     - -74.28 ns
   * - B
     - tree of ``sg13g2_buf_4`` and ``sg13g2_buf_8``
     - +0.54 ns
     - -0.58 ns
     - -0.16 ns
     - -1.77 ns
   * - C
     - repair at global route aims 0.2 ns above zero
     - +0.54 ns
     - -0.58 ns
     - -0.01 ns
     - -0.01 ns
   * - D
     - RTL of ``9552aa4``
     - -0.24 ns
     - -0.52 ns
     - -0.15 ns
     - -0.15 ns
   * - E
     - enable drivers beside their clock gates
     - +0.27 ns
     - -0.53 ns
     - -0.02 ns
     - -0.02 ns
   * - F
     - sign-off's RC in the estimates, port register skew
     - +0.29 ns
     - -0.36 ns
     - +0.06 ns
     - 0.00 ns

Trials A to C reuse the placement of the RTL before ``9552aa4``, D and E share
one placement, and F was placed again with the new RC. Trials E and F were
routed. Figures of F come from the sign-off RC, the others from the
platform's.

Final run
---------

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - figures
   * - synthesis
     - 1 min
     - 36,962 cells without ABC's buffers and ties, 4,680 flops, 28 clock gates
   * - floorplan
     - 1 min
     - 555,439 um2 after the scan swap, 51%
   * - placement
     - 14 min
     - setup +0.38 ns with ideal clocks, 656,074 um2, 61%
   * - clock tree and its repair
     - 4 min
     - setup +0.29 ns, hold +0.05 ns, 688,942 um2, 64%
   * - global route
     - 15 min
     - no overflow (Metal2 73.5%, Metal3 60.9%, Metal4 25.7%), setup +0.06 ns, no hold violation, 221 diodes, no antenna violation
   * - detailed route
     - 80 min
     - 0 violations, two rounds of antenna repair (37 diodes), no antenna violation
   * - fill, final report and GDS
     - 4 min
     - setup +0.42 ns and hold +0.01 ns in the flow's extraction, 696,613 um2, 64%

Placement, the tree and global route ran while another sign-off run shared
the machine. The views were written from ``6_final`` in 1.5 minutes, one corner
a session, from the flow's SDC, which leaves the clock port undriven.

The database holds 47,349 cells besides fill: 4,680 flops, 28 clock gates,
1,202 tree buffers, 79 port skew buffers, 135 hold buffers, 258 diodes and
3,903 tie cells.

Sign-off
--------

The full run with ``--record`` (``signoff run signoff/pss_search.toml -j 6
--record``, both modes, every corner) passed every check that had something
to judge. It failed only ``record``, because the pending row that had waited
for that record still stood. The row was then removed and the figures of
``runs/signoff.csv`` committed.

.. code-block:: text

   PASS  slack        setup/func/slow_1p08V_125C: 0.099537 ns, u_lanes/ended[0]$_DFF_PN0_/Q to u_lanes/segment_re[7]$_DFF_P_/D
                      hold/func/fast_1p32V_m40C: 0.0081 ns, u_energy/gen_file[17].entry[40]$_DFF_P_/Q
                      to u_lanes/gen_pss[0].gen_lane[15].value_re[0]$_DFF_P_/SCD
   PASS  clocks       port_skew/func/slow_1p08V_125C/clk: 0.21728 ns (at most 0.3); slew 94.439 ps at typical
   PASS  electrical   capacitance/func/slow_1p08V_125C: 0 pins over; worst u_lanes/_35838_/Y 275.9 fF (at most 300)
   PASS  ir           drop/VSS: 0.05575 % (at most 1.5), 0.669 mV; drop/VDD: 0.051333 %, 0.616 mV
   PASS  drc          ran 862 KLayout rules, 0 violations (3,417 s)
   PASS  lvs          0 opens, 0 shorts
   PASS  mutants      26 of 30 caught (86.7%, at least 85); control 15 of 20 (75%, at least 70)
   PASS  gatesim      every test passes from seed1, seed2, seed3 and all ones
   FAIL  record       nothing fails under the pending row pss_search:record: remove the row

A second full run on the same database and ``8d323cf``, with the row
removed, gave ``SIGNOFF PASS pss_search: 28 passed; not applicable: frozen,
macros, rebuilt, levels, goals, faults`` in 80 minutes on 5 jobs, ``drc``
taking 4,806 s of it.

The static drop was taken at the workload's 46.2 mW from the Metal5 supply
pins. The mutant check left nine survivors, four among all mutants and five
among the control mutants. A later bench change (``939c5a3``, the table run
on PSS 0 with echoes) catches two of the control survivors, and the README
lists the seven that remain with the reason each changes nothing at the
top's ports. Density was not checked by
``drc``. The timing views come from the flow's nominal extraction, not from
sign-off's. Hold at the fast corner has 8 ps left with a flow margin of
0.05 ns.

Rebuilt on a new machine
------------------------

The build folder was lost with a machine, and ``make pss_search-final
pss_search-views`` rebuilt the partition from the committed files at
``555b538`` (its flow unchanged since P5) on 6 threads with the machine
otherwise idle, in 37 minutes (detailed route 27). It gave the same database
figures as P5: 47,349 cells, 696,613 um2, 258 diodes, 0 routing violations,
setup +0.42 ns and TNS 0 in the flow's final report. Sign-off was not run
again on it.

Rebuilt again, and signed off
-----------------------------

In the next session the build was lost once more, and ``make all`` at
``6baa1f1`` rebuilt the partition with the same figures (47,349 cells,
696,613 um2, setup +0.42 ns in the flow). ``signoff run
signoff/pss_search.toml -j 8`` on that GDS (21 minutes) gave SIGNOFF
PASS: 28 passed (frozen, macros, rebuilt, levels, goals and faults not
applicable), setup +0.0995 ns at slow, hold +0.0081 ns at fast, 862 DRC rules
with no marker, LVS clean, IR passed, and its ``record`` group within 2% of
the row in ``runs/signoff.csv``. That run is what the top's ``lvs`` and
``levels`` groups read.
