# Chiffchaff-MRG

![Routed top level](doc/images/mrg_top.png)

Chiffchaff-MRG is the match-result gather and action-dispatch block of a
switch pipeline. It takes the replies of 12 shared memory clusters, aligns
them in time with programmable delay lines, and sends one 192-bit
instruction word per cycle to each of 16 match-action processor slots. It is
built for ASAP7 at 1.06 GHz as a top level, `mrg_top`, that holds four copies
of one hardened partition, `mrg_partition`. Releases 1.0 to 1.3 are
described in `doc/release.rst`.

## Targets and results

The figures come from run p23, unless another run is named: release 1.3, the
whole `make signoff` of both levels in a fresh clone at commit `9c40839`, in
which every step passed and both levels ended SIGNOFF PASS, and the release
bars (`signoff run --release`) on the same layouts, which both levels passed
(31 checks in the partition, 32 in the top). Release 1.3 is commit
`9a35440`, which adds the record that this sign-off wrote. Later commits
change no RTL, constraint or flow file: they change documents, and commit
`dfd221d` adds the bench run `config_rate` and a fault for sign-off to plant
against it. At `dfd221d`, a whole `make signoff` in a fresh clone passed
every step (partition SIGNOFF PASS, 31 checks; top SIGNOFF PASS, 32 checks,
the new fault caught by the bench; 61 minutes), with the figures of the
record unchanged within sign-off's 2%; the release bars were not run again. Release 1.2's figures are in `doc/release.rst`. Every
target below is met but three, which are listed under open items and in
`tb/pending`: the top's clock power, the top's hold cells and one track of
global-route overflow in the partition. The partition's utilization also
stands a point under its plan, on the outline frozen at RTL freeze.

