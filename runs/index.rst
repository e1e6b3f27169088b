Runs
====

Every run that decided something, newest last. Figures at ss_100C_1v60 unless
stated; "placed" timing is after detailed placement with ideal clocks and
estimated wires.

=====  ===========================  =======  ===============  =========  ==========  ==========  ========  =====  =====================
run    what                         RTL      stage reached    WNS (ns)   TNS (ns)    hold (ns)   overflow  DRC    area
=====  ===========================  =======  ===============  =========  ==========  ==========  ========  =====  =====================
S1     first synthesis, TAPS = 11   30696f8  synthesis        --         --          --          --        --     70,122 logic cells
S2     synthesis, TAPS = 9          30696f8  synthesis        --         --          --          --        --     64,934 logic cells
M1     model long read, LMS atoms   da2980d  model            --         --          --          --        --     --
M2     model loop latency           da2980d  model            --         --          --          --        --     --
P0     placement, earlier RTL       (work)   detailed place   -1.417     -4.269      --          --        --     75,317 cells
P1     placement                    30696f8  detailed place   +0.190     0.000       +0.535      --        --     48.36% utilization
B1     bench and mutants            519a3f9  function         --         --          --          --        --     18 of 30 mutants
P2     placement                    fbb7fda  detailed place   -1.418     -12.605     +0.431      --        --     --
P3     placement, carry-save sum    2cf9e0f  detailed place   +1.242     0.000       +0.420      --        --     48.24% utilization
S3     synthesis, carry-save sum    2cf9e0f  synthesis        --         --          --          --        --     71,739 logic cells
R0     route trial, stock tree      fbb7fda  global route     --         --          --          29        --     --
R1     route trial, aligned row     2f38b38  global route     --         --          --          9         --     --
C1     designed clock trees         8278e14  clock tree       +0.028     0.000       --          --        --     --
R2     route trial, designed tree   8278e14  global route     --         --          --          21        --     --
R3     global route, macro moved    8278e14  global route     --         --          --          0         --     --
R4     flow, aligned rows           629614f  global route     +0.009     0.000       +0.061      0         --     --
R5     first whole sign-off run     8e85f72  GDS, sign-off    +0.702     0.000       +0.039      0         0      49.02% utilization
B2     bench coverage and mutants   d7f4951  function         --         --          --          --        --     28 of 30 mutants
R6     sign-off, diodes before      46b4a19  GDS, sign-off    +0.452     0.000       +0.047      0         0      49.09% utilization
R7     R6 with ECO, split leaves    d9211df  GDS, sign-off    +0.444     0.000       +0.047      0         0      49.09% utilization
R8     R6 with two ECO rounds       05d681a  GDS, sign-off    +0.456     0.000       +0.047      0         0      49.09% utilization
C2     tree per leaf, R8's place    d7f4951  clock tree       --         --          --          --        --     --
B3     loop clamp and latency runs  d7f4951  function         --         --          --          --        --     --
T1     trial, loop filter changed   48850bd  GDS, sign-off    +0.477     0.000       +0.032      0         0      49.06% utilization
R9     closing run, frozen RTL      212d2c3  GDS, views       --         --          --          0         --     --
R10    closing run, release 1.0     d21d299  GDS, sign-off    +0.703     0.000       +0.046      0         0      49.15% utilization
T2     ECO trials, held wires       d7f4951  ECO route        --         --          --          --        --     145 nets rerouted
R11    release 1.1, ECO 1           d7f4951  GDS, sign-off    +0.701     0.000       +0.046      0         0      49.15% utilization
T3     ECO, free sites, held wires  d7f4951  GDS, sign-off    +0.702     0.000       +0.046      0         0      78 nets rerouted
R12    release 1.1, one command     d7f4951  GDS, sign-off    +0.702     0.000       +0.046      0         0      49.15% utilization
K1     compact derivative, first    d7f4951  ECO round 1      +0.005     0.000       +0.059      0         0      60.30% utilization
R13    release 2.0, three configs   d7f4951  ECO, stopped     +0.447     0.000       +0.040      0         --     60.30% utilization
T14    compact ECO round, fixes     d7f4951  ECO round 1      +0.557     0.000       +0.040      --        0      0 misses in 11 min
R14    releases 1.0, 1.1, 2.0       d7f4951  GDS, sign-off    +0.557     0.000       +0.040      0         0      60.30% utilization
B16    bench before and after       3c7186e  function         --         --          --          --        --     3 runs fail, then pass
R16    releases 1.2 and 2.1         f8c232c  GDS, sign-off    +0.196     0.000       +0.033      0         0      48.38% / 60.41%
B17    bench before and after       bb3c601  function         --         --          --          --        --     1 run fails, then passes
T17    trial, ECO round 1           7560c07  ECO round 1      --         --          --          --        --     crash, then routed
R17    releases 1.3 and 2.2         7560c07  GDS, sign-off    +0.507     0.000       +0.048      0         0      48.33% / 60.42%
T17b   R17 ECO from round 1         7560c07  GDS, sign-off    +0.642     0.000       +0.052      0         0      3.268 ns insertion
F18    four-state, register reads   7560c07  function         --         --          --          --        --     lost reset caught
B18    bench, core resets, levels   7560c07  function         --         --          --          --        --     lost reset caught
B19    bench, REF_SHIFT change      2e659a5  function         --         --          --          --        --     1 run fails, then passes
T19    trial views, release 1.4     2e659a5  GDS, views       --         --          --          0         --     3.219 ns insertion
R19    releases 1.4 and 2.3         2e659a5  GDS, sign-off    +0.156     0.000       +0.011      0         0      stale pending row
R20    releases 1.4 and 2.3         2e659a5  GDS, sign-off    +0.156     0.000       +0.011      0         0      48.35% / 60.45%
=====  ===========================  =======  ===============  =========  ==========  ==========  ========  =====  =====================

