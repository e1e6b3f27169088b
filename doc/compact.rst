Compact derivative
==================

``pollux_prml_compact`` is release 1.1's function in a smaller outline, for
the next drive chip. It was released as 2.0 and, with the detector mends of
release 1.2, as 2.1. It is built from the RTL in ``rtl/`` and read by the same
bench as release 1.2. The die may be at most
2,850,000 um2, a 2:1 rectangle, which is about 60% starting utilization.
Every other limit is release 1.0's. Pin sides and pin orders stay as in
release 1.0. Chip integration sees a new outline, new pin positions and a
supply grid with fewer straps (Integration below).

The derivative is a full implementation, not an ECO. It is built by the
release flow in ``build/compact/``, with its own floorplan settings in
``flow/compact/`` (``make compact``). Synthesis, scan, placement, clock tree,
routing and ECO settings and scripts are shared with release 1.0 unchanged.
The floorplan scripts are shared too, and read the macro slots, pin positions
and channel widths from each configuration's settings.

Outline
-------

The outline is sized by ``flow/floorplan_size.tcl`` from the synthesis of the
patched RTL, as release 1.0's was, with the target raised to 60%. Taps follow
the core, so the size is found by trial until the tap count settles.

======================================  ===============  ===============
item                                    release 1.0      compact
======================================  ===============  ===============
cells after synthesis                   73,285           73,317
standard cells (um2)                    395,703          395,937
scan twins of 3,498 flops (um2)         22,006           22,006
tap cells                               26,073           18,023
tap cells (um2)                         32,623           22,550
six SRAM macros (um2)                   1,194,518        1,194,518
placed total (um2)                      1,644,850        1,635,012
target utilization                      48%              60%
core (um)                               2628.90 x        2346.00 x
                                        1302.88          1161.44 (427 rows)
utilization of the core                 48.02%           60.01%
die (um)                                2649.28 x        2366.40 x
                                        1324.64          1183.20
die area (um2)                          3,509,342        2,799,925
======================================  ===============  ===============

The die is 1.8% under the limit and 20.2% smaller than release 1.0's. The
margins from core to die are release 1.0's: 10.12 um west and east, four rows
north and south.

Macro arrangement
-----------------

The macros keep release 1.0's topology, because the data flow has not
changed. Samples enter on the west and decisions leave on the east. The delay
lines sit beside the equalizer and the adaptation logic. The ACS column comes
next, then pointer A's survivor pair and pointer B's. The north row is
mirrored, so every read port faces the middle band.

What does not carry over is the 60 um edge channel. With a 1161 um core and
60 um edges, the band between the survivor rows would be
1161.44 - 2 x 60 - 2 x 446.46 = 148.5 um, about half of release 1.0's
280.5 um, while the traceback pointers in it keep their cell count. The edge
channels hold no rows and carry only the nets of each macro's write side:

==================  =====================================================  =====
macro               nets on the write edge                                 count
==================  =====================================================  =====
256x32 delay line   ``din0[31:0]``, ``wmask0[3:0]``, ``addr0[0]``,         42
                    ``addr1[7:4]``, ``clk0``
1024x8 survivor     ``din0[7:0]``, ``addr0[2:0]``, ``wmask0[0]``           12
==================  =====================================================  =====

All 42 nets of a delay line can pass one cross-section of its edge channel
near the corner where they enter. A 30 um channel holds 88 met1 and 44 met3
tracks, or 88 after the global router's derating (met1 by 45%, met3 by 10%,
``flow/route_setup.tcl``), against 42 nets. We therefore set the edge to
30 um. Row snapping makes the channels 32.3 um (north), 32.6 um (south
survivors) and 33.3 um (``u_dly_out``). The survivor band becomes 203.6 um
and the delay-line band 300.9 um.

The columns, from west to east, follow the data flow. Release 1.0's
placement shows where the logic actually goes. The east column beyond
pointer B held only the output logic beside the east pins, and the west
column's southern third was nearly empty. The equalizer was not in the west
column: of its 136,739 um2, 3,946 sat there, 57,714 in the ACS column and
48,983 in the survivor band. The table gives each column's main contents by
the data flow, and global placement is free to spread them, except for the
ACS region.

