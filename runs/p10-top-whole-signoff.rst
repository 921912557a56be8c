Top: first whole sign-off run to its verdict
============================================

Run p10 is the top's first whole sign-off that ran to its verdict, on the
RTL frozen at ``ee6e534`` and the flow of commit ``39fce1d``. That flow keeps
a buffer on every top output port through timing repair (3,176 kept), which
run p09 had lost on 72 ``insn_word`` ports. The partition was that of run
p09, signed off. The run took 109 minutes on 10 jobs, in a clean worktree.
Its verdict, as printed::

    SIGNOFF FAIL mrg_top (not signed off): 27 passed; failed: ir, electrical; not applicable: frozen, antenna, rebuilt, faults, record

The two failures:

* ``ir``: drop/VDD 10.658% (at most 2), 74.6 mV at
  ``g_cluster[2].u_delay_line.u_line.u_macro`` (14.272, 193.056), and
  drop/VSS 16.599%, 116 mV at ``g_cluster[4]``'s SRAM. Each delay-line SRAM
  draws about 6.4 mW (9 mA) in 6 by 17 um, and the grid fed them through M7
  straps at 10.8 um and M8 and M9 pairs at 25 um. Of the 194.9 mW, the four
  partitions draw 100.9 mW at their M6 pins (their own runs' power, as the
  top's drop analysis loads them) and the twelve SRAMs 77.2 mW.
* ``electrical``: only the pending row for port buffers, which nothing
  failed under any more (``remove the row``). The port-buffer item passed.

.. list-table:: Top timing in sign-off, extracted
   :header-rows: 1

   * - Mode
     - Corner
     - Worst setup slack
     - Worst hold slack
   * - func
     - SS
     - +47.7 ps
     - +21.0 ps
   * - func
     - TT
     - +203.5 ps
     - +13.4 ps
   * - func
     - FF
     - +281.8 ps
     - +5.2 ps

Other figures: 7,356 synthesized and 34,659 placed cells, 830 mm of signal
wire, no router violation, no DRC marker beyond the kit's stock markers,
LVS clean with the SRAMs as black boxes and the partitions traced to their
pins, clock latency 583 ps and skew 56 ps at SS, and the level check on the
partition's PASS. The supply mesh was rebuilt for run p14.
