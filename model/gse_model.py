#!/usr/bin/env python3
import sys
from functools import lru_cache
from pathlib import Path

# FORMATS
GRID = 20
HOME = range(2, 18)
PHASES = 128
INT32_MIN = -(1 << 31)
INT32_MAX = (1 << 31) - 1

# FLAG BITS
SPREAD_SAT = 1 << 0
SHELL_SAT = 1 << 1
CONV_SAT = 1 << 2
GATHER_SAT = 1 << 3
FLAG_NAMES = ["SPREAD_SAT", "SHELL_SAT", "CONV_SAT", "GATHER_SAT", "PROTO_ERR", "COUNT_ERR"]

# MESSAGE TYPES
SHELL_SUM = 1
PLANE = 2
FINAL = 3
TYPE_NAMES = {SHELL_SUM: "SHELL_SUM", PLANE: "PLANE", FINAL: "FINAL"}


# ARITHMETIC
def rne(value, shift):
    if shift == 0:
        return value
    quotient, remainder = divmod(value, 1 << shift)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


class Flags:
    def __init__(self):
        self.bits = 0
        self.points = {bit: [] for bit in (SPREAD_SAT, SHELL_SAT, CONV_SAT, GATHER_SAT)}

    def sat(self, value, bit, where=None):
        if INT32_MIN <= value <= INT32_MAX:
            return value
        self.bits |= bit
        if where is not None and where not in self.points[bit]:
            self.points[bit].append(where)
        return INT32_MAX if value > 0 else INT32_MIN


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def flag_text(bits):
    names = [name for index, name in enumerate(FLAG_NAMES) if bits >> index & 1]
    return " ".join(names) if names else "none"


# GRID AND BANK MAPPING
def index(gx, gy, gz):
    return gx + GRID * (gy + GRID * gz)


