r20 findings: the top's drop, its stream-input setup and the tile's memory hold
===============================================================================

Release 1.1 (run r20, commit 73fc3c5) signed off with three figures worse
than release 1.0 (run r18, commit 1724601) or under the flow's aim. We traced
each of them on the two release builds, which were only read. No layout was
run. Timing was read again in OpenSTA 3.1.0 (``sta``) with
``scripts/end_path.tcl`` on sign-off's own netlist (``layout/final.v``),
extraction (``parasitics/CORNER.spef``) and effective constraints
(``timing/MODE/CORNER/effective.sdc``). It reproduces sign-off's figure on
every end named below. ``end_path.tcl`` now takes ``CHECK=max`` for setup
paths and fails on any other value (seen: ``CHECK=both``, exit 1). The ECO
estimates below are netlist edits in a session on the same inputs
(``disconnect_pin``, ``connect_pin``, ``make_instance``,
``delete_instance``), typed in for this record and not kept as scripts. The
place-and-route tool's timer was run once on the r20 tile, in the same way as
in ``runs/r19_hold_trace.rst``.

==============================================  ===================  ===================  ===============================================
figure                                          r18 (release 1.0)    r20 (release 1.1)    report (of each run's ``build/signoff/LEVEL``)
==============================================  ===================  ===================  ===============================================
top static drop, VDD                            0.90% (6.27 mV)      1.45% (10.15 mV)     ``dcn_top/ir/VDD.log``
top static drop, VSS                            0.66% (4.63 mV)      1.13% (7.94 mV)      ``dcn_top/ir/VSS.log``
top stream inputs, worst setup at SS            +29.0 ps             +12.8 ps             ``dcn_top/timing/func/SS/sta.tsv``
``feat_valid`` to ``feat_ready``, setup at SS   +32.0 ps             +12.8 ps             same, and ``end_path.tcl``
``feat_valid`` to ``feat_ready``, hold at FF    +53.3 ps             +27.8 ps             ``dcn_top/timing/func/FF/sta.tsv``
tile, six weight-memory write-data ends, FF     +16.1 to +37.8 ps    +9.6 to +9.9 ps      ``dcn_tile/timing/func/FF/sta.tsv``
==============================================  ===================  ===================  ===============================================

The top's static drop
---------------------

The supply structure and the partitions' load did not change between the two
releases:

* the top's special nets in ``dcn_top/6_final.def`` are the same in both
  builds, all 59,161 lines;
* ``signoff/dcn_top.feed.toml`` equals both builds' ``dcn_top/feed.toml``
  (40 um M8 pitch);
* ``dcn_offset/dcn_offset.lef`` is the same file in both builds, with 224 M6
  pin pieces on each supply net;
* the offset partition draws 19.67 mW in r18 and 19.64 mW in r20
  (``dcn_offset/report.json``, ``power_mw``), and its own drop is 0.711% in
  both;
* the V6 vias on its pins carry 28.95 mA (r18) and 28.65 mA (r20) of VDD
  (``dcn_top/ir/VDD.current.csv``). The north pin row carries 7.71 and
  7.65 mA, and the piece at its north-west corner (x = 404.2 um) 0.347 and
  0.344 mA.

The rise is in the top's own rails, in the 10 um channel between ``u_tile1``
and ``u_offset`` (x = 391.3 to 401.3 um) along the offset partition's west
edge. The worst VDD node moved from (392.5, 87.21) at 6.27 mV in r18 to
(399.6, 87.21) at 10.15 mV in r20. The worst VSS node moved from
(398.1, 86.94) at 4.63 mV to (399.6, 86.94) at 7.94 mV
(``ir/VDD.voltage.csv``, ``ir/VSS.voltage.csv``). r20 has a second spot in
the same channel, 7.6 um above the south edge: 6.90 mV at (392.7, 16.47) um.
In r18 the same rail read 1.01 mV.

The channel's rails are 8.2 um long (x = 392.094 to 400.302 um). Each one
is fed by a single M2-M5 via stack, at the channel's one M5 strap
(x = 395.772 um for VDD, 395.568 um for VSS). The north band's M5 straps
over the partitions start at y = 87.727 um, so only the band's rails from
y = 87.75 um up run the length of the strip with a stack every 5.4 um. The
rows below that, at the partition's north edge, exist only in the channels
and the west region. The next strap on either side of the channel lies in a
partition's halo. A cell on a channel rail therefore draws through one
stack, and a cell at the rail's far end also through up to 4 um of M1 and M2
rail. The hub's buffers sit on exactly these rows (y = 86.4 to 87.5 um).

In r20 the register tree puts more and larger buffers on these rails. Figures
are from ``dcn_top/power/instances.tsv`` (``total_w``) and the final DEF:

=============================================  ========================  =======================
top cells                                      r18                       r20
=============================================  ========================  =======================
on the VDD rail y = 87.21 um in the channel    93.9 uW, 33 cells         147.8 uW, 31 cells
of which register-tree buffers                 92.6 uW                   147.4 uW
on the VSS rail y = 86.94 um in the channel    45.4 uW                   82.3 uW
register-tree buffers anywhere in the channel  16 (6 BUFx12f), 162 uW    20 (13 BUFx12f), 246 uW
whole register tree                            101 (25 BUFx12f), 828 uW  99 (41 BUFx12f), 943 uW
north band, x = 300 to 560 um                  1.30 mW                   1.16 mW
=============================================  ========================  =======================

Summed over the north band, the top's cells draw less in r20. This is why the
band as a whole looks no busier. The rail at the hub carries 57% more. The
current map shows the same step (``ir/VDD.current.csv``):

================================================  ========  ========
current                                           r18       r20
================================================  ========  ========
VDD M2-M5 stack at (395.772, 87.21)               0.134 mA  0.211 mA
VDD M5-M6 via at (395.772, 88.29)                 0.162 mA  0.204 mA
VDD V6 vias over the channel mouth, y = 88.38 um  0.290 mA  0.320 mA
VSS M2-M5 stack at (395.568, 86.94)               0.065 mA  0.118 mA
================================================  ========  ========

Of the 10.15 mV, about 6.3 mV is already at the stack (the buffer 0.1 um from
it reads 6.35 mV), and 3.8 mV lies along the rail to its east end. In r18 the
two parts were 4.2 and 2.1 mV. They grew 1.5 and 1.8 times, and the stack's
current grew 1.57 times. The tree builder ran with the same settings in both
releases. Its report (``dcn_top/4_cts.log``) gives 207 buffers and 35.9 ps
of skew in r18, and 200 buffers and 20.3 ps in r20. We did not trace why it
chose BUFx12f at more leaves.

The drop is within the top's 2.0% share, and the sum with the offset
partition (1.45% + 0.71% = 2.16%) is within 3%. An ECO stage cannot lower it,
because the supply grid and the clock tree are frozen in every ECO revision.
We list it for the next base with two candidate fixes: feed each channel rail
from both ends (an M5 strap or M2-M5 connection at each channel edge in
``flow/pdn.tcl``), or keep the register tree's buffers off the short channel
rails. The effect of either was not computed. Spare cells with tied inputs
draw leakage only, so they do not change this figure.

The top's stream-input setup
----------------------------

The worst stream input at SS changed end. In r18 it was
``u_weight_ingress.ww_data[245]`` from ``wgt_data[245]`` at +29.0 ps, through
ten hold buffers. In r20 that end reads +178.6 ps, with five hold buffers
left. In r20 the worst is ``u_feature_ingress.feat_ready`` from
``feat_valid`` at +12.8 ps. In r18 that path read +32.0 ps and was the sixth
worst. ``end_path.tcl`` with ``CHECK=max`` gives both figures. The setup
change on that path breaks down as follows:

==============================================  ========  ========  ==========
part of the path (SS, ps)                       r18       r20       slack
==============================================  ========  ========  ==========
reference register's clock (launch, late)       645.5     715.9     -70.4
capture clock at ``feat_ready``                 549.4     619.9     +70.5
port to D pin                                   357.4     378.9     -21.5
setup time (SDFHx1 in r18, SDFHx2 in r20)       33.6      31.3      +2.3
slack                                           +32.0     +12.8     -19.2
==============================================  ========  ========  ==========

The two clocks cancel. The reference register
(``u_result_packer.g_entry[*].data``) and ``feat_ready`` both hang on the
register tree. The routed-stage balance added four SLVT delay cells to that
tree (``clk_registers_delay8228`` to ``8231``, 62.5 ps), so both arrivals
moved together. No partition branch is on the path. The change is in the
data path:

===========================================  ======================  ======================  =======
arc (SS, ps)                                 r18                     r20                     change
===========================================  ======================  ======================  =======
input port, drive and wire                   17.6                    13.7                    -3.9
port buffer                                  BUFx6f_SL 20.3          BUFx3_SL 26.5           +6.2
hold buffer after the port buffer            hold15305 BUFx2_R 28.4  hold8335 BUFx2_R 43.5   +15.1
``_06979_``                                  AND2x4_SL 20.5          AND2x2_SL 26.9          +6.4
hold pair before ``_09200_``                 SL, L 40.5              R, R 58.1               +17.6
``_09200_`` to ``_09420_`` (7 gates)         226.2                   183.8                   -42.4
hold buffer at the D pin                     none                    hold3271 BUFx2_L 21.6   +21.6
wires                                        3.5                     4.6                     +1.1
===========================================  ======================  ======================  =======

The hold buffers on the path went from three (68.9 ps) to four (123.2 ps),
which is +54.3 ps. Setup repair made the gates 36.0 ps faster (mostly SLVT
swaps). The port buffer and input drive add 2.3 ps and the wires 1.1 ps. The
arcs are printed to 0.1 ps, so the rows sum to 357.0 and 378.7 ps. The hold
buffers are the cause.

Both new buffers come from 1.1's routed-stage hold handling
(``flow/detail_route.tcl``):

* ``hold8335`` is not in ``dcn_top/5_route_first.def`` and is in
  ``6_final.def``. After the hold recovery took back 595 buffers, the hold
  repairs on the extracted routes inserted 181 (``dcn_top/5_route.log``). In
  func they found 122 ends under the margin, the worst at -28.2 ps. One of
  the new buffers went on the port buffer's output net. That net feeds both
  ``_06979_`` (the ``feat_ready`` cone) and ``_08777_`` (the ``windows_left``
  ends, +22.5 ps of hold through it at FF).
* ``hold3271`` and ``hold3272`` stood at the D pin in ``5_route_first.def``.
  The recovery took back ``hold3272`` and kept ``hold3271``. Yet r20's hold
  on that end is +27.8 ps at FF, while ``hold3271`` adds 10.8 ps of it.

The ECO stage can take ``hold3271`` out and join the D pin to the net that
feeds it (one cell removed, listed with its reason in the frozen table). On
r20's sign-off netlist and SPEF in OpenSTA, without new extraction, that
reads +34.8 ps of setup at SS and +16.8 ps of hold at FF on ``feat_ready``.
The top's worst stream input would then be the data gate's enable
(``u_feature_ingress.u_data_gate.u_icg/ENA`` from ``feat_valid``, +28.7 ps,
unchanged). Taking ``hold8335`` off ``_06979_`` instead was tried the same way
and fails the aim: ``word[1]`` falls to +4.3 ps of hold at FF.

Hold at the tile's weight-memory write data
-------------------------------------------

Six ends of r20's tile hold less than the flow's 10 ps aim at FF. Their
figures are the same in func and shift (``dcn_tile/timing/*/FF/sta.tsv``):

======================================  ============  =============  ===========  ================
end (``u_weights.g_macro[N]...``)       r18 hold FF   r20 hold FF    flow (r20)   r20 setup at SS
======================================  ============  =============  ===========  ================
``[3]`` ``wd_in[50]``                   +28.3         +9.6           +10.2        +633.2
``[3]`` ``wd_in[63]``                   +16.1         +9.7           +10.3        +631.7
``[0]`` ``wd_in[1]``                    +30.0         +9.8           +10.5        +631.3
``[0]`` ``wd_in[26]``                   +30.5         +9.9           +10.5        +630.3
``[0]`` ``wd_in[7]``                    +37.8         +9.9           +10.6        +630.6
``[3]`` ``wd_in[57]``                   +23.0         +9.9           +10.5        +631.9
======================================  ============  =============  ===========  ================

The flow column is the flow's final report (``dcn_tile/6_final_paths.rpt``).
For ``wd_in[50]`` and ``wd_in[1]`` the tool's timer session repeated it:
+10.21 and +10.53 ps. Each path runs from a ``weight_data`` flop through one
inverter to the memory, with no hold buffer. In r18 the two paths that we read
carried two (``wd_in[50]``) and one (``wd_in[1]``). The memory's hold check is
a flat 50 ps from its typical-only view, read at every corner, and it is the
same in both timers. Only FF binds (TT +34.6 ps or more, SS +80.0 ps or
more).

Repair did not stop early. The margin covers memory pins as well as
registers, and the flow read these ends at 10.2 to 10.6 ps. With
``-hold_missed_only`` it had nothing to repair. Sign-off reads them 0.6 to
0.7 ps lower, and the whole difference lies in one arc. The two memories'
clock buffers (``clkbuf_memory1028`` for ``g_macro[0]``,
``clkbuf_memory1031`` for ``g_macro[3]``, BUFx8_ASAP7_75t_L on about 25 fF)
drive the capture clock later in OpenSTA:

=======================================  ====================  ==================
``clkbuf_memory1028``, A rise, FF, late  place-and-route tool  OpenSTA (sign-off)
=======================================  ====================  ==================
load, pi model (report_dcalc)            25.19 fF              25.19 fF
effective capacitance (report_dcalc)     22.13 fF              25.19 fF
cell delay on the hold path, derated     26.32 ps              27.0 ps
arrival at the memory's clk pin          107.33 ps             108.0 ps
=======================================  ====================  ==================

Launch, data path, CRPR (-10.0 ps) and hold time agree within 0.1 ps. The
register ends agree within 0.2 ps (``hold_agreement.py``, 20 worst ends). The
1 ps over the margin that would have covered it was tried in 2d4c07f and
taken back in 87f6579, because it cost the tile 6.3 ps of setup at SS.

An ECO stage can add one BUFx2_ASAP7_75t_R in front of each of the six
``wd_in`` pins, placed at the memory. That is 6 cells, within the tile's limit
of 150 together with its spares. In OpenSTA on r20's sign-off netlist and
SPEF, with the new cells neither placed nor extracted, this reads +12.2 to
+22.8 ps of hold at FF and +581 to +629 ps of setup at SS on those ends. The
``g_macro[3]`` ends gain least (+2.5 to +2.9 ps), since their inverter loses
its memory-pin load. The ECO stage's own hold repair at 10 ps will not find
these ends, because its timer reads them above 10 ps. They have to be named.
A repair at 11 ps would touch the 41 ends under 11 ps at FF, among them the
tile's input ports, where the hold buffers cost setup.

What was not checked
--------------------

* No IR analysis was run. The split of the drop comes from sign-off's maps.
  We did not compute the 1.1 layout with 1.0's hub load, or a second strap in
  the channel.
* Why the tree builder sized more leaves BUFx12f in r20 with unchanged
  settings was not traced.
* The flow's hold slack through ``hold3271`` at the recovery step was not
  read. Why the recovery kept it is not known. The record gives only what the
  DEFs show.
* The proposed ECO changes were timed only as netlist edits in OpenSTA at SS
  (setup) and FF (hold) in func, without placement, routing or extraction.
  Shift, TT and the place-and-route tool's own reading of the new ends were
  not run. On the min path to ``feat_ready`` we checked ``_09417_`` and
  ``_09420_`` for inputs tied together, but not ``_09218_`` and ``_09419_``.
* Whether the place-and-route tool has a setting for its effective
  capacitance was not looked for. Memory clock nets other than these two were
  not compared.
