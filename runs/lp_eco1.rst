.. ----------------------------------------------------------------------------
.. lp_eco1.rst  Closing ECO of the clock-gated block, variant lp_eco
.. ----------------------------------------------------------------------------

==============================================
Closing ECO of the clock-gated block (lp_eco)
==============================================

1. What the first whole run left
================================

The first whole ``signoff`` run of the routed block ``lp`` (run lp_build2,
``runs/lp_build2.rst``, section 8) failed three groups: slack (setup -6.5
ps at SS on one endpoint, ``u_axi_mgr/r_data[259]`` to
``u_xlate/u_walk/response_mapped_q``), electrical (12 SE pins of clock
gates in ``u_rx_mover/u_retire`` at up to 0.345 ns against 0.32 ns) and
goals (the setup goal of +10 ps). The project's final report of the same
database had read +22.9 ps of setup.

2. Cause: the final report's extraction rules
=============================================

``flow/probes/spef_compare.tcl`` timed the failing endpoint on
``lp/6_final.odb`` twice in one session, once with the flow's
``6_final.spef`` and once with sign-off's ``parasitics/SS.spef``: +22.9 ps
and -6.5 ps, the second equal to sign-off's figure. Over the 134,412 nets
of the two files, the total capacitance of sign-off's is 1.10 times the
flow's on 129,701 nets and between 1.00 and 1.22 times on the rest, the
ratio of the kit update's raised M2 to M5 capacitance. The log of ORFS's
final report (``6_report.log``) read
``/opt/orfs/flow/platforms/asap7/rcx_patterns.rules``: the platform's
configuration sets ``RCX_RULES`` after the design's configuration is read,
so the setting in ``flow/config_lp.mk`` had no effect, and the final report
and the SPEF of the views of run lp_build2 used the stock rules. Section 7
of ``runs/lp_build2.rst`` said otherwise, and its final report figures are
those of the stock rules.

``flow/config_lp.mk`` (section Final report and GDS) now sets
``override export RCX_RULES``; ``make -f flow/lp.mk finish-lp NUM_CORES=8``
at commit 5d4e557 reran the final stage only (13 min) and its log reads
``build/kit/rcx_patterns.rules``. The final report of ``lp`` then gave::

   clock      check      wns_ps       tns_ps  endpoints
   dma_clk    setup        -6.5         -6.5      60787
   dma_clk    hold          6.0          0.0      60739
   link_clk   setup       161.8          0.0       2906
   link_clk   hold         10.5          0.0       2902

The slew misses had a second cause. ``scan_en`` is not held in the flow
(``KITE_SCAN_FREE``; the functional constraints then make it a false path
only), so the repair after global routing did see its nets;
``runs/lp_build2.rst`` and the first ``tb/pending`` row blamed a held
``scan_en``, which was wrong. The worst pins hang on one net,
``net23433``, driven by ``load_slew23445`` (BUFx16f, RVT) at (265.5, 88.7)
um with 44 loads spread east to x = 319 um, 57.8 fF, of which 35.5 fF of
wire: the 12 SE pins at its far end read 327 to 345 ps at SS, extracted.
``repair_design`` at a 15% margin judges a routed net by its Steiner
estimate and inserted nothing on it in the first round of the ECO below.

3. The ECO round
================

``flow/scripts/eco_close.tcl`` (``make -f flow/lp.mk eco-lp``, variant
``lp_eco``, at commit 8254f25, 12 threads) read ``lp/6_1_fill.odb`` with the
new ``6_final.spef`` at both corners and, in one session:

- with ``scan_en`` and ``scan_mode`` free, ``repair_design`` at a 15%
  margin: 9 nets by its estimate, 6 buffers;
- ``flow/scripts/eco_split.tcl``: every load pin over 272 ps (320 ps less
  15%) by the extraction, grouped by net; the loads of each such net at
  least 0.6 times the nearest such load's distance from the driver moved
  to a new BUFx12f at their centroid. Three scan_en nets of
  ``u_rx_mover/u_retire`` were split (33 of 44 loads of ``net23433``, 48
  of 63 of ``net23437``, 27 of ``net23439``), after which no pin was
  over 320 ps (the new nets without wire until routed);
