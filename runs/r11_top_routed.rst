r11: the top from placement to GDS
==================================

``dcn_top`` went from placement through the clock tree, global and
detailed route, fill and the GDS merge, on the partitions' routed views of
r10 (LEF, Liberty at SS, TT and FF, and GDS). The top's netlist was
synthesized again first, since the RTL had changed after r09 (``res_last``
is now reset). Sessions from the tree on load SS and FF together, and every
stage ran with four threads.

Clock tree
----------

The tree follows the floorplan plan. A spine of BUFx12f repeaters runs from
the ``clk`` port on the west edge up to the north band and east along it,
90 um apart, to a hub at the middle of the strip. The hub drives the
register tree and one branch for each partition: a root at the hub,
repeaters along the band and a driver above the partition's clock pin.
Lockup latches and clock gates are sinks of the register tree. The
partitions' pins are taken off the clock net before the tree builder runs,
so that it builds a register tree only, from the hub (the clock is defined
at the hub's output for that step alone).

Each partition is then balanced with delay cells (BUFx2, LVT) ahead of its
driver. Its latency is its pin arrival plus its own insertion delay, midway
between ``min_clock_tree_path`` and ``max_clock_tree_path`` of its view
(tile 140.6 ps at SS and 84.4 ps at FF, offset 113.7 and 69.8 ps). A branch
takes cells while they shrink its worst gap to the registers' mean arrival
over SS and FF, because delay cells and long wires scale apart between the
corners. In shift the tester drives ``clk`` and ``pclk`` in phase, and the
chains and the command crossing pass between the two trees, so the ``pclk``
tree is held back the same way, by 28 cells at its port.

Latency at the end of the tree stage (placement estimate) and on the final
extracted layout (r11f), in ps. Latency is the pin arrival plus the view's
insertion delay, and skew is taken against the mean of the top's registers:

==============  =============  =============  =============
sink            tree, SS       routed, SS     routed, FF
==============  =============  =============  =============
registers       618.7          543.8          340.6
u_tile0         618.6 (-0.1)   544.3 (+0.4)   346.5 (+5.8)
u_tile1         618.2 (-0.5)   561.8 (+17.9)  347.5 (+6.9)
u_offset        615.6 (-3.1)   564.0 (+20.2)  345.5 (+4.9)
u_tile2         622.1 (+3.4)   560.7 (+16.9)  347.8 (+7.2)
u_tile3         623.3 (+4.6)   539.3 (-4.5)   343.8 (+3.2)
pclk registers  640.7          629.8          358.7
==============  =============  =============  =============

The partitions lie within 25 ps of one another at SS and 4 ps at FF.
Extraction shortened the wire-heavy parts (the register tree and the far
branches) more than the delay cells, so the near branches and ``pclk`` came
out late. The hub sees the clock 238 ps after the port (estimate).

What did not work
-----------------

- The tree builder alone, from the west port with the partitions off the
  net, gave 660 to 738 ps of latency: the gated branches of the stream data
  registers span the whole strip, and the rest of the tree was held back to
  them.
- A tree built on the hub's net with ``-clk_nets`` left the gated branches
  unbalanced (793 to 1,537 ps).
- Balancing at SS alone left the offset 28 ps early at FF. Balancing by one
  delay cell per round oscillated between the register tree and the
  branches.
- Delay cells gathered at the hub were legalized into the mouth of the
  channel west of the offset partition, since the stream control region
  above the partition was full. Left as signal nets, the hand-built clock
  nets were buffered by the later repairs, and the offset's branch grew to
  3.5 ns at global route. They are now clock nets, under ``set_dont_touch``,
  placed in a row beside each driver, and those that stand in the region
  join its group.
- Hard blockages in the four channels pushed some 900 cells into the bands:
  global route then overflowed on 433 edges and setup fell to -725 ps. The
  blockages were taken out again.
- Hold in shift, repaired once more at global and detailed route (r11e),
  changed nothing at sign-off: the stage found "No hold violations", while
  sign-off kept the same 55 ends at SS. Reading the shift constraints on top
  of the flow's adds to the exceptions already read, so the flow's
  ``set_false_path -hold`` between ``clk`` and ``pclk`` still stood. Those
  exceptions must be taken back (``unset_path_exceptions``) before the shift
  constraints are read; this is not done yet.

Constraints
-----------

With a built tree the ports count from the core registers' mean arrival
(540 to 750 ps). The crossing bound of 909 ps from ``clk`` to ``pclk`` then
failed on ``scan_in`` and ``scan_en`` into the APB registers, which reach
them only through the scan mux and which shift times with its own 5 ns.
Outside shift these two ports now have a false path to ``pclk``.

Scan outputs
------------

The first full sign-off found eight fighting drivers on ``scan_out[7:0]``.
The placement's stitch had moved each port to its chain's end and left the
RTL's tie-low, with a buffer, on a net that still bore the port's name. A
netlist written from the layout joins the two by name. The tree stage now
removes those 11 cells and their nets (r11f), and structure passes.

Figures
-------

Flow figures of each stage are in the flow's own mode (``scan_en`` free),
where the worst path is ``scan_en`` to the stream data registers at 909 ps,
a path that sign-off's modes do not have (func holds ``scan_en`` low, shift
gives it 5 ns). The route gate was opened for it (``LAYOUT_ROUTE_WNS_FLOOR_PS``
of -400 ps on make's command line).

=====================  =========  =========  =========  =========
figure                 r11a       r11d       r11e       r11f
=====================  =========  =========  =========  =========
global route overflow  0          0          0          0
router markers         1,070      0          0          0
WNS SS, flow (ps)      -298.6     -266.4     -264.7     -116.1
TNS SS, flow (ps)      -28,442    -14,925    -16,944    -247
hold FF, flow (ps)     11.5       11.9       10.4       12.4
cells, taps included   not run    24,572     24,798     23,017
=====================  =========  =========  =========  =========

Sign-off
--------

The full run on r11f::

  signoff run signoff/dcn_top.toml --out build/so_full_dcn_top -j 4

Its verdict and each check's line are in the sign-off excerpt beside this
record. What fails stands in the pending list with its figure and cause:

- hold in shift at SS, TT and FF (-125.4, -75.9 and -44.1 ps), between the
  ``clk`` and ``pclk`` trees, which shift times in phase;
- one SI pin over the 320 ps slew limit at SS, and ``wgt_valid`` with a
  rebuilt gate on its port net;
- ``equiv`` and ``rtl`` on the 20 partition ``scan_in`` pins, which the top's
  chains feed where the RTL ties them, and one undecided status register.

Setup is met in func and shift at SS, TT and FF. ``structure``,
``crossings`` and ``constrained`` pass with the entries added in this run.
The full run failed ``lvs`` on the tile: the tile's GDS was written anew
(at 07:00) eight seconds after the top's GDS had been merged from the old
one. The top's GDS was merged again, and ``lvs`` passes on it
(``--only lvs``, 7 of 7); the full run's ``drc`` read the first merge.
The first full run (r11e, stopped before ``drc`` to sign off r11f instead)
read a drop of 43.8% on VDD and 42.8% on VSS at the centre of
``u_tile1``, fed at the 12 points 81 um apart on single M7 straps. The top
has no layer above M7, so the current reaches the other straps only
through M6 in the bands and the partitions' pins.

Not run: a drop with sources on every M7 strap under the chip's M8 straps,
and flat timing across the partitions.

