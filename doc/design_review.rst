Chiffchaff-MRG design review
============================

The block's plan was reviewed against the requirements before design work
began, by reviewers who had taken no part in it. Every finding below was shown
with a concrete failing case, and the specification was corrected for each
one. The bench runs are named by their plusargs.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Four 256-word template spaces fill a 10-bit partition address, so a
       lane-register write at address 0 and a template write to slot 0,
       entry 0 are the same request.
     - high
     - The partition address is 11 bits, and bit 10 selects the template
       space.
     - ``+test=spaces``
   * - DR-2
     - During reset no strobe or increment opens a clock gate, so gated
       registers keep their power-up value. From an all-ones start a counter
       reads 65,535 after reset and a lane select points outside its window.
       A counter clear with no error in the same cycle gets no edge either.
     - high
     - Each level's synchronized reset is part of every clock-gate enable,
       and the clear strobe is part of each counter's enable. A clear meeting
       an increment leaves 0, and a saturated counter holds 65,535.
     - ``+test=registers`` and ``+test=reset``, and the gate-level simulation of sign-off's
       gatesim check from all-ones and random starts
   * - DR-3
     - With a round trip of 4, a header that reads four counters has four
       responses in flight when ``cfg_out_ready`` falls, and three are lost.
       A top-register read with a shorter round trip can also meet a
       partition response in the same cycle.
     - high
     - One read in flight at a time, issued only when the response register
       in front of ``cfg_out`` is free (see the changes below).
     - ``+test=reads``
   * - DR-4
     - The four 552-bit ranks of the top alone are 2,208 flops. With about
       2,750 flops in four chains, each chain carries about 690.
     - medium
     - Six chains of the top's own, 38 at the top's ports, with the counts
       confirmed from the synthesized flop counts before pins are placed.
     - The floorplan and scan check (``make check-floorplan``), which holds
       every chain to 500 flops, and the scan shift simulation (``make
       scan-shift``) through the partition's 8 chains and the top's 38, which
       fails on a netlist with two links swapped
   * - DR-5
     - With reference cluster 0 one cycle off, lane 0 matches itself and wins
       with a stale pointer, while the correct lanes 1 to 3 count errors and
       fall back to their defaults.
     - medium
     - Not removed. The slot's tag is the reference cluster's tag, because a
       rule that lets the lanes outvote it lets misaligned clusters be
       dispatched with nothing counted. A misaligned reference cluster's lane
       still wins and the aligned lanes count the errors, so its delay must be
       set right (specification, Tag check).
     - ``+test=misalign``
   * - DR-6
     - Traffic stops at edge h+1 and the last lookup reads its template at
       h+5. Template data words arriving at h+3 and h+4 fall in the drain and
       were dropped.
     - medium
     - After every write of 0 to CONTROL, also one that finds traffic
       stopped, a template write waits with ``cfg_in_ready`` low until the
       drain count expires. Only a template write with traffic
       running is dropped and counted.
     - ``+test=templates``
   * - DR-7
     - A lane-register write during traffic lets a lookup select with the old
       cluster and merge with the new default pointer and data, which matches
       neither setting.
     - low
     - The default fields are written one cycle after the select and
       reference fields, so every lookup sees one setting.
     - ``+test=lanes``
   * - DR-8
     - A 420 ps partition output budget on ``insn_word`` leaves the top 40 ps
       for its wire and port buffer, less than the buffer's 47 ps.
     - medium
     - A partition budget of 520 ps, the top's tree balanced against each
       partition's insertion delay, and timing views written without
       ``set_driving_cell``.
     - The flat timing run across the hierarchy, at SS and FF in both modes
   * - DR-9
     - The decoder is 600 to 760 um from partition 3, and the 450 ps input
       budget holds only below about 730 um.
     - low
     - The request and response buses are registered at the decoder, midway
       and at the middle of the partition row (see the changes below).
     - Placed and routed timing of the top, with no configuration path among
       the worst 100
   * - DR-10
     - A 60 ps SRAM clock lead at SS is about 30 ps at FF, against 55 ps of
       SRAM hold and 8 ps of uncertainty. With SLVT drivers about 1 ps is
       left.
     - low
     - The lead is sized at FF, and registers that drive SRAM pins are never
       SLVT.
     - Hold at FF in sign-off at both levels, and ``make sram-hold``: in the
       signed-off partition (run p07) the 296 SRAM inputs meet hold with
       48.8 ps to spare and no hold buffer in front of them

Changes since the review
------------------------

