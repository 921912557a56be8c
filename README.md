# Chiffchaff-MRG

Chiffchaff-MRG is the match-result gather and action-dispatch block of a
switch pipeline. It takes the replies of 12 shared memory clusters, aligns
them in time with programmable delay lines, and sends one 192-bit
instruction word per cycle to each of 16 match-action processor slots. It is
built for ASAP7 at 1.06 GHz as a top level, `mrg_top`, that holds four copies
of one hardened partition, `mrg_partition`.

![Placed partition](doc/images/mrg_partition_placed.png)

The design is **not signed off**. Both levels are synthesized and the
partition is placed. The table gives the state at commit `83ca071`, and the
runs it names are in `runs/`.

## Targets and results

| Target (from the requirements) | Limit | Measured | Where | State |
|---|---|---|---|---|
| Instruction words per cycle | 16 | 16.000 | bench `+test=workload`, signoff bench check | met |
| Latency, reply port to word port, D = 1 | at most 9 cycles | 8 | bench `+test=workload` | met |
| Partition cells | about 23,000 (ceiling 46,000) | 13,743 synthesized, 16,488 placed | `make synth`, run p01 | under plan |
| Top's own cells | about 12,000 (ceiling 24,000) | 7,320 synthesized | `make synth LEVEL=mrg_top` | under plan |
| `LANE_SPAN` | 8 to 12 | 12 | specification, Measured size | met |
| Setup at SS, func, placed partition | WNS -47 ps or better | +36 ps | run p01 | met |
| Setup at SS, func, placed top | WNS -47 ps or better | not run yet | | open |
| Partition utilization | 46% | 46.3% floorplan, 47.4% placed | run p01 | met |
| SLVT share per level | at most 32% | 0% (LVT and RVT only) | technology set-up | met |
| Scan chains | 8 a partition, 6 in the top, at most 500 flops | 8 of 451 to 452 flops | run p01 | partition met |
| Setup and hold, both modes, SS and FF, extracted | no violation | not run yet | | open |
| Static IR drop | 1% partition, 2% top | not run yet | | open |
| Channels between partitions | at most 12 um | not run yet | | open |
| DRC and LVS | clean | not run yet | | open |
| Estimated against extracted slack (item 11) | 25 ps at the 90th percentile | not run yet | | open |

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
| `make equiv LEVEL=mrg_partition` | proves the synthesized and placed netlists equal to the RTL |
| `make check-floorplan LEVEL=mrg_partition` | holds the placed level to the floorplan and scan targets |
| `make trace-check` | runs bench runs four-state and replays them through the reference model |
| `signoff run signoff/mrg_top.toml` | the project's sign-off |

The test command is `bash .ci/run`. It runs the sign-off command's function
checks (lock, design, bench and mutants) on both levels, the bench traces
against the Python model, the placement of the partition with its
equivalence proof and floorplan check, and the early sign-off checks of both
levels. It ends with a line `ci: N passed, N failed`.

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
