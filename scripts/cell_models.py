#!/usr/bin/env python3
"""Behavioural Verilog models of ASAP7 cells, written from the Liberty pin functions and ff, latch and clock gate groups."""
import argparse
import glob
import gzip
import os
import re
import sys

LIB_DIR = "/opt/orfs/flow/platforms/asap7/lib/NLDM"
FLAVOURS = {"L": "LVT", "SL": "SLVT", "R": "RVT", "SRAM": "SRAM"}
ZERO = "1'b0"


def fail(message):
    print(f"cell_models: {message}", file=sys.stderr)
    sys.exit(1)


# liberty expressions
def tokens(text):
    for match in re.finditer(r"\s*([A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'*&+|^()])", text):
        yield match.group(1)


def expression(text):
    items = list(tokens(text))
    if "".join(items) != re.sub(r"\s+", "", text):
        fail(f"cannot read the expression '{text}'")
    position = 0

    def peek():
        return items[position] if position < len(items) else None

    def take():
        nonlocal position
        position += 1
        return items[position - 1]

    def primary():
        item = take()
        if item == "!":
            result = f"~{primary()}"
        elif item == "(":
            result = f"({disjunction()})"
            if take() != ")":
                fail(f"unbalanced parentheses in '{text}'")
        elif item in ("0", "1"):
            result = f"1'b{item}"
        elif item is not None and re.match(r"[A-Za-z_]", item):
            result = item
        else:
            fail(f"unexpected '{item}' in '{text}'")
        while peek() == "'":
            take()
            result = f"~{result}"
        return result

    def conjunction():
        terms = [primary()]
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            terms.append(primary())
        return " & ".join(terms)

    def exclusive():
        terms = [conjunction()]
        while peek() == "^":
            take()
            terms.append(conjunction())
        return " ^ ".join(terms)

    def disjunction():
        terms = [exclusive()]
        while peek() in ("+", "|"):
            take()
            terms.append(exclusive())
        return " | ".join(terms)

    result = disjunction()
    if peek() is not None:
        fail(f"trailing '{peek()}' in '{text}'")
    return result


# liberty reading
def read_cells(paths, wanted):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            depth = 0
            cell = pin = group = None
            for line in handle:
                opening = line.count("{")
                closing = line.count("}")
                if opening and depth == 1:
                    match = re.match(r"\s*cell\s*\(\s*\"?([^\s\")]+)", line)
                    if match and match.group(1) in wanted and match.group(1) not in cells:
                        cell = {"pins": {}, "groups": [], "gate": None}
                        cells[match.group(1)] = cell
                elif opening and depth == 2 and cell is not None:
                    match = re.match(r"\s*(pin|ff|latch)\s*\(\s*\"?([^)\"]*)\"?\s*\)", line)
                    if match and match.group(1) == "pin":
                        pin = cell["pins"].setdefault(match.group(2).strip(), {})
                    elif match:
                        group = {"kind": match.group(1), "vars": [name.strip() for name in match.group(2).split(",")]}
                        cell["groups"].append(group)
                elif depth == 2 and cell is not None:
                    match = re.match(r"\s*clock_gating_integrated_cell\s*:\s*\"?(\w+)", line)
                    if match:
                        cell["gate"] = match.group(1)
                elif depth == 3 and (pin is not None or group is not None):
                    match = re.match(r"\s*(\w+)\s*:\s*\"?([^\";]*)\"?\s*;", line)
                    if match:
                        (pin if pin is not None else group)[match.group(1)] = match.group(2).strip()
                depth += opening - closing
                if depth <= 2:
                    pin = group = None
                if depth <= 1:
                    cell = None
    return cells


def library_files(names, corner):
    flavours = set()
    for name in names:
        match = re.search(r"_ASAP7_75t_(\w+)$", name)
        if not match or match.group(1) not in FLAVOURS:
            fail(f"{name} is not an ASAP7 cell")
        flavours.add(FLAVOURS[match.group(1)])
    paths = []
    for flavour in sorted(flavours):
        for group in ("AO", "INVBUF", "OA", "SEQ", "SIMPLE"):
            found = sorted(glob.glob(os.path.join(LIB_DIR, f"asap7sc7p5t_{group}_{flavour}_{corner}_nldm_*.lib*")))
            if not found:
                fail(f"no {group} {flavour} {corner} Liberty in {LIB_DIR}")
            paths.append(found[0])
    return paths


