R16: releases 1.2 and 2.1, the detector change
===============================================

Releases 1.2 and 2.1 carry three mends of the frequency detector and the
reference levels into new implementation runs of the full-size block and
the compact derivative. Run B16 is the bench before and after the mends, and
R16 is the layout and sign-off of both releases.

The faults
----------

- **No hand-over after a noisy blank stretch.** While no reference was
  held, ``freq_detect`` cleared its mark peak only on a restart, a format
  change or a saturated spacing counter, and the counter only saturates with
  a reference. A noise run longer than the disc's 14T marks, late in a blank
  stretch, therefore kept every mark under the candidate threshold for good.
  The peak now also clears once no run has reached it for 16,383 quarter
  samples while no reference is held.
- **REF_SHIFT 0 within a pair.** Two whole-error updates of one level in one
  pair were summed, which reflected the level's error instead of removing
  it. At REF_SHIFT 0 such a pair now takes only the newer sample's update.
- **REF_SHIFT 0 and 1 across pairs.** ``ref_adapt`` read a level when its
  pattern was decided and added the update three edges later, so the pairs
  decided in between, which a long mark gives at the full rate, each
  computed their update from a level that the earlier ones had already
  moved. The level is still read three edges before its update lands, and
  the deltas of the two pairs still in flight are now taken off the error,
  in the read cycle and the cycle after (``rtl/ref_adapt.sv``).

A first version of the last mend (c28b912) computed each update in the
cycle after the decision and landed it at the end of that cycle. Its placed
setup at ss was -1.766 ns, from ``u_ref_adapt/index0[1]`` through the level
multiplexer, the error, the shift and the accumulator sum into
``g_level[1].accumulator[13]`` (13.238 ns of arrival against 11.473), so it
was stopped at placement. The pipelined version's loop is one subtraction
and one shift from the delta registers back to themselves.

Run B16: the bench before and after
-----------------------------------

Each line is ``signoff run signoff/pollux_prml.toml --only bench`` with the
bench of the named commit and the named RTL.

=========================  ==========================  =================================================
RTL                        bench                       result
=========================  ==========================  =================================================
release 1.1 (ECO 1's       3c7186e                     15 of 17; ``blank`` BENCH FAIL (96 errors),
patched RTL)                                           ``refshift`` BENCH FAIL (19 errors)
3c7186e                    115eff3                     16 of 17; ``refshift,levels`` BENCH FAIL
                                                       (9 errors)
f8c232c                    115eff3                     17 of 17, BENCH PASS in every run
=========================  ==========================  =================================================

The failing lines on release 1.1's RTL:

::

    STATUS 0014, 114.4 us after the disc returned
    ERROR 394403.1 ns: LOCKED not set within 8 frames after the disc returned (STATUS 0014)
    ERROR 127750.7 ns: word at bit 12912: demod_data 4910 demod_sync 0, expected 0110 sync 0

and on 3c7186e's RTL, with the within-pair rule only:

::

    ERROR 512353.1 ns: shift0, read 0: LEVEL[0] reads 8640, 31.0 units from -456 x 64
    ERROR 513153.1 ns: shift0, read 0: LEVEL[11] reads 7fff, 56.0 units from 456 x 64
    ERROR 531803.1 ns: shift0, read 4: LEVEL[11] reads 5602, 112.0 units from 456 x 64
    FIGURE level_worst_units_shift0 112.0
    FIGURE level_worst_units_shift1 17.2

