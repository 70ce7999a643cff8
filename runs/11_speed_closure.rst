Speed grade at 900 MHz: closure
===============================

This record covers the closure of ``margao_vp_900`` from run 13's baseline, in which release 1.2's RTL routed at
900 MHz missed setup by 8.6 ps on the commit update, had one net over the slew limit, and dropped 2.51% on VDD
and 2.42% on VSS. Run 14 measured the RTL patch through the clock tree. Run 15 added a reworked M7 grid with via
stacks and was stopped in detailed routing once the stacks were found to break the deck. Run 16 rebuilt the
release chain from a fresh clone after the shared scripts changed. Run 17 is the speed grade built from commit
ed9bb3c's tree with ``make grade900-finish``, and its full sign-off.

RTL patch
---------

``grade900/rtl.patch`` changes two files under ``rtl/``. ``vp_vq`` registers ``head_provider`` and
``head_useful`` from the next head's entry with the ``alloc_next_head`` bypass, so that the training decision
(``provider_table``, ``later``, ``free``, ``target``) starts at flops. ``margao_vp`` registers each writeback value
once for every group of eight queue entries. Synthesis at 1,111 ps gave 46,840 cells and 8,363 flops (release
1.2: 45,712 and 7,972), and the floorplan's utilization rose from 51.84% to 52.59%.

=================================================== ============================================================
Check                                               Result
=================================================== ============================================================
Locked bench at 1.111 ns, depth 32 (sign-off)       16 of 16, figures 1000, 2000, 1000, 4, 3
Locked bench at 1.111 ns, depth 24                  12 of 12
Coverage and mutants on the speed grade's RTL       3 of 3 and 2 of 2 (lines 447 of 447, branches 194 of 194,
                                                    mutants 30 of 30 and 20 of 20)
Hazard checker, depth 32 (``grade900-hazards``)     allocation into the next head 1,544, head kept 24,336,
                                                    back-to-back training of one entry 1,169, ``TABLE_DIS``
                                                    write before a training commit 13; no clear met an entry
Hazard checker, depth 24                            1,551, 24,555, 1,122, 13; no clear met an entry
Formal miter of ``vp_vq`` (``grade900-formal``)     proved by 1-induction at depths 32 (1,439 s) and 24 (664 s)
=================================================== ============================================================

Each check was shown failing once. The late-disable fault (the disables taken a cycle late in ``vp_update``)
fails the hazard run and the locked disables run alone::

    MISMATCH clk cycle 33694 (disables_traffic_commits_read_back) port pred_valid expected 0 actual 1
    BENCH FAIL

A clear raised at commit fires the checker's assertion in 10 of the 12 runs, a count forced to zero fails its
line, and the miter with the ``alloc_next_head`` bypass of ``head_provider`` removed fails at cycle 2. The
sign-off description of the speed grade named release 1.2's copy of the RTL until this patch, so sign-off's
bench, coverage and mutants had run release 1.2's RTL. ``scripts/design_copy.py`` now names the copy's own RTL
and fails on a copy that drops a file or adds one outside ``rtl/``.

Run 14: the patch through the clock tree
----------------------------------------

Run 14 built the patched RTL with the run 13 flow in a scratch copy. Placement came out worse than run 13's
(WNS -33.9 ps against -8.5 ps with ideal clocks), but after the clock tree the repaired figures matched: WNS
-1.3 ps, hold +19.9 ps, SLVT 3.1%, 54,542 cells. The repairs stop at 0 ps, so the margin table after the tree
tells little, except for two classes that came out well clear: the W2 pick at +22.4 ps (run 13: +0.8) and the
writeback inputs at +89.9 ps (+54.0). The clock-gate enables fell from +22.3 to +2.0 ps.

The placer put the writeback copies a median of 47 to 60 um from their pins (at most 105 um), beside the entries
that they feed, not within the plan's 30 um. Each pin now drives four registers near its entries, and the
writeback input class gained margin, so no placement rule was added. Run 14 was stopped in detailed routing,
once run 15 had reached the same stage with the clock and grid changes.

Run 15: a reworked grid
-----------------------

Run 15 added the BUFx12f macro clock buffers and an M7 rework: VSS and VDD strap pairs over the middle of each
macro and at both sides of each channel, with via stacks of the flow's own via definitions from those straps to
the top six rails of each channel. On copies of run 13's routed layout with the grid rebuilt, sign-off's ``ir``
read 1.576% on VDD and 1.495% on VSS. The stacks had not been through the deck. The flow's KLayout deck on run
15's floorplan GDS found 508 markers in nine rules that sign-off judges, none of which run 13's floorplan has:

============ ======= ============ =======
Rule         Markers Rule         Markers
============ ======= ============ =======
M5.W.3       302     V4.S.1-2-3   30
M5.AUX.3     56      V3.S.1       19
V1.S.1       34      V1.S.3       16
V2.S.1       34      V1.M2.EN.2   10
V3.M4.EN.2   7
============ ======= ============ =======

