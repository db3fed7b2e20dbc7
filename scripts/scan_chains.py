#!/usr/bin/env python3
import argparse
import random
import re
import sys
from pathlib import Path

import netlist

EXTRA_BITS = 64


class Level:
    """One module's nets, with assigns joined, for chain tracing."""

    def __init__(self, modules, module):
        self.modules = modules
        self.module = module
        self.alias = {}
        for left, right in module.assigns:
            for a, b in zip(left, right):
                self.join(a, b)
        self.loads = {}
        self.outputs = {}
        for cell, name, pins in module.instances:
            for pin, bits in pins.items():
                if cell in modules:
                    pin_bits = modules[cell].bits(pin)
                elif len(bits) > 1:
                    pin_bits = [f"{pin}[{i}]" for i in range(len(bits) - 1, -1, -1)]
                else:
                    pin_bits = [pin]
                if len(pin_bits) != len(bits):
                    raise ValueError(f"{name}.{pin}: {len(bits)} bits for {len(pin_bits)}")
                for pin_bit, net in zip(pin_bits, bits):
                    net = self.find(net)
                    if netlist.is_output(modules, cell, pin_bit):
                        self.outputs[(name, pin_bit)] = net
                    else:
                        self.loads.setdefault(net, []).append((cell, name, pin_bit))
        for port in module.ports:
            if module.direction[port] == "output":
                for bit in module.bits(port):
                    self.loads.setdefault(self.find(bit), []).append(("PORT", bit, bit))

    def find(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def join(self, a, b):
        a, b = self.find(a), self.find(b)
        if a != b:
            self.alias[a] = b

    def next_element(self, net):
        """The chain element that a net feeds, through buffers and inverters."""
        found = []
        pending = [(self.find(net), 0)]
        seen = set()
        while pending:
            net, inverted = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for cell, name, pin in self.loads.get(net, []):
                if cell == "PORT":
                    if re.match(r"scan_out\[\d+\]$", pin):
                        found.append((cell, name, pin, inverted))
                elif re.match(r"SDF[HL]x", cell) and pin == "SI":
                    found.append((cell, name, pin, inverted))
                elif re.match(r"D[HL]Lx", cell) and pin == "D" and name.startswith("scan_lockup"):
                    found.append((cell, name, pin, inverted))
                elif cell in self.modules and re.match(r"scan_in\[\d+\]$", pin):
                    found.append((cell, name, pin, inverted))
                elif re.match(r"(BUF|HB)", cell) and pin == "A" and (name, "Y") in self.outputs:
                    pending.append((self.outputs[(name, "Y")], inverted))
                elif re.match(r"(CK)?INV", cell) and pin == "A" and (name, "Y") in self.outputs:
                    pending.append((self.outputs[(name, "Y")], inverted ^ 1))
        return found


def trace(levels, modules, module_name, chain, cache):
    """Flops and inversions from scan_in[chain] to scan_out[chain] of a module."""
    key = (module_name, chain)
    if key in cache:
        return cache[key]
    level = levels.setdefault(module_name, Level(modules, modules[module_name]))
    net = f"scan_in[{chain}]"
    flops, inversions, lockups, visited = 0, 0, 0, set()
    while True:
        found = level.next_element(net)
        if len(found) != 1:
            raise ValueError(f"{module_name} chain {chain}: net {net} feeds {len(found)} chain elements {found[:3]}")
        cell, name, pin, inverted = found[0]
        inversions += inverted
        if cell == "PORT":
            if pin != f"scan_out[{chain}]":
                raise ValueError(f"{module_name} chain {chain} ends on {pin}")
            break
        if (name, pin) in visited:
            raise ValueError(f"{module_name} chain {chain} loops at {name}")
        visited.add((name, pin))
        if cell in modules:
            index = int(re.search(r"\[(\d+)\]", pin).group(1))
            inner = trace(levels, modules, cell, index, cache)
            flops += inner[0]
            inversions += inner[1]
            lockups += inner[2]
            net = level.outputs[(name, f"scan_out[{index}]")]
        elif cell.startswith("SDF"):
            flops += 1
            inversions += 1
            net = level.outputs[(name, "QN")]
        else:
            lockups += 1
            net = level.outputs[(name, "Q")]
    cache[key] = (flops, inversions, lockups)
    return cache[key]


def reference(path, name):
    """A hierarchical reference; an escaped name ends at a space."""
    prefix = f"{path}." if path else ""
    return f"{prefix}{name} " if name.startswith("\\") else f"{prefix}{name}"


def data_pins(levels, modules, module_name, path):
    """The D pin of every scan flop below a module, and the count of those left
    out because their net also carries a chain, where a force would reach it."""
    level = levels.setdefault(module_name, Level(modules, modules[module_name]))
    pins, shared = [], 0
    for cell, name, pin_nets in modules[module_name].instances:
        if cell in modules:
            inner, inner_shared = data_pins(levels, modules, cell, reference(path, name))
            pins += inner
            shared += inner_shared
        elif re.match(r"SDF[HL]x", cell):
            if level.next_element(pin_nets["D"][0]):
                shared += 1
            else:
                pins.append(reference(path, name) + ".D")
    return pins, shared


def bench(module, lengths, inverted, seed, noise_pins):
    """A shift bench: every chain loaded and unloaded together, from an unknown
    start, while the functional inputs and the scan flops' D pins take random
    values every cycle."""
    chains = len(lengths)
    cycles = max(lengths) + EXTRA_BITS
    generator = random.Random(seed)
    patterns = [generator.getrandbits(cycles) for _ in range(chains)]
    noise_bits = 32 * ((len(noise_pins) + 31) // 32) or 32
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;", f"  localparam int CHAINS = {chains};",
             f"  localparam int CYCLES = {cycles};", f"  localparam int NOISE_BITS = {noise_bits};", ""]
    lines.append("  // PORTS")
    connections = []
    functional_inputs = []
    for port in module.ports:
        width = ""
        if port in module.ranges:
            msb, lsb = module.ranges[port]
            width = f" [{msb}:{lsb}]"
        if module.direction[port] == "input":
            lines.append(f"  logic{width} {port} = '0;")
            if port not in ("clk", "pclk", "scan_en", "scan_in"):
                functional_inputs.append((port, len(module.bits(port))))
        else:
            lines.append(f"  wire{width} {port};")
        connections.append(f"    .{port}({port})")
    lines += ["", "  // CHAINS"]
    lines.append("  int length [CHAINS];")
    lines.append("  logic invert [CHAINS];")
    lines.append("  logic [CYCLES-1:0] pattern [CHAINS];")
    lines.append("  int early [CHAINS];")
    lines.append("  int wrong [CHAINS];")
    lines.append("  int failures;")
    lines.append("  logic out_bit;")
    lines.append("  initial begin")
    for chain in range(chains):
        lines.append(f"    length[{chain}] = {lengths[chain]};")
        lines.append(f"    invert[{chain}] = 1'b{inverted[chain]};")
        lines.append(f"    pattern[{chain}] = {cycles}'h{patterns[chain]:x};")
    lines.append("  end")
    lines += ["", f"  {module.name} dut (", ",\n".join(connections), "  );", ""]
    lines += [
        "  // NOISE",
        "  // With scan_en high a scan flop takes SI and ignores D, so the chains",
        "  // must shift the same whatever D carries. Each D pin is forced to a",
        "  // bit that changes every cycle, as are the functional inputs.",
        "  logic [NOISE_BITS-1:0] noise = '0;",
        "  initial begin",
    ]
    lines += [f"    force dut.{pin} = noise[{index}];" for index, pin in enumerate(noise_pins)]
    lines += [
        "  end",
        "",
        "  task automatic scramble();",
        "    for (int word = 0; word < NOISE_BITS / 32; word++) noise[word * 32 +: 32] = $urandom;",
    ]
    for port, width in functional_inputs:
        words = ", ".join(["$urandom"] * ((width + 31) // 32))
        lines.append(f"    {port} = {{{words}}};")
    lines += ["  endtask", ""]
    clocks = [port for port in module.ports if port in ("clk", "pclk")]
    lines += [
        "  // SHIFT",
        "  // Both clocks run in phase at 10 ns with scan_en high, as the tester",
        "  // drives them. Outputs are sampled in the low phase before each edge.",
        "  initial begin",
        "    scan_en = 1'b1;",
        "    failures = 0;",
        "    for (int chain = 0; chain < CHAINS; chain++) begin",
        "      early[chain] = 0;",
        "      wrong[chain] = 0;",
        "    end",
        "    #2;",
        "    for (int edges = 0; edges <= CYCLES; edges++) begin",
        "      for (int chain = 0; chain < CHAINS; chain++) begin",
        "        out_bit = scan_out[chain];",
        "        if (edges < length[chain]) begin",
        "          if (!$isunknown(out_bit)) early[chain]++;",
        "        end else if (out_bit !== (pattern[chain][edges - length[chain]] ^ invert[chain])) begin",
        "          wrong[chain]++;",
        "        end",
        "        if (edges < CYCLES) scan_in[chain] = pattern[chain][edges];",
        "      end",
        "      scramble();",
        "      #3;",
    ]
    lines += [f"      {clock} = 1'b1;" for clock in clocks]
    lines.append("      #5;")
    lines += [f"      {clock} = 1'b0;" for clock in clocks]
    lines += [
        "      #2;",
        "    end",
        "    for (int chain = 0; chain < CHAINS; chain++) begin",
        "      if (early[chain] == 0 && wrong[chain] == 0) begin",
        "        $display(\"PASS scan chain %0d shift: unknown until exactly %0d edges, then %0d bits as loaded, inverted %0d, with random D pins and inputs\", chain, length[chain], CYCLES + 1 - length[chain], invert[chain]);",
        "      end else begin",
        "        $display(\"FAIL scan chain %0d shift: %0d known bits before edge %0d, %0d of %0d bits wrong\", chain, early[chain], length[chain], wrong[chain], CYCLES + 1 - length[chain]);",
        "        failures++;",
        "      end",
        "    end",
        "    if (failures != 0) $error(\"%0d scan chains failed\", failures);",
        "    $finish;",
        "  end",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("top")
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--record", required=True, help="the flow's chain lengths of the level")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    for path in args.netlist + [args.record]:
        if not Path(path).is_file():
            sys.exit(f"FAIL scan chains of {args.top}: no {path}")
    modules = netlist.read(args.netlist)
    if args.top not in modules:
        sys.exit(f"FAIL scan chains of {args.top}: no module {args.top} in {args.netlist}")
    top = modules[args.top]
    record = {}
    for line in Path(args.record).read_text().split("\n"):
        if line.strip():
            chain, length = line.split()
            record[int(chain)] = int(length)
    chains = len(top.bits("scan_in"))

    levels, cache = {}, {}
    lengths, inverted, failures = [], [], 0
    for chain in range(chains):
        try:
            flops, inversions, lockups = trace(levels, modules, args.top, chain, cache)
        except (ValueError, KeyError) as error:
            print(f"FAIL scan chain {chain} trace: {error}")
            failures += 1
            lengths.append(1)
            inverted.append(0)
            continue
        lengths.append(flops)
        inverted.append(inversions % 2)
        passed = record.get(chain) == flops
        failures += not passed
        print(f"{'PASS' if passed else 'FAIL'} scan chain {chain} trace: {flops} flops in the netlist, "
              f"{record.get(chain, 'none')} in the flow's record, {inversions} inversions, {lockups} lockup latches")
    if len(record) != chains:
        print(f"FAIL scan chain count: {chains} scan inputs, {len(record)} chains in the flow's record")
        failures += 1
    noise_pins, shared = data_pins(levels, modules, args.top, "")
    print(f"{'PASS' if noise_pins else 'FAIL'} scan flop D pins: {len(noise_pins)} driven at random during the shift, "
          f"{shared} left to their logic because their net also carries a chain")
    failures += not noise_pins
    Path(args.bench).write_text(bench(top, lengths, inverted, args.seed, noise_pins))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
