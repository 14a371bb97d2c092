# Frame model self-test

import copy
import dataclasses
import os
import sys
import time

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

import crc24q
import frames
import ldpc
import nav_model
import viterbi
from nav_model import ClockReset, CodeWrite, NavModel, SettingsChange

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..")

failures = []
started = time.time()


def check(name, condition, detail=""):
    status = "pass" if condition else "FAIL"
    print(f"  {status}: {name}{' (' + detail + ')' if detail else ''}", flush=True)
    if not condition:
        failures.append(name)


def section(title):
    print(f"[{time.time() - started:6.1f} s] {title}", flush=True)


# CRC-24Q

def crc_by_division(bits):
    """Remainder of the message times x^24 divided by the generator, by long division on an integer."""
    value = 0
    for bit in bits:
        value = (value << 1) | bit
    value <<= 24
    generator = 0x1864CFB
    while value.bit_length() > 24:
        value ^= generator << (value.bit_length() - 25)
    return value


def bytes_to_bits(data):
    return [(byte >> (7 - index)) & 1 for byte in data for index in range(8)]


def test_crc():
    section("CRC-24Q")
    message = bytes_to_bits(b"123456789")
    register = crc24q.register_of(message)
    check("check value of ASCII 123456789 is 0xCDE703", register == 0xCDE703, f"0x{register:06X}")
    check("long division agrees on ASCII 123456789", crc_by_division(message) == register,
          f"0x{crc_by_division(message):06X}")
    rng = frames.make_rng(11)
    agree = True
    for length in (1, 24, 113, 220, 600):
        bits = frames.random_bits(rng, length)
        agree &= crc_by_division(bits) == crc24q.register_of(bits)
    check("long division agrees on random messages of 1 to 600 bits", agree)
    payload = frames.random_bits(rng, 276)
    block = payload + crc24q.parity(payload)
    check("message with its parity passes", crc24q.passes(block))
    flipped = all(not crc24q.passes(block[:i] + [block[i] ^ 1] + block[i + 1:]) for i in range(len(block)))
    check("every single-bit error fails", flipped)
    even, odd = frames.inav_pair(rng)
    joint = even[:114] + odd[:106]
    check("I/NAV split equals one CRC over even 0..113 and odd 0..105",
          crc24q.inav_passes(crc24q.inav_even_register(even), odd) and crc24q.passes(joint))


# Deinterleavers

def l1c_transmit_order():
    """Write 38 rows of 46 by rows, send by columns: returns the code bit index of each sent symbol."""
    array = [[row * 46 + column for column in range(46)] for row in range(38)]
    return [array[row][column] for column in range(46) for row in range(38)]


def galileo_transmit_order(columns):
    """Write 8 rows of C by columns, send by rows."""
    array = [[None] * columns for _ in range(8)]
    index = 0
    for column in range(columns):
        for row in range(8):
            array[row][column] = index
            index += 1
    return [array[row][column] for row in range(8) for column in range(columns)]


def test_deinterleavers():
    section("Deinterleavers")
    check("L1C: symbol 1 lands at LLR index 46", nav_model.llr_index(0, 1) == 46)
    check("L1C: symbol 38 lands at LLR index 1", nav_model.llr_index(0, 38) == 1)
    check("I/NAV: symbol 1 lands at LLR index 8", nav_model.llr_index(3, 1) == 8)
    check("I/NAV: symbol 30 lands at LLR index 1", nav_model.llr_index(3, 30) == 1)
    check("L1C matches a 38 x 46 array written by rows and sent by columns",
          nav_model.llr_indices(0) == l1c_transmit_order())
    for signal_type, columns in nav_model.GALILEO_COLUMNS.items():
        check(f"type {signal_type} matches an 8 x {columns} array written by columns and sent by rows",
              nav_model.llr_indices(signal_type) == galileo_transmit_order(columns))
    for signal_type in range(7):
        count = nav_model.FRAME_SYMBOLS[signal_type]
        indices = nav_model.llr_indices(signal_type)
        values = list(range(1000, 1000 + count))
        restored = frames.deinterleave(signal_type, frames.interleave(signal_type, values))
        check(f"type {signal_type}: {count} symbols, a permutation, interleave then deinterleave restores",
              sorted(indices) == list(range(count)) and restored == values)


