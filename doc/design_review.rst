Design review
=============

The plan was reviewed twice before design work, each time by reviewers who had
no part in it and who had only the requirements and the plan. They worked
concrete cases through it, recomputed its budgets and reported only faults
that they could show. Rows R1 to R9 come from the first review and rows S1 to
S6 from the second, which checked the fixed plan. Every fix below is in the
specification, and no requirement was eased.

Bench runs are named by their ``+test=`` argument.

.. list-table::
   :header-rows: 1
   :widths: 5 34 9 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - With L = 64 every column leaves the LIFO exactly 256 pairs after it
       was written, not 3L. With the pipeline registers D is at least 258, so
       a 256-word delay line returns the pair written two pairs earlier, and
       both adaptations learn from the wrong samples.
     - serious
     - L = 48, so D = 4L + 5 = 197, under the limit of 255. The survivor
       memory uses 192 words.
     - Sequence-tag assertion in ``delay_line``, and STATUS.TAG_ERROR read at
       the end of every bench run. Elaboration check of D in ``traceback``
       and ``delay_line``. ``+test=taps`` adapts on a wide spot (strong ISI) with correct
       output.
   * - R2
     - At 4x DVD a pair is valid in 65% of cycles. Seven stages that advance
       only on valid pairs stretch the loop to 16 to 19 cycles, while a
       160 Mb/s phase step still shows 12.
     - serious
     - Stage registers advance every cycle and carry the valid flag. Only
       history registers shift on a valid pair.
     - ``+test=loopstep``, quarter-bit phase steps at 4x DVD, 24x CD and
       the full rate, with FIFO-empty cycles. ``+test=latency`` (bench
       built with ``LOOP_PROBES``) times the loop on the RTL at the same
       rates. ``python3 model/run_long.py latency``.
   * - R3
     - rst_adc_n alone at pointer 13 clears three Gray bits at once. The core
       can read 19 pairs that were never written, which can fake a 14T mark.
       With rst_core_n alone the lanes still fill the FIFO.
     - serious
     - Each side learns of the other's reset through a synchronized ready
       level (see S3). Neither side moves until the other is ready, and the
       core restarts frequency acquisition.
     - ``+test=resets``, each reset alone in mid-traffic at several pointer
       values and once with clk_adc stopped, with a pair and a read in the
       first cycle after release.
   * - R4
     - With rst_core_n held, a ring write raises a request that is never
       acknowledged. The node stalls the ring, reports a write that never
       happened, or lands it after the reset. With rst_ring_n alone the held
       address can clear while the core samples it.
     - serious
     - core_ready makes the node answer 0x82 without a request. ring_ready
       drops a pending request. The core captures address and data into its
       own flops.
     - ``+test=resets``, ring reads and writes at each handshake phase during
       each reset and in the first ring cycle after release, with no register
       change while either side is in reset.
   * - R5
     - At 4x DVD a hidden mark doubles the count to 3982 samples and halves
       the NCO step, a false 14T doubles it, a blank stretch wraps the counter
       and a format write mid-count divides a DVD count by the CD frame.
     - serious
     - Spacings are accepted only in a window around the nominal frame, the
       counter saturates, the step is set only while unlocked, and a format
       change waits for a sync mark.
     - ``+test=syncfault`` at 4x DVD, with a dropped mark, false marks and a
       blank stretch, the mean NCO step moving under 0.1% and the output
       judged throughout.
   * - R6
     - A CD frame is 36 words and 12 bits. Packed without a break, the sync
       starts at bit 3, 7 or 11 in three frames of four, which one flag per
       word cannot show.
     - moderate
     - Packing restarts at each mark. The CD frame's 37th word carries 12
       bits in [15:4] with zeros below.
     - ``+test=cd24x``, eight frames or more, every flagged word and fill bit
       checked.
   * - R7
     - A 0.1T phase shift can be matched by the taps convolved with a
       fractional delay, with the same output. Noise walks the main tap toward
       the end of the tap line over long reads.
     - moderate
     - Superseded by S4, which fixes the gain and the delay of the taps
       exactly.
     - ``python3 model/run_long.py long``, 1.5 Mbit with noise, centroid
       2.000 throughout. ``+test=taps`` reads the taps over the ring.
   * - R8
     - The floorplan did not close against the macro LEF sizes. The band was
       317 um, survivor slots were narrower than the macros, read address
       pins sat on the outer channel, and taps made the utilization 49%.
     - moderate
     - Band heights derived from the outline (277 and 375 um on the first
       synthesis), slots one macro wide with 60 um side channels, read ports
       toward the band, and a core sized with the taps.
     - ``scripts/check_floorplan.py`` in ``make ci-flow`` on the placed
       database (boxes, orientations, channels, band height, utilization 48%
       within half a point).
   * - R9
     - No failure shown. The macro's read time may scale like the cells from
       typical to slow, beyond the 10% derate, and the clk_core tree was
       estimated at 3.2 to 3.5 ns against 3.5 ns.
     - note
     - No fix to the read path, which keeps more than 1.5 ns of slack at
       the slow corner beyond the derate; its figures are marked as
       estimates. The clk_core trunk is designed by script
       (``flow/cts_trunk.tcl``) rather than left to the stock tree.
     - Sign-off timing of the routed block (run R8) puts the traceback read
       path at +3.10 ns at ss, an estimate. ``signoff/clock_report.py`` with
       sign-off's parasitics gives clk_core insertion 3.700 ns against 3.5,
       which is open (run R8).
   * - S1
     - A phase detector that compares against the adaptive levels lets the
       phase drift, because the levels absorb a slow phase shift as edge
       shift and the loop then sees no error.
     - serious
     - The reference waveform comes from the tentative bits and the fixed
       target levels.
     - ``python3 model/run_long.py drift``, fixed against adaptive
       reference over 400 kbit. ``+test=dvd4x`` tracks with level adaptation
       on.
   * - S2
     - The 13-cycle budget left out the main-tap delay and pairing. With the
       main tap at the centre that is 5 samples, 3.8 cycles at 4x DVD, so the
       loop needed 15.8 cycles.
     - serious
     - Main tap at index 2 (third newest), stages merged to 8 registers and
       the NCO phase register, and the total counted with the tap delay and
       pairing, 9.5 to 13 cycles.
     - ``python3 model/run_long.py latency`` (worst 13 at 4x DVD and 24x CD,
       11 at 159.84 Mb/s, counted per sample). ``+test=latency`` (bench
       built with ``LOOP_PROBES``) on the RTL: worst 12 cycles per step
       change at 4x DVD and 24x CD and 10 at 159.84 Mb/s, and the model's
       figures when counted per sample. ``+test=loopstep``.
   * - S3
     - A foreign reset that clears running flops asynchronously can land
       mid-cycle in the other domain and leave half-updated state, since it
       is not timed against that domain's clock.
     - serious
     - Foreign resets cross only as synchronized ready levels used
       synchronously. Only the FIFO write side is cleared by a foreign reset
       asynchronously, and its pointer clear waits 4 clk_adc cycles behind
       writer_ready.
     - ``+test=resets``. The sign-off clock-domain crossing check is to
       follow; it has not been run.
   * - S4
     - Holding the centre tap and the difference of its neighbours does not
       hold the gain or the delay, because the outer taps can still move the
       sum of the taps and their centroid.
     - serious
     - Updates built from (1, -2, 1) atoms, which keep sum c_k and sum k c_k
       exactly constant. Since those sums alone still let the phase walk
       (0.21 T in the model with all atoms), only two combinations symmetric
       about the main tap are used.
     - ``python3 model/run_long.py long`` (phase within 0.004 T) and the same
       with ``--atoms all`` for comparison. ``+test=taps`` checks both sums
       over the ring.
   * - S5
     - One missed CD mark leaves packing running on, so the next frame is
       misaligned until a mark returns.
     - moderate
     - The output restarts packing at the nominal frame length anyway, flags
       that word with demod_sync and sets SYNC_MISSED. While tracking, marks
       are accepted only within 8 bits of the due bit, so a false mark does
       not split a frame either.
     - ``+test=cd24x`` (a missing CD mark) and ``+test=syncfault`` (a missing
       DVD mark), with SYNC_MISSED read and cleared. ``python3
       model/run_long.py flywheel``.
   * - S6
     - demod_data could have carried NRZ levels, which the demodulator cannot
       read as channel bits.
     - serious
     - demod_data carries NRZI channel bits (1 = transition), b_n xor b_(n-1)
       continuous across words and syncs.
     - Every bench run checks each word against the channel bits that the
       bench wrote (``+test=dvd4x`` and ``+test=cd24x`` above all).

