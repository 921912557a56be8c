# Chiffchaff-MRG

Chiffchaff-MRG is the match-result gather and action-dispatch block of a
switch pipeline. It takes the replies of 12 shared memory clusters, aligns
them in time with programmable delay lines, and sends one 192-bit
instruction word per cycle to each of 16 match-action processor slots. It is
built for ASAP7 at 1.06 GHz as a top level, `mrg_top`, that holds four copies
of one hardened partition, `mrg_partition`.

![Routed partition](doc/images/mrg_partition.png)

The partition is signed off: its whole sign-off run ended with SIGNOFF PASS
(run p07). The top level is placed but **not signed off**, so the block as a
whole is not signed off. The figures below come from commit `80f041b` and
the runs named in `runs/`.

## Targets and results

| Target (from the requirements) | Limit | Measured | Run | State |
|---|---|---|---|---|
| Instruction words per cycle | 16 | 16.000 | bench `+test=workload` | met |
| Latency, reply port to word port, D = 1 | at most 9 cycles | 8 | bench `+test=workload` | met |
| Partition cells | about 23,000 (ceiling 46,000) | 14,036 synthesized, 18,561 placed | p07 | under plan |
| Top's own cells | about 12,000 (ceiling 24,000) | 7,320 synthesized, 23,563 placed | top placement | see note |
| `LANE_SPAN` | 8 to 12 | 12 | specification, Measured size | met |
| Partition setup and hold, func and shift, SS/TT/FF, extracted | no violation | +81.1 ps setup (SS), +7.3 ps hold (FF) | p07 | met |
| Top setup at SS, func, placed | WNS -47 ps or better | -18.7 ps | top placement | met |
| Top setup and hold, extracted | no violation | not run yet | | open |
| Partition 2:1 at 46% utilization | 46% | 46.4% at the floorplan, core 2.001:1 | p07, `make measure` | met |
| SLVT share per level | at most 32% | 0% at both levels | p07, technology set-up | met |
| Partition static IR drop | 1% (of the 3%) | 0.44% | p07 | met |
| Top static IR drop | 2% (of the 3%) | not run yet | | open |
| Channels between partitions | at most 12 um | 10.1 um | top floorplan, `make measure` | met |
| Scan chains | 8 a partition, 6 in the top, at most 500 flops | 8 of 451 to 452 flops | p01, `make scan-shift` | partition met |
| Partition DRC, LVS, routing | clean | 0 judged markers, LVS and routing clean | p07 | met |
| Estimated against extracted slack, 500 worst endpoints | 25 ps at the 90th percentile | 39.0 ps | p03 | **open** |
| Stage setup margins (placement, clock tree, global route) | within written margins | 40.1, 12.2, 0.1 ps against 47, 35, 25 | p03 | met |

The top's placed cell count includes about 15,700 repair buffers on the
552-bit aligned and spine buses, which run up to 430 um. The ceiling of
24,000 cells applies to the synthesized netlist, which holds 7,320.

## Using the repository

The flow needs the machine's installed tools: the sign-off command
`signoff`, OpenROAD, Yosys, Verilator and KLayout, the ASAP7 kit under
`$FLOW_HOME/platforms/asap7`, and the synthesis, layout, simulation and
equivalence tools that `tools/README.rst` lists with their versions. Every
command that names those four tools is in `tools/`.

| Command | What it does |
|---|---|
| `make help` | lists the targets |
| `make synth LEVEL=mrg_partition` | synthesizes a level at SS |
| `make place LEVEL=mrg_partition` | floorplan, scan swap, placement and chain stitching |
| `make finish LEVEL=mrg_partition` | clock tree, routing, ECO, fill, extraction and GDS |
| `make abstract LEVEL=mrg_partition ABSTRACT_STAGE=final` | the partition's LEF and SS, TT and FF timing views |
| `make equiv LEVEL=mrg_partition` | proves the synthesized and placed netlists equal to the RTL |
| `make check-floorplan LEVEL=mrg_partition` | holds the placed level to the floorplan and scan targets |
| `make measure`, `make scan-shift`, `make flat-timing` | the project's own measurements, scan shift simulation and flat timing |
| `make trace-check` | runs bench runs four-state and replays them through the reference model |
| `signoff run signoff/mrg_partition.toml` | the project's sign-off, one level at a time |

The test command is `make test`, which `.ci/run` calls. It runs the sign-off
command's function checks (lock, design, bench, coverage and mutants) on
both levels, the bench traces against the Python model, the placement of
the partition with its equivalence proof, floorplan check and scan shift
simulation, and the early sign-off checks of both levels. It ends with a
line `ci: N passed, N failed`.

Stages are redone when the content of their inputs changes. Results go to
`build/`, which is not part of the repository.

## Open items

- The top level has not been routed or signed off yet, so the block is not
  signed off.
- Estimated and extracted setup slack differ by 39.0 ps at the 90th
  percentile against 25 ps (requirement 11), after one fit of the wire
  parasitics. The cause and the next steps are in run p03.
- The sign-off command's `signoff/pending` list holds the top's open items.

## Documents

- `doc/spec.rst`, the specification, with the floorplan, clocking and the
  derivation of sizes and margins
- `doc/interface.rst`, ports, registers, packet format and timing, complete
  enough to verify from
- `doc/design_review.rst`, the review findings and the test or run for each
- `doc/integration.rst`, notes for chip integration
- `runs/`, the run table and a record of each run that decided something
