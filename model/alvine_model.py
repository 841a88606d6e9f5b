# Alvine-EXP reference model at transaction level

from contextlib import contextmanager
from dataclasses import dataclass, field

from convert import FORMAT_BYTES, FP32, encode

PARAMETER = 0
POSITION = 1
COLOR = 2
MEMORY = 3

PARAM_ENTRIES = 2048
POS_ENTRIES = 512
ENTRY_BYTES = 16
THREADS = 64
BEATS = 16
OPEN_LIMIT = 32
COLOR_CREDITS = 8

CONSTANT_ZERO = 0x00000000
CONSTANT_ONE = 0x3F800000

OKAY = 0
ERROR = 1
BRESP_OKAY = 0
BRESP_EXOKAY = 1
BRESP_SLVERR = 2
BRESP_DECERR = 3

REG_ID = 0x00
REG_CTRL = 0x04
REG_STATUS = 0x08
REG_ERR = 0x0C
REG_ERR_WAVE = 0x10
REG_PARAM_FREE = 0x14
REG_POS_FREE = 0x18
REG_DONE_COUNT = 0x1C
ID_VALUE = 0x41455850
CORE_REGISTERS = (REG_CTRL, REG_STATUS, REG_ERR, REG_ERR_WAVE, REG_PARAM_FREE, REG_POS_FREE, REG_DONE_COUNT)

ERR_DESC = 1 << 0
ERR_LAST = 1 << 1
ERR_AXI = 1 << 2
ERR_CREDIT = 1 << 3
ERR_KINDS = (ERR_DESC, ERR_LAST, ERR_AXI)
KIND_SHIFT = 14

RELEASES = ("1.0", "1.1", "2.0", "2.1")


class ModelError(Exception):
    """The block would not have accepted what the caller says it accepted."""


# Descriptor

@dataclass
class Descriptor:
    type: int = PARAMETER
    wave: int = 0
    swizzle: tuple = (0, 1, 2, 3)
    fmt: int = FP32
    cmask: int = 0xF
    target: int = 0
    addr: int = 0

    @classmethod
    def from_bits(cls, bits):
        return cls(
            type=bits & 0x3,
            wave=(bits >> 2) & 0x3F,
            swizzle=tuple((bits >> (8 + 3 * i)) & 0x7 for i in range(4)),
            fmt=(bits >> 20) & 0x7,
            cmask=(bits >> 23) & 0xF,
            target=(bits >> 27) & 0x7,
            addr=(bits >> 30) & 0xFFFFFFFF,
        )

    def to_bits(self):
        bits = self.type & 0x3
        bits |= (self.wave & 0x3F) << 2
        for i, select in enumerate(self.swizzle):
            bits |= (select & 0x7) << (8 + 3 * i)
        bits |= (self.fmt & 0x7) << 20
        bits |= (self.cmask & 0xF) << 23
        bits |= (self.target & 0x7) << 27
        bits |= (self.addr & 0xFFFFFFFF) << 30
        return bits

    def legal(self):
        if any(select > 5 for select in self.swizzle):
            return False
        if self.fmt > 5 or self.cmask == 0:
            return False
        if self.type == MEMORY and self.addr & 0x3:
            return False
        return True

    def kept(self):
        return [i for i in range(4) if self.cmask >> i & 1]

    def size(self):
        """S, the packed bytes per thread."""
        return len(self.kept()) * FORMAT_BYTES[self.fmt]

    def entries(self):
        return 4 * self.size() if self.type in (PARAMETER, POSITION) else 0


def two_passes(desc, lanes=16):
    """A beat of this descriptor takes two cycles downstream.

    A discarded export is taken at one beat an edge at either lane count, because the ready decode at
    the port checks every illegal field as well.
    """
    if not desc.legal():
        return False
    if lanes == 8:
        return True
    kept = bin(desc.cmask & 0xF).count("1")
    return desc.type != PARAMETER and desc.fmt == FP32 and kept >= 3


# Export contents

