#!/usr/bin/env python3
"""Connection list of release 1.5's metal-only change, from release 1.4's
routed netlist and DEF.

Release 1.5 keeps the output shift with each entry of the input link's skid
buffer (specification, section Release 1.5). Each bit of the head entry
(word_shift) and of the second entry (spare_shift) is a spare flop of its own
group, held in the RTL register's polarity:

    spare_shift' = en ? control_shift : spare_shift
    word_shift'  = load ? (spare_valid ? spare_shift : control_shift) : word_shift

en and load are the skid buffer's own enables, taken from the existing nets
that drive spare_kind[0] and word_kind[0]. The sequencer's queue takes
push_shift from a buffer that drives its sixteen entry multiplexers alone;
that buffer's input moves from control_shift to word_shift. The metal
revision moves from STATUS[28] to STATUS[29].

Every existing net is found by its function (bit-parallel simulation of the
netlist), so the list fails to generate rather than name a wrong net. The
output is written with a header that names this script.
"""
import argparse
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_nets import Netlist, default_libraries  # noqa: E402

SHIFT_WIDTH = 4
ENTRIES = 16


def fail(text):
    raise SystemExit(f"eco3_plan: {text}")


def read_positions(path):
    positions = {}
    text = open(path).read()
    start = text.index("\nCOMPONENTS ")
    for match in re.finditer(r"^\s*-\s+(\S+)\s+\S+.*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", text[start:text.index("END COMPONENTS")], re.M):
        positions[match.group(1).replace("\\", "")] = (int(match.group(2)) / 1000.0, int(match.group(3)) / 1000.0)
    return positions


def read_layers(path):
    """Routing layers of each regular net."""
    text = open(path).read()
    start = text.index("\nNETS ")
    layers = {}
    for block in text[start:text.index("END NETS", start)].split(";"):
        match = re.search(r"^\s*-\s+(\S+)", block, re.M)
        if match:
            found = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d|V\d)", block))
            found.update(re.findall(r"\b(V\d)\w*\b", " ".join(re.findall(r"\)\s+(\S+)", block))))
            layers[match.group(1).replace("\\", "")] = found
    return layers


