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

## Status: the PREADY fix in every revision, laid out again

Every revision carries two patches on its copy of the frozen RTL:

- `eco/pready_reset.patch`: a transfer that waits for the core answers
  only while the early copy of the synchronized APB reset is high. PREADY
  and PSLVERR stay low from the third edge of an APB reset, and of the
  power-up reset, until the reset sequence ends, and a transfer held on the
  bus is served once after the release.
- `eco/sample_latency.patch`, assertions and the printed figure only: each
  tile checks its broadcast pins to E4 for every sample, the top checks at
  the partitions' pins that every group's partial sums leave every tile 14
  edges after its last command, and the top prints the measured sample
  latency once per job.

The base top gets the PREADY change as an ECO on its routed database
(`make pready-all`: 50 cells added, 9 removed, none moved), the spared base,
the ECO revision and the metal revision are built from that top, and the
1.2 GHz grade is synthesized and laid out with both patches. The offset
partition's ECO and metal configurations allow a constant on
`spare_out[1]` alone.

Run r28 laid the five tops out again after the stages that had lost
figures in run r27 were mended (`runs/r28_pready_layout.rst`):

- At the top, the PREADY, spare and ECO stages route their touched nets
  with every other net held, so that no unchanged net moves. In r27 the
  spare stage had moved the lockup latch's net to the offset partition's
  `scan_in[2]`, the path that sets the top's register setup.
- At the top, the ECO stage keeps a register's base cone where the patched
  netlist has the same function but drops a term that cancels out. In r27
  it had rebuilt the sequencer's tile counters.
- The metal change takes the sequencer group's OAI21 for the command bit,
  since under the held wiring the APB groups' OAI21 pins could not be
  reached.
- In the grade, a spare flop joins the free-running leaf whose driver is
  nearest, and the flavour swaps on the final routes never widen a corner's
  spread past its target.

