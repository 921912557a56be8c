# Chiffchaff-MRG

Chiffchaff-MRG is the match-result gather and action-dispatch block of a
switch pipeline. It takes the replies of 12 shared memory clusters, aligns
them in time with programmable delay lines, and sends one 192-bit
instruction word per cycle to each of 16 match-action processor slots. It is
built for ASAP7 at 1.06 GHz as a top level, `mrg_top`, that holds four copies
of one hardened partition, `mrg_partition`.

![Routed top level](doc/images/mrg_top.png)

Both levels are signed off: the whole sign-off run of the partition (run
p11) and of the top (run p14) each ended with SIGNOFF PASS, in func and
shift, at SS, TT and FF. The figures below come from those runs, on the flow
and RTL of commit `34c8696`, and from the other runs named in `runs/`. The
RTL was frozen at commit `ee6e534` and changed once since, at `9d0e103`, for
the review cases DR-16, DR-17 and DR-19. At 46% utilization the partition's
outline is 156.114 by 80.190 um (12,519 um2) and the top's 675.216 by
225.180 um less a northeast notch of 225.072 by 112.590 um (126,704 um2).
Two targets are open: the slack correlation of item 11 on the top, and a
global-route overflow at the top that the detailed router cleared (see Open
items).

## Targets and results

| Target (from the requirements) | Limit | Measured | Run | State |
|---|---|---|---|---|
| Instruction words per cycle | 16 | 16.000 | bench `+test=workload`, p11 | met |
| Latency, reply port to word port, D = 1 | at most 9 cycles | 8 | bench `+test=workload`, p11 | met |
| Partition cells | about 23,000 (ceiling 46,000) | 14,372 synthesized, 18,416 placed | p11 | under plan |
| Top's own cells | about 12,000 (ceiling 24,000) | 7,445 synthesized, 37,744 placed | p14 | see note |
| Whole block cells | about 104,000 | 111,408 placed | p11, p14 | met |
| `LANE_SPAN` | 8 to 12 | 12 | specification, Measured size | met |
| Partition setup and hold, func and shift, SS/TT/FF, extracted | no violation | setup +51.7 ps (SS), hold +7.0 ps (FF) | p11 | met |
| Top setup and hold, func and shift, SS/TT/FF, extracted | no violation | setup +28.0 ps (SS), hold +4.9 ps (FF) | p14 | met |
| Flat timing across the hierarchy, SS and FF, both modes | no violation | setup +16.7 ps (SS), hold +6.2 ps (FF), between registers and macros of both levels | p14, `make flat-timing` | met |
| Placed setup at SS in func, both levels | WNS -47 ps or better | 0 (worst slack +85.2 ps partition, +63.5 ps top) | p11, p14 | met |
| Setup and hold uncertainty, derates | 28 ps, 8 ps, 5% (10% on the SRAMs) | as required | SDC, sign-off's sdc check | met |
| Port budgets | 470, 380, 380 ps at the top | as required | SDC, sign-off's sdc check | met |
| Partition 2:1 at 46% utilization | 46% | 46.4% at the floorplan, core 2.001:1 | p11, `make measure` | met |
| Top 3:1 with a northeast notch of a third by a half | | 2.999:1, notch 225.1 by 112.6 um | p14, `make measure` | met |
| Channels between partitions | at most 12 um | 10.21 um | p14, `make measure` | met |
| SLVT share per level | at most 32% | 0% at both levels | p11, p14, `make measure` | met |
| Layers | partition M1-M6, top M1-M7, M8-M9 power | as required | sign-off's routing check, `make check-floorplan` | met |
| Partition static IR drop | 1% of the 3% | 0.47% | p11 | met |
| Top static IR drop | 2% of the 3% | 1.43% (VDD), 1.50% (VSS), each partition copy loaded with its own workload power | p14 | met |
| Scan chains | 8 a partition, 6 in the top, at most 500 flops | 8 of 451 to 452, 6 of 484 to 485; shift simulation passes on all 38 | p14, `make scan-shift` | met |
| Control outputs known after reset, four-state | no unknown | none over ten runs | `make trace-check` | met |
| Line and branch coverage of the testbench | at least 90% | partition 100% and 100%, top 100% and 100% | p11, p14 | met |
| DRC, LVS and routing, both levels | clean | no judged DRC marker, LVS clean, no router violation, no open or short, at both levels | p11, p14 | met |
| Power on the workload at TT | none set | 25.3 mW a partition (18.0 mW in its SRAMs); 196.2 mW the whole block | p11, p14 | reported |
| Global-route overflow | none | partition 1 track on 1 gcell edge; top 676 tracks on 637 edges, at most 3 on one edge, in the spine band above the middle of the partition row; both routed in detail with no violation | p11, p14 | **open** |
| Estimated against extracted slack, 500 worst endpoints | 25 ps at the 90th percentile | 13.2 ps partition, 46.2 ps top (best of three attempts on the top: 42.1 ps) | p11, p14 | partition met, **top open** |
| Stage setup margins (placement, clock tree, global route) | within written margins | partition 42.0, 0.7, 12.6 ps; top 46.7, 15.8, 86.2 ps; against 47, 35, 25 | p11, p14 | partition met, **top open** (global route) |

