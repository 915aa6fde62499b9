.. ----------------------------------------------------------------------------
.. interface.rst  Kite-DMA ports, registers and formats
.. ----------------------------------------------------------------------------

==================================
Kite-DMA interface specification
==================================

Kite-DMA moves messages between up to eight host domains (0 to 7) and the
memory fabric. A host domain posts transmit descriptors in its transmit ring.
For each descriptor the block reads the message from the fabric, cuts it into
USB4 transport packets and sends them on the transmit stream. Packets that
arrive on the receive stream are translated, permission-checked and written
into the fabric, and each finished message is reported in the receive ring of
its destination domain. This document states what is seen at the ports and
registers, in enough detail to verify the block from it.

All multi-byte fields are little-endian. Byte ``k`` of a 256-bit beat is bits
``8k+7`` to ``8k``. Addresses are 40-bit fabric byte addresses. A page is
4 KB, so a page number is address bits 39 to 12.

1. Ports
========

1.1 Clocks, resets and scan
---------------------------

The block has three clocks and one active-low reset for each. The clocks are
asynchronous to each other.

.. table:: Clock, reset and scan ports

   ============  =========  =====  ==============================================
   Port          Direction  Width  Function
   ============  =========  =====  ==============================================
   dma_clk       in         1      900 MHz, all logic except the two below
   link_clk      in         1      1.0 GHz, pass-through only
   apb_clk       in         1      100 MHz, APB side of the register bridge
   dma_rst_n     in         1      reset of the dma_clk domain, asynchronous
   link_rst_n    in         1      reset of the link_clk domain, asynchronous
   apb_rst_n     in         1      reset of the apb_clk domain, asynchronous
   scan_en       in         1      scan shift enable, 0 in functional mode
   scan_mode     in         1      scan test mode, 0 in functional mode
   scan_in       in         19     scan chain inputs
   scan_out      out        19     scan chain outputs, 0 before scan insertion
   ============  =========  =====  ==============================================

1.2 AXI4 manager
----------------

The AXI4 manager port follows the AMBA AXI4 protocol with a 256-bit data bus,
6-bit IDs and 40-bit addresses. It is clocked by ``dma_clk`` and reset by
``dma_rst_n``, which is its ARESETn. The signals are listed below.

.. table:: AXI4 manager signals

   =============  =========  =====  ==============================================
   Signal         Direction  Width  Use
   =============  =========  =====  ==============================================
   axi_arvalid    out        1
   axi_arready    in         1
   axi_arid       out        6      see table 1.2.1
   axi_araddr     out        40
   axi_arlen      out        8      0 to 3
   axi_arsize     out        3      5 (32 bytes), 3 (8 bytes) for window reads
   axi_arburst    out        2      1 (INCR)
   axi_arcache    out        4      AXI_ATTRIBUTE.ARCACHE
   axi_arprot     out        3      AXI_ATTRIBUTE.ARPROT
   axi_rvalid     in         1
   axi_rready     out        1      1 except in reset
   axi_rid        in         6
   axi_rdata      in         256
   axi_rresp      in         2      OKAY, SLVERR and DECERR are handled
   axi_rlast      in         1
   axi_awvalid    out        1
   axi_awready    in         1
   axi_awid       out        6      see table 1.2.1
   axi_awaddr     out        40
   axi_awlen      out        8      0 to 7
   axi_awsize     out        3      5 (32 bytes)
   axi_awburst    out        2      1 (INCR)
   axi_awcache    out        4      AXI_ATTRIBUTE.AWCACHE
   axi_awprot     out        3      AXI_ATTRIBUTE.AWPROT
   axi_wvalid     out        1
   axi_wready     in         1
   axi_wdata      out        256
   axi_wstrb      out        32
   axi_wlast      out        1
   axi_bvalid     in         1
   axi_bready     out        1      1 except in reset
   axi_bid        in         6
   axi_bresp      in         2
   =============  =========  =====  ==============================================

Each kind of request uses its own IDs, as the following table shows. The
fabric may return read data of different IDs in any order and interleave
their bursts. It must keep the order within one ID, as AXI4 requires.

.. table:: 1.2.1 AXI ID use

   ===========  ========================================  ======  =======
   ID           Request                                   Length  Size
   ===========  ========================================  ======  =======
   0 to 31      message data read, one per tracker entry  1 to 4  32 bytes
   32 to 47     window-table read, one per walk entry     1       8 bytes
   48 to 63     descriptor fetch, ID 48 + ring            1 to 4  32 bytes
   AW 0         receive payload write                     1 to 8  32 bytes
   AW 1         completion record write                   1       32 bytes
   ===========  ========================================  ======  =======

