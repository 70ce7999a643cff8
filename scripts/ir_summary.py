#!/usr/bin/env python3
# Static IR drop summary

import argparse
import csv
import hashlib
import json
import math
import re
import struct
import sys
import tomllib
import zlib
from pathlib import Path

import numpy

RAILS = ("VDD", "VSS")
PIXEL_UM = 1.0
ZOOM = 2
SCALE = 2
COLOURS = [(68, 1, 84), (59, 82, 139), (33, 145, 140), (94, 201, 98), (253, 231, 37)]
EMPTY = (200, 200, 200)
OVER = (255, 0, 255)
FONT = {
    "0": ["01110", "10001", "10011", "10101", "11001", "10001", "01110"],
    "1": ["00100", "01100", "00100", "00100", "00100", "00100", "01110"],
    "2": ["01110", "10001", "00001", "00010", "00100", "01000", "11111"],
    "3": ["11110", "00001", "00001", "01110", "00001", "00001", "11110"],
    "4": ["00010", "00110", "01010", "10010", "11111", "00010", "00010"],
    "5": ["11111", "10000", "11110", "00001", "00001", "10001", "01110"],
    "6": ["00110", "01000", "10000", "11110", "10001", "10001", "01110"],
    "7": ["11111", "00001", "00010", "00100", "01000", "01000", "01000"],
    "8": ["01110", "10001", "10001", "01110", "10001", "10001", "01110"],
    "9": ["01110", "10001", "10001", "01111", "00001", "00010", "01100"],
    ".": ["00000", "00000", "00000", "00000", "00000", "01100", "01100"],
    " ": ["00000"] * 7,
    "m": ["00000", "00000", "11010", "10101", "10101", "10101", "10101"],
    "V": ["10001", "10001", "10001", "01010", "01010", "00100", "00100"],
    "D": ["11100", "10010", "10001", "10001", "10001", "10010", "11100"],
    "S": ["01111", "10000", "10000", "01110", "00001", "00001", "11110"],
}


class Failure(Exception):
    pass


def say(message):
    print(f"ir_summary: {message}", flush=True)


# Inputs
def read_macro_power(path):
    """The power that each macro counts, in words, from the limits' power.macro_mw"""
    try:
        limits = tomllib.loads(Path(path).read_text())
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise Failure(f"{path}: {error}")
    table = limits.get("power", {}).get("macro_mw")
    if not isinstance(table, dict) or not table:
        raise Failure(f"{path} has no power.macro_mw table")
    for name, value in table.items():
        if isinstance(value, bool) or not isinstance(value, (int, float)) or value <= 0:
            raise Failure(f"{path}: power.macro_mw.{name} is {value!r}, not a power in mW")
    values = sorted(set(table.values()))
    if len(values) == 1:
        return f"{values[0]:g} mW"
    return ", ".join(f"{name} {value:g} mW" for name, value in sorted(table.items()))


def read_report(path, database):
    report = json.loads(Path(path).read_text())
    digest = hashlib.sha256(Path(database).read_bytes()).hexdigest()
    if report.get("inputs", {}).get(database) != digest:
        raise Failure(f"{path} was not made from this {database}")
    for name in ("ir", "power"):
        check = report["checks"].get(name)
        if not check or check["status"] not in ("pass", "fail", "open"):
            raise Failure(f"the sign-off run has no finished {name} check")
    return report, digest


def read_solver_log(path):
    # Take the solver's own IR report block
    fields = {}
    text = Path(path).read_text()
    block = re.search(r"#+ IR report #+\n(.*?)\n#+", text, re.S)
    if not block:
        raise Failure(f"{path} has no IR report")
    for line in block.group(1).splitlines():
        name, _, value = line.partition(":")
        fields[name.strip()] = value.strip()
    wanted = ("Net", "Total power", "Supply voltage", "Worstcase voltage", "Average IR drop", "Worstcase IR drop",
              "Percentage drop")
    missing = [name for name in wanted if name not in fields]
    if missing:
        raise Failure(f"{path} lacks {', '.join(missing)} in its IR report")

    def number(name):
        match = re.match(r"^(\S+)\s*[WV%]$", fields[name])
        if not match:
            raise Failure(f"{path}: unparsed {name} '{fields[name]}'")
        return float(match.group(1))

    return {"net": fields["Net"], "power_w": number("Total power"), "supply_v": number("Supply voltage"),
            "average_v": number("Average IR drop"), "worst_v": number("Worstcase IR drop"),
            "percent": number("Percentage drop")}


