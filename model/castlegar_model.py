#!/usr/bin/env python3
import argparse
import os
import sys
import time
from dataclasses import dataclass

# numpy must not start thread pools of its own next to the simulations
for variable in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(variable, "1")

import numpy as np

# FRAME AND TILE GEOMETRY
WIDTH = 320
HEIGHT = 240
LABELS = 16
TILE_HEIGHT = 8
TILE_WIDTH = 4
PHASES = 16
SATURATION = 15

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


@dataclass(frozen=True)
class Parameters:
    slope: int
    trunc: int
    cost_scale: int
    cost_cap: int


RESET_PARAMETERS = Parameters(slope=2, trunc=6, cost_scale=1, cost_cap=15)

# STREAM RECORDS
KIND_PIXEL = 0
KIND_PARAMETERS = 1
KIND_ENABLE = 2
KIND_IDLE = 3


def pixel_record(left, right, frame_start=False, line_start=False):
    return (int(frame_start) << 17) | (int(line_start) << 16) | (left << 8) | right


def parameter_record(parameters):
    return ((KIND_PARAMETERS << 18) | (parameters.slope << 12) | (parameters.trunc << 8)
            | (parameters.cost_scale << 4) | parameters.cost_cap)


def enable_record(enable):
    return (KIND_ENABLE << 18) | int(enable)


def idle_record(cycles):
    return (KIND_IDLE << 18) | cycles


def read_hex(path):
    words = []
    with open(path) as stream:
        for line in stream:
            text = line.split("//")[0].strip()
            if text:
                words.append(int(text, 16))
    return words


# PIXEL INPUT

class FrameInput:
    def __init__(self, parameters, width, height):
        self.parameters = parameters
        self.width = width
        self.height = height
        self.lines = []
        self.partial = None

    def close_line(self):
        if self.partial is None:
            return
        last = self.partial[-1]
        self.partial.extend([last] * (self.width - len(self.partial)))
        self.lines.append(self.partial)
        self.partial = None

    def start_line(self, pixel):
        self.close_line()
        if len(self.lines) < self.height:
            self.partial = [pixel]

    def add_pixel(self, pixel):
        if self.partial is None:
            return
        self.partial.append(pixel)
        if len(self.partial) == self.width:
            self.close_line()

    def finish(self):
        self.close_line()
        while len(self.lines) < self.height:
            self.lines.append(list(self.lines[-1]))

    def image(self):
        pixels = np.zeros((self.height, self.width, 2), dtype=np.uint8)
        if self.lines:
            pixels[:len(self.lines)] = np.array(self.lines, dtype=np.uint8)
        return pixels[:, :, 0], pixels[:, :, 1]


def assemble_frames(records, width=WIDTH, height=HEIGHT):
    enable = False
    shadow = RESET_PARAMETERS
    frames = []
    current = None

    for word in records:
        kind = word >> 18
        if kind == KIND_PARAMETERS:
            shadow = Parameters(slope=(word >> 12) & 15, trunc=(word >> 8) & 15,
                                cost_scale=(word >> 4) & 15, cost_cap=word & 15)
        elif kind == KIND_ENABLE:
            enable = bool(word & 1)
        elif kind == KIND_PIXEL:
            pixel = ((word >> 8) & 255, word & 255)
            if (word >> 17) & 1:
                # A frame start always ends the frame in progress, even when the
                # new frame is dropped because enable is clear.
                if current is not None:
                    current.finish()
                current = None
                if enable:
                    current = FrameInput(shadow, width, height)
                    frames.append(current)
                    current.start_line(pixel)
            elif current is None:
                continue
            elif (word >> 16) & 1:
                current.start_line(pixel)
            else:
                current.add_pixel(pixel)
    return frames


def complete_tile_rows(rows_complete, height=HEIGHT):
    tile_rows = 0
    while (tile_rows < height // TILE_HEIGHT
           and min(TILE_HEIGHT * tile_rows + TILE_HEIGHT, height - 1) < rows_complete):
        tile_rows += 1
    return tile_rows