| Target (from the requirements and the release plan) | Limit | Measured | Run | State |
|---|---|---|---|---|
| Instruction words per cycle | 16 | 16.000 | bench `+test=workload`, p23 | met |
| Latency, reply port to word port, D = 1 | at most 9 cycles | 8 | bench `+test=workload`, p23 | met |
| Partition cells | about 23,000 (ceiling 46,000) | 12,812 synthesized, 15,598 placed | p23 | under plan |
| Top's own cells | about 12,000 (ceiling 24,000) | 7,435 synthesized, 23,153 placed | p23 | see note |
| Whole block cells | about 104,000 | 85,545 placed | p23 | under plan, see note |
| Partition outline | 12,250 to 12,800 um2 | 12,519 um2 (156.114 by 80.190 um), frozen at RTL freeze | p23, sign-off's goals | met |
| Top bounding box | at most 156,500 um2 | 152,045 um2 (675.216 by 225.180 um) | p23, sign-off's goals | met |
| `LANE_SPAN` | 8 to 12 | 12 | specification, Measured size | met |
| Partition setup and hold, func and shift, SS/TT/FF, extracted | no violation | setup +175.4 ps (SS), hold +5.2 ps (FF) | p23 | met |
| Top setup and hold, func and shift, SS/TT/FF, extracted | no violation | setup +120.7 ps (SS), hold +0.8 ps (FF), the partitions' `scan_en` pins included in shift | p23 | met |
| Scan enable into the partitions, shift mode, SS and FF | no violation | setup +4,397.6 ps (SS), hold +275.0 ps (FF) from the top's port to every partition scan flop and clock gate; hold +261.5 ps (FF) at the partitions' `scan_en` pins in the top's sign-off | p23, `make flat-timing` and sign-off | met |
| Flat timing across the hierarchy, SS and FF, both modes | no violation | setup +110.9 ps (SS), hold +5.6 ps (FF), between registers and macros of both levels | p23, `make flat-timing` | met |
| Placed setup at SS in func, both levels | WNS -47 ps or better | 0 (worst slack +141.3 ps partition, +110.7 ps top) | p23 | met |
| Setup and hold uncertainty, derates | 28 ps, 8 ps, 5% (10% on the SRAMs) | as required | SDC, sign-off's sdc check | met |
| Port budgets | 470, 380, 380 ps at the top | as required | SDC, sign-off's sdc check | met |
| Partition 2:1 at 46% utilization | 46% | 45.1% at the floorplan on the frozen outline, core 2.001:1 | p23, `make measure` | see note |
| Top 3:1 with a northeast notch of a third by a half | | 2.999:1, notch 225.1 by 112.6 um | p23, `make measure` | met |
| Channels between partitions | at most 12 um | 10.21 um | p23, `make measure` | met |
| SLVT share per level | at most 32% | 0% at both levels | p23, `make measure` | met |
| Layers | partition M1-M6, top M1-M7, M8-M9 power | as required | sign-off's routing check, `make check-floorplan` | met |
| Partition static IR drop | 1% of the 3% | 0.45% | p23 | met |
| Top static IR drop | 2% of the 3% | 1.65%, each partition copy loaded with its own workload power | p23 | met |
| Scan chains | 8 a partition, 6 in the top, at most 500 flops | 8 of 451 to 452, 6 of 484 to 485; shift simulation passes on all 38 | p23, `make scan-shift` | met |
| Control outputs known after reset, four-state | no unknown | none over twelve runs | `make trace-check`, CI at `9c40839` | met |
| Clock gates idle when their group has nothing to load | required | no stray pulse on 446 gated clocks over three runs | `make gating-check`, CI at `9c40839` | met |
| Line and branch coverage of the testbench | at least 90% | 100% and 100% at both levels, the partition's by its own bench | p23 | met |
| DRC, LVS and routing, both levels | clean | no judged DRC marker, LVS clean, no router violation, no open or short | p23 | met |
| Power on the workload at TT | below release 1.1's 189.66 mW for the block | 23.74 mW a partition on its own bench (23.75 in release 1.2); 186.46 mW the whole block | p23 | met |
| Clock network power at TT on the workload | below release 1.1's, 1.63 mW a partition and 2.47 mW at the top | 1.46 mW a partition; 2.91 mW at the top | p23 | partition met, top open |
| Register insertion at SS as sign-off reads it | partition at most 200 ps, top at most 450 ps | partition 190.1 ps, top 408.9 ps | p23 | met |
| Register insertion at FF as sign-off reads it | | partition 110.0 ps, top 249.6 ps | p23 | reported |
| Hold cells on the final layout | a quarter of release 1.1's: 419 a partition, 983 at the top | 209 a partition, 1,654 at the top (943 in release 1.2) | p23, `make clock-measure` | partition met, top open |
| Global-route overflow | none | none at the top; 1 track on 1 gcell edge in the partition | p23 | top met, partition open |
| Unit R and C of M2 to M7 fitted to this block | fitted | M2 to M6 on the partition, M7 on the top | p06 and p23, `flow/lib/wire_rc.tcl` | met |
| Estimated against extracted slack, 500 worst endpoints | 25 ps at the 90th percentile | 16.9 ps partition, 10.9 ps top | p23 | met |
| Stage setup margins (placement, clock tree, global route) | within 47, 35, 25 ps | partition -28.7, 11.0, -7.0 ps; top -0.2, -4.8, -21.6 ps | p23 | met |

The partition's cells are under the plan because the lane selects, merge
and tag check synthesize smaller than estimated. Its outline was frozen at
RTL freeze, and release 1.3's smaller tag check leaves its core used to
45.1%, a point under the planned 46%. The top's placed count includes 4,332
planned drop and trunk buffers on the shared buses and the aligned bus, about
3,700 port buffers, and repair cells, mostly setup repeaters on the aligned
bus and hold cells on the reply and configuration inputs, which leaves the
block under the planned 104,000 cells. The ceilings of 46,000 and 24,000
cells apply to the synthesized netlists. Flat timing judges the paths between
registers and macros of both levels, and in shift mode the scan enable from
the top's port into the partitions; other paths from or to a top port are
reported there and judged by the top's own sign-off timing, against its own
registers.

## Open items

`tb/pending` lists what is open. These limits and weaknesses stand:

