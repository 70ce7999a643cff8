#!/usr/bin/env python3
"""BIST runs of the bench on gate netlists of the unchanged and the reversed march"""

import argparse
import gzip
import hashlib
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))
sys.path.insert(0, str(Path(__file__).resolve().parent))

from bench_runs import CELL_MODEL, ROOT, Failure, build, copy_rtl, design, run  # noqa: E402
from march_variants import VARIANTS  # noqa: E402

REVERSED = "every element reversed"
CONTROL_RUNS = ("+test=bist", "+test=bist_coupling")
FLOW_FILES = ("flow/synth.tcl", "flow/settings.tcl")
LIB_GROUPS = (("AO", "211120"), ("INVBUF", "220122"), ("OA", "211120"), ("SIMPLE", "211120"), ("SEQ", "220123"))
CELL_GROUPS = ("AO", "INVBUF", "OA", "SIMPLE")
FLAVOUR = re.compile(r"\b(\w+_ASAP7_75t)_(L|SL)\b")


def say(message):
    print("march_netlist: %s" % message, flush=True)


def kit():
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise Failure("FLOW_HOME is not set, so the ASAP7 platform can't be found")
    platform = Path(flow_home) / "platforms" / "asap7"
    if not platform.is_dir():
        raise Failure("no ASAP7 platform in %s" % platform)
    return platform


def flow_setting(name):
    text = (ROOT / "flow" / "settings.tcl").read_text()
    found = re.findall(r"^set %s (.+)$" % name, text, re.M)
    if len(found) != 1:
        raise Failure("flow/settings.tcl sets %s %d times" % (name, len(found)))
    return found[0].strip().strip("{}").split()


# Unpack the slow-corner Liberty that synthesis reads, as the Makefile does
def unpack_liberty(platform, folder):
    folder.mkdir(parents=True, exist_ok=True)
    flavours = flow_setting("synth_flavours")
    count = 0
    for flavour in flavours:
        for group, release in LIB_GROUPS:
            name = "asap7sc7p5t_%s_%s_SS_nldm_%s.lib" % (group, flavour, release)
            source = platform / "lib" / "NLDM" / name
            target = folder / name
            if target.is_file():
                count += 1
                continue
            if source.with_name(name + ".gz").is_file():
                with gzip.open(source.with_name(name + ".gz"), "rb") as packed:
                    target.write_bytes(packed.read())
            elif source.is_file():
                shutil.copyfile(source, target)
            else:
                raise Failure("Liberty file %s not in the kit" % name)
            count += 1
    say("%d Liberty files of flavours %s in %s" % (count, " ".join(flavours), folder))


# Synthesise a copy of the tree with the project's own script
def synthesise(settings, folder, edits, liberty, depth):
    if folder.exists():
        shutil.rmtree(folder)
    files = copy_rtl(settings, folder / "rtl", {"vp_bist.sv": edits})
    for name in FLOW_FILES:
        (folder / name).parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(ROOT / name, folder / name)
    (folder / "build" / "flow").mkdir(parents=True)
    (folder / "build" / "flow" / "lib").symlink_to(liberty)
    netlist = folder / "build" / "flow" / "1_synth.v"
    environment = dict(os.environ, DESIGN_FILES=" ".join(str(f.relative_to(folder)) for f in files),
                       VQ_DEPTH=str(depth), NETLIST=str(netlist.relative_to(folder)))
    log = folder / "synth.log"
    with open(log, "w") as handle:
        try:
            result = subprocess.run(["yosys", "-c", "flow/synth.tcl"], stdout=handle, stderr=subprocess.STDOUT,
                                    cwd=folder, env=environment, timeout=3600)
        except subprocess.TimeoutExpired:
            raise Failure("synthesis took more than an hour, see %s" % log)
    if result.returncode != 0 or not netlist.is_file():
        raise Failure("synthesis failed, see %s" % log)
    return netlist


# Give LVT and SLVT cells the RVT models, which have the same logic
def map_flavours(netlist, folder):
    text = netlist.read_text()
    mapped = len(FLAVOUR.findall(text))
    copy = folder / "netlist_rvt.v"
    copy.write_text(FLAVOUR.sub(r"\1_R", text))
    cells = len(re.findall(r"^\s*\w+_ASAP7_75t_\w+\s", text, re.M))
    return copy, cells, mapped


