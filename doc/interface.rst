Chiffchaff-MRG interface
========================

Chiffchaff-MRG takes the replies of 12 memory clusters, aligns them in time,
and sends one 192-bit instruction word per cycle to each of 16 match-action
processor slots. This document gives every port and register of both levels,
the configuration packet format and the outcome wherever two requests meet on
one address or resource. You can verify the block from it alone.

Cycles are counted in rising edges of ``clk``. "Edge t" means the rising edge
at which a register captures, and a value "after edge t" is the value that a
register holds from edge t until edge t+1. "Cycle t" is the time between edge
t and edge t+1. An input driven in cycle t is sampled at edge t+1.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - Core clock, 943 ps in functional mode, 10 ns in scan shift
   * - ``rst_n``
     - in
     - 1
     - Reset, active low, asynchronous at the pin, synchronized inside
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable, 0 in functional mode
   * - ``scan_in``
     - in
     - 38
     - Scan chain inputs: 0 to 5 the top's own chains, 6 + 8p to 13 + 8p those of partition p
   * - ``scan_out``
     - out
     - 38
     - Scan chain outputs, numbered as ``scan_in``
   * - ``reply_valid``
     - in
     - 12
     - Bit c: cluster c has a reply in this cycle
   * - ``reply_hit``
     - in
     - 12
     - Bit c: the lookup of cluster c hit
   * - ``reply_tag``
     - in
     - 72
     - Bits 6c+5:6c: sequence tag of cluster c
   * - ``reply_ptr``
     - in
     - 96
     - Bits 8c+7:8c: action pointer of cluster c
   * - ``reply_data``
     - in
     - 360
     - Bits 30c+29:30c: action data of cluster c
   * - ``cfg_in_valid``
     - in
     - 1
     - Configuration word valid
   * - ``cfg_in_data``
     - in
     - 64
     - Configuration word
   * - ``cfg_in_ready``
     - out
     - 1
     - The block takes ``cfg_in_data`` at this edge
   * - ``cfg_out_valid``
     - out
     - 1
     - Read response valid
   * - ``cfg_out_data``
     - out
     - 64
     - Read response
   * - ``cfg_out_ready``
     - in
     - 1
     - The host takes ``cfg_out_data`` at this edge
   * - ``insn_word``
     - out
     - 3072
     - Bits 192s+191:192s: instruction word of slot s

Reply lanes are valid-only. A cluster reply is taken at every edge at which
its ``reply_valid`` bit is 1, and nothing can stop it. The configuration
lanes transfer a word at an edge at which both valid and ready are 1. The
host may raise ``cfg_in_valid`` at any time and must hold the word until it
is taken. ``cfg_in_ready`` can be low in any cycle, so never assume it.
The block holds it low only in four cases: in reset, after a read header
until the read's last word has been issued, for template data words in the
drain that follows each write of 0 to CONTROL, also one that finds traffic
stopped, and for a word that writes 1 to CONTROL while a delay line
refills (see the cases below). At every other edge it takes the offered word,
so packets that meet none of these holds go in at one word per cycle.

Data path
---------

Reply alignment
~~~~~~~~~~~~~~~

Each cluster c has a programmed delay D(c) from 1 to 32 cycles. A reply on
the ports in cycle t0 reaches the aligned register at edge t0 + 2 + D(c). The delays are chosen by the host so that the replies to one
lookup meet there. The aligned bus of 12 clusters, 46 bits each, then goes
to all four partitions.

The aligned valid of cluster c is forced to 0 in these cases:

* ``traffic_enable`` (register CONTROL) is 0 after edge E - 1, for the aligned
  edge E.
* The delay line is refilling. After DELAY[c] is written at edge w, or after
  the top's reset releases at edge w, the aligned valid of cluster c is 0 at
  every aligned edge from w + 1 up to and including w + D(c), with D(c) the
  new delay. The aligned edge w itself is not masked.

Traffic is never enabled while a line refills. A data word that writes 1 to
CONTROL is taken, then waits in the block with ``cfg_in_ready`` low until the
refill of every line has ended. CONTROL takes the 1 at edge max(a + 1, w + D)
for the word taken at edge a, over every DELAY write, with w its edge and D
the delay that it wrote, a superseded write included. The first aligned edge
that traffic enables then has every cluster unmasked.

Lane selection and tag check
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Partition p serves slots 4p to 4p+3. Its local lane i (0 to 15) belongs to
local slot i / 4 and is lane i mod 4 of that slot. Lane i selects the cluster
(i + k) mod 12, with k the select field of LANE[i]. A select field of
``LANE_SPAN`` or more selects no cluster, and the lane is then never valid.
``LANE_SPAN`` is 12.

