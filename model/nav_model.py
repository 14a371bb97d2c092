# Frame-level model of nav_decoder

import dataclasses
from dataclasses import dataclass, field

import crc24q
import ldpc
import viterbi

CHANNELS = 48
TYPE_L1C = 0
TYPE_INAV = 3
TYPE_UNDEFINED = 7
HALF_LLRS = 2048
SYMBOLS_PER_BEAT = 8

# Frame geometry by signal type
FRAME_SYMBOLS = {0: 1748, 1: 664, 2: 664, 3: 240, 4: 488, 5: 984, 6: 564}
FRAME_BEATS = {signal: (symbols + SYMBOLS_PER_BEAT - 1) // SYMBOLS_PER_BEAT
               for signal, symbols in FRAME_SYMBOLS.items()}
DECODED_BITS = {0: 874, 1: 300, 2: 300, 3: 120, 4: 244, 5: 492, 6: 250}
GALILEO_COLUMNS = {3: 30, 4: 61, 5: 123}
L1C_ROWS = 38
L1C_COLUMNS = 46

# L1C decoded bits and CRC blocks
L1C_SUBFRAME2 = range(0, 600)
L1C_SUBFRAME3 = range(1200, 1474)
L1C_SUBFRAME2_BITS = 600

# CRC-24Q blocks of the single-block types, as decoded bit counts
CRC_BLOCK_BITS = {1: 300, 2: 300, 4: 238, 5: 486, 6: 250}

# Status word bits
STATUS_CRC_PASSED = 1 << 0
STATUS_CRC_B_PASSED = 1 << 1
STATUS_CONVERGED_A = 1 << 2
STATUS_CONVERGED_B = 1 << 3
STATUS_FRAME_ERROR = 1 << 4
STATUS_STATE_USED = 1 << 5
STATUS_CRC_NOT_CHECKED = 1 << 6
COUNTER_MASK = 0xFFFF
CYCLES_MASK = 0xFFFFFF


def llr_index(signal_type, k):
    """LLR index of received symbol k of a frame."""
    if signal_type == TYPE_L1C:
        return (k % L1C_ROWS) * L1C_COLUMNS + k // L1C_ROWS
    if signal_type in GALILEO_COLUMNS:
        columns = GALILEO_COLUMNS[signal_type]
        return (k % columns) * 8 + k // columns
    return k


def llr_indices(signal_type):
    return [llr_index(signal_type, k) for k in range(FRAME_SYMBOLS[signal_type])]


def bank_location(index, half):
    """Return (bank, word, byte) of LLR index i in a half."""
    return index % 4, 256 * half + index // 8, (index // 4) % 2


def half_words(llrs, half):
    """Return {(bank, word): 16-bit value} of the bank words that a frame's LLRs fill in a half."""
    words = {}
    for index, value in enumerate(llrs):
        bank, word, byte = bank_location(index, half)
        key = (bank, word)
        words[key] = words.get(key, 0) | ((int(value) & 0xFF) << (8 * byte))
    return words


def symbol_value(nibble):
    nibble &= 0xF
    return nibble - 16 if nibble & 0x8 else nibble


def hard_decision(llr):
    return 1 if llr < 0 else 0


# Stream items

@dataclass
class Beat:
    data: int
    last: bool
    channel: int
    tuser: int

    def vector(self):
        """Return the input vector line: {tlast, tuser[3:0], tid[5:0], tdata[31:0]} in 11 hex digits."""
        value = ((int(self.last) << 42) | ((self.tuser & 0xF) << 38)
                 | ((self.channel & 0x3F) << 32) | (self.data & 0xFFFFFFFF))
        return f"{value:011x}"


@dataclass
class InputFrame:
    """A frame as sent: beats with their tlast flags, tid and tuser repeated on every beat."""
    channel: int
    tuser: int
    data: list
    last: list = None
    message: list = None
    note: str = ""

    def __post_init__(self):
        if self.last is None:
            self.last = [index == len(self.data) - 1 for index in range(len(self.data))]
        if len(self.last) != len(self.data):
            raise ValueError("one tlast flag a beat")

    @property
    def signal_type(self):
        return self.tuser & 7

    @property
    def continuation(self):
        return (self.tuser >> 3) & 1

    def beats(self):
        return [Beat(word, bool(last), self.channel, self.tuser) for word, last in zip(self.data, self.last)]