def cell_models(platform):
    model_dir = platform / "verilog" / "stdcell"
    models = []
    for group in CELL_GROUPS:
        found = sorted(model_dir.glob("asap7sc7p5t_%s_RVT_TT_*.v" % group))
        if len(found) != 1:
            raise Failure("expected one %s RVT model in %s, found %d" % (group, model_dir, len(found)))
        models += found
    # The kit's flop models are UDP tables, which Verilator can't read, so the platform's own flop rewrite
    # is used, with the project's clock gate model
    for name in ("dff.v", "empty.v"):
        if not (model_dir / name).is_file():
            raise Failure("cell model %s missing in %s" % (name, model_dir))
        models.append(model_dir / name)
    return models + [CELL_MODEL]


def bist_runs(settings):
    runs = []
    for test in CONTROL_RUNS:
        entries = [entry for entry in settings["bench"]["plusargs"] if entry.split()[0] == test]
        if len(entries) != 1:
            raise Failure("design.json lists %d runs of %s" % (len(entries), test))
        runs += entries
    return runs


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", default=str(ROOT / "build" / "bist" / "netlist"), help="build folder")
    parser.add_argument("--seconds", type=int, default=600, help="time-out of one run")
    args = parser.parse_args()
    work = Path(args.work).resolve()
    start = time.time()

    try:
        settings = design()
        platform = kit()
        runs = bist_runs(settings)
        variants = dict(VARIANTS)
        if REVERSED not in variants:
            raise Failure("march_variants.py has no variant '%s'" % REVERSED)

        # The vectors follow the RTL default of the queue depth, so synthesis must use the same
        depth = int(flow_setting("vq_depth")[0])
        rtl_depth = re.findall(r"\bparameter\s+int\s+VQ_DEPTH\s*=\s*(\d+)", (ROOT / settings["files"][0]).read_text())
        if rtl_depth != [str(depth)]:
            raise Failure("flow/settings.tcl gives VQ_DEPTH %d, the RTL top %s" % (depth, rtl_depth))
        say("runs %s at VQ_DEPTH %d" % (", ".join(runs), depth))

        liberty = work / "lib"
        unpack_liberty(platform, liberty)
        models = cell_models(platform)

        results = {}
        digests = {}
        for name, edits in (("unchanged", []), (REVERSED, variants[REVERSED])):
            folder = work / name.replace(" ", "_")
            step = time.time()
            say("%s: synthesising in %s" % (name, folder))
            netlist = synthesise(settings, folder, edits, liberty, depth)
            digests[name] = hashlib.sha256(netlist.read_bytes()).hexdigest()
            mapped, cells, flavoured = map_flavours(netlist, folder)
            say("%s: %d cells, %d LVT or SLVT mapped onto RVT models (%.0f s)"
                % (name, cells, flavoured, time.time() - step))
            if cells < 1000:
                raise Failure("%s: the netlist holds only %d cells" % (name, cells))

            step = time.time()
            say("%s: building the bench on the netlist" % name)
            binary = build(settings, [mapped], folder, cell_models=models)
            say("%s: built (%.0f s)" % (name, time.time() - step))
            outcomes = []
            for entry in runs:
                step = time.time()
                passed, last = run(settings, binary, entry, folder, args.seconds)
                say("%s: %-45s %s (%.0f s)" % (name, entry, "pass" if passed else "FAIL: " + last,
                                              time.time() - step))
                outcomes.append(passed)
            results[name] = outcomes
    except Failure as error:
        say("FAIL: %s" % error)
        return 1

    # The control passes both runs, and the reversed march fails the coupling run
    problems = []
    if digests["unchanged"] == digests[REVERSED]:
        problems.append("the two netlists are identical")
    if not all(results["unchanged"]):
        problems.append("the unchanged netlist fails a BIST run")
    if results[REVERSED][runs.index(next(e for e in runs if "bist_coupling" in e))]:
        problems.append("the netlist with every element reversed passes the coupling run")
    for problem in problems:
        say("FAIL: %s" % problem)
    if problems:
        return 1
    say("PASS: the unchanged netlist passes both runs and the reversed march fails the coupling run (%.0f s)"
        % (time.time() - start))
    return 0


if __name__ == "__main__":
    sys.exit(main())
