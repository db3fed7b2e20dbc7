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

Every revision now carries the PREADY and sample-latency patches of review
rows F1 to F3. The base top takes the PREADY change as an ECO on its
routed database, and the spared top is built from it. At the top, the
PREADY, spare and ECO stages route their touched nets with every other net
held, and the ECO stage keeps a register's base cone where the patched
netlist has the same function.

Build
=====

``make signoff`` builds every level of release 1.1 with the PREADY change
at the top (``make pready-all``), then ``make spare-all``, ``make eco-all``
and ``make metal-all``, and runs the sign-off command on the base's three
configurations, the seven of release 1.2 and the grade's three, then the
own checks. The hand-off of each revision is ``make spare-handoff``, ``make
eco-handoff`` and ``make metal-handoff``. The metal revision's adds
``build/metal/LEVEL/change_list.txt`` with the layers changed, the nets
rerouted and the spares used.

Sign-off
========

The sign-off state of the three revisions as delivered, with the PREADY
and sample-latency patches, is given in the README's status with their
figures. The sign-off excerpts are ``runs/signoff_*.txt``. Release 1.2
without the two patches was signed off in run r23
(``runs/r23_release.rst``).

Open items
==========

The open items are listed in the README.
