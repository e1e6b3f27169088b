S1 and S2: tap count from the first synthesis
=============================================

The specification plans about 39,000 cells and lets the equalizer take 9 to
15 taps, whichever comes nearest. We synthesized the same RTL (commit
30696f8) with the flow's settings twice, changing only ``TAPS`` at the top,
and counted cells with ``signoff run signoff/pollux_prml.toml --only size``.

====  ============  ===========  =========
TAPS  synth_cells   logic_cells  registers
====  ============  ===========  =========
11    71,762        70,122       3,669
9     66,469        64,934       3,517
====  ============  ===========  =========

The top therefore sets ``TAPS`` = 9. No tap count reaches 39,000: the
2-parallel equalizer is 25,033 cells at 9 taps, and the flow maps adders as
explicit prefix trees for the slow corner (``SYNTH_ARGS = -noabc``, ABC's
area script, no adder map), which takes about 1.8 times the cells of an area
mapping. Nothing was padded or cut to move the count. The planned size was
later corrected to 72,000 cells at 9 taps, and the gap's pending row was
removed.

An earlier yosys total of 81,440 at 11 taps counted buffers and is not used.
