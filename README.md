# Chiffchaff-MRG

Chiffchaff-MRG is the match-result gather and action-dispatch block of a
switch pipeline. It takes the replies of 12 shared memory clusters, aligns
them in time with programmable delay lines, and sends one 192-bit
instruction word per cycle to each of 16 match-action processor slots. It is
built for ASAP7 at 1.06 GHz as a top level, `mrg_top`, that holds four copies
of one hardened partition, `mrg_partition`.

![Routed top level](doc/images/mrg_top.png)

The partition is signed off: its whole sign-off run ended with SIGNOFF PASS. The top level is **not signed off**, so the block as a whole is not. The top's whole sign-off run passed every check that had finished when this commit was made, except one (72 instruction-word ports without a port buffer), and had not yet reported routing, the static drop, the macros and the level check. The figures below come from
the whole sign-off runs of both levels at commit `641c854` (run p09), and
the other runs named in `runs/`. The RTL is frozen at commit `ee6e534`.

## Targets and results

| Target (from the requirements) | Limit | Measured | Run | State |
|---|---|---|---|---|
| Instruction words per cycle | 16 | 16.000 | bench `+test=workload` | met |
| Latency, reply port to word port, D = 1 | at most 9 cycles | 8 | bench `+test=workload` | met |
| Partition cells | about 23,000 (ceiling 46,000) | 13,755 synthesized, 17,917 placed | p09 | under plan |
| Top's own cells | about 12,000 (ceiling 24,000) | 7,334 synthesized, 34,433 placed | p09 | see note |
| Whole block cells | about 104,000 | 106,101 placed | p09 | met |
| `LANE_SPAN` | 8 to 12 | 12 | specification, Measured size | met |
| Partition setup and hold, func and shift, SS/TT/FF, extracted | no violation | setup +66.2 ps (SS), hold +6.7 ps (FF) | p09 | met |
| Top setup and hold, func and shift, SS/TT/FF, extracted | no violation | setup +69.4 ps (SS), hold +1.3 ps (FF) | p09 | met |
| Flat timing across the hierarchy, SS and FF, both modes | no violation | setup +26.2 ps (SS), hold +5.1 ps (FF) | p09, `make flat-timing` | met |
| Placed setup at SS in func, both levels | WNS -47 ps or better | 0 (worst slack +37.5 ps partition, +103.9 ps top) | p09 | met |
| Setup and hold uncertainty, derates | 28 ps, 8 ps, 5% (10% on the SRAMs) | as required | SDC, sign-off's sdc check | met |
| Port budgets | 470, 380, 380 ps at the top | as required | SDC, sign-off's sdc check | met |
| Partition 2:1 at 46% utilization | 46% | 46.4% at the floorplan, core 2.001:1 | p09, `make measure` | met |
| Top 3:1 with a northeast notch of a third by a half | | 3.000:1, notch 224.2 by 112.1 um | p09, `make measure` | met |
| Channels between partitions | at most 12 um | 10.04 um | p09, `make measure` | met |
| SLVT share per level | at most 32% | 0% at both levels | p09, `make measure` | met |
| Layers | partition M1-M6, top M1-M7, M8-M9 power | as required | sign-off's routing check, `make check-floorplan` | met |
| Partition static IR drop | 1% of the 3% | 0.39% | p09 | met |
| Top static IR drop | 2% of the 3% | not reported yet (the flow's own estimate read about 9% at the delay-line SRAMs in run p08) | p09 | **open** |
| Scan chains | 8 a partition, 6 in the top, at most 500 flops | 8 of 451 to 452, 6 of 483 to 484; shift simulation passes on all 38 | p09, `make scan-shift` | met |
| Control outputs known after reset, four-state | no unknown | none over six runs | `make trace-check` | met |
| DRC, LVS and routing, both levels | clean | partition: no judged DRC marker, LVS and routing clean; top: no judged DRC marker, LVS clean, routing not reported yet | p09 | partition met, top open |
| Estimated against extracted slack, 500 worst endpoints | 25 ps at the 90th percentile | 16.0 ps partition, 40.4 ps top | p06, p09 | partition met, **top open** |
| Stage setup margins (placement, clock tree, global route) | within written margins | partition 21.2, 0.6, 10.5 ps against 47, 35, 25; top 50.7, 8.0, 75.3 ps | p06, p09 | partition met, **top open** |

The partition's cells are under the plan because the lane selects and merge
synthesize smaller than estimated. The top's placed count includes about
25,000 repair buffers on the 552-bit aligned, spine and hop buses, which run
up to 480 um. The ceilings of 46,000 and 24,000 cells apply to the
synthesized netlists.

## Open items

- The top's whole sign-off (run p09) failed `electrical:port_buffers`: 72 of
  the 3,072 `insn_word` ports meet a partition pin with no buffer between
  them. The first pass's layout had a buffer on every port, so a repair
  step of the rebuilt flow removed them. It stands in `signoff/pending`.
- The same run had not reported routing, the static drop, the macros and
  the level check when this commit was made. Placement, power, clocks,
  constraints and exceptions had passed. The flow's own
  drop estimate read about 9% at the delay-line SRAM supply pins in run p08,
  against the top's 2%, so the drop is the likeliest further miss.
- Requirement 11 is met on the partition and open on the top: estimated and
  extracted setup slack differ by 40.4 ps at the 90th percentile on the
  routed top, the estimate being pessimistic on the long spine and hop
  wires, and placement and global route lie 50.7 and 75.3 ps from the
  extracted slack against margins of 47 and 25 ps. Three attempts were made
  on the partition (runs p03, p05, p06). Both rows are in `signoff/pending`.
- Six mutants survive: two lost resets in the partition whose registers
  reload from reset values before its reset ends, two power-only clock-gate
  enables and two `cfg_in_ready` timing changes in the top that the
  interface specification leaves free. The reasoning for the four top ones
  was not simulated.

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
| `make handoff` | copies the GDS, LEF, Liberty, netlist, SPEF and SDC of both levels into `build/handoff` |
| `make signoff` | builds both levels to GDS and runs the whole sign-off and the project's own checks |
| `make equiv LEVEL=mrg_partition` | proves the synthesized and placed netlists equal to the RTL |
| `make check-floorplan`, `make measure` | hold a level to the floorplan, scan and outline targets |
| `make scan-shift`, `make flat-timing`, `make sram-hold` | scan shift simulation, flat timing, SRAM input hold |
| `make correlate-slack`, `make stage-margins` | estimated against extracted slack, and stage margins |
| `make trace-check` | runs bench runs four-state and replays them through the reference model |
| `signoff run signoff/mrg_partition.toml` | the project's sign-off, one level at a time, partition first |

The test command is `make test`, which `.ci/run` calls on an empty build
folder. It runs the sign-off command's function checks (lock, design, bench,
coverage and mutants) on both levels, the bench traces against the Python
model, the placement of the partition with its equivalence proof, floorplan
check and scan shift simulation, each seen failing once on a damaged input,
and the early sign-off checks of both levels. It ends with a line
`ci: N passed, N failed`, and took 16 minutes here.

Stages are redone when the content of their inputs changes. Results go to
`build/`, which is not part of the repository.

## Documents

- `doc/spec.rst`, the specification, with the floorplan, clocking and the
  derivation of sizes and margins
- `doc/interface.rst`, ports, registers, packet format and timing, complete
  enough to verify from
- `doc/design_review.rst`, the review findings and the test or run for each
- `doc/integration.rst`, notes for chip integration
- `runs/`, the run table and a record of each run that decided something
- `signoff/pending`, what is not met yet, with its figure
