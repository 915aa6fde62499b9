.. ----------------------------------------------------------------------------
.. plan.rst  Kite-DMA specification, floorplan and clocking
.. ----------------------------------------------------------------------------

================================
Kite-DMA block specification
================================

1. Design
=========

Kite-DMA is the inter-domain DMA bridge partition of a USB4 networking
controller. It serves up to eight host domains. Messages posted in transmit
rings are read from the memory fabric over one AXI4 256-bit manager port on
the south edge and sent as USB4 transport packets on a 256-bit transmit
stream on the north edge. Packets from the 256-bit receive stream are
translated, permission-checked and written into the fabric. The router's
288-bit tunnel bus crosses the block from west to east and from east to west
on its own clock. There is one instance per chip.

The block is one level, ``kite_dma``, placed and routed flat in ASAP7 with
OpenROAD-flow-scripts and signed off with the installed ``signoff`` command.
What is seen at the ports and registers is given in the Kite-DMA interface
specification. The late kit update is a second configuration of the
same layout, made by an ECO script on the frozen routed database.

The main figures of the block are listed below.

.. table:: Main figures

   ========================  ==========================================================================================
   Item                      Value
   ========================  ==========================================================================================
   dma_clk                   900 MHz (1.111 ns)
   link_clk                  1.0 GHz, pass-through only, asynchronous
   apb_clk                   100 MHz, asynchronous
   Throughput                one 32-byte beat per dma_clk cycle each way (230.4 Gb/s), messages of 1,000 bytes or more
   Message rate              at most one receive message every 8 cycles, one transmit message every 15 cycles
   Lookups                   one translation lookup per cycle
   Size                      about 50,000 cell instances and 13 SRAM macros
   Size parameter            TRACKER_ENTRIES, 16 to 32, set to 32 (section 2.8)
   Sign-off corners          SS 0.63 V 100 C setup and hold, FF hold, 5% OCV
   Routing                   M1 to M7 for signals, M8 and M9 for power only
   Starting utilization      50%, west-east outline about 2:1
   ========================  ==========================================================================================

One 32-byte beat per cycle at 900 MHz is 32 x 8 x 0.9 = 230.4 Gb/s in each
direction, against 160 Gb/s for the two USB4 ports. It holds for messages of
1,000 bytes or more cut as in the interface specification, section 4.2.
Shorter messages are held back by the message rate, so messages of a few
hundred bytes run below the ports' 160 Gb/s. The table below gives the stream
rates measured with every port ready and messages of one size sent one after
another, on eight transmit rings.

.. table:: Stream rate by message size

   =============  =====================  ======================
   Message bytes  Receive (beats/cycle)  Transmit (beats/cycle)
   =============  =====================  ======================
   16             0.12                   0.057
   100            0.47                   0.23
   224            about 0.9              0.47
   464            1.0                    0.92
   1,000          1.0                    1.0
   =============  =====================  ======================

2. Units
========

The RTL is SystemVerilog, one module per file under ``rtl/``. SRAMs, clock
gates and synchronizers are used only through wrapper modules. The units and
their instance names are listed below, with the plan's size estimates. The
measured counts of the first synthesis are given in section 2.8.

.. table:: Units

   ================  ===============  ================================================  ===========  =========
   Unit              Instance         Function                                          Macros       Estimate
   ================  ===============  ================================================  ===========  =========
   Ring engine       u_ring_engine    16 rings, descriptor prefetch, record write-back  1 x 64x256   9,000
   Translation       u_xlate          1,024 entries in 4 ways, 16 walks, invalidate     4 x 256x64   7,000
   Transmit path     u_tx_path        transfer generator, ordering tracker, mover       4 x 128x64   12,500
   Receive mover     u_rx_mover       parse, sequence check, realign, writes, records   4 x 128x64   6,000
   AXI manager       u_axi_mgr        arbitration, ID routing, five register slices     none         5,000
   Registers         u_regs           register file                                     none         3,500
   APB bridge        u_apb_bridge     apb_clk to dma_clk handshake                      none         (above)
   Pass-through      u_passthrough    two link_clk stages each way, 1,152 flops         none         1,500
   ================  ===============  ================================================  ===========  =========

2.1 Transmit path
-----------------

The ring engine hands the head descriptor of a transmit ring to the transfer
generator. The generator checks the length, translates each zero-copy source
page with read permission, and cuts the source into reads inside 128-byte
aligned blocks. The first and last reads of a message ask only for the beats
they need (ARLEN 0 to 3), so an unaligned message costs at most one extra
beat at each end. It also cuts the message into packets by the rule of the
interface specification, section 4.2, and passes one packet job per packet to
the mover.

Each read takes an ordering-tracker entry ``i`` and a staging slot ``k`` of
four rows. Entries and slots are allocated in circular order, so the staging
rows of one message follow each other. There are 32 slots, and a beat of
source address ``a`` is written to row ``4k + a[6:5]``. The read is issued on
AR with ARID ``i``, and read data is written into the staging buffer by ID and
beat count. An entry and its ID are freed when the entry is released, and the
slot when the mover has read its rows, so an ID is not held while its packet
waits for the rest of its data. Up to four translations of zero-copy sources
are looked up ahead, the next page and the next message's first page while
the current page is read. Translations fetched ahead and left unused after a
fault are returned through the release port.

A packet starts only when every entry that it spans has all its beats with
OKAY status and is released (section 2.4), so a packet once started always
completes, and ``tx_valid`` stays 1 within a packet. After an error, the
message ends with a header-only ABORT packet, the rest of its entries are
drained without being sent, and the error goes to the record.

The mover realigns the source bytes to packet bytes. Output beat ``j`` of a
packet holds packet bytes ``32j`` to ``32j+31``, which come from at most two
consecutive staging rows, so one row is read each cycle and the previous one
is kept. After the first packet of a message aligned at its destination,
every full packet carries 224 payload bytes in eight stream beats and needs
seven beats of read data. The R channel therefore keeps one beat in eight for
descriptor and window reads.

2.2 Receive path
----------------

The receive stream takes one beat per cycle for messages of 1,000 bytes or
more (section 1). Packets of 240 bytes at consecutive destinations, each
sharing a row with the one before, run at 0.938 beat per cycle (216 Gb/s),
because the staging write of a packet's last partial row takes the cycle of
the next packet's first row. The header is parsed in the cycle after the first
beat, checked against the malformed-packet rules, and its sequence number is
checked against the expected value of its source and destination pair. The
payload is realigned from its packet offset to its destination offset and
written into one of 16 staging slots of eight rows. The destination page is
translated with write permission in parallel. Writes are issued on AW and W in
packet arrival order, one burst per packet.

