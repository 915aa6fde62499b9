.. ----------------------------------------------------------------------------
.. rtl_repairs2.rst  Clock-gated block of the repaired RTL, closed on the routed database
.. ----------------------------------------------------------------------------

=====================================================================
Clock-gated block of the repaired RTL, closed on the routed database
=====================================================================

1. Build from an empty folder
=============================

The clock-gated block ``lp`` was built again from synthesis on a new
machine of the same kind (15 cores, 47 GB, a 48 GB swap file) from an empty
build folder, at commit 4dc4152 with 8 threads (``make -f flow/lp.mk
finish-lp``). Its stage times (``python3 scripts/flow/stage_times.py lp``)
are below, beside those of build 3 (``runs/rtl_repairs1.rst``, section 5).

.. table:: Stage times of lp, 8 threads

   ==============  ========================  ========================
   Stage           build 4 (this record)     build 3
   ==============  ========================  ========================
   Synthesis       161 s                     228 s
   Floorplan       89 s                      162 s
   Placement       460 s                     669 s
   Tree            785 s                     1,066 s
   Global route    2,736 s                   3,360 s
   Detailed route  5,738 s, 46.7 GB          8,206 s, 48.7 GB
   Final report    559 s                     763 s
   ==============  ========================  ========================

Up to global route the two builds gave the same figures: 13,331 hold
buffers at the tree stage, dma_clk balanced to 51.9 ps with 257 delay
buffers and link_clk to 44.0 ps with 22, 1,631 hold buffers after global
routing, setup +35.4 ps and hold +15.0 ps. The detailed route differed
from its first pass (47,762 violations against 47,109) and ended with 0
after eight passes (47,762, 6,982, 4,726, 168, 3, 2, 2, 0). The
project's final report with the generated extraction rules read setup
-5.3 ps at SS (2 endpoints, TNS -6.4 ps) and hold -3.5 ps at FF (3
endpoints; the worst from ``u_xlate/tag_q[151]`` QN straight to the SI pin
of ``u_rx_mover/slot_page_q[296]``), 28,140 um2 of cells at 49%
utilization and a static drop of 1.61% on VDD and 1.59% on VSS.

2. Setup and hold by swaps, every wire kept
===========================================

The closing stage ``eco-swap`` (``flow/scripts/eco_swap.tcl`` chooses,
``flow/scripts/eco_swap_apply.tcl`` applies by odb alone; ``make -f
flow/lp.mk eco-swap-lp``, variant ``lp_swap``) made 8 swaps: two cells to
SLVT for setup (``u_rx_mover/u_retire/_15629_``, AND5x1 R to SL, and
``place18547``, BUFx3 L to SL), and six launch flops from L to R for hold
(``u_xlate/tag_q[105]``, ``[151]``, ``[210]``, ``[211]``,
``u_tx_path/u_tx_mover/slot_cookie[464]`` and
``u_ring_engine/tx_descriptor[26]``; the worst hold path went from -3.5 to
+6.1 ps). The 133,966 routed nets kept their wires. The final report of
``lp_swap`` read setup +20.8 ps and hold +3.8 ps on dma_clk, +180.8 and
+10.4 ps on link_clk and +939.2 and +15.6 ps on apb_clk, with 40,824 SLVT
instances of 330,575 counted with fill.

3. Own checks on lp_swap, and a partial sign-off run
====================================================

``make -f flow/lp.mk checks-lp`` on ``lp_swap`` passed every check but one:
dma_clk skew was 61.5 ps over 27,802 registers at SS against a limit of 55
ps (link_clk 43.1, apb_clk 4.2; insertion 428.5, 385.4 and 88.1 ps). The
spread that the tree stage balanced at global route, 51.9 ps on estimated
wires, read 68.4 ps on the routed wires by ``eco_skew.tcl``'s measure. The
scan shift (19 chains, 1,802 bits, order, lengths and membership of 29,027
flops), utilization (48.7%), SLVT share (13.6%, 17,956 of 132,057),
floorplan, endpoints in both modes, banned cells at every stage and the
clock gates on ``scan_en`` (3,163 gates over 20,472 clock pins) passed.

A whole run, ``signoff run signoff/kite_dma_lp.toml -j 12 --record --out
build/signoff/kite_dma_lp`` at commit 0bf3ee1, was stopped by the end of a
session after about 24 minutes, with no verdict and nothing recorded. The
groups that had ended were lock, design, bench, placement, coverage, size,
structure, grid, equiv, crossings, lvs, gatesim, mutants (survivor 98
only), macros, electrical, parasitics, corners, slack (45 of 45), power
and rtl, all passed, and drc, which failed one item:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 1109 s
           fail rule/M3.S.6: 1 of 'Min. corner-to-corner spacing between two M3 : 20nm'
                at (41.90, 68.34) in kite_dma; stock blocks have none
           note: the deck ran on 126 of the die's 630 windows; --seed draws others

