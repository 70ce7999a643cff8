Integration notes
=================

Margao-VP is delivered as one flat hard block, ``margao_vp``, for placement beside rename and execution in each
of the 16 cores. This page lists what you need to place it, connect it and time it at the core level.

Releases
--------

Release 3.0 is the area derivative ``margao_vp_q24``: release 1.2's function with a 24-entry validation queue, at
800 MHz, on its own smaller outline. It is a new implementation from synthesis to GDS, for cores that keep at most
23 predictions in flight. What is the same as release 1.2:

- The 401 ports with their names and widths (every queue ID stays 5 bits), the pin order (``margao_vp.pins`` is the
  same file) and the edges: the register port, ``cfg_clk``, ``cfg_rst_n`` and the scan pins on the north edge,
  everything else on the south edge in the same order.
- The function cycle for cycle as release 1.2 behaves at depth 24, ``ID`` = 0x4D560003, the register map, the
  latencies (4 and 3 cycles), scan (16 chains) and BIST, the clocks (``clk`` 1.25 ns, ``cfg_clk`` 10 ns), the
  port budgets and the bump rule (50 um pitch from (25, 25) um, VDD where i + j is even).

What differs:

- The outline is 162.000 x 108.000 um (17,496 um\ :sup:`2`, against 171.936 x 114.480 um), so every pin stands
  at another place along its edge, and the block has six bumps over it, VDD at (25, 25), (125, 25) and (75, 75)
  um and VSS at (75, 25), (25, 75) and (125, 75) um. Take the pin places from the derivative's LEF, not from
  release 1.2's.
- ``VQ_DEPTH`` (0x0C) reads 24. At most 23 predictions are in flight: a lookup is not tracked while the queue
  holds 23 entries, and ``STATUS``\ [5:0] never exceeds 23. Queue IDs run from 0 to 23.
- The core must never send a queue ID of 24 to 31 on ``wb0_qid``, ``wb1_qid`` or ``bfl_qid``. The block drops
  such a result silently and ignores such a branch flush as one beyond the tail, so the result is lost and the
  branch repairs neither the queue nor the history (:doc:`interface`, section *The 24-entry derivative*).
- Timing views, netlist, SPEF, GDS, LEF and hand-off constraints are the derivative's own (``make q24-handoff``
  writes them to ``build/handoff_q24``), and so are the power at the peak workload and the IR report
  (35.34 mW at the peak workload, 21.23 mW of it in the macros; drop 1.22% on VDD and 1.19% on VSS).
- ``spares.tsv`` lists the derivative's 21 spare groups (7 by 3 tiles below the macro row) with release 1.1's
  masters, all free.

Release 2.0 is the 900 MHz speed grade, ``margao_vp_900``. It has release 1.2's function at a core clock of
1.111 ns in the same footprint. It is a new implementation, not an ECO, and drops into the place of the 800 MHz
block. It keeps:

- The outline (171.936 x 114.480 um), the 401 ports with the same pin shapes on the same tracks, the pin order
  (``margao_vp.pins`` is the same file) and the bump array. Sign-off's ``frozen`` check holds ports, pins, pin
  order and outline against release 1.2's final database.
- The function cycle for cycle, ``ID`` = 0x4D560003, the register map, the latencies (4 and 3 cycles), scan
  (16 chains) and BIST. The RTL differs only inside the block (:doc:`plan`, section *Closure at 900 MHz*).

What differs:

- Timing views, netlist, SPEF, GDS and hand-off constraints are the speed grade's own (``make
  grade900-handoff`` writes them to ``build/handoff900``). Its constraints run ``clk`` at 1.111 ns and bound
  the crossings and reset pins by 1.111 ns; the port budgets in picoseconds are the same.
- Power at the peak workload is 42.35 mW (23.83 mW in the macros, each counted at 1.6875 mW), and the IR report
  is the speed grade's: 1.54% on VDD and 1.51% on VSS.
- ``spares.tsv`` lists the speed grade's own 28 spare groups, with release 1.1's masters at the same tile
  centres, all free. Their places differ from release 1.1's by the placement of the new netlist.