The partitions' layouts are byte-equal to r27's, so their r27 sign-off runs
stand. Run r28 ran the sign-off command with `--release` on the five tops
on the main build (`make signoff-CONFIG SIGNOFF_RELEASE=1`, the four
release 1.2 tops side by side, then the grade), with the sign-off inputs of
commit 45f50d4. The figures below are those of runs r27 (partitions) and
r28 (tops), with the figures before the PREADY change in brackets (run r20
for the base top, r23 for release 1.2's revisions, r26 for the grade).
Timing and drop of every run: `runs/r28_tables.rst`.

| configuration | verdict | register setup at SS | hold at FF | IR drop | power |
|---|---|---|---|---|---|
| `dcn_tile`, `dcn_offset` | SIGNOFF PASS, 29 checks each (r27) | tile +26.9 ps, offset +23.9 ps | tile +9.6 ps, offset +15.0 ps | 0.61%, 0.71% | 76.5, 19.6 mW |
| `dcn_top` (base with the PREADY ECO) | SIGNOFF PASS, 31 checks (frozen: 50 cells added, 0 moved) | +89.0 ps (+89.0) | +11.0 ps (+11.0) | 1.45% (1.45%) | 330.7 mW (330.7) |
| `dcn_tile_spare`, `dcn_offset_spare` | SIGNOFF PASS, 30 checks each (r27) | tile +27.1 ps, offset +23.9 ps | +9.7 ps, +14.9 ps | 0.58%, 0.71% | 76.5, 19.7 mW |
| `dcn_top_spare` | SIGNOFF PASS, 31 checks | +88.6 ps (+88.6) | +11.1 ps (+11.1) | 1.45% (1.45%) | 330.9 mW (330.9) |
| `dcn_offset_eco` | SIGNOFF PASS, 30 checks (r27) | +20.9 ps (+20.9) | +14.9 ps | 0.71% | 19.7 mW |
| `dcn_top_eco` | SIGNOFF PASS, 31 checks (frozen: 32 cells added, 0 moved) | +87.7 ps (+80.4) | +11.1 ps (+11.1) | 1.47% (1.46%) | 330.9 mW (330.9) |
| `dcn_offset_metal` | SIGNOFF PASS, 30 checks (r27) | +20.9 ps (+20.9) | +11.5 ps (+11.5) | 0.71% | 19.7 mW |
| `dcn_top_metal` | SIGNOFF PASS, 31 checks | +82.2 ps (+76.0) | +11.1 ps (+11.1) | 1.49% (1.47%) | 330.9 mW (330.9) |
| `dcn_tile_1g2`, `dcn_offset_1g2` | SIGNOFF PASS, 29 checks each (r27) | +2.2 ps at a scan input, +13.7 ps | +10.1 ps, +15.0 ps | 0.69%, 0.76% | 80.7, 20.9 mW |
| `dcn_top_1g2` | SIGNOFF PASS, 31 checks | +68.6 ps (+65.0) | +11.0 ps (+10.2) | 0.93% (1.45%) | 349.4 mW (349.1) |

The register setup targets of the revisions (at most 5 ps under release
1.1's, and never under a revision's own figure before the PREADY change)
hold at every top: `make own-register-setup` passes on r28's runs and
fails on r27's (spared +82.2 ps, ECO +25.8 ps, metal +26.1 ps). The metal
top's +82.2 ps is 82.17 ps in the timing table, at the bound of 1.1's ECO
top less 5 ps (+87.2 ps, itself a rounded figure); what it loses against
the ECO revision (5.5 ps) is the metal offset partition's `scan_in[2]` pin
capacitance (4.62 against 3.41 fF, release 1.2's finding in
`runs/r22_metal_eco.rst`).

Clock balance (`make own-clock-flat-*`, level means at SS and FF): base
6.3 and 4.4 ps, spared 6.3 and 6.1 ps, ECO 6.9 and 6.1 ps, metal 7.7 and 6.1 ps
(release 1.2: 6.2/4.6, 7.4/5.0 and 7.9/5.2 ps), grade 5.5 and 6.0 ps (r26:
7.9 and 6.2 ps), all within 10 ps. The grade's worst clock slew at TT is
32.1 ps (60 allowed), and its mean insertion at the top's registers is
657.0 ps at SS and 413.6 ps at FF, 12.1 and 9.8 ps earlier than 1.2's (25
allowed, `make own-insertion-1g2`).

Closed: the three faults of the review table's rows F1 to F3 in every
revision (run r27). `make own-apb-reset` passes 12 of 12 runs of
`tb/dcn_apb_reset_tb.sv` on the base, ECO, metal and grade RTL, and fails on
each without the PREADY patch (`own-apb-reset-fault`). The bench is also an
extra bench of every top's sign-off. `make own-latency` prints the measured
figure 9 once per job, and copies with one more register stage in a tile,
after the offset partition's port flops or on the top's wires fail an
assertion in every run (`own-latency-stage-fault`, `-offset-fault`,
`-wire-fault`). A job whose second window comes 20,000 cycles late, and one
whose first tile's last result word is held, print the figure once
(`own-latency-once`, `own-latency-held`). Run r28 closes the regressions of
r27's layouts: the tops' register setup, and the grade's clock slew and
clock balance. The pending list is empty.

Own checks run on r28's layouts and sign-off runs, each target alone on
the main build, all pass: the register setup check above; on the spared,
ECO and metal revisions the spare census, grids, drop sums (2.16%, 2.18%
and 2.20% against 3%), flat timing in both modes (hold at FF +9.7 ps),
clock balance, scan traces and shifts with their fault twins, the metal
wiring check (13,428 held nets of the top identical, 360 of them clock
nets) with its fault twin, and the third-ECO bench on the routed netlists
with its fault twin; on the base top (`own-checks OWN_STAGE=final`,
104 items) the scan traces and shifts, the four-state check, flat timing,
clock balance, SLVT share, drop and the floorplan targets; on the grade the clock balance,
insertion and its fault twin, flat timing (hold at FF +10.1 ps, shift hold
at SS +7.9 ps), drop sum 1.69% and top grid 1.36%/1.39%, scan and its
fault twin, spare census, SLVT share, utilization and port flops with their
fault twins, and the third-ECO bench on the routed netlists. The checks of
the RTL alone (the APB reset and latency benches, the third-ECO bench on
RTL) were not run again, since no RTL, patch or bench changed after r27.

