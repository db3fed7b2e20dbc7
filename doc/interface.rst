==========================
Oribi-DCN engine interface
==========================

The engine is seen through three 256-bit valid/ready streams on the core clock
``clk`` (features and parameters in, results out), a 32-bit APB3 slave on
``pclk`` and a scan port. Software writes the frame geometry and a tile count,
loads a parameter set, starts a job and polls the status word. The feature
producer then sends one 16x16 window per output tile, and the engine returns 64
output channels for each of the 64 pixels of every tile. The arithmetic of a
tile is given in the specification (sections Function and Numbers). This note
gives what is seen at the ports and registers, and the outcome wherever two
requests can meet.

Transfers on a stream follow the usual rule: a word moves at a rising edge of
``clk`` where valid and ready are both high. Valid, once raised, and the word
with it, should be held until the word moves; the engine drives its own
``res_*`` outputs that way. Every output of the engine comes from a flip-flop.

Ports
=====

=====================  =====  ====  =======  ==================================================
port                   width  dir   clock    meaning
=====================  =====  ====  =======  ==================================================
``clk``                1      in             core clock, 1.1 GHz
``rst_n``              1      in    async    core reset, active low, synchronized inside
``pclk``               1      in             APB clock, 100 MHz, asynchronous to ``clk``
``presetn``            1      in    async    APB reset, active low, synchronized inside
``apb_paddr``          12     in    pclk     byte address
``apb_psel``           1      in    pclk     select
``apb_penable``        1      in    pclk     access phase
``apb_pwrite``         1      in    pclk     write
``apb_pwdata``         32     in    pclk     write data
``apb_prdata``         32     out   pclk     read data, valid with ``apb_pready``
``apb_pready``         1      out   pclk     transfer complete
``apb_pslverr``        1      out   pclk     transfer refused, valid with ``apb_pready``
``feat_valid``         1      in    clk      feature word offered
``feat_ready``         1      out   clk      feature word taken at this edge if valid
``feat_data``          256    in    clk      one window pixel, 32 channels
``feat_last``          1      in    clk      last word of a window
``wgt_valid``          1      in    clk      parameter word offered
``wgt_ready``          1      out   clk      parameter word taken at this edge if valid
``wgt_data``           256    in    clk      one parameter word
``wgt_last``           1      in    clk      last word of a parameter set
``res_valid``          1      out   clk      result word offered
``res_ready``          1      in    clk      result word taken at this edge if valid
``res_data``           256    out   clk      32 output channels of one pixel
``res_last``           1      out   clk      last word of a tile
``scan_en``            1      in    either   scan shift enable; low in functional mode
``scan_in``            8      in    either   scan chain inputs
``scan_out``           8      out   either   scan chain outputs (tied low in the RTL)
=====================  =====  ====  =======  ==================================================

Both clocks must run during either reset, because both resets are
synchronous inside the engine. ``scan_en`` must be low outside scan shift. It
also opens every clock gate.

Streams
=======

Tile ``t`` of the four gather tiles takes bits ``64t+63:64t`` of every feature
and parameter word, which are input channels ``8t`` to ``8t+7``.

Feature windows
---------------

A window is 256 words in raster order: word ``16 wy + wx`` is window pixel
(``wy``, ``wx``), and channel ``c`` sits in bits ``8c+7:8c`` as INT8.
``feat_last`` is high on word 255 and low on the others. The window of output
tile (``ty``, ``tx``) starts at frame pixel (``8 ty - 4``, ``8 tx - 4``).
Pixels that lie outside the frame are don't-care. The base revision
replicates the frame's edge instead, and with the first ECO an out-of-frame
corner has weight zero (specification, sections Frame clamp and ECOs). With
the third ECO each job chooses one of the two (section Frame-edge
convention).

Windows are sent in the order of the job's tiles. A job of ``N`` tiles takes
exactly ``N`` windows. Tiles run in raster order (``tx`` inner) from tile (0, 0)
of the frame, and after the frame's last tile the next tile is tile (0, 0) of
the next frame, so a tile count larger than the frame's tile count covers
several frames.

