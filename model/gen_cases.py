#!/usr/bin/env python3
import math
import random
import re
import sys
import textwrap
from pathlib import Path

import gse_model as model

# TABLES
WIDTH = 0.7
OFFSETS = [-1, 0, 1, 2]
COEF = [(0.50, 0.20, 0.05), (0.52, 0.19, 0.05), (0.48, 0.21, 0.05)]


def entry(weights):
    word = 0
    for j, weight in enumerate(weights):
        word |= (weight & 0xFFFF) << (16 * j)
    return word


def gaussian_tables():
    values = []
    derivs = []
    for phase in range(model.PHASES):
        fraction = (phase + 0.5) / model.PHASES
        samples = [math.exp(-((offset - fraction) ** 2) / (2 * WIDTH ** 2)) for offset in OFFSETS]
        norm = sum(samples)
        weights = [sample / norm for sample in samples]
        values.append(entry([min(0xFFFF, round(w * 65536)) for w in weights]))
        # Negated derivative with respect to the particle position, in Q1.15.
        slopes = [-(offset - fraction) / WIDTH ** 2 * w for offset, w in zip(OFFSETS, weights)]
        derivs.append(entry([max(-32768, min(32767, round(s * 32768))) for s in slopes]))
    return values, derivs


def q2_14(value):
    return round(value * 16384) & 0xFFFF


def mild_coef():
    return [q2_14(c) for taps in COEF for c in taps]


# PARTICLES
def random_charge(rng):
    magnitude = rng.randint(64, 12000)
    return magnitude if rng.getrandbits(1) else -magnitude


def random_records(rng, count):
    return [model.make_record(random_charge(rng), rng.getrandbits(16), rng.getrandbits(16),
                              rng.getrandbits(16)) for _ in range(count)]


def at_integer(rng, integer):
    return (integer << 12) | rng.getrandbits(12)


def edge_records(rng):
    corners = [0, 1, 14, 15]
    records = []
    for ix in corners:
        for iy in corners:
            for iz in corners:
                for _ in range(8):
                    records.append(model.make_record(random_charge(rng), at_integer(rng, ix),
                                                     at_integer(rng, iy), at_integer(rng, iz)))
    rng.shuffle(records)
    return records


ALL_INTEGERS = [(ix, iy, iz) for ix in range(16) for iy in range(16) for iz in range(16)]


def boundary_records(rng):
    records = []
    previous = None

    def append(positions, cycles=None):
        nonlocal previous
        if cycles is None:
            cycles = model.choose_start(previous, [model.integer_part(p) for p in positions])[1]
        records.append(model.make_record(random_charge(rng), *positions))
        previous = cycles

    for _ in range(8):
        append((0x2000, 0x3000, 0x7000))
        append((0x3000, 0x3000, 0x7000))

    # Neighbors are drawn so that the first start fails and the second or third
    # is needed, and some boundaries forward a row from one particle to the next.
    # No pair of positions needs the fourth start.
    wanted = [2, 1, "forward", 2, 1, 2]
    step = 0
    while len(records) < 64:
        goal = wanted[step % len(wanted)]
        step += 1
        hits = []
        for integers in ALL_INTEGERS:
            start, cycles = model.choose_start(previous, integers)
            if goal == "forward":
                hit = start == (0, 0) and any(row in previous[30] for row in cycles[0])
            else:
                hit = model.START_ORDER.index(start) == goal
            if hit:
                hits.append((integers, cycles))
        if hits:
            integers, cycles = rng.choice(hits)
            append([at_integer(rng, i) for i in integers], cycles)
    return records


# SATURATION
# Phase 0 puts the whole weight on offset 0. Phase 64 puts it on all four offsets, so one record
# adds close to 2^23 into every point of its 4-cube. The small derivative weights of phase 64 keep
# the gather of such a record under the limit, so every point of the cube shows in its force.
CUBE_PHASE = 64
CUBE_DERIV = 0x0100
FILL_COUNT = 256
FULL_CHARGE = {1: 32767, -1: -32768}


def saturation_tables():
    values = [entry([0, 0xFFFF, 0, 0])] * model.PHASES
    values[CUBE_PHASE] = entry([0xFFFF] * 4)
    derivs = [entry([0x7FFF] * 4)] * model.PHASES
    derivs[CUBE_PHASE] = entry([CUBE_DERIV] * 4)
    return values, derivs


def saturation_coef():
    return [q2_14(c) for c in (1.25, 0.25, 0.125)] * 3


def contribution(q):
    full = 0xFFFF
    return model.rne(model.rne(model.rne(q * full, 8) * full, 16) * full, 16)