Open, each with its figure and cause:

- The metal top's static drop is 1.49% (r27 and release 1.2: 1.47%,
  within the top's 2% share), at the register tree's hub buffer
  `clkbuf_2_2_0_clk_hub2825`. The crossing flop's net, routed anew to
  `spare_in[0]`, couples 4.2 fF onto that buffer's output net (18.3 to
  19.9 fF in the sign-off extraction), and the buffer draws 0.8 uW more;
  the top's mean clock insertion is 0.8 ps later than the ECO revision's.
  Routing the changed nets from their old wiring instead left the drop at
  1.49% and failed slew on three pins, so it was not kept.
- The grade's shift-mode hold at SS is +8.8 ps at `scan_in[0]` (r26: +5.6
  ps, r27: +20.3 ps; the limit is 0): the hold repair of the new route put
  three `BUFx2` on that input.
- The partition runs of `dcn_tile_spare`, `dcn_offset_eco` and
  `dcn_offset_metal` (r27) were under way while the top level's assertion
  file in their bench was replaced twice, so their benches may have been
  built with an earlier form of the latency assertion. The forms differ
  only in the failure message and in which group of a job prints the
  figure, and no run failed an assertion. Their reports name the final
  file.
- `make signoff SIGNOFF_RELEASE=1` itself, from a clean checkout, was not
  run: r27 and r28 ran its targets on the main build.
- Run r27's layouts build from commit 35972c6, release 1.2's without the
  patches from commit eaad6d0 (run r23), and the grade's from commit
  0e229e9 (run r26).

## Release 1.3, the 1.2 GHz grade

Release 1.3 adds a speed grade of the shipping function (the metal
revision) for `clk` at 1.2 GHz (833 ps), in the slot of release 1.2: the
same outlines, and the top's die, ports, pin shapes, pin order and supply
pins. It is a new base, built in `build/1g2` from the frozen RTL with the
three ECO patches and one patch of its own (`eco/grade_1g2.patch`: stream
inputs into port flops, registered ready outputs, a skid entry at the result
port, and ports of their own for the second and third ECOs on the offset
partition), against `sdc/1g2` and with `flow/1g2` over each level's
settings. Release 1.2 stays as it is: its targets, databases and sign-off
runs are unchanged, and its three base layouts rebuilt byte-equal in run
r26's clone. Release note:
`doc/release-1.3.rst`; run records `runs/r24_findings_1_2.rst`,
`runs/r25_grade_closure.rst` and `runs/r26_release.rst`.

The grade's RTL now carries the PREADY and sample-latency patches after its
own, and runs r27 and r28 laid its top out again. In run r28 the top
passes the sign-off command with the release bars (status above). The rest
of this section gives run r26's layout and figures.

