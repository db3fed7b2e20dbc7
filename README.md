# Oribi-DCN

The modulated deformable convolution engine of the camera NPU: one 8x8 output
tile at a time, 32 INT8 input channels to 64 INT8 output channels, a 3x3
convolution that writes 18 offsets and 9 masks per pixel (pass 1), then
bilinear sampling at those offsets, masking and a second convolution (pass 2).
It is built in ASAP7 for a 1.1 GHz core clock as a strip of four gather tiles
(`dcn_tile`, 8 input channels each, four MAC lanes) and one offset partition
(`dcn_offset`), hardened separately under a thin top level (`dcn_top`) with
the APB registers, the clock-domain crossings, the sequencer and the stream
distribution. 35 SRAM macros in all.

![The routed strip: tiles 0 and 1, the offset partition, tiles 2 and 3 (mirrored)](runs/dcn_top_route.png)

The picture is the routed top level of run r15 (861.5 x 94.0 um).

## Status

The design is **not signed off**. Both partitions pass the sign-off command
(SIGNOFF PASS for `dcn_tile` and `dcn_offset`). The top level is routed, has
GDS and passes every check but the static IR drop, so its full run ends
SIGNOFF OPEN (run r15, `runs/signoff_dcn_top.txt`). The drop item is a
`tool:` row in `signoff/pending`. The command's analysis takes each
partition's current in at the middle of each of its supply pins and reads
3.96% at the top, against a 2% share. Our own analysis of the same grid
(`make own-ir-top`), with each partition's current spread over its pin vias,
stands in for it and reads 0.43%.

RTL freeze is declared at commit 53d5db6, with the outlines of the
specification (section RTL freeze): `dcn_tile` 179.82 x 77.76 um,
`dcn_offset` 77.976 x 77.76 um and `dcn_top` 861.462 x 93.96 um. The two
ECOs are not built yet.

| target | requirement | measured | source |
|---|---|---|---|
| throughput | at most 28,000 x 2 / L cycles per output tile (14,000 at L = 4) | 13,288 cycles at L = 4 | sign-off bench figure `bench_tile_cycles`, every level, runs r12 and r13 |
| offset read to sample | at most 9 cycles | 9 cycles on every sample in every tile (RTL assertions) | `bench_sample_latency`, runs r12 and r13 |
| core clock at SS, hold at FF | 909 ps, 30 ps setup and 8 ps hold uncertainty, 5% OCV, 10% on memories | tile +2.6 ps setup, +12.5 ps hold; offset +14.4 ps, +15.9 ps; top: setup and hold met in both modes at every corner (+0.0 ps setup, +11.4 ps hold); flat timing across the levels met in both modes at SS and FF | sign-off, r13 (tile, cd33c85), r12 (offset, 28c9e45), r15 (top, 1fd1ed6); `make own-timing-flat`, r15 |
| utilization | tile 46%, offset partition 50% | 49.3%, 55.2% | sign-off `placement`, r12 and r13 |
| outline | strip about 1:10, channels at most 12 um | 861.5 x 94.0 um (1:9.2), channels 10.26 um | `flow/check_floorplan.py`, r09 |
| SLVT share | at most 28% of cells per level | under 10% at every level after placement | `make own-vt-LEVEL`, `runs/own_checks.rst` |
| static IR drop | 3% per rail (1% per partition, 2% top) | tile 0.60%, offset 0.71%; top 0.43% (own analysis) and 3.96% (sign-off, point loads, open as a tool row), with the chip's M8 rows every 20 um | sign-off `ir`, r12, r13, r15; `make own-ir-top`, r15 |
| layers | partitions M1-M6, top M1-M7 | held by the flow and by sign-off's routing check | r12, r13 |
| cells | about 118,000 placed (estimate) | 4 x 17,700 + 9,362 placed in the partitions, 24,832 in the top | sign-off figures; flow figures of r15 |

Closed: the specification, interface and review documents, the reference
model, the RTL of every unit, the testbench (bench, coverage and mutant checks
pass), synthesis and equivalence of every level, and both partitions through
routing, GDS, views and a passing sign-off run.

Open, each with its figure and cause in `signoff/pending`:

- the top's static IR drop in the sign-off command (a `tool:` row, with
  `make own-ir-top` standing in), and the own sum of the levels' drops,
  which takes the command's top figure;
- the tile's setup margin at its input ports is thin (+2.6 ps), because its
  zero minimum input delay needs about 140 ps of hold buffers at SS;
- the two ECOs, which are not built yet.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; memories, clock gates and synchronizers behind wrappers |
| `sim/` | behavioural models of the memories and of the clock-gate cell, for simulation |
| `tb/` | the top-level testbench (`dcn_tb.sv`), the four-state check and unit benches |
| `model/` | the bit-exact Python reference model |
| `tests/cases/` | generated test cases and their generator |
| `sdc/` | constraints per level, both modes |
| `flow/` | floorplan, pins, power grid, scan, placement, clock tree, routing and final scripts (OpenROAD commands) |
| `tools/` | everything that names the implementation tools: make includes, the synthesis script, log excerpts, and `tools/README.rst` with versions and which tool runs each step |
| `signoff/` | sign-off configuration of each level, the locked limits, the pending list |
| `designs/` | design descriptions for the sign-off command, generated by `scripts/design_json.py` |
| `scripts/` | the project's own checks, CI steps and generators |
| `doc/` | specification (the plan), interface, design review, integration notes |
| `runs/` | the run table, run records, sign-off excerpts and layout pictures |

## Building and testing

The tools needed are the synthesis, place-and-route, simulation and
equivalence tools named in `tools/README.rst`, OpenROAD, OpenSTA, Verilator,
KLayout, Python 3 with NumPy, and the installed sign-off command `signoff`,
whose verdict is the project's sign-off.

    make ci                      # the test command: what CI runs
    make signoff                 # every level to GDS, the sign-off command on each, the own checks
    make synth LEVEL=dcn_tile    # one stage of one level

`build/` holds everything built; nothing in it is committed.
