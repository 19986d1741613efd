# Test case files

from dataclasses import dataclass
from pathlib import Path

from forwarder import ENGINES, Forwarder, Header

META_DIGITS = 8
TABLE_DIGITS = 36
HEADER_DIGITS = 80
REPLICA_DIGITS = 88
META_WORDS = 8
ORDER_CHECKED = 1


@dataclass(frozen=True)
class TableWrite:
    select: int
    index: int
    data: int

    def pack(self):
        return self.select << 136 | self.index << 128 | self.data

    @classmethod
    def unpack(cls, value):
        return cls(select=value >> 136 & 0xFF, index=value >> 128 & 0xFF,
                   data=value & ((1 << 128) - 1))


@dataclass
class Summary:
    name: str
    writes: int
    headers: int
    replicas: int
    drops: int
    misses: int
    engine_headers: list

    def line(self):
        engines = " ".join(str(count) for count in self.engine_headers)
        return (f"{self.name}: {self.headers} headers, {self.replicas} replicas, "
                f"{self.drops} drops, {self.misses} misses, {self.writes} table writes, "
                f"headers per engine {engines}")


def run_case(writes, headers):
    forwarder = Forwarder()
    for write in writes:
        forwarder.write(write.select, write.index, write.data)
    outcomes = [forwarder.forward(header) for header in headers]
    return forwarder, outcomes


def replica_lines(outcomes):
    lines = []
    for index, outcome in enumerate(outcomes):
        for replica in outcome.replicas:
            value = index << 336 | outcome.engine << 320 | replica.pack()
            lines.append(f"{value:0{REPLICA_DIGITS}x}")
    return lines


def meta_words(writes, headers, forwarder, outcomes):
    replicas = sum(len(outcome.replicas) for outcome in outcomes)
    words = [len(writes), len(headers), replicas, forwarder.drop_count & 0xFFFFFFFF,
             forwarder.miss_count & 0xFFFFFFFF, ORDER_CHECKED, 0, 0]
    return words


def write_case(directory, name, writes, headers):
    for index, header in enumerate(headers):
        if header.handle & 0xFFFF != index:
            raise ValueError(f"{name}: header {index} carries handle {header.handle:08x}")
    if len(headers) >= 1 << 16:
        raise ValueError(f"{name}: too many headers for a 16-bit index")

    forwarder, outcomes = run_case(writes, headers)
    directory = Path(directory)
    files = {
        "meta": [f"{word:0{META_DIGITS}x}" for word in meta_words(writes, headers, forwarder, outcomes)],
        "tables": [f"{write.pack():0{TABLE_DIGITS}x}" for write in writes],
        "headers": [f"{header.pack():0{HEADER_DIGITS}x}" for header in headers],
        "replicas": replica_lines(outcomes),
    }
    for kind, lines in files.items():
        text = "".join(line + "\n" for line in lines)
        (directory / f"{name}.{kind}.hex").write_text(text, newline="\n")

    engine_headers = [0] * ENGINES
    for outcome in outcomes:
        engine_headers[outcome.engine] += 1
    return Summary(name=name, writes=len(writes), headers=len(headers),
                   replicas=len(files["replicas"]), drops=forwarder.drop_count,
                   misses=forwarder.miss_count, engine_headers=engine_headers), outcomes


def read_lines(path, digits):
    lines = Path(path).read_text().splitlines()
    for number, line in enumerate(lines, 1):
        if len(line) != digits or line != line.lower() or any(c not in "0123456789abcdef" for c in line):
            raise ValueError(f"{path}:{number}: expected {digits} lowercase hex digits")
    return [int(line, 16) for line in lines]


def read_case(directory, name):
    directory = Path(directory)
    meta = read_lines(directory / f"{name}.meta.hex", META_DIGITS)
    if len(meta) != META_WORDS:
        raise ValueError(f"{name}.meta.hex has {len(meta)} lines, expected {META_WORDS}")
    writes = [TableWrite.unpack(value)
              for value in read_lines(directory / f"{name}.tables.hex", TABLE_DIGITS)]
    headers = [Header.unpack(value)
               for value in read_lines(directory / f"{name}.headers.hex", HEADER_DIGITS)]
    replicas = read_lines(directory / f"{name}.replicas.hex", REPLICA_DIGITS)
    return meta, writes, headers, replicas
