# Margao-VP reference model tests

import pytest

from margao_vp_model import (BIST, COMMITS, CTRL, ERR, ERR_CMT_EMPTY, FPC, ID, ID_VALUE, LFSR, MASK64,
                             STATUS, VQ_DEPTH, MargaoVP, lfsr_step, lookup_hash)

CLK_PERIOD = 1.25
CFG_PERIOD = 10.0
CFG_PHASE = 0.6

IDLE_INPUTS = {
    "rst_n": 1, "lkp_valid": 0, "lkp_pc": 0, "bro_count": 0, "bro_taken": 0,
    "bfl_valid": 0, "bfl_qid": 0, "bfl_hcount": 0, "bfl_taken": 0,
    "wb0_valid": 0, "wb0_qid": 0, "wb0_value": 0, "wb1_valid": 0, "wb1_qid": 0, "wb1_value": 0,
    "cmt_valid": 0, "scan_en": 0,
}


class Bench:
    """Drives both clocks in time order and keeps the outputs of every core cycle."""

    def __init__(self, **options):
        self.model = MargaoVP(**options)
        self.cycle = 0
        self.next_cfg = CFG_PHASE
        self.rst_n = 1
        self.cfg = {"cfg_rst_n": 1, "cfg_req": 0, "cfg_we": 0, "cfg_addr": 0, "cfg_wdata": 0}
        self.acks = []
        self.performed = []
        self.out = {}

    # Present inputs in the current cycle and return its number
    def tick(self, **inputs):
        edge_time = (self.cycle + 1) * CLK_PERIOD
        while self.next_cfg < edge_time:
            self.model.cfg_edge(self.cfg)
            self.next_cfg += CFG_PERIOD
            if self.model.cfg_outputs()["cfg_ack"]:
                self.acks.append((self.cycle, self.model.cfg_outputs()["cfg_rdata"]))
                self.cfg["cfg_req"] = 0
        presented = dict(IDLE_INPUTS, rst_n=self.rst_n)
        presented.update(inputs)
        accesses = self.model.peek_accesses()
        self.model.core_edge(presented)
        if self.model.peek_accesses() != accesses:
            self.performed.append(self.cycle)
        self.cycle += 1
        self.out[self.cycle] = self.model.core_outputs()
        return self.cycle - 1

    def idle(self, cycles):
        for _ in range(cycles):
            self.tick()

    def reset(self):
        self.rst_n = 0
        self.cfg["cfg_rst_n"] = 0
        self.idle(40)
        self.rst_n = 1
        self.cfg["cfg_rst_n"] = 1
        self.idle(3)
        while self.model.peek_register(STATUS) & 0x40:
            self.tick()

    def access(self, write, address, data=0):
        self.cfg.update(cfg_req=1, cfg_we=write, cfg_addr=address, cfg_wdata=data)
        acks = len(self.acks)
        while len(self.acks) == acks:
            self.tick()
        return self.acks[-1][1]

    def lookup(self, pc, **inputs):
        """Present a lookup and return its prediction outputs four cycles later."""
        presented = self.tick(lkp_valid=1, lkp_pc=pc, **inputs)
        self.idle(3)
        return self.out[presented + 4]

    def round_trip(self, pc, result):
        """Look up, write back and commit one instruction, then let the table writes land."""
        prediction = self.lookup(pc)
        assert prediction["pred_track"] == 1
        self.tick(wb0_valid=1, wb0_qid=prediction["pred_qid"], wb0_value=result)
        self.idle(3)
        self.tick(cmt_valid=1)
        self.idle(3)
        return prediction


def ready_bench(ctrl=None, fpc=None, **options):
    bench = Bench(**options)
    bench.reset()
    if fpc is not None:
        bench.access(1, FPC, fpc)
    if ctrl is not None:
        bench.access(1, CTRL, ctrl)
    return bench


def train_base(bench, pc, value, rounds=8):
    """Repeat round trips of one PC with one result."""
    for _ in range(rounds):
        bench.round_trip(pc, value)


def base_index(pc):
    return lookup_hash(pc, 0)[0]


def history_bits(bench):
    return bench.model.peek_history()


# Power-up and reset

def test_outputs_unknown_until_reset():
    bench = Bench()
    bench.idle(4)
    assert all(value is None for value in bench.out[4].values())
    assert bench.model.cfg_outputs()["cfg_ack"] is None
    bench.reset()
    assert bench.out[bench.cycle] == dict.fromkeys(bench.out[bench.cycle], 0)


