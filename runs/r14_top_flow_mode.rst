r14: the top's shift hold and its stream inputs
===============================================

The first full sign-off of the routed top (r11f) failed hold in shift on 55
to 97 ends between the ``clk`` and ``pclk`` trees. Its shift-mode hold pass
had found nothing, because ``read_sdc`` adds to what is loaded and the
flow's ``set_false_path -hold`` between the two clocks was still in force.
The pass now takes those back first (commit 74b9d33).

The rebuilt top (r14a) passed hold in shift on those paths, but missed setup
in func::

  fail setup/func/SS: -0.032897 ns, wgt_data[120] to
    u_weight_ingress.ww_data[120]$_DFF_P_/D; 155 of 5768 endpoints miss
  0.3600 input external delay
  hold7556 ... hold19072: twelve hold buffers, 452 ps at SS

The hold buffers came from the tree stage, where the flow's own mode left
``scan_en`` free::

  Found 815 endpoints with hold violations.
  0 | ... | -131.690 | -55326.519 | u_weight_ingress.ww_data\[87\]$_DFF_P_/D
  Inserted 4125 hold buffers.

Sign-off's func mode holds ``scan_en`` low and finds no such hold miss, so
the flow now times the top as func does and leaves the shift paths to the
shift-mode pass (commit c8c0f08). The rebuilt top (r14b) meets setup in func
and shift at SS, TT and FF, and the slew and port-buffer misses of r11 are
gone with the extra buffers.

==========================  ==================  ==================
item                        r14a                r14b
==========================  ==================  ==================
setup func SS               -32.9 ps, 155 ends  met
hold shift SS               met                 -100.1 ps, 6 ends
hold shift FF               met                 -34.6 ps, 6 ends
electrical                  wgt_valid bare      pass
IR drop VDD                 16.6%               16.6%
==========================  ==================  ==================

The six shift hold misses run from ``scan_in`` ports to the first ``pclk``
flops of chains, which the shift-mode pass did not repair. The static drop
rests on a feed model of the chip's M8: one row at the 85 um pitch of the
integration notes, in its worst phase, on every M7 strap. A trial with rows
every 20 um still read 4.0%, and the worst point lies 6 um from a row at the
centre of a tile, so the drop gathers where the partitions' current enters
the top's grid. Both stay open in ``signoff/pending``.
