#!/usr/bin/env python3
"""Scan shift simulation of a stitched netlist, chain by chain, against the chain order read from its database."""
import argparse
import os
import random
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)
CHAINS = 8
MARGIN = 8
TIMEOUT = 7200


def finish(failures):
    print("scan shift: PASS" if not failures else f"scan shift: FAIL ({failures} failed)")
    sys.exit(1 if failures else 0)


def run(command, log, **options):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=TIMEOUT, **options)
        except subprocess.TimeoutExpired:
            return f"timed out after {TIMEOUT} s"
        except OSError as error:
            return str(error)
    return None if result.returncode == 0 else f"exit {result.returncode}, see {log}"


def verilog_name(name):
    return "\\" + name.replace("\\[", "[").replace("\\]", "]") + " "


# chain order from the database
def read_chains(path):
    chains, broken, counts, cone = [], [], None, None
    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            if match := re.fullmatch(r"chain (\d+)", line):
                chains.append({"index": int(match.group(1)), "flops": [], "end": None})
            elif match := re.fullmatch(r"flop (\d+) (\S+)", line):
                chains[-1]["flops"].append((int(match.group(1)), match.group(2)))
            elif match := re.fullmatch(r"end (\d+)", line):
                chains[-1]["end"] = int(match.group(1))
            elif match := re.fullmatch(r"broken (\d+) (.*)", line):
                broken.append(f"chain {match.group(1)}: {match.group(2)}")
                if chains and chains[-1]["index"] == int(match.group(1)):
                    chains.pop()
            elif match := re.fullmatch(r"scan_flops (\d+) stitched (\d+)", line):
                counts = (int(match.group(1)), int(match.group(2)))
            elif match := re.fullmatch(r"cone (\d+) of (\d+)", line):
                cone = (int(match.group(1)), int(match.group(2)))
            else:
                raise ValueError(f"unparsed line in {path}: {line}")
    if cone is None:
        raise ValueError(f"no scan cone in {path}")
    return chains, broken, counts, cone


def top_inputs(netlist):
    inputs = {}
    with open(netlist) as handle:
        for line in handle:
            if match := re.match(r"\s*input\s+(\[(\d+):(\d+)\]\s*)?(\S+)\s*;", line):
                width = int(match.group(2)) - int(match.group(3)) + 1 if match.group(1) else 1
                inputs[match.group(4)] = width
            elif re.match(r"\s*endmodule", line):
                break
    return inputs


