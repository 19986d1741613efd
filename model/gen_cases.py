#!/usr/bin/env python3
# Forwarder test case generator

import random
import sys
from pathlib import Path

from casefiles import TableWrite, run_case, write_case
from forwarder import (BITS, ENGINES, NEIGHBORS, SELECT_MAP, SELECT_MASK_HIGH, SELECT_MASK_LOW,
                       SELECT_PORT, SELECT_VARIANTS, SETS, VARIANTS_PER_SET, LOW_HALF, Header,
                       bits_of, crc16, port_word, table_address, table_number)

SEED = 0xB1E5


class CaseError(Exception):
    pass


def require(condition, message):
    if not condition:
        raise CaseError(message)


class CaseBuilder:
    def __init__(self, name):
        self.name = name
        self.random = random.Random(f"{SEED:x}/{name}")
        self.variant_codes = [0] * SETS
        self.map_entries = {}
        self.entries = {}
        self.headers = []
        self.tags = random.Random(f"{SEED:x}/{name}/tags")
        self.entropies = set()
        self.port_words = set()
        self.unused_staged_bits = False

    # table contents

    def set_variant_count(self, set_id, count):
        require(1 <= count <= VARIANTS_PER_SET, f"variant count {count}")
        self.variant_codes[set_id] = count - 1

    def assign(self, set_id, variant, bit, neighbor):
        self.map_entries.setdefault(bit, {})[table_number(set_id, variant)] = neighbor

    def neighbor_entry(self, set_id, variant, neighbor, mask_bits):
        address = table_address(set_id, variant, neighbor)
        require(address not in self.entries, f"{self.name}: entry {address} set twice")

        # give every entry its own port word so a wrong address shows
        while True:
            word = port_word(self.random.getrandbits(12), self.random.getrandbits(20))
            if word not in self.port_words:
                break
        self.port_words.add(word)
        self.entries[address] = (bits_of(mask_bits), word)

    def consistent_table(self, set_id, variant, positions, neighbors):
        # spread the positions over the neighbors, each neighbor getting at least one
        require(len(positions) >= len(neighbors), "fewer positions than neighbors")
        owners = list(neighbors) + [self.random.choice(neighbors)
                                    for _ in range(len(positions) - len(neighbors))]
        self.random.shuffle(owners)
        masks = {neighbor: [] for neighbor in neighbors}
        for position, neighbor in zip(positions, owners):
            self.assign(set_id, variant, position, neighbor)
            masks[neighbor].append(position)
        return masks

    def writes(self):
        variants = sum(code << 2 * set_id for set_id, code in enumerate(self.variant_codes))
        writes = [TableWrite(SELECT_VARIANTS, 0, variants)]

        # fill every nibble that no table uses with a random neighbor
        for bit in sorted(self.map_entries):
            word = 0
            for table in range(SETS * VARIANTS_PER_SET):
                neighbor = self.map_entries[bit].get(table, self.random.randrange(NEIGHBORS))
                word |= neighbor << 4 * table
            if self.unused_staged_bits:
                word |= self.random.getrandbits(64) << 64
            writes.append(TableWrite(SELECT_MAP, bit, word))

        for address in sorted(self.entries):
            mask, word = self.entries[address]
            if self.unused_staged_bits:
                word |= self.random.getrandbits(96) << 32
            writes.append(TableWrite(SELECT_MASK_LOW, address, mask & LOW_HALF))
            writes.append(TableWrite(SELECT_MASK_HIGH, address, mask >> 128))
            writes.append(TableWrite(SELECT_PORT, address, word))
        return writes

    # flows and headers

    def entropy(self, engine=None, hash_value=None, test=None):
        while True:
            entropy = self.random.getrandbits(20)
            crc = crc16(entropy)
            if entropy in self.entropies:
                continue
            if engine is not None and crc >> 13 != engine:
                continue
            if hash_value is not None and crc & 0xFF != hash_value:
                continue
            if test is not None and not test(crc):
                continue
            self.entropies.add(entropy)
            return entropy

    def header(self, positions, entropy, set_id):
        # Put a random tag above the header index so that every handle bit toggles.
        bits = positions if isinstance(positions, int) else bits_of(positions)
        handle = self.tags.getrandbits(16) << 16 | len(self.headers)
        self.headers.append(Header(bits, entropy, set_id, handle))


def spread_positions(builder, count, edges=(0, 127, 128, 255)):
    rest = [position for position in range(BITS) if position not in edges]
    return sorted(list(edges) + builder.random.sample(rest, count - len(edges)))


def random_subset(builder, positions, low, high):
    return builder.random.sample(positions, builder.random.randint(low, high))


