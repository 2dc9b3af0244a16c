"""Cases of the schedule table (Microcode, Schedule) for the top-level bench.

  pair_cases.py write FOLDER   writes FOLDER/<case>.stim and .exp for every
                               case of model/schedule.py --cases, and
                               FOLDER/cases.txt with each case's cycles per
                               pair in the cycle model
  pair_cases.py check FOLDER   reads FOLDER/<case>.log of each bench run and
                               compares the cycles per pair that the bench
                               measured with the model's; exit 1 on any
                               difference, a missing log, a failed run or a
                               missing figure

Each run loads the stock store, sets the camera, the case's lights (the
same kinds, positions, spot cones and attenuation as the cycle model's case)
and the enables, then sends 128 vertices back to back. The bench measures
the 64 vertices after the first buffer of 32 and before the last one, i.e.
32 pairs in the steady state. OFFSET (cycles per pair) is added to the
model's figure before the comparison, so that OFFSET=1 must fail.
"""

import math
import os
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT))
sys.path.insert(0, str(ROOT / "tests" / "cases"))
sys.path.insert(0, str(ROOT / "tests" / "ucode"))

from model import schedule  # noqa: E402

VERTICES = 128
SKIP = 32


# bench run names of the cases of model/schedule.py --cases
FILES = {
    "one directional light (throughput case)": "one_directional",
    "the same, two-sided": "two_sided",
    "two directional lights": "two_directional",
    "one positional light": "one_positional",
    "one spot": "one_spot",
    "eight lights, 1, 3, 5 and 7 positional": "eight_1357",
    "eight lights, 0 to 3 positional": "eight_0123",
    "eight lights, 4 to 7 positional": "eight_4567",
    "lighting on, no light enabled": "no_light",
    "lighting off": "lighting_off",
}


def case_list():
    """(run name, table name, light kinds, two-sided, lighting, cycles per pair)."""
    rows = [("one directional light (throughput case)", ("directional",), False, True)]
    rows += [(name, kinds, two_sided, True) for name, kinds, two_sided in schedule.LIT_CASES]
    rows.append(("lighting off", ("directional",), False, False))
    periods = {name: schedule.pair_estimate(machine, ivb, program)[0]
               for name, machine, ivb, program in schedule.case_machines()}
    if set(periods) != set(FILES) or set(periods) != {row[0] for row in rows}:
        raise SystemExit("pair_cases: the cases differ from model/schedule.py --cases")
    return [(FILES[row[0]],) + row + (periods[row[0]],) for row in rows]


def light_of(gen, index, kind):
    """The cycle model's light of this kind at this index, as a LIGHT packet's values."""
    if kind == "directional":
        position = (0.3, 0.4 - 0.1 * index, 0.866, 0.0)
    else:
        position = (1.0 + index, -2.0, 1.0, 1.0)
    spot = kind == "spot"
    return gen.make_light(position, diffuse=(0.8, 0.8, 0.8), specular=(1.0, 1.0, 1.0),
                          ambient=(0.1, 0.1, 0.1), spot_direction=(0.0, 0.0, -1.0),
                          spot_exponent=10.3 if spot else 0.0, spot_cutoff_cos=0.5 if spot else -1.0,
                          attenuation=(1.0, 0.05, 0.01))


def write(folder):
    import gen_cases as gen
    from ucode import asm

    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    gen.CASES = folder
    gen.BENCH_CASES = folder
    assembly = asm.build()
    gen.Run.rom = assembly.rom
    image = assembly.space
    lines = []
    for file_name, name, kinds, two_sided, lighting, period in case_list():
        budget = 60000 + int(VERTICES * period)
        run = gen.Run(file_name, budget, 7)
        gen.camera_setup(run, image)
        mask = 0
        for index, kind in enumerate(kinds):
            run.set_light(index, light_of(gen, index, kind))
            mask |= 1 << index
        run.set_enable(lighting, mask if lighting else 0, two_sided)
        run.mark(SKIP, gen.MARK_MEASURE_START)
        run.mark(VERTICES - SKIP, gen.MARK_MEASURE_END, VERTICES - 2 * SKIP)
        gen.send_vertices(run, gen.sphere_vertices(run.random, VERTICES))
        run.flush()
        run.drain()
        run.write()
        lines.append("%s %.1f %s" % (file_name, period, name))
    (folder / "cases.txt").write_text("\n".join(lines) + "\n")
    return 0


def check(folder):
    folder = Path(folder)
    offset = float(os.environ.get("OFFSET", "0"))
    cases = folder / "cases.txt"
    if not cases.exists():
        print("PROBE FAIL pair_cases: %s missing" % cases)
        return 1
    failed = 0
    rows = [line.split(" ", 2) for line in cases.read_text().splitlines() if line.strip()]
    for file_name, period, name in rows:
        expected = float(period) + offset
        log = folder / ("%s.log" % file_name)
        if not log.exists():
            print("%-18s no log" % file_name)
            failed += 1
            continue
        text = log.read_text().splitlines()
        bench = [line for line in text if line.startswith("BENCH ")]
        figures = [line.split()[2] for line in text if line.startswith("FIGURE cycles_per_vertex ")]
        if not bench or bench[-1] != "BENCH PASS" or len(figures) != 1:
            print("%-18s bench %s, %d figures" % (file_name, bench[-1] if bench else "without verdict", len(figures)))
            failed += 1
            continue
        measured = 2 * float(figures[0])
        same = math.isclose(measured, expected, abs_tol=0.015)
        print("%-18s %7.2f cycles per pair, model %7.1f  %s  (%s)" % (
            file_name, measured, expected, "same" if same else "MISMATCH", name))
        failed += not same
    if failed:
        print("PROBE FAIL pair_cases: %d of %d cases" % (failed, len(rows)))
        return 1
    print("PROBE PASS pair_cases: %d cases" % len(rows))
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 3 or sys.argv[1] not in ("write", "check"):
        raise SystemExit(__doc__)
    sys.exit(write(sys.argv[2]) if sys.argv[1] == "write" else check(sys.argv[2]))
