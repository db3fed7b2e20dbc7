#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

parser = argparse.ArgumentParser(
    description="Wiring of two routed DEFs of one level, net by net and layer by layer: which nets keep "
                "their pins but not their wiring, and how many wire pieces and vias each layer loses and gains.")
parser.add_argument("before", help="DEF of the earlier revision")
parser.add_argument("after", help="DEF of the later revision")
parser.add_argument("--lef", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                  "platforms/asap7/lef/asap7_tech_1x_201209.lef"),
                    help="technology LEF, for the layers of its vias")
parser.add_argument("--list", type=int, default=0, help="print this many names of the moved nets")
parser.add_argument("--moved-file", help="write every moved net's name to this file")
parser.add_argument("--nets-above", metavar="LAYER",
                    help="list each net that loses or gains wiring or vias above this metal layer")
args = parser.parse_args()


class Unreadable(Exception):
    pass


TOKEN = re.compile(r"[()]|[^\s()]+")


def plain(name):
    return name.replace("\\", "")


# DEF SECTIONS
def statements(text, keyword, path):
    match = re.search(rf"^\s*{keyword}\s+(\d+)\s*;\s*$(.*?)^\s*END\s+{keyword}\s*$", text, re.M | re.S)
    if not match:
        raise Unreadable(f"{path}: no {keyword} section")
    found = {}
    for statement in match.group(2).split(";"):
        tokens = TOKEN.findall(statement)
        if not tokens:
            continue
        if tokens[0] != "-" or len(tokens) < 2:
            raise Unreadable(f"{path}: {keyword} statement begins with {' '.join(tokens[:6])}")
        found[plain(tokens[1])] = tokens
    if len(found) != int(match.group(1)):
        raise Unreadable(f"{path}: {keyword} declares {match.group(1)} entries and holds {len(found)}")
    return found


def via_layers(lef, text, path):
    """Cut layer and pad layers of every via, from the technology LEF and the DEF's VIAS."""
    tech = Path(lef).read_text()
    cuts = set(re.findall(r"^\s*LAYER\s+(\S+)\s*$\s*TYPE\s+CUT\s*;", tech, re.M))
    layers = {}
    for name, body in re.findall(r"^\s*VIA\s+(\S+)[^\n]*\n(.*?)^\s*END\s+\1\s*$", tech, re.M | re.S):
        layers[name] = tuple(re.findall(r"^\s*LAYER\s+(\S+)\s*;", body, re.M))
    if re.search(r"^\s*VIAS\s+\d+\s*;", text, re.M):
        for name, tokens in statements(text, "VIAS", path).items():
            joined = " ".join(tokens)
            named = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", joined)
            layers[name] = named.groups() if named else tuple(dict.fromkeys(re.findall(r"\+ RECT (\S+)", joined)))
    if not cuts or not layers:
        raise Unreadable(f"{lef}: no cut layers or no vias")
    return {name: ([layer for layer in found if layer in cuts], [layer for layer in found if layer not in cuts])
            for name, found in layers.items()}


# WIRING OF A REGULAR NET
# Wires become straight pieces merged along their track, so that a wire
# written as two abutting segments equals the same wire written as one.
def point(tokens, index, previous, where):
    end = tokens.index(")", index)
    values = tokens[index + 1:end]
    if len(values) not in (2, 3):
        raise Unreadable(f"{where}: point ( {' '.join(values)} )")
    coordinates = []
    for axis, value in enumerate(values[:2]):
        if value == "*" and previous is not None:
            coordinates.append(previous[axis])
        elif re.fullmatch(r"-?\d+", value):
            coordinates.append(int(value))
        else:
            raise Unreadable(f"{where}: point ( {' '.join(values)} )")
    return tuple(coordinates), end + 1


def parse_net(tokens, where):
    pins = []
    index = 2
    while index < len(tokens) and tokens[index] == "(":
        end = tokens.index(")", index)
        pins.append(" ".join(tokens[index + 1:end]))
        index = end + 1
    tracks = defaultdict(list)
    others = Counter()
    while index < len(tokens):
        if tokens[index] != "+":
            raise Unreadable(f"{where}: unexpected {tokens[index]}")
        keyword = tokens[index + 1]
        index += 2
        if keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
            index = paths(tokens, index, tracks, others, where)
        elif keyword in ("USE", "SOURCE", "WEIGHT", "NONDEFAULTRULE"):
            index += 1
        else:
            raise Unreadable(f"{where}: + {keyword} is not read")
    pieces = Counter()
    for (layer, axis, fixed), spans in tracks.items():
        for low, high in merge(spans):
            pieces[("wire", layer, axis, fixed, low, high)] += 1
    return Counter(pins), pieces + others, tokens