def basic_case():
    case = CaseBuilder("basic")
    positions = spread_positions(case, 16)

    # build two variants of set 0 and three of set 1
    case.set_variant_count(0, 2)
    case.set_variant_count(1, 3)
    tables = [(0, 0), (0, 1), (1, 0), (1, 1), (1, 2)]
    for set_id, variant in tables:
        neighbors = case.random.sample(range(NEIGHBORS), 3)
        masks = case.consistent_table(set_id, variant, positions, neighbors)
        for neighbor, mask in masks.items():
            case.neighbor_entry(set_id, variant, neighbor, mask)

    # send four rounds over the tables, with a second header on each flow in one round
    for round_number in range(4):
        for set_id, variant in tables:
            count = case.variant_codes[set_id] + 1
            entropy = case.entropy(test=lambda crc: (crc & 0xFF) % count == variant)
            full = round_number == 3 and variant == 0
            bits = positions if full else random_subset(case, positions, 1, 6)
            case.header(bits, entropy, set_id)
            if round_number == 1:
                case.header(random_subset(case, positions, 1, 4), entropy, set_id)
    return case


def workload_case():
    case = CaseBuilder("workload")

    # map bit b to a fixed permutation of b mod 16, masks exactly the mapped bits
    permutation = list(range(NEIGHBORS))
    case.random.shuffle(permutation)
    masks = {neighbor: [] for neighbor in range(NEIGHBORS)}
    for bit in range(BITS):
        case.assign(0, 0, bit, permutation[bit % NEIGHBORS])
        masks[permutation[bit % NEIGHBORS]].append(bit)
    for neighbor in range(NEIGHBORS):
        case.neighbor_entry(0, 0, neighbor, masks[neighbor])

    # Offer the engines in shuffled rounds of eight. With a plain random order the shared
    # dispatch blocks behind a full engine, which measures the dispatch and not the loop.
    residue_masks = [bits_of(range(residue, BITS, NEIGHBORS)) for residue in range(NEIGHBORS)]
    for _ in range(150):
        engines = list(range(ENGINES))
        case.random.shuffle(engines)
        for engine in engines:
            while True:
                bits = case.random.getrandbits(BITS)
                if all(bits & mask for mask in residue_masks):
                    break
            case.header(bits, case.entropy(engine=engine), 0)
    return case


def random_case():
    case = CaseBuilder("random")

    # the workload layout: bit b to neighbor p(b mod 16), masks exactly the mapped bits
    permutation = list(range(NEIGHBORS))
    case.random.shuffle(permutation)
    masks = {neighbor: [] for neighbor in range(NEIGHBORS)}
    for bit in range(BITS):
        case.assign(0, 0, bit, permutation[bit % NEIGHBORS])
        masks[permutation[bit % NEIGHBORS]].append(bit)
    for neighbor in range(NEIGHBORS):
        case.neighbor_entry(0, 0, neighbor, masks[neighbor])

    # Draw every entropy at random, so that the hash alone picks the engine of each header.
    residue_masks = [bits_of(range(residue, BITS, NEIGHBORS)) for residue in range(NEIGHBORS)]
    for _ in range(1200):
        while True:
            bits = case.random.getrandbits(BITS)
            if all(bits & mask for mask in residue_masks):
                break
        case.header(bits, case.entropy(), 0)
    return case


def latency_case():
    case = CaseBuilder("latency")
    positions = spread_positions(case, 16)
    neighbors = list(range(NEIGHBORS))
    case.random.shuffle(neighbors)
    for position, neighbor in zip(positions, neighbors):
        case.assign(0, 0, position, neighbor)
        case.neighbor_entry(0, 0, neighbor, [position])

    # send one 16-replica header, then a lone flow's header after the gap
    case.header(positions, case.entropy(), 0)
    case.header(positions, case.entropy(), 0)
    return case


def order_case():
    case = CaseBuilder("order")
    positions = spread_positions(case, 16)
    neighbors = list(range(NEIGHBORS))
    case.random.shuffle(neighbors)
    for position, neighbor in zip(positions, neighbors):
        case.assign(0, 0, position, neighbor)
        case.neighbor_entry(0, 0, neighbor, [position])

    # Flows a to e share one engine, x and y use two others. An upper-case letter is a
    # 16-replica header and a lower-case one a short header of one to three replicas.
    engine = case.random.randrange(ENGINES)
    others = case.random.sample([number for number in range(ENGINES) if number != engine], 2)
    flows = {name: case.entropy(engine=engine) for name in "abcde"}
    flows["x"] = case.entropy(engine=others[0])
    flows["y"] = case.entropy(engine=others[1])
    pattern = "AaAabCAbaaDAeBacXAAAbcdeYaBbbCAaAAaxAyaAbAcAdAeA"
    for letter in pattern:
        if letter.isupper():
            bits = positions
        else:
            bits = random_subset(case, positions, 1, 3)
        case.header(bits, flows[letter.lower()], 0)
    return case


