Pollux-PRML interface
=====================

Pollux-PRML has three neighbours. The ADC's two sample lanes arrive on the
west edge with their own clock, the demodulator takes 16-bit words of channel
bits on the east edge, and the chip's register ring passes through the north
edge. This document gives what is seen at those ports and in the registers,
with every number that a testbench needs.

Ports
-----

==================  ===  =====  ==========  =====  ==========================================
port                dir  width  clock       edge   meaning
==================  ===  =====  ==========  =====  ==========================================
``clk_adc``         in   1                  west   forwarded sample clock, 70 MHz
``adc_even``        in   8      clk_adc     west   s8, older sample of the pair
``adc_odd``         in   8      clk_adc     west   s8, newer sample of the pair
``rst_adc_n``       in   1      async       west   ADC domain reset, active low
``clk_core``        in   1                  north  core clock, 80 MHz
``rst_core_n``      in   1      async       north  core domain reset, active low
``clk_ring``        in   1                  north  register ring clock, 20 MHz
``rst_ring_n``      in   1      async       north  ring domain reset, active low
``ring_in_data``    in   8      clk_ring    north  ring byte from the previous node
``ring_in_frame``   in   1      clk_ring    north  high for each byte of a frame
``ring_out_data``   out  8      clk_ring    north  ring byte to the next node
``ring_out_frame``  out  1      clk_ring    north  high for each byte of a frame
``demod_data``      out  16     clk_core    east   channel bits, oldest in bit 15
``demod_valid``     out  1      clk_core    east   one cycle per word
``demod_sync``      out  1      clk_core    east   the word starts a frame
``scan_en``         in   1                  south  scan shift enable, clock-gate test enable
``test_mode``       in   1                  south  bypasses synchronizers and reset
                                                   synchronizers
``scan_in``         in   8      per chain   south  chains 0 to 5 clk_core, 6 clk_adc,
                                                   7 clk_ring
``scan_out``        out  8      per chain   south  chain outputs
==================  ===  =====  ==========  =====  ==========================================

Every input and output is launched and captured on the rising edge of its
clock.

=====================  ======  ==================================================
ports                  mode    delay
=====================  ======  ==================================================
``adc_*``              func    input 2.0 ns min, 5.0 ns max from clk_adc at its pin
``ring_in_*``          func    input 25 ns max
``ring_out_*``         func    output 25 ns max
``demod_*``            func    output 5.6 ns max
``scan_in``            shift   input 10 ns max
``scan_out``           shift   output 10 ns max
any other port         any     25% of the mode's clock period
=====================  ======  ==================================================

Inputs are driven by ``sky130_fd_sc_hd__buf_4`` and outputs load 20 fF.

ADC lanes
---------

Every rising edge of clk_adc carries one pair (140 MS/s in all), with no valid
flag. ``adc_even`` holds the older sample and ``adc_odd`` the newer one, both
two's complement. The front end scales the signal so that a sample at a
channel-bit instant is 3 x sum h_k (2 b_(n-k) - 1) LSB for the target
h = (4, 9, 12, 9, 4), so within +-114.

A pair is accepted into the sample FIFO while the write side is ready and the
FIFO is not full. A pair that arrives when the FIFO is full is dropped and sets
STATUS.FIFO_OVERFLOW. While RUN is 1 the core drains the FIFO faster than the
ADC fills it at every channel rate below 160 Mb/s, provided the step of the
last hand-over was taken below 160 Mb/s, so an overflow then means a fault.
After the channel has run above 160 Mb/s, the block may not lock again near
the ceiling until a core reset.

Demodulator word
----------------

Channel bits
~~~~~~~~~~~~

``demod_data`` carries NRZI channel bits, where 1 is a transition. Channel bit
n is b_n xor b_(n-1) of the detector's final NRZ bits. The conversion runs on
across words and syncs, and b_(-1) is 0 after a core reset. Bit 15 of a word is
the oldest bit. ``demod_valid`` is high for one cycle per word, and
``demod_sync`` is high only together with ``demod_valid``. ``demod_data`` is
meaningful only while ``demod_valid`` is high.

