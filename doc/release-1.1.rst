=======================
Oribi-DCN release 1.1
=======================

What 1.1 is
===========

Release 1.1 is release 1.0 (commit 3679cae, ``doc/release.rst``) rebuilt
from the same frozen RTL and netlists with a changed layout flow, in the same
two revisions: the base revision and the ECO revision with both functional
ECOs laid on by the scripted ECO stage. Release 1.0 stays buildable from its
own commit.

The flow changes recover repair cells, make the flow read hold as sign-off
reads it, and balance the clock between the levels at both corners:

* the reference register of the port budgets is picked at each corner as
  sign-off picks it, and the routed wires are extracted as sign-off extracts
  them, so the hold margins are the specification's again (the top keeps
  1 ps more for the difference between the two timers);
* hold buffers that the extracted routes no longer need are taken back before
  the last route, and hold repair pads only ends under the margin;
* the router's own edge-rate target over the partitions is off, so design
  repair keeps to the limits of the constraints and the kit;
* in shift, the scan flops' D pins have no hold check from the registers
  (asserted by the scan shift simulation with random D pins), and the top's
  ``clk`` and ``pclk`` scan flops sit apart on the chains, with a lockup
  latch at each change of tree;
* each partition's insertion delay comes from its own routed layout, and the
  delay cells of the top's branches and register tree are planned again on
  the routed wires by count and threshold voltage.

The run record is ``runs/r19_repair_cells.rst``; the shift hold and chain
changes are recorded in ``runs/top_scan_shift_hold.rst``.

Sign-off
========

Run r19 built both revisions from commit 87f6579 (partitions) and e603912 (the ECO stage; the base layouts are the same at both) in a clean clone with an
empty build folder and ran the sign-off command on every configuration with
``--record``, which writes ``runs/signoff.csv``:

