Margao-VP implementation plan
=============================

Margao-VP is the value predictor of one core of a 16-core server processor. It is a flat ASAP7 block with 14
SRAM macros and about 46,000 standard cells, clocked at 800 MHz. A lookup from decode reads a base table and
four tagged tables, the longest tag hit provides a 64-bit value, and a tracked lookup at full confidence goes
to rename as a prediction with its queue ID. Every tracked lookup stays in the validation queue until commit.
Two writeback results per cycle are compared with their predictions, a wrong used prediction flushes the
younger instructions, and commit trains the tables. Memory BIST tests every macro, and a register port on its
own clock sets enables, table disables and thresholds.

What is seen at the ports and registers is in :doc:`interface`. This document gives the function behind it,
the pipeline, the memories, the floorplan, the clocking and the budgets.

Clocks, resets and modes
------------------------

============= ========= ==================================================================================
Name          Kind      Use
============= ========= ==================================================================================
``clk``       clock     Core clock, 1.25 ns. Clocks every macro and all prediction logic.
``cfg_clk``   clock     Register port clock, 10 ns, asynchronous to ``clk``.
``rst_n``     reset     Core reset, active low, synchronized into ``clk`` by two flops.
``cfg_rst_n`` reset     Register port reset, active low, synchronized into ``cfg_clk`` by two flops.
``func``      mode      ``scan_en`` is 0 by case analysis.
``shift``     mode      ``scan_en`` is 1, and both clocks run at 10 ns.
============= ========= ==================================================================================

Every flop behind a reset synchronizer uses a synchronous reset, because no ASAP7 scan flop has an
asynchronous one. The reset lengths and their effects are in :doc:`interface`, section *Resets*. The core reset
needs 4 cycles: two for the synchronizer and one edge for the synchronous reset, with one cycle of margin. The
register port reset needs 3 ``cfg_clk`` cycles for the same reasons. It also lets the ``clk`` side see the
request level low and drop its acknowledge before the port takes a new request, which takes at most 5 ``clk``
cycles, well inside the reset.

Pipeline
--------

============ ======= ===================================================================================
Pipeline     Stage   Work
============ ======= ===================================================================================
Lookup       L0      Register the lookup and the outcome bits at the pins.
             L1      Hash with the history that includes this cycle's bits, drive the macro read
                     addresses, read the base confidence, register the table disables.
             L2      Macro read out (218 ps typical), slot mux, tag compare, longest hit, value select.
             L3      Tracking and confidence decision, base comparison, allocation, prediction registers.
Writeback    W0      Register both results at the pins.
             W1      Compare both results with every entry's prediction at the entry, select the
                     two mismatch bits by queue ID, store the result.
             W2      Qualify, choose the oldest wrong used prediction, resolve against the branch flush,
                     squash, rewind, flush register.
Commit       C0      Register ``cmt_valid`` at the pins.
             C1      Read and remove the head, training decision with the table disables, base
                     confidence, LFSR step, register the table writes.
             C2      Table writes land, and stale marking of every reader of a reset entry.
============ ======= ===================================================================================

The prediction is at the pins four cycles after the lookup (limit 5) and the value flush three cycles after
the result (limit 4). L2 is the known critical path. If placed timing misses there, the five candidate values
are registered in L2 and selected in L3, for about 320 more flops and the same latency.

Tables
------

Base table
  256 entries. Values in ``u_base_val0`` (entries 0 to 127) and ``u_base_val1`` (128 to 255), confidence in
  256 x 3 flops.
Tagged tables T1 to T4
  256 entries each. Values in ``u_tN_val0`` and ``u_tN_val1``, split the same way. Metadata in ``u_tN_meta``,
  one 64-bit row holding four 16-bit slots: entry *i* is in row *i*\ [7:2], slot *i*\ [1:0], at bits
  16s + 15 down to 16s. A slot holds the tag in [15:4], the confidence in [3:1] and the useful bit in [0].

All 14 macros are two-clock 1R1W (fakeregfile_128x64 for values, fakeregfile_64x64 with a bit write mask for
metadata), with ``rclk`` and ``wclk`` on ``clk``. A read and a write of one row at the same edge return the old
data. Macro contents start random. The table initialization clears the metadata rows after the core reset and
after BIST, and the base confidence is cleared by the core reset and at the start of the initialization after
BIST. The value tables are never cleared except by BIST, which leaves every word at zero. A value that has not
been written since power-up is unknown, and the reference model compares it unequal to every result.

Every lookup reads all 14 macros and the base confidence at the end of L1. Each table also gives the value
from the half that the entry's index bit 7 selects.

Hashing
~~~~~~~

Let *G* be the history that the lookup uses (position 0 youngest) and fold(*x*, *L*, *w*) the XOR of the
*w*-bit chunks *x*\ [*kw* + *w* - 1 : *kw*] of the low *L* bits of *x*, with bits at *L* and above taken as zero.
The tables use the history lengths *L*\ :sub:`1` to *L*\ :sub:`4` = 16, 32, 64 and 128.

============ ======================================================================================
Field        Value
============ ======================================================================================
Base index   fold(``lkp_pc``, 48, 8)
Index of Ti  fold(``lkp_pc``, 48, 8) ^ fold(*G*, *L*\ :sub:`i`, 8)
Tag of Ti    fold(``lkp_pc``, 48, 12) ^ fold(*G*, *L*\ :sub:`i`, 12) ^ (fold(*G*, *L*\ :sub:`i`, 11) << 1)[11:0]
============ ======================================================================================

Provider
~~~~~~~~

