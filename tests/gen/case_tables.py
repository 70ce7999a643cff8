"""Table sweeps"""

import random

from case_workload import history_of
from harness import Harness, VQ_DEPTH
from hashing import HISTORY_LENGTHS, base_index, fold, indices, pc_with_base, tags
from scenario import (ALLOC_EN, CTRL, CTRL_ALL, ERR, FPC, PRED_EN, STATUS, TRACK_EN, Scripted, power_up,
                      random_value, settle)
from core import Bit

NO_ALLOC = TRACK_EN | PRED_EN
PERIOD = 128


def private_pcs(rng, histories):
    """One PC per history whose base entry and T1 to T4 entries no other PC of the set uses."""
    for attempt in range(100):
        used = [set() for _ in range(5)]
        pcs = []
        for history in histories:
            for _ in range(2000):
                pc = pc_with_base(rng.randrange(256), rng.getrandbits(48))
                entries = [base_index(pc)] + indices(pc, history)
                if 0 in tags(pc, history) or any(entries[t] in used[t] for t in range(5)):
                    continue
                for t in range(5):
                    used[t].add(entries[t])
                pcs.append(pc)
                break
            else:
                break
        if len(pcs) == len(histories):
            return pcs
    raise RuntimeError("no private PC set")


def flush_rounds(h, program, pcs, spoilers, values, pattern):
    """Flushes among PCs that predict from T4 only: every lookup replayed after a flush predicts only when the
    history was rewound exactly."""
    program.replay = "all"
    trained = set(range(PERIOD))

    # A wrong used result at position i, and a mispredicted branch before it or after it whose flush comes in
    # cycle m - 1, m or m + 1, with m the W2 cycle of the result. A lookup after the branch sees the wrong
    # path's history, so the wrong result behind an older branch comes from a PC that the base table predicts.
    variants = [(side, delay) for side in ("older", "younger") for delay in (-1, 0, 1)]
    for round_number in range(2):
        h.section("tables_t4_value_and_branch_flushes_%d" % round_number)
        trials = {}
        for k, variant in enumerate(variants):
            trials[8 + 20 * k + 5 * round_number] = variant
        base_pcs = train_base_pcs(h, program, pcs, 3)
        branches = {}
        special = {}
        for position, (side, delay) in trials.items():
            # The wrong lookup in p is seen in p + 4, written back in p + 6, and chosen in W2 in p + 8
            if side == "older":
                branches[position] = 8 + delay
                special[position] = base_pcs.pop()
            else:
                branches[position + 1] = 7 + delay
        respoil(h, program, spoilers, pattern)
        start = len(h.core.commit_log)
        wrong = []
        for i in range(PERIOD):
            bit = Bit(1 - pattern[i], branches[i]) if i in branches else Bit(pattern[i])
            if i in special:
                pc, value = special[i]
                wrong.append(program.lookup(pc, value ^ 0x3C3C, bits=[bit], wb_after=2))
            elif i in trials:
                wrong.append(program.lookup(pcs[i], values[i] ^ 0x3C3C, bits=[bit], wb_after=2))
            else:
                program.lookup(pcs[i], values[i], bits=[bit], wb_after=2)
        settle(h, program, limit=3000, what="flush round")
        h.check(all(instr.used for instr in wrong), "a wrong result of the round was not a used prediction")
        check_predictions(h, pcs, values, trained, start)
        h.check(h.model.peek_history()[0] & ((1 << 128) - 1) == history_of(pattern, PERIOD - 1),
                "history off the pattern after the flushes")
        trained -= set(position for position, (side, _) in trials.items() if side == "younger")

    # Wrong results for every eighth PC, in every queue entry over the rounds
    for residue in range(8):
        h.section("tables_t4_value_flushes_%d" % residue)
        wrong = set(range(residue, PERIOD, 8))
        results = [value ^ 0x5A5A if i in wrong else value for i, value in enumerate(values)]
        respoil(h, program, spoilers, pattern)
        start = len(h.core.commit_log)
        round_of(h, program, pcs, results, pattern)
        check_predictions(h, pcs, values, trained, start)
        trained -= wrong
    program.replay = False