# verilog
def model(name, cell):
    pins = cell["pins"]
    inputs = [pin for pin, attributes in pins.items() if attributes.get("direction") == "input"]
    outputs = [pin for pin, attributes in pins.items() if attributes.get("direction") == "output"]
    ports = f" ({', '.join(inputs + outputs)})" if inputs + outputs else ""
    lines = [f"module {name}{ports};"]
    lines += [f"  input {pin};" for pin in inputs]
    lines += [f"  output {pin};" for pin in outputs]

    if cell["gate"]:
        if not cell["gate"].startswith("latch_posedge"):
            fail(f"{name}: clock gate style {cell['gate']} is not modelled")
        role = {}
        for pin, attributes in pins.items():
            for key in ("clock", "enable", "test", "out"):
                if attributes.get(f"clock_gate_{key}_pin") == "true":
                    role[key] = pin
        if "clock" not in role or "enable" not in role or "out" not in role:
            fail(f"{name}: clock gate pins not marked")
        enable = role["enable"] + (f" | {role['test']}" if "test" in role else "")
        lines += ["  reg IQ;", f"  always @* if (!{role['clock']}) IQ = {enable};"]

    # each state variable and wire is declared only where it is read, to keep event counts low in large netlists
    used = " ".join(attributes.get("function", "") + " " + attributes.get("state_function", "") for attributes in pins.values())
    used += " ".join(group.get("next_state", "") + " " + group.get("data_in", "") for group in cell["groups"])
    for group in cell["groups"]:
        state, inverse = (group["vars"] + [None])[:2]
        lines.append(f"  reg {state};")
        if inverse and re.search(rf"\b{inverse}\b", used):
            lines.append(f"  wire {inverse} = ~{state};")
        clear = expression(group["clear"]) if "clear" in group else None
        preset = expression(group["preset"]) if "preset" in group else None
        both = {"L": "1'b0", "H": "1'b1", "N": state, "T": f"~{state}"}.get(group.get("clear_preset_var1", "X"), "1'bx")
        if group["kind"] == "ff":
            clock = expression(group["clocked_on"])
            if re.fullmatch(r"~?\w+", clock):
                events = [f"negedge {clock[1:]}" if clock.startswith("~") else f"posedge {clock}"]
            else:
                lines.append(f"  wire clocked_on_ = {clock};")
                events = ["posedge clocked_on_"]
            value = expression(group["next_state"])
        else:
            lines.append(f"  wire enable_ = {expression(group['enable'])};")
            value = expression(group["data_in"])
            events = ["*"]
        body = f"{state} <= {value};" if group["kind"] == "ff" else f"if (enable_) {state} <= {value};"
        if clear or preset:
            lines.append(f"  wire clear_ = {clear or ZERO};")
            lines.append(f"  wire preset_ = {preset or ZERO};")
            if group["kind"] == "ff":
                events += ["posedge clear_", "posedge preset_"]
            body = (f"if (clear_ && preset_) {state} <= {both}; else if (clear_) {state} <= 1'b0; "
                    f"else if (preset_) {state} <= 1'b1; else {body}")
        sensitivity = "@*" if events == ["*"] else f"@({' or '.join(events)})"
        lines.append(f"  always {sensitivity} {body}")

    for pin in outputs:
        function = pins[pin].get("function") or pins[pin].get("state_function")
        if function is None:
            fail(f"{name}: output {pin} has no function")
        lines.append(f"  assign {pin} = {expression(function)};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", help="model every ASAP7 cell that this netlist instantiates")
    parser.add_argument("--cells", nargs="*", default=[])
    parser.add_argument("--corner", default="SS")
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    names = set(arguments.cells)
    if arguments.netlist:
        with open(arguments.netlist) as handle:
            for line in handle:
                match = re.match(r"\s*(\w+_ASAP7_75t_\w+)\s", line)
                if match:
                    names.add(match.group(1))
    if not names:
        fail("no cell to model")

    cells = read_cells(library_files(names, arguments.corner), names)
    missing = sorted(names - set(cells))
    if missing:
        fail(f"not in the Liberty: {' '.join(missing)}")

    with open(arguments.output, "w") as handle:
        handle.write("`timescale 1ns/1ps\n")
        for name in sorted(names):
            handle.write(model(name, cells[name]))
    print(f"cell_models: {len(names)} cells written to {arguments.output}")


if __name__ == "__main__":
    main()
