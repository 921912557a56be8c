Chiffchaff-MRG release notes
============================

Each release delivers the top level ``mrg_top`` with its four
``mrg_partition`` copies as one hard block, built on ASAP7 for 1.06 GHz, and
the flow library that builds it. A release is named by its commit. The
hand-off views are built by ``make handoff`` and described in the integration
notes.

Release 1.3
-----------

Release 1.3 is commit ``9a35440``. Its flow and layouts are those of commit
``9c40839``, and ``9a35440`` adds the record that the sign-off of that
commit wrote. It mends two faults at the block's ports and times the scan
enable into the partitions, and it fits M7's wire values to the top. Both
levels were laid out again from the mended RTL.

- The slot's tag is its reference cluster's tag. A valid lane with another
  tag has a tag error, however many lanes carry that tag, so a misaligned
  cluster is never dispatched with nothing counted (interface, Lane
  selection and tag check). A misaligned reference cluster makes the aligned
  lanes count the errors, with any traffic.
- ``cfg_in_ready`` and ``cfg_out_valid`` are 0 from the edge at which the
  top's synchronized reset asserts, so no configuration word is taken while
  the decoder is reset (interface, Reset).
- The timing views of both levels check ``scan_en`` against ``clk``. The
  top's shift-mode sign-off times the paths into the partitions' ``scan_en``
  pins through them, and ``make flat-timing`` judges the scan enable from the
  top's port to every partition scan flop and clock gate in shift mode.
- M7's unit R and C are fitted to the routed top. The partition's outline is
  kept as frozen at RTL freeze, and the top's finishing ECO gives back port
  buffers that setup repair took out.

Sign-off
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - ``make signoff``, run p23
     - Release bars (``--release``), same layouts
   * - ``mrg_partition``
     - SIGNOFF PASS, 30 checks passed
     - SIGNOFF PASS, 31 checks passed, its faults caught and the record within 2%
   * - ``mrg_top``
     - SIGNOFF PASS, 31 checks passed
     - SIGNOFF PASS, 32 checks passed, its faults caught and the record within 2%

Both levels are judged in func and shift at SS, TT and FF on extracted
parasitics. The partition's setup slack is +175.4 ps and its hold slack
+5.2 ps, the top's +120.7 ps and +0.8 ps. Every other step of ``make
signoff`` passed on the same layouts: scan shift on all 38 chains, the
measurements, flat timing at SS and FF in both modes (setup +110.9 ps, hold
+5.6 ps between registers; the scan enable into the partitions +4,397.6 ps
and +275.0 ps), SRAM input hold (27.8 ps in the partition, 51.5 ps at the
top, with no hold cell on an SRAM input), the stage margins of both levels
and the slack correlation (16.9 ps and 10.9 ps at the 90th percentile).

Clean clone
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Command
     - Time
     - Result
   * - ``.ci/run`` (``make test``, empty ``HOME``), at ``9c40839``
     - 8.1 min
     - ``ci: 18 passed, 0 failed``
   * - ``make signoff THREADS=8 SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record``
     - 65.4 min
     - every step passed (``signoff: 0 steps failed``)
   * - ``signoff run signoff/mrg_partition.toml --release``
     - 17.1 min
     - ``SIGNOFF PASS mrg_partition: 31 passed; not applicable: frozen, antenna, levels``
   * - ``signoff run signoff/mrg_top.toml --release``
     - 53.7 min
     - ``SIGNOFF PASS mrg_top: 32 passed; not applicable: frozen, antenna``

Each release run had an output folder of its own, so that the top's levels
check read the partition's whole run.

