#!/usr/bin/env python3
"""Splices the wiring of the changed nets, routed in the scratch session, into
the patched DEF.

New nets and nets that lost a pin take the scratch wiring whole; a branch is
added to the net's own wiring. The router's markers where a branch meets the
net's held wiring (a different net in the scratch session only) are set
apart; any other marker, a changed net left unrouted, or wiring outside M2 to
M4 and the vias V1 to V3 fails.

    splice.py ECO_DIR OUT_DEF
"""
import re
import sys

ALLOWED_WIRES = {"M2", "M3", "M4"}
ALLOWED_VIAS = {"VIA12", "VIA23", "VIA34"}


class SpliceError(Exception):
    pass


def net_entries(text, path):
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        raise SpliceError("%s has no NETS section" % path)
    body = text[text.index("\n", start + 1) + 1:end + 1]
    entries = {}
    for match in re.finditer(r"^    - (\S+)(.*?;)\s*$", body, re.M | re.S):
        entries[match.group(1).replace("\\", "")] = (match.start() + start, match.group(0))
    return start, end, entries


def wiring(entry):
    match = re.search(r"\+ (ROUTED|FIXED|COVER) ", entry)
    if not match:
        return None
    return entry[match.start():].rstrip().rstrip(";").rstrip()


def check_layers(name, routes):
    for layer, rest in re.findall(r"(?:ROUTED|NEW) (\S+) (.*)", routes):
        vias = re.findall(r"\b(VIA\w+)\b", rest)
        for via in vias:
            if via not in ALLOWED_VIAS:
                raise SpliceError("%s takes the via %s, outside V1 to V3" % (name, via))
        wire = re.sub(r"\b(VIA\w+)\b", "", rest)
        points = re.findall(r"\(", wire)
        if ("RECT" in wire or len(points) > 1) and layer not in ALLOWED_WIRES:
            raise SpliceError("%s has wiring on %s, outside M2 to M4" % (name, layer))


# The router draws its own wire over the anchor, which is the net's old wire:
# such segments are left out, and the rest of the branch joins as NEW paths.
def drop_on_anchor(routes, anchor):
    layer, x0, y0, x1, y1 = anchor
    kept = []
    dropped = 0
    for element in re.split(r"\s*(?:\+ ROUTED|\+ FIXED|\+ COVER|NEW) ", " " + routes):
        element = element.strip()
        if not element:
            continue
        match = re.match(r"(\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)$", element)
        if match and match.group(1) == layer:
            ax, ay = int(match.group(2)), int(match.group(3))
            bx = ax if match.group(4) == "*" else int(match.group(4))
            by = ay if match.group(5) == "*" else int(match.group(5))
            if all(x0 <= x <= x1 for x in (ax, bx)) and all(y0 <= y <= y1 for y in (ay, by)):
                dropped += 1
                continue
        kept.append("NEW " + element)
    return "\n      ".join(kept), dropped


def markers(path, anchors):
    with open(path) as handle:
        text = handle.read()
    real = []
    apart = 0
    for kind, sources, box, layer in re.findall(
            r"violation type: (.*?)\n\s*srcs: (.*?)\n\s*bbox = (.*?) on Layer (\S+)", text):
        nets = {name[len("eco_held_"):] if name.startswith("eco_held_") else name
                for name in re.findall(r"net:(\S+)", sources)}
        coordinates = [float(value) for value in re.findall(r"-?\d+\.\d+", box)]
        same_net = len(nets) == 1 and "iterm:" not in sources and "obs:" not in sources
        if same_net and kind == "Min Area":
            net = next(iter(nets))
            anchor = anchors.get(net)
            same_net = anchor is not None and anchor[0] == layer and not (
                coordinates[2] * 1000 < anchor[1] or coordinates[0] * 1000 > anchor[3]
                or coordinates[3] * 1000 < anchor[2] or coordinates[1] * 1000 > anchor[4])
        if same_net:
            apart += 1
        else:
            real.append("%s on %s at %s (%s)" % (kind, layer, box, sources))
    return real, apart


def main():
    if len(sys.argv) != 3:
        print(__doc__)
        return 2
    eco_dir, out_def = sys.argv[1:]
    try:
        plan = {}
        with open(eco_dir + "/route_nets.txt") as handle:
            for line in handle:
                fields = line.split()
                if fields:
                    plan[fields[1]] = fields[0]
        anchors = {}
        with open(eco_dir + "/anchors.txt") as handle:
            for line in handle:
                name, layer, x0, y0, x1, y1 = line.split()
                anchors[name] = (layer, int(x0), int(y0), int(x1), int(y1))
        real, apart = markers(eco_dir + "/route_drc.rpt", anchors)
        if real:
            raise SpliceError("%d router markers: %s" % (len(real), "; ".join(real[:5])))

        with open(eco_dir + "/patched.def") as handle:
            patched = handle.read()
        with open(eco_dir + "/scratch.def") as handle:
            scratch = handle.read()
        _, _, scratch_nets = net_entries(scratch, "scratch.def")
        _, _, patched_nets = net_entries(patched, "patched.def")

        replacements = []
        dropped_total = 0
        for name, kind in plan.items():
            if name not in scratch_nets or name not in patched_nets:
                raise SpliceError("%s is missing from the scratch or the patched DEF" % name)
            routes = wiring(scratch_nets[name][1])
            if routes is None:
                raise SpliceError("%s was not routed" % name)
            check_layers(name, routes)
            position, entry = patched_nets[name]
            old = wiring(entry)
            if kind == "branch":
                if old is None:
                    raise SpliceError("%s lost its own wiring" % name)
                if name not in anchors:
                    raise SpliceError("%s has no anchor" % name)
                routes, dropped = drop_on_anchor(routes, anchors[name])
                dropped_total += dropped
                new_entry = entry.rstrip().rstrip(";").rstrip() + "\n      " + routes + " ;"
            else:
                if old is not None:
                    raise SpliceError("%s still has wiring in the patched DEF" % name)
                new_entry = entry.rstrip().rstrip(";").rstrip() + "\n      " + routes + " ;"
            replacements.append((position, entry, new_entry))
    except (OSError, ValueError, SpliceError) as error:
        print("FAIL splice: %s" % error)
        return 1

    out = patched
    for position, entry, new_entry in sorted(replacements, key=lambda item: -item[0]):
        index = out.index(entry, position)
        out = out[:index] + new_entry + out[index + len(entry):]
    with open(out_def, "w") as handle:
        handle.write(out)
    kinds = {kind: sum(1 for value in plan.values() if value == kind) for kind in ("new", "reroute", "branch")}
    print("splice: %d new nets, %d routed again, %d branches (%d segments over their anchors left out); %d markers "
          "where a branch meets its own held wiring set apart, no other marker"
          % (kinds["new"], kinds["reroute"], kinds["branch"], dropped_total, apart))
    return 0


if __name__ == "__main__":
    sys.exit(main())
