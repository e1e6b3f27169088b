F18 and B18: a lost reset in the reference-level update
=======================================================

A copy of the RTL in which ``ref_adapt`` leaves ``update1`` out of its
reset passed every test in CI. The case is
``tests/cases/reset_lost_ref_adapt_update1.patch``: line 142 of
``rtl/ref_adapt.sv``, ``update1 <= 1'b0;``, becomes an empty statement. No
RTL was changed. The checks that now catch the case are the four-state check
(run F18) and the bench's resets run (run B18). Both are in CI.

What the fault does
-------------------

``update1`` says that the newer sample of a pair updates a level two cycles
later. Without a reset the flop keeps, through the whole reset, the value it
had when the reset came.

* From power-up that value is unknown. At the first edge after the reset the
  unknown reaches ``taken1`` and ``apply1``, so every level's clock gate
  opens on an unknown enable and all twelve levels become unknown.
* After a reset in mid-run with the levels adapting, ``update1`` is still set
  whenever the pair before the reset selected a level. The step register
  keeps loading through the reset, since its clock gate is enabled by
  ``update1``. The first edge after the reset then adds one stale delta,
  ``error1 >>> REF_SHIFT``, to the level of the last pair. REF_SHIFT is back at
  8 by then, and ``error1`` holds the half step of the REF_SHIFT that it was
  made with. So the delta is zero when the level had settled at REF_SHIFT 8,
  and not zero otherwise.

Why nothing saw it:

* The four-state check was not part of CI, only of ``make signoff``.
* The four-state check also sent no ring frames, so no register value ever
  reached ``ring_out_data``. The levels steer only the detector, and with the
  lanes at 0 the detector gives no word, so nothing unknown came out.
* The bench's core resets read back only ADAPT_GAIN, CONTROL and LOOP_GAIN.
* The bench runs under Verilator from a start of zeros, so ``update1`` is 0
  at power-up.
* The reference-level check never resets ``ref_adapt`` in mid-run.

Run F18: the four-state check
-----------------------------

``signoff/four_state_tb.sv`` (commit 4a12f7a) now reads all 35 mapped
registers over the ring:

* after the power-up reset;
* after the reset of each domain alone.

The registers are 0x00 to 0x07, 0x10 to 0x1E and 0x20 to 0x2B, 140 reads in
all. Every byte that comes back is judged as before. A read counts only if
its status byte is 0x81, and the check fails if any read is not answered so.

=====================================  =====================================================
input                                  result
=====================================  =====================================================
RTL at d173c5a                         FOUR_STATE PASS: 5,416 clk_core and 1,354 clk_ring
                                       cycles, 0 unknown, 140 reads answered 0x81, 13 s
``reset_lost_ref_adapt_update1``       FOUR_STATE FAIL: 24 unknown bytes, the data bytes of
                                       the LEVEL reads after power-up, the first in LEVEL[0]
                                       at 11,900 ns
``four_state_aligned_reset_removed``   FOUR_STATE FAIL: ``demod_valid`` unknown at 5,750 ns
``--skip-reset core``                  FOUR_STATE FAIL: 376 unknown
=====================================  =====================================================

Before the change, the check passed on the case: 1,488 clk_core and 372
clk_ring cycles, no unknown output.

Run B18: the bench's core resets
--------------------------------

``+test=resets`` now ends its core-reset part with four more core resets
while the levels adapt. The addition is the bench patch
``tests/bench/core_resets.patch`` (commit af36ff3), which ``make
bench-source`` applies to the bench copy in ``build/bench`` after the three
other bench patches; ``tb/`` is the locked bench and is not edited. Commit
d173c5a had made the same change in ``tb/pollux_prml_tb.sv`` itself, and
af36ff3 builds a bench copy equal byte for byte to d173c5a's, so the results
below hold for both. Each one does the following:

#. Writes REF_SHIFT: 8, 15, 4 and 0 in turn.
#. Waits 2 us and reads STATUS. LOCKED must be set.
#. Asserts ``rst_core_n`` 0.0, 3.1, 7.3 and 9.7 ns after a clk_core edge
   (one offset per reset), holding the lanes still from then on.
#. Releases the reset after 0.5 us.
#. Reads every LEVEL. Each must equal its reset value L(p) x 64.
#. Reads STATUS. LOCKED must be clear, or the reads judge nothing.
#. Lets the lanes go and waits for LOCKED.

