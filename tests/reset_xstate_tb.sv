// -----------------------------------------------------------------------------
// reset_xstate_tb.sv    Four-state check of control outputs after reset
// -----------------------------------------------------------------------------

`timescale 1ps/1ps

module reset_xstate_tb;

  import sdm_pkg::*;

  localparam int CLOCK_PERIOD     = 889;
  localparam int CLOCK_HIGH       = 445;
  localparam int INPUT_DELAY      = 100;
  localparam int RESET_CYCLES     = 4;
  localparam int AXI_RESET_CYCLES = 8;
  localparam int RUN_CYCLES       = 40;
  localparam int LAST_CYCLE       = AXI_RESET_CYCLES + RUN_CYCLES;
  localparam int REPORT_LIMIT     = 20;

  // Outputs must be known from cycle 3, because the two-stage synchronizer raises
  // rst in cycle 2 and edge 3 clears every control register.
  localparam int KNOWN_FROM = 3;

  // ---------------------------------------------------------------------------
  // Stimulus
  // ---------------------------------------------------------------------------

  logic                        clk           = 1'b0;
  logic                        rst_n         = 1'b0;
  logic                        axi_rst_n     = 1'b0;
  logic                        sym_valid     = 1'b0;
  logic [SYMBOL_BUS_WIDTH-1:0] sym_data      = '0;
  logic                        s_axi_awvalid = 1'b0;
  logic [AXI_ADDR_WIDTH-1:0]   s_axi_awaddr  = '0;
  logic                        s_axi_wvalid  = 1'b0;
  logic [AXI_DATA_WIDTH-1:0]   s_axi_wdata   = '0;
  logic [AXI_DATA_WIDTH/8-1:0] s_axi_wstrb   = '0;
  logic                        s_axi_bready  = 1'b0;
  logic                        s_axi_arvalid = 1'b0;
  logic [AXI_ADDR_WIDTH-1:0]   s_axi_araddr  = '0;
  logic                        s_axi_rready  = 1'b0;
  logic                        test_mode     = 1'b0;
  logic                        scan_en       = 1'b0;
  logic [SCAN_CHAINS-1:0]      scan_in       = '0;

  logic                        llr_valid;
  logic [LLR_BUS_WIDTH-1:0]    llr_data;
  logic                        s_axi_awready;
  logic                        s_axi_wready;
  logic                        s_axi_bvalid;
  logic [1:0]                  s_axi_bresp;
  logic                        s_axi_arready;
  logic                        s_axi_rvalid;
  logic [AXI_DATA_WIDTH-1:0]   s_axi_rdata;
  logic [1:0]                  s_axi_rresp;
  logic                        axi_phase;
  logic                        axi_in_reset;
  logic [SCAN_CHAINS-1:0]      scan_out;

  sdm_top u_dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .axi_rst_n     (axi_rst_n),
    .sym_valid     (sym_valid),
    .sym_data      (sym_data),
    .llr_valid     (llr_valid),
    .llr_data      (llr_data),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .axi_phase     (axi_phase),
    .axi_in_reset  (axi_in_reset),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Compute clock
  initial begin
    forever begin
      #(CLOCK_PERIOD - CLOCK_HIGH) clk = 1'b1;
      #(CLOCK_HIGH) clk = 1'b0;
    end
  end

  // Cycle c ends at rising edge c+1
  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Reset releases after input delay
  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    #(INPUT_DELAY) rst_n = 1'b1;
  end

  initial begin
    repeat (AXI_RESET_CYCLES) @(posedge clk);
    #(INPUT_DELAY) axi_rst_n = 1'b1;
  end

  // ---------------------------------------------------------------------------
  // Checks, mid-cycle, on the value that the next rising edge samples
  // ---------------------------------------------------------------------------

  int samples         = 0;
  int unknowns        = 0;
  int phase_highs     = 0;
  int phase_lows      = 0;
  int in_reset_cycles = 0;

  // One control output sample
  task automatic check(input string name, input logic value);
    string phase;
    samples++;
    if ($isunknown(value)) begin
      unknowns++;
      if (cycle < RESET_CYCLES) begin
        phase = "rst_n low";
      end else if (cycle < AXI_RESET_CYCLES) begin
        phase = "axi_rst_n low";
      end else begin
        phase = "after release";
      end
      if (unknowns <= REPORT_LIMIT) begin
        $display("unknown %-14s in cycle %0d (%s)", name, cycle, phase);
      end
    end
  endtask

  // Control outputs mid-cycle
  always @(negedge clk) begin
    if (cycle >= KNOWN_FROM && cycle <= LAST_CYCLE) begin
      check("llr_valid", llr_valid);
      check("axi_phase", axi_phase);
      check("axi_in_reset", axi_in_reset);
      check("s_axi_awready", s_axi_awready);
      check("s_axi_wready", s_axi_wready);
      check("s_axi_bvalid", s_axi_bvalid);
      check("s_axi_arready", s_axi_arready);
      check("s_axi_rvalid", s_axi_rvalid);
      if (cycle >= AXI_RESET_CYCLES) begin
        phase_highs += (axi_phase === 1'b1);
        phase_lows += (axi_phase === 1'b0);
        in_reset_cycles += (axi_in_reset === 1'b1);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Result
  // ---------------------------------------------------------------------------

  function automatic int unknown_bits(input logic [LLR_BUS_WIDTH-1:0] value, input int width);
    int count = 0;
    for (int i = 0; i < width; i++) begin
      count += $isunknown(value[i]);
    end
    return count;
  endfunction

  initial begin
    int expected;
    bit pass;

    wait (cycle == LAST_CYCLE + 1);
    @(negedge clk);

    // Data outputs are not checked, because they hold no defined value until
    // the first word or read.
    $display("note: data outputs not checked, unknown bits at the end: llr_data %0d of %0d, s_axi_rdata %0d of %0d, s_axi_bresp %0d of 2, s_axi_rresp %0d of 2, scan_out %0d of %0d",
             unknown_bits(llr_data, LLR_BUS_WIDTH), LLR_BUS_WIDTH,
             unknown_bits(s_axi_rdata, AXI_DATA_WIDTH), AXI_DATA_WIDTH,
             unknown_bits(s_axi_bresp, 2), unknown_bits(s_axi_rresp, 2),
             unknown_bits(scan_out, SCAN_CHAINS), SCAN_CHAINS);

    // Sample count and verdict
    expected = 8 * (LAST_CYCLE - KNOWN_FROM + 1);
    pass = 1'b1;
    if (unknowns != 0) begin
      $display("error: %0d unknown control output samples", unknowns);
      pass = 1'b0;
    end
    if (samples != expected) begin
      $display("error: %0d samples taken, %0d expected", samples, expected);
      pass = 1'b0;
    end
    if (phase_highs == 0 || phase_lows == 0) begin
      $display("error: axi_phase does not toggle after release (%0d high, %0d low)", phase_highs, phase_lows);
      pass = 1'b0;
    end
    if (axi_in_reset !== 1'b0) begin
      $display("error: axi_in_reset is %b at the end of the run", axi_in_reset);
      pass = 1'b0;
    end

    $display("cycles %0d to %0d checked, rst_n low in cycles 0 to %0d, axi_rst_n low in cycles 0 to %0d, axi_in_reset high in %0d cycles after cycle %0d",
             KNOWN_FROM, LAST_CYCLE, RESET_CYCLES - 1, AXI_RESET_CYCLES - 1, in_reset_cycles, AXI_RESET_CYCLES - 1);
    $display("%s reset_xstate %0d unknown of %0d control output samples", pass ? "PASS" : "FAIL", unknowns, samples);
    $finish;
  end

endmodule
