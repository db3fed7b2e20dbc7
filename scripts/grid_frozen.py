#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("start", help="DEF of the base layout")
parser.add_argument("final", help="DEF of the changed layout")
parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
parser.add_argument("--name", help="label of the printed lines (default: the final DEF)")
args = parser.parse_args()
label = args.name or args.final


class Unreadable(Exception):
    pass


TOKEN = re.compile(r"[()]|[^\s()]+")
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


def section(text, keyword, path):
    match = re.search(rf"^\s*{keyword}\s+(\d+)\s*;\s*$(.*?)^\s*END\s+{keyword}\s*$", text, re.M | re.S)
    if not match:
        raise Unreadable(f"{path}: no {keyword} section")
    statements = []
    for statement in match.group(2).split(";"):
        tokens = TOKEN.findall(statement)
        if not tokens:
            continue
        if tokens[0] != "-" or len(tokens) < 2:
            raise Unreadable(f"{path}: {keyword} statement not begun by '- NAME': {' '.join(tokens[:8])}")
        statements.append(tokens)
    if len(statements) != int(match.group(1)):
        raise Unreadable(f"{path}: {keyword} declares {match.group(1)} entries and holds {len(statements)}")
    return statements


# SPECIAL WIRING
# Each net becomes a multiset of wire segments and vias, so that the order of
# the statements and the direction of a path do not matter. A '*' repeats the
# previous coordinate.
def point(tokens, index, previous, where):
    end = tokens.index(")", index)
    values = tokens[index + 1:end]
    if len(values) not in (2, 3):
        raise Unreadable(f"{where}: point ( {' '.join(values)} )")
    coordinates = []
    for axis, value in enumerate(values):
        if value == "*":
            if previous is None or axis == 2:
                raise Unreadable(f"{where}: '*' with no previous point")
            coordinates.append(previous[axis])
        elif re.fullmatch(r"-?\d+", value):
            coordinates.append(int(value))
        else:
            raise Unreadable(f"{where}: point ( {' '.join(values)} )")
    return tuple(coordinates), end + 1


def supply_net(tokens, where):
    elements = Counter()
    attributes = []
    index = 2
    while index < len(tokens) and tokens[index] == "(":
        end = tokens.index(")", index)
        attributes.append(("connection",) + tuple(tokens[index + 1:end]))
        index = end + 1
    while index < len(tokens):
        if tokens[index] != "+" or index + 1 >= len(tokens):
            raise Unreadable(f"{where}: unexpected '{tokens[index]}'")
        keyword = tokens[index + 1]
        if keyword in ("USE", "VOLTAGE", "SOURCE", "WEIGHT"):
            attributes.append((keyword, tokens[index + 2]))
            index += 3
        elif keyword in ("ROUTED", "FIXED", "COVER"):
            index = wiring(tokens, index + 2, keyword, elements, where)
        else:
            raise Unreadable(f"{where}: keyword + {keyword} is not read")
    return Counter(attributes), elements


def wiring(tokens, index, kind, elements, where):
    while True:
        layer, width = tokens[index], tokens[index + 1]
        if not re.fullmatch(r"\d+", width):
            raise Unreadable(f"{where}: width '{width}' on {layer}")
        index += 2
        options = {}
        while index + 1 < len(tokens) and tokens[index] == "+" and tokens[index + 1] in ("SHAPE", "STYLE", "MASK"):
            options[tokens[index + 1]] = tokens[index + 2]
            index += 3
        shape = tuple(sorted(options.items()))
        previous = None
        segments = 0
        while index < len(tokens) and tokens[index] not in ("NEW", "+"):
            if tokens[index] == "(":
                here, index = point(tokens, index, previous, where)
                if previous is not None:
                    elements[("wire", kind, layer, width, shape) + tuple(sorted((previous, here)))] += 1
                    segments += 1
                previous = here
            elif tokens[index] == ")":
                raise Unreadable(f"{where}: unmatched ')'")
            else:
                if previous is None:
                    raise Unreadable(f"{where}: via {tokens[index]} before any point")
                name = tokens[index]
                following = tokens[index + 1] if index + 1 < len(tokens) else ""
                if following == "DO":
                    raise Unreadable(f"{where}: via arrays (DO) are not read")
                orient = following if following in ORIENTS else "N"
                elements[("via", kind, layer, shape, name, orient, previous)] += 1
                segments += 1
                index += 2 if following in ORIENTS else 1
        if segments == 0:
            raise Unreadable(f"{where}: a path on {layer} with no wire or via")
        if index < len(tokens) and tokens[index] == "NEW":
            index += 1
            continue
        return index