The detector retires at most two bits per core cycle, so full words are at
least 8 cycles apart. A word cut short by a restart can follow the previous
word in the next cycle with a valid pair.

Frames and sync marks
~~~~~~~~~~~~~~~~~~~~~

=======  ============  =============  ===========  ==============================
format   frame         sync mark      words        last word
=======  ============  =============  ===========  ==============================
DVD      1488 bits     14T then 4T    93           full
CD       588 bits      11T then 11T   37           12 bits in [15:4], zeros in
                                                   [3:0]
=======  ============  =============  ===========  ==============================

A run is the distance between two transitions. Data runs are 3T to 11T, and
CD data never has two 11T runs in a row. The first sync bit of a frame is the
transition (NRZI 1) that starts the 14T run (DVD) or the first 11T run (CD),
and it is the frame's first bit. On the final NRZ bits, the output unit finds a
DVD mark as a run of exactly 14 equal bits and a CD mark as two consecutive
runs of exactly 11.

Packing
~~~~~~~

Packing restarts at every accepted mark. ``demod_sync`` marks the word whose
bit 15 is the first sync bit, so every word flagged at a mark has bit 15 set.
A DVD frame is 93 full words. A CD frame is 36 full words and a 37th that
carries its 12 remaining bits in [15:4] with zeros in [3:0].

The output unit protects the frame alignment against lost and false marks.
The position of a bit is its distance in channel bits from the last restart
bit, and the next frame's first bit is due at position F, 1488 for DVD and 588
for CD in the format taken at the last restart.

* Searching, from a core reset until the first mark is accepted and again
  after 3 flywheel restarts in a row, every detected mark is accepted.
* Tracking, otherwise, a mark is accepted only if its first bit lies at
  position F - 8 to F + 8. Any other mark is ignored. It causes no restart and
  is not counted.