Two fixes were built differently from the reviewed plan, because the top's
synthesized flop count left too little room in its six scan chains of 500
flops. The changed plan was reviewed in the same way as the first one, by a
reviewer who had no part in it, and its findings follow the changes.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Change
     - Case
     - Severity
     - As built
     - Covered by
   * - DR-11
     - A response FIFO of 8 entries with a matching read pipeline for the top
       registers adds about 490 flops to the top's 2,903, beyond the 3,000
       that six chains hold.
     - medium
     - One read in flight. The decoder issues a read only when the response
       register is free, and answers a top read at once, which cannot meet a
       partition response. Reads run at one every 10 cycles for a partition.
     - ``+test=reads``, with ``cfg_out_ready`` low at random during
       multi-word and back-to-back reads
   * - DR-12
     - Request registers beside each of the four partitions add about 300
       flops to the top.
     - low
     - The third request hop is one register at the middle of the partition
       row, with a valid and traffic enable for each partition and a shared
       payload, like the spine. No wire is longer than about 335 um.
     - Placed and routed timing of the top, with no configuration path among
       the worst 100
   * - DR-13
     - A read of a reserved target sets no partition valid, so no response
       would ever free the single response register, and ``cfg_in_ready``
       would stay low until reset.
     - medium
     - A read of the top or of a reserved target is answered at once with
       its value or 0, and the interface specification says so.
     - ``+test=reads`` and ``+test=registers``, which read reserved targets
       back to back with partition reads
   * - DR-14
     - The interface specification let the next read issue once the last
       response was on ``cfg_out``. With ``cfg_out_ready`` held low, the
       second response would arrive while the first still waits.
     - low
     - The next read waits until the last response has been taken, and the
       host must take ``cfg_out`` words without waiting for ``cfg_in``.
     - ``+test=reads``, which holds ``cfg_out_ready`` low through a 210-word
       read
   * - DR-15
     - The spare latency cycle, kept for a second spine stage, adds 552 flops
       that the top's six chains cannot hold.
     - low
     - None needed now. The specification notes that such a stage needs a
       seventh top chain and one more traffic-enable register.
     - Placed timing of the top, aligned register to spine register

Second review of the plan
-------------------------

A second reading of the plan against the requirements found four more cases.
Each got a directed bench run or a sign-off check, run on the design as it
stood; where that run failed, the design was changed at the cause.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-16
     - Traffic could be enabled while a delay line was still masked by its
       refill. With D = 20 written just before the enable, one cluster's
       lanes were invalid for about 17 lookups, and its hits were replaced by
       lower-priority lanes or defaults in words that carried no error.
     - high
     - A data word that writes 1 to CONTROL is held, with ``cfg_in_ready``
       low, until every line has refilled; the decoder counts the refill
       itself.
     - ``+test=fill_enable``
   * - DR-17
     - With lookups far apart, a misaligned cluster's late reply was alone in
       its cycle, so its own tag was the majority. The slot sent a second
       word for the lookup, with no error counted.
     - high
     - The reference cluster must reply to every lookup of its slot. Without
       it, every valid lane counts an error and no word is sent.
     - ``+test=sparse_tags``
   * - DR-18
     - The top's drop analysis would load its grid with the delay-line SRAMs
       and its own cells only, leaving out the four partitions, whose current
       the top's M8 and M9 mesh carries to their M6 pins.
     - high
     - Each partition copy draws its own sign-off run's workload power, its
       four SRAMs included, at its supply pins in the top's drop analysis.
     - Sign-off's ir check of the top
   * - DR-19
     - Three lanes selecting one misaligned cluster outvoted the one lane on
       the reference cluster, so the correct lane counted the error and the
       slot dispatched the stale reply.
     - high
     - Every valid lane whose tag differs from the reference cluster's has a
       tag error, however many lanes carry that tag.
     - ``+test=repeat_lanes``, ``+test=unselected_reference``

Changes since the second review
-------------------------------

The top's floorplan changed in the closure of its long buses, and the change
was read against the requirements and the plan once it routed. The reading
found one fault in the hand-off, which was fixed, and one consequence that
the checks listed below now cover.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-20
     - The spine and branch registers now stand 30 um above the middle of the
       partition row, and every partition input of the shared buses is
       driven by a drop buffer above its pin, repeated at the inner
       partitions. Each bus bit reaches the partitions one or two buffers
       later than in the plan, and the drops may not be resized, so a bit
       that misses setup can only be mended at its register or trunk. The
       partitions' input budgets (450 ps late, 25 ps early) still hold.
     - low
     - None needed. The spine still leaves its registers in the cycle that
       the plan gives, with no latency added.
     - Sign-off's slack check of the top, ``make flat-timing``,
       ``make correlate-slack``
   * - DR-21
     - The top's abstract LEF obstructed its whole bounding box on every
       layer, notch included, so the packet-buffer neighbour could not be
       placed or routed in the notch that the plan keeps for it.
     - high
     - The abstract stage cuts each obstruction to the die's own rectangles
       when the die is not a rectangle.
     - The committed abstract in ``handoff/``, which sign-off's rebuilt check
       holds equal to the rebuilt one

Changes for release 1.1
-----------------------

The chains of partition 3 moved from the north edge to the east edge below
the notch. The change was read against the requirements, the plan and the
integration notes once the top routed with it.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-22
     - The plan puts every scan port on the north edge west of the notch, so
       the chains of partition 3, which lies under the notch, ran about
       400 um to their ports. Those paths set the top's worst setup at the
       clock tree stage, where the placement estimate prices long wires
       above their routed delay, and broke that stage's margin (run p17).
       The east edge below the notch is no notch edge, and the requirements
       name no edge for scan.
     - medium
     - The floorplan puts the scan ports of a partition that lies wholly
       under the notch on the east edge below it. The pin table of the
       integration notes and the specification's edge table follow. Chain
       numbering, order and lengths are unchanged, since the partition's
       chains are stitched inside it.
     - ``make check-floorplan`` and ``make measure`` (port sides, each seen
       failing with these ports moved to the south edge), ``make scan-shift``,
       sign-off's slack check of the top in ``shift``, ``make stage-margins``
       (run p18)


