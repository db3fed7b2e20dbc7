# Oribi-DCN

The modulated deformable convolution engine of the camera NPU: one 8x8 output
tile at a time, 32 INT8 input channels to 64 INT8 output channels, a 3x3
convolution that writes 18 offsets and 9 masks per pixel (pass 1), then
bilinear sampling at those offsets, masking and a second convolution (pass 2).
It is built in ASAP7 for a 1.1 GHz core clock, with a 1.2 GHz grade of the
shipping revision in the same slot, as a strip of four gather tiles
(`dcn_tile`, 8 input channels each, four MAC lanes) and one offset partition
(`dcn_offset`), hardened separately under a thin top level (`dcn_top`) with
the APB registers, the clock-domain crossings, the sequencer and the stream
distribution. 35 SRAM macros in all.

![The routed strip: tiles 0 and 1, the offset partition, tiles 2 and 3 (mirrored)](runs/dcn_top_route.png)

The picture is the routed top level of the base revision with the PREADY
ECO, run r28 (861.5 x 94.0 um); `runs/dcn_top_spare_route.png`,
`runs/dcn_top_eco_route.png` and `runs/dcn_top_metal_route.png` are the
routed tops of release 1.2's three revisions and `runs/dcn_top_1g2_route.png`
the routed top of the 1.2 GHz grade, all as built in run r28.

## Status

We deliver five revisions. Each is built from its own copy of the frozen
RTL with two patches applied:

- `eco/pready_reset.patch` lets a transfer that waits for the core answer
  only while the early copy of the synchronized APB reset is high. PREADY
  and PSLVERR stay low from the third edge of an APB reset, and of the
  power-up reset, until the reset sequence ends. A transfer held on the bus
  is served once after the release.
- `eco/sample_latency.patch` adds assertions and a printed figure only.
  Each tile checks its broadcast pins to E4 for every sample. The top
  checks at the partitions' pins that every group's partial sums leave
  every tile 14 edges after its last command, and prints the measured
  sample latency once per job.

| revision | configurations | built as |
|---|---|---|
| base | `dcn_tile`, `dcn_offset`, `dcn_top` | release 1.1's levels, with the PREADY change made as an ECO on the routed top (`make pready-all`) |
| spared base (release 1.2) | `dcn_tile_spare`, `dcn_offset_spare`, `dcn_top_spare` | spare groups added to the routed base by an ECO stage |
| ECO revision (release 1.2) | `dcn_tile_spare`, `dcn_offset_eco`, `dcn_top_eco` | both functional ECOs on the spared base |
| metal revision (release 1.2) | `dcn_tile_spare`, `dcn_offset_metal`, `dcn_top_metal` | the third ECO in metal alone on the ECO revision; the shipping function |
| 1.2 GHz grade (release 1.3) | `dcn_tile_1g2`, `dcn_offset_1g2`, `dcn_top_1g2` | the metal revision's function synthesized and laid out anew for 833 ps, in release 1.2's slot |

The partitions' layouts are those of run r27 (sign-off inputs of commit
dd3426d) and the five tops' those of run r28 (commit 45f50d4). The
partitions that r28's build holds are byte-equal to r27's.

The delivered revisions and the grade are not signed off by the
requirements' definition. It asks for one `make signoff` run from a clean
checkout that gives SIGNOFF PASS at every level, with the own checks
passing, and no such run has been made on these layouts. Every
configuration passes the sign-off command with the release bars, each in a
run of its own target on the main build (`make signoff-CONFIG
SIGNOFF_RELEASE=1`), and the own checks that were run on these layouts
pass (`runs/r28_pready_layout.rst`). The checks of the RTL alone were last
run in run r27, and no RTL, patch or bench has changed since. The pending
list is empty.

| configuration | run | verdict with the release bars |
|---|---|---|
| `dcn_tile`, `dcn_offset` | r27 | SIGNOFF PASS, 29 checks each |
| `dcn_top` | r28 | SIGNOFF PASS, 31 checks |
| `dcn_tile_spare`, `dcn_offset_spare` | r27 | SIGNOFF PASS, 30 checks each |
| `dcn_top_spare` | r28 | SIGNOFF PASS, 31 checks |
| `dcn_offset_eco` | r27 | SIGNOFF PASS, 30 checks |
| `dcn_top_eco` | r28 | SIGNOFF PASS, 31 checks |
| `dcn_offset_metal` | r27 | SIGNOFF PASS, 30 checks |
| `dcn_top_metal` | r28 | SIGNOFF PASS, 31 checks |
| `dcn_tile_1g2`, `dcn_offset_1g2` | r27 | SIGNOFF PASS, 29 checks each |
| `dcn_top_1g2` | r28 | SIGNOFF PASS, 31 checks |

