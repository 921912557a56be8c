Clock trees designed for the floorplans, and hold repair with the kit's hold cells
==================================================================================

Run p20 is the series of layouts that replaced both clock trees of release 1.1 (commit
``ec4e3cf``), measured in run p19. Every layout was built from the same synthesized netlists at
4 or 8 threads. Each idea was judged at the clock tree stage (insertion, hold cells, worst slack)
and the survivors were taken to the extracted routes. Figures below are the project's clock report
(``CLOCK`` lines, the mean of early and late arrival over every register) and the stage logs'
``hold buffers`` counts, which count every cell that hold repair added. Sign-off's own readings
of the taken layouts are in run p21.

Partition
---------

The release 1.1 tree was the tree builder's, on RVT buffers, with the ``clk`` pin 47 um from the
west end and 91 ICGx1 RVT gates heading their branches. It reached the registers in seven or eight
levels.

.. list-table:: Partition at the clock tree stage
   :header-rows: 1

   * - Tree
     - Insertion SS / FF (ps)
     - Levels
     - Hold cells
     - Template SRAM lead at FF (ps)
   * - Release 1.1
     - 297.1 / 158.8
     - 7 to 8
     - 1,225
     - 66 to 73 over the mean
   * - LVT buffers, clock on M5 and M6
     - 218.2 / 124.8
     - 6
     - 740
     - 53 to 67 over the mean
   * - and ``clk`` at the middle of the north edge
     - 208.9 / 116.1
     - 5 to 6
     - 553
     - 38 to 44 over the mean
   * - and ICGx2 LVT gates (taken)
     - 183.6 / 106.8
     - 5
     - 499
     - 34 to 40 over the launch registers
   * - SRAM launch registers 20, 25 or 30 ps late, as skew in the tree
     - 210.6, 211.8, 205.8 / 119.8, 121.4, 119.4
     - 6 to 7
     - 206, 269, 354
     - 51 to 59, 58 to 68, 61 to 67 over the launch registers
   * - Trial tree first, then each SRAM's launch registers late by its shortfall
     - 206.3 / 118.7
     - 5 to 8
     - 627
     - 61 to 66
   * - A buffer on each leaf net of the launch registers
     - 190.2 / 110.1
     - 5
     - 1,221
     - 65 to 72

The branch to a template SRAM has three buffers after the root (driver, wire, buffer at the pin)
and the register tree five levels, so on the fast tree an SRAM leads its launch registers by 34 to
40 ps at FF, not the 66 ps that the plan asked for. Making the launch registers late does buy the
lead, but the tree builder then lengthens the whole tree by about 20 ps, and their own input and
scan paths need hold cells. A buffer per leaf net overshot by up to 130 ps on large leaves and cost
1,221 hold cells. Hung on the port's net instead of the root buffer's, the SRAM drivers loaded the
weak driver that the constraints put on ``clk`` and made every register 32 ps later. Without any
of these, hold at the 296 SRAM inputs is met with no cell on them, because the launch registers'
clock-to-output and the address and data logic make up the rest of the 55 ps hold (worst SRAM
input hold in run p21). The taken tree keeps the SRAM branches as they were, and its clock file
reports each SRAM's lead over its launch registers.

Moving ``clk`` to the middle let the placer move every other north pin, which moved the top's
configuration branch registers off their sites. The pin is now placed after the others, on the
free M5 track nearest the middle, and every other pin stays where it was.

Hold at the partition was repaired at the clock tree stage and again at global route. The global
routes put neighbouring scan flops up to 15 ps apart where the extracted routes did not, and the
second repair added 365 cells on scan links. The partition now repairs hold behind the tree and on
the extracted routes, for the ends under the margin alone.

.. list-table:: Partition hold cells on the final layout
   :header-rows: 1

   * - Flow
     - Clock tree
     - Global route
     - Route
     - Final
   * - Release 1.1
     - 1,225
     - 451
     - 0
     - 1,676
   * - New tree
     - 391
     - 365
     - 0
     - 756
   * - and no repair on the global routes
     - 391
     - 0
     - 1
     - 392
   * - and the kit's hold cells (taken)
     - 146
     - 1
     - 1
     - 148

