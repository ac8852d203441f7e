from dataclasses import dataclass, field

from . import construction as c

OKAY = "OKAY"
SLVERR = "SLVERR"

REGISTERS = {
    "ID": 0x000, "CTRL": 0x004, "STATUS": 0x008, "WRITTEN": 0x00C,
    "KEY0": 0x010, "KEY1": 0x014, "KEY2": 0x018, "KEY3": 0x01C,
    "TABLE_BASE_LO": 0x020, "TABLE_BASE_HI": 0x024,
    "SEQ_START_LO": 0x028, "SEQ_START_HI": 0x02C,
}
OFFSETS = {offset: name for name, offset in REGISTERS.items()}
ENGINE_ID_VALUE = 0x4D454501

WRITTEN_BITS = {"KEY0": 0, "KEY1": 1, "KEY2": 2, "KEY3": 3, "SEQ_START_LO": 4, "SEQ_START_HI": 5}
WRITTEN_ALL = 0x3F

STATUS_READY = 1 << 0
STATUS_COMMIT_PENDING = 1 << 1
STATUS_FLUSH_BUSY = 1 << 2
STATUS_CORE_RESET = 1 << 3
STATUS_TABLE_ERROR = 1 << 8
STATUS_COUNTER_EXHAUSTED = 1 << 9
STATUS_LENGTH_ERROR = 1 << 10
STICKY = STATUS_TABLE_ERROR | STATUS_COUNTER_EXHAUSTED | STATUS_LENGTH_ERROR

CACHE_ENTRIES = 256
RECORDS_IN_FLIGHT = 64


class ProtocolError(Exception):
    """Software broke a rule of the specification that the engine cannot detect."""


@dataclass
class Entry:
    valid: bool = False
    dirty: bool = False
    tag: int = 0
    counter: int = 0


@dataclass
class TableRequest:
    lane: int
    write: bool
    page: int
    address: int
    data: int
    error: bool


@dataclass
class Beat:
    lane: int
    kind: int  # 0 ciphertext, 1 trailer
    last: int
    data: int


@dataclass
class Record:
    sequence: int
    lane: int
    identifier: int
    kind: int
    length: int
    status: int
    counter: int | None
    key: int | None
    ciphertext: list = field(default_factory=list)
    tag: int = 0
    trailer: int = 0


class CounterTable:
    """DPU memory behind the counter-table port. faults holds (op, page) pairs, each failing one request."""

    def __init__(self, memory=None, faults=None):
        self.memory = dict(memory or {})
        self.faults = list(faults or [])

    def access(self, write, page, address, data):
        op = "write" if write else "read"
        if (op, page) in self.faults:
            self.faults.remove((op, page))
            return True, 0
        if write:
            self.memory[address] = data
            return False, 0
        return False, self.memory.get(address, 0)


def pattern_blocks(sequence, count):
    """Deterministic plaintext for records whose data a test does not care about."""
    return [((sequence & 0xFFFF) << 112) | (i << 96) | (0x0123456789ABCDEF ^ (i * 0x1111)) for i in range(count)]


