import pathlib
import random
import unittest

import mee_model as model

CASES = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"

KEY_B = 0x2B7E151628AED2A6ABF7158809CF4F3C
KEY_C1 = 0x000102030405060708090A0B0C0D0E0F


def bit_serial_mul(a, b):
    """Second GF(2^64) multiplier: most significant bit of b first, reduce every step."""
    product = 0
    for i in range(63, -1, -1):
        product <<= 1
        if product >> 64:
            product ^= model.POLYNOMIAL
        if (b >> i) & 1:
            product ^= a
    return product


def gf_power(h, exponent):
    result = 1
    for _ in range(exponent):
        result = model.gf_mul(result, h)
    return result


def read_vectors(name):
    lines = (CASES / name).read_text().splitlines()
    return [int(line, 16) for line in lines if not line.startswith("//")]


def field(word, high, low):
    return (word >> low) & ((1 << (high - low + 1)) - 1)


# AES

class AesKnownAnswer(unittest.TestCase):

    def test_fips197_appendix_b(self):
        self.assertEqual(model.aes_encrypt(KEY_B, 0x3243F6A8885A308D313198A2E0370734),
                         0x3925841D02DC09FBDC118597196A0B32)

    def test_fips197_appendix_c1(self):
        self.assertEqual(model.aes_encrypt(KEY_C1, 0x00112233445566778899AABBCCDDEEFF),
                         0x69C4E0D86A7B0430D8CDB78070B4C55A)

    def test_sbox_entries(self):
        self.assertEqual(model.SBOX[0x00], 0x63)
        self.assertEqual(model.SBOX[0x53], 0xED)
        self.assertEqual(sorted(model.SBOX), list(range(256)))

    def test_last_round_key_fips197_appendix_a1(self):
        self.assertEqual(model.expand_key(KEY_B)[10], 0xD014F9A8C9EE2589E13F0CC8B6630CA6)


# GF(2^64)

class GaloisField(unittest.TestCase):

    def setUp(self):
        self.generator = random.Random(64)

    def test_reduction(self):
        self.assertEqual(model.gf_mul(2, 1 << 63), 0x1B)
        self.assertEqual(model.gf_mul(1 << 63, 2), 0x1B)

    def test_identity_and_zero(self):
        value = self.generator.getrandbits(64)
        self.assertEqual(model.gf_mul(value, 1), value)
        self.assertEqual(model.gf_mul(value, 0), 0)

    def test_distributive_and_commutative(self):
        for _ in range(50):
            a, b, c = (self.generator.getrandbits(64) for _ in range(3))
            self.assertEqual(model.gf_mul(a, b ^ c), model.gf_mul(a, b) ^ model.gf_mul(a, c))
            self.assertEqual(model.gf_mul(a, b), model.gf_mul(b, a))

    def test_against_bit_serial_multiplier(self):
        for _ in range(200):
            a, b = self.generator.getrandbits(64), self.generator.getrandbits(64)
            product = model.gf_mul(a, b)
            self.assertLess(product, 1 << 64)
            self.assertEqual(product, bit_serial_mul(a, b))


# COUNTER BLOCKS AND LINE HASH

class LineFunctions(unittest.TestCase):

    def test_counter_block_fields(self):
        block = model.counter_block(1, tensor=0x1FF, version=model.VERSION_MAX, address=(1 << 34) - 1, block=3)
        self.assertEqual(field(block, 127, 126), 1)
        self.assertEqual(field(block, 125, 117), 0x1FF)
        self.assertEqual(field(block, 116, 69), model.VERSION_MAX)
        self.assertEqual(field(block, 68, 35), (1 << 34) - 1)
        self.assertEqual(field(block, 34, 33), 3)
        self.assertEqual(field(block, 32, 0), 0)
        self.assertEqual(model.counter_block(model.DOMAIN_HASH_KEY), 3 << 126)

    def test_domains_give_distinct_blocks(self):
        values = {model.keystream_block(KEY_B, 5, 7, 9, 0), model.line_mask(KEY_B, 5, 7, 9),
                  model.pad(KEY_B, 5, 7), model.hash_key(KEY_B)}
        self.assertEqual(len(values), 4)

    def test_line_words_order(self):
        beats = [(2 * k + 2) << 64 | (2 * k + 1) for k in range(4)]
        self.assertEqual(model.line_words(beats), list(range(1, 9)))

    def test_horner_matches_power_sum(self):
        generator = random.Random(7)
        h = generator.getrandbits(64)
        beats = [generator.getrandbits(128) for _ in range(4)]
        address, version = generator.getrandbits(34), generator.getrandbits(48)
        terms = model.line_words(beats) + [address, version]
        expected = 0
        for index, term in enumerate(terms):
            expected ^= model.gf_mul(term, gf_power(h, 10 - index))
        self.assertEqual(model.line_hash(h, beats, address, version), expected)

    def test_encrypt_then_decrypt(self):
        plaintext = [random.Random(3).getrandbits(128) for _ in range(4)]
        stream = model.keystream(KEY_C1, 17, 4, 1000)
        self.assertEqual(model.xor_line(model.xor_line(plaintext, stream), stream), plaintext)


