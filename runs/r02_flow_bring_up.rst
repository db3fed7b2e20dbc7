r02: offset partition and top on throw-away netlists
====================================================

Before the offset partition and the top were synthesized, the flow ran on
throw-away netlists that carry the real port lists, the real memory wrappers
and the partitions as blocks, to bring up the macro plan, pins, grid and
strip. Their timing and area are not the design's and are kept only to show
what the flow did.

* Offset partition: 74.2 x 77.8 um die at the 50% target; the 64x256 buffer
  in the north half with its pins facing west, the two 64x28 tables as a
  facing pair 12 um above the south edge, 380 pins by interface.
* Top: 810.5 x 94.0 um (1:8.6 with these sizes), channels 10.31 to 10.37 um,
  tiles 2 and 3 mirrored, 879 pins, M7 straps over the strip joined to the
  partitions' M6 pins.

The top's worst path, -104.8 ps, ran from the offset partition's view
(``bcw_word``, 711 ps clock to output in the written timing view against
252 ps inside the placed partition) to ``u_tile0``. That gap between the
view and the partition's own timing is unexplained and has to be checked
again on the real partition's views.

Both passed the floorplan check (8 of 8 and 10 of 10 items).