@dataclass
class ClockReset:
    """A clk-domain reset applied while the block is idle between frames."""


@dataclass
class Settings:
    """The clk-domain copy of the settings in register form, with the code memories' stream words."""
    ldpc_config: int = 0x132
    code_a_base: int = 0
    code_a_steps: int = 0
    code_b_base: int = 0
    code_b_steps: int = 0
    message_base: int = 0
    code_words: list = field(default_factory=list)
    acs_units: int = viterbi.DEFAULT_ACS_UNITS

    @classmethod
    def from_schedule(cls, schedule, ldpc_config=0x132, acs_units=viterbi.DEFAULT_ACS_UNITS):
        """Settings from an ldpc.Schedule (code stream and register values)."""
        registers = schedule.registers
        return cls(ldpc_config=ldpc_config, code_a_base=registers.code_a_base,
                   code_a_steps=registers.code_a_steps, code_b_base=registers.code_b_base,
                   code_b_steps=registers.code_b_steps, message_base=registers.message_base_register(),
                   code_words=list(schedule.stream), acs_units=acs_units)

    @classmethod
    def from_files(cls, stream_path, config_path, ldpc_config=0x132, acs_units=viterbi.DEFAULT_ACS_UNITS):
        """Settings from the code stream and code configuration hex files."""
        return cls.from_schedule(ldpc.load_schedule(stream_path, config_path), ldpc_config, acs_units)

    @property
    def max_iterations_field(self):
        return self.ldpc_config & 0x3F

    @property
    def max_iterations(self):
        """The iteration limit: min(max(MAX_ITERATIONS, 1), 50)."""
        return min(max(self.max_iterations_field, 1), 50)

    @property
    def offset(self):
        return (self.ldpc_config >> 8) & 0x3

    @property
    def message_base_a(self):
        return self.message_base & 0x1FF

    @property
    def message_base_b(self):
        return (self.message_base >> 16) & 0x1FF

    def schedule(self):
        """The ldpc.Schedule that these settings load, with register fields cut to their widths."""
        words = [int(word) & ((1 << 60) - 1) for word in self.code_words]
        words += [0] * (ldpc.STREAM_WORDS - len(words))
        registers = ldpc.Registers(self.code_a_base & 0x3FF, self.code_a_steps & 0x7FF,
                                   self.code_b_base & 0x3FF, self.code_b_steps & 0x7FF,
                                   self.message_base_a, self.message_base_b)
        return ldpc.Schedule(words[:ldpc.STREAM_WORDS], registers)

    def ldpc_settings(self):
        return ldpc.Settings(max_iterations=self.max_iterations_field, offset=self.offset)


@dataclass
class SettingsChange:
    """A new settings copy taken by the clk domain between frames, the one sent again after hresetn included."""
    settings: Settings


@dataclass
class CodeWrite:
    """A write of one stream word through the code port, made while the decoder is disabled and idle."""
    address: int
    word: int


# Decoded stream frame

