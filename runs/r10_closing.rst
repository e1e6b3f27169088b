R10: closing run
================

R10 is the closing run of the frozen RTL (d7f4951). A fresh clone of commit
ced7c2c, with an empty build directory, ran ``make views`` from synthesis to
the hand-off views. Two misses on its database then changed the ECO, and
``make signoff SIGNOFF_FLAGS=--record`` ran twice more in the same checkout,
each time after pulling the change; the stage hashes rebuilt the ECO and
every stage after it, and nothing ahead of the ECO changed:

* After the first ECO the clock script read clk_core skew 0.608 ns against
  0.6. The ECO had hung a split leaf on the clkbuf_2 delay cell ahead of
  u_equalizer's history leaf_36_0, which slowed from 0.20 to 0.59 ns, while
  the other split half came early. Commit e96d77e gives a split leaf its own
  copy of the delay cells.
* Sign-off of that database failed the antenna check on three nets that the
  ECO had routed again (ratios 474 to 631 against 400), and passed every
  other check that had finished (29 of them, drc and lvs not yet run). Commit
  d21d299 counts antenna nets in the ECO's check and repairs them in its
  rounds.

The last ``make signoff SIGNOFF_FLAGS=--record`` ran at d21d299 with an empty
HOME. Every input of the flow is the same at d21d299 as in a clean checkout
of it, so R10's database is what such a checkout builds.

Flow
----

* Placement: setup WNS +0.822 ns, hold +0.527 ns at ss and +0.164 ns at ff
  with ideal clocks, the same placement as R6 to R9.
* Clock tree, on the placement estimate: the latest leaf before balancing at
  3.129 ns, 112 delay cells, then insertion 3.185 ns and skew 0.248 ns at ss
  (``c2_clock_leaves.rst``).
* Global route without overflow, 3,078,724 um. Detailed routing reached 0
  violations in 20 min 50 s (31,682 after the first iteration).
* On the routed database, before the ECO, the max-RC extraction gave clk_core
  insertion 3.290 ns and skew 0.471 ns.

ECO
---

=====================================  ==============  ==============  ==============
check (max-RC at ss, min-RC at ff)     routed          round 1         round 2
=====================================  ==============  ==============  ==============
slew / capacitance / fanout misses     2 / 4 / 0       0 / 0 / 0       0 / 0 / 0
clock leaves over 0.20 ns at ss        4               1               0
antenna nets                           0               0               0
hold slack                             +0.056 ns       +0.049 ns       +0.048 ns
=====================================  ==============  ==============  ==============

* Round 1 split four leaves and copied one delay cell for them. Its first
  attempt stopped in detailed routing with DRT-1231 on
  ``u_freq_detect/mismatch_count[1]$_DFFE_PN0P_/RESET_B``; the second routed
  that pin's net (net2376) again too. After routing, three nets and then four
  broke the antenna rule, and two passes of repair put in 680 diodes.
* Round 2 split the history branch's leaf_36_3 once more. DRT-1231 stopped
  its first attempt on ``u_demod_out/word[0]$_DFF_PN0_/RESET_B`` (net2418).

Sign-off
--------

The command ended with ``SIGNOFF PASS pollux_prml: 29 passed; not applicable:
frozen, rebuilt, levels, faults, record`` (the record check wrote 56 figures
to ``runs/signoff.csv``). The project's own steps of ``make signoff`` followed
in the same run:

.. code-block:: text

    SCAN PASS
    FOUR_STATE PASS
    PASS clk_core insertion at ss 3.288 ns (limit 3.5), 3172 sinks
    PASS clk_core skew at ss 0.471 ns (limit 0.6), arrivals 2.818 to 3.288 ns, flops alone 0.471 ns
    CLOCKS PASS (0 failed)
    check_floorplan: 69 passed, 0 failed
    PASS loopclamp
    PASS latency
    mutant loop_filter_integrator_wraps: caught: FAIL loopclamp: BENCH FAIL (912 errors)
    mutant loop_filter_step_wraps: caught: FAIL loopclamp: BENCH FAIL (505 errors)
    7 passed, 0 failed

==========================================  =========================  ===========================
figure                                      target                     R10
==========================================  =========================  ===========================
setup, func at ss / tt / ff                 >= 0                       +0.703 / +4.185 / +4.672 ns
setup, shift at ss                          >= 0                       +4.994 ns
hold at ff, func / shift                    >= 0                       +0.048 / +0.046 ns
clk_core insertion / skew at ss             < 3.5 / < 0.6 ns           3.288 / 0.471 ns
clock pin slew at tt                        <= 150 ps                  124.9 ps
clk_adc insertion to the capture flops      1.0 to 2.0 ns              1.307 to 1.457 ns
lane skew even / odd, lane to lane, ss      < 400, < 800 ps            67 / 36, 70 ps
lane skew even / odd, lane to lane, ff      < 400, < 800 ps            23 / 12, 24 ps
power on the workload, SRAMs' share         --                         102.7 mW, 54.3 mW (estimate)
static IR drop                              < 3%                       0.8 mV (0.04%), estimate
placed cells, utilization                   --                         80,892, 49.15%
logic cells, cells after synthesis          72,000 planned             71,696, 73,285
DRC, LVS, antenna, router violations        0                          0, clean, 0, 0
==========================================  =========================  ===========================

Slack on paths through the SRAMs rests on their typical-only views and is an
estimate; sign-off derates those cells by 10%. ``runs/capture_view_r10.txt``
is the run's capture view, ``runs/routed.png`` its layout and
``runs/signoff.csv`` its figures.

Release
-------

On the same database and checkout, ``signoff run signoff/pollux_prml.toml
--release -j 6 --out build/signoff/release`` applied the release bars, where
nothing may be open, and ended with ``SIGNOFF PASS pollux_prml: 30 passed;
not applicable: frozen, rebuilt, levels, faults`` (the record check compared
the figures with ``runs/signoff.csv`` and passed). Commit d21d299 is release
1.0, tagged ``v1.0``.

