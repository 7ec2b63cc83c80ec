#!/usr/bin/env python3
"""Route only the nets whose pins changed, with every other wire held.

The router moves wires that are already routed when it needs room, and a
fixed status does not stop it. So the routing runs in a scratch copy of the
patched layout in which every net that keeps its wiring is a special net,
its wires and vias written as special wiring, which the router treats as
fixed shapes of another net. Only the changed nets are left as routable
nets. Their new wiring is then spliced into the patched layout, whose other
wires are those of the start, untouched.

  hold_wires.py hold --def PATCHED.def --nets CHANGED.txt --lef TECH.lef --out SCRATCH.def
  hold_wires.py release --drc ROUTE_DRC.rpt --nets ROUTE.txt --released RELEASED.txt [--def PATCHED.def]
  hold_wires.py splice --def PATCHED.def --routed SCRATCH_ROUTED.def --nets ROUTE.txt --out OUT.def

Where the router leaves a violation against a held net that it cannot move,
release adds that net to the nets to route (and to RELEASED.txt); where the
violations lie between routable nets only, it releases the held signal nets
with wires within half a micron of them; clock nets stay held. It exits with 3 so that the caller routes
again, and with 0 when it added none.
"""

import argparse
import re
import sys


def read_widths(lef):
    """Default wire width of each routing layer, in microns."""
    widths = {}
    layer = None
    kind = None
    with open(lef) as f:
        for line in f:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "LAYER" and len(words) == 2:
                layer, kind = words[1], None
            elif words[0] == "TYPE" and layer:
                kind = words[1]
            elif words[0] == "WIDTH" and layer and kind == "ROUTING" and layer not in widths:
                widths[layer] = float(words[1])
            elif words[0] == "END" and len(words) == 2 and words[1] == layer:
                layer = None
    return widths


def sections(lines):
    """Index of each section's first and END line."""
    marks = {}
    for i, line in enumerate(lines):
        m = re.match(r"^(NETS|SPECIALNETS|NONDEFAULTRULES|UNITS)\b", line)
        if m and m.group(1) not in marks:
            marks[m.group(1)] = [i, None]
        m = re.match(r"^END (NETS|SPECIALNETS|NONDEFAULTRULES)\b", line)
        if m:
            marks[m.group(1)][1] = i
    return marks


def split_nets(lines, start, end):
    """Net records between a section's header and its END line."""
    nets = []
    current = None
    for line in lines[start + 1:end]:
        if line.lstrip().startswith("- "):
            current = [line]
            nets.append(current)
        elif current is not None:
            current.append(line)
    return nets


def net_name(record):
    return record[0].split()[1]


def read_ndr(lines, marks, dbu):
    rules = {}
    if "NONDEFAULTRULES" not in marks:
        return rules
    start, end = marks["NONDEFAULTRULES"]
    rule = None
    for line in lines[start + 1:end]:
        words = line.split()
        if words[:1] == ["-"]:
            rule = words[1]
            rules[rule] = {}
        elif rule and words[:2] == ["+", "LAYER"] and "WIDTH" in words:
            rules[rule][words[2]] = int(words[words.index("WIDTH") + 1])
    return rules


POINT = re.compile(r"\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+([-\d]+))?\s*\)")


