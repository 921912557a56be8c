Release 1.2, first sign-off: both clock trees rebuilt, hold cells recovered
===========================================================================

Run p21 is the first sign-off of release 1.2, at commit ``7f4894c``, whose flow and layouts are those of
commit ``0ef33f9`` with the top's views rebuilt. The trees and repairs are described in run p20.
Every layout was built at 8 threads from a fresh clone with an empty build folder.

Runs
----

.. list-table::
   :header-rows: 1

   * - Command
     - Time
     - Result
   * - ``.ci/run`` (``make test``, empty ``HOME``), in a second fresh clone
     - 13.6 min
     - ``ci: 18 passed, 0 failed``
   * - ``make signoff THREADS=8 SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record``
     - 81.9 min
     - every step passed (``signoff: 0 steps failed``): partition SIGNOFF PASS, 30 checks; top
       SIGNOFF PASS, 31 checks
   * - ``signoff run signoff/mrg_partition.toml --release -j 8``
     - 14.3 min
     - ``SIGNOFF PASS mrg_partition: 31 passed; not applicable: frozen, antenna, levels``
   * - ``signoff run signoff/mrg_top.toml --release -j 12``
     - cut off after 43 min
     - no verdict: the machine was shut down while it ran, once slack, lvs, drc, power, grid,
       electrical, parasitics and corners had passed

The top's release bars were run again, with the whole sequence, in run p22 at commit ``b618d25``,
whose flow, layouts and views are those of ``7f4894c``.

The test command ran in a second fresh clone of the same commit, beside the sign-off runs of the
first, and the partition's release bars ran once its whole run had passed, while the top's whole
run went on. An earlier attempt at ``0ef33f9`` was stopped in the top's whole run: its ``rebuilt``
check found the top's committed views stale, because the scan input allowance of that commit had
added three hold cells and changed three hold arcs, and ``7f4894c`` commits the rebuilt views. An
earlier candidate at ``32fad01`` (the same trees, without that allowance) passed every step but the
top's hold at FF, ``scan_in[34]`` into ``u_partition_3`` at -0.8 ps, where the flow read +12.9 ps.
Sign-off's extraction puts the end of the H 18 ps later at FF than the flow's (193.8 against
175.4 ps at ``u_partition_3/clk``), and the scan inputs into the partitions now take an allowance
of 14 ps in the route stage and the ECO.

Before and after
----------------

Both columns are sign-off's readings where it gives one (runs p19 and p21), and
``make clock-measure`` otherwise.

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition, 1.1
     - Partition, 1.2
     - Top, 1.1
     - Top, 1.2
   * - Clock buffers of the tree (measure)
     - 346, RVT
     - 362, LVT (122 BUFx4, 116 BUFx8, 124 BUFx12f)
     - 344, LVT
     - 300, LVT (12 of them BUFx16f on the H and the SRAM trunk)
   * - Register levels from the port (measure)
     - 7 to 8
     - 5
     - 15 to 17
     - 11 to 12 (3 of them the delay in front of the register tree)
   * - Clock gates
     - 91 ICGx1 RVT
     - 91 ICGx2 LVT
     - 82 ICGx1 RVT
     - 82 ICGx1 RVT
   * - Register insertion at SS, sign-off (mean)
     - 290.7 ps
     - 186.6 ps
     - 565.3 ps
     - 407.9 ps
   * - Register insertion at FF, sign-off (mean)
     - 155.4 ps
     - 106.5 ps
     - 336.6 ps
     - 243.7 ps
   * - Skew at the registers, SS / FF (sign-off for 1.1, measure for 1.2)
     - 19.2 / 17.8 ps
     - 28.1 / 17.5 ps
     - 26.9 / 16.3 ps
     - 21.6 / 23.7 ps
   * - Clock wire (measure)
     - 12,559 um
     - 12,822 um, 4,486 on M6
     - 11,102 um
     - 11,770 um, 6,735 on M6 and M7
   * - Partition ``clk`` pins, SS / FF (measure)
     -
     -
     - 326 to 332 / 192 to 201 ps
     - 255 to 259 / 164 to 168 ps
   * - Hold cells, clock tree + global route + route = final
     - 1,225 + 451 + 0 = 1,676
     - 146 + 1 + 1 = 148
     - 2,803 + 1,095 + 33 = 3,931
     - 766 + 34 + 142 + 1 = 943
   * - Placed cells
     - 18,421
     - 16,917
     - 25,218
     - 22,321
   * - Clock power at TT on the workload, sign-off
     - 1.63 mW
     - 1.41 mW
     - 2.47 mW
     - 2.53 mW
   * - Power at TT on the workload, sign-off
     - 24.43 mW
     - 23.75 mW
     - 189.66 mW, the block
     - 186.04 mW, the block

Timing kept
-----------

Both levels pass sign-off's slack in func and shift at SS, TT and FF: the partition with setup
+65.9 ps at SS and hold +5.6 ps at SS, the top with setup +101.5 ps at SS and hold +4.3 ps at FF.
Flat timing passes at SS and FF in both modes (setup +55.4 ps inside a partition, hold +6.2 ps,
top to partition hold +23.5 ps and partition to top +90.3 ps at FF). The SRAM inputs meet hold
with no hold cell on them (worst 34.3 ps in the partition, 46.1 ps at the top). The stage margins
are -11.7, 0.0 and -1.7 ps in the partition and 2.2, -11.1 and -5.0 ps at the top (placement,
clock tree, global route, limits 47, 35 and 25 ps), and the slack correlation 14.6 and 16.4 ps at
the 90th percentile. Global routing ends with no overflow at either level. The static drop is
0.34% in the partition and 1.65% at the top. Scan shift passes on all 38 chains, and the
measurements and the floorplan check pass.

Not run
-------

- No layout was built at 4 threads for this release. Runs repeat exactly at a fixed thread
  count, and the flow and its records use 8.
- The top's clock power stays above release 1.1's (run p20 gives three attempts).
