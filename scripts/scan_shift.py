#!/usr/bin/env python3
"""Scan shift check of a routed netlist in gate-level simulation."""

import argparse
import os
import re
import shlex
import subprocess
import sys
import time

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[(){},.;:\[\]]")
SINGLE_INPUT = re.compile(r"sg13g2_(buf|dlygate\w*|inv)_\d+$")
MIN_COMPARE = 64


class CheckError(Exception):
    pass


def read_cell_models(path):
    """Output pins of every cell and the set of sequential cells."""
    text = open(path).read()
    outputs = {}
    sequential = set()
    for match in re.finditer(r"\bmodule\s+(\w+)\s*\((.*?)\bendmodule", text, re.S):
        name, body = match.group(1), match.group(2)
        pins = set()
        for declaration in re.findall(r"\boutput\s+([^;]+);", body):
            pins.update(pin.strip() for pin in declaration.split(","))
        outputs[name] = pins
        # Clock gates hold a latch too, but no state that scan must reach.
        if re.search(r"\bihp_(dff|latch)\w*\s*\(", body) and "gcp" not in name:
            sequential.add(name)
    return outputs, sequential


def read_netlist(path):
    """Ports and instances of a flat structural netlist."""
    text = re.sub(r"//[^\n]*", "", open(path).read())
    tokens = TOKEN.findall(text)
    ports = {}
    instances = []
    position = 0
    keywords = {"module", "endmodule", "wire", "input", "output", "inout", "assign"}

    def net_name(token):
        return token[1:] if token.startswith("\\") else token

    while position < len(tokens):
        token = tokens[position]
        if token == "module":
            position = tokens.index(";", position) + 1
            continue
        if token in ("input", "output", "inout"):
            end = tokens.index(";", position)
            words = tokens[position + 1:end]
            width = 1
            if words and words[0] == "[":
                width = int(words[1]) - int(words[3]) + 1
                words = words[5:]
            for word in words:
                if word != ",":
                    ports[net_name(word)] = (token, width)
            position = end + 1
            continue
        if token == "endmodule":
            break
        if token == "assign":
            raise CheckError("assign statements are not expected in a routed netlist")
        if token in keywords:
            position = tokens.index(";", position) + 1
            continue
        cell = token
        name = net_name(tokens[position + 1])
        if tokens[position + 2] != "(":
            raise CheckError(f"cannot read the instance after {cell} {name}")
        position += 3
        pins = {}
        while tokens[position] != ")":
            if tokens[position] == ",":
                position += 1
                continue
            if tokens[position] != ".":
                raise CheckError(f"cannot read the pins of {name}")
            pin = tokens[position + 1]
            position += 3
            nets = []
            depth = 1
            while depth:
                word = tokens[position]
                if word == "(":
                    depth += 1
                elif word == ")":
                    depth -= 1
                elif word not in ("{", "}", ","):
                    nets.append(net_name(word))
                position += 1
            pins[pin] = nets
        position += 1
        if tokens[position] != ";":
            raise CheckError(f"no semicolon after instance {name}")
        position += 1
        instances.append((cell, name, pins))
    return ports, instances


def trace_chains(instances, outputs, sequential, chain_count):
    """Chain order from the netlist, each flop with its inversion from scan_in."""
    drivers = {}
    for cell, name, pins in instances:
        for pin, nets in pins.items():
            if pin in outputs.get(cell, ()):
                for net in nets:
                    drivers[net] = (cell, name, pin, pins)
    # Spare flops sit in reset with every input tied and belong to no chain.
    flops = {name: pins for cell, name, pins in instances if cell in sequential and not name.startswith("spare_")}

    # back from a net through buffers and inverters
    def source(net):
        inversions = 0
        for _ in range(64):
            if net in drivers:
                cell, name, pin, pins = drivers[net]
                if name in flops:
                    return ("flop", name), inversions + (pin == "Q_N")
                if SINGLE_INPUT.match(cell):
                    inversions += cell.startswith("sg13g2_inv")
                    net = pins["A"][0]
                    continue
                return ("cell", f"{cell} {name}"), inversions
            if re.fullmatch(r"scan_in\[\d+\]", net):
                return ("port", net), inversions
            return ("other", net), inversions
        return ("other", net), inversions

    chains = []
    problems = []
    reached = set()
    for index in range(chain_count):
        (kind, name), out_inversions = source(f"scan_out[{index}]")
        members = []
        segments = []
        while kind == "flop" and name not in reached and "SCD" in flops[name]:
            reached.add(name)
            members.append(name)
            (kind, previous), inversions = source(flops[name]["SCD"][0])
            segments.append(inversions)
            name = previous
        if kind == "flop" and name in flops and "SCD" not in flops[name]:
            kind = "flop without scan input"
        members.reverse()
        segments.reverse()
        if kind != "port" or name != f"scan_in[{index}]":
            problems.append(f"chain {index}: traced {len(members)} flops back from scan_out[{index}] "
                            f"and stopped at {kind} {name}")
            chains.append(None)
            continue
        cumulative = []
        for inversions in segments:
            cumulative.append(((cumulative[-1] if cumulative else 0) + inversions) % 2)
        parity = (cumulative[-1] + out_inversions) % 2 if cumulative else out_inversions % 2
        chains.append({"members": members, "cumulative": cumulative, "parity": parity})
    unstitched = sorted(set(flops) - reached)
    return flops, chains, problems, unstitched


