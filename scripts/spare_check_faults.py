#!/usr/bin/env python3
"""Plants one fault at a time in copies of a spare layout (DEF) and requires the spare check to fail each."""

import argparse
import math
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import spare_check

PLACEMENT = re.compile(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)")
FAILED_ITEM = re.compile(r"^FAIL (\d+) ")
VERDICT = re.compile(r"^spare check: (PASS|FAIL)(?: \(items ([\d, ]*)\))?")
LOGIC_GATE = re.compile(r"^(NAND|NOR|AND|OR|XOR|XNOR|AOI|OAI|AO|OA)\d")
GROUP_SHIFT = 30.0
CELL_DRAG = 12.0


class Unplantable(Exception):
    pass


# line index of the DEF

class Source:
    def __init__(self, path):
        with open(path, encoding="utf-8", errors="replace") as handle:
            self.lines = handle.readlines()
        self.components = {}
        self.nets = {}
        self.counts = {}
        self.end_nets = None
        self.die = None
        section = None
        start = None
        for index, line in enumerate(self.lines):
            stripped = line.strip()
            words = stripped.split()
            if not words:
                continue
            if section is None:
                if words[0] in ("COMPONENTS", "NETS"):
                    section = words[0]
                    self.counts[section] = index
                elif words[0] in ("PINS", "SPECIALNETS"):
                    section = words[0]
                elif words[0] == "DIEAREA":
                    numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    self.die = tuple(numbers[:4])
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                if section == "NETS":
                    self.end_nets = index
                section = None
                continue
            if section not in ("COMPONENTS", "NETS"):
                continue
            if words[0] == "-":
                start = (words[1], index)
            if start and stripped.endswith(";"):
                table = self.components if section == "COMPONENTS" else self.nets
                table[start[0]] = (start[1], index)
                start = None
        if self.end_nets is None or not self.components or not self.nets or self.die is None:
            raise Unplantable(f"{path}: no die, components or nets")


class Edit:
    def __init__(self, source):
        self.source = source
        self.lines = list(source.lines)
        self.new_nets = []
        self.removed_components = 0
        self.removed_nets = 0

    def net_range(self, net):
        if net not in self.source.nets:
            raise Unplantable(f"no net {net}")
        first, last = self.source.nets[net]
        return range(first, last + 1)

    def remove_pin(self, net, instance, pin):
        connection = f"( {instance} {pin} )"
        hits = [index for index in self.net_range(net) if connection in self.lines[index]]
        if len(hits) != 1 or self.lines[hits[0]].count(connection) != 1:
            raise Unplantable(f"{connection} found {len(hits)} times on net {net}")
        line = self.lines[hits[0]]
        self.lines[hits[0]] = line.replace(" " + connection, "", 1) if " " + connection in line \
            else line.replace(connection + " ", "", 1)

    def add_pin(self, net, instance, pin):
        # appended after the last connection so that the net keeps its driver first
        for index in self.net_range(net):
            line = self.lines[index]
            cuts = [found for found in (line.find(" +"), line.find(" ;")) if found >= 0]
            if cuts:
                cut = min(cuts)
                self.lines[index] = f"{line[:cut]} ( {instance} {pin} ){line[cut:]}"
                return
        raise Unplantable(f"net {net} has no end of its connections")

    def move_pin(self, instance, pin, old_net, new_net):
        self.remove_pin(old_net, instance, pin)
        self.add_pin(new_net, instance, pin)

    def add_net(self, name, connections):
        pins = " ".join(f"( {instance} {pin} )" for instance, pin in connections)
        self.new_nets.append(f"    - {name} {pins} + USE SIGNAL ;\n")

    def remove_net(self, net):
        for index in self.net_range(net):
            self.lines[index] = None
        self.removed_nets += 1

    def component_range(self, name):
        if name not in self.source.components:
            raise Unplantable(f"no component {name}")
        first, last = self.source.components[name]
        return range(first, last + 1)

    def remove_component(self, name):
        for index in self.component_range(name):
            self.lines[index] = None
        self.removed_components += 1

    def place(self, name, x, y):
        for index in self.component_range(name):
            line = self.lines[index]
            match = PLACEMENT.search(line)
            if match:
                placed = f"+ {match.group(1)} ( {int(round(x))} {int(round(y))} ) {match.group(4)}"
                self.lines[index] = line[:match.start()] + placed + line[match.end():]
                return
        raise Unplantable(f"component {name} is not placed")

    def unplace(self, name):
        for index in self.component_range(name):
            line = self.lines[index]
            match = PLACEMENT.search(line)
            if match:
                self.lines[index] = line[:match.start()] + "+ UNPLACED" + line[match.end():]
                return
        raise Unplantable(f"component {name} is not placed")

    def write(self, path):
        lines = list(self.lines)
        lines[self.source.end_nets:self.source.end_nets] = self.new_nets
        for section, change in (("COMPONENTS", -self.removed_components),
                                ("NETS", len(self.new_nets) - self.removed_nets)):
            index = self.source.counts[section]
            count = int(lines[index].split()[1]) + change
            lines[index] = f"{section} {count} ;\n"
        with open(path, "w", encoding="utf-8") as handle:
            handle.writelines(line for line in lines if line is not None)


