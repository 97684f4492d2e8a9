G1: sign-off's and the flow's timing of T15 ECO
===============================================

Sign-off gives T15 after its ECO stage -0.719 ns of setup at slow in
``func``, and the flow's final report -0.127 ns, on the same path
(``u_hfb_ctrl/g_bank[2].select_lane[6]$_SDFF_PN0_`` to
``u_hfb_ctrl/replay_parts[8]$_DFF_P_``). The difference was traced in
OpenSTA (inside OpenROAD, one thread, about 25 s a session) on
``eco/6_final.odb`` with the slow Liberty of the cells, both SRAMs and the
partition, propagated clocks, and each pair of SDC and SPEF below.

.. list-table:: Worst setup slack of the path at slow (ns)
   :header-rows: 1

   * - SDC
     - SPEF
     - slack
   * - the flow's (``6_1_fill.sdc``)
     - the flow's ``6_final.spef``
     - -0.1268
   * - the flow's
     - sign-off's ``slow_1p08V_125C.spef``
     - -0.7194
   * - the flow's
     - the flow's SPEF with ``*C_UNIT 1.12 PF``
     - -0.7194
   * - sign-off's ``effective.sdc``
     - the flow's SPEF
     - -0.1268

Cause
-----

Both files come from the same OpenRCX extraction with the same rules (the
platform's ``rcx_patterns.rules`` is the kit's). Once the escaped net names
are written alike, they differ only in ``*DATE``, ``*DIVIDER`` and
``*C_UNIT``, which is ``1.12 PF`` in sign-off's slow file and ``1 PF`` in
the flow's. Every capacitance is therefore 12% higher at sign-off's slow
corner, and every resistance is equal. The flow's estimates take the 1.12
through ``set_layer_rc`` (``flow/common/ihp_signoff_rc.tcl``), but only
``estimate_parasitics`` reads those. The flow's final report extracts with
the rules file and reads the unscaled SPEF. Both SDCs hold the 5% derate and
0.22 ns of uncertainty.

.. list-table:: Parts of the 0.593 ns on the path (the flow's SPEF against sign-off's)
   :header-rows: 1

   * - part
     - slack (ns)
   * - cell delay from the higher load on each driver
     - -0.420
   * - cell delay from slower input slews
     - -0.111
   * - wire delay
     - -0.041
   * - setup time at ``replay_parts[8]/D`` from its slower slew
     - -0.016
   * - clock (launch +0.077, capture +0.070, pessimism removal +0.003)
     - -0.005

Without the derate the gap is 0.561 ns. The largest stages are
``fanout32756`` (0.124 ns, its load going from 284 to 316 fF), ``_3515_``,
``_3514_`` and ``place22138``.

Consequences
------------

- The flow's final report and ``make flat-sta`` with the flow's SPEF read
  slow-corner setup 12% of wire capacitance kinder than sign-off. Flat
  timing now reads sign-off's extraction of each level and the netlists
  that it wrote (``mk/flat_sta.mk``), as the clock report already did.
- The top's ECO stage repairs against sign-off's extraction, so it was not
  misled. The partition ECO's first repair uses estimates with the 1.12.

Flat timing with sign-off's extraction
--------------------------------------

``make flat-sta`` (``e27ae50``, 3 jobs) on T15 ECO and P5 with sign-off's
netlist and SPEF of each level at each corner, every net annotated:

.. list-table:: Flat timing of T15 ECO and P5 (ns)
   :header-rows: 1

   * - mode, corner
     - setup (failing endpoints)
     - hold (failing endpoints)
     - crossings setup, hold
     - with the flow's SPEF: setup, hold
   * - ``func`` slow
     - -0.719 (36)
     - +0.044
     - -0.223, +0.761
     - -0.127 (9), +0.056
   * - ``func`` typical
     - +1.512
     - +0.024
     - +2.838, +0.384
     - met, +0.024
   * - ``func`` fast
     - +2.180
     - +0.008
     - +4.375, +0.154
     - met, +0.005
   * - ``shift`` typical
     - +25.695
     - -0.037 (2)
     -
     - met, -0.037 (2)
   * - ``shift`` fast
     - +27.174
     - -0.109 (2)
     -
     - met, -0.074 (2)

``shift`` at slow meets (hold +0.044 ns, where the flow's SPEF gave -0.024).
The worst crossing at slow is new: ``u_search0/u_port/peak_valid`` to
``u_trk_cand/report_peak_word[1]`` misses setup by 0.223 ns flat, where the
top's sign-off, which reads the partition's view, found it met. The view was
written from the flow's SPEF with the kit's capacitance at every corner.
Since ``9328a9f`` ``write_views.tcl`` gives the slow and fast views
sign-off's capacitance unit of their corner (1.12 and 0.88 PF), and the
frozen partition's views were written again so. Its pin capacitance at
``peak_valid`` went from 12.9 to 14.2 fF at slow, and its clock-to-output
from 1.296 to 1.324 ns in the first table entry. The typical view is
unchanged. ``signoff run signoff/sync_top.toml --only slack`` on T15 ECO
with the new views then found 25 endpoints short at slow (23 before), the
crossing among them at -0.178 ns from ``u_search0``; the worst path and hold
(+0.048 ns) are unchanged.

Not done: the fast and typical corners, hold and the mode ``shift`` were not
compared. With ``eco/6_final.odb`` as the netlist, sign-off's SPEF leaves
1,246 drivers unannotated against 270 with the flow's (some clock nets under
``u_rpt_mux`` are written without the escape), none of them on this path;
flat timing reads sign-off's own netlist instead, which matches its SPEF.