@pytest.mark.parametrize("start", range(8))
def test_resets_together_at_minimum_length(start):
    bench = Bench()
    bench.idle(start)
    bench.rst_n = 0
    bench.cfg["cfg_rst_n"] = 0
    bench.idle(24)
    bench.rst_n = 1
    bench.cfg["cfg_rst_n"] = 1
    bench.idle(100)
    assert bench.out[bench.cycle] == dict.fromkeys(bench.out[bench.cycle], 0)
    assert bench.access(0, CTRL) == 0x7


def test_core_reset_ending_before_register_port_reset_leaves_state_unknown():
    bench = Bench()
    bench.rst_n = 0
    bench.cfg["cfg_rst_n"] = 0
    bench.idle(6)
    bench.rst_n = 1
    bench.idle(60)
    bench.cfg["cfg_rst_n"] = 1
    bench.idle(100)
    # The request level was unknown after the core reset, so an access may have been performed.
    assert bench.out[bench.cycle]["pred_track"] is None


def test_register_reset_values():
    bench = ready_bench()
    assert bench.access(0, ID) == ID_VALUE
    assert bench.access(0, CTRL) == 0x7
    assert bench.access(0, FPC) == 0x0016C920
    assert bench.access(0, LFSR) == 0xACE1
    assert bench.access(0, VQ_DEPTH) == 32
    assert bench.access(0, 0x40) == 0
    assert bench.access(1, CTRL, 0x3) == 0
    assert bench.access(0, CTRL) == 0x3


def test_first_trackable_lookup_after_core_reset():
    bench = Bench()
    bench.cfg["cfg_rst_n"] = 0
    bench.rst_n = 0
    bench.idle(40)
    bench.rst_n = 1
    bench.cfg["cfg_rst_n"] = 1
    # Cycle r is the first whose ending edge samples rst_n high.
    r = bench.cycle
    for _ in range(70):
        bench.tick(lkp_valid=1, lkp_pc=0x40)
    bench.idle(4)
    tracked = [c - 4 for c in range(r, r + 74) if bench.out[c]["pred_track"]]
    assert tracked[0] == r + 65


def test_prediction_and_flush_latency():
    bench = ready_bench(ctrl=0x3, fpc=0)
    pc = 0x1234
    train_base(bench, pc, 0x55, rounds=7)
    assert bench.round_trip(pc, 0x55)["pred_valid"] == 0
    assert bench.model.peek_base_confidence(base_index(pc)) == 7
    presented = bench.tick(lkp_valid=1, lkp_pc=pc)
    bench.idle(4)
    assert [bench.out[presented + k]["pred_valid"] for k in (1, 2, 3, 4)] == [0, 0, 0, 1]
    assert bench.out[presented + 4]["pred_value"] == 0x55
    qid = bench.out[presented + 4]["pred_qid"]
    written = bench.tick(wb1_valid=1, wb1_qid=qid, wb1_value=0x56)
    bench.idle(3)
    assert [bench.out[written + k]["vfl_valid"] for k in (1, 2, 3)] == [0, 0, 1]
    assert bench.out[written + 3]["vfl_qid"] == qid


def test_fill_ones_compares_equal_to_all_ones_result():
    bench = ready_bench(ctrl=0x3, fpc=0, fill="ones")
    pc = 0x777
    bench.round_trip(pc, MASK64)
    assert bench.model.peek_base_confidence(base_index(pc)) == 1


def test_lfsr_steps_once_per_removed_entry():
    bench = ready_bench(ctrl=0x3)
    bench.round_trip(0x99, 1)
    bench.tick(cmt_valid=1)
    bench.idle(3)
    assert bench.access(0, LFSR) == lfsr_step(0xACE1)
    assert bench.access(0, COMMITS) == 1
    assert bench.access(0, ERR) == ERR_CMT_EMPTY


def test_probabilistic_base_increment():
    bench = ready_bench(ctrl=0x3)
    pc = 0x3456
    bench.round_trip(pc, 0x9)
    lfsr = lfsr_step(0xACE1)
    expected = 0
    for _ in range(40):
        bench.round_trip(pc, 0x9)
        probability = (0x0016C920 >> (3 * expected)) & 7
        if expected < 7 and ((lfsr >> 8) & 0x7F) & ((1 << probability) - 1) == 0:
            expected += 1
        lfsr = lfsr_step(lfsr)
        assert bench.model.peek_base_confidence(base_index(pc)) == expected
    assert expected >= 2


