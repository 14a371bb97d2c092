#!/usr/bin/env python3
# Datapath unit bench: case generator

"""Write the vectors of the datapath unit bench from the reference model.

Part A is a stream of frames of every type, with frame errors, I/NAV parts and
continuous channels. Part B follows a clk-domain reset. For each part the files are:
input (beats), expected (decoded-stream words), decode (decoder results that the
bench's stub cores replay), intake (deinterleaved LLRs of each complete frame),
ends (beats accepted when each frame is handed on) and counters.
"""

import argparse
import pathlib
import sys
import time

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[3] / "model"))
import frames  # noqa: E402
import nav_model  # noqa: E402
from nav_model import InputFrame, NavModel  # noqa: E402

L1C_LLRS = 1748


def part_a(rng):
    """Frames sent from the first reset on."""
    items = []

    # L1C, noisy, with random padding nibbles
    items.append(frames.l1c_frame(0, rng, esn0_db=1.0, pad="random"))

    # Long frame while the decoder is still disabled, so that its discard waits for a half
    items.append(frames.long_frame(26, 4, 3, rng))
    items.append(frames.l1c_frame(1, rng, pad="random"))

    # Continuous channels, one of them without a valid flop
    streams = {
        "l2c": frames.ContinuousStream(5, 1, rng),
        "l5": frames.ContinuousStream(6, 2, rng),
        "sbas": frames.ContinuousStream(7, 6, rng),
        "unknown": frames.ContinuousStream(50, 1, rng),
    }
    items.append(streams["l2c"].next_frame(continuation=False))
    items.append(streams["l2c"].next_frame())
    items.append(streams["sbas"].next_frame(pad="random"))
    items.append(streams["sbas"].next_frame(pad="random"))
    items.append(streams["l5"].next_frame())
    items.append(streams["l5"].next_frame())
    items.append(streams["unknown"].next_frame())
    items.append(streams["unknown"].next_frame())

    # I/NAV: a page, an odd part alone, and a page with a dropped frame between its parts
    items += list(frames.inav_frames(10, rng))
    items.append(frames.inav_frames(11, rng)[1])
    even, odd = frames.inav_frames(12, rng)
    items += [even, frames.short_frame(12, 4, 5, rng), odd]

    # F/NAV and C/NAV
    items.append(frames.terminated_frame(13, 4, rng))
    items.append(frames.terminated_frame(14, 5, rng))

    # Frame errors: early tlast, missing tlast, type 7, tlast on the first beat
    items.append(frames.short_frame(15, 1, 40, rng))
    items.append(frames.long_frame(16, 3, 3, rng))
    items.append(frames.undefined_type_frame(17, 9, rng))
    items.append(frames.short_frame(18, 0, 1, rng))

    # A dropped frame clears its channel's state
    items.append(streams["l2c"].next_frame())
    items.append(frames.long_frame(5, 1, 1, rng))
    items.append(streams["l2c"].next_frame())
    items.append(streams["l2c"].next_frame())

    # Stored type differs from the frame's type
    items.append(frames.ContinuousStream(5, 6, rng).next_frame())

    # Frames that fail their CRC, and the next frame of the channel
    noisy = frames.ContinuousStream(20, 2, rng, esn0_db=-6.0)
    items.append(noisy.next_frame())
    items.append(noisy.next_frame())
    items.append(frames.terminated_frame(21, 5, rng, esn0_db=-5.0))

    # I/NAV odd part without the continuation flag
    items += list(frames.inav_frames(22, rng, continuation=False))

    # I/NAV odd part after an odd part
    even, odd = frames.inav_frames(23, rng)
    _, second_odd = frames.inav_pair(rng)
    items += [even, odd, frames.terminated_frame(23, 3, rng, second_odd, continuation=True)]

    # I/NAV even part with the continuation flag over a stored even part, then its odd part
    first_even, _ = frames.inav_pair(rng)
    second_even, second_odd = frames.inav_pair(rng)
    items += [frames.terminated_frame(24, 3, rng, first_even, continuation=False),
              frames.terminated_frame(24, 3, rng, second_even, continuation=True),
              frames.terminated_frame(24, 3, rng, second_odd, continuation=True)]

    # Missing tlast with 256 extra beats, so that a beat count would wrap onto the expected last beat
    items.append(frames.long_frame(25, 3, 256, rng))

    # L1C with a good subframe 2 and a failing subframe 3, and a noisy one
    subframe2, subframe3 = frames.l1c_message(rng)
    items.append(frames.l1c_frame(3, rng, message=(subframe2, frames.flip_bit(subframe3, 17))))
    items.append(frames.l1c_frame(2, rng, esn0_db=0.5, pad="random"))
    return items, streams