Figures against release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
   * - Setup slack at SS, sign-off, partition / top
     - +65.9 / +101.5 ps
     - +175.4 / +120.7 ps
   * - Hold slack, sign-off, partition / top
     - +5.6 / +4.3 ps
     - +5.2 / +0.8 ps
   * - Register insertion at SS, sign-off, partition / top
     - 186.6 / 407.9 ps
     - 190.1 / 408.9 ps
   * - Register insertion at FF, sign-off, partition / top
     - 106.5 / 243.7 ps
     - 110.0 / 249.6 ps
   * - Synthesized cells, partition / top
     - 14,372 / 7,445
     - 12,812 / 7,435
   * - Hold cells, partition / top
     - 148 / 943
     - 209 / 1,654
   * - Placed cells, partition / top / block
     - 16,917 / 22,321 / 90,089
     - 15,598 / 23,153 / 85,545
   * - Clock power at TT on the workload, partition / top
     - 1.41 / 2.53 mW
     - 1.46 / 2.91 mW
   * - Power at TT on the workload, partition / block
     - 23.75 / 186.04 mW
     - 23.74 / 186.46 mW

Open items
~~~~~~~~~~

- The top's clock network draws 2.91 mW, above release 1.1's 2.47 mW.
- The top carries 1,654 hold cells, against the release plan's 983.
- The partition's global routes overflow by one track on one gcell edge,
  which the detailed router routes.
- The partition's core is used to 45.1% on the frozen outline, a point under
  the planned 46%.
- M7's fit rests on about 4,000 um of M7 wire, and a fit on the final top
  reads 14% higher in R and 8% in C.
- The README lists the rest.

Release 1.2
-----------

Release 1.2 is commit ``b618d25``. Its flow and layouts are those of commit
``0ef33f9``, with the top's views rebuilt in ``7f4894c``, and the commits
after that add documents, run records and the list of open items only. It
rebuilds both clock trees for their floorplans and recovers the hold cells
that the trees of release 1.1 cost. Every target of the requirements stays
met at both levels, and ``tb/pending`` lists one open item of the release
plan: the top's clock power.

Sign-off
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - ``make signoff``, run p22
     - Release bars (``--release``), same layouts
   * - ``mrg_partition``
     - SIGNOFF PASS, 30 checks passed
     - SIGNOFF PASS, 31 checks passed, its faults caught and the record within 2%
   * - ``mrg_top``
     - SIGNOFF PASS, 31 checks passed
     - SIGNOFF PASS, 32 checks passed, its faults caught and the record within 2%

Both levels are judged in func and shift at SS, TT and FF on extracted
parasitics. The partition's setup slack is +65.9 ps and its hold slack
+5.6 ps, the top's +101.5 ps and +4.3 ps. Every other step of ``make signoff``
passed on the same layouts: scan shift on all 38 chains, the measurements,
flat timing at SS and FF in both modes (setup +55.4 ps, hold +6.2 ps between
registers), SRAM input hold (34.3 ps in the partition, 46.1 ps at the top,
with no hold cell on an SRAM input), the stage margins of both levels and the
slack correlation (14.6 ps and 16.4 ps at the 90th percentile).

Clean clone
~~~~~~~~~~~

The test command ran in a fresh clone of ``b618d25`` with an empty build
folder, and the sign-off runs in a second one: ``make signoff`` first, the
partition's release bars once its whole run had passed, while the top's went
on, and the top's release bars last (run p22).

.. list-table::
   :header-rows: 1

   * - Command
     - Time
     - Result
   * - ``.ci/run`` (``make test``, empty ``HOME``)
     - 16.4 min
     - ``ci: 18 passed, 0 failed``
   * - ``make signoff THREADS=8 SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record``
     - 110 min
     - every step passed (``signoff: 0 steps failed``)
   * - ``signoff run signoff/mrg_partition.toml --release -j 3``
     - 34 min
     - ``SIGNOFF PASS mrg_partition: 31 passed; not applicable: frozen, antenna, levels``
   * - ``signoff run signoff/mrg_top.toml --release``
     - 100 min
     - ``SIGNOFF PASS mrg_top: 32 passed; not applicable: frozen, antenna``

