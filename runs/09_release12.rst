Release 1.2: CTRL_BUSY in metal with the spare cells
====================================================

Release 1.2 adds ``ERR.CTRL_BUSY`` and reads ``ID`` = 0x4D560003. Its layout is release 1.1's final database
(``build/flow/8_final.odb``, held to run 10's digest 6503990f...) with pins moved onto spare cells and new wires,
and nothing else: no cell is added, removed, moved, resized or swapped, fill included. The RTL and test changes
are ``eco/release12.patch``, which make applies after ``eco/release11.patch`` to a copy in
``build/release12/src``, synthesized there by the flow's own script (45,712 cells, 7,972 flops). The stages are
``9_0_extract`` to ``10_final`` (doc/plan.rst, section *Release 1.2 by a metal-only ECO*).

Run 11a is the working build, run 11 a fresh clone of the release commit with an empty build folder.

Patch
-----

``flow/metal_patch.py`` simulates the 1.1 netlist 2,048 patterns at a time, with register accesses to ``ID``,
``CTRL``, ``ERR`` and ``STATUS`` in most patterns, and takes as a signal's carriers the nets whose patterns equal
it or its complement. The queue's emptiness is found by forcing a read of ``STATUS`` in a second simulation,
where the read data flops' next state is the queue count. Each signal is tapped on a carrier with at least 30 ps
of setup slack on the start's extraction, a buffered copy first, and none in the fan-in of the 32 allocation
clock-gate enables (206 nets):

================ ============================== =========== ======== =====================================
Signal           Tap                            Driver      Slack    Note
================ ============================== =========== ======== =====================================
L1 valid         ``_32144_``                    buffer      560.2    copy of ``lkp_valid_q``
L2 valid         ``_07660_`` (inverted)         register    984.8
L3 valid         ``_00551_`` (inverted)         register    68.7     the only carrier; it feeds the
                                                                     allocation enables (see below)
C1 valid         ``_00231_`` (inverted)         register    195.0
C2 training      ``_07734_`` (inverted)         register    843.6
Queue empty      ``_30821_`` (inverted)         buffer      787.1
CTRL write       ``eco_net_write_ctrl_n``       inverter    648.1    release 1.1's decode
ERR write        ``_30822_``                    logic       469.3
Data bit 5       ``_00785_`` (inverted)         register    719.7    ``hold_wdata[5]``
Core reset       ``net6906``                    buffer      833.5
ERR select       ``_30720_`` (inverted)         logic       540.2    address 6 without the access strobe
================ ============================== =========== ======== =====================================

Slacks are in ps at SS. The L3 valid breaks the tap rule: it has no copy, and its register output feeds the
allocation path directly, so it is tapped there with one NAND2x1 input. Its worst path kept 68.7 ps, and the
allocation enables lost 0.4 ps in the estimate before routing (table below).

The logic takes 17 spare cells from 7 of the 28 groups. Each gate goes to the nearest group that still has a cell
of its kind whose pins have at least two free M2 tracks, so ``spare_3_0_nand1``, whose pins lie under three held
wires, was passed over. The flop is ``spare_3_0_flop0``, 7.0 um from ``u_regs.read_data[5]_reg``, on leaf
``clknet_leaf_103_clk_regs``. It joins chain 0 right behind ``u_regs.counter[1].value_q[7]_reg`` on the same leaf
and ahead of ``u_regs.fpc[6]_reg``:

========== ====================================================================
Group      Cells used
========== ====================================================================
spare_3_0  flop0 (``CTRL_BUSY``), nand0, inv0, inv1
spare_3_1  nand0, nor0, nor1, inv0
spare_2_0  nand0, nor0, inv0, inv1
spare_2_2  aoi0, nor1
spare_1_0  inv0
spare_1_2  nand0
spare_3_2  nand0
========== ====================================================================

``ERR`` bit 5 is read back through the register value ahead of the read data mux: the net ``_30714_`` carries
the complement of bit 5 of the addressed register for every address but ``CTRL`` (release 1.1 added ``CTRL``
bit 5 after the mux), and the new term enters there, at ``_64797_/B2``. A first version ORed the term at the
read data flop's D pin, behind the mux, and timed at -78.8 ps on the path from the core reset's tree (before
routing), since that path had no room for two spare stages. ``ID`` bit 0 bypasses release 1.1's gate
``eco_read_data_next_0``, whose input net carries release 1.0's bit 0, which is 1 again in revision 3.

The stage compares the patched netlist with the 1.2 synthesis at 10,108 flop, macro and clock gate inputs in two
draws, with the spare flop standing for ``u_regs.error[5]_reg``, and writes 50 moved pins of spares to
``9_1_patch_spares.tsv``. 52 pins moved in all, on 43 nets.

Timing before routing
---------------------

``9_2_timing`` times the patched database with the start's extraction for every net the patch left alone and
placement estimates for the 42 changed nets, merged into one SPEF, since a second ``read_spef`` replaces the
first. The flow SDC leaves ``scan_en`` free, so shift paths are timed too. Figures in ps:

====================================== ============ =========
Figure                                 Release 1.1  Patched
====================================== ============ =========
Setup at SS, worst                     +6.0         +6.0
Hold at FF, worst                      +7.6         +7.6
Allocation clock-gate enables, setup   +196.5       +196.1
Allocation clock-gate enables, hold    +207.0       +207.0
Input ports, setup                     +12.3        +12.3
Input ports, hold                      +16.7        +16.7
====================================== ============ =========

The spare flop's scan hops hold at FF with +27.7 ps (into ``fpc[6]``) and the hop into it with +22.5 ps, and its
D has +751 ps of setup.

Routing
-------

``flow/metal_route.py`` routes only the changed nets. The area is the box of their pins plus 15 um (0 to 94.4 by
14.7 to 95.6 um), and everything outside it is blocked. Every other net loses its cell pins for the session, and
its wire inside the area stands as its own special wires and as obstructions (593,121 special shapes in 25,974
nets, 2.16 million obstructions). The trials that decided this, each judged by sign-off's ``routing`` and ``drc``:

=================================================== =========== ============================================
Held as                                             Router      Sign-off
=================================================== =========== ============================================
Obstructions                                        0           5 end-of-line and spacing errors on M4, one
                                                                place 50 nm from a held via landing
Special wires                                       0           19 corner spacing errors on M2 to M4
Special wires and obstructions                      0           the same 5 end-of-line errors
Special wires, obstructions lengthened by 48 nm     0           11 corner spacing errors
Special wires, obstructions, lengthened copies      0           pass (routing 6 of 6, drc 3 of 3)
=================================================== =========== ============================================

The router applies no end-of-line rule to the end of a held shape and keeps corner spacing only to an
obstruction's own corners, hence both copies. Pin access needed ``-min_access_points 6``: with the default, the
router put a via on a held wire's track over a spare's output pin and left a short.

A net that only gained pins keeps its wire, and its branch is routed from its kept pin nearest to the new pins and
appended to the wire: 12 nets, the taps among them. In the first attempt ``_09110_``, the input net of the
bypassed ``ID`` gate, met its own kept wire with two end-of-line errors, and the second attempt routed it whole.
30 nets were routed whole: the 16 new nets, 10 tie nets of the used groups, the scan net ``_00644_`` that the
spare flop took over, ``_30714_``, ``_09110_`` and one more. No wire is on M8 or M9.

========================== =========
Layer                      Shapes new, removed
========================== =========
M1 (via landings)          84, 58
V1                         84, 58
M2                         469, 218
V2                         245, 93
M3                         637, 197
V3                         173, 28
M4                         466, 47
V4                         138, 2
M5                         285, 3
V5                         52, 0
M6                         84, 0
V6                         4, 0
M7                         6, 0
========================== =========

A metal-only change of this release remakes the masks M1 to M7 and V1 to V6. The base layers, V7, M8, V8 and M9
are unchanged (``frozen``, ``base_layers`` and ``layers``).

.. image:: 09_release12_change.svg
   :alt: Spare groups used (dark) and free (light), and the new wires by layer

Stage run times in run 11a: 9_0 38 s, 9_1 76 s, 9_2 192 s (both sessions), 9_3 593 s (two attempts), 10 63 s.

Sign-off
--------

Run 11a, ``signoff run signoff/margao_vp_metal.toml --record`` on the working build, ended ``SIGNOFF PASS``
(29 checks; antenna, rebuilt, levels and faults not applicable) and wrote release 1.2's rows of
runs/signoff.csv. ``frozen`` passed with ports, pins, pin order, outline, base layers and clock tree kept and M8,
V8 and M9 unchanged, and gave::

    cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 43

The goals hold the four cell figures at 0 and ``nets_rerouted`` at 43, the nets whose pins the patch changed (42
routed and ``eco_net_read_data_next_0``, which lost its last pin and its wire). ``equiv`` and ``rtl`` passed
against the 1.2 synthesis and RTL with the spare flop standing for ``u_regs.error[5]``.

======================================= ============== ==============
Figure                                  Run 10 (1.1)   Run 11a (1.2)
======================================= ============== ==============
Setup WNS at SS, func                   +6.0 ps        +6.0 ps
Setup WNS at SS, shift                  +473.3 ps      +434.4 ps
Hold WNS at FF                          +7.6 ps        +8.3 ps
L2 select (est.)                        +15.7 ps       +17.0 ps
Clock-gate enables, setup at SS         +9.0 ps        +6.9 ps
Power at the peak workload              36.72 mW       36.72 mW
IR drop VDD, VSS (est.)                 2.20%, 2.17%   2.20%, 2.17%
Cells placed, SLVT share                54,904, 1.59%  54,904, 1.59%
Wire length                             454,718 um     455,347 um
======================================= ============== ==============

runs/09_margins.rst is the margin table of run 11a. Against run 10 (runs/08_margins.rst), the input port classes
lost 2.5 to 2.7 ps of setup and gained about 0.8 ps of hold at FF, the clock-gate enables lost 2.1 ps (worst at
``u_vq.entry[23].u_result_gate.u_icg/ENA``), the queue's register paths 1.5 ps, and the L2 select gained 1.3 ps.
No clock net changed, so these shifts come from the extraction of the new wires beside kept ones. The crossing
from ``cfg_clk`` to ``clk`` lost 38.9 ps of its 1,250 ps bound: the ``ERR`` read-back runs from the held address
through three spare stages into the read data mux. Every class keeps positive slack.

The same layout then passed ``signoff run signoff/margao_vp_metal.toml --release`` in the working tree
(SIGNOFF PASS, 30 checks, lock and record among them).

Bench
-----

The 12 runs pass on the 1.2 RTL and, in ``gatesim``, on its synthesis and the final netlist (24 of 24, ``bist``,
``disables`` and ``bist_coupling`` among them), and at ``VQ_DEPTH`` 24. Coverage is 100% of lines and branches,
and the mutants are 30 of 30 and 20 of 20 in the default draw and in seeds 4 and 5 (one of seed 5 proved
equivalent and replaced). ``tests/faults/run_faults.py`` in the 1.2 copy applies each late-disable patch to a
copy and plays the ``disables`` run, which must fail::

    run_faults: clean copy, +test=disables +sram_fault=u_t2_meta: pass
    run_faults: commit_disable_late.patch, +test=disables +sram_fault=u_t2_meta: fails as it must (BENCH FAIL)
      MISMATCH clk cycle 32126 (disables_traffic_commits_read_back) port pred_valid expected 0 actual 1
    run_faults: lookup_disable_late.patch, +test=disables +sram_fault=u_t2_meta: fails as it must (MISMATCH
      clk cycle 23471 (disables_traffic_lookups) port pred_value expected e43921aadab21c7b actual 0)
    run_faults: PASS: the clean copy passes and all 2 patched copies fail (57 s)

Both patched copies pass release 1.1's ``disables`` vectors, which wrote the disables with the core idle. The
``disables`` run now plants its stuck bit in ``u_t2_meta`` alone (``+sram_fault=u_t2_meta``), then disables T2:
BIST_FAIL reads 0x800, no lookup takes T2 as provider and no commit writes it, while T1, T3 and T4 provide 253,
153 and 334 lookups. Five existing vector files changed: ``ID`` reads in ``registers``, ``resets`` and
``resets_random``, ``ERR`` reads in ``bist`` (its ``CTRL`` writes meet queued entries, which sets
``CTRL_BUSY``), and ``disables`` throughout, because its fault moved to T2's macro alone.

Hand-off
--------

``make handoff`` on run 11a's database rebuilt the 1.2 stages first and got the same database (sha256
a774c517...), then built and read back every view: the netlist, LEF and both Liberty models with the same 401
ports, timing in each mode at SS and FF on the hand-off SDC (func SS +6.0 / +29.6 ps, func FF +387.3 / +8.3 ps,
shift SS +434.4 / +29.6 ps, shift FF +855.1 / +8.3 ps, setup / hold), and the GDS against the LEF outline. The
chain table agrees with the scan check (16 chains, 7,972 flops), and the spare table reads the used list::

    spare_table: 291 spare cells free, 17 used in 7 of 28 groups

