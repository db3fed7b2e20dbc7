"""Macro and partition positions from the outline, the LEF sizes and the data flow."""

import json
import math
import re
import sys
from pathlib import Path

SITE = 0.054
ROW = 0.270
HALO = 1.08                      # keep-out ring around a memory, rows cut
HOLD_BUFFER_AREA = 0.102         # BUFx2, um2
HOLD_BUFFERS_PER_INPUT = 5
CHANNEL_DENSITY = 0.5

TILE_WEIGHT = "fakeram_256x64"
TILE_BANK = "fakeregfile_128x64"
OFFSET_BUFFER = "fakeram7_64x256"
OFFSET_TABLE = "fakeram7_64x28"


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def snap(value, grid, origin=0.0):
    return origin + math.floor((value - origin) / grid + 1e-6) * grid


def on_pin_track(y, core_y, lef_dir, master):
    """Highest row at or below y whose memory pins (M4, left edge) sit on M4 tracks."""
    pitch, offset = 0.048, 0.012
    text = (Path(lef_dir) / f"{master}.lef").read_text()
    rect = re.search(r"PIN .*?LAYER M4 ;\s*RECT [\d.]+ ([\d.]+) [\d.]+ ([\d.]+) ;", text, re.S)
    pin_y = (float(rect.group(1)) + float(rect.group(2))) / 2
    for step in range(0, 16):
        candidate = round(y - step * ROW, 3)
        phase = (candidate + pin_y - offset) / pitch
        if candidate >= core_y and abs(phase - round(phase)) < 1e-3:
            return candidate
    sys.exit(f"no row near {y} puts the pins of {master} on M4 tracks")


def clear_of_m5(x, width, lef_dir, master):
    """Origin at or east of x such that no M5 track runs over the mirrored east pin edge."""
    pitch, offset = 0.048, 0.012
    text = (Path(lef_dir) / f"{master}.lef").read_text()
    rect = re.search(r"PIN .*?LAYER M4 ;\s*RECT ([\d.]+) [\d.]+ ([\d.]+) [\d.]+ ;", text, re.S)
    pin_width = float(rect.group(2)) - float(rect.group(1))
    for step in range(0, 9):
        candidate = round(x + step * SITE, 3)
        edge = candidate + width
        first = math.ceil((edge - pin_width - 0.006 - offset) / pitch - 1e-6)
        if offset + first * pitch > edge + 1e-6:
            return candidate
    sys.exit(f"no origin near {x} keeps M5 tracks off the pins of {master}")


def input_pins(lef_dir, master):
    text = (Path(lef_dir) / f"{master}.lef").read_text()
    return len(re.findall(r"DIRECTION INPUT", text))


def channel_need(lef_dir, master, height):
    """Width that two facing pin edges need for their hold buffers."""
    buffers = 2 * input_pins(lef_dir, master) * HOLD_BUFFERS_PER_INPUT
    return buffers * HOLD_BUFFER_AREA / CHANNEL_DENSITY / height + 2 * HALO


def by_master(outline, master):
    found = [m for m in outline["macros"] if m["master"] == master]
    return sorted(found, key=lambda m: natural_key(m["name"]))


def facing_pair(x, y_top, core, size, channel, lef_dir, master):
    """Left macro mirrored so that both pin edges face the channel between them."""
    width, height = size
    # The router reaches a memory pin only on a track of its layer
    y = on_pin_track(snap(y_top - height, ROW, core[1]), core[1], lef_dir, master)
    # A mirrored memory's pins could not be reached where an M5 track runs
    # over them: 465 router markers at one bank, none once it moved 4 sites.
    left = (clear_of_m5(x, width, lef_dir, master), y, "MY")
    right = (snap(x + width + channel + SITE - 1e-6, SITE, core[0]), y, "R0")
    return [left, right]


def plan_tile(outline, lef_dir):
    core = outline["core"]
    weights = by_master(outline, TILE_WEIGHT)
    banks = by_master(outline, TILE_BANK)
    if len(weights) != 4 or len(banks) != 4:
        sys.exit(f"tile plan needs 4 {TILE_WEIGHT} and 4 {TILE_BANK}, found {len(weights)} and {len(banks)}")
    weight_size = (weights[0]["width"], weights[0]["height"])
    bank_size = (banks[0]["width"], banks[0]["height"])

    # Row along the north edge, west to east: weight pair, two bank pairs over
    # the crossbar, weight pair. The pin channels share the width left over.
    core_width = core[2] - core[0]
    back_gap = 2 * HALO
    macro_width = 4 * weight_size[0] + 4 * bank_size[0]
    # Each of the eight macro origins rounds up to the next site.
    channel = (core_width - macro_width - 3 * back_gap - 8 * SITE) / 4
    channel = snap(channel, SITE)
    need = max(channel_need(lef_dir, TILE_WEIGHT, weight_size[1]),
               channel_need(lef_dir, TILE_BANK, bank_size[1]))
    if channel < need:
        sys.exit(f"tile pin channels {channel:.2f} um, the hold buffers need {need:.2f} um")

    placements = []
    channels = []
    x = core[0]
    for pair, size in ((weights[0:2], weight_size), (banks[0:2], bank_size),
                       (banks[2:4], bank_size), (weights[2:4], weight_size)):
        slots = facing_pair(x, core[3], core, size, channel, lef_dir, pair[0]["master"])
        for macro, slot in zip(pair, slots):
            placements.append((macro, slot))
        channels.append((x + size[0], slots[0][1], slots[1][0], core[3]))
        x = snap(slots[1][0] + size[0] + back_gap + SITE - 1e-6, SITE, core[0])
    if placements[-1][1][0] + weight_size[0] > core[2]:
        sys.exit("tile macro row is wider than the core")
    return placements, channels