def expected_lengths(args):
    if args.lengths:
        return [int(value) for value in args.lengths.split(",")]
    if not args.report or not os.path.exists(args.report):
        raise CheckError(f"chain report not found: {args.report}")
    lengths = {}
    for line in open(args.report):
        match = re.search(r"scan chain (\d+): (\d+) flops", line)
        if match:
            lengths[int(match.group(1))] = int(match.group(2))
    if sorted(lengths) != list(range(len(lengths))) or not lengths:
        raise CheckError(f"no complete chain list in {args.report}")
    return [lengths[index] for index in sorted(lengths)]


def escaped(name):
    return "\\" + name + " "


def write_bench_setup(path, flop_names, shift_cycles, flush_cycles, functional_cycles):
    with open(path, "w") as out:
        out.write("// Generated by scripts/scan_shift.py from the netlist under test.\n")
        out.write(f"localparam int FLOP_COUNT = {len(flop_names)};\n")
        out.write(f"localparam int SHIFT_CYCLES = {shift_cycles};\n")
        out.write(f"localparam int FLUSH_CYCLES = {flush_cycles};\n")
        out.write(f"localparam int FUNCTIONAL_CYCLES = {functional_cycles};\n")
        out.write("wire [FLOP_COUNT-1:0] flop_q;\n")
        for index, name in enumerate(flop_names):
            out.write(f"assign flop_q[{index}] = dut.{escaped(name)}.Q;\n")


def read_log(path, chain_count):
    shifted_in = [[] for _ in range(chain_count)]
    shifted_out = [[] for _ in range(chain_count)]
    snapshot = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "shift":
            scan_in, scan_out = words[2], words[3]
            for index in range(chain_count):
                shifted_in[index].append(scan_in[-1 - index])
                shifted_out[index].append(scan_out[-1 - index])
        elif words[0] == "flops":
            snapshot = words[2][::-1]
    return ["".join(bits) for bits in shifted_in], ["".join(bits) for bits in shifted_out], snapshot


def invert(bits):
    return bits.translate(str.maketrans("01", "10"))


