r28: the PREADY fix laid out again
==================================

Run r27 carried the PREADY and sample-latency patches into every revision,
but its new layouts lost figures that the revisions had before: register
setup at SS of the spared, ECO and metal tops, and the grade top's clock
balance and the clock slew at one of its spare flops. This run mends the
causes in the flow's stages, lays the five tops out once more and signs
them off with the release bars. No RTL, patch or assertion changed.

Causes
------

* ECO top, +25.8 ps at ``u_sequencer.slot``. The ECO netlist is synthesized
  from the frozen RTL with the first two ECOs and the PREADY and
  sample-latency patches. In it the next-state cones of the sequencer's
  tile counters no longer reach five flops (``u_sequencer.slot``,
  ``credits[1:0]``, ``u_feature_ingress.window_loaded[1:0]``) that the base
  cones reach through a term that cancels out. The ECO stage compares cones
  by their values and by the leaves that they reach, so it took 38 equal
  cones as changed and rebuilt them (110 cells added, 57 removed, 4 moved,
  12 resized), and its repair acts only on a negative slack.
* Spared top, +82.2 ps at ``u_offset/scan_in[2]`` from the lockup latch
  ``scan_lockup_11`` (release 1.2: +88.6 ps). The spare stage's detailed
  route moved the latch's Q net, which the stage never touched: its load
  went from 14.2 to 16.0 fF, the latch's delay and the partition pin's
  setup time grew with the slew, and the slack fell 6.8 ps (traced on both
  tops' sign-off SPEF and constraints). Release 1.2's ECO route had moved
  182 unchanged nets the same way (design review row M6).
* Grade top, clock slew. In placed mode a spare flop joined the leaf of its
  chain neighbour: ``spare_u_tile3_flop0`` hung 127.5 um from that leaf's
  buffer, with ``spare_u_tile2_flop0`` 64.8 um the other way, 75.5 ps of
  clock slew at TT.
* Grade top, clock balance. The swap stage picked the earliest and latest
  level by the sum of both corners and swapped one delay cell a step. A
  swap moves a level about three times as far at SS as at FF, so 24 swaps
  took the flow's spreads from 6.2 and 7.2 ps to 9.0 and 5.9 ps, and
  sign-off reads the partitions' means 2.6 to 3.5 ps earlier at SS than
  their views do.

Fixes
-----

* ``flow/eco.tcl``: at the top, a register keeps its base cone when the new
  cone has the base cone's values, reaches only leaves that the base cone
  reaches, and the base cone's values stay the same with the other leaves
  flipped, alone and together. The offset partition keeps release 1.2's
  comparison, under which its ECO layout is byte-equal to the signed-off
  one (it would take one more register as equal). Sign-off ``equiv`` proves
  the ECO top.
* ``flow/eco_common.tcl``: at the top, the PREADY, spare and ECO stages
  route their touched nets with every other net held as special wiring of
  the same shapes, and give each held net back its wiring from a DEF
  written before the route, which the stage checks statement by statement.
  Not held: nets with wiring on M1 to M3 over a new or moved cell, whose
  pins it would shut off (the first try stopped on 26 pins without access),
  and the tree's nets with a non-default rule (held as special wiring they
  lose the rule's spacing: with them held, two tree nets on the latch's
  clock path gained 0.09 and 0.15 fF from new wires beside them, and the
  spared top read +88.3 ps).
  A clock net that gains a flop keeps its wiring. After repair only the
  nets whose pins repair changed are routed.
* ``flow/metal_eco.tcl``: under the held wiring of the APB groups' row, the
  metal route of the command bit left 2 to 7 violations at the pins of
  either APB OAI21 with every NAND2 tried (five spare choices, five router
  calls each, and three of them again from the nets' old wiring). The OAI21
  is now the sequencer group's, 82 um east, on the flop's buffered copy,
  with ``command_start`` through the first APB group's ``BUFx2`` (as a bare
  load it read 0.44 ns of slew).
* ``flow/spares.tcl`` and ``flow/1g2/dcn_top.cfg.tcl``: on the grade's
  placed database a spare flop joins the free-running leaf whose driver is
  nearest. ``flow/balance_swap.tcl``: each step tries both flavours on
  every level and keeps a swap only if no corner's spread grows past its
  target (5 ps) and the larger excess shrinks, with each partition judged
  3.0 ps earlier at SS and 1.6 ps at FF, as sign-off read them in r27.
* ``signoff/dcn_top_eco.toml``: the ``[frozen]`` exceptions name what the
  ECO stage now changes.

Layouts
-------

The partitions of every revision and of the grade are byte-equal to their
r27 layouts, so their r27 sign-off runs stand.

==============================  ===========================================================
stage                           result (r27 in brackets)
==============================  ===========================================================
PREADY ECO, base top            50 cells added, 9 removed, 0 moved; 90 nets routed, 12,957
                                held; flow hold 11.0 ps
spare stage, top                144 cells added (143), 0 moved; 59 nets routed and 6 after
                                hold repair, 12,690 held; flow hold 11.1 ps
ECO stage, top                  32 cells added (110), 1 removed (57), 0 moved (4), 0
                                resized (12); 38 registers kept by function; 52 nets
                                routed (233), 13,018 held
metal stage, top                39 changed nets (38), 22 spares (21); every other net's
                                wiring unchanged (``own-wiring-metal``: 13,428 held nets,
                                360 clock nets)
grade top                       from the spares stage on; spare flops 2.2 to 32.9 um from
                                their leaf drivers; flow spreads 7.2 ps at SS and 5.6 ps
                                at FF, no swap needed
==============================  ===========================================================

Sign-off
--------