### Targets

The table gives every target against the delivered layouts, from the
sign-off reports of runs r27 (partitions) and r28 (tops) and from the own
checks run on them. The ECO and metal revisions use the spared tile. For
the tops, the figure before the PREADY change is in brackets (run r20 for
the base, r23 for release 1.2's revisions, r26 for the grade). The
partitions' timing, drop and power equal their figures before the change.
Release 1.1's figures, which the setup targets refer to, are +89.0 ps
(base top registers), +87.2 ps (ECO top registers), +12.8 ps and +13.2 ps
(stream inputs of the base and ECO tops). Timing and drop of every run are
in `runs/r28_tables.rst`.

| target | requirement | base | spared base | ECO revision | metal revision | 1.2 GHz grade | source |
|---|---|---|---|---|---|---|---|
| throughput | at most 14,000 cycles per output tile at L = 4 | 13,288 cycles | 13,288 cycles | 13,288 cycles | 13,288 cycles | 13,288 cycles | sign-off bench `bench_tile_cycles` |
| offset read to sample | at most 9 cycles | 9 cycles | 9 cycles | 9 cycles | 9 cycles | 9 cycles | `bench_sample_latency` |
| setup at SS, partitions | 909 ps (grade 833 ps), 30 ps uncertainty, 5% OCV, 10% on memories; in the revisions at most 5 ps under release 1.1 | tile +26.9 ps, offset +23.9 ps | tile +27.1 ps, offset +23.9 ps | offset +20.9 ps | offset +20.9 ps | tile registers +28.8 ps, scan input +2.2 ps; offset registers +20.3 ps, scan input +13.7 ps | sign-off `slack`, `scripts/port_slack.py` |
| setup at SS, top registers | as above, and never under the revision's figure before the PREADY change | +89.0 ps (+89.0) | +88.6 ps (+88.6) | +87.7 ps (+80.4) | +82.2 ps (+76.0) | +68.6 ps (+65.0) | sign-off `slack`, `make own-register-setup` |
| setup at SS, top stream inputs | at most 5 ps under release 1.1 | +12.8 ps (+12.8) | +12.6 ps (+12.0) | +9.9 ps (+12.0) | +11.5 ps (+11.5) | +56.4 ps at `res_ready` (+53.5) | `scripts/port_slack.py` |
| hold | 8 ps uncertainty at FF; the flow aims at 10 ps more (15 ps in the offset partition) | tile +9.6 ps at a memory data pin, offset +15.0 ps, top registers +11.0 ps (+11.0), top inputs +11.4 ps | tile +9.7 ps at a memory data pin, offset +14.9 ps, top registers +11.1 ps (+11.1), top inputs +11.9 ps | offset +14.9 ps, top registers +11.1 ps (+11.1), top inputs +11.5 ps | offset +11.5 ps at its new port flop (registers +14.9 ps), top registers +11.1 ps (+11.1), top inputs +14.7 ps | tile +10.1 ps, offset +15.0 ps, top registers +11.0 ps (+10.2), top inputs +12.8 ps at FF; shift mode at SS +8.8 ps at `scan_in[0]` (+5.6) | sign-off `slack`, `scripts/port_slack.py` |
| clock balance | level means within 10 ps at SS and FF | 6.3 and 4.4 ps (6.3, 4.4) | 6.3 and 6.1 ps (6.2, 4.6) | 6.9 and 6.1 ps (7.4, 5.0) | 7.7 and 6.1 ps (7.9, 5.2) | 5.5 and 6.0 ps (7.9, 6.2) | `make own-clock-flat-*` |
| clock slew | at most 60 ps at every clock pin at TT | 31.9 ps | 54.2 ps at `spare_u_tile1_flop0` | 54.2 ps | 54.2 ps | 32.1 ps (64.6) | sign-off `clocks` |
| insertion at the top's registers | grade: within 25 ps of release 1.2's metal revision (669.1 ps at SS, 423.4 ps at FF, run r23) | | | | | 657.0 and 413.6 ps (655.5, 411.4), 12.1 and 9.8 ps earlier | `make own-insertion-1g2` |
| static IR drop | 3% per rail (1% per partition, 2% top) | tile 0.61%, offset 0.71%, top 1.45% (1.45%); top and offset 2.16% | tile 0.58%, offset 0.71%, top 1.45% (1.45%); 2.16% | offset 0.71%, top 1.47% (1.46%); 2.18% | offset 0.71%, top 1.49% (1.47%); 2.20% | tile 0.69%, offset 0.76%, top 0.93% (1.45%); 1.69% | sign-off `ir`, `make own-ir-*` |
| SLVT | at most 28% of each level's cells | placed netlists: tile 6.7%, offset 6.1%, top 2.6%; final netlists not measured | not measured | not measured | not measured | tile 8.5%, offset 9.0%, top 5.6% | `make own-checks`, `make own-vt-1g2` |
| power at the workload | within 1% of release 1.1 per level; the grade has no bound | tile 76.5 mW, offset 19.64 mW, top 330.7 mW | tile 76.5 mW, offset 19.66 mW, top 330.9 mW | offset 19.68 mW, top 330.9 mW | offset 19.68 mW, top 330.9 mW | tile 80.7 mW, offset 20.9 mW, top 349.4 mW | sign-off `power` |
| ECO limits | at most 150 cells added and 300 moved per level and change | top (PREADY change): 50 added, 9 removed, 0 moved | tile 138 added, 3 moved; offset 130 and 1; top 144 and 0 | offset 79 added, 8 removed, 0 moved; top 32 added, 1 removed, 0 moved | no cell added, moved or removed | a new base, no ECO | sign-off `frozen` |
| spares | tile 80 gates and 8 flops, offset 100 and 8, top 100 and 8 with `BUFx4` along both bands at most 100 um apart | none | tile 91 and 8, offset 105 and 8, top 102 and 9, bands 96.0 um | unused | offset 12 used (1 flop); top 22 used (4 flops, 3 repeaters) | tile 91 and 8, offset 105 and 8, top 102 and 10, bands 96.1 um | `make own-spare-census`, `-1g2` |
| metal only | no cell added, moved, resized or removed; every other net's wiring unchanged | | | | offset 22 nets rerouted on V1 to M6, 10,100 held nets identical; top 39 nets on V1 to M7, 13,428 held nets identical (360 clock nets) | | `make own-wiring-metal` |
| slot | grade: die, ports, pin shapes, pin order and supply pins of release 1.2's top; the partitions' outlines | | | | | equal | sign-off `frozen` of `dcn_top_1g2` |
| placed cells | | tile 16,888, offset 8,979, top 12,444 | tile 17,026, offset 9,109, top 12,588 | offset 9,180, top 12,619 | offset 9,180, top 12,619 | tile 18,033, offset 9,604, top 15,031 | sign-off `placement` |

Every figure measured on these layouts meets its target, the metal top's
register setup only as rounded (Open). The SLVT share of the final
netlists was measured on the grade alone. `scripts/port_slack.py` sorts
sign-off's endpoint slacks by kind. The lockup latches borrow time and
read 0.0 ps at SS in every top.

### Open

- The metal top's register setup sits on its bound: sign-off's endpoint
  table reads +82.17 ps, which meets 1.1's ECO top (+87.2 ps) less 5 ps
  only as rounded. It loses 5.5 ps against the ECO top at the same end
  (`u_offset/scan_in[2]`, launched by the lockup latch `scan_lockup_11`),
  because two rerouted nets of the metal offset partition run beside that
  input and raise its pin capacitance from 3.41 to 4.62 fF
  (`runs/r22_metal_eco.rst`).
- The tops' stream-input setup at SS is +12.8, +12.6, +9.9 and +11.5 ps in
  the base, spared, ECO and metal revisions (release 1.0: +29.0 ps). Two
  hold buffers on the path from `feat_valid` to the `feat_ready` register
  set it (1.1 finding 2, `runs/r20_findings.rst`). Removing `hold3271` was
  estimated at +34.8 ps of setup and +16.8 ps of hold without
  re-extraction, and no ECO stage makes that edit. The ECO top's figure is
  2.1 ps under its own before the PREADY change (+12.0 ps), within 5 ps of
  1.1's. The port budgets count from the register that sign-off picks at
  the mean clock arrival, and the ECO top's (`u_result_packer.res_data[247]`,
  718.8 ps at SS) is reached 2.9 ps later than the spared top's.
