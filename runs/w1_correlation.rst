W1: the flow's timing against sign-off's
========================================

Sign-off extracts the routed layout once with the kit's rules and reads it at
slow with ``*C_UNIT 1.12 PF`` and at fast with ``0.88 PF``. The flow's estimates
(``flow/common/ihp_signoff_rc.tcl``) apply the same factors to the kit's
nominal layer figures, and its final report read the unscaled SPEF, 12% light
at slow (run G1).

Final report
------------

Both levels' final reports now also time the flow's SPEF with each corner's
capacitance unit (``flow/common/final_signoff_rc.tcl``, hook
``POST_FINAL_REPORT_TCL``, report ``6_signoff_rc.rpt``). The hook runs after
the final database is written. Fed a SPEF whose unit line is ``*C_UNIT 1 FF``
it stops with ``final_signoff_rc: ... has no line '*C_UNIT 1 PF'``. The top's
ECO stage already repairs on sign-off's extraction (``ECO_SPEF``). The
partition's ECO still repairs on placement estimates (W7).

T17 (``a15515f``), the top's final report::

   wns max -0.23                          (ORFS, unscaled SPEF)
   final_signoff_rc: setup slow worst -0.2867 ns, 27 endpoints below 0
   final_signoff_rc: hold slow worst -0.0079 ns, 2 endpoints below 0
   final_signoff_rc: setup fast worst 2.1448 ns, 0 endpoints below 0
   final_signoff_rc: hold fast worst -0.0463 ns, 8 endpoints below 0
   final_signoff_rc: 10 slew pins and 4 capacitance pins over their limits

Calibration
-----------

``scripts/rc_calibrate.py`` reads a routed level (``5_1_grt.odb`` for the
estimate's guides, ``6_final.odb`` and ``6_final.spef``) and fits, over every
signal net with a load, the extracted wire capacitance and resistance to the
routed length on each layer (least squares, non-negative). The estimate's own
lengths are rebuilt from the guides as the router's estimate draws them (gcell
steps and pin stubs). The ``direct`` method fits the extraction to those
estimated lengths, so detours and stubs are folded into each layer's figure.
It then times the worst 100 endpoints at slow (setup) and fast (hold) with the
extraction, with the current estimate and with the fitted one.
``make sync_top-rc-calibrate`` writes the fit to
``flow/sync_top/rc_calibrated.tcl``, which the top's flow reads from run T18
on. The partition, which is frozen, keeps the kit's figures.

Capacitance fitted on T17 (pF/um at 1 PF; 54,968 nets, routed fit R^2 0.964):

.. list-table::
   :header-rows: 1

   * - layer
     - kit (current)
     - routed fit
     - detour (routed / estimated)
     - direct fit (used)
   * - Metal2
     - 1.691e-4
     - 1.545e-4
     - 0.658
     - 1.355e-4
   * - Metal3
     - 1.828e-4
     - 1.740e-4
     - 1.009
     - 1.721e-4
   * - Metal4
     - 1.665e-4
     - 1.532e-4
     - 1.230
     - 1.498e-4
   * - Metal5
     - 0.857e-4
     - 2.031e-4
     - 0.994
     - 2.033e-4

Metal5 holds 2.4 times the kit's capacitance in the extraction (it runs under
the TopMetal1 straps), and the extraction's wire resistance is 0.44 ohm/um on
every layer where the kit gives 0.63 to 2.5. The current estimate reads nets
of 300 um to 1 mm at 0.74 and nets over 1 mm at 0.57 of their extracted wire
capacitance; the fit reads them at 1.007 and 0.995.

Correlation
-----------

Slack in ns; a difference is the estimate's slack less the extraction's, over
the extraction's worst 100 endpoints.

.. list-table::
   :header-rows: 1

   * - level, check
     - extraction worst
     - current estimate worst
     - current, mean difference (bias)
     - calibrated worst
     - calibrated, mean difference (bias)
   * - T17, setup at slow
     - -0.2867
     - -0.0785
     - +0.202 (12.5% of path delay)
     - -0.2814
     - -0.027 (-1.7%)
   * - T17, hold at fast
     - -0.0463
     - -0.0392
     - +0.094 (28%)
     - -0.0507
     - +0.004 (1.2%)
   * - P5, setup at slow
     - +0.0995
     - +0.0611
     - -0.158 (-3.7%)
     - +0.1318
     - -0.016 (-0.4%)
   * - P5, hold at fast
     - +0.0081
     - +0.0509
     - +0.008
     - +0.0267
     - +0.005

Over every setup endpoint of T17 the current estimate differs by -0.080 ns on
average with a deviation of 0.252 ns, the calibrated one by -0.072 ns with
0.145 ns. The calibrated estimate meets the aim on the worst path (0.005 ns at
slow on T17) and on the bias. The P5 figures use the direct fit of P5 itself
(``--method direct``); the worst-100 setup difference there with the detour
method was +0.074 ns.

Not done: the fit was not checked against placement estimates (``set_wire_rc``
is the fit's mean by estimated length), and the T18 figures after calibration
are in the T18 record.
