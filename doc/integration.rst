Pollux-PRML integration notes
=============================

Pollux-PRML (``pollux_prml``) is one flat block in sky130hd with six SRAM
macros. The ADC's two sample lanes and their clock come in on the west edge,
the demodulator word leaves on the east edge, and the chip's register ring
and core clock enter on the north edge. The scan ports sit on the south edge.
What is seen at the ports and in the registers is specified in *Pollux-PRML
interface*, and the design and its budgets in *Pollux-PRML read detector*
(the specification).

The current releases are 1.4, in the frozen outline, and 2.3, the same RTL
in the compact outline, both signed off in run R20 (section Releases 1.4
and 2.3). The block was first signed off at run R10 (commit d21d299), which
is release 1.0.
Figures below come from R10 unless a line names another source. Sign-off
gave this verdict::

    SIGNOFF PASS pollux_prml: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The project's own checks in the same ``make signoff`` passed as well:

* scan shift on the final netlist, all 8 chains (SCAN PASS),
* the four-state check (PASS),
* the clock report, with clk_core insertion 3.288 ns and skew 0.471 ns at ss
  against 3.5 and 0.6 ns (CLOCKS PASS), and
* the floorplan check (69 passed, 0 failed).

R10 meets setup and hold in both modes at ss, tt and ff. Sign-off with its
release bars (``--release``) on the same database also passed, 30 checks.
The items that remain open are listed at the end.

Release 1.1
-----------

Release 1.1 (commit 513de90) is ECO 1 on release 1.0's routed database. It
adds the read-only register LOOP_FREQ at ring address 0x07 (*Pollux-PRML
interface*, Register map), and nothing else changes at the ports. Sign-off's
frozen check found its ports, pins, pin order, outline, clock tree and the
place of every release 1.0 cell unchanged, and its LEF and both pin-order
tables equal release 1.0's line for line. ``make signoff`` writes its
hand-off views to ``build/eco/loop_freq/views/`` with the same scripts and
checks as release 1.0's, so a chip that has integrated release 1.0 takes
release 1.1 by swapping GDS, netlist, SPEF, Liberty and SDC.

In run R12 the ECO's database gave setup slack of +0.702 ns in func at ss, hold
+0.048 ns in func and +0.046 ns in shift at ff, clock pin slew 124.9 ps at
tt, clk_core insertion 3.296 ns and skew 0.478 ns at ss, and the same lane
capture skews as release 1.0 to 1 ps, and sign-off's verdict on it is PASS.
Its capture view is ``runs/capture_view_r12_eco.txt``. The figures in the
rest of this note are release 1.0's, from R10; release 1.1's stand in the
README's table.

Release 2.0
-----------

Release 2.0 (``pollux_prml_compact``) is release 1.1's function in a smaller
outline, built again from the patched RTL by the release flow
(``make compact``). Its plan is *Compact derivative*. Its ports, their sides,
their layers and their orders are release 1.0's, and its constraints, clocks
and port budgets are the same. A chip built around release 1.0 must place
the block again and rebuild its supply connections:

* the die is 2366.40 x 1183.20 um (2,799,925 um2, against 3,509,342);
* the pins keep their order and pitch and move with the edges (tables
  below);
* the met5 straps end at x = 10.12 and 2356.12 um, and there are 42 for VDD
  and 43 for VSS, against 47 and 48;
* the chip's share of the IR limit is 2% (36 mV) up to the block's supply
  pins, since the plan takes 1% (18 mV) for the block.

``make signoff`` writes the hand-off views to ``build/compact/views/`` with
the same scripts and checks as release 1.0's, and compares the west and east
pin orders with release 1.0's (``make compact-compare-orders``).

=====  =====  ==========================================  ======================
edge   layer  pins                                        place
=====  =====  ==========================================  ======================
west   met3   ``clk_adc``, ``adc_even[7:0]``,             y 526.7 to 635.5 um,
              ``adc_odd[7:0]``, ``rst_adc_n``             lanes at 5.44 um pitch
east   met3   ``demod_data[15:0]``, ``demod_valid``,      y 545.7 to 638.2 um,
              ``demod_sync``                              5.44 um pitch
