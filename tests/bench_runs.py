"""Verilator builds and runs of the top-level testbench"""

import json
import subprocess
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CELL_MODEL = ROOT / "tests" / "xprop" / "icg_model.v"


class Failure(Exception):
    pass


def design():
    return json.loads((ROOT / "design.json").read_text())


# Copy the RTL, applying edits to named files, each of which must match exactly once
def copy_rtl(settings, folder, edits):
    folder.mkdir(parents=True, exist_ok=True)
    files = []
    for name in settings["files"]:
        source = ROOT / name
        text = source.read_text()
        for old, new in edits.get(source.name, ()):
            count = len(old.findall(text)) if hasattr(old, "findall") else text.count(old)
            if count != 1:
                pattern = getattr(old, "pattern", old)
                raise Failure("'%s' matches %d times in %s" % (pattern, count, name))
            text = old.sub(new, text) if hasattr(old, "sub") else text.replace(old, new)
        target = folder / source.name
        target.write_text(text)
        files.append(target)
    return files


# Build the bench as the sign-off bench check does, with the macro models and the cell models
# The RTL needs only the clock gate cell; a gate netlist brings the models of every cell it uses.
def build(settings, files, folder, cell_models=(CELL_MODEL,)):
    bench = settings["bench"]
    models = sorted((ROOT / "views").glob("*.v"))
    if not models:
        raise Failure("views/ holds no macro models")
    command = ["verilator", "--binary", "--timing", "--timescale", bench.get("timescale") or "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-j", "4", "--Mdir", str(folder / "obj"),
               "--top-module", bench["top"], "-o", "bench"]
    command += [str(m) for m in cell_models] + [str(m) for m in models] + [str(f) for f in files]
    command += [str(ROOT / f) for f in bench["files"]]
    log = folder / "build.log"
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=ROOT)
    binary = folder / "obj" / "bench"
    if result.returncode != 0 or not binary.is_file():
        raise Failure("Verilator build failed, see %s" % log)
    return binary


# Run one plusargs entry from the project's root and say whether it ended BENCH PASS
def run(settings, binary, plusargs, folder, seconds, extra=()):
    period = settings["clocks"][0]["period_ns"]
    name = plusargs.replace("+", "").replace(" ", ",")
    log = folder / ("run.%s.log" % name)
    command = [str(binary)] + plusargs.split() + list(extra) + ["+period_ns=%g" % period]
    try:
        result = subprocess.run(command, capture_output=True, text=True, cwd=ROOT, timeout=seconds)
    except subprocess.TimeoutExpired:
        log.write_text("timed out after %d s\n" % seconds)
        return False, "timed out"
    output = result.stdout + result.stderr
    log.write_text(output)
    lines = [line.strip() for line in output.splitlines() if line.strip() and not line.startswith("- ")]
    last = lines[-1] if lines else "no output"
    passed = result.returncode == 0 and last == "BENCH PASS" and "BENCH FAIL" not in output
    return passed, last
