#!/usr/bin/env python3

import argparse
import random
import sys

# FORMAT CONSTANTS
CHANNELS = 56
WORD_BITS = 64
CODE_WORDS = 15
CODE_BITS = CODE_WORDS * WORD_BITS
STOP_RUN = 25
ESCAPE_ONES = 8
ESCAPE_BITS = 17
MARKER = 0xA5
ALL_ONES = (1 << WORD_BITS) - 1


def zigzag(difference):
    if difference >= 0:
        return 2 * difference
    return -2 * difference - 1


def unzigzag(value):
    if value & 1:
        return -((value + 1) >> 1)
    return value >> 1


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def k_in_force(kmode, kinit, magnitude_sum):
    if kmode:
        return kinit
    return min(max(magnitude_sum.bit_length() - 5, 0), 15)


def rice_code(value, k):
    """Return (bits, length) of one code, most significant bit first."""
    quotient = value >> k
    if quotient >= ESCAPE_ONES:
        ones = (1 << ESCAPE_ONES) - 1
        return (ones << ESCAPE_BITS) | value, ESCAPE_ONES + ESCAPE_BITS
    ones = (1 << quotient) - 1
    low = value & ((1 << k) - 1)
    return (((ones << 1) << k) | low), quotient + 1 + k


def next_sum(magnitude_sum, value):
    return magnitude_sum - (magnitude_sum >> 4) + value


# HEADER
def pack_header(chan, seq, flush, gap, kmode, kinit):
    return ((MARKER << 56) | ((chan & 0x3F) << 48) | ((seq & 0xFFFF) << 32)
            | (int(flush) << 25) | (int(gap) << 24) | (int(kmode) << 20)
            | ((kinit & 0xF) << 16))


def unpack_header(header):
    return {
        "marker": (header >> 56) & 0xFF,
        "chan": (header >> 48) & 0x3F,
        "seq": (header >> 32) & 0xFFFF,
        "flush": (header >> 25) & 1,
        "gap": (header >> 24) & 1,
        "kmode": (header >> 20) & 1,
        "kinit": (header >> 16) & 0xF,
        "reserved": header & 0x00C0_0000_FCE0_FFFF,
    }


# ENCODER
class BlockEncoder:
    """Codes the samples of one channel into blocks of fifteen code words."""

    def __init__(self):
        self.open = False
        self.closed = []

    def start(self, kmode, kinit, timestamp=0):
        self.open = True
        self.kmode = kmode
        self.kinit = kinit
        self.timestamp = timestamp
        self.previous = 0
        self.magnitude_sum = 16 << kinit
        self.words = []
        self.acc = 0
        self.fill = 0
        self.samples = []

    def code(self, sample, kmode=0, kinit=0, timestamp=0):
        """Code one sample, opening a block if none is open. Return True on close."""
        if not self.open:
            self.start(kmode, kinit, timestamp)
        value = zigzag(sample - self.previous)
        k = k_in_force(self.kmode, self.kinit, self.magnitude_sum)
        bits, length = rice_code(value, k)
        self.previous = sample
        self.magnitude_sum = next_sum(self.magnitude_sum, value)
        self.samples.append(sample)
        self._append(bits, length)
        if len(self.words) == CODE_WORDS:
            self._close(flushed=False, padded=True)
            return True
        if len(self.words) == CODE_WORDS - 1 and WORD_BITS - self.fill < STOP_RUN:
            self._close(flushed=False)
            return True
        return False

    def flush(self):
        """Close the open block with ones padding. Return True if a block was open."""
        if not self.open:
            return False
        left = WORD_BITS - self.fill
        self.acc |= (1 << left) - 1
        self.words.append(self.acc)
        if left < STOP_RUN and len(self.words) < CODE_WORDS:
            self.words.append(ALL_ONES)
        self._close(flushed=True, padded=True)
        return True

    def bit_count(self):
        return 64 * len(self.words) + self.fill if self.open else 0

    def _append(self, bits, length):
        while length > 0:
            room = WORD_BITS - self.fill
            take = min(room, length)
            chunk = bits >> (length - take)
            self.acc |= chunk << (room - take)
            self.fill += take
            length -= take
            bits &= (1 << length) - 1
            if self.fill == WORD_BITS:
                self.words.append(self.acc)
                self.acc = 0
                self.fill = 0

    def _close(self, flushed, padded=False):
        if not padded:
            self.acc |= (1 << (WORD_BITS - self.fill)) - 1
            self.words.append(self.acc)
        self.closed.append({
            "kmode": self.kmode,
            "kinit": self.kinit,
            "flush": int(flushed),
            "timestamp": self.timestamp,
            "words": list(self.words),
            "samples": list(self.samples),
        })
        self.open = False