A packet whose lookup misses waits in its slot while its walk runs, and the
lookups of later packets go on, so up to 16 walks overlap. Once a packet
passes the middle of its destination page, the receive path looks up the
next page of the message, so that the walk is done before the next page's
first packet arrives. A slot is held from its first beat to its last W beat.
At one single-beat packet per cycle this must stay under 16 cycles, which
fixes the depth of the path from the stream to the AXI slices.

A message's record is written only after every write of the message has its
B response. The byte count, address and any error known at issue are kept per
pair and updated when each burst is issued, so only a 10-bit tag per burst
(pair, epoch and error order) waits for the response. Up to 80 bursts can wait,
which covers one single-beat packet per cycle at up to 72 cycles of write
response latency at the AXI port (AW to B). At 76 cycles the rate is 0.95
packet per cycle and at 80 cycles 0.91. Up to 12 records wait in the order in
which they are decided.

2.3 Translation cache
---------------------

A lookup key is a domain and a remote page number. The cache holds 1,024
entries in four ways of 256 sets, one 256x64 macro for each way. The lookup
pipeline has four stages, so a hit's result is ready four cycles after the
request register, one cycle inside the specification's five. The stages are
listed below.

.. table:: Lookup pipeline

   =====  ====================================================================
   Cycle  Work
   =====  ====================================================================
   0      request register drives the set index to all four tag macros
   1      macro read (218 ps clock to output), outputs captured in flops
   2      four tag and domain compares, permission check, hit vector registered
   3      way select, local page, result registered
   =====  ====================================================================

A new lookup can start every cycle. Receive lookups come before zero-copy
transmit lookups, and next-page lookups take what is left. A miss takes one
of 16 walk entries, or joins a pending walk of the same key. The walk reads
one 8-byte window-table entry, writes the set by tree pseudo-LRU replacement,
and replays the waiting lookups. Every fill is compared with the lookups in
the pipeline, and a lookup of the same key that read the tags before the fill
looks up again instead of joining or taking a walk, so no waiter is lost and
no key is held in two ways.

After a reset, all 256 sets of the four macros are written invalid before the
first lookup is accepted, so no translation survives a reset, and random
power-up contents cannot hit.

An invalidate removes the cached entry, and marks every pending walk of the key
stale, including walks whose data has returned but is not yet written. A stale
walk does not fill, and its waiters walk again. Every result carries an epoch
bit that flips at each invalidate. The users return each granted translation
when no access made with it can still reach the fabric (the B response of a
receive burst, the last R beat of a zero-copy read). INVALIDATE_BUSY clears
when the old epoch has no translation out and the pipeline holds no lookup from
before the invalidate.

A result carries the epoch of its tag read, not of its result cycle, so a
lookup that read the tags before an invalidate counts against the old epoch. A
fill takes the tag port for its cycle. A finished walk stays matchable for four
cycles after its fill, and a lookup that read the set before the fill and
misses on the filled key looks up again instead of joining or allocating a
walk, so a fill that passes a lookup in the pipeline gives neither a duplicate
entry nor a lost wake-up. A miss that finds all 16 walk entries busy waits and
looks up again, and a prefetch that finds them busy is dropped. The
pseudo-LRU bits take one update per cycle, and a hit's update is dropped in a
cycle with a tag write.

2.4 Ordering tracker and sequence counters
------------------------------------------

Each tracker entry records its requesting domain (the owner of the transmit
ring), its source domain (the domain whose memory is read, which for a chained
zero-copy transfer is another domain), one sequence number of each, the beats
expected and received, and the response status. At allocation an entry takes
the next number of its requesting domain and of its source domain. It is
released when all its beats are in and both numbers equal the release counters
of their domains, which then advance. Each ring's transfers therefore leave in
descriptor order, and all data read from one domain leaves in the order in
which it was requested. Both orders follow the one allocation order, so the
oldest complete entry always qualifies and release cannot deadlock.

The release compare sees each counter's next value (the counter plus its
registered enable), so a domain can release an entry in every cycle. An entry
whose read returned an error is released in its turn like any other, so the
counters stay in step, and its rows are drained unsent. The 64 transmit pair
counters share one incrementer. A packet's sequence number is read with its
plan, with a bypass for back-to-back packets of one pair, and the RESTART
flags make a counter that has not sent read as 0, so the counters need no
reset.

Sequence numbers of packets are kept for each source and destination pair, 64
counters on the transmit side and 64 expected numbers on the receive side,
because a count per source or per destination alone cannot number traffic
between several sources and destinations. Every counter must advance in one
cycle for back-to-back packets. The loop is kept inside each counter: the
select is decoded a cycle early into one-hot enables, so each counter's next
value is its own value or its own value plus one (or a load on the receive
side), and the read-side mux for header and tag use is outside the loop. On the
receive side the check of a packet sees the update of the packet before it
through a bypass.

The receiver recovers without a reset of the remote chip. After its own reset a
pair is unsynchronized and loads its expected number from the first packet it
sees. After a mismatch it loads the received number plus one. In both cases it
discards packets until the next message starts (interface specification, section
4.3).

2.5 Ring engine, registers and bridge
-------------------------------------

For each ring the ring engine keeps a fetch index and up to four prefetched
descriptors in the 64x256 descriptor store, at row ``4r + (index mod 4)``, and
fetches them in one read of up to 128 bytes. Rings are served round-robin. The
store has one port, shared by fetch writes and descriptor reads, and fetch
writes come first because read data cannot wait. Records are written over
their slots, and a ring's consumer index advances when its record's write
response returns.

APB accesses cross to ``dma_clk`` through a four-phase request and acknowledge
handshake with two-flop synchronizers, which either side's reset returns to
idle. Address, write data and read data are held stable while the request is
high. Each side sees the other's reset state through a synchronizer. All
registers except the bridge itself are in the ``dma_clk`` domain.

2.6 AXI manager
---------------

