# Chiffchaff-MRG

![Routed top level](doc/images/mrg_top.png)

Chiffchaff-MRG is the match-result gather and action-dispatch block of a
switch pipeline. It takes the replies of 12 shared memory clusters, aligns
them in time with programmable delay lines, and sends one 192-bit
instruction word per cycle to each of 16 match-action processor slots. It is
built for ASAP7 at 1.06 GHz as a top level, `mrg_top`, that holds four copies
of one hardened partition, `mrg_partition`. Releases 1.0, 1.1 and 1.2 are
described in `doc/release.rst`.

## Targets and results

The figures come from run p22, unless another run is named: release 1.2, the
whole `make signoff` of both levels in a fresh clone at commit `b618d25`, in
which every step passed and both levels ended SIGNOFF PASS, and the release
bars (`signoff run --release`) on the same layouts, which both levels passed
(31 checks in the partition, 32 in the top). The flow and layouts are those
of `0ef33f9`, `7f4894c` adds the top's rebuilt views, and later commits change
documents, records and the list of open items only. Run p21, at `7f4894c`,
gave the same figures wherever both ran. Release 1.2 rebuilt both clock trees (run p20);
release 1.1's figures are in `doc/release.rst`. Every target below is met but
one, the top's clock power, which is listed under open items and in
`tb/pending`.

| Target (from the requirements and the release plan) | Limit | Measured | Run | State |
|---|---|---|---|---|
| Instruction words per cycle | 16 | 16.000 | bench `+test=workload`, p22 | met |
| Latency, reply port to word port, D = 1 | at most 9 cycles | 8 | bench `+test=workload`, p22 | met |
| Partition cells | about 23,000 (ceiling 46,000) | 14,372 synthesized, 16,917 placed | p22 | under plan |
| Top's own cells | about 12,000 (ceiling 24,000) | 7,445 synthesized, 22,321 placed | p22 | see note |
| Whole block cells | about 104,000 | 90,089 placed | p22 | under plan, see note |
| Partition outline | 12,250 to 12,800 um2 | 12,519 um2 (156.114 by 80.190 um) | p22, sign-off's goals | met |
| Top bounding box | at most 156,500 um2 | 152,045 um2 (675.216 by 225.180 um) | p22, sign-off's goals | met |
| `LANE_SPAN` | 8 to 12 | 12 | specification, Measured size | met |
| Partition setup and hold, func and shift, SS/TT/FF, extracted | no violation | setup +65.9 ps (SS), hold +5.6 ps (SS) | p22 | met |
| Top setup and hold, func and shift, SS/TT/FF, extracted | no violation | setup +101.5 ps (SS), hold +4.3 ps (FF) | p22 | met |
| Flat timing across the hierarchy, SS and FF, both modes | no violation | setup +55.4 ps (SS), hold +6.2 ps (FF), between registers and macros of both levels | p22, `make flat-timing` | met |
| Placed setup at SS in func, both levels | WNS -47 ps or better | 0 (worst slack +43.7 ps partition, +96.5 ps top) | p22 | met |
| Setup and hold uncertainty, derates | 28 ps, 8 ps, 5% (10% on the SRAMs) | as required | SDC, sign-off's sdc check | met |
| Port budgets | 470, 380, 380 ps at the top | as required | SDC, sign-off's sdc check | met |
| Partition 2:1 at 46% utilization | 46% | 46.4% at the floorplan, core 2.001:1 | p22, `make measure` | met |
| Top 3:1 with a northeast notch of a third by a half | | 2.999:1, notch 225.1 by 112.6 um | p22, `make measure` | met |
| Channels between partitions | at most 12 um | 10.21 um | p22, `make measure` | met |
| SLVT share per level | at most 32% | 0% at both levels | p22, `make measure` | met |
| Layers | partition M1-M6, top M1-M7, M8-M9 power | as required | sign-off's routing check, `make check-floorplan` | met |
| Partition static IR drop | 1% of the 3% | 0.34% | p22 | met |
| Top static IR drop | 2% of the 3% | 1.65%, each partition copy loaded with its own workload power | p22 | met |
| Scan chains | 8 a partition, 6 in the top, at most 500 flops | 8 of 451 to 452, 6 of 484 to 485; shift simulation passes on all 38 | p22, `make scan-shift` | met |
| Control outputs known after reset, four-state | no unknown | none over ten runs | `make trace-check`, CI at `b618d25` | met |
| Clock gates idle when their group has nothing to load | required | no stray pulse on 446 gated clocks over three runs | `make gating-check`, CI at `b618d25` | met |
| Line and branch coverage of the testbench | at least 90% | 100% and 100% at both levels, the partition's by its own bench | p22 | met |
| DRC, LVS and routing, both levels | clean | no judged DRC marker, LVS clean, no router violation, no open or short | p22 | met |
| Power on the workload at TT | below release 1.1's 189.66 mW for the block | 23.75 mW a partition on its own bench (24.43 in release 1.1); 186.0 mW the whole block | p22 | met |
| Clock network power at TT on the workload | below release 1.1's, 1.63 mW a partition and 2.47 mW at the top | 1.41 mW a partition; 2.53 mW at the top | p22 | partition met, top open |
| Register insertion at SS as sign-off reads it | partition at most 200 ps, top at most 450 ps | partition 186.6 ps (290.7 in release 1.1), top 407.9 ps (565.3) | p22 | met |
| Register insertion at FF as sign-off reads it | | partition 106.5 ps (155.4), top 243.7 ps (336.6) | p22 | reported |
| Hold cells on the final layout | a quarter of release 1.1's: 419 a partition, 983 at the top | 148 a partition (1,676), 943 at the top (3,931) | p22, `make clock-measure` | met |
| Global-route overflow | none | none at either level | p22 | met |
| Estimated against extracted slack, 500 worst endpoints | 25 ps at the 90th percentile | 14.6 ps partition, 16.4 ps top | p22 | met |
| Stage setup margins (placement, clock tree, global route) | within 47, 35, 25 ps | partition -11.7, 0.0, -1.7 ps; top 2.2, -11.1, -5.0 ps | p22 | met |

