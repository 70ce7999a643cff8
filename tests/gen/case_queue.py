"""Queue full, wrapping and value flush chain"""

import random

from harness import Harness, VQ_DEPTH
from hashing import base_index, pc_with_base, tags
from scenario import (CTRL, ERR, FPC, STATUS, TRACK_EN, PRED_EN, VFLUSHES, Scripted, power_up,
                      random_value, settle)

TRAINED = 40


def build(name, generator, description):
    h = Harness(name, generator, description)
    rng = random.Random(31)
    power_up(h)
    h.section("queue_setup")
    h.write(FPC, 0)
    h.write(CTRL, TRACK_EN | PRED_EN)
    program = Scripted(replay=True)
    h.core.program = program

    # Fill the queue with commits held, then keep looking up
    h.section("queue_full")
    hold = {"on": True}
    h.core.commit_enabled = lambda n: not hold["on"]
    for _ in range(48):
        program.lookup(pc_with_base(rng.randrange(256), rng.getrandbits(48)), random_value(rng), wb_after=2)
    h.run_until(lambda: program.empty() and not h.core.waiting, 100, "full queue")
    h.check(h.core.stats["tracked"] == VQ_DEPTH - 1, "%d entries tracked" % h.core.stats["tracked"])
    h.check(h.model.peek_queue_pointers()["count"] == VQ_DEPTH - 1, "queue not full in the model")
    h.read(STATUS, expect=VQ_DEPTH - 1, mask=0x3F)

    # One commit a cycle against one lookup a cycle at the full mark
    h.section("queue_full_commit_and_lookup")
    hold["on"] = False
    for _ in range(40):
        program.lookup(pc_with_base(rng.randrange(256), rng.getrandbits(48)), random_value(rng), wb_after=1)
    h.run_until(lambda: h.core.drained() and program.empty(), 400, "drain after full queue")

    # Wrap the queue IDs many times
    h.section("queue_wrap")
    before = h.core.stats["tracked"]
    for _ in range(12 * VQ_DEPTH):
        program.lookup(pc_with_base(rng.randrange(256), rng.getrandbits(48)), random_value(rng),
                       wb_after=rng.choice((1, 2, 6, 12)))
        if rng.random() < 0.2:
            program.idle(rng.randint(1, 3))
    h.run_until(lambda: h.core.drained() and program.empty(), 2000, "queue wrap")
    h.check(h.core.stats["tracked"] - before >= 10 * VQ_DEPTH, "too few tracked while wrapping")

    # Train PCs on distinct base entries to full confidence
    h.section("queue_train")
    bases = rng.sample(range(256), TRAINED)
    pcs = [pc_with_base(base, rng.getrandbits(48)) for base in bases]
    values = [random_value(rng) for _ in pcs]
    for _ in range(8):
        for pc, value in zip(pcs, values):
            program.lookup(pc, value)
        h.run_until(lambda: h.core.drained() and program.empty(), 400, "training round")

    # Chain of value flushes: every trained PC once with a new result, replayed after each flush
    h.section("queue_value_flush_chain")
    flushes = h.core.stats["value_flushes"]
    for pc, value in zip(pcs, values):
        program.lookup(pc, value ^ 0x0123456789ABCDEF)
    h.run_until(lambda: h.core.drained() and program.empty(), 3000, "value flush chain")
    flushes = h.core.stats["value_flushes"] - flushes
    h.check(flushes > VQ_DEPTH, "only %d value flushes in the chain" % flushes)
    h.read(VFLUSHES, expect=h.core.stats["vfl_cycles"])

    # Tracking still works after the flushes
    h.section("queue_after_flushes")
    before = h.core.stats["tracked"]
    for _ in range(2 * VQ_DEPTH):
        program.lookup(pc_with_base(rng.randrange(256), rng.getrandbits(48)), random_value(rng))
    h.run_until(lambda: h.core.drained() and program.empty(), 400, "lookups after the flushes")
    h.check(h.core.stats["tracked"] - before == 2 * VQ_DEPTH, "lookups lost after the flushes")
    h.read(STATUS, expect=0)
    h.read(ERR, expect=0)

    repeated_results(h, rng, program)
    commits_not_done(h, rng, program)
    h.read(STATUS, expect=0)
    print("  %s: %s" % (name, h.core.stats))
    return h.text()


def fresh_pc(h, rng):
    """A PC on an untrained base entry whose tags miss the cleared tagged entries."""
    history = h.model.peek_history()[0]
    while True:
        pc = pc_with_base(rng.randrange(256), rng.getrandbits(48))
        if h.model.peek_base_confidence(base_index(pc)) == 0 and 0 not in tags(pc, history):
            return pc