The same sequence at ``7f4894c`` (run p21) gave the same figures and passed
every step and the partition's release bars; its top release run was cut off
when the machine was shut down. Release 1.1 stays buildable from its own
commit, ``ec4e3cf``: built there from an empty build folder in run p22, both
levels gave the committed LEF and timing views byte for byte.

What changed
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - Register insertion at SS, sign-off, partition / top
     - 290.7 / 565.3 ps
     - 186.6 / 407.9 ps
   * - Register insertion at FF, sign-off, partition / top
     - 155.4 / 336.6 ps
     - 106.5 / 243.7 ps
   * - Hold cells, partition / top
     - 1,676 / 3,931
     - 148 / 943
   * - Placed cells, partition / top / block
     - 18,421 / 25,218 / 98,902
     - 16,917 / 22,321 / 90,089
   * - Clock power at TT on the workload, partition / top
     - 1.63 / 2.47 mW
     - 1.41 / 2.53 mW
   * - Power at TT on the workload, partition / block
     - 24.43 / 189.66 mW
     - 23.75 / 186.04 mW

- The partition's tree is built on LVT buffers and ICGx2 LVT gates from a
  ``clk`` pin at the middle of its north edge, with its trunks on M5 and M6.
  The template SRAMs keep their branches off the root.
- The top's four partition pins hang on a buffered H from a ``clk`` port 40 um
  west of the middle of the partition row, the delay-line SRAMs on a buffered
  trunk from the port, and buffers in front of the register tree's root set
  the top's registers 20 ps ahead of the partitions' at FF.
- Hold is repaired with the kit's hold cells at both levels. The partition
  repairs hold behind the tree and on the extracted routes only, and the
  top's short reply and configuration input buffers are slowed before hold
  repair. The top's scan inputs into the partitions take an allowance of
  14 ps for sign-off's extraction of the H.
- The partition's views are new (``clk`` pin, insertion), and so are the
  top's (``clk`` port, insertion).
- ``make clock-measure`` tabulates a level's clock tree, insertion, repair
  cells and input hold.

Open items
~~~~~~~~~~

- The top's clock network draws 2.53 mW at TT on the workload, above
  release 1.1's 2.47 mW. Of four attempts (run p20), the two that came under
  it broke the clock tree stage's margin.
- The template SRAMs lead their launch registers by 34 to 40 ps at FF, not
  the 66 ps of the plan; their hold is met without cells (DR-27).
- The top's three surviving clock-gate mutants only save power and are
  caught by ``make gating-check``, which the sign-off bench cannot hold.
- The top's zero global-route overflow is not shown to be robust to small
  floorplan changes (runs p17 and p18).
- The SRAM views are typical only, so every figure that rests on them is an
  estimate.

Release 1.1
-----------

Release 1.1 is commit ``ec4e3cf``. Its layouts, flow and committed views are
those of that commit, and the commits after it add documents and run records
only. It meets every target of the requirements at both levels, item 11
included, with no global-route overflow at either level, and the list of open
items (then ``signoff/pending``) is empty.

Sign-off
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - ``make signoff``, run p18
     - Release bars (``--release``), same layouts
   * - ``mrg_partition``
     - SIGNOFF PASS, 30 checks passed
     - SIGNOFF PASS, 31 checks passed, its faults caught and the record within 2%
   * - ``mrg_top``
     - SIGNOFF PASS, 31 checks passed
     - SIGNOFF PASS, 32 checks passed, its nine faults caught and the record within 2%

Both levels are judged in func and shift at SS, TT and FF on extracted
parasitics. The partition's setup slack is +71.7 ps and its hold slack
+6.6 ps, the top's +65.7 ps and +6.5 ps. Every other step of ``make signoff``
passed on the same layouts: scan shift on all 38 chains, the measurements,
flat timing at SS and FF in both modes (setup +62.2 ps, hold +7.0 ps between
registers), SRAM input hold (55.3 ps in the partition, 57.9 ps at the top),
the stage margins of both levels (the top's clock tree stage 8.1 ps from the
extracted slack, against 35 ps) and the slack correlation (15.7 ps and
11.7 ps at the 90th percentile).

