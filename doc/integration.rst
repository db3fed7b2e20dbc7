=================
Integration notes
=================

The engine is one hard block, ``dcn_top``, for the strip between the shared
SRAM slices and the vector unit. Its ports, stream formats, registers and
reset behaviour are in the interface document. These notes give what chip
integration needs beyond that: the views, the edges, the clocks and resets,
the power feed and what is not yet signed off.

Views
=====

``make signoff`` builds every view from a clean checkout and runs the sign-off
command on each level. The build folder is ``build/``; nothing built is
committed.

==============================  =====================================================
view                            file
==============================  =====================================================
netlist (synthesized)           ``build/LEVEL/1_synth.v``
routed database, DEF, netlist   ``build/LEVEL/6_final.odb``, ``6_final.def``, ``6_final.v``
GDS (the top's holds the        ``build/LEVEL/6_final.gds``
partitions')
parasitics                      ``build/LEVEL/6_final.spef``
abstract                        ``build/LEVEL/LEVEL.lef``
timing views                    ``build/LEVEL/LEVEL_slow.lib``, ``_typical.lib``, ``_fast.lib``
constraints                     ``sdc/LEVEL.sdc`` (both modes, chosen by ``SIGNOFF_MODE``)
==============================  =====================================================

``make handoff-LEVEL`` builds the views of one level. Each timing view is
written in a session of its own, from the constraints without port drivers.
The memories have typical views only, so every figure that passes through a
memory is an estimate.

Edges and layers
================

* Stream inputs (``feat_*``, ``wgt_*``) enter on the north edge. Each tile's
  64 bits of the feature and weight words stand above that tile, and the
  handshakes above the offset partition.
* Stream outputs (``res_*``) leave on the south edge under the offset
  partition, towards the vector unit.
* ``clk``, ``pclk``, ``rst_n``, ``presetn``, the APB port and the scan port
  are on the west edge.
* Partitions route on M1 to M6 and the top level on M1 to M7. Only M7 runs
  over the partitions, north to south.

Clocks and resets
=================

* ``clk`` is 1.1 GHz (909 ps) and ``pclk`` 100 MHz, asynchronous to each
  other. Scan shift runs every clock at 10 ns with ``scan_en`` high.
* Stream ports are timed at 360 ps outside the block on ``clk`` in each
  direction, and the APB port at 5 ns on ``pclk``. The constraints count
  these budgets from the mean clock arrival at the port registers.
* Both resets are active low and may be asserted and released at any time.
  Both clocks must run during a reset. Each reset must be held for at least
  four ``pclk`` periods (40 ns).
* After a core reset the producers restart at a window boundary (features,
  and only after a new start) and at a parameter-set boundary (parameters),
  and software loads a parameter set before the next start.

The clock distribution was measured flat on the routed levels of run r15
(``make own-clock-flat``, functional mode). The chip's ``clk`` tree sees
about 610 ps of insertion delay behind the port at SS and 384 ps at FF, and
``pclk`` about 674 ps and 389 ps.

============================  ===============  ===============
clk, mean insertion delay     SS (ps)          FF (ps)
============================  ===============  ===============
top level's registers         601.8            376.1
``u_tile0``, ``u_tile3``      601.5, 600.1     387.7, 387.3
``u_tile1``, ``u_tile2``      616.7, 617.1     384.8, 386.3
``u_offset``                  620.7            381.3
spread of the means           20.6             11.6
skew over the strip           56.4             35.8
============================  ===============  ===============

The spread of the means misses the specification's 10 ps at both corners.
The branches were balanced on the placement's wire estimates. The near tiles
and the offset partition carry 9 and 13 delay cells on their branches, the
far tiles 4 behind three repeaters, and cells and long wires scale apart
between the corners and between estimated and routed wires. Flat timing
of the same layout still meets hold in func, by +30.5 ps at SS and +11.4 ps
at FF. In shift the timing analysis sees no rising edge behind the clock
gates, so that mode was measured only at the 2,541 ungated sinks, whose
means lie within 2 ps of those above (spread 22.6 ps at SS, 11.4 ps at FF).

Power
=====

The top level's M7 straps run north-south over the whole strip at a 5.4 um
pitch, 0.544 um wide, and join the partitions' M6 pins by V6 arrays of six
cuts. The chip's M8 supply straps run east-west and must cross every M7
strap with a VDD and a VSS row at most 20 um apart. The top's share of the
static drop is 2.0% of each rail, with 1.0% inside each partition.

The pitch follows from the measured power. The five partitions draw 326 mW
of the top's 332 mW, about 4 W/mm2 over the strip, and each M7 strap carries
about 3 mA. Fed from one M8 row, a strap's far end drops by half its current
times its resistance (63 ohms over 85 um), so the 85 um pitch of the first
plan reads 13.5% with the partitions' current spread evenly over their pins.
At 20 um the same analysis reads 0.43% on VDD and 0.45% on VSS
(``make own-ir-top``, run r15), and 1.16% on the worse rail with the offset
partition's own 0.71%.

The sign-off command's own drop analysis takes each partition's current in
at the middle of each of its pin straps, which reads about 4% at 20 um at the
middle of a tile. That item stays open in ``signoff/pending`` with the own
analysis standing in. The own analysis draws the top's own cells at the
nearest via of the top's M6 lines and leaves their rails and M2 to M5 out.
The top's cells draw 6 mW.

Scan
====

Eight chains run from ``scan_in[7:0]`` to ``scan_out[7:0]`` on the west edge,
in shift mode at 10 ns. Each partition has four chains of its own that the
top joins. Reset synchronizers and first synchronizer stages are not on
chains.

ECO readiness
=============

Each partition keeps ``spare_in[1:0]`` and ``spare_out[1:0]`` from freeze.
The status word's bit 4 and the command word's bit 1 are kept for the
saturation flag of the second ECO.
