.. ---------------------------------------------------------------------------
.. eco_kit_skew7.rst  Kit-update ECO on the frozen block base_skew
.. ---------------------------------------------------------------------------

===============================================
Kit-update ECO on the frozen block base_skew
===============================================

1. What was run
===============

``make -f eco/eco.mk eco NUM_CORES=8`` at commit 79e614d read the frozen
routed block ``base_skew`` (runs/route_base7.rst, section 8, signed off in
section 9) and the kit files made by ``eco/kit_update.py`` in
``build/kit``, and wrote the variant ``eco``. Then ``make -f eco/eco.mk
eco-setup KIT_SETUP_MARGIN=3`` at commit 422f3b7 closed its last setup
misses in the variant ``eco_setup``, the ECO block that is judged and
handed off. The step times below are wall-clock on this machine.

.. table:: Steps

   ==========================  =======  =================================================
   Step                        Minutes  Log (variant eco unless named)
   ==========================  =======  =================================================
   Extraction, raised rules    6        5_5_kit_extract.log
   Swap, repairs, legalize     7        5_5_kit_eco.log
   Detailed route, fill        152      5_5_kit_route.log (141 in the router's passes)
   Final report, GDS, images   17       6_report.log, 6_1_merge.log, 6_kite_*.log
   Setup swaps                 4        eco_setup: 5_8_kit_setup.log
   Final report, GDS, images   15       eco_setup: 6_report.log, 6_kite_*.log
   ==========================  =======  =================================================

From the start of ``make -f eco/eco.mk eco`` at 15:04 to the last image of
``eco_setup`` at 18:27 took 3 h 23 min, with a few minutes between the two
commands.

2. Swap and repairs
===================

The lines of ``5_5_kit_eco.log``, with the frozen block's extracted
parasitics (raised rules) on unchanged nets and the raised layer RC on the
others::

   eco: start          slow setup WNS    -18.5 ps  TNS      -41.9 ps  hold WNS     30.3 ps
   eco: start          fast setup WNS    118.6 ps  TNS        0.0 ps  hold WNS      7.2 ps
   eco: swap INVx1_ASAP7_75t_R            -> INVx2_ASAP7_75t_R             14652
   eco: swap INVx1_ASAP7_75t_L            -> INVx2_ASAP7_75t_L                65
   eco: swap INVx1_ASAP7_75t_SL           -> INVx2_ASAP7_75t_SL              292
   eco: 15009 cells swapped
   eco: after the swap: 0 banned cells
   eco: swapped        slow setup WNS     -5.9 ps  TNS      -10.6 ps  hold WNS     29.5 ps
   eco: repaired       slow setup WNS      1.2 ps  TNS        0.0 ps  hold WNS     24.6 ps
   eco: repaired       fast setup WNS    118.6 ps  TNS        0.0 ps  hold WNS      8.0 ps
   eco: repaired       setup violators 0  hold violators 0  slew 0  capacitance 0
   eco: 70 cells added, 15011 frozen cells with another master, 5078 frozen cells moved
   eco: 15079 changed cells, 118742 nets to route (89470 beside them), 89496 wires destroyed

The raised M2 to M5 capacitance costs the frozen block 35.9 ps of setup at
SS (+17.4 ps in its own final report, -18.5 ps with the raised rules). The
frozen block holds no SLVT flop, latch or clock gate, so every banned cell
is an inverter below x2. The stronger INVx2 took back 12.6 ps of it, and
the repairs added 70 cells and resized two more.

3. Detailed route
=================

``eco_route.tcl`` destroyed the remaining wires of 54,840 signal nets,
so every signal net was routed from its global route (the rehearsal's
route that kept the other wires took 68 minutes for its first pass,
runs/eco_kit_base7.rst). The router on 8 threads:

.. table:: Detailed route passes

   ======  ===========  ==========
   Pass    Violations   Minutes
   ======  ===========  ==========
   0       58,073       44.5
   1       8,014        57.0
   2       5,689        27.0
   3       148          11.4
   4       4            0.7
   5       0            0.0
   ======  ===========  ==========

In all 2 h 21 min, peak 47.8 GB resident, 0 violations, no DRT-1231, 0
antenna violations (``check_antennas``). Each pass took about 1.3 times
as long as the full route of run place-base7 with the same violation
counts, with the machine's memory full and swap in use.

4. Setup after extraction and the setup swaps
=============================================

The project's final report of ``eco`` with the raised extraction rules
(``kite_final_timing.rpt``)::

   clock      check      wns_ps       tns_ps  endpoints
   dma_clk    setup       -14.6       -444.9      57526
   dma_clk    hold          7.2          0.0      57478
   link_clk   setup       159.3          0.0       2906
   link_clk   hold          9.4          0.0       2902

Routing every net again cost 15.8 ps against the repairs' +1.2 ps, which
had extracted parasitics only on unchanged nets and no margin. 56
endpoints missed. ``eco/eco_setup.tcl`` swapped cells on the worst SS path
to their next faster flavour (R to L, L to SL, never an SLVT flop and
never a clock-net driver), kept a swap only if the worst slack improved with
hold at 2 ps or more at both corners, and stopped at 3 ps::

   eco_setup: u_rx_mover/u_retire/_32224_ AO32x2_ASAP7_75t_R -> ..._L, worst setup -14.6 -> -13.0 ps
   eco_setup: u_ring_engine/u_record/_06183_ NAND2x1_ASAP7_75t_R -> ..._L, worst setup -12.6 -> -10.2 ps
   eco_setup: u_rx_mover/u_retire/_31672_ AND4x1_ASAP7_75t_L -> ..._SL, worst setup -5.5 -> -1.5 ps
   eco_setup: u_tx_path/u_tracker/place26862 BUFx2_ASAP7_75t_L -> ..._SL, worst setup -1.5 -> 0.5 ps
   eco_setup: u_rx_mover/u_retire/_34569_ OA21x2_ASAP7_75t_R -> ..._L, worst setup 2.7 -> 3.0 ps
   eco_setup: 173582 nets with wires before the swaps, 0 without after
   eco_setup: 16 cells swapped to a faster threshold voltage, no cell moved

(five of the 16 lines shown, library names shortened). The final report of
``eco_setup`` with the raised rules::

   clock      check      wns_ps       tns_ps  endpoints
   dma_clk    setup         3.0          0.0      57526
   dma_clk    hold          7.2          0.0      57478
   link_clk   setup       159.3          0.0       2906
   link_clk   hold          9.4          0.0       2902
   apb_clk    setup       925.5          0.0        239
   apb_clk    hold         16.1          0.0        202

5. Acceptance
=============

``eco/acceptance.py`` on ``eco_setup`` (the same figures on ``eco``, since
the setup swaps move no cell)::

   PASS (a) banned cells: 0 remain in the ECO layout (15009 in the frozen one)
   PASS (b) fixed cells: 13 macros and 1152 tunnel flops, 0 moved, turned or missing
   PASS (c) kept location without fill, decap and taps: 165463 of 170541 (97.022%, at least 95%)
          with fill, decap and taps, for information: 367121 of 395269 (92.879%)
   acceptance: PASS, 3 of 3 checks pass

6. Pictures
===========

.. image:: images/eco_layout.png

.. image:: images/eco_congestion.png

The routed layout and the congestion map of ``eco_setup`` from the
project's final images, reduced to 1,400 pixels wide with ImageMagick.

7. Sign-off runs
================

The sign-off of the ECO block is the first whole run below, which gave
SIGNOFF PASS; the two runs before it are kept for their record. A run with
the release bars at commit 39c365a (``--release --out
build/signoff/release_eco``) then gave SIGNOFF PASS with the same figures,
its record group finding all 20 items as recorded (runs/runs.rst).

Whole run with ``--record`` (SIGNOFF PASS)
------------------------------------------

``signoff run signoff/kite_dma_eco.toml -j 10 --record --out
build/signoff/kite_dma_eco`` at commit 21476d9 (2026-12-24, 6,252 s, with
19 GB free on the disk at its start) ended "SIGNOFF PASS kite_dma_eco: 29
passed; not applicable: antenna, rebuilt, levels, faults, record". It wrote
18 figures of ``kite_dma_eco`` to runs/signoff.csv beside those of
``kite_dma``. Figures from its report.json:

.. table:: ECO block, whole run kite_dma_eco at 21476d9

   ===============================  ===================================
   Figure                           Value
   ===============================  ===================================
   Setup, func, SS / TT / FF        +3.0 / +87.8 / +124.3 ps
   Hold, func, SS / TT / FF         +29.9 / +19.4 / +10.0 ps
   Setup, shift, SS                 +4,652.7 ps
   Static drop, worst rail          1.61% (11.3 mV, VSS); VDD 1.26% (8.84 mV)
   Power, workload run at TT        179.3 mW (macros 85.0 mW)
   Clock slew                       35.2 ps
   Clock skew                       53.7 ps
   Utilization                      54.2%
   Wire length                      1,419,722 um, 1,964,322 vias
   Router violations, DRC           0, 0
   Cells resized / added / moved    15,027 / 70 / 5,078
   Nets routed again                95,819
   ===============================  ===================================

``signoff``'s resized count (15,027) is its own comparison with the frozen
database; the ECO's logs give 15,009 kit swaps, 2 threshold-voltage
resizes by the repair step ("RSZ-0051 Resized 2 instances: ... 2 VT") and
16 setup swaps. Its count of nets routed again (95,819) is below the
144,336 nets whose wires were destroyed and routed again (89,496 by the
ECO step, its log line "eco: 15079 changed cells, 118742 nets to route
(89470 beside them), 89496 wires destroyed", and 54,840 by
``eco_route.tcl``, section 3); ``signoff``'s documentation does not define the count, and
which nets it leaves out (perhaps those whose new wires equal the old) was
not traced.

Against the frozen block's run skew7 (b57279d): setup 17.4 to 3.0 ps,
hold at FF 9.0 to 10.0 ps, worst drop 1.58% to 1.61%, power 177.7 to 179.3
mW, clock slew 33.0 to 35.2 ps, total wire capacitance at SS 255.4 to 277.8
pF (the raised M2 to M5 capacitance of the extraction rules and the new
route).

Earlier whole run, cut by a full disk
-------------------------------------


``signoff run signoff/kite_dma_eco.toml -j 10 --record --out
build/signoff/kite_dma_eco`` at commit f89591d passed 27 groups (lock,
design, bench, coverage, size, structure, placement, equiv, mutants,
frozen, gatesim, grid, power, drc, rtl, lvs, crossings, ir, macros,
parasitics, electrical, slack, corners, exceptions, constrained, clocks,
sdc; rebuilt and antenna had nothing to judge), then ended with
``OSError: [Errno 28] No space left on device`` during its routing check,
after 4,736 s, and wrote no report.json, so it gave no verdict and
recorded nothing. Figures read from its tool logs:

.. table:: ECO block, from the cut whole run's logs

   ===============================  =========================  ==============================
   Figure                           Value                      File in the run's folder
   ===============================  =========================  ==============================
   Setup, func, SS                  +3.0 ps                    timing/func/SS/sta.tsv
   Hold, func, FF                   +10.0 ps                   timing/func/FF/sta.tsv
   Static drop, VDD                 1.26% (8.84 mV)            ir/VDD.log
   Static drop, VSS                 1.61% (11.3 mV)            ir/VSS.log
   ===============================  =========================  ==============================

``signoff run signoff/kite_dma_eco.toml --only
routing,levels,goals,faults,record -j 8 --out build/signoff/eco_rest`` on
the same database then gave routing PASS (6 of 6, 1,514 s), levels and
faults N/A, goals ERROR ("this run measured no figure bench_tx_gbps", and
so for each of the six goals, whose figures come from other groups) and
record ERROR ("runs/signoff.csv has no row for kite_dma_eco"): SIGNOFF
FAIL for that partial run. The whole run above then judged every group at
once.
