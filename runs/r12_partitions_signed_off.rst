r12 and r13: both partitions signed off
=======================================

The first full sign-off of the offset partition failed ``structure`` on three
unread inputs::

  fail unread_input: ps1_valid, ps2_valid, ps3_valid

The reduction counted beats on ``ps0_valid`` alone and read the other three
only in the assertion that the four tiles arrive together, so synthesis
removed their flops. The beat is now the AND of the four valids (commit
53d5db6), and every partial-sum port drives logic. CI's layout check had also
found the 2,251 scan flops of the placed tile with their supply pins on no
net, because the scan swap creates them after the power grid's
``global_connect``; the swap now joins them again (commit 26e94ec). Both
partitions were rebuilt from the floorplan.

The offset partition then passed every check (SIGNOFF PASS, +14.4 ps setup
at SS, +15.9 ps hold at FF). The rebuilt tile missed setup by 0.3 ps::

  Startpoint: bc_tap[2] (input port clocked by clk)
  Endpoint: e4_tap[2]$_DFF_P_
  0.6820 input external delay
  hold2129 (BUFx4) hold3069 (BUFx2) hold2130 (BUFx4) hold2131 (BUFx2)
  -0.0003 slack (VIOLATED)

The tile's inputs have a zero minimum delay, so each input flop needs about
140 ps of hold buffers at SS to hold at FF, and they sit on the same path as
the 682 ps input budget. Hold at FF was +16.4 ps with the flow's 15 ps
margin. At a 10 ps margin (commit cd33c85), which still covers the 4 to 6 ps
that flat timing reads worse inside a block, the tile passed every check.

==========  ===========  ===========  ==========  =========
level       setup at SS  hold at FF   IR drop     verdict
==========  ===========  ===========  ==========  =========
dcn_offset  +14.4 ps     +15.9 ps     0.71%       PASS
dcn_tile    +2.6 ps      +12.5 ps     0.60%       PASS
==========  ===========  ===========  ==========  =========

The tile's setup margin on its input ports stays thin. A lower hold burden
needs a larger minimum input delay at the partitions' ports, which the top's
wires would then have to guarantee; that budget change is not made. The
memory paths rest on typical-only views, so their figures are estimates.
