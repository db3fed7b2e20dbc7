#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

import netlist

STREAM_INPUTS = ["feat_valid", "feat_data", "feat_last", "wgt_valid", "wgt_data", "wgt_last", "res_ready"]
READY_OUTPUTS = ["feat_ready", "wgt_ready"]

# res_ready decides at the same edge whether the result word moves, so it
# cannot wait a cycle in a port flop. It may pass three gates (its enable
# logic as synthesized) to the output and skid registers or to their clock
# gate's enable, and must reach nothing else.
SAME_EDGE_INPUTS = {"res_ready"}
SAME_EDGE_GATES = 3

# ASAP7 cells by name: flops, latches and clock gates; buffers, hold delay
# cells and inverters. Inverters count as buffers, since the kit's plain flops
# have only an inverted output and the timing repair rebuffers with inverter
# pairs; they are counted apart in the verdicts.
SEQUENTIAL = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL|ICG)")
BUFFER = re.compile(r"^(BUFx|HB\dx|INVx|CKINVDCx)")
INVERTER = re.compile(r"^(INVx|CKINVDCx)")
FLOP_DATA = {"D"}
TIE = re.compile(r"^TIE(HI|LO)")


def lef_pins(paths):
    """Direction of every pin of every macro, and the macros that are blocks."""
    pins, blocks = {}, set()
    for path in paths:
        text = Path(path).read_text()
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1\s*$", text, re.S | re.M):
            if re.search(r"^\s*CLASS BLOCK", body, re.M):
                blocks.add(name)
            for pin, direction in re.findall(r"^\s*PIN (\S+)\s+DIRECTION (\w+)", body, re.M):
                pins.setdefault(name, {})[re.sub(r"\[\d+\]$", "", pin)] = direction.lower()
    return pins, blocks


