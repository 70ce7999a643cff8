Margao-VP interface
===================

Margao-VP is the value predictor of one core. Decode presents one lookup per cycle, the block answers four
cycles later with a queue ID and, at full confidence, a 64-bit predicted value. The core reports each tracked
result on one of two writeback ports and commits tracked instructions in order. A wrong prediction that rename
used is answered with a value flush three cycles after its writeback. This document gives everything that is
seen at the ports and registers. The tables, hashing and training that decide the predicted values are in
:doc:`plan`, sections *Tables*, *History* and *Commit training*.

Ports
-----

Every port except the clocks, the resets and ``scan_en`` is synchronous to the clock named below.

=============== ===== ===== ========= =====================================================
Port            Dir   Width Clock     Meaning
=============== ===== ===== ========= =====================================================
``clk``         in    1               Core clock, 1.25 ns
``rst_n``       in    1     async     Core reset, active low
``lkp_valid``   in    1     clk       Lookup request
``lkp_pc``      in    48    clk       Lookup PC
``bro_count``   in    3     clk       Number of branch outcome bits this cycle (0 to 4)
``bro_taken``   in    4     clk       Outcome bits, bit 0 oldest
``bfl_valid``   in    1     clk       Branch flush
``bfl_qid``     in    5     clk       First squashed queue entry, or the tail
``bfl_hcount``  in    8     clk       History count just after the mispredicted branch
``bfl_taken``   in    1     clk       Corrected outcome of that branch
``pred_valid``  out   1     clk       Prediction delivered to rename
``pred_track``  out   1     clk       Lookup got a queue entry
``pred_qid``    out   5     clk       Queue entry of the lookup
``pred_value``  out   64    clk       Predicted value
``wb0_valid``   in    1     clk       Writeback result, port 0
``wb0_qid``     in    5     clk       Queue entry of the result
``wb0_value``   in    64    clk       Result value
``wb1_*``       in          clk       Port 1, as port 0
``cmt_valid``   in    1     clk       Commit of the oldest tracked instruction
``vfl_valid``   out   1     clk       Value flush
``vfl_qid``     out   5     clk       Wrongly predicted entry
``cfg_clk``     in    1               Register port clock, 10 ns
``cfg_rst_n``   in    1     async     Register port reset, active low
``cfg_req``     in    1     cfg_clk   Register request
``cfg_we``      in    1     cfg_clk   Write (1) or read (0)
``cfg_addr``    in    8     cfg_clk   Register address
``cfg_wdata``   in    32    cfg_clk   Write data
``cfg_ack``     out   1     cfg_clk   Transfer done, high for one cycle
``cfg_rdata``   out   32    cfg_clk   Read data, valid with ``cfg_ack``
``scan_en``     in    1     both      Scan shift enable, 0 in functional mode
``scan_in``     in    16    both      Scan chain inputs (chain 15 on ``cfg_clk``)
``scan_out``    out   16    both      Scan chain outputs
=============== ===== ===== ========= =====================================================

Outputs carry zeros when they carry nothing: ``pred_value`` is zero while ``pred_valid`` is low, ``pred_qid``
is zero while ``pred_track`` is low, ``vfl_qid`` is zero while ``vfl_valid`` is low, and ``cfg_rdata`` is zero
except in the cycle of ``cfg_ack``. ``scan_out`` is low in functional mode until the layout stitches the chains.

Cycle numbering
---------------

Cycle *n* is the ``clk`` period that ends at a rising edge. An input presented in cycle *n* is sampled by the
edge that ends cycle *n*. A register written at the end of cycle *n* holds its new value in cycle *n* + 1. An
output in cycle *n* is stable during cycle *n* and is sampled by the core at the end of it. ``VQ_DEPTH`` is the
queue depth (32 in this design), and the position of queue entry *q* is pos(*q*) = (*q* - head) mod
``VQ_DEPTH``. An entry is in flight when its position is less than the number of entries in the queue.

Lookup and prediction
---------------------

A lookup presented in cycle *p* is answered in cycle *p* + 4.

============ ====================================================================================
Cycle        Work
============ ====================================================================================
*p*          ``lkp_valid``, ``lkp_pc`` and the outcome bits of the cycle are registered at the pins
*p* + 1      L1: hash with the history that includes the outcome bits of cycle *p*; every table is read
             at the end of this cycle
