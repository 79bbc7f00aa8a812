#!/usr/bin/env python3
import argparse
import os
import random
import sys
from operator import sub

BLOCK = 16
WINDOW = 32
RANGE = 8
STEPS = 2 * RANGE + 1
OFFSETS = STEPS * STEPS
E_MAX = 65535
LANES_MIN = 17
LANES_MAX = 24
BLOCK_BEATS = 16
STRIP_BEATS = 32

RESET_COHERENCE = [64 + 8 * k for k in range(16)]
RESET_MASKING = [64 - 3 * k for k in range(16)]


# SEARCH

def offset_vector(offset):
    return offset % STEPS - RANGE, offset // STEPS - RANGE


def sad_table(block, window):
    table = []
    for oy in range(STEPS):
        rows = window[oy:oy + BLOCK]
        for ox in range(STEPS):
            total = 0
            for cur_row, win_row in zip(block, rows):
                total += sum(map(abs, map(sub, cur_row, win_row[ox:ox + BLOCK])))
            table.append(total)
    return table


def best_match(sads):
    """Smallest key SAD * 512 + offset, so equal SADs go to the smallest offset."""
    key = min(sad * 512 + offset for offset, sad in enumerate(sads))
    sad, offset = divmod(key, 512)
    dx, dy = offset_vector(offset)
    return sad, dx, dy


def search(block, window):
    return best_match(sad_table(block, window))


# STRUCTURAL ERROR

def structural_error(source, encoded):
    parts = []
    for k in range(4):
        y0 = 8 * (k >> 1)
        x0 = 8 * (k & 1)
        d_sum = 0
        q_sum = 0
        p_sum = 0
        for y in range(y0, y0 + 8):
            for x in range(x0, x0 + 8):
                s = source[y][x]
                d = s - encoded[y][x]
                d_sum += d
                q_sum += d * d
                p_sum += s * s
        a_sub = q_sum - (d_sum * d_sum) // 64
        parts.append({"D": d_sum, "Q": q_sum, "P": p_sum, "A": a_sub})
    a_total = sum(part["A"] for part in parts)
    p_total = sum(part["P"] for part in parts)
    n_value = (65536 * a_total) // (a_total + p_total + 1024)
    return {"parts": parts, "A": a_total, "P": p_total, "N": n_value}


# WEIGHTS

def masking_index(source_sad, sx, sy):
    return min(15, ((abs(sx) + abs(sy)) >> 1) + (source_sad >> 12))


def coherence_index(source_vector, encoded_vector, neighbours):
    ex, ey = encoded_vector
    d_self = abs(ex - source_vector[0]) + abs(ey - source_vector[1])
    distances = [abs(ex - nx) + abs(ey - ny) for nx, ny in neighbours]
    d_near = min(distances) if distances else 0
    return min(15, (d_self + d_near) >> 1)


def weighted_error(n_value, masking_weight, coherence_weight):
    product = n_value * masking_weight
    return min(E_MAX, (product * coherence_weight) >> 12)


def candidate_errors(n_value, masking_weight, coherence_table):
    product = n_value * masking_weight
    return [min(E_MAX, (product * weight) >> 12) for weight in coherence_table]


# RECORDS

def block_record_word(error, col, row, sx, sy, ex, ey, coherence, masking):
    word = error & 0xFFFF
    word |= col << 16
    word |= row << 24
    word |= (sx + RANGE) << 32
    word |= (sy + RANGE) << 37
    word |= (ex + RANGE) << 42
    word |= (ey + RANGE) << 47
    word |= coherence << 52
    word |= masking << 56
    return word


def tile_record_word(total, tile_col, tile_row, count):
    return total | tile_col << 32 | tile_row << 40 | count << 48


def unpack_block_record(word):
    return {
        "E": word & 0xFFFF,
        "c": (word >> 16) & 0xFF,
        "r": (word >> 24) & 0xFF,
        "sx": ((word >> 32) & 0x1F) - RANGE,
        "sy": ((word >> 37) & 0x1F) - RANGE,
        "ex": ((word >> 42) & 0x1F) - RANGE,
        "ey": ((word >> 47) & 0x1F) - RANGE,
        "h": (word >> 52) & 0xF,
        "m": (word >> 56) & 0xF,
        "zero": word >> 60,
    }


