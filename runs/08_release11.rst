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