P1's fast-corner figures are setup +4.892 ns and hold +0.166 ns, P2's +4.851
and +0.111, P3's +4.753 and +0.142. P0 ran on an uncommitted RTL snapshot of
the same session. R0 took P2's database through the stock clock tree into
global routing, which stopped with 29 overflows (``r0_route_trial.rst``); R1
repeated it with the south row aligned and stopped with 9, R2 with the
designed clock tree with 21, and R3, on R2's database with u_dly_out alone
moved, routed globally with none. R4 ran the flow itself on commit 629614f,
with the south row aimed 0.25 um above a boundary and the designed trees, and
its global route had no overflow; its WNS and hold are after the repair at
global route, with both corners loaded and global-route parasitics. Its detailed routing had not finished at this record, so
DRC has no figure. C1's WNS is after the repair that
follows the tree, with placement estimates (``c1_clock_trees.rst``).

M2 is ``python3 model/run_long.py latency``: the delay from an NCO change to
the loop filter through the main tap, with 12.5% FIFO-empty cycles, averages
10.91 cycles and reaches 13 in 25 of 53,317 samples at 4x DVD (10.92 and 276
of 57,264 at 24x CD; 10.25 and 11 at 159.84 Mb/s). It is a model figure. B3 measures
the loop on the RTL (``make loop-bench``, ``+test=latency``): worst 12 cycles per
step change at 4x DVD and 24x CD and 10 at 159.84 Mb/s, and the model's 13 when
counted per sample; its ``+test=loopclamp`` checks the NCO step with the
integrator at both clamps (specification, section Loop filter and NCO).

The figures of R5 to R8, T1, R10 to R12 and T3 are sign-off's, with extracted parasitics: WNS is
setup in func at ss, hold the least of both modes at ff (shift), and
utilization counts every placed cell over the core. R5 failed electrical and
the bench (``r5_first_signoff.rst``). R6 failed electrical and clock pin
slew, R7 and R8 one net of electrical, and the clock script's insertion and
skew targets stay open (``r6_signoff.rst``).

