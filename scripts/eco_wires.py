#!/usr/bin/env python3
"""Compare the signal wiring of two routed DEFs of one design, net by net.

A net is unchanged, extended (every old wire, via and patch is still there,
with new wiring beside it) or rerouted. The check fails when a net that the
connection list does not name has changed, when a tapped net lost any of its
old wiring, or when any change reaches a held layer. Signal nets named with
--neighbours, which the router moved aside, may change as well; a clock net
never may.
"""
import argparse
import re
import sys
from collections import defaultdict


def read_nets(path):
    text = open(path).read()
    start = text.index("\nNETS ")
    end = text.index("END NETS", start)
    nets = {}
    clocks = set()
    for block in text[start:end].split(";"):
        match = re.search(r"^\s*-\s+(\S+)", block, re.M)
        if match:
            name = match.group(1).replace("\\", "")
            nets[name] = parse_routing(block)
            if re.search(r"\+\s*USE\s+CLOCK\b", block):
                clocks.add(name)
    read_nets.clocks = clocks
    return nets


def parse_routing(block):
    """Segments, vias and patches of a net's regular wiring."""
    shapes = {"segments": [], "vias": [], "rects": []}
    routed = re.search(r"\+\s*(ROUTED|FIXED|COVER)\s(.*)", block, re.S)
    if not routed:
        return shapes
    body = re.split(r"\n\s*\+\s*(?!ROUTED|FIXED|COVER)", routed.group(2))[0]
    for part in re.split(r"\bNEW\b", body):
        tokens = part.replace("(", " ( ").replace(")", " ) ").split()
        if not tokens:
            continue
        layer = tokens[0]
        points = []
        index = 1
        last = None
        while index < len(tokens):
            token = tokens[index]
            if token == "(":
                close = tokens.index(")", index)
                values = tokens[index + 1:close]
                if len(points) and tokens[index - 1] == "RECT":
                    pass
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                last = (x, y)
                points.append(last)
                index = close + 1
            elif token == "RECT":
                close = tokens.index(")", index)
                box = tuple(int(value) for value in tokens[index + 2:close])
                shapes["rects"].append((layer, last, box))
                index = close + 1
            elif token in ("TAPER", "VIRTUAL", "MASK"):
                index += 2 if token in ("VIRTUAL", "MASK") else 1
            elif token == "TAPERRULE" or token == "STYLE":
                index += 2
            else:
                shapes["vias"].append((layer, token, last))
                index += 1
        for first, second in zip(points, points[1:]):
            if first != second:
                shapes["segments"].append((layer, first, second))
    return shapes


def intervals(segments):
    """Segments by layer and line, as merged intervals."""
    lines = defaultdict(list)
    for layer, (x1, y1), (x2, y2) in segments:
        if y1 == y2:
            lines[(layer, "h", y1)].append((min(x1, x2), max(x1, x2)))
        elif x1 == x2:
            lines[(layer, "v", x1)].append((min(y1, y2), max(y1, y2)))
        else:
            lines[(layer, "d", (x1, y1, x2, y2))].append((0, 0))
    merged = {}
    for key, spans in lines.items():
        spans.sort()
        result = [list(spans[0])]
        for low, high in spans[1:]:
            if low <= result[-1][1]:
                result[-1][1] = max(result[-1][1], high)
            else:
                result.append([low, high])
        merged[key] = result
    return merged


def via_layers_of(via, via_layers):
    match = re.match(r"VIA(\d)(\d)", via)
    if via in via_layers:
        return set(via_layers[via])
    if match:
        return {f"M{match.group(1)}", f"V{match.group(1)}", f"M{match.group(2)}"}
    raise SystemExit(f"eco_wires: no layers known for via {via}")