ECO 1: LOOP_FREQ
----------------

The plan of release 1.1's change (the specification, the interface and the
ECO plan in ``eco_loop_freq.rst``) was reviewed in the same way by a reviewer
who had no part in it and read only those documents. Rows E1 to E9 are the
result. The review read the plan as it stood in run R11; the free-site
placement and the held wires that answer E6 came after it and were not
reviewed again.

.. list-table::
   :header-rows: 1
   :widths: 5 34 9 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - The documents did not say whether the integrator moves while LOCKED is
       0, so a read after an ADC reset in mid-lock, after RUN goes 0 and 1
       again or after a format write had no defined answer.
     - moderate
     - The interface now states that LOOP_FREQ holds while LOCKED is 0 and is
       loaded at each hand-over. A hand-over load comes in a cycle in which
       LOCKED is still 0, so it never meets an integral update.
     - ``+test=loopfreq`` reads 0x55A9 until hand-over after each core reset
       and reads across an ADC reset in mid-lock. A RUN toggle and a format
       restart are not read by any run.
   * - E2
     - A read answered 0x81 across a core reset was taken to return 0x0000,
       because every clk_core flop would be cleared after the acknowledge
       was seen.
     - none
     - No change. ``response_data`` has no reset, so a frame whose answer was
       in before the reset carries the served value.
     - ``+test=resets`` resets the core in mid-traffic. A sweep of the reset
       edge in 12.5 ns steps was not run.
   * - E3
     - Placing each buffer at the centre of its pins puts it halfway along the
       0.7 mm route, leaving the integrator's own net long.
     - moderate
     - Each buffer starts on its integrator flop and each a21o and diode on
       its ``response_data`` flop, and then goes to the nearest free site
       (covering only fill, with no unchanged wire on li1 or met1 over it).
     - The ECO's netlist log gives each new cell's place and its distance
       from its start; the farthest was 24.6 um in run R12.
   * - E4
     - A repair round that adds a cell, or fill counted as cells, breaks the
       targets on cells added and removed.
     - moderate
     - The targets are maxima counted by sign-off from the two databases,
       which leaves out fill and diodes. A miss means the ECO is planned
       again, never that a target is raised.
     - ``[frozen]`` and the goals of the ECO's sign-off.
   * - E5
     - Nothing in the ECO's steps measures clock pin slew at tt.
     - minor
     - Sign-off measures it on its own extraction, as for release 1.0.
     - The ECO's sign-off run (clocks).
   * - E6
     - Whole start nets are routed again, and the router can move wires of
       nets that the ECO did not touch.
     - moderate
     - Each new cell goes to a free site that no unchanged li1 or met1 wire
       crosses, and every unchanged wire is held FIXED while the changed nets
       are routed (doc/eco_loop_freq.rst, Steps). With every wire free the
       router had moved 62 other nets, clock nets among them (145 against
       78 in R11).
     - ``nets_rerouted`` goal of the ECO's sign-off: 78 against 78 in trial
       T3 and in run R12.
   * - E7
     - The plan named no bench change, so release 1.0's bench would either
       fail on 0x07 or never read it.
     - serious
     - The bench patch adds runs that read 0x07 and moves the bench's
       unmapped-address cases to 0x08.
     - ``+test=loopfreq`` and ``+test=loopfreqclamp``, coverage and mutants
       of the ECO's sign-off.
   * - E8
     - An a21o behind a hold mux would OR successive integrator values into
       ``response_data``.
     - minor
     - None needed. ``response_data`` loads through a clock gate, so its D pin
       carries the read value alone. The plan now says so.
     - equiv in the ECO's sign-off run.
   * - E9
     - NCO_STEP had no reset value in the register map, so a read of 0x05
       after a core reset could not be checked.
     - minor
     - The map gives 0x55A9, the same as LOOP_FREQ.
     - ``+test=loopfreq`` reads LOOP_FREQ after power-up. A read of NCO_STEP
       there is not checked.

