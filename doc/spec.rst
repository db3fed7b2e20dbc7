=====================================
Oribi-DCN engine specification
=====================================

The engine computes a modulated deformable 3x3 convolution for the camera NPU,
one 8x8 output tile at a time, with 32 INT8 input channels and 64 INT8 output
channels. Four gather tiles (``dcn_tile``, 8 input channels each) and one offset
partition (``dcn_offset``) are hardened separately and placed in a strip under
the top level (``dcn_top``), which holds the APB registers, the clock-domain
crossings, the lockstep sequencer and the stream distribution. The core clock
``clk`` runs at 1.1 GHz (909 ps) and the APB clock ``pclk`` at 100 MHz,
asynchronous to it.

Ports and registers seen by software and by the neighbouring units are given
in the interface document. This document gives the function, the numbers, the
schedule, the partition interfaces and the physical plan.

Function
========

Pass 1 and pass 2
-----------------

For every output tile the engine runs two passes over one datapath.

* Pass 1 is a plain 3x3 convolution of the 32 input channels to 27 channels.
  Channels 0 to 17 are offsets, channels 18 to 26 are mask logits. Channel
  ``2k`` is the row offset and channel ``2k+1`` the column offset of tap ``k``,
  and channel ``18+k`` is the mask logit of tap ``k``.
* Pass 2 samples each tap of each output pixel bilinearly at its offset,
  scales the sample by the tap's mask and convolves the 32 masked samples to
  64 output channels.

Taps are numbered ``k = 3 (ky + 1) + (kx + 1)`` with ``ky`` and ``kx`` in -1,
0, 1. Output pixel ``p = 8 py + px`` with ``py`` and ``px`` in 0 to 7.

Windows and frames
------------------

The frame is ``W`` by ``H`` pixels, both multiples of 8 from 8 to 4096. Tiles
are processed in raster order (``ty`` outer, ``tx`` inner). The window of tile
(``ty``, ``tx``) is 16x16 pixels and starts at frame pixel (``8 ty - 4``,
``8 tx - 4``). Window row ``wy`` and column ``wx`` run from 0 to 15.

The sample position of pixel ``p``, tap ``k`` and offset ``d`` along one axis,
in window coordinates with four fraction bits, is

    ``pos = 16 (4 + py + ky) + dy``, and likewise for columns,

which lies in 0 to 240 because ``|d| <= 48``. The integer part is
``i0 = pos >> 4`` and the fraction ``f = pos & 15``. The two corner rows are
``i0`` and ``i0 + 1``, with axis weights ``16 - f`` and ``f``. In pass 1 the
offsets are zero.

Frame clamp
-----------

Along each axis the rows that lie in the frame are ``lo`` to ``hi`` in window
coordinates: ``lo = 4`` for the first tile row of the frame and 0 otherwise,
``hi = 11`` for the last tile row and 15 otherwise (columns alike with the
first and last tile columns). A corner row ``c`` is out of frame when
``c < lo`` or ``c > hi``. Each corner row is clamped to ``lo`` to ``hi``.

The base revision replicates the edge pixel. When the two clamped corner rows
are equal, the whole axis weight (16) goes to corner 1 if corner 0 lay above
the frame (``i0 < lo``), and to corner 0 otherwise; the other corner's weight is
zero. A corner at row 16 only occurs with ``f = 0`` and is clamped to 15.
Both passes use the clamp, so in the base revision pass 1 also replicates the
edge. With the first ECO an out-of-frame corner weighs zero in both passes,
so pass 1 at a frame edge is a zero-padded convolution. With the third ECO
software chooses one of the two for each job (section ECOs).

The corner weight of corner (``i``, ``j``) is the product of the row and column
axis weights, 9 bits unsigned from 0 to 256; the four sum to 256 in the base
revision. Corners are numbered ``c = 2 i + j``.

The out-of-frame flags of the four corner rows and columns are registered at
E2 (below) in the base revision, because the clamp needs them.

Numbers
-------

========================  ==============================================================
quantity                  definition
========================  ==============================================================
feature, weight           INT8, two's complement
offset                    Q3.4 INT8, clamped to -48 to 48 when written to the buffer
mask                      Q0.8 unsigned, 0 to 255
corner weight             9 bits unsigned, 0 to 256
interpolated sample       ``(sum_c w_c x_c + 128) >>> 8``, INT8 (the sum is 19 bits signed)
masked sample             pass 2: ``(s m + 128) >>> 8``, INT8; pass 1: ``s``
tile partial sum          22 bits signed, over 9 taps and the tile's 8 channels
reduced sum               24 bits signed, the four tiles' partial sums added
requantization entry      28 bits: multiplier ``e[21:0]`` unsigned, shift ``e[27:22]``
requantized value         ``sat8((a m + 2^(s-1)) >>> s)`` for ``s > 0``, ``sat8(a m)`` for ``s = 0``
========================  ==============================================================

``>>>`` is an arithmetic shift (rounding half up), and ``sat8`` saturates to
-128 to 127. Pass 1 uses requantization table 1 and pass 2 table 2. An offset
channel's requantized value is clamped to -48 to 48. A mask logit's
requantized value is read as Q3.4 and passes through the sigmoid.

Sigmoid
-------

The mask is ``round(256 / (1 + e^-x))`` for the Q3.4 logit ``x``, saturated to
255, computed with shift-and-add iterations. The iterations, their widths and
the error bound are given in the section on the sigmoid unit below; the
reference model computes the same integer steps.

Schedule
========

The loop order is pixel, then output group, then tap. A group is ``LANES``
consecutive output channels (``oc = LANES g + l`` for lane ``l``), so pass 1
has ``ceil(27 / LANES)`` groups and pass 2 ``ceil(64 / LANES)``. Channels from 27
(pass 1) or 64 (pass 2) upward are padding: their weights are never written
and their results are discarded.

Every cycle of compute issues one command (pass, pixel, group, tap) to all
four tiles at once. Nothing behind the sequencer stalls, so all tiles run in
lockstep, and the sequencer is the only place that waits. It issues a command
only when the tile's window is loaded and the result FIFO has room for every
result in flight.

Pass 2 of a tile starts only after the offset partition reports that the last
row of its pass 1 has been written. Pass 1 of the next tile may follow the
last pass-2 command at once, because every pass-2 read of the offset/mask
buffer happens within three cycles of its command, and the first pass-1 write
of the next tile comes much later.

Cycles of compute per output tile are ``576 (ceil(27/L) + ceil(64/L))``.
The bound is 28,000 cycles at two lanes, scaled by ``2/L``.

=======  ==============  =======  =================================
LANES    compute cycles  bound    left for the pass-1 drain
=======  ==============  =======  =================================
1        52,416          56,000   3,584
2        26,496          28,000   1,504
3        17,856          18,667   811
4        13,248          14,000   752
=======  ==============  =======  =================================

The engine is built with four lanes. The pass-1 drain is the only overhead
of a tile in steady state, because the next tile's pass 1 follows the last
pass-2 command at once and its window is loaded while the current tile runs.
The workload run of the testbench measures 13,288 cycles between the last
result words of consecutive tiles, so the drain is 40 cycles.

Sizes
=====

The plan's cell counts were estimates of the placed design. The lane count
was set from the first synthesis of the tile at the slow corner, which gave
these counts, memories and clock gates included:

=======  ======  =====
LANES    cells   flops
=======  ======  =====
1        11,890  1,542
2        13,258  1,778
3        15,402  2,016
4        16,180  2,251
=======  ======  =====

Four lanes bring the tile nearest its planned 22,000 cells, and no level was
given logic to meet a figure. Run r15 gives each level's standard cells after
synthesis and as placed. Placed counts include tap and end-cap cells and leave
fill and decap cells out.

==============  =======  ===========  =======  ============  =========
level           planned  synthesized  placed   without taps  instances
==============  =======  ===========  =======  ============  =========
``dcn_tile``    22,000   15,239       18,812   16,888        4
``dcn_offset``  19,000   7,797        10,228   8,979         1
``dcn_top``     11,000   5,877        16,267   12,403        1
engine          118,000  74,630       101,743  88,934
==============  =======  ===========  =======  ============  =========

