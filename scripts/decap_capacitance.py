#!/usr/bin/env python3
"""Supply capacitance of the decap cells from an AC simulation with the kit's models."""

import argparse
import os
import re
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

# model section, supply in V, temperature in C
CORNERS = {
    "typical": ("mos_tt", 1.20, 25),
    "slow": ("mos_ss", 1.08, 125),
    "fast": ("mos_ff", 1.32, -40),
}
FREQUENCIES = {"c_low": 100e3, "c_mid": 1e6, "c_high": 10e6}
MAX_SPREAD = 0.01


def fail(message):
    sys.exit(f"decap_capacitance: {message}")


def cell_area(lef, cell):
    text = lef.read_text()
    match = re.search(rf"^MACRO {re.escape(cell)}\n(.*?)^END {re.escape(cell)}$", text, re.M | re.S)
    if match is None:
        fail(f"{cell}: no MACRO in {lef}")
    size = re.search(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", match.group(1), re.M)
    if size is None:
        fail(f"{cell}: no SIZE in {lef}")
    return float(size.group(1)), float(size.group(2))


def write_deck(path, kit, cell, section, supply, temperature):
    models = kit / "libs.tech/ngspice/models/cornerMOSlv.lib"
    cells = kit / "libs.ref/sg13g2_stdcell/spice/sg13g2_stdcell.spice"
    measures = "\n".join(f"meas ac {name} find cap at={frequency:g}"
                         for name, frequency in FREQUENCIES.items())
    path.write_text(f"""{cell} supply capacitance, {section}, {supply} V, {temperature} C
.lib {models} {section}
.include {cells}
.temp {temperature}
Vsupply vdd 0 dc {supply} ac 1
Xcell vdd 0 {cell}
.control
ac dec 10 100k 10meg
let cap = -imag(i(Vsupply)) / (2 * pi * frequency)
{measures}
.endc
.end
""")


def simulate(folder, deck):
    # ngspice may use OpenMP for the device models, so pin it to one thread.
    env = dict(os.environ, PDK="ihp-sg13g2", OMP_NUM_THREADS="1")
    try:
        run = subprocess.run(["ngspice", "-b", deck.name], cwd=folder, env=env,
                             capture_output=True, text=True, timeout=300)
    except (OSError, subprocess.TimeoutExpired) as error:
        fail(f"{deck}: ngspice did not run: {error}")
    output = run.stdout + run.stderr
    errors = [line for line in output.splitlines() if line.lstrip().lower().startswith("error")]
    if run.returncode != 0 or errors:
        fail(f"{deck}: ngspice exit {run.returncode}\n" + "\n".join(errors or output.splitlines()[-10:]))

    values = {}
    for name in FREQUENCIES:
        match = re.search(rf"^{name}\s*=\s*(\S+)", output, re.M)
        if match is None:
            fail(f"{deck}: no {name} measurement in the ngspice output")
        try:
            values[name] = float(match.group(1))
        except ValueError:
            fail(f"{deck}: {name} = {match.group(1)} is not a number")
        if not values[name] > 0:
            fail(f"{deck}: {name} = {values[name]} F is not a capacitance")
    return values


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cells", nargs="+", default=["sg13g2_decap_4", "sg13g2_decap_8"])
    parser.add_argument("--work", help="folder for the decks (default: a temporary one)")
    args = parser.parse_args()

    for name in ("PDK_ROOT", "FLOW_HOME"):
        if name not in os.environ:
            fail(f"{name} is not set")
    kit = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2"
    lef = Path(os.environ["FLOW_HOME"]) / "platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef"
    spiceinit = kit / "libs.tech/ngspice/.spiceinit"
    for path in (lef, spiceinit):
        if not path.is_file():
            fail(f"{path} is missing")

    with tempfile.TemporaryDirectory(prefix="decap_") as scratch:
        folder = Path(args.work or scratch)
        folder.mkdir(parents=True, exist_ok=True)
        shutil.copy(spiceinit, folder / ".spiceinit")

        print(f"{'cell':<16} {'corner':<8} {'supply V':>8} {'temp C':>6} {'area um2':>8}"
              f" {'C fF':>7} {'fF/um2':>6}")
        for cell in args.cells:
            rows = []
            for corner, (section, supply, temperature) in CORNERS.items():
                deck = folder / f"{cell}_{corner}.sp"
                write_deck(deck, kit, cell, section, supply, temperature)
                values = simulate(folder, deck)

                # flat from 100 kHz to 10 MHz
                capacitance = values["c_mid"]
                spread = max(abs(value / capacitance - 1) for value in values.values())
                if spread > MAX_SPREAD:
                    fail(f"{deck}: capacitance changes by {spread:.1%} from 100 kHz to 10 MHz")
                rows.append((corner, supply, temperature, capacitance * 1e15))

            width, height = cell_area(lef, cell)
            area = width * height
            for corner, supply, temperature, femto in rows:
                print(f"{cell:<16} {corner:<8} {supply:>8.2f} {temperature:>6} {area:>8.3f}"
                      f" {femto:>7.2f} {femto / area:>6.2f}")


if __name__ == "__main__":
    main()
