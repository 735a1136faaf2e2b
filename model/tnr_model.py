#!/usr/bin/env python3
"""Bit-exact frame model of Apricot-TNR."""

import argparse
import json
import sys
from dataclasses import dataclass, field

import numpy as np

TILE = 16
REFINE_ROWS = 5
GAIN = (16, 8, 5, 4, 3, 3, 2, 2, 2, 2, 1, 1, 1, 1, 1, 1)

# ring register addresses
REG_ID = 0x00
REG_CONTROL = 0x01
REG_FRAME = 0x02
REG_CUR_BASE = 0x03
REG_PRIOR_BASE = 0x04
REG_CLEAN_BASE = 0x05
REG_OUT_BASE = 0x06
REG_DPRIOR_BASE = 0x07
REG_DCLEAN_BASE = 0x08
REG_GRAIN = 0x09
REG_COMMIT = 0x0A
REG_STATUS = 0x0B
REG_GRAIN_TABLE = 0x40


@dataclass
class Settings:
    tiles_x: int = 128
    tiles_y: int = 98
    no_prior: int = 1
    match_shift: int = 2
    grain_scale: int = 64
    grain_table: list = field(default_factory=lambda: [8] * 64)
    cur_base: int = 0
    prior_base: int = 0
    clean_base: int = 0
    out_base: int = 0
    dprior_base: int = 0
    dclean_base: int = 0

    def registers(self):
        """Register values in ring address order, as software writes them."""
        regs = {
            REG_CONTROL: (self.no_prior & 1) | ((self.match_shift & 7) << 4),
            REG_FRAME: (self.tiles_x & 0xFF) | ((self.tiles_y & 0xFF) << 16),
            REG_CUR_BASE: self.cur_base,
            REG_PRIOR_BASE: self.prior_base,
            REG_CLEAN_BASE: self.clean_base,
            REG_OUT_BASE: self.out_base,
            REG_DPRIOR_BASE: self.dprior_base,
            REG_DCLEAN_BASE: self.dclean_base,
            REG_GRAIN: self.grain_scale & 0xFF,
        }
        for index, value in enumerate(self.grain_table):
            regs[REG_GRAIN_TABLE + index] = value & 0xFF
        return regs

    def check(self):
        assert 1 <= self.tiles_x <= 128 and 1 <= self.tiles_y <= 98
        for base in (self.cur_base, self.prior_base, self.clean_base,
                     self.out_base, self.dprior_base, self.dclean_base):
            assert base & 0xFFF == 0 and 0 <= base < 1 << 32
        assert len(self.grain_table) == 64


# Memory is a dict of 16-byte beats: beat address -> 128-bit integer.
# Byte address A sits in bits 8 (A mod 16) and up of its beat.

def read_slot(memory, address):
    beat = memory.get(address & ~0xF, 0)
    return (beat >> (8 * (address & 0xF))) & 0xFFFF


