Release 1.3: tag check and configuration handshake mended, scan enable timed, M7 fitted
=======================================================================================

Run p23 lays out both levels once from the mended RTL and signs them off. Every layout was built at
8 threads. The sign-off runs were made in a fresh clone of commit ``9c40839`` with an empty build
folder.

Changes
-------

- The slot's tag is the reference cluster's tag, so a misaligned cluster that is its slot's only
  voting cluster, or two clusters misaligned alike, can no longer be dispatched with nothing counted.
  The partition's synthesis fell from 14,372 to 12,812 cells.
- ``cfg_in_ready`` and ``cfg_out_valid`` are gated with the top's synchronized reset, so no word is
  taken at the edge at which the decoder is reset.
- The timing views are written with the scan enable's case analysis lifted, which gives ``scan_en``
  a setup and a hold check in every view of both levels and changes no other pin's arcs (compared
  pin by pin on the release 1.2 partition). The top's shift-mode sign-off now times the paths into
  the partitions' ``scan_en`` pins. Flat timing judges them too, in shift mode at SS and FF.
- M7's unit R and C are fitted to the top (``make fit-rc LEVEL=mrg_top RC_LAYERS=M7``), on the top
  routed from release 1.2's partition views: 13.00 ohm/um and 0.1325 fF/um against the kit's
  12.53 ohm/um and 0.1470 fF/um, from 3,561 um of M7 in the top's global routes.

Layouts
-------

The first layout sized the partition's core from its synthesized cells at 46%, as before. Its die
came out at 12,179 um\ :sup:`2`, below the 12,250 um\ :sup:`2` that the outline goal of RTL freeze
allows, and sign-off's goals check failed::

   FAIL  goals        1 of 2 items passed
           fail die_area_um2/min: 12179 (at least 12250)

On that layout the top's global-route stage read 92.1 ps against 58.9 ps extracted, outside its
25 ps margin. The worst path ran from ``u_partition_3/cfg_rsp_data[45]`` through four INVx1 and
INVx2 repeaters that the detailed router had put on M2 and M3, 87 ps slower than their estimate
(the wire capacitance of each net 20 to 30% over its estimate). The route stage's setup repair now
takes every end under 75 ps instead of 10 ps, which touched two ends there and none on the final
layout, whose worst extracted end lies above 75 ps.

Three outlines were then built:

.. list-table::
   :header-rows: 1

   * - Partition outline
     - Partition
     - Top
     - Result
   * - 45.5% utilization, 12,322 um\ :sup:`2`
     - global-route stage 33.7 ps from the extracted slack (margin 25), overflow
     - clock tree stage 55.6 ps from it (margin 35)
     - dropped
   * - frozen outline, every cell padded by one site
     - no overflow, placement 54.3 ps from the extracted slack (margin 47)
     - clock tree stage 44.1 ps from it (margin 35)
     - dropped
   * - frozen outline of RTL freeze, 156.114 by 80.190 um
     - one track of global-route overflow on one gcell edge, margins met
     - margins met, no overflow
     - taken

The frozen outline keeps the top's floorplan that of release 1.2, and puts the partition at 45.1%
utilization by ``make measure``. Its last track of overflow is on M3 at (46.7, 55.9) um, in the
channel of slots 0 and 1 above the SRAMs, and the router reports free tracks there: the detailed
router routes it, and sign-off's routing check passes.

Three fault patches of the sign-off configurations no longer served after these changes, and the
faults check failed on them in the first whole runs: the doubled wire capacitance (written against
the table before M7 was fitted), the partition's core aspect (the core no longer follows
``core_aspect``) and the top's period cut to 843 ps, under which flat timing now passes with
+10.9 ps. They are written again, the aspect fault freezing 292 rows (``FAIL core_aspect: 1.925``)
and the period cut to 743 ps (between registers -89.1 ps).

The same whole run failed the top's electrical check::

   FAIL  electrical   12 of 13 items passed
           fail port_buffers: 2 ports meet logic with no buffer or pad between: cfg_in_data[60], cfg_in_data[62]

Setup repair at placement had taken out the two port buffers to speed the decoder's ready path.
The top's finishing ECO now gives a BUFx4 back to every input that drives anything but a buffer or
an inverter, which on this layout is those two.

Sign-off runs
-------------

.. list-table::
   :header-rows: 1

   * - Command
     - Time
     - Result
   * - ``make signoff THREADS=8 SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record``
     - 65.4 min
     - every step passed (``signoff: 0 steps failed``): partition SIGNOFF PASS, 30 checks; top
       SIGNOFF PASS, 31 checks
   * - ``.ci/run`` (``make test``, empty ``HOME``), in a second fresh clone
     - 8.1 min
     - ``ci: 18 passed, 0 failed``
   * - ``signoff run signoff/mrg_partition.toml --release -j 3 --out build/signoff_release/mrg_partition``
     - 17.1 min
     - ``SIGNOFF PASS mrg_partition: 31 passed; not applicable: frozen, antenna, levels``
   * - ``signoff run signoff/mrg_top.toml --release -j 12 --out build/signoff_release/mrg_top``
     - 53.7 min
     - ``SIGNOFF PASS mrg_top: 32 passed; not applicable: frozen, antenna``

