Release 1.1: item 11 on the top, repairs out of the ECO, the partition's own bench
===================================================================================

Run p18 is the series of layouts and checks that led to release 1.1. Every layout was built at 4
threads. Run p17 left the top's clock tree stage 57.1 ps below the extracted setup slack, against
its margin of 35 ps, and its ECO repaired the scan enable's slew and padded hold at the inputs
in place of the flow.

Item 11 on the top
------------------

The clock tree stage's worst setup endpoint in run p17 was ``scan_out[32]``, driven from
``u_partition_3`` over about 400 um of inverters to the north edge west of the notch. The stage
priced it at 38.9 ps, and the extracted routes at 107.6 ps. The paths of ``scan_out[31]`` and
``scan_out[37]`` followed at 53.3 and 59.1 ps. Partition 3 lies wholly under the notch, so no
part of the north edge is above it. The floorplan now puts the scan ports of a partition under the
notch on the east edge below it, next to the partition's own scan pins. The chains are stitched
inside the partition, so their order and lengths are unchanged.

.. list-table:: Top, worst setup at SS in the flow and the path that sets it
   :header-rows: 1

   * - Stage
     - Run p17 (ps)
     - Path
     - Run p18 (ps)
     - Path
   * - Placement
     - 62.4
     - ``cfg_in_valid`` to ``u_config_decoder.cfg_in_ready``
     - 93.1
     - ``u_partition_0`` to ``scan_out[7]``
   * - Clock tree
     - 38.9
     - ``u_partition_3`` to ``scan_out[32]``
     - 56.0
     - ``u_config_decoder.mode[1]`` to ``u_response_buffer.data[4]``
   * - Global route
     - 82.4
     - ``g_cluster[8]`` write pointer to its SRAM
     - 52.1
     - ``cfg_in_valid`` to ``u_config_decoder.cfg_in_ready``
   * - Extracted, after the ECO
     - 96.0
     - ``cfg_in_data[62]`` to ``u_config_decoder.cfg_in_ready``
     - 64.1
     - ``cfg_in_valid`` to ``u_config_decoder.cfg_in_ready``
   * - Stage margins, placement / clock tree / global route
     - -33.6 / **-57.1** / -13.6
     -
     - 29.0 / -8.1 / -12.0
     -

Each stage is now within its margin (47, 35 and 25 ps), and the correlation of estimated and
extracted slack over the 500 worst endpoints is 11.7 ps at the 90th percentile. The extracted
worst slack fell from 96.0 to 64.1 ps. In run p17 it was set by three hold buffers that the route
stage put on ``cfg_in_data[62]``, and in run p18 by the hold repair of the configuration inputs
into the same register (below). The global-route stage reads the configuration-ready path
12 ps below its extracted slack, because the clock tree stage sizes it with placement's wire
estimate and global routing then resizes its input buffer and gates.

With the ports moved and nothing else changed, the clock tree stage read 63.3 ps, but the ECO's
input pads cost the configuration-ready path 52 ps (extracted 35.0 ps, which breaks the margin
the other way) and global routing left 1 track of overflow. Both went with the repairs below.

Repairs that the ECO did
------------------------

Scan enable slew. The functional constraints hold ``scan_en`` at 0 by case analysis, which gives
the enable's nets no slew, so the flow's design repair skipped them. Placement and global routing
now lift that case analysis for ``repair_design`` and set it again after. The ECO no longer lifts
it. Sign-off's electrical check of the new top passed in both modes, with the worst slew on an
enable pin at 215 ps against 320 ps (``g_cluster[11].u_delay_line.aligned_payload[23]/SE``, SS).

Input hold. The port budgets count from a reference register that the sign-off helper picks when
the constraints are read, the one nearest the mean clock arrival, over all corners that are loaded.
The flow read the constraints once, on load, before extraction. On the routed top of run p17, the
two-corner session then read hold from the inputs at FF 2.8 ps below a session of FF alone
(``u_config_decoder.input_word[55]``, 6.20 against 9.03 ps), and in the run of p17 6 ps above it.
The driver, load and parasitics of the input paths were the same in both sessions. The route and
finishing stages now read the constraints again on the extracted routes, and the two sessions then
agree within 0.8 ps over the worst input endpoints (``tools/logs/p18_input_hold.txt``). Sign-off's
own extraction read the scan input of run p17 6 ps below a session of FF alone (-2.9 against
+3.1 ps); that difference lies in the tools, not in the flow's set-up. The route stage therefore
repairs hold from the inputs with their minimum delay lowered by 6 ps, and the ECO's pads are
gone.

