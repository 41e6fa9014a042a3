#!/usr/bin/env python3
"""Pseudo-random full fabric configurations, written as case files."""

import argparse
import os
import random
import sys

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))
sys.path.insert(0, os.path.join(ROOT, "tools"))

import efpga_asm  # noqa: E402
import efpga_model as model  # noqa: E402

STIMULUS_STATEMENTS = ("cycles", "input", "at")
BYPASS_CHANCE = 0.3
STRAIGHT_CHANCE = 0.4
ENABLE_CHANCE = 0.5
MAX_ROUNDS = 400


class CaseError(Exception):
    pass


def tiles():
    return [(x, y) for x in model.LOGIC_COLUMNS for y in range(model.GRID_ROWS)]


def outer_edge(x, y, side):
    """True where a tile's incoming tracks are tied to 0 at the top."""
    return ((side == model.WEST and x == 0) or (side == model.EAST and x == 4)
            or (side == model.NORTH and y == model.GRID_ROWS - 1))


class RandomCase:
    def __init__(self, seed, base_text=None, cycles=600, read_slots=False):
        self.random = random.Random(seed)
        self.assembler = efpga_asm.Assembler()
        self.layout = self.assembler.layout
        self.stimulus = ["cycles %d" % cycles, "seed %d" % seed, "input random 0 63"]
        self.locked = set()

        if base_text is not None:
            self.assembler.parse(base_text)
            self.stimulus = [line.split("#", 1)[0].strip() for line in base_text.splitlines()
                             if line.split() and line.split()[0] in STIMULUS_STATEMENTS]
            self.stimulus.insert(0, "seed %d" % seed)
            self._lock_base()
        else:
            self._hold_rams_idle()
        if read_slots:
            self._open_read_slots()

        self._fill()

    # Fields and their values

    @property
    def claims(self):
        return self.assembler.claims

    def value(self, key):
        held = self.claims.get(key)
        return 0 if held is None else held[0]

    def set(self, key, value):
        self.claims[key] = (value, 0)

    def lock(self, key, value=None):
        if value is not None:
            self.set(key, value)
        self.locked.add(key)

    def _lock_base(self):
        # A LUT written by hand keeps the output path it was written for
        n = self.layout.luts
        for key in list(self.claims):
            self.locked.add(key)
            if key[0] != "table":
                continue
            x, y, l = key[1:]
            for field in (("split", x, y, l), ("sum", x, y, l),
                          ("bypass", x, y, 2 * l), ("bypass", x, y, 2 * l + 1)):
                self.lock(field, self.value(field))
            if l == n - 1:
                self.lock(("cout", x, y), self.value(("cout", x, y)))

    def _hold_rams_idle(self):
        # Both port enables take a crossing track that carries the tied-off
        # outer edge straight through two switch boxes, so neither port ever
        # reads a word that the model has not seen written.
        for r in range(model.GRID_ROWS):
            for m in (0, 43):
                code = self.random.randrange(8)
                c = model.ram_candidate(m, code)
                self.lock(("ramin", r, m), code)
                if c < 32:
                    self.lock(("sb", 1, r, model.EAST, c), 2)
                    self.lock(("sb", 0, r, model.EAST, c), 2)
                else:
                    self.lock(("sb", 3, r, model.WEST, c - 32), 2)
                    self.lock(("sb", 4, r, model.WEST, c - 32), 2)

    def _open_read_slots(self):
        for r in range(model.GRID_ROWS):
            for c in range(model.RAM_CROSSING):
                if ("ramen", r, c) not in self.locked:
                    self.lock(("ramen", r, c), 1)
                    self.lock(("ramslot", r, c), self.random.randrange(4))

    def _fill(self):
        pick = self.random
        n = self.layout.luts
        pins = self.layout.pins

        def fill(key, value):
            if key not in self.locked:
                self.set(key, value)

        for x, y in tiles():
            for l in range(n):
                fill(("table", x, y, l), pick.getrandbits(64))
                fill(("split", x, y, l), pick.getrandbits(1))
                fill(("sum", x, y, l), pick.getrandbits(1))
            fill(("cout", x, y), pick.getrandbits(1))
            for o in range(self.layout.outputs):
                fill(("bypass", x, y, o), int(pick.random() < BYPASS_CHANCE))
            # North and south tracks lean towards straight through, so that
            # the top rows reach the I/O tiles. Tracks and pins never take a
            # tied-off outer edge, so that every track carries changing data.
            for d in range(4):
                for i in range(model.TRACKS):
                    code = pick.randrange(4)
                    if d in (model.NORTH, model.SOUTH) and pick.random() < STRAIGHT_CHANCE:
                        code = 2
                    if code and outer_edge(x, y, (d + code) % 4):
                        code = 0
                    fill(("sb", x, y, d, i), code)
            for g in range(self.layout.xbar_outputs):
                code = pick.randrange(16)
                track = model.crossbar_track(g, code, pins)
                while track is not None and outer_edge(x, y, track // 32):
                    code = pick.randrange(16)
                    track = model.crossbar_track(g, code, pins)
                fill(("xbar", x, y, g), code)
        for j in range(4):
            for k in range(model.IO_OUTPUTS + 1):
                fill(("io", j, k), pick.randrange(model.TRACKS))
        for r in range(model.GRID_ROWS):
            for m in range(model.RAM_INPUTS):
                fill(("ramin", r, m), pick.randrange(8))
            for c in range(model.RAM_CROSSING):
                if ("ramen", r, c) in self.locked:
                    continue
                enable = int(pick.random() < ENABLE_CHANCE)
                self.set(("ramen", r, c), enable)
                self.set(("ramslot", r, c), pick.randrange(4) if enable else 0)

    # Loop breaking and empty rows

    def bitstream(self):
        return self.assembler.bitstream()

    def loops(self):
        return model.Fabric(self.bitstream()).all_loops()

    def _breakers(self, names):
        found = []
        for name in names:
            place, _, node = name.partition(".")
            if not place.startswith("x"):
                continue
            x, y = int(place[1]), int(place[3])
            if node.startswith("track."):
                side = model.SIDES.index(node[6])
                key = ("sb", x, y, side, int(node[7:]))
                if self.value(key) and key not in self.locked:
                    found.append((key, 0))
            elif node.startswith("comb"):
                key = ("bypass", x, y, int(node[4:]))
                if self.value(key) and key not in self.locked:
                    found.append((key, 0))
        return found

    def break_loops(self):
        rounds = 0
        while True:
            loops = self.loops()
            if not loops:
                return rounds
            rounds += 1
            if rounds > MAX_ROUNDS:
                raise CaseError("loops left after %d rounds" % MAX_ROUNDS)
            for names in loops:
                breakers = self._breakers(names)
                if not breakers:
                    raise CaseError("loop through fixed fields only: %s" % ", ".join(names[:8]))
                # Large components close many loops, so cut several edges at once
                count = 1 + len(breakers) // 16
                for key, value in self.random.sample(breakers, count):
                    self.set(key, value)

    def _row_fields(self, frame, row):
        """Free fields of one word row that can be set without closing a loop."""
        low, high = 32 * row, min(32 * row + 32, frame.bits)
        fields = []
        if frame.kind == "tile":
            x, y = frame.x, frame.y
            n = self.layout.luts
            for l in range(n):
                if low < 64 * l + 64 and 64 * l < high:
                    fields.append((("table", x, y, l), None))
            for b in range(low, high, 2):
                if self.layout.switch_base <= b < self.layout.xbar_base:
                    d, i = divmod((b - self.layout.switch_base) // 2, model.TRACKS)
                    codes = [code for code in (1, 2, 3) if not outer_edge(x, y, (d + code) % 4)]
                    if codes:
                        fields.append((("sb", x, y, d, i), self.random.choice(codes)))
            for b in range(low, high):
                if self.layout.xbar_base <= b < self.layout.split_base:
                    g = (b - self.layout.xbar_base) // 4
                    fields.append((("xbar", x, y, g), None))
                elif self.layout.split_base <= b < self.layout.sum_base:
                    fields.append((("split", x, y, b - self.layout.split_base), 1))
                elif self.layout.sum_base <= b < self.layout.cout_bit:
                    fields.append((("sum", x, y, b - self.layout.sum_base), 1))
                elif b == self.layout.cout_bit:
                    fields.append((("cout", x, y), 1))
                elif b >= self.layout.bypass_base:
                    fields.append((("bypass", x, y, b - self.layout.bypass_base), 1))
        elif frame.kind == "io":
            j = model.LOGIC_COLUMNS.index(frame.x)
            for k in range(model.IO_OUTPUTS + 1):
                if low <= 5 * k < high:
                    fields.append((("io", j, k), None))
        else:
            for m in range(model.RAM_INPUTS):
                if low < model.ram_input_offset(m) + 3 and model.ram_input_offset(m) < high:
                    fields.append((("ramin", frame.y, m), None))
            for c in range(model.RAM_CROSSING):
                if low <= model.ram_track_offset(c) < high:
                    fields.append((("ramen", frame.y, c), 1))
        return [(key, value) for key, value in fields if key not in self.locked]

    def fill_empty_rows(self):
        filled = 0
        frames = self.assembler.frames()
        for frame, words in zip(self.layout.frames, frames):
            for row, word in enumerate(words):
                if word & frame.mask(row):
                    continue
                fields = self._row_fields(frame, row)
                if not fields:
                    raise CaseError("%s row %d is empty and has no free field" % (frame.name, row))
                key, value = self.random.choice(fields)
                if value is None:
                    value = self._nonzero(key)
                self.set(key, value)
                if key[0] == "ramen":
                    self.set(("ramslot",) + key[1:], self.random.randrange(4))
                filled += 1
        return filled

    def _nonzero(self, key):
        width = {"table": 64, "xbar": 4, "io": 5, "ramin": 3}[key[0]]
        return self.random.randrange(1, 1 << width)

    def empty_rows(self):
        empty = []
        for frame, words in zip(self.layout.frames, self.assembler.frames()):
            empty.extend("%s row %d" % (frame.name, row) for row, word in enumerate(words)
                         if frame.mask(row) and not word & frame.mask(row))
        return empty

    # Observability

    def observed(self, fabric):
        """Nodes that reach an I/O output register, through flops too."""
        d_of = dict(fabric.tile_d)
        seen = set()
        stack = [d for _, d in fabric.io_d]
        while stack:
            node = stack.pop()
            if node in seen:
                continue
            seen.add(node)
            if node in d_of:
                stack.append(d_of[node])
            if fabric.functions[node] is not None:
                stack.extend(fabric.depends[node])
        return seen

    def score(self):
        fabric = model.Fabric(self.bitstream())
        seen = self.observed(fabric)
        tracks = [n for n, name in enumerate(fabric.names) if ".track." in name or ".cross" in name]
        return sum(n in seen for n in tracks), fabric, seen

    def _receiver(self, x, y, d):
        if d == model.NORTH:
            return (x, y + 1) if y + 1 < model.GRID_ROWS else None
        if d == model.SOUTH:
            return (x, y - 1) if y > 0 else None
        step = 1 if d == model.EAST else -1
        neighbour = x + step
        if neighbour == model.RAM_COLUMN:
            neighbour += step
        return (neighbour, y) if neighbour in model.LOGIC_COLUMNS else None

    def _takers(self, receiver, side, i):
        """Field changes that make a tile take its incoming track i of one side."""
        x, y = receiver
        pins = self.layout.pins
        moves = []
        for g in range(self.layout.xbar_outputs):
            for k in range(16):
                if model.crossbar_track(g, k, pins) == 32 * side + i:
                    moves.append((("xbar", x, y, g), k))
        for out_side in range(4):
            if out_side != side:
                moves.append((("sb", x, y, out_side, i), (side - out_side) % 4))
        return [[(key, value)] for key, value in moves
                if key not in self.locked and self.value(key) != value]

    def _consumers(self, name):
        place, _, node = name.partition(".")
        if place.startswith("ram"):
            r, c = int(place[3:]), int(node[5:])
            if c < model.TRACKS:
                return self._takers((3, r), model.WEST, c)
            return self._takers((1, r), model.EAST, c - model.TRACKS)

        x, y = int(place[1]), int(place[3])
        d, i = model.SIDES.index(node[6]), int(node[7:])
        receiver = self._receiver(x, y, d)
        if receiver is None:
            return []
        moves = self._takers(receiver, (d + 2) % 4, i)

        # A track that crosses the RAM column needs its select to pass it
        if abs(receiver[0] - x) == 3:
            c = i if d == model.EAST else model.TRACKS + i
            enable = ("ramen", y, c)
            if self.value(enable):
                if enable in self.locked:
                    return []
                opener = [(enable, 0), (("ramslot", y, c), 0)]
                moves = [opener + move for move in moves] + [opener]
        return moves

    def improve(self, attempts):
        """Retarget crossbar pins and switch codes towards tracks that no output sees."""
        best, fabric, seen = self.score()
        unseen = [name for n, name in enumerate(fabric.names)
                  if (".track." in name or ".cross" in name) and n not in seen]
        self.random.shuffle(unseen)
        for name in unseen[:attempts]:
            moves = self._consumers(name)
            for move in self.random.sample(moves, min(3, len(moves))):
                old = [(key, self.claims.get(key)) for key, _ in move]
                for key, value in move:
                    self.set(key, value)
                score = self.score()[0]
                if score > best and not self.loops():
                    best = score
                    break
                for key, held in old:
                    if held is None:
                        del self.claims[key]
                    else:
                        self.claims[key] = held
        return best

    def settle(self):
        for _ in range(MAX_ROUNDS):
            self.break_loops()
            if not self.fill_empty_rows():
                return
        raise CaseError("no configuration without loops and empty rows was found")

    # Case file

    def text(self, command):
        lines = ["# generated by %s, do not edit" % command, ""]
        lines += self.stimulus
        n = self.layout.luts
        for x, y in tiles():
            lines += ["", "tile %d %d" % (x, y)]
            for l in range(n):
                lines.append("lut %d hex %016x" % (l, self.value(("table", x, y, l))))
            for kind, count in (("split", n), ("sum", n), ("bypass", self.layout.outputs)):
                chosen = [str(k) for k in range(count) if self.value((kind, x, y, k))]
                if chosen:
                    lines.append("%s %s" % (kind, " ".join(chosen)))
            if self.value(("cout", x, y)):
                lines.append("cout")
            for g in range(self.layout.xbar_outputs):
                code = self.value(("xbar", x, y, g))
                if code:
                    lines.append("xbar %d %d" % (g, code))
            for d in range(4):
                for i in range(model.TRACKS):
                    code = self.value(("sb", x, y, d, i))
                    if code:
                        lines.append("sb %s %d %d" % (model.SIDES[d], i, code))
        lines.append("")
        for j in range(4):
            for k in range(model.IO_OUTPUTS):
                lines.append("io %d out %d %d" % (j, k, self.value(("io", j, k))))
            lines.append("io %d irq %d" % (j, self.value(("io", j, model.IO_OUTPUTS))))
        for r in range(model.GRID_ROWS):
            lines.append("")
            for m in range(model.RAM_INPUTS):
                lines.append("ram %d in %d %d" % (r, m, self.value(("ramin", r, m))))
            for c in range(model.RAM_CROSSING):
                if self.value(("ramen", r, c)):
                    lines.append("ram %d track %d slot %d" % (r, c, self.value(("ramslot", r, c))))
        return "\n".join(lines) + "\n"


def check_case(path):
    """Loops and empty rows of an existing case file, as messages."""
    with open(path) as handle:
        bitstream = efpga_asm.assemble(handle.read()).bitstream()
    fabric = model.Fabric(bitstream)
    problems = ["combinational loop: %s" % ", ".join(names[:6]) + (" ..." if len(names) > 6 else "")
                for names in fabric.all_loops()]
    layout = fabric.layout
    for frame in layout.frames:
        for row, word in enumerate(layout.frame_words(bitstream, frame)):
            if frame.mask(row) and not word & frame.mask(row):
                problems.append("%s row %d is empty" % (frame.name, row))
    return problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--cycles", type=int, default=600)
    parser.add_argument("--attempts", type=int, default=2000,
                        help="unseen tracks to try to retarget")
    parser.add_argument("--base", help="hand-written case whose fields and stimulus are kept")
    parser.add_argument("--read-slots", action="store_true",
                        help="put every crossing track on its read slot select")
    parser.add_argument("--check", metavar="CASE", help="only check an existing case file")
    parser.add_argument("output", nargs="?")
    options = parser.parse_args()

    if options.check:
        problems = check_case(options.check)
        for line in problems:
            print("%s: %s" % (options.check, line))
        sys.exit(1 if problems else 0)
    if not options.output:
        parser.error("an output case file is needed")

    base_text = None
    command = "tools/make_random_case.py --seed %d" % options.seed
    if options.base:
        with open(options.base) as handle:
            base_text = handle.read()
        command += " --base %s" % os.path.relpath(os.path.abspath(options.base), ROOT)
    else:
        command += " --cycles %d" % options.cycles
    if options.read_slots:
        command += " --read-slots"

    try:
        case = RandomCase(options.seed, base_text, options.cycles, options.read_slots)
        case.settle()
        before = case.score()[0]
        case.improve(options.attempts)
        case.settle()
        print("%d of %d tracks and RAM crossings reach an output, %d before retargeting"
              % (case.score()[0], 16 * 4 * model.TRACKS + 4 * model.RAM_CROSSING, before))
    except (CaseError, efpga_asm.AsmError) as error:
        sys.exit("make_random_case: %s" % error)

    # The model's own loop search and settle must agree with the result
    fabric = model.Fabric(case.bitstream())
    if fabric.loops or fabric.all_loops():
        sys.exit("make_random_case: loops remain")
    with open(options.output, "w") as handle:
        handle.write(case.text(command + " " + os.path.relpath(os.path.abspath(options.output), ROOT)))
    problems = check_case(options.output)
    if problems:
        sys.exit("make_random_case: %s" % "; ".join(problems))


if __name__ == "__main__":
    main()
