#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from collections import Counter, defaultdict
from pathlib import Path

FLOW_STAGES = ("3_place", "4_cts", "5_1_grt", "5_route")
REPEATER_PREFIXES = ("hold", "rebuffer", "load_slew", "max_length", "wire", "split", "max_cap", "fanout", "port_")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}
SIGNOFF_MODES = ("func", "shift")
CORNERS = ("slow", "fast")

# Kind and cause of a flow-inserted cell, from the prefix of its name. The
# first match wins.
PREFIX_CAUSES = [
    (r"clk_spine_", "clock", "spine repeaters"),
    (r"clk_hub", "clock", "hub buffer"),
    (r"clk_u_\w+_(driver|repeater|root)\d", "clock", "partition branch buffers"),
    (r"clk_u_\w+_delay\d", "clock", "balancing delay cells, partition branches"),
    (r"clk_registers_delay\d", "clock", "balancing delay cells, register tree"),
    (r"pclk_delay\d", "clock", "balancing delay cells, APB tree"),
    (r"clkbuf_memory", "clock", "memory clock buffers"),
    (r"clkbuf_", "clock", "tree buffers"),
    (r"clone_", "clock", "cloned clock gates"),
    (r"clkgate_enable\d", "clock", "clock gate enable buffers"),
    (r"hold\d", "hold buffer", None),
    (r"rebuffer\d", "repeater", "timing buffers"),
    (r"(load_slew|max_length|wire|split|max_cap|fanout)\d", "repeater", "design repair"),
    (r"port_", "repeater", "port buffers"),
    (r"remap\d", "logic", "cones rebuilt by setup repair"),
    (r"scan_lockup_\d", "scan", "lockup latches"),
    (r"TAP_", "tap", "tap cells"),
    (r"PHY_EDGE", "tap", "end caps"),
]
PREFIX_PATTERNS = [(re.compile(pattern), kind, cause) for pattern, kind, cause in PREFIX_CAUSES]
KIND_ORDER = ["logic", "scan", "clock", "hold buffer", "repeater", "tap", "other", "fill", "block"]


def plain(name):
    return name.replace("\\", "")


def number_of(name):
    match = re.search(r"(\d+)$", name)
    return int(match.group(1)) if match else -1


def bus(pin):
    return re.sub(r"\[\d+\]$", "", plain(pin))


# LIBRARY VIEWS
def read_lefs(paths):
    masters = {}
    for path in paths:
        macro = None
        pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = {"name": words[1], "class": "", "area": 0.0, "pins": {}}
                masters[words[1]] = macro
            elif macro is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                macro["class"] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "SIZE":
                macro["area"] = float(words[1]) * float(words[3])
            elif words[0] == "PIN":
                pin = words[1]
                macro["pins"][pin] = "INPUT"
            elif words[0] == "DIRECTION" and pin is not None:
                macro["pins"][pin] = words[1]
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro["name"]:
                    macro = None
    return masters


# LAYOUT
def def_section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    if match is None:
        raise SystemExit(f"cell_census: no {name} section")
    return match.group(1).split(";")


def read_def(path):
    text = Path(path).read_text()
    components = {}
    for statement in def_section(text, "COMPONENTS"):
        words = statement.split()
        if len(words) >= 3 and words[0] == "-":
            components[words[1]] = words[2]
    declared = int(re.search(r"^COMPONENTS (\d+) ;", text, re.M).group(1))
    if declared != len(components):
        raise SystemExit(f"cell_census: {path} declares {declared} components, {len(components)} read")
    ports = {}
    for statement in def_section(text, "PINS"):
        match = re.search(r"-\s+(\S+).*?\+\s+DIRECTION\s+(\w+)", statement, re.S)
        if match:
            ports[match.group(1)] = match.group(2)
    nets = {}
    for statement in def_section(text, "NETS"):
        head = statement.split("+", 1)[0]
        words = head.split()
        if len(words) >= 2 and words[0] == "-":
            nets[words[1]] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
    return components, ports, nets