def stream_word(tlast, tuser, data):
    return tlast << 65 | tuser << 64 | data


def tile_complete(col, row, width, height):
    return (row % 4 == 3 or row == height - 1) and (col % 4 == 3 or col == width - 1)


# FRAME

def pad_frame(frame, width, height):
    """Edge-replicated frame with 8 extra pixels on every side, as the DMA sends it."""
    rows = len(frame)
    cols = len(frame[0])
    padded = []
    for y in range(-RANGE, BLOCK * height + RANGE):
        row = frame[min(max(y, 0), rows - 1)]
        padded.append([row[min(max(x, 0), cols - 1)] for x in range(-RANGE, BLOCK * width + RANGE)])
    return padded


def strip(padded, row, index):
    """Strip (row, index) of a padded frame: columns 16k-8..16k+7, rows 16r-8..16r+23."""
    x0 = BLOCK * index
    y0 = BLOCK * row
    return [padded[y0 + i][x0:x0 + BLOCK] for i in range(WINDOW)]


def window_from_strips(left, right):
    return [left[i] + right[i] for i in range(WINDOW)]


def block_pixels(frame, col, row):
    return [frame[BLOCK * row + y][BLOCK * col:BLOCK * col + BLOCK] for y in range(BLOCK)]


def score_block(source, encoded, source_window, encoded_window):
    source_sads = sad_table(source, source_window)
    encoded_sads = sad_table(encoded, encoded_window)
    ss, sx, sy = best_match(source_sads)
    se, ex, ey = best_match(encoded_sads)
    structure = structural_error(source, encoded)
    return {"Ss": ss, "sx": sx, "sy": sy, "Se": se, "ex": ex, "ey": ey,
            "source_minima": source_sads.count(ss), "encoded_minima": encoded_sads.count(se),
            "A": structure["A"], "P": structure["P"], "N": structure["N"]}


def frame_records(width, height, blocks, coherence_table, masking_table):
    """Records of one frame from per-block search and structure results in raster order.

    blocks[r][c] holds Ss, sx, sy, ex, ey and N. Returns the records as
    (tlast, tuser, data) tuples, the frame score and the per-block details."""
    records = []
    details = []
    tiles = {}
    score = 0
    for r in range(height):
        for c in range(width):
            block = blocks[r][c]
            neighbours = []
            if c > 0:
                neighbours.append((blocks[r][c - 1]["ex"], blocks[r][c - 1]["ey"]))
            if r > 0:
                neighbours.append((blocks[r - 1][c]["ex"], blocks[r - 1][c]["ey"]))
            m = masking_index(block["Ss"], block["sx"], block["sy"])
            h = coherence_index((block["sx"], block["sy"]), (block["ex"], block["ey"]), neighbours)
            error = weighted_error(block["N"], masking_table[m], coherence_table[h])
            score += error
            details.append(dict(block, c=c, r=r, m=m, h=h, E=error))
            word = block_record_word(error, c, r, block["sx"], block["sy"],
                                     block["ex"], block["ey"], h, m)
            records.append((0, 0, word))

            key = (c >> 2, r >> 2)
            if c % 4 == 0 and r % 4 == 0:
                tiles[key] = [0, 0]
            tiles[key][0] += error
            tiles[key][1] += 1
            if tile_complete(c, r, width, height):
                total, count = tiles.pop(key)
                last = int(r == height - 1 and c == width - 1)
                records.append((last, 1, tile_record_word(total, key[0], key[1], count)))
    return records, score, details


def score_frame(width, height, source_windows, encoded_windows, source_blocks, encoded_blocks,
                coherence_table, masking_table):
    """Windows and blocks are indexed [r][c]."""
    blocks = []
    for r in range(height):
        row = []
        for c in range(width):
            row.append(score_block(source_blocks[r][c], encoded_blocks[r][c],
                                   source_windows[r][c], encoded_windows[r][c]))
        blocks.append(row)
    return frame_records(width, height, blocks, coherence_table, masking_table)


