"""Table disables"""

import random

from case_bist import BIST_RUN_CYCLES, DONE, FAIL, METADATA_FAIL, START, fault_sections
from case_random import LoopProgram
from case_tables import probe_history, round_of
from core import Bit
from harness import Harness
from hashing import base_index, fold, indices, pc_with_base, tags
from scenario import (ALLOC_EN, BIST, BIST_FAIL, CTRL, CTRL_ALL, ERR, FPC, PRED_EN, STATUS, TABLE_DIS_ALL,
                      TRACK_EN, Scripted, power_up, random_value, settle, table_disable)

TABLES = (1, 2, 3, 4)
TRAIN = TRACK_EN | ALLOC_EN
FAULTY_T2_META = 11


def fresh_tables(h):
    """A core reset, which clears the disables and, through the initialization, every metadata row."""
    h.core.reset(4)
    h.run(4 + 2 + 64)
    h.read(CTRL, expect=CTRL_ALL)
    h.write(FPC, 0)


def families(rng, bases, size):
    """size lists of PCs, one PC of each list on each base. With a zero history every PC meets its base index
    in all tables, and the PCs of one base have distinct tags there."""
    columns = []
    for base in bases:
        column = []
        while len(column) < size:
            pc = pc_with_base(base, rng.getrandbits(48))
            tag = fold(pc, 48, 12)
            if tag and tag not in [fold(other, 48, 12) for other in column]:
                column.append(pc)
        columns.append(column)
    return [list(row) for row in zip(*columns)]


def meta(h, table, pc):
    return h.model.peek_meta(table, base_index(pc))


def table_state(h, table):
    return [h.model.peek_meta(table, index) + (h.model.peek_value(table, index),) for index in range(256)]


def climb(h, program, rng, pcs, table):
    """Wrong rounds until every PC holds an entry in the table; returns the results of the last round."""
    for _ in range(table + 2):
        values = [random_value(rng) for _ in pcs]
        round_of(h, program, pcs, values)
        if all(meta(h, table, pc)[0] == fold(pc, 48, 12) for pc in pcs):
            return values
    h.check(False, "PCs did not climb to T%d" % table)


def install(h, program, rng, pcs, table):
    """Allocate the PCs into the table and train them there to full confidence."""
    values = climb(h, program, rng, pcs, table)
    for _ in range(7):
        round_of(h, program, pcs, values)
    h.check(all(meta(h, table, pc) == (fold(pc, 48, 12), 7, 1) for pc in pcs),
            "T%d entries not at full confidence" % table)
    return values


def attract(h, program, rng, pcs):
    """Four wrong rounds, each of which allocates into the next enabled table, then eight correct rounds that
    bring the base entries to full confidence."""
    for _ in range(4):
        round_of(h, program, pcs, [random_value(rng) for _ in pcs])
    values = [random_value(rng) for _ in pcs]
    for _ in range(8):
        round_of(h, program, pcs, values)
    h.check(all(h.model.peek_base_confidence(base_index(pc)) == 7 for pc in pcs), "base entries not trained")
    return values


def clear_history(h, program):
    for _ in range(32):
        program.push(None, [Bit(0)] * 4)
    settle(h, program)
    h.check(h.model.peek_history()[0] & ((1 << 128) - 1) == 0, "history not cleared")


def read_back(h, program, enabled, pcs, values, used):
    """One round with only the given tagged tables enabled; each lookup must or must not predict its value."""
    disabled = [table for table in TABLES if table not in enabled]
    h.write(CTRL, TRACK_EN | PRED_EN | table_disable(*disabled))
    check = round_of(h, program, pcs, values)
    for instr, value in zip(check, values):
        h.check(instr.used == used and (not used or instr.pred_value == value),
                "read-back with T%s enabled: used %s, value %s" % (enabled, instr.used, instr.pred_value))