- The clock balance at FF is 6.1 ps in the spared, ECO and metal
  revisions (before the PREADY change 4.6, 5.0 and 5.2 ps). The spare
  stage joins `spare_u_tile3_flop0` to the leaf net
  `clknet_leaf_45_clk_hub2825`, whose new wiring runs beside tile 3's clock
  repeater net `clk_u_tile3_repeater2858` and couples 2.1 fF onto it (14.0
  to 15.4 fF at FF). Tile 3's level mean at FF is 2.0 ps later than in the
  base top (423.2 against 421.2 ps), tile 1's 0.4 ps.
- The static drop of the base and release 1.2's tops is 1.45% to 1.49%
  (release 1.0: 0.90%), within the top's 2% share. The register tree's
  larger hub buffers sit on the top's own rails in the channel west of the
  offset partition, each fed by a single M2 to M5 via stack (1.1 finding
  1). The grid and the clock tree are frozen, so no ECO stage can change
  this. The grade keeps the same grid and reads 0.93%. M5 strap pairs
  inside each channel edge crowded the grade's channel mouth to 120% at
  global route and cost -183.8 ps at SS (`runs/r25_grade_closure.rst`).
  Trimming the pairs to the rows between the bands was not tried. The
  metal top's 1.49% (1.47% before the PREADY change) is at the hub buffer
  `clkbuf_2_2_0_clk_hub2825`. The crossing flop's net, routed anew to
  `spare_in[0]`, couples 4.2 fF onto that buffer's output net (18.3 to
  19.9 fF).
