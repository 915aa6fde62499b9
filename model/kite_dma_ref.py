#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# kite_dma_ref.py  Transaction-level reference model of Kite-DMA
# ----------------------------------------------------------------------------

import dataclasses

# ----------------------------------------------------------------------------
# Formats
# ----------------------------------------------------------------------------
PAGE_BYTES = 4096
ROW_BYTES = 32
HEADER_BYTES = 16
MAX_PAYLOAD = 240
MAX_ROWS = 8
DOMAINS = 8

TYPE_DATA = 1
TYPE_ABORT = 2

FLAG_FIRST = 1
FLAG_LAST = 2
FLAG_RESTART = 4

RESP_OKAY = 0
RESP_SLVERR = 2
RESP_DECERR = 3

STATUS_OK = 0
STATUS_READ_SLVERR = 1
STATUS_READ_DECERR = 2
STATUS_TRANSLATION_FAULT = 3
STATUS_LENGTH_ERROR = 4
STATUS_WRITE_ERROR = 5
STATUS_ABORTED = 6
STATUS_PERMISSION = 7
STATUS_SEQUENCE = 8
STATUS_MALFORMED = 9

KIND_TRANSMIT = 0
KIND_RECEIVE = 1
KIND_DROPPED = 2

# Register map
IDENTITY = 0x000
CONTROL = 0x004
STATUS = 0x008
WINDOW_BASE_LO = 0x00C
WINDOW_BASE_HI = 0x010
WINDOW_SIZE = 0x014
INVALIDATE_PAGE = 0x018
INVALIDATE = 0x01C
AXI_ATTRIBUTE = 0x020
DROP_SEQUENCE = 0x030
DROP_PERMISSION = 0x034
DROP_MALFORMED = 0x038
DROP_NOTIFY = 0x03C

RING_BASE_LO = 0x00
RING_BASE_HI = 0x04
RING_SIZE = 0x08
RING_CONTROL = 0x0C
RING_PRODUCER = 0x10
RING_CONSUMER = 0x14

IDENTITY_VALUE = 0x4B440100
AXI_ATTRIBUTE_RESET = 0x00003003


def ring_register(ring, offset):
    return 0x100 + 0x20 * ring + offset


def pattern(address):
    """Byte of the fabric's fill pattern (and of receive payloads) at an address."""
    product = ((address & 0xFFFFFFFF) * 0x9E3779B1) & 0xFFFFFFFF
    return ((product >> 24) ^ (address >> 32)) & 0xFF


def page_of(address):
    return (address >> 12) & 0xFFFFFFF


# ----------------------------------------------------------------------------
# Packets and records
# ----------------------------------------------------------------------------
@dataclasses.dataclass
class Packet:
    kind: int
    flags: int
    source: int
    dest: int
    length: int
    sequence: int
    address: int
    # transmit: list of (local source address, bytes); receive: payload pattern origin
    segments: list = dataclasses.field(default_factory=list)
    origin: int = 0
    beats: int = -1
    last_bytes: int = -1
    alternate_address: int = -1
    data_domain: int = -1

    @property
    def first(self):
        return bool(self.flags & FLAG_FIRST)

    @property
    def last(self):
        return bool(self.flags & FLAG_LAST)

    @property
    def restart(self):
        return bool(self.flags & FLAG_RESTART)

    def natural_beats(self):
        return (HEADER_BYTES + self.length + ROW_BYTES - 1) // ROW_BYTES

    def natural_last_bytes(self):
        return HEADER_BYTES + self.length - ROW_BYTES * (self.natural_beats() - 1)

    def header(self):
        data = bytearray(HEADER_BYTES)
        data[0] = self.kind & 0xFF
        data[1] = self.flags & 0x7
        data[2] = (self.source & 7) | ((self.dest & 7) << 4)
        data[3] = self.length & 0xFF
        data[4:6] = (self.sequence & 0xFFFF).to_bytes(2, "little")
        data[8:13] = (self.address & 0xFFFFFFFFFF).to_bytes(5, "little")
        return bytes(data)


