Fault tests of the ECO checks
=============================

Each check that the project writes is run once on a bad input, and must
fail there. This file records the fault tests of the ECO scripts' own
checks; every figure below comes from the run named with it.

Wire check of ``eco_skew.tcl``
------------------------------

- Command: ``make -f flow/flow.mk probe-skew-wires`` (2026-12-24).
- Bad input: ``base_slew``, with every ``replace_cell`` of the script also
  destroying the wires of its cell's output net
  (``flow/probes/eco_skew_wires.tcl``).
- Printed: "173512 nets with wires before the swaps, 7 without after", then
  "the swaps changed the layout: net clknet_leaf_9_dma_clk lost its wires;
  ...". The script stopped and wrote no database; the target passed.

Acceptance items (a), (b) and (c)
---------------------------------

- Command: ``make -f eco/eco.mk probe-acceptance`` (2026-12-24).
- Bad input: the frozen block ``base_skew`` with one macro and one tunnel
  flop moved by one site, one macro turned to MX, every tenth other cell
  moved by one site and the banned inverters kept
  (``eco/probes/acceptance_bad.tcl``).
- Printed: "FAIL (a) banned cells: 15009 remain", "FAIL (b) fixed cells: 13
  macros and 1152 tunnel flops, 119 moved, turned or missing" (the one
  tunnel flop and the macros, and tunnel flops among every tenth cell),
  "FAIL (c) kept location without fill, decap and taps: 153487 of 170541
  (90.000%, at least 95%)". All three items failed; the target passed.

Banned-cell check of ``eco_setup.tcl``
--------------------------------------

- Command: ``eco/eco_setup.tcl`` through ORFS's ``run`` on a copy of
  ``base_skew`` in the scratch variant ``setup_test``, with a 25 ps setup
  margin so that it swaps (2026-12-24).
- Bad input: the frozen block still holds the 15,009 banned inverters.
- Printed: "after the swaps: 15009 banned cells", then "the swaps changed
  the layout: banned cells present". The script stopped and wrote no
  database.

The same run exercised the swap loop: three swaps took the worst setup
slack from 17.4 to 27.3 ps, with hold at 8.5 ps and 0 of 173,512 wired nets
without wires after. One of the three swaps was a dma_clk buffer
(``clkbuf_8_118_0_dma_clk`` to SL), which lies on the launch clock's part of
the path. The script has since left every cell that drives a clock net
alone; that version ran on the routed ECO block (below and
runs/eco_kit_skew7.rst), not on this input.

Wire check of ``eco_setup.tcl``
-------------------------------

- Command: ``make -f eco/eco.mk probe-setup-wires`` (2026-12-24).
- Bad input: the routed ECO block ``eco`` with a 30 ps setup margin, and
  every ``replace_cell`` of the script (trial swaps and their undoing too)
  also destroying the wires of its cell's output net
  (``eco/probes/eco_setup_wires.tcl``).
- Printed: "173582 nets with wires before the swaps, 28 without after",
  then "the swaps changed the layout: net u_rx_mover/u_retire/net23002 lost
  its wires; ...". The script stopped and wrote no database; the target
  passed.

The same script without the fault, on the same block at a 3 ps margin
(variant ``eco_setup``), made 16 swaps and lost no wire
(runs/eco_kit_skew7.rst, section 4).

Scan chain order and length checks
----------------------------------

The scan shift check (``scripts/checks/scan_shift.py``) also compares each
chain with the stitcher's: the flop order against the netlist of the clock
tree stage's database of the first variant (``base/4_1_cts.odb``, where
the restitch of the block specification, section 9, ran), and the length
against the stitcher's own log lines (FLW-0966).

- Command: ``make -f checks/layout.mk probe-scan-order`` (2026-12-24), on
  ``base_skew``.
- Bad input (order): the final netlist with chains 0 and 1 trading flops
  1000 to 1009 by four traded scan inputs
  (``checks/probes/scan_segment_swap.py``); each chain still runs from its
  own scan input to its own scan output with its length unchanged.
- Printed: "CHECK scan_chain_order FAIL 2 chains; chain 0 differs at flop
  1000: u_tx_path/u_tracker/stage_write_data[52]$_DFF_P_, stitched
  u_tx_path/u_tx_mover/queue_q[846]$_DFFE_PP_; chain 1 differs at flop
  1000: ...", beside "CHECK scan_chain_lengths PASS" and "CHECK scan_shift
  PASS 19 chains shift 1802 bits intact". The shift simulation alone
  passed the bad netlist; the order check failed it.
- Bad input (length): the stitcher's log with chain 3 logged at 1736 flops
  instead of 1737, with the good netlist.
- Printed: "CHECK scan_chain_lengths FAIL chain 3 1737 (stitcher 1736)".

Not run
-------

- ``flow/scripts/eco_vt.tcl`` has no wire check to test (Kite-DMA README, section
  Closed and open).
