import zlib
from collections import deque
from dataclasses import dataclass

PORTS = 8
CELLS = 512
CELL_BYTES = 64
QUEUE_ENTRIES = 512
MIN_FRAME = 64
MAX_FRAME = 1522
JABBER_BYTE = 1523
TABLE_INDEXES = 512
TABLE_WAYS = 2
AGE_PRESCALE = 1024
COUNTER_MASK = 0xFFFF
FCS_RESIDUE = 0x2144DF1C
TPID = b"\x81\x00"

# REGISTER ADDRESSES
ID = 0x0000
STATUS = 0x0001
PORT_RESET = 0x0002
AGE_PERIOD = 0x0003
PORT_LIMIT = 0x0004
PCP_MAP = 0x0005
FREE_CELLS = 0x0006
FREE_ENTRIES = 0x0007
FDB_MAC_LO = 0x0008
FDB_MAC_HI = 0x0009
FDB_CMD = 0x000A
MDIO_CMD = 0x000B
MBIST_STATUS = 0x000C
PORT_CFG = 0x0010
WRR_WEIGHT = 0x0018
RX_OK = 0x0020
RX_ERR = 0x0021
RX_DROP = 0x0022
TX_OK = 0x0023
QDROP = 0x0040

ID_VALUE = 0x504B0100
AGE_PERIOD_RESET = 8606400
PORT_LIMIT_RESET = 48

FDB_ADD_STATIC = 1
FDB_DELETE = 2
FDB_READ = 3
FDB_DONE = 0
FDB_MISS = 1
FDB_NOT_READY = 2

COUNTER_NAMES = ("RX_OK", "RX_ERR", "RX_DROP", "TX_OK")


# HELPERS

def fcs(data):
    return zlib.crc32(bytes(data)).to_bytes(4, "little")


def fcs_good(frame):
    return len(frame) >= 4 and zlib.crc32(bytes(frame)) == FCS_RESIDUE


def bits(value, high, low):
    return (value >> low) & ((1 << (high - low + 1)) - 1)


def h0(mac):
    a = mac_int(mac)
    return (bits(a, 8, 0) ^ bits(a, 17, 9) ^ bits(a, 26, 18)
            ^ bits(a, 35, 27) ^ bits(a, 44, 36) ^ bits(a, 47, 45))


def rotl9(value, places):
    return ((value << places) | (value >> (9 - places))) & 0x1FF if places else value


def h1(mac):
    a = mac_int(mac)
    slices = (bits(a, 8, 0), bits(a, 17, 9), bits(a, 26, 18), bits(a, 35, 27),
              bits(a, 44, 36), bits(a, 47, 45))
    index = 0
    for places, piece in enumerate(slices):
        index ^= rotl9(piece, places)
    return index


def mac_int(mac):
    if isinstance(mac, int):
        return mac & ((1 << 48) - 1)
    if isinstance(mac, str):
        return int(mac.replace(":", "").replace("-", ""), 16)
    return int.from_bytes(bytes(mac), "big")


def mac_bytes(mac):
    return mac_int(mac).to_bytes(6, "big")


def mac_text(mac):
    return ":".join(f"{b:02x}" for b in mac_bytes(mac))


def is_group(mac):
    return bool(mac_bytes(mac)[0] & 1)