def write_slots(memory, address, slots):
    """Write 16-bit slots from a 16-byte aligned address, eight to a beat."""
    assert address & 0xF == 0 and len(slots) % 8 == 0
    for beat_index in range(len(slots) // 8):
        value = 0
        for lane in range(8):
            value |= (int(slots[8 * beat_index + lane]) & 0xFFFF) << (16 * lane)
        memory[address + 16 * beat_index] = value


def tile_base(base, tiles_x, x, y):
    return base + 512 * ((y // TILE) * tiles_x + x // TILE)


def decimated_tile_base(base, tile_x, tile_y):
    return base + 4096 * tile_x + 32 * tile_y


# image formats

def load_column_frame(memory, base, tiles_x, tiles_y):
    height, width = TILE * tiles_y, TILE * tiles_x
    image = np.zeros((height, width), dtype=np.int64)
    for y in range(height):
        for x in range(width):
            address = tile_base(base, tiles_x, x, y) + 32 * (x % TILE) + 2 * (y % TILE)
            image[y, x] = read_slot(memory, address)
    return image


def load_raster_frame(memory, base, tiles_x, tiles_y):
    height, width = TILE * tiles_y, TILE * tiles_x
    image = np.zeros((height, width), dtype=np.int64)
    for y in range(height):
        for x in range(width):
            address = tile_base(base, tiles_x, x, y) + 32 * (y % TILE) + 2 * (x % TILE)
            image[y, x] = read_slot(memory, address)
    return image


def load_decimated_frame(memory, base, tiles_x, tiles_y):
    image = np.zeros((4 * tiles_y, 4 * tiles_x), dtype=np.int64)
    for j in range(4 * tiles_y):
        for i in range(4 * tiles_x):
            address = decimated_tile_base(base, i // 4, j // 4) + 8 * (j % 4) + 2 * (i % 4)
            image[j, i] = read_slot(memory, address)
    return image


def column_frame_writes(image, base, tiles_x, tiles_y):
    writes = {}
    for ty in range(tiles_y):
        for tx in range(tiles_x):
            block = image[TILE * ty:TILE * ty + TILE, TILE * tx:TILE * tx + TILE]
            write_slots(writes, base + 512 * (ty * tiles_x + tx), block.T.reshape(-1))
    return writes


def raster_frame_writes(image, base, tiles_x, tiles_y):
    writes = {}
    for ty in range(tiles_y):
        for tx in range(tiles_x):
            block = image[TILE * ty:TILE * ty + TILE, TILE * tx:TILE * tx + TILE]
            write_slots(writes, base + 512 * (ty * tiles_x + tx), block.reshape(-1))
    return writes


def decimated_frame_writes(image, base, tiles_x, tiles_y):
    writes = {}
    for ty in range(tiles_y):
        for tx in range(tiles_x):
            block = image[4 * ty:4 * ty + 4, 4 * tx:4 * tx + 4]
            write_slots(writes, decimated_tile_base(base, tx, ty), block.reshape(-1))
    return writes


# arithmetic

def clamp(values):
    return np.clip(values, 0, 4095)


def decimate(image):
    height, width = image.shape
    sums = image.reshape(height // 4, 4, width // 4, 4).sum(axis=(1, 3))
    return ((sums & 0xFFFF) + 8) >> 4


def coarse_search(dec_cur, dec_prior, tx, ty, tiles_x, tiles_y):
    block = dec_cur[4 * ty:4 * ty + 4, 4 * tx:4 * tx + 4]
    best = None
    order = 0
    for v in range(-4, 5):
        for u in range(-4, 5):
            x0, y0 = 4 * tx + u, 4 * ty + v
            inside = 0 <= x0 <= 4 * tiles_x - 4 and 0 <= y0 <= 4 * tiles_y - 4
            if inside or (u == 0 and v == 0):
                sad = int(np.abs(block - dec_prior[y0:y0 + 4, x0:x0 + 4]).sum())
                key = (sad, abs(u) + abs(v), order)
                if best is None or key < best[0]:
                    best = (key, u, v)
            order += 1
    (sad, _, _), u, v = best
    return 4 * u, 4 * v, sad


def refine_search(cur, prior_pixels, tx, ty, tiles_x, tiles_y, cx, cy,
                  refine_rows=REFINE_ROWS):
    block = cur[TILE * ty:TILE * ty + TILE, TILE * tx:TILE * tx + TILE]
    low = -(refine_rows // 2)
    best = None
    order = 0
    for b in range(low, low + refine_rows):
        for a in range(-2, 3):
            dx, dy = cx + a, cy + b
            x0, y0 = TILE * tx + dx, TILE * ty + dy
            inside = (abs(dx) <= 16 and abs(dy) <= 16
                      and 0 <= x0 <= TILE * tiles_x - TILE
                      and 0 <= y0 <= TILE * tiles_y - TILE)
            if inside or (a == 0 and b == 0):
                reference = prior_pixels[y0:y0 + TILE, x0:x0 + TILE]
                sad = int(np.abs(block - reference).sum())
                key = (sad, abs(a) + abs(b), order)
                if best is None or key < best[0]:
                    best = (key, dx, dy)
            order += 1
    (sad, _, _), dx, dy = best
    return dx, dy, sad


def blend_tile(cur_block, prior_block, best_sad, settings):
    """Blend and grain of one tile; returns clean records and output pixels."""
    c = cur_block
    p = prior_block & 0xFFF
    s = prior_block >> 12
    table = np.array(settings.grain_table, dtype=np.int64) & 0xFF

    level = min(3, (best_sad >> 8) >> settings.match_shift)
    cap = 15 >> level

    e = c - p
    g = table[c >> 6]
    magnitude = np.abs(e)
    s1 = np.where(magnitude > 2 * g, 0, np.where(magnitude > g, s >> 1, s))
    s2 = np.minimum(s1, cap)
    if settings.no_prior:
        s2 = np.zeros_like(s2)

    k = np.array(GAIN, dtype=np.int64)[s2]
    q = clamp(p + ((e * k + 8) >> 4))
    state = np.minimum(15, s2 + 1)

    r = c - q
    n = (r * settings.grain_scale + 32) >> 6
    o = clamp(q + n)
    return (state << 12) | q, q, o


@dataclass
class FrameResult:
    clean: np.ndarray
    output: np.ndarray
    decimated: np.ndarray
    coarse: list
    refined: list
    writes: dict


def run_frame(settings, memory, refine_rows=REFINE_ROWS):
    """Run one frame on a memory image; the image itself is not changed."""
    settings.check()
    tiles_x, tiles_y = settings.tiles_x, settings.tiles_y
    cur = load_column_frame(memory, settings.cur_base, tiles_x, tiles_y) & 0xFFF
    prior = load_raster_frame(memory, settings.prior_base, tiles_x, tiles_y)
    dec_prior = load_decimated_frame(memory, settings.dprior_base, tiles_x, tiles_y) & 0xFFF
    prior_pixels = prior & 0xFFF
    dec_cur = decimate(cur)

    clean = np.zeros_like(cur)
    filtered = np.zeros_like(cur)
    output = np.zeros_like(cur)
    coarse, refined = [], []

    for ty in range(tiles_y):
        for tx in range(tiles_x):
            cx, cy, coarse_sad = coarse_search(dec_cur, dec_prior, tx, ty, tiles_x, tiles_y)
            vx, vy, best_sad = refine_search(cur, prior_pixels, tx, ty, tiles_x, tiles_y,
                                             cx, cy, refine_rows)
            coarse.append((cx, cy, coarse_sad))
            refined.append((vx, vy, best_sad))

            rows = slice(TILE * ty, TILE * ty + TILE)
            cols = slice(TILE * tx, TILE * tx + TILE)
            prior_block = prior[TILE * ty + vy:TILE * ty + vy + TILE,
                                TILE * tx + vx:TILE * tx + vx + TILE]
            records, q, o = blend_tile(cur[rows, cols], prior_block, best_sad, settings)
            clean[rows, cols] = records
            filtered[rows, cols] = q
            output[rows, cols] = o

    decimated = decimate(filtered)
    writes = {}
    writes.update(raster_frame_writes(clean, settings.clean_base, tiles_x, tiles_y))
    writes.update(raster_frame_writes(output, settings.out_base, tiles_x, tiles_y))
    writes.update(decimated_frame_writes(decimated, settings.dclean_base, tiles_x, tiles_y))
    return FrameResult(clean, output, decimated, coarse, refined, writes)


# hex images for the testbench

IMAGE_INITIAL = 0


def write_image_hex(path, command, entries):
    """Entries are (tag, address, beat); tag 0 loads memory, tag f+1 is expected after frame f."""
    with open(path, "w") as out:
        out.write(f"// generated by {command}; do not edit\n")
        for tag, address, beat in entries:
            out.write(f"{tag:02x}{address:08x}{beat:032x}\n")


def read_image_hex(path):
    entries = []
    with open(path) as source:
        for line in source:
            line = line.split("//")[0].strip()
            if line:
                entries.append((int(line[:2], 16), int(line[2:10], 16), int(line[10:], 16)))
    return entries


def main(argv=None):
    parser = argparse.ArgumentParser(description="Apricot-TNR frame model")
    commands = parser.add_subparsers(dest="command", required=True)

    frame = commands.add_parser("frame", help="run one frame on a memory image")
    frame.add_argument("--settings", required=True,
                       help="JSON object with the fields of Settings")
    frame.add_argument("--image", required=True, help="memory image (hex, tag 0 entries)")
    frame.add_argument("--out", required=True, help="expected writes (hex)")
    frame.add_argument("--vectors", help="per-tile vectors and SADs (text)")

    cases = commands.add_parser("cases", help="generate the testbench cases")
    cases.add_argument("--out", default="tests/cases")

    args = parser.parse_args(argv)
    if args.command == "cases":
        import gen_cases
        return gen_cases.main(["--out", args.out])

    with open(args.settings) as source:
        settings = Settings(**json.load(source))
    memory = {address: beat for tag, address, beat in read_image_hex(args.image)
              if tag == IMAGE_INITIAL}
    result = run_frame(settings, memory)
    command = "python3 model/tnr_model.py " + " ".join(argv if argv else sys.argv[1:])
    write_image_hex(args.out, command,
                    [(1, address, beat) for address, beat in sorted(result.writes.items())])
    if args.vectors:
        with open(args.vectors, "w") as out:
            out.write(f"// generated by {command}; do not edit\n")
            out.write(format_vectors(settings, result))
    return 0


def format_vectors(settings, result):
    lines = ["tile  tx  ty    cx   cy  coarse_sad    vx   vy  best_sad"]
    for index, ((cx, cy, csad), (vx, vy, sad)) in enumerate(zip(result.coarse, result.refined)):
        tx, ty = index % settings.tiles_x, index // settings.tiles_x
        lines.append(f"{index:4d} {tx:3d} {ty:3d} {cx:5d}{cy:5d} {csad:11d} {vx:5d}{vy:5d} {sad:9d}")
    return "\n".join(lines) + "\n"


if __name__ == "__main__":
    sys.exit(main())