def miss_case():
    case = CaseBuilder("miss")

    # lay out set 0 by hand, several masks lacking their own bit
    table = {
        0: ([1, 2], [0, 1, 2]),
        1: ([30, 31], [30, 31]),
        3: ([4, 6], [4, 5, 6]),
        5: ([], [10]),
        7: ([254], [254, 255]),
        9: ([20, 131], [3, 20]),
        12: ([201, 250], [200, 201, 250]),
        14: ([72, 200], [72]),
    }
    for neighbor, (mask, mapped) in table.items():
        case.neighbor_entry(0, 0, neighbor, mask)
        for bit in mapped:
            case.assign(0, 0, bit, neighbor)

    # repeat the first case in set 3
    case.neighbor_entry(3, 0, 15, [1, 2])
    case.assign(3, 0, 0, 15)
    case.assign(3, 0, 2, 15)

    flow = case.entropy()
    headers = [
        ([0, 2], 0, flow),
        ([0, 1, 2], 0, flow),
        ([10], 0, None),
        ([2, 10], 0, None),
        ([3, 20, 131], 0, None),
        ([3], 0, None),
        ([200, 201, 250], 0, None),
        ([254, 255], 0, None),
        ([255], 0, None),
        ([4, 5, 6], 0, None),
        ([0, 10, 255], 0, None),
        ([30, 31], 0, None),
        ([72, 200, 201], 0, None),
        ([0, 2], 3, None),
        ([0, 2, 3, 5, 10, 30, 255], 0, None),
        ([1], 0, None),
    ]
    for bits, set_id, entropy in headers:
        case.header(bits, entropy if entropy is not None else case.entropy(), set_id)
    return case


def drops_case():
    case = CaseBuilder("drops")
    positions = spread_positions(case, 6, edges=(0, 255))
    for set_id in (0, 3):
        neighbors = case.random.sample(range(NEIGHBORS), 2)
        masks = case.consistent_table(set_id, 0, positions, neighbors)
        for neighbor, mask in masks.items():
            case.neighbor_entry(set_id, 0, neighbor, mask)

    # Set 2048 has only bit 11 set, so a range check on the low bits alone passes it.
    flows = [case.entropy() for _ in range(6)]
    headers = [
        (0, True), (4, True), (3, True), (4095, True), (0, False), (0, True),
        (3, False), (4, False), (4095, False), (1, False), (2, False), (3, True),
        (7, True), (2048, True), (1028, True), (4092, True), (5, True), (0, True),
        (3, True), (4, True), (0, True),
    ]
    for number, (set_id, nonzero) in enumerate(headers):
        bits = random_subset(case, positions, 1, 6) if nonzero else 0
        case.header(bits, flows[number % len(flows)], set_id)
    return case


def variants_case(name, rotation):
    case = CaseBuilder(name)
    positions = spread_positions(case, 4, edges=(0, 255))

    # give set s the count code (s + rotation) mod 4
    for set_id in range(SETS):
        count = (set_id + rotation) % VARIANTS_PER_SET + 1
        case.set_variant_count(set_id, count)
        for variant in range(count):
            first, second = case.random.sample(range(NEIGHBORS), 2)
            for bit in positions[:2]:
                case.assign(set_id, variant, bit, first)
            for bit in positions[2:]:
                case.assign(set_id, variant, bit, second)
            case.neighbor_entry(set_id, variant, first, positions[:2])
            case.neighbor_entry(set_id, variant, second, positions[2:])

    # walk low, middle and near-255 hash bytes on every set
    for hash_value in (0, 1, 2, 3, 127, 128, 129, 251, 252, 253, 254, 255):
        for set_id in range(SETS):
            bits = random_subset(case, positions, 1, 4)
            case.header(bits, case.entropy(hash_value=hash_value), set_id)
    return case