The marker lies between the M3 enclosure of net23351's VIA23 at (41.877,
68.355) and the M3 enclosure of the VIA34 of
``u_tx_path/u_tx_mover/_00843_`` at (41.913, 68.316), on the next track:
18 nm apart in x and 8 nm in y, so 19.7 nm corner to corner. The router
wrote them as they are; its rules have no corner-to-corner spacing.

4. Skew by clock leaf swaps
===========================

``eco_skew.tcl`` now takes ``KITE_SKEW_SETUP_FLOOR`` (``KITE_SKEW_SETUP``
in ``flow/flow.mk``), the setup at SS that each kept swap must leave; the
lp chain runs it with 12 ps on ``lp_swap`` (``make -f flow/lp.mk
eco-skew-lp``, variant ``lp_skew``). It swapped 13 BUFx12f leaf buffers of
the earliest registers from L to R and then found no swap that narrowed the
spread further: by its measure the dma_clk late spread went from 68.4 to
60.2 ps (earliest register 393.8 to 402.0 ps, the latest at 462.2 ps,
whose leaf has no slower flavour to lose), setup stayed at +20.8 ps and
hold at +3.8 ps, and every wire was kept. The own layout check on
``lp_skew`` read dma_clk skew 54.5 ps against 55 ps, a pass by 0.5 ps
(link_clk 43.1 ps, insertion 428.5 ps).

5. Metal patch for the deck's marker
====================================

``flow/scripts/eco_patch.py`` (``make -f flow/lp.mk eco-patch-lp``, variant
``lp_skew_patch``) adds the rectangles of ``flow/patches/lp_skew.txt`` to
the wires of their nets on the routed database. The one patch carries
net23351's M3 down from 68.341 to 68.307 um, so that the two shapes share a
run of 26 nm at the track spacing of 18 nm instead of meeting corner to
corner; no M3 of another net lies on net23351's track within 150 nm below.
The script checks that each anchor lies on its own net's shape, that no
rectangle overlaps or comes under the layer's spacing to a shape of another
net, a special net or a cell, and that no other wire changed:

.. code-block:: text

   eco_patch: net23351 M3 (41.868 68.307 41.886 68.355) um, nearest other M3 shape 18.0 nm (u_tx_path/u_tx_mover/_00843_)
   eco_patch: 1 patches on 1 nets, 133965 other routed nets unchanged

Patches that the router left on other nets (RECT entries) are not read by
the script, since the odb Python interface gives no access to their
offsets; ``signoff``'s drc group judges the result. The fault test
``make -f flow/flow.mk probe-patch FLOW_VARIANT=lp PATCH_BASE=lp_skew``
ran the script on three bad lists, and each stopped it with its own error
and no database written:

.. code-block:: text

   eco_patch: ERROR: net23351: the anchor (41913, 68316) lies on no M3 shape of the net
   probe-patch: pass, off_net stopped the script
   eco_patch: ERROR: net23351: the rectangle (41868, 68307, 41922, 68355) overlaps u_tx_path/u_tx_mover/_00843_ at (41904, 68148, 41922, 68325)
   probe-patch: pass, overlap stopped the script
   eco_patch: ERROR: net23351: the rectangle (41868, 68307, 41890, 68355) lies 14.0 nm from u_tx_path/u_tx_mover/_00843_ at (41904, 68148, 41922, 68325), under the M3 spacing of 18 nm
   probe-patch: pass, spacing stopped the script

6. Whole sign-off run on lp_skew_patch
======================================

``signoff run signoff/kite_dma_lp.toml --only drc -j 4 --out
build/signoff/lp_patch_drc`` on ``lp_skew_patch`` passed drc (3 of 3
items, the same 126 windows, 181,722 markers in the 19 rules not judged,
as on ``lp_swap``). The whole run, ``signoff run signoff/kite_dma_lp.toml
-j 11 --record --out build/signoff/kite_dma_lp`` at commit 0f3b417
(4,380 s; the views ran beside it for 8 minutes), gave SIGNOFF FAIL: 27
groups passed, frozen, antenna, rebuilt, levels, faults and record had
nothing to judge, and clocks failed 2 of 22 items:

.. code-block:: text

   FAIL  clocks       20 of 22 items passed, 4377 s
           fail slew/func/TT: 62.283 ps (at most 60), u_rx_mover/u_retire/message_address_q[1568]$_DFFE_PP_/CLK; 2 of 29063 pins over
           fail slew/shift/TT: 62.283 ps (at most 60), u_rx_mover/u_retire/message_address_q[1568]$_DFFE_PP_/CLK; 2 of 29063 pins over
   SIGNOFF FAIL kite_dma_lp (not signed off): 27 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

