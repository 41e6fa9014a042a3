"""Cycle model of the eFPGA fabric, executed from a bitstream."""

import struct
import zlib

TRACKS = 32
SIDES = "NESW"
NORTH, EAST, SOUTH, WEST = range(4)
GRID_ROWS = 4
LOGIC_COLUMNS = (0, 1, 3, 4)
RAM_COLUMN = 2
IO_OUTPUTS = 16
IO_FRAME_WORDS = 3
IO_CONFIG_BITS = 85
RAM_INPUTS = 53
RAM_WEST_INPUTS = 32
RAM_CROSSING = 64
RAM_FRAME_WORDS = 11
RAM_CONFIG_BITS = 351
RAM_WEST_TRACK_BASE = 96
RAM_EAST_BASE = 192
RAM_EAST_TRACK_BASE = 255
RAM_WORDS = 512


def ram_candidate(m, code):
    """Crossing track that RAM input m takes with select code `code`."""
    if m < RAM_WEST_INPUTS:
        return 8 * (m % 4) + code
    return TRACKS + 8 * ((m - RAM_WEST_INPUTS) % 4) + code


def ram_input_offset(m):
    if m < RAM_WEST_INPUTS:
        return 3 * m
    return RAM_EAST_BASE + 3 * (m - RAM_WEST_INPUTS)


def ram_track_offset(c):
    """Frame bit of crossing track c's enable; its slot code follows."""
    if c < TRACKS:
        return RAM_WEST_TRACK_BASE + 3 * c
    return RAM_EAST_TRACK_BASE + 3 * (c - TRACKS)


class ModelError(Exception):
    pass


def frame_crc(words):
    return zlib.crc32(struct.pack("<%dI" % len(words), *words)) & 0xFFFFFFFF


def pack_bits(words):
    value = 0
    for k, word in enumerate(words):
        value |= (word & 0xFFFFFFFF) << (32 * k)
    return value


class Frame:
    def __init__(self, number, kind, x, y, words, bits):
        self.number = number
        self.kind = kind
        self.x = x
        self.y = y
        self.words = words
        self.bits = bits
        self.start = 0
        self.readback_start = 0

    @property
    def name(self):
        if self.kind == "tile":
            return "tile (%d,%d)" % (self.x, self.y)
        if self.kind == "io":
            return "I/O tile %d" % LOGIC_COLUMNS.index(self.x)
        return "RAM tile %d" % self.y

    def mask(self, row):
        built = self.bits - 32 * row
        if built >= 32:
            return 0xFFFFFFFF
        return (1 << max(built, 0)) - 1


class Layout:
    """Field offsets and frame order for cluster size N."""

    def __init__(self, luts_per_tile=8):
        n = luts_per_tile
        self.luts = n
        self.outputs = 2 * n
        self.pins = 6 * n
        self.xbar_outputs = 6 * n + 1
        self.switch_base = 64 * n
        self.xbar_base = 64 * n + 256
        self.split_base = 88 * n + 260
        self.sum_base = self.split_base + n
        self.cout_bit = self.split_base + 2 * n
        self.bypass_base = self.cout_bit + 1
        self.tile_bits = 92 * n + 261
        self.tile_words = (self.tile_bits + 31) // 32

        # Frames in bitstream order
        self.frames = []
        for x in range(5):
            if x == RAM_COLUMN:
                for r in reversed(range(GRID_ROWS)):
                    self._add("ram", x, r, RAM_FRAME_WORDS, RAM_CONFIG_BITS)
                continue
            for y in reversed(range(GRID_ROWS)):
                self._add("tile", x, y, self.tile_words, self.tile_bits)
            self._add("io", x, -1, IO_FRAME_WORDS, IO_CONFIG_BITS)

        position = 0
        readback = 0
        for frame in self.frames:
            frame.start = position
            frame.readback_start = readback
            position += frame.words + 1
            readback += frame.words
        self.bitstream_words = position
        self.readback_words = readback

    def _add(self, kind, x, y, words, bits):
        self.frames.append(Frame(len(self.frames), kind, x, y, words, bits))

    def frame(self, kind, x, y):
        for frame in self.frames:
            if (frame.kind, frame.x, frame.y) == (kind, x, y):
                return frame
        raise KeyError((kind, x, y))

    def check_length(self, bitstream):
        if len(bitstream) != self.bitstream_words:
            raise ModelError("bitstream has %d words, expected %d"
                             % (len(bitstream), self.bitstream_words))

    def frame_words(self, bitstream, frame):
        return list(bitstream[frame.start:frame.start + frame.words])

    def crc_errors(self, bitstream):
        self.check_length(bitstream)
        failed = []
        for frame in self.frames:
            data = self.frame_words(bitstream, frame)
            if frame_crc(data) != bitstream[frame.start + frame.words]:
                failed.append(frame.number)
        return failed

    def readback(self, bitstream):
        self.check_length(bitstream)
        words = []
        for frame in self.frames:
            data = self.frame_words(bitstream, frame)
            words.extend(word & frame.mask(row) for row, word in enumerate(data))
        return words

    def with_crc(self, frame_data):
        """Bitstream from a list of data word lists, one per frame."""
        words = []
        for frame, data in zip(self.frames, frame_data):
            assert len(data) == frame.words
            words.extend(data)
            words.append(frame_crc(data))
        return words