The five tops ran on the main build with ``--release`` (``make
signoff-CONFIG SIGNOFF_RELEASE=1``): the four release 1.2 tops side by side
at three threads each, then the grade at eight. Every sign-off input equals
that of commit 45f50d4. The partitions' r27 runs stand, since their inputs
did not change, and the tops' ``levels`` checks passed on them.

=================  ==================================================
configuration      verdict, with the release bars
=================  ==================================================
``dcn_top``        SIGNOFF PASS, 31 passed (frozen: 50 cells added, 0
                   moved)
``dcn_top_spare``  SIGNOFF PASS, 31 passed
``dcn_top_eco``    SIGNOFF PASS, 31 passed (frozen: 32 cells added, 0
                   moved)
``dcn_top_metal``  SIGNOFF PASS, 31 passed
``dcn_top_1g2``    SIGNOFF PASS, 31 passed
=================  ==================================================

The grade's first run failed ``clocks`` on the pending row alone: nothing
failed under ``dcn_top_1g2:clocks`` ("remove the row"). The rows were
removed and the top ran again. Before the release runs, ``--only
placement,routing,slack,exceptions,record`` on each new top found every
recorded figure within its bound, so ``runs/signoff.csv`` was not renewed.

Before and after
----------------

Register setup at SS is the worst setup slack of the paths that neither
start nor end at a top port, from each run's timing table (``make
own-register-setup``). Clock balance is the spread of the level means of
``make own-clock-flat-*``; the clock slew is sign-off's ``clocks``, at a
spare flop before r28 and at the worst clock pin in r28.

=======================================  ===========  =========  =========  ====================
figure                                   before the   r27        r28        stated figure
                                         fix
=======================================  ===========  =========  =========  ====================
base top, register setup                 +89.0 ps     +89.0 ps   +89.0 ps   at least +89.0 ps
spared top, register setup               +88.6 ps     +82.2 ps   +88.6 ps   at least +88.6 ps
ECO top, register setup                  +80.4 ps     +25.8 ps   +87.7 ps   at least +82.2 ps
metal top, register setup                +76.0 ps     +26.1 ps   +82.2 ps   at least +82.2 ps
                                                                 (82.17)
grade top, clock balance at SS           7.9 ps       11.5 ps    5.5 ps     at most 10 ps
grade top, clock balance at FF           6.2 ps       5.8 ps     6.0 ps     at most 10 ps
grade top, clock slew at TT              64.6 ps      75.5 ps    32.1 ps    at most 60 ps
=======================================  ===========  =========  =========  ====================

Every register path of the three 1.2 tops still ends at ``u_offset/scan_in[2]``
from ``scan_lockup_11``. The metal top loses 5.5 ps against the ECO top to
the metal offset partition's ``scan_in[2]`` pin capacitance (4.62 against
3.41 fF, run r22), as in release 1.2.

Other figures of the tops, r28 against r27: hold at FF +11.0, +11.1,
+11.1, +11.1 and +11.0 ps (base, spared, ECO, metal, grade); static drop
1.45%, 1.45%, 1.47%, 1.49% and 0.93%; power 330.7, 330.9, 330.9, 330.9 and
349.4 mW. The metal top's drop rose from 1.47% to 1.49%: the crossing
flop's net to ``spare_in[0]``, routed anew, couples 4.2 fF onto the output
net of the hub buffer ``clkbuf_2_2_0_clk_hub2825`` at the worst node (18.3
to 19.9 fF), which draws 0.8 uW more. Keeping every changed net's old
wiring instead left the drop at 1.49%, three slew violations and +82.1 ps,
so that route was not kept. The grade's shift-mode hold at SS is +8.8 ps
(r27: +20.3 ps, r26: +5.6 ps): its new route got three ``BUFx2`` of hold
repair on ``scan_in[0]``.

Own checks
----------

Run on the main build after the sign-off runs, each target alone.

* ``make own-register-setup``: PASS on r28's runs (+89.0, +88.6, +87.7 and
  +82.2 ps). On r27's runs it passed the base top and failed the spared,
  ECO and metal tops. ``own-register-setup-fault`` runs it on the worst
  ends of r27's ECO top (``tests/register_setup``) and sees it fail.
* Clock balance, level means at SS and FF: base 6.3 and 4.4 ps, spared 6.3
  and 6.1 ps, ECO 6.9 and 6.1 ps, metal 7.7 and 6.1 ps, grade 5.5 and 6.0
  ps. The grade's mean insertion at the top's registers is 657.0 ps at SS
  and 413.6 ps at FF, 12.1 and 9.8 ps earlier than 1.2's (25 allowed), and
  the insertion check's fault twin fails.
* Spare census of the 1.2 revisions and of the grade, grids, drop sums
  (2.16%, 2.18%, 2.20% and the grade's 1.69%, against 3%), the grade's top
  grid (1.36% and 1.39%), flat timing in both modes, scan traces and shifts
  and their fault twins, the metal wiring check (13,428 held nets of the
  top identical, 360 of them clock nets; 39 changed) and its fault twin,
  SLVT share, utilization and port flops with their fault twins: all pass.
* Third-ECO bench on the routed netlists: 7 of 7 runs pass on the metal
  revision's and on the grade's; its fault twin fails 6 of 7 on the ECO
  revision's.
* The base top's own checks (``own-checks OWN_STAGE=final``): 104 items
  pass, among them the scan traces and shifts, the four-state check, flat
  timing, SLVT share, drop and the floorplan targets.

Not run again
-------------

* The checks of the RTL alone (``own-apb-reset``, ``own-latency`` and their
  fault copies, ``own-eco3-bench`` on RTL): no RTL, patch or bench changed
  after r27.
* The partitions' sign-off runs: their layouts and every other input equal
  r27's.
* ``make signoff SIGNOFF_RELEASE=1`` from a clean checkout; r28 ran its
  targets on the main build.
