# ============================================================================
# iwb_model.py -- transaction-level reference model of the write buffer
# ============================================================================

from dataclasses import dataclass, field

MASK64 = (1 << 64) - 1

SLOTS = 256
XTAGS = 32
INVALS = 4
SEQ_MASK = (1 << 18) - 1
EPOCH_MASK = (1 << 16) - 1
PAGE_MASK = (1 << 45) - 1

SIZE_4K = 0
SIZE_2M = 1
SIZE_1G = 2
SIZE_PENDING = 3

# pages (4 KiB) covered by each size code; pending compares at 1 GiB
SIZE_SHIFT = {SIZE_4K: 0, SIZE_2M: 9, SIZE_1G: 18, SIZE_PENDING: 18}

SCOPE_GLOBAL = 0
SCOPE_DOMAIN = 1
SCOPE_RANGE = 2

CAUSE_FAULT = 1
CAUSE_BUS = 2

RESP_OKAY = 0
RESP_SLVERR = 2
RESP_DECERR = 3

# CSR word offsets
CSR_CTRL = 0x000
CSR_AXI_ATTR = 0x004
CSR_STATUS = 0x008
CSR_LAST_SEQ = 0x00C
CSR_CNT_WRITES = 0x010
CSR_CNT_BEATS = 0x014
CSR_CNT_HITS = 0x018
CSR_CNT_MISSES = 0x01C
CSR_CNT_PREFETCHES = 0x020
CSR_CNT_FAULTS = 0x024
CSR_CNT_INVALS = 0x028
CSR_CNT_BERRORS = 0x02C
CSR_ERR_STATUS = 0x030
CSR_ERR_SEQ = 0x034
CSR_ERR_PAGE_LO = 0x038
CSR_ERR_PAGE_HI = 0x03C
CSR_ERR_DOMAIN = 0x040
CSR_CNT_CLEAR = 0x044

COUNTER_NAMES = ["writes", "beats", "hits", "misses", "prefetches", "faults", "invals", "berrors"]
COUNTER_OFFSETS = dict(zip(COUNTER_NAMES, range(CSR_CNT_WRITES, CSR_CNT_BERRORS + 4, 4)))


# ----------------------------------------------------------------------------
# Framing, strobes and data
# ----------------------------------------------------------------------------

MAX_DWORDS = 64


@dataclass(frozen=True)
class Header:
    """Ingress header in PCIe terms: DW address (IOVA[56:2]), DW count minus one, byte enables."""
    dw_addr: int
    dw_len: int
    first_be: int
    last_be: int

    @property
    def iova(self):
        """Byte address of the first DW."""
        return self.dw_addr << 2

    @property
    def start(self):
        """Byte address of the first enabled byte of the first DW; the DW's address when none is."""
        lowest = (self.first_be & -self.first_be).bit_length() - 1
        return self.iova + max(lowest, 0)


def header(addr, length):
    """Header of the contiguous bytes addr to addr + length, as a PCIe requester forms it."""
    last = addr + length
    dw_len = (last >> 2) - (addr >> 2)
    assert 0 <= dw_len < MAX_DWORDS, (addr, length)
    first_be = (0xF << (addr & 3)) & 0xF
    last_be = 0xF >> (3 - (last & 3))
    if dw_len == 0:
        return Header(addr >> 2, 0, first_be & last_be, 0)
    return Header(addr >> 2, dw_len, first_be, last_be)


def contiguous(enables):
    """One run of set bits, or none."""
    low = enables & -enables
    return (enables + low) & enables == 0


def header_legal(write):
    """PCIe byte-enable rules of a memory write."""
    if write.dw_len == 0:
        return write.last_be == 0
    if write.first_be == 0 or write.last_be == 0:
        return False
    if write.dw_len == 1 and write.dw_addr % 2 == 0:
        return True
    return contiguous(write.first_be | 0x10) and contiguous(write.last_be) and write.last_be & 1 == 1


def beat_count(dw_addr, dw_len):
    return (((dw_addr & 15) + dw_len) >> 4) + 1


def strobes(write):
    """Byte strobes of every beat, lane b = bit b: first_be on the first DW, last_be on the last DW of
    a write of two or more DW, all four bytes of every DW between. Headers outside the PCIe rules
    take the same rule."""
    enables = [0xF] * (write.dw_len + 1)
    enables[-1] = write.last_be
    enables[0] = write.first_be
    result = [0] * beat_count(write.dw_addr, write.dw_len)
    for index, enable in enumerate(enables):
        position = (write.dw_addr & 15) + index
        result[position >> 4] |= enable << (4 * (position & 15))
    return result


