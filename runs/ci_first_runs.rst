CI from a clean checkout
========================

``.ci/run`` ran three times on fresh clones of main, as CI does: as root,
with ``env -i PATH=$PATH CI=true`` (no HOME), no standard input, and ``build/``
a plain folder. The last run, at 06e9fc6, took 412 s. The top's partial
sign-off run (testbench, coverage and mutants) sets that time alone. The
flow's nine steps run beside it and take 172 s together.

========================================  ======  ======
step                                      time    result
========================================  ======  ======
generated files                           2 s     pass
sign-off of dcn_tile                      12 s    fail
sign-off of dcn_offset                    9 s     fail
sign-off of dcn_top                       408 s   fail
flow of dcn_tile to placement             17 s    pass
layout checks of dcn_tile                 2 s     fail
constraint matches of dcn_tile            0 s     pass
floorplan and scan targets of dcn_tile    1 s     pass
equivalence of placed dcn_tile            6 s     pass
early sign-off of dcn_tile                51 s    pass
early sign-off of dcn_offset              55 s    pass
early sign-off of dcn_top                 38 s    pass
========================================  ======  ======

The early run of the offset partition includes its synthesis, placement and
views, and the top's early run reads both partitions' LEFs and timing views.

Failures
--------

* Layout checks: 4,502 supply pins of the placed tile are on no net::

    FAIL supply pins: 36082 pins, 4502 on no net {e4_bank_addr\[0\]$_DFF_P_/VDD} ...

  These are the VDD and VSS pins of the 2,251 scan flops. The scan swap makes
  each flop anew after the grid's ``global_connect``, so the new flops never
  get their supply pins. ``check_power_grid`` passes, because it judges the
  grid's shapes only. A ``global_connect`` after the swap connected every pin
  on a scratch copy of the placed database, and all items then passed.

* Sign-off of each partition: the testbench doesn't build. The partition's
  design description lists only its own memories' models, while the
  top-level testbench instantiates all four::

    error run: the bench does not build: %Error-MODMISSING: rtl/dcn_rq_ram.sv:11:3: Cannot find file containing module: 'fakeram7_64x28'

  The mutant runs also fail to build, because the top's assertions name
  signals inside the partitions (``u_tile0.e9_valid``,
  ``u_offset.u_address``) that a mutated partition netlist lacks.

* Sign-off of the top: ``design`` fails because the top's design
  description lists no partitions among its macros::

    fail macros: 2 macros of the RTL are missing from "macros": dcn_tile, dcn_offset

  Its testbench (12 of 12), coverage and mutants pass.

Checks seen failing
-------------------

Each layout check was run once on a bad input in a scratch copy, none of
which is kept. The macro and supply cases start from a copy of the placed
tile with its supply pins connected.

================================  ===================================================  ===============================
check                             bad input                                            result
================================  ===================================================  ===============================
constrained endpoints             the tile's SDC without its output delays             27 unconstrained, every mode
constraint matches                the tile's SDC with a false path from a missing      SDC-002 in synthesis,
                                  port                                                 STA-0366 and STA-0471 in layout
macros inside the core            a memory moved to the core's east edge               1 of 8 outside
macros apart                      a memory moved onto its neighbour                    1 overlapping pair
macro orientation                 a memory turned to R90                               1 of 8 turned
macro grid                        a memory moved by 1 nm; a 7 nm manufacturing grid    1 off the sites; 8 off the grid
supply pins                       a tap's VDD pin disconnected                         1 on no net
supply nets                       an isolated M3 shape added to VDD                    check_power_grid fails
generated files                   one changed line in a committed case                 the case differs
sign-off verdict                  a log cut before its verdict, a stray line           both fail
================================  ===================================================  ===============================

The kit's manufacturing grid is 1 nm, one database unit, so no placed
origin can be off it. That part of the grid check was seen to fail only with
a coarser grid set in the scratch session, and the site grid is the one that
a misplaced macro meets in practice.

Not covered
-----------

* CI places and checks only the tile. The offset partition is placed for its
  views and its early run, without the layout checks.
* The top's early run now uses its placed DEF. On its synthesized netlist
  the bound from ``scan_in`` and ``scan_en`` to the ``pclk`` registers
  matched no path, because the chains are stitched only in layout. Placing
  the top in CI first needs the partitions' routed views, which its stage
  prerequisites now name as the partitions' rules do.
* Synthesis reads the constraints in the flow's setting only, so its log
  shows unmatched constraints of that setting. The layout sessions read all
  three modes.

Clean run after the fixes
-------------------------

A clone of commit a3508db, with the locked folder beside it, ran ``.ci/run``
in 410 s::

  PASS early sign-off of dcn_top: 108 s
  PASS sign-off of dcn_top: 410 s
  12 passed, 0 failed

The scan flops' supply pins are joined at the swap (commit 26e94ec), the
partitions' benches build with the other partition's memory models (commit
9599dce), and the top's design description lists the partitions among its
macros.