north  met2   ``clk_core``, ``rst_core_n``                x 1135.5 and 1145.6 um
north  met2   ``clk_ring``, ``rst_ring_n``,               x 160.3 to 460.2 um,
              ``ring_in_data[7:0]``, ``ring_in_frame``,   15.0 um pitch
              ``ring_out_data[7:0]``, ``ring_out_frame``
south  met2   ``scan_en``, ``test_mode``,                 x 110.2 to 460.2 um,
              ``scan_in[7:0]``, ``scan_out[7:0]``         20.6 um pitch
=====  =====  ==========================================  ======================

Every west and east pin sits 70.72 um lower than in release 1.0, because
both groups are centred on the die's mid-height.
The full tables are ``pollux_prml_pins_west.csv`` and
``pollux_prml_pins_east.csv`` in the views.

Release 2.0 was signed off in run R14 (``runs/r14_release_2_0.rst``). On
its final database with sign-off's parasitics, the project's clock report
gave clk_core insertion of 2.895 to 3.381 ns and skew of 0.486 ns at ss,
clk_adc 1.357 to 1.508 ns at the capture flops, and lane capture skews of 93
and 158 ps (160 ps lane to lane) at ss and 32 and 59 ps at ff, all inside
their targets. Release 1.1 gave 3.296 ns of clk_core insertion and clk_adc
1.307 to 1.457 ns: a top that balances its clocks to the block's views must
take the derivative's own figures, from its views
(``runs/capture_view_r14_compact.txt`` holds the capture view). Sign-off
read a static drop of 0.816 mV on VDD and 0.772 mV on VSS at 103.1 mW, an
estimate, since the SRAMs' power is their typical Liberty's.

Releases 1.2 and 2.1
--------------------

Releases 1.2 and 2.1 carry the detector mends of the specification's
Frequency acquisition and Reference levels sections. The block hands over
again after a noisy blank stretch, and the levels stay within the spread of
their samples at REF_SHIFT 0 and 1. Nothing changes at the ports or in the
register map. Both are new implementation runs from the mended RTL, so
every view changes (GDS, LEF, netlist, SPEF, Liberty and SDC), and a chip
takes them as it would a new block.

* Release 1.2 keeps release 1.0's die, 2649.28 x 1324.64 um, and its pins
  and supply straps are placed by the same settings. Its starting
  utilization is 48.13%, since the frozen die is kept while the cells grew.
* Release 2.1 keeps release 2.0's die, 2366.40 x 1183.20 um, its pins and
  straps are placed by release 2.0's settings, and its west and east pin
  orders equal those of release 1.2, whose pins follow release 1.0's
  settings.

Neither is signed off. Sign-off passed on both in run R16
(``runs/r16_detector_change.rst``), but release 1.2's clk_core arrives from
2.791 to 3.523 ns at ss, over the 3.5 ns insertion and 0.6 ns skew targets,
and the databases of both came from an ECO stage that was taken up again
with changed scripts, not from one ``make signoff``. Releases 1.3 and 2.2
replace them.

Releases 1.3 and 2.2
--------------------

Releases 1.3 and 2.2 add the rate-step mend of the specification's
Frequency acquisition section: after a step of the channel rate of 3% or
more, the detector unlocks and hands over at the new rate, within the bounds
that *Pollux-PRML interface* gives (Register map). Nothing changes at the ports
or in the register map. Both are new implementation runs, so every view
changes again. They keep the outlines, pins and straps of releases 1.2 and
2.1, and release 2.2's west and east pin orders equal release 1.3's.

Neither is signed off. Run R17 (``runs/r17_rate_step.rst``) laid both out
in one ``make signoff`` from a clean checkout. Release 2.2 passed sign-off
and every project step. Its clock report gives clk_core insertion of 2.879
to 3.349 ns and skew of 0.470 ns at ss, clk_adc 1.454 to 1.620 ns at the
capture flops, and lane capture skews of 107 and 65 ps (107 ps lane to
lane) at ss and 41 and 23 ps at ff (``runs/capture_view_r17_compact.txt``).
Release 1.3 fails both clk_core targets: a few registers of ``u_dly_out``
are clocked up to 4.359 ns after the port, against 3.5 ns, for a skew of
1.548 ns, and sign-off fails its port skew. Its clk_adc (1.376 to 1.539 ns)
and lane skews (176 and 220 ps at ss) are inside their targets. A top must
not balance its clocks to release 1.3's views. Sign-off read a static drop
of 0.800 mV for release 1.3 at 103.9 mW and 0.816 mV for release 2.2 at
104.3 mW, estimates, since the SRAMs' power is their typical Liberty's.
Releases 1.4 and 2.3 replace them.

