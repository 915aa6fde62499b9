.. ----------------------------------------------------------------------------
.. integration.rst  Kite-DMA notes for chip integration
.. ----------------------------------------------------------------------------

==============================
Kite-DMA integration notes
==============================

Kite-DMA is delivered as one hardened block, ``kite_dma``, with one instance
per chip, on a die of 342.18 x 172.26 um. Port behaviour is given in the
interface specification and the design in the block specification. Two
databases are handed off: the frozen block (variant ``base_skew``, build 9
of the repaired RTL after its threshold-voltage swap and clock skew ECOs,
runs/rtl_repairs2.rst, sections 10 and 11) and the kit-update ECO block
(variant ``eco_setup``, the ECO of that frozen block, runs/rtl_repairs2.rst,
section 12), which uses no banned cell and is timed with the raised M2 to
M5 capacitance of the kit update. The chip takes the ECO block once it
adopts the kit update. Both have the same outline, pins and pin order.
The figures below are the frozen block's unless a row names the ECO block
or another run; section 7 lists the known limits.

1. Views
========

``make views`` builds the hand-off views from the routed database of the
frozen block into ``build/views/base_skew`` (``make views-frozen``) and those
of the kit-update ECO into ``build/views/eco_setup`` (``make views-eco``). The
files of each folder are listed below.

.. table:: Hand-off views

   ==========  ==================================  ====================================
   View        File in the folder                  Note
   ==========  ==================================  ====================================
   GDS         kite_dma.gds                        with the kit's cells and macros
   LEF         kite_dma.lef                        abstract, pins and obstructions
   Liberty     kite_dma_{slow,typical,fast}.lib    one session per corner
   Netlist     kite_dma.v                          final, with scan
   SPEF        kite_dma.spef                       extracted from the routed layout
   SDC         kite_dma_{func,shift}.sdc           the block's own constraints by mode
   ==========  ==================================  ====================================

Each Liberty view is written in a session with only its own corner loaded,
because with several corners loaded the fast view takes the slow
clock-to-output and hides hold misses at the top. The views are written from
the functional constraints with the tree built and without the port driving
cell, so the chip's own driver is not counted twice. They are timing models of
the ports only: the shift mode, the internal register-to-register paths and
the clock tree's own skew are not in them, and the extraction uses one set of
rules for all three corners.

2. Clocks
=========

The table gives where each clock enters and its insertion delay, the latest
register clock arrival at SS with the extracted parasitics, and its skew, as
the own layout check read them on the routed frozen block of the repaired
RTL after its threshold-voltage swap and clock skew ECOs (variant
``base_skew``, ``make checks`` at commit bbd86cb). Each
macro clock pin hangs on a buffer of its own beside the leaf buffer of its nearest flop,
so macros are clocked with the flops around them and no leaf net carries a
macro pin, and early clock leaves have a BUFx2 in front of their leaf buffer
(204 on ``dma_clk`` and 31 on ``link_clk`` in ``base_skew``, counted by name in its database), which moves the earliest
registers later.

.. table:: Clock entry and insertion delay

   ==========  ==============================  ===========  ===========  ===============  ==========
   Clock       Pin (edge, layer, offset)       Insertion    Skew         Insertion, ECO   Skew, ECO
   ==========  ==============================  ===========  ===========  ===============  ==========
   dma_clk     south, M5, x = 174.56 um        414.4 ps     52.5 ps      422.3 ps         53.1 ps
   link_clk    west, M4, y = 86.97 um          380.0 ps     35.3 ps      388.6 ps         37.0 ps
   apb_clk     south, M5, x = 174.78 um        88.0 ps      3.5 ps       89.1 ps          3.8 ps
   ==========  ==============================  ===========  ===========  ===============  ==========

