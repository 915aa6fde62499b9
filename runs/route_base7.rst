.. ----------------------------------------------------------------------------
.. route_base7.rst  Run place-base7: closing repairs at global routing
.. ----------------------------------------------------------------------------

=====================================================
Run place-base7: closing repairs at global routing
=====================================================

1. Run
======

Run place-base7 built the block from synthesis with ``make -f flow/flow.mk
cts`` and ``finish`` on 8 threads, at the flow of commit 781e0ed, on a new
machine with an empty build folder. Synthesis, floorplan, placement and the
tree stage have the inputs of run place-base6 and gave the same figures
(placement -13.5 ps, 29,148 um2 at 50%; tree stage -0.7 ps, 10,063 hold
buffers, 27 port buffers, 21 macro clock buffers).

Against run place-base6 it moves the repairs of the closing ECO to the end
of global routing (``flow/scripts/grt_post.tcl``), with the parasitics of
the global routes, and skips the flow's own repair there:

- delay buffers on early clock leaves (``skew_balance.tcl``), 8 ps inside
  each clock's skew limit, up to six rounds; each round measures with the
  global routes, inserts with placement estimates and routes its new nets in
  one incremental global route;
- slew and capacitance with ``scan_mode`` free, at a 30% margin;
- setup at a 35 ps margin, since the extracted setup of place-base6 was
  30.5 ps (registers) and 38.4 ps (``tx_data`` outputs) below the global
  route estimate, and the kit update's raised capacitance costs about 18 ps
  (runs/eco_trials.rst);
- hold at the flow's 5 ps margin;
- legalization, the tunnel columns cleared, and one incremental global
  route.

The closing ECO of place-base6 needed a second detailed route of the whole
block (every signal wire taken after DRT-1231 had stopped it twice); here one
detailed route gives the frozen block, and the ECO on the routed database
(``make eco-hold``) is kept for the last few endpoints.

Global routing, from ``5_1_grt.log``::

   grt_post: before repair
   worst slack max -75.0
   worst slack min -1.4
   tns max -4540.2
   grt_post: setup violators 259, hold violators 1
   [INFO FLW-0976] dma_clk after 1714 delay buffers: registers from 410.4 to 459.6 ps late at SS (49.2 ps)
   [INFO FLW-0976] link_clk after 87 delay buffers: registers from 427.3 to 471.4 ps late at SS (44.0 ps)
   [INFO RSZ-0038] Inserted 771 buffers in 499 nets.
   [INFO RSZ-0040] Inserted 27 buffers.
   [INFO RSZ-0051] Resized 99 instances: 21 up, 0 up match, 0 down, 78 VT
   [INFO RSZ-0032] Inserted 539 hold buffers.
   grt_post: after repair
   worst slack max 35.2
   worst slack min 15.0
   [INFO FLW-0951] Tunnel columns: 215 cells pushed back by legalization moved out, 0 left.
   grt_post: after legalization and incremental routing
   worst slack max 26.1
   worst slack min 5.2
   grt_post: setup violators 0, hold violators 0

The late ``dma_clk`` arrivals spread 77.8 ps before the delay buffers
(2,322 leaves, 1,366 of them delayed in the first round) and ``link_clk``
68.0 ps. The global route had 0 overflow (32.9% of the routing resources
used, 1,733,888 um of wire) before the repairs.

.. table:: Stages of run place-base7

   ==================  ========  ========  ========  ============================================
   Stage               Time      WNS (ps)  Hold      Other
   ==================  ========  ========  ========  ============================================
   place               9 min     -13.5     -16.6     29,148 um2 (50%), ideal clocks
   clock tree          12 min    -0.7      -1.8      10,063 hold buffers, 27 port buffers, 21 macro clock buffers
   global route        41 min    +26.1     +5.2      0 overflow; repairs of grt_post.tcl (31 min)
   detailed route      121 min                       0 violations after 6 passes, peak 47.8 GB
   final report        9 min     -11.4     +8.5      extracted, 31,100 um2 (54%), 6 endpoints
   ==================  ========  ========  ========  ============================================

2. Detailed route and final report
==================================