def plan_offset(outline, lef_dir):
    core = outline["core"]
    buffers = by_master(outline, OFFSET_BUFFER)
    tables = by_master(outline, OFFSET_TABLE)
    if len(buffers) != 1 or len(tables) != 2:
        sys.exit(f"offset plan needs 1 {OFFSET_BUFFER} and 2 {OFFSET_TABLE}")
    core_width = core[2] - core[0]
    core_height = core[3] - core[1]
    placements = []
    channels = []

    # Offset/mask buffer in the north half. Its pin edge faces west, into the
    # tap select and position logic, which then feeds both broadcast halves.
    buffer = buffers[0]
    x = snap(core[0] + 0.4 * core_width, SITE, core[0])
    y = on_pin_track(snap(core[3] - buffer["height"], ROW, core[1]), core[1], lef_dir, OFFSET_BUFFER)
    placements.append((buffer, (x, y, "R0")))
    channels.append((core[0], y, x, core[3]))

    # Requantization tables as a facing pair over the reduction, which sits
    # at the middle of the south edge between the partial-sum pins.
    width, height = tables[0]["width"], tables[0]["height"]
    channel = snap(max(8.0, channel_need(lef_dir, OFFSET_TABLE, height)), SITE)
    x = snap(core[0] + core_width / 2 - width - channel / 2, SITE, core[0])
    y_top = core[1] + 0.15 * core_height + height
    if y_top + 2 * HALO > y:
        sys.exit("requantization tables reach the offset buffer")
    slots = facing_pair(x, y_top, core, (width, height), channel, lef_dir, OFFSET_TABLE)
    for macro, slot in zip(tables, slots):
        placements.append((macro, slot))
    channels.append((x + width, slots[0][1], slots[1][0], slots[0][1] + height))
    return placements, channels


def on_track(origin, width, orient):
    """Block origin whose vertical pin tracks (M5, 48 nm from 12 nm) meet the top's."""
    pitch, offset = 0.048, 0.012
    for step in range(0, 200):
        candidate = round(origin + step * SITE, 3)
        edge = candidate + (width if orient == "MY" else 0.0)
        phase = (edge - (2 * offset if orient == "MY" else 0.0)) / pitch
        if abs(phase - round(phase)) < 1e-3:
            return candidate
    sys.exit(f"no on-track origin near {origin}")


def plan_top(outline, settings):
    core = outline["core"]
    tiles = by_master(outline, "dcn_tile")
    offsets = by_master(outline, "dcn_offset")
    if len(tiles) != 4 or len(offsets) != 1:
        sys.exit("top plan needs four dcn_tile and one dcn_offset")

    # West to east: two tiles, the offset partition, two mirrored tiles.
    order = [(tiles[0], "R0"), (tiles[1], "R0"), (offsets[0], "R0"), (tiles[2], "MY"), (tiles[3], "MY")]
    placements = []
    channels = []
    x = core[0] + settings["west_region"]
    y = snap(core[1] + settings["south_band"], ROW, core[1])
    for index, (block, orient) in enumerate(order):
        x = on_track(snap(x, SITE, core[0]), block["width"], orient)
        placements.append((block, (x, y, orient)))
        x += block["width"] + settings["channel"]
    for (west, (x0, y0, _)), (_, (x1, _, _)) in zip(placements, placements[1:]):
        channels.append((x0 + west["width"], y0, x1, y0 + west["height"]))
    return placements, channels


def main():
    outline_file, lef_dir, out_file = sys.argv[1:4]
    outline = json.loads(Path(outline_file).read_text())
    level = outline["level"]
    if level == "dcn_tile":
        placements, channels = plan_tile(outline, lef_dir)
    elif level == "dcn_offset":
        placements, channels = plan_offset(outline, lef_dir)
    elif level == "dcn_top":
        settings = dict(zip(sys.argv[4::2], (float(v) for v in sys.argv[5::2])))
        placements, channels = plan_top(outline, settings)
    else:
        sys.exit(f"no macro plan for {level}")

    lines = []
    counts = {}
    for macro, (x, y, orient) in placements:
        index = counts.get(macro["master"], 0)
        counts[macro["master"]] = index + 1
        lines.append(f"macro,{macro['master']},{index},{x:.3f},{y:.3f},{orient}")
    for index, (x0, y0, x1, y1) in enumerate(channels):
        lines.append(f"channel,{index},{x0:.3f},{y0:.3f},{x1:.3f},{y1:.3f}")
    Path(out_file).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
