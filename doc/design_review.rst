.. ----------------------------------------------------------------------------
.. design_review.rst  Kite-DMA review findings and their coverage
.. ----------------------------------------------------------------------------

==========================
Kite-DMA design review
==========================

1. Findings
===========

The plan was reviewed before design work by readers who had no part in it,
working concrete cases through it, and R1 to B5 were fixed in the plan before
the RTL was written. A second reading of the plan added six cases (V1 to V6),
which were settled in the specification as the RTL was written, and the
protocol models found two more (M1 and M2). The last column names the bench
run, model or flow run that shows the fix, or says that it is still open.
Bench runs are named by their ``+test=`` argument.

.. table:: Review findings

   ====  ============================================  ========  ============================================  ==================================
   No.   Failing case                                  Severity  Fix                                           Covered by
   ====  ============================================  ========  ============================================  ==================================
   R1    A full receive payload at a high destination  high      Payload ends on a 32-byte destination         bench ``workload``, ``errors``,
         offset needs nine rows of an eight-row slot             boundary unless it ends the message, and a    transmit unit bench
         and overwrites the next one                             packet covers at most eight rows, so a last
                                                                 packet that would reach a ninth row is cut
                                                                 in two; more than eight rows is malformed
   R2    With one W beat per stream beat, record       medium    Same boundary rule gives 7 W beats per 8      bench ``workload`` (FIGURE
         writes push receive throughput below 230                stream beats                                  rx_gbps)
         Gb/s
   R3    Fixed 4-beat reads make R the transmit        medium    First and last reads trimmed to the beats     bench ``workload`` (FIGURE
         bottleneck for unaligned messages                       needed                                        tx_gbps)
   R4    A flag read of one domain can overtake a      high      Release by requesting and source domain       Murphi message model (planted
         zero-copy read of another domain queued                 sequence numbers taken at allocation          fault 1), bench ``ordering``
         earlier on the same ring
   R5    A receive miss at each new page stalls the    medium    Next-page lookup once a packet passes the     bench ``translation`` (cold
         stream for about 25 cycles                              middle of its page                            pages), ``lookups``
   E1    A toggle APB handshake loses or repeats an    high      Four-phase level handshake returned to idle   bench ``reset_dma``,
         access after a reset of one side                        by either reset, pslverr during a dma reset   ``reset_link_apb``, APB bridge
                                                                                                               unit bench
   E2    Packets holding a revoked translation write   high      Stale walks, and invalidate busy until every  Murphi message model, bench
         after the invalidate reports completion                 older translation is released                 ``translation``
   E3    A read error found after a packet's header    high      A packet starts only when all its entries     bench ``errors``
         is sent leaves the packet short or padded               are complete and good; abort packet after an
                                                                 error
   E4    A dma reset alone leaves the fabric, stream   high      ``dma_rst_n`` is the interface reset of AXI   bench ``reset_dma``, ``sequence``
         partners and sequence numbers out of step               and streams; ready and valid forced low;
                                                                 RESTART flag
   B1    Macros with 10 um channels do not fit, and    high      Two macro tiers from the LEF outlines, 18 um  floorplan of run place-base, CI
         rows under 14 um get no taps                            channels in front of pin edges                floorplan check
   B2    The tunnel's 576 wires over the macro tiers   high      Tunnel pins over 94 um, sparse M6 straps,     congestion map of run place-base;
         saturate M6                                             free middle strip, M4 reserved at macro pin   0 overflow, run place-base4
                                                                 edges
   B3    Standard-cell area was underestimated, so     medium    Core sized from scan flop and cell areas, to  first synthesis (runs), outline
         utilization started near 55%                            be recomputed from the first synthesis        recomputed in the plan, section
                                                                                                               6.1
   B4    Macro power left out the Liberty clock-pin    medium    Grid sized for Liberty power plus the given   open: ir ran, 15.5% drop
         energy                                                  figures
   B5    Tunnel columns beside staging macros lost     medium    Macro rows start 16 um from the west and      density map of run place-base
         their rows                                              east edges, tunnel columns 16 um wide
   V1    After a receiver reset, or one lost packet,   high      Unsynchronized and resync states: expected    bench ``sequence``
         a pair's packets are dropped for ever                   number loaded from the packet, wait for
                                                                 FIRST
   V2    Eight per-domain sequence counters cannot     high      Transmit and expected numbers and RESTART     bench ``sequence``
         number traffic between several sources and              per source and destination pair, 64 each
         destinations                                            side
   V3    A receive packet crossing a 4 KB destination  high      A crossing packet is malformed and dropped    bench ``errors``
         page writes a page that was never checked               before any AW
   V4    Tag RAM valid bits survive a reset, so stale  high      All 256 sets of the four ways written         translation cache unit bench (tag
         translations hit                                        invalid after reset, rx_ready low until done  macros preloaded with valid-
                                                                                                               looking entries), bench
                                                                                                               ``reset_dma``
   V5    Invalidate completes while writes and reads   high      Invalidate busy until every write using an    bench ``translation``
         through the revoked page are still in flight            older translation has B and every read its
                                                                 last R
   V6    A fill passing a lookup in the pipeline       high      Each fill compared with every lookup in the   Murphi pipeline model (fails
         causes a duplicate entry or a lost wake-up              pipeline, matching lookups replay             without the replay), translation
                                                                                                               cache unit bench
   M1    A lost RESTART packet lets the sender's next  low       None in the design. The stream is taken to    Murphi pipeline model (planted
         packet meet an expected number left from                be lossless, and the case is stated in the    fault 4); still open
         before the sender's reset, and a message can            interface specification
         be accepted without its first packet
   M2    Without a bypass, the release compare reads   medium    Release compare sees each counter's next      Murphi pipeline model (planted
         the old counters, so a domain releases only             value                                         fault 1)
         every other cycle
   ====  ============================================  ========  ============================================  ==================================
