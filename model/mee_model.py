import dataclasses
import functools

MASK32 = (1 << 32) - 1
MASK64 = (1 << 64) - 1
MASK128 = (1 << 128) - 1

TENSORS = 512
SLOTS = 4
VERSION_MAX = (1 << 48) - 1
LINES_MAX = (1 << 14) - 1

DOMAIN_DATA = 0
DOMAIN_MASK = 1
DOMAIN_PAD = 2
DOMAIN_HASH_KEY = 3

OKAY = 0
SLVERR = 2


# GF(2^8) FOR THE S-BOX

def gf8_mul(a, b):
    product = 0
    while b:
        if b & 1:
            product ^= a
        a <<= 1
        if a & 0x100:
            a ^= 0x11B
        b >>= 1
    return product


def rotate_byte(value, shift):
    return ((value << shift) | (value >> (8 - shift))) & 0xFF


def sbox_entry(value):
    inverse = 0
    if value:
        inverse = next(c for c in range(1, 256) if gf8_mul(value, c) == 1)
    result = 0x63
    for shift in range(5):
        result ^= rotate_byte(inverse, shift)
    return result


SBOX = tuple(sbox_entry(value) for value in range(256))


# AES-128 KEY EXPANSION

def sub_word(word):
    return int.from_bytes(bytes(SBOX[b] for b in word.to_bytes(4, "big")), "big")


def rotate_word(word):
    return ((word << 8) | (word >> 24)) & MASK32


@functools.lru_cache(maxsize=64)
def expand_key(key):
    """Return the eleven round keys, round key 0 being the cipher key."""
    words = [(key >> (96 - 32 * i)) & MASK32 for i in range(4)]
    rcon = 0x01
    for i in range(4, 44):
        temp = words[i - 1]
        if i % 4 == 0:
            temp = sub_word(rotate_word(temp)) ^ (rcon << 24)
            rcon = gf8_mul(rcon, 2)
        words.append(words[i - 4] ^ temp)
    return tuple(
        (words[4 * r] << 96) | (words[4 * r + 1] << 64) | (words[4 * r + 2] << 32) | words[4 * r + 3]
        for r in range(11)
    )


# AES-128 ROUNDS
# Byte 0 of a 128-bit value is bits [127:120]; byte i sits in row i % 4, column i // 4.

def sub_bytes(state):
    return [SBOX[b] for b in state]


def shift_rows(state):
    return [state[(row + 4 * ((column + row) % 4))] for column in range(4) for row in range(4)]


def mix_column(column):
    a0, a1, a2, a3 = column
    return [
        gf8_mul(a0, 2) ^ gf8_mul(a1, 3) ^ a2 ^ a3,
        a0 ^ gf8_mul(a1, 2) ^ gf8_mul(a2, 3) ^ a3,
        a0 ^ a1 ^ gf8_mul(a2, 2) ^ gf8_mul(a3, 3),
        gf8_mul(a0, 3) ^ a1 ^ a2 ^ gf8_mul(a3, 2),
    ]


def mix_columns(state):
    result = []
    for column in range(4):
        result += mix_column(state[4 * column:4 * column + 4])
    return result


def to_state(value):
    return list(value.to_bytes(16, "big"))


def from_state(state):
    return int.from_bytes(bytes(state), "big")


def aes_round(value, round_key, last=False):
    state = shift_rows(sub_bytes(to_state(value)))
    if not last:
        state = mix_columns(state)
    return from_state(state) ^ round_key


def aes_encrypt(key, block):
    round_keys = expand_key(key)
    value = block ^ round_keys[0]
    for number in range(1, 11):
        value = aes_round(value, round_keys[number], last=(number == 10))
    return value


# GF(2^64) WITH x^64 + x^4 + x^3 + x + 1
# Bit i of a word is the coefficient of x^i.

POLYNOMIAL = (1 << 64) | 0x1B


def gf_mul(a, b):
    product = 0
    for i in range(64):
        if (b >> i) & 1:
            product ^= a << i
    for bit in range(126, 63, -1):
        if (product >> bit) & 1:
            product ^= POLYNOMIAL << (bit - 64)
    return product


# COUNTER BLOCKS

def counter_block(domain, tensor=0, version=0, address=0, block=0):
    assert 0 <= domain < 4
    assert 0 <= tensor < TENSORS
    assert 0 <= version <= VERSION_MAX
    assert 0 <= address < (1 << 34)
    assert 0 <= block < 4
    return (domain << 126) | (tensor << 117) | (version << 69) | (address << 35) | (block << 33)