- ``repair_timing -setup`` at a 20 ps margin, threshold-voltage swaps only:
  7 endpoints, 6 cells swapped (four buffers L to SL, an AND5 and the
  NOR2 ``u_xlate/u_walk/_15439_`` R to SL); setup at SS -6.5 to +36.9 ps
  with the unchanged nets extracted; sizing was not needed;
- hold +15.3 ps at SS and +6.0 ps at FF: no hold repair (margin 2 ps);
- legalization of the 9 new cells with every other cell locked (no
  existing cell moved), and the tunnel columns clear.

::

   eco: before, held   slow setup WNS     -6.5 ps  TNS       -6.5 ps  hold WNS     15.3 ps
   eco: before, held   setup violators 1  hold violators 0  slew 12  capacitance 0
   eco: far loads split setup violators 979  hold violators 0  slew 0  capacitance 0
   eco: vt swaps       slow setup WNS     36.9 ps  TNS        0.0 ps  hold WNS     15.3 ps
   eco: vt swaps       fast setup WNS    270.9 ps  TNS        0.0 ps  hold WNS      6.0 ps
   eco_close: 9 cells added, 0 resized, 6 swapped to another threshold voltage, 0 moved
   eco_close: 9 changed cells, 261 nets to route (243 beside them), 252 wires destroyed

(The 979 setup violators of the third line are paths through
``scan_mode`` while it is free; with it held again, as the functional
constraints hold it, there are none.)

4. Routing
==========

The first route kept the wires of every untouched net
(``KITE_ROUTE_KEEP_WIRES``, as the slew ECO of release 1.0 did). The
router stopped with DRT-1231 (a pin without access point) on nets that had
kept their wires, in each of three rounds of ``drt_retry.tcl``, which
takes the named nets' wires and routes again:

.. table:: ECO route with the other wires kept (``5_8_close_route.log``)

   =====  ==========================================  ============================
   Round  Stopped at                                  When
   =====  ==========================================  ============================
   1      ``u_rx_mover/u_sequence/expected_q[602]``   first pass, 12 min in
          SE, ``u_rx_mover/u_retire/message_bytes_q``
          ``[411]`` D
   2      ``u_tx_path/u_tx_mover/u_stage/u_slice3``   first optimization pass,
          ``rdata_out[42]`` (an SRAM output)          after a first pass of 3,593
   3      the same SRAM's ``rdata_out[57]``           first optimization pass,
                                                      after a first pass of 5,993
   =====  ==========================================  ============================

The three rounds took 80 minutes at a peak of 47.7 GB with up to 21 GB in
swap. The route was then run again on the same ``5_4_eco_grt.odb`` with
every signal wire taken (134,143 nets) and the global routes kept
(``eco_route.tcl`` without ``KITE_ROUTE_KEEP_WIRES``, 12 threads,
``5_8_close_route_all.log``), and ``eco-close`` now routes so (commit
e0ad471). Violations by pass: 48,942, 6,479, 4,473, 119, 8, 2, 2 and 0,
in 65.2 minutes at a peak of 47.8 GB; no antenna violation. The whole
route of run lp_build2 found 32,322 in its first pass and took 95.5
minutes; this one started from the same guides with 9 more cells.

5. Final report
===============

ORFS's final stage (``do-6_final.sdc do-6_report do-gds``) and the
project's final report of ``lp_eco``, extracted with the generated rules
(``6_kite_final_report.log``)::

   clock      check      wns_ps       tns_ps  endpoints
   dma_clk    setup        33.5          0.0      60787
   dma_clk    hold          5.4          0.0      60739
   link_clk   setup       159.0          0.0       2906
   link_clk   hold         10.9          0.0       2902
   apb_clk    setup       942.5          0.0        239
   apb_clk    hold         17.1          0.0        202

Design area 28,209 um2 (49%), 2 um2 more than ``lp``. The report's slew,
capacitance and fanout check (``report_check_types -violators``, with
``scan_mode`` held and ``scan_en`` free as in the flow) lists no pin. The
route, final report and GDS took 84 minutes.

.. figure:: images/lp_eco_layout.png

   Routed layout of ``lp_eco`` (``kite_6_final_layout.png``).

.. figure:: images/lp_eco_congestion.png

   Routing congestion of ``lp_eco`` after detailed routing.

.. figure:: images/lp_eco_ir_drop.png

   Static IR drop of ``lp_eco``, ORFS's final image with ORFS's own
   sources; ``signoff``'s drop with the bump plan is in section 6.