def test_bist_timing_and_refusal():
    bench = ready_bench()
    bench.access(1, BIST, 1)
    assert bench.access(0, ERR) == 16
    bench.access(1, ERR, 16)
    bench.access(1, CTRL, 0x4)
    bench.access(1, BIST, 1)
    start = bench.performed[-1]
    while bench.cycle < start + 769:
        bench.tick()
    assert bench.model.peek_register(STATUS) & 0xC0 == 0x80
    assert bench.model.peek_register(BIST) == 0x2
    bench.tick()
    assert bench.model.peek_register(STATUS) & 0xC0 == 0xC0
    while bench.cycle < start + 833:
        bench.tick()
    assert bench.model.peek_register(BIST) == 0x2
    bench.tick()
    assert bench.model.peek_register(BIST) == 0x4
    assert bench.model.peek_register(ERR) == 0
    assert all(bench.model.peek_value(table, index) == 0 for table in range(5) for index in range(256))


# Design review cases

@pytest.mark.parametrize("squash_all", [False, True])
def test_r1_branch_flush_at_full_queue(squash_all):
    bench = ready_bench()
    first = bench.cycle
    for k in range(40):
        bench.tick(lkp_valid=1, lkp_pc=0x1000 + k)
    bench.idle(4)
    tracked = [bench.out[c]["pred_qid"] for c in range(first, bench.cycle + 1) if bench.out[c]["pred_track"]]
    assert tracked == list(range(31))
    assert bench.model.peek_queue_pointers() == {"head": 0, "tail": 31, "count": 31}

    # Name the tail (nothing squashed) or the head (everything squashed).
    count = history_bits(bench)[1]
    bench.tick(bfl_valid=1, bfl_qid=0 if squash_all else 31, bfl_hcount=count)
    bench.idle(1)
    expected = 0 if squash_all else 31
    assert bench.model.peek_queue_pointers()["count"] == expected
    if squash_all:
        assert bench.lookup(0x2000)["pred_qid"] == 0
    else:
        assert bench.lookup(0x2000)["pred_track"] == 0


def test_branch_flush_squashes_lookups_under_way():
    bench = ready_bench()
    for k in range(10):
        bench.tick(lkp_valid=1, lkp_pc=0x1000 + k)
    b = bench.tick(lkp_valid=1, lkp_pc=0x100A, bfl_valid=1, bfl_qid=7, bfl_hcount=0)
    for k in range(8):
        bench.tick(lkp_valid=1, lkp_pc=0x2000 + k)
    tracks = [bench.out[b + k]["pred_track"] for k in range(1, 8)]
    assert tracks == [0, 0, 0, 0, 1, 1, 1]
    assert bench.out[b + 5]["pred_qid"] == 7


def test_branch_flush_beyond_tail_ignored():
    bench = ready_bench()
    for k in range(5):
        bench.tick(lkp_valid=1, lkp_pc=0x1000 + k, bro_count=1, bro_taken=1)
    bench.idle(4)
    history = history_bits(bench)
    bench.tick(bfl_valid=1, bfl_qid=6, bfl_hcount=0, bfl_taken=0)
    bench.idle(1)
    assert bench.model.peek_queue_pointers()["tail"] == 5
    assert history_bits(bench) == history


def setup_used_prediction(bench, pc, value, fillers):
    """Train pc to confidence 7, then queue filler lookups and one used prediction of pc."""
    train_base(bench, pc, value)
    for k in range(fillers):
        bench.tick(lkp_valid=1, lkp_pc=0x3000 + k)
    prediction = bench.lookup(pc)
    assert prediction["pred_valid"] == 1
    return prediction["pred_qid"]


def test_r2_commit_four_cycles_after_wrong_writeback():
    bench = ready_bench(ctrl=0x3, fpc=0)
    pc = 0x2222
    qid = setup_used_prediction(bench, pc, 0x10, fillers=0)
    younger = bench.lookup(0x4444)["pred_qid"]
    assert younger == (qid + 1) % 32

    written = bench.tick(wb0_valid=1, wb0_qid=qid, wb0_value=0x11)
    bench.idle(3)
    assert bench.out[written + 3]["vfl_valid"] == 1
    assert bench.out[written + 3]["vfl_qid"] == qid
    assert [entry["qid"] for entry in bench.model.peek_queue()] == [qid]

    # Commit four cycles after the writeback, which trains on the result.
    bench.tick(cmt_valid=1)
    bench.idle(3)
    assert bench.model.peek_base_confidence(base_index(pc)) == 0
    assert bench.model.peek_value(0, base_index(pc)) == 0x11
    assert bench.model.peek_queue_pointers()["count"] == 0