def synthesized_names(path):
    names = {}
    pattern = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    for line in Path(path).read_text().splitlines():
        match = pattern.match(line)
        if match and match.group(1) not in ("module", "input", "output", "wire", "assign"):
            names[plain(match.group(2))] = match.group(1)
    return names


def config_value(path, name):
    if not path.exists():
        return None
    match = re.search(rf"^set {name} (\{{[^}}]*\}}|\S+)", path.read_text(), re.M)
    return match.group(1).strip("{}") if match else None


# HOLD PASSES FROM THE STAGE LOGS
# Hold buffers inserted inside a setup repair (between the header of its
# table and the table's final row) are kept under the flow's constraints.
# Each other insertion is a hold repair of its own: the first of a stage runs
# under the flow's constraints, later ones under the extra modes in order.
SETUP_HEADER = re.compile(r"^\s*Iter\s*\|\s*Removed\s*\|")
FINAL_ROW = re.compile(r"^\s*final\s*\|")


def hold_passes(logs, extra_modes):
    passes = []
    for stage, path in logs:
        if not path.exists():
            raise SystemExit(f"cell_census: no log {path}")
        setup = False
        hold_calls = 0
        for line in path.read_text().splitlines():
            if SETUP_HEADER.match(line):
                setup = True
            elif FINAL_ROW.match(line) and line.count("|") >= 10:
                setup = False
            match = re.search(r"RSZ-0032\] Inserted (\d+) hold buffers", line)
            if not match:
                continue
            count = int(match.group(1))
            if setup:
                passes.append((stage, "setup repair", "flow", count))
                continue
            mode = "flow"
            if hold_calls > 0 and extra_modes:
                mode = extra_modes[(hold_calls - 1) % len(extra_modes)]
            passes.append((stage, "hold repair", mode, count))
            hold_calls += 1
    return passes


def assign_hold_modes(holds, passes):
    """Hold buffers in the order of their numbers take the passes' counts in log order."""
    modes = {}
    at = 0
    ordered = sorted(holds, key=number_of)
    for stage, call, mode, count in passes:
        for inst in ordered[at:at + count]:
            modes[inst] = mode
        at += count
    for inst in ordered[at:]:
        modes[inst] = "unlogged"
    return modes


