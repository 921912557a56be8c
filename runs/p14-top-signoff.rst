Top: sign-off with the rebuilt supply mesh
==========================================

Run p14 is the whole sign-off of the top on the RTL after the second review
and the supply mesh rebuilt after run p10, at commit ``34c8696``, with the
partition of run p11 (signed off). It took 114 minutes on 12 jobs. The
verdict, as printed::

    SIGNOFF PASS mrg_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The mesh change decided the run. Run p10 had failed the static drop at the
delay-line SRAMs, each drawing about 9 mA in 6 by 17 um. The mesh was tried
on the placed top with the flow's own drop estimate, which had read within
0.1% of sign-off on p10's layout, one change at a time:

.. list-table:: Drop estimate at the placed top, VDD, 16 um pads
   :header-rows: 1

   * - Mesh
     - Worst drop
   * - p10's mesh (M7 at 10.8 um, M8 and M9 pairs of 1.6 um at 25 um)
     - 7.40%
   * - M7 at 2.7 um
     - 5.40%
   * - and M8 and M9 pairs of 2 um at 12.5 um
     - 3.86%
   * - and M6 straps over each SRAM, joined to M7
     - 2.73%
   * - and M8 and M9 pairs at 6.25 um
     - 1.21%

With one source point a bump instead of 16 um pads, p10's mesh read 10.44%.
M6 straps at 2.7 um in the core gained only 0.15%, and wider M6 straps over
the SRAMs nothing, so neither was kept. An M8 offset of 6 um left a strap
cut to 1 um in the rows below the partitions, which the router flagged four
times for M8 spacing; an offset of 1 um keeps every strap whole.

.. list-table:: Top in sign-off, extracted
   :header-rows: 1

   * - Mode
     - Corner
     - Worst setup slack
     - Worst hold slack
   * - func
     - SS
     - +28.0 ps
     - +27.4 ps
   * - func
     - TT
     - +199.2 ps
     - +14.1 ps
   * - func
     - FF
     - +261.4 ps
     - +4.9 ps
   * - shift
     - SS
     - +3,925 ps
     - +27.4 ps
   * - shift
     - FF
     - +5,555 ps
     - +4.9 ps

The worst setup path runs from a spine register to ``u_partition_0``'s
``bus_data[98]``; the worst hold path is a scan link between two aligned
registers at FF. Static drop 1.43% on VDD and 1.50% on VSS (10.5 mV), with
196.2 mW in all, of which the four partitions draw 101.4 mW and the twelve
SRAMs 77.3 mW. 7,445 synthesized and 37,744 placed cells, die 675.216 by
225.180 um less a notch of 225.072 by 112.590 um, 878 mm of signal wire, no
router violation, no DRC marker beyond the kit's stock markers, LVS clean
with the SRAMs as black boxes and the partitions traced to their pins, clock
latency 645 ps and skew 51 ps at SS, 100% line and branch coverage, mutants
28 of 30 and 19 of 20, and the level check on the partition's PASS.

The project's own checks on this layout: the scan shift simulation passed
on all 38 chains (six top chains of 484 to 485 flops), flat timing passed at
SS and FF in both modes (setup +16.7 ps at SS from a spine register into
``u_partition_0``, hold +6.2 ps at FF), the 1,248 SRAM inputs meet hold with
51.7 ps to spare and no hold buffer, and the measurements met every outline
target. Not met: the slack correlation on the top, 46.2 ps at the 90th
percentile against 25 ps, and the global-route stage's margin (86.2 ps
against 25 ps), both in ``signoff/pending``.

Global routing ended with an overflow of 676 tracks on 637 gcell edges, at
most 3 on one edge (M4 450, M2 138, M6 85), in the band above the middle of
the partition row, where the spine registers feed the bus pins of all four
partitions. The detailed router cleared it with no violation. The target of
no overflow is not met; the flow's middle band for the shared registers
(density 0.5) is the first thing to widen.
