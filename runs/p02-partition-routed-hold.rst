Partition routed: input hold and the minimum input delay
========================================================

Run p02 took the partition from placement through clock tree, global and
detailed routing, fill and GDS at commit 055fc0b, and ran the whole sign-off
on it. Every physical and timing check passed. Gate-level simulation failed
on a bench fault (a read response judged before reset had acted), and the
structure check on 18 constant response bits. Both were fixed in commits
847870f and 082de3a.

The clock tree stage added about 1,600 hold buffers at SS, and 2,856 were in
the final layout, 1,844 of them on port input paths. The worst input path
before repair, ``bus_tag[51]`` to ``g_cluster[8].payload[41]``, missed hold
by 57 ps at SS and 33 ps at FF::

    data arrival     328.3 ps  (reference clock 306.4, input delay 0, wire and port buffer 22)
    data required    385.2 ps  (capture behind the payload clock gate, 5% derates, 8 ps uncertainty)

The input delay of 0 treats the top's spine and hop registers as if their
outputs could change at the partition's mean clock arrival. They cannot
change before their own clock-to-output, and the fastest of them, an LVT
SDFHx4 into 3 fF, takes 27.9 ps at FF (51.4 ps at SS). The partition's
minimum input delay on ``bus_*``, ``cfg_req_*`` and ``traffic_enable`` is
therefore 25 ps, and the top must not deliver a change earlier. The flat
timing run checks that it does not.

.. list-table::
   :header-rows: 1

   * - Minimum input delay
     - Hold buffers after the clock tree
   * - 0 ps
     - 2,465
   * - 25 ps (kept)
     - 1,520
   * - 50 ps (tried, not justified at FF)
     - 625

Figures of the routed partition at p02 (kit RC values):

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
   * - Worst setup slack, sign-off
     - +44.7 ps
     - +308.1 ps
   * - Worst hold slack, sign-off
     - +20.9 ps
     - +6.3 ps
   * - Clock insertion, mean
     - 287.8 ps
     - 155.0 ps
   * - Skew at the registers
     - 23.0 ps
     - 15.8 ps
   * - SRAM clock lead, slots 0 to 3
     - 127, 143, 129, 117 ps
     - 66.4, 78.7, 73.9, 69.8 ps

Power was 25.5 mW on the workload and the static drop 0.38% on each rail.
The router left no violation, and the DRC deck found no marker beyond the
stock ones (18,672 in 11 stock rules). The SRAM has no layout in the kit and
stays a black box in LVS.

The SRAM lead has a narrow window: read data come 218 ps after the SRAM
clock, so the word registers miss hold once the SS lead passes about 140 ps.
With the SS lead 1.8 to 1.95 times the FF lead, that leaves 63 to 72 ps at
FF, and 320 hold buffers on SRAM read data follow from it.

After the minimum input delay was raised in the functional mode only, the
next whole run (p03) missed hold in scan shift by 17 ps at the same inputs,
because the flow repairs the functional mode. The shift mode's constraints
now carry the same 25 ps minimum on those ports.
