R17: releases 1.3 and 2.2, the rate-step mend
=============================================

Releases 1.3 and 2.2 carry one more mend of the frequency detector into new
implementation runs of the full-size block and the compact derivative, and
the ECO stage mends that release 1.2's clock tree needed. Run B17 is the
bench before and after the mend, T17 the trial rounds that found the ECO
stage's crash, and R17 one ``make signoff SIGNOFF_FLAGS=--record`` of both
releases.

The fault
---------

After the channel rate of a locked CD stepped up by 3.0%, the detector
could stay locked at the old step for tens of frames, with every word
wrong. ``freq_detect`` moved its CD peak down only on an accepted spacing.
At 24x the 11T+11T pair measures 118 to 119 quarter samples, so the peak
stands at 119 and the candidate threshold (31/32) at 116. After the step
the pairs measure 115 and now and then 116, so a candidate comes only now
and then, two to five frames after the last one. That spacing falls outside
the window, so nothing is accepted and the candidate only renews the
reference. A renewed reference keeps the spacing counter from saturating,
so the peak is never dropped, and without accepted spacings the four-spacing
unlock never comes.

Every candidate that becomes the reference now moves the peak as an
accepted one does: a DVD peak to the candidate, a CD peak half way to it
(``rtl/freq_detect.sv``, commit 7560c07). The specification's Frequency
acquisition section states the peak rule, and the model's detector follows
it. The model's CD mark test was still a per-run test against 15/16 of the
longest run; it is now the RTL's pair sum against 31/32 of the peak, with
each run over 7/16 of it.

In the model alone (``FreqDetect`` fed a clean 103.72 Mb/s CD, then a
106.83 Mb/s one, six discs), LOCKED fell 5.6 to 7.5 frames after the step
with the mend and 7.5 to 19.6 without it. The model's acquisition figures
at 4x DVD, 24x CD and 159.84 Mb/s (``run_long.py acquire``, three seeds,
noise 3) are unchanged by the new CD test.

Run B17: the bench before and after
-----------------------------------

The change's bench patch (``eco/rate_step/tb.patch``) adds
``+test=ratestep``. A clean 24x CD locks, and two frames after the words
match, the rate steps to 106.83 Mb/s and back, 24 times each way, each step
at a different eighth of the frame. After each step LOCKED must fall, the
block must hand over within 8 frames, the mean of eight NCO_STEP reads and
LOOP_FREQ must lie within 1/256 of the new rate's step, and the disc's
words are judged from 4.5 frames after the hand-over. A step that fails is
followed by a core reset, so that the next starts from a fresh lock. The
run follows the blank run in one bench run (``+test=blank,ratestep``),
since sign-off allows twelve.

The unlock bound is the spacing counter's saturation, 16,383 quarter
samples or 29.3 us, plus seven frames. Where the new marks stay under the
threshold, the reference is dropped when the counter saturates, and then
the first mark sets the peak, which must hold a frame, the next becomes the
reference, and four spacings unlock: 12.3 frames at 106.83 Mb/s, and the
run allows 12.5 with one ring read. A first bound of 10 frames, from the
four-spacing rule alone, failed the mended RTL as well on every disc tried:
its steps up that take this path unlocked 10.5 to 12.2 frames after the
step.

Each line is ``signoff run signoff/pollux_prml.toml --only bench -j 3``
with the bench of 27c401c.

=========================  =================================================
RTL                        result
=========================  =================================================
before the mend (bb3c601)  16 of 17; ``blank,ratestep`` BENCH FAIL (2 errors)
27c401c                    17 of 17, BENCH PASS in every run
=========================  =================================================

::

    ERROR 1281603.1 ns: step 8 to 106.83 Mb/s: LOCKED still set 12.5 frames later (STATUS 0015), NCO_STEP mean 22181.6, LOOP_FREQ 22130, new rate needs 21471.1
    ERROR 2517353.1 ns: step 22 to 106.83 Mb/s: LOCKED still set 12.6 frames later (STATUS 0015), NCO_STEP mean 22107.5, LOOP_FREQ 22134, new rate needs 21471.1