# SUPPLY PINS
# Pins on the supply nets, each with every port's shapes and place
def supply_pins(statements, nets, path):
    pins = {net: {} for net in nets}
    for tokens in statements:
        joined = " ".join(tokens)
        match = re.search(r"\+ NET (\S+)", joined)
        if not match:
            raise Unreadable(f"{path}: pin {tokens[1]} has no + NET")
        if match.group(1) in nets:
            head, *ports = re.split(r"\+ PORT\b", joined)
            pins[match.group(1)][tokens[1]] = (head.strip(), sorted(port.strip() for port in ports))
    return pins


def via_definitions(statements):
    return {tokens[1]: " ".join(tokens[2:]) for tokens in statements}


def read(path):
    if not Path(path).is_file():
        raise Unreadable(f"no {path}")
    text = re.sub(r"#[^\n]*", "", Path(path).read_text())
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        raise Unreadable(f"{path}: no UNITS DISTANCE MICRONS")
    nets = {}
    for tokens in section(text, "SPECIALNETS", path):
        if tokens[1] in args.nets:
            nets[tokens[1]] = supply_net(tokens, f"{path}: net {tokens[1]}")
    for net in args.nets:
        if net not in nets:
            raise Unreadable(f"{path}: no special net {net}")
        if not nets[net][1]:
            raise Unreadable(f"{path}: special net {net} has no wiring")
    vias = via_definitions(section(text, "VIAS", path)) if re.search(r"^\s*VIAS\s", text, re.M) else {}
    pins = supply_pins(section(text, "PINS", path), args.nets, path)
    return int(units.group(1)), nets, vias, pins


def describe(element):
    shape = " ".join(value for _, value in element[4 if element[0] == "wire" else 3])
    if element[0] == "wire":
        _, kind, layer, width, _, start, end = element
        return f"{kind} {layer} wire {width} {shape} from {start} to {end}"
    _, kind, layer, _, name, orient, place = element
    return f"{kind} via {name} {orient} {shape} at {place}"


def show(elements):
    listed = [describe(element) for element in sorted(elements)[:3]]
    return ", ".join(listed) + (" and more" if len(elements) > 3 else "")


# COMPARISON
failures = 0


def item(name, passed, detail):
    global failures
    failures += not passed
    print(f"{'PASS' if passed else 'FAIL'} {name} of {label}: {detail}")


try:
    start_units, start_nets, start_vias, start_pins = read(args.start)
    final_units, final_nets, final_vias, final_pins = read(args.final)
except Exception as error:
    print(f"FAIL supply grid of {label}: {type(error).__name__ if not isinstance(error, Unreadable) else 'unreadable'}: {error}")
    sys.exit(1)

if start_units != final_units:
    item("supply grid", False, f"units differ ({start_units} and {final_units} a micron)")
    sys.exit(1)

for net in args.nets:
    start_attributes, start_elements = start_nets[net]
    final_attributes, final_elements = final_nets[net]
    lost = start_elements - final_elements
    gained = final_elements - start_elements
    wires = sum(count for element, count in start_elements.items() if element[0] == "wire")
    vias = sum(count for element, count in start_elements.items() if element[0] == "via")
    if lost or gained:
        item(f"grid {net}", False, f"{sum(lost.values())} wires or vias of the start missing"
             f"{': ' + show(lost) if lost else ''}, {sum(gained.values())} not in the start"
             f"{': ' + show(gained) if gained else ''}")
    else:
        item(f"grid {net}", True, f"{wires} wire segments and {vias} vias as in the start")
    if start_attributes != final_attributes:
        item(f"grid {net} connections", False, f"{sorted(start_attributes)} became {sorted(final_attributes)}")

    # Via definitions used by the net
    used = sorted({element[4] for element in start_elements | final_elements if element[0] == "via"})
    changed = [name for name in used if start_vias.get(name) != final_vias.get(name)]
    item(f"grid {net} via definitions", not changed,
         f"{len(changed)} of {len(used)} differ: {', '.join(changed[:4])}" if changed else f"{len(used)} the same")

    ports = sum(max(len(pin[1]), 1) for pin in start_pins[net].values())
    changed = sorted(name for name in start_pins[net].keys() | final_pins[net].keys()
                     if start_pins[net].get(name) != final_pins[net].get(name))
    if not start_pins[net]:
        item(f"supply pins {net}", False, f"no pin on {net} in {args.start}")
    else:
        item(f"supply pins {net}", not changed, f"{len(changed)} pins differ: {', '.join(changed[:4])}" if changed
             else f"{len(start_pins[net])} pin(s) with {ports} port(s) as in the start")

sys.exit(1 if failures else 0)
