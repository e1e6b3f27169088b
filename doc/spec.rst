Pollux-PRML read detector
=========================

Pollux-PRML (``pollux_prml``) is the read detector of a 4x DVD and 24x CD
recorder chip. It takes the ADC's two sample lanes on the west edge, recovers
channel timing with an interpolator, equalizes to a five-tap partial-response
target, decides the bits with an eight-state Viterbi detector whose reference
levels adapt to the disc, and sends 16-bit words of channel bits to the
demodulator on the east edge. Configuration arrives over the chip's register
ring. The block is one flat level in sky130hd with six SRAM macros and
71,739 logic cells, clocked at 80 MHz.

The detector retires two channel bits per core cycle, so its ceiling is
160 Mb/s. The fastest format we must read is 4x DVD at 104.6 Mb/s (24x CD is
103.7 Mb/s), which leaves 53% of headroom for FIFO-empty cycles and format
tolerance.

The register map, the frame formats and everything else visible at the ports
are specified in the interface document.

Data path
---------

Samples move through the core in pairs. A pair is two consecutive
channel-rate samples (index 0 older, index 1 newer) under one valid flag. The
stage registers of the timing loop advance on every core cycle and carry the
valid flag with the data. Only history registers (the equalizer tap line, the
coefficients, the tentative-bit history and the loop integrator) shift on a
valid pair. The detector, from the branch metrics to the output packer,
advances only on a valid pair, so its latencies are counted in pairs.

=====================  ====================  ===========  ==========================================
unit                   module                clock        job
=====================  ====================  ===========  ==========================================
capture                ``adc_capture``       clk_adc      one flop per lane bit beside the west pins
sample FIFO            ``sample_fifo``       both         8 entries of one ADC pair, Gray pointers
frequency detector     ``freq_detect``       clk_core     sync-mark spacing sets the NCO step
interpolator           ``interpolator``      clk_core     NCO and cubic Farrow filter, 0 to 2
                                                          samples a cycle, packed into pairs
equalizer              ``equalizer``         clk_core     2-parallel FIR with ``TAPS`` taps
tentative decision     ``tentative_slicer``  clk_core     short-latency bits for the timing loop
phase detector         ``phase_detect``      clk_core     phase error against the fixed target
loop filter            ``loop_filter``       clk_core     proportional-integral filter into the NCO
branch metrics         ``branch_metric``     clk_core     12 one-step and 18 two-step metrics
add-compare-select     ``acs``, 8 x          clk_core     radix-4, one pair a cycle, modulo metrics
                       ``acs_slice``
survivor memory        ``survivor_mem``      clk_core     four 1024x8 macros, two pointers
traceback              ``traceback``         clk_core     two pointers and the reordering LIFO
reference levels       ``ref_adapt``         clk_core     12 levels adapted from final decisions
delay lines            ``delay_line`` x2     clk_core     256x32 macros, equalizer input and output
LMS                    ``lms_update``        clk_core     tap adaptation in second-difference atoms
output                 ``demod_out``         clk_core     NRZI conversion, sync search, packing
ring node              ``ring_node``         clk_ring     passes frames, serves this node's frames
registers              ``cfg_regs``          clk_core     configuration and status
=====================  ====================  ===========  ==========================================

The planned size is 72,000 cells at ``TAPS`` = 9, the smallest accepted tap
count. It was first estimated at about 39,000 cells, which proved low: the
equalizer's multipliers, mapped for speed at the slow corner, bring the block
to about 65,000 logic cells even at 9 taps, and no tap count reaches the first
estimate. Trial synthesis gave 70,122 logic cells (cells less buffers and
ties) and 3,669 registers with 11 taps, and 64,934 and 3,517 with 9. The top
therefore sets ``TAPS`` = 9. The equalizer's sum stage later became a
carry-save tree with a prefix adder to meet the period, which brought the
block to 71,739 logic cells at 9 taps, and the corrected plan follows that
figure. Nothing was padded or cut to move the count, and the throughput does
not depend on it.

Every cell that synthesis must not invent sits behind a wrapper:
``sram_1024x8``, ``sram_256x32``, ``clock_gate`` (``sky130_fd_sc_hd__sdlclkp_4``),
``sync_2ff`` and ``reset_sync``.

Throughput and the sample FIFO
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ADC writes one pair per clk_adc cycle, 70 Mpair/s. The interpolator pops
at most one pair per core cycle and emits at most two channel samples per
cycle. A pair spans 2 x f_ch / 140 MHz channel bits, so up to 140 Mb/s the
interpolator can pop every cycle and its capacity is 80 Mpair/s, 14% above
the writer. Above 140 Mb/s it is limited by its output, and its capacity is
70 x 160 / f_ch Mpair/s. That is still above the writer for any rate under
the 160 Mb/s ceiling, and only 0.1% above it at the workload's 159.84 Mb/s.
The FIFO therefore never fills on average, and its depth only has to cover
the synchronizer latency and the short-term pattern of pops. The 0.1% also
bounds the rate error at the top rate, so a 159.84 Mb/s channel must be
free of eccentricity, or the FIFO overflows.

The writer sees an entry free again only after a full round trip through both
pointer synchronizers:

==========================================================  ===========
step                                                        worst case
==========================================================  ===========
write pointer to first core synchronizer stage              12.5 ns
second stage, then the cycle in which rd_valid is seen      25.0 ns
read pointer to first clk_adc synchronizer stage            14.3 ns
second stage, then the cycle in which the writer uses it    28.6 ns
round trip                                                  80.4 ns
==========================================================  ===========

In 80.4 ns the writer can write 5.6 pairs, so its view of the fill level never
exceeds 6 while the reader keeps up. One more entry covers the cycles in which
an output-limited interpolator must skip a pop, which gives 7. Eight entries
are the smallest power of two above that, and a 4-bit Gray pointer serves
them. A cycle-level model of both clocks and the pop rule, at 103.7, 104.6,
140, 150 and 159.84 Mb/s and four clock phases, saw at most 4 entries in the
writer's view and never a full FIFO.

Numeric formats
~~~~~~~~~~~~~~~

===============================  ===========  ====================================
quantity                         format       note
===============================  ===========  ====================================
ADC sample                       s8           front end scales the channel to
                                              within +-114 LSB
interpolated sample, EQ input    s10, 2 frac  units of ADC LSB / 4
equalizer output y               s10          ADC LSB / 4, saturated
tap accumulator                  s2.14        16 bits, ring register TAP[k]
coefficient used by the FIR      s2.8         rounded from the accumulator
FIR product and sum              20 + 4 bits  4 guard bits cover 9 to 15 taps
reference-level accumulator      s10.6        16 bits, ring register LEVEL[p]
level used by the BMU            s10          integer part of the accumulator
one-step branch metric           u7           (abs(y - level) / 2)^2 / 128, sat.
two-step branch metric           u8           sum of two one-step metrics
path metric                      12 bits      modulo, never normalized
NCO step                         u2.14        ADC samples per channel bit
===============================  ===========  ====================================

The front end has no AGC in this block. It scales the channel so that a sample
taken at a channel-bit instant equals 3 x sum h_k (2 b_(n-k) - 1) LSB with the
target below, which is at most 3 x 38 = 114 LSB. The equalizer works in
quarter LSBs, so an ideal output is 12 x sum h_k (2 b_(n-k) - 1), at most 456.
The s10 range of +-511 leaves 1 dB above that for noise and overshoot.

Partial-response target and trellis
-----------------------------------

The target is h = (4, 9, 12, 9, 4), taken from "A novel read channel for
signal waveform modulation multi-level disc" (Section 2.3), which chose it as
close to the optical channel's spectrum and cheap to build. "Improved partial
response maximum likelihood method combining modulation code" (Section 2.3)
uses the same target with adaptive reference levels, and its Section 2.1
removes the paths that the modulation code forbids. We do the same with the
EFM and EFM+ run-length limit.

The detector works on NRZ bits b, the channel bits after NRZI-to-NRZ
conversion. The minimum run of 3T forbids any isolated bit, which leaves eight
states of the last four bits:

=====  =====  ================================
index  state  successors (appended bit)
=====  =====  ================================
0      0000   0000 (0), 0001 (1)
1      0001   0011 (1)
2      0011   0111 (1)
3      0111   1111 (1), 1110 (0)
4      1111   1111 (1), 1110 (0)
5      1110   1100 (0)
6      1100   1000 (0)
7      1000   0000 (0), 0001 (1)
=====  =====  ================================

A five-bit pattern p = (p4 ... p0), oldest first, joins state (p4 p3 p2 p1)
to (p3 p2 p1 p0). Twelve patterns are allowed. Their ideal levels at the
equalizer output are L(p) = 12 x sum h_i (2 p_i - 1), and the adaptive
reference levels start from these values:

=====  =======  =====  =====  =======  =====
index  pattern  L(p)   index  pattern  L(p)
=====  =======  =====  =====  =======  =====
0      00000    -456   6      10000    -360
1      00001    -360   7      10001    -264
2      00011    -144   8      11000    -144
3      00111    144    9      11100    144
4      01110    264    10     11110    360
5      01111    360    11     11111    456
=====  =======  =====  =====  =======  =====

Over two steps (one pair), states 0 to 7 have 3, 3, 2, 1, 3, 3, 2 and 1
predecessors, so the radix-4 ACS sees 18 two-step branches. A two-step branch
is a six-bit pattern, and its metric is the sum of the one-step metrics of its
two five-bit patterns (the first for sample 0 of the pair, the second for
sample 1). A state's decision code is the position of the chosen predecessor
in its row below.

=====  ============  ==================================================
state  decision      predecessors, with the level pair (sample 0, 1)
=====  ============  ==================================================
0      [1:0]         0 (0, 0), 6 (8, 6), 7 (6, 0)
1      [3:2]         0 (0, 1), 6 (8, 7), 7 (6, 1)
2      [4]           0 (1, 2), 7 (7, 2)
3      none          1 (2, 3)
4      [6:5]         2 (3, 5), 3 (5, 11), 4 (11, 11)
5      [8:7]         2 (3, 4), 3 (5, 10), 4 (11, 10)
6      [9]           3 (4, 9), 4 (10, 9)
7      none          5 (9, 8)
=====  ============  ==================================================

