# ===========================================================================
# engine.py : operations, descriptor check and completion of a task
# ===========================================================================

from dataclasses import dataclass, field

from model import latency
from model.pattern import fill_record, hashed_record

COUNT, SUM, MAX, MERGE = 0, 1, 2, 3
OPCODE_NAMES = {COUNT: "COUNT", SUM: "SUM", MAX: "MAX", MERGE: "MERGE"}

OK, DESC_ERROR, READ_ERROR, WRITE_ERROR, CORE_RESET = 0, 1, 2, 3, 4
STATUS_NAMES = {OK: "OK", DESC_ERROR: "DESC_ERROR", READ_ERROR: "READ_ERROR",
                WRITE_ERROR: "WRITE_ERROR", CORE_RESET: "CORE_RESET"}

# AXI4 responses
OKAY, EXOKAY, SLVERR, DECERR = 0, 1, 2, 3

RECORD_BYTES = 32
LINE_BYTES = 64
MASK64 = (1 << 64) - 1

# Sizes that the interface document fixes
TASK_QUEUE_DEPTH = 4
COMPLETION_QUEUE_DEPTH = 8
OUTSTANDING_LIMIT = 8
PE_COUNT = 4


# ---------------------------------------------------------------------------
# Records
# ---------------------------------------------------------------------------

@dataclass(frozen=True)
class Record:
    key: bytes
    value: int

    def word(self):
        """The 256-bit record word: key byte j at bits 8j+7:8j, value at 255:192."""
        return int.from_bytes(self.key, "little") | (self.value << 192)

    @staticmethod
    def from_word(word):
        key = (word & ((1 << 192) - 1)).to_bytes(24, "little")
        return Record(key, word >> 192)


def make_key(number, prefix=b""):
    """A 24-byte key: prefix, then number most significant byte first."""
    body = number.to_bytes(24 - len(prefix), "big")
    return prefix + body


# ---------------------------------------------------------------------------
# Memory
# ---------------------------------------------------------------------------

class Memory:
    """Sparse byte-addressed store of records, with error ranges."""

    def __init__(self):
        self.records = {}
        self.errors = []

    def put(self, address, record):
        assert address % RECORD_BYTES == 0
        self.records[address] = record

    def put_run(self, address, records):
        for index, record in enumerate(records):
            self.put(address + RECORD_BYTES * index, record)

    def fill(self, address, count, seed, group, stride, offset, salt=0):
        records = []
        for index in range(count):
            key, value = fill_record(seed, index, group, stride, offset, salt)
            records.append(Record(key, value))
        self.put_run(address, records)
        return records

    def fill_hashed(self, address, count, seed, group, stride, offset, salt=0, flip=False):
        records = []
        for index in range(count):
            key, value = hashed_record(seed, index, group, stride, offset, salt, flip)
            records.append(Record(key, value))
        self.put_run(address, records)
        return records

    def get(self, address):
        return self.records.get(address, Record(bytes(24), 0))

    def run(self, address, count):
        return [self.get(address + RECORD_BYTES * i) for i in range(count)]

    def add_error(self, address, size, kind, response):
        self.errors.append((address, address + size, kind, response))

    def response(self, line_address, kind):
        for start, end, error_kind, response in self.errors:
            if error_kind == kind and start <= line_address < end:
                return response
        return OKAY


# ---------------------------------------------------------------------------
# Descriptor
# ---------------------------------------------------------------------------

@dataclass
class Descriptor:
    opcode: int
    qcount: int = 0
    tag: int = 0
    dst: int = 0
    qaddr: int = 0
    src: list = field(default_factory=lambda: [0, 0, 0, 0])
    count: list = field(default_factory=lambda: [0, 0, 0, 0])

    def runs_used(self):
        return 4 if self.opcode == MERGE else 1