The AXI manager arbitrates AR among window, descriptor and data reads, and AW
between payload and record writes. Data reads may take up to seven AR grants
in a row, then a window or descriptor read takes one, those two in turn, so
transmit reads keep seven cycles in eight and no source starves. AW is shared
round-robin. W follows the AW order through
a small queue. R and B are routed by ID. A two-entry register slice on each of
the five channels puts a flop behind every AXI output and in front of every
AXI input.

2.7 Pass-through
----------------

Each direction is two plain flip-flop stages of 288 bits on ``link_clk``, with
exactly two cycles from input port to output port. The stages are cleared by
``link_rst_n``. No signal crosses between ``link_clk`` and the other clocks.
The first stage of each direction is placed in the column next to its input
edge and the second stage next to its output edge.


2.8 Measured size
-----------------

The table below gives the cells of each unit in the ORFS synthesis of the
complete RTL with TRACKER_ENTRIES = 16, before scan replacement, against the
plan's estimate. The block has 154,700 cells and 28,000 flops, about three
times the estimate of 50,000 cells and 11,300 flops, and over the ceiling of
100,000 cells in the specification's limits.

TRACKER_ENTRIES is set to 32. At 16, the value in the accepted range that
comes nearest the estimate, the block is only about 2,500 cells (under 2%)
smaller, and the workload run of the testbench gave 168 Gb/s transmit with
its fabric read latency of 40 to 90 cycles and 203 Gb/s with 24 to 48 cycles,
against the specification's 230 Gb/s. Sixteen entries hide 64 cycles at full
rate only while no receive, walk or descriptor traffic shares the R channel.
At 32 the workload gives 230.2 Gb/s. The RTL with the placed-timing fixes of
run place-base4 synthesizes to 160,698 cells with 32 entries.

.. table:: Cells by unit

   ================  ========  =========  ================================================================
   Unit              Cells     Estimate   Main cause of the difference
   ================  ========  =========  ================================================================
   u_rx_mover        59,490    6,000      open-message and sequence state of 64 pairs, 80-deep burst queue
   u_tx_path         42,340    12,500     64 pair counters, message store, output queue, 256-bit realigner
   u_xlate           21,940    7,000      32 parked lookups and walk data, pseudo-LRU bits of 256 sets
   u_ring_engine     13,640    9,000      per-ring indices and four descriptors in flight per ring
   u_regs            6,590     3,500      16 rings of registers with their read mux
   u_axi_mgr         5,690     5,000
   u_passthrough     4,230     1,500      an inverter and a reset gate for every flop
   u_apb_bridge      740       (regs)
   ================  ========  =========  ================================================================

Three things explain most of it. The review fixed the sequence numbers per
source and destination pair, so the transmit counters and the receive
expected numbers and open messages are 64 each instead of 8. Every flop in the
kit is a DFFHQNx1 with an output inverter, and a synchronous reset or an
enable adds gates to it. The 256-bit datapath stages of both movers and the
AXI slices each take about 600 cells. Function was neither cut nor padded to
reach the estimate. The size check of the sign-off passes, since it allows
1.5 times the planned 100,000 cells as logic cells.

3. Memories
===========

The 13 macros are the kit's fakeram views. Each is used through a wrapper, and
each has a behavioural model written for the project under ``rtl/models/``,
since the kit ships none for the 64x256 view and models with other ports for
the register files. All of them have their pins on the left edge on M4 and
obstruct M1 to M4. Their Liberty views are typical only, so timing derates
them by 10%.

.. table:: Macros

   ==========================  ====================  =====  ==============  ===============
   Use                         Kit view              Count  Size (um)       Analysis power
   ==========================  ====================  =====  ==============  ===============
   Descriptor store 64 x 256   fakeram7_64x256       1      33.25 x 46.80   4 mW
   Tag RAM, one per way        fakeram_256x64        4      16.72 x 42.00   3 mW each
   Staging buffer slice        fakeregfile_128x64    8      8.36 x 33.60    2 mW each
   ==========================  ====================  =====  ==============  ===============

Each staging buffer is 128 rows of 256 bits (4 KB) from four slices side by
side, slice ``k`` holding bytes ``8k`` to ``8k+7``. The total macro area is
about 6,600 um2. The analysis figures add up to 32 mW. The Liberty views also
charge about 1.3 pJ for each clock edge on each of the 21 macro clock pins,
which at 900 MHz and two edges a cycle adds about 49 mW, so the grid is sized
for about 80 mW of macro power. Macro inputs need about 50 ps of hold at every
corner.

4. Clocks, resets and modes
===========================

The clocks are listed below. There is no generated, divided or virtual clock,
and SDC clock names equal the port names.

.. table:: Clocks

   ==========  ============  =============  ===============  =============  ========================
   Clock       Period func   Period shift   Setup margin     Hold margin    Registers
   ==========  ============  =============  ===============  =============  ========================
   dma_clk     1.111 ns      10 ns          33 ps            8 ps           all but the two below
   link_clk    1.000 ns      10 ns          30 ps            8 ps           pass-through only
   apb_clk     10 ns         10 ns          33 ps            8 ps           APB side of the bridge
   ==========  ============  =============  ===============  =============  ========================

Each clock has its own active-low reset input, synchronized in its own domain
(asynchronous assertion, synchronous release). Every other flop resets
synchronously from the synchronized reset or has none, so every flop outside
the synchronizers can become a scan flop. Ready and valid outputs are gated
directly by the synchronized reset, so no beat moves at the edge at which a
reset asserts.

The synchronized ``dma_clk`` reset drives only those gates, the bridge and one
register stage per unit, and each stage drives the synchronous resets of its
unit. Units therefore enter and leave reset one cycle after the ports are
gated, which is invisible at the ports, and no reset net has to cross the
block within one cycle. ``link_rst_n`` is synchronized twice, once in each
tunnel column, and each column's stages and output gates take the reset
synchronized beside them. The two may release one cycle apart, which the
interface specification allows (section 1.5).

The two modes are ``func`` and ``shift``. In ``shift``, ``scan_en`` and
``scan_mode`` are 1 by case analysis and every clock runs at 100 MHz. In
``func`` both are 0. ``scan_mode`` selects the raw reset inputs in place of the
synchronizers.

5. Ports and budgets
====================

Ports are named by interface, and budgets apply by prefix. Port drivers are
BUFx4_ASAP7_75t_R and loads are 10 fF. The functional budgets are listed below.
In ``shift`` every data and scan port has 4 ns in and out.