Every read stays inside one 128-byte aligned block and every write inside one
4 KB page. Write data follows the order of the AW requests. Write strobes mark
exactly the bytes written.

1.3 Transmit and receive streams
--------------------------------

The transmit stream (``tx_``) carries packets to the router and the receive
stream (``rx_``) carries packets from it. Both are clocked by ``dma_clk`` and
reset by ``dma_rst_n``, and both use a valid and ready handshake in which a
beat moves on a rising edge where valid and ready are both 1.

.. table:: Stream signals (transmit shown, receive alike with directions reversed)

   ==========  =========  =====  ================================================
   Signal      Direction  Width  Use
   ==========  =========  =====  ================================================
   tx_valid    out        1      a beat is offered
   tx_ready    in         1      the router takes the beat
   tx_data     out        256    packet bytes, byte 0 of the packet in byte 0 of the first beat
   tx_last     out        1      last beat of the packet
   tx_bytes    out        6      valid bytes in the beat, 32 except on the last beat (1 to 32)
   ==========  =========  =====  ================================================

Bytes of a last beat above ``tx_bytes`` are 0 on transmit and ignored on
receive. On transmit, once the first beat of a packet is offered, ``tx_valid``
stays 1 until the last beat has been taken, and offered data does not change
while ``tx_ready`` is 0. On receive, ``rx_valid`` may be 0 between the beats of
a packet.

1.4 APB
-------

The APB port follows the AMBA APB protocol (APB3 signals) on ``apb_clk``, with
a 12-bit byte address and 32-bit data. Accesses take wait states while the
request crosses to ``dma_clk`` and back. With ``dma_clk`` at 900 MHz and an
``apb_clk`` period from 8 to 12 ns, an access takes five ``apb_clk`` cycles
(the setup cycle and four access cycles), occasionally six. ``apb_paddr`` bits
1 and 0 are ignored.

.. table:: APB signals

   ============  =========  =====
   Signal        Direction  Width
   ============  =========  =====
   apb_psel      in         1
   apb_penable   in         1
   apb_pwrite    in         1
   apb_paddr     in         12
   apb_pwdata    in         32
   apb_prdata    out        32
   apb_pready    out        1
   apb_pslverr   out        1
   ============  =========  =====

An access ends with ``apb_pslverr`` = 1, no effect and read data 0 in these
cases: the address is not in the register map; ``dma_clk`` logic is in reset;
``dma_clk`` logic has left reset but the APB side has not yet seen it idle
(at most six ``apb_clk`` cycles after the ``dma_clk`` reset state crosses).

1.5 Pass-through
----------------

The router's tunnel bus crosses the block in both directions on ``link_clk``.
Each output equals its input delayed by exactly two ``link_clk`` cycles. While
``link_rst_n`` is 0, and in the two to four cycles after, the outputs are 0,
because the reset is synchronized in each tunnel column and the two
synchronizers may release one cycle apart.

.. table:: Pass-through ports

   ==================  =========  =====  =====
   Port                Direction  Width  Edge
   ==================  =========  =====  =====
   tun_eastward_in     in         288    west
   tun_eastward_out    out        288    east
   tun_westward_in     in         288    east
   tun_westward_out    out        288    west
   ==================  =========  =====  =====

2. Registers
============

Registers are 32 bits wide at word addresses. Reserved bits read 0 and
ignore writes. Write-only registers read 0. All registers are reset by
``dma_rst_n``. The global registers are listed below.

.. table:: Global registers

   =======  ===============  ======  ==========  =====================================================
   Address  Name             Access  Reset       Fields
   =======  ===============  ======  ==========  =====================================================
   0x000    IDENTITY         RO      0x4B440100  block identity and revision
   0x004    CONTROL          RW      0           bit 0 TX_ENABLE, bit 1 RX_ENABLE
   0x008    STATUS           RO      1           bit 0 INIT_BUSY, bit 1 INVALIDATE_BUSY
   0x00C    WINDOW_BASE_LO   RW      0           bits 31:12 window table address bits 31:12
   0x010    WINDOW_BASE_HI   RW      0           bits 7:0 window table address bits 39:32
   0x014    WINDOW_SIZE      RW      0           bits 3:0 log2 of window entries per domain, 0 to 12
   0x018    INVALIDATE_PAGE  RW      0           bits 27:0 remote page number
   0x01C    INVALIDATE       WO      0           bits 2:0 domain; a write starts an invalidate
   0x020    AXI_ATTRIBUTE    RW      0x00003003  bits 3:0 ARCACHE, 6:4 ARPROT, 11:8 AWCACHE, 14:12 AWPROT
   0x030    DROP_SEQUENCE    RO      0           bits 15:0 receive packets dropped by the sequence check
   0x034    DROP_PERMISSION  RO      0           bits 15:0 receive packets dropped by translation or permission
   0x038    DROP_MALFORMED   RO      0           bits 15:0 receive packets dropped as malformed
   0x03C    DROP_NOTIFY      RO      0           bits 15:0 receive records lost for want of a receive descriptor
   =======  ===============  ======  ==========  =====================================================