The decision word is 10 bits. Bits [4:0] (states 0 to 3) go to survivor slice
0 and bits [9:5] (states 4 to 7) to slice 1.

Timing loop
-----------

The timing loop runs from the interpolator output through the equalizer, the
tentative slicer, the phase detector and the loop filter back to the NCO. It
must close in 13 core cycles or fewer, or it stops tracking eccentric discs.
We count the loop from a change of the NCO step to the next step that responds
to it, through the equalizer's main tap. The main tap is index 2 (the third
newest sample), so a sample taken with the new phase first reaches the output
after two more samples have entered, and then waits for the second sample of
its pair. That is up to three channel samples.

========================================================  =========
stage                                                     cycles
========================================================  =========
NCO phase register (only the first sample of a cycle)     0 to 1
interpolator, sample select and weights                   1
interpolator, products                                    1
interpolator, sum, round, saturate and pair packing       1
equalizer, products                                       1
equalizer, tree, final add, round and saturate            1
tentative slicer                                          1
phase detector                                            1
loop filter, new NCO step                                 1
main-tap delay and pairing, three samples                 1.5 to 4
total                                                     9.5 to 13
========================================================  =========

The second sample of an interpolator cycle uses a new step in the cycle it
arrives, and the first sample one cycle later through the phase register.
Three samples take 2.3 cycles on average at 4x DVD (1.31 samples a cycle) and
24x CD (1.30), 1.5 cycles at 160 Mb/s, and up to 4 when a pair waits for FIFO
data. The stage registers advance on every cycle, so FIFO-empty cycles add
only through that spacing.

The reference model counts per sample, from the cycle in which a sample is
taken to the first cycle whose NCO phase reflects that sample's error, after
lock, with 7 pairs arriving in every 8 cycles (``python3 model/run_long.py
latency``). That count places the phase register after the loop filter for
every sample, so it is one cycle longer than the definition above when the
sample is the second of its cycle.

The testbench measures the loop on the RTL in its ``latency`` run. It
follows every interpolator sample from the cycle in which it is taken to the
cycle in which the loop filter takes the phase error of the pair that holds
the sample two places later, whose main tap it is. With LMS_EN at 0 the taps
keep their reset values, and the run checks that each equalizer output
equals the interpolated sample two places earlier, so the pairing is proved
by value. It counts in both ways: per sample as the model does, and per step
change, from every cycle whose step moved a sample to the cycle in which the
responding step is in use. The run reads signals inside the design, so it is
built with ``LOOP_PROBES`` defined and is not one of the sign-off bench's
runs. The figures below, in core cycles, come from that run with
``+latency_cycles=150000`` (150,000 cycles after lock at each rate). The
default 30,000 cycles give the same worst cases and means within 0.01.

========================  ====================  ====================  ====================
rate                      model, per sample     RTL, per sample       RTL, per step change
                          (mean, worst)         (mean, worst)         (mean, worst)
========================  ====================  ====================  ====================
4x DVD, 104.6 Mb/s        10.91, 13             10.91, 13             10.58, 12
24x CD, 103.7 Mb/s        10.92, 13             10.93, 13             10.60, 12
159.84 Mb/s               10.25, 11             10.25, 11             9.50, 10
========================  ====================  ====================  ====================

The per-sample counts of the RTL and the model agree within 0.01 cycles on
the mean and exactly on the worst case. At 4x DVD the worst step change takes
12 cycles: 2 until the first sample that it moves is taken (the phase
register and one cycle without a sample), 2 more until the pair holding the
sample two places later is complete, 3 in the interpolator, 3 in the
equalizer and slicer, 1 in the phase detector and 1 in the loop filter. The
loop therefore meets 13 cycles with one cycle to spare. The per-sample count
reaches 13 in 0.2% of samples at 4x DVD and 0.5% at 24x CD. Any further
register in the loop needs a register taken out elsewhere.

Phase detector
~~~~~~~~~~~~~~

The tentative bit of y_m is its sign, and with the main tap at index 2 it is
the NRZ bit b_(m-2). An edge at m is a change of tentative bit after at least
three equal ones. Since every run is at least 3T, the five-bit patterns of the
two samples around the edge are then known (pppqq and ppqqq), and their fixed
target levels are -144 and +144 on a rising edge and the reverse on a falling
one. The phase error is the sum of the two samples' errors against those
levels, negated on a rising edge, so a positive error means sampling early and
the step must grow. It needs no look-ahead, and a pair holds at most one edge.

The reference comes from the fixed target levels, never from the adaptive
ones. "A novel read channel for signal waveform modulation multi-level disc"
(Section 2.2) regenerates it from the Viterbi detector's adaptive table. We do
not, because adaptive levels can absorb a slow phase shift as mark-edge shift,
and the loop then lets the phase drift with nothing to hold it.

Loop filter and NCO
~~~~~~~~~~~~~~~~~~~