*p* + 2      L2: tag compare, longest hit, value select
*p* + 3      L3: decision and queue allocation at the end of the cycle
*p* + 4      ``pred_track``, ``pred_qid``, ``pred_valid`` and ``pred_value`` at the pins
============ ====================================================================================

A lookup is tracked when all of these hold:

- ``CTRL.TRACK_EN`` is 1 in cycle *p* + 3.
- The table initialization and BIST are idle in cycle *p* + 1 (see *Resets* and *BIST*).
- The queue holds fewer than ``VQ_DEPTH`` - 1 entries in cycle *p* + 3. Entries freed by a commit in the same
  cycle do not count as free.
- No flush discards it (see *Flushes*).

A tracked lookup takes the entry at the tail, and ``pred_track`` is high with ``pred_qid`` naming that entry.
``pred_valid`` is high only for a tracked lookup whose provider has confidence 7 while ``CTRL.PRED_EN`` is 1 in
cycle *p* + 3. An untracked lookup never delivers a value, whatever its confidence. Queue IDs are given out in
order, modulo ``VQ_DEPTH``. When the queue is full the lookup is not tracked, and the lookup rate is never
throttled.

``pred_track`` in cycle *b* + 1 is low whenever ``bfl_valid`` is high in cycle *b*. The lookup that would have
been reported there was presented after the branch and is squashed by the flush.

Writeback and value flush
-------------------------

A result presented on port *i* in cycle *w* is handled as follows.

============ ====================================================================================
Cycle        Work
============ ====================================================================================
*w*          The result is registered at the pins
*w* + 1      W1: the entry is read, the result is compared with the stored prediction, and the result
             replaces it at the end of the cycle
*w* + 2      W2: a wrong used prediction that is still in flight is chosen for a value flush
*w* + 3      ``vfl_valid`` and ``vfl_qid`` at the pins
============ ====================================================================================

In W1 a result is accepted when its entry is in flight and has not been written back yet. A result for an
entry that is not in flight is dropped silently, since it may belong to an instruction that a flush squashed
while the result was on its way. A result for an entry that has already been written back is dropped and sets
``ERR.WB_DONE``. When both ports name one entry in flight, port 1 is dropped and sets ``ERR.WB_SAME``, and port 0
is handled as if it were alone. When that entry is not in flight, both are dropped silently.

The prediction is wrong when the result differs from the stored prediction in any bit. A wrong prediction for
which ``pred_valid`` was high (a used prediction) raises a value flush in W2 if its entry is still in flight
there. When both ports raise one in the same cycle, the one nearer the head wins. The value flush names the
wrongly predicted instruction. That instruction stays in the queue and commits, and every younger entry is
squashed. Flush latency is three cycles from the result.

Branch outcomes and history
---------------------------

``bro_count`` outcome bits are taken from ``bro_taken``, bit 0 oldest. Counts from 5 to 7 are taken as 4. The
outcome bits of one cycle are older than the lookup of that cycle. Bits presented in cycle *n* enter the
history at the end of cycle *n* + 1, unless a flush discards them.

The history count is the number of outcome bits accepted since the core reset, modulo 256. A lookup saves the
count that includes the bits of its own cycle. The history is a 256-bit shift register with the youngest bit at
position 0. Accepting *k* bits shifts it up by *k*. A rewind to a target count *t* shifts it down by
*r* = (*c* - *t*) mod 256, where *c* is the current count, and fills the top with zeros. Repair is therefore
exact when the bits still held reach back far enough. After several rewinds in succession the window can hold
fewer than 128 true bits, and every position beyond them reads zero. A flush that comes 256 or more accepted bits
after its target count rewinds by that number modulo 256 and leaves wrong-path bits in the window. The
reference model does the same.

A branch flush presented in cycle *b* names the first squashed queue entry in ``bfl_qid`` (the tail as the core
sees it when none is squashed), the history count just after the mispredicted branch in ``bfl_hcount``, and the
corrected outcome in ``bfl_taken``. It takes effect at the end of cycle *b* + 1, unless the rules under
*Flushes* drop it. Then the tail becomes ``bfl_qid``, the history rewinds to ``bfl_hcount`` with the current
count including every bit presented up to cycle *b* - 1, and position 0 of the history takes ``bfl_taken``.
A branch flush whose ``bfl_qid`` lies beyond the tail is ignored.

Commit
------

