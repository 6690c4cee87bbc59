#!/usr/bin/env python3
"""Compare the signal pins of each SRAM model in tb/models with the kit's LEF and Liberty."""

import os
import re
import sys

MACROS = ["fakeram7_128x64", "fakeram7_256x32", "fakeram_256x64"]
DIRECTIONS = {"input": "input", "output": "output", "inout": "inout"}


def lef_pins(path, macro):
    text = open(path).read()
    body = re.search(r"^MACRO\s+%s\b(.*?)^END\s+%s\b" % (macro, macro), text, re.S | re.M)
    if not body:
        raise SystemExit("%s: no MACRO %s" % (path, macro))
    bits = {}
    for name, pin in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s", body.group(1), re.S | re.M):
        use = re.search(r"\bUSE\s+(\w+)", pin)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        direction = re.search(r"\bDIRECTION\s+(\w+)", pin)
        if not direction:
            raise SystemExit("%s: pin %s has no direction" % (path, name))
        base, index = re.fullmatch(r"([^\[]+)(?:\[(\d+)\])?", name).groups()
        bits.setdefault((base, DIRECTIONS[direction.group(1).lower()]), []).append(int(index or 0))
    return {key: (max(index), min(index)) for key, index in bits.items()}


def lib_pins(path, macro):
    text = open(path).read()
    types = {}
    for name, body in re.findall(r"\btype\s*\(\s*(\w+)\s*\)\s*\{(.*?)\}", text, re.S):
        bit_from = re.search(r"bit_from\s*:\s*(\d+)", body)
        bit_to = re.search(r"bit_to\s*:\s*(\d+)", body)
        types[name] = (int(bit_from.group(1)), int(bit_to.group(1)))
    cell = re.search(r"\bcell\s*\(\s*%s\s*\)" % macro, text)
    if not cell:
        raise SystemExit("%s: no cell %s" % (path, macro))
    pins = {}
    for kind, name in re.findall(r"^\s*(pin|bus)\s*\(\s*(\w+)\s*\)", text[cell.end():], re.M):
        start = re.search(r"^\s*%s\s*\(\s*%s\s*\)" % (kind, name), text[cell.end():], re.M).end()
        block = text[cell.end() + start:cell.end() + start + 400]
        direction = re.search(r"direction\s*:\s*(\w+)", block)
        if not direction:
            raise SystemExit("%s: %s %s has no direction" % (path, kind, name))
        width = (0, 0)
        if kind == "bus":
            bus_type = re.search(r"bus_type\s*:\s*(\w+)", block)
            if not bus_type or bus_type.group(1) not in types:
                raise SystemExit("%s: bus %s has no known bus_type" % (path, name))
            width = types[bus_type.group(1)]
        pins[(name, DIRECTIONS[direction.group(1)])] = width
    return pins


def model_pins(path, macro):
    text = open(path).read()
    header = re.search(r"\bmodule\s+%s\s*\((.*?)\);" % macro, text, re.S)
    if not header:
        raise SystemExit("%s: no module %s" % (path, macro))
    pins = {}
    for line in header.group(1).split(","):
        port = re.fullmatch(r"\s*(input|output|inout)\s+(?:logic|wire|reg)?\s*(?:\[(\d+):(\d+)\])?\s*(\w+)\s*", line)
        if not port:
            raise SystemExit("%s: cannot read port '%s'" % (path, line.strip()))
        direction, msb, lsb, name = port.groups()
        pins[(name, direction)] = (int(msb or 0), int(lsb or 0))
    return pins


def main():
    kit = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
    models = sys.argv[1] if len(sys.argv) > 1 else os.path.join(os.path.dirname(__file__), "..", "..", "tb", "models")
    failures = 0
    for macro in MACROS:
        before = failures
        lef = lef_pins(os.path.join(kit, "lef", macro + ".lef"), macro)
        lib = lib_pins(os.path.join(kit, "lib", "NLDM", macro + ".lib"), macro)
        model = model_pins(os.path.join(models, macro + ".sv"), macro)
        if not lef or not lib or not model:
            raise SystemExit("%s: empty pin list" % macro)
        for source, pins in (("Liberty", lib), ("model", model)):
            if pins != lef:
                failures += 1
                for key in sorted(set(pins) | set(lef)):
                    if pins.get(key) != lef.get(key):
                        print("%s: %s %s %s, LEF %s" % (macro, source, key, pins.get(key), lef.get(key)))
        if failures == before:
            print("%s: %d pins match" % (macro, len(lef)))
    if failures:
        print("FAIL")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