def train_base_pcs(h, program, avoid, count):
    """PCs that the base table predicts at full confidence, on base entries that avoid's PCs leave free."""
    taken = set(base_index(pc) for pc in avoid)
    history = h.model.peek_history()[0]
    chosen = []
    for base in range(256):
        if base in taken or h.model.peek_base_confidence(base) != 0:
            continue
        pc = pc_with_base(base, 0x5EED00000000 + base)
        if all(h.model.peek_meta(t + 1, indices(pc, history)[t])[0] != tags(pc, history)[t] for t in range(4)):
            chosen.append((pc, random_value(random.Random(base))))
        if len(chosen) == count:
            break
    program.replay = False
    for _ in range(8):
        for pc, value in chosen:
            program.lookup(pc, value)
        settle(h, program)
    program.replay = "all"
    return chosen


def respoil(h, program, spoilers, pattern):
    """A spoiler round resets the base entries again, which the trained PCs' commits bring back to full
    confidence after a few rounds."""
    program.replay = False
    salt = len(h.core.commit_log) << 16
    round_of(h, program, spoilers, [0x0F0F0F0F0F0F0F0F ^ salt ^ k for k in range(len(spoilers))], pattern)
    h.check(all(h.model.peek_base_confidence(base_index(pc)) == 0 for pc in spoilers), "base entries not reset")
    program.replay = "all"


def check_predictions(h, pcs, values, trained, start):
    """Every committed lookup of a PC still trained in T4 with its trained result was a used prediction."""
    for _, instr in h.core.commit_log[start:]:
        if instr.pc not in pcs:
            continue
        i = pcs.index(instr.pc)
        if i in trained and instr.result == values[i]:
            h.check(instr.used, "the lookup at position %d did not predict after the flushes" % i)


def spoiler_of(rng, pc, history):
    """A PC with the same base index, hence the same entry in every table, and other tags."""
    while True:
        spoiler = pc_with_base(base_index(pc), rng.getrandbits(48))
        spoiler_tags = tags(spoiler, history)
        if 0 not in spoiler_tags and all(a != b for a, b in zip(spoiler_tags, tags(pc, history))):
            return spoiler


def round_of(h, program, pcs, results, pattern=None):
    """One lookup of every PC, one a cycle, with the periodic outcome bits when a pattern is given."""
    instrs = []
    for i, (pc, result) in enumerate(zip(pcs, results)):
        bits = [Bit(pattern[i])] if pattern else []
        instrs.append(program.lookup(pc, result, bits=bits))
    settle(h, program, limit=2000, what="table round")
    return instrs


def build(name, generator, description):
    h = Harness(name, generator, description)
    rng = random.Random(256)
    power_up(h)
    program = Scripted()
    h.core.program = program
    h.core.wb_ports = lambda n: rng.choice((1, 2, 2))

    # Every base entry to full confidence; commits to the other entries run in between
    h.section("tables_base_sweep")
    h.write(FPC, 0)
    h.write(CTRL, NO_ALLOC)
    history = h.model.peek_history()[0]
    order = list(range(256))
    rng.shuffle(order)
    pcs = []
    for base in order:
        while True:
            pc = pc_with_base(base, rng.getrandbits(48))
            if 0 not in tags(pc, history):
                break
        pcs.append(pc)
    values = [random_value(rng) for _ in pcs]
    for _ in range(8):
        round_of(h, program, pcs, values)
    check = round_of(h, program, pcs, values)
    h.check(all(i.used and i.pred_value == v for i, v in zip(check, values)), "base sweep predictions")

    # Tk for k = 1 to 4: k allocating rounds with new results; then spoilers that share every entry index
    # with the trained PCs push them out of the lower tables and the base table, so only Tk can predict;
    # then seven correct rounds and a check
    pattern = [rng.getrandbits(1) for _ in range(PERIOD)]
    histories = [history_of(pattern, i) for i in range(PERIOD)]
    for table in range(1, 5):
        h.section("tables_t%d_sweep" % table)
        h.core.reset(4)
        h.run(4 + 2 + 64)
        h.write(FPC, 0)
        h.write(CTRL, CTRL_ALL)
        for taken in pattern:
            program.push(None, [Bit(taken)])
        settle(h, program)
        h.check(h.model.peek_history()[0] & ((1 << 128) - 1) == histories[-1], "history after the warm-up")
        pcs = private_pcs(rng, histories)
        spoilers = [spoiler_of(rng, pc, history) for pc, history in zip(pcs, histories)]
        for _ in range(table):
            values = [random_value(rng) for _ in pcs]
            round_of(h, program, pcs, values, pattern)
        if table == 1:
            h.write(CTRL, NO_ALLOC)
        for _ in range(max(1, table - 1)):
            round_of(h, program, spoilers, [random_value(rng) for _ in pcs], pattern)
        h.write(CTRL, NO_ALLOC)
        for _ in range(7):
            round_of(h, program, pcs, values, pattern)
        for i in range(0, PERIOD, 7):
            entries = indices(pcs[i], histories[i])
            h.check(h.model.peek_meta(table, entries[table - 1])[:2] == (tags(pcs[i], histories[i])[table - 1], 7),
                    "T%d entry %d not trained" % (table, entries[table - 1]))
            h.check(all(h.model.peek_meta(t, entries[t - 1])[0] != tags(pcs[i], histories[i])[t - 1]
                        for t in range(1, table)), "a lower table still holds a trained PC")
            h.check(h.model.peek_base_confidence(base_index(pcs[i])) < 7, "base table at full confidence")
        check = round_of(h, program, pcs, values, pattern)
        h.check(all(i.used and i.pred_value == v for i, v in zip(check, values)), "T%d predictions" % table)
        if table == 4:
            h.core.wb_ports = lambda n: 2
            flush_rounds(h, program, pcs, spoilers, values, pattern)
    stale_sweep(h, rng, program)
    zero_tag_probes(h, rng, program)
    useful_rounds(h, rng, program)
    h.read(ERR, expect=0)
    h.read(STATUS, expect=0)
    print("  %s: %s" % (name, h.core.stats))
    h.run(16)
    return h.text()