def bank_of(gx, gy, gz):
    k = gx // 4
    f = (k + gz + gy // 4) % 2
    return 2 * (gy % 4) + f


def addr_of(gx, gy, gz):
    return 50 * (gx // 4) + 10 * (gy // 4) + gz // 2


def row_of(gx, gy, gz):
    return bank_of(gx, gy, gz), addr_of(gx, gy, gz)


# PARTICLE RECORDS
def split_record(record):
    x = record & 0xFFFF
    y = (record >> 16) & 0xFFFF
    z = (record >> 32) & 0xFFFF
    q = signed(record >> 48, 16)
    return q, (x, y, z)


def make_record(q, x, y, z):
    return (q & 0xFFFF) << 48 | (z & 0xFFFF) << 32 | (y & 0xFFFF) << 16 | (x & 0xFFFF)


def integer_part(position):
    return position >> 12


def phase_of(position):
    return (position >> 5) & 0x7F


def value_weights(entry):
    return [(entry >> (16 * j)) & 0xFFFF for j in range(4)]


def deriv_weights(entry):
    return [signed(entry >> (16 * j), 16) for j in range(4)]


# LANE SCHEDULE
def spread_steps(zdir, xdir):
    steps = []
    forward = not xdir
    for jz in ([3, 2, 1, 0] if zdir else [0, 1, 2, 3]):
        order = [0, 1, 2, 3] if forward else [3, 2, 1, 0]
        steps += [(jx, jz) for jx in order]
        forward = not forward
    return steps


@lru_cache(maxsize=None)
def spread_cycles(integers, zdir, xdir):
    """Rows (bank, addr) updated by the two lanes in each of the 32 cycles."""
    ix, iy, iz = integers
    cycles = []
    for jx, jz in spread_steps(zdir, xdir):
        gx = ix + 1 + jx
        gz = iz + 1 + jz
        for first_jy in (0, 2):
            cycles.append([row_of(gx, iy + 1 + jy, gz) for jy in (first_jy, first_jy + 1)])
    return cycles


START_ORDER = [(0, 0), (0, 1), (1, 0), (1, 1)]


def start_conflicts(previous, following):
    # A read in stage A of the new particle's cycle c meets the write in stage C
    # of the previous particle's cycle 30 + c, and only that write.
    for cycle in (0, 1):
        for bank, addr in following[cycle]:
            for written_bank, written_addr in previous[30 + cycle]:
                if bank == written_bank and addr != written_addr:
                    return True
    return False


def choose_start(previous, integers):
    if previous is None:
        return (0, 0), spread_cycles(tuple(integers), 0, 0)
    for zdir, xdir in START_ORDER:
        cycles = spread_cycles(tuple(integers), zdir, xdir)
        if not start_conflicts(previous, cycles):
            return (zdir, xdir), cycles
    return None, None


# HALO REGIONS
REGION_RANGES = {
    SHELL_SUM: {-1: range(2, 4), 0: range(2, 18), 1: range(17, 18)},
    PLANE: {-1: range(0, 2), 0: range(2, 18), 1: range(18, 20)},
    FINAL: {-1: range(1, 2), 0: range(2, 18), 1: range(18, 20)},
}

DIRECTIONS = [(dx, dy, dz) for dx in (-1, 0, 1) for dy in (-1, 0, 1) for dz in (-1, 0, 1)
              if (dx, dy, dz) != (0, 0, 0)]


def direction_code(d):
    return 9 * (d[0] + 1) + 3 * (d[1] + 1) + (d[2] + 1)


def direction_of_code(code):
    return (code // 9 - 1, code // 3 % 3 - 1, code % 3 - 1)


def region_index(code):
    return code if code < 13 else code - 1


def is_face(e):
    return sum(1 for value in e if value) == 1


def plane_axis(e):
    return [axis for axis in range(3) if e[axis]][0]


def region_exists(msg_type, e):
    return msg_type != PLANE or is_face(e)


def region_points(msg_type, e):
    """Points of the region received from origin e, in the receiver's frame."""
    ranges = [REGION_RANGES[msg_type][e[axis]] for axis in range(3)]
    return [(gx, gy, gz) for gz in ranges[2] for gy in ranges[1] for gx in ranges[0]]


def fragments(msg_type, e):
    """Runs of region points inside one row, ordered gz, gy, then k."""
    xs = REGION_RANGES[msg_type][e[0]]
    ys = REGION_RANGES[msg_type][e[1]]
    zs = REGION_RANGES[msg_type][e[2]]
    result = []
    for gz in zs:
        for gy in ys:
            for k in range(5):
                run = [gx for gx in xs if gx // 4 == k]
                if run:
                    result.append([(gx, gy, gz) for gx in run])
    return result


def pack_beats(frags):
    beats = []
    position = 0
    while position < len(frags):
        first = frags[position]
        beat = [first]
        position += 1
        if position < len(frags):
            second = frags[position]
            if len(first) + len(second) <= 4 and bank_of(*first[0]) != bank_of(*second[0]):
                beat.append(second)
                position += 1
        beats.append(beat)
    return beats


def beat_lanes(beat):
    """Receiver-frame point of each of the four lanes, None where unused."""
    lanes = [point for fragment in beat for point in fragment]
    return lanes + [None] * (4 - len(lanes))


def region_beats(msg_type, e):
    return pack_beats(fragments(msg_type, e))


def beat_count(msg_type, e):
    return len(region_beats(msg_type, e))


def sender_point(point, e):
    return tuple(point[axis] - 16 * e[axis] for axis in range(3))


# EVALUATION
class Engine:
    def __init__(self, value_table, deriv_table, coef):
        self.value_table = value_table
        self.deriv_table = deriv_table
        self.coef = [signed(value, 16) for value in coef]
        self.grid = [0] * GRID ** 3
        self.flags = Flags()

    # SPREAD
    def spread(self, records):
        grid = self.grid
        for record in records:
            q, positions = split_record(record)
            integers = [integer_part(p) for p in positions]
            wx, wy, wz = [value_weights(self.value_table[phase_of(p)]) for p in positions]
            for jz in range(4):
                t1 = rne(q * wz[jz], 8)
                gz = integers[2] + 1 + jz
                for jx in range(4):
                    t2 = rne(t1 * wx[jx], 16)
                    gx = integers[0] + 1 + jx
                    for jy in range(4):
                        c = rne(t2 * wy[jy], 16)
                        gy = integers[1] + 1 + jy
                        point = index(gx, gy, gz)
                        grid[point] = self.flags.sat(grid[point] + c, SPREAD_SAT, (gx, gy, gz))

    # HALO MESSAGES
    def send(self, msg_type, d):
        """Data beats of the message sent toward d, as four values each."""
        e = tuple(-value for value in d)
        payload = []
        for beat in region_beats(msg_type, e):
            lanes = beat_lanes(beat)
            payload.append([0 if point is None else self.grid[index(*sender_point(point, e))]
                            for point in lanes])
        return payload

    def receive(self, msg_type, e, payload):
        beats = region_beats(msg_type, e)
        assert len(beats) == len(payload)
        for beat, values in zip(beats, payload):
            for point, value in zip(beat_lanes(beat), values):
                if point is None:
                    continue
                slot = index(*point)
                if msg_type == SHELL_SUM:
                    self.grid[slot] = self.flags.sat(self.grid[slot] + value, SHELL_SAT, point)
                else:
                    self.grid[slot] = value

    def exchange(self, msg_type, directions):
        # Every message is read before any is applied. The regions a message reads
        # never overlap the points another message of the same exchange writes.
        messages = [(d, self.send(msg_type, d)) for d in directions]
        for d, payload in messages:
            self.receive(msg_type, tuple(-value for value in d), payload)

    # CONVOLUTION
    def convolve(self, axis):
        c0, c1, c2 = self.coef[3 * axis:3 * axis + 3]
        sat = self.flags.sat
        grid = self.grid
        others = [a for a in range(3) if a != axis]
        for u in HOME:
            for w in HOME:
                coords = [0, 0, 0]
                coords[others[0]] = u
                coords[others[1]] = w
                slots = []
                for g in range(GRID):
                    coords[axis] = g
                    slots.append(index(*coords))
                line = [grid[slot] for slot in slots]
                for g in HOME:
                    coords[axis] = g
                    where = tuple(coords)
                    s1 = sat(line[g - 1] + line[g + 1], CONV_SAT, where)
                    s2 = sat(line[g - 2] + line[g + 2], CONV_SAT, where)
                    p0 = sat(rne(c0 * line[g], 14), CONV_SAT, where)
                    p1 = sat(rne(c1 * s1, 14), CONV_SAT, where)
                    p2 = sat(rne(c2 * s2, 14), CONV_SAT, where)
                    grid[slots[g]] = sat(sat(p0 + p1, CONV_SAT, where) + p2, CONV_SAT, where)

    # GATHER
    def gather(self, records):
        sat = self.flags.sat
        forces = []
        for number, record in enumerate(records):
            q, positions = split_record(record)
            integers = [integer_part(p) for p in positions]
            phases = [phase_of(p) for p in positions]
            wx, wy, wz = [value_weights(self.value_table[phase]) for phase in phases]
            dx, dy, dz = [deriv_weights(self.deriv_table[phase]) for phase in phases]
            sums = [0, 0, 0]
            for jz in range(4):
                for jx in (range(4) if jz % 2 == 0 else range(3, -1, -1)):
                    a = rne(wx[jx] * wz[jz], 16)
                    bx = rne(dx[jx] * wz[jz], 16)
                    bz = rne(wx[jx] * dz[jz], 16)
                    for jy in range(4):
                        ex = rne(bx * wy[jy], 16)
                        ey = rne(a * dy[jy], 16)
                        ez = rne(bz * wy[jy], 16)
                        v = self.grid[index(integers[0] + 1 + jx, integers[1] + 1 + jy,
                                            integers[2] + 1 + jz)]
                        for axis, weight in enumerate((ex, ey, ez)):
                            term = sat(rne(v * weight, 15), GATHER_SAT, number)
                            sums[axis] = sat(sums[axis] + term, GATHER_SAT, number)
            fx, fy, fz = [sat(rne(q * total, 16), GATHER_SAT, number) for total in sums]
            forces.append((fx, fy, fz))
        return forces

    # ONE EVALUATION
    def evaluate(self, records):
        self.spread(records)

        self.exchange(SHELL_SUM, sorted(DIRECTIONS, key=direction_code))

        for axis in range(3):
            faces = [d for d in sorted(DIRECTIONS, key=direction_code)
                     if is_face(d) and d[axis]]
            self.exchange(PLANE, faces)
            self.convolve(axis)

        self.exchange(FINAL, sorted(DIRECTIONS, key=direction_code))

        return self.gather(records)


def evaluate(value_table, deriv_table, coef, records):
    engine = Engine(value_table, deriv_table, coef)
    forces = engine.evaluate(records)
    return forces, engine.flags


def force_word(force):
    fx, fy, fz = force
    return (fz & 0xFFFFFFFF) << 64 | (fy & 0xFFFFFFFF) << 32 | (fx & 0xFFFFFFFF)


# CASE FILES
def read_hex(path):
    return [int(line, 16) for line in Path(path).read_text().split()]


def check_case(folder):
    folder = Path(folder)
    value_table = read_hex(folder / "value_table.hex")
    deriv_table = read_hex(folder / "deriv_table.hex")
    coef = read_hex(folder / "coef.hex")
    records = read_hex(folder / "particles.hex")
    expected = read_hex(folder / "forces.hex")
    meta = read_hex(folder / "meta.hex")
    forces, flags = evaluate(value_table, deriv_table, coef, records)
    words = [force_word(force) for force in forces]
    mismatches = sum(1 for got, want in zip(words, expected) if got != want)
    good = (mismatches == 0 and len(words) == len(expected) == meta[0]
            and flags.bits == meta[1])
    print(f"{folder.name}: {len(records)} records, flags {flag_text(flags.bits)}, "
          f"{mismatches} force mismatches, {'PASS' if good else 'FAIL'}")
    return good


if __name__ == "__main__":
    if len(sys.argv) < 2:
        sys.exit("usage: gse_model.py CASE_FOLDER...")
    results = [check_case(folder) for folder in sys.argv[1:]]
    sys.exit(0 if all(results) else 1)