def train_to(h, program, pc, value, confidence):
    """Commit correct results of pc until its base entry holds the confidence."""
    for _ in range(confidence + 2):
        if h.model.peek_base_confidence(base_index(pc)) == confidence:
            return
        program.lookup(pc, value)
        settle(h, program)
    h.check(h.model.peek_base_confidence(base_index(pc)) == confidence, "PC not trained to %d" % confidence)


def fill_queue(h, rng, program, pc, value, covered):
    """Track VQ_DEPTH - 1 lookups of pc with their writebacks and commits held, and return them in queue
    order. A full queue leaves out the entry before the tail, so a lookup first moves the tail when that
    entry is still missing from covered."""
    if covered and (h.core.tail - 1) % VQ_DEPTH not in covered:
        program.lookup(fresh_pc(h, rng), random_value(rng))
        settle(h, program)
    h.core.commit_enabled = lambda n: False
    batch = [program.lookup(pc, value, wb_after=10 ** 6) for _ in range(VQ_DEPTH - 1)]
    h.run_until(lambda: program.empty() and not h.core.waiting, 100, "queue filled")
    h.check(all(instr.state == "tracked" for instr in batch), "a lookup of the batch was not tracked")
    covered.update(instr.qid for instr in batch)
    return batch


def repeated_results(h, rng, program):
    """A second result for an entry already written back is flagged and dropped, on either port."""
    pc = fresh_pc(h, rng)
    value = random_value(rng)
    train_to(h, program, pc, value, 7)
    covered = set()
    for round_number in range(2):
        h.section("queue_repeated_results_%d" % round_number)
        batch = fill_queue(h, rng, program, pc, value, covered)
        h.check(all(instr.used for instr in batch), "a lookup of the batch was not predicted")

        # Write each entry back with its predicted value, then give it a wrong result on each port
        # A wrong result that were taken would flush the used prediction, so the flush output shows it.
        for position, instr in enumerate(batch):
            instr.wb_at = h.cycle + 1 + position
            instr.wb_port = position % 2
        h.run_until(lambda: all(instr.wb_cycle is not None for instr in batch), 100, "first results")
        for position, instr in enumerate(batch):
            h.core.inject(h.cycle + 1 + position, exempt=True, wb0_valid=1, wb0_qid=instr.qid,
                          wb0_value=value ^ (1 << position))
            h.core.inject(h.cycle + 2 + VQ_DEPTH + position, exempt=True, wb1_valid=1, wb1_qid=instr.qid,
                          wb1_value=value ^ (3 << position))
            instr.wb_cycle = h.cycle + 2 + VQ_DEPTH + position
        h.run(2 * VQ_DEPTH + 8)
        h.core.commit_enabled = lambda n: True
        settle(h, program)
        h.read(ERR, expect=0x1)
        h.write(ERR, 0x1F)
    h.check(covered == set(range(VQ_DEPTH)), "repeated results reached entries %s" % sorted(covered))
    h.check(h.model.peek_base_confidence(base_index(pc)) == 7, "a repeated result changed the training")


def commits_not_done(h, rng, program):
    """A commit of an entry not written back removes it without training, in every entry."""
    covered = set()
    for round_number in range(2):
        h.section("queue_commits_not_done_%d" % round_number)

        # A PC one correct commit short of full confidence, so a commit taken as done makes it predict
        pc = fresh_pc(h, rng)
        value = random_value(rng)
        train_to(h, program, pc, value, 6)
        batch = fill_queue(h, rng, program, pc, value, covered)
        for position, instr in enumerate(batch):
            h.core.inflight.remove(instr)
            instr.committed = True
            h.core.inject(h.cycle + 1 + position, exempt=True, commit_qid=instr.qid, cmt_valid=1)
        h.run(VQ_DEPTH + 4)
        h.core.commit_enabled = lambda n: True
        h.check(h.model.peek_base_confidence(base_index(pc)) == 6, "a commit not written back trained the PC")

        # The next lookup must still go without a prediction
        probe = program.lookup(pc, value)
        settle(h, program)
        h.check(not probe.used, "predicted after commits that were not written back")
        h.read(ERR, expect=0x8)
        h.write(ERR, 0x1F)
    h.check(covered == set(range(VQ_DEPTH)), "commits not done reached entries %s" % sorted(covered))


CASES = {"queue": ("queue full and wrapping, and more value flushes than queue entries", build)}
