.. ----------------------------------------------------------------------------
.. rtl_repairs1.rst  Four RTL repairs, placement RC and shift SDC
.. ----------------------------------------------------------------------------

==========================================================
Four RTL repairs, the placement RC and the shift SDC
==========================================================

1. Faults and repairs
=====================

Four faults of the RTL were repaired at commit 698d8ae. Each broke a rule of
the interface specification, and each is now caught by the project's own
testbench. The repairs are listed below.

.. table:: RTL repairs

   ======================  ==========================================  ==========================================
   Unit                    Fault                                       Repair
   ======================  ==========================================  ==========================================
   ``kite_ring_record``    after RING_SIZE was made smaller, a         the record's slot index is masked with
                           record was written at the slot index        the ring's current size
                           left from the larger size (ring base +
                           960 on a 256-byte ring)
   ``kite_tx_planner``     a message's only packet could cover nine    the rest of a message goes in one packet
                           destination rows (LENGTH 226 to 240 at a    only when row offset plus rest is at
                           late row offset), which a receiver drops    most 256 (section 4.2)
                           as MALFORMED
   ``kite_rx_sequence``    a RESTART packet joined the open message,   an accepted RESTART, or a malformed
                           and a malformed FIRST left it open          FIRST, ends the open message without a
                                                                       record; a RESTART with FIRST = 0 joins
                                                                       none
   ``kite_rx_mover``       a DATA packet of LENGTH 0 was not           every DATA packet is translated with
                           translated, so it made an OK record         write permission; one of LENGTH 0
                           without write permission                    writes nothing
   ======================  ==========================================  ==========================================

The masks of the other ring indices were read: the fetch index and the
receive descriptor check are masked where they are used, the descriptor
store rows take the read index's low bits on both sides, and RING_CONSUMER
and RING_PRODUCER are masked at the register. The transmit record
assertion of ``kite_ring_record`` compares masked indices.

2. Tests before and after
=========================

The reference model (``model/kite_dma_ref.py``) and the case generator
(``model/kite_dma_cases.py``) carry the repaired rules, and ``make cases``
wrote the five case files that changed. The unit benches of the transmit
path and the receive mover carry the same rules with directed tests of
their own. Each new test was run on the RTL of commit 75cd6ec, before the
repairs, in a worktree of that commit with the new case files and benches.
The results are listed below.

.. table:: New tests on the RTL before and after the repairs

   ==========================  ==========================================  ================  ==========
   Test                        Failure before the repairs                  Before            After
   ==========================  ==========================================  ================  ==========
   bench rings                 record written to 00400c03c0, in no ring    fail              pass
   bench errors                227-byte packet at offset 31, 225 + 2       fail              pass
                               expected
   bench backpressure          240-byte message at row offset 21 sent      fail              pass
                               whole, 235 + 5 expected
   bench sequence              writes and records of packets outside an    fail              pass
                               open message (80 and 96 bytes)
   bench translation           OK record for LENGTH 0 to an invalid page   fail              pass
   unit tx_path (row limit)    121 packets over eight rows                 fail, 316 errors  pass
   unit rx_mover (3 tests)     extra records, OK records without           fail, 116 errors  pass
                               permission, missing lookups
   ==========================  ==========================================  ================  ==========

On the repaired RTL the bench passed 11 of 11 runs, the transmit unit bench
passed at TRACKER_ENTRIES 32 and 16, and the receive unit bench passed its
14 tests. The function groups of ``signoff`` (``signoff run
signoff/kite_dma.toml --only lock,design,bench,coverage,mutants -j 4``, at
commit 4cbb645) passed lock, design, bench (16 of 16), coverage and mutants
(2 of 2 in 394 s) with the one survivor recorded before, mutant 98, which
changes only an order of records that the specification leaves free. The
reference model's self-test checks every row offset with lengths 1 to 300
against the cut rule and fails with each repaired rule put back.

The reference model still accepts, as an option, a record for a message
that a SEQUENCE drop ends, where the specification gives none. The bench
therefore passes either result in that case.

3. Placement RC of the updated kit
==================================