The filter updates once per valid pair. The proportional term is the phase
error times 256 shifted right by KP_SHIFT, in step LSBs. The integrator holds
the step with 26 fraction bits and adds the phase error times 256 shifted
right by KI_SHIFT, and saturates at 0 and at 2^28 - 1. The new step is the
saturated integrator truncated to the step LSB plus the proportional term,
clamped to the u2.14 range. The reset gains are KP_SHIFT 8
and KI_SHIFT 5.

From release 1.1 the ring reads the integrator as the register LOOP_FREQ: the
saturated integrator truncated to the step LSB (bits 27 to 12), which is the
step without its proportional term. It reads 0x0000 and 0xFFFF at the two
clamps. The value is taken in the core cycle that serves the read, as for
every register, and needs no flop of its own.

The interpolator is a cubic Lagrange filter through four ADC samples, with the
fractional position quantized to 7 bits and the weights tabulated in units of
2^-9 so that their sum is exact. It pops a pair from the FIFO only when it can
use it, so before lock it never takes more than its step asks for.

Frequency acquisition
~~~~~~~~~~~~~~~~~~~~~

Frequency acquisition works on the FIFO output at ADC rate, outside the loop,
in the manner of the same paper's Section 2.2. It locates the sign changes of
the raw samples to a quarter sample and measures runs in quarter samples.
Marks are found against a peak. For DVD the peak is the longest plausible run
(the 14T run against 11T at most in data), and a candidate is a run of at
least 7/8 of it. For CD the peak is the largest sum of two plausible runs in a
row, and a candidate is a pair whose sum is at least 31/32 of it, each run
being over 7/16 of it, since data never hold two 11T runs in a row. The peak
rises at once to any longer run or pair. Every candidate that becomes the
reference, whether its spacing is accepted or not, brings the peak down to
it (DVD) or half way to it (CD), so that the peak follows a faster disc. A
candidate counts only once the peak has held for one frame, so that it comes
from a mark.

A spacing between candidates is accepted within 1/16 of the spacing that the
mark's own run predicts (1488/14 of it for DVD, 588/22 of the run pair for
CD). At 4x DVD a frame is 1991 ADC samples, so a hidden mark (3982) or a false
14T (about half a frame) falls outside the window. A shorter spacing is
ignored and a longer one becomes the new reference. The counter saturates, so
a blank stretch cannot wrap it, and a reference whose counter saturates is
dropped. While no reference is held, a peak that no run has reached for 16,383
quarter samples is dropped as well. A mark reaches its peak once a frame,
under 9,000 quarter samples apart at every supported rate, so only a peak set
by noise or a defect above the marks' reach is dropped, and acquisition starts
again on the marks. After two accepted spacings in a row that agree within
1/256, the detector loads the step and the loop integrator and hands over
(LOCKED rises). It never writes the step while locked. Four accepted spacings
in a row more than 1/64 away from the NCO step unlock it. A format change
applies at the next candidate and restarts acquisition.

The step resets to 1.338 samples a bit (4x DVD). Hand-over comes at most
eight frames after acquisition starts on a clean disc, about five frames at
4x DVD, 24x CD and 159.84 Mb/s. Acquisition covers channel rates from 93 to
160 Mb/s, and other rates are not supported. The plausible-run windows set
the bottom of the range, since the CD mark's 11T runs leave them below about
91 Mb/s and the DVD mark's 14T run below about 89 Mb/s.

Detector
--------

Add-compare-select
~~~~~~~~~~~~~~~~~~

The two-step recursion closes in one core cycle and cannot be pipelined. Each
``acs_slice`` holds one state's path metric register, the adders for its
predecessors, the comparators and the select. The 18 two-step sums are
registered in the branch-metric unit and placed next to the slices, so the
loop is one add, one compare and one select.

The one-step metric halves abs(y - level), squares it, shifts it right by 7 and
saturates at 127, which it reaches 256 away from the level. Against a
floating-point Viterbi detector on the same samples (399 kbit per point), the
RTL made 11 errors where the ideal detector made 11 at a noise sigma of 60
units, and 91 against 76 at 70. An earlier scaling that saturated at 128 made
ten times as many. Path metrics wrap, and
comparisons take the difference modulo 2^w, so no normalization sits in the
loop. The modulo comparison is exact while any two compared metrics differ by
less than 2^(w-1). In this trellis every state can be reached from every state
in exactly 8 steps, so the spread of the metrics is at most 8 x 127 = 1016,
and a compared pair adds at most one two-step branch of 254. The bound of 1270
is under 2^11, so 12-bit path metrics suffice.

Survivor memory and traceback
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each pair's 10-bit decision word is written as one column, 5 bits to each
width slice. Each slice is duplicated, one copy for each traceback pointer
(``u_surv_a0`` and ``u_surv_a1`` for pointer A, ``u_surv_b0`` and
``u_surv_b1`` for pointer B). Port 0 of every macro writes the new column,
port 1 is read by its pointer.

A pointer traces 2L columns, L to merge and then L to decode, and the two
pointers start L columns apart, so between them they decode one block of L
columns every L pairs. The decoded block comes out newest first, and a LIFO
sends it on oldest first. A column decoded in the second half of a trace that
started at pair T leaves at pair T + 2L + its place in the block, so every
column's final latency is exactly 4L pairs.

