T17 and T18: the top with four sample registers, placed enable drivers and fitted estimates
==========================================================================================

T17 (``a15515f``, 8 threads, the partition rebuilt as P5 at 6 threads) is T16's
flow with three changes: banks 2 and 7 each have their own sample register
(W2), the drivers of clock-gate enables are moved beside their gates after
the tree (W3, as in the partition), and the final report adds its figures on
sign-off's extraction (W1). Synthesis to GDS took 1 hour 48 minutes, of which
detailed routing took 65 minutes.

Why T16's enables kept their slew
---------------------------------

T16 was rebuilt from ``4647327`` beside T17 (4 threads, lower priority) to
read its stages. At ``3_place`` every ``cfg_regs`` stage gate sat within
15 um of its enable driver (``_1530_``, ``sg13g2_nor3_1``, slew 0.19 ns). At
``4_cts`` the tree builder had moved the gates 300 to 600 um toward their
sinks, and the enables read 1.0 to 2.9 ns of slew. The global-route repair
then buffered only ``g_stage[4]``: the routes of the others lay on Metal5
(``_0004_``: 489 um of its 845 um of guides), whose estimate had half the
extracted capacitance (``runs/w1_correlation.rst``), so they read under the
20% margin there and reached sign-off at 3.48 ns. ``repair_design`` on the
same ``5_1_grt`` database with placement estimates buffered them all.

