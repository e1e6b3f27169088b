R11: release 1.1, ECO 1 (LOOP_FREQ)
====================================

R11 builds release 1.0 from an empty build directory and then ECO 1 on its
routed database, and signs off both. It ran in one checkout on 15 cores, with
``NUM_CORES`` 8 and ``ROUTE_CORES`` 12 as the Makefile sets them:

* ``make views`` on a fresh clone of commit e33d807, with an empty build
  directory and an empty HOME, from 02:22 to 04:30 (2 h 8 min). Every flow
  input of that commit is release 1.0's (d21d299).
* Commit 110593e pulled into the same checkout, then ``make signoff
  SIGNOFF_FLAGS=--record`` with an empty HOME, from 04:53 to 06:15 (1 h 22 min). The pull
  changed no input of a release 1.0 stage, and no release 1.0 stage ran
  again; the run built the patched copy, its synthesis, the ECO, its GDS and
  views, and then ran both sign-off configurations with the project's own
  checks.

Other work ran on the machine during R11 (the CI dry run and sign-off of the
trial databases below), so its times are longer than on an idle machine.

Release 1.0 again
-----------------

The release 1.0 database that R11 built matches R10's: the ECO rounds found
10 misses on the routed database, 1 after round 1 and none after round 2, with
hold +0.048 ns at ff, as in R10, and the capture view is R10's to the last
digit. Sign-off gave::

    SIGNOFF PASS pollux_prml: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The change
----------

The RTL patch (``eco/loop_freq/rtl.patch``) gives ``loop_filter`` the output
``loop_freq`` = ``integral[27:12]``, adds the case item 0x07 to ``cfg_regs``'
read mux, and ends the first row of ``ring_node``'s address map at 0x07. The
patched copy, synthesized as release 1.0 was, has 73,317 cells against
73,285.

``eco/loop_freq/netlist.tcl`` makes the matching change on release 1.0's final
database with every start cell locked:

=====================================  =====  ==========================================
cells                                  count  place
=====================================  =====  ==========================================
or2b, the ring node's new map          1      centre of the old map net's pins
nor4, and4b (address 0x07), and2       3      address flops and ``response_data`` flops
buf_2, one per integrator bit          16     beside its integrator flop
a21o, one per read bit                 16     beside its ``response_data`` flop
diode_2 at each a21o's far input       16     beside its ``response_data`` flop
diode_2, antenna repair                1      beside ``u_lms_update`` scan input
=====================================  =====  ==========================================

The map net is the nand2 output ``u_ring_node/_045_``, whose function of
``in_data`` is exactly the map (0x00 to 0x06, 0x10 to 0x1E, 0x20 to 0x2B);
it was found by evaluating every net of the ring node's input cone over all
256 values of ``in_data``, and the script checks its driver and its four
loads by name. 339 fill cells gave way and the gaps were filled again. The 78
nets that gained or lost a pin were routed again; the detailed router started
with 354 violations and ended with none. One of them, the address bit net
``level_write_index[1]``, then broke the antenna ratio at a scan input in
``u_lms_update``, got a diode there and was routed again. The release's check
found no miss on the result (hold +0.048 ns), so no repair round ran.

Sign-off of the ECO
-------------------

::

    SIGNOFF OPEN pollux_prml_loop_freq (not signed off): 29 passed; open: goals; not applicable: rebuilt, levels, faults, record

=========================  =======  ======  ===========================================
figure                     target   R11     note
=========================  =======  ======  ===========================================
cells_added                36       36     diodes are not counted by sign-off
cells_removed              0        0
nets_rerouted              78       145    open, see below
frozen: ports, pins,       none     none
pin order, outline,
clock tree, placement
=========================  =======  ======  ===========================================

Equivalence proved all 3,517 registers, 27 outputs and 250 macro inputs of
the ECO's netlist against the patched RTL's synthesis, with scan held off.

