K1: first implementation of the compact derivative
==================================================

K1 took the derivative through the release flow in the working build, stage
by stage, to judge the plan (``doc/compact.rst``) at each step. The
floorplan ran at commit 005eabd. Placement onward ran at b3a6fa1, after the
review's rows D1 to D7, with the ACS region taken from the delay lines' band
height. Every stage ran with ``COMPACT_CORES`` 7, beside run R13 from 13:16
on.

Floorplan and placement
-----------------------

``flow/floorplan_size.tcl`` sized the outline from the synthesis of the
patched RTL at 60%:

::

    floorplan_size: tap cells                   18023       22550.4 um2
    floorplan_size: core (rows, sites)       2346.00 x 1161.44 um = 2724738.2 um2, 60.01%
    floorplan_size: die (2:1)                2366.40 x 1183.20 um

The floorplan check on the placed database passed all 69 rules:

::

    check_floorplan: PASS utilization 60.30% (cells, taps and macros over the core), target 60.0% +- 0.5
    check_floorplan: PASS outline 2366.40 x 1183.20 um, ratio 2.0000
    check_floorplan: PASS die area 2799924 um2, limit 2850000 um2
    check_floorplan: PASS clk_core 0.2 um (plan scale) from the central channel at 1125 um

After detailed placement, with ideal clocks and both corners loaded:

::

    place_report: slow  setup WNS    1.359 ns  TNS      0.000 ns  hold WNS    0.257 ns
    place_report: fast  setup WNS    4.827 ns  TNS      0.000 ns  hold WNS    0.098 ns

The placement picture (``build/compact/flow/place.png``) shows the west
column filled from edge to edge, the ACS column full height, and the
survivor band two thirds filled from the west. The east column holds only
the output logic beside the east pins.

Clock tree and global route
---------------------------

The trunk script ran unchanged. The leaf balancing ended at 3.035 to
3.270 ns on placement estimates, and the project's clock report on the tree
gave:

::

    INFO ss: clk_core 3.042 to 3.299 ns, clk_adc registers up to 1.560 ns (spread 0.029), clk_ring up to 2.052 ns (spread 0.362)
    PASS clk_adc insertion to the capture flops at ss 1.391 to 1.546 ns (limits 1.0 to 2.0)
    PASS lane-to-lane capture skew at ss 142 ps (limit 800)
    CLOCKS PASS (0 failed)

Global routing in the route stage had no overflow:

::

    met1            264406        107219           40.55%             0 /  0 /  0
    met2            265416        105090           39.59%             0 /  0 /  0
    met3            281537         70844           25.16%             0 /  0 /  0
    met4            180339         35557           19.72%             0 /  0 /  0
    Total           991698        318710           32.14%             0 /  0 /  0

The repair after global routing started from -0.311 ns on 8 endpoints in
the equalizer's first product register and the ring node's answer flag, and
ended at +0.005 ns with 6 cells upsized. Release 1.0 ended the same step at
+0.115 ns in R12. Timing was nearly met and nothing overflowed, so detailed
routing went ahead.

Delay-line band
---------------

The review's row D1 expected the delay-line band to be the tightest cut. We
counted the horizontal wire segments that cross the middle of the delay-line
column inside the band on the routed databases (a short odb script, not
committed):

==========================  ==================  ==================
figure                      release 1.0 (R12)   K1
==========================  ==================  ==================
cut, x (um)                 797                 745.4
band height (um)            377.7               300.9
met1 segments               348                 239
met3 segments               307                 237
met1 use of derated tracks  57%                 49%
met3 use of derated tracks  61%                 60%
==========================  ==================  ==================

Fewer wires cross the compact band, because the narrower west column puts
less of the front end beside it, so the band is not tighter than release
1.0's. The fallback named in the plan was not needed.

Detailed route
--------------

Detailed routing took 1 h 31 min on 7 threads while R13 shared the machine.
The violations fell from 32,730 after the first pass to 0, close to release
1.0's run (31,682 to 0). The antenna repair inside the route stage needed
three rounds (51, 7 and 2 nets, 188 diodes), where release 1.0 needed one.

ECO stage
---------

The first check on the routed database, with sign-off's extraction rules,
found 8 misses, and the first repair round began:

::

    eco_check.tcl: 3 slew, 0 capacitance, 0 fanout misses, 5 slow clock leaves, 0 antenna nets, hold 0.059 ns
    eco: 8 misses after round 0

K1 was stopped in that round at 15:10, because run R13, which started from
a fresh clone at 13:16, had reached the same point with the same figures
(the same 3,237 violations after the fourth detailed-route pass, the same
8 misses), and the working build only slowed it down. The rest of the
derivative's flow is R13's (``r13_release_2_0.rst``).