* An accepted mark restarts packing at its first bit. The part-filled word
  leaves with its bits at the top and zeros below (the rule that gives the CD
  frame's 37th word), the new word is flagged, FRAME_COUNT increments and
  FORMAT is taken. A mark accepted early shortens the frame, and one accepted
  late lengthens it.
* If no mark is accepted up to position F + 8, packing restarts at position F
  anyway (the flywheel). That word is flagged with ``demod_sync`` too,
  STATUS.SYNC_MISSED is set and FORMAT is taken. The next mark is then due F
  bits after that restart.
* When two marks fall in one window the first is accepted, and the second,
  then near position 0, is ignored.
* No word leaves before the first accepted mark after a core reset.

A slip of more than 8 bits therefore costs three flywheel frames at the old
spacing, after which the next mark realigns the words. The output unit
detects marks 8 bits ahead of the packing point, so the flywheel can still
restart at position F after waiting to F + 8. It holds 32 bits (16 pairs) of
look-ahead for this. FRAME_COUNT and SYNC_MISSED change when the restart is
decided, up to 24 channel bits before its flagged word leaves, and earlier
while no pairs arrive.

Register ring
-------------

Frames
~~~~~~

The ring runs on clk_ring, one byte per cycle. ``ring_in_frame`` is high for
each of the six bytes of a frame, and at least two idle cycles (frame low,
data 0) separate frames.

====  ================================================================
byte  content
====  ================================================================
0     node address, this node answers 0x50
1     command, 0x01 write, 0x00 read
2     register address
3     data[15:8], sent as 0x00 on a read, replaced by this node only on a
      read (command 0x00), errors included. A write or an unknown command
      leaves it as it came.
4     data[7:0], as byte 3
5     status, sent as 0x00 and replaced by the addressed node
====  ================================================================

Every byte and its frame bit, idle cycles included, leave on ``ring_out``
exactly 8 clk_ring cycles after they entered. A byte sampled at rising edge k
appears on ``ring_out`` after edge k + 8, from a register. Frames for other
nodes pass unchanged.

=======  ==========================================================
status   meaning
=======  ==========================================================
0x81     done
0x82     core in reset (core_ready low when byte 2 was taken)
0x83     no answer in time
0x84     unknown command or unmapped address
=======  ==========================================================

The node checks a frame for itself when it takes byte 2, in this order. An
unknown command or an unmapped address gives 0x84 (the node decodes the map
itself and raises no request), then a core in reset gives 0x82, then a request
that cannot be served gives 0x83. On any error a read returns 0x0000 and a
write changes nothing.

Read and write timing
~~~~~~~~~~~~~~~~~~~~~

A read raises its request once byte 2 has been taken, and the data go into
bytes 3 and 4 as they leave. A write raises its request once byte 4 has been
taken, and the status goes into byte 5. The request crosses to clk_core
through four flops, the core answers in two cycles, and the acknowledge
crosses back through two clk_ring flops. With the clocks at 80 and 20 MHz the
answer is in 4 clk_ring cycles after the request rises, and the read data and
the status leave 7 and 9 cycles after it. The four-phase handshake is idle
again 8 cycles after the request rose.

A request that finds the previous handshake still busy waits for it for up to
3 clk_ring cycles, and is then dropped with 0x83. With the minimum spacing of 2
idle cycles between frames (a frame every 8 cycles), every mix of reads and
writes is answered 0x81. A 0x83 therefore only appears when clk_core runs
slower than specified, or when a core reset arrives after byte 2 was taken.

A write answered 0x81 has landed and a write answered 0x83 has not. This holds
while clk_core runs. If clk_core stops while a request is up, the write lands
when it starts again, after its frame has left with 0x83.

The core copies the address, command and write data from the ring side's hold
registers into its own flops when it sees the request, so nothing that the
ring node does afterwards can change what lands.

A read returns the value that the register holds in the clk_core cycle in
which the core serves the request, the cycle after it copied the command. A
later change of the register does not alter the data of a frame already
answered. While the core is in reset (core_ready low when byte 2 is taken) a
read is answered 0x82 and returns 0x0000. After a core reset ends, reads are
answered 0x82 until the core has seen the request low and raised core_ready,
and then return the reset values (LOOP_FREQ 0x55A9 until the first
hand-over). A ring reset leaves the core's registers as they are, so the first
read after it returns their current values.

Register map
------------

Registers are 16 bits on clk_core, and the byte address is the register
number.

=========  ===========  ======  ==========  ========================================
address    name         access  reset       fields
=========  ===========  ======  ==========  ========================================
0x00       ID           RO      0x5052
0x01       CONTROL      RW      0x000D      [0] RUN, [1] FORMAT (0 DVD, 1 CD),
                                            [2] LMS_EN, [3] REF_EN
0x02       STATUS       RO,     0x0000      [0] LOCKED (RO), [1] FIFO_OVERFLOW,
                        W1C                 [2] RESTARTED, [3] TAG_ERROR,
                                            [4] SYNC_MISSED (sticky, W1C)
0x03       LOOP_GAIN    RW      0x0058      [3:0] KP_SHIFT, [7:4] KI_SHIFT
0x04       ADAPT_GAIN   RW      0x0082      [3:0] LMS_SHIFT, [7:4] REF_SHIFT
0x05       NCO_STEP     RO      0x55A9      u2.14 ADC samples per channel bit
0x06       FRAME_COUNT  RO      0x0000      accepted marks, wraps
0x07       LOOP_FREQ    RO      0x55A9      u2.14 loop integrator (release 1.1)
0x10+k     TAP[k]       RW      0x4000 for  s2.14 tap accumulator, k = 0 to 14,
                                k = 2,      k = 0 multiplies the newest sample
                                else 0
0x20+p     LEVEL[p]     RW      L(p) x 64   s10.6 reference-level accumulator,
                                            p = 0 to 11
=========  ===========  ======  ==========  ========================================

Unused bits read 0 and ignore writes. Every other address answers 0x84.

* A write to a read-only register or field is answered 0x81 and changes
  nothing.
* TAP[k] with k >= TAPS reads 0 and ignores writes, answered 0x81.
* STATUS clears a sticky bit where a 1 is written. A sticky bit is set by the
  rising edge of its source, and a set wins over a clear in the same cycle.
  FIFO_OVERFLOW comes from a level that stays high until the FIFO write side
  is reset, so it is reported once per such reset. RESTARTED, TAG_ERROR and
  SYNC_MISSED are set by every event.
* LOCKED is 1 while the timing loop tracks phase, from the frequency
  detector's hand-over until four accepted sync spacings in a row disagree
  with the NCO step by more than 1/64. On a clean disc the words are right
  from half a frame after LOCKED rises.
* The rate figures below hold for channel rates under the top rate. At
  159.84 Mb/s the channel must be free of rate error, as for the sample
  FIFO.
* A rate step under 1.3% is followed within 600 us, with the words wrong
  meanwhile. Either the loop pulls it in with LOCKED at 1, or the detector
  unlocks and hands over again. The loop follows a wobble of 0.21% at up to
  1 kHz and a drift of 1%/ms without a slip.
* A step of 3% or more, such as the step of the channel rate after a seek,
  is acquired again. On a clean disc LOCKED falls at most 29.3 us (16,383
  quarter samples) plus seven frames after the step, and the block hands
  over at the new rate within eight frames after that. The 29.3 us are
  spent where the new marks stay under the candidate threshold until the
  reference is dropped.
* After a step from 1.3% to 3%, the words on a clean disc are right again
  within 3 ms. Either the loop pulls the step in with LOCKED at 1, or the
  detector unlocks and hands over at the new rate. The unlock can come late
  or not at all, because the step that the spacings are judged against
  swings with the proportional term while the loop slips, and a spacing
  within 1/64 of it restarts the count of four.
* NCO_STEP is the step in use, proportional term included, so single reads
  scatter by 0.1 to 0.3% with noise while the locked frequency moves far
  less. A limit on the frequency is therefore judged on a mean of several
  reads.
* NCO_STEP reads about 0x55A0 at 4x DVD (1.338 samples per bit), 0x5663 at
  24x CD (1.350) and 0x3800 at 160 Mb/s (0.875).
* LOOP_FREQ is the saturated loop integrator truncated to the step LSB, in
  the format of NCO_STEP. It is the step without its proportional term: the
  frequency that the loop has settled on. The frequency detector loads it at
  each hand-over, and while LOCKED it moves only by the integral term, so
  single reads do not scatter as NCO_STEP reads do. While LOCKED is 0 it
  holds its value: before the first hand-over, with RUN at 0, after an unlock,
  and after the restart that follows an ADC reset or a format change. While the loop is locked,
  LOOP_FREQ equals the mean of NCO_STEP reads to within their scatter. It
  reads 0x0000 with the integrator at its lower clamp and 0xFFFF at its upper
  clamp (2^28 - 1). A core reset sets it to 0x55A9, the reset step.
* LOOP_FREQ exists from release 1.1. In release 1.0 address 0x07 is unmapped
  and answers 0x84.

The gains are shifts. The loop filter and the adaptation steps that they set
are given in the specification.

LEVEL[p] resets to the ideal level L(p) of pattern p (for example 0x8E00 for
pattern 0, -456 x 64). The patterns are listed in the specification's trellis
section.

CONTROL
~~~~~~~

* RUN = 0 stops the interpolator and holds frequency acquisition at its
  start, with LOCKED at 0. The core keeps reading the sample FIFO and drops
  every pair, so a stopped detector never sets FIFO_OVERFLOW. Setting RUN
  again restarts acquisition from the step of the last hand-over.
* FORMAT is taken by the output unit at each restart (an accepted mark or a
  flywheel restart) and, until the first accepted mark after a core reset, at
  once. The
  frequency detector takes it at its next mark candidate, or at once when it
  has no reference yet, and then restarts acquisition.
* The taps adapt while LMS_EN and LOCKED are both 1, and the levels while
  REF_EN and LOCKED are. Ring writes to them land in any case.

Resets
------

A reset of one domain alone has this effect at the ports. In every case no
port accepts a transfer while the logic behind it is in reset.

====================  ==========================  ==========================  ==========================
port                  rst_adc_n alone             rst_core_n alone            rst_ring_n alone
====================  ==========================  ==========================  ==========================
``adc_even``,         no pair accepted until the  as for rst_adc_n, the       no effect
``adc_odd``           write side sees the reader  write side is cleared too
                      ready again
``demod_valid``,      no word while no pairs      low, and no word until the  no effect
``demod_sync``        arrive, then the held bits  first detected mark after
                      and the new acquisition's   release
                      follow
``ring_in_*``         no effect                   frames for this node are    frames for this node are
                                                  answered 0x82               not answered
``ring_out_*``        no effect                   every frame leaves 8        every frame leaves 8
                                                  cycles later                cycles later, unchanged
registers             kept, RESTARTED set         all to reset values, then   kept
                                                  RESTARTED set once the
                                                  write side is ready
====================  ==========================  ==========================  ==========================

* The write side of the sample FIFO leaves reset through its own reset
  synchronizer, waits 5 clk_adc cycles with the pointer cleared, and becomes
  ready once it sees the reader ready. The first pair accepted is the one on
  the first clk_adc edge after that. Every pair that the core reads was
  written after both sides left reset.
* clk_core must run during a reset of rst_adc_n alone. The core clears its
  read pointer only when it sees writer_ready low, which lasts from the reset
  until 5 clk_adc cycles after its release. A reset that begins and ends
  while clk_core is stopped leaves the read pointer where it was, and the
  pairs that follow are read out of order.
* After rst_adc_n alone, the detector holds the pairs that it has in flight
  until new pairs arrive, so the first words after the restart carry bits
  from before it. The output unit keeps its frame position, so up to three
  flywheel restarts (with SYNC_MISSED) can follow before the search reopens
  and the next mark realigns the words. The timing loop reacquires from the
  step of its last hand-over, and LOCKED is 0 until it hands over.
* The ring node's forwarding path has no reset, so frames pass unchanged while
  rst_ring_n is low, and a frame whose byte 0 is sampled at the first clk_ring
  edge after release is served. At power-up ``ring_out`` is undefined until 9
  clk_ring edges have passed with the ring idle.
* A ring write whose request the core had already seen may land up to 4
  clk_core cycles after rst_ring_n falls, and no later. Any other request
  pending at rst_ring_n is dropped.
* After rst_core_n is released the node answers 0x82 until it sees the core
  ready again. Counting clk_ring edges from the release, a frame whose byte 2
  is taken at the first edge is answered 0x82, at the second to sixth 0x82 or
  0x81, and from the seventh 0x81. The core becomes ready only after
  it has seen ring_ready low and the request low, so no request taken before a
  core reset is served after it. A frame already taken when a core reset
  arrives is answered 0x83, or 0x81 if its answer was already in, and the
  reset then restores the register anyway.
* ``demod_data`` has no reset and is meaningful only while ``demod_valid`` is
  high.
* The scan ports are used only in ``shift``, where ``test_mode`` makes every
  reset act straight from its pin.

Meeting requests
----------------

==============================  ===========================================================
requests that meet              outcome
==============================  ===========================================================
ring write and hardware         the ring write wins for RW fields, and a hardware set wins
update of one register in       over a W1C clear of a sticky bit
one cycle
ring read and hardware          the order is free, the read returns the value of one
update of one register          cycle, before or after the update, and never a mix
two level updates of one        both are applied, summed, except at REF_SHIFT 0, where
level in one pair               only the newer sample's update is applied
ring write to a level and       the ring write wins, the update of that cycle is lost
its adaptation
ring write to a tap during      the ring write wins for that tap, and the other adapted
LMS adaptation                  taps take their update. The write changes the sum of the
                                taps and their first moment by what it writes, so
                                software clears LMS_EN first
FIFO write and read of one      never meet, the reader only reads entries whose write it
entry                           has seen through the pointer synchronizer
survivor write and traceback    never meet, the column read is never the column written
read
delay-line write and read       never meet, the read address is D - 1 = 196 behind the
                                write address
format change mid-frame         the frame in progress is packed in the old format, and
                                the new one applies from the next accepted mark or
                                flywheel restart
mark and flywheel restart       a mark accepted up to 8 bits after the due bit wins, and
near the due bit                no flywheel restart is made for it
two marks in one window         the first is accepted and the second ignored
two frames for this node        the second request waits up to 3 clk_ring cycles for the
close together                  first handshake, which is always enough at the minimum
                                spacing
==============================  ===========================================================