``cmt_valid`` in cycle *n* commits the oldest entry in the queue. C1 sees a result that W1 stored at the end
of an earlier cycle. A result stored at the end of the C1 cycle itself is not seen, which only a core that
breaks the four-cycle rule below can cause.

============ ====================================================================================
Cycle        Work
============ ====================================================================================
*n*          ``cmt_valid`` is registered at the pins
*n* + 1      C1: the head entry is read and removed, the training decision is made, the base
             confidence is written and the LFSR steps at the end of the cycle
*n* + 2      C2: the table writes land at the end of the cycle
============ ====================================================================================

A commit with an empty queue in cycle *n* + 1 is dropped and sets ``ERR.CMT_EMPTY``. A commit of an entry that
has not been written back removes it without training and sets ``ERR.CMT_NOT_DONE``. Both cases step the LFSR
only when an entry is removed.

Flushes
-------

At most one flush takes effect at a clock edge, and only the oldest one does.

- A value flush chosen in W2 in cycle *m* takes effect at the end of cycle *m*, and ``vfl_valid`` is high in
  cycle *m* + 1. The tail becomes ``vfl_qid`` + 1 and the history rewinds to the count saved with the entry,
  with the current count including every bit presented up to cycle *m* - 2.
- When a branch flush takes effect at the same edge (presented in cycle *m* - 1) and pos(``bfl_qid``) is at most
  pos(``vfl_qid``), the branch flush covers the value flush, which is dropped and never shows at the pins.
  Otherwise the value flush takes effect and the branch flush is ignored.
- A branch flush presented in cycle *m* or *m* + 1, where *m* + 1 is a cycle with ``vfl_valid`` high, is ignored
  when pos(``bfl_qid``) is greater than pos(``vfl_qid``). Such a branch lies on the squashed path.
- A branch flush that names an older point than a value flush already taken takes effect normally.

A flush discards work that is already under way.

================ ======================================== ========================================
Flush            Lookups presented in these cycles are    Outcome bits presented in these cycles
                 not tracked                              are discarded
================ ======================================== ========================================
Value flush,     *m* - 3 to *m* + 1                       *m* - 1 to *m* + 1
vfl_valid in
*m* + 1
Branch flush     *b* - 3 to *b*                           *b*
presented in *b*
================ ======================================== ========================================

After a flush the core sends no writeback for a squashed instruction. A result already on its way for a
squashed entry is dropped in W1 or W2 and can't cause a flush.

Ordering rules
--------------

=========================================== ===============================================================
Meeting                                     Outcome
=========================================== ===============================================================
Lookup read and commit write of one entry   The read at the end of cycle *p* + 1 returns the old content
                                            when the write lands at the same edge or later. The lookup is
                                            then marked stale as :doc:`plan` describes.
Two writebacks in one cycle                 Both are compared. One entry in flight on both ports: port 1
                                            dropped with ``ERR.WB_SAME``, port 0 as if alone.
Writeback and flush in one cycle            A result whose entry is not in flight in its W1 cycle is dropped
                                            there, and one whose entry is squashed at the end of W1 is
                                            dropped in W2.
Branch flush against value flush            As under *Flushes*.
Commit timing after writeback               The core commits a tracked instruction no earlier than four
                                            cycles after presenting its writeback. A value flush therefore
                                            reaches the core before anything younger than the wrong
                                            prediction commits.
Commit and branch flush of the head         Not allowed: the core never commits a squashed instruction.
                                            The outcome is unspecified.
Queue full                                  The lookup is not tracked and gets no prediction.
Lookup and allocation in a flush cycle      As in the table under *Flushes*.
BIST start during traffic                   Refused unless ``TRACK_EN`` and ``PRED_EN`` are 0, the queue is
                                            empty and ``STATUS``\ [7:6] reads 0 in the cycle of the write.
                                            A refusal sets ``ERR.BIST_REFUSED`` and starts nothing.
Register write and traffic                  A write takes effect at the end of the core cycle in which it
                                            is performed. For lookups or commits near that cycle the order
                                            is free, so change enables with the core idle. A ``CTRL`` write
                                            with the core not idle sets ``ERR.CTRL_BUSY``, as *Core idle
                                            and CTRL_BUSY* defines.
