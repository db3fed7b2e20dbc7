r10: both partitions from placement to GDS
==========================================

The clock tree, global route, detailed route and final stages were added, and
``dcn_tile`` and ``dcn_offset`` went through them, side by side with four
threads each. From the tree on, each session loads SS and FF together, the
memories' typical views at both, and hold is repaired with a 15 ps margin.
Every stage took under a minute, so each fix below was tried on the full
partitions.

Memory pins off their tracks
----------------------------

The first detailed route stopped before routing in both partitions::

  [ERROR DRT-0073] No access point for u_features.g_bank\[0\].u_bank.u_macro/rdata_out[0] (fakeregfile_128x64).
  840 pins have none ... 840 pins of blocks lie on no track of their layer

The offset partition had 611 such pins. Every memory pin is an M4 shape
centred 60 nm above the macro's origin, and M4 tracks run at 12 nm plus
multiples of 48 nm. With the origin on the 270 nm row grid as well, only one
row in eight puts the pins on tracks. The weight memories happened to sit on
such a row, the feature banks, the offset buffer and the requantization
tables did not. The macro plan now moves each memory down to the nearest row
that puts its pins on tracks (the banks by 7 rows, 1.9 um).

Router markers at one feature bank
----------------------------------

The second route of the tile left 465 markers, all within 0.4 um of the pin
edge of bank 2, the second mirrored bank::

  Violations left: 242 Metal Spacing on M4, 100 Lef58SpacingEndOfLine on M4,
  51 Corner Spacing on M4, 48 Lef58EolKeepOut on M4, ...
  31 at ( 99.01 59.10 ) - ( 99.36 60.36 ): pins or wires hemmed in by obstructions or supply wires

The markers were between the pin wires and the ends of the memory's own M4
supply bars, 48 nm inside the pin edge. Bank 2's east edge put an M5 track
8 nm inside the edge, right over its 24 nm pins, while bank 0, also
mirrored, had none over its pins and routed clean. Moving bank 2 east by four
sites, which puts the nearest M5 track 32 nm inside the edge as at bank 0,
left no marker. The plan now moves each mirrored memory by whole sites until
no M5 track lies within 6 nm of its pins. The offset partition routed clean.

Timing after the route
----------------------

The first final stage read -13.5 ps setup and -25.3 ps hold at FF in the
tile, but its report came from an extraction that never reached the timer::

  [INFO LPN-0014] Timing and power see no wires until write_spef and read_spef bring them this extraction
  [WARNING STA-9772] The design is placed, but its wires have no parasitics

The stages now write the extraction's SPEF and read it back, which brings
it to the timer; the final DEFs came out the same as with the router's own
``-for_timing`` option, which the first fix used. The same report showed a
real fault from the Liberty pin loads alone: a memory clock pin loads 25 fF,
and a leaf buffer that drove one (BUFx4, 33 fF) clocked its 17 registers and
the memory 23 ps after the other leaves, so hold into the memory and the
weight input flops needed extra buffers. Each memory now has a BUFx8 clock
buffer of its own, fed from the net of the nearest free-running leaf buffer.
The detailed route is followed by one repair of setup and hold on the
extracted layout and an incremental route.

Port buffers
------------

The first full sign-off of the tile (layout of r10c) failed ``electrical``::

  fail port_buffers: 4 ports meet logic with no buffer or pad between: bc_valid, fw_valid, scan_out[0], ww_valid

After the tree stage's hold repair most ports meet a hold buffer or an
inverter, and the global route stage now gives a BUFx2 to each port that
meets anything else: 4 in the tile and 36 in the offset partition (its
``rq_data`` outputs leave their flops directly). A first version that also
counted inverters as logic buffered 233 of the offset partition's ports.

The same run failed ``structure`` on the spare ports (``spare_in`` unread,
``spare_out`` constant), which are kept from freeze for the ECOs and are now
listed as allowed, and its bench-driven checks did not build, since the
tile's configuration then lacked the offset partition's memory models.

IR drop at the requantization tables
------------------------------------

The first full sign-off of the offset partition failed ``ir``::

  fail drop/VDD: 1.0447 % (at most 1), 7.31 mV at u_requant.g_table[1].u_table.u_macro (53.647, 13.92)
  fail drop/VSS: 1.0809 % (at most 1), 7.57 mV at u_requant.g_table[1].u_table.u_macro (53.647, 13.536)

Both tables dropped the same, and no other instance came within 2 mV. Each
table draws 1 mW on 6 um of height, under a single M6 strap of the 5.4 um
pitch, so its current reaches the M6 strap through the vias of the few
memory-grid M5 straps that cross its M4 bars. Those M5 straps are now at a
1.35 um pitch in the offset partition (2.7 um before, and still in the tile).

Checks of the flow
------------------

The gate before the detailed route was tried on a figures file with an
overflow of 3 and -20 ps: it stopped with both messages and exit status 1.
The GDS merge without its allowance for the fake memories stopped with
``error: cell fakeram7_64x256 has no layout`` and wrote no GDS. The antenna
check after global route stops the stage on any violation, but with no rules
in the LEF it was not seen to fail.

Figures
-------

Slack from the flow, on the extracted layout, with the flow's derates (5%,
and 15.5% on the memories), and the sign-off figures of the last full run:

=================================  =============  =============
figure                             dcn_tile       dcn_offset
=================================  =============  =============
layout                             r10d           r10e
setup WNS at SS, global route      +1.2 ps        +9.5 ps
setup WNS at SS, routed            +1.7 ps        +9.5 ps
TNS at SS                          0              0
hold at FF, routed                 +17.2 ps       +15.0 ps
global route overflow              0              0
router markers                     0              0
antenna violations                 0              0
cells, taps included, no fill      20,108         10,668
utilization                        49.5%          55.3%
sign-off setup slack               +1.8 ps        +11.9 ps
sign-off hold slack                +16.5 ps       +14.2 ps
sign-off IR drop                   0.61%          0.71%
sign-off clock latency at SS       152 ps         132 ps
sign-off port skew                 5.5 ps         6.4 ps
verdict                            SIGNOFF PASS   SIGNOFF OPEN
=================================  =============  =============

The first ECO needs 60 ps of setup slack at SS on E2 and E3 of the
corner-weight generator. On the routed offset partition, in func mode with
the flow's derates and the final SPEF, the E2 registers keep 174.7 ps and
the E3 broadcast registers 75.0 ps (``bce_weight[7]``, with ``bcw_weight[7]``
at 85.6 ps).

The offset partition stays open on ``structure`` alone: its ``ps1_valid``
to ``ps3_valid`` inputs feed only an assertion, so synthesis removes their
flops and the ports reach no logic. That is listed in the pending file for
the RTL to settle. Sign-off's lines are in the two ``signoff_*.txt`` files.

The tile's setup slack is thin and sits on its input ports: a port path has
227 ps inside the partition, and the hold buffers that a zero minimum input
delay needs at FF (about 30 ps there) take 140 ps of it at SS. A hold margin
of 10 ps in place of 15 gained only 4 ps in a trial, so the margin stays.

The ASAP7 technology LEF holds no antenna rules, so the antenna figures are
zeros by construction. Slack at the ports counts from the mean clock arrival,
which the constraints read again once the tree stands. The memories' paths
rest on their typical-only views and are estimates. The tile is clocked
20 ps later than the offset partition at SS, which the top's tree must
balance from the partitions' views.
