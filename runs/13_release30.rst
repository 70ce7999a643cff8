Release 3.0: the derivative with a 24-entry validation queue
============================================================

``margao_vp_q24`` is release 1.2's function at ``VQ_DEPTH`` = 24 and 800 MHz, a new implementation on its own
162.000 x 108.000 um outline (doc/plan.rst, section *Derivative with a 24-entry validation queue*). Runs 21 and 22
built it in the working build folder; run 23 is release 3.0's ``make signoff`` of all five configurations from a
fresh clone, and run 24 a second build of the derivative beside it.

Run 21: first build, judged at global route
-------------------------------------------

Run 21 built the derivative from synthesis to routing on the files of commit 7acf64f without the routing slew
margin (``route_slew_margin_pct``) and at eight threads.

Synthesis (``build/q24/src/build/flow/reports/1_synth_units.txt`` beside release 1.2's in the working build):
39,651 cells and 6,564 flops, 5,465.8 um\ :sup:`2` before placement removes the synthesis buffers; the queue
18,242 cells against 23,633 at depth 32. doc/plan.rst, section *Synthesis*, gives every unit. The depth check
before the floorplan read::

    check_depth: netlist 24 entries, RTL default 24 (rtl/margao_vp.sv), settings 24
    check_depth: PASS

and ``make q24-depth-check`` on release 1.2's 32-deep netlist::

    check_depth: netlist 32 entries, RTL default 24 (rtl/margao_vp.sv), settings 24
    check_depth: FAIL, the queue depths differ

Floorplan: 5,108.0 um\ :sup:`2` of cells and 3,745.3 um\ :sup:`2` in 14 macros on the 162.000 x 108.000 um
outline (core 159.840 x 105.840 um), 6.102 um channels between pin edges, 401 pins placed, and the floorplan's own
drop analysis on an area spread of 50 mW (21 mW in macros) 10.0 mV (1.58%) on VDD and 10.8 mV (1.71%) on VSS.
``scripts/check_utilization_slvt.py`` reads 52.87% at floorplan (target 52 +- 2). The placement log gives 7 x 3
spare groups on tiles of 22.83 x 23.74 um, 21 groups, and 16 chains (15 on ``clk`` of 432 or 433 flops, 80 flops
on ``cfg_clk``).

Timing by stage, the flow's own estimates at SS:

================== ============ =========== ================================================
Stage              Setup WNS    Hold WNS    Worst setup endpoint
================== ============ =========== ================================================
Placement          -6.0 ps      +21.6 ps    ``u_t2_meta.u_macro/wmask_in[15]``
Clock tree         +0.1 ps      +19.6 ps    ``u_hash.history[2]_reg/D``
Global route       +25.5 ps     +20.0 ps    ``u_regs.counter[1].full_q[0]_reg/D``
Detailed route     -11.0 ps     +9.5 ps     ``u_select.l3_value[44]_reg/D``
================== ============ =========== ================================================

Global route of the clock-tree database (``scripts/global_route_trial.tcl``, the routing stage's settings without
its repairs): no overflow on any layer; M2 48.3%, M3 42.0%, M4 29.7%, M5 9.7%, M6 10.3%, M7 0.7% of the
resources used. The congestion map (``scripts/congestion_map.py``) shows the seven channels and the row's
pockets within their tracks; the hottest squares (magenta) are single gcells at the channel mouths and in the
queue's east half:

.. image:: 13_congestion_q24_run21.png
   :alt: Global route congestion of run 21's clock-tree database

The calibrated drop analysis before detailed routing (``make q24-power``, ``make q24-drop-check``): sign-off's
power check on the clock-tree database simulated the workload and then stopped at extraction, since the
database is not routed; ``scripts/placed_power.tcl`` timed the database with that activity at TT on placement
wires (13.83 mW in the cells, no pin left without simulated activity), and the floorplan stage's analysis on the
database's placement, with 1.5 mW a macro added, read::

    drop_worst: Static drop at floorplan, 34.83 mW from build/power_q24/instances.tsv, 21.00 mW of it in macros, at 0.700 V
    drop_worst: VDD 9.0 mV, 1.29% (aim 2.3%), worst at wire2242 VDD on M1 (147.80, 105.03) um
    drop_worst: VSS 8.8 mV, 1.26% (aim 2.3%), worst at clkbuf_macro_0 VSS on M1 (80.68, 105.30) um
    drop_worst: PASS, both rails within the aim of 2.3%

With no overflow and timing near its aims, detailed routing ran: 2,026 s, 0 routing violations, setup -11.0 ps
at one endpoint, hold +9.5 ps, and three pins over the slew limit on extracted parasitics (340, 336 and 322 ps
against 320 ps, on nets beside the macro row). The ECO stage's first round swapped one flavour, resized
``_51016_`` in place and added a wire buffer and a hold buffer; its reroute of the 8 changed nets left 44
violations, shorts against kept wires and the VSS M6 strap below the row, on the same nets after each of three
attempts, and the stage was stopped. The wire buffer, on a 36 um net along the bottom of the macro row, was
rerouted over the strap, and the resized cell's nets in a pocket below ``u_t3_meta``. The fix keeps those cells
out of the ECO: the repair at global route takes a slew margin of 35% (``route_slew_margin_pct``), which covers
the 33% by which detailed routing raised those nets over the 20% margin's target.

Run 22: the build with the routing slew margin
----------------------------------------------

Run 22 rebuilt every stage in the working build after the settings changed (still at eight threads). Stage
times, in seconds: synthesis 32, floorplan 76, scan 7, placement 151, mirror 14, clock tree 205, route 2,170,
ECO stage 105, final 58, GDS 7. Detailed routing left 0 violations, setup +24.4 ps and hold +11.4 ps, and the
ECO stage's first timing on extracted parasitics found setup +24.4 ps, hold +11.4 ps (over the 10 ps floor) and
no slew or capacitance violation, so it changed nothing.

``signoff run signoff/margao_vp_q24.toml --record`` on run 22's layout::

    SIGNOFF PASS margao_vp_q24: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures: 46,991 placed cells (34,742 cells without buffers and ties, against 80,000), 7,113.1 um\ :sup:`2` of
cells, 64.72% utilization after routing, 366,451 um of wire, setup +24.4 ps (from ``u_reset_sync.stage2_reg`` to
``u_regs.counter[1].full_q[0]_reg``), hold +11.4 ps at FF, 35.34 mW at the peak workload (21.23 mW in the
macros), drop 1.22% (8.54 mV at ``wire2242``) on VDD and 1.19% (8.30 mV at ``clkbuf_macro_0``) on VSS, 0 routing
and drc violations, lines and branches 100%, mutants 30 of 30 and 20 of 20. ``--record`` wrote its 18 figures to
runs/signoff.csv. The calibrated analysis before routing (run 21) read 5.4% and 6.0% above sign-off's drop, at
the same worst instances. The own checks on run 22's netlist: ``scripts/check_scan.py`` PASS (16 chains, 6,564
flops, every pattern out after exactly its chain's length) and ``scripts/check_xprop.py`` PASS (no unknown
control output after the resets in the staggered and joint orders).

