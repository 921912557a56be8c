# Chiffchaff-MRG

![Routed top level](doc/images/mrg_top.png)

Chiffchaff-MRG is the match-result gather and action-dispatch block of a
switch pipeline. It takes the replies of 12 shared memory clusters, aligns
them in time with programmable delay lines, and sends one 192-bit
instruction word per cycle to each of 16 match-action processor slots. It is
built for ASAP7 at 1.06 GHz as a top level, `mrg_top`, that holds four copies
of one hardened partition, `mrg_partition`. Releases 1.0 and 1.1 are
described in `doc/release.rst`.

## Targets and results

The figures come from run p18, unless another run is named: release 1.1, the
whole `make signoff` of both levels in a fresh clone at commit `ec4e3cf`, in
which every step passed and both levels ended SIGNOFF PASS, and the release
bars (`signoff run --release`) on the same layouts, which both levels passed
(31 checks in the partition, 32 in the top). The layouts, flow and
committed views are those of `ec4e3cf`, and later commits change documents
and records only. Every target below is met.

| Target (from the requirements) | Limit | Measured | Run | State |
|---|---|---|---|---|
| Instruction words per cycle | 16 | 16.000 | bench `+test=workload`, p18 | met |
| Latency, reply port to word port, D = 1 | at most 9 cycles | 8 | bench `+test=workload`, p18 | met |
| Partition cells | about 23,000 (ceiling 46,000) | 14,372 synthesized, 18,421 placed | p18 | under plan |
| Top's own cells | about 12,000 (ceiling 24,000) | 7,445 synthesized, 25,218 placed | p18 | see note |
| Whole block cells | about 104,000 | 98,902 placed | p18 | met |
| Partition outline | 12,250 to 12,800 um2 | 12,519 um2 (156.114 by 80.190 um) | p18, sign-off's goals | met |
| Top bounding box | at most 156,500 um2 | 152,045 um2 (675.216 by 225.180 um) | p18, sign-off's goals | met |
| `LANE_SPAN` | 8 to 12 | 12 | specification, Measured size | met |
| Partition setup and hold, func and shift, SS/TT/FF, extracted | no violation | setup +71.7 ps (SS), hold +6.6 ps (FF) | p18 | met |
| Top setup and hold, func and shift, SS/TT/FF, extracted | no violation | setup +65.7 ps (SS), hold +6.5 ps (FF) | p18 | met |
| Flat timing across the hierarchy, SS and FF, both modes | no violation | setup +62.2 ps (SS), hold +7.0 ps (FF), between registers and macros of both levels | p18, `make flat-timing` | met |
| Placed setup at SS in func, both levels | WNS -47 ps or better | 0 (worst slack +85.2 ps partition, +93.1 ps top with 50 ps held for the tree) | p18 | met |
| Setup and hold uncertainty, derates | 28 ps, 8 ps, 5% (10% on the SRAMs) | as required | SDC, sign-off's sdc check | met |
| Port budgets | 470, 380, 380 ps at the top | as required | SDC, sign-off's sdc check | met |
| Partition 2:1 at 46% utilization | 46% | 46.4% at the floorplan, core 2.001:1 | p18, `make measure` | met |
| Top 3:1 with a northeast notch of a third by a half | | 2.999:1, notch 225.1 by 112.6 um | p18, `make measure` | met |
| Channels between partitions | at most 12 um | 10.21 um | p18, `make measure` | met |
| SLVT share per level | at most 32% | 0% at both levels | p18, `make measure` | met |
| Layers | partition M1-M6, top M1-M7, M8-M9 power | as required | sign-off's routing check, `make check-floorplan` | met |
| Partition static IR drop | 1% of the 3% | 0.51% | p18 | met |
| Top static IR drop | 2% of the 3% | 1.55%, each partition copy loaded with its own workload power | p18 | met |
| Scan chains | 8 a partition, 6 in the top, at most 500 flops | 8 of 451 to 452, 6 of 484 to 485; shift simulation passes on all 38 | p18, `make scan-shift` | met |
| Control outputs known after reset, four-state | no unknown | none over ten runs | `make trace-check`, CI at `ec4e3cf` | met |
| Clock gates idle when their group has nothing to load | required | no stray pulse on 446 gated clocks over three runs | `make gating-check`, CI at `ec4e3cf` | met |
| Line and branch coverage of the testbench | at least 90% | 100% and 100% at both levels, the partition's by its own bench | p18 | met |
| DRC, LVS and routing, both levels | clean | no judged DRC marker, LVS clean, no router violation, no open or short | p18 | met |
| Power on the workload at TT | none set | 24.4 mW a partition on its own bench (18.0 mW in its SRAMs); 189.7 mW the whole block | p18 | reported |
| Global-route overflow | none | none at either level | p18 | met |
| Estimated against extracted slack, 500 worst endpoints | 25 ps at the 90th percentile | 15.7 ps partition, 11.7 ps top | p18 | met |
| Stage setup margins (placement, clock tree, global route) | within 47, 35, 25 ps | partition 23.0, -19.7, -7.4 ps; top 29.0, -8.1, -12.0 ps | p18 | met |

The partition's cells are under the plan because the lane selects and merge
synthesize smaller than estimated. The top's placed count includes 4,332
planned drop and trunk buffers on the shared buses and the aligned bus, 3,773
port buffers, and repair buffers, mostly setup repeaters on the aligned bus
and hold buffers on the reply and configuration inputs (run p15 gives each
class and its reason). The ceilings of 46,000 and 24,000 cells apply to the
synthesized netlists. Flat timing judges the paths between registers and
macros of both levels; paths from or to a top port are reported there and
judged by the top's own sign-off timing, against its own registers.

## Open items

`signoff/pending` is empty at release 1.1. These limits and weaknesses stand:

- The top's zero global-route overflow is not shown to be robust: in run p17
  the aligned bus's drop buffers 5 to 10 um lower or 6 um higher left 4 to 8
  tracks, and in run p18 moving partition 3's scan ports alone left 1 track,
  which the next layout, with the scan enable repaired at placement, did not
  have.
- Surviving mutants of the top: three clock-gate enables (the drain counter,
  a spine payload register and the request register) only save power and
  are caught by `make gating-check`, which the sign-off bench cannot hold
  because it may not reach inside the design. Equivalence from reset was not
  proved (no answer within about 1,400 s on the flat top,
  `tools/logs/p16_mutant_equiv.txt`).
- The partition's own bench catches the lost resets of the lane error flag
  only with a reset of one cycle at the partition's port, which the top never
  gives (it holds `rst_n` low for at least 8 cycles). The interface allows it.
- The top keeps an ECO: slew is repaired once more on the extracted routes
  (15 buffers in run p18), because sign-off reads slew on long resistive nets
  above the flow's estimate.
- The route stage repairs hold from the inputs with a 6 ps allowance for the
  difference between sign-off's extraction and the flow's (run p18).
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
`ci: N passed, N failed`. In a fresh clone at commit `ec4e3cf`, with an empty
`HOME`, it took 11.3 minutes here and ended `ci: 18 passed, 0 failed`, and at
`ca2911f`, whose later commits change this line only, 12.5 minutes with the
same result.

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
- `doc/release.rst`, the release notes of releases 1.0 and 1.1
- `handoff/`, the committed LEF and Liberty of both levels
- `runs/`, the run table and a record of each run that decided something
- `signoff/pending`, what is not met yet, with its figure
