=======================
Oribi-DCN release 1.3
=======================

What 1.3 is
===========

Release 1.3 is a 1.2 GHz grade of release 1.2's shipping function, the
metal revision, for the premium part of the NPU. It takes 1.2's slot in the
chip: the same outlines, and the top's die, ports, pin shapes, pin order and
supply pins, so the neighbours' wiring and the chip's grid stay. Every other
target of the specification holds, with ``clk`` at 833 ps at SS, 0.63 V,
100 C and hold at FF.

The grade is a new base, synthesized, placed, clocked and routed anew:

* Sources: the frozen RTL with the three ECO patches, as the metal
  revision's sources are built, and the grade's own patch
  (``eco/grade_1g2.patch``). The patch puts every stream input into a port
  flop with nothing in front, drives ``feat_ready`` and ``wgt_ready`` from
  registers fed from registered state, adds a skid entry at the result port,
  and gives the second and third ECOs ports of their own on the offset
  partition (``saturation_pulse``, ``replicate_edge``), so the partition
  keeps its four spare ports free. The top's ports, the pipeline edges E0 to
  E9 and every cycle count are unchanged.
* Constraints ``sdc/1g2``: 833 ps, and port budgets set per interface from
  1.2's flat paths (the broadcast 23/55/22, every other port 25/50/25;
  specification, section Port budgets).
* Settings ``flow/1g2`` over each level's own: the partitions' outlines of
  1.2, the offset partition's new pins, the stream data's port flops outside
  the stream control region, a 10 ps setup aim in the partitions, buffers on
  the tile's memory write-data pins that the flow reads under 12 ps of hold,
  and the clock balance measured again on the final routes.
* Spares with 1.2's plans, placed after the clock tree and before global
  route (``flow/spares.tcl`` on the placed database). Each spare flop joins
  the free-running leaf whose driver is nearest.
* The PREADY and sample-latency patches after the grade's own, as in
  every revision.

The review of the grade's plan (rows G1 to G4) and release 1.2's findings
(rows M6 to M8) are in the design review.

Build
=====

``make signoff-1g2-layout`` builds the grade's three levels with their
views in ``build/1g2`` (and the 1.2 base top, whose DEF the grade's top is
held to). ``make -j4 signoff-1g2`` adds the sign-off command on
``dcn_tile_1g2``, ``dcn_offset_1g2`` and ``dcn_top_1g2``, partitions side by
side and then the top, and the grade's own checks. ``make -j4 signoff`` does
the same for every revision and the grade. Release 1.2's targets are
unchanged.

Sign-off
========

The sign-off state of the grade is given in the README's status with its
figures. The sign-off excerpts are ``runs/signoff_*_1g2.txt``.

Open items
==========

The open items are listed in the README.