def crossing_charge(sign, carry):
    # Largest charge that takes the filled cube over the limit with the wanted carry out of the
    # lower 16 bits
    filled = FILL_COUNT * contribution(FULL_CHARGE[sign])
    for magnitude in range(abs(FULL_CHARGE[sign]), 0, -1):
        c = contribution(sign * magnitude)
        over = not model.INT32_MIN <= filled + c <= model.INT32_MAX
        if over and ((filled & 0xFFFF) + (c & 0xFFFF)) >> 16 == carry:
            return sign * magnitude
    sys.exit(f"no charge crosses the limit with carry {carry}")


def saturation_records(sign):
    # Cube: (1..4, 11..14, 11..14) holds every bank at every row position, and its x = 1 plane is
    # shell that folds into x = 17. The fill stops less than one charge short of the limit. For the upper
    # limit the crossing has no carry and the add onto the clamped value has one. For the lower
    # limit, whose clamped value has a lower half of zero, it is the other way round.
    # Shell: one record puts about 2^23 of the same sign at (17, 11..14, 11..14).
    def cube(q):
        return model.make_record(q, CUBE_PHASE << 5, 0xA000 | (CUBE_PHASE << 5),
                                 0xA000 | (CUBE_PHASE << 5))

    full = FULL_CHARGE[sign]
    crossing = crossing_charge(sign, 0 if sign > 0 else 1)
    shell = model.make_record(full, 0xF000, 0xA000 | (CUBE_PHASE << 5), 0xA000 | (CUBE_PHASE << 5))
    return [cube(full)] * FILL_COUNT + [cube(crossing), cube(full), shell]


def port_clamps(values, records):
    """Bank, row position, direction and carry of every clamp in the spread."""
    grid = [0] * model.GRID ** 3
    clamps = set()
    for record in records:
        single = model.Engine(values, [], [])
        single.spread([record])
        for point, c in enumerate(single.grid):
            if not c:
                continue
            old = grid[point]
            total = old + c
            if model.INT32_MIN <= total <= model.INT32_MAX:
                grid[point] = total
                continue
            gx = point % model.GRID
            gy = point // model.GRID % model.GRID
            gz = point // model.GRID ** 2
            carry = ((old & 0xFFFF) + (c & 0xFFFF)) >> 16
            clamps.add((model.bank_of(gx, gy, gz), gx % 4, "max" if total > 0 else "min", carry))
            grid[point] = model.INT32_MAX if total > 0 else model.INT32_MIN
    return clamps


# CASES
# The workload run chains the sets back to back and averages the 16 intervals between them
WORKLOAD_SETS = 17


def build_cases():
    values, derivs = gaussian_tables()
    coef = mild_coef()
    sat_values, sat_derivs = saturation_tables()
    cases = []

    def add(name, records, purpose, tables=(values, derivs, coef)):
        cases.append((name, tables, records, purpose))

    for number in range(WORKLOAD_SETS):
        add(f"workload_{number}", random_records(random.Random(100 + number), 512),
            "512 random particles at uniform positions")
    for number in range(4):
        add(f"small_{number}", random_records(random.Random(200 + number), 64),
            "64 random particles")
    add("edges", edge_records(random.Random(300)),
        "integer positions 0, 1, 14 and 15 on every axis")
    add("single", random_records(random.Random(400), 1), "one particle")
    add("empty", [model.make_record(0, 0, 0, 0)], "one record of zero charge")
    add("centre", [model.make_record(0, 0x8000, 0x8000, 0x8000)],
        "one record of zero charge at the centre of the home cube")
    add("boundary", boundary_records(random.Random(500)),
        "particle pairs that defeat the first start")
    add("saturation", saturation_records(1), "every unit saturates upward",
        (sat_values, sat_derivs, saturation_coef()))
    add("saturation_negative", saturation_records(-1), "every unit saturates downward",
        (sat_values, sat_derivs, saturation_coef()))
    add("over_513", random_records(random.Random(600), 513), "513 random particles")
    return cases


def write_lines(path, words, digits):
    path.write_text("".join(f"{word:0{digits}x}\n" for word in words))


def write_case(root, name, tables, records):
    values, derivs, coef = tables
    forces, flags = model.evaluate(values, derivs, coef, records)
    folder = root / name
    folder.mkdir(parents=True, exist_ok=True)
    write_lines(folder / "value_table.hex", values, 16)
    write_lines(folder / "deriv_table.hex", derivs, 16)
    write_lines(folder / "coef.hex", coef, 4)
    write_lines(folder / "particles.hex", records, 16)
    write_lines(folder / "forces.hex", [model.force_word(force) for force in forces], 24)
    write_lines(folder / "meta.hex", [len(records), flags.bits], 8)
    return flags