Of the 756 cells, 351 sat on scan links, 370 behind the bus and configuration inputs and 8 behind
``scan_in``. The kit's HB1xp67 to HB4xp67 cells are barred with the other cells of fractional drive,
and are now let in for hold repair alone. HB1xp67 gives the delay of BUFx2 on 80% of its width.

Top
---

The release 1.1 tree was the tree builder's, with the partition ``clk`` pins on it. It padded the
top's registers to the partitions' pins plus their 291 ps of insertion, up to 17 levels, and then
added buffers at the partition pins. The taken tree distributes ``clk`` to the four partition pins
over a buffered H of its own (BUFx16f LVT at most 170 um apart, on M6 and M7), from a port above the
row, and feeds the delay-line SRAMs over a second buffered trunk. The top's registers keep the tree
builder's tree, and buffers in front of its root set them 20 ps ahead of the partitions' registers
at FF, as release 1.1 did. The instruction words leave a partition on its own clock and meet hold at
the top's ports against the top's mean, so the partitions cannot run earlier.

.. list-table:: Top at the clock tree stage (final layout where noted)
   :header-rows: 1

   * - Tree
     - Insertion SS / FF (ps)
     - Hold cells
     - Note
   * - Release 1.1
     - 570.3 / 337.0
     - 2,803 (3,931 final)
     -
   * - Release 1.1 tree, new partition views
     - 505.2 / 299.0
     - 3,181 (3,232 final)
     - 477.1 / 279.7 final
   * - H, port at the middle of the row, registers balanced to the partitions
     - 420.8 / 257.9
     - 3,496
     -
   * - and ICGx2 LVT gates
     - 429.5 / 263.6
     - 6,441 (7,212 final)
     - 285 tracks of global-route overflow; not taken
   * - and reply registers 20 ps early, as skew in the tree
     - 438.5 / 264.2
     - 4,468
     - the tree gave them about 12 ps at FF, and the SRAM lead fell to 49 ps; not taken
   * - H, kit's hold cells
     - 406.9 / 251.1 final
     - 4,264 final
     - 2,960 cells on the instruction words
   * - and partitions 20 ps late at FF
     - 382.8 / 237.1 final
     - 1,888 final
     - SRAM lead 32 to 35 ps at FF, 512 cells on SRAM write data
   * - and a buffered SRAM trunk, BUFx12f at each SRAM
     - 379.1 / 234.8 final
     - 1,270 final
     - SRAM lead 57 to 61 ps at FF
   * - and the port 40 um west of the middle (taken)
     - 403.5 / 240.0 final
     - 1,117 final
     - SRAM lead 77 to 79 ps at FF
   * - and slowed port buffers within 25 um (taken)
     - 404.7 / 240.7 final
     - 940 final
     - 362 port buffers changed

Early reply registers were tried first for the ports, as the plan allows. The hold from
``port_payload`` into ``bypass_payload`` is a direct register-to-register path, so the offset moved
the misses there (design review DR-26), and the tree builder gave the registers about 12 of the 20 ps
at FF. Faster clock gates made hold worse at the top, where the gated branches came earlier than the
registers they are balanced with. Balancing the top's registers to the partitions' exactly cost
2,960 cells on the instruction words, whose hold at the top's ports was met in release 1.1 only
because the partitions ran late. The SRAM trunk at first left the SRAMs 32 ps ahead of the registers
that launch into them, because one unbuffered wire of about 300 um joined the port to the SRAM
columns. Buffered, and with the port 40 um nearer the columns, the lead is back at 77 to 79 ps.