================  ==========  =====================================================
column            width (um)  contents
================  ==========  =====================================================
west              495.4       capture and FIFO at the west pins, interpolator,
                              timing loop, ring node
delay lines       479.8       ``u_dly_in`` (north), ``u_dly_out`` (south), LMS
                              and reference levels in the band
ACS               300.4       equalizer, branch metrics, the ACS region in the
                              band, clk_core pin and trunk
pointer A         455.3       ``u_surv_a0`` (north), ``u_surv_a1`` (south)
channel           60.4        side pins of both survivor pairs
pointer B         455.3       ``u_surv_b0`` (north), ``u_surv_b1`` (south)
east              99.5        LIFO, output register, east pins, pointer B's
                              port 1 side pins
================  ==========  =====================================================

The macro x positions are given in a 2345 um plan
(``flow/compact/floorplan.mk``) and scaled to the core width, and the macros
are snapped to sites and rows. The placed macros, in die coordinates:

=====================  ======  =====================  ======================
macro                  orient  lower left (um)        upper right (um)
=====================  ======  =====================  ======================
``u_dly_in``           MX      (505.54, 742.56)       (985.32, 1140.06)
``u_dly_out``          R0      (505.54, 44.20)        (985.32, 441.70)
``u_surv_a0``          MX      (1285.70, 693.60)      (1741.00, 1140.06)
``u_surv_a1``          R0      (1285.70, 43.52)       (1741.00, 489.98)
``u_surv_b0``          MX      (1801.36, 693.60)      (2256.66, 1140.06)
``u_surv_b1``          R0      (1801.36, 43.52)       (2256.66, 489.98)
=====================  ======  =====================  ======================

As in release 1.0, each south macro may move up by whole tracks to bring its
top edge near a routing cell boundary. Only ``u_dly_out`` moved, by one
track.

The ACS region keeps release 1.0's density. Between the survivor rows it
would be 290 x 193 um, where the 27,241 um2 of ``u_acs`` fill 49% of the free
rows, against 30.5% in release 1.0's 331 x 269 um region. The ACS column
has no macros, so the region takes the delay lines' band height instead
(``ACS_REGION_ROWS``): (990.4, 448.8) to (1280.6, 737.1), 290 x 288 um,
where ``u_acs`` fills about 33% of the free rows.

Area for standard cells
~~~~~~~~~~~~~~~~~~~~~~~

The rows outside the macros, halos and macro channels cover 1.350 mm2,
taps included: the west column 0.571, the ACS column 0.340, the east column
0.111, the delay-line band 0.138 and the survivor band 0.188. The 0.44 mm2
of cells and taps fill 32.6% of it on average, and global placement keeps
release 1.0's target density of 0.50.

The tightest cut is the delay-line band, not the survivor band. In release
1.0 the LMS, the reference levels, the branch metrics and part of the
equalizer filled 41% of its band's rows, and 679 horizontal wires (308 on
met3, 371 on met1) crossed its middle. The same load would fill 54% of the
compact band's rows, and the same wires 77% of its horizontal capacity
after derating (61% in release 1.0). The global route of the first
placement is therefore judged on this band first. If it overflows there,
the next attempt moves the reference-level logic into the ACS column, where
release 1.0 placed none of it.

Pins
----

Sides and orders are release 1.0's. West and east pins sit at mid-height at
the same 5.44 um pitch, so they only move down with the die's centre. The
north and south groups are placed in the plan's x positions.

=====  =====================================  ================================
edge   pins                                   place (die x or y, um)
=====  =====================================  ================================
west   lanes, ``clk_adc``, ``rst_adc_n``      y 526.7 to 635.5, clk_adc at
                                              591.9
east   demodulator word, valid, sync          y 545.7 to 638.2
north  ``clk_core``, ``rst_core_n``           x 1135.5 and 1145.6, over the
                                              ACS column