def neighbor_bases(rng, count):
    """Distinct base indices, count in all: 16 pairs that differ in one bit, two pairs a bit, then singles
    that begin with four complementary pairs."""
    free = set(range(256))
    pairs = []
    for bit in range(8):
        for _ in range(2):
            low = rng.choice(sorted(b for b in free if not b >> bit & 1 and b | 1 << bit in free))
            free -= {low, low | 1 << bit}
            pairs.append((bit, low, low | 1 << bit))
    singles = []
    for _ in range(4):
        base = rng.choice(sorted(b for b in free if b ^ 0xFF in free))
        free -= {base, base ^ 0xFF}
        singles += [base, base ^ 0xFF]
    singles += rng.sample(sorted(free), count - 2 * len(pairs) - len(singles))
    return pairs, singles


def alias_histories():
    """Histories made of bit pairs 11 apart below position 16. A PC xored with one meets the same entry and
    tag in every tagged table, since the pairs cancel in the skew fold, but moves the base index."""
    for firsts in range(1, 32):
        history = 0
        for first in range(5):
            if firsts >> first & 1:
                history ^= 1 << first | 1 << first + 11
        yield history


def alias_choice(pcs, candidates, size, avoid):
    """An alias history and size of the candidate PCs whose readers under it keep off the avoided bases."""
    for history in alias_histories():
        chosen = [i for i in candidates if base_index(pcs[i] ^ history) not in avoid][:size]
        if len(chosen) == size:
            return history, chosen
    raise RuntimeError("no alias history for %d PCs" % size)


