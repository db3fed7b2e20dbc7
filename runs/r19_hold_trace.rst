r19: the one top hold end where the flow and sign-off differ
============================================================

On the routed top of run r19 the flow's hold at FF agrees with sign-off's
within 0.1 ps on 19 of its 20 worst hold ends (``scripts/hold_agreement.py``).
On the twentieth, ``u_feature_ingress.windows_left[1]$_SDFF_PP0_/D`` from the
input port ``feat_valid``, the flow's final report reads +11.8 ps and
sign-off's timing check (func, FF) +19.3 ps. This record traces the 7.5 ps.
Every session below read the r19 build (clean clone at e603912).

What was run
------------

1. The place-and-route tool's timer, one session with the fast corner alone
   (``flow/load.tcl`` with ``CORNERS=fast``, the routed top database, the
   partitions' fast views), sign-off's SPEF of the FF corner
   (``parasitics/FF.spef`` of the sign-off run) and sign-off's effective
   constraints of func at FF, read in ns: **+11.8 ps**, the flow's figure.
   The same session with the project's own constraints, whose reference
   register at one corner is ``ps_data[2][10]`` (388.2 ps) rather than
   sign-off's ``res_data[88]`` (390.0 ps), read +9.9 ps.
2. OpenSTA 3.1.0 (``sta``) with the same views, the routed netlist, the same
   SPEF and the same constraints (``scripts/end_path.tcl``): **+19.3 ps**,
   sign-off's figure.

So the constraints, the reference register and the extraction are not the
cause: with identical inputs the two timers differ by 7.5 ps on this path.
``scripts/end_path.tcl`` was seen failing (exit 1) on a missing netlist.

Where the paths part
--------------------

The clock arrivals are equal in both timers (reference register 390.0 ps
early, capture clock 449.2 ps late) and so are the port, buffer and gate
delays up to the last gate, but for a 1.7 ps shift between the port's wire
and its buffer that cancels. The last gate is ``_09273_``
(``AO32x1_ASAP7_75t_R``), whose inputs A2 and A3 are tied to one net
(``_05708_``):

===============================  =============  =============
arc A2 fall to Y fall            flow's timer   OpenSTA 3.1.0
===============================  =============  =============
table delay of the arc           17.9 ps        17.0 ps
joint inputs switching together  about -7.6 ps  not modelled
delay on the path                9.8 ps         17.0 ps
output slew                      7.0 ps         8.6 ps
library hold time at D           1.4 ps         1.1 ps
===============================  =============  =============

The place-and-route tool times a gate's inputs that carry one signal as
switching together, which speeds the gate's early edge; OpenSTA times each
input alone. The difference (7.6 ps at the gate, less 0.3 ps of hold time
from the slower slew) is the 7.5 ps. The tool has a setting that times them
one by one as sign-off does (named in ``tools/layout_settings.tcl``).

A trial with the setting
------------------------

A layout build of every level from a clean clone of 73fc3c5 with joint
inputs timed one by one (the setting added to ``tools/layout_settings.tcl``
in that clone alone, ``make -j2 signoff-layout LAYOUT_THREADS=4``) gave
these flow final figures against r19's (cells with taps):

==========  ==================  ==================  ===================
level       cells               setup SS, flow      hold FF, flow
==========  ==================  ==================  ===================
tile        19,042 (18,812)     +17.7 ps (+23.1)    +10.1 ps (+10.1)
offset      10,146 (10,228)     +20.8 ps (+21.8)    +15.0 ps (+15.0)
top         16,109 (16,267)     0.0 ps (0.0)        +11.2 ps (+11.0)
==========  ==================  ==================  ===================

The whole layout moves with the setting: 76 cells fewer in the three
levels together, for 5.4 ps less setup in the tile. It recovers no class of
cells and was not run through sign-off.

What was decided
----------------

The flow keeps timing joint inputs as switching together. On such ends it
reads hold lower than sign-off and repairs them against the lower figure,
which errs on the safe side: the two inputs of one net do switch together
in the layout, and sign-off's figure is the more optimistic of the two.
The other 19 worst ends agree within 0.1 ps, so the difference does not act
on their paths.
