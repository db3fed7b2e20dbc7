r23: release 1.2, every revision from a clean checkout with the release bars
=============================================================================

Run r23 signed off the seven configurations of release 1.2 (the spared
base, the ECO revision and the metal revision) with ``--release`` in a
clean clone, with ``build/`` a link to an empty folder under /var/cache. The
layouts were built with ``make -j3 signoff-eco-layout`` (``LAYOUT_THREADS``
4) at commit 4d92f05. After the metal top's change, the clone was moved to
commit 2e95d9a and ``make metal-all metal-handoff`` rebuilt the metal
revision, and then to eaad6d0, which adds only the records. Every GDS,
DEF and view of the clone equals the main build's byte for byte (md5
compared for the ten GDS files, the views and the metal top's DEF), and
the main build's ``--record`` runs of the same layouts made
``runs/signoff.csv``.

The sign-off command ran at commit eaad6d0 on each configuration, as
``make signoff`` runs it but in two waves rather than one after another:
the four partitions side by side (``signoff run signoff/CONFIG.toml -j 3
--release``), then the three tops side by side (``-j 4``). The partitions
started at 04:33 and ended at 05:18 (UTC), the tops started at 05:18 and ended at 06:40.

The clone had no lock folder beside it during the partitions' wave, so
their ``lock`` check read "not applicable". The lock folder was then
linked beside the clone, and ``signoff run signoff/CONFIG.toml --only lock
--out DIR`` passed on each partition (2 of 2 items; the sign-off command
refuses ``--only`` with ``--release``). The tops ran with it in place.

Results
-------

=======================  =================================================================
configuration            verdict, with the release bars
=======================  =================================================================
``dcn_tile_spare``       SIGNOFF PASS, 29 passed (lock passed in its own run)
``dcn_offset_spare``     SIGNOFF PASS, 29 passed (lock passed in its own run)
``dcn_offset_eco``       SIGNOFF PASS, 29 passed (lock passed in its own run)
``dcn_offset_metal``     SIGNOFF PASS, 29 passed (lock passed in its own run)
``dcn_top_spare``        SIGNOFF PASS, 31 passed (lock, levels and record among them)
``dcn_top_eco``          SIGNOFF PASS, 31 passed (frozen: 42 cells added, 0 moved)
``dcn_top_metal``        SIGNOFF PASS, 31 passed (frozen with base layers: 0 added, 0 moved)
=======================  =================================================================

Each check's verdict line is in the excerpts ``runs/signoff_CONFIG.txt``.
Every ``record`` check passed against ``runs/signoff.csv``, and the timing
and IR tables of the seven runs (``runs/r23_tables.rst``, written by
``make signoff-tables``) equal those of the main build's ``--record`` runs
line for line. Release 1.2 is therefore signed off at commit eaad6d0, with
two targets of the job missed (below).

Targets missed
--------------

The top's register setup at SS must lie no more than 5 ps below 1.1's. The
spared top meets it (+88.6 ps against +89.0 ps), the ECO top misses it by
1.8 ps (+80.4 ps against +87.2 ps) and the metal top by 6.2 ps (+76.0 ps),
all at the offset partition's ``scan_in[2]``. Their causes are traced in
``runs/r21_spare_cells.rst`` and ``runs/r22_metal_eco.rst``. Every other
target is met, power within 0.1% of 1.1's at every level.

Own checks
----------

In the clone, at commit eaad6d0, while the sign-off runs went on:

===============================  ==========================================================================
check                            result
===============================  ==========================================================================
``own-spare-census``             pass: largest distance to a spare gate 92.0 um, to a free-running spare
                                 flop 179.6 um; 9 ``BUFx4`` on each band, largest pitch 96.0 um
``own-grid-spare``, ``-eco``,    pass: supply wires, vias and pins of every level as at its start
``-metal``
``own-wiring-metal``             pass: 10,100 held nets of the offset partition (60 clock nets) and
                                 13,395 of the top (360 clock nets) identical; 22 and 38 changed
``own-wiring-metal-fault``       pass: both altered copies fail
``own-eco3-bench``, ``-fault``   pass: 7 of 7 runs on the metal RTL; 6 of 7 fail on the ECO RTL
``own-eco3-bench-gate``,         pass: 7 of 7 runs on the metal revision's routed netlists; 6 of 7 fail
``-gate-fault``                  on the ECO revision's (981 s and 675 s)
===============================  ==========================================================================

The checks that read the sign-off runs' netlists, SPEF and reports ran in
the main build, whose ``--record`` runs judged the same layouts, at commit
a41ac14 (the scan checks were added after eaad6d0):

===============================  ==========================================================================
check                            result
===============================  ==========================================================================
``own-scan-spare``, ``-eco``,    pass: every chain of every level traced as recorded and shifted; each
``-metal`` and ``-fault``        fault copy fails one chain
``own-ir-spare``                 pass: top 1.452% + offset 0.711% = 2.163% against 3.0%
``own-ir-eco``                   pass: top 1.465% + offset 0.711% = 2.176%
``own-ir-metal``                 pass: top 1.474% + offset 0.711% = 2.186%
``own-timing-flat-spare``        pass in func and shift at SS and FF; hold +9.7 ps at FF, +21.4 ps at SS
``own-timing-flat-eco``          pass, the same hold figures
``own-timing-flat-metal``        pass, the same hold figures
``own-clock-flat-spare``         pass: level means 6.2 ps apart at SS, 4.6 ps at FF, func and shift
``own-clock-flat-eco``           pass: 7.4 ps at SS, 5.0 ps at FF
``own-clock-flat-metal``         pass: 7.9 ps at SS, 5.2 ps at FF
===============================  ==========================================================================

Not run
-------

* The five configurations of 1.1 (``dcn_tile``, ``dcn_offset``,
  ``dcn_top``, ``dcn_offset_eco``, ``dcn_top_eco`` of the base) were not
  run again; their release run is r20, and their frozen RTL, scripts and
  layouts are unchanged. ``make signoff`` would run them too, and its own
  checks of the base (``make own-checks OWN_STAGE=final``) read their runs,
  so those were not run either.
* ``make signoff SIGNOFF_RELEASE=1`` itself was not run: it runs the ten
  configurations one after another, about five hours.
