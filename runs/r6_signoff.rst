R6 and R7: sign-off after the antenna and ECO changes
=====================================================

R6 took commit 46b4a19 (RTL d7f4951, with the LMS fix) from synthesis to GDS
and ran ``make signoff SIGNOFF_FLAGS=--record`` on it. R7 and R8 are R6's
routed database with the ECO of d9211df (one round) and of 05d681a (two
rounds), finished and signed off the same way.

Flow
----

Placement with the 20% slew and capacitance margins gave WNS +0.822 ns at ss
and hold +0.527 / +0.164 ns at ss / ff (ideal clocks), at 48.26%
utilization on the unchanged outline of 2649.28 x 1324.64 um.

The antenna diodes now go in on a first global route (4,615 diodes with the
30% ratio margin). The flow's own route and repair that follow found 162
slew and 19 capacitance violations and fixed them with the diodes in place;
its own antenna repair then added 648 more. Global route had no overflow
(3,082,581 um). Detailed routing took 1,414 s to 0 violations (32,163 after
iteration 0), and the antenna repair after it added 82 diodes and two short
rounds of routing.

=====================================  ==============  ==============  ==============
ECO on the routed database             R6 (46b4a19)    R7 (d9211df)    R8, round 2
=====================================  ==============  ==============  ==============
repair margin, slew and capacitance    10%             20%             20%
clock leaves split                     --              3               --
slew / capacitance violations found    2 / 1           50 / 7          13 / 5
buffers inserted, cells resized        2, 4            6, 35           2, 2
nets routed again                      41              225             8
violations after routing               0               0               0
=====================================  ==============  ==============  ==============

R8's first round is R7's ECO.

Sign-off of R6
--------------

27 checks passed, among them bench, coverage (99.66% of lines, 99.6% of
branches), mutants (28 of 30, 17 of 20), gatesim on both netlists, equiv,
rtl, crossings, slack in both modes at all corners, routing, antenna, drc
and lvs. Two failed:

* **electrical**: u_dly_in/u_sram/u_macro/dout1[8] drives 28.35 fF at ss
  against its 27.56 fF limit. The ECO's 10% margin on the nominal
  extraction did not cover sign-off's maximum RC.
* **clocks**: clock pin slew at tt 195.4 ps against 150, on 43 pins of two
  leaves of the equalizer's history gate, whose registers lie 431 and 508 um
  apart.

The project's scripts: scan shift PASS, four-state PASS, floorplan PASS, and
clock_report FAIL. clk_core insertion is 3.701 ns against 3.5 and skew 0.810
ns against 0.6 (R5: 3.328 and 0.600). The latest registers are the u_dly_out
input and tag registers behind its write gate, whose leaves lie 420 um apart
in R6 against one leaf in R5, at 3.70 ns. The earliest are clock gate inputs
behind balance cells. The lane figures pass (64, 39 and 68 ps at ss).

==============================  ==============  ==============
figure                          R5 (8e85f72)    R6 (46b4a19)
==============================  ==============  ==============
setup slack, func, ss           +0.702 ns       +0.452 ns
hold slack, func, ff            +0.051 ns       +0.075 ns
hold slack, shift, ff           +0.039 ns       +0.047 ns
cells placed                    79,712          80,065
utilization, placed cells       49.02%          49.09%
power on the workload           102.4 mW        102.6 mW
static drop                     0.8 mV          0.8 mV
sign-off clock skew             0.571 ns        0.772 ns
clock pin slew, tt              148.8 ps        195.4 ps
==============================  ==============  ==============

Sign-off of R7 and R8
---------------------

The split clock leaves brought clock pin slew at tt down to 130.9 ps, and
the clocks check passed in R7. R7 and R8 each passed 28 checks and failed
electrical on one net only. A buffer that the ECO put on a new net to an
SRAM input drives 82.69 fF against 81.49 (u_survivor_mem/u_surv_b0/wire3845
in R8), and its SRAM pin din0[1] sees 2.029 ns of slew at ss against 1.5.
The second round of the ECO, which sees that net's routed wires, did not
find it over its limit in the flow's own extraction, so the difference lies
between that extraction and sign-off's maximum RC on this net. It is listed
in ``signoff/pending``.

=============================  ==============  ==============  ==============
figure                         R6 (46b4a19)    R7 (d9211df)    R8 (05d681a)
=============================  ==============  ==============  ==============
setup slack, func, ss          +0.452 ns       +0.444 ns       +0.456 ns
hold slack, func, ff           +0.075 ns       +0.075 ns       +0.076 ns
hold slack, shift, ff          +0.047 ns       +0.047 ns       +0.047 ns
clock pin slew, tt             195.4 ps        130.9 ps        130.9 ps
sign-off clock skew            0.772 ns        0.771 ns        0.771 ns
power on the workload          102.6 mW        102.7 mW        102.7 mW
clk_core insertion, own        3.701 ns        3.700 ns        3.700 ns
clk_core skew, own             0.810 ns        0.809 ns        0.809 ns
=============================  ==============  ==============  ==============

Longest paths of R8:

* setup at ss: u_equalizer/product1[0][129] to eq_y1[0], +0.456 ns;
* setup at ff: the traceback's survivor read, u_surv_a0 dout1[1] to
  u_traceback/state_a[0], +4.714 ns (at ss this path keeps +3.10 ns, an
  estimate since the macros have typical views only);
* hold at ff: u_ring_node/pipe_data[0][32] to answer_data_0[3] on the scan
  input, +0.076 ns in func, and adc_odd[1] to capture_pair[9], +0.047 ns in
  shift.

R8's other figures: 80,074 placed cells at 49.09% of the core, 2,206,539 um
of signal wire and 476,894 vias, drc and lvs clean, 0.8 mV of static drop.
scan shift, four-state and the floorplan check pass. The capture view that
``make signoff`` writes for chip integration is ``capture_view_r8.txt``. The
hand-off SPEF files of ``make views`` come from the flow's nominal
extraction at both corners.

Trials that were stopped
------------------------

Two changes to the leaf clustering of ``flow/cts_trunk.tcl`` were tried on
R6's placement before the ECO took the clock leaves over. A capacity of 18
registers a leaf raised the latest branch to 3.426 ns on placement
estimates (3.223 in R5), and splitting clusters over 18 raised it to 3.823
ns. Both runs were stopped, the script is unchanged, and the local cts.odb
is the second trial's. R7 starts from R6's routed database.