The ECO columns are the same check on ``eco_setup`` with its extraction
under the raised rules (``make checks-eco`` at commit 91f530f): its route
routed every net again, the clock nets too, and the raised capacitance slows the clock wires
on M2 to M5. A chip that moves to the ECO block balances its clock to the
ECO's insertion delay.

The three clocks are asynchronous to each other, and no signal crosses between
``link_clk`` and the other two. Port budgets count from the mean clock arrival
at the block's port registers, so the chip balances its clock to the block's
pin with the insertion delay above.

3. Resets
=========

Each clock domain has its own active-low reset, which is synchronized inside
the block (asynchronous assertion, synchronous release) and may be asserted at
any time without its clock running. It must be held for at least three cycles
of its own clock with the clock running before it is released.

.. table:: Reset behaviour by domain

   ============  ==============================================================
   Reset         Effect
   ============  ==============================================================
   dma_rst_n     every register of the dma_clk domain; interface reset of the
                 AXI port and both streams, whose partners must be reset with
                 it; APB accesses end with an error until it has crossed
   link_rst_n    the pass-through stages; outputs are 0 during the reset and
                 two to four cycles after it
   apb_rst_n     the APB side of the bridge only
   ============  ==============================================================

Remote domains need not be reset with ``dma_rst_n``, because every source and
destination pair resynchronizes on its own (interface specification, section
4.3).

4. Budgets and pins
===================

The block meets its timing against the port budgets of the specification:
445 ps in and out on ``axi_``, 555 ps on ``tx_`` and ``rx_``, 450 ps on
``tun_`` and 4 ns on ``apb_p``, counted from the mean clock arrival at the
block's port registers, with a BUFx4_ASAP7_75t_R driver and 10 fF of load. The
chip must meet the rest of each cycle outside. The pin order is in
``flow/pins/kite_dma_pins.csv`` (port, edge, layer, offset in um). The tunnel
pins follow the neighbour's order, bit ``i`` of each bus at the same height on
the west and east edges.

5. Power
========

The block's VDD and VSS pins are the M9 straps, 1.6 um wide and full height,
6 um apart on each rail: VSS at x = 2.28 + 6k um and VDD at x = 5.28 + 6k um.
M8 and M9 carry power only, so the chip's power mesh may pass over the block
on those layers. The chip must feed the block at least as densely as the
bump plan below, which the block's drop analysis assumes.

.. table:: Bump plan assumed for analysis

   ======  ==========================  ===================  ==================
   Rail    Bump centres, x (um)        y (um)               Pad
   ======  ==========================  ===================  ==================
   VDD     11.28 + 60k, k = 0 to 5     25, 85, 145          16 um, three straps
   VSS     38.28 + 60k, k = 0 to 5     25, 85, 145          16 um, three straps
   ======  ==========================  ===================  ==================

The limit of 3% static drop applies to the chip as a whole, so the drop inside
the block and the drop of the chip above it add. The block takes 2% (14 mV at
0.7 V) and leaves 1% to the bumps, the package and the chip grid. The whole
sign-off run on ``base_skew`` (run base19) read 1.23% (8.6 mV) on VDD and
1.37% (9.6 mV) on VSS with these sources, at 176.5 mW in the workload run.
The whole sign-off run on the ECO block ``eco_setup`` (run eco20) read
1.26% (8.8 mV) on VDD and 1.38% (9.7 mV) on VSS at 178.1 mW; its macro power was
84.9 mW against 84.9 mW in base19, so the table below holds for both
blocks to within 0.1 mW in all. Both macro figures, and so both
totals, hold twice over the macros' power: ``signoff`` adds the
specification's analysis figures (``power.macro_mw`` of the sign-off
configuration, 32 mW over the 13 macros) to each macro instance on top of
the instance power of the table below (about 53 mW in all). The drop
figures are therefore taken with about 32 mW more macro current than the
workload run's instance table gives.

