#!/usr/bin/env python3
"""Static IR drop of each rail summed over the levels, against the specification's 3%."""

import argparse
import csv
import hashlib
import json
import math
import re
import sys
import tomllib
from pathlib import Path

VOLTAGE_HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
CURRENT_HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
                  "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
RAILS = ("VDD", "VSS")
LANDING_TOLERANCE_UM = 0.3


class CannotRun(Exception):
    pass


def read_text(path, what):
    try:
        return Path(path).read_text()
    except OSError:
        raise CannotRun(f"cannot read {what} {path}")


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise CannotRun(f"{where}: {text!r} is not a number")
    if not math.isfinite(value):
        raise CannotRun(f"{where}: {text!r} is not a finite number")
    return value


def read_rows(path, header, what):
    text = read_text(path, what)
    rows = list(csv.reader(text.splitlines()))
    if not rows or rows[0] != header:
        raise CannotRun(f"{path} does not start with the header {','.join(header)}")
    if len(rows) < 2:
        raise CannotRun(f"{path} holds no rows")
    for line, row in enumerate(rows[1:], 2):
        if len(row) != len(header):
            raise CannotRun(f"{path} line {line} has {len(row)} fields, not {len(header)}")
    return rows[1:]


class Level:
    """One level's sign-off figures and node voltages."""

    def __init__(self, folder, name):
        self.name = name
        report_path = folder / name / "report.json"
        try:
            report = json.loads(read_text(report_path, "the sign-off report"))
        except json.JSONDecodeError as error:
            raise CannotRun(f"cannot parse {report_path}: {error}")
        self.signoff_pct = report.get("figures", {}).get("ir_drop_pct")
        if not isinstance(self.signoff_pct, (int, float)):
            raise CannotRun(f"{report_path} has no figure ir_drop_pct (was the check ir run?)")
        databases = {path: digest for path, digest in report.get("inputs", {}).items() if path.endswith(".odb")}
        if not databases:
            raise CannotRun(f"{report_path} names no database among its inputs")
        for path, digest in databases.items():
            try:
                current = hashlib.sha256(Path(path).read_bytes()).hexdigest()
            except OSError:
                raise CannotRun(f"cannot read the database {path} that sign-off read")
            if current != digest:
                raise CannotRun(f"{path} has changed since sign-off read it")
        items = {item.get("name"): item.get("text", "") for item in report.get("checks", {}).get("ir", {}).get("items", [])}

        # The solver reports the supply only for the power net
        log = folder / name / "ir" / "VDD.log"
        found = re.search(r"^Supply voltage\s*:\s*(\S+) V", read_text(log, "the IR log"), re.M)
        if not found:
            raise CannotRun(f"{log} states no supply voltage")
        self.supply = number(found[1], log)

        self.rows = {}
        self.signoff_rail_pct = {}
        for rail in RAILS:
            path = folder / name / "ir" / f"{rail}.voltage.csv"
            self.rows[rail] = [(instance.replace("\\", ""), terminal, layer,
                                number(x, path), number(y, path), number(volts, path))
                               for instance, terminal, layer, x, y, volts in read_rows(path, VOLTAGE_HEADER, "the voltages")]
            share = re.match(r"\s*([\d.eE+-]+) %", items.get(f"drop/{rail}", ""))
            if not share:
                raise CannotRun(f"{report_path} has no item ir drop/{rail} with its share")
            self.signoff_rail_pct[rail] = number(share[1], report_path)

    def drop(self, rail, volts):
        return self.supply - volts if rail == "VDD" else volts

    def worst(self, rail, rows=None):
        """The largest drop in volts and its row."""
        rows = self.rows[rail] if rows is None else rows
        return max(((self.drop(rail, row[5]), row) for row in rows), key=lambda entry: entry[0])