def sweep_case():
    case = CaseBuilder("sweep")

    # give bit 0 a neighbor of its own and spread bits 1 to 255 over the other 15
    case.assign(0, 0, 0, 0)
    case.neighbor_entry(0, 0, 0, [0])
    masks = {neighbor: [] for neighbor in range(1, NEIGHBORS)}
    for bit in range(1, BITS):
        neighbor = 1 + (bit - 1) % (NEIGHBORS - 1)
        case.assign(0, 0, bit, neighbor)
        masks[neighbor].append(bit)
    for neighbor, mask in masks.items():
        case.neighbor_entry(0, 0, neighbor, mask)

    # Make every position the first bit of a header, and the next bit after clearing bit 0,
    # in every engine. The engines take turns so that the dispatch never waits on one.
    lists = []
    for engine in range(ENGINES):
        headers = []
        for bit in range(BITS):
            headers.append(([bit], case.entropy(engine=engine)))
            if bit > 0:
                headers.append(([0, bit], case.entropy(engine=engine)))
        lists.append(headers)
    for number in range(len(lists[0])):
        for engine in range(ENGINES):
            bits, entropy = lists[engine][number]
            case.header(bits, entropy, 0)
    return case


def flows_case():
    case = CaseBuilder("flows")

    # map bit b to neighbor p(b mod 16), masks exactly the mapped bits, in set 0
    permutation = list(range(NEIGHBORS))
    case.random.shuffle(permutation)
    masks = {neighbor: [] for neighbor in range(NEIGHBORS)}
    for bit in range(BITS):
        case.assign(0, 0, bit, permutation[bit % NEIGHBORS])
        masks[permutation[bit % NEIGHBORS]].append(bit)
    for neighbor in range(NEIGHBORS):
        case.neighbor_entry(0, 0, neighbor, masks[neighbor])

    # Give each engine four flows sent in bursts of one to four headers of 8 to 16 replicas,
    # with a drop (set above 3 or zero BitString) after about one header in four.
    residues = list(range(NEIGHBORS))
    lists = []
    for engine in range(ENGINES):
        flows = [case.entropy(engine=engine) for _ in range(4)]
        headers = []
        while len(headers) < 48:
            entropy = case.random.choice(flows)
            for _ in range(case.random.randint(1, 4)):
                chosen = case.random.sample(residues, case.random.randint(8, 16))
                bits = [residue + NEIGHBORS * case.random.randrange(BITS // NEIGHBORS) for residue in chosen]
                headers.append((bits, entropy, 0))
                if case.random.random() < 0.25:
                    if case.random.random() < 0.5:
                        headers.append((bits, case.random.choice(flows), case.random.choice([4, 7, 2048, 4095])))
                    else:
                        headers.append((0, case.random.choice(flows), 0))
        lists.append(headers)

    # let the engines take turns in shuffled rounds
    while any(lists):
        engines = [engine for engine in range(ENGINES) if lists[engine]]
        case.random.shuffle(engines)
        for engine in engines:
            bits, entropy, set_id = lists[engine].pop(0)
            case.header(bits, entropy, set_id)
    return case


def lossy_case():
    case = CaseBuilder("lossy")

    # Set 0 is the flows layout, where every lookup hits. Set 1 maps the residues to
    # neighbors in another order, and half of its neighbors have empty masks, so that each of
    # their bits is a miss.
    permutation = list(range(NEIGHBORS))
    case.random.shuffle(permutation)
    lossy_order = list(range(NEIGHBORS))
    case.random.shuffle(lossy_order)
    empty = set(lossy_order[:NEIGHBORS // 2])
    masks = {set_id: {neighbor: [] for neighbor in range(NEIGHBORS)} for set_id in (0, 1)}
    for bit in range(BITS):
        for set_id, order in ((0, permutation), (1, lossy_order)):
            neighbor = order[bit % NEIGHBORS]
            case.assign(set_id, 0, bit, neighbor)
            if set_id == 0 or neighbor not in empty:
                masks[set_id][neighbor].append(bit)
    for set_id in (0, 1):
        for neighbor in range(NEIGHBORS):
            case.neighbor_entry(set_id, 0, neighbor, masks[set_id][neighbor])

    # Give each engine four flows of long headers, about half of them in the lossy set, so
    # that hits and misses meet in the contexts of every engine.
    residues = list(range(NEIGHBORS))
    lists = []
    for engine in range(ENGINES):
        flows = [case.entropy(engine=engine) for _ in range(4)]
        headers = []
        for _ in range(32):
            chosen = case.random.sample(residues, case.random.randint(10, 16))
            bits = [residue + NEIGHBORS * case.random.randrange(BITS // NEIGHBORS) for residue in chosen]
            headers.append((bits, case.random.choice(flows), case.random.randrange(2)))
        lists.append(headers)

    # let the engines take turns in shuffled rounds
    while any(lists):
        engines = [engine for engine in range(ENGINES) if lists[engine]]
        case.random.shuffle(engines)
        for engine in engines:
            bits, entropy, set_id = lists[engine].pop(0)
            case.header(bits, entropy, set_id)
    return case


def stress_case():
    case = CaseBuilder("stress")
    case.unused_staged_bits = True
    positions = spread_positions(case, 40)

    # cover every set and every variant number
    counts = {0: 4, 1: 2, 2: 1, 3: 3}
    for set_id, count in counts.items():
        case.set_variant_count(set_id, count)
        for variant in range(count):
            neighbors = case.random.sample(range(NEIGHBORS), 4)
            masks = case.consistent_table(set_id, variant, positions, neighbors)

            # drop some own bits and lend some bits to other neighbors
            for neighbor, mask in masks.items():
                for bit in list(mask):
                    if case.random.random() < 0.03:
                        mask.remove(bit)
                for _ in range(2):
                    if case.random.random() < 0.5:
                        mask.append(case.random.choice(positions))
                case.neighbor_entry(set_id, variant, neighbor, sorted(set(mask)))

    # draw headers from a pool of flows over all engines
    flows = [case.entropy(engine=number % ENGINES) for number in range(64)]
    for _ in range(300):
        entropy = case.random.choice(flows)
        draw = case.random.random()
        if draw < 0.03:
            case.header(random_subset(case, positions, 1, 4), entropy,
                        case.random.choice([4, 5, 8, 1024, 4095]))
        elif draw < 0.05:
            case.header(0, entropy, case.random.randrange(SETS))
        elif draw < 0.55:
            case.header(random_subset(case, positions, 1, 3), entropy, case.random.randrange(SETS))
        else:
            case.header(random_subset(case, positions, 16, 40), entropy, case.random.randrange(SETS))
    return case


def check(name, outcomes):
    replicas = [len(outcome.replicas) for outcome in outcomes]
    if name in ("workload", "random", "stress"):
        engines = {outcome.engine for outcome in outcomes}
        require(len(engines) == ENGINES, f"{name}: an engine gets no header")
    if name in ("workload", "random"):
        require(replicas == [16] * len(outcomes), f"{name}: a header without 16 replicas")
        require(len({outcome.header.entropy for outcome in outcomes}) == len(outcomes),
                f"{name}: entropies repeat")
    if name == "latency":
        require(replicas == [16, 16], "latency: headers without 16 replicas")
    if name == "miss":
        require(outcomes[0].misses == 1 and replicas[0] == 1, "miss: first case is not one miss and one replica")
    if name == "sweep":
        require(replicas == [1 if outcome.header.bits & (outcome.header.bits - 1) == 0 else 2
                             for outcome in outcomes], "sweep: a header without one replica a bit")
        require(len({outcome.engine for outcome in outcomes}) == ENGINES, "sweep: an engine gets no header")
    if name == "flows":
        for engine in range(ENGINES):
            good = [outcome for outcome in outcomes if outcome.engine == engine and not outcome.dropped]
            require(len({outcome.header.entropy for outcome in good}) >= 3, f"flows: engine {engine} has under three flows")
            require(any(outcome.dropped for outcome in outcomes if outcome.engine == engine),
                    f"flows: engine {engine} gets no drop")
        require(all(8 <= count <= 16 for outcome, count in zip(outcomes, replicas) if not outcome.dropped),
                "flows: a header outside 8 to 16 replicas")
    if name == "lossy":
        for engine in range(ENGINES):
            mine = [outcome for outcome in outcomes if outcome.engine == engine]
            require(any(outcome.misses == 0 for outcome in mine) and any(outcome.misses > 0 for outcome in mine),
                    f"lossy: engine {engine} lacks headers with and without misses")
        require(all(count > 0 for count in replicas), "lossy: a header without a replica")
    if name.startswith("variants"):
        variants = {(outcome.header.set_id, outcome.variant) for outcome in outcomes}
        require(len(variants) == 10, f"{name}: not every variant of every set used")


def main():
    if len(sys.argv) != 2:
        print("usage: gen_cases.py DIRECTORY", file=sys.stderr)
        return 2
    directory = Path(sys.argv[1])
    directory.mkdir(parents=True, exist_ok=True)

    builders = [basic_case, workload_case, latency_case, order_case, miss_case, drops_case,
                lambda: variants_case("variants", 0), lambda: variants_case("variants1", 1),
                lambda: variants_case("variants2", 2), lambda: variants_case("variants3", 3),
                stress_case, sweep_case, flows_case, lossy_case, random_case]
    for build in builders:
        case = build()
        writes = case.writes()
        check(case.name, run_case(writes, case.headers)[1])
        summary, _ = write_case(directory, case.name, writes, case.headers)
        print(summary.line(), flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
