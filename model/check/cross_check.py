#!/usr/bin/env python3
"""Second implementation of the site evaluation, compared with civet_model_pkg through Verilator."""

import argparse
import os
import random
import subprocess
import sys

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.normpath(os.path.join(HERE, "..", ".."))


# Images

def intensity(tile, kernel, weight, shift):
    tile = np.asarray(tile, dtype=np.int64)
    response_re = np.zeros((32, 32), dtype=np.int64)
    response_im = np.zeros((32, 32), dtype=np.int64)
    for i in range(9):
        for j in range(9):
            word = kernel[9 * i + j]
            re = (word & 0xFFFF) - ((word & 0x8000) << 1)
            im = (word >> 16) - ((word & 0x80000000) >> 15)
            response_re += tile[i:i + 32, j:j + 32] * re
            response_im += tile[i:i + 32, j:j + 32] * im
    a = np.clip(response_re >> shift, -32768, 32767)
    b = np.clip(response_im >> shift, -32768, 32767)
    return np.minimum(((a * a + b * b) * weight) >> 16, 65535)


def aerial(tile, settings):
    total = sum(intensity(tile, settings["kernel"][unit], settings["weight"][unit], settings["shift"][unit])
                for unit in range(4))
    return np.minimum(total, 65535)


# Edges and pairing

