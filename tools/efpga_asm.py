#!/usr/bin/env python3
"""Assembler for hand-written fabric configurations.

One statement per line, '#' starts a comment. Grid tiles are xXyY (x 0, 1, 3, 4
and y 0 to 3), sides N E S W, numbers decimal unless written 0x...

  tile X Y                   following tile statements apply to tile (X,Y)
  lut L = EXPR               6-input LUT, split off
  lut L o6 = EXPR            split LUT, O6 and O5 as 5-input functions
  lut L o5 = EXPR
  lut L hex H                raw 64-bit table
  split L.. / sum L.. / bypass O.. / cout
  sb SIDE TRACK CODE         switch box code
  xbar G CODE                crossbar output code
  cin 0|1                    constant carry-in
  io J out K TRACK           output register K of I/O tile J takes south track
  io J irq TRACK
  ram R in M CODE            RAM input select
  ram R track C slot S       crossing track C carries slot S

EXPR uses ~ ! & | ^ ( ) 0 1, the pins I0..I5 and net names. A net name is
given a free pin by the route that ends on it.

  route SRC [HOP..] to DST [track I]

SRC is xXyY.oK, inK (user_in bit) or ramR.pP.dB (read data bit B of port P).
DST is xXyY.lutL.PIN, xXyY.cin, outK, irqJ or ramR.INPUT, with INPUT one of
inM, en0, we0, en1, addr0.B, addr1.B, wdata.B. HOPs are the sides by which
the signal leaves each tile in turn, and SIDE*K stands for K such hops (K may
be 0). A RAM source starts with E or W (the tile it enters), a user_in source
at the bottom tile of its column, and a route to outK or irqJ ends with S
from that bottom tile. The track index is kept through every switch box. The
route takes the first index that fits and stops on any code already set to a
different value.

  for VAR A B ... end        repeat with VAR = A..B, {arithmetic} substituted

Stimulus and length:

  cycles N
  seed S
  input random FIELD         pseudo-random bits of user_in
  input count FIELD [step S] field counts from 0
  input const FIELD VALUE
  input same FIELD as FIELD  field repeats another, as the lines above set it
  at T FIELD VALUE           field value in cycle T alone

FIELD is LO HI (bits LO..HI) or bits B0,B1,.. (least significant first). An
input line may end with 'from T' to take effect at cycle T. Later lines
override earlier ones.
"""

import os
import random
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))

import efpga_model as model  # noqa: E402

SIDE_INDEX = {name: d for d, name in enumerate(model.SIDES)}
STEP = {model.NORTH: (0, 1), model.EAST: (1, 0), model.SOUTH: (0, -1), model.WEST: (-1, 0)}
MASK64 = (1 << 64) - 1
PIN_MASKS = [sum(1 << n for n in range(64) if (n >> p) & 1) for p in range(6)]
RAM_INPUT_NAMES = {"en0": 0, "we0": 1, "en1": 43}
RAM_INPUT_FIELDS = {"addr0": (2, 9), "wdata": (11, 32), "addr1": (44, 9)}


class AsmError(Exception):
    pass


class Stimulus:
    def __init__(self):
        self.cycles = 0
        self.seed = 1
        self.fields = []
        self.events = {}

    def values(self):
        generator = random.Random(self.seed)
        for t in range(self.cycles):
            noise = generator.getrandbits(64)
            word = 0
            for kind, positions, argument, start in self.fields:
                if t < start:
                    continue
                if kind == "random":
                    field = sum(((noise >> b) & 1) << k for k, b in enumerate(positions))
                elif kind == "count":
                    field = (t - start) * argument
                elif kind == "same":
                    field = sum(((word >> b) & 1) << k for k, b in enumerate(argument))
                else:
                    field = argument
                word = scatter(word, positions, field)
            for positions, value in self.events.get(t, []):
                word = scatter(word, positions, value)
            yield word


def scatter(word, positions, value):
    for k, position in enumerate(positions):
        word = (word & ~(1 << position)) | (((value >> k) & 1) << position)
    return word


class LutSpec:
    def __init__(self):
        self.mode = None
        self.expressions = {}
        self.table = 0
        self.line = 0

    def names(self):
        found = []
        for expression in self.expressions.values():
            for name in re.findall(r"[A-Za-z_]\w*", expression):
                if name not in found:
                    found.append(name)
        return found

    def fixed_pins(self):
        return {int(name[1]) for name in self.names() if re.fullmatch(r"I[0-5]", name)}

    def nets(self):
        return [name for name in self.names() if not re.fullmatch(r"I[0-5]", name)]


