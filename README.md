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

The picture is the routed top level of the base revision, run r19
(861.5 x 94.0 um); `runs/dcn_top_eco_route.png` is the ECO revision's.

## Status: release 1.1

Release 1.1 rebuilds both revisions of release 1.0 (commit 3679cae, still
buildable from that commit) from the same frozen RTL with a changed layout
flow: the repair cells that the final timing does not need are recovered,
the flow reads hold as sign-off reads it, and the clock is balanced between
the levels at both corners (`doc/release-1.1.rst`, run record
`runs/r19_repair_cells.rst`).

Release 1.1 is signed off. Run r20 is `make -j3 signoff LAYOUT_THREADS=4
SIGNOFF_RELEASE=1` on a clean clone of commit 73fc3c5 with an empty build folder: SIGNOFF PASS with
the release bars on all five configurations (`dcn_tile`, `dcn_offset`,
`dcn_top`, `dcn_offset_eco`, `dcn_top_eco`), the own checks 14 of 14, the
ECO revision's drop sum, flat timing and supply grid, and exit 0
(`runs/r20_release.rst`, excerpts in `runs/signoff_*.txt`, tables in
`runs/r20_tables.rst`). Every sign-off figure of r20 equals the one that run
r19 recorded in `runs/signoff.csv` (r19: the same layouts, run with
`--record`, which the sign-off command refuses together with `--release`).
The commits after 73fc3c5 change documents, checks, CI and one explicit
setting of a tool default; the layouts built from 8ede588 are line for line
those of r20.

Every figure below is from runs r19 and r20 (equal), unless the source names another run.

| target | requirement | base revision | ECO revision | source |
|---|---|---|---|---|
| throughput | at most 14,000 cycles per output tile at L = 4 | 13,288 cycles | 13,288 cycles | sign-off bench `bench_tile_cycles` |
| offset read to sample | at most 9 cycles | 9 cycles | 9 cycles | `bench_sample_latency` |
| setup at SS | 909 ps, 30 ps uncertainty, 5% OCV, 10% on memories | tile +26.9 ps, offset +23.9 ps, top flops +89.0 ps (1.0: +68.2), stream inputs +12.8 ps (1.0: +29.0), lockup latches 0.0 ps (they borrow) | tile as base, offset +20.8 ps, top flops +87.2 ps, stream inputs +13.2 ps | sign-off `slack`, `scripts/port_slack.py` |
| hold at FF | 8 ps uncertainty; the flow aims at 10 ps more (15 ps in the offset partition) | tile registers +10.0 ps (memory inputs +9.6 ps), offset +15.0 ps, top +11.0 ps at registers, +11.4 ps at the stream inputs (1.0: +15.6 and +4.9) | offset +15.0 ps, top +11.0 ps at registers, +11.4 ps at the stream inputs | sign-off `slack` |
| clock balance | level means within 10 ps at SS and FF | 6.3 ps at SS, 4.4 ps at FF, in func and shift (1.0: 24.4 and 14.6) | 7.4 ps at SS, 5.0 ps at FF (r20 build) | `make own-clock-flat`, `make own-clock-flat-eco` |
| static IR drop | 3% per rail (1% per partition, 2% top) | tile 0.61%, offset 0.71%, top 1.45% (1.0: 0.90%); sum 2.16% | offset 0.71%, top 1.46%; sum 2.17% | sign-off `ir`, `make own-ir`, `make own-ir-eco` |
| power at the workload | no level above release 1.0 | tile 76.5 mW (1.0: 76.6), offset 19.6 mW (19.7), top 330.7 mW (332.3) | offset 19.7 mW, top 330.8 mW | sign-off `power` |
| cells without taps | top at most 16,000, tile 17,000, offset 9,000 | tile 16,888, offset 8,979, top 12,403; 88,934 in all (1.0: 100,639) | offset 9,049, top 12,443 | sign-off `placement`, `scripts/cell_census.py` |
| ECO limits | at most 150 cells added and 300 moved per partition | | offset 78 added, 0 moved; top 42 added, 0 moved | sign-off `frozen` and `goals` |
| layers, SLVT, outline | as in release 1.0 | held | held | sign-off `routing`, `make own-vt-LEVEL`, `make own-floorplan-LEVEL` |

Closed in 1.1: the release run with the release bars (r20), the clock
balance between the levels in both revisions, the census's spare hold
buffers, the shift-mode hold on scan D pins, the chains across the two
trees, the router's design repair over the partitions, own flat timing of
the gated registers in shift, the frozen tables of the ECO levels
(placement held by sign-off, the supply grid by `make own-grid-eco`), and
hold that the flow and sign-off agree on, with one traced difference (below).

Open, each with its figure and what is known of its cause:

- one of the flow's 20 worst top hold ends reads 7.5 ps below sign-off's
  (`scripts/hold_agreement.py`: +11.8 against +19.3 ps at
  `u_feature_ingress.windows_left[1]`). Traced in `runs/r19_hold_trace.rst`:
  the place-and-route tool times a gate's inputs that share one net as
  switching together, and sign-off's timer times them one by one. The flow
  keeps its own, more pessimistic reading;
- the top's static drop rose from 0.90% to 1.45% (within its 2% share; sum
  with the offset partition 2.16% of 3%). The rise lies over the offset
  partition's north and south edges, where the top's own cells draw no
  more than in 1.0; its cause was not traced further;
- the top's stream input setup fell from +29.0 to +12.8 ps at SS;
- six write-data inputs of the tile's weight memories hold +9.6 to +9.9 ps
  at FF (every register end +10.0 ps or more);
- power was measured for each kind of cell in both releases
  (`runs/r20_release.rst`), not for each change alone;
- the ECO bench's forced-pulse case still runs outside sign-off
  (`make own-eco-clear`), and the requantization table read across the
  strip needs an RTL change.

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
    make signoff SIGNOFF_RELEASE=1   # the same with the release bars, as run r20
    make eco                     # the ECO revision on the routed base databases
    make synth LEVEL=dcn_tile    # one stage of one level

`build/` holds everything built; nothing in it is committed.
