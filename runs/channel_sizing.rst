Channel placement timing (P1, P2)
=================================

The first placement of the full channel (P1) missed the 8.695 ns period by 5.97 ns at the slow corner. Two causes were found in the flow settings, not in the RTL. The platform's default limited the resizer to swaps of cells of the same width, so long nets kept their smallest drivers. Timing repair also ran only before placement, so the placed wires were never repaired. The logs of P1 were not kept, so its report lines are not reproduced here.

The channel configuration now lets the resizer change widths, and the flow runs ``repair_timing`` after detailed placement and keeps that database as ``3_place.odb``. P2 then met timing with margin:

.. code-block:: text

   cells 12293
   cell_area_um2 235384
   wns_slow_ns 0.125
   tns_slow_ns 0.000
   wns_fast_ns 2.819

.. list-table::
   :header-rows: 1

   * - run
     - WNS slow (ns)
     - cells
     - utilization
   * - P1
     - -5.97
     - not kept
     - not kept
   * - P2
     - +0.125
     - 12,293
     - 50.5%

The global placer still reports a high routability estimate for P2 (``GPL-0042 Number of overflowed tiles: 9640 (46.36%)``). That figure is judged again at global routing, which has not been run yet. Hold is not judged before the clock tree.
