=============
Design review
=============

The plan was reviewed before design work against the requirements alone, and
a second reading of the plan later added cases C1 to C6. Each row gives the
failing case, its severity, the fix that the design carries and the test or
run that covers it. Test names are the testbench runs (``+test=NAME``) and the
layout runs recorded under ``runs/``.

Review of the plan
==================

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Four 17-bit corner products, the mask product and rounding in one cycle
       need about 1.0 ns at SS against about 835 ps.
     - high
     - The interpolated sample is registered at E8 and the masked sample at
       E9, which uses the reserve cycle, so the broadcast closes in one cycle.
     - The tile's routed sign-off at SS (run r13, slack passes), the latency
       assertions in ``dcn_offset``, ``dcn_top`` and ``dcn_tile``, and
       ``FIGURE sample_latency`` in every bench run.
   * - R2
     - Tags from a fixed-latency copy of the command put every result on the
       wrong channel once a repeater was added on the top-level wires.
     - medium
     - Tags pass through a FIFO in the offset partition, written when a
       group's broadcast leaves and read when its partial sums arrive. The top
       carries one repeater stage on the partial-sum wires in every run.
     - Every bench run (the repeater stage is in the design), the alignment
       assertion in ``dcn_offset``.
   * - R3
     - At three lanes a lane needs up to 279 weight words, more than one
       256-word macro.
     - medium
     - Output channel ``oc`` of a pass sits in macro ``oc mod 4``, so the lanes
       of a group always read different macros and no macro holds more than
       216 words.
     - ``+test=workload`` at the chosen lane count (results exact). A run at
       three lanes is not part of the bench, because the bench may not
       override parameters.
   * - R4
     - A start toggle replayed after a reset of one domain alone.
     - high
     - Commands cross as a level request and acknowledge. The core takes a
       rising synchronized request only while idle and out of reset.
     - ``+test=resets``, ``+test=crossing`` and ``+test=minreset``.
   * - R5
     - Refused writes judged from a status two ``pclk`` edges late.
     - high
     - A command write waits for the core's acknowledge or for core-in-reset.
       Geometry writes count a pending command as busy.
     - ``+test=apb`` and ``+test=status``.
   * - R6
     - A word offered at the reset edge, or right after release, was taken
       and lost.
     - high
     - Ready and valid are closed from a registered, synchronized reset one
       cycle before the logic behind them resets, and reopen only after the
       last partition's reset stage.
     - ``+test=resets``.
   * - R7
     - Tiles done and busy crossed separately and could disagree.
     - medium
     - Status crosses as one snapshot by request and acknowledge.
     - ``+test=status``.
   * - R8
     - The saturation-flag ECO needed new synchronizers.
     - medium
     - A spare status bit, a spare command bit and ``spare_out[0]`` of the
       offset partition are kept from freeze.
     - The ECO offset partition's sign-off (frozen and crossings pass, run
       r16e) and ``+test=saturation``.

Second reading
==============

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - A command written while a job runs is never acknowledged, so APB hangs.
     - high
     - Every request edge outside reset is acknowledged, with an accepted or
       refused bit beside the acknowledge. A start while busy completes with
       PSLVERR.
     - ``+test=apb``.
   * - C2
     - An asynchronously asserted reset changes port outputs inside a
       neighbour's setup window, and ``presetn`` can load a request with reset
       geometry.
     - high
     - Both resets are synchronized on assertion and release. Ports close from
       registered signals a cycle before the logic resets.
     - ``+test=resets`` (core reset) and ``+test=crossing`` (``presetn``).
   * - C3
     - A window beyond the job's last tile is accepted and its fate is
       undefined.
     - medium
     - Exactly the tile count of windows is accepted per job.
     - ``+test=stream``.
   * - C4
     - A start during a parameter load runs with mixed weights.
     - high
     - A parameters-complete flag in status; a start while it is clear is
       refused.
     - ``+test=apb``.
   * - C5
     - A stale or reset status snapshot lets a refused write through.
     - medium
     - A fresh snapshot for each status read and geometry write.
     - ``+test=status``.
   * - C6
     - Padding channels hold power-up weights and can set the saturation
       flag of the second ECO.
     - medium
     - The ECO qualifies the saturation pulse by channel number (below 27 in
       pass 1, below 64 in pass 2).
     - ``+test=padding`` from random memory contents, in the ECO offset
       partition's sign-off bench (run r16e).

Review of the ECO plan
======================

