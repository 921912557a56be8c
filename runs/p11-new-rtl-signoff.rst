Both levels on the RTL after the second review
==============================================

Run p11 rebuilt both levels from synthesis on the RTL of commit ``9d0e103``,
which holds a traffic enable until the delay lines have refilled, gives each
cluster one vote and requires the reference cluster (DR-16, DR-17 and
DR-19). The partition's whole sign-off ran on commit ``1002360``, and its
verdict, as printed::

    SIGNOFF PASS mrg_partition: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table:: Partition timing, extracted
   :header-rows: 1

   * - Mode
     - Corner
     - Worst setup slack
     - Worst hold slack
   * - func
     - SS
     - +51.7 ps
     - +12.2 ps
   * - func
     - TT
     - +251.4 ps
     - +12.3 ps
   * - func
     - FF
     - +309.3 ps
     - +7.0 ps
   * - shift
     - SS
     - +6,069 ps
     - +12.2 ps

The worst setup path now runs from a lane select register through the new
repeat flags into the tag check (``u_config.g_lane[0].select_q[1]`` to
``g_slot[0].u_slot.lane_error[0]``), no longer from the bus input register.
Partition figures: 14,372 synthesized and 18,416 placed cells, die 156.114
by 80.190 um, utilization 46.4% at the floorplan and 49.8% routed, clock
latency 291 ps and skew 17 ps at SS, 25.3 mW on the workload (18.0 mW in the
SRAMs), static drop 0.47% (3.3 mV), no router violation, no DRC marker
beyond the stock markers, LVS clean, 100% line and branch coverage, mutants
29 of 30 and 19 of 20, 296 SRAM inputs with 55.1 ps of hold to spare and no
hold buffer. Estimated and extracted setup slack agree within 13.2 ps at the
90th percentile, and the stages lie within their margins.

The top was rebuilt on the new partition views. Its setup fell to -62.9 ps
at SS after routing, on spine wires to the westmost partition: the new
partition's clock insertion grew from 255 to 295 ps at SS, so its clock pins
moved earlier, and those wires came out slower than their global-route
estimate. The route stage now repairs setup on the extracted routes for the
top (92 nets, +10.2 ps). The flat timing script then failed a configuration
input by 26.1 ps, because flat the partitions' registers moved the port
budgets' reference; it now counts them from the top's own registers.

The top's whole sign-off of this layout was stopped after its function,
placement, crossing and mutant checks had passed, because its supply mesh,
which had failed the static drop in run p10, was rebuilt first (run p14).