# CENSUS AND DATA COST

NEIGHBOURS = ((-1, -1), (-1, 0), (-1, 1), (0, -1), (0, 1), (1, -1), (1, 0), (1, 1))
POPCOUNT = np.array([bin(value).count("1") for value in range(256)], dtype=np.int32)


def census(image):
    rows, columns = image.shape
    padded = np.pad(image, 1, mode="edge")
    result = np.zeros((rows, columns), dtype=np.int32)
    for bit, (dy, dx) in zip(range(7, -1, -1), NEIGHBOURS):
        neighbour = padded[1 + dy:1 + dy + rows, 1 + dx:1 + dx + columns]
        result |= (neighbour < image).astype(np.int32) << bit
    return result


def data_cost(left, right, cost_scale, cost_cap):
    census_left = census(left)
    census_right = census(right)
    rows, columns = left.shape
    cost = np.empty((rows, columns, LABELS), dtype=np.int32)
    for label in range(LABELS):
        distance = np.full((rows, columns), 8, dtype=np.int32)
        distance[:, label:] = POPCOUNT[census_left[:, label:] ^ census_right[:, :columns - label]]
        cost[:, :, label] = np.minimum(distance * cost_scale, cost_cap)
    return cost


# MESSAGE AND DECISION

def message(h, slope, trunc):
    g = np.minimum(h - h.min(axis=-1, keepdims=True), trunc)
    forward = g
    backward = g
    for step in (1, 2, 4, 8):
        shifted = np.full_like(g, SATURATION)
        shifted[..., step:] = np.minimum(forward[..., :-step] + slope * step, SATURATION)
        forward = np.minimum(forward, shifted)
        shifted = np.full_like(g, SATURATION)
        shifted[..., :-step] = np.minimum(backward[..., step:] + slope * step, SATURATION)
        backward = np.minimum(backward, shifted)
    return np.minimum(forward, backward)


def decide(total):
    # argmin returns the first minimum, so a tie goes to the lowest label
    return np.argmin(total, axis=-1)


# TILE SCHEDULE

ROW_INDEX, COLUMN_INDEX = np.meshgrid(np.arange(TILE_HEIGHT), np.arange(TILE_WIDTH), indexing="ij")
COLOUR = (ROW_INDEX + COLUMN_INDEX) % 2


def run_tiles(cost, above, left, slope, trunc):
    # cost (tiles, 8, 4, 16), above (tiles, 4, 16), left (tiles, 8, 16)
    tiles = cost.shape[0]
    from_above = np.zeros_like(cost)
    from_below = np.zeros_like(cost)
    from_left = np.zeros_like(cost)
    from_right = np.zeros_like(cost)
    from_above[:, 0] = above
    from_left[:, :, 0] = left
    slope = np.asarray(slope, dtype=np.int32).reshape(tiles, 1, 1, 1)
    trunc = np.asarray(trunc, dtype=np.int32).reshape(tiles, 1, 1, 1)
    down_out = np.zeros((tiles, TILE_WIDTH, LABELS), dtype=np.int32)
    wrap_out = np.zeros((tiles, TILE_HEIGHT, LABELS), dtype=np.int32)

    for phase in range(PHASES):
        active = (COLOUR == phase % 2)[:, :, None]
        total = cost + from_above + from_below + from_left + from_right
        up = message(total - from_above, slope, trunc)
        down = message(total - from_below, slope, trunc)
        leftward = message(total - from_left, slope, trunc)
        rightward = message(total - from_right, slope, trunc)

        from_below[:, :-1] = np.where(active[1:], up[:, 1:], from_below[:, :-1])
        from_above[:, 1:] = np.where(active[:-1], down[:, :-1], from_above[:, 1:])
        from_right[:, :, :-1] = np.where(active[:, 1:], leftward[:, :, 1:], from_right[:, :, :-1])
        from_left[:, :, 1:] = np.where(active[:, :-1], rightward[:, :, :-1], from_left[:, :, 1:])

        down_out = np.where(active[-1], down[:, -1], down_out)
        wrap_out = np.where(active[:, -1], rightward[:, :, -1], wrap_out)

    total = cost + from_above + from_below + from_left + from_right
    return decide(total), down_out, wrap_out