``TABLE_DIS`` write and traffic             A lookup or commit presented in the cycle in which the write is
                                            performed, or later, uses the new disables, and one presented
                                            earlier uses the old ones. The register port does not show that
                                            cycle, so for software the order is free, and the disables are
                                            changed with the core idle as above.
Register access during a core reset         Held and performed once after the reset, if not performed
                                            before it. Never performed twice.
Register access during a register-port      May or may not be performed. ``cfg_ack`` can pulse for it only in
reset                                       *a* + 1 and *a* + 2. A request still high in *r* + 2 is a new
                                            transfer.
=========================================== ===============================================================

Register port
-------------

The register port is a four-phase request and acknowledge on ``cfg_clk``. The requester raises ``cfg_req``
with ``cfg_we``, ``cfg_addr`` and ``cfg_wdata`` and holds all four until ``cfg_ack`` is high or a register-port
reset ends the transfer. ``cfg_ack`` is high for exactly one ``cfg_clk`` cycle for every transfer, with the read
data on ``cfg_rdata`` (zero for a write). After ``cfg_ack`` the requester may keep ``cfg_req`` high for the next
transfer, which starts once the port is idle again. A transfer takes about five ``cfg_clk`` cycles.

Inside, the port captures the request into hold registers that are not reset and raises a request level. Two
flops synchronize it into ``clk``, where the access is performed once and an acknowledge level is raised with
the read data held. Two flops synchronize the acknowledge back. The exact register equations, which the
reference model follows, are in :doc:`plan`, section *Register port crossing*.

Registers
---------

Addresses are register numbers. Unlisted addresses read zero and ignore writes, and so do writes to read-only
fields.

======= =============== ====== ============ ===============================================================
Address Name            Access Reset        Fields
======= =============== ====== ============ ===============================================================
0x00    ``ID``          RO     0x4D560003   Block identifier, [7:0] the revision (3)
0x01    ``CTRL``        RW     0x00000007   [0] ``TRACK_EN``, [1] ``PRED_EN``, [2] ``ALLOC_EN``,
                                            [6:3] ``TABLE_DIS``, one bit for each of T1 to T4
0x02    ``FPC``         RW     0x0016C920   [3k+2:3k] ``P``\ *k* for *k* = 0 to 6, the increment
                                            probability 2\ :sup:`-P` from confidence *k* to *k* + 1
0x03    ``LFSR``        RW     0x0000ACE1   [15:0] the LFSR state. A write loads it, and a write of zero
                                            loads 0x0001.
0x04    ``BIST``        RW     0x00000000   [0] ``START`` (write 1; reads 0), [1] ``BUSY`` (RO, as
                                            ``STATUS.BIST_BUSY``), [2] ``DONE`` (RO), [3] ``FAIL`` (RO,
                                            any macro failed)
0x05    ``BIST_FAIL``   RO     0x00000000   [13:0] one bit per macro, see :doc:`plan`
0x06    ``ERR``         W1C    0x00000000   [0] ``WB_DONE``, [1] ``WB_SAME``, [2] ``CMT_EMPTY``,
                                            [3] ``CMT_NOT_DONE``, [4] ``BIST_REFUSED``,
                                            [5] ``CTRL_BUSY``
0x07    ``STATUS``      RO     0x00000000   [5:0] entries in the queue, [6] ``INIT_BUSY`` (either
                                            initialization, so 1 in cycles *r* + 2 to *r* + 65 after a
                                            core reset), [7] ``BIST_BUSY`` (BIST and its initialization)
0x08    ``LOOKUPS``     RW     0x00000000   Cycles with ``pred_track`` high
0x09    ``PREDICTIONS`` RW     0x00000000   Cycles with ``pred_valid`` high
0x0A    ``VFLUSHES``    RW     0x00000000   Cycles with ``vfl_valid`` high
0x0B    ``COMMITS``     RW     0x00000000   Commits that removed an entry
0x0C    ``VQ_DEPTH``    RO     32           The queue depth
======= =============== ====== ============ ===============================================================

A read returns the register as it is in the core cycle in which the access is performed, and a write changes it at
the end of that cycle. The four counters are 32 bits wide, wrap, and load the written value. A write to a counter
wins over its event in the same cycle, which is then not counted. ``ERR`` bits are sticky, cleared by writing 1,
and an event in the cycle of the clearing write wins. A write to ``LFSR`` in the cycle of a commit wins over the
step. ``DONE`` and ``BIST_FAIL`` are cleared when a BIST starts.

