Clock trees of release 1.1, measured for the release 1.2 clock plan
===================================================================

Run p19 measures the clock trees of both levels on the release 1.1 layouts, so that the release
1.2 clock plan starts from measured figures. The layouts were rebuilt by ``make handoff
THREADS=4`` in a clone at commit ``9fd4cb0``, whose layouts and flow are those of ``ec4e3cf``.
They match run p18: 18,421 placed cells in the partition, 25,218 in the top, and the same stage
and sign-off slacks.

These commands were run on them, the partition first:

.. list-table::
   :header-rows: 1

   * - Command
     - Time
     - What it gives
   * - ``make clock-measure LEVEL=mrg_partition``, then ``LEVEL=mrg_top``
     - 4 and 5 s
     - the tables of ``build/LEVEL/clock_measure.txt``, on the flow's own ``final.spef``
   * - ``make clock-report LEVEL=mrg_partition CLOCK_STAGE=final``, then ``LEVEL=mrg_top``
     - 5 and 6 s
     - the project's clock report
   * - ``signoff run signoff/mrg_partition.toml --only slack,clocks,power -j 4``
     - 8.2 min
     - ``SIGNOFF PARTIAL mrg_partition (not signed off): 3 passed``
   * - ``signoff run signoff/mrg_top.toml --only slack,clocks,power -j 4``
     - 21.7 min
     - slack passed (``36 of 36 items passed, 1024 s``), then the run stopped without a verdict
   * - ``signoff run signoff/mrg_top.toml --only power -j 4``
     - 6.5 min
     - ``SIGNOFF PARTIAL mrg_top (not signed off): 1 passed``, ``power_mw=91.935``
   * - ``signoff run signoff/mrg_top.toml --only clocks -j 4``
     - 23.9 min
     - ``SIGNOFF PARTIAL mrg_top (not signed off): 1 passed``
   * - sign-off's timing sessions of ``func`` at SS and FF, run again with one path report at the end
     - 0.5 and 1.1 min
     - the input hold paths below

``make clock-measure`` is new in this run. It runs ``scripts/clock_measure.tcl`` on a level's
final database at SS and FF and writes plain tables of the tree, the insertion, the hardened
blocks' clock pins, hold with and without the hold buffers, and the placed cells by kind. It stops
with an error on a missing database, DEF or timing view, and on a file or report that it cannot
read. In a clone with an empty build folder it ended ``ERROR: clock-measure:
.../build/mrg_top/final.odb is missing``, and with a ``cts.def`` cut short before its components
it ended ``no COMPONENTS section in .../cts.def``, both with a non-zero exit.

Figures below name their source: "sign-off" for the sign-off runs above, "clock report" for
``make clock-report``, and "measure" for ``make clock-measure``.

Clock trees
-----------

Both trees are the tree builder's, with the SRAM branches and the partition pin delays that each
level's clock file adds. Levels count the buffers, inverters and clock gates between the ``clk``
port and a clock pin. Wire lengths are the centre lines of the routed clock nets in
``final.odb``.

.. list-table:: Clock trees (measure)
   :header-rows: 1

   * - Figure
     - ``mrg_partition``
     - ``mrg_top``
   * - Buffers
     - 346: 317 ``BUFx12f``, 13 ``BUFx8``, 7 ``BUFx4``, 4 ``BUFx6f``, 5 ``BUFx2``, all RVT
     - 344: 138 ``BUFx12f``, 70 ``BUFx8``, 136 ``BUFx4``, all LVT
   * - Inverters
     - none
     - none
   * - Register levels, least to most
     - 7 to 8 (700 at 7, 2,910 at 8)
     - 15 to 17 (2,222 at 15, 640 at 16, 46 at 17)
   * - Macro clock pins
     - SRAMs at levels 3 to 5
     - SRAMs at level 8, partition ``clk`` pins at level 9
   * - Clock gates
     - 91 ``ICGx1``, at levels 4 to 7, with 3,528 of the 3,610 registers behind them
     - 82 ``ICGx1``, at levels 11 to 14, with 2,750 of the 2,908 registers behind them
   * - Clock wire, M2 / M3 / M4 / M5 / M6 / M7 (um)
     - 1,004 / 2,095 / 3,180 / 2,161 / 4,120 / 0
     - 1,055 / 1,770 / 1,686 / 806 / 4,520 / 1,266
   * - Clock wire in all, vias, nets
     - 12,559 um, 14,344 vias, 438 nets
     - 11,102 um, 11,654 vias, 427 nets
   * - Skew at the registers, SS / FF (sign-off)
     - 19.2 / 17.8 ps
     - 26.9 / 16.3 ps