def to_special(record, widths, ndr, dbu):
    """A routed net's record as a special net with the same shapes."""
    text = " ".join(line.strip() for line in record)
    head, _, rest = text.partition("+ ROUTED")
    if not rest:
        return None
    head = head.rstrip()
    rule = None
    m = re.search(r"\+ NONDEFAULTRULE (\S+)", head)
    if m:
        rule = m.group(1)
    use = ""
    m = re.search(r"\+ USE (\S+)", head)
    if m:
        use = " + USE " + m.group(1)
    connections = re.sub(r"\s*\+.*$", "", head)
    rest = rest.strip()
    if rest.endswith(";"):
        rest = rest[:-1]
    # anything after the wiring (+ SOURCE, + WEIGHT, ...) is left out
    wiring = re.split(r"\s\+\s", " " + rest)[0]
    statements = re.split(r"\bNEW\b", wiring)
    paths = []
    rects = []
    for statement in statements:
        words = statement.split()
        if not words:
            continue
        layer = words[0]
        body = statement.split(None, 1)[1] if len(words) > 1 else ""
        taper = False
        if body.startswith("TAPER"):
            taper = True
            body = body[len("TAPER"):].strip()
        if re.search(r"\b(VIRTUAL|MASK|STYLE|TAPERRULE)\b", body):
            raise ValueError("wiring that this script does not convert in %s: %s" % (net_name(record), statement))
        width = int(round(widths[layer] * dbu)) if layer in widths else 0
        if rule and not taper and layer in ndr.get(rule, {}):
            width = ndr[rule][layer]
        tokens = re.findall(r"\([^)]*\)|RECT\s*\([^)]*\)|\S+", body)
        points = []
        x = y = None
        i = 0
        while i < len(tokens):
            tok = tokens[i]
            if tok.startswith("RECT"):
                dx1, dy1, dx2, dy2 = (int(v) for v in re.findall(r"-?\d+", tok))
                rects.append("+ RECT %s ( %d %d ) ( %d %d )" % (layer, x + dx1, y + dy1, x + dx2, y + dy2))
            elif tok.startswith("("):
                m = POINT.match(tok)
                if not m:
                    raise ValueError("unread point %s in %s" % (tok, net_name(record)))
                px = x if m.group(1) == "*" else int(m.group(1))
                py = y if m.group(2) == "*" else int(m.group(2))
                ext = m.group(3)
                x, y = px, py
                points.append((px, py, ext))
            else:
                # a via at the last point
                paths.append("NEW %s 0 ( %d %d ) %s" % (layer, x, y, tok))
            i += 1
        if len(points) >= 2:
            half = width // 2
            for (x1, y1, e1), (x2, y2, e2) in zip(points, points[1:]):
                a = e1 if e1 is not None else str(half)
                b = e2 if e2 is not None else str(half)
                paths.append("NEW %s %d ( %d %d %s ) ( %d %d %s )" % (layer, width, x1, y1, a, x2, y2, b))
    lines = ["    %s%s" % (connections, use)]
    if paths:
        first = paths[0].replace("NEW ", "", 1)
        lines.append("      + ROUTED %s" % first)
        lines.extend("        %s" % p for p in paths[1:])
    lines.extend("      %s" % r for r in rects)
    lines[-1] += " ;"
    return [line + "\n" for line in lines]


def hold(args):
    lines = open(args.def_file).readlines()
    changed = set(line.strip() for line in open(args.nets) if line.strip())
    widths = read_widths(args.lef)
    marks = sections(lines)
    dbu = None
    for line in lines:
        m = re.match(r"^UNITS DISTANCE MICRONS (\d+)", line)
        if m:
            dbu = int(m.group(1))
            break
    if dbu is None:
        sys.exit("no UNITS line in %s" % args.def_file)
    ndr = read_ndr(lines, marks, dbu)
    nets = split_nets(lines, *marks["NETS"])
    specials = split_nets(lines, *marks["SPECIALNETS"])
    routable = []
    held = []
    unrouted = 0
    found = set()
    for record in nets:
        name = net_name(record)
        if name in changed:
            found.add(name)
            routable.append(record)
            continue
        converted = to_special(record, widths, ndr, dbu)
        if converted is None:
            unrouted += 1
            continue
        held.append(converted)
    missing = changed - found
    if missing:
        sys.exit("changed nets not in %s: %s" % (args.def_file, sorted(missing)[:5]))
    s_start, s_end = marks["SPECIALNETS"]
    n_start, n_end = marks["NETS"]
    out = lines[:s_start]
    out.append("SPECIALNETS %d ;\n" % (len(specials) + len(held)))
    for record in specials:
        out.extend(record)
    for record in held:
        out.extend(record)
    out.extend(lines[s_end:n_start])
    out.append("NETS %d ;\n" % len(routable))
    for record in routable:
        out.extend(record)
    out.extend(lines[n_end:])
    with open(args.out, "w") as f:
        f.writelines(out)
    print("held %d nets as special wiring, %d to route, %d without wiring left out"
          % (len(held), len(routable), unrouted))