# FOLD

class FoldDetection(unittest.TestCase):

    def setUp(self):
        generator = random.Random(11)
        self.h = model.hash_key(KEY_B)
        self.tensor = 42
        self.version = 3
        self.addresses = [0x1000 + 7 * n for n in range(6)]
        self.lines = [[generator.getrandbits(128) for _ in range(4)] for _ in self.addresses]

    def pass_fold(self, lines, masked=True):
        values = [model.pad(KEY_B, self.tensor, self.version)]
        for address, beats in zip(self.addresses, lines):
            mask = model.line_mask(KEY_B, self.tensor, self.version, address) if masked else 1
            values.append(model.line_value(self.h, mask, beats, address, self.version))
        return model.fold(values)

    def flipped(self, indices, beat, bit):
        lines = [list(beats) for beats in self.lines]
        for index in indices:
            lines[index][beat] ^= 1 << bit
        return lines

    def test_single_flip(self):
        reference = self.pass_fold(self.lines)
        for beat in range(4):
            for bit in (0, 63, 64, 127):
                self.assertNotEqual(self.pass_fold(self.flipped([2], beat, bit)), reference)

    def test_same_flip_in_two_lines(self):
        tampered = self.flipped([1, 4], 2, 77)
        self.assertNotEqual(self.pass_fold(tampered), self.pass_fold(self.lines))

        # Without the mask the two changes cancel, which is why the mask exists
        self.assertEqual(self.pass_fold(tampered, masked=False), self.pass_fold(self.lines, masked=False))

    def test_swapped_lines(self):
        swapped = list(self.lines)
        swapped[0], swapped[3] = swapped[3], swapped[0]
        self.assertNotEqual(self.pass_fold(swapped), self.pass_fold(self.lines))

    def test_order_free(self):
        values = [model.line_value(self.h, 5, beats, 0, 1) for beats in self.lines]
        self.assertEqual(model.fold(values), model.fold(reversed(values)))


# VECTOR FILES
# Read the committed files at the bit ranges given in tests/cases/README.rst.

