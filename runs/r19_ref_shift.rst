B19 and R19: a change of REF_SHIFT, releases 1.4 and 2.3
========================================================

A ring write of ADAPT_GAIN from REF_SHIFT 15 to REF_SHIFT 0 could move the
reference level being updated by up to 256 output units in one update, and
a clean disc was then decoded with bit errors for a few frames. Run B19 is
the bench and the reference-level check before and after the mend, and R19
one ``make signoff SIGNOFF_FLAGS=--record`` of both releases with it.

The fault
---------

Since the reference-level mend of releases 1.2 and 2.1, ``ref_adapt`` adds
the half step for rounding, ``(1 << REF_SHIFT) >> 1``, to the target in the
cycle in which the error is registered, and shifts the error one cycle
later, when the delta is registered. Both stages read ADAPT_GAIN[7:4] as it
stood in their own cycle, and so did the REF_SHIFT 0 rule for two samples of
one pair on one level. An error registered at REF_SHIFT 15 and shifted at
REF_SHIFT 0 carried its half step of 2^14 accumulator units into the level.
A change from 12 to 0 adds 32 units and from 8 to 0 adds 2, so only a
change from about 11 or more to a fast setting cost bits.

The mend (2e659a5) registers REF_SHIFT beside the error, as
``error_shift``, and the shift and the REF_SHIFT 0 rule take that copy.
Every update now takes one REF_SHIFT for its rounding, its shift and the
rule. The specification's Reference levels section names that REF_SHIFT
(d342717). The reference model applies a whole pair's update with one
REF_SHIFT and needed no change.

Run B19: before and after
-------------------------

The change's bench patch, ``eco/ref_shift/tb.patch``, adds
``+test=refchange``. A clean 4x DVD disc and then a clean 24x CD disc, each
from its own power-up, lock with CONTROL at RUN and REF_EN (and FORMAT for
the CD). Twelve times on each disc, ADAPT_GAIN goes to 0x00F2 (REF_SHIFT 15)
for a frame, then to 0x0002 (REF_SHIFT 0) at the n-th of twelve points
spread over the next frame. Every word is judged, and one frame after each
change every LEVEL must lie within 128 units of L(p) x 64. The mended RTL
shows at most 68 units over six channel draws of each disc, and the fault's
step leaves a level at least 188 units out. The run joins the
``refshift,levels`` run, so the bench keeps twelve runs.

``make ref-adapt-check`` gained two runs in which REF_SHIFT takes a new value
from 0 to 15 in about one cycle of three, with the model taking for each
pair the REF_SHIFT of the edge after the pair's own. Every level is compared
after every edge, so every pair of settings meets in both directions.

==============================  ==========================  ==========================
check                           RTL before the mend         RTL at 2e659a5
==============================  ==========================  ==========================
``+test=refchange``, sign-off   BENCH FAIL, 19 wrong words  pass, 0 of 24 changes
seed (``bench_case.sh``, -O0)   5 of 24 changes: DVD 5, 6,  failed, worst level 54
                                9, CD 6, 7                  units (DVD), 52 (CD)
channel draws 2 to 6            5 of 5 fail (2 to 20 wrong  5 of 5 pass, worst level
                                words)                      45 to 68 units
sign-off bench                  --                          17 of 17
``make ref-adapt-check``,       FAIL at cycle 13: level 6   every level equal after
changing REF_SHIFT              is -21872, the model gives  every edge, 3,000 pairs on
                                -23027                      each of two seeds
==============================  ==========================  ==========================

The RTL before the mend is the mended RTL with
``tests/cases/ref_shift_taken_at_step.patch`` (bench) or
``tests/cases/ref_adapt_shift_taken_at_step.sed`` (level check) applied.
Both cases run in CI: ``make bench-case-mutants`` and
``make ref-adapt-check-mutants``. With the model taking the REF_SHIFT one
edge early, the level check fails the mended RTL as well, so the alignment
of the model is itself checked.

The wrong words came in bursts of up to nine in the frame after a change,
for example ``demod_data 9024`` against ``8824`` at 4x DVD. A level read one
frame after the change was out by more than 128 units only once in these
runs (LEVEL[6] 231 units out, channel draw 3), because at REF_SHIFT 0 the
next update of a level repairs it. The words, not the levels, catch the
fault.

What the run does not show:

* Changes to REF_SHIFT 0 only. A change from a fast to a slow setting, or
  between two slow ones, is covered by the level check alone.
* A 4x DVD and a 24x CD disc, clean, with LMS cleared.
* The sign-off bench's twelve runs took about 40.5 s together on a loaded
  machine while the run was written, and 42 s in R19's release 1.4
  sign-off, where sign-off notes that over 40 s the gate-level and mutant
  runs slow down. R20's sign-off runs gave no such note.

T19: a trial layout of release 1.4
----------------------------------

``make views`` ran on a clone of 2e659a5, the commit of the mend, while the
bench run was written, to see release 1.4's clock tree before the release
run. Its stage inputs equal those of the later commits, which change only
the bench, the checks and the documents. The clock tree stage balanced 274
leaves from 1.517 to 3.099 ns to 2.917 to 3.161 ns with 136 delay cells.
The ECO stage had 6 misses after round 0 and none after round 1; one pin
access failure of the router in round 1 was listed and routed again by the
stage's retry. The views passed their check, with the clock report at
clk_core insertion 3.219 ns and skew 0.447 ns at ss.

