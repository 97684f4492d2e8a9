C2: clock insertion delay and skew of T15 ECO and P5
====================================================

``make clock-report`` (the scripts of run C1) on run T15 after its ECO stage
and the partition of run P5, both rebuilt at ``cab0bdf`` on this machine, with
sign-off's extraction of each level at each corner, in the mode ``func``,
nominal rising-edge arrivals (no derates). No net was left unannotated.

Excerpt of ``build/clock_report/run/clock_report.txt``:

.. code-block:: text

   corner session   group                 pins     min  median     max    skew
   slow   top       top registers         7543   3.887   4.289   4.860   0.973
   slow   top       sram clock pins         11   4.181   4.583   5.051   0.870
   slow   top       u_search0/clk            1   2.124   2.124   2.124   0.000
   slow   top       u_search1/clk            1   2.061   2.061   2.061   0.000
   slow   top       u_search2/clk            1   1.993   1.993   1.993   0.000
   slow   top       u_search3/clk            1   2.000   2.000   2.000   0.000
   slow   partition registers             4680   1.428   1.788   2.054   0.625
   slow   flat      u_search0 registers   4680   3.595   3.955   4.221   0.625
   slow   flat      u_search2 registers   4680   3.465   3.825   4.090   0.626
   typ    top       top registers         7543   2.513   2.736   3.080   0.567
   fast   top       top registers         7543   1.742   1.897   2.104   0.362

   corner instance       pin  offset view min view max tree min tree med tree max in place regs-top
   slow   u_search0    2.124   2.165    1.395    1.965    1.428    1.788    2.054    1.832   -0.333
   slow   u_search2    1.993   2.296    1.395    1.965    1.428    1.788    2.054    1.832   -0.464
   typ    u_search2    1.298   1.438    0.901    1.261    0.896    1.127    1.270    1.147   -0.291
   fast   u_search2    0.894   1.002    0.617    0.852    0.601    0.763    0.827    0.770   -0.233

The full tables are in ``doc/integration.rst`` (Clock).

Against run C1 (T10 ECO, the earlier floorplan), the new floorplan halves the
spread of the top's registers at slow (0.973 ns against 1.916 ns) and of the
SRAM clock pins (0.870 against 1.235 ns). The partition pins are reached at
about the same time (1.993 to 2.124 ns against 2.020 to 2.225 ns), but the
top's median is 0.2 ns later, so the offset given to the partitions grew from
1.86 to 2.07 ns to 2.17 to 2.30 ns, 0.20 to 0.33 ns more than the views'
maximum tree path. Timed flat, the partitions' register medians lie 0.33 to
0.46 ns before the top's at slow (C1: 0.03 to 0.24 ns). The partition port
crossings still meet flat, by 0.313 ns of setup and 0.211 ns of hold (flat
timing of T15 ECO).