Ti hits when it is enabled (its ``CTRL.TABLE_DIS`` bit sampled in L1 is 0) and the tag in its slot equals the
lookup's tag. The provider is the hitting table with the largest *i*, or the base table when none hits. The
prediction is the provider's value and confidence. L3 also records whether the base value equals the provider's
value (always true when the base provides).

Validation queue
----------------

The queue has ``VQ_DEPTH`` entries (32, accepted 24 to 32) and holds at most ``VQ_DEPTH`` - 1, so that head
equal to tail always means empty. Allocation writes the entry at the tail at the end of L3 and advances the
tail. Commit removes the head. A flush moves the tail back. An entry holds:

================ ====== ==========================================================================
Field            Bits   Use
================ ====== ==========================================================================
done             1      Result written back
wrong            1      Result differs from the prediction
used             1      ``pred_valid`` was high
stale            1      A table entry that it read has been reset since
base_equal       1      Base value equalled the provider's value at lookup
value            64     Prediction until writeback, then the result
provider         3      0 for the base table, *i* for Ti
confidence       3      Provider's confidence at lookup
useful           4      Useful bits of T1 to T4 at lookup
base index       8      Base index
indices          32     Indices of T1 to T4
tags             48     Tags of T1 to T4
history count    8      Count saved for a value flush
================ ====== ==========================================================================

That is 175 bits, about 5,600 flops at depth 32. Allocation writes through one clock gate per entry, and the
writeback fields through another. Each entry compares its own prediction with both results, so no 64-bit read
mux stands in front of the compare. The head is also kept one-hot, and the training fields of the next head
(flags, table indices and base index) are read into registers ahead of its commit. Ages compare as positions
relative to the head. Both candidates' flush distances are computed from registers, so that W2 only selects.
The branch flush's ``bfl_valid`` and ``bfl_qid`` are registered at the pins before any logic. The allocation that
L3 makes in the flush's own cycle is taken back in the next cycle, and a copy of the flush register by the pins
masks the prediction outputs, so the ports behave as :doc:`interface` states.

The history fold is prepared from the held history for each of the 0 to 4 new outcome bits, and the outcome
count only selects among the five folds. The event counters register each event and add it at the next edge, and
a read adds the pending event, so a read returns the count of :doc:`interface`.

Commit training
---------------

The decision is made in C1 from the head entry. *correct* is the inverse of its wrong flag. *stale* is its
stale flag, or a match with a reset write landing in the same cycle (see *Stale marking*). The LFSR value
before the step supplies random bits: *r*\ :sub:`p` = LFSR[6:0] for the provider and *r*\ :sub:`b` =
LFSR[14:8] for the base table. The probabilistic increment of a confidence *k* is

    inc(*k*, *r*) = *k* when *k* = 7, else *k* + 1 when (*r* & (2\ :sup:`P`\ :sub:`k` - 1)) = 0, else *k*

where ``P``\ *k* is field *k* of ``FPC``.

Base table, entry *b* = base index, on every commit of a written-back entry:
  - The value table takes the result at *b*.
  - *base_correct* is *correct* and base_equal.
  - The confidence flops at *b*, read live in C1 and written at the end of C1, take inc(confidence,
    *r*\ :sub:`b`) when *base_correct* and not *stale*, keep their value when *base_correct* and *stale*,
    and take 0 otherwise.
  - A commit with *base_correct* low resets entry *b*.

Provider Ti (*i* from 1 to 4), entry *e* = index of Ti:
  - Ti disabled in C1, which a provider can be when it was disabled after the lookup: no write. The cases
    below are those of an enabled Ti.
  - *correct* and not *stale*: the slot's confidence takes inc(saved confidence, *r*\ :sub:`p`) and the
    useful bit takes 1.
  - *correct* and *stale*: no write.
  - wrong, stale or not: confidence 0, useful 0, and the value table takes the result at *e*. This resets
    entry *e*. A wrong prediction therefore always clears the confidence of the entry it read, unless its
    table has been disabled since.

Allocation, when the prediction was wrong and ``ALLOC_EN`` is 1:
  - Only the tables Tj after the provider (*j* from provider + 1 to 4) that are enabled in C1 take part, and
    the useful bits saved from the disabled ones are ignored.
  - The target is the first enabled later table whose useful bit saved at lookup is 0. Its slot takes the
    lookup's tag, confidence 0 and useful 0, and its value table takes the result. This resets that entry.
  - When there is no such table but at least one enabled table follows the provider, each enabled later table
    has its useful bit cleared instead, by a masked write of that bit alone.
  - When no enabled table follows the provider, which is always so for T4, nothing is allocated or cleared.

Every metadata write is masked to the bits it changes, so the other three slots of the row keep their
contents. A commit writes each macro at most once.

LFSR
~~~~

A 16-bit Fibonacci LFSR with the polynomial x\ :sup:`16` + x\ :sup:`14` + x\ :sup:`13` + x\ :sup:`11` + 1.
One step is LFSR <= {LFSR[14:0], LFSR[15] ^ LFSR[13] ^ LFSR[12] ^ LFSR[10]}. It steps at the end of C1 for every
commit that removes an entry, and nowhere else. The reset value is 0xACE1.

Stale marking
~~~~~~~~~~~~~

