T22: T21's layout through a two-pass ECO stage with a clock push
================================================================

T22 keeps T21's routed base (``064b66a``, the candidate table's new rule)
and runs the top's ECO stage twice: ``make sync_top-eco`` from the base into
the variant ``eco``, then ``make sync_top-eco2`` from that result into
``eco2``, which is now the top's final database. Each pass reads sign-off's
extraction of its own input, so the second pass sees the wires that the first
pass routed. Both passes were run as ``make sync_top-eco-step``, which the two
targets call, with the variables that each passes.

Cause
-----

After T21's ECO stage the setup misses left at slow were all ``rpt_ready``
into ``u_rpt_mux`` (``due_select``, ``due_pointer``). The port budget counts
from the register nearest the mean clock arrival
(``u_cfg_regs/shadow_reference[27]``, 3.922 ns late at slow), while the
capture registers sit on leaves whose early arrival is 3.494 ns, so the
path from the port buffer to the register has 2.63 ns for seven gates, nine
buffers and the wire from the pin to ``u_rpt_mux``. The paths that these
registers launch have 1.3 to 4.6 ns of setup slack, and their data inputs
0.16 to 0.48 ns of hold.

The setup repair could not shorten the paths. On a routed net the resizer
builds its buffer trees from the global routes, and the routes that the
incremental global router holds for the nets of ``u_rpt_mux`` miss pins
(RSZ-0074, "found route to 1 pins, expected 5"), which stops the repair.
Trials on T21's second pass with sign-off's extraction (``open_final``, not
part of the flow):

