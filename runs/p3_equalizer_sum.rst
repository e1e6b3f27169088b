P2 and P3: equalizer sum stage
==============================

P1's +0.190 ns did not hold. The next placement (P2, RTL of commit fbb7fda,
which differs from P1's only in the interpolator's pop while stopped) missed
setup at ss on the equalizer's sum stage:

::

    place_report: slow  setup WNS   -1.418 ns  TNS    -12.605 ns  hold WNS    0.431 ns

    Startpoint: u_equalizer/product0[0][32]$_DFF_P_
    Endpoint: u_equalizer/eq_y0[7]$_SDFF_PN1_
       ...  u_equalizer/_45330_/Y (sky130_fd_sc_hd__a21boi_0)   slew 2.422  delay 2.362
    13.060   data arrival time
    -1.418   slack (VIOLATED)

The stage added nine products and the rounding constant as a chain of adders,
36 gates deep. P1 and P2 differ by placement alone on this path, so the stage
had no margin either way. The fix keeps the stage count, which the timing
loop cannot spare, and reduces the ten operands with a tree of 3:2
compressors to two vectors that a prefix adder then adds.

======================  ================  ================
figure                  P2 (fbb7fda)      P3 (2cf9e0f)
======================  ================  ================
setup WNS, ss           -1.418 ns         +1.242 ns
setup TNS, ss           -12.605 ns        0.000 ns
hold WNS, ss / ff       +0.431 / +0.111   +0.420 / +0.142
setup WNS, ff           +4.851 ns         +4.753 ns
logic cells             64,934 (S2)       71,739 (S3)
utilization             --                48.24%
die                     --                2649.28 x 1324.64 um
======================  ================  ================

The tree costs 6,805 logic cells (``signoff run --only size`` on each
synthesis). The bench passes 12 of 12 on the new RTL, and
``signoff/four_state.py`` passes on it too.