R19: make signoff of 7686829
----------------------------

R19 is ``make signoff SIGNOFF_FLAGS=--record`` on a fresh clone of 7686829
with an empty build directory and HOME, the locked files beside it, started
at 20:22. Its synthesis netlist and its routed and final databases of
release 1.4 are byte for byte those of T19.

- ECO stage: release 1.4 had 6, 0 misses (rounds 0 and 1), release 2.3
  had 15, 1, 0.
- Release 1.4's views passed at 21:51 and its clock report at clk_core
  insertion 3.219 ns and skew 0.447 ns.
- Release 1.4's sign-off gave ``SIGNOFF FAIL pollux_prml (not signed off):
  28 passed; failed: clocks``. The only failed item was the pending row for
  the clk_core port skew, which had nothing left to cover:

::

    fail pending/port_skew/func/*/clk_core: nothing fails under the pending row pollux_prml:clocks:port_skew/func/*/clk_core: remove the row

The port skew itself was 0.163 ns at ss against 0.5. Release 2.3's
sign-off passed, 29 checks, and ``make signoff`` ended at 22:47 with 15 of
16 steps passed, the failed one being release 1.4's sign-off. f13b6a6 removes
``signoff/pending``, and R20 lays both releases out again from it.

R20: make signoff of f13b6a6
----------------------------

R20 is ``make signoff SIGNOFF_FLAGS=--record`` on a fresh clone of f13b6a6,
which removes the pending list, with an empty build directory and HOME and
the locked files beside it, started at 22:22 with the thread counts of
``make signoff``. It ran while R19 ended and while a CI dry run ran at
lower priority. Release 1.4's routed and final databases equal those of T19
and R19 byte for byte.

- **Synthesis**: 73,649 cells, 72,005 logic cells, 3,515 registers
  (73,539 and 71,892 in R17; ``error_shift`` adds four flops).
- **ECO stage**, misses by round: release 1.4 had 6 and 0, release 2.3 had
  15, 1 and 0.
- **Sign-off**:

::

    SIGNOFF PASS pollux_prml: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS pollux_prml_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

===========================  ======================  =====================
step                         release 1.4             release 2.3
===========================  ======================  =====================
sign-off run                 PASS, 29                PASS, 29
scan shift                   8 chains, PASS          8 chains, PASS
four-state                   PASS                    PASS
clock report                 PASS                    PASS
floorplan check              69 of 69, placed        69 of 69, placed
loop probe runs, mutants     PASS, 2 of 2            --
level check, mutants         PASS, 3 of 3            --
pin orders, broken copy      --                      2 of 2 equal, caught
===========================  ======================  =====================

The clock report, with sign-off's SPEF:

::

    PASS clk_core insertion at ss 3.219 ns (limit 3.5), 3170 sinks
    PASS clk_core skew at ss 0.447 ns (limit 0.6), arrivals 2.772 to 3.219 ns, flops alone 0.405 ns

=================================  =====================  =====================
figure                             release 1.4            release 2.3
=================================  =====================  =====================
setup at ss, func (shift)          +0.156 ns (+4.398)     +0.163 ns (+4.239)
hold at ff, func (shift)           +0.075 ns (+0.047)     +0.011 ns (+0.011)
clk_core insertion / skew at ss    3.219 / 0.447 ns       3.253 / 0.463 ns
sign-off's clk_core port skew      0.163 ns               0.177 ns
clock pin slew at tt               122.0 ps               126.5 ps
IR drop / power                    0.800 mV / 103.4 mW    0.817 mV / 104.3 mW
DRC, antenna, LVS                  0, 0, clean            0, 0, clean
=================================  =====================  =====================

Power and IR drop rest on the SRAMs' typical Liberty and are estimates. The
setup slack at ss fell from R17's +0.642 and +0.507 ns to +0.156 and
+0.163 ns, on paths of the equalizer (``product1`` to ``eq_y1`` in release
1.4, ``coeff`` in release 2.3). The mend adds no logic to those paths, so
the change is the placement's. Release 2.3's hold at ff is +0.011 ns, on
the equalizer's sample history.

``runs/signoff.csv`` holds R20's figures, among them the refchange run's and
``bench_recovery_us_adc_clock_stopped_in_reset`` at 17.78 us (74.68 us
before the core resets of B18 moved the later part of the resets run), and
``runs/capture_view_r20_compact.txt`` holds release 2.3's capture view.
``make signoff`` ended at 00:34 with ``16 passed, 0 failed``: release 1.4's
views were done at 23:43 and release 2.3's at 00:16. R20 shared the machine
with the end of R19 and with the CI dry run below.

CI
--

A dry run of ``bash .ci/run`` on a clean clone of f13b6a6, with the locked
files beside it and an empty HOME, at nice 15 while R20 used the machine,
passed 15 of 15 steps in 2523 s. Lock passed 3 of 3, the bench 17 of 17,
and both bench cases and both four-state cases were caught. Later commits
change only records, documents and pictures.