def part_b(rng, streams):
    """Frames sent after the clk-domain reset: no stored state is usable."""
    return [streams["l2c"].next_frame(),
            frames.inav_frames(10, rng)[1],
            streams["sbas"].next_frame(pad="random"),
            frames.l1c_frame(4, rng, pad="random"),
            streams["l5"].next_frame(),
            frames.short_frame(6, 2, 3, rng),
            streams["l5"].next_frame(),
            streams["l5"].next_frame()]


def complete(frame):
    """True when the intake writes the whole frame."""
    signal_type = frame.signal_type
    return (signal_type != nav_model.TYPE_UNDEFINED and len(frame.data) == nav_model.FRAME_BEATS[signal_type]
            and frame.last[-1] and not any(frame.last[:-1]))


def hand_on_beat(frame):
    """Beats of the frame accepted when it is handed on: its tlast, or its expected last beat without tlast."""
    end = frame.last.index(True) + 1
    if frame.signal_type != nav_model.TYPE_UNDEFINED:
        end = min(end, nav_model.FRAME_BEATS[frame.signal_type])
    return end


def write_part(folder, suffix, items, model):
    outputs = model.run(items)
    input_frames = [item for item in items if isinstance(item, InputFrame)]

    with open(folder / f"input{suffix}.hex", "w") as handle:
        handle.writelines(line + "\n" for line in nav_model.input_vectors(items))
    with open(folder / f"expected{suffix}.hex", "w") as handle:
        handle.writelines(line + "\n" for line in nav_model.output_vectors(outputs))

    # Decoder results: a line of fields, then the LLR bytes that the stub core writes
    with open(folder / f"decode{suffix}.hex", "w") as handle:
        for output in outputs:
            if output.frame_error:
                continue
            if output.signal_type == nav_model.TYPE_L1C:
                values = [value & 0xFF for value in output.posteriors[:L1C_LLRS]]
                fields = [output.signal_type, output.iterations_a, output.iterations_b, int(output.converged_a),
                          int(output.converged_b), output.cycles, 0, 0, 0, len(values)]
            else:
                values = [0xFF if bit else 0x00 for bit in output.bits]
                start_valid = output.start_state is not None
                fields = [output.signal_type, 0, 0, 0, 0, output.cycles, output.end_state, int(start_valid),
                          output.start_state if start_valid else 0, len(values)]
            handle.write(" ".join(f"{field:x}" for field in fields) + "\n")
            handle.writelines(f"{value:02x}\n" for value in values)

    # Deinterleaved LLRs of each complete frame, as the intake must write them
    with open(folder / f"intake{suffix}.hex", "w") as handle:
        for frame in input_frames:
            if not complete(frame):
                continue
            count = nav_model.FRAME_SYMBOLS[frame.signal_type]
            llrs = frames.deinterleave(frame.signal_type, frames.unpack_symbols(frame.data, count))
            handle.write(f"{count:x}\n")
            handle.writelines(f"{value & 0xFF:02x}\n" for value in llrs)

    # Beats accepted, counted from the part's start, when each frame is handed on
    with open(folder / f"ends{suffix}.hex", "w") as handle:
        position = 0
        for frame in input_frames:
            handle.write(f"{position + hand_on_beat(frame):x}\n")
            position += len(frame.data)

    counters = model.counters()
    with open(folder / f"counters{suffix}.hex", "w") as handle:
        handle.write(f"{counters['FRAMES_DONE']:x} {counters['FRAMES_DROPPED']:x} {counters['CRC_FAILURES']:x}\n")
    print(f"part{suffix or ' A'}: {len(input_frames)} frames, {len(outputs)} decoded frames, "
          f"{sum(output.frame_error for output in outputs)} dropped, "
          f"{sum(output.crc_failed for output in outputs)} with a failed CRC, "
          f"{sum(output.state_used for output in outputs)} with a stored state used", flush=True)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=pathlib.Path)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    arguments.folder.mkdir(parents=True, exist_ok=True)

    start = time.time()
    rng = frames.make_rng(arguments.seed)
    items, streams = part_a(rng)
    model = NavModel(frames.test_code_settings())
    write_part(arguments.folder, "", items, model)
    model.reset_clk()
    write_part(arguments.folder, "_b", part_b(rng, streams), model)
    print(f"cases written to {arguments.folder} in {time.time() - start:.1f} s")


if __name__ == "__main__":
    main()
