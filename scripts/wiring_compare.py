#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import Counter
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("start", help="DEF before the metal change")
parser.add_argument("final", help="DEF after it")
parser.add_argument("changed", help="file of the changed nets, one a line")
parser.add_argument("--lef", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                  "platforms/asap7/lef/asap7_tech_1x_201209.lef"),
                    help="technology LEF, for the layers of its vias")
parser.add_argument("--layers", nargs="+", help="the only layers that may change, metal and cut (default: any)")
parser.add_argument("--name", help="label of the printed lines (default: the final DEF)")
args = parser.parse_args()
label = args.name or args.final


class Unreadable(Exception):
    pass


TOKEN = re.compile(r"[()]|[^\s()]+")
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


def plain(name):
    return name.replace("\\", "")


def section(text, keyword, path):
    match = re.search(rf"^\s*{keyword}\s+(\d+)\s*;\s*$(.*?)^\s*END\s+{keyword}\s*$", text, re.M | re.S)
    if not match:
        raise Unreadable(f"{path}: no {keyword} section")
    statements = {}
    for statement in match.group(2).split(";"):
        tokens = TOKEN.findall(statement)
        if not tokens:
            continue
        if tokens[0] != "-" or len(tokens) < 2:
            raise Unreadable(f"{path}: {keyword} statement not begun by '- NAME': {' '.join(tokens[:8])}")
        name = plain(tokens[1])
        if name in statements:
            raise Unreadable(f"{path}: {keyword} holds {name} twice")
        statements[name] = tokens
    if len(statements) != int(match.group(1)):
        raise Unreadable(f"{path}: {keyword} declares {match.group(1)} entries and holds {len(statements)}")
    return statements