def keystream_block(key, tensor, version, address, block):
    return aes_encrypt(key, counter_block(DOMAIN_DATA, tensor, version, address, block))


def keystream(key, tensor, version, address):
    return [keystream_block(key, tensor, version, address, block) for block in range(4)]


def hash_key(key):
    return aes_encrypt(key, counter_block(DOMAIN_HASH_KEY)) & MASK64


def line_mask(key, tensor, version, address):
    return aes_encrypt(key, counter_block(DOMAIN_MASK, tensor, version, address)) & MASK64


def pad(key, tensor, version):
    return aes_encrypt(key, counter_block(DOMAIN_PAD, tensor, version)) & MASK64


def xor_line(beats, blocks):
    return [beat ^ block for beat, block in zip(beats, blocks)]


# LINE HASH AND FOLD

def line_words(beats):
    """Split four 128-bit beats into w1..w8, low half of each beat first."""
    words = []
    for beat in beats:
        words.append(beat & MASK64)
        words.append(beat >> 64)
    return words


def line_hash(h, beats, address, version):
    accumulator = 0
    for word in line_words(beats) + [address, version]:
        accumulator = gf_mul(accumulator ^ word, h)
    return accumulator


def line_value(h, mask, beats, address, version):
    return gf_mul(line_hash(h, beats, address, version), mask)


def fold(values):
    result = 0
    for value in values:
        result ^= value
    return result


# TABLE ENTRIES

@dataclasses.dataclass
class TensorEntry:
    version: int = 0
    lines: int = 0
    write_mode: bool = False
    poison: bool = True

    @property
    def open(self):
        return self.lines != 0

    def pack(self):
        return (self.version << 16) | (self.lines << 2) | (int(self.write_mode) << 1) | int(self.poison)

    @classmethod
    def unpack(cls, word):
        return cls((word >> 16) & VERSION_MAX, (word >> 2) & LINES_MAX, bool((word >> 1) & 1), bool(word & 1))


@dataclasses.dataclass
class MacEntry:
    reference: int = 0
    fold: int = 0

    def pack(self):
        return (self.reference << 64) | self.fold

    @classmethod
    def unpack(cls, word):
        return cls((word >> 64) & MASK64, word & MASK64)


# TRANSACTIONS

@dataclasses.dataclass
class Result:
    """A slice result on its way to the integrity unit (res_* of the slice)."""
    tensor: int
    value: int
    fold: bool
    pad: bool
    respond: bool
    error: bool
    noc_id: int


@dataclasses.dataclass
class WriteOutcome:
    """What a NoC write does at once; an in-pass line or an open also leaves a result."""
    response: object = None     # B at once (SLVERR of a refused request), else None
    forwarded: bool = False
    data: list = None           # ciphertext beats to the controller
    strobes: list = None
    result: Result = None       # its B comes from Engine.integrate


@dataclasses.dataclass
class ReadOutcome:
    responses: list
    data: list = None           # plaintext beats, None when refused
    forwarded: bool = False
    result: Result = None


def line_shape_ok(address, length, size, burst):
    return length == 3 and size == 4 and burst == 1 and address & 0x3F == 0


# ENGINE
# Transaction-level view of the top: every request is taken whole, results are
# handed back to the caller, which passes them to integrate() in any order.