The router's violations by pass were 58,864, 8,119, 5,723, 127, 1 and 0
(place-base6: 57,796 in the first pass, 7 passes, 128 minutes). The router
held 47.8 GB at its peak, with up to 27 GB in swap.

The project's final report with the extracted parasitics missed setup by
11.4 ps (TNS -57.2 ps) against -40.7 ps (TNS -1,632 ps) in place-base6. The
worst path runs inside ``u_rx_mover/u_retire``, from
``update_select_q[54]`` (clock arrival 425.1 ps, late) to
``message_bytes_q[835]`` (328.9 ps, early, after the 0.95 derate)::

   dma_clk    setup       -11.4        -57.2      57526
   dma_clk    hold          8.5          0.0      57478
   10   16.3  173.5   73.8 1192.6 ^ u_rx_mover/u_retire/_32259_/Y (OAI21x1_ASAP7_75t_SL)
   47   39.3  111.9   81.1 1273.6 ^ u_rx_mover/u_retire/place23051/Y (BUFx5_ASAP7_75t_L)
    1    0.7   21.2  138.4 1412.0 ^ u_rx_mover/u_retire/_34184_/Y (OA21x2_ASAP7_75t_R)
                             -11.4   slack (VIOLATED)

Of the 35 ps margin met with the global routes, 9 ps went in legalization
and incremental routing (+26.1 ps) and 37 ps in detailed routing and
extraction. The ``tx_data`` outputs, worst in place-base6, now meet.

3. Closing ECO by threshold-voltage swaps
=========================================

``make -f flow/flow.mk eco-vt -o finish`` (commit 9081b6e) read the routed,
filled database with its extracted parasitics and repaired setup with a 20
ps margin by swaps of the threshold-voltage flavour alone
(``flow/scripts/eco_vt.tcl``). A cell's L, R and SL flavours share footprint
and pins, so no cell moved, and the script checks that. It does not check
the wires, and they did change: a count of nets without wires in
``6_1_fill.odb`` (a read of each database in this session, see section 8)
gave 0 for ``base``, 68 for ``base_vt`` and 0 for ``base_slew``. Ending the
incremental global routing opened around the swaps took the wires of the
nets on the swapped cells, so ``base_vt`` is not fully routed, its final
report below and the partial sign-off run of section 5 judged it with those
68 nets unrouted, and the slew ECO's detailed route (section 7) routed them
again.
Its first run stopped with signal 11 in the global router's callback of the
master swap (``grt::GlobalRouter::addDirtyNet``), since no global routing
was loaded; incremental global routing is now opened around the swaps::

   eco_vt: before the swaps
   worst slack max -11.4
   worst slack min 8.5
   tns max -57.2
   eco_vt: setup violators 6, hold violators 0
   [INFO RSZ-0051] Resized 23 instances: 0 up, 0 up match, 0 down, 23 VT
   [WARNING RSZ-0062] Unable to repair all setup violations.
   eco_vt: after the swaps
   worst slack max 18.3
   worst slack min 8.5
   eco_vt: setup violators 0, hold violators 0
   eco_vt: 23 cells swapped to another threshold voltage, no cell moved

The warning says that not every endpoint reached the 20 ps margin. The 23
swaps were 12 OA21x2, 3 NAND2x1, 1 OR4x1, 1 OA222x2, 1 OA211x2 from R to SL
and 2 BUFx5, 1 BUFx3, 1 BUFx2 and 1 NOR2x1 from L to SL; no flop. ORFS's
final report of the variant ``base_vt``, extracted again, reads::

   dma_clk    setup        23.3          0.0      57526
   dma_clk    hold          8.5          0.0      57478
   link_clk   setup       167.1          0.0       2906
   link_clk   hold          9.0          0.0       2902