The engine holds two windows. ``feat_ready`` is high when a job is running,
the job still has windows to take, and the window buffer being filled is free.
A buffer becomes free when the last result of the tile that used it has left
the offset partition, so the producer can send the next window while a tile is
computed.

Parameter set
-------------

A parameter set is 835 words. ``wgt_last`` is high on word 834 and low on the
others.

============  ===================================  ===============================================
words         content                              layout
============  ===================================  ===============================================
0 to 242      pass-1 weights, word ``9 oc + k``    input channel ``c`` of output channel ``oc``
              for ``oc`` 0 to 26 and tap ``k``     (0 to 26), tap ``k``, in bits ``8c+7:8c``
243 to 818    pass-2 weights, word                 as above, ``oc`` 0 to 63
              ``243 + 9 oc + k``
819 to 834    requantization entries, word         entry ``8 w + e`` in bits ``32e+27:32e`` for
              ``819 + w``                          ``e`` 0 to 7; bits ``32e+31:32e+28`` ignored
============  ===================================  ===============================================

Entries 0 to 63 are table 1 (pass 1, entry ``oc``; only 0 to 26 are used) and
entries 64 to 127 are table 2 (pass 2, entry ``64 + oc``). An entry holds the
multiplier in bits 21:0 and the shift in bits 27:22.

Weight words are written to the tiles at one word a cycle. Each
requantization word is written as eight table entries on the following eight
cycles, and ``wgt_ready`` is low meanwhile, so a whole set takes about 960
cycles when the producer never waits.

Results
-------

The engine sends 128 words a tile, two a pixel, for pixels ``p = 8 py + px``
in order 0 to 63. The first word of a pixel holds output channels 0 to 31 and
the second channels 32 to 63, channel ``32h + c`` of word ``h`` in bits
``8c+7:8c`` as INT8. ``res_last`` is high on word 127 of every tile. Tiles
come out in the order in which they were computed.

Registers
=========

Offsets are in bytes. Every access has at least one wait state. Registers
are 32 bits wide, and bits not listed read as zero and are ignored on write.

========  ==============  ======  ===========  =================================================
offset    register        access  reset        fields
========  ==============  ======  ===========  =================================================
0x000     ``ID``          RO      0x0DC0_000L  ``[31:16]`` 0x0DC0 engine code, ``[3:0]`` LANES
                                               (``L``, MAC lanes a tile)
0x004     ``COMMAND``     WO      (reads 0)    ``[0]`` start, ``[1]`` saturation-flag clear
                                               (second ECO; no effect in the base revision),
                                               ``[2]`` ``replicate_edge`` of the job that the
                                               start begins (third ECO), ``[31:3]`` kept for
                                               later commands
0x008     ``WIDTH``       RW      8            ``[12:0]`` frame width ``W``: 8 to 4096, a
                                               multiple of 8
0x00C     ``HEIGHT``      RW      8            ``[12:0]`` frame height ``H``: 8 to 4096, a
                                               multiple of 8
0x010     ``TILES``       RW      1            ``[18:0]`` tile count of a job, 1 to 262,144
0x014     ``STATUS``      RO      see below    a fresh snapshot of the core's state
========  ==============  ======  ===========  =================================================

The ``STATUS`` word:

=======  ======================  =====================================================================
bits     field                   meaning
=======  ======================  =====================================================================
0        ``busy``                a job is running: set by an accepted start, cleared when the job's
                                 last result word has been taken on ``res_*``
1        ``core_in_reset``       the core is in reset, or has not yet reopened its ports after one
2        ``framing_error``       a ``feat_last`` or ``wgt_last`` did not fall on the engine's own
                                 last word; held until a core reset
3        ``params_complete``     a whole parameter set has been written; cleared by a core reset
                                 and by the first word of a parameter set
4        ``saturation``          second ECO: a requantized value of a real channel has saturated
                                 since the last clear or core reset (section Saturation flag).
                                 Base revision: reserved, reads 0
5        ``replicate_edge``      third ECO: the setting of the running or last job; 0 after a core
                                 reset until the next accepted start (section Frame-edge
                                 convention). Earlier revisions: reserved, reads 0