RX_ENABLE = 0 holds ``rx_ready`` at 0. The drop counters wrap at 2^16.
WINDOW_SIZE values above 12 act as 12 and read back as 12. WINDOW_BASE and
WINDOW_SIZE are written only while RX_ENABLE and TX_ENABLE have stayed 0 since
``dma_rst_n``, because walks go on after both are cleared. A request made
before an AXI_ATTRIBUTE write can leave after it with the old value.

Each of the 16 rings has the registers below, at 0x100 + 0x20 * ring. Ring
``2d`` is the transmit ring of domain ``d`` and ring ``2d+1`` its receive
ring.

.. table:: Ring registers

   ======  ==============  ======  =====  ======================================================
   Offset  Name            Access  Reset  Fields
   ======  ==============  ======  =====  ======================================================
   0x00    RING_BASE_LO    RW      0      bits 31:7 ring address bits 31:7 (128-byte aligned)
   0x04    RING_BASE_HI    RW      0      bits 7:0 ring address bits 39:32
   0x08    RING_SIZE       RW      2      bits 3:0 log2 of the number of descriptors, 2 to 12
   0x0C    RING_CONTROL    RW      0      bit 0 ENABLE
   0x10    RING_PRODUCER   RW      0      bits 11:0 producer index (the doorbell)
   0x14    RING_CONSUMER   RO      0      bits 11:0 consumer index
   ======  ==============  ======  =====  ======================================================

RING_SIZE values below 2 act as 2 and above 12 as 12, and read back so. Writes to RING_BASE_LO,
RING_BASE_HI and RING_SIZE are ignored while ENABLE is 1. Index registers hold
values modulo the ring size, so bits above log2(size) read 0.

3. Rings and descriptors
========================

3.1 Ring operation
------------------

A ring is an array of 2^RING_SIZE slots of 32 bytes at RING_BASE. Software
fills slots and then writes RING_PRODUCER with the index after the last filled
slot. The block owns the slots from RING_CONSUMER up to RING_PRODUCER. It
processes them in order, writes a 32-byte record over each slot when it is
done with it, and advances RING_CONSUMER once the record's write response has
returned. A ring is empty when the two indices are equal, so at most
2^RING_SIZE - 1 slots can be posted. Indices wrap at the ring size.

While ENABLE is 0 the block fetches no new descriptors from the ring.
Descriptors already fetched are still processed and completed. Indices keep
their values when ENABLE changes. The block fetches up to four descriptors of a
ring ahead of use, in one read of at most 128 bytes that never crosses a
128-byte boundary. A write of RING_PRODUCER is seen by the ring engine no later
than the cycle in which the APB access completes. Rings are served
round-robin. Only TX_ENABLE = 1 lets transmit descriptors start. A descriptor,
LENGTH 0 included, starts when the block takes it from its ring, which can be
ahead of the message being sent. A started descriptor is sent and completed
whatever TX_ENABLE.

A descriptor fetch that returns an error response stops fetching on that ring.
The descriptors of the beats before the first beat with an error response
count as fetched and are still processed. Fetching resumes from the slot of
that beat after software writes ENABLE to 0 and then to 1. A record write
that returns an error response still advances RING_CONSUMER, because the ring
has no error state. Changing RING_SIZE while descriptors of the ring are in
flight leaves the ring undefined.

3.2 Transmit descriptor
-----------------------

A transmit descriptor names one message. Its fields are listed below.

