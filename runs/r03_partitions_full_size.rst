r03: both partitions placed at full size, LANES = 4
===================================================

``dcn_tile`` and ``dcn_offset`` were placed from their synthesized LANES = 4
netlists through floorplan, scan flop replacement, timing-driven global
placement, chain stitching, repair and legalization. Timing is at SS with
ideal clocks, 30 ps setup uncertainty, 5% on-chip variation and 15.5% late
derate on the memories, from the committed constraints.

The first floorplan of the tile stopped at the macro plan::

  [ERROR MPL-0034] Cannot place u_weights.g_macro\[3\].u_ram.u_macro at (162.108, 34.56) (178.828, 76.56),
  outside of the core (1.08, 1.08) (178.74, 76.68).

The plan shared the whole leftover width between the four pin channels, and
each of the eight macro origins then rounded up to the next site, 0.5 um in
all. It now keeps eight sites back before sharing the width, and stops if the
row is still wider than the core. The pin channels are 17.6 um wide.

========================  ===================  ===================
figure                    dcn_tile             dcn_offset
========================  ===================  ===================
die / core (um)           179.8 x 77.8 /       78.0 x 77.8 /
                          177.7 x 75.6         75.8 x 75.6
macros placed             8                    3
cells, taps included      17,989               9,273
utilization (target)      48.1% (46%)          53.2% (50%)
worst setup slack         +28.8 ps             +56.5 ps
total negative slack      0                    0
worst hold slack (ideal)  -6.7 ps              -6.7 ps
global route overflow     0                    0
tightest routing spot     120% at (85.5,       84% at (41.0, 1.1)
                          51.3), 1.4% of die
                          above 100%
scan flops / chains       2,251 / 4            1,752 / 4
========================  ===================  ===================

The tile's worst path was the partial-sum port path, ``u_mac.beat_data`` to
``ps_data[15]`` against its 682 ps output budget (+28.8 ps), then the
interpolator's E8 to E9 (``mask_e8`` to the masked ``sample``, +34.1 ps) and
E6 to E7 (``corners`` to ``product_e7``, +35.6 ps). The offset partition's
was the reduction, ``ps_data_q`` to ``sum[22]`` (19 stages, +56.5 ps). Both
floorplans passed all eight items of the floorplan check. The tightest
routing spot of the tile lies just below the middle bank pairs, where the
corner crossbar gathers the four bank outputs.

After the ``scan_en`` split of r05 the partitions end at +27.8 ps (tile,
``mask_e8`` to ``sample[23]``, 19 stages) and +45.0 ps (offset, the
requantization product ``r3_mid`` to ``r4_product``). These are the views
that the top reads.

Hold slack is with ideal clocks and no hold repair, which comes after the
clock tree. Not run: clock tree, routing, DRC, IR drop.