Review of the clock plan for release 1.2
----------------------------------------

The plan to rebuild both clock trees was read against the requirements and the
measured trees of release 1.1 (run p19) before the work began. Five findings
changed it, and two pin moves of the work were read against the requirements
and the integration notes once both levels routed with them.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-23
     - ``u_partition_3``'s ``clk`` pin lay about 470 um from the ``clk``
       port. With a 200 ps partition tree its registers sit near 400 ps at
       SS, so a fixed 350 ps target for the top's registers breaks the
       balance that the instruction-word and request budgets assume.
     - high
     - The top's registers are set from the partitions' registers, the
       latest partition pin plus the insertion in the partition's view, at
       FF. The partitions keep running 20 ps after the top's registers,
       because the instruction words leave a partition on its own clock and
       meet hold at the top's ports against the top's mean (balanced
       exactly, they took 2,960 hold cells). The partition pins hang on a
       buffered H from a port above the row, and each partition's pin stands
       at the middle of its north edge.
     - The clock file's balance report and ``make clock-measure``
       (partitions' registers 30 to 34 ps after the top's mean at FF on the
       extracted routes), ``make flat-timing`` at SS and FF in both modes
       (top to partition hold +23.5 ps, partition to top +90.3 ps at FF),
       run p21
   * - DR-24
     - An input delay counted from a ``-reference_pin`` may carry no
       common-path credit, so port hold pays the derates on both whole clock
       paths.
     - high
     - Sign-off's own path reports show no credit on port paths (run p19),
       so port hold is budgeted on the whole clock paths at each corner: 10%
       of the insertion, 8 ps of uncertainty and the hold time, less the port
       buffer. The shorter trees take that off the misses, and the top's
       short reply and configuration inputs take a slow port buffer.
     - One input path of each level at SS and FF with each term, run p19;
       sign-off's hold at both levels, run p21
   * - DR-25
     - Clocking ``cfg_in_ready`` or the response buffer's valid register
       early for input hold takes the same off their output hold and the
       top's worst setup path, which placement cannot see.
     - high
     - No register is clocked apart from the mean. A repair that did move
       ``u_config_decoder.cfg_in_ready`` 63 ps early, when port buffers were
       slowed ahead of setup repair, broke the clock tree stage's margin, so
       the buffers are now slowed after it (run p20).
     - Sign-off's clocks check (port registers near the mean), output hold
       and setup at SS and FF, ``make stage-margins``, run p21
   * - DR-26
     - ``port_payload`` to ``bypass_payload`` is a direct register path, so
       an early reply register takes its offset off that hold, and the SRAM
       lead counts from the earliest launching register.
     - medium
     - The reply registers stay at the mean. A trial 20 ps early moved the
       misses onto the bypass path and the SRAM lead to 49 ps at FF (run
       p20). The SRAM trunk's SS limit now counts against the registers'
       mean, which the aligned registers follow, and its FF lead against the
       launching registers.
     - ``make sram-hold`` (worst 46.1 ps at the top's 1,248 SRAM inputs, no
       hold cell, run p21), hold at the 552 bypass registers on the extracted
       routes of the candidate of run p20 (worst 23.4 ps in the flow's
       reading, 25 hold cells end there)
   * - DR-27
     - The template SRAMs were to lead the registers' mean by 66 ps at FF,
       which a 200 ps tree cannot give with a branch of three buffers.
     - medium
     - The branch was measured first: it leads the registers that launch
       into each SRAM by 34 to 40 ps at FF. Clocking those registers later
       bought the lead but lengthened the whole tree and added hold cells
       (run p20). The launching registers' clock-to-output and the address
       and data logic cover the rest of the 55 ps hold, so the registers stay
       at the mean and the SRAM inputs need no hold cell.
     - ``make sram-hold`` (worst 34.3 ps at the partition's 296 SRAM inputs,
       no hold cell), sign-off's hold at FF, run p21
   * - DR-28
     - The partition's ``clk`` pin moved from 47 um off its west end to the
       middle of its north edge. Placed with the other pins, it moved every
       north pin and the top's configuration branch registers off their
       sites.
     - low
     - The pin is placed after the others, on the free M5 track nearest the
       middle, so every other pin keeps its place. The edge is the one that
       the requirements and the integration notes give.
     - ``make check-floorplan`` of both levels, the committed abstract in
       ``handoff/``, run p21
   * - DR-29
     - The top's ``clk`` port moved from the middle of the north edge west
       of the notch to 40 um west of the middle of the partition row.
     - low
     - The port stays on the north edge, west of the notch and clear of its
       keep-out, as the requirements ask. The integration notes' pin table
       follows.
     - ``make check-floorplan`` and ``make measure`` (no pin on a notch
       edge), run p21