7:6      reserved                reads 0
26:8     ``tiles_done``          tiles of the current or last job whose last result word has been
                                 taken; cleared by an accepted start
31:27    reserved                reads 0
=======  ======================  =====================================================================

After both resets ``STATUS`` reads 0 (core out of reset, no job, no parameters).

Write values
------------

A write to ``WIDTH`` or ``HEIGHT`` of zero, of a value that is not a multiple
of 8, or of a value above 4096 completes with PSLVERR and changes nothing. So
does a write to ``TILES`` of zero or above 262,144. A write to ``ID`` or
``STATUS``, and any access to an offset not in the table (0x018 and above, or
an address with bits 1:0 not zero), completes with PSLVERR, reads zero and
changes nothing. A read of ``COMMAND`` completes with OKAY and returns zero.

Commands and status
-------------------

A write to ``COMMAND`` is passed to the core, which answers it. The write
holds PREADY low until the answer comes back, about five ``pclk`` cycles, and
completes with OKAY if the core accepted the command and PSLVERR if it refused
it. A refused command has no effect.

* A command with the start bit set is accepted when the core is idle, out of
  reset, and ``params_complete`` is set. The core then copies ``WIDTH``,
  ``HEIGHT`` and ``TILES``, sets ``busy``, clears ``tiles_done`` and begins to
  take windows.
* A command with the start bit clear is accepted whenever the core is out of
  reset, also while a job runs. With bit 1 set it clears the saturation flag
  in the second ECO's revision, and otherwise it does nothing. In the base
  revision it does nothing.

A read of ``STATUS`` and a valid write to a geometry register each take a
fresh snapshot of the core's state (PREADY low meanwhile, about five ``pclk``
cycles). The core loads every status field in one cycle, so ``busy`` and
``tiles_done`` always agree. A geometry write then completes with PSLVERR and
no change if the snapshot shows ``busy``, and otherwise updates the register.

Saturation flag
---------------

The flag exists in the revision with the second ECO. In the base revision
``STATUS[4]`` reads 0 and ``COMMAND[1]`` has no effect.

* Set: a requantized value saturates when ``sat8`` changes it, that is when
  the value before saturation lies outside -128 to 127. A value of exactly 127
  or -128 is not a saturation, and neither is the clamp of an offset to -48 to
  48. It counts for output channels 0 to 26 of pass 1 (offsets and mask
  logits) and 0 to 63 of pass 2, and never for a padding channel. A
  ``STATUS`` read that begins after a tile's last result word has been taken
  shows every saturation of that tile's two passes, unless a clear or a core
  reset was decided after it. A pulse that reaches the flag in the cycle in
  which the core loads a snapshot shows in the next read.
* Clear: a ``COMMAND`` write with bit 0 clear and bit 1 set. The core accepts
  it (OKAY) whenever it is out of reset, also during a job, and clears the
  flag in the cycle in which it decides the command, before the write
  completes. A ``STATUS`` read after the write has completed shows 1 only if
  a value saturated after the write began.
* A ``COMMAND`` write with both bits set is a start. Bit 1 is then ignored,
  whether the start is accepted or refused.
* Reset: a core reset clears the flag. An APB reset alone leaves it as it is.

Frame-edge convention
---------------------

The setting exists in the revision with the third ECO. In earlier revisions
``COMMAND[2]`` has no effect and ``STATUS[5]`` reads 0.

* A start that the core accepts copies ``COMMAND[2]`` together with
  ``WIDTH``, ``HEIGHT`` and ``TILES``, and the job runs with it to its end.
  With 1 every sample replicates the frame's edge, and the results are the
  base revision's. With 0 an out-of-frame corner has weight zero, and the
  results are the first ECO's. A start written as ``0x1`` therefore runs as
  in the revision with the first two ECOs.
* ``STATUS[5]`` shows the setting of the running job, or of the last one when
  none runs. A ``STATUS`` read that begins after the start's write has
  completed shows the new setting.
