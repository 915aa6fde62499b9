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
