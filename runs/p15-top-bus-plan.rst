Top: a plan for the long buses
==============================

Run p15 is the series of top layouts, from floorplan to the extracted route, that led to the bus
plan of commit ``720c538``. Every layout was built at 4 threads on the partition of run p11, which
the flow library changes of this series rebuild byte for byte. Each layout took about three minutes
to route, so every idea was judged at the extracted route, not only at global routing.

Cause
-----

The layout of run p14, rebuilt at 4 threads, gave the same figures at every stage as the signed-off
one: 676 tracks of global-route overflow on 637 gcell edges. Its placed netlist held 14,917
``load_slew`` buffers, all added by the slew repair of the global-route stage. That repair reported
11,491 "nets into or over blocks that need sharper edges" and 5,500 long wires, and inserted
22,525 buffers before setup repair removed 11,073 of them. These are the router's crosstalk cures on
nets into and over the partitions. No limit of the block asks for them, and sign-off judges no
crosstalk. They filled the band above the partition row, where every bus trunk followed the pins
along the partitions' edge (``doc/images/mrg_top_congestion_p14.png``). The report lines are kept
in ``tools/logs/p15_global_route.txt``.

Turning the cures off (one router setting, ``tools/hooks.tcl``) cut the overflow to 84 tracks, but
the layout was then chaotic: a change of the spine band's density alone moved it to 695. The
remaining overflow had three causes, found on the congestion maps and the global routes:

- Every bus trunk ran along the pins at the partitions' north edge, in the lowest rows of the 27 um
  strip under the notch, while its upper rows stayed empty.
- The spine registers sat in a placement region. Repair buffers of their nets joined the region, and
  legalizing pulled them back into it, up to 231 um from where repair had put them (placement slack
  -205 ps after legalizing, +89 ps before).
- The overflowing gcells sat on the columns of the core's M5 straps, whose via stacks to the M2
  rails take horizontal M4 tracks at every row, and between the SRAMs of the east column, which the
  aligned bus crosses on its way east. The scan swap also reset registers that the floorplan had
  placed to plain placed status, so the placer moved the spine registers away.

The global routes also disagreed with the detailed routes on the long nets: one spine path to
``u_partition_3`` had 71 gcells of M4 and 14 of M6 in its global route, and 2 um of M4 and 81 um of
M6 once routed, so the estimate was 110 ps pessimistic there.

Fix
---

The bus plan in the top's floorplan and setup files:

- The 552 spine and 124 branch registers stand on sites of their own 30 um above the middle of the
  row, at 35% density, clear of the core straps, and stay there (the scan swap now keeps their
  status).
- Every partition input of the shared buses (630 pins a partition) gets a drop buffer above its pin,
  in a row given by its bit, so each bit's trunk runs at its own height over the 84 rows of the
  strip. Each trunk is repeated at the inner partitions toward the outer ones, at about 170 um.
- The aligned bus keeps to M6 and M7 from global through detailed routing. (Run p17 found that the
  range held only one of the 552 nets, so the bus took the router's layers.)
- The SRAM columns start 16 um above the row, which widens the gaps between SRAMs to about 3.5 um,
  and stand so that their pin edges start a routing cell.
- The core's M5 straps repeat at 10.8 um with their via stacks on the track grid, and the SRAM
  grid's M6 straps at 2.688 um. The static drop estimate stays at 1.65%.
- Placement is timed with 50 ps more setup uncertainty for the tree's skew, at a density of 0.35,
  and repairs once more after legalizing.

.. list-table:: Top at the extracted route, SS, func
   :header-rows: 1

   * - Layout
     - Overflow (tracks)
     - p90 estimated against extracted (ps)
     - Stage differences (place, tree, global route, ps)
     - Route worst setup (ps)
   * - p14 rebuilt
     - 676
     - 46.2
     - 46.7, -15.8, -86.2
     - 16.8
   * - crosstalk cures off, spine band lifted 30 um
     - 7
     - 15.2
     - -275.9, -107.3, -11.9
     - 70.4
   * - and a second repair after legalizing, 50 ps before the tree
     - 27
     - 17.4
     - 29.8, -19.8, -9.2
     - 46.7
   * - placed band, drops and trunks
     - 56
     - 16.8
     - 26.9, -26.7, -11.7
     - 56.2
   * - and the SRAM and core strap pitches, on-grid vias, aligned bus on M6 and M7
     - 25
     - 9.0
     - -9.6, -41.9, -15.3
     - 91.1
   * - and lower SRAM columns, straps kept clear of the band (commit ``720c538``)
     - 2
     - 13.9
     - 1.1, 8.0, -14.2
     - 48.3

The last layout overflows by 1 track on each of 2 gcell edges inside the spine band, and the
detailed router clears them. Nearby settings (band density 0.25 to 0.35, band lift 30 to 32.4 um,
a gap of 5.4 or 10.8 um under the branch band, a full global route again with 100 rounds or with
less capacity held back) left 1 to 18 tracks, and those at 1 track missed the slack correlation or
a stage margin. The overflow stays open in ``signoff/pending``. An SRAM strap pitch of 4.032 um
cleared the SRAM column but raised the drop estimate to 2.17%, over the 2% of the top.

Buffers
-------

.. list-table:: Placed cells of the top by kind, final layout
   :header-rows: 1

   * - Kind
     - p14 rebuilt
     - commit ``720c538``
     - Reason
   * - Crosstalk and slew repair (``load_slew``)
     - 14,917
     - 1,297
     - slew and load on the aligned bus and the response buses
   * - Setup repair (``rebuffer``, ``wire``, ``max_length``)
     - 6,619
     - 4,180
     - repeaters of the aligned bus (about 330 um) and the response hops
   * - Hold repair (``hold``)
     - 4,087
     - 3,651
     - reply and configuration inputs, whose minimum delay is 0 at the tree's mean arrival
   * - Planned drops and trunk repeaters
     - 0
     - 3,780
     - the bus plan
   * - Port buffers
     - 3,739
     - 3,773
     - one at every port, which sign-off's electrical check asks for at the outputs
   * - All placed cells but taps
     - 37,760
     - 24,663
     -

Repeatability
-------------

Two runs of the rebuilt p14 layout at 4 threads, one of them beside two other layouts, wrote
byte-identical placed, clock-tree and global-route DEF files. The spread of -40 to -97 ps at global
route in run p08 is not seen at a pinned thread count.

Not done here
-------------

The partition's one track of overflow was tried with placement densities from 0.55 to 0.66, padding
of the ``*332*`` cells, core straps at 8.1 and 10.8 um and on-grid via stacks (1 to 11 tracks), and
stays open. Sign-off ran on none of these layouts. Run p16 signs off the final ones.