We take L = 48 pairs, a merge depth of 96 bits, nearly seven times the
longest run (the 14T of a DVD mark), which leaves room under the limit on D
below. The macro is addressed modulo 192 (four
blocks of 48 columns). The kit has no shallower 8-bit macro, so 832 of the
1024 words stay unused. The 192 follows from the pointers. Step j of a trace
(j = 0 to 2L - 1) reads column T - 1 - j while column T + j is written. The two
never meet, because 2j + 1 is odd, and the column read is overwritten only
192 pairs after it was written, which needs 2j + 1 < 192, so j < 96 = 2L.

The traceback state update takes the macro's read data straight into a mux and
the state register within one cycle. This is the least certain path in the
block, since the macro's read is timed from the falling edge and its Liberty
is typical only. At 80 MHz the data arrive 6.25 ns plus 0.44 ns (0.49 ns with
a 10% derate) after the rising edge. The state flops are scan flops with an
asynchronous set or reset, whose setup at the slow corner is about 0.68 ns, so
after 375 ps of uncertainty 4.7 ns remain. We require 1.5 ns of that as slack,
which leaves 3.2 ns for the state logic. Even if the read time scaled by 2.1
from typical to slow like the standard cells, 2.7 ns would remain. The state
logic is placed at the port 1 pins.

After placement, with ideal clocks and estimated wires at the slow corner, the
worst such path (``u_surv_a0`` to a state flop of pointer A) has five cells
and a wire buffer, 0.94 ns, and +3.82 ns of slack. Every figure on this path
rests on the typical-only macro Liberty and is an estimate.

Decision latency
~~~~~~~~~~~~~~~~

The final decision latency D runs from the equalizer output of pair n to the
final bits of pair n, in pairs. It is 4L plus the pipeline registers of the
branch metrics, the ACS, the survivor write, the LIFO and the return path. The
delay lines are 256 words deep and are read D pairs after they were written,
so D must not exceed 255, which leaves 255 - 192 = 63 pairs for the registers.
An elaboration-time check in ``traceback`` enforces it.

=====================================  =====
part                                   pairs
=====================================  =====
branch metrics                         3
ACS register                           1
survivor write                         1
traces and LIFO, output register       192
included (4L)
D                                      197
=====================================  =====

D = 197 leaves 58 pairs below the limit. The final bits of pair n appear in
the cycle after the equalizer output of pair n + D.

Adaptation
----------

Both delay lines are written with the same pair at the same address when the
equalizer output pair is valid. ``u_dly_in`` takes the two newest equalizer
inputs and ``u_dly_out`` the two equalizer outputs, each with a sequence tag.
They are read D pairs later, so the read word of pair n meets the final bits of
pair n. The tag is the pair count modulo 256, and a mismatch with the
detector's own count sets TAG_ERROR (and fires an RTL assertion). The read
address trails the write address by D - 1 = 196, because the read word is
registered one cycle before it is used, so a read and a write never meet on
one address.

Reference levels
~~~~~~~~~~~~~~~~

Each sample's final five-bit pattern selects one of the 12 levels, and the
level moves toward the delayed equalizer output. In accumulator units the
update is round((64 y - level) / 2^REF_SHIFT), saturated to 16 bits. An
update takes one REF_SHIFT, the one in force on the clock edge after its pair
is decided, for its rounding, its shift and the REF_SHIFT 0 rule below, so a
ring write of REF_SHIFT takes effect from one update to the next. This
follows "Improved partial response maximum likelihood method combining
modulation code" (Section 2.3) and lets the detector follow mark-edge shift on
recordable discs. A pair's updates are computed from the levels with every
earlier pair's update in them. A level is read three clock edges before its
update lands, so the updates of the two pairs ahead, still in flight, are
taken off the error. A pattern decided in consecutive pairs therefore moves
its level as one update after another would. When both samples of a pair
select the same level, both updates are taken from the level before the pair
and summed, so at REF_SHIFT 1 the level lands on the mean of the two samples,
to within one accumulator unit. At REF_SHIFT 0 one update alone moves the
level by its whole error, and such a pair takes only the newer sample's
update, because the sum would reflect the old error instead of removing it. At
every REF_SHIFT a level thus stays within the spread of the recent samples of
its pattern. A pattern that the trellis does not allow (possible where two
decoded blocks join) updates nothing. A level changes on the fourth clock edge
after the final bits arrive, and the first two pairs after reset update
nothing, since their history is incomplete. The levels adapt only while REF_EN
and LOCKED are both 1, since decisions taken while the rate is still wrong
pull them away. The reset REF_SHIFT is 8.

Equalizer adaptation
~~~~~~~~~~~~~~~~~~~~

The LMS error is taken against the fixed target levels L(p), never against
the adaptive levels, so the equalizer keeps the target shape while the levels
absorb what remains. The LMS rebuilds the tap window from consecutive
``u_dly_in`` words and uses the sign of the error.

An unrestricted LMS and the timing loop can trade a phase shift for a
fractional delay in the taps, and every such trade is an equilibrium. We build
every update from second-difference atoms, each of which adds a multiple of
(1, -2, 1) to three neighbouring taps. Every atom has sum 0 and first moment
0, so