The detailed router moved the wires of 62 start nets that the ECO does not
touch, clock nets among them, while it cleared its violations, so
``nets_rerouted`` reads 145 against the 78 that the patch gives. The row
stands in ``signoff/pending``. A trial held every other wire FIXED, by
decoding each wire and encoding it again with that type, and left free only
the 96 start nets whose wires cross the new cells' sites and the 2,660 wires
with patch rectangles, which the script cannot rewrite: the router then
finished in five passes without violations. But the antenna diode that the
ECO needed afterwards sat under FIXED wires, and the router dropped the wires
of three nets beside it, which would have left them open. A second trial,
after R11, listed the antenna pins instead, set every wire ROUTED again, put
the diode in, and held the wires once more with the 102 wires across the new
sites, the diode's among them, left free. It finished without violations or
dropped wires, and sign-off's frozen, goals, equiv, antenna and routing
checks on it gave ``nets_rerouted`` 98: 20 nets moved beyond the 78 of the
patch. Ten of them cross the new sites, nine carry patch rectangles that the
script cannot hold (clk_ring and seven clk_core tree nets among them), and
one, ``request_address[6]``, moved although its wire was held. Those
scripts ran outside make and are not part of this commit; putting them into
the ECO's make stage and deriving the target from the sites is the next step.

Paths before and after
----------------------

=====================================  ============  ============
path, sign-off's extraction            release 1.0   release 1.1
=====================================  ============  ============
setup WNS, func at ss                  +0.703 ns          +0.701 ns
setup WNS, shift at ss                 +4.994 ns         +4.988 ns
hold WNS, func at ff                   +0.048 ns          +0.049 ns
hold WNS, shift at ff                  +0.046 ns         +0.046 ns
clock pin slew at tt                   124.9 ps          124.9 ps
=====================================  ============  ============

The new read path, timed on the ECO's hand-off netlist, SPEF and func SDC:
integrator to ``response_data`` +8.765 ns setup at ss and +0.557 ns hold at
ff; the worst path through an a21o is the existing read mux from
``command_address`` (+2.518 ns at ss), and its worst hold is +0.429 ns at ff.
The ring node's map path has +44.8 ns at ss on its 50 ns clock.

Own checks
----------

Every project step of both configurations passed, 13 of 13:

==========================================  =======================  =======================
step                                        release 1.0              release 1.1
==========================================  =======================  =======================
scan shift, final netlist                   8 chains, SCAN PASS      8 chains, SCAN PASS
four-state                                  PASS                     PASS, on the patched RTL
clock report, sign-off's SPEF               3.288 / 0.471 ns         3.291 / 0.474 ns
floorplan check                             69 of 69, placed         68 of 68, routed
loop probe runs and their two mutants       PASS, 2 of 2 caught      --
views comparison with release 1.0           --                       3 of 3 equal
==========================================  =======================  =======================

The floorplan check on the routed database leaves fill out and reports its
utilization (49.15%) without judging it, since the target applies at
placement (``--routed``); two broken databases failed it.

The ECO's views (``build/eco/loop_freq/views``) passed the views check, and
``scripts/compare_views.py`` found the LEF and both pin-order tables equal to
release 1.0's; both broken copies in ``tests/cases`` failed it. The capture
view of the ECO's database is ``capture_view_r11_eco.txt``.

Bench
-----

``+test=loopfreq`` on the patched RTL: LOOP_FREQ within 0.7 to 1.3 LSB of the
mean of 32 NCO_STEP reads at 4x DVD, 24x CD and 160 Mb/s, scatter 0.17 to 0.47
LSB rms against 6.8 to 9.9 for NCO_STEP; 16 reads at 0xFFFF and 16 at 0x0000
with the integrator driven from the ports; coverage reaches both clamp
branches of the integrator. Against release 1.0's RTL the same run ends
``BENCH FAIL (601 errors)``, with lines such as::

    ERROR ring: read of 07 returned status 84, expected 81
    ERROR 2053.1 ns: LOOP_FREQ reads 0000 after power-up, expected 55a9

Not checked
-----------

* The lower clamp branch is reached by tap writes with the step held at 0,
  not by a disc waveform, and the bench cannot see from the ports that the
  branch was taken; only coverage shows it.
* The FIXED-wire trial stopped before sign-off, at the three dropped wires.

.. image:: eco_loop_freq_change.png