def stale_sweep(h, rng, program):
    """For each tagged table, readers of an entry whose reset write is pending sit in L1, L2, L3 or the
    queue when it lands; their correct commits must not raise the confidence they copied. Readers of a
    neighboring entry, one index bit away from the reset one, sit there too and must raise it, and readers
    that share only the tagged entry must not."""
    lag = 10
    count = 64
    h.core.reset(4)
    h.run(4 + 2 + 64)
    h.write(FPC, 0)
    history = h.model.peek_history()[0]
    pairs, singles = neighbor_bases(rng, count)
    bases = singles + [base for _, low, high in pairs for base in (low, high)]
    pcs = []
    for base in bases:
        while True:
            pc = pc_with_base(base, rng.getrandbits(48))
            if 0 not in tags(pc, history):
                break
        pcs.append(pc)
    first_pair = len(singles)

    # Commits follow their lookups by a fixed lag, so a lookup lag + 1 cycles later is in L1 at the landing
    h.core.commit_enabled = lambda n: h.core.head() is not None and h.core.head().cycle <= n - lag
    h.core.wb_ports = lambda n: 2
    for table in range(1, 5):
        # One wrong round allocates the next table, since the lower ones already hold every PC. Predictions
        # stay off, because a neighbor reader's entry is at full confidence and its value flush would squash
        # the lookups behind it.
        h.write(CTRL, TRACK_EN | ALLOC_EN)
        values = [random_value(rng) for _ in pcs]
        round_of(h, program, pcs, values)
        h.write(CTRL, NO_ALLOC)
        stages = (("l1", lag + 1), ("l2", lag), ("l3", lag - 1), ("queue", lag - 4))
        for number, (stage, offset) in enumerate(stages):
            h.section("tables_stale_t%d_%s" % (table, stage))

            # Pair the resetting lookups with their readers. Each bit of the index is reset once at 0 and
            # once at 1 with the reader on the other side, and the pair members swap roles every stage.
            slots = [(i, i) for i in range(first_pair)]
            for j, (bit, _, _) in enumerate(pairs):
                members = (first_pair + 2 * j, first_pair + 2 * j + 1)
                polarity = (j + number) % 2
                if indices(pcs[members[0]], history)[table - 1] >> bit & 1 == polarity:
                    slots.append(members)
                else:
                    slots.append(members[::-1])
            rng.shuffle(slots)
            neighbors = set(reader for resetter, reader in slots if resetter != reader)

            # The check round of the previous stage left the reset entries at confidence 1
            for _ in range(6 if stage == "l1" else 5):
                round_of(h, program, pcs, values)
            for resetter, reader in slots:
                entry = indices(pcs[reader], history)[table - 1]
                h.check(h.model.peek_meta(table, entry)[1] == 6,
                        "T%d entry %d not at confidence 6" % (table, entry))

            # Turn predictions off for the same reason as above
            h.write(CTRL, TRACK_EN)

            # Blocks of offset lookups: the resetting lookups, then the readers of the same or the neighboring
            # entries
            resets = [random_value(rng) for _ in pcs]
            resetting = []
            for start in range(0, len(slots), offset):
                group = slots[start:start + offset]
                for resetter, _ in group:
                    resetting.append(program.lookup(pcs[resetter], resets[resetter]))
                for _, reader in group:
                    program.lookup(pcs[reader], values[reader])
                program.idle(offset - len(group))
            settle(h, program, limit=2000, what="stale round")
            commits = dict((instr, cycle) for cycle, instr in h.core.commit_log[-2 * len(slots):])
            h.check(all(commits[x] == x.cycle + lag for x in resetting), "a resetting commit missed its lag")

            h.write(CTRL, NO_ALLOC)
            for resetter, _ in slots:
                values[resetter] = resets[resetter]
            check = round_of(h, program, pcs, values)
            h.check(not any(x.used for i, x in enumerate(check) if i not in neighbors),
                    "a stale reader raised T%d confidence" % table)
            h.check(all(check[i].used and check[i].pred_value == values[i] for i in neighbors),
                    "a reader of a neighboring T%d entry was taken for stale" % table)
        alias_readers(h, rng, program, pcs, values, bases, table, stages, lag)
    h.core.commit_enabled = lambda n: True