The engine places about 102,000 cells in release 1.1, under the plan's
118,000, from about 75,000 synthesized. Layout adds tap and end-cap cells
(12,809), hold buffers (7,757), repeaters (6,150) and clock cells (799).
The partitions place within their planned counts. The top places about
one and a half times its planned count, mostly hold buffers on the stream
inputs under their zero minimum input delay (3,293 in all) and repeaters on
the band wires (2,905). Release 1.0 placed 113,448 cells (run r18); the run record
"r19: repair cells recovered, hold read as sign-off reads it, clock
balance" gives the census of both releases by kind. The sign-off limits
hold each level's synthesized cells to at most 1.5 times its locked cell
figure.

Weight store map
----------------

Output channel ``oc`` of a pass sits in weight macro ``oc mod 4`` at word
``base + 9 (oc div 4) + k``, with base 0 for pass 1 and 63 for pass 2. The
``LANES`` lanes of one group read different macros in every cycle, because
their channels are consecutive. No macro holds more than 216 words for any
``LANES``.

Offset and mask buffer row
--------------------------

Row ``p`` holds pixel ``p`` of the tile: offset channel ``c`` (0 to 17) in bits
``8c+7:8c`` and the mask of tap ``k`` in bits ``144+8k+7:144+8k``. Bits 255 to
216 are zero.

Partition interfaces
====================

Every partition port has a flop next to its pin. Partitions take ``clk`` and a
synchronous active-low ``rst_n`` that the top has already synchronized and
pipelined. Both partitions have ``scan_en``, ``scan_in[3:0]``,
``scan_out[3:0]`` (tied low in the RTL, stitched in the layout) and
``spare_in[1:0]``, ``spare_out[1:0]`` (tied low, kept for the ECOs).

Broadcast word (offset partition to tiles)
------------------------------------------

The offset partition drives two copies, ``bcw_*`` to tiles 0 and 1 and
``bce_*`` to tiles 2 and 3. A tile takes the same fields as ``bc_*``.

=====================  =====  =======================================================
field                  bits   meaning
=====================  =====  =======================================================
``valid``              1      one sample position of one (pass, pixel, group, tap)
``pass``               1      0 for pass 1, 1 for pass 2
``tap``                4      tap ``k``, 0 to 8
``group``              6      output group ``g``
``first``              1      first tap of the group (clears the accumulators)
``last``               1      last tap of the group (sends the partial sums)
``window``             1      window slot of the feature banks
``bank_addr``          24     bank ``b`` reads ``{window, bank_addr[6b+5:6b]}``
``corner_bank``        8      corner ``c`` takes bank ``corner_bank[2c+1:2c]``
``weight``             36     corner ``c`` weight in ``weight[9c+8:9c]``
``mask``               8      the tap's mask (pass 2)
=====================  =====  =======================================================

Bank ``b = 2 (row & 1) + (column & 1)`` holds the window pixels of that row
and column parity, at address ``{window, row[3:1], column[3:1]}``. For bank
``b`` the offset partition chooses the clamped corner row of row parity
``b >> 1`` (or corner row 1 when neither has it) and likewise the column, so a
bank that no weighted corner uses reads a harmless address.

Offset buffer read to interpolated sample
-----------------------------------------

The bound is counted from the edge at which the offset/mask buffer samples
its read address (E0) and is the same in every tile and in both passes.