In the partition, the slot word and carry gates (191 and 127 registers) sit at levels 4 and 5, the
lane, payload and configuration gates (38 to 76 registers) at level 5, and the counter, select and
reference gates (4 to 16 registers) at levels 6 and 7. In the top, the port, bypass and aligned
gates of each delay line and the spine's payload gates (48 gates) have 45 registers each, the
delay lines' delay and fill gates 5 and 6, and the configuration gates 3 to 78, all at levels 11
to 14. The flow asks for clock routes from M4 up, yet a quarter of each tree's wire lies on M2
and M3. That was not looked into further.

Insertion at the registers
--------------------------

Both readers take the midpoint of the early and late arrival of the rising edge at the same
register clock pins: sign-off's ``clock_arrival`` leaves out macros and clock gates, and the clock
report counts the edge-triggered registers that are not macros, 3,610 and 2,908 pins in both.
Both time with the same SDC and its 5% early and late derates.

.. list-table:: Register insertion, mean (least to most), ps
   :header-rows: 1

   * - Level and corner
     - Sign-off ``clock_arrival``
     - Clock report
     - Same reading on sign-off's SPEF
     - Late arrival alone (measure)
   * - ``mrg_partition`` SS
     - 290.7 (282.8 to 301.9)
     - 292.2 (282.6 to 303.8)
     - 290.7 (282.7 to 301.9)
     - 320.1 (309.5 to 331.6)
   * - ``mrg_partition`` FF
     - 155.4 (146.9 to 164.7)
     - 155.7 (147.4 to 165.4)
     - 155.3 (146.8 to 164.7)
     - 169.0 (159.4 to 179.0)
   * - ``mrg_top`` SS
     - 565.3 (552.8 to 579.7)
     - 555.2 (542.0 to 569.1)
     - 565.3 (552.9 to 579.7)
     - 596.1 (582.5 to 607.1)
   * - ``mrg_top`` FF
     - 336.6 (329.5 to 345.8)
     - 328.2 (320.9 to 337.0)
     - 336.6 (329.5 to 345.8)
     - 350.6 (342.8 to 358.9)

Sign-off's TT means are 203.8 ps (partition) and 419.8 ps (top). Its clocks check passed at both
levels (10 of 10 items): in func the port registers lie within 8.3 ps (partition) and 11.2 ps
(top) of the mean, against 47.15 ps, and the clock pin slew at TT is 29.3 and 31.8 ps, against
60 ps.

The two readers differ by their parasitics alone. With sign-off's own SPEF read into the clock
report's session, the same reading gives sign-off's figures within 0.1 ps, although that session
holds both corners and sign-off's one. Sign-off extracts afresh, with the kit's via resistances
set on the cut layers, and its clock tree nets carry 6.7% (partition) and 6.9% (top) less
capacitance and 1.9% more resistance than the finishing stage's ``final.spef``. On the
partition's short nets the capacitance counts most, so sign-off reads the tree 1.5 ps earlier at
SS. On the top's long trunks the resistance counts most, so sign-off reads it 10.1 ps later at SS
and 8.4 ps later at FF. The wire from ``clkbuf_3_1_0_clk`` to ``clkbuf_4_3__f_clk``, on the way
to ``u_partition_3``, gives 13.2 ps at SS on the flow's parasitics and 17.5 ps on sign-off's. A
reader that took the late arrival alone would add 28 to 41 ps at SS and 13 to 22 ps at FF to
every figure.

Partition clock pins at the top
-------------------------------

Each partition's ``clk`` pin is a leaf of the top's tree, and the top's clock stage put three
``BUFx4`` in front of each to reach the partition's view. The partition's own insertion comes from
its timing view (``max_clock_tree_path`` at a sharp edge, the latest register with the late
derate). The sum is where the partition's latest register lands, against the top registers' mean.

.. list-table:: Partition clock pins, midway arrivals (measure), ps
   :header-rows: 1

   * - Instance
     - Pin, SS / FF
     - Ahead of the three delay buffers, SS / FF
     - Pin plus view (296.6 / 162.0), SS / FF
     - Over the top's mean (555.2 / 328.2), SS / FF
   * - ``u_partition_0``
     - 326.3 / 192.8
     - 250.8 / 148.7
     - 622.9 / 354.8
     - +67.7 / +26.6
   * - ``u_partition_1``
     - 325.7 / 191.9
     - 248.3 / 146.9
     - 622.3 / 353.9
     - +67.2 / +25.7
   * - ``u_partition_2``
     - 327.9 / 193.4
     - 251.1 / 148.7
     - 624.5 / 355.4
     - +69.3 / +27.1
   * - ``u_partition_3``
     - 331.8 / 201.3
     - 255.6 / 156.7
     - 628.5 / 363.2
     - +73.3 / +35.0

