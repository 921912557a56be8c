Top: wire RC fitted on the top's own routes
===========================================

Run p12 is an attempt at the slack correlation of the requirements (item 11)
on the top. The top had been built on the wire table fitted to the
partition, in which M7 keeps the kit's values. ``make fit-rc LEVEL=mrg_top``
fitted M2 to M7 to the routed top of run p11 (commit ``fc3c798``), the top
was rebuilt on that table alone, and the correlation was measured again. The
partition kept its own table, and its layout came out byte for byte the
same.

.. list-table:: Fitted layer values on the top, against the partition's table
   :header-rows: 1

   * - Layer
     - Global route on the top
     - R, ohm/um
     - C, fF/um
   * - M2
     - 16% of signal wire
     - 35.6 to 22.2
     - 0.204 to 0.180
   * - M4
     - 37%
     - 22.6 to 18.5
     - 0.181 to 0.173
   * - M6
     - 19%
     - 12.7 to 18.2
     - 0.147 to 0.178
   * - M7
     - 3%
     - 12.5 (kit) to 17.8
     - 0.147 to 0.160

.. list-table:: Correlation on the routed top
   :header-rows: 1

   * - Figure
     - p11, partition's table
     - p12, top's table
   * - Global-route estimate, 90th percentile of the difference
     - 42.1 ps
     - 69.8 ps
   * - Capture clock, mean difference
     - +114.7 ps
     - +71.5 ps
   * - Placement stage against extracted
     - +74.7 ps
     - +95.1 ps
   * - Global-route stage against extracted
     - -150.7 ps
     - -74.7 ps
   * - Worst setup slack after routing, SS
     - +10.2 ps
     - +29.0 ps

The fit moved the global-route stage closer, but the per-endpoint
difference grew, because the larger part of the error is not in the data
wires. The global-route estimate puts the top's clock tree about 100 ps
later than extraction at SS (capture clock +114.7 ps), and with the old
table the data arrivals carried a similar error that cancelled much of it.
The per-layer fit prices clock and signal wires alike, so it cannot remove
the clock's share. The attempt was reverted, and item 11 on the top stays
open with the figures of run p11 in ``signoff/pending``. Not run: sign-off
on the p12 layout.
