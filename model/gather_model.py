"""Reference model of the gather datatype engine: expected host reads and output packets."""

from dataclasses import dataclass, field

PAGE = 4096
BEAT = 64
LIST_ENTRIES = 64
LIST_BYTES = 512


def payload_byte(address):
    # The bench computes the same function, so host payload never needs to be stored
    value = address & 0xFF
    value ^= (((address >> 8) & 0xFF) * 29) & 0xFF
    value ^= (((address >> 16) & 0xFF) * 59) & 0xFF
    value ^= (((address >> 24) & 0xFF) * 83) & 0xFF
    value ^= (((address >> 32) & 0xFF) * 101) & 0xFF
    return value


@dataclass
class Entry:
    offset: int
    length: int
    repeat: int
    stride: int
    last: bool

    @classmethod
    def decode(cls, word):
        return cls(
            offset=word & 0xFFFFFF,
            length=((word >> 24) & 0x7FF) + 1,
            repeat=((word >> 35) & 0xFFF) + 1,
            stride=(word >> 47) & 0xFFFF,
            last=bool(word >> 63),
        )

    def encode(self):
        assert 0 <= self.offset < 1 << 24
        assert 1 <= self.length <= 2048
        assert 1 <= self.repeat <= 4096
        assert 0 <= self.stride < 1 << 16
        word = self.offset
        word |= (self.length - 1) << 24
        word |= (self.repeat - 1) << 35
        word |= self.stride << 47
        word |= int(self.last) << 63
        return word

    @property
    def chained(self):
        return 0 <= self.stride - self.length < 64


@dataclass
class WorkRequest:
    base: int
    handle: int
    reserved: int = 0

    def encode(self):
        return self.base | (self.handle << 64) | (self.reserved << 80)

    @classmethod
    def decode(cls, word):
        return cls(word & (2**64 - 1), (word >> 64) & 0xFFFF, word >> 80)


@dataclass
class Read:
    address: int
    length: int

    def encode(self, tag):
        assert 1 <= self.length <= PAGE
        assert self.address // PAGE == (self.address + self.length - 1) // PAGE
        return self.address | ((self.length - 1) << 64) | (tag << 88)


@dataclass
class Span:
    """Bytes [address, address + length) of one packet, all from one read."""
    address: int
    length: int
    read: int
    last: bool = False


@dataclass
class Result:
    reads: list = field(default_factory=list)
    spans: list = field(default_factory=list)
    list_error: bool = False
    request_error: bool = False

    def packet(self):
        data = bytearray()
        for span in self.spans:
            data += bytes(payload_byte(span.address + i) for i in range(span.length))
        return bytes(data)


def cut_at_pages(start, end):
    pieces = []
    while start < end:
        stop = min(end, (start // PAGE + 1) * PAGE)
        pieces.append(Read(start, stop - start))
        start = stop
    return pieces


def list_entries(table, table_base, handle):
    """Entries of a list up to and including its last one, and whether the list had no last entry."""
    entries = []
    for index in range(LIST_ENTRIES):
        address = table_base + LIST_BYTES * handle + 8 * index
        entry = Entry.decode(table.get(address, 0))
        entries.append(entry)
        if entry.last:
            return entries, False
    return entries, True


def add_span(spans, address, length, read):
    previous = spans[-1] if spans else None
    if previous and previous.read == read and previous.address + previous.length == address:
        previous.length += length
    else:
        spans.append(Span(address, length, read))


def expand(request, table, table_base, first_read=0):
    """Reads and packet spans of one work request; read indices count from first_read."""
    result = Result(request_error=request.reserved != 0)
    entries, result.list_error = list_entries(table, table_base, request.handle)

    for entry in entries:
        start = request.base + entry.offset
        fragments = [start + k * entry.stride for k in range(entry.repeat)]

        if entry.chained:
            ranges = [(start, fragments[-1] + entry.length)]
        else:
            ranges = [(address, address + entry.length) for address in fragments]

        first = first_read + len(result.reads)
        entry_reads = []
        for low, high in ranges:
            entry_reads += cut_at_pages(low, high)
        result.reads += entry_reads

        # each fragment byte comes from the first read at or after the current one that holds it
        cursor = 0
        for k, address in enumerate(fragments):
            position = address
            end = address + entry.length
            if not entry.chained and k:
                cursor += 1
            while position < end:
                read = entry_reads[cursor]
                while not (read.address <= position < read.address + read.length):
                    cursor += 1
                    read = entry_reads[cursor]
                take = min(end, read.address + read.length) - position
                add_span(result.spans, position, take, first + cursor)
                position += take

    result.spans[-1].last = True
    return result


def run(table, requests, table_bases):
    """Expected results of work requests taken in order; table maps byte address to a 64-bit list word."""
    results = []
    read_count = 0
    for request, table_base in zip(requests, table_bases):
        result = expand(request, table, table_base, read_count)
        read_count += len(result.reads)
        results.append(result)
    return results


def beats(packet):
    """Output beats of one packet as (data bytes, keep mask, last)."""
    out = []
    for start in range(0, len(packet), BEAT):
        chunk = packet[start:start + BEAT]
        keep = (1 << len(chunk)) - 1
        out.append((chunk, keep, start + BEAT >= len(packet)))
    return out