A lane is valid when its selected cluster is valid on the aligned bus. The
slot's reference cluster (SLOT[s]) is read from the aligned bus directly,
whether or not a lane selects it, and it must reply to every lookup that the
slot serves: the host chooses it so.

The slot's tag is the tag of its reference cluster on the aligned bus. A valid
lane has a tag error when the reference cluster is not valid, when SLOT[s]
names no cluster, or when the lane's tag differs from the reference cluster's
tag. A reply that arrives without the reference cluster's reply to the same
lookup is therefore always counted and never dispatched, however many lanes
select its cluster, with lookups back to back or far apart. When the reference
cluster is not valid, the slot sends no word for that lookup.

A lane with a tag error increments its ERRORS counter at the lookup's merge
edge (t0 + 6 + D below) and is treated as a miss.

A slot that should send no words is left with no valid lane, by giving each
of its lanes a select field of ``LANE_SPAN`` or more.

Merge and instruction word
~~~~~~~~~~~~~~~~~~~~~~~~~~

A lane hits when it is valid, its reply hit bit is 1 and it has no tag error.

* The winning lane is the lowest-numbered hit lane. When no lane hits, it is
  the lowest-numbered valid lane.
* The pointer is the winning lane's reply pointer when it hits, and its
  default pointer (LANE) otherwise.
* The template is the 64-bit word at that pointer in the slot's template
  memory.
* Each lane's 30-bit data field is its reply data when it hits and its
  default data (LANE) otherwise, also when it is not valid.

A slot sends a word for a lookup when its reference cluster is valid and at
least one of its lanes is valid. Otherwise it sends none: bit 184 of its word
is 0, and every other bit keeps the value of the last word sent. The other bits are unknown until the first word after
power-up or after a reset.

.. list-table::
   :header-rows: 1

   * - Word bits
     - Field
   * - 63:0
     - Template word at the pointer
   * - 183:64
     - Lane data, lane j in bits 64+30j+29:64+30j
   * - 184
     - Word valid
   * - 188:185
     - Lane hit flags, lane j in bit 185+j
   * - 190:189
     - Winning lane
   * - 191
     - At least one valid lane of the slot had a tag error

Timing of a lookup
~~~~~~~~~~~~~~~~~~

For a reply on the ports in cycle t0, with delay D:

.. list-table::
   :header-rows: 1

   * - Edge
     - Level
     - Action
   * - t0 + 1
     - top
     - Port register
   * - t0 + 2
     - top
     - Delay line write, bypass register
   * - t0 + 2 + D
     - top
     - Aligned register (valid masked as above)
   * - t0 + 3 + D
     - top
     - Spine register
   * - t0 + 4 + D
     - partition
     - Bus input register
   * - t0 + 5 + D
     - partition
     - Lane select, reference select, tag compare
   * - t0 + 6 + D
     - partition
     - Merge, template read
   * - t0 + 7 + D
     - partition
     - Word register, on ``insn_word``

The word is therefore on ``insn_word`` in cycle t0 + 7 + D, seven cycles
plus D after the reply, or eight cycles at the smallest delay. All 16 slots can send a word at every
edge, and nothing in the data path can stall.

Configuration packets
---------------------

Configuration arrives on ``cfg_in`` as packets. A packet is one header word,
followed by data words for a write.

.. list-table:: Header word
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 63:62
     - ``op``
     - 0 register write, 1 register read, 2 template write, 3 reserved
   * - 60:58
     - ``target``
     - 0 to 3 partition 0 to 3, 4 the top, 5 to 7 reserved
   * - 42:32
     - ``address``
     - First register address, or for a template write the first template
       word (bits 9:8 the local slot, bits 7:0 the entry)
   * - 7:0
     - ``count``
     - Number of words minus one, 1 to 256 words

Other header bits are ignored and should be 0.

* A register write carries count + 1 data words, written to consecutive
  addresses from ``address``.
* A register read carries no data words. It returns count + 1 words on
  ``cfg_out``, read from consecutive addresses.
* A template write carries count + 1 data words, written to consecutive
  template words of the target partition.
* A packet with ``op`` 3 is taken with count + 1 data words, and has no
  effect.

Addresses wrap at 2,048 for registers and at 1,024 for template words, and
bit 10 of a template write's address is ignored. A write to an address with no register has no effect, also where bit 10 of a
partition address is set. A read of such an address, or of a reserved target,
returns 0. A write to a reserved target has no effect. A template write to
target 4 or to a reserved target is taken and has no effect. It is never
counted in REFUSED.

Read responses
~~~~~~~~~~~~~~

