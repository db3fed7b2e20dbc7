Clock distribution of release 1.2
=================================

The tables ``func_slow.txt`` and ``func_fast.txt`` were written by
``make own-clock-flat-metal`` (``scripts/clock_flat.tcl``) on the metal
revision's routed netlists and sign-off parasitics at a41ac14, whose layouts
are byte-equal to run r23's. The grade's own check ``own-insertion-1g2``
reads its 1.2 figures from here, so that it runs without 1.2's build.