# Decoded configuration

class TileConfig:
    def __init__(self, layout, vector):
        n = layout.luts
        self.tables = [(vector >> (64 * l)) & ((1 << 64) - 1) for l in range(n)]
        self.switch = [[(vector >> (layout.switch_base + 2 * (TRACKS * d + i))) & 3
                        for i in range(TRACKS)] for d in range(4)]
        self.xbar = [(vector >> (layout.xbar_base + 4 * g)) & 15
                     for g in range(layout.xbar_outputs)]
        self.split = [(vector >> (layout.split_base + l)) & 1 for l in range(n)]
        self.sum_select = [(vector >> (layout.sum_base + l)) & 1 for l in range(n)]
        self.cout_select = (vector >> layout.cout_bit) & 1
        self.bypass = [(vector >> (layout.bypass_base + o)) & 1
                       for o in range(layout.outputs)]


class IoConfig:
    def __init__(self, vector):
        self.select = [(vector >> (5 * k)) & 31 for k in range(IO_OUTPUTS + 1)]


class RamConfig:
    def __init__(self, vector):
        self.input_code = [(vector >> ram_input_offset(m)) & 7 for m in range(RAM_INPUTS)]
        self.enable = [(vector >> ram_track_offset(c)) & 1 for c in range(RAM_CROSSING)]
        self.slot = [(vector >> (ram_track_offset(c) + 1)) & 3 for c in range(RAM_CROSSING)]


def crossbar_track(g, k, pins):
    """Incoming track index (0 to 127) of crossbar output g under code k, or None."""
    if g < pins:
        return ((12 * g + k - 4) * 37) % 128 if k >= 4 else None
    return ((12 * g + k - 2) * 37) % 128 if k >= 2 else None


class RamState:
    def __init__(self):
        self.memory = {}
        self.reset()

    def reset(self):
        self.inputs = [0] * RAM_INPUTS
        self.read_pending = [False, False]
        self.sram_out = [0, 0]
        self.read_data = [0, 0]


