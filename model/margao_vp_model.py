# Margao-VP reference model

MASK64 = (1 << 64) - 1
HISTORY_MASK = (1 << 256) - 1
HISTORY_LENGTHS = (16, 32, 64, 128)

# Register map
ID = 0x00
CTRL = 0x01
FPC = 0x02
LFSR = 0x03
BIST = 0x04
BIST_FAIL = 0x05
ERR = 0x06
STATUS = 0x07
LOOKUPS = 0x08
PREDICTIONS = 0x09
VFLUSHES = 0x0A
COMMITS = 0x0B
VQ_DEPTH = 0x0C

ID_VALUE = 0x4D560001
CTRL_RESET = 0x00000007
FPC_RESET = 0x0016C920
LFSR_RESET = 0xACE1

TRACK_EN = 1
PRED_EN = 2
ALLOC_EN = 4

ERR_WB_DONE = 1
ERR_WB_SAME = 2
ERR_CMT_EMPTY = 4
ERR_CMT_NOT_DONE = 8
ERR_BIST_REFUSED = 16

# BIST and initialization lengths in clk cycles
BIST_CYCLES = 769
INIT_ROWS = 64

# Macros in BIST_FAIL bit order
MACROS = ("u_base_val0", "u_base_val1", "u_t1_val0", "u_t1_val1", "u_t2_val0", "u_t2_val1", "u_t3_val0",
          "u_t3_val1", "u_t4_val0", "u_t4_val1", "u_t1_meta", "u_t2_meta", "u_t3_meta", "u_t4_meta")
VALUE_MACROS = 10
MARCH_ROWS = 128

# March C- as the BIST runs it, each element a direction and its operations on one row
MARCH_C_MINUS = (("up", ("w0",)), ("up", ("r0", "w1")), ("up", ("r1", "w0")), ("down", ("r0", "w1")),
                 ("down", ("r1", "w0")), ("up", ("r0",)))

# Faults of the macro simulation models in views/, selected by +sram_fault
# A stuck fault is (macro, row, bit, value). A coupling fault is (macro, aggressor row, victim row, bit, trigger,
# value): a write that gives the aggressor bit the trigger sets the victim bit to the value. The triggers are
# "rise" (0 to 1), "fall" (1 to 0) and "keep0" (0 written over 0, which disturbs the victim although the aggressor
# does not change). The views carry the same table.
STUCK_FAULTS = tuple((macro, 9, 17, 1) for macro in range(10, 14))
COUPLING_FAULTS = (
    (0, 21, 20, 5, "rise", 0),
    (1, 33, 32, 12, "rise", 1),
    (2, 45, 44, 19, "fall", 0),
    (3, 57, 56, 26, "fall", 1),
    (4, 67, 68, 33, "rise", 0),
    (5, 79, 80, 40, "rise", 1),
    (6, 91, 92, 47, "fall", 0),
    (7, 103, 104, 54, "fall", 1),
    (8, 9, 8, 61, "keep0", 1),
)
TRIGGERS = {"rise": (0, 1), "fall": (1, 0), "keep0": (0, 0)}

# Register port states on the cfg_clk side
IDLE = 0
WAIT = 1
DONE = 2

CORE_OUTPUTS = ("pred_valid", "pred_track", "pred_qid", "pred_value", "vfl_valid", "vfl_qid")


def fold(value, length, width):
    value &= (1 << length) - 1
    mask = (1 << width) - 1
    result = 0
    while value:
        result ^= value & mask
        value >>= width
    return result


def lookup_hash(pc, history):
    """Return the base index, the indices of T1 to T4 and the tags of T1 to T4."""
    pc_index = fold(pc, 48, 8)
    pc_tag = fold(pc, 48, 12)
    indices = []
    tags = []
    for length in HISTORY_LENGTHS:
        indices.append(pc_index ^ fold(history, length, 8))
        tags.append(pc_tag ^ fold(history, length, 12) ^ ((fold(history, length, 11) << 1) & 0xFFF))
    return pc_index, tuple(indices), tuple(tags)


def lfsr_step(state):
    bit = ((state >> 15) ^ (state >> 13) ^ (state >> 12) ^ (state >> 10)) & 1
    return ((state << 1) & 0xFFFF) | bit


