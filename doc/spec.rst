Chiffchaff-MRG specification
============================

Chiffchaff-MRG is the match-result gather and action-dispatch network of a
switch pipeline. The chip has four pipelines, and each of them holds one of
these blocks between its 12 shared memory clusters and its 16 match-action
processor slots. The block can take a reply from every cluster in every
cycle. It aligns the replies to one lookup in time, picks a result for each
slot and sends each slot one 192-bit instruction word per cycle. It is built
on the ASAP7 PDK for 1.06 GHz at the slow corner (SS, 0.63 V, 100 C).

The block has two levels. The top level, ``mrg_top``, holds the reply ports,
the delay lines and the configuration decoder. It contains four copies of one
hardened partition, ``mrg_partition``, in a row along its south edge, and
each partition serves four slots.

.. list-table::
   :header-rows: 1

   * - Level
     - Instances
     - Contents
     - Memories
   * - ``mrg_top``
     - 1
     - Reply port registers, 12 delay lines, configuration decoder, spine
       register, reset synchronizer and reset tree
     - 12 ``fakeregfile_32x46`` (two-port), one per cluster
   * - ``mrg_partition``
     - 4, ``u_partition_0`` to ``u_partition_3`` from west to east
     - Bus input register, 16 lane selects with tag check, 4 slot merges,
       16 tag-error counters, lane and slot registers
     - 4 ``fakeram_256x64`` (single-port), one per slot

Partition ``p`` serves slots 4p to 4p+3. Because the four partitions are one
hardened block, nothing inside a partition depends on which copy it is. Every
SRAM, clock gate and synchronizer is instantiated through its wrapper
(``sram_2p_32x46``, ``sram_1p_256x64``, ``clock_gate`` and ``reset_sync``).

The ports, registers, packet format, write timing and the outcome of every
corner case are given in the interface specification. This document describes
how the block is built to meet it.

Data path
---------

A cluster reply carries valid, hit, a 6-bit sequence tag, an 8-bit action
pointer and 30 bits of action data. The reply lanes have no backpressure, and
every cluster answers after its own fixed lookup latency. The top delays each
cluster's replies so that the replies to one lookup leave the top in the same
cycle, and sends the resulting 552-bit aligned bus to all four partitions. In
a partition, each lane selects one cluster from the bus, the lanes of a slot
are checked against each other by their tags, and the slot merge picks a
pointer that reads the slot's template SRAM.

Delay lines
~~~~~~~~~~~

Each cluster has a delay line built from one 32x46 two-port SRAM. All 46 bits
of the reply are written, valid included, at the ring pointer, which steps
through the 32 entries once every 32 cycles. For a delay D of 2 or more, the
read port reads the entry written D - 1 cycles earlier, and the aligned
register takes the read data one edge later. For D of 1, the aligned register
takes the reply from a bypass register that is loaded with the SRAM write.
Because the distance from a write to its read is at most 31 entries, the SRAM
does not read and write one address on the same edge.

The SRAM contents are unknown after power-up, and a line holds stale replies
after its delay changes. A fill mask therefore holds the cluster's aligned
valid low after reset, and after its DELAY register is written, until the
line has been written D times. The traffic enable masks the aligned valid of
every cluster at the same register.

Choosing the delays
~~~~~~~~~~~~~~~~~~~

Latency compensation follows the time alignment of the LHCb Level-0 Decision
Unit paper (section IV.B, Time alignment). There, every input word carries a
bunch crossing number, and the latency of each link is compensated so that
words of one crossing meet. Here the sequence tag plays the part of the
crossing number. The replies arrive on the block's own clock, so the two-port
SRAM is a fixed delay and not the clock-crossing FIFO of section IV.A of the
same paper.

If cluster c answers L(c) cycles after a lookup is issued, its replies reach
the aligned bus L(c) + 2 + D(c) cycles after the issue. You make this equal
for every cluster by setting

.. math::

   D(c) = L_{max} - L(c) + 1

where L\ :sub:`max` is the longest lookup latency. The slowest cluster then
gets the minimum delay of 1, and the latency spread that the block can
compensate is 31 cycles. A wrong D shows up in the tag check as errors on the
lanes that select the misaligned cluster, unless that cluster is the slot's
reference cluster (Tag check). As long as the tag advances with
every lookup, a misalignment within the delay range always changes the tag,
because D spans 32 cycles and the tag has 64 values.