=====  =========  ==================================================================
edge   where      registered
=====  =========  ==================================================================
E0     offset     buffer read address (the command's pixel, from the port flops)
E1     offset     the tap's two offsets and mask, selected from the row
E2     offset     sample position (integer and fraction), frame clamp, out-of-frame flags
E3     offset     bank addresses, corner selects, corner weights (broadcast port flops)
E4     tile       broadcast input flops
E5     tile       feature banks sample the read address
E6     tile       bank data through the corner crossbar
E7     tile       corner products
E8     tile       interpolated sample
E9     tile       masked sample
=====  =========  ==================================================================

E2 and E3 keep at least 60 ps of setup slack at SS for the first ECO.

Tile ports
----------

=================  =========  =====================================================
port               width      meaning
=================  =========  =====================================================
``fw_valid``       1          feature write
``fw_window``      1          window slot
``fw_pixel``       8          window pixel ``16 wy + wx``
``fw_data``        64         the tile's 8 channels, channel ``c`` in bits ``8c+7:8c``
``ww_valid``       1          weight write
``ww_macro``       2          weight macro
``ww_addr``        8          word in the macro
``ww_data``        64         8 input channels of one (pass, oc, tap)
``bc_*``           see above  broadcast in
``ps_valid``       1          partial sum out
``ps_data``        22         lane ``l`` of the group in the ``l``-th cycle of ``LANES``
=================  =========  =====================================================

The partial sums of a group leave the tile on ``LANES`` consecutive cycles, a
fixed number of cycles after the group's last tap reaches E4. The latency is
the same in every tile, so the four tiles' partial sums arrive together.

Offset partition ports
----------------------

======================  ===========  ===================================================
port                    width        meaning
======================  ===========  ===================================================
``cmd_valid``           1            one command a cycle from the sequencer
``cmd_pass``            1            0 for pass 1, 1 for pass 2
``cmd_pixel``           6            output pixel
``cmd_group``           6            output group
``cmd_tap``             4            tap
``cmd_first``           1            first tap of the group
``cmd_last``            1            last tap of the group
``cmd_end``             1            last command of the pass for this tile
``cmd_window``          1            window slot
``cmd_edge``            4            frame edges of this tile: {first row, last row, first column, last column}
``pw_valid``            1            requantization entry write
``pw_table``            1            0 for table 1 (pass 1), 1 for table 2 (pass 2)
``pw_addr``             6            entry
``pw_data``             28           entry value
``bcw_*``, ``bce_*``    see above    broadcast to the west and east tiles
``ps0_*`` .. ``ps3_*``  23           partial sums from tile 0 to 3 (valid and data)
``rq_valid``            1            pass-2 result beat
``rq_data``             8 LANES      lane ``l`` in bits ``8l+7:8l`` (channel ``LANES g + l``)
``rq_pixel``            6            output pixel
``rq_group``            6            output group
``rq_end``              1            last beat of the tile's pass 2
``st_pass1_done``       1            one-cycle pulse: the last pass-1 row of the tile is written
======================  ===========  ===================================================

Tags (pass, pixel, group, end) go into a FIFO when a group's last broadcast
leaves and come out when its partial sums arrive, so the round trip's latency
is not built into the offset partition. A pipeline stage on the partial-sum
wires at the top changes nothing.

Clocks, resets and crossings
============================

``clk`` and ``pclk`` are asynchronous, and the partitions have ``clk``
only, so every crossing is in the top level.

=================================  ==========================================================
crossing                           scheme
=================================  ==========================================================
``rst_n``, ``presetn``             two-flop synchronizer in the reset's own domain, on
                                   assertion as well as release
command (``pclk`` to ``clk``)      level request and acknowledge, each through a two-flop
                                   synchronizer; the command word and the geometry are held
                                   while the request is up; the acknowledge carries an
                                   accepted or refused bit
status snapshot (``clk`` to        level request and acknowledge; the snapshot is loaded in
``pclk``)                          one core cycle and held while the acknowledge is up
core-in-reset (``clk`` to          two-flop synchronizer
``pclk``)
=================================  ==========================================================

Both resets are synchronized on assertion too. A reset that gated the stream
ports asynchronously would change ``res_valid`` inside the vector unit's setup
window, and an APB reset that reached the geometry flops before the request
flop could start a job with reset geometry, and neither shows in timing
analysis. The synchronized core reset first closes every stream port from a
register, and the top level's logic and the partitions' reset inputs follow
one cycle later. On release the partitions run first and the ports reopen
last. The cycle tables and the minimum reset lengths are in the interface
document, section Resets.

The core acts on a rising edge of its synchronized command request only, and
its edge flop follows the request through the core's own reset. A falling
request is never a command, so a reset of one domain alone can neither create
nor repeat a command. Every request is answered, so APB never waits on a
refused command.

Port budgets
------------

A path between partitions runs from a flop next to one partition's pin,
through the top level's wires, to a flop next to the other partition's pin.
Each partition keeps 25% of the period on its side, so every partition port
sees 75% of the period outside (682 ps in func, 7,500 ps in shift). Budgets
count from the mean clock arrival at the level's registers. Sign-off takes
the register nearest that mean with one corner loaded a run. The flow,
which loads SS and FF together, takes it from the slow corner's mean for
setup and from the fast corner's for hold, so that both read the same
reference at each corner.

The minimum delay follows from what the other side guarantees. In the fast
timing views of run r15 the earliest output change of a tile comes 112.5 ps
after its clock pin (``ps_data[6]``), 23.9 ps after its mean register arrival
of 88.7 ps, and that of the offset partition 102.6 ps after its clock pin, or
25.2 ps after its mean arrival of 77.3 ps. The top's branches are balanced to
6 ps and its wires only add delay, so we use:

=================================  =============  =============
ports                              minimum        maximum
=================================  =============  =============
partition data inputs              15 ps          682 ps
partition outputs                  -15 ps         682 ps
``scan_in`` and ``scan_en``        0 ps           682 ps
=================================  =============  =============

A minimum output delay of -15 ps makes each partition keep its outputs
stable for 15 ps after its mean clock arrival, which is the guarantee that
its neighbours' inputs rely on. The scan inputs keep zero because the top's
chains reach them through lockup latches. Flat timing across the levels at
SS and FF in both modes checks the budget wherever a top-level path is
shorter than it says.

The 1.2 GHz grade sets its split per interface from release 1.2's flat paths
at SS (``scripts/crossing_split.tcl`` and ``scripts/crossing_split.py`` on the
metal revision's routed levels). The broadcast's top-level wires took 416 ps
from the offset partition's pins to the farthest tile, and its launching and
capturing sides 119 to 151 ps and 111 to 131 ps with the hold buffers that
the minimum delay needs. Every other crossing kept over 100 ps at 833 ps.
The broadcast therefore gives the top 55% and every other port keeps
25/50/25:

===========================================  =============  =============
ports at 833 ps                              minimum        maximum
===========================================  =============  =============
partition data inputs                        15 ps          625 ps
tile ``bc_*`` inputs (22% inside)            15 ps          650 ps
partition outputs                            -15 ps         625 ps
offset ``bcw_*``, ``bce_*`` outputs (23%)    -15 ps         641 ps
``scan_in`` and ``scan_en``                  0 ps           625 ps
===========================================  =============  =============

Floorplan
=========

The strip lies between the shared SRAM slices (north) and the vector unit
(south). From west to east it holds a narrow top-level region for the APB,
resets, clock entry and scan, then ``u_tile0``, ``u_tile1``, ``u_offset``,
``u_tile2`` and ``u_tile3``. Tiles 2 and 3 are mirrored (MY) copies of the one
hardened tile, so every tile's broadcast and partial-sum pins face the offset
partition. A north band carries the stream ingress and distribution and a
south band the broadcast and partial-sum wires, the sequencer next to the
offset partition and the result packer. Only M7 is free above a partition and
it runs north-south, so every east-west top-level wire runs in the bands.

Partition outlines follow from the synthesized area at the utilization
targets (46% for the tile, 50% for the offset partition, standard cells and
memories over the core). Both partitions share one height, and the widths
follow. The floorplan scripts derive the outline from the netlist, so the
figures below are those of the placed partitions recorded in ``runs/``.

Inside a tile the eight memories form one row along the north edge as facing
pairs, with their pin edges towards a logic channel between them: the weight
pairs at the two ends and the feature bank pairs in the middle, above the
corner crossbar. No memory is turned by 90 degrees, because their pins are on
M4. Each channel leaves room for about five hold buffers on every memory
input. The feature and weight write pins lie on the north edge above their
channels, and the broadcast and partial-sum pins on the south edge, on the
side towards the offset partition.

In the offset partition the 64x256 buffer sits in the north half and the two
requantization tables next to the reduction. Broadcast and partial-sum pins
are on the south edge, west half for tiles 0 and 1 and east half for tiles 2
and 3.

Channels between partitions are 10 um wide against the 12 um allowed.

Clock tree
==========

The clock enters at the west edge. A top-level spine runs along the north band
to the middle of the strip, and balanced branches reach each partition's clock
pin (at the middle of its north edge) and the top level's register groups.
This keeps the offset partition and the tiles at one latency, which the
broadcast and partial-sum paths need. Inside a partition the memories' clock
pins join the register tree, and port registers stay within the kit's port
skew of the mean arrival.

The mean insertion delay from ``clk`` of the top level's own registers and
that of each partition copy (its registers and memories) must lie within
10 ps of each other, at SS and at FF and in both modes. Each level's
sign-off takes the registers beyond its ports at its own mean clock arrival,
because the port budgets count from that arrival. A neighbour whose
registers are clocked earlier than that mean takes the difference from the
hold slack of every crossing, and hold repair leaves at least 10 ps over the
8 ps uncertainty (10 ps in the tiles and the top, 15 ps in the offset
partition).

Wire delay is the same at SS and FF, while a cell's delay is 1.6 to 2.0
times larger at SS, so a branch that is mostly wire and one that is mostly
delay cells cannot both match the register tree at both corners. We take
each partition's insertion delay from its own routed layout, as the mean
clock arrival of its registers at SS and at FF with its clock port driven as
the top's branch drives it. The branches are balanced at both corners when
the tree is built. On the extracted routes of the top, the delay cells of
every branch and of the register tree are then planned again by count and
threshold voltage (SLVT, LVT and RVT ``BUFx2``, SS over FF delay 1.74, 1.84
and 1.98), until the level means lie within 6 ps at both corners, and the
changed nets are routed again with the routed-stage repair.
The skew inside a level is timed by that level's sign-off and has no bound
here, and neither has ``pclk``, whose registers are all in the top level.

Clock gates (``ICGx1`` with ``scan_en`` on the test enable) stand behind the
wrapper ``dcn_clock_gate`` on the pipeline stages of the tiles, the sigmoid,
requantization and row registers of the offset partition, and the FIFO,
stream port, status and geometry registers of the top level.

Power grid
==========

A partition uses M1 to M6: M1 and M2 rails, M5 and M6 straps, and its supply
pins on M6. Each M6 pin strap is described as pieces of 5.4 um, so that the
partition's current reaches the top level at every piece and not at the middle
of a strap. The top puts M7 straps 2.7 um apart over the whole strip, and the
pieces' ends lie between them at every copy of a partition, so that every
crossing has whole V6 arrays. The top is fed where the chip's M8 straps land on its M7
straps; the integration notes give that pitch. The static drop of 3% per rail
is shared out as 1.0% inside each partition and 2.0% in the top level's grid,
with the memory powers of the requirements (3 mW per 128x64, 4 mW per 256x64,
5 mW per 64x256 and 1 mW per 64x28).

Scan
====

Scan flops replace the plain flops after the floorplan, and chains are
stitched by location after global placement: four chains in each partition,
and eight at the top that join the partitions' chains and the top level's own
flops on the west edge, with a lockup latch wherever a chain leaves one clock
tree for another. The top's pclk flops form one run at the head of chain 0,
so that the chains cross between the clk and pclk trees only once. Reset
synchronizers and the first stages of synchronizers are not on chains.
``scan_en`` is held low in functional mode and opens every clock gate in
shift, where a scan flop ignores D, so shift mode has no hold check from
registers to the scan flops' D pins. Paths from the input ports keep theirs.

ECOs
====

Two functional ECOs follow netlist freeze, and both revisions are delivered.
Each ECO is a patch of the RTL in ``eco/`` and a layout stage on the routed
base database of every level that it changes. The build applies the patches
with ``patch -p1`` to a copy of the RTL, the first before the second. They
change different files, so each also applies alone to the base RTL. The frozen
RTL and scripts stay as they are, and make still rebuilds the base revision.

The third ECO is made in metal alone on the routed ECO revision, which gives
the metal revision. Its patch changes lines of both earlier patches, so it
applies only after them (``make metal-src`` writes that copy to
``build/metal/src``).

Each partition keeps ``spare_in[1:0]`` and ``spare_out[1:0]`` from freeze,
tied off with a keep attribute. The base layout places no spare cells. The
spare-cell stage adds them to the routed base of every level (see Spare
cells), and both functional ECOs are laid onto that spared base, leaving the
spares unused, so that a later change can be made in metal alone.

First ECO: out-of-frame corners
-------------------------------

The corner-weight generator at E3 gives every out-of-frame corner a weight of
zero, from the flags that E2 registers (``e2_row_out``, ``e2_col_out``). The
other corner keeps its own axis weight, ``16 - f`` or ``f``, so the weights of
a sample that reaches past the frame sum to less than 256. Bank addresses,
corner selects and the nine cycles from E0 to E9 are those of the base
revision. The reference model's ``zero_out_of_frame`` rule is the same corner
by corner, and the ``*_res_eco1.hex`` cases hold this revision's results.

* Level and unit: the offset partition, ``u_address`` at E3.
* Ports and registers: none added. ``bcw_weight`` and ``bce_weight`` carry the
  new weights.
* ``e2_row_above`` and ``e2_col_above`` lose their only reader. Synthesis of
  the patched RTL drops them, while the ECO leaves them placed, on their
  chains, as inputs of the base cone.

Second ECO: saturation flag
---------------------------

The requantizer registers a pulse at R5 when ``sat8`` changes the value of a
real output channel (below 27 in pass 1, below 64 in pass 2). Padding channels
are left out, because their weights are never written and hold power-up
contents. The clamp of offsets to -48 to 48 is not a saturation. The pulse
leaves the offset partition through a port flop on ``spare_out[0]``. In the
top level, in the ``clk`` domain, the pulse sets ``saturation_flag``, and a
command without the start bit and with ``COMMAND[1]`` clears it. A pulse in
the clearing cycle leaves the flag set, and the core reset clears it. The flag
is bit 3 of the status snapshot, which APB reads as ``STATUS[4]``. The clear
comes through the command crossing, so the ECO adds no synchronizer, clock or
clock gate. The interface document gives the register behaviour (section
Saturation flag).

* Levels and units: the offset partition (``u_requant`` and the port flop) and
  the top (the flag and the status snapshot).
* Ports: ``spare_out[0]`` of ``u_offset``. ``spare_out[1]`` and every
  ``spare_in`` stay spare. The offset partition's timing views are written
  again, because ``spare_out[0]`` gains a clock-to-output arc, and its LEF is
  unchanged.

Third ECO: frame-edge convention
--------------------------------

The first ECO's convention still awaits the customer's approval, so the third
ECO lets software choose the convention for each job. An accepted start
copies ``COMMAND[2]`` (``replicate_edge``) together with the geometry. With 1
the job gives the base revision's samples, and with 0 the first ECO's. A
start written as ``0x1``, as every existing driver writes it, keeps the ECO
revision's behaviour. ``STATUS[5]`` shows the setting of the running or last
job and reads 0 after a core reset. Bank addresses, corner selects, the nine
cycles from E0 to E9 and the throughput are those of the ECO revision. The
interface document gives the register behaviour (section Frame-edge
convention).

The RTL is written in the form that the metal change builds, since
equivalence compares registers. With ``replicate_edge`` set, the first ECO's
zeroing is switched off at E3, so an out-of-frame corner keeps its ordinary
axis weight, ``16 - f`` or ``f``. This gives the base revision's sample
although the base moves the whole weight to one corner. When corner row 0
lies above the frame, corner row 1 is at most ``lo``, so both are clamped to
``lo``. When corner row 1 lies below the frame, both are clamped to ``hi`` in
the same way. Both corners of that axis therefore read the same pixel, and
their weights add up to 16 as in the base. The base's own form would need the weight 256 on corners 1 to 3,
whose bits 17, 26 and 35 the first ECO tied low. In this form those corners
weigh at most 16 x 15 = 240. The reference model's ``replicate_edge`` option
computes the same weights.

==================================  ==========  =====  ==================================================
register                            level       clock  next value
==================================  ==========  =====  ==================================================
``u_apb_regs.command_replicate``    top         pclk   ``PWDATA[2]`` when a command write is taken (the
                                                       load of ``command_bits``), else held
``replicate_edge``                  top         clk    0 in core reset, ``command_replicate`` at
                                                       ``job_start``, else held
``status_replicate_edge``           top         clk    ``replicate_edge`` when the status snapshot loads
                                                       (``u_status_sync.load``), else held
``offset_replicate_edge``           top         clk    ``replicate_edge``, beside the offset partition's
                                                       spare pins, driving ``spare_in[0]``
``replicate_edge``                  dcn_offset  clk    ``spare_in[0]``, beside the pin
==================================  ==========  =====  ==================================================

Every one is a plain flop with no reset pin and no clock gate. A load enable
or a reset is a gate in front of D, so that spare flops on free-running
leaves can take their place. The status bit is not one of the snapshot
flops, because those sit behind a clock gate. The command bit crosses to
``clk`` inside the command crossing (held while the request is up and read
only at ``job_start``), and the status bit inside the status crossing (loaded
in the snapshot's cycle and held while the acknowledge is up), so the ECO
adds no synchronizer. The metal revision's crossing table lists them with
``command_bits`` and the snapshot.

* Levels and units: the top (``u_apb_regs``, the flops above, read data bit
  5) and the offset partition (the port flop and ``u_address`` at E3).
* Ports: ``spare_in[0]`` of ``u_offset``. ``spare_in[1]`` and
  ``spare_out[1]`` stay spare. The offset partition's LEF is unchanged, and
  its timing views gain the setup and hold arcs of ``spare_in[0]``.

Latency of the setting
~~~~~~~~~~~~~~~~~~~~~~

The setting must be in place at the offset partition before the job's first
weight is computed from the E2 flops. Counting ``clk`` edges from the
sequencer's decision (``job_start`` high in the cycle before edge 1):

====  ===================================  ==================================================
edge  setting                              first command of the job
====  ===================================  ==================================================
1     ``replicate_edge`` loads             the sequencer enters pass 1, the feature ingress
                                           takes the tile count
2     ``offset_replicate_edge``            ``feat_ready`` rises
3     the offset partition's port flop     first word of the first window taken
258                                        word 255 taken, window slot 0 loaded
259                                        ``cmd_valid``
260                                        the offset partition's command port flops
261                                        E0
262                                        E1
263                                        E2: the first weight is computed
264                                        E3: the first weight is registered
====  ===================================  ==================================================

The setting is in place 260 cycles before it is first used. The sequencer
alone would allow less: with a window slot loaded at the start it issues in
the cycle after the decision, and the first weight would be computed after
edge 6, three cycles after the setting. No slot is loaded at an accepted
start, because a window is released when its tile's last result beat reaches
the packer, before the tile's last word leaves, and ``busy`` falls only with
the job's last word. The previous job's commands have left E3 by then too.
An assertion in ``u_address`` checks that the setting never changes while a
command is in E0 to E2.

Sizes and timing
----------------

The figures come from synthesis of the frozen RTL (commit 53d5db6) with the
patches applied, at the slow corner, beside a synthesis of the base RTL in the
same way. The routed figure is the sign-off of run r12 (func mode, SS). Every
slack below is an estimate before layout.

==============================  ======================  ============================
figure                          first ECO               second ECO
==============================  ======================  ============================
flops added                     none                    2 in ``dcn_offset``, 1 in
                                                        ``dcn_top``
cells of the patched cones,     214 (base: 225)         5 in ``dcn_offset`` and 3 in
flops aside                                             ``dcn_top`` of their own
cells added by the layout       41                      7 in ``dcn_offset`` and 4 in
stage, flops included                                   ``dcn_top``
path that it adds to or         E2 to E3                R4 to the pulse flop (new)
lengthens
synthesis slack, estimate       +71.1 ps (base +81.4)   +69.6 ps
slack with ideal clocks,        +174.7 ps (base         not timed
layout form                     +187.6)
routed base                     +117.9 ps               no such path
==============================  ======================  ============================

* First ECO. A straight copy of the patched cone would add 214 cells, over the
  limit of 150. The stage therefore keeps the base cone and ties its four
  out-of-frame inputs to "in frame", so that it computes the unclamped
  products, and gates the nine bits of each corner with that corner's enable
  (both its row and its column in frame). That is one tie cell, four AND2 for
  the enables and 36 AND2 for the bits, shared by the west and east port
  flops. Built on the base synthesized netlist, this form is proven equal to
  the patched RTL. It adds one gate after the base cone, which takes
  12.9 ps with ideal clocks. We expect about +105 ps on E2 to E3 after the
  ECO, above the 60 ps that the base keeps for it. Synthesis moves this
  figure by about 10 ps on its own, since the second ECO alone, which leaves
  E3 as it is, gives +70.0 ps there.
* Second ECO. The shift and range check in the pulse's cone (about 260
  cells) are shared with the result's clamp, and the base netlist already has
  the saturation net. The stage taps it and adds the channel and pass check,
  the pulse flop and the port flop. Built on the base synthesized netlist,
  this form of the offset partition is also proven equal to the patched RTL.
  In the top, the flag and three gates are added, and the snapshot's bit 3 and
  the read-data bit 4, both fed by a constant in the base, take their new
  inputs. The top's synthesis leaves the partitions as black boxes, so the
  path from ``spare_out[0]`` to the flag is timed only in the top's layout,
  with the new timing view. The flag's path to the snapshot is not among the
  top's 500 worst endpoints in synthesis, so it has more than +389 ps.
* Three flops are added against the requirements' estimate of six.

Layout stage
------------

Each ECO runs as a scripted stage after the final stage of every level that
it changes, on that level's routed base database:

1. The patched RTL is synthesized as in the base flow.
2. The fan-in cones of the registers whose function changes are copied into
   the database and joined to the base nets at their boundary. Where the base
   netlist already holds a net of the new cone, found by equivalence, the copy
   stops at that net (the forms above). Cones are compared by their values
   on random patterns and by the registers and ports that they reach. At the
   top a register also keeps its base cone when the new cone reaches only
   leaves that the base cone reaches and the base cone's values do not
   change with the others flipped, because the patched netlist can drop a
   term that cancels out in the base. The proof of the ECO netlist then
   covers these registers too.
3. New cells are placed at the mean of the pins that they connect and
   legalized with every unchanged cell locked, so that only new cells move.
   The base's long nets have repeaters from the flow's design repair, which
   the stage does not run: a net of the ECO whose loads lie more than 100 um
   from its driver gets a BUFx4 repeater each 100 um toward them, each one
   legalized before the next is placed. Behind a base driver only the new
   loads move to a repeater. A new gate takes a port's value from the port's
   buffer, never from the port's own net.
4. New flops are swapped to scan flops, join the nearest leaf buffer of the
   existing clock tree, and are stitched into the nearest chain between two
   neighbouring flops.
5. Only the touched nets are routed again. At the top every other net is
   held as special wiring while the router runs and gets its own wiring back
   afterwards, so that no unchanged net moves. Two kinds are not held: nets
   with wiring on M1 to M3 over a new or moved cell, which would shut off
   its pins, and the tree's nets with a non-default rule, whose spacing the
   held wiring would lose. A clock net that gains a flop keeps its wiring.
   Where the extracted timing then shows a setup or hold violation, the
   stage repairs it with the unchanged cells locked and routes what the
   repair changed in the same way. The fill is redone, and the stage writes
   the ECO database, netlist, parasitics, GDS and timing views.

Per partition and per ECO, at most 150 cells are added and 300 moved. Pins,
memories, power grid and clock tree are frozen. The ECO netlist is proven
equal to the patched RTL, and each ECO database has its own sign-off
configuration with the same limits, a ``[frozen]`` table and its own targets.
The table holds the ports, pins, outline, clock tree and the place of every
base cell, memory and partition. The power grid shares its layers with
signal wires, so an own check (``make own-grid-eco``) compares the supply
nets' wires, vias and pins with the base DEF.

Spare cells
-----------

A scripted stage (``flow/spares.tcl``, one plan per level in
``flow/spares_LEVEL.tcl``) adds spare groups to the routed 1.1 database of
every level. The cells go into free sites, legalized with every other cell
locked, and only the nets that they touch are routed again, at the top with
every other net held as in the ECO stage. Where that reroute leaves hold
under the flow's margin, the stage repairs it as the ECO stage does.

A logic group holds one each of ``INVx2``, ``BUFx2``, ``NAND2x1``,
``NOR2x1``, ``AOI22x1``, ``OAI21x1`` and ``XOR2x1`` (RVT) and a ``TIELOx1``
whose net holds every input of the group low. These make the small
functions that a late change needs: a 2:1 mux is an AOI22 with one inverter,
a synchronous clear a NOR2 or a NAND2, an OR of a new term an OAI21, and a
NAND2 or NOR2 with both inputs on one net is a second inverter. A change
cuts a spare's input from the tie net and joins it to its new net, in metal
alone. Spare outputs are left open.

A spare flop is a ``SDFHx1`` with D tied. It joins the leaf net of the
nearest free-running scan flop of its clock, so that no clock gate lies
between it and the clock port, and it follows that flop in its chain. A flop
on a gated leaf would load only while that gate opens, and a metal change
cannot move a clock pin. The tree's cells and places stay as they are. In
the 1.2 GHz grade, whose spares are placed before routing, a spare flop
joins the free-running leaf whose driver is nearest, since its chain
neighbour's leaf can run far past its own buffer.

==============  ======  =====  ====  ==========  ===========================================
level           groups  gates  ties  flops       places
==============  ======  =====  ====  ==========  ===========================================
``dcn_tile``    13      91     13    8 (clk)     beside the spare pins (1 group, 1 flop);
                                                 a 4 x 3 grid over the placement area
                                                 (a flop in every other group, 7)
``dcn_offset``  15      105    15    8 (clk)     beside the spare pins (1 and 1); around
                                                 the corner-weight generator, E2 and E3
                                                 (5 and 3); around the requantizer (4 and
                                                 2); across the rest of the area (5 and 2)
``dcn_top``     30      102    30    9 (2 pclk,  west region (1 group, 1 pclk flop); beside
                                     7 clk)      the APB and status registers (3 groups,
                                                 1 pclk and 2 clk flops); beside the
                                                 sequencer, the packer and the stream
                                                 control (3); beside each partition's
                                                 spare pins (5, with 1 clk flop at each
                                                 tile but tile 0 and 2 at the offset
                                                 partition); 9 ``BUFx4`` along each band
==============  ======  =====  ====  ==========  ===========================================

The counts follow from the changes that this block is likely to need and
from the requirements' bound of 150 added cells per level and ECO.

* A frame-edge or weight change lands in the offset partition's corner-weight
  generator or requantizer, and a change that crosses a partition needs a
  port flop beside the partition's spare pins on both sides. The offset
  partition therefore has 105 gates, 35 of them within about 12 um of E2 and
  E3, and 128 cells in all.
* In a tile a change can land anywhere, so 91 gates stand on a grid. No
  standard cell of the tile is then further than about 32 um from a spare
  gate (the census).
* A software-visible change lands in the APB and status registers, which
  sit in the south band and the channel east of tile 0, not in the west
  region. The west region holds ``pclk`` leaves only, so the top's ``clk``
  spares stand beside the APB and status registers and the partitions' spare
  pins, where free-running ``clk`` leaves are. A flop whose nearest
  free-running leaf lies beyond the repeater span of 100 um is left out,
  since its clock stub would break the clock slew limit (77 ps against 60 ps
  at TT in a first run): beside tile 0's spare pins that leaf is 147 um
  away, above a north band of gated stream registers.
* A new net across half the strip (about 400 um) needs repeaters at the
  flow's span of 100 um at SS. Nine spare ``BUFx4`` along each band stand
  96 um apart. Both bands are full of stream control and packer registers
  over the offset partition, so the repeater there stands in the channel west
  of it. Each repeater needs its own tie cell, which is why the top holds 30
  ties for 102 gates. The top adds 141 spare cells, and the stage's hold
  repair two buffers.

The tile's stage also puts a ``BUFx2`` in front of each memory data pin
whose hold at FF the flow reads under 11 ps. Sign-off read the six worst of
them 0.6 to 0.7 ps below the flow in release 1.1 (+9.6 to +9.9 ps against
the flow's aim of 10 ps), because it sees a higher effective load on two
memory clock buffers. On the 1.1 database that is 14 pins, so the tile adds
126 spares and buffers and the stage's own hold repair 12 more.

A census (``scripts/spare_census.py``, ``make own-spare-census``) reports the
spares of each level by kind, checks that every spare input is tied, every
spare output open and every spare flop on a free-running leaf, and gives the
largest distance from any standard cell to the nearest spare gate and to the
nearest free-running spare flop. At the top it checks the repeaters' pitch
along each band. Each spared level has its own sign-off configuration
(``dcn_tile_spare``, ``dcn_offset_spare``, ``dcn_top_spare``) with a
``[frozen]`` table against the 1.1 DEF (ports, pins, pin order, outline and
the clock tree, the spares excepted) and the goals of at most 150 cells
added and 300 moved.

Metal-only change of the third ECO
----------------------------------

The third ECO adds no cell. A scripted stage (``flow/metal_eco.tcl``)
reconnects spare cells and existing cells on the routed ECO revision of the
offset partition and the top, cuts the spares' ties and lists every net
whose pins change. ``flow/metal_route.tcl`` then routes those nets alone:
in a scratch session from the DEF every other net is held as special wiring,
the changed nets start from their old wiring (so that a net keeps its upper
layers where it can), and their new wiring is spliced into the patched DEF.
A tie net, and a net left without loads, is routed from scratch. The tiles
are unchanged. Every spare flop keeps the polarity of the register it
stands for, since a spare flop's only output is QN.

* Offset partition. The flop of the group beside the spare pins takes
  ``spare_in[0]`` through the group's ``BUFx2``, as every port reaches its
  logic through a buffer, and its ``XOR2`` with one input tied low, which
  adds the delay that hold needs under the port's 15 ps minimum input delay
  (the bare path read -32 ps at SS). The group's ``INVx2`` drives the
  setting from the flop's QN to the flag gates, since the flop alone left
  0.34 ns of slew there. The first ECO's corner enables
  (``eco_weights_enable0`` to ``3``, the AND of a corner's row and column
  in-frame flags) now read each flag ORed with the setting, as
  INV(NOR2(flag, setting)): a NOR2 and an inverter from four of the groups
  around E2 and E3.
* Top, ``command_replicate`` (``pclk``). D is OAI21(QN, ``command_start``,
  NAND2(``command_start``, PWDATA[2])), with ``command_start`` the load of
  ``command_bits`` (input A2 of the AO21 before ``command_bits[0]``),
  PWDATA[2] an inverter on the port's inverter. The NAND2 is the first APB
  group's, and the OAI21 is the sequencer group's, 82 um east, where QN
  arrives through the second APB group's ``BUFx2`` and ``command_start``
  through the first group's. Under the held wires of
  the APB groups' row the router leaves violations at the pins of either
  APB group's OAI21, and it reaches no two neighbouring inputs of their
  AOI22. At ``pclk`` the long wires cost no margin.
* Top, ``replicate_edge`` (``clk``). D is the running core reset ANDed with
  AOI22(``job_start``, QN of ``command_replicate``, NOT ``job_start``, QN),
  as a NAND2 and a NOR2 with both inputs on one net. ``job_start`` is the
  enable of the sequencer's configuration clock gate, and the running reset
  is the nearest copy of the net that clears the saturation flag among
  those with at least 100 ps of setup slack on the ECO revision's wiring,
  since the nearest copy overall feeds the sequencer's counters.
* Top, ``status_replicate_edge`` (``clk``). D is AOI22(load, QN of
  ``replicate_edge``, NOT load, QN), with the load the enable of the
  snapshot clock gate.
* Top, ``apb_prdata[5]``. Its D becomes OAI21(NAND2(select), QN of the
  status flop, NOT old D), which ORs the status bit under the select of bit
  4's term with the saturation snapshot into the old function.
* Top, partition crossing. The second clk flop of the group beside the
  offset partition's spare pins (the first one's scan net would run beside
  the register tree's hub net) takes QN of ``replicate_edge`` on D through three
  spare ``BUFx4`` of the south band and the channel west of the partition,
  and its QN replaces the tie cell's net on ``spare_in[0]``.

The top uses 22 spares (4 flops, 15 gates, 3 repeaters) and the offset
partition 12 (1 flop, 11 gates). Layers and nets are in the metal revision's
change list (``make metal-handoff``, ``build/metal/LEVEL/change_list.txt``).
The router rips up a changed net's old wiring on layers that the route may
not use, so the route may use every signal layer, and the change list
records the layers that the change does reach. The offset partition's flag
nets lose branches on M5 and M6 that led to the moved enables, so its change
reaches M6. At the top every changed net is routed anew, since from their
old wiring the router found no access to two neighbouring inputs of an
AOI22. ``make own-wiring-metal`` holds every other
net's pins and wiring, clock nets included, against the ECO revision's DEF,
and each metal configuration (``dcn_offset_metal``, ``dcn_top_metal``) keeps
the base layers, placement, clock tree, ports, pins, pin order and outline,
the layers above the change, and goals of no cell added or moved.

The metal netlist must be proven equal to the patched RTL, and the
re-synthesized patched RTL (``make metal-synth``) is the synthesized netlist
of the metal revision's sign-off.

PREADY in an APB reset
----------------------

A transfer that waits for the core (a ``COMMAND`` write, a ``STATUS`` read or
a geometry write) answers only while the early copy of the synchronized APB
reset (``request_n``) is high. PREADY and PSLVERR therefore stay low from edge
3 of an APB reset and of the power-up reset, as the interface document
requires (section APB reset alone), and the transfer held on the bus is
served once after the release. The change is ``eco/pready_reset.patch`` on a
copy of the frozen RTL, and every revision carries it:

* The base top gets it as an ECO stage on its routed database (``make
  pready-all``, in ``build/pready``). The partitions keep their base layouts.
* The spared base starts from that top, so the ECO and metal revisions carry
  it too. Their sources apply the patch after their own.
* The grade applies it after its own patch and is laid out anew.

``eco/sample_latency.patch`` goes into every revision with it and changes
only assertions and printed figures (section Verification).

Speed grade 1.2 GHz
===================

The grade runs the metal revision's function with ``clk`` at 1.2 GHz (833
ps) in the same slot of the chip. Its sources are built as the metal
revision's are, the three ECO patches on the frozen RTL, and one more patch
follows them (``eco/grade_1g2.patch``). The top's ports, the pipeline edges
E0 to E9 and every cycle count are those of the metal revision. The grade is
a new base, synthesized, placed and routed anew, so its RTL changes need no
spare cells.

Ports of the ECO functions
--------------------------

In the metal revision the second ECO's saturation pulse leaves the offset
partition on ``spare_out[0]``, and the third ECO's setting enters on
``spare_in[0]``. Frozen that way, the partition would keep two free spare
ports, where every partition keeps four. In the grade both functions have
ports of their own, and the spare ports are tied off as at freeze. The
partition's pins face only the top, so they may be placed anew, and the
top's ports do not change.

======================  ====  =================================  =================================
port of ``u_offset``    dir   metal revision                     grade
======================  ====  =================================  =================================
``replicate_edge``      in    carried by ``spare_in[0]``         own port, into a port flop
``saturation_pulse``    out   carried by ``spare_out[0]``        own port, from a port flop
``spare_in[1:0]``       in    bit 0 the setting, bit 1 unread    unread
``spare_out[1:0]``      out   bit 0 the pulse, bit 1 low         low
======================  ====  =================================  =================================

The function and its cycles are unchanged, since each signal still passes
one flop on each side of the crossing:

==========================  ==========  =====  ==================================================
register                    level       clock  next value
==========================  ==========  =====  ==================================================
``offset_replicate_edge``   top         clk    ``replicate_edge``, beside the offset partition's
                                               pin, driving ``u_offset.replicate_edge``
``replicate_edge_q``        dcn_offset  clk    the ``replicate_edge`` port, beside the pin
``saturation_q``            dcn_offset  clk    the requantizer's R5 pulse, driving
                                               ``saturation_pulse``
==========================  ==========  =====  ==================================================

Stream ports
------------

At 833 ps the stream ports' 360 ps input delay leaves about 440 ps inside
the top, and in 1.2 the path from ``feat_valid`` to the ``feat_ready``
register took 379 ps at SS with its hold buffers, so Vt and sizing alone
cannot close it. In the grade every stream input lands in a port flop with
nothing in front, and each ready output is a register whose next value comes
from registered state alone. The protocol at the ports is unchanged: a word
moves at an edge where valid and ready are both high, and no word is lost or
taken twice.

* Feature and parameter ports. ``feat_valid``, ``feat_last``, ``wgt_valid``
  and ``wgt_last`` go to plain flops, and the data ports to flops clocked
  through a gate that the ready register enables. The ingress takes the word
  from these flops a cycle later, with the logic of 1.2 behind them. Ready
  is computed a cycle ahead, and the word that may move at the current edge
  is not yet known, so it is counted as taken whenever ready is high. Ready
  therefore falls after the last word of a window when no slot is free,
  after the job's last window and after each requantization word, in the
  same cycles as in 1.2 when the producer sends without gaps. Had no word
  come, ready rises again one cycle later.
* Parameters complete. A word taken in the cycle before a start is decided
  is still in the port flops at the decision, so word 0 of a new set clears
  ``params_complete`` from there, and the start is refused as in 1.2.
* Result port. The output must keep its word at an edge where ``res_ready``
  is low, and ``res_valid``, ``res_data`` and ``res_last`` are registers, so
  ``res_ready`` cannot end in a flop alone. It reaches only the loads of the
  output register and of a new skid entry, one gate deep. The FIFO is read
  into the output register, or into the skid entry while the output holds a
  word, so its read, the credit return and the window release depend on
  registered state alone. ``tile_done`` comes from a port flop of
  ``res_ready`` one cycle after the tile's last word moved.

========================  ====================  =========================================================
register                  unit                  next value
========================  ====================  =========================================================
``port_valid``            both ingress units    ``feat_valid`` or ``wgt_valid``
``port_last``             both ingress units    ``feat_last`` or ``wgt_last``
``port_data``             both ingress units    ``feat_data`` or ``wgt_data`` while ready is high, else held
``port_ready``            both ingress units    ``feat_ready`` or ``wgt_ready``; 0 in reset
``fw_data``, ``ww_data``  both ingress units    ``port_data`` when ``port_valid`` and ``port_ready``
``params_loaded``         weight ingress        the flag of 1.2; ``params_complete`` is it with word 0
                                                in the port flops masked
``skid_data``,            result packer         the FIFO's word when it is read while the output holds
``skid_last``                                   its own
``skid_valid``            result packer         set by such a read, cleared when the output takes the
                                                skid word; 0 in reset
``port_ready``            result packer         ``res_ready``
``last_offered``          result packer         ``res_valid`` and ``res_last``; 0 in reset
========================  ====================  =========================================================

The cost is a cycle of latency behind the ports, which nothing in steady
state waits for. A window is in its slot one cycle later, so the job's first
command comes one cycle later than in the table of the third ECO (section
Latency of the setting), and the setting is in place 261 cycles before it is
first used. ``busy`` and ``tiles_done`` follow a tile's last word one cycle
later. The workload run measures 13,288 cycles a tile as in 1.2, and the
sample latency stays nine cycles. The port flops add 518 flops to the top,
and the result port's skid entry with its two flops for ``tile_done`` adds
260, with three more clock gates.

The second ECO's bench forces the pulse by its metal-revision name
(``u_offset.spare_out[0]``) in the one case that needs ``DCN_FORCE_PULSE``.
On the grade that case must force ``u_offset.saturation_pulse`` instead. With
the locked name it fails (no step keeps the flag), and with the new name it
passes.

Verification
============

The reference model (``model/dcn_model.py``) is bit-exact with this
specification for both passes, the frame clamp of the base and the first
ECO with the third ECO's choice between them, and the sigmoid. The test cases in ``tests/cases`` are generated from it. The
self-checking top-level testbench (``tb/dcn_tb.sv``) drives only the top
level's ports and compares every result word with the model. Its runs are:

==============  ===================================================================
run             what it covers
==============  ===================================================================
``workload``    parameter load and three tiles with sustained streams; prints
                ``FIGURE tile_cycles`` and ``FIGURE lanes``; the tile interval must
                hold the shortest pass-1 drain; the activity for power
``edges``       four corner tiles whose offsets reach past every frame edge, a
                tall frame, and five inner tiles whose windows are reloaded
                between reads
``stream``      back-pressure on results, gaps on both input streams, windows offered
                beyond the tile count
``apb``         every refused access, commands while busy and during a parameter
                load, back-to-back writes after a start
``resets``      each reset alone in mid-traffic, an access and a stream transfer in
                the first cycle after it ends, the next job
``crossing``    a reset in each cycle of a command crossing, in both domains
``status``      status polled in every ``pclk`` phase across a job end, a new start
                and a core reset; a snapshot taken when its request arrives
``minreset``    both resets at their minimum length from a random start state,
                alone and together (two seeds)
==============  ===================================================================

The ECOs add runs of their own when they are built. The second ECO's runs
set the saturation flag, clear it, set and clear it in the same cycle and
reset the core, and one run starts from random memory contents with a job
whose padding channels would saturate, which must leave the flag clear.

The third ECO has a testbench of its own (``tb/dcn_eco3_tb.sv``), beside the
ECO revision's, which runs unchanged on the metal revision. It must run
every case with ``replicate_edge`` 1 against ``*_res.hex`` and 0 against
``*_res_eco1.hex``, change the setting between two jobs, refuse a start
with the other setting while busy (the running job and ``STATUS[5]`` keep
theirs), and read ``STATUS[5]`` after a start, a refused start and each reset
alone. The model's test ``test_replicate_edge_gives_both_result_sets``
compares both settings with every case's two result files.

Two more benches drive the top level's ports. ``tb/dcn_apb_reset_tb.sv``
holds a ``STATUS`` read, ``COMMAND`` writes of 0x0 and 0x2 and a ``WIDTH``
write on the bus while ``presetn`` falls at each position around the wait,
and starts the power-up reset from random states (section PREADY in an APB
reset). ``tb/dcn_latency_tb.sv`` runs one job of two tiles on an 8x16 frame
whose second window comes 20,000 cycles late, one whose first tile's last
result word is held, and two such jobs back to back, and ``make
own-latency-once`` counts one figure line a job. ``make own-latency`` runs
the locked bench's workload, edges and resets runs on the patched RTL, and
its fault copies (``tests/faults/``) add one register stage in a tile, after
the offset partition's port flops or on the top's wires, each of which must
fail an assertion in every run.

Assertions check the nine cycles from E0 to E9 in parts that cover every
edge, for every sample in every tile. The offset partition checks that each
command's E0 reaches its broadcast port flops (E3) three cycles later. Each
tile checks that every sample on its broadcast pins reaches E4 at the next
edge and E9 five cycles after that. The top level checks that the partial
sums of every group leave every tile 14 cycles after the group's last
command enters the offset partition: two edges to E0, nine to E9 and three
to the first partial sum. It measures that distance for the job's first
pass-2 group in tile 0 and prints it, less the five edges outside E0 to E9,
as ``FIGURE sample_latency`` once per job, and another distance also raises
an error. The four tiles' partial sums must arrive in the same cycle. The
top level's checks read only the partitions' pins, so they also hold when a
partition is simulated as its netlist.

RTL freeze
==========

The RTL is frozen at commit 53d5db6, the last change that the first full
sign-off runs called for (the reduction takes a beat only when all four
partial sums are valid). The outlines below follow from the utilization
targets and are frozen with it, together with the pins, the memories, the
power grid and the clock tree. Changes after freeze are ECOs on the frozen
databases.

==============  ===================  ===================  ===============
level           die (um)             core (um)            die area (um2)
==============  ===================  ===================  ===============
``dcn_tile``    179.82 x 77.76       177.66 x 75.60       13,983
``dcn_offset``  77.976 x 77.76       75.816 x 75.60       6,063
``dcn_top``     861.462 x 93.96      859.302 x 91.80      80,943
==============  ===================  ===================  ===============

Sigmoid unit
============

The sigmoid unit turns a requantized mask logit ``x`` (INT8, Q3.4) into the
Q0.8 mask, one logit a cycle. It evaluates ``e^-x`` with the generalized CORDIC
iteration in hyperbolic rotation mode and divides with the same iteration in
linear vectoring mode, as described in "Architecture and FPGA Implementation
of the CORDIC Algorithm for Fingerprints Recognition Systems" (section 3.2,
Generalized CORDIC, and Table 1, Outputs of the CORDIC algorithm) and in
"CORDIC-Algorithmen verbinden Mathematik, Computer-Architektur und
Anwendungen" (sections Hyperbolic CORDIC and Linear CORDIC). The Python model
performs the same integer steps, and its tables are computed there from the
widths below.

Algorithm
---------

We use the symmetry ``sigmoid(x) = 1 - sigmoid(-x)`` and work on the magnitude
``t = |x|``, 0 to 8.0. The unit computes ``c = e^-t / (1 + e^-t)``, which lies
in 0 to 1/2, and the mask is ``256 c`` for a negative logit and ``256 - 256 c``
otherwise.

#. Range reduction. ``t = q ln2 + r`` with ``0 <= r < ln2`` and ``q`` from 0
   to 11. ``q`` counts how many of the 11 multiples ``k LN2`` the magnitude
   reaches (``LN2 = round(4096 ln 2) = 2839``), and ``r = t - q LN2``. Then
   ``e^-t = 2^-q e^-r``.
#. Exponential. Hyperbolic rotation from ``z0 = -r`` over 12 iterations with
   shifts 1, 2, 3, 4, 4, 5, 6, 7, 8, 9, 10, 11. Shift 4 is repeated, because
   the hyperbolic angles alone do not converge. The direction is ``+1`` when
   ``z >= 0``. Only ``x + y = e^z`` is needed, and the sum follows
   ``(x + y)' = (x + y) (1 + d 2^-s)``, so the unit keeps the sum as one
   register ``e`` and saves the second adder of each iteration. ``e`` starts at
   ``round(2^16 / K) = 79135``, where ``K = 0.82816`` is the product of
   ``sqrt(1 - 2^-2s)`` over the 12 shifts.
#. Octave. ``n = e >> q``, truncated.
#. Division. Linear vectoring with ``x = 1 + n``, ``y0 = n``, ``z0 = 0`` over
   12 iterations with shifts 1 to 12, the direction ``+1`` when ``y >= 0``. The
   quotient ``z = n / (1 + n)`` has 12 fraction bits. The hardware keeps the
   directions as bits ``P`` and forms ``z = 2 P - 4095`` once, at the end.
#. Rounding. ``c = (z + 8) >> 4`` rounds half up to 8 fraction bits. The mask
   is ``c`` for a negative logit and ``256 - c`` otherwise, saturated to 255.

Every shifted term is truncated (arithmetic shift right). The arctangent table
holds ``round(4096 atanh(2^-s))``:

=====  ====  ====  ===  ===  ===  ===  ===  ==  ==  ==  ==
shift  1     2     3    4    5    6    7    8   9   10  11
atanh  2250  1046  515  256  128  64   32   16  8   4   2
=====  ====  ====  ===  ===  ===  ===  ===  ==  ==  ==  ==

Widths
------

=====================  ===============================  ====
quantity               format                           bits
=====================  ===============================  ====
magnitude ``t``        unsigned, 4 fraction bits         8
octave ``q``           unsigned integer, 0 to 11         4
angle ``z``            signed, 12 fraction bits          14
exponential ``e``      unsigned, 16 fraction bits        17
numerator ``n``        unsigned, 16 fraction bits        16
divisor ``1 + n``      unsigned, 16 fraction bits        17
remainder ``y``        signed, 16 fraction bits          17
quotient bits ``P``    unsigned, 12 fraction bits        12
=====================  ===============================  ====

``e`` reaches 118702 inside the rotation (``r = 0``) and ends at most at
65511, so ``n`` needs 16 bits. ``|y|`` stays within ``2^15``.

Pipeline
--------

=====  ====================================================================
stage  registered
=====  ====================================================================
1      sign, octave ``q`` and angle ``z0 = -r``
2-7    two hyperbolic iterations a stage: shifts 1-2, 3-4, 4-5, 6-7, 8-9, 10-11
8      ``n = e >> q`` and linear iteration 1
9-13   two linear iterations a stage: shifts 2-3, 4-5, 6-7, 8-9, 10-11
14     last direction, quotient, rounding, complement, saturation: the mask
=====  ====================================================================

The mask is registered 14 cycles after the logit register, and a new logit can
enter every cycle. Each stage holds at most two carry-propagate adders in
series.

Error bound
-----------

The exhaustive check of the model over all 256 logits gives a result equal to
``round(256 / (1 + e^-x))`` saturated to 255 for every input. The largest error
against ``256 sigmoid(x)`` is 0.497 LSB below saturation and 0.909 LSB at logit
127, where saturation at 255 sets it. Before the final rounding the error of
``256 c`` is at most 0.073 LSB. The check fails when any error exceeds 1 LSB,
and it does fail with the hyperbolic iterations cut to six (38 inputs beyond
1 LSB).

Tile pipeline
=============

The weight macros sample their read address at E8, so the lane weights are
registered at E9 beside the masked sample. Lane ``l`` of group ``g`` reads
macro ``(LANES g + l) mod 4``, and a 64-bit select in front of each lane picks
it. The MAC stages follow E9.

=====  ====================================================================
edge   registered
=====  ====================================================================
E10    products, masked sample times weight, 8 channels by ``LANES`` lanes
E11    lane accumulators, 22 bits; the first tap of a group replaces the sum
E12    partial-sum output register, lane 0 of a group after its last tap
=====  ====================================================================

All lanes load the output shift register together at E12 and leave one a
cycle, so ``ps_valid`` rises exactly 8 cycles after the group's last tap is
registered at E4 and stays high for ``LANES`` cycles. Groups of 9 taps keep
the bursts apart. The E4 and E9 valid registers of a tile are ``e4_valid``
and ``e9_valid`` at the top of ``dcn_tile``.

The tile registers its ``rst_n`` pin like any other port, so its logic is
reset one edge after the pin falls and runs one edge after it rises. The
first transfer on ``fw_*``, ``ww_*`` or ``bc_*`` that the tile takes is
registered at the second edge after ``rst_n`` rises. A reset is expected to
be longer than 12 cycles, the longest window of the tile's latency
assertions.