.. table:: Transmit descriptor

   =====  ========  ===================  ===================================================================================
   Bytes  Bits      Field                Meaning
   =====  ========  ===================  ===================================================================================
   0-7    39:0      SOURCE_ADDRESS       fabric address, or remote address if ZERO_COPY
   0-7    50:48     SOURCE_DOMAIN        domain whose memory is read, if ZERO_COPY
   0-7    56        ZERO_COPY            1: translate SOURCE_ADDRESS with key (SOURCE_DOMAIN, its page) and read permission
   8-15   39:0      DEST_ADDRESS         remote address in the destination domain
   8-15   50:48     DEST_DOMAIN          destination domain
   16-23  15:0      LENGTH               message bytes, 1 to 65535
   24-31  63:0      COOKIE               returned in the record
   =====  ========  ===================  ===================================================================================

Other bits are ignored. The requesting domain is the owner of the ring. For a
ZERO_COPY descriptor the source domain is SOURCE_DOMAIN, otherwise it is the
requesting domain.

3.3 Receive descriptor
----------------------

A receive descriptor is a slot for one receive record. Only its COOKIE (bytes
24 to 31) is used, and it is returned in the record written over the slot.

3.4 Records
-----------

Every record is one 32-byte write (AW ID 1) over the slot of the descriptor it
completes. Its fields are listed below.

.. table:: Record

   =====  ======  ============  ==========================================================
   Bytes  Bits    Field         Meaning
   =====  ======  ============  ==========================================================
   0-3    7:0     STATUS        table 3.4.1
   0-3    10:8    PEER_DOMAIN   transmit: DEST_DOMAIN; receive: the packet's source domain
   0-3    15:12   KIND          0 transmit message, 1 receive message, 2 dropped packet
   0-3    31      DONE          always 1
   4-7    15:0    BYTE_COUNT    low 16 bits of the payload bytes sent or written
   8-15   39:0    ADDRESS       DEST_ADDRESS of the message, or of the dropped packet
   16-23  15:0    SEQUENCE      dropped packet: its SEQUENCE; otherwise 0
   24-31  63:0    COOKIE        COOKIE of the descriptor of this slot
   =====  ======  ============  ==========================================================

Other record bits are 0.

.. table:: 3.4.1 Status codes

   ====  =================  ==============================================================
   Code  Name               Cause
   ====  =================  ==============================================================
   0     OK
   1     READ_SLVERR        a message data read returned SLVERR
   2     READ_DECERR        a message data read returned DECERR
   3     TRANSLATION_FAULT  a ZERO_COPY source page has no mapping with read permission
   4     LENGTH_ERROR       LENGTH is 0
   5     WRITE_ERROR        a receive payload write returned an error response
   6     ABORTED            the message ended with an abort packet
   7     PERMISSION         a packet's destination page has no mapping with write permission
   8     SEQUENCE           the packet failed the sequence check
   9     MALFORMED          the packet broke a rule of section 4.3
   ====  =================  ==============================================================

4. Packets
==========

4.1 Header
----------

Every packet starts with a 16-byte header in bytes 0 to 15 of its first beat.
The payload follows from byte 16. A packet holds at most 256 bytes, so at most
240 payload bytes in eight beats.

.. table:: Packet header

   =====  =====  ===============  =========================================================
   Byte   Bits   Field            Meaning
   =====  =====  ===============  =========================================================
   0      7:0    TYPE             1 DATA, 2 ABORT
   1      0      FIRST            first packet of a message
   1      1      LAST             last packet of a message
   1      2      RESTART          first packet of this source and destination pair since the sender's reset
   2      2:0    SOURCE_DOMAIN    sending domain, the requesting domain also for ZERO_COPY
   2      6:4    DEST_DOMAIN      receiving domain
   3      7:0    LENGTH           payload bytes, 0 to 240
   4-5    15:0   SEQUENCE         packet number of the source and destination pair
   8-12   39:0   DEST_ADDRESS     remote address of the first payload byte
   =====  =====  ===============  =========================================================

Other header bits are 0 on transmit and ignored on receive. A packet has
ceil((16 + LENGTH) / 32) beats. An ABORT packet has LENGTH 0, LAST 1 and one
beat. FIRST is 1 when the ABORT is the first packet of its message, and
DEST_ADDRESS is the remote address after the payload bytes sent.

4.2 Transmit
------------

A message of LENGTH bytes from source address S to destination address D is
sent as DATA packets with consecutive payloads. Each packet's payload ends on
a 32-byte boundary of its destination address unless it ends the message, so a
packet holds the largest payload of at most 240 bytes that ends there. A
packet never crosses a 4 KB page of its destination. A packet covers at most
eight 32-byte rows of its destination, so a last packet that would reach a
ninth row is cut in two. A message aligned to 32 bytes at its destination
therefore sends 224 payload bytes in each full packet. The first packet has
FIRST = 1 and the last LAST = 1.

