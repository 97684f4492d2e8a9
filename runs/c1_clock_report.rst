C1: clock insertion delay and skew of T10 ECO and P5
====================================================

The README gave the top's tree as 1.5 ns between its earliest and latest
register, with the partitions' pins about 1 ns ahead, but no report stated the
offset at the partition pins or bounded the rest of the spread.
``make clock-report`` (``scripts/clock_report.py`` and ``.tcl``, scripts of
``6ad70f2``) now measures it in OpenSTA, one corner a session, in the mode
``func``:

- top session: the top's netlist with the partitions as their Liberty views,
  at the top's registers, the SRAM clock pins and each partition's ``clk`` pin;
- partition session: the partition alone, from its ``clk`` port to its
  registers, with the flow's constraints as its views were written;
- flat session: the top's netlist with the four partitions' netlists and each
  level's SPEF (``read_spef -path`` for each copy), at every register.

Netlists and SPEF are sign-off's extraction of each level at each corner
(``signoff run ... --only parasitics``, kept in ``build/extraction`` and
shared with ``make handoff``). Arrivals are nominal (the derates removed)
rising edges at each pin. The run read the database of run T10 after its ECO
stage and the partition rebuilt with P5's figures, on 2 threads, in 3.5
minutes after the two extractions (6 and 4 minutes). No net was left
unannotated in any session.

Excerpt of ``build/clock_report/run/clock_report.txt``:

.. code-block:: text

   corner session   group                 pins     min  median     max    skew
   slow   top       top registers         7543   3.269   4.089   5.185   1.916
   slow   top       sram clock pins         11   3.861   4.729   5.095   1.235
   slow   top       u_search0/clk            1   2.120   2.120   2.120   0.000
   slow   top       u_search2/clk            1   2.020   2.020   2.020   0.000
   slow   partition registers             4680   1.428   1.788   2.054   0.625
   slow   flat      u_search0 registers   4680   3.594   3.954   4.219   0.626
   slow   flat      u_search3 registers   4680   3.701   4.061   4.327   0.625
   typ    top       top registers         7543   2.070   2.623   3.367   1.298
   fast   top       top registers         7543   1.393   1.814   2.358   0.964

   corner instance       pin  offset view min view max tree min tree med tree max in place regs-top
   slow   u_search0    2.120   1.969    1.395    1.965    1.428    1.788    2.054    1.834   -0.135
   slow   u_search1    2.198   1.891    1.395    1.965    1.428    1.788    2.054    1.814   -0.076
   slow   u_search2    2.020   2.069    1.395    1.965    1.428    1.788    2.054    1.832   -0.237
   slow   u_search3    2.225   1.863    1.395    1.965    1.428    1.788    2.054    1.836   -0.028
   typ    u_search2    1.303   1.321    0.901    1.261    0.896    1.127    1.270    1.147   -0.174
   fast   u_search2    0.889   0.925    0.617    0.852    0.601    0.763    0.827    0.770   -0.155

The full tables are in ``doc/integration.rst`` (Clock).

.. list-table:: Earlier statement and this run, slow corner
   :header-rows: 1

   * - figure
     - README before
     - C1
   * - spread of the top's registers
     - 1.5 ns
     - 1.916 ns nominal (1.298 ns at typical)
   * - partition pins ahead of the top's median
     - about 1 ns
     - 1.863 to 2.069 ns
   * - partition tree in its view
     - about 2.1 ns
     - 1.395 to 1.965 ns (min and max clock tree path)

The offsets follow the views' maximum path, so each partition's registers
sit 0.03 to 0.24 ns before the top's median at slow, and all of them lie
inside the top's own spread. The partition's own tree measured alone agrees
with its view to 9 ps at typical.

Self-test and hand-off
----------------------

``make clock-report-selftest`` passed: the good case at typical in all three
scopes, and each bad case failed on its own tag (no clock, ``u_search2``
renamed, five nets cut from the top's SPEF, no SPEF file, a view without its
clock tree path, a flat netlist without the partition's module).

``make handoff`` from the same databases wrote 28 files (590 MB) and the
manifest check passed. The constraints of one mode differ between corners
only in the reference pin of the port budgets. ``make handoff-selftest``
passed.

Not checked: the hand-off with ``HANDOFF_ECO=1`` on a real ECO variant, which
does not exist yet (only its refusal when the variant is missing is tested);
the mode ``shift``, which uses the same tree.
