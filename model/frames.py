# Test-frame builders

import numpy as np

import crc24q
import viterbi
from nav_model import (DECODED_BITS, FRAME_BEATS, FRAME_SYMBOLS, SYMBOLS_PER_BEAT, TYPE_INAV, TYPE_L1C,
                       TYPE_UNDEFINED, InputFrame, Settings, llr_index)

DEFAULT_AMPLITUDE = 4.0
TAIL_BITS = 6

# Message layout: payload bits before the CRC parity
SINGLE_BLOCK_PAYLOAD = {1: 276, 2: 276, 4: 214, 5: 462, 6: 226}
L1C_SUBFRAME2_PAYLOAD = 576
L1C_SUBFRAME3_PAYLOAD = 250
INAV_PART_BITS = 120
INAV_ODD_PAYLOAD = 82


def make_rng(seed):
    return np.random.default_rng(seed)


def random_bits(rng, count):
    return [int(bit) for bit in rng.integers(0, 2, size=count)]


def with_crc(payload):
    return list(payload) + crc24q.parity(payload)


# Messages

def random_message(signal_type, rng):
    """Return the decoded bits of a random frame of a single-block type with a valid CRC-24Q."""
    if signal_type not in SINGLE_BLOCK_PAYLOAD:
        raise ValueError(f"type {signal_type} has no single-block message")
    bits = with_crc(random_bits(rng, SINGLE_BLOCK_PAYLOAD[signal_type]))
    if signal_type in viterbi.TERMINATED_TYPES:
        bits += [0] * TAIL_BITS
    assert len(bits) == DECODED_BITS[signal_type]
    return bits


def inav_pair(rng):
    """Return (even, odd) I/NAV page parts of 120 bits with a joint CRC-24Q and zero tails."""
    even = [0] + random_bits(rng, crc24q.INAV_EVEN_BITS - 1) + [0] * TAIL_BITS
    odd_head = [1] + random_bits(rng, INAV_ODD_PAYLOAD - 1)
    parity = crc24q.parity(even[:crc24q.INAV_EVEN_BITS] + odd_head)
    odd_tail = random_bits(rng, crc24q.INAV_EVEN_BITS - crc24q.INAV_ODD_BITS)
    odd = odd_head + parity + odd_tail + [0] * TAIL_BITS
    assert len(even) == INAV_PART_BITS and len(odd) == INAV_PART_BITS
    return even, odd


def flip_bit(bits, position):
    """Return a copy of bits with one bit inverted, to build a frame whose CRC fails."""
    flipped = list(bits)
    flipped[position] ^= 1
    return flipped


def l1c_message(rng):
    """Return (subframe 2, subframe 3) bits, 600 and 274, each ending in its CRC-24Q."""
    return (with_crc(random_bits(rng, L1C_SUBFRAME2_PAYLOAD)),
            with_crc(random_bits(rng, L1C_SUBFRAME3_PAYLOAD)))


# Interleaving

def interleave(signal_type, code_symbols):
    """Return the symbols in the order sent: sent symbol k is code symbol llr_index(k)."""
    if len(code_symbols) != FRAME_SYMBOLS[signal_type]:
        raise ValueError("wrong symbol count")
    return [code_symbols[llr_index(signal_type, k)] for k in range(len(code_symbols))]


def deinterleave(signal_type, received):
    """Return the LLR array that the intake writes from received symbols."""
    llrs = [None] * len(received)
    for k, value in enumerate(received):
        llrs[llr_index(signal_type, k)] = value
    return llrs


# Channel

def esn0_sigma(esn0_db):
    """Noise standard deviation for unit-energy BPSK at Es/N0 in dB."""
    return float(np.sqrt(1.0 / (2.0 * 10.0 ** (esn0_db / 10.0))))


def modulate(code_bits, rng, esn0_db=None, amplitude=DEFAULT_AMPLITUDE):
    """BPSK (bit 0 positive), Gaussian noise at Es/N0 (None: noiseless), 4-bit quantization."""
    signal = amplitude * (1.0 - 2.0 * np.asarray(code_bits, dtype=float))
    if esn0_db is not None:
        signal = signal + amplitude * esn0_sigma(esn0_db) * rng.standard_normal(len(signal))
    return [int(value) for value in np.clip(np.rint(signal), -8, 7)]