The ECO plan (specification, section ECOs, and the interface's saturation
flag) was reviewed against the requirements alone, by working its cases
through it. Cases that held are not listed.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - The requantizer's registers are clock-gated, so R4 keeps the last beat
       of a job. A pulse taken from the saturation net alone would repeat
       every cycle after a saturating last beat and undo a clear.
     - high
     - The pulse is qualified by R4's valid, which the reset clears, and both
       new flops of the offset partition reset to 0.
     - Equivalence of the ECO netlist with the ECO RTL, whose pulse takes
       R4's valid. No bench case ends a job on a saturating beat, so
       ``+test=saturation`` does not reach this case.
   * - E2
     - "The nearest leaf buffer" can be a gated leaf (status snapshot,
       requantizer) or a ``pclk`` leaf, which would lose or hold pulses.
     - medium
     - New flops join an ungated ``clk`` leaf, as their RTL flops are clocked.
     - Equivalence (clock source and edge) and the frozen clock tree in the
       ECO sign-off.
   * - E3
     - A flop stitched between two ``pclk`` flops changes clock tree twice
       without a lockup latch.
     - low
     - New flops are stitched only between flops of their own tree, and the
       chain records and the scan shift are renewed on the ECO databases.
     - Own scan shift of the ECO databases.
   * - E4
     - Base synthesis may have removed the flops that the ECO taps (a command
       bit without reader, a status bit with a constant input), so the top
       could need more flops than planned.
     - medium
     - The stage finds the tapped base flops by query and adds what is
       missing; the count is recorded per ECO.
     - The ECO stage's cell report and the ``cells_added`` goal.
   * - E5
     - Two ECOs on one partition could give two databases, neither matching
       the RTL with both patches.
     - medium
     - The offset partition's ECO revision is the base database with ECO 1
       and then ECO 2; the top takes ECO 2 with the offset's ECO views.
     - The ECO make rules and sign-off configurations.
   * - E6
     - The new path from ``spare_out[0]`` to the flag crosses the strip with
       no repair step in the plan.
     - medium
     - Repair of the touched nets only, counted against the 150-cell limit.
     - The ECO top's sign-off slack.
   * - E7
     - A clear between a tile's saturation and its last word contradicts "a
       read after the last word shows every saturation".
     - low
     - The interface adds "unless a clear or a core reset was decided after
       it".
     - ``+test=saturation``.
   * - E8
     - A pulse that meets a snapshot load had no stated outcome.
     - low
     - The interface states that it shows in the next read.
     - ``+test=saturation`` (the step sweep of a clear against a pulse).
   * - E9
     - With the first ECO, pass 1 at a frame edge is zero-padded, which the
       plan did not say.
     - low
     - The specification's frame clamp states it for both revisions.
     - ``+test=edges`` against the ``*_res_eco1.hex`` results.

Review of the release 1.2 plan
==============================

