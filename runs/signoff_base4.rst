.. ----------------------------------------------------------------------------
.. signoff_base4.rst  First whole sign-off run, on the routed run place-base4
.. ----------------------------------------------------------------------------

====================================================
First whole sign-off run, on the routed place-base4
====================================================

1. Run
======

``make signoff`` at commit 24481eb, started 03:28 and ended 05:14 on
2026-12-23: the flow stages (all kept by their content stamps), the final
report and pictures again, the views at WC, TC and BC (one session each),
then ``signoff run signoff/kite_dma.toml -j 8 --record`` beside ``make
checks``. The sign-off judged ``base``'s ``6_final.odb`` and ``6_final.gds``
against ``1_2_yosys.v``, in both modes (func, shift) at SS, TT and FF. It
took 5,036 s; the routing check, in tiles, took the longest. ``runs/signoff.csv``
holds the 18 figures that the run wrote (``--record``; the file is written by
``signoff`` and committed as it wrote it).

Verdict::

   SIGNOFF FAIL kite_dma (not signed off): 10 passed; failed: gatesim, equiv,
   rtl, placement, macros, grid, routing, antenna, power, drc, lvs, corners,
   parasitics, rebuilt, levels; open: structure, crossings, ir, slack,
   clocks, electrical; not applicable: frozen, faults, record

Every check in the "failed" list failed on one item only: a row of
``signoff/pending`` from before routing under which nothing failed any more
("nothing fails under the pending row ...: remove the row"). Those rows are
gone. The checks that really missed are the six "open" ones.

2. Checks
=========

.. table:: Checks of the first whole sign-off run

   ===========  ======  ====================================================================
   Check        Result  Figure or cause
   ===========  ======  ====================================================================
   lock         pass    the locked limits match
   design       pass    14 items
   bench        pass    16 runs; tx 230.0, rx 230.4 Gb/s, 1.000 lookups a cycle
   coverage     pass    3 items
   size         pass    160,700 cells in synthesis
   mutants      pass    survivor 98 (an order the specification leaves free)
   equiv        pass*   compared with scan_en = 0 and scan_mode = 0, scan outputs left out
   rtl          pass*   22 of 90,378 points rest on 20,000 random cycles (AW slice data)
   gatesim      pass*   22 items on the routed netlist
   structure    open    24 constant outputs and 3 unread inputs not listed under [[allow]]
   crossings    open    81 crossings of the APB bridge with no [[crossing]] entry
   placement    pass*
   macros       pass*
   grid         pass*
   routing      pass*   non-default-rule nets held to the LEF's spacing
   antenna      pass*   the kit has no antenna rules
   power        pass*   165.1 mW (macros from power.macro_mw)
   ir           open    15.5% on VDD and 14.1% on VSS, limit 3%
   drc          pass*   126 of 630 windows; 53,010 markers in 19 rules that stock blocks break
   lvs          pass*   metal and vias traced to the cells' pins (no ASAP7 LVS deck)
   parasitics   pass*
   corners      pass*   one set of RC rules for the slow and the fast corner
   electrical   open    slew 0.80 ns on 79 pins (scan_mode), 10 ports meet logic unbuffered
   slack        open    hold -10.1 ps at FF on 65 endpoints in each mode; setup +9.2 ps
   clocks       open    clock slew 96.7 ps at TT, limit 60 ps, on 66 of 29,063 pins
   exceptions   pass
   constrained  pass    resets timed by set_max_delay alone
   sdc          pass
   levels       pass*   no hardened block
   goals        pass    5 items
   ===========  ======  ====================================================================

``pass*``: every item passed but the stale pending row.

3. Misses and what was done
===========================

- structure: the constant outputs are the AXI burst type, the upper length
  bits, size bits and write ID bits that the interface specification fixes
  (section 1.2), and the unread inputs are ``apb_paddr[1:0]`` (ignored by
  section 1.4) and ``apb_penable``. They are now listed under [[allow]] with
  those reasons, and ``signoff run ... --only structure,crossings -D
  final=base`` on the same database passed structure (7 of 7 items).
- crossings: the APB bridge's handshake flags (synchronizer), the APB reset
  taken into dma_clk as a level (synchronizer) and the request and response
  fields (qualified) are now listed with their reasons; the same partial run
  passed crossings (8 of 8 items, 255 s).
- electrical: the scan_mode port, held constant in each mode, drives the
  reset bypass muxes of every reset synchronizer across the die unbuffered,
  since the flow's repair leaves a net under case analysis alone. Ten scan
  ports meet a flop with no buffer between. The closing ECO
  (``flow/scripts/eco_hold.tcl``) buffers the ports and repairs slew with
  scan_mode free; its trial before routing added 13 port buffers and 8 slew
  buffers.
- slack: the 65 hold misses at FF, worst -10.1 ps, match the flow's final
  report (66 endpoints, -10.1 ps) exactly. The ECO's trial repaired them to
  +8.0 ps before routing with 547 buffers.
- ir: 165 mW over the 342 x 172 um die is 2.8 W/mm2. The average drop is 47
  mV (6.7%), so the grid is short everywhere, not only at the worst point (the
  receive staging slice ``u_rx_mover/u_stage/u_slice2``). The M1 and M2 rails
  reach the 0.12 um M5 straps only every 5.4 um. A denser grid changes the
  floorplan and needs a new run; it stands in ``signoff/pending``.
- clocks: the slow clock edges are on leaves with long wires from their
  level-7 buffer, the cause of the own skew check's miss too (70.9 ps on
  ``dma_clk`` at SS with the extracted parasitics, limit 55 ps). A new tree
  needs a new run; both stand in ``signoff/pending``.

4. Own checks
=============

``make checks`` beside the sign-off, on ``base``'s ``6_final`` with
``6_final.spef``: reset X-check 0 unknown control bits, lookup latency 4
cycles, sequence update 1 cycle, all 19 scan chains shift intact (29,027
flops, 779 s beside the sign-off), utilization 53.1%, SLVT 14.2%, insertion
333.4 ps (dma_clk), 276.6 ps (link_clk), 87.6 ps (apb_clk), skew 70.9 ps
(dma_clk, fails its 55 ps), 28.3 ps (link_clk) and 3.2 ps (apb_clk). The
summary step failed on its own output file (``cat`` read ``summary.txt``
into itself); it now leaves that file out.