Releases 1.4 and 2.3
--------------------

Releases 1.4 and 2.3 add the mend of the specification's Reference levels
section for a change of REF_SHIFT: each level update takes one REF_SHIFT for
its rounding and its shift, so a ring write of ADAPT_GAIN no longer throws a
level off, and a clean disc is read without error across the change. Nothing
changes at the ports or in the register map. Both are new implementation
runs from the mended RTL, so every view changes again. They keep the
outlines, pins and straps of releases 1.3 and 2.2, and release 2.3's west
and east pin orders equal release 1.4's.

Both are signed off. Run R20 (``runs/r19_ref_shift.rst``) laid both out in
one ``make signoff`` from a clean checkout of f13b6a6, and sign-off and every
project step passed:

::

    SIGNOFF PASS pollux_prml: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS pollux_prml_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

==========================  ========================  ========================
figure                      release 1.4               release 2.3
==========================  ========================  ========================
clk_core at ss              2.772 to 3.219 ns,        2.790 to 3.253 ns,
                            skew 0.447 ns             skew 0.463 ns
clk_adc at the capture      1.376 to 1.528 ns         1.413 to 1.585 ns
flops, ss
lane capture skew, ss       73 and 192 ps,            80 and 145 ps,
                            192 ps lane to lane       145 ps lane to lane
lane capture skew, ff       30 and 74 ps, 74 ps       33 and 58 ps, 58 ps
setup at ss, func           +0.156 ns                 +0.163 ns
hold at ff                  +0.047 ns                 +0.011 ns
static drop, power          0.800 mV at 103.4 mW      0.817 mV at 104.3 mW
==========================  ========================  ========================

The drop and power are estimates, since the SRAMs' power is their typical
Liberty's. Release 2.3's capture view is in
``runs/capture_view_r20_compact.txt``.

Outline and pins
----------------

The die is 2649.28 x 1324.64 um and was frozen at RTL freeze. Signals use
met1 to met4 only. The abstract obstructs met1 to met4 over the whole die,
and met5 carries only the supply straps, which are the block's supply pins.

=====  =====  ==========================================  ======================
edge   layer  pins                                        place
=====  =====  ==========================================  ======================
west   met3   ``clk_adc``, ``adc_even[7:0]``,             y 597.4 to 706.2 um,
              ``adc_odd[7:0]``, ``rst_adc_n``             lanes at 5.44 um pitch
east   met3   ``demod_data[15:0]``, ``demod_valid``,      y 616.4 to 708.9 um,
              ``demod_sync``                              5.44 um pitch
north  met2   ``clk_core``, ``rst_core_n``                x 1202.2 and 1212.3 um
north  met2   ``clk_ring``, ``rst_ring_n``,               x 205.4 to 498.9 um
              ``ring_in_data[7:0]``, ``ring_in_frame``,
              ``ring_out_data[7:0]``, ``ring_out_frame``
south  met2   ``scan_en``, ``test_mode``,                 x 107.9 to 498.9 um
              ``scan_in[7:0]``, ``scan_out[7:0]``
=====  =====  ==========================================  ======================

The west and east orders below are the hand-off pin orders. They were
generated from R10's final database by the committed script with
``python3 scripts/pin_order.py build/flow/db/final.odb --rst``, which gives
each pin's layer and centre. ``make views`` writes the same lists as
``pollux_prml_pins_west.csv`` and ``pollux_prml_pins_east.csv``. The even lane
sits above clk_adc and the odd lane below it, bit 0 nearest the clock, so
the chip should bring the 17 pins in as one bus.

West edge, from south to north:

=====  ===============  =====  ======  =======
order  pin              layer  x (um)  y (um)
=====  ===============  =====  ======  =======
1      ``rst_adc_n``    met3   0.150   597.380
2      ``adc_odd[7]``   met3   0.150   619.140
3      ``adc_odd[6]``   met3   0.150   624.580
4      ``adc_odd[5]``   met3   0.150   630.020
5      ``adc_odd[4]``   met3   0.150   635.460
6      ``adc_odd[3]``   met3   0.150   640.900
7      ``adc_odd[2]``   met3   0.150   646.340
8      ``adc_odd[1]``   met3   0.150   651.780
9      ``adc_odd[0]``   met3   0.150   657.220
10     ``clk_adc``      met3   0.150   662.660
11     ``adc_even[0]``  met3   0.150   668.100
12     ``adc_even[1]``  met3   0.150   673.540
13     ``adc_even[2]``  met3   0.150   678.980
14     ``adc_even[3]``  met3   0.150   684.420
15     ``adc_even[4]``  met3   0.150   689.860
16     ``adc_even[5]``  met3   0.150   695.300
17     ``adc_even[6]``  met3   0.150   700.740
18     ``adc_even[7]``  met3   0.150   706.180
=====  ===============  =====  ======  =======

East edge, from south to north:

=====  ==================  =====  ========  =======
order  pin                 layer  x (um)    y (um)
=====  ==================  =====  ========  =======
1      ``demod_sync``      met3   2649.130  616.420
2      ``demod_valid``     met3   2649.130  621.860
3      ``demod_data[0]``   met3   2649.130  627.300
4      ``demod_data[1]``   met3   2649.130  632.740
5      ``demod_data[2]``   met3   2649.130  638.180
6      ``demod_data[3]``   met3   2649.130  643.620
7      ``demod_data[4]``   met3   2649.130  649.060
8      ``demod_data[5]``   met3   2649.130  654.500
9      ``demod_data[6]``   met3   2649.130  659.940
10     ``demod_data[7]``   met3   2649.130  665.380
11     ``demod_data[8]``   met3   2649.130  670.820
12     ``demod_data[9]``   met3   2649.130  676.260
13     ``demod_data[10]``  met3   2649.130  681.700
14     ``demod_data[11]``  met3   2649.130  687.140
15     ``demod_data[12]``  met3   2649.130  692.580
16     ``demod_data[13]``  met3   2649.130  698.020
17     ``demod_data[14]``  met3   2649.130  703.460
18     ``demod_data[15]``  met3   2649.130  708.900
=====  ==================  =====  ========  =======

Clocks
------

The three clocks are asynchronous to one another. Every crossing inside the
block is synchronized and bounded by the block's own constraints, so the
chip need not relate their phases. In ``shift`` all three run at 25 MHz.

=========  ===================================  =======  ===========  ==================================
clock      source                               func     pin          insertion at ss (R10)
=========  ===================================  =======  ===========  ==================================
clk_core   chip clock generator                 80 MHz   north, met2  2.818 to 3.288 ns at the registers
clk_adc    the ADC, forwarded with the lanes    70 MHz   west, met3   1.307 to 1.457 ns at the capture
                                                                      flops
clk_ring   register ring                        20 MHz   north, met2  up to 1.890 ns at the registers
=========  ===================================  =======  ===========  ==================================

The insertion figures come from ``signoff/clock_report.py`` with sign-off's
parasitics. clk_core meets its targets of 3.5 ns insertion and 0.6 ns skew
(0.471 ns in R10). The timing views give each clock's insertion as its clock
tree path, without the SDC's driving cell on the clock port, so the chip's
own clock driver is counted once. R10's logs do not report the clk_core
arrival in the slow view, so no figure for it is given here.

ADC interface
-------------

Each rising edge of clk_adc carries one pair of samples. The lanes are
launched on that edge and captured on the next one. At the block's pins a
lane bit must change no earlier than 2.0 ns and no later than 5.0 ns after
the clk_adc edge at the ``clk_adc`` pin. The data are then stable from
5.0 ns to 16.3 ns, and with the capture flops clocked 1.0 to 2.0 ns after
the pin the capture edge falls inside that span. The specification derives
this window in section Clocks and resets.

The lanes are timed from the ``clk_adc`` pin, not from the block's clock
tree, so any skew between the clock and the lanes on the chip's routes spends
this window. The chip should route the clock and the 16 lane bits together
from the ADC to the west edge. Hold is the tight side. The capture registers
need:

* every lane bit at its pin between 2.0 and 5.0 ns after the clock edge at
  the ``clk_adc`` pin, at both corners, and
* ``clk_adc`` driven at least as strongly as ``sky130_fd_sc_hd__buf_4``,
  which the constraints assume and on which the capture insertion of 1.0 to
  2.0 ns rests.

The capture view ``pollux_prml_capture.rpt`` lists every bit's pin-to-D and
pin-to-CK delay at ss and ff. R10 gives:

======  ===========  =============  ==========  =========  ===========  ==========
corner  pin to D     pin to CK      lane skew   lane to    least setup  least hold
                                    even / odd  lane skew  slack        slack
======  ===========  =============  ==========  =========  ===========  ==========
ss      0.306-0.409  1.307-1.457    67 / 36 ps  70 ps      9.343 ns     0.971 ns
ff      0.107-0.144  0.488-0.545    23 / 12 ps  24 ps      9.131 ns     1.555 ns
limit                1.0-2.0 at ss  400 ps      800 ps     0            0
======  ===========  =============  ==========  =========  ===========  ==========

Delays are in ns. A lane's skew is the spread, over its bits, of pin-to-D
minus pin-to-CK.

Register ring
-------------

The ring passes through the north edge on clk_ring, one byte and its frame
bit per cycle. Every byte leaves on ``ring_out`` exactly 8 clk_ring cycles
after it entered, from a register, and frames for other nodes pass
unchanged. This node answers address 0x50. Frames, status codes, the
register map and the handshake timing are in *Pollux-PRML interface*,
section Register ring and section Register map.

Ring inputs arrive up to 25 ns after the clk_ring edge, and ring outputs
leave early enough to give the next node 25 ns before the following edge.
Both budgets count from the mean clk_ring arrival at the block's registers. The hand-off constraints name a register
clock pin near that mean as the reference (``-reference_pin``).

Resets
------

Each domain has its own active-low reset pin. A reset is asserted at once and
released through the domain's reset synchronizer two edges of its own clock
after the pin rises, so each clock must run when its reset is released. No
port accepts a transfer while the logic behind it is in reset.

============  =====================================================================
reset alone   effect
============  =====================================================================
rst_adc_n     clears the FIFO's write side. Pairs are accepted again once the write
              side sees the reader ready. Registers are kept and RESTARTED is set,
              and the timing loop reacquires from the step of its last hand-over.
rst_core_n    clears every clk_core flop, the registers included, and the FIFO's
              write side, and RESTARTED is set once the write side is ready. Ring
              frames for this node are answered 0x82 until the core is ready
              again, up to the sixth clk_ring edge after release. No word leaves
              until the first detected sync mark.
rst_ring_n    clears the ring node's handshake and answer logic. Frames keep
              passing 8 cycles late, and frames for this node are not answered.
              Registers are kept.
============  =====================================================================

The outcome at every port is tabled in *Pollux-PRML interface*, section
Resets.

clk_core must run during a reset of rst_adc_n alone. The core clears its
FIFO read pointer only when it sees writer_ready low, which lasts from the
reset until 5 clk_adc cycles after its release. An ADC reset that begins and
ends while clk_core is stopped leaves the read pointer where it was, and the
pairs that follow are read out of order.

At power-up the chip should:

#. hold all three resets low from power-on, with the three clocks running,
   and keep the ring idle (frame low, data 0) for at least 9 clk_ring edges,
   since the ring node's forwarding path has no reset and ``ring_out`` is
   undefined until then,
#. release rst_adc_n, rst_ring_n and rst_core_n, in that order, and
#. address this node only after the core is ready. Until then the node
   answers 0x82, and software repeats the frame.

The testbench powers up that way, with the resets held for 15 clk_ring
cycles and released about 40 ns apart. Each reset alone, in mid-traffic, is
covered by its ``+test=resets`` run.

Scan
----

The block has full scan with clock gating. Every flop except the synchronizer
first stages is a scan flop, and no chain mixes domains, so there are no
lockup latches. ``scan_en`` selects the scan input of every flop and drives
the test enable of every clock gate. ``test_mode`` bypasses the synchronizers
and makes every reset act straight from its pin.