@dataclass
class Export:
    desc: Descriptor
    threads: list
    masks: list = field(default_factory=lambda: [0xF] * BEATS)
    last: list = field(default_factory=lambda: [False] * (BEATS - 1) + [True])

    def active(self, thread):
        return bool(self.masks[thread // 4] >> (thread % 4) & 1)


def threads_from_beats(rf_data):
    """Sixteen 512-bit beats to 64 threads of four FP32 patterns."""
    threads = []
    for beat in rf_data:
        for t in range(4):
            threads.append(tuple((beat >> ((4 * t + c) * 32)) & 0xFFFFFFFF for c in range(4)))
    return threads


def beats_from_threads(threads):
    beats = []
    for b in range(BEATS):
        word = 0
        for t in range(4):
            for c in range(4):
                word |= (threads[4 * b + t][c] & 0xFFFFFFFF) << ((4 * t + c) * 32)
        beats.append(word)
    return beats


def swizzle(components, desc):
    picked = []
    for select in desc.swizzle:
        if select < 4:
            picked.append(components[select])
        elif select == 4:
            picked.append(CONSTANT_ZERO)
        else:
            picked.append(CONSTANT_ONE)
    return picked


def pack_thread(components, desc):
    picked = swizzle(components, desc)
    return b"".join(encode(picked[i], desc.fmt) for i in desc.kept())


def packed_image(export):
    """The export's packed image of 64*S bytes."""
    return b"".join(pack_thread(components, export.desc) for components in export.threads)


def beat_entries(size, beat):
    """Entry offsets that a beat writes, each with the byte range it adds and whether the entry is then full."""
    first = 4 * size * beat
    end = first + 4 * size
    touched = []
    for entry in range(first // ENTRY_BYTES, (end - 1) // ENTRY_BYTES + 1):
        low = max(first, entry * ENTRY_BYTES)
        high = min(end, (entry + 1) * ENTRY_BYTES)
        touched.append((entry, low, high, high == (entry + 1) * ENTRY_BYTES))
    return touched


def ring_location(position, entry):
    """Bank, row and slot of a ring entry."""
    if position:
        return entry % 2, entry // 2, entry % 4
    return entry % 8, entry // 8, entry % 4


# Output records

@dataclass
class Done:
    wave: int
    type: int
    base: int
    error: bool


@dataclass
class ColorWord:
    data: bytes
    target: int
    wave: int
    last: bool


@dataclass
class Burst:
    address: int
    data: bytes
    strobe: int
    owner: object = None
    state: str = "waiting"

    def w_beats(self):
        """(wdata, wstrb, wlast) of the two W beats."""
        return [
            (int.from_bytes(self.data[32 * k:32 * k + 32], "little"), (self.strobe >> (32 * k)) & 0xFFFFFFFF, k == 1)
            for k in range(2)
        ]

    def strobed_bytes(self):
        return {i: self.data[i] for i in range(64) if self.strobe >> i & 1}


def memory_bursts(export, image):
    """One burst per 64-byte line in the export's address range, in address order.

    Every line in the range gets its burst, even one whose strobes are all low. Data bytes with a low
    strobe carry no meaning.
    """
    size = export.desc.size()
    start = export.desc.addr
    end = start + THREADS * size
    lines = {}
    for line in range(start // 64, (end - 1) // 64 + 1):
        lines[line] = [bytearray(64), 0]
    for thread in range(THREADS):
        for i in range(size):
            address = start + thread * size + i
            line = lines[address // 64]
            line[0][address % 64] = image[thread * size + i]
            if export.active(thread):
                line[1] |= 1 << (address % 64)
    return [Burst((line * 64) & 0xFFFFFFFF, bytes(data), strobe) for line, (data, strobe) in lines.items()]


# Rings and the block

class Ring:
    def __init__(self, entries):
        self.entries = entries
        self.contents = [None] * entries
        self.reset()

    def reset(self):
        self.pointer = 0
        self.free = self.entries

    def allocate(self, count):
        if count > self.free:
            raise ModelError(f"{count} entries asked, {self.free} free")
        base = self.pointer
        self.pointer = (self.pointer + count) % self.entries
        self.free -= count
        return base

    def credit(self, count):
        """Add freed entries; True when the count saturated."""
        self.free += count
        if self.free > self.entries:
            self.free = self.entries
            return True
        return False

    def write(self, base, image):
        for k in range(len(image) // ENTRY_BYTES):
            self.contents[(base + k) % self.entries] = image[ENTRY_BYTES * k:ENTRY_BYTES * (k + 1)]

    def read(self, index):
        """The two entries of a read; bit 0 of the index is ignored. None marks an entry never written."""
        even = (index & ~1) % self.entries
        return self.contents[even], self.contents[even + 1]


@dataclass
class Edge:
    """Register events that meet at one core edge."""
    errors: list = field(default_factory=list)
    clear: int = 0


@dataclass
class OpenExport:
    tag: int
    wave: int
    type: int
    base: int
    discarded: bool = False
    axi_error: bool = False
    finished: bool = False
    bursts_left: int = 0
    words_left: int = 0


class AlvineModel:
    def __init__(self, lanes=16, release="2.1"):
        if release not in RELEASES:
            raise ValueError(f"no release {release}")
        self.lanes = lanes
        self.release = release
        self.first_error = RELEASES.index(release) >= RELEASES.index("2.1")
        self.edge = None
        self.param_ring = Ring(PARAM_ENTRIES)
        self.pos_ring = Ring(POS_ENTRIES)
        self.done = []
        self.color_words = []
        self.bursts = []
        self.open = []
        self.assert_power_on_reset()
        self.release_core_reset()

    # Resets

    def assert_core_reset(self, offered_bursts=None):
        """rst_n asserted: the core domain but not the AXI write side, the ring contents or the fabric side.

        offered_bursts counts the bursts still waiting for B whose AW or first W beat was offered when the
        reset asserted (all of them if None). Those are drained without a done, and an error response
        among them is not reported, because its export was abandoned. The rest are dropped.
        """
        waiting = self.waiting_bursts()
        keep = len(waiting) if offered_bursts is None else offered_bursts
        for burst in waiting[keep:]:
            burst.state = "dropped"
        for burst in waiting[:keep]:
            burst.owner = None

        self.param_ring.reset()
        self.pos_ring.reset()
        self.open = []
        self.next_tag = 0
        self.color_pending = []
        self.color_credits = COLOR_CREDITS
        self.ctrl_enable = 1
        self.err = 0
        self.err_wave = 0
        self.err_kind = 0
        self.done_count = 0
        self.core_in_reset = True

        # Events of the edge where reset asserts are lost
        if self.edge is not None:
            self.edge = Edge()

    def assert_power_on_reset(self):
        """por_n asserted: as rst_n, and the AXI write side is cleared, so no burst is finished or awaited."""
        self.assert_core_reset(offered_bursts=0)

    def release_core_reset(self):
        """The core domain leaves reset, which it does only once the AXI drain has ended."""
        if self.waiting_bursts():
            raise ModelError("the core domain left reset with a drained burst still waiting for B")
        self.core_in_reset = False

    def reset_core(self):
        self.assert_core_reset()
        self.release_core_reset()

    # Input side

    def export_cycles(self, desc):
        """Cycles that the 16 beats of an export hold the input without contention."""
        return BEATS * (2 if two_passes(desc, self.lanes) else 1)

    def accept(self, export):
        """The first beat of an export was accepted; returns its done-queue record."""
        if self.core_in_reset:
            raise ModelError("export accepted while the core domain is in reset")
        if not self.ctrl_enable:
            raise ModelError("export accepted with CTRL.ENABLE at 0")
        if len(self.open) >= OPEN_LIMIT:
            raise ModelError("a 33rd open export accepted")

        desc = export.desc
        record = OpenExport(tag=self.next_tag, wave=desc.wave, type=desc.type, base=0)
        self.next_tag = (self.next_tag + 1) % OPEN_LIMIT

        # DESC goes first, so that KIND names it when one export has both errors
        if not desc.legal():
            self.raise_error(ERR_DESC, desc.wave)
        if list(export.last) != [False] * (BEATS - 1) + [True]:
            self.raise_error(ERR_LAST, desc.wave)

        if not desc.legal():
            record.discarded = True
            record.finished = True
            self.open.append(record)
            self.retire()
            return record

        image = packed_image(export)
        if desc.type in (PARAMETER, POSITION):
            ring = self.pos_ring if desc.type == POSITION else self.param_ring
            record.base = ring.allocate(desc.entries())
            ring.write(record.base, image)
            record.finished = True
        elif desc.type == COLOR:
            words = [image[32 * k:32 * k + 32] for k in range(len(image) // 32)]
            record.words_left = len(words)
            for k, data in enumerate(words):
                self.color_pending.append((record, ColorWord(data, desc.target, desc.wave, k == len(words) - 1)))
        else:
            bursts = memory_bursts(export, image)
            record.bursts_left = len(bursts)
            for burst in bursts:
                burst.owner = record
            self.bursts.extend(bursts)

        self.open.append(record)
        self.send_color()
        self.retire()
        return record

    # Back ends

    def send_color(self):
        while self.color_pending and self.color_credits > 0:
            record, word = self.color_pending.pop(0)
            self.color_credits -= 1
            self.color_words.append(word)
            record.words_left -= 1
            if record.words_left == 0:
                record.finished = True
        self.retire()

    def color_credit(self):
        if self.core_in_reset:
            return
        if self.color_credits == COLOR_CREDITS:
            self.raise_error(ERR_CREDIT, None)
        else:
            self.color_credits += 1
        self.send_color()

    def waiting_bursts(self):
        return [burst for burst in self.bursts if burst.state == "waiting"]

    def b_response(self, resp):
        """A B response; all IDs are 0, so it belongs to the oldest burst still waiting."""
        waiting = self.waiting_bursts()
        if not waiting:
            raise ModelError("B response with no burst outstanding")
        burst = waiting[0]
        burst.state = "answered"
        failed = resp in (BRESP_SLVERR, BRESP_DECERR)
        record = burst.owner
        if record is None:
            return
        record.axi_error |= failed
        record.bursts_left -= 1
        if record.bursts_left == 0:
            record.finished = True
        self.retire()

    def retire(self):
        """Report finished exports, oldest first."""
        while self.open and self.open[0].finished:
            record = self.open.pop(0)
            self.done.append(Done(record.wave, record.type, record.base, record.discarded or record.axi_error))
            self.done_count = (self.done_count + 1) & 0xFFFFFFFF
            if record.axi_error:
                self.raise_error(ERR_AXI, record.wave)

    def credit(self, position, count):
        """A reader frees entries in allocation order."""
        if not 0 <= count <= 63:
            raise ModelError("a credit count is 6 bits")
        if self.core_in_reset:
            return
        ring = self.pos_ring if position else self.param_ring
        if ring.credit(count):
            self.raise_error(ERR_CREDIT, None)

    def read_ring(self, position, index):
        ring = self.pos_ring if position else self.param_ring
        return ring.read(index)

    # Registers

    @contextmanager
    def cycle(self):
        """Errors and ERR writes made inside the block meet at one core edge and take effect as it closes.

        Outside a block every call is an edge of its own. A block opened inside another one joins it.
        """
        if self.edge is not None:
            yield self
            return
        self.edge = Edge()
        try:
            yield self
            edge = self.edge
        finally:
            self.edge = None
        self.update_err(edge.errors, edge.clear)

    def raise_error(self, bit, wave):
        if self.edge is not None:
            self.edge.errors.append((bit, wave))
        else:
            self.update_err([(bit, wave)], 0)

    def update_err(self, errors, clear):
        """One edge of ERR and ERR_WAVE: the errors that arrive, and the bits that a write of 1s clears."""
        staying = self.err & ~clear & (ERR_DESC | ERR_LAST | ERR_AXI)
        self.err &= ~clear & 0xF
        for bit, _ in errors:
            self.err |= bit

        loads = [(bit, wave) for bit, wave in errors if bit in ERR_KINDS]
        if not loads:
            return
        if not self.first_error:
            # Latest error up to release 2.0; the input's wave goes ahead of AXI at one edge
            front = [wave for bit, wave in loads if bit != ERR_AXI]
            self.err_wave = (front or [wave for _, wave in loads])[-1]
        elif not staying:
            bit, self.err_wave = min(loads, key=lambda load: ERR_KINDS.index(load[0]))
            self.err_kind = ERR_KINDS.index(bit) + 1

    def status(self):
        count = len(self.open)
        return (count << 8) | (1 if count else 0)

    def register_value(self, address):
        values = {
            REG_ID: ID_VALUE,
            REG_CTRL: self.ctrl_enable,
            REG_STATUS: self.status(),
            REG_ERR: self.err,
            REG_ERR_WAVE: (self.err_kind << KIND_SHIFT) | self.err_wave,
            REG_PARAM_FREE: self.param_ring.free,
            REG_POS_FREE: self.pos_ring.free,
            REG_DONE_COUNT: self.done_count,
        }
        return values.get(address, 0)

    def ahb_read(self, address, size=2):
        """(HRESP, HRDATA) of a read."""
        if size != 2 or address & 0x3:
            return ERROR, 0
        if address in CORE_REGISTERS and self.core_in_reset:
            return ERROR, 0
        return OKAY, self.register_value(address)

    def ahb_write(self, address, value, size=2):
        """HRESP of a write."""
        if size != 2 or address & 0x3:
            return ERROR
        if address in CORE_REGISTERS and self.core_in_reset:
            return ERROR
        if address == REG_CTRL:
            self.ctrl_enable = value & 1
        elif address == REG_ERR and self.edge is not None:
            self.edge.clear |= value & 0xF
        elif address == REG_ERR:
            self.update_err([], value & 0xF)
        return OKAY