class Census:
    def __init__(self, level, masters, components, ports, nets, synthesized, placed_names):
        self.level = level
        self.masters = masters
        self.components = components
        self.synthesized = synthesized
        self.placed_names = placed_names
        self.driver = {}
        self.sinks = defaultdict(list)
        self.pin_net = {}
        for net, pins in nets.items():
            for inst, pin in pins:
                if inst == "PIN":
                    if ports.get(pin) == "INPUT":
                        self.driver[net] = ("PORT", pin)
                    else:
                        self.sinks[net].append(("PORT", pin))
                    continue
                self.pin_net[(inst, pin)] = net
                if self.direction(inst, pin) == "OUTPUT":
                    self.driver[net] = (inst, pin)
                else:
                    self.sinks[net].append((inst, pin))
        self.leaf_cache = {}
        self.clock_cache = {}

    def clock_of(self, inst):
        """The input port that clocks a register, through the tree's buffers and gates."""
        path = []
        net = self.pin_net.get((inst, "CLK"))
        clock = None
        while net is not None and len(path) < 64:
            if net in self.clock_cache:
                clock = self.clock_cache[net]
                break
            path.append(net)
            driver = self.driver.get(net)
            if driver is None:
                break
            if driver[0] == "PORT":
                clock = plain(driver[1])
                break
            net = self.pin_net.get((driver[0], "CLK")) or self.pin_net.get((driver[0], "A"))
        for visited in path:
            self.clock_cache[visited] = clock
        return clock

    def direction(self, inst, pin):
        master = self.masters.get(self.components.get(inst))
        if master and plain(pin) in master["pins"]:
            return master["pins"][plain(pin)]
        return "OUTPUT" if pin in OUTPUT_PINS else "INPUT"

    def area(self, inst):
        return self.masters[self.components[inst]]["area"]

    def is_block(self, inst):
        return self.masters[self.components[inst]]["class"].startswith("BLOCK")

    def is_repeater(self, inst):
        return inst != "PORT" and inst.startswith(REPEATER_PREFIXES) and (inst, "A") in self.pin_net

    def is_plain_gate(self, inst):
        """A synthesized inverter or buffer, looked through when naming a wire's ends."""
        return (inst != "PORT" and plain(inst) in self.synthesized
                and re.match(r"(INV|BUF)", self.components[inst]) is not None and (inst, "A") in self.pin_net)

    # CLASSIFICATION
    def kind(self, inst):
        master = self.components[inst]
        if self.is_block(inst):
            return "block", master
        if re.match(r"(FILLER|DECAP)", master):
            return "fill", "decap cells" if master.startswith("DECAP") else "filler cells"
        for pattern, kind, cause in PREFIX_PATTERNS:
            if pattern.match(inst):
                return kind, cause
        if plain(inst) not in self.synthesized:
            if master.startswith("TIE"):
                return "repeater", "tie cells added by repair"
            return "other", master
        if master.startswith("SDF"):
            return "scan", "scan flops"
        if re.match(r"(DFF|DHL|DLL|ASYNC)", master):
            return "logic", "flops and latches off the chains"
        if master.startswith("ICG"):
            return "logic", "clock gates"
        if master.startswith("TIE"):
            return "logic", "tie cells"
        if master.startswith("INV"):
            return "logic", "inverters"
        if master.startswith(("BUF", "HB")):
            return "logic", "buffers"
        return "logic", "combinational"

    # TRACING
    def upstream(self, inst):
        """The repeaters above a repeater, nearest first, and the driver of the wire."""
        above = []
        while True:
            driver = self.driver.get(self.pin_net[(inst, "A")])
            if driver is None or not self.is_repeater(driver[0]):
                return above, driver
            inst = driver[0]
            above.append(inst)

    def leaves(self, inst):
        net = self.pin_net.get((inst, "Y"))
        if net is None:
            return ()
        if net not in self.leaf_cache:
            found = []
            for sink in self.sinks[net]:
                if self.is_repeater(sink[0]) and sink[1] == "A":
                    found.extend(self.leaves(sink[0]))
                else:
                    found.append(sink)
            self.leaf_cache[net] = tuple(found)
        return self.leaf_cache[net]

    def source_name(self, terminal):
        for _ in range(4):
            if terminal is None or not self.is_plain_gate(terminal[0]):
                break
            terminal = self.driver.get(self.pin_net[(terminal[0], "A")])
        return self.pin_group(terminal)

    def sink_names(self, terminals, depth=3, through=""):
        names = set()
        for terminal in terminals:
            inst = terminal[0]
            gate = inst != "PORT" and plain(inst) in self.synthesized and not self.is_block(inst)
            master = self.components.get(inst, "")
            if depth > 0 and gate and not re.match(r"(SDF|DFF|DHL|DLL|ICG|TIE)", master):
                below = []
                for pin in self.masters[master]["pins"]:
                    net = self.pin_net.get((inst, pin))
                    if net is None or self.direction(inst, pin) != "OUTPUT":
                        continue
                    for sink in self.sinks.get(net, []):
                        below.extend(self.leaves(sink[0]) if self.is_repeater(sink[0]) and sink[1] == "A" else [sink])
                plain_gate = re.match(r"(INV|BUF)", master) is not None
                names |= self.sink_names(below, depth - 1, through if plain_gate else " through logic")
            else:
                names.add(self.pin_group(terminal) + through)
        return names

    def pin_group(self, terminal):
        if terminal is None:
            return "undriven"
        inst, pin = terminal
        if inst == "PORT":
            return "port " + bus(pin)
        master = self.components[inst]
        if self.is_block(inst):
            return f"{master} {bus(pin)}"
        name = plain(inst)
        if name.startswith("scan_lockup_"):
            return "lockup latch"
        module = name.split(".", 1)[0] if "." in name else self.level
        if re.match(r"(SDF|DFF|DHL|DLL)", master):
            clock = self.clock_of(inst)
            domain = f" ({clock})" if clock not in (None, "clk") else ""
            return f"{module} flop{domain}" + ("" if pin in ("Q", "QN") else f" {pin}")
        if master.startswith("ICG"):
            return f"{module} clock gate" + ("" if pin == "GCLK" else f" {pin}")
        if name.startswith("_") or not name.startswith("u_"):
            return "logic"
        return f"{module} logic"

    def port_chain(self, inst, pattern):
        """A chain from a matching input port, or to matching output ports alone."""
        matches = lambda pin: re.fullmatch(pattern.replace("*", ".*"), bus(pin)) is not None
        root = self.upstream(inst)[1]
        if root is not None and root[0] == "PORT" and matches(root[1]):
            return True
        leaves = self.leaves(inst)
        return bool(leaves) and all(leaf[0] == "PORT" and matches(leaf[1]) for leaf in leaves)

    def chain_ends(self, inst):
        source = self.source_name(self.upstream(inst)[1])
        sinks = sorted(self.sink_names(self.leaves(inst)))
        if len(sinks) > 2:
            sinks = sinks[:2] + [f"{len(sinks) - 2} more"]
        return source, " + ".join(sinks) if sinks else "nothing"