Table disables
--------------

A tagged table is taken out of service by setting its bit of ``CTRL.TABLE_DIS``, from bit 3 for T1 to bit 6
for T4. The base table is always in service. A disabled table behaves as follows.

- It never hits. The provider is the longest hit among the enabled tables, or the base table when none of them
  hits, and the prediction takes that provider's value and confidence.
- It is never written at commit. Its entries are not trained or reset, nothing is allocated into it, and its
  useful bits are not cleared.
- The useful bit that a lookup saved from it is ignored when a commit chooses an allocation target or clears
  useful bits. The rule is in :doc:`plan`, section *Commit training*.

The macros of a disabled table are still read by every lookup. A lookup presented in cycle *p* takes its
provider from the tables enabled in cycle *p* + 1 (L1). A commit presented in cycle *n* writes only the tables
enabled in cycle *n* + 1 (C1), and this holds for its writes that land at the end of cycle *n* + 2 as well. An
entry whose provider has been disabled since its lookup therefore trains the base table as usual, writes nothing
into its provider, and allocates into an enabled later table when it was wrong.

BIST and the table initialization ignore ``TABLE_DIS``. BIST tests every macro, and the initialization clears
every metadata row, of disabled tables too. A core reset clears ``TABLE_DIS`` together with ``BIST_FAIL``, so
every table is back in service after it, and you must write the disables again after each core reset (or run
BIST again to find them). Release 1.0 ignored writes to bits 3 to 6 and read them as 0, so software written
for it writes zeros there and keeps every table in service. Read the revision in ``ID``\ [7:0] to tell the
releases apart: 1 is release 1.0, 2 is release 1.1 and 3 is release 1.2. ``TABLE_DIS`` exists from revision 2,
and ``ERR.CTRL_BUSY`` from revision 3.

After a BIST with ``BIST.FAIL`` set, answer each bit of ``BIST_FAIL`` as follows.

============== ==================================================== ===========================================
``BIST_FAIL``  Macros                                               Action
============== ==================================================== ===========================================
0, 1           ``u_base_val0``, ``u_base_val1``                     ``PRED_EN`` = 0, as in release 1.0
2, 3, 10       ``u_t1_val0``, ``u_t1_val1``, ``u_t1_meta``          ``CTRL``\ [3] = 1 (T1)
4, 5, 11       ``u_t2_val0``, ``u_t2_val1``, ``u_t2_meta``          ``CTRL``\ [4] = 1 (T2)
6, 7, 12       ``u_t3_val0``, ``u_t3_val1``, ``u_t3_meta``          ``CTRL``\ [5] = 1 (T3)
8, 9, 13       ``u_t4_val0``, ``u_t4_val1``, ``u_t4_meta``          ``CTRL``\ [6] = 1 (T4)
============== ==================================================== ===========================================

A ``CTRL`` write sets all seven bits, so write the disables together with the enables you want. BIST leaves
``TRACK_EN`` and ``PRED_EN`` at 0 and the queue empty. From there, write ``CTRL`` first with the disables and
the enables still at 0, and then with the enables set. A single write that sets ``TRACK_EN`` and the disables
together can track up to two lookups that chose their provider with the old disables, because ``TRACK_EN`` is
sampled in L3 and the disables in L1.

Core idle and ``CTRL_BUSY``
---------------------------

Change ``CTRL`` only with the core idle. ``ERR.CTRL_BUSY`` (bit 5) tells you when a ``CTRL`` write met a busy core.
It is set at the end of core cycle *t* when a write to ``CTRL`` is performed in cycle *t* and the core is not
idle in cycle *t*. The write itself takes effect as usual, and the bit only reports it. Releases 1.0 and 1.1
read ``ERR``\ [5] as 0.

The core is idle in cycle *t* when all of these hold:

- No lookup is in L1, L2 or L3.
- No commit is in C1, and no commit that trained is in C2.
- The queue is empty, so ``STATUS``\ [5:0] reads 0 in cycle *t*.

