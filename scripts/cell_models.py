#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

FLAVOUR = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL)$")
MODULE = re.compile(r"^module\s+(\w+)\s*(?:\(([^)]*)\))?\s*;(.*?)^endmodule\b", re.M | re.S)
DECLARATION = re.compile(r"^\s*(input|output)\s+([^;]*);", re.M)
GATE = re.compile(r"^\s*(and|or|not|buf|altos_\w+)\s*\(([^;]*)\);", re.M)
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}
OPERATOR = {"and": " & ", "or": " | "}


def fail(message):
    print(f"cell_models: FAIL {message}")
    sys.exit(1)


# Each output of a kit model becomes one expression, collapsed from the gates of the
# model's function section, and its storage table becomes a flop with a nonblocking update
# or a latch. Verilator took about ten times longer on the gate form with its tables, and
# it evaluates the tables in the active region, where a flop behind a clock gate samples
# the new output of the flop before it on the chain. The timing section is dropped, so the
# delayed inputs of its checks are the inputs themselves.
def collapse(name, ports, body):
    function = body.split("// Function", 1)[-1].split("// Timing", 1)[0]
    function = re.sub(r"\bdelayed_(\w+)", r"\1", function)
    declarations = [match.group(0).strip() for match in DECLARATION.finditer(body)]
    outputs = [port.strip() for match in DECLARATION.finditer(body) if match.group(1) == "output"
               for port in match.group(2).split(",")]

    gates = {}
    storage = []
    for match in GATE.finditer(function):
        kind = match.group(1)
        terminals = [terminal.strip() for terminal in match.group(2).split(",")]
        if kind.startswith("altos_"):
            storage.append((kind, terminals))
        else:
            gates[terminals[0]] = (kind, terminals[1:])

    def expression(net, depth=0):
        if depth > 32:
            fail(f"{name} has a loop through {net}")
        if net not in gates:
            return net
        kind, inputs = gates[net]
        if kind == "not":
            return f"~{expression(inputs[0], depth + 1)}"
        if kind == "buf":
            return expression(inputs[0], depth + 1)
        return "(" + OPERATOR[kind].join(expression(term, depth + 1) for term in inputs) + ")"

    header = f"module {name} ({ports});" if ports else f"module {name};"
    lines = [header] + [f"  {line}" for line in declarations]
    for kind, terminals in storage:
        if kind == "altos_dff":
            output, _, clock, data, _ = terminals
            lines.append(f"  reg {output};")
            lines.append(f"  always @(posedge {expression(clock)}) {output} <= {expression(data)};")
        elif kind == "altos_latch":
            output, _, enable, data = terminals
            lines.append(f"  reg {output};")
            lines.append(f"  always @* if ({expression(enable)}) {output} = {expression(data)};")
        elif kind != "altos_dff_err":
            fail(f"{name} uses {kind}, which has no model here")
    for output in outputs:
        lines.append(f"  assign {output} = {expression(output)};")
    lines.append("endmodule")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--kit", default=os.path.expandvars("$FLOW_HOME/platforms/asap7/verilog/stdcell"))
    parser.add_argument("--design", default="design.json")
    arguments = parser.parse_args()

    with open(arguments.design) as handle:
        macros = set(json.load(handle)["macros"])

    # KIT MODELS
    # dff.v repeats the DFFHQN cells of the SEQ file in a simpler form.
    kit = {}
    for file_name in sorted(os.listdir(arguments.kit)):
        if not file_name.endswith(".v") or file_name == "dff.v":
            continue
        with open(os.path.join(arguments.kit, file_name)) as handle:
            for match in MODULE.finditer(handle.read()):
                kit.setdefault(match.group(1), (match.group(2), match.group(3)))
    if not kit:
        fail(f"no cell models in {arguments.kit}")

    # MASTERS OF THE NETLIST
    with open(arguments.netlist) as handle:
        masters = {match.group(1) for match in INSTANCE.finditer(handle.read())} - KEYWORDS

    models = []
    missing = []
    for master in sorted(masters - macros):
        flavour = FLAVOUR.match(master)
        base = f"{flavour.group(1)}_ASAP7_75t_R" if flavour else master
        if base not in kit:
            missing.append(master)
            continue
        models.append(collapse(master, *kit[base]))
    if missing:
        fail(f"the kit has no model for {', '.join(missing)}")

    with open(arguments.output, "w") as handle:
        handle.write("`timescale 1ns/10ps\n\n" + "\n\n".join(models) + "\n")
    print(f"cell_models: {len(models)} cell models for {arguments.netlist}, "
          f"{len(masters & macros)} macros left to their own models")


if __name__ == "__main__":
    main()
