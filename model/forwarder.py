# Forwarder reference model

from dataclasses import dataclass, field

BITS = 256
SETS = 4
VARIANTS_PER_SET = 4
NEIGHBORS = 16
TABLE_WORDS = 256
ENGINES = 8

ENTROPY_BITS = 20
CRC_POLYNOMIAL = 0x1021
CRC_INITIAL = 0xFFFF

SELECT_MAP = 0
SELECT_MASK_LOW = 1
SELECT_MASK_HIGH = 2
SELECT_PORT = 3
SELECT_VARIANTS = 4

LOW_HALF = (1 << 128) - 1


def crc16(value, width=ENTROPY_BITS, crc=CRC_INITIAL):
    for position in reversed(range(width)):
        feedback = ((crc >> 15) ^ (value >> position)) & 1
        crc = (crc << 1) & 0xFFFF
        if feedback:
            crc ^= CRC_POLYNOMIAL
    return crc


def engine_of(entropy):
    return crc16(entropy) >> 13


def hash_byte(entropy):
    return crc16(entropy) & 0xFF


def choose_variant(hash_value, count):
    return hash_value % count


def table_number(set_id, variant):
    return 4 * set_id + variant


def table_address(set_id, variant, neighbor):
    return 64 * set_id + 16 * variant + neighbor


def port_word(port, label):
    return (port & 0xFFF) << 20 | (label & 0xFFFFF)


def lowest_bit(bits):
    return (bits & -bits).bit_length() - 1


def bit_list(bits):
    return [position for position in range(BITS) if bits >> position & 1]


def bits_of(positions):
    value = 0
    for position in positions:
        value |= 1 << position
    return value


@dataclass(frozen=True)
class Header:
    bits: int
    entropy: int
    set_id: int
    handle: int

    def pack(self):
        return self.handle << 288 | self.set_id << 276 | self.entropy << 256 | self.bits

    @classmethod
    def unpack(cls, value):
        return cls(bits=value & ((1 << BITS) - 1),
                   entropy=value >> 256 & 0xFFFFF,
                   set_id=value >> 276 & 0xFFF,
                   handle=value >> 288 & 0xFFFFFFFF)


@dataclass(frozen=True)
class Replica:
    bits: int
    label: int
    port: int
    handle: int

    def pack(self):
        return self.handle << 288 | self.port << 276 | self.label << 256 | self.bits

    @classmethod
    def unpack(cls, value):
        return cls(bits=value & ((1 << BITS) - 1),
                   label=value >> 256 & 0xFFFFF,
                   port=value >> 276 & 0xFFF,
                   handle=value >> 288 & 0xFFFFFFFF)


class UnwrittenEntry(Exception):
    pass


class Tables:
    def __init__(self):
        self.map_words = [None] * TABLE_WORDS
        self.mask_low = [None] * TABLE_WORDS
        self.mask_high = [None] * TABLE_WORDS
        self.port_words = [None] * TABLE_WORDS
        self.variants = 0

    def write(self, select, index, data):
        if not 0 <= index < TABLE_WORDS:
            raise ValueError(f"table index {index} out of range")

        # keep only the staged bits each table uses
        if select == SELECT_MAP:
            self.map_words[index] = data & ((1 << 64) - 1)
        elif select == SELECT_MASK_LOW:
            self.mask_low[index] = data & LOW_HALF
        elif select == SELECT_MASK_HIGH:
            self.mask_high[index] = data & LOW_HALF
        elif select == SELECT_PORT:
            self.port_words[index] = data & 0xFFFFFFFF
        elif select == SELECT_VARIANTS:
            if index != 0:
                raise ValueError("VARIANTS is written at index 0")
            self.variants = data & 0xFF
        else:
            raise ValueError(f"illegal table select {select}")

    def variant_count(self, set_id):
        return (self.variants >> 2 * set_id & 3) + 1

    def neighbor(self, bit, set_id, variant):
        word = self._read(self.map_words, bit, "map")
        return word >> 4 * table_number(set_id, variant) & 0xF

    def mask(self, address):
        low = self._read(self.mask_low, address, "mask low")
        high = self._read(self.mask_high, address, "mask high")
        return high << 128 | low

    def port(self, address):
        word = self._read(self.port_words, address, "port")
        return word >> 20 & 0xFFF, word & 0xFFFFF

    @staticmethod
    def _read(words, index, name):
        # reject unwritten words, because the macros come up with unknown contents
        if words[index] is None:
            raise UnwrittenEntry(f"{name} word {index} read before it was written")
        return words[index]