``make ci`` passed from a fresh clone of 970fedf with an empty ``HOME`` (``.ci/run``, 9 min 53 s).

DRC windows
-----------

Release 1.1's 32 drc draws (the default and seeds 2, 3, 4, 5, 9, 16, 17, 20, 21, 24, 25, 32, 33, 36, 40, 41, 45, 46,
47, 49, 50, 52, 55, 61, 66, 72, 94, 100, 120, 127 and 134) ran again, each with its own ``--out``, on run 11a's GDS
(sha256 5fade44d...). Every draw passed with 0 judged markers. A seed does not always draw the same windows on
another GDS (seed 41 drew others than on release 1.1's). ``scripts/drc_windows.py`` with ``--rerouted``
(``make drc-windows`` with ``DRC_RUNS`` naming the 32 runs) checked that each read that GDS::

    drc_windows: 42 rerouted nets in 27 windows, 27 of them drawn
    drc_windows: 205 of 216 windows drawn at least once
    drc_windows: not drawn: (2,10) (3,10) (5,9) (5,10) (5,11) (7,10) (7,11) (8,11) (12,10) (15,9) (17,10)

Every window that a rerouted net crosses was drawn. The 11 windows never drawn are the same as for releases 1.0
and 1.1, over the macro row.

Run 11
------

Run 11, ``make signoff`` from a fresh clone of 970fedf with an empty build folder, rebuilt all three releases and
ended in 9,310 s (2 h 35 min, on a machine shared with the drc draws) with every step passing::

    SIGNOFF PASS margao_vp: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS margao_vp_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS margao_vp_metal: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    check_scan: 1 spare flops on a chain as the used list stitches them: spare_3_0_flop0
    check_scan: PASS 16 chains, 7972 flops, every pattern out after exactly its chain's length
    signoff: overall PASS

The own checks on release 1.2 (scan shift, four-state reset simulation, floorplan, utilization and SLVT) passed
like those of releases 1.0 and 1.1. Lock is not applicable in a clone that stands alone. Release 1.1's
``8_final.odb`` equalled run 10's digest (6503990f...), and release 1.2's ``10_final.odb`` (a774c517...) and
``10_final.gds`` (5fade44d...) equal run 11a's byte for byte, so run 11a's figures, margins, drc draws, release
run and hand-off above are run 11's. Its ``frozen`` figures are the same (0 added, removed, resized, moved, 43
nets rerouted), as are setup +6.0 ps and hold +8.3 ps.