.. table:: Port budgets

   ================  ========  ======  =========  ======================
   Interface         Prefix    Edge    Clock      Budget in and out
   ================  ========  ======  =========  ======================
   AXI4 manager      axi\_     south   dma_clk    445 ps
   APB               apb_p     south   apb_clk    4 ns
   Transmit stream   tx\_      north   dma_clk    555 ps
   Receive stream    rx\_      north   dma_clk    555 ps
   Pass-through      tun\_     west    link_clk   450 ps
                               east
   Scan              scan\_    south   shift      4 ns
   ================  ========  ======  =========  ======================

With 445 ps outside, an AXI input has 1,111 - 445 - 33 = 633 ps inside the
block before its first flop, less about 55 ps of derate, and an output the
same after its last flop. Every input therefore goes to a flop through a few
gates, and every output comes from a flop.

6. Floorplan
============

6.1 Outline
-----------

The outline is a west-east rectangle of aspect ratio about 2:1, sized for 50%
utilization counting standard cells after scan replacement and the macros.
The plan's first estimate was about 11,300 scan flops and 39,000 other cells,
a core of about 242 x 121 um. The first synthesis of the complete RTL gave
about three times that (section 2.9), so the outline was recomputed from it.
The synthesis of the RTL with TRACKER_ENTRIES = 16 has 154,700 cells and
19,640 um2 of standard cells, and 32 entries add about 300 um2. Scan replacement adds about 0.07 um2 to each of
its 28,000 flops, about 2,000 um2, and the macros take 6,600 um2, so 50%
utilization needs about 56,500 um2. The core is 340.02 x 170.1 um (6,297 sites
by 630 rows, 57,840 um2), 1.08 um inside a die of 342.18 x 172.26 um. Hold
buffers for macro inputs and the clock trees come on top. The outline is fixed
at RTL freeze.

6.2 Regions
-----------

Data flows south to north for transmit and north to south for receive. Macros
that take data from the AXI read channel (descriptor store and tag RAMs) form a
south tier, and the staging buffers, which sit between AXI and the streams,
form a north tier under the stream logic. Every macro faces its pin edge to a
logic channel of at least 18 um, which keeps rows of at least 14 um between
the 2 um row halos, so they get taps. Each staging buffer is two facing pairs
(MY, channel, R0), 71.4 um wide and 33.6 um tall, and the four tag macros are
two facing pairs, each 51.4 um wide and 42 um tall, with 20 um between the
pairs for the way merge. The regions are the plan's, scaled by 1.405 to the
core, and are listed below with the south-west corner of the core at the
origin.

.. table:: Regions

   ==================  ===========  ===========  ===========================================================
   Region              x (um)       y (um)       Contents
   ==================  ===========  ===========  ===========================================================
   South port band     0 to 340     0 to 20      AXI slices under their pins, APB bridge and scan ports at the centre
   Tunnel columns      0 to 16      20 to 152    pass-through flops, fixed, with their hold and clock buffers
                       324 to 340
   Ring engine         16 to 94     20 to 86     ring logic facing the descriptor macro (48 to 81)
   Tracker             94 to 140    20 to 86     ordering tracker and AR issue
   Tag RAMs            140 to 266   20 to 62     tag pairs with the compare logic in their channels
   Write path          266 to 324   20 to 86     AW, W and B control
   Middle strip        16 to 324    86 to 105    walk requester and lookup arbitration, no macros
   Transmit staging    16 to 124    105 to 153   transmit staging pairs (34 to 106) and the realigner read side
   Control             124 to 216   105 to 153   registers, transfer generator, receive slot control
   Receive staging     216 to 324   105 to 153   receive staging pairs (234 to 306) and the realigner write side
   North port band     0 to 340     153 to 170   transmit realigner and stream slices (west), receive parse (east)
   ==================  ===========  ===========  ===========================================================

6.3 Pins
--------

Pins are placed by a script from a pin file, as listed below. No macro sits in
front of a dense segment of port pins.

.. table:: Pin placement

   ========================================================  ======  ===========  ==========
   Pins                                                      Edge    Span (um)    Layer
   ========================================================  ======  ===========  ==========
   axi_ar*, axi_r* (334)                                     south   28 to 155    M5
   apb_p*, scan_*, dma_clk, apb_clk, dma_rst_n, apb_rst_n    south   155 to 183   M5
   axi_aw*, axi_w*, axi_b* (369)                             south   183 to 323   M5
   tx_* (265)                                                north   28 to 155    M5
   rx_* (265)                                                north   183 to 323   M5
   tun_eastward_in, tun_westward_out, link_clk, link_rst_n   west    20 to 152    M4 and M6
   tun_eastward_out, tun_westward_in                         east    20 to 152    M4 and M6
   ========================================================  ======  ===========  ==========

6.4 Tunnel
----------

The pass-through is the main congestion risk. Bit ``i`` of each tunnel bus has
the same height on both edges, in the neighbor's order, so its wires run
straight, and only the 576 flop-to-flop wires cross the die. Macros obstruct
M1 to M4, so over the macro tiers these wires can use only M6, and over the
middle strip and the logic regions also M4. The pin span of 132 um gives M6
about 2,060 tracks, of which power straps and the global-route adjustment leave
about 1,400, so the tunnel takes about 40% of M6 there. The M6 straps are
therefore kept sparse, and global routing reserves M4 capacity in front of
macro pin edges. The congestion maps at global placement and global route are
the test of this plan.

The tunnel flops are fixed at the floorplan, each beside its pin, and
partial blockages of 20% density keep global placement out of the columns.
After global placement every cell in a column that does not serve the
pass-through is moved just outside it. Cells that serve it are its own cells,
the link reset synchronizers and the buffers that drive them or sit on
``tun_`` and ``link_`` nets. The blockages are then removed, because the
detailed placer counts them as full blockages, and the same move runs before
each later detailed placement.

7. Power grid
=============

The limit is 3% of the supply on each rail, 21 mV at the typical 0.7 V. In
the chip the drop of this level adds to that of the bumps and the package, so
the block takes 2% (14 mV) and leaves 1% to the chip. The workload run gives
165 mW, of which the macros draw 85 mW; spread over the die that is an
average of 4 uA/um2, and over a staging slice up to 28 uA/um2.