The pin's leaf, ``u_rx_mover/u_retire/_14042__4``, is driven by the clock
gate ``u_rx_mover/u_retire/_22461__4`` (ICGx3_ASAP7_75t_L, 8 registers),
whose clock input comes from ``clkbuf_leaf_181_dma_clk``; neither is
among the 13 buffers that ``eco-skew`` swapped, so the slew is the routed
block's own. It is the same kind of miss as the 60.017 ps of the release
1.1 of commit 1ecbc5c (``runs/lp_eco1.rst``, sections 7 and 8): an ICGx3
leaf, with no faster flavour allowed (SLVT gates are in the kit update's
banned list), mended there by ICGx4 gates and a new route of every signal
net. The figures of the run, which the record group wrote to
``runs/signoff.csv`` in place of those of ``lp_eco_gate``:

.. table:: Whole run on lp_skew_patch

   ========================================  ========================================
   Figure                                    ``signoff``
   ========================================  ========================================
   Setup at SS, func                         +20.8 ps (goal at least +10: passed)
   Hold, worst corner                        +3.8 ps at FF (SS +15.3, TT +9.8)
   Power in the workload run                 144.1 mW (clock 19.9, sequential 18.5,
                                             combinational 20.8, macros 84.9,
                                             leakage 2.0 within them)
   Static drop                               1.68% (11.8 mV) on VSS, 1.45% on VDD
   Clock slew at TT                          62.3 ps (limit 60): failed
   Throughput, lookups, pass-through         230.0 and 230.4 Gb/s, 1.000, 2 cycles
   Cell area (``signoff``'s figure)            21,305 um2
   Wire length                               1,167,793 um
   ========================================  ========================================

7. Frozen block: global route, and a detailed route stopped
===========================================================

The frozen block ``base`` was built again from an empty build folder on
the same machine with 8 threads (build 9): synthesis 197 s, floorplan
116 s, placement 716 s, tree 686 s with 9,088 hold buffers, and global
route 2,339 s with 367 hold buffers, setup +9.9 ps and hold +7.1 ps after
its repairs, the same figures as build 8. The synthesis log of this build
was later overwritten by an ORFS synthesis that a new checkout's file
dates started and that was stopped within a minute; the netlist
``1_2_yosys.v`` was not rewritten, and the times above are those read
from the build's logs before that.

Its detailed route (ORFS ``route`` on the kept global route, 8 threads)
started at 01:43 beside the closing stages of section 4 and 5, the own
checks, the views and a drc run of ``lp_skew_patch``. Its first pass ended
with 58,609 violations after about an hour (release 1.0's first pass:
58,864). It was stopped at 03:11, half-way through its second pass, with
the router at 42 to 45 GB resident and up to 23 GB of the machine in swap:
the other runs and the router were swapping each other, and the whole
``signoff`` run of section 6 needs the memory. It started again at 04:10
beside that run's last hour (a single-threaded clocks group), and was
paused at 04:49 (SIGSTOP) for the whole run of section 8, then stopped at
05:02 when swap held 42 of the machine's 47 GB, so that the sign-off run
could not be starved. The frozen block's detailed route has to run alone,
with no other heavy run beside it, at the start of a session.

8. Clock gate one size up in place (lp_resize)
==============================================

``flow/probes/clock_gate_size.tcl`` on ``lp_skew_patch`` (ORFS ``run`` in
that variant, slow and fast corners with its ``6_final.spef``) ranked the
register clock pins by their slew at SS: the eight worst, from 83.5 to
87.5 ps, are the eight registers of the leaf that sign-off failed, and
larger sizes of its gate in the same wires read:

.. table:: The failing leaf at SS, gate sizes tried in memory

   ==========================  ==========  =====  ============================
   Gate                        Leaf slew   Setup  dma_clk spread (eco_skew's)
   ==========================  ==========  =====  ============================
   ICGx3_ASAP7_75t_L as built  87.5 ps     +20.8  60.2 ps
   ICGx4_ASAP7_75t_L           70.6 ps     +20.8  54.9 ps
   ICGx5_ASAP7_75t_L           62.0 ps     +20.8  54.1 ps
   ==========================  ==========  =====  ============================

Hold stayed at +3.8 ps with each size. The leaf holds the block's latest
registers, so a faster gate also narrows the dma_clk spread. By the ratio
of sign-off's 62.283 ps at TT to 87.5 ps at SS (0.71), ICGx4 gives about
50 ps at TT.

ICGx4 has the pins and obstructions of ICGx3 apart from a slightly
different output pin, and is one site (54 nm) wider to the right; the
gate, in orientation MX, has a two-site filler on its right. The new
closing stage ``eco-resize`` (``flow/scripts/eco_resize.py``, ``make -f
flow/lp.mk eco-resize-lp``, variant ``lp_resize``, list
``flow/resizes/lp_skew_patch.txt``) swaps the master in place by odb: it
checks that every pin and obstruction shape of the old master lies in the
new one (supply rails may grow), that where a via of a changed pin's net
meets the old pin the new pin holds that part, that the sites grown into
hold only fillers of the row (removed, and the rest filled again), and
that no wire changed:

.. code-block:: text

   eco_resize: u_rx_mover/u_retire/_22461__4/GCLK changes shape; 1 via landings of u_rx_mover/u_retire/_14042__4 lie on the new pin
   eco_resize: u_rx_mover/u_retire/_22461__4 ICGx3_ASAP7_75t_L -> ICGx4_ASAP7_75t_L, 1 fillers (FILLER_ASAP7_75t_L) taken, 1 placed
   eco_resize: 1 cells resized in place, 133966 routed nets unchanged

The fault test ``make -f flow/flow.mk probe-resize FLOW_VARIANT=lp
RESIZE_BASE=lp_skew_patch RESIZE_VARIANT=lp_resize`` stopped the script on
each of three bad inputs with no database written: the next gate of the
row taken to ICGx5, which would grow over a hold buffer; a scan flop as the
new master; and the ICGx4 output pin read 300 nm to the left
(``flow/probes/eco_resize_via.py``, a fault injection that wraps the
script):

.. code-block:: text

   eco_resize: ERROR: u_rx_mover/u_retire/_22466__5 would grow over hold27255 (BUFx2_ASAP7_75t_R)
   probe-resize: pass, over_cell stopped the script
   eco_resize: ERROR: SDFHx1_ASAP7_75t_L lacks obstruction shapes of ICGx3_ASAP7_75t_L
   probe-resize: pass, pins stopped the script
   eco_resize: ERROR: u_rx_mover/u_retire/_22461__4/GCLK: the M1 of the via VIA12 at (241281, 96075) meets the old pin where ICGx4_ASAP7_75t_L's pin has no shape
   probe-resize: pass, via stopped the script

A first form of the via check, which asked for each via's cut to lie
inside the new pin, failed on the block as routed, where the router's VIA12
on the output pin overlaps the pin by half its cut; the check now compares
the parts where via metal and pin meet. With the pin read 100 nm to the
left, the probe still passed, since the via lies inside the shifted strip;
300 nm is used.

9. Whole sign-off run on lp_resize
==================================

The own checks on ``lp_resize`` (``make -f flow/lp.mk checks-lp``, 4
threads) all passed: dma_clk skew 49.5 ps over 27,802 registers at SS
(54.5 ps on ``lp_skew_patch``), insertion 423.5, 385.4 and 88.1 ps,
link_clk skew 43.1 ps, the scan shift, order, lengths and membership,
utilization 48.7%, SLVT share 13.6%, floorplan, endpoints in both modes,
no banned cell at any stage and 3,163 clock gates on ``scan_en``. ``make
views-lp`` wrote its views to ``build/views/lp_resize``.

The whole run, ``signoff run signoff/kite_dma_lp.toml -j 12 --record --out
build/signoff/kite_dma_lp`` at commit 10aaef6 (4,518 s, with the own
checks and the views beside it), gave SIGNOFF PASS:

.. code-block:: text

   PASS  clocks       22 of 22 items passed, 4516 s
   SIGNOFF PASS kite_dma_lp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures are those of section 6 but for the clock slew at TT, 53.7 ps
(62.3 before): setup +20.8 ps at SS, hold +3.8 ps at FF, 144.1 mW, drop
1.68% on VSS and 1.45% on VDD, 230.0 and 230.4 Gb/s; the 18 recorded
figures in ``runs/signoff.csv`` were written again with the same values.
The frozen block's detailed route was paused and then stopped during this
run (section 7).
A release run (``signoff run signoff/kite_dma_lp.toml -j 10 --release
--out build/signoff/release_lp``, commit 8c75bfc, beside a CI run that
passed in 716 s) was stopped after 83 minutes to end the session: 26
groups had passed, clocks (22 of 22) among them, none had failed, and
routing, goals and record had not ended, so it gave no verdict.

.. figure:: images/lp4_layout.png

   Routed layout of the clock-gated block of the repaired RTL after its
   closing stages (``lp_resize/6_final.odb``, ``make -f flow/lp.mk
   eco-resize-lp``).

.. figure:: images/lp4_congestion.png

   Its routing congestion.