@dataclasses.dataclass
class Record:
    ring: int
    status: int
    peer: int
    kind: int
    byte_count: int
    address: int
    sequence: int = 0
    cookie: int = 0
    slot: int = -1
    any_bytes: bool = False
    message: int = 0

    def encode(self):
        word = (self.status & 0xFF) | ((self.peer & 7) << 8) | ((self.kind & 0xF) << 12) | (1 << 31)
        data = bytearray(32)
        data[0:4] = word.to_bytes(4, "little")
        data[4:8] = (self.byte_count & 0xFFFF).to_bytes(4, "little")
        data[8:16] = (self.address & 0xFFFFFFFFFF).to_bytes(8, "little")
        data[16:24] = (self.sequence & 0xFFFF).to_bytes(8, "little")
        data[24:32] = (self.cookie & 0xFFFFFFFFFFFFFFFF).to_bytes(8, "little")
        return bytes(data)


@dataclasses.dataclass
class Write:
    local: int
    length: int
    origin: int
    alternate: int = -1
    error: int = RESP_OKAY
    message: int = 0


def transmit_descriptor(source, destination, dest_domain, length, cookie,
                        zero_copy=False, source_domain=0):
    data = bytearray(32)
    word0 = (source & 0xFFFFFFFFFF) | ((source_domain & 7) << 48) | (int(zero_copy) << 56)
    word1 = (destination & 0xFFFFFFFFFF) | ((dest_domain & 7) << 48)
    data[0:8] = word0.to_bytes(8, "little")
    data[8:16] = word1.to_bytes(8, "little")
    data[16:24] = (length & 0xFFFF).to_bytes(8, "little")
    data[24:32] = (cookie & 0xFFFFFFFFFFFFFFFF).to_bytes(8, "little")
    return bytes(data)


def receive_descriptor(cookie):
    return bytes(24) + (cookie & 0xFFFFFFFFFFFFFFFF).to_bytes(8, "little")


def window_entry(remote_page, local_page, read=True, write=True, valid=True):
    return (int(valid) | (int(read) << 1) | (int(write) << 2)
            | ((remote_page & 0xFFFFFFF) << 4) | ((local_page & 0xFFFFFFF) << 32))