class ProviderWatch:
    """Fails on an entry in flight whose provider is a disabled table, and counts the providers seen."""

    def __init__(self, h, disabled):
        self.h = h
        self.disabled = set(disabled)
        self.counts = dict.fromkeys((0,) + TABLES, 0)
        h.after_cycle.append(self)

    def __call__(self, n):
        outputs = self.h.model.core_outputs()
        if outputs["pred_track"] != 1:
            return
        entry = [e for e in self.h.model.peek_queue() if e["qid"] == outputs["pred_qid"]]
        self.h.check(len(entry) == 1, "tracked entry %d not in the queue" % outputs["pred_qid"])
        provider = entry[0]["provider"]
        self.h.check(provider not in self.disabled, "T%d provided while disabled" % provider)
        self.counts[provider] += 1

    def stop(self):
        self.h.after_cycle.remove(self)
        print("  providers seen: %s" % self.counts)
        return self.counts


def traffic(h, rng, cycles, avoid):
    """Looping traffic with flushes whose base entries keep off the avoided ones."""
    program = LoopProgram(rng, slots=rng.randint(20, 40), branch_rate=0.02, change_rate=0.03, bubble_rate=0.1)
    free = [base for base in range(256) if base not in avoid]
    for slot in program.slots:
        if slot[1] is not None and base_index(slot[1]) in avoid:
            slot[1] = pc_with_base(rng.choice(free), rng.getrandbits(48))
    scripted = h.core.program
    h.core.program = program
    h.core.wb_ports = lambda n: rng.choice((0, 1, 2, 2, 2))
    before = dict(h.core.stats)
    program.remaining = cycles
    h.run(cycles)
    program.remaining = 0
    h.run_until(lambda: h.core.drained() and program.empty() and not h.core.pending_branches(), 3000,
                "drain of the traffic")
    h.run(3)
    h.core.program = scripted
    h.core.wb_ports = lambda n: 2
    delta = {key: h.core.stats[key] - before[key] for key in before}
    h.check(delta["predictions"] >= 50 and delta["value_flushes"] >= 1 and delta["branch_flushes"] >= 1,
            "traffic too thin: %s" % delta)


def zero_tag_probes(rng, avoid, count):
    """PCs and histories under which only the T2 tag is 0, so that they meet T2's cleared entries and miss
    every other table; their base entries are trained to full confidence with a zero history."""
    probes = []
    bases = set(avoid)
    for low in [None] + list(range(count - 1)):
        history = probe_history(rng, 2, low)
        offset = tags(0, history)[1]
        while True:
            pc = rng.getrandbits(48)
            pc ^= fold(pc, 48, 12) ^ offset
            if base_index(pc) not in bases:
                break
        bases.add(base_index(pc))
        probes.append((history, pc))
    return probes


def play_probes(h, program, probes, value):
    """Shift each probe's history in and look it up; returns the lookups."""
    checks = []
    for history, pc in probes:
        entries = indices(pc, history)
        lookup_tags = tags(pc, history)
        h.check(lookup_tags[1] == 0 and h.model.peek_meta(2, entries[1])[0] == 0, "probe misses T2")
        h.check(all(h.model.peek_meta(t, entries[t - 1])[0] != lookup_tags[t - 1] for t in (1, 3, 4)),
                "probe hits a table other than T2")
        h.check(h.model.peek_base_confidence(base_index(pc)) == 7, "probe base entry not at full confidence")
        bits = [Bit(history >> position & 1) for position in reversed(range(128))]
        for start in range(0, 124, 4):
            program.push(None, bits[start:start + 4])
        checks.append(program.lookup(pc, value, bits=bits[124:]))
        h.run_until(lambda: program.empty(), 200, "probe bits")
        h.run(2)
        h.check(h.model.peek_history()[0] & ((1 << 128) - 1) == history, "probe history")
    settle(h, program)
    clear_history(h, program)
    return checks