# TIMING
# One openroad session per sign-off mode and corner loads the final DEF and
# SPEF and gives, for each hold buffer, the hold slack at its output and the
# early arrivals at its input and output. At the fast corner it also gives the
# earliest data at each partition input and the arrival at its clock pin.
TIMING_SCRIPT = r"""
source $::env(FLOW_DIR)/platform.tcl
set corner $::env(CORNER)
set_thread_count $::env(THREADS)
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach lib [concat [stdcell_libs_of $corner] $macro_libs] { read_liberty $lib }
foreach view $::env(BLOCK_VIEWS) {
  read_lef $view.lef
  read_liberty ${view}_$corner.lib
}
read_def $::env(DEF)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $::env(FLOW_DIR)/derates.tcl
set_propagated_clock [all_clocks]

proc early {pin} {
  set best ""
  foreach property {arrival_min_rise arrival_min_fall} {
    set value [get_property $pin $property]
    if {$value ne "" && [string is double $value] && abs($value) < 1e6 && ($best eq "" || $value < $best)} {
      set best $value
    }
  }
  return [expr {$best eq "" ? "-" : $best}]
}
proc slack {pin} {
  set value [get_property $pin slack_min]
  return [expr {$value ne "" && [string is double $value] && abs($value) < 1e6 ? $value : "-"}]
}

set out [open $::env(RESULT) w]
set names [open $::env(HOLD_LIST) r]
while {[gets $names name] >= 0} {
  set input [get_pins -of_objects [get_cells $name] -filter {lib_pin_name == A}]
  set output [get_pins -of_objects [get_cells $name] -filter {lib_pin_name == Y}]
  puts $out "hold $name [slack $output] [early $input] [early $output]"
}
close $names

if {$corner eq "fast"} {
  foreach inst [get_cells *] {
    if {[get_property $inst ref_name] ni $::env(BLOCK_MASTERS)} continue
    set clock [early [get_pins -of_objects $inst -filter {lib_pin_name == clk}]]
    foreach pin [get_pins -of_objects $inst -filter {direction == input}] {
      set name [get_property $pin lib_pin_name]
      if {$name in {clk VDD VSS}} continue
      puts $out "block [get_full_name $inst] [get_property $inst ref_name] $name [early $pin] $clock"
    }
  }
}
close $out
"""