* sum c_k, the DC gain, stays exactly as it was, and
* sum k c_k, and with it the tap centroid, stays exactly as it was.

Those two sums alone do not hold the sampling phase. With all TAPS - 2 atoms
free, the reference model kept both sums exact over a long read at 2 LSB of
noise, but the outer taps took an alternating pattern that restored the first
moment while the main lobe moved, and the sampling phase walked from -0.01 to
+0.21 T. The LMS therefore moves only along two combinations of atoms, both
even about the main tap:

=======  ========================  =========================================
name     taps                      shape
=======  ========================  =========================================
outer    MAIN_TAP - 2 to + 2       (1, -2, 2, -2, 1), the atoms at MAIN_TAP - 1
                                   and MAIN_TAP + 1 tied
inner    MAIN_TAP - 1 to + 1       (1, -2, 1)
=======  ========================  =========================================

From reset (tap 2 = 1.0, others 0) the taps stay symmetric about tap 2, so
the equalizer keeps a linear phase and cannot move the sampling instant. The
same read then held the phase within 0.004 T. The price is that the LMS cannot
correct odd ISI such as disc tilt, which the timing loop absorbs by settling
where its detector nulls. Taps outside MAIN_TAP - 2 to MAIN_TAP + 2 change
only by ring writes.

The gradient of an atom is the sum, over the two samples of a pair, of the
error's sign times the input's second difference at that position. It is
shifted right by LMS_SHIFT with rounding half away from zero and added to an
8-bit residue below the tap LSB, so that steps smaller than one LSB still add
up. An update that would overflow any tap is dropped whole, which keeps the
sums exact. Updates run only while LOCKED is 1, start once (TAPS + 1) / 2
pairs have filled the window, and reach the taps 6 cycles after the delayed
pair. The reset LMS_SHIFT is 2. A ring write to a tap changes the sums by
exactly what it writes.

Clocks and resets
-----------------

==========  =========  ===================  ===============  ==========================
clock       period     sinks                insertion        skew
==========  =========  ===================  ===============  ==========================
clk_core    12.5 ns    3,160 flops, 12      under 3.5 ns     under 0.6 ns
                       macro pins, 55
                       clock gates
clk_adc     14.285 ns  170 flops            1.0 to 2.0 ns,   per lane under 400 ps,
                                            capture flops    lane to lane under 800 ps
clk_ring    50 ns      190 flops
==========  =========  ===================  ===============  ==========================

The flop counts are those of the first synthesis, split by the hierarchy
that each domain owns.

The three clocks are asynchronous to one another. In ``shift`` all three run
at 25 MHz. clk_core enters on the north edge over the column between
``u_dly_in`` and ``u_surv_a0`` (x about 1195 um). Its farthest sinks are about
650 um down and 1430 um east of the pin, so its trunk is designed (a spine
down that column and along the middle band) rather than left to the stock
tree, which was estimated at 3.2 to 3.5 ns on this die.

The ADC lanes are launched 2.0 to 5.0 ns after the clk_adc edge at the pin and
captured on the next edge. Data are therefore stable at the pin from 5.0 ns to
16.3 ns, and with 1.0 to 2.0 ns of insertion the capture edge falls at 15.3 to
16.3 ns. Hold is the tight side. The pin-to-D delay must exceed the insertion
minus 2.0 ns plus the flop's hold and 50 ps, which the insertion's upper bound
keeps small, while setup has about 9 ns to spare. The capture flops sit beside
the pins so that each lane's spread of pin-to-D minus pin-to-CK stays under
400 ps.

Crossings
~~~~~~~~~

Every crossing is bounded by ``set_max_delay -ignore_clock_latency`` of
12.5 ns (one clk_core period) with ``set_false_path -hold``, never by a clock
group. The bound keeps a Gray pointer's bits, and any held data word, settled
within one cycle of the fastest receiving clock.

=================================  ================  ===================================
signals                            direction         method
=================================  ================  ===================================
FIFO write pointer (Gray, 4 bits)  adc to core       ``sync_2ff``
FIFO read pointer (Gray, 4 bits)   core to adc       ``sync_2ff``
FIFO storage                       adc to core       read behind the synchronized pointer
writer_ready, overflow             adc to core       ``sync_2ff``
reader_ready                       core to adc       ``sync_2ff``
ring request                       ring to core      two ``sync_2ff`` in series (4 flops)
ring hold registers                ring to core      captured on the synchronized request
acknowledge, core_ready            core to ring      ``sync_2ff``
read-data hold register            core to ring      stable while acknowledge is high
ring_ready                         ring to core      ``sync_2ff``
=================================  ================  ===================================

Resets
~~~~~~

Each domain has its own reset pin, asserted asynchronously and released
through its ``reset_sync`` after two edges of its clock. A foreign reset never
clears running flops in clk_core or clk_ring. A domain that must know about
another domain's reset receives that domain's ready level (a flop that is 0 in
reset and set after release) through a ``sync_2ff`` and uses it
synchronously. The one exception is the FIFO's write side, which either
rst_adc_n or rst_core_n clears asynchronously, so that the rule holds with
clk_adc stopped.

