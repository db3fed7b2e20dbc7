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

The picture is the routed top level of run r16d (861.5 x 94.0 um).

## Status

The base revision is **signed off**: every level ends SIGNOFF PASS on a full
run of the sign-off command. `dcn_tile` and `dcn_offset` are layouts of run
r16a (commit 444fd4a) and `dcn_top` of run r16d (commit ff4b204); the
partitions' inputs did not change between those commits, and their databases
rebuilt at ff4b204 are byte-identical. The excerpts are in
`runs/signoff_dcn_*.txt` and the figures in `runs/signoff.csv`. The own
checks pass but one, the clock balance between the levels, which stands in
`signoff/pending`.

The ECO revision (both ECOs) is built by `make eco` on the base databases.
`dcn_offset` with both ECOs passes sign-off (run r16e, 56 cells added, none
moved). The ECO top is **not signed off**: its sign-off run fails
`electrical`, since 11 pins on the new status-bit nets exceed the 0.32 ns
slew limit (worst 0.579 ns at SS), and the ECO stage repairs only setup and
hold. A repair of slew in the stage was tried and broke the route
(extraction found shorts), so it is not in the stage. `dcn_tile` is the same
in both revisions.

RTL freeze is declared at commit 53d5db6, with the outlines of the
specification (section RTL freeze): `dcn_tile` 179.82 x 77.76 um,
`dcn_offset` 77.976 x 77.76 um and `dcn_top` 861.462 x 93.96 um.

| target | requirement | measured (base) | source |
|---|---|---|---|
| throughput | at most 28,000 x 2 / L cycles per output tile (14,000 at L = 4) | 13,288 cycles at L = 4 | sign-off bench figure `bench_tile_cycles`, every level, r16a, r16d, r16e |
| offset read to sample | at most 9 cycles | 9 cycles on every sample in every tile (RTL assertions), also with ECO 1 | `bench_sample_latency`, r16a, r16d, r16e |
| core clock at SS, hold at FF | 909 ps, 30 ps setup and 8 ps hold uncertainty, 5% OCV, 10% on memories | tile +21.9 ps setup, +12.7 ps hold; offset +21.7, +15.2 ps (ECO +17.3, +15.1); top: flops +68.2 ps setup, lockup latches 0.0 ps (they borrow), hold +15.6 ps at registers and +4.9 ps at the stream input flops | sign-off `slack`, r16a, r16d, r16e; `scripts/port_slack.py` |
| flat timing | both modes at SS and FF | met; setup 0.0 ps at latch ends, hold +32.3 ps at SS and +12.6 ps at FF in func, +12.9 ps at FF in shift | `make own-timing-flat`, r16d |
| utilization | tile 46%, offset partition 50% | outlines sized at 46% and 50% of the synthesized cell and memory area (13,983 and 6,063 um2, locked goals); placed with tree, repair and taps: 49.3% and 55.0% | sign-off `placement` and `goals`, r16a |
| outline | strip about 1:10, channels at most 12 um | 861.5 x 94.0 um (1:9.2), channels 10.26 um | `flow/check_floorplan.py` |
| SLVT share | at most 28% of cells per level | under 7% at every level after placement | `make own-vt-LEVEL`, r16 |
| static IR drop | 3% per rail (1% per partition, 2% top) | tile 0.61%, offset 0.71%, top 0.90% (VDD) and 0.66% (VSS) with the chip's M8 rows every 40 um; own analysis of the top 1.27%; sum 1.60% | sign-off `ir`, r16a, r16d; `make own-ir-top`, `make own-ir` |
| layers | partitions M1-M6, top M1-M7 | held by the flow and by sign-off's routing check | r16a, r16d |
| cells | about 118,000 placed (estimate) | 4 x 17,689 + 9,299 in the partitions, 20,584 in the top (without taps), 100,639 in all | sign-off `placement`, r16a, r16d |
| ECO limits | at most 150 cells added and 300 moved per partition and ECO | offset: ECO 1 45, ECO 2 11 added, 0 moved; top: ECO 2 21 added, 1 moved | `eco_cells.rpt` of each ECO stage, sign-off `goals`, r16e |

Closed: the specification, interface and review documents, the reference
model, the RTL, the testbench, synthesis and equivalence of every level, the
base layouts of every level with a passing sign-off run, the top's drop as
sign-off measures it (3.96% in r15, 0.90% now), the partitions' port budgets,
the census of the top's cells (`runs/top_cells.rst`), the flat clock check,
both ECO patches, their bench and model, the ECO layout stage and the ECO
offset partition's sign-off.

Open:

- the levels' mean clock arrivals lie 24.4 ps apart at SS and 14.6 ps at FF
  against the specification's 10 ps (`make own-clock-flat`, in
  `signoff/pending`); flat timing passes;
- hold at the top's stream input flops reads +4.9 ps at FF in sign-off, under
  the +10 ps that the closure aimed at, while the flow reads +15.9 ps;
- the ECO top's slew on the new status-bit nets and its sign-off, the ECO
  revision's timing views, `make signoff` for both revisions from a clean
  checkout, and release 1.0;
- half of the top's hold buffers and the design-repair repeaters over the
  partitions that `runs/top_cells.rst` counts as removable.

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
