T14: the derivative's ECO round after the port and antenna fixes
================================================================

T14 is a trial of one ECO round on the derivative, outside make. It started
from R13's routed database of release 2.0 (``5_4_eco_0.odb`` with its
maximum- and minimum-RC SPEF, the state in which R13's first check listed 8
misses) and ran the ECO stage's scripts of commit 21f5beb by hand, in a
scratch folder, with 12 threads. Its database is the one that the ECO stage
of a fresh build of 21f5beb reaches after its first round, since the stages
before it are unchanged and repeat exactly (R13 repeated K1).

What R13 showed
---------------

- ``scan_out[5]`` stayed at 1.61 ns of slew against 1.5 ns through three
  checks. Its port buffer, ``scan_out_buffer_5`` (buf_6), sits beside the
  last flop of chain 5 at (1929.2, 500.5) um and its pin at x 377.8 um on the
  south edge, so the port net runs 1.55 mm. Each round's ``repair_design``
  counted the miss (``RSZ-0034 Found 2 slew violations``) but put in no
  buffer on the port net: it reads the SPEF's slew and judges its buffers on
  the wire model, with no estimated parasitics loaded (``EST-0027``).
- The first round's antenna pass found 2 nets over the ratio by
  ``check_antennas`` (sign-off's check), but ``repair_antennas -ratio_margin
  30`` judged every net of the design on its detailed wires and found 172
  within 30% of the limit (``GRT-0012``). It put in 504 diodes and 6
  jumpers, and detailed routing then started from 7,625 violations and
  needed 19 passes; two more antenna passes added 34 diodes. This took about
  an hour of the round's 1 h 28 min.

Fixes (21f5beb)
---------------

- ``flow/eco_limits.tcl`` (``port_slew_misses``) reads every violator row of
  the slew report, stops if it cannot read a row or if the rows do not add
  up to the timer's count, and returns the output ports among them.
  ``flow/eco_electrical.tcl`` puts a buf_6 halfway between each such port's
  driver and its pin, so that each half carries half the wire. No port of
  release 1.0 or 1.1 misses its slew, so their rounds run as before.
- ``ECO_ANTENNA_MARGIN``: the margin of the antenna repair after an ECO
  round's router is a setting, 30 in ``flow/route.mk`` (releases 1.0 and 1.1,
  as signed off) and 0 in ``flow/compact/config.mk``. On detailed wires the
  ratio is measured, so the derivative's repair acts on the nets that
  sign-off's ``check_antennas`` would fail.

The round
---------

::

    eco: 8 misses after round 0
    eco_electrical.tcl: clk_core_leaf_42_1_net split, 0.238 ns at ss, 14 of 28 registers moved, 0 delay cells copied
    ... (five leaves split, as in R13)
    [INFO RSZ-0038] Inserted 2 buffers in 3 nets.
    eco_electrical.tcl: port scan_out[5] at 1.61 ns against 1.50, buffered at (1154.9, 251.2) um
    eco_electrical.tcl: 25 nets to route again
    [INFO GRT-0012] Found 2 antenna violations.
    [INFO GRT-0015] Inserted 2 diodes.
    eco_check.tcl: 0 slew, 0 capacitance, 0 fanout misses, 0 slow clock leaves, 0 antenna nets, hold 0.059 ns
    eco: 0 misses after round 1

The round took 11 min (17:38 to 17:49), against 1 h 28 min for R13's first
round, and detailed routing reached 0 violations after 5 passes, then 0
again after the two diodes.

Sign-off's checks on the trial database
---------------------------------------

A configuration in R13's build folder naming T14's database, with the
compact limits, ran ``signoff run --only slack,clocks,electrical,antenna``:

::

    PASS  antenna      1 of 1 items passed
    PASS  electrical   19 of 19 items passed
    PASS  slack        45 of 45 items passed
    PASS  clocks       22 of 22 items passed
    figures: period_ns=12.5 setup_slack_ns=0.55698 hold_slack_ns=0.040235

==============================  ==========================  ==========================
figure                          R13, before the ECO stage   T14, after one round
==============================  ==========================  ==========================
setup at ss, func               +0.447 ns                   +0.557 ns
hold at ff                      +0.040 ns                   +0.040 ns
clock pin slew at tt            192.5 ps, 56 pins over 150  130.6 ps, 0 pins over
worst slew at ss                1.838 ns (u_surv_a0 addr1)  1.279 ns (u_surv_a0 addr1[6])
antenna nets                    0                           0
==============================  ==========================  ==========================

The worst setup path is still the equalizer's product stage
(``u_equalizer/history[79]`` to ``u_equalizer/product0[0][37]``). The worst
hold path is a shift path from ``scan_in[2]`` at ff. These are the trial's
figures; release 2.0's come from R14.