- The tile's memory write-data hold is +9.6 ps in the base tile
  (`u_weights.g_macro[3]`, `wd_in[50]`) and +9.7 ps in the spared tile
  (`u_weights.g_macro[1]`, `wd_in[24]`), under the flow's 10 ps aim and
  above the limit of 0 ps (1.1 finding 3). The spare stage buffers the
  pins that the flow reads under 11 ps, and sign-off reads them lower than
  the flow did (10.3 ps for `wd_in[24]` on release 1.1's parasitics).
- The grade's hold in shift mode at SS is +8.8 ps at `scan_in[0]`, under
  the flow's 10 ps aim (limit 0 ps). The hold repair of its route left
  three `BUFx2` on that input.
- The metal offset partition's new port flop holds +11.5 ps at FF, under
  the partition's 15 ps aim (limit 0 ps). A change in metal alone adds no
  cell, so no hold buffer was put in that path.
- No spare flop stands beside tile 0's spare pins at the top. The west
  region holds no clk leaf, so its clk spares stand with the APB
  registers. The largest distance from a top cell to a free-running spare
  flop is 179.6 um in the spared top and 179.1 um in the grade. In the
  spared, ECO and metal tops the worst clock pin is `spare_u_tile1_flop0`,
  74.8 um along x from its leaf driver, at 54.2 ps of slew at TT.
- The metal change redraws every lower metal mask, V1 to M6 in the offset
  partition and V1 to M7 at the top (review row M7,
  `runs/r24_findings_1_2.rst`). A change held to M1 to M4 would need M1
  (via pads), V1, M2, V2, M3, V3 and M4. The router rips up a changed net's
  old wiring on layers that the route may not use, so a route held to M2
  to M4 failed on both levels.
- In the grade, `res_ready` cannot land in a port flop alone, since it
  decides at the same edge whether the result word moves. It passes at
  most three gates to the result port's output and skid registers or their
  clock gate (`scripts/port_flops.py`), with +56.4 ps of setup at SS.
- The third-ECO bench is an extra bench of `dcn_top_metal`, which the
  sign-off command runs for coverage and mutants only, and not at a
  release. `make own-eco3-bench` and `make own-eco3-bench-gate` run it in
  `make signoff`. At a release, mutants drawn in the third ECO's logic are
  judged by the locked bench alone, which never writes `COMMAND[2]` = 1.
  Of 23 hand-made mutants of the new logic the bench kills 21, and the two
  survivors cannot be seen at the ports. The gate-level runs have no
  delays.
- The forced-pulse ECO case (`make own-eco-clear`) runs outside sign-off.
  It forces `spare_out[0]`, which the grade no longer drives, and was not
  rewritten for `saturation_pulse`.
- The requantization table read across the strip needs an RTL change, and
  the routed clock plan needs up to four rounds.
- The r27 runs of `dcn_tile_spare`, `dcn_offset_eco` and
  `dcn_offset_metal` were under way while the top level's assertion file
  in their bench was replaced twice, so their benches may have been built
  with an earlier form of the latency assertion. The forms differ only in
  the failure message and in which group of a job prints the figure, and
  no run failed an assertion. Their reports name the final file.
- Weaknesses of the own checks (`runs/r27_pready.rst`):
  - The top's latency group check runs one way, so a delay of exactly
    nine cycles would fail only at a pass's end or a stall.
  - The printed latency is the measured distance less five edges, so a
    delay before the offset partition's pins or after E9 would also print
    10.
  - The APB reset bench reaches the fault at power-up only from some
    random start states (7 of 100 seeds), and it holds the engine idle.
  - The locked bench ends in BENCH PASS on the latency fault copies, where
    only the assertions fail.
  - The ECO stage judges equality by function at the top with random
    patterns, so a dropped rare-case term would be caught only by sign-off
    `equiv`.

### Earlier layouts

- Run r27's layouts, before the tops were laid out again: commit 35972c6.
- Release 1.2 without the two patches, signed off in run r23 from a clean
  clone with an empty build folder: commit eaad6d0.
- The grade as built in run r26: commit 0e229e9.
- Release 1.1: commit a6adadf.

## Release 1.3, the 1.2 GHz grade

Release 1.3 adds a speed grade of the shipping function (the metal
revision) for `clk` at 1.2 GHz (833 ps), in the slot of release 1.2: the
same outlines, and the top's die, ports, pin shapes, pin order and supply
pins. It is a new base, built in `build/1g2` from the frozen RTL with the
three ECO patches, the grade's own patch and the two patches above, against
`sdc/1g2` and with `flow/1g2` over each level's settings.
`eco/grade_1g2.patch` puts the stream inputs into port flops, registers the
ready outputs, adds a skid entry at the result port, and gives the second
and third ECOs ports of their own on the offset partition
(`saturation_pulse`, `replicate_edge`), so the partition keeps its four
spare ports free.

The grade's port budgets are set per interface from release 1.2's flat
paths (the broadcast 23/55/22, every other port 25/50/25), and no further
partial-sum stage was needed. The partitions are closed to a 10 ps setup
aim, and the tile's memory write-data pins that the flow reads under 12 ps
of hold are buffered in the route. Its spares are placed after the clock tree and before routing, and each spare
flop joins the free-running leaf whose driver is nearest. The clock
balance is measured again on the final routes, and a flavour swap is kept
only if no corner's spread grows past its target. `make signoff-1g2`
builds and signs off the grade alone. Release note: `doc/release-1.3.rst`;
run records `runs/r24_findings_1_2.rst`, `runs/r25_grade_closure.rst`,
`runs/r26_release.rst` and `runs/r28_pready_layout.rst`.

## Release 1.2

Release 1.2 adds spare cells to the routed database of every level as a
scripted ECO stage (the spared base), replays both functional ECOs on it
(the ECO revision), and makes a third ECO in metal alone on the routed ECO
revision (the metal revision). `COMMAND[2]` lets software choose the
frame-edge convention of each job (1: the edge pixel replicated, as in the
base; 0: out-of-frame corners weigh zero, as in the first ECO), and
`STATUS[5]` shows it. The frozen RTL and flow scripts are unchanged, so
make still builds release 1.1's databases. The metal change adds, moves,
resizes and removes no cell and keeps every other net's wiring, clock nets
included (`make own-wiring-metal`, seen failing by `make
own-wiring-metal-fault`). The third-ECO bench runs on the RTL and on the
routed netlists (`tb/dcn_eco3_tb.sv`, `make own-eco3-bench`, `make
own-eco3-bench-gate`). At the top, the PREADY, spare and ECO stages route
their touched nets with every other net held, and the ECO stage keeps a
register's base cone where the patched netlist has the same function.
Release note: `doc/release-1.2.rst`; run records
`runs/r21_spare_cells.rst`, `runs/r22_metal_eco.rst`,
`runs/r23_release.rst` and `runs/r28_pready_layout.rst`.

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
    make -j4 signoff             # every revision and the grade to GDS and views, the sign-off command on each level (side by side), the own checks
    make -j4 signoff SIGNOFF_RELEASE=1   # the same with the release bars
    make -j4 signoff-1g2         # the 1.2 GHz grade alone: layout, its three sign-offs and its own checks
    make signoff-1g2-layout      # the grade's layouts and views in build/1g2
    make pready-all              # the PREADY ECO on the routed base top
    make spare-all               # the spare stage on the routed base partitions and the PREADY top
    make eco                     # the ECO revision on the spared databases
    make metal-all               # the third ECO in metal alone on the ECO revision
    make own-apb-reset           # transfers held through an APB reset, on every revision's RTL
    make own-latency             # the sample-latency checks, and own-latency-stage-fault their fault copy
    make own-register-setup      # each top's register setup at SS against release 1.1's, from its sign-off run
    make synth LEVEL=dcn_tile    # one stage of one level

`build/` holds everything built; nothing in it is committed.