Records: ``s1_taps.rst`` (S1, S2), ``m1_lms_atoms.rst``, ``p1_placement.rst``,
``b1_bench_mutants.rst``, ``p3_equalizer_sum.rst`` (P2, P3, S3),
``r0_route_trial.rst`` (R0 to R3), ``c1_clock_trees.rst``,
``r5_first_signoff.rst``, ``b2_bench_coverage.rst``, ``r6_signoff.rst`` (R6
to R8), ``c2_clock_leaves.rst`` (C2, R9), ``e1_eco_extraction.rst`` (T1) and
``r10_closing.rst`` (R10), ``r11_release_1_1.rst`` (T2, R11) and
``r12_release_1_1.rst`` (T3, R12). The placed layout is ``placement.png``
(P3), the routed one ``routed.png`` (release 1.1, R12),
``eco_loop_freq_change.png`` marks the ECO's cells (R12), and
``capture_view_r10.txt``, ``capture_view_r11_eco.txt`` and
``capture_view_r12_eco.txt`` are the ADC capture views of R10 and of R11's
and R12's ECO.

R11 built release 1.0 again from an empty build directory and ECO 1 on it,
with the frozen RTL plus ``eco/loop_freq/rtl.patch``; its row gives the ECO's
figures. Release 1.0 passed sign-off again with R10's figures, and the ECO
passed every check but its own target on rerouted nets (145 against 78). T2
is the ECO's routing without and with the other wires held FIXED
(``r11_release_1_1.rst``).

T3 and R12 run the ECO as commit 513de90 makes it: each new cell on the
nearest free site, and every other wire held FIXED while the 78 changed nets
are routed. T3 ran ``make eco1`` on the working build's release 1.0 database
and signed it off (SIGNOFF PASS, 31 passed, with ``nets_rerouted`` 78). R12
is ``make signoff SIGNOFF_FLAGS=--record`` on a fresh clone of 513de90 with an
empty build directory and HOME, in 3 h 0 min: release 1.0 SIGNOFF PASS
(29 passed) and release 1.1 SIGNOFF PASS (30 passed), with all 13 steps of
``make signoff`` passing (``r12_release_1_1.rst``).

T1 ran commit 48850bd, whose loop filter differed from the frozen RTL, to
GDS and sign-off. It failed clock pin slew at tt (173.4 ps), the record check,
and electrical only on its pending row, which nothing failed any more. It
showed that the ECO's check missed slow clock leaves
(``e1_eco_extraction.rst``). R9 ran the frozen RTL at 212d2c3 to the views,
whose clock script missed clk_core insertion and skew (3.734 and 0.906 ns),
and its sign-off run was stopped (``c2_clock_leaves.rst``).

K1 and R13 are the compact derivative, release 1.1's function in a
2366.40 x 1183.20 um outline at 60% (``doc/compact.rst``). K1 ran its stages
in the working build to judge the plan: the placement had +1.359 ns of setup
at ss with ideal clocks, the global route had no overflow and ended its
repair at +0.005 ns, and detailed routing reached 0 violations; its WNS is
the global route's and its hold the ECO stage's first check. K1 was stopped
in the ECO stage once R13 had passed it (``k1_compact_first.rst``). A CI dry
run of commit 005eabd, which first added the derivative to CI, failed one
of 11 steps, because two CI groups wrote the patched copy's stage hash to
the same temporary file; 4b8d0a1 gives each make its own file, and the dry
run of f3c572f passed 11 of 11. R13 is ``make signoff
SIGNOFF_FLAGS=--record`` on a fresh clone of f3c572f, which builds and signs
off releases 1.0, 1.1 and 2.0. It had not finished at the landing: its row
gives release 2.0's figures from sign-off's checks on the routed database
before the ECO stage (``r13_release_2_0.rst``). It was stopped at about 17:15
when the machine was shut down, in the derivative's third ECO round.

