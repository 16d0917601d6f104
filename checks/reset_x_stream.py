#!/usr/bin/env python3

import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "model"))

import mimodet_model as model  # noqa: E402

CHUNK_INDEX = 5                    # west_chunk is held at this value through the run


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("--length", type=int, default=2, help="subcarriers in the chunk")
    parser.add_argument("--seed", type=int, default=7)
    args = parser.parse_args()

    rng = random.Random(args.seed)
    modulation = 1
    top = model.max_level(modulation)
    levels = list(range(-top, top + 1, 2))

    # CHANNEL BEATS
    noise_var = 40
    channels = []
    for _ in range((args.length + 1) // 2):
        channel = [[(model.sat(round(rng.gauss(0, 230)) + (512 if row == column else 0), 12),
                     model.sat(round(rng.gauss(0, 230)), 12)) for column in range(4)] for row in range(4)]
        channels.append(channel)
    beats = [(model.pack_config(noise_var, modulation, args.length), 1, 0, CHUNK_INDEX)]
    for number, channel in enumerate(channels):
        word = model.pack_matrix(channel)
        beats.append((word & ((1 << 192) - 1), 0, 0, CHUNK_INDEX))
        beats.append((word >> 192, 0, int(number == len(channels) - 1), CHUNK_INDEX))

    # VECTOR BEATS
    # y = H x at the vector LSB, plus a little noise.
    vectors = []
    count = model.SYMBOLS_PER_SLOT * args.length
    for number in range(count):
        channel = channels[(number % args.length) // 2]
        symbols = [(rng.choice(levels), rng.choice(levels)) for _ in range(4)]
        y = []
        for row in range(4):
            re = sum(channel[row][j][0] * symbols[j][0] - channel[row][j][1] * symbols[j][1] for j in range(4))
            im = sum(channel[row][j][0] * symbols[j][1] + channel[row][j][1] * symbols[j][0] for j in range(4))
            y.append((model.sat(model.rhu(re, 5) + rng.randint(-3, 3), 12),
                      model.sat(model.rhu(im, 5) + rng.randint(-3, 3), 12)))
        vectors.append((model.pack_vector(y), int(number == count - 1)))

    expected = model.run_streams(beats, vectors)
    if len(expected) != count + 1:
        print(f"reset stream: the model gives {len(expected)} beats for {count} vectors", file=sys.stderr)
        return 1

    folder = Path(args.folder)
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "chan.hex").write_text("".join(f"{(tlast << 193) | (tuser << 192) | tdata:050x}\n"
                                             for tdata, tuser, tlast, _ in beats))
    (folder / "vec.hex").write_text("".join(f"{(tlast << 96) | tdata:025x}\n" for tdata, tlast in vectors))
    (folder / "dec.hex").write_text("".join(f"{(tlast << 25) | (tuser << 24) | tdata:07x}\n"
                                            for tdata, tuser, tlast in expected))
    (folder / "stream.f").write_text(f"+channel_beats={len(beats)} +vector_beats={len(vectors)} "
                                     f"+decision_beats={len(expected)} +chunk_index={CHUNK_INDEX}\n")
    print(f"reset stream: {len(beats)} channel beats, {len(vectors)} vectors, {len(expected)} expected beats")
    return 0


if __name__ == "__main__":
    sys.exit(main())