* A refused start, and a command with the start bit clear, leave the setting
  as it is, whatever their bit 2.
* Reset: a core reset stops the job and clears the setting, so ``STATUS[5]``
  reads 0 until the next accepted start. An APB reset alone leaves it as it
  is.

When requests meet
==================

==================================================  ===============================================
case                                                outcome
==================================================  ===============================================
start while ``busy``                                PSLVERR after the core's answer, no effect; the
                                                    running job goes on
start while ``params_complete`` is clear            PSLVERR, no effect
(set incomplete, being loaded, or never loaded)
start in the cycle in which the core takes word 0   the word is taken and the start is refused
of a new parameter set                              (PSLVERR)
start bit clear while ``busy``                      OKAY, the job goes on
command while the core is in reset                  PSLVERR, no effect (below)
geometry write while ``busy``                       PSLVERR, no change; the running job keeps the
                                                    geometry it copied
geometry write right after a start                  the start's acknowledge comes first, so the
                                                    snapshot shows ``busy``: PSLVERR
status read during a job                            OKAY, a consistent snapshot
parameter words while ``busy``                      ``wgt_ready`` low until ``busy`` clears
parameter words while a start is being decided      ``wgt_ready`` low for the two cycles of the
                                                    decision
feature words with no job, or beyond the job's      ``feat_ready`` low from the cycle after the
tile count                                          last word of the job's last window until the
                                                    next accepted start
feature words with both window buffers in use       ``feat_ready`` low until a buffer is free
feature and parameter words in the same cycle       independent; parameters are taken only while
                                                    idle and features only during a job
``res_ready`` low                                   the engine holds ``res_valid`` and the word.
                                                    The sequencer stops before the result FIFO
                                                    would overflow, and nothing is lost; window
                                                    loading goes on
``feat_last`` on a word other than 255, or          ``framing_error`` set. The engine keeps its own
missing on word 255                                 count: every word is written where the count
                                                    puts it, and a window ends after 256 words
``wgt_last`` on a word other than 834, or           ``framing_error`` set. Words are written where
missing on word 834                                 the engine's count puts them; the set ends after
                                                    835 words and then sets ``params_complete``
unmapped offset                                     PSLVERR, read data zero, no change
saturation in the core cycle in which a clear is    the flag stays set (second ECO)
decided
clear while ``busy``                                OKAY, the flag clears and the job goes on. A
                                                    later saturation of the job sets it again
                                                    (second ECO)
clear and start in one write (``COMMAND`` = 3)      a start alone; the flag does not change
                                                    (second ECO)
clear while the flag is clear                       OKAY, no change (second ECO)
clear while the core is in reset, or waiting for    PSLVERR as for any command; the reset clears
the core when a core reset starts                   the flag (second ECO)
saturation in flight when a core reset starts       lost; the flag is clear after the reset, and
                                                    the first ``STATUS`` read after it shows 0 in
                                                    bit 4 (second ECO)
clear cut short by an APB reset                     taken or not, as any command; ``STATUS`` shows
                                                    which unless a value saturated after the write
                                                    began (second ECO)
saturation during an APB reset                      the flag is set; the first ``STATUS`` read
                                                    after the reset shows it (second ECO)
start while ``busy`` with the other ``COMMAND[2]``  PSLVERR, no effect; the running job and
                                                    ``STATUS[5]`` keep their setting (third ECO)
start with ``COMMAND[2]`` different from the last   the new job takes the new setting from its
job's                                               first sample on (third ECO)
==================================================  ===============================================

After a framing error the producer and the engine disagree on word
positions until a core reset, which clears the flag. Software is expected to
reset the core and send again from a window or parameter-set boundary.

Resets
======

Each reset is synchronized in its own clock domain, on assertion as well as
on release, through two flip-flops. The ports are closed from a registered
copy of the synchronized reset one cycle before the logic behind them is
reset, and they reopen only after every reset stage behind them has been
released. No port takes a transfer while the logic behind it is in reset.

Core reset alone
----------------

