#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

TOKEN = re.compile(r"""
    (?P<skip>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][\w$]*)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<symbol>[()\[\]{},;:.=#])
""", re.S | re.X)

SCAN_FLOP = re.compile(r"^SDFH")
SYNC_FLOP = re.compile(r"^DFF")
BUFFER = re.compile(r"^(BUF|HB\d)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
SYMBOLS = set("()[]{},;:.=#")
OUTPUT_PINS = {"Y", "QN", "Q", "L", "H", "CON", "SN", "GCLK", "rd_out"}


def fail(message):
    print(f"scan_chains: FAIL {message}")
    sys.exit(1)


def tokens(text):
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            fail(f"cannot read the netlist at line {line}: {text[position:position + 40]!r}")
        position = match.end()
        if match.lastgroup != "skip":
            value = match.group()
            yield value[1:] if match.lastgroup == "escaped" else value, match.start(), match.end()


class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            self.text = handle.read()
        self.words, self.starts, self.ends = zip(*tokens(self.text))
        self.at = 0
        self.ports = {}                 # bit name to direction
        self.alias = {}
        self.cells = {}                 # instance to (master, {pin: net})
        self.buses = {}                 # instance to {pin: [net]} of concatenations
        self.spans = {}                 # instance to its place in the text
        self.parse()

    # PARSER
    def peek(self):
        return self.words[self.at] if self.at < len(self.words) else None

    def take(self, expected=None):
        word = self.peek()
        if word is None or (expected is not None and word != expected):
            fail(f"expected {expected!r} in the netlist, found {word!r}")
        self.at += 1
        return word

    def until(self, stop):
        start = self.at
        while self.peek() != stop:
            self.take()
        return self.words[start:self.at]

    def range_width(self):
        if self.peek() != "[":
            return None
        self.take("[")
        high = int(self.take())
        self.take(":")
        low = int(self.take())
        self.take("]")
        return range(min(high, low), max(high, low) + 1)

    def net(self, words):
        if len(words) == 1 and not words[0][0].isdigit():
            return words[0]
        if len(words) == 4 and words[1] == "[" and words[3] == "]":
            return f"{words[0]}[{words[2]}]"
        return None                     # concatenation, constant part or empty

    def parse(self):
        while self.peek() not in ("module", None):
            self.take()
        self.take("module")
        self.top = self.take()
        self.until(";")
        self.take(";")
        while self.peek() != "endmodule":
            word = self.take()
            if word in ("input", "output", "inout", "wire"):
                bits = self.range_width()
                for name in self.until(";"):
                    if name == ",":
                        continue
                    if word != "wire":
                        for bit in (bits if bits is not None else [None]):
                            self.ports[name if bit is None else f"{name}[{bit}]"] = word
                self.take(";")
            elif word == "assign":
                left = self.net(self.until("="))
                self.take("=")
                right = self.net(self.until(";"))
                self.take(";")
                if left and right:
                    self.union(left, right)
            else:
                self.instance(word)

    def instance(self, master):
        first = self.starts[self.at - 1]
        if self.peek() == "#":
            self.take("#")
            self.skip_group()
        name = self.take()
        self.take("(")
        pins = {}
        buses = {}
        while self.peek() != ")":
            if self.peek() == ",":
                self.take()
                continue
            self.take(".")
            pin = self.take()
            self.take("(")
            start = self.at
            self.skip_group(opened=True)
            words = self.words[start:self.at - 1]
            net = self.net(words)
            if net is not None:
                pins[pin] = net
            elif words:
                buses[pin] = self.nets(words)
        self.take(")")
        self.take(";")
        self.cells[name] = (master, pins)
        self.spans[name] = (first, self.ends[self.at - 1])
        if buses:
            self.buses[name] = buses

    def nets(self, words):
        found = []
        for index, word in enumerate(words):
            if word in SYMBOLS or word[0].isdigit():
                continue
            if words[index + 1:index + 2] == ("[",) and words[index + 3:index + 4] == ("]",):
                found.append(f"{word}[{words[index + 2]}]")
            else:
                found.append(word)
        return found

    def skip_group(self, opened=False):
        depth = 1 if opened else 0
        if not opened:
            self.take("(")
            depth = 1
        while depth:
            word = self.take()
            depth += {"(": 1, ")": -1}.get(word, 0)

    # NETS
    def find(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def union(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.alias[first] = second


def port_bits(netlist, name):
    pattern = re.compile(rf"^{name}\[(\d+)\]$")
    return sorted(int(match.group(1)) for port in netlist.ports
                  if (match := pattern.match(port)))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--plusargs", help="file for the chain lengths, read by the scan bench")
    parser.add_argument("--cone", help="file for the part of the netlist that shift can reach")
    arguments = parser.parse_args()

    netlist = Netlist(arguments.netlist)
    find = netlist.find

    # CONNECTIVITY
    loads = defaultdict(list)           # net to (instance, pin) of SI and buffer inputs
    clock_driver = {}                   # net to buffer, inverter or clock gate
    drivers = defaultdict(list)         # net to every cell output on it
    scan_flops = []
    sync_flops = 0
    for name, (master, pins) in netlist.cells.items():
        for pin in OUTPUT_PINS & pins.keys():
            drivers[find(pins[pin])].append((name, pin))
        for pin, nets in netlist.buses.get(name, {}).items():
            if pin in OUTPUT_PINS:
                for net in nets:
                    drivers[find(net)].append((name, pin))
        if SCAN_FLOP.match(master):
            scan_flops.append(name)
            for pin in ("SI", "QN", "CLK"):
                if pin not in pins:
                    fail(f"{name} ({master}) has no net on {pin}")
            loads[find(pins["SI"])].append((name, "SI"))
        elif SYNC_FLOP.match(master):
            sync_flops += 1
        elif BUFFER.match(master) or INVERTER.match(master):
            if "A" in pins and "Y" in pins:
                loads[find(pins["A"])].append((name, "A"))
                clock_driver[find(pins["Y"])] = name
        elif CLOCK_GATE.match(master) and "GCLK" in pins:
            clock_driver[find(pins["GCLK"])] = name

    inputs = port_bits(netlist, "scan_in")
    outputs = port_bits(netlist, "scan_out")
    if not inputs or inputs != outputs:
        fail(f"scan_in bits {inputs} do not match scan_out bits {outputs}")
    scan_out_of = {find(f"scan_out[{bit}]"): bit for bit in outputs}

    # Every load reached from a net through buffers and inverters, with the inversions
    # and buffers on the way.
    def reach(net):
        found_flops, found_outputs = [], []
        frontier, seen = [(find(net), 0, 0)], set()
        while frontier:
            net, inversions, buffers = frontier.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in scan_out_of:
                found_outputs.append((scan_out_of[net], inversions, buffers))
            for name, pin in loads.get(net, ()):
                master, pins = netlist.cells[name]
                if pin == "SI":
                    found_flops.append((name, inversions, buffers))
                else:
                    flip = 1 if INVERTER.match(master) else 0
                    frontier.append((find(pins["Y"]), inversions + flip, buffers + 1))
        return found_flops, found_outputs

    def clock_root(net):
        inversions = 0
        for _ in range(64):
            net = find(net)
            if net in netlist.ports:
                return net, inversions
            name = clock_driver.get(net)
            if name is None:
                return net, inversions
            master, pins = netlist.cells[name]
            inversions += 1 if INVERTER.match(master) else 0
            net = pins.get("CLK" if CLOCK_GATE.match(master) else "A", net)
        return net, inversions

    # CHAINS
    errors = []
    owner = {}
    chains = []
    for bit in inputs:
        members, inverters, buffers = [], 0, 0
        net = f"scan_in[{bit}]"
        end = None
        while True:
            flops, ends = reach(net)
            if len(flops) > 1:
                names = ", ".join(name for name, _, _ in flops[:4])
                errors.append(f"chain {bit} forks after {len(members)} flops: {net} drives SI of {names}")
                break
            if ends and flops:
                errors.append(f"chain {bit} taps scan_out[{ends[0][0]}] after {len(members)} flops "
                              f"and goes on to {flops[0][0]}")
                break
            if ends:
                end = ends[0]
                break
            if not flops and not members:
                errors.append(f"chain {bit} is empty: scan_in[{bit}] reaches no SI and no scan_out")
                break
            if not flops:
                errors.append(f"chain {bit} is broken after {len(members)} flops: flop {members[-1]} "
                              f"reaches no SI and no scan_out ({net})")
                break
            name, flips, added = flops[0]
            if name in owner:
                errors.append(f"chain {bit} loops back to {name}, already on chain {owner[name]}")
                break
            owner[name] = bit
            members.append(name)
            inverters += flips
            buffers += added - flips
            net = netlist.cells[name][1]["QN"]
        if end is None:
            chains.append(None)
            continue
        out_bit, flips, added = end
        inverters += flips
        buffers += added - flips
        if out_bit != bit:
            errors.append(f"chain {bit} ends at scan_out[{out_bit}]")
        if not members:
            errors.append(f"chain {bit} is empty: scan_in[{bit}] goes straight to scan_out[{out_bit}]")
            chains.append(None)
            continue

        clocks = defaultdict(int)
        for name in members:
            root, flips = clock_root(netlist.cells[name][1]["CLK"])
            clocks[root if flips % 2 == 0 else f"~{root}"] += 1
        known = {clock: count for clock, count in clocks.items() if clock in ("clk", "hclk")}
        if len(clocks) != 1 or not known:
            listed = ", ".join(f"{clock} {count}" for clock, count in sorted(clocks.items()))
            errors.append(f"chain {bit} is not on a single clock port: {listed}")
        clock = max(clocks, key=clocks.get) if clocks else "none"
        chains.append((bit, clock, members, inverters, buffers))

    # A chain net with a second driver, such as a tie cell left on a scan_out port
    def listed(found):
        return ", ".join(f"{name} ({netlist.cells[name][0]}) {pin}" for name, pin in found)

    for bit in inputs:
        found = drivers.get(find(f"scan_in[{bit}]"))
        if found:
            errors.append(f"scan_in[{bit}] is also driven by {listed(found)}")
    checked = set()
    for net in [f"scan_out[{bit}]" for bit in outputs] + [netlist.cells[name][1]["QN"] for name in owner]:
        found = drivers.get(find(net), ())
        if len(found) > 1 and find(net) not in checked:
            errors.append(f"{net} has {len(found)} drivers: {listed(found)}")
        checked.add(find(net))

    orphans = [name for name in scan_flops if name not in owner]
    if orphans:
        errors.append(f"{len(orphans)} of {len(scan_flops)} SDFH flops are on no chain, "
                      f"for example {', '.join(orphans[:3])}")

    # REPORT
    print(f"scan_chains: {arguments.netlist}: {len(netlist.cells)} cells, "
          f"{len(scan_flops)} SDFH flops, {sync_flops} other flops")
    print("chain  clock  length   flops  buffers  inverters  output")
    for entry in chains:
        if entry is None:
            continue
        bit, clock, members, inverters, buffers = entry
        polarity = "inverted" if (len(members) + inverters) % 2 else "true"
        print(f"{bit:>5}  {clock:<5}  {len(members):>6}  {len(members):>6}  {buffers:>7}  "
              f"{inverters:>9}  {polarity}")
    if errors:
        for error in errors:
            print(f"scan_chains: FAIL {error}")
        sys.exit(1)

    if arguments.plusargs:
        with open(arguments.plusargs, "w") as handle:
            handle.write(f"+chains={len(chains)}\n")
            for bit, clock, members, inverters, _ in chains:
                handle.write(f"+length{bit}={len(members)} +invert{bit}={(len(members) + inverters) % 2} "
                             f"+hclk{bit}={int(clock == 'hclk')}\n")
    print(f"scan_chains: PASS {len(chains)} chains hold all {len(scan_flops)} SDFH flops")

    if arguments.cone:
        write_cone(netlist, drivers, loads, outputs, arguments.cone)


# SHIFT CONE
# With scan_en held at 1, the D input of a scan flop whose SE comes from scan_en through
# buffers cannot reach scan_out, since SDFH then takes SI alone. Those inputs are tied low
# in the copy and every cell that no longer reaches scan_out is left out. That takes the
# mission logic out of the shift simulation and cuts its build from about ten minutes to two.
def write_cone(netlist, drivers, loads, outputs, path):
    find = netlist.find
    enabled, frontier = set(), [(find("scan_en"), 0)]
    while frontier:
        net, inversions = frontier.pop()
        if (net, inversions % 2) in enabled:
            continue
        enabled.add((net, inversions % 2))
        for name, pin in loads.get(net, ()):
            master, pins = netlist.cells[name]
            if pin == "A":
                frontier.append((find(pins["Y"]), inversions + (1 if INVERTER.match(master) else 0)))
    held = {name for name, (master, pins) in netlist.cells.items()
            if SCAN_FLOP.match(master) and (find(pins.get("SE", "")), 0) in enabled}

    keep, seen = set(), set()
    frontier = [find(f"scan_out[{bit}]") for bit in outputs]
    while frontier:
        net = frontier.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, _ in drivers.get(net, ()):
            if name in keep:
                continue
            keep.add(name)
            pins = netlist.cells[name][1]
            for pin, source in pins.items():
                if pin not in OUTPUT_PINS and not (pin == "D" and name in held):
                    frontier.append(find(source))
            for pin, sources in netlist.buses.get(name, {}).items():
                if pin not in OUTPUT_PINS:
                    frontier.extend(find(source) for source in sources)

    text = netlist.text
    pieces, last = [], 0
    for name, (start, end) in sorted(netlist.spans.items(), key=lambda item: item[1][0]):
        pieces.append(text[last:start])
        last = end
        if name in keep:
            cell = text[start:end]
            if name in held:
                cell = re.sub(r"\.D\(\s*(\\\S+\s|[^()\s]+)\s*\)", ".D(1'b0)", cell)
            pieces.append(cell)
    pieces.append(text[last:])
    with open(path, "w") as handle:
        handle.write("".join(pieces))
    print(f"scan_chains: shift cone of {len(keep)} of {len(netlist.cells)} cells, "
          f"D held off in {len(held)} scan flops")


if __name__ == "__main__":
    main()
