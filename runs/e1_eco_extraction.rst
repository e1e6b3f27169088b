E1: ECO judged on sign-off's extraction
=======================================

R8 failed electrical on one net that its own ECO had made. The buffer
``u_survivor_mem/u_surv_b0/wire3845`` drove 82.69 fF against 81.49 and its
SRAM pin ``din0[1]`` saw 2.029 ns of slew at ss against 1.5. The ECO had
repaired with a 20% margin on the flow's nominal extraction
(``rcx_patterns.rules``), while sign-off extracts with the kit's maximum-RC
rules at ss and its minimum-RC rules at ff, and with cut resistances well
above the technology LEF's (mcon 9.3, via 4.5, via2 and via3 3.41, via4
0.38 ohm). The second round's repair had put the buffer on a net that it
then routed, and nothing judged the routed net again.

Fix
---

* ``flow/eco_extract.tcl`` extracts with the max-RC or min-RC rules, read in
  place from the kit, and with sign-off's cut resistances, one rule set a
  session.
* ``flow/eco_check.tcl`` reads both extractions and counts slew, capacitance
  and fanout misses at ss, hold at ff, SRAM output loads and slow clock
  leaves (below), and writes the count.
* ``make eco`` checks the routed database first and after every round, and
  runs a round (``flow/eco_electrical.tcl``) only while the check finds a
  miss, four rounds at most, and then fails the stage. A net that a round
  creates is judged with its routed wires by the next check.
* The repair margin is 5% for slew and capacitance, which covers only the
  estimate of a new buffer's own wires until the next check.
* Hold is repaired at ff (``repair_timing -hold``, 0.03 ns margin) when the
  check's hold slack is under 0.02 ns.

Run on R8's database, the check reproduces sign-off's verdict: 2 slew misses
and 1 capacitance miss on wire3845 and din0[1], and 0.076 ns of hold.

Two more misses that the check did not see
------------------------------------------

A trial of the new ECO on R8's routed database needed one round (7 slew and
2 capacitance misses on the max-RC extraction, 0 after it), but sign-off then
failed ``u_dly_in/u_sram/u_macro/dout1[8]`` at 28.35 fF against 27.56. The
kit's SRAM Liberty sets ``max_capacitance`` on the bus group, which the
flow's timer does not pass to the bus's pins, and the timer's violation
counts and ``repair_design`` leave macro outputs out in any case. The ECO
now reads Liberty copies that repeat the limit in each pin group
(``flow/sram_bus_limits.awk``, which fails on a file without a bus limit),
checks each SRAM output itself (``flow/eco_limits.tcl``) and buffers one over
its limit at the pin. On the same database the check then counted the pin
(10 misses), and the round buffered it:

.. code-block:: text

    eco_check.tcl: u_dly_in/u_sram/u_macro/dout1[8] drives 28.35 fF against 27.56
    eco_check.tcl: 7 slew, 3 capacitance, 0 fanout misses, hold 0.075 ns
    eco_electrical.tcl: u_dly_in/u_sram/u_macro/dout1[8] drove 28.35 fF against 27.56, buffered
    eco_check.tcl: 0 slew, 0 capacitance, 0 fanout misses, hold 0.075 ns

The first closing trial (48850bd) then routed clean at the first check, so no
round ran, and sign-off failed clock pin slew at tt: 173.4 ps against 150 on
u_equalizer/history[69], 76 pins on four leaves of the history gate. The leaf
split of R7 only ran inside a round. The check now counts every clk_core
leaf over 0.20 ns at ss (those four read 0.255 to 0.274 ns), and the round
splits it. On that database it found eight.

A round on that database then stopped in detailed routing with DRT-1231 on
``u_freq_detect/reference_valid$_DFFE_PN0P_/RESET_B``: legalizing the new
leaf buffers had shifted 386.7 um of untouched cells, up to 45.2 um each.
Untouched cells are now locked while the new and resized ones are legalized.

North row write nets
--------------------

``scripts/sram_write_nets.py`` lists the routed length and driver of every
port-0 input of the three north SRAMs. On R10's final database the longest
are the survivor write addresses, which run from the write pointer to all
four survivor macros, around the north row:

.. code-block:: text

    routed um  driver to pin um  loads  pin, net, driver
         1434               380     69  u_surv_b0/u_macro/addr0[6]  u_survivor_mem/net3572  u_survivor_mem/wire3573 (buf_16)
         1434               896     69  u_surv_a0/u_macro/addr0[6]  u_survivor_mem/net3572  u_survivor_mem/wire3573 (buf_16)
         1387               381     67  u_surv_b0/u_macro/addr0[5]  u_survivor_mem/net3571  u_survivor_mem/wire3572 (buf_16)
    MACRO u_dly_in/u_sram/u_macro pins 46 longest 824 um mean 317 um
    MACRO u_survivor_mem/u_surv_a0/u_macro pins 21 longest 1434 um mean 590 um
    MACRO u_survivor_mem/u_surv_b0/u_macro pins 21 longest 1434 um mean 631 um

Each address bit is one net of about 1.4 mm, driven by a buf_16 that the
placement repair put 380 um from the nearer macro, with the antenna diodes of
the route among its loads. The write data of u_surv_a0 are shorter (856 um at
most) and come straight from the add-compare-select decision flops
(sdfrtp_4) about 790 um away, without a buffer. u_dly_in's write nets are
824 um at most, through buf_4 and buf_12 repeaters.

Not checked: the ECO judges slew at ss and hold at ff only; tt is left to
sign-off, apart from the clock leaves, whose 0.20 ns at ss stands in for
150 ps at tt.
