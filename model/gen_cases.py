#!/usr/bin/env python3
"""Generate the testbench cases of Apricot-TNR from the frame model."""

import argparse
import os
import sys

import numpy as np

import tnr_model as tnr

COMMAND = "python3 model/gen_cases.py --out tests/cases"
WORDS_PER_FRAME = 73


def grain_sigma(density):
    """Film grain deviation in pixel steps, largest in the mid densities."""
    return 3.0 + 9.0 * np.sin(np.pi * np.clip(density, 0, 4095) / 4096.0) ** 0.8


def grain_table():
    return [int(round(grain_sigma(64 * index + 32))) for index in range(64)]


def texture(rng, height, width, low=80, high=4000):
    """Smooth random texture with edges, spanning most of the 12-bit range."""
    y, x = np.mgrid[0:height, 0:width].astype(np.float64)
    field = np.zeros((height, width))
    for wavelength in (64, 40, 27, 18, 12):
        for _ in range(3):
            angle = rng.uniform(0, np.pi)
            phase = rng.uniform(0, 2 * np.pi)
            frequency = 2 * np.pi / wavelength
            field += np.sin(frequency * (x * np.cos(angle) + y * np.sin(angle)) + phase) \
                * (wavelength / 64.0) ** 0.5
    for _ in range(height * width // 900):
        x0, y0 = rng.integers(0, width), rng.integers(0, height)
        w, h = rng.integers(4, 20), rng.integers(4, 20)
        field[y0:y0 + h, x0:x0 + w] += rng.uniform(-2.0, 2.0)
    field = (field - field.min()) / (field.max() - field.min())
    return np.round(low + (high - low) * field).astype(np.int64)


class Scene:
    """A background texture and an optional foreground patch, each with its own motion."""

    def __init__(self, seed, width, height, with_object=False):
        self.rng = np.random.default_rng(seed)
        self.width, self.height = width, height
        self.margin = 80
        self.background = texture(self.rng, height + 2 * self.margin, width + 2 * self.margin)
        # saturated corners exercise the clamps
        self.background[:10, :12] = 0
        self.background[-10:, -12:] = 4095
        self.offset = [self.margin, self.margin]
        self.patch = None
        if with_object:
            self.patch = texture(self.rng, 24, 40, low=200, high=3900)
            self.patch_at = [width // 3, height // 4]

    def step(self, vector, object_vector=None):
        """Move the scene so that the prior pixel of (x, y) lies at (x, y) + vector."""
        self.offset[0] += vector[0]
        self.offset[1] += vector[1]
        if self.patch is not None and object_vector is not None:
            self.patch_at[0] -= object_vector[0]
            self.patch_at[1] -= object_vector[1]

    def clean(self):
        x0, y0 = self.offset
        image = self.background[y0:y0 + self.height, x0:x0 + self.width].copy()
        if self.patch is not None:
            px, py = self.patch_at
            ph, pw = self.patch.shape
            for y in range(max(0, py), min(self.height, py + ph)):
                for x in range(max(0, px), min(self.width, px + pw)):
                    image[y, x] = self.patch[y - py, x - px]
        return image

    def grainy(self):
        image = self.clean()
        noise = self.rng.standard_normal(image.shape) * grain_sigma(image)
        return np.clip(image + np.round(noise).astype(np.int64), 0, 4095)


class Case:
    """Frames of one bench run with their shared sparse memory image."""

    def __init__(self, name, first_base):
        self.name = name
        self.next_base = first_base
        self.memory = {}
        self.initial = {}
        self.frames = []
        self.results = []
        self.expected = []

    def allocate(self, size):
        base = self.next_base
        # leave a free 4 KB page between buffers
        self.next_base += ((size + 0xFFF) & ~0xFFF) + 0x1000
        return base

    def place(self, writes):
        self.memory.update(writes)
        self.initial.update(writes)

    def buffers(self, tiles_x, tiles_y):
        """New buffers of one frame size: cur, two clean, out, two decimated."""
        frame_bytes = 512 * tiles_x * tiles_y
        return {
            "clean": [self.allocate(frame_bytes), self.allocate(frame_bytes)],
            "out": self.allocate(frame_bytes),
            "dec": [self.allocate(4096 * tiles_x), self.allocate(4096 * tiles_x)],
        }

    def first_priors(self, rng, settings):
        """Fill the priors of a first frame with noise, which must not reach any image."""
        tiles_x, tiles_y = settings.tiles_x, settings.tiles_y
        records = rng.integers(0, 1 << 16, size=(16 * tiles_y, 16 * tiles_x))
        self.place(tnr.raster_frame_writes(records, settings.prior_base, tiles_x, tiles_y))
        dec = rng.integers(0, 1 << 12, size=(4 * tiles_y, 4 * tiles_x))
        self.place(tnr.decimated_frame_writes(dec, settings.dprior_base, tiles_x, tiles_y))

    def add_frame(self, settings, current):
        cur_base = self.allocate(512 * settings.tiles_x * settings.tiles_y)
        settings.cur_base = cur_base
        self.place(tnr.column_frame_writes(current, cur_base, settings.tiles_x, settings.tiles_y))
        result = tnr.run_frame(settings, self.memory)
        self.memory.update(result.writes)
        self.frames.append(settings)
        self.results.append(result)
        self.expected.append(result.writes)
        return result

    def add_variant(self, **changes):
        """The last frame again on the same buffers, with some settings changed."""
        settings = tnr.Settings(**{**self.frames[-1].__dict__, **changes})
        result = tnr.run_frame(settings, self.memory)
        self.memory.update(result.writes)
        self.frames.append(settings)
        self.results.append(result)
        self.expected.append(result.writes)
        return result

    def write(self, folder):
        entries = [(0, address, beat) for address, beat in sorted(self.initial.items())]
        for index, writes in enumerate(self.expected):
            entries += [(index + 1, address, beat) for address, beat in sorted(writes.items())]
        tnr.write_image_hex(os.path.join(folder, f"{self.name}_image.hex"), COMMAND, entries)

        with open(os.path.join(folder, f"{self.name}_cfg.hex"), "w") as out:
            out.write(f"// generated by {COMMAND}; do not edit\n")
            out.write(f"{len(self.frames):08x}\n{len(entries):08x}\n")
            for settings in self.frames:
                registers = settings.registers()
                order = [tnr.REG_CONTROL, tnr.REG_FRAME] + list(range(tnr.REG_CUR_BASE, tnr.REG_GRAIN + 1)) \
                    + [tnr.REG_GRAIN_TABLE + index for index in range(64)]
                words = [registers[address] for address in order]
                assert len(words) == WORDS_PER_FRAME
                out.write("".join(f"{word:08x}\n" for word in words))

        with open(os.path.join(folder, f"{self.name}_vectors.txt"), "w") as out:
            out.write(f"// generated by {COMMAND}; do not edit\n")
            for index, (settings, result) in enumerate(zip(self.frames, self.results)):
                out.write(f"\nframe {index}: {settings.tiles_x}x{settings.tiles_y} tiles, "
                          f"NO_PRIOR {settings.no_prior}, MATCH_SHIFT {settings.match_shift}, "
                          f"GRAIN_SCALE {settings.grain_scale}\n")
                out.write(tnr.format_vectors(settings, result))


def sequence(case, seed, tiles_x, tiles_y, steps, with_object=False, table=None):
    """A first frame and then one frame per step, each using the last frame's outputs."""
    scene = Scene(seed, 16 * tiles_x, 16 * tiles_y, with_object)
    table = table or grain_table()
    buffers = case.buffers(tiles_x, tiles_y)
    settings = tnr.Settings(tiles_x=tiles_x, tiles_y=tiles_y, no_prior=1, match_shift=2,
                            grain_scale=64, grain_table=list(table),
                            prior_base=buffers["clean"][1], clean_base=buffers["clean"][0],
                            out_base=buffers["out"], dprior_base=buffers["dec"][1],
                            dclean_base=buffers["dec"][0])
    case.first_priors(scene.rng, settings)
    case.add_frame(settings, scene.grainy())
    found = []
    for step in steps:
        vector = step["vector"]
        scene.step(vector, step.get("object"))
        settings = tnr.Settings(tiles_x=tiles_x, tiles_y=tiles_y, no_prior=0,
                                match_shift=step.get("match_shift", 4),
                                grain_scale=step.get("grain_scale", 64),
                                grain_table=list(step.get("table", table)),
                                prior_base=settings.clean_base, clean_base=settings.prior_base,
                                out_base=settings.out_base, dprior_base=settings.dclean_base,
                                dclean_base=settings.dprior_base)
        result = case.add_frame(settings, scene.grainy())
        found.append(motion_score(settings, result, vector))
    return found


def worn_prior_sequence(case, seed, tiles_x, tiles_y, vector):
    """A frame whose prior is a clean frame in mid-sequence, with every variance state,
    strong grain and full re-injection, so that the gains and output clamps all act."""
    rng = np.random.default_rng(seed)
    height, width = 16 * tiles_y, 16 * tiles_x
    margin = 24
    scene = np.clip(1.4 * texture(rng, height + 2 * margin, width + 2 * margin) - 700, 0, 4095)
    scene = scene.astype(np.int64)
    prior = scene[margin:margin + height, margin:margin + width]
    states = rng.integers(0, 16, size=prior.shape)
    table = [int(v) for v in rng.integers(20, 121, size=64)]

    buffers = case.buffers(tiles_x, tiles_y)
    settings = tnr.Settings(tiles_x=tiles_x, tiles_y=tiles_y, no_prior=0, match_shift=7,
                            grain_scale=255, grain_table=table,
                            prior_base=buffers["clean"][1], clean_base=buffers["clean"][0],
                            out_base=buffers["out"], dprior_base=buffers["dec"][1],
                            dclean_base=buffers["dec"][0])
    case.place(tnr.raster_frame_writes((states << 12) | prior, settings.prior_base,
                                       tiles_x, tiles_y))
    case.place(tnr.decimated_frame_writes(tnr.decimate(prior), settings.dprior_base,
                                          tiles_x, tiles_y))

    x0, y0 = margin - vector[0], margin - vector[1]
    clean = scene[y0:y0 + height, x0:x0 + width]
    sigma = rng.uniform(0, 150, size=clean.shape)
    current = np.clip(clean + np.round(rng.standard_normal(clean.shape) * sigma), 0, 4095)
    first = case.add_frame(settings, current.astype(np.int64))

    settings = tnr.Settings(tiles_x=tiles_x, tiles_y=tiles_y, no_prior=0, match_shift=0,
                            grain_scale=200, grain_table=table,
                            prior_base=settings.clean_base, clean_base=settings.prior_base,
                            out_base=settings.out_base, dprior_base=settings.dclean_base,
                            dclean_base=settings.dprior_base)
    noise = np.round(rng.standard_normal(clean.shape) * 60)
    case.add_frame(settings, np.clip(clean + noise, 0, 4095).astype(np.int64))
    return first


def planted_coarse_frame(case, seed, tiles_x, tiles_y, tile, near, far):
    """A frame whose prior decimated frame is not the decimation of its prior clean frame.

    Tile ``tile`` of the current frame matches the prior decimated frame exactly at
    candidate ``near`` and closely at ``far``. The decimated pixels of ``near`` in odd
    columns carry bit 4, and those of ``far`` are 15 lower with bit 4 clear, so the
    winner turns on that bit alone."""
    rng = np.random.default_rng(seed)
    height, width = 16 * tiles_y, 16 * tiles_x
    margin = 24
    scene = texture(rng, height + 2 * margin, width + 2 * margin, low=300, high=3700)
    prior = scene[margin:margin + height, margin:margin + width]
    states = rng.integers(0, 16, size=prior.shape)
    x0, y0 = margin + 4 * near[0], margin + 4 * near[1]
    current = scene[y0:y0 + height, x0:x0 + width] \
        + np.round(rng.standard_normal(prior.shape) * 20).astype(np.int64)

    # shift each 4x4 block so that its decimated pixel has the wanted low bits
    tx, ty = tile
    dec = tnr.decimate(current)
    block = dec[4 * ty:4 * ty + 4, 4 * tx:4 * tx + 4]
    wanted = block.copy()
    wanted[:, 1::2] = (block[:, 1::2] & ~31) | 16
    offset = np.kron(wanted - block, np.ones((4, 4), dtype=np.int64))
    current[16 * ty:16 * ty + 16, 16 * tx:16 * tx + 16] += offset
    assert np.array_equal(tnr.decimate(current)[4 * ty:4 * ty + 4, 4 * tx:4 * tx + 4], wanted)

    dec_prior = rng.integers(0, 1 << 12, size=(4 * tiles_y, 4 * tiles_x))
    lower = wanted.copy()
    lower[:, 1::2] -= 15
    for (u, v), values in ((near, wanted), (far, lower)):
        i0, j0 = 4 * tx + u, 4 * ty + v
        assert i0 % 2 == 0
        dec_prior[j0:j0 + 4, i0:i0 + 4] = values

    buffers = case.buffers(tiles_x, tiles_y)
    settings = tnr.Settings(tiles_x=tiles_x, tiles_y=tiles_y, no_prior=0, match_shift=1,
                            grain_scale=40, grain_table=grain_table(),
                            prior_base=buffers["clean"][1], clean_base=buffers["clean"][0],
                            out_base=buffers["out"], dprior_base=buffers["dec"][1],
                            dclean_base=buffers["dec"][0])
    case.place(tnr.raster_frame_writes((states << 12) | prior, settings.prior_base,
                                       tiles_x, tiles_y))
    case.place(tnr.decimated_frame_writes(dec_prior, settings.dprior_base, tiles_x, tiles_y))
    result = case.add_frame(settings, current)
    index = ty * tiles_x + tx
    assert result.coarse[index][:2] == (4 * near[0], 4 * near[1]), result.coarse[index]
    return result


def motion_score(settings, result, vector):
    """Tiles whose refined vector is the scene motion, over tiles that can see it."""
    hits = total = 0
    for index, (vx, vy, _) in enumerate(result.refined):
        tx, ty = index % settings.tiles_x, index // settings.tiles_x
        x0, y0 = 16 * tx + vector[0], 16 * ty + vector[1]
        if 0 <= x0 <= 16 * settings.tiles_x - 16 and 0 <= y0 <= 16 * settings.tiles_y - 16:
            total += 1
            hits += (vx, vy) == tuple(vector)
    return hits, total


def check_first_frame(case, index):
    settings, result = case.frames[index], case.results[index]
    cur = tnr.load_column_frame(case.memory, settings.cur_base, settings.tiles_x, settings.tiles_y)
    assert np.array_equal(result.clean, (1 << 12) | cur), "first frame must copy the current frame"


def workload_case(tiles_x=8, tiles_y=3):
    """Four frames of a moving scene with an object. The bench's workload run takes
    8x3 tiles; make workload-full takes the same frames at full width."""
    workload = Case("workload", 0x8000_0000)
    found = sequence(workload, 11, tiles_x, tiles_y, [
        {"vector": (5, 2), "object": (-9, 6), "grain_scale": 80},
        {"vector": (-3, -6), "object": (7, -3), "match_shift": 3, "grain_scale": 48},
        {"vector": (0, 4), "object": (2, 2), "match_shift": 5, "grain_scale": 64,
         "table": [max(1, g - 2) for g in grain_table()]},
    ], with_object=True)
    check_first_frame(workload, 0)
    return workload, found


def write_workload(folder, size):
    """The workload case alone, at a size of TXxTY tiles."""
    global COMMAND
    COMMAND = f"python3 model/gen_cases.py --out {folder} --workload {size}"
    tiles_x, tiles_y = (int(value) for value in size.lower().split("x"))
    workload, found = workload_case(tiles_x, tiles_y)
    os.makedirs(folder, exist_ok=True)
    workload.write(folder)
    scores = ", ".join(f"{hits}/{total}" for hits, total in found)
    print(f"workload {tiles_x}x{tiles_y}: {len(workload.frames)} frames, "
          f"scene vector found in {scores} tiles")
    return 0


def build(folder):
    cases = []
    report = []

    workload, found = workload_case()
    report.append(("workload", found))
    cases.append(workload)

    motion = Case("motion", 0x1234_0000)
    found = sequence(motion, 23, 4, 3, [
        {"vector": (0, 2)},
        {"vector": (0, 6), "match_shift": 5},
        {"vector": (0, -6), "match_shift": 1},
        {"vector": (6, -2), "match_shift": 2, "grain_scale": 96},
    ])
    report.append(("motion", found))
    for hits, total in found:
        assert 4 * hits >= 3 * total, f"motion case: scene vector found in {hits} of {total} tiles"
    planted_coarse_frame(motion, 71, 4, 3, (1, 1), (2, 0), (-2, -2))
    cases.append(motion)

    first = Case("first", 0x0040_0000)
    found = sequence(first, 37, 3, 2, [
        {"vector": (2, -1), "match_shift": 0, "grain_scale": 255},
        {"vector": (-4, 3), "match_shift": 7, "grain_scale": 0},
    ])
    check_first_frame(first, 0)
    report.append(("first", found))
    cases.append(first)

    edges = Case("edges", 0xC000_0000)
    for seed, (tiles_x, tiles_y), vector in ((41, (1, 4), (0, 3)), (43, (4, 1), (-5, 0)),
                                            (47, (1, 1), (1, 1)), (53, (2, 3), (-2, -6))):
        found = sequence(edges, seed, tiles_x, tiles_y, [{"vector": vector, "grain_scale": 100}])
        report.append((f"edges {tiles_x}x{tiles_y}", found))
    for index in range(0, len(edges.frames), 2):
        check_first_frame(edges, index)
    worn_prior_sequence(edges, 67, 3, 2, (1, -2))
    cases.append(edges)

    small = Case("small", 0x2000_0000)
    found = sequence(small, 59, 2, 2, [
        {"vector": (3, 2), "table": [g + 3 for g in grain_table()]},
        {"vector": (-2, 6), "grain_scale": 72},
        {"vector": (1, -4), "match_shift": 4},
    ])
    # the last frame with another grain scale, for a COMMIT that meets the settings copy
    small.add_variant(grain_scale=150)
    report.append(("small", found))
    cases.append(small)

    # reset values of CONTROL, GRAIN and the grain table, so a ring reset leaves
    # only the frame size and bases to program
    tiny = Case("tiny", 0x0001_0000)
    found = sequence(tiny, 61, 1, 1, [{"vector": (2, 0)}], table=[8] * 64)
    report.append(("tiny", found))
    cases.append(tiny)

    os.makedirs(folder, exist_ok=True)
    for case in cases:
        case.write(folder)
    return report


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default="tests/cases")
    parser.add_argument("--workload", metavar="TXxTY",
                        help="write only the workload case, at this size in tiles")
    options = parser.parse_args(argv)
    if options.workload:
        return write_workload(options.out, options.workload)
    args = parser.parse_args(argv)
    global COMMAND
    COMMAND = f"python3 model/gen_cases.py --out {args.out}"
    for name, found in build(args.out):
        scores = ", ".join(f"{hits}/{total}" for hits, total in found)
        print(f"{name}: scene vector found in {scores} tiles")
    return 0


if __name__ == "__main__":
    sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
    sys.exit(main())