Lane selection
~~~~~~~~~~~~~~

Each of the 16 lanes of a partition selects one of ``LANE_SPAN`` clusters, lane
``i`` seeing clusters ``(i + k) mod 12`` for ``k`` below ``LANE_SPAN``. Every
lane select is 46 bits of ``LANE_SPAN``:1 multiplexers, and at a span of 12
every bit of the bus input register drives all sixteen lanes. The selects are a
large part of the partition's logic, so ``LANE_SPAN`` moves the block's size
more than any other choice. It is planned at 12, and any value from 8 to 12 is
accepted because it only narrows the clusters that a lane can reach. Throughput
is the same at every value. The value built is 12.

Tag check
~~~~~~~~~

The tag check reads the slot's reference cluster straight from the aligned
bus, whether or not a lane selects it, and that cluster must reply to every
lookup of the slot. Its tag is the slot's tag. A valid lane with another tag
counts an error in its own counter and is treated as a miss, and when the
reference cluster is not valid every valid lane counts an error and the slot
sends no word (DR-17). A reply that does not come with the reference cluster's
reply to the same lookup is therefore never dispatched, however many lanes
select its cluster and whether the lookups come back to back or far apart
(DR-19).

The reference cluster's own delay must therefore be right. If it is set one
cycle off, its reply sets the slot's tag, so a lane that selects it wins with
a stale reply while the lanes of the aligned clusters count errors. The
counters show the fault, but on the aligned lanes (DR-5). A rule that lets
the lanes outvote the reference cluster would blame the right lanes here, but
lets one misaligned cluster, or several misaligned alike, outvote a reference
cluster that no lane selects and be dispatched with nothing counted.

The compare is six bits wide for each lane and adds one gate level to the
lane select. The reference cluster's valid bit gates the lanes' valid bits
into the merge register, so a slot without its reference reads no template
and sends no word.

Merge and template read
~~~~~~~~~~~~~~~~~~~~~~~

The merge of a slot takes one cycle, and ends at the address pins of
the slot's 256x64 template SRAM. In that cycle the lanes' hit flags are
formed, the lowest-numbered hit lane (or, with no hit, the lowest-numbered
valid lane) is chosen, its reply pointer or default pointer is selected, and
each lane's reply data or default data is selected. The template word read at
the pointer and the lanes' data form the instruction word, laid out as the
interface specification gives in section Merge and instruction word. A slot
with no valid lane clears its word valid and leaves the rest of its word
register unclocked.

The merge logic is placed on the pin edge of the SRAM, because its wire to
the address pins is part of the one-cycle path.

Pipeline
~~~~~~~~

The table gives the registers and memories of a lookup by edge, counted from
a reply on the top's ports in cycle 0, and the path that ends at each edge.
The timing seen at the ports is in the interface specification, section
Timing of a lookup.

.. list-table::
   :header-rows: 1

   * - Edge
     - Level
     - Register or memory
     - Path into the edge
   * - 1
     - top
     - Port register, in the channel between the delay-line SRAM columns
     - Port buffer and wire under the 470 ps input budget
   * - 2
     - top
     - Delay-line SRAM write at the ring pointer, bypass register
     - Short wire across the channel
   * - 1 + D
     - top
     - Delay-line SRAM read (D of 2 or more)
     - Read address from the ring pointer
   * - 2 + D
     - top
     - Aligned register, with the fill and traffic masks on valid
     - SRAM read data, or the bypass register when D is 1
   * - 3 + D
     - top
     - Spine register, at the middle of the partition row
     - Wire of up to 430 um from the aligned register
   * - 4 + D
     - partition
     - Bus input register, along the north edge
     - Spine wire of up to 335 um and the partition pin
   * - 5 + D
     - partition
     - Lane select, reference select and tag compare
     - Fanout of 16 on each bus bit, a ``LANE_SPAN``:1 select, the tag
       compare
   * - 6 + D
     - partition
     - Template SRAM read, with the lane fields registered beside it
     - Merge and default substitution, wire to the SRAM address pins
   * - 7 + D
     - partition
     - Word register, along the south edge, driving ``insn_word``
     - SRAM read data and lane fields