- The top's clock network draws 2.91 mW at TT on the workload, above
  release 1.1's 2.47 mW and release 1.2's 2.53 mW. Placed again around the
  rebuilt partition, its tree came out with 354 buffers, 223 of them
  BUFx12f, against 300 in release 1.2 (run p23). The buffered H to the
  partitions and the trunk to the SRAMs drive about 700 um of M6 and M7
  wire that release 1.1's tree shared with its branches. Four attempts on
  release 1.2 were built (run p20): smaller SRAM clock buffers gave 2.49 mW,
  a register tree of BUFx4 and BUFx8 alone 2.50 mW, smaller SRAM and trunk
  buffers 2.467 mW and all three together 2.428 mW, but the last two put
  their clock tree stages 38.3 and 45.6 ps below the extracted slack,
  against a margin of 35 ps.
- The top carries 1,654 hold cells, against release 1.2's 943 and
  the release plan's 983. The clock tree stage adds most of them
  (1,527), about 2.7 cells at each of some 570 ends, nearly all on the
  reply inputs, whose deficits before repair reach 64 ps at SS and 47 ps at
  FF. The top's floorplan is that of release 1.2, but its placement and
  tree follow the rebuilt partition's views, and three layouts of release
  1.3 gave 1,246 to 1,527 cells at that stage (run p23). No attempt to lower
  the count was made for release 1.3.
- The partition's global routes overflow by one track on one gcell edge, on
  M3 in the channel of slots 0 and 1 above the SRAMs, where the router
  reports free tracks. The detailed router routes it, and sign-off's routing
  check passes. On the outline frozen at RTL freeze, a layout with every cell
  padded by one site had no overflow but broke the stage margins of both
  levels (run p23).
- The partition's core is used to 45.1%, a point under the planned 46%,
  because its outline was frozen at RTL freeze and release 1.3's tag check
  is smaller. An outline sized for 46% fell under the outline goal's
  12,250 um2 (run p23).
- M7's unit R and C come from the 3,561 um of M7 in the global routes of the
  top of run p23's first layout. Fitted again on the final top (4,014 um),
  they read 14% higher in R and 8% higher in C, more than the 6% spread
  seen between partition layouts. The table was not refitted, and the
  slack correlation and stage margins are met on it.
- The template SRAMs are clocked 67 to 73 ps at FF, 38 to 44 ps ahead of
  the partition's registers, not the 66 ps of the plan. Hold at their 296
  inputs is met without hold cells (worst 27.8 ps), by the launch
  registers' clock-to-output and the address and data logic (design review,
  DR-27).
- The slowed port buffers of the top reach 25 um. At 30 um the global-route
  stage read 29.3 ps below the extracted slack (margin 25 ps), so the choice
  rests on one layout (run p20).
- The top's scan inputs into the partitions are repaired for hold with a
  14 ps allowance, and the other inputs with 6 ps, because sign-off's
  extraction reads the long clock wires of the H slower than the flow's
  (run p21).
- The top's zero global-route overflow is not shown to be robust to small
  floorplan changes (runs p17 and p18).
- Surviving mutants: in the top, three clock-gate enables (the drain
  counter, a spine payload register and the request register) only save
  power and are caught by `make gating-check`, which the sign-off bench
  cannot hold because it may not reach inside the design. Equivalence from
  reset was not proved (no answer within about 1,400 s on the flat top,
  `tools/logs/p16_mutant_equiv.txt`). In the partition, a read flag decoded
  without its request qualifier (`u_config.register_read`) survives: the
  flags are registered with the read's valid and load the response only
  with it, so the mutant looks equivalent at the ports, but this was not
  proved.
