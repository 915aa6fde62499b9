.. ----------------------------------------------------------------------------
.. route_base6.rst  Run place-base6 from placement to sign-off
.. ----------------------------------------------------------------------------

==========================================
Run place-base6 from placement to sign-off
==========================================

1. Run
======

Run place-base6 rebuilt the block from placement with ``make -f
flow/flow.mk place``, ``route`` and ``finish`` on 8 threads, at the flow of
commit d6e56b3 (the synthesis and floorplan of run place-base5 were kept,
since their inputs had not changed). Against run place-base5 it has:

- slew and capacitance repaired with a margin of 20% in placement, the tree
  stage and global routing (``SLEW_MARGIN``, ``CAP_MARGIN``), because
  place-base5 had 462 data pins over the 0.32 ns limit at SS once extracted;
- each macro clock pin on a BUFx12f of its own, driven by the net that
  drives the leaf buffer of its nearest flop: in place-base5 the six leaf
  nets that carried two macro clock pins were the only register clock pins
  over 60 ps at TT (77.1 ps). A session at TT with the extracted parasitics
  of place-base5 found them (``clknet_leaf_456_dma_clk``: 14 loads, 2 of them
  macro clock pins of 25 fF each, in a 9 x 2.7 um box);
- the tunnel columns cleared after every legalization;
- a closing ECO (commits f4c00ec and 4677222) that delays early clock leaves
  (``flow/scripts/skew_balance.tcl``), repairs slew with a 10% margin and
  setup with a 20 ps margin, and routes again after DRT-1231
  (``flow/scripts/drt_retry.tcl``). Its trials are in runs/eco_trials.rst.

.. table:: Stages of run place-base6

   ==================  ========  ========  ========  ============================================
   Stage               Time      WNS (ps)  Hold      Other
   ==================  ========  ========  ========  ============================================
   place               12 min    -13.5     -16.6     29,148 um2 (50%), ideal clocks
   clock tree          12 min    -0.7      -1.8      10,063 hold buffers, 27 port buffers, 21 macro clock buffers
   global route        12 min    +0.4                0 overflow; 204 slew buffers, 3 hold buffers
   detailed route      128 min                       0 violations after 7 passes, peak 48.7 GB
   final report        11 min    -40.7     -1.7      extracted, 30,783 um2 (53%)
   ==================  ========  ========  ========  ============================================

The tunnel columns of the routed block hold only the 1,152 tunnel flops and
4,312 pass-through cells (``scripts/check_floorplan.py`` on ``6_final.odb``:
pass, 0 other cells, against 283 in place-base5).

.. figure:: images/route_layout.png

   Routed layout of run place-base6 before its closing ECO (``6_final.odb``
   of the variant ``base``, ORFS's final images).

.. figure:: images/route_congestion.png

   Routing congestion of run place-base6.

.. figure:: images/route_density.png

   Placement density of run place-base6 after routing.

2. Setup after routing
======================

The worst setup paths are again the ``tx_data`` outputs, from the select flop
``u_tx_path/u_tx_mover/buffer_read_q`` through its buffer tree to the 256
output muxes::

   dma_clk    setup       -40.7      -1632.0      57526
   dma_clk    hold         -1.7         -1.7      57478
   23   54.1   41.9   46.9  497.5 v u_tx_path/u_tx_mover/place27593/Y (BUFx10_ASAP7_75t_L)
   13   24.5   31.1  120.2  617.6 v u_tx_path/u_tx_mover/place27592/Y (BUFx12f_ASAP7_75t_SL)
   55   66.7   48.3   73.8  691.4 v u_tx_path/u_tx_mover/wire31089/Y (BUFx16f_ASAP7_75t_R)

Global routing had met setup at +0.4 ps with estimated wires; the extracted
buffer tree of the select net costs 40 ps more, as in place-base5 (-38.9 ps).
The closing ECO repairs it on the extracted database.

3. Partial sign-off before the closing ECO
==========================================

``signoff run signoff/kite_dma.toml -D final=base --only
clocks,electrical,slack -j 4`` judged the routed, unrepaired block (72
minutes, beside the closing ECO's router)::

   OPEN  electrical   7 of 13 items passed, 1664 s
         fail slew/func/SS: 106 pins over; worst u_rx_mover/u_align/_05611_/A1 0.4712 ns (at most 0.32)
   OPEN  slack        43 of 45 items passed, 1666 s
         fail setup/func/SS: -0.03052 ns (at least 0), u_rx_mover/head_select_q[1]$_SDFF_PP0_/QN to u_rx_mover/u_align/a_data_q[217]$_DFFE_PP_/D; 113 of 59272 endpoints miss
         fail output_setup/func/SS: -0.038361 ns (at least 0), u_tx_path/u_tx_mover/buffer_read_q$_SDFFE_PN0P_/QN to tx_data[24]; 22 of 1296 endpoints miss
   FAIL  clocks       22 of 23 items passed, 4263 s
         fail pending/*: nothing fails under the pending row kite_dma:clocks: remove the row

The clock slew of the register clock pins fell from 77.1 ps on 20 pins
(place-base5) to 34.2 ps at worst, within the 60 ps limit: the macro clock
pins on buffers of their own took the load off the six leaf nets that had
missed. The ``kite_dma:clocks`` row is removed. Hold is met at every corner
(+0.7 ps at FF). Data slew is over the limit on 106 pins at SS against 462,
now led by ``u_rx_mover/u_align``. Sign-off's own clock skew figure reads
69.3 ps; the project's skew limits are held by the own layout check.

4. Closing ECO
==============

``make -f flow/flow.mk eco-hold -o finish`` on 8 threads at commit 4677222.
The repairs ran as in the trial of runs/eco_trials.rst::

   eco_hold: before repair
   worst slack min -1.7
   worst slack max -40.7
   [INFO FLW-0976] dma_clk after 1515 delay buffers: registers from 382.0 to 431.3 ps late at SS (49.3 ps)
   [INFO FLW-0976] link_clk after 37 delay buffers: registers from 376.6 to 420.6 ps late at SS (44.0 ps)
   worst slack min 8.0
   worst slack max 22.3
   eco_hold: 1653 new cells, 90 resized or moved, 29652 nets touched, 27999 wires destroyed

Detailed routing in the same session did not end. The first round stopped
on DRT-1231 six minutes into its first pass, at the scan enable pins of
``u_tx_path/u_tx_mover/buffer_q[413]`` and ``u_rx_mover/skid_data_q[132]``;
``kite_detailed_route`` took those nets' wires and routed again. The second
round's first pass ended with 60,142 violations and its second with 4,597;
its third pass reported DRT-1231 at ``u_tx_path/u_tx_mover/slot_cookie[6]/D``
and the round stopped when that pass ended, about 135 minutes after the
round began. The third round started again from the first pass and was
stopped 13 minutes in, since it could not end before the session did. The
router held 38 GB resident with up to 35 GB in swap beside the timing
session.

The route now runs in a session of its own (``flow/scripts/eco_route.tcl``)
from the globally routed ``5_4_eco_grt.odb``, and every signal net loses its
wires there and keeps its global route: the first pass already met about as
many violations as the full route (57,796), so keeping the other wires saved
little and left old wires for pins to meet. That form has not yet routed.
