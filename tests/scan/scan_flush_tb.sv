// Scan flush testbench

`timescale 1ns/1ps

module scan_flush_tb;

  localparam int CHAINS     = 8;
  localparam int MAX_CYCLES = 65536;

  // Shift clock, 100 MHz on every clock port
  logic shift_clock = 1'b0;

  always #5.0 shift_clock = ~shift_clock;

  // Ports
  logic [7:0]   scan_in               = '0;
  wire  [7:0]   scan_out;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;
  wire          mi_tready;
  wire  [3:0]   ifft_ready;
  wire  [255:0] fb_out_data;
  wire          fb_out_valid;
  wire  [1:0]   lane_data;
  wire          lane_frame;
  wire          fwd_clk;

  // The resets stay inactive and scan_en stays high, as in the shift-mode constraints.
  // Functional inputs are held at 0.
  fujara_sfn dut (
    .core_clk              (shift_clock),
    .core_rst_n            (1'b1),
    .pps_in                (1'b0),
    .scan_en               (1'b1),
    .scan_in               (scan_in),
    .scan_out              (scan_out),
    .mi_clk                (shift_clock),
    .mi_rst_n              (1'b1),
    .mi_tdata              (64'd0),
    .mi_tkeep              (8'd0),
    .mi_tlast              (1'b0),
    .mi_tvalid             (1'b0),
    .mi_tready             (mi_tready),
    .pclk                  (shift_clock),
    .presetn               (1'b1),
    .apb_paddr             (12'd0),
    .apb_psel              (1'b0),
    .apb_penable           (1'b0),
    .apb_pwrite            (1'b0),
    .apb_pwdata            (32'd0),
    .apb_prdata            (apb_prdata),
    .apb_pready            (apb_pready),
    .apb_pslverr           (apb_pslverr),
    .ifft_data             (32'd0),
    .ifft_channel          (2'd0),
    .ifft_symbol_start     (1'b0),
    .ifft_superframe_start (1'b0),
    .ifft_superframe_idx   (4'd0),
    .ifft_valid            (1'b0),
    .ifft_ready            (ifft_ready),
    .fb_in_data            (256'd0),
    .fb_in_valid           (1'b0),
    .fb_out_data           (fb_out_data),
    .fb_out_valid          (fb_out_valid),
    .lane_data             (lane_data),
    .lane_frame            (lane_frame),
    .fwd_clk               (fwd_clk)
  );

  // Stimulus and expected values, one line per shift cycle, bit c for chain c.
  // An expected x is not checked.
  logic [CHAINS-1:0] stimulus [0:MAX_CYCLES-1];
  logic [CHAINS-1:0] expected [0:MAX_CYCLES];
  string stimulus_file;
  string expected_file;
  int    cycles = 0;

  int checked    [CHAINS];
  int mismatches [CHAINS];
  int first_bit  [CHAINS];

  // Compare scan_out after each falling edge, then drive the next scan_in bits.
  // Sample n sees the chains after n rising edges.
  task automatic compare(input int sample);
    logic want;
    for (int chain = 0; chain < CHAINS; chain++) begin
      want = expected[sample][chain];
      if (want !== 1'bx) begin
        if (first_bit[chain] < 0) begin
          first_bit[chain] = sample;
          $display("scan_flush: %0t chain %0d, first bit out at cycle %0d", $realtime, chain, sample);
        end
        checked[chain]++;
        if (scan_out[chain] !== want) begin
          mismatches[chain]++;
          if (mismatches[chain] <= 5) begin
            $display("scan_flush: %0t chain %0d, cycle %0d: scan_out %b, expected %b", $realtime, chain,
                     sample, scan_out[chain], want);
          end
        end
      end
    end
  endtask

  initial begin
    $timeformat(-9, 1, " ns", 0);
    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("expected=%s", expected_file)
        || !$value$plusargs("cycles=%d", cycles)) begin
      $display("scan_flush: FAIL missing +stimulus, +expected or +cycles");
      $finish;
    end
    if (cycles < 1 || cycles >= MAX_CYCLES) begin
      $display("scan_flush: FAIL %0d cycles is outside 1 to %0d", cycles, MAX_CYCLES - 1);
      $finish;
    end
    $readmemb(stimulus_file, stimulus, 0, cycles - 1);
    $readmemb(expected_file, expected, 0, cycles);
    for (int chain = 0; chain < CHAINS; chain++) begin
      checked[chain]    = 0;
      mismatches[chain] = 0;
      first_bit[chain]  = -1;
    end
    $display("scan_flush: %0d shift cycles of 10 ns on core_clk, mi_clk and pclk", cycles);
    scan_in = stimulus[0];

    for (int sample = 1; sample <= cycles; sample++) begin
      @(negedge shift_clock);
      compare(sample);
      if (sample < cycles) begin
        scan_in = stimulus[sample];
      end
      if (sample % 250 == 0) begin
        $display("scan_flush: %0t cycle %0d of %0d", $realtime, sample, cycles);
      end
    end

    // Report each chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan_flush: result chain %0d first %0d checked %0d mismatches %0d", chain, first_bit[chain],
               checked[chain], mismatches[chain]);
    end
    $display("scan_flush: done at %0t", $realtime);
    $finish;
  end

endmodule