The source is read in 128-byte aligned blocks, and the first and last reads of
a message ask only for the beats that hold message bytes. A ZERO_COPY source
page is translated with read permission before it is read.

Packets of one message leave in order and are not interleaved with packets of
another message. Messages of one ring leave in descriptor order. Data read from
one source domain is sent in the order in which it was requested, across rings
and zero-copy transfers.

A packet is started only when all its source data has returned with OKAY.
If a read returns an error, or a ZERO_COPY page has no read permission, no
further DATA packet of the message is sent. The message ends with an ABORT
packet, and its record holds the error and the payload bytes sent before it.
Where several beats failed, STATUS is that of the first failing beat in source
order. After a read error, the reads of the rest of the message are still
issued and their data discarded, some after its record is written.
A LENGTH of 0 sends nothing and gives LENGTH_ERROR.

The record of a transmit descriptor is written once its last packet has been
taken by the router.

Each source and destination pair (64 pairs) has its own 16-bit SEQUENCE
counter, which starts at 0 after ``dma_rst_n`` and counts every packet of the
pair, ABORT packets included. The first packet of each pair after
``dma_rst_n`` has RESTART = 1.

4.3 Receive
-----------

The receive stream takes one beat per cycle while ``rx_ready`` is 1. A packet
is dropped as MALFORMED when TYPE is not 1 or 2; when LENGTH is over 240; when
its beat count or last-beat ``rx_bytes`` disagrees with LENGTH; when its
payload would cover more than eight 32-byte destination rows; or when its
payload crosses a 4 KB page of the destination address. An ABORT packet with
LENGTH other than 0 is malformed.

Each source and destination pair has an expected SEQUENCE and a state. After
``dma_rst_n`` every pair is unsynchronized. A well-formed packet is checked
as follows. The rows are read in order, and the first that matches applies.

.. table:: Sequence check

   ==================================  ==============================  ===============================================
   Condition                           Result                          Expected number afterwards
   ==================================  ==============================  ===============================================
   RESTART = 1                         accepted                        SEQUENCE + 1, pair synchronized and not waiting
   unsynchronized, FIRST = 1           accepted                        SEQUENCE + 1
   unsynchronized, FIRST = 0           discarded                       SEQUENCE + 1, pair waits for FIRST
   waiting for FIRST, FIRST = 0        discarded                       SEQUENCE + 1
   SEQUENCE equals expected            accepted                        SEQUENCE + 1
   SEQUENCE differs from expected      dropped as SEQUENCE             SEQUENCE + 1, pair waits for FIRST
   ==================================  ==============================  ===============================================

A packet with FIRST = 1 that is accepted ends the wait. A packet that is
dropped or discarded writes nothing. A dropped packet is counted and reported
by a record of KIND 2 in the receive ring of its destination domain. A
discarded packet is counted in DROP_SEQUENCE and not reported. A malformed
packet is counted and reported, and also advances the expected number when
its SEQUENCE matches.

An accepted DATA packet's destination page is translated with key
(SOURCE_DOMAIN, page of DEST_ADDRESS) and write permission, whatever its
LENGTH. If that fails the packet is dropped as PERMISSION. Otherwise its
payload is written to the local address in one AXI burst, and a packet of
LENGTH 0 writes nothing. Bursts are issued in packet arrival order.

A message is the run of accepted packets of a pair from FIRST to LAST. Its
record (KIND 1) is written once every write of the message has its response.
Its STATUS is OK, or the first of PERMISSION, WRITE_ERROR and MALFORMED met by
a packet of the message, or ABORTED when an ABORT packet ends a message that
met none of them. An ABORT ends its message whatever its LAST bit. BYTE_COUNT
is the sum of the payload bytes written. Records of one receive ring are
written in the order in which the block decides them. A message's record is
decided when its LAST or ABORT packet is accepted, a KIND 2 record when its
packet is dropped.

A record takes the next fetched descriptor of its ring. It waits while a fetch
of the ring is in flight, or while a descriptor is posted on a ring that is
enabled and has not stopped on a fetch error. Otherwise it is lost and
DROP_NOTIFY counts it.

The rules below complete the table.

- An accepted packet outside an open message (RESTART with FIRST = 0, or any
  packet after a malformed FIRST) writes nothing and makes no record.