Each read returns one 64-bit word on ``cfg_out``, in the order of the reads,
across packets and targets. ``cfg_out_valid`` stays 1 and ``cfg_out_data``
stays unchanged until the word is taken. Reads are issued one at a time, and
the next read waits until the response of the last one has been taken from
``cfg_out``. A read of the top or of a reserved target is answered at once.
Take ``cfg_out`` words without waiting for ``cfg_in`` to accept more words,
because the second read of a packet already waits for the first response to
be taken. A read returns the register value with every
earlier write in the packet stream applied, and a read of REFUSED also counts
every earlier refused template packet. Responses are never lost or
reordered, whatever ``cfg_out_ready`` does. The block holds ``cfg_in_ready``
low while it cannot reserve an entry for the next response, so a host that
keeps ``cfg_out_ready`` low eventually stalls ``cfg_in``.

Registers
---------

Fields not listed read as 0, and writes to them have no effect. Every
register is reset by ``rst_n`` to the value given.

Top registers (target 4)
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Reset
     - Description
   * - 0x000 + c
     - DELAY[c], c = 0 to 11
     - 4:0
     - 0
     - D(c) - 1, so that 0 to 31 give a delay of 1 to 32 cycles
   * - 0x010
     - CONTROL
     - 0
     - 0
     - ``traffic_enable``
   * - 0x011
     - REFUSED
     - 15:0
     - 0
     - Template write packets refused while traffic ran, saturating at 65,535;
       any write clears it

Partition registers (targets 0 to 3)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Reset
     - Description
   * - 0x000 + i
     - LANE[i], i = 0 to 15
     - 3:0
     - 0
     - Select k: lane i selects cluster (i + k) mod 12
   * -
     -
     - 15:8
     - 0
     - Default pointer
   * -
     -
     - 61:32
     - 0
     - Default data
   * - 0x010 + s
     - SLOT[s], s = 0 to 3
     - 3:0
     - 0
     - Reference cluster, 0 to 11; 12 to 15 name no cluster, and the slot
       then sends no word
   * - 0x020 + i
     - ERRORS[i], i = 0 to 15
     - 15:0
     - 0
     - Tag errors of lane i, saturating at 65,535; any write clears it

Template words are not registers. They are written by template write packets
only, cannot be read back, are not reset and are unknown after power-up.

Write timing
~~~~~~~~~~~~

A data word taken on ``cfg_in`` at edge a acts as follows.

.. list-table::
   :header-rows: 1

   * - Target
     - Edge
     - Effect
   * - top
     - a + 1
     - DELAY, CONTROL and REFUSED take the new value; a 1 written to CONTROL
       waits for the refills, as given under Reply alignment
   * - partition
     - a + 5
     - LANE select, SLOT, ERRORS clear and template word take the new value
   * - partition
     - a + 6
     - LANE default pointer and default data take the new value

The select and reference fields therefore act on lane selects at edge a + 6
and later, and the default fields on merges at edge a + 7 and later. Every
lookup sees one setting of a lane, old or new, because its merge follows its
lane select by exactly one edge.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Counter clear and tag error at the same edge
     - The clear wins and the counter reads 0. The error is not counted.
   * - Counter at 65,535 and another tag error
     - The counter holds 65,535.
   * - Template write packet while ``traffic_enable`` is 1
     - The header and its data words are taken and dropped. REFUSED counts
       one. The decision uses the value written by every earlier packet.
   * - Template write packet while ``traffic_enable`` is 0
     - The header is taken. Its data words are held off, with
       ``cfg_in_ready`` low, until traffic has been stopped for long enough
       that every lookup already past the aligned register has read its
       template. No data word is dropped, so a host may send the stop and a
       template table in back-to-back packets. A write of 0 to CONTROL that
       finds traffic stopped starts the same drain.
   * - Traffic enabled again after a template load
     - Every lookup that reaches the aligned register after the write to
       CONTROL acts reads the new templates.
   * - Lane register write during traffic
     - Each lookup uses either the old or the new setting of the lane, as
       given under write timing.
   * - Read while ``cfg_out_ready`` is low
     - The response waits in the block. No response is lost.
   * - Write followed by a read of the same register
     - The read returns the written value, default fields included.
   * - CONTROL written with 1 while a delay line refills
     - The data word is held, with ``cfg_in_ready`` low, until every line has
       refilled. No lookup is enabled with a cluster still masked, so a host
       may write the delays and enable traffic in back-to-back packets.
   * - A lane's cluster replies to a lookup that its slot's reference cluster
       does not reply to (a misaligned line, traffic sparse or not)
     - Every valid lane of the slot counts a tag error and the slot sends no
       word.
   * - Several lanes of a slot select one misaligned cluster, or clusters
       misaligned alike
     - Each of these lanes has a tag error and is treated as a miss, however
       many they are. The error is counted on the lanes that select the
       misaligned clusters.
   * - The slot's reference cluster is misaligned
     - Its tag is the slot's tag. A lane that selects it is dispatched with
       the stale reply, and the lanes of the aligned clusters count tag
       errors. Set the reference cluster's delay right first.
   * - DELAY written during traffic
     - The cluster's aligned valid is 0 while its line refills, as above.
       Replies in flight in the line are lost. Write DELAY with traffic
       stopped.
   * - Reset in mid-traffic
     - Every word valid bit, ``cfg_in_ready`` and ``cfg_out_valid`` go to 0
       at the edges given under Reset, and stay 0 while ``rst_n`` is low.
       Registers and counters return to their reset values. Template words keep their
       contents. Replies and read responses in flight are lost.
   * - Replies during reset and after it
     - Replies during reset are dropped. After reset ``traffic_enable`` is
       0, so no word is sent until the host enables traffic.
   * - Configuration access in the first cycle after reset
     - ``cfg_in_ready`` stays low while any register of either level is in
       reset, so the word waits. With ``rst_n`` first sampled high at edge r,
       the word is taken at edge r + 4 at the earliest and by edge r + 8.
   * - ERRORS read during traffic
     - The read returns the count at some edge between the read's header and
       its response. Stop traffic for an exact count.