On f8c232c the blank run relocks 91.2 us after the disc returns
(``FIGURE blank_relock_us 91.2``), and the levels run reads at most 17.0
units from the ideal at REF_SHIFT 0 and 9.0 at REF_SHIFT 1, against its
limit of 24, with 3,585 words judged. The limit lies 3 units above the
21-unit spread of the settled samples of 00000 and 11111, which was read
with a probe inside the design on one seed and is not a bench figure. On ten
seeds the mended RTL gave 10 to 17 units at REF_SHIFT 0 and 3c7186e's gave
44 to 169. At REF_SHIFT 1 alone, 3c7186e's RTL passes the limit on 2 of the
10 seeds (17.2 units on the bench's own), so the run catches the fault
through its REF_SHIFT 0 half.

``make ref-adapt-check`` compares ``ref_adapt`` with the model's pair
update on 3,000 random decided pairs at REF_SHIFT 0, 1, 2, 4 and 8, with a
gap in about one cycle of ten, after every edge. f8c232c matches every
level in all ten runs. 3c7186e's RTL fails it at every REF_SHIFT, and so do
both broken copies in ``tests/cases`` (``make ref-adapt-check-mutants``).

R16: layout
-----------

R16's layout began as ``make views`` and, beside it, ``make compact`` on a
fresh clone of commit 21e6033 with an empty build directory and an empty
HOME, with the thread counts of ``make signoff`` (8 and 12 for release 1.2,
7 for release 2.1). Synthesis to routing ran once. The ECO stage was changed
three times while it ran (below), and the clone was pulled to each change,
so make kept every stage up to routing and ran the ECO stage again.

- **Outline.** The mended RTL synthesized to 73,572 cells, 399,508 um2,
  against 72,857 and 393,420 um2 for the single-cycle version. Sized at 48%,
  the full-size die came out at 2654.72 x 1327.36 um, outside the frozen
  outline, so the full-size flow now keeps the frozen die
  (``FROZEN_DIE_UM`` in ``flow/floorplan.mk``) and its utilization follows:
  48.13% by the sizing script. The derivative is still sized at 60% and
  came out at its old 2366.40 x 1183.20 um (60.14% by the sizing script).
- **Placement** (ideal clocks, estimated wires, ss): setup +0.675 ns for
  release 1.2 and +1.093 ns for release 2.1, hold +0.524 and +0.470 ns.
  Release 1.1 had +1.669 and the single-cycle version -1.766.
- **Global route**: release 1.2's repair found 38 setup endpoints and ended
  at +0.001 ns on ``u_equalizer/eq_y0[4]``, the equalizer path that limits
  every release.

- **Detailed routing**: both releases routed with 0 violations, release
  1.2 by 15:40 and release 2.1 by 16:00, 45 and 65 minutes after the start.

The ECO stage
~~~~~~~~~~~~~

Misses are counted by the stage's check on sign-off's extraction rules. A
slow clock leaf is a clk_core leaf net whose clock pins see over 0.20 ns of
slew at ss.

===========================  ===============================  ===============================
ECO scripts                  release 1.2, misses by round     release 2.1, misses by round
===========================  ===============================  ===============================
21e6033                      15, 47, 6, stopped               12, 2, 2, 2, stopped
dad489b                      15, 51, stopped                  12, 4, 2, stopped
3bcd70f                      15, 6, 4, 3, 2, stopped at the   12, 3, 0
                             limit of 4 rounds
e68119c, resumed             round 4: 2, 1, 1, 1, stopped     round 2: 0, then GDS and views
b72b215, resumed             round 7: 1, 0                         --
===========================  ===============================  ===============================

- **21e6033**: a slow leaf was split along the longer side of its
  registers and the upper half moved to a new leaf. Where the leaf buffer
  sat at the upper end, the registers beside it moved and the far ones
  stayed (``clk_core_leaf_40_0`` at x 1374 um kept four registers at x 930
  to 945 um). The derivative's ``u_dly_out`` input ``din0[14]`` stayed at
  1.53 ns against 1.50, which ``repair_design`` did not buffer, and one leaf
  of the stock tree, ``clknet_4_1__leaf_clk_core_tap_centre_net``, was left
  because leaves under four registers were not split.
- **dad489b** moved the half farther from the buffer and buffered SRAM
  inputs over their slew limit halfway along the net (``din0[14]``,
  buffered at (689.1, 255.6) um). The LMS tap accumulators of one leaf lie
  in two groups at x 930 and 1400 um, so the far half by distance mixed
  both groups.
- **3bcd70f** splits along the longer side again and places both buffers
  amid their own halves. The derivative had no miss after round 2.
- The leaves of release 1.2 that stayed slow carried antenna diodes that an
  earlier round had put in for the wires before the split, up to 420 um from
  the leaf's registers (eight on ``clk_core_leaf_41_0_split_split_clock``).
  **e68119c** drops the diodes on a split leaf's net and feed, and
  **b72b215** does so for every slow leaf, also one of a single register.
- **f406e90** raised the limit from 4 to 8 rounds and added
  ``ECO_RESUME=N``, which takes a stopped stage up again at round N's
  database. Release 1.2's stage was resumed at round 4 and then at round 7,
  and release 2.1's at round 2, where its check found no miss again.

A fresh ``make`` of either release at the landing commit runs the ECO
stage from round 0 with b72b215's scripts, which R16 did not do: its
databases come from the rounds in the table.

Verdicts
--------

The sign-off runs and the project's steps ran one by one, in the clone at
b72b215, as ``make signoff`` lists them: release 2.1's run from 18:28 under
the lock, release 1.2's when its views were done at 18:43.

::

    SIGNOFF PASS pollux_prml_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS pollux_prml: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Record is not applicable, because ``--record`` wrote ``runs/signoff.csv``.
Release 2.1's figures equal those of a trial sign-off run on the same
database before its final stage was made again (all but the simulation
time).

===========================  ===================  =====================
step                         release 1.2          release 2.1
===========================  ===================  =====================
sign-off run                 PASS, 29             PASS, 29
scan shift                   8 chains, PASS       8 chains, PASS
four-state                   PASS                 PASS
clock report                 **FAIL**, 2 items    PASS
floorplan check              69 of 69, placed     69 of 69, placed
loop probe runs, mutants     PASS, 2 of 2         --
level check, mutants         PASS, 2 of 2         --
pin orders, broken copy      --                   2 of 2 equal, caught
===========================  ===================  =====================

Release 1.2's clock report:

::

    FAIL clk_core insertion at ss 3.523 ns (limit 3.5), 3166 sinks
    FAIL clk_core skew at ss 0.732 ns (limit 0.6), arrivals 2.791 to 3.523 ns, flops alone 0.706 ns
    CLOCKS FAIL (2 failed)

The ECO rounds of release 1.2 split slow leaves in every round, each new
leaf on the feed of the leaf that it came from, and some feeds ran 400 um. The sinks that arrive latest were not read in this run.

Figures
-------

Sign-off's figures and the project's clock report, both with sign-off's
parasitics:

=================================  ==============================  ==============================
figure                             release 1.2                     release 2.1
=================================  ==============================  ==============================
die                                2649.28 x 1324.64 um,           2366.40 x 1183.20 um,
                                   3,509,342 um2 (frozen)          2,799,924 um2
starting utilization (placed)      48.38%                          60.41%
setup at ss, func / shift          +0.196 / +4.950 ns              +0.229 / +4.719 ns
setup at ff / tt                   +4.754 / +4.369 ns              +4.617 / +4.137 ns
hold at ff, func / shift           +0.041 / +0.041 ns              +0.033 / +0.033 ns
clk_core insertion / skew at ss    3.523 / 0.732 ns (missed)       3.297 / 0.563 ns
clk_adc insertion, capture flops   1.368 to 1.520 ns               1.404 to 1.585 ns
lane skew at ss                    32 / 68 ps, 73 lane to lane     167 / 242 ps, 242 lane to lane
lane skew at ff                    11 / 24 ps, 25 lane to lane     64 / 90 ps, 90 lane to lane
clock pin slew at tt               126.3 ps                        128.4 ps
power (workload, tt)               106.3 mW                        104.3 mW
static IR drop                     0.800 mV                        0.816 mV
cell area                          464,437 um2                     456,567 um2
wire length                        2.356 m                         2.274 m
coverage, lines and branches       99.67% / 99.61%                 99.67% / 99.61%
mutants, all and control           28 of 30, 17 of 20              28 of 30, 17 of 20
=================================  ==============================  ==============================

Power and IR drop rest on the SRAMs' typical-only views and are estimates.
The routed pictures are ``routed.png`` and ``routed_compact.png``, and
release 2.1's capture view is ``capture_view_r16_compact.txt``.

R15
---

R15 was ``make signoff`` on a fresh clone of 3c7186e, which holds only the
first two mends. It was cut off when the machine was replaced, and none of
its results were kept.

Not run or not checked
----------------------

- Release 1.2 misses the clk_core insertion and skew targets, and its
  latest sinks were not identified.
- The worst setup paths of both releases were not read. Setup at ss fell to
  +0.196 and +0.229 ns from +0.70 and +0.56 ns in releases 1.1 and 2.0.
- Neither release was built from round 0 of the ECO stage with the scripts
  of the landing commit, and ``make signoff`` was not run as one command.
- CI dry runs passed 12 of 12 on clean clones of 115eff3 (24 min 16 s,
  beside R16) and 862ee21 (9 min 35 s, the machine to itself).
- The levels run's limit rests on a sample spread read with a probe inside
  the design on one seed.
