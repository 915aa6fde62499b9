.. ----------------------------------------------------------------------------
.. rtl_repairs2.rst  Blocks of the repaired RTL, closed on the routed database
.. ----------------------------------------------------------------------------

=========================================================
Blocks of the repaired RTL, closed on the routed database
=========================================================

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

10. Frozen block: detailed route and closing stages
====================================================

The detailed route of ``base`` (build 9, section 7) ran alone at the start
of the next session (ORFS ``route`` on the kept global route, 8 threads,
``/var/cache`` swap file of 48 GB): 2 h 24 min, peak 48.9 GB resident with
up to 24 GB in swap, 58,609 violations after the first pass, 8,175 and
5,596 after the next two, and 0 after the sixth. The final stage
(``make -f flow/flow.mk finish FLOW_VARIANT=base``) took 15 minutes. The
project's final report, with the extracted parasitics:

.. code-block:: text

   clock      check      wns_ps       tns_ps  endpoints
   dma_clk    setup       -11.6        -22.2      57526
   dma_clk    hold          2.9          0.0      57478
   link_clk   setup       139.7          0.0       2906
   link_clk   hold          7.8          0.0       2902

   Design area 31050 um^2 54% utilization.

An OpenROAD session on the routed block with its SPEF at SS and FF and
``scan_mode`` free counted 0 slew and 0 capacitance misses, so the slew
ECO that release 1.0 of the RTL before the repairs needed
(``eco_slew.tcl``, 29 buffers and a route of 852 nets) has nothing to do
here, and it would stop with an error. The frozen block's closing chain is
now that of release 1.1, with every wire kept: ``eco-swap`` and then
``eco-skew`` (``flow/flow.mk``); ``eco-vt`` and ``eco-slew`` stay in the
tree but leave the chain.

``make -f flow/flow.mk eco-swap FLOW_VARIANT=base`` (variant
``base_swap``): 7 cells to a faster flavour for the two setup endpoints
and one launch flop one flavour slower for hold, made by odb with 171,783
routed nets unchanged:

.. code-block:: text

   eco_swap: before
   eco_swap: setup violators 2, hold violators 0
   eco_swap: hold u_tx_path/u_tx_mover/u_realign/read_header_q[39]$_DFF_P_/D u_tx_path/u_tx_mover/command_header_q[39]$_DFF_P_ SDFHx1_ASAP7_75t_L -> SDFHx1_ASAP7_75t_R, 2.9 -> 9.8 ps
   eco_swap: 8 swaps written to .../base_swap/swaps.txt
   eco_swap: setup 15.0 ps, hold 4.8 ps
   eco_swap_apply: 8 cells swapped, 171783 routed nets unchanged

``make -f flow/flow.mk eco-skew FLOW_VARIANT=base`` (variant
``base_skew``, the frozen block) read ``base_swap``. Its first run, with
the rule of release 1.0 (a swap kept only when the late spread narrows by
more than 0.05 ps), took the dma_clk late spread at SS from 65.2 to
60.4 ps with 6 swaps and stopped, against a target of 56.2 ps (55 ps less
the 1.5 ps margin, times the 1.05 derate). The leaves then latest,
``clknet_leaf_2289`` and ``2291`` at 449.1 and 449.0 ps, were tied, so a
swap of either narrowed the spread by 0.1 ps at most; the next ones, at
445.9 and 445.5 ps, were already SLVT; and the earliest two were tied at
388.7 ps. All of those leaves hang under one branch buffer,
``clkbuf_8_11_0_dma_clk``. The script now keeps a swap that moves its
own leaf inward by at least 0.3 ps without widening the spread, and tries
the buffer that drives a leaf when the leaf buffer has no flavour left.
The second run (``5_7_eco_skew.log``, names shortened):