.. figure:: images/route7_layout.png

   Routed layout of run place-base7 after its threshold-voltage ECO
   (``6_final.odb`` of the variant ``base_vt``, ORFS's final images).

.. figure:: images/route7_congestion.png

   Routing congestion of run place-base7.

.. figure:: images/route7_density.png

   Placement density of run place-base7 after routing.

.. figure:: images/route7_ir_drop.png

   Static IR drop of run place-base7 (``base_vt``), ORFS's final image; the
   scale runs to 6.6 mV.

.. figure:: images/route7_worst_path.png

   Worst setup path of run place-base7 after its threshold-voltage ECO.

4. Own checks
=============

``make -f checks/layout.mk checks-layout`` on the routed ``base`` variant,
before the threshold-voltage ECO, and ``make -f checks/rtl.mk checks-rtl``
gave::

   CHECK utilization PASS 53.8% of the core, limit 70%
   CHECK slvt_share PASS 24663 of 171664 instances, limit 35%
   CHECK skew_dma_clk PASS 53.6 ps over 27802 registers at SS, SPEF, limit 55 ps
   CHECK insertion_dma_clk PASS 406.1 ps at SS, SPEF, limit 480 ps
   CHECK skew_link_clk PASS 50.0 ps over 1174 registers at SS, SPEF, limit 50 ps
   CHECK insertion_link_clk PASS 414.0 ps at SS, SPEF, limit 480 ps
   CHECK skew_apb_clk PASS 3.6 ps over 87 registers at SS, SPEF, limit 55 ps
   CHECK insertion_apb_clk PASS 88.3 ps at SS, SPEF, limit 480 ps
   CHECK scan_chain_membership PASS all 29027 scan flops in chains on their clocks
   CHECK scan_shift PASS 19 chains shift 1802 bits intact
   CHECK lookup_latency_cycles PASS worst of 10 hits 4 cycles from the request register to the result register, limit 5
   CHECK sequence_update_cycles PASS one pair and two alternating pairs decided correctly at 1 to 4 cycles per packet, limit 1
   CHECK xcheck_unknown_outputs PASS no unknown control output bits (slang frontend, 12 control outputs, 16 cycles after each reset asserts to 400 dma_clk cycles after release)
   check_floorplan: pass (0 failures)
   tunnel columns: 1152 fixed flops, 4332 pass-through cells, 0 other cells

Both skews are now within their limits (64.6 and 58.6 ps in place-base5),
``link_clk`` with no room left: the global-route estimate of its spread was
44.0 ps, 6 ps below the extracted figure, against 8 ps of margin.

The same layout checks on ``base_vt`` after the threshold-voltage ECO
(``make -f checks/layout.mk checks-layout``, which now reads ``base_vt``)
passed every item again, with ``dma_clk`` skew 53.5 ps, insertion 406.0 ps,
``link_clk`` skew 49.9 ps, SLVT 24,686 of 171,664 instances (14.4%), and
the floorplan check and the 19 scan chains as above.

5. Sign-off
===========

Whole run on the routed block before the swaps
----------------------------------------------

``signoff run signoff/kite_dma.toml -j 10 --record --out
build/signoff/base7`` at commit 781e0ed judged the variant ``base`` (the
configuration's ``final`` was ``base`` then). Its group lines::

   PASS  lock, design, bench, size, structure, coverage, placement, equiv,
         grid, mutants, gatesim, lvs, drc, rtl, parasitics, corners,
         crossings, power, clocks (22 of 22), constrained, sdc, ir (2 of 2)
   OPEN  electrical   7 of 13 items passed, 1770 s
         fail slew/func/SS: 40 pins over; worst u_tx_path/u_tx_mover/_42741_/B 0.3391 ns (at most 0.32)
         fail slew/func/TT: 21 pins over; worst u_tx_path/u_tx_mover/_42741_/B 0.3354 ns (at most 0.32)
         fail slew/func/FF: 31 pins over; worst u_tx_path/u_tx_mover/_42741_/B 0.3464 ns (at most 0.32)
         (the same three in the shift mode)
   OPEN  slack        44 of 45 items passed, 1781 s
         fail setup/func/SS: -0.011431 ns (at least 0), u_rx_mover/u_retire/update_select_q[54]$_SDFF_PN0_/QN
              to u_rx_mover/u_retire/message_bytes_q[835]$_DFFE_PP_/D; 6 of 59272 endpoints miss, by 0.05718 ns in all

The verdict and figures of the run, recorded in ``runs/signoff.csv``::

   SIGNOFF OPEN kite_dma (not signed off): 26 passed; open: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: bench_tx_gbps=230 bench_rx_gbps=230.4 ... cell_area_um2=24265 wire_length_um=1.4189e+06
            power_mw=177.7 period_ns=1.111 setup_slack_ns=-0.011431 hold_slack_ns=0

The grid analysis of the ir group read a worst drop of 8.76 mV (1.25%) on
VDD and 11.1 mV (1.58%) on VSS, against 3% per rail. The clocks group passed
every item, clock slew included.

Partial run on the frozen block
-------------------------------

``signoff run signoff/kite_dma.toml -D final=base_vt --only
slack,electrical -j 4 --out build/signoff/base7_vt`` at commit 9081b6e::

   FAIL  slack        45 of 46 items passed, 1330 s
         fail pending/*: nothing fails under the pending row kite_dma:slack: remove the row
   figures: period_ns=1.111 setup_slack_ns=0.023309 hold_slack_ns=0.008983
   OPEN  electrical   7 of 13 items passed, 1327 s
         fail slew/func/SS: 40 pins over; worst u_tx_path/u_tx_mover/_42741_/B 0.3391 ns (at most 0.32)
         fail slew/func/TT: 18 pins over; worst u_tx_path/u_tx_mover/_42741_/B 0.3354 ns (at most 0.32)
         fail slew/func/FF: 30 pins over; worst u_tx_path/u_tx_mover/_42741_/B 0.3464 ns (at most 0.32)

Setup and hold pass on ``base_vt``; the ``kite_dma:slack`` row is removed.

6. The slew miss
================

A session on ``base_vt`` with the extracted parasitics and a 300 ps slew
limit found 52 pins, all on the loads of two nets: one driven by
``u_tx_path/u_tx_mover/place27500`` (BUFx10_ASAP7_75t_L), the other by
``u_rx_mover/place28286`` (BUFx5_ASAP7_75t_L). Swapping both drivers to
their SL flavour took the worst slew only from 346.4 to 343.8 ps and left 30
pins over 320 ps, so the wire, not the driver, sets the slew, and no swap
of the same footprint closes it. The repair after global routing had met
the limit less 30% with the global-route estimate on these nets. The fix is
a buffer that splits each net, with an incremental route of the nets it
touches; it has not been made.

7. Slew ECO on the routed block
===============================

``make -f flow/flow.mk eco-slew -o eco-vt NUM_CORES=8`` at commit 3bd2074
(``flow/scripts/eco_slew.tcl``, variant ``base_slew``) read the filled
database of ``base_vt`` with its extracted parasitics at both corners.

Cause. A session on ``base_vt`` (``report_slews``, placement estimate, then
the extracted SPEF) read at the far load ``u_tx_path/u_tx_mover/_42741_/B``
150.5 ps with the estimate and 346.4 ps extracted, from a driver slew of
116.5 and 112.5 ps at ``place27500/Y``; at ``u_rx_mover/_19160_/C2`` 169.7 and
334.9 ps. The driver is not the limit; the extracted wire of these nets is
about twice as slow as any estimate before routing, so a repair before
detailed routing could not see them.

Repair, from ``5_6_eco_slew.log``: with ``scan_mode`` free, 42 pins were over
320 ps; ``repair_design`` at a 20% margin found 28 nets over 256 ps and
inserted 29 buffers (14 BUFx16f, 1 BUFx12f, 1 BUFx6f, 13 BUFx2), none
resized. Legalization moved only the 29 new cells (at most 1.5 um); no
other cell entered the tunnel columns. 852 nets were routed again (57 on
the new cells, 795 of cells within 0.5 um of them) and 820 wires destroyed;
every other wire was kept::

   eco: repaired, mode held slow setup WNS     23.3 ps  TNS        0.0 ps  hold WNS     30.0 ps
   eco: repaired, mode held fast setup WNS    198.3 ps  TNS        0.0 ps  hold WNS      8.5 ps
   eco_slew: 29 cells added, 0 resized, 0 moved
   eco_slew: 29 changed cells, 852 nets to route (795 beside them), 820 wires destroyed

Detailed routing (``5_6_slew_route.log``): the first round stopped 10
minutes in with DRT-1231 on ``u_rx_mover/skid_data_q[132]$_DFFE_PP_/SE``, a
pin whose net had kept its wires; ``drt_retry.tcl`` took that net's wires and
routed again. The second round's violations by pass were 6,825, 412, 211, 7,
2, 2 and 0, in 82 minutes, at a peak of 47.7 GB resident with about 30 GB in
swap, then 0 antenna violations. Keeping the other wires saved little: the
router's first two passes visit the whole block, 39 and 40 minutes, as in a
full route.

ORFS's final report of ``base_slew``, extracted again, reads (project's
final report, ``kite_final_timing.rpt``)::

   clock      check      wns_ps       tns_ps  endpoints
   dma_clk    setup        17.4          0.0      57526
   dma_clk    hold          8.5          0.0      57478
   link_clk   setup       167.1          0.0       2906
   link_clk   hold          9.0          0.0       2902
   apb_clk    setup       931.0          0.0        239
   apb_clk    hold         15.7          0.0        202

Design area 31,106 um2 (54%). The rerouted nets cost 5.9 ps of setup. A
session on ``base_slew`` with the extracted parasitics of both corners and
``scan_mode`` free found 0 pins over the slew limit and 0 over capacitance,
and 0 pins over 300 ps; the worst pin is ``u_tx_path/u_tx_mover/_24015_/B`` at
295.7 ps. The ``kite_dma:electrical`` row is removed from ``signoff/pending``.

The own layout checks (``make checks``) on ``base_slew`` then read ``link_clk``
skew 50.1 ps against its limit of 50 ps (49.9 ps on ``base_vt``) and
``dma_clk`` 54.0 ps against 55 ps; every other item passed. The rerouted
nets beside the clock leaves changed the extracted clock wires a little.

8. Clock skew ECO by leaf-buffer swaps
======================================

``make -f flow/flow.mk eco-skew -o eco-slew NUM_CORES=4``
(``flow/scripts/eco_skew.tcl``, variant ``base_skew``, the frozen block)
read the filled database of ``base_slew`` with its extracted parasitics. For
each clock it took the leaf buffer of the latest register to a faster
flavour, or that of the earliest register to a slower one, of the same
footprint, and kept a swap only when the late spread at SS narrowed and
setup and hold stayed met, until the spread was 1.5 ps inside the limit
(late arrivals carry the 1.05 derate, so the targets are 50.9 and 56.2 ps
late). From ``5_7_eco_skew.log``::

   eco_skew: link_clk clkbuf_leaf_50_link_clk BUFx12f_ASAP7_75t_L -> BUFx12f_ASAP7_75t_SL, late spread 54.0 -> 48.8 ps
   eco_skew: dma_clk clkbuf_leaf_13_dma_clk BUFx12f_ASAP7_75t_L -> BUFx12f_ASAP7_75t_SL, late spread 58.6 -> 57.8 ps
   eco_skew: dma_clk clkbuf_leaf_12_dma_clk BUFx12f_ASAP7_75t_L -> BUFx12f_ASAP7_75t_SL, late spread 57.8 -> 57.2 ps
   eco_skew: dma_clk clkbuf_leaf_9_dma_clk BUFx12f_ASAP7_75t_L -> BUFx12f_ASAP7_75t_SL, late spread 57.2 -> 57.2 ps
   eco_skew: dma_clk clkbuf_leaf_1812_dma_clk BUFx12f_ASAP7_75t_L -> BUFx12f_ASAP7_75t_R, late spread 57.2 -> 56.4 ps
   eco_skew: dma_clk clkbuf_leaf_1339_dma_clk BUFx12f_ASAP7_75t_L -> BUFx12f_ASAP7_75t_R, late spread 56.4 -> 55.7 ps
   eco_skew: 6 clock buffers swapped to another threshold voltage, no cell moved

(Library names shortened.) The third swap narrowed the spread by less than
0.1 ps. Worst slack in the session stayed +17.4 ps setup and +8.5 ps hold.

The first run of the script opened incremental global routing around the
swaps, as ``eco_vt.tcl`` does. A whole sign-off run on its database
(``build/signoff/skew7``, stopped after 16 groups) failed lvs and parasitics::

   FAIL  lvs          6 of 7 items passed, 1359 s
         fail opens: 11 of 173646 nets open: clknet_leaf_50_link_clk (u_passthrough/eastward_stage2_q[280]$_SDFF_PN0_/CLK on M1 at 335.286 149.799 um does not reach clkload257/A), ...
   FAIL  parasitics   0 of 3 items passed, 1808 s
         fail SS: 11 of 173512 loaded nets have no or partial parasitics (unrouted or open?): clknet_leaf_9_dma_clk, ...

The input and output nets of the six swapped buffers had lost their wires
(0 wires in ``6_1_fill.odb`` against about 400 um each in ``base_slew``), and
its own layout check (53.8 and 32.5 ps) had read those nets unrouted. The
second run opens no global routing, uses ``replace_cell`` alone and checks
that every net with wires before the swaps still has them::

   eco_skew: 173512 nets with wires before the swaps, 0 without after
   eco_skew: 6 clock buffers swapped to another threshold voltage, no cell moved

It made the same six swaps. ORFS's final report of ``base_skew``, extracted
again: ``dma_clk`` setup +17.4 ps, hold +8.5 ps; ``link_clk`` setup +167.1 ps,
hold +9.0 ps; ``apb_clk`` +931.0 and +15.7 ps. The same count of nets without
wires gave 68 for ``base_vt``: its swaps had lost wires in the same way, and
the slew ECO's route had routed them again (0 for ``base_slew``).

``make checks`` on ``base_skew`` (second run) passed every item::

   CHECK skew_dma_clk PASS 51.4 ps over 27802 registers at SS, SPEF, limit 55 ps
   CHECK insertion_dma_clk PASS 405.8 ps at SS, SPEF, limit 480 ps
   CHECK skew_link_clk PASS 45.3 ps over 1174 registers at SS, SPEF, limit 50 ps
   CHECK insertion_link_clk PASS 410.0 ps at SS, SPEF, limit 480 ps
   CHECK skew_apb_clk PASS 3.6 ps over 87 registers at SS, SPEF, limit 55 ps
   CHECK insertion_apb_clk PASS 88.3 ps at SS, SPEF, limit 480 ps
   CHECK utilization PASS 53.8% of the core, limit 70%
   CHECK slvt_share PASS 24695 of 171693 instances, limit 35%
   CHECK scan_shift PASS 19 chains shift 1802 bits intact
   check_floorplan: pass (0 failures)

with the reset X-check, lookup latency and sequence update as before. The
late spread that the script steers on (48.8 ps for ``link_clk``) and the own
check's midway figure (45.3 ps) differ by more than the derate alone; the
script's target is therefore conservative, not exact.

``base_vt`` was extracted again in this session after a dry run of its
make target (``make -n``, which still runs a recipe line that calls make)
had deleted its results; the rebuild made the same 23 swaps with the same
final figures. Since every extraction writes a new ``*DATE`` line into the
SPEF, the closing ECOs' input hashes now leave that line out, and the
stamps of ``base_vt``, ``base_slew`` and ``base_skew`` were written again with
that rule.

9. Whole sign-off run on the frozen block
=========================================

``signoff run signoff/kite_dma.toml -j 6 --record --out build/signoff/skew7``
on ``base_skew`` (second skew ECO run, scripts of commit b57279d), 102
minutes beside the kit-update ECO rehearsal, recorded in
``runs/signoff.csv``::

   PASS  lvs          7 of 7 items passed, 1850 s
   PASS  drc          3 of 3 items passed, 2296 s
   PASS  electrical   13 of 13 items passed, 2422 s
   PASS  parasitics   3 of 3 items passed, 2422 s
   PASS  slack        45 of 45 items passed, 2433 s
   PASS  clocks       22 of 22 items passed, 5283 s
   PASS  ir           2 of 2 items passed, 5413 s
   PASS  routing      6 of 6 items passed, 6106 s
   figures: ... power_mw=177.71 period_ns=1.111 setup_slack_ns=0.01736 hold_slack_ns=0.008982 ...
   SIGNOFF PASS kite_dma: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The ir group read 1.25% (8.76 mV) on VDD and 1.58% (11.1 mV) on VSS; the
clocks group's worst clock slew was 33.0 ps. The images of this run record
(layout, congestion, density, drop, worst path) are of ``base_skew``.