# design queries

class Design:
    def __init__(self, layout, macros, plan, used=None):
        self.layout = layout
        self.macros = macros
        self.plan = plan
        self.used = used
        self.netlist = spare_check.Netlist(layout, macros)
        self.spares, _ = spare_check.spare_instances(layout, plan)
        self.centres = spare_check.group_centres(layout, macros, self.spares)
        self.groups = sorted(self.centres)
        if not self.groups:
            raise Unplantable("no placed spare groups")

    def members(self, group):
        return sorted(name for name, (number, _, _) in self.spares.items() if number == group)

    def free(self, name):
        return not self.used or name not in self.used.used

    # the faults of the free spares leave the used ones alone
    def gates(self, group):
        return [name for name in self.members(group) if self.free(name)
                and not self.netlist.base(name).startswith("TIE") and not self.netlist.is_scan_flop(name)]

    def flops(self, group):
        return [name for name in self.members(group) if self.free(name) and self.netlist.is_scan_flop(name)]

    def used_flops(self):
        return sorted(name for name in self.spares if not self.free(name) and self.netlist.is_scan_flop(name))

    def group(self, turn, need_flop=False):
        for offset in range(len(self.groups)):
            group = self.groups[(turn + offset) % len(self.groups)]
            if not need_flop or self.flops(group):
                return group
        raise Unplantable("no group with a spare flop")

    def centre(self, name):
        return spare_check.cell_centre(self.layout, self.macros, name)

    def size(self, name):
        macro = self.macros.get(self.layout.components[name][0])
        return (macro.width, macro.height) if macro else (0.0, 0.0)

    def logic_net(self, point, avoid=()):
        """Net nearest a point that a logic gate drives and another logic gate's input reads."""
        best = None
        for net, connections in self.layout.nets.items():
            if net in avoid or net.startswith("spare_"):
                continue
            driver = self.netlist.driver(net)
            if driver is None or driver[0] == "PIN" or driver[0] in self.spares:
                continue
            if not LOGIC_GATE.match(self.netlist.base(driver[0])):
                continue
            loads = [(instance, pin) for instance, pin in self.netlist.loads(net)
                     if instance != "PIN" and instance not in self.spares
                     and LOGIC_GATE.match(self.netlist.base(instance))]
            centre = self.centre(driver[0])
            if not loads or centre is None:
                continue
            distance = math.dist(centre, point)
            if best is None or distance < best[0]:
                best = (distance, net, loads[0])
        if best is None:
            raise Unplantable("no logic net")
        return best[1], best[2]

    def inside_die(self, source, name, dx, dy):
        _, _, x, y, _ = self.layout.components[name]
        width, height = self.size(name)
        units = self.layout.units
        x0, y0 = x + dx * units, y + dy * units
        return (source.die[0] <= x0 and x0 + width * units <= source.die[2]
                and source.die[1] <= y0 and y0 + height * units <= source.die[3])