The SRAM power figures are listed below. The specification's figures are
estimates for analysis; the workload figures are the sign-off's power
analysis at TT with the workload run's activity (instance table of the whole
sign-off run base19 on ``base_skew``: internal, switching and leakage power
per macro), and the Liberty figures the clock-pin energy of the kit's
typical-only models at 900 MHz, so both are estimates too. The models give
each macro a fixed energy per clock edge, so the workload figure follows the
clock, not the traffic: internal power is 2.42 mW for each single-port
macro and 4.84 mW for each register file whatever the activity, leakage
0.129 mW each, and switching on the macro pins 1 to 58 uW.

.. table:: SRAM power figures

   ====================  =====  ===================  ==================  ===================
   Macro                 Count  Specification        Workload run        Liberty clock energy
   ====================  =====  ===================  ==================  ===================
   fakeram7_64x256       1      4 mW                 2.55 mW             about 2.3 mW
   fakeram_256x64        4      3 mW each            2.55 mW each        about 2.3 mW each
   fakeregfile_128x64    8      2 mW each            4.99 to 5.03 mW     about 4.7 mW each
   ====================  =====  ===================  ==================  ===================

6. Scan
=======

The block has 19 scan chains: chains 0 to 15 on ``dma_clk``, 16 and 17 on
``link_clk`` (the eastward and westward tunnel stages), and 18 on ``apb_clk``.
Chains do not mix clocks, and each chain is ordered along its clock leaves.
Chains 7 and 15 hold 1,738 flops, the other chains on ``dma_clk`` 1,737,
chains 16 and 17 576 each and chain 18 81: 29,027 scan flops, the same in
the frozen and the ECO block, whose own scan check compares each chain's
flops and order with the stitched database.
In shift mode ``scan_en`` and ``scan_mode`` are 1 and every clock runs at 100
MHz, with 4 ns budgets on every data and scan port. ``scan_mode`` bypasses the
reset synchronizers, so the resets are controlled directly from their ports
during test. Every scan port has a buffer of its own beside the pin.

The shift constraints (``kite_dma_shift.sdc``) hold ``scan_mode`` at 1 and
the SE pin of every scan flop at 1, so that each flop takes SI, but not
``scan_en`` itself. ``scan_en`` also drives the test enable of every clock
gate, and OpenSTA passes no clock edge through a clock gate whose test
enable is held at 1, so holding the port would leave every flop behind a
gate of the clock-gated block without a clock. ``scan_en`` keeps the 4 ns
budget of the other shift-mode inputs, which times the gates' test enables.
A chip that merges these constraints into its own shift mode should hold
the flops' SE pins rather than ``scan_en``. The own check
``check-endpoints`` (``checks/layout.mk``) reads both SDC files on the
block's database and fails on any unconstrained endpoint or unclocked
register clock pin.

7. Known limits
===============

- Two closing ECOs on the routed database, both keeping every wire, stand
  between the routed run and the handed-off frozen block: 8
  threshold-voltage swaps for setup and hold, and 10 clock buffers (9
  leaves and one branch) swapped for skew (runs/rtl_repairs2.rst, section
  10). ``dma_clk`` skew is 52.5 ps against 55 ps and setup at SS is +15.0
  ps in the project's final report and in the whole sign-off run.
- The SRAM views are typical only, so every figure that touches a macro is
  an estimate.
- The ECO block (``eco_setup``) was routed again as a whole, so its wires
  differ from the frozen block's everywhere, though 97.1% of its cells
  other than fill, decap and taps keep their places (92.8% with them). Its
  setup margin at SS is +3.4 ps and its ``dma_clk`` skew 53.1 ps against
  55 ps in the project's final report and own check, with the raised
  capacitance; its hold is +9.4 ps there, and +7.3 ps at FF in the whole
  sign-off run eco20 (setup +3.4 ps). Flat timing at
  the top can read hold inside a block a few picoseconds worse than the
  block alone, so a top that times the block flat should check the block's
  hold paths there.
