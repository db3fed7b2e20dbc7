r22: the third ECO in metal alone
=================================

The third ECO (``eco/eco3.patch``: ``COMMAND[2]`` chooses the frame-edge
convention, ``STATUS[5]`` shows it) was made on the routed ECO revision of
the offset partition and the top by ``flow/metal_eco.tcl`` and
``flow/metal_route.tcl`` (``make metal-all``), from spares that the spare
stage had placed (run r21). The figures are from the main build and its
sign-off runs with ``--record`` at commit 2e95d9a; the release run of these
layouts is r23 (``runs/r23_release.rst``).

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
own-eco3-bench-gate``, on the layout before commit 2e95d9a): the metal top and offset partition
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
spares used                12 (1 flop)      21 (4 flops)
nets rerouted (changed)    22               38
layers changed             V1 to M6         V1 to M7
cells added / moved        0 / 0            0 / 0
setup at SS, registers     +20.9 ps         +76.0 ps
hold at FF, registers      +14.9 ps         +11.1 ps
hold at FF, input ports    +11.5 ps         +14.6 ps
static drop                0.71%            1.47%
power at the workload      19.68 mW         330.9 mW
=========================  ===============  ===============

``dcn_offset_metal`` and ``dcn_top_metal``: SIGNOFF PASS, 29 and 30 checks
(``frozen`` with base layers, placement and clock tree, and the unused
upper layers held; ``equiv`` against the re-synthesized patched RTL).

The top
-------

The first sign-off of ``dcn_top_metal`` that got past ``frozen`` failed
``electrical`` (slew up to 0.99 ns, then 0.45 ns, on the new nets from the
flops' QN) and ``slack`` (-124 ps, then -6.7 ps of setup at the job and
status flops). The job flop's reset now comes from the nearest copy of the
core reset, its QN reaches the far loads through a spare ``BUFx2``, and the
status and read-data gates moved beside the snapshot's load. That layout
passed ``slack`` and failed ``electrical`` on one net: the command flop's
QN drove its own mux, the next scan input and the sequencer group's AOI22
82 um east, with 0.36 ns of slew against 0.32 ns. The far load now hangs on
the spare ``BUFx2`` of the group beside the flop (commit 2e95d9a), the
route is clean, and sign-off passes 30 checks.

The register setup at SS is +76.0 ps, 4.4 ps under the ECO revision's
(+80.4 ps) and 11.2 ps under 1.1's ECO top (+87.2 ps), at the same end as
in the ECO revision (``u_offset/scan_in[2]`` from the lockup latch
``scan_lockup_11``). Traced with ``scripts/end_path.tcl``: the clock and
the top's wiring of that net are unchanged, but the metal offset
partition's view gives ``scan_in[2]`` 4.62 fF of pin capacitance against
3.41 fF, because two of the partition's rerouted nets, ``replicate_edge``
and ``spare_in[0]``, run on the same layer 48 and 96 nm from the wiring of
its ``scan_in[2]`` net. The latch then drives 17.2 fF instead of 16.0 fF,
which costs 1.5 ps of latch delay, 1.1 ps of wire and 1.9 ps of setup time
at the slower slew. A metal-only change can move that wiring only by
rerouting the partition's changed nets away from the scan input, which was
not tried. It is a listed miss against the 5 ps allowed.

Scan shift
----------

``make own-scan-metal`` (commit 09fbfa0) traced and shifted the metal offset
partition's 4 chains of 440 to 442 flops and the metal top's 8 chains of 1132
to 1986 flops, exactly as in the ECO revision, so the five spare flops that
the change took stay on their chains. The metal stage writes no chain record,
so these levels are held to the ECO revision's records. The run took 89 s.
With the scan enable of ``spare_pins_flop0`` tied low in a copy of the
offset partition, every chain still traced and one failed its shift (``make
own-scan-metal-fault``).
