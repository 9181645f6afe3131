import random

from . import rs

WORD_BITS = 128
SYMBOL_BITS = 10
CODEWORD_BITS = rs.N * SYMBOL_BITS
FEC_LANES = 4

# Three symbols of each FEC lane, in the order they are sent
MARKER_PATTERNS = (
    (0x2A5, 0x1C3, 0x0F6),
    (0x35A, 0x0E9, 0x2D1),
    (0x16C, 0x3B2, 0x074),
    (0x0D3, 0x25E, 0x39B),
)
MARKER_SYMBOLS = 12
MARKER_MISS_TOLERANCE = 3
LOCK_LOSS_MISSES = 3
SPACING_MIN = 16
SPACING_MAX = 4096


def marker_message():
    message = [0] * rs.K
    for lane, pattern in enumerate(MARKER_PATTERNS):
        for i, symbol in enumerate(pattern):
            message[lane + 4 * i] = symbol
    return message


MARKER_CODEWORD = rs.encode(marker_message())


def marker_period_words(spacing):
    return 85 * spacing / 2


# FEC LANE STRIPING
# perm[k] is the FEC lane sent in slot k of every group of four.

def check_perm(perm):
    if sorted(perm) != [0, 1, 2, 3]:
        raise ValueError("perm must be a permutation of 0..3: %r" % (perm,))