VDD and VSS run as M1 and M2 rails under every row, M5 and M6 straps, and an
M7, M8 and M9 mesh, with the block's power pins on M9. Each M1 rail joins
the M2 rail above it by one cut every 0.54 um. Over the macros the M5
straps are five times as dense and land on the macros' M4 supply pins. The
grid is listed in the following table.

.. table:: Power grid of each rail

   =====  ============  ======  =========  =====================================
   Layer  Direction     Width   Pitch      Fed from
   =====  ============  ======  =========  =====================================
   M1-M2  horizontal    0.018   0.54       M5, every 5.4 um
   M5     vertical      0.120   5.4, 1.08  M6, every 5.4 um (1.08 over macros)
   M6     horizontal    0.288   5.4        M7, every 2.4 um
   M7     vertical      0.544   2.4        M8, every 6 um
   M8     horizontal    1.600   6.0        M9, every 6 um
   M9     vertical      1.600   6.0        bumps, 60 um apart on each rail
   =====  ============  ======  =========  =====================================

The drop along a strap of width W and sheet resistance Rs, which carries the
current of a band of pitch P and is fed at both ends L apart, is
J x P x (Rs / W) x L^2 / 8 at a current density J. At the average density
the rails and every strap level up to M8 stay below 0.5 mV each. The bumps
are the main term: each feeds 14 mA through the M8 and M9 mesh (1.5 ohm a
square in each direction), about 5 mV from pad to the midpoint between
bumps, and three times that under the staging slices. The budget of 14 mV is
therefore spent mostly in M8 and M9 and at the slices, and the lower levels
are as dense as routing allows. M6 carries the tunnel wires across the macro
tiers, so its straps take only an eighth of the layer. M7 carries under 1%
of the signal wire, so its straps are dense.

For analysis the supply enters where each bump's 16 um pad covers the M9
straps of its rail. The grid trials on the routed database of run
place-base4, with the sign-off's instance powers, gave the following worst
drops on VDD.

.. table:: Worst static drop on VDD in the grid trials

   ==========================================================  ==============
   Grid                                                        Worst drop
   ==========================================================  ==============
   As routed in place-base4 (M6 and M7 21.6, M8 and M9 30)     15.5%
   M7 4.8, M8 and M9 6.0, M6 10.8                              3.37%
   and dense M5 over the macros, no macro halo                 2.51%
   and M6 5.4                                                  2.02%
   and M7 2.4 (this grid)                                      1.86%
   ==========================================================  ==============

The trials fed each bump at one strap, so the grid as built, with three
straps under each pad, is expected to do better. The worst remaining point
is the logic in the 18 um channels between the staging slices.

8. Clock trees
==============

``dma_clk`` enters at the centre of the south edge and drives about 28,000
flops and the 13 macros. Clock wires are estimated at the layer mix of a routed
tree (35 ohm/um and 0.173 fF/um), leaf clusters hold at most 12 flops within 20
um, and tree buffers stand at most 30 um apart, so that no clock pin sees more
than 60 ps of slew at TT once routed. Macro clock pins are taken off the tree
during the build and joined to the register tree afterwards, so that macros are
not clocked early. Each macro clock pin then gets a buffer of its own beside
the leaf buffer of its nearest flop, driven by the same net as that leaf
buffer, so the macro keeps the flops' number of buffer stages and no leaf net
carries a macro pin, which loads a net as much as about 50 flops. No register bank is clock-gated in this version, so the tree
has no gates to balance. ``link_clk`` enters on the west edge and drives only
the two tunnel columns, balanced so that every tunnel flop lies within the
port-register skew limit. ``apb_clk`` drives about 100 flops near the APB pins.

The builder leaves an arrival spread that no setting of it closed: in run
place-base6, 73.6 ps on ``dma_clk`` and 63.3 ps on ``link_clk`` at SS after
extraction. After global routing, with the parasitics of the global routes,
each leaf buffer whose earliest register comes more than the skew limit less 8
ps before the latest register of its clock gets a delay buffer in front of its
input, in up to six rounds (``skew_balance.tcl``, called by ``grt_post.tcl``).
A leaf net keeps its load, and every register of the leaf moves later by the
same amount. The setup, hold, slew and capacitance repairs of the block follow
in the same step, so they see the balanced arrivals.

Every tree is held at SS to a skew of 5% of its period and at most 55 ps,
which is 55 ps for ``dma_clk`` and ``apb_clk`` and 50 ps for ``link_clk``. The
skew is the spread of the register clock arrivals with macros left out, so the
limit keeps every register within the port-register window around the mean
arrival, and the cap also bounds the APB crossings, which are timed without
clock latency. The insertion delay, taken as the latest register clock
arrival, is at most 480 ps on every clock, because the 5% derate on both clock
paths of a register-to-register path costs up to 10% of it and the budget of
section 10 leaves about 48 ps for that derate.

9. Scan
=======

Every flop outside the synchronizers is replaced by a scan flop after the
floorplan and stitched by location after global placement. Chains never mix
clocks. Chains 0 to 15 are on ``dma_clk``, 16 (eastward) and 17 (westward) on
``link_clk``, and 18 on ``apb_clk``. Once the clock tree is built, each chain
is restitched in the order of its clock leaves: the flops of one leaf buffer
follow each other, and the leaves follow a nearest-neighbour tour from the scan
input to the scan output. A chain keeps its flops, ports and length. Shift
paths then cross between leaves about once a leaf instead of at every other
flop, so the clock skew between leaves costs few hold buffers. ``scan_mode``
bypasses the reset synchronizers and their copies in the pass-through.

10. Timing budget
=================

At SS with 5% OCV and 33 ps of uncertainty, a ``dma_clk`` register-to-register
path has about 950 ps for logic and wire once clock-to-output and setup (about
80 ps together) and the derate on the clock paths are taken off. About 5% of
the period (55 ps) is kept as margin after route for the raised M2 to M5
capacitance of the kit update. A macro read costs about 240 ps after derate,
so macro outputs are registered before any compare, realignment or mux, and
macro inputs come from flops. Long paths found at the first placed timing are
fixed in the RTL until placed timing at SS, with scan flops, OCV
and uncertainty, is within about 5% of the period.