The remaining hold cells sit behind the reply and configuration inputs, whose budgets start at the
mean arrival. Each of these ends misses by 30 to 45 ps at FF before repair: 10% of the 240 ps tree
(the derates on both clock paths, since sign-off gives a port path no common-path credit, run p19),
8 ps of uncertainty and about 9 ps of hold time, less the port buffer. Changing every reply port
buffer to HB4xp67 took the count to 708, but the cell's weak drive slowed long wires by up to 150 ps
at SS, and the clock tree stage fell 32 ps below zero. With the change made before setup repair,
that repair moved ``u_config_decoder.cfg_in_ready``'s clock 63 ps early, which broke the clock tree
stage's margin (-57.5 ps against 35). The change is now made after setup repair, to buffers that
drive one register within 25 um. A reach of 30 um gave 760 cells, but the global-route stage then
read 29.3 ps below the extracted slack on a partition response path, against its margin of 25 ps.

The top's finishing ECO repairs slew on the extracted routes, which resized port buffers to faster
cells and took up to 7.3 ps of input hold at FF. It now repairs the ends under the route stage's hold
margin once more after the slew repair.

.. list-table:: Stage margins of the taken top, worst setup at SS (ps)
   :header-rows: 1

   * - Stage
     - Worst setup
     - Difference from the extracted 94.3
     - Margin
   * - Placement
     - 96.5
     - 2.2
     - 47
   * - Clock tree
     - 83.2
     - -11.1
     - 35
   * - Global route
     - 89.3
     - -5.0
     - 25

Top clock power
---------------

Sign-off's ``clock_power_mw`` of the taken top is 2.53 mW at TT on the workload (run p21), above
release 1.1's 2.47 mW (2.473, run p19). By sign-off's own power of each instance, the tree builder's
buffers draw 1.76 mW (1.93 in release 1.1), the SRAM branch 0.47 mW (0.39), the partition H 0.19 mW
(0.04 for the pin buffers of release 1.1) and the clock gates 0.10 mW. The H and the SRAM trunk
drive about 700 um of M6 and M7 wire that release 1.1's tree shared with the branches to its
registers. Each attempt below changed the taken top alone, was built to the final layout and ran
sign-off's power check by itself.

.. list-table:: Top clock power attempts (sign-off ``--only power``)
   :header-rows: 1

   * - Attempt
     - Clock power (mW)
     - Hold cells
     - SRAM lead at FF (ps)
     - Clock tree stage margin (ps, limit 35)
   * - Taken layout
     - 2.53
     - 943
     - 77
     - -11.1
   * - BUFx6f at each SRAM
     - 2.49
     - 925
     - 74
     - -36.2
   * - BUFx6f at each SRAM, BUFx12f on the H and the SRAM trunk
     - 2.47 (2.467)
     - 923
     - 78
     - -38.3
   * - Register tree of BUFx4 and BUFx8 alone
     - 2.50
     - 984
     - 78
     - -31.0
   * - All three
     - 2.43 (2.428)
     - 778
     - 62
     - -45.6

The second and the last came in under release 1.1 (by 0.006 and 0.045 mW), and their clock tree
stages read 38.3 and 45.6 ps below the extracted slack. The last also left the SRAMs 62 ps ahead of
their launch registers at FF, under the 70 ps that their hold asks for. Smaller cells on the long wires slow the H, which makes the partitions
later, and the tree builder's register tree then changes in ways that the stage's placement
estimate reads differently from the routes. The top's clock power stays open, with the taken
layout's 2.53 mW.

Global-route hold at the top
----------------------------

The top sets no hold repair on the global routes, yet its global-route stage added 1,095 hold cells
in release 1.1. They come from the setup repair there, which also mends hold at the ends that it
finds failing (tool log excerpt in ``tools/logs``): 42, 11 and 1,042 cells in three rounds, the last
stopped at the repair's buffer limit. The top's setup now says so. On the taken layouts the same
repair added 35 cells at the top and none at the partition.

Not run here
------------

Sign-off, flat timing, the SRAM hold check, scan shift and power of the taken layouts are in run
p21. The partition's sign-off ran once on the intermediate layout of commit ``ef36c3a`` (new tree,
buffers for hold, 756 cells) and passed 30 checks. The top's whole sign-off of that commit was
stopped unfinished.
