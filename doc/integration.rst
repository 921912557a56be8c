Chiffchaff-MRG integration notes
================================

Chiffchaff-MRG is delivered as one hard block, ``mrg_top``, for each of the
chip's four pipelines. It contains its four partitions, so you place and route
it as a single macro. These notes give what you need at its boundary. The
ports, registers and packet format are in the interface specification.

Hand-off views
--------------

``make handoff`` rebuilds every view from a clean checkout and writes them to
``build/handoff/``, with one folder for each level. The partition's views are
the ones that the top was built against, and you need them only to time the
block flat.

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - GDS
     - The top with its partitions and SRAMs merged in
   * - LEF
     - Abstract with pins and obstructions, the notch left free
   * - Liberty
     - Timing view for each corner (SS, TT and FF)
   * - Netlist
     - Final Verilog netlist of each level, with scan
   * - SPEF
     - Extracted parasitics of each level, one file for each corner
   * - SDC
     - Constraints of each level in ``func`` and in ``shift``
   * - Scan chains
     - Order of the flops in every chain of each level

The LEF and Liberty views of both levels are also committed in ``handoff/``,
and sign-off proves them equal to the ones that ``make handoff`` rebuilds.
The kit's extraction rules describe one interconnect corner, so the three
SPEF files of a level hold the same parasitics, and the corners differ in
their cell views only.

The Liberty views are written one corner at a time from constraints without
``set_driving_cell``. Their arcs therefore include no driver, and your own
driver and load are added by your timing run. They are written from the
functional constraints with ``scan_en`` left free, so ``scan_en`` has its
setup and hold checks against ``clk`` like every other input. Time it in
shift mode, and hold it at 0 by case analysis in functional mode. The SRAM timing inside them
rests on the PDK's typical-only SRAM views, so treat it as an estimate.

Clock and reset
---------------

``clk`` is the only clock. Drive it at 943 ps in functional mode and at 10 ns
in scan shift. The block's clock tree is balanced inside, and the Liberty view
gives its insertion delay. Sign-off reads these arrivals at the registers of
the extracted layout of run p23, as the mean of early and late arrival:

.. list-table::
   :header-rows: 1

   * - Corner
     - Top's registers, mean
     - Inside a partition, from its ``clk`` pin, mean
     - Hand-off view of the top, ``max_clock_tree_path``
   * - SS
     - 408.9 ps
     - 190.1 ps
     - 407.4 to 446.9 ps
   * - FF
     - 249.6 ps
     - 110.0 ps
     - 263.8 to 282.0 ps

The view's figures are its latest register with the late derate, over its
range of input slews. The partition's own view gives 184.8 to 216.3 ps at SS
and 113.4 to 126.9 ps at FF. The top reaches the four partition ``clk`` pins over a
buffered H of its own, and the partitions' registers run 22 to 25 ps after
the top's at FF, which the instruction-word hold at the ports and the
partitions' input budgets allow. The delay-line SRAMs are clocked 84 to
105 ps ahead of the top's registers at FF, which covers their hold
without cells on their inputs.

``rst_n`` is active low and may be driven asynchronously, because it is
synchronized inside by two flops that stay off the scan chains. Keep ``clk``
running while ``rst_n`` is low, since every register reset inside is
synchronous, and hold ``rst_n`` low for at least 8 cycles. A reset always
covers the whole block. The top clears the bus valids and the traffic enable
two edges before a partition leaves reset. The interface specification's
Reset section gives the edges at which the word valids, ``cfg_out_valid``
and ``cfg_in_ready`` go to 0 after ``rst_n`` falls.

Port budgets
------------

The block is timed with these external delays in functional mode. Every port
is assumed to be driven by a ``BUFx2_ASAP7_75t_R`` and to drive 4 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget in ``func``
   * - ``reply_*``
     - input delay 470 ps
   * - ``cfg_in_valid``, ``cfg_in_data``, ``cfg_out_ready``
     - input delay 380 ps
   * - ``cfg_in_ready``, ``cfg_out_valid``, ``cfg_out_data``
     - output delay 380 ps
   * - ``insn_word``
     - output delay 380 ps
   * - ``scan_*``
     - 30% of the period
   * - ``rst_n``
     - asynchronous

In ``shift`` every port has 30% of the 10 ns period.

Outline, pins and power
-----------------------

The block is 675.216 by 225.180 um, a 3:1 rectangle less a notch of 225.072
by 112.590 um at its northeast corner. The notch is left for the
packet-buffer neighbour and holds no cell, pin, wire or strap of the block on
any layer. The abstract LEF obstructs only the block's own two rectangles on
every layer, so the notch is free for the neighbour's cells and wires.

