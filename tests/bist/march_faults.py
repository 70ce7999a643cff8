#!/usr/bin/env python3
"""March variants against the coupling faults of the macro models"""

import importlib.util
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
MODEL_PATH = ROOT / "model" / "margao_vp_model.py"
VIEW_PATH = ROOT / "views" / "fakeregfile_128x64.v"
ARM_LINE = re.compile(r'if \(path_holds\(macro_path, "(\w+)"\)\) arm\(7\'d(\d+), 7\'d(\d+), 6\'d(\d+), (\w+), '
                      r'1\'b([01])\);')


def load_model():
    spec = importlib.util.spec_from_file_location("margao_vp_model", MODEL_PATH)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def variants(march):
    """Each variant as (name, march, whether it must miss a fault)."""
    flipped = {"up": "down", "down": "up"}
    result = [("every element reversed", tuple((flipped[d], ops) for d, ops in march), True)]
    for k in range(len(march)):
        elements = list(march)
        elements[k] = (flipped[march[k][0]], march[k][1])
        # Element 5 only reads, so no write-triggered fault can tell its order
        result.append(("element %d reversed" % k, tuple(elements), k != 5))
    for k in range(len(march)):
        result.append(("element %d left out" % k, tuple(e for i, e in enumerate(march) if i != k), True))
    for name, directions in (("seed 4 mutant, 0 and 3 down", "dUUdUU"), ("seed 5 mutant, only 4 up", "ddddUd")):
        result.append((name, tuple(("down" if c == "d" else "up", ops) for c, (_, ops) in zip(directions, march)),
                       True))
    return result


def fault_label(fault):
    macro, aggressor, victim, bit, trigger, value = fault
    side = "above" if aggressor > victim else "below"
    return "%s %s, aggressor %s" % (trigger, value, side)


# Detect each fault from all-zero cells, in a first run and in a second run after it
def detections(model, march):
    marks = {}
    for fault in model.COUPLING_FAULTS:
        macro, aggressor, victim, bit, trigger, value = fault
        column = model.MacroColumn(model.MARCH_ROWS, [0] * model.MARCH_ROWS, (), ((aggressor, victim, trigger, value),))
        first = model.run_march(march, column)
        second = model.run_march(march, column)
        marks[macro] = (first is not None, second is not None)
    return marks


def check_views(model):
    found = []
    for line in VIEW_PATH.read_text().splitlines():
        match = ARM_LINE.search(line)
        if match:
            name, aggressor, victim, bit, trigger, value = match.groups()
            found.append((model.MACROS.index("u_" + name), int(aggressor), int(victim), int(bit), trigger.lower(),
                          int(value)))
    if not found:
        return ["no fault table found in %s" % VIEW_PATH.relative_to(ROOT)]
    if sorted(found) != sorted(model.COUPLING_FAULTS):
        return ["the fault table of %s differs from the model's" % VIEW_PATH.relative_to(ROOT)]
    return []


def main():
    model = load_model()
    march = model.MARCH_C_MINUS
    faults = model.COUPLING_FAULTS
    problems = check_views(model)
    print("march_faults: %d coupling faults, view table %s" % (len(faults), "differs" if problems else "matches"))

    # List the faults
    for fault in faults:
        macro, aggressor, victim, bit, trigger, value = fault
        print("  %-11s bit %2d  aggressor %3d  victim %3d  %s" % (model.MACROS[macro], bit, aggressor, victim,
                                                                  fault_label(fault)))

    # Run March C- from every start of the two fault cells, then a second time
    print("March C- from every start of the fault cells (first run, second run):")
    for fault in faults:
        macro, aggressor, victim, bit, trigger, value = fault
        firsts = set()
        seconds = set()
        for start in range(4):
            cells = [0] * model.MARCH_ROWS
            cells[aggressor] = start & 1
            cells[victim] = start >> 1
            column = model.MacroColumn(model.MARCH_ROWS, cells, (), ((aggressor, victim, trigger, value),))
            firsts.add(model.run_march(march, column) is not None)
            seconds.add(model.run_march(march, column) is not None)
        first_text = "always" if firsts == {True} else "never" if firsts == {False} else "on some starts"
        second_text = "always" if seconds == {True} else "not always"
        print("  %-11s first run detects %s, second run %s" % (model.MACROS[macro], first_text, second_text))
        if seconds != {True}:
            problems.append("March C- does not always detect the fault of %s in its second run"
                            % model.MACROS[macro])

    # Tabulate each variant, D where a fault is detected in the first and second run from zero cells
    print("Second run from zero cells, D where the macro's fault is detected, by BIST_FAIL bit:")
    print("%-30s %s   %s" % ("march", " ".join("%-3d" % fault[0] for fault in faults), "missed"))
    rows = [("March C-", march, None)] + variants(march)
    for name, elements, required in rows:
        marks = detections(model, elements)
        second = [marks[fault[0]][1] for fault in faults]
        first = [marks[fault[0]][0] for fault in faults]
        missed = second.count(False)
        print("%-30s %s   %d%s" % (name, " ".join("%-3s" % ("D" if seen else ".") for seen in second), missed,
                                     "" if required is not False else " (not required)"))
        if required is None and not all(first + second):
            problems.append("March C- misses a fault from zero cells")
        if required and missed == 0:
            problems.append("%s detects every fault in the second run" % name)
        if required and first.count(False) == 0:
            problems.append("%s detects every fault in the first run" % name)

    if problems:
        for problem in problems:
            print("FAIL: %s" % problem)
        return 1
    print("PASS: March C- detects every fault and every required variant misses at least one")
    return 0


if __name__ == "__main__":
    sys.exit(main())
