Partition: hold in scan shift, fixed by ECO
===========================================

The whole sign-off of the partition rebuilt with the fitted wire RC (commit
4f82c40) failed one item, hold in scan shift, at one endpoint and every
corner::

    fail hold/shift/SS: -0.010136 ns, scan_en to g_cluster[3].payload[15]$_DFF_P_/SE; 1 of 11308 endpoints miss
    fail hold/shift/FF: -0.007952 ns, scan_en to g_cluster[3].payload[15]$_DFF_P_/SE; 1 of 11308 endpoints miss

The flow repairs timing with the functional constraints, in which scan_en
is held at 0 by case analysis, so no repair sees the enable's own hold. The
failing SE pin hangs on the enable's port buffer directly, so its path is
the shortest of the 3,610.

The partition's ECO file now times the routed database with the shift
constraints and buffers each pin that misses hold, then routes the touched
nets again. A general ``repair_timing -hold`` at that point was tried
first: it found the same single endpoint but inserted 454 buffers at a
5 ps margin and 252 at 0, padding SE and SI pins that already met hold, so
the targeted form was kept.

.. list-table::
   :header-rows: 1

   * - ECO form
     - Buffers added
     - Shift hold at the pin, flow's extraction
     - Router violations after
   * - ``repair_timing -hold``, 5 ps margin
     - 454
     - met
     - 0
   * - ``repair_timing -hold``, 0 ps margin
     - 252
     - met
     - 0
   * - One buffer at a time in front of each missing pin (kept)
     - 2
     - +9.7 ps
     - 0

Functional timing after the ECO is unchanged at SS (+73.8 ps setup,
+16.7 ps hold) and FF (+7.5 ps hold). The whole sign-off was run again on
the result.
