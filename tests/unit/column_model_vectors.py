#!/usr/bin/env python3
import argparse
import os
import sys

import numpy as np

REPOSITORY = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(REPOSITORY, "model"))

import castlegar_model as model  # noqa: E402

# One record per tile, one 64-bit word per line:
#   0       slope in bits 7:4, trunc in bits 3:0
#   1-32    cost word of row r, column c at 1 + 4r + c
#   33-36   message from above of column c
#   37-40   expected depth beat of column c
#   41-44   expected down message of column c
#   45-52   expected wrap message of row r
RECORD_WORDS = 53


def pack(labels):
    word = 0
    for label, value in enumerate(labels):
        word |= int(value) << (4 * label)
    return word


def tile_records(cost, tile_rows, tiles, parameters):
    # Tiles run row by row, as the columns see them, with the model's own tile step.
    records = []
    down_store = np.zeros((tile_rows, cost.shape[1], model.LABELS), dtype=np.int32)
    for row in range(tile_rows):
        wrap = np.zeros((model.TILE_HEIGHT, model.LABELS), dtype=np.int32)
        for column in range(tiles):
            y = row * model.TILE_HEIGHT
            x = column * model.TILE_WIDTH
            tile_cost = cost[y:y + model.TILE_HEIGHT, x:x + model.TILE_WIDTH]
            if row > 0:
                above = down_store[row - 1, x:x + model.TILE_WIDTH]
            else:
                above = np.zeros((model.TILE_WIDTH, model.LABELS), dtype=np.int32)
            decision, down, wrap_out = model.run_tiles(tile_cost[None], above[None], wrap[None],
                                                       [parameters.slope], [parameters.trunc])
            down_store[row, x:x + model.TILE_WIDTH] = down[0]
            wrap = wrap_out[0]

            words = [(parameters.slope << 4) | parameters.trunc]
            words += [pack(tile_cost[r, c]) for r in range(model.TILE_HEIGHT) for c in range(model.TILE_WIDTH)]
            words += [pack(above[c]) for c in range(model.TILE_WIDTH)]
            words += [pack(decision[0][:, c]) for c in range(model.TILE_WIDTH)]
            words += [pack(down[0][c]) for c in range(model.TILE_WIDTH)]
            words += [pack(wrap_out[0][r]) for r in range(model.TILE_HEIGHT)]
            assert len(words) == RECORD_WORDS
            records.append(words)
    return records


def main():
    parser = argparse.ArgumentParser(description="tile vectors for the column testbench from the reference model")
    parser.add_argument("--stream", required=True, help="input records of one frame (stream.hex)")
    parser.add_argument("--tiles", type=int, default=6, help="tiles per tile row")
    parser.add_argument("--tile-rows", type=int, default=2)
    parser.add_argument("--parameters", default="",
                        help="slope,trunc,cost_scale,cost_cap instead of the stream's own")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    frames = model.assemble_frames(model.read_hex(arguments.stream))
    if not frames:
        sys.exit(f"{arguments.stream}: no frame")
    frame = frames[0]
    parameters = frame.parameters
    if arguments.parameters:
        slope, trunc, cost_scale, cost_cap = (int(text) for text in arguments.parameters.split(","))
        parameters = model.Parameters(slope=slope, trunc=trunc, cost_scale=cost_scale, cost_cap=cost_cap)

    left, right = frame.image()
    cost = model.data_cost(left, right, parameters.cost_scale, parameters.cost_cap)
    records = tile_records(cost, arguments.tile_rows, arguments.tiles, parameters)

    with open(arguments.out, "w") as output:
        output.write(f"// {arguments.tile_rows} tile rows of {arguments.tiles} tiles, {parameters}\n")
        for words in records:
            for word in words:
                output.write(f"{word:016x}\n")
    print(f"{len(records)} tiles written to {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