Nothing in the path can stop, so every slot can send a word at every edge.

Configuration
-------------

Configuration packets arrive on ``cfg_in`` and read responses leave on
``cfg_out``, in the format of the interface specification, section
Configuration packets. The decoder sits in the west of the top, beside the
configuration pins. It writes and reads the top registers itself and passes
requests for a partition over a request bus and back over a response bus.

Both buses are registered at the decoder, midway, and in a row register at
the middle of the partition row, so that no hop is longer than about 335 um
on the way to the far partition (DR-9). The row register keeps a request
valid and a traffic enable for each partition, and shares the 76-bit request
payload between them in the way the spine shares the aligned bus. A
partition read takes a round trip of 8 cycles from its issue to ``cfg_out``.

A single response register stands in front of ``cfg_out``, and the decoder
keeps one read in flight. It issues the next read only when the response
register is free, and holds ``cfg_in_ready`` low meanwhile, so no response is
lost while ``cfg_out_ready`` is low, whether the reads come from one header's
word count or from several headers (DR-3). Because only one read is ever in
flight, a top register read can be answered at once without meeting a
partition response. Reads therefore run at one every 10 cycles for a
partition and about one every 3 cycles for the top, which is ample for
counter polling. A response FIFO as deep as the round trip, with a read
pipeline for the top registers, would cost about 490 flops, and the top's
six scan chains of 500 flops leave room for only about 100 more than the
2,903 it has.

A partition address is 11 bits wide, and bit 10 selects the template space of
four slots by 256 words (DR-1). The template SRAM port is shared between
lookups and configuration. It is switched to configuration by the traffic
enable delayed to the merge stage, so that the last lookups before a stop
still read their templates.

Template writes follow a drain rule (DR-6). After every write of 0 to
CONTROL, also one that finds traffic stopped, a template write waits with
``cfg_in_ready`` low until a fixed drain count has expired, by which time
every lookup past the aligned register has read its template. You can therefore send the stop and a template table in
back-to-back packets. A template write that arrives while traffic runs is
dropped and counted in the refused-write counter.

Lane and slot registers can be written while traffic runs. The select and
reference fields are written first, and the default pointer and default data
one cycle later through a delayed write strobe (DR-7). A lookup's merge
follows its lane select by exactly one edge, so every lookup sees one setting
of its lane. The DELAY registers must be written with traffic stopped, because
a line that changes delay loses the replies in flight.

Traffic is enabled only once every delay line has refilled (DR-16). The
decoder keeps a refill count of its own, loaded with D - 1 at a DELAY write
when that is more than the count left, and holds a data word that writes 1 to
CONTROL, with ``cfg_in_ready`` low, until the count is 0. The count is local
to the decoder, so the hold needs no wire from the twelve delay lines, and a
host may write the delays and enable traffic in back-to-back packets.

Reset, reads, the drain and the refill are the only holds. At every other
edge ``cfg_in_ready`` is 1, so headers, register data and template data go
in at one word per cycle, with traffic stopped or running. The bench's
``+test=config_rate`` offers such packets back to back and fails at any edge
at which an offered word is not taken.

The tag-error counters are 16 bits wide and saturate. A write clears a
counter, and the clear wins over an increment in the same cycle.

Clocks and modes
----------------

The block has one clock, on the port ``clk``, and it is named ``clk`` in
every constraint file. The two modes are listed below.

.. list-table::
   :header-rows: 1

   * - Mode
     - Period
     - ``scan_en``
     - Use
   * - ``func``
     - 943 ps
     - 0, by case analysis
     - Traffic and configuration, and scan capture
   * - ``shift``
     - 10 ns
     - timed as an input
     - Scan shift only

Clock uncertainty is 28 ps for setup and 8 ps for hold. Timing uses derates
of 5% early and late on cells and nets, and 10% on the SRAMs, whose views are
typical only. Setup and hold are checked at SS and FF, and hold must be met
at FF too. In ``shift``, every port has 30% of the period.