Reset
-----

``rst_n`` passes a two-stage synchronizer in the top. When ``rst_n`` is first
sampled low at edge s, the top's synchronized reset is asserted from edge
s + 1, and the top's registers take their reset values at edge s + 2. The
synchronized reset is registered beside each partition and again inside it,
so the partitions enter and leave reset two edges after the top. Hold
``rst_n`` low for at least 8 cycles.
Every register reset is synchronous. Valid bits, counters, configuration and
control state are reset. Payload registers and the memories are not.

``cfg_in_ready`` and ``cfg_out_valid`` are gated with the top's synchronized
reset, so both are 0 from edge s + 1 until the top leaves reset. No word is
taken on ``cfg_in`` from edge s + 2 on, and no response is handed over.
``cfg_in_ready`` then stays 0 until the partitions have left reset too.
Every bit 184 of ``insn_word`` is 0 from edge s + 4 until traffic is enabled
again after reset. Words of lookups that were already in the partitions are
still sent at edges s + 2 and s + 3, and they are the right words.

Partition ports
---------------

These ports are seen only inside the block, between the top and each
hardened partition. They are listed because each partition is built and
signed off alone.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - Core clock
   * - ``rst_n``
     - in
     - 1
     - Reset from the top, active low, synchronous, registered again inside
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 8, 8
     - Scan shift enable and the partition's eight chains
   * - ``bus_valid``, ``bus_hit``
     - in
     - 12, 12
     - Aligned bus from the spine register, cluster c in bit c
   * - ``bus_tag``, ``bus_ptr``, ``bus_data``
     - in
     - 72, 96, 360
     - Aligned bus, packed as the reply ports
   * - ``cfg_req_valid``
     - in
     - 1
     - Request valid
   * - ``cfg_req_write``
     - in
     - 1
     - 1 write, 0 read
   * - ``cfg_req_addr``
     - in
     - 11
     - Address; bit 10 set selects template word bits 9:0
   * - ``cfg_req_data``
     - in
     - 64
     - Write data
   * - ``traffic_enable``
     - in
     - 1
     - CONTROL bit 0, through two registers of the top
   * - ``cfg_rsp_valid``
     - out
     - 1
     - Read response valid, one cycle for each read
   * - ``cfg_rsp_data``
     - out
     - 64
     - Read response
   * - ``insn_word``
     - out
     - 768
     - Instruction words of the four local slots

A request on ``cfg_req_*`` is captured by the partition's input register at
edge e. A write then acts at edge e + 1, its default fields at e + 2. A
template write acts only when the ``traffic_enable`` captured at edges e - 1
and e is 0, and is dropped otherwise. A read's response is on ``cfg_rsp_*`` after edge e + 2,
and holds the register value after edge e + 1. A read of an address with bit
10 set returns 0. ``traffic_enable`` also selects the owner of the template
memory port, lookups while it is 1 and configuration while it is 0. The
owner follows the captured ``traffic_enable`` one edge later, so that the
last lookup before a stop still reads its template. A bus reply captured
while the captured ``traffic_enable`` is 0 is looked up as usual, but the
template bits of its word are undefined. The top sends none.

A partition acts on its inputs in the first cycle after its reset. With
``rst_n`` first sampled high at edge r, bus replies, requests and
``traffic_enable`` sampled at edge r + 1 or later are taken as at any other
time, and those sampled at edge r or earlier are dropped. The top sends
no reply or request that early, but a partition tested alone can be given
one, and its lane errors and captured ``traffic_enable`` then read as reset.

