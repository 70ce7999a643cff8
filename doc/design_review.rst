Design review
=============

The plan was reviewed before any design work by working concrete cases through it: area and pin counts
against the floorplan, timing budgets across boundaries and corners, clock and power plans, and the design's
own hazards. Each finding below was shown with a failing case. The plan and the specification (:doc:`plan`,
:doc:`interface`) carry the fixes, and the last column names the test or run that covers each one. A second
reading of the plan added cases S1 to S4. Release 1.1, which adds the table disables by a functional ECO on the
signed-off layout, had the same review of its plan against the requirements and the released specification,
which found R12 to R15. Three lesser points went into the documents without a row of their own. Spare flops
are left free of dont_touch and take a clock leaf of the core tree in the ECO. A core reset clears
``TABLE_DIS`` and ``BIST_FAIL``, and software writes the disables again after it. A skipped read of a disabled
table would use the compare's own L1 sample, and the design skips none.

Release 1.2, which adds ``ERR.CTRL_BUSY`` in metal and vias alone with the spare cells of release 1.1, had the
same review, which found R16 to R20. Its lesser points went into the plan directly. ``frozen`` holds M8, M9 and
V8 as layers. No diode is inserted, since a diode is a base-layer cell. The ``ID`` change bypasses release
1.1's read-back gate of bit 0 in metal. The interface says what the ``CTRL`` writes after a BIST do to
``CTRL_BUSY``. The 1.2 stages have scripts of their own, so that the stamps of the 1.1 stages stay as they are.