A lookup presented in cycle *p* is in L1 in cycle *p* + 1 in every case, also while the table initialization or
BIST is busy and when L1 discards it. It is in L2 in cycle *p* + 2 and in L3 in cycle *p* + 3 unless it is
stopped first, and a stopped lookup is in no later stage. L1 stops every lookup while the initialization or BIST
is busy. A branch flush presented in cycle *b*, taken or ignored, stops the lookups in L1 and L2 in cycle
*b* + 1. A value flush with ``vfl_valid`` high in cycle *m* + 1 stops the lookups in L1 and L2 in cycle *m*,
and those in L1 in cycles *m* + 1 and *m* + 2. ``TRACK_EN`` = 0 and a full queue stop nothing, so an untracked
lookup is still in L3.

A commit presented in cycle *n* is in C1 in cycle *n* + 1, also when it finds the queue empty. It is in C2 in
cycle *n* + 2 only when it trained, which is when it removed an entry that had been written back. Results in
W1 and W2 do not count. Neither do the lookup and the commit presented in cycle *t* (L0 and C0), which already
use the new ``CTRL``.

For a ``CTRL`` write performed in cycle *t*, the table shows the work that sets ``CTRL_BUSY`` and the value of
each field that the work uses. The fields are sampled in the stages that *Lookup and prediction* and *Table
disables* give.

======================== =========== ============= ========== ==================== ============
Work in cycle *t*        Presented   ``CTRL_BUSY`` Disables   ``TRACK_EN``,        ``ALLOC_EN``
                                                              ``PRED_EN``
======================== =========== ============= ========== ==================== ============
Lookup in L0             *t*         Not set       New        New
Lookup in L1             *t* - 1     Set           Old        New
Lookup in L2             *t* - 2     Set           Old        New
Lookup in L3             *t* - 3     Set           Old        Old
Commit in C0             *t*         Not set       New                             New
Commit in C1             *t* - 1     Set           Old                             Old
Commit in C2, trained    *t* - 2     Set           Old                             Old
Entry in the queue       *t* - 4 or  Set           Old at     Old                  At its
                         earlier                   lookup                          commit
======================== =========== ============= ========== ==================== ============

An entry in the queue uses at its commit the disables and ``ALLOC_EN`` of its own C1 cycle, as the commit rows
show. A write that does not set ``CTRL_BUSY`` therefore leaves no lookup or commit that still uses the old
value.

After a BIST, ``TRACK_EN`` and ``PRED_EN`` are 0 and the queue is empty, but decode can keep presenting
lookups. The L1 pin register sees each of them, also while BIST and its initialization are busy, so the
``CTRL`` writes of the sequence under *Table disables* set ``CTRL_BUSY`` while decode keeps presenting
lookups. The sequence still works as described there, because the disables change while nothing is tracked.
Clear ``CTRL_BUSY`` after it.

You clear ``CTRL_BUSY`` by writing ``ERR`` with bit 5 set, at the end of the cycle in which that write is
performed. A clear can't meet a ``CTRL_BUSY`` event in its own cycle, since the event needs a ``CTRL`` write and
only one register access is performed in a cycle. A core reset clears ``CTRL_BUSY`` with the other ``ERR`` bits.
A register-port reset alone leaves it unchanged, because ``ERR`` is in the ``clk`` domain. A ``CTRL`` write in
flight at that reset may or may not be performed, and when it is performed, it sets ``CTRL_BUSY`` by the rule
above.

Resets
------

Both resets are asynchronous inputs, each synchronized by two flops into its own clock. The logic behind them
uses synchronous resets. Each reset works alone.

Core reset
~~~~~~~~~~

``rst_n`` must stay low for at least 4 ``clk`` cycles. Let cycle *a* be the first cycle whose ending edge
samples ``rst_n`` low, and cycle *r* the first cycle whose ending edge samples it high again.

- The core reset acts in cycles *a* + 2 to *r* + 1: every core register takes its reset value at the end of
  each of those cycles, and no value table is written in them. Work that completes by the end of cycle *a* + 1
  stands, such as a table write that lands at that edge or a register access performed in that cycle.
  Everything still in flight at the end of cycle *a* + 2 is lost. Outputs in cycles *a* + 1 and *a* + 2 are
  those of normal operation, and every core output is low from cycle *a* + 3 until the block answers new work.
- Inputs presented in cycles *a* + 1 to *r* + 1 have no effect, except that ``bfl_valid`` in cycle *a* + 1 still
  masks the prediction outputs of cycle *a* + 2. Inputs are accepted again from cycle *r* + 2.