The pins lie on these edges and layers, as read from the committed abstract
(``scripts/pin_table.py handoff/mrg_top/mrg_top.lef`` writes this table):

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layers (pins)
     - From, to along the edge (um)
   * - West
     - ``cfg_in_data``
     - M4 (37), M6 (27)
     - 88.0 to 99.5
   * - West
     - ``cfg_in_ready``
     - M4 (1)
     - 98.2 to 98.2
   * - West
     - ``cfg_in_valid``
     - M4 (1)
     - 98.3 to 98.3
   * - West
     - ``cfg_out_data``
     - M4 (38), M6 (26)
     - 86.5 to 135.3
   * - West
     - ``cfg_out_ready``
     - M6 (1)
     - 93.3 to 93.3
   * - West
     - ``cfg_out_valid``
     - M6 (1)
     - 93.2 to 93.2
   * - West
     - ``reply_data``
     - M4 (208), M6 (152)
     - 106.8 to 211.5
   * - West
     - ``reply_hit``
     - M4 (8), M6 (4)
     - 112.4 to 213.1
   * - West
     - ``reply_ptr``
     - M4 (58), M6 (38)
     - 110.9 to 212.7
   * - West
     - ``reply_tag``
     - M4 (38), M6 (34)
     - 112.0 to 213.0
   * - West
     - ``reply_valid``
     - M4 (7), M6 (5)
     - 113.1 to 213.2
   * - North
     - ``clk``
     - M5 (1)
     - 297.5 to 297.5
   * - North
     - ``rst_n``
     - M5 (1)
     - 222.3 to 222.3
   * - North
     - ``scan_en``
     - M5 (1)
     - 49.2 to 49.2
   * - North
     - ``scan_in``
     - M5 (30)
     - 1.2 to 440.1
   * - North
     - ``scan_out``
     - M5 (30)
     - 31.0 to 440.0
   * - South
     - ``insn_word``
     - M5 (3072)
     - 27.5 to 649.1
   * - East
     - ``scan_in``
     - M4 (5), M6 (3)
     - 84.3 to 84.7
   * - East
     - ``scan_out``
     - M4 (4), M6 (4)
     - 84.1 to 84.9

Positions run from the southwest corner along each edge. No pin lies on the
notch edges. The east pins, below the notch, are ``scan_in[37:30]`` and
``scan_out[37:30]``, the chains of partition 3, which lies under the notch.
The other chains' ports are on the north edge.

The replies come from the far side of the pipeline and enter on the west,
while the instruction words leave on the south edge toward the adjacent
processors. The block routes no signal above M7.

Supply
------

``VDD`` and ``VSS`` are pins on M9, the block's straps of 2 um, a pair every
6.25 um over the whole block outside the notch. The chip's mesh reaches them
at bumps on M9, spaced 50 um apart for each rail, each with a 16 um pad over
the two or three straps of its net below it, the ground bumps half a pitch
north of the power bumps. ``signoff/mrg_top.toml`` lists every feed point.
The 3% static drop of the requirements is shared out as 1% inside a partition
and 2% in the top, from the bumps down, so the chip must hold the bumps at
its supply voltage. The block draws 186.46 mW on its workload at TT (run p23).

Scan
----

The block has 38 scan chains of at most 500 flops each, on ``scan_in[37:0]``
and ``scan_out[37:0]``. Chains 0 to 5 are the top's own, of 484 or 485 flops,
and chains 6 + 8p to 13 + 8p belong to partition p, of 451 or 452 flops. The
order of the flops in each chain is in the hand-off as
``LEVEL_scan_chains.txt``, stitched by location from ``scan_in`` to
``scan_out``. The reset synchronizer is on no chain. The scan flops shift through their ``QN``
output, so a bit is inverted once for every flop that it passes, and your
patterns must follow that inversion along each chain. Hold ``scan_en`` at 0 in
functional mode and at 1 during shift, and shift at 10 ns.

Bring-up
--------

After reset, traffic is disabled and the block is ready for configuration.
Bring it up in this order:

#. Reset the block as given under Clock and reset, and wait for
   ``cfg_in_ready``.
#. Write each cluster's DELAY register from its lookup latency, as the
   specification derives it in section Choosing the delays. Traffic is still
   stopped at this point, which the DELAY writes require.
#. Write the LANE registers and the SLOT registers of each partition.
#. Load the template tables with template write packets.
#. Write CONTROL to 1 to enable traffic.
#. After some traffic, read the ERRORS counters. A lane that counts errors
   selects a cluster whose delay is wrong. Where every lane of a slot that
   does not select its reference cluster counts errors, check the reference
   cluster's delay first.

To load new templates later, write CONTROL to 0 and send the template
packets straight after it. The block holds ``cfg_in_ready`` low for the drain
that follows the write, until the lookups in flight have read their
templates, and no template word is lost. Every write of 0 to CONTROL starts
this drain, also one that finds traffic already stopped.
Then write CONTROL to 1. LANE and SLOT registers can be rewritten while
traffic runs.

What must be avoided
--------------------

* Never write DELAY while traffic runs. The cluster's replies in flight are
  lost and its lanes stay invalid while the line refills.
* A template write sent while traffic runs is dropped, and only the REFUSED
  counter records it.
* Holding ``cfg_out_ready`` low while reads are issued eventually stalls
  ``cfg_in``, because every read waits for room for its response.
* Driving ``scan_en`` high in functional mode shifts the chains and corrupts
  the block's state.
* Stopping ``clk`` while ``rst_n`` is low leaves the block unreset, because
  every reset inside is synchronous.

Known limits of this release
----------------------------

* Global routing of the top ends with no overflow, and of the partition with
  1 track over on 1 gcell edge. The detailed router clears it and sign-off's
  routing check passes (run p23; README, Open items).
* The SRAM views are typical only and stand in at every corner, so every
  figure that rests on them is an estimate.
* A lane on a misaligned reference cluster is dispatched with its stale
  reply, with lookups back to back or far apart, and the tag errors are
  counted on the aligned lanes.
