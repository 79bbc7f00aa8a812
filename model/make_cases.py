#!/usr/bin/env python3
import argparse
import math
import os
import random
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import vqe_model as model  # noqa: E402

BLOCK = model.BLOCK
MARGIN = 32
CASES_DIR = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")


def clamp(value):
    return 0 if value < 0 else 255 if value > 255 else value


# WEIGHT TABLES

STEEP_COHERENCE = [min(255, 40 + 15 * k) for k in range(16)]
STEEP_MASKING = [255 - 12 * k for k in range(16)]
LOW_COHERENCE = [16 + 2 * k for k in range(16)]
LOW_MASKING = [48 - 2 * k for k in range(16)]


def random_tables(seed):
    rng = random.Random(seed)
    coherence = sorted(rng.randrange(24, 256) for _ in range(16))
    masking = sorted((rng.randrange(8, 256) for _ in range(16)), reverse=True)
    return coherence, masking


# SCENE

class Scene:
    """Source and encoded canvases of one case, advanced one frame time at a time.

    A canvas is the largest frame of the case plus a margin on every side, so content that
    moves into a frame is real texture and not edge replication. Frames are cut from the
    top-left corner of the canvas interior."""

    def __init__(self, seed, width, height, flat, flash, fresh):
        self.rng = random.Random(seed)
        self.width = width
        self.height = height
        self.columns = BLOCK * width + 2 * MARGIN
        self.rows = BLOCK * height + 2 * MARGIN
        self.flat = flat
        self.flash = flash
        self.fresh = fresh
        self.seeds = self.region_seeds()
        self.source = self.texture()
        self.modes = self.draw_modes()
        self.encoded = self.encode(self.source, None)

    def region_seeds(self):
        count = max(3, min(7, (self.width * self.height) // 8))
        return [(self.rng.uniform(0, self.columns), self.rng.uniform(0, self.rows)) for _ in range(count)]

    def in_box(self, box, x, y):
        if box is None:
            return False
        c0, r0, c1, r1 = box
        return MARGIN + BLOCK * c0 <= x < MARGIN + BLOCK * c1 and MARGIN + BLOCK * r0 <= y < MARGIN + BLOCK * r1

    def region(self, x, y):
        if self.in_box(self.flat, x, y):
            return "flat"
        if self.in_box(self.flash, x, y):
            return "flash"
        if self.in_box(self.fresh, x, y):
            return "fresh"
        best = min(range(len(self.seeds)),
                   key=lambda index: (self.seeds[index][0] - x) ** 2 + (self.seeds[index][1] - y) ** 2)
        return best

    def texture(self):
        rng = self.rng
        grid = 8
        knots_x = self.columns // grid + 2
        knots_y = self.rows // grid + 2
        knots = [[rng.uniform(-1, 1) for _ in range(knots_x)] for _ in range(knots_y)]
        phase_x = rng.uniform(0, 6.3)
        phase_y = rng.uniform(0, 6.3)
        dark_x = rng.uniform(0.2, 0.8) * self.columns
        canvas = []
        for y in range(self.rows):
            row = []
            gy, fy = divmod(y, grid)
            fy /= grid
            for x in range(self.columns):
                gx, fx = divmod(x, grid)
                fx /= grid
                value_noise = ((knots[gy][gx] * (1 - fx) + knots[gy][gx + 1] * fx) * (1 - fy)
                               + (knots[gy + 1][gx] * (1 - fx) + knots[gy + 1][gx + 1] * fx) * fy)
                base = (120 + 45 * math.sin(x / 37.0 + phase_x) + 30 * math.cos(y / 23.0 + phase_y)
                        + 40 * (x / self.columns - y / self.rows))
                contrast = 20 + 40 * (0.5 + 0.5 * math.sin(x / 71.0 + y / 53.0))
                value = base + contrast * value_noise + rng.uniform(-14, 14)
                # Darken a band so that the structural error reaches high values there.
                if abs(x - dark_x) < 24:
                    value = 0.12 * value
                if self.in_box(self.flash, x, y):
                    value = 0.1 * value
                if self.in_box(self.flat, x, y):
                    value = 90
                row.append(clamp(int(round(value))))
            canvas.append(row)
        return canvas

    def draw_modes(self):
        choices = ["fine"] * 6 + ["coarse"] * 5 + ["dc"] * 2 + ["shift"] * 3 + ["frozen"] + ["noisy"] * 3
        modes = []
        for r in range(self.height):
            row = []
            for c in range(self.width):
                mode = self.rng.choice(choices)
                row.append({"mode": mode, "step": self.rng.choice([2, 3, 4, 6, 8]),
                            "coarse": self.rng.choice([12, 16, 24, 32, 48]),
                            "sigma": self.rng.choice([6, 10, 16, 24, 32]),
                            "vector": (self.rng.randint(-8, 8), self.rng.randint(-8, 8))})
            modes.append(row)
        return modes

    def draw_motion(self):
        vectors = []
        for index, _ in enumerate(self.seeds):
            if index == 0:
                vectors.append((self.rng.randint(-1, 1), self.rng.randint(-1, 1)))
            elif self.rng.random() < 0.15:
                vectors.append((self.rng.choice([-8, 8]), self.rng.choice([-8, 8])))
            else:
                vectors.append((self.rng.randint(-8, 8), self.rng.randint(-8, 8)))
        return vectors

    def advance(self):
        """Move the scene by one frame time. Returns the new source and encoded canvases."""
        rng = self.rng
        vectors = self.draw_motion()
        flash_vector = (rng.randint(-4, 4), rng.randint(-4, 4))
        previous = self.source
        source = []
        for y in range(self.rows):
            row = []
            for x in range(self.columns):
                kind = self.region(x, y)
                if kind == "flat":
                    row.append(previous[y][x])
                    continue
                if kind == "fresh":
                    row.append(rng.randrange(256))
                    continue
                if kind == "flash":
                    vx, vy = flash_vector
                    c = (x - MARGIN) // BLOCK - self.flash[0]
                    r = (y - MARGIN) // BLOCK - self.flash[1]
                    lift = 30 * c + 70 * r
                else:
                    vx, vy = vectors[kind]
                    lift = 0
                sx = min(max(x - vx, 0), self.columns - 1)
                sy = min(max(y - vy, 0), self.rows - 1)
                row.append(clamp(previous[sy][sx] + lift + rng.randint(-2, 2)))
            source.append(row)
        encoded = self.encode(source, self.encoded)
        self.source = source
        self.encoded = encoded
        self.modes = self.draw_modes()
        return source, encoded

    def encode(self, source, previous):
        """Encoded canvas: the source plus coding noise chosen per block."""
        rng = self.rng
        encoded = [list(row) for row in source]
        for r in range(self.height):
            for c in range(self.width):
                setting = self.modes[r][c]
                mode = setting["mode"]
                if previous is None and mode in ("shift", "frozen"):
                    mode = "fine"
                x0 = MARGIN + BLOCK * c
                y0 = MARGIN + BLOCK * r
                if self.in_box(self.flat, x0, y0):
                    # A constant offset keeps the encoded flat area flat, so every offset ties.
                    shift = 0 if previous is None else 3
                    for y in range(y0, y0 + BLOCK):
                        for x in range(x0, x0 + BLOCK):
                            encoded[y][x] = clamp(source[y][x] + shift)
                    continue
                for y in range(y0, y0 + BLOCK):
                    for x in range(x0, x0 + BLOCK):
                        s = source[y][x]
                        if mode == "fine":
                            step = setting["step"]
                            value = (s + step // 2) // step * step
                        elif mode == "coarse":
                            step = setting["coarse"]
                            value = (s + step // 2) // step * step + rng.randint(-2, 2)
                        elif mode == "noisy":
                            value = s + int(round(rng.gauss(0, setting["sigma"])))
                        elif mode == "shift":
                            vx, vy = setting["vector"]
                            value = previous[y + vy][x + vx] + rng.randint(-3, 3)
                        elif mode == "frozen":
                            value = previous[y][x]
                        else:
                            value = s
                        encoded[y][x] = clamp(value)
                if mode == "dc":
                    for sy in (y0, y0 + 8):
                        for sx in (x0, x0 + 8):
                            mean = sum(source[y][x] for y in range(sy, sy + 8) for x in range(sx, sx + 8)) // 64
                            for y in range(sy, sy + 8):
                                for x in range(sx, sx + 8):
                                    encoded[y][x] = clamp(mean + rng.randint(-1, 1))
        return encoded


def crop(canvas, width, height):
    return [row[MARGIN:MARGIN + BLOCK * width] for row in canvas[MARGIN:MARGIN + BLOCK * height]]


# STREAMS

def pixels_hex(pixels):
    return "".join(f"{pixel:02x}" for pixel in reversed(pixels))


def fill_beats(previous_source, previous_encoded, width, height):
    padded = {"S": model.pad_frame(previous_source, width, height),
              "E": model.pad_frame(previous_encoded, width, height)}
    beats = []
    for kind, r, k in model.fill_order(width, height):
        beats.extend(pixels_hex(row) for row in model.strip(padded[kind], r, k))
    return beats


def current_beats(source, encoded, width, height):
    beats = []
    for r in range(height):
        for c in range(width):
            for y in range(BLOCK):
                row = BLOCK * r + y
                columns = slice(BLOCK * c, BLOCK * c + BLOCK)
                beats.append(pixels_hex(encoded[row][columns]) + pixels_hex(source[row][columns]))
    return beats


# CASES

CASES = {
    "workload": {"seed": 101, "frames": [(40, 3, "random")],
                 "flat": (20, 0, 24, 3), "flash": (30, 0, 34, 3), "fresh": (11, 1, 13, 3)},
    "small": {"seed": 202, "frames": [(7, 6, "reset"), (1, 1, "steep"), (7, 6, "low")],
              "flat": (0, 2, 3, 5), "flash": (4, 0, 7, 2), "fresh": (5, 4, 7, 6)},
    "edge": {"seed": 303, "frames": [(9, 5, "steep")],
             "flat": (5, 1, 9, 4), "flash": (0, 3, 4, 5), "fresh": (1, 0, 3, 1)},
    "reset": {"seed": 404, "frames": [(6, 4, "reset"), (5, 5, "random")],
              "flat": (0, 0, 3, 3), "flash": (3, 3, 6, 5), "fresh": (4, 0, 6, 1)},
    "midwrite": {"seed": 505, "frames": [(8, 4, "random"), (5, 9, "steep")],
                 "flat": (1, 4, 4, 8), "flash": (4, 0, 8, 2), "fresh": (0, 0, 2, 2)},
}


def frame_tables(kind, seed):
    if kind == "reset":
        return model.RESET_COHERENCE, model.RESET_MASKING
    if kind == "steep":
        return STEEP_COHERENCE, STEEP_MASKING
    if kind == "low":
        return LOW_COHERENCE, LOW_MASKING
    return random_tables(seed)


def build_case(name):
    spec = CASES[name]
    width = max(frame[0] for frame in spec["frames"])
    height = max(frame[1] for frame in spec["frames"])
    scene = Scene(spec["seed"], width, height, spec["flat"], spec["flash"], spec["fresh"])
    config = [len(spec["frames"])]
    fill = []
    current = []
    records = []
    details = []
    for index, (frame_width, frame_height, table_kind) in enumerate(spec["frames"]):
        coherence, masking = frame_tables(table_kind, spec["seed"] + index)
        previous_source = crop(scene.source, frame_width, frame_height)
        previous_encoded = crop(scene.encoded, frame_width, frame_height)
        source_canvas, encoded_canvas = scene.advance()
        source = crop(source_canvas, frame_width, frame_height)
        encoded = crop(encoded_canvas, frame_width, frame_height)
        frame_records, score, frame_details = model.score_frames(
            frame_width, frame_height, previous_source, previous_encoded, source, encoded,
            coherence, masking)
        config.append(model.frame_size_value(frame_width, frame_height))
        config.extend(model.table_words(coherence))
        config.extend(model.table_words(masking))
        config.append(score)
        fill.extend(fill_beats(previous_source, previous_encoded, frame_width, frame_height))
        current.extend(current_beats(source, encoded, frame_width, frame_height))
        records.extend(f"{model.stream_word(*record):017x}" for record in frame_records)
        details.append(frame_details)
    files = {
        f"{name}.cfg.mem": [f"{word:08x}" for word in config],
        f"{name}.win.mem": fill,
        f"{name}.cur.mem": current,
        f"{name}.rec.mem": records,
    }
    return files, details


def write_case(directory, name):
    files, details = build_case(name)
    for file_name, lines in files.items():
        with open(os.path.join(directory, file_name), "w") as handle:
            handle.write("\n".join(lines) + "\n")
    return details


def histogram(values, low, high):
    counts = [0] * (high - low + 1)
    for value in values:
        counts[value - low] += 1
    return counts


def summary(all_details):
    blocks = [block for case in all_details.values() for frame in case for block in frame]
    print(f"blocks {len(blocks)}")
    print("masking index   " + " ".join(f"{n:3d}" for n in histogram([b["m"] for b in blocks], 0, 15)))
    print("coherence index " + " ".join(f"{n:3d}" for n in histogram([b["h"] for b in blocks], 0, 15)))
    print("source x        " + " ".join(f"{n:3d}" for n in histogram([b["sx"] for b in blocks], -8, 8)))
    print("source y        " + " ".join(f"{n:3d}" for n in histogram([b["sy"] for b in blocks], -8, 8)))
    print("encoded x       " + " ".join(f"{n:3d}" for n in histogram([b["ex"] for b in blocks], -8, 8)))
    print("encoded y       " + " ".join(f"{n:3d}" for n in histogram([b["ey"] for b in blocks], -8, 8)))
    errors = sorted(b["E"] for b in blocks)
    saturated = sum(1 for e in errors if e == model.E_MAX)
    zero = sum(1 for e in errors if e == 0)
    print(f"E: zero {zero}, saturated {saturated} ({100.0 * saturated / len(blocks):.1f}%), "
          f"median {errors[len(errors) // 2]}, quartiles {errors[len(errors) // 4]} {errors[3 * len(errors) // 4]}")
    bins = histogram([min(16, e.bit_length()) for e in errors], 0, 16)
    print("E bit length    " + " ".join(f"{n:3d}" for n in bins))
    n_values = sorted(b["N"] for b in blocks)
    print(f"N: min {n_values[0]}, median {n_values[len(n_values) // 2]}, max {n_values[-1]}")
    for kind in ("source", "encoded"):
        minima = [b[f"{kind}_minima"] for b in blocks]
        tied = sum(1 for count in minima if count > 1)
        print(f"{kind} searches with tied minima {tied}, all 289 tied {minima.count(289)}")


def main():
    parser = argparse.ArgumentParser(description="Write the Dravite-VQE case files")
    parser.add_argument("--check", action="store_true", help="compare the files with a fresh generation")
    parser.add_argument("--summary", action="store_true", help="print index and error histograms")
    parser.add_argument("--output", default=CASES_DIR)
    parser.add_argument("cases", nargs="*", default=list(CASES))
    arguments = parser.parse_args()

    if arguments.check:
        differences = 0
        with tempfile.TemporaryDirectory() as fresh:
            for name in arguments.cases:
                write_case(fresh, name)
                for suffix in ("cfg", "win", "cur", "rec"):
                    file_name = f"{name}.{suffix}.mem"
                    committed = os.path.join(arguments.output, file_name)
                    if not os.path.exists(committed):
                        print(f"missing {file_name}")
                        differences += 1
                        continue
                    with open(committed) as old, open(os.path.join(fresh, file_name)) as new:
                        if old.read() != new.read():
                            print(f"differs {file_name}")
                            differences += 1
        print(f"check: {'FAIL' if differences else 'PASS'} ({differences} files differ)")
        return 1 if differences else 0

    os.makedirs(arguments.output, exist_ok=True)
    all_details = {}
    for name in arguments.cases:
        all_details[name] = write_case(arguments.output, name)
        print(f"wrote {name}")
    if arguments.summary:
        summary(all_details)
    return 0


if __name__ == "__main__":
    sys.exit(main())
