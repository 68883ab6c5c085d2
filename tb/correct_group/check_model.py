#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_model.py  Holdover offsets of a testbench trace against the model
# -----------------------------------------------------------------------------
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2]))
from model.datapath import HoldoverJump, HoldoverState  # noqa: E402

# Trace lines, one per event, in the order of the reference:
#   F  D              epoch loss, with 16 D as held for the captures
#   C  tile D         capture of O0 owed since a loss, with that 16 D
#   A  tile           alignment loss
#   M  tile coarse L epoch_valid epoch D   O update, D from step 1
#   J  value source target                 jump measured by that update
#   H  tile offset epoch                   offset of a hit
#   K  tile offset                         offset of a mark
FIELDS = dict(F=1, C=2, A=1, M=6, J=3, H=3, K=2)


class Replay:
    """The model's per-tile state with the group rules of the correction
    engine: captures made one tile at a time, the jump held and left
    unmeasured until the last capture, and an offset of zero from a loss up
    to the next mark of every tile that owes O0."""

    def __init__(self):
        self.states = [HoldoverState() for _ in range(4)]
        self.jump = HoldoverJump()
        self.owed = [False] * 4
        self.zeroed = [False] * 4
        self.settling = False
        self.learned = None
        self.marks = self.compared = self.nonzero = self.differ = self.zero_rule = 0
        self.problems = []

    def problem(self, number, text):
        self.differ += 1
        if len(self.problems) < 10:
            self.problems.append(f"line {number}: {text}")

    def settle(self):
        if self.settling and not any(self.owed):
            self.settling = False
            self.jump.valid = False

    def line(self, number, kind, values):
        if self.learned is not None and kind != "J":
            self.problem(number, f"model measured a jump {self.learned}, the trace has none")
        learned, self.learned = self.learned, None

        if kind == "F":
            for tile, state in enumerate(self.states):
                if state.offset_held:
                    self.owed[tile] = self.zeroed[tile] = True
            self.settling = True
            self.settle()
        elif kind == "C":
            tile, fall_phase = values
            if not self.owed[tile]:
                self.problem(number, f"tile {tile} captured without a debt")
            self.states[tile].epoch_loss(fall_phase, self.jump)
            self.owed[tile] = False
            self.settle()
        elif kind == "A":
            self.states[values[0]].alignment_loss()
        elif kind == "M":
            tile, coarse, local_time, epoch_valid, epoch, ref_phase = values
            before = (self.jump.valid, self.jump.value, self.jump.source, self.jump.target)
            self.states[tile].mark(coarse, local_time, bool(epoch_valid), epoch, ref_phase,
                                   None if self.settling else self.jump)
            after = (self.jump.valid, self.jump.value, self.jump.source, self.jump.target)
            if after != before:
                self.learned = tuple(after[1:])
            self.zeroed[tile] = False
            self.marks += 1
        elif kind == "J":
            if learned is None:
                self.problem(number, f"trace measured a jump {tuple(values)}, the model none")
            elif learned != tuple(values):
                self.problem(number, f"jump {tuple(values)}, model {learned}")
        else:
            tile, offset = values[:2]
            model = self.states[tile].holdover(*values[2:])
            self.compared += 1
            self.nonzero += offset != 0
            if self.zeroed[tile] or self.owed[tile]:
                self.zero_rule += model != 0
                model = 0
            if model != offset:
                self.problem(number, f"tile {tile} {kind} offset {offset}, model {model}")


def main(path):
    replay = Replay()
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        kind, *words = line.split() or [""]
        try:
            values = [int(word) for word in words]
        except ValueError:
            values = None
        if values is None or FIELDS.get(kind) != len(values) or (kind in "CAMHK" and not 0 <= values[0] < 4):
            print(f"line {number}: not understood: {line}")
            return 1
        replay.line(number, kind, values)
    if replay.learned is not None:
        replay.problem("end", f"model measured a jump {replay.learned}, the trace has none")

    for text in replay.problems:
        print(text)
    print(f"model check: {replay.marks} offset updates, {replay.compared} offsets compared, "
          f"{replay.nonzero} not zero, {replay.differ} differ, {replay.zero_rule} zero after a loss "
          f"where the offset of O - O0 is not")
    if replay.differ or replay.compared == 0 or replay.nonzero == 0:
        return 1
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit("usage: check_model.py TRACE")
    sys.exit(main(sys.argv[1]))
