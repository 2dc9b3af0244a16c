#!/usr/bin/env python3
"""Checks the spare-cell islands of the final moraine_tnl layout against their plan."""
import argparse
import collections
import os
import re
import sys

from check_floorplan import (BUFFER, PLATFORM, SPARE_NAME, mix_difference, read_def, read_lef, read_mix, read_plan,
                             read_rows, read_settings, such_as, unescape)

# database orientations as the plan writes them, against the DEF's
ORIENTS = {"R0": "N", "R90": "W", "R180": "S", "R270": "E", "MY": "FN", "MYR90": "FE", "MX": "FS", "MXR90": "FW"}
USED_HEADER = ["instance", "cell", "island", "pins"]


def read_used(path):
    """Spares that a metal change connects, each with its pins and their nets as the DEF names them."""
    used = {}
    for number, row in read_rows(path, USED_HEADER):
        words = row[3].split() if len(row) == len(USED_HEADER) else []
        pins = dict(word.partition("=")[::2] for word in words)
        if not pins or len(pins) != len(words) or not all(pin and net for pin, net in pins.items()) \
                or row[0] in used or not row[2].isdigit():
            raise ValueError(f"{path} line {number} cannot be read: {','.join(row)}")
        used[row[0]] = {"cell": row[1], "island": int(row[2]), "pins": pins}
    if not used:
        raise ValueError(f"{path} lists no spare")
    return used


class Check:
    def __init__(self, def_file, plan_file, settings, used_file=None):
        self.failures = 0
        self.used = read_used(used_file) if used_file else {}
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
        self.unused = self.spares - set(self.used)
        self.held = 0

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

    def tie_driver(self, net):
        """The tie cell whose L_LO drives a net, None if it is no tie net."""
        drivers = [connection for connection in self.nets.get(net, []) if self.is_driver(*connection)]
        if len(drivers) == 1 and drivers[0][0] in self.ties and drivers[0][1] == "L_LO":
            return drivers[0][0]
        return None

    def used_spares(self):
        wrong = []
        for name, entry in sorted(self.used.items()):
            planned = self.plan.get(name, {})
            if planned.get("role") != "spare" or name not in self.components:
                wrong.append(f"{name} is no spare of the plan and layout")
                continue
            if (entry["cell"], entry["island"]) != (planned["cell"], planned["island"]):
                wrong.append(f"{name} listed as {entry['cell']} of island {entry['island']:02d}, "
                             f"planned as {planned['cell']} of island {planned['island']:02d}")
                continue
            inputs = self.signal_pins(entry["cell"], "input")
            outputs = self.signal_pins(entry["cell"], "output")
            problems = [f"{name}/{pin} is no signal pin of {entry['cell']}"
                        for pin in entry["pins"] if pin not in inputs + outputs]

            # An input that the list leaves out would float or keep a tie the change meant to free.
            problems += [f"{name}/{pin} not listed" for pin in inputs if pin not in entry["pins"]]
            for pin, listed in entry["pins"].items():
                net = self.pin_net.get((name, pin))
                if pin in inputs + outputs and net != unescape(listed):
                    problems.append(f"{name}/{pin} on {net or 'no net'}, listed on {listed}")
                tie = self.tie_driver(net) if pin in inputs else None
                if tie and self.plan[tie]["island"] != entry["island"]:
                    problems.append(f"{name}/{pin} on {net} of island {self.plan[tie]['island']:02d}")
            problems += [f"{name}/{pin} on {self.pin_net[(name, pin)]}, not listed" for pin in outputs
                         if pin not in entry["pins"] and len(self.nets.get(self.pin_net.get((name, pin)), [])) > 1]
            wrong += problems
            self.held += not problems
        self.item("used spares", self.held == len(self.used),
                  f"{self.held} of {len(self.used)} listed spares on exactly their listed nets, every input listed "
                  f"and no other signal pin connected, {len(wrong)} wrong" + such_as(wrong))

    def tie_off(self):
        wrong = []
        tie_nets = set()
        for name in sorted(self.unused):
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

        # tie cells, whose nets may have lost loads to the used spares
        listed = {(name, pin) for name, entry in self.used.items() for pin in entry["pins"]}
        changed = {entry["island"] for entry in self.used.values()}
        freed = 0
        for name in sorted(self.ties):
            net = self.pin_net.get((name, "L_LO"))
            loads = [pin for pin in self.nets.get(net, []) if pin != (name, "L_LO")]
            other = [f"{component}/{pin}" for component, pin in loads if (component, pin) not in listed
                     and (component not in self.unused
                          or pin not in self.signal_pins(self.components[component][0], "input"))]
            if self.used and loads and not other:
                tie_nets.add(net)
            if not loads and self.plan[name]["island"] in changed:
                freed += 1
            elif not loads or other or len(loads) > self.fanout:
                wrong.append(f"{name} drives {len(loads)} loads on {net or 'no net'}"
                             + (f", {other[0]} no {'listed or unused ' if self.used else ''}spare input"
                                if other else ""))
        self.inputs_tied = tie_nets and not wrong
        if self.used:
            self.item("spare inputs", self.inputs_tied,
                      f"{len(self.unused)} unused spares, {len(tie_nets)} tie nets, each from a {self.tie_cell} "
                      f"L_LO of the island to at most {self.fanout} inputs of its unused spares and the listed "
                      f"tied pins, {freed} tie outputs left open by the change, {len(wrong)} wrong" + such_as(wrong))
        else:
            self.item("spare inputs", self.inputs_tied,
                      f"{len(tie_nets)} tie nets, each from a {self.tie_cell} L_LO of the island to at most "
                      f"{self.fanout} spare inputs, {len(wrong)} wrong" + such_as(wrong))

    def open_outputs(self):
        outputs = [(name, pin) for name in sorted(self.unused)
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
        tied = self.inputs_tied and self.outputs_open and self.held == len(self.used)
        self.item("spares off the scan chains", ports > 0 and not reached and tied,
                  f"{'none' if tied else 'some may be'} on a chain by the spare "
                  f"{'connections' if self.used else 'inputs and outputs'} above, "
                  f"{len(reached)} on the {len(seen)} nets from the {ports} scan ports through buffers"
                  + such_as(reached))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", nargs="?", default="build/flow/moraine_tnl.final.def")
    parser.add_argument("--plan", default="build/flow/moraine_tnl.spares.csv")
    parser.add_argument("--config", default="flow/config.mk")
    parser.add_argument("--used", help="used spares of a metal change (instance,cell,island,pins)")
    args = parser.parse_args()
    check = Check(args.def_file, args.plan, read_settings(args.config), args.used)
    check.placement()
    check.islands()
    if args.used:
        check.used_spares()
    check.tie_off()
    check.open_outputs()
    check.off_chains()
    print(f"{check.failures} failed" + (f", {check.held} used spares held to the list" if args.used else ""))
    return 1 if check.failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, KeyError, ValueError, AttributeError, IndexError, TypeError) as error:
        print(f"FAIL  the check could not run: {type(error).__name__}: {error}")
        sys.exit(1)