def measured_length(pattern, observed):
    """Smallest delay at which scan_out repeats the pattern to the end of the run."""
    for delay in range(0, len(observed) - MIN_COMPARE + 1):
        if observed[delay:] == pattern[:len(observed) - delay]:
            return delay
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--cell-models", required=True, help="the kit's standard-cell Verilog")
    parser.add_argument("--simulator", default=os.environ.get("NETSIM_RUN"),
                        help="simulator command that takes -f FILE, --seed N and plusargs")
    parser.add_argument("--random-start", default=os.environ.get("NETSIM_RANDOM_START", ""),
                        help="simulator options that start every flop at a random value")
    parser.add_argument("--models", nargs="+", required=True, help="macro and clock gate models")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--report", help="flow log with the 'scan chain N: M flops' lines")
    parser.add_argument("--lengths", help="expected chain lengths, comma separated")
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--functional-cycles", type=int, default=64)
    args = parser.parse_args()

    started = time.time()
    failures = []
    try:
        if not args.simulator:
            raise CheckError("no simulator command given (--simulator or NETSIM_RUN)")
        lengths = expected_lengths(args)
        os.makedirs(args.out, exist_ok=True)

        outputs, sequential = read_cell_models(args.cell_models)
        outputs.update({cell: {"A_DOUT"} for cell in ("RM_IHPSG13_1P_256x32_c2_bm_bist",
                                                      "RM_IHPSG13_1P_256x64_c2_bm_bist",
                                                      "RM_IHPSG13_1P_64x64_c2_bm_bist")})
        ports, instances = read_netlist(args.netlist)
        chain_count = ports.get("scan_out", (None, 0))[1]
        if chain_count != len(lengths):
            raise CheckError(f"netlist has {chain_count} scan outputs, expected {len(lengths)} chains")
        flops, chains, problems, unstitched = trace_chains(instances, outputs, sequential, chain_count)
        failures += problems
        if unstitched:
            failures.append(f"{len(unstitched)} flops on no chain, first {unstitched[0]}")
        parsed = time.time()

        # shift twice the longest chain, so that every flop is seen at scan_out after the flush
        flush_cycles = max(lengths)
        shift_cycles = 2 * flush_cycles + MIN_COMPARE
        flop_names = sorted(flops)
        setup = os.path.join(args.out, "scan_setup.svh")
        write_bench_setup(setup, flop_names, shift_cycles, flush_cycles, args.functional_cycles)
        files = os.path.join(args.out, "files.f")
        with open(files, "w") as out:
            out.write(f"+incdir+{os.path.abspath(args.out)}\n")
            for model in args.models:
                out.write(os.path.abspath(model) + "\n")
            out.write(os.path.abspath(args.netlist) + "\n")
            out.write(os.path.abspath(args.bench) + "\n")

        log = os.path.join(args.out, "shift.log")
        command = shlex.split(args.simulator) + shlex.split(args.random_start) + [
            "-f", files, "--seed", str(args.seed), f"+log={os.path.abspath(log)}"]
        with open(os.path.join(args.out, "sim.out"), "w") as out:
            result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT)
        simulated = time.time()
        if result.returncode != 0:
            raise CheckError(f"simulation exited {result.returncode}, see {args.out}/sim.out")
        if not os.path.exists(log):
            raise CheckError("simulation wrote no shift log")
        shifted_in, shifted_out, snapshot = read_log(log, chain_count)
        if len(shifted_in[0]) != shift_cycles or snapshot is None or len(snapshot) != len(flop_names):
            raise CheckError("shift log is incomplete")

        rows = []
        for index in range(chain_count):
            chain = chains[index]
            parity = chain["parity"] if chain else 0
            pattern = invert(shifted_in[index]) if parity else shifted_in[index]
            observed = shifted_out[index]
            length = measured_length(pattern, observed)
            if length is None and not chain:
                length = measured_length(invert(pattern), observed)
            unknown = sum(bit not in "01" for bit in observed[:length if length is not None else len(observed)])
            late_unknown = sum(bit not in "01" for bit in observed[lengths[index]:])
            rows.append((index, lengths[index], length, parity, unknown, late_unknown))
            if length is None:
                crossed = [f"scan_in[{other}] after {delay} cycles" for other in range(chain_count)
                           for delay in [measured_length(shifted_in[other], observed)] if delay is not None]
                failures.append(f"chain {index}: the pattern never appears at scan_out[{index}]"
                                + (", which shows " + ", ".join(crossed) if crossed else ""))
            elif length != lengths[index]:
                failures.append(f"chain {index}: measured length {length}, expected {lengths[index]}")
            if late_unknown:
                failures.append(f"chain {index}: {late_unknown} unknown bits at scan_out after the flush")

        # flop values after the flush
        position_of = {name: index for index, name in enumerate(flop_names)}
        unknown_flops = [name for name, bit in zip(flop_names, snapshot) if bit not in "01"]
        if unknown_flops:
            failures.append(f"{len(unknown_flops)} flops unknown after the flush, first {unknown_flops[0]}")
        wrong = []
        for index, chain in enumerate(chains):
            if not chain:
                continue
            for place, (name, inversion) in enumerate(zip(chain["members"], chain["cumulative"])):
                bit = shifted_in[index][flush_cycles - 1 - place]
                if inversion:
                    bit = invert(bit)
                if snapshot[position_of[name]] != bit:
                    wrong.append(f"{name} (chain {index}, place {place})")
        if wrong:
            failures.append(f"{len(wrong)} flops hold another value than their place in the chain gives, first {wrong[0]}")
    except (CheckError, OSError) as error:
        failures.append(str(error))
        rows = []
        parsed = simulated = time.time()

    finished = time.time()
    start = "flops start at random values" if args.random_start else "flops start unknown"
    lines = [f"scan shift check of {args.netlist}", f"seed {args.seed}, {start}"]
    if rows:
        lines.append(f"{len(flop_names)} flops, {args.functional_cycles} functional fabric cycles, "
                     f"{shift_cycles} shift cycles, flop values read after {flush_cycles}")
        lines.append("chain  expected  measured  inverted  unknown before pattern  unknown after flush")
        for index, expected, measured, parity, unknown, late_unknown in rows:
            lines.append(f"{index:5d}  {expected:8d}  {str(measured):>8s}  {parity:8d}  {unknown:22d}  {late_unknown:19d}")
    lines.append(f"time: netlist {parsed - started:.1f} s, simulation {simulated - parsed:.1f} s, "
                 f"total {finished - started:.1f} s")
    for failure in failures:
        lines.append(f"FAIL {failure}")
    lines.append("scan shift: " + ("FAIL" if failures else "PASS"))
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if os.path.isdir(args.out):
        open(os.path.join(args.out, "report.txt"), "w").write(text)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
