r24 findings: unchanged nets moved by the ECO route, masks of the metal change
==============================================================================

Release 1.2 left two findings of its layout stages open: the functional ECO
stage's detailed route moved unchanged nets of the top, which cost the top's
register setup, and the metal-only change redrew every lower metal and via
mask. We counted both from the routed DEFs of release 1.2 in the main build,
which were only read. The DEFs are those of runs r21 and r22, which run r23
signed off (its clone's views and metal top DEF equal the main build's):

=================================  ================================
DEF                                md5
=================================  ================================
``spare/dcn_offset/6_final.def``   e6fdffcb3a7710bd8ec6cef0073ca575
``spare/dcn_top/6_final.def``      c95524640553a093b84ce51dc15cb3a2
``eco/dcn_offset/6_final.def``     a3dbab724de3eb02cb71dc657a9cc151
``eco/dcn_top/6_final.def``        b8c3f3841e1733c679472b36e92b4c01
``metal/dcn_offset/6_final.def``   457bc0f1a7419b729a7db6995843e254
``metal/dcn_top/6_final.def``      74af96625e6466cc35286037d7a32042
=================================  ================================

``scripts/wiring_layers.py`` made every count and table below. It reads
the NETS of two DEFs of a level, merges each net's straight wires along
their tracks (so that a wire written in two pieces equals the same wire in
one), and sorts the nets into those with the same pins and wiring, the same
pins and other wiring (moved), other pins, and nets of one DEF alone. Per
layer it counts the wire pieces and patches on each metal layer, the vias
on their cut layer, the wire length that the other DEF does not cover, and
the metal pads of the vias that come and go. ``--nets-above M4`` lists the
nets that change above M4. On a copy of the metal offset DEF with one clock
net's wire moved by 54 nm it reports that net alone as moved, and a DEF
against itself gives none. No layout and no timing was run.

Finding 1: the ECO route moved unchanged nets
---------------------------------------------

::

  python3 scripts/wiring_layers.py spare/dcn_top/6_final.def eco/dcn_top/6_final.def
    same pins, same wiring               13154
    same pins and wiring, other text     2
    same pins, other wiring (moved)      180
    other pins                           38
    only before                          2
    only after                           42
    special nets that differ             0
  same wiring, other text: clknet_0_clk_hub2825 clknet_6_3__f_clk_hub2825

