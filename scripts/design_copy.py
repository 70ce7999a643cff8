#!/usr/bin/env python3
"""Design descriptions of the copy trees"""

import argparse
import json
import os
import re
import sys

# Keys in which a speed grade's description may differ from its release's
# Its files are its own copy's, with the release's names and at most some added under rtl/.
GRADE_KEYS = {"clocks", "flow", "bench.data", "bench.plusargs", "files"}


def rooted(settings, root):
    bench = settings["bench"]
    settings["files"] = [root + name for name in settings["files"]]
    settings["model"] = root + settings["model"]
    bench["files"] = [root + name for name in bench["files"]]
    bench["data"] = [root + name for name in bench["data"]]
    bench["plusargs"] = [entry + " +cases=" + root + "tests/cases" for entry in bench["plusargs"]]
    return settings


def differences(old, new, path=""):
    if isinstance(old, dict) and isinstance(new, dict):
        found = []
        for key in sorted(set(old) | set(new)):
            found += differences(old.get(key), new.get(key), path + "." + key if path else key)
        return found
    return [] if old == new else [path]


DEPTH_SETTING = re.compile(r"^set vq_depth (\d+)\s*$", re.M)
SOURCE_LINE = re.compile(r"^source (\S+)\s*$", re.M)
DEPTH_DEFAULT = re.compile(r"\bparameter\s+int\s+VQ_DEPTH\s*=\s*(\d+)")


def settings_depth(root, name, seen=()):
    """The vq_depth that a settings file sets last, itself or through the files that it sources before"""
    path = root + name
    if name in seen:
        sys.exit("design_copy: FAIL, %s sources itself" % path)
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit("design_copy: FAIL, cannot read %s: %s" % (path, error))
    own = DEPTH_SETTING.findall(text)
    if own:
        return int(own[-1])
    for source in SOURCE_LINE.findall(text):
        found = settings_depth(root, source, seen + (name,))
        if found is not None:
            return found
    return None


def write_if_changed(settings, path):
    text = json.dumps(settings, indent=2)
    if os.path.exists(path) and open(path).read() == text:
        return
    with open(path, "w") as handle:
        handle.write(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    merge = commands.add_parser("merge", help="give a copy's design.json the keys of a speed grade")
    merge.add_argument("root", help="copy tree")
    merge.add_argument("changes", help="keys in which the speed grade differs from its release")
    describe = commands.add_parser("describe", help="write the description for sign-off")
    describe.add_argument("root", help="copy tree, whose design.json is read")
    describe.add_argument("out", help="description naming files from the project's root")
    describe.add_argument("--changes", help="keys in which a speed grade differs from its release")
    describe.add_argument("--base", help="the release's description for sign-off, which the speed grade's follows")
    depth = commands.add_parser("depth", help="set the default VQ_DEPTH of a copy's top to its settings' vq_depth")
    depth.add_argument("root", help="copy tree, whose design.json names the settings and the top's file")
    args = parser.parse_args()
    root = args.root.rstrip("/") + "/"

    # Give the copy's top the queue depth of the settings that its design description names
    if args.command == "depth":
        settings = json.load(open(root + "design.json"))
        value = settings_depth(root, settings["flow"]["config"])
        if value is None:
            sys.exit("design_copy: FAIL, %s sets no vq_depth" % settings["flow"]["config"])
        top = root + settings["files"][0]
        text = open(top).read()
        found = DEPTH_DEFAULT.findall(text)
        if len(found) != 1:
            sys.exit("design_copy: FAIL, %s has %d defaults of VQ_DEPTH, not one" % (top, len(found)))
        with open(top, "w") as handle:
            handle.write(DEPTH_DEFAULT.sub("parameter int VQ_DEPTH = %d" % value, text))
        print("design_copy: %s takes VQ_DEPTH = %d from %s" % (settings["files"][0], value,
                                                                settings["flow"]["config"]))
        return 0

    # Give the copy the speed grade's keys
    if args.command == "merge":
        settings = json.load(open(root + "design.json"))
        settings.update(json.load(open(args.changes)))
        write_if_changed(settings, root + "design.json")
        return 0

    # Name the copy's files from the project's root
    if not args.base:
        write_if_changed(rooted(json.load(open(root + "design.json")), root), args.out)
        print("design_copy: %s names the files of %s" % (args.out, root))
        return 0

    # Take the release's description, with the speed grade's clocks, flow and vectors
    if not args.changes:
        sys.exit("design_copy: --base needs --changes")
    changes = json.load(open(args.changes))
    base = json.load(open(args.base))
    settings = json.loads(json.dumps(base))
    settings.update(changes)
    own = rooted(json.load(open(root + "design.json")), root)
    settings["bench"]["data"] = own["bench"]["data"]
    settings["bench"]["plusargs"] = own["bench"]["plusargs"]

    # Take the copy's own RTL, which may add modules under rtl/ but keeps every file of the release
    base_root = os.path.dirname(os.path.abspath(args.base))
    base_names = [os.path.relpath(os.path.abspath(name), base_root).split(os.sep, 1)[1] for name in base["files"]]
    own_names = [name[len(root):] for name in own["files"]]
    missing = [name for name in base_names if name not in own_names]
    added = [name for name in own_names if name not in base_names]
    if missing or [name for name in added if not name.startswith("rtl/")]:
        sys.exit("design_copy: FAIL, the speed grade's files drop %s and add %s" % (missing, added))
    settings["files"] = own["files"]
    if added:
        print("design_copy: the speed grade adds %s" % ", ".join(added))
    changed = differences(base, settings)
    stray = [key for key in changed if not any(key == allowed or key.startswith(allowed + ".")
                                               for allowed in GRADE_KEYS)]
    print("design_copy: %s differs from %s in %s" % (args.out, args.base, ", ".join(changed) or "nothing"))
    if stray:
        sys.exit("design_copy: FAIL, the speed grade may not change %s" % ", ".join(stray))
    write_if_changed(settings, args.out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