``eco/kit_update.py`` raised only the M2 to M5 ``set_layer_rc``
capacitances, so placement, the tree stage's repairs and hold buffering of
the clock-gated block estimated every unrouted net with the kit's signal
wire fit. It now raises both ``set_wire_rc`` fits of the kit (signal
0.173323 to 0.1906553 fF/um, clock 0.144549 to 0.1590039) and writes the
tree stage's own clock wire fit raised (``flow/scripts/clock_wire_rc.tcl``,
0.173 to 0.1903 fF/um), which ``cts_pre.tcl`` sources on the updated kit.
A fit is one figure over all layers and most routed wire lies on M2 to M5,
so the whole fit takes the factor. ``eco/test_kit_update.py`` checks the six
raised numbers of ``setRC.tcl`` and the raised clock fit, and fails with an
unraised signal fit (``--corrupt wire_rc``) and an unraised clock fit
(``--corrupt clock_fit``).

4. Shift constraints
====================

The shift SDC held ``scan_en`` at 1, and OpenSTA passes no clock edge
through a clock gate whose test enable is held at 1, so the 20,479 gated
flops of the clock-gated block had no clock in shift mode. The SDC now
holds the SE pin of each of the 29,027 scan flops at 1 and leaves
``scan_en`` as an input with the 4 ns budget of the other shift-mode
inputs, which times the 530 clock gates' test enables. Two other forms
were tried first. A false path from ``scan_en`` left the 29,557 SE pins
unconstrained. An input delay on ``scan_en`` with a minimum of 1 ns broke
the specification's port budget (minimum at most 0, in ``signoff
--early``), and with a minimum of 0 the flops' SE pins missed hold by up to
7.6 ps (``lp``) and 74.7 ps (``base``) at FF on the tree stage's databases
with placement parasitics, since ``scan_en`` is not timed in the flow. With
the SE pins held, the worst hold on a gate's test enable was +89.0 ps at
FF on ``lp/4_cts.odb``, and ``signoff run --early`` on the placed CI block
passed sdc, constrained and exceptions.

The new own check ``check-endpoints`` reads both SDC files on a database
and counts unconstrained endpoints and unclocked register clock pins. The
results on the placed CI block (``lp_ci``, ``3_3_place_gp.odb``) are
listed below.

.. table:: Endpoint check on the placed clock-gated block

   ===================================  ==============  ================  ======
   Constraints                          Unconstrained   Unclocked pins    Result
   ===================================  ==============  ================  ======
   func, as delivered                   0               0 of 29,076       pass
   shift, as delivered                  0               0 of 29,076       pass
   shift, ``scan_en`` held at 1         23,648          20,479 of 29,076  fail
   shift, false path from ``scan_en``   29,557          0 of 29,076       fail
   ===================================  ==============  ================  ======

The check has not yet been run on a routed database.

5. New layouts of the repaired RTL
==================================

Both chains were built from synthesis on this machine (15 cores, 47 GB
with a 48 GB swap file) from an empty build folder, from commit 698d8ae
with 8 threads, side by side up to the tree stage and then with one
detailed route at a time. Two inputs changed on the way. The stage stamps
now hash only the SDC files that the flow reads (commit 3eaf8b1), and the
stamps of the running build were rewritten by that rule after each was
checked against the old one, since no stage reads the shift SDC. The
frozen block's global route was stopped after its leaf-by-leaf balancing
left dma_clk at 77.1 ps of spread with 8,777 delay buffers, and ran again
with the balancing by branch (commit 2ef6124). The clock-gated block
already balanced by branch, so its route stage ran once. The stage times
(``python3 scripts/flow/stage_times.py lp`` and ``base``) are listed below.

.. table:: Stage times of the new layouts, 8 threads

   ==============  ====================  ================================
   Stage           Clock-gated (``lp``)  Frozen block (``base``)
   ==============  ====================  ================================
   Synthesis       228 s                 305 s
   Floorplan       162 s                 175 s
   Placement       669 s                 969 s
   Tree            1,066 s               873 s
   Global route    3,360 s               3,189 s (second run)
   Detailed route  8,206 s, 48.7 GB      started 19:08, not finished here
   Final report    763 s                 not reached
   ==============  ====================  ================================