.. list-table::
   :header-rows: 1

   * - trial
     - worst setup at slow (stage's own view)
   * - as read
     - -0.045 ns
   * - repair, sizing and pin swaps only
     - -0.041 ns
   * - the 109 nets of those paths unrouted and routed globally first, repair with buffering
     - -0.036 ns (2 buffers, 5 resized)
   * - clock push, ``sg13g2_buf_2``, three rounds
     - +0.060 ns (``u_cfg_regs/register_data[9]``); ``rpt_ready`` paths +0.123 ns or more

Fix
---

``flow/common/eco_clock_push.tcl`` gives each register that captures a setup
path from an input port below the setup margin (0.12 ns) a later clock: one
``sg13g2_buf_2`` between its clock net and the clock pins of such registers
on that net, placed at their centre, in up to three rounds. A register is
left alone once its clock (midway between early and late, as the port budgets
measure it) is 0.3 ns after the mean, or when the paths that it launches or
its hold would come within 0.3 ns or 0.02 ns of their margins; the hold
repair that follows restores the hold margin. The push runs in the second
pass only, because the first pass moves ``rpt_ready``'s buffer back to its
pin and still reads those paths on the old wires.

Other changes of the stage: a third setup try with sizing and pin swaps only
after two RSZ-0074 stops, a setup margin of 0.12 ns, and hold margins of
0.045 ns in the first pass and 0.065 ns in the second.

Two tries of the second pass came first. In the first, each push net was
named as its buffer, and sign-off's extraction of the first pass failed
(``parasitics``: 70 of 59,117 loaded nets with no or partial parasitics),
because the SPEF reader takes a node such as ``eco_clock_push_24:12`` for a
pin of the instance of that name (STA-1652). The push also ran in both passes
then, and pushed 79 registers in the first, on the old wires. The nets are now
``eco_clock_push_net_N`` and the push runs in the second pass only. The second
try repaired hold to 0.045 ns on its own view (+0.05 ns) and gave +0.0358 ns
at fast in sign-off, on ``u_rpt_mux/due_select[25]/SCD``. That scan path ends
at a register behind two push buffers, whose nets the stage reads without
wires. The second pass now repairs hold to 0.065 ns.

Passes
------

.. list-table::
   :header-rows: 1

   * - pass
     - input, its worst setup at slow as read
     - changes
     - nets routed again
     - antenna nets left
     - time
   * - 1 (``eco``, ``4527ae2``)
     - T21's base, -0.37 ns (``rpt_ready`` on the old wires)
     - ``rpt_ready``'s buffer back at its pin; the first two setup tries
       stopped on RSZ-0074, the third resized 11 cells and swapped pins on 2;
       3 hold buffers; one SRAM address driver sized (16 cells new or changed)
     - 36
     - 4
     - 71 min
   * - 2 (``eco2``, ``5a246e6``)
     - pass 1, -0.04 ns (``rpt_ready``)
     - 29 push buffers (21 in the first round, 8 in the second), 12 hold
       buffers (41 cells); no setup repair needed after the push
     - 74
     - 0
     - 43 min

Pass 1 ran before the change to ``mk/sync_top.mk`` that adds the second
pass's hold margin and changes comments only for the first, and both passes
ran before the comments of ``flow/common/eco_clock_push.tcl`` were shortened.
Their stamps therefore ask for both passes again, from inputs that differ from
T22's only there.

Sign-off
--------

``signoff run --only parasitics,slack,electrical,antenna,clocks`` on the
final database, before the pending rows of T21 were removed::

   PASS  electrical   19 of 19 items passed
   FAIL  slack        42 of 43 items passed
         fail pending/setup/func/slow_1p08V_125C: nothing fails under the pending row ...: remove the row
   PASS  clocks       10 of 10 items passed
   FAIL  antenna      1 of 2 items passed
         fail pending/nets: nothing fails under the pending row sync_top:antenna:nets: remove the row
   figures: period_ns=7.233 setup_slack_ns=0.13058 hold_slack_ns=0.056267

The worst setup endpoints at slow are ``u_hfb_ctrl`` ``g_bank[5].port_address[7]``
(+0.1306 ns), ``rpt_ready`` to ``u_rpt_mux/due_select[23]`` (+0.1415 ns) and
``u_sched_hyp/sss_last[13]`` (+0.1425 ns). The worst hold is a scan path into
a pushed register, ``u_rpt_mux/due_select[17]/SCD`` (+0.0563 ns at fast).

With those rows removed, the full run with ``--record`` (``-j 8``, recorded
at ``1ec8970``)::

   PASS  electrical   19 of 19 items passed
   PASS  slack        42 of 42 items passed
   PASS  antenna      1 of 1 items passed
   PASS  clocks       10 of 10 items passed
   PASS  lvs          12 of 12 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   figures: ... setup_slack_ns=0.13058 hold_slack_ns=0.056267 timed_endpoints=37762 ...
   SIGNOFF PASS sync_top: 30 passed; not applicable: frozen, rebuilt, faults, record

Setup at typical and fast is +1.391 and +2.100 ns. Coverage is 99.07% of
lines and 97.74% of branches, and the mutant draw leaves the same two
survivors as T21's (29 of 30, 19 of 20).

The top with the ECO partition (``make sync_top-pss-eco-run`` from ``eco2``)
changed no cell (``make sync_top-pss-eco-compare``: 59,190 of 59,190 cells
in place). Its full run with ``--record`` (``-j 6``) gives SIGNOFF OPEN, 30
passed, open only on ``levels``, the ECO partition's own E13 row, with the
same setup and hold figures.

Flat timing with P5 (``make flat-sta``) meets every mode and corner:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup
     - hold
   * - ``func`` slow
     - +0.100 ns
     - +0.044 ns
   * - ``func`` typical
     - +1.407 ns
     - +0.024 ns
   * - ``func`` fast
     - +2.071 ns
     - +0.008 ns
   * - ``shift`` slow, typical, fast
     - +22.266, +25.207, +26.910 ns
     - +0.044, +0.024, +0.008 ns

The worst setup and hold are the partition's own paths; the crossings meet
with +0.862 ns of setup and +0.163 ns of hold. With E13 (``make
flat-sta-eco``) ``func`` setup at slow is -0.128 ns on 184 endpoints, all
inside the partitions (E13's own paths in each copy), and hold is met
everywhere (+0.043, +0.024 and +0.009 ns).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - item
     - T20 (``a9480e0``)
     - T21 (``e5febe4``)
     - T22
   * - setup at slow, ``func``
     - +0.0792 ns
     - -0.26716 ns on 8 endpoints
     - +0.13058 ns
   * - hold at fast
     - +0.0390 ns
     - +0.0390 ns
     - +0.056267 ns
   * - slew, capacitance, fanout pins
     - 0
     - 0
     - 0
   * - antenna nets
     - 0
     - 3
     - 0
   * - flat ``func`` setup at slow, with P5
     - +0.100 ns
     - -0.267 ns on 2 endpoints
     - +0.100 ns
   * - flat hold at fast, with P5
     - +0.008 ns
     - +0.008 ns
     - +0.008 ns

Not run: the two passes again at the committed state of their inputs (see
Passes), and the partition's sign-off, whose report (``064b66a``) the top's
``levels`` check accepted.