Taken against the partition's mean instead (sign-off, 290.7 / 155.4 ps), the partitions' registers
sit 20.0 to 28.5 ps after the top's at FF. The earliest sink in the view, an SRAM, is at 131.3 / 72.6
ps.

Placed cells by kind
--------------------

The flow names each cell by the step that inserted it, and the hold buffers of each stage are
told apart by the stage DEF files that first hold them (measure).

.. list-table:: Placed cells by kind, taps and fill left out (measure)
   :header-rows: 1

   * - Kind
     - ``mrg_partition``
     - ``mrg_top``
   * - Synthesized netlist, registers and logic
     - 14,146
     - 7,279
   * - Clock gates
     - 91
     - 82
   * - Clock tree, SRAM branches and partition pin delays
     - 346
     - 344
   * - Port buffers (``input``, ``output``, scan ports)
     - 648
     - 3,759
   * - Planned bus repeaters (``drop``, ``trunk_west``, ``trunk_east``, ``aligned_drop``)
     - 0
     - 4,332
   * - Setup repair (``rebuffer``, ``remap``)
     - 1,511
     - 4,186
   * - Slew repair (``load_slew``)
     - 1
     - 1,298
   * - Scan enable delay
     - 0
     - 7
   * - Hold repair, clock tree stage
     - 1,225
     - 2,803
   * - Hold repair, global route
     - 451
     - 1,095
   * - Hold repair, route
     - 0
     - 33
   * - Hold pads of the ECO (shift mode)
     - 2
     - 0
   * - All
     - 18,421
     - 25,218

The stage logs give the same hold counts. In the clock tree stage, ``repair_timing -setup`` put 1
(partition) and 27 (top) hold buffers in its finishing rows, and ``repair_timing -hold`` 1,224 and
2,776. The partition's global-route stage repairs hold by ``repair_timing -hold`` (451). The top's
route stage added 33 with ``repair_timing -hold -hold_missed_only``.

The top's global-route stage skips ``repair_timing -hold``, because its ``setup.tcl`` sets
``grt_repair_hold 0``. Its 1,095 hold buffers were put in by the setup repair,
``repair_timing -setup -setup_margin 5`` in ``flow/stages/global_route.tcl``. Its log
(``build/mrg_top/global_route.log``) holds one ``repair_timing`` call, and three hold repairs
stand inside that call's setup table, after its finishing row and before its row ``final``: 42,
11 and 1,042 cells, the last stopped at the repair's buffer limit. The log lines are kept in
``tools/logs/p19_global_route_hold.txt``.

Hold failed at -45.1 ps (SS) and -15.7 ps (FF) on the global routes, and the setup repair's
finishing step repaired it, as it did in both clock tree stages. A level that means to skip hold
repair at global routing must therefore keep the setup repair from it as well. With
``-skip_last_gasp`` added, the same call inserted the same 42, 11 and 1,042 cells (run p20). The
stage ended with hold at
-15.7 ps at FF, which the route stage repaired.

Power
-----

.. list-table:: Power on the workload at TT (sign-off), mW
   :header-rows: 1

   * - Level
     - Total
     - Clock network (``clock_power_mw``)
     - The rest
     - Of the rest, macros
   * - ``mrg_partition``, its own bench
     - 24.43
     - 1.63
     - 22.80
     - 17.97
   * - ``mrg_top``, its own cells and SRAMs
     - 91.93
     - 2.47
     - 89.46
     - 77.26
   * - The whole block, the top with four partitions at 24.43 each
     - 189.67
     - 8.98
     - 180.69
     - 149.13

The top's power run found no whole run of the partition on this GDS, because the partition's run
of ``--only slack,clocks,power`` does not read its GDS, so it counted each partition at 0 (its
``instances.tsv``) and noted that the partitions are priced by Liberty alone. The whole block's
row adds the partition's own figures four times, as sign-off does with a whole partition run, and
gives the 189.7 mW of run p18. The clock network is 6.7% of the partition's power and 4.7% of the
block's, and the SRAMs take 79%.

Input hold paths
----------------

