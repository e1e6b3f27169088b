R14: releases 1.0, 1.1 and 2.0 by one command
==============================================

R14 is ``make signoff SIGNOFF_FLAGS=--record`` on a fresh clone of commit
21f5beb with an empty build directory and an empty HOME, where the lock is
compared. It ran from 17:41 to 21:33 (3 h 51 min) on 15 cores and 47 GB.
Release 1.0 and its ECO ran with ``NUM_CORES`` 8 and ``ROUTE_CORES`` 12, and
the compact derivative beside them with 7 threads for every stage. T14's
trial ECO round and sign-off run shared the machine for the first 25 min,
and a CI dry run from 21:13.

The flow differs from R13's (f3c572f) in the order of ``make signoff``'s
steps (2eb6cfc) and in the two ECO-stage fixes of 21f5beb that T14 tried (``t14_compact_eco.rst``):
a buffer halfway along an output port's net over its slew limit, and for the
derivative a margin of 0 on the antenna repair after an ECO round's router.

Verdicts
--------

::

    SIGNOFF PASS pollux_prml: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS pollux_prml_loop_freq: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS pollux_prml_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    20 passed, 0 failed
    EXIT 0

Record is not applicable in each, because ``--record`` wrote
``runs/signoff.csv``. R14 rewrote the rows of releases 1.0 and 1.1 with the
same values as R12 (the file's only change is the 73 new rows of
``pollux_prml_compact``), so both releases reproduce their records exactly.
``signoff/pending`` does not exist: nothing is pending.

Progress
--------

=====  =================================================================
time   step
=====  =================================================================
17:41  start; synthesis of release 1.0 and of the patched RTL, side by
       side (done 17:43)
17:55  both clock trees built
18:44  release 1.0 routed; ECO rounds with 10, 1 and 0 misses, as R12
19:53  release 1.0's views; derivative routed with 0 violations
20:15  release 1.1's views (3 of 3 equal to release 1.0's)
20:18  derivative's ECO stage: 8 misses after round 0, 0 after round 1
20:28  derivative's views
20:41  release 1.0 signed off; derivative's sign-off run follows under the
       lock (20:41 to 21:04)
21:04  release 1.1's sign-off run
21:33  the last own steps of release 2.0; end
=====  =================================================================

The derivative's placed and routed databases (``place.odb``,
``route.odb``) are byte for byte R13's (equal MD5 sums), so T14's trial
round started from the same database as R14's ECO stage. The derivative's
ECO stage took 25 min, against 2 h and more in R13 before
it was stopped. Its round 1 did what T14's did, line for line:

::

    eco_electrical.tcl: port scan_out[5] at 1.61 ns against 1.50, buffered at (1154.9, 251.2) um
    eco: 0 misses after round 1

Release 1.0's ECO rounds stopped twice with ``DRT-1231`` (a pin without an
access point) and were repeated with the net listed, as in R13.

Own steps
---------

All 20 passed:

===========================  ===================  =====================  =====================
step                         release 1.0          release 1.1            release 2.0
===========================  ===================  =====================  =====================
sign-off run                 PASS, 29             PASS, 30               PASS, 29
scan shift                   8 chains, PASS       8 chains, PASS         8 chains, PASS
four-state                   PASS                 PASS, patched RTL      PASS, patched RTL
clock report                 PASS                 PASS                   PASS
floorplan check              69 of 69, placed     68 of 68, routed       69 of 69, placed
loop probe runs, mutants     PASS, 2 of 2         --                     --
views or pin orders          --                   3 of 3 equal, 2 of 2   2 of 2 orders equal,
                                                  broken copies caught   1 of 1 broken copy
                                                                         caught
===========================  ===================  =====================  =====================

Release 2.0's floorplan check on its placed database:

::

    check_floorplan: PASS utilization 60.30% (cells, taps and macros over the core), target 60.0% +- 0.5
    check_floorplan: PASS outline 2366.40 x 1183.20 um, ratio 2.0000
    check_floorplan: PASS die area 2799924 um2, limit 2850000 um2

Release 2.0 against release 1.1
-------------------------------

Sign-off's figures and the project's clock report, both on R14's final
databases with sign-off's parasitics:

=================================  ==============================  ==============================
figure                             release 2.0                     release 1.1
=================================  ==============================  ==============================
die                                2366.40 x 1183.20 um,           2649.28 x 1324.64 um,
                                   2,799,924 um2                   3,509,342 um2
starting utilization (placed)      60.30%                          48.26% (release 1.0's)
setup at ss, func / shift          +0.557 / +4.598 ns              +0.702 / +4.988 ns
setup at ff / tt                   +4.901 / +4.549 ns              +4.672 / +4.185 ns
hold at ff, func / shift           +0.040 / +0.040 ns              +0.048 / +0.046 ns
clk_core insertion / skew at ss    3.381 / 0.486 ns                3.296 / 0.478 ns
clk_adc insertion, capture flops   1.357 to 1.508 ns               1.307 to 1.457 ns
lane skew at ss                    93 / 158 ps, 160 lane to lane   67 / 36 ps, 70 lane to lane
lane skew at ff                    32 / 59 ps, 59 lane to lane     23 / 12 ps, 24 lane to lane
clock pin slew at tt               130.6 ps                        124.9 ps
worst slew at ss                   1.279 ns, u_surv_a0 addr1[6]    under 1.5 ns
power (workload, tt)               103.1 mW                        102.7 mW
static IR drop, VDD / VSS          0.816 / 0.772 mV                0.8 mV
cell area                          455,936 um2                     456,742 um2
wire length                        2.240 m                         2.216 m
coverage, lines and branches       100% / 100%                     100% / 100%
mutants, all and control           28 of 30, 17 of 20              28 of 30, 17 of 20
=================================  ==============================  ==============================

Power and IR drop rest on the SRAMs' typical-only views and are estimates.

- **Worst setup path**: ``u_equalizer/history[79]`` to
  ``u_equalizer/product0[0][37]``, +0.557 ns at ss, the equalizer's product
  stage, which limits release 1.0 too.
- **Worst hold path**: ``scan_in[2]`` to the scan input of
  ``u_ref_adapt/g_level[9].accumulator[12]``, +0.040 ns at ff in both modes.
- **Clock insertion**: the shorter trunk did not lower clk_core's
  insertion (3.381 ns against 3.296): the leaf trees in the narrower columns
  are deeper. The margin to the 3.5 ns target is 0.119 ns.
- **Lanes**: the odd lane's capture skew at ss is 158 ps against 36 ps in
  release 1.1, inside the 400 ps target. The capture view is
  ``capture_view_r14_compact.txt``.

The routed picture is ``routed_compact.png``.

Not run or not checked
----------------------

- Release 2.0's own steps have no loop probe runs: its RTL is release
  1.1's, and the loop probe runs are release 1.0's steps on the same loop.
- The chip's share of the IR limit up to the block's supply pins is not in
  sign-off's figure, which feeds the grid over all its met5 straps.
