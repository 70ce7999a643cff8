"""BIST cases"""

import random

from core import Bit
from harness import Harness, model_module
from hashing import fold, indices, pc_with_base, tags
from scenario import (BIST, BIST_FAIL, CTRL, CTRL_ALL, ERR, FPC, STATUS, TRACK_EN, PRED_EN, Scripted,
                      power_up, random_value, settle)

START = 0x1
BUSY = 0x2
DONE = 0x4
FAIL = 0x8
BIST_RUN_CYCLES = 769 + 65
METADATA_FAIL = 0x3C00
STUCK_ENTRY = 37


def start_refused(h, reason):
    h.write(ERR, 0x1F)
    h.write(BIST, START)
    h.read(BIST, expect=0, mask=BUSY)
    h.read(ERR, expect=0x10)
    h.check(h.model.peek_register(STATUS) & 0x80 == 0, "BIST started %s" % reason)


def build_good(name, generator, description):
    h = Harness(name, generator, description)
    rng = random.Random(5)
    power_up(h)
    program = Scripted()
    h.core.program = program

    # Refused while predictions are enabled, and while the queue holds entries
    h.section("bist_refused_enabled")
    h.read(BIST, expect=0)
    start_refused(h, "with the enables set")
    h.section("bist_refused_queue")
    h.core.commit_enabled = lambda n: False
    for _ in range(4):
        program.lookup(pc_with_base(rng.randrange(256), rng.getrandbits(48)), random_value(rng))
    h.run_until(lambda: program.empty() and not h.core.waiting, 50, "entries in the queue")
    h.write(CTRL, 0)
    h.read(STATUS, expect=4)
    start_refused(h, "with entries in the queue")
    h.write(CTRL, TRACK_EN)
    start_refused(h, "with TRACK_EN set")
    h.write(CTRL, PRED_EN)
    start_refused(h, "with PRED_EN set")
    h.core.commit_enabled = lambda n: True
    settle(h, program)

    # A passing BIST; lookups during it are not tracked even with TRACK_EN set again
    h.section("bist_pass")
    h.write(CTRL, 0)
    h.write(ERR, 0x1F)
    h.write(BIST, START)
    h.read(BIST, expect=BUSY, mask=BUSY | DONE | FAIL)
    h.read(STATUS, expect=0x80, mask=0x80)
    h.write(CTRL, CTRL_ALL)
    before = h.core.stats["track_cycles"]
    for _ in range(200):
        program.lookup(pc_with_base(rng.randrange(256), rng.getrandbits(48)), random_value(rng))
    h.run_until(lambda: program.empty() and not h.core.waiting, 400, "lookups during BIST")
    h.check(h.core.stats["track_cycles"] == before, "a lookup was tracked during BIST")
    polls = 0
    while h.read(BIST) & DONE == 0:
        polls += 1
        h.check(polls < 40, "BIST did not finish")
    h.read(BIST, expect=DONE)
    h.read(BIST_FAIL, expect=0)
    h.read(STATUS, expect=0)
    h.read(ERR, expect=0)

    # Value tables read zero after BIST: results of zero train from the first lookup
    h.section("bist_tables_zero")
    h.write(FPC, 0)
    h.write(CTRL, TRACK_EN | PRED_EN)
    pc = pc_with_base(0x6C, rng.getrandbits(48))
    for _ in range(8):
        program.lookup(pc, 0)
        settle(h, program)
    h.check(h.core.stats["valid_cycles"] == 1, "zeroed table predicted %d times" % h.core.stats["valid_cycles"])
    h.check(h.core.commit_log[-1][1].pred_value == 0, "zeroed table predicted a non-zero value")

    # Train every base entry to full confidence, for the second BIST to clear
    h.section("bist_base_confidence")
    pcs = []
    for base in range(256):
        candidate = pc if base == 0x6C else None
        while candidate is None or 0 in tags(candidate, 0):
            candidate = pc_with_base(base, rng.getrandbits(48))
        pcs.append(candidate)
    for _ in range(7):
        for candidate in pcs:
            program.lookup(candidate, 0)
        settle(h, program, limit=1000)
    h.check(all(h.model.peek_base_confidence(base) == 7 for base in range(256)), "base entries not trained")

    # A second BIST clears DONE at its start
    h.section("bist_again")
    h.write(CTRL, 0)
    h.write(BIST, START)
    h.read(BIST, expect=BUSY, mask=BUSY | DONE | FAIL)
    h.read(BIST_FAIL, expect=0)
    h.run(BIST_RUN_CYCLES)
    h.read(BIST, expect=DONE)
    h.write(CTRL, CTRL_ALL)

    # Check that the BIST cleared every base confidence
    cleared = [program.lookup(candidate, 0) for candidate in pcs]
    settle(h, program, limit=1000)
    h.check(not any(instr.used for instr in cleared), "base confidence survived the BIST")
    for _ in range(40):
        program.lookup(pc_with_base(rng.randrange(256), rng.getrandbits(48)), random_value(rng))
    settle(h, program)
    h.read(ERR, expect=0)
    h.run(16)
    return h.text()


