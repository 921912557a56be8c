Top: estimates priced by the extraction rules
=============================================

Run p13 is the third attempt at the slack correlation of the requirements
(item 11) on the top. Run p12 showed that most of the error lay in the clock
tree, which the global-route estimate put about 100 ps later than
extraction. The layout tool can price its placement and global-route
estimates by the same extraction rules that the routed design is extracted
with, once the rules are read. The top read them before its first estimate,
on the flow of commit ``a6b7885`` and the partition of run p11, and was
rebuilt in a scratch worktree.

.. list-table:: Correlation on the routed top
   :header-rows: 1

   * - Figure
     - p11, layer table
     - p13, extraction rules
   * - Global-route estimate, 90th percentile of the difference
     - 42.1 ps
     - 47.7 ps
   * - Capture clock, mean difference
     - +114.7 ps
     - -10.2 ps
   * - Data arrival, mean difference
     - +103.5 ps
     - +1.2 ps
   * - Placement stage against extracted
     - +74.7 ps (margin 47)
     - +11.9 ps
   * - Clock-tree stage against extracted
     - +2.1 ps (margin 35)
     - +16.9 ps
   * - Global-route stage against extracted
     - -150.7 ps (margin 25)
     - -167.4 ps
   * - Worst setup slack after routing, SS
     - +10.2 ps
     - +11.3 ps

The rules took the clock's error away and brought placement and the clock
tree within their margins, but the endpoint differences stayed wide in both
directions. The furthest endpoints are two-pin nets of 350 to 500 um on the
spine, the hops and the response path, estimated up to 125 ps pessimistic
(for example ``u_partition_0/bus_data[338]``, -79.9 ps estimated against
+39.3 ps extracted) or up to 106 ps optimistic
(``u_spine.g_cluster[4].payload[8]``, +232.7 against +126.6 ps). The detailed
router gives such nets other layers than their global routes, and no per-
layer price can follow that. The global-route stage also stays far below the
extracted slack, because the route stage repairs setup on the extracted
routes after it.

Three attempts (runs p09, p12 and p13) have missed the 25 ps target on the
top, so item 11 on the top stays open with the best figure, 42.1 ps of run
p11, in ``signoff/pending``. The change was not taken into the flow. Not
run: sign-off on the p13 layout. A likely next step is to keep the long bus
nets on the layers of their global routes through detailed routing.