def mix64(value):
    value = (value + 0x9E3779B97F4A7C15) & MASK64
    value = ((value ^ (value >> 30)) * 0xBF58476D1CE4E5B9) & MASK64
    value = ((value ^ (value >> 27)) * 0x94D049BB133111EB) & MASK64
    return value ^ (value >> 31)


def data_byte(seed, index):
    """Byte `index` of the payload of the write with data seed `seed`."""
    word = mix64(((seed & 0xFFFFFFFF) << 8) | (index >> 3))
    return (word >> (8 * (index & 7))) & 0xFF


def payload(seed, dw_len):
    """Bytes of every DW of a write, from its first DW."""
    return bytes(data_byte(seed, index) for index in range(4 * (dw_len + 1)))


def page_base(page, size):
    shift = SIZE_SHIFT[size]
    return (page >> shift) << shift


def physical_address(pfn, size, iova):
    """Byte address through a translation whose frame `pfn` is the page base."""
    offset_mask = (1 << (12 + SIZE_SHIFT[size])) - 1
    return ((pfn << 12) & ~offset_mask) | (iova & offset_mask)


def range_bounds(page, am):
    am = min(am, 45)
    low = page & ~((1 << am) - 1) & PAGE_MASK
    high = low | ((1 << am) - 1)
    return low, high


def invalidation_matches(scope, inv_domain, inv_page, inv_am, domain, page, size):
    """Does an invalidation cover the translation of `page` at `size`."""
    if scope in (SCOPE_GLOBAL, 3):
        return True
    if domain != inv_domain:
        return False
    if scope == SCOPE_DOMAIN:
        return True
    low, high = range_bounds(inv_page, inv_am)
    base = page_base(page, size)
    top = base + (1 << SIZE_SHIFT[size]) - 1
    return base <= high and low <= top


# ----------------------------------------------------------------------------
# IOMMU page table
# ----------------------------------------------------------------------------

@dataclass
class Mapping:
    present: bool
    size: int
    pfn: int


class PageTable:
    """Mappings keyed by domain and page base at their size; 4 KiB entries shadow larger ones."""

    def __init__(self):
        self.tables = {SIZE_4K: {}, SIZE_2M: {}, SIZE_1G: {}}

    def map(self, domain, page, size, pfn, present=True):
        table_size = SIZE_4K if size == 3 else size
        shift = SIZE_SHIFT[table_size]
        self.tables[table_size][(domain, page >> shift)] = Mapping(present, size, pfn)

    def lookup(self, domain, page):
        for size in (SIZE_4K, SIZE_2M, SIZE_1G):
            entry = self.tables[size].get((domain, page >> SIZE_SHIFT[size]))
            if entry is not None:
                return entry
        return None

    def translate(self, domain, page):
        """Response fields (pfn, size, fault) of a request for a 4 KiB page."""
        entry = self.lookup(domain, page)
        if entry is None or not entry.present:
            return 0, 0, True
        return entry.pfn, entry.size, False

    def address(self, domain, iova):
        """Physical address of a byte, or None when its page faults."""
        pfn, size, fault = self.translate(domain, iova >> 12)
        if fault or size == 3:
            return None, None
        return physical_address(pfn, size, iova), size

    def copy(self):
        other = PageTable()
        other.tables = {size: dict(table) for size, table in self.tables.items()}
        return other


# ----------------------------------------------------------------------------
# Stream table
# ----------------------------------------------------------------------------

EMPTY = "EMPTY"
PENDING = "PENDING"
VALID = "VALID"
RETIRED = "RETIRED"
FAULTED = "FAULTED"


@dataclass
class Record:
    state: str = EMPTY
    domain: int = 0
    page: int = 0
    pfn: int = 0
    size: int = SIZE_4K
    waiting: int = 0
    tag: int = None
    prefetch: bool = False
    send: bool = False

    def clear(self):
        self.state = EMPTY
        self.waiting = 0
        self.tag = None
        self.prefetch = False
        self.send = False


@dataclass
class Entry:
    current: Record = field(default_factory=Record)
    next: Record = field(default_factory=Record)


