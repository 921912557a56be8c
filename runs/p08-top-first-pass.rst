Top: first pass through routing and sign-off
============================================

Run p08 took the top from floorplan through clock tree, global and detailed
routing, fill, extraction and GDS (commit 5561d0b, with the first wire RC
table), and ran its whole sign-off. The first whole run, on a layout before
the last changes, failed two items and was stopped during DRC::

    fail unlisted/shift: rst_n (asynchronous) to u_reset_sync.first_stage (clk), no [[crossing]] entry
    hold/shift: scan_en to scan flops' SE pins, -37 to -44 ps

The reset's crossing was listed for the functional mode only. Scan shift
sees the same crossing, because the synchronizer's flops stay out of the
chains, and it now has an entry of its own. The shift enable's hold is the
same fault as in the partition (run p04): the flow repairs with scan_en held
at 0. At the top, seven buffers behind the enable's port buffer, placed in
the clock-tree stage, cover it.

Three causes decided the top's clock tree and hold repair:

* The tree builder clocked the eastern partitions about 90 ps early, which
  failed hold on ``insn_word``. Each partition's ``clk`` pin is now aimed from
  its own timing views, with FF deciding, so that its registers follow the
  top's by 27 to 31 ps at FF (59 to 78 ps at SS).
* One 100 um wire to each delay-line SRAM clock pin cost about 200 ps and
  overloaded a tree tap. The SRAMs now have their own branch off the clock
  port, with a buffer beside each.
* Repairing hold on the global-route estimate added 6,961 hold buffers, and
  routing then moved the skew between gated branches by tens of ps anyway.
  Hold is now repaired behind the tree and once more on the extracted
  routes, which touched 68 nets and left 2,670 hold buffers, about 4.5 on
  each of the 580 reply and configuration inputs. Those follow from the
  locked minimum input delay of 0 against the mean clock arrival, with 5%
  derate on a tree of about 550 ps.

.. list-table:: Worst slack by stage, ps
   :header-rows: 1

   * - Stage
     - SS setup
     - SS hold
     - FF setup
     - FF hold
   * - Placement (SS only)
     - +89.4
     - +20.2
     -
     -
   * - Clock tree, before repair
     - -20.2
     - -67.4
     - +266.9
     - -47.0
   * - Clock tree
     - +0.8
     - +35.3
     - +262.4
     - +6.5
   * - Global route, no hold repair
     - -29.4
     - -77.5
     - +274.9
     - -23.3
   * - Routed, extracted
     - +59.9
     - +14.0
     - +292.1
     - +6.2

The detailed router left no violation and no wiring fault, with signals on
M2 to M7 and straps to M9. Global routing ended with 1,702 gcell edges over
the adjusted capacity, all with free tracks left. The top holds 33,478
standard cells, of which 25,184 are repair buffers on the 552-bit aligned,
spine and hop buses, 2,903 flops, 81 clock gates and 355 clock buffers, all
LVT or RVT. Register insertion is 559 ps at SS and 336 ps at FF, with 57 and
37 ps of skew after routing.

The project's own checks on the routed top all passed: the floorplan and
scan check (2.998:1 outline, a notch of 224.6 by 112.3 um, channels of
10.3 um, 3,835 pins on their edges, macros R0 or MY, 6 chains of 483 to 484
flops), the measurements, the scan shift simulation through all 38 chains,
and flat timing at SS and FF in both modes, with worst functional slacks of
+12.3 ps setup at SS and +6.3 ps hold at FF.

Not settled in this run: the flow's own drop estimate read about 9% at the
delay-line SRAM supply pins, against the top's 2%, which is not sign-off's
figure; and global routing gave worst setup slacks from -40 to -97 ps on
identical inputs between runs. The whole sign-off of this layout was
stopped once both levels had been rebuilt with the refitted wire RC table
(run p09).