@dataclass
class Lookup:
    bit: int
    neighbor: int
    address: int
    hit: bool


@dataclass
class Outcome:
    header: Header
    engine: int
    hash_value: int
    dropped: bool
    variant: int | None = None
    replicas: list = field(default_factory=list)
    lookups: list = field(default_factory=list)

    @property
    def misses(self):
        return sum(1 for lookup in self.lookups if not lookup.hit)


class Forwarder:
    def __init__(self):
        self.tables = Tables()
        self.drop_count = 0
        self.miss_count = 0

    def write(self, select, index, data):
        self.tables.write(select, index, data)

    def forward(self, header):
        crc = crc16(header.entropy)
        outcome = Outcome(header=header, engine=crc >> 13, hash_value=crc & 0xFF,
                          dropped=header.set_id >= SETS or header.bits == 0)

        # drop bad sets and empty BitStrings
        if outcome.dropped:
            self.drop_count += 1
            return outcome

        # pick the variant
        count = self.tables.variant_count(header.set_id)
        outcome.variant = choose_variant(outcome.hash_value, count)

        # run the mask-and-clear loop
        bits = header.bits
        while bits:
            bit = lowest_bit(bits)
            neighbor = self.tables.neighbor(bit, header.set_id, outcome.variant)
            address = table_address(header.set_id, outcome.variant, neighbor)
            mask = self.tables.mask(address)
            hit = bool(mask >> bit & 1)
            outcome.lookups.append(Lookup(bit, neighbor, address, hit))
            if hit:
                port, label = self.tables.port(address)
                outcome.replicas.append(Replica(bits & mask, label, port, header.handle))
                bits &= ~mask
            else:
                # A mask without its own bit sends nothing and clears only that bit,
                # so the header still ends and no other bit is lost.
                bits &= ~(1 << bit)

        self.miss_count += outcome.misses
        return outcome


class Scoreboard:
    def __init__(self, outcomes):
        self.outcomes = outcomes
        self.index_of = {outcome.header.handle: index for index, outcome in enumerate(outcomes)}
        self.taken = [0] * len(outcomes)
        self.errors = []

    def _done(self, index):
        return self.taken[index] == len(self.outcomes[index].replicas)

    def observe(self, port, value):
        replica = Replica.unpack(value)
        index = self.index_of.get(replica.handle)
        if index is None:
            self.errors.append(f"port {port}: replica with unknown handle {replica.handle}")
            return False
        outcome = self.outcomes[index]

        # check it is the header's next replica, on its own engine
        if self._done(index):
            self.errors.append(f"port {port}: extra replica for header {index}")
            return False
        if port != outcome.engine:
            self.errors.append(f"port {port}: header {index} belongs to engine {outcome.engine}")
            return False
        expected = outcome.replicas[self.taken[index]]
        if replica != expected:
            self.errors.append(f"port {port}: header {index} replica {self.taken[index]} "
                               f"is {value:080x}, expected {expected.pack():080x}")
            return False

        # check every earlier header of the flow has finished
        if self.taken[index] == 0:
            for earlier in range(index):
                if (self.outcomes[earlier].header.entropy == outcome.header.entropy
                        and not self._done(earlier)):
                    self.errors.append(f"port {port}: header {index} started before header "
                                       f"{earlier} of the same flow finished")
                    return False

        self.taken[index] += 1
        return True

    def finish(self):
        for index in range(len(self.outcomes)):
            if not self._done(index):
                missing = len(self.outcomes[index].replicas) - self.taken[index]
                self.errors.append(f"header {index}: {missing} replicas never arrived")
        return not self.errors