The clock-gated block routed with 0 violations (47,109, 6,961, 4,733,
141, 3, 0 by pass). Its figures at each step are listed below with those
of run lp_build2, the same flow on the RTL before the repairs with 12
threads in the route (``runs/lp_build2.rst``).

.. table:: Clock-gated block, repaired RTL against lp_build2

   ====================================  ====================  ====================
   Figure                                ``lp``, repaired RTL  lp_build2
   ====================================  ====================  ====================
   Hold buffers, tree stage              13,331                14,244
   dma_clk spread after balancing, SS    51.9 ps, 257 buffers  52.0 ps, 385 buffers
   link_clk spread after balancing, SS   44.0 ps, 22 buffers   39.6 ps, 51 buffers
   Hold buffers, global route            1,631                 1,749
   Setup, hold after global route        +35.4, +15.0 ps       +30.1, +7.4 ps
   Detailed route, first pass            47,109                32,322
   Detailed route time                   137 min (8 threads)   95.5 min (12 threads)
   Setup at SS, generated rules          -0.6 ps (report)      -6.5 ps (signoff)
   Hold at FF, generated rules           -2.8 ps (report)      +3.8 ps (signoff)
   Static drop                           1.51% (report)        passed (signoff)
   Cell area, utilization                28,140 um2, 49%       not recorded
   ====================================  ====================  ====================

The final report now extracts with the generated rules of the updated
kit, as ``signoff`` does; lp_build2's own final report used the stock
rules, so its ``signoff`` figures stand in the table.
Its worst setup path runs from ``u_rx_mover/u_retire/update_select_q[42]``
to ``message_address_q[554]`` (-0.6 ps, one endpoint), and its worst hold
path from ``u_xlate/tag_q[151]`` to ``u_rx_mover/slot_page_q[296]`` (-2.8
ps, two endpoints, -5.2 ps in all). A partial ``signoff`` run on the same database (``signoff run
signoff/kite_dma_lp.toml -D final=lp --only
corners,parasitics,slack,clocks,electrical -j 2 --out
build/signoff/lp3_timing``, commit bcb1daf, beside the frozen block's
detailed route) read the same figures and passed corners, parasitics and
electrical (13 of 13). Its clocks group had not ended after 68 minutes,
when this record was written. Its slack group failed 3 of 45 items, as
listed below.

.. code-block:: text

   fail setup/func/SS: -0.000648 ns, u_rx_mover/u_retire/update_select_q[42]$_SDFF_PN0_/QN
        to u_rx_mover/u_retire/message_address_q[554]$_DFFE_PP_/D; 1 of 62411 endpoints miss
   fail hold/func/FF: -0.002795 ns, u_xlate/tag_q[151]$_DFF_P_/QN
        to u_rx_mover/slot_page_q[296]$_DFFE_PP_/SI; 2 of 62364 endpoints miss
   fail hold/shift/FF: -0.002795 ns, the same path; 2 of 65514 endpoints miss

The block therefore needs a closing round on the routed database before
its whole ``signoff`` run, as lp_build2 did; ``eco_close.tcl`` repairs
setup by threshold-voltage swaps and hold where an endpoint misses. The endpoint check passed both modes on the routed
``lp/6_final.odb`` (0 unconstrained endpoints, 0 of 29,076 register clock
pins unclocked).

The frozen block's second global route balanced dma_clk to 49.0 ps with
205 delay buffers and link_clk to 39.7 ps with 32, inserted 9,088 hold
buffers at the tree stage and 367 after global routing, and read setup
+9.9 ps and hold +7.1 ps after its repairs. Its detailed route started at
19:08 and had not ended when these figures were written.

.. figure:: images/lp3_layout.png

   Routed layout of the clock-gated block on the repaired RTL
   (``lp/6_final.odb``, ``make -f flow/lp.mk finish-lp``).

.. figure:: images/lp3_congestion.png

   Its routing congestion.