def run_timing(args, level_dir, holds, views, work):
    results = {}
    blocks = {}
    script = work / "hold_timing.tcl"
    script.write_text(TIMING_SCRIPT)
    hold_list = work / "holds.txt"
    hold_list.write_text("\n".join(plain(inst) for inst in holds) + "\n")
    jobs = []
    for mode in SIGNOFF_MODES:
        for corner in CORNERS:
            env = dict(os.environ, FLOW_DIR=str(Path(args.flow).resolve()), LEVEL=args.level, THREADS=str(args.threads),
                       CORNER=corner, BLOCK_VIEWS=" ".join(str(view) for view in views),
                       BLOCK_MASTERS=" ".join(view.name for view in views),
                       DEF=str(level_dir / "6_final.def"), SPEF=str(level_dir / "6_final.spef"),
                       SDC=str(Path(args.sdc) / f"{args.level}.sdc"), SIGNOFF_MODE=mode,
                       HOLD_LIST=str(hold_list), RESULT=str(work / f"timing_{mode}_{corner}.txt"))
            log = open(work / f"timing_{mode}_{corner}.log", "w")
            jobs.append((mode, corner, log, subprocess.Popen([args.openroad, "-no_init", "-exit", str(script)], env=env,
                                                              stdout=log, stderr=subprocess.STDOUT)))
    for mode, corner, log, job in jobs:
        if job.wait() != 0:
            raise SystemExit(f"cell_census: timing in {mode} at {corner} failed, see {log.name}")
        log.close()
        for line in (work / f"timing_{mode}_{corner}.txt").read_text().splitlines():
            words = line.split()
            if words[0] == "hold":
                value = [None if text == "-" else float(text) for text in words[2:5]]
                results[(words[1], mode, corner)] = tuple(value)
            elif mode == "func":
                _, inst, master, pin, arrival, clock = words
                if arrival != "-" and clock != "-":
                    blocks.setdefault((master, bus(pin)), []).append(float(arrival) - float(clock))
    timed = [inst for inst in holds if any(results.get((plain(inst), mode, corner), (None,))[0] is not None
                                           for mode in SIGNOFF_MODES for corner in CORNERS)]
    if len(holds) and not timed:
        raise SystemExit("cell_census: no hold slack read for any hold buffer")
    return results, blocks, len(holds) - len(timed)


def removable(census, holds, timing, margin, extra=lambda inst: 0.0):
    """Hold buffers that could go while every hold slack through them, in
    each sign-off mode and corner, stays at or above the margin. Buffers
    nearest the endpoints go first; a removed buffer takes its delay off the
    slack of every buffer above it."""
    hold_set = set(holds)
    children = defaultdict(list)
    for inst in holds:
        above = [name for name in census.upstream(inst)[0] if name in hold_set]
        if above:
            children[above[0]].append(inst)
    roots = [inst for inst in holds if not [name for name in census.upstream(inst)[0] if name in hold_set]]
    keys = [(mode, corner) for mode in SIGNOFF_MODES for corner in CORNERS]
    gone = set()

    def visit(inst):
        used = {key: 0.0 for key in keys}
        for child in children[inst]:
            below = visit(child)
            for key in keys:
                used[key] = max(used[key], below[key])
        fits = any(timing[(plain(inst), *key)][0] is not None for key in keys)
        delays = {}
        for key in keys:
            slack, at_input, at_output = timing[(plain(inst), *key)]
            if slack is None:
                continue
            delay = max(0.0, at_output - at_input) if at_input is not None and at_output is not None else 0.0
            delays[key] = delay
            if slack + extra(inst) - used[key] - delay < margin:
                fits = False
        if fits:
            gone.add(inst)
            for key in keys:
                used[key] += delays.get(key, 0.0)
        return used

    sys.setrecursionlimit(max(10000, 4 * len(holds)))
    for root in roots:
        visit(root)
    return gone