- The grid is release 1.2's, but the macro clock buffers stand on the channels' M5 straps.

Release 1.2 adds ``ERR.CTRL_BUSY`` (``ID`` revision 3) to release 1.1 in metal and vias alone. It is built from
the spare cells of release 1.1 on release 1.1's routed database, and every cell, master and place, fill
included, stays as release 1.1 has it. Sign-off's ``frozen`` check holds the ports, pins, pin order, outline,
base layers and clock tree against the 1.1 database, and M8, M9 and V8 as well. What changes for integration:

- No pin or timing arc changes. Software sees ``ID`` = 0x4D560003 and ``ERR``\ [5], ``CTRL_BUSY``, which a
  ``CTRL`` write sets when the core is not idle (:doc:`interface`, section *Core idle and CTRL_BUSY*).
- The timing views, netlist, SPEF, GDS and hand-off constraints are those of the 1.2 layout. Take all of them
  from one release.
- ``spares.tsv`` marks the spares that release 1.2 uses, and ``spare_groups.tsv`` counts used and free cells in
  each group (section *Spare cells*).
- Only metal and via masks from M1 to M7 change (V0 to V6 and M1 to M7 as the run record lists them); the base
  layers and M8, V8 and M9 stay as release 1.1 has them.

Release 1.1 adds per-table disables (``CTRL.TABLE_DIS``, ``ID`` revision 2) and 28 groups of spare cells to the
signed-off layout of release 1.0, by an ECO on its routed database. Nothing changes at the boundary: the ports,
pins, pin order, outline and placement of every cell of release 1.0 are kept, and sign-off's ``frozen`` check
holds them against the 1.0 database. What changes for integration:

- Software sees ``ID`` = 0x4D560002 and the ``TABLE_DIS`` bits of ``CTRL``, which reset to 0. Software written
  for release 1.0 writes zeros there and keeps every table in service. :doc:`interface` gives the rules.
- The timing views, netlist, SPEF, GDS and hand-off constraints are those of the 1.1 layout. Take all of them
  from one release.
- ``spares.tsv`` lists the spare groups (section *Spare cells*).

The views of release 1.2 come from run 11, a clean build of commit 970fedf (runs/09_release12.rst), whose
layout equals run 11a's byte for byte. The 1.2 RTL and test changes are ``eco/release12.patch``, which make
applies after ``eco/release11.patch`` to a copy in ``build/release12/``. The views of release 1.1 come from run 10, a clean build of commit d17a154 (runs/08_release11.rst). The views of
release 1.0 come from flow run 9, a clean build of commit 85d5a23 (runs/07_clean_rebuild.rst). Rebuilding 85d5a23
gives the same databases, netlist and GDS, byte for byte, and so does d17a154: run 10 equalled run 10a. The 1.0
sources stay in the repository as they were; the 1.1 RTL and test changes are ``eco/release11.patch``, which make
applies to a copy in ``build/release11/``.

Views
-----

``make handoff`` builds the hand-off views from the final database into ``build/handoff/``. ``HANDOFF`` names
another folder, and ``HANDOFF_ODB``, ``HANDOFF_GDS`` and ``SIGNOFF_OUT`` name another layout and the sign-off run
that read it. Every generated file names its generator and the database on its first line.

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - File
     - Contents
     - Written by
   * - ``margao_vp.gds``
     - Layout, streamed with the platform's layer map
     - The flow's final stage
   * - ``margao_vp.lef``
     - Abstract with pins, obstructions on M1 to M7 and the M8 and M9 mesh as the ``VDD`` and ``VSS`` pins
     - ``flow/views.tcl``
   * - ``margao_vp.v``
     - Final gate netlist with scan, without fill and taps
     - ``flow/views.tcl``
   * - ``margao_vp.spef``
     - Parasitics of the final layout, from the platform's rules
     - ``flow/views.tcl``
   * - ``margao_vp_SS.lib``, ``margao_vp_FF.lib``
     - Timing models at SS (0.63 V, 100 C) and FF, each written in its own session
     - ``flow/views.tcl``
   * - ``func_SS.sdc``, ``func_FF.sdc``, ``shift_SS.sdc``, ``shift_FF.sdc``
     - Block constraints for each mode and corner
     - ``scripts/handoff_sdc.tcl``
   * - ``lib/``
     - Liberty that the netlist is timed with, beside the kit's own
     - ``scripts/handoff_cell_liberty.py``
   * - ``margao_vp.pins``
     - Pin order
     - ``flow/margao_vp.pins``
   * - ``scan/``
     - Scan chain table and shift order
     - ``scripts/scan_chains.py``
   * - ``spares.tsv``
     - Spare groups: place, cells, the clock net of each flop, and which cells release 1.2 uses
     - ``scripts/spare_table.py``
   * - ``spare_groups.tsv``
     - Used and free cells of each spare group
     - ``scripts/spare_table.py``
   * - ``ir/``
     - Static drop at the peak workload, with a summary and a map
     - Sign-off, ``scripts/ir_summary.py``