The plan of release 1.2 (spare cells added by an ECO at every level, and the
third ECO made in metal alone) was reviewed against the requirements, the
specification and interface as built and the first ECO's patch, by working
its cases through it. Cases that held are not listed. The third ECO's
testbench, the spare census and the sign-off runs named below belong to
release 1.2, and each row stays open until its run is recorded under
``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - M1
     - ``replicate_edge`` = 1 written as the base's corner weights needs the
       weight 256 on corners 1 to 3 (bits 17, 26 and 35), which the first ECO
       ties low and whose drivers it removed. Samples at the top and left
       frame edges would come out zero.
     - high
     - An out-of-frame corner keeps its ordinary axis weight. Both corners of
       that axis then read the same clamped pixel, so the sample is the
       base's, and corners 1 to 3 weigh at most 240. The RTL patch is written
       in this form, which the metal change builds.
     - The third ECO's testbench (``tb/dcn_eco3_tb.sv``) with
       ``replicate_edge`` = 1 on the existing cases against ``*_res.hex``;
       equivalence in the sign-off of ``dcn_offset_metal`` and
       ``dcn_top_metal``; the model's
       ``test_replicate_edge_gives_both_result_sets``.
   * - M2
     - A spare flop on a gated leaf (APB geometry registers, status snapshot,
       requantizer) loads only while its gate is open, so a ``COMMAND[2]``
       write is lost or the first pass-1 samples use the last job's setting.
       A metal change cannot move a clock pin.
     - high
     - Spare flops sit on free-running leaves of ``clk`` or ``pclk`` only, the
       ``pclk`` spares in the west region, and a group (buffer, flop, gates)
       beside every partition's spare pins. The status bit is a plain flop
       with a load mux, not a snapshot flop.
     - The spare census (``scripts/spare_census.py``, distance to the nearest
       free-running spare flop); the change of setting between two jobs in
       ``tb/dcn_eco3_tb.sv``.
   * - M3
     - With the top's spares only at the west end and in the channels, about
       190 um apart or twice the flow's repeater span at SS, the new nets of
       about 400 um fail slew.
     - high
     - Spare ``BUFx4`` along the north and the south band at no more than
       100 um pitch.
     - The electrical and timing checks in the sign-off of
       ``dcn_top_metal``.
   * - M4
     - Rerouting the touched nets lets the router move neighbours and clock
       trunks. Held layers then fail ``frozen.layers``, and a moved clock
       spine passes ``clock_tree``, which compares cells, places and sinks
       only, while the branch balance and thin hold margins move.
     - high
     - The changed nets are routed with every other net held. An own check
       compares the wiring of every unchanged net, clock nets included,
       between the start and final DEF, and is seen failing once on an
       altered net.
     - ``own-wiring-metal`` in ``make signoff``; ``own-clock-flat`` on the
       metal revision.
   * - M5
     - Rebuilding the base with a changed flow for the spares contradicts the
       freeze, under which a change is a scripted ECO on the frozen database
       with the clock tree and grid held. The offset partition's planned 150
       gates and 8 flops were also over the limit of 150 cells.
     - high
     - The spares are an ECO stage on the routed release 1.1 databases,
       within 150 cells added and 300 moved per level, and new flops join
       existing leaves and chains. The offset partition gets at least 100 gates and 8
       flops, each tile 80 and 8, and the top 100 and 8.
     - Each level's ``[frozen]`` table and ECO goals (``cells_added``,
       ``cells_moved``) in the sign-off of the spare stage.
   * - M6
     - Finding of the ECO revision: its detailed route moved 182 unchanged
       nets of the top (180 with other wiring, 2 clock nets rewritten as
       taper), the lockup latch's Q net to ``u_offset/scan_in[2]`` and a hub
       leaf of the register tree among them. The top's register setup at SS
       is +80.4 ps against 1.1's +87.2 ps, 6.8 ps lower. The route of the
       touched nets left every other net free for the router to move.
     - medium
     - Fixed at the top in run r28. The spare, PREADY and ECO stages route
       their touched nets with every other net held as special wiring, add
       the nets whose pins their repair changes, and stop if a held net
       does not get back exactly its wiring. Nets with wiring on M1 to M3
       over a new cell and the tree's nets with a non-default rule are not
       held. The partitions keep their signed-off routes.
     - Run r24 (counts from the spared and ECO DEFs); the setup trace of run
       r21; run r28 (``make own-register-setup``).
   * - M7
     - Finding of the metal revision: the change redraws every lower mask,
       V1 to M6 in the offset partition and V1 to M7 at the top, with via
       pads alone on M1. A route held to M2-M4 ripped up changed nets' old
       wiring above M4, so the route took every layer. Above M4 it cut
       branches that no longer connect, routed six kept top nets anew and
       put new connections of up to 144 um on M5 to M7.
     - medium
     - Listed, not fixed, in release 1.3. A change held to M1 to M4 needs
       M1 (via pads), V1, M2, V2, M3, V3 and M4, and V4 and M5 where it
       uses a partition's spare port without a via stack down to M4. The
       route keeps each changed net's wiring above M4 as fixed wiring, cuts
       on M4 or below, hands kept pin stacks to the new net and routes new
       wire on M2-M4. Spares far from their new driver may then need a
       repeater or the upper masks.
     - Run r24 (per-layer counts from the ECO and metal DEFs); run r22.

Rows M6 and M7 are findings of release 1.2's layout runs rather than cases
of the plan. Row M6 is fixed at the top in run r28. Row M7 is listed and
not fixed in release 1.3, whose grade is a new base with no functional ECO
or metal change.

A third finding of release 1.2 is fixed in release 1.3. ``make signoff`` ran
its ten sign-off configurations one after another, about five hours, so the
release command itself was not run for 1.2. Each configuration is now a make
target of its own, the tops after the partitions whose reports they read,
with at most four runs of three threads at once, and ``make signoff-1g2``
signs off the grade alone (row M8).

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - M8
     - ``make signoff`` runs the ten configurations of release 1.2 one after
       another in about five hours, so run r23 ran them by hand.
     - low
     - Fixed in release 1.3: every configuration is a target, independent
       runs go side by side under ``make -j`` at three threads each, at most
       four at once, and each run writes its log, verdict and times.
     - The run record of release 1.3, which times ``make signoff-1g2``.

Review of the 1.2 GHz grade
===========================

