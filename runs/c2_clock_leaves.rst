C2: clk_core balanced per leaf
==============================

R8 missed both clk_core targets with sign-off's parasitics: 3.700 ns of
insertion against 3.5 and 0.809 ns of skew against 0.6 at ss. We traced the
20 latest and 20 earliest sinks back to the pin with ``flow/clock_paths.tcl``
(``make clock-paths CLOCK_DB=... CLOCK_SPEF=...``), on R8's final database
with sign-off's ss SPEF and again with the placement estimate.

Cause
-----

The latest registers were u_dly_out's tag and delayed words behind its word
gate. The gate sits beside the west_south_inner gate tap at (413, 499) um,
its group root 212 um away and its leaves another 218 um beyond, and a
0.52 ns delay cell stands ahead of the gate::

    SINK u_dly_out/tag\[6\]$_DFF_P_/CLK                               3.700 ns
        clk_core_leaf_18_1               clkbuf_16        in 3.308 delay 0.389 leg   61 span   163 um
        clk_core_group_18_0              clkbuf_16        in 2.791 delay 0.508 leg  218 span   446 um
        u_dly_out/u_gate_word/u_cell     sdlclkp_4        in 2.289 delay 0.495 leg  212 span   205 um
        clk_core_balance_27              clkdlybuf4s25_2  in 1.767 delay 0.522 leg    6 span     6 um
        clk_core_gates_west_south_inner  clkbuf_16        in 1.328 delay 0.439 leg    9 span    66 um

The earliest were equalizer product registers under the centre register tap
(2.891 ns). Three things made the spread:

* Balancing worked per branch (a tap or a gate) and aligned only each
  branch's latest register. Inside a branch the leaves differed by up to
  0.41 ns (the centre tap's tree spans 800 um), and nothing balanced them.
* The balancing target was the latest branch before any delay cell, and in
  R8's placement that was u_equalizer's history gate, whose 80 registers
  spread over 830 x 600 um. The gate drove a 530 um wire to its only group
  root (0.635 ns through an sdlclkp_4), and the root a 1054 um net to five
  leaves (0.688 ns). Every other branch was padded up to it, with 1 to 2
  delay cells (0.5 to 0.9 ns) on almost every branch.
* The placement estimate underrates long clock nets with detours. On R8,
  group_18_0's net carries 0.159 pF extracted against 0.096 estimated, and the
  padded u_dly_out branch came out 0.25 ns later at sign-off than on the
  estimate, while the west_north branches came out 0.13 ns earlier.

Over all 578 clock nets the estimate and the extraction agree within 3% of
total wire capacitance, so a global correction of the wire RC would not fix
the spread. The fix shortens the long branch and balances every leaf.

Fix
---

* ``flow/cts_finish.tcl``: every driver of register or SRAM clock pins (a
  leaf) is balanced to the latest leaf, branches first so that their leaves
  share delay cells, then each leaf, two rounds each. The target is taken
  once before any cell goes in, so that an overshoot no longer raises it, and
  each round chooses cells by their delays measured in place in the round
  before (clkdlybuf4s50_2 0.97 ns where 0.90 was assumed).
* ``flow/cts_trunk.tcl``: the group roots of a gated branch sit beside their
  gate, so that the clkbuf_16 roots drive the long wires and not the gate's
  weak output. A first version moved only roots more than 400 um from their
  gate (four of them in this placement), which took the latest leaf before
  balancing from 3.412 to 3.148 ns. It left u_dly_out's word gate as it was,
  and R9 showed why that mattered (below).
* ``flow/eco_check.tcl`` counts a clk_core leaf over 0.20 ns of slew at ss,
  so that the ECO splits it (``e1_eco_extraction.rst``).

Trials that failed
------------------

All on R8's placement, judged on the placement estimate after the tree step:

* Gates whose registers lie more than 150 um from their gate tap moved to the
  registers' mean (27 gates). The gate tap nets grew long and every gate on
  them slowed: the latest leaf before balancing went from 3.412 to 3.596 ns.
* The same with a 400 um reach (4 gates) gave 3.638 ns, the centre gate tap
  now being slow for the branch metric gates.
* Far gates with a tap of their own on the region's feed gave 3.613 ns: the
  feed slowed.
* Leaf balancing with the target taken anew each round crept upwards,
  3.659 to 3.867 ns after two rounds, from overshoot.

R9, the first closing run (212d2c3, roots moved only beyond 400 um), met the
targets on the estimate but missed them with the max-RC extraction, 3.734 ns
of insertion and 0.906 ns of skew, already on the routed database before the
ECO (3.739 and 0.909 there). The latest sinks were again u_dly_out's
delayed words. Their group root sat at the mean of two leaves that lie on
both sides of the gate, so the gate drove 210 um of wire, routed at 468 um
(0.677 ns through the sdlclkp_4), and the root drove 458 um back past it,
routed at 713 um (0.618 ns). The placement estimate had put the branch
about 0.5 ns earlier. Every group root now sits beside its gate.

Results
-------

==========================================  ==========  ==========  ==========  ==========
figure at ss                                limit       R8          R9          R10
==========================================  ==========  ==========  ==========  ==========
latest leaf before balancing, estimate      --          3.412       3.148       3.129
insertion after the tree, estimate          <= 3.3      3.479       3.274       3.185
skew after the tree, estimate               <= 0.5      0.507       0.333       0.248
insertion, max-RC extraction after ECO      < 3.5       3.700       3.734       3.288
skew, max-RC extraction after ECO           < 0.6       0.809       0.906       0.471
==========================================  ==========  ==========  ==========  ==========

All three are on the same placement, since the RTL and the flow ahead of the
tree are the same. R8's estimate figures are a tree step rerun with R8's
scripts (R8 itself kept no tree-step log). The extracted figures are
``signoff/clock_report.py`` with sign-off's ss SPEF (R8, R10) or with the
slow SPEF of ``make views``, which is extracted as sign-off extracts it (R9,
whose sign-off run was stopped once the views showed the miss).

In R10 the latest sinks with sign-off's parasitics are u_ref_adapt's error
registers (3.288 ns) and the earliest u_branch_metric's stage flags (2.818
ns) and the survivor SRAMs' clock pins (2.824 ns). Before the ECO the routed
database gave 3.290 and 0.471 ns on the ECO's own max-RC extraction.

A trial on commit 48850bd (T1), whose loop filter differed from the frozen
RTL and so placed differently, gave 3.280 ns and 0.483 ns before its ECO.
