"""Arithmetic engine tests"""

import random
import unittest

from model.engine import Context, Decoder, Encoder


class ContextTest(unittest.TestCase):

    def test_init(self):
        self.assertEqual(Context.from_init(63, 4, 32).as_tuple(), (1016, 16256, 4))
        self.assertEqual(Context.from_init(0, 0, 0).as_tuple(), (264, 4224, 0))

        # clip at the low end
        self.assertEqual(Context.from_init(0, 0, 63).as_tuple(), (8, 128, 0))

        # arithmetic shift of a negative odd product: (-3 * 1) >> 1 = -2
        self.assertEqual(Context.from_init(8, 0, 17).as_tuple(), (8, 128, 0))
        self.assertEqual(Context.from_init(9, 0, 17).as_tuple(), (136, 2176, 0))

        # QP is clipped to 0..63 before use
        self.assertEqual(Context.from_init(40, 5, 70), Context.from_init(40, 5, 63))

    def test_entry(self):
        entry = (63 << 4) | 4
        self.assertEqual(Context.from_entry(entry, 32), Context.from_init(63, 4, 32))

    def test_update(self):
        context = Context(1016, 16256, 4)
        context.update(0)
        self.assertEqual(context.as_tuple(), (889, 16002, 4))
        context = Context(8, 128, 0)
        context.update(1)
        self.assertEqual(context.as_tuple(), (8 - 2 + 255, 128 - 4 + 511, 0))

    def test_lps_range(self):
        context = Context(1016, 16256, 4)
        self.assertEqual(context.mps(), 1)
        self.assertEqual(context.lps_range(510), 4)
        context = Context(512, 8192, 0)
        self.assertEqual(context.mps(), 1)
        self.assertEqual(context.lps_range(510), ((15 * 31) >> 1) + 4)
        context = Context(8, 128, 0)
        self.assertEqual(context.mps(), 0)
        self.assertEqual(context.lps_range(256), ((8 * 0) >> 1) + 4)
        context = Context(400, 6000, 0)
        self.assertEqual(context.lps_range(300), ((9 * (12400 >> 9)) >> 1) + 4)


class EncoderVectorTest(unittest.TestCase):

    def test_terminate_only(self):
        encoder = Encoder()
        encoder.encode_terminate(1)
        self.assertEqual(encoder.data(), bytes([0xFE, 0x80]))

    def test_one_lps(self):
        encoder = Encoder()
        encoder.encode_decision(Context.from_init(63, 4, 32), 0)
        encoder.encode_terminate(1)
        self.assertEqual(encoder.data(), bytes([0xFE, 0xFE]))


class RoundTripTest(unittest.TestCase):

    def run_stream(self, seed, length):
        rng = random.Random(seed)
        initial = [Context.from_init(rng.randrange(64), rng.randrange(16), rng.randrange(64)) for _ in range(8)]
        bias = [rng.random() for _ in range(8)]
        encoder_contexts = [context.copy() for context in initial]
        sequence = []
        encoder = Encoder()
        carries = 0
        for _ in range(length):
            kind = rng.choices(("ctx", "bypass", "term"), (8, 3, 0.05))[0]
            if kind == "ctx":
                index = rng.randrange(8)
                value = int(rng.random() < bias[index])
                encoder.encode_decision(encoder_contexts[index], value)
            elif kind == "bypass":
                index = None
                value = rng.randrange(2)
                encoder.encode_bypass(value)
            else:
                index = None
                value = 0
                encoder.encode_terminate(0)
            carries += encoder.outstanding > 0
            sequence.append((kind, index, value))
        encoder.encode_terminate(1)

        decoder = Decoder(encoder.data())
        decoder_contexts = [context.copy() for context in initial]
        for kind, index, value in sequence:
            if kind == "ctx":
                got = decoder.decode_decision(decoder_contexts[index])
            elif kind == "bypass":
                got = decoder.decode_bypass()
            else:
                got = decoder.decode_terminate()
            self.assertEqual(got, value)
        self.assertEqual(decoder.decode_terminate(), 1)
        decoder.finish()
        self.assertEqual(decoder_contexts, encoder_contexts)
        return encoder, carries

    def test_random_streams(self):
        total_bits = 0
        total_carries = 0
        for seed in range(40):
            encoder, carries = self.run_stream(seed, 2000)
            total_bits += len(encoder.bits)
            total_carries += carries
        print(f"\n  40 streams, {total_bits} bits, {total_carries} bins left outstanding bits", end=" ")
        self.assertGreater(total_carries, 100)

    def test_short_streams(self):
        for length in range(12):
            self.run_stream(1000 + length, length)


class DecoderCheckTest(unittest.TestCase):

    def test_finish_rejects_bad_endings(self):
        encoder = Encoder()
        for value in (1, 0, 1, 1):
            encoder.encode_bypass(value)
        encoder.encode_terminate(1)
        good = encoder.data()

        def decode(data):
            decoder = Decoder(data)
            for _ in range(4):
                decoder.decode_bypass()
            self.assertEqual(decoder.decode_terminate(), 1)
            decoder.finish()

        decode(good)
        with self.assertRaises(ValueError):
            decode(good + b"\x00")
        with self.assertRaises(ValueError):
            decode(good[:-1] + bytes([good[-1] | 1]))

    def test_read_past_end(self):
        decoder = Decoder(b"\xFE\x80")
        with self.assertRaises(EOFError):
            for _ in range(20):
                decoder.decode_bypass()


if __name__ == "__main__":
    unittest.main()