The top feeds the four partition ``clk`` pins over a buffered H of their own
and sets its registers 20 ps ahead of the partitions' registers at FF, which
stand at the pin's arrival plus the partition's own insertion delay as its
timing view gives it. The SRAM clock pins of both levels are fed by branches
of their own, ahead of the registers that drive them, by the lead derived
under Sizes and margins.

Reset
-----

``rst_n`` is active low and asynchronous at the pin. It passes a two-stage
``reset_sync`` in the top, and the synchronized reset is registered again
beside each partition and once more inside it. The partitions therefore leave
reset after the top. There is one clock domain and one reset, so a reset
always covers both levels, and the clock must run while ``rst_n`` is low.

Every register reset is synchronous, because no scan flop of the PDK has an
asynchronous reset. The reset tree is registered, so it is timed like any
other path at 943 ps.

.. list-table::
   :header-rows: 1

   * - Reset
     - Not reset
   * - Valid bits at every stage, the ring pointer, fill masks
     - Payload registers (hit, tag, pointer, data)
   * - Configuration registers, the traffic enable, counters
     - Delay-line SRAMs and template SRAMs
   * - Decoder state, hop valids, response register valid
     - Response register data

``cfg_in_ready`` stays low until the last reset stage of every level has
released. An access in the first cycle after ``rst_n`` rises therefore waits
instead of reaching a partition that is still in reset. Replies that arrive
during reset are dropped, and traffic stays disabled after reset until you
enable it.

Clock gating
------------

Clock gates are ``ICG`` cells of the PDK behind the ``clock_gate`` wrapper,
and their test enable (``SE``) is ``scan_en``. They gate these groups:

* configuration registers, on their write strobe,
* the 45 payload bits of each cluster at every stage, on that cluster's
  valid,
* lane and word registers, on their valid,
* each counter, on its increment or its clear.

A valid bit is not gated by itself. Every gate's enable also includes the
synchronized reset of its level (DR-2). A synchronous reset behind a closed
gate would never act, and gated registers and counters would keep their
power-up values.

Scan
----

Scan is full. The flops are ``SDFH`` cells, whose ``QN`` output makes every
chain invert. Flops are swapped for scan flops after the floorplan, and chains
are stitched by location after global placement.

.. list-table::
   :header-rows: 1

   * - Level
     - Flops, planned
     - Own chains
     - Flops a chain, planned
   * - ``mrg_partition``
     - 3,600
     - 8
     - 450
   * - ``mrg_top``
     - 2,750
     - 6
     - 460

No chain holds more than 500 flops (DR-4). The top's ``scan_in[37:0]`` and
``scan_out[37:0]`` carry its own six chains and the eight of each partition,
numbered as the interface specification gives in section Top-level ports.
The chain counts are confirmed from the synthesized flop counts before the
pins are placed.

Floorplan
---------

Partition
~~~~~~~~~

The partition is a 2:1 rectangle of about 160 by 80 um, sized for 46%
utilization of standard cells and macros over the core. Each slot has a
column of about 40 um. The bus input register runs along the north edge over
all four columns. Below it, each column holds the slot's four lane selects,
its template SRAM with the merge logic on the SRAM's pin edge, and its word
register along the south edge above the slot's ``insn_word`` pins.

The SRAMs are placed R0 or MY only, so that their pins stay on M4.
Neighbouring slots are mirrored, so the four columns repeat one arrangement.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
   * - North
     - ``clk``, ``rst_n``, ``scan_*``, ``bus_*``, ``cfg_*``,
       ``traffic_enable``
   * - South
     - ``insn_word``, each slot's 192 bits below its own column

Top
~~~

The top is a 3:1 rectangle of about 690 by 230 um with a notch at its
northeast corner, one third of the width by half the height (about 230 by
115 um), which is kept for the packet-buffer neighbour. The four partitions
sit in a row along the south edge, about 4 um above it so that the
``insn_word`` port buffers fit below them. The channels between partitions
are 10 um wide, against a limit of 12 um.

