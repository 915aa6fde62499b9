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