- The bench judges the rate of the configuration lane only for words that
  meet no hold (`+test=config_rate`, one word per edge). How soon
  `cfg_in_ready` rises once a read, a drain or a refill ends is judged only
  after CONTROL (within four edges of the refill's end) and otherwise only
  through the time-outs of the runs, so a decoder that stays low a few edges
  longer after a read or a drain would pass.
- The partition's own bench catches the lost resets of the lane error flag
  only with a reset of one cycle at the partition's port, which the top never
  gives (it holds `rst_n` low for at least 8 cycles). The interface allows it.
- The top keeps an ECO: slew is repaired once more on the extracted routes,
  the input hold that it takes is repaired again, and inputs that setup
  repair left without a port buffer get one back (two in run p23).
- The slot's tag is its reference cluster's tag. If the reference cluster
  itself is set one cycle off, a lane that selects it is dispatched with its
  stale reply and the aligned lanes count the errors, with lookups back to
  back or far apart. The specification states this limit of the tag check.
- Flat timing judges register and macro paths, and the scan enable into the
  partitions in shift mode. Other port paths depend on which register the
  budgets count from and are judged by the top's own sign-off timing.
- The SRAM views are typical only, so every figure that rests on them is an
  estimate.

## Using the repository

The flow needs the machine's installed tools: the sign-off command
`signoff`, OpenROAD, Yosys, Verilator and KLayout, the ASAP7 kit under
`$FLOW_HOME/platforms/asap7`, and the synthesis, layout, simulation and
equivalence tools that `tools/README.rst` lists with their versions and the
steps they run. Every command that names those four tools is in `tools/`.

| Command | What it does |
|---|---|
| `make help` | lists the targets |
| `make synth LEVEL=mrg_partition` | synthesizes a level at SS |
| `make place LEVEL=mrg_partition` | floorplan, scan swap, placement and chain stitching |
| `make finish LEVEL=mrg_partition` | clock tree, routing, ECO, fill, extraction and GDS |
| `make abstract LEVEL=mrg_partition ABSTRACT_STAGE=final` | LEF and SS, TT and FF timing views |
| `make handoff` | builds both levels and collects their GDS, LEF, Liberty, netlist, SPEF, SDC and scan order into `build/handoff` |
| `make update-handoff` | copies the rebuilt LEF and Liberty into `handoff/`, which sign-off holds equal to the rebuilt ones |
| `make signoff` | builds both levels to GDS and runs the whole sign-off and the project's own checks, every step, one line a step |
| `make equiv LEVEL=mrg_partition` | proves the synthesized and placed netlists equal to the RTL |
| `make check-floorplan`, `make measure` | hold a level to the floorplan, scan and outline targets |
| `make scan-shift`, `make flat-timing`, `make sram-hold` | scan shift simulation, flat timing, SRAM input hold |
| `make correlate-slack`, `make stage-margins` | estimated against extracted slack, and stage margins |
| `make clock-measure LEVEL=mrg_top` | tables of the clock tree, insertion, repair cells and input hold of a final layout |
| `make congestion-image` | draws the placed cells and the global router's overflow into `doc/images` |
| `make check-flow-library` | fails where the flow library, the tools' files or the Makefile name a level or hold its values |
| `make trace-check` | runs bench runs four-state and replays them through the reference model |
| `make gating-check` | runs bench runs inside checks that no gated clock pulses while its group has nothing to load |
| `signoff run signoff/mrg_partition.toml` | the project's sign-off, one level at a time, partition first |

The test command is `make test`, which `.ci/run` calls on an empty build
folder. It runs the sign-off command's function checks (lock, design, bench,
coverage and mutants) on both levels, the bench traces against the Python
model, the flow-library check, the clock gating checks, the placement of the partition with its
equivalence proof, floorplan check and scan shift simulation, each seen
failing once on a damaged input, and the early sign-off checks of both
levels. It ends with a line
`ci: N passed, N failed`. In a fresh clone at commit `9c045d0`, with an empty
`HOME`, it took 15.5 minutes here and ended `ci: 18 passed, 0 failed`.

Stages are redone when the content of their inputs changes. Results go to
`build/`, which is not part of the repository.

## Documents

- `doc/spec.rst`, the specification, with the floorplan, clocking and the
  derivation of sizes and margins
- `doc/interface.rst`, ports, registers, packet format and timing, complete
  enough to verify from
- `doc/design_review.rst`, the review findings and the test or run for each
- `doc/integration.rst`, notes for chip integration, with the pins, supply,
  clock delays and scan order of the hand-off
- `doc/flow.rst`, a guide to the flow library for the next block
- `doc/release.rst`, the release notes of releases 1.0 to 1.3
- `handoff/`, the committed LEF and Liberty of both levels
- `runs/`, the run table and a record of each run that decided something
- `tb/pending`, what is not met yet, with its figure (absent when nothing is open)
