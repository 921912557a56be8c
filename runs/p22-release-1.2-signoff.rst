Release 1.2 sign-off at the release commit
==========================================

Run p22 is the sign-off of release 1.2, commit ``b618d25``. Its flow, layouts and committed views
are those of ``7f4894c`` (run p21), and the commits between them add documents, run records and the
list of open items (``tb/pending``, one row keyed by the release plan, on which no check fails).
The sequence of run p21 was repeated in full because that run's top release bars were cut off when
the machine was shut down. Every layout was built at 8 threads from a fresh clone with an empty
build folder.

Runs
----

.. list-table::
   :header-rows: 1

   * - Command
     - Time
     - Result
   * - ``.ci/run`` (``make test``, empty ``HOME``), in a second fresh clone
     - 16.4 min
     - ``ci: 18 passed, 0 failed``
   * - ``make signoff THREADS=8 SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record``
     - 110.4 min
     - every step passed (``signoff: 0 steps failed``): partition SIGNOFF PASS, 30 checks; top
       SIGNOFF PASS, 31 checks
   * - ``signoff run signoff/mrg_partition.toml --release -j 3``
     - 33.8 min
     - ``SIGNOFF PASS mrg_partition: 31 passed; not applicable: frozen, antenna, levels``
   * - ``signoff run signoff/mrg_top.toml --release -j 12``
     - 100.3 min
     - ``SIGNOFF PASS mrg_top: 32 passed; not applicable: frozen, antenna``

The partition's release bars ran once its whole run in ``make signoff`` had passed, while the top's
went on; the top's release bars ran after ``make signoff`` had ended, on the same build folder.

Figures
-------

Sign-off's figures of both levels equal those of run p21, and ``runs/signoff.csv``, which
``--record`` rewrote, is unchanged. These are sign-off's readings in ``make signoff``:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``mrg_partition``
     - ``mrg_top``
   * - Worst setup slack, SS, func (ps)
     - +65.9
     - +101.5
   * - Worst hold slack (ps)
     - +5.6 (SS)
     - +4.3 (FF)
   * - Register insertion, ``clock_arrival`` at SS / TT / FF (ps)
     - 186.6 / 135.0 / 106.5
     - 407.9 / 302.9 / 243.7
   * - Skew at the registers, port skew (ps)
     - 27.9, 15.7
     - 24.6, 13.7
   * - Placed cells
     - 16,917
     - 22,321
   * - Power at TT on the workload, of it the clock network (mW)
     - 23.75, 1.41
     - 186.04 (the block), 2.53
   * - Static drop
     - 0.34%
     - 1.65%

The project's steps of ``make signoff`` read the same as in run p21: flat timing setup +55.4 ps at
SS and hold +6.2 ps at FF (top to partition +23.5 ps, partition to top +90.3 ps), SRAM input hold
34.3 ps over 296 pins and 46.1 ps over 1,248 pins with no hold cell driving one, slack
correlation 14.6 and 16.4 ps at the 90th percentile, and the stage margins, scan shift on all 38
chains and the measurements passing.

Release 1.1 rebuilt
-------------------

In a fresh clone at ``ec4e3cf`` (release 1.1) with an empty build folder, ``make handoff
THREADS=4`` built both levels in 6.2 minutes, and the LEF and the three timing views of each level
that it wrote are byte for byte those committed in ``handoff/`` at that commit. Release 1.1's
sign-off was not run again.

Excerpts
--------

The check lines of the two release runs, with their times and notes left out (sign-off version
1.6d).

``signoff run signoff/mrg_partition.toml --release -j 3``::

   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed
   PASS  rebuilt      4 of 4 items passed
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  equiv        6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  grid         7 of 7 items passed
   PASS  crossings    4 of 4 items passed
   PASS  rtl          6 of 6 items passed
   PASS  placement    4 of 4 items passed
   PASS  routing      6 of 6 items passed
   PASS  macros       7 of 7 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  corners      11 of 11 items passed
   PASS  power        3 of 3 items passed
   PASS  coverage     3 of 3 items passed
   PASS  bench        11 of 11 items passed
   PASS  ir           2 of 2 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  clocks       10 of 10 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          20 of 20 items passed
   PASS  gatesim      16 of 16 items passed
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
   PASS  rtl          6 of 6 items passed
   PASS  equiv        6 of 6 items passed
   PASS  coverage     3 of 3 items passed
   PASS  bench        15 of 15 items passed
   N/A   antenna      the kit has no antenna rules
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  placement    4 of 4 items passed
   PASS  grid         7 of 7 items passed
   PASS  macros       11 of 11 items passed
   PASS  lvs          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   PASS  crossings    6 of 6 items passed
   PASS  power        3 of 3 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  corners      11 of 11 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       10 of 10 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          20 of 20 items passed
   PASS  ir           2 of 2 items passed
   PASS  routing      6 of 6 items passed
   PASS  levels       1 of 1 items passed
   PASS  goals        3 of 3 items passed
   PASS  faults       9 of 9 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS mrg_top: 32 passed; not applicable: frozen, antenna