The partition's release bars ran in their own folder once its whole run had passed, while the top's
whole run went on, so that the top's levels check read the partition's whole run.

Before and after
----------------

Sign-off's readings where it gives one, ``make clock-measure`` for the hold cells.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (p22)
     - Release 1.3 (p23)
   * - Synthesized cells, partition / top
     - 14,372 / 7,445
     - 12,812 / 7,435
   * - Setup slack at SS, partition / top
     - +65.9 / +101.5 ps
     - +175.4 / +120.7 ps
   * - Hold slack, partition / top
     - +5.6 / +4.3 ps
     - +5.2 / +0.8 ps
   * - Shift hold at the partitions' ``scan_en`` pins at FF, top's sign-off
     - not timed
     - +261.5 ps
   * - Scan enable into the partitions, flat, shift, setup SS / hold FF
     - not judged
     - +4,397.6 / +275.0 ps
   * - Register insertion at SS, partition / top
     - 186.6 / 407.9 ps
     - 190.1 / 408.9 ps
   * - Hold cells, partition / top
     - 148 / 943
     - 209 / 1,654
   * - Placed cells, partition / top
     - 16,917 / 22,321
     - 15,598 / 23,153
   * - Clock power, partition / top
     - 1.41 / 2.53 mW
     - 1.46 / 2.91 mW
   * - Power, partition / block
     - 23.75 / 186.04 mW
     - 23.74 / 186.46 mW
   * - Static drop, partition / top
     - 0.34 / 1.65%
     - 0.45 / 1.65%
   * - Slack correlation, 90th percentile, partition / top
     - 14.6 / 16.4 ps
     - 16.9 / 10.9 ps
   * - Stage margins, partition
     - -11.7, 0.0, -1.7 ps
     - -28.7, 11.0, -7.0 ps
   * - Stage margins, top
     - 2.2, -11.1, -5.0 ps
     - -0.2, -4.8, -21.6 ps
   * - Global-route overflow, partition / top
     - 0 / 0
     - 1 / 0 tracks

M7 and item 11
--------------

On the final top, a fit of M7 alone reads 14.80 ohm/um and 0.1436 fF/um from 4,014 um of M7 in
its global routes, 14% and 8% above the table's values, which came from the first layout's
3,561 um. That is more than the 6% seen between partition layouts, but M7 carries 1% of the top's
signal wire and 15% of its clock wire, and the correlation and stage margins of both levels are met
on the table as it is. The table was not refitted.

Not checked
-----------

- The top's hold cells (1,654) are above the release plan's 983, and no attempt was made to
  lower them in this release.
- The partition's mutant 31 (a read flag decoded without its request qualifier) survives and looks
  equivalent at the ports, but was not proved.
- Equivalence of the top's three surviving clock-gate mutants from reset was not run again.

Excerpts
--------

The check lines of the two release runs, with their times and notes left out (sign-off version
1.6d).

``signoff run signoff/mrg_partition.toml --release -j 3``::

   PASS  lock         3 of 3 items passed
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      4 of 4 items passed
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  lvs          7 of 7 items passed
   PASS  rtl          6 of 6 items passed
   PASS  crossings    4 of 4 items passed
   PASS  routing      6 of 6 items passed
   PASS  equiv        6 of 6 items passed
   PASS  electrical   13 of 13 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  corners      11 of 11 items passed
   PASS  slack        36 of 36 items passed
   PASS  grid         7 of 7 items passed
   PASS  placement    4 of 4 items passed
   PASS  macros       7 of 7 items passed
   PASS  bench        12 of 12 items passed
   PASS  power        3 of 3 items passed
   PASS  coverage     3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  clocks       10 of 10 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          20 of 20 items passed
   PASS  gatesim      18 of 18 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed
   PASS  faults       6 of 6 items passed
   PASS  record       14 of 14 items passed
   SIGNOFF PASS mrg_partition: 31 passed; not applicable: frozen, antenna, levels

``signoff run signoff/mrg_top.toml --release -j 12``::

   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed
   PASS  rebuilt      4 of 4 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  bench        15 of 15 items passed
   N/A   antenna      the kit has no antenna rules
   PASS  coverage     3 of 3 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  placement    4 of 4 items passed
   PASS  crossings    6 of 6 items passed
   PASS  power        3 of 3 items passed
   PASS  grid         7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  macros       11 of 11 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  corners      11 of 11 items passed
   PASS  lvs          7 of 7 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  clocks       10 of 10 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          20 of 20 items passed
   PASS  drc          3 of 3 items passed
   PASS  routing      6 of 6 items passed
   PASS  levels       1 of 1 items passed
   PASS  goals        3 of 3 items passed
   PASS  faults       10 of 10 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS mrg_top: 32 passed; not applicable: frozen, antenna