# ----------------------------------------------------------------------------
# Message cutting
# ----------------------------------------------------------------------------
def cut_message(destination, length):
    """Payload pieces (offset, bytes) of a message, by the transmit rule."""
    pieces = []
    offset = 0
    while offset < length:
        address = destination + offset
        remaining = length - offset
        page_end = (address // PAGE_BYTES + 1) * PAGE_BYTES
        limit = min(MAX_PAYLOAD, page_end - address)
        if remaining <= limit and rows_covered(address, remaining) <= MAX_ROWS:
            size = remaining
        else:
            size = ((address + limit) // ROW_BYTES) * ROW_BYTES - address
        pieces.append((offset, size))
        offset += size
    return pieces


def rows_covered(address, length):
    if length == 0:
        return 0
    return (address + length - 1) // ROW_BYTES - address // ROW_BYTES + 1


# ----------------------------------------------------------------------------
# Fabric memory as the model sees it
# ----------------------------------------------------------------------------
class Fabric:
    def __init__(self):
        self.bytes = {}
        self.read_faults = []
        self.write_faults = []

    def write(self, address, data):
        for index, value in enumerate(data):
            self.bytes[address + index] = value

    def read(self, address, count):
        return bytes(self.bytes.get(address + index, pattern(address + index)) for index in range(count))

    def read_fault(self, address, count):
        """Response of the first failing 32-byte beat, in address order."""
        beat_end = (address + count + 31) & ~31
        for beat in range(address & ~31, beat_end, ROW_BYTES):
            for start, size, response in self.read_faults:
                if beat < start + size and start < beat + ROW_BYTES:
                    return response
        return RESP_OKAY

    def write_fault(self, address, count):
        for start, size, response in self.write_faults:
            if address < start + size and start < address + count:
                return response
        return RESP_OKAY


# ----------------------------------------------------------------------------
# Block model
# ----------------------------------------------------------------------------
class Ring:
    def __init__(self):
        self.base = 0
        self.log2 = 2
        self.enable = 0
        self.producer = 0
        self.consumer = 0
        self.settled = 0
        self.cookies = {}

    @property
    def size(self):
        return 1 << self.log2

    def posted(self):
        return (self.producer - self.consumer) % self.size


@dataclasses.dataclass
class PairState:
    synchronized: bool = False
    expected: int = 0
    waiting: bool = False
    message: dict = None


class KiteDma:
    def __init__(self, fabric=None):
        self.fabric = fabric if fabric is not None else Fabric()
        # Message numbers run on across resets, so the testbench keys stay unique
        self.messages = 0
        self.reset()

    def reset(self):
        self.control = 0
        self.window_base = 0
        self.window_size = 0
        self.invalidate_page = 0
        self.axi_attribute = AXI_ATTRIBUTE_RESET
        self.drop_sequence = 0
        self.drop_permission = 0
        self.drop_malformed = 0
        self.drop_notify = 0
        self.rings = [Ring() for _ in range(16)]
        self.transmit_sequence = {}
        self.receive_pairs = {}

    # Registers
    def register_write(self, address, data):
        address &= 0xFFC
        if address == CONTROL:
            self.control = data & 3
        elif address == WINDOW_BASE_LO:
            self.window_base = (self.window_base & ~0xFFFFF000) | (data & 0xFFFFF000)
        elif address == WINDOW_BASE_HI:
            self.window_base = (self.window_base & 0xFFFFFFFF) | ((data & 0xFF) << 32)
        elif address == WINDOW_SIZE:
            self.window_size = data & 0xF
        elif address == INVALIDATE_PAGE:
            self.invalidate_page = data & 0xFFFFFFF
        elif address == AXI_ATTRIBUTE:
            self.axi_attribute = data & 0x7F7F
        elif 0x100 <= address < 0x300:
            ring = self.rings[(address - 0x100) // 0x20]
            offset = address & 0x1F
            if offset == RING_BASE_LO and not ring.enable:
                ring.base = (ring.base & ~0xFFFFFF80) | (data & 0xFFFFFF80)
            elif offset == RING_BASE_HI and not ring.enable:
                ring.base = (ring.base & 0xFFFFFFFF) | ((data & 0xFF) << 32)
            elif offset == RING_SIZE and not ring.enable:
                ring.log2 = min(max(data & 0xF, 2), 12)
                ring.producer %= ring.size
                ring.consumer %= ring.size
                ring.settled %= ring.size
            elif offset == RING_CONTROL:
                ring.enable = data & 1
            elif offset == RING_PRODUCER:
                ring.producer = data % ring.size

    def register_read(self, address):
        """Value read, or None for an access that ends with an error."""
        address &= 0xFFC
        fixed = {
            IDENTITY: IDENTITY_VALUE,
            CONTROL: self.control,
            STATUS: 0,
            WINDOW_BASE_LO: self.window_base & 0xFFFFF000,
            WINDOW_BASE_HI: (self.window_base >> 32) & 0xFF,
            WINDOW_SIZE: self.window_size,
            INVALIDATE_PAGE: self.invalidate_page,
            INVALIDATE: 0,
            AXI_ATTRIBUTE: self.axi_attribute,
            DROP_SEQUENCE: self.drop_sequence & 0xFFFF,
            DROP_PERMISSION: self.drop_permission & 0xFFFF,
            DROP_MALFORMED: self.drop_malformed & 0xFFFF,
            DROP_NOTIFY: self.drop_notify & 0xFFFF,
        }
        if address in fixed:
            return fixed[address]
        if 0x100 <= address < 0x300:
            ring = self.rings[(address - 0x100) // 0x20]
            offset = address & 0x1F
            values = {
                RING_BASE_LO: ring.base & 0xFFFFFF80,
                RING_BASE_HI: (ring.base >> 32) & 0xFF,
                RING_SIZE: ring.log2,
                RING_CONTROL: ring.enable,
                RING_PRODUCER: ring.producer,
                RING_CONSUMER: ring.consumer,
            }
            return values.get(offset)
        return None

    # Translation
    def window_log2(self):
        return min(self.window_size, 12)

    def window_entry_address(self, domain, page):
        entries = 1 << self.window_log2()
        return self.window_base + 8 * (domain * entries + (page % entries))

    def translate(self, domain, page, need_write):
        address = self.window_entry_address(domain, page)
        if self.fabric.read_fault(address, 8) != RESP_OKAY:
            return None
        entry = int.from_bytes(self.fabric.read(address, 8), "little")
        valid = entry & 1
        allowed = (entry >> 2) & 1 if need_write else (entry >> 1) & 1
        if not valid or not allowed or ((entry >> 4) & 0xFFFFFFF) != page:
            return None
        return (entry >> 32) & 0xFFFFFFF

    # Transmit
    def next_sequence(self, pair):
        count = self.transmit_sequence.get(pair)
        restart = count is None
        if restart:
            count = 0
        self.transmit_sequence[pair] = (count + 1) & 0xFFFF
        return count, restart

    def source_segments(self, address, count, zero_copy, domain):
        """Local pieces of remote source bytes, or a status on failure."""
        segments = []
        while count:
            size = min(count, PAGE_BYTES - address % PAGE_BYTES)
            if zero_copy:
                local_page = self.translate(domain, page_of(address), need_write=False)
                if local_page is None:
                    return None, STATUS_TRANSLATION_FAULT
                local = local_page * PAGE_BYTES + address % PAGE_BYTES
            else:
                local = address & 0xFFFFFFFFFF
            response = self.fabric.read_fault(local, size)
            if response == RESP_SLVERR:
                return None, STATUS_READ_SLVERR
            if response == RESP_DECERR:
                return None, STATUS_READ_DECERR
            segments.append((local, size))
            address += size
            count -= size
        return segments, STATUS_OK

    def transmit(self, domain, descriptor):
        """Packets and the record of one transmit descriptor of ring 2*domain."""
        word0 = int.from_bytes(descriptor[0:8], "little")
        word1 = int.from_bytes(descriptor[8:16], "little")
        source = word0 & 0xFFFFFFFFFF
        zero_copy = (word0 >> 56) & 1
        source_domain = (word0 >> 48) & 7 if zero_copy else domain
        destination = word1 & 0xFFFFFFFFFF
        dest_domain = (word1 >> 48) & 7
        length = int.from_bytes(descriptor[16:18], "little")
        cookie = int.from_bytes(descriptor[24:32], "little")
        record = Record(ring=2 * domain, status=STATUS_OK, peer=dest_domain, kind=KIND_TRANSMIT,
                        byte_count=0, address=destination, cookie=cookie)
        packets = []
        spans = []
        if length == 0:
            record.status = STATUS_LENGTH_ERROR
            return packets, record, spans
        pair = (domain, dest_domain)
        sent = 0
        for offset, size in cut_message(destination, length):
            segments, status = self.source_segments(source + offset, size, zero_copy, source_domain)
            if status != STATUS_OK:
                record.status = status
                break
            sequence, restart = self.next_sequence(pair)
            flags = (FLAG_FIRST if offset == 0 else 0) | (FLAG_LAST if offset + size == length else 0)
            flags |= FLAG_RESTART if restart else 0
            packets.append(Packet(TYPE_DATA, flags, domain, dest_domain, size, sequence,
                                  destination + offset, segments=segments, data_domain=source_domain))
            spans.extend(segments)
            sent += size
        if record.status != STATUS_OK:
            sequence, restart = self.next_sequence(pair)
            flags = FLAG_LAST | (FLAG_FIRST if sent == 0 else 0) | (FLAG_RESTART if restart else 0)
            packets.append(Packet(TYPE_ABORT, flags, domain, dest_domain, 0, sequence,
                                  destination + sent, alternate_address=destination))
            # Reads ahead of the failure may still be issued, so the rest of the source is allowed
            spans.extend(self.readable_rest(source + sent, length - sent, zero_copy, source_domain))
        record.byte_count = sent
        return packets, record, spans

    def readable_rest(self, address, count, zero_copy, domain):
        spans = []
        while count > 0:
            size = min(count, PAGE_BYTES - address % PAGE_BYTES)
            if zero_copy:
                local_page = self.translate(domain, page_of(address), need_write=False)
                if local_page is not None:
                    spans.append((local_page * PAGE_BYTES + address % PAGE_BYTES, size))
            else:
                spans.append((address, size))
            address += size
            count -= size
        return spans

    # Receive
    def malformed(self, packet):
        beats = packet.beats if packet.beats >= 0 else packet.natural_beats()
        last_bytes = packet.last_bytes if packet.last_bytes >= 0 else packet.natural_last_bytes()
        if packet.kind not in (TYPE_DATA, TYPE_ABORT):
            return True
        if packet.length > MAX_PAYLOAD:
            return True
        if beats != packet.natural_beats() or last_bytes != packet.natural_last_bytes():
            return True
        if rows_covered(packet.address, packet.length) > MAX_ROWS:
            return True
        if packet.length and packet.address % PAGE_BYTES + packet.length > PAGE_BYTES:
            return True
        if packet.kind == TYPE_ABORT and packet.length != 0:
            return True
        return False

    def receive_record(self, record):
        """Place a receive record in its ring, or count it as lost."""
        ring = self.rings[record.ring]
        if ring.posted() == 0:
            self.drop_notify += 1
            return None
        record.cookie = ring.cookies.get(ring.consumer, 0)
        record.slot = ring.consumer
        ring.consumer = (ring.consumer + 1) % ring.size
        return record

    def dropped(self, packet, status):
        return Record(ring=2 * packet.dest + 1, status=status, peer=packet.source, kind=KIND_DROPPED,
                      byte_count=0, address=packet.address, sequence=packet.sequence)

    def receive(self, packet):
        """Writes and records that one receive packet causes."""
        writes = []
        records = []
        pair = (packet.source, packet.dest)
        state = self.receive_pairs.setdefault(pair, PairState())

        if self.malformed(packet):
            self.drop_malformed += 1
            records.append(self.dropped(packet, STATUS_MALFORMED))
            if state.synchronized and packet.sequence == state.expected:
                state.expected = (state.expected + 1) & 0xFFFF
                if state.message is not None and not packet.first and state.message["status"] == STATUS_OK:
                    state.message["status"] = STATUS_MALFORMED
            # A malformed FIRST ends the open message, whatever its number
            if packet.first:
                state.message = None
            return writes, self.place(records)

        accepted = False
        if packet.restart:
            accepted = True
            state.waiting = False
            # The open message ends without a record
            state.message = None
        elif not state.synchronized:
            accepted = packet.first
            state.waiting = not packet.first
        elif state.waiting and not packet.first:
            accepted = False
        elif packet.sequence == state.expected:
            accepted = True
            state.waiting = False
        else:
            self.drop_sequence += 1
            records.append(self.dropped(packet, STATUS_SEQUENCE))
            state.waiting = True
            state.synchronized = True
            state.expected = (packet.sequence + 1) & 0xFFFF
            # The open message ends without a record
            state.message = None
            return writes, self.place(records)
        if not accepted and not packet.restart:
            self.drop_sequence += 1
        state.synchronized = True
        state.expected = (packet.sequence + 1) & 0xFFFF
        if not accepted:
            return writes, self.place(records)

        # A FIRST ends any open message of the pair without a record
        if packet.first:
            self.messages += 1
            state.message = dict(address=packet.address, status=STATUS_OK, bytes=0, any_bytes=False,
                                 number=self.messages)
        message = state.message
        if message is None:
            return writes, self.place(records)

        if packet.kind == TYPE_ABORT:
            if message["status"] == STATUS_OK:
                message["status"] = STATUS_ABORTED
        else:
            local_page = self.translate(packet.source, page_of(packet.address), need_write=True)
            if local_page is None:
                self.drop_permission += 1
                records.append(self.dropped(packet, STATUS_PERMISSION))
                if message["status"] == STATUS_OK:
                    message["status"] = STATUS_PERMISSION
            elif packet.length:
                local = local_page * PAGE_BYTES + packet.address % PAGE_BYTES
                error = self.fabric.write_fault(local, packet.length)
                writes.append(Write(local, packet.length, packet.origin, error=error, message=message["number"]))
                if error != RESP_OKAY:
                    if message["status"] == STATUS_OK:
                        message["status"] = STATUS_WRITE_ERROR
                    message["any_bytes"] = True
                else:
                    message["bytes"] += packet.length

        if packet.last or packet.kind == TYPE_ABORT:
            records.append(Record(ring=2 * packet.dest + 1, status=message["status"], peer=packet.source,
                                  kind=KIND_RECEIVE, byte_count=message["bytes"], address=message["address"],
                                  any_bytes=message["any_bytes"], message=message["number"]))
            state.message = None
        return writes, self.place(records)

    def place(self, records):
        placed = []
        for record in records:
            result = self.receive_record(record)
            if result is not None:
                placed.append(result)
        return placed

    def complete_transmit(self, ring_index, record):
        ring = self.rings[ring_index]
        record.slot = ring.consumer
        ring.consumer = (ring.consumer + 1) % ring.size
        return record


# ----------------------------------------------------------------------------
# Transmit stream rules
# ----------------------------------------------------------------------------
def check_transmit_stream(packets):
    """Rules of a transmit packet stream; raises on the first broken one."""
    pairs = {}
    for packet in packets:
        if packet.length > MAX_PAYLOAD:
            raise ValueError("payload over 240 bytes")
        if packet.length and packet.address % PAGE_BYTES + packet.length > PAGE_BYTES:
            raise ValueError("packet crosses a 4 KB page of its destination")
        if rows_covered(packet.address, packet.length) > MAX_ROWS:
            raise ValueError("packet covers more than eight rows")
        if packet.kind == TYPE_DATA and not packet.last and (packet.address + packet.length) % ROW_BYTES:
            raise ValueError("inner packet does not end on a 32-byte boundary")
        pair = (packet.source, packet.dest)
        expected = pairs.get(pair)
        if expected is None:
            if not packet.restart or packet.sequence != 0:
                raise ValueError("first packet of a pair without RESTART at sequence 0")
        elif packet.sequence != expected or packet.restart:
            raise ValueError("sequence out of order")
        pairs[pair] = (packet.sequence + 1) & 0xFFFF
    return True


# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------
def self_test():
    """Worked examples of the interface rules; returns the list of failures."""
    failures = []

    def check(name, value, expected):
        if value != expected:
            failures.append("%s: %r, expected %r" % (name, value, expected))

    # Packet cutting
    check("aligned message", [size for _, size in cut_message(0x1000, 1000)], [224, 224, 224, 224, 104])
    check("offset 24", [size for _, size in cut_message(0x1018, 500)], [232, 224, 44])
    check("page end", [size for _, size in cut_message(0x1F80, 300)], [128, 172])
    check("short message", cut_message(0x2005, 7), [(0, 7)])
    check("late one-packet message", cut_message(0x101F, 227), [(0, 225), (225, 2)])
    check("eight rows whole", cut_message(0x1010, 240), [(0, 240)])
    check("late page end", cut_message(0x1F1F, 225), [(0, 225)])
    messages = [(0x10F8, 5000), (0x3FF1, 240), (0x7, 65535)]
    for row in (0x5040, 0x5F20):
        messages.extend((row + offset, length) for offset in range(ROW_BYTES) for length in range(1, 301))
    for destination, length in messages:
        pieces = cut_message(destination, length)
        check("pieces cover %x+%d" % (destination, length), sum(size for _, size in pieces), length)
        for offset, size in pieces:
            address = destination + offset
            if size > MAX_PAYLOAD or rows_covered(address, size) > MAX_ROWS or \
                    address // PAGE_BYTES != (address + size - 1) // PAGE_BYTES:
                failures.append("piece %x+%d of %x+%d breaks a packet rule" % (address, size, destination, length))
            elif offset + size < length and (address + size) % ROW_BYTES:
                failures.append("piece %x+%d of %x+%d ends inside a row" % (address, size, destination, length))

    # Malformed receive packets
    model = KiteDma()
    check("nine rows", model.malformed(Packet(TYPE_DATA, 3, 0, 1, 240, 0, 0x10F8)), True)
    check("eight rows", model.malformed(Packet(TYPE_DATA, 3, 0, 1, 232, 0, 0x1018)), False)
    check("page crossing", model.malformed(Packet(TYPE_DATA, 3, 0, 1, 100, 0, 0x1FC0)), True)
    check("long abort", model.malformed(Packet(TYPE_ABORT, 3, 0, 1, 8, 0, 0x1000)), True)
    check("beat count", model.malformed(Packet(TYPE_DATA, 3, 0, 1, 40, 0, 0x1000, beats=3)), True)

    # Window entry address and translation
    model.window_base = 0x12000_0000
    model.window_size = 6
    check("window entry", model.window_entry_address(3, 0x0ABC041), 0x12000_0000 + 8 * (3 * 64 + 1))
    model.fabric.write(model.window_entry_address(3, 0x0ABC041),
                       window_entry(0x0ABC041, 0x77, write=False).to_bytes(8, "little"))
    check("read mapping", model.translate(3, 0x0ABC041, need_write=False), 0x77)
    check("write refused", model.translate(3, 0x0ABC041, need_write=True), None)
    check("alias refused", model.translate(3, 0x0ABC001, need_write=False), None)

    # Sequence check: unsynchronized, lost packet, restart
    model = KiteDma()
    for source in range(8):
        model.fabric.write(model.window_entry_address(source, 0x5),
                           window_entry(0x5, 0x99).to_bytes(8, "little"))
    model.rings[3].producer = 8
    outcomes = []
    steps = ((5, FLAG_FIRST), (6, 0), (8, 0), (9, 0), (10, FLAG_FIRST | FLAG_LAST), (0, FLAG_RESTART | FLAG_FIRST))
    for sequence, flags in steps:
        writes, _ = model.receive(Packet(TYPE_DATA, flags, 2, 1, 32, sequence, 0x5000))
        outcomes.append(len(writes))
    check("sequence outcomes", outcomes, [1, 1, 0, 0, 1, 1])
    check("sequence drops", model.drop_sequence, 2)

    # A malformed FIRST and a RESTART end the open message without a record
    model.rings[5].producer = 3
    results = []
    for kind, flags, sequence in ((TYPE_DATA, FLAG_RESTART | FLAG_FIRST | FLAG_LAST, 5), (TYPE_DATA, FLAG_FIRST, 6),
                                  (9, FLAG_FIRST, 7), (TYPE_DATA, FLAG_LAST, 8),
                                  (TYPE_DATA, FLAG_FIRST, 9), (TYPE_DATA, FLAG_RESTART, 100),
                                  (TYPE_DATA, FLAG_LAST, 101)):
        writes, records = model.receive(Packet(kind, flags, 3, 2, 40, sequence, 0x5000))
        results.append((len(writes), [(record.kind, record.status) for record in records]))
    check("message ends", results, [(1, [(1, STATUS_OK)]), (1, []), (0, [(2, STATUS_MALFORMED)]), (0, []),
                                     (1, []), (0, []), (0, [])])

    # A FIRST on an open message and a SEQUENCE drop end it without a record
    model = KiteDma()
    model.fabric.write(model.window_entry_address(6, 0x5), window_entry(0x5, 0x99).to_bytes(8, "little"))
    model.rings[7].producer = 3
    results = []
    for flags, sequence in ((FLAG_RESTART | FLAG_FIRST, 0), (FLAG_FIRST, 1), (FLAG_LAST, 2), (FLAG_FIRST, 3),
                            (0, 5), (FLAG_LAST, 6), (FLAG_FIRST | FLAG_LAST, 7)):
        writes, records = model.receive(Packet(TYPE_DATA, flags, 6, 3, 32, sequence, 0x5000 + 0x40 * sequence))
        results.append((len(writes), [(record.kind, record.status, record.byte_count, record.address)
                                      for record in records]))
    check("open message cut", results, [(1, []), (1, []), (1, [(1, STATUS_OK, 64, 0x5040)]), (1, []),
                                        (0, [(2, STATUS_SEQUENCE, 0, 0x5140)]), (0, []),
                                        (1, [(1, STATUS_OK, 32, 0x51C0)])])
    check("open message cut drops", model.drop_sequence, 2)

    # A DATA packet of LENGTH 0 needs write permission
    model = KiteDma()
    model.window_size = 4
    model.rings[5].log2 = 4
    model.rings[5].producer = 8
    model.fabric.write(model.window_entry_address(4, 0x6), window_entry(0x6, 0x98).to_bytes(8, "little"))
    model.fabric.write(model.window_entry_address(4, 0x7), window_entry(0x7, 0x99, valid=False).to_bytes(8, "little"))
    model.fabric.write(model.window_entry_address(4, 0x8), window_entry(0x8, 0x9A, write=False).to_bytes(8, "little"))
    results = []
    for sequence, page in enumerate((0x6, 0x7, 0x8)):
        flags = FLAG_FIRST | FLAG_LAST | (FLAG_RESTART if sequence == 0 else 0)
        writes, records = model.receive(Packet(TYPE_DATA, flags, 4, 2, 0, sequence, page * PAGE_BYTES))
        results.append((len(writes), [(record.kind, record.status, record.byte_count) for record in records]))
    check("empty packets", results, [(0, [(1, STATUS_OK, 0)]),
                                     (0, [(2, STATUS_PERMISSION, 0), (1, STATUS_PERMISSION, 0)]),
                                     (0, [(2, STATUS_PERMISSION, 0), (1, STATUS_PERMISSION, 0)])])
    check("empty packet drops", model.drop_permission, 2)

    # Indices keep their value modulo a smaller ring
    model.register_write(ring_register(2, RING_SIZE), 5)
    model.register_write(ring_register(2, RING_PRODUCER), 30)
    model.rings[2].consumer = 30
    model.register_write(ring_register(2, RING_SIZE), 3)
    check("resized indices", (model.register_read(ring_register(2, RING_PRODUCER)),
                              model.register_read(ring_register(2, RING_CONSUMER))), (6, 6))
    check("resized slot", model.complete_transmit(2, Record(2, 0, 0, 0, 0, 0)).slot, 6)

    # Transmit stream of one message with a read error in its second block
    model = KiteDma()
    model.fabric.read_faults.append((0x2_0000_0080, 128, RESP_SLVERR))
    first, record, _ = model.transmit(1, transmit_descriptor(0x2_0000_0000, 0x9000, 4, 600, 7))
    check("error packets", [(packet.kind, packet.length) for packet in first], [(TYPE_ABORT, 0)])
    check("error record", (record.status, record.byte_count), (STATUS_READ_SLVERR, 0))
    second, record, _ = model.transmit(1, transmit_descriptor(0x2_0000_1000, 0x9000, 4, 600, 8))
    check("clean stream", check_transmit_stream(first + second), True)
    check("clean record", (record.status, record.byte_count), (STATUS_OK, 600))
    model.fabric.read_faults[:] = [(0x2_0000_2060, 32, RESP_SLVERR), (0x2_0000_2020, 32, RESP_DECERR)]
    _, record, _ = model.transmit(1, transmit_descriptor(0x2_0000_2000, 0xA000, 4, 128, 9))
    check("first failing beat", record.status, STATUS_READ_DECERR)
    check("record encoding", Record(3, 9, 2, 2, 0, 0x1234, 5, 0xAB).encode()[0:4],
          bytes([9, 0x22, 0, 0x80]))
    return failures


def main():
    import argparse
    parser = argparse.ArgumentParser()
    parser.add_argument("--self-test", action="store_true")
    arguments = parser.parse_args()
    if arguments.self_test:
        failures = self_test()
        for failure in failures:
            print("FAIL " + failure)
        print("self-test %s" % ("failed" if failures else "passed"))
        return 1 if failures else 0
    parser.print_help()
    return 0


if __name__ == "__main__":
    raise SystemExit(main())