Release 1.3 is not signed off. In run r26, a clean clone with an empty
build folder, `make -j4 signoff-1g2 SIGNOFF_RELEASE=1` passed both
partitions with the release bars (`dcn_tile_1g2` and `dcn_offset_1g2`,
SIGNOFF PASS, 29 checks each). `dcn_top_1g2` passed 29 checks and failed two:
`clocks`, because one spare flop's clock pin (`spare_u_tile1_flop0`) reads
64.6 ps of slew at TT against 60 ps (its leaf is 120 um away, a consequence
of the top's spare placement below), and `record`, because the grade's
record lacked the goal figure `tile_cycles_times_lanes`, which is now
recorded. The top has to be laid out again with its spares in their places
and signed off once more.

The figures below are from run r26 (the clone at commit 0e229e9) and its
own checks (`make signoff-1g2`, 2 h 15 min wall time), which equal those of
the main build, whose layouts are byte-equal to the clone's. 1.2's
figures (the metal revision, run r23, at 909 ps) are in brackets.

| target | requirement | 1.2 GHz grade | source |
|---|---|---|---|
| throughput | at most 14,000 cycles per output tile at L = 4 | 13,288 cycles (13,288) | sign-off bench `bench_tile_cycles` |
| offset read to sample | at most 9 cycles | 9 cycles (9) | `bench_sample_latency` |
| setup at SS | 833 ps, 30 ps uncertainty, 5% OCV, 10% on memories | tile +2.2 ps at a scan input, registers +28.8 ps (+27.1); offset +13.7 ps at a scan input, registers +20.3 ps (+20.9); top registers +65.0 ps (+76.0), stream inputs +53.5 ps (+11.5), lockup latch 0.0 ps (0.0) | sign-off `slack`, `scripts/port_slack.py` |
| hold at FF | 8 ps uncertainty; the flow aims at 10 ps more (15 ps in the offset partition) | tile +10.1 ps, every memory pin above 10 ps (+9.7); offset +15.0 ps (+11.5); top registers +10.2 ps (+11.1), inputs +10.9 ps (+14.6); shift at SS +5.6 ps at a clk to pclk synchronizer | sign-off `slack` |
| clock balance | level means within 10 ps at SS and FF | 7.9 ps at SS, 6.2 ps at FF (7.9, 5.2) | `make own-clock-flat-1g2` |
| insertion at the top's registers | within 25 ps of 1.2's | 655.5 ps at SS, 411.4 ps at FF (669.1, 423.4): -13.6 and -12.0 ps | `make own-insertion-1g2` |
| static IR drop | 3% per rail (1% per partition, 2% top) | tile 0.69% (0.58%), offset 0.76% (0.71%), top 1.45% (1.47%); top and offset summed 2.21% against 3% (2.19%) | sign-off `ir`; `make own-ir-1g2` |
| SLVT | at most 28% of each level's cells | tile 8.5% (8.1%), offset 9.0% (5.6%), top 5.3% (5.2%) | `make own-vt-1g2` |
| power at the workload | no bound; the plan expects about 9% more switching power | tile 80.7 mW (76.5), offset 20.9 mW (19.7), top 349.1 mW (330.9) | sign-off `power` |
| cells | | synthesis: tile 16,076 (15,239), offset 7,996 (7,745), top 7,716 (5,898); placed: tile 18,033 (17,026), offset 9,604 (9,180), top 14,775 (12,586) | sign-off `design`, `placement` |
| slot | die, ports, pins and pin order of the 1.2 base top; partitions' outlines | equal (sign-off `frozen` of `dcn_top_1g2`); feed points equal | sign-off `frozen`, `make signoff-1g2-layout` |
| spares | 1.2's mix, counts and places, designed in before routing | tile 91 gates and 8 flops, offset 105 and 8 (pass); top 102 gates and 9 flops, but band `BUFx4` up to 301.6 um apart and one group's gates behind a repair buffer (a listed miss) | `make own-spare-census-1g2` |

Closed in 1.3: the grade at 833 ps at every level, the stream inputs in
port flops with registered ready outputs (`make own-port-flops-1g2`), the
offset partition's four free spare ports, per-interface port budgets from
1.2's flat paths (the broadcast 23/55/22, every other port 25/50/25; no
further partial-sum stage was needed), spares designed in before routing in
the partitions, the tile's memory write-data hold held to the flow's aim as sign-off reads
it (1.1 finding 3, 32 pins buffered in the route), hold buffers at the
top's stream inputs down to what the minimum delay needs (1.1 finding 2,
now port flops with nothing in front), the clock balance measured again on
the final routes, and `make signoff` running its sign-offs side by side
(`make signoff-1g2` for the grade alone). In r26, four of the grade's own checks failed: the spare census (below), and three
that read 1.2's shipping revision, which `signoff-1g2` does not build; those
three now read 1.2's base revision and pass in the clone (commit c5d6a96).