def crossings(samples, threshold):
    found = []
    for n in range(31):
        a, b = int(samples[n]), int(samples[n + 1])
        if (a >= threshold) == (b >= threshold):
            continue
        if b >= threshold:
            found.append((64 * n + 64 * (threshold - a) // (b - a), 1, n))
        else:
            found.append((64 * n + 64 * (a - threshold) // (a - b), 0, n))
    return found


def inside(edges, window):
    """Unpaired edges that count: those at least W from both ends of the line (0 and 1984)."""
    return sum(1 for edge in edges if window <= edge[0] <= 1984 - window)


def merge(ref_list, cap_list, window):
    """Pairs as (epe, reference position, reference interval, captured interval), the missing and extra counts, and
    the unpaired edges left uncounted near the ends."""
    pairs, unpaired_ref, unpaired_cap = [], [], []
    ref_list, cap_list = list(ref_list), list(cap_list)
    while ref_list and cap_list:
        (ref_pos, ref_pol, ref_n), (cap_pos, cap_pol, cap_n) = ref_list[0], cap_list[0]
        if ref_pol == cap_pol and abs(cap_pos - ref_pos) <= window:
            pairs.append((cap_pos - ref_pos, ref_pos, ref_n, cap_n))
            ref_list.pop(0)
            cap_list.pop(0)
        elif ref_pos <= cap_pos:
            unpaired_ref.append(ref_list.pop(0))
        else:
            unpaired_cap.append(cap_list.pop(0))
    unpaired_ref += ref_list
    unpaired_cap += cap_list
    missing, extra = inside(unpaired_ref, window), inside(unpaired_cap, window)
    return pairs, missing, extra, len(unpaired_ref) + len(unpaired_cap) - missing - extra


def merge_blocks(ref_list, cap_list, window):
    """Column pairing in eight blocks with carried heads, as the hardware does it."""
    pairs, missing, extra, unpaired = [], 0, 0, 0
    ref_carry, cap_carry = [], []
    for block in range(8):
        low, high = max(4 * block - 1, 0), min(4 * block + 2, 30)
        ref_block = ref_carry + [edge for edge in ref_list if low <= edge[2] <= high]
        cap_block = cap_carry + [edge for edge in cap_list if low <= edge[2] <= high]
        ref_carry, cap_carry = [], []
        while ref_block and cap_block:
            (ref_pos, ref_pol, ref_n), (cap_pos, cap_pol, cap_n) = ref_block[0], cap_block[0]
            if ref_pol == cap_pol and abs(cap_pos - ref_pos) <= window:
                pairs.append((cap_pos - ref_pos, ref_pos, ref_n, cap_n))
                ref_block.pop(0)
                cap_block.pop(0)
            elif ref_pos <= cap_pos:
                missing += inside([ref_block.pop(0)], window)
                unpaired += 1
            else:
                extra += inside([cap_block.pop(0)], window)
                unpaired += 1
        boundary = 64 * (4 * block + 3) - window
        if block < 7:
            ref_carry = [edge for edge in ref_block if edge[0] >= boundary]
            cap_carry = [edge for edge in cap_block if edge[0] >= boundary]
        missing += inside([edge for edge in ref_block if edge not in ref_carry], window)
        extra += inside([edge for edge in cap_block if edge not in cap_carry], window)
        unpaired += len(ref_block) + len(cap_block) - len(ref_carry) - len(cap_carry)
        if len(ref_carry) > 2 or len(cap_carry) > 2:
            raise RuntimeError("more than two carried heads")
    return pairs, missing, extra, unpaired - missing - extra


# Grading and the record

def evaluate(ref_image, cap_image, settings, blocks=False):
    threshold, window = settings["threshold"], settings["window"]
    candidates, missing, extra = [], 0, 0
    notes = dict.fromkeys(["q64", "rising q0", "falling q0", "pairs", "straddle", "exempt"], 0)
    for orientation in range(2):
        for line in range(32):
            ref_line = ref_image[line, :] if orientation == 0 else ref_image[:, line]
            cap_line = cap_image[line, :] if orientation == 0 else cap_image[:, line]
            ref_edges, cap_edges = crossings(ref_line, threshold), crossings(cap_line, threshold)
            pairing = merge_blocks if (blocks and orientation == 1) else merge
            pairs, line_missing, line_extra, line_exempt = pairing(ref_edges, cap_edges, window)
            missing += line_missing
            extra += line_extra
            notes["exempt"] += line_exempt
            candidates += [(abs(epe), orientation, line, ref_pos, order, epe)
                           for order, (epe, ref_pos, _, _) in enumerate(pairs)]
            for pos, rising, n in ref_edges + cap_edges:
                notes["q64"] += int(pos == 64 * n + 64)
                notes["rising q0"] += int(rising and pos == 64 * n)
                notes["falling q0"] += int(not rising and pos == 64 * n)
            notes["pairs"] += len(pairs)
            if orientation == 1:
                notes["straddle"] += sum(1 for pair in pairs if max(0, pair[2] + 1) // 4 != max(0, pair[3] + 1) // 4)
    worst = max(candidates, key=lambda pair: (pair[0], -pair[1], -pair[2], -pair[3], -pair[4]), default=None)
    if worst is None or worst[0] == 0:
        worst = (0, 0, 0, 0, 0, 0)
    size, orientation, line, ref_pos, _, epe = worst
    fails = size > settings["epe_limit"]
    fields = [
        (16, 1, int(fails or missing > 0 or extra > 0)),
        (17, 1, int(fails)),
        (20, 7, epe & 0x7F),
        (27, 1, orientation),
        (28, 5, line),
        (33, 11, ref_pos),
        (44, 10, min(missing, 1023)),
        (54, 10, min(extra, 1023)),
    ]
    record = 0
    for low, width, value in fields:
        assert 0 <= value < (1 << width)
        record |= value << low
    ties = sum(1 for pair in candidates if pair[0] == worst[0] and worst[0] > 0)
    same_key = sum(1 for pair in candidates if pair[0] == worst[0] and pair[1:4] == worst[1:4] and worst[0] > 0)
    notes.update(ties=ties, same_key=same_key, missing=missing, extra=extra, worst=size, fails=int(fails))
    return record, notes


def full_record(case, site):
    if case["err"]:
        return case["tag"] | (case["err"] << 18)
    return site | case["tag"]


# Cases

def identity_settings():
    """One tap of weight 0xffff, so a pixel p gives an intensity of p * p - 1 (0 for p = 0)."""
    kernels = [[0] * 81 for _ in range(4)]
    kernels[0][0] = 1
    return {"kernel": kernels, "weight": [0xFFFF, 0, 0, 0], "shift": [0] * 4, "threshold": 1000, "window": 16, "epe_limit": 8}


def level(p):
    return p * p - 1 if p else 0


def blank():
    return np.zeros((40, 40), dtype=np.int64)


def blob_tile(rng):
    tile = blank() + rng.randrange(0, 40)
    for _ in range(rng.randrange(1, 6)):
        x, y = rng.randrange(0, 36), rng.randrange(0, 36)
        tile[y:y + rng.randrange(2, 16), x:x + rng.randrange(2, 16)] = rng.randrange(100, 256)
    return tile


def perturb(tile, rng):
    tile = tile.copy()
    for _ in range(rng.randrange(0, 8)):
        x, y = rng.randrange(0, 40), rng.randrange(0, 40)
        tile[y:y + rng.randrange(1, 3), x:x + rng.randrange(1, 3)] = rng.randrange(0, 256)
    if rng.random() < 0.3:
        tile = np.roll(tile, rng.choice([-1, 1]), axis=rng.randrange(2))
    return tile


def jitter(tile, rng):
    return np.clip(tile + np.array([[rng.randrange(-3, 4) for _ in range(40)] for _ in range(40)]), 0, 255)


def blur_settings(rng):
    kernels = []
    for _ in range(4):
        spread = rng.uniform(0.8, 3.0)
        kernel = []
        for i in range(9):
            for j in range(9):
                radius = ((i - 4) ** 2 + (j - 4) ** 2) / (2 * spread * spread)
                re = int(rng.uniform(200, 2000) * np.exp(-radius))
                im = int(rng.uniform(-300, 300) * np.exp(-radius))
                kernel.append((re & 0xFFFF) | ((im & 0xFFFF) << 16))
        kernels.append(kernel)
    return {"kernel": kernels, "weight": [rng.randrange(0x800, 0x10000) for _ in range(4)],
            "shift": [rng.randrange(8, 14) for _ in range(4)], "threshold": 0,
            "window": rng.randrange(0, 64), "epe_limit": rng.randrange(0, 64)}


def random_settings(rng):
    settings = {"kernel": [[rng.getrandbits(32) for _ in range(81)] for _ in range(4)],
                "weight": [rng.getrandbits(16) for _ in range(4)], "shift": [rng.getrandbits(5) for _ in range(4)],
                "threshold": rng.getrandbits(16), "window": rng.getrandbits(6), "epe_limit": rng.getrandbits(6)}
    if rng.random() < 0.7:
        # Smaller taps with a matching shift keep most pixels below saturation
        for unit in range(4):
            size = rng.randrange(1, 16)
            settings["kernel"][unit] = [(rng.randrange(-(1 << size), 1 << size) & 0xFFFF)
                                        | ((rng.randrange(-(1 << size), 1 << size) & 0xFFFF) << 16) for _ in range(81)]
            settings["shift"][unit] = min(31, size + rng.randrange(2, 9))
    return settings


def from_image_threshold(settings, ref_tile, rng):
    image = aerial(ref_tile, settings)
    values = sorted(set(int(value) for value in image.flat))
    settings["threshold"] = values[len(values) // 2] if rng.random() < 0.5 else rng.choice(values)


def border_settings(window):
    """Tap (4, 4) of u_conv0 with w = 500, so I(x, y) = floor(p * p * 500 / 2^16) of tile pixel (x + 4, y + 4)."""
    kernels = [[0] * 81 for _ in range(4)]
    kernels[0][40] = 1
    return {"kernel": kernels, "weight": [500, 0, 0, 0], "shift": [0] * 4, "threshold": 100, "window": window,
            "epe_limit": 8}


def border_tile(lines, transpose, rng):
    """A tile whose image has the given intensities, one list per row (or per column), or one list for all."""
    if not isinstance(lines[0], list):
        lines = [lines] * 32
    pixel = {}
    for p in range(255, -1, -1):
        pixel[(p * p * 500) >> 16] = p
    tile = np.array([[rng.getrandbits(8) for _ in range(40)] for _ in range(40)])
    for line, samples in enumerate(lines):
        for n, level in enumerate(samples):
            y, x = (n, line) if transpose else (line, n)
            tile[y + 4, x + 4] = pixel[level]
    return tile


def case(kind, ref_tile, cap_tile, settings, rng, tag=None, err=0):
    return {"kind": kind, "ref": np.asarray(ref_tile) & 0xFF, "cap": np.asarray(cap_tile) & 0xFF,
            "settings": settings, "tag": rng.getrandbits(16) if tag is None else tag, "err": err}


def directed_cases(rng):
    cases = []

    # Dark, bright and saturated
    settings = random_settings(rng)
    cases.append(case("all dark", blank(), blank(), settings, rng))
    settings = identity_settings()
    settings["threshold"] = level(255)
    cases.append(case("all bright at T", blank() + 255, blank() + 255, settings, rng))
    settings = dict(identity_settings(), threshold=0)
    cases.append(case("T zero", blob_tile(rng), blank(), settings, rng))
    settings = identity_settings()
    settings["kernel"] = [[0x7FFF7FFF] * 81 for _ in range(4)]
    settings["weight"] = [0xFFFF] * 4
    settings["threshold"] = 65535
    cases.append(case("saturating sum", blank() + 255, blob_tile(rng), settings, rng))

    # One tap each, to fix the kernel orientation
    for tap in (8, 72, 32, 80):
        settings = identity_settings()
        settings["kernel"][1][tap] = (rng.randrange(-300, 300) & 0xFFFF) | ((rng.randrange(-300, 300) & 0xFFFF) << 16)
        settings["weight"], settings["shift"] = [0, 0xFFFF, 0, 0], [0, 4, 0, 0]
        ref_tile = np.array([[rng.getrandbits(8) for _ in range(40)] for _ in range(40)])
        from_image_threshold(settings, ref_tile, rng)
        cases.append(case("single tap", ref_tile, jitter(ref_tile, rng), settings, rng))

    # Checkerboards
    board = np.indices((40, 40)).sum(axis=0) % 2 * 255
    settings = dict(identity_settings(), threshold=30000)
    cases.append(case("checkerboard vs dark", board, blank(), settings, rng))
    cases.append(case("checkerboard vs inverse", board, 255 - board, settings, rng))
    cases.append(case("checkerboard vs itself", board, board, settings, rng))

    # Plateaus at T give q = 64 and q = 0
    for p in (3, 17, 100, 200):
        settings = dict(identity_settings(), threshold=level(p))
        tile = blank()
        tile[5:20, 8:30] = p
        tile[12:14, 2:6] = p + 1
        cases.append(case("plateau at T", tile, perturb(tile, rng), settings, rng))

    # Column pair across blocks 2 and 3 (702 and 706)
    for window, limit in ((4, 3), (63, 4), (3, 0)):
        ref_tile, cap_tile = blank(), blank()
        ref_tile[12:, :] = 27
        cap_tile[11:, :] = 6
        settings = dict(identity_settings(), threshold=34, window=window, epe_limit=limit)
        cases.append(case("column 702/706 W=%d" % window, ref_tile, cap_tile, settings, rng))

    # Two pairs of one key, EPE -24 at 616 and +24 at 664 against both reference edges at 640
    ref_tile, cap_tile = blank(), blank()
    ref_tile[:, 10] = 4
    cap_tile[:, 10] = 5
    settings = dict(identity_settings(), threshold=15, window=24, epe_limit=23)
    cases.append(case("same key", ref_tile, cap_tile, settings, rng))

    # Equal |EPE| in different lines, lowest key wins
    ref_tile, cap_tile = blank(), blank()
    ref_tile[4:20, 6:20] = 27
    cap_tile[4:20, 6:20] = 27
    cap_tile[9, 5] = 6
    cap_tile[15, 5] = 6
    cap_tile[3, 8] = 6
    settings = dict(identity_settings(), threshold=34, window=63, epe_limit=0)
    cases.append(case("equal EPE", ref_tile, cap_tile, settings, rng))

    # Edges near the ends of a line, as the testbench draws them. The 24 lines of a near edge are exempt with
    # W = 16, and of the last eight lines, four lie one step inside the limit and count.
    near_start = [90] + [200] * 31
    bright_start = [109] + [200] * 31
    near_end = [[200] * 31 + [90]] * 24 + [[200] * 30 + [428, 0]] * 4 + [[200] * 30 + [400, 0]] * 4
    bright_end = [200] * 31 + [109]
    start_limit = [near_start] * 24 + [[0] + [403] * 31] * 4 + [[0] + [400] * 31] * 4
    for name, window, ref_lines, cap_lines, transpose in (
            ("border left", 16, near_start, bright_start, False),
            ("border left", 5, near_start, bright_start, False),
            ("border left", 6, near_start, bright_start, False),
            ("border left", 0, near_start, bright_start, False),
            ("border right", 16, bright_end, near_end, False),
            ("border top", 16, start_limit, bright_start, True),
            ("border bottom", 16, bright_end, near_end, True),
            ("border both", 16, [90] + [200] * 30 + [109], [109] + [200] * 30 + [90], False),
            ("border both", 0, [90] + [200] * 30 + [109], [109] + [200] * 30 + [90], False)):
        cases.append(case("%s W=%d" % (name, window), border_tile(ref_lines, transpose, rng),
                          border_tile(cap_lines, transpose, rng), border_settings(window), rng))

    # Error records
    for err in (1, 2, 3):
        cases.append(case("site error %d" % err, blob_tile(rng), blob_tile(rng), random_settings(rng), rng, err=err))
    return cases


def random_cases(rng, count):
    cases = []
    for number in range(count):
        choice = number % 5
        if choice == 0:
            ref_tile = np.array([[rng.getrandbits(8) for _ in range(40)] for _ in range(40)])
            cap_tile = perturb(ref_tile, rng) if rng.random() < 0.5 else np.array([[rng.getrandbits(8) for _ in range(40)] for _ in range(40)])
            settings = random_settings(rng)
            if rng.random() < 0.5:
                from_image_threshold(settings, ref_tile, rng)
            cases.append(case("random", ref_tile, cap_tile, settings, rng))
        elif choice == 1:
            settings = blur_settings(rng)
            ref_tile = blob_tile(rng)
            from_image_threshold(settings, ref_tile, rng)
            cases.append(case("blurred shapes", ref_tile, perturb(ref_tile, rng), settings, rng))
        elif choice == 2:
            settings = identity_settings()
            ref_tile = blob_tile(rng)
            from_image_threshold(settings, ref_tile, rng)
            settings["window"], settings["epe_limit"] = rng.getrandbits(6), rng.getrandbits(6)
            cases.append(case("identity shapes", ref_tile, perturb(ref_tile, rng), settings, rng))
        elif choice == 3:
            settings = blur_settings(rng) if rng.random() < 0.5 else identity_settings()
            ref_tile = blob_tile(rng)
            from_image_threshold(settings, ref_tile, rng)
            settings["window"], settings["epe_limit"] = rng.getrandbits(6), rng.getrandbits(5)
            cases.append(case("jittered shapes", ref_tile, jitter(ref_tile, rng), settings, rng))
        else:
            settings = identity_settings()
            levels = [rng.randrange(0, 256) for _ in range(4)]
            ref_tile = np.array([[rng.choice(levels) for _ in range(40)] for _ in range(40)])
            settings["threshold"] = level(rng.choice(levels))
            settings["window"], settings["epe_limit"] = rng.getrandbits(6), rng.getrandbits(6)
            cases.append(case("few levels", ref_tile, perturb(ref_tile, rng), settings, rng))
    return cases


# Harness

def write_cases(cases, path):
    with open(path, "w") as out:
        out.write("%08x\n" % len(cases))
        for item in cases:
            settings = item["settings"]
            words = [word for kernel in settings["kernel"] for word in kernel]
            words += settings["weight"] + settings["shift"]
            words += [settings["threshold"], settings["window"], settings["epe_limit"], item["tag"], item["err"]]
            words += [int(value) for value in item["ref"].flat] + [int(value) for value in item["cap"].flat]
            out.write("".join("%08x\n" % word for word in words))


def run_harness(build, cases, model):
    write_cases(cases, os.path.join(build, "cases.hex"))
    binary = os.path.join(build, "obj", "Vmodel_harness")
    subprocess.run(["verilator", "--binary", "--timing", "-j", "4", "-Mdir", os.path.join(build, "obj"),
                    "--top-module", "model_harness", model,
                    os.path.join(HERE, "model_harness.sv")], check=True, stdout=subprocess.DEVNULL)
    result = subprocess.run([binary], cwd=build, check=True, capture_output=True, text=True)
    outputs = {}
    for line in result.stdout.splitlines():
        words = line.split()
        if words and words[0] in ("CASE", "EXAMPLE"):
            outputs[tuple(words[:-1])] = words[-1]
    return outputs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--count", type=int, default=400)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--model", default=os.path.join(ROOT, "model", "civet_model_pkg.sv"))
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "model", "cross_check"))
    options = parser.parse_args()
    options.build = os.path.abspath(options.build)
    os.makedirs(options.build, exist_ok=True)

    rng = random.Random(options.seed)
    cases = directed_cases(rng) + random_cases(rng, options.count)
    if len(cases) > 1000:
        raise SystemExit("the harness holds at most 1000 cases")
    outputs = run_harness(options.build, cases, os.path.abspath(options.model))
    failures = 0

    # Worked examples
    expected = {("EXAMPLE", "magnitude", "s2"): "65535", ("EXAMPLE", "magnitude", "s4"): "4867",
                ("EXAMPLE", "edge", "position"): "240", ("EXAMPLE", "edge", "count"): "1",
                ("EXAMPLE", "edge", "rising"): "1", ("EXAMPLE", "border", "position"): "5",
                ("EXAMPLE", "border", "missing", "w16"): "0", ("EXAMPLE", "border", "missing", "w0"): "1"}
    for key, value in expected.items():
        if outputs.get(key) != value:
            print("example %s: model %s, expected %s" % (" ".join(key[1:]), outputs.get(key), value))
            failures += 1

    # Cases
    columns = ["cases", "agree", "worst>0", "fails", "ties", "same key", "q64", "rising q0", "falling q0", "straddle",
               "saturated", "exempt"]
    summary = {}
    for number, item in enumerate(cases):
        ref_image = aerial(item["ref"], item["settings"])
        cap_image = aerial(item["cap"], item["settings"])
        site, notes = evaluate(ref_image, cap_image, item["settings"])
        block_site, _ = evaluate(ref_image, cap_image, item["settings"], blocks=True)
        record = full_record(item, site)
        checks = [
            ("ref image", "".join("%04x" % value for value in ref_image.flat), outputs.get(("CASE", str(number), "REF"))),
            ("cap image", "".join("%04x" % value for value in cap_image.flat), outputs.get(("CASE", str(number), "CAP"))),
            ("site", "%016x" % site, outputs.get(("CASE", str(number), "SITE"))),
            ("record", "%016x" % record, outputs.get(("CASE", str(number), "RECORD"))),
            ("block pairing", "%016x" % site, "%016x" % block_site),
        ]
        bad = [name for name, mine, theirs in checks if mine != theirs]
        for name in bad:
            mine, theirs = [(check[1], check[2]) for check in checks if check[0] == name][0]
            print("case %d (%s) %s differs: python %s, model %s" % (number, item["kind"], name, mine[:64], (theirs or "none")[:64]))
        failures += bool(bad)
        if item["kind"].startswith(("column 702/706", "border")) or item["kind"] == "same key":
            print("%s: record %016x, epe %d, missing %d, extra %d" % (item["kind"], record,
                  ((record >> 20) & 0x3F) - ((record >> 20) & 0x40), notes["missing"], notes["extra"]))
        if item["err"]:
            notes = dict.fromkeys(notes, 0)
        flags = [1, int(not bad), int(notes["worst"] > 0), notes["fails"], int(notes["ties"] > 1),
                 int(notes["same_key"] > 1), int(notes["q64"] > 0), int(notes["rising q0"] > 0),
                 int(notes["falling q0"] > 0), int(notes["straddle"] > 0),
                 int(notes["missing"] > 1023 or notes["extra"] > 1023), int(notes["exempt"] > 0)]
        entry = summary.setdefault(item["kind"].split(" W=")[0], [0] * len(columns))
        summary[item["kind"].split(" W=")[0]] = [total + flag for total, flag in zip(entry, flags)]

    print("%-24s" % "kind" + "".join("%11s" % name for name in columns))
    for kind, entry in summary.items():
        print("%-24s" % kind + "".join("%11d" % value for value in entry))
    print("%-24s" % "total" + "".join("%11d" % sum(entry[i] for entry in summary.values()) for i in range(len(columns))))
    print("examples %d, cases %d, failures %d" % (len(expected), len(cases), failures))
    print("PASS" if failures == 0 else "FAIL")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