A core reset stops the running job and empties the engine: windows,
results in flight, the result FIFO, ``busy``, ``tiles_done``,
``framing_error``, ``params_complete`` and, with the second ECO, the
saturation flag are cleared. With the third ECO the frame-edge setting is
cleared too. ``feat_ready``, ``wgt_ready`` and ``res_valid`` go low and stay
low until the reset sequence ends. The APB registers keep their values, and
``STATUS`` shows ``core_in_reset``. The producers restart at a window boundary
(features, and only after a new start) and at a parameter-set boundary
(parameters), and a new parameter set must be loaded before the next start.
Words taken before the ports close are discarded, so a producer offers its
restarted words from edge 5 after ``rst_n`` falls.

In ``clk`` cycles, counted from the first ``clk`` edge after ``rst_n`` falls
(edge 1), with one cycle of uncertainty from the synchronizer:

========  =====================================================================
edge      effect
========  =====================================================================
2         synchronized reset low
3         ready and valid outputs low, no further transfer; ``core_in_reset``
          flag set
4         the top level's logic is reset; partitions' reset inputs low
6         partitions reset (each registers its reset pin)
========  =====================================================================

and from the first ``clk`` edge after ``rst_n`` rises (edge 1):

========  =====================================================================
edge      effect
========  =====================================================================
2         synchronized reset high
4         the top level's logic runs; partitions' reset inputs high
6         partitions run
7         ``core_in_reset`` flag clears; ``wgt_ready`` may rise
8         first possible transfer on ``wgt_*``
========  =====================================================================

APB reset alone
---------------

An APB reset returns ``WIDTH``, ``HEIGHT`` and ``TILES`` to their reset values
and ends any transfer in progress. A running job completes with the
configuration it copied, and the streams, the saturation flag and the
frame-edge setting are not affected. A command whose write is cut short by
the reset may or may not have been taken by the core; ``STATUS`` shows which.
No command is ever created or repeated by a reset of either domain alone,
because the core acts only on a rising request, and a falling request is
never a command. A transfer held on the bus through the reset is served
after it as a new transfer, so a ``COMMAND`` write that the core took before
the reset is judged again as a second command. Software that holds a write
through an APB reset reads ``STATUS`` to learn what took effect.

In ``pclk`` cycles from the first ``pclk`` edge after ``presetn`` falls (edge
1): the synchronized reset is low at edge 2, no new transfer is started from
edge 3 on and PREADY stays low, and the APB logic is reset at edge 4. After
``presetn`` rises, the logic runs from edge 4; a transfer held on the bus
during the reset is served then.

Accesses during a reset
-----------------------

========================================  ==========================================================
access                                    outcome
========================================  ==========================================================
any APB access during the APB reset       PREADY low; served after the reset sequence ends
status read while ``core_in_reset``       OKAY at once with only ``core_in_reset`` set
command while ``core_in_reset``           PSLVERR at once, no effect
command or status read waiting for the    abandoned when ``core_in_reset`` is seen: the command
core when a core reset starts             completes with PSLVERR and has no lasting effect, the
                                          read returns only ``core_in_reset``
geometry write while ``core_in_reset``    no job can run, so the write is checked only for its value
                                          and then completes with OKAY
geometry write waiting for its snapshot   PSLVERR and no change if the snapshot came back first and
when a core reset starts                  showed ``busy``; otherwise, once ``core_in_reset`` is seen,
                                          as a geometry write while ``core_in_reset``
stream words during a core reset          taken until the ports close at edge 3 (4) and discarded;
                                          not taken after that (ready low); ``res_valid`` low
========================================  ==========================================================

Minimum reset lengths
---------------------

Both resets must be held low for at least four ``pclk`` periods (40 ns at 100
MHz), with both clocks running. The figure comes from these needs:

* The two-flop synchronizer of the reset's own domain needs the input low
  over two edges to capture it whatever the first edge resolves to: two
  periods of that domain's clock.
* After a core reset the core must have been out of reset no earlier than
  ``pclk`` can see ``core_in_reset``, so that a request raised just before
  the flag arrives lands inside the reset and is abandoned. The flag reaches
  the APB logic up to three ``pclk`` periods plus three ``clk`` periods after
  ``rst_n`` falls, and the core ignores requests until seven ``clk`` edges
  after ``rst_n`` rises, so four ``pclk`` periods cover it.
