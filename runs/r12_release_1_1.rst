R12: release 1.1, ECO 1 (LOOP_FREQ) with held wires
===================================================

R12 builds release 1.0 from an empty build directory, then ECO 1 on its
routed database, and signs off both, in one command:

* ``make signoff SIGNOFF_FLAGS=--record`` on a fresh clone of commit 513de90,
  with an empty build directory and an empty HOME, from 07:58 to 10:58
  (3 h 0 min), on 15 cores with ``NUM_CORES`` 8 and ``ROUTE_CORES`` 12 as the
  Makefile sets them. Release 1.0's stages up to its hand-off views ended at
  09:37 (1 h 40 min).

Other work ran on the machine during R12: the sign-off of trial T3 (below)
until 08:41 and a CI dry run from 08:45 to 08:58, so its times are longer
than on an idle machine.

Release 1.0 again
-----------------

The release 1.0 database that R12 built matches R10's and R11's: the ECO
rounds found 10 misses on the routed database, 1 after round 1 and none after
round 2. Sign-off gave::

    SIGNOFF PASS pollux_prml: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The change
----------

The patch is R11's (``eco/loop_freq/rtl.patch``, ``eco/loop_freq/tb.patch``);
``loop_filter`` gains the output ``loop_freq`` = ``integral[27:12]``,
``cfg_regs``' read mux the case item 0x07, and the first row of
``ring_node``'s address map ends at 0x07. The patched copy, synthesized as
release 1.0 was, has 73,317 cells against 73,285.

``eco/loop_freq/netlist.tcl`` makes the matching change on release 1.0's final
database. What changed since R11 is where the cells go and how the nets are
routed:

=====================================  =====  ==========================================
cells                                  count  place
=====================================  =====  ==========================================
or2b, the ring node's new map          1      nearest free site to the old map net's pins
nor4, and4b (address 0x07), and2       3      nearest free sites to the address flops and
                                              the ``response_data`` flops
buf_2, one per integrator bit          16     nearest free site to its integrator flop
a21o, one per read bit                 16     nearest free site to its ``response_data``
                                              flop
diode_2 at each a21o's far input       16     the same
=====================================  =====  ==========================================

A free site (``eco/loop_freq/sites.py``) covers only fill or empty sites, and
no wire of an unchanged net runs on li1 or met1 within 0.17 um of it. The
52 cells landed a median of 9.4 um and at most 24.6 um (``eco1_loop_freq_buffer_5``)
from where the script wanted them; 59 fill cells gave way, and no start cell
moved. The 78 nets that gained or lost a pin lost their wires and were routed
again: global route incrementally, then detailed route with the 74,664 other
wires held FIXED (``eco/loop_freq/wires.py``, which rewrites each wire's type
and stops if its shape changes). The detailed router started with 315
violations and ended with none after four passes; no routed net broke the
antenna ratio, so no diode beyond the 16 planned was needed (R11 needed one).
The wires were then set ROUTED again, and the release's check found no miss
(hold +0.047 ns at ff by its own extraction), so no repair round ran.

Sign-off of the ECO
-------------------

::

    SIGNOFF PASS pollux_prml_loop_freq: 30 passed; not applicable: rebuilt, levels, faults, record

=========================  =======  ======  ======  ===========================================
figure                     target   R11     R12     note
=========================  =======  ======  ======  ===========================================
cells_added                36       36      36        diodes are not counted by sign-off
cells_removed              0        0       0   
nets_rerouted              78       145     78        the 36 new nets and the 42 that gain or lose a pin
frozen: ports, pins,       none     none    none
pin order, outline,
clock tree, placement
=========================  =======  ======  ======  ===========================================

Equivalence proved all 3,517 registers, 27 outputs and 250 macro inputs of
the ECO's netlist against the patched RTL's synthesis, with scan held off.
``record`` was not applicable because the run wrote ``runs/signoff.csv``
(``--record``); against R11's rows only the ECO's figures moved, setup from
+0.70098 to +0.702482 ns, hold from 0.045977 to 0.045975 ns, cell area by
2 um2, power by 0.001 mW and wire length by 440 um. Release 1.0's rows did
not change.

