#!/usr/bin/env python3
# ============================================================================
# iwb_model.py : Marlin-IWB reference model
# ============================================================================

CELL_BYTES    = 64
BEAT_BYTES    = 16
STAGE_DEPTH   = 64
PORTS         = 8
SLOTS         = 4
BANKS         = 8
MAX_ENDS      = 2

# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------

REG_CTRL      = 0x000
REG_SLOT      = 0x004
REG_WATER     = 0x008
REG_MERGE     = 0x00C
REG_STATUS    = 0x010
REG_COUNT     = 0x100

RESET_VALUES = {
    REG_CTRL:   0x000000FF,
    REG_SLOT:   0x0000E4E4,
    REG_WATER:  0x00003020,
    REG_MERGE:  0x00000020,
    REG_STATUS: 0x00000001,
}

WRITE_MASKS = {
    REG_CTRL:  0x000000FF,
    REG_SLOT:  0x0000FFFF,
    REG_WATER: 0x00007F7F,
    REG_MERGE: 0x000000FF,
}

COUNTER_NAMES = ("cells", "packets", "errors", "pads", "drops", "pause")
COUNTERS      = len(COUNTER_NAMES)
COUNTER_MASK  = 0xFFFFFFFF


def counter_address(port, k):
    return REG_COUNT + 32 * port + 4 * k