The partition's cells are under the plan because the lane selects and merge
synthesize smaller than estimated. The top's placed count includes about
25,000 repair buffers on the 552-bit aligned, spine and hop buses, which run
up to 480 um. The ceilings of 46,000 and 24,000 cells apply to the
synthesized netlists. Flat timing judges the paths between registers and
macros of both levels; paths from or to a top port are reported there and
judged by the top's own sign-off timing, against its own registers.

## Open items

- Requirement 11 is met on the partition and open on the top. On the
  routed top, estimated and extracted setup slack differ by 46.2 ps at the
  90th percentile against 25 ps, and the global-route stage lies 86.2 ps
  below the extracted slack against a margin of 25 ps. Three attempts
  missed it (the partition's wire table in runs p09 and p11, a table fitted
  to the top in p12, and estimates priced by the extraction rules in p13;
  best 42.1 ps): the detailed router gives
  the 350 to 500 um bus nets other layers than their global routes, and the
  global-route estimate puts the top's clock tree about 76 ps late. Both
  rows are in `signoff/pending`.
- Global routing of the top ends with an overflow of 676 tracks on 637
  gcell edges (at most 3 on one edge, mostly M4 and M2), in the band above
  the middle of the partition row where the spine registers feed the four
  partitions' bus pins. The detailed router cleared it with no violation,
  and sign-off's routing check passed, but the target of no overflow is
  not met. Runs p08 and p10 had the same band (1,702 and 428 tracks). The
  partition overflows by one track on one edge.
- Surviving mutants: two in the partition (lost resets of `lane_error` and
  `traffic_enabled`, registers that reload from reset values before the
  partition's reset ends) and three in the top (clock-gate enables of the
  drain counter, a spine payload register and the request register, which
  change only when those registers are clocked). They are listed as misses;
  the reasoning was not simulated.
- If a slot's reference cluster is itself set one cycle off while lookups
  arrive far apart, its lone reply is sent as a word and the errors fall on
  the aligned lanes. The specification states this limit of the tag check.
- Flat timing judges register and macro paths only. Port paths depend on
  which register the budgets count from and are judged by the top's own
  sign-off timing; flat, one configuration input read -1.3 ps of hold at FF
  against +12.2 ps in the top's own timing.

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
| `make gating-check` | runs bench runs inside checks that no gated clock pulses while its group has nothing to load |
| `signoff run signoff/mrg_partition.toml` | the project's sign-off, one level at a time, partition first |

The test command is `make test`, which `.ci/run` calls on an empty build
folder. It runs the sign-off command's function checks (lock, design, bench,
coverage and mutants) on both levels, the bench traces against the Python
model, the clock gating checks, the placement of the partition with its
equivalence proof, floorplan check and scan shift simulation, each seen
failing once on a damaged input, and the early sign-off checks of both
levels. It ends with a line
`ci: N passed, N failed`, and took about 20 minutes here on commit `bdda28e` (16 passed, 0 failed).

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
