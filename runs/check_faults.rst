Fault tests of the ECO checks
=============================

Each check that the project writes is run once on a bad input, and must
fail there. This file records the fault tests of the ECO scripts' own
checks; every figure below comes from the run named with it.

.. table:: Fault tests

   =========================  =====================================  =====================================================  ========
   Check                      Command                                Bad input and what the check printed                  Result
   =========================  =====================================  =====================================================  ========
   Wire check of              ``make -f flow/flow.mk                 ``base_slew`` with every ``replace_cell`` of the       stopped
   ``eco_skew.tcl``           probe-skew-wires`` (2026-12-24)        script also destroying its cell's output wires
                                                                     (``flow/probes/eco_skew_wires.tcl``): "173512 nets
                                                                     with wires before the swaps, 7 without after",
                                                                     then "net clknet_leaf_9_dma_clk lost its wires; ..."
   Acceptance items (a),      ``make -f eco/eco.mk                   the frozen block ``base_skew`` with one macro and      all three
   (b) and (c)                probe-acceptance`` (2026-12-24)        one tunnel flop moved by a site, one macro turned to   failed
                                                                     MX, every tenth other cell moved by a site and the
                                                                     banned inverters kept (``eco/probes/
                                                                     acceptance_bad.tcl``): "(a) 15009 remain", "(b) 119
                                                                     moved, turned or missing", "(c) 153487 of 170541
                                                                     (90.000%, at least 95%)"
   Banned-cell check of       ``eco/eco_setup.tcl`` on a copy of     the frozen block, which still holds the 15,009         stopped
   ``eco_setup.tcl``          ``base_skew`` with a 25 ps margin      banned inverters: "after the swaps: 15009 banned
                              (variant setup_test, 2026-12-24)       cells", "the swaps changed the layout: banned cells
                                                                     present"
   =========================  =====================================  =====================================================  ========

The run on ``base_skew`` also exercised the swap loop of ``eco_setup.tcl``:
three swaps took the worst setup slack from 17.4 to 27.3 ps with hold at
8.5 ps and 0 of 173,512 wired nets lost. One of the three was a dma_clk
buffer (``clkbuf_8_118_0_dma_clk`` to SL), found on the launch clock's part
of the path; the script has since left every cell that drives a clock net
alone, and that version has not been run yet.

Not run yet: the wire check of ``eco_setup.tcl`` on the routed ECO block
(``make -f eco/eco.mk probe-setup-wires``), which needs that block.
``flow/scripts/eco_vt.tcl`` has no wire check to test (README, open items).
