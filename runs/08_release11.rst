Release 1.1: table disables by ECO, and spare cells
===================================================

Release 1.1 changes the function a little and keeps release 1.0's layout. ``CTRL`` gains ``TABLE_DIS`` and ``ID``
reads 0x4D560002. The RTL and test changes are ``eco/release11.patch``, applied by make to a copy of the sources
in ``build/release11/src`` and synthesized there by the flow's own script. The layout is release 1.0's final
database (``build/flow/6_final.odb``, held to run 9's digest 77b08d53...) with a functional patch, 28 spare
groups, incremental routing and a repair, in the stages ``7_1_patch`` to ``8_final``.

Patch
-----

``flow/eco_patch.py`` finds its points by query on the 1.0 netlist. Registers are found by name. The tag
compares and the free flags of allocation are found by their function: the netlist is simulated 2,048 patterns
at a time from its flops, ports and macro outputs, with tags biased to match their slot and sparse head
selects, and a net is taken where its patterns equal the function that the RTL gives it. Each compare is held at
a miss by a net inside it whose constant value forces every copy of the compare's result to its miss value, and
each free flag and each write register's next state by a net or one gate input of its own cone. Among the nets
that qualify, the one with the most setup slack on the routing SPEF of release 1.0 is taken. The select cone of
release 1.0 is kept. Before it writes the database, the stage simulates the patched netlist against the 1.1
synthesis at every flop, macro input and clock gate enable (10,107 points, two draws), and stops on any
difference.

The patch adds 87 cells: 8 scan flops (``u_regs.table_disable[3:0]``, ``u_select.l2_table_disable[3:0]``),
the register decode, next state and read-back (40 cells), 17 compare gates with 2 inverters, 4 free-flag gates and 16
write gates (4 of them at the D pin of ``c2_write_confidence``, whose next-state net feeds other logic too). Register inputs are
tapped on the buffered copy of each register's output with the most slack. The new flops are stitched into
chains of ``clk`` directly ahead of a kept flop and hang on the nearest leaf of the core clock tree.

Cells of the patch by master (``build/flow/reports/7_1_patch.txt`` lists each instance and every moved pin):

======================== =====
Master                   Cells
======================== =====
AND2x2_ASAP7_75t_SL      19
OR2x2_ASAP7_75t_SL       18
NOR2x1_ASAP7_75t_R       10
INVx1_ASAP7_75t_R        9
SDFHx4_ASAP7_75t_R       8
OR2x2_ASAP7_75t_R        7
INVx2_ASAP7_75t_R        4
AO22x1_ASAP7_75t_R       4
NAND2x1_ASAP7_75t_R      3
AND2x2_ASAP7_75t_R       2
NOR3x1_ASAP7_75t_R       1
AND4x1_ASAP7_75t_R       1
AND3x1_ASAP7_75t_R       1
======================== =====

The points that the patch found, from its report::

    fill cells removed: 62160
    table 1 compare: 168 nets, 15 results, 1 points
    table 1 compare: net _13145_ held at 0 when disabled, slack 170.1 ps
    table 2 compare: 180 nets, 13 results, 7 points
    table 2 compare: net _42257_ held at 1 when disabled, slack 558.1 ps
    table 2 compare: net net12095 held at 0 when disabled, slack 436.1 ps
    table 2 compare: net _30199_ held at 0 when disabled, slack 403.0 ps
    table 2 compare: net _14190_ held at 0 when disabled, slack 251.8 ps
    table 2 compare: net net1581 held at 1 when disabled, slack 160.4 ps
    table 2 compare: net net1585 held at 1 when disabled, slack 139.8 ps
    table 2 compare: net _13218_ held at 0 when disabled, slack 132.2 ps
    table 3 compare: 170 nets, 15 results, 7 points
    table 3 compare: net _14199_ held at 1 when disabled, slack 633.0 ps
    table 3 compare: net _14223_ held at 1 when disabled, slack 626.5 ps
    table 3 compare: net _30190_ held at 0 when disabled, slack 498.3 ps
    table 3 compare: net net1587 held at 1 when disabled, slack 317.1 ps
    table 3 compare: net net1593 held at 1 when disabled, slack 317.1 ps
    table 3 compare: net net1591 held at 1 when disabled, slack 309.2 ps
    table 3 compare: net _13013_ held at 0 when disabled, slack 96.6 ps
    table 4 compare: 174 nets, 15 results, 2 points
    table 4 compare: net _30205_ held at 0 when disabled, slack 423.5 ps
    table 4 compare: net _12931_ held at 0 when disabled, slack 332.5 ps
    table 1 free flag: net _17510_ (inverted), held at net _17492_, slack 519.8 ps
    table 2 free flag: net _17534_ (true), held at net _17517_, slack 540.6 ps
    table 3 free flag: net _17486_ (true), held at net _17474_, slack 329.6 ps
    table 4 free flag: net _30147_ (inverted), held at net _30145_, slack 321.9 ps
    u_update.c2_write_confidence[0]_reg: next state held at its pin
    table 1 writes: _64070_/A held at 1 for _08940_, slack 706.1 ps
    table 1 writes: _64067_/B held at 0 for _08937_, slack 362.3 ps
    table 1 writes: _50143_/A held at 1 for u_update.provider_update[0], slack 174.2 ps
    u_update.c2_write_confidence[1]_reg: next state held at its pin
    table 2 writes: _64069_/A held at 1 for _08939_, slack 706.7 ps
    table 2 writes: _64065_/A held at 0 for _08936_, slack 403.1 ps
    table 2 writes: _50135_/A held at 1 for u_update.provider_update[1], slack 368.8 ps
    u_update.c2_write_confidence[2]_reg: next state held at its pin
    table 3 writes: _64068_/A held at 1 for _08938_, slack 583.5 ps
    table 3 writes: _64063_/B held at 0 for _08935_, slack 332.4 ps
    table 3 writes: _50057_/A held at 1 for u_update.provider_update[2], slack 214.8 ps
    u_update.c2_write_confidence[3]_reg: next state held at its pin
    table 4 writes: _73605_/A held at 1 for _09317_, slack 584.0 ps
    table 4 writes: _73602_/A held at 1 for u_update.provider_update[3], slack 358.9 ps
    table 4 writes: _73607_/A held at 0 for _09318_, slack 333.7 ps
    seed 21: 10107 flop, macro and clock gate inputs equal the synthesis
    seed 22: 10107 flop, macro and clock gate inputs equal the synthesis
    cells added: 87
    kept cell pins moved: 101

Three trials decided the form of the patch:

============================================= ============================ ==========================================
Patch                                         Worst setup after routing    Cause and fix
============================================= ============================ ==========================================
Gates at each flag's source and at each       -118.6 ps,                   Two gates in series on the commit path,
write register's D pin, core reset tapped at  ``c2_meta_write[3]``;        and 5 loads on the root of the reset tree.
the reset flop                                -31.5 ps at ``u_t2_meta``    Points by slack; reset tapped on a leaf
                                              ``wen_in``                   (+942 ps).
Points by slack on placement estimates        -77.9 ps,                    The write register's last gate holds the
                                              ``c2_meta_write[3]``         path; its reset input has +334 ps. Points
                                                                           on single gate inputs, slack from SPEF.
Points by slack on the routing SPEF, gate     -7.6 ps, mended by the       --
inputs allowed                                repair
============================================= ============================ ==========================================

Placed before routing, on placement estimates, the patched database gives L2 +61.3 ps at
``u_select.l3_value[52]_reg/D`` and W2 +51.0 ps at ``u_vq.w2_candidate1_reg/D``, the same figures as release
1.0's database on the same estimates: no patch gate is on either worst path.

Routing and repair
------------------

Placement locks every kept cell and legalizes only the new ones. Routing takes the wires and guides off the nets
whose pins changed and routes them with a plain ``global_route`` and ``detailed_route``. The incremental session
of the global router (``-start_incremental``/``-end_incremental``) routed nothing in a session read from disk: the
patch's nets came out of detailed routing with neither guides nor wires, and the router reported no violation.
The stage therefore fails on any net without a wire. Pins without access points (DRT-1231) on two untouched
flops beside trimmed grid vias cost one rerun of the detailed router in each routing stage.

The repair replaces release 1.0's flavour-swap-only ECO. Release 1.0's ``repair_design`` stopped with RSZ-0074:
with the router's incremental session open, which a cell swap needs, the resizer builds its trees from the
routes of routed nets and stopped on one that did not reach all its pins. The 1.1 repair runs in rounds of
separate sessions: one extracts and times the routed database, one reads it with that SPEF, strips the wires in
memory, repairs (flavour swaps first, then sizing where the cell fits in place, buffers and delay cells for setup,
hold and slew) and writes a list of edits, a fresh session applies the edits to the database as read from disk,
and the changed nets are routed again. No session that extracted writes or routes. In one round the reroute of
13 nets left 70 violations (27 shorts on M6 against kept wires), so every signal net that a violation names is
now routed again, three times at most.

The final repair needed one round: four flavour swaps took setup from -12.0 to +6.0 ps, and no cell or wire was
added. Before that, the strong flops were not yet in the patch: the 62 ps slew misses at the loads of the
SDFHx1 disable flops, and a 5% slew margin, each made the repair insert buffers, and each reroute left 45 to 70
violations that three reroutes of the violating nets did not clear.

ECO stage run times of run 10a (seconds)::

    7_1_patch 54
    7_2_place 42
    7_3_spares 26
    7_4_route 729
    7_5_repair 362
    8_final 60
    8_gds 12

Run 10a: sign-off of the working build
--------------------------------------

Run 10a is the working build of commit d17a154. Its release 1.0 stages are run 9's, copied in and found up to
date by their content stamps; ``6_final.odb`` equals run 9's digest. ``signoff run signoff/margao_vp_eco.toml
--record``::

    PASS  frozen       7 of 7 items passed
    PASS  goals        9 of 9 items passed, 0 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS margao_vp_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

======================================= ==================== ====================
Figure                                  Release 1.0 (run 9)  Release 1.1 (run 10a)
======================================= ==================== ====================
Setup, func SS                          +5.9 ps              +6.0 ps
Setup, shift SS                         +478 ps              +473 ps
Hold, FF                                +7.6 ps              +7.6 ps
L2 select, setup SS (est.)              +15.5 ps             +15.7 ps
W2 pick, setup SS                       +5.9 ps              +6.0 ps
Clock-gate enables, setup SS            +11.9 ps             +9.0 ps
Placed cells                            54,509               54,904
SLVT share                              1.52%                1.59%
Utilization after routing               64.41%               64.64%
Power at the peak workload              36.65 mW             36.72 mW
IR drop, VDD and VSS (est.)             2.20%, 2.17%         2.20%, 2.17%
Clock skew, latency                     49 ps, 354 ps        50 ps, 354 ps
======================================= ==================== ====================

The ``frozen`` figures: 395 cells added (87 patch, 308 spare), 0 removed, 4 resized (flavour swaps), 0 moved,
421 nets rerouted. ``equiv`` proved the final netlist against the 1.1 synthesis and ``rtl`` against the 1.1 RTL.
gatesim ran the 12 bench runs, ``disables`` among them, on the synthesized and the final netlist (24 of 24).
The margins by path class are in `08_margins.rst`_ (``make margins``). The own checks on run 10a: scan shift
PASS (16 chains, 7,971 flops, the 8 stitched flops found ahead of their kept flops, 28 spare flops on no chain),
four-state reset simulation PASS, floorplan PASS, utilization and SLVT PASS (1.59% of 54,904 cells).
``make handoff`` built every view of 1.1 and read each back: plain OpenSTA gave setup +6.0 ps and hold +7.6 ps,
sign-off's figures; the spare table lists 28 groups and 308 cells.

.. _08_margins.rst: 08_margins.rst

Checks on the way
-----------------

- ``scripts/check_floorplan.py`` failed on run 10a's database: "28 scan flops are on no chain, first
  spare_3_6_flop0". The spare flops' SE and SI are tied low by design, so the check now leaves them out; the scan
  check and the chain table instead fail if a spare flop is on a chain.
- The first attempt at the final stage stopped in the grid-via trim ("via via1_2_120_18_1_3_36_36_cols2 could
  not be created"): release 1.0's trim had already made that via. ``flow/scripts/eco_trim_grid_vias.py`` uses it
  again and leaves release 1.0's script as it is.

DRC windows
-----------

Sign-off's drc draws windows of 10 um. The 32 draws of release 1.0 (the default and seeds 2, 3, 4, 5, 9, 16, 17,
20, 21, 24, 25, 32, 33, 36, 40, 41, 45, 46, 47, 49, 50, 52, 55, 61, 66, 72, 94, 100, 120, 127 and 134) were run
again, each with its own ``--out``, on run 10a's GDS (sha256 aadbf616...). Every draw passed with 0 judged
markers. ``scripts/drc_windows.py`` (``make drc-windows``) checked that each read that GDS::

    drc_windows: 395 added cells in 55 windows, 55 of them drawn
    drc_windows: 205 of 216 windows drawn at least once
    drc_windows: not drawn: (2,10) (3,10) (5,9) (5,10) (5,11) (7,10) (7,11) (8,11) (12,10) (15,9) (17,10)

Every window that holds a patch or spare cell was drawn. The 11 windows never drawn are release 1.0's, half or
wholly over the macro row, and hold no added cell.

Run 10
------

Run 10 is ``make signoff`` in a fresh clone of d17a154 with an empty build folder, started at 01:00. It rebuilt
release 1.0 from the tree's sources (its ``6_final.odb`` equals run 9's digest), then release 1.1. Every stage of
the ECO gave run 10a's database byte for byte (``7_1_patch`` to ``8_final``; ``8_final.gds`` sha256
aadbf616...), so run 10a's figures, margins, drc draws and hand-off above are run 10's.

``make signoff``::

    step                     result   seconds
    signoff                  PASS     578
    check_scan               PASS     72
    check_xprop              PASS     19
    check_floorplan          PASS     8
    check_utilization_slvt   PASS     3
    signoff_eco              PASS     364
    check_scan_eco           PASS     74
    check_xprop_eco          PASS     19
    check_floorplan_eco      PASS     9
    check_utilization_slvt_eco PASS     2
    signoff: overall PASS

    SIGNOFF PASS margao_vp: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS margao_vp_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

Both ``record`` checks passed, release 1.0's against run 9's figures and release 1.1's against run 10a's. The
whole run took 7,117 s (1 h 59 min) on a machine shared with the drc draws.

``signoff run signoff/margao_vp_eco.toml --release`` on the same layout, with its own ``--out``::

    SIGNOFF PASS margao_vp_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

The lock has nothing to compare in a clone that stands alone; ``signoff run --only lock`` passes in the working
tree with the copied limits.
