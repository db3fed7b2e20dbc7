Mutant survivors
================

The mutant check passes at every level, but a few mutants survive every
bench run. Each was read against the RTL and repeated with its command from
``mutants/runs/NUMBER.log.cmd``. The design was not changed to remove any of
them, and each is listed here with the reason no test at the top level's
ports catches it.

=============================================  ==========================================================
survivor                                       why no port-level test sees it
=============================================  ==========================================================
top 1, 98: ``u_sequencer.last_tile`` and       after the last tile the sequencer waits in pass 1 instead
``tiles_issued``                               of idle; no window is loaded while it waits, because the
                                               feature port takes exactly the job's tile count, and the
                                               next start or core reset clears that state. The return to
                                               idle is redundant logic.
top 12, offset 31: a sigmoid constant bit and  proven equal: the model with each change gives the
an exponent register bit                       correctly rounded mask for all 256 logits
top 14: ``u_reduce.sum_valid`` stuck at 1      the extra beats always carry lane 0 of channel ``4g``, and
                                               the real beat rewrites the result byte and the row
                                               register before either is used
top 24: the offset buffer's enable stuck at 1  the read data is used only in the cycle after a real read
offset 95: channel 27 let into the sigmoid     the row register has no byte for channel 27; the
                                               saturation flag that would see it belongs to the second
                                               ECO
offset 107: ``row_end`` hold inverted          the row is written exactly 15 cycles after its load, so
                                               the two inversions cancel
tile 94: ``feature_write`` reset value 1       writes during reset go to bank entries that the next
                                               window rewrites before any tile reads them
=============================================  ==========================================================

Three earlier survivors got directed tests and are caught now: the status
snapshot's load (a held last result word read as busy), ``st_pass1_done``
stuck at 1 (the drain check of the workload run), and a bank write stuck at 1
(the inner tiles of the edges run).