- The views of each block are timing models of the ports at one corner per
  file, written from the functional constraints; the ECO block's are
  extracted with the raised rules of the kit update.

8. Release 1.1: the clock-gated block
=====================================

Release 1.1 hands off a third database, variant ``lp_resize``: the same
RTL (the repaired RTL), outline, pins, pin order, modes and port budgets
as release 1.0, built from synthesis on the updated kit with clock gates
on the register banks (block specification, section 14) in the variant
``lp``, routed once with 0 violations, and then closed on the routed
database by four stages that keep every wire: 8 threshold-voltage swaps
for setup and hold (``lp_swap``), 13 clock leaf buffers swapped for
``dma_clk`` skew (``lp_skew``), one M3 patch for a corner-to-corner marker
of the sign-off deck (``lp_skew_patch``) and one clock gate one size up in
place for the clock slew (``lp_resize``; runs/rtl_repairs2.rst, sections 1
to 8). Its views are in ``build/views/lp_resize`` (``make views-lp``),
written as in section 1, one OpenROAD run a corner. What changes for the
chip is listed below; everything not listed is as in sections 1 to 7, and
the figures are those of the whole sign-off run on ``lp_resize`` at commit
10aaef6 and of its own checks (``make -f flow/lp.mk checks-lp``).

- Clock gates. 530 enable groups of 8 flops or more are gated by the kit's
  integrated clock-gating cell, cloned into 3,163 gates (the tree stage's
  log: 530 gates and 2,633 clones, each driving at most 12 flops within
  20 um): 3,162 ICGx3_ASAP7_75t_L and one ICGx4_ASAP7_75t_L, whose leaf had
  the slowest clock slew. The own check counts 20,472 register clock pins
  behind them. The gates sit inside the block's tree; the chip sees only
  the clock ports. The own check reads ``dma_clk`` skew 49.5 ps and
  ``link_clk`` 43.1 ps, and insertion 423.5, 385.4 and 88.1 ps on
  ``dma_clk``, ``link_clk`` and ``apb_clk``, so the chip balances its clock
  to these figures for this block rather than to those of section 2.
- Test control. Every gate's test enable (SE) is driven by ``scan_en``, so
  in shift mode every gate passes the clock and all 19 chains shift as in
  release 1.0 (the own scan check shifts all 19 through the gates). In
  capture (``scan_en`` at 0) the gates follow their functional enables.
  ``scan_en`` reaches the 3,163 gates through its port buffer and the
  repair buffers of the flow; its budget in shift mode is unchanged. The
  shift constraints hold the flops' SE pins and not ``scan_en`` (section
  6), so that the gated flops are clocked in OpenSTA.
- Kit update. No banned cell is used at any stage, and the block is placed
  and timed with the raised M2 to M5 capacitance and extracted with the
  generated rules of the kit update; the chip needs no kit-update ECO for
  this block.
- Power and drop. In ``signoff``'s workload run the block draws 144.1 mW
  with the 32 mW of SRAM analysis figures (clock 19.9 mW, sequential
  18.5, combinational 20.8, macros 84.9, leakage 2.0 within these),
  against 176.5 mW of release 1.0's frozen block (run base19, sequential
  37.7 mW; block specification, section 14.5). With the bump plan of
  section 5, the static drop is 1.68% (11.8 mV) on VSS and 1.45% on VDD,
  within the block's 2% share of the 3% limit.
- Timing margins. Inside the block, hold is +3.8 ps at FF in ``signoff``
  and setup +20.8 ps at SS (release 1.0's frozen block: +5.5 and +15.0
  ps); clock slew is at most 53.7 ps at TT. A top that times the block
  flat, rather than through its views, has less hold room inside the
  block than with release 1.0.
- Grid. The M7 straps stand 4.8 um apart on each rail instead of 2.4 um;
  the M8 and M9 straps, the block's power pins and the bump plan of
  section 5 are unchanged.