def def_placements(path, masters):
    """{instance: (master, x, y, orientation)} of the instances of the given masters, in um."""
    text = read_text(path, "the top's DEF")
    units = re.search(r"^\s*UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M)
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not units or not section:
        raise CannotRun(f"{path} has no UNITS or COMPONENTS section")
    scale = float(units[1])
    found = {}
    for entry in section[1].split(";"):
        words = entry.split()
        if len(words) < 3 or words[0] != "-" or words[2] not in masters:
            continue
        placed = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        if not placed:
            raise CannotRun(f"{path}: {words[1]} is not placed")
        found[words[1].replace("\\", "")] = (words[2], int(placed[1]) / scale, int(placed[2]) / scale, placed[3])
    return found


def lef_size(path, master):
    text = read_text(path, "the partition's LEF")
    size = re.search(rf"^MACRO {re.escape(master)}\b.*?^\s*SIZE ([\d.]+) BY ([\d.]+) ;", text, re.M | re.S)
    if not size:
        raise CannotRun(f"{path} gives no SIZE of {master}")
    return float(size[1]), float(size[2])


def to_top(placement, size, u, v):
    """A point of the partition's own frame in the top's frame. DEF places the lower left of the turned outline."""
    _, x, y, orientation = placement
    width, height = size
    turned = {"N": (u, v), "FS": (u, height - v), "FN": (width - u, v), "S": (width - u, height - v)}
    if orientation not in turned:
        raise CannotRun(f"orientation {orientation} is not one of R0, MX, MY and R180")
    du, dv = turned[orientation]
    return x + du, y + dv


def landing_points(path, rail):
    try:
        sources = tomllib.loads(read_text(path, "the feed points"))
    except tomllib.TOMLDecodeError as error:
        raise CannotRun(f"cannot parse {path}: {error}")
    points = sources.get("power", {}).get("sources", {}).get(rail)
    if not points or not all(isinstance(point, list) and len(point) == 3 for point in points):
        raise CannotRun(f"{path} lists no feed points of {rail}")
    return [(point[0], float(point[1]), float(point[2])) for point in points]


def via_currents(path):
    """{(x, y) rounded to 0.1 um: current} at each via from M5 to M6."""
    found = {}
    for row in read_rows(path, CURRENT_HEADER, "the currents"):
        if {row[0], row[3]} != {"M5", "M6"}:
            continue
        current = abs(number(row[6], path))
        for x, y in {(row[1], row[2]), (row[4], row[5])}:
            key = (round(number(x, path), 1), round(number(y, path), 1))
            found[key] = found.get(key, 0.0) + current
    return found


def nearest_via(vias, x, y):
    best = None
    for key_x in range(round(10 * x) - 3, round(10 * x) + 4):
        for key_y in range(round(10 * y) - 3, round(10 * y) + 4):
            key = (key_x / 10, key_y / 10)
            if key in vias:
                distance = math.hypot(key[0] - x, key[1] - y)
                if distance <= LANDING_TOLERANCE_UM and (best is None or distance < best[0]):
                    best = (distance, vias[key])
    return best


def pending_keys(path):
    if not path.exists():
        return []
    keys = [line.split()[0] for line in path.read_text().splitlines() if line.strip() and not line.startswith("#")]
    return [key for key in keys if ":" not in key]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--partition", action="append", required=True)
    parser.add_argument("--signoff", type=Path, default=Path("build/signoff"), help="sign-off's output folders")
    parser.add_argument("--sources", type=Path, default=Path("signoff"), help="folder of LEVEL.sources.toml")
    parser.add_argument("--views", type=Path, default=Path("build/views"), help="folder of the partitions' LEF")
    parser.add_argument("--limit", type=float, default=3.0, help="percent of the supply, per rail")
    parser.add_argument("--out", type=Path)
    arguments = parser.parse_args()

    failures = []
    results = []
    pending = pending_keys(Path("signoff/pending"))

    def result(key, ok, text):
        word = "PASS" if ok else "OPEN" if any(re.fullmatch(re.escape(p).replace(r"\*", ".*"), key) for p in pending) else "FAIL"
        results.append(f"{word}  {key}  {text}")
        print(results[-1])
        if word == "FAIL":
            failures.append(key)

    def cannot_run(text):
        results.append(f"FAIL  {text}")
        print(results[-1])
        failures.append(text)

    # Each level's own drop
    levels = {}
    for name in arguments.partition + [arguments.top]:
        try:
            levels[name] = Level(arguments.signoff, name)
        except CannotRun as error:
            cannot_run(f"{name}: {error}")
            continue
        level = levels[name]
        print(f"LEVEL  {name}: sign-off ir_drop_pct {level.signoff_pct:.3f}% at {level.supply:g} V")
        for rail in RAILS:
            drop, row = level.worst(rail)
            pct = 100 * drop / level.supply
            print(f"LEVEL  {name} {rail}: worst {1e3 * drop:.3f} mV ({pct:.3f}% of {level.supply:g} V) at {row[0]} "
                  f"({row[3]:g}, {row[4]:g}); sign-off {level.signoff_rail_pct[rail]:.3f}%")
            # Sign-off counts only logic cells and macros, so the full file
            # can only show more.
            if pct < level.signoff_rail_pct[rail] - 0.001:
                cannot_run(f"{name} {rail}: the voltage file gives {pct:.3f}%, below sign-off's {level.signoff_rail_pct[rail]:.3f}%")

    supplies = {level.supply for level in levels.values()}
    if len(supplies) > 1:
        cannot_run(f"the levels were analysed at different supplies: {sorted(supplies)} V")

    # The top's drop at each partition
    top = levels.get(arguments.top)
    placements, sizes, sources = {}, {}, {}
    if top:
        try:
            placements = def_placements(arguments.signoff / arguments.top / "layout" / "final.def", set(arguments.partition))
            for name in arguments.partition:
                sizes[name] = lef_size(arguments.views / f"{name}.lef", name)
                sources[name] = {rail: landing_points(arguments.sources / f"{name}.sources.toml", rail) for rail in RAILS}
                if not any(master == name for master, *_ in placements.values()):
                    raise CannotRun(f"the top places no instance of {name}")
        except CannotRun as error:
            cannot_run(f"{arguments.top}: {error}")
            top = None

    lines = []
    for rail in RAILS:
        if not top:
            break
        try:
            vias = via_currents(arguments.signoff / arguments.top / "ir" / f"{rail}.current.csv")
        except CannotRun as error:
            cannot_run(f"{arguments.top}: {error}")
            break
        candidates = []

        # The solver joins every supply pin shape of a partition to one node
        # by 1 mOhm and draws the partition's current there, so the voltage
        # file has one row a partition. Current flows from the landing points
        # to that node, so its drop is the most that the top gives any
        # landing point of that partition.
        for instance, placement in sorted(placements.items()):
            master = placement[0]
            rows = [row for row in top.rows[rail] if row[0] == instance]
            if not rows:
                cannot_run(f"{arguments.top} {rail}: the voltage file has no row for {instance}")
                continue
            top_drop, _ = top.worst(rail, rows)

            # The partition was fed at these points, so each must be a via of the top
            missed, current = [], 0.0
            for _, u, v in sources[master][rail]:
                x, y = to_top(placement, sizes[master], u, v)
                via = nearest_via(vias, x, y)
                if via is None:
                    missed.append(f"({x:.3f}, {y:.3f})")
                else:
                    current += via[1]
            points = len(sources[master][rail])
            result(f"ir_sum/{rail}/{instance}/landing", not missed,
                   f"{points - len(missed)} of {points} landing points on an M5-M6 via of the top, {1e3 * current:.2f} mA through them"
                   + (f"; missing {', '.join(missed[:3])}" if missed else ""))

            if master not in levels:
                continue
            own_drop, own_row = levels[master].worst(rail)
            x, y = to_top(placement, sizes[master], own_row[3], own_row[4])
            candidates.append((top_drop + own_drop, top_drop, own_drop, f"{instance}/{own_row[0]} ({x:.3f}, {y:.3f})"))
            lines.append(f"{rail:4} {instance:10} {1e3 * top_drop:9.3f} {1e3 * own_drop:9.3f} {1e3 * (top_drop + own_drop):9.3f} "
                         f"{100 * (top_drop + own_drop) / top.supply:7.3f}")

        # The top's own cells in the channels carry no partition share
        own = [row for row in top.rows[rail] if row[0] not in placements]
        if own:
            drop, row = top.worst(rail, own)
            candidates.append((drop, drop, 0.0, f"{row[0]} ({row[3]:g}, {row[4]:g})"))
            lines.append(f"{rail:4} {'channels':10} {1e3 * drop:9.3f} {0:9.3f} {1e3 * drop:9.3f} {100 * drop / top.supply:7.3f}")

        if len(candidates) < len(placements) + bool(own):
            cannot_run(f"{rail}: the sum leaves out a partition whose own figures are missing")
            continue
        total, top_drop, own_drop, where = max(candidates)
        limit = arguments.limit * top.supply / 100
        result(f"ir_sum/{rail}", total <= limit,
               f"worst {1e3 * total:.3f} mV ({100 * total / top.supply:.3f}% of {top.supply:g} V) at {where}: "
               f"top {1e3 * top_drop:.3f} mV plus own {1e3 * own_drop:.3f} mV (at most {1e3 * limit:.3f} mV, {arguments.limit:g}%)")

    table = ["rail instance    top (mV)  own (mV)  sum (mV)  sum (%)"] + lines if lines else []
    if table:
        print("\n".join(table))
    if failures:
        verdict = f"CHECK FAIL ({len(failures)} failed)"
    elif any(line.startswith("OPEN") for line in results):
        verdict = "CHECK OPEN (listed in signoff/pending)"
    else:
        verdict = "CHECK PASS"
    print(verdict)
    if arguments.out:
        arguments.out.mkdir(parents=True, exist_ok=True)
        (arguments.out / "ir_sum.txt").write_text("\n".join(table + results + [verdict]) + "\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