A second placement of run 22's floorplan in a scratch copy, at the same eight threads, gave a different
``3_5_place.odb`` (the floorplan databases were equal byte for byte), so the derivative takes the releases' four
threads from commit bd85174 on; run 22 is not repeatable byte for byte. Run 21's clock-tree database, also
at eight threads, proved equal to run 23's (below), so the thread count is not shown to be the cause.

Run 23: release 3.0, all five configurations from a fresh clone
---------------------------------------------------------------

Run 23 is ``make -j3 signoff`` in a fresh clone of commit bd85174 with an empty build folder. Make's three jobs
ran the derivative's flow and the speed grade's beside the release chain, each stage at its fixed thread count
(four, eight in detailed routing), so three detailed routes overlapped and each took longer than alone; the
overlap changes run time only. Run 23 started at 01:00 and ended at 03:56, 10,542 s in all: 7,409 s of building
and 3,133 s of sign-off steps.

Stage times, in seconds:

==================== ============================================================================================
Build                Stages
==================== ============================================================================================
Release 1.0          synthesis 49, floorplan 93, scan 11, placement 171, mirror 27, clock tree 396, route 3,144,
                     ECO 211, final 74
Release 1.1          patch 98, placement 72, spares 43, route 1,399, repair 433, final 80
Release 1.2          extraction 37, patch 92, reference 95, timing 96, route 663, final 87
Speed grade          synthesis 49, floorplan 97, scan 9, placement 239, mirror 26, clock tree 727, route 4,288,
                     ECO stage 1,176, final 62
Derivative           synthesis 43, floorplan 80, scan 9, placement 143, mirror 25, clock tree 313, route 2,768,
                     ECO stage 121, final 65
==================== ============================================================================================

Make's digest checks held each release to its release run, the speed grade's final database and netlist equal
run 19's, and the derivative's equal run 24's, byte for byte:

========================================= =========== ===========================================
File                                      SHA-256     Equal to
========================================= =========== ===========================================
build/flow/6_final.odb (1.0)              77b08d53... run 9 (make's check)
build/flow/8_final.odb (1.1)              6503990f... run 10 (make's check)
build/flow/10_final.odb (1.2)             a774c517... run 11 (make's check)
build/flow/10_final.gds (1.2)             5fade44d... run 11 (make's check)
build/grade900/src/build/flow/6_final.odb 6faaf3b8... run 19 (compared after the run)
build/grade900/src/build/flow/6_final.v   f222be3a... run 19 (compared after the run)
build/q24/src/build/flow/6_final.odb      e179076a... run 24 (compared after the run)
build/q24/src/build/flow/6_final.v        3f628237... runs 22 and 24 (compared after the run)
build/q24/src/build/flow/6_final.gds      7c968a09... runs 22 and 24 (compared after the run)
========================================= =========== ===========================================

The derivative's ECO stage found setup +24.4 ps, hold +11.4 ps and no slew or capacitance violation on its
first extraction and kept the routed database. Its placement database equals the scratch placement of run 22's
floorplan, and its clock-tree database run 21's, byte for byte; its netlist and GDS equal run 22's.

Run 24 rebuilt the derivative from bd85174's settings at four threads in the working build (``make q24-finish``,
at the lowest scheduling priority beside run 23). Its placement, clock-tree and final databases, netlist and GDS
equal run 23's byte for byte (final database ``e179076a...``), so the derivative's flow repeats at four threads.

Sign-off
--------

The end of ``make signoff``::

    SIGNOFF PASS margao_vp: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS margao_vp_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS margao_vp_metal: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS margao_vp_900: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS margao_vp_q24: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

    step                     result   seconds
    signoff                  PASS     461
    check_scan               PASS     124
    check_xprop              PASS     29
    check_floorplan          PASS     13
    check_utilization_slvt   PASS     5
    signoff_eco              PASS     481
    check_scan_eco           PASS     110
    check_xprop_eco          PASS     26
    check_floorplan_eco      PASS     10
    check_utilization_slvt_eco PASS     3
    signoff_metal            PASS     580
    check_scan_metal         PASS     104
    check_xprop_metal        PASS     24
    check_floorplan_metal    PASS     10
    check_utilization_slvt_metal PASS     3
    signoff_900              PASS     479
    check_scan_900           PASS     119
    check_xprop_900          PASS     28
    check_floorplan_900      PASS     11
    check_utilization_slvt_900 PASS     2
    signoff_q24              PASS     390
    check_scan_q24           PASS     79
    check_xprop_q24          PASS     27
    check_floorplan_q24      PASS     12
    check_utilization_slvt_q24 PASS     3
    signoff: overall PASS

``record`` passed in every run against runs/signoff.csv, the derivative's against run 22's row. The derivative's
own checks: 16 chains and 6,564 flops shifted, no unknown control output after the resets, the floorplan check,
52.87% at floorplan and 64.72% after routing, SLVT 2.45% of 46,991 cells.

The derivative's release run, ``signoff run signoff/margao_vp_q24.toml --release`` in the same clone on run 23's
layout, ended::

    SIGNOFF PASS margao_vp_q24: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

with ``record`` 20 of 20 against runs/signoff.csv (run 22's figures) and the same figures as run 22: setup
+24.4 ps, hold +11.4 ps, 35.34 mW, drop 1.22% on VDD and 1.19% on VSS, 46,991 placed cells, 366,451 um of wire.
``lock`` is not applicable in a clone that stands alone; ``signoff lock`` in the working tree compares the
project with the lock.

Margins, drop, layout and hand-off
----------------------------------

``scripts/path_margins.py`` on the release run's timing inputs, beside release 1.2's run 19 (whose release 1.2
layout run 23 equals byte for byte), checked against sign-off's own worst slacks:

.. include:: 13_signoff_margins.rst

Every class keeps at least +32.6 ps of setup at SS in ``func`` (the L2 select and the paths out of the macros,
estimates through the macros' typical view); the worst path of all, +24.4 ps, runs from the core reset
synchronizer to a counter flop. Hold at FF is +11.4 ps at the worst, at a queue entry's tag flop, and the paths
into the macros keep +11.9 ps.

Sign-off's drop on the release run, drawn by ``scripts/ir_summary.py`` with the six bumps (white) and each rail's
worst node (red cross): 8.54 mV (1.22%) on VDD at ``wire2242`` (147.80, 105.03) um and 8.30 mV (1.19%) on VSS at
``clkbuf_macro_0`` (80.68, 105.30) um, the same instances as the calibrated analysis before routing:

.. image:: 13_drop_map_q24.png
   :alt: Static drop of both rails of the derivative at the peak workload

The routed layout, macros along the north edge:

.. image:: 13_routed_q24.jpg
   :alt: Routed layout of the derivative

The global route of run 23's clock-tree database (``make q24-closure``'s trial) gave the same figures and map as
run 21's above.

``make q24-handoff``'s views, written from run 23's database, each read back (the IR report, made first from the
release run, was made again from run 23's full sign-off, with the same figures)::

    readback: func_SS timed, worst setup slack 24.4 ps, worst hold slack 34.1 ps
    readback: func_FF timed, worst setup slack 387.3 ps, worst hold slack 11.4 ps
    readback: shift_SS timed, worst setup slack 516.4 ps, worst hold slack 34.1 ps
    readback: shift_FF timed, worst setup slack 881.6 ps, worst hold slack 11.4 ps
    readback: liberty_SS 401 ports, every one with arcs (272 hold, 274 setup, 126 {Reg Clk to Q}, 2 {min clock tree path}, 2 {max clock tree path})
    readback: liberty_FF 401 ports, every one with arcs (272 hold, 274 setup, 126 {Reg Clk to Q}, 2 {min clock tree path}, 2 {max clock tree path})
    readback: lef margao_vp 162.0 by 108.0 um, 401 signal pins and VDD, VSS
    readback: gds PASS the bounding box equals the LEF's outline
    handoff: the netlist, LEF and both Liberty models have the same 401 ports
    scan_chains: 16 chains, 6564 flops, lengths, clocks and parities agree with check_scan.py
    spare_table: 21 groups, 231 cells written to build/handoff_q24/spares.tsv