class StreamTable:
    """Stream entries with a current and a next record each, and the 32 request tags."""

    def __init__(self, streams=8):
        self.entries = [Entry() for _ in range(streams)]
        self.tag_record = {}
        self.tag_stale = set()
        self.pointer = 0
        self.requests = []

    def records(self):
        for entry in self.entries:
            yield entry.current
            yield entry.next

    def record_index(self, record):
        for index, candidate in enumerate(self.records()):
            if candidate is record:
                return index
        raise KeyError("record not in table")

    def record_at(self, index):
        entry = self.entries[index // 2]
        return entry.current if index % 2 == 0 else entry.next

    # lookup ---------------------------------------------------------------

    def lookup(self, domain, page, prefetch_enable, counters):
        """Returns ('hit', frame, size), ('pending', record) or ('retry',)."""
        for entry in self.entries:
            for record in (entry.current, entry.next):
                if record.state != VALID or record.domain != domain:
                    continue
                if page_base(record.page, record.size) != page_base(page, record.size):
                    continue
                counters["hits"] += 1
                self.advance(entry, record, prefetch_enable, counters)
                frame = physical_address(record.pfn, record.size, page << 12) >> 12
                return ("hit", frame, record.size)

        for entry in self.entries:
            for record in (entry.current, entry.next):
                if record.state == PENDING and record.domain == domain and record.page == page:
                    record.waiting += 1
                    self.advance(entry, record, prefetch_enable, counters)
                    return ("pending", record)

        victim = self.victim()
        if victim is None:
            return ("retry",)
        for record in (victim.current, victim.next):
            self.replace(record)
        victim.current = Record(PENDING, domain, page, waiting=1, send=True)
        victim.next = Record()
        self.requests.append(victim.current)
        counters["misses"] += 1
        return ("pending", victim.current)

    def advance(self, entry, record, prefetch_enable, counters):
        """Stream step on a hit: switch to the next record, then prefetch ahead."""
        if record is entry.next:
            if entry.current.waiting:
                return
            self.replace(entry.current)
            entry.current = record
            entry.next = Record()
        if record.state != VALID:
            return
        if not prefetch_enable or entry.next.state != EMPTY:
            return
        shift = SIZE_SHIFT[record.size]
        target = (page_base(record.page, record.size) + (1 << shift)) & PAGE_MASK
        entry.next = Record(PENDING, record.domain, target, prefetch=True, send=True)
        self.requests.append(entry.next)

    def victim(self):
        """Next entry in round-robin order whose records have no waiting slot."""
        count = len(self.entries)
        for step in range(count):
            index = (self.pointer + step) % count
            entry = self.entries[index]
            if entry.current.waiting == 0 and entry.next.waiting == 0:
                self.pointer = (index + 1) % count
                return entry
        return None

    def replace(self, record):
        if record.state == PENDING and record.tag is not None:
            self.tag_stale.add(record.tag)
        if record in self.requests:
            self.requests.remove(record)
        record.clear()

    # translation link ----------------------------------------------------

    def next_request(self):
        """Record whose request goes out next, with a free tag, or None."""
        free = [tag for tag in range(XTAGS) if tag not in self.tag_record]
        if not free or not self.requests:
            return None, None
        return self.requests[0], free[0]

    def sent(self, record, tag, counters=None):
        """Transfer on the request link; prefetches count here."""
        if counters is not None and record.prefetch:
            counters["prefetches"] += 1
        self.requests.remove(record)
        record.send = False
        record.tag = tag
        self.tag_record[tag] = record

    def response(self, tag, pfn, size, fault):
        record = self.tag_record.pop(tag)
        if tag in self.tag_stale:
            self.tag_stale.discard(tag)
            return "stale"
        record.tag = None
        if not fault and size != 3:
            record.state = VALID
            record.pfn = pfn
            record.size = size
            return "valid"
        if record.waiting == 0:
            record.clear()
            return "dropped"
        if record.prefetch:
            record.prefetch = False
            record.send = True
            self.requests.append(record)
            return "demand"
        record.state = FAULTED
        return "faulted"

    # invalidation --------------------------------------------------------

    def kill(self, scope, domain, page, am):
        for record in self.records():
            if record.state == VALID:
                if not invalidation_matches(scope, domain, page, am, record.domain, record.page, record.size):
                    continue
                if record.waiting == 0:
                    record.clear()
                else:
                    record.state = RETIRED
            elif record.state == PENDING:
                if not invalidation_matches(scope, domain, page, am, record.domain, record.page, SIZE_PENDING):
                    continue
                if record.tag is not None:
                    self.tag_stale.add(record.tag)
                    record.tag = None
                if not record.send:
                    record.send = True
                    self.requests.append(record)

    # resolution at the issue pointer ---------------------------------------

    def resolve(self, record):
        """('wait',), ('valid', pfn, size) or ('fault',) for a waiting slot."""
        if record.state == PENDING:
            return ("wait",)
        if record.state in (VALID, RETIRED):
            result = ("valid", record.pfn, record.size)
        elif record.state == FAULTED:
            result = ("fault",)
        else:
            raise AssertionError("slot waits on a record in state " + record.state)
        record.waiting -= 1
        if record.waiting == 0 and record.state in (RETIRED, FAULTED):
            record.clear()
        return result


# ----------------------------------------------------------------------------
# Slots, invalidations, egress, CSR
# ----------------------------------------------------------------------------

@dataclass
class Slot:
    seq: int
    epoch: int
    domain: int
    header: Header
    seed: int
    tag_page: int
    tag_size: int
    frame: int = None
    size: int = None
    record: Record = None
    dropped: bool = False
    issued: bool = False
    address: int = None
    response: int = None
    marks: set = field(default_factory=set)


@dataclass
class Invalidation:
    number: int
    itag: int
    scope: int
    domain: int
    page: int
    am: int
    scan_list: list = None
    scan_started: bool = False
    scan_done: bool = False
    marked: set = field(default_factory=set)

    def covers_tag(self, slot):
        return invalidation_matches(self.scope, self.domain, self.page, self.am,
                                    slot.domain, slot.tag_page, slot.tag_size)


@dataclass
class AxiWrite:
    address: int
    awlen: int
    user_epoch: int
    seq: int
    strobes: list
    data: bytes
    seed: int
    domain: int
    iova: int
    size: int


class Iwb:
    """The block at transaction level; each method is one event at its ports."""

    def __init__(self, streams=8):
        self.streams = streams
        self.ctrl = 0x3
        self.axi_attr = 0x3
        self.reset_core()

    # resets ------------------------------------------------------------

    def reset_core(self):
        self.table = StreamTable(self.streams)
        self.slots = []
        self.allocations = 0
        self.epoch = 0
        self.invals = []
        self.completions = []
        self.counters = dict.fromkeys(COUNTER_NAMES, 0)
        self.error = None
        self.error_valid = False
        self.error_overflow = False
        self.last_seq = SEQ_MASK

    def reset_cfg(self):
        self.ctrl = 0x3
        self.axi_attr = 0x3

    @property
    def enabled(self):
        return bool(self.ctrl & 1)

    @property
    def prefetch_enable(self):
        return bool(self.ctrl & 2)

    # ingress -----------------------------------------------------------

    def room(self):
        return self.enabled and len(self.slots) < SLOTS

    def write(self, domain, write, seed):
        """Lookup and allocation of one write (a Header); None when the lookup is refused."""
        page = (write.iova >> 12) & PAGE_MASK
        epoch = self.epoch
        result = self.table.lookup(domain, page, self.prefetch_enable, self.counters)
        if result[0] == "retry":
            return None

        self.counters["writes"] += 1
        self.counters["beats"] += beat_count(write.dw_addr, write.dw_len)
        slot = Slot(self.allocations & SEQ_MASK, epoch, domain, write, seed, page, SIZE_PENDING)
        self.allocations += 1
        if result[0] == "hit":
            slot.frame = result[1]
            slot.size = result[2]
            slot.tag_size = result[2]
        else:
            slot.record = result[1]

        for inval in self.invals:
            if inval.number > epoch:
                slot.marks.add(inval.number)
                inval.marked.add(slot.seq)
        self.slots.append(slot)
        return slot

    # invalidation ------------------------------------------------------

    def can_invalidate(self):
        return len(self.invals) < INVALS

    def invalidate(self, itag, scope, domain, page, am):
        """Acceptance: kill, next epoch, and a mark on every occupied slot."""
        assert self.can_invalidate()
        self.table.kill(scope, domain, page, am)
        self.epoch = (self.epoch + 1) & EPOCH_MASK
        self.counters["invals"] += 1
        inval = Invalidation(self.epoch, itag, scope, domain, page, min(am, 45))
        for slot in self.slots:
            slot.marks.add(inval.number)
            inval.marked.add(slot.seq)
        self.invals.append(inval)
        return inval

    def scan(self, budget=2):
        """Scan step: the oldest unscanned invalidation clears non-matching marks."""
        for inval in self.invals:
            if inval.scan_done:
                continue
            if not inval.scan_started:
                inval.scan_started = True
                inval.scan_list = [slot for slot in self.slots if slot.seq in inval.marked]
            while budget and inval.scan_list:
                slot = inval.scan_list.pop(0)
                budget -= 1
                if slot in self.slots and not inval.covers_tag(slot):
                    slot.marks.discard(inval.number)
                    inval.marked.discard(slot.seq)
            if not inval.scan_list:
                inval.scan_done = True
            return

    def completion(self):
        """Itag of an invalidation ready to complete, removed from the queue."""
        for inval in self.invals:
            if inval.scan_done and not inval.marked:
                self.invals.remove(inval)
                self.completions.append(inval.number)
                return inval
        return None

    # egress ------------------------------------------------------------

    def issue(self):
        """Issue or drop the oldest unissued write; AxiWrite, 'dropped', or None."""
        for slot in self.slots:
            if slot.issued:
                continue
            if slot.record is not None:
                result = self.table.resolve(slot.record)
                if result[0] == "wait":
                    return None
                slot.record = None
                if result[0] == "fault":
                    slot.dropped = True
                    slot.issued = True
                    self.counters["faults"] += 1
                    self.log(CAUSE_FAULT, slot.seq, slot.tag_page, slot.domain)
                    return "dropped"
                slot.frame = physical_address(result[1], result[2], slot.tag_page << 12) >> 12
                slot.size = result[2]
            slot.issued = True
            slot.address = (slot.frame << 12) | (slot.header.start & 0xFFF)
            return AxiWrite(slot.address, beat_count(slot.header.dw_addr, slot.header.dw_len) - 1, slot.epoch,
                            slot.seq, strobes(slot.header), payload(slot.seed, slot.header.dw_len),
                            slot.seed, slot.domain, slot.header.iova, slot.size)
        return None

    def drain(self, response=RESP_OKAY):
        """B of the oldest issued write (after the dropped writes ahead of it)."""
        self.drain_dropped()
        slot = self.slots.pop(0)
        assert slot.issued and not slot.dropped
        if response in (RESP_SLVERR, RESP_DECERR):
            self.counters["berrors"] += 1
            self.log(CAUSE_BUS, slot.seq, 0, 0)
        self.retire(slot)
        self.drain_dropped()
        return slot

    def drain_dropped(self):
        while self.slots and self.slots[0].dropped:
            self.retire(self.slots.pop(0))

    def retire(self, slot):
        self.last_seq = slot.seq
        for inval in self.invals:
            inval.marked.discard(slot.seq)
            if inval.scan_list and slot in inval.scan_list:
                inval.scan_list.remove(slot)

    def log(self, cause, seq, page, domain):
        """The first error is kept; its fields stay after a clear until the next error."""
        if not self.error_valid:
            self.error = (cause, seq, page, domain)
            self.error_valid = True
        else:
            self.error_overflow = True

    # CSR ---------------------------------------------------------------

    def csr_read(self, address):
        """(data, resp) of an AXI4-Lite read."""
        address &= 0xFFC
        if address == CSR_CTRL:
            return self.ctrl, RESP_OKAY
        if address == CSR_AXI_ATTR:
            return self.axi_attr, RESP_OKAY
        if address == CSR_STATUS:
            return len(self.slots) | (len(self.invals) << 9), RESP_OKAY
        if address == CSR_LAST_SEQ:
            return self.last_seq, RESP_OKAY
        for name, offset in COUNTER_OFFSETS.items():
            if address == offset:
                return self.counters[name] & 0xFFFFFFFF, RESP_OKAY
        cause, seq, page, domain = self.error or (0, 0, 0, 0)
        if address == CSR_ERR_STATUS:
            return int(self.error_valid) | (int(self.error_overflow) << 1) | (cause << 2), RESP_OKAY
        if address == CSR_ERR_SEQ:
            return seq, RESP_OKAY
        if address == CSR_ERR_PAGE_LO:
            return page & 0xFFFFFFFF, RESP_OKAY
        if address == CSR_ERR_PAGE_HI:
            return page >> 32, RESP_OKAY
        if address == CSR_ERR_DOMAIN:
            return domain, RESP_OKAY
        if address == CSR_CNT_CLEAR:
            return 0, RESP_OKAY
        return 0, RESP_SLVERR

    def csr_write(self, address, data, strobe=0xF):
        """resp of an AXI4-Lite write."""
        address &= 0xFFC
        mask = sum(0xFF << (8 * byte) for byte in range(4) if strobe >> byte & 1)
        if address == CSR_CTRL:
            self.ctrl = (self.ctrl & ~mask | data & mask) & 0x3
        elif address == CSR_AXI_ATTR:
            self.axi_attr = (self.axi_attr & ~mask | data & mask) & 0x7F
        elif address == CSR_ERR_STATUS:
            if data & mask & 1:
                self.error_valid = False
                self.error_overflow = False
        elif address == CSR_CNT_CLEAR:
            self.counters = dict.fromkeys(COUNTER_NAMES, 0)
        elif address > CSR_CNT_CLEAR:
            return RESP_SLVERR
        return RESP_OKAY
