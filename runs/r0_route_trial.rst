R0: first global route
======================

P2's database went through the flow's clock tree (stock builder, SDC re-read
and repair after it) and into global routing on met1 to met4, as a trial of
the later stages. Timing repair after the tree took the setup WNS at ss from
-2.143 to -0.189 ns. Global routing then stopped:

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    met1            382711        106381           27.80%             0 /  0 /  0
    met2            382257        104266           27.28%             0 /  1 /  1
    met3            404329         68465           16.93%             2 /  0 / 26
    met4            258149         29186           11.31%             0 /  1 /  2
    [ERROR GRT-0116] Global routing finished with congestion.

Usage is low everywhere, so this is local. The report puts the remaining
overflow at u_dly_out's read-data pins (``read_data[7]``, ``[8]``, ``[20]``,
``[21]``), in the routing cells at y 469.2 to 476.1 um just below the macro's
top edge at 470.94 um, which lies 1.74 um above a 6.9 um routing-cell
boundary. The south row now moves up in track steps until that edge is about
0.8 um above a boundary (``flow/macros.tcl``), the offset at which SRAM
edges of this kit have routed before. The next route run will show whether it
suffices. This trial also used the stock clock tree, which the clock targets
do not accept.
