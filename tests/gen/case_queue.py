"""Queue full, wrapping and value flush chain"""

import random

from harness import Harness, VQ_DEPTH
from hashing import pc_with_base
from scenario import (CTRL, ERR, FPC, STATUS, TRACK_EN, PRED_EN, VFLUSHES, Scripted, power_up,
                      random_value)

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
    print("  %s: %s" % (name, h.core.stats))
    return h.text()


CASES = {"queue": ("queue full and wrapping, and more value flushes than queue entries", build)}