def after_bist_t2(h, rng, program):
    """BIST fails u_t2_meta, among others, and software takes T2 out of service."""
    h.section("disables_bist_t2")
    h.write(CTRL, 0)
    h.write(BIST, START)
    h.run(BIST_RUN_CYCLES)
    h.read(BIST, expect=DONE | FAIL)
    failed = h.read(BIST_FAIL, expect=METADATA_FAIL)
    h.check(failed >> FAULTY_T2_META & 1, "u_t2_meta passed BIST")
    h.write(FPC, 0)
    h.write(CTRL, CTRL_ALL | table_disable(2))
    h.read(CTRL, expect=CTRL_ALL | table_disable(2))
    cleared = table_state(h, 2)
    watch = ProviderWatch(h, [2])

    # Traffic with T2 disabled, away from the entries that the read-backs use
    reserved = rng.sample(range(256), 16)
    probes = zero_tag_probes(rng, reserved, 6)
    avoid = set(reserved) | {base_index(pc) for _, pc in probes}
    traffic(h, rng, 1200, avoid)
    clear_history(h, program)

    # A lookup that meets only a cleared T2 entry gets the base table's prediction while T2 is disabled
    h.section("disables_bist_t2_zero_tags")
    h.write(CTRL, TRACK_EN | table_disable(2))
    value = random_value(rng)
    for _ in range(8):
        round_of(h, program, [pc for _, pc in probes], [value] * len(probes))
    h.write(CTRL, CTRL_ALL | table_disable(2))
    checks = play_probes(h, program, probes, value)
    h.check(all(instr.used for instr in checks), "a probe met the disabled T2")

    # Wrong rounds that would allocate into T2 were it enabled
    h.section("disables_bist_t2_allocation")
    h.write(CTRL, TRAIN | table_disable(2))
    attractors = families(rng, reserved, 1)[0]
    values = attract(h, program, rng, attractors)
    counts = watch.stop()
    h.check(counts[1] and counts[3] and counts[4], "traffic did not use every enabled table")
    h.check(table_state(h, 2) == cleared, "T2 was written while disabled")

    # Read back T2 alone: no attractor's tag, and the zero tags still in place
    h.section("disables_bist_t2_read_back")
    read_back(h, program, [2], attractors, values, used=True)
    checks = play_probes(h, program, probes, value)
    h.check(not any(instr.used for instr in checks), "a probe missed the cleared T2 entry")
    h.read(ERR, expect=0)


def after_bist_old_constants(h, rng, program):
    """Software written for release 1.0 clears CTRL for BIST and sets it to 0x7 after, which keeps every
    table in service."""
    h.section("disables_r12_old_constants")
    h.write(CTRL, 0)
    h.write(BIST, START)
    h.run(BIST_RUN_CYCLES)
    h.read(BIST, expect=DONE | FAIL)
    h.write(CTRL, CTRL_ALL)
    h.read(CTRL, expect=CTRL_ALL)
    h.write(FPC, 0)
    h.write(CTRL, TRAIN)
    bases = rng.sample(range(256), 32)
    pcs, spoilers = families(rng, bases, 2)
    values = []
    for table in TABLES:
        group = pcs[8 * (table - 1):8 * table]
        values += install(h, program, rng, group, table)

    # Reset the base entries, so that only the tagged tables can predict
    h.write(CTRL, TRACK_EN)
    round_of(h, program, spoilers, [random_value(rng) for _ in spoilers])
    h.write(CTRL, CTRL_ALL)
    for table in TABLES:
        for pc in pcs[8 * (table - 1):8 * table]:
            h.check(all(meta(h, later, pc)[0] != fold(pc, 48, 12) for later in range(table + 1, 5)),
                    "a longer table holds the PC")
            h.check(h.model.peek_base_confidence(base_index(pc)) < 7, "base entry at full confidence")
    check = round_of(h, program, pcs, values)
    h.check(all(instr.used and instr.pred_value == value for instr, value in zip(check, values)),
            "a tagged table did not provide after the 1.0 constants")


