B1: bench and mutants
=====================

``signoff run signoff/pollux_prml.toml --only lock,design,bench`` on commit
519a3f9: lock 2 of 2, design 14 of 14, bench 12 of 12, with 21 s of
simulation for the seven runs.

============  =================================================================
run           figures
============  =================================================================
workload      159.82 Mb/s delivered after lock
dvd4x         NCO_STEP swing 2628 ppm for 2000 applied, FRAME_COUNT exact
cd24x         16 frames, 16 short words, 64 fill bits; every register read back
resets        recovery 48.9 us (ADC reset), 12.6 us (core reset)
syncfault     7 flywheel restarts, NCO_STEP moved 545 ppm, no wrong bit
taps          tap sums exact, taps symmetric about tap 2
loopstep      recovery 1.5 / 1.0 / 1.5 us at 4x DVD / 160 Mb/s / 24x CD
============  =================================================================

Mutants (``--only mutants``): 18 of 30 general mutants caught against a bar
of 26, 17 of 20 in control logic against 14. The first bench caught 14 and
16; syncfault's exact flag counts, the register sweep in cd24x and the RUN
checks in resets added the rest. The survivors are branch-sum and
path-metric bits that the detector's margin absorbs, LMS rounding that still
converges, one ADC input bit, a tentative-slicer bit whose phase bias is too
small to see, and a reset synchronizer's test-mode bypass that only the scan
simulation can see. They stay in ``signoff/pending``.
