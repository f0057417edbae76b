#!/usr/bin/env python3
# ==============================================================================
# leg_layers.py
# Routed wire of each round-trip leg by metal layer, from the top's DEF
# ==============================================================================
#
# Usage (make floorplan-note):
#   python3 scripts/leg_layers.py LEGS_SS.txt TOP.def OUT.csv
#
# LEGS_SS.txt is the setup path of every leg at SS from floorplan_note.tcl,
# one Tcl list a line: key, setup and hold slack, and the path's pins as
# {name direction} pairs. Each top-level net on a path is looked up in the
# top's routed DEF by the pin that drives it, and the lengths of its routed
# segments are added by layer. Nets inside a partition are not in the top's
# DEF and are left out, as are the vias. A net's whole length is counted,
# branches to other loads included, so a leg's figure is an upper bound of
# the wire that its path uses on each layer. Every net on a path must be
# found, or the script fails.

import re
import sys

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]


def tcl_list(text):
    """Split one Tcl list into its elements, with braces nested."""
    items, depth, word = [], 0, ""
    for char in text:
        if char == "{":
            if depth:
                word += char
            depth += 1
        elif char == "}":
            depth -= 1
            if depth:
                word += char
        elif char.isspace() and not depth:
            if word:
                items.append(word)
            word = ""
        else:
            word += char
    if depth:
        raise ValueError("unbalanced braces in: " + text[:80])
    if word:
        items.append(word)
    return items


def plain(name):
    """A DEF name without its escapes, as the timer gives it."""
    return name.replace("\\", "")


def read_def(path, wanted):
    """Per-layer routed length in DEF units of each net that drives a wanted pin."""
    nets, unit = {}, None
    in_nets = False
    current, pins, lengths, layer, last = None, [], {}, None, None
    with open(path) as handle:
        for line in handle:
            if unit is None and line.startswith("UNITS DISTANCE MICRONS"):
                unit = float(line.split()[3])
            if line.startswith("NETS "):
                in_nets = True
                continue
            if not in_nets:
                continue
            if line.startswith("END NETS"):
                break
            text = line.strip()
            if text.startswith("- "):
                current, pins, lengths, layer, last = text.split()[1], [], {}, None, None
                text = text[2 + len(current) + 1:]
            pins += [(plain(i), p) for i, p in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text)
                     if not re.match(r"^-?\d", i) and i != "*"]
            for word in re.finditer(r"(?:ROUTED|NEW)\s+(M\d)|\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", text):
                if word.group(1):
                    layer, last = word.group(1), None
                    continue
                x, y = word.group(2), word.group(3)
                if last is not None:
                    x = last[0] if x == "*" else float(x)
                    y = last[1] if y == "*" else float(y)
                    lengths[layer] = lengths.get(layer, 0.0) + abs(x - last[0]) + abs(y - last[1])
                else:
                    x, y = float(x), float(y)
                last = (x, y)
            if text.endswith(";") and current is not None:
                for inst, pin in pins:
                    if (inst, pin) in wanted:
                        nets[(inst, pin)] = (current, lengths)
                current = None
    if unit is None:
        raise ValueError("no UNITS DISTANCE MICRONS in " + path)
    return nets, unit


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: leg_layers.py LEGS_SS.txt TOP.def OUT.csv")
    legs, wanted = [], set()
    with open(sys.argv[1]) as handle:
        for line in handle:
            if not line.strip():
                continue
            key, _setup, _hold, pins = tcl_list(line)
            points = []
            for pin in tcl_list(pins):
                name, _direction = tcl_list(pin)
                if re.match(r"^u_part\d/", name) or "/" not in name:
                    continue
                inst, _, port = name.rpartition("/")
                points.append((inst, port))
                wanted.add((inst, port))
            legs.append((key, points))
    if not legs:
        sys.exit("LEG FAIL: no legs in " + sys.argv[1])
    nets, unit = read_def(sys.argv[2], wanted)
    missing = sorted(wanted - set(nets))
    if missing:
        sys.exit("LEG FAIL: %d path pins not found in the DEF, the first %s/%s"
                 % (len(missing), missing[0][0], missing[0][1]))
    with open(sys.argv[3], "w") as out:
        out.write("leg,top_nets," + ",".join(l + "_um" for l in LAYERS) + "\n")
        for key, points in legs:
            total, seen = {}, set()
            for point in points:
                name, lengths = nets[point]
                if name in seen:
                    continue
                seen.add(name)
                for layer, length in lengths.items():
                    total[layer] = total.get(layer, 0.0) + length
            out.write("%s,%d,%s\n" % (key.replace(",", ";"), len(seen),
                                      ",".join("%.1f" % (total.get(l, 0.0) / unit) for l in LAYERS)))
    print("leg: %d legs written to %s" % (len(legs), sys.argv[3]))


if __name__ == "__main__":
    main()