The grade's plan (specification, section Speed grade 1.2 GHz) was reviewed
against the requirements, the plan and release 1.2's measured figures, by
working the grade's cases through its budgets. The figures in the last
column are those of the grade's sign-off runs, recorded in the release 1.3
run record.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - At 833 ps the 360 ps stream input delay stays, so release 1.2's
       ``feat_valid`` to ``feat_ready`` path (379 ps at SS, +12 ps at
       909 ps) comes out about 64 ps short. Fewer hold buffers give back at
       most the hold margin, and SLVT makes hold worse.
     - high
     - The grade's patch puts every ``feat_*`` and ``wgt_*`` input into a
       port flop with nothing in front, makes ``feat_ready`` and
       ``wgt_ready`` registers fed from registered state, and gives the
       result port a skid entry. ``res_ready`` decides at the same edge
       whether a word moves, so it passes at most three gates to the
       output and skid registers and reaches nothing else.
     - Sign-off setup of the top's stream inputs at SS; the locked bench's
       stream, back-pressure and mid-stream reset runs in the sign-off of
       ``dcn_top_1g2``; ``own-port-flops-1g2`` and its fault twin.
   * - G2
     - The 25/50/25 split hands out the whole 833 ps, and the first text of
       the grade kept every register, which ruled out a stage on the
       top-level partial-sum wires.
     - high
     - The split is set per interface from 1.2's flat paths
       (``scripts/crossing_split.tcl``): the broadcast, whose top-level
       wires took 416 ps at SS, gets 23/55/22, and every other port
       25/50/25. The partial-sum wires already carry one register stage at
       the top, and their flat paths kept about 300 ps at 833 ps, so no
       further stage was added.
     - ``own-timing-flat-1g2`` in both modes at SS and FF; the alignment
       assertion in ``dcn_offset`` and every bench run, with the stage in the
       design.
   * - G3
     - The stream budgets count from the mean clock arrival at our registers.
       A new tree with an earlier mean passes every check of the grade, while
       in the chip every stream path moves.
     - medium
     - The grade's mean insertion at the top's registers is measured at SS
       and FF beside 1.2's, and a change beyond 25 ps fails.
     - ``own-insertion-1g2`` in ``make signoff-1g2`` and its fault twin
       (four delay cells ahead of the clock root).
   * - G4
     - A new base with the second and third ECOs folded in would use
       ``spare_out[0]`` and ``spare_in[0]`` of the offset partition and keep
       two free spare ports, where every partition keeps four.
     - medium
     - ``saturation_pulse`` and ``replicate_edge`` are ports of their own,
       the offset partition's four spare ports are free again, and the
       partitions' pins are placed anew, while the top's die, ports, pins and
       pin order stay.
     - The grade's port list in the interface document; ``frozen`` in the
       sign-off of ``dcn_top_1g2`` against the 1.2 base top's DEF.

Faults found after release 1.3
==============================

Three faults were found by working cases against the requirements and the
interface document after release 1.3. Each is fixed in every revision, and
each fix has a test that fails without it.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - A ``STATUS`` read or a ``COMMAND`` write waits for the core while
       ``presetn`` falls and the master holds the access. The answer
       arrives at edge 3, PREADY rises and the transfer completes at edge 4,
       while the APB logic is reset. The power-up reset can raise PREADY at
       its edge 3 in the same way.
     - high
     - A waiting transfer answers only while the early copy of the
       synchronized APB reset is high, so the held transfer is served once
       after the release (``eco/pready_reset.patch``, an ECO on the routed
       base top that every later revision carries, and the grade's RTL).
     - ``tb/dcn_apb_reset_tb.sv``, an extra bench of every top;
       ``own-apb-reset`` on every revision's RTL and its fault twin, which
       fails on every revision without the patch.
   * - F2
     - A tile with one more register stage on its broadcast inputs has ten
       cycles from E0 to E9, passes every assertion and prints
       ``FIGURE sample_latency 9``, since the figure was a sum of constants
       and no check covered the broadcast pins to E4. A job whose second
       window comes late printed the figure twice.
     - medium
     - Each tile checks its broadcast pins to E4 for every sample. The top
       level times every group at the partitions' pins and prints the
       measured figure once per job (``eco/sample_latency.patch``).
     - ``own-latency``, ``own-latency-stage-fault`` and
       ``own-latency-once``.
   * - F3
     - The ECO and metal configurations of the offset partition allowed a
       constant on the whole ``spare_out`` bus, although ``spare_out[0]``
       carries the saturation pulse since the second ECO. A saturation cone
       reduced to a constant would have passed.
     - low
     - Both allow a constant on ``spare_out[1]`` alone.
     - Sign-off ``structure`` of ``dcn_offset_eco`` and ``dcn_offset_metal``.