def read_voltages(path):
    xs, ys, volts, names = [], [], [], []
    with open(path) as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            raise Failure(f"{path} has the header {header}")
        for number, row in enumerate(reader, 2):
            if len(row) != 6:
                raise Failure(f"{path}:{number}: unparsed line {row}")
            names.append(row[0].replace("\\", ""))
            xs.append(float(row[3]))
            ys.append(float(row[4]))
            volts.append(float(row[5]))
    if not volts:
        raise Failure(f"{path} holds no node")
    return numpy.array(xs), numpy.array(ys), numpy.array(volts), names


def read_bumps(path, width, height):
    # Rebuild the bump array from the header that flow/scripts/bumps.py writes
    text = Path(path).read_text()
    array = re.search(r"^# Bumps on a (\S+) um pitch from \((\S+), (\S+)\) um, VDD where i \+ j is even\.$", text,
                      re.M)
    reach = re.search(r"^# Each bump feeds its own rail's M9 straps within (\S+) um of its centre, at points (\S+) um "
                      r"apart\.$", text, re.M)
    if not array or not reach:
        raise Failure(f"{path} does not state the bump array and reach")
    pitch, origin = float(array.group(1)), float(array.group(2))
    sources = tomllib.loads(text)["power"]["sources"]
    bumps = []
    i = 0
    while origin + pitch * i < width:
        j = 0
        while origin + pitch * j < height:
            bumps.append({"i": i, "j": j, "net": "VDD" if (i + j) % 2 == 0 else "VSS", "x": origin + pitch * i,
                          "y": origin + pitch * j, "points": 0})
            j += 1
        i += 1

    # Give every feed point to its bump
    limit = float(reach.group(1)) + 0.01
    for net in RAILS:
        for layer, x, y in sources.get(net, []):
            nearest = min((bump for bump in bumps if bump["net"] == net),
                          key=lambda bump: math.hypot(bump["x"] - x, bump["y"] - y))
            if layer != "M9" or math.hypot(nearest["x"] - x, nearest["y"] - y) > limit:
                raise Failure(f"{net} feed point {layer} ({x}, {y}) lies on no {net} bump")
            nearest["points"] += 1
    return {"pitch": pitch, "origin": origin, "reach": float(reach.group(1)), "step": float(reach.group(2)),
            "bumps": bumps}


# Picture
def colour(fraction):
    if fraction > 1:
        return OVER
    position = max(0.0, fraction) * (len(COLOURS) - 1)
    low = min(int(position), len(COLOURS) - 2)
    part = position - low
    return tuple(round(a + (b - a) * part) for a, b in zip(COLOURS[low], COLOURS[low + 1]))


def text(image, x, y, string, ink=(0, 0, 0)):
    for character in string:
        glyph = FONT[character]
        for row, bits in enumerate(glyph):
            for column, bit in enumerate(bits):
                if bit == "1":
                    image[y + row * SCALE:y + (row + 1) * SCALE, x + column * SCALE:x + (column + 1) * SCALE] = ink
        x += 6 * SCALE
    return x


def circle(image, cx, cy, radius, ink):
    for step in range(int(2 * math.pi * radius) * 2):
        angle = step / (2 * radius)
        x, y = round(cx + radius * math.cos(angle)), round(cy + radius * math.sin(angle))
        if 0 <= y < image.shape[0] and 0 <= x < image.shape[1]:
            image[y, x] = ink


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].astype(numpy.uint8).tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                           + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def fill_gaps(worst):
    # Give an empty bin the worst of its neighbours when most of them hold pins
    # Cells put their supply pins at scattered points, so some bins inside the rows catch none.
    padded = numpy.pad(worst, 1, constant_values=-1.0)
    neighbours = numpy.stack([padded[1 + dr:padded.shape[0] - 1 + dr, 1 + dc:padded.shape[1] - 1 + dc]
                              for dr in (-1, 0, 1) for dc in (-1, 0, 1) if dr or dc])
    filled = (neighbours >= 0).sum(axis=0)
    gaps = (worst < 0) & (filled >= 5)
    result = worst.copy()
    result[gaps] = neighbours.max(axis=0)[gaps]
    return result