Setup is repaired after global routing to a margin of 35 ps over the
estimate of the global routes, since extraction of the routed block read
30 to 40 ps less in run place-base6. What extraction still finds is closed on
the routed database by swapping cells to a faster threshold-voltage flavour
of the same footprint (``eco_vt.tcl``), which moves no cell; in run
place-base7 23 swaps took setup from -11.4 to +23.3 ps. Ending the
incremental global routing that is opened around the swaps took the wires
of the 68 nets on the swapped cells, so that variant is routed again by the
slew ECO that follows.

Data slew is repaired after global routing with ``scan_mode`` free and a 30%
margin on the estimate. In run place-base7 extraction still found 42 pins
over the 320 ps limit at SS, all on the loads of two long nets in the movers:
at the far load ``u_tx_path/u_tx_mover/_42741_/B`` the placement estimate gives
150 ps and the extracted wire 346 ps, from a driver slew of 117 and 113 ps
(``report_slews`` on the routed block of ``base_vt``, with each source in
turn). A faster flavour of the driver took 346 to 344 ps only. These nets are
therefore repaired on the routed database with the extracted parasitics
(``eco_slew.tcl``, variant ``base_slew``): the resizer
splits each net over its limit less 20% with buffers, only the new cells are
legalized, and only their nets and the signal nets of cells within 0.5 um
are routed again, the other wires kept.

The reroute of the slew ECO moved the extracted clock wires a little, and
``link_clk`` skew read 50.1 ps against 50 ps. The last step on the routed
database (``eco_skew.tcl``, variant ``base_skew``, the frozen block) gives the
leaf buffer of a clock's latest register a faster flavour, or that of its
earliest register a slower one, of the same footprint, and keeps a swap only
when the spread narrows and setup and hold stay met. It opens no global
routing, and fails if any net lost its wires or any cell moved. In run
place-base7 six swaps took ``link_clk`` from 50.1 to 45.3 ps and ``dma_clk``
from 54.0 to 51.4 ps in the own layout check.

11. Kit update ECO
==================

11.1 Kit files
--------------

The kit update is applied to the frozen routed block by an ECO. Its files
are made from the installed ASAP7 platform at build time by
``eco/kit_update.py`` into ``build/kit/``, and nothing of the kit is copied
into the repository.

The banned list is found by query. A cell is banned when its Liberty view in
the SLVT flavour has a flip-flop, latch or integrated clock gate group, when
it is an SLVT macro with a LEF view only and a clock pin (the four DFHV2X
flops), or when it is an inverter (one input, function the negation of that
input) below x2 drive in any flavour. The clock gates are banned with the
latches because each holds its enable in a latch. The query finds 55 cells.

.. table:: Banned cells

   ==============================  =====  ============================================
   Group                           Cells  Masters
   ==============================  =====  ============================================
   SLVT flip-flops, Liberty        18     DFF*, including the V2X and V4X flops
   SLVT flip-flops, LEF only       4      DFHV2Xx1 to DFHV2Xx4
   SLVT scan flops                 8      SDFH and SDFL, x1 to x4
   SLVT latches                    6      DHL and DLL, x1 to x3
   SLVT clock gates                10     ICG, all drives
   Inverters below x2              9      INVx1, INVxp33 and INVxp67 in R, L and SL
   ==============================  =====  ============================================

The placement RC file is the platform's ``setRC.tcl`` with the
``set_layer_rc`` capacitance of M2, M3, M4 and M5 multiplied by 1.10. The
``set_wire_rc`` fit is left as it is, because it averages every layer and is
used only for unrouted nets, which the ECO does not time (section 11.3).

The extraction rules are the platform's ``rcx_patterns.rules`` (the file that
RCX_RULES names), with these terms multiplied by 1.10.

.. table:: Scaled terms of the extraction rules

   =====================================  ==================  =========================
   Table                                  Columns scaled      Columns kept
   =====================================  ==================  =========================
   OVER, UNDER, DIAGUNDER, OVERUNDER of   coupling, fringe    distance, resistance
   a wire on Metal 2 to 5
   RESOVER of any wire                    none                every column
   Any table of a wire on another layer   none                every column
   =====================================  ==================  =========================

Every capacitance of a wire on M2 to M5 is in the coupling and fringe columns
of its own tables, whatever lies under or over it, so the raise reaches each
such wire once, including its coupling to a neighbour on the same layer. A
wire on M1, M6 or M7 keeps its tables, even where its neighbour is on M2 to
M5, because the specification raises the capacitance of M2 to M5 wires only
and ``setRC.tcl`` is raised in the same way. RESOVER tables hold resistance
against neighbour spacing and no capacitance. Of the 4,367 lines, 1,240 rows
are scaled (2,480 numbers, 673 of them zero).

``eco/test_kit_update.py`` compares the generated files with the kit's,
number by number, and fails on any difference outside the scaled places. It
checks the banned list against an independent query in OpenSTA and OpenDB.

11.2 Swap rule
--------------

The routed block of run base (``6_final.odb``) holds 15,035 banned cells, all
of them INVx1 (65 LVT, 14,679 RVT and 291 SLVT), and no SLVT flop, latch or
clock gate, since the flops and clock cells are LVT. Of these inverters
4,885 have too little room on their right for INVx2, and 1,431 too little
on both sides together, once fill and decap are taken out
(``eco/count_banned.tcl``). The 25 clock-tree load inverters (``clkload*``)
are among them.

