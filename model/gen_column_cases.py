#!/usr/bin/env python3
import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import castlegar_model as model
import numpy as np

ROWS = model.TILE_HEIGHT
LABELS = model.LABELS
PHASES = model.PHASES
SLOTS = ROWS // 2
TILES_PER_ROW = model.WIDTH // model.TILE_WIDTH

# TILE RECORD
# One 68-bit entry a line: [67] valid, [66:64] row, [63:0] word. The layout is
# the one that tb/column_module_tb.sv reads.
WRAP_ENTRIES = 10
CONTROL = 0
COST = 1
NEXT = COST + ROWS
WRAP = NEXT + 1
WRITES = WRAP + WRAP_ENTRIES                 # per phase: 4 L writes, then 4 R writes
EXPECT = WRITES + 8 * PHASES                 # per phase: 4 leftward, then 4 rightward messages
DEPTH = EXPECT + 8 * PHASES
DOWN = DEPTH + 1
STRIDE = DOWN + 1


def pack(labels):
    word = 0
    for label, value in enumerate(labels):
        word |= (int(value) & 15) << (4 * label)
    return word


def entry(row, word, valid=True):
    return (int(valid) << 67) | (row << 64) | word


class Tile:
    def __init__(self, cost, above, odd, slope, trunc):
        self.cost = np.array(cost, dtype=np.int32)
        self.above = np.array(above, dtype=np.int32)
        self.odd = odd
        self.slope = slope
        self.trunc = trunc
        self.wrap = []                                   # (row, labels) in port order
        self.left_writes = [[None] * SLOTS for _ in range(PHASES)]
        self.right_writes = [[None] * SLOTS for _ in range(PHASES)]

    def run(self):
        left = np.zeros((ROWS, LABELS), dtype=np.int32)
        for row, labels in self.wrap:
            left[row] = labels
        column = model.Column(self.cost, self.above, left, self.odd, self.slope, self.trunc)
        self.sent = []
        for phase in range(PHASES):
            self.sent.append(column.phase(phase))
            # Writes of a phase land in rows of the other colour, so their order
            # within the phase only matters for writes to the same row.
            for writes, write in ((self.left_writes[phase], column.write_left),
                                  (self.right_writes[phase], column.write_right)):
                for item in writes:
                    if item is not None:
                        write(*item)
        self.decision = column.decide()
        self.down = column.down
        return self

    def entries(self):
        words = [0] * STRIDE
        words[CONTROL] = self.slope | (self.trunc << 4) | (self.odd << 8)
        for row in range(ROWS):
            words[COST + row] = entry(row, pack(self.cost[row]))
        words[NEXT] = entry(0, pack(self.above))
        assert len(self.wrap) <= WRAP_ENTRIES
        for index, (row, labels) in enumerate(self.wrap):
            words[WRAP + index] = entry(row, pack(labels))
        for phase in range(PHASES):
            for slot in range(SLOTS):
                for offset, writes in ((0, self.left_writes), (SLOTS, self.right_writes)):
                    item = writes[phase][slot]
                    if item is not None:
                        words[WRITES + 8 * phase + offset + slot] = entry(item[0], pack(item[1]))
            leftward, rightward = self.sent[phase]
            for slot in range(SLOTS):
                words[EXPECT + 8 * phase + slot] = entry(leftward[slot][0], pack(leftward[slot][1]))
                words[EXPECT + 8 * phase + SLOTS + slot] = entry(rightward[slot][0], pack(rightward[slot][1]))
        words[DEPTH] = sum(int(label) << (4 * row) for row, label in enumerate(self.decision))
        words[DOWN] = pack(self.down)
        return words


# WORKLOAD: COLUMN 0 OF THE TOP'S CASE
def workload_tiles(folder):
    records = model.read_hex(os.path.join(folder, "stream.hex"))
    frames = model.assemble_frames(records)
    assert len(frames) == 1
    frame = frames[0]
    left_image, right_image = frame.image()
    parameters = frame.parameters
    cost = model.data_cost(left_image, right_image, parameters.cost_scale, parameters.cost_cap)
    tile_rows = model.complete_tile_rows(len(frame.lines))
    down_store = np.zeros((tile_rows, model.WIDTH, LABELS), dtype=np.int32)
    expected = model.read_hex(os.path.join(folder, "expect.hex"))

    tiles = []
    for tile_row in range(tile_rows):
        wrap = np.zeros((ROWS, LABELS), dtype=np.int32)
        for index in range(TILES_PER_ROW):
            y = tile_row * ROWS
            x = index * model.TILE_WIDTH
            tile_cost = cost[y:y + ROWS, x:x + model.TILE_WIDTH]
            above = down_store[tile_row - 1, x:x + model.TILE_WIDTH] if tile_row > 0 else np.zeros((4, LABELS), np.int32)
            columns, traffic, new_wrap = model.run_tile_columns(tile_cost, above, wrap, parameters.slope,
                                                                parameters.trunc)

            tile = Tile(tile_cost[:, 0], above[0], 0, parameters.slope, parameters.trunc)
            if index > 0:
                tile.wrap = [(row, wrap[row]) for row in range(ROWS)]
            for phase in range(PHASES):
                tile.right_writes[phase] = list(traffic[phase][1][0])
            tile.run()

            # The column alone must agree with the tile and with the top's expected beats.
            assert (tile.decision == columns[0].decide()).all()
            assert (tile.down == columns[0].down).all()
            beat = expected[tile_row * model.WIDTH + x] & 0xFFFFFFFF
            assert beat == tile.entries()[DEPTH], f"tile ({tile_row}, {index}) differs from the top's case"

            for c in range(model.TILE_WIDTH):
                down_store[tile_row, x + c] = columns[c].down
            wrap = new_wrap
            tiles.append(tile)
    about = ["Column 0's port traffic in tile rows 0 and 1 of the top's workload case",
             "(tests/cases/workload): its cost rows, next-tile messages and wrap copies,",
             "and column 1's leftward messages on its right link, from the tile model."]
    return tiles, about