class Fabric:
    """Configured fabric in user mode, started from the end of user reset."""

    def __init__(self, bitstream, luts_per_tile=8, check_crc=True):
        self.layout = Layout(luts_per_tile)
        bitstream = [word & 0xFFFFFFFF for word in bitstream]
        self.layout.check_length(bitstream)
        if check_crc:
            failed = self.layout.crc_errors(bitstream)
            if failed:
                raise ModelError("CRC mismatch in frames %s" % ", ".join(map(str, failed)))
        self.bitstream = bitstream

        # Decode frames
        self.tiles = {}
        self.io = {}
        self.ram = {}
        for frame in self.layout.frames:
            vector = pack_bits(self.layout.frame_words(bitstream, frame))
            vector &= (1 << frame.bits) - 1
            if frame.kind == "tile":
                self.tiles[(frame.x, frame.y)] = TileConfig(self.layout, vector)
            elif frame.kind == "io":
                self.io[LOGIC_COLUMNS.index(frame.x)] = IoConfig(vector)
            else:
                self.ram[frame.y] = RamConfig(vector)

        self.names = []
        self.functions = []
        self.depends = []
        self._build()
        self._schedule()
        self.rams = [RamState() for _ in range(GRID_ROWS)]
        self.reset()

    # Network construction

    def _node(self, name, function=None, depends=()):
        self.names.append(name)
        self.functions.append(function)
        self.depends.append(list(depends))
        return len(self.names) - 1

    def _define(self, index, function, depends):
        self.functions[index] = function
        self.depends[index] = list(depends)

    def _build(self):
        outputs = self.layout.outputs
        self.zero = self._node("zero")
        self.one = self._node("one")

        # Registers and forward-referenced nodes
        self.track_out = {}
        self.flop = {}
        for (x, y) in self.tiles:
            self.track_out[(x, y)] = [[self._node("x%dy%d.track.%s%d" % (x, y, SIDES[d], i))
                                       for i in range(TRACKS)] for d in range(4)]
            self.flop[(x, y)] = [self._node("x%dy%d.flop%d" % (x, y, o)) for o in range(outputs)]
        self.io_in = [[self._node("io%d.in%d" % (j, k)) for k in range(IO_OUTPUTS)]
                      for j in range(4)]
        self.io_out = [[self._node("io%d.out%d" % (j, k)) for k in range(IO_OUTPUTS + 1)]
                       for j in range(4)]
        self.read_bits = [[[self._node("ram%d.rd%d.%d" % (r, port, b)) for b in range(32)]
                           for port in range(2)] for r in range(GRID_ROWS)]
        self.crossing = [[self._node("ram%d.cross%d" % (r, c)) for c in range(RAM_CROSSING)]
                         for r in range(GRID_ROWS)]

        # Crossing track selects
        for r in range(GRID_ROWS):
            config = self.ram[r]
            for c in range(RAM_CROSSING):
                sender = self._ram_sender(r, c)
                if config.enable[c]:
                    i = c % 32
                    port = 0 if config.slot[c] in (1, 3) else 1
                    bit = i if config.slot[c] < 2 else (i + 16) % 32
                    source = self.read_bits[r][port][bit]
                else:
                    source = sender
                self._define(self.crossing[r][c], self._copy(source), [source])

        # Logic tiles
        self.comb = {}
        for (x, y), config in self.tiles.items():
            self._build_tile(x, y, config)

        # Register inputs
        self.tile_d = []
        for key, flops in self.flop.items():
            for o in range(outputs):
                self.tile_d.append((flops[o], self.comb[key][o]))
        self.io_d = []
        for j, x in enumerate(LOGIC_COLUMNS):
            south = self.track_out[(x, 0)][SOUTH]
            for k in range(IO_OUTPUTS + 1):
                self.io_d.append((self.io_out[j][k], south[self.io[j].select[k]]))
        self.ram_d = []
        for r in range(GRID_ROWS):
            codes = self.ram[r].input_code
            self.ram_d.append([self._ram_sender(r, ram_candidate(m, codes[m]))
                               for m in range(RAM_INPUTS)])

    @staticmethod
    def _copy(source):
        return lambda v: v[source]

    def _ram_sender(self, r, c):
        if c < 32:
            return self.track_out[(1, r)][EAST][c]
        return self.track_out[(3, r)][WEST][c - 32]

    def _track_in(self, x, y, side, i):
        if side == NORTH:
            return self.zero if y == GRID_ROWS - 1 else self.track_out[(x, y + 1)][SOUTH][i]
        if side == SOUTH:
            if y == 0:
                return self.io_in[LOGIC_COLUMNS.index(x)][i % 16]
            return self.track_out[(x, y - 1)][NORTH][i]
        if side == EAST:
            if x == 4:
                return self.zero
            if x == 1:
                return self.crossing[y][32 + i]
            return self.track_out[(x + 1, y)][WEST][i]
        if x == 0:
            return self.zero
        if x == 3:
            return self.crossing[y][i]
        return self.track_out[(x - 1, y)][EAST][i]

    def _build_tile(self, x, y, config):
        n = self.layout.luts
        outputs = self.layout.outputs
        pins = self.layout.pins
        prefix = "x%dy%d." % (x, y)
        flops = self.flop[(x, y)]

        # Tile outputs
        comb = [self._node(prefix + "comb%d" % o) for o in range(outputs)]
        tile_out = [comb[o] if config.bypass[o] else flops[o] for o in range(outputs)]
        self.comb[(x, y)] = comb

        # Crossbar
        xbar = []
        for g in range(pins + 1):
            k = config.xbar[g]
            if g == pins and k < 2:
                source = self.one if k else self.zero
            elif g < pins and k < 4:
                source = tile_out[(4 * (g % 6) + k) % outputs]
            else:
                t = crossbar_track(g, k, pins)
                source = self._track_in(x, y, t // 32, t % 32)
            xbar.append(source)

        # LUTs
        o6 = []
        o5 = []
        for l in range(n):
            table = config.tables[l]
            p = xbar[6 * l:6 * l + 6]
            low = self._node(prefix + "lut%d.o5" % l, self._lut5(table, p[:5]), p[:5])
            if config.split[l]:
                high = self._node(prefix + "lut%d.o6" % l, self._lut5(table >> 32, p[:5]), p[:5])
            else:
                high = self._node(prefix + "lut%d.o6" % l, self._lut6(table, p), p)
            o5.append(low)
            o6.append(high)

        # Carry chain
        carry = [xbar[pins]]
        sums = []
        for l in range(n):
            c = carry[l]
            sums.append(self._node(prefix + "sum%d" % l,
                                   lambda v, p=o6[l], c=c: v[p] ^ v[c], [o6[l], c]))
            carry.append(self._node(prefix + "carry%d" % (l + 1),
                                    lambda v, p=o6[l], c=c, g=o5[l]: v[c] if v[p] else v[g],
                                    [o6[l], c, o5[l]]))

        # Output selects
        for l in range(n):
            even = sums[l] if config.sum_select[l] else o6[l]
            odd = o5[l]
            if 2 * l + 1 == outputs - 1 and config.cout_select:
                odd = carry[n]
            self._define(comb[2 * l], self._copy(even), [even])
            self._define(comb[2 * l + 1], self._copy(odd), [odd])

        # Switch box
        for d in range(4):
            for i in range(TRACKS):
                code = config.switch[d][i]
                if code == 0:
                    source = tile_out[i % outputs]
                else:
                    source = self._track_in(x, y, (d + code) % 4, i)
                self._define(self.track_out[(x, y)][d][i], self._copy(source), [source])

    @staticmethod
    def _lut5(table, p):
        a, b, c, d, e = p
        return lambda v: (table >> (v[a] | v[b] << 1 | v[c] << 2 | v[d] << 3 | v[e] << 4)) & 1

    @staticmethod
    def _lut6(table, p):
        a, b, c, d, e, f = p
        return lambda v: (table >> (v[a] | v[b] << 1 | v[c] << 2 | v[d] << 3 | v[e] << 4
                                    | v[f] << 5)) & 1

    # Evaluation order

    def _schedule(self):
        roots = [d for _, d in self.tile_d] + [d for _, d in self.io_d]
        for inputs in self.ram_d:
            roots.extend(inputs)

        live = set()
        stack = list(roots)
        while stack:
            node = stack.pop()
            if node in live or self.functions[node] is None:
                continue
            live.add(node)
            stack.extend(self.depends[node])

        self.plan = []
        self.loops = []
        for component in self._components(live):
            if len(component) == 1 and component[0] not in self.depends[component[0]]:
                node = component[0]
                self.plan.append((node, self.functions[node]))
            else:
                members = sorted(component)
                self.loops.append(members)
                self.plan.append((None, [(m, self.functions[m]) for m in members]))

    def _components(self, nodes):
        """Strongly connected components of nodes, dependencies first (Tarjan, iterative)."""
        index = {}
        low = {}
        on_stack = set()
        order = []
        component_stack = []
        counter = 0
        for root in sorted(nodes):
            if root in index:
                continue
            work = [(root, 0)]
            while work:
                node, position = work.pop()
                if position == 0:
                    index[node] = low[node] = counter
                    counter += 1
                    component_stack.append(node)
                    on_stack.add(node)
                descend = False
                deps = [d for d in self.depends[node] if d in nodes]
                while position < len(deps):
                    dep = deps[position]
                    position += 1
                    if dep not in index:
                        work.append((node, position))
                        work.append((dep, 0))
                        descend = True
                        break
                    if dep in on_stack:
                        low[node] = min(low[node], index[dep])
                if descend:
                    continue
                if work:
                    parent = work[-1][0]
                    low[parent] = min(low[parent], low[node])
                if low[node] == index[node]:
                    component = []
                    while True:
                        member = component_stack.pop()
                        on_stack.discard(member)
                        component.append(member)
                        if member == node:
                            break
                    order.append(component)
        return order

    def all_loops(self):
        """Combinational loops anywhere in the fabric, used or not, as lists of node names.

        The settle plan only covers logic that reaches a register, but the RTL
        evaluates every net, so a generated configuration is checked here.
        """
        nodes = {n for n, function in enumerate(self.functions) if function is not None}
        loops = []
        for component in self._components(nodes):
            if len(component) > 1 or component[0] in self.depends[component[0]]:
                loops.append([self.names[m] for m in sorted(component)])
        return loops

    def _settle(self):
        v = self.values
        for node, function in self.plan:
            if node is not None:
                v[node] = function(v)
                continue
            passes = 2 * len(function) + 4
            for _ in range(passes):
                changed = []
                for member, member_function in function:
                    value = member_function(v)
                    if value != v[member]:
                        v[member] = value
                        changed.append(member)
                if not changed:
                    break
            else:
                raise ModelError("cycle %d: combinational loop does not settle: %s"
                                 % (self.cycle, ", ".join(self.names[m] for m in changed)))

    # User mode

    def reset(self):
        """User reset: every register and net cleared, RAM contents kept."""
        self.values = [0] * len(self.names)
        self.values[self.one] = 1
        for ram in self.rams:
            ram.reset()
        self.cycle = 0

    def outputs(self):
        v = self.values
        user_out = 0
        for j in range(4):
            for k in range(IO_OUTPUTS):
                user_out |= v[self.io_out[j][k]] << (16 * j + k)
        user_irq = 0
        for j in range(4):
            user_irq |= v[self.io_out[j][IO_OUTPUTS]] << j
        return user_out, user_irq

    def step(self, user_in):
        """One clk cycle: returns (user_out, user_irq) seen during it, then clocks."""
        seen = self.outputs()
        self._settle()
        v = self.values

        tile_next = [v[d] for _, d in self.tile_d]
        io_next = [v[d] for _, d in self.io_d]
        ram_next = [[v[d] for d in inputs] for inputs in self.ram_d]

        for (q, _), value in zip(self.tile_d, tile_next):
            v[q] = value
        for (q, _), value in zip(self.io_d, io_next):
            v[q] = value
        for j in range(4):
            for k in range(IO_OUTPUTS):
                v[self.io_in[j][k]] = (user_in >> (16 * j + k)) & 1
        for r in range(GRID_ROWS):
            self._ram_edge(r, ram_next[r])

        self.cycle += 1
        return seen

    def _ram_edge(self, r, sampled):
        ram = self.rams[r]
        v = self.values

        # Read data registers take the word read at the previous edge
        for port in range(2):
            if ram.read_pending[port]:
                ram.read_data[port] = ram.sram_out[port]
            for b in range(32):
                v[self.read_bits[r][port][b]] = (ram.read_data[port] >> b) & 1

        # SRAM access from the input registers
        bits = ram.inputs
        enable0, write0, enable1 = bits[0], bits[1], bits[43]
        address0 = sum(bits[2 + b] << b for b in range(9))
        wdata = sum(bits[11 + b] << b for b in range(32))
        address1 = sum(bits[44 + b] << b for b in range(9))
        writing = enable0 and write0
        ram.read_pending = [bool(enable0 and not write0), bool(enable1)]
        if enable0 and not write0:
            ram.sram_out[0] = self._read(r, 0, address0)
        if enable1:
            if writing and address1 == address0:
                ram.sram_out[1] = wdata
            else:
                ram.sram_out[1] = self._read(r, 1, address1)
        if writing:
            ram.memory[address0] = wdata

        ram.inputs = sampled

    def _read(self, r, port, address):
        memory = self.rams[r].memory
        if address not in memory:
            raise ModelError("cycle %d: RAM tile %d port %d reads address 0x%03x, never written"
                             % (self.cycle, r, port, address))
        return memory[address]

    def readback(self):
        return self.layout.readback(self.bitstream)
