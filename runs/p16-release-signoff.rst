Both levels: sign-off of release 1.0 from a clean clone
=======================================================

Run p16 is the sign-off of the final layouts of both levels, each built from a fresh clone with an
empty build folder by ``make signoff SIGNOFF_JOBS=10 SIGNOFF_FLAGS=--record`` (flows at 4
threads). It took three clones, because the first two found faults in the top's GDS merge, and
one ECO, because the third found a slew miss that the flow's own timing did not see.

.. list-table:: Clean-clone runs
   :header-rows: 1

   * - Commit
     - Time
     - Partition
     - Top
     - Cause and fix
   * - ``bb1b5e1``
     - 41 min, stopped
     - SIGNOFF PASS
     - lvs failed: "mrg_partition is not drawn as in its library"
     - The partition's abstract is named relative to the repository since the flow library change,
       the merge read it from the DEF's folder, and drew an empty dummy for each copy with only a
       warning. The finishing stage writes absolute paths, and the merge stops on a missing LEF
       (``50a7005``).
   * - ``50a7005``
     - 33 min, stopped
     - SIGNOFF PASS
     - lvs failed, the same message
     - The top's on-grid M4-M5 via took the name of a narrower via that the partition draws, and the
       merge kept the top's in the partition's cell. The merge renames the top's vias that a block
       also draws (``e7e9bf3``).
   * - ``e7e9bf3``
     - 76 min
     - SIGNOFF PASS, 30 checks
     - SIGNOFF FAIL, 30 passed, electrical failed
     - Slew of 392 ps at SS against 320 ps at three loads of one 198 um aligned-bus net. The top's
       ECO repairs slew on the extracted routes with 40% in hand (``c21ee33``).

The flow's timing read 205 ps at those loads on the same parasitics (sign-off's extraction and the
flow's gave the net 48.1 and 46.9 fF, 3,861 and 3,844 ohm), so the two calculators differ in wire
slew, not in parasitics. The ECO added 4 buffers and resized 1 cell on 9 nets, left setup and hold
as they were, and sign-off's electrical check then passed its 13 items on the ECO'd layout.

The whole run of the top on the ECO'd layout is its release run, below, at commit ``e3378d1``
in the same clone, on the partition of the run at ``e7e9bf3``.

.. list-table:: Sign-off figures, extracted
   :header-rows: 1

   * - Figure
     - Partition
     - Top
   * - Setup, func, SS / TT / FF
     - +51.7 / +251.4 / +309.3 ps
     - +44.7 / +197.8 / +282.7 ps
   * - Hold, func, SS / TT / FF
     - +12.2 / +12.3 / +7.0 ps
     - +31.0 / +18.0 / +5.7 ps
   * - Setup and hold, shift, SS and FF
     - +6,069 / +6,546 ps, +12.2 / +7.0 ps
     - +5,595 / +6,270 ps, +31.0 / +5.7 ps
   * - Static drop
     - 0.47%
     - 1.55%
   * - Power on the workload at TT
     - 25.3 mW
     - 193.2
   * - Placed cells
     - 18,416
     - 24,651
   * - Die area (goal)
     - 12,519 um2 (12,250 to 12,800)
     - 152,045 um2 (at most 156,500)
   * - Mutants caught, all and control
     - 29 of 30, 19 of 20
     - 28 of 30, 19 of 20

Release runs
------------

``signoff run --release`` on the partition, at commit ``50a7005`` on the same layout, ended SIGNOFF
PASS with 31 checks passed, its six faults caught and the record within 2% of
``runs/signoff.csv``. ``signoff run --release`` on the top at ``e3378d1``, on the ECO'd
layout and with the partition's run at ``e7e9bf3``, ended SIGNOFF PASS with 32 checks passed in
61 minutes, its seven faults caught (the one that rebuilds the top from synthesis included) and the
record within 2% of ``runs/signoff.csv``::

    SIGNOFF PASS mrg_top: 32 passed; not applicable: frozen, antenna

Own checks
----------

All ran in the clean clone on the final layouts of both levels (the top's after the ECO) and
passed:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make scan-shift``
     - 8 partition chains and 38 chains of the whole block, every bit as expected
   * - ``make flat-timing``
     - setup +43.2 ps at SS (inside ``u_partition_2``, a lane select into ``lane_error``), hold
       +6.5 ps at FF (a scan link in the delay line), both modes
   * - ``make sram-hold``
     - 54.3 ps at the top's 1,248 SRAM inputs and 55.1 ps at the partition's 296, no hold buffer
   * - ``make measure``, ``make check-floorplan``
     - every figure within its limit at both levels
   * - ``make correlate-slack``
     - 13.2 ps (partition) and 13.9 ps (top) at the 90th percentile, against 25 ps
   * - ``make stage-margins``
     - partition 42.0, -0.7 and -12.6 ps; top 1.1, 8.0 and -14.2 ps; against 47, 35 and 25 ps

Not done
--------

The two surviving partition mutants were not proved equivalent (``tools/logs/p16_mutant_equiv.txt``).
Global routing still overflows by 2 tracks at the top and 1 at the partition.