The delay lines and the decoder are in the west, above partition 0. The 12
delay-line SRAMs stand in two columns of six whose M4 pin edges face each
other across a channel. The channel holds the port, bypass and aligned
registers, so each cluster's path from its pin to its aligned register stays
short. The spine leaves the channel eastward and reaches the spine registers
30 um above the middle of the row, which drive every partition's north-edge
bus pins through the bus plan below. At the east end the spine runs in the
27 um between the partition row and the notch.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
   * - West, above the partition row
     - ``reply_*``, ``cfg_*``
   * - South
     - ``insn_word``, each slot's bits below its partition
   * - North, west of the notch
     - ``clk``, ``rst_n``, ``scan_en``, and ``scan_in`` and ``scan_out`` of the
       top's chains and of partitions 0 to 2
   * - East, below the notch
     - ``scan_in[37:30]`` and ``scan_out[37:30]``, the chains of partition 3
   * - Notch edges
     - None

Partition 3 lies wholly under the notch, so no part of the north edge is
above it. Its chains leave on the east edge next to it, and the other
partitions' chains on the north edge above them. From the north edge, the
chains of partition 3 ran about 400 um west under the notch, which set the
worst setup path of the top's clock tree stage in ``func`` (run p17). The
requirements fix the edges of the replies, configuration and instruction
words and keep the notch edges free, and leave the scan ports' edges open.

Bus plan
~~~~~~~~

The top's long buses are placed by its floorplan, and the repairs of the later stages only mend
what is left. Each partition input of the shared buses has a drop buffer (``BUFx2``) above its pin.
The drops of one bit stand in one row of the strip between the partition row and the notch, and the
bits take the strip's rows in turn, so that each bit's trunk runs at its own height. The spine and
branch registers stand on sites of their own 30 um above the middle of the row, clear of the core
straps, and each drives the drops of the two inner partitions and two trunk repeaters
(``BUFx6f``) beside them, which drive the drops of the outer partitions. Each spine register takes
the aligned bus from a buffer (``BUFx2``) at its own x, 57 rows (15.4 um) above the branch band, so
that the bus runs east in the open rows above the bands and drops into them. Without these buffers,
the last repeaters stood west of the band and the final wires of all 552 bits ran along the band's
rows.

.. list-table::
   :header-rows: 1

   * - Bus
     - From, to
     - Length
     - Layers
     - Repeaters
   * - Aligned, 552 bits
     - aligned registers east of the SRAM column (x 32 to 152 um, y 103 to 204 um, as placed) to the
       spine registers (x 298 to 382 um, y 115 to 123 um)
     - about 150 to 350 um
     - M2 to M7, as the router chooses (held to M6 and M7, the 552 bits overfill M6 in the spine
       band; run p17)
     - a drop buffer a bit above the bands, the rest placed by repair
   * - Spine, 552 bits, and branch requests, 78 bits
     - spine and branch registers to the drops of all four partitions
     - about 500 um from the outer drop of partition 0 to that of partition 3
     - M2 to M7, trunks at the bit's row (y 86.7 to 109 um)
     - trunk repeaters at the inner partitions' drops, 166 um from the outer drops
   * - Partition drops, 630 pins a partition
     - drop buffer to the partition pin
     - 2 to 25 um
     - M5 and M7 down to the pin
     - none
   * - Branch responses, 65 bits from each partition
     - partition ``cfg_rsp_*`` pins to the branch registers
     - about 80 to 250 um
     - M2 to M7
     - placed by repair

The repeater spacing comes from the fitted wire table and the SS Liberty
(``scripts/repeater_spacing.py``): the spacing that gives the least delay per length is
:math:`L = \sqrt{2 (d_0 + R_b C_{in}) / (r c)}`, where :math:`d_0`, :math:`R_b` and
:math:`C_{in}` are the buffer's intrinsic delay, drive resistance and input capacitance.

.. list-table:: Optimum repeater spacing at SS
   :header-rows: 1

   * - Layer
     - ``BUFx4f`` (RVT)
     - ``BUFx6f`` (LVT)
     - ``BUFx12f`` (LVT)
   * - M4
     - 114 um, 78 ps per 100 um
     - 98 um, 59 ps per 100 um
     - 99 um, 54 ps per 100 um
   * - M6
     - 168 um, 57 ps per 100 um
     - 145 um, 41 ps per 100 um
     - 147 um, 37 ps per 100 um