north  ring ports, ``clk_ring``,              x 160.3 to 460.2, 15.0 um
       ``rst_ring_n``                         pitch
south  ``scan_en``, ``test_mode``, scan       x 110.2 to 460.2, 20.6 um
       chains                                 pitch
=====  =====================================  ================================

The north and south groups sit over the west column, which has rows to the
edge, so their routes need no edge channel.

Power grid
----------

The grid keeps release 1.0's layers, widths and pitches (``flow/pdn.tcl``).
The limit is 3% of each rail, 54 mV at 1.8 V, with 6 mW per SRAM macro.

=========================================  ====================
quantity                                   value
=========================================  ====================
six SRAM macros at 6 mW                    36 mW
logic, from release 1.0's sign-off power   48.4 mW
(102.7 mW less 54.3 mW in the SRAMs)
total current at 1.8 V                     46.9 mA
met5 straps per net (1161.44 / 27.2)       42
current per strap                          1.12 mA
strap resistance, 0.0285 ohm/sq x          42.2 ohm
2366.40 / 1.6
centre drop, uniform load fed at both      5.9 mV
ends (I R / 8)
=========================================  ====================

A one-dimensional model of a strap fed at both ends, with the compact's
macro positions, gives 5.8 mV on a strap across a macro row and 6.6 mV on a
strap that crosses logic rows only. Each strap carries 47/42 of release
1.0's logic share, so the logic-only case rises while the macro-row case
falls with the shorter strap. We expect about 6 mV (0.35%).

The drops of the chip's grid and the block's add, so the 3% is shared out
between the levels. We take 1% (18 mV) for the block, which the estimate
meets with margin, and leave 2% (36 mV) to the chip up to the block's
supply pins. Sign-off judges the block against the whole 3%, and the
integration notes state the chip's share. The SRAM figure rests on their
typical-only power view, so all these figures are estimates.

Clock trunk
-----------

The trunk is release 1.0's script (``flow/cts_trunk.tcl``), which finds its
columns from the north macro row. The root sits under the clk_core pin, the
spine runs down the ACS column to the middle of the die, and one feed buffer
per region drives a tap at the mean position of the region's registers.

===============================  ============  ============
length (um)                      release 1.0   compact
===============================  ============  ============
spine, pin to die middle         662           592
middle to the west end           1193          1125
middle to the east end           1437          1220
===============================  ============  ============

Every leg is shorter, so the insertion (3.296 ns at ss in release 1.1,
against 3.5 ns) can only fall if the leaf trees stay as they were. The
leaf trees are built by the tree builder and depend on the sink density,
which is higher in the narrower columns. The insertion and skew are judged
on the built tree by the project's clock report, against the same targets:
clk_core insertion under 3.5 ns and skew under 0.6 ns at ss, clk_adc
insertion 1.0 to 2.0 ns, lane skew under 400 ps per lane and 800 ps lane to
lane, and clock pin slew at most 150 ps at tt.

Checks
------

``scripts/check_floorplan.py`` runs with the compact settings and limits
(``--settings flow/compact/floorplan.mk --limits
signoff/pollux_prml_compact.limits.toml``). It states the utilization that it
measures against 60% +- 0.5, the 2:1 shape, and the die area against the
limit, and applies release 1.0's rules for keep-outs, channels, orientation,
pin sides, layers and chains. The pin orders of the hand-off views are
compared with release 1.0's by ``scripts/compare_views.py --orders``.

Integration
-----------

A chip built around release 1.0 must place the block again and rebuild its
supply connections. The die is 2366.40 x 1183.20 um. The met5 straps, which
are the supply pins, end at x 10.12 and 2356.12 um, and there are 42 for VDD
and 43 for VSS, against 47 and 48. The pin tables, the clock insertion and
the capture view of release 2.0 are in the integration notes.

Review
------

The plan was reviewed before the first placement (rows D1 to D7 in the
design review). The figures above include its corrections.