def bench(path, inputs, chains, cycles, snapshot):
    held = {"scan_mode": "1'b1", "scan_en": "1'b1", "core_rst_n": "1'b1", "fab_rst_n": "1'b1"}
    driven = {"core_clk", "fab_clk", "scan_clk", "scan_in"}
    connections = [f".{name}({name})" for name in sorted(driven)] + [".scan_out(scan_out)"]
    for name, width in sorted(inputs.items()):
        if name in held:
            connections.append(f".{name}({held[name]})")
        elif name not in driven:
            connections.append(f".{name}({width}'d0)")
    lines = [
        "`timescale 1ns/1ps",
        "module scan_tb;",
        "  reg core_clk = 1'b0;",
        "  reg fab_clk = 1'b0;",
        "  reg scan_clk = 1'b0;",
        "  reg [7:0] scan_in = 8'd0;",
        "  wire [7:0] scan_out;",
        f"  reg [7:0] stimulus [1:{cycles}];",
        "  integer cycle;",
        "  integer log;",
        "",
        f"  ccp dut ({', '.join(connections)});",
        "",
        "  // functional clocks keep running, so a root mux that lets them through shows up as a broken chain",
        "  always #0.588 core_clk = ~core_clk;",
        "  always #1.25 fab_clk = ~fab_clk;",
        "  always #5 scan_clk = ~scan_clk;",
        "",
        "  initial begin",
        '    $readmemb("stimulus.txt", stimulus);',
        '    log = $fopen("shift.log", "w");',
        f"    for (cycle = 1; cycle <= {cycles}; cycle = cycle + 1) begin",
        "      scan_in = stimulus[cycle];",
        "      @(posedge scan_clk);",
        "      @(negedge scan_clk);",
        '      $fwrite(log, "out %0d %b\\n", cycle, scan_out);',
        f"      if (cycle == {snapshot}) begin",
    ]
    for chain in chains:
        lines.append(f'        $fwrite(log, "state {chain["index"]} ");')
        for _, name in chain["flops"]:
            lines.append(f'        $fwrite(log, "%b", dut.{verilog_name(name)}.QN);')
        lines.append('        $fwrite(log, "\\n");')
    lines += [
        "      end",
        "    end",
        '    $fwrite(log, "done\\n");',
        "    $fclose(log);",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True, help="placed database with stitched chains")
    parser.add_argument("--netlist", help="netlist to simulate in place of the one written from the database")
    parser.add_argument("--work", default="build/checks/scan")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    work = os.path.abspath(arguments.work)
    os.makedirs(work, exist_ok=True)
    for stale in ("chains.txt", "netlist.v", "shift.log"):
        if os.path.exists(os.path.join(work, stale)):
            os.remove(os.path.join(work, stale))

    # chains and netlist from the database
    if not os.path.exists(arguments.odb):
        print(f"database: {arguments.odb} is missing")
        finish(1)
    error = run(["openroad", "-no_init", "-exit", "-threads", "1", os.path.join(HERE, "scan_chains.tcl")],
                os.path.join(work, "chains.log"), stdin=subprocess.DEVNULL,
                env=dict(os.environ, SCAN_ODB=arguments.odb, SCAN_OUT=work))
    if error or not os.path.exists(os.path.join(work, "chains.txt")):
        print(f"chain order: openroad failed ({error or 'no chain file'})")
        finish(1)
    try:
        chains, broken, counts, cone = read_chains(os.path.join(work, "chains.txt"))
    except ValueError as message:
        print(f"chain order: {message}")
        finish(1)
    netlist = os.path.abspath(arguments.netlist) if arguments.netlist else os.path.join(work, "netlist.v")

    failures = 0
    for line in broken:
        print(f"{line} in the database")
        failures += 1
    if counts is None or counts[0] == 0 or counts[0] != counts[1]:
        print(f"scan flops: {counts[0] if counts else 'none'} in the database, {counts[1] if counts else 0} in chains")
        failures += 1
    else:
        print(f"scan flops: {counts[0]} in the database, all in chains")
    print(f"scan cone: {cone[0]} of {cone[1]} instances simulated")
    if len(chains) != CHAINS:
        print(f"chains: {len(chains)} traced, {CHAINS} expected")
        finish(failures + 1)

    # stimulus: a flush of 0s then 1s, then a random pattern pushed out by 0s
    longest = max(len(chain["flops"]) for chain in chains)
    phase = longest + MARGIN
    generator = random.Random(arguments.seed)
    cycles = 4 * phase
    stimulus = {}
    for chain in chains:
        bits = [0] * phase + [1] * phase + [generator.randint(0, 1) for _ in range(phase)] + [0] * phase
        stimulus[chain["index"]] = [None] + bits
    with open(os.path.join(work, "stimulus.txt"), "w") as handle:
        for cycle in range(1, cycles + 1):
            handle.write("".join(str(stimulus[index][cycle]) for index in reversed(range(CHAINS))) + "\n")
    snapshot = 3 * phase

    # models and bench
    error = run([sys.executable, os.path.join(HERE, "cell_models.py"), "--netlist", netlist, "-o", os.path.join(work, "cells.v")],
                os.path.join(work, "cells.log"))
    if error:
        print(f"cell models: {error}")
        finish(failures + 1)
    bench(os.path.join(work, "scan_tb.v"), top_inputs(netlist), chains, cycles, snapshot)
    macros = sorted(os.path.join(ROOT, "macros", name) for name in os.listdir(os.path.join(ROOT, "macros")) if name.endswith(".v"))
    error = run(["iverilog", "-g2012", "-o", os.path.join(work, "scan.vvp"), "-s", "scan_tb",
                 os.path.join(work, "cells.v"), netlist, *macros, os.path.join(work, "scan_tb.v")],
                os.path.join(work, "compile.log"))
    if error:
        print(f"compile: {error}")
        finish(failures + 1)
    error = run(["vvp", "-n", "scan.vvp"], os.path.join(work, "run.log"), cwd=work)
    if error:
        print(f"simulation: {error}")
        finish(failures + 1)

    # observed scan_out and flop states
    outputs, states, done = {}, {}, False
    with open(os.path.join(work, "shift.log")) as handle:
        for line in handle:
            line = line.rstrip("\n")
            if match := re.fullmatch(r"out (\d+) ([01xz]{8})", line):
                outputs[int(match.group(1))] = match.group(2)[::-1]
            elif match := re.fullmatch(r"state (\d+) ([01xz]*)", line):
                states[int(match.group(1))] = match.group(2)
            elif line == "done":
                done = True
            else:
                print(f"simulation: unparsed line '{line[:60]}'")
                finish(failures + 1)
    if not done or len(outputs) != cycles:
        print(f"simulation: {len(outputs)} of {cycles} cycles logged")
        finish(failures + 1)

    for chain in chains:
        index = chain["index"]
        length = len(chain["flops"])
        sent = stimulus[index]
        polarity = chain["end"] % 2
        observed = [None] + [outputs[cycle][index] for cycle in range(1, cycles + 1)]
        problems = []

        # flush: after the 0s settle, count the cycles until the 1s reach scan_out
        settled = str(polarity)
        flipped = str(1 - polarity)
        follow = None
        if observed[phase] != settled:
            problems.append(f"scan_out {observed[phase]} after the 0s, {settled} expected")
        else:
            for cycle in range(phase + 1, 2 * phase + 1):
                if observed[cycle] != settled:
                    follow = cycle - phase if observed[cycle] == flipped else None
                    if observed[cycle] != flipped:
                        problems.append(f"scan_out {observed[cycle]} in the flush")
                    break
            if follow is None and not problems:
                problems.append("the 1s never reach scan_out")
            elif follow is not None and follow != length:
                problems.append(f"follows after {follow} cycles")
            elif follow is not None and any(observed[cycle] != flipped for cycle in range(phase + follow, 2 * phase + 1)):
                problems.append("scan_out does not hold the 1s")

        # pattern: scan_out repeats scan_in, delayed by the chain and inverted by its parity
        start = 2 * phase + length
        wrong = sum(1 for cycle in range(start, cycles + 1) if observed[cycle] != str(sent[cycle - length + 1] ^ polarity))
        checked = cycles - start + 1

        # flop states after the pattern is loaded
        state = states.get(index, "")
        misplaced = [name for position, (parity, name) in enumerate(chain["flops"], 1)
                     if position > len(state) or state[position - 1] != str(sent[snapshot - position + 1] ^ (parity % 2))]
        if len(state) != length:
            problems.append(f"{len(state)} flop states logged")

        if wrong:
            problems.append(f"{wrong} pattern bits wrong")
        if misplaced:
            problems.append(f"{len(misplaced)} flops hold the wrong bit, first {misplaced[0]}")
        failures += 1 if problems else 0
        print(f"chain {index}: {length} flops, flush {follow if follow is not None else '-'} cycles, "
              f"scan_out {'inverted' if polarity else 'true'}, pattern {checked - wrong} of {checked} bits right, "
              f"{length - len(misplaced)} of {length} flop states right" + (f": {'; '.join(problems)}" if problems else ""))

    finish(failures)


if __name__ == "__main__":
    main()
