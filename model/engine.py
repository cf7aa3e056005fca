"""CABAC arithmetic coding engine"""

LOW_BITS = 10
RANGE_INIT = 510


def clip3(low, high, value):
    return max(low, min(high, value))


class Context:
    """Probability state of one context: two estimates and the rate index."""

    __slots__ = ("p0", "p1", "shift_idx")

    def __init__(self, p0, p1, shift_idx):
        self.p0 = p0
        self.p1 = p1
        self.shift_idx = shift_idx

    @classmethod
    def from_init(cls, init_value, shift_idx, slice_qp):
        slope_idx = init_value >> 3
        offset_idx = init_value & 7
        m = slope_idx - 4
        n = offset_idx * 18 + 1
        pre_state = clip3(1, 127, ((m * (clip3(0, 63, slice_qp) - 16)) >> 1) + n)
        return cls(pre_state << 3, pre_state << 7, shift_idx)

    @classmethod
    def from_entry(cls, entry, slice_qp):
        return cls.from_init(entry >> 4, entry & 15, slice_qp)

    def copy(self):
        return Context(self.p0, self.p1, self.shift_idx)

    def __eq__(self, other):
        return isinstance(other, Context) and self.as_tuple() == other.as_tuple()

    def __repr__(self):
        return f"Context(p0={self.p0}, p1={self.p1}, shift_idx={self.shift_idx})"

    def as_tuple(self):
        return (self.p0, self.p1, self.shift_idx)

    def mps(self):
        return (self.p1 + 16 * self.p0) >> 14

    def lps_range(self, range_value):
        state = self.p1 + 16 * self.p0
        if state >> 14:
            state = 32767 - state
        return (((range_value >> 5) * (state >> 9)) >> 1) + 4

    def update(self, bin_value):
        shift0 = (self.shift_idx >> 2) + 2
        shift1 = (self.shift_idx & 3) + 3 + shift0
        self.p0 = self.p0 - (self.p0 >> shift0) + ((1023 * bin_value) >> shift0)
        self.p1 = self.p1 - (self.p1 >> shift1) + ((16383 * bin_value) >> shift1)


class Encoder:
    """Arithmetic encoder of one substream, as in VVC clause 9.3.5."""

    def __init__(self):
        self.low = 0
        self.range = RANGE_INIT
        self.outstanding = 0
        self.first_bit = True
        self.bits = []
        self.bin_count = 0
        self.finished = False

    def put_bit(self, bit):
        if self.first_bit:
            self.first_bit = False
        else:
            self.bits.append(bit)
        if self.outstanding:
            self.bits.extend([1 - bit] * self.outstanding)
            self.outstanding = 0

    def renorm(self):
        while self.range < 256:
            if self.low < 256:
                self.put_bit(0)
            elif self.low >= 512:
                self.low -= 512
                self.put_bit(1)
            else:
                self.low -= 256
                self.outstanding += 1
            self.range <<= 1
            self.low <<= 1

    def encode_decision(self, context, bin_value):
        assert not self.finished
        lps = context.lps_range(self.range)
        self.range -= lps
        if bin_value != context.mps():
            self.low += self.range
            self.range = lps
        context.update(bin_value)
        self.renorm()
        self.bin_count += 1

    def encode_bypass(self, bin_value):
        assert not self.finished
        self.low <<= 1
        if bin_value:
            self.low += self.range
        if self.low >= 1024:
            self.put_bit(1)
            self.low -= 1024
        elif self.low < 512:
            self.put_bit(0)
        else:
            self.low -= 512
            self.outstanding += 1
        self.bin_count += 1

    def encode_terminate(self, bin_value):
        assert not self.finished
        self.range -= 2
        self.bin_count += 1
        if bin_value:
            self.low += self.range
            self.flush()
        else:
            self.renorm()

    def flush(self):
        self.range = 2
        self.renorm()
        self.put_bit((self.low >> 9) & 1)
        self.bits.append((self.low >> 8) & 1)
        self.bits.append(1)
        while len(self.bits) % 8:
            self.bits.append(0)
        self.finished = True

    def data(self):
        assert self.finished, "substream is not flushed"
        return bits_to_bytes(self.bits)


def bits_to_bytes(bits):
    out = bytearray()
    for start in range(0, len(bits), 8):
        value = 0
        for bit in bits[start:start + 8]:
            value = (value << 1) | bit
        out.append(value)
    return bytes(out)


class Decoder:
    """Arithmetic decoder of one substream, as in VVC clause 9.3.4.3."""

    def __init__(self, data):
        self.data = bytes(data)
        self.position = 0
        self.range = RANGE_INIT
        self.offset = self.read_bits(9)

    def read_bit(self):
        if self.position >= 8 * len(self.data):
            raise EOFError("read past the end of the substream")
        byte = self.data[self.position >> 3]
        bit = (byte >> (7 - (self.position & 7))) & 1
        self.position += 1
        return bit

    def read_bits(self, count):
        value = 0
        for _ in range(count):
            value = (value << 1) | self.read_bit()
        return value

    def renorm(self):
        while self.range < 256:
            self.range <<= 1
            self.offset = (self.offset << 1) | self.read_bit()

    def decode_decision(self, context):
        lps = context.lps_range(self.range)
        mps = context.mps()
        self.range -= lps
        if self.offset >= self.range:
            bin_value = 1 - mps
            self.offset -= self.range
            self.range = lps
        else:
            bin_value = mps
        context.update(bin_value)
        self.renorm()
        return bin_value

    def decode_bypass(self):
        self.offset = (self.offset << 1) | self.read_bit()
        if self.offset >= self.range:
            self.offset -= self.range
            return 1
        return 0

    def decode_terminate(self):
        self.range -= 2
        if self.offset >= self.range:
            return 1
        self.renorm()
        return 0

    def finish(self):
        """Check the stop bit, the zero alignment and the end of the substream."""
        # The decoder's 9-bit window already holds the stop bit when a terminate bin of 1 is decoded.
        stop = self.position - 1
        if (self.data[stop >> 3] >> (7 - (stop & 7))) & 1 != 1:
            raise ValueError(f"no stop bit at bit {stop}")
        while self.position & 7:
            if self.read_bit():
                raise ValueError(f"non-zero alignment bit at {self.position - 1}")
        if self.position != 8 * len(self.data):
            raise ValueError(f"{len(self.data) - self.position // 8} bytes follow the substream end")