On the mended RTL the sign-off run gives ``FIGURE rate_step_unlock_frames_up
12.2``, ``..._down 5.8``, ``rate_step_handover_frames 2.1`` and
``rate_step_error_ppm 693``, with no failed step. With eight other discs
(``+seed=2`` to ``+seed=9``), the RTL before the mend failed on seven, with
one to three failed steps each, and the mended RTL passed on all eight,
worst unlock 12.2 frames. The ratestep run takes 5.3 to 7.9 s of the
bench's 40 s, and all twelve runs took 39.7 s on the loaded machine.

What the run does not show:

- The mended RTL's worst unlock lies 0.3 frames inside the bound.
- LOCKED staying set for 36 to 292 frames, as seen outside this bench, was
  not reproduced. In diagnostic runs of 16 steps up on 13 discs with the
  bound lifted to 400 frames, the RTL before the mend unlocked at most 29.5
  frames after a step.
- After a failed step the core is reset, so the run does not measure how
  long LOCKED stays set.
- Words in the first 4.5 frames after a hand-over are not judged, and a
  LOCKED low shorter than one ring read (about 0.7 us) would be missed.
- The run covers CD only. The DVD peak follows the same rule, and no DVD
  rate step is run.

T17: trial rounds of the ECO stage
----------------------------------

A trial layout of the mended RTL with the first ECO mend (the tree of
73fcdfc, uncommitted) stopped in its first ECO round in the full-size
outline: the antenna repair after the round's detailed routing crashed
with signal 11 in ``grt::RepairAntennas::setDiodeLoc``. R16 had never run that repair in a
round that also dropped stale diodes. The round ran twice in the stage, and
then by hand on the trial's round-0 database with three more versions of
the script:

=================================================  ==============================================
round 1 script                                     result
=================================================  ==============================================
73fcdfc, diodes destroyed after the incremental    crash, after 188 violations found
global route started
f717c24, diodes destroyed before it                crash, after 187 violations found
f717c24 without the delay cells' move              crash, after 187 violations found
diodes kept                                        186 found, repaired in five passes, routed
a6429bc, diodes moved to the leaf buffer           189 found, 538 diodes in, 0 pin violations,
                                                   routed
=================================================  ==============================================

So destroying the diodes caused the crash, wherever it stood in the round,
and the stage now moves them to the leaf buffer (a6429bc). The other
mend of the stage (73fcdfc) moves a split leaf's own delay cells with it.
In R16 the clkbuf_2 ahead of ``clk_core_leaf_37_0`` stayed where the leaf
had been and drove 245 um of wire to it (0.607 ns at ss), which made that
leaf's eight ``u_traceback/column_a`` registers the latest clk_core sinks,
3.523 ns after the port, 0.23 ns after any other sink, and set release
1.2's skew to 0.732 ns (``make clock-paths`` on R16's final database).

R17: one make signoff
---------------------

R17 is ``make signoff SIGNOFF_FLAGS=--record`` on a fresh clone of a6429bc
with an empty build directory and HOME, started at 22:45, with the thread
counts of ``make signoff``. The clone's parent held the locked limits, so
sign-off compared the lock. A first start at 27c401c was stopped during
its clock tree stage, while T17 ran, and none of its results were kept.

- **Synthesis**: 73,539 cells, 71,892 logic cells.
- **Clock tree**: the balancing script brought release 1.3's leaves to
  2.938 to 3.178 ns and release 2.2's to 2.986 to 3.222 ns at placement.
- **Detailed routing**: 0 violations, release 1.3 at 23:38 and release 2.2
  at 23:51.
- **ECO stage**, misses by round: release 1.3 had 6, 3, 1 and 0 (rounds 0
  to 3), release 2.2 had 9, 1 and 0. Round 1 of release 1.3 left hold at
  -0.359 ns on ``u_dly_out/write_address`` (scan inputs), which round 2
  mended with four hold buffers.

Release 2.2's sign-off ran inside the make and passed. Release 1.3's
hand-off views then failed their check on the clock report, and the make
stopped at 00:40 once release 2.2's sign-off had ended:

::

    FAIL clk_core insertion at ss 4.359 ns (limit 3.5), 3166 sinks
    FAIL clk_core skew at ss 1.548 ns (limit 0.6), arrivals 2.811 to 4.359 ns, flops alone 1.548 ns
    FAIL capture flops found: 14 of 16
    VIEWS FAIL (1 failed)