The trunk repeaters stand about 166 um from the outer drops, near the M6 optimum. The strip under
the notch is 27 um tall and holds 84 rows of drops. Its horizontal tracks (M2, M4 and M6 together,
less the quarter that global routing keeps back) number about 1,180 against about 700 nets that
cross it toward partition 3. The core's M5 straps repeat every 10.8 um and the SRAM grid's M6
straps every 2.688 um, so that their via stacks and straps leave tracks for the buses. The SRAM
columns start 16 um above the partition row, which leaves about 3.5 um between neighbouring SRAMs
for the nets that cross a column on M2 and M4.

Power
-----

A partition has M1 and M2 rails with M5 and M6 straps, and its supply pins
are on M6. The top adds M7 straps at 2.7 um and M8 and M9 meshes of 2 um
straps, a pair every 6.25 um, over the whole block outside the notch. They
reach the partitions' M6 pins and the top's own M5 and M6 straps through via
stacks, and are fed at bumps on M9 at a pitch of 50 um for each rail, each
with a 16 um pad over the two or three straps of its net below it. Each
delay-line SRAM gets M5 and M6 straps of its own over its M4 rails, joined to
the M7 straps above.

The static drop budget of each level and the SRAM powers are derived under
Sizes and margins.

Routing and cells
-----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Signals
     - Power
   * - ``mrg_partition``
     - M1 to M6
     - M1, M2, M5, M6
   * - ``mrg_top``
     - M1 to M7
     - M1, M2, M5, M6, M7, M8, M9

The unit resistance and capacitance of M2 to M7 that placement and clock tree
estimates use are fitted to the extraction of this block.

At most 32% of the cells of each level are SLVT. The technology set-up
enforces this with its don't-use and threshold-voltage lists. Registers that
drive SRAM pins are never SLVT (DR-10).

Sizes and margins
-----------------

The figures below are planned estimates unless they are marked as measured.
Delays are at SS with derates, taken as 100 ps clock-to-output and 25 ps setup
for a scan flop, 150 ps for a 12:1 select and 45 ps for each 100 um of
buffered M6 wire. The SRAMs give read data 240 ps after their clock and need
55 ps of setup and 55 ps of hold on every input. Each cycle has
943 - 28 = 915 ps after setup uncertainty.

Partition outline
~~~~~~~~~~~~~~~~~

The partition is planned at 23,000 cells with about 3,600 scan flops, for
about 3,100 um\ :sup:`2` of standard cells. The four template SRAMs are
16.72 by 42 um each, or 4 x 702 = 2,809 um\ :sup:`2`.

.. math::

   A = \frac{3100 + 2809}{0.46} \approx 12\,850\ \mathrm{\mu m^2},
   \qquad w = \sqrt{2A} \approx 160\ \mathrm{\mu m},
   \qquad h = w/2 \approx 80\ \mathrm{\mu m}

A slot column of 40 um leaves about 23 um beside its 16.72 um SRAM for the
lane selects and the merge logic. The 42 um SRAM leaves 38 um of height for
the bus input register and the word register.

Top outline
~~~~~~~~~~~

The top's width follows from the partition row: four partitions of 160 um
and three channels of 10 um make 670 um, and 10 um at each end makes 690 um.
The 3:1 ratio gives a height of 230 um and a notch of 230 by 115 um. The row
reaches 84 um above the south edge, which leaves 31 um below the notch for
the spine. The west region above the row is 146 um high, and each delay-line
column of six 6.08 by 16.8 um SRAMs is about 101 um tall.

The longest wires follow from these positions: up to 430 um from the aligned
register to the spine register, about 335 um from the spine register to the
farthest bus pin of partition 3, and about 760 um from the decoder to
partition 3 in three registered hops.

Built outlines
~~~~~~~~~~~~~~

The floorplan scripts size both levels from the synthesized netlists by
query, so the outlines below are measured, not planned. The partition's
synthesized cells and taps come to less area than planned, so its core is
smaller than the planned 160 by 80 um at the same 46% utilization, which it
reached at the floorplan (46.4%) with the RTL after the changes of DR-16 to
DR-19 (run p16). That outline was frozen at RTL freeze, and the partition's
floorplan now keeps its 281 rows of 2,811 sites. Release 1.3's tag check is
smaller, so the frozen core is used to 45.1% (run p23, ``make measure``). The top's width
follows from the built partition row.

