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

The picture is the routed top level of the base revision, run r18
(861.5 x 94.0 um); `runs/dcn_top_eco_route.png` is the ECO revision's.

## Status: release 1.0

Both revisions are **signed off**: every level of each ends SIGNOFF PASS on a
full run of the sign-off command with its release bars (`--release`), in run
r18, which is `make signoff SIGNOFF_RELEASE=1` on a clean checkout of commit
5d87633 with an empty build folder. Its ECO top failed only the `record`
check there, since that commit's `runs/signoff.csv` had no row for it yet,
and passed when run again on the same build at commit 1724601
(`runs/r18_release.rst`). The base revision is the frozen design;
the ECO revision carries both functional ECOs (out-of-frame corner weights,
and the saturation flag at `STATUS[4]`, cleared by `COMMAND[1]`), laid onto
the base databases by a scripted stage. The release note is
`doc/release.rst`, the run record `runs/r18_release.rst`, the excerpts
`runs/signoff_*.txt` and the timing and IR table of both revisions
`runs/r18_tables.rst`.

RTL freeze is declared at commit 53d5db6, with the outlines of the
specification (section RTL freeze): `dcn_tile` 179.82 x 77.76 um,
`dcn_offset` 77.976 x 77.76 um and `dcn_top` 861.462 x 93.96 um.

Every figure below is from run r18 (commit 5d87633) unless the source names
another run.

| target | requirement | base revision | ECO revision | source |
|---|---|---|---|---|
| throughput | at most 28,000 x 2 / L cycles per output tile (14,000 at L = 4) | 13,288 cycles at L = 4 | 13,288 cycles | sign-off bench figure `bench_tile_cycles`, every level |
| offset read to sample | at most 9 cycles | 9 cycles on every sample in every tile (RTL assertions) | 9 cycles, with ECO 1 | `bench_sample_latency`, every level |
| core clock at SS, hold at FF | 909 ps, 30 ps setup and 8 ps hold uncertainty, 5% OCV, 10% on memories | tile +21.9 ps setup, +12.7 ps hold; offset +21.7, +15.2 ps; top: flops +68.2 ps setup, lockup latches 0.0 ps (they borrow), hold +15.6 ps at registers and +4.9 ps at the stream input flops | tile as base; offset +17.3, +15.1 ps; top: flops +63.9 ps, latches 0.0 ps, hold +15.6 ps at registers and +4.8 ps at the stream input flops | sign-off `slack`; `scripts/port_slack.py` |
| both modes | func and shift at SS, TT and FF | met at every level (`runs/r18_tables.rst`) | met at every level | sign-off `slack` |
| flat timing | both modes at SS and FF | met; hold +12.6 ps at FF in func, +12.9 ps in shift; setup 0.0 ps at latch ends | met; hold +11.2 ps at FF in func, +12.9 ps in shift | `make own-timing-flat`, `make own-timing-flat-eco` |
| utilization | tile 46%, offset partition 50% | outlines sized at 46% and 50% of the synthesized cell and memory area (13,983 and 6,063 um2, locked goals); placed with tree, repair and taps: 49.3% and 55.0% | tile 49.3%, offset 55.1% | sign-off `placement` and `goals` |
| outline | strip about 1:10, channels at most 12 um | 861.5 x 94.0 um (1:9.2), channels 10.26 um | unchanged (frozen) | `flow/check_floorplan.py`, sign-off `frozen` |
| SLVT share | at most 28% of cells per level | routed: tile 6.3%, offset 6.4%, top 14.6% | routed: offset 6.4%, top 14.6% | `scripts/vt_share.py` on each `6_final.v` of r17 (the r18 layouts) |
| static IR drop | 3% per rail (1% per partition, 2% top) | tile 0.61%, offset 0.71%, top 0.90% with the chip's M8 rows every 40 um; sum 1.61% | offset 0.71%, top 0.89%; sum 1.61% | sign-off `ir`; `make own-ir`, `make own-ir-eco` |
| layers | partitions M1-M6, top M1-M7 | held by the flow and by sign-off's routing check | held | sign-off `routing` |
| cells | about 118,000 placed (estimate) | 4 x 17,689 + 9,299 in the partitions, 20,584 in the top (without taps), 100,639 in all | 4 x 17,689 + 9,347 + 20,613, 100,716 in all | sign-off `placement` |
| ECO limits | at most 150 cells added and 300 moved per partition and ECO | | offset: 56 added for both ECOs together, 0 moved; top: 31 added for ECO 2 (10 of them repeaters), 0 moved | sign-off `frozen` and `goals` |

Closed: the specification, interface and review documents, the reference
model, the RTL, the testbench, synthesis and equivalence of every level, the
layouts of every level of both revisions with passing sign-off runs (release
bars included), the hand-off views of both revisions by make
(`make handoff-LEVEL`, `make eco-handoff-LEVEL`), the top's drop as sign-off
measures it, the partitions' port budgets, the census of the top's cells
(`runs/top_cells.rst`), both ECO patches with their bench, model and layout
stage.

Open, in both revisions (`signoff/pending`, `doc/release.rst`):

- the levels' mean clock arrivals lie 24.4 ps apart at SS and 14.6 ps at FF
  against the specification's 10 ps (`make own-clock-flat`, in
  `signoff/pending`); flat timing passes;
- hold at the top's stream input flops reads +4.9 ps (ECO +4.8 ps) at FF in
  sign-off, under the +10 ps that the closure aimed at, while the flow reads
  +15.9 ps: the two analyses take different reference pins for the mean
  arrival and extract the capture clock's nets differently (`doc/release.rst`);
- half of the top's hold buffers and the design-repair repeaters over the
  partitions that `runs/top_cells.rst` counts as removable;
- the ECO bench's forced-pulse case (a clear in the cycle of a saturation)
  runs outside sign-off (`make own-eco-clear`), since sign-off's bench may
  not reach inside the design.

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
    make signoff                 # both revisions to GDS and views, the sign-off command on each level, the own checks
    make eco                     # the ECO revision on the routed base databases
    make synth LEVEL=dcn_tile    # one stage of one level

`build/` holds everything built; nothing in it is committed.