* rst_adc_n alone clears the FIFO write side and writer_ready. The write
  pointer is cleared only after writer_ready has been low for 4 clk_adc cycles
  (57 ns), longer than the core's 2-flop synchronizer needs (at most 37.5 ns),
  so the reader already shows empty and holds its pointer at 0 when a pointer
  bit moves. writer_ready returns once the synchronized reader_ready is high.
  The core then sees writer_ready rise, gets a one-cycle restart, sets
  RESTARTED and restarts frequency acquisition. Configuration is kept.
* rst_core_n alone clears every clk_core flop, the registers included, and the
  FIFO write side. The ring node sees core_ready low and answers frames for
  this node with status 0x82 without raising a request.
* rst_ring_n alone clears the ring node's handshake and answer logic, but not
  its forwarding path, so frames keep passing. The core sees ring_ready low
  within 3 cycles and drops a pending request. The request synchronizer is 4
  flops deep against ring_ready's 2, so the core sees the reset before the
  cleared request can look like a new one. A write whose request was already
  seen may land up to 4 clk_core cycles after rst_ring_n falls, and none
  later. Configuration is kept.

ring_ready also falls while the node sees the core in reset, and the core
sets core_ready after its own reset only once it has seen ring_ready low and
the request low. A request taken before a core reset can therefore never be
served after it. The request and acknowledge synchronizers have no reset, so
each side follows the other's level through its own reset.

The outcome at every port is tabled in the interface document. In
``test_mode`` the synchronizers and reset synchronizers are bypassed.

Test
----

The block has full scan with clock gating. Every flop except the synchronizer
first stages is a scan flop. The eight chains never mix domains, so no lockup
latches are needed, and ``scan_en`` drives the test enable of every clock
gate.

=====  ========  ===============================================  ============
chain  clock     contents                                         length
=====  ========  ===============================================  ============
0-5    clk_core  core logic, in six strips across the die         about 527
6      clk_adc   capture, FIFO storage and write side             about 170
7      clk_ring  ring node                                        about 190
=====  ========  ===============================================  ============

======  =======  =========  ===========================
mode    scan_en  test_mode  clocks
======  =======  =========  ===========================
func    0        0          80, 70 and 20 MHz
shift   1        1          all three at 25 MHz
======  =======  =========  ===========================

Both pins are set by case analysis in each mode. A shift of the longest chain
takes about 530 x 40 ns = 21 us. The chains are stitched by location after
global placement.

The first synthesis has 55 clock gates on the registers that load on a
common enable (tap line, coefficients, levels, bit histories, survivor
pointers, configuration). No gated group is smaller than 8 flops.

Floorplan
---------

Outline
~~~~~~~

The outline is a 2:1 rectangle, wider than tall, so data flow west to east
along the long side. Utilization counts placed cells, taps and macros over the
core area, after scan replacement and before the clock tree, and starts at
48%. The plan sized the outline from an estimate of the cell area. The flow
now sizes it from the synthesized netlist (``flow/floorplan_size.tcl``). The
table follows the netlist until RTL freeze, when the outline is frozen.

======================================  ===============  ==================
item (mm2)                              plan (estimate)  first synthesis
======================================  ===============  ==================
standard cells                          0.50             0.375
scan twins of 3,498 flops               in the above     0.022
tap cells                               0.04             0.032
four 1024x8 macros, 455.3 x 446.46 um   0.813            0.813
two 256x32 macros, 479.78 x 397.5 um    0.381            0.381
placed total                            1.734            1.623
core at 48%                             3.61             3.382
======================================  ===============  ==================

The figures in this section come from the placement of the RTL at 9 taps
before the equalizer's carry-save tree (64,934 logic cells). The outline is
recomputed from each synthesis until RTL freeze, and the README gives the
latest. That synthesis has 66,469 cells (64,934 logic cells and the rest
buffers and ties) and the core needs 25,845 tap cells. The die is
exactly 2:1. The core keeps about 10 um from the west and east edges and 4
rows (10.88 um) from the north and south edges, and its height is a whole
number of rows, so

* core, 2612.80 x 1294.72 um (476 rows), origin (10.12, 10.88), and
* die, 2632.96 x 1316.48 um.

After detailed placement the design area is 1,635,388 um2, still 48%, so
repair added 0.7%.

Macro rows and bands
~~~~~~~~~~~~~~~~~~~~

Every macro writes on one side and reads on the other, and has address and
control pins on both narrow sides, so it needs channels on all four sides. We
place the macros in a north row and a south row, each 60 um in from its core
edge, snapped to rows away from the edge. The north row is mirrored (MX) and
the south row is not (R0), so the read data and low read-address pins of every
macro face the middle band, and the write data face the edge channel. The
decision words are only 5 bits per macro, while the read data feed the
traceback's critical path, so the read side gets the band.

The edge channels come to 62.56 um (south) and 62.18 um (north). The middle
band is what is left between the rows:

* between survivor macros, 1294.72 - 62.56 - 62.18 - 2 x 446.46 = 277.06 um,
  and
* between delay lines, 1294.72 - 62.56 - 62.18 - 2 x 397.5 = 374.98 um.

