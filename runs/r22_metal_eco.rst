r22: the third ECO in metal alone
=================================

The third ECO (``eco/eco3.patch``: ``COMMAND[2]`` chooses the frame-edge
convention, ``STATUS[5]`` shows it) was made on the routed ECO revision of
the offset partition and the top by ``flow/metal_eco.tcl`` and
``flow/metal_route.tcl`` (``make metal-all``), from spares that the spare
stage had placed (run r21). The figures are from the main build and its
sign-off runs with ``--record``; the release bars were not applied.

Function
--------

* The patched RTL passes the ECO revision's own bench unchanged (12 runs),
  and the third-ECO bench (``tb/dcn_eco3_tb.sv``, 7 runs) passes on it
  (``make own-eco3-bench``) and fails 6 of 7 runs on the ECO revision
  (``make own-eco3-bench-fault``). Of 23 hand-made mutants of the new logic
  it kills 21. The two survivors cannot be seen at the ports: a load enable
  of ``command_replicate`` stuck at 1 (PWDATA is steady through the whole
  APB transfer, and the core decides the start before it ends), and the
  setting arriving one cycle late (the first window of 256 words must load
  before the first E2 weight); the RTL assertion on the setting across E0
  to E2 covers the latter and was seen failing on a mutant.
* The model's ``replicate_edge`` option gives every case's ``*_res.hex``
  with 1 and ``*_res_eco1.hex`` with 0.

The same bench ran on the routed netlists of the metal revision (``make
own-eco3-bench-gate``, commit bcdf25f): the metal top and offset partition
with the spared tile, in Verilator without delays, with the kit's
combinational models and the flops, latches and clock gates written as
behavioural models by ``scripts/cell_models.py --no-udp``, because the
kit's UDP flops moved a two-flop shift register in one edge there. All 7
runs pass. On the ECO revision's netlists (``make
own-eco3-bench-gate-fault``) the same 6 of 7 runs fail as on its RTL, each
with the same error count (130 to 2,289), and the ``zero`` run passes. Each
target took 12 to 13 minutes on the shared machine, about 6.5 of them in
the build, and the longest run (277 us simulated) took 75 to 93 s.

Layout
------

The route holds every other net as special wiring, starts the changed nets
from their old wiring (the top's anew), and splices the new wiring into the
patched DEF. What it took to close:

* With the route held to M2-M4, the offset partition's flag nets lost their
  M5 and M6 branches to the moved enables, and the router ripped up the
  top's PWDATA[2] inverter net on M6 and M7 because the net's own layers
  were restricted. The route now may use every signal layer; the change
  list records the layers reached.
* The first offset sign-off failed ``electrical`` (0.34 ns of slew at the
  flag gates from the port flop alone; ``spare_in[0]`` reaching the flop
  without a buffer) and ``slack`` (hold -32 ps at SS from ``spare_in[0]``,
  under the port's 15 ps minimum input delay). The port now passes the
  group's ``BUFx2`` and its ``XOR2`` tied as a delay, and the group's
  ``INVx2`` drives the setting to the gates.
* At the top the router left 3 to 11 violations at the APB groups' AOI22
  and NAND2 pins, also after five calls: it reached neither two neighbouring
  inputs nor a NAND2's pins among the held wires. The status and read-data
  gates moved to the sequencer's group, and the command bit's NAND2 became
  an OAI21 with A1 on the tie net.

=========================  ===============  ===============
figure                     dcn_offset       dcn_top
=========================  ===============  ===============
spares used                12 (1 flop)      19 (4 flops)
nets rerouted (changed)    22               see below
layers changed             V1 to M6         see below
cells added / moved        0 / 0            0 / 0
setup at SS                +20.9 ps         see below
hold at FF                 +11.5 ps         see below
power at the workload      19.68 mW         see below
=========================  ===============  ===============

``dcn_offset_metal``: SIGNOFF PASS, 29 checks (``frozen`` with base
layers, placement and clock tree, and V6 to M9 held; ``equiv`` against the
re-synthesized patched RTL).

The top
-------

The first sign-off of ``dcn_top_metal`` that got past ``frozen`` failed
``electrical`` (slew up to 0.99 ns, then 0.45 ns, on the new nets from the
flops' QN) and ``slack`` (-124 ps, then -6.7 ps of setup at the job and
status flops). The job flop's reset now comes from the nearest copy of the
core reset, its QN reaches the far loads through a spare ``BUFx2``, and the
status and read-data gates moved beside the snapshot's load. That last
layout routed with no violation, and ``make own-wiring-metal`` passes on it
(13,395 other nets identical, 360 clock nets among them; 36 nets changed,
V1 to M7), but its sign-off was not run again. The column "see below" of the
table above stays open.

Scan shift
----------

``make own-scan-metal`` (commit c4ea877) traced and shifted the metal offset
partition's 4 chains of 440 to 442 flops and the metal top's 8 chains of 1132
to 1986 flops, exactly as in the ECO revision, so the five spare flops that
the change took stay on their chains. The metal stage writes no chain record,
so these levels are held to the ECO revision's records. The run took 89 s.
With the scan enable of ``spare_pins_flop0`` tied low in a copy of the
offset partition, every chain still traced and one failed its shift (``make
own-scan-metal-fault``).