Compact derivative
------------------

The plan of the compact derivative (``compact.rst``, with the floorplan,
power and clock sections of the specification) was reviewed before its
first placement by a reviewer who had no part in it and read only the
requirements, those documents, the locked limits, the SRAM abstracts and the
derivative's floorplan database. The reviewer also read release 1.0's placed
and routed databases to stand in for a placement that did not exist yet. A
CI dry run had placed the derivative globally while the review was under
way; its result was not read before the review came back. Rows D1 to D7 are
the result, and no serious fault was found. The review did not judge
clock insertion, lane skew, congestion or timing, which need the built
design.

.. list-table::
   :header-rows: 1
   :widths: 5 34 9 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - The delay-line band, not the survivor band, is the tightest cut. The
       LMS, reference levels and delay-line wrappers (76,468 um2) would fill
       56% of its 135,920 um2 of rows, and the 679 horizontal wires that
       crossed release 1.0's band would fill 77% of the compact band's
       derated capacity (61% in release 1.0). The plan's column table put
       the equalizer in the west column, where release 1.0 placed 3% of it.
     - moderate
     - The plan now gives the band's load, lists the equalizer in the ACS
       column and the survivor band, makes the band's congestion the gate of
       the first placement, and names the fallback: the reference-level
       logic goes to the ACS column.
     - Global route overflow and the congestion map of the first placement
       (``runs/index.rst``).
   * - D2
     - The ACS region between the survivor rows (290 x 193 um) would hold
       ``u_acs``'s 27,241 um2 at 49% of its free rows against a placement
       density of 0.50, with the trunk's feed buffers and the ACS loop's
       repairs still to come. Release 1.0's region held it at 30.5%.
     - minor
     - The region takes the delay lines' band height (``ACS_REGION_ROWS``):
       290 x 288 um, about 33%.
     - The region's density after detailed placement and setup on the ACS
       loop.
   * - D3
     - The IR estimate kept 25 mW of logic, while release 1.0's sign-off
       measured 48.4 mW. Redone, the uniform case is 5.9 mV, not 4.3 mV, and
       a strap over logic rows only gives 6.6 mV.
     - minor
     - The plan uses 48.4 mW and gives both strap cases, about 6 mV.
     - Sign-off's IR check on the compact database.
   * - D4
     - The plan gave the block the whole 3%, while the chip's drop adds to
       it; 30 mV in the chip plus 54 mV in the block makes 84 mV (4.7%).
     - minor
     - The plan takes 1% (18 mV) for the block and leaves 2% to the chip up
       to the block's supply pins.
     - Sign-off's IR check and the integration notes.
   * - D5
     - The plan said integration sees new pin positions only, but the grid
       has 42 VDD and 43 VSS straps ending at x 2356.12 um against 47 and
       48, so a ring built for release 1.0 lands five connections per net
       on no strap. The integration notes gave only release 1.0's figures.
     - moderate
     - The plan states the outline and strap change, and the integration
       notes gain a release 2.0 section from the compact's views.
     - The compact's LEF and ``make compact-compare-orders``.
   * - D6
     - The edge channel's capacity assumed 50% derating on met1 and met3;
       the flow derates met1 by 45% and met3 by 10%, so a 30 um channel
       gives 88 tracks, not 66.
     - minor
     - Figure corrected. The floorplan is unchanged.
     - Global route overflow in the edge channels.
   * - D7
     - Figures out of date: rows total 1.350 mm2 (not 1.40), fill 32.6%,
       release 1.0's survivor band is 280.5 um, the insertion baseline is
       release 1.1's 3.296 ns, the settings comment gave a 216 um band (it is
       203.6 um), and only ``u_dly_out`` moved up by a track.
     - minor
     - Figures corrected.
     - None beyond this table.

The first placement and route (K1, and again R13) answered D1, D2 and D6.
Global routing had no overflow, and the horizontal wires across the middle
of the delay-line band used 49% of its derated met1 tracks and 60% of its
met3 tracks, against 57% and 61% in release 1.0's band. The ACS region held
its cells at placement, and setup after global routing ended at +0.005 ns.
Sign-off's IR check on the derivative's final database (R14) answered D3
and D4: 0.816 mV on VDD and 0.772 mV on VSS at 103.1 mW, against the plan's
estimate of about 6 mV and the block's share of 18 mV. Both figures rest on
the SRAMs' typical Liberty and are estimates. The configuration names no
supply sources, so sign-off feeds the grid over all its met5 straps, its
default; the chip's share up to the supply pins is not in the figure.