Open in 1.3, each with its figure and cause:

- 1.1 finding 1 stays: the top's channel rails below the north band are fed by one stack each. M5 strap pairs inside each channel edge over the channel's whole height crowded the channel mouth west of the offset partition to 120% at global route, and the detailed route took the weight ingress's control nets 170 um down the channel and back (-183.8 ps at SS), so the grade keeps 1.2's grid (`runs/r25_grade_closure.rst`). Trimming the pairs to the rows between the bands was not tried.
- The top's spares missed their places in run r26 (the spare stage on the placed database legalized its cells up to 247 um from their plan into full bands, `4_1_spares.log`). The top laid out in runs r27 and r28 passes the spare census (`make own-spare-census-1g2`: band pitch 96.1 um, largest displacement 46.0 um, a flop at every group that plans one). Reserving the planned sites before global placement was not tried.
- `res_ready` cannot land in a port flop alone: it decides at the same edge whether the result word moves. It passes at most three gates to the result port's output and skid registers or their clock gate (`scripts/port_flops.py`), and has +53.5 ps of setup at SS.
- Release 1.2's layout findings: the ECO route that moved 182 unchanged nets (review row M6) is fixed at the top in run r28, where the PREADY, spare and ECO stages hold every other net's wiring; the grade has no functional ECO or metal change. A metal change still redraws V1 to M6 or M7 (row M7, `runs/r24_findings_1_2.rst`); a change held to M1 to M4 would need M1 (via pads), V1, M2, V2, M3, V3 and M4.
- `dcn_top_1g2` failed sign-off in runs r26 and r27 on one spare flop's clock slew at TT (64.6 and 75.5 ps, 60 allowed). In run r28 each spare flop joins the free-running leaf whose driver is nearest, the worst clock pin reads 32.1 ps, and the top passes with the release bars (status above).
- `make signoff SIGNOFF_RELEASE=1` over every revision of 1.2 and the grade was not run (about three and a half hours by the runs' times); r26 ran `make signoff-1g2` alone.
- The second ECO's forced-pulse case (`make own-eco-clear`) forces `spare_out[0]`, which the grade no longer drives; it was not rewritten for `saturation_pulse`.

## Release 1.2

Release 1.2 adds spare cells to the routed 1.1 database of every level as a
scripted ECO stage (the spared base), replays both functional ECOs on it
(the ECO revision), and makes a third ECO in metal alone on the routed ECO
revision (the metal revision): `COMMAND[2]` lets software choose the
frame-edge convention of each job (1: the edge pixel replicated, as in the
base; 0: out-of-frame corners weigh zero, as in the first ECO), and
`STATUS[5]` shows it. The frozen RTL and flow scripts are unchanged, so make
still builds the 1.1 databases, and release 1.1 stays buildable from commit
a6adadf. Release notes: `doc/release-1.2.rst`; run records
`runs/r21_spare_cells.rst`, `runs/r22_metal_eco.rst` and
`runs/r23_release.rst`.

Release 1.2 is signed off: in run r23, a clean clone of commit eaad6d0
with an empty build folder, every configuration of the three revisions
(`dcn_tile_spare`, `dcn_offset_spare`, `dcn_top_spare`, `dcn_offset_eco`,
`dcn_top_eco`, `dcn_offset_metal`, `dcn_top_metal`) passed the sign-off
command with `--release` (SIGNOFF PASS, 29 checks for each partition and
31 for each top), and the own checks of the three revisions pass. The top's
register setup in the ECO and metal revisions is more than 5 ps under
1.1's, a listed miss (below).

The revisions now carry the PREADY and sample-latency patches, and runs
r27 and r28 built and signed them off again (status above). The rest of
this section gives run r23's layouts and figures.

Every figure below is from run r23 (commit eaad6d0), whose layouts and
sign-off figures equal those recorded in `runs/signoff.csv`. 1.1's figures
(runs r19 and r20; for the ECO revision, 1.1's ECO revision) are in
brackets.

| target | requirement | spared base | ECO revision | metal revision | source |
|---|---|---|---|---|---|
| throughput | at most 14,000 cycles per output tile at L = 4 | 13,288 cycles | 13,288 cycles | 13,288 cycles | sign-off bench `bench_tile_cycles` |
| offset read to sample | at most 9 cycles | 9 cycles | 9 cycles | 9 cycles | `bench_sample_latency` |
| setup at SS | 909 ps, 30 ps uncertainty, 5% OCV, 10% on memories; at most 5 ps below 1.1 | tile +27.1 ps (+26.9), offset +23.9 ps (+23.9), top registers +88.6 ps (+89.0), stream inputs +12.0 ps (+12.8) | offset +20.9 ps (+20.8), top registers +80.4 ps (+87.2, 6.8 ps lower: a listed miss), stream inputs +12.0 ps (+13.2) | offset +20.9 ps, top registers +76.0 ps (11.2 ps under 1.1's ECO top: a listed miss), stream inputs +11.5 ps | sign-off `slack`, `scripts/port_slack.py` |
| hold at FF | 8 ps uncertainty; the flow aims at 10 ps more (15 ps in the offset partition) | tile registers and memories +9.7 ps (+9.6), offset +14.9 ps (+15.0), top registers +11.1 ps (+11.0), top inputs +11.5 ps (+11.4) | offset +14.9 ps, top registers +11.1 ps, top inputs +11.4 ps | offset +11.5 ps (its new port flop; registers +14.9 ps), top registers +11.1 ps, top inputs +14.6 ps | sign-off `slack` |
| clock balance | level means within 10 ps at SS and FF | 6.2 ps at SS, 4.6 ps at FF (6.3, 4.4) | 7.4 ps at SS, 5.0 ps at FF | 7.9 ps at SS, 5.2 ps at FF | `make own-clock-flat-spare`, `-eco`, `-metal` |
| static IR drop | 3% per rail (1% per partition, 2% top) | tile 0.58%, offset 0.71%, top 1.45% (1.45%) | offset 0.71%, top 1.46% (1.46%) | offset 0.71%, top 1.47% | sign-off `ir`; top and offset partition summed 2.16%, 2.18% and 2.19% against 3% (`make own-ir-spare`, `-eco`, `-metal`) |
| power at the workload | within 1% of 1.1 per level | tile 76.5 mW (76.5), offset 19.66 mW (19.64), top 330.9 mW (330.7) | offset 19.68 mW (19.66), top 330.9 mW (330.8) | offset 19.68 mW, top 330.9 mW | sign-off `power` |
| ECO limits | at most 150 cells added and 300 moved per level and change | tile 138 / 3, offset 130 / 1, top 143 / 0 | offset 79 / 0, top 42 / 0 | offset 0 / 0, top 0 / 0 | sign-off `frozen` and `goals` |
| spares | offset 100 gates and 8 flops, tile 80 and 8, top 100 and 8 with `BUFx4` along both bands at most 100 um apart | tile 91 and 8, offset 105 and 8, top 102 and 9, bands 96.0 um | unused | offset 12 used (1 flop), top 21 used (4 flops, 3 repeaters) | `make own-spare-census` |
| metal only | no cell added, moved, resized or removed; every other net's wiring unchanged | | | offset: 22 nets rerouted, layers V1 to M6; top: 38 nets, V1 to M7; all other nets identical, clock nets included | `make own-wiring-metal`, sign-off `frozen` (base layers) |

Closed in 1.2: spares at every level within the ECO limits (census in
`make signoff`), both functional ECOs replayed on the spared base with the
spares unused, the third ECO in metal alone with no cell added or moved and
every other net's wiring, clock nets included, unchanged (`make
own-wiring-metal`, seen failing by `make own-wiring-metal-fault`), the
third-ECO bench on the RTL and on the routed netlists (`tb/dcn_eco3_tb.sv`,
`make own-eco3-bench`, `make own-eco3-bench-gate`), and the traces of 1.1's
three findings (`runs/r20_findings.rst`).

Open, each with its figure and cause:

- Register setup at the top was more than 5 ps under 1.1's in two revisions of run r23, at the same end (`u_offset/scan_in[2]`, launched by the lockup latch `scan_lockup_11`): ECO revision +80.4 ps against +87.2 ps, because the ECO stage's detailed route rerouted 182 unchanged nets, the latch's Q net among them (`runs/r21_spare_cells.rst`); metal revision +76.0 ps, also because two rerouted nets of the metal offset partition run beside its `scan_in[2]` input net and raise that pin's capacitance from 3.41 to 4.62 fF (`runs/r22_metal_eco.rst`). Run r28 holds every unchanged net's wiring in the ECO and spare routes at the top: ECO revision +87.7 ps, metal revision +82.2 ps. The metal offset partition's nets still run beside `scan_in[2]`.
- 1.1 finding 1 (`runs/r20_findings.rst`): the top's static drop of 1.45% (1.47% in the metal revision; 0.90% in 1.0) comes from the register tree's larger hub buffers on the top's own rails in the channel west of the offset partition, each fed by a single M2 to M5 via stack. The grid and the clock tree are frozen, so no ECO stage can change it; the next base should feed those rails from both ends or keep the tree's buffers off them. Within the top's 2% share.
- 1.1 finding 2: the top's stream-input setup (+12.0 ps at SS, 1.0: +29.0) is set by two hold buffers on `feat_valid` to `feat_ready`. Removing `hold3271` was estimated at +34.8 ps of setup and +16.8 ps of hold without re-extraction; the spare stage does not make that edit, so it stays for a later ECO or the next base.
- 1.1 finding 3: the tile's stage buffers the 14 memory data pins that the flow read under 11 ps, but sign-off's worst memory end is now `u_weights.g_macro[1]` `wd_in[24]` at +9.7 ps (flow 10.3 ps on the 1.1 parasitics), 0.3 ps under the flow's aim; every end is above the limit of 0 ps.
- The metal change reaches every lower metal mask: the offset partition's V1 to M6 (its flag nets lose M5 and M6 branches), the top's V1 to M7 (its changed nets are routed anew). The router rips up a changed net's old wiring on layers that the route may not use, so a route held to M2 to M4 failed on both levels.
- No spare flop stands beside tile 0's spare pins at the top: the nearest free-running clk leaf is 147 um away. The west region holds no clk leaf, so its clk spares stand with the APB registers. The largest distance from a top cell to a free-running spare flop is 179.6 um.
- The third-ECO bench is an `[[extra_bench]]` of `dcn_top_metal`: the sign-off command runs it for coverage and mutants only, and not at a release; `make own-eco3-bench` and `make own-eco3-bench-gate` run it in `make signoff`. At a release, mutants drawn in the third ECO's logic are judged by the locked bench alone, which never writes `COMMAND[2]` = 1. Of 23 hand-made mutants of the new logic the bench kills 21; the two survivors cannot be seen at the ports. The gate-level runs have no delays.
- The metal offset partition's new port flop holds +11.5 ps at FF, under the partition's 15 ps aim (above the limit of 0 ps).
- From the earlier releases: the requantization table read across the strip needs an RTL change; the forced-pulse ECO case runs outside sign-off (`make own-eco-clear`); the routed clock plan needs up to four rounds.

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
    make -j4 signoff             # every revision of 1.2 and the grade to GDS and views, the sign-off command on each level (side by side), the own checks
    make -j4 signoff SIGNOFF_RELEASE=1   # the same with the release bars (not run end to end from a clean checkout; runs r27 and r28 ran its targets)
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
