"""Reference model of Wentletrap-HARQ: de-rate-matching, HARQ combining and read-out."""

from collections import deque
from dataclasses import dataclass, field

WORDS = 16384
SLOTS_PER_WORD = 16
LANES = 4
BANKS_PER_LANE = 4
ROWS = 1024
DESCRIPTOR_SLOTS = 8
LLRS_PER_BEAT = 8
TRIPLES_PER_BEAT = 8
SOFT_LIMIT = 7
COLUMNS = 32
SEQUENCE_ADVANCE = 1600


def bit_reverse5(value):
    result = 0
    for bit in range(5):
        result |= ((value >> bit) & 1) << (4 - bit)
    return result


# 3GPP TS 36.212 table 5.1.4-1 is the 5-bit bit reversal of the column index
COLUMN_PERMUTATION = tuple(bit_reverse5(column) for column in range(COLUMNS))


def ceil_div(numerator, denominator):
    return -(-numerator // denominator)


# Gold sequence registers

def _x1_step(state):
    feedback = (state ^ (state >> 3)) & 1
    return (state >> 1) | (feedback << 30)


def _x2_step(state):
    feedback = (state ^ (state >> 1) ^ (state >> 2) ^ (state >> 3)) & 1
    return (state >> 1) | (feedback << 30)


def _matrix_of(step):
    return [step(1 << bit) for bit in range(31)]


def _matrix_apply(matrix, state):
    result = 0
    bit = 0
    while state:
        if state & 1:
            result ^= matrix[bit]
        state >>= 1
        bit += 1
    return result


def _matrix_power(matrix, exponent):
    result = [1 << bit for bit in range(31)]
    square = matrix
    while exponent:
        if exponent & 1:
            result = [_matrix_apply(square, column) for column in result]
        square = [_matrix_apply(square, column) for column in square]
        exponent >>= 1
    return result


# 1600-step advance as a fixed linear map on each register
X1_ADVANCE = _matrix_power(_matrix_of(_x1_step), SEQUENCE_ADVANCE)
X2_ADVANCE = _matrix_power(_matrix_of(_x2_step), SEQUENCE_ADVANCE)


class GoldSequence:
    """Scrambling sequence c(n) of TS 36.211 clause 7.2.

    Bit i of each register holds x(n + 1600 + i). Both registers start at zero,
    the state after rst_n, which gives an all-zero sequence until a seed.
    """

    def __init__(self, c_init=None):
        self.x1 = 0
        self.x2 = 0
        if c_init is not None:
            self.seed(c_init)

    def seed(self, c_init):
        self.x1 = _matrix_apply(X1_ADVANCE, 1)
        self.x2 = _matrix_apply(X2_ADVANCE, c_init & 0x7FFFFFFF)

    def clear(self):
        self.x1 = 0
        self.x2 = 0

    def bits(self, count):
        result = []
        x1 = self.x1
        x2 = self.x2
        for _ in range(count):
            result.append((x1 ^ x2) & 1)
            x1 = _x1_step(x1)
            x2 = _x2_step(x2)
        self.x1 = x1
        self.x2 = x2
        return result


# LLR arithmetic

def saturate(value, limit=SOFT_LIMIT):
    return max(-limit, min(limit, value))


def descramble(llr, sequence_bit):
    if not sequence_bit:
        return llr
    if llr == -32:
        return 31
    return -llr


def rescale(llr, shift):
    magnitude = abs(llr)
    if shift > 0:
        magnitude = (magnitude + (1 << (shift - 1))) >> shift
    magnitude = min(magnitude, SOFT_LIMIT)
    return -magnitude if llr < 0 else magnitude


def to_signed(value, width):
    value &= (1 << width) - 1
    if value >> (width - 1):
        value -= 1 << width
    return value


def pack_llrs(llrs):
    data = 0
    for index, llr in enumerate(llrs):
        data |= (llr & 0x3F) << (6 * index)
    return data


def unpack_llrs(data, count=LLRS_PER_BEAT):
    return [to_signed(data >> (6 * index), 6) for index in range(count)]


# Descriptors and the circular buffer

def filler_limit(k):
    """Smallest invalid F for K, the larger step of TS 36.212 table 5.1.3-3 next to K."""
    if k < 512:
        return 8
    if k < 1024:
        return 16
    if k < 2048:
        return 32
    return 64


@dataclass(frozen=True, kw_only=True)
class Descriptor:
    k: int = 0
    f: int = 0
    e: int = 0
    ncb: int = 0
    rv: int = 0
    newtx: bool = False
    first: bool = False
    shift: int = 0
    c_init: int = 0
    base: int = 0

    def is_valid(self):
        if not 40 <= self.k <= 6144 or self.k % 8:
            return False
        if self.f >= filler_limit(self.k) or self.e < 1:
            return False
        kpi = COLUMNS * ceil_div(self.k + 4, COLUMNS)
        return kpi <= self.ncb <= 3 * kpi


class CircularBuffer:
    """Geometry of one code block's circular buffer (TS 36.212 clause 5.1.4.1)."""

    def __init__(self, k, f, ncb, rv=0):
        self.k = k
        self.f = f
        self.ncb = ncb
        self.rv = rv
        self.d = k + 4
        self.rows = ceil_div(self.d, COLUMNS)
        self.kpi = COLUMNS * self.rows
        self.dummies = self.kpi - self.d
        self.k0 = self.rows * (2 * ceil_div(ncb, 8 * self.rows) * rv + 2) % ncb

        self.null = bytearray(ncb)
        for position in range(ncb):
            stream, index = self.source(position)
            natural = index - self.dummies
            if natural < 0 or (stream < 2 and natural < f):
                self.null[position] = 1

        # walk order from k0, wrapping at NCB
        self.order = [position for position in range(self.k0, ncb) if not self.null[position]]
        self.order += [position for position in range(self.k0) if not self.null[position]]

    @property
    def non_null(self):
        return len(self.order)

    def source(self, position):
        """Stream (0, 1, 2) and interleaver input index of a buffer position."""
        if position < self.kpi:
            stream = 0
            index = position
        else:
            offset = position - self.kpi
            stream = 1 + (offset & 1)
            index = offset >> 1
        column = index // self.rows
        row = index % self.rows
        if stream < 2:
            return stream, row * COLUMNS + COLUMN_PERMUTATION[column]
        return stream, (COLUMN_PERMUTATION[column] + COLUMNS * row + 1) % self.kpi

    def walk(self, count):
        """Buffer position and first-pass flag of each of the first count LLRs."""
        length = len(self.order)
        return [(self.order[index % length], index < length) for index in range(count)]

    def natural_positions(self, n):
        """Buffer positions of triple n (systematic, parity 1, parity 2)."""
        k = n + self.dummies
        row = k >> 5
        column = k & 31
        interleaved = COLUMN_PERMUTATION[column] * self.rows + row
        k_prime = (k - 1) % self.kpi
        interleaved_prime = COLUMN_PERMUTATION[k_prime & 31] * self.rows + (k_prime >> 5)
        return (interleaved,
                self.kpi + 2 * interleaved,
                self.kpi + 2 * interleaved_prime + 1)


# Soft-value memory

def word_address(base, position):
    return (base + (position >> 4)) % WORDS


def split_address(address):
    """Lane, bank within the lane and SRAM row of a word address."""
    return address & 3, (address >> 2) & 3, address >> 4


def lane_address(address):
    return address >> 2


class SoftMemory:
    """The 16 banks of 1,024 words of 16 soft values. None marks a value never written."""

    def __init__(self, initial=None):
        self.banks = [[[initial] * SLOTS_PER_WORD for _ in range(ROWS)]
                      for _ in range(LANES * BANKS_PER_LANE)]

    def word(self, address):
        lane, bank, row = split_address(address % WORDS)
        return self.banks[lane * BANKS_PER_LANE + bank][row]

    def read(self, address, slot):
        return self.word(address)[slot]

    def write(self, address, slot, value):
        self.word(address)[slot] = value

    def clear_word(self, address):
        self.word(address)[:] = [0] * SLOTS_PER_WORD

    def fill(self, value):
        for bank in self.banks:
            for word in bank:
                word[:] = [value] * SLOTS_PER_WORD

    def word_bits(self, address):
        data = 0
        for slot, value in enumerate(self.word(address)):
            if value is None:
                raise ValueError(f"word {address} slot {slot} was never written")
            data |= (value & 0xF) << (4 * slot)
        return data


# Word updates as the router hands them to a lane

@dataclass
class WordUpdate:
    address: int
    shift: int
    slot_mask: int = 0
    over_mask: int = 0
    llrs: list = field(default_factory=list)

    @property
    def lane(self):
        return self.address & 3

    @property
    def lane_address(self):
        return lane_address(self.address)

    def slots(self):
        return [slot for slot in range(SLOTS_PER_WORD) if self.slot_mask >> slot & 1]


def group_updates(entries, shift):
    """Group (address, slot, llr, overwrite) entries, in packet order, into word updates.

    A new update starts when the word changes or when a slot does not rise, so
    every update lists its LLRs in ascending slot order and in packet order.
    """
    updates = []
    current = None
    last_slot = -1
    for address, slot, llr, overwrite in entries:
        if current is None or address != current.address or slot <= last_slot:
            current = WordUpdate(address=address, shift=shift)
            updates.append(current)
        current.slot_mask |= 1 << slot
        if overwrite:
            current.over_mask |= 1 << slot
        current.llrs.append(llr)
        last_slot = slot
    return updates


def apply_update(memory, update):
    for slot, llr in zip(update.slots(), update.llrs):
        value = rescale(llr, update.shift)
        if not update.over_mask >> slot & 1:
            stored = memory.read(update.address, slot)
            value = None if stored is None else saturate(stored + value)
        memory.write(update.address, slot, value)


# Packets and the block

class Packet:
    """One code block's packet bound to a launched slot."""

    def __init__(self, slot, descriptor):
        self.slot = slot
        self.descriptor = descriptor
        self.buffer = CircularBuffer(descriptor.k, descriptor.f, descriptor.ncb, descriptor.rv)
        self.combined = 0
        self.overrun = False

    def clear_words(self):
        if not self.descriptor.newtx or self.descriptor.e >= self.descriptor.ncb:
            return []
        count = ceil_div(self.descriptor.ncb, SLOTS_PER_WORD)
        return [(self.descriptor.base + offset) % WORDS for offset in range(count)]

    def take(self, llrs, sequence):
        """Descramble and place the LLRs that fit in E, and return the word updates."""
        room = self.descriptor.e - self.combined
        if len(llrs) > room:
            self.overrun = True
            llrs = llrs[:room]
        bits = sequence.bits(len(llrs))
        length = self.buffer.non_null
        entries = []
        for index, (llr, bit) in enumerate(zip(llrs, bits)):
            count = self.combined + index
            position = self.buffer.order[count % length]
            overwrite = self.descriptor.newtx and count < length
            entries.append((word_address(self.descriptor.base, position), position & 15,
                            descramble(llr, bit), overwrite))
        self.combined += len(llrs)
        return group_updates(entries, self.descriptor.shift)


@dataclass
class BeatResult:
    status: str
    updates: list = field(default_factory=list)


@dataclass
class ReadoutBeat:
    triples: list
    count: int
    last: bool

    @property
    def data(self):
        value = 0
        for index, triple in enumerate(self.triples):
            field_bits = 0
            for part, soft in enumerate(triple):
                if soft is None:
                    raise ValueError(f"triple {index} holds a value never written")
                field_bits |= (soft & 0xF) << (4 * part)
            value |= field_bits << (12 * index)
        return value


class RequestWaits(Exception):
    """The request would wait in the block (a read-out of a slot still combining)."""


class HarqBlock:
    """Cycle-free model of the block as seen at its ports and registers."""

    def __init__(self, memory=None):
        self.memory = memory if memory is not None else SoftMemory()
        self.sequence = GoldSequence()
        self.descriptors = [Descriptor() for _ in range(DESCRIPTOR_SLOTS)]
        self.busy = [False] * DESCRIPTOR_SLOTS
        self.done = [False] * DESCRIPTOR_SLOTS
        self.error = [False] * DESCRIPTOR_SLOTS
        self.launches = deque()
        self.packet = None
        self.report_packet = True

    # registers

    def write_descriptor(self, slot, descriptor):
        if self.busy[slot]:
            return False
        self.descriptors[slot] = descriptor
        return True

    def launch(self, slot):
        if self.busy[slot] or not self.descriptors[slot].is_valid():
            return False
        self.busy[slot] = True
        self.done[slot] = False
        self.error[slot] = False
        self.launches.append(slot)
        return True

    def clear_flags(self, done_mask=0, error_mask=0):
        for slot in range(DESCRIPTOR_SLOTS):
            if done_mask >> slot & 1:
                self.done[slot] = False
            if error_mask >> slot & 1:
                self.error[slot] = False

    # LLR stream

    def _finish(self, error):
        packet = self.packet
        self.packet = None
        if self.report_packet:
            self.busy[packet.slot] = False
            self.done[packet.slot] = True
            self.error[packet.slot] = error
        self.report_packet = True

    def _start(self):
        slot = self.launches.popleft()
        self.packet = Packet(slot, self.descriptors[slot])
        if self.packet.descriptor.first:
            self.sequence.seed(self.packet.descriptor.c_init)
        for address in self.packet.clear_words():
            self.memory.clear_word(address)

    def push_beat(self, llrs, first=False, last=False, count=LLRS_PER_BEAT):
        """Offer one beat. Status is accepted, discarded or wait (not taken yet)."""
        if last and 1 <= count <= LLRS_PER_BEAT:
            llrs = list(llrs[:count])
        else:
            llrs = list(llrs[:LLRS_PER_BEAT])

        # A first beat cuts a packet in progress, whether or not a launch waits.
        if first and self.packet is not None:
            self._finish(error=True)

        if first:
            if not self.launches:
                return BeatResult("wait")
            self._start()
        elif self.packet is None:
            return BeatResult("discarded")

        updates = self.packet.take(llrs, self.sequence)
        for update in updates:
            apply_update(self.memory, update)
        if last:
            packet = self.packet
            self._finish(error=packet.overrun or packet.combined < packet.descriptor.e)
        return BeatResult("accepted", updates)

    def run_packet(self, llrs):
        """Offer a whole packet as beats of eight; return each beat's result."""
        results = []
        beats = [llrs[index:index + LLRS_PER_BEAT] for index in range(0, len(llrs), LLRS_PER_BEAT)]
        for index, beat in enumerate(beats):
            last = index == len(beats) - 1
            results.append(self.push_beat(beat, first=index == 0, last=last, count=len(beat)))
        return results

    # resets

    def reset_core(self):
        """rst_n alone. The model keeps every accepted update, while the hardware
        loses the ones not yet written."""
        if self.packet is not None and self.report_packet:
            self.busy[self.packet.slot] = False
            self.error[self.packet.slot] = True
        for slot in self.launches:
            self.busy[slot] = False
            self.error[slot] = True
        self.packet = None
        self.launches.clear()
        self.report_packet = True
        self.sequence.clear()

    def reset_apb(self):
        """presetn alone: registers clear, a started packet runs on unreported."""
        self.descriptors = [Descriptor() for _ in range(DESCRIPTOR_SLOTS)]
        self.busy = [False] * DESCRIPTOR_SLOTS
        self.done = [False] * DESCRIPTOR_SLOTS
        self.error = [False] * DESCRIPTOR_SLOTS
        self.launches.clear()
        if self.packet is not None:
            self.report_packet = False

    # decoder read-out

    def read_out(self, slot):
        if self.busy[slot]:
            raise RequestWaits(f"slot {slot} is still combining")
        return read_out(self.memory, self.descriptors[slot])


def read_out(memory, descriptor):
    """Natural-order triples of a descriptor's buffer, as beats of eight."""
    if not descriptor.is_valid():
        return [ReadoutBeat(triples=[(0, 0, 0)] * TRIPLES_PER_BEAT, count=0, last=True)]

    buffer = CircularBuffer(descriptor.k, descriptor.f, descriptor.ncb, descriptor.rv)
    triples = []
    for n in range(buffer.d):
        values = []
        for stream, position in enumerate(buffer.natural_positions(n)):
            if position >= descriptor.ncb or (stream < 2 and n < descriptor.f):
                values.append(0)
            else:
                values.append(memory.read(word_address(descriptor.base, position), position & 15))
        triples.append(tuple(values))

    beats = []
    for start in range(0, len(triples), TRIPLES_PER_BEAT):
        chunk = triples[start:start + TRIPLES_PER_BEAT]
        count = len(chunk)
        chunk = chunk + [(0, 0, 0)] * (TRIPLES_PER_BEAT - count)
        beats.append(ReadoutBeat(triples=chunk, count=count,
                                 last=start + TRIPLES_PER_BEAT >= len(triples)))
    return beats
