// Self-checking top-level testbench of the fabric
`timescale 1ns / 1ps

module efpga_tb;

  import efpga_pkg::*;

  // Register map
  localparam logic [11:0] ID_ADDRESS = 12'h000;
  localparam logic [11:0] CONTROL_ADDRESS = 12'h004;
  localparam logic [11:0] COMMAND_ADDRESS = 12'h008;
  localparam logic [11:0] STATUS_ADDRESS = 12'h00C;
  localparam logic [11:0] FRAME_DATA_ADDRESS = 12'h010;
  localparam logic [11:0] READBACK_DATA_ADDRESS = 12'h014;
  localparam logic [11:0] ERROR_FRAME_ADDRESS = 12'h018;
  localparam logic [11:0] WORD_COUNT_ADDRESS = 12'h01C;

  localparam logic [31:0] COMMAND_LOAD = 32'h1;
  localparam logic [31:0] COMMAND_READBACK = 32'h2;

  localparam logic [31:0] RUNNING = 32'h01;
  localparam logic [31:0] CONFIG_VALID = 32'h02;
  localparam logic [31:0] CRC_ERROR = 32'h04;
  localparam logic [31:0] LOADING = 32'h08;
  localparam logic [31:0] READBACK_ACTIVE = 32'h10;

  localparam logic [31:0] ID_VALUE = {16'h4846, 8'(TILE_FRAME_WORDS), 8'(LUTS_PER_TILE)};

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // Bench sizes
  localparam int READBACK_WORDS = BITSTREAM_WORDS - FRAMES;
  localparam int MAX_VECTORS = 32768;
  localparam int JUDGE_LAG = 32;
  localparam int HISTORY = 256;
  localparam int HANDSHAKE_LIMIT = 64;
  localparam int RESET_CFG_EDGE = 4;
  localparam int RESET_ACCEPT_EDGES = 8;

  // Clock and reset
  real period_ns = 12.82;
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  int edge_count = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 12.82;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  always @(posedge clk)
    edge_count <= edge_count + 1;

  // Design under test
  logic s_axi_awvalid = 1'b0;
  logic s_axi_awready;
  logic [11:0] s_axi_awaddr = '0;
  logic [2:0] s_axi_awprot = '0;
  logic s_axi_wvalid = 1'b0;
  logic s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = 4'hF;
  logic s_axi_bvalid;
  logic s_axi_bready = 1'b0;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_arready;
  logic [11:0] s_axi_araddr = '0;
  logic [2:0] s_axi_arprot = '0;
  logic s_axi_rvalid;
  logic s_axi_rready = 1'b0;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic [63:0] user_in = '0;
  logic [63:0] user_out;
  logic [3:0] user_irq;
  logic cfg_phase;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  efpga_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awprot(s_axi_awprot),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arprot(s_axi_arprot),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .user_in(user_in),
    .user_out(user_out),
    .user_irq(user_irq),
    .cfg_phase(cfg_phase),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Error reporting
  int error_count = 0;

  task automatic fail(input string message);
    error_count++;
    if (error_count <= 25)
      $display("ERROR at %t: %s", $realtime, message);
  endtask

  task automatic abort(input string message);
    $display("ERROR at %t: %s", $realtime, message);
    $display("BENCH FAIL");
    $finish;
  endtask

  // Watchdog
  int watchdog_edges = 20000;

  always @(negedge clk)
    if (edge_count > watchdog_edges)
      abort($sformatf("watchdog expired after %0d clk cycles", edge_count));

  // Test data
  string vector_directory = "tests/cases/vectors";
  string case_name = "";
  logic [31:0] bitstream [BITSTREAM_WORDS];
  logic [31:0] readback_words [READBACK_WORDS];
  logic [131:0] vectors [MAX_VECTORS];
  int vector_count = 0;
  int compare_limit = 0;

  logic [31:0] stream_words [BITSTREAM_WORDS + 8];
  logic [31:0] read_words [READBACK_WORDS + 8];
  logic [1:0] read_responses [READBACK_WORDS + 8];

  function automatic int count_lines(input string path);
    int fd;
    int lines;
    string text;
    fd = $fopen(path, "r");
    if (fd == 0)
      return -1;
    lines = 0;
    while ($fgets(text, fd) > 0) begin
      byte first;
      first = text.getc(0);
      if ((first >= "0" && first <= "9") || (first >= "a" && first <= "f") || (first >= "A" && first <= "F"))
        lines++;
    end
    $fclose(fd);
    return lines;
  endfunction

  // Frame positions in the bitstream
  int frame_start [FRAMES];
  int frame_length [FRAMES];

  initial begin
    int position;
    int frame;
    position = 0;
    frame = 0;
    for (int x = 0; x < GRID_COLUMNS; x++) begin
      for (int k = 0; k <= GRID_ROWS; k++) begin
        if (x == RAM_COLUMN && k == GRID_ROWS)
          continue;
        frame_start[frame] = position;
        if (x == RAM_COLUMN)
          frame_length[frame] = RAM_FRAME_WORDS;
        else if (k == GRID_ROWS)
          frame_length[frame] = IO_FRAME_WORDS;
        else
          frame_length[frame] = TILE_FRAME_WORDS;
        position += frame_length[frame] + 1;
        frame++;
      end
    end
  end

  function automatic int crc_position(input int frame);
    return frame_start[frame] + frame_length[frame];
  endfunction

  // User side bookkeeping
  typedef struct {
    int edge_number;
    bit is_release;
  } user_event_t;

  user_event_t user_events [$];

  int drive_release_edge = -1;
  int drive_stop_edge = -1;
  bit run_state = 1'b0;

  int judge_edge = 0;
  int judge_release_edge = -1;
  int judge_stop_edge = -1;
  int judge_zero_from = 1 << 30;
  int compared_cycles = 0;
  logic [67:0] seen_outputs [HISTORY];

  function automatic bit driving_vectors(input int edge_number);
    if (drive_release_edge < 0 || edge_number < drive_release_edge + 5)
      return 1'b0;
    if (drive_stop_edge >= drive_release_edge && edge_number > drive_stop_edge + 1)
      return 1'b0;
    return edge_number - drive_release_edge - 5 < vector_count;
  endfunction

  // User inputs are random whenever the vectors do not apply, so the input
  // registers are seen to ignore them while user logic is held in reset.
  always @(negedge clk) begin
    if (driving_vectors(edge_count))
      user_in = vectors[edge_count - drive_release_edge - 5][131:68];
    else
      user_in = {$urandom, $urandom};
  end

  task automatic judge(input int j);
    logic [67:0] seen;
    logic [67:0] expected;
    bit in_vectors;
    int t;

    while (user_events.size() > 0 && user_events[0].edge_number <= j) begin
      user_event_t event_entry;
      event_entry = user_events.pop_front();
      if (event_entry.is_release) begin
        judge_release_edge = event_entry.edge_number;
        compared_cycles = 0;
      end else begin
        judge_stop_edge = event_entry.edge_number;
        judge_zero_from = event_entry.edge_number + 2;
      end
    end

    seen = seen_outputs[j % HISTORY];
    in_vectors = judge_release_edge >= 0 && j >= judge_release_edge + 5
                 && !(judge_stop_edge >= judge_release_edge && j > judge_stop_edge + 1);
    t = j - judge_release_edge - 5;

    if (in_vectors) begin
      if (t < vector_count && t < compare_limit) begin
        expected = vectors[t][67:0];
        compared_cycles++;
        if (seen !== expected) begin
          fail($sformatf("%s cycle %0d: user_out %h user_irq %h, expected %h %h",
                         case_name, t, seen[67:4], seen[3:0], expected[67:4], expected[3:0]));
        end
      end
    end else if (j >= judge_zero_from && seen !== '0) begin
      fail($sformatf("user outputs %h %h while user logic is held in reset (cycle %0d)",
                     seen[67:4], seen[3:0], j));
    end
  endtask

  always @(negedge clk) begin
    seen_outputs[edge_count % HISTORY] = {user_out, user_irq};
    while (judge_edge <= edge_count - JUDGE_LAG) begin
      judge(judge_edge);
      judge_edge++;
    end
  end

  task automatic flush_judge();
    int target;
    target = edge_count;
    while (judge_edge <= target)
      @(negedge clk);
  endtask

  task automatic note_stop(input int edge_number);
    user_event_t event_entry;
    event_entry.edge_number = edge_number;
    event_entry.is_release = 1'b0;
    user_events.push_back(event_entry);
  endtask

  task automatic note_release(input int edge_number);
    user_event_t event_entry;
    event_entry.edge_number = edge_number;
    event_entry.is_release = 1'b1;
    user_events.push_back(event_entry);
  endtask

  // cfg_clk cadence
  bit phase_seen = 1'b0;
  int phase_stuck = 0;

  always @(negedge clk) begin
    if (!rst_n || test_mode) begin
      phase_stuck = 0;
    end else begin
      phase_stuck = (cfg_phase == phase_seen) ? phase_stuck + 1 : 0;
      if (phase_stuck == 16)
        fail("cfg_phase stopped toggling");
    end
    phase_seen = cfg_phase;
  end

  task automatic to_drive_point();
    do
      @(negedge clk);
    while (cfg_phase);
  endtask

  task automatic to_sample_point();
    do
      @(negedge clk);
    while (!cfg_phase);
  endtask

  task automatic after_handshake();
    @(negedge clk);
    if (cfg_phase)
      fail("cfg_phase high in the cycle after a cfg_clk edge");
  endtask

  // Idle AXI outputs
  bit axi_busy = 1'b0;
  bit axi_busy_before = 1'b0;

  always @(negedge clk) begin
    if (rst_n && cfg_phase && !axi_busy && !axi_busy_before && (s_axi_bvalid || s_axi_rvalid))
      fail("response valid with no request outstanding");
    axi_busy_before = axi_busy;
  end

  // Single write and read
  bit random_strobes = 1'b0;

  task automatic axi_access(
      input bit write_on,
      input logic [11:0] write_address,
      input logic [31:0] write_data,
      input bit read_on,
      input logic [11:0] read_address,
      input bit start_now,
      output logic [1:0] write_response,
      output logic [1:0] read_response,
      output logic [31:0] read_data,
      output int write_edge,
      output int read_edge);
    bit aw_done;
    bit w_done;
    bit b_done;
    bit ar_done;
    bit r_done;
    bit aw_fire;
    bit w_fire;
    bit ar_fire;
    int aw_edge;
    int w_edge;
    int idle;
    int upcoming;
    bit release_pending;
    bit stop_pending;
    bit first_wait;
    int saved_release_edge;
    int saved_stop_edge;

    aw_done = !write_on;
    w_done = !write_on;
    b_done = !write_on;
    ar_done = !read_on;
    r_done = !read_on;
    write_response = OKAY;
    read_response = OKAY;
    read_data = '0;
    write_edge = -1;
    read_edge = -1;
    aw_edge = -1;
    w_edge = -1;
    idle = 0;
    release_pending = 1'b0;
    stop_pending = 1'b0;
    saved_release_edge = drive_release_edge;
    saved_stop_edge = drive_stop_edge;
    axi_busy = 1'b1;

    if (!start_now)
      to_drive_point();
    s_axi_awvalid = write_on;
    s_axi_awaddr = write_address;
    s_axi_awprot = 3'($urandom);
    s_axi_wvalid = write_on;
    s_axi_wdata = write_data;
    s_axi_wstrb = random_strobes ? 4'($urandom) : 4'hF;
    s_axi_arvalid = read_on;
    s_axi_araddr = read_address;
    s_axi_arprot = 3'($urandom);
    s_axi_bready = 1'b1;
    s_axi_rready = 1'b1;

    // Started at a negedge, the first look at the handshakes waits for the
    // design to settle on the new requests instead of the next negedge.
    first_wait = start_now;
    while (!(b_done && r_done)) begin
      if (first_wait)
        #(period_ns / 8.0);
      else
        @(negedge clk);
      first_wait = 1'b0;
      if (!rst_n)
        abort("rst_n fell inside a single access");
      if (!cfg_phase)
        continue;
      upcoming = edge_count + 1;
      idle++;
      if (idle > HANDSHAKE_LIMIT)
        abort($sformatf("AXI access stalled (write %0b at %h, read %0b at %h)",
                        write_on, write_address, read_on, read_address));

      if (s_axi_bvalid) begin
        if (b_done || !aw_done || !w_done)
          fail("BVALID without an accepted write");
        b_done = 1'b1;
        write_response = s_axi_bresp;
        idle = 0;
      end
      if (s_axi_rvalid) begin
        if (r_done || !ar_done)
          fail("RVALID without an accepted read");
        r_done = 1'b1;
        read_response = s_axi_rresp;
        read_data = s_axi_rdata;
        idle = 0;
      end

      aw_fire = s_axi_awvalid && s_axi_awready;
      w_fire = s_axi_wvalid && s_axi_wready;
      ar_fire = s_axi_arvalid && s_axi_arready;
      if (aw_fire) begin
        aw_done = 1'b1;
        aw_edge = upcoming;
      end
      if (w_fire) begin
        w_done = 1'b1;
        w_edge = upcoming;
      end
      if (ar_fire) begin
        ar_done = 1'b1;
        read_edge = upcoming;
      end

      // Control writes steer the user inputs as soon as they are accepted
      if ((aw_fire || w_fire) && aw_done && w_done) begin
        write_edge = (aw_edge > w_edge) ? aw_edge : w_edge;
        if (write_address[11:2] == CONTROL_ADDRESS[11:2]) begin
          if (write_data[0] && !run_state) begin
            drive_release_edge = write_edge;
            release_pending = 1'b1;
          end else if (!write_data[0] && run_state) begin
            drive_stop_edge = write_edge;
            stop_pending = 1'b1;
          end
        end
      end

      if (aw_fire || w_fire || ar_fire) begin
        idle = 0;
        after_handshake();
        if (aw_fire)
          s_axi_awvalid = 1'b0;
        if (w_fire)
          s_axi_wvalid = 1'b0;
        if (ar_fire)
          s_axi_arvalid = 1'b0;
      end
    end

    if (release_pending) begin
      if (write_response == OKAY) begin
        run_state = 1'b1;
        note_release(write_edge);
      end else begin
        drive_release_edge = saved_release_edge;
      end
    end
    if (stop_pending) begin
      if (write_response == OKAY) begin
        run_state = 1'b0;
        note_stop(write_edge);
      end else begin
        drive_stop_edge = saved_stop_edge;
      end
    end
    if ((release_pending || stop_pending) && edge_count > write_edge + JUDGE_LAG - 4)
      fail("CONTROL write response too late for the output checks");
    axi_busy = 1'b0;
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data, input logic [1:0] expected);
    logic [1:0] write_response;
    logic [1:0] read_response;
    logic [31:0] read_data;
    int write_edge;
    int read_edge;
    axi_access(1'b1, address, data, 1'b0, '0, 1'b0, write_response, read_response, read_data, write_edge, read_edge);
    if (write_response !== expected)
      fail($sformatf("write %h to %h: BRESP %0d, expected %0d", data, address, write_response, expected));
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data, input logic [1:0] expected);
    logic [1:0] write_response;
    logic [1:0] read_response;
    int write_edge;
    int read_edge;
    axi_access(1'b0, '0, '0, 1'b1, address, 1'b0, write_response, read_response, data, write_edge, read_edge);
    if (read_response !== expected)
      fail($sformatf("read of %h: RRESP %0d, expected %0d", address, read_response, expected));
  endtask

  task automatic check_register(input logic [11:0] address, input logic [31:0] expected, input string label);
    logic [31:0] data;
    read_register(address, data, OKAY);
    if (data !== expected)
      fail($sformatf("%s: read %h, expected %h", label, data, expected));
  endtask

  task automatic check_refused_read(input logic [11:0] address);
    logic [31:0] data;
    read_register(address, data, SLVERR);
    if (data !== '0)
      fail($sformatf("refused read of %h returned %h", address, data));
  endtask

  // Streams at full throughput
  int stream_first_edge = 0;
  int stream_last_accept_edge = 0;
  int stream_accepted = 0;

  task automatic write_stream(input logic [11:0] address, input int count, input logic [1:0] expected);
    int aw_count;
    int w_count;
    int b_count;
    int accepted;
    int idle;
    int upcoming;
    bit aw_fire;
    bit w_fire;

    aw_count = 0;
    w_count = 0;
    b_count = 0;
    idle = 0;
    stream_accepted = 0;
    axi_busy = 1'b1;

    to_drive_point();
    stream_first_edge = edge_count;
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = address;
    s_axi_awprot = 3'($urandom);
    s_axi_wvalid = 1'b1;
    s_axi_wdata = stream_words[0];
    s_axi_wstrb = 4'hF;
    s_axi_bready = 1'b1;

    while (b_count < count) begin
      @(negedge clk);
      if (!rst_n)
        abort("rst_n fell inside a write stream");
      if (!cfg_phase)
        continue;
      upcoming = edge_count + 1;
      idle++;
      if (idle > HANDSHAKE_LIMIT)
        abort($sformatf("write stream to %h stalled after %0d words", address, stream_accepted));

      if (s_axi_bvalid) begin
        if (b_count >= stream_accepted)
          fail("BVALID without an accepted write");
        else if (s_axi_bresp !== expected)
          fail($sformatf("write %0d of %0d to %h: BRESP %0d, expected %0d",
                         b_count, count, address, s_axi_bresp, expected));
        b_count++;
        idle = 0;
      end

      aw_fire = s_axi_awvalid && s_axi_awready;
      w_fire = s_axi_wvalid && s_axi_wready;
      if (aw_fire)
        aw_count++;
      if (w_fire)
        w_count++;
      accepted = (aw_count < w_count) ? aw_count : w_count;
      if (accepted > stream_accepted) begin
        stream_accepted = accepted;
        stream_last_accept_edge = upcoming;
      end

      if (aw_fire || w_fire) begin
        idle = 0;
        after_handshake();
        s_axi_awvalid = aw_count < count;
        s_axi_wvalid = w_count < count;
        s_axi_wdata = stream_words[w_count];
      end
    end

    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    axi_busy = 1'b0;
  endtask

  task automatic read_stream(input logic [11:0] address, input int count);
    int ar_count;
    int r_count;
    int idle;

    ar_count = 0;
    r_count = 0;
    idle = 0;
    axi_busy = 1'b1;

    to_drive_point();
    s_axi_arvalid = 1'b1;
    s_axi_araddr = address;
    s_axi_arprot = 3'($urandom);
    s_axi_rready = 1'b1;

    while (r_count < count) begin
      @(negedge clk);
      if (!rst_n)
        abort("rst_n fell inside a read stream");
      if (!cfg_phase)
        continue;
      idle++;
      if (idle > HANDSHAKE_LIMIT)
        abort($sformatf("read stream of %h stalled after %0d words", address, r_count));

      if (s_axi_rvalid) begin
        if (r_count >= ar_count)
          fail("RVALID without an accepted read");
        read_words[r_count] = s_axi_rdata;
        read_responses[r_count] = s_axi_rresp;
        r_count++;
        idle = 0;
      end

      if (s_axi_arvalid && s_axi_arready) begin
        ar_count++;
        idle = 0;
        after_handshake();
        s_axi_arvalid = ar_count < count;
      end
    end

    s_axi_arvalid = 1'b0;
    axi_busy = 1'b0;
  endtask

  // Write with its address and data channels apart
  task automatic split_write(
      input logic [11:0] address,
      input logic [31:0] data,
      input bit address_first,
      input logic [1:0] expected);
    int idle;
    int gap;
    bit first_done;
    bit second_done;
    bit aw_fire;
    bit w_fire;

    axi_busy = 1'b1;
    first_done = 1'b0;
    second_done = 1'b0;
    gap = 0;
    idle = 0;

    to_drive_point();
    s_axi_bready = 1'b1;
    s_axi_awaddr = address;
    s_axi_awprot = 3'($urandom);
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    s_axi_awvalid = address_first;
    s_axi_wvalid = !address_first;

    while (1) begin
      to_sample_point();
      idle++;
      if (idle > HANDSHAKE_LIMIT)
        abort($sformatf("write to %h stalled with its %s channel first", address,
                        address_first ? "address" : "data"));

      if (s_axi_bvalid) begin
        if (!second_done)
          fail($sformatf("BVALID before the %s of a split write", address_first ? "data" : "address"));
        else if (s_axi_bresp !== expected)
          fail($sformatf("split write of %h to %h: BRESP %0d, expected %0d", data, address, s_axi_bresp, expected));
        break;
      end

      // The second channel waits three cfg_clk cycles after the first is taken
      if (first_done && !second_done && !s_axi_awvalid && !s_axi_wvalid) begin
        gap++;
        if (gap == 3) begin
          to_drive_point();
          s_axi_awvalid = !address_first;
          s_axi_wvalid = address_first;
          idle = 0;
        end
        continue;
      end

      aw_fire = s_axi_awvalid && s_axi_awready;
      w_fire = s_axi_wvalid && s_axi_wready;
      if (aw_fire || w_fire) begin
        idle = 0;
        if (first_done)
          second_done = 1'b1;
        first_done = 1'b1;
        after_handshake();
        if (aw_fire)
          s_axi_awvalid = 1'b0;
        if (w_fire)
          s_axi_wvalid = 1'b0;
      end
    end
    axi_busy = 1'b0;
  endtask

  // Frame data with every stored bit set
  // The RAM frame's two halves fill bits 0 to 350 together.
  localparam int RAM_FRAME_BITS = 351;

  function automatic logic [31:0] frame_row_mask(input int frame, input int row);
    int bits;
    if (frame_length[frame] == RAM_FRAME_WORDS)
      bits = RAM_FRAME_BITS;
    else if (frame_length[frame] == IO_FRAME_WORDS)
      bits = IO_CONFIG_BITS;
    else
      bits = TILE_CONFIG_BITS;
    bits -= 32 * row;
    if (bits >= 32)
      return '1;
    return (32'h1 << bits) - 1;
  endfunction

  function automatic logic [31:0] crc32_word(input logic [31:0] remainder, input logic [31:0] data);
    logic [31:0] value;
    value = remainder ^ data;
    for (int b = 0; b < 32; b++)
      value = value[0] ? ((value >> 1) ^ 32'hEDB8_8320) : (value >> 1);
    return value;
  endfunction

  task automatic check_all_ones();
    int k;
    int wrong;
    k = 0;
    wrong = 0;
    for (int f = 0; f < FRAMES; f++) begin
      for (int row = 0; row < frame_length[f]; row++) begin
        logic [31:0] expected;
        expected = stream_words[frame_start[f] + row] & frame_row_mask(f, row);
        if (read_words[k] !== expected || read_responses[k] !== OKAY) begin
          wrong++;
          if (wrong <= 4)
            fail($sformatf("all-ones readback word %0d: %h, expected %h", k, read_words[k], expected));
        end
        k++;
      end
    end
    if (wrong > 4)
      fail($sformatf("all-ones readback: %0d words wrong in all", wrong));
  endtask

  task automatic stream_all_ones();
    for (int f = 0; f < FRAMES; f++) begin
      logic [31:0] remainder;
      remainder = '1;
      for (int row = 0; row < frame_length[f]; row++) begin
        stream_words[frame_start[f] + row] = frame_row_mask(f, row);
        remainder = crc32_word(remainder, frame_row_mask(f, row));
      end
      stream_words[crc_position(f)] = ~remainder;
    end
  endtask

  // Test mode changes only in a low clk phase with cfg_phase high, where
  // cfg_clk is low in both modes, so that it sees no extra edge
  task automatic set_test_mode(input bit value);
    to_sample_point();
    test_mode = value;
  endtask

  // FRAME_DATA stream in test mode, where every clk edge is a cfg_clk edge
  task automatic test_mode_stream(input int count);
    int aw_count;
    int w_count;
    int b_count;
    int accepted;
    int idle;
    int accept_edge;
    int last_accept_edge;
    bit aw_fire;
    bit w_fire;

    aw_count = 0;
    w_count = 0;
    b_count = 0;
    accepted = 0;
    idle = 0;
    last_accept_edge = -1;
    aw_fire = 1'b0;
    w_fire = 1'b0;
    axi_busy = 1'b1;

    set_test_mode(1'b1);
    s_axi_awaddr = FRAME_DATA_ADDRESS;
    s_axi_wstrb = 4'hF;
    s_axi_bready = 1'b1;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    s_axi_wdata = stream_words[0];
    aw_fire = s_axi_awready;
    w_fire = s_axi_wready;

    while (b_count < count) begin
      @(negedge clk);
      idle++;
      if (idle > HANDSHAKE_LIMIT)
        abort($sformatf("test mode stream stalled after %0d words", accepted));

      // Edge just passed
      if (aw_fire)
        aw_count++;
      if (w_fire)
        w_count++;
      if (aw_fire || w_fire)
        idle = 0;
      if (((aw_count < w_count) ? aw_count : w_count) > accepted) begin
        accepted++;
        accept_edge = edge_count;
        if (last_accept_edge >= 0 && accept_edge - last_accept_edge != 2)
          fail($sformatf("test mode: FRAME_DATA word %0d accepted %0d clk cycles after the one before, expected 2",
                         accepted - 1, accept_edge - last_accept_edge));
        last_accept_edge = accept_edge;
      end
      s_axi_awvalid = aw_count < count;
      s_axi_wvalid = w_count < count;
      s_axi_wdata = stream_words[w_count];

      // Edge to come
      if (s_axi_bvalid) begin
        if (b_count >= accepted)
          fail("test mode: BVALID without an accepted write");
        else if (s_axi_bresp !== OKAY)
          fail($sformatf("test mode: FRAME_DATA word %0d refused", b_count));
        b_count++;
        idle = 0;
      end
      aw_fire = s_axi_awvalid && s_axi_awready;
      w_fire = s_axi_wvalid && s_axi_wready;
    end

    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    set_test_mode(1'b0);
    axi_busy = 1'b0;
  endtask

  // CONTROL writes steer the user inputs and the output checks from the edge
  // that accepts them. The caller checks that they were answered OKAY.
  task automatic book_control_write(input logic [11:0] address, input logic [31:0] data, input int edge_number);
    if (address[11:2] != CONTROL_ADDRESS[11:2])
      return;
    if (data[0] && !run_state) begin
      drive_release_edge = edge_number;
      note_release(edge_number);
      run_state = 1'b1;
    end else if (!data[0] && run_state) begin
      drive_stop_edge = edge_number;
      note_stop(edge_number);
      run_state = 1'b0;
    end
  endtask

  // Writes back to back at full rate, in either mode
  logic [11:0] burst_addresses [4];
  logic [31:0] burst_data [4];
  int burst_edges [4];
  logic [1:0] burst_responses [4];

  task automatic write_burst(input int count);
    int aw_count;
    int w_count;
    int b_count;
    int accepted;
    int idle;
    int upcoming;
    bit aw_fire;
    bit w_fire;
    bit first_wait;

    aw_count = 0;
    w_count = 0;
    b_count = 0;
    accepted = 0;
    idle = 0;
    aw_fire = 1'b0;
    w_fire = 1'b0;
    axi_busy = 1'b1;

    // In test mode the edge to come is a cfg_clk edge, so the first look
    // waits for the design to settle instead of the next negedge.
    first_wait = test_mode;
    if (!test_mode)
      to_drive_point();
    s_axi_bready = 1'b1;
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = burst_addresses[0];
    s_axi_awprot = 3'($urandom);
    s_axi_wvalid = 1'b1;
    s_axi_wdata = burst_data[0];
    s_axi_wstrb = random_strobes ? 4'($urandom) : 4'hF;

    while (b_count < count) begin
      if (first_wait)
        #(period_ns / 8.0);
      else
        @(negedge clk);
      first_wait = 1'b0;

      // Next request once a channel was taken
      if (aw_fire || w_fire) begin
        s_axi_awvalid = aw_count < count;
        s_axi_awaddr = burst_addresses[(aw_count < count) ? aw_count : 0];
        s_axi_wvalid = w_count < count;
        s_axi_wdata = burst_data[(w_count < count) ? w_count : 0];
        aw_fire = 1'b0;
        w_fire = 1'b0;
      end
      if (!test_mode && !cfg_phase)
        continue;
      upcoming = edge_count + 1;
      idle++;
      if (idle > HANDSHAKE_LIMIT)
        abort($sformatf("write burst stalled after %0d of %0d writes", accepted, count));

      if (s_axi_bvalid) begin
        if (b_count >= accepted) begin
          fail("BVALID without an accepted write");
        end else begin
          burst_responses[b_count] = s_axi_bresp;
          b_count++;
        end
        idle = 0;
      end

      aw_fire = s_axi_awvalid && s_axi_awready;
      w_fire = s_axi_wvalid && s_axi_wready;
      if (aw_fire)
        aw_count++;
      if (w_fire)
        w_count++;
      if (aw_fire || w_fire)
        idle = 0;
      if (((aw_count < w_count) ? aw_count : w_count) > accepted) begin
        burst_edges[accepted] = upcoming;
        book_control_write(burst_addresses[accepted], burst_data[accepted], upcoming);
        accepted++;
      end
    end

    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    @(negedge clk);
    axi_busy = 1'b0;
  endtask

  // Read in test mode, where rst_n may be low
  task automatic test_mode_read(input logic [11:0] address, input logic [31:0] expected, input string label);
    int idle;
    bit ar_fire;
    bit done;

    axi_busy = 1'b1;
    s_axi_rready = 1'b1;
    s_axi_arvalid = 1'b1;
    s_axi_araddr = address;
    s_axi_arprot = 3'($urandom);
    #(period_ns / 8.0);
    ar_fire = s_axi_arready;
    idle = 0;
    done = 1'b0;

    while (!done) begin
      @(negedge clk);
      idle++;
      if (idle > HANDSHAKE_LIMIT)
        abort($sformatf("%s: read stalled", label));
      if (ar_fire)
        s_axi_arvalid = 1'b0;
      if (s_axi_rvalid) begin
        if (s_axi_arvalid)
          fail($sformatf("%s: RVALID before the read was accepted", label));
        if (s_axi_rresp !== OKAY || s_axi_rdata !== expected)
          fail($sformatf("%s: read %h response %0d, expected %h", label, s_axi_rdata, s_axi_rresp, expected));
        done = 1'b1;
      end
      ar_fire = s_axi_arvalid && s_axi_arready;
    end

    @(negedge clk);
    axi_busy = 1'b0;
  endtask

  // RUN cleared and set again as fast as the slave takes writes. The user
  // reset must then be released five edges after the second write, exactly
  // as from rest, which the output checks hold it to.
  task automatic quick_restart(input string label);
    burst_addresses[0] = CONTROL_ADDRESS;
    burst_data[0] = 32'h0;
    burst_addresses[1] = CONTROL_ADDRESS;
    burst_data[1] = 32'h1;
    write_burst(2);
    if (burst_responses[0] !== OKAY || burst_responses[1] !== OKAY)
      fail($sformatf("%s: RUN cleared and set again, BRESP %0d and %0d", label, burst_responses[0], burst_responses[1]));
    $display("%s: RUN set again %0d clk cycles after it was cleared", label, burst_edges[1] - burst_edges[0]);
  endtask

  // rst_n in test mode must leave both clock domains running, so user
  // logic keeps its vectors and the registers answer while it is low
  task automatic reset_in_test_mode(input logic [31:0] status);
    @(negedge clk);
    #(period_ns / 4.0);
    rst_n = 1'b0;
    @(negedge clk);
    test_mode_read(CONTROL_ADDRESS, 32'h1, "CONTROL with rst_n low in test mode");
    test_mode_read(STATUS_ADDRESS, status, "STATUS with rst_n low in test mode");
    test_mode_read(WORD_COUNT_ADDRESS, BITSTREAM_WORDS, "WORD_COUNT with rst_n low in test mode");
    #(period_ns / 4.0);
    rst_n = 1'b1;
  endtask

  // Case files
  task automatic load_case(input string name);
    string base;
    int lines;

    if (judge_release_edge >= 0 || drive_release_edge >= 0)
      flush_judge();
    base = {vector_directory, "/", name};
    case_name = name;

    lines = count_lines({base, ".bit"});
    if (lines != BITSTREAM_WORDS)
      abort($sformatf("%s.bit holds %0d words, expected %0d", base, lines, BITSTREAM_WORDS));
    $readmemh({base, ".bit"}, bitstream);

    lines = count_lines({base, ".rb"});
    if (lines != READBACK_WORDS)
      abort($sformatf("%s.rb holds %0d words, expected %0d", base, lines, READBACK_WORDS));
    $readmemh({base, ".rb"}, readback_words);

    lines = count_lines({base, ".vec"});
    if (lines < 8 || lines > MAX_VECTORS)
      abort($sformatf("%s.vec holds %0d vectors", base, lines));
    $readmemh({base, ".vec"}, vectors, 0, lines - 1);
    vector_count = lines;
    compare_limit = lines;
    watchdog_edges += 4 * lines;
  endtask

  // Configuration
  task automatic status_after_load(output logic [31:0] status);
    for (int poll = 0; poll < 8; poll++) begin
      read_register(STATUS_ADDRESS, status, OKAY);
      if ((status & LOADING) == 0)
        return;
    end
    fail("LOADING still set after the last bitstream word");
  endtask

  task automatic stream_bitstream();
    for (int k = 0; k < BITSTREAM_WORDS; k++)
      stream_words[k] = bitstream[k];
  endtask

  task automatic load_stream(input int count);
    write_register(COMMAND_ADDRESS, COMMAND_LOAD, OKAY);
    write_stream(FRAME_DATA_ADDRESS, count, OKAY);
  endtask

  task automatic configure();
    logic [31:0] status;
    stream_bitstream();
    load_stream(BITSTREAM_WORDS);
    status_after_load(status);
    if (status !== CONFIG_VALID)
      fail($sformatf("STATUS %h after a clean load of %s, expected %h", status, case_name, CONFIG_VALID));
    check_register(WORD_COUNT_ADDRESS, BITSTREAM_WORDS, "WORD_COUNT after a full load");
  endtask

  task automatic check_readback(input string label);
    int wrong;
    write_register(COMMAND_ADDRESS, COMMAND_READBACK, OKAY);
    read_stream(READBACK_DATA_ADDRESS, READBACK_WORDS);
    wrong = 0;
    for (int k = 0; k < READBACK_WORDS; k++) begin
      if (read_responses[k] !== OKAY || read_words[k] !== readback_words[k]) begin
        wrong++;
        if (wrong <= 4)
          fail($sformatf("%s word %0d: %h response %0d, expected %h",
                         label, k, read_words[k], read_responses[k], readback_words[k]));
      end
    end
    if (wrong > 4)
      fail($sformatf("%s: %0d words wrong in all", label, wrong));
  endtask

  // User logic
  task automatic set_run(input bit value, input logic [1:0] expected);
    write_register(CONTROL_ADDRESS, {31'b0, value}, expected);
  endtask

  task automatic wait_user_cycle(input int cycle);
    while (edge_count < drive_release_edge + 5 + cycle)
      @(negedge clk);
  endtask

  task automatic finish_traffic(input int expected_cycles);
    wait_user_cycle((compare_limit < vector_count) ? compare_limit : vector_count);
    flush_judge();
    if (compared_cycles != expected_cycles)
      fail($sformatf("%s: %0d user cycles compared, expected %0d", case_name, compared_cycles, expected_cycles));
  endtask

  task automatic run_case(input string name);
    load_case(name);
    configure();
    set_run(1'b1, OKAY);
    finish_traffic(vector_count);
    $display("%s: %0d user cycles compared", name, compared_cycles);
  endtask

  // Resets
  // F is the first rising clk edge after rst_n falls and R the first after
  // it rises. Every reset check counts from them.
  int fall_edge = -1;
  int rise_edge = -1;

  wire [40:0] axi_outputs = {s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp, s_axi_arready,
                             s_axi_rvalid, s_axi_rdata, s_axi_rresp};
  wire [117:0] output_ports = {axi_outputs, user_out, user_irq, cfg_phase, scan_out};

  // Output ports from a fall of rst_n to the next rising clk edge
  logic [117:0] ports_at_fall;
  logic [40:0] axi_at_fall;
  bit phase_at_fall;
  real last_rise_ns = 0.0;
  real hold_from_ns = -1.0;
  real hold_until_ns = -1.0;

  always @(posedge clk)
    last_rise_ns = $realtime;

  always @(output_ports)
    if ($realtime >= hold_from_ns && $realtime < hold_until_ns - 0.001 && output_ports !== ports_at_fall)
      fail($sformatf("output ports changed %.2f ns after rst_n fell, before the next rising clk edge: %h, were %h",
                     $realtime - hold_from_ns, output_ports, ports_at_fall));

  task automatic drop_reset();
    fall_edge = edge_count + 1;
    rst_n = 1'b0;

    // Running user logic stops as if RUN were cleared at F+1: the vectors
    // apply up to F+2 and the outputs read 0 after F+3.
    if (run_state) begin
      note_stop(fall_edge + 1);
      drive_stop_edge = fall_edge + 1;
      run_state = 1'b0;
    end
  endtask

  task automatic assert_reset(input real offset_ns);
    @(posedge clk);
    #(offset_ns);
    ports_at_fall = output_ports;
    axi_at_fall = axi_outputs;
    phase_at_fall = cfg_phase;
    hold_from_ns = $realtime;
    hold_until_ns = last_rise_ns + period_ns;
    drop_reset();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
  endtask

  // The AXI requests are settled before rst_n falls, so the slave's outputs
  // hold through F. After F+1 the slave is cleared, cfg_phase keeps toggling
  // up to F+2 and is 0 after F+3.
  task automatic check_reset_edges();
    bit phase;
    phase = phase_at_fall;
    for (int k = 0; k <= 4; k++) begin
      do
        @(negedge clk);
      while (edge_count < fall_edge + k);
      phase = ~phase;
      if (k == 0 && axi_outputs !== axi_at_fall)
        fail($sformatf("AXI outputs %h at F, were %h when rst_n fell", axi_outputs, axi_at_fall));
      if (k >= 1 && (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid))
        fail($sformatf("AXI ready or valid high after F+%0d", k));
      if (k <= 2 && cfg_phase !== phase)
        fail($sformatf("cfg_phase did not toggle at F+%0d", k));
      if (k > 2 && cfg_phase !== 1'b0)
        fail($sformatf("cfg_phase %b after F+%0d, expected 0", cfg_phase, k));
    end
  endtask

  // Reset exit timing
  // cfg_clk restarts with its first rising edge at R+4, so cfg_phase after
  // R+k is high only before the edges R+4, R+6 and R+8. Up to F+2 cfg_phase
  // still toggles as before, and after a low of two cycles that takes in R,
  // so the release is judged from F+3 on.
  int phase_rise_edge = -1;

  function automatic bit release_phase(input int k);
    return k + 1 >= RESET_CFG_EDGE && (k + 1 - RESET_CFG_EDGE) % 2 == 0;
  endfunction

  always @(negedge clk) begin
    if (!rst_n) begin
      phase_rise_edge = -1;
    end else if (edge_count > fall_edge + 2) begin
      if (phase_rise_edge < 0 && cfg_phase)
        phase_rise_edge = edge_count;
      if (rise_edge >= 0 && edge_count >= rise_edge && edge_count < rise_edge + RESET_ACCEPT_EDGES
          && cfg_phase !== release_phase(edge_count - rise_edge))
        fail($sformatf("cfg_phase %b after R+%0d, expected %b", cfg_phase, edge_count - rise_edge,
                       release_phase(edge_count - rise_edge)));
    end
  end

  task automatic release_reset();
    @(negedge clk);
    #(period_ns / 4.0);
    rst_n = 1'b1;
    rise_edge = edge_count + 1;
  endtask

  task automatic hold_reset(input int cycles);
    for (int k = 0; k < cycles; k++) begin
      @(negedge clk);
      if (edge_count >= fall_edge + 1 && (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid))
        fail($sformatf("AXI ready or valid high at F+%0d with rst_n low", edge_count - fall_edge));
      if (edge_count >= fall_edge + 3 && cfg_phase !== 1'b0)
        fail($sformatf("cfg_phase %b at F+%0d with rst_n low, expected 0", cfg_phase, edge_count - fall_edge));
    end
  endtask

  // Outputs are undefined after power-up until F+3
  task automatic power_on_reset();
    #(period_ns / 4.0);
    drop_reset();
    note_stop(fall_edge + 1);
    hold_reset(10);
    release_reset();
  endtask

  // Requests held valid from the first clk cycle after rst_n rises
  task automatic access_at_reset_exit(
      input logic [11:0] write_address,
      input logic [31:0] write_data,
      input logic [11:0] read_address,
      input logic [31:0] read_expected);
    logic [1:0] write_response;
    logic [1:0] read_response;
    logic [31:0] read_data;
    int write_edge;
    int read_edge;

    release_reset();
    @(negedge clk);
    axi_access(1'b1, write_address, write_data, 1'b1, read_address, 1'b1,
               write_response, read_response, read_data, write_edge, read_edge);
    $display("write accepted at R+%0d and read at R+%0d, cfg_phase first rose at R+%0d",
             write_edge - rise_edge, read_edge - rise_edge, phase_rise_edge - rise_edge);
    if (write_edge != rise_edge + RESET_ACCEPT_EDGES)
      fail($sformatf("write accepted at R+%0d, expected R+%0d", write_edge - rise_edge, RESET_ACCEPT_EDGES));
    if (phase_rise_edge != rise_edge + RESET_CFG_EDGE - 1)
      fail($sformatf("cfg_phase first rose at R+%0d, expected R+%0d", phase_rise_edge - rise_edge, RESET_CFG_EDGE - 1));
    if (read_edge < write_edge)
      fail("read taken ahead of the write presented with it");
    if (write_response !== OKAY || read_response !== OKAY)
      fail($sformatf("responses %0d and %0d after reset", write_response, read_response));
    if (read_data !== read_expected)
      fail($sformatf("read of %h after reset returned %h, expected %h", read_address, read_data, read_expected));
  endtask

  // Responses left waiting so that rst_n meets them in flight
  task automatic leave_responses_waiting();
    int idle;
    bit aw_fire;
    bit w_fire;
    bit ar_fire;

    axi_busy = 1'b1;
    to_drive_point();
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = ID_ADDRESS;
    s_axi_wvalid = 1'b1;
    s_axi_wdata = 32'h0;
    s_axi_arvalid = 1'b1;
    s_axi_araddr = ID_ADDRESS;
    idle = 0;

    while (!(s_axi_bvalid && s_axi_rvalid && !s_axi_awvalid && !s_axi_wvalid && !s_axi_arvalid)) begin
      to_sample_point();
      idle++;
      if (idle > HANDSHAKE_LIMIT)
        abort("responses never became valid");
      aw_fire = s_axi_awvalid && s_axi_awready;
      w_fire = s_axi_wvalid && s_axi_wready;
      ar_fire = s_axi_arvalid && s_axi_arready;
      if (aw_fire || w_fire || ar_fire) begin
        after_handshake();
        if (aw_fire)
          s_axi_awvalid = 1'b0;
        if (w_fire)
          s_axi_wvalid = 1'b0;
        if (ar_fire)
          s_axi_arvalid = 1'b0;
      end
    end
  endtask

  // The waiting responses must stay valid through F and fall after F+1
  task automatic reset_in_flight(input real offset_ns);
    leave_responses_waiting();
    assert_reset(offset_ns);
    check_reset_edges();
    s_axi_bready = 1'b1;
    s_axi_rready = 1'b1;
    axi_busy = 1'b0;
  endtask

  // Stale responses across a short rst_n
  // The SoC's master runs on clk with cfg_phase as its enable and is reset by
  // rst_n. It leaves reset with RREADY and BREADY high, so a response still
  // valid at R or later would be taken as the answer to a request that it
  // never made. Its new requests are held valid from the first cycle after R.
  task automatic reset_with_waiting_responses(input int low_cycles, input bit fall_on_cfg_edge);
    string label;
    int k;
    bit aw_done;
    bit w_done;
    bit b_done;
    bit ar_done;
    bit r_done;
    bit aw_fire;
    bit w_fire;
    bit ar_fire;
    bit stale_b;
    bit stale_r;
    int aw_edge;
    int w_edge;
    int ar_edge;
    int b_edge;
    int r_edge;

    label = $sformatf("rst_n low %0d cycles, F %s cfg_clk edges", low_cycles,
                      fall_on_cfg_edge ? string'("on") : string'("between"));
    leave_responses_waiting();

    // Fall in a cycle that ends on a cfg_clk edge, or in one that does not
    do
      @(negedge clk);
    while (cfg_phase == fall_on_cfg_edge);
    assert_reset(0.7 * period_ns);
    if (phase_at_fall !== fall_on_cfg_edge)
      abort($sformatf("%s: cfg_phase %b when rst_n fell", label, phase_at_fall));

    // Low of rst_n
    do
      @(negedge clk);
    while (edge_count < fall_edge);
    if (axi_outputs !== axi_at_fall)
      fail($sformatf("%s: AXI outputs %h at F, were %h when rst_n fell", label, axi_outputs, axi_at_fall));
    if (cfg_phase === phase_at_fall)
      fail($sformatf("%s: cfg_phase did not toggle at F", label));
    for (int j = 1; j < low_cycles - 1; j++) begin
      @(negedge clk);
      if (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid)
        fail($sformatf("%s: AXI ready or valid high after F+%0d", label, j));
      if (cfg_phase !== (phase_at_fall ^ (j % 2 == 0)))
        fail($sformatf("%s: cfg_phase did not toggle at F+%0d", label, j));
    end

    // Master out of reset
    release_reset();
    s_axi_bready = 1'b1;
    s_axi_rready = 1'b1;
    if (rise_edge != fall_edge + low_cycles)
      abort($sformatf("%s: rst_n rose before F+%0d", label, rise_edge - fall_edge));

    // Every clk edge from R, sampled in the cycle that it ends
    aw_done = 1'b0;
    w_done = 1'b0;
    b_done = 1'b0;
    ar_done = 1'b0;
    r_done = 1'b0;
    aw_fire = 1'b0;
    w_fire = 1'b0;
    ar_fire = 1'b0;
    aw_edge = -1;
    w_edge = -1;
    ar_edge = -1;
    b_edge = -1;
    r_edge = -1;
    while (!(b_done && r_done)) begin
      k = edge_count + 1 - rise_edge;
      if (k > HANDSHAKE_LIMIT)
        abort($sformatf("%s: no response by R+%0d", label, k));

      // Requests
      if (k == 1) begin
        s_axi_awaddr = CONTROL_ADDRESS;
        s_axi_wdata = 32'h0;
        s_axi_araddr = STATUS_ADDRESS;
        s_axi_awvalid = 1'b1;
        s_axi_wvalid = 1'b1;
        s_axi_arvalid = 1'b1;
      end
      if (aw_fire)
        s_axi_awvalid = 1'b0;
      if (w_fire)
        s_axi_wvalid = 1'b0;
      if (ar_fire)
        s_axi_arvalid = 1'b0;

      // Responses offered
      stale_b = s_axi_bvalid && !(aw_done && w_done && !b_done);
      stale_r = s_axi_rvalid && !(ar_done && !r_done);
      if (stale_b || stale_r)
        fail($sformatf("%s: response offered at R+%0d with no request accepted since the reset (BVALID %b, RVALID %b)",
                       label, k, s_axi_bvalid, s_axi_rvalid));
      if (k <= RESET_CFG_EDGE && (s_axi_awready || s_axi_wready || s_axi_arready))
        fail($sformatf("%s: AXI ready high at R+%0d, before the slave is released", label, k));

      // cfg_phase runs on up to F+2, which is R after a low of two cycles
      if (edge_count <= fall_edge + 2 && cfg_phase !== (phase_at_fall ^ ((edge_count - fall_edge) % 2 == 0)))
        fail($sformatf("%s: cfg_phase did not toggle at F+%0d", label, edge_count - fall_edge));

      // Master's cfg_clk edge
      aw_fire = cfg_phase && s_axi_awvalid && s_axi_awready;
      w_fire = cfg_phase && s_axi_wvalid && s_axi_wready;
      ar_fire = cfg_phase && s_axi_arvalid && s_axi_arready;
      if (cfg_phase) begin
        if (stale_b || stale_r)
          fail($sformatf("%s: master took a response at R+%0d to a request made before the reset", label, k));
        if (s_axi_bvalid && !stale_b) begin
          b_done = 1'b1;
          b_edge = rise_edge + k;
          if (s_axi_bresp !== OKAY)
            fail($sformatf("%s: CONTROL write after the reset answered %0d", label, s_axi_bresp));
        end
        if (s_axi_rvalid && !stale_r) begin
          r_done = 1'b1;
          r_edge = rise_edge + k;
          if (s_axi_rresp !== OKAY || s_axi_rdata !== CONFIG_VALID)
            fail($sformatf("%s: STATUS read after the reset returned %h response %0d, expected %h",
                           label, s_axi_rdata, s_axi_rresp, CONFIG_VALID));
        end
        if (aw_fire) begin
          aw_done = 1'b1;
          aw_edge = rise_edge + k;
        end
        if (w_fire) begin
          w_done = 1'b1;
          w_edge = rise_edge + k;
        end
        if (ar_fire) begin
          ar_done = 1'b1;
          ar_edge = rise_edge + k;
        end
      end

      @(negedge clk);
    end

    $display("%s: requests accepted at R+%0d, R+%0d and R+%0d, responses taken at R+%0d and R+%0d", label,
             aw_edge - rise_edge, w_edge - rise_edge, ar_edge - rise_edge, b_edge - rise_edge, r_edge - rise_edge);
    if (aw_edge != rise_edge + RESET_ACCEPT_EDGES || w_edge != rise_edge + RESET_ACCEPT_EDGES
        || ar_edge != rise_edge + RESET_ACCEPT_EDGES)
      fail($sformatf("%s: requests accepted at R+%0d, R+%0d and R+%0d, expected R+%0d", label,
                     aw_edge - rise_edge, w_edge - rise_edge, ar_edge - rise_edge, RESET_ACCEPT_EDGES));
    axi_busy = 1'b0;
  endtask

  task automatic check_reset_registers();
    check_register(ID_ADDRESS, ID_VALUE, "ID");
    check_register(CONTROL_ADDRESS, 32'h0, "CONTROL after reset");
    check_register(STATUS_ADDRESS, CONFIG_VALID, "STATUS after reset");
    check_register(ERROR_FRAME_ADDRESS, 32'h0, "ERROR_FRAME after reset");
    check_register(WORD_COUNT_ADDRESS, 32'h0, "WORD_COUNT after reset");
  endtask

  // Runs
  task automatic test_workload();
    int config_cycles;
    logic [1:0] write_response;
    logic [1:0] read_response;
    logic [31:0] read_data;
    int write_edge;
    int read_edge;
    logic [31:0] status;

    load_case("workload");
    stream_bitstream();
    load_stream(BITSTREAM_WORDS);
    config_cycles = (stream_last_accept_edge - stream_first_edge) / 2;
    $display("FIGURE config_cycles %0d", config_cycles);
    $display("FIGURE config_words %0d", BITSTREAM_WORDS);
    if (config_cycles > 2 * BITSTREAM_WORDS)
      fail($sformatf("load took %0d cfg_clk cycles for %0d words", config_cycles, BITSTREAM_WORDS));

    // RUN follows the last word at once, so it may meet LOADING still set
    axi_access(1'b1, CONTROL_ADDRESS, 32'h1, 1'b0, '0, 1'b0,
               write_response, read_response, read_data, write_edge, read_edge);
    if (write_response === SLVERR) begin
      status_after_load(status);
      if (status !== CONFIG_VALID)
        fail($sformatf("STATUS %h after the workload load", status));
      set_run(1'b1, OKAY);
    end else if (write_response !== OKAY) begin
      fail($sformatf("RUN after the last word: BRESP %0d", write_response));
    end
    $display("FIGURE user_start_ns %0d", int'($realtime));
    wait_user_cycle(2);
    check_register(STATUS_ADDRESS, RUNNING | CONFIG_VALID, "STATUS while the workload runs");
    check_register(WORD_COUNT_ADDRESS, BITSTREAM_WORDS, "WORD_COUNT after the workload load");
    finish_traffic(vector_count);
    $display("FIGURE user_end_ns %0d", int'($realtime));
    $display("workload: %0d user cycles compared", compared_cycles);

    // A random configuration whose RAM crossings pass through or read
    set_run(1'b0, OKAY);
    load_case("random_d");
    configure();
    set_run(1'b1, OKAY);
    finish_traffic(vector_count);
    $display("random_d: %0d user cycles compared", compared_cycles);
  endtask

  task automatic check_read_words(input int count, input int first, input bit zeros, input string label);
    for (int k = 0; k < count; k++) begin
      logic [31:0] expected;
      expected = zeros ? '0 : readback_words[first + k];
      if (read_words[k] !== expected || read_responses[k] !== OKAY)
        fail($sformatf("%s word %0d: %h response %0d, expected %h",
                       label, first + k, read_words[k], read_responses[k], expected));
    end
  endtask

  task automatic test_axi_rules();
    logic [1:0] write_response;
    logic [1:0] read_response;
    logic [31:0] read_data;
    int write_edge;
    int read_edge;
    logic [31:0] status;

    load_case("random_a");
    random_strobes = 1'b1;

    // Reset values and ignored address bits
    check_reset_registers();
    check_register(12'h003, ID_VALUE, "ID at offset 0x003");
    check_register(12'h00E, CONFIG_VALID, "STATUS at offset 0x00E");

    // Refused accesses change nothing
    write_register(ID_ADDRESS, 32'hFFFF_FFFF, SLVERR);
    write_register(STATUS_ADDRESS, 32'hFFFF_FFFF, SLVERR);
    write_register(READBACK_DATA_ADDRESS, 32'hFFFF_FFFF, SLVERR);
    write_register(ERROR_FRAME_ADDRESS, 32'hFFFF_FFFF, SLVERR);
    write_register(WORD_COUNT_ADDRESS, 32'hFFFF_FFFF, SLVERR);
    write_register(12'h020, 32'hFFFF_FFFF, SLVERR);
    write_register(12'hFFC, 32'h1, SLVERR);
    write_register(FRAME_DATA_ADDRESS, 32'h1234_5678, SLVERR);
    check_refused_read(COMMAND_ADDRESS);
    check_refused_read(FRAME_DATA_ADDRESS);
    check_refused_read(READBACK_DATA_ADDRESS);
    check_refused_read(12'h020);
    check_refused_read(12'h7FD);
    check_reset_registers();

    // COMMAND.LOAD ends a readback of the cleared fabric
    write_register(COMMAND_ADDRESS, COMMAND_READBACK, OKAY);
    check_register(STATUS_ADDRESS, CONFIG_VALID | READBACK_ACTIVE, "STATUS in readback");
    read_stream(READBACK_DATA_ADDRESS, 3);
    check_read_words(3, 0, 1'b1, "readback after reset");
    write_register(COMMAND_ADDRESS, COMMAND_LOAD, OKAY);
    check_register(STATUS_ADDRESS, LOADING, "STATUS after COMMAND.LOAD in readback");
    check_refused_read(READBACK_DATA_ADDRESS);
    write_register(COMMAND_ADDRESS, COMMAND_READBACK, SLVERR);
    set_run(1'b1, SLVERR);
    check_register(CONTROL_ADDRESS, 32'h0, "CONTROL after RUN refused while loading");

    // A load stopped inside frame 3
    stream_bitstream();
    write_stream(FRAME_DATA_ADDRESS, 100, OKAY);
    check_register(WORD_COUNT_ADDRESS, 100, "WORD_COUNT inside frame 3");
    check_register(STATUS_ADDRESS, LOADING, "STATUS inside frame 3");

    // Address and data channels apart, in both orders
    split_write(FRAME_DATA_ADDRESS, stream_words[100], 1'b1, OKAY);
    split_write(FRAME_DATA_ADDRESS, stream_words[101], 1'b0, OKAY);
    check_register(WORD_COUNT_ADDRESS, 102, "WORD_COUNT after split writes");
    set_run(1'b1, SLVERR);
    check_register(STATUS_ADDRESS, LOADING, "STATUS after RUN refused inside a frame");

    // Both command bits act as LOAD, which restarts at word 0
    write_register(COMMAND_ADDRESS, COMMAND_LOAD | COMMAND_READBACK, OKAY);
    check_register(STATUS_ADDRESS, LOADING, "STATUS after COMMAND with both bits");
    check_register(WORD_COUNT_ADDRESS, 0, "WORD_COUNT after a restarted load");
    write_stream(FRAME_DATA_ADDRESS, BITSTREAM_WORDS, OKAY);
    status_after_load(status);
    if (status !== CONFIG_VALID)
      fail($sformatf("STATUS %h after a restarted load", status));
    write_register(FRAME_DATA_ADDRESS, 32'h0, SLVERR);
    check_register(WORD_COUNT_ADDRESS, BITSTREAM_WORDS, "WORD_COUNT after a refused extra word");

    // Write and read presented together
    axi_access(1'b1, COMMAND_ADDRESS, COMMAND_READBACK, 1'b1, READBACK_DATA_ADDRESS, 1'b0,
               write_response, read_response, read_data, write_edge, read_edge);
    if (write_response !== OKAY || read_response !== OKAY || read_data !== readback_words[0])
      fail($sformatf("COMMAND.READBACK with READBACK_DATA read: %0d %0d %h, expected word %h",
                     write_response, read_response, read_data, readback_words[0]));
    if (read_edge < write_edge)
      fail("read taken ahead of the write presented with it");
    axi_access(1'b1, CONTROL_ADDRESS, 32'hFFFF_FFFF, 1'b1, CONTROL_ADDRESS, 1'b0,
               write_response, read_response, read_data, write_edge, read_edge);
    if (write_response !== OKAY || read_response !== OKAY || read_data !== 32'h1)
      fail($sformatf("CONTROL write with read: %0d %0d %h, expected CONTROL 1",
                     write_response, read_response, read_data));
    if (read_edge < write_edge)
      fail("read taken ahead of the write presented with it");

    // Refused while user logic runs
    wait_user_cycle(4);
    check_register(STATUS_ADDRESS, RUNNING | CONFIG_VALID | READBACK_ACTIVE, "STATUS while running");
    write_register(COMMAND_ADDRESS, COMMAND_LOAD, SLVERR);
    write_register(FRAME_DATA_ADDRESS, 32'hFFFF_FFFF, SLVERR);
    check_register(STATUS_ADDRESS, RUNNING | CONFIG_VALID | READBACK_ACTIVE, "STATUS after refused writes");
    check_register(WORD_COUNT_ADDRESS, BITSTREAM_WORDS, "WORD_COUNT after refused writes");
    read_stream(READBACK_DATA_ADDRESS, 2);
    check_read_words(2, 1, 1'b0, "readback while running");

    // User reset alone in mid-traffic
    wait_user_cycle(vector_count / 2);
    set_run(1'b0, OKAY);
    check_register(CONTROL_ADDRESS, 32'h0, "CONTROL after RUN cleared");
    check_register(STATUS_ADDRESS, CONFIG_VALID | READBACK_ACTIVE, "STATUS after RUN cleared");
    read_stream(READBACK_DATA_ADDRESS, 40);
    check_read_words(40, 3, 1'b0, "readback with user logic in reset");
    check_register(WORD_COUNT_ADDRESS, BITSTREAM_WORDS, "WORD_COUNT with user logic in reset");
    flush_judge();
    if (compared_cycles < vector_count / 2)
      fail($sformatf("only %0d user cycles compared before RUN was cleared", compared_cycles));

    // The generated cases write every RAM word they read before the first
    // read, so the cycles repeat after a restart
    compare_limit = 100;
    set_run(1'b1, OKAY);
    finish_traffic(100);
    $display("random_a: %0d user cycles compared after the restart", compared_cycles);

    // RUN cleared and set again at once
    quick_restart("quick restart");
    finish_traffic(100);

    // The same in test mode, where a write can follow two clk cycles after
    // the one before, then rst_n in mid-traffic
    set_test_mode(1'b1);
    quick_restart("quick restart in test mode");
    wait_user_cycle(24);
    reset_in_test_mode(RUNNING | CONFIG_VALID | READBACK_ACTIVE);
    finish_traffic(100);
    $display("random_a: %0d user cycles compared through rst_n in test mode", compared_cycles);
    set_test_mode(1'b0);

    set_run(1'b0, OKAY);
    random_strobes = 1'b0;

    // Test mode hands cfg_clk over to clk
    write_register(COMMAND_ADDRESS, COMMAND_LOAD, OKAY);
    test_mode_stream(24);
    check_register(WORD_COUNT_ADDRESS, 24, "WORD_COUNT after a test mode stream");
    check_register(STATUS_ADDRESS, LOADING, "STATUS after a test mode stream");

    test_collision();
    test_ram_reset();
  endtask

  // Port 0 writes meet port 1 reads of the same address on all four RAM
  // tiles, with both read data registers of each on tracks. The case's first
  // request is made from cleared inputs, so it collides in the first cycle
  // after every user reset.
  task automatic test_collision();
    load_case("ram_collision");
    configure();

    // User reset in mid-traffic
    set_run(1'b1, OKAY);
    wait_user_cycle(vector_count / 2);
    set_run(1'b0, OKAY);
    flush_judge();
    if (compared_cycles < vector_count / 2)
      fail($sformatf("ram_collision: only %0d user cycles compared before RUN was cleared", compared_cycles));

    // Every word in use is written in the case's first cycles, so the whole
    // run repeats after the restart
    set_run(1'b1, OKAY);
    finish_traffic(vector_count);
    $display("ram_collision: %0d user cycles compared after the restart", compared_cycles);

    compare_limit = 60;
    quick_restart("ram_collision quick restart");
    finish_traffic(60);
    set_run(1'b0, OKAY);
  endtask

  // RAM input m of the ram_reset case reads the user input that the case
  // routes to it, by the case's own rule
  function automatic int ram_reset_bit(input int m);
    int n;
    if (m < 32)
      return 8 * (m % 4) + m / 4;
    n = m - 32;
    return 32 + 8 * (n % 4) + n / 4;
  endfunction

  function automatic logic [31:0] ram_reset_field(input logic [63:0] stimulus, input int first, input int width);
    logic [31:0] value;
    value = '0;
    for (int b = 0; b < width; b++)
      value[b] = stimulus[ram_reset_bit(first + b)];
    return value;
  endfunction

  // rst_n in the middle of a clk cycle while port 0 of RAM tile 0 writes in
  // every cycle. The SRAM keeps its contents, so after a reload port 1 must
  // return exactly the words whose requests the input registers took up to
  // F+2, and the older words of the addresses written after that.
  localparam int RAM_RESET_CYCLE = 40;
  localparam int RAM_READ_LATENCY = 5;

  task automatic test_ram_reset();
    logic [31:0] words [32];
    bit written [32];
    logic [63:0] stimulus;
    logic [8:0] address;
    int last;

    load_case("ram_reset");
    configure();
    set_run(1'b1, OKAY);
    wait_user_cycle(RAM_RESET_CYCLE);
    assert_reset(0.4 * period_ns);

    // The request of vector t is taken by the input registers at edge A+7+t
    last = fall_edge + 2 - drive_release_edge - 7;
    for (int a = 0; a < 32; a++)
      written[a] = 1'b0;
    for (int t = 0; t <= last; t++) begin
      stimulus = vectors[t][131:68];
      address = 9'(ram_reset_field(stimulus, 2, 9));
      if (stimulus[ram_reset_bit(0)] && stimulus[ram_reset_bit(1)] && address < 32) begin
        words[address] = ram_reset_field(stimulus, 11, 32);
        written[address] = 1'b1;
      end
    end
    for (int a = 0; a < 32; a++)
      if (!written[a])
        abort($sformatf("ram_reset: address %0d not written before rst_n", a));
    $display("ram_reset: rst_n fell in user cycle %0d, writes of cycles 0 to %0d expected in the SRAM",
             RAM_RESET_CYCLE, last);

    check_reset_edges();
    hold_reset(8);
    access_at_reset_exit(CONTROL_ADDRESS, 32'h0, STATUS_ADDRESS, CONFIG_VALID);

    // Port 1 reads addresses 0 to 31 in turn with port 0 idle. An address
    // passes an input register, the three-cycle read pipeline and an output
    // register, so its word is at user_out[63:32] five cycles later.
    load_case("ram_reset");
    configure();
    case_name = "ram_reset after rst_n";
    vector_count = 32 + RAM_READ_LATENCY;
    compare_limit = vector_count;
    for (int t = 0; t < vector_count; t++) begin
      stimulus = {$urandom, $urandom};
      stimulus[ram_reset_bit(0)] = 1'b0;
      stimulus[ram_reset_bit(43)] = 1'b1;
      for (int b = 0; b < 9; b++)
        stimulus[ram_reset_bit(44 + b)] = (b < 5) ? t[b] : 1'b0;
      vectors[t] = {stimulus, 68'h0};
      if (t >= RAM_READ_LATENCY)
        vectors[t][67:36] = words[t - RAM_READ_LATENCY];
    end
    set_run(1'b1, OKAY);
    finish_traffic(vector_count);
    set_run(1'b0, OKAY);
    $display("%s: %0d user cycles compared", case_name, compared_cycles);
  endtask

  task automatic bad_load(input int count, input int first_word, input int second_word, input int error_frame);
    logic [31:0] status;
    stream_bitstream();
    stream_words[first_word] = ~stream_words[first_word];
    if (second_word >= 0)
      stream_words[second_word] = stream_words[second_word] ^ 32'h0000_0100;
    write_register(COMMAND_ADDRESS, COMMAND_LOAD, OKAY);
    check_register(STATUS_ADDRESS, LOADING, "STATUS after COMMAND.LOAD");
    write_stream(FRAME_DATA_ADDRESS, count, OKAY);
    if (count < BITSTREAM_WORDS) begin
      check_register(STATUS_ADDRESS, LOADING | CRC_ERROR, "STATUS inside a load with a bad frame");
    end else begin
      status_after_load(status);
      if (status !== CRC_ERROR)
        fail($sformatf("STATUS %h after a load with bad frame %0d, expected %h", status, error_frame, CRC_ERROR));
    end
    check_register(ERROR_FRAME_ADDRESS, error_frame, "ERROR_FRAME");
    check_register(WORD_COUNT_ADDRESS, count, "WORD_COUNT after a bad frame");
    set_run(1'b1, SLVERR);
    check_register(CONTROL_ADDRESS, 32'h0, "CONTROL after a refused RUN");
  endtask

  task automatic test_reload();
    logic [31:0] status;
    int last_crc;

    load_case("random_c");
    configure();
    set_run(1'b1, OKAY);
    finish_traffic(vector_count);
    $display("random_c: %0d user cycles compared", compared_cycles);
    set_run(1'b0, OKAY);
    check_register(STATUS_ADDRESS, CONFIG_VALID, "STATUS after RUN cleared");

    // A bad CRC word seen part way
    bad_load(crc_position(2) + 1, crc_position(1), -1, 1);

    // Every stored bit set, with a bad data word ahead of a bad CRC word
    stream_all_ones();
    stream_words[frame_start[6] + 5] = ~stream_words[frame_start[6] + 5];
    last_crc = crc_position(FRAMES - 1);
    stream_words[last_crc] = stream_words[last_crc] ^ 32'h0000_0100;
    write_register(COMMAND_ADDRESS, COMMAND_LOAD, OKAY);
    write_stream(FRAME_DATA_ADDRESS, BITSTREAM_WORDS, OKAY);
    status_after_load(status);
    if (status !== CRC_ERROR)
      fail($sformatf("STATUS %h after the all-ones load, expected %h", status, CRC_ERROR));
    check_register(ERROR_FRAME_ADDRESS, 6, "ERROR_FRAME after the all-ones load");
    check_register(WORD_COUNT_ADDRESS, BITSTREAM_WORDS, "WORD_COUNT after the all-ones load");
    set_run(1'b1, SLVERR);

    // Data words are stored in spite of the CRC errors, so every built bit
    // but those of the inverted word reads back as 1
    write_register(COMMAND_ADDRESS, COMMAND_READBACK, OKAY);
    read_stream(READBACK_DATA_ADDRESS, READBACK_WORDS);
    check_all_ones();
    check_register(STATUS_ADDRESS, CRC_ERROR, "STATUS after the all-ones readback");
    check_refused_read(READBACK_DATA_ADDRESS);

    // rst_n just after a clk edge with responses waiting, then every word
    // row must read back 0
    reset_in_flight(0.5);
    hold_reset(8);
    access_at_reset_exit(CONTROL_ADDRESS, 32'h0, STATUS_ADDRESS, CONFIG_VALID);
    check_reset_registers();
    write_register(COMMAND_ADDRESS, COMMAND_READBACK, OKAY);
    read_stream(READBACK_DATA_ADDRESS, READBACK_WORDS);
    check_read_words(READBACK_WORDS, 0, 1'b1, "readback after rst_n");
    check_register(STATUS_ADDRESS, CONFIG_VALID, "STATUS after the cleared readback");

    // Responses left waiting across the shortest lows of rst_n
    for (int low_cycles = 2; low_cycles <= 3; low_cycles++)
      for (int on_edge = 0; on_edge <= 1; on_edge++)
        reset_with_waiting_responses(low_cycles, 1'(on_edge));
    check_reset_registers();
  endtask

  task automatic test_readback();
    load_case("random_b");
    configure();
    set_run(1'b1, OKAY);
    wait_user_cycle(2);

    // Readback alongside user traffic, stopped part way
    write_register(COMMAND_ADDRESS, COMMAND_READBACK, OKAY);
    read_stream(READBACK_DATA_ADDRESS, 45);
    check_read_words(45, 0, 1'b0, "readback");
    check_register(STATUS_ADDRESS, RUNNING | CONFIG_VALID | READBACK_ACTIVE, "STATUS during readback");
    finish_traffic(vector_count);
    $display("random_b: %0d user cycles compared", compared_cycles);

    // Restarted pass, with user logic in reset; the all-ones load of the
    // reload run reads back every word row
    set_run(1'b0, OKAY);
    write_register(COMMAND_ADDRESS, COMMAND_READBACK, OKAY);
    read_stream(READBACK_DATA_ADDRESS, 45);
    check_read_words(45, 0, 1'b0, "restarted readback");
    check_register(STATUS_ADDRESS, CONFIG_VALID | READBACK_ACTIVE, "STATUS in a restarted readback");

    // Restart from user reset
    flush_judge();
    compare_limit = 64;
    set_run(1'b1, OKAY);
    finish_traffic(64);

    // rst_n late in a clk cycle while user logic runs, with responses waiting
    reset_in_flight(period_ns - 1.0);
    hold_reset(8);
    access_at_reset_exit(CONTROL_ADDRESS, 32'h0, STATUS_ADDRESS, CONFIG_VALID);
    check_reset_registers();

    // Track paths and switch-box turns
    run_case("hops");

    // Crossbar codes 12 and 11 on every pin of the lower partitions, behind
    // XOR LUTs, with the carry-outs
    set_run(1'b0, OKAY);
    run_case("crossbar");

    // A changing signal through the pass path of every crossing select
    set_run(1'b0, OKAY);
    run_case("crossing_pass");
  endtask

  // Any case on its own, outside the sign-off runs
  task automatic test_case();
    string name;
    if (!$value$plusargs("case=%s", name))
      abort("+test=case needs +case=NAME");
    run_case(name);
    check_readback({name, " readback"});
  endtask

  // Run selection
  string test_name;

  initial begin
    $timeformat(-9, 1, " ns", 0);
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    void'($value$plusargs("vectors=%s", vector_directory));

    power_on_reset();

    case (test_name)
      "workload": test_workload();
      "axi_rules": test_axi_rules();
      "reload": test_reload();
      "readback": test_readback();
      "collision": test_collision();
      "case": test_case();
      default: abort($sformatf("unknown test %s", test_name));
    endcase

    flush_judge();
    $display("FIGURE cycles %0d", edge_count);
    if (error_count > 0) begin
      $display("%0d errors", error_count);
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
