#!/usr/bin/env python3
"""Checks the spare-cell islands of the final moraine_tnl layout against their plan."""
import argparse
import collections
import os
import re
import sys

from check_floorplan import (BUFFER, PLATFORM, SPARE_NAME, mix_difference, read_def, read_lef, read_mix, read_plan,
                             read_settings, such_as)

# database orientations as the plan writes them, against the DEF's
ORIENTS = {"R0": "N", "R90": "W", "R180": "S", "R270": "E", "MY": "FN", "MYR90": "FE", "MX": "FS", "MXR90": "FW"}


class Check:
    def __init__(self, def_file, plan_file, settings):
        self.failures = 0
        self.macros = {}
        read_lef(os.path.join(PLATFORM, "lef", "sg13g2_stdcell.lef"), self.macros)
        self.plan = read_plan(plan_file)
        self.mix = read_mix(settings)
        self.fanout = int(settings["SPARE_TIE_FANOUT"])
        self.tie_cell = settings["SPARE_TIE"]
        self.design = read_def(def_file)
        self.components = self.design["components"]
        self.nets = self.design["nets"]
        self.pin_net = {pin: net for net, pins in self.nets.items() for pin in pins}
        self.found = {name for name in self.components if SPARE_NAME.fullmatch(name)}
        self.spares = {name for name in self.found if self.plan.get(name, {}).get("role") == "spare"}
        self.ties = {name for name in self.found if self.plan.get(name, {}).get("role") == "tie"}

    def item(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'}  {name}: {detail}")
        if not ok:
            self.failures += 1

    def signal_pins(self, master, direction):
        """Signal pins of a cell, inputs or the rest."""
        lef = self.macros[master]
        pins = [pin for pin in lef["pins"] if lef.get("use", {}).get(pin) not in ("POWER", "GROUND")]
        return [pin for pin in pins if (lef.get("direction", {}).get(pin) == "INPUT") == (direction == "input")]

    def is_driver(self, component, pin):
        if component == "PIN":
            return True
        master = self.components[component][0]
        return master not in self.macros or pin not in self.signal_pins(master, "input")

    def placement(self):
        spare_count = sum(entry["role"] == "spare" for entry in self.plan.values())
        self.item("spares present", spare_count > 0 and len(self.spares) > 0,
                  f"{spare_count} spares and {len(self.plan) - spare_count} ties planned, "
                  f"{len(self.spares)} and {len(self.ties)} in the layout")
        wrong = []
        for name, entry in sorted(self.plan.items()):
            if name not in self.components:
                wrong.append(f"{name} missing")
                continue
            master, location = self.components[name]
            status = self.design["status"][name]
            planned = (round(entry["x_um"], 3), round(entry["y_um"], 3), ORIENTS.get(entry["orient"]))
            placed = location and (round(location[0], 3), round(location[1], 3), location[2])
            if master != entry["cell"]:
                wrong.append(f"{name} is {master}, planned {entry['cell']}")
            elif placed != planned:
                wrong.append(f"{name} at {placed}, planned {planned}")
            elif status != "FIXED":
                wrong.append(f"{name} {status}")
        wrong += [f"{name} not in the plan" for name in sorted(self.found - set(self.plan))]
        self.item("spare placement", not wrong,
                  f"{len(self.plan)} planned cells, {len(wrong)} missing, unplanned or changed "
                  f"(cell, place, orientation, FIXED)" + such_as(wrong))

    def islands(self):
        spares = collections.defaultdict(collections.Counter)
        ties = collections.Counter()
        for name in self.spares:
            spares[self.plan[name]["island"]][self.components[name][0]] += 1
        for name in self.ties:
            ties[self.plan[name]["island"]] += 1
        planned = {entry["island"] for entry in self.plan.values()}
        inputs = sum(count * len(self.signal_pins(cell, "input")) for cell, count in self.mix.items())
        tie_count = -(-inputs // self.fanout)
        wrong = []
        for island in sorted(planned):
            difference = mix_difference(spares[island], self.mix)
            if difference or ties[island] != tie_count:
                wrong.append(f"island {island:02d} ({ties[island]} ties{', ' + difference if difference else ''})")
        self.item("islands", planned == set(range(len(planned))) and planned and not wrong,
                  f"{len(planned)} islands of {sum(self.mix.values())} spares and {tie_count} ties each, "
                  f"{len(wrong)} off the mix" + such_as(wrong))

    def tie_off(self):
        wrong = []
        tie_nets = set()
        for name in sorted(self.spares):
            island = self.plan[name]["island"]
            for pin in self.signal_pins(self.components[name][0], "input"):
                net = self.pin_net.get((name, pin))
                drivers = [connection for connection in self.nets.get(net, []) if self.is_driver(*connection)]
                tie = drivers[0][0] if len(drivers) == 1 else None
                if tie not in self.ties or drivers[0][1] != "L_LO" or self.components[tie][0] != self.tie_cell \
                        or self.plan[tie]["island"] != island:
                    sources = ", ".join(f"{component}/{output}" for component, output in drivers) or "nothing"
                    wrong.append(f"{name}/{pin} on {net or 'no net'} driven by {sources}")
                else:
                    tie_nets.add(net)
        for name in sorted(self.ties):
            net = self.pin_net.get((name, "L_LO"))
            loads = [pin for pin in self.nets.get(net, []) if pin != (name, "L_LO")]
            other = [f"{component}/{pin}" for component, pin in loads if component not in self.spares
                     or pin not in self.signal_pins(self.components[component][0], "input")]
            if not loads or other or len(loads) > self.fanout:
                wrong.append(f"{name} drives {len(loads)} loads on {net or 'no net'}"
                             + (f", {other[0]} no spare input" if other else ""))
        self.inputs_tied = tie_nets and not wrong
        self.item("spare inputs", self.inputs_tied,
                  f"{len(tie_nets)} tie nets, each from a {self.tie_cell} L_LO of the island to at most "
                  f"{self.fanout} spare inputs, {len(wrong)} wrong" + such_as(wrong))

    def open_outputs(self):
        outputs = [(name, pin) for name in sorted(self.spares)
                   for pin in self.signal_pins(self.components[name][0], "output")]
        used = [f"{name}/{pin} drives {self.pin_net[(name, pin)]}" for name, pin in outputs
                if len(self.nets.get(self.pin_net.get((name, pin)), [])) > 1]
        self.outputs_open = outputs and not used
        self.item("spare outputs", self.outputs_open,
                  f"{len(used)} of {len(outputs)} connected" + such_as(used))

    def off_chains(self):
        front = [net for net, pins in self.nets.items()
                 if any(component == "PIN" and re.fullmatch(r"scan_(in|out)\[\d+\]", pin) for component, pin in pins)]
        ports = len(front)
        seen = set()
        while front:
            net = front.pop()
            if net in seen:
                continue
            seen.add(net)
            for component, pin in self.nets[net]:
                if component != "PIN" and component not in self.found and BUFFER.match(self.components[component][0]):
                    front += [self.pin_net[(component, side)] for side in ("A", "X", "Y") if (component, side) in self.pin_net]
        reached = sorted({component for net in seen for component, pin in self.nets[net] if component in self.found})
        tied = self.inputs_tied and self.outputs_open
        self.item("spares off the scan chains", ports > 0 and not reached and tied,
                  f"{'none' if tied else 'some may be'} on a chain by the spare inputs and outputs above, "
                  f"{len(reached)} on the {len(seen)} nets from the {ports} scan ports through buffers"
                  + such_as(reached))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", nargs="?", default="build/flow/moraine_tnl.final.def")
    parser.add_argument("--plan", default="build/flow/moraine_tnl.spares.csv")
    parser.add_argument("--config", default="flow/config.mk")
    args = parser.parse_args()
    check = Check(args.def_file, args.plan, read_settings(args.config))
    check.placement()
    check.islands()
    check.tie_off()
    check.open_outputs()
    check.off_chains()
    print(f"{check.failures} failed")
    return 1 if check.failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, KeyError, ValueError, AttributeError, IndexError, TypeError) as error:
        print(f"FAIL  the check could not run: {type(error).__name__}: {error}")
        sys.exit(1)