.. code-block:: text

   eco_skew: dma_clk registers from 387.9 to 453.0 ps late at SS (65.2 ps) on 2322 leaves
   eco_skew: dma_clk clkbuf_leaf_2284 L -> SL, late spread 65.2 -> 64.8 ps, leaf moved 7.3 ps
   eco_skew: dma_clk clkbuf_leaf_2285 L -> SL, late spread 64.8 -> 63.7 ps, leaf moved 7.3 ps
   eco_skew: dma_clk clkbuf_leaf_2286 L -> SL, late spread 63.7 -> 61.2 ps, leaf moved 7.2 ps
   eco_skew: dma_clk clkbuf_leaf_2289 L -> SL, late spread 61.2 -> 61.2 ps, leaf moved 7.0 ps
   eco_skew: dma_clk clkbuf_leaf_2291 L -> SL, late spread 61.2 -> 58.2 ps, leaf moved 6.9 ps
   eco_skew: dma_clk clkbuf_8_11_0 L -> SL, late spread 58.2 -> 57.5 ps, leaf moved 6.4 ps
   eco_skew: dma_clk clkbuf_leaf_1967 L -> SL, late spread 57.5 -> 57.1 ps, leaf moved 6.2 ps
   eco_skew: dma_clk clkbuf_leaf_1974 L -> SL, late spread 57.1 -> 56.7 ps, leaf moved 6.2 ps
   eco_skew: dma_clk clkbuf_leaf_1453 L -> R, late spread 56.7 -> 56.6 ps, leaf moved 8.8 ps
   eco_skew: dma_clk clkbuf_leaf_1454 L -> R, late spread 56.6 -> 56.1 ps, leaf moved 8.8 ps
   eco_skew: dma_clk late spread 56.1 ps, target 56.2 ps
   eco_skew: 171783 nets with wires before the swaps, 0 without after
   eco_skew: 10 clock buffers swapped to another threshold voltage, no cell moved

The new rule is ``KITE_SKEW_RULE=leaf``, the default of ``flow/flow.mk``;
release 1.1's ``eco-skew-lp`` passes ``KITE_SKEW_RULE=spread``, the rule
above that closed ``lp_skew``. At commit da5037c, which adds that choice,
both stages ran again (``make -f flow/flow.mk eco-skew FLOW_VARIANT=base``
and ``make -f flow/lp.mk eco-skew-lp``, 4 threads) and wrote
``6_1_fill.odb`` databases with the same SHA-1 as before (10 and 13 swaps),
so ``base_skew``, which sign-off judged, and the stamps of ``lp_skew_patch``
and ``lp_resize`` stand.

link_clk's late spread was 38.3 ps against its target of 50.9 ps. Setup
stayed +15.0 ps and hold went from +4.8 to +5.5 ps in the session; the
project's final report on ``base_skew`` gives the same, 31,050 um2 and 54%
utilization.

11. Own checks and whole sign-off run on base_skew
==================================================

Beside the run below, ``make views-frozen`` wrote the views of
``base_skew`` (one OpenROAD run a corner, 4 threads, 17 minutes), ``make
checks`` passed: its 17 checks (every one PASS) and the floorplan check, and ``make -f flow/flow.mk
probe-skew-wires FLOW_VARIANT=base`` stopped the changed ``eco_skew.tcl``
on its wire check (section 10). From ``build/checks/summary.txt``:

.. code-block:: text

   CHECK skew_dma_clk PASS 52.5 ps over 27802 registers at SS, SPEF, limit 55 ps
   CHECK skew_link_clk PASS 35.3 ps over 1174 registers at SS, SPEF, limit 50 ps
   CHECK insertion_dma_clk PASS 414.4 ps at SS, SPEF, limit 480 ps
   CHECK insertion_link_clk PASS 380.0 ps at SS, SPEF, limit 480 ps
   CHECK slvt_share PASS 24802 of 169949 instances, limit 35%
   CHECK utilization PASS 53.7% of the core, limit 70%
   CHECK scan_chain_order PASS 19 chains hold the stitched flops in the stitched order
   CHECK scan_shift PASS 19 chains shift 1802 bits intact
   CHECK endpoints_func PASS 0 unconstrained endpoints (0 scan enable pins), 0 of 29076 register clock pins unclocked (0 by check_setup), kite_dma_func.sdc
   CHECK endpoints_shift PASS 0 unconstrained endpoints (0 scan enable pins), 0 of 29076 register clock pins unclocked (0 by check_setup), kite_dma_shift.sdc

The whole run, ``signoff run signoff/kite_dma.toml -j 8 --record --out
build/signoff/base19`` at commit bbd86cb (5,875 s, the routing group
last), gave SIGNOFF PASS:

.. code-block:: text

   PASS  slack        45 of 45 items passed, 2233 s
   PASS  clocks       22 of 22 items passed, 4810 s
   PASS  ir           2 of 2 items passed, 5102 s
   PASS  routing      6 of 6 items passed, 5875 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS kite_dma: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup +15.0 ps at SS, hold +5.5 ps at FF (``u_tx_path/u_tx_mover/u_realign``),
clock slew 42.3 ps at TT, port skew 31.5 ps, drop 1.37% (9.6 mV) on VSS and
1.23% on VDD, 176.5 mW at TT in the workload run (clock 30.6, sequential
37.7, combinational 23.4, macros 84.9), 230.0 and 230.4 Gb/s, 144,790 logic
cells of 160,999 in synthesis. Its 18 figures replaced the ``kite_dma`` rows
of ``runs/signoff.csv``, which held those of run ``skew7`` on the frozen
block of the RTL before the repairs (setup +17.4 ps, hold +9.0 ps, 177.7
mW). The kit-update ECO on this block, ``make eco-kit``, has not run yet.

.. figure:: images/base9_layout.png

   Routed layout of the frozen block of the repaired RTL after its closing
   stages (``base_skew/6_final.odb``, ``make eco-skew``).

.. figure:: images/base9_congestion.png

   Its routing congestion.

12. Kit-update ECO on the frozen block of the repaired RTL
==========================================================

``make -f eco/eco.mk eco eco-setup eco-acceptance NUM_CORES=8`` (the
recipe of ``make eco-kit`` without its ``eco-skew`` prerequisite, whose
stamps were unchanged) at commit 3c36589 read the frozen block
``base_skew`` of section 10 and the kit files in ``build/kit`` (inputs
unchanged, kept), and wrote the variants ``eco`` and ``eco_setup``, from
13:50 to 16:52 (3 h 2 min). A CI run ran beside its first 11 minutes;
from the detailed route on it ran alone on the machine:

