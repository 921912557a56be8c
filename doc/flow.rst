Chiffchaff-MRG flow
===================

Chiffchaff-MRG is built in two levels, the hardened partition
``mrg_partition`` and the top ``mrg_top`` that holds four copies of it. One
flow takes both from RTL to GDS on the ASAP7 kit installed on the machine. It
is a small Tcl library under ``flow/``, driven by make, with Python where a
step needs it. If you bring the next block of the switch family onto it, the
library should need no edit. What is particular to your block goes into the
four files of each of its levels.

Every command runs from the repository root as ``make TARGET LEVEL=NAME`` and
writes into ``build/NAME``. Without ``LEVEL`` the partition is built, as
``project.mk`` sets. A stage is remade only when the content of its inputs
changes, never because of a file date, and the hash of its inputs is kept in a
``.digest`` file beside the output. The stages of a level that holds
hardened blocks also take the blocks' LEF and timing views among their
inputs, so a new partition remakes the top. The tools that run synthesis, the placer,
the router and the simulator are named, with their versions, in
``tools/README.rst``. Commands that belong to one router live in
``tools/hooks.tcl``, and the stages and levels call them by procedure name:
the floorplan stage keeps every level's repairs to the limits that sign-off
checks (no crosstalk cures).

.. code-block:: text

   flow/lib/      libraries.tcl tech.tcl wire_rc.tcl stage.tcl scan.tcl
   flow/stages/   floorplan.tcl place.tcl cts.tcl global_route.tcl route.tcl finish.tcl abstract.tcl
   flow/LEVEL/    setup.tcl floorplan.tcl clock.tcl eco.tcl
   flow/*.mk      stage, check and correlation rules

A level is any folder under ``flow`` that holds a ``setup.tcl``. Each stage
script sources ``flow/lib/stage.tcl``, which reads the file lists of the kit
and then ``setup.tcl`` of the level. The stage loads the previous database,
applies the technology set-up, reads the constraints of the main mode, runs
the file of the level where the stage has one, repairs, checks and saves.
Outside ``flow``, a level also needs its source list in ``designs/LEVEL.json``,
its constraints in ``constraints/LEVEL.func.sdc`` and ``LEVEL.shift.sdc``, and
its sign-off files in ``signoff/``. ``project.mk`` lists the levels in build
order, the contained level first.

Technology set-up
-----------------

The set-up is scripted from the installed kit and only restricts it.
``flow/lib/libraries.tcl`` finds the kit under ``$FLOW_HOME/platforms/asap7``
(the Makefile sets a default) and builds the file lists that the stages and
synthesis read.

========================= =============================================================================
List                      Contents
========================= =============================================================================
``tech_lef``              ``lef/asap7_tech_1x_201209.lef``
``cell_lefs``             ``lef/asap7sc7p5t_28_R_1x_220121a.lef`` and its ``L`` counterpart
``liberty_files(CORNER)`` NLDM AO, INVBUF, OA, SIMPLE and SEQ libraries of RVT and LVT at SS, TT and FF
``macro_lef(NAME)``       ``lef/NAME.lef`` of every ``fake*`` macro in the kit
``macro_liberty(NAME)``   ``lib/NLDM/NAME.lib`` of the same macros
``dont_use_cells``        the barred cells, given below
========================= =============================================================================

The kit has one typical view of each macro, and it stands in at every corner,
so figures that rest on it are estimates. A level names the macros that it
instantiates in ``level_macros``. A hardened block of your own is added in
``setup.tcl``, as the top does for the partition, by pointing
``macro_lef`` and ``macro_liberty`` at the block's abstract and, where there
is a view for each corner, setting ``macro_corner_liberty(NAME,CORNER)``.
Macro Liberty is read after the standard cells, because the first library
read sets the time unit.

``read_views`` reads the technology, cell and macro LEFs, then the Liberty of
each corner that the stage asks for. Floorplan and placement read SS alone,
the later stages SS and FF together, and the abstract one corner a session.

Once the design is loaded, ``apply_tech`` sources ``flow/lib/tech.tcl``. It
limits signal routes to M2 up to ``top_signal_layer`` and clock
trunks to ``clock_layers`` (M4 up to the same layer unless the level sets it),
bars the cells of ``dont_use_cells`` and
reads the RC table. It stops when the level sets no ``top_signal_layer`` or
no ``top_supply_layer``. In the floorplan stage it runs after
``floorplan.tcl`` of the level, because the layer limits need the tracks, so your floorplan
must make them. Note that ``tech.tcl`` reads ``libraries.tcl`` again, so a
level cannot change the kit lists and can only add entries for its own
blocks. Extraction uses the rules file of the kit, ``rcx_patterns.rules``.

Cell lists and the SLVT cap
---------------------------

The specification allows at most 32% SLVT cells in each level. The flow holds
that cap by reading two threshold flavours only (``threshold_flavours`` is
``{R L}``), so its Liberty, LEF, GDS and filler lists name RVT and LVT cells
and nothing else. Neither synthesis nor repair can choose an SLVT cell, and
the share is 0% by construction. Synthesis counts the cells of each flavour in
``synth_summary.txt``, and ``make measure`` reports the share. The same list
keeps every register that drives an SRAM pin out of SLVT, which the SRAM
clock lead relies on (the specification, section SRAM clock lead). The first
four patterns below are the kit's own list, and the flow adds the last two.

================================= ============================================== ==========================================================================
Pattern                           Cells                                          Why barred
================================= ============================================== ==========================================================================
``*x1p*_ASAP7*``, ``*xp*_ASAP7*`` fractional drives (``NAND2x1p5``, ``INVxp33``) small drives, barred by the kit
``SDF*``                          scan flops                                     they enter only through the scan swap after the floorplan
``ICG*``                          clock gates                                    they enter only through the RTL's clock-gate wrapper
``DFFHQx4_*``, ``DFFASRHQN*``     flops without a scan counterpart               every register then maps to ``DFFHQN``, which the swap turns into ``SDFH``
================================= ============================================== ==========================================================================

Wire RC table
-------------

``flow/lib/wire_rc.tcl`` prices the wires of every estimate, and synthesis
reads it as well. M1, the vias and the layers above M7 keep the values of
``setRC.tcl`` in the kit. The per-layer values of M2 to M7 price the
global-route estimate, and one value for signal wires and one for clock wires
price the placement estimate, which has no layers. The file gives them in
kohm and fF per um.

``make fit-rc LEVEL=NAME RC_RUN="..."`` writes the table from a routed level
(``build/NAME/route.odb``). It first runs ``scripts/correlate_slack.tcl`` with
``CORRELATION_BASIS`` set, which extracts the routed design and then estimates
it once for each layer and cut, with a unit value there and none elsewhere.
Each such estimate gives a net's global-route length on that layer or its via
count on that cut. ``scripts/fit_rc.py`` then fits by least squares, dropping
any term that comes out negative.

- The capacitance of each net is fitted to its global-route lengths and via
  counts. The estimate carries no via capacitance, so each cut's share is
  spread over the two layers that it joins.
- The resistance is fitted to the global-route lengths, with the via
  resistances of the kit, which the estimate does carry.
- The placement values are fitted to the detailed routes, with the vias of
  each kind spread over that kind's wire length.

A layer without wires in the run keeps the kit values, and ``RC_RUN`` goes
into the header. Rebuild the level on the new table, then fit once more on
the layout that the table produced. The table of run p05, fitted to a layout
built on the older table, changed the routes of the rebuilt partition and cost
42 ps of final setup slack. The table in the library comes from run p06,
fitted on the partition routed at commit 9a2665c on the first global-route
fit, for M2 to M6. The partition routes no M7, so M7 is fitted the same way
to the top routed in run p23 and written alone, with ``make fit-rc
LEVEL=mrg_top RC_LAYERS=M7``, which keeps the other lines of the table.

=== ================================================== ===================================================
Run Fitted to                                          Routed estimate against extraction, 90th percentile
=== ================================================== ===================================================
p03 detailed routes of the partition, M2 to M6         39.0 ps
p05 global routes of the layout built on the p03 table 13.0 ps, with final setup slack 42 ps lower
p06 global routes of the layout built on the p05 table 16.0 ps
p23 global routes of the top, M7 alone                 10.9 ps on the top, 16.9 ps on the partition
=== ================================================== ===================================================

A fourth fit on the p06 layout moved the layer values by up to 6%, which is
the spread from one layout to the next, so the table was left as it is. On
the top neither a fit on its own routes (run p12) nor estimates priced by the
extraction rules (run p13) came within 25 ps, and neither was taken into the
flow. The top's correlation was met later with the partition's table, at
13.9 ps in run p16 and 11.7 ps in run p18, and at 10.9 ps in run p23 with
M7 fitted to the top.

Stage margins
-------------

The requirements (item 11) give placement, the clock tree and global routing
each a written setup margin. A stage's worst setup slack at SS must lie within
its margin of the extracted slack after routing. Each level sets the margins
in its ``setup.tcl``, and both levels use the same values.

============ ====================== ====== ====================================================================================================
Stage        Variable               Margin Derivation
============ ====================== ====== ====================================================================================================
Placement    ``place_setup_margin`` 47 ps  5% of the 943 ps period, because placement has neither the tree's skew nor the detours of the routes
Clock tree   ``cts_setup_margin``   35 ps  the tree adds its real skew, while the wires are still estimated from the placement
Global route ``grt_setup_margin``   25 ps  the 25 ps that the slack correlation of the requirements allows
============ ====================== ====== ====================================================================================================

``make stage-margins`` takes the last ``TIMING`` line of each stage log at the
slow corner and the extracted worst setup slack from ``finish.log``, or from
``route.log`` where the level is not finished. It fails when a stage lies
further from the extracted slack than its margin, in either direction. It
compares the worst slack rather than WNS, because WNS reads 0 whenever timing
is met. ``make correlate-slack`` holds the global-route estimate within 25 ps
of extraction at the 90th percentile of the 500 worst setup endpoints.

At release 1.1 (run p18), placement, the clock tree and global routing lie
23.0, -19.7 and -7.4 ps from the extracted slack in the partition, and 29.0,
-8.1 and -12.0 ps in the top. A long port path that the placement estimate
prices above its routed delay can set a stage's worst slack on its own, as
partition 3's scan outputs did on the top before they moved to the east edge
(run p17). The route and finishing stages read the constraints again once the
routes are extracted, so that the port budgets count from the extracted clock
arrivals, as sign-off's do. The
repair margins inside the stages are separate from these. The clock tree
stage repairs setup with 10 ps and hold with 5 ps to spare, global routing
both with 5 ps, and the route stage with ``route_setup_margin`` and
``route_hold_margin`` where the level asks for that repair.
``place_setup_target`` only prints a warning in the placement log.

A level's four files
--------------------

``setup.tcl``
    Settings only. Every stage sources it after the kit lists, and so do
    synthesis and equivalence. ``make stage-margins`` reads it as text, so
    keep each margin on a plain ``set NAME VALUE`` line.

``floorplan.tcl``
    Runs in the floorplan stage on the synthesized netlist. It must make the
    die, rows and tracks, place and fix the macros inside the core, on the
    manufacturing grid and in an orientation of ``macro_orients``, place the
    ports, insert taps and build the power grid, because the stage then checks
    macros and supplies. A level with bumps of its own also writes
    ``build/LEVEL/bumps.toml`` for the drop estimate of the finishing stage.

``clock.tcl``
    Runs in the clock tree stage on the placed design and must build the
    tree. The stage then reads the constraints again with propagated clocks
    and repairs. The partition's file builds the tree builder's tree on LVT
    buffers and gates and hangs each SRAM on the root by a branch of its own.
    The top's file lets the tree builder build the tree of its own registers,
    feeds the four partition pins over a buffered H and the delay-line SRAMs
    over a buffered trunk from the port, and puts buffers in front of the
    register tree's root until the registers stand 20 ps ahead of the
    partitions' registers at FF.

``eco.tcl``
    Runs in the finishing stage on the routed design, before fill. It must
    leave every net routed and end on the main mode's constraints. The
    partition's file pads hold in scan shift, and the top's repairs slew on the
    extracted routes with 40% of each limit in hand and then repairs the input
    hold that the slew repair took. Repairs that a stage can make belong in
    that stage, not here.

The library calls no proc of a level. Your files can call its procs
``stage_fail``, ``stage_note``, ``design_block``, ``master_area`` and
``scan_swap_growth``, ``feeding_registers``, ``repair_hold`` and
``repair_input_hold``, and ``clock_pin_arrival`` in the clock tree stage. The
library reads these names from a level.

============================================= ============================= ===============================================================
Name                                          Read by                       Meaning
============================================= ============================= ===============================================================
``main_mode``                                 every stage                   mode whose constraints the stages time (``func``)
``slow_corner``, ``fast_corner``              every stage, stage-margins    corners for setup and hold (SS and FF)
``level_macros``                              ``stage.tcl``, synthesis      masters of the macros and blocks that the level instantiates
``hardened_blocks``                           synthesis, equivalence        blocks read as black boxes
``macro_lef``, ``macro_liberty``              ``stage.tcl``, finish         views of a block of your own, added to the kit's macros
``macro_corner_liberty``                      ``stage.tcl``                 optional timing view of a block at each corner
``macro_gds``                                 finish                        optional layout of a block for the GDS merge
``macro_orients``                             ``stage.tcl``                 orientations that a macro may take
``top_signal_layer``                          ``tech.tcl``, global route    highest signal layer
``top_supply_layer``                          ``tech.tcl``, check-floorplan highest supply layer, required but not applied
``clock_layers``                              ``tech.tcl``                  optional layer range of the clock trunks, the nets at the sinks keep the signal layers
``tap_master``                                place, finish                 tap cell, left out of the written netlists
``place_density``                             place                         density of global placement
``place_setup_target``                        place                         setup slack below which placement warns
``place_setup_uncertainty``                   place                         optional setup uncertainty before the tree, in ps
``place_repair_setup``                        place                         optional setup repair after placement and legalization
``buffer_output_ports``                       place                         optional output port buffers that repair keeps
``scan_flop_pattern``                         ``scan.tcl``                  flops that the swap replaces
``scan_twin_format``, ``scan_twin_pattern``   ``scan.tcl``                  their scan counterparts
``scan_exclude_pattern``                      ``scan.tcl``                  instances kept off the chains, empty for none
``scan_enable_port``                          ``scan.tcl``, place, cts, grt scan enable port, whose case analysis design repair lifts
``scan_in_port``, ``scan_out_port``           ``scan.tcl``, equivalence     chain ports, indexed by chain
``scan_chain_count``, ``scan_chain_limit``    ``scan.tcl``                  number of chains and most flops in one
``scan_enable_delay_buffers``                 cts                           optional count of delay buffers behind the enable's port buffer
``scan_enable_delay_cell``                    cts                           their cell
``grt_layer_adjustment``                      global route                  optional share held back, one for all layers (0.25) or layer and share pairs
``hold_cells``                                cts, grt, route               optional hold cells, barred elsewhere, that hold repair alone may use
``slow_input_ports``                          cts                           optional inputs whose port buffers are slowed ahead of hold repair
``slow_input_buffer``, ``slow_input_reach``   cts                           the slower cell, and the longest net in um that it may drive
``grt_repair_hold``                           global route                  optional, 0 skips the hold repair of its own on the global routes (the setup repair there still mends hold)
``route_repair_setup``, ``route_repair_hold`` route                         optional repair on the extracted routes (off)
``route_setup_margin``, ``route_hold_margin`` route                         margins of that repair
``input_hold_allowance``, ``reset_port``      route                         optional allowance in ps by which hold from the inputs is repaired beyond the margin, the input left out, with ``clock_port``
``scan_input_hold_allowance``                 route                         optional allowance in ps for the scan inputs instead
``utilization_over_rows``                     ``stage.tcl``                 optional utilization over the rows, not the core
``supply_voltage``, ``bump_size``             finish                        drop estimate, where ``bumps.toml`` exists
``block_power``                               finish                        power of each hardened block in the drop estimate
``place_setup_margin`` and the others         stage-margins                 written setup margins of the three stages
``abstract_corners``                          abstract                      named in an error message only
============================================= ============================= ===============================================================

``make check-flow-library`` keeps the library free of any level. It collects
the level names, and every value in a level's ``setup.tcl`` that is shaped
like an identifier with an underscore and is five characters or longer (a
macro master, a cell, a port, or a variable named as a value). It fails,
giving file and line, where any of them appears in the Makefile,
``flow/*.mk``, ``flow/lib``, ``flow/stages`` or ``tools/``. The library must
therefore reach the cells, ports and macros of a level through the names
above. ``make script-tests`` shows the check failing on a planted level name.

Make targets
------------

Run the stages in this order. Each target makes the stages before it where
needed, and the stage reports go to ``build/LEVEL/reports``. Build the
partition to ``finish`` and write its abstract with ``ABSTRACT_STAGE=final``
before the top, which reads the partition from
``build/mrg_partition/abstract``. ``make handoff`` builds both levels in
that order and collects their views.

============= ======================================================= ===========================================================================
Target        Work                                                    Written into ``build/LEVEL``
============= ======================================================= ===========================================================================
``synth``     synthesis at SS for the functional clock                ``synth.v``, ``synth.log``, ``synth_*.txt``
``floorplan`` floorplan, ports, taps and grid of the level, scan swap ``floorplan.odb``, ``.def``, ``.log``, the top's ``bumps.toml``
``place``     timing-driven placement, chains, port buffers, repair   ``place.odb``, ``.def``, ``.v``, ``.log``, ``scan_chains.txt``
``cts``       clock tree of the level, setup and hold repair          ``cts.odb``, ``.def``, ``.log``
``grt``       global routing, repair on the routed estimate, antennas ``grt.odb``, ``.def``, ``.guide``, ``global_route.log``
``route``     detailed routing, timing on extraction                  ``route.odb``, ``.def``, ``.log``
``finish``    ECO of the level, fill, extraction at SS and FF, GDS    ``final.odb``, ``.def``, ``.v``, ``.spef``, ``.merge``, ``.gds``
``abstract``  LEF and timing views of ``ABSTRACT_STAGE`` (``place``)  ``abstract/LEVEL.lef``, ``abstract/LEVEL_ss.lib``, ``_tt.lib``, ``_ff.lib``
============= ======================================================= ===========================================================================

Of the checks, ``equiv``, ``timing``, ``early``, ``check-floorplan`` and
``clock-report`` make the stages that they need. The others take what the
stages left and fail when it is missing. Paths are in ``build/LEVEL`` unless
given in full.

====================== =============================================== =========================================================
Target                 Check                                           Output
====================== =============================================== =========================================================
``check-flow-library`` library free of level names and values          nothing
``equiv``              ``synth.v`` and ``place.v`` equal to the RTL    ``reference.v``, ``equiv/``, ``equiv_*.pass``
``timing``             ``synth.v`` at SS in both modes                 ``synth_timing_MODE.log``
``early``              early checks of sign-off                        ``build/signoff/LEVEL.early``
``check-floorplan``    placed level against floorplan and scan targets ``check_floorplan.log``
``scan-shift``         shift through every chain in the simulator      ``scan_shift/``
``measure``            outline, utilization, cells and SLVT share      ``measure.json``
``clock-report``       insertion delay, skew and SRAM lead             ``clock_report.log``
``clock-measure``      tree, insertion, repair cells and input hold    ``clock_measure.txt``, ``clock_measure.log``
``sram-hold``          hold at the SRAM inputs of the final layout     ``sram_hold.log``
``correlate-slack``    estimated against extracted slack               ``correlate_slack.log``
``stage-margins``      each stage within its margin                    nothing
``fit-rc``             a new RC table                                  ``rc_basis/``, ``rc_basis.log``, ``flow/lib/wire_rc.tcl``
====================== =============================================== =========================================================

``make flat-timing`` times the top with every partition copy at SS and FF in
both modes, with its logs in ``build/mrg_top``. ``make signoff`` rebuilds both
levels to GDS and runs the sign-off command and the project's own checks on
each. It runs every step even after one fails, prints one line a step with
its log in ``build/signoff_steps``, and fails when any step failed. ``make handoff`` collects the views of every level in
``build/handoff``.
