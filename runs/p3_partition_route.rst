P3: partition clock tree and global route
=========================================

The P2 database was taken through the clock tree, the post-tree repair with
the SDC read again, and global route, on 6 threads (14 minutes).

.. code-block:: text

   Metal2           92925         69893           75.21%             0 /  0 /  0
   Metal3          286309        183867           64.22%             0 /  0 /  0
   Metal4          223732         67829           30.32%             0 /  0 /  0

Global route has no overflow. Setup after the post-tree repair was -0.17 ns,
and at global route it reads -1.11 ns (TNS -81.88 ns), with no hold
violation. The worst path runs from the squared imaginary part to the
segment energy in ``energy_comb``, and one ``sg13g2_nand3_1`` on it takes
1.50 ns, which points to a weak driver left on a long net rather than to the
logic depth alone. Detailed routing was not started, since timing is not
nearly met.
