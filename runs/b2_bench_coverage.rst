B2: bench coverage and mutants
==============================

Four runs joined the bench, written from the specification:

============  =================================================================
run           what it checks
============  =================================================================
detector      lanes held at a constant, so the equalizer output is exactly 4c;
              written levels then fix the detector's periodic output bit for
              bit, level adaptation is exact up to both saturation limits, the
              taps stay still under LMS_EN, and NCO_STEP holds through ADC
              clock pauses and clamps at KP_SHIFT 0
ring          frames of 11, 3 and 1 bytes for other nodes pass unchanged; a
              write under a stopped clk_core is answered 83 and lands once
              the clock runs, and later frames get 83 and change nothing
testmode      with test_mode set, a frame whose byte 2 comes on the first
              clk_ring edge after rst_ring_n rises is served
lmsshift      LMS_SHIFT 0 to 15 under a constant input: the taps must not move
============  =================================================================

lmsshift failed at LMS_SHIFT 15 on the RTL of b8f8bf7 (TAP[0] 0000 to 0001):
the rounding constant 1 <<< 14 did not fit its 15-bit signed width and
became -16384, so every gradient rounded to -1. The constant is one bit
wider since d7f4951.

On d7f4951, ``signoff run signoff/pollux_prml.toml --only
design,bench,coverage -j 4``: design 14 of 14, bench 16 of 16 (eleven runs,
about 21 s of simulation), coverage 99.66% of lines and 99.6% of branches.
One point is excluded, the default arm of cfg_regs' read decode, since
ring_node answers every unmapped address itself. The integrator clamps of
loop_filter stay uncovered. They are reachable in principle, so they are not
excluded.

``--only mutants -j 4`` on the same RTL caught 28 of 30 general mutants (bar
26) and 17 of 20 in control logic (bar 14), in 444 s. The survivors:

* ts_y0[3] of the tentative slicer stuck at 1 biases the phase error equally
  on rising and falling edges, so the two cancel.
* round_down[9] of the LMS stuck at 0 acts only at LMS_SHIFT 11 or more on
  negative gradients and moves a tap by 1/256 of an LSB.
* Two carry terms of the ACS compare act only on particular metric values.
* demod_out's restart0 shows only when a mark restarts on the first bit of a
  pair after a partial word that holds a transition.

Before, on the seven runs of B1: 98.49% of lines, 97.21% of branches, and 18
of 30 general mutants.
