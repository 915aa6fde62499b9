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
on the extracted routed block (``make checks`` reads ``6_final.spef``): 70.9 ps
on ``dma_clk``, still over its 55 ps, and 28.3 ps on ``link_clk``
(``runs/signoff_base4.rst``, section 4).

5. Detailed routing
===================

5.1 First attempt, stopped for memory
-------------------------------------

Detailed routing started from ``5_1_grt.odb`` on 8 threads. Pin access
found every macro pin this time, and the first pass reported no violations at
10% and 20%, but its memory grew by about 14 GB for each tenth of the pass::

   Completing 10% with 0 violations.
   elapsed time = 00:02:18, memory = 18200.68 (MB).
   Completing 20% with 0 violations.
   elapsed time = 00:04:35, memory = 32235.64 (MB).

With 39 of the machine's 47 GB in use it was stopped before the kernel would
kill it. The trial run grew the same way (20 and 36 GB at 10% and 20%), and
on 4 threads the same database reached 17.4 GB at 10% of the first pass
(18.2 GB on 8).

5.2 Diagnosis
-------------

The router works through the die in windows, grouped in batches, and writes
a batch's results into the design only when every window of the batch is
done; its public source sets a batch of up to 1,024 windows (read there, not
in this build). With 600 x 302 gcells this block has some 3,800 first-pass
windows of 7 x 7 gcells, so a batch would be about a quarter of the pass.
Two things in the log fit this and not a leak: the violation count stays 0
until the first batch is written (30% with 11,603 violations), and memory
rises by about 14 GB per tenth only up to there, then flattens (39.0 GB at
30%, 43.5 at 60%, 47.5 at 100%). The batch size is not an option of
``detailed_route``, so the fix was memory: a 44 GB swap file on the machine,
outside the repository. ``flow/scripts/check_memory.sh`` now stops
the route stage at once on a machine with less than 76 GB of memory and swap.

5.3 Second attempt, routed
--------------------------

The same ``5_1_grt.odb`` on 8 threads, with the swap file, routed in 95
minutes (1 h 25 min in the router after 7 min of pin access). The router
peaked at 47.8 GB resident with up to 23.9 GB in swap; the swap traffic stayed
at a few MB/s and the router held about 780% CPU, so the swap cost little
time. No antenna violation was found (``check_antennas``: 0 nets, 0 pins),
so no repair round followed.

.. table:: Detailed routing passes, run place-base4

   =========  ==========  ===============  ==========
   Pass       Violations  Wire length um   Vias
   =========  ==========  ===============  ==========
   0          59,571      1,273,173        1,957,869
   1          7,134       1,267,573        1,911,582
   2          5,107       1,266,985        1,907,895
   3          147         1,267,120        1,908,643
   4          2           1,267,117        1,908,564
   5 (tiles)  0           1,267,117        1,908,563
   =========  ==========  ===============  ==========

M2 to M7 carry the wires (M2 276 mm, M3 359, M4 352, M5 68, M6 215, M7 3.4);
M1, M8 and M9 carry none. Fill placed 204,292 filler and decap cells; the
cell area is 30,718 um2, 53% of the core.

6. Finish
=========

``make -f flow/flow.mk finish`` took 12 minutes: fill (13 s), the final
report with extraction (7 min), the GDS merge (19 s) and the project's
final report and pictures. The project's final report reads the extracted
SPEF once for both corners (``kite_final_timing.rpt``)::

   clock      check      wns_ps       tns_ps  endpoints
   dma_clk    setup         9.2          0.0      57526
   dma_clk    hold        -10.1       -264.7      57478
   link_clk   setup       215.2          0.0       2906
   link_clk   hold          3.0          0.0       2902
   apb_clk    setup       908.2          0.0        239
   apb_clk    hold          8.0          0.0        202

Setup gained 6.3 ps on ``dma_clk`` from the global-route estimate (+2.9 ps).
Hold lost 11.3 ps (from +1.2 ps): 66 endpoints miss, the worst a scan input
(``u_ring_engine/tx_descriptor[243]``, SI, -10.1 ps at FF) fed through one hold
buffer from a flop 70 ps earlier on the tree.