The figure of 182 holds: 182 nets of the ECO top keep their pins and have
another DEF statement than in the spared top. 180 of them have other
wiring. In the other two, clock nets of the register hub, a pin-access
wire and its via are now written as taper, with the same shapes.
The six clock nets among the 180 include the hub leaf
``clknet_leaf_3_clk_hub2825``, and the lockup latch's Q net
``scan_lockup_11_q`` to ``u_offset/scan_in[2]`` is also moved. Run r21
traced the top's setup loss at SS to these two nets and to the spine net
beside new wires (+80.4 ps against 1.1's +87.2 ps, 6.8 ps). The offset
partition's ECO route moved a single unchanged net, ``_01369_``.

The ECO stage's own report of the top (``eco/dcn_top/eco_cells.rpt``)::

  cells_added 42
  cells_moved 0
  nets_rerouted 79

The moved nets' wiring changes by small detours, about 330 um of wire taken
away and 350 um added over 180 nets, on every layer from V1 to M7:

================  =======  =====  ==========  ========  ====
layer (180 nets)  removed  added  removed um  added um  pads
================  =======  =====  ==========  ========  ====
M1                      0      0         0.0       0.0    46
V1                     23     23
M2                    175    199        46.4      53.0   517
V2                    213    258
M3                    260    292        71.7      71.1   839
V3                    174    194
M4                    205    239        70.4      65.5   654
V4                    119    167
M5                    240    273        58.4      65.8   500
V5                    103    111
M6                     97    115        50.5      54.9   314
V6                     38     62
M7                     28     41        29.5      37.6   100
================  =======  =====  ==========  ========  ====

The cause is the routing step of ``flow/eco.tcl``. It calls
``route_touched_and_repair`` (``flow/eco_common.tcl``), which removes the
wires of the touched nets and runs one detailed route of the whole design.
Every other net there is regular wiring, which the router may rip up and
route again to clear its violations around the new cells. The route log of
the ECO top shows 67 violations after the first pass and none at the end.

Fix for the next functional ECO: route the touched nets alone, with every
other net held, as ``flow/metal_route.tcl`` does. The steps that change:

* The routing step writes ``touched_nets`` to the build folder as the
  changed-net list, and the patched layout as DEF.
* ``route_touched_and_repair`` routes that list with
  ``flow/metal_route.tcl`` in place of its two detailed routes. That script
  turns every other net's wiring into special wiring of the same shapes,
  which the router takes as fixed, starts the touched nets from their kept
  wiring, splices their new statements into the patched DEF and writes them
  back into the database, which must then write the same DEF. The route
  layers are the level's whole signal range (M2-M6, M2-M7), since the ECO
  revision has new masks anyway.
* Its repair branch (setup and hold repair, then legalization with the base
  cells locked) changes pins: a resized cell's nets and a new buffer's nets
  join the touched list before the second route, which is held in the same
  way.
* The ECO revision gets the wiring check of the metal revision
  (``scripts/wiring_compare.py`` against the spared DEF with the touched
  list, and its fault twin), which would have failed these 182 nets.

This keeps the latch's Q net and the hub leaf as they were, which r21's
trace names for the Q net's load, its wire delay and the slew at the
partition's pin, and for part of the latch's later clock. It does not stop
new wires from running beside a held net: the spine net
``clk_spine_02838`` kept its wiring and still read 1.1 fF more from new
wires beside it. Held clock nets become special wiring, so the router might
not keep their non-default spacing from the new wires. A route
that cannot clear its violations among held wires, as the metal top's
first routes could not, needs the new cells moved, which the ECO stage may
do and the metal stage may not.

Finding 2: masks of the metal change
------------------------------------

The metal change of release 1.2 was routed on every signal layer (``M2-M6``
in the offset partition, ``M2-M7`` at the top), because a route held to
M2-M4 ripped up changed nets' wiring above M4 (run r22). Between the ECO and
the metal revision (``python3 scripts/wiring_layers.py
eco/LEVEL/6_final.def metal/LEVEL/6_final.def --nets-above M4``) no
unchanged net moves, and every difference is in the changed nets (22 and
38):

=====  ==========================  ==========================
layer  ``dcn_offset``: pieces or   ``dcn_top``: pieces or
       vias removed / added, um    vias removed / added, um
       removed / added             removed / added
=====  ==========================  ==========================
M1     pads of 97 vias             pads of 127 vias
V1     43 / 54                     57 / 70
M2     41 / 67, 10.2 / 11.0        72 / 167, 31.1 / 464.4
V2     51 / 78                     80 / 229
M3     22 / 52, 9.1 / 45.7         51 / 177, 46.6 / 139.6
V3     6 / 31                      30 / 127
M4     6 / 31, 5.7 / 58.9          36 / 117, 164.0 / 275.5
V4     4 / 28                      28 / 83
M5     7 / 29, 0.5 / 79.0          38 / 137, 44.6 / 228.7
V5     2 / 11                      16 / 64
M6     1 / 5, 1.6 / 16.7           8 / 34, 68.7 / 163.3
V6     (no layer)                  0 / 4
M7     (no layer)                  0 / 2, 0.0 / 6.7
=====  ==========================  ==========================

M1 changes only by the pads of added and removed V1 vias on cell pins; no M1
wire changes. Above M4 the change comes from three kinds of net:

* Wiring that no longer connects. In the offset partition the flag nets
  ``_01671_`` and ``_01672_`` lost the moved enables (two pins each) and
  with them their branches on V4 to M6 (4 V4 vias, 7 M5 pieces, 2 V5 vias,
  1 M6 piece). At the top the tie net ``net2469`` lost the offset
  partition's ``spare_in[0]`` pin, and with it the V4 via and M5 piece on
  that pin. ``_03458_`` changed its driver and was routed anew on V4 to
  M6.
* Old wiring routed again. Six nets of the top kept every old pin and still
  lost wiring above M4 (``_03404_``, ``_03604_``, ``net187``, ``net2829``,
  ``net409``, ``spare_u_offset_flop0_scan``, together 23 V4 vias and 32 M5
  pieces).
* New connections routed high. replicate_edge in the offset partition
  (five pins over 20.6 x 72.6 um) takes 16 V4 vias and 18 M5 pieces. At the
  top ``replicate_edge_n_*``, ``replicate_edge_next`` and
  ``command_replicate_n_buffered`` span 71 to 85 um, and
  ``spare_apb_flop1_scan`` and ``spare_u_offset_flop0_scan`` reach M7.
  Short nets climb too: ``command_replicate_next`` (wiring within
  1.2 x 1.1 um) goes up to M6, and ``command_write_n`` (0.4 x 1.4 um) to
  M5, over the held wires around their pins.

A change held to M1 to M4 would need the masks M1 (via pads only), V1, M2,
V2, M3, V3 and M4. The spare cells' pins are on M1, so they add nothing.
The offset partition's ports are M5 pins, so a change that uses a spare
port needs V4 and M5 as well, unless the port already has a via stack down
to M4: at the top, the tie net's V4 via and M5 piece on ``spare_in[0]``
could be kept and handed to the new net, while inside the partition the
port had no wiring before the change and got 3 V4 vias and 2 M5 pieces.

What it would take in the flow:

* In ``flow/metal_route.tcl`` each changed net's old wiring above M4 is
  held as fixed wiring of that net, as the unchanged nets are, and only its
  wiring on M1 to M4 is the router's start. New wire keeps to M2-M4
  (``METAL_ROUTE_LAYERS`` in ``tools/metal.mk``). The held pieces go back
  into the net's statement when the new wiring is spliced in.
* A piece that no longer connects is cut on M4 or below, at the via stack
  under it, and the piece above stays as a dead end of the net. The flow's
  wiring check, which now refuses dead ends on changed nets, must allow them
  above M4, and each stub adds its capacitance to the net.
* Old wiring on a pin that changes net (a spare port's stack) is kept and
  handed to the new net.
* The own wiring check runs with ``--layers M1 V1 M2 V2 M3 V3 M4``.
* Partition ports meant for spare use get a via stack down to M4 at freeze.

The risk is in the spares that sit far from their new driver. Six changed
nets of the top span 71 to 144 um (``net187`` 143.5 um), near or beyond the
flow's repeater span, and would run on M2 to M4 among held wires, with more
resistance and detours than on M5 to M7. The metal top's routes in r22 left
3 to 11 violations at the APB gates' pins among held wires until those
gates moved to other spares, and short nets here went to M5 and M6 to pass
held wires. Where the route
cannot close on M2 to M4, the change needs spares nearer the driver, a
spare buffer as a repeater, or the upper masks.

Not checked
-----------

* Timing was not run. The 6.8 ps and the trace of its items are run r21's;
  we did not measure how much of it a held ECO route gives back, nor the
  metal revision's 4.4 ps at the same end.
* Neither fix was tried: no ECO route with held nets and no metal route on
  M2-M4 with held upper wiring.
* Whether the M1 pads of the V1 vias lie inside the cell pins' M1 shapes,
  so that the drawn M1 mask would not change at all.
* The counts compare DEF wiring. The GDS masks were not compared, and the
  special nets were compared only for equality (none differ).
