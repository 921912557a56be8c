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
     - Extracted parasitics of each level
   * - SDC
     - Constraints of the top in ``func`` and in ``shift``

The Liberty views are written one corner at a time from constraints without
``set_driving_cell``. Their arcs therefore include no driver, and your own
driver and load are added by your timing run. The SRAM timing inside them
rests on the PDK's typical-only SRAM views, so treat it as an estimate.

Clock and reset
---------------

``clk`` is the only clock. Drive it at 943 ps in functional mode and at 10 ns
in scan shift. The block's clock tree is balanced inside, and the Liberty view
gives its insertion delay.

``rst_n`` is active low and may be driven asynchronously, because it is
synchronized inside. Keep ``clk`` running while ``rst_n`` is low, since every
register reset inside is synchronous, and hold ``rst_n`` low for at least 8
cycles. A reset always covers the whole block.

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

The block is a 3:1 rectangle of about 690 by 230 um with a notch at its
northeast corner, one third of its width by half its height. The notch is
left for the packet-buffer neighbour and holds no cell, pin, wire or strap of
the block.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
   * - West, above the partition row
     - ``reply_*``, ``cfg_*``
   * - South
     - ``insn_word``
   * - North, west of the notch
     - ``clk``, ``rst_n``, ``scan_*``
   * - Notch edges and east
     - None

The replies come from the far side of the pipeline and enter on the west,
while the instruction words leave on the south edge toward the adjacent
processors. The block's M8 and M9 meshes are fed at bumps on M9, spaced
50 um apart for each rail with 16 um pads, and the block routes no signal
above M7. The block draws about 196 mW on its workload at TT.

Scan
----

The block has 38 scan chains of at most 500 flops each, on ``scan_in[37:0]``
and ``scan_out[37:0]``. Chains 0 to 5 are the top's own, and chains 6 + 8p to
13 + 8p belong to partition p. The scan flops shift through their ``QN``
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
   selects a cluster whose delay is wrong.

To load new templates later, write CONTROL to 0 and send the template
packets straight after it. The block holds ``cfg_in_ready`` low until the
lookups in flight have read their templates, and no template word is lost.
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