# Three-valued logic, None is unknown
def t_not(a):
    return None if a is None else 1 - a


def t_and(*args):
    if any(a == 0 for a in args):
        return 0
    if any(a is None for a in args):
        return None
    return 1


def t_or(*args):
    if any(a == 1 for a in args):
        return 1
    if any(a is None for a in args):
        return None
    return 0


class MacroColumn:
    """One bit column of a macro with its faults; reads and writes take 0 or 1."""

    def __init__(self, rows, cells, stuck=(), coupling=()):
        self.rows = rows
        self.cells = list(cells)
        self.stuck = dict(stuck)
        self.coupling = tuple(coupling)

    def read(self, row):
        return self.stuck.get(row, self.cells[row])

    def write(self, row, bit):
        old = self.cells[row]
        self.cells[row] = bit
        for aggressor, victim, trigger, value in self.coupling:
            if row == aggressor and TRIGGERS[trigger] == (old, bit):
                self.cells[victim] = value


def run_march(march, column):
    """Play a march over a column and return the step of the first read that differs from a good memory."""
    good = list(column.cells)
    first = None
    for element, (direction, operations) in enumerate(march):
        for position in range(MARCH_ROWS):
            row = position if direction == "up" else MARCH_ROWS - 1 - position
            if row >= column.rows:
                continue
            for operation in operations:
                bit = int(operation[1])
                if operation[0] == "w":
                    column.write(row, bit)
                    good[row] = bit
                elif first is None and column.read(row) != good[row]:
                    first = element * MARCH_ROWS + position
    return first


def macro_faults(kind):
    """Faults of each macro under +sram_fault=kind, as {macro: (bit, stuck cells, coupling faults)}."""
    faults = {}
    if kind == "stuck":
        for macro, row, bit, value in STUCK_FAULTS:
            faults[macro] = (bit, ((row, value),), ())
    elif kind == "coupling":
        for macro, aggressor, victim, bit, trigger, value in COUPLING_FAULTS:
            faults[macro] = (bit, (), ((aggressor, victim, trigger, value),))
    return faults


def fault_rows(stuck, coupling):
    rows = {row for row, _ in stuck}
    for aggressor, victim, _, _ in coupling:
        rows.update((aggressor, victim))
    return sorted(rows)


def march_outcomes(march, kind, cell_value):
    """For each faulty macro, the first failing step and the end state of its fault cells, once for every start
    of those cells that cell_value leaves open. cell_value(macro, row, bit) gives 0, 1 or None."""
    outcomes = {}
    for macro, (bit, stuck, coupling) in macro_faults(kind).items():
        rows = MARCH_ROWS if macro < VALUE_MACROS else INIT_ROWS
        involved = fault_rows(stuck, coupling)
        known = {row: cell_value(macro, row, bit) for row in involved}
        open_rows = [row for row in involved if known[row] is None]
        results = []
        for choice in range(1 << len(open_rows)):
            cells = [0] * rows
            for row in involved:
                cells[row] = known[row]
            for k, row in enumerate(open_rows):
                cells[row] = (choice >> k) & 1
            column = MacroColumn(rows, cells, stuck, coupling)
            first = run_march(march, column)
            results.append((first, {row: column.cells[row] for row in involved}))
        outcomes[macro] = (bit, results)
    return outcomes


class Prediction:
    """A lookup after its table read, and later its validation queue entry."""

    __slots__ = ("base_index", "indices", "tags", "history_count", "provider", "value", "confidence",
                 "useful", "base_equal", "stale", "used", "done", "wrong")

    def reads(self, table, index):
        if table == 0:
            return self.base_index == index
        return self.indices[table - 1] == index

    def fields(self):
        return {name: getattr(self, name) for name in self.__slots__}


class CommitWrites:
    """Table writes decided in C1 that land at the end of C2."""

    __slots__ = ("values", "meta", "resets")

    def __init__(self):
        self.values = []
        self.meta = []
        self.resets = []