def point_text(points):
    return ", ".join("(" + ", ".join(str(value) for value in point) + ")" for point in points)


def span_text(points):
    low = tuple(min(point[axis] for point in points) for axis in range(3))
    high = tuple(max(point[axis] for point in points) for axis in range(3))
    if len(points) == 1:
        return "at " + point_text(points)
    if len(points) == math.prod(h - l + 1 for l, h in zip(low, high)):
        return f"at the {len(points)} points from {point_text([low])} to {point_text([high])}"
    return f"at {len(points)} points"


def clamp_text(name, found):
    combos = {(bank, position, carry) for bank, position, _, carry in found["clamps"]}
    missing = [(bank, position, carry) for bank in range(8) for position in range(4)
               for carry in (0, 1) if (bank, position, carry) not in combos]
    direction = " and ".join(sorted({"upward" if limit == "max" else "downward"
                                     for _, _, limit, _ in found["clamps"]}))
    text = (f"In the {name} case the spread clamps {span_text(found['spread'])}, and the "
            f"shell sum {span_text(found['shell'])}. Every addend of a point has the same "
            "sign, so the order of arrival cannot change the result. The convolution clamps "
            f"{span_text(found['conv'])}, and the gather in {found['gather']} of the "
            f"{found['records']} particles. In the spread the bank ports clamp {direction} in "
            f"{len(combos)} of the 64 combinations of bank, row position (``gx % 4``) and "
            "carry out of the lower half.")
    if missing:
        text += " Missing (bank, position, carry): " + point_text(missing) + "."
    # Points are kept whole on a line
    text = re.sub(r"\([^)]*\)", lambda match: match.group(0).replace(" ", "\0"), text)
    return [line.replace("\0", " ") for line in textwrap.wrap(text, 78)]


def write_readme(root, summary, saturated):
    rows = [("case", "records", "FLAGS", "contents")] + [
        (name, str(count), f"0x{bits:02x}", purpose) for name, count, bits, purpose in summary]
    widths = [max(len(row[column]) for row in rows) for column in range(4)]
    rule = "  ".join("=" * width for width in widths)
    table = [rule, "  ".join(c.ljust(w) for c, w in zip(rows[0], widths)).rstrip(), rule]
    table += ["  ".join(c.ljust(w) for c, w in zip(row, widths)).rstrip() for row in rows[1:]]
    table.append(rule)
    text = [
        ".. Generated by model/gen_cases.py. Do not edit by hand.",
        "",
        "Test cases",
        "==========",
        "",
        "The case folders below and this file are written by ``model/gen_cases.py``",
        "from the reference model, in the format given in the verification notes. The",
        "generator is seeded, so a rerun gives the same files. FLAGS is the expected",
        "value of line 1 of ``meta.hex`` (bit 0 SPREAD_SAT, 1 SHELL_SAT, 2 CONV_SAT,",
        "3 GATHER_SAT). The over_513 case also sets COUNT_ERR, which the test adds.",
        "",
    ] + table
    for name, found in saturated.items():
        text += [""] + clamp_text(name, found)
    (root / "README.rst").write_text("\n".join(text + [""]))


def main():
    root = Path(sys.argv[1]) if len(sys.argv) > 1 else \
        Path(__file__).resolve().parent.parent / "tests" / "cases"
    root.mkdir(parents=True, exist_ok=True)
    summary = []
    saturated = {}
    for name, tables, records, purpose in build_cases():
        flags = write_case(root, name, tables, records)
        summary.append((name, len(records), flags.bits, purpose))
        print(f"{name:20s} {len(records):4d} records  FLAGS 0x{flags.bits:02x} "
              f"({model.flag_text(flags.bits)})")
        if name.startswith("saturation"):
            saturated[name] = {
                "spread": flags.points[model.SPREAD_SAT],
                "shell": flags.points[model.SHELL_SAT],
                "conv": flags.points[model.CONV_SAT],
                "records": len(records),
                "gather": len(flags.points[model.GATHER_SAT]),
                "clamps": port_clamps(tables[0], records),
            }
            for bit in (model.SPREAD_SAT, model.SHELL_SAT, model.CONV_SAT, model.GATHER_SAT):
                if not flags.bits & bit:
                    sys.exit(f"{name} case does not set {model.flag_text(bit)}")
        elif flags.bits:
            sys.exit(f"{name} saturates: {model.flag_text(flags.bits)}")
    write_readme(root, summary, saturated)


if __name__ == "__main__":
    main()
