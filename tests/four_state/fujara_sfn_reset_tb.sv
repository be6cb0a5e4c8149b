// Four-state reset testbench

`timescale 1ns/1ps

module fujara_sfn_reset_tb;

  localparam int CONTROLS = 10;
  localparam int APB_READS = 45;

  // Clocks
  logic core_clk = 1'b0;
  logic mi_clk   = 1'b0;
  logic pclk     = 1'b0;

  always #0.5 core_clk = ~core_clk;
  always #3.2 mi_clk   = ~mi_clk;
  always #5.0 pclk     = ~pclk;

  // Ports
  logic         core_rst_n;
  logic         mi_rst_n;
  logic         presetn;
  logic         pps_in                = 1'b0;
  logic         scan_en               = 1'b0;
  logic [7:0]   scan_in               = '0;
  wire  [7:0]   scan_out;
  logic [63:0]  mi_tdata              = '0;
  logic [7:0]   mi_tkeep              = '0;
  logic         mi_tlast              = 1'b0;
  logic         mi_tvalid             = 1'b0;
  wire          mi_tready;
  logic [11:0]  apb_paddr             = '0;
  logic         apb_psel              = 1'b0;
  logic         apb_penable           = 1'b0;
  logic         apb_pwrite            = 1'b0;
  logic [31:0]  apb_pwdata            = '0;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;
  logic [31:0]  ifft_data             = '0;
  logic [1:0]   ifft_channel          = '0;
  logic         ifft_symbol_start     = 1'b0;
  logic         ifft_superframe_start = 1'b0;
  logic [3:0]   ifft_superframe_idx   = '0;
  logic         ifft_valid            = 1'b0;
  wire  [3:0]   ifft_ready;
  logic [255:0] fb_in_data            = '0;
  logic         fb_in_valid           = 1'b0;
  wire  [255:0] fb_out_data;
  wire          fb_out_valid;
  wire  [1:0]   lane_data;
  wire          lane_frame;
  wire          fwd_clk;

  fujara_sfn dut (
    .core_clk              (core_clk),
    .core_rst_n            (core_rst_n),
    .pps_in                (pps_in),
    .scan_en               (scan_en),
    .scan_in               (scan_in),
    .scan_out              (scan_out),
    .mi_clk                (mi_clk),
    .mi_rst_n              (mi_rst_n),
    .mi_tdata              (mi_tdata),
    .mi_tkeep              (mi_tkeep),
    .mi_tlast              (mi_tlast),
    .mi_tvalid             (mi_tvalid),
    .mi_tready             (mi_tready),
    .pclk                  (pclk),
    .presetn               (presetn),
    .apb_paddr             (apb_paddr),
    .apb_psel              (apb_psel),
    .apb_penable           (apb_penable),
    .apb_pwrite            (apb_pwrite),
    .apb_pwdata            (apb_pwdata),
    .apb_prdata            (apb_prdata),
    .apb_pready            (apb_pready),
    .apb_pslverr           (apb_pslverr),
    .ifft_data             (ifft_data),
    .ifft_channel          (ifft_channel),
    .ifft_symbol_start     (ifft_symbol_start),
    .ifft_superframe_start (ifft_superframe_start),
    .ifft_superframe_idx   (ifft_superframe_idx),
    .ifft_valid            (ifft_valid),
    .ifft_ready            (ifft_ready),
    .fb_in_data            (fb_in_data),
    .fb_in_valid           (fb_in_valid),
    .fb_out_data           (fb_out_data),
    .fb_out_valid          (fb_out_valid),
    .lane_data             (lane_data),
    .lane_frame            (lane_frame),
    .fwd_clk               (fwd_clk)
  );

  // Run settings. Checks start after one pclk period, by which every domain has
  // clocked once with its reset asserted.
  int core_reset_ns = 40;
  int mi_reset_ns   = 40;
  int p_reset_ns    = 40;
  int check_from_ns = 20;
  int run_ns        = 2000;

  // Assert the resets together and release each after its own length.
  // A length of 0 leaves that reset inactive from time 0.
  initial begin
    $timeformat(-9, 1, " ns", 0);
    void'($value$plusargs("core_reset_ns=%d", core_reset_ns));
    void'($value$plusargs("mi_reset_ns=%d", mi_reset_ns));
    void'($value$plusargs("p_reset_ns=%d", p_reset_ns));
    void'($value$plusargs("check_from_ns=%d", check_from_ns));
    void'($value$plusargs("run_ns=%d", run_ns));
    $display("four_state: resets core %0d ns, mi %0d ns, p %0d ns; checks from %0d ns; run %0d ns",
             core_reset_ns, mi_reset_ns, p_reset_ns, check_from_ns, run_ns);
    core_rst_n = (core_reset_ns == 0);
    mi_rst_n   = (mi_reset_ns == 0);
    presetn    = (p_reset_ns == 0);
    fork
      #(core_reset_ns) core_rst_n = 1'b1;
      #(mi_reset_ns) mi_rst_n = 1'b1;
      #(p_reset_ns) presetn = 1'b1;
    join
  end

  // Drive the frame builder bus with known data, valid every other cycle
  int unsigned core_cycle = 0;

  always @(posedge core_clk) begin
    core_cycle  <= core_cycle + 1;
    fb_in_valid <= core_cycle[0];
    fb_in_data  <= {8{core_cycle}};
  end

  // APB master
  int apb_reads       = 0;
  int apb_unknown     = 0;
  int apb_timeouts    = 0;
  int apb_errors_seen = 0;

  task automatic apb_access(input logic write, input logic [11:0] address,
                            input logic [31:0] data, output logic [31:0] read_data,
                            output logic error);
    int wait_cycles;
    apb_paddr   <= address;
    apb_pwrite  <= write;
    apb_pwdata  <= data;
    apb_psel    <= 1'b1;
    apb_penable <= 1'b0;
    @(posedge pclk);
    apb_penable <= 1'b1;

    // Sample in the middle of the access phase to stay clear of the pclk edge
    @(negedge pclk);
    wait_cycles = 0;
    while (apb_pready !== 1'b1 && wait_cycles < 20) begin
      @(negedge pclk);
      wait_cycles++;
    end
    if (apb_pready !== 1'b1) begin
      apb_timeouts++;
      $display("four_state: FAIL apb access to 0x%03h got no pready by %0t", address, $realtime);
    end
    read_data = apb_prdata;
    error     = apb_pslverr;
    @(posedge pclk);
    apb_psel    <= 1'b0;
    apb_penable <= 1'b0;
    apb_pwrite  <= 1'b0;
  endtask

  task automatic apb_read(input logic [11:0] address);
    logic [31:0] value;
    logic        error;
    apb_access(1'b0, address, 32'd0, value, error);
    apb_reads++;
    if (address == 12'h000) begin
      $display("four_state: %0t apb read ID = %h", $realtime, value);
    end
    if (error === 1'b1) begin
      apb_errors_seen++;
    end
    if ((^value) === 1'bx || (^error) === 1'bx) begin
      apb_unknown++;
      $display("four_state: apb read 0x%03h at %0t gave prdata %h pslverr %b",
               address, $realtime, value, error);
    end
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] value;
    logic        error;
    apb_access(1'b1, address, data, value, error);
  endtask

  // Read every mapped register, then enable every channel so that the ready and lane
  // logic leaves its idle state. The first read starts at the first pclk edge after the
  // reset inputs rise, so its setup phase falls in the synchronizer's last reset cycle.
  initial begin
    wait (core_rst_n === 1'b1 && mi_rst_n === 1'b1 && presetn === 1'b1);
    @(posedge pclk);
    for (int register = 0; register <= 16; register++) begin
      apb_read(12'(register * 4));
    end
    for (int channel = 0; channel < 4; channel++) begin
      for (int register = 0; register < 6; register++) begin
        apb_read(12'h100 + 12'(channel * 32) + 12'(register * 4));
      end
    end
    apb_read(12'h044);
    $display("four_state: %0t apb read %0d registers, %0d with unknown data, %0d slave errors (1 expected)",
             $realtime, apb_reads, apb_unknown, apb_errors_seen);
    apb_write(12'h004, 32'h0000_000F);
    $display("four_state: %0t channels 0 to 3 enabled", $realtime);
    repeat (20) @(posedge pclk);
    apb_read(12'h000);
    apb_read(12'h004);
    apb_read(12'h008);
  end

  // Sample every output 100 ps after each edge of every clock
  int  unknown_count [CONTROLS];
  int  nonzero_count [CONTROLS];
  real first_unknown [CONTROLS];
  real last_unknown  [CONTROLS];
  int  samples               = 0;
  int  prdata_idle_unknown   = 0;
  int  prdata_read_unknown   = 0;
  int  fb_data_idle_unknown  = 0;
  int  fb_data_valid_unknown = 0;

  function automatic string control_name(input int index);
    case (index)
      0:       return "ifft_ready";
      1:       return "mi_tready";
      2:       return "apb_pready";
      3:       return "apb_pslverr";
      4:       return "lane_data[0]";
      5:       return "lane_data[1]";
      6:       return "lane_frame";
      7:       return "fwd_clk";
      8:       return "fb_out_valid";
      default: return "scan_out";
    endcase
  endfunction

  function automatic logic [7:0] control_value(input int index);
    case (index)
      0:       return {4'd0, ifft_ready};
      1:       return {7'd0, mi_tready};
      2:       return {7'd0, apb_pready};
      3:       return {7'd0, apb_pslverr};
      4:       return {7'd0, lane_data[0]};
      5:       return {7'd0, lane_data[1]};
      6:       return {7'd0, lane_frame};
      7:       return {7'd0, fwd_clk};
      8:       return {7'd0, fb_out_valid};
      default: return scan_out;
    endcase
  endfunction

  task automatic sample_outputs;
    logic [7:0] value;
    if ($realtime < check_from_ns) begin
      return;
    end
    samples++;
    for (int index = 0; index < CONTROLS; index++) begin
      value = control_value(index);
      if ((^value) === 1'bx) begin
        if (unknown_count[index] == 0) begin
          first_unknown[index] = $realtime;
          $display("four_state: %0t %s is unknown (%b)", $realtime, control_name(index), value);
        end
        unknown_count[index]++;
        last_unknown[index] = $realtime;
      end else if (value != 8'd0) begin
        nonzero_count[index]++;
      end
    end

    // Count data outputs only while a transfer is on them
    if ((^apb_prdata) === 1'bx) begin
      if (apb_psel && apb_penable && !apb_pwrite && apb_pready === 1'b1) begin
        prdata_read_unknown++;
      end else begin
        prdata_idle_unknown++;
      end
    end
    if ((^fb_out_data) === 1'bx) begin
      if (fb_out_valid === 1'b1) begin
        fb_data_valid_unknown++;
      end else begin
        fb_data_idle_unknown++;
      end
    end
  endtask

  always @(posedge core_clk) begin
    #0.1;
    sample_outputs();
  end

  always @(negedge core_clk) begin
    #0.1;
    sample_outputs();
  end

  always @(posedge mi_clk) begin
    #0.1;
    sample_outputs();
  end

  always @(negedge mi_clk) begin
    #0.1;
    sample_outputs();
  end

  always @(posedge pclk) begin
    #0.1;
    sample_outputs();
  end

  always @(negedge pclk) begin
    #0.1;
    sample_outputs();
  end

  // Report progress
  initial begin
    #1;
    while ($realtime + 500 < run_ns) begin
      #500;
      $display("four_state: %0t, %0d samples taken", $realtime, samples);
    end
  end

  // Judge the run
  initial begin
    int failures;
    for (int index = 0; index < CONTROLS; index++) begin
      unknown_count[index] = 0;
      nonzero_count[index] = 0;
    end
    #(run_ns);
    failures = 0;
    $display("four_state: %0t, outputs sampled %0d times from %0d ns", $realtime, samples, check_from_ns);
    $display("four_state: %-14s %8s %8s %12s %12s", "output", "nonzero", "unknown", "first (ns)", "last (ns)");
    for (int index = 0; index < CONTROLS; index++) begin
      if (unknown_count[index] == 0) begin
        $display("four_state: %-14s %8d %8d %12s %12s", control_name(index), nonzero_count[index], 0, "-", "-");
      end else begin
        $display("four_state: %-14s %8d %8d %12.1f %12.1f", control_name(index), nonzero_count[index],
                 unknown_count[index], first_unknown[index], last_unknown[index]);
        failures++;
      end
    end
    $display("four_state: apb_prdata unknown in %0d read samples (judged), %0d idle samples (not judged)",
             prdata_read_unknown, prdata_idle_unknown);
    $display("four_state: fb_out_data unknown in %0d valid samples (judged), %0d idle samples (not judged)",
             fb_data_valid_unknown, fb_data_idle_unknown);
    failures += (prdata_read_unknown != 0) + (fb_data_valid_unknown != 0);
    failures += (apb_unknown != 0) + (apb_timeouts != 0);
    if (apb_reads != APB_READS) begin
      $display("four_state: FAIL %0d of %0d apb reads done", apb_reads, APB_READS);
      failures++;
    end
    if (samples == 0) begin
      failures++;
    end
    if (failures == 0) begin
      $display("four_state: PASS");
    end else begin
      $display("four_state: FAIL (%0d checks)", failures);
    end
    $finish;
  end

endmodule
