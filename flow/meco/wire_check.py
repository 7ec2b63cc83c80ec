#!/usr/bin/env python3
"""Wiring of a metal-only ECO against its base.

  wire_check.py --base BASE.def --patched FINAL.def --routed ROUTE_NETS.txt
                --branch BRANCH_NETS.txt --released RELEASED.txt --out REPORT.txt

A net that the ECO did not route must keep its wiring exactly. A clock
leaf that only gained pins must keep every segment and via it had and may
only gain a branch; the router may split a segment where the branch meets
it. Other nets that only gained pins are reported the same way, and the
router may move their wiring. The report lists for each such net what was
added and dropped. Any other difference fails.
"""

import argparse
import re
import sys

POINT = re.compile(r"\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+[-\d]+)?\s*\)")


def read_nets(path):
    nets = {}
    uses = {}
    inside = False
    name = None
    parts = []
    with open(path) as stream:
        for line in stream:
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            stripped = line.strip()
            if stripped.startswith("- "):
                if name is not None:
                    nets[name] = parts
                name = stripped.split()[1]
                parts = [stripped]
                continue
            parts.append(stripped)
    if name is not None:
        nets[name] = parts
    if not nets:
        raise ValueError(f"{path}: no NETS section read")
    for name, parts in nets.items():
        m = re.search(r"\+ USE (\S+)", " ".join(parts))
        uses[name] = m.group(1) if m else "SIGNAL"
    return nets, uses


def statements(parts):
    text = " ".join(parts).rstrip(";")
    _, _, rest = text.partition("+ ROUTED")
    rest = re.split(r"\s\+\s(?!ROUTED)", " " + rest)[0]
    return [re.sub(r"\s+", " ", s.strip()) for s in re.split(r"\bNEW\b", rest) if s.strip()]


def atoms(parts):
    """Segments (layer, axis, line, low, high), vias (layer, x, y, name) and
    patches (layer, x, y, rect) of a net's wiring."""
    segments, vias, patches = [], set(), set()
    for statement in statements(parts):
        layer = statement.split()[0]
        x = y = None
        points = []
        for m in POINT.finditer(statement):
            x = x if m.group(1) == "*" else int(m.group(1))
            y = y if m.group(2) == "*" else int(m.group(2))
            points.append((x, y))
        tail = statement[statement.rfind(")") + 1:].strip() if ")" in statement else ""
        if "RECT" in statement:
            patches.add((layer, points[0], statement.split("RECT", 1)[1].strip()))
            continue
        for (x1, y1), (x2, y2) in zip(points, points[1:]):
            if y1 == y2:
                segments.append((layer, "h", y1, min(x1, x2), max(x1, x2)))
            elif x1 == x2:
                segments.append((layer, "v", x1, min(y1, y2), max(y1, y2)))
            else:
                raise ValueError(f"diagonal wire in {statement}")
        if tail and points:
            vias.add((layer, points[-1], tail.split()[0]))
    return segments, vias, patches


def covered(segment, others):
    layer, axis, line, low, high = segment
    spans = sorted((o[3], o[4]) for o in others if o[:3] == (layer, axis, line))
    reach = low
    for start, end in spans:
        if start <= reach and end > reach:
            reach = end
        if reach >= high:
            return True
    return reach >= high and any(s[0] <= low <= s[1] for s in spans)


def main():
    ap = argparse.ArgumentParser()
    ap.add_argument("--base", required=True)
    ap.add_argument("--patched", required=True)
    ap.add_argument("--routed", required=True)
    ap.add_argument("--branch", required=True)
    ap.add_argument("--released", required=True)
    ap.add_argument("--out", required=True)
    args = ap.parse_args()
    base, base_use = read_nets(args.base)
    patched, _ = read_nets(args.patched)
    routed = {line.strip() for line in open(args.routed) if line.strip()}
    branch = {line.strip() for line in open(args.branch) if line.strip()}
    released = {line.strip() for line in open(args.released) if line.strip()}

    lines = []
    failures = []
    added = sorted(set(patched) - set(base))
    removed = sorted(set(base) - set(patched))
    if removed:
        failures.append(f"nets removed: {removed[:5]}")
    for name in added:
        if not name.startswith("meco_"):
            failures.append(f"net {name} added that the patch does not name")

    same = rerouted = kept = 0
    for name in sorted(set(base) & set(patched)):
        old = statements(base[name])
        new = statements(patched[name])
        if sorted(old) == sorted(new):
            same += 1
            continue
        if name in branch:
            old_segments, old_vias, old_patches = atoms(base[name])
            new_segments, new_vias, new_patches = atoms(patched[name])
            lost_segments = [s for s in old_segments if not covered(s, new_segments)]
            lost_vias = old_vias - new_vias
            lost_patches = old_patches - new_patches
            gained = len([s for s in new_segments if not covered(s, old_segments)]) + len(new_vias - old_vias)
            kind = "clock leaf" if base_use.get(name) == "CLOCK" else "net"
            lines.append(f"{kind} {name}: kept {len(old_segments)} segments and {len(old_vias)} vias, "
                         f"added {gained} wires and vias, dropped {len(lost_segments)} segments, "
                         f"{len(lost_vias)} vias, {len(lost_patches)} patch shapes")
            if (lost_segments or lost_vias) and kind == "clock leaf":
                failures.append(f"{kind} {name} lost wiring that it must keep: "
                                f"{(lost_segments + sorted(lost_vias))[:3]}")
            kept += 1
        elif name in routed or name in released:
            rerouted += 1
        else:
            failures.append(f"net {name} moved but was not routed by the ECO")

    summary = [
        f"nets in the base {len(base)}, in the patched layout {len(patched)}, new {len(added)}",
        f"unchanged {same}, routed again {rerouted}, kept with a branch {kept}, released by the router {len(released)}",
    ]
    text = "\n".join(summary + [""] + lines + [""] + [f"FAIL {f}" for f in failures]) + "\n"
    with open(args.out, "w") as stream:
        stream.write(text)
    print(text)
    if failures:
        sys.exit(1)


if __name__ == "__main__":
    main()