def table_alone(h, rng, program, table):
    """One table disabled under traffic. Its entries at full confidence, with the useful bit cleared so that
    an allocation would take them, must survive and predict again once the table is enabled."""
    fresh_tables(h)
    h.section("disables_t%d_setup" % table)
    h.write(CTRL, TRAIN)
    bases = rng.sample(range(256), 32)
    sentinel_bases, attractor_bases = bases[:16], bases[16:]
    pcs = families(rng, sentinel_bases, 6 - table)
    sentinels, climbers, fillers = pcs[0], pcs[1], pcs[2:]
    values = install(h, program, rng, sentinels, table)

    # Make every later table useful, then let a wrong lower provider clear the useful bits
    for later, group in zip(range(table + 1, 5), fillers):
        round_values = climb(h, program, rng, group, later)
        round_of(h, program, group, round_values)
        h.check(all(meta(h, later, pc)[2] == 1 for pc in group), "T%d entries not useful" % later)
    for _ in range(table + 1):
        round_of(h, program, climbers, [random_value(rng) for _ in climbers])
        if not any(meta(h, table, pc)[2] for pc in sentinels):
            break
    h.check(all(meta(h, table, pc) == (fold(pc, 48, 12), 7, 0) for pc in sentinels),
            "T%d sentinels not at full confidence with useful 0" % table)

    h.section("disables_t%d_alone" % table)
    h.write(CTRL, TRAIN | table_disable(table))
    before = table_state(h, table)
    watch = ProviderWatch(h, [table])

    # A wrong lower provider skips the disabled table
    round_of(h, program, climbers, [random_value(rng) for _ in climbers])
    if table < 4:
        h.check(all(meta(h, table + 1, pc)[0] == fold(pc, 48, 12) for pc in climbers),
                "allocation did not pass over the disabled T%d" % table)
    attractors = families(rng, attractor_bases, 1)[0]
    attractor_values = attract(h, program, rng, attractors)
    h.write(CTRL, CTRL_ALL | table_disable(table))
    traffic(h, rng, 1000, set(bases))
    clear_history(h, program)
    counts = watch.stop()
    h.check(all(counts[t] for t in TABLES if t != table), "traffic did not use every enabled table")
    h.check(table_state(h, table) == before, "T%d was written while disabled" % table)

    h.section("disables_t%d_read_back" % table)
    read_back(h, program, [table], sentinels, values, used=True)
    read_back(h, program, [table], attractors, attractor_values, used=True)


def all_disabled(h, rng, program):
    """Every tagged table disabled: only the base table provides and nothing is allocated."""
    fresh_tables(h)
    h.section("disables_all_setup")
    h.write(CTRL, TRAIN)
    bases = rng.sample(range(256), 48)
    trained, spoilers = families(rng, bases[:32], 2)
    values = []
    for table in TABLES:
        values += install(h, program, rng, trained[8 * (table - 1):8 * table], table)

    h.section("disables_all_four")
    before = [table_state(h, table) for table in TABLES]
    h.write(CTRL, TRAIN | TABLE_DIS_ALL)
    watch = ProviderWatch(h, TABLES)

    # Reset the trained PCs' base entries, so that only a tagged table could predict them
    round_of(h, program, spoilers, [random_value(rng) for _ in spoilers])
    h.check(all(h.model.peek_base_confidence(base) == 0 for base in bases[:32]), "base entries not reset")
    h.write(CTRL, CTRL_ALL | TABLE_DIS_ALL)
    check = round_of(h, program, trained, values)
    h.check(not any(instr.used for instr in check), "a disabled table provided")
    attractors = families(rng, bases[32:], 1)[0]
    attractor_values = attract(h, program, rng, attractors)
    traffic(h, rng, 1000, set(bases))
    clear_history(h, program)
    counts = watch.stop()
    h.check(counts[0] > 100, "too few base providers")
    h.check([table_state(h, table) for table in TABLES] == before, "a disabled table was written")

    h.section("disables_all_read_back")
    read_back(h, program, TABLES, trained, values, used=True)
    read_back(h, program, TABLES, attractors, attractor_values, used=True)


