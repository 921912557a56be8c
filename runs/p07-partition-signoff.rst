Partition: whole sign-off
=========================

Run p07 is the whole sign-off of the partition at commit 9a2665c, on the layout
rebuilt with the fitted wire RC and the shift-hold ECO. It ended with
SIGNOFF PASS, and its figures are recorded in ``runs/signoff.csv``. The
verdict lines of the report, as printed::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 44 s
    PASS  structure    7 of 7 items passed, 46 s
    PASS  design       14 of 14 items passed, 68 s
    PASS  lvs          7 of 7 items passed, 178 s
    PASS  equiv        6 of 6 items passed, 243 s
    PASS  placement    4 of 4 items passed, 348 s
    PASS  parasitics   3 of 3 items passed, 367 s
    PASS  electrical   13 of 13 items passed, 368 s
    PASS  corners      11 of 11 items passed, 368 s
    PASS  slack        36 of 36 items passed, 369 s
    PASS  grid         7 of 7 items passed, 636 s
    PASS  routing      6 of 6 items passed, 754 s
    PASS  power        3 of 3 items passed, 761 s
    PASS  rtl          6 of 6 items passed, 790 s
    PASS  bench        14 of 14 items passed, 792 s
    PASS  crossings    4 of 4 items passed, 845 s
    PASS  coverage     3 of 3 items passed, 880 s
    PASS  macros       7 of 7 items passed, 942 s
    PASS  exceptions   3 of 3 items passed, 982 s
    PASS  clocks       10 of 10 items passed, 983 s
    PASS  constrained  19 of 19 items passed, 983 s
    PASS  sdc          20 of 20 items passed, 986 s
    PASS  ir           2 of 2 items passed, 1034 s
    PASS  gatesim      22 of 22 items passed, 1328 s
    PASS  drc          3 of 3 items passed, 1373 s
    PASS  mutants      2 of 2 items passed, 1384 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS mrg_partition: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table:: Timing by mode and corner
   :header-rows: 1

   * - Mode
     - Corner
     - Worst setup slack
     - Worst hold slack
   * - func
     - SS
     - +81.1 ps
     - +14.9 ps
   * - func
     - TT
     - +249.6 ps
     - +12.9 ps
   * - func
     - FF
     - +310.1 ps
     - +7.3 ps
   * - shift
     - SS
     - +5,754.7 ps
     - +14.9 ps
   * - shift
     - FF
     - +6,379.3 ps
     - +7.3 ps

Other figures: 14,036 synthesized and 18,561 placed cells (taps and fill
aside), 0 SLVT, utilization 46.4% at the floorplan and 50.2% routed, clock
latency 281 ps and skew 24 ps at SS, 25.5 mW on the workload of which 18.0
mW is the four SRAMs, static drop 0.44% (3.1 mV) against the partition's 1%,
no router violation, no DRC marker beyond the stock rules (18,414 stock
markers in 12 rules on 36 of 128 windows), LVS clean with the SRAMs as black
boxes, line and branch coverage 100%, mutants 29 of 30 and 19 of 20 caught.

Not judged here: antennas (the kit has no rules), the partition's Liberty
against its layout and flat timing with the top (the top's own run and the
project's flat timing script), and the SRAM's typical-only timing, so paths
through it are estimates. The two surviving mutants are lost resets of
registers that reload from reset values before the partition's reset ends.