class VectorFiles(unittest.TestCase):

    def setUp(self):
        self.keys = [field(word, 1407, 1280) for word in read_vectors("round_keys.hex")]

    def test_header_line(self):
        for path in CASES.glob("*.hex"):
            self.assertEqual(path.read_text().splitlines()[0], "// generated by model/gen_vectors.py")

    def test_aes_kat(self):
        words = read_vectors("aes_kat.hex")
        self.assertEqual(field(words[0], 127, 0), 0x3925841D02DC09FBDC118597196A0B32)
        for word in words:
            self.assertEqual(model.aes_encrypt(field(word, 383, 256), field(word, 255, 128)), field(word, 127, 0))

    def test_round_keys(self):
        for slot, word in enumerate(read_vectors("round_keys.hex")):
            for number in range(11):
                low = 1280 - 128 * number
                self.assertEqual(field(word, low + 127, low), model.expand_key(self.keys[slot])[number])
        self.assertEqual(self.keys[0], KEY_B)
        self.assertEqual(self.keys[1], KEY_C1)

    def test_keystream(self):
        for word in read_vectors("keystream.hex"):
            slot, key = field(word, 487, 484), field(word, 483, 356)
            tensor, version = field(word, 355, 344), field(word, 343, 296)
            address, block = field(word, 295, 260), field(word, 259, 256)
            self.assertEqual(key, self.keys[slot])
            counter = model.counter_block(0, tensor, version, address, block)
            self.assertEqual(field(word, 255, 128), counter)
            self.assertEqual(field(word, 127, 0), model.aes_encrypt(key, counter))

    def test_line_hash(self):
        for word in read_vectors("line_hash.hex"):
            key = self.keys[field(word, 867, 864)]
            tensor, version, address = field(word, 863, 852), field(word, 851, 804), field(word, 803, 768)
            h, mask = field(word, 767, 704), field(word, 703, 640)
            beats = [field(word, 639 - 128 * k, 512 - 128 * k) for k in range(4)]
            self.assertEqual(h, model.hash_key(key))
            self.assertEqual(mask, model.line_mask(key, tensor, version, address))
            self.assertEqual(field(word, 127, 64), model.line_hash(h, beats, address, version))
            self.assertEqual(field(word, 63, 0), model.line_value(h, mask, beats, address, version))

    def test_pad(self):
        for word in read_vectors("pad.hex"):
            key = self.keys[field(word, 255, 252)]
            tensor, version = field(word, 251, 240), field(word, 239, 192)
            self.assertEqual(field(word, 191, 64), model.counter_block(2, tensor, version))
            self.assertEqual(field(word, 63, 0), model.pad(key, tensor, version))

    def test_hash_key(self):
        for slot, word in enumerate(read_vectors("hash_key.hex")):
            self.assertEqual(field(word, 323, 320), slot)
            self.assertEqual(field(word, 319, 192), 3 << 126)
            self.assertEqual(field(word, 191, 64), model.aes_encrypt(self.keys[slot], 3 << 126))
            self.assertEqual(field(word, 63, 0), model.hash_key(self.keys[slot]))

    def test_gf_mul(self):
        for word in read_vectors("gf_mul.hex"):
            a, b = field(word, 191, 128), field(word, 127, 64)
            self.assertEqual(field(word, 63, 0), bit_serial_mul(a, b))


# PROTOCOL

TENSOR = 300
SLOT = 1
LINE_ADDRESSES = [0x40 * (0x200 + 5 * n) for n in range(5)]


def configuration(operation, count):
    return (operation << 20) | (count << 6)


def config_user(tensor=TENSOR, slot=SLOT):
    return (1 << 11) | (slot << 9) | tensor


def line_user(tensor=TENSOR, slot=SLOT):
    return (slot << 9) | tensor


def plaintext_line(seed):
    generator = random.Random(seed)
    return [generator.getrandbits(128) for _ in range(4)]


def table_snapshot(engine):
    return ([entry.pack() for entry in engine.tensors], [entry.pack() for entry in engine.macs])