======================  ========  ===================================================
configuration           revision  result in r19
======================  ========  ===================================================
``dcn_tile``            both      SIGNOFF PASS, 28 checks
``dcn_offset``          base      SIGNOFF PASS, 28 checks
``dcn_top``             base      SIGNOFF PASS, 29 checks (run started after the partitions' runs)
``dcn_offset_eco``      ECO       SIGNOFF PASS, 29 checks
``dcn_top_eco``         ECO       27 checks passed; power, ir and levels ended in an error because the ECO offset partition's run was still going, and passed when run again alone (``--only``)
======================  ========  ===================================================

A top's ``power``, ``ir`` and ``levels`` checks read the partitions'
reports, so a top must start after its partitions' runs have ended. In the
first top runs of r19 they had not, and these three checks ended in an
error; the record says which run gave each figure.

The release bars (``--release``) were not applied in r19: the sign-off
command refuses ``--record`` and ``--release`` together. Run r20 applied
them: ``make -j3 signoff LAYOUT_THREADS=4 SIGNOFF_RELEASE=1`` on a clean
clone of commit 73fc3c5, which holds the r19 record, with an empty build
folder (``runs/r20_release.rst``):

======================  ========  ===================================================
configuration           revision  result in r20, with the release bars
======================  ========  ===================================================
``dcn_tile``            both      SIGNOFF PASS, 29 checks
``dcn_offset``          base      SIGNOFF PASS, 29 checks
``dcn_top``             base      SIGNOFF PASS, 30 checks
``dcn_offset_eco``      ECO       SIGNOFF PASS, 30 checks
``dcn_top_eco``         ECO       SIGNOFF PASS, 31 checks
own checks              both      14 of 14 targets of the base revision; the ECO
                                  revision's drop sum, flat timing and supply grid
======================  ========  ===================================================

The run ended with exit 0. Every sign-off figure of r20 equals r19's, so
the figures below are the release's. The ECO revision's clock balance,
a check added after 73fc3c5 (``make own-clock-flat-eco``), was run on the
r20 build: pass, level means 7.4 ps apart at SS and 5.0 ps at FF, in func and shift, against 10 ps (u_tile0 to the top at SS, u_tile1 to the top at FF).

Release 1.1 is signed off: one run of ``make signoff SIGNOFF_RELEASE=1``
gave SIGNOFF PASS at every level of both revisions, and the project's own
checks passed.

Figures of both revisions (runs r19 and r20, equal; release 1.0 in brackets,
run r18):

===================================  ==================================  ===============================
figure                               base                                ECO
===================================  ==================================  ===============================
setup at SS, top registers           +89.0 ps (+68.2)                    +87.2 ps
setup at SS, top stream inputs       +12.8 ps (+29.0)                    +13.2 ps
setup at SS, lockup latches          0.0 ps, they borrow (0.0)           0.0 ps
setup at SS, tile / offset           +26.9 / +23.9 ps (+21.9 / +21.7)    +26.9 / +20.8 ps (offset +17.3)
hold at FF, top registers            +11.0 ps (+15.6)                    +11.0 ps
hold at FF, top stream inputs        +11.4 ps (+4.9)                     +11.4 ps
hold at FF, tile / offset registers  +10.0 / +15.0 ps (+12.7 / +15.2)    +10.0 / +15.0 ps
hold at FF, tile memory inputs       +9.6 ps                             +9.6 ps
clock balance, level means apart     6.3 ps SS, 4.4 ps FF (24.4 / 14.6)  7.4 ps SS, 5.0 ps FF
static drop, top / worst partition   1.45% / 0.71% (0.90% / 0.71%)       1.46% / 0.71%
power at the workload, tile          76.5 mW (76.6)                      76.5 mW
power at the workload, offset        19.6 mW (19.7)                      19.7 mW
power at the workload, top           330.7 mW (332.3)                    330.8 mW
cells without taps, tile             16,888 (17,689)                     16,888
cells without taps, offset           8,979 (9,299)                       9,049
cells without taps, top              12,403 (20,584)                     12,443
cells added / moved by the ECOs      none                                offset 78 / 0, top 42 / 0
throughput                           13,288 cycles per tile at L = 4     13,288 cycles
offset read to sample                9 cycles                            9 cycles
===================================  ==================================  ===============================

The flow's hold at FF on the top's 20 worst hold ends agrees with sign-off's
within 0.1 ps on 19 of them (``scripts/hold_agreement.py``). On the
twentieth, ``u_feature_ingress.windows_left[1]``, the flow reads +11.8 ps and
sign-off +19.3 ps. The cause is traced in ``runs/r19_hold_trace.rst``: on
the path's last gate, whose inputs A2 and A3 share one net, the
place-and-route tool's timer times the two inputs as switching together
(7.6 ps faster), and sign-off's timer times them one by one. The flow keeps
the more pessimistic reading.

Open items
==========

* The one traced difference between the flow's hold and sign-off's (above).
* The top's static drop rose from 0.90% to 1.45% (within the top's 2%
  share; 2.16% with the offset partition's, against 3%). The rise lies over
  the offset partition's north and south edges, where the top's own cells
  draw no more than in 1.0; its cause was not traced further.
* The top's stream input setup at SS fell from +29.0 to +12.8 ps, on the
  path from ``feat_valid`` to ``u_feature_ingress.feat_ready``; the
  specification's target holds, but the margin is thinner than in 1.0.
* Six write-data inputs of the tile's weight memories hold +9.6 to +9.9 ps
  at FF, under the +10 ps aimed at; every register end holds +10.0 ps or
  more. The memories have typical views only.
* The routed-stage clock plan converges in up to four rounds, because its
  first predictions miss (r19: 28.3 ps apart at SS before, 3.7 ps after the
  fourth plan by the flow's model). A layout whose fourth plan still missed
  would keep that spread; ``make own-clock-flat`` judges it.
* Power was measured per level and for each kind of cell in both releases
  (``runs/r20_release.rst``: at the top, hold buffers 1.64 to 1.09 mW,
  design-repair repeaters 0.98 to 0.10 mW), not for each change alone.
* The requantization table read across the strip (``pw_data`` from
  ``ww_data``) keeps its repeaters; moving it needs an RTL change.
* As in 1.0: the ECO bench's forced-pulse case runs outside sign-off
  (``make own-eco-clear``), ECO 1 fits its cell limit only in the small form,
  and every timing figure through a memory is an estimate.