# Viterbi against a scalar transcription of the rules

def reference_viterbi(symbols, terminated, invert, start_state, own_steps):
    steps = len(symbols) // 2
    if terminated:
        start_state = 0
    metrics = [0 if start_state is None or state == start_state else 256 for state in range(64)]
    decisions = []
    for t in range(steps):
        new_metrics = []
        new_decisions = []
        for n in range(64):
            candidates = []
            for p in (2 * (n % 32), 2 * (n % 32) + 1):
                register = 64 * (n // 32) + p
                c1 = bin(register & 0o171).count("1") % 2
                c2 = (bin(register & 0o133).count("1") + invert) % 2
                cost = 0
                for c, y in ((c1, symbols[2 * t]), (c2, symbols[2 * t + 1])):
                    cost += 7 - y if c == 0 else y + 8
                candidates.append((metrics[p] + cost) % 1024)
            lower_wins = ((candidates[1] - candidates[0]) % 1024) >= 512
            new_metrics.append(candidates[1] if lower_wins else candidates[0])
            new_decisions.append(1 if lower_wins else 0)
        metrics = new_metrics
        decisions.append(new_decisions)
    if terminated:
        state = 0
    else:
        state = 0
        for n in range(1, 64):
            if ((metrics[n] - metrics[state]) % 1024) >= 512:
                state = n
    bits = [0] * steps
    end_state = None
    for t in range(steps - 1, -1, -1):
        if t == own_steps - 1:
            end_state = state
        bits[t] = state // 32
        state = 2 * (state % 32) + decisions[t][state]
    return bits[:own_steps], end_state


def test_viterbi_reference():
    section("Viterbi against a scalar transcription")
    rng = frames.make_rng(5)
    agree = True
    cases = 0
    for signal_type in (1, 3, 5, 6):
        for esn0 in (None, 0.0, -3.0):
            terminated = signal_type in viterbi.TERMINATED_TYPES
            if terminated:
                bits = frames.random_message(signal_type, rng) if signal_type != 3 else frames.inav_pair(rng)[0]
                code, _ = viterbi.encode_frame(bits, signal_type)
            else:
                bits = frames.random_bits(rng, nav_model.FRAME_SYMBOLS[signal_type] // 2)
                code, _ = viterbi.encode_frame(bits, signal_type, int(rng.integers(0, 64)))
            symbols = frames.modulate(code, rng, esn0)
            for start in ((None, 9) if not terminated else (None,)):
                result = viterbi.decode_frame(symbols, signal_type, start_state=start)
                expected_bits, expected_end = reference_viterbi(
                    symbols, terminated, int(viterbi.inverts_g2(signal_type)), start,
                    viterbi.OWN_STEPS[signal_type])
                agree &= result.bits == expected_bits
                if not terminated:
                    agree &= result.end_state == expected_end
                cases += 1
    check(f"vectorized decoder equals the scalar rules in {cases} cases (noiseless, 0 dB, -3 dB)", agree)
    # Symbols 0 and -1 give branch outputs 00 and 11 the same metric 15
    ties = viterbi.decode([0, -1], terminated=False, invert_g2=False)
    tied_states = [n for n in range(64) if len(set(viterbi.branch_outputs(64 * (n // 32) + 2 * (n % 32), False)))
                   == 1]
    check(f"ties take the upper branch ({len(tied_states)} tied states after one step)",
          len(tied_states) == 32 and all(ties.decision(0, n) == 0 for n in tied_states))
    least = min(ties.final_metrics)
    check("traceback starts from the lowest state of least metric",
          ties.traceback_state == ties.final_metrics.index(least))
    long_metrics = viterbi.decode([7, -8] * 492, terminated=True, invert_g2=True)
    check("492 steps of worst symbols run through metric wrap", len(long_metrics.bits) == 492)
    check("cycle count at 32 ACS units: 332 steps give 664", viterbi.decode_frame([0] * 664, 1, acs_units=32).cycles == 664)
    check("cycle count at 16 ACS units: 120 steps give 480",
          viterbi.decode_frame([0] * 240, 3, acs_units=16).cycles == 480)


# Noiseless frames of every type

def word_fields(output):
    words = output.words
    header = words[0][0]
    status = words[-1][0]
    return {
        "channel": header & 0x3F, "tuser": (header >> 6) & 0xF, "bits": (header >> 10) & 0x3FF,
        "iterations_a": (header >> 20) & 0x3F, "iterations_b": (header >> 26) & 0x3F,
        "status": status & 0xFF, "cycles": status >> 8, "data": [word for word, _ in words[1:-1]],
        "lasts": [last for _, last in words],
    }


def unpack_data(data, count):
    return [(data[i // 32] >> (i % 32)) & 1 for i in range(count)]


def test_noiseless(settings):
    section("Noiseless frames of every type")
    rng = frames.make_rng(21)
    model = NavModel(settings)
    items = []
    items.append(frames.l1c_frame(0, rng, pad="random"))
    for signal_type in (1, 2, 6):
        stream = frames.ContinuousStream(signal_type, signal_type, rng, start_state=int(rng.integers(0, 64)))
        items.append(stream.next_frame(continuation=False, pad="random"))
        items.append(stream.next_frame(continuation=True, pad="random"))
    even, odd = frames.inav_frames(3, rng)
    items += [even, odd]
    items.append(frames.terminated_frame(4, 4, rng))
    items.append(frames.terminated_frame(5, 5, rng))
    outputs = model.run(items)
    check("one output frame a frame", len(outputs) == len(items))
    for frame, output in zip(items, outputs):
        fields = word_fields(output)
        signal_type = frame.signal_type
        count = nav_model.DECODED_BITS[signal_type]
        name = f"type {signal_type} channel {frame.channel} tuser {frame.tuser}"
        ok = (fields["channel"] == frame.channel and fields["tuser"] == frame.tuser and fields["bits"] == count
              and len(fields["data"]) == (count + 31) // 32 and unpack_data(fields["data"], count) == frame.message)
        if count % 32:
            ok &= fields["data"][-1] >> (count % 32) == 0
        ok &= fields["lasts"] == [False] * (len(fields["lasts"]) - 1) + [True]
        is_even = signal_type == 3 and frame.message[0] == 0
        if signal_type == 0:
            expected_status = 0x0F
        elif is_even:
            expected_status = 0x40
        elif (signal_type in (1, 2, 6) or signal_type == 3) and frame.continuation:
            expected_status = 0x21
        else:
            expected_status = 0x01
        check(f"{name}: {count} bits equal the message, status 0x{fields['status']:02X}, "
              f"{fields['cycles']} cycles", ok and fields["status"] == expected_status)
    counters = model.counters()
    check(f"FRAMES_DONE {len(items)}, FRAMES_DROPPED 0, CRC_FAILURES 0",
          counters == {"FRAMES_DONE": len(items), "FRAMES_DROPPED": 0, "CRC_FAILURES": 0}, str(counters))
    check("vector line widths: input 11 and output 9 hex digits",
          len(items[1].beats()[0].vector()) == 11 and len(outputs[0].vectors()[0]) == 9)


# Look-ahead of continuous frames

def test_lookahead():
    section("Look-ahead at Es/N0 0 dB (type 1, 400 frames, last 24 bits of each)")
    rng = frames.make_rng(31)
    stream = frames.ContinuousStream(9, 1, rng, esn0_db=0.0)
    tail = 24
    errors_with = 0
    errors_without = 0
    errors_all = 0
    failed_with = 0
    failed_without = 0
    count = 400
    for _ in range(count):
        frame = stream.next_frame()
        symbols = frames.unpack_symbols(frame.data, nav_model.FRAME_SYMBOLS[1])
        with_lookahead = viterbi.decode(symbols, False, False, None, 300)
        without = viterbi.decode(symbols[:600], False, False, None, 300)
        errors_with += sum(a != b for a, b in zip(with_lookahead.bits[-tail:], frame.message[-tail:]))
        errors_without += sum(a != b for a, b in zip(without.bits[-tail:], frame.message[-tail:]))
        errors_all += sum(a != b for a, b in zip(with_lookahead.bits, frame.message))
        failed_with += not crc24q.passes(with_lookahead.bits)
        failed_without += not crc24q.passes(without.bits)
    bits = count * tail
    rate_with = errors_with / bits
    rate_without = errors_without / bits
    print(f"  figure: last {tail} bits, bit error rate with look-ahead {rate_with:.2e} "
          f"({errors_with} of {bits}), without {rate_without:.2e} ({errors_without} of {bits}); "
          f"all 300 bits with look-ahead {errors_all / (count * 300):.2e}")
    print(f"  figure: frames failing CRC-24Q with look-ahead {failed_with} of {count} "
          f"({100 * failed_with / count:.1f}%), without {failed_without} of {count} "
          f"({100 * failed_without / count:.1f}%)")
    check("look-ahead lowers the last bits' error rate", errors_with < errors_without)


# Channel state

def frame_status(output):
    return output.status & 0xFF


def test_stale_state(settings):
    section("Channel state and the continuation flag")
    rng = frames.make_rng(41)
    model = NavModel(settings)
    first = frames.ContinuousStream(7, 1, rng, start_state=12)
    outputs = model.run([first.next_frame(continuation=False), first.next_frame(continuation=True)])
    stored = model.state_words[7]
    check("a passed type 1 frame sets the valid flop and stores its end state",
          model.valid[7] and stored.signal_type == 1 and stored.end_state == outputs[1].end_state
          and frame_status(outputs[1]) == 0x21)

    # A new stream on the same channel without the continuation flag
    second = frames.ContinuousStream(7, 1, rng, start_state=stored.end_state ^ 0x15)
    frame = second.next_frame(continuation=False)
    counterfactual = copy.deepcopy(model)
    output = model.run([frame])[0]
    check("stale state without the continuation flag is ignored: bits correct, state-used 0",
          output.bits == frame.message and frame_status(output) == 0x01 and output.start_state is None)
    flagged = copy.deepcopy(frame)
    flagged.tuser |= 8
    other = counterfactual.run([flagged])[0]
    check("the same frame with the flag uses the stale state and fails its CRC",
          other.state_used and other.start_state == stored.end_state and not other.crc_passed)

    # Noise-free frames decoded from every wrong start state
    message = frames.random_message(1, rng)
    code, _ = viterbi.encode_frame(message + frames.random_message(1, rng)[:32], 1, 0)
    symbols = frames.modulate(code, rng)
    lost = sum(not crc24q.passes(viterbi.decode_frame(symbols, 1, start_state=state).bits)
               for state in range(1, 64))
    print(f"  figure: a noise-free type 1 frame from state 0 fails its CRC from {lost} of the 63 wrong "
          f"stored start states")

    # Another type does not use the stored state
    model.run([frames.ContinuousStream(7, 2, rng).next_frame(continuation=True)])
    check("a type 2 frame with the flag does not use a stored type 1 state",
          not model.outputs[-1].state_used)

    # Dropped frame and reset clear the flop
    model.run([frames.short_frame(7, 2, 5, rng)])
    check("a dropped frame clears its channel's valid flop", not model.valid[7])
    stream = frames.ContinuousStream(8, 6, rng)
    model.run([stream.next_frame(continuation=False)])
    valid_before = model.valid[8]
    model.run([ClockReset()])
    output = model.run([stream.next_frame(continuation=True)])[0]
    check("a reset clears valid flops and counters", valid_before and not output.state_used
          and model.counters() == {"FRAMES_DONE": 1, "FRAMES_DROPPED": 0, "CRC_FAILURES": 0},
          str(model.counters()))


def test_inav(settings):
    section("I/NAV pages")
    rng = frames.make_rng(51)
    model = NavModel(settings)
    even, odd = frames.inav_frames(20, rng)
    lone = model.run([odd])[0]
    check("odd part without its even part: CRC not checked, not passed, not counted",
          frame_status(lone) == 0x40 and model.crc_failures == 0)
    outputs = model.run([even, odd])
    check("even part: CRC not checked, register kept", frame_status(outputs[0]) == 0x40
          and model.valid[20] is False and outputs[0].crc_register == crc24q.inav_even_register(even.message))
    check("odd part after its even part: passed with the stored state", frame_status(outputs[1]) == 0x21)
    unflagged = copy.deepcopy(odd)
    unflagged.tuser &= 7
    outputs = model.run([even, unflagged])
    check("odd part without the continuation flag: CRC not checked", frame_status(outputs[1]) == 0x40)
    other_even, _ = frames.inav_frames(20, rng)
    outputs = model.run([other_even, odd])
    check("odd part after another page's even part: checked and failed, counted",
          frame_status(outputs[1]) == 0x20 and model.crc_failures == 1)
    outputs = model.run([even, frames.ContinuousStream(20, 1, rng).next_frame(continuation=True), odd])
    check("a frame between the parts clears the stored register", frame_status(outputs[2]) == 0x40)


# Frame errors

def test_frame_errors(settings):
    section("Frame errors")
    rng = frames.make_rng(61)
    model = NavModel(settings)
    good = frames.terminated_frame(2, 4, rng)
    items = [frames.short_frame(1, 5, 40, rng), good,
             frames.long_frame(1, 4, 3, rng), good,
             frames.undefined_type_frame(5, 12, rng, continuation=True), good]
    outputs = model.run(items)
    check("short, long and type 7 frames each give one dropped frame", len(outputs) == 6
          and [output.frame_error for output in outputs] == [True, False, True, False, True, False])
    fields = word_fields(outputs[4])
    check("dropped frame words: header with n 0, no data, status 0x10 with tlast",
          len(outputs[4].words) == 2 and fields["bits"] == 0 and fields["tuser"] == 15 and fields["channel"] == 5
          and outputs[4].words[1] == (0x10, True))
    check("good frames between them decode", all(output.bits == good.message for output in outputs[1::2]))
    check("counters: FRAMES_DONE 6, FRAMES_DROPPED 3", model.counters()
          == {"FRAMES_DONE": 6, "FRAMES_DROPPED": 3, "CRC_FAILURES": 0}, str(model.counters()))

    # Missing tlast swallows the next frame up to its tlast
    model = NavModel(settings)
    long_frame = frames.terminated_frame(2, 4, rng)
    long_frame.last[-1] = False
    outputs = model.run([long_frame, good, good])
    check("missing tlast discards the beats up to the next tlast", len(outputs) == 2
          and outputs[0].frame_error and not outputs[1].frame_error and model.frames_dropped == 1)

    # Padding nibbles are ignored
    rng_a = frames.make_rng(71)
    rng_b = frames.make_rng(71)
    plain = frames.ContinuousStream(3, 6, rng_a).next_frame(pad=0)
    noisy = frames.ContinuousStream(3, 6, rng_b).next_frame(pad=0x8)
    check("type 6 last-beat padding is ignored", plain.data[-1] != noisy.data[-1]
          and NavModel(settings).run([plain])[0].words == NavModel(settings).run([noisy])[0].words)


# Event counters

def test_counters(settings):
    section("Event counters")
    rng = frames.make_rng(91)
    dropped = frames.undefined_type_frame(60, 1, rng)
    failed = frames.terminated_frame(2, 4, rng, bits=frames.flip_bit(frames.random_message(4, rng), 5))
    passed = frames.terminated_frame(3, 4, rng)
    even, odd = frames.inav_frames(20, rng)

    # Dropped frames alone: FRAMES_DROPPED stops at 0xFFFF, FRAMES_DONE wraps
    model = NavModel(settings)
    model.run([dropped] * 0xFFFE)
    check("65,534 dropped frames count 0xFFFE in both", model.counters()
          == {"FRAMES_DONE": 0xFFFE, "FRAMES_DROPPED": 0xFFFE, "CRC_FAILURES": 0}, str(model.counters()))
    model.run([dropped])
    check("the 65,535th takes both to 0xFFFF", model.counters()
          == {"FRAMES_DONE": 0xFFFF, "FRAMES_DROPPED": 0xFFFF, "CRC_FAILURES": 0}, str(model.counters()))
    model.run([dropped])
    check("the next one wraps FRAMES_DONE to 0 and leaves FRAMES_DROPPED at 0xFFFF", model.counters()
          == {"FRAMES_DONE": 0, "FRAMES_DROPPED": 0xFFFF, "CRC_FAILURES": 0}, str(model.counters()))
    model.run([dropped] * 4 + [passed])
    check("four more and a decoded frame: FRAMES_DONE 5, FRAMES_DROPPED still 0xFFFF", model.counters()
          == {"FRAMES_DONE": 5, "FRAMES_DROPPED": 0xFFFF, "CRC_FAILURES": 0}, str(model.counters()))

    # CRC failures from just below 0xFFFF; frames without a failed checked CRC leave the counter alone
    model.crc_failures = 0xFFFD
    outputs = model.run([failed, passed, dropped, even, failed])
    check("the frames between the failures are a pass, a drop and an unchecked part",
          [output.crc_failed for output in outputs] == [True, False, False, False, True]
          and outputs[3].crc_not_checked)
    check("two failures from 0xFFFD give 0xFFFF", model.crc_failures == 0xFFFF, f"0x{model.crc_failures:04X}")
    outputs = model.run([failed, failed, odd])
    check("failures at 0xFFFF, an odd I/NAV part with its CRC passed among them, leave it there",
          model.crc_failures == 0xFFFF and outputs[2].crc_checked and outputs[2].crc_passed,
          f"0x{model.crc_failures:04X}")
    check("FRAMES_DONE counts every one of those frames", model.frames_done == 13, str(model.frames_done))

    # A clk reset returns the saturated counters to 0, and they count again
    model.run([ClockReset()])
    check("a clk reset clears both saturated counters and FRAMES_DONE", model.counters()
          == {"FRAMES_DONE": 0, "FRAMES_DROPPED": 0, "CRC_FAILURES": 0}, str(model.counters()))
    model.run([dropped, failed])
    check("they count again from 0 after it", model.counters()
          == {"FRAMES_DONE": 2, "FRAMES_DROPPED": 1, "CRC_FAILURES": 1}, str(model.counters()))


# Schedule pre-scan

def prescan_pattern(outputs):
    """The pre-scan flag of each decoded L1C frame, as a string of 1 and 0."""
    return "".join(str(int(output.prescan)) for output in outputs
                   if output.signal_type == 0 and not output.frame_error)


def test_prescan(settings):
    section("Schedule pre-scan")
    rng = frames.make_rng(81)
    l1c = [frames.l1c_frame(channel, rng) for channel in range(3)]
    viterbi_frame = frames.terminated_frame(4, 4, rng)
    short_l1c = frames.short_frame(5, 0, 40, rng)
    clean = settings.schedule()
    stall = nav_model.Settings.from_files(os.path.join(ROOT, "tests", "cases", "stall_code_stream.hex"),
                                          os.path.join(ROOT, "tests", "cases", "stall_code_config.hex"))

    # Work out the pre-scan length of both test schedules
    words_a = ldpc.stream_words(clean.registers.code_a_steps)
    words_b = ldpc.stream_words(clean.registers.code_b_steps)
    check(f"code A takes {words_a} words, which ends where code B begins", words_a == clean.registers.code_b_base)
    check(f"pre-scan of the test codes: {words_a} + {words_b} + 3 = {ldpc.prescan_cycles(clean)} cycles",
          ldpc.prescan_cycles(clean) == 914)
    check(f"pre-scan of the stall schedule: {ldpc.prescan_cycles(stall.schedule())} cycles",
          ldpc.prescan_cycles(stall.schedule()) == 901)
    check("codes of 0, 1, 2 and 5 steps take 1, 1, 2 and 4 words",
          [ldpc.stream_words(steps) for steps in (0, 1, 2, 5)] == [1, 1, 2, 4])

    # Pre-scan once after a code load
    model = NavModel(settings)
    outputs = model.run([short_l1c, viterbi_frame, l1c[0], viterbi_frame, l1c[1], l1c[2]])
    check("after a code load only the first decoded L1C frame carries the pre-scan",
          prescan_pattern(outputs) == "100", prescan_pattern(outputs))
    starts = [output.start_cycles for output in outputs if output.signal_type == 0 and not output.frame_error]
    check("code A's first position starts 924 cycles after the start, then 10", starts == [924, 10, 10], str(starts))
    fresh = NavModel(settings).run([l1c[1]])[0]
    check("a frame decoded without the pre-scan gives the same words as with it",
          fresh.prescan and fresh.words == outputs[4].words)

    # Pre-scan again after a code write, even of an unused word
    outputs = model.run([CodeWrite(1023, 0x123456789ABCDEF), l1c[0], l1c[1]])
    check("after a code write the next L1C frame carries the pre-scan", prescan_pattern(outputs) == "10",
          prescan_pattern(outputs))

    # Pre-scan again after a settings copy
    outputs = model.run([SettingsChange(stall), l1c[0], l1c[1]])
    check("after a copy that changes the code settings the pre-scan returns, 911 cycles to the first position",
          prescan_pattern(outputs) == "10" and outputs[0].start_cycles == 911, prescan_pattern(outputs))
    check("the stall schedule decodes the same bits", outputs[0].bits == l1c[0].message)
    same_codes = dataclasses.replace(stall, ldpc_config=0x131)
    outputs = model.run([SettingsChange(same_codes), l1c[2], l1c[0]])
    check("a copy that leaves the code settings alone also brings the pre-scan back",
          prescan_pattern(outputs) == "10", prescan_pattern(outputs))

    # Pre-scan again after a clk reset, and not for a dropped L1C frame
    outputs = model.run([ClockReset(), short_l1c, l1c[1], l1c[2]])
    check("after a clk reset the first decoded L1C frame carries the pre-scan, not the dropped one",
          prescan_pattern(outputs) == "10" and outputs[0].frame_error, prescan_pattern(outputs))


def main():
    test_crc()
    test_deinterleavers()
    test_viterbi_reference()
    section("Building the test codes' schedule")
    settings = frames.test_code_settings()
    test_noiseless(settings)
    test_lookahead()
    test_stale_state(settings)
    test_inav(settings)
    test_frame_errors(settings)
    test_counters(settings)
    test_prescan(settings)
    section("Done")
    if failures:
        print(f"{len(failures)} checks failed:")
        for name in failures:
            print(f"  {name}")
        return 1
    print("all checks passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