- The core reset clears the queue, the pipelines, the history and its count, the base confidence, the LFSR,
  every register of the map and the error flags, and sets the head and tail to entry 0, so the first tracked
  lookup gets queue ID 0. It keeps the value tables, which are not cleared.
- The metadata tables are cleared by the table initialization in cycles *r* + 2 to *r* + 65. Lookups presented
  in cycles *r* + 2 to *r* + 64 are accepted, and their outcome bits enter the history, but they are not
  tracked. The first lookup that can be tracked is presented in cycle *r* + 65.
- The register port side in ``cfg_clk`` is not reset. A transfer waiting for the core is performed after the
  reset, once. A transfer performed before the reset is not performed again, and its ``cfg_ack`` follows
  after the reset, or earlier if the acknowledge had already crossed.

Register port reset
~~~~~~~~~~~~~~~~~~~

``cfg_rst_n`` must stay low for at least 3 ``cfg_clk`` cycles. In ``cfg_clk`` cycles numbered as above, with
cycle *a* the first whose ending edge samples ``cfg_rst_n`` low and cycle *r* the first whose ending edge
samples it high again, the reset acts in cycles *a* + 2 to *r* + 1. The port's state, its request level,
``cfg_ack`` and ``cfg_rdata`` take their reset values at the end of each of those cycles, ``cfg_req`` is not
taken in those cycles, and a request is taken again from cycle *r* + 2. The hold registers keep their contents.
The core and its registers are not affected. A transfer under way ends with the reset. It may or may not have
been performed, and its ``cfg_ack`` can appear in cycles *a* + 1 and *a* + 2 and never later. Drop ``cfg_req``
by cycle *r* + 1, because a request that is high in cycle *r* + 2 is a new transfer, so a write held through the
reset is performed again.

Both resets together
~~~~~~~~~~~~~~~~~~~~

Each acts as above. After power-up the request level of the register port is random, so the core reset must
not end before the register-port reset has acted for two ``cfg_clk`` cycles, or a random access can be
performed with the random hold registers. With that order, and in particular when both resets are asserted and
released together, the block is in a defined state once both have acted, whatever its start state.

Scan
----

``scan_en`` is 0 in functional mode. In shift mode both clocks run at 10 ns and ``scan_en`` is 1. There are
16 chains: chains 0 to 14 hold the ``clk`` flops and chain 15 the ``cfg_clk`` flops, from ``scan_in[i]`` to
``scan_out[i]``. The scan flops have an inverting output, so each chain inverts the data it shifts an odd or
even number of times as the chain listing states. ``scan_en`` also enables every clock gate.

The 24-entry derivative
-----------------------

Release 3.0, ``margao_vp_q24``, is release 1.2's RTL at ``VQ_DEPTH`` = 24: its copy of the sources sets the top's
parameter default to the ``vq_depth`` of ``q24/settings.tcl``. Everything above holds with ``VQ_DEPTH`` = 24 in
place of 32. The ports and their widths are the same (every queue ID stays 5 bits), ``ID`` reads 0x4D560003, and
``VQ_DEPTH`` (0x0C) reads 24. What follows is read from ``rtl/vp_vq.sv`` at that depth and is what the locked
bench's random runs, which send queue IDs of 24 to 31, check against the reference model.

- Queue IDs run from 0 to 23 and wrap from 23 to 0. ``pred_qid`` and ``vfl_qid`` never carry 24 to 31.
- A lookup is tracked only while the queue holds fewer than 23 entries, so at most 23 predictions are in flight
  (31 at depth 32). ``STATUS``\ [5:0] never exceeds 23.
- A result on ``wb0`` or ``wb1`` whose queue ID is 24 to 31 names no entry. It is never in flight, so W1 drops it
  silently as under *Writeback and value flush*, also when both ports carry it: no entry is written or compared,
  no value flush follows and no ``ERR`` bit is set.
- A branch flush whose ``bfl_qid`` is 24 to 31 lies beyond the tail and is ignored as such a flush is at depth
  32: the tail, the entries and the history count stand, and it never covers a value flush. As for every branch
  flush, ``bfl_valid`` still discards the work under way of the table under *Flushes*: lookups presented in
  cycles *b* - 3 to *b* are not tracked and the outcome bits presented in cycle *b* are discarded.

The core must never send a queue ID of 24 to 31 (see the integration notes): the block answers as above, so a
result sent with one is lost and a branch flush sent with one repairs neither the queue nor the history.