def score_frames(width, height, previous_source, previous_encoded, source, encoded,
                 coherence_table, masking_table):
    """Score a frame from whole pictures of 16W x 16H pixels (lists of rows)."""
    padded_source = pad_frame(previous_source, width, height)
    padded_encoded = pad_frame(previous_encoded, width, height)
    source_windows = []
    encoded_windows = []
    for r in range(height):
        source_windows.append([window_from_strips(strip(padded_source, r, c), strip(padded_source, r, c + 1))
                               for c in range(width)])
        encoded_windows.append([window_from_strips(strip(padded_encoded, r, c), strip(padded_encoded, r, c + 1))
                                for c in range(width)])
    source_blocks = [[block_pixels(source, c, r) for c in range(width)] for r in range(height)]
    encoded_blocks = [[block_pixels(encoded, c, r) for c in range(width)] for r in range(height)]
    return score_frame(width, height, source_windows, encoded_windows, source_blocks, encoded_blocks,
                       coherence_table, masking_table)


# REGISTER VALUES

def frame_size_value(width, height):
    return (height - 1) << 16 | (width - 1)


def table_words(table):
    return [table[4 * k] | table[4 * k + 1] << 8 | table[4 * k + 2] << 16 | table[4 * k + 3] << 24
            for k in range(4)]


def table_from_words(words):
    return [(words[k >> 2] >> (8 * (k & 3))) & 0xFF for k in range(16)]


# SCHEDULE