def encode_block(samples, kmode, kinit, flushed):
    """Words of one block holding exactly these samples, or None if the close rule disagrees."""
    encoder = BlockEncoder()
    for index, sample in enumerate(samples):
        closed = encoder.code(sample, kmode, kinit)
        if closed and (flushed or index != len(samples) - 1):
            return None
    if flushed:
        if not encoder.flush():
            return None
    elif encoder.open:
        return None
    return encoder.closed[0]["words"]


def compared_words(words, flushed):
    """Number of leading code words that the format defines; the rest may be stale after a flush."""
    return len(words) if flushed else CODE_WORDS


# DECODER
class DecodeError(Exception):
    pass


def decode_block(words, kmode, kinit):
    """Samples of one block, stopping at 25 ones at a code boundary or at fewer than 25 bits left."""
    stream = 0
    for word in words[:CODE_WORDS]:
        stream = (stream << WORD_BITS) | word
    position = 0

    def take(count):
        nonlocal position
        if position + count > CODE_BITS:
            raise DecodeError("code runs past word 15")
        shift = CODE_BITS - position - count
        position += count
        return (stream >> shift) & ((1 << count) - 1)

    samples = []
    previous = 0
    magnitude_sum = 16 << kinit
    while CODE_BITS - position >= STOP_RUN:
        if take(STOP_RUN) == (1 << STOP_RUN) - 1:
            position -= STOP_RUN
            break
        position -= STOP_RUN
        k = k_in_force(kmode, kinit, magnitude_sum)
        quotient = 0
        while quotient < ESCAPE_ONES and take(1) == 1:
            quotient += 1
        if quotient == ESCAPE_ONES:
            value = take(ESCAPE_BITS)
            if (value >> k) < ESCAPE_ONES:
                raise DecodeError("escape holds a value with a short code")
        else:
            value = (quotient << k) | take(k)
        sample = previous + unzigzag(value)
        if sample != signed16(sample):
            raise DecodeError("sample out of range")
        samples.append(sample)
        previous = sample
        magnitude_sum = next_sum(magnitude_sum, value)
    return samples


def check_block(words, kmode, kinit, flushed):
    """Decode and re-encode a block. Return (samples, error text or None)."""
    try:
        samples = decode_block(words, kmode, kinit)
    except DecodeError as error:
        return [], str(error)
    if not samples:
        return samples, "block holds no sample"
    expected = encode_block(samples, kmode, kinit, flushed)
    if expected is None:
        return samples, "close rule does not hold for %d samples" % len(samples)
    for index in range(compared_words(expected, flushed)):
        if words[index] != expected[index]:
            return samples, "word %d is %016x, expected %016x" % (index + 1, words[index], expected[index])
    return samples, None


# DRAIN ORDER
def drain_order(queued, weights, state=None):
    """Channel of every block sent while the queues hold `queued` blocks and nothing new closes.

    The drain takes from the lane other than the previous block's when both
    lanes hold a block, and by weighted round robin within the lane. `state`
    is (previous lane, current lane channel per lane, blocks taken in the
    current visit per lane); the default is the state after reset.
    """
    queued = list(queued)
    lane_chans = len(queued) // 2
    if state is None:
        state = (1, [lane_chans - 1, lane_chans - 1], [max(weights) + 1] * 2)
    previous, current, taken = state[0], list(state[1]), list(state[2])
    order = []
    while sum(queued):
        waiting = [any(queued[2 * index + lane] for index in range(lane_chans)) for lane in (0, 1)]
        lane = 1 - previous if waiting[0] and waiting[1] else waiting.index(True)
        chan = 2 * current[lane] + lane
        if not (queued[chan] and taken[lane] < weights[chan] + 1):
            step = 1
            while not queued[2 * ((current[lane] + step) % lane_chans) + lane]:
                step += 1
            current[lane] = (current[lane] + step) % lane_chans
            taken[lane] = 0
            chan = 2 * current[lane] + lane
        order.append(chan)
        queued[chan] -= 1
        taken[lane] += 1
        previous = lane
    return order