# LAYERS OF EACH VIA
# From the technology LEF and the DEF's own VIAS section: a via touches its
# cut layer and the two metal layers of its pads.
def lef_layers(path):
    if not Path(path).is_file():
        raise Unreadable(f"no technology LEF {path}")
    text = Path(path).read_text()
    cuts = set(re.findall(r"^\s*LAYER\s+(\S+)\s*$\s*TYPE\s+CUT\s*;", text, re.M))
    vias = {}
    for name, body in re.findall(r"^\s*VIA\s+(\S+)[^\n]*\n(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        vias[name] = tuple(re.findall(r"^\s*LAYER\s+(\S+)\s*;", body, re.M))
    if not cuts or not vias:
        raise Unreadable(f"{path}: no cut layers or no vias")
    return cuts, vias


def def_vias(statements):
    vias = {}
    for name, tokens in statements.items():
        joined = " ".join(tokens)
        layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", joined)
        if layers:
            vias[name] = layers.groups()
        else:
            vias[name] = tuple(dict.fromkeys(re.findall(r"\+ RECT (\S+)", joined)))
        if not vias[name]:
            raise Unreadable(f"via {name}: no layers")
    return vias


# WIRING
# A net's wiring as a multiset of elements (wire, patch or via with its
# place), so that the layers of two versions can be told apart. Only nets
# whose text differs are parsed.
def point(tokens, index, previous, where):
    end = tokens.index(")", index)
    values = tokens[index + 1:end]
    if len(values) not in (2, 3):
        raise Unreadable(f"{where}: point ( {' '.join(values)} )")
    coordinates = []
    for axis, value in enumerate(values):
        if value == "*" and previous is not None and axis < 2:
            coordinates.append(previous[axis])
        elif re.fullmatch(r"-?\d+", value):
            coordinates.append(int(value))
        else:
            raise Unreadable(f"{where}: point ( {' '.join(values)} )")
    return tuple(coordinates), end + 1


def wiring(tokens, special, where):
    elements = Counter()
    index = 2
    while index < len(tokens) and tokens[index] != "+":
        index += 1
    while index < len(tokens):
        if tokens[index] != "+" or index + 1 >= len(tokens):
            raise Unreadable(f"{where}: unexpected '{tokens[index]}'")
        keyword = tokens[index + 1]
        index += 2
        if keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
            index = paths(tokens, index, special, elements, where)
        elif keyword in ("USE", "SOURCE", "WEIGHT", "VOLTAGE", "NONDEFAULTRULE", "PATTERN"):
            index += 1
        elif keyword in ("RECT",) and special:
            layer = tokens[index]
            first, index = point(tokens, index + 1, None, where)
            second, index = point(tokens, index, None, where)
            elements[("rect", layer, first, second)] += 1
        elif keyword == "VIA" and special:
            name = tokens[index]
            index += 2 if tokens[index + 1] in ORIENTS else 1
            here, index = point(tokens, index, None, where)
            elements[("via", name, here)] += 1
        else:
            raise Unreadable(f"{where}: keyword + {keyword} is not read")
    return elements


def paths(tokens, index, special, elements, where):
    while True:
        layer = tokens[index]
        index += 1
        width = None
        if special:
            width = tokens[index]
            index += 1
            while index + 1 < len(tokens) and tokens[index] == "+" and tokens[index + 1] in ("SHAPE", "STYLE", "MASK"):
                index += 3
        elif tokens[index] == "TAPER":
            index += 1
        elif tokens[index] in ("TAPERRULE", "STYLE", "MASK"):
            index += 2
        previous = None
        while index < len(tokens) and tokens[index] not in ("NEW", "+"):
            if tokens[index] == "(":
                here, index = point(tokens, index, previous, where)
                if previous is not None:
                    elements[("wire", layer, width) + tuple(sorted((previous, here)))] += 1
                previous = here
            elif tokens[index] == "RECT" and previous is not None:
                box, index = rect(tokens, index + 1, where)
                elements[("patch", layer, previous, box)] += 1
            elif tokens[index] == "MASK":
                index += 2
            elif tokens[index] == "VIRTUAL":
                previous, index = point(tokens, index + 1, previous, where)
            elif previous is not None and re.fullmatch(r"[A-Za-z_][^\s]*", tokens[index]):
                elements[("via", tokens[index], previous)] += 1
                index += 2 if index + 1 < len(tokens) and tokens[index + 1] in ORIENTS else 1
            else:
                raise Unreadable(f"{where}: unexpected '{tokens[index]}' on {layer}")
        if previous is None:
            raise Unreadable(f"{where}: a path on {layer} with no point")
        if index < len(tokens) and tokens[index] == "NEW":
            index += 1
            continue
        return index


def rect(tokens, index, where):
    end = tokens.index(")", index)
    values = tokens[index + 1:end]
    if len(values) != 4 or not all(re.fullmatch(r"-?\d+", value) for value in values):
        raise Unreadable(f"{where}: RECT ( {' '.join(values)} )")
    return tuple(int(value) for value in values), end + 1


def connections(tokens):
    pins = []
    index = 2
    while index < len(tokens) and tokens[index] == "(":
        end = tokens.index(")", index)
        pins.append(" ".join(tokens[index + 1:end]))
        index = end + 1
    return Counter(pins)


def read(path):
    if not Path(path).is_file():
        raise Unreadable(f"no {path}")
    text = re.sub(r"(^|\s)#[^\n]*", r"\1", Path(path).read_text())
    layout = {}
    for keyword in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
        layout[keyword] = section(text, keyword, path)
    has_vias = re.search(r"^\s*VIAS\s+\d+\s*;", text, re.M)
    layout["VIAS"] = section(text, "VIAS", path) if has_vias else {}
    return layout


# COMPARISON
failures = 0


def item(name, passed, detail):
    global failures
    failures += not passed
    print(f"{'PASS' if passed else 'FAIL'} wiring {name} of {label}: {detail}")


def listed(names, count=4):
    names = sorted(names)
    return ", ".join(names[:count]) + (f" and {len(names) - count} more" if len(names) > count else "")


try:
    changed_text = Path(args.changed).read_text() if Path(args.changed).is_file() else None
    if changed_text is None:
        raise Unreadable(f"no changed-net list {args.changed}")
    changed = {plain(line.strip()) for line in changed_text.splitlines() if line.strip() and not line.startswith("#")}
    if not changed:
        raise Unreadable(f"{args.changed} names no net")
    start = read(args.start)
    final = read(args.final)
    cuts, lef_vias = lef_layers(args.lef)
except (Unreadable, OSError, UnicodeDecodeError) as error:
    print(f"FAIL wiring of {label}: unreadable: {error}")
    sys.exit(1)

# Cells and ports
for keyword, what in (("COMPONENTS", "cells"), ("PINS", "ports")):
    differing = [name for name in start[keyword].keys() | final[keyword].keys()
                 if start[keyword].get(name) != final[keyword].get(name)]
    item(what, not differing, f"{len(differing)} of {len(start[keyword])} differ: {listed(differing)}" if differing
         else f"{len(start[keyword])} identical")

# Via definitions that the start uses keep their shapes
differing = [name for name in start["VIAS"] if start["VIAS"][name] != final["VIAS"].get(name)]
added = sorted(final["VIAS"].keys() - start["VIAS"].keys())
item("via definitions", not differing,
     f"{listed(differing)} changed or removed" if differing
     else f"{len(start['VIAS'])} kept" + (f", {listed(added)} added" if added else ""))

# Held nets: statement text, connections and wiring
unknown = [name for name in changed if name not in start["NETS"] and name not in final["NETS"]]
item("changed-net list", not unknown, f"{listed(unknown)} in neither DEF" if unknown else f"{len(changed)} nets")
for keyword, what in (("SPECIALNETS", "special nets"), ("NETS", "nets")):
    held = [name for name in start[keyword].keys() | final[keyword].keys() if name not in changed]
    missing = [name for name in held if name not in final[keyword]]
    extra = [name for name in held if name not in start[keyword]]
    pins = [name for name in held if name in start[keyword] and name in final[keyword]
            and connections(start[keyword][name]) != connections(final[keyword][name])]
    rewired = [name for name in held if name in start[keyword] and name in final[keyword] and name not in pins
               and start[keyword][name] != final[keyword][name]]
    clocks = sum(1 for name in held if name in start[keyword] and "CLOCK" in start[keyword][name]
                 and start[keyword][name] == final[keyword].get(name))
    problems = []
    for names, text in ((missing, "missing in the final DEF"), (extra, "not in the start DEF"),
                        (pins, "with other pins"), (rewired, "with other wiring")):
        if names:
            problems.append(f"{len(names)} {text} ({listed(names)})")
    item(what, not problems, "; ".join(problems) if problems
         else f"{len(held)} held nets identical, {clocks} of them clock nets")

# LAYERS
def element_layers(element, where):
    if element[0] in ("wire", "patch", "rect"):
        return {element[1]}, set()
    name = element[1]
    layers = final["VIAS"].get(name) or start["VIAS"].get(name)
    if layers is None:
        layers = lef_vias.get(name)
    if layers is None:
        raise Unreadable(f"{where}: via {name} is defined nowhere")
    return {layer for layer in layers if layer in cuts}, {layer for layer in layers if layer not in cuts}


drawn = set()
pads = set()
try:
    for keyword in ("SPECIALNETS", "NETS"):
        special = keyword == "SPECIALNETS"
        for name in start[keyword].keys() | final[keyword].keys():
            before = start[keyword].get(name)
            after = final[keyword].get(name)
            if before == after:
                continue
            old = wiring(before, special, f"{args.start}: {name}") if before else Counter()
            new = wiring(after, special, f"{args.final}: {name}") if after else Counter()
            for element in (old - new) + (new - old):
                layers, landing = element_layers(element, name)
                drawn |= layers
                pads |= landing
            if name in changed and not special:
                used = set()
                for element in new:
                    layers, landing = element_layers(element, name)
                    used |= layers | landing
                print(f"PASS wiring changed net {name} of {label}: {len(connections(after)) if after else 0} pins, "
                      f"wiring on {' '.join(sorted(used)) or 'no layer'}"
                      f" (before: {len(connections(before)) if before else 0} pins)")
except Unreadable as error:
    print(f"FAIL wiring of {label}: unreadable: {error}")
    sys.exit(1)

def order(layer):
    return int(re.sub(r"\D", "", layer) or 0), layer


pads -= drawn
changed_layers = sorted(drawn, key=order)
detail = f"changed {' '.join(changed_layers) or 'none'}"
if pads:
    detail += f", and via pads alone on {' '.join(sorted(pads, key=order))}"
if args.layers:
    outside = sorted((drawn | pads) - set(args.layers), key=order)
    item("layers", not outside, detail + (f"; outside {' '.join(args.layers)}: {' '.join(outside)}" if outside else ""))
else:
    item("layers", True, detail)
sys.exit(1 if failures else 0)