class Column:
    """One column of a tile as its ports see it, phase by phase."""

    def __init__(self, cost, above, left, odd, slope, trunc):
        self.cost = np.array(cost, dtype=np.int32).reshape(TILE_HEIGHT, LABELS)
        self.odd = int(odd)
        self.slope = slope
        self.trunc = trunc
        self.above = np.zeros((TILE_HEIGHT, LABELS), dtype=np.int32)
        self.below = np.zeros((TILE_HEIGHT, LABELS), dtype=np.int32)
        self.left = np.array(left, dtype=np.int32).reshape(TILE_HEIGHT, LABELS)
        self.right = np.zeros((TILE_HEIGHT, LABELS), dtype=np.int32)
        self.above[0] = above
        self.down = np.zeros(LABELS, dtype=np.int32)

    def active_rows(self, phase):
        return [2 * slot + (phase + self.odd) % 2 for slot in range(TILE_HEIGHT // 2)]

    def phase(self, phase):
        # Every message of a phase reads the words held at its start.
        total = self.cost + self.above + self.below + self.left + self.right
        leftward = []
        rightward = []
        writes = []
        for row in self.active_rows(phase):
            up = message(total[row] - self.above[row], self.slope, self.trunc)
            down = message(total[row] - self.below[row], self.slope, self.trunc)
            leftward.append((row, message(total[row] - self.left[row], self.slope, self.trunc)))
            rightward.append((row, message(total[row] - self.right[row], self.slope, self.trunc)))
            if row > 0:
                writes.append((self.below, row - 1, up))
            if row < TILE_HEIGHT - 1:
                writes.append((self.above, row + 1, down))
            else:
                self.down = down
        for words, row, value in writes:
            words[row] = value
        return leftward, rightward

    def write_left(self, row, value):
        self.left[row] = value

    def write_right(self, row, value):
        self.right[row] = value

    def decide(self):
        return decide(self.cost + self.above + self.below + self.left + self.right)


def run_tile_columns(cost, above, left, slope, trunc):
    # cost (8, 4, 16), above (4, 16), left (8, 16). Returns the columns after the
    # decision and, per phase, the leftward and rightward messages of every column.
    columns = [Column(cost[:, c], above[c], left if c == 0 else np.zeros_like(left), c % 2, slope, trunc)
               for c in range(TILE_WIDTH)]
    traffic = []
    wrap = np.zeros((TILE_HEIGHT, LABELS), dtype=np.int32)
    for phase in range(PHASES):
        sent = [column.phase(phase) for column in columns]
        for c, (leftward, rightward) in enumerate(sent):
            for row, value in rightward:
                if c < TILE_WIDTH - 1:
                    columns[c + 1].write_left(row, value)
                else:
                    wrap[row] = value
            for row, value in leftward:
                if c > 0:
                    columns[c - 1].write_right(row, value)
        traffic.append(sent)
    return columns, traffic, wrap


def run_frames(jobs, wrap=True):
    # Tile (n, t) needs tile (n, t-1) for the wrap and tile (n-1, t) for the
    # messages from above, so every tile with n + t = k runs in one batch.
    depths = []
    down_store = []
    wrap_store = []
    for cost, tile_rows, parameters in jobs:
        depths.append(np.zeros((tile_rows * TILE_HEIGHT, cost.shape[1]), dtype=np.int32))
        down_store.append(np.zeros((tile_rows, cost.shape[1], LABELS), dtype=np.int32))
        wrap_store.append(np.zeros((tile_rows, TILE_HEIGHT, LABELS), dtype=np.int32))
    if not jobs:
        return depths
    tiles_per_row = max(cost.shape[1] // TILE_WIDTH for cost, _, _ in jobs)
    most_tile_rows = max(tile_rows for _, tile_rows, _ in jobs)

    for step in range(tiles_per_row + most_tile_rows - 1):
        batch = []
        for job, (cost, tile_rows, parameters) in enumerate(jobs):
            for row in range(tile_rows):
                column = step - row
                if 0 <= column < cost.shape[1] // TILE_WIDTH:
                    batch.append((job, row, column))
        if not batch:
            continue

        costs = []
        above = []
        left = []
        slopes = []
        truncs = []
        for job, row, column in batch:
            cost, _, parameters = jobs[job]
            y = row * TILE_HEIGHT
            x = column * TILE_WIDTH
            costs.append(cost[y:y + TILE_HEIGHT, x:x + TILE_WIDTH])
            if row > 0:
                above.append(down_store[job][row - 1, x:x + TILE_WIDTH])
            else:
                above.append(np.zeros((TILE_WIDTH, LABELS), dtype=np.int32))
            if column > 0 and wrap:
                left.append(wrap_store[job][row])
            else:
                left.append(np.zeros((TILE_HEIGHT, LABELS), dtype=np.int32))
            slopes.append(parameters.slope)
            truncs.append(parameters.trunc)

        decision, down, wrap_out = run_tiles(np.array(costs), np.array(above), np.array(left),
                                             slopes, truncs)
        for index, (job, row, column) in enumerate(batch):
            y = row * TILE_HEIGHT
            x = column * TILE_WIDTH
            depths[job][y:y + TILE_HEIGHT, x:x + TILE_WIDTH] = decision[index]
            down_store[job][row, x:x + TILE_WIDTH] = down[index]
            wrap_store[job][row] = wrap_out[index]
    return depths


# DEPTH STREAM

def depth_beats(depth):
    beats = []
    for row in range(0, depth.shape[0], TILE_HEIGHT):
        for x in range(depth.shape[1]):
            data = 0
            for r in range(TILE_HEIGHT):
                data |= int(depth[row + r, x]) << (4 * r)
            beats.append(data)
    return beats


def simulate(records, wrap=True):
    frames = assemble_frames(records)
    jobs = []
    for frame in frames:
        left, right = frame.image()
        tile_rows = complete_tile_rows(len(frame.lines))
        if tile_rows == 0:
            continue
        cost = data_cost(left, right, frame.parameters.cost_scale, frame.parameters.cost_cap)
        jobs.append((cost, tile_rows, frame.parameters))

    beats = []
    for depth in run_frames(jobs, wrap=wrap):
        frame_beats = depth_beats(depth)
        frame_beats[0] |= 1 << 32
        beats.extend(frame_beats)
    return beats, frames


def write_expect(path, beats, source):
    with open(path, "w") as output:
        output.write(f"// Generated by model/castlegar_model.py from {source}, do not edit\n")
        for beat in beats:
            output.write(f"{beat:09x}\n")


def source_name(path):
    absolute = os.path.abspath(path)
    if absolute.startswith(REPOSITORY + os.sep):
        return os.path.relpath(absolute, REPOSITORY)
    return os.path.basename(path)


def main():
    parser = argparse.ArgumentParser(description="Castlegar-BPE reference model")
    parser.add_argument("--stream", required=True, help="input records (stream.hex)")
    parser.add_argument("--out", required=True, help="expected depth beats (expect.hex)")
    parser.add_argument("--no-wrap", action="store_true",
                        help="force column 0's left messages to zero in every tile")
    arguments = parser.parse_args()

    start = time.monotonic()
    records = read_hex(arguments.stream)
    beats, frames = simulate(records, wrap=not arguments.no_wrap)
    write_expect(arguments.out, beats, source_name(arguments.stream))
    seconds = time.monotonic() - start

    pixel_beats = sum(1 for word in records if word >> 18 == KIND_PIXEL)
    rows = [len(frame.lines) for frame in frames]
    print(f"{len(records)} records, {pixel_beats} pixel beats, {len(frames)} frames accepted "
          f"(complete rows {rows}), {len(beats)} depth beats, {seconds:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