def cells_for(length):
    return -(-length // CELL_BYTES)


def build_frame(dst, src, length=MIN_FRAME, pcp=None, vid=1, ethertype=0x0800,
                payload=b"", fill=0x00):
    """Return a frame of exactly length bytes, DA through a good FCS."""
    header = mac_bytes(dst) + mac_bytes(src)
    if pcp is not None:
        header += TPID + (((pcp & 7) << 13) | (vid & 0xFFF)).to_bytes(2, "big")
    header += ethertype.to_bytes(2, "big")
    body = header + bytes(payload)
    if len(body) + 4 > length:
        raise ValueError(f"frame of {len(body) + 4} bytes does not fit in {length}")
    body += bytes([fill]) * (length - 4 - len(body))
    return body + fcs(body)


def corrupt_fcs(frame):
    return bytes(frame[:-1]) + bytes([frame[-1] ^ 0xFF])


def frame_pcp(frame, default_pcp):
    if bytes(frame[12:14]) == TPID:
        return frame[14] >> 5
    return default_pcp


# STATE

@dataclass
class FdbEntry:
    valid: bool = False
    static: bool = False
    age: int = 0
    port: int = 0
    address: int = 0


@dataclass
class StoredFrame:
    data: bytes
    ingress: int
    cls: int
    cells: int
    copies: int = 0


@dataclass
class RxResult:
    status: str  # ok, error or drop
    reason: str = ""
    cls: int = None
    destinations: tuple = ()
    admitted: tuple = ()
    refused: tuple = ()
    learned: bool = False


@dataclass
class PortState:
    queues: list
    credits: list
    pointer: int = 0
    sending: StoredFrame = None
    sending_class: int = None


class PktBuf:

    def __init__(self, num_classes=4):
        if not 2 <= num_classes <= 8:
            raise ValueError("NUM_CLASSES must be 2 to 8")
        self.num_classes = num_classes
        self.reset()

    # RESET AND REGISTERS

    def reset(self, ready=True):
        nc = self.num_classes
        self.ready = ready
        self.age_period = AGE_PERIOD_RESET
        self.port_limit = PORT_LIMIT_RESET
        self.pcp_map = [k * nc // 8 for k in range(8)]
        self.default_pcp = [0] * PORTS
        self.strict = [1 << (nc - 1)] * PORTS
        self.weights = [[c + 1 for c in range(nc)] for _ in range(PORTS)]
        self.fdb_mac_lo = 0
        self.fdb_mac_hi = 0
        self.fdb_status = FDB_DONE
        self.table = [[FdbEntry() for _ in range(TABLE_INDEXES)] for _ in range(TABLE_WAYS)]
        self.age_cycles = 0
        self.free_cells = CELLS
        self.free_entries = self.entry_total
        self.counters = {name: [0] * PORTS for name in COUNTER_NAMES}
        self.qdrop = [[0] * nc for _ in range(PORTS)]
        self.ports = [PortState(queues=[deque() for _ in range(nc)], credits=[0] * nc)
                      for _ in range(PORTS)]
        self.early_lookups = {}

    @property
    def entry_total(self):
        return QUEUE_ENTRIES - 8 * self.num_classes

    def write_reg(self, address, value):
        value &= 0xFFFFFFFF
        nc = self.num_classes
        if address == PORT_RESET:
            for p in range(PORTS):
                if value >> p & 1:
                    self.port_reset(p)
        elif address == AGE_PERIOD:
            self.age_period = bits(value, 23, 0)
            self.age_cycles = 0
        elif address == PORT_LIMIT:
            self.port_limit = bits(value, 8, 0)
        elif address == PCP_MAP:
            self.pcp_map = [bits(value, 3 * k + 2, 3 * k) for k in range(8)]
        elif address == FDB_MAC_LO:
            self.fdb_mac_lo = value
        elif address == FDB_MAC_HI:
            self.fdb_mac_hi = bits(value, 18, 0)
        elif address == FDB_CMD:
            self.fdb_command(bits(value, 1, 0), bits(value, 4, 4), bits(value, 24, 16))
        elif PORT_CFG <= address < PORT_CFG + PORTS:
            p = address - PORT_CFG
            self.default_pcp[p] = bits(value, 2, 0)
            self.strict[p] = bits(value, 15, 8)
        elif WRR_WEIGHT <= address < WRR_WEIGHT + PORTS:
            p = address - WRR_WEIGHT
            self.weights[p] = [bits(value, 4 * c + 3, 4 * c) for c in range(nc)]

    def read_reg(self, address):
        nc = self.num_classes
        if address == ID:
            return ID_VALUE
        if address == STATUS:
            return int(self.ready)
        if address == AGE_PERIOD:
            return self.age_period
        if address == PORT_LIMIT:
            return self.port_limit
        if address == PCP_MAP:
            return sum(c << (3 * k) for k, c in enumerate(self.pcp_map))
        if address == FREE_CELLS:
            return self.free_cells
        if address == FREE_ENTRIES:
            return self.free_entries
        if address == FDB_MAC_LO:
            return self.fdb_mac_lo
        if address == FDB_MAC_HI:
            return self.fdb_mac_hi
        if address == FDB_CMD:
            return self.fdb_status << 9
        if PORT_CFG <= address < PORT_CFG + PORTS:
            p = address - PORT_CFG
            return self.default_pcp[p] | self.strict[p] << 8
        if WRR_WEIGHT <= address < WRR_WEIGHT + PORTS:
            p = address - WRR_WEIGHT
            return sum(w << (4 * c) for c, w in enumerate(self.weights[p]))
        if RX_OK <= address < RX_OK + 4 * PORTS:
            p, which = divmod(address - RX_OK, 4)
            return self.counters[COUNTER_NAMES[which]][p]
        if QDROP <= address < QDROP + 8 * PORTS:
            p, c = divmod(address - QDROP, 8)
            return self.qdrop[p][c] if c < nc else 0
        return 0

    def counter(self, name, port):
        return self.counters[name][port]

    def _count(self, name, port):
        self.counters[name][port] = (self.counters[name][port] + 1) & COUNTER_MASK

    def port_reset(self, port):
        state = self.ports[port]
        if state.sending is not None:
            self._release(state.sending)
            state.sending = None
            state.sending_class = None
        state.credits = [0] * self.num_classes
        state.pointer = 0
        self.early_lookups.pop(port, None)

    # CLASS MAPPING

    def classify(self, port, frame):
        pcp = frame_pcp(frame, self.default_pcp[port])
        return min(self.pcp_map[pcp], self.num_classes - 1)

    # RECEIVE

    def check_frame(self, frame, rx_er=False, partial_byte=False):
        """Return the reason a received frame is errored, or an empty string."""
        if len(frame) >= JABBER_BYTE:
            return "jabber"
        if rx_er:
            return "rx_er"
        if partial_byte:
            return "partial byte"
        if len(frame) < MIN_FRAME:
            return "short"
        if not fcs_good(frame):
            return "fcs"
        return ""

    def begin_receive(self, port, destination):
        """Look up the DA when the frame's first word is written.

        A learn by another frame that ends before this one does is not seen by the lookup.
        Benches with overlapping frames call this at the first word and receive() at the end.
        """
        self.early_lookups[port] = self._destinations(port, mac_int(destination))

    def _destinations(self, port, destination):
        if is_group(destination):
            targets = set(range(PORTS))
        else:
            hit = self.lookup(destination)
            targets = {hit.port} if hit else set(range(PORTS))
        targets.discard(port)
        return tuple(sorted(targets))

    def receive(self, port, frame, rx_er=False, partial_byte=False):
        frame = bytes(frame)
        early = self.early_lookups.pop(port, None)

        # validity
        reason = self.check_frame(frame, rx_er, partial_byte)
        if reason:
            self._count("RX_ERR", port)
            return RxResult("error", reason)
        if not self.ready:
            self._count("RX_DROP", port)
            return RxResult("drop", "not ready")

        # buffer space
        cells = cells_for(len(frame))
        if cells > self.free_cells:
            self._count("RX_DROP", port)
            return RxResult("drop", "no cell")

        # destination set
        cls = self.classify(port, frame)
        targets = early if early is not None else self._destinations(port, mac_int(frame[0:6]))

        # learning
        learned = self.learn(mac_int(frame[6:12]), port)

        if not targets:
            self._count("RX_DROP", port)
            return RxResult("drop", "no destination", cls, learned=learned)

        # admission
        stored = StoredFrame(frame, port, cls, cells)
        admitted, refused = [], []
        for egress in targets:
            if self.port_entries(egress) >= self.port_limit or self.free_entries == 0:
                self.qdrop[egress][cls] = (self.qdrop[egress][cls] + 1) & COUNTER_MASK
                refused.append(egress)
                continue
            self.ports[egress].queues[cls].append(stored)
            self.free_entries -= 1
            stored.copies += 1
            admitted.append(egress)

        if not admitted:
            self._count("RX_DROP", port)
            return RxResult("drop", "every copy refused", cls, targets, (), tuple(refused), learned)
        self.free_cells -= cells
        self._count("RX_OK", port)
        return RxResult("ok", "", cls, targets, tuple(admitted), tuple(refused), learned)

    def port_entries(self, port):
        return sum(len(q) for q in self.ports[port].queues)

    # EGRESS SCHEDULING

    def weight(self, port, cls):
        return self.weights[port][cls] or 1

    def pick_class(self, port):
        state = self.ports[port]
        nc = self.num_classes
        waiting = [c for c in range(nc) if state.queues[c]]
        if not waiting:
            return None

        # strict classes
        strict = [c for c in waiting if self.strict[port] >> c & 1]
        if strict:
            return max(strict)

        # weighted round robin
        if all(state.credits[c] == 0 for c in waiting):
            state.credits = [self.weight(port, c) for c in range(nc)]
        for step in range(nc):
            c = (state.pointer + step) % nc
            if c in waiting and state.credits[c] > 0:
                break
        state.credits[c] -= 1
        state.pointer = c if state.credits[c] > 0 else (c + 1) % nc
        return c

    def start(self, port):
        """Pick a class and take the oldest frame of its queue onto the line."""
        state = self.ports[port]
        if state.sending is not None:
            raise RuntimeError(f"port {port} is already sending")
        cls = self.pick_class(port)
        if cls is None:
            return None
        stored = state.queues[cls].popleft()
        self.free_entries += 1
        state.sending = stored
        state.sending_class = cls
        return cls

    def finish(self, port):
        state = self.ports[port]
        stored, cls = state.sending, state.sending_class
        if stored is None:
            raise RuntimeError(f"port {port} is not sending")
        state.sending = None
        state.sending_class = None
        self._count("TX_OK", port)
        self._release(stored)
        return cls, transmitted(stored.data)

    def transmit(self, port):
        """Send one frame from port; None when its queues are empty."""
        if self.start(port) is None:
            return None
        return self.finish(port)

    def drain(self, port, limit=None):
        sent = []
        while limit is None or len(sent) < limit:
            result = self.transmit(port)
            if result is None:
                break
            sent.append(result)
        return sent

    def _release(self, stored):
        stored.copies -= 1
        if stored.copies == 0:
            self.free_cells += stored.cells

    # ADDRESS TABLE

    def indexes(self, address):
        return (h0(address), h1(address))

    def lookup(self, address):
        address = mac_int(address)
        for way, index in enumerate(self.indexes(address)):
            entry = self.table[way][index]
            if entry.valid and entry.address == address:
                return entry
        return None

    def learn(self, address, port):
        address = mac_int(address)
        if is_group(address):
            return False
        entry = self.lookup(address)
        if entry is not None:
            if not entry.static:
                entry.port = port
                entry.age = 0
            return True
        return self._insert(address, port, static=False)

    def _insert(self, address, port, static):
        for way, index in enumerate(self.indexes(address)):
            entry = self.table[way][index]
            if not entry.valid:
                self.table[way][index] = FdbEntry(True, static, 0, port, address)
                return True
        return False

    def age_tick(self):
        for way in self.table:
            for entry in way:
                if not entry.valid or entry.static:
                    continue
                if entry.age == 3:
                    entry.valid = False
                else:
                    entry.age += 1

    def advance(self, clk_cycles):
        """Let clk_cycles pass and return the number of aging ticks."""
        if self.age_period == 0:
            return 0
        period = self.age_period * AGE_PRESCALE
        self.age_cycles += clk_cycles
        ticks = 0
        while self.age_cycles >= period:
            self.age_cycles -= period
            self.age_tick()
            ticks += 1
        return ticks

    def fdb_command(self, op, way=0, index=0):
        if op == 0:
            return self.fdb_status
        if not self.ready:
            self.fdb_status = FDB_NOT_READY
            return self.fdb_status
        address = (bits(self.fdb_mac_hi, 15, 0) << 32) | self.fdb_mac_lo
        port = bits(self.fdb_mac_hi, 18, 16)
        self.fdb_status = FDB_DONE
        if op == FDB_ADD_STATIC:
            entry = self.lookup(address)
            if entry is not None:
                entry.static = True
                entry.port = port
                entry.age = 0
            elif not self._insert(address, port, static=True):
                self.fdb_status = FDB_MISS
        elif op == FDB_DELETE:
            entry = self.lookup(address)
            if entry is None:
                self.fdb_status = FDB_MISS
            else:
                entry.valid = False
        elif op == FDB_READ:
            entry = self.table[way][index]
            self.fdb_mac_lo = entry.address & 0xFFFFFFFF
            self.fdb_mac_hi = (entry.address >> 32 | entry.port << 16 | entry.valid << 24
                               | entry.static << 25 | entry.age << 26)
        return self.fdb_status

    def add_static(self, address, port):
        address = mac_int(address)
        self.write_reg(FDB_MAC_LO, address & 0xFFFFFFFF)
        self.write_reg(FDB_MAC_HI, address >> 32 | port << 16)
        self.write_reg(FDB_CMD, FDB_ADD_STATIC)
        return self.fdb_status

    def delete(self, address):
        address = mac_int(address)
        self.write_reg(FDB_MAC_LO, address & 0xFFFFFFFF)
        self.write_reg(FDB_MAC_HI, address >> 32)
        self.write_reg(FDB_CMD, FDB_DELETE)
        return self.fdb_status

    def read_entry(self, way, index):
        self.write_reg(FDB_CMD, FDB_READ | way << 4 | index << 16)
        return self.read_reg(FDB_MAC_LO), self.read_reg(FDB_MAC_HI)


def transmitted(stored):
    body = bytes(stored[:-4])
    return body + fcs(body)


def wrr_order(num_classes, weights, strict, backlog):
    """Classes served by one port from reset, for a fixed backlog of frames per class."""
    switch = PktBuf(num_classes)
    switch.weights[0] = list(weights)
    switch.strict[0] = strict
    queues = switch.ports[0].queues
    for cls, count in enumerate(backlog):
        for _ in range(count):
            queues[cls].append(StoredFrame(b"", 1, cls, 0, 1))
    order = []
    while True:
        cls = switch.pick_class(0)
        if cls is None:
            return order
        queues[cls].popleft()
        order.append(cls)