Side pins need vertical channels of at least 60 um. Port 0 address and
control sit on the west side of each macro, and port 1 high address, chip
select and clock on the east side. On the 256x32 macro, read address bits 4
to 7 sit on the write edge, so for the delay lines those four bits are routed
around the macro through the side channel.

The macro x positions are the plan's, scaled by the core width
(2612.8 / 2690) and snapped to sites. In die coordinates:

====================  ===================  ==========================  ===================
x (um)                north row (MX)       middle band                 south row (R0)
====================  ===================  ==========================  ===================
10.12 to 554.30       none                 capture and FIFO at the     none
                                           west pins, interpolator,
                                           timing loop, equalizer
554.30 to 1034.08     ``u_dly_in``         LMS, reference levels,      ``u_dly_out``
                                           coefficients
1034.08 to 1370.34    none (clk_core,      branch metrics and the      none
                      rst_core_n pins)     ACS region
1370.34 to 1825.64    ``u_surv_a0``        traceback pointer A         ``u_surv_a1``
1825.64 to 1886.00    channel              channel                     channel
1886.00 to 2341.30    ``u_surv_b0``        traceback pointer B         ``u_surv_b1``
2341.30 to 2622.92    none                 LIFO, output, east pins     none
====================  ===================  ==========================  ===================

The 60.36 um channel between the survivor pairs carries both pointer A's
port 1 side pins and pointer B's port 0 side pins.

The eight ACS slices are kept together in one placement region, the middle
band of the column between ``u_dly_in`` and ``u_surv_a0``, one halo (5 um)
clear of the macros around it. The region is (1039.1, 525.0) to
(1365.3, 791.5), 326 x 267 um, and holds the 5,105 cells of ``u_acs``
(0.016 mm2). Each slice reads every predecessor's metric and the shared branch
sums, so the slices must not spread along the band.

The macros keep a 5 um hard halo. The edge channels and the channels between
neighbouring macros have no cell rows, so they stay free for the routes to
the side and outer pins.

Pins
~~~~

=====  ===================================================  =============================
edge   pins                                                 place
=====  ===================================================  =============================
west   ``clk_adc``, ``adc_even[7:0]``, ``adc_odd[7:0]``,    mid-height, 5.44 um pitch,
       ``rst_adc_n``                                        clk_adc between the lanes
north  ``clk_core``, ``rst_core_n``                         x about 1195
north  ``clk_ring``, ``rst_ring_n``, ``ring_in_*``,         x 204 to 496
       ``ring_out_*``
east   ``demod_data[15:0]``, ``demod_valid``,               middle of the edge
       ``demod_sync``
south  ``scan_en``, ``test_mode``, ``scan_in[7:0]``,        x 107 to 496
       ``scan_out[7:0]``
=====  ===================================================  =============================

The even lane sits above clk_adc and the odd lane below it, bit 0 nearest
the clock, so that every capture flop is close to the clock pin and both lanes
see the same clock path. West and east pins are on met3, north and south pins
on met2. Signals route on met1 to met4, and met5 carries power only.

Power
-----

The grid has met1 rails along the rows, met4 vertical straps and met5
horizontal straps. A macro grid joins each SRAM's met4 ring sides to the met5
straps that cross them. The met4 straps stop at the macro halos, since the
macros block met1 to met4. The block is fed at the ends of its met5 straps on
the west and east edges, where the chip's ring meets it, and the block's
supply pins are those strap ends.

======  ==========  ==========  ==============  =======================
layer   direction   width       pitch per net   role
======  ==========  ==========  ==============  =======================
met1    horizontal  0.48 um     5.44 um         rails on the cell rows
met4    vertical    1.6 um      27.14 um        rails to met5
met5    horizontal  1.6 um      27.2 um         feed from west and east
======  ==========  ==========  ==============  =======================

IR estimate
~~~~~~~~~~~

The limit is 3% of each rail, 54 mV at the 1.8 V at which static drop is
judged. We estimate the drop on VDD (VSS is the same by symmetry).

=========================================  ====================
quantity                                   value
=========================================  ====================
six SRAM macros at 6 mW                    36 mW
logic (3,500 flops with their clock,       25 mW (estimate)
63,000 other cells)
total current at 1.8 V                     34 mA
met5 straps per net (1294.72 / 27.2)       47
current per strap                          0.72 mA
strap resistance, 0.0285 ohm/sq x          46.9 ohm
2632.96 / 1.6
centre drop, uniform load fed at both      4.2 mV
ends (I R / 8)
=========================================  ====================

The load is not uniform. The 16 straps across a macro row carry that row's
three macros (18 mW, 0.63 mA per strap) as point loads at the ring sides, on
top of their share of the logic. A one-dimensional solution of such a strap
with the placed macro positions gives 6.1 mV, the worst point being at the
west side of ``u_surv_a0``. A met1 rail segment of 27.14 um between met4
straps, even at three times the average logic density, drops under 0.01 mV,
and so does a met4 segment between met5 straps. The via stacks carry a few
microamperes each. We therefore expect under 10 mV (0.6%) against 54 mV. The
logic figure will be replaced by the sign-off power from the workload's
activity.

The drop of the chip's own grid adds to ours, and the chip's share comes on
top of the 3% that this block is given.