.. list-table:: Top, hold from the inputs
   :header-rows: 1

   * - Where
     - Endpoints repaired
     - Cells
     - Extracted worst setup (ps)
   * - ECO pads under 15 ps to 20 ps (run p17 flow, ports moved)
     - every input endpoint under 15 ps, at least 28
     - up to three ``BUFx2`` each, not counted
     - 35.0
   * - Route stage, allowance of 14 ps
     - 552
     - 511 buffers, 67 resized
     - 45.1
   * - Route stage, allowance of 6 ps (kept)
     - 39
     - 33 buffers
     - 64.1

Sign-off's slack check of this top read hold at FF at +6.5 ps, on a register path
(``u_config_decoder.request_address[4]`` to ``address[7]``), and no input path below it.

What the ECO still does. It repairs slew once more on the extracted routes with 40% of each limit
in hand, because sign-off's slew on long resistive nets reads above the flow's. On this layout it
added 15 ``BUFx2`` on 30 nets: 9 from spine payload registers, 5 from partition outputs and 1 from
a delay-line register. The finishing log lists each cell.

The partition's own bench
-------------------------

The partition's sign-off bench is now a testbench of the partition alone
(``tb/mrg_partition_tb.sv``), written from the interface specification with its own reference model.
Its reset runs put a reset of 8 to 15 cycles in mid-traffic, with bus replies and register reads
in the first cycle after it, hold ``traffic_enable`` at 1 through a reset and drop it with a
template write in the first cycle after, and give every lane an error before a reset of one
cycle. The last is the only case that shows a lost reset of the lane error flag, because a longer
reset clears the flags through the valid bits ahead of them. The interface specification now
states that a partition acts on its inputs from the first cycle after its reset.

.. list-table:: Partition function checks
   :header-rows: 1

   * - Bench
     - Coverage, lines / branches
     - Mutants, all / control
     - Lost reset of the lane error flag
     - Lost reset of the captured traffic enable
   * - the top's bench through ``u_partition_0`` (runs p16 and p17)
     - 100% / 100%
     - 29 of 30 / 19 of 20 (run p16)
     - survives
     - survives
   * - the partition's own bench (run p18)
     - 100% / 100%
     - 30 of 30 / 20 of 20
     - caught by ``+test=reset``
     - caught by ``+test=reset``

The first gate-level runs failed at cycle 0, because the model took the first reset edge as
acting, while a netlist's reset register starts unknown. The model now waits until that register
has taken a low reset, and the gate-level runs pass (16 of 16). The bench assumes that a one-cycle
reset at the partition's port acts, which the interface does not forbid. The partition's power on
its own workload is 24.4 mW, against 25.3 mW on the top's.

Sign-off
--------

Both levels were built and signed off from a fresh clone of the release commit ``ec4e3cf`` with an
empty build folder: first ``.ci/run`` (``make test``, with an empty ``HOME``), then
``make signoff THREADS=4 SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record``, which wrote
``runs/signoff.csv``. The release bars were then run on the same layouts in the same clone.