.. table:: Steps of the ECO, wall-clock

   ==========================  =======  =================================================
   Step                        Minutes  Log (variant eco unless named)
   ==========================  =======  =================================================
   Extraction, raised rules    4.5      5_5_kit_extract.log
   Swap, repairs, legalize     6.6      5_5_kit_eco.log
   Detailed route, fill        141.4    5_5_kit_route.log (132.7 in the router's passes)
   Final report, GDS, images   11.2     6_report.log, 6_1_merge.log, 6_kite_*.log
   Setup swaps                 3.1      eco_setup: 5_8_kit_setup.log
   Final report, GDS, images   15.2     eco_setup: 6_report.log, 6_kite_*.log
   ==========================  =======  =================================================

The lines of ``5_5_kit_eco.log``, with the frozen block's extracted
parasitics (raised rules) on unchanged nets and the raised layer RC on the
others:

.. code-block:: text

   eco: start          slow setup WNS    -14.9 ps  TNS     -139.8 ps  hold WNS     14.8 ps
   eco: start          fast setup WNS    181.6 ps  TNS        0.0 ps  hold WNS      5.4 ps
   eco: swap INVx1_ASAP7_75t_R            -> INVx2_ASAP7_75t_R             14772
   eco: swap INVx1_ASAP7_75t_L            -> INVx2_ASAP7_75t_L                73
   eco: swap INVx1_ASAP7_75t_SL           -> INVx2_ASAP7_75t_SL              280
   eco: 15125 cells swapped
   eco: after the swap: 0 banned cells
   eco: swapped        slow setup WNS    -12.0 ps  TNS      -90.6 ps  hold WNS     14.8 ps
   eco: repaired       slow setup WNS      0.7 ps  TNS        0.0 ps  hold WNS     14.8 ps
   eco: repaired       fast setup WNS    181.6 ps  TNS        0.0 ps  hold WNS      8.2 ps
   eco: repaired       setup violators 0  hold violators 0  slew 0  capacitance 0
   eco: 62 cells added, 15129 frozen cells with another master, 4931 frozen cells moved
   eco: 15189 changed cells, 118132 nets to route (88649 beside them), 88668 wires destroyed

The raised M2 to M5 capacitance costs the frozen block 29.9 ps of setup at
SS (+15.0 ps in its own final report, -14.9 ps with the raised rules),
against 35.9 ps for the frozen block of the RTL before the repairs. The 62
added cells are hold buffers (``RSZ-0032 Inserted 62 hold buffers``, hold
margin 8 ps at FF), and the repair resized 5 cells (2 up, 3 to another
threshold voltage). ``eco_route.tcl`` then destroyed the remaining wires
of 53,709 signal nets, so every signal net was routed from its global
route. The router on 8 threads, with up to 23 GB of swap in use:

.. table:: Detailed route passes of the ECO

   ======  ===========  ==========
   Pass    Violations   Minutes
   ======  ===========  ==========
   0       59,181       40.8
   1       8,153        58.5
   2       5,610        23.7
   3       155          8.3
   4       6            0.6
   5       1            0.1
   6       1            0.1
   7       0            0.5
   ======  ===========  ==========

In all 2 h 12 min 43 s, peak 47.8 GB resident, 0 violations, 0 antenna
violations (``check_antennas``). The project's final report of ``eco``
with the raised rules:

.. code-block:: text

   clock      check      wns_ps       tns_ps  endpoints
   dma_clk    setup       -28.3       -356.9      57526
   dma_clk    hold          9.4          0.0      57478
   link_clk   setup       134.7          0.0       2906
   link_clk   hold         13.1          0.0       2902
   apb_clk    setup       940.4          0.0        239
   apb_clk    hold         15.5          0.0        202

Routing every net again cost 29.0 ps of setup against the repairs' +0.7
ps (15.8 ps on the RTL before the repairs); 38 endpoints missed.
``eco/eco_setup.tcl`` (margin 3 ps, hold floor 2 ps) swapped 7 cells on
the worst SS paths to the next faster flavour, with no cell moved and no
wire lost:

.. code-block:: text

   eco_setup: u_xlate/u_plru/_7860_ OA22x2_ASAP7_75t_R -> ..._L, worst setup -28.3 -> -26.4 ps
   eco_setup: u_xlate/place24352 BUFx2_ASAP7_75t_L -> ..._SL, worst setup -26.4 -> -9.2 ps
   eco_setup: u_ring_engine/u_fetch/place28764 BUFx5_ASAP7_75t_L -> ..._SL, worst setup -9.2 -> -6.6 ps
   eco_setup: u_ring_engine/u_record/place24523 BUFx3_ASAP7_75t_L -> ..._SL, worst setup -6.6 -> -5.1 ps
   eco_setup: u_xlate/u_plru/place24351 BUFx3_ASAP7_75t_L -> ..._SL, worst setup -5.1 -> 0.9 ps
   eco_setup: u_rx_mover/u_align/place24774 BUFx5_ASAP7_75t_L -> ..._SL, worst setup 0.9 -> 1.3 ps
   eco_setup: u_ring_engine/u_record/place28720 BUFx3_ASAP7_75t_L -> ..._SL, worst setup 1.3 -> 3.4 ps
   eco_setup: 171845 nets with wires before the swaps, 0 without after
   eco_setup: 7 cells swapped to a faster threshold voltage, no cell moved

(library names shortened). The final report of ``eco_setup`` reads setup
+3.4 ps and hold +9.4 ps on dma_clk, +134.7 and +13.1 ps on link_clk,
+940.4 and +15.5 ps on apb_clk, 31,275 um2 of cells at 54% utilization
(the frozen block: 31,050 um2), and a static drop of 1.40% in its own
analysis. ``eco/acceptance.py`` on ``eco_setup``:

.. code-block:: text

   PASS (a) banned cells: 0 remain in the ECO layout (15125 in the frozen one)
   PASS (b) fixed cells: 13 macros and 1152 tunnel flops, 0 moved, turned or missing
   PASS (c) kept location without fill, decap and taps: 163866 of 168797 (97.079%, at least 95%)
          with fill, decap and taps, for information: 366253 of 394851 (92.757%)
   acceptance: PASS, 3 of 3 checks pass

.. figure:: images/eco9_layout.png

   Routed layout of the kit-update ECO block of the repaired RTL
   (``eco_setup/6_final.odb``), reduced to 1,400 pixels wide with
   ImageMagick from the project's final image.

.. figure:: images/eco9_congestion.png

   Its routing congestion.

13. Own checks and whole sign-off run on eco_setup
==================================================

Beside the run below, ``make views-eco``'s recipe (``make -f flow/flow.mk
views VIEW_VARIANT=eco_setup NUM_CORES=4``, one OpenROAD run a corner)
wrote the views of ``eco_setup`` to ``build/views/eco_setup`` in 16
minutes, and the recipe of ``make checks-eco`` (the layout checks of
``checks/layout.mk`` on ``eco_setup``) passed, both at commit 91f530f.
After the run, ``make -f eco/eco.mk probe-setup-wires NUM_CORES=4`` at
commit 21fbbe0 ran ``eco_setup.tcl`` on this ``eco`` with every swap also
destroying its output net's wires: it stopped on its wire check
("171845 nets with wires before the swaps, 59 without after"), so the
check that keeps the 7 setup swaps' wires still fails on a bad input.
From ``build/checks_eco/summary.txt``:

.. code-block:: text

   CHECK scan_chain_order PASS 19 chains hold the stitched flops in the stitched order
   CHECK scan_shift PASS 19 chains shift 1802 bits intact
   CHECK utilization PASS 54.1% of the core, limit 70%
   CHECK slvt_share PASS 24810 of 170011 instances, limit 35%
   CHECK skew_dma_clk PASS 53.1 ps over 27802 registers at SS, SPEF, limit 55 ps
   CHECK insertion_dma_clk PASS 422.3 ps at SS, SPEF, limit 480 ps
   CHECK skew_link_clk PASS 37.0 ps over 1174 registers at SS, SPEF, limit 50 ps
   CHECK insertion_link_clk PASS 388.6 ps at SS, SPEF, limit 480 ps
   check_floorplan: pass (0 failures)
   CHECK endpoints_func PASS 0 unconstrained endpoints (0 scan enable pins), 0 of 29076 register clock pins unclocked (0 by check_setup), kite_dma_func.sdc
   CHECK endpoints_shift PASS 0 unconstrained endpoints (0 scan enable pins), 0 of 29076 register clock pins unclocked (0 by check_setup), kite_dma_shift.sdc

The whole run, ``signoff run signoff/kite_dma_eco.toml -j 8 --record
--out build/signoff/eco20`` at commit 91f530f (5,240 s, the routing group
last), gave SIGNOFF PASS:

.. code-block:: text

   PASS  frozen       9 of 9 items passed, 523 s
   PASS  slack        45 of 45 items passed, 1910 s
   PASS  clocks       22 of 22 items passed, 4045 s
   PASS  ir           2 of 2 items passed, 4133 s
   PASS  routing      6 of 6 items passed, 5184 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS kite_dma_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. table:: ECO block of the repaired RTL, whole run eco20 at 91f530f

   ===============================  ===================================
   Figure                           Value
   ===============================  ===================================
   Setup, func, SS / TT / FF        +3.4 / +138.2 / +191.4 ps
   Hold, func, SS / TT / FF         +16.9 / +13.6 / +7.3 ps
   Setup, shift, SS                 +4,665.9 ps
   Static drop, worst rail          1.38% (9.66 mV, VSS); VDD 1.26% (8.81 mV)
   Power, workload run at TT        178.1 mW (clock 31.0, sequential 37.9,
                                    combinational 24.3, macros 84.9)
   Clock slew, skew, port skew      45.5 ps, 53.1 ps, 31.6 ps
   Utilization                      54.1%
   Wire length                      1,461,046 um, 1,974,773 vias
   Wire capacitance                 286.5 pF
   Router violations, DRC           0, 0
   Cells resized / added / moved    15,136 / 62 / 4,931
   Nets routed again                94,408
   ===============================  ===================================

``signoff``'s resized count (15,136) is its own comparison with the frozen
database, and equals the ECO step's 15,129 frozen cells with another
master (15,125 kit swaps and the repair step's resizes of frozen cells)
and the 7 setup swaps. Its 18 figures replaced the
``kite_dma_eco`` rows of ``runs/signoff.csv``, which held those of run
``kite_dma_eco`` on the ECO block of the RTL before the repairs (setup
+3.0 ps, hold +10.0 ps, 179.3 mW). Against the frozen block's run base19:
setup 15.0 to 3.4 ps, hold at FF 5.5 to 7.3 ps, worst drop 1.37% to 1.38%,
power 176.5 to 178.1 mW, clock slew 42.3 to 45.5 ps.
