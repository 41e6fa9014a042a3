// Configuration controller: register map, frame sequencer and CRC check.
// Each accepted FRAME_DATA word is either a data word, driven on cfg_wdata
// with cfg_write for one cycle and followed by cfg_advance, or a frame's CRC
// word, compared at once with the running CRC-32. The column, frame and word
// counters follow the bitstream order, and the same counters walk the word
// rows, without CRC words, during readback.
module efpga_config_controller
  import efpga_pkg::*;
(
  input  logic                    cfg_clk,
  input  logic                    cfg_rst_n,
  input  logic                    axi_rst_n,

  input  logic                    s_axi_awvalid,
  output logic                    s_axi_awready,
  input  logic [11:0]             s_axi_awaddr,
  input  logic                    s_axi_wvalid,
  output logic                    s_axi_wready,
  input  logic [31:0]             s_axi_wdata,
  output logic                    s_axi_bvalid,
  input  logic                    s_axi_bready,
  output logic [1:0]              s_axi_bresp,
  input  logic                    s_axi_arvalid,
  output logic                    s_axi_arready,
  input  logic [11:0]             s_axi_araddr,
  output logic                    s_axi_rvalid,
  input  logic                    s_axi_rready,
  output logic [31:0]             s_axi_rdata,
  output logic [1:0]              s_axi_rresp,

  input  logic                    user_rst_n,
  input  logic [31:0]             readback_west,
  input  logic [31:0]             readback_ram,
  input  logic [31:0]             readback_east,
  output logic                    run,
  output logic [31:0]             cfg_wdata,
  output logic                    cfg_write,
  output logic                    cfg_advance,
  output logic                    cfg_clear,
  output logic [GRID_COLUMNS-1:0] cfg_token
);

  localparam int WORD_BITS = $clog2(TILE_FRAME_WORDS + 1);
  localparam int FRAME_NUMBER_BITS = $clog2(FRAMES);
  localparam logic [31:0] ID_VALUE = {16'h4846, 8'(TILE_FRAME_WORDS), 8'(LUTS_PER_TILE)};

  // Register word addresses
  localparam logic [9:0] ID_ADDRESS = 10'd0;
  localparam logic [9:0] CONTROL_ADDRESS = 10'd1;
  localparam logic [9:0] COMMAND_ADDRESS = 10'd2;
  localparam logic [9:0] STATUS_ADDRESS = 10'd3;
  localparam logic [9:0] FRAME_DATA_ADDRESS = 10'd4;
  localparam logic [9:0] READBACK_DATA_ADDRESS = 10'd5;
  localparam logic [9:0] ERROR_FRAME_ADDRESS = 10'd6;
  localparam logic [9:0] WORD_COUNT_ADDRESS = 10'd7;

  logic                         write_request;
  logic [9:0]                   write_address;
  logic [31:0]                  write_data;
  logic                         write_error;
  logic                         read_request;
  logic [9:0]                   read_address;
  logic [31:0]                  read_data;
  logic                         read_error;
  logic                         sequencer_busy;

  logic                         loading;
  logic                         readback_active;
  logic                         config_valid;
  logic                         crc_error;
  logic [FRAME_NUMBER_BITS-1:0] error_frame;
  logic [15:0]                  word_count;

  logic [2:0]                   column;
  logic [2:0]                   frame;
  logic [WORD_BITS-1:0]         word;
  logic [FRAME_NUMBER_BITS-1:0] frame_number;
  logic [WORD_BITS-1:0]         frame_words;
  logic                         last_frame_in_column;
  logic                         last_data_word;
  logic                         crc_position;
  logic                         column_end;
  logic [GRID_COLUMNS-1:0]      next_column_token;
  logic [GRID_COLUMNS-1:0]      token_pending;

  logic                         load_command;
  logic                         readback_command;
  logic                         write_accepted;
  logic                         control_write;
  logic                         load_start;
  logic                         readback_start;
  logic                         frame_write;
  logic                         data_write;
  logic                         crc_write;
  logic                         load_end;
  logic                         readback_read;
  logic                         readback_end;
  logic                         step_word;
  logic                         step_frame;
  logic [31:0]                  crc_remainder;
  logic                         crc_mismatch;
  logic [31:0]                  readback_data;

  efpga_axi_slave u_axi_slave (
    .cfg_clk        (cfg_clk),
    .axi_rst_n      (axi_rst_n),
    .s_axi_awvalid  (s_axi_awvalid),
    .s_axi_awready  (s_axi_awready),
    .s_axi_awaddr   (s_axi_awaddr),
    .s_axi_wvalid   (s_axi_wvalid),
    .s_axi_wready   (s_axi_wready),
    .s_axi_wdata    (s_axi_wdata),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (s_axi_bready),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_arvalid  (s_axi_arvalid),
    .s_axi_arready  (s_axi_arready),
    .s_axi_araddr   (s_axi_araddr),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (s_axi_rready),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp),
    .write_request  (write_request),
    .write_address  (write_address),
    .write_data     (write_data),
    .write_error    (write_error),
    .read_request   (read_request),
    .read_address   (read_address),
    .read_data      (read_data),
    .read_error     (read_error),
    .sequencer_busy (sequencer_busy)
  );

  // Position in the bitstream
  always_comb begin
    if (column == 3'(RAM_COLUMN)) begin
      frame_words = WORD_BITS'(RAM_FRAME_WORDS);
      last_frame_in_column = frame == 3'(GRID_ROWS - 1);
    end else begin
      frame_words = frame == 3'(GRID_ROWS) ? WORD_BITS'(IO_FRAME_WORDS) : WORD_BITS'(TILE_FRAME_WORDS);
      last_frame_in_column = frame == 3'(GRID_ROWS);
    end
  end

  assign last_data_word = word == frame_words - 1'b1;
  assign crc_position = word == frame_words;
  assign column_end = last_data_word & last_frame_in_column;

  // The advance after a column's last row carries the token into the next column.
  always_comb begin
    next_column_token = '0;
    for (int x = 1; x < GRID_COLUMNS; x++) begin
      next_column_token[x] = column_end & (column == 3'(x - 1));
    end
  end

  // Write decode
  assign load_command = write_data[0];
  assign readback_command = write_data[1] & ~write_data[0];

  always_comb begin
    case (write_address)
      CONTROL_ADDRESS:    write_error = write_data[0] & (loading | ~config_valid);
      COMMAND_ADDRESS:    write_error = (load_command & run) | (readback_command & loading);
      FRAME_DATA_ADDRESS: write_error = ~loading;
      default:            write_error = 1'b1;
    endcase
  end

  assign write_accepted = write_request & ~write_error;
  assign control_write = write_accepted & (write_address == CONTROL_ADDRESS);
  assign load_start = write_accepted & (write_address == COMMAND_ADDRESS) & load_command;
  assign readback_start = write_accepted & (write_address == COMMAND_ADDRESS) & readback_command;
  assign frame_write = write_accepted & (write_address == FRAME_DATA_ADDRESS);
  assign data_write = frame_write & ~crc_position;
  assign crc_write = frame_write & crc_position;
  assign crc_mismatch = write_data != ~crc_remainder;
  assign load_end = crc_write & (frame_number == FRAME_NUMBER_BITS'(FRAMES - 1));

  // Read decode
  assign readback_data = readback_west | readback_ram | readback_east;

  always_comb begin
    read_error = 1'b0;
    read_data = '0;
    case (read_address)
      ID_ADDRESS:            read_data = ID_VALUE;
      CONTROL_ADDRESS:       read_data[0] = run;
      STATUS_ADDRESS:        read_data[4:0] = {readback_active, loading, crc_error, config_valid, user_rst_n};
      READBACK_DATA_ADDRESS: begin
        read_data = readback_data;
        read_error = ~readback_active;
      end
      ERROR_FRAME_ADDRESS:   read_data[7:0] = 8'(error_frame);
      WORD_COUNT_ADDRESS:    read_data[15:0] = word_count;
      default:               read_error = 1'b1;
    endcase
  end

  assign readback_read = read_request & (read_address == READBACK_DATA_ADDRESS) & readback_active;
  assign readback_end = readback_read & column_end & (column == 3'(GRID_COLUMNS - 1));

  // Control and status
  always_ff @(posedge cfg_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      run <= 1'b0;
      loading <= 1'b0;
      readback_active <= 1'b0;
      config_valid <= 1'b1;
      crc_error <= 1'b0;
      error_frame <= '0;
      word_count <= '0;
    end else begin
      if (control_write) begin
        run <= write_data[0];
      end

      if (load_start) begin
        loading <= 1'b1;
      end else if (load_end) begin
        loading <= 1'b0;
      end

      if (readback_start) begin
        readback_active <= 1'b1;
      end else if (load_start | readback_end) begin
        readback_active <= 1'b0;
      end

      if (load_start) begin
        config_valid <= 1'b0;
      end else if (load_end) begin
        config_valid <= ~crc_error & ~crc_mismatch;
      end

      if (load_start) begin
        crc_error <= 1'b0;
        error_frame <= '0;
      end else if (crc_write & crc_mismatch) begin
        crc_error <= 1'b1;
        if (!crc_error) begin
          error_frame <= frame_number;
        end
      end

      if (load_start) begin
        word_count <= '0;
      end else if (frame_write) begin
        word_count <= word_count + 1'b1;
      end
    end
  end

  // Frame sequencer
  // Readback has no CRC words, so it leaves a frame after its last data word.
  assign step_word = data_write | (readback_read & ~last_data_word);
  assign step_frame = crc_write | (readback_read & last_data_word);

  always_ff @(posedge cfg_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      column <= '0;
      frame <= '0;
      word <= '0;
      frame_number <= '0;
    end else if (load_start | readback_start) begin
      column <= '0;
      frame <= '0;
      word <= '0;
      frame_number <= '0;
    end else if (step_word) begin
      word <= word + 1'b1;
    end else if (step_frame) begin
      word <= '0;
      frame_number <= frame_number + 1'b1;
      if (last_frame_in_column) begin
        frame <= '0;
        column <= column + 1'b1;
      end else begin
        frame <= frame + 1'b1;
      end
    end
  end

  // Configuration bus
  // A command clears the pointers in its first cycle and places the token at
  // the top of column 0 with the advance in its second.
  always_ff @(posedge cfg_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      cfg_wdata <= '0;
      cfg_clear <= 1'b0;
      cfg_advance <= 1'b0;
      cfg_token <= '0;
      token_pending <= '0;
    end else begin
      if (data_write) begin
        cfg_wdata <= write_data;
      end
      cfg_clear <= load_start | readback_start;
      cfg_advance <= cfg_write | cfg_clear | readback_read;

      if (load_start | readback_start) begin
        token_pending <= GRID_COLUMNS'(1);
      end else if (data_write) begin
        token_pending <= next_column_token;
      end

      if (cfg_write | cfg_clear) begin
        cfg_token <= token_pending;
      end else if (readback_read) begin
        cfg_token <= next_column_token;
      end else begin
        cfg_token <= '0;
      end
    end
  end

  // Write strobe
  // A kept flop, so that the constraints can name its output, which the user
  // mode holds at 0.
  sky130_fd_sc_hd__dfrtp_1 u_write_strobe (
    .CLK     (cfg_clk),
    .D       (data_write),
    .RESET_B (cfg_rst_n),
    .Q       (cfg_write)
  );

  // Reads wait while a word row is being written or the pointer is moving.
  assign sequencer_busy = cfg_write | cfg_clear | cfg_advance;

  efpga_crc32 u_crc32 (
    .cfg_clk   (cfg_clk),
    .cfg_rst_n (cfg_rst_n),
    .restart   (load_start | crc_write),
    .update    (cfg_write),
    .data      (cfg_wdata),
    .remainder (crc_remainder)
  );

  // Readback beside a write
  // A word row's latches are open in the cycle after its write strobe. The
  // partition's configuration-mode constraints cut the paths through open
  // latches to cfg_rdata_out, because readback is never sampled in a strobe's
  // cycle or the one after it.
  readback_outside_write: assert property (
    @(posedge cfg_clk) disable iff (!cfg_rst_n)
      readback_read |-> !cfg_write && !$past(cfg_write)
  );

endmodule