class Assembler:
    def __init__(self, luts_per_tile=8):
        self.layout = model.Layout(luts_per_tile)
        self.claims = {}
        self.luts = {}
        self.routes = []
        self.stimulus = Stimulus()
        self.tile = None
        self.line = 0

    # Claims

    def fail(self, message):
        raise AsmError("line %d: %s" % (self.line, message))

    def conflict(self, key, value):
        held = self.claims.get(key)
        if held is not None and held[0] != value:
            return "%s is %s (line %d), wanted %s" % (self.key_name(key), held[0], held[1], value)
        return None

    def claim(self, key, value):
        problem = self.conflict(key, value)
        if problem:
            self.fail(problem)
        self.claims[key] = (value, self.line)

    @staticmethod
    def key_name(key):
        kind = key[0]
        if kind in ("sb", "xbar", "split", "sum", "cout", "bypass"):
            text = "x%dy%d %s" % (key[1], key[2], kind)
            if kind == "sb":
                return text + " %s%d" % (model.SIDES[key[3]], key[4])
            return text + "".join(" %d" % k for k in key[3:])
        return " ".join(str(k) for k in key)

    # Parsing

    def parse(self, text):
        lines = []
        for number, raw in enumerate(text.splitlines(), 1):
            body = raw.split("#", 1)[0].strip()
            if body:
                lines.append((number, body))
        self._run(lines, {})

        self._solve()
        for key, spec in self.luts.items():
            self.line = spec.line
            self._table(key, spec)
        return self

    def _run(self, lines, variables):
        position = 0
        while position < len(lines):
            number, body = lines[position]
            self.line = number
            words = body.split()
            if words[0] == "for":
                depth = 1
                end = position + 1
                while end < len(lines):
                    head = lines[end][1].split()[0]
                    depth += 1 if head == "for" else -1 if head == "end" else 0
                    if depth == 0:
                        break
                    end += 1
                if depth:
                    self.fail("for without end")
                if len(words) != 4:
                    self.fail("use: for VAR A B")
                low = self._number(self._substitute(words[2], variables))
                high = self._number(self._substitute(words[3], variables))
                for value in range(low, high + 1):
                    self._run(lines[position + 1:end], dict(variables, **{words[1]: value}))
                position = end + 1
                continue
            if words[0] == "end":
                self.fail("end without for")
            self._statement(self._substitute(body, variables).split())
            position += 1

    def _substitute(self, word, variables):
        def evaluate(match):
            expression = match.group(1)
            if not re.fullmatch(r"[\w+\-*/%() ]*", expression):
                self.fail("bad arithmetic {%s}" % expression)
            try:
                return str(eval(expression, {"__builtins__": {}}, variables))
            except Exception as error:
                self.fail("cannot evaluate {%s}: %s" % (expression, error))
        return re.sub(r"\{([^}]*)\}", evaluate, word)

    def _number(self, word):
        try:
            return int(word, 0)
        except ValueError:
            self.fail("expected a number, got %r" % word)

    def _numbers(self, words):
        return [self._number(w) for w in words]

    def _tile_key(self):
        if self.tile is None:
            self.fail("no tile selected")
        return self.tile

    def _statement(self, words):
        head, rest = words[0], words[1:]
        n = self.layout.luts
        if head == "tile":
            x, y = self._numbers(rest)
            if x not in model.LOGIC_COLUMNS or not 0 <= y < model.GRID_ROWS:
                self.fail("no logic tile at (%d,%d)" % (x, y))
            self.tile = (x, y)
        elif head == "lut":
            self._lut(rest)
        elif head in ("split", "sum"):
            for l in self._numbers(rest):
                self._check(0 <= l < n, "LUT %d" % l)
                self.claim((head,) + self._tile_key() + (l,), 1)
        elif head == "bypass":
            for o in self._numbers(rest):
                self._check(0 <= o < self.layout.outputs, "output %d" % o)
                self.claim(("bypass",) + self._tile_key() + (o,), 1)
        elif head == "cout":
            self.claim(("cout",) + self._tile_key(), 1)
        elif head == "sb":
            side = self._side(rest[0])
            track, code = self._numbers(rest[1:])
            self._check(0 <= track < 32 and 0 <= code < 4, "switch box field")
            self.claim(("sb",) + self._tile_key() + (side, track), code)
        elif head == "xbar":
            g, code = self._numbers(rest)
            self._check(0 <= g <= self.layout.pins and 0 <= code < 16, "crossbar field")
            self.claim(("xbar",) + self._tile_key() + (g,), code)
        elif head == "cin":
            value = self._number(rest[0])
            self._check(value in (0, 1), "constant carry-in")
            self.claim(("xbar",) + self._tile_key() + (self.layout.pins,), value)
        elif head == "io":
            j = self._number(rest[0])
            self._check(0 <= j < 4, "I/O tile")
            if rest[1] == "out":
                k, track = self._numbers(rest[2:])
                self._check(0 <= k < 16, "output register")
            else:
                k, track = 16, self._number(rest[2])
            self._check(0 <= track < 32, "track")
            self.claim(("io", j, k), track)
        elif head == "ram":
            r = self._number(rest[0])
            self._check(0 <= r < model.GRID_ROWS, "RAM tile")
            if rest[1] == "in":
                m, code = self._numbers(rest[2:])
                self._check(0 <= m < model.RAM_INPUTS and 0 <= code < 8, "RAM input")
                self.claim(("ramin", r, m), code)
            else:
                c, slot = self._number(rest[2]), self._number(rest[4])
                self._check(0 <= c < 64 and 0 <= slot < 4, "RAM track slot")
                self.claim(("ramen", r, c), 1)
                self.claim(("ramslot", r, c), slot)
        elif head == "route":
            if "to" not in rest:
                self.fail("route needs 'to'")
            split = rest.index("to")
            destination = rest[split + 1:]
            track = None
            if len(destination) == 3 and destination[1] == "track":
                track = self._number(destination[2])
            elif len(destination) != 1:
                self.fail("route ends with DST [track I]")
            hops = []
            for word in rest[1:split]:
                side, _, count = word.partition("*")
                hops += [self._side(side)] * (self._number(count) if count else 1)
            self.routes.append((self.line, (rest[0], hops, destination[0], track)))
        elif head == "cycles":
            self.stimulus.cycles = self._number(rest[0])
        elif head == "seed":
            self.stimulus.seed = self._number(rest[0])
        elif head == "input":
            start = 0
            if len(rest) > 2 and rest[-2] == "from":
                start = self._number(rest[-1])
                rest = rest[:-2]
            kind = rest[0]
            positions, rest = self._field(rest[1:])
            if kind == "random" and not rest:
                argument = None
            elif kind == "count" and not rest:
                argument = 1
            elif kind == "count" and len(rest) == 2 and rest[0] == "step":
                argument = self._number(rest[1])
            elif kind == "const" and len(rest) == 1:
                argument = self._number(rest[0])
            elif kind == "same" and rest and rest[0] == "as":
                argument, rest = self._field(rest[1:])
                if rest or len(argument) != len(positions):
                    self.fail("use: input same FIELD as FIELD, both of one width")
            else:
                self.fail("use: input random|count|const|same FIELD [step S|VALUE|as FIELD] [from T]")
            self.stimulus.fields.append((kind, positions, argument, start))
        elif head == "at":
            t = self._number(rest[0])
            positions, rest = self._field(rest[1:])
            if len(rest) != 1:
                self.fail("use: at T FIELD VALUE")
            self.stimulus.events.setdefault(t, []).append((positions, self._number(rest[0])))
        else:
            self.fail("unknown statement %s" % head)

    def _field(self, words):
        if words and words[0] == "bits":
            positions = self._numbers(words[1].split(","))
            rest = words[2:]
        else:
            low, high = self._numbers(words[:2])
            positions = list(range(low, high + 1))
            rest = words[2:]
        self._check(positions and all(0 <= b < 64 for b in positions), "user_in field")
        return positions, rest

    def _check(self, condition, what):
        if not condition:
            self.fail("%s out of range" % what)

    def _side(self, word):
        if word not in SIDE_INDEX:
            self.fail("bad side %s" % word)
        return SIDE_INDEX[word]

    def _lut(self, words):
        l = self._number(words[0])
        self._check(0 <= l < self.layout.luts, "LUT")
        key = self._tile_key() + (l,)
        spec = self.luts.setdefault(key, LutSpec())
        spec.line = self.line
        if words[1] == "hex":
            mode, part, text = "hex", None, None
            spec.table = int(words[2], 16) & MASK64
        elif words[1] == "=":
            mode, part, text = "full", "o6", " ".join(words[2:])
        elif words[1] in ("o5", "o6") and words[2] == "=":
            mode, part, text = "split", words[1], " ".join(words[3:])
            self.claim(("split",) + key, 1)
        else:
            self.fail("use: lut L = EXPR, lut L o6|o5 = EXPR or lut L hex H")
        if spec.mode not in (None, mode) or (part and part in spec.expressions):
            self.fail("LUT %d of x%dy%d is given twice" % (l, key[0], key[1]))
        spec.mode = mode
        if text is not None:
            if not re.fullmatch(r"[\w\s~!&|^()]+", text):
                self.fail("bad expression %s" % text)
            spec.expressions[part] = text.replace("!", "~")
        if mode == "split" and 5 in spec.fixed_pins():
            self.fail("a split LUT has no pin I5")

    # Routes

    def _solve(self):
        """Place every route, backing up over earlier choices when one fails."""
        budget = [20000]
        deepest = [-1, ""]

        def place(k):
            if k == len(self.routes):
                return True
            self.line, args = self.routes[k]
            options, reasons = self._options(*args)
            if not options and k > deepest[0]:
                deepest[:] = [k, "line %d: route %s to %s fails: %s"
                              % (self.line, args[0], args[2], "; ".join(reasons) or "no track")]
            for claims in options:
                budget[0] -= 1
                if budget[0] < 0:
                    break
                added = []
                for key, value in claims:
                    if key not in self.claims:
                        self.claims[key] = (value, self.line)
                        added.append(key)
                if place(k + 1):
                    return True
                for key in added:
                    del self.claims[key]
            return False

        if not place(0):
            raise AsmError(deepest[1])

    def _options(self, source, hops, destination, track):
        outputs = self.layout.outputs
        hops = list(hops)
        first = []
        match = re.fullmatch(r"x(\d)y(\d)\.o(\d+)", source)
        if match:
            x, y, o = map(int, match.groups())
            self._check((x, y) in self._tiles() and o < outputs, "source")
            start, arrival = (x, y), None
            candidates = [i for i in range(32) if i % outputs == o]
        elif re.fullmatch(r"in\d+", source):
            bit = int(source[2:])
            self._check(bit < 64, "user_in bit")
            start, arrival = (model.LOGIC_COLUMNS[bit // 16], 0), model.SOUTH
            candidates = [bit % 16, bit % 16 + 16]
        else:
            match = re.fullmatch(r"ram(\d)\.p([01])\.d(\d+)", source)
            if not match:
                self.fail("bad route source %s" % source)
            r, port, bit = map(int, match.groups())
            self._check(r < model.GRID_ROWS and bit < 32, "RAM read data")
            if not hops or hops[0] not in (model.EAST, model.WEST):
                self.fail("a RAM source starts with E or W")
            eastbound = hops.pop(0) == model.EAST
            start = (3, r) if eastbound else (1, r)
            arrival = model.WEST if eastbound else model.EAST
            candidates = [bit, (bit + 16) % 32]
            first = [(r, eastbound, port, bit)]
        if track is not None:
            candidates = [i for i in candidates if i == track]

        options = []
        reasons = []
        for i in candidates:
            prefix = []
            if first:
                r, eastbound, port, bit = first[0]
                c = i if eastbound else 32 + i
                slot = (1 - port) if i == bit else (3 - port)
                prefix = [(("ramen", r, c), 1), (("ramslot", r, c), slot)]
            try:
                alternatives = self._walk(start, arrival, hops, destination, i)
            except AsmError as error:
                reasons.append("track %d: %s" % (i, error))
                continue
            for claims in alternatives:
                claims = prefix + claims
                problems = [p for p in (self.conflict(k, v) for k, v in claims) if p]
                problems += self._internal(claims)
                if problems:
                    reasons.append("track %d: %s" % (i, problems[0]))
                else:
                    options.append(claims)
        return options, reasons

    @staticmethod
    def _internal(claims):
        seen = {}
        for key, value in claims:
            if seen.setdefault(key, value) != value:
                return ["route uses %s twice" % (key,)]
        return []

    def _tiles(self):
        return [(x, y) for x in model.LOGIC_COLUMNS for y in range(model.GRID_ROWS)]

    def _walk(self, position, arrival, hops, destination, i):
        claims = []
        x, y = position
        for step, side in enumerate(hops):
            last = step == len(hops) - 1
            if arrival is None:
                code = 0
            elif arrival == side:
                raise AsmError("hop %d turns back" % (step + 1))
            else:
                code = (arrival - side) % 4
            claims.append((("sb", x, y, side, i), code))
            dx, dy = STEP[side]
            if side == model.SOUTH and y == 0:
                if not last:
                    raise AsmError("route leaves the fabric at x%dy0" % x)
                return [claims + self._to_io(x, destination, i)]
            if side in (model.EAST, model.WEST) and x + dx == model.RAM_COLUMN:
                c = i if side == model.EAST else 32 + i
                ram_input = self._ram_input(destination)
                if last and ram_input is not None:
                    r, m = ram_input
                    if r != y:
                        raise AsmError("RAM tile %d is not in row %d" % (r, y))
                    codes = [k for k in range(8) if model.ram_candidate(m, k) == c]
                    if not codes:
                        raise AsmError("RAM input %d cannot take crossing track %d" % (m, c))
                    return [claims + [(("ramin", r, m), codes[0])]]
                claims.append((("ramen", y, c), 0))
                dx *= 2
            x, y = x + dx, y + dy
            if (x, y) not in self._tiles():
                raise AsmError("route leaves the grid")
            arrival = (side + 2) % 4
        return [claims + tail for tail in self._to_tile((x, y), arrival, destination, i)]

    def _ram_input(self, destination):
        match = re.fullmatch(r"ram(\d)\.(\w+)(?:\.(\d+))?", destination)
        if not match:
            return None
        r, name, bit = int(match.group(1)), match.group(2), match.group(3)
        if name in RAM_INPUT_NAMES and bit is None:
            return r, RAM_INPUT_NAMES[name]
        if name in RAM_INPUT_FIELDS and bit is not None:
            base, width = RAM_INPUT_FIELDS[name]
            if int(bit) < width:
                return r, base + int(bit)
        if re.fullmatch(r"in\d+", name) and bit is None and int(name[2:]) < model.RAM_INPUTS:
            return r, int(name[2:])
        self.fail("bad RAM input %s" % destination)

    def _to_io(self, x, destination, i):
        match = re.fullmatch(r"(out|irq)(\d+)", destination)
        if not match:
            raise AsmError("only outK and irqJ leave through the bottom edge")
        bit = int(match.group(2))
        if match.group(1) == "out":
            j, k = bit // 16, bit % 16
        else:
            j, k = bit, 16
        if j > 3 or model.LOGIC_COLUMNS[j] != x:
            raise AsmError("%s is not under column x%d" % (destination, x))
        return [(("io", j, k), i)]

    def _to_tile(self, position, arrival, destination, i):
        pins = self.layout.pins
        outputs = self.layout.outputs
        x, y = position
        match = re.fullmatch(r"x(\d)y(\d)\.(cin|lut(\d+)\.(\w+))", destination)
        if not match:
            raise AsmError("route ends at x%dy%d, not at %s" % (x, y, destination))
        if (int(match.group(1)), int(match.group(2))) != position:
            raise AsmError("route ends at x%dy%d, not at %s" % (x, y, destination))
        track_index = None if arrival is None else 32 * arrival + i

        if match.group(3) == "cin":
            if track_index is None:
                raise AsmError("the carry-in takes no tile output")
            for k in range(2, 16):
                if model.crossbar_track(pins, k, pins) == track_index:
                    return [[(("xbar", x, y, pins), k)]]
            raise AsmError("carry-in cannot take track %s%d" % (model.SIDES[arrival], i))

        l, pin = int(match.group(4)), match.group(5)
        key = (x, y, l)
        spec = self.luts.get(key)
        if re.fullmatch(r"I[0-5]", pin):
            choices = [int(pin[1])]
            binding = []
        else:
            if spec is None or pin not in spec.nets():
                self.fail("LUT %d of x%dy%d has no net %s" % (l, x, y, pin))
            bound = self._bound(key)
            if pin in bound:
                choices = [bound[pin]]
            else:
                taken = spec.fixed_pins() | set(bound.values())
                top = 5 if spec.mode == "split" else 6
                choices = [p for p in range(top) if p not in taken]
            binding = [pin]

        alternatives = []
        for p in choices:
            g = 6 * l + p
            if track_index is None:
                codes = [k for k in range(4) if (4 * p + k) % outputs == i % outputs]
            else:
                codes = [k for k in range(4, 16) if model.crossbar_track(g, k, pins) == track_index]
            for k in codes:
                if self.conflict(("xbar", x, y, g), k) is None:
                    alternatives.append([(("xbar", x, y, g), k)]
                                        + [(("bind", key, name), p) for name in binding])
        if alternatives:
            return alternatives
        where = "its own output" if arrival is None else "track %s%d" % (model.SIDES[arrival], i)
        raise AsmError("LUT %d of x%dy%d cannot take %s on pin %s"
                       % (l, x, y, where, "/".join("I%d" % p for p in choices) or "-"))

    def _bound(self, key):
        bound = {}
        for name in self.luts[key].nets():
            held = self.claims.get(("bind", key, name))
            if held is not None:
                bound[name] = held[0]
        return bound

    # Tables and encoding

    def _table(self, key, spec):
        if spec.mode == "hex":
            self.claims[("table",) + key] = (spec.table, spec.line)
            return
        masks = {"I%d" % p: PIN_MASKS[p] for p in range(6)}
        bound = self._bound(key)
        for name in spec.nets():
            if name not in bound:
                self.fail("net %s of LUT %d of x%dy%d has no route" % (name, key[2], key[0], key[1]))
            masks[name] = PIN_MASKS[bound[name]]
        tables = {}
        for part, expression in spec.expressions.items():
            try:
                tables[part] = eval(expression, {"__builtins__": {}}, masks) & MASK64
            except Exception as error:
                self.fail("cannot evaluate %s: %s" % (expression, error))
        if spec.mode == "full":
            table = tables["o6"]
        else:
            # I5 is not in a split expression, so each half holds the whole function
            table = (tables.get("o6", 0) & ~0xFFFFFFFF) | (tables.get("o5", 0) & 0xFFFFFFFF)
        self.claims[("table",) + key] = (table & MASK64, spec.line)

    def frames(self):
        layout = self.layout
        vectors = {}
        for frame in layout.frames:
            vectors[(frame.kind, frame.x, frame.y)] = 0

        def set_field(kind, x, y, offset, width, value):
            vectors[(kind, x, y)] |= (value & ((1 << width) - 1)) << offset

        for key, (value, _) in self.claims.items():
            kind = key[0]
            if kind == "table":
                set_field("tile", key[1], key[2], 64 * key[3], 64, value)
            elif kind == "sb":
                set_field("tile", key[1], key[2],
                          layout.switch_base + 2 * (32 * key[3] + key[4]), 2, value)
            elif kind == "xbar":
                set_field("tile", key[1], key[2], layout.xbar_base + 4 * key[3], 4, value)
            elif kind == "split":
                set_field("tile", key[1], key[2], layout.split_base + key[3], 1, value)
            elif kind == "sum":
                set_field("tile", key[1], key[2], layout.sum_base + key[3], 1, value)
            elif kind == "cout":
                set_field("tile", key[1], key[2], layout.cout_bit, 1, value)
            elif kind == "bypass":
                set_field("tile", key[1], key[2], layout.bypass_base + key[3], 1, value)
            elif kind == "io":
                set_field("io", model.LOGIC_COLUMNS[key[1]], -1, 5 * key[2], 5, value)
            elif kind == "ramin":
                set_field("ram", model.RAM_COLUMN, key[1], model.ram_input_offset(key[2]), 3, value)
            elif kind == "ramen":
                set_field("ram", model.RAM_COLUMN, key[1], model.ram_track_offset(key[2]), 1, value)
            elif kind == "ramslot":
                set_field("ram", model.RAM_COLUMN, key[1], model.ram_track_offset(key[2]) + 1, 2, value)

        data = []
        for frame in layout.frames:
            vector = vectors[(frame.kind, frame.x, frame.y)]
            data.append([(vector >> (32 * row)) & 0xFFFFFFFF for row in range(frame.words)])
        return data

    def bitstream(self):
        return self.layout.with_crc(self.frames())


def assemble(text, luts_per_tile=8):
    return Assembler(luts_per_tile).parse(text)


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: efpga_asm.py CASE.cfg")
    with open(sys.argv[1]) as handle:
        try:
            words = assemble(handle.read()).bitstream()
        except AsmError as error:
            sys.exit("%s: %s" % (sys.argv[1], error))
    for word in words:
        print("%08x" % word)


if __name__ == "__main__":
    main()