def paths(tokens, index, tracks, others, where):
    while True:
        layer = tokens[index]
        index += 1
        if tokens[index] == "TAPER":
            index += 1
        elif tokens[index] in ("TAPERRULE", "STYLE", "MASK"):
            index += 2
        previous = None
        while index < len(tokens) and tokens[index] not in ("NEW", "+"):
            if tokens[index] == "(":
                here, index = point(tokens, index, previous, where)
                if previous is not None:
                    if here[1] == previous[1]:
                        tracks[(layer, "x", here[1])].append(tuple(sorted((here[0], previous[0]))))
                    elif here[0] == previous[0]:
                        tracks[(layer, "y", here[0])].append(tuple(sorted((here[1], previous[1]))))
                    else:
                        raise Unreadable(f"{where}: diagonal wire on {layer}")
                previous = here
            elif tokens[index] == "RECT" and previous is not None:
                end = tokens.index(")", index + 1)
                box = tuple(int(value) for value in tokens[index + 2:end])
                others[("patch", layer, previous, box)] += 1
                index = end + 1
            elif tokens[index] == "MASK":
                index += 2
            elif tokens[index] == "VIRTUAL":
                previous, index = point(tokens, index + 1, previous, where)
            elif previous is not None and re.fullmatch(r"[A-Za-z_]\S*", tokens[index]):
                others[("via", tokens[index], previous)] += 1
                index += 1
            else:
                raise Unreadable(f"{where}: unexpected {tokens[index]} on {layer}")
        if previous is None:
            raise Unreadable(f"{where}: a path on {layer} without a point")
        if index < len(tokens) and tokens[index] == "NEW":
            index += 1
            continue
        return index


def merge(spans):
    merged = []
    for low, high in sorted(spans):
        if merged and low <= merged[-1][1]:
            merged[-1][1] = max(merged[-1][1], high)
        else:
            merged.append([low, high])
    return [tuple(span) for span in merged]


def uncovered(pieces, cover):
    """Length of the wire pieces that the other version's pieces on the same track do not cover."""
    spans = defaultdict(list)
    for element in cover:
        if element[0] == "wire":
            spans[element[1:4]].append(element[4:6])
    length = 0
    for element in pieces:
        low, high = element[4:6]
        length += high - low
        for other_low, other_high in merge(spans.get(element[1:4], [])):
            length -= max(0, min(high, other_high) - max(low, other_low))
    return length


def read(path):
    if not Path(path).is_file():
        raise Unreadable(f"no {path}")
    text = Path(path).read_text()
    nets = {name: parse_net(tokens, f"{path}: {name}") for name, tokens in statements(text, "NETS", path).items()}
    special = {name: tokens for name, tokens in statements(text, "SPECIALNETS", path).items()}
    return text, nets, special


try:
    before_text, before, before_special = read(args.before)
    after_text, after, after_special = read(args.after)
    vias = via_layers(args.lef, before_text, args.before)
    vias.update(via_layers(args.lef, after_text, args.after))
except (Unreadable, OSError, ValueError) as error:
    print(f"FAIL wiring layers: unreadable: {error}")
    sys.exit(1)

# NET CLASSES
classes = {"same": [], "retext": [], "moved": [], "repinned": [], "removed": [], "added": []}
for name in sorted(before.keys() | after.keys()):
    if name not in after:
        classes["removed"].append(name)
    elif name not in before:
        classes["added"].append(name)
    elif before[name][0] != after[name][0]:
        classes["repinned"].append(name)
    elif before[name][1] != after[name][1]:
        classes["moved"].append(name)
    elif before[name][2] != after[name][2]:
        classes["retext"].append(name)
    else:
        classes["same"].append(name)
special_changed = sorted(name for name in before_special.keys() | after_special.keys()
                         if before_special.get(name) != after_special.get(name))

# CHANGES PER LAYER
# A via counts on its cut layer, and its pads count on the two metal layers
# apart from the wires, since a pad alone also changes that mask.
table = defaultdict(Counter)
per_net = defaultdict(Counter)
for group, names in (("moved", classes["moved"]),
                     ("changed", classes["repinned"] + classes["removed"] + classes["added"])):
    for name in names:
        old = before[name][1] if name in before else Counter()
        new = after[name][1] if name in after else Counter()
        for direction, gone, kept in (("removed", old - new, new), ("added", new - old, old)):
            for element in gone.elements():
                if element[0] == "via":
                    if element[1] not in vias:
                        print(f"FAIL wiring layers: via {element[1]} of {name} is defined nowhere")
                        sys.exit(1)
                    cuts, pads = vias[element[1]]
                    for cut in cuts:
                        table[cut][f"{group} vias {direction}"] += 1
                        per_net[name][(cut, direction)] += 1
                    for pad in pads:
                        table[pad][f"{group} pads {direction}"] += 1
                else:
                    kind = "wires" if element[0] == "wire" else "patches"
                    table[element[1]][f"{group} {kind} {direction}"] += 1
                    per_net[name][(element[1], direction)] += 1
            wires = [element for element in gone if element[0] == "wire"]
            for layer in {element[1] for element in wires}:
                table[layer][f"{group} length {direction}"] += uncovered(
                    [element for element in wires if element[1] == layer], kept)