class PassProtocol(unittest.TestCase):

    def setUp(self):
        self.engine = model.Engine()
        self.engine.load_key(SLOT, KEY_C1)
        self.memory = {}

    def open_pass(self, operation, count=len(LINE_ADDRESSES), noc_id=0x80):
        outcome = self.engine.write_request(noc_id, configuration(operation, count), config_user())
        self.assertIsNone(outcome.response)
        self.assertFalse(outcome.forwarded)
        self.assertTrue(outcome.result.pad)
        return outcome.result

    def write_pass(self, order_seed=None):
        results = [self.open_pass(0)]
        for index, address in enumerate(LINE_ADDRESSES):
            outcome = self.engine.write_request(index, address, line_user(), plaintext_line(index))
            self.assertTrue(outcome.forwarded)
            self.memory[address] = outcome.data
            results.append(outcome.result)
        self.integrate_all(results, order_seed, expect=model.OKAY)

    def read_pass(self, order_seed=None, interleaved=()):
        results = [self.open_pass(1)]
        plaintext = []
        for index, address in enumerate(LINE_ADDRESSES):
            outcome = self.engine.read_request(index, address, line_user(), self.memory[address],
                                               interleaved=index in interleaved)
            self.assertEqual(outcome.responses, [model.OKAY] * 4)
            plaintext.append(outcome.data)
            results.append(outcome.result)
        pad_response = None
        if order_seed is not None:
            random.Random(order_seed).shuffle(results)
        for result in results:
            response = self.engine.integrate(result)
            if result.pad:
                pad_response = response
            else:
                self.assertIsNone(response)
        self.assertEqual(pad_response, model.OKAY)
        return plaintext

    def integrate_all(self, results, order_seed, expect):
        if order_seed is not None:
            random.Random(order_seed).shuffle(results)
        for result in results:
            self.assertEqual(self.engine.poison_query(TENSOR), (True, True))
            self.assertEqual(self.engine.integrate(result), expect)
        self.assertFalse(self.engine.poison_query(TENSOR)[1])

    def test_key_words(self):
        engine = model.Engine()
        engine.load_key_words(2, [0x00010203, 0x04050607, 0x08090A0B, 0x0C0D0E0F])
        self.assertEqual(engine.keys[2], KEY_C1)
        self.assertTrue(engine.slot_loaded(2))
        self.assertFalse(engine.slot_loaded(3))

    def test_reset_state(self):
        for tensor in (0, TENSOR, 511):
            self.assertEqual(self.engine.poison_query(tensor), (True, False))
            self.assertEqual(self.engine.tensors[tensor].pack(), 1)
            self.assertEqual(self.engine.macs[tensor].pack(), 0)

    def test_write_then_read_clears_poison(self):
        self.write_pass()
        entry = self.engine.tensors[TENSOR]
        self.assertEqual((entry.version, entry.lines, entry.poison), (1, 0, True))
        plaintext = self.read_pass()
        self.assertEqual(plaintext, [plaintext_line(index) for index in range(len(LINE_ADDRESSES))])
        self.assertEqual(self.engine.poison_query(TENSOR), (False, False))
        self.assertEqual(self.engine.tensors[TENSOR].version, 1)

    def test_results_in_any_order(self):
        for seed in range(4):
            self.setUp()
            self.write_pass(order_seed=seed)
            self.read_pass(order_seed=seed + 100)
            self.assertEqual(self.engine.poison_query(TENSOR), (False, False))

    def test_tampered_read_keeps_poison(self):
        self.write_pass()
        self.memory[LINE_ADDRESSES[2]][1] ^= 1 << 5
        plaintext = self.read_pass()
        self.assertEqual(plaintext[2][1], plaintext_line(2)[1] ^ (1 << 5))
        self.assertEqual(self.engine.poison_query(TENSOR), (True, False))

    def test_same_flip_in_two_lines_keeps_poison(self):
        self.write_pass()
        for address in LINE_ADDRESSES[1:3]:
            self.memory[address][3] ^= 1 << 100
        self.read_pass()
        self.assertEqual(self.engine.poison_query(TENSOR), (True, False))

    def test_swapped_lines_keep_poison(self):
        self.write_pass()
        first, second = LINE_ADDRESSES[0], LINE_ADDRESSES[4]
        self.memory[first], self.memory[second] = self.memory[second], self.memory[first]
        self.read_pass()
        self.assertEqual(self.engine.poison_query(TENSOR), (True, False))

    def test_interleaved_read_keeps_poison(self):
        self.write_pass()
        plaintext = self.read_pass(interleaved=(3,))
        self.assertEqual(plaintext[3], plaintext_line(3))
        self.assertEqual(self.engine.poison_query(TENSOR), (True, False))

    def test_unfolded_read_of_a_refused_line_keeps_poison(self):
        bad_index = 2
        results = [self.open_pass(0)]
        for index, address in enumerate(LINE_ADDRESSES):
            strobes = [0xFFFF, 0x00FF, 0xFFFF, 0xFFFF] if index == bad_index else None
            outcome = self.engine.write_request(index, address, line_user(), plaintext_line(index),
                                                strobes=strobes)
            self.memory[address] = outcome.data
            results.append(outcome.result)
        for result in results:
            self.engine.integrate(result)
        self.assertEqual(self.engine.poison_query(TENSOR), (True, False))

        # The reference and the read fold both leave the refused line out
        self.read_pass(interleaved=(bad_index,))
        self.assertEqual(self.engine.poison_query(TENSOR), (True, False))

        # A read pass over only the other lines clears poison
        results = [self.open_pass(1, count=len(LINE_ADDRESSES) - 1)]
        for index, address in enumerate(LINE_ADDRESSES):
            if index != bad_index:
                outcome = self.engine.read_request(index, address, line_user(), self.memory[address])
                results.append(outcome.result)
        for result in results:
            self.assertEqual(self.engine.poison_query(TENSOR), (True, True))
            self.engine.integrate(result)
        self.assertEqual(self.engine.poison_query(TENSOR), (False, False))

    def test_second_write_pass_uses_new_version(self):
        self.write_pass()
        first = dict(self.memory)
        self.write_pass()
        self.assertEqual(self.engine.tensors[TENSOR].version, 2)
        self.assertNotEqual(first[LINE_ADDRESSES[0]], self.memory[LINE_ADDRESSES[0]])
        self.read_pass()
        self.assertEqual(self.engine.poison_query(TENSOR), (False, False))

    def test_write_outside_a_write_pass(self):
        outcome = self.engine.write_request(1, LINE_ADDRESSES[0], line_user(), plaintext_line(0))
        self.assertEqual((outcome.response, outcome.forwarded, outcome.result), (model.SLVERR, False, None))
        self.open_pass(1)
        outcome = self.engine.write_request(1, LINE_ADDRESSES[0], line_user(), plaintext_line(0))
        self.assertEqual((outcome.response, outcome.forwarded), (model.SLVERR, False))

    def test_read_outside_a_pass(self):
        self.write_pass()
        outcome = self.engine.read_request(1, LINE_ADDRESSES[1], line_user(), self.memory[LINE_ADDRESSES[1]])
        self.assertEqual(outcome.data, plaintext_line(1))
        self.assertIsNone(outcome.result)

        # A read during a write pass decrypts with the table version and is not folded
        self.open_pass(0)
        outcome = self.engine.read_request(1, LINE_ADDRESSES[1], line_user(), self.memory[LINE_ADDRESSES[1]])
        self.assertEqual(outcome.data, plaintext_line(1))
        self.assertIsNone(outcome.result)

    def test_line_shape_errors(self):
        self.open_pass(0)
        before = table_snapshot(self.engine)
        for length, size, burst, offset in ((0, 4, 1, 0), (7, 4, 1, 0), (3, 3, 1, 0), (3, 4, 2, 0), (3, 4, 1, 0x10)):
            address = LINE_ADDRESSES[0] + offset
            outcome = self.engine.write_request(1, address, line_user(), plaintext_line(0), None, length, size, burst)
            self.assertEqual((outcome.response, outcome.forwarded), (model.SLVERR, False))
            outcome = self.engine.read_request(1, address, line_user(), None, length, size, burst)
            self.assertEqual(outcome.responses, [model.SLVERR] * (length + 1))
            self.assertIsNone(outcome.data)
        self.assertEqual(table_snapshot(self.engine), before)

    def test_slot_not_loaded(self):
        user = line_user(slot=2)
        self.assertEqual(self.engine.read_request(1, 0, user, [0] * 4).responses, [model.SLVERR] * 4)
        self.open_pass(0)
        self.assertEqual(self.engine.write_request(1, 0, user, [0] * 4).response, model.SLVERR)

    def test_bad_strobe_on_each_beat(self):
        for bad_beat in range(4):
            self.setUp()
            results = [self.open_pass(0, count=1)]
            strobes = [0xFFFF] * 4
            strobes[bad_beat] = 0x7FFF
            outcome = self.engine.write_request(1, LINE_ADDRESSES[0], line_user(), plaintext_line(0), strobes)
            self.assertTrue(outcome.forwarded)
            self.assertEqual(outcome.strobes, [0xFFFF] * bad_beat + [0] * (4 - bad_beat))
            self.assertFalse(outcome.result.fold)
            self.assertTrue(outcome.result.error)
            self.assertEqual(self.engine.integrate(outcome.result), model.SLVERR)
            self.assertEqual(self.engine.integrate(results[0]), model.OKAY)
            self.assertFalse(self.engine.poison_query(TENSOR)[1])
            self.assertEqual(self.engine.macs[TENSOR].reference, results[0].value)

    def test_controller_error(self):
        self.open_pass(0, count=1)
        outcome = self.engine.write_request(1, LINE_ADDRESSES[0], line_user(), plaintext_line(0),
                                            controller_error=True)
        self.assertEqual(self.engine.integrate(outcome.result), model.SLVERR)

    def test_result_after_close(self):
        results = [self.open_pass(0, count=1)]
        for index in range(2):
            results.append(self.engine.write_request(index, LINE_ADDRESSES[index], line_user(),
                                                     plaintext_line(index)).result)
        self.assertEqual(self.engine.integrate(results[0]), model.OKAY)
        self.assertEqual(self.engine.integrate(results[1]), model.OKAY)
        closed = table_snapshot(self.engine)
        self.assertEqual(self.engine.integrate(results[2]), model.SLVERR)
        self.assertEqual(table_snapshot(self.engine), closed)

    def test_poison_query_reports_open(self):
        self.write_pass()
        pad_result = self.open_pass(1, count=1)
        self.assertEqual(self.engine.poison_query(TENSOR), (True, True))
        self.engine.integrate(pad_result)
        self.assertEqual(self.engine.poison_query(TENSOR), (True, True))

    def test_table_entry_layout(self):
        entry = model.TensorEntry(version=0xABCDEF012345, lines=0x2A5A, write_mode=True, poison=False)
        word = entry.pack()
        self.assertEqual(field(word, 63, 16), 0xABCDEF012345)
        self.assertEqual(field(word, 15, 2), 0x2A5A)
        self.assertEqual(field(word, 1, 0), 0b10)
        self.assertEqual(model.TensorEntry.unpack(word), entry)
        mac = model.MacEntry(reference=0x1122334455667788, fold=0x99AABBCCDDEEFF00)
        self.assertEqual(mac.pack(), 0x112233445566778899AABBCCDDEEFF00)
        self.assertEqual(model.MacEntry.unpack(mac.pack()), mac)


