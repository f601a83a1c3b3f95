#!/usr/bin/env python3
import argparse
import os
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import castlegar_model as model
import numpy as np

WIDTH = model.WIDTH
HEIGHT = model.HEIGHT
TILES_PER_ROW = WIDTH // model.TILE_WIDTH
BEATS_PER_TILE_ROW = WIDTH
BEATS_PER_FRAME = WIDTH * HEIGHT // model.TILE_HEIGHT


# SCENE

def texture(rng, rows, columns):
    noise = rng.normal(0.0, 1.0, (rows + 4, columns + 4))
    kernel = np.array([1, 4, 6, 4, 1]) / 16
    smooth = sum(kernel[i] * noise[i:i + rows, :] for i in range(5))
    smooth = sum(kernel[i] * smooth[:, i:i + columns] for i in range(5))
    image = 128 + 45 * smooth / smooth.std() + rng.normal(0.0, 3.0, (rows, columns))
    return np.clip(np.rint(image), 0, 255).astype(np.uint8)


def region_disparity(rng, column_offsets=(0, 0, 0, 0)):
    base = rng.integers(0, 16, (HEIGHT // 24 + 1, WIDTH // 40 + 1))
    y, x = np.mgrid[0:HEIGHT, 0:WIDTH]
    return (base[y // 24, x // 40] + np.array(column_offsets)[x % 4]) % 16


def stereo_pair(rng, disparity):
    # Forward warp of the left image, nearer surfaces win, holes keep a texture of their own
    left = texture(rng, HEIGHT, WIDTH)
    right = texture(rng, HEIGHT, WIDTH)
    written = np.full((HEIGHT, WIDTH), -1)
    for x in range(WIDTH):
        target = x - disparity[:, x]
        rows = np.nonzero(target >= 0)[0]
        columns = target[rows]
        nearer = disparity[rows, x] > written[rows, columns]
        right[rows[nearer], columns[nearer]] = left[rows[nearer], x]
        written[rows[nearer], columns[nearer]] = disparity[rows[nearer], x]
    return left, right


def scene(seed, column_offsets=(0, 0, 0, 0)):
    rng = np.random.default_rng(seed)
    return stereo_pair(rng, region_disparity(rng, column_offsets))


# STREAM

class Stream:
    def __init__(self, seed):
        self.records = []
        self.rng = np.random.default_rng(seed)

    def parameters(self, slope, trunc, cost_scale, cost_cap):
        self.records.append(model.parameter_record(
            model.Parameters(slope, trunc, cost_scale, cost_cap)))

    def enable(self, value):
        self.records.append(model.enable_record(value))

    def idle(self, cycles):
        self.records.append(model.idle_record(cycles))

    def line(self, left, right, frame_start=False, length=WIDTH, both_flags=False, gap=0):
        # pixels past the end of the image row are random, so that taking one shows
        extra = self.rng.integers(0, 256, (max(length - WIDTH, 0), 2))
        for x in range(length):
            if x < WIDTH:
                pair = (int(left[x]), int(right[x]))
            else:
                pair = (int(extra[x - WIDTH, 0]), int(extra[x - WIDTH, 1]))
            first = x == 0
            self.records.append(model.pixel_record(
                pair[0], pair[1], frame_start and first, first and (both_flags or not frame_start)))
            if gap:
                self.idle(gap)

    def frame(self, left, right, rows, lengths=None, after_line=None):
        lengths = lengths or {}
        for row in range(rows):
            if row < HEIGHT:
                left_row = left[row]
                right_row = right[row]
            else:
                left_row = self.rng.integers(0, 256, WIDTH)
                right_row = self.rng.integers(0, 256, WIDTH)
            self.line(left_row, right_row, frame_start=row == 0, length=lengths.get(row, WIDTH))
            if after_line:
                after_line(row)

    def junk(self, beats):
        data = self.rng.integers(0, 256, (beats, 2))
        for index in range(beats):
            self.records.append(model.pixel_record(int(data[index, 0]), int(data[index, 1]),
                                                   False, index % 100 == 0))


# CASES

def case_workload():
    left, right = scene(101, column_offsets=(0, 3, 6, 9))
    stream = Stream(1)
    stream.enable(1)
    stream.frame(left, right, 17, after_line=lambda row: stream.idle(200) if row % 4 == 3 else None)

    def check(beats):
        tiles = np.array([beat & 0xFFFFFFFF for beat in beats]).reshape(-1, 4)
        distinct = sum(len(set(tile)) == 4 for tile in tiles)
        reversed_differs = sum(tile[0] != tile[3] or tile[1] != tile[2] for tile in tiles)
        assert reversed_differs > len(tiles) // 2, "too few tiles show the beat order"
        return [f"Tiles with four different beats: {distinct} of {len(tiles)}.",
                f"Tiles whose beats differ from the reversed order: {reversed_differs} of {len(tiles)}."]

    about = ["One frame start and rows 0 to 16 of a textured stereo pair with default",
             "parameters. The disparity differs in each of the four columns of a tile",
             "and between regions of 40 x 24 pixels. Tile rows 0 and 1 are produced, so",
             "the messages from the tile row above are used in tile row 1. Idle gaps of",
             "200 cycles follow every fourth line."]
    return stream.records, 2 * BEATS_PER_TILE_ROW, about, check


WRAP_TILES = range(4, TILES_PER_ROW, 8)


def case_wrap():
    left, right = scene(102)
    left = left.copy()
    right = right.copy()

    # Flat patches give column 0 of these tiles the same cost for every label,
    # so only its messages decide it.
    for tile in WRAP_TILES:
        x = tile * model.TILE_WIDTH
        left[:, x - 1:x + 2] = 128
        right[:, x - 17:x + 2] = 128

    stream = Stream(2)
    stream.enable(1)
    stream.frame(left, right, 9)

    def check(beats):
        unwrapped, _ = model.simulate(stream.records, wrap=False)
        changed = [tile for tile in WRAP_TILES
                   if beats[4 * tile] & 0xFFFFFFFF != unwrapped[4 * tile] & 0xFFFFFFFF]
        assert len(changed) * 10 >= 8 * len(WRAP_TILES), \
            f"wrap changes column 0 of only {len(changed)} tiles"
        differing = sum((beats[4 * tile] ^ unwrapped[4 * tile]) & 0xFFFFFFFF != 0
                        for tile in range(TILES_PER_ROW))
        return [f"With the wrap forced to zero, column 0 of {len(changed)} of the",
                f"{len(WRAP_TILES)} flat-patch tiles decides differently ({differing} tiles differ",
                "in column 0 over the whole tile row)."]

    about = ["Rows 0 to 8, so tile row 0 only. Column 0 of tiles "
             f"{', '.join(str(tile) for tile in WRAP_TILES)}",
             "sits on a flat patch in both images, where every label costs the same. Its",
             "decision then comes from the left messages copied from column 3 of the",
             "tile before."]
    return stream.records, BEATS_PER_TILE_ROW, about, check


PARAMS_FIRST = (1, 15, 2, 15)
PARAMS_EARLY = (0, 0, 0, 0)
PARAMS_MIDDLE = (5, 9, 3, 13)
PARAMS_LAST = (15, 15, 15, 15)


def case_params():
    stream = Stream(3)
    stream.enable(1)
    stream.parameters(*PARAMS_FIRST)

    left, right = scene(103)
    stream.line(left[0], right[0], frame_start=True)
    stream.parameters(*PARAMS_EARLY)
    for row in range(1, HEIGHT):
        if row == 120:
            stream.parameters(*PARAMS_MIDDLE)
        stream.line(left[row], right[row])

    left, right = scene(104)
    stream.frame(left, right, HEIGHT)
    stream.parameters(*PARAMS_EARLY)
    stream.parameters(*PARAMS_LAST)

    left, right = scene(105)
    stream.frame(left, right, 17)

    def check(beats):
        frames = model.assemble_frames(stream.records)
        captured = [(p.slope, p.trunc, p.cost_scale, p.cost_cap)
                    for p in (frame.parameters for frame in frames)]
        assert captured == [PARAMS_FIRST, PARAMS_MIDDLE, PARAMS_LAST], captured

        # Moving the mid-frame write ahead of the frame must change frame 1.
        moved = list(stream.records)
        write = model.parameter_record(model.Parameters(*PARAMS_MIDDLE))
        moved.remove(write)
        moved.insert(moved.index(model.parameter_record(model.Parameters(*PARAMS_FIRST))) + 1,
                     write)
        early, _ = model.simulate(moved)
        changed = sum(a != b for a, b in zip(early[:BEATS_PER_FRAME], beats[:BEATS_PER_FRAME]))
        assert changed * 20 > BEATS_PER_FRAME, "the mid-frame write would not show"
        return [f"Applied too early, the write at row 120 would change {changed} of the",
                f"{BEATS_PER_FRAME} beats of frame 1."]

    about = ["Three frames. Frame 1 uses slope 1, trunc 15, cost_scale 2, cost_cap 15,",
             "written before its frame start. Two writes arrive during frame 1, one",
             "right after the frame-start beat (all zero) and one before row 120",
             "(slope 5, trunc 9, cost_scale 3, cost_cap 13). Frame 1 must keep its own",
             "set and frame 2 takes the last write. Between frames 2 and 3 an all-zero",
             "set is written and then replaced by the largest values (15 for every",
             "field), which frame 3 uses for rows 0 to 16 (tile rows 0 and 1)."]
    return stream.records, 2 * BEATS_PER_FRAME + 2 * BEATS_PER_TILE_ROW, about, check


ERROR_LENGTHS = {0: 319, 1: 321, 2: 640, 9: 1, 100: 319, 150: 640, 238: 321, 239: 319}


def case_errors():
    stream = Stream(4)
    stream.enable(1)
    stream.junk(700)
    stream.idle(50)

    left, right = scene(106)
    stream.frame(left, right, HEIGHT + 10, lengths=ERROR_LENGTHS)
    stream.idle(50)

    left, right = scene(107)
    stream.line(left[0], right[0], frame_start=True, both_flags=True)
    for row in range(1, 17):
        stream.line(left[row], right[row])

    def check(beats):
        frames = model.assemble_frames(stream.records)
        assert [len(frame.lines) for frame in frames] == [HEIGHT, 17]
        return []

    about = ["700 beats without a frame start (a line start every 100 beats), which must",
             "be dropped. Frame 1 has 250 lines, of which lines 240 to 249 must be",
             "dropped, and lines of unusual length: "
             + ", ".join(f"row {row} {length}" for row, length in ERROR_LENGTHS.items()) + ".",
             "Short lines are completed with their last pixel, pixels past 320 are",
             "random and dropped. Row 239 is short and completed by the line start of",
             "the first extra line. Frame 2 starts with frame start and line start both",
             "set, and gives rows 0 to 16 (tile rows 0 and 1)."]
    return stream.records, BEATS_PER_FRAME + 2 * BEATS_PER_TILE_ROW, about, check


EARLY_ROWS = (100, 239)


def case_early_frame():
    stream = Stream(5)
    stream.enable(1)
    for seed, rows in zip((108, 109), EARLY_ROWS):
        left, right = scene(seed)
        stream.frame(left, right, rows)
    left, right = scene(110)
    stream.frame(left, right, 9)

    def check(beats):
        frames = model.assemble_frames(stream.records)
        assert [len(frame.lines) for frame in frames] == [HEIGHT, HEIGHT, 9]
        return []

    about = ["Frame 1 ends after rows 0 to 99 and frame 2 after rows 0 to 238, each by the",
             "next frame start. Both are completed with copies of their last line and",
             "produce whole frames. Frame 3 gives rows 0 to 8 (tile row 0). Early ends",
             "after 1 and 8 rows are left out to keep the case at about two frames."]
    return stream.records, 2 * BEATS_PER_FRAME + BEATS_PER_TILE_ROW, about, check


def case_disable():
    stream = Stream(6)
    left, right = scene(111)
    stream.frame(left, right, 12)
    stream.enable(0)
    stream.frame(right, left, 5)
    stream.enable(1)

    left, right = scene(112)
    stream.frame(left, right, HEIGHT, after_line=lambda row: stream.enable(0) if row == 50 else None)

    stream.frame(right, left, 20, after_line=lambda row: stream.enable(1) if row == 10 else None)

    left, right = scene(113)
    stream.frame(left, right, 9)

    def check(beats):
        frames = model.assemble_frames(stream.records)
        assert [len(frame.lines) for frame in frames] == [HEIGHT, 9]
        return []

    about = ["Enable is left at its reset value 0 for frame 1 (12 rows) and written 0 for",
             "frame 2 (5 rows), so both are dropped. Frame 3 is accepted, enable is",
             "cleared after its row 50, and the frame must still finish (all 240 rows).",
             "Frame 4 (20 rows) starts while enable is 0 and stays dropped although",
             "enable is set again after its row 10. Frame 5 is accepted and gives rows 0",
             "to 8 (tile row 0)."]
    return stream.records, BEATS_PER_FRAME + BEATS_PER_TILE_ROW, about, check


MESSAGES_PARAMS = (1, 10, 2, 15)
MESSAGES_ODD_PARAMS = (3, 9, 3, 13)
MESSAGES_FLAT_PARAMS = (0, 15, 1, 15)
MESSAGES_STEEP_PARAMS = (6, 15, 3, 13)

# Row 16 waits until tile row 0 is done: the first tile starts once rows 0 to 8 are in, and a
# tile takes 425 cycles at full rate (specification, Sequencer). It then comes at the sensor's
# pace of 14 core cycles a pixel, slower than the engine.
STEEP_ROW_WAIT = 9 * WIDTH + TILES_PER_ROW * 425 + 1000 - 16 * WIDTH
SENSOR_GAP = 13


def message_pair(seed, lowest):
    # Blocks of five disparities from the lowest with a noisy right image and flat patches in
    # the left one, so that many decisions rest on the messages.
    rng = np.random.default_rng(seed)
    blocks = rng.integers(lowest, lowest + 5, (HEIGHT // 8 + 1, WIDTH // 8 + 1))
    y, x = np.mgrid[0:HEIGHT, 0:WIDTH]
    left, right = stereo_pair(rng, blocks[y // 8, x // 8])
    right = np.clip(right + rng.normal(0.0, 10.0, right.shape), 0, 255).astype(np.uint8)
    patches = rng.random((HEIGHT // 4 + 1, WIDTH // 4 + 1)) < 0.4
    left = np.where(patches[y // 4, x // 4], 128, left).astype(np.uint8)
    return left, right


def messages_case(seed, params, lowest=9):
    left, right = message_pair(seed, lowest)

    stream = Stream(seed)
    stream.parameters(*params)
    stream.enable(1)
    stream.frame(left, right, 9)

    def check(beats):
        reset_smoothing = list(stream.records)
        reset_smoothing[0] = model.parameter_record(model.Parameters(2, 6, *params[2:]))
        other, _ = model.simulate(reset_smoothing)
        changed = sum(a != b for a, b in zip(other, beats))
        assert changed * 2 > len(beats), "slope and trunc barely change the decisions"
        return [f"With the reset values of slope and trunc, {changed} of the {len(beats)} beats",
                "differ."]

    slope, trunc, scale, cap = params
    about = [f"Rows 0 to 8 (tile row 0) with slope {slope}, trunc {trunc}, cost_scale {scale} and",
             f"cost_cap {cap}. The disparity is {lowest} to {lowest + 4} in blocks of 8 x 8 pixels, the right",
             "image has noise of 10 grey levels, and 40% of the left image is flat in",
             "patches of 4 x 4 pixels, so that many decisions rest on the messages."]
    return stream.records, BEATS_PER_TILE_ROW, about, check


def case_messages():
    # Slope 1 and trunc 10 give messages with long ramps in the upper labels, where a fault in
    # one prefix step or lane changes a decision.
    return messages_case(820, MESSAGES_PARAMS)


def case_messages_flat():
    # Slope 0 makes every message flat, so a prefix step that wrongly loses its compare leaves
    # a label above the minimum. Disparities up to 15 make the top labels win.
    return messages_case(822, MESSAGES_FLAT_PARAMS, lowest=11)


def case_messages_odd():
    # Odd slope, trunc and scale set the low bits that the even values of the other cases leave
    # at 0, in the step limits, the clamp and the cost table.
    return messages_case(821, MESSAGES_ODD_PARAMS)


def stale_above_changes(left, right, params, columns):
    # Pixels of tiles (1, 0) and (1, 1) that change when the given columns of tile (1, 0) start
    # with zero messages from above, as they do when their next-tile words land too late.
    slope, trunc, scale, cap = params
    cost = model.data_cost(left[:17], right[:17], scale, cap)
    no_above = np.zeros((model.TILE_WIDTH, model.LABELS), dtype=np.int32)
    no_left = np.zeros((model.TILE_HEIGHT, model.LABELS), dtype=np.int32)

    def tile(row, column, above, left_messages):
        y = row * model.TILE_HEIGHT
        x = column * model.TILE_WIDTH
        decision, down, wrap = model.run_tiles(cost[None, y:y + model.TILE_HEIGHT, x:x + model.TILE_WIDTH],
                                               above[None], left_messages[None], [slope], [trunc])
        return decision[0], down[0], wrap[0]

    _, down_first, wrap_first = tile(0, 0, no_above, no_left)
    _, down_second, _ = tile(0, 1, no_above, wrap_first)
    stale = down_first.copy()
    stale[columns] = 0
    changed = 0
    results = [tile(1, 0, above, no_left) for above in (down_first, stale)]
    changed += int((results[0][0] != results[1][0]).sum())
    second = [tile(1, 1, down_second, result[2])[0] for result in results]
    changed += int((second[0] != second[1]).sum())
    return changed


def case_messages_steep():
    # Slope 6 gives step limits with bit 2 clear, which trunc 15 lets the label values pass.
    # Disparities of 11 to 15 put the minima among the top labels.
    left, right = message_pair(838, 11)
    stream = Stream(838)
    stream.parameters(*MESSAGES_STEEP_PARAMS)
    stream.enable(1)
    stream.frame(left, right, 16)
    stream.idle(STEEP_ROW_WAIT)
    stream.line(left[16], right[16], gap=SENSOR_GAP)

    def check(beats):
        reset_smoothing = list(stream.records)
        reset_smoothing[0] = model.parameter_record(model.Parameters(2, 6, *MESSAGES_STEEP_PARAMS[2:]))
        other, _ = model.simulate(reset_smoothing)
        changed = sum(a != b for a, b in zip(other, beats))
        assert changed * 2 > len(beats), "slope and trunc barely change the decisions"
        below = list(stream.records)
        below[0] = model.parameter_record(model.Parameters(5, *MESSAGES_STEEP_PARAMS[1:]))
        gentler, _ = model.simulate(below)
        moved = sum(a != b for a, b in zip(gentler, beats))
        assert moved > 0, "slope 5 gives the same beats"
        late_three = stale_above_changes(left, right, MESSAGES_STEEP_PARAMS, [3])
        late_two = stale_above_changes(left, right, MESSAGES_STEEP_PARAMS, [2, 3])
        assert late_three > 0 and late_two > 0, "tile (1, 0) does not show late messages from above"
        return [f"With the reset values of slope and trunc, {changed} of the {len(beats)} beats",
                f"differ, and with slope 5 {moved}. With zero messages from above in column 3",
                f"of tile (1, 0), {late_three} pixels of tiles (1, 0) and (1, 1) differ, and {late_two}",
                "with zero messages in columns 2 and 3."]

    slope, trunc, scale, cap = MESSAGES_STEEP_PARAMS
    about = [f"Rows 0 to 16 (tile rows 0 and 1) with slope {slope}, trunc {trunc}, cost_scale {scale} and",
             f"cost_cap {cap}. The disparity is 11 to 15 in blocks of 8 x 8 pixels, the right",
             "image has noise of 10 grey levels, and 40% of the left image is flat in",
             "patches of 4 x 4 pixels. Rows 0 to 15 come at full rate. An idle gap of",
             f"{STEEP_ROW_WAIT} cycles holds row 16 back until tile row 0 is done, and row 16 then",
             f"comes with {SENSOR_GAP} idle cycles after each pixel, so the first tile of tile row 1",
             "starts as soon as its row and its messages from above are in."]
    return stream.records, 2 * BEATS_PER_TILE_ROW, about, check


EARLY_WRITTEN = (15, 15, 15, 15)
EARLY_RESET = (2, 6, 1, 15)
SWEEP_BEATS = 8


def case_early_rows():
    stream = Stream(7)
    stream.enable(1)
    left, right = message_pair(119, 0)
    stream.parameters(*EARLY_WRITTEN)
    stream.frame(left, right, 1)
    stream.parameters(*EARLY_RESET)
    stream.frame(left, right, 1)

    left, right = scene(115)
    stream.frame(left, right, 8)
    left, right = scene(116)
    stream.frame(left, right, 9)

    def check(beats):
        frames = model.assemble_frames(stream.records)
        assert [len(frame.lines) for frame in frames] == [HEIGHT, HEIGHT, HEIGHT, 9]
        # The reset sweep tells the two sets apart by the first beats of frames 1 and 2.
        first = beats[:SWEEP_BEATS]
        second = beats[BEATS_PER_FRAME:BEATS_PER_FRAME + SWEEP_BEATS]
        differing = sum(a != b for a, b in zip(first, second))
        assert differing * 2 >= SWEEP_BEATS, "the two parameter sets barely differ in the first tiles"
        return [f"Frames 1 and 2 differ only in their parameter sets, and {differing} of their",
                f"first {SWEEP_BEATS} beats differ."]

    about = ["Frame 1 (15 for every parameter) and frame 2 (the reset set) each end after",
             "row 0 of the same image, a noisy pair with flat patches and disparities of 0",
             "to 4. Frame 3 ends after rows 0 to 7 of a textured pair. Each is completed",
             "with copies of its last line and produces a whole frame. Frame 4 gives rows",
             "0 to 8 (tile row 0)."]
    return stream.records, 3 * BEATS_PER_FRAME + BEATS_PER_TILE_ROW, about, check


CASES = {
    "workload": case_workload,
    "wrap": case_wrap,
    "params": case_params,
    "errors": case_errors,
    "early_frame": case_early_frame,
    "early_rows": case_early_rows,
    "disable": case_disable,
    "messages": case_messages,
    "messages_odd": case_messages_odd,
    "messages_flat": case_messages_flat,
    "messages_steep": case_messages_steep,
}


# OUTPUT

def write_stream(path, records, name):
    with open(path, "w") as output:
        output.write(f"// Generated by model/gen_cases.py (case {name}), do not edit\n")
        for word in records:
            output.write(f"{word:05x}\n")


def write_info(path, name, records, beats, about, notes):
    kinds = [word >> 18 for word in records]
    frames = model.assemble_frames(records)
    lines = [f"Case {name}, generated by model/gen_cases.py.", ""]
    lines += about + [""]
    lines += [f"Records: {len(records)} ({kinds.count(model.KIND_PIXEL)} pixel beats, "
              f"{kinds.count(model.KIND_PARAMETERS)} parameter writes, "
              f"{kinds.count(model.KIND_ENABLE)} enable writes, "
              f"{kinds.count(model.KIND_IDLE)} idle records).",
              f"Frames accepted: {len(frames)}, complete rows "
              + ", ".join(str(len(frame.lines)) for frame in frames) + ".",
              f"Expected depth beats: {len(beats)} "
              f"({sum(beat >> 32 for beat in beats)} with frame_start)."]
    lines += notes
    with open(path, "w") as output:
        output.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Write the test cases and their expected output")
    parser.add_argument("--out", default=os.path.join(model.REPOSITORY, "tests", "cases"),
                        help="folder that receives one sub-folder per case")
    parser.add_argument("cases", nargs="*", help="cases to write (default: all)")
    arguments = parser.parse_args()
    unknown = set(arguments.cases) - set(CASES)
    if unknown:
        parser.error(f"unknown case {', '.join(sorted(unknown))}")

    for name in arguments.cases or CASES:
        records, beat_count, about, check = CASES[name]()
        folder = os.path.join(arguments.out, name)
        os.makedirs(folder, exist_ok=True)
        stream_path = os.path.join(folder, "stream.hex")
        write_stream(stream_path, records, name)

        start = time.monotonic()
        beats, _ = model.simulate(model.read_hex(stream_path))
        seconds = time.monotonic() - start
        if len(beats) != beat_count:
            raise SystemExit(f"{name}: {len(beats)} depth beats, the case is built for {beat_count}")
        notes = check(beats)

        model.write_expect(os.path.join(folder, "expect.hex"), beats,
                           f"tests/cases/{name}/stream.hex")
        write_info(os.path.join(folder, "info.txt"), name, records, beats, about, notes)
        pixel_beats = sum(1 for word in records if word >> 18 == model.KIND_PIXEL)
        print(f"{name}: {len(records)} records, {pixel_beats} pixel beats, "
              f"{len(beats)} depth beats, model {seconds:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
