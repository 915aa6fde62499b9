.. ----------------------------------------------------------------------------
.. eco_trials.rst  ECO trials on the routed place-base5
.. ----------------------------------------------------------------------------

=====================================
ECO trials on the routed place-base5
=====================================

1. Runs
=======

Each trial read the routed, filled ``6_final.odb`` of run place-base5 and its
extracted ``6_final.spef``, kept outside the repository, in a scratch flow
variant. Neither trial routed: the first stops after timing, the second at
``KITE_ECO_TRIAL`` before the incremental global route ends. Their figures
are the scripts' own log lines (OpenROAD, SS and FF loaded in one session).

2. Raised capacitance of the kit update
=======================================

``eco/eco_extract.tcl`` (the first step of ``make -f eco/eco.mk eco``, on 2
threads, 5 minutes) extracted the frozen block with the generated rules, in
which the capacitance of M2 to M5 is raised by 10% (plan section 11.1), and
timed it::

   eco: frozen block: 15035 banned cells
   eco: frozen         slow setup WNS    -57.3 ps  TNS    -9103.5 ps  hold WNS     16.4 ps
   eco: frozen         fast setup WNS    114.4 ps  TNS        0.0 ps  hold WNS     -5.6 ps
   eco: frozen         setup violators 617  hold violators 2  slew 765  capacitance 0

With the kit's own rules the final report of the same database read -38.9 ps
and -738 ps TNS at SS and -7.4 ps hold at FF (runs/route_base5.rst). The
raise costs 18.4 ps of setup slack at the worst endpoint and turns 617
endpoints negative. The closing ECO of the frozen block therefore repairs
setup with a margin of 20 ps (``KITE_SETUP_MARGIN`` in ``flow/flow.mk``), so
the frozen block keeps at least what the raise costs.

3. Closing ECO with skew balance
================================

``flow/scripts/eco_hold.tcl`` at commit 4677222, 4 threads, 8 minutes, with
``KITE_SETUP_MARGIN`` 20 and the hold margin 8. Before any repair it read
-38.9 ps setup and -7.4 ps hold on 3 endpoints, as the final report did.

The skew balance (``flow/scripts/skew_balance.tcl``) delayed early leaf
buffers in six rounds. With both corners loaded the early arrival of a pin
is FF's, so it ranks leaves by their late SS arrivals, with the limit scaled
by the 1.05 late derate::

   [INFO FLW-0974] dma_clk round 1: registers from 363.0 to 432.6 ps late at SS (69.5 ps) on 2322 leaves; 761 leaves starting before 383.2 ps delayed by a BUFx2_ASAP7_75t_L
   [INFO FLW-0976] dma_clk after 1315 delay buffers: registers from 383.3 to 432.6 ps late at SS (49.3 ps)
   [INFO FLW-0974] link_clk round 1: registers from 359.7 to 423.4 ps late at SS (63.7 ps) on 100 leaves; 27 leaves starting before 379.3 ps delayed by a BUFx2_ASAP7_75t_L
   [INFO FLW-0976] link_clk after 38 delay buffers: registers from 377.5 to 420.3 ps late at SS (42.8 ps)

An earlier form of the script took the midway of the early and late
arrivals in that session, which mixed FF and SS, and stopped at 47.0 ps on
that mixed measure with 523 buffers. A separate session with SS alone, as
the own layout check reads the block, gave these figures on the extracted
block before any buffer: dma_clk 337.7 to 402.3 ps (64.6 ps) over 2,322
leaves and 27,815 registers, link_clk 58.6 ps; there the first form of the
script reached 52.4 ps with 1,024 buffers. The late arrival is not exactly
1.05 times the midway one (up to 10.6 ps apart on one pin), so the trial's
49.3 ps is not the check's figure; the own check on the routed ECO database
decides.

The repairs then ran::

   [INFO RSZ-0034] Found 97 slew violations.
   [INFO RSZ-0038] Inserted 110 buffers in 97 nets.
   [INFO RSZ-0094] Found 224 endpoints with setup violations.
   [INFO RSZ-0051] Resized 82 instances: 19 up, 0 up match, 0 down, 63 VT
   [INFO RSZ-0046] Found 87 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 82 hold buffers.
   worst slack min 8.0
   worst slack max 20.5
   eco_hold: 1546 new cells, 375 resized or moved, 29038 nets touched, 27492 wires destroyed

The slacks after repair use the extracted parasitics for unchanged nets and
placement estimates for the changed ones; they are not routed figures. The
delay buffers make the ECO larger: 29,038 nets lose their wires (26,448 of
them as neighbours of changed cells), against 4,487 in the closing ECO of
run place-base5 without them.