def decode_address(address):
    """Return (kind, detail) for an AHB address, kind None where unmapped."""
    if address in RESET_VALUES:
        return ("register", address)
    if REG_COUNT <= address < REG_COUNT + 32 * PORTS and address % 4 == 0:
        port, offset = divmod(address - REG_COUNT, 32)
        if offset // 4 < COUNTERS:
            return ("counter", (port, offset // 4))
    return (None, None)


def is_checked(address):
    return address in (REG_SLOT, REG_WATER)


def slot_table(value):
    """Ports served in slots 0 to 3, as ((bus 0), (bus 1))."""
    bus0 = tuple((value >> (2 * s)) & 3 for s in range(SLOTS))
    bus1 = tuple(4 + ((value >> (2 * s + 8)) & 3) for s in range(SLOTS))
    return bus0, bus1


def slot_value(bus0, bus1):
    value = 0
    for s in range(SLOTS):
        value |= (bus0[s] & 3) << (2 * s)
        value |= ((bus1[s] - 4) & 3) << (2 * s + 8)
    return value


def slot_accepted(value):
    fields0 = [(value >> (2 * s)) & 3 for s in range(SLOTS)]
    fields1 = [(value >> (2 * s + 8)) & 3 for s in range(SLOTS)]
    return sorted(fields0) == [0, 1, 2, 3] and sorted(fields1) == [0, 1, 2, 3]


def water(xoff, xon):
    return xoff | xon << 8


def water_accepted(value):
    xoff = value & 0x7F
    xon = (value >> 8) & 0x7F
    return xoff < xon <= STAGE_DEPTH


def register_write(registers, address, value):
    """Apply an AHB write; return True for OKAY, False for ERROR."""
    kind, detail = decode_address(address)
    if kind == "counter":
        return True
    if kind is None or address == REG_STATUS:
        return False
    if address == REG_SLOT and not slot_accepted(value):
        return False
    if address == REG_WATER and not water_accepted(value):
        return False
    registers[address] = value & WRITE_MASKS[address]
    return True


# ----------------------------------------------------------------------------
# Schedule, banks and offers
# ----------------------------------------------------------------------------

OFFER_TO_USED = 2
OFFER_TO_READ = 2
OFFER_TO_BUS  = 6
RUN_AFTER_K   = 4
TABLE_DELAY   = 8


def run_from(release_edge):
    """First core cycle R that runs after the core reset, from edge k that samples it released."""
    return release_edge + RUN_AFTER_K


def offer_slot(cycle, run_cycle):
    """Slot that the offer of core cycle `cycle` serves."""
    return (cycle - run_cycle - 1) % SLOTS


def table_switch(closing_edge, run_cycle):
    """First offer cycle served by a table whose write closes at core edge `closing_edge`.

    The table applies from the first slot-0 read cycle at or after closing_edge + 8,
    and an offer's read is two cycles after it.
    """
    cycle = closing_edge + TABLE_DELAY - OFFER_TO_READ
    while offer_slot(cycle, run_cycle) != 0:
        cycle += 1
    return cycle


def offer_bank(cycle, phase_cycle, bus):
    """Bank of an offer in core cycle `cycle`, the last fp_phase being in `phase_cycle`."""
    return (cycle - phase_cycle + 4 * bus) % BANKS


def offer_used(cycle, valid, first_phase, staged):
    """Whether an offer is taken: valid, after the first fp_phase at or after R, with a staged cell."""
    return bool(valid) and first_phase is not None and cycle > first_phase and staged > 0


class Staging:
    """One port's staging entries and the credit that each read returns."""

    def __init__(self):
        self.cells = []

    def write(self, cell):
        assert len(self.cells) < STAGE_DEPTH, "cell without credit"
        self.cells.append(cell)

    def read(self):
        """The oldest cell, leaving on the bus four cycles after its read, and one credit returned."""
        return self.cells.pop(0)


def schedule(offers, staged_ports, table, run_cycle, first_phase, bus):
    """Ports read from (cycle, valid) offers on one bus; staged_ports maps port to cells waiting."""
    table_ports = slot_table(table)[bus]
    served = []
    for cycle, valid in offers:
        port = table_ports[offer_slot(cycle, run_cycle)]
        if offer_used(cycle, valid, first_phase, staged_ports.get(port, 0)):
            staged_ports[port] -= 1
            served.append((cycle, port, offer_bank(cycle, first_phase, bus)))
    return served


# ----------------------------------------------------------------------------
# Counter timing
# ----------------------------------------------------------------------------

COUNT_LATENCY = 3
READ_LATENCY  = 4


def counter_read(event_cycles, clear_edge, address_edge):
    """Counter value read with its address phase closing at `address_edge`.

    An event of cycle x counts from cycle x+3. A clear whose data phase closes at
    edge D keeps only the increment of cycle D-1, so the events of cycles D-4 and
    later. The read returns the events up to cycle A-4.
    """
    first = clear_edge - COUNT_LATENCY if clear_edge is not None else None
    return sum(1 for x in event_cycles
               if x <= address_edge - READ_LATENCY and (first is None or x >= first))


def counter_refused(address_edge, fall_edge, run_cycle):
    """Whether a counter access taken at `address_edge` gets ERROR around a core reset.

    The core is in reset from the third edge after rst_core_n falls (fall_edge is
    the first) until cycle R, and an access taken at edge A sees cycle A-1.
    """
    return fall_edge + 2 <= address_edge - 1 < run_cycle


# ----------------------------------------------------------------------------
# Credit and pause
# ----------------------------------------------------------------------------

class Credit:
    """Credit counter and credit-low flag of one port, in core cycles."""

    def __init__(self, xoff=0x20, xon=0x30):
        self.credit = STAGE_DEPTH
        self.low = False
        self.xoff = xoff
        self.xon = xon
        self.pause_cycles = 0

    def compare(self):
        if self.credit <= self.xoff:
            self.low = True
        elif self.credit >= self.xon:
            self.low = False
        return self.low

    def cycle(self, taken=0, returned=0):
        """One core cycle with `taken` first beats and `returned` credit returns."""
        if self.low:
            self.pause_cycles = (self.pause_cycles + 1) & COUNTER_MASK
        self.credit += returned - taken
        return self.compare()

    def settle(self, staged):
        """Flag after the port has `staged` cells waiting and nothing moves."""
        self.credit = STAGE_DEPTH - staged
        return self.compare()


# ----------------------------------------------------------------------------
# Cell header
# ----------------------------------------------------------------------------

class Header:
    __slots__ = ("seq", "head", "end0", "end0_pos", "end0_err",
                 "end1", "end1_pos", "end1_err", "pad")

    def __init__(self, seq=0):
        self.seq = seq
        self.head = 0
        self.end0 = 0
        self.end0_pos = 0
        self.end0_err = 0
        self.end1 = 0
        self.end1_pos = 0
        self.end1_err = 0
        self.pad = 0

    def pack(self):
        return ((self.seq & 0xFF) << 20 | self.head << 19 | self.end0 << 18
                | (self.end0_pos & 0x7F) << 11 | self.end0_err << 10
                | self.end1 << 9 | (self.end1_pos & 0x7F) << 2
                | self.end1_err << 1 | self.pad)

    def bus(self, port):
        """The header as it appears on a write bus."""
        return (self.pack() & 0x01FFFFF) | (port & 7) << 25 | (self.seq & 0x1F) << 20

    @classmethod
    def unpack(cls, value):
        header = cls((value >> 20) & 0xFF)
        header.head = (value >> 19) & 1
        header.end0 = (value >> 18) & 1
        header.end0_pos = (value >> 11) & 0x7F
        header.end0_err = (value >> 10) & 1
        header.end1 = (value >> 9) & 1
        header.end1_pos = (value >> 2) & 0x7F
        header.end1_err = (value >> 1) & 1
        header.pad = value & 1
        return header


# ----------------------------------------------------------------------------
# Stimulus
# ----------------------------------------------------------------------------

def packet_byte(port, ident, index):
    """Payload byte `index` of packet `ident` on `port`; the bench uses the same hash."""
    x = (port * 0x9E3779B1 + ident * 0x85EBCA77 + index * 0xC2B2AE3D + 0x27D4EB2F) & 0xFFFFFFFF
    x ^= x >> 15
    x = (x * 0x2C1B3C6D) & 0xFFFFFFFF
    x ^= x >> 12
    x = (x * 0x297A2D39) & 0xFFFFFFFF
    x ^= x >> 15
    return x & 0xFF


class Packet:
    """One MAC packet as the bench sends it.

    gap is the number of rx cycles after the previous packet's last beat and
    before this packet's first, stray the number of beats without sop sent in
    that gap, and cut the number of beats sent before the next start of
    packet when the packet has no end.
    """

    __slots__ = ("ident", "length", "err", "gap", "stray", "cut", "phase")

    def __init__(self, ident, length, err=0, gap=0, stray=0, cut=0, phase=0):
        assert 1 <= length <= 0xFFFF
        assert cut == 0 or cut < -(-length // BEAT_BYTES)
        self.ident = ident
        self.length = length
        self.err = err
        self.gap = gap
        self.stray = stray
        self.cut = cut
        self.phase = phase

    @property
    def beats(self):
        return self.cut if self.cut else -(-self.length // BEAT_BYTES)

    def delivered(self):
        """Length and error of the packet as it leaves on the write bus."""
        if self.cut:
            return self.cut * BEAT_BYTES, 1
        return self.length, self.err

    def beat_list(self):
        """(sop, eop, err, byte count, first byte index) for every beat."""
        beats = []
        for k in range(self.beats):
            first = k * BEAT_BYTES
            count = min(BEAT_BYTES, self.length - first)
            last = (k == self.beats - 1) and not self.cut
            beats.append((k == 0, last, self.err if last else 0, count, first))
        return beats


# ----------------------------------------------------------------------------
# Packer
# ----------------------------------------------------------------------------

class Cell:
    __slots__ = ("header", "data", "pad_either")

    def __init__(self, seq):
        self.header = Header(seq)
        self.data = [0] * CELL_BYTES
        self.pad_either = False


class Packer:
    """Packing of one port's beats into cells.

    Merge or pad is decided by the gap class that the stimulus gives each
    start of packet, so the outcome does not depend on cycle timing. Where the
    interface specification leaves the pad bit open (a cell closed by a second
    end at byte 64, or an end whose aligned next head is byte 64), the cell is
    marked pad_either and both values are accepted.
    """

    def __init__(self, port, align=1):
        assert align in (1, 2, 4)
        self.port = port
        self.align = align
        self.seq = 0
        self.cells = []
        self.counts = {name: 0 for name in COUNTER_NAMES}
        self.pads_either = 0
        self.cell = None
        self.offset = 0
        self.ends = 0
        self.waiting = False
        self.open = None

    # Cell handling
    def _aligned(self, offset):
        return -(-offset // self.align) * self.align

    def _new_cell(self):
        self.cell = Cell(self.seq)
        self.seq = (self.seq + 1) & 0xFF
        self.offset = 0
        self.ends = 0
        self.waiting = False

    def _close(self, pad, either=False):
        cell = self.cell
        cell.header.pad = 1 if pad else 0
        cell.pad_either = either
        self.cells.append(cell)
        self.counts["cells"] += 1
        self.counts["pads"] += 0 if either else cell.header.pad
        self.pads_either += 1 if either else 0
        self.cell = None
        self.waiting = False

    def _record_end(self, err):
        if self.cell is None:
            self._new_cell()
        header = self.cell.header
        if self.ends == 0:
            header.end0, header.end0_pos, header.end0_err = 1, self.offset, err
        else:
            header.end1, header.end1_pos, header.end1_err = 1, self.offset, err
        self.ends += 1
        self.counts["packets"] += 1
        self.counts["errors"] += err
        self.open = None

    def _after_end(self, merge_wait):
        if self.ends == MAX_ENDS:
            self._close(True, either=(self.offset == CELL_BYTES))
        elif self._aligned(self.offset) >= CELL_BYTES:
            self._close(False, either=(self.offset < CELL_BYTES))
        elif merge_wait == 0:
            self._close(True)
        else:
            self.waiting = True

    # Events
    def gap(self, long):
        """Idle time before the next start of packet; a long gap pads a waiting cell."""
        if long and self.waiting:
            self._close(True)

    def start(self, packet, merge_wait):
        if self.open is not None:
            assert merge_wait != 0, "a start of packet inside a packet under a merge wait of 0"
            self._record_end(1)
            self._after_end(merge_wait)
        if self.cell is not None:
            start = self._aligned(self.offset)
            assert start < CELL_BYTES
            self.offset = start
            self.waiting = False
        else:
            self._new_cell()
        if self.offset == 0:
            self.cell.header.head = 1
        self.open = packet

    def write(self, packet, first, count):
        for index in range(first, first + count):
            if self.cell is None:
                self._new_cell()
            self.cell.data[self.offset] = packet_byte(self.port, packet.ident, index)
            self.offset += 1
            if self.offset == CELL_BYTES and index != first + count - 1:
                self._close(False)

    def beat(self, packet, sop, eop, err, count, first, merge_wait):
        if sop:
            self.start(packet, merge_wait)
        self.write(packet, first, count)
        if eop:
            self._record_end(err)
            self._after_end(merge_wait)
        elif self.offset == CELL_BYTES:
            self._close(False)

    def drop(self, beats=1):
        self.counts["drops"] += beats

    def flush(self):
        self.gap(True)


def pack_port(port, packets, merge_waits, align=1):
    """Pack one port's packets; merge_waits gives the merge wait for each phase."""
    packer = Packer(port, align)
    phase = None
    for packet in packets:
        pack_packet(packer, packet, merge_waits, phase)
        phase = packet.phase
    packer.flush()
    return packer


def pack_packet(packer, packet, merge_waits, phase):
    """Add one packet; a change of phase pads under the old merge wait first."""
    wait = merge_waits[packet.phase]
    if phase is not None and packet.phase != phase:
        packer.flush()
    elif packer.waiting:
        packer.gap(packet_gap_is_long(packet, wait))
    if packet.stray:
        assert packer.open is None, "beats without sop inside a packet"
        packer.drop(packet.stray)
    for sop, eop, err, count, first in packet.beat_list():
        packer.beat(packet, sop, eop, err, count, first, wait)


# ----------------------------------------------------------------------------
# Gap classes
# ----------------------------------------------------------------------------

CORE_PER_RX = 1.5
GAP_MARGIN  = 12


def gap_class(gap, merge_wait):
    """'merge', 'pad' or None for a gap of `gap` rx cycles under a merge wait."""
    core = (gap + 1) * CORE_PER_RX
    if merge_wait == 0:
        return "pad"
    if core + GAP_MARGIN <= merge_wait:
        return "merge"
    if core - GAP_MARGIN >= merge_wait:
        return "pad"
    return None


def packet_gap_is_long(packet, merge_wait):
    kind = gap_class(packet.gap, merge_wait)
    if kind is None:
        raise ValueError(f"gap {packet.gap} is too near merge wait {merge_wait}")
    return kind == "pad"


# ----------------------------------------------------------------------------
# Rebuild
# ----------------------------------------------------------------------------

def rebuild(port_cells, align=1):
    """Packets rebuilt from one port's cells, as (bytes, err); raises on a bad cell."""
    packets = []
    current = None
    for number, cell in enumerate(port_cells):
        header = cell.header
        data = cell.data

        def fail(text):
            raise ValueError(f"cell {number}: {text}")

        entry_open = current is not None
        if not entry_open and not header.head:
            fail("no packet open and head clear")
        position = 0
        if entry_open:
            if header.end0:
                current.extend(data[:header.end0_pos])
                packets.append((current, header.end0_err))
                current = None
                position = header.end0_pos
            else:
                if header.head or header.end1 or header.pad:
                    fail("continuation cell with head, end1 or pad")
                current.extend(data)
                continue
        else:
            current = []
            if not header.end0:
                current.extend(data)
                continue
            if header.end0_pos == 0:
                fail("empty packet")
            current.extend(data[:header.end0_pos])
            packets.append((current, header.end0_err))
            current = None
            position = header.end0_pos
        start = -(-position // align) * align
        starts_here = header.end1 or (not header.pad and start < CELL_BYTES)
        if entry_open and bool(header.head) != (starts_here and start == 0):
            fail("head does not match the packet starts")
        if header.end0 and header.end0_pos == 0 and not header.end0_err:
            fail("end of zero bytes without error")
        if header.end1:
            if header.end1_pos <= start:
                fail("second end before its start")
            packets.append((list(data[start:header.end1_pos]), header.end1_err))
            if any(data[header.end1_pos:]):
                fail("padding not zero")
        elif header.pad:
            if any(data[position:]):
                fail("padding not zero")
        elif start < CELL_BYTES:
            current = list(data[start:])
    return packets, current


def expected_packets(port, packets):
    result = []
    for packet in packets:
        length, err = packet.delivered()
        result.append(([packet_byte(port, packet.ident, i) for i in range(length)], err))
    return result


def self_test():
    import random
    generator = random.Random(7)
    for align in (1, 2, 4):
        for trial in range(40):
            packets = []
            for ident in range(200):
                length = generator.choice([1, 2, 15, 16, 17, 31, 48, 63, 64, 65, 127, 128, 200, 1518])
                cut = 0
                if length > 32 and ident < 199 and generator.random() < 0.1:
                    cut = generator.randint(1, -(-length // BEAT_BYTES) - 1)
                gap = generator.choice([0, 1, 2, 60])
                after_cut = bool(packets) and packets[-1].cut
                stray = generator.randint(0, 2) if gap > 2 and not after_cut else 0
                packets.append(Packet(ident, length, err=int(generator.random() < 0.2), gap=gap,
                                      stray=stray, cut=cut))
            packer = pack_port(3, packets, {0: 32}, align)
            rebuilt, open_packet = rebuild(packer.cells, align)
            assert open_packet is None
            assert rebuilt == expected_packets(3, packets), (align, trial)
            ends = sum(c.header.end0 + c.header.end1 for c in packer.cells)
            assert ends == packer.counts["packets"] == len(packets)
    header = Header(0x5A)
    header.head, header.end0, header.end0_pos, header.end1, header.end1_pos, header.pad = 1, 1, 17, 1, 40, 1
    assert Header.unpack(header.pack()).pack() == header.pack() == 0x5AC8AA1
    assert header.bus(6) >> 25 == 6 and (header.bus(6) >> 20) & 0x1F == 0x1A
    assert slot_value(*slot_table(0xB14E)) == 0xB14E and slot_accepted(0xB14E) and not slot_accepted(0xE4E0)
    registers = dict(RESET_VALUES)
    assert is_checked(REG_WATER) and not register_write(registers, REG_WATER, water(40, 40))
    assert register_write(registers, REG_WATER, 0xFFFFA890) and registers[REG_WATER] == 0x2810
    staging = Staging()
    staging.write("a")
    staging.write("b")
    assert staging.read() == "a" and len(staging.cells) == 1
    assert counter_read(range(1000), 100, 140) == 40
    assert not counter_refused(102, 100, 113) and counter_refused(103, 100, 113)
    assert counter_refused(113, 100, 113) and not counter_refused(114, 100, 113)
    assert table_switch(100, 31) % 4 == (31 + 1) % 4 and 106 <= table_switch(100, 31) < 110
    served = schedule([(c, 1) for c in range(40, 60)], {0: 2, 1: 1}, 0xE4E4, 31, 40, 0)
    assert [port for _, port, _ in served] == [1, 0, 0] and served[0][2] == offer_bank(served[0][0], 40, 0)
    print("model self-test passed")


if __name__ == "__main__":
    self_test()