@pytest.mark.parametrize("branch_delay", [1, 2])
def test_r3_case_a_branch_flush_older_than_value_flush(branch_delay):
    bench = ready_bench(ctrl=0x3, fpc=0)
    qid = setup_used_prediction(bench, 0x2468, 0x20, fillers=3)
    for k in range(3):
        bench.tick(lkp_valid=1, lkp_pc=0x5000 + k)
    bench.idle(4)
    hcount = history_bits(bench)[1]

    # Result in cycle 0, branch flush naming the entry before it in cycle 1 or 2.
    written = bench.tick(wb0_valid=1, wb0_qid=qid, wb0_value=0x21)
    for cycle in (1, 2):
        if cycle == branch_delay:
            bench.tick(bfl_valid=1, bfl_qid=(qid - 1) % 32, bfl_hcount=hcount, bfl_taken=1)
        else:
            bench.tick()
    bench.idle(3)
    shown = bench.out[written + 3]["vfl_valid"]
    # In the same edge the branch flush covers the value flush, one cycle later it follows it.
    assert shown == (0 if branch_delay == 1 else 1)
    assert bench.model.peek_queue_pointers()["tail"] == (qid - 1) % 32
    assert history_bits(bench)[0] & 1 == 1


@pytest.mark.parametrize("branch_cycle", [2, 3])
@pytest.mark.parametrize("distance", [1, 2])
def test_r3_case_b_branch_flush_on_squashed_path_ignored(branch_cycle, distance):
    bench = ready_bench(ctrl=0x3, fpc=0)
    qid = setup_used_prediction(bench, 0x2468, 0x20, fillers=2)
    for k in range(4):
        bench.tick(lkp_valid=1, lkp_pc=0x5000 + k)
    bench.idle(4)
    saved = bench.model.peek_queue()[-5]["history_count"]
    # The branch flush comes in the W2 cycle or in the cycle of vfl_valid.
    written = bench.tick(wb0_valid=1, wb0_qid=qid, wb0_value=0x21)
    bench.idle(branch_cycle - 1)
    bench.tick(bfl_valid=1, bfl_qid=(qid + distance) % 32, bfl_hcount=0x99, bfl_taken=1)
    bench.idle(2)
    assert bench.out[written + 3]["vfl_valid"] == 1
    assert bench.model.peek_queue_pointers()["tail"] == (qid + 1) % 32
    assert history_bits(bench)[1] == saved


def test_r4_lookup_and_bits_in_flush_cycle_discarded():
    bench = ready_bench(ctrl=0x3, fpc=0)
    pc = 0x1357
    value = 0x100
    for _ in range(33):
        qid = setup_used_prediction(bench, pc, value, fillers=0)
        value += 1
        written = bench.tick(wb0_valid=1, wb0_qid=qid, wb0_value=value)
        bench.idle(2)
        assert bench.out[written + 3]["vfl_valid"] == 1
        count = history_bits(bench)[1]

        # Lookup and outcome bits in the cycle of vfl_valid
        discarded = bench.tick(lkp_valid=1, lkp_pc=0x6000, bro_count=4, bro_taken=0xF)
        bench.idle(4)
        assert bench.out[discarded + 4]["pred_track"] == 0
        assert history_bits(bench)[1] == count
        bench.tick(cmt_valid=1)
        bench.idle(3)
        assert bench.model.peek_queue_pointers()["count"] == 0

    assert bench.lookup(0x7000)["pred_track"] == 1


def test_r8_stale_reader_does_not_write_over_allocation():
    bench = ready_bench(fpc=0)
    # Both PCs fold to the same 8-bit index and to different tags.
    pc_y = 0x0000
    pc_x = 0x0101
    bench.tick(bro_count=1, bro_taken=1)
    bench.idle(2)
    _, indices_y, tags_y = lookup_hash(pc_y, 1)
    _, indices_x, tags_x = lookup_hash(pc_x, 1)
    entry = indices_y[0]
    assert indices_x[0] == entry and tags_x[0] != tags_y[0]

    # Allocate pc_y into T1 and read it again at confidence 0.
    bench.round_trip(pc_y, 0xAA)
    assert bench.model.peek_meta(1, entry) == (tags_y[0], 0, 0)
    x = bench.lookup(pc_x)
    y = bench.lookup(pc_y)
    queue = bench.model.peek_queue()
    assert [e["provider"] for e in queue] == [0, 1]

    # X is wrong and allocates T1 over the entry that Y read, then Y is correct.
    bench.tick(wb0_valid=1, wb0_qid=x["pred_qid"], wb0_value=0xBB,
               wb1_valid=1, wb1_qid=y["pred_qid"], wb1_value=0xAA)
    bench.idle(3)
    bench.tick(cmt_valid=1)
    bench.idle(2)
    assert bench.model.peek_queue()[0]["stale"] is True
    bench.tick(cmt_valid=1)
    bench.idle(3)
    assert bench.model.peek_meta(1, entry) == (tags_x[0], 0, 0)
    assert bench.model.peek_value(1, entry) == 0xBB