On T17, ``place_gate_enables.tcl`` moved 30 enable drivers after the tree,
and the stage enables read 0.43 to 0.45 ns at ``4_cts``. One moved driver
(``g_column[4]``'s) left a long wire on its input, which stays at 2.59 ns.

The select stage in T16
-----------------------

T16 rebuilt from ``4647327`` (4 threads) gave sign-off's worst setup path
again, -0.450 ns from ``u_hfb_ctrl/g_bank[7].select_lane[4]`` to
``replay_parts[13]``. Read stage by stage on sign-off's extraction at slow
(``scripts/path_stages.tcl``; place in um, delay in ns)::

   cell                      size        x       load    delay
   select_lane[4] (bank 7)   sdfrbpq_2   ~4645              0.363
   fanout27586               buf_1       4645.0  235 fF     0.957  (8 loads over 780 um)
   _3427_                    nand2_1     4642.1             0.216
   place23291                buf_1       4635.4   80 fF     0.518
   _3429_                    nand2_2     4372.8             0.394
   place22578                buf_2       4196.2  247 fF     0.658  (973 um west)
   place22577                buf_2       3223.2  210 fF     0.676  (809 um west)
   _3430_                    a221oi_1    2414.4             0.464  (the OR with bank 2's sample)
   place22280                buf_8       2439.8  299 fF     0.335  (972 um east)
   place22279                buf_2       3411.4  307 fF     0.848  (946 um east)
   _3435_                    nand4_1     4357.0             0.397
   hold32357                 dlygate4sd3 4359.4             0.753
   replay_parts[13]          sdfrbpq_1   ~4360   required 10.943, arrival 11.392

Launch and capture clocks arrive at 4.308 and 3.901 ns (11.134 - 7.233),
with 0.379 ns of reconvergence pessimism removed. The register takes banks 2
and 7, and the OR of the two lies beside bank 2, so bank 7's sample crosses
1.8 mm west and comes back 1.9 mm east to the register beside bank 7: two
long wires in one cycle on ``buf_2`` cells, which is also why the repair
could not buffer it further (each stretch already had one buffer per 800 to
970 um, and the stage had no slack left for the delay of more). With a
register of its own for each bank, T17 has no path in the select stage among
its worst.

T17 results
-----------

Flow, placement estimate after detailed placement +0.02 ns; after the tree
-0.21 ns (T16 rebuilt: -0.37 ns); global route -0.079 ns after repair. The
final report (ns)::

   wns max -0.23                                   (unscaled SPEF)
   final_signoff_rc: setup slow worst -0.2867 ns, 27 endpoints below 0
   final_signoff_rc: hold slow worst -0.0079 ns, 2 endpoints below 0
   final_signoff_rc: setup fast worst 2.1448 ns, 0 endpoints below 0
   final_signoff_rc: hold fast worst -0.0463 ns, 8 endpoints below 0
   final_signoff_rc: 10 slew pins and 4 capacitance pins over their limits

No worst path is in the select stage any more. The worst (sign-off's
extraction, ``scripts/path_stages.tcl``) runs from the candidate table SRAM
``u_trk_cand/u_table`` to ``read_q[31]``: the SRAM's clock arrives at
4.888 ns, 1.09 ns after ``read_q``'s (3.796 ns), through three clock-split
buffers, its access takes 5.715 ns, and ``A_DOUT[31]`` drives 88 fF (limit
64 fF) to a register 200 to 770 um away::

   u_trk_cand/u_table/u_macro/A_CLK              4.888
   u_trk_cand/u_table/u_macro/A_DOUT[31]  5.715 10.603
   u_trk_cand/read_q[31]$_DFF_P_/D               10.625   required 10.428, slack -0.197

``make netver-latency`` on T17: 4 register stages on all 320 SRAM-to-partition
paths.

Flat timing of T17 with P5 (``make flat-sta``, sign-off's extraction of
both)::

   func  slow   setup -0.2867 ns (28 endpoints)  hold -0.008   crossing setup +0.028 (peak_data into u_trk_cand)
   func  fast   setup +2.164                     hold -0.046 (7)
   shift fast   hold -0.130 ns (9, rst_n to u_reset_sync removal)

The partitions' reset recovery from ``u_reset_sync`` meets by 1.23 ns or more
(T16: -0.094 ns).

T17's ECO stage
---------------

``make sync_top-eco NUM_CORES=6`` (touched-net route): sign-off's extraction
took 91 s; the repair on it found setup -0.29, hold -0.05 at fast, 29 slew
and 50 capacitance violations (with its 20% margins), added 56 buffers in 78
nets, resized 6 cells and added 19 hold buffers: setup -0.28 ns (the
candidate table path, where ``makeBufferedNet`` failed), hold +0.02 ns.
82 cells were new or changed and 166 nets were routed again.

The stage's detailed routing of the touched nets reached no violation in six
iterations, and two antenna rounds followed; ``eco_repair.tcl`` ran about 38
minutes in all and the whole stage, extraction and final report included,
52 minutes (17:03 to 17:55), against more than 98 minutes unfinished for the
whole-top route on T16. Its final report on sign-off's extraction::

   final_signoff_rc: setup slow worst -0.5567 ns, 22 endpoints below 0
   final_signoff_rc: hold slow worst 0.0789 ns, 0 endpoints below 0
   final_signoff_rc: setup fast worst 2.1498 ns, 0 endpoints below 0
   final_signoff_rc: hold fast worst -0.0104 ns, 2 endpoints below 0
   final_signoff_rc: 8 slew pins and 7 capacitance pins over their limits

The repair read -0.28 ns before routing; the routed result is 0.27 ns worse,
and the antenna diodes of the touched route (``ANTENNA_149``, ``ANTENNA_150``)
and the partitions' pin diodes carry slews of 2.9 ns. The stage is therefore
not the top's final database, and it was not signed off. The cause of the
loss between the repair's reading and the routed result was not traced.

T18: fitted estimates
---------------------

T18 (``a14df74``, equal to ``d9edf16`` in every input of the top, 8 threads,
in a checkout of its own beside T17's ECO stage) is T17 with the top's
estimates fitted to T17's extraction (``flow/sync_top/rc_calibrated.tcl``)
and setup repaired to 0.1 ns at global route (``SETUP_SLACK_MARGIN``).
Synthesis to GDS took 1 hour 58 minutes, of which detailed routing took 84
minutes (19 iterations and two antenna rounds).

With the fitted estimates the placement repair found 115 slew and 150
capacitance violations (413 buffers), and the flow's setup reading moved
toward sign-off's at every step (ns)::

   step                              T17       T18
   after detailed placement          +0.02     -0.17
   after the tree and its repair     -0.21     +0.11
   global route, after repair        -0.079    +0.117   (T18: 186 buffers for 122 slew and
                                                          79 capacitance violations, 282 hold buffers)
   final, sign-off's extraction      -0.2867   -0.0494

T18's final report on sign-off's extraction::

   final_signoff_rc: setup slow worst -0.0494 ns, 1 endpoints below 0
   final_signoff_rc: hold slow worst 0.1592 ns, 0 endpoints below 0
   final_signoff_rc: setup fast worst 2.2139 ns, 0 endpoints below 0
   final_signoff_rc: hold fast worst 0.0385 ns, 0 endpoints below 0
   final_signoff_rc: 7 slew pins and 2 capacitance pins over their limits

The slew pins are SRAM data inputs of banks 2 and 7 (``A_DIN``, up to
0.670 ns against the macro's 0.595 ns) and the capacitance pins two SRAM
outputs (``A_DOUT``, up to 70 fF against 64 fF); no clock-gate enable is
among them.

Sign-off's timing and electrical groups on T18 (``signoff run
signoff/sync_top.toml --only parasitics,slack,electrical,clocks -j 8 -D
variant=base``, in T18's checkout; the other groups were not run)::

   PASS  parasitics   3 of 3 items passed
   OPEN  electrical   11 of 19 items passed
           fail slew/func/slow_1p08V_125C: 7 pins over; worst u_hfb_sram2/u_macro/A_DIN[25] 0.6705 ns (at most 0.5952)
           fail capacitance/func/slow_1p08V_125C: 2 pins over; worst u_hfb_sram3/u_macro/A_DOUT[30] 69.77 fF (at most 64)
           (slew also at typical and fast, 6 pins each; the same in shift)
   OPEN  slack        41 of 42 items passed
           fail setup/func/slow_1p08V_125C: -0.15523 ns (at least 0), scan_in[12] to u_search3/scan_in[0];
                1 of 16213 endpoints miss
   PASS  clocks       10 of 10 items passed
   figures: period_ns=7.233 setup_slack_ns=-0.15523 hold_slack_ns=0.038509

The one failing endpoint is a scan input fed through to a partition and timed
in ``func``: the port ``scan_in[12]`` drives 468 fF to its input buffer
(1.18 ns at the port with sign-off's driving cell), which the flow's report
did not show (-0.049 ns there, with no driving cell on the port). Every
register-to-register path meets at slow, and hold meets by 0.0385 ns at fast.
The SRAM pin limits are the macros' own (0.595 ns input slew, 64 fF output
load) on the data pins of banks 2, 3 and 7.

The full run followed in T18's checkout at ``975a297`` (``signoff run
signoff/sync_top.toml -j 8 -D variant=base``, 26 minutes; that checkout has
no lock folder beside it, so ``lock`` was not applicable there)::

   SIGNOFF FAIL sync_top (not signed off): 27 passed; failed: record; open: slack, electrical;
           not applicable: lock, frozen, rebuilt, faults
   FAIL  record       15 of 18 items passed
           fail cell_area_um2: 1.0219e+06, recorded as 1.0442e+06 (within 2.09e+04)
           fail setup_slack_ns: -0.15523, recorded as -0.4495 (within 0.145)
           fail wire_length_um: 5.2003e+06, recorded as 5.0431e+06 (within 1.01e+05)

DRC, LVS, equivalence, gate-level simulation, mutants, IR drop, routing,
antenna, crossings, clocks, SDC and exceptions pass. ``record`` fails
because ``runs/signoff.csv`` still holds T16's figures (release 1.0); T18 was
not recorded with ``--record``. ``slack`` and ``electrical`` are the pending
rows above.

Not run on T18: flat timing, the top's ECO stage and the top with the ECO
partition. T18 was built outside the main checkout, so the main build folder
still holds T17.