The pictures of run place-base4 (layout, congestion and density of
``6_final.odb``) were committed with this record at commit 5028f62;
``runs/images`` now holds those of the latest routed run.

7. Hold ECO, first trial
========================

``flow/scripts/eco_hold.tcl`` repairs hold on the routed, filled database
with the extracted parasitics at both corners, and routes only what changed
(``make -f flow/flow.mk eco-hold``, variant ``base_hold``). On run
place-base4 at a margin of 8 ps, with the project's final report's timing
(one SPEF read for both corners)::

   eco_hold: before repair
   worst slack min -10.1
   worst slack max 9.2
   eco_hold: hold violators 66
   [INFO RSZ-0046] Found 553 endpoints with hold violations.
   eco_hold: after repair, before legalization and routing
   worst slack min 8.0
   worst slack max 9.2
   eco_hold: 543 new cells, 0 resized or moved, 1085 nets touched, 0 wires destroyed

The 553 endpoints are those inside the 8 ps margin; setup did not move.
Legalization moved only the new cells (every other cell locked), at most
8.2 um. "0 wires destroyed": the repair had already taken the wires off the
nets it split. The first attempt then stopped in incremental global routing
with GRT-0116 (congestion), since the routed wires already fill gcells; the
script now sources the platform's routing layers and adjustment and allows
congestion there, leaving the overflow to the detailed router. The second
attempt reached detailed routing, whose first pass again works over the
whole die: 20% in 6 min 41 s with 25.7 GB. It was stopped there, because the
whole ``signoff`` run on ``base`` was using the other 20 GB of memory and
the router would have needed about 70 GB as in section 5.

7.1 Later rounds
----------------

The first whole sign-off run (``runs/signoff_base4.rst``) added two repairs
to the script: a buffer on each port that meets logic with none between, and
a slew repair with ``scan_mode`` free. The trial of the repairs alone
(``KITE_ECO_TRIAL``, stopped before routing)::

   eco_hold: 13 port buffers
   [INFO RSZ-0034] Found 10 slew violations.
   [INFO RSZ-0038] Inserted 8 buffers in 10 nets.
   [INFO RSZ-0046] Found 554 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 547 hold buffers.
   eco_hold: hold violators 0

with hold at +8.0 ps and setup at +9.2 ps before routing. The 13 buffered
ports are ``scan_mode``, ``scan_in[15]`` and 11 scan outputs; the first draft
of the rule also buffered the 24 tie-driven constant outputs, which need
none, and now leaves them.

The second full round (8 threads, 44 + 16 GB of swap) stopped 40% into the
router's first pass with::

   [ERROR DRT-1231] Pin u_xlate/u_plru/tree_q\[556\]$_DFFE_PP_/SE does not have access point

The script had already routed again the signal nets of every cell within
0.5 um of a new cell (7,819 nets). A probe of the trial's placed database
showed the flop, its neighbours and its scan-enable net's wires exactly as in
``base``: nothing beside it had changed. The third round also destroys the
wires of that pin's net (``net30810``, 49 pins), and routed: 568 new cells
(13 port, 8 slew and 547 hold buffers), 8,956 nets touched, 8,388 wires
destroyed, and the router's passes went 19,382, 1,078, 517, 14 and 0
violations. The whole round took 83 minutes on 8 threads (the router most of
it, the final report 8 minutes). The project's final report of
``base_hold`` with its own extraction::

   clock      check      wns_ps       tns_ps  endpoints
   dma_clk    setup         1.2          0.0      57526
   dma_clk    hold          6.3          0.0      57478
   link_clk   setup       222.9          0.0       2906
   link_clk   hold          8.4          0.0       2902
   apb_clk    setup       926.4          0.0        239
   apb_clk    hold          8.4          0.0        202

Hold is met with 6.3 ps to spare; setup fell from +9.2 to +1.2 ps, as the
7,819 neighbouring nets were routed again. The variant has had no
``signoff`` run yet, so ``make views`` and the sign-off configuration still
take ``base``; ``signoff run signoff/kite_dma.toml -D final=base_hold`` judges
it.