def build_fault(name, generator, description):
    h = Harness(name, generator, description, sram_fault=True)
    power_up(h)

    h.section("bist_fault_run")
    h.write(CTRL, 0)
    h.write(BIST, START)
    h.read(BIST_FAIL, expect=0)
    h.run(BIST_RUN_CYCLES)
    h.read(BIST, expect=DONE | FAIL)
    h.read(BIST_FAIL, expect=METADATA_FAIL)

    # A second start clears the result, and the same macros fail again
    h.section("bist_fault_again")
    h.write(BIST, START)
    h.read(BIST_FAIL, expect=0)
    h.run(BIST_RUN_CYCLES)
    h.read(BIST, expect=DONE | FAIL)
    h.read(BIST_FAIL, expect=METADATA_FAIL)
    h.read(ERR, expect=0)

    # Train entry 37 of T4, whose stuck confidence bit skips 0, 2 and 4, and entry 5 in the same way, which
    # must take all seven steps. An index bit that the hash inverts at every access would swap the two.
    h.section("bist_fault_stuck_entry")
    h.write(FPC, 0)
    h.write(CTRL, TRACK_EN | PRED_EN)
    program = Scripted()
    h.core.program = program
    for index, first_prediction in ((STUCK_ENTRY ^ 32, 8), (STUCK_ENTRY, 4)):
        pc = pc_for_entry(h, program, index)
        for lookup in range(1, first_prediction + 1):
            before = h.core.stats["valid_cycles"]
            program.lookup(pc, 0)
            settle(h, program)
            predicted = h.core.stats["valid_cycles"] > before
            h.check(predicted == (lookup == first_prediction),
                    "entry %d predicted %s lookup %d" % (index, "at" if predicted else "not at", lookup))
    h.read(ERR, expect=0)
    h.run(16)
    return h.text()


def pc_for_entry(h, program, index):
    """A PC that hits the cleared entry index of T4 with tag 0, after the few outcome bits that this needs.

    Bits k of the index fold and of the tag fold both take PC bits with k mod 4 fixed, so for each such class
    the parities of index and tag must agree. The outcome bits move the history until they do."""
    history, _ = h.model.peek_history()
    for count in range(1, 7):
        for bits in range(1 << count):
            candidate = (history << count) | bits
            wanted_index = indices(0, candidate)[3] ^ index
            wanted_tag = tags(0, candidate)[3]
            for middle in range(1 << 16):
                pc = (middle << 12) | (fold(middle << 12, 48, 12) ^ wanted_tag)
                if fold(pc, 48, 8) == wanted_index:
                    break
            else:
                continue
            program.push(bits=[Bit((bits >> k) & 1) for k in reversed(range(count))])
            settle(h, program)
            h.check(indices(pc, h.model.peek_history()[0])[3] == index, "the history is not the one planned")
            return pc
    raise ValueError("no history lets a PC hit entry %d with tag 0" % index)


def build_coupling(name, generator, description):
    h = Harness(name, generator, description, sram_fault="coupling")
    faulty = sum(1 << fault[0] for fault in model_module().COUPLING_FAULTS)
    power_up(h)

    # The disturb fault of u_t4_val0 needs a zero aggressor at the start, so the first result depends on the
    # power-up contents and is not compared.
    h.section("bist_coupling_first")
    h.write(CTRL, 0)
    h.write(BIST, START)
    h.read(BIST_FAIL, expect=0)
    h.run(BIST_RUN_CYCLES)
    h.read(BIST, expect=DONE | FAIL)
    h.check(h.read(BIST_FAIL) is None, "the first result does not depend on the power-up contents")

    # Follow the fail bits as the second march finds the faults, from the contents that the first one left
    h.section("bist_coupling_again")
    h.write(BIST, START)
    polls = 0
    while h.read(BIST) & DONE == 0:
        h.read(BIST_FAIL)
        polls += 1
        h.check(polls < 40, "BIST did not finish")
    h.read(BIST, expect=DONE | FAIL)
    h.read(BIST_FAIL, expect=faulty)
    h.read(ERR, expect=0)
    h.run(16)
    return h.text()


CASES = {
    "bist": ("BIST refusal, a passing run and the tables it leaves", build_good),
    "bist_fault": ("BIST with a stuck bit in the four metadata macros (run with +sram_fault)", build_fault),
    "bist_coupling": ("BIST with a coupling fault in nine value macros (run with +sram_fault=coupling)",
                      build_coupling),
}