.. list-table::
   :header-rows: 1

   * - Level
     - Die
     - Core
     - Area
   * - ``mrg_partition``
     - 156.114 x 80.190 um
     - 151.794 x 75.870 um, 2:1
     - 12,519 um\ :sup:`2` die, 11,517 um\ :sup:`2` core
   * - ``mrg_top``
     - 675.216 x 225.180 um, 3:1, less a notch of 225.072 x 112.590 um
     - the die less a 1.08 um margin, with the same notch
     - 126,704 um\ :sup:`2` die (152,045 um\ :sup:`2` bounding box)

The partitions stand 4.32 um above the south edge with channels of
10.206 um between them.

Port budgets
~~~~~~~~~~~~

The partition's budgets are set by the top so that the two levels close
flat. On the bus and configuration crossings, the top's share and the
partition's share add up to 915 ps. On ``insn_word`` they add up to the
535 ps that the top's own output budget leaves.

.. list-table::
   :header-rows: 1

   * - Crossing
     - Budget
     - Sender's share
     - Receiver's share
   * - ``reply_*`` into the top
     - input 470 ps
     - outside the block
     - 445 ps, pin to port register
   * - ``cfg_in_*`` into the top
     - input 380 ps
     - outside the block
     - 535 ps, pin to decoder register
   * - ``cfg_out_*`` out of the top
     - output 380 ps
     - 535 ps, response register to pin
     - outside the block
   * - ``insn_word`` out of the top
     - output 380 ps
     - 535 ps, partition register to top port
     - outside the block
   * - ``bus_*``, ``cfg_req_*``, ``traffic_enable`` into a partition
     - input 450 ps
     - top, 450 ps from its register to the partition pin
     - partition, 465 ps from the pin to its input register
   * - ``cfg_rsp_*`` out of a partition
     - output 450 ps
     - partition, 465 ps from its register to the pin
     - top, 450 ps from the pin to its hop register
   * - ``insn_word`` out of a partition
     - output 520 ps
     - partition, 395 ps from its clock to the pin
     - top, 140 ps from the pin to its port

The ``insn_word`` budget of 520 ps leaves the partition 395 ps for a register
beside the pin and a buffer (about 150 ps). The top then has 535 - 395 =
140 ps for its wire and port buffer (about 47 ps) under its own 380 ps output
delay. A partition budget of 420 ps would have left the top 40 ps, less than
the buffer (DR-8). The 140 ps hold only while the levels' clocks agree at the
partition boundary, so the top's tree is balanced against each partition's
insertion delay, and the partition's timing views are written from a
constraint set without ``set_driving_cell``, which would add the driver's
delay to every arc.

On the bus, the spine register reaches the farthest partition pin in
100 + 335 x 0.45 = 251 ps of the top's 450 ps. The aligned register reaches
the spine register in 100 + 430 x 0.45 + 25 = 319 ps of 915 ps. A
configuration hop of about 255 um takes 100 + 115 + 25 = 240 ps. The
partition's 465 ps from its pins cover the short wire to the bus input
register along the north edge.

SRAM clock lead
~~~~~~~~~~~~~~~

The SRAMs need 55 ps of hold on every input, and hold uncertainty adds 8 ps.
Rather than a chain of hold buffers on each of their inputs, the SRAMs are
clocked ahead of the registers that drive them. Hold at an SRAM input is met
when

.. math::

   L + t_{cq} + t_{wire} \ge 55 + 8 = 63\ \mathrm{ps}

where L is the lead of the SRAM clock. The lead shrinks to about half of its
SS value at FF, so it is sized at FF (DR-10). A lead of at least 63 ps at FF
covers the hold alone, which is about 125 ps at SS. The driving register's
clock-to-output then stays as margin. In the PDK's Liberty tables that is about
33 ps for an SLVT scan flop at FF, 38 ps for LVT and 47 ps for RVT.
A lead of 60 ps at SS would have left about 1 ps with SLVT drivers, so the
drivers of SRAM pins are kept out of SLVT.