# RANDOM TILES
def random_tile(rng, odd, index):
    slope = int(rng.choice([0, 1, 2, 3, 4, 6, 15, int(rng.integers(0, 16))]))
    trunc = int(rng.choice([0, 6, 9, 10, 15, int(rng.integers(0, 16))]))
    cost = rng.integers(0, 16, (ROWS, LABELS))
    for row in range(ROWS):
        if rng.random() < 0.5:
            cost[row] = np.minimum(np.abs(np.arange(LABELS) - rng.integers(0, LABELS)) * rng.integers(1, 4), 15)
    limit = trunc if rng.random() < 0.5 else 15

    def labels():
        if rng.random() < 0.1:
            return np.full(LABELS, rng.integers(0, limit + 1))
        return rng.integers(0, limit + 1, LABELS)

    tile = Tile(cost, labels(), odd, slope, trunc)
    copies = int(rng.choice([0, 8, 8, int(rng.integers(1, WRAP_ENTRIES + 1))]))
    if copies == 8 and rng.random() < 0.7:
        tile.wrap = [(row, labels()) for row in range(ROWS)]
    else:
        tile.wrap = [(int(rng.integers(0, ROWS)), labels()) for _ in range(copies)]

    # Writes go to rows of the colour that is not active, mostly the row that the
    # neighbour would send, sometimes another one, and some are left out.
    quiet = int(rng.integers(0, PHASES)) if rng.random() < 0.3 else -1
    for phase in range(PHASES):
        idle_rows = [row for row in range(ROWS) if (row + odd) % 2 != phase % 2]
        for slot in range(SLOTS):
            for writes in (tile.left_writes, tile.right_writes):
                if phase == quiet or rng.random() < 0.12:
                    continue
                row = idle_rows[slot] if rng.random() < 0.7 else int(rng.choice(idle_rows))
                writes[phase][slot] = (row, labels())
    if tile.wrap and tile.left_writes[0][0] is None:
        tile.left_writes[0][0] = (idle_rows_of(0, odd)[0], labels())
    return tile.run()


def idle_rows_of(phase, odd):
    return [row for row in range(ROWS) if (row + odd) % 2 != phase % 2]


def random_tiles(seed, count):
    rng = np.random.default_rng(seed)
    tiles = [random_tile(rng, 0, index) for index in range(count)]
    tiles += [random_tile(rng, 1, index) for index in range(count)]
    about = [f"{count} tiles of even parity, then {count} of odd parity, with random costs,",
             "next-tile messages, wrap copies (repeated and missing rows among them), link",
             "writes into rows of the inactive colour, some left out, and slopes and",
             "truncations that include 0 and 15. Expected messages, down messages and",
             "decisions come from the column model in model/castlegar_model.py."]
    return tiles, about


# OUTPUT
def write_case(folder, name, tiles, about):
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "tiles.hex"), "w") as output:
        output.write(f"// Generated by model/gen_column_cases.py (case {name}), do not edit\n")
        for tile in tiles:
            for word in tile.entries():
                output.write(f"{word:017x}\n")
    copies = sum(bool(tile.wrap) for tile in tiles)
    writes = sum(item is not None for tile in tiles for phase in tile.left_writes + tile.right_writes for item in phase)
    lines = [f"Case {name}, generated by model/gen_column_cases.py.", ""] + about + ["",
             f"Tiles: {len(tiles)}, {STRIDE} entries each.",
             f"Tiles with a wrap copy: {copies}.",
             f"Link writes: {writes}."]
    with open(os.path.join(folder, "info.txt"), "w") as output:
        output.write("\n".join(lines) + "\n")
    print(f"{name}: {len(tiles)} tiles, {copies} with a wrap copy, {writes} link writes")


def main():
    parser = argparse.ArgumentParser(description="Write the partition testbench's tile cases")
    parser.add_argument("--out", default=os.path.join(model.REPOSITORY, "tests", "cases"))
    arguments = parser.parse_args()

    tiles, about = workload_tiles(os.path.join(arguments.out, "workload"))
    write_case(os.path.join(arguments.out, "column_workload"), "column_workload", tiles, about)
    tiles, about = random_tiles(1601, 32)
    write_case(os.path.join(arguments.out, "column_tiles"), "column_tiles", tiles, about)
    return 0


if __name__ == "__main__":
    sys.exit(main())