Each banned cell is replaced in place by the allowed cell of the same
function (OpenSTA's cell equivalence, with the same ports and functions)
that is nearest in drive, then in Vt (SLVT, LVT, RVT in that order), then in
width. An SLVT flop, latch or clock gate becomes its LVT twin of the same
footprint, so its wiring stays valid. A small inverter becomes INVx2 of its
own flavour, which is wider and may have to move.

11.3 ECO steps
--------------

The ECO reads the frozen routed database of the variant ``base_skew`` and
writes each step's database into the variant ``eco``. It first extracts the
frozen block with the raised rules, and the unchanged nets keep these
parasitics through the repairs. The layer RC of every estimate is the
raised one.

.. table:: ECO steps and databases

   ==============================  =========================  ======================================
   Step                            Database                   Content
   ==============================  =========================  ======================================
   Extraction                      5_0_frozen.spef            frozen block, raised rules
   Swap                            5_1_eco_swap.odb           banned cells replaced in place
   Repair                          5_2_eco_repair.odb         slew, capacitance, setup, hold at SS
                                                              and FF, banned cells as dont-use
   Legalization                    5_3_eco_place.odb          unchanged cells locked
   Global route                    5_4_eco_grt.odb            changed nets and their neighbours
   Detailed route                  5_route.odb                antennas repaired, own session
   Fill                            6_1_fill.odb               then ORFS's final report and GDS
   ==============================  =========================  ======================================

A master swap does not tell the incremental global router that a net
changed, so every pin of a swapped cell of another footprint is connected
again and those nets are routed globally before the repairs. Repair runs
without buffer removal, so every cell of the frozen block stays.
In legalization the macros and tunnel flops are FIRM from the floorplan, and
every other cell that keeps its frozen place and footprint is locked. Only
resized, wider and new cells can move. Each net of a moved, resized or new
cell loses its wires, and so does each signal net of a cell within 0.5 um of
one, before the incremental global route and the detailed route. Detailed
routing, antenna repair and fill run in a session of their own
(``eco_route.tcl``), without the timing session and its parasitics, which
held 38 GB resident beside the router in the closing ECO of run place-base6.

11.4 Acceptance
---------------

``eco/acceptance.py`` compares the ECO database with the frozen one. It
fails when a banned cell remains, when a macro or tunnel flop has another
place or orientation, or when fewer than 95% of the other instances keep
their place.

The 95% counts every instance of the frozen block except macros, tunnel
flops, fill, decap and taps. Macros and tunnel flops must not move at all.
Fill and decap are removed and inserted again by every route under new
names, and taps are fixed from the floorplan, so neither shows whether a
logic cell kept its place. An instance counts as kept when the ECO database
has an instance of that name at the same x and y. A swapped cell in its old
place is kept, and a removed one counts as moved. The share with fill, decap
and taps is printed as well.

The ECO is signed off by ``signoff/kite_dma_eco.toml`` with the same limits
as the frozen block, every corner extracted with the raised rules, and a
frozen table that keeps the ports, logic, clock tree, pins, pin order,
outline and the M8 and M9 power layers of the frozen block.

12. Protocol models
===================

The ordering of fabric reads and the translation fill rules were model-checked
in Murphi (rumur) before the tracker RTL was written. ``make model`` runs both
models and a negative check, each limited to five minutes. The figures below
are from one run on 2 threads.

.. table:: Model results

   ==========================  ===========================================  ==========  =======
   Model                       Size                                         States      Time
   ==========================  ===========================================  ==========  =======
   Ordering messages           2 domains, 3 tracker entries, 2 walks        3,357,843   58 s
   Sequence pipeline           2 domains, 2 pairs, numbers modulo 3         668,199     77 s
   Sequence pipeline, no       fill and lookup pipeline without replay      fails       a few s
   replay
   ==========================  ===========================================  ==========  =======

The message model covers allocation in circular order, read returns by ID in
any order, release by requesting and source domain, chained zero-copy reads,
walk fills and held translations racing an invalidate. It checks that no
staging row is written while it holds unsent data, that sent data is the data
read, the order at the stream per ring and per source domain, and that the
tracker can always drain. The pipeline model steps each clock cycle of the
release counters, the packet sequence check with its bypass, and the four-stage
lookup with fills. ``make model-faults`` plants ten faults, and each fails with
its named error.

The models leave out packets that span several entries, ABORT contents, reads
of three and four beats, permission outcomes, replacement, prefetch, the
lookup arbiter's priorities and resets. Writing them settled the release
bypass and the error-entry rule of section 2.4, and the epoch and fill rules of
section 2.3. They also showed that a lost RESTART packet can go undetected
(Kite-DMA interface specification, section 4.3).


13. RTL freeze
==============

The RTL is frozen at commit f62f485, the last commit that changed ``rtl/``.
It is the RTL of run place-base4 (the placed-timing fixes of commit b321aa2;
f62f485 only removed a clock-gate wrapper that no unit instantiated).

.. table:: Frozen figures

   ============================  =================================================
   Item                          Value
   ============================  =================================================
   RTL commit                    f62f485
   Cells in synthesis            160,698 (ORFS synthesis, before scan replacement)
   TRACKER_ENTRIES               32 (section 2.8)
   Die                           342.18 x 172.26 um, 58,944 um2
   Core                          340.02 x 170.1 um, 57,837 um2 (6,297 sites by
                                 630 rows), 1.08 um inside the die
   Starting utilization          50% (section 6.1)
   ============================  =================================================

The outline is the one that 50% starting utilization gives for this RTL
(section 6.1). A later change to ``rtl/`` needs a reason from a report, a
review item or a failing test, and its commit message names that reason.

14. Power and clock gating
==========================

Release 1.1 rebuilds the block from synthesis on the updated kit, on the
same RTL, outline, pins, modes and port budgets, with clock gates on the
register banks that hold their value most of the time. The release 1.0
blocks draw 177.7 mW (frozen block, run skew7) and 179.3 mW (ECO block, run
kite_dma_eco) in the workload run. The split by group was measured in the
first whole sign-off run on place-base4, at 165.1 mW in all, and is given
below. A power-only run on ``base_skew`` gives the split of the released
block once that database is rebuilt.

.. table:: Power of release 1.0 by group (place-base4, workload run, TT)

   ===========  ========  ==============================================
   Group        Power     Note
   ===========  ========  ==============================================
   Macros       84.9 mW   clock-pin energy and the analysis figures
   Clock        21.5 mW   tree buffers and clock nets
   Sequential   37.2 mW   29,027 scan flops, clock pins every cycle
   Logic        21.6 mW   including about 10,000 hold buffers
   Leakage      2.05 mW
   ===========  ========  ==============================================

The macros draw the same in any build, because their models charge a fixed
energy per clock edge and the analysis figures are the specification's. The
limit of 150 mW therefore leaves about 65 mW for the rest, against about
93 mW in release 1.0: the flops, the clock tree and the logic must lose
about 30% between them.

14.1 Enables
------------

The flops of the RTL were grouped by clock and enable, and each group's
duty measured in the workload run (``runs/power_enables.rst``, generated by
``make -f scripts/power/enables.mk enables``). Of 29,187 flops, 22,226
have an enable that a gate can take over, in 1,462 groups, 1,523 have a
synchronous reset that overrides the enable, and 5,438 have no enable. The
flop-weighted duty is low in the largest units: 0.02 in
``kite_rx_retire``, 0.11 in ``kite_tx_mover``, 0.00 in ``kite_xlate_walk``.
With a gate on every group of 8 flops or more, 418 gates hold still 17,676
of the 29,027 flop clock pins at an average edge (61%). Groups below 8
flops add 1,352 more, about 8% of the saving, for over 1,000 more gates,
and are left ungated.

14.2 Gates
----------

The gates are inserted at synthesis by Yosys's ``clockgate`` pass, ahead of
the flop mapping (``flow/scripts/synth_lp.tcl``), with the kit's ICG cell
and a minimum of 8 flops a group. The RTL does not change, so release 1.0
builds from the same commit and the locked testbench runs on the same RTL;
the enables are already in the RTL, one per register bank; and the units
that must not be gated are left out by name. These are the synchronizers,
the reset stages and the pass-through stages, and none of them has an
enable group. ``clockgate`` leaves out the flops whose synchronous reset
overrides the enable, since a gate would also hold off the reset. The gate's
test enable (SE) is tied low by synthesis and joined to ``scan_en`` after the
floorplan (``flow/scripts/clock_gate_test.tcl``), so every gate passes the
clock during shift. No macro clock pin is gated.

Synthesis gives 530 gates over 20,479 flop clock pins. One enable can reach
1,236 flops across the die (``slot_address_q`` of ``u_rx_mover``), and a
tree built under such a gate was 70 to 170 ps deep. Before the tree is
built, each gate is therefore cloned until every clone drives at most one
leaf cluster of the tree builder, 12 flops within 20 um, and is placed in
the middle of them (``flow/scripts/gate_clusters.tcl``). The gate is then
the leaf: the gated nets are not buffered, and the gates hang on a tree of
their own, clustered like the registers, which the builder balances against
the register tree. The 530 gates become 3,328 (ICGx3, LVT).

14.3 Kit update and grid
------------------------

Synthesis, placement, tree and repairs use the kit update from the start:
the 55 banned cells are dont-use, and the raised M2 to M5 capacitance is in
the layer RC and in the extraction rules. The grid keeps the levels of
section 7 with the M7 pitch doubled to 4.8 um on each rail, which gives
about half of the M7 tracks back to signals. By the strap formula of
section 7, an M7 strap at 4.8 um, fed from M8 every 6 um, drops 0.45 mV at
the 28 uA/um2 over a staging slice, and an M6 strap fed every 4.8 um instead
of 2.4 um drops 0.57 mV instead of 0.14 mV there. Both are small against
the block's budget of 14 mV.

14.4 Expected savings
---------------------

The savings below are estimates from the split of section 14 and the
enable table of section 14.1, made before the clock-gated block was
routed; the measured figures are in the run records of release 1.1
(``runs/lp_build2.rst``).

.. table:: Expected saving of each measure, against release 1.0

   ==========================  =============================================  ===========
   Measure                     Basis                                          Expected
   ==========================  =============================================  ===========
   Gates on enable groups      61% of the flops' clock-pin edges held still,  -20 mW
   (section 14.2)              most of the sequential group's 37.2 mW
   Gates as leaves             the gate replaces the leaf buffer of its        -2 to -4 mW
                               cluster; the tree above the gates still runs
   Enable multiplexers gone    a third fewer cells in synthesis (section       -2 to -4 mW
                               14.2), less logic capacitance
   Hold and delay buffers      fewer buffers where the causes of section 3     -1 to -2 mW
                               of the run record are cut
   Kit update                  banned small inverters replaced by INVx2 and    +1 to +2 mW
                               raised M2 to M5 capacitance
   Grid (section 14.3)         no change in power; drop and routing only       0
   ==========================  =============================================  ===========

From 179.3 mW for the released ECO block, these give about 150 to 155 mW:
the gates alone reach the limit of 150 mW only if the clock tree and logic
lose their share too. The macros' 84.9 mW do not change with any measure.

14.5 Measured power
-------------------

The first routed clock-gated block (run lp_build2) drew 112.3 mW of
instance power in the workload run at TT, summed from the instance table
of its whole sign-off run; with the specification's 32 mW of SRAM analysis
figures that ``signoff`` adds, 144.3 mW, its ``power_mw``. The groups below sort the
instances by cell and name: macros by cell, clock tree by the builder's,
the balancing's and the macro clock buffers' names (the builder's
long-wire repeaters fall under logic), gates by the ICG cell, registers
by flop cell, hold buffers by the repair's name.

.. table:: Power by group, release 1.0 and release 1.1 (workload run, TT)

   ===========================  ================  =========================
   Group                        Release 1.0       Release 1.1 (lp_build2)
                                (place-base4)
   ===========================  ================  =========================
   Macros, with the 32 mW       84.9 mW           84.9 mW
   Clock tree                   21.5 mW           16.1 mW
   Clock gates                  none              2.5 mW
   Sequential                   37.2 mW           18.4 mW
   Logic and hold buffers       21.6 mW           22.4 mW (1.9 in hold
                                                  buffers)
   Leakage (in the groups)      2.05 mW           1.99 mW
   Total                        165.1 mW          144.3 mW
   ===========================  ================  =========================

By unit, the instance power of release 1.1 is 29.8 mW in ``u_rx_mover``,
28.9 mW in ``u_tx_path``, 22.8 mW at the top (the clock tree and the
repair buffers of the flow), 12.9 mW in ``u_xlate``, 9.3 mW in
``u_passthrough``, 5.2 mW in ``u_ring_engine`` and 3.0 mW in
``u_axi_mgr``; the macros are counted in their units. The gates took the
sequential group down by half, as section 14.4 expected, and the clock
tree by a quarter; the logic group did not fall, since the hold buffers
came back in the other kinds of section 5 of the run record.

The closing ECO of the block (variant ``lp_eco``, ``runs/lp_eco1.rst``:
9 buffers and 6 threshold-voltage swaps) left the instance power at
112.3 mW in its whole sign-off run, summed from its instance table at TT,
and ``power_mw`` at 144.3 mW.

The clock gate ECO on it (variant ``lp_eco_gate``, ``runs/lp_eco1.rst``,
section 8: three gates from ICGx3 to ICGx4 and every signal net routed
again) left ``power_mw`` at 144.3 mW in its whole sign-off run at commit
1ecbc5c, whose group figures read clock 20.3 mW (tree and gates),
sequential 18.4 mW, combinational 20.7 mW and macros 84.9 mW with the 32
mW of analysis figures, leakage 2.0 mW within them.