def splice(args):
    lines = open(args.def_file).readlines()
    routed_lines = open(args.routed).readlines()
    changed = set(line.strip() for line in open(args.nets) if line.strip())
    marks = sections(lines)
    routed_marks = sections(routed_lines)
    routed = {net_name(r): r for r in split_nets(routed_lines, *routed_marks["NETS"])}
    missing = changed - set(routed)
    if missing:
        sys.exit("routed layout lacks nets: %s" % sorted(missing)[:5])
    n_start, n_end = marks["NETS"]
    out = lines[:n_start + 1]
    replaced = 0
    for record in split_nets(lines, n_start, n_end):
        name = net_name(record)
        if name in changed:
            out.extend(routed[name])
            replaced += 1
        else:
            out.extend(record)
    out.extend(lines[n_end:])
    with open(args.out, "w") as f:
        f.writelines(out)
    print("spliced the wiring of %d nets" % replaced)


def wire_boxes(record):
    """Rectangles (layer, x0, y0, x1, y1) of a regular net's wiring, vias as points."""
    text = " ".join(line.strip() for line in record)
    _, _, rest = text.partition("+ ROUTED")
    boxes = []
    for statement in re.split(r"\bNEW\b", rest):
        words = statement.split()
        if not words:
            continue
        layer = words[0]
        pts = []
        x = y = None
        for m in POINT.finditer(statement):
            x = x if m.group(1) == "*" else int(m.group(1))
            y = y if m.group(2) == "*" else int(m.group(2))
            pts.append((x, y))
        if pts:
            xs = [p[0] for p in pts]
            ys = [p[1] for p in pts]
            boxes.append((layer, min(xs), min(ys), max(xs), max(ys)))
    return boxes


def release(args):
    nets = [line.strip() for line in open(args.nets) if line.strip()]
    routed = set(nets)
    added = []
    count = 0
    spots = []
    for line in open(args.drc):
        if line.startswith("violation type:"):
            count += 1
        m = re.match(r"\s*srcs:(.*)", line)
        if m:
            for src in m.group(1).split():
                kind, _, name = src.partition(":")
                if kind == "net" and name not in routed and name not in ("VDD", "VSS") \
                        and not name.startswith("clknet"):
                    routed.add(name)
                    added.append(name)
        m = re.match(r"\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)", line)
        if m:
            spots.append((m.group(5), *(float(v) for v in m.group(1, 2, 3, 4))))
    if count and not added and args.def_file and args.margin > 0:
        # the violations lie between routable nets: the held wires next to
        # them are released, so that the router has room to move
        lines = open(args.def_file).readlines()
        marks = sections(lines)
        dbu = next(int(m.group(1)) for m in (re.match(r"^UNITS DISTANCE MICRONS (\d+)", l) for l in lines) if m)
        near = args.margin * dbu
        for record in split_nets(lines, *marks["NETS"]):
            name = net_name(record)
            if name in routed or "+ USE CLOCK" in record[0]:
                continue
            for layer, x0, y0, x1, y1 in wire_boxes(record):
                if any(x0 - near <= sx1 * dbu and x1 + near >= sx0 * dbu and
                       y0 - near <= sy1 * dbu and y1 + near >= sy0 * dbu
                       for _, sx0, sy0, sx1, sy1 in spots):
                    routed.add(name)
                    added.append(name)
                    break
    with open(args.nets, "a") as f:
        for name in added:
            f.write(name + "\n")
    with open(args.released, "a") as f:
        for name in added:
            f.write(name + "\n")
    print("%d violations left; %d held nets released for routing: %s" % (count, len(added), " ".join(added)))
    return 3 if added else 0


def main():
    ap = argparse.ArgumentParser()
    sub = ap.add_subparsers(dest="command", required=True)
    h = sub.add_parser("hold")
    h.add_argument("--def", dest="def_file", required=True)
    h.add_argument("--nets", required=True)
    h.add_argument("--lef", required=True)
    h.add_argument("--out", required=True)
    r = sub.add_parser("release")
    r.add_argument("--drc", required=True)
    r.add_argument("--nets", required=True)
    r.add_argument("--released", required=True)
    r.add_argument("--def", dest="def_file", help="the patched layout, for held wires near a violation")
    r.add_argument("--margin", type=float, default=0.5, help="microns around a violation")
    s = sub.add_parser("splice")
    s.add_argument("--def", dest="def_file", required=True)
    s.add_argument("--routed", required=True)
    s.add_argument("--nets", required=True)
    s.add_argument("--out", required=True)
    args = ap.parse_args()
    if args.command == "hold":
        hold(args)
    elif args.command == "release":
        sys.exit(release(args))
    else:
        splice(args)


if __name__ == "__main__":
    main()