A 240 nm pad breaks M5.W.3 by itself, and the other markers lie where a stack meets an M5 strap and pdngen's own
vias at the same rail. Stacks with 216 nm pads, kept 64 nm from every supply shape, added no judged marker and
read 1.580% and 1.523%. Both readings were above the third attempt's (next section), which needs no new vias,
so run 15 was stopped in detailed routing and the grid stays as at 800 MHz.

Drop
----

Run 13's worst nodes were the macro clock buffers, whose current ran up to 2.7 um along M1 rails to the nearest
M5 strap. Sign-off's ``ir`` on copies of run 13's routed layout, at its 41.38 mW:

==================================================== ================== ==================
Attempt                                              VDD                VSS
==================================================== ================== ==================
Run 13 as routed                                     2.511%, 17.58 mV   2.424%, 16.97 mV
M7 rework with stacks (run 15's grid)                1.576%, 11.03 mV   1.495%, 10.46 mV
M7 rework with stacks kept to the deck               1.580%, 11.06 mV   1.523%, 10.66 mV
M7 pairs without stacks, buffers on the M5 straps    1.479%, 10.35 mV   1.492%, 10.45 mV
800 MHz grid, buffers on the M5 straps               1.449%, 10.14 mV   1.462%, 10.23 mV
==================================================== ================== ==================

The speed grade takes the last: each buffer is centred on the channel's M5 strap pair nearest its macro's pin
edge, and a second buffer on one pair takes the row below. Before any grid idea was judged, the floorplan's
analysis was made to read routed instance powers against sign-off's 0.7 V. On run 13's routed layout it read
18.20 mV on VDD and 17.56 mV on VSS at the same worst instances as sign-off's 17.58 and 16.97 mV (+3.5% on both
rails, correlation 0.9999 and 0.9997 over 58,313 instances). On run 17's final layout it reads 11.4 and 11.2 mV
against sign-off's 10.8 and 10.6 mV (+5.6% and +5.7%, ``make grade900-drop-check``, which fails above 10% and
failed once at a 5% tolerance). Sign-off's ``ir`` on run 17's final layout is given below.

Run 16: the release chain
-------------------------

``flow/floorplan.tcl``, ``flow/pdn.tcl``, ``flow/cts.tcl`` and ``flow/eco_repair.tcl`` changed by options that
the releases do not set, so run 16 rebuilt the release chain from a fresh clone of commit 817b24b with an empty
build folder (``make finish release11 release12``, 5,659 s). Release 1.0's ``6_final.odb`` equals run 9's,
1.1's ``8_final.odb`` run 10's, and 1.2's ``10_final.odb`` and GDS run 11's. The releases' floorplan stage was
also traced before and after the grid options: the same 2,029,051 tool commands and the same database, drop
report and bump file. Commit ed9bb3c then set ``flow/pdn.tcl`` back to release 1.2's and changed the strap rule
of ``flow/cts.tcl``, whose option the releases do not set either, so run 18 rebuilt the release chain again from
a fresh clone of ed9bb3c (5,263 s): all three releases' final files equal runs 9, 10 and 11 again. In the working
build, make then redid only the stages whose scripts had changed (release 1.0's floorplan and clock tree, release
1.1's repair) and each gave the same database, so no later stage ran. ``make handoff`` of release 1.2 after the
hand-off scripts took their options gave every file as before but the SPEF's date line.

Run 17
------

Run 17 is ``make grade900-finish`` in a work tree of commit f3a161e, whose tree is ed9bb3c's on main
(6247423e), with an empty build folder (4,314 s: placement 174 s, clock tree 501 s, routing 2,426 s, ECO
1,004 s). The 14 macro clock buffers took 11 strap pairs in rows 110.70 to 111.51 um.

===================================== =============== ============== ============= =============
Stage (flow's own timing at SS)       Setup WNS       Hold (FF)      Cells         SLVT
===================================== =============== ============== ============= =============
Clock tree                            -1.3 ps         +19.9 ps       54,499        3.1%
Global route, after repair            +24.7 ps        +20.0 ps       -             -
Detailed route, extracted             -41.7 ps        +11.3 ps       -             4.7%
ECO stage, one round                  +6.0 ps         +12.0 ps       55,940        4.8%
===================================== =============== ============== ============= =============

Global route had no overflow (28.67% of the resources). Detailed routing lost 66 ps on one path, from
``wb_copy[2].wb1_copy[16]_reg`` to ``u_vq.head_wrong_reg``: the copy drives 17 loads unbuffered (252 ps of slew),
and three AND gates of the mismatch reduction (two AND5x1 and an AND3x1) each drive 10 to 12.5 fF of routed wire,
142 to 171 ps apiece. The ECO stage's first round swapped 19 cells on that cone to SLVT, added two BUFx4f and one
hold buffer, and rerouted 6 nets; the second round's timing needed nothing more. It also connected the supplies of
the routing stage's repair cells, which that stage had left without them (12,685 pin connections in its edit
list). Global route of run 17's clock-tree database, guide use a gcell from none to full:

.. image:: 11_congestion_900.png
   :alt: Global-route congestion of run 17, hottest over the queue in the south-east

Sign-off
~~~~~~~~

``signoff run signoff/margao_vp_900.toml --record`` passed with 29 checks (7 minutes; antenna, rebuilt, levels,
faults and record not applicable, the figures recorded in runs/signoff.csv), and ``--release`` passed with 30::

    SIGNOFF PASS margao_vp_900: 30 passed; not applicable: antenna, rebuilt, levels, faults

======================================= ================= ======================== =========================
Figure                                  Limit or aim      Run 13, routed           Run 17, sign-off
======================================= ================= ======================== =========================
Setup at SS, ``func``                   0 (aim +10 ps)    -8.6 ps                  +9.9 ps
Hold at FF                              0 (aim +10 ps)    +12.9 ps                 +11.0 ps
Slew                                    Liberty limits    3 pins over              13 of 13 items pass
Drop, VDD                               2.4% (aim 2.3%)   2.51%, 17.6 mV           1.54%, 10.8 mV
Drop, VSS                               2.4% (aim 2.3%)   2.42%, 17.0 mV           1.51%, 10.6 mV
Power at the workload                   -                 41.38 mW (23.83 macros)  42.35 mW (23.83 macros)
SLVT                                    25%               5.1%                     4.8%
drc, lvs, equiv, rtl, gatesim, frozen   pass              not run                  pass
Clock skew, insertion                   -                 -                        46 ps, 360 ps at SS
======================================= ================= ======================== =========================

The worst VDD node is ``wire2079`` at (131.976, 110.97) um, in the row under a macro clock buffer, and the worst
VSS node is ``clkbuf_macro_6`` at (59.508, 111.78) um, 67 and 50 um from their nearest own bumps. At 1.25 times
the workload the drop would be 1.92%. The map is the hand-off's (``scripts/ir_summary.py``, scale from none to
16.8 mV):