def stripe(codeword, perm):
    check_perm(perm)
    sent = [0] * len(codeword)
    for group in range(len(codeword) // FEC_LANES):
        for slot in range(FEC_LANES):
            sent[4 * group + slot] = codeword[4 * group + perm[slot]]
    return sent


def unstripe(sent, perm):
    check_perm(perm)
    codeword = [0] * len(sent)
    for group in range(len(sent) // FEC_LANES):
        for slot in range(FEC_LANES):
            codeword[4 * group + perm[slot]] = sent[4 * group + slot]
    return codeword


# ERROR INJECTION

def inject(codeword, errors):
    """errors maps codeword symbol position to a nonzero error value"""
    received = list(codeword)
    for position, value in errors.items():
        if not 0 <= position < rs.N or not 0 < value < 1024:
            raise ValueError("bad error %r: %r" % (position, value))
        received[position] ^= value
    return received


def random_errors(rng, count, positions=None):
    pool = list(range(rs.N)) if positions is None else list(positions)
    chosen = rng.sample(pool, count)
    return {position: rng.randrange(1, 1024) for position in chosen}


# BIT STREAM
# Stream bit 128w+i is bit i of word w; symbol bit b of stream symbol s is stream bit 10s+b.

class BitStream:
    def __init__(self):
        self.bits = bytearray()

    def __len__(self):
        return len(self.bits)

    def append_value(self, value, width):
        self.bits.extend((value >> b) & 1 for b in range(width))

    def append_symbols(self, symbols):
        for symbol in symbols:
            self.append_value(symbol, SYMBOL_BITS)

    def pad_to_word(self, rng=None):
        while len(self.bits) % WORD_BITS:
            self.bits.append(rng.randrange(2) if rng else 0)

    def words(self):
        if len(self.bits) % WORD_BITS:
            raise ValueError("stream does not end on a word")
        result = []
        for start in range(0, len(self.bits), WORD_BITS):
            chunk = self.bits[start:start + WORD_BITS]
            result.append(int("".join("1" if bit else "0" for bit in reversed(chunk)), 2))
        return result


def words_to_bits(words):
    bits = bytearray()
    for word in words:
        bits.extend((word >> b) & 1 for b in range(WORD_BITS))
    return bits


def bits_value(bits, start, width):
    value = 0
    for b in range(width):
        value |= bits[start + b] << b
    return value


# LANE
# A lane stream is a prefix of junk bits followed by back-to-back codewords. Codeword i is a marker
# when i >= first_marker and (i - first_marker) is a multiple of the spacing.

class Codeword:
    def __init__(self, index, codeword, errors, marker, start_bit):
        self.index = index
        self.sent = codeword
        self.errors = dict(errors)
        self.received = inject(codeword, errors)
        self.marker = marker
        self.start_bit = start_bit


class Lane:
    def __init__(self, spacing, perm, prefix_bits, first_marker, rng):
        check_perm(perm)
        if not SPACING_MIN <= spacing <= SPACING_MAX:
            raise ValueError("marker spacing out of range: %d" % spacing)
        self.spacing = spacing
        self.perm = list(perm)
        self.first_marker = first_marker
        self.rng = rng
        self.stream = BitStream()
        self.stream.append_value(rng.getrandbits(prefix_bits) if prefix_bits else 0, prefix_bits)
        self.codewords = []

    def next_is_marker(self):
        index = len(self.codewords)
        return index >= self.first_marker and (index - self.first_marker) % self.spacing == 0

    def add(self, message=None, errors=None):
        """Appends the next codeword. A marker ignores message."""
        marker = self.next_is_marker()
        codeword = list(MARKER_CODEWORD) if marker else rs.encode(message)
        entry = Codeword(len(self.codewords), codeword, errors or {}, marker, len(self.stream))
        self.stream.append_symbols(stripe(entry.received, self.perm))
        self.codewords.append(entry)
        return entry

    def words(self):
        self.stream.pad_to_word(self.rng)
        return self.stream.words()


# MARKER SEARCH
# Models the front end's search. Each half word is tested at N/2 bit positions, and at the same
# positions in the other half of the window, so a marker is found in the half word where it starts.

def search_periods(offsets):
    return -(-128 // offsets)


def search_positions(period, offsets):
    """Bit positions inside a half word that search period `period` tests."""
    if offsets % 2 or not 8 <= offsets <= 64:
        raise ValueError("search width must be even, 8 to 64: %d" % offsets)
    half = offsets // 2
    start = min((period % search_periods(offsets)) * half, 64 - half)
    return list(range(start, start + half))


def search_period(half_word, spacing, start_word=0):
    """Search period of a half word, with period 0 starting at the low half of start_word."""
    if half_word < 2 * start_word:
        return None
    return (half_word - 2 * start_word) // (85 * spacing)


def marker_tested(start_bit, spacing, offsets, start_word=0):
    period = search_period(start_bit // 64, spacing, start_word)
    return period is not None and start_bit % 64 in search_positions(period, offsets)


def match_marker(window_bits, offset):
    """Returns perm when the 12 symbols at offset are the four patterns in some order, else None."""
    slots = []
    for slot in range(FEC_LANES):
        sequence = tuple(bits_value(window_bits, offset + SYMBOL_BITS * (slot + 4 * i), SYMBOL_BITS)
                         for i in range(3))
        slots.append(sequence)
    perm = []
    for sequence in slots:
        if sequence not in MARKER_PATTERNS:
            return None
        perm.append(MARKER_PATTERNS.index(sequence))
    if len(set(perm)) != FEC_LANES:
        return None
    return perm


def search(words, spacing, offsets=8, start_word=0):
    """First hit of the search. Returns (word index of the marker's start, bit offset, perm) or None."""
    bits = words_to_bits(words)
    marker_bits = SYMBOL_BITS * MARKER_SYMBOLS
    for half_word in range(2 * start_word, len(bits) // 64):
        period = search_period(half_word, spacing, start_word)
        for position in search_positions(period, offsets):
            start = 64 * half_word + position
            if start + marker_bits > len(bits):
                return None
            perm = match_marker(bits[start:start + marker_bits], 0)
            if perm is not None:
                return start // WORD_BITS, start % WORD_BITS, perm
    return None


def marker_symbol_errors(received_marker):
    """Wrong marker symbols of a received marker codeword, in codeword order."""
    return sum(1 for position, symbol in enumerate(received_marker[:MARKER_SYMBOLS])
               if symbol != MARKER_CODEWORD[position])


def marker_missed(received_marker):
    return marker_symbol_errors(received_marker) > MARKER_MISS_TOLERANCE


# SLIPPED WORDS
# Entries of the elastic buffer after lock, as the front end writes them.

def slipped_entries(words, marker_word, offset, perm, spacing, count):
    bits = words_to_bits(words)
    entries = []
    base = marker_word * WORD_BITS + offset
    codeword_index = 0
    for v in range(count):
        start = base + v * WORD_BITS
        if start + WORD_BITS > len(bits):
            break
        word = bits_value(bits, start, WORD_BITS)
        # codeword c starts at bit c*5440 from base, that is word c*42.5
        sop = False
        half = False
        marker = False
        while codeword_index * CODEWORD_BITS < (v + 1) * WORD_BITS:
            position = codeword_index * CODEWORD_BITS - v * WORD_BITS
            if position >= 0:
                sop = True
                half = position == 64
                marker = codeword_index % spacing == 0
            codeword_index += 1
        entry = word
        entry |= int(sop) << 128
        entry |= int(half) << 129
        entry |= int(marker) << 130
        entry |= (perm[0] | perm[1] << 2 | perm[2] << 4) << 131
        entry |= int(v == 0) << 137
        entries.append(entry)
    return entries