def difference(old, new, via_layers):
    """Wiring of old that new no longer holds: wires, vias and patches, each
    as (kind, layers, text). A wire counts as held where a wire of new on
    the same layer and line covers it."""
    missing = []
    new_lines = intervals(new["segments"])
    for key, spans in intervals(old["segments"]).items():
        for low, high in spans:
            if not any(a <= low and high <= b for a, b in new_lines.get(key, [])):
                missing.append(("wire", {key[0]}, f"{key[0]} {key[1]} {key[2]} {low}..{high}"))
    new_vias = set(new["vias"])
    missing += [("via", via_layers_of(via, via_layers), f"{via} at {point}")
                for layer, via, point in old["vias"] if (layer, via, point) not in new_vias]
    new_rects = set(new["rects"])
    missing += [("patch", {layer}, f"patch {layer} at {point}")
                for layer, point, box in old["rects"] if (layer, point, box) not in new_rects]
    return missing


def layers_of(shapes, via_layers):
    used = {layer for layer, _, _ in shapes["segments"]} | {layer for layer, _, _ in shapes["rects"]}
    for _, via, _ in shapes["vias"]:
        used |= via_layers_of(via, via_layers)
    return used


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--start", required=True, help="routed DEF before the change")
    parser.add_argument("--final", required=True, help="routed DEF after it")
    parser.add_argument("--connections", required=True, help="connection list: lines 'tap NET', 'reroute NET', 'new NET'")
    parser.add_argument("--held", nargs="*", default=[], help="layers that no change may reach (wires and cuts)")
    parser.add_argument("--via-layers", default="", help="via name prefix map, as NAME=LOWER,CUT,UPPER;...")
    parser.add_argument("--neighbours", nargs="*", default=[],
                        help="unlisted signal nets that the router may move aside")
    parser.add_argument("--report", help="file for the per-net table")
    args = parser.parse_args()

    listed = {}
    for line in open(args.connections):
        words = line.split("#")[0].split()
        if len(words) >= 2 and words[0] in ("tap", "reroute", "new"):
            listed[words[1]] = words[0]
    if not listed:
        raise SystemExit("eco_wires: the connection list names no net")

    via_layers = {}
    for item in filter(None, args.via_layers.split(";")):
        name, layers = item.split("=")
        via_layers[name] = layers.split(",")

    start = read_nets(args.start)
    clocks = read_nets.clocks
    final = read_nets(args.final)
    clocks |= read_nets.clocks
    neighbours = []
    failures = []
    rows = []
    changed = 0
    for name in sorted(set(start) | set(final)):
        old = start.get(name, {"segments": [], "vias": [], "rects": []})
        new = final.get(name, {"segments": [], "vias": [], "rects": []})
        if old == new:
            if listed.get(name) in ("tap", "reroute", "new"):
                rows.append((name, listed[name], "unchanged", ""))
            continue
        changed += 1
        missing = difference(old, new, via_layers)
        added = difference(new, old, via_layers)
        touched = set().union(*(layers for _, layers, _ in missing + added)) if missing or added else set()
        lost = [text for kind, _, text in missing if kind != "patch"]
        patches = [text for kind, _, text in missing if kind == "patch"]
        if name not in start:
            state = "new"
        elif not lost:
            state = "extended"
        else:
            state = "rerouted"
        note = f", {len(patches)} patches re-made" if state == "extended" and patches else ""
        held = sorted(set(args.held) & touched)
        rows.append((name, listed.get(name, "-"), state + note, " ".join(sorted(touched))))
        if name not in listed and (name in clocks or name not in args.neighbours):
            failures.append(f"{name}: {state}, but not on the connection list")
        elif name not in listed:
            neighbours.append(name)
        if listed.get(name) == "tap" and lost:
            failures.append(f"{name}: a tapped net lost {len(lost)} pieces of its wiring, first {lost[0]}")
        if held:
            failures.append(f"{name}: {state} on held layers {' '.join(held)}")

    lines = [f"{'net':28} {'listed':8} {'wiring':30} layers changed"]
    lines += [f"{name:28} {kind:8} {state:30} {layers}" for name, kind, state, layers in rows]
    lines.append(f"{changed} nets with changed wiring, {len(listed)} on the connection list, "
                 f"{len(neighbours)} named neighbours moved aside")
    if args.report:
        open(args.report, "w").write("\n".join(lines) + "\n")
    print("\n".join(lines))
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print(f"eco_wires: FAIL, {len(failures)} problems")
        return 1
    print("eco_wires: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