Timing and power figures that rest on the SRAM macros' Liberty are estimates, because the kit gives these
macros a typical view only. Sign-off times them at every corner on that view with a 10% derate.

The models give ``scan_en`` setup and hold arcs against both clocks. They are written with ``scan_en`` released
from its functional tie-off, because a pin held by case analysis gets no arc and your timer would leave it
unconstrained.

Read-back
~~~~~~~~~

``make handoff`` reads every view back once in the tool that consumes it, and fails if one does not load or
misses its check. The netlist, the LEF and both models must also have the same ports.

============================ ========================================= ==================================================
View                         Tool                                      Check
============================ ========================================= ==================================================
LEF                          OpenROAD, with the kit's technology LEF   Macro of class BLOCK with a size, a shape on every
                                                                       pin, and ``VDD`` and ``VSS``
Liberty                      OpenSTA                                   A timing arc on every signal port
Netlist, SPEF and SDC        OpenSTA, each mode and corner alone       Each reads without a warning, every net with a load
                                                                       is annotated, ``check_setup`` is clean, and
                                                                       ``report_checks`` gives a setup and a hold slack
GDS                          KLayout                                   One top cell, whose bounding box equals the LEF's
                                                                       ``SIZE``
============================ ========================================= ==================================================

Hand-off constraints
~~~~~~~~~~~~~~~~~~~~

The committed constraints count each port budget from the mean clock arrival at the registers, and take it at
run time from a helper of the sign-off tool, which your timer does not have. The hand-off SDCs are the same
constraints with that arrival resolved for this layout to a fixed ``-reference_pin``: the register clock pin
nearest the mean at that corner, which is the pin that sign-off timed against. A reference pin is exact, since
the timer counts from the pin's own early and late arrival, as sign-off did. A number would give the mean alone.
The nearest register differs between SS and FF, so there is one SDC for each mode and corner. Each also
propagates the clocks, because the netlist holds the built tree.

The SDCs are in picoseconds, the unit of the kit's Liberty, so read a kit file first. At SS, for example:

.. code-block:: tcl

   set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
   foreach lib [glob $kit/asap7sc7p5t_*_SS_nldm_*.lib*] {
     if {![string match *_SEQ_* $lib]} { read_liberty $lib }
   }
   foreach lib [glob handoff/lib/asap7sc7p5t_SEQ_*_SS_*.lib handoff/lib/fakeregfile_*.lib] { read_liberty $lib }
   read_verilog handoff/margao_vp.v
   link_design margao_vp
   read_spef handoff/margao_vp.spef
   read_sdc handoff/func_SS.sdc

Take the SEQ files from ``lib/``, not from the kit. The kit's clock gates (``ICG*``) make their falling
``CLK`` to ``GCLK`` arc conditional on ``ENA + !ENA * SE``, and OpenSTA drops that arc when ``scan_en`` is held
at 1. In shift mode every gated clock then stops at its gate, and thousands of endpoints are left unclocked. The
copies in ``lib/`` differ from the kit's only by that condition. ``lib/`` also holds the macros' run-time
Liberty, which keeps the kit's timing and drops its power.

Timing at the core level
------------------------