def draw_map(path, width, height, rails, bumps, limit_mv):
    columns, rows = math.ceil(width / PIXEL_UM) * ZOOM, math.ceil(height / PIXEL_UM) * ZOOM
    margin, title = 12, 7 * SCALE + 8
    image = numpy.full((margin + title + rows + 12 + 14 + 7 * SCALE + margin, 3 * margin + 2 * columns, 3), 255,
                       dtype=numpy.uint8)
    for index, rail in enumerate(RAILS):
        left, top = margin + index * (columns + margin), margin + title
        text(image, left, margin, rail)

        # Fill each pixel with the worst drop of its nodes
        data = rails[rail]
        bins = (rows // ZOOM, columns // ZOOM)
        column = numpy.clip((data["x"] / PIXEL_UM).astype(int), 0, bins[1] - 1)
        row = numpy.clip(((height - data["y"]) / PIXEL_UM).astype(int), 0, bins[0] - 1)
        worst = numpy.full(bins, -1.0)
        numpy.maximum.at(worst, (row, column), data["drop_mv"])
        worst = fill_gaps(worst)
        panel = numpy.empty(bins + (3,), dtype=numpy.uint8)
        panel[:] = EMPTY
        for r, c in zip(*numpy.nonzero(worst >= 0)):
            panel[r, c] = colour(worst[r, c] / limit_mv)
        image[top:top + rows, left:left + columns] = panel.repeat(ZOOM, axis=0).repeat(ZOOM, axis=1)

        # Mark the rail's bumps with their reach, and the worst node
        for bump in bumps["bumps"]:
            if bump["net"] == rail:
                cx, cy = left + bump["x"] * ZOOM / PIXEL_UM, top + (height - bump["y"]) * ZOOM / PIXEL_UM
                circle(image, cx, cy, bumps["reach"] * ZOOM / PIXEL_UM, (255, 255, 255))
                image[round(cy) - 1:round(cy) + 2, round(cx) - 1:round(cx) + 2] = (255, 255, 255)
        x = round(left + data["worst_x"] * ZOOM / PIXEL_UM)
        y = round(top + (height - data["worst_y"]) * ZOOM / PIXEL_UM)
        for offset in range(-6, 7):
            for thick in (0, 1):
                if 0 <= y + offset < top + rows and x + thick < left + columns:
                    image[y + offset, x + thick] = (255, 0, 0)
                if 0 <= x + offset < left + columns and y + thick < top + rows:
                    image[y + thick, x + offset] = (255, 0, 0)

    # Draw the colour scale from no drop to the limit
    top = margin + title + rows + 12
    span = 2 * columns + margin
    for offset in range(span):
        image[top:top + 10, margin + offset] = colour(offset / (span - 1))
    labels = ["0", f"{limit_mv / 2:.1f}", f"{limit_mv:.1f} mV"]
    for position, label in zip((0, 0.5, 1), labels):
        size = len(label) * 6 * SCALE
        x = margin + round(position * (span - 1)) - (0 if position == 0 else size if position == 1 else size // 2)
        text(image, x, top + 14, label)
    write_png(path, image)


# Summary
def table(headers, rows):
    widths = [max(len(str(value)) for value in column) for column in zip(headers, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(h).ljust(w) for h, w in zip(headers, widths)).rstrip(), rule]
    lines += ["  ".join(str(value).ljust(w) for value, w in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule, ""]


def main():
    parser = argparse.ArgumentParser(description="Summarize sign-off's static IR drop and draw its drop map")
    parser.add_argument("--signoff", required=True, type=Path, help="sign-off output folder with report.json and ir/")
    parser.add_argument("--database", required=True, help="final database that the sign-off run read")
    parser.add_argument("--bumps", required=True, type=Path, help="bump feed points that the sign-off run read")
    parser.add_argument("--summary", required=True, type=Path)
    parser.add_argument("--picture", required=True, type=Path)
    parser.add_argument("--limits", required=True, type=Path,
                        help="limits file of the sign-off configuration, whose power.macro_mw each macro counts")
    args = parser.parse_args()

    try:
        macro_power = read_macro_power(args.limits)
        report, digest = read_report(args.signoff / "report.json", args.database)
        figures = report["figures"]
        width, height = figures["die_width_um"], figures["die_height_um"]
        ir = report["checks"]["ir"]
        power = report["checks"]["power"]
        bumps = read_bumps(args.bumps, width, height)

        # Check that sign-off fed each rail at as many points as the file gives
        # The run's inputs carry no digest of its configuration, so the counts in its notes stand in for one.
        fed = dict((net, int(count)) for note in ir["notes"]
                   for net, count in re.findall(r"(\w+) at the (\d+) points of power\.sources", note))
        for rail in RAILS:
            given = sum(bump["points"] for bump in bumps["bumps"] if bump["net"] == rail)
            if fed.get(rail) != given:
                raise Failure(f"sign-off fed {rail} at {fed.get(rail)} points, {args.bumps} gives {given}")
        say(f"{len(bumps['bumps'])} bumps on a {bumps['pitch']:g} um pitch over {width:g} by {height:g} um")

        # Read each rail and hold it to the sign-off figures
        rails = {}
        for rail in RAILS:
            solver = read_solver_log(args.signoff / "ir" / f"{rail}.log")
            xs, ys, volts, names = read_voltages(args.signoff / "ir" / f"{rail}.voltage.csv")
            supply = solver["supply_v"]
            drop_mv = 1000 * (volts - supply if rail == "VSS" else supply - volts)
            worst = int(numpy.argmax(drop_mv))
            item = next((entry for entry in ir["items"] if entry["name"] == f"drop/{rail}"), None)
            if item is None:
                raise Failure(f"the ir check has no item drop/{rail}")
            stated = re.match(r"^(\S+) % \(at most (\S+)\), (\S+) mV at (\S+) \((\S+), (\S+)\)$", item["text"])
            if not stated:
                raise Failure(f"unparsed ir item '{item['text']}'")
            percent, limit, millivolts, where = (float(stated.group(1)), float(stated.group(2)),
                                                 float(stated.group(3)), stated.group(4))
            if abs(drop_mv[worst] - millivolts) > 0.05 or abs(1000 * solver["worst_v"] - millivolts) > 0.05:
                raise Failure(f"{rail}: the nodes give {drop_mv[worst]:.2f} mV, the solver "
                              f"{1000 * solver['worst_v']:.2f} mV and sign-off {millivolts} mV")
            at = [k for k in numpy.nonzero(drop_mv >= drop_mv[worst] - 0.0005)[0] if names[k] == where]
            if not at:
                raise Failure(f"{rail}: {where} is not among the nodes at the worst drop")
            rails[rail] = {"x": xs, "y": ys, "drop_mv": drop_mv, "worst_mv": millivolts, "percent": percent,
                           "limit": limit, "where": where, "worst_x": xs[at[0]], "worst_y": ys[at[0]],
                           "average_mv": 1000 * solver["average_v"], "nodes": len(volts), "status": item["status"],
                           "power_w": solver["power_w"]}
            say(f"{rail} worst drop {millivolts} mV ({percent} %, limit {limit} %) at {where}")
        supply = read_solver_log(args.signoff / "ir" / "VDD.log")["supply_v"]
        limit_mv = 10 * supply * max(rail["limit"] for rail in rails.values())
        draw_map(args.picture, width, height, rails, bumps, limit_mv)
        say(f"wrote {args.picture}, {args.picture.stat().st_size // 1024} kB")

        # Write the page
        def figure(name):
            if name not in figures:
                raise Failure(f"report.json has no figure {name}")
            return figures[name]

        total = figure("power_mw")
        macros = figure("macro_power_mw")
        workload = next((entry["text"] for entry in power["items"] if entry["name"] == "total"), "")
        corner = re.search(r"corner (\S+)$", workload)
        if not corner:
            raise Failure(f"unparsed power item '{workload}'")
        lines = [
            f".. Generated by scripts/ir_summary.py from {args.signoff} for {args.database} (sha256 {digest}). "
            "Do not edit.",
            "",
            "Margao-VP static IR drop",
            "========================",
            "",
            f"Sign-off's ir check solved the static drop of both rails on the final layout and gave "
            f"{ir['status'].upper()}. The supply is {supply:.2f} V, that of the {corner.group(1)} corner at which "
            f"sign-off takes the power, and the limit of {rails['VDD']['limit']:g}% at the peak workload is the "
            f"specification's 3% at 1.25 times that power, since a static drop scales with the load current.",
            "",
            "Power at the peak workload",
            "--------------------------",
            "",
            f"The power comes from sign-off's power check ({workload}). Each SRAM macro counts "
            f"{macro_power} ({args.limits}, power.macro_mw), and the macro figure also holds the switching of "
            "the nets that they drive.",
            "",
        ]
        rows = [("Clock network", f"{figure('clock_power_mw'):.2f}"),
                ("Sequential cells", f"{figure('sequential_power_mw'):.2f}"),
                ("Combinational cells", f"{figure('combinational_power_mw'):.2f}"),
                ("Standard cells in all", f"{total - macros:.2f}"),
                ("SRAM macros", f"{macros:.2f}"),
                ("Total", f"{total:.2f}")]
        lines += table(("Group", "Power (mW)"), rows)
        lines += ["Sign-off notes these limits of the figures:", ""]
        lines += [f"- {note[0].upper()}{note[1:].rstrip('.')}." for note in power["notes"]] + [""]

        lines += ["Bumps and feed points", "---------------------", ""]
        lines += [
            f"The bumps sit on a {bumps['pitch']:g} um pitch from ({bumps['origin']:g}, {bumps['origin']:g}) um, "
            f"with VDD where i + j is even. The package drawing is not part of the specification, so each bump is "
            f"assumed to feed its own rail's M9 straps within {bumps['reach']:g} um of its centre, at points "
            f"{bumps['step']:g} um apart. The feed points are those of {args.bumps}.",
            "",
        ]
        rows = [(f"({bump['i']}, {bump['j']})", bump["net"], f"({bump['x']:g}, {bump['y']:g})", bump["points"])
                for bump in bumps["bumps"]]
        lines += table(("Bump", "Rail", "Centre (um)", "Feed points"), rows)

        lines += ["Worst drop", "----------", ""]
        rows = []
        for rail in RAILS:
            data = rails[rail]
            own = [bump for bump in bumps["bumps"] if bump["net"] == rail]
            nearest = min(own, key=lambda bump: math.hypot(bump["x"] - data["worst_x"], bump["y"] - data["worst_y"]))
            distance = math.hypot(nearest["x"] - data["worst_x"], nearest["y"] - data["worst_y"])
            rows.append((rail, f"{data['worst_mv']:.1f}", f"{data['percent']:.2f}", f"{data['limit']:g}",
                         f"{data['average_mv']:.1f}", f"{data['where']} ({data['worst_x']:g}, {data['worst_y']:g})",
                         f"{distance:.0f} um from ({nearest['x']:g}, {nearest['y']:g})"))
        lines += table(("Rail", "Worst (mV)", "Worst (%)", "Limit (%)", "Average (mV)", "Worst node (um)",
                        "Nearest own bump"), rows)
        lines += [
            f"At 1.25 times the peak power the worst drop would be "
            f"{1.25 * max(rails[rail]['percent'] for rail in RAILS):.2f}%. "
            f"The node lists hold {rails['VDD']['nodes']} supply pins a rail, all on M1.",
            "",
            "Drop map",
            "--------",
            "",
            f".. image:: {args.picture.name}",
            "",
            f"Each square of {PIXEL_UM:g} um shows the worst drop of the cell supply pins in it, on a scale "
            f"from none to the limit ({limit_mv:.1f} mV). Grey pixels hold no cell pin (macros and their halos), "
            f"white circles are the rail's bumps with their {bumps['reach']:g} um reach, and the red cross is the "
            f"worst node. North is up.",
            "",
            "Files",
            "-----",
            "",
        ]
        rows = [("NET.voltage.csv", "Voltage at every cell supply pin"),
                ("NET.current.csv", "Current in every segment of the grid"),
                ("NET.log", "Solver log with its IR and EM reports"),
                ("figures.json", "Verdict and ir check of the sign-off run, with the database's digest"),
                (args.picture.name, "Drop map")]
        lines += table(("File", "Contents"), rows)
        args.summary.write_text("\n".join(lines).rstrip() + "\n")
        say(f"wrote {args.summary}")
    except (Failure, KeyError, OSError, ValueError) as failure:
        say(f"FAIL {failure}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