.. image:: 11_drop_map.png
   :alt: Static drop of VDD and VSS at sign-off, bumps circled, worst nodes marked

The own checks passed on the final layout: scan shift through the 16 chains (8,363 flops), the four-state reset
simulation in both orders, the floorplan check and utilization and SLVT (52.59% at floorplan, SLVT 4.8% of
cells). ``make grade900-handoff`` read back every view: the netlist with its SPEF and each mode's SDC at SS and FF
(56,011 instances, 401 ports, setup +9.9 ps and hold +11.0 ps as at sign-off), both Liberty models with arcs on
all 401 ports, the LEF and the GDS. The LEF's 401 pin shapes equal release 1.2's hand-off LEF, and the pin order
file is the same.

Margins by path class
~~~~~~~~~~~~~~~~~~~~~

Worst setup slack at SS in ``func`` by class, at release 1.2's sign-off (800 MHz), on run 13's routed layout and
at run 17's sign-off (the full table with hold is ``11_signoff_margins.rst``, written by
``scripts/path_margins.py``):

============================================== ============== =============== ==============
Class                                          Release 1.2    Run 13          Run 17
============================================== ============== =============== ==============
Every path                                     +6.0           -8.6            +9.9
Queue, register to register                    +34.9          +10.1           +15.2
L2 select (est.)                               +17.0          +3.7            +16.3
W2 pick                                        +6.0           +6.6            +38.9
Writeback inputs                               +193.4         +45.6           +89.6
``bfl_*`` inputs                               +256.5         +113.5          +111.8
Prediction outputs                             +109.9         +56.1           +96.1
Clock-gate enables                             +6.9           +42.6           +9.9
Into the macros (est.)                         +90.5          +33.8           +47.9
Out of the macros (est.)                       +17.0          +3.7            +16.3
============================================== ============== =============== ==============

Every class reaches its aim of +10 ps but the clock-gate enables, at +9.9 ps, whose worst path runs from
``u_vq.tail[3]`` through the in-flight check of a writeback and its write decode to the result clock gate of entry
20 (ICG setup 90.7 ps). The commit class of run 13 is no longer among the worst paths. The L2 select and the paths
into the macros both gained, since the BUFx12f cut the macros' clock arrival while the copies and the read-ahead
took load off the queue. Hold is +11.0 ps at FF, at the ``bfl_*`` inputs, and every other class holds at least
+12.0 ps.

.. image:: 11_routed_900.jpg
   :alt: The speed grade routed, macros along the north edge

What was not run or not met
~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The clock-gate enables end at +9.9 ps, 0.1 ps under the aim. Enables from registered state, the plan's remedy,
  were not built.
- The writeback copies stand 47 to 60 um (median) from their pins, not within 30 um; the writeback inputs keep
  +89.6 ps at SS and +17.1 ps of hold at FF.
- The clock-path slew is not limited by the SDC, so no own check measures it; sign-off's clocks check read 59 ps.
- Runs 14 and 15 were stopped in detailed routing, so their routed figures do not exist.
- ``make signoff`` of all four configurations from a fresh clone was not part of these runs; run 19 (release 2.0,
  12_release20.rst) ran it later and rebuilt run 17's database byte for byte.