.. list-table:: Release runs at ``ec4e3cf``
   :header-rows: 1

   * - Command
     - Time
     - Result
   * - ``.ci/run``
     - 11.3 min
     - ``ci: 18 passed, 0 failed``
   * - ``make signoff``
     - 76 min
     - ``signoff: 0 steps failed``, all 14 steps passed
   * - ``signoff run signoff/mrg_partition.toml --release``
     - 21 min (3 jobs, beside the top's run)
     - ``SIGNOFF PASS mrg_partition: 31 passed; not applicable: frozen, antenna, levels``
   * - ``signoff run signoff/mrg_top.toml --release``
     - 65 min
     - ``SIGNOFF FAIL mrg_top: 31 passed; failed: levels``
   * - ``signoff run signoff/mrg_partition.toml --release``, again
     - 10 min
     - ``SIGNOFF PASS mrg_partition: 31 passed; not applicable: frozen, antenna, levels``
   * - ``signoff run signoff/mrg_top.toml --release``, again
     - 69 min
     - ``SIGNOFF PASS mrg_top: 32 passed; not applicable: frozen, antenna``

The first release run of the top failed only its levels check, which takes the partition's latest
run: ``mrg_partition: .../report.json says FAIL``. That was the first attempt of the pending-row
experiment below, run beside it in a copy that shared the release clone's build folder, and failed
on its record. The partition's release run was repeated in the release clone, so that it is the
latest, and the top's after it.

The steps of ``make signoff`` and their times: the hand-off build (150 s), the partition's sign-off
(402 s, ``SIGNOFF PASS mrg_partition: 30 passed``), the top's (3,903 s, ``SIGNOFF PASS mrg_top: 31
passed``), scan shift (8 and 38 chains), the measurements (4 and 15 figures within their limits),
flat timing at SS and FF in both modes, SRAM input hold (55.3 ps in the partition, 57.9 ps at the
top, no hold buffer), the stage margins of both levels and the slack correlation (15.7 and 11.7 ps
at the 90th percentile).

.. list-table:: Sign-off figures, extracted, run p17 against run p18
   :header-rows: 1

   * - Figure
     - Partition, p17
     - Partition, p18
     - Top, p17
     - Top, p18
   * - Setup, func, SS / TT / FF (ps)
     - +71.7 / +249.0 / +310.1
     - +71.7 / +249.0 / +310.1
     - +95.4 / +237.2 / +289.5
     - +65.7 / +215.6 / +272.1
   * - Hold, func, SS / TT / FF (ps)
     - +8.9 / +7.2 / +6.6
     - +8.9 / +7.2 / +6.6
     - +29.7 / +11.9 / +4.9
     - +29.0 / +17.6 / +6.5
   * - Global-route overflow (tracks)
     - 0
     - 0
     - 0
     - 0
   * - Static drop
     - 0.48%
     - 0.51%
     - 1.56%
     - 1.55%
   * - Power on the workload at TT
     - 25.3 mW
     - 24.4 mW (own bench)
     - 193.2 mW
     - 189.7 mW
   * - Placed cells
     - 18,421
     - 18,421
     - 25,064
     - 25,218
   * - Stage margins, placement / clock tree / global route (ps)
     - 23.0 / -19.7 / -7.4
     - 23.0 / -19.7 / -7.4
     - -33.6 / **-57.1** / -13.6
     - 29.0 / -8.1 / -12.0
   * - Slack correlation, 90th percentile
     - 15.7 ps
     - 15.7 ps
     - 11.3 ps
     - 11.7 ps
   * - Flat timing, between registers
     - setup +62.2 ps (SS), hold +6.2 ps (FF)
     - setup +62.2 ps (SS), hold +7.0 ps (FF), both levels together
     -
     -

The partition's layout and committed views are those of run p17. Its power and drop changed with
the workload, which its own bench now runs.

Pending rows and the release bars. Run p17 stated that ``--release`` fails while a row stays in
``signoff/pending``. The sign-off command's own description says otherwise: a row keyed by a level
and a check (``NAME:CHECK`` or ``NAME:CHECK:ITEM``) covers a failing item, and the run then ends
SIGNOFF OPEN, which the release bars refuse, while rows with other keys are the project's own and
do not touch the verdict. Release 1.0's rows were of the second kind, which is why its top passed
``--release``. A release run of the partition on the same layout, in a copy of the release clone with run p17's
row ``stage_margins_top`` put back into ``signoff/pending``, ended ``SIGNOFF PASS mrg_partition: 31
passed``. Its first attempt failed only its record check, because the copy held the
``runs/signoff.csv`` of run p17. The list is empty at this release.

Not run: the equivalence check from reset on the top's three clock-gate mutants, which stay
survivors caught by ``make gating-check``.
