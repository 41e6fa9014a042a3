// Fabric sizes shared by every unit
package efpga_pkg;

  // Cluster size
  parameter int LUTS_PER_TILE = 8;

  // Routing
  parameter int TRACKS = 32;
  parameter int SIDES = 4;
  parameter int TILE_OUTPUTS = 2 * LUTS_PER_TILE;
  parameter int LUT_PINS = 6 * LUTS_PER_TILE;
  parameter int XBAR_OUTPUTS = LUT_PINS + 1;
  parameter int XBAR_INPUTS = 16;

  // Tile configuration vector
  parameter int LUT_BASE = 0;
  parameter int SWITCH_BASE = 64 * LUTS_PER_TILE;
  parameter int XBAR_BASE = SWITCH_BASE + 2 * SIDES * TRACKS;
  parameter int SPLIT_BASE = XBAR_BASE + 4 * XBAR_OUTPUTS;
  parameter int SUM_BASE = SPLIT_BASE + LUTS_PER_TILE;
  parameter int COUT_BIT = SUM_BASE + LUTS_PER_TILE;
  parameter int BYPASS_BASE = COUT_BIT + 1;
  parameter int TILE_CONFIG_BITS = BYPASS_BASE + TILE_OUTPUTS;
  parameter int TILE_FRAME_WORDS = (TILE_CONFIG_BITS + 31) / 32;

  // I/O and RAM frames
  parameter int IO_OUTPUTS = 16;
  parameter int IO_CONFIG_BITS = 5 * (IO_OUTPUTS + 1);
  parameter int IO_FRAME_WORDS = 3;
  parameter int RAM_INPUTS = 53;
  parameter int RAM_CROSSING = 2 * TRACKS;
  parameter int RAM_FRAME_WORDS = 11;

  // RAM tile halves, west rows first in the frame
  parameter int RAM_WEST_INPUTS = 32;
  parameter int RAM_WEST_WRITE_BITS = RAM_WEST_INPUTS - 11;
  parameter int RAM_WEST_TRACK_BASE = 3 * RAM_WEST_INPUTS;
  parameter int RAM_WEST_BITS = RAM_WEST_TRACK_BASE + 3 * TRACKS;
  parameter int RAM_WEST_ROWS = 6;
  parameter int RAM_EAST_INPUTS = RAM_INPUTS - RAM_WEST_INPUTS;
  parameter int RAM_EAST_TRACK_BASE = 3 * RAM_EAST_INPUTS;
  parameter int RAM_EAST_BITS = RAM_EAST_TRACK_BASE + 3 * TRACKS;
  parameter int RAM_EAST_ROWS = RAM_FRAME_WORDS - RAM_WEST_ROWS;

  // Grid and bitstream
  parameter int GRID_COLUMNS = 5;
  parameter int GRID_ROWS = 4;
  parameter int RAM_COLUMN = 2;
  parameter int LOGIC_COLUMN_ROWS = GRID_ROWS * TILE_FRAME_WORDS + IO_FRAME_WORDS;
  parameter int RAM_COLUMN_ROWS = GRID_ROWS * RAM_FRAME_WORDS;
  parameter int FRAMES = 4 * (GRID_ROWS + 1) + GRID_ROWS;
  parameter int BITSTREAM_WORDS = 4 * (GRID_ROWS * (TILE_FRAME_WORDS + 1) + IO_FRAME_WORDS + 1)
                                + GRID_ROWS * (RAM_FRAME_WORDS + 1);

endpackage