class Engine:
    def __init__(self, engine_id=0, table=None):
        self.engine_id = engine_id & 3
        self.table = table if table is not None else CounterTable()
        self.config = {name: 0 for name in ("KEY0", "KEY1", "KEY2", "KEY3", "TABLE_BASE_LO",
                                             "TABLE_BASE_HI", "SEQ_START_LO", "SEQ_START_HI")}
        self.written = 0
        self.sticky = 0
        self.core_in_reset = False
        self.key = None
        self.table_base = 0
        self.sequence = 0
        self.caches = [[Entry() for _ in range(CACHE_ENTRIES)] for _ in range(c.LANES)]
        self.burned_keys = set()
        self.records = []
        self.egress = []
        self.counters_used = []
        self.table_requests = []

    # REGISTER BLOCK

    def write(self, register, value):
        name = OFFSETS.get(register, None) if isinstance(register, int) else register
        value &= 0xFFFFFFFF
        if self.core_in_reset:
            return SLVERR
        if name == "CTRL":
            return self._control(value)
        if name == "STATUS":
            self.sticky &= ~(value & STICKY)
            return OKAY
        if name in self.config:
            self.config[name] = value
            if name in WRITTEN_BITS:
                self.written |= 1 << WRITTEN_BITS[name]
            return OKAY
        return OKAY

    def read(self, register):
        name = OFFSETS.get(register, None) if isinstance(register, int) else register
        if name == "ID":
            return ENGINE_ID_VALUE
        if name == "STATUS":
            ready = STATUS_READY if self.ready else 0
            reset = STATUS_CORE_RESET if self.core_in_reset else 0
            return ready | reset | self.sticky
        if name == "WRITTEN":
            return self.written
        if name in ("TABLE_BASE_LO", "TABLE_BASE_HI", "SEQ_START_LO", "SEQ_START_HI"):
            return self.config[name]
        return 0

    def _control(self, value):
        commit = value & 1
        flush = (value >> 1) & 1
        if commit and flush:
            return SLVERR
        if commit:
            if self.written != WRITTEN_ALL:
                return SLVERR
            self._commit()
            return OKAY
        if flush:
            if not self.ready:
                return SLVERR
            self._flush()
            return OKAY
        return OKAY

    @property
    def ready(self):
        return self.key is not None and not self.core_in_reset

    def load_key(self, key, table_base, sequence_start):
        """Register writes of one key, table base and sequence start, then COMMIT. Returns the COMMIT response."""
        for i in range(4):
            self.write(f"KEY{i}", key >> (32 * i))
        self.write("TABLE_BASE_LO", table_base)
        self.write("TABLE_BASE_HI", table_base >> 32)
        self.write("SEQ_START_LO", sequence_start)
        self.write("SEQ_START_HI", sequence_start >> 32)
        return self.write("CTRL", 1)

    # COMMIT, FLUSH AND RESET

    def _commit(self):
        key = sum(self.config[f"KEY{i}"] << (32 * i) for i in range(4))
        if key in self.burned_keys:
            raise ProtocolError("key was in use at a core reset or lost a counter at a purge")
        if self.key is not None:
            self._purge()
        self.key = key
        self.table_base = (self.config["TABLE_BASE_HI"] << 32) | self.config["TABLE_BASE_LO"]
        self.sequence = (self.config["SEQ_START_HI"] << 32) | self.config["SEQ_START_LO"]
        self.written = 0

    def _purge(self):
        lost = False
        for lane, cache in enumerate(self.caches):
            for entry in cache:
                if entry.valid and entry.dirty and self._table_access(lane, True, entry.tag, entry.counter)[0]:
                    lost = True
        if lost:
            self.burned_keys.add(self.key)
        self._invalidate()

    def _flush(self):
        for lane, cache in enumerate(self.caches):
            for entry in cache:
                if entry.valid and entry.dirty:
                    error, _ = self._table_access(lane, True, entry.tag, entry.counter)
                    if not error:
                        entry.dirty = False

    def _invalidate(self):
        self.caches = [[Entry() for _ in range(CACHE_ENTRIES)] for _ in range(c.LANES)]

    def core_reset(self):
        self.core_reset_assert()
        self.core_reset_release()

    def core_reset_assert(self):
        if self.key is not None:
            self.burned_keys.add(self.key)
        self.core_in_reset = True
        self.key = None
        self.written = 0
        self._invalidate()

    def core_reset_release(self):
        self.core_in_reset = False

    def axi_reset(self):
        for name in self.config:
            self.config[name] = 0
        self.written = 0

    # COUNTER TABLE

    def _table_access(self, lane, write, page, data):
        address = c.counter_address(self.table_base, self.engine_id, page)
        error, value = self.table.access(write, page, address, data if write else 0)
        self.table_requests.append(TableRequest(lane, write, page, address, data if write else 0, error))
        if error:
            self.sticky |= STATUS_TABLE_ERROR
        return error, value

    def _counter_for(self, lane, page):
        """Counter unit lookup. Returns (status, counter after the increment)."""
        entry = self.caches[lane][page % CACHE_ENTRIES]
        if not (entry.valid and entry.tag == page):
            if entry.valid and entry.dirty:
                if self._table_access(lane, True, entry.tag, entry.counter)[0]:
                    return c.STATUS_TABLE_ERROR, None
            error, value = self._table_access(lane, False, page, 0)
            if error:
                return c.STATUS_TABLE_ERROR, None
            entry.valid, entry.dirty, entry.tag, entry.counter = True, False, page, value
        if entry.counter == c.COUNTER_ALL_ONES:
            self.sticky |= STATUS_COUNTER_EXHAUSTED
            return c.STATUS_COUNTER_EXHAUSTED, None
        entry.counter += 1
        entry.dirty = True
        return c.STATUS_GOOD, entry.counter

    # RECORDS

    def command(self, identifier, length, kind=c.KIND_PAGE, plaintext=None):
        """One taken command. Returns its Record, or None if ing_cmd_ready would be 0."""
        if not self.ready:
            return None
        sequence = self.sequence
        self.sequence = (self.sequence + 1) & c.MASK64
        lane = c.lane_of(identifier)
        record = Record(sequence, lane, identifier, kind, length, c.STATUS_GOOD, None, self.key)
        if not c.legal_length(length):
            self.sticky |= STATUS_LENGTH_ERROR
            record.status = c.STATUS_ILLEGAL_LENGTH
        else:
            record.status, record.counter = self._counter_for(lane, identifier)
        if record.status == c.STATUS_GOOD:
            blocks = plaintext if plaintext is not None else pattern_blocks(sequence, length // 16)
            if len(blocks) != length // 16:
                raise ValueError("plaintext does not match the length")
            record.ciphertext, record.tag = c.encrypt_record(self.key, self.engine_id, identifier, kind,
                                                             sequence, record.counter, blocks)
            self.counters_used.append((self.key, sequence, lane, identifier, kind, record.counter))
            record.trailer = c.trailer(record.tag, sequence, identifier, kind, c.STATUS_GOOD)
        else:
            record.trailer = c.error_trailer(sequence, identifier, kind, record.status)
        for i, block in enumerate(record.ciphertext):
            self.egress.append(Beat(lane, 0, int(i == len(record.ciphertext) - 1), block))
        self.egress.append(Beat(lane, 1, 1, record.trailer))
        self.records.append(record)
        return record


def check_egress(expected, observed):
    """Check an observed egress stream against the model's, with the freedom the specification allows.

    Returns a list of differences, empty when the stream is legal."""
    problems = []
    for lane in range(c.LANES):
        want = [(b.last, b.data) for b in expected if b.kind == 0 and b.lane == lane]
        got = [(b.last, b.data) for b in observed if b.kind == 0 and b.lane == lane]
        if want != got:
            problems.append(f"lane {lane}: ciphertext differs")
    want = [(b.lane, b.data) for b in expected if b.kind == 1]
    got = [(b.lane, b.data) for b in observed if b.kind == 1]
    if want != got:
        problems.append("trailers differ or are out of sequence order")
    sent = [0] * c.LANES
    needed = [0] * c.LANES
    blocks_before = {}
    for b in expected:
        if b.kind == 0:
            needed[b.lane] += 1
        else:
            blocks_before[b.data] = needed[b.lane]
    for b in observed:
        if b.kind == 0:
            sent[b.lane] += 1
        elif b.data in blocks_before and sent[b.lane] < blocks_before[b.data]:
            problems.append(f"trailer of sequence {(b.data >> 64) & c.MASK64} before its ciphertext")
    return problems