class Plan:
    def __init__(self, netlist, positions):
        self.netlist = netlist
        self.positions = positions
        self.lines = []
        self.nets = {}

    def single(self, pattern):
        names = [name for name in self.netlist.instances if re.fullmatch(pattern, name)]
        if len(names) != 1:
            fail(f"'{pattern}' matches {len(names)} cells")
        return names[0]

    def logic_driver(self, net):
        """The cell that drives a net, behind any buffers and hold buffers."""
        cell, _ = self.netlist.driver[net]
        while re.match(r"(BUF|HB)", self.netlist.instances[cell][0]):
            cell, _ = self.netlist.driver[self.netlist.instances[cell][1]["A"]]
        return cell

    def signature(self, net):
        if net not in self.netlist.value:
            fail(f"net {net} has no simulated value")
        return self.netlist.value[net]

    def nearest(self, signature, point, what):
        """The driven net with this function whose driver is nearest the point."""
        equal, _ = self.netlist.find(signature, limit=10000)
        candidates = []
        for net in equal:
            driver, _ = self.netlist.driver[net]
            if driver in self.positions:
                x, y = self.positions[driver]
                candidates.append((math.hypot(x - point[0], y - point[1]), len(self.netlist.loads.get(net, [])), net))
        if not candidates:
            fail(f"no net carries {what}")
        return min(candidates)[2]

    def kind(self, net, kind):
        old = self.nets.get(net)
        if old is None or old == "tap" and kind == "reroute":
            self.nets[net] = kind

    def connect(self, cell, pin, net):
        cell_type, pins = self.netlist.instances[cell]
        old = pins.get(pin)
        if old is not None and old != net:
            self.kind(old, "reroute")
        if net not in self.nets and net in self.netlist.driver:
            self.kind(net, "tap")
        self.lines.append(f"connect {cell} {pin} {net}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--netlist", required=True, help="release 1.4's routed netlist")
    parser.add_argument("--def", dest="def_file", required=True, help="release 1.4's routed DEF")
    parser.add_argument("--used", required=True, help="release 1.4's connection list, whose spares are taken")
    parser.add_argument("--word-groups", nargs=SHIFT_WIDTH, required=True, help="groups of word_shift[0] to [3]")
    parser.add_argument("--spare-groups", nargs=SHIFT_WIDTH, required=True, help="groups of spare_shift[0] to [3]")
    parser.add_argument("--control-groups", nargs=SHIFT_WIDTH, required=True,
                        help="groups whose buffer drives control_shift[0] to [3] to the new multiplexers")
    parser.add_argument("--valid-groups", nargs=2, required=True,
                        help="groups whose buffers drive spare_valid and its complement to the word multiplexers")
    parser.add_argument("--held", nargs="+", required=True, help="layers whose wiring must stay as it is")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    netlist = Netlist(args.netlist, default_libraries())
    positions = read_positions(args.def_file)
    layers = read_layers(args.def_file)
    plan = Plan(netlist, positions)
    mask = netlist.mask

    used = set()
    for line in open(args.used):
        words = line.split("#")[0].split()
        if len(words) >= 2 and words[0] == "connect" and words[1].startswith("spare_"):
            used.add(words[1])

    def spare(group, kind):
        name = f"spare_g{group}_{kind}"
        if name not in netlist.instances:
            fail(f"no spare {name}")
        if name in used:
            fail(f"spare {name} is used by release 1.4")
        return name

    def place(cell):
        if cell not in positions:
            fail(f"no place for {cell}")
        return positions[cell]

    # the skid buffer's enables, from the cells that load the kind registers
    word_kind = plan.single(r"u_link_in\.word_kind\[0\].*")
    spare_kind = plan.single(r"u_link_in\.spare_kind\[0\].*")
    word_mux = plan.logic_driver(netlist.instances[word_kind][1]["D"])
    spare_mux = plan.logic_driver(netlist.instances[spare_kind][1]["D"])
    word_pins = netlist.instances[word_mux][1]
    spare_pins = netlist.instances[spare_mux][1]
    if not netlist.instances[word_mux][0].startswith("AO32") or not netlist.instances[spare_mux][0].startswith("AO32"):
        fail("the kind registers are not loaded through AO32 cells")
    load_signature = plan.signature(word_pins["A1"])
    hold_signature = plan.signature(word_pins["B2"])
    en_n_signature = plan.signature(spare_pins["A1"])
    en_signature = plan.signature(spare_pins["B2"])
    if load_signature != ~hold_signature & mask or en_signature != ~en_n_signature & mask:
        fail("the enables of the kind registers are not complementary pairs")
    spare_valid = netlist.register(r"u_link_in\.spare_valid.*")

    # the enables' roles, from the kind registers' next states
    in_kind = netlist.value["in_kind[0]"]
    old_word = netlist.register(r"u_link_in\.word_kind\[0\].*")
    old_spare = netlist.register(r"u_link_in\.spare_kind\[0\].*")
    spare_next = en_signature & in_kind | en_n_signature & old_spare
    word_next = load_signature & (spare_valid & old_spare | ~spare_valid & in_kind) | hold_signature & old_word
    if plan.signature(netlist.instances[spare_kind][1]["D"]) != spare_next & mask:
        fail("spare_kind[0]'s next state is not en ? in_kind : spare_kind with the enables found")
    if plan.signature(netlist.instances[word_kind][1]["D"]) != word_next & mask:
        fail("word_kind[0]'s next state is not load ? (spare_valid ? spare_kind : in_kind) : word_kind")

    # the queue's push_shift buffers, one for each bit
    controls = [netlist.register(rf"u_regs\.u_core\.control_shift\[{bit}\].*") for bit in range(SHIFT_WIDTH)]
    consumers = {bit: set() for bit in range(SHIFT_WIDTH)}
    for entry in range(ENTRIES):
        for bit in range(SHIFT_WIDTH):
            flop = plan.single(rf"u_sequencer\.entry_shift\[{entry * SHIFT_WIDTH + bit}\].*")
            mux = plan.logic_driver(netlist.instances[flop][1]["D"])
            pins = [(pin, net) for pin, net in netlist.instances[mux][1].items()
                    if net in netlist.value and plan.signature(net) == controls[bit] and (mux, pin) in netlist.loads.get(net, [])]
            if len(pins) != 1:
                fail(f"{flop}: {len(pins)} pins of {mux} carry control_shift[{bit}]")
            consumers[bit].add((mux, pins[0][0], pins[0][1]))
    # The entries take each bit from a chain of buffers that starts near the
    # register block. The chain's first buffer moves to word_shift, so the
    # chain and its wiring across the spine stay as they are.
    heads = []
    for bit in range(SHIFT_WIDTH):
        nets = {net for _, _, net in consumers[bit]}
        if len(nets) != 1:
            fail(f"the entries take control_shift[{bit}] from {len(nets)} nets")
        net = nets.pop()
        if set(netlist.loads.get(net, [])) != {(mux, pin) for mux, pin, _ in consumers[bit]}:
            fail(f"net {net} drives more than the sixteen entries")
        while True:
            buffer, _ = netlist.driver[net]
            if not netlist.instances[buffer][0].startswith("BUF"):
                fail(f"net {net} is driven by {netlist.instances[buffer][0]}, not a buffer")
            source = netlist.instances[buffer][1]["A"]
            if len(netlist.loads.get(source, [])) > 1:
                break
            net = source
        if plan.signature(source) != controls[bit]:
            fail(f"the chain of control_shift[{bit}] starts at {source}, which does not carry it")
        heads.append((buffer, source))

    header = [
        "# Release 1.5: connections of the metal-only change on release 1.4's",
        "# routed top (specification, section Release 1.5). Generated by",
        "# scripts/eco3_plan.py (make eco3-plan) from release 1.4's routed netlist",
        "# and DEF; do not edit.",
        "#",
        "#   new NET                  a net that the change creates",
        "#   tap NET                  an existing net that gains pins and keeps its wiring",
        "#   reroute NET              an existing net that loses pins",
        "#   connect CELL PIN NET     the pin moves onto the net",
    ]

    # spare_valid and its complement, each through a spare buffer, so that the
    # long branches do not load the skid buffer's own select tree
    body = ["\n# spare_valid and its complement for the word multiplexers"]
    valid_buffer = spare(args.valid_groups[0], "buf_1")
    valid_n_buffer = spare(args.valid_groups[1], "buf_1")
    lines_before = len(plan.lines)
    plan.connect(valid_buffer, "A", plan.nearest(spare_valid, place(valid_buffer), "spare_valid"))
    plan.connect(valid_buffer, "Y", "eco3_spare_valid")
    plan.connect(valid_n_buffer, "A", plan.nearest(~spare_valid & mask, place(valid_n_buffer), "!spare_valid"))
    plan.connect(valid_n_buffer, "Y", "eco3_spare_valid_n")
    plan.nets["eco3_spare_valid"] = plan.nets["eco3_spare_valid_n"] = "new"
    body.extend(plan.lines[lines_before:])
    for bit in range(SHIFT_WIDTH):
        word_group, spare_group = args.word_groups[bit], args.spare_groups[bit]
        buffer, control_source = heads[bit]
        control_group = args.control_groups[bit]
        control_net = f"eco3_control_{bit}"
        word_flop = spare(word_group, "ff_clk_1")
        spare_flop = spare(spare_group, "ff_clk_1")
        word_point = place(word_flop)
        spare_point = place(spare_flop)
        word_qn = netlist.instances[word_flop][1]["QN"]
        spare_qn = netlist.instances[spare_flop][1]["QN"]
        word_select = f"eco3_word_select_{bit}"
        word_next = f"eco3_word_next_{bit}"
        word_shift = f"eco3_word_shift_{bit}"
        spare_next = f"eco3_spare_next_{bit}"
        spare_shift = f"eco3_spare_shift_{bit}"
        for net in (control_net, word_select, word_next, word_shift, spare_next, spare_shift):
            plan.nets[net] = "new"

        sv = "eco3_spare_valid"
        sv_n = "eco3_spare_valid_n"
        load = plan.nearest(load_signature, word_point, "the head's load")
        hold = plan.nearest(hold_signature, word_point, "the head's hold")
        en = plan.nearest(en_signature, spare_point, "the second entry's load")
        en_n = plan.nearest(en_n_signature, spare_point, "the second entry's hold")

        body.append(f"\n# bit {bit}: spare_shift in group {spare_group}, word_shift in group {word_group}")
        lines_before = len(plan.lines)
        plan.connect(spare(control_group, "buf_1"), "A", control_source)
        plan.connect(spare(control_group, "buf_1"), "Y", control_net)
        plan.connect(spare(spare_group, "ao22_1"), "A1", en)
        plan.connect(spare(spare_group, "ao22_1"), "A2", control_net)
        plan.connect(spare(spare_group, "ao22_1"), "B1", en_n)
        plan.connect(spare(spare_group, "ao22_1"), "B2", spare_shift)
        plan.connect(spare(spare_group, "ao22_1"), "Y", spare_next)
        plan.connect(spare_flop, "D", spare_next)
        plan.connect(spare(spare_group, "inv_1"), "A", spare_qn)
        plan.connect(spare(spare_group, "inv_1"), "Y", spare_shift)
        plan.connect(spare(word_group, "ao22_1"), "A1", sv)
        plan.connect(spare(word_group, "ao22_1"), "A2", spare_shift)
        plan.connect(spare(word_group, "ao22_1"), "B1", sv_n)
        plan.connect(spare(word_group, "ao22_1"), "B2", control_net)
        plan.connect(spare(word_group, "ao22_1"), "Y", word_select)
        plan.connect(spare(word_group, "ao22_2"), "A1", load)
        plan.connect(spare(word_group, "ao22_2"), "A2", word_select)
        plan.connect(spare(word_group, "ao22_2"), "B1", hold)
        plan.connect(spare(word_group, "ao22_2"), "B2", word_shift)
        plan.connect(spare(word_group, "ao22_2"), "Y", word_next)
        plan.connect(word_flop, "D", word_next)
        plan.connect(spare(word_group, "inv_1"), "A", word_qn)
        plan.connect(spare(word_group, "inv_1"), "Y", word_shift)
        plan.connect(buffer, "A", word_shift)
        body.extend(plan.lines[lines_before:])
        body.append(f"#   {word_flop} holds word_shift[{bit}] and {spare_flop} spare_shift[{bit}];")
        body.append(f"#   {buffer} starts the queue's push_shift[{bit}] chain, which keeps its wiring; {control_source} loses its A")

    # metal revision 2: the STATUS select moves from bit 28 to bit 29
    bit28 = plan.single(r"u_regs\.u_core\.response_data\[28\].*")
    bit29 = plan.single(r"u_regs\.u_core\.response_data\[29\].*")
    select_gate = "spare_g01_ao22_1"
    select_net = netlist.instances[bit28][1]["D"]
    if netlist.driver.get(select_net, (None,))[0] != select_gate:
        fail(f"STATUS[28] is not loaded from {select_gate}")
    old_28 = netlist.instances[select_gate][1]["B1"]
    old_29 = netlist.instances[bit29][1]["D"]
    body.append("\n# metal revision 2: release 1.4's select term moves from STATUS[28] to [29]")
    lines_before = len(plan.lines)
    plan.connect(bit28, "D", old_28)
    plan.connect(select_gate, "B1", old_29)
    plan.connect(bit29, "D", select_net)
    plan.kind(select_net, "reroute")
    plan.kind(old_28, "reroute")
    body.extend(plan.lines[lines_before:])

    nets = ["\n# nets, with their layers in release 1.4"]
    held = set(args.held)
    for kind in ("tap", "reroute", "new"):
        for net in sorted(name for name, value in plan.nets.items() if value == kind):
            found = sorted(layers.get(net, set()))
            note = f"  # {' '.join(found)}" if found else ""
            nets.append(f"{kind} {net}{note}")
            if kind != "new" and found and held & set(found):
                fail(f"listed net {net} has wiring on {' '.join(sorted(held & set(found)))}")
    with open(args.out, "w") as handle:
        handle.write("\n".join(header + nets + body) + "\n")
    counts = {kind: sum(1 for value in plan.nets.values() if value == kind) for kind in ("tap", "reroute", "new")}
    print(f"eco3_plan: {len(plan.lines)} pins, {counts['tap']} tapped, {counts['reroute']} rerouted and "
          f"{counts['new']} new nets, written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
