#!/usr/bin/env python3
"""Reference model against figures worked out by hand."""

import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))

import efpga_model as model  # noqa: E402

failures = []


def expect(what, got, wanted):
    if got != wanted:
        failures.append("%s: got %r, expected %r" % (what, got, wanted))


# Sizes and offsets at N = 8
layout = model.Layout(8)
expect("tile vector bits", layout.tile_bits, 997)
expect("tile frame words", layout.tile_words, 32)
expect("switch box base", layout.switch_base, 512)
expect("crossbar base", layout.xbar_base, 768)
expect("split base", layout.split_base, 964)
expect("sum select base", layout.sum_base, 972)
expect("carry-out select", layout.cout_bit, 980)
expect("last bypass bit", layout.bypass_base + 15, 996)
expect("bitstream words", layout.bitstream_words, 592)
expect("readback words", layout.readback_words, 568)
expect("frame 13", (layout.frames[13].kind, layout.frames[13].y), ("ram", 0))
expect("frame 14", (layout.frames[14].kind, layout.frames[14].x, layout.frames[14].y),
       ("tile", 3, 3))
expect("tile (0,0) data start", layout.frame("tile", 0, 0).start, 99)
expect("I/O tile 0 data start", layout.frame("io", 0, -1).start, 132)
expect("RAM tile 0 data start", layout.frame("ram", 2, 0).start, 308)

# Other cluster sizes
expect("bitstream words at N = 6", model.Layout(6).bitstream_words, 16 * 27 + 16 + 48)
expect("tile frame words at N = 10", model.Layout(10).tile_words, 37)

# RAM input selects: each half reads the tracks of its own strip
expect("port 0 address bit 8, code 5", model.ram_candidate(10, 5), 21)
expect("write data bit 20, code 7", model.ram_candidate(31, 7), 31)
expect("write data bit 21, code 0", model.ram_candidate(32, 0), 32)
expect("write data bit 31, code 2", model.ram_candidate(42, 2), 50)
expect("port 1 enable, code 0", model.ram_candidate(43, 0), 56)
expect("port 1 address bit 8, code 3", model.ram_candidate(52, 3), 35)
expect("west codes", sorted({model.ram_candidate(m, k) for m in range(32) for k in range(8)}),
       list(range(32)))
expect("east codes", sorted({model.ram_candidate(m, k) for m in range(32, 53) for k in range(8)}),
       list(range(32, 64)))
expect("a track of its own for every west input",
       len({model.ram_candidate(m, m // 4) for m in range(32)}), 32)
expect("a track of its own for every east input",
       len({model.ram_candidate(m, (m - 32) // 4) for m in range(32, 53)}), 21)

# RAM frame fields
expect("input 31 code", model.ram_input_offset(31), 93)
expect("input 32 code", model.ram_input_offset(32), 192)
expect("input 52 code", model.ram_input_offset(52), 252)
expect("eastbound track 31 slot", model.ram_track_offset(31) + 2, 191)
expect("westbound track 32 enable", model.ram_track_offset(32), 255)
expect("westbound track 40 enable", model.ram_track_offset(40), 8 * 32 + 23)
expect("westbound track 63 slot", model.ram_track_offset(63) + 2, 350)
expect("last RAM row", layout.frame("ram", 2, 0).mask(10), 0x7FFFFFFF)

# CRC-32 of one zero word and of the bytes "12345678"
expect("CRC of a zero word", model.frame_crc([0]), 0x2144DF1C)
expect("CRC of 12345678", model.frame_crc([0x34333231, 0x38373635]), 0x9AE0DAAF)


def empty():
    return [[0] * frame.words for frame in layout.frames]


# XOR of user_in[10] and user_in[0] in tile (0,0) to user_out[0]
frames = empty()
tile = frames[3]
table = 0x6666666666666666
tile[0] = table & 0xFFFFFFFF
tile[1] = table >> 32
# crossbar output 0 (bits 768-771) code 6: south track 10; output 1 (772-775) code 8: south track 16
tile[24] = 6 | (8 << 4)
bitstream = layout.with_crc(frames)

fabric = model.Fabric(bitstream)
stimulus = [0x0000, 0x0001, 0x0400, 0x0401, 0x0001, 0x0000, 0x0000, 0x0000]
seen = [fabric.step(word)[0] & 1 for word in stimulus]
expect("registered XOR, three cycles late", seen, [0, 0, 0, 0, 1, 1, 0, 1])

tile[30] = 1 << (981 - 960)
fabric = model.Fabric(layout.with_crc(frames))
seen = [fabric.step(word)[0] & 1 for word in stimulus]
expect("bypassed XOR, two cycles late", seen, [0, 0, 0, 1, 1, 0, 1, 0])
expect("readback of the bypass bit", fabric.readback()[3 * 32 + 30], 1 << 21)

# Bits past the end of a tile vector read back as 0
tile[31] = 0xFFFFFFFF
fabric = model.Fabric(layout.with_crc(frames))
expect("unbuilt bits cleared", fabric.readback()[3 * 32 + 31], 0x1F)
tile[31] = 0

# CRC mismatch is reported with its frame
broken = layout.with_crc(frames)
broken[5] ^= 1
expect("CRC error frame", layout.crc_errors(broken), [0])

# Inverter on its own bypassed output oscillates
frames = empty()
tile = frames[3]
tile[0] = 0x5555555555555555 & 0xFFFFFFFF
tile[1] = 0x55555555
tile[30] = 1 << (981 - 960)
fabric = model.Fabric(layout.with_crc(frames))
try:
    fabric.step(0)
    failures.append("oscillating loop not reported")
except model.ModelError as error:
    expect("loop names its nodes", "x0y0.lut0.o6" in str(error), True)

# Ring of four switch boxes on track 5, used by nothing: the settle plan
# leaves it out, but the search over the whole fabric finds it
frames = empty()
ring = {(0, 0): model.EAST, (0, 1): model.SOUTH, (1, 1): model.WEST, (1, 0): model.NORTH}
for (x, y), side in ring.items():
    frame = layout.frame("tile", x, y)
    offset = layout.switch_base + 2 * (32 * side + 5)
    frames[frame.number][offset // 32] |= 3 << (offset % 32)
fabric = model.Fabric(layout.with_crc(frames))
expect("unused ring left out of the settle plan", fabric.loops, [])
expect("unused ring found", [sorted(names) for names in fabric.all_loops()],
       [["x0y0.track.E5", "x0y1.track.S5", "x1y0.track.N5", "x1y1.track.W5"]])

# Port 0 read of a word never written: tile (1,0) drives en0 = 1 and we0 = 0
# Its output 0 is on eastbound tracks 0 and 16, which with every select code
# cleared also reach the even address bits, so the read is of address 0x155.
frames = empty()
tile = frames[8]
tile[1] = 0xFFFFFFFF
tile[30] = (1 << (964 - 960)) | (1 << (981 - 960))
fabric = model.Fabric(layout.with_crc(frames))
try:
    for cycle in range(4):
        fabric.step(0)
    failures.append("read of an unwritten word not reported")
except model.ModelError as error:
    expect("unwritten read", "port 0 reads address 0x155" in str(error), True)

for line in failures:
    print("FAIL", line)
print("model self-test: %d failures" % len(failures))
sys.exit(1 if failures else 0)