def order(layer):
    return int(re.sub(r"\D", "", layer) or 0), layer.startswith("V")


def span(name):
    """Width and height in um of the box round a net's wiring in the later DEF."""
    xs, ys = [], []
    for element in (after[name][1] if name in after else ()):
        if element[0] == "wire":
            low, high = element[4:6]
            fixed = element[3]
            xs += [low, high] if element[2] == "x" else [fixed]
            ys += [fixed] if element[2] == "x" else [low, high]
        else:
            xs.append(element[2][0])
            ys.append(element[2][1])
    if not xs:
        return 0.0, 0.0
    return (max(xs) - min(xs)) / 1000, (max(ys) - min(ys)) / 1000


# REPORT
print(f"nets, {args.before} against {args.after}")
for key, text in (("same", "same pins, same wiring"),
                  ("retext", "same pins and wiring, other text"),
                  ("moved", "same pins, other wiring (moved)"),
                  ("repinned", "other pins"), ("removed", "only before"), ("added", "only after")):
    print(f"  {text:36} {len(classes[key])}")
print(f"  {'special nets that differ':36} {len(special_changed)}")
if classes["retext"]:
    print("same wiring, other text: " + " ".join(classes["retext"][:args.list or 8]))
if args.list:
    print("moved nets: " + " ".join(classes["moved"][:args.list]) +
          (f" and {len(classes['moved']) - args.list} more" if len(classes["moved"]) > args.list else ""))
if args.moved_file:
    Path(args.moved_file).write_text("".join(f"{name}\n" for name in classes["moved"]))

# One table per group: pieces are merged straight wires and patches on a
# metal layer, vias on their cut layer; pads are the metal of added or
# removed vias.
for group, count in (("moved", len(classes["moved"])),
                     ("changed", len(classes["repinned"]) + len(classes["removed"]) + len(classes["added"]))):
    print()
    print(f"{group} nets: {count}")
    rule = "=====  =======  =====  ==========  ========  ===="
    print(rule)
    print("layer  removed  added  removed um  added um  pads")
    print(rule)
    for layer in sorted(table, key=order):
        counts = table[layer]
        if layer.startswith("V"):
            removed, added = counts[f"{group} vias removed"], counts[f"{group} vias added"]
            print(f"{layer:5}  {removed:>7}  {added:>5}  {'':>10}  {'':>8}")
        else:
            removed = counts[f"{group} wires removed"] + counts[f"{group} patches removed"]
            added = counts[f"{group} wires added"] + counts[f"{group} patches added"]
            pads = counts[f"{group} pads removed"] + counts[f"{group} pads added"]
            print(f"{layer:5}  {removed:>7}  {added:>5}  {counts[f'{group} length removed'] / 1000:>10.1f}"
                  f"  {counts[f'{group} length added'] / 1000:>8.1f}  {pads:>4}")
    print(rule)

differing = sorted(table, key=order)
print()
print(f"layers that differ: {' '.join(differing) or 'none'}")

if args.nets_above:
    level = int(re.sub(r"\D", "", args.nets_above))
    print()
    print(f"nets with wiring or vias removed or added above {args.nets_above} (layer -removed +added)")
    for name in sorted(per_net):
        upper = sorted({layer for layer, _ in per_net[name] if int(re.sub(r"\D", "", layer)) >= level
                        and not (layer.startswith("M") and int(layer[1:]) == level)}, key=order)
        if not upper:
            continue
        width, height = span(name)
        group = "moved" if name in classes["moved"] else "changed"
        detail = " ".join(f"{layer} -{per_net[name][(layer, 'removed')]} +{per_net[name][(layer, 'added')]}"
                          for layer in upper)
        old_pins = before[name][0] if name in before else Counter()
        new_pins = after[name][0] if name in after else Counter()
        lost, gained = sum((old_pins - new_pins).values()), sum((new_pins - old_pins).values())
        print(f"  {name} ({group}, pins -{lost} +{gained}, wiring {width:.1f} x {height:.1f} um): {detail}")
