Clean rebuild, margins by path class and release run
====================================================

Run 9 is the flow and full sign-off of commit 85d5a23 from a fresh clone, with build/ pointing at an empty
folder and no checkpoint copied in. Two clean rebuilds before it, runs 8a and 8b, showed that the flow did not
yet repeat itself, and each fix below removed one cause. Run 9 is also the release run of 1.0.

Repeatability
-------------

Run 8 had been built from checkpoints carried across several commits. Run 8a rebuilt the same flow sources from a
clone of commit 2e72170 (run 8's sources with the locked outline goal). Synthesis, floorplan, scan swap and
global placement gave files equal to run 8's, but the placed database did not: one flop,
``u_vq.entry[21].table_tag_q[47]_reg``, stood mirrored (``FN`` against ``N``) at the same place. Run 8a still
passed sign-off and its record, within the record's tolerance, but its figures had moved:

=========================== ============ ============
Figure                      Run 8        Run 8a
=========================== ============ ============
Setup slack, func SS        +8.544 ps    +5.850 ps
Hold slack, FF              +9.469 ps    +7.603 ps
Wire length                 452,023 um   452,187 um
Vias                        730,880      731,332
Power                       36.652 mW    36.655 mW
Clock skew                  50.4 ps      49.4 ps
=========================== ============ ============

Two placement runs of the same scanned database with the flow's script gave run 8's placement, and two more
that also wrote the database after legalization gave one result each: the legalized databases were equal, the
mirrored ones were not. ``optimize_mirroring`` chooses between equal wire lengths in the order of objects in
memory, and after the threaded repairs in the same session that order changes from run to run. Read from disk in
a session of its own, the legalized database gave the same mirrored result in eight of eight trials (at one and
at four threads). Mirroring now runs in its own stage (``flow/mirror.tcl``, commit c16051e). Its result equals run
8a's, so run 8a's later stages show what the fixed flow builds.

The clock tree stage, run twice more from run 8a's placement, gave run 8a's database both times. Run 8b, a clean
clone of commit c16051e, then gave databases equal to run 8a's at every stage from placement on: the clock tree,
the routed database, the swap list, the ECO database, the final database, DEF and netlist. The GDS files differed
in 1,080 bytes, all of them record dates. ``flow/scripts/stream_gds.py`` now writes no dates (commit 85d5a23),
and three streams of one DEF were then equal.

Thread counts are fixed in every stage (four, and eight in routing), and every stamp hashes the content of its
inputs, so no stage read a file's date.

Run 9
-----

Run 9 cloned commit 85d5a23 afresh and ran ``make signoff`` with build/ pointing at an empty folder. The flow
took 67 minutes on a machine shared with other runs (routing 44 of them, on eight threads).

============================== ========= ========== ======== ========== ======= ========= ============
Stage                          WNS (ps)  TNS (ps)   Hold     Overflow   Slew    Cells     Utilization
============================== ========= ========== ======== ========== ======= ========= ============
Placement, mirrored            -8.8      -126.9     +19.9    -          -       47,544    -
Clock tree                     -1.4      -3.2       +20.0    -          -       -         -
Global route and repair        +25.1     0          +20.0    0          0       -         -
Detailed route, extracted      -5.5      -8.3       +7.6     -          0       54,509    64.4%
ECO (4 flavour swaps)          +5.9      0          +7.6     -          0       54,509    64.4%
============================== ========= ========== ======== ========== ======= ========= ============

These are the flow's own figures. The ECO stage then trimmed 295 grid cuts in 226 arrays, as in run 8.

Every stage output from placement on is byte-equal to run 8a's and run 8b's, and the GDS equals a stream of run
8b's DEF by the corrected script:

=================== ============ ============ ============
File                Run 8a       Run 8b       Run 9
=================== ============ ============ ============
3_5_place.odb       87050c65cebd 87050c65cebd 87050c65cebd
4_cts.odb           e41cce204005 e41cce204005 e41cce204005
5_1_route.odb       b52b57302d13 b52b57302d13 b52b57302d13
5_2_eco.odb         65cc44b8e9ce 65cc44b8e9ce 65cc44b8e9ce
6_final.odb         77b08d532023 77b08d532023 77b08d532023
6_final.v           8585b1248193 8585b1248193 8585b1248193
6_final.gds         (dated)      (dated)      0cedca4b111a
=================== ============ ============ ============

(The first twelve hex digits of each file's SHA-256.) Sign-off's figures for run 9 equal run 8a's in all 103
but one, the bench's simulation time. The sign-off run and the project's own checks, from ``make signoff``::

    PASS  slack        36 of 36 items passed, 200 s
    PASS  gatesim      24 of 24 items passed, 397 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS margao_vp: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    step                     result   seconds
    signoff                  PASS     524
    check_scan               PASS     77
    check_xprop              PASS     20
    check_floorplan          PASS     8
    check_utilization_slvt   PASS     3
    signoff: overall PASS

``lock`` has nothing to compare in a clone that stands alone; in the working tree ``signoff run --only lock``
passed with the copied limits. ``goals`` holds the outline goal: die area 19,683.2 um\ :sup:`2` against at most
19,700. ``record`` compared run 9 with run 8's figures and passed within its tolerance: setup 5.85 against 8.54
ps, hold 7.60 against 9.47 ps, wire length 452,187 against 452,023 um. runs/signoff.csv was then written from run
9 in a sign-off run of its own with ``--record``, since sign-off refuses ``--record`` in a release run.

On the same layout, ``signoff run signoff/margao_vp.toml --release`` (its own ``--out``) ended::

    PASS  gatesim      24 of 24 items passed, 324 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS margao_vp: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

``make handoff`` then built every view from run 9's database and read each back. In plain OpenSTA the hand-off
netlist, SPEF and SDCs gave sign-off's slacks (func SS +5.9 and +28.2 ps, func FF +388.2 and +7.6 ps, shift SS
+478.2 and +28.2 ps, shift FF +857.8 and +7.6 ps); both Liberty models have arcs on all 401 ports; the LEF is
171.936 by 114.48 um with 401 signal pins and both supplies; the GDS's top cell has the LEF's box; and the scan
table's 16 chains and 7,963 flops agree with ``scripts/check_scan.py``. The layout picture
(runs/margao_vp_routed.jpg) is run 9's, from ``make picture``. After the release commit, the hand-off and test
scripts were cleaned up to share code (commit 72cc2bf); ``make handoff`` on run 9's database then gave
byte-equal cell Liberty copies, the same reference pins and the same read-back figures, and
``make check-march-netlist`` and ``make check-depth`` passed.

Key figures: setup +5.85 ps (func, SS) and +478.2 ps (shift); hold +7.60 ps at FF; clock skew 49.4 ps, latency
353.6 ps and clock-pin slew 50.8 ps at TT; power 36.65 mW with 21.18 mW in the macros; static drop 2.200% on VDD
and 2.172% on VSS against 2.4%; 54,509 cells, 1.52% SLVT; utilization 64.41%.

Margins by path class
---------------------

``make margins`` (``scripts/path_margins.py``) times each mode and corner in an OpenROAD session of its own, on the
libraries, database, parasitics and SDC of sign-off's own timing session, and reports the worst path of each
class. The row *Every path* must equal sign-off's figure at every mode and corner, or the script fails; it did so
on a sign-off run without timing sessions. Figures through the SRAM macros rest on the kit's typical-only Liberty
with a 10% derate, and are marked as estimates.

.. include:: 07_margins.rst

Classes within 15 ps of zero, and what would follow if a later change used up their margin:

- Writeback compare into the W2 pick, setup +5.9 ps at SS, the block's worst path: from ``wb1_value_q[55]``, the
  result register at the pin, through the 64-bit compare with each entry's prediction and the candidate
  reduction into ``u_vq.w2_candidate1``. The compare spans all 32 entries, which the queue spreads over the south
  half, so wire is a large share. The next step would be SLVT on that cone by the ECO's flavour swaps (the share
  is 1.5% against 25%); past that, the compare would be split into two registered halves, which the flush
  latency allows (3 cycles against a limit of 4) but which is an RTL change.