# faults

def bypass_flop(edit, design, flop):
    """Joins the flop's scan input net to its output's loads, leaving the flop off the chain."""
    si_net = design.netlist.net_of(flop, "SI")
    qn_net = design.netlist.net_of(flop, "QN")
    if si_net is None or qn_net is None:
        raise Unplantable(f"{flop} has no scan input or output net")
    for instance, pin in design.layout.nets[qn_net]:
        if (instance, pin) != (flop, "QN"):
            edit.move_pin(instance, pin, qn_net, si_net)
    edit.remove_pin(si_net, flop, "SI")
    return si_net, qn_net


def fault_gate_removed(edit, design, turn):
    group = design.group(turn)
    gate = max(design.gates(group), key=lambda name: (design.spares[name][2], name))
    for pin in sorted(design.macros[design.layout.components[gate][0]].pins):
        net = design.netlist.net_of(gate, pin)
        if net:
            edit.remove_pin(net, gate, pin)
    edit.remove_component(gate)
    return f"{gate} removed"


def fault_input_untied(edit, design, turn):
    group = design.group(turn)
    gate = design.gates(group)[0]
    pin = design.macros[design.layout.components[gate][0]].inputs[-1]
    net = design.netlist.net_of(gate, pin)
    if net not in (f"spare_g{group:02d}_lo", f"spare_g{group:02d}_hi"):
        raise Unplantable(f"{gate} {pin} is not on a tie net")
    edit.remove_pin(net, gate, pin)
    return f"{gate} {pin} taken off {net}"


def fault_output_connected(edit, design, turn):
    group = design.group(turn)
    gate = design.gates(group)[0]
    pin = design.macros[design.layout.components[gate][0]].outputs[0]
    if design.netlist.net_of(gate, pin):
        raise Unplantable(f"{gate} {pin} is not open")
    net, _ = design.logic_net(design.centres[group])
    edit.add_pin(net, gate, pin)
    return f"{gate} {pin} on logic net {spare_check.unescape(net)}"


def fault_output_load(edit, design, turn):
    group = design.group(turn, need_flop=True)
    flop = design.flops(group)[0]
    qn_net = design.netlist.net_of(flop, "QN")
    net, (instance, pin) = design.logic_net(design.centres[group])
    edit.move_pin(instance, pin, net, qn_net)
    return f"{spare_check.unescape(instance)} {pin} added to {flop} QN"


def fault_clock_moved(edit, design, turn):
    group = design.group(turn, need_flop=True)
    flop = design.flops(group)[0]
    clock_net = design.netlist.net_of(flop, "CLK")
    net, _ = design.logic_net(design.centres[group])
    edit.move_pin(flop, "CLK", clock_net, net)
    return f"{flop} CLK moved to logic net {spare_check.unescape(net)}"


def fault_off_chain(edit, design, turn):
    group = design.group(turn, need_flop=True)
    flop = design.flops(group)[0]
    si_net, _ = bypass_flop(edit, design, flop)
    edit.add_net(f"{flop}_si_open", [(flop, "SI")])
    return f"{flop} taken off its chain at {spare_check.unescape(si_net)}"


def fault_group_moved(edit, design, source, turn):
    group = design.group(turn)
    members = [name for name in design.members(group) if design.centre(name)]
    for dx, dy in ((0, GROUP_SHIFT), (0, -GROUP_SHIFT), (GROUP_SHIFT, 0), (-GROUP_SHIFT, 0)):
        if all(design.inside_die(source, name, dx, dy) for name in members):
            break
    else:
        raise Unplantable(f"group {group:02d} cannot move {GROUP_SHIFT} um inside the die")
    units = design.layout.units
    for name in members:
        _, _, x, y, _ = design.layout.components[name]
        edit.place(name, x + dx * units, y + dy * units)
    return f"group {group:02d} moved by ({dx:+.0f}, {dy:+.0f}) um"