Paths before and after
----------------------

=====================================  ==================  ==================
path, sign-off's extraction            release 1.0         release 1.1
=====================================  ==================  ==================
setup WNS, func at ss                  +0.703 ns           +0.702 ns
setup WNS, shift at ss                 +4.994 ns           +4.988 ns
hold WNS, func at ff                   +0.048 ns           +0.048 ns
hold WNS, shift at ff                  +0.046 ns           +0.046 ns
clock pin slew at tt                   124.9 ps            124.9 ps
clk_core insertion / skew at ss        3.288 / 0.471 ns    3.296 / 0.478 ns
=====================================  ==================  ==================

The clk_core figures are the project's clock report on sign-off's SPEF. The
new read path, timed by OpenSTA on the ECO's hand-off netlist, SPEF and func
SDC (outside make): integrator to ``response_data`` +8.768 ns setup at ss and
+0.556 ns hold at ff (R11: +8.765 and +0.557). The worst path through an a21o
is the existing read mux from ``command_address`` through the new decode,
+2.286 ns at ss (R11: +2.518; the decode cells now sit on free sites up to
21 um from their spot), and its worst hold is +0.427 ns at ff. The ring
node's map path has +44.8 ns at ss on its 50 ns clock.

Own checks
----------

All 13 steps of ``make signoff`` passed: both sign-off runs and the
project's own checks.

==========================================  =======================  =======================
step                                        release 1.0              release 1.1
==========================================  =======================  =======================
scan shift, final netlist                   8 chains, SCAN PASS      8 chains, SCAN PASS
four-state                                  PASS                     PASS, on the patched RTL
clock report, sign-off's SPEF               CLOCKS PASS              CLOCKS PASS
floorplan check                             69 of 69, placed         68 of 68, routed
loop probe runs and their two mutants       PASS, 2 of 2 caught      --
views comparison with release 1.0           --                       3 of 3 equal, 2 of 2
                                                                     broken copies caught
==========================================  =======================  =======================

The ECO's capture view is ``capture_view_r12_eco.txt``: lane skews and
clk_adc insertion as release 1.0's to 1 ps.

The ECO scripts' own guards
---------------------------

Run by hand after R12 on T3's files, outside make:

* ``wires.py release`` with a list naming a net that is not in the database
  stopped with ``wires.py: FAIL net no_such_net has no wire`` and exit code 1.
* ``sites.py`` with a cell list naming a cell that is not in the database
  stopped with ``sites.py: FAIL the cells to place are not all in ...``, and
  without ``FILL_CELLS`` with ``sites.py: FAIL FILL_CELLS is not set``, both
  with exit code 1.
* ``sites.py`` on the placed database gave the same 52 places again. On the
  routed database with no net listed as changed, so that the ECO's own new
  wires count as obstacles, it moved all 52 cells off their sites (the
  farthest 28.7 um), which shows that the wire test acts.
* ``wires.py``'s check that a wire keeps its shape when its type is set was
  not seen to fail: no bad input for it was made.

Trial T3
--------

Before R12, the same make stage ran on the working build's release 1.0
database at commit 513de90 (``make eco1``), and ``signoff run
signoff/pollux_prml_loop_freq.toml`` on its result gave ``SIGNOFF PASS
pollux_prml_loop_freq: 31 passed; not applicable: rebuilt, levels, faults``,
with ``nets_rerouted`` 78, ``cells_added`` 36, setup +0.702 ns in func at ss
and hold +0.048 ns in func and +0.046 ns in shift at ff. Its record check
compared it with R11's rows of ``runs/signoff.csv``.

Not checked
-----------

* The lower clamp branch is reached by tap writes with the step held at 0,
  not by a disc waveform, and the bench cannot see from the ports that the
  branch was taken; only coverage shows it.
* The router's respect for a held wire is not checked by the ECO's own
  scripts; sign-off's count of rerouted nets is what shows it.

.. image:: eco_loop_freq_change.png
