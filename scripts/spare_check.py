#!/usr/bin/env python3
"""Checks the spare groups of a placed or routed layout (DEF) against the level's spare plan."""

import argparse
import math
import os
import re
import sys
from bisect import bisect_right
from collections import Counter, defaultdict

PASS_THROUGH = re.compile(r"^(BUF|INV|HB\d|CKINV)")
INVERTING = re.compile(r"^(INV|CKINV)")
CLOCK_CELL = re.compile(r"^(BUF|INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
SCAN_FLOP = re.compile(r"^SDF")
NOT_LOGIC = re.compile(r"^(TAPCELL|FILLER|DECAP|TIEHI|TIELO)")
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
LEGAL_STATUS = {"PLACED", "FIRM", "FIXED"}
TIE_LOAD_LIMIT = 16
DETAIL_LINES = 6


class Unreadable(Exception):
    pass


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def base_name(master):
    return FLAVOUR.sub("", master)


# cell views

class Macro:
    def __init__(self, name):
        self.name = name
        self.width = 0.0
        self.height = 0.0
        self.inputs = []
        self.outputs = []
        self.pins = set()


def read_lefs(paths):
    macros, sites = {}, {}
    for path in paths:
        if not os.path.isfile(path):
            raise Unreadable(f"no LEF {path}")
        macro = pin = site = None
        pin_direction = pin_use = None
        with open(path, encoding="utf-8", errors="replace") as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                key = words[0]
                if key == "MACRO":
                    macro = Macro(words[1])
                    macros[macro.name] = macro
                elif key == "SITE" and macro is None:
                    site = words[1]
                elif key == "SIZE" and macro is None and site and len(words) >= 4:
                    sites[site] = (float(words[1]), float(words[3]))
                    site = None
                elif macro is None:
                    continue
                elif key == "SIZE" and pin is None and len(words) >= 4:
                    macro.width, macro.height = float(words[1]), float(words[3])
                elif key == "PIN":
                    pin, pin_direction, pin_use = words[1], None, "SIGNAL"
                elif key == "DIRECTION" and pin:
                    pin_direction = words[1]
                elif key == "USE" and pin:
                    pin_use = words[1]
                elif key == "END" and len(words) > 1 and pin and words[1] == pin:
                    # tie cells give their output no direction
                    if pin_direction is None and base_name(macro.name).startswith("TIE"):
                        pin_direction = "OUTPUT"
                    if pin_use not in ("POWER", "GROUND"):
                        macro.pins.add(pin)
                        if pin_direction == "INPUT":
                            macro.inputs.append(pin)
                        elif pin_direction == "OUTPUT":
                            macro.outputs.append(pin)
                    pin = None
                elif key == "END" and len(words) > 1 and words[1] == macro.name:
                    macro = None
    return macros, sites


# layout

class Layout:
    def __init__(self):
        self.design = None
        self.units = 1000.0
        self.rows = []
        self.components = {}
        self.ports = {}
        self.nets = {}
        self.pin_net = {}


def read_def(path):
    if not os.path.isfile(path):
        raise Unreadable(f"no DEF {path}")
    layout = Layout()
    section = None
    pending = ""
    net = None
    collecting = False
    with open(path, encoding="utf-8", errors="replace") as handle:
        for line in handle:
            stripped = line.strip()
            if not stripped or stripped.startswith("#"):
                continue
            if section is None:
                words = stripped.split()
                key = words[0]
                if key == "DESIGN":
                    layout.design = words[1]
                elif key == "UNITS":
                    layout.units = float(words[3])
                elif key == "ROW":
                    x, y = int(words[3]), int(words[4])
                    count_x, count_y = int(words[7]), int(words[9])
                    step_x, step_y = (int(words[11]), int(words[12])) if len(words) > 12 else (0, 0)
                    for index in range(count_y):
                        layout.rows.append((words[2], x, y + index * step_y, count_x, step_x))
                elif key in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                    section = key
                continue
            if stripped.startswith("END ") and stripped.split()[1] == section:
                section = None
                pending = ""
                continue

            if section == "COMPONENTS":
                pending = pending + " " + stripped if pending else stripped
                if not pending.endswith(";"):
                    continue
                words = pending.split()
                pending = ""
                status, x, y, orient = "UNPLACED", None, None, "N"
                for index, word in enumerate(words):
                    if word in ("PLACED", "FIXED", "COVER", "FIRM") and words[index - 1] == "+":
                        status = word
                        x, y, orient = int(words[index + 2]), int(words[index + 3]), words[index + 5]
                    elif word == "UNPLACED" and words[index - 1] == "+":
                        status = word
                layout.components[words[1]] = (words[2], status, x, y, orient)

            elif section == "PINS":
                pending = pending + " " + stripped if pending else stripped
                if not pending.endswith(";"):
                    continue
                words = pending.split()
                pending = ""
                direction = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else "INPUT"
                layout.ports[words[1]] = direction

            elif section == "NETS":
                if stripped.startswith("- "):
                    name, _, text = stripped[2:].partition(" ")
                    net = []
                    layout.nets[name] = net
                    collecting = True
                elif collecting and stripped.startswith("("):
                    text = stripped
                else:
                    collecting = False
                    continue
                cut = len(text)
                for mark in (" +", ";"):
                    found = text.find(mark)
                    if found >= 0:
                        cut = min(cut, found)
                        collecting = False
                if text.startswith("+"):
                    cut = 0
                    collecting = False
                for instance, pin in CONNECTION.findall(text[:cut]):
                    net.append((instance, pin))
                    layout.pin_net[(instance, pin)] = name
    if section is not None:
        raise Unreadable(f"DEF ends inside {section}")
    if not layout.components or not layout.nets:
        raise Unreadable("DEF has no components or no nets")
    return layout


# plan

class Plan:
    def __init__(self):
        self.kinds = defaultdict(list)
        self.groups = {}
        self.cover = None
        self.distance = None
        self.reach = None


def read_plan(path):
    if not os.path.isfile(path):
        raise Unreadable(f"no plan {path}")
    plan = Plan()
    with open(path, encoding="utf-8") as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#")[0].split()
            if not words:
                continue
            try:
                if words[0] == "kind" and len(words) in (4, 5):
                    domain = words[4] if len(words) == 5 else None
                    plan.kinds[words[1]].append((words[2], int(words[3]), domain))
                elif words[0] == "group" and len(words) >= 4:
                    plan.groups[int(words[1])] = (float(words[2]), float(words[3]), set(words[4:]))
                elif words[0] == "cover" and words[1:] == ["rows"]:
                    plan.cover = "rows"
                elif words[0] == "distance" and len(words) == 2:
                    plan.distance = float(words[1])
                elif words[0] == "reach" and len(words) >= 4:
                    plan.reach = (words[1], float(words[2]), words[3:])
                else:
                    raise ValueError
            except ValueError:
                raise Unreadable(f"{path}:{number}: cannot read '{line.strip()}'")
    if not plan.kinds or not plan.groups or plan.cover is None or plan.distance is None:
        raise Unreadable(f"{path}: kinds, groups, cover and distance are all needed")
    return plan


# connection list of a metal-only change

class Connections:
    def __init__(self):
        self.kinds = {}
        self.lines = []
        self.nets = {}
        self.listed = {}
        self.used = set()


def read_connections(paths):
    """Connection lists of metal-only changes made one on another. A later
    list's connection of a pin replaces an earlier one's."""
    if isinstance(paths, str):
        paths = [paths]
    connections = Connections()
    pins = {}
    for path in paths:
        if not os.path.isfile(path):
            raise Unreadable(f"no connection list {path}")
        kinds = {}
        seen = set()
        count = 0
        with open(path, encoding="utf-8") as handle:
            for number, line in enumerate(handle, 1):
                words = line.split("#")[0].split()
                if not words:
                    continue
                where = f"{path}:{number}"
                if words[0] in ("new", "tap", "reroute") and len(words) == 2:
                    if words[1] in kinds:
                        raise Unreadable(f"{where}: net {words[1]} listed twice")
                    kinds[words[1]] = words[0]
                elif words[0] == "connect" and len(words) == 4:
                    if (words[1], words[2]) in seen:
                        raise Unreadable(f"{where}: pin {words[1]} {words[2]} listed twice")
                    seen.add((words[1], words[2]))
                    pins[(words[1], words[2])] = words[3]
                    count += 1
                elif words[0] in ("term", "or_term", "flag"):
                    continue
                else:
                    raise Unreadable(f"{where}: cannot read '{line.strip()}'")
        if not count:
            raise Unreadable(f"{path}: no connect lines")
        for net, kind in kinds.items():
            connections.kinds.setdefault(net, kind)
    connections.lines = [(cell, pin, net) for (cell, pin), net in pins.items()]
    return connections


def resolve_connections(connections, layout):
    """Listed pins and nets under their layout names; names the layout lacks stay as listed."""
    components = {unescape(name): name for name in layout.components}
    nets = {unescape(name): name for name in layout.nets}
    connections.nets = {nets.get(net, net): kind for net, kind in connections.kinds.items()}
    for instance, pin, net in connections.lines:
        name = components.get(instance, instance)
        connections.listed[(name, pin)] = nets.get(net, net)
        if instance.startswith("spare_"):
            connections.used.add(name)


def expected_cells(plan, domains):
    cells = {}
    for kind, lines in plan.kinds.items():
        masters = Counter()
        for master, count, domain in lines:
            if domain is None or domain in domains:
                masters[master] += count
        if masters:
            cells[kind] = masters
    return cells


# connectivity

class Netlist:
    def __init__(self, layout, macros):
        self.layout = layout
        self.macros = macros
        self.driver_cache = {}

    def master(self, instance):
        component = self.layout.components.get(instance)
        return component[0] if component else None

    def base(self, instance):
        master = self.master(instance)
        return base_name(master) if master else ""

    def macro(self, instance):
        return self.macros.get(self.master(instance))

    def net_of(self, instance, pin):
        return self.layout.pin_net.get((instance, pin))

    def driver(self, net):
        if net in self.driver_cache:
            return self.driver_cache[net]
        found = None
        for instance, pin in self.layout.nets.get(net, []):
            if instance == "PIN":
                if self.layout.ports.get(pin, "INPUT") == "INPUT":
                    found = (instance, pin)
                    break
                continue
            macro = self.macro(instance)
            if macro is None:
                found = found or (instance, pin)
            elif pin in macro.outputs:
                found = (instance, pin)
                break
        self.driver_cache[net] = found
        return found

    def drivers(self, net):
        found = []
        for instance, pin in self.layout.nets.get(net, []):
            if instance == "PIN":
                if self.layout.ports.get(pin, "INPUT") == "INPUT":
                    found.append((instance, pin))
            else:
                macro = self.macro(instance)
                if macro is not None and pin in macro.outputs:
                    found.append((instance, pin))
        return found

    def loads(self, net):
        driver = self.driver(net)
        return [connection for connection in self.layout.nets.get(net, []) if connection != driver]

    def is_scan_flop(self, instance):
        macro = self.macro(instance)
        return bool(macro) and SCAN_FLOP.match(self.base(instance)) is not None and "SI" in macro.pins

    def pass_through(self, instance):
        """Input and output pins of a buffer, inverter or hold buffer, else None."""
        macro = self.macro(instance)
        if macro and PASS_THROUGH.match(self.base(instance)) and len(macro.inputs) == 1 and len(macro.outputs) == 1:
            return macro.inputs[0], macro.outputs[0]
        return None

    def clock_source(self, instance, pin="CLK"):
        """Port that clocks a pin, and the number of cells on the way, or an error text."""
        net = self.net_of(instance, pin)
        depth = 0
        seen = set()
        while True:
            if net is None:
                return None, depth, f"{unescape(instance)} {pin} unconnected"
            if net in seen:
                return None, depth, f"loop at net {unescape(net)}"
            seen.add(net)
            driver = self.driver(net)
            if driver is None:
                return None, depth, f"net {unescape(net)} has no driver"
            cell, out = driver
            if cell == "PIN":
                return out, depth, None
            base = self.base(cell)
            macro = self.macro(cell)
            if macro and CLOCK_CELL.match(base) and len(macro.inputs) == 1:
                net = self.net_of(cell, macro.inputs[0])
            elif macro and CLOCK_GATE.match(base) and out == "GCLK":
                net = self.net_of(cell, "CLK")
            else:
                return None, depth, f"net {unescape(net)} driven by {unescape(cell)} ({base or 'unknown'} {out})"
            depth += 1

    def source_through_buffers(self, net):
        """Driver reached from a net through buffers and inverters, with the number of inversions."""
        inversions = 0
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            driver = self.driver(net)
            if driver is None or driver[0] == "PIN":
                return driver, inversions
            through = self.pass_through(driver[0])
            if not through or driver[1] != through[1]:
                return driver, inversions
            if INVERTING.match(self.base(driver[0])):
                inversions += 1
            net = self.net_of(driver[0], through[0])
        return None, inversions

    def trace_chain(self, scan_in, scan_out):
        """Flops of a chain from its input port to its output port, or an error text."""
        net = self.port_net(scan_out)
        if net is None:
            return None, f"no net on port {scan_out}"
        flops = []
        seen = set()
        while True:
            if net in seen:
                return None, f"loop at net {unescape(net)}"
            seen.add(net)
            driver = self.driver(net)
            if driver is None:
                return None, f"net {unescape(net)} has no driver"
            cell, pin = driver
            if cell == "PIN":
                if pin != scan_in:
                    return None, f"reaches port {pin}, not {scan_in}"
                flops.reverse()
                return flops, None
            through = self.pass_through(cell)
            if through and pin == through[1]:
                net = self.net_of(cell, through[0])
            elif self.is_scan_flop(cell) and pin in ("QN", "Q"):
                flops.append(cell)
                net = self.net_of(cell, "SI")
            else:
                return None, f"net {unescape(net)} driven by {unescape(cell)} {pin} ({self.base(cell) or 'macro'})"

    def port_net(self, port):
        return self.layout.pin_net.get(("PIN", port))


# checks

class Report:
    def __init__(self):
        self.results = []

    def item(self, number, title, failures, summary, details=()):
        passed = not failures
        self.results.append((number, passed))
        print(f"{'PASS' if passed else 'FAIL'} {number} {title}: {summary}")
        for line in list(failures)[:DETAIL_LINES]:
            print(f"    {line}")
        if len(failures) > DETAIL_LINES:
            print(f"    ... {len(failures) - DETAIL_LINES} more")
        for line in details:
            print(f"    {line}")


def spare_instances(layout, plan):
    kinds = sorted(plan.kinds, key=len, reverse=True)
    pattern = re.compile(r"^spare_g(\d{2})_(" + "|".join(map(re.escape, kinds)) + r")_?(\d+)$")
    spares, stray = {}, []
    for name in layout.components:
        plain = unescape(name)
        if not plain.startswith("spare_"):
            continue
        match = pattern.match(plain)
        if match:
            spares[name] = (int(match.group(1)), match.group(2), int(match.group(3)))
        else:
            stray.append(plain)
    return spares, stray


def cell_centre(layout, macros, name):
    master, status, x, y, orient = layout.components[name]
    if x is None:
        return None
    macro = macros.get(master)
    width, height = (macro.width, macro.height) if macro else (0.0, 0.0)
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x / layout.units + width / 2, y / layout.units + height / 2


def check_groups(report, layout, plan, spares, stray, used=None):
    failures = [f"{name}: not a planned spare name" for name in stray]
    found = defaultdict(lambda: defaultdict(list))
    for name, (group, kind, index) in spares.items():
        found[group][kind].append((index, layout.components[name][0], name))
    cells = 0
    for group in sorted(set(found) - set(plan.groups)):
        failures.append(f"group {group:02d}: not in the plan ({sum(len(v) for v in found[group].values())} cells)")
    for group, (_, _, domains) in sorted(plan.groups.items()):
        expected = expected_cells(plan, domains)
        if group not in found:
            failures.append(f"group {group:02d}: missing")
            continue
        for kind in sorted(set(expected) | set(found[group])):
            have = found[group].get(kind, [])
            masters = Counter(master for _, master, _ in have)
            want = expected.get(kind, Counter())
            if masters != want:
                failures.append(f"group {group:02d} {kind}: {dict(masters) or 'none'}, planned {dict(want) or 'none'}")
            indices = sorted(index for index, _, _ in have)
            if indices != list(range(1, len(have) + 1)):
                failures.append(f"group {group:02d} {kind}: indices {indices}")
            cells += len(have)
    summary = f"{len(set(found) & set(plan.groups))} of {len(plan.groups)} groups, {cells} cells"
    if used:
        summary += f", {len(used.used & set(spares))} of them used"
    report.item(1, "groups present", failures, summary)


def check_ties(report, netlist, spares, used=None):
    failures = []
    tied = rewired = 0
    listed = used.listed if used else {}
    groups = sorted({group for group, _, _ in spares.values()})
    for name, (group, kind, _) in sorted(spares.items()):
        macro = netlist.macro(name)
        base = netlist.base(name)
        if macro is None or base.startswith("TIE"):
            continue
        own = {f"spare_g{group:02d}_lo", f"spare_g{group:02d}_hi"}
        pins = ["D"] if netlist.is_scan_flop(name) else macro.inputs
        for pin in pins:
            net = netlist.net_of(name, pin)
            if (name, pin) in listed:
                if net != listed[(name, pin)]:
                    failures.append(f"{unescape(name)} {pin}: on {unescape(net) if net else 'no net'}, "
                                    f"listed on {unescape(listed[(name, pin)])}")
                else:
                    rewired += 1
            elif net is None or unescape(net) not in own:
                failures.append(f"{unescape(name)} {pin}: on {unescape(net) if net else 'no net'}")
            else:
                tied += 1
    nets = 0
    for group in groups:
        for level, cell_kind in (("lo", "TIELO"), ("hi", "TIEHI")):
            net = f"spare_g{group:02d}_{level}"
            if net not in netlist.layout.nets:
                failures.append(f"net {net}: missing")
                continue
            nets += 1
            driver = netlist.driver(net)
            if driver is None or driver[0] == "PIN" or not netlist.base(driver[0]).startswith(cell_kind) \
                    or spares.get(driver[0], (None,))[0] != group:
                failures.append(f"net {net}: driven by {driver}, not group {group:02d}'s {cell_kind}")
            loads = netlist.loads(net)
            if len(loads) > TIE_LOAD_LIMIT:
                failures.append(f"net {net}: {len(loads)} loads, more than {TIE_LOAD_LIMIT}")
            for instance, pin in loads:
                if spares.get(instance, (None,))[0] != group and listed.get((instance, pin)) != net:
                    failures.append(f"net {net}: holds {unescape(instance)} {pin}, not of group {group:02d}")
    if not spares:
        failures.append("no spare cells")
    summary = f"{tied} tied inputs on {nets} tie nets"
    if used:
        summary += f", {rewired} listed inputs of used spares on their listed nets"
    report.item(2, "ties", failures, summary)


def check_outputs(report, netlist, spares, used=None):
    failures = []
    gates = used_gates = driving = 0
    listed = used.listed if used else {}
    for name in sorted(spares):
        macro = netlist.macro(name)
        base = netlist.base(name)
        if macro is None or base.startswith("TIE") or netlist.is_scan_flop(name):
            continue
        gates += 1
        if used and name in used.used:
            used_gates += 1
        for pin in macro.outputs:
            net = netlist.net_of(name, pin)
            if (name, pin) in listed:
                others = [driver for driver in netlist.drivers(net) if driver != (name, pin)] if net else []
                if net != listed[(name, pin)]:
                    failures.append(f"{unescape(name)} {pin}: on {unescape(net) if net else 'no net'}, "
                                    f"listed on {unescape(listed[(name, pin)])}")
                elif others:
                    failures.append(f"{unescape(name)} {pin}: {unescape(net)} also driven by "
                                    + ", ".join(f"{unescape(cell)} {out}" for cell, out in others))
                elif len(netlist.layout.nets[net]) < 2:
                    failures.append(f"{unescape(name)} {pin}: {unescape(net)} has no load")
                else:
                    driving += 1
            elif net is not None and len(netlist.layout.nets[net]) > 1:
                failures.append(f"{unescape(name)} {pin}: drives {len(netlist.layout.nets[net]) - 1} pins on {unescape(net)}")
    if not spares:
        failures.append("no spare cells")
    summary = f"{gates} gates"
    if used:
        summary += f", {used_gates} used, {driving} listed outputs driving their nets"
    report.item(3, "gate outputs open", failures, summary)


def scan_enables(netlist):
    """Scan enable nets of the design's own scan flops, and the ports that drive them."""
    nets, sources = set(), set()
    for name in netlist.layout.components:
        if netlist.is_scan_flop(name) and not unescape(name).startswith("spare_"):
            net = netlist.net_of(name, "SE")
            if net and net not in nets:
                nets.add(net)
                sources.add(netlist.source_through_buffers(net))
    return nets, {source for source in sources if source[0] and source[0][0] == "PIN"}


def check_flops(report, netlist, flops, scan_enable, used=None):
    failures = []
    se_nets, se_sources = scan_enable
    for name in flops:
        plain = unescape(name)
        net = netlist.net_of(name, "SE")
        if net is None:
            failures.append(f"{plain} SE: unconnected")
        elif net not in se_nets and netlist.source_through_buffers(net) not in se_sources:
            failures.append(f"{plain} SE: on {unescape(net)}, not the design's scan enable")

        net = netlist.net_of(name, "QN")
        path = []
        while True:
            if net is None:
                failures.append(f"{plain} QN: unconnected")
                break
            loads = netlist.loads(net)
            if used and name in used.used:
                loads = [load for load in loads if used.listed.get(load) != net]
            if len(loads) != 1:
                failures.append(f"{plain} QN: {len(loads)} loads on {unescape(net)}")
                break
            instance, pin = loads[0]
            if instance == "PIN":
                if not pin.startswith("scan_out"):
                    failures.append(f"{plain} QN: reaches port {pin}")
                break
            if netlist.is_scan_flop(instance) and pin == "SI":
                break
            through = netlist.pass_through(instance)
            if through and pin == through[0] and len(path) < 64:
                path.append(instance)
                net = netlist.net_of(instance, through[1])
                continue
            failures.append(f"{plain} QN: reaches {unescape(instance)} {pin}")
            break
    if not flops:
        failures.append("no spare flops")
    ports = ", ".join(sorted({source[0][1] for source in se_sources})) or "no port"
    summary = f"{len(flops)} flops, design scan enable on {len(se_nets)} nets from {ports}"
    report.item(4, "flops", failures, summary)


def check_clocks(report, netlist, flops, domain_of):
    failures = []
    depths = defaultdict(list)
    for name in flops:
        port, depth, error = netlist.clock_source(name)
        want = domain_of[name]
        if error:
            failures.append(f"{unescape(name)} CLK: {error}")
        elif port != want:
            failures.append(f"{unescape(name)} CLK: from port {port}, not {want}")
        else:
            depths[port].append(depth)
    if not flops:
        failures.append("no spare flops")
    summary = ", ".join(f"{port} depth {min(d)} to {max(d)} ({len(d)} flops)" for port, d in sorted(depths.items()))
    report.item(5, "clock", failures, summary or "none traced")


def parse_chains(text, layout):
    chains = []
    if text:
        for entry in text.split():
            parts = entry.split(":")
            if len(parts) != 3:
                raise Unreadable(f"--chains entry '{entry}' is not domain:scan_in:scan_out")
            chains.append(tuple(parts))
        return chains
    for port in sorted(layout.ports):
        match = re.match(r"^scan_in(.*)$", port)
        if match and f"scan_out{match.group(1)}" in layout.ports:
            chains.append((None, port, f"scan_out{match.group(1)}"))
    return chains


def check_chains(report, netlist, chains, flops, domain_of):
    failures = []
    details = []
    on_chain = {}
    clock_cache = {}
    for domain, scan_in, scan_out in chains:
        members, error = netlist.trace_chain(scan_in, scan_out)
        label = f"{scan_in} to {scan_out}"
        if error:
            failures.append(f"{label}: {error}")
            continue
        ports = Counter()
        depths = []
        for flop in members:
            if flop not in clock_cache:
                clock_cache[flop] = netlist.clock_source(flop)
            port, depth, problem = clock_cache[flop]
            ports[port if not problem else "untraced"] += 1
            if not problem:
                depths.append(depth)
        if domain is None and ports:
            domain = ports.most_common(1)[0][0]
        wrong = {port: count for port, count in ports.items() if port != domain}
        if wrong:
            failures.append(f"{label}: flops clocked from {wrong}, chain domain {domain}")
        spare_count = 0
        for flop in members:
            on_chain[flop] = domain
            if flop in domain_of:
                spare_count += 1
        depth = f", clock depth {min(depths)} to {max(depths)}" if depths else ""
        details.append(f"{label} ({domain}): {len(members)} flops, {spare_count} spare{depth}")
    for flop in flops:
        if flop not in on_chain:
            failures.append(f"{unescape(flop)}: on no chain")
        elif on_chain[flop] != domain_of[flop]:
            failures.append(f"{unescape(flop)}: on the {on_chain[flop]} chain, planned {domain_of[flop]}")
    if not chains:
        failures.append("no chains")
    if not flops:
        failures.append("no spare flops")
    summary = f"{len(chains)} chains, {sum(1 for flop in flops if flop in on_chain)} of {len(flops)} spare flops on them"
    report.item(6, "chains", failures, summary, details)


def cover_rows(layout, sites):
    """Row extents in um, by the lower edge of the row."""
    rows = defaultdict(list)
    height = 0.0
    for site, x, y, count_x, step_x in layout.rows:
        if site not in sites:
            raise Unreadable(f"no LEF site {site}")
        width, height = sites[site]
        x0 = x / layout.units
        rows[round(y / layout.units, 4)].append((x0, x0 + (count_x - 1) * step_x / layout.units + width))
    return rows, height


def in_rows(rows, lows, height, point):
    x, y = point
    index = bisect_right(lows, y) - 1
    while index >= 0 and lows[index] > y - height:
        if any(left <= x <= right for left, right in rows[lows[index]]):
            return True
        index -= 1
    return False


def group_centres(layout, macros, spares):
    points = defaultdict(list)
    for name, (group, _, _) in spares.items():
        centre = cell_centre(layout, macros, name)
        if centre:
            points[group].append(centre)
    return {group: (sum(p[0] for p in pts) / len(pts), sum(p[1] for p in pts) / len(pts))
            for group, pts in points.items()}


def check_coverage(report, layout, macros, sites, plan, spares, centres, spread_limit):
    failures = []
    rows, height = cover_rows(layout, sites)
    lows = sorted(rows)
    worst = (0.0, None)
    covered = skipped = 0
    planned = {group: (x, y) for group, (x, y, _) in plan.groups.items()}
    for name, (master, status, x, y, _) in layout.components.items():
        if x is None or name in spares:
            continue
        if master not in macros:
            skipped += 1
            continue
        if NOT_LOGIC.match(base_name(master)):
            continue
        centre = cell_centre(layout, macros, name)
        if not in_rows(rows, lows, height, centre):
            continue
        covered += 1
        nearest = min(math.dist(centre, point) for point in (centres or planned).values())
        if nearest > worst[0]:
            worst = (nearest, name, centre)
    if not rows:
        failures.append("no rows")
    if not centres:
        failures.append("no group centres")
    elif worst[0] > plan.distance:
        failures.append(f"worst cell {unescape(worst[1])} at ({worst[2][0]:.2f}, {worst[2][1]:.2f}) "
                        f"is {worst[0]:.2f} um from a group, more than {plan.distance} um")
    details = []
    for group, (x, y, _) in sorted(plan.groups.items()):
        if group in centres:
            cx, cy = centres[group]
            offset = math.dist((x, y), (cx, cy))
            details.append(f"group {group:02d}: centre ({cx:.2f}, {cy:.2f}), planned ({x:.2f}, {y:.2f}), off by {offset:.2f} um")
            # a group farther from its point than the allowed distance no longer serves its part of the grid
            if offset > plan.distance:
                failures.append(f"group {group:02d}: {offset:.2f} um from its planned point")
        else:
            details.append(f"group {group:02d}: not placed, planned ({x:.2f}, {y:.2f})")
    # a group must stay together: a cell dragged off would leave its part
    # of the grid without that kind while the centre barely moves
    widest = (0.0, None)
    for name, (group, _, _) in spares.items():
        centre = cell_centre(layout, macros, name)
        if centre and group in centres:
            spread = math.dist(centre, centres[group])
            if spread > widest[0]:
                widest = (spread, name)
            if spread > spread_limit:
                failures.append(f"{unescape(name)} is {spread:.2f} um from its group's centre, more than {spread_limit} um")
    if widest[1]:
        details.append(f"widest group cell {unescape(widest[1])}, {widest[0]:.2f} um from its group's centre "
                       f"(limit {spread_limit} um)")
    where = f", worst {unescape(worst[1])} {worst[0]:.2f} um" if worst[1] else ""
    if worst[1] and not centres:
        where += " from a planned point"
    summary = f"{covered} logic cells in the rows{where} (limit {plan.distance} um)"
    if skipped:
        summary += f", {skipped} macros left out"
    report.item(7, "coverage", failures, summary, details)


def check_reach(report, layout, macros, plan, spares, centres, netlist):
    prefix, radius, domains = plan.reach
    box = None
    for name, (master, _, x, y, orient) in layout.components.items():
        if x is None or not unescape(name).startswith(prefix):
            continue
        macro = macros.get(master)
        width, height = (macro.width, macro.height) if macro else (0.0, 0.0)
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        x0, y0 = x / layout.units, y / layout.units
        corners = (x0, y0, x0 + width, y0 + height)
        box = corners if box is None else (min(box[0], corners[0]), min(box[1], corners[1]),
                                           max(box[2], corners[2]), max(box[3], corners[3]))
    failures = []
    if box is None:
        report.item(8, "reach", [f"no cells named {prefix}*"], "not judged")
        return
    held = defaultdict(set)
    for name, (group, kind, _) in spares.items():
        if netlist.is_scan_flop(name):
            for _, _, domain in plan.kinds[kind]:
                if domain:
                    held[group].add(domain)
    inside = []
    for group, (px, py, _) in sorted(plan.groups.items()):
        x, y = centres.get(group, (px, py))
        gap = math.hypot(max(box[0] - x, 0, x - box[2]), max(box[1] - y, 0, y - box[3]))
        if gap > radius:
            continue
        inside.append(f"{group:02d}" + ("" if group in centres else " (planned point)"))
        missing = [domain for domain in domains if domain not in held[group]]
        if missing:
            failures.append(f"group {group:02d}: {gap:.2f} um from {prefix}, no flop of {', '.join(missing)}")
    summary = (f"{prefix} box ({box[0]:.2f}, {box[1]:.2f}) to ({box[2]:.2f}, {box[3]:.2f}), "
               f"{len(inside)} groups within {radius} um: {' '.join(inside) or 'none'}")
    report.item(8, "reach", failures, summary)


def check_status(report, layout, spares):
    failures = []
    for name in sorted(spares):
        status = layout.components[name][1]
        if status not in LEGAL_STATUS:
            failures.append(f"{unescape(name)}: {status}")
    if not spares:
        failures.append("no spare cells")
    statuses = Counter(layout.components[name][1] for name in spares)
    report.item(9, "placement status", failures, ", ".join(f"{n} {s}" for s, n in sorted(statuses.items())) or "none")


def check_connections(report, netlist, spares, used):
    layout = netlist.layout
    failures = []
    found = 0
    for (instance, pin), net in used.listed.items():
        macro = netlist.macro(instance)
        if instance not in layout.components:
            failures.append(f"{unescape(instance)}: not in the layout")
        elif macro is not None and pin not in macro.pins:
            failures.append(f"{unescape(instance)} {pin}: no such pin on {macro.name}")
        elif net not in layout.nets:
            failures.append(f"{unescape(instance)} {pin}: listed net {unescape(net)} not in the layout")
        elif netlist.net_of(instance, pin) != net:
            current = netlist.net_of(instance, pin)
            failures.append(f"{unescape(instance)} {pin}: on {unescape(current) if current else 'no net'}, "
                            f"listed on {unescape(net)}")
        else:
            found += 1
        if used.nets.get(net) not in ("new", "tap", "reroute"):
            failures.append(f"{unescape(instance)} {pin}: its net {unescape(net)} is not on the list as new, tap or reroute")

    gaining = set(used.listed.values())
    for net, kind in sorted(used.nets.items()):
        if net not in layout.nets:
            failures.append(f"{kind} net {unescape(net)}: not in the layout")
            continue
        if kind == "tap" and net not in gaining:
            failures.append(f"tap net {unescape(net)}: no listed pin joins it")
        if kind != "new":
            continue
        # the change made this net, so every pin on it must be listed
        for connection in layout.nets[net]:
            if used.listed.get(connection) != net:
                failures.append(f"new net {unescape(net)}: holds {unescape(connection[0])} {connection[1]}, not listed")
        drivers = netlist.drivers(net)
        if len(drivers) != 1:
            failures.append(f"new net {unescape(net)}: {len(drivers)} drivers")

    used_spares = sorted(used.used & set(spares))
    flops = sum(1 for name in used_spares if netlist.is_scan_flop(name))
    by_group = defaultdict(list)
    for name in used_spares:
        group, kind, index = spares[name]
        by_group[group].append(f"{kind}_{index}")
    details = [f"group {group:02d}: {' '.join(names)}" for group, names in sorted(by_group.items())]
    kinds = Counter(used.nets.values())
    gates = len(used_spares) - flops
    summary = (f"{found} of {len(used.listed)} listed pins on their nets, {len(used_spares)} used spares "
               f"({gates} gate{'s' * (gates != 1)}, {flops} flop{'s' * (flops != 1)}), {kinds['new']} new, "
               f"{kinds['tap']} tapped and {kinds['reroute']} rerouted nets")
    report.item(10, "used spares", failures, summary, details)


def main():
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    default_lefs = [os.path.join(platform, f"asap7sc7p5t_28_{flavour}_1x_220121a.lef") for flavour in ("L", "R", "SL")]
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--lef", nargs="+", default=default_lefs)
    parser.add_argument("--chains", help="chains as domain:scan_in:scan_out, separated by spaces")
    parser.add_argument("--items", help="item numbers to run, separated by commas")
    parser.add_argument("--spread", type=float, default=8.0,
                        help="largest distance in um from a spare cell to its group's centre")
    parser.add_argument("--used", metavar="CONNECTIONS", nargs="+",
                        help="connection lists of metal-only changes, in order, whose spares are checked as used")
    args = parser.parse_args()

    report = Report()
    try:
        plan = read_plan(args.plan)
        macros, sites = read_lefs(args.lef)
        layout = read_def(args.def_path)
        chains = parse_chains(args.chains, layout)
        used = read_connections(args.used) if args.used else None
        if used:
            resolve_connections(used, layout)
    except (Unreadable, OSError, ValueError, IndexError) as error:
        print(f"FAIL spare check cannot run: {error}")
        print("spare check: FAIL")
        return 2
    selected = {int(item) for item in args.items.split(",")} if args.items else set(range(1, 11 if used else 10))

    netlist = Netlist(layout, macros)
    spares, stray = spare_instances(layout, plan)
    flops = sorted(name for name in spares if netlist.is_scan_flop(name))
    domain_of = {}
    for name in flops:
        kind = spares[name][1]
        domain_of[name] = next((domain for _, _, domain in plan.kinds[kind] if domain), None)
    centres = group_centres(layout, macros, spares)
    print(f"spare check: {layout.design}, {len(layout.components)} components, {len(layout.nets)} nets, "
          f"{len(spares)} spare cells")

    if 1 in selected:
        check_groups(report, layout, plan, spares, stray, used)
    if 2 in selected:
        check_ties(report, netlist, spares, used)
    if 3 in selected:
        check_outputs(report, netlist, spares, used)
    if 4 in selected:
        check_flops(report, netlist, flops, scan_enables(netlist), used)
    if 5 in selected:
        check_clocks(report, netlist, flops, domain_of)
    if 6 in selected:
        check_chains(report, netlist, chains, flops, domain_of)
    if 7 in selected:
        check_coverage(report, layout, macros, sites, plan, spares, centres, args.spread)
    if 8 in selected and plan.reach:
        check_reach(report, layout, macros, plan, spares, centres, netlist)
    if 9 in selected:
        check_status(report, layout, spares)
    if 10 in selected and used:
        check_connections(report, netlist, spares, used)

    failed = [str(number) for number, passed in report.results if not passed]
    if failed or not report.results:
        print(f"spare check: FAIL (items {', '.join(failed)})")
        return 1
    print(f"spare check: PASS ({len(report.results)} items)")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        # a crash must not read as an ordinary failed item
        print(f"FAIL spare check stopped: {type(error).__name__}: {error}")
        print("spare check: FAIL")
        sys.exit(2)
