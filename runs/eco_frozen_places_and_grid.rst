Frozen places and supply grid of the ECO levels
===============================================

The ECO configurations held the ports, pins, pin order, outline and clock
tree against the base DEFs, and their comments left the memories, the
partitions' places and the power grid to checks that did not exist. We ran
the following on the r18 layouts of both ECO levels.

Placement
---------

``placement`` was added to the ``keep`` list of both ``[frozen]`` tables and
``signoff run signoff/LEVEL.toml --only frozen`` was run on each level. The
first runs failed on removed cells only:

.. code-block:: text

   dcn_offset_eco  FAIL frozen  6 of 7 items passed
     fail placement: 8 changes: _10125_ (removed), _12998_ (removed), _13047_ (removed),
     _13088_ (removed), _13782_ (removed) and 3 more
   dcn_top_eco     FAIL frozen  6 of 7 items passed
     fail placement: 2 changes: _09253_ (removed), u_status_sync.snapshot[3]$_DFF_P__4866 (removed)

The ECO stage removes logic cells in one place, its sweep of dead gates from
the nets that the rewired registers and outputs let go. The stage's
``eco_cells.rpt`` gives the same counts (8 and 2 removed, 0 moved, 0
resized). In the base DEFs each removed cell drove only inputs that the ECO
rewired:

* offset partition: ``_12998_``, ``_13047_`` and ``_13088_`` drove the D
  inputs of the corner weights' bits 17, 26 and 35, ``_13782_``,
  ``_14101_`` and ``_14301_`` those of the sigmoid registers ``e[2][0]``,
  ``y[1][0]`` and ``y[2][0]``, and ``_10125_`` and ``_14100_`` fed
  ``_14301_`` and ``_14101_``.
* top: the AO32 ``_09253_`` drove ``u_weight_ingress.section[0]``, and the
  tie cell drove ``u_status_sync.snapshot[3]``.

The ten names went under ``except`` with that reason. The memories and the
top's five partitions are start cells, so ``placement`` holds their places
too. The stage's timing repair locks only base cells whose size it left
unchanged, so a base cell that the repair resizes can move in legalization.
No base cell was resized in either level, so this did not arise.

==================  ======================  ==========================
level               first run               after the except entries
==================  ======================  ==========================
``dcn_offset_eco``  FAIL, 6 of 7 items      PASS, 7 of 7 items
``dcn_top_eco``     FAIL, 6 of 7 items      PASS, 7 of 7 items
==================  ======================  ==========================

Supply grid
-----------

``layers`` compares every wire, via and fill shape on a layer. The supply
straps lie on M5 and M6 in the offset partition and on M5 to M7 at the top,
and every one of those layers also carries signal wires, which the ECO adds
to (M5 signal path statements: 5,967 to 6,256 in the offset partition,
34,352 to 34,964 at the top). ``layers`` can't be used on any of them.

``scripts/grid_frozen.py`` compares instead the VDD and VSS special wires
and vias, the definitions of the vias that they use and the supply pins of
each ECO DEF with its base DEF. It fails on a missing file, section or net
and on a statement that it can't read. ``make own-grid-eco`` passed on both
levels:

.. code-block:: text

   PASS grid VDD of ECO dcn_offset: 1922 wire segments and 6230 vias as in the start
   PASS grid VSS of ECO dcn_offset: 1939 wire segments and 6343 vias as in the start
   PASS grid VDD of ECO dcn_top: 7380 wire segments and 22191 vias as in the start
   PASS grid VSS of ECO dcn_top: 7387 wire segments and 22199 vias as in the start

``make own-grid-eco-fault`` runs it on altered copies of the ECO offset
partition's DEF, and each one failed:

.. code-block:: text

   $ python3 scripts/grid_frozen.py build/dcn_offset/6_final.def \
       build/own_checks/grid_fault/moved.def --name "moved copy"
   FAIL grid VDD of moved copy: 1 wires or vias of the start missing: ROUTED M5 wire 120
     STRIPE from (59349, 11184) to (59349, 16656), 1 not in the start: ROUTED M5 wire 120
     STRIPE from (59403, 11184) to (59403, 16656)
   (exit 1)
   FAIL grid VDD of dropped copy: 1 wires or vias of the start missing: ROUTED via
     via5_6_120_288_1_2_58_322 N STRIPE at (60699, 12777), 0 not in the start
   FAIL supply grid of no_section copy: unreadable: .../no_section.def: no SPECIALNETS section
   FAIL supply grid of unread copy: unreadable: .../unread.def: net VDD: point ( 59349.5 11184 )
   FAIL supply grid of missing copy: unreadable: no .../missing.def
   PASS grid fault: all 5 altered inputs failed

The top's check sees each partition as one cell, so the partitions' own grids
rest on the offset partition's check and on ``dcn_tile`` being the same in
both revisions. The full sign-off runs were not repeated with the new tables.