A lookup reads a copy of the confidence and useful bits, and commit writes the copy back. A reset write (a
write that sets an entry's confidence to 0: a wrong base, a wrong provider, an allocation) could be undone by
an older copy. So a commit presented in cycle *n*, whose writes land at the end of cycle *n* + 2, marks stale
every lookup that read a reset entry at or before that edge and whose commit is presented in cycle *n* + 1 or
later. In C2 the reset writes are compared with the indices of every entry in flight, of the lookups in L1,
L2 and L3 (L1 reads at the same edge and gets the old data), and of the head decided in C1 in the same cycle.
A write that only raises a confidence or changes useful bits marks nothing, because a copy that misses such a
write loses an increment at worst.

Table disables
--------------

``CTRL.TABLE_DIS`` holds one disable for each tagged table, so that software can take a table with a failing
macro out of service (:doc:`interface`, section *Table disables*). The disables act in the select unit for
providing and in the update unit for writing. The macro reads, BIST and the initialization are unchanged.

Select unit
  Each table's disable is registered at the end of L1 (``l2_table_disable``), beside that table's lookup tag
  (``l2_table_tag``). In L2 it enters the tag compare as an early input, and a disabled table gives no hit
  whatever its slot holds. The flop is stable from the start of L2 while the slot arrives after the macro read,
  so nothing is added after the compare's result, and the longest-hit priority and the value mux are those of
  release 1.0. The ECO on the routed 1.0 database gates each compare at points inside it that have slack and
  keeps the 1.0 select cone. The macros of a disabled table are still read, and the lookup saves its useful bit
  like any other.
Update unit
  The training decision in C1 takes ``table_disable`` straight from the ``CTRL`` flops, with no copy of its own.
  A disabled provider is not trained or reset, and the allocation search and the useful-bit clearing see only
  the enabled later tables (*Commit training*). The C2 write registers hold what C1 decided, so a write landing
  in C2 is not checked against the disables again.

A ``CTRL`` write is performed in the ``clk`` cycle *k* in which *perform* and the held ``cfg_we`` are both high
(*Register port crossing*), and the disable flops take the new bits at the end of cycle *k*. A lookup samples
them at the edge that ends its L1, and a commit uses them during its C1. A lookup or commit whose L1 or C1 is
cycle *k* + 1 or later therefore uses the new bits, and one whose L1 or C1 is cycle *k* or earlier the old ones.
Work in each stage in cycle *k* meets the write as follows.

========= ========= =====================================================================================
Stage     Disables  Outcome
========= ========= =====================================================================================
L0        New       Its L1 is cycle *k* + 1.
L1        Old       ``l2_table_disable`` is loaded at the same edge as the ``CTRL`` flops, so it takes the
                    value they hold in cycle *k*.
L2        Old       The compare uses the bits sampled at the end of cycle *k* - 1.
L3        Old       The provider is already chosen.
C0        New       Its C1 is cycle *k* + 1.
C1        Old       The decision uses the bits of cycle *k*, and its table writes land at the end of cycle
                    *k* + 1. A table that the write disables can thus take this one commit's write after the
                    disable, and a table that it enables is not written by this commit.
C2        Old       The writes were decided in cycle *k* - 1 and land at the same edge as the new bits.
========= ========= =====================================================================================

A lookup in L1 to L3 in cycle *k* commits later with the new bits, like any entry in flight. An entry whose
provider is now disabled trains the base table and writes nothing into its provider, and a wrong one allocates
into an enabled later table. An entry looked up while a table was disabled can allocate into that table once it
is enabled, since its useful bit was saved from the slot all the same. ``TRACK_EN`` and ``PRED_EN`` are sampled
in L3, so a write that sets ``TRACK_EN`` with new disables tracks the lookups in L1 and L2 in cycle *k* with the
old ones. The reference model samples the disables at the same points.

In ``clk`` cycles the outcome is fixed in every stage. Software can't see cycle *k*, because the request reaches
the core through a synchronizer, so for software the order is free, and the disables are changed with the core
idle.

History
-------

The history is a 256-bit shift register with the youngest bit at position 0 and an 8-bit count, cleared by the
core reset. Accepting *k* bits sets H <= (H << *k*) | bits, with ``bro_taken``\ [0] ending at position *k* - 1
and ``bro_taken``\ [*k* - 1] at position 0. A rewind by *r* sets H <= H >> *r*, zeros entering at the top.
Because the rewind is a shift, the positions that no longer hold a bit of the current path always read zero,
however many rewinds follow each other. The lookup in L1 uses the history with the bits of its own cycle
already shifted in, which is what the register takes at the end of L1 when no flush intervenes.

The flush rules that decide the current count of a rewind are in :doc:`interface`, section *Flushes*.

BIST and initialization
-----------------------

BIST runs a March C- test on all 14 macros in parallel, over rows 0 to 127 (the metadata macros take part for
rows 0 to 63 only):

    ⇑(w0); ⇑(r0, w1); ⇑(r1, w0); ⇓(r0, w1); ⇓(r1, w0); ⇑(r0)

with all-zero and all-one 64-bit words and every mask bit set. In an element with a read and a write, both are
issued to the same row in the same cycle, and the read returns the old data. Each element takes 128 cycles,
and each read is compared one cycle later. A BIST whose ``START`` is performed in cycle *t* is busy in cycles
*t* + 1 to *t* + 769 and initializes in *t* + 770 to *t* + 833, and ``DONE`` reads 1 from *t* + 834. The
initialization clears the base confidence in its first cycle and the 64 metadata rows in 64 cycles. A BIST
changes only the macros, the base confidence, ``BIST`` and ``BIST_FAIL``. A macro that returned a wrong word
sets its bit in ``BIST_FAIL``:

====== ======================================================================================
Bits   Macros
====== ======================================================================================
0, 1   ``u_base_val0``, ``u_base_val1``
2 to 9 ``u_t1_val0``, ``u_t1_val1``, ``u_t2_val0``, ``u_t2_val1``, ``u_t3_val0``, ``u_t3_val1``,
       ``u_t4_val0``, ``u_t4_val1``
10-13  ``u_t1_meta`` to ``u_t4_meta``
====== ======================================================================================

BIST starts only with ``TRACK_EN`` and ``PRED_EN`` at 0, the queue empty and ``STATUS``\ [7:6] reading 0 in the
cycle of the write. No lookup is tracked while BIST or the initialization runs. Both ignore ``TABLE_DIS``, so the
macros of a disabled table are tested and its metadata rows are cleared like the others. The macro input muxes
sit in front of each macro's pins.

Register port crossing
----------------------

The crossing follows these equations exactly. Registers marked *no reset* are never reset.

``cfg_clk`` side, at each rising edge, with *reset* the synchronized register-port reset:

=============== ======================================================================================
Register        Next value
=============== ======================================================================================
ack_sync1       ack_out (0 in reset)
ack_sync2       ack_sync1 (0 in reset)
state           IDLE in reset. IDLE to WAIT when ``cfg_req`` and not ack_sync2. WAIT to DONE when
                ack_sync2. DONE to IDLE when not ack_sync2.
request         1 on IDLE to WAIT, 0 on WAIT to DONE (0 in reset)
hold            ``cfg_we``, ``cfg_addr``, ``cfg_wdata`` on IDLE to WAIT (no reset)
``cfg_ack``     1 on WAIT to DONE, else 0
``cfg_rdata``   read_data on WAIT to DONE, else 0
=============== ======================================================================================

``clk`` side, at each rising edge, with *core_reset* the synchronized core reset:

=============== ======================================================================================
Register        Next value
=============== ======================================================================================
request_sync1   request (no reset)
request_sync2   request_sync1 (no reset)
ack_level       1 when *perform*, else ack_level and request_sync2 (no reset)
read_data       on *perform*, the addressed register for a read and 0 for a write (no reset)
ack_out         ack_level and not *core_reset*
=============== ======================================================================================

*perform* is request_sync2 and not ack_level and not *core_reset*. The access takes place in the cycle of
*perform*. A transfer thus takes two edges into ``clk``, one to perform, one for ack_out, and two back into
``cfg_clk``. Because ack_level and read_data are not reset, a core reset neither repeats a performed access nor
loses its read data, and ``cfg_ack`` for it follows once ack_out returns after the reset. A register-port reset
drops the request level, and the ``cfg_clk`` side waits for the acknowledge to fall before it takes the next
request. The access is therefore performed at most once, since the requester drops ``cfg_req`` as
:doc:`interface` requires.

``ERR.CTRL_BUSY`` (release 1.2) is set at the end of a cycle in which a ``CTRL`` write is performed and the core
is not idle. The core is idle when the L1 pin register ``lkp_valid_q``, ``l2_valid``, ``l3_valid``, the C1 pin
register ``cmt_valid_q`` and the C2 training register ``c2_base_write`` are all 0 and the queue count that
``STATUS`` reads is 0. Every term is a register output or the count logic behind registers, so no input pin
reaches the new flop. The bit is cleared like the other ``ERR`` bits and by *core_reset*.

Peak workload
-------------

The peak workload is the ``workload`` run of the testbench. After a warm-up that installs tags, it presents a
lookup in every cycle for at least 4,000 cycles. Every lookup reads all 14 macros, hits the base table and at
least three tagged tables, and is tracked. Results differ from the predictions and toggle about half of the
value bits each cycle, so every commit writes the base value table, resets the provider and, unless T4 hits,
allocates into T4. Results come back on both writeback ports in bursts, and one commit is presented every
cycle in the sustained window. Standard-cell power is taken from this run, and each macro counts 1.5 mW.

Floorplan and power
-------------------

The outline is W x H with W = 1.5 H, sized for 52% utilization (cells, taps and macros over the core) at RTL
freeze. The south edge faces rename and execution and carries every lookup, prediction, writeback, branch and
flush pin in the neighbor's order. The north edge carries the register port, ``cfg_clk``, ``cfg_rst_n`` and the
scan pins. The 14 macros stand in one row along the north edge, in N or FN orientation, grouped by table, with
channels and soft blockages at their pin edges. The hash unit sits near the lookup and branch pins, the select
logic below the middle of the row, and the queue in the south middle and east by the writeback pins.

Signals route on M1 to M7. The grid uses M1 rails joined straight to M5 straps at a 3.6 um pitch (also over the
macros, to reach their M4 supply pins), M6 and M7 straps, and a power-only mesh on M8 and M9 of 2 um straps, the
deck's widest, in which three of every five straps are VDD. No VDD bump lies near either end of the macro row,
while two VSS bumps do, so VDD gets the larger share. Leaving out M2 rails gives about 12% of M2 back to signals. The package bumps sit on a 50 um pitch, VDD and
VSS alternating, with the first 25 um in from the lower-left corner. Each bump feeds its own rail's M9 straps
within 8 um of its centre. The static drop limit is 2.4% at the workload power, which is the specification's
3% at 1.25 times that power. The release run 9 read 2.20% VDD, 2.17% VSS at 36.65 mW.

Sizes
-----

The first synthesis at ``VQ_DEPTH`` = 32 gave 47,335 standard cells (7,821 flops) and 6,272 um\ :sup:`2` of
cell area. Depths of 29, 30 and 31 gave 42,708, 44,037 and 46,501 cells. The depth stays at 32, the planned value,
because 31 saves 800 cells of 47,000 and the queue depth bounds the predictions in flight. The validation queue
is 21,400 cells, select 8,300, commit update 7,500 and hash 6,500.

The outline follows from 52% utilization of cells, taps and macros over the core. The 14 macros cover
3,745 um\ :sup:`2` (ten of 8.36 x 33.6 um and four of 8.36 x 28.0 um). With a 1.08 um core margin and
W = 1.5 H, the die is 168.48 x 112.32 um, and the floorplan reads 52.8% utilization. The macro row is 33.6 um
deep along the north edge, with 7 um channels in front of the paired pin edges, which leaves about 77 um of
height for the logic below it. Those figures are from the first synthesis; the frozen netlist's are in *RTL
freeze* below.

RTL freeze
----------

The RTL is frozen at commit 32cd227, the last change to rtl/ and design.json (a restructuring of the queue, hash
and update paths for timing at placement). Runs 6 and 7 synthesized it at ``VQ_DEPTH`` = 32 into 45,941
standard cells and 14 macros, 6,044.6 um\ :sup:`2` of cell area. The 52% target then gives:

=============================== ================================================
Outline (die)                   171.936 x 114.480 um, 19,683 um\ :sup:`2`
Core                            169.776 x 112.320 um, 19,069 um\ :sup:`2`
Utilization at the floorplan    51.83%: cells 6,044.6, taps 94.7 and macros
                                3,745.3 um\ :sup:`2` over the core
Utilization after routing       64.41% in runs 7 to 9, with the clock tree,
                                repair and hold buffers (8,443.4 um\ :sup:`2`
                                of cells)
=============================== ================================================

The utilization figures are ``scripts/check_utilization_slvt.py`` on the floorplan and routed databases of run 7,
and of run 9, the release run, which gave the same figures.
From the freeze on, an RTL change needs a reason from a report, a review finding or a failing test, written in
its commit message, and coverage is part of ``make ci``.

Timing budget
-------------

At the slow corner a register-to-register path has about 1,050 ps for logic and wire after 35 ps of
uncertainty, 5% derate, clock-to-output, setup and the scan mux. Inputs leave 625 ps (750 ps for outcome
bits) and outputs need 500 to 550 ps outside, so every port is registered close to its pin. L2 spends about
240 ps in the macro with its 10% derate, and the rest goes on the slot mux, compare, priority, select fan-out
and wire. The macro clock pins hang on the register tree, so that they are not clocked earlier than their
flops. Flops and clock buffers use RVT, logic uses RVT and LVT, and SLVT is kept to the worst paths, at most
25% of cells.

In the release run 9 the worst setup path at SS has +5.9 ps, on the writeback compare into the W2 pick, and the L2
select path +15.5 ps, an estimate through the macros. runs/07_margins.rst gives every path class.

Release 1.2 by a metal-only ECO
-------------------------------

Release 1.2 adds ``ERR.CTRL_BUSY`` and ``ID`` revision 3 without touching a base layer. Every cell of release
1.1, its master and its place, fill included, stays as it is, and the logic is built from the spare groups that
release 1.1 placed. The 1.2 RTL and test changes are ``eco/release12.patch``, which make applies after
``eco/release11.patch`` to a copy in ``build/release12/``, and the copy is synthesized by the flow's own script
for ``equiv``. The stages run on release 1.1's final database, which must equal run 10's:

=========== ======================================= ====================================================
Stage       Script                                  Work
=========== ======================================= ====================================================
9_0         ``flow/metal_extract.tcl``              Parasitics of the start, for the taps' slack.
9_1         ``flow/metal_patch.py``                 Finds the signals by simulation and the spares by
                                                    place, and moves pins. Compares the patched netlist
                                                    with the 1.2 synthesis at every flop, macro and clock
                                                    gate input.
9_2         ``flow/metal_timing.tcl``               Setup at SS and hold at FF with the new branches
                                                    estimated, against release 1.1.
9_3         ``flow/metal_route.py``                 Routes the changed nets with every other wire held.
10          ``flow/metal_finish.tcl``               Antenna and grid checks, final views and GDS.
=========== ======================================= ====================================================

The patch taps each signal on a net with at least 30 ps of routed setup slack, a buffered copy where one exists,
and never in the fan-in of the allocation clock-gate enables. The L3 valid has no copy outside that fan-in, so
it is tapped at its register, whose worst path has 68.7 ps. Each gate goes to the nearest spare group that still
has a cell of its kind whose pins have free M2 tracks above them, and the flop for ``CTRL_BUSY`` is the spare
flop nearest to the read data flops that shares a clock leaf net with a chain flop. It goes right behind that
chain flop, so the new scan hop stays on one leaf. ``ERR`` bit 5 joins the register value ahead of the read data
mux, since the mux's own path from the core reset has no slack for further stages, and ``ID`` bit 0 bypasses the
gate that release 1.1 added. The patch writes the used spare pins to ``9_1_patch_spares.tsv``, which the spare
table, the chain table and the scan check read, and clears dont_touch on the used gates alone.

The router sees only the changed nets. Every other net loses its cell pins for the session, and its wire inside
the routing area stands both as special wires of the net and as obstructions, with a copy of each metal shape
lengthened by 48 nm along its layer, because the router keeps corner spacing only to obstructions and applies no
end-of-line rule to a held shape's end. A net that only gained pins keeps its wire, and its new branch is routed
from the kept pin nearest to the new ones and appended. A net that lost a pin, such as a tie net or the scan net
taken over by the new flop, is routed whole. A kept wire that its branch can't meet cleanly is routed whole in a
second attempt. Everything is put back after routing, and M8, M9 and V8 carry no signal. There is no repair
stage: sign-off's timing passes on the routed patch (runs/09_release12.rst), and a miss would have to be closed
by routing or a spare buffer pair.

Speed grade at 900 MHz
----------------------

``margao_vp_900`` is a faster grade of the same block for the same core. It has release 1.2's function cycle for
cycle and the footprint, pins, pin order and bump array of the 800 MHz block, so that it drops into the same
place of the core's floorplan. It is a new implementation from synthesis to GDS, not an ECO, and releases 1.0 to
1.2 stay as they are. Its targets are the specification's, with the core clock at 900 MHz:

=============================== ====================================================================
Core clock                      ``clk`` 1.111 ns in ``func`` at SS (900 MHz, held below 1.1111 ns)
Scan shift                      Both clocks at 10 ns in ``shift``
Crossings and reset pins        Bounded by one core period, 1.111 ns
Port budgets                    As at 800 MHz, in ps (625, 500 and 625 ps in, 500 and 550 ps out,
                                4.5 ns on the register port)
Macro power                     1.6875 mW each (1.5 mW scaled to 900 MHz)
Static drop                     2.4% per rail at the workload power
SLVT                            At most 25% of cells
Outline                         171.936 x 114.480 um, pins and bumps as release 1.2
=============================== ====================================================================

The limits are ``signoff/margao_vp_900.limits.toml`` and the configuration ``signoff/margao_vp_900.toml``.

Build tree
~~~~~~~~~~

The speed grade is built in ``build/grade900/src``, a copy of release 1.2's sources (both ECO patches applied)
with a build folder of its own. ``make grade900-sources`` writes the copy, and ``make grade900-synth`` to
``make grade900-finish`` run one stage of the flow in it. Only the files of ``grade900/`` differ:

================================== =================================================================
``grade900/settings.tcl``          Sources ``flow/settings.tcl`` and sets the core period (1,111 ps),
                                   the fixed die size, the bumps file, the floorplan-time power
                                   (45 mW, 1.6875 mW a macro) and the spare groups
``grade900/constraints/*.sdc``     The 800 MHz constraints with the period and the 1,111 ps bounds
``grade900/design_changes.json``   The keys of the design description that differ: ``clocks`` and
                                   ``flow``
================================== =================================================================

The copy's ``design.json`` takes those keys, and its vectors are made at 1.111 ns. The description for sign-off
(``build/grade900/design.json``) is release 1.2's, with the clocks, the flow settings and constraints and the
copy's vector folder. ``scripts/design_copy.py`` writes it and fails if it differs from release 1.2's in any
other key. The flow scripts are shared with the releases and take the speed grade's settings by options that
the releases do not set:

=============================== =====================================================================
``flow/common.tcl``, ``synth``  Read the settings that ``design.json`` names (``SETTINGS``)
``flow/floorplan.tcl``          ``die_size`` fixes the outline on the same row and site steps, and
                                ``bumps_file`` names the feed points file
``flow/place.tcl``              ``spare_groups`` adds release 1.1's 28 spare groups after global
                                placement (``flow/spare_groups.tcl``, which ``flow/eco_spares.tcl``
                                uses too), clocks the spare flops from ``clk`` and keeps them off
                                the chains
=============================== =====================================================================

Because those scripts are shared, make compares each release's final files with its release run: release
1.0's database with run 9, release 1.1's with run 10, and release 1.2's database and GDS with run 11.

Outline and pins
~~~~~~~~~~~~~~~~

The die size is set, not sized from the netlist, and the M5 strap pitch and offset stay, so the pin placer puts
every pin on the same track as in release 1.2. The configuration's ``[frozen]`` section compares ports, pins,
pin order and outline with release 1.2's final database. The floorplan writes its bump feed points to the copy's
build folder, and make stops unless they equal ``signoff/margao_vp_900.bumps.toml``. ``make grade900-checks``
runs sign-off's early checks, the floorplan check and the utilization check on the placed database. The
utilization at floorplan stays in the band of 52 +- 2 points, which bounds what RTL changes and synthesis may
add to about 6.8% of cell area.

Bench at a second period
~~~~~~~~~~~~~~~~~~~~~~~~

A vector set states its periods in its header, and the bench runs its clocks at exactly those periods. At
1.25 ns a ``cfg_clk`` cycle is 8 core cycles (10 ns), and at 1.111 ns it is 9 (9.999 ns), so the two clocks
never drift against each other and every crossing falls in the core cycle that the model predicts. The generators
take both from ``design.json`` unless ``--clk-ps`` and ``--cfg-ratio`` are given (``tests/gen/README.rst``). The
vector files of releases 1.0 to 1.2 at 1.25 ns are unchanged. Once the speed grade's baseline has landed, the
bench is locked (testbench, model, generators, vectors, macro models, design description and ECO patches).

Closure at 900 MHz
~~~~~~~~~~~~~~~~~~

Release 1.2's RTL routed at 900 MHz as it stands (run 13) missed setup by 8.6 ps on the four bits of
``u_update.c2_meta_write``, had one net over the slew limit, and dropped 2.51% on VDD and 2.42% on VSS against
2.4%. The speed grade removes each cause. Its aims, inside the limits, are every class of the margin table at
least +10 ps at SS in ``func`` after sign-off's extraction, hold at least +10 ps at FF, a drop of at most 2.3% on
each rail at the workload power, and SLVT far below 25%.

The RTL changes are ``grade900/rtl.patch``, which make applies to the speed grade's copy after release 1.2's
patches. It may change ``rtl/`` alone.

=================================== ===========================================================================
Change                              Effect
=================================== ===========================================================================
``head_provider``, ``head_useful``  Registered from the next head's entry, with the ``alloc_next_head`` bypass
                                    that ``head_table_index`` already has (7 flops). The training decision then
                                    starts at flops, and the table disables are still applied in C1.
Writeback value copies              ``wb0_value`` and ``wb1_value`` are registered once for every group of eight
                                    queue entries (4 groups at depth 32, 3 at 24, 384 more flops), and each
                                    entry compares with its group's copy, so each copy drives 8 entries, not 32.
=================================== ===========================================================================

The read-ahead is safe because only an allocation writes an entry's provider and useful bits, and the entry
that becomes head at an edge is either the head or the one after it. A formal miter of the two versions of
``vp_vq`` (``make grade900-formal``) proves them equal at depths 32 and 24, and a checker bound into the speed
grade's simulation (``make grade900-hazards``) counts the read-ahead's hazards on the bench's runs: allocation
into the next head, a head that stays, back-to-back training of one entry, and a ``TABLE_DIS`` write just before
a training commit. It also asserts that the base confidence clear meets an empty queue.

The synthesis keeps the copies apart (a ``keep`` attribute on their process), and the utilization at floorplan
rises from 51.84% to 52.59%, inside the band of 52 +- 2 points. The placer puts the copies beside the queue
entries they feed, a median of 47 to 60 um from their pins rather than within 30 um. The writeback input class
still gains margin, because each pin now drives four registers near its entries instead of one that fans out
to all 32.

Clock
^^^^^

The macros' clock buffers take the input of the nearest leaf buffer, as at 800 MHz. A BUFx8 there took 85 to
93 ps to drive a macro's two clock pins (25 fF each) at SS, which clocked the macros about 55 ps after the mean
register. The speed grade uses a BUFx12f (``macro_clock_buffer``), which advances the macros by 20 to 24 ps, inside
the window of 6 to 24 ps in which both the L2 select and the paths into the macros keep their margin.

Supply
^^^^^^

Run 13's worst nodes were the macro clock buffers, whose current ran up to 2.7 um along M1 rails to the nearest
M5 strap. With ``macro_clock_buffer_on_straps``, each buffer stands centred on the channel's M5 strap pair nearest
its macro's pin edge, and a second buffer on the same pair takes the row below. The 800 MHz grid is kept as it
is, so the pins stay on the same tracks.

Repair after routing
^^^^^^^^^^^^^^^^^^^^

The speed grade's ECO stage is release 1.1's repair rounds (``eco_stage repair``): flavour swaps, then sizing
and buffers for slew, setup and hold on the extracted layout, with the changed nets rerouted, up to three rounds.
Hold is repaired to 12 ps and the rounds go on while it reads under 10 ps, since sign-off's extraction took
about 12 ps of the 20 ps that the routing stage left at 800 MHz.

Result
^^^^^^

Run 17 built the speed grade from a clean build folder and signed it off (runs/11_speed_closure.rst). Run 19,
release 2.0's ``make signoff`` from a fresh clone, rebuilt the same database byte for byte and signed it off again
with the same figures (runs/12_release20.rst):

============================ ======================== ==================================================
Figure                       Aim                      Run 17 at sign-off
============================ ======================== ==================================================
Setup at SS, ``func``        every class +10 ps       +9.9 ps (clock-gate enables); every other class
                                                      +15.2 ps or more
Hold at FF                   +10 ps                   +11.0 ps
Drop at 42.35 mW             2.3% a rail              1.54% VDD, 1.51% VSS
SLVT                         far below 25%            4.8% of cells
============================ ======================== ==================================================

The clock-gate enables miss their aim by 0.1 ps. Their worst path runs from the tail through a writeback's
in-flight check and write decode to an entry's result clock gate.

Derivative with a 24-entry validation queue
-------------------------------------------

``margao_vp_q24`` is an area derivative for cores that keep fewer predictions in flight. The specification
accepts a validation queue of 24 to 32 entries and names the depth as what moves the area most. The derivative
is release 1.2's function at ``VQ_DEPTH`` = 24 and 800 MHz, a new implementation from synthesis to GDS on its own
smaller outline, released as 3.0. Releases 1.0 to 2.0 stay as they are. Its targets are release 1.0's, with the
size and the outline its own:

=============================== ====================================================================
Core clock                      ``clk`` 1.25 ns in ``func`` at SS; ``cfg_clk`` 10 ns, asynchronous
Scan shift                      Both clocks at 10 ns in ``shift``
Ports, macros, supply, layers   Release 1.0's port budgets, 1.5 mW a macro, 2.4% drop a rail at the
                                workload power, signals on M1 to M7, M8 and M9 for supply
Size                            At most 80,000 cells (twice an estimate of 40,000)
Outline                         At most 17,500 um\ :sup:`2`
=============================== ====================================================================

The limits are ``signoff/margao_vp_q24.limits.toml`` and the configuration ``signoff/margao_vp_q24.toml``.

One depth setting
~~~~~~~~~~~~~~~~~

The depth is the ``vq_depth`` of the settings that the design description names. The Makefile takes it from
those settings (or from ``flow/settings.tcl`` when they do not set it again) and passes it to synthesis, which
elaborates the top with ``-G VQ_DEPTH``. The derivative's copy of the sources takes the same value as the top's
parameter default (``scripts/design_copy.py depth``), so that the bench's generators, which read that default,
``rtl``, ``equiv`` and ``gatesim`` see the synthesized design. Before the floorplan,
``flow/scripts/check_depth.py`` counts the queue entries that the netlist names and stops the flow unless they
equal the RTL default and the settings. ``make q24-depth-check`` (in ``make ci``) runs it on the derivative's
netlist and then on release 1.2's 32-deep netlist, where it must fail.

Build tree
~~~~~~~~~~

The derivative is built in ``build/q24/src``, a copy of release 1.2's sources (both ECO patches applied) with a
build folder of its own, as the speed grade is. ``make q24-sources`` writes the copy, and ``make q24-synth`` to
``make q24-finish`` run one stage of the flow in it. Only the files of ``q24/`` differ:

================================== =================================================================
``q24/settings.tcl``               Sources ``flow/settings.tcl`` and sets ``vq_depth`` 24, the fixed
                                   die size, the bumps file, the spare groups after global placement,
                                   the macro clock buffers on the channels' straps, the slew margin
                                   at global route and the repair stage after routing
``q24/constraints/*.sdc``          The 800 MHz constraints
``q24/design_changes.json``        The ``flow`` key of the design description
================================== =================================================================

No RTL patch is needed (``q24/rtl.patch`` would be applied after release 1.2's patches and may change ``rtl/``
alone). The description for sign-off, ``build/q24/design.json``, is release 1.2's with the flow settings and
constraints, the copy's files and its vectors, which the locked generators make at depth 24.

Synthesis
~~~~~~~~~

The flow's synthesis of release 1.2's sources at depth 24 (run 21) against release 1.2's at 32:

============== ================= ================= ======================
Unit           Cells 24 (32)     Flops 24 (32)     Area um\ :sup:`2` 24 (32)
============== ================= ================= ======================
``u_vq``       18,242 (23,633)   4,375 (5,783)     2,871.5 (3,776.5)
``u_select``   8,393 (8,355)     1,109 (1,109)     1,030.3 (1,027.0)
``u_hash``     6,423 (6,347)     264 (264)         712.5 (704.5)
``u_update``   2,854 (3,694)     193 (193)         371.7 (475.6)
``u_regs``     1,302 (1,318)     215 (215)         172.8 (175.3)
``u_bist``     1,286 (1,277)     28 (28)           127.1 (128.0)
top and rest   1,151 (1,088)     380 (380)         180.0 (173.1)
Total          39,651 (45,712)   6,564 (7,972)     5,465.8 (6,460.0)
============== ================= ================= ======================

With the 14 macros that is 39,665 instances. Once placement removes the synthesis buffers, the cells cover
5,108.0 um\ :sup:`2`.

Floorplan
~~~~~~~~~

At 52% of cells, taps and macros over the core, on a 1.5:1 rectangle with the 1.08 um core margin, the outline
is 162.000 x 108.000 um (17,496 um\ :sup:`2`, 11.1% less than 19,683 um\ :sup:`2`). ``die_size`` fixes it. The 14
macros keep the one row along the north edge, in the same order and pairing; the row is 117.04 um of macros over
the 159.84 um core, so the seven channels in front of the paired pin edges are 6.102 um wide, and the 3 um soft
keep-outs in front of both pin edges cover each channel. About 71 um of height remains below the row. The 401
pins keep the pin order file and edges, spread over the new width between the M5 straps. The grid is release
1.0's, laid from the new outline: six bumps, VDD at (25, 25), (125, 25) and (75, 75) and VSS at (75, 25),
(25, 75) and (125, 75), each feeding its own rail's M9 straps within 8 um (``signoff/margao_vp_q24.bumps.toml``,
which the floorplan writes and make compares).

The spare tiling of at most 25 um below the macro row gives 7 columns over 159.84 um and 3 rows over 71.2 um:
21 groups (231 cells) at release 1.1's density and with its masters.

Channels and supply
~~~~~~~~~~~~~~~~~~~

Each macro clock buffer stands centred on a full-height M5 strap pair in its channel
(``macro_clock_buffer_on_straps``), and no channel strap is thinned or cut. If the channels had overflowed at
global route, tracks would have been freed by placing the BIST muxes and hold buffers below the row and by
routing over the macros on M6 and M7; they did not (below).

The grid is judged before detailed routing by the calibrated drop analysis: the floorplan stage's analysis on
the clock-tree database's placement, with its instances' powers at sign-off's 0.7 V (``make q24-power``,
``make q24-drop-check``). Sign-off's power check needs a routed database; on the clock-tree database it
simulates the workload on its netlist and then stops at extraction. ``scripts/placed_power.tcl`` takes that
activity and times the database at the typical corner with wires estimated from the placement. Sign-off's
``ir`` on the routed design is the final judge.

Timing
~~~~~~

The queue's compare fan-out drops from 32 to 24 entries and the logic area by about 11%. The aims are the speed
grade's at 800 MHz: every class of the margin table at least +10 ps at SS in ``func`` after sign-off's
extraction, hold at least +10 ps at FF, and SLVT far below 25%. Clock tree, repair and ECO stage are release
1.0's with the speed grade's improvements that apply at 800 MHz: the macro clock buffers on the channels' strap
pairs and release 1.1's repair rounds after routing (``eco_stage repair``, hold repaired to 12 ps, rounds while
it reads under 10 ps). The macro clock buffers keep the leaf buffer's master, as at 800 MHz.

Result
~~~~~~

Run 22 built the derivative in the working build and signed it off; run 23, release 3.0's ``make signoff`` from
a fresh clone of bd85174, gave the same netlist and GDS byte for byte, and ``signoff run --release`` passed on its
layout with the same figures (runs/13_release30.rst):

============================ ======================== ==================================================
Figure                       Aim                      Run 23 at sign-off
============================ ======================== ==================================================
Setup at SS, ``func``        every class +10 ps       +24.4 ps every path; lowest class +32.6 ps (L2
                                                      select and out of the macros, est.)
Hold at FF                   +10 ps                   +11.4 ps
Drop at 35.34 mW             2.3% a rail              1.22% VDD, 1.19% VSS; before detailed routing the
                                                      calibrated analysis read 1.29% and 1.26% (run 21)
SLVT                         far below 25%            2.45% of 46,991 cells
Utilization                  52 +- 2% at floorplan    52.87% at floorplan, 64.72% after routing
============================ ======================== ==================================================

The global route of the clock-tree database had no overflow, so no BIST mux or hold buffer was moved out of the
channels and no route was sent over the macros. In run 21 the ECO stage's reroute of a wire buffer and a resized
cell beside the macro row left shorts against kept wires; the 35% slew margin at global route
(``route_slew_margin_pct``) leaves the ECO stage nothing to mend, and it kept the routed database in runs 22 and
23.