The partition's cells are under the plan because the lane selects and merge
synthesize smaller than estimated. The top's placed count includes 4,332
planned drop and trunk buffers on the shared buses and the aligned bus, 3,773
port buffers, and repair cells, mostly setup repeaters on the aligned bus and
hold cells on the reply and configuration inputs. Release 1.2 took out about
9,000 hold buffers across the block, which leaves it under the planned
104,000 cells. The ceilings of 46,000 and 24,000 cells apply to the
synthesized netlists. Flat timing judges the paths between registers and
macros of both levels; paths from or to a top port are reported there and
judged by the top's own sign-off timing, against its own registers.

## Open items

`tb/pending` lists what is open. These limits and weaknesses stand:

- The top's clock network draws 2.53 mW at TT on the workload, above
  release 1.1's 2.47 mW. Its own register tree draws less (1.76 against
  1.93 mW), but the buffered H to the partitions and the trunk to the SRAMs
  drive about 700 um of M6 and M7 wire that release 1.1's tree shared with
  its branches. Four attempts were built (run p20): smaller SRAM clock
  buffers gave 2.49 mW, a register tree of BUFx4 and BUFx8 alone 2.50 mW,
  smaller SRAM and trunk buffers 2.467 mW and all three together 2.428 mW,
  both under release 1.1's 2.473 mW, but their clock tree stages fell 38.3
  and 45.6 ps below the extracted slack, against a margin of 35 ps.
- The template SRAMs lead the registers that launch into them by 34 to 40 ps
  at FF, not the 66 ps of the plan. Hold at their 296 inputs is met without
  hold cells (worst 34.3 ps), by the launch registers' clock-to-output
  and the address and data logic (design review, DR-27).
- The slowed port buffers of the top reach 25 um. At 30 um the global-route
  stage read 29.3 ps below the extracted slack (margin 25 ps), so the choice
  rests on one layout (run p20).
- The top's scan inputs into the partitions are repaired for hold with a
  14 ps allowance, and the other inputs with 6 ps, because sign-off's
  extraction reads the long clock wires of the H slower than the flow's
  (run p21).
- The top's zero global-route overflow is not shown to be robust to small
  floorplan changes (runs p17 and p18).
- Surviving mutants of the top: three clock-gate enables (the drain counter,
  a spine payload register and the request register) only save power and
  are caught by `make gating-check`, which the sign-off bench cannot hold
  because it may not reach inside the design. Equivalence from reset was not
  proved (no answer within about 1,400 s on the flat top,
  `tools/logs/p16_mutant_equiv.txt`).
- The partition's own bench catches the lost resets of the lane error flag
  only with a reset of one cycle at the partition's port, which the top never
  gives (it holds `rst_n` low for at least 8 cycles). The interface allows it.
- The top keeps an ECO: slew is repaired once more on the extracted routes,
  and the input hold that it takes is repaired again.
- If a slot's reference cluster is itself set one cycle off while lookups
  arrive far apart, its lone reply is sent as a word and the errors fall on
  the aligned lanes. The specification states this limit of the tag check.
- Flat timing judges register and macro paths only. Port paths depend on
  which register the budgets count from and are judged by the top's own
  sign-off timing.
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
`ci: N passed, N failed`. In a fresh clone at commit `b618d25`, with an empty
`HOME`, it took 16.4 minutes here and ended `ci: 18 passed, 0 failed` (run
p22), and at `7f4894c` 13.6 minutes with the same result (run p21).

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
- `doc/release.rst`, the release notes of releases 1.0, 1.1 and 1.2
- `handoff/`, the committed LEF and Liberty of both levels
- `runs/`, the run table and a record of each run that decided something
- `tb/pending`, what is not met yet, with its figure (absent when nothing is open)
