P1: first placement within the period
=====================================

The flow took the RTL of commit 30696f8 (TAPS = 9) through synthesis,
floorplan, global placement with scan stitching, resizing and detailed
placement, with both corners loaded and ideal clocks. From the flow's own
report after detailed placement:

::

    place_report: slow  setup WNS    0.190 ns  TNS      0.000 ns  hold WNS    0.535 ns
    place_report: fast  setup WNS    4.892 ns  TNS      0.000 ns  hold WNS    0.166 ns

The worst setup path is in the equalizer's multiplier stage
(``u_equalizer/product1``). An earlier snapshot of the same session (P0,
75,317 cells) placed at -1.417 ns WNS and -4.269 ns TNS. Between the two, the
frequency detector gained three pipeline registers, the LMS shrank to two
atoms and the branch metrics were rescaled; P0's path report was not kept,
so which of these removed its violations is not recorded.

========================  ====================  =====================
figure                    P0                    P1
========================  ====================  =====================
setup WNS, ss             -1.417 ns             +0.190 ns
setup TNS, ss             -4.269 ns             0.000 ns
hold WNS, ss / ff         --                    +0.535 / +0.166 ns
utilization               --                    48.36% (sizing 47.99%)
========================  ====================  =====================

Outline: die 2632.96 x 1316.48 um, core 2612.80 x 1294.72 um, from the
synthesized area at 48% with scan twins, taps and macros
(``flow/floorplan_size.tcl``). SRAM columns are 60.36 um apart, rows 62.2 um
(north) and 62.6 um (south) from the core edge, and the survivor band is 293
um high. The ACS region spans x 1046 to 1382 um and holds 5,242 cells of
``u_acs``. ``make ci-flow`` found no unconstrained endpoint and no unmatched
name in any mode, every SRAM legal and every supply pin on the grid;
``scripts/check_floorplan.py`` passed 68 items and caught all 8 of its
mutations.

Not done: soft blockages over the SRAM channels made global placement
diverge (GPL-0305) with the ACS region present, so the channels have no rows
instead. Timing repair at the floorplan stage ran 1,100 iterations without
gain on the unbuffered reset and scan-enable nets and is off for that stage.
