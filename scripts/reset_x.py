#!/usr/bin/env python3
"""Four-state power-up reset check of a routed netlist."""

import argparse
import os
import shlex
import subprocess
import sys
import time

FABRIC_PERIOD_PS = 10000
CORE_PERIOD_PS = 7142
FABRIC_FIRST_RISE_PS = 5000
# three cycles of each clock, the slower one decides
RESET_PS = 3 * max(FABRIC_PERIOD_PS, CORE_PERIOD_PS)
CORE_RESET_SEEN_EDGES = 4
RECOVERY_EDGES = 16
SETTLE_CYCLES = RECOVERY_EDGES + 8
RUN_LIMIT_S = 240

# release order: core pin, fabric pin, in ps from the start
SCENARIOS = [
    ("together", RESET_PS, RESET_PS),
    ("core_first", RESET_PS, RESET_PS + 7 * FABRIC_PERIOD_PS),
    ("fabric_first", RESET_PS + 7 * FABRIC_PERIOD_PS, RESET_PS),
]


def known(bits):
    return all(bit in "01" for bit in bits)


def fabric_edges(start_ps, end_ps):
    """Rising edges of fabric_clk in (start, end]."""
    def count(time_ps):
        return 0 if time_ps < FABRIC_FIRST_RISE_PS else (time_ps - FABRIC_FIRST_RISE_PS) // FABRIC_PERIOD_PS + 1
    return count(end_ps) - count(start_ps)


def read_expected(path):
    beats = []
    for line in open(path):
        line = line.strip()
        if line and not line.startswith("//") and line[:2] == "00":
            beats.append(int(line[2:], 16))
    return beats