``make clock-paths`` on release 1.3's final database gave the cause. In
round 2 the ECO stage split ``clk_core_leaf_37_0_split``, the new leaf of
round 1's split, again. The clkbuf_2 that round 1 had copied ahead of that
leaf was not taken for the leaf's own delay cell, since only cells named
``clk_core_balance_*`` were, so it stayed at (552, 129) um while the leaf
moved to (1050, 173) um:

::

    SINK u_dly_out/write_address\[3\]$_DFF_PN0_/CLK                   4.359 ns
        clk_core_leaf_37_0_split                   clkbuf_16            in 3.729 delay 0.629 wire 0.001 leg   30 span    63 um fanout   2 at (1050 173)
        clk_core_leaf_37_0_split_delay1            clkbuf_2             in 2.534 delay 1.086 wire 0.108 leg  542 span   598 um fanout   2 at (552 129)
        clk_core_group_37_0                        clkbuf_16            in 2.033 delay 0.456 wire 0.046 leg 1038 span  1050 um fanout   4 at (1206 513)

The two missing capture flops were a fault of the report: the antenna
repair had put a diode on ``adc_even[4]`` and on ``adc_odd[5]``, and the
report took the diode for a second data end. 14f9267 mends both.

The remaining steps of ``make signoff`` then ran by hand in the same clone,
in its order and with ``--record`` on release 1.3's sign-off run. Before
they ran, the mended clock report had been run once on release 1.3's
database, which rewrote its capture view in the clone's ``build/views``.

===========================  ======================  =====================
step                         release 1.3             release 2.2
===========================  ======================  =====================
sign-off run                 **FAIL**, 28 passed     PASS, 29
scan shift                   8 chains, PASS          8 chains, PASS
four-state                   PASS                    PASS
clock report                 **FAIL**, 7 items       PASS
floorplan check              69 of 69, placed        69 of 69, placed
loop probe runs, mutants     PASS, 2 of 2            --
level check, mutants         PASS, 2 of 2            --
pin orders, broken copy      --                      2 of 2 equal, caught
===========================  ======================  =====================

::

    SIGNOFF PASS pollux_prml_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF FAIL pollux_prml (not signed off): 28 passed; failed: clocks; not applicable: frozen, rebuilt, levels, faults, record
            fail port_skew/func/ss_100C_1v60/clk_core: 1.1838 ns (at most 0.5), u_dly_out/write_address[4]$_DFF_PN0_/CLK at 4.044, mean 2.86; 1 of 30 port registers over

Release 1.3's clock report failed 7 items with the clone's script: the two
clk_core targets, the capture flops found, and the four lane items of the
two bits behind diodes. With 14f9267's script on the same database, only
the two clk_core items fail, and all 16 capture flops are found (176 and
220 ps of lane skew at ss). Both releases' rows in ``runs/signoff.csv``
come from R17.

T17b: the mended stage taken up again
-------------------------------------

In a copy of R17's release 1.3 build, with 14f9267's scripts, ``make views
ECO_RESUME=1`` ran the ECO stage again from round 1's database. Rounds 2
and 3 gave 1 and 0 misses, the views passed their check, and the clock
report gave:

::

    PASS clk_core insertion at ss 3.268 ns (limit 3.5), 3166 sinks
    PASS clk_core skew at ss 0.457 ns (limit 0.6), arrivals 2.811 to 3.268 ns, flops alone 0.457 ns
    PASS capture flops found: 16 of 16

Sign-off on T17b's final database, in the copy, gave ``SIGNOFF FAIL
pollux_prml (not signed off): 28 passed; failed: record``, with clocks 22 of
22 (port skew 0.254 ns), setup +0.642 ns at ss and hold +0.052 ns at ff.
Record failed because the copy's ``runs/signoff.csv`` still held R16's rows
(setup 0.196 ns recorded) and none of the ratestep figures, and the lock was
not compared, since the copy's parent held no locked limits. T17b is a
trial and no release: its stage was taken up again with a changed script,
which is what a release must not come from.
