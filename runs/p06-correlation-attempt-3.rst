Partition: wire RC fitted again on its own layout
=================================================

Run p06 is the third attempt at the slack correlation of the requirements
(item 11). The table of run p05 was fitted to a layout built on the older
table. The partition rebuilt on it has other global routes (M2 went from
28,009 to 22,283 um and M3 from 54,521 to 48,538 um), and its final setup
slack fell to 31.5 ps. The table was therefore fitted again with ``make
fit-rc`` on the layout that it produced, in the way the target is meant to
be used, and the partition was rebuilt. This table is the one in the flow
library.

.. list-table::
   :header-rows: 1

   * - Layer
     - Global route
     - R, p05 to p06, ohm/um
     - C, p05 to p06, fF/um
   * - M2
     - 22,283 um
     - 35.11 to 35.65
     - 0.2052 to 0.2035
   * - M3
     - 48,538 um
     - 30.85 to 28.96
     - 0.1641 to 0.1556
   * - M4
     - 38,963 um
     - 24.37 to 22.64
     - 0.1826 to 0.1812
   * - M5
     - 37,321 um
     - 21.72 to 20.39
     - 0.1573 to 0.1540
   * - M6
     - 31,334 um
     - 12.21 to 12.68
     - 0.1446 to 0.1474

The placement values went from 43.8 to 44.4 ohm/um and from 0.190 to 0.178
fF/um for signal wires, and from 36.3 to 37.3 ohm/um and from 0.180 to
0.176 fF/um for clock wires.

.. list-table::
   :header-rows: 1

   * - SS, functional mode
     - p03 table
     - p05 table
     - p06 table
   * - Routed estimate against extraction, 90th percentile
     - 39.0 ps
     - 13.0 ps
     - 16.0 ps
   * - Mean and largest difference
     - +13.5 and 54.1 ps
     - -4.8 and 24.4 ps
     - -1.4 and 32.6 ps
   * - Worst setup after placement, and its difference from the extracted (margin 47 ps)
     - 33.7 ps (-40.1)
     - 57.6 ps (+26.1)
     - 37.5 ps (-21.2)
   * - After the clock tree (margin 35 ps)
     - 61.6 ps (-12.2)
     - 56.1 ps (+24.6)
     - 58.1 ps (-0.6)
   * - After global route (margin 25 ps)
     - 73.9 ps (+0.1)
     - 21.2 ps (-10.3)
     - 48.2 ps (-10.5)
   * - Extracted worst setup, SS and FF
     - 73.8 and 299.1 ps
     - 31.5 and 294.8 ps
     - 58.7 and 304.4 ps
   * - Extracted worst hold, SS and FF
     - 16.7 and 7.5 ps
     - 11.6 and 8.2 ps
     - 14.5 and 7.5 ps
   * - Placed cells, hold buffers among them
     - 18,561 and 1,705
     - 18,548 and 1,889
     - 17,917 and 1,586

The sign-off slack check (``signoff run signoff/mrg_partition.toml --only
slack``) passed all 36 items on this layout. Against the whole sign-off of
run p07 on the p03 table, setup at SS fell from 81.1 to 66.2 ps and hold at
FF from 7.3 to 6.7 ps.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Worst setup slack
     - Worst hold slack
   * - func
     - SS
     - +66.2 ps
     - +14.8 ps
   * - func
     - TT
     - +243.6 ps
     - +12.1 ps
   * - func
     - FF
     - +307.3 ps
     - +6.7 ps
   * - shift
     - SS
     - +5,842.0 ps
     - +14.8 ps
   * - shift
     - FF
     - +6,416.9 ps
     - +6.7 ps

The remaining differences go both ways. The estimate is still optimistic
by up to 31 ps on lane data registers behind the select buffer trees, and
pessimistic by up to 33 ps on the template SRAM address and the read
response registers. The clock nets read 17% high, and the capture clock
7.3 ps late on average::

    CORRELATION route global_routing endpoints 500 mean -1.4 p90 16.0 max 32.6, arrival +8.1 capture clock +7.3
    CORRELATION g_slot[0].u_slot.u_template.u_macro/addr_in[1] g_slot[0].u_slot.lane_hit[0]$_SDFF_PP0_/QN 134.6/167.2 902.8/865.6 185.1/179.7 177 8
    CORRELATION g_slot[2].u_slot.g_lane[3].data_q[0]$_DFF_P_/D u_config.g_lane[11].select_q[0]$_SDFF_PP0_/QN 224.1/193.5 949.5/971.0 313.7/304.6 196 21

A fourth fit on this layout moved the layer values again by up to 6% (M4
capacitance from 0.181 to 0.192 fF/um), which is the spread of the fit from
one layout to the next, so the table was not refitted again. The placement
estimate, which the correlation lists for information, is 44.2 ps off at
the 90th percentile and is not judged. Only the slack check of sign-off was
run on this layout.