.. figure:: images/lp_eco_worst_path.png

   Worst setup path of ``lp_eco``.

6. Whole sign-off run
=====================

A whole run started on ``lp_eco`` with the three rows of ``tb/pending``
still in place was stopped after 26 groups, when its slack and electrical
groups reported that nothing failed under their rows (setup +33.5 ps at
SS, hold +3.3 ps at FF, no data slew over the limit). With the rows taken
out, ``signoff run signoff/kite_dma_lp.toml -j 12 --record --out
build/signoff/kite_dma_lp`` at commit 5f9215d (74.7 minutes, beside ``make
views-lp``, ``make checks-lp`` and a CI run in a clean clone) gave SIGNOFF
FAIL for ``kite_dma_lp``: 27 groups passed, clocks failed, and frozen,
antenna, rebuilt, levels, faults and record had nothing to judge; its 18
figures replaced those of the first run in ``runs/signoff.csv``.

- clocks (20 of 22 items): clock slew at TT 60.017 ps against at most 60
  ps on one of 29,063 register clock pins,
  ``u_tx_path/u_tracker/entry_request[14]$_DFFE_PP_/CLK``, in func and in
  shift. The first run, on ``lp``, passed this check; the ECO's route
  routed the clock nets again with the rest. This is the row of
  ``tb/pending`` now.
- slack 45 of 45: setup +33.5 ps at SS (``setup_slack_ns`` 0.033475), hold
  +3.3 ps at FF (0.003295).
- electrical 13 of 13, goals 8 of 8 (power 144.3 mW against at most 150,
  setup +33.5 ps against at least +10), ir (1.59% on VSS, 11.2 mV; 1.30%
  on VDD), routing 6 of 6, drc, lvs, gatesim 22 of 22, bench (230.0 and
  230.4 Gb/s, one lookup a cycle, a pass-through latency of 2 cycles),
  power (112.3 mW of instance power at TT, summed from its instance
  table), and the rest passed; clock skew 49.5 ps and port skew 22.4 ps by
  its figures.

The own checks on ``lp_eco`` (``make -f flow/lp.mk checks-lp`` at commit
5f9215d) passed: 19 chains shift intact with their order and length,
utilization 48.8%, SLVT 13.0% (17,229 of 132,515), skew 49.5 ps
(``dma_clk``), 41.5 ps (``link_clk``) and 3.7 ps (``apb_clk``) at SS,
insertion 423.7, 389.4 and 88.2 ps, the floorplan check, no banned cell in
any of the six stages of ``lp`` nor in ``lp_eco``, and 3,328 gates with
their test enable on ``scan_en``. ``make views-lp`` wrote the views of
``lp_eco`` to ``build/views/lp_eco``. CI (``.ci/run`` in a clean clone
with an empty HOME) passed 8 of 8 steps in 14.4 minutes beside the
sign-off run.

7. Clock pin slew
=================

