Partition: wire RC fitted to the global routes
==============================================

Run p05 is the second attempt at the slack correlation of the requirements
(item 11) on the partition at commit 9a2665c. With the table of run p03 the
routed estimate was 39.0 ps off at the 90th percentile of the 500 worst
setup endpoints, against the limit of 25 ps, and optimistic by 13.5 ps on
average.

The comparison itself was checked first. Both sides time the same routed
database at SS, with the functional constraints read again and the clock
propagated, and the clock nets are estimated on one side and extracted on
the other like every other net. The script read the guide file of global
routing, but the estimate does not use it: the routed and the globally
routed databases gave the same slacks from the global routes that the
database keeps. The finishing stage's ECO now writes that file again with
its buffer nets, which stopped the script, so it reads no guides.

The ten endpoints furthest off were all lane data registers fed by a lane
select register through its buffer tree, with a fanout of 19 and 170 to
260 um of wire on the path. The estimate had the data about 40 ps early
and the capture clock 10 to 13 ps late::

    CORRELATION route global_routing endpoints 500 mean 13.5 p90 39.0 max 54.1, arrival -9.9 capture clock +3.9
    CORRELATION g_slot[0].u_slot.g_lane[0].data_q[5]$_DFF_P_/D u_config.g_lane[0].select_q[3]$_SDFF_PP0_/QN 224.6/170.5 962.7/1004.5 329.7/317.2 193 19

Net by net, the routed estimate gave 0.92 of the extracted capacitance, and
0.89 on nets with nine pins or more. The global routes are 5 to 20% longer
than the detailed routes on each layer, but the estimate carries no via
capacitance (a value set on a cut layer left it unchanged), and the table
had been fitted to detailed lengths with the vias apart. The unit values
were therefore fitted to a length that the estimate does not price.

``scripts/correlate_slack.tcl`` now measures each net's global routes when
``CORRELATION_BASIS`` names a folder. It extracts first, then estimates
with 1 fF/um and 1 kohm/um on one layer and nothing elsewhere, layer by
layer, and with 1 kohm on one cut, cut by cut, and writes each as SPEF.
``scripts/fit_rc.py`` fits each net's extracted capacitance to those
lengths and via counts, spreads each cut's capacitance over the two layers
that it joins, and fits the resistance with the kit's via values, which the
estimate does carry. The placement values still come from the detailed
routes, and moved by about 1%. ``make fit-rc`` runs both on the routed
database, no longer on the finished one. Fitted on the layout of commit 9a2665c, the table moved as
follows.

.. list-table::
   :header-rows: 1

   * - Layer
     - Global route
     - R, p03 to p05, ohm/um
     - C, p03 to p05, fF/um
   * - M2
     - 28,009 um
     - 29.71 to 35.11
     - 0.1896 to 0.2052
   * - M3
     - 54,521 um
     - 31.28 to 30.85
     - 0.1459 to 0.1641
   * - M4
     - 44,050 um
     - 18.03 to 24.37
     - 0.1667 to 0.1826
   * - M5
     - 40,197 um
     - 18.99 to 21.72
     - 0.1361 to 0.1573
   * - M6
     - 33,814 um
     - 11.88 to 12.21
     - 0.1332 to 0.1446

On the unchanged layout the new table read 24.9 ps at the 90th percentile.
The partition was then rebuilt on it.

.. list-table::
   :header-rows: 1

   * - SS, functional mode
     - p03 table
     - p05 table
   * - Routed estimate against extraction, 90th percentile
     - 39.0 ps
     - 13.0 ps
   * - Mean and largest difference
     - +13.5 and 54.1 ps
     - -4.8 and 24.4 ps
   * - Worst setup after placement, and its difference from the extracted (margin 47 ps)
     - 33.7 ps (-40.1)
     - 57.6 ps (+26.1)
   * - After the clock tree (margin 35 ps)
     - 61.6 ps (-12.2)
     - 56.1 ps (+24.6)
   * - After global route (margin 25 ps)
     - 73.9 ps (+0.1)
     - 21.2 ps (-10.3)
   * - Extracted worst setup, SS and FF
     - 73.8 and 299.1 ps
     - 31.5 and 294.8 ps
   * - Extracted worst hold, SS and FF
     - 16.7 and 7.5 ps
     - 11.6 and 8.2 ps

The target is met and every stage stays within its margin, but the final
setup slack fell by 42 ps. Repair at global route took the worst path, from
a lane select register to a lane tag-error register, from 51.4 to 21.2 ps.
The estimate now reads the clock nets 17% high, so the capture clock comes
out 14.8 ps late on average. The clock trunks are routed with double
spacing, and the clock wires see less coupling than the signal wires, which
one value per layer cannot follow. Sign-off was not run on this layout.