The top's delay-line SRAMs lead their launch registers by at least 70 ps at
FF. The partition's template SRAMs lead theirs by 34 to 40 ps, because their
branch has three buffers against the five levels of the register tree, so
there the driving register's clock-to-output is part of the hold. With LVT or
RVT drivers it leaves at least 9 ps, and the SRAM inputs need no hold cell
(DR-27).

The lead costs setup on the paths into the SRAM. The merge path, taking its
logic as one 12:1 select and its wire as 100 um, needs
100 + 150 + 45 + 55 + 125 = 475 ps of 915 ps, which leaves about 440 ps. The
read side gains the lead, so read data reach the word register about 115 ps
after its clock.

IR drop
~~~~~~~

The static drop limit is 3% per rail for the whole block. A partition's drop is
measured from its own M6 pins and adds to the top's drop up to those pins, so
the limit is split as 1% inside a partition and 2% in the top. The SRAMs are
counted at 1.5 mW for each 256x64 macro and 0.6 mW for each 32x46 macro. A
partition carries 4 x 1.5 = 6 mW of SRAM power, and the top 12 x 0.6 = 7.2 mW
of its own beside the current that its mesh delivers to the four partitions.
Sign-off adds these figures to the power that each SRAM's view gives, which
for a 32x46 macro is 5.8 mW on the workload. The twelve delay-line SRAMs then
draw about 77 mW in 6 by 17 um each, and they set the density of the top's
mesh. The four partitions draw about 101 mW at their M6 pins.

Latency and throughput
~~~~~~~~~~~~~~~~~~~~~~

A lookup reaches ``insn_word`` 7 + D cycles after its reply is on the ports,
so a reply at the minimum delay of 1 takes 8 cycles against the limit of 9.
The spare cycle is kept for a second spine stage, should placed timing need
one. Note that such a stage adds 552 flops to the top's 2,903, which needs a
seventh top scan chain and one more register on the traffic enable's way to
the partitions. The aligned-to-spine path has about 600 ps of slack on paper,
so the stage is not expected to be needed. Each of the 16 slots can send one word per cycle and nothing stalls,
which gives 16 instruction words per cycle. The testbench's workload run
measures both as ``FIGURE latency_cycles`` and ``FIGURE words_per_cycle``.

RTL freeze
~~~~~~~~~~

The RTL was frozen at commit ``ee6e534``, after the first full pass through
layout and sign-off called for no change to it. Every later RTL change names
its reason from a report, a review or a failing test. Two changes followed.
At commit ``9d0e103`` came the hold of a traffic enable until the delay lines
have refilled and the required reference cluster, for review cases DR-16,
DR-17 and DR-19, whose directed bench runs failed on the frozen RTL. Release
1.3 takes the slot's tag from the reference cluster alone and gates
``cfg_in_ready`` and ``cfg_out_valid`` with the top's reset. The bench runs
``+test=unselected_reference`` at both levels and ``+test=config_reset`` at
the top failed on release 1.2.

Measured size
~~~~~~~~~~~~~

The cell and flop counts below come from the synthesis of the full design at
SS for 943 ps, before scan, buffering and the clock tree, at a
``LANE_SPAN`` of 12, and from the routed layouts of run p17. The partition
comes out well under the planned 23,000 cells even at the widest accepted
span, so ``LANE_SPAN`` stays at 12. The top's own logic is likewise under
its planned 12,000 cells before layout. Layout adds repair buffers for the
fanout of 16 on every bus bit in the partition, and the top's bus plan adds
4,332 drop and trunk buffers, with repair buffers on top of them (run p15
gives each class). The block as placed comes to about 5% under the planned
104,000 cells.

.. list-table::
   :header-rows: 1

   * - Level
     - Planned cells
     - Synthesized cells
     - Placed cells
     - Flops
   * - ``mrg_partition``
     - 23,000
     - 14,372
     - 18,421
     - 3,610
   * - ``mrg_top``, own logic
     - 12,000
     - 7,445
     - 25,064
     - 2,908
   * - Whole block
     - 104,000
     - 64,933
     - 98,748
     - 17,348
