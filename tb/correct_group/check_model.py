#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_model.py  Holdover offsets of a testbench trace against the model
# -----------------------------------------------------------------------------
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2]))
from model.datapath import HoldoverState  # noqa: E402


def main(path):
    states = [HoldoverState() for _ in range(4)]
    compared = nonzero = differ = marks = 0
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        kind, *values = line.split()
        values = [int(value) for value in values]
        tile_ok = len(values) >= 1 and 0 <= values[0] < 4
        if kind == "F" and not values:
            for state in states:
                state.epoch_loss()
        elif kind == "A" and len(values) == 1 and tile_ok:
            states[values[0]].alignment_loss()
        elif kind == "M" and len(values) == 5 and tile_ok:
            tile, coarse, local_time, epoch_valid, epoch = values
            states[tile].mark(coarse, local_time, bool(epoch_valid), epoch)
            marks += 1
        elif (kind, len(values)) in (("H", 3), ("K", 2)) and tile_ok:
            tile, offset = values[:2]
            model = states[tile].holdover(*values[2:])
            compared += 1
            nonzero += offset != 0
            if model != offset:
                differ += 1
                if differ <= 10:
                    print(f"line {number}: tile {tile} {kind} offset {offset}, model {model}")
        else:
            print(f"line {number}: not understood: {line}")
            return 1

    print(f"model check: {marks} offset updates, {compared} offsets compared, {nonzero} not zero, "
          f"{differ} differ")
    if differ or compared == 0 or nonzero == 0:
        return 1
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit("usage: check_model.py TRACE")
    sys.exit(main(sys.argv[1]))