def alias_readers(h, rng, program, pcs, values, bases, table, stages, lag):
    """A reader with another PC and history meets every tagged entry of the resetting PC but not its base
    entry, so only the Ti term of the stale compare marks it. Readers sit in L1, L2 and L3 at the landing,
    with complementary indices in each stage, and in every queue entry."""
    h.section("tables_stale_t%d_alias" % table)
    for _ in range(5):
        round_of(h, program, pcs, values)
    ready = [i for i in range(len(pcs)) if h.model.peek_meta(table, base_index(pcs[i]))[1] == 6]
    h.check(ready[:6] == list(range(6)), "T%d entries of the alias PCs not at confidence 6" % table)

    # Give each resetting lookup a zero history and its reader its own, from bits in the four cycles up to
    # the reader, then shift in 128 zero bits to clear the history again
    resetting = []
    for number, (_, offset) in enumerate(stages[:3]):
        for i in (2 * number, 2 * number + 1):
            history, _ = alias_choice(pcs, [i], 1, bases)
            trained = values[i]
            values[i] = random_value(rng)
            resetting.append(program.lookup(pcs[i], values[i]))
            program.idle(offset - 4)
            bits = [Bit(history >> position & 1) for position in reversed(range(16))]
            for start in range(0, 12, 4):
                program.push(None, bits[start:start + 4])
            program.lookup(pcs[i] ^ history, trained, bits=bits[12:])
            for _ in range(32):
                program.push(None, [Bit(0)] * 4)
    settle(h, program, limit=2000, what="alias round")
    commits = dict((instr, cycle) for cycle, instr in h.core.commit_log[-2 * len(resetting):])
    h.check(all(commits[x] == x.cycle + lag for x in resetting), "a resetting commit missed its lag")

    # Bursts of resetting lookups, then their readers, which wait in the queue until the resetting commits
    # land. Padding lookups on a free base entry place the readers of the three bursts in every entry.
    padding = 0
    while base_index(padding) in bases or 0 in tags(padding, 0):
        padding = rng.getrandbits(48)
    avoid = set(bases) | {base_index(padding)}
    burst_lag = 20
    h.core.commit_enabled = lambda n: h.core.head() is not None and h.core.head().cycle <= n - burst_lag
    pool = ready[6:]
    queued = []
    sizes = [VQ_DEPTH // 3 + (burst < VQ_DEPTH % 3) for burst in range(3)]
    for first, size in zip((0, sizes[0], sizes[0] + sizes[1]), sizes):
        history, chosen = alias_choice(pcs, pool, size, avoid)
        pool = [i for i in pool if i not in chosen]
        tail = h.model.peek_queue_pointers()["tail"]
        for _ in range((first - size - tail) % VQ_DEPTH):
            program.lookup(padding, 0)
        resetters = [program.lookup(pcs[i], random_value(rng)) for i in chosen]
        bits = [Bit(history >> position & 1) for position in reversed(range(16))]
        for start in range(0, 16, 4):
            program.push(None, bits[start:start + 4])
        readers = [program.lookup(pcs[i] ^ history, values[i]) for i in chosen]
        for i, resetter in zip(chosen, resetters):
            values[i] = resetter.result
        for _ in range(32):
            program.push(None, [Bit(0)] * 4)
        settle(h, program, limit=2000, what="alias burst")
        commits = dict((instr, cycle) for cycle, instr in h.core.commit_log)
        h.check(all(commits[x] == x.cycle + burst_lag and y.seen <= commits[x] + 2
                    for x, y in zip(resetters, readers)), "an alias reader was not in the queue at the landing")
        queued += chosen
        h.check(sorted(y.qid for y in readers) == list(range(first, first + size)), "alias readers misplaced")
    h.core.commit_enabled = lambda n: h.core.head() is not None and h.core.head().cycle <= n - lag

    used = list(range(6)) + queued
    check = round_of(h, program, [pcs[i] for i in used], [values[i] for i in used])
    h.check(not any(x.used for x in check), "an alias reader raised T%d confidence" % table)


def probe_history(rng, table, low):
    """The history of one probe of Ti: a bit at low, if given, and one bit in the band that each of Ti to T4
    adds to the history, so that every other table sees a tag other than Ti's."""
    bands = [0] + list(HISTORY_LENGTHS)
    while True:
        positions = [] if low is None else [low]
        for band in range(table, 5):
            while True:
                position = rng.randrange(bands[band - 1], bands[band])
                if low is None or position % 11 != low % 11 and position % 12 != low % 12:
                    break
            positions.append(position)
        history = sum(1 << position for position in positions)
        offsets = tags(0, history)
        if offsets[table - 1] != 0 and all(offsets[u] != offsets[table - 1] for u in range(4) if u != table - 1):
            return history


def zero_tag_probes(h, rng, program):
    """Each Ti's entries hold tag 0 after the table initialization, so a lookup whose Ti tag is 0 hits
    there with confidence 0 and gets no prediction, although its base entry is at full confidence. The
    probes of one table differ in a low history bit, at a position from 0 to 11 or none."""
    h.section("tables_zero_tag_training")
    h.core.reset(4)
    h.run(4 + 2 + 64)
    h.write(FPC, 0)
    h.write(CTRL, NO_ALLOC)

    # Pick a PC per probe whose Ti tag is 0 under the probe's history, each on its own base entry
    probes = []
    bases = set()
    for table in range(1, 5):
        for low in [None] + list(range(12)):
            history = probe_history(rng, table, low)
            offset = tags(0, history)[table - 1]
            while True:
                pc = rng.getrandbits(48)
                pc ^= fold(pc, 48, 12) ^ offset
                if base_index(pc) not in bases:
                    break
            bases.add(base_index(pc))
            probes.append((table, history, pc))
    value = random_value(rng)

    # Train the base entries to full confidence with a zero history, where every tag misses
    for _ in range(8):
        round_of(h, program, [pc for _, _, pc in probes], [value] * len(probes))
    h.check(all(h.model.peek_base_confidence(base) == 7 for base in bases), "probe base entries not trained")

    # Shift in 128 bits for each probe, which leave its history in the window and nothing older
    checks = []
    for table, history, pc in probes:
        if not checks or checks[-1][0] != table:
            settle(h, program)
            h.section("tables_zero_tag_t%d" % table)
        entries = indices(pc, history)
        lookup_tags = tags(pc, history)
        h.check(lookup_tags[table - 1] == 0 and h.model.peek_meta(table, entries[table - 1])[0] == 0,
                "probe does not meet a cleared T%d entry" % table)
        h.check(all(h.model.peek_meta(u, entries[u - 1])[0] != lookup_tags[u - 1] for u in range(1, 5)
                    if u != table), "probe hits another table")
        h.check(h.model.peek_base_confidence(base_index(pc)) == 7, "probe base entry not at full confidence")
        bits = [Bit(history >> position & 1) for position in reversed(range(128))]
        for start in range(0, 124, 4):
            program.push(None, bits[start:start + 4])
        checks.append((table, program.lookup(pc, value, bits=bits[124:])))
        h.run_until(lambda: program.empty(), 200, "probe bits")
        h.run(2)
        h.check(h.model.peek_history()[0] & ((1 << 128) - 1) == history, "probe history")
    settle(h, program)
    h.check(not any(instr.used for _, instr in checks), "a zero-tag probe missed its cleared entry")
    h.write(CTRL, CTRL_ALL)


def useful_rounds(h, rng, program):
    """For each Tj, 32 trained PCs provide from Tj with the useful bit set. Then an intruder on each entry
    climbs the lower tables with wrong results, and its allocation must pass over Tj, so the trained PCs
    still predict. The 32 deciding commits take every queue entry."""
    h.core.reset(4)
    h.run(4 + 2 + 64)
    h.write(FPC, 0)
    free = list(range(256))
    rng.shuffle(free)
    for table in range(1, 5):
        h.section("tables_useful_t%d" % table)
        trained = []
        intruders = []
        for base in free[32 * (table - 1):32 * table]:
            while True:
                pc = pc_with_base(base, rng.getrandbits(48))
                other = pc_with_base(base, rng.getrandbits(48))
                if 0 not in (tags(pc, 0)[0], tags(other, 0)[0]) and tags(pc, 0) != tags(other, 0):
                    break
            trained.append(pc)
            intruders.append(other)

        # Allocate Tj with table wrong rounds, then train it to full confidence and check the predictions
        h.write(CTRL, CTRL_ALL)
        for _ in range(table):
            values = [random_value(rng) for _ in trained]
            round_of(h, program, trained, values)
        for _ in range(7):
            round_of(h, program, trained, values)
        h.check(all(h.model.peek_meta(table, base_index(pc))[1:] == (7, 1) for pc in trained),
                "T%d entries not useful at full confidence" % table)
        check = round_of(h, program, trained, values)
        h.check(all(x.used for x in check), "trained T%d PCs do not predict" % table)

        # Keep predictions off while the intruders climb, since the base entries they share predict
        h.write(CTRL, TRACK_EN | ALLOC_EN)
        for _ in range(table):
            round_of(h, program, intruders, [random_value(rng) for _ in intruders])
        h.write(CTRL, CTRL_ALL)
        check = round_of(h, program, trained, values)
        h.check(all(x.used for x in check), "an intruder took a useful T%d entry" % table)


CASES = {"tables": ("every base entry and half of each tagged table trained and read back", build)}
