R5: first routed database and whole sign-off run
================================================

We took commit 8e85f72 from synthesis to GDS with ``make views`` and ran
``make signoff`` on it, so that every miss of the level is known. The flow
used 12 threads for detailed routing and 8 elsewhere.

Flow
----

Placement, the designed clock trees and global routing repeated R4 exactly
(wirelength 3,041,492 um, no overflow). Antenna repair with a 30% ratio
margin, added after the flow's own repair, took the violations from 434 to 1
at global route. Detailed routing converged in 27 minutes:

=========  ===========
iteration  violations
=========  ===========
0          32,052
1          18,157
2          16,605
3          3,019
4          236
5          40
final      0
=========  ===========

The antenna repair after detailed routing found 52 violations, and two more
rounds of routing left none. The route stage took 42 minutes, fill and GDS 3.

Sign-off
--------

``signoff run signoff/pollux_prml.toml -j 8``: 24 checks passed, among them
slack in both modes at all three corners, lvs, drc (1,860 s), routing,
antenna, equiv, rtl, crossings (720, none unlisted), structure, clocks, ir
and power. It failed on:

* **electrical**: 1,149 cell pins over the 1.5 ns slew limit at ss, among
  them 15 SRAM address pins up to 2.549 ns, and 42 pins over their
  capacitance limit (the worst a flop output at 278.9 fF against 206.9). Most
  sat on nets that the antenna diodes loaded after the last repair. At tt
  and ff, four SRAM dout1 pins drove up to 33.96 fF against their 27.56 fF
  limit. scan_in[3] to [7] met a flop with no buffer.
* **bench**, and with it coverage and gatesim: the new run lmsshift found
  that the LMS rounding constant overflows at LMS_SHIFT 15.
* **record**: runs/signoff.csv did not exist yet.

=============================  ==============  ==============  ==============
figure                         ss              tt              ff
=============================  ==============  ==============  ==============
setup slack, func              +0.702 ns       +4.588 ns       +4.858 ns
hold slack, func               +0.331 ns       +0.131 ns       +0.051 ns
setup slack, shift             +4.416 ns       +8.375 ns       +9.991 ns
hold slack, shift              +0.266 ns       +0.097 ns       +0.039 ns
=============================  ==============  ==============  ==============

The worst setup path at ss ends at u_equalizer/eq_y1[8], and the worst hold
at ff is a scan path into u_adc_capture/capture_pair[5]. Power on the
workload is 102.4 mW, of which 54.4 mW is the SRAMs' Liberty figure (an
estimate, since the macros have typical views only), and the static drop is
0.8 mV (0.04%) with the block fed at its 47 and 48 met5 pin shapes. Clock
pin slew at tt is 148.8 ps against 150.

Own scripts, with signoff's extracted parasitics
------------------------------------------------

* scan_shift.py on final.odb: eight chains, PASS.
* four_state.py: PASS.
* clock_report.py first failed to start, because the Makefile named the
  parasitics files wrongly, and then counted the antenna diodes on the
  clk_adc and clk_ring port nets as sinks of the clock. Both are fixed. It
  then gave clk_core insertion 3.328 ns and skew 0.5998 ns against 0.6 (0.501
  on placement estimates in R4), clk_adc 1.346 to 1.502 ns, lane skew 32 and
  134 ps and lane to lane 155 ps at ss, and 11, 51 and 59 ps at ff.

Fixes for the next run
----------------------

The diodes now go in before a second repair of slew, capacitance and timing
at global route, every repair keeps a 20% margin on slew and capacitance,
and each scan chain gets an input buffer (14d5fcf). The LMS constant is one
bit wider (d7f4951).