T14 ran one ECO round of commit 21f5beb by hand on R13's routed database of
the derivative: a buffer halfway along the ``scan_out[5]`` port net, which
no round of R13 had repaired, and the antenna repair after the round's
router with a margin of 0 in place of 30. The round took 11 min against
1 h 28 min, and the next check found no miss; sign-off's slack, clocks,
electrical and antenna checks passed on its database, with clock pin slew
130.6 ps at tt (``t14_compact_eco.rst``).

R14 is ``make signoff SIGNOFF_FLAGS=--record`` on a fresh clone of 21f5beb
with an empty build directory and HOME, in 3 h 51 min: SIGNOFF PASS on
``pollux_prml`` (29 passed), ``pollux_prml_loop_freq`` (30 passed) and
``pollux_prml_compact`` (29 passed), with all 20 steps of ``make signoff``
passing and the rows of releases 1.0 and 1.1 in ``runs/signoff.csv``
rewritten with R12's values. Its row gives release 2.0's figures
(``r14_release_2_0.rst``).

B16 is the bench with the detector change's runs on the RTL before and
after the mends: ``blank`` and ``refshift`` fail on release 1.1's RTL,
``refshift,levels`` fails on 3c7186e's, and all twelve runs pass on
f8c232c's. R16 builds releases 1.2 and 2.1 from f8c232c's RTL. Its ECO
stage converged only after three changes of its scripts during the run,
with the stage taken up again where it had stopped; both releases ended
SIGNOFF PASS (29 passed), and release 1.2 misses the clk_core insertion and
skew targets in the project's clock report (3.523 and 0.732 ns at ss). Its
WNS and hold are the lower of the two releases' sign-off figures
(``r16_detector_change.rst``). R15, ``make signoff`` on a fresh clone of
3c7186e, was cut off when the machine was replaced, and none of its
results were kept.

B17 is the bench with the rate-step run on the RTL before and after the
mend: ``blank,ratestep`` fails on bb3c601's RTL and every run passes on
27c401c's. T17 found that destroying stale diodes in an ECO round crashed
its antenna repair. R17 is ``make signoff SIGNOFF_FLAGS=--record`` on a
fresh clone of a6429bc: release 2.2 passed sign-off and every project step,
and release 1.3 failed its clock report (clk_core 4.359 ns, skew 1.548 ns)
and sign-off's port skew, after a second split of one clock leaf left a
delay cell 542 um from it. Its WNS and hold are the lower of the two
releases' sign-off figures. T17b took R17's release 1.3 ECO stage up again
at round 1 with the mended script, as a trial only
(``r17_rate_step.rst``).

F18 is the four-state check with every mapped register read over the ring
after each reset, and B18 the bench's resets run with four core resets
while the levels adapt. Both pass on the RTL and fail on the copy that
leaves ``update1`` out of ``ref_adapt``'s reset (``r18_lost_reset.rst``).
B18's core resets are the bench patch ``tests/bench/core_resets.patch``
since af36ff3, whose CI dry run, with the locked files beside the checkout,
passed 15 of 15 steps in 735 s (same record).

B19 is the bench's refchange run and the reference-level check with
REF_SHIFT changing, both failing on the RTL before the REF_SHIFT mend and
passing on 2e659a5's. T19 built release 1.4's views from 2e659a5 as a trial.
R19 is ``make signoff SIGNOFF_FLAGS=--record`` on a fresh clone of 7686829:
release 2.3 passed, and release 1.4 failed sign-off only on a pending row
that had nothing left to cover. R20 is the same on a fresh clone of
f13b6a6, without the pending list. WNS and hold are the lower of the two
releases' sign-off figures, and the databases of T19, R19 and R20's release
1.4 are byte-identical (``r19_ref_shift.rst``).
