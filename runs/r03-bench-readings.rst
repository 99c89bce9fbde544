r03: bench failures that changed the RTL
========================================

Three bench findings changed the RTL before the first layout of the final
netlist.

FIFO credit (``+test=fifo_full``). Block 128 was issued while the FIFO held
128 entries, and the level reached 129. The coder's push at edge 13 reaches
the FIFO level one edge later, so in the cycle between them the block
former saw neither the block in flight nor its entry. The push now counts
as in flight (51e4e70). After the fix the run passes.

Four-state history (every run in the four-state simulator). After the first
pattern win the history valid bits went unknown, because unwritten entries
gave unknown distances that the minimum tree carried into reuse and
``mode_pattern``::

    t=204.631 ns fifo_bits: entry 1: expected 49, got 100

The entry colors now load zero on reset (51e4e70), and all nine runs pass in
four states.

RTL as read for synthesis (mutation runs). With no mutant on, the slices run
failed on the RTL as the synthesis front end reads it, while the simulator's
own reading passed::

    t=4969.610 ns mode_pattern: block 69: expected 0, got 1

A probe of both readings showed the sixteenth pixel's reuse distortion as 5
against 9, so the block's cost came out 144 against the neighbor's 148. The
pixel distance function is called from two always blocks and had static
locals, which that reading shared between them. The function is now
automatic (1f52fd7), and the nine runs pass on both readings.