``flow/scripts/eco_clkslew.tcl`` (``make -f flow/lp.mk eco-clk-lp``,
variant ``lp_eco_clk``, 12 threads) swaps the leaf buffers of the clock
pins with the slowest slew at SS, and of the pin that sign-off named, to a
faster flavour of the same footprint, keeping a swap only if it lowers its
leaf's slew and keeps setup, hold and the skew spreads; it changes no
placement and no wire, and stops when it keeps no swap. On ``lp_eco`` the
slowest clock pins at SS (82.0 to 79.6 ps, the first of them the pin of
section 6) all hang on one leaf, ``u_tx_path/u_tracker/_06597_``, driven by
the clock gate ``u_tx_path/u_tracker/_12047_`` (ICGx3_ASAP7_75t_L). The
kit update bans SLVT clock gates, so the stage tried the buffer at the
gate's clock input, ``clkbuf_leaf_49_dma_clk``, in SLVT: the leaf's worst
slew stayed at 82.0 ps, the swap was undone, and the stage stopped with
"no swap was kept". Its first run had stopped on a name lookup of its
own (the database escapes the brackets of a name), and its second kept no
swap, since it did not yet try the gate's input; both were mended in the
script before this third run. Setup, hold and the spreads were unchanged (+33.5 and +5.4 ps in
the flow's report; 55.2 and 45.9 ps late spreads at SS).

The slew of that leaf is set by the gate's output net, its wire and its
loads (at most 12 flops a gate), not by the edge at its input. What remains: keep the clock nets'
wires of ``lp`` in the ECO's route (the clocks check passed on ``lp``), or
a larger gate (ICGx4 or ICGx5, another footprint) legalized and routed by
ECO; neither fits in the session that found the miss, and the row of
``tb/pending`` stays with its second attempt. Section 8 has the third attempt.

8. Clock gate ECO (lp_eco_gate)
===============================

Third attempt at the clock slew row. The probe
``flow/probes/clock_gate_size.tcl`` (read only; ORFS ``run`` on copies of
``lp_eco`` and of ``lp`` with their ``6_final.spef``, slow and fast corners)
ranked the register clock pins by their slew at SS and tried larger sizes
of each clock gate that drives the slowest of them, in the same wires:

.. table:: Slowest leaves at SS, and the gate sizes tried (``probe_gate.log``)

   ================================  =========  ========  ==========  ========  ========
   Gate (ICGx3_ASAP7_75t_L)          Loads      ``lp``    ``lp_eco``  ICGx4     ICGx5
   ================================  =========  ========  ==========  ========  ========
   ``u_tx_path/u_tracker/_12047_``   12         80.9 ps   82.0 ps     67.3 ps   59.7 ps
   ``u_rx_mover/u_retire/_22352__5`` 8          78.4 ps   78.3 ps     61.2 ps   52.2 ps
   ``u_rx_mover/u_retire/_22356__9`` 8          77.1 ps   77.8 ps     62.5 ps   54.5 ps
   ================================  =========  ========  ==========  ========  ========

(the ``lp`` column is the gate's leaf in ``lp``'s wires; the size columns are
on ``lp_eco``). The 60.017 ps that sign-off read at TT is 82.0 ps here at SS,
a ratio of 0.73. Before the closing ECO the same leaf lay at 80.9 ps, so
keeping ``lp``'s clock wires would have left about 59.2 ps at TT, under a
picosecond from the limit; a larger gate takes the leaf's slew down by a
fifth. Setup (+33.5 ps), hold (+5.4 ps) and the late spreads (55.2 and 45.9
ps) did not move with any size.

``flow/scripts/eco_clkgate.tcl`` (``make -f flow/lp.mk eco-gate-lp``,
variant ``lp_eco_gate``, 12 threads) takes every clock gate that drives a
register clock pin of 75 ps or more at SS (28 pins, these three gates) to
the next size whose leaf lies at 70 ps or less, keeping setup at least +20
ps, hold met and both spreads inside their limits: all three became
ICGx4_ASAP7_75t_L. With every other cell locked, legalization moved two of
them (0.054 and 4.266 um); no other cell was added, resized or moved, which
the stage checks. Its check was seen to fail: ``make -f flow/flow.mk
probe-clkgate-moved`` (``flow/probes/eco_clkgate_moved.tcl``) moves one
other cell a row up after legalization, and the stage stopped with "cells
other than the resized gates changed" and wrote no database.

The stage's first run kept every other wire, the clock nets' too, and took
only the gates' nets and the 112 signal nets beside them (124 wires). Six
minutes into the router's first pass, at 47 GB with 15 GB in swap, it
logged DRT-1231 on ``u_xlate/u_walk/waiter_page_q[641]``'s SE pin, a net
that had kept its wires, as the three rounds of section 4 had; the run was
stopped there. The stage now routes every signal net again from its
global route (134,297 nets), as ``eco-close`` does: 48,883, 6,808, 4,718,
103, 1, 1 and 0 violations, in 81.2 minutes at a peak of 47.8 GB with up to 24
GB in swap (16 minutes longer than section 4's route), no antenna
violation. The stage, with ORFS's final report and GDS and the
project's final report and images, took 1 h 49 min.

Final report of ``lp_eco_gate`` (``6_kite_final_report.log``)::

   clock      check      wns_ps       tns_ps  endpoints
   dma_clk    setup        29.2          0.0      60787
   dma_clk    hold          5.3          0.0      60739
   link_clk   setup       159.6          0.0       2906
   link_clk   hold          9.3          0.0       2902
   apb_clk    setup       942.6          0.0        239
   apb_clk    hold         17.2          0.0        202

Design area 28,209 um2 (49%).

.. figure:: images/lp_eco_gate_layout.png

   Routed layout of ``lp_eco_gate``.

.. figure:: images/lp_eco_gate_congestion.png

   Routing congestion of ``lp_eco_gate``.

.. figure:: images/lp_eco_gate_ir_drop.png

   Static IR drop of ``lp_eco_gate``, ORFS's final image with ORFS's own
   sources.

.. figure:: images/lp_eco_gate_worst_path.png

   Worst setup path of ``lp_eco_gate``.

9. Whole sign-off run of lp_eco_gate
====================================

``signoff run signoff/kite_dma_lp.toml -j 12 --record --out
build/signoff/kite_dma_lp`` at commit 1ecbc5c, with ``tb/pending`` empty
(96 minutes, beside ``make views-lp``, ``make -f flow/lp.mk checks-lp``,
the probe of section 8 and a CI run in a clean clone), gave SIGNOFF PASS
for ``kite_dma_lp``: 28 groups passed; frozen, antenna, rebuilt, levels,
faults and record had nothing to judge. Its 18 figures replaced those of
the run of section 6 in ``runs/signoff.csv``.

- clocks 22 of 22: clock slew at TT 51.28 ps (at most 60) on the same pin
  as in section 6, ``u_tx_path/u_tracker/entry_request[14]$_DFFE_PP_/CLK``,
  now behind an ICGx4; 0 of 29,063 pins over. Clock skew 49.6 ps and port
  skew 21.7 ps by its figures.
- slack 45 of 45: setup +29.2 ps at SS (``setup_slack_ns`` 0.02924), hold
  +4.7 ps at FF (0.004665), +11.5 ps at TT and +17.6 ps at SS.
- goals 8 of 8: power 144.3 mW (at most 150), setup +29.2 ps (at least
  +10), 230.0 and 230.4 Gb/s, one lookup a cycle, a pass-through latency
  of 2 cycles, die area 58,944 um2.
- power 5 of 5 (annotated 100% of 479,157 pins; clock 20.3 mW, sequential
  18.4, combinational 20.7, macros 84.9, leakage 2.0 within them), ir
  (1.59%, 11.1 mV on VSS; 1.30%, 9.09 mV on VDD), electrical 13 of 13,
  routing 6 of 6, drc, lvs, gatesim 22 of 22, bench, equiv, crossings and
  the rest passed.

The own checks on ``lp_eco_gate`` (``make -f flow/lp.mk checks-lp`` at
commit 1ecbc5c) passed: 19 chains shift intact with their order and
length, utilization 48.8%, SLVT 13.0% (17,229 of 132,515), skew 49.6 ps
(``dma_clk``), 40.6 ps (``link_clk``) and 3.6 ps (``apb_clk``) at SS,
insertion 424.2, 388.6 and 88.4 ps, the floorplan check, no banned cell in
the six stages of ``lp``, in ``lp_eco`` or in ``lp_eco_gate``, and 3,328
gates with their test enable on ``scan_en``. ``make views-lp`` wrote the
views of ``lp_eco_gate`` to ``build/views/lp_eco_gate``. CI (``.ci/run``
in a clean clone of commit 1ecbc5c with an empty HOME) passed 8 of 8
steps in 19.8 minutes beside the sign-off run.

Against ``lp_eco``, the full route moved setup at SS from +33.5 to +29.2
ps and hold at FF from +3.3 to +4.7 ps; the three larger gates add 0.04
um2 of cell area (one 0.054 um site each), within the rounding of the
reported 28,209 um2.

10. Release run
===============

``signoff run signoff/kite_dma_lp.toml -j 12 --release --out
build/signoff/release_lp`` at commit 5100f5d (95 minutes, beside a
``make signoff-lp`` started in a clean clone) gave SIGNOFF PASS for
``kite_dma_lp`` with the release bars: 29 groups passed, nothing open;
its record group found every main figure as recorded in section 9 (20 of
20 items), with the same setup (+29.2 ps), hold (+4.7 ps), power (144.3
mW) and figures line as the recorded run.

The ``make signoff-lp`` in a clean clone of commit 5100f5d, with the
Makefile's 8 threads, reached global route before the session ended and
was stopped there. Its stage times (``python3 scripts/flow/stage_times.py
lp`` in the clone, beside the release run): synthesis 237 s, floorplan
155 s, placement 1,119 s, clock tree 1,179 s. Its synthesized netlist
equals that of ``lp`` but for the file paths in its attributes. Its saved
stages stay in the clone's build folder, from which ``make`` resumes.