* The core's own sequence (synchronizer, stage chain, partitions' pipelined
  reset) needs six ``clk`` cycles of reset and seven after release, well
  inside 44 ``clk`` cycles.
* On the APB side the logic is reset four ``pclk`` edges after ``presetn``
  falls.

Throughput and latency
======================

A tile takes ``576 (ceil(27/L) + ceil(64/L))`` cycles of commands, one a cycle,
plus the pass-1 drain: the cycles from the tile's last pass-1 command until
the offset partition reports that the last pass-1 row is written. The next
tile's pass 1 follows its last pass-2 command at once, so in steady state, with
windows sent ahead and ``res_ready`` high, the interval between the
``res_last`` words of consecutive tiles is that figure. It must not exceed
``28,000 x 2 / L`` cycles. At ``L = 2`` the commands take 26,496 cycles.

The offset buffer read of a sample (E0 in the specification, section Offset
buffer read to interpolated sample) is followed by the tile's masked sample
exactly nine cycles later, in every tile, for every sample. Assertions check
every part of that distance (specification, section Verification). The top
level times it at the partitions' pins and prints
``FIGURE sample_latency 9`` once per job, when tile 0's partial sums of the
job's first pass-2 group arrive, so a testbench gets the figure without
reaching into the design.

Speed grade 1.2 GHz
===================

The 1.2 GHz grade has the ports, registers and behaviour given above, with
``clk`` at 1.2 GHz. Its offset partition gives the second and third ECOs
ports of their own and keeps all four spare ports free. The partition's
ports in the grade are:

======================  ===========  ====  ===================================================
port                    width        dir   meaning
======================  ===========  ====  ===================================================
``clk``                 1            in    core clock
``rst_n``               1            in    partition reset from the top, registered at the pin
``scan_en``             1            in    scan shift enable
``scan_in``             4            in    scan chain inputs
``scan_out``            4            out   scan chain outputs (tied low in the RTL)
``spare_in``            2            in    spare, unread
``spare_out``           2            out   spare, tied low
``replicate_edge``      1            in    frame-edge setting of the running job (third ECO)
``saturation_pulse``    1            out   a real channel saturated (second ECO), one cycle
``cmd_*``               see below    in    command from the sequencer
``pw_*``                see below    in    requantization entry write
``bcw_*``, ``bce_*``    see below    out   broadcast to the west and east tiles
``ps0_*`` .. ``ps3_*``  23           in    partial sums from tile 0 to 3 (valid and data)
``rq_*``                see below    out   pass-2 result beat
``st_pass1_done``       1            out   the last pass-1 row of the tile is written
======================  ===========  ====  ===================================================

The command, table write, broadcast and result ports are those of the
specification (section Offset partition ports), and only the two ECO ports
and the spare ports differ from the metal revision.

At 833 ps every partition port sees 625 ps of the period outside, the
offset partition's broadcast outputs (``bcw_*``, ``bce_*``) 641 ps and the
tiles' broadcast inputs (``bc_*``) 650 ps, so that the broadcast's top-level
wires get 55% of the period (specification, section Port budgets).

The grade's stream ports take every input into a flop before any logic and
drive ``feat_ready`` and ``wgt_ready`` from registers whose next value
depends on registered state alone (specification, section Stream ports).
The transfer rule and every outcome in the tables above are unchanged. A
producer sees these differences only:

* A ready output may fall for one cycle at an edge where no word came,
  where that word would have ended a window while no slot is free, ended the
  job's last window, or been a requantization word. It rises again at the
  next edge. With words offered at every edge, ready falls and rises in the
  same cycles as in 1.2.
* The result port may read one more word from its FIFO while ``res_ready``
  is low, into a skid entry inside the engine. What the consumer sees on
  ``res_*`` is unchanged.
* ``busy`` clears, and ``tiles_done`` counts a tile, one ``clk`` cycle after
  the tile's last result word is taken.
