Both levels: global routing without overflow
=============================================

Run p17 is the series of layouts that cleared the last global-route overflow of both levels, and
their sign-off from a clean clone. Release 1.0 (run p16) ended its global routing with 1 track over
in the partition and 2 in the top. Every layout below was built at 4 threads, and the partition's
stages up to the clock tree were byte for byte those of run p16.

The aligned bus's layer range
-----------------------------

The top's floorplan passed the 552 aligned-bus nets to the layer-range command as separate
arguments, and the command took only the first. Run p16's databases list one net with a range
(``tools/logs/p17_net_routing.txt``), so the aligned bus of release 1.0 was routed on the layers that
the router chose, not on M6 and M7 as the specification and run p15 stated. Passed as a list, the
range held all 552 nets, and the top's global routing overflowed by 8,929 tracks in the spine band,
nearly all on M6: the band is 8 um high, and 552 bits need about 35 um of M6 tracks there. M4 to M7
left 1 track. The range is dropped, and the specification says that the router chooses the bus's
layers. The hooks file was also no input of the layout stages, so the change did not remake them;
it is one now.

Partition
---------

The overflowing edge lay on M2 at a column of the core's M5 straps, in the lane-select logic, where
AO332 and OA332 gates bring 39 signal pins per um2 (four times the partition's mean) and nets of 40
to 90 um cross on M2. Three changes aimed at those causes did not clear it:

.. list-table::
   :header-rows: 1

   * - Change
     - Overflow (tracks)
   * - none (run p16)
     - 1
   * - nets of 30 um and more held to M4 to M6
     - 3
   * - gates of eight inputs and more barred in synthesis
     - 6
   * - placement driven by routability as well
     - 1
   * - 0.4 of M2, 0.3 of M3 and 0.2 of M4 to M6 held back, in place of 0.25 on each
     - 0

The last is kept: M2 joins the pins of neighbouring cells and M3 enters them, so the detailed router
needs more of them than of the layers above, and the long nets then leave M2. The neighbouring
shares of 0.5, 0.35 and 0.15 left 1 track, so the result is not far from the edge.

Top
---

With the range gone and the new partition, the top overflowed by 4 tracks. The overflowing edges lay
in the spine band, 16 to 32 um east of its west end, and were crossed by the final wires of the
aligned bus: repair had put each bit's last repeater west of the band at about its height, and from
there each wire ran up to 80 um east along the band's rows to its register. Each spine register now
takes the bus from a drop buffer at its own x in free rows above the bands, so the bus runs east
above them and drops in.

.. list-table:: Top, global routing and flow timing, SS
   :header-rows: 1

   * - Drop buffers
     - Overflow before the extra rounds (tracks)
     - Overflow at the end of the stage (tracks)
     - Worst setup after routing (ps)
   * - none
     - 677
     - 4
     - 77.0
   * - right above the branch band
     - 440
     - 6
     - 27.1
   * - 5.4 um higher
     - 536
     - 4
     - 49.8
   * - 10.8 um higher
     - 593
     - 8
     - 74.7
   * - 15.1 um higher (kept)
     - 229
     - 0
     - 91.4
   * - 21.6 um higher
     - 329
     - 4
     - 106.8

The drops lowered the overflow before the router's extra rounds, but the final figure moves by several tracks
with the drops' height, so the top's zero is not robust to small changes. Without the drops, graded
shares as in the partition left the top at 2 tracks, and placement driven by routability left 2 on
the partition of run p16.

Item 11 on the top
------------------

The routed top now reads 91.4 ps of worst setup, 43 ps more than release 1.0 (96.0 ps after the
ECO below), while the clock tree stage still reads 38.9 ps, so that stage lies 52.5 ps from the
extracted figure (57.1 ps after the ECO) against its written margin of 35 ps. The placement and global-route stages stay within theirs, and the correlation of
estimated and extracted slack is met (11.3 ps at the 90th percentile).

The worst endpoint at the clock tree stage is ``scan_out[32]``, fed from ``u_partition_3`` over
about 400 um of inverters. The stage puts its wires at 239 ps, against 179 ps once routed, because
the placement estimate prices every wire at the partition's fitted 44.4 ohm per um, while the top's
long wires run on M4 to M6. The global-route stage gives the same netlist 95.5 ps. Three changes
were tried and none met the margin:

- Placement estimates fitted to the top's own routed layout (25.3 ohm per um) left the clock tree
  stage 40.8 ps from the extracted figure, now at a clock-gate enable whose path later repair shortened,
  and the global routing 5 tracks over.
- Repair at the clock tree stage to 60 ps instead of 10 left that stage at 4.9 ps.
- Clock wires estimated from M5 changed nothing, since the estimate prices clock wires by their
  layers.

The miss stays in ``signoff/pending``.

Sign-off
--------

Both levels were built and signed off by ``make signoff SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record``
(flows at 4 threads) in fresh clones with empty build folders.

.. list-table:: Clean-clone runs
   :header-rows: 1

   * - Commit
     - Time
     - Partition
     - Top
     - Cause and fix
   * - ``357de71``
     - 82 min, stopped at the top's sign-off
     - SIGNOFF PASS, 30 checks
     - SIGNOFF FAIL, 29 passed, slack and electrical failed
     - ``slew/func/SS: 9 pins over; worst load_slew23798/A 0.3493 ns (at most 0.32)``, all on one
       scan enable net that a BUFx2 drove over 190 um: the functional constraints hold ``scan_en`` at
       0, so the flow's timing gave the net no slew and no repair. ``hold/func/FF: -0.002923 ns``
       from ``scan_in[4]``, where the flow's two-corner session read +9.2 ps and a session of FF
       alone +3.1 ps. The top's ECO lifts the case analysis for its slew repair and pads input-port
       endpoints under 15 ps to 20 ps (``13f718a``). Sign-off's slack and electrical checks then
       passed on the new layout.
   * - ``fb5ddd5``
     - 82 min, stopped at the top's stage margins
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 31 checks
     - none

The partition's layout is the same in both runs. The run at ``fb5ddd5`` wrote
``runs/signoff.csv``. The project's own checks ran after it on the same layouts: scan shift on all
38 chains, the measurements, flat timing at SS and FF in both modes, SRAM input hold and the stage
margins; the top's slack correlation was run by hand after ``make signoff`` stopped at its stage
margins.

.. list-table:: Sign-off figures, extracted, run p17 against run p16
   :header-rows: 1

   * - Figure
     - Partition, p16
     - Partition, p17
     - Top, p16
     - Top, p17
   * - Setup, func, SS / TT / FF (ps)
     - +51.7 / +251.4 / +309.3
     - +71.7 / +249.0 / +310.1
     - +44.7 / +197.8 / +282.7
     - +95.4 / +237.2 / +289.5
   * - Hold, func, SS / TT / FF (ps)
     - +12.2 / +12.3 / +7.0
     - +8.9 / +7.2 / +6.6
     - +31.0 / +18.0 / +5.7
     - +29.7 / +11.9 / +4.9
   * - Global-route overflow (tracks)
     - 1
     - 0
     - 2
     - 0
   * - Static drop
     - 0.47%
     - 0.48%
     - 1.55%
     - 1.56%
   * - Power on the workload at TT
     - 25.3 mW
     - 25.3 mW
     - 193.2 mW
     - 193.2 mW
   * - Placed cells
     - 18,416
     - 18,421
     - 24,651
     - 25,064
   * - Slack correlation, 90th percentile
     - 13.2 ps
     - 15.7 ps
     - 13.9 ps
     - 11.3 ps
   * - Stage margins, placement / clock tree / global route (ps)
     - 42.0 / 0.7 / 12.6
     - 23.0 / -19.7 / -7.4
     - 1.1 / 8.0 / -14.2
     - -33.6 / -57.1 / -13.6
   * - Flat timing, between registers
     - setup +43.2 ps (SS), hold +6.5 ps (FF)
     - setup +62.2 ps (SS), hold +6.2 ps (FF), both levels together
     -
     -

The top's stage margins are taken against the flow's 96.0 ps after the ECO, and its correlation on
the routed database before it. The partition's timing views are written one corner a session: its FF
view gives the first clock-to-output arc 190 ps, its SS view 359 ps. Not run: ``signoff run
--release``, whose bars fail while an item stays in ``signoff/pending``, and the equivalence check on the two partition
reset mutants, whose result of release 1.0 stands for the unchanged RTL.