def fault_cell_dragged(edit, design, source, turn):
    group = design.group(turn)
    centre = design.centres[group]
    cell = design.gates(group)[0]
    cx, cy = design.centre(cell)
    length = math.dist((cx, cy), centre)
    away = ((cx - centre[0]) / length, (cy - centre[1]) / length) if length > 0.1 else (1.0, 0.0)
    for ux, uy in (away, (1, 0), (-1, 0), (0, 1), (0, -1)):
        dx, dy = ux * CELL_DRAG, uy * CELL_DRAG
        if design.inside_die(source, cell, dx, dy):
            break
    else:
        raise Unplantable(f"{cell} cannot move {CELL_DRAG} um inside the die")
    _, _, x, y, _ = design.layout.components[cell]
    units = design.layout.units
    edit.place(cell, x + dx * units, y + dy * units)
    return f"{cell} dragged by ({dx:+.2f}, {dy:+.2f}) um"


def fault_reach_flop_removed(edit, design):
    prefix, radius, domains = design.plan.reach
    corners = []
    for name, (_, _, x, y, _) in design.layout.components.items():
        if x is not None and spare_check.unescape(name).startswith(prefix):
            width, height = design.size(name)
            corners.append((x / design.layout.units, y / design.layout.units, width, height))
    if not corners:
        raise Unplantable(f"no cells named {prefix}*")
    box = (min(c[0] for c in corners), min(c[1] for c in corners),
           max(c[0] + c[2] for c in corners), max(c[1] + c[3] for c in corners))

    # the domain that the fewest spare flops carry is the one that only the groups near the block hold
    domain_of = {}
    for name in design.spares:
        if design.netlist.is_scan_flop(name):
            kind = design.spares[name][1]
            domain_of[name] = next((domain for _, _, domain in design.plan.kinds[kind] if domain), None)
    held = [domain for domain in domains if domain in domain_of.values()]
    if not held:
        raise Unplantable(f"no spare flop of {', '.join(domains)}")
    domain = min(held, key=lambda name: (list(domain_of.values()).count(name), name))

    candidates = []
    for group, (x, y) in design.centres.items():
        gap = math.hypot(max(box[0] - x, 0, x - box[2]), max(box[1] - y, 0, y - box[3]))
        flops = [name for name in design.flops(group) if domain_of.get(name) == domain]
        if gap <= radius and flops:
            candidates.append((gap, group, flops[0]))
    if not candidates:
        raise Unplantable(f"no group within {radius} um of {prefix} holds a {domain} flop")
    _, group, flop = min(candidates)

    _, qn_net = bypass_flop(edit, design, flop)
    edit.remove_pin(qn_net, flop, "QN")
    edit.remove_net(qn_net)
    for pin in ("CLK", "SE", "D"):
        net = design.netlist.net_of(flop, pin)
        if net:
            edit.remove_pin(net, flop, pin)
    edit.remove_component(flop)
    return f"{flop} ({domain}) removed from group {group:02d} near {prefix}"


def fault_connection_missing(edit, design):
    """A listed pin of a used spare left off its net."""
    listed = sorted((instance, pin, net) for (instance, pin), net in design.used.listed.items()
                    if instance in design.spares and design.netlist.net_of(instance, pin) == net)
    if not listed:
        raise Unplantable("no listed pin of a used spare on its net")
    instance, pin, net = listed[0]
    edit.remove_pin(net, instance, pin)
    return f"{spare_check.unescape(instance)} {pin} taken off listed net {spare_check.unescape(net)}"