def pack_beats(symbols, beats, pad=0, rng=None):
    """Pack symbols into 32-bit beats, symbol j of a beat in bits 4j+3:4j.

    pad fills the unused nibbles of the last beat: a value, or "random" (needs rng).
    """
    words = []
    for beat in range(beats):
        word = 0
        for j in range(SYMBOLS_PER_BEAT):
            k = beat * SYMBOLS_PER_BEAT + j
            if k < len(symbols):
                nibble = symbols[k] & 0xF
            elif pad == "random":
                nibble = int(rng.integers(0, 16))
            else:
                nibble = pad & 0xF
            word |= nibble << (4 * j)
        words.append(word)
    return words


def unpack_symbols(words, count):
    return [((words[k // 8] >> (4 * (k % 8))) & 0xF) - (16 if (words[k // 8] >> (4 * (k % 8))) & 0x8 else 0)
            for k in range(count)]


def tuser_of(signal_type, continuation):
    return (signal_type & 7) | (int(bool(continuation)) << 3)


def frame_from_symbols(channel, signal_type, continuation, sent_symbols, pad=0, rng=None, message=None,
                       note=""):
    """Build an InputFrame of the right beat count from quantized symbols in the order sent."""
    data = pack_beats(sent_symbols, FRAME_BEATS[signal_type], pad=pad, rng=rng)
    return InputFrame(channel=channel, tuser=tuser_of(signal_type, continuation), data=data,
                      message=message, note=note)


def frame_from_code_bits(channel, signal_type, continuation, code_bits, rng, esn0_db=None,
                         amplitude=DEFAULT_AMPLITUDE, pad=0, message=None, note=""):
    """Interleave, modulate, quantize and pack the code bits of one frame (LLR index order)."""
    received = modulate(code_bits, rng, esn0_db, amplitude)
    sent = interleave(signal_type, received)
    return frame_from_symbols(channel, signal_type, continuation, sent, pad=pad, rng=rng, message=message,
                              note=note)


# Terminated frames

def terminated_frame(channel, signal_type, rng, bits=None, esn0_db=None, continuation=False,
                     amplitude=DEFAULT_AMPLITUDE, pad=0):
    """Build a Galileo frame (types 3, 4, 5) from its decoded bits (random with a valid CRC by default)."""
    if signal_type not in viterbi.TERMINATED_TYPES:
        raise ValueError("not a terminated type")
    if bits is None:
        bits = random_message(signal_type, rng)
    code_bits, end_state = viterbi.encode_frame(bits, signal_type, 0)
    if end_state != 0:
        raise ValueError("terminated frame does not end in state 0")
    return frame_from_code_bits(channel, signal_type, continuation, code_bits, rng, esn0_db, amplitude, pad,
                                message=list(bits))


def inav_frames(channel, rng, esn0_db=None, continuation=True, amplitude=DEFAULT_AMPLITUDE):
    """Return the even and odd part frames of one I/NAV page; the odd part carries the continuation flag."""
    even, odd = inav_pair(rng)
    return (terminated_frame(channel, TYPE_INAV, rng, even, esn0_db, False, amplitude),
            terminated_frame(channel, TYPE_INAV, rng, odd, esn0_db, continuation, amplitude))


# Continuous frames

class ContinuousStream:
    """One channel's continuous stream (types 1, 2, 6): consecutive frames share the look-ahead symbols."""

    def __init__(self, channel, signal_type, rng, esn0_db=None, amplitude=DEFAULT_AMPLITUDE, start_state=0,
                 messages=None):
        if signal_type not in viterbi.CONTINUOUS_TYPES:
            raise ValueError("not a continuous type")
        self.channel = channel
        self.signal_type = signal_type
        self.rng = rng
        self.esn0_db = esn0_db
        self.amplitude = amplitude
        self.state = start_state
        self.messages = list(messages) if messages else []
        self.own_symbols = 2 * viterbi.OWN_STEPS[signal_type]
        self.bits = self._message()
        self.received = []
        self.pending = []

    def _message(self):
        if self.messages:
            return list(self.messages.pop(0))
        return random_message(self.signal_type, self.rng)

    def _extend(self, count):
        while len(self.received) < count:
            code_bits, self.state = viterbi.encode_frame(self.bits, self.signal_type, self.state)
            self.received += modulate(code_bits, self.rng, self.esn0_db, self.amplitude)
            self.pending.append(self.bits)
            self.bits = self._message()

    def skip_frame(self):
        """Lose the next frame: it is generated but never sent, so the following frame has no continuation."""
        self._extend(self.own_symbols + viterbi.LOOKAHEAD_SYMBOLS)
        self.received = self.received[self.own_symbols:]
        return self.pending.pop(0)

    def next_frame(self, continuation=True, pad=0):
        """Return the next InputFrame: its own symbols and the next frame's first 64 symbols."""
        self._extend(self.own_symbols + viterbi.LOOKAHEAD_SYMBOLS)
        message = self.pending.pop(0)
        symbols = self.received[:self.own_symbols + viterbi.LOOKAHEAD_SYMBOLS]
        self.received = self.received[self.own_symbols:]
        return frame_from_symbols(self.channel, self.signal_type, continuation, symbols, pad=pad, rng=self.rng,
                                  message=message)


# L1C frames

_test_schedule = []


def test_code_schedule():
    """The ldpc.Schedule of the project's test codes (built once)."""
    if not _test_schedule:
        import codes
        import schedule
        _test_schedule.append(schedule.build_schedule(codes.code_a().llr_rows(), codes.code_b().llr_rows()))
    return _test_schedule[0]


def test_code_settings(ldpc_config=0x132, acs_units=viterbi.DEFAULT_ACS_UNITS):
    """Settings that load the project's test codes."""
    return Settings.from_schedule(test_code_schedule(), ldpc_config, acs_units)


def l1c_code_bits(subframe2, subframe3):
    """Encode subframe 2 with code A and subframe 3 with code B: 1,748 bits in LLR index order."""
    import codes
    bits = [int(bit) for bit in codes.encode_frame(list(subframe2), list(subframe3))]
    if bits[:600] != list(subframe2) or bits[1200:1474] != list(subframe3):
        raise ValueError("code is not systematic")
    return bits


def l1c_frame(channel, rng, esn0_db=None, continuation=False, amplitude=DEFAULT_AMPLITUDE, pad=0,
              message=None):
    """Build an L1C frame (type 0) from subframes 2 and 3 (random with valid CRCs by default)."""
    subframe2, subframe3 = message if message is not None else l1c_message(rng)
    code_bits = l1c_code_bits(subframe2, subframe3)
    return frame_from_code_bits(channel, TYPE_L1C, continuation, code_bits, rng, esn0_db, amplitude, pad,
                                message=list(subframe2) + list(subframe3))


# Bad frames

def random_beats(rng, count):
    return [int(word) for word in rng.integers(0, 1 << 32, size=count, dtype=np.uint64)]


def short_frame(channel, signal_type, beats, rng, continuation=False):
    """A frame with tlast on beat beats - 1, earlier than its type gives."""
    if signal_type != TYPE_UNDEFINED and beats >= FRAME_BEATS[signal_type]:
        raise ValueError("not short")
    return InputFrame(channel=channel, tuser=tuser_of(signal_type, continuation), data=random_beats(rng, beats),
                      note="short")


def long_frame(channel, signal_type, extra_beats, rng, continuation=False):
    """A frame without tlast on its expected last beat; tlast comes extra_beats later."""
    if extra_beats < 1:
        raise ValueError("needs at least one extra beat")
    beats = FRAME_BEATS[signal_type] + extra_beats
    return InputFrame(channel=channel, tuser=tuser_of(signal_type, continuation), data=random_beats(rng, beats),
                      note="long")


def undefined_type_frame(channel, beats, rng, continuation=False):
    """A frame of type 7 with tlast on its last beat."""
    return InputFrame(channel=channel, tuser=tuser_of(TYPE_UNDEFINED, continuation),
                      data=random_beats(rng, beats), note="type 7")