Time the block with ``margao_vp_SS.lib`` at SS (0.63 V, 100 C) for setup and ``margao_vp_FF.lib`` at FF for
hold, or flat with the netlist, SPEF and the hand-off SDC of each mode and corner. The models are written from
the routed layout with propagated clocks, so each arc already holds the block's clock insertion delay: the mean
arrival at the ``clk`` registers is 354 ps at SS and 182 ps at FF, and at the ``cfg_clk`` registers 153 ps and
92 ps (run 9). Balance the core's clock to the block's ``clk`` pin against these, and do not add them again as
latency. The models were written from an SDC without a driving cell on the clock port, so that arcs do not carry
the port driver's delay twice.

Paths into and out of the SRAM macros rest on the kit's typical-only macro Liberty, which sign-off uses at every
corner with a 10% derate. Figures through the macros are estimates, at both corners. None of them reaches a
port: every input is registered at its pin and every output comes from a flop, so the models' port arcs do not
pass through a macro. The margins of each path class inside the block are in runs/07_margins.rst.

Placement and pins
------------------

The outline is a 1.5:1 rectangle. Its south edge faces rename and execution and carries every lookup,
prediction, writeback, branch and flush pin in the order of ``flow/margao_vp.pins``, west to east: ``bro_*``,
``bfl_*``, ``lkp_*``, ``pred_*``, ``clk``, ``rst_n``, ``vfl_*``, ``cmt_*``, ``wb0_*``, ``wb1_*``. The north edge
carries the register port, ``cfg_clk``, ``cfg_rst_n`` and the scan pins. Signals use M1 to M7 inside the block,
and M8 and M9 carry power only. Every input is registered close to its pin and every output comes from a flop,
so the core-side budgets of the specification (625 ps into the block, 500 ps for outcome bits, 500 and 550 ps
out of it) hold for your wiring as long as your own side keeps them.

Supply
------

Supply enters the block through its M9 mesh, from the package bump array directly above it: a 50 um pitch, VDD and VSS alternating, the first bump 25 um in from the lower-left
corner. The package drawing is not part of the specification, so the static drop analysis assumes that each
bump feeds its own rail's M9 straps within 8 um of its centre. Check this against the real bump and
redistribution layout before you sign off the core. The limit is 2.4% at the peak workload power, which is the
specification's 3% at 1.25 times that power.

The IR report in ``ir/`` is the output of the sign-off run that read the hand-off database, and ``make handoff``
refuses a run that read another. ``ir/summary.rst`` gives the power of cells and macros at the peak workload, the
bumps with their feed points, and the worst drop of each rail with the node where it lies. ``ir/drop_map.png``
draws the drop of each rail over the block with the bumps marked. ``figures.json`` holds the verdict and the ir
check of that run with the digest of the database, and the other files are the run's own.

=================== =====================================
File                Contents
=================== =====================================
``NET.voltage.csv`` Voltage at every cell supply pin
``NET.current.csv`` Current in every segment of the grid
``NET.log``         Solver log with its IR and EM reports
=================== =====================================

Power
~~~~~

At the peak workload (the bench run ``workload``, a lookup, two results and a commit every cycle) sign-off
measured 36.72 mW at TT on release 1.1 (run 10; 36.65 mW on release 1.0): 15.54 mW in the standard cells,
3.28 mW of it in the clock network, and 21.18 mW in the
14 macros, which count the specification's 1.5 mW each with the switching of the nets that they drive. The
activity comes from a simulation without cell delays, so glitch power is not included.

Clocks and resets
-----------------

``clk`` (1.25 ns) and ``cfg_clk`` (10 ns) are asynchronous to each other. Drive each through one root pin and
balance them at the core level against the block's clock latency from its Liberty view. ``rst_n`` and
``cfg_rst_n`` are asynchronous and synchronized inside the block. After power-up, release ``cfg_rst_n`` no later
than ``rst_n``, and hold ``rst_n`` low until ``cfg_rst_n`` has been low for two ``cfg_clk`` cycles, as
:doc:`interface` explains.

Test
----

Tie ``scan_en`` low in functional mode. The 16 scan chains run from ``scan_in[i]`` to ``scan_out[i]``. Chains 0
to 14 are on ``clk`` and chain 15 on ``cfg_clk``. Shift both clocks at 10 ns with ``scan_en`` high.