def in_flight(h, rng, program):
    """T2 and T4 are disabled while entries that each table provided wait for their commits. The entries
    they provided write nothing into them, and the base table is trained as usual."""
    fresh_tables(h)
    h.section("disables_in_flight_setup")
    h.write(CTRL, TRAIN)
    bases = rng.sample(range(256), 20)
    pcs = families(rng, bases, 1)[0]
    trained = []
    for table in TABLES:
        trained += install(h, program, rng, pcs[5 * (table - 1):5 * table], table)
    results = [value if k % 5 >= 3 else random_value(rng) for k, value in enumerate(trained)]

    h.section("disables_in_flight")
    h.core.commit_enabled = lambda n: False
    instrs = [program.lookup(pc, result) for pc, result in zip(pcs, results)]
    h.run_until(lambda: program.empty() and all(i.wb_cycle is not None for i in instrs), 200, "writebacks")
    h.run(4)
    queue = h.model.peek_queue()
    h.check([entry["provider"] for entry in queue] == [k // 5 + 1 for k in range(20)], "providers in flight")
    kept = {table: table_state(h, table) for table in (2, 4)}
    h.write(CTRL, TRAIN | table_disable(2, 4))
    h.core.commit_enabled = lambda n: True
    settle(h, program)
    h.check(all(table_state(h, table) == kept[table] for table in (2, 4)), "a disabled provider was written")
    h.check(all(h.model.peek_value(0, base) == result for base, result in zip(bases, results)),
            "base values not written")
    for k, pc in enumerate(pcs):
        if k < 5 and k % 5 < 3:
            h.check(meta(h, 1, pc)[1:] == (0, 0) and meta(h, 3, pc)[0] == fold(pc, 48, 12),
                    "wrong T1 provider not reset and allocated into T3")
        if 10 <= k < 15 and k % 5 < 3:
            h.check(meta(h, 3, pc)[1:] == (0, 0), "wrong T3 provider not reset")

    # Read back the base table first, since the trained results would reset its entries again
    h.section("disables_in_flight_read_back")
    correct = [k for k in range(20) if k % 5 >= 3]
    read_back(h, program, [], [pcs[k] for k in correct], [results[k] for k in correct], used=True)
    wrong = [k for k in range(20) if k % 5 < 3]
    for number in range(8):
        read_back(h, program, [], [pcs[k] for k in wrong], [results[k] for k in wrong], used=number == 7)
    kept_pcs = [k for k in range(20) if k // 5 in (1, 3)]
    read_back(h, program, [2, 4], [pcs[k] for k in kept_pcs], [trained[k] for k in kept_pcs], used=True)


def useful_below_disabled(h, rng, program):
    """T4 is disabled, T3 is useful and a T2 provider is wrong twice: the first commit clears T3's useful
    bit and the second allocates into T3."""
    fresh_tables(h)
    h.section("disables_r15_setup")
    h.write(CTRL, TRAIN)
    bases = rng.sample(range(256), 16)
    useful, wrong = families(rng, bases, 2)
    values = install(h, program, rng, useful, 3)
    climb(h, program, rng, wrong, 2)
    h.check(all(meta(h, 4, pc) == (0, 0, 0) for pc in useful), "T4 entries not cleared")

    h.section("disables_r15")
    h.write(CTRL, TRAIN | table_disable(4))
    t4 = table_state(h, 4)
    round_of(h, program, wrong, [random_value(rng) for _ in wrong])
    h.check(all(meta(h, 3, pc) == (fold(pc, 48, 12), 7, 0) for pc in useful), "T3 useful bits not cleared")
    round_of(h, program, wrong, [random_value(rng) for _ in wrong])
    h.check(all(meta(h, 3, pc)[0] == fold(pc, 48, 12) for pc in wrong), "no allocation into T3")
    h.check(table_state(h, 4) == t4, "T4 was written while disabled")

    # The useful PCs lost their T3 entries, so none of them predicts
    h.section("disables_r15_read_back")
    read_back(h, program, [1, 2, 3], useful, values, used=False)


def build(name, generator, description):
    h = Harness(name, generator, description, sram_fault=True)
    rng = random.Random(1101)
    power_up(h)
    fault_sections(h)
    program = Scripted()
    h.core.program = program
    after_bist_t2(h, rng, program)
    after_bist_old_constants(h, rng, program)
    for table in TABLES:
        table_alone(h, rng, program, table)
    all_disabled(h, rng, program)
    in_flight(h, rng, program)
    useful_below_disabled(h, rng, program)

    # A core reset clears the disables
    h.write(CTRL, CTRL_ALL | TABLE_DIS_ALL)
    fresh_tables(h)
    h.read(ERR, expect=0)
    h.read(STATUS, expect=0)
    print("  %s: %s" % (name, h.core.stats))
    h.run(16)
    return h.text()


CASES = {"disables": ("BIST over the stuck metadata bit and table disables (run with +sram_fault)", build)}