class Nets:
    """The top module's nets with assigns joined, their drivers and loads."""

    def __init__(self, module, pins):
        self.alias = {}
        for left, right in module.assigns:
            for a, b in zip(left, right):
                self.join(a, b)
        self.drivers, self.loads = {}, {}
        self.cells = {}
        unknown = set()
        for cell, name, connections in module.instances:
            self.cells[name] = (cell, connections)
            if cell not in pins:
                unknown.add(cell)
                continue
            for pin, bits in connections.items():
                base_bits = [pin] if len(bits) == 1 else [f"{pin}[{i}]" for i in range(len(bits) - 1, -1, -1)]
                direction = pins[cell].get(pin)
                if direction is None:
                    raise ValueError(f"{name}: {cell} has no pin {pin} in the LEF")
                for pin_bit, net in zip(base_bits, bits):
                    net = self.find(net)
                    if direction == "output":
                        self.drivers.setdefault(net, []).append((cell, name, pin_bit))
                    else:
                        self.loads.setdefault(net, []).append((cell, name, pin_bit))
        if unknown:
            raise ValueError(f"cells without a LEF macro: {', '.join(sorted(unknown)[:5])}")
        for port in module.ports:
            for bit in module.bits(port):
                net = self.find(bit)
                if module.direction[port] == "input":
                    self.drivers.setdefault(net, []).append(("PORT", bit, bit))
                else:
                    self.loads.setdefault(net, []).append(("PORT", bit, bit))

    def find(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def join(self, a, b):
        a, b = self.find(a), self.find(b)
        if a != b:
            self.alias[a] = b

    def pin_net(self, instance, pin):
        cell, connections = self.cells[instance]
        bits = connections.get(pin)
        return self.find(bits[0]) if bits else None


def input_landing(nets, bit, blocks, gate_levels=0):
    """Flop D pins that an input bit reaches through buffers, and every other load on the way.

    With gate_levels above zero, a gate whose output reaches flop D pins or a
    clock gate's enable within one level fewer counts as part of the landing.
    """
    flops, other, buffers, inverters = [], [], 0, 0
    pending, seen = [nets.find(bit)], set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for cell, instance, pin in nets.loads.get(net, []):
            if cell == "PORT":
                other.append(f"output port {instance}")
            elif BUFFER.match(cell):
                buffers += not INVERTER.match(cell)
                inverters += bool(INVERTER.match(cell))
                output = nets.pin_net(instance, "Y")
                if output is None:
                    other.append(f"{instance} ({cell}) with no output")
                else:
                    pending.append(output)
            elif SEQUENTIAL.match(cell) and not cell.startswith("ICG") and pin in FLOP_DATA:
                flops.append(instance)
            elif gate_levels and cell.startswith("ICG") and pin == "ENA":
                flops.append(instance)
            elif cell in blocks:
                other.append(f"partition pin {instance}/{pin}")
            elif gate_levels and not SEQUENTIAL.match(cell) and nets.pin_net(instance, "Y") is not None:
                gate_flops, gate_other, _, _ = input_landing(nets, nets.pin_net(instance, "Y"), blocks, gate_levels - 1)
                if gate_flops and not gate_other:
                    flops.extend(gate_flops)
                else:
                    other.append(f"{instance}/{pin} ({cell}) leading to {', '.join(gate_other[:2]) or 'no flop'}")
            else:
                other.append(f"{instance}/{pin} ({cell})")
    return flops, other, buffers, inverters


def ready_driver(nets, bit):
    """The flop that drives an output bit through buffers, or what else drives it."""
    net = nets.find(bit)
    chain = []
    for _ in range(100):
        drivers = nets.drivers.get(net, [])
        if len(drivers) != 1:
            return None, f"{len(drivers)} drivers on {net}"
        cell, instance, pin = drivers[0]
        if cell == "PORT":
            return None, f"input port {instance}"
        if BUFFER.match(cell):
            chain.append(cell)
            net = nets.pin_net(instance, "A")
            continue
        if SEQUENTIAL.match(cell) and not cell.startswith("ICG"):
            return instance, chain
        return None, f"{instance}/{pin} ({cell})" + (f" behind {len(chain)} buffers and inverters" if chain else "")
    return None, "a buffer chain of more than 100 cells"


def data_cone(nets, flop, blocks):
    """Input ports, flops and partition outputs in the fan-in cone of a flop's D pin."""
    ports, sources, partitions = set(), set(), set()
    pending, seen = [nets.pin_net(flop, "D")], set()
    while pending:
        net = pending.pop()
        if net is None or net in seen or net.startswith("1'b"):
            continue
        seen.add(net)
        for cell, instance, pin in nets.drivers.get(net, []):
            if cell == "PORT":
                ports.add(re.sub(r"\[\d+\]$", "", instance))
            elif SEQUENTIAL.match(cell):
                sources.add(instance)
            elif cell in blocks:
                partitions.add(f"{instance}/{pin}")
            elif not TIE.match(cell):
                _, connections = nets.cells[instance]
                for input_pin, bits in connections.items():
                    if input_pin != pin:
                        pending.extend(nets.find(b) for b in bits)
    return ports, sources, partitions


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", default="dcn_top")
    parser.add_argument("--lef", nargs="+", required=True, help="the kit's cell LEFs and the partitions' LEFs")
    parser.add_argument("--name", help="the netlist's name in the verdicts")
    args = parser.parse_args()
    name = args.name or args.netlist

    for path in [args.netlist] + args.lef:
        if not Path(path).is_file():
            sys.exit(f"FAIL port flops of {name}: no {path}")
    pins, blocks = lef_pins(args.lef)
    modules = netlist.read([args.netlist])
    if args.top not in modules:
        sys.exit(f"FAIL port flops of {name}: no module {args.top}")
    module = modules[args.top]
    try:
        nets = Nets(module, pins)
    except ValueError as error:
        sys.exit(f"FAIL port flops of {name}: {error}")

    failures = 0

    # STREAM INPUTS
    for port in STREAM_INPUTS:
        if module.direction.get(port) != "input":
            print(f"FAIL stream input {port} in {name}: no such input port")
            failures += 1
            continue
        bits = module.bits(port)
        flops, other, buffers, inverters, unloaded = set(), [], 0, 0, 0
        for bit in bits:
            bit_flops, bit_other, bit_buffers, bit_inverters = input_landing(
                nets, bit, blocks, gate_levels=SAME_EDGE_GATES if port in SAME_EDGE_INPUTS else 0)
            flops.update(bit_flops)
            other += bit_other
            buffers += bit_buffers
            inverters += bit_inverters
            unloaded += not bit_flops and not bit_other
        passed = not other and len(flops) > 0
        failures += not passed
        detail = f"{len(bits)} bits reach the D pins of {len(flops)} flops through {buffers} buffers and {inverters} inverters"
        if port in SAME_EDGE_INPUTS:
            detail += f" and at most {SAME_EDGE_GATES} gates"
        if unloaded:
            detail += f", {unloaded} bits reach no load"
        if other:
            detail += f"; {len(other)} other loads, such as {', '.join(other[:3])}"
        print(f"{'PASS' if passed else 'FAIL'} stream input {port} in {name}: {detail}")

    # READY OUTPUTS
    for port in READY_OUTPUTS:
        if module.direction.get(port) != "output":
            print(f"FAIL ready output {port} in {name}: no such output port")
            failures += 1
            continue
        flop, chain = ready_driver(nets, port)
        if flop is None:
            print(f"FAIL ready output {port} in {name}: driven by {chain}, not by a flop through buffers")
            failures += 1
            continue
        ports, sources, partitions = data_cone(nets, flop, blocks)
        passed = not ports
        failures += not passed
        detail = (f"flop {flop} ({nets.cells[flop][0]}) through {len(chain)} buffers and inverters, "
                  f"its D pin's cone reaches {len(sources)} flops "
                  f"and {len(partitions)} partition outputs")
        if ports:
            detail += f" and the input ports {', '.join(sorted(ports))}"
        else:
            detail += " and no input port"
        print(f"{'PASS' if passed else 'FAIL'} ready output {port} in {name}: {detail}")

    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