def test_r9_long_rewind():
    bench = ready_bench()
    pattern = [(k * 7 + k // 3) & 1 for k in range(250)]
    for start in range(0, 250, 2):
        taken = pattern[start] | (pattern[start + 1] << 1)
        bench.tick(bro_count=2, bro_taken=taken)
    bench.idle(2)
    history, count = history_bits(bench)
    assert count == 250
    assert all((history >> position) & 1 == pattern[249 - position] for position in range(250))

    # Rewind by 200 bits through a branch flush.
    bench.tick(bfl_valid=1, bfl_qid=0, bfl_hcount=50, bfl_taken=0)
    bench.idle(1)
    history, count = history_bits(bench)
    assert count == 50
    assert history >> 56 == 0
    assert history & 1 == 0
    assert all((history >> position) & 1 == pattern[49 - position] for position in range(1, 50))


@pytest.mark.parametrize("offset", range(0, 32))
def test_r10_core_reset_during_transfer(offset):
    bench = ready_bench()
    performed = len(bench.performed)
    acks = len(bench.acks)
    bench.cfg.update(cfg_req=1, cfg_we=1, cfg_addr=CTRL, cfg_wdata=0x1)
    bench.idle(offset)

    # Hold rst_n low for the minimum of four cycles starting in cycle a.
    a = bench.cycle
    bench.rst_n = 0
    bench.idle(4)
    bench.rst_n = 1
    r = bench.cycle
    bench.idle(120)

    # The write is performed once, before the reset acts or after it ends, and acknowledged once.
    assert len(bench.performed) == performed + 1
    assert len(bench.acks) == acks + 1
    cycle = bench.performed[-1]
    assert cycle <= a + 1 or cycle >= r + 2
    assert bench.access(0, CTRL) == (0x7 if cycle <= a + 1 else 0x1)


@pytest.mark.parametrize("offset", range(0, 32, 2))
def test_r10_register_port_reset_during_transfer(offset):
    bench = ready_bench()
    performed = len(bench.performed)
    acks = len(bench.acks)
    bench.cfg.update(cfg_req=1, cfg_we=1, cfg_addr=CTRL, cfg_wdata=0x1)
    bench.idle(offset)

    # Hold cfg_rst_n low for three cfg_clk cycles and drop the request.
    asserted = bench.cycle
    bench.cfg["cfg_rst_n"] = 0
    bench.cfg["cfg_req"] = 0
    bench.idle(24)
    bench.cfg["cfg_rst_n"] = 1
    bench.idle(60)

    # The access is performed at most once and acknowledged only before the reset acts.
    assert len(bench.performed) - performed in (0, 1)
    assert len(bench.acks) - acks in (0, 1)
    if len(bench.acks) > acks:
        assert bench.acks[-1][0] < asserted + 3 * 8
    assert bench.access(0, ID) == ID_VALUE
    assert len(bench.performed) - performed in (1, 2)


# Second review cases

def test_s1_untracked_full_confidence_lookup_not_delivered():
    bench = ready_bench(ctrl=0x3, fpc=0)
    pc = 0x1234
    train_base(bench, pc, 0x77)
    assert bench.lookup(pc)["pred_valid"] == 1
    for k in range(30):
        bench.tick(lkp_valid=1, lkp_pc=0x8000 + k)
    prediction = bench.lookup(pc)
    assert bench.model.peek_queue_pointers()["count"] == 31
    assert prediction == {"pred_valid": 0, "pred_track": 0, "pred_qid": 0, "pred_value": 0,
                          "vfl_valid": 0, "vfl_qid": 0}


def test_s2_stale_wrong_prediction_clears_base_confidence():
    bench = ready_bench(ctrl=0x3, fpc=0)
    # pc_y reads T1 at the index pc_x allocates, with a different base entry.
    pc_x = 0x10
    pc_y = 0x11
    train_base(bench, pc_y, 0x30, rounds=4)
    assert bench.model.peek_base_confidence(base_index(pc_y)) == 3
    bench.access(1, CTRL, 0x7)

    x = bench.lookup(pc_x)
    y = bench.lookup(pc_y, bro_count=1, bro_taken=1)
    queue = bench.model.peek_queue()
    assert queue[0]["indices"][0] == queue[1]["indices"][0]
    assert queue[0]["base_index"] != queue[1]["base_index"]

    bench.tick(wb0_valid=1, wb0_qid=x["pred_qid"], wb0_value=0x1,
               wb1_valid=1, wb1_qid=y["pred_qid"], wb1_value=0x31)
    bench.idle(3)
    bench.tick(cmt_valid=1)
    bench.idle(2)
    assert bench.model.peek_queue()[0]["stale"] is True
    bench.tick(cmt_valid=1)
    bench.idle(3)
    assert bench.model.peek_base_confidence(base_index(pc_y)) == 0
    assert bench.model.peek_value(0, base_index(pc_y)) == 0x31


def test_s2_stale_wrong_prediction_clears_tagged_confidence():
    bench = ready_bench(fpc=0)
    # Both PCs fold to base index 0 and T1 index 0 with different tags.
    pc_y = 0x0101
    pc_x = 0x0202
    train_base(bench, pc_y, 0x50, rounds=3)
    assert bench.model.peek_meta(1, 0) == (0x101, 2, 1)
    assert bench.model.peek_base_confidence(0) == 2

    x = bench.lookup(pc_x)
    y = bench.lookup(pc_y)
    assert [entry["provider"] for entry in bench.model.peek_queue()] == [0, 1]
    bench.tick(wb0_valid=1, wb0_qid=x["pred_qid"], wb0_value=0x1,
               wb1_valid=1, wb1_qid=y["pred_qid"], wb1_value=0x51)
    bench.idle(3)
    bench.tick(cmt_valid=1)
    bench.idle(2)
    assert bench.model.peek_queue()[0]["stale"] is True
    bench.tick(cmt_valid=1)
    bench.idle(3)
    assert bench.model.peek_meta(1, 0) == (0x101, 0, 0)
    assert bench.model.peek_value(1, 0) == 0x51


def test_s3_pending_reset_write_marks_readers():
    bench = ready_bench(ctrl=0x3, fpc=0)
    pc = 0x4321
    train_base(bench, pc, 0x40, rounds=3)
    x = bench.lookup(pc)
    y = bench.lookup(pc)
    bench.tick(wb0_valid=1, wb0_qid=x["pred_qid"], wb0_value=0x41,
               wb1_valid=1, wb1_qid=y["pred_qid"], wb1_value=0x40)
    bench.idle(3)
    assert bench.model.peek_base_confidence(base_index(pc)) == 2

    # X commits in cycle n and resets the base entry at the end of n + 2.
    bench.tick(lkp_valid=1, lkp_pc=pc)                  # n - 1
    n = bench.tick(lkp_valid=1, lkp_pc=pc, cmt_valid=1)  # n, Y commits in n + 1
    bench.tick(lkp_valid=1, lkp_pc=pc, cmt_valid=1)
    bench.tick(lkp_valid=1, lkp_pc=pc)                  # n + 2
    assert bench.cycle == n + 3
    bench.idle(4)

    # Y, decided in C1 while the reset landed, keeps the cleared confidence.
    assert bench.model.peek_base_confidence(base_index(pc)) == 0
    stale = [entry["stale"] for entry in bench.model.peek_queue()]
    assert stale == [True, True, True, False]


def test_s4_two_rewinds_of_100_bits():
    bench = ready_bench()
    for _ in range(250):
        bench.tick(bro_count=4, bro_taken=0xF)
    bench.idle(2)
    history, count = history_bits(bench)
    assert count == 1000 & 0xFF
    assert history == (1 << 256) - 1

    bench.tick(bfl_valid=1, bfl_qid=0, bfl_hcount=900 & 0xFF, bfl_taken=1)
    bench.tick(bfl_valid=1, bfl_qid=0, bfl_hcount=800 & 0xFF, bfl_taken=1)
    bench.idle(1)
    history, count = history_bits(bench)
    assert count == 800 & 0xFF
    assert history == (1 << 56) - 1