Clean clone
~~~~~~~~~~~

Each run started from a fresh clone of ``ec4e3cf`` with an empty build
folder, on this machine, one after the other in the same clone.

.. list-table::
   :header-rows: 1

   * - Command
     - Time
     - Result
   * - ``.ci/run`` (``make test``, empty ``HOME``)
     - 11.3 min
     - ``ci: 18 passed, 0 failed``
   * - ``make signoff THREADS=4 SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record``
     - 76 min
     - every step passed (``signoff: 0 steps failed``)
   * - ``signoff run signoff/mrg_partition.toml --release``
     - 21 min
     - ``SIGNOFF PASS mrg_partition: 31 passed; not applicable: frozen, antenna, levels``
   * - ``signoff run signoff/mrg_top.toml --release``
     - 65 min
     - ``SIGNOFF FAIL mrg_top: 31 passed; failed: levels``, because it read a
       failed partition run of an experiment beside it (run p18)
   * - ``signoff run signoff/mrg_partition.toml --release``, again
     - 10 min
     - ``SIGNOFF PASS mrg_partition: 31 passed; not applicable: frozen, antenna, levels``
   * - ``signoff run signoff/mrg_top.toml --release``, again
     - 69 min
     - ``SIGNOFF PASS mrg_top: 32 passed; not applicable: frozen, antenna``

Changes since release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~

- Global routing ends with no overflow at either level (run p17): the
  partition keeps more of M2 and M3 back for the detailed router, and the
  top drops the aligned bus into the spine band from a buffer above each
  spine register. The aligned bus's layers are left to the router.
- The scan ports of partition 3, which lies under the notch, are on the east
  edge below the notch instead of the north edge. Their 400 um routes had set
  the top's clock tree stage, which now lies within its margin (item 11).
  The pin table of the integration notes changed with them, and the top's
  LEF and Liberty are new. The partition's views are those of run p17.
- The scan enable's slew is repaired at placement and global routing, and
  hold from the top's inputs in the route stage, instead of in the top's
  ECO, which now only repairs slew on the extracted routes (15 buffers).
- The flow reads the constraints again on the extracted routes, so that the
  port budgets count from the extracted clock arrivals.
- The partition is signed off with a bench of its own, which catches the
  two lost-reset mutants that the top's bench could not reach.
- ``make signoff`` runs every step and prints one line a step.

Open items
~~~~~~~~~~

- The top's three surviving clock-gate mutants only save power and are
  caught by ``make gating-check``, which the sign-off bench cannot hold.
- The top's zero global-route overflow is not shown to be robust to small
  floorplan changes (runs p17 and p18).
- The SRAM views are typical only, so every figure that rests on them is an
  estimate.

Release 1.0
-----------

Release 1.0 is commit ``a9c1647``. Its flow, layouts and
committed views are those of commit ``e3378d1``, and the commits after it add
documents and run records only.

Sign-off
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - Whole sign-off, run p16
     - Release bars (``--release``)
   * - ``mrg_partition``
     - SIGNOFF PASS, 30 checks passed, at ``e7e9bf3``
     - SIGNOFF PASS, 31 checks passed, at ``50a7005`` on the same layout
   * - ``mrg_top``
     - the release run, at ``e3378d1``
     - SIGNOFF PASS, 32 checks passed, its seven faults caught and the record within 2% of ``runs/signoff.csv``

