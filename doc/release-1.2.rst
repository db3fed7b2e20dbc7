=======================
Oribi-DCN release 1.2
=======================

What 1.2 is
===========

Release 1.2 keeps the frozen RTL, netlists and layout flow of release 1.1
(commit a6adadf, ``doc/release-1.1.rst``) and changes the routed databases
by scripted stages only. It holds three revisions:

* the spared base: every level of 1.1 with spare groups added by an ECO
  stage (``flow/spares.tcl``), so that a late change can be made in metal
  alone;
* the ECO revision: both functional ECOs laid onto the spared base by the
  ECO stage of 1.1, with the spares unused;
* the metal revision: the third ECO, which lets software choose the
  frame-edge convention of each job (``COMMAND[2]``, shown in
  ``STATUS[5]``), made on the routed ECO revision of the offset partition
  and the top by reconnecting spares, with no cell added, moved, resized or
  removed, and every other net's wiring held (``flow/metal_eco.tcl``,
  ``flow/metal_route.tcl``). The tiles are those of the spared base.

The spare cells, their places and counts and the metal change are in the
specification (ECOs). The third ECO's function and registers are in the
interface document, and the plan's review rows M1 to M5 in the design
review with the tests and runs that cover them. Release 1.1's three
findings were traced (``runs/r20_findings.rst``). The spare stage buffers
the tile's memory data pins that the flow reads under 11 ps of hold (finding
3); the other two need the next base (Open items).

Build
=====

``make signoff`` builds every level of 1.1, then ``make spare-all``,
``make eco-all`` and ``make metal-all``, and runs the sign-off command on
the ten configurations (1.1's base and ECO revision, and the seven of 1.2)
and the own checks. The hand-off of each revision
is ``make spare-handoff``, ``make eco-handoff`` and ``make metal-handoff``;
the metal revision's adds ``build/metal/LEVEL/change_list.txt`` with the
layers changed, the nets rerouted and the spares used.

Sign-off
========

Release 1.2 is signed off at commit eaad6d0 (run r23,
``runs/r23_release.rst``): the seven configurations of its three revisions
passed the sign-off command with ``--release`` in a clean clone with an
empty build folder, and the own checks of the three revisions pass. The
figures are in the README and ``runs/r23_tables.rst``; the excerpts are
``runs/signoff_*.txt``. The five configurations of 1.1 were not run again
(their release run is r20).

Open items
==========

The open items are listed in the README. In run r23 the largest were the
top's register setup in the ECO and metal revisions, 6.8 and 11.2 ps under
1.1's against the 5 ps allowed, each traced to wiring that a route moved
beside the binding scan path. Run r28, which lays out the revisions with
the PREADY change, holds every unchanged net's wiring in the spare and ECO
routes at the top: +87.7 and +82.2 ps. The top's static drop (1.1 finding
1) needs the next base.