=====  ========  =====================================  ====================
chain  clock     contents                               length (R10 netlist)
=====  ========  =====================================  ====================
0-5    clk_core  core logic, six strips across the die  525 flops each
6      clk_adc   capture, FIFO storage and write side   162 flops
7      clk_ring  ring node                              186 flops
=====  ========  =====================================  ====================

Chain k runs from ``scan_in[k]`` to ``scan_out[k]``. The lengths come from
R10's scan shift check on the final netlist, which shifted a pattern through
every chain. A shift of the longest chain takes 525 x 40 ns, about 21 us.

======  ===========  =============  ========================
mode    ``scan_en``  ``test_mode``  clocks
======  ===========  =============  ========================
func    0            0              80, 70 and 20 MHz
shift   1            1              all three at 25 MHz
======  ===========  =============  ========================

Only these two modes are constrained. A capture mode for pattern generation
has no constraints in this hand-off.

Supplies
--------

The block has one supply pair, ``VDD`` and ``VSS``, which also feeds the SRAMs
(vccd1 and vssd1). The grid has met1 rails on the rows, met4 vertical straps
(1.6 um wide, 27.14 um pitch) and met5 horizontal straps (1.6 um wide, 27.2 um
pitch for each net). The met5 straps run from x = 10.12 to 2639.02 um and are
the supply pins of the abstract, 47 for VDD and 48 for VSS. A macro grid ties
each SRAM's met4 ring to the met5 straps that cross it.

The grid is designed to be fed at both ends of every met5 strap, on the west
and east edges, where the chip's ring meets the block. The chip must reach
every strap end, because the drop estimate below assumes it.

IR drop
-------

The limit is 3% of each rail, 54 mV at 1.8 V. The chip's own grid adds its
drop to ours, and its share comes on top of the block's 3%.

==============================  ===============  ===========  ==============================  =============
source                          SRAM power       total        feed                            static drop
==============================  ===============  ===========  ==============================  =============
specification, section Power    6 mW per macro,  61 mW        both ends of each met5 strap    6.1 mV worst,
(IR estimate)                   36 mW                                                         under 10 mV
sign-off R10, workload run      54.3 mW from     102.7 mW     every met5 strap held at its    0.8 mV VDD,
                                the SRAMs'                    supply along its whole length   0.778 mV VSS
                                Liberty
==============================  ===============  ===========  ==============================  =============

Both figures are estimates. The SRAM power is either the specification's
6 mW per macro or what the macros' typical-only Liberty states. Sign-off
feeds each strap along its whole length, so its figure is low for a block fed
at the strap ends only. The specification's one-dimensional solution for
end-fed straps, with the macros as point loads, is the figure to budget
against (6.1 mV, 0.34% at 1.8 V).

Views
-----

``make views`` writes every view from the final database into ``build/views/``
and checks them (``scripts/check_views.py``). The two corners are the
sign-off corners, each timed in a session of its own. The SRAMs have a typical
view only (TT, 1.8 V, 25 C), and it stands in at both corners.

==============================  =================================================  ==================================
file                            contents                                           corner
==============================  =================================================  ==================================
``pollux_prml.gds``             final layout with filler cells and metal fill,     --
                                SRAM layouts merged
``pollux_prml.lef``             abstract: signal pins, obstructions on met1 to     --
                                met4, ``VDD`` and ``VSS`` pins on met5, clock
                                pins with USE CLOCK
``pollux_prml.v``               final netlist, flat, antenna diodes kept, no       --
                                tap, fill or decap cells
``pollux_prml_func.sdc``,       constraints of each mode, written from a timer     slow, for the choice of reference
``pollux_prml_shift.sdc``       session by ``flow/views_sdc.tcl``                  pins
``pollux_prml_slow.spef``       parasitics, the kit's max-RC rules                 slow
``pollux_prml_fast.spef``       parasitics, the kit's min-RC rules                 fast
``pollux_prml_slow.lib``        timing model of mode func                          ss_100C_1v60 with the slow SPEF
``pollux_prml_fast.lib``        timing model of mode func                          ff_n40C_1v95 with the fast SPEF
``pollux_prml_pins_west.csv``,  pin orders from ``scripts/pin_order.py``           --
``pollux_prml_pins_east.csv``
``pollux_prml_capture.rpt``     each lane bit's capture delays, lane skews and     ss and ff
                                clk_adc insertion, with their limits