@dataclass
class OutputFrame:
    channel: int
    tuser: int
    frame_error: bool = False
    bits: list = field(default_factory=list)
    crc_passed: bool = False
    crc_b_passed: bool = False
    converged_a: bool = False
    converged_b: bool = False
    iterations_a: int = 0
    iterations_b: int = 0
    state_used: bool = False
    crc_not_checked: bool = False
    crc_checked: bool = False
    cycles: int = 0
    start_state: int = None
    end_state: int = None
    crc_register: int = None
    prescan: bool = False
    start_cycles: int = 0
    llrs: list = None
    posteriors: list = None
    index: int = 0

    @property
    def signal_type(self):
        return self.tuser & 7

    @property
    def trellis_steps(self):
        return FRAME_SYMBOLS[self.signal_type] // 2

    @property
    def final_llrs(self):
        """The frame's LLRs in its half after decoding: posteriors, or decoded bit t at index t as -1 or 0."""
        if self.frame_error:
            return None
        if self.signal_type == TYPE_L1C:
            return list(self.posteriors)
        return [-bit for bit in self.bits] + list(self.llrs[len(self.bits):])

    @property
    def header(self):
        return ((self.channel & 0x3F) | ((self.tuser & 0xF) << 6) | ((len(self.bits) & 0x3FF) << 10)
                | ((self.iterations_a & 0x3F) << 20) | ((self.iterations_b & 0x3F) << 26))

    @property
    def data_words(self):
        words = []
        for start in range(0, len(self.bits), 32):
            word = 0
            for offset, bit in enumerate(self.bits[start:start + 32]):
                word |= (bit & 1) << offset
            words.append(word)
        return words

    @property
    def status(self):
        value = (self.cycles & CYCLES_MASK) << 8
        flags = ((self.crc_passed, STATUS_CRC_PASSED), (self.crc_b_passed, STATUS_CRC_B_PASSED),
                 (self.converged_a, STATUS_CONVERGED_A), (self.converged_b, STATUS_CONVERGED_B),
                 (self.frame_error, STATUS_FRAME_ERROR), (self.state_used, STATUS_STATE_USED),
                 (self.crc_not_checked, STATUS_CRC_NOT_CHECKED))
        for flag, bit in flags:
            if flag:
                value |= bit
        return value

    @property
    def crc_failed(self):
        """A checked CRC of the frame failed (counted by CRC_FAILURES)."""
        if not self.crc_checked:
            return False
        if self.signal_type == TYPE_L1C:
            return not (self.crc_passed and self.crc_b_passed)
        return not self.crc_passed

    @property
    def words(self):
        """Return the decoded-stream beats as (tdata, tlast) pairs."""
        beats = [(self.header, False)]
        beats += [(word, False) for word in self.data_words]
        beats.append((self.status, True))
        return beats

    def vectors(self):
        """Return the output vector lines: {tlast, tdata} in 9 hex digits."""
        return [f"{(int(last) << 32) | word:09x}" for word, last in self.words]


@dataclass
class ChannelState:
    signal_type: int
    end_state: int = 0
    crc_register: int = 0


# LDPC core interface

@dataclass
class LdpcOutcome:
    posteriors: list
    iterations_a: int
    iterations_b: int
    converged_a: bool
    converged_b: bool
    cycles: int


def decode_ldpc(llrs, settings):
    """Run the LDPC model on a frame's LLRs with the settings' code stream and registers."""
    half = [int(value) for value in llrs] + [0] * (HALF_LLRS - len(llrs))
    result = ldpc.decode(half, settings.schedule(), settings.ldpc_settings())
    return LdpcOutcome(posteriors=list(result.posteriors), iterations_a=result.iterations_a,
                       iterations_b=result.iterations_b, converged_a=bool(result.converged_a),
                       converged_b=bool(result.converged_b), cycles=result.cycles)


# The block