class ConfigurationRefusals(unittest.TestCase):

    def setUp(self):
        self.engine = model.Engine()
        self.engine.load_key(SLOT, KEY_B)

    def assertRefused(self, address, user=config_user(), length=0, size=4, burst=1):
        before = table_snapshot(self.engine)
        outcome = self.engine.write_request(9, address, user, [0] * 4, None, length, size, burst)
        self.assertEqual(outcome.response, model.SLVERR)
        self.assertIsNone(outcome.result)
        self.assertFalse(outcome.forwarded)
        self.assertEqual(table_snapshot(self.engine), before)

    def test_accepted_packet(self):
        outcome = self.engine.write_request(9, configuration(0, 3), config_user())
        self.assertIsNone(outcome.response)
        entry = self.engine.tensors[TENSOR]
        self.assertEqual((entry.version, entry.lines, entry.write_mode, entry.poison), (0, 4, True, True))
        self.assertEqual(outcome.result.value, model.pad(KEY_B, TENSOR, 1))
        self.assertEqual(outcome.result.noc_id, 9)
        self.assertEqual(self.engine.integrate(outcome.result), model.OKAY)

    def test_read_pass_pad_uses_table_version(self):
        outcome = self.engine.write_request(9, configuration(1, 3), config_user())
        self.assertEqual(outcome.result.value, model.pad(KEY_B, TENSOR, 0))

    def test_shape(self):
        self.assertRefused(configuration(0, 3), length=1)
        self.assertRefused(configuration(0, 3), size=3)
        self.assertRefused(configuration(0, 3), burst=0)

    def test_operation(self):
        self.assertRefused(configuration(2, 3))
        self.assertRefused(configuration(3, 3))

    def test_line_count_zero(self):
        self.assertRefused(configuration(0, 0))
        self.assertRefused(configuration(1, 0))

    def test_line_count_too_large_for_the_table(self):
        self.assertRefused(configuration(0, model.LINES_MAX))
        outcome = self.engine.write_request(9, configuration(0, model.LINES_MAX - 1), config_user())
        self.assertEqual(self.engine.tensors[TENSOR].lines, model.LINES_MAX)
        self.assertIsNone(outcome.response)

    def test_pass_open(self):
        self.engine.write_request(9, configuration(1, 2), config_user())
        self.assertRefused(configuration(0, 3))
        self.assertRefused(configuration(1, 3))

    def test_slot_not_loaded(self):
        self.assertRefused(configuration(0, 3), user=config_user(slot=0))
        self.assertRefused(configuration(1, 3), user=config_user(slot=3))

    def test_version_exhausted(self):
        self.engine.tensors[TENSOR].version = model.VERSION_MAX
        self.assertRefused(configuration(0, 3))
        outcome = self.engine.write_request(9, configuration(1, 3), config_user())
        self.assertIsNone(outcome.response)


if __name__ == "__main__":
    unittest.main()
