C1: designed clock trees
========================

The stock tree builder on P2's placement (R0) gave clk_core 5.486 ns of
insertion and 1.830 ns of skew at ss, against 3.5 and 0.6 ns. Most of the
delay was about 2 ns of balancing buffers ahead of every clock gate, and 1.1
ns more came from three tree levels below each gate. The clk_adc capture
flops were clocked 0.993 to 1.102 ns after the pin, so the lower end missed
the 1.0 ns floor.

The trees are now built by ``flow/cts_trunk.tcl`` and ``flow/cts_finish.tcl``:

* clk_core: a clkbuf_16 root under the north pin, a spine down the central
  channel, and one feed buffer, register tap and gate tap for each of nine
  regions of the middle band, found from the north macro row. The 50 clock
  gates move beside their gate tap and each gated branch is built by script.
  The tree builder then works only below the taps.
* The SRAM clock pins come off the net before the tree and are hung on the
  nearest leaf of the register tree after it, each through its own buffer.
* Branches are balanced with delay cells at their inputs, in two rounds.
* clk_adc: one delay buffer beside the pin ahead of the whole domain.

``make clock-report`` (``signoff/clock_report.py``) on the flow's own CTS
stage of commit 8278e14, with placement estimates for the wires:

==================================  ============  ==============  ============
figure at ss                        limit         stock (R0)      designed
==================================  ============  ==============  ============
clk_core insertion                  < 3.5 ns      5.486 ns        3.466 ns
clk_core skew, SRAM pins included   < 0.6 ns      1.830 ns        0.457 ns
SRAM pins from the flops' mean      --            0.883 ns        0.159 ns
clk_adc insertion, capture flops    1.0-2.0 ns    0.993-1.102     1.374-1.531
adc_even / adc_odd capture skew     < 400 ps      139 / 165 ps    74 / 96 ps
lane to lane                        < 800 ps      192 ps          98 ps
==================================  ============  ==============  ============

At ff the lane skews are 30 and 43 ps and lane to lane 43 ps. After the tree
and the repair that follows it, setup WNS at ss is +0.028 ns (the enables of
the moved clock gates were the worst before repair, at -1.173 ns), and three
hold buffers were added. The figures rest on placement estimates and the
SRAMs' typical-only Liberty, so they are estimates until the routed design is
extracted. clk_core insertion has only 34 ps of margin.

R4 rebuilt the trees through the flow on commit 629614f, with the south row
moved for global routing. ``make clock-report`` on its ``cts.odb``:

===================================  ============  ============
figure                               limit         R4
===================================  ============  ============
clk_core insertion, ss               < 3.5 ns      3.224 ns
clk_core skew, ss                    < 0.6 ns      0.501 ns
clk_adc insertion, capture flops     1.0-2.0 ns    1.357-1.517
adc_even / adc_odd skew, ss          < 400 ps      37 / 172 ps
lane to lane, ss                     < 800 ps      189 ps
adc_even / adc_odd skew, ff          < 400 ps      14 / 81 ps
lane to lane, ff                     < 800 ps      88 ps
===================================  ============  ============

The repair after the tree ended at -0.054 ns of setup on the enable of
u_dly_out's write clock gate, one of the gates that moved to its tap. These
are placement estimates as above.