Each path comes from sign-off's own path report. The partition's path at SS is the first path of
sign-off's ``hold.rpt``. The other three were reported by sign-off's own timing session of that
mode and corner (its ``sta.tcl``), run again in a copy whose closing reports were replaced by one
``report_checks -path_delay min -format full_clock_expanded`` of the path. The copy gives the
partition's SS path exactly as ``hold.rpt`` does. The input delays count from
the ``-reference_pin`` that sign-off's ``at_mean_arrival`` picks at each corner, so the launch clock is that register's
early clock arrival. Every clock path takes the 0.95 early derate on launch and the 1.05 late
derate on capture, on cells and nets alike.

.. list-table:: Partition, ``bus_tag[41]`` to ``g_cluster[6].payload[43]``, ps (sign-off)
   :header-rows: 1

   * - Term
     - SS
     - FF
   * - Launch clock, early arrival at the reference pin
     - 262.2 (``g_cluster[9].payload[37]``)
     - 142.0 (``g_slot[2].u_slot.carry_field[60]``)
   * - Minimum input delay
     - 25.0
     - 25.0
   * - Data path, port to ``D``
     - 60.2
     - 28.1
   * - Of which the hold buffer ``hold3466`` (clock tree stage)
     - 27.8
     - 12.8
   * - Capture clock, late arrival
     - 323.7
     - 171.3
   * - Uncertainty
     - 8.0
     - 8.0
   * - Common-path credit
     - 0.0, where 34.3 would be shared down to ``clkbuf_leaf_4_clk``
     - 0.0, where 7.3 would be shared down to ``clkbuf_1_0_0_clk``
   * - Library hold time
     - 6.9
     - 5.3
   * - Slack
     - +8.9
     - +10.5
   * - Slack without the hold buffer
     - -18.9
     - -2.3

.. list-table:: Top, ``reply_data[252]`` to ``g_cluster[8].u_delay_line.port_payload[12]``, ps (sign-off)
   :header-rows: 1

   * - Term
     - SS
     - FF
   * - Launch clock, early arrival at the reference pin
     - 522.6 (``g_cluster[10].u_delay_line.port_payload[28]``)
     - 313.2 (``g_cluster[11].u_delay_line.port_payload[24]``)
   * - Minimum input delay
     - 0.0
     - 0.0
   * - Data path, port to ``D``
     - 142.7
     - 75.5
   * - Of which five hold buffers ``hold21626`` to ``hold21630`` (clock tree stage)
     - 116.8
     - 62.1
   * - Capture clock, late arrival
     - 610.0
     - 361.8
   * - Uncertainty
     - 8.0
     - 8.0
   * - Common-path credit
     - 0.0, where 67.8 would be shared down to ``clkbuf_leaf_20_clk``
     - 0.0, where 38.1 would be shared down to ``clkbuf_leaf_20_clk``
   * - Library hold time
     - -11.5
     - 7.5
   * - Slack
     - +58.8
     - +11.3
   * - Slack without the hold buffers
     - -58.0
     - -50.8

Sign-off credits no common-path pessimism on port paths. Each of the four reports reads
``clock reconvergence pessimism`` 0.0000, although the reference register's clock path and the
capture path share the tree down to ``clkbuf_1_0_0_clk`` or a leaf buffer, while the register
paths of the same ``hold.rpt`` files take -13.8 ps (partition, FF) and -29.3 to -58.7 ps (top) of
credit. A port path therefore pays the early and late derates on the whole of both clock paths,
which shows in the 61.5 and 29.3 ps between launch and capture clock in the partition (SS and FF)
and the 87.4 and 48.6 ps in the top. That is why the partition's input hold is harder at SS than
at FF. Port hold must be budgeted at each corner on the whole clock paths, as the design review
asks in DR-24.

The hold buffers of these paths were put in by the clock tree stage, on placement parasitics.
Over all endpoints (measure), 629 of the partition's 652 input endpoints have a hold buffer on
their worst path (804 buffers in all) and 626 of the top's 671 (2,706 buffers). One hold buffer
gives 15.0 ps at FF and 32.4 ps at SS in the partition, and 14.6 and 29.7 ps in the top (mean cell
delay on the worst paths).

Floors for the release 1.2 plan
-------------------------------

Least insertion at the top. The balance between the levels (the design review, DR-23) needs the
top's registers no earlier than a partition's at FF, so the top's mean at FF must be at least the
latest partition pin arrival plus the partition's insertion. On these layouts ``u_partition_3``
is the latest. Without its three delay buffers its pin would arrive at about 156.7 ps at FF
(255.6 ps at SS), and the view gives 162.0 ps (296.6 ps):