def judge(name, core_release, fabric_release, log, expected):
    """Failures and notes of one run."""
    failures = []
    later = max(core_release, fabric_release)
    traffic_start = None
    words = None
    fabric_samples = []
    core_samples = []
    for line in open(log):
        words_in_line = line.split()
        if words_in_line[0] == "A":
            if words_in_line[2:4] != ["0", "0"]:
                failures.append(f"{name}: pkt_ready, vtx_valid = {words_in_line[2]}, {words_in_line[3]} "
                                f"at {int(words_in_line[1]) / 1000:.2f} ns, before any clock edge, instead of 0, 0")
        elif words_in_line[0] == "F":
            fabric_samples.append((int(words_in_line[1]), *words_in_line[2:6]))
        elif words_in_line[0] == "C":
            core_samples.append((int(words_in_line[1]), *words_in_line[2:7]))
        elif words_in_line[0] == "T" and words_in_line[2] == "start":
            traffic_start = int(words_in_line[1])
        elif words_in_line[0] == "T" and words_in_line[2] == "stalled":
            failures.append(f"{name}: pkt_ready stayed low for a word from {int(words_in_line[1]) / 1000:.1f} ns on")
            words = int(words_in_line[3])
        elif words_in_line[0] == "T" and words_in_line[2] == "sent":
            words = int(words_in_line[3])
    if traffic_start is None or not fabric_samples or not core_samples:
        return failures + [f"{name}: the log is incomplete"], {}

    def first(problems, text):
        if problems:
            failures.append(f"{name}: {text} at {len(problems)} samples, first at {problems[0] / 1000:.1f} ns")

    # pkt_ready during the reset
    first([time_ps for time_ps, fabric_pin, core_pin, ready, _ in fabric_samples
           if time_ps < later and (fabric_pin == "0" or fabric_edges(0, time_ps) >= CORE_RESET_SEEN_EDGES)
           and ready != "0"], "pkt_ready not low during the reset")
    # vtx_valid while the core pin is low
    first([time_ps for time_ps, _, core_pin, valid, _, _ in core_samples if core_pin == "0" and valid != "0"],
          "vtx_valid not low while core_rst_n is low")
    # control outputs known after the release
    first([time_ps for time_ps, _, _, ready, valid in fabric_samples if time_ps >= later and not known(ready + valid)],
          "pkt_ready or vtx_valid unknown after the release")
    first([time_ps for time_ps, _, _, valid, _, _ in core_samples if time_ps >= later and not known(valid)],
          "vtx_valid unknown after the release")

    # recovery of pkt_ready, then high until the traffic
    recovered = next((time_ps for time_ps, _, _, ready, _ in fabric_samples if time_ps >= later and ready == "1"), None)
    recovery_edges = fabric_edges(later, recovered) if recovered is not None else None
    if recovered is None or recovered > traffic_start:
        failures.append(f"{name}: pkt_ready not high before the traffic")
    elif recovery_edges > RECOVERY_EDGES:
        failures.append(f"{name}: pkt_ready high after {recovery_edges} fabric edges, limit {RECOVERY_EDGES}")
    else:
        first([time_ps for time_ps, _, _, ready, _ in fabric_samples if recovered <= time_ps < traffic_start
               and ready != "1"], "pkt_ready falls again before any traffic")
    first([time_ps for time_ps, _, _, valid, _, _ in core_samples if later <= time_ps < traffic_start and valid != "0"],
          "vtx_valid not low before any traffic")

    # data while valid
    beats = [(time_ps, data) for time_ps, _, _, valid, data, _ in core_samples if time_ps >= traffic_start and valid == "1"]
    first([time_ps for time_ps, data in beats if not known(data)], "vtx_data unknown while vtx_valid is high")
    if words and not beats:
        failures.append(f"{name}: {words} words sent and no beat seen, so the data rule went unchecked")
    idle_unknown = [data.count("x") + data.count("z") for time_ps, _, _, valid, data, _ in core_samples
                    if time_ps >= later and valid == "0"]
    matching = None
    if expected is not None:
        matching = sum(known(data) and int(data, 2) == beat for (_, data), beat in zip(beats, expected))
    notes = {
        "recovery": recovery_edges,
        "words": words or 0,
        "beats": len(beats),
        "matching": matching,
        "idle_unknown": max(idle_unknown) if idle_unknown else 0,
        "last_idle_unknown": idle_unknown[-1] if idle_unknown else 0,
        "scan_out": core_samples[-1][5],
        "end_ns": core_samples[-1][0] / 1000,
    }
    return failures, notes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--simulator", default=os.environ.get("NETSIM_RUN"),
                        help="simulator command that takes -f FILE, --seed N and plusargs")
    parser.add_argument("--models", nargs="+", required=True, help="macro and clock gate models")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--stimulus", help="packet stream sent after the recovery, in the bench's .stim format")
    parser.add_argument("--expected", help="expected beats of that stream, to compare")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    started = time.time()
    failures = []
    results = []
    try:
        if not args.simulator:
            raise RuntimeError("no simulator command given (--simulator or NETSIM_RUN)")
        if not os.path.exists(args.netlist):
            raise RuntimeError(f"no netlist {args.netlist}")
        os.makedirs(args.out, exist_ok=True)
        files = os.path.join(args.out, "files.f")
        with open(files, "w") as out:
            for model in args.models:
                out.write(os.path.abspath(model) + "\n")
            out.write(os.path.abspath(args.netlist) + "\n")
            out.write(os.path.abspath(args.bench) + "\n")
        expected = read_expected(args.expected) if args.expected else None

        # every release order in parallel
        runs = []
        for name, core_release, fabric_release in SCENARIOS:
            log = os.path.abspath(os.path.join(args.out, f"{name}.log"))
            command = shlex.split(args.simulator) + [
                "-f", files, "--seed", "1", f"+log={log}", f"+core_release_ps={core_release}",
                f"+fabric_release_ps={fabric_release}", f"+settle_cycles={SETTLE_CYCLES}"]
            if args.stimulus:
                command.append(f"+stim={os.path.abspath(args.stimulus)}")
            output = open(os.path.join(args.out, f"{name}.out"), "w")
            runs.append((name, core_release, fabric_release, log, output,
                         subprocess.Popen(command, stdout=output, stderr=subprocess.STDOUT)))
        for name, core_release, fabric_release, log, output, process in runs:
            try:
                code = process.wait(timeout=RUN_LIMIT_S)
            except subprocess.TimeoutExpired:
                process.kill()
                process.wait()
                failures.append(f"{name}: simulation stopped after {RUN_LIMIT_S} s")
                continue
            finally:
                output.close()
            if code != 0:
                failures.append(f"{name}: simulation exited {code}, see {args.out}/{name}.out")
                continue
            run_failures, notes = judge(name, core_release, fabric_release, log, expected)
            failures += run_failures
            results.append((name, core_release, fabric_release, notes))
    except (RuntimeError, OSError) as error:
        failures.append(str(error))

    finished = time.time()
    lines = [f"reset check of {args.netlist}",
             "Flops, latches and macro contents start unknown. Both pins are low from 0 ns and each is held "
             f"for at least {RESET_PS / 1000:.0f} ns with both clocks running.",
             "Control outputs pkt_ready and vtx_valid must be low before the first clock edge, low during the "
             "reset (pkt_ready from the "
             f"{CORE_RESET_SEEN_EDGES}th fabric edge), known after the release, and pkt_ready high within "
             f"{RECOVERY_EDGES} fabric edges of the later release.",
             "Data output vtx_data, bit 127 (first beat) included, may be unknown while vtx_valid is low and must be "
             "known in every beat. scan_out is not checked in functional mode.",
             "Samples are taken at the falling edge of each output's clock.",
             "run           core release  fabric release  recovery (edges)  words  beats  beats as expected  "
             "unknown vtx_data bits while idle (max, last)  scan_out at end  simulated"]
    for name, core_release, fabric_release, notes in results:
        if not notes:
            continue
        matching = "-" if notes["matching"] is None else str(notes["matching"])
        lines.append(f"{name:12s}  {core_release / 1000:9.1f} ns  {fabric_release / 1000:11.1f} ns  "
                     f"{str(notes['recovery']):>16s}  {notes['words']:5d}  {notes['beats']:5d}  {matching:>17s}  "
                     f"{notes['idle_unknown']:>33d}, {notes['last_idle_unknown']:<10d}  {notes['scan_out']:15s}  "
                     f"{notes['end_ns'] / 1000:.1f} us")
    lines.append(f"time: {finished - started:.1f} s for {len(SCENARIOS)} runs side by side")
    for failure in failures:
        lines.append(f"FAIL {failure}")
    lines.append("reset: " + ("FAIL" if failures else "PASS"))
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if os.path.isdir(args.out):
        open(os.path.join(args.out, "report.txt"), "w").write(text)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