def rst_table(header, rows):
    cells = [header] + [[str(value) for value in row] for row in rows]
    widths = [max(len(row[i]) for row in cells) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    for row in cells[1:]:
        lines.append("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def pivot(rows, columns, least):
    """Rows of (from, to, column, area): one line per pair of ends, the smaller pairs summed."""
    table = defaultdict(lambda: [Counter(), 0.0])
    for source, sink, column, area in rows:
        table[(source, sink)][0][column] += 1
        table[(source, sink)][1] += area
    ordered = sorted(table.items(), key=lambda item: (-sum(item[1][0].values()), item[0]))
    lines = []
    rest = [Counter(), 0.0, 0]
    for (source, sink), (counts, area) in ordered:
        if sum(counts.values()) >= least:
            lines.append([source, sink] + [f"{counts[c]:,}" for c in columns] + [f"{sum(counts.values()):,}", f"{area:,.1f}"])
        else:
            rest[0].update(counts)
            rest[1] += area
            rest[2] += 1
    if rest[2]:
        lines.append([f"{rest[2]} other pairs", "under " + str(least) + " cells each"]
                     + [f"{rest[0][c]:,}" for c in columns] + [f"{sum(rest[0].values()):,}", f"{rest[1]:,.1f}"])
    total = Counter()
    for _, _, column, _ in rows:
        total[column] += 1
    lines.append(["total", ""] + [f"{total[c]:,}" for c in columns]
                 + [f"{len(rows):,}", f"{sum(area for *_, area in rows):,.1f}"])
    return lines


def main():
    parser = argparse.ArgumentParser(description="Cell census of one level's final layout, by kind and cause")
    parser.add_argument("level")
    parser.add_argument("--build", default="build")
    parser.add_argument("--flow", default="flow")
    parser.add_argument("--sdc", default="sdc")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef"))
    parser.add_argument("--out", help="table file (default standard output)")
    parser.add_argument("--run", default="", help="run name for the title")
    parser.add_argument("--least", type=int, default=10, help="smallest pin pair that gets a line of its own")
    parser.add_argument("--timing", help="work folder: time the hold buffers in openroad and estimate those that could go")
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--threads", type=int, default=1, help="threads of each of the four timing sessions")
    parser.add_argument("--port-budget", action="append", default=[], metavar="PORTS=PS",
                        help="minimum delay, instead of 0, at the named ports (glob) for the estimate")
    args = parser.parse_args()

    build = Path(args.build)
    level_dir = build / args.level
    for path in (level_dir / "6_final.def", level_dir / "3_place.def", level_dir / "1_synth.v"):
        if not path.exists():
            raise SystemExit(f"cell_census: no {path}")

    # INPUTS
    components, ports, nets = read_def(level_dir / "6_final.def")
    masters = read_lefs([path for path in sorted(Path(args.lef_dir).glob("*.lef")) if "tech" not in path.name])
    views = []
    for master in sorted(set(components.values()) - set(masters)):
        view = build / master / master
        if Path(f"{view}.lef").exists():
            masters.update(read_lefs([f"{view}.lef"]))
            views.append(view.resolve())
    missing = sorted(set(components.values()) - set(masters))
    if missing:
        raise SystemExit(f"cell_census: no LEF view of {missing[:5]}")
    placed_components, _, _ = read_def(level_dir / "3_place.def")
    synthesized = synthesized_names(level_dir / "1_synth.v")
    config = Path(args.flow) / f"{args.level}.cfg.tcl"
    extra_modes = (config_value(config, "hold_repair_modes") or "").split()
    margin = float(config_value(config, "hold_margin") or 0.0)
    passes = hold_passes([(stage, level_dir / f"{stage}.log") for stage in FLOW_STAGES], extra_modes)
    if not passes and any(re.match(r"hold\d", inst) for inst in components):
        raise SystemExit("cell_census: hold buffers in the layout but no hold repair in the stage logs")
    census = Census(args.level, masters, components, ports, nets, synthesized, set(placed_components))

    # KINDS AND CAUSES
    kinds = {inst: census.kind(inst) for inst in components}
    holds = [inst for inst, (kind, _) in kinds.items() if kind == "hold buffer"]
    hold_modes = assign_hold_modes(holds, passes)
    for inst in holds:
        kinds[inst] = ("hold buffer", f"{hold_modes[inst]} repair")
    for inst, (kind, cause) in kinds.items():
        if kind == "repeater" and cause in ("timing buffers", "design repair"):
            stage = "placement" if inst in census.placed_names else "after placement"
            kinds[inst] = (kind, f"{cause}, {stage}")

    totals = defaultdict(lambda: [0, 0.0])
    for inst, key in kinds.items():
        totals[key][0] += 1
        totals[key][1] += census.area(inst)
    rows = []
    placed = [0, 0.0]
    taps = [0, 0.0]
    for kind in KIND_ORDER:
        for (row_kind, cause), (count, area) in sorted(totals.items(), key=lambda item: -item[1][0]):
            if row_kind != kind:
                continue
            rows.append([kind, cause, f"{count:,}", f"{area:,.1f}"])
            if kind not in ("fill", "block"):
                placed = [placed[0] + count, placed[1] + area]
            if kind == "tap":
                taps = [taps[0] + count, taps[1] + area]

    out = []
    title = f"Cell census of {args.level}" + (f", run {args.run}" if args.run else "")
    out += [title, "=" * len(title), "", f"Written by scripts/cell_census.py from {level_dir}/6_final.def, 3_place.def, "
            "1_synth.v and the stage logs.", ""]
    out += [rst_table(["kind", "cause", "cells", "area (um2)"], rows), ""]
    out += [f"placed cells (fill and blocks left out): {placed[0]:,}, {placed[1]:,.1f} um2",
            f"placed cells without taps and end caps: {placed[0] - taps[0]:,}, {placed[1] - taps[1]:,.1f} um2", ""]

    # HOLD PASSES
    logged = sum(count for *_, count in passes)
    out += ["Hold repair passes", "", rst_table(["stage", "call", "mode", "inserted"],
                                                [[s, c, m, f"{n:,}"] for s, c, m, n in passes]), ""]
    out += [f"hold buffers logged {logged:,}, in the layout {len(holds):,}: the split by mode is exact to within "
            f"{abs(logged - len(holds)):,} buffers", ""]

    # HOLD BUFFERS BY THE PINS THAT THEY SERVE
    modes = sorted(set(hold_modes.values()), key=lambda mode: (mode != "flow", mode))
    ends = {inst: census.chain_ends(inst) for inst in holds}
    lines = pivot([(*ends[inst], hold_modes[inst], census.area(inst)) for inst in holds], modes, args.least)
    out += ["Hold buffers by the pins that they serve", "",
            rst_table(["from", "to"] + modes + ["cells", "area (um2)"], lines), ""]

    # REPEATERS BY WIRE
    repeaters = [inst for inst, (kind, _) in kinds.items() if kind == "repeater" and census.is_repeater(inst)]
    causes = sorted(set(kinds[inst][1] for inst in repeaters))
    lines = pivot([(*census.chain_ends(inst), kinds[inst][1], census.area(inst)) for inst in repeaters], causes, args.least)
    out += ["Repeaters by the wires that they drive", ""]
    out += [f"* ({chr(97 + i)}) {cause}" for i, cause in enumerate(causes)] + [""]
    out += [rst_table(["from", "to"] + [f"({chr(97 + i)})" for i in range(len(causes))] + ["cells", "area (um2)"], lines), ""]

    # SYNTHESIZED CELLS BY MODULE
    columns = ["scan flops", "flops and latches off the chains", "clock gates", "inverters", "buffers", "combinational", "tie cells"]
    table = defaultdict(lambda: [Counter(), 0.0])
    for inst, (kind, cause) in kinds.items():
        if cause in columns and plain(inst) in synthesized:
            name = plain(inst)
            module = name.split(".", 1)[0] if "." in name else "unnamed"
            table[module][0][cause] += 1
            table[module][1] += census.area(inst)
    lines = [[module] + [f"{counts[c]:,}" for c in columns] + [f"{sum(counts.values()):,}", f"{area:,.1f}"]
             for module, (counts, area) in sorted(table.items(), key=lambda item: -item[1][1])]
    out += ["Synthesized cells by module", "", "Unnamed cells are the synthesized gates that carry no register name.", "",
            rst_table(["module", "scan flops", "other flops", "clock gates", "inverters", "buffers", "combinational", "ties",
                       "cells", "area (um2)"], lines), ""]

    # SIZES CHANGED IN LAYOUT
    changes = defaultdict(lambda: [0, 0.0])
    for inst, master in components.items():
        before = synthesized.get(plain(inst))
        if before is None or before == master or before not in masters:
            continue
        kind = "scan swap" if master.startswith("SDF") and not before.startswith("SDF") else "resized"
        changes[kind][0] += 1
        changes[kind][1] += masters[master]["area"] - masters[before]["area"]
    lines = [[kind, f"{count:,}", f"{area:+,.1f}"] for kind, (count, area) in sorted(changes.items())]
    out += ["Synthesized cells whose master changed in layout", "",
            rst_table(["change", "cells", "area change (um2)"], lines or [["none", "0", "+0.0"]]), ""]

    others = sorted(inst for inst, (kind, _) in kinds.items() if kind == "other")
    out += ["Cells of no known cause", ""]
    out += [f"* ``{plain(inst)}`` ({components[inst]})" for inst in others[:40]] if others else ["none"]
    out += [""]

    # HOLD BUFFERS THAT TIMING WOULD LET GO
    if args.timing:
        work = Path(args.timing)
        work.mkdir(parents=True, exist_ok=True)
        timing, blocks, untimed = run_timing(args, level_dir, holds, views, work)
        now = removable(census, holds, timing, margin)
        rows = pivot([(*ends[inst], hold_modes[inst], census.area(inst)) for inst in now], modes, args.least)
        out += ["Hold buffers that the final timing would let go", "",
                f"A buffer counts when every hold slack through it, in func and shift at the slow and fast corners, "
                f"stays at or above the flow's margin of {margin:g} ps without it and without those below it. "
                f"{untimed:,} hold buffers had no hold check in any mode and are kept.", "",
                rst_table(["from", "to"] + modes + ["cells", "area (um2)"], rows), ""]
        for budget in args.port_budget:
            pattern, value = budget.split("=")
            value = float(value)
            fed = {inst for inst in holds if census.port_chain(inst, pattern)}
            more = removable(census, holds, timing, margin, lambda inst: value if inst in fed else 0.0)
            gone = [inst for inst in more if inst in fed]
            out += [f"* chains at ports ``{pattern}`` ({len(fed):,} hold buffers), with a minimum port delay of {value:g} ps "
                    f"instead of 0: {len(gone):,} could go, {sum(census.area(inst) for inst in gone):,.1f} um2 "
                    f"({len([inst for inst in now if inst in fed]):,} with the budget as it is)"]
        if args.port_budget:
            out += [""]
        if blocks:
            lines = [[master, pin, f"{min(values):.1f}", f"{max(values):.1f}", f"{len(values)}"]
                     for (master, pin), values in sorted(blocks.items())]
            out += ["Earliest data at the partition inputs, after the partition's clock pin (fast corner, func)", "",
                    rst_table(["partition", "pins", "earliest (ps)", "latest of the earliest (ps)", "pins"], lines), ""]

    text = "\n".join(out)
    if args.out:
        Path(args.out).write_text(text)
    else:
        sys.stdout.write(text)


if __name__ == "__main__":
    main()