def fault_used_off_chain(edit, design):
    flops = design.used_flops()
    if not flops:
        raise Unplantable("no used spare flop")
    flop = flops[0]
    si_net = design.netlist.net_of(flop, "SI")
    qn_net = design.netlist.net_of(flop, "QN")
    if si_net is None or qn_net is None:
        raise Unplantable(f"{flop} has no scan input or output net")
    # the listed loads stay on the output, so that only the chain breaks
    for instance, pin in design.layout.nets[qn_net]:
        if (instance, pin) != (flop, "QN") and design.used.listed.get((instance, pin)) != qn_net:
            edit.move_pin(instance, pin, qn_net, si_net)
    edit.remove_pin(si_net, flop, "SI")
    edit.add_net(f"{flop}_si_open", [(flop, "SI")])
    return f"used {flop} taken off its chain at {spare_check.unescape(si_net)}"


def fault_new_net_load(edit, design):
    new = sorted(net for net, kind in design.used.nets.items() if kind == "new" and net in design.layout.nets)
    if not new:
        raise Unplantable("no new net in the layout")
    anchor = next((instance for instance, _ in design.layout.nets[new[0]] if instance in design.spares), None)
    point = design.centre(anchor) if anchor else design.centres[design.groups[0]]
    net, (instance, pin) = design.logic_net(point, avoid=set(new))
    edit.move_pin(instance, pin, net, new[0])
    return f"{spare_check.unescape(instance)} {pin} moved onto new net {spare_check.unescape(new[0])}, not listed"


def fault_unplaced(edit, design, turn):
    group = design.group(turn)
    cell = design.gates(group)[-1]
    edit.unplace(cell)
    return f"{cell} unplaced"


def faults(design, source):
    # each fault takes its own group so that one group's layout does not decide them all
    table = [
        (1, "gate_removed", lambda edit: fault_gate_removed(edit, design, 0)),
        (2, "input_untied", lambda edit: fault_input_untied(edit, design, 1)),
        (3, "output_connected", lambda edit: fault_output_connected(edit, design, 2)),
        (4, "output_load", lambda edit: fault_output_load(edit, design, 3)),
        (5, "clock_moved", lambda edit: fault_clock_moved(edit, design, 4)),
        (6, "off_chain", lambda edit: fault_off_chain(edit, design, 5)),
        (7, "group_moved", lambda edit: fault_group_moved(edit, design, source, 6)),
        (7, "cell_dragged", lambda edit: fault_cell_dragged(edit, design, source, 7)),
    ]
    if design.plan.reach:
        table.append((8, "reach_flop_removed", lambda edit: fault_reach_flop_removed(edit, design)))
    table.append((9, "unplaced", lambda edit: fault_unplaced(edit, design, 8)))
    if design.used:
        table += [
            (10, "connection_missing", lambda edit: fault_connection_missing(edit, design)),
            (10, "new_net_load", lambda edit: fault_new_net_load(edit, design)),
            (6, "used_off_chain", lambda edit: fault_used_off_chain(edit, design)),
        ]
    return table


# check runs

def run_check(command, def_path, log_path):
    result = subprocess.run(command + ["--def", def_path], capture_output=True, text=True)
    with open(log_path, "w", encoding="utf-8") as handle:
        handle.write(result.stdout)
        handle.write(result.stderr)
    failed = set()
    verdict = None
    for line in result.stdout.splitlines():
        match = FAILED_ITEM.match(line)
        if match:
            failed.add(int(match.group(1)))
        match = VERDICT.match(line)
        if match:
            listed = {int(item) for item in (match.group(2) or "").replace(",", " ").split()}
            verdict = (match.group(1), listed)
    return result.returncode, failed, verdict