The 900 MHz speed grade had the same review of its plan, which found R21 to R25. Its lesser points went into the
plan. Clocking an output register early gains at most about 55 ps (5% of the period from the mean arrival) and
needs a ``[[timing.offset]]`` entry. Writeback register copies were to stand within 30 um of the pins, since
those inputs kept only about 54 ps at 1.111 ns. The placer put them a median of 47 to 60 um from their pins, beside
the entries they feed, and the writeback input class rose to +89.9 ps after the clock tree (run 14) and +89.6 ps at
sign-off (run 17), so no placement rule was added. The speed grade's design description differs from release
1.2's in the period, the vector folder, the flow settings, the constraints and the root of its RTL files alone.
The plan of its closure had the same review, which found R26 to R30. The plan of the derivative with a 24-entry
validation queue had the same review, which found R31 to R33; queue wrap and full at 24, queue IDs 24 to 31,
flushes, resets, scan, BIST, outline and utilization, pins, bumps, channel capacity, run time and port timing held
up in it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - At a full queue of 32 with head equal to tail, a branch flush naming the tail can mean "none squashed" or
       "all squashed".
     - High
     - The queue holds at most ``VQ_DEPTH`` - 1 entries, so head equal to tail always means empty.
     - Bench run ``review``, sections ``R1_full_queue_branch_flush_tail`` and ``R1_full_queue_branch_flush_head``.
   * - R2
     - A commit presented one cycle after a wrong used writeback trains on the predicted value, and the next
       instruction, which consumed the wrong value, commits before the value flush.
     - High
     - The core commits a tracked instruction no earlier than four cycles after its writeback.
     - Bench run ``review``, section ``R2_commit_four_cycles_after_wrong_writeback``, and the core agent's assertion on the four-cycle rule.
   * - R3
     - A value flush and a branch flush in flight together rewind the history onto a squashed path, or move the
       tail past squashed entries.
     - High
     - Only the oldest flush takes effect. W2 drops a value flush that a branch flush at the same edge covers,
       and a branch flush presented in the two cycles around ``vfl_valid`` that names a younger point is ignored.
     - Bench run ``review``, sections ``R3A_*`` (an older branch covers the value flush) and ``R3B_*`` (a younger branch is ignored).
   * - R4
     - A lookup launched in the cycle that a value flush reaches the core takes an entry that is never written
       back, and each such flush leaks one entry until the queue is full for good.
     - High
     - Lookups and outcome bits presented in the cycle of ``vfl_valid`` are discarded, and the flush kills
       every lookup under way.
     - Bench run ``review``, section ``R4_lookup_and_bits_in_flush_cycle``, and run ``queue``, sections ``queue_value_flush_chain`` and ``queue_after_flushes``.
   * - R5
     - Each tracked instruction is written back once, so 1,000 cycles hold about 1,032 validations against a
       goal of 2,000, and a hit in all four tagged tables can't allocate.
     - High
     - ``validations_per_kcycle`` counts over the cycles in which both writeback ports carry a result. The peak
       workload hits the base table and at least three tagged tables and allocates unless T4 hits.
     - Bench run ``workload`` (FIGURE lines) and the power check on it.
   * - R6
     - The kit Liberty charges 1.345 pJ a clock edge and 129 uW of leakage, so each macro would count about
       4.3 mW on top of the 1.5 mW of the specification.
     - High
     - Sign-off reads run-time Liberty copies with the internal power and leakage removed.
     - signoff power check, macro power 21 mW.
   * - R7
     - Three bumps a rail fed at one point each can't hold a 2.4% drop.
     - High
     - Each bump feeds its own rail's M9 straps within 8 um of its centre, the M8 and M9 mesh is dense, and the
       drop is judged at floorplan time.
     - Floorplan-time IR run and signoff ir check.
   * - R8
     - A commit writes confidence 7 from a copy read before another commit reallocated the entry.
     - Medium
     - A commit that resets an entry marks every reader of it stale, and a stale commit raises no confidence.
     - Bench run ``review``, section ``R8_stale_commit_keeps_confidence``, and run ``tables``, sections ``tables_stale_*``.
   * - R9
     - A rewind of more than 128 bits needs history that the buffer no longer holds.
     - Medium
     - No larger buffer. Repair is exact while the bits are held, and older positions read zero.
     - Bench run ``review``, section ``R9_200_bit_rewind``.
   * - R10
     - An acknowledge in flight when the core reset arrives pulses ``cfg_ack`` for nothing, or a reset clears
       read data while the other side samples it.
     - Medium
     - The hold and read data registers and the acknowledge level are not reset, so a transfer is performed
       exactly once and acknowledged with its data. A core reset lowers the acknowledge that the ``cfg_clk``
       side samples, so a transfer waiting for the core is acknowledged only after the reset. An acknowledge
       already inside the ``cfg_clk`` synchronizer when the reset arrives still completes, since its access
       was performed.
     - Bench run ``review``, sections ``R10_*``, and run ``resets``, sections ``core_reset_during_*`` and ``cfg_reset_during_*``.
   * - R11
     - The locked cell limit of 92,000 passes 138,000 synthesized cells.
     - Medium
     - None: the specification's 46,000 is an estimate, and the size is steered by ``VQ_DEPTH`` at the first
       synthesis and reported against 46,000.
     - First synthesis, recorded in runs/.
   * - S1
     - A full-confidence lookup that gets no queue entry is still delivered to rename and never validated.
     - High
     - ``pred_valid`` is high only with ``pred_track``.
     - Bench run ``review``, section ``S1_untracked_full_confidence_lookup``.
   * - S2
     - Staleness keeps a wrong prediction from clearing its confidence, so every loop iteration flushes again.
     - High
     - A wrong prediction always clears the confidence of the entry it read. Staleness blocks only increases
       and setting the useful bit.
     - Bench run ``review``, section ``S2_wrong_stale_prediction_clears_confidence``.
   * - S3
     - Readers that read an entry between a commit's decision and its table write are not marked stale.
     - Medium
     - The reset writes are compared in the cycle they land with every entry in flight, every lookup in L1 to
       L3 and the head decided in that cycle.
     - Bench run ``review``, sections ``S3_pending_reset_write_*`` (L1, L2, L3, the head and after).
   * - S4
     - Two rewinds of 100 bits in succession need bits that newer squashed outcomes overwrote.
     - Medium
     - The history is a shift register that rewinds by shifting down, so positions without a true bit read
       zero after any number of rewinds.
     - Bench run ``review``, section ``S4_two_100_bit_rewinds``.
   * - R12
     - Software written for release 1.0 writes ``CTRL`` = 0 for BIST and ``CTRL`` = 0x7 after it, and the
       testbench's BIST and queue cases also write ``CTRL`` with bits 3 to 6 at 0. With per-table enables at
       those bits that reset to 1, both writes switch off every tagged table, and only the base table predicts
       from then on.
     - High
     - The bits are disables (``TABLE_DIS``) that reset to 0. ``CTRL`` still resets to 0x00000007, and a write
       of zeros there keeps every table in service.
     - Bench run ``disables``, section ``disables_r12_old_constants`` (the 1.0 writes around BIST, then each of
       T1 to T4 provides), and runs ``bist`` and ``queue``, whose vectors are those of release 1.0.
   * - R13
     - Forcing a miss after each table's compare result adds a gate level to the L2 path (macro read, compare,
       longest hit, value mux), about 15.5 ps at SS by estimate. Copying the fan-in cones of ``l3_provider``,
       ``l3_confidence`` and ``l3_value`` into the patch puts about 8,000 unrepaired select cells back into a
       locked layout at 64% utilization.
     - High
     - Each table's disable is registered in L1 beside its lookup tag and enters the tag compare as an early
       input. The patch is the smallest change, inserted into the 1.0 netlist by a script that finds its points
       by query, and keeps the 1.0 select cone. ``equiv`` proves it against the 1.1 RTL as the flow synthesizes
       it, and L2 is timed first.
     - The ECO's patch report ``7_1_patch.txt`` (87 cells added, each compare gated at points with slack, the
       1.0 select cone kept), and the L2 select and W2 pick rows of the margin table in run 10.
   * - R14
     - The ECO repair upsizes a kept driver to a wider cell, and detailed placement moves it to a legal site.
       The ``frozen`` check fails on any start cell that moved, and only removed cells and added flops were
       listed as exceptions.
     - High
     - A kept cell is resized only where the larger cell fits without moving, and a buffer is inserted
       otherwise. Kept cells stay locked.
     - Sign-off's ``frozen`` check in run 10 with placement kept, and its ``cells_moved`` figure of 0 in the run
       record.
   * - R15
     - ``u_t4_meta`` fails BIST and T4 is disabled. Its rows stay cleared, so every lookup saves a T4 useful bit
       of 0. A wrong T2 provider with T3 useful finds no enabled target, and since T4 counts as not useful the
       useful bits are not cleared either. T3 keeps its useful bit and the instruction never gets a longer
       entry.
     - High
     - The useful bits saved from disabled tables are ignored. The target is the first enabled later table with
       useful 0. With none, every enabled later table has its useful bit cleared, and with no enabled later
       table nothing is written.
     - Bench run ``disables``, section ``disables_r15`` (T4 disabled, T3 useful, a wrong T2 provider twice,
       checked against the model: the first commit clears the useful bit of T3 and the second allocates into
       T3).
   * - R16
     - Idle taken from ``lkp_valid`` and ``cmt_valid`` at the pins runs about 210 um of wire from the south
       edge through RVT x1 spare gates to a flop beside the register file, 400 to 650 ps more than the path to
       the pin register, and puts a new setup arc on both inputs into the hand-off Liberty. The first plan also
       named a commit stage C3 that has no register.
     - High
     - Idle comes from registered signals only: the L1 pin register, the L2 and L3 valids, the C1 pin register,
       the C2 training register and a queue count of 0. Work at the pins in the cycle of the write already uses
       the new ``CTRL`` and is not counted.
     - :doc:`interface`, section *Core idle and CTRL_BUSY*. Bench run ``registers`` (a ``CTRL`` write in each
       stage, queue empty and not). Setup at SS before routing (``9_2_timing.txt``) and at sign-off, with the
       input rows of the margin table against release 1.1.
   * - R17
     - The nearest chain to the register file can be the ``cfg_clk`` chain. A ``clk`` flop on it fails the
       scan check, the floorplan check and the chain table, and its hop crosses two unrelated trees.
     - High
     - The spare flop joins a ``clk`` chain, never the ``cfg_clk`` chain.
     - ``scripts/check_scan.py --used`` on the final netlist, and the chain table of ``make handoff``, each
       shown failing on a spare flop placed on the ``cfg_clk`` chain.
   * - R18
     - The spare flop's leaf is fixed. Between two chain flops chosen by distance, the new hop carries the
       arrival difference of two leaves, and with SDFHx1 clock-to-QN of about 50 ps at FF it fails hold once
       that difference passes about 33 ps. Only spare buffers could pad it.
     - High
     - The spare flop goes directly behind a chain flop on its own clock leaf net and takes over that flop's
       scan connection.
     - Hold at FF before routing (``9_2_timing.txt``, both hops of the spare flop) and at sign-off, and the scan
       shift simulation of ``scripts/check_scan.py`` through the changed chain.
   * - R19
     - Every spare gate is dont_touch, so the first pin move fails. With the flag cleared, the spare table fails
       on each used gate, the chain table refuses a spare flop on a chain, and the drc window count finds no
       added cell.
     - High
     - The patch clears dont_touch on the spare gates it uses and writes the list of used spare pins
       (``9_1_patch_spares.tsv``). The spare table, the chain table and the scan check read it, and the window
       count takes the windows of rerouted nets.
     - ``make handoff`` (spare table with used and free cells), ``check_scan_metal`` in ``make signoff`` and
       ``make drc-windows`` on the 1.2 GDS, each shown failing once on a bad input.
   * - R20
     - The idle signals feed the allocation clock-gate enables and the queue registers. Rerouting each tapped
       net whole and adding a pin can cost several ps where release 1.1 needed four flavour swaps, which a
       metal-only change forbids.
     - High
     - Taps only on nets with at least 30 ps of routed slack, preferring buffered copies, and none in the fan-in
       of the allocation clock-gate enables. Tapped nets keep their wires and only the new branches are routed,
       with every other net held. The patch is timed with estimated branches before routing.
     - ``frozen`` with ``nets_rerouted`` at most the nets whose pins changed, and setup and hold at sign-off in
       run 11 with the margin table against run 10. The L3 valid has no copy outside the enable fan-in, so it
       is tapped at its register (68.7 ps of slack), and runs/09_release12.rst lists this.
   * - R21
     - The bench fixes its period at 1.25 ns and ends every run at another period with BENCH FAIL, and the
       generators interleave the clock edges as they fall at 1.25 and 10 ns. Played faster, every register-port
       and reset crossing moves to another core cycle, and 1.111 ns against 10 ns drifts 1 ps a ``cfg_clk``
       cycle.
     - High
     - A vector set states its periods, the generators take the core period and a whole number of core cycles
       to one ``cfg_clk`` cycle (1.25 ns and 8, 1.111 ns and 9), and the bench runs its clocks at the set's
       periods in whole picoseconds and checks every edge.
     - Release 1.2's twelve runs at 1.111 ns at depths 32 and 24 (``make ci``: ``signoff-quick`` and
       ``check-depth`` in the speed grade's copy), every vector file of releases 1.0 to 1.2 unchanged at
       1.25 ns, and a 1.25 ns set refused at 1.111 ns (runs/10_speed_baseline.rst).
   * - R22
     - The floorplan sizes the die from the netlist. 3.2% more cell area gives 174.960 x 116.640 um, over the
       area goal, and pins move with any change to the outline or the M5 straps.
     - High
     - The speed grade's settings fix the die size, the M5 straps stay, ``[frozen]`` keeps ports, pins, pin
       order and outline against release 1.2, and the utilization check holds 52 +- 2 points at floorplan.
     - ``frozen`` on the placed database (4 of 4 items) and ``make grade900-checks`` (utilization 51.84% at
       floorplan) in runs/10_speed_baseline.rst. ``frozen`` at a full sign-off is open until the speed grade
       is routed.
   * - R23
     - The SDC files and stages name the build folder and 1,250 ps, and the floorplan overwrites the releases'
       bump file. Edited in place, every change rebuilds all three releases unchecked.
     - High
     - A copy tree with its own settings, constraints, build folder and bump file. Shared scripts change only
       by options the releases do not set, and make compares release 1.2's final database and GDS with run 11.
     - Run 12, the release chain from a fresh clone after the shared scripts changed, with all three digests
       equal, and the new comparison shown failing on a changed GDS (runs/10_speed_baseline.rst).
   * - R24
     - The 800 MHz grid read 2.20% and 2.17% at sign-off. Scaled to 900 MHz with 1.6875 mW a macro, both rails
       reach about 2.48% and 2.44%, over the 2.4% limit, and M8, M9 and M5 can't change.
     - High
     - The drop has to come from M6 and M7 straps and vias over the macro row and the north half, and from the
       places of the macro clock buffers. The floorplan-time analysis takes 1.6875 mW a macro and 45 mW.
     - Closed by the buffers' places alone. Run 13's worst nodes were the macro clock buffers, whose current ran
       along M1 rails to a strap. Centred on the channels' M5 strap pairs, they leave 1.54% on VDD and 1.51% on
       VSS in sign-off's ``ir`` on run 17 (runs/11_speed_closure.rst). An M7 rework with via stacks read 1.58%
       and 1.52% on run 13's layout and was not kept.
   * - R25
     - Under a locked pending list the project may only narrow rows or add 'tool:' rows, so a target missed
       after three attempts could not be listed.
     - Medium
     - The bench's lock holds a pending list of the one row ``*``.
     - Closed. With the bench locked and the speed grade's three rows of run 13 in ``signoff/pending``,
       ``signoff lock`` passed (37 files, 0 rows off the locked list).
   * - R26
     - The base index is already read a cycle ahead, so reading the base confidence ahead leaves the commit's
       path from ``head_select`` through the head record to ``c2_meta_write`` at -8.6 ps. A decision taken a
       cycle ahead would miss a ``TABLE_DIS`` write just before a training commit.
     - High
     - ``head_provider`` and ``head_useful`` are read a cycle ahead with the ``alloc_next_head`` bypass, the
       disables stay applied in C1, and the base confidence read is not hung behind ``head_base_next``.
     - Sign-off's setup on run 17: every path +9.9 ps, its worst now a clock-gate enable, against -8.6 ps at
       ``c2_meta_write`` in run 13. The formal miter of ``vp_vq`` against release 1.2 (``make grade900-formal``,
       proved at depths 32 and 24), and ``make grade900-hazards``: 13
       ``TABLE_DIS`` writes before a training commit, and the late-disable fault failing both the checker's run
       and the locked disables run.
   * - R27
     - An earlier macro clock moves slack from the paths into the macros to the L2 select. Hanging the macro
       clock buffers one level up gains about 50 ps and leaves the paths into the macros near -16 ps.
     - High
     - The advance stays between about 6 and 24 ps, and a BIST select copy per macro pair comes first if more
       is needed.
     - A BUFx12f in place of the BUFx8 on each macro's clock advances the macros by 20 to 24 ps (estimated on
       run 13's tree). The margin table's L2 select and into-macro rows in run 17: +16.3 ps (est.) and
       +47.9 ps (est.).
   * - R28
     - Applied ahead of the 71 prediction registers, the squash would put the ``bfl_valid`` pin on their D inputs
       through the fan-out that ``pred_squash_reg`` drives, about -120 ps on that input path.
     - Medium
     - The candidate is dropped. The outputs get ``pred_squash`` copies only if they need margin.
     - The squash stays after the output registers. The margin table's ``bfl_*`` input and prediction output
       rows in run 17: +111.8 ps and +96.1 ps.
   * - R29
     - A cut sized on the baseline's power ends over the aim once the RTL changes add power, and the floorplan
       analysis reads low and divides by 0.63 V where sign-off divides by 0.7 V.
     - Medium
     - The cut is sized at the closed design's power, and the floorplan analysis takes routed instance powers
       unscaled against sign-off's supply before grid ideas are judged on it.
     - With ``drop_reference_odb``, ``drop_reference_power`` and ``drop_voltage``, the floorplan analysis read
       18.20 and 17.56 mV on run 13's routed layout against sign-off's 17.58 and 16.97 mV, at the same worst
       instances (+3.5% on both rails), and 11.4 and 11.2 mV on run 17's against 10.8 and 10.6 mV (+5.6% and
       +5.7%, ``make grade900-drop-check``). Sign-off's ``ir`` on the closed design: 1.54% on VDD and 1.51% on
       VSS at 42.35 mW.
   * - R30
     - The base confidence's clear is high only while the queue is empty, BIST never writes the base confidence,
       and no register write reaches it, so counts of those hazards would read 0 on every run.
     - Medium
     - The checker asserts that the queue is empty whenever the clear is high, and counts only the hazards that
       can occur.
     - ``make grade900-hazards`` (in ``make ci``) at depths 32 and 24: every count above zero, and the clear,
       high 207 times a depth, never met an entry. The assertion fails on a clear at commit.
   * - R31
     - The Makefile took ``VQ_DEPTH`` from ``flow/settings.tcl`` alone and synthesis elaborates with
       ``-G VQ_DEPTH``, so a copy whose RTL default is 24 would have been synthesized at 32: about 58%
       utilization on the 162 x 108 um outline, and ``equiv``, ``rtl`` and ``gatesim`` comparing a 32-deep
       netlist with 24-deep RTL and vectors.
     - High
     - The depth is one setting, ``vq_depth`` of the settings that the design description names, read by make
       and synthesis; the copy's RTL default takes it; a check before the floorplan stops the flow when the
       netlist's depth differs from the RTL's; make shows releases 1.0 to 1.2 and 2.0 unchanged.
     - The derivative's synthesis by unit beside release 1.2's (:doc:`plan`, section *Synthesis*: 39,651 cells,
       6,564 flops, ``u_vq`` 18,242 cells, run 21). ``make q24-depth-check`` (in ``make ci``) passes the
       derivative's netlist and stops release 1.2's 32-deep one. In run 23, ``make signoff`` from a fresh
       clone, releases 1.0 to 1.2 equalled their digests and release 2.0's database and netlist run 19's.
   * - R32
     - In a 6.102 um channel the 3 um keep-outs in front of both pin edges cover the whole channel, so holding
       cells out of that band or thinning the channel straps would take the macro clock buffers off their M5
       strap pairs, which read 2.20% on VDD at 800 MHz against 1.45% on them.
     - High
     - Each macro clock buffer stays centred on a full-height M5 strap pair in its channel and no channel strap
       is thinned or cut; tracks are freed below the row and over the macros if the channels overflow; the grid
       is judged before detailed routing by the calibrated drop analysis against 2.3%.
     - ``macro_clock_buffer_on_straps`` in ``q24/settings.tcl`` (the clock-tree stage stops when a channel has
       no full-height pair). Run 21's global route of the clock-tree database: no overflow on any layer, the
       channels within their tracks (runs/13_release30.rst). ``make q24-drop-check`` on that database before
       detailed routing: 1.29% on VDD and 1.26% on VSS at 34.83 mW, worst at a wire buffer's rail and at
       ``clkbuf_macro_0``. Sign-off's ``ir`` on the routed design (runs 22 and 23): 1.22% and 1.19%
       at 35.34 mW, at the same two instances.
   * - R33
     - The spare tiling of at most 25 um below the macro row gives 7 x 3 = 21 groups on this outline, not the
       plan's 28.
     - Medium
     - The derivative plans 21 groups at release 1.1's density and masters, and the spare table and
       integration notes give 21.
     - The placement log of run 21: 7 x 3 spare groups on tiles of 22.83 x 23.74 um. The hand-off's spare
       table on run 23's database: 21 groups, 231 cells, all free. Releases 1.1 and 2.0 unchanged in run 23.
