Partition placement: SRAM columns
=================================

Run p01 placed the partition at commit ee6e534 (RTL) with the flow of commit
ff83bb7, at SS in func, with scan flops swapped and 8 chains stitched.

The first floorplan stood the template SRAMs in pairs at the boundaries of
slot columns 0/1 and 2/3. The layout picture showed the pins of slots 0 and 3
facing empty strips at the core's edges, so their merge logic had to reach
across the SRAMs. The SRAMs were then rearranged: even slots are MY at the
west of their column and odd slots R0 at the east, so slots 1 and 2 stand
back to back in the middle and every pin edge faces a logic channel.

.. list-table::
   :header-rows: 1

   * - Arrangement
     - Worst setup slack
     - Merge into SRAM address
   * - Pairs at the column boundaries
     - +49.1 ps
     - +115.0 ps
   * - Pairs in the middle (kept)
     - +36.1 ps
     - +124.1 ps

The worst path in both runs is the lane select and majority tag check
(``cluster_valid[6]`` to ``g_slot[0].u_slot.lane_error``), which does not
touch the SRAMs. Its change is within the spread of placement from one
floorplan to another. The kept arrangement gives the merge, which has the
least slack on paper, 9 ps more.

Placed, the partition holds 16,488 cells, of which 4 are SRAMs, 1,412 taps,
3,610 scan flops, 91 clock gates and 1,525 repair buffers and inverters.
Utilization is 46.3% at the floorplan and 47.4% placed, in a core of
151.0 by 75.6 um. Hold with ideal clocks shows -7.4 ps at the bus and
scan inputs, which is left to the clock tree stage.
