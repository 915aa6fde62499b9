.. ---------------------------------------------------------------------------
.. eco_kit_base7.rst  Kit-update ECO rehearsal on the routed place-base7
.. ---------------------------------------------------------------------------

=====================================================
Kit-update ECO rehearsal on the routed place-base7
=====================================================

What was run
============

``make -f eco/eco.mk eco eco-acceptance NUM_CORES=8`` at commit a746bc3,
with ``FROZEN_VARIANT = base_skew``, read the first database of
``base_skew`` (runs/route_base7.rst, section 8), whose six swapped clock
buffers had lost the wires of 11 nets. That database was replaced by the
second run of the skew ECO while the ECO's detailed route ran, so this run
is a rehearsal, not the kit-update ECO of the frozen block. Its detailed
route was stopped in its second pass after 110 minutes; no routed ECO
database, acceptance report or ``signoff`` run exists.

Extraction and repairs
======================

The frozen block extracted with the raised M2 to M5 capacitance
(``5_5_kit_extract.log``), then the swap and the repairs at SS and FF with
the raised layer RC (``5_5_kit_eco.log``)::

   eco: frozen block: 15009 banned cells
   eco: start          slow setup WNS    -18.4 ps  TNS      -56.2 ps  hold WNS     30.3 ps
   eco: start          fast setup WNS    118.6 ps  TNS        0.0 ps  hold WNS      7.2 ps
   eco: swap INVx1_ASAP7_75t_R            -> INVx2_ASAP7_75t_R             14652
   eco: swap INVx1_ASAP7_75t_L            -> INVx2_ASAP7_75t_L                65
   eco: swap INVx1_ASAP7_75t_SL           -> INVx2_ASAP7_75t_SL              292
   eco: after the swap: 0 banned cells
   eco: swapped        slow setup WNS     -7.0 ps  TNS      -35.4 ps  hold WNS     29.5 ps
   eco: repaired       slow setup WNS      0.7 ps  TNS        0.0 ps  hold WNS     24.6 ps
   eco: repaired       fast setup WNS    118.6 ps  TNS        0.0 ps  hold WNS      8.0 ps
   eco: repaired       setup violators 0  hold violators 0  slew 0  capacitance 0
   eco: 70 cells added, 15013 frozen cells with another master, 5078 frozen cells moved
   eco: 15080 changed cells, 118762 nets to route (89485 beside them), 89516 wires destroyed

The raised capacitance cost the frozen block 35.8 ps of setup at SS (+17.4
to -18.4 ps). No SLVT flop, latch or clock gate was in the frozen block,
so every banned cell was an inverter below x2. 5,078 frozen cells moved in
legalization, which the acceptance script would count against the 95%
(about 3% of the counted instances); it was not run.

Detailed route
==============

Keeping the wires of untouched nets did not keep the route small: the
banned inverters lie all over the block, and the release of the nets of
every changed cell and its neighbours took the wires of 89,516 nets, about
half of them. The router's first pass visited the whole block in 68
minutes and left 64,482 violations, more than the first pass of the full
route of the block (58,864), at a peak of 44.7 GB resident. A detailed
route of the whole block from its global routes, as in run place-base6,
is the better plan for this ECO; at the router's pace here it needs about
two hours of its own, and the ``signoff`` run of the ECO another hour and a
half.