# SELF-TEST
def random_stream(rng, length):
    style = rng.choice(["full", "small", "walk", "zero", "mixed"])
    samples = []
    level = 0
    for _ in range(length):
        if style == "full" or (style == "mixed" and rng.random() < 0.1):
            level = rng.randint(-32768, 32767)
        elif style == "small":
            level = rng.randint(-20, 20)
        elif style == "walk":
            level = max(-32768, min(32767, level + rng.randint(-300, 300)))
        elif style == "zero":
            level = 0
        else:
            level = max(-32768, min(32767, level + rng.randint(-5, 5)))
        samples.append(level)
    return samples


def self_test(seed, streams):
    rng = random.Random(seed)
    blocks = 0
    for _ in range(streams):
        kmode = rng.randint(0, 1)
        kinit = rng.randint(0, 15)
        samples = random_stream(rng, rng.randint(1, 600))
        encoder = BlockEncoder()
        for sample in samples:
            encoder.code(sample, kmode, kinit)
            if rng.random() < 0.01:
                encoder.flush()
        encoder.flush()
        decoded = []
        for block in encoder.closed:
            words = block["words"] + [rng.getrandbits(64) for _ in range(CODE_WORDS - len(block["words"]))]
            got, error = check_block(words, block["kmode"], block["kinit"], block["flush"])
            if error:
                print("self-test: block %d: %s" % (blocks, error))
                return False
            decoded += got
            blocks += 1
        if decoded != samples:
            print("self-test: samples differ after a round trip")
            return False

    # Every fill of the open word, flushed
    fills = CODE_BITS - STOP_RUN + 1
    for fill in range(fills):
        encoder = BlockEncoder()
        remaining = fill
        samples = []
        previous = 0
        while remaining:
            length = 25 if remaining >= 33 else min(remaining, 8)
            step = 1000 if previous < 0 else -1000
            value = length - 1 if length <= 8 else zigzag(step)
            previous = previous + unzigzag(value)
            samples.append(previous)
            remaining -= length
        for sample in samples:
            if encoder.code(sample, 1, 0):
                print("self-test: block closed early at fill %d" % fill)
                return False
        if encoder.bit_count() != fill:
            print("self-test: fill %d not reached" % fill)
            return False
        if not encoder.flush() and fill:
            return False
        if fill == 0:
            continue
        block = encoder.closed[0]
        got, error = check_block(block["words"] + [0] * (CODE_WORDS - len(block["words"])), 1, 0, 1)
        if error or got != samples:
            print("self-test: flush at fill %d: %s" % (fill, error))
            return False

    # A corrupted block must be caught
    encoder = BlockEncoder()
    while not encoder.closed:
        encoder.code(rng.randint(-32768, 32767), 1, 0)
    block = encoder.closed[0]
    caught = 0
    for trial in range(200):
        words = list(block["words"])
        position = rng.randrange(CODE_BITS)
        words[position // 64] ^= 1 << (63 - position % 64)
        got, error = check_block(words, 1, 0, 0)
        if error or got != block["samples"]:
            caught += 1
    if caught != 200:
        print("self-test: %d of 200 corrupted blocks passed" % (200 - caught))
        return False

    order = drain_order([2, 0, 1, 3, 0, 1, 1, 0], [1, 0, 0, 0, 0, 2, 0, 0])
    if order != [0, 3, 0, 5, 2, 3, 6, 3]:
        print("self-test: drain order %s" % order)
        return False
    print("self-test: %d blocks round-tripped, %d flush fills, 200 of 200 corruptions caught"
          % (blocks, fills))
    return True


# BENCH LOG CROSS-CHECK
class ChannelRecord:
    def __init__(self):
        self.pending = []
        self.seq = 0


def cross_check(path, channel_count=CHANNELS):
    """Check every block of a bench log (+dump) against this model's own encoding."""
    channels = [ChannelRecord() for _ in range(channel_count)]
    drops_allowed = False
    beats = []
    blocks = 0
    dropped = 0
    errors = []

    def fail(cycle, text):
        errors.append("cycle %s: %s" % (cycle, text))

    def check(cycle, beats):
        nonlocal blocks, dropped
        header = unpack_header(beats[0])
        if header["chan"] >= channel_count:
            fail(cycle, "header names channel %d of %d" % (header["chan"], channel_count))
            return
        record = channels[header["chan"]]
        if header["marker"] != MARKER or header["reserved"]:
            fail(cycle, "bad header %016x" % beats[0])
            return
        if header["seq"] != record.seq:
            fail(cycle, "channel %d sequence %d, expected %d" % (header["chan"], header["seq"], record.seq))
        record.seq = (header["seq"] + 1) & 0xFFFF
        samples, error = check_block(beats[2:], header["kmode"], header["kinit"], header["flush"])
        if error:
            fail(cycle, "channel %d: %s" % (header["chan"], error))
            return
        skipped = None
        for start in range(len(record.pending) - len(samples) + 1):
            window = record.pending[start:start + len(samples)]
            if [entry[0] for entry in window] == samples:
                skipped = record.pending[:start]
                break
            if record.pending[start][1] == "c" and not drops_allowed:
                break
        if skipped is None:
            fail(cycle, "channel %d: block does not match the samples sent" % header["chan"])
            return
        lost = sum(1 for entry in skipped if entry[1] == "c")
        if lost and not drops_allowed:
            fail(cycle, "channel %d: %d samples lost" % (header["chan"], lost))
        if drops_allowed and header["gap"] != int(lost > 0):
            fail(cycle, "channel %d: gap %d after %d dropped samples" % (header["chan"], header["gap"], lost))
        if not drops_allowed and header["gap"]:
            fail(cycle, "channel %d: gap flag without a drop" % header["chan"])
        dropped += lost
        del record.pending[:len(skipped) + len(samples)]
        blocks += 1

    with open(path) as log:
        for line in log:
            fields = line.split()
            if len(fields) < 3 or fields[0] != "DUMP":
                continue
            kind, cycle = fields[1], fields[2]
            if kind == "WORD":
                group, valid, status = int(fields[3]), int(fields[4], 16), fields[5]
                # A group beyond the last is dropped and counted, not coded.
                if group >= channel_count // 8:
                    continue
                for lane_index in range(8):
                    if valid >> lane_index & 1 and status in "co":
                        sample = signed16(int(fields[6 + lane_index], 16))
                        channels[8 * group + lane_index].pending.append((sample, status))
            elif kind == "BEAT":
                beats.append(int(fields[4], 16))
                if int(fields[3]):
                    if len(beats) == 17:
                        check(cycle, beats)
                    else:
                        fail(cycle, "block of %d beats" % len(beats))
                    beats = []
            elif kind == "CUT":
                beats = []
            elif kind == "RESET":
                beats = []
                channels = [ChannelRecord() for _ in range(channel_count)]
            elif kind == "DROPS":
                drops_allowed = bool(int(fields[3]))
            elif kind == "END":
                for chan, record in enumerate(channels):
                    left = sum(1 for entry in record.pending if entry[1] == "c")
                    if left:
                        fail(cycle, "channel %d: %d samples never sent" % (chan, left))
    for error in errors[:20]:
        print("cross-check: " + error)
    print("cross-check: %d blocks checked, %d samples dropped, %d errors" % (blocks, dropped, len(errors)))
    return not errors and blocks > 0


def main():
    parser = argparse.ArgumentParser(description="Salida-AGG reference model")
    parser.add_argument("--self-test", action="store_true", help="round-trip random streams")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--streams", type=int, default=300)
    parser.add_argument("--check", metavar="LOG", help="check the blocks of a bench log written with +dump")
    parser.add_argument("--channels", type=int, choices=(56, 64), default=CHANNELS,
                        help="channels of the level that wrote the log")
    arguments = parser.parse_args()
    if arguments.self_test:
        return 0 if self_test(arguments.seed, arguments.streams) else 1
    if arguments.check:
        return 0 if cross_check(arguments.check, arguments.channels) else 1
    parser.print_help()
    return 2


if __name__ == "__main__":
    sys.exit(main())