After the fourth reset the run waits for alignment and two frames, as
before. The run grows from 1.98 to 2.51 ms of simulated time. In
``signoff run --only bench`` it took 3.5 s. All twelve runs took 31 s
together there, with eight runs at a time.

======================================  ======================================================
input                                   result
======================================  ======================================================
RTL, sign-off bench (``signoff run      PASS, 17 of 17 items; 0 of 12 levels away after each
--only bench``)                         of the four resets
RTL, +seed=2 to 9                       8 of 8 BENCH PASS
``reset_lost_ref_adapt_update1``,       BENCH FAIL (2 errors). REF_SHIFT 15: LEVEL[2] reads
sign-off seed                           dc54 against dc00. REF_SHIFT 4: LEVEL[3] reads 2405
                                        against 2400. The resets at REF_SHIFT 8 and 0 found
                                        nothing
the same case, +seed=2 to 9             8 of 8 BENCH FAIL. Two resets caught it on seven
                                        seeds and one on the eighth
======================================  ======================================================

The seeded runs used a bench built in ``/tmp`` with the sign-off build's
Verilator command. ``make reset-bench-mutants`` gives the same result on the
sign-off seed. It uses ``scripts/bench_case.sh``, which builds the bench at
-O0 on a patched RTL copy (about 1 minute: 40 s to build and 16 s to run). At
-O1 the largest generated file alone took about 7 minutes.

CI
--

CI's function group now also runs:

* ``python3 signoff/four_state.py``;
* ``make four-state-mutants``: both cases in ``FOUR_STATE_CASES`` must give an
  unknown output;
* ``make reset-bench-mutants``.

A dry run of ``bash .ci/run`` on a clean clone of d173c5a, with an empty
HOME and the machine to itself, passed 15 of 15 steps in 764 s. That clone
had no locked limits beside it, so sign-off's lock check compared nothing
(``N/A``), and the run missed that d173c5a had changed the locked bench. The
project's CI, with the locked files beside the checkout, failed 3 of 15
steps on it, each on the lock check: ``tb/pollux_prml_tb.sv`` changed.
Sign-off's other function checks in the dry run passed: bench 17 of 17
items, coverage, and mutants at 28 of 30 and 17 of 20, the same as before.
The CI of af36ff3 is in the next section.

CI of af36ff3
-------------

A dry run of ``bash .ci/run`` on a clean clone of af36ff3, with the locked
files beside the checkout, an empty HOME and the machine to itself, passed
15 of 15 steps in 735 s. The lock check passed, 3 of 3 items, in each of the
three sign-off runs that make it: the function run and the two early runs.
In the function run, design passed 14 of 14 items, bench 17 of 17, coverage
4 of 4 and mutants 2 of 2, at 28 of 30 and 17 of 20 as before. Both
lost-reset cases were caught:
``reset_lost_ref_adapt_update1`` by the four-state check (first unknown at
11,900 ns, byte 3 of the read of register 0x20) and by ``+test=resets``
(REF_SHIFT 15: LEVEL[2] reads dc54 against dc00, at 905,403.1 ns), and
``four_state_aligned_reset_removed`` by the four-state check.

Commit af0357d takes the header lines off the bench patch, and the bench
copy stays the same. Its dry run, made the same way, passed 15 of 15 steps
in 804 s, with the same lock, bench and mutants results and both cases
caught as above.

Open
----

* The bench catches the case only when ``update1`` was set at the reset and
  the stale delta is not zero. With the sign-off seed that happened in two of
  the four resets. It is a property of the RTL's state at each reset, not a
  bound.
* After the mid-run core resets only the LEVEL registers are read back, not
  TAP.
* The reference-level check still never resets ``ref_adapt`` in mid-run.
* The four-state check reads the registers only after resets, with the
  lanes at 0. It does not read them after traffic.
* The sign-off bench starts from zeros. Sign-off's gate runs start from
  random values and from all ones, but they run on netlists, not on this
  copy.
* One bench figure moves. The resets run's later part now starts at another
  phase, so ``bench_recovery_us_adc_clock_stopped_in_reset`` reads 17.78 us
  against 74.68 in ``runs/signoff.csv``. Every other bench figure is
  unchanged. The record has not been renewed, since no sign-off has run. A
  sign-off run without ``--record`` may fail its record check on this
  figure, if the check counts it.
* No ``make signoff`` has run on these commits. The layout inputs are
  unchanged. The four-state step of ``make signoff`` now runs the changed
  check.
