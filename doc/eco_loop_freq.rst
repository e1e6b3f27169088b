ECO 1: LOOP_FREQ read-back
==========================

Release 1.1 adds the read-only register LOOP_FREQ at ring address 0x07. It
reads the saturated loop integrator truncated to the step LSB, which is the
NCO step without its proportional term (interface, Register map). Release 1.0
is frozen, so the change is carried out as an ECO on its routed database.
Release 1.0's RTL, flow scripts and database stay as they are. The ECO's
scripts, patches and make file run at commit 21f5beb, where make builds
release 1.0 first and ``make eco1`` then builds release 1.1. Later commits
hold the patched RTL in ``rtl/`` and no longer build the ECO.

Logic
-----

The RTL patch (``eco/loop_freq/rtl.patch``) touches four modules.

=================  ==============================================================
module             change
=================  ==============================================================
``loop_filter``    new output ``loop_freq`` = ``integral[27:12]``
``cfg_regs``       new input ``loop_freq`` and the case item 0x07 in the read mux
``ring_node``      the first row of the address map ends at 0x07, not 0x06
``pollux_prml``    wires ``loop_freq`` from the loop filter to ``cfg_regs``
=================  ==============================================================

The read path needs no flop of its own. The value is taken into
``response_data`` in the clk_core cycle that serves the request, as for every
register, and both ends of the new path are clk_core flops. A write to 0x07
reaches ``cfg_regs``, matches no write decode and is answered 0x81 by the ring
node.

Netlist change
--------------

The change is made by ``eco/loop_freq/netlist.tcl`` on release 1.0's final
database, and the equivalence check proves the result against the patched RTL
as synthesized.

* The ring node's map. Synthesis leaves ``address_mapped`` as one net, and
  ``in_data[7:3] == 0`` as the inverted output of a nand3. The new map is
  ``address_mapped | (in_data[7:3] == 0)``, one or2b whose output takes the
  four loads of the old net.
* The read mux. In release 1.0 address 0x07 gives a read value of 0, so the
  new read value is ``read_value | (hit & loop_freq)``. The hit decode of
  ``command_address == 0x07`` takes a nor4, an and4b and an and2. Each of the
  16 ``response_data`` flops gets an a21o in front of its D pin.
* The integrator lies about 0.7 mm from ``cfg_regs``. Each of the 16
  integrator bits gets a buf_2 beside its flop, and each a21o input at the far
  end gets a diode, because the long route otherwise breaks the antenna ratio.

``response_data`` loads through its clock gate, so its D pin carries the read
value alone and the a21o needs no hold path. No flop, clock gate or scan
connection is added or removed.

The bench patch (``eco/loop_freq/tb.patch``) adds the runs that read 0x07 and
moves the bench's unmapped-address cases from 0x07 to 0x08. make applies both
patches to a copy under ``build/eco/loop_freq/src``, and the ECO's sign-off
runs the bench, coverage and mutants on that copy.

Steps
-----

#. Load release 1.0's final database and its constraints.
#. Add the cells and nets above. Each buffer starts on its integrator flop,
   each a21o and diode on its ``response_data`` flop, the nor4 and and4b at
   the centre of the address flops, the and2 at the centre of the
   ``response_data`` flops and the or2b at the centre of the map net's pins.
#. Put each new cell on the nearest free site (``eco/loop_freq/sites.py``):
   a row position that covers only fill and empty sites, where no wire of an
   unchanged net runs on li1 or met1 within 0.17 um of the cell. Fill under
   the new cells goes; every start cell stays where it is. The run's log
   gives each cell's distance from its start.
#. Remove the wires of every net that gained or lost a pin and route them
   again: global route incrementally, then detailed route with every other
   wire held FIXED (``eco/loop_freq/wires.py`` sets each unchanged wire's
   type to FIXED before the detailed route and back to ROUTED after it, and
   stops if a wire's shape changes). Since no held wire crosses a new cell,
   the router has room for the new pins without moving any of them.
#. A routed net over the antenna ratio gets a diode beside each gate input
   that the check reports, on a free site found the same way, and the held
   route is run again, at most three times.
#. Fill the gaps, then run the release's extraction, check and repair rounds:
   max-RC extraction at ss for slew, capacitance, fanout and clock leaves,
   min-RC at ff for hold, and antennas, until the check finds nothing.
#. Finish, write the GDS and the hand-off views, and compare the LEF and both
   pin-order tables with release 1.0's.

Frozen items and targets
------------------------

The ECO's sign-off configuration (``signoff/pollux_prml_loop_freq.toml``)
includes the same limits as release 1.0 and keeps ports, pins, pin order,
outline, clock tree and placement of release 1.0's database. Its own targets
follow from the patch.

==================  ======  ==============================================================
figure              target  derivation
==================  ======  ==============================================================
cells_added         36      1 or2b, 3 decode cells, 16 buffers and 16 a21o; sign-off does
                            not count diodes
cells_removed       0       no start cell is removed
nets_rerouted       78      36 new nets, and 42 start nets that gain or lose a pin: the
                            map net and the first-row decode, 8 address bits,
                            16 integrator bits and 16 read values
==================  ======  ==============================================================

The targets are maxima, and sign-off counts them by comparing the ECO's
database with the start. Fill cells and diodes are not part of them. A repair
round that adds a cell, or a router that moves a wire of another net,
therefore misses a target, and the ECO is then planned again rather than the
target raised.

Holding the other wires is what makes ``nets_rerouted`` a target that the
patch sets. With every wire free, the detailed router cleared the spacing
and short violations of the new routes (354 after its first pass) by
ripping up nets in the same routing windows, and moved the wires of 62
start nets that the change does not touch, clock nets among them, so
``nets_rerouted`` read 145 against 78 in run R11. A trial that held only the
wires clear of the new cells still moved 20 other nets: ten that crossed
the new cells' sites, nine whose patch rectangles the script could not yet
read (they are now read from the wire's raw data), and one held wire. The
free sites and the complete hold answer the first two; the last one is
checked by sign-off's count, since the router's handling of a held wire is
not under the project's control. With both in the make stage, trial T3
(commit 513de90, on the working build's release 1.0 database) and run R12
gave ``nets_rerouted`` 78: only the nets that the patch touches were routed
again, no antenna diode was needed beyond the 16 planned, and 59 fill cells
gave way.

The margins of release 1.0 must hold on the ECO's database: setup in func at
ss of at least +0.3 ns, positive hold at ff in both modes, and clock pin slew
at tt under 150 ps, which sign-off measures on its own extraction. The
project's scan shift, four-state, clock and floorplan checks run on it as on
release 1.0.
