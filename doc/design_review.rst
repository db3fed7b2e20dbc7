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
     - The ECO's frozen-database comparison and its bench runs (not built
       yet).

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
     - Not built yet (second ECO); the rule stands in the specification.