Both levels are judged in func and shift at SS, TT and FF on extracted
parasitics, with every goal of the locked limits met, the outline goals
included. The runs at ``e7e9bf3`` wrote ``runs/signoff.csv`` with
``--record``, which the release runs then judge. The top's release run is its
whole run on the final layout, after the slew ECO that its run at
``e7e9bf3`` asked for. The project's own checks ran on the final layouts of
both levels and passed: scan shift on all 38 chains, flat timing at SS and FF
in both modes (setup +43.2 ps, hold +6.5 ps), SRAM input hold (54.3 ps at the
top, 55.1 ps in the partition, no hold buffer), the measurements against every
outline target, the floorplan and scan checks, the slack correlation (13.2 ps
and 13.9 ps at the 90th percentile) and the stage margins.

Clean clone
~~~~~~~~~~~

Each run below started from a fresh clone of the repository with an empty
build folder, on this machine.

.. list-table::
   :header-rows: 1

   * - Command
     - Commit
     - Time
     - Result
   * - ``.ci/run`` (``make test``)
     - ``50a7005``
     - 18.6 min
     - ``ci: 18 passed, 0 failed``
   * - ``make signoff SIGNOFF_JOBS=10 SIGNOFF_FLAGS=--record``
     - ``bb1b5e1``
     - stopped after 41 min
     - partition SIGNOFF PASS; the top failed LVS, because the GDS merge
       lost the partition's LEF and drew an empty dummy for each copy
   * - the same
     - ``50a7005``
     - stopped after 33 min
     - partition SIGNOFF PASS; the top failed LVS, because a via of the top
       took the name of a different via that the partition draws
   * - the same
     - ``e7e9bf3``
     - 76 min
     - partition SIGNOFF PASS; the top failed only its slew limit at three
       pins, mended by the ECO of ``c21ee33``
   * - ``make handoff``, then ``signoff run signoff/mrg_top.toml --release``, in the same clone
     - ``e3378d1``
     - 2 min, then 61 min
     - ``SIGNOFF PASS mrg_top: 32 passed; not applicable: frozen, antenna``

The first two faults were in the GDS merge and were fixed in commits
``50a7005`` and ``e7e9bf3``. The merge now stops on a missing LEF. A whole
``make signoff`` from a fresh clone at the release commit was not run again
after the ECO, for lack of time: the partition was unchanged by it, and the
top was rebuilt from the same clone's stages, of which only the finishing
stage and the views changed.

Open items
~~~~~~~~~~

- Global routing ends with 2 tracks over on 2 gcell edges at the top and 1
  track over on 1 edge at the partition, against none. The detailed router
  clears them, and sign-off's routing check passes. Both are listed in
  ``signoff/pending``.
- The partition's two surviving reset mutants cannot be seen through the
  top and were not proved equivalent (no answer within about 1,400 s).
  The top's three surviving clock-gate mutants are caught by the project's
  own gating check, which the sign-off bench cannot hold.
- The SRAM views are typical only, so every figure that rests on them is an
  estimate.

After release 1.0
~~~~~~~~~~~~~~~~~

Run p17 changed the flow and both layouts after release 1.0, and was signed
off from a clean clone at commit ``fb5ddd5``: SIGNOFF PASS at both levels
(30 checks in the partition, 31 in the top), with the project's own checks
passing on the same layouts. It was no release; release 1.1 followed it.

- The top's aligned bus had been held to M6 and M7 on one of its 552 nets
  only, because the nets reached the layer-range command as separate
  arguments. The range is dropped, and the router chooses the bus's layers.
- The partition's global routing keeps more of M2 and M3 back for the
  detailed router (0.4 and 0.3, against 0.2 above), and the top drops the
  aligned bus into the spine band from a buffer above each spine register.
  Global routing ends with no overflow at either level.
- The top's ECO now repairs slew on the scan enable's nets and pads hold at
  input ports under 15 ps, which sign-off's first run of these layouts asked
  for.
- The committed LEF of both levels is unchanged; the Liberty views of both
  are new.
- Item 11 is open on the top: the clock tree stage lies 57.1 ps from the
  extracted setup slack, against its 35 ps margin. It is listed in
  ``signoff/pending``.