``scan/chains.tsv`` has one row for each chain, traced in the final database.

============= =====================================================================
Column        Meaning
============= =====================================================================
``chain``     Chain number, the index of its scan pins
``clock``     Clock port of every flop on the chain
``scan_in``   Scan input port
``scan_out``  Scan output port
``length``    Number of flops
``inverters`` Inverters between the flops
``parity``    1 where ``scan_out`` gives the complement of the bit shifted in
``first``     Flop next to ``scan_in``
``last``      Flop that drives ``scan_out``
============= =====================================================================

Every flop is an ``SDFH``, which has only the inverting output ``QN``, so each flop inverts its scan bit. With no
inverter on the chain, the parity is the length modulo 2, and the flop in position p (counted from 1 at
``scan_in``) holds the bit shifted in, inverted p - 1 times. ``scan/order.txt`` lists every flop as its chain and
instance name, in shift order from ``scan_in`` to ``scan_out``. ``make handoff`` holds the table to
``scripts/check_scan.py``, which traces the hand-off netlist again, compares the order and shifts a pattern
through every chain in simulation.

Spare cells
-----------

Release 1.1 contains 28 spare groups for later metal-only changes, one near the centre of each tile of a 7 by 4
grid over the standard-cell area below the macro row (tiles of about 24 by 19 um). Each group contains two
NAND2x1, two NOR2x1, two INVx2, a BUFx4, an AOI22x1 and an SDFHx1 scan flop, all RVT, with a TIEHI and a TIELO.
The TIEHI drives the NAND2 inputs and the TIELO every other input, and every output is left open. The gates are
dont_touch, so you must clear dont_touch on a gate before you reconnect its pins. The spare flops are not
dont_touch, because that stops the clock tree builder. Each is clocked from the nearest leaf buffer of the
ungated ``clk`` tree, so a flop that a change takes into use already has a balanced clock. It belongs to no scan
chain, and its SE and SI stay tied low until an ECO connects them.

``spares.tsv``, written by ``scripts/spare_table.py``, lists every group with its position, each cell's instance,
master and location, and the clock net of its flop. The script fails on an incomplete group, an untied input or
a connected output. Instances are named ``spare_<row>_<column>_<kind><n>``, with row 0 at the south edge and
column 0 at the west edge. The spares count in the block's cell, SLVT and utilization figures.

Release 1.2 uses some of the spares. The patch lists every pin it moved on a spare in
``build/flow/reports/9_1_patch_spares.tsv`` (cell, pin, old net, new net), and ``make handoff`` passes that list
to the spare table, which then marks each cell used or free, gives the nets of the used ones and checks them
against the database, and writes ``spare_groups.tsv`` with the used and free cells of each group. A used gate has
dont_touch cleared, and an unused one keeps it. The flop that holds ``CTRL_BUSY`` is a spare flop on a ``clk``
scan chain, right behind a chain flop on its own clock leaf, and the chain table shows it there. Run 11's record
(runs/09_release12.rst) names the used spares. A later change can take any spare that the table lists as free.

Known weaknesses
----------------

- Release 1.0's ECO stage mended setup by threshold-flavour swaps only. Release 1.1's repair also inserts
  buffers and delay cells, in sessions that never route after extracting (runs/08_release11.rst).
- The technology LEF lacks the deck's V1.S.3 corner rule, so the flow keeps the grid's V1 cuts clear of signal
  vias by itself: router obstructions around each grid array and ``flow/scripts/trim_grid_vias.py``, which
  removes grid cuts too close to a cell's own V1. A router or LEF change can break this without warning until
  the deck runs.
- Release 1.2's routing holds every kept net as special wires and obstructions, with lengthened copies for the
  end-of-line rule, because the router applies only some of the technology's rules against either alone. A
  router change can break this, and sign-off's routing and drc checks are what shows it.
- Timing and power through the SRAM macros are estimates, since the macros have a typical view only.
- Sign-off's drc runs the deck on sampled windows of 10 um. runs/07_clean_rebuild.rst lists the draws run on the
  release layout and the windows that none of them reached.

