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
edges of this kit have routed before. This trial also used the stock clock tree, which the clock targets do not
accept.

R1 repeated the trial on commit 2f38b38, with the south row aligned
(u_dly_out's top edge at 477.06 um, 0.96 um above a boundary, the nearest
that ten track steps reach). Overflow fell from 29 to 9, and the worst left
is again at u_dly_out's read-data pins, now in the routing cell row that holds
the edge:

::

    met2            381203        106301           27.89%             0 /  1 /  2
    met3            405480         71571           17.65%             1 /  0 /  7
    srcs: net:u_dly_out/read_data\[25\]   comment: capacity:0 usage:1 overflow:1
          bbox = (938.4000, 476.1000) - (945.3000, 483.0000)

The survivor macros, whose eight read pins are 25 um apart, show no overflow
at either offset; the 32x256 macro has 32 read-data pins about 6 um apart on
the same edge. R2, the same floorplan with the designed clock tree of C1,
stopped with 21 overflows, all but a few at the same pins.

R3 took R2's clock-tree database and moved only u_dly_out down, by 0.96 um
(top edge on the boundary at 476.10 um) and by 0.66 um (0.30 um above it),
then ran the flow's pin access and global routing with the same layer
adjustments in a session of its own:

::

    edge 476.10 um:  Total  1429863  308910  21.60%  0 / 0 / 0
    edge 476.40 um:  Total  1429861  309127  21.62%  0 / 0 / 0

Both routed with no overflow, so the pin row must not cut a routing cell
deep: the cells that hold 0.96 or 1.74 um of the macro's top edge keep no
met4 capacity for its pins. ``flow/macros.tcl`` now aims the south row's top
edges at 0.25 um above a boundary. Detailed routing has not been started.

R4 ran the flow from the floorplan on commit 629614f with the new alignment
(u_dly_out's top edge at 476.38 um, the survivors' at 524.66 um) and the
designed clock trees. Global routing ended with no overflow:

::

    met1   385019   106243   27.59%   0 / 0 / 0
    met2   382933   102121   26.67%   0 / 0 / 0
    met3   405462    69836   17.22%   0 / 0 / 0
    met4   258291    31574   12.22%   0 / 0 / 0
    [INFO GRT-0018] Total wirelength: 3041492 um

The repair at global route ended with setup WNS +0.009 ns and hold +0.061 ns
(both corners in one session, global-route parasitics). Antenna repair went
from 476 violations to 8 in five rounds, inserting 2,441 diodes, and warned
that it cannot repair nets that already have diodes (GRT-0243); the 8 left are
the next item for this stage.