class NavModel:
    """Frame-level model: feed beats, frames, resets and settings changes; collect decoded-stream frames."""

    def __init__(self, settings=None):
        self.settings = settings if settings is not None else Settings()
        self.state_words = {}
        self.outputs = []
        self.reset_clk()

    # Reset and settings

    def reset_clk(self):
        """Apply a clk-domain reset between frames: intake, valid flops, counters and the kept pre-scan clear."""
        self.schedule_known = False
        self.valid = [False] * CHANNELS
        self.frames_done = 0
        self.frames_dropped = 0
        self.crc_failures = 0
        self._frame = None
        self._discarding = False

    def set_settings(self, settings):
        """Apply a settings copy; any copy drops the kept pre-scan, whatever fields it changes."""
        self.settings = settings
        self.schedule_known = False

    def write_code(self, address, word):
        """Write one stream word through the code port; the kept pre-scan is dropped."""
        words = [int(value) for value in self.settings.code_words]
        words += [0] * (ldpc.STREAM_WORDS - len(words))
        words[address % ldpc.STREAM_WORDS] = word & ((1 << 64) - 1)
        self.settings = dataclasses.replace(self.settings, code_words=words)
        self.schedule_known = False

    # Registers

    def counters(self):
        return {"FRAMES_DONE": self.frames_done, "FRAMES_DROPPED": self.frames_dropped,
                "CRC_FAILURES": self.crc_failures}

    @property
    def discarding(self):
        return self._discarding

    @property
    def in_frame(self):
        return self._frame is not None

    # Stream input

    def run(self, items, events=None):
        """Process frames, beats, ClockReset, SettingsChange and CodeWrite items in order; return the output frames.

        events optionally maps an item's position in items to an event, or a list of events, applied before it.
        """
        produced = []
        for position, item in enumerate(items):
            if events and position in events:
                pending = events[position]
                produced += self.run(pending if isinstance(pending, (list, tuple)) else [pending])
            if isinstance(item, ClockReset):
                self.reset_clk()
            elif isinstance(item, SettingsChange):
                self.set_settings(item.settings)
            elif isinstance(item, Settings):
                self.set_settings(item)
            elif isinstance(item, CodeWrite):
                self.write_code(item.address, item.word)
            elif isinstance(item, InputFrame):
                produced += self.push_frame(item)
            elif isinstance(item, Beat):
                output = self.push_beat(item)
                if output is not None:
                    produced.append(output)
            else:
                raise TypeError(f"unknown stream item {item!r}")
        return produced

    def push_frame(self, frame):
        produced = []
        for beat in frame.beats():
            output = self.push_beat(beat)
            if output is not None:
                produced.append(output)
        return produced

    def push_beat(self, beat):
        """Take one beat; return the output frame that it completes, if any."""
        if self._discarding:
            if beat.last:
                self._discarding = False
            return None
        if self._frame is None:
            self._frame = {"channel": beat.channel & 0x3F, "tuser": beat.tuser & 0xF, "data": []}
        frame = self._frame
        frame["data"].append(beat.data & 0xFFFFFFFF)
        signal_type = frame["tuser"] & 7
        count = len(frame["data"])

        # Undefined type ends at its tlast
        if signal_type == TYPE_UNDEFINED:
            if beat.last:
                return self._finish(dropped=True)
            return None

        expected = FRAME_BEATS[signal_type]
        if count < expected:
            if beat.last:
                return self._finish(dropped=True)
            return None
        if beat.last:
            return self._finish(dropped=False)

        # Drop a frame whose expected last beat has no tlast
        self._discarding = True
        return self._finish(dropped=True)

    # Frame decoding

    def _finish(self, dropped):
        frame = self._frame
        self._frame = None
        if dropped:
            output = self._dropped(frame["channel"], frame["tuser"])
        else:
            output = self.decode_frame(frame["channel"], frame["tuser"], frame["data"])
        output.index = len(self.outputs)
        self.outputs.append(output)
        return output

    def _has_flop(self, channel):
        return channel < CHANNELS

    def _usable_state(self, channel, continuation, wanted_type):
        if not continuation or not self._has_flop(channel) or not self.valid[channel]:
            return None
        state = self.state_words.get(channel)
        if state is None or state.signal_type != wanted_type:
            return None
        return state

    def _dropped(self, channel, tuser):
        output = OutputFrame(channel=channel, tuser=tuser, frame_error=True)
        self._update_channel(channel, None)
        self._count(output)
        return output

    def decode_frame(self, channel, tuser, data):
        """Decode one complete frame of a defined type from its beats."""
        signal_type = tuser & 7
        continuation = (tuser >> 3) & 1
        symbols = [symbol_value(data[k // SYMBOLS_PER_BEAT] >> (4 * (k % SYMBOLS_PER_BEAT)))
                   for k in range(FRAME_SYMBOLS[signal_type])]

        # Deinterleave on write
        llrs = [0] * FRAME_SYMBOLS[signal_type]
        for k, value in enumerate(symbols):
            llrs[llr_index(signal_type, k)] = value

        output = OutputFrame(channel=channel, tuser=tuser, llrs=llrs)
        if signal_type == TYPE_L1C:
            store = self._decode_l1c(output, llrs)
        else:
            store = self._decode_viterbi(output, llrs, channel, continuation)
        self._update_channel(channel, store)
        self._count(output)
        return output

    def _decode_l1c(self, output, llrs):
        # Pre-scan only the first L1C frame after a reset, a code write or a settings copy
        output.prescan = not self.schedule_known
        output.start_cycles = ldpc.start_cycles(self.settings.schedule(), output.prescan)
        self.schedule_known = True

        outcome = decode_ldpc(llrs, self.settings)
        posteriors = outcome.posteriors
        bits = [hard_decision(posteriors[i]) for i in L1C_SUBFRAME2]
        bits += [hard_decision(posteriors[i]) for i in L1C_SUBFRAME3]
        output.bits = bits
        output.posteriors = list(posteriors)
        output.iterations_a = outcome.iterations_a
        output.iterations_b = outcome.iterations_b
        output.converged_a = outcome.converged_a
        output.converged_b = outcome.converged_b
        output.cycles = outcome.cycles
        output.crc_checked = True
        output.crc_passed = crc24q.passes(bits[:L1C_SUBFRAME2_BITS])
        output.crc_b_passed = crc24q.passes(bits[L1C_SUBFRAME2_BITS:])
        return None

    def _decode_viterbi(self, output, llrs, channel, continuation):
        signal_type = output.signal_type
        start_state = None
        if signal_type in viterbi.CONTINUOUS_TYPES:
            state = self._usable_state(channel, continuation, signal_type)
            if state is not None:
                start_state = state.end_state
                output.state_used = True
        result = viterbi.decode_frame(llrs, signal_type, start_state=start_state,
                                      acs_units=self.settings.acs_units)
        bits = result.bits
        output.bits = bits
        output.cycles = result.cycles
        output.start_state = start_state
        output.end_state = result.end_state

        # I/NAV page parts
        if signal_type == TYPE_INAV:
            if bits[0] == 0:
                register = crc24q.inav_even_register(bits)
                output.crc_register = register
                output.crc_not_checked = True
                return ChannelState(TYPE_INAV, crc_register=register)
            state = self._usable_state(channel, continuation, TYPE_INAV)
            if state is None:
                output.crc_not_checked = True
                return None
            output.state_used = True
            output.crc_checked = True
            output.crc_register = crc24q.inav_odd_register(state.crc_register, bits)
            output.crc_passed = output.crc_register == 0
            return None

        output.crc_checked = True
        output.crc_passed = crc24q.passes(bits[:CRC_BLOCK_BITS[signal_type]])
        if signal_type in viterbi.CONTINUOUS_TYPES and output.crc_passed:
            return ChannelState(signal_type, end_state=result.end_state)
        return None

    # Channel state and counters

    def _update_channel(self, channel, store):
        if not self._has_flop(channel):
            return
        if store is None:
            self.valid[channel] = False
            return
        self.valid[channel] = True
        self.state_words[channel] = store

    def _count(self, output):
        # FRAMES_DONE wraps; the two error counters stop at COUNTER_MASK
        self.frames_done = (self.frames_done + 1) & COUNTER_MASK
        if output.frame_error:
            self.frames_dropped = min(self.frames_dropped + 1, COUNTER_MASK)
        if output.crc_failed:
            self.crc_failures = min(self.crc_failures + 1, COUNTER_MASK)


def input_vectors(items):
    """Return the input vector lines of the frames and beats among items."""
    lines = []
    for item in items:
        if isinstance(item, InputFrame):
            lines += [beat.vector() for beat in item.beats()]
        elif isinstance(item, Beat):
            lines.append(item.vector())
    return lines


def output_vectors(outputs):
    lines = []
    for output in outputs:
        lines += output.vectors()
    return lines


# Throughput figures

def viterbi_cycles_per_bit(outputs):
    """Sum of decode cycle counts over the sum of trellis steps, over the decoded Viterbi frames."""
    frames = [output for output in outputs if not output.frame_error and output.signal_type != TYPE_L1C]
    return sum(output.cycles for output in frames) / sum(output.trellis_steps for output in frames)


def ldpc_edges_per_cycle(outputs, settings):
    """Edges times iterations over decode cycle counts, over the decoded L1C frames."""
    edges_a, edges_b = ldpc.edge_counts(settings.schedule())
    frames = [output for output in outputs if not output.frame_error and output.signal_type == TYPE_L1C]
    edges = sum(edges_a * output.iterations_a + edges_b * output.iterations_b for output in frames)
    return edges / sum(output.cycles for output in frames)
