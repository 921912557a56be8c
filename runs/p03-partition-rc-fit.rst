Partition: wire RC fitted to extraction
=======================================

Run p03 fitted per-layer unit resistance and capacitance for M2 to M6 to the
extraction of the partition routed at commit 3611299 with the kit's values,
then rebuilt the partition with the fitted table (commit 56aeed5).
``scripts/fit_rc.py`` fits each of 13,770 nets' extracted total resistance
and capacitance to its routed length on each layer and its vias on each cut
layer, by least squares. The resistance fits almost exactly (r squared
1.000) and the fitted via resistances equal the kit's. The capacitance fits
less well (r squared 0.974). The partition routes no M7, so M7 keeps the
kit's values until a routed top exists.

.. list-table::
   :header-rows: 1

   * - Layer
     - Routed length
     - R, fitted (kit), ohm/um
     - C, fitted (kit), fF/um
   * - M2
     - 24,682 um
     - 29.71 (46.23)
     - 0.1896 (0.1845)
   * - M3
     - 48,781 um
     - 31.28 (36.33)
     - 0.1459 (0.1540)
   * - M4
     - 38,180 um
     - 18.03 (20.31)
     - 0.1667 (0.1894)
   * - M5
     - 37,053 um
     - 18.99 (19.30)
     - 0.1361 (0.1716)
   * - M6
     - 29,385 um
     - 11.88 (11.86)
     - 0.1332 (0.1761)

A first fit left the vias out of the placement estimate (``set_wire_rc``),
which then read 0.67 of the extracted resistance. Placement and repair
timed too well, and extracted slack fell to 19.4 ps. Spreading the fitted
vias over the routed length fixed that.

.. list-table::
   :header-rows: 1

   * - Worst setup slack at SS
     - Kit values
     - First fit
     - Fit kept
   * - Placement
     - 32.1 ps
     - 26.0 ps
     - 33.7 ps
   * - Clock tree
     - 31.6 ps
     - 36.0 ps
     - 61.6 ps
   * - Global route
     - 30.8 ps
     - 20.3 ps
     - 73.9 ps
   * - Extracted, routed
     - 35.1 ps
     - 19.4 ps
     - 73.8 ps
   * - Estimated against extracted, 500 worst endpoints, 90th percentile
     - 27.0 ps
     - 33.7 ps
     - 39.0 ps

The stage margins (47 ps at placement, 35 at the clock tree, 25 at global
route) hold with the fitted table: placement lies 40.1 ps under the
extracted slack, the clock tree 12.2 ps and global route 0.1 ps over it.

The correlation target of 25 ps at the 90th percentile is missed, with the
kit's values and more so with the fit. The estimate from global routes is
optimistic by 13.5 ps on average. Global-route wire is about 9% longer
than the detailed routes, and repair picks out the paths whose estimate is
low, so the remaining error comes from the route topology more than from
the unit values. Fitting the capacitance to the global-route lengths, and
the via capacitance, which the estimates leave out (about 18% of the
total), are the next steps. The item stays open in ``signoff/pending``.