def judge(item, returncode, failed, verdict):
    """Empty text when the check failed the item as it must, else the reason."""
    if verdict is None:
        return f"no verdict line, exit {returncode}"
    if returncode != 1 or verdict[0] != "FAIL":
        return f"check exit {returncode}, verdict {verdict[0]}"
    if verdict[1] != failed:
        return f"verdict items {sorted(verdict[1])} differ from FAIL lines {sorted(failed)}"
    if item not in failed:
        return f"item {item} passed, failed items {sorted(failed) or 'none'}"
    return ""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--chains")
    parser.add_argument("--out", required=True, help="folder for the faulty copies and the check logs")
    parser.add_argument("--check", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "spare_check.py"))
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--keep", action="store_true", help="keep the copies of caught faults as well")
    parser.add_argument("--used", metavar="CONNECTIONS", nargs="+",
                        help="connection lists of metal-only changes on the layout, in order: their spares are checked as used")
    args = parser.parse_args()

    command = [sys.executable, args.check, "--plan", args.plan, "--lef", *args.lef]
    if args.chains:
        command += ["--chains", args.chains]
    unlisted = list(command)
    if args.used:
        command += ["--used", *args.used]
    try:
        if not os.path.isfile(args.check):
            raise Unplantable(f"no check {args.check}")
        os.makedirs(args.out, exist_ok=True)

        returncode, failed, verdict = run_check(command, args.def_path, os.path.join(args.out, "unmodified.log"))
        if returncode != 0 or verdict is None or verdict[0] != "PASS" or failed:
            print(f"FAIL unmodified {args.def_path}: check exit {returncode}, failed items {sorted(failed) or 'none'} "
                  f"(see {args.out}/unmodified.log)")
            print("spare check faults: cannot judge faults on a layout that does not pass")
            return 2
        print(f"PASS unmodified {args.def_path}")

        # the used spares, no longer listed, must read as free spares that are wired
        if args.used:
            returncode, failed, verdict = run_check(unlisted, args.def_path, os.path.join(args.out, "unlisted.log"))
            if returncode != 1 or verdict is None or verdict[0] != "FAIL":
                print(f"FAIL unlisted {args.def_path}: check without the connection list exit {returncode}, "
                      f"failed items {sorted(failed) or 'none'} (see {args.out}/unlisted.log)")
                return 1
            print(f"PASS unlisted: without the connection list the check fails items {', '.join(map(str, sorted(failed)))}")

        plan = spare_check.read_plan(args.plan)
        macros, _ = spare_check.read_lefs(args.lef)
        layout = spare_check.read_def(args.def_path)
        source = Source(args.def_path)
        used = None
        if args.used:
            used = spare_check.read_connections(args.used)
            spare_check.resolve_connections(used, layout)
        design = Design(layout, macros, plan, used)

        planted = []
        for item, name, plant in faults(design, source):
            edit = Edit(source)
            text = plant(edit)
            path = os.path.join(args.out, f"fault{item}_{name}.def")
            edit.write(path)
            planted.append((item, name, text, path))
    except (Unplantable, spare_check.Unreadable, OSError, ValueError, KeyError, IndexError) as error:
        print(f"FAIL spare check faults cannot run: {error}")
        return 2

    def check(entry):
        item, name, _, path = entry
        return run_check(command, path, os.path.join(args.out, f"fault{item}_{name}.log"))

    with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        results = list(pool.map(check, planted))

    missed = 0
    for (item, name, text, path), (returncode, failed, verdict) in zip(planted, results):
        reason = judge(item, returncode, failed, verdict)
        if reason:
            missed += 1
            print(f"FAIL {item} {name}: {text}: {reason} (see {path})")
        else:
            print(f"PASS {item} {name}: {text}: failed items {', '.join(map(str, sorted(failed)))}")
            if not args.keep:
                os.remove(path)
    if missed:
        print(f"spare check faults: FAIL ({missed} of {len(planted)} faults not caught)")
        return 1
    print(f"spare check faults: PASS ({len(planted)} faults caught)")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"FAIL spare check faults stopped: {type(error).__name__}: {error}")
        sys.exit(2)
