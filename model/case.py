"""Test case folders"""

import os

from .lane import expand_bin_entries, output_words, run_model


class Case:
    def __init__(self, name, lanes, cu_words, bin_entries):
        self.name = name
        self.lanes = lanes
        self.cu_words = list(cu_words)
        self.bin_entries = list(bin_entries)
        self.block = None
        self.expect = None

    def run(self):
        self.block = run_model(self.lanes, self.cu_words, self.bin_entries)
        self.expect = []
        for substream in self.block.substreams:
            self.expect.extend(output_words(substream))
        return self.block

    def bin_word_count(self):
        return len(expand_bin_entries(self.bin_entries))

    def meta(self):
        return [self.lanes, len(self.cu_words), len(self.bin_entries), len(self.expect), len(self.block.ctus),
                self.bin_word_count()]

    def write(self, directory):
        if self.expect is None:
            self.run()
        os.makedirs(directory, exist_ok=True)
        write_hex(os.path.join(directory, "meta.hex"), self.meta(), 8)
        write_hex(os.path.join(directory, "cu.hex"), self.cu_words, 32)
        write_hex(os.path.join(directory, "bin.hex"), [(dep << 64) | word for dep, word in self.bin_entries], 24)
        write_hex(os.path.join(directory, "expect.hex"), [pack_expect(*word) for word in self.expect], 20)

    @classmethod
    def read(cls, directory):
        meta = read_hex(os.path.join(directory, "meta.hex"))
        cu_words = read_hex(os.path.join(directory, "cu.hex"))
        bin_lines = read_hex(os.path.join(directory, "bin.hex"))
        case = cls(os.path.basename(os.path.normpath(directory)), meta[0], cu_words,
                   [(line >> 64, line & ((1 << 64) - 1)) for line in bin_lines])
        case.meta_read = meta
        case.expect_read = [unpack_expect(line) for line in read_hex(os.path.join(directory, "expect.hex"))]
        return case


def pack_expect(last, lane, keep, data):
    return (last << 74) | (lane << 72) | (keep << 64) | data


def unpack_expect(value):
    return ((value >> 74) & 1, (value >> 72) & 3, (value >> 64) & 0xFF, value & ((1 << 64) - 1))


def write_hex(path, values, digits):
    with open(path, "w") as handle:
        for value in values:
            if value >> (4 * digits):
                raise ValueError(f"{path}: {value:x} does not fit {digits} hex digits")
            handle.write(f"{value:0{digits}x}\n")


def read_hex(path):
    values = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text:
                raise ValueError(f"{path}:{number}: empty line")
            values.append(int(text, 16))
    return values


def lane_words(expect, lane):
    return [word for word in expect if word[1] == lane]


def substreams_from_words(words):
    """Split one lane's bitstream words into substreams of bytes, checking keep and last."""
    substreams = []
    current = bytearray()
    for last, _, keep, data in words:
        count = {0x01: 1, 0x03: 2, 0x07: 3, 0x0F: 4, 0x1F: 5, 0x3F: 6, 0x7F: 7, 0xFF: 8}.get(keep)
        if count is None or (count < 8 and not last):
            raise ValueError(f"keep {keep:02x} on a word with last = {last}")
        current.extend(data.to_bytes(8, "little")[:count])
        if last:
            substreams.append(bytes(current))
            current = bytearray()
    if current:
        raise ValueError("a lane's words end without last")
    return substreams