- Every path, hold +7.6 ps at FF: ``u_select.l3_table_tag[8]`` to ``u_vq.entry[10].table_tag_q[8]``, a tag bit
  copied into a queue entry at allocation with almost no logic between, so the margin is the hold buffering that
  the flow's repair left after routing. The flow repairs hold to 20 ps on estimated wires; sign-off's extracted
  wires and derates take about 12 ps of that. A larger hold margin in the routing stage would buy it back.
- Clock-gate enables, setup +11.9 ps at SS: the result gate of queue entry 23. A gate's clock pin sits higher in
  the tree than its flops, so its enable has less time than a flop's data. Computing the enable from registered
  state alone, or swapping its cone to SLVT, would add margin.
- Validation queue, hold +14.2 ps at FF, on a scan input (``u_vq.entry[13].table_index_q[4]_reg/SI``): two
  neighbouring flops on a chain, with a short wire. The same hold margin as above applies.

The L2 select path, the planned critical path, has +15.5 ps at SS (estimate), from ``u_t3_meta`` read data
through the tag compare, the longest hit and the value mux into ``u_select.l3_confidence[0]``. If it were used
up, the plan's fallback applies: register the five candidate values in L2 and select in L3, for about 320 more
flops and the same latency.

Tests that were weak
--------------------

The BIST march order was not observable: the macro models had only a stuck bit, which a march in the wrong
address order or without one of its elements still finds. The value macro models now carry coupling faults
(``+sram_fault=coupling``), nine between neighbouring rows, and the reference model plays the march over the
same table to predict every bit of ``BIST_FAIL``. Eight are transition faults with the aggressor above or below
its victim, rising or falling, setting 0 or 1. The ninth sets its victim when 0 is written over 0 on the row
above, the one fault that the march's first element alone sensitizes. ``tests/bist/march_faults.py`` plays
March C- and its variants over the table:

=================================== ==============================
March                               Faults missed, of 9
=================================== ==============================
March C-                            0
Every element reversed              1
Element 0, 1, 2, 3, 4 reversed      1, 2, 2, 2, 2
Element 5 reversed                  0 (it only reads)
Element 0, 1, 2, 3, 4, 5 left out   1, 4, 4, 4, 3, 1
=================================== ==============================

The new bench run ``bist_coupling`` (the twelfth) checks the result. ``tests/bist/march_variants.py`` builds a
copy of the RTL for each variant, and every one failed the bench. ``tests/bist/march_netlist.py`` synthesized an
unchanged copy and a copy with every element reversed with the flow's own script, and simulated both netlists
with the platform's cell models: the unchanged netlist passed ``bist`` and ``bist_coupling``, and the reversed one
failed ``bist_coupling`` (wrong ``BIST_FAIL`` reads after the second BIST). That netlist is the synthesized one,
started from zeros and without delays, not the final one, which passes every run in sign-off's gatesim.

Mutant draws 4 and 5 of the present RTL, before and after the new tests (``signoff run --only mutants --seed``):

======= =================== ========================================================== =================
Seed    Committed bench     Survivors                                                  New bench
======= =================== ========================================================== =================
4       29/30, 19/20        entry[21] ``done_q`` stuck 1 (vp_vq.sv:476); entry[12]     30/30, 20/20
                            ``~done_q`` stuck 0 (vp_vq.sv:407)
5       27/30, 17/20        ``request`` stuck 0 in ``idle`` (vp_cfg_port.sv:49); the   30/30, 20/20
                            descending element 4 (vp_bist.sv:68); counter[1]
                            ``written`` (vp_regs.sv:220) and ``value_q[31]``
                            (vp_regs.sv:76); entry[21] ``wb0_write`` (vp_vq.sv:406);
                            the reset of ``bfl_valid_q`` (margao_vp.sv:201)
======= =================== ========================================================== =================

Both seeds were run again in run 9's clean clone of commit 85d5a23, and both gave 30 of 30 and 20 of 20.

The queue vectors now write a wrong result twice on each port for every entry and commit an entry that was
never written back; the register vectors carry every counter through its top byte and write each counter in a
cycle that counts its own event; the reset vectors drive every input during a core reset. The ``request``
mutant shows only when the register-port master changes ``cfg_addr`` and ``cfg_wdata`` while the port waits,
which breaks the port's rule. The test ``cfg_fields_changed_while_waiting`` does so on purpose and expects the
hold registers to keep the first fields, as the plan's crossing equations give. Under the rule that mutant
changes no output, an argument from the RTL for which no proof was run. The counter test rests on a rule that
doc/interface.rst now states: a write to a counter wins over its event in the same cycle.

The bench took ``VQ_DEPTH`` = 32 for granted. The generators now read the default from ``rtl/margao_vp.sv``,
every vector file carries the depth in its header, and the bench takes its commit-order wrap from it.
``make check-depth`` (``tests/depth/run_depth.py``, part of ``make ci``) builds a copy of the RTL at depth 24 and
plays every run: all twelve passed in 23 s. No fault of the design or the specification was found.

DRC windows
-----------

Sign-off's drc cuts the die into 216 windows of 10 um (18 by 12) and runs the deck on 44 of them a draw. The
draw follows the seed and the die, not the layout: run 8's and run 8a's default draws were the same 44 windows.
The draw favours windows with cells, so windows over the macro row come up rarely. To find draws that reach new
windows, ``signoff run --only drc --seed N`` was started for each seed from 6 to 157 in a scratch folder and
stopped once it had cut its windows; the probes of seeds 10 to 13 and 138 to 141 were cut short and gave no
full list. The seeds that reached windows not yet drawn were then run to the end, one after another, each with
its own ``--out``: first 2, 3, 4, 5, 9, 16, 17, 20, 21, 24, 25, 32, 33, 36, 40, 41, 45, 46, 47, 49, 50, 52, 55
and 61, then 66, 72, 94, 100, 120, 127 and 134. They ran in a clone of commit 85d5a23 whose database and GDS
were byte-equal to run 9's (streamed from run 8b's DEF, before run 9's GDS existed); ``make drc-windows``
(``scripts/drc_windows.py``) checks that every run read a GDS with run 9's digest, and places each window that
the reports name on the grid. All 32 draws, run 9's default draw among them, passed with 0 judged markers::

    drc_windows: 205 of 216 windows drawn at least once
    drc_windows: not drawn: (2,10) (3,10) (5,9) (5,10) (5,11) (7,10) (7,11) (8,11) (12,10) (15,9) (17,10)

Windows are (column, row) from the south-west corner. The 11 windows that no draw reached lie over the macro
row: (2,10), (5,9), (5,10), (7,10), (12,10) and (15,9) wholly over macros; (5,11), (7,11) and (17,10) 87 to 88%
over macros, the rest being the core margin at the die edge or the channel beside the corner macro; (3,10) and
(8,11) about half over macros. No probed seed drew them. Sign-off reads the macros as black boxes of their LEF
pins, so these windows hold macro pins, the grid straps and a few channel cells. The script fails on a run that
read another GDS or names no window, and it failed on a folder without a drc check.
