.. ----------------------------------------------------------------------------
.. route_base4.rst  Clock tree and global routing of run place-base4
.. ----------------------------------------------------------------------------

================================================
Clock tree and global routing of run place-base4
================================================

1. Run
======

Run place-base4 (RTL b321aa2, flow 1fd81aa and 7f4e37b) was taken on from its
placement with ``make -f flow/flow.mk finish FLOW_VARIANT=base`` on 8 threads,
with the clustering settings of ``runs/route_trial.rst`` and the macros on
the M4 track grid. Slacks are at SS for setup and FF for hold with propagated
clocks and placement parasitics after the tree.

.. table:: Stages of run place-base4 after placement

   ==================  ========  ========  ========  ==========================================
   Stage               Time      WNS (ps)  Hold      Other
   ==================  ========  ========  ========  ==========================================
   clock tree          10 min    0.0       -54.5     12,782 hold buffers, RSZ-0064
   global route (1)    stopped                       0 overflow, 4,500 hold buffers in 40 min
   global route (2)    40 min    +2.9      +1.2      0 overflow, 2,662 hold buffers
   ==================  ========  ========  ========  ==========================================

2. Clock tree
=============

The tree has 27,912 ``dma_clk`` sinks at a depth of 5 to 6 buffers and 1,199
``link_clk`` sinks at 3 to 4. With placement parasitics the ``dma_clk``
register arrivals spread from 308 to 379 ps (mean 334 ps), again latest in the
south-west corner, and ``link_clk`` from 295 to 326 ps. These spreads come
from rebuilding the tree on the placed database in a session of its own
(``clock_tree_synthesis`` with the flow's settings, no repair). Setup is met after
repair. Hold repair at the 15 ps margin added 12,782 buffers, most of them on
shift paths between neighbouring scan flops on different leaves, and left
one endpoint::

   Startpoint: scan_in[8] (input port clocked by dma_clk)
   Endpoint: u_apb_bridge/dma_read_data_q[16]$_DFFE_PP_
     221.4   input external delay (mean register arrival)
     246.8   data arrival time
      76.1   clkbuf_7_64__f_dma_clk
      92.4   clkbuf_leaf_1163_dma_clk
     357.2   u_apb_bridge/dma_read_data_q[16]$_DFFE_PP_/CLK
    -124.5   slack (VIOLATED)   (placement parasitics, before repair)

The first flop of chain 8 sits on a leaf 136 ps later than the mean arrival
that the port budget counts from, so its scan input needs that much delay.
Repair brought it to -54.5 ps at the tree step and -34.7 ps after global
routing, and then stopped improving it.

3. Global routing
=================

Global routing has no overflow (27% of the M2 to M7 capacity in use, M2 the
fullest at 46%). The first attempt repaired hold at the same 15 ps margin as
the tree step. In 40 minutes it added 4,500 buffers to endpoints inside the
margin while the worst endpoint and the total negative hold slack (-190 ps)
did not move, so it was stopped and the margin after global routing was set
to 5 ps (``flow/scripts/grt_pre.tcl``). The second attempt added 2,662 hold
buffers in 28 minutes of repair and met both checks with the global-route
estimate: setup +2.9 ps at SS (``u_tx_path/u_tracker/entry_source[1]``) and
hold +1.2 ps at FF (a data input of the descriptor macro). The scan input of
chain 8 is repaired too.

4. Own checks on the tree-stage database
=======================================

``make -f checks/layout.mk checks-layout`` on ``4_cts.odb`` and its netlist:
all 19 scan chains shift intact (29,027 flops, 332 s), utilization 52.8%,
SLVT share 14.4%, insertion delay 454 ps on ``dma_clk`` and 414 ps on
``link_clk``. The skew check fails with the placement estimate: 143.2 ps on
``dma_clk`` and 60.5 ps on ``link_clk``, against 55 and 50 ps. The 71 ps of
section 2 came from a tree rebuilt without repair in a session of its own;
why the tree-stage database reads twice that is given in section 4.1.

4.1 Where the skew of the tree-stage database comes from
---------------------------------------------------------

A probe session (not committed) read ``4_cts.odb`` as the check does (the
platform's ``setRC.tcl``, placement estimate, SS) and listed every
``dma_clk`` register clock pin with its leaf net. The 27,815 arrivals run from
311.1 to 454.3 ps (median 350.8, 1st and 99th percentiles 316.3 and 436.5).
The latest leaves lie along the south edge, at x = 30 to 45 um and x = 170 to
190 um, y under 25 um; the earliest in the middle of the west half (x = 75 to
90 um, y = 66 to 85 um). The thirteen leaves that carry the 21 macro clock
pins read 351 to 382 ps, in the middle of the spread, so the macro pin load
is not the cause.

The clock paths show where the time goes. A leaf buffer on the south edge
(``clkbuf_leaf_1388_dma_clk``, 10.7 fF of load) takes 138.4 ps from the
output of its level-7 buffer to its own output, and the earliest leaf
(``clkbuf_leaf_103_dma_clk``, 10.3 fF) 26.0 ps: nearly all of the difference
is the wire from the level-7 buffer to the leaf buffer. The check estimates
clock wires with the platform's clock resistance of 51.4 ohm/um, while the
tree was built for M5 (``set_wire_rc -clock -layer M5`` in
``flow/scripts/cts_pre.tcl``, 19.3 ohm/um), and the router is held to M4 and
above for clocks. The estimate therefore makes each long leaf wire about 2.7
times slower than the builder planned for. The figure that counts is the one
on the extracted routed block (``make checks`` reads ``6_final.spef``).

5. Not run
==========

Detailed routing started from ``5_1_grt.odb`` on 8 threads. Pin access
found every macro pin this time, and the first pass reported no violations at
10% and 20%, but its memory grew by about 14 GB for each tenth of the pass::

   Completing 10% with 0 violations.
   elapsed time = 00:02:18, memory = 18200.68 (MB).
   Completing 20% with 0 violations.
   elapsed time = 00:04:35, memory = 32235.64 (MB).

With 39 of the machine's 47 GB in use it was stopped before the kernel would
kill it, so no detailed route, fill, GDS, extraction or ``signoff`` run of
this database exists yet. The trial run grew the same way (20 and 36 GB at
10% and 20%). On 4 threads the same database reached 17.4 GB at 10% of the
first pass (18.2 GB on 8), so the growth follows the progress of the pass and
not the thread count; at this rate the pass would need well over the
machine's memory. Swap and smaller routing windows were not tried. The next
run starts from the saved global-route database.
