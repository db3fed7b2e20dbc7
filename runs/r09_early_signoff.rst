r09 early sign-off on the placed levels
=======================================

The sign-off command's early mode ran on each level's placed DEF, the
databases of r09::

  signoff run signoff/LEVEL.toml --early build/LEVEL/3_place.def --out build/so_early_LEVEL

It checks the constraints (sdc, constrained, exceptions) in every mode and
corner with ideal clocks and no parasitics, and the tap rule.

============  ===============  ========================================
level         verdict          items
============  ===============  ========================================
dcn_tile      SIGNOFF PARTIAL  lock, placement, exceptions, constrained
                               (19), sdc (20) pass; 10,304 timed ends
dcn_offset    SIGNOFF PARTIAL  the same five pass; 8,064 timed ends
dcn_top       SIGNOFF PARTIAL  the same five pass; 12,096 timed ends
============  ===============  ========================================

The first run of the top failed ``sdc``::

  fail input_delay/func: scan_in[5], scan_in[6], scan_in[7]: no [[timing.port]] gives input_ns
  fail output_delay/func: scan_out[0], scan_out[1], scan_out[2] and 5 more: no [[timing.port]] gives output_ns
  fail driver/func: scan_in[0], scan_in[1], scan_in[2] and 5 more: driven by BUFx2_ASAP7_75t_R, and no [[timing.port]] gives its driver
  fail load/func: scan_out[0], scan_out[1], scan_out[2] and 5 more: no [[timing.port]] gives load_ff (the SDC has 10)

With the chains stitched the scan ports now reach flops, so the early run
judges them, and only shift had a budget for them. The top's configuration
now gives them in func what the constraints already hold (360 ps, BUFx2,
10 fF). It also notes that the partitions had no Liberty, so their paths
were not judged: their ``[[macro]]`` entries now name the placed views (slow,
typical and fast; sign-off wants all three), and the run then judges them.

Not judged here: slack, legal placement, clock latencies and everything
after placement. The top's ``rst_n`` and ``presetn`` are timed by their
``set_max_delay`` alone, as the run notes.