def descriptor_error(desc, query_entries):
    """True when SUBMIT of this descriptor completes with DESC_ERROR."""
    if desc.opcode >= 4:
        return True
    if desc.dst % LINE_BYTES:
        return True
    if desc.src[0] % LINE_BYTES:
        return True
    if desc.opcode == MERGE and any(desc.src[r] % LINE_BYTES for r in (1, 2, 3)):
        return True
    if desc.opcode == COUNT:
        if desc.qaddr % LINE_BYTES or desc.qcount > query_entries:
            return True
    return False


# ---------------------------------------------------------------------------
# Operations
# ---------------------------------------------------------------------------

def op_count(queries, records):
    results = []
    for query in queries:
        hits = sum(1 for record in records if record.key == query.key)
        results.append(Record(query.key, hits & MASK64))
    return results


def op_aggregate(records, combine):
    results = []
    key = None
    total = 0
    for record in records:
        if key is not None and record.key != key:
            results.append(Record(key, total))
            key = None
        if key is None:
            key = record.key
            total = record.value
        else:
            total = combine(total, record.value)
    if key is not None:
        results.append(Record(key, total))
    return results


def op_sum(records):
    return op_aggregate(records, lambda a, b: (a + b) & MASK64)


def op_max(records):
    return op_aggregate(records, max)


def op_merge(runs):
    """Merge by head compare: smallest key wins, equal keys in run order.

    Returns the records and, for each, the run it came from.
    """
    position = [0] * len(runs)
    records = []
    sources = []
    while True:
        best = None
        for run, values in enumerate(runs):
            if position[run] >= len(values):
                continue
            if best is None or values[position[run]].key < runs[best][position[best]].key:
                best = run
        if best is None:
            break
        records.append(runs[best][position[best]])
        sources.append(best)
        position[best] += 1
    return records, sources


# ---------------------------------------------------------------------------
# Task
# ---------------------------------------------------------------------------

def lines(address, records):
    """64-byte line addresses that hold records from address on."""
    return [address + LINE_BYTES * i for i in range(latency.beats(records))]


@dataclass
class Outcome:
    status: int
    results: list
    count: int
    read_lines: list
    write_lines: list
    alternating: bool = False
    sources: list = field(default_factory=list)


def run_task(desc, memory, query_entries):
    """Result records, status and count of one accepted task."""
    if descriptor_error(desc, query_entries):
        return Outcome(DESC_ERROR, [], 0, [], [])

    read_lines = []
    alternating = False
    sources = []
    if desc.opcode == COUNT:
        queries = memory.run(desc.qaddr, desc.qcount)
        records = memory.run(desc.src[0], desc.count[0])
        read_lines += lines(desc.qaddr, desc.qcount) + lines(desc.src[0], desc.count[0])
        results = op_count(queries, records)
    elif desc.opcode in (SUM, MAX):
        records = memory.run(desc.src[0], desc.count[0])
        read_lines += lines(desc.src[0], desc.count[0])
        results = op_sum(records) if desc.opcode == SUM else op_max(records)
    else:
        runs = [memory.run(desc.src[r], desc.count[r]) for r in range(4)]
        for r in range(4):
            read_lines += lines(desc.src[r], desc.count[r])
        results, sources = op_merge(runs)
        n = desc.count[0]
        alternating = (n > 0 and all(c == n for c in desc.count)
                       and sources == [0, 1, 2, 3] * n)

    write_lines = lines(desc.dst, len(results))
    status = OK
    if any(memory.response(line, "r") >= SLVERR for line in read_lines):
        status = READ_ERROR
    elif any(memory.response(line, "w") >= SLVERR for line in write_lines):
        status = WRITE_ERROR
    return Outcome(status, results, len(results), read_lines, write_lines,
                   alternating, sources)


def isolated_cycles(desc, outcome, read_latency, write_latency):
    """Expected cycle count of a task that runs alone: (kind, value)."""
    if outcome.status == DESC_ERROR:
        return ("exact", 0)
    return latency.isolated_cycles(desc.opcode, desc.count, desc.qcount,
                                   outcome.alternating, read_latency, write_latency,
                                   outcome.count)
