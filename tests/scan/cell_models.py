#!/usr/bin/env python3
# Cell models from the kit's Liberty

import argparse
import glob
import gzip
import re
import sys

# Flop and latch outputs change this long after the clock (ns), so a flop behind a
# clock gate still samples the old value of a neighbour on an ungated clock.
CLOCK_TO_OUTPUT = 0.05

# Every gate output is delayed by one inertial step, which swallows the zero-delay
# glitches that otherwise multiply through the CRC trees and slow the simulation.
GATE_DELAY = 0.001

PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def groups(text, start, end):
    """Yield (kind, name, body_start, body_end) of the groups directly inside text[start:end]."""
    pattern = re.compile(r"(\w+)\s*\(([^)]*)\)\s*\{")
    position = start
    while True:
        match = pattern.search(text, position, end)
        if not match:
            return
        depth = 1
        index = match.end()
        while depth:
            character = text[index]
            if character == "{":
                depth += 1
            elif character == "}":
                depth -= 1
            elif character == '"':
                index = text.index('"', index + 1)
            index += 1
        yield match.group(1), match.group(2).strip().strip('"'), match.end(), index - 1
        position = index


def attribute(text, name):
    match = re.search(r"\b" + name + r"\s*:\s*\"?([^\";]*)\"?\s*;", text)
    return match.group(1).strip() if match else None


def expression(function):
    """Turn a Liberty Boolean function into a Verilog expression."""
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!*+^&|()']|\S", function)
    out = []
    previous_operand = False
    for token in tokens:
        operand = re.match(r"[A-Za-z_]\w*|[01]$", token) is not None
        if (operand or token in "(!") and previous_operand:
            out.append("&")
        if token == "'":
            raise ValueError(f"postfix complement in {function!r}")
        if token in ("0", "1"):
            out.append("1'b" + token)
        elif operand:
            out.append(token)
        elif token in "!":
            out.append("~")
        elif token in "*&":
            out.append("&")
        elif token in "+|":
            out.append("|")
        elif token in "^()":
            out.append(token)
        else:
            raise ValueError(f"unexpected {token!r} in {function!r}")
        previous_operand = operand or token == ")"
    return " ".join(out)


def edge(clock):
    clock = clock.strip()
    if clock.startswith("!"):
        return "negedge " + clock[1:].strip()
    return "posedge " + clock


def cell_model(name, text, start, end):
    pins = []
    body = []
    state = []
    gated = attribute(text[start:end], "clock_gating_integrated_cell")
    for kind, group_name, body_start, body_end in groups(text, start, end):
        group_text = text[body_start:body_end]
        if kind == "pin":
            direction = attribute(group_text, "direction")
            if direction in ("input", "output"):
                pins.append((direction, group_name))
                function = attribute(group_text, "function")
                if direction == "output" and function and not gated:
                    body.append(f"  assign #{GATE_DELAY} {group_name} = {expression(function)};")
        elif kind == "ff":
            true_name, false_name = [part.strip() for part in group_name.split(",")]
            next_state = expression(attribute(group_text, "next_state"))
            clocked_on = attribute(group_text, "clocked_on")
            state += [f"  reg {true_name};", f"  wire {false_name} = ~{true_name};"]
            body.append(f"  always @({edge(clocked_on)}) {true_name} <= #{CLOCK_TO_OUTPUT} {next_state};")
        elif kind == "latch":
            true_name, false_name = [part.strip() for part in group_name.split(",")]
            data_in = expression(attribute(group_text, "data_in"))
            enable = expression(attribute(group_text, "enable"))
            state += [f"  reg {true_name};", f"  wire {false_name} = ~{true_name};"]
            body.append(f"  always @* if ({enable}) {true_name} <= #{CLOCK_TO_OUTPUT} {data_in};")
    if gated:
        if gated != "latch_posedge_precontrol":
            raise ValueError(f"{name}: clock gate type {gated}")
        state.append("  reg enable_latch;")
        body += ["  always @* if (!CLK) enable_latch = ENA | SE;",
                 f"  assign #{GATE_DELAY} GCLK = CLK & enable_latch;"]
    lines = [f"module {name} ({', '.join(pin for _, pin in pins)});"]
    lines += [f"  {direction} {pin};" for direction, pin in pins]
    lines += state + body + ["endmodule", ""]
    return "\n".join(lines)


def netlist_cells(paths):
    cells = set()
    declared = set()
    for path in paths:
        text = read_text(path)
        declared |= set(re.findall(r"^\s*module\s+(\S+)", text, re.M))
        cells |= set(re.findall(r"^\s*([A-Za-z_]\w*)\s+(?:\\\S+|[A-Za-z_]\w*)\s*\(", text, re.M))
    keywords = {"module", "input", "output", "inout", "wire", "assign", "reg"}
    return sorted(cells - declared - keywords)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", required=True)
    parser.add_argument("--netlist", nargs="+", required=True)
    parser.add_argument("--known", nargs="*", default=[], help="modules given elsewhere")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    wanted = [cell for cell in netlist_cells(arguments.netlist) if cell not in arguments.known]
    print(f"cell_models: {len(wanted)} cell types in {' '.join(arguments.netlist)}")

    # Index the cells of the kit's typical libraries
    found = {}
    libraries = sorted(glob.glob(f"{arguments.platform}/lib/NLDM/asap7sc7p5t_*_TT_nldm_*.lib*"))
    for library in libraries:
        if not any(f"_{vt}_" in library for vt in ("LVT", "SLVT", "RVT")):
            continue
        text = read_text(library)
        for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            if match.group(1) in wanted and match.group(1) not in found:
                found[match.group(1)] = (text, match.start())
        del text

    models = []
    missing = []
    for cell in wanted:
        if cell in found:
            text, start = found[cell]
            _, _, body_start, body_end = next(groups(text, start, len(text)))
            models.append(cell_model(cell, text, body_start, body_end))
        elif PHYSICAL_ONLY.match(cell):
            models.append(f"module {cell};\nendmodule\n")
        else:
            missing.append(cell)
    if missing:
        print(f"cell_models: no Liberty for {' '.join(missing)}", file=sys.stderr)
        return 1

    with open(arguments.out, "w") as handle:
        handle.write("// Generated by tests/scan/cell_models.py from the kit's Liberty\n")
        handle.write("`timescale 1ns/1ps\n\n")
        handle.write("\n".join(models))
    print(f"cell_models: {len(models)} models written to {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