==============================  =================================================  ==================================

The parasitics are extracted as sign-off extracts them, with the kit's
rules (``rules.openrcx.sky130A.max.calibre`` and ``...min.calibre``) and its
via resistances. On R10's database both files equal sign-off's own ss and ff
extractions, apart from the date line. Flat instance names contain ``/``, so
the SPEF's divider is ``|``. In OpenROAD, call ``sta::set_path_divider |`` before ``read_spef``.

Each timing model is written with one corner loaded, from the func
constraints without their driving cell, so that the chip's drivers replace
ours. Each SDC is complete in itself: it holds port delays as numbers from
named register clock pins, the case analysis of its mode, and every exception
with its reason above it. The views check reads each SDC into a fresh
``sta`` with the final netlist, the slow Liberty, the SRAM views and the slow
SPEF, and fails on any warning, on a name that matches nothing and on an
unconstrained endpoint. On R10's database that session gives setup slack of
+0.703 ns in func and +4.994 ns in shift, as sign-off did.

Constraints by mode
-------------------

Both modes share the drivers (``sky130_fd_sc_hd__buf_4`` on every input), the
20 fF load on every output, the 1.5 ns transition limit, the uncertainty
(375 ps setup, 50 ps hold) and the derates (5% early and late on cells and
nets, 10% on the SRAMs, whose view is typical only).

=============================  ==============================  ============================
item                           func                            shift
=============================  ==============================  ============================
clocks                         12.5, 14.285 and 50 ns          40 ns each
``scan_en``, ``test_mode``     0, 0                            1, 1
``adc_*`` input                2.0 ns min, 5.0 ns max from     0 min, 10 ns max from the
                               the clk_adc pin                 mean clk_adc arrival
``ring_in_*``, ``ring_out_*``  25 ns max, 0 min                10 ns max, 0 min
``demod_*`` output             5.6 ns max, 0 min               10 ns max, 0 min
``scan_in``, ``scan_out``      25% of the chain's clock        10 ns max, 0 min
                               period
resets                         12.5 ns max delay, no hold      as func
crossings                      12.5 ns max delay without       as func
                               clock latency, no hold
=============================  ==============================  ============================

Port delays other than the ADC lanes count from the mean arrival of their
clock at the block's registers. The reasons for each exception stand above
it in the hand-off SDC. The specification gives the crossings in section
Clocks and resets (Crossings).

Estimates
---------

The SRAMs have typical views only, so these figures are estimates:

* slack on every path that starts or ends at an SRAM, at both corners, among
  them the traceback read path (survivor ``dout1`` to the traceback state,
  +2.915 ns at ss in R10), which at ff is the longest path (+4.672 ns in R10),
* the SRAMs' share of the power (54.3 mW in R10) and with it the IR drop, and
* the clk_core insertion at the SRAM clock pins (within 0.200 ns of the
  flops' mean arrival of 3.023 ns at ss in R10).

Open items
----------

* Hold margin at ff is small, after the 50 ps hold uncertainty: +0.075 ns
  in func and +0.047 ns in shift for release 1.4, and +0.011 ns in both
  modes for release 2.3 (R20). The least margins lie on the equalizer's
  sample history (release 2.3), on the delay line into the LMS update
  (release 1.4, func) and on the ADC lane inputs (release 1.4, shift, with
  0 ns minimum delay from the mean clk_adc arrival).
  Release 1.0 had +0.048 and +0.046 ns (R10).
* The hand-off SDC picks its reference clock pins (``-reference_pin``) from
  the arrivals at the slow corner. At ff the named pin need not sit at the
  mean arrival, so the chip should read the port delays as referred to the
  named pin.
* The LEF abstract has only been parsed. It has not yet been used in a
  chip-level place and route.
* The IR figure from sign-off (0.8 mV) feeds every met5 strap along its
  whole length, so it is low for a block fed at the strap ends. The chip
  should budget against the specification's end-fed estimate of 6.1 mV
  until a drop is computed with the feed at the strap ends.