- floor at FF: 156.7 + 162.0 = 318.7 ps, or 539 ps at SS by this tree's SS to FF ratio of 1.69
  (555.2 / 328.2 ps, clock report)
- the top's mean today: 328.2 ps at FF, 9.5 ps above the floor

The release 1.1 top therefore sits at its floor, and only a shorter partition tree or a faster
branch to ``u_partition_3`` lowers it. With the partition's tree at 200 ps at SS (0.69 of its
290.7 ps, sign-off), the view's 162.0 ps becomes about 111 ps at FF, and the floor 268 ps at FF, or 453 ps
at SS. A branch of its own to ``u_partition_3``, at the 175 to 210 ps of buffered wire that the
design review gives for its 470 um, would take another 45 to 80 ps off at SS.

Least hold buffers. An input endpoint needs enough buffers of the corner's mean delay to cover
its slack without its present hold buffers, and the larger count of SS and FF covers both
(measure, both corners). At today's clocks and minimum input delays (25 ps in the partition, 0 ps
at the top):

.. list-table:: Hold buffers that would cover every deficit (measure)
   :header-rows: 1

   * - Level
     - Input endpoints short, buffers
     - Register endpoints short, buffers
     - Floor
     - Present
   * - ``mrg_partition``
     - 625, 634
     - 38, 38
     - 672
     - 1,676
   * - ``mrg_top``
     - 621, 2,095
     - 22, 22
     - 2,117
     - 3,931

The register paths need almost none of their buffers on the routed layouts (872 in the partition,
about 1,200 in the top), which the stages before routing put in. The inputs keep their
deficits after routing: in the partition 579 of the 625 lie between 10 and 25 ps at SS, and in
the top 485 of the 621 lie between 40 and 50 ps at FF.

A shorter tree scales both clock paths, so each deficit shrinks by the same share of its gap
between capture and launch clock (57 to 63 ps at SS in the partition, 43 to 49 ps at FF in the
top). A higher minimum input delay takes its own amount off every deficit. The rows below are the
nearest ones of that table in ``clock_measure.txt``: 0.7 for the partition's 200 ps against its
290.7 ps, and 0.8 for the top's 450 ps against its 565.3 ps (sign-off, SS).

.. list-table:: Input hold buffers under the plan (measure, both corners)
   :header-rows: 1

   * - Level
     - Tree scale
     - Minimum input delay raised by
     - Input endpoints short
     - Input buffers
     - Floor with the register paths
   * - ``mrg_partition``, 200 ps at SS
     - 0.7
     - 0
     - 196
     - 204
     - 242
   * - ``mrg_top``, 450 ps at SS
     - 0.8
     - 0
     - 622
     - 1,751
     - 1,773
   * - ``mrg_top``, 450 ps at SS
     - 0.8
     - 20 ps
     - 579
     - 852
     - 874
   * - ``mrg_top``, 450 ps at SS
     - 0.8
     - 30 ps
     - 540
     - 540
     - 562

The plan's floor is therefore about 240 hold buffers in the partition with its 200 ps tree, a
seventh of today's 1,676. In the top a shorter tree alone leaves about 1,770, nearly half of
today's 3,931, because the zero minimum input delay and the uncredited spread of the whole tree
set its input deficits. A quarter of today's count (983) is reached only with the minimum input
delay raised by about 20 ps, or with a common-path credit on port paths, which would take off up to
38 ps at FF on the path above.

Not run
-------

- The first run of the top was stopped 21.7 minutes in, while its clocks and power checks ran, by
  a command that ended another sign-off run on the machine. Both checks were run again alone.
  Its slack figures equal run p18's (setup +65.7 ps at SS, hold +6.5 ps at FF).
- Shift mode and TT were not measured, except for sign-off's TT means and power. The port paths
  were reported in func only.
- The port-path figures of the floors come from the flow's session on ``final.spef``, which reads
  input hold about 2 ps above sign-off at FF (``bus_tag[41]``, 12.4 against 10.5 ps) and picks one
  reference register for both corners, where sign-off picks one at each. They are estimates.
- A buffer's delay is taken from its cell alone. Taking a buffer out also shortens the wire that it
  drives, which the floors leave out.
- The floors scale the present trees and keep their structure. They are not a layout, and no
  layout with the planned trees was built.
- Neither level's flat timing, nor any sign-off check besides slack, clocks and power, was run on
  these layouts.
