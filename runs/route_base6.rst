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