def pass_count(lanes):
    return -(-OFFSETS // lanes)


def schedule(lanes):
    """Pass table of one search: every pass with its length and the lanes' offsets and taps."""
    passes = []
    for p in range(pass_count(lanes)):
        first = p * lanes
        last = min(first + lanes - 1, OFFSETS - 1)
        y_first = first // STEPS
        y_last = last // STEPS
        lane_list = []
        for lane in range(lanes):
            offset = first + lane
            if offset >= OFFSETS:
                lane_list.append(None)
                continue
            oy, ox = divmod(offset, STEPS)
            lane_list.append({"lane": lane, "offset": offset, "ox": ox, "oy": oy, "tap": oy - y_first})
        passes.append({"pass": p, "length": BLOCK + y_last - y_first,
                       "y_first": y_first, "y_last": y_last, "lanes": lane_list})
    return passes


def search_cycles(lanes):
    return sum(entry["length"] for entry in schedule(lanes))


def block_cycles(lanes):
    """Steady state: two searches and one write bubble for each of the 16 block rows."""
    return 2 * search_cycles(lanes) + BLOCK_BEATS


def fill_order(width, height):
    """Window-fill strips of one frame in stream order, as (type, row, index)."""
    order = []
    for r in range(height):
        for k in range(width + 1):
            order.append(("S", r, k))
            order.append(("E", r, k))
    return order


def row_start_beats(width):
    """Fill beats that must enter between the last search cycle of a row's last block and
    the first search cycle of the next row's first block.

    Fill beats of one type are only written while the other type is searched. The last
    block of a row takes in the next row's source strip 0 during its encoded search, and
    the next row's encoded strip 0 and source strip 1 follow in the stream while no
    search runs."""
    order = fill_order(width, 2)
    taken_in_last_search = order.index(("S", 1, 0))
    needed = order.index(("S", 1, 1))
    return (needed - taken_in_last_search) * STRIP_BEATS


def frame_start_beats():
    """Beats before the first source search: source strip 0, encoded strip 0, source strip 1."""
    return 3 * STRIP_BEATS


def strip_users(sequence, width):
    """Blocks (as raster numbers) that read strip sequence number s of a frame."""
    row, index = divmod(sequence, width + 1)
    users = []
    if index > 0:
        users.append(row * width + index - 1)
    if index < width:
        users.append(row * width + index)
    return users


def simulate_frame(width, height, lanes):
    """Cycle-stepped schedule of one frame with both input streams always valid, credits
    always free and ENABLE set.

    A fill beat is written in the cycle it is taken and a current-block beat one cycle
    after it is taken, so the input-register and pipeline latencies of the RTL are left
    out. Returns the first search cycle and the last search cycle L of every block."""
    lengths = [entry["length"] for entry in schedule(lanes)]
    order = fill_order(width, height)
    strips = height * (width + 1)
    blocks = width * height
    written = {"S": [0] * strips, "E": [0] * strips}
    fill_position = 0
    rows_written = [0] * blocks
    next_beat = 0
    held = None
    first_cycle = [None] * blocks
    last_cycle = [None] * blocks
    block = 0
    phase = "wait_S"
    pass_index = 0
    pass_cycle = 0
    cycle = 0

    def strips_ready(kind, number):
        row, col = divmod(number, width)
        left = row * (width + 1) + col
        return written[kind][left] == STRIP_BEATS and written[kind][left + 1] == STRIP_BEATS

    def search_done(kind, number):
        if number < block:
            return True
        if number > block:
            return False
        return kind == "S" and phase in ("wait_E", "E")

    while block < blocks:
        reading = None
        write_held = False

        # search engine
        if phase == "wait_S":
            previous_done = block == 0 or last_cycle[block - 1] < cycle
            if rows_written[block] == BLOCK_BEATS and strips_ready("S", block) and previous_done:
                phase = "S"
                pass_index = 0
                pass_cycle = 0
        elif phase == "wait_E":
            if strips_ready("E", block):
                phase = "E"
                pass_index = 0
                pass_cycle = 0
        if phase in ("S", "E"):
            if pass_cycle == 0 and held is not None:
                write_held = True
            else:
                reading = phase
                if phase == "S" and pass_index == 0 and pass_cycle == 0:
                    first_cycle[block] = cycle
                pass_cycle += 1
                if pass_cycle == lengths[pass_index]:
                    pass_cycle = 0
                    pass_index += 1
                    if pass_index == len(lengths):
                        if phase == "S":
                            phase = "wait_E"
                        else:
                            last_cycle[block] = cycle
                            block += 1
                            phase = "wait_S"
        elif held is not None:
            write_held = True

        # window fill
        if fill_position < len(order):
            kind, row, index = order[fill_position]
            sequence = row * (width + 1) + index
            slot_free = sequence < 16 or all(search_done(kind, user) for user in strip_users(sequence - 16, width))
            if reading != kind and slot_free:
                written[kind][sequence] += 1
                if written[kind][sequence] == STRIP_BEATS:
                    fill_position += 1

        # current blocks
        if write_held:
            rows_written[held // BLOCK_BEATS] += 1
            held = None
        if held is None and next_beat < blocks * BLOCK_BEATS:
            owner = next_beat // BLOCK_BEATS
            if owner < 4 or (last_cycle[owner - 4] is not None and last_cycle[owner - 4] < cycle):
                held = next_beat
                next_beat += 1
        cycle += 1
    return first_cycle, last_cycle


def frame_figures(width, height, lanes):
    first_cycle, last_cycle = simulate_frame(width, height, lanes)
    intervals = [last_cycle[n] - last_cycle[n - 1] for n in range(1, len(last_cycle))]
    row_starts = [last_cycle[n] - last_cycle[n - 1] for n in range(width, len(last_cycle), width)]
    return {"frame": last_cycle[-1] + 1, "first_search": first_cycle[0],
            "per_block": (last_cycle[-1] - last_cycle[0]) / max(1, len(last_cycle) - 1),
            "steady": max(set(intervals), key=intervals.count) if intervals else None,
            "row_start": max(row_starts) if row_starts else None}


def print_schedule(lanes):
    passes = schedule(lanes)
    print(f"LANES {lanes}: {len(passes)} passes per search")
    print(f"{'pass':>4} {'len':>4} {'rows':>7}  lanes (offset ox,oy tap)")
    for entry in passes:
        active = [lane for lane in entry["lanes"] if lane]
        text = " ".join(f"{lane['lane']}:{lane['ox']},{lane['oy']}t{lane['tap']}" for lane in active)
        rows = f"{entry['y_first']}..{entry['y_last']}"
        print(f"{entry['pass']:>4} {entry['length']:>4} {rows:>7}  {text}")
    print(f"search cycles per search {search_cycles(lanes)}")
    print(f"write bubbles per block {BLOCK_BEATS}")
    print(f"cycles per block (steady state) {block_cycles(lanes)}")
    print(f"row-start refill {row_start_beats(240)} cycles with no search")
    print(f"frame-start fill {frame_start_beats()} beats")
    figures = frame_figures(40, 3, lanes)
    print(f"frame of 40 x 3 blocks: {figures['frame']} cycles to the last search cycle, "
          f"{figures['per_block']:.1f} per block from the first block's L, "
          f"steady {figures['steady']}, row start {figures['row_start']}")


# CASE FILES

def read_mem(path):
    words = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//")[0].strip()
            if text:
                words.append(int(text, 16))
    return words


def split_pixels(word, count):
    return [(word >> (8 * j)) & 0xFF for j in range(count)]


def load_case(directory, name):
    config = read_mem(os.path.join(directory, f"{name}.cfg.mem"))
    fill = read_mem(os.path.join(directory, f"{name}.win.mem"))
    current = read_mem(os.path.join(directory, f"{name}.cur.mem"))
    expected = read_mem(os.path.join(directory, f"{name}.rec.mem"))
    frames = []
    for f in range(config[0]):
        words = config[1 + 10 * f:11 + 10 * f]
        frames.append({"width": (words[0] & 0xFF) + 1, "height": ((words[0] >> 16) & 0xFF) + 1,
                       "coherence": table_from_words(words[1:5]),
                       "masking": table_from_words(words[5:9]), "score": words[9]})
    return frames, fill, current, expected


def case_records(frames, fill, current):
    """Recompute every record of a case from its stream files alone."""
    fill_position = 0
    current_position = 0
    results = []
    for frame in frames:
        width = frame["width"]
        height = frame["height"]
        source_windows = []
        encoded_windows = []
        for r in range(height):
            strips = {"S": [], "E": []}
            for k in range(width + 1):
                for kind in ("S", "E"):
                    beats = fill[fill_position:fill_position + STRIP_BEATS]
                    fill_position += STRIP_BEATS
                    strips[kind].append([split_pixels(beat, BLOCK) for beat in beats])
            source_windows.append([window_from_strips(strips["S"][c], strips["S"][c + 1]) for c in range(width)])
            encoded_windows.append([window_from_strips(strips["E"][c], strips["E"][c + 1]) for c in range(width)])
        source_blocks = [[None] * width for _ in range(height)]
        encoded_blocks = [[None] * width for _ in range(height)]
        for r in range(height):
            for c in range(width):
                beats = current[current_position:current_position + BLOCK_BEATS]
                current_position += BLOCK_BEATS
                source_blocks[r][c] = [split_pixels(beat, BLOCK) for beat in beats]
                encoded_blocks[r][c] = [split_pixels(beat >> 128, BLOCK) for beat in beats]
        records, score, details = score_frame(width, height, source_windows, encoded_windows,
                                              source_blocks, encoded_blocks,
                                              frame["coherence"], frame["masking"])
        results.append((records, score, details))
    if fill_position != len(fill) or current_position != len(current):
        raise ValueError(f"stream length mismatch: fill {fill_position}/{len(fill)}, "
                         f"current {current_position}/{len(current)}")
    return results


def print_details(name, results):
    columns = ("c", "r", "Ss", "sx", "sy", "Se", "ex", "ey", "A", "P", "N", "m", "h", "E")
    for index, (_, score, details) in enumerate(results):
        print(f"{name} frame {index}: score {score}")
        print(" ".join(f"{column:>8}" for column in columns))
        for block in details:
            print(" ".join(f"{block[column]:>8}" for column in columns))


def check_case(directory, name, detail=False):
    frames, fill, current, expected = load_case(directory, name)
    results = case_records(frames, fill, current)
    if detail:
        print_details(name, results)
    computed = []
    failures = 0
    for frame, (records, score, _) in zip(frames, results):
        computed.extend(stream_word(*record) for record in records)
        if score != frame["score"]:
            print(f"{name}: frame score {score:#x}, file has {frame['score']:#x}")
            failures += 1
    if len(computed) != len(expected):
        print(f"{name}: {len(computed)} records computed, file has {len(expected)}")
        failures += 1
    for index, (got, want) in enumerate(zip(computed, expected)):
        if got != want:
            print(f"{name}: record {index}: computed {got:017x}, file has {want:017x}")
            failures += 1
            if failures > 10:
                break
    print(f"{name}: {len(frames)} frames, {len(computed)} records, {'PASS' if failures == 0 else 'FAIL'}")
    return failures == 0


# SELF-TEST

def check_schedule(lanes, passes):
    errors = []
    seen = [0] * OFFSETS
    for entry in passes:
        if not 16 <= entry["length"] <= 18:
            errors.append(f"LANES {lanes} pass {entry['pass']}: length {entry['length']}")
        for lane in entry["lanes"]:
            if lane is None:
                continue
            if not 0 <= lane["offset"] < OFFSETS:
                errors.append(f"LANES {lanes} pass {entry['pass']}: offset {lane['offset']}")
                continue
            seen[lane["offset"]] += 1
            if not 0 <= lane["tap"] <= 2:
                errors.append(f"LANES {lanes} pass {entry['pass']} lane {lane['lane']}: tap {lane['tap']}")
            if lane["tap"] + BLOCK > entry["length"]:
                errors.append(f"LANES {lanes} pass {entry['pass']} lane {lane['lane']}: "
                              f"tap {lane['tap']} runs past the pass")
            if lane["oy"] * STEPS + lane["ox"] != lane["offset"] or lane["ox"] >= STEPS:
                errors.append(f"LANES {lanes} pass {entry['pass']} lane {lane['lane']}: bad ox, oy")
    for offset, count in enumerate(seen):
        if count != 1:
            errors.append(f"LANES {lanes}: offset {offset} searched {count} times")
    return errors


def self_test():
    errors = []

    # schedule for every legal lane count
    for lanes in range(LANES_MIN, LANES_MAX + 1):
        errors += check_schedule(lanes, schedule(lanes))
    fixed = {17: 272, 18: 288}
    for lanes, cycles in fixed.items():
        if search_cycles(lanes) != cycles:
            errors.append(f"LANES {lanes}: search cycles differ from {cycles}")

    # frame timing follows the pass table
    for lanes in (LANES_MIN, 18, LANES_MAX):
        figures = frame_figures(6, 2, lanes)
        if figures["steady"] != block_cycles(lanes):
            errors.append(f"LANES {lanes}: simulated block interval {figures['steady']}, "
                          f"expected {block_cycles(lanes)}")

    # structural error bounds
    rng = random.Random(7)
    trials = [([[255] * 16 for _ in range(16)], [[0] * 16 for _ in range(16)]),
              ([[0] * 16 for _ in range(16)], [[255] * 16 for _ in range(16)]),
              ([[(x + y) % 2 * 255 for x in range(16)] for y in range(16)],
               [[(x + y + 1) % 2 * 255 for x in range(16)] for y in range(16)])]
    for _ in range(200):
        source = [[rng.randrange(256) for _ in range(16)] for _ in range(16)]
        encoded = [[min(255, max(0, s + rng.randint(-60, 60))) for s in row] for row in source]
        trials.append((source, encoded))
    for source, encoded in trials:
        result = structural_error(source, encoded)
        for part in result["parts"]:
            if part["A"] < 0 or abs(part["D"]) > 16320 or part["Q"] >= 1 << 22 or part["P"] >= 1 << 22:
                errors.append(f"structural part out of range: {part}")
        if not 0 <= result["N"] < 65536 or result["A"] >= 1 << 24 or result["P"] >= 1 << 24:
            errors.append(f"structural totals out of range: A {result['A']} N {result['N']}")

    # strip geometry against the padded frame
    frame = [[rng.randrange(256) for _ in range(3 * BLOCK)] for _ in range(2 * BLOCK)]
    padded = pad_frame(frame, 3, 2)
    for r in range(2):
        for c in range(3):
            window = window_from_strips(strip(padded, r, c), strip(padded, r, c + 1))
            for i in range(WINDOW):
                for j in range(WINDOW):
                    y = min(max(BLOCK * r - RANGE + i, 0), 2 * BLOCK - 1)
                    x = min(max(BLOCK * c - RANGE + j, 0), 3 * BLOCK - 1)
                    if window[i][j] != frame[y][x]:
                        errors.append(f"window ({c}, {r}) pixel ({j}, {i}) differs from the frame")
    block = block_pixels(frame, 1, 1)
    window = window_from_strips(strip(padded, 1, 1), strip(padded, 1, 2))
    if search(block, window) != (0, 0, 0):
        errors.append("a block of random pixels is not found at vector (0, 0) in its own frame")

    # tie rule on a flat block
    flat_block = [[90] * 16 for _ in range(16)]
    flat_window = [[90] * 32 for _ in range(32)]
    if best_match(sad_table(flat_block, flat_window)) != (0, -RANGE, -RANGE):
        errors.append("flat block does not resolve to offset 0")
    shifted = [[93] * 16 for _ in range(16)]
    if best_match(sad_table(shifted, flat_window)) != (768, -RANGE, -RANGE):
        errors.append("flat block with a DC shift does not resolve to offset 0")
    sads = [500] * OFFSETS
    sads[200] = 499
    sads[250] = 499
    if best_match(sads) != (499,) + offset_vector(200):
        errors.append("equal minima do not resolve to the smaller offset")

    # indices and weighting
    if masking_index(65280, -8, 8) != 15 or masking_index(4095, 1, 0) != 0:
        errors.append("masking index saturation")
    if coherence_index((8, 8), (-8, -8), [(8, 8)]) != 15 or coherence_index((1, 1), (1, 1), []) != 0:
        errors.append("coherence index limits")
    if weighted_error(65535, 255, 255) != E_MAX or weighted_error(4096, 64, 64) != 4096:
        errors.append("weighted error scaling")
    candidates = candidate_errors(30000, 200, RESET_COHERENCE)
    if any(candidates[k] != weighted_error(30000, 200, RESET_COHERENCE[k]) for k in range(16)):
        errors.append("candidate errors differ from the direct product")

    # record packing
    word = block_record_word(65535, 255, 255, -8, 8, 8, -8, 15, 15)
    fields = unpack_block_record(word)
    if (fields["E"], fields["c"], fields["r"], fields["sx"], fields["sy"], fields["ex"], fields["ey"],
            fields["h"], fields["m"], fields["zero"]) != (65535, 255, 255, -8, 8, 8, -8, 15, 15, 0):
        errors.append("block record fields do not round-trip")
    if tile_record_word(0xFFFFF, 63, 63, 16) != 0x0010_3F3F_000F_FFFF:
        errors.append("tile record layout")
    if table_from_words(table_words(RESET_MASKING)) != RESET_MASKING:
        errors.append("weight table packing")
    return errors


def main():
    parser = argparse.ArgumentParser(description="Dravite-VQE reference model")
    parser.add_argument("--self-test", action="store_true")
    parser.add_argument("--schedule", type=int, metavar="LANES")
    parser.add_argument("--case", action="append", metavar="NAME", default=[])
    parser.add_argument("--detail", action="store_true", help="print every block's intermediate values")
    parser.add_argument("--cases-dir", default=os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                                            "..", "tests", "cases"))
    arguments = parser.parse_args()
    status = 0
    if arguments.schedule is not None:
        if not LANES_MIN <= arguments.schedule <= LANES_MAX:
            print(f"LANES must be {LANES_MIN}..{LANES_MAX}")
            return 2
        print_schedule(arguments.schedule)
    if arguments.self_test:
        errors = self_test()
        for error in errors:
            print(f"FAIL {error}")
        print(f"self-test: {'FAIL' if errors else 'PASS'} ({len(errors)} errors)")
        status |= bool(errors)
    for name in arguments.case:
        if not check_case(arguments.cases_dir, name, arguments.detail):
            status = 1
    if arguments.schedule is None and not arguments.self_test and not arguments.case:
        parser.print_help()
    return status


if __name__ == "__main__":
    sys.exit(main())
