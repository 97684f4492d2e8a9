P2: partition budgets for rst_n and peak_ready
==============================================

Run P1 missed only on ports. The partition's port budget for ``rst_n`` went
from 70% to 50% of the period (3.6 ns outside) and for ``peak_ready`` to 60%
(4.3 ns outside). The top drives each from one flop near the centre column,
and its farthest partition pin is about 3 mm away.

.. list-table::
   :header-rows: 1

   * - figure
     - P1
     - P2
   * - placed WNS
     - -0.55 ns
     - +0.08 ns
   * - placed TNS
     - -55.26 ns
     - 0.00 ns

The worst path after the change starts at ``rst_n`` and ends at a rotator
rate register. The early sign-off run on this database passed lock, sdc
(20 of 20), constrained (19 of 19) and exceptions (3 of 3). Clock tree,
routing and hold were not run on this database.
