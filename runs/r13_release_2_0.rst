R13: release 2.0, the compact derivative, with releases 1.0 and 1.1
===================================================================

R13 is ``make signoff SIGNOFF_FLAGS=--record`` on a fresh clone of commit
f3c572f with an empty build directory and an empty HOME, started at 13:16 on
15 cores and 47 GB. Release 1.0 and its ECO ran with ``NUM_CORES`` 8 and
``ROUTE_CORES`` 12, and the compact derivative beside them with 7 threads for
every stage. K1's stages in the working build and a CI dry run shared the
machine for parts of the run, at lower priority from 14:45.

R13 did not finish. It was stopped at about 17:15, when the machine was
shut down, during the derivative's third ECO round; its sign-off steps
never ran. T14 (``t14_compact_eco.rst``) and R14 follow from what it showed.

Progress
--------

=====  ===============================================================
time   step
=====  ===============================================================
13:16  synthesis of release 1.0 and of the patched RTL, side by side
13:43  derivative's global route: no overflow, repair to +0.005 ns
14:19  release 1.0 routed; ECO rounds with 10, 1 and 0 misses, as R12
15:10  derivative routed with 0 violations; ECO check: 8 misses
15:19  release 1.0's views
15:35  release 1.1's views (3 of 3 equal to release 1.0's)
16:22  derivative's first ECO round: detailed routing back to 0
       violations after 19 passes
16:50  derivative's second check: 1 slew, 0 slow clock leaves,
       1 antenna net (hold +0.056 ns); second round started
17:14  derivative's third check: 1 slew (``scan_out[5]``); third
       round started
=====  ===============================================================

The recipe of f3c572f waits for the derivative, its flow and its sign-off
run, before it runs the steps of releases 1.0 and 1.1, so from 15:35 release
1.0 and 1.1 were built and waiting. Commit 2eb6cfc runs their steps first.

Derivative's ECO stage
----------------------

The first check on the routed database gave the same misses as K1:

::

    eco_check.tcl: 3 slew, 0 capacitance, 0 fanout misses, 5 slow clock leaves, 0 antenna nets, hold 0.059 ns
    eco: 8 misses after round 0

The repair round split five clock leaves and buffered the slow nets, and
routed 23 nets again without violations. Its antenna pass then found two
nets over the ratio, and ``repair_antennas -ratio_margin 30``, which judges
every net of the design against 70% of its limit, reported 172 and put in
461 diodes and 6 jumpers, then 33, 6 and 4 diodes more.
Detailed routing after it started from 7,625 violations and stayed at 83 and
then at 1 for several passes before it reached 0 after 19 passes, about an
hour on 7 threads. Release 1.0's first round in the same run needed 5
passes (696 to 0). The antenna pass of the ECO round routes far more than
the round's own nets, and this is the slowest step of the derivative's flow.

The miss that the rounds do not repair is the slew of the ``scan_out[5]``
port, 1.61 ns against 1.5 ns at ss, listed by every check from the first:

::

    Pin                                    Limit    Slew   Slack
    scan_out[5]                             1.50    1.61   -0.11 (VIOLATED)

The port is driven by ``scan_out_buffer_5`` (buf_6) at (1929.2, 500.5) um,
beside the last flop of chain 5, while the pin sits at x 377.8 um on the
south edge, so the net runs 1.55 mm. The chains are stitched by location in
strips across the die, and in the narrower compact die chain 5 ends under
pointer B. The ECO stage stops with an error if a miss remains after four
rounds, so unless a later round repairs this net the derivative's flow will
fail in R13. The next attempt must end each chain near its scan pin, or
buffer the port net near the pin.

Releases 1.0 and 1.1 on R13's databases
---------------------------------------

While the recipe waited, ``signoff run`` was started by hand on R13's
databases of releases 1.0 and 1.1, with the committed configurations and
without ``--record`` (output in ``build/signoff/manual_*``):

::

    SIGNOFF PASS pollux_prml: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS pollux_prml_loop_freq: 31 passed; not applicable: rebuilt, levels, faults

The record check passed in both, so R13 reproduces R12's rows of
``runs/signoff.csv`` within 2% (release 1.0: setup +0.7025 ns at ss, hold
+0.046 ns at ff, clock pin slew 124.9 ps, the same as R12). The project's own
steps of both releases were then run by hand on the same databases, with the
commands of ``make signoff``, and all 11 passed: scan shift through 8
chains, four-state, the clock report (clk_core 3.288 ns and 0.471 ns at ss,
lanes 67 and 36 ps), the floorplan check (69 of 69) and the loop probe runs
with both mutants caught for release 1.0; scan shift, four-state on the
patched RTL, the clock report, the routed floorplan check and the views
comparison (3 of 3 equal) for release 1.1. These runs are not R13's own
steps, which had not run.

Derivative before its ECO stage
-------------------------------

A configuration in the build folder, naming the derivative's routed
database (``build/compact/flow/db/route.odb``) with the compact limits, was
run with ``signoff run --only`` on placement, macros, grid, routing, power,
IR, corners, parasitics, slack, clocks, electrical and goals. The figures
are those of a database that the ECO stage still changes:

=================================  ==============================  =================
figure                             before the ECO stage            release 1.1 (R12)
=================================  ==============================  =================
die                                2366.40 x 1183.20 um,           2649.28 x 1324.64
                                   2,799,924 um2
utilization (sign-off's)           61.39%                          49.16%
setup at ss, func / shift          +0.447 / +4.597 ns              +0.702 / +4.988
setup at ff / tt                   +4.903 / +4.553 ns              +4.672 / +4.185
hold at ff, func and shift         +0.040 ns                       +0.048 / +0.046
clock pin slew at tt               192.5 ps, 56 of 3,517 pins      124.9 ps
                                   over 150 ps
SRAM input slew at ss              3 pins of u_surv_a0 up to       none over
                                   1.838 ns (limit 1.5)
power (workload)                   103.0 mW, 54.3 from the SRAMs   102.7 mW
=================================  ==============================  =================

The checks failed on clock pin slew, slew, and on the grid, IR and goals.
The grid failure is the routed database's own: it lists 605,456 supply pins
of cells added after the last ``global_connect``, which the ECO stage runs
again. IR was not computed because of it, and the goals check found no bench
figure because the bench was not in the run. The worst setup path runs from the
equalizer's tap line to its first product register
(``u_equalizer/history[79]`` to ``u_equalizer/product0[0][37]``, +0.447 ns),
the same stage that limits release 1.0.

The project's clock report on the same database with sign-off's SPEF:

::

    PASS clk_core insertion at ss 3.380 ns (limit 3.5), 3172 sinks
    PASS clk_core skew at ss 0.491 ns (limit 0.6), arrivals 2.888 to 3.380 ns, flops alone 0.460 ns
    PASS clk_adc insertion to the capture flops at ss 1.355 to 1.506 ns (limits 1.0 to 2.0)
    PASS lane-to-lane capture skew at ss 160 ps (limit 800)
    CLOCKS PASS (0 failed)

Release 1.1's figures were 3.296 ns and 0.478 ns. The shorter trunk did not
lower the insertion: the leaf trees in the narrower columns are deeper.

Not run or not checked
----------------------

- The derivative's final database, GDS, views, sign-off run, scan shift,
  four-state, clock report on the final database, floorplan check in
  ``make signoff`` and pin-order comparison had not run.
- R13's own sign-off steps of releases 1.0 and 1.1 had not run.
- The time of a whole ``make signoff`` with the derivative is not known yet.