- A FIRST packet that arrives while a message of its pair is open ends the open
  message without a record.
- A RESTART packet, or a malformed FIRST, ends an open message of its pair
  without a record. A SEQUENCE drop does the same.
- A malformed packet other than a FIRST whose SEQUENCE is the expected one
  gives the open message of its pair STATUS MALFORMED and does not end it.
- The KIND 2 record of a malformed packet takes SEQUENCE and DEST_ADDRESS from
  the header bytes as they arrived, bytes above ``rx_bytes`` included.
- BYTE_COUNT counts the bytes of bursts whose write response was an error too.
- The lookup of a packet may be made, and a walk may read the window table,
  before the sequence check decides to discard or drop the packet.
- A RESTART packet that is lost lets the sender's next packet meet an expected
  number left from before the sender's reset. If the numbers happen to agree,
  the message is accepted without its first packet. The stream is taken to be
  lossless, and this case is not detected.

5. Translation
==============

5.1 Window table
----------------

The window table lies at WINDOW_BASE and holds 2^WINDOW_SIZE 8-byte entries
for each domain. The entry for key (domain s, remote page P) is at

    WINDOW_BASE + 8 * (s * 2^WINDOW_SIZE + (P mod 2^WINDOW_SIZE))

and has the fields below. A mapping exists only if VALID is 1 and REMOTE_PAGE
equals P. A window read that returns an error response gives no mapping.

.. table:: Window table entry

   =====  ============  ========================================
   Bits   Field         Meaning
   =====  ============  ========================================
   0      VALID
   1      READ          reads allowed
   2      WRITE         writes allowed
   31:4   REMOTE_PAGE   page number P of the key
   59:32  LOCAL_PAGE    fabric page number
   =====  ============  ========================================

Other bits are ignored. The local address of remote address A is
LOCAL_PAGE * 4096 + (A mod 4096).

5.2 Translation cache
---------------------

Translations are cached in 1,024 entries, four ways of 256 sets. The set of
key (domain s, page P) is P bits 7 to 0 with bits 7 to 5 XORed with s. A cached
translation is not read from the window table again until a fill of its set
evicts it (tree pseudo-LRU over the four ways) or INVALIDATE removes it, so
software sees the cache only through the window-table reads and INVALIDATE.
A fill takes the way that the tree points to, even where another way of the
set holds no translation. A window read that gives no mapping is not cached,
so the next lookup of the key reads the table again.
After ``dma_rst_n`` the cache is cleared, which takes about 260 ``dma_clk``
cycles. STATUS.INIT_BUSY is 1 and ``rx_ready`` is 0 until it ends, so no
translation survives a reset.

Two lookups of one key or one set give the same result as if they had been
made one after the other. A lookup that meets a fill of its key gets the new
mapping.

5.3 Invalidate
--------------

Software changes the window table first and then writes INVALIDATE with a
domain. The block removes the cached translation of (domain, INVALIDATE_PAGE),
and STATUS.INVALIDATE_BUSY is 1 until no access that used a translation taken
before the write can still reach the fabric: every such write has its response
and every such read its last data beat. From then on, every access uses the
window table as changed. A write of INVALIDATE while INVALIDATE_BUSY is 1 is
ignored. An invalidate written while the cache is being cleared after reset
stays busy until the clear ends.

6. Resets
=========

Each clock domain can be reset alone.

- ``dma_rst_n`` resets every register, ring index, counter and state of the
  ``dma_clk`` domain, and is the interface reset of the AXI port and both
  streams, so their partners must be reset with it. From the edge at which it
  asserts, ``axi_*valid``, ``axi_rready``, ``axi_bready``, ``tx_valid`` and
  ``rx_ready`` are 0, so no beat moves at that edge or during the reset. After
  it ends, the translation cache is cleared (section 5.2) and every sequence
  pair restarts (sections 4.2 and 4.3).
- ``apb_rst_n`` resets the APB side of the bridge. An access cut by it may or
  may not have taken effect. The ``dma_clk`` side is not disturbed.
- ``link_rst_n`` clears the pass-through stages.

Outputs that carry a handshake (every ``*valid`` and ``*ready`` output), the
APB response and the tunnel outputs have known values from the first edge of
reset. The other fields of an AXI channel or stream (address, ID, length,
strobe, last, byte count and data) are defined only while their valid is 1,
and may be unknown in simulation before the first beat.

An APB access during a ``dma_clk`` reset, or just after it (section 1.4),
ends with ``apb_pslverr``.