class Engine:

    def __init__(self):
        self.reset()

    def reset(self):
        self.tensors = [TensorEntry() for _ in range(TENSORS)]
        self.macs = [MacEntry() for _ in range(TENSORS)]
        self.keys = [None] * SLOTS
        self.hash_keys = [None] * SLOTS

    # KEYS

    def load_key_words(self, slot, words):
        """Load four key_load_data words, key[127:96] first."""
        key = 0
        for word in words:
            key = (key << 32) | word
        self.load_key(slot, key)

    def load_key(self, slot, key):
        self.keys[slot] = key
        self.hash_keys[slot] = hash_key(key)

    def slot_loaded(self, slot):
        return self.keys[slot] is not None

    # CONFIGURATION PACKETS

    def configure(self, noc_id, address, user, length=0, size=4, burst=1):
        tensor = user & 0x1FF
        slot = (user >> 9) & 3
        operation = (address >> 20) & 3
        count = (address >> 6) & LINES_MAX
        entry = self.tensors[tensor]

        # The largest count is refused because count + 1 lines would not fit the
        # 14-bit lines field of the tensor table.
        refused = (
            length != 0 or size != 4 or burst != 1
            or operation > 1
            or count == 0
            or count == LINES_MAX
            or entry.open
            or not self.slot_loaded(slot)
            or (operation == 0 and entry.version == VERSION_MAX)
        )
        if refused:
            return WriteOutcome(response=SLVERR)

        # Open the pass, dispatch its pad
        write_pass = operation == 0
        self.tensors[tensor] = TensorEntry(entry.version, count + 1, write_pass, True)
        self.macs[tensor].fold = 0
        pass_version = entry.version + 1 if write_pass else entry.version
        value = pad(self.keys[slot], tensor, pass_version)
        result = Result(tensor, value, fold=True, pad=True, respond=True, error=False, noc_id=noc_id)
        return WriteOutcome(result=result)

    # LINES

    def write_request(self, noc_id, address, user, beats=None, strobes=None,
                      length=None, size=4, burst=1, controller_error=False):
        """Take one AW with its W beats; length defaults to the well-formed value."""
        configuration = bool((user >> 11) & 1)
        if length is None:
            length = 0 if configuration else 3
        if configuration:
            return self.configure(noc_id, address, user, length, size, burst)
        tensor = user & 0x1FF
        slot = (user >> 9) & 3
        entry = self.tensors[tensor]
        if not line_shape_ok(address, length, size, burst):
            return WriteOutcome(response=SLVERR)
        if not self.slot_loaded(slot) or not entry.open or not entry.write_mode:
            return WriteOutcome(response=SLVERR)

        # Encrypt with the pass version
        line_address = address >> 6
        version = entry.version + 1
        key = self.keys[slot]
        data = xor_line(beats, keystream(key, tensor, version, line_address))
        if strobes is None:
            strobes = [0xFFFF] * 4

        # From the first partial beat on, the line goes out with strobes low
        bad = False
        sent_strobes = []
        for strobe in strobes:
            bad = bad or strobe != 0xFFFF
            sent_strobes.append(0 if bad else 0xFFFF)

        value = 0
        if not bad:
            mask = line_mask(key, tensor, version, line_address)
            value = line_value(self.hash_keys[slot], mask, data, line_address, version)
        result = Result(tensor, value, fold=not bad, pad=False, respond=True,
                        error=bad or controller_error, noc_id=noc_id)
        return WriteOutcome(forwarded=True, data=data, strobes=sent_strobes, result=result)

    def read_request(self, noc_id, address, user, controller_beats=None,
                     length=3, size=4, burst=1, interleaved=False):
        tensor = user & 0x1FF
        slot = (user >> 9) & 3
        entry = self.tensors[tensor]
        if not line_shape_ok(address, length, size, burst) or not self.slot_loaded(slot):
            return ReadOutcome(responses=[SLVERR] * (length + 1))

        # Decrypt with the table version
        line_address = address >> 6
        version = entry.version
        key = self.keys[slot]
        data = xor_line(controller_beats, keystream(key, tensor, version, line_address))
        outcome = ReadOutcome(responses=[OKAY] * 4, data=data, forwarded=True)
        if entry.open and not entry.write_mode:
            value = 0
            if not interleaved:
                mask = line_mask(key, tensor, version, line_address)
                value = line_value(self.hash_keys[slot], mask, controller_beats, line_address, version)
            outcome.result = Result(tensor, value, fold=not interleaved, pad=False, respond=False,
                                    error=False, noc_id=noc_id)
        return outcome

    # INTEGRITY UNIT

    def integrate(self, result):
        """Apply one result; return the B response it releases, or None."""
        entry = self.tensors[result.tensor]
        mac = self.macs[result.tensor]
        if not entry.open:
            return SLVERR if result.respond else None

        # In an open read pass the poison bit marks a line counted without being folded
        if result.fold:
            mac.fold ^= result.value
        elif not entry.write_mode:
            entry.poison = False
        entry.lines -= 1

        # Close
        if not entry.open:
            if entry.write_mode:
                mac.reference = mac.fold
                entry.version += 1
            else:
                entry.poison = mac.fold != mac.reference or not entry.poison

        if not result.respond:
            return None
        return SLVERR if result.error else OKAY

    # POISON QUERY

    def poison_query(self, tensor):
        """Return (poison, open); poison is final only when open is False."""
        entry = self.tensors[tensor]
        return entry.poison or entry.open, entry.open