class MargaoVP:
    def __init__(self, vq_depth=32, fill="unknown", sram_fault=False):
        if not 24 <= vq_depth <= 32:
            raise ValueError("vq_depth must be 24 to 32")
        if fill not in ("unknown", "ones"):
            raise ValueError("fill must be 'unknown' or 'ones'")
        self.depth = vq_depth
        self.fill = fill

        # +sram_fault (or True) gives the stuck faults, +sram_fault=coupling the coupling faults
        kinds = {False: None, None: None, True: "stuck", "stuck": "stuck", "coupling": "coupling"}
        if sram_fault not in kinds:
            raise ValueError("sram_fault must be False, True, 'stuck' or 'coupling'")
        self.fault_kind = kinds[sram_fault]
        self.bist_outcomes = {}

        # Macro contents at power-up, values[0] is the base table
        word = None if fill == "unknown" else MASK64
        self.values = [[word] * 256 for _ in range(5)]
        self.tags = [None] + [[None] * 256 for _ in range(4)]
        self.confidences = [None] + [[None] * 256 for _ in range(4)]
        self.useful = [None] + [[None] * 256 for _ in range(4)]

        # Crossing registers on the clk side
        self.rst_sync1 = None
        self.rst_sync2 = None
        self.request_sync1 = None
        self.request_sync2 = None
        self.ack_level = None
        self.read_data = None
        self.ack_out = None

        # Register port on the cfg_clk side
        self.cfg_sync1 = None
        self.cfg_sync2 = None
        self.state = None
        self.request = None
        self.ack_sync1 = None
        self.ack_sync2 = None
        self.cfg_ack = None
        self.cfg_rdata = None
        self.hold_we = None
        self.hold_addr = None
        self.hold_wdata = None

        self.accesses = 0
        self._reset_core()
        self.base_confidence = [None] * 256
        self.known = False

    # Core reset values
    def _reset_core(self):
        self.known = True
        self.queue = [None] * self.depth
        self.head = 0
        self.tail = 0
        self.history = 0
        self.history_count = 0
        self.base_confidence = [0] * 256

        self.l0_pc = None
        self.l0_bits = (0, 0)
        self.l2 = None
        self.l3 = None
        self.w0 = []
        self.w2 = []
        self.c0 = 0
        self.c2 = None
        self.bfl = None

        self.pred_valid = 0
        self.pred_track = 0
        self.pred_qid = 0
        self.pred_value = 0
        self.vfl_valid = 0
        self.vfl_qid = 0
        self.vfl_previous = None

        self.ctrl = CTRL_RESET
        self.fpc = FPC_RESET
        self.lfsr = LFSR_RESET
        self.err = 0
        self.lookups = 0
        self.predictions = 0
        self.vflushes = 0
        self.commits = 0
        self.bist_done = 0
        self.bist_fail = [0] * len(MACROS)
        self.bist_cycle = None
        self.init_row = 0
        self.init_after_bist = False

    def _forget_everything(self):
        self.known = False
        self.rst_sync1 = self.rst_sync2 = None
        self.request_sync1 = self.request_sync2 = None
        self.ack_level = self.read_data = self.ack_out = None
        self.values = [[None] * 256 for _ in range(5)]
        self.tags = [None] + [[None] * 256 for _ in range(4)]
        self.confidences = [None] + [[None] * 256 for _ in range(4)]
        self.useful = [None] + [[None] * 256 for _ in range(4)]
        self.base_confidence = [None] * 256

    # One rising edge of clk
    def core_edge(self, inputs):
        # Scan shift leaves every clk flop and, through the write enables, every macro unknown.
        if inputs["scan_en"]:
            self._forget_everything()
            return
        core_reset = t_not(self.rst_sync2)

        # Decide the register access of this cycle
        perform = t_and(self.request_sync2, t_not(self.ack_level), t_not(core_reset))
        read_data = self.read_data
        access = None
        if perform == 1:
            self.accesses += 1
            if self.hold_we:
                read_data = 0
                access = (self.hold_addr, self.hold_wdata)
            else:
                read_data = self.read_register(self.hold_addr) if self.known else None
        elif perform is None:
            read_data = None

        # Step the core
        if core_reset == 1:
            self._reset_core()
        elif core_reset is None or not self.known:
            self.known = False
        else:
            self._step(inputs, access)

        # A possible access from unknown crossing state may have written any register.
        if perform is None and self.hold_we != 0:
            self.known = False

        # Update the crossing registers
        ack_level = t_or(perform, t_and(self.ack_level, self.request_sync2))
        self.ack_out = t_and(self.ack_level, t_not(core_reset))
        self.ack_level = ack_level
        self.read_data = read_data
        self.request_sync2 = self.request_sync1
        self.request_sync1 = self.request
        self.rst_sync2 = self.rst_sync1
        self.rst_sync1 = inputs["rst_n"]

    def core_outputs(self):
        if not self.known:
            return dict.fromkeys(CORE_OUTPUTS)
        return {
            "pred_valid": self.pred_valid,
            "pred_track": self.pred_track,
            "pred_qid": self.pred_qid,
            "pred_value": self.pred_value,
            "vfl_valid": self.vfl_valid,
            "vfl_qid": self.vfl_qid,
        }

    # One rising edge of cfg_clk
    def cfg_edge(self, inputs):
        reset = t_not(self.cfg_sync2)
        request_in = inputs["cfg_req"]
        state = self.state
        ack_sync2 = self.ack_sync2

        if inputs.get("scan_en"):
            self.cfg_sync1 = self.cfg_sync2 = None
            self.state = self.request = None
            self.ack_sync1 = self.ack_sync2 = None
            self.cfg_ack = self.cfg_rdata = None
            self.hold_we = self.hold_addr = self.hold_wdata = None
            return

        if reset == 1:
            self.state = IDLE
            self.request = 0
            self.ack_sync1 = 0
            self.ack_sync2 = 0
            self.cfg_ack = 0
            self.cfg_rdata = 0
        elif reset is None:
            self.state = self.request = None
            self.ack_sync1 = self.ack_sync2 = None
            self.cfg_ack = self.cfg_rdata = None
            if request_in:
                self.hold_we = self.hold_addr = self.hold_wdata = None
        else:
            self.ack_sync1, self.ack_sync2 = self.ack_out, self.ack_sync1
            self.cfg_ack = 0
            self.cfg_rdata = 0
            if state == IDLE:
                start = t_and(request_in, t_not(ack_sync2))
                if start == 1:
                    self.state = WAIT
                    self.request = 1
                    self.hold_we = inputs["cfg_we"]
                    self.hold_addr = inputs["cfg_addr"]
                    self.hold_wdata = inputs["cfg_wdata"]
                elif start is None:
                    self.state = None
                    self.request = t_or(self.request, None)
                    self.hold_we = self.hold_addr = self.hold_wdata = None
            elif state == WAIT:
                if ack_sync2 == 1:
                    self.state = DONE
                    self.request = 0
                    self.cfg_ack = 1
                    self.cfg_rdata = self.read_data
                elif ack_sync2 is None:
                    self.state = self.request = None
                    self.cfg_ack = self.cfg_rdata = None
            elif state == DONE:
                if ack_sync2 == 0:
                    self.state = IDLE
                elif ack_sync2 is None:
                    self.state = None
            else:
                self.state = self.request = None
                self.cfg_ack = self.cfg_rdata = None
                if request_in:
                    self.hold_we = self.hold_addr = self.hold_wdata = None

        self.cfg_sync2 = self.cfg_sync1
        self.cfg_sync1 = inputs["cfg_rst_n"]

    def cfg_outputs(self):
        return {"cfg_ack": self.cfg_ack, "cfg_rdata": self.cfg_rdata}

    # Register read as performed in the current core cycle
    def read_register(self, address):
        if not self.known:
            return None
        if address == ID:
            return ID_VALUE
        if address == CTRL:
            return self.ctrl
        if address == FPC:
            return self.fpc
        if address == LFSR:
            return self.lfsr
        if address == BIST:
            failed = t_or(*self.bist_fail)
            if failed is None:
                return None
            return (self._bist_busy() << 1) | (self.bist_done << 2) | (failed << 3)
        if address == BIST_FAIL:
            if None in self.bist_fail:
                return None
            return sum(bit << macro for macro, bit in enumerate(self.bist_fail))
        if address == ERR:
            return self.err
        if address == STATUS:
            init_busy = int(self.init_row is not None)
            return self._count() | (init_busy << 6) | (self._bist_busy() << 7)
        if address == LOOKUPS:
            return self.lookups
        if address == PREDICTIONS:
            return self.predictions
        if address == VFLUSHES:
            return self.vflushes
        if address == COMMITS:
            return self.commits
        if address == VQ_DEPTH:
            return self.depth
        return 0

    def _bist_busy(self):
        return int(self.bist_cycle is not None or (self.init_row is not None and self.init_after_bist))

    def _count(self):
        return (self.tail - self.head) % self.depth

    # Functional edge, every value below is read before the edge
    def _step(self, inputs, access):
        depth = self.depth
        head = self.head
        count = self._count()
        events = 0

        # Read the tables for the lookup in L1
        l1 = None
        if self.l0_pc is not None and self.bist_cycle is None and self.init_row is None:
            l1 = self._read_tables(self.l0_pc)

        # C1 reads the head as it was before this edge's W1 store
        head_done = count > 0 and self.queue[head].done

        # W1: compare both results with their predictions
        w2 = []
        same_entry = len(self.w0) == 2 and self.w0[0][1] == self.w0[1][1]
        for port, qid, value in self.w0:
            if qid >= depth or (qid - head) % depth >= count:
                continue
            if port == 1 and same_entry:
                events |= ERR_WB_SAME
                continue
            entry = self.queue[qid]
            if entry.done:
                events |= ERR_WB_DONE
                continue
            wrong = entry.value is None or entry.value != value
            entry.value = value
            entry.done = True
            entry.wrong = wrong
            if wrong and entry.used:
                w2.append((qid, entry.history_count))

        # W2: oldest wrong used prediction still in flight
        vflush = None
        for qid, history_count in self.w2:
            position = (qid - head) % depth
            if position < count and (vflush is None or position < vflush[0]):
                vflush = (position, qid, history_count)

        # Branch flush presented in the previous cycle
        bflush = None
        if self.bfl is not None:
            qid, history_count, taken = self.bfl
            position = (qid - head) % depth
            ignored = qid >= depth or position > count
            for vfl_qid in (self.vfl_qid if self.vfl_valid else None, self.vfl_previous):
                if vfl_qid is not None and position > (vfl_qid - head) % depth:
                    ignored = True
            if not ignored:
                bflush = (position, qid, history_count, taken)

        # Keep only the oldest flush
        if vflush is not None and bflush is not None:
            if bflush[0] <= vflush[0]:
                vflush = None
            else:
                bflush = None

        # C2: mark every reader of an entry reset by the writes landing now
        landing = self.c2
        if landing is not None and landing.resets:
            readers = [self.queue[(head + k) % depth] for k in range(count)]
            readers += [record for record in (l1, self.l2, self.l3) if record is not None]
            for record in readers:
                if not record.stale:
                    for table, index in landing.resets:
                        if record.reads(table, index):
                            record.stale = True
                            break

        # C1: remove the head and decide the training
        removed = False
        base_write = None
        self.c2 = None
        if self.c0:
            if count == 0:
                events |= ERR_CMT_EMPTY
            else:
                removed = True
                entry = self.queue[head]
                if head_done:
                    base_write, self.c2 = self._train(entry)
                else:
                    events |= ERR_CMT_NOT_DONE

        # Land the table writes
        if landing is not None:
            for table, index, value in landing.values:
                self._write_value(table, index, value)
            for table, index, tag, confidence, useful in landing.meta:
                if tag is not None:
                    self.tags[table][index] = tag
                if confidence is not None:
                    self.confidences[table][index] = confidence
                if useful is not None:
                    self.useful[table][index] = useful
        if base_write is not None:
            self.base_confidence[base_write[0]] = base_write[1]
        idle_before = self.bist_cycle is None and self.init_row is None
        self._step_bist_and_init()

        # L3: track the lookup and drive the prediction
        flush = vflush is not None or bflush is not None
        kill = flush or inputs["bfl_valid"]
        record = self.l3
        tail = self.tail
        pred_track = pred_valid = pred_qid = pred_value = 0
        if record is not None and not kill and self.ctrl & TRACK_EN and count < depth - 1:
            pred_track = 1
            pred_qid = tail
            pred_valid = int(record.confidence == 7 and bool(self.ctrl & PRED_EN))
            pred_value = record.value if pred_valid else 0
            record.used = pred_valid
            record.done = False
            record.wrong = False
            self.queue[tail] = record
            tail = (tail + 1) % depth
        self.l3 = None if kill else self.l2
        self.l2 = None if kill else l1

        # A commit of an entry squashed at the same edge has no specified outcome.
        if removed and bflush is not None and bflush[0] == 0:
            self.known = False

        # Move the queue pointers
        if removed:
            self.head = (head + 1) % depth
        if vflush is not None:
            tail = (vflush[1] + 1) % depth
        elif bflush is not None:
            tail = bflush[1]
        self.tail = tail

        # Update the history
        if vflush is not None:
            self._rewind(vflush[2])
        elif bflush is not None:
            self._rewind(bflush[2])
            self.history = (self.history & ~1) | bflush[3]
        else:
            bit_count, bits = self.l0_bits
            if bit_count:
                self.history = ((self.history << bit_count) | bits) & HISTORY_MASK
                self.history_count = (self.history_count + bit_count) & 0xFF

        # Count the outputs of this cycle
        self.lookups = (self.lookups + self.pred_track) & 0xFFFFFFFF
        self.predictions = (self.predictions + self.pred_valid) & 0xFFFFFFFF
        self.vflushes = (self.vflushes + self.vfl_valid) & 0xFFFFFFFF
        self.commits = (self.commits + removed) & 0xFFFFFFFF
        if removed:
            self.lfsr = lfsr_step(self.lfsr)

        # Drive the outputs
        vfl_now = self.vfl_valid
        self.vfl_previous = self.vfl_qid if self.vfl_valid else None
        self.pred_track = pred_track
        self.pred_valid = pred_valid
        self.pred_qid = pred_qid
        self.pred_value = pred_value
        self.vfl_valid = int(vflush is not None)
        self.vfl_qid = vflush[1] if vflush is not None else 0

        # Perform a register write
        cleared = 0
        if access is not None:
            address, data = access
            if address == CTRL:
                self.ctrl = data & 0x7
            elif address == FPC:
                self.fpc = data & 0x1FFFFF
            elif address == LFSR:
                self.lfsr = (data & 0xFFFF) or 1
            elif address == BIST and data & 1:
                if self.ctrl & (TRACK_EN | PRED_EN) == 0 and count == 0 and idle_before:
                    self.bist_cycle = 0
                    self.bist_done = 0
                    self.bist_fail = [0] * len(MACROS)
                    self.bist_outcomes = march_outcomes(MARCH_C_MINUS, self.fault_kind, self._cell_value)
                else:
                    events |= ERR_BIST_REFUSED
            elif address == ERR:
                cleared = data & 0x1F
            elif address == LOOKUPS:
                self.lookups = data & 0xFFFFFFFF
            elif address == PREDICTIONS:
                self.predictions = data & 0xFFFFFFFF
            elif address == VFLUSHES:
                self.vflushes = data & 0xFFFFFFFF
            elif address == COMMITS:
                self.commits = data & 0xFFFFFFFF
        self.err = (self.err & ~cleared) | events

        # Register the inputs at the pins
        self.w2 = w2
        self.w0 = [(port, inputs["wb%d_qid" % port], inputs["wb%d_value" % port])
                   for port in (0, 1) if inputs["wb%d_valid" % port]]
        self.c0 = inputs["cmt_valid"]
        if inputs["bfl_valid"]:
            self.bfl = (inputs["bfl_qid"], inputs["bfl_hcount"], inputs["bfl_taken"])
        else:
            self.bfl = None
        if vflush is not None or inputs["bfl_valid"] or vfl_now:
            self.l0_pc = None
            self.l0_bits = (0, 0)
        else:
            bit_count = min(inputs["bro_count"], 4)
            taken = inputs["bro_taken"]
            bits = 0
            for j in range(bit_count):
                bits |= ((taken >> j) & 1) << (bit_count - 1 - j)
            self.l0_bits = (bit_count, bits)
            self.l0_pc = inputs["lkp_pc"] if inputs["lkp_valid"] else None

    def _rewind(self, target):
        shift = (self.history_count - target) & 0xFF
        self.history >>= shift
        self.history_count = target

    def _read_tables(self, pc):
        bit_count, bits = self.l0_bits
        history = ((self.history << bit_count) | bits) & HISTORY_MASK
        base_index, indices, tags = lookup_hash(pc, history)

        record = Prediction()
        record.base_index = base_index
        record.indices = indices
        record.tags = tags
        record.history_count = (self.history_count + bit_count) & 0xFF
        record.useful = tuple(self.useful[i][indices[i - 1]] for i in (1, 2, 3, 4))
        record.stale = False
        record.used = 0
        record.done = False
        record.wrong = False

        # Pick the longest hit
        provider = 0
        for i in (4, 3, 2, 1):
            if self.tags[i][indices[i - 1]] == tags[i - 1]:
                provider = i
                break
        base_value = self.values[0][base_index]
        if provider:
            value = self.values[provider][indices[provider - 1]]
            confidence = self.confidences[provider][indices[provider - 1]]
            # The stuck bit 17 of metadata row 9 is the confidence LSB of entry 37
            if self.fault_kind == "stuck" and indices[provider - 1] == 37 and confidence is not None:
                confidence |= 1
            base_equal = value is not None and value == base_value
        else:
            value = base_value
            confidence = self.base_confidence[base_index]
            base_equal = True
        record.provider = provider
        record.value = value
        record.confidence = confidence
        record.base_equal = base_equal
        return record

    def _increment(self, confidence, random):
        if confidence == 7:
            return 7
        probability = (self.fpc >> (3 * confidence)) & 7
        if random & ((1 << probability) - 1) == 0:
            return confidence + 1
        return confidence

    # C1 training decision for a written-back head entry
    def _train(self, entry):
        writes = CommitWrites()
        correct = not entry.wrong
        stale = entry.stale
        result = entry.value
        random_provider = self.lfsr & 0x7F
        random_base = (self.lfsr >> 8) & 0x7F

        # Base table
        base = entry.base_index
        writes.values.append((0, base, result))
        if correct and entry.base_equal:
            confidence = self.base_confidence[base]
            if not stale:
                confidence = self._increment(confidence, random_base)
        else:
            confidence = 0
            writes.resets.append((0, base))
        base_write = (base, confidence)

        # Provider
        provider = entry.provider
        if provider:
            index = entry.indices[provider - 1]
            if correct:
                if not stale:
                    writes.meta.append((provider, index, None,
                                        self._increment(entry.confidence, random_provider), 1))
            else:
                writes.meta.append((provider, index, None, 0, 0))
                writes.values.append((provider, index, result))
                writes.resets.append((provider, index))

        # Allocation into a longer table
        if entry.wrong and self.ctrl & ALLOC_EN and provider != 4:
            later = range(provider + 1, 5)
            target = next((j for j in later if not entry.useful[j - 1]), None)
            if target is not None:
                index = entry.indices[target - 1]
                writes.meta.append((target, index, entry.tags[target - 1], 0, 0))
                writes.values.append((target, index, result))
                writes.resets.append((target, index))
            else:
                for j in later:
                    writes.meta.append((j, entry.indices[j - 1], None, None, 0))
        return base_write, writes

    # March C- over the value macros, then the table initialization
    def _step_bist_and_init(self):
        if self.bist_cycle is not None:
            cycle = self.bist_cycle
            element, step = divmod(cycle, 128)
            if element < 5:
                row = 127 - step if element in (3, 4) else step
                word = MASK64 if element in (1, 3) else 0
                for table in self.values:
                    table[row] = word
                    table[row + 128] = word
            self._update_bist_fail(cycle)
            if cycle == BIST_CYCLES - 1:
                self._leave_fault_cells()
                self.bist_cycle = None
                self.init_row = 0
                self.init_after_bist = True
            else:
                self.bist_cycle = cycle + 1
        elif self.init_row is not None:
            row = self.init_row
            if row == 0:
                self.base_confidence = [0] * 256
            for table in (1, 2, 3, 4):
                for index in range(4 * row, 4 * row + 4):
                    self.tags[table][index] = 0
                    self.confidences[table][index] = 0
                    self.useful[table][index] = 0
            if row == INIT_ROWS - 1:
                self.init_row = None
                if self.init_after_bist:
                    self.bist_done = 1
                self.init_after_bist = False
            else:
                self.init_row = row + 1

    # Faulty macro cells
    def _cell_value(self, macro, row, bit):
        if macro >= VALUE_MACROS:
            return None
        word = self.values[macro // 2][row + MARCH_ROWS * (macro % 2)]
        return None if word is None else (word >> bit) & 1

    def _set_cell(self, macro, row, bit, value):
        table, index = macro // 2, row + MARCH_ROWS * (macro % 2)
        word = self.values[table][index]
        if word is not None and value is not None:
            self.values[table][index] = (word & ~(1 << bit)) | (value << bit)
        elif word is None or (word >> bit) & 1 != value:
            self.values[table][index] = None

    # A fail bit rises at the end of the cycle that compares the failing read, one cycle after the read
    def _update_bist_fail(self, cycle):
        for macro, (_, results) in self.bist_outcomes.items():
            seen = {int(first is not None and first + 1 <= cycle) for first, _ in results}
            self.bist_fail[macro] = seen.pop() if len(seen) == 1 else None

    # Leave the fault cells of the value macros as the march left them
    def _leave_fault_cells(self):
        for macro, (bit, results) in self.bist_outcomes.items():
            if macro >= VALUE_MACROS:
                continue
            for row in results[0][1]:
                ends = {cells[row] for _, cells in results}
                self._set_cell(macro, row, bit, ends.pop() if len(ends) == 1 else None)

    # Write a value-table word through the coupling faults of its macro
    def _write_value(self, table, index, value):
        macro, row = 2 * table + index // MARCH_ROWS, index % MARCH_ROWS
        faults = macro_faults(self.fault_kind).get(macro) if self.fault_kind == "coupling" else None
        old = self.values[table][index]
        self.values[table][index] = value
        if faults is None:
            return
        bit, _, coupling = faults
        for aggressor, victim, trigger, forced in coupling:
            if row != aggressor:
                continue
            old_bit = None if old is None else (old >> bit) & 1
            new_bit = None if value is None else (value >> bit) & 1
            if old_bit is None or new_bit is None:
                if self._cell_value(macro, victim, bit) != forced:
                    self._set_cell(macro, victim, bit, None)
            elif TRIGGERS[trigger] == (old_bit, new_bit):
                self._set_cell(macro, victim, bit, forced)

    # Read-only views for bench bookkeeping
    def peek_queue(self):
        """Entries in flight from the head, each a dict with qid, position and the entry fields."""
        if not self.known:
            return None
        entries = []
        for position in range(self._count()):
            qid = (self.head + position) % self.depth
            fields = self.queue[qid].fields()
            fields.update(qid=qid, position=position)
            entries.append(fields)
        return entries

    def peek_queue_pointers(self):
        if not self.known:
            return None
        return {"head": self.head, "tail": self.tail, "count": self._count()}

    def peek_pipeline(self):
        """The lookup in L1 (PC and outcome bits), and those in L2 and L3 after their table read."""
        if not self.known:
            return None
        bit_count, bits = self.l0_bits
        stages = {"l1": {"pc": self.l0_pc, "bit_count": bit_count, "bits": bits}}
        for stage, record in (("l2", self.l2), ("l3", self.l3)):
            stages[stage] = record.fields() if record is not None else None
        return stages

    def peek_history(self):
        """The 256-bit history (position 0 youngest) and its count."""
        if not self.known:
            return None
        return self.history, self.history_count

    def peek_value(self, table, index):
        """Value-table word (table 0 is the base table), None where unknown."""
        return self.values[table][index]

    def peek_meta(self, table, index):
        """Tag, confidence and useful bit of entry index of Ti (table 1 to 4)."""
        return self.tags[table][index], self.confidences[table][index], self.useful[table][index]

    def peek_base_confidence(self, index):
        return self.base_confidence[index]

    def peek_lfsr(self):
        return self.lfsr if self.known else None

    def peek_register(self, address):
        return self.read_register(address)

    def peek_accesses(self):
        """Register accesses performed since power-up."""
        return self.accesses

    def peek_core_reset(self):
        """Whether the synchronized core reset acts in the current cycle."""
        return t_not(self.rst_sync2)
