T3: top placement with a 130 um spine and connected partition chains
=====================================================================

The top was placed from ``07a14b0`` with the spine at 130 um, partition views
written from the P2 database by ``make pss_search-views``, and an uncommitted
revision of ``hfb_ctrl`` that was being edited while synthesis read it, so
this run's RTL is not exactly any commit. The die came out at
6,625 x 1,183 um (5.6:1).

.. list-table::
   :header-rows: 1

   * - figure
     - T2
     - T3
   * - func WNS
     - -2.25 ns
     - -2.28 ns
   * - func TNS
     - -110.34 ns
     - -47.50 ns
   * - hold, before any repair
     -
     - -0.57 ns
   * - spine utilization
     - 62.1%
     - 56.3%
   * - memory channel, ingest gap, row gaps
     - 44.2%, 40.6%, 34.9%
     - 41.0%, 31.6%, 31.5%
   * - floorplan check (full mode)
     - 30 passed, 2 failed
     - 31 passed, 1 failed

.. code-block:: text

   u_hfb_ctrl/replay_data[3]$_DFF_P_/D (sg13g2_sdfrbpq_1)    6.59    8.87   -2.28 (VIOLATED)
   u_hfb_ctrl/replay_data[2]$_DFF_P_/D (sg13g2_sdfrbpq_1)    6.65    8.31   -1.66 (VIOLATED)
   u_hfb_ctrl/g_bank[0].captured[25]$_DFF_P_/D (sg13g2_sdfrbpq_1)    6.51    7.49   -0.98 (VIOLATED)
   u_rpt_mux/fetch_word[19]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)    6.64    7.58   -0.86 (VIOLATED)

All 20 scan chains now trace from their inputs to their outputs. The worst
paths are back on the ten-bank AND-OR chain into the centre sample register
and on the SRAM read capture, which the edit in progress had changed, and on
the report queue's prefetch. The spine still fills above 52% at 130 um,
because global placement puts the interface logic of every region there: the
next run caps the spine's density in global placement as the gaps are capped,
with the memory channel (41%) taking the rest.

The outline derivation on this run's areas gives 6,625 x 1,154 um for 52%
alone, against 464.9 um of bands that the plan's floorplan now needs.
