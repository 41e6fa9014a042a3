// Scan shift through every chain of the stitched netlists
`timescale 1ns / 1ps
module efpga_scan_tb;

  localparam int CHAINS = 8;
  localparam int MAX_BITS = 4096;

  logic       clk = 1'b0;
  logic       rst_n = 1'b0;
  logic       test_mode = 1'b1;
  logic       scan_en = 1'b1;
  logic [7:0] scan_in = '0;
  wire  [7:0] scan_out;

  wire        s_axi_awready;
  wire        s_axi_wready;
  wire        s_axi_bvalid;
  wire [1:0]  s_axi_bresp;
  wire        s_axi_arready;
  wire        s_axi_rvalid;
  wire [31:0] s_axi_rdata;
  wire [1:0]  s_axi_rresp;
  wire [63:0] user_out;
  wire [3:0]  user_irq;
  wire        cfg_phase;

  efpga_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (12'd0),
    .s_axi_awprot  (3'd0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (32'd0),
    .s_axi_wstrb   (4'd0),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (1'b1),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (12'd0),
    .s_axi_arprot  (3'd0),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (1'b1),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .user_in       (64'd0),
    .user_out      (user_out),
    .user_irq      (user_irq),
    .cfg_phase     (cfg_phase),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Shift clock, 25 MHz
  always #20 clk = ~clk;

  int expected [CHAINS];
  int measured [CHAINS];
  int compared [CHAINS];
  int wrong [CHAINS];
  int unknown [CHAINS];
  logic [31:0] lfsr [CHAINS];
  logic [MAX_BITS-1:0] sent [CHAINS];
  int failures = 0;

  // Expected lengths from the stitch reports
  // A partition's report has one chain (scan_in), which is top chains 0 to 3.
  task automatic read_lengths(input string plusarg);
    string path;
    string in_port;
    string out_port;
    int length;
    int lockups;
    int chain;
    int file;
    if (!$value$plusargs({plusarg, "=%s"}, path)) begin
      $display("no +%s given", plusarg);
      failures++;
      return;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("cannot read %s", path);
      failures++;
      return;
    end
    while ($fscanf(file, "%s %s %d %d", in_port, out_port, length, lockups) == 4) begin
      if (in_port == "scan_in") begin
        for (chain = 0; chain < 4; chain++) expected[chain] = length;
      end else if ($sscanf(in_port, "scan_in[%d]", chain) == 1 && chain >= 0 && chain < CHAINS) begin
        expected[chain] = length;
      end
    end
    $fclose(file);
  endtask

  int longest;
  int cycle;
  int chain;
  logic bit_out;

  initial begin
    for (chain = 0; chain < CHAINS; chain++) begin
      expected[chain] = -1;
      measured[chain] = -1;
      compared[chain] = 0;
      wrong[chain] = 0;
      unknown[chain] = 0;
      lfsr[chain] = 32'h1ace_b00c ^ (32'h9e37_79b9 * (chain + 1));
    end
    read_lengths("partition_chains");
    read_lengths("top_chains");
    longest = 0;
    for (chain = 0; chain < CHAINS; chain++) begin
      if (expected[chain] < 1) begin
        $display("chain %0d: no expected length", chain);
        failures++;
      end
      if (expected[chain] > longest) longest = expected[chain];
    end
    if (2 * longest + 16 > MAX_BITS) begin
      $display("chains longer than the bench holds: %0d", longest);
      failures++;
      longest = MAX_BITS / 2 - 8;
    end

    // Reset pulse, then shift with rst_n released
    repeat (2) @(negedge clk);
    rst_n = 1'b1;

    // Flush with zeros
    repeat (longest + 16) @(negedge clk);

    // Marker then pseudo-random bits
    // Each sample is taken before the next bit is driven, so the marker driven
    // at cycle 0 shows at cycle L for a chain of L flops.
    for (cycle = 0; cycle < 2 * longest + 16; cycle++) begin
      @(negedge clk);
      for (chain = 0; chain < CHAINS; chain++) begin
        bit_out = scan_out[chain];
        if (bit_out !== 1'b0 && bit_out !== 1'b1) begin
          unknown[chain]++;
        end else if (measured[chain] < 0) begin
          if (bit_out) measured[chain] = cycle;
        end else begin
          compared[chain]++;
          if (bit_out !== sent[chain][cycle - measured[chain]]) wrong[chain]++;
        end
        sent[chain][cycle] = (cycle == 0) ? 1'b1 : lfsr[chain][0];
        scan_in[chain] = sent[chain][cycle];
        lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
      end
    end

    // Verdict
    for (chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops (expected %0d), %0d bits compared, %0d wrong, %0d unknown",
               chain, measured[chain], expected[chain], compared[chain], wrong[chain], unknown[chain]);
      if (measured[chain] != expected[chain] || wrong[chain] != 0 || unknown[chain] != 0
          || compared[chain] < expected[chain]) begin
        failures++;
      end
    end
    if (failures == 0) $display("SCAN PASS");
    else $display("SCAN FAIL");
    $finish;
  end

endmodule
