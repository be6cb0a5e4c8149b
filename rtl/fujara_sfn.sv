// Fujara-SFN top level

module fujara_sfn
  import sfn_pkg::*;
#(
  parameter int NUM_CHANNELS = 4
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         pps_in,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  input  logic         mi_clk,
  input  logic         mi_rst_n,
  input  logic [63:0]  mi_tdata,
  input  logic [7:0]   mi_tkeep,
  input  logic         mi_tlast,
  input  logic         mi_tvalid,
  output logic         mi_tready,

  input  logic         pclk,
  input  logic         presetn,
  input  logic [11:0]  apb_paddr,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  input  logic [31:0]  ifft_data,
  input  logic [1:0]   ifft_channel,
  input  logic         ifft_symbol_start,
  input  logic         ifft_superframe_start,
  input  logic [3:0]   ifft_superframe_idx,
  input  logic         ifft_valid,
  output logic [3:0]   ifft_ready,

  input  logic [255:0] fb_in_data,
  input  logic         fb_in_valid,
  output logic [255:0] fb_out_data,
  output logic         fb_out_valid,

  output logic [1:0]   lane_data,
  output logic         lane_frame,
  output logic         fwd_clk
);

  // Scan chains are stitched after synthesis
  assign scan_out = '0;

  // Reset synchronizers, one for each domain a reset reaches
  logic core_reset_n;
  logic core_mi_reset_n;
  logic core_p_reset_n;
  logic mi_reset_n;
  logic mi_core_reset_n;
  logic mi_p_reset_n;
  logic p_reset_n;
  logic p_core_reset_n;
  logic p_mi_reset_n;

  sfn_reset_sync u_reset_core (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .rst_n_out (core_reset_n)
  );

  // Each ready also gets a synchronizer of its own, asserted at once by the
  // interface's own reset, so that no port accepts a transfer once that reset is
  // asserted. Every other synchronizer output falls after a rising edge of its clock,
  // so a reset reaches its registers, and the logic of other resets behind them, on
  // a clock edge. The ready synchronizers gate their port alone, and keep the path to
  // ifft_ready out of the core reset's buffer tree.
  logic ready_reset_n;
  logic mi_ready_reset_n;
  logic p_ready_reset_n;

  sfn_reset_sync #(.ASYNC_ASSERT(1'b1)) u_reset_ready (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .rst_n_out (ready_reset_n)
  );

  sfn_reset_sync u_reset_core_mi (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n && mi_rst_n),
    .rst_n_out (core_mi_reset_n)
  );

  sfn_reset_sync u_reset_core_p (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n && presetn),
    .rst_n_out (core_p_reset_n)
  );

  sfn_reset_sync u_reset_mi (
    .clk       (mi_clk),
    .rst_n_in  (mi_rst_n),
    .rst_n_out (mi_reset_n)
  );

  sfn_reset_sync #(.ASYNC_ASSERT(1'b1)) u_reset_mi_ready (
    .clk       (mi_clk),
    .rst_n_in  (mi_rst_n),
    .rst_n_out (mi_ready_reset_n)
  );

  sfn_reset_sync u_reset_mi_core (
    .clk       (mi_clk),
    .rst_n_in  (mi_rst_n && core_rst_n),
    .rst_n_out (mi_core_reset_n)
  );

  sfn_reset_sync u_reset_mi_p (
    .clk       (mi_clk),
    .rst_n_in  (mi_rst_n && presetn),
    .rst_n_out (mi_p_reset_n)
  );

  sfn_reset_sync u_reset_p (
    .clk       (pclk),
    .rst_n_in  (presetn),
    .rst_n_out (p_reset_n)
  );

  sfn_reset_sync #(.ASYNC_ASSERT(1'b1)) u_reset_p_ready (
    .clk       (pclk),
    .rst_n_in  (presetn),
    .rst_n_out (p_ready_reset_n)
  );

  sfn_reset_sync u_reset_p_core (
    .clk       (pclk),
    .rst_n_in  (presetn && core_rst_n),
    .rst_n_out (p_core_reset_n)
  );

  sfn_reset_sync u_reset_p_mi (
    .clk       (pclk),
    .rst_n_in  (presetn && mi_rst_n),
    .rst_n_out (p_mi_reset_n)
  );

  // Frame builder bus
  sfn_bus_pipe u_bus_pipe (
    .clk       (core_clk),
    .rst_n     (core_reset_n),
    .in_data   (fb_in_data),
    .in_valid  (fb_in_valid),
    .out_data  (fb_out_data),
    .out_valid (fb_out_valid)
  );

  // T2-MI records
  sfn_record_t        parser_record;
  logic               parser_record_valid;
  logic               parser_record_ready;
  sfn_parser_status_t parser_status;
  logic               record_valid;
  logic               record_ready;
  sfn_record_t        record;

  sfn_t2mi_parser #(
    .NUM_CHANNELS (NUM_CHANNELS)
  ) u_parser (
    .clk        (mi_clk),
    .rst_n      (mi_reset_n),
    .link_rst_n (mi_core_reset_n),
    .ready_rst_n (mi_ready_reset_n),
    .s_tdata    (mi_tdata),
    .s_tkeep    (mi_tkeep),
    .s_tlast    (mi_tlast),
    .s_tvalid   (mi_tvalid),
    .s_tready   (mi_tready),
    .rec_valid  (parser_record_valid),
    .rec_ready  (parser_record_ready),
    .rec_data   (parser_record),
    .status     (parser_status)
  );

  sfn_async_fifo #(
    .WIDTH (RECORD_WIDTH),
    .DEPTH (8)
  ) u_fifo (
    .wr_clk   (mi_clk),
    .wr_rst_n (mi_core_reset_n),
    .wr_valid (parser_record_valid),
    .wr_ready (parser_record_ready),
    .wr_data  (parser_record),
    .rd_clk   (core_clk),
    .rd_rst_n (core_mi_reset_n),
    .rd_valid (record_valid),
    .rd_ready (record_ready),
    .rd_data  (record)
  );

  // Registers
  sfn_config_t core_config;
  logic        config_valid;
  sfn_status_t status;

  sfn_apb_regs #(
    .NUM_CHANNELS (NUM_CHANNELS)
  ) u_apb (
    .pclk          (pclk),
    .p_rst_n       (p_reset_n),
    .p_ready_rst_n (p_ready_reset_n),
    .p_core_rst_n  (p_core_reset_n),
    .p_mi_rst_n    (p_mi_reset_n),
    .apb_paddr     (apb_paddr),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .core_clk      (core_clk),
    .core_p_rst_n  (core_p_reset_n),
    .core_config   (core_config),
    .config_valid  (config_valid),
    .status        (status),
    .mi_clk        (mi_clk),
    .mi_p_rst_n    (mi_p_reset_n),
    .parser_status (parser_status)
  );

  logic [MAX_CHANNELS-1:0][31:0] channel_offset;
  logic [MAX_CHANNELS-1:0][1:0]  channel_fft_size;
  logic [MAX_CHANNELS-1:0][2:0]  channel_guard;
  logic [MAX_CHANNELS-1:0][19:0] channel_symbols;
  logic [MAX_CHANNELS-1:0][11:0] channel_frame_symbols;

  always_comb begin
    for (int c = 0; c < MAX_CHANNELS; c++) begin
      channel_offset[c]        = core_config.channel[c].offset;
      channel_fft_size[c]      = core_config.channel[c].fft_size;
      channel_guard[c]         = core_config.channel[c].guard;
      channel_symbols[c]       = core_config.channel[c].symbols_per_superframe;
      channel_frame_symbols[c] = core_config.channel[c].symbols_per_frame;
    end
  end

  // Time base
  logic [31:0] time_seconds;
  logic [63:0] time_fraction;
  logic        time_valid;
  logic        load_ack_toggle;
  logic [15:0] pps_rejected;
  logic [15:0] pps_accepted;

  sfn_time_base u_time_base (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .pps_in            (pps_in),
    .cycles_per_second (core_config.cycles_per_second),
    .pps_window        (core_config.pps_window),
    .seconds_load      (core_config.seconds_load),
    .load_toggle       (core_config.load_toggle),
    .config_valid      (config_valid),
    .time_seconds      (time_seconds),
    .time_fraction     (time_fraction),
    .time_valid        (time_valid),
    .load_ack_toggle   (load_ack_toggle),
    .pps_rejected      (pps_rejected),
    .pps_accepted      (pps_accepted)
  );

  // Emission control
  logic [4:0]                    phase;
  logic [1:0]                    active_channel;
  logic [95:0]                   test_target;
  logic                          target_reached;
  logic                          due_reached;
  logic                          window_valid;
  logic                          window_below;
  logic                          window_above;
  logic                          decision_emit;
  logic                          decision_match;
  logic                          decision_last;
  logic                          issue_slot;
  logic                          issue_valid;
  logic [1:0]                    issue_channel;
  logic [1:0]                    issue_kind;
  logic [12:0]                   issue_position;
  logic [10:0]                   issue_address;
  logic [10:0]                   issue_address_prev;
  logic [10:0]                   issue_address_next;
  logic [10:0]                   issue_guard_address;
  logic                          issue_half;
  logic                          issue_symbol_start;
  logic                          issue_frame_start;
  logic                          issue_superframe_start;
  logic                          issue_head_last;
  logic [MAX_CHANNELS-1:0]       writer_holds;
  logic [MAX_CHANNELS-1:0][3:0]  writer_index;
  logic [MAX_CHANNELS-1:0]       writer_pending;
  logic [MAX_CHANNELS-1:0]       writer_first_ready;
  logic [MAX_CHANNELS-1:0][1:0]  writer_fft_size;
  logic [MAX_CHANNELS-1:0][2:0]  writer_guard;
  logic [MAX_CHANNELS-1:0][19:0] writer_symbol_last;
  logic [MAX_CHANNELS-1:0][11:0] writer_frame_last;
  logic [MAX_CHANNELS-1:0]       writer_error;
  logic [MAX_CHANNELS-1:0]       writer_stop;
  logic [MAX_CHANNELS-1:0]       writer_flush;
  logic [MAX_CHANNELS-1:0]       reader_stop;
  logic [MAX_CHANNELS-1:0]       running;
  logic [MAX_CHANNELS-1:0]       head_valid;
  logic [MAX_CHANNELS-1:0][15:0] targets_dropped;
  logic [MAX_CHANNELS-1:0][15:0] input_errors;
  logic [MAX_CHANNELS-1:0][7:0]  frame_index;
  logic [MAX_CHANNELS-1:0][15:0] frame_count;

  sfn_emission #(
    .NUM_CHANNELS (NUM_CHANNELS)
  ) u_emission (
    .clk                    (core_clk),
    .rst_n                  (core_reset_n),
    .scan_en                (scan_en),
    .rec_valid              (record_valid),
    .rec_ready              (record_ready),
    .rec_data               (record),
    .enable                 (core_config.enable),
    .offset                 (channel_offset),
    .subsecond_scale        (core_config.subsecond_scale),
    .config_valid           (config_valid),
    .time_valid             (time_valid),
    .phase                  (phase),
    .active_channel         (active_channel),
    .test_target            (test_target),
    .target_reached         (target_reached),
    .due_reached            (due_reached),
    .window_valid           (window_valid),
    .window_below           (window_below),
    .window_above           (window_above),
    .decision_emit          (decision_emit),
    .decision_match         (decision_match),
    .decision_last          (decision_last),
    .issue_slot             (issue_slot),
    .issue_valid            (issue_valid),
    .issue_channel          (issue_channel),
    .issue_kind             (issue_kind),
    .issue_position         (issue_position),
    .issue_address          (issue_address),
    .issue_address_prev     (issue_address_prev),
    .issue_address_next     (issue_address_next),
    .issue_guard_address    (issue_guard_address),
    .issue_half             (issue_half),
    .issue_symbol_start     (issue_symbol_start),
    .issue_frame_start      (issue_frame_start),
    .issue_superframe_start (issue_superframe_start),
    .issue_head_last        (issue_head_last),
    .writer_holds           (writer_holds),
    .writer_index           (writer_index),
    .writer_pending         (writer_pending),
    .writer_first_ready     (writer_first_ready),
    .writer_fft_size        (writer_fft_size),
    .writer_guard           (writer_guard),
    .writer_symbol_last     (writer_symbol_last),
    .writer_frame_last      (writer_frame_last),
    .writer_error           (writer_error),
    .writer_stop            (writer_stop),
    .writer_flush           (writer_flush),
    .reader_stop            (reader_stop),
    .running                (running),
    .head_valid             (head_valid),
    .targets_dropped        (targets_dropped),
    .input_errors           (input_errors),
    .frame_index            (frame_index),
    .frame_count            (frame_count)
  );

  // Pacing and fractional delay
  logic [15:0] issue_mu;
  logic [15:0] issue_mu2;
  logic [15:0] issue_mu3;

  sfn_rate_loop #(
    .NUM_CHANNELS (NUM_CHANNELS)
  ) u_rate_loop (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .time_seconds   (time_seconds),
    .time_fraction  (time_fraction),
    .sample_step    (core_config.sample_step),
    .sample_rate    (core_config.sample_rate),
    .phase          (phase),
    .active_channel (active_channel),
    .test_target    (test_target),
    .decision_emit  (decision_emit),
    .decision_match (decision_match),
    .decision_last  (decision_last),
    .target_reached (target_reached),
    .due_reached    (due_reached),
    .window_valid   (window_valid),
    .window_below   (window_below),
    .window_above   (window_above),
    .issue_mu       (issue_mu),
    .issue_mu2      (issue_mu2),
    .issue_mu3      (issue_mu3)
  );

  // Delay buffer
  logic [MAX_CHANNELS-1:0] ready;
  logic                    delay_inject_ack;
  logic                    tap_valid;
  logic [1:0]              tap_channel;
  logic [15:0]             tap_i_m1;
  logic [15:0]             tap_i_0;
  logic [15:0]             tap_i_1;
  logic [15:0]             tap_i_2;
  logic [15:0]             tap_q_m1;
  logic [15:0]             tap_q_0;
  logic [15:0]             tap_q_1;
  logic [15:0]             tap_q_2;
  logic                    guard_single_error;
  logic                    guard_double_error;
  logic [15:0]             ecc_single_count;
  logic [15:0]             ecc_double_count;

  sfn_delay_buffer #(
    .NUM_CHANNELS (NUM_CHANNELS)
  ) u_delay (
    .clk                    (core_clk),
    .rst_n                  (core_reset_n),
    .scan_en                (scan_en),
    .ifft_data              (ifft_data),
    .ifft_channel           (ifft_channel),
    .ifft_symbol_start      (ifft_symbol_start),
    .ifft_superframe_start  (ifft_superframe_start),
    .ifft_superframe_idx    (ifft_superframe_idx),
    .ifft_valid             (ifft_valid),
    .ifft_ready             (ready),
    .enable                 (core_config.enable),
    .config_valid           (config_valid),
    .fft_size               (channel_fft_size),
    .guard                  (channel_guard),
    .symbols_per_superframe (channel_symbols),
    .symbols_per_frame      (channel_frame_symbols),
    .inject_mask            (core_config.inject_mask),
    .inject_toggle          (core_config.inject_delay_toggle),
    .inject_ack_toggle      (delay_inject_ack),
    .phase                  (phase),
    .active_channel         (active_channel),
    .issue_valid            (issue_valid),
    .issue_channel          (issue_channel),
    .issue_kind             (issue_kind),
    .issue_position         (issue_position),
    .issue_address          (issue_address),
    .issue_address_prev     (issue_address_prev),
    .issue_address_next     (issue_address_next),
    .issue_symbol_start     (issue_symbol_start),
    .issue_superframe_start (issue_superframe_start),
    .issue_head_last        (issue_head_last),
    .writer_flush           (writer_flush),
    .reader_stop            (reader_stop),
    .writer_holds           (writer_holds),
    .writer_index           (writer_index),
    .writer_pending         (writer_pending),
    .writer_first_ready     (writer_first_ready),
    .writer_fft_size        (writer_fft_size),
    .writer_guard           (writer_guard),
    .writer_symbol_last     (writer_symbol_last),
    .writer_frame_last      (writer_frame_last),
    .writer_error           (writer_error),
    .writer_stop            (writer_stop),
    .tap_valid              (tap_valid),
    .tap_channel            (tap_channel),
    .tap_i_m1               (tap_i_m1),
    .tap_i_0                (tap_i_0),
    .tap_i_1                (tap_i_1),
    .tap_i_2                (tap_i_2),
    .tap_q_m1               (tap_q_m1),
    .tap_q_0                (tap_q_0),
    .tap_q_1                (tap_q_1),
    .tap_q_2                (tap_q_2),
    .guard_single_error     (guard_single_error),
    .guard_double_error     (guard_double_error),
    .ecc_single_count       (ecc_single_count),
    .ecc_double_count       (ecc_double_count)
  );

  // No sample is taken while the core is in reset
  assign ifft_ready = ready & {MAX_CHANNELS{ready_reset_n}};

  // Interpolator
  logic        farrow_valid;
  logic [1:0]  farrow_tag;
  logic [15:0] farrow_i;
  logic [15:0] farrow_q;

  sfn_farrow #(
    .TAG_WIDTH (2)
  ) u_farrow (
    .clk       (core_clk),
    .rst_n     (core_reset_n),
    .scan_en   (scan_en),
    .in_valid  (tap_valid),
    .in_tag    (tap_channel),
    .in_mu     (issue_mu),
    .in_mu2    (issue_mu2),
    .in_mu3    (issue_mu3),
    .in_i_m1   (tap_i_m1),
    .in_i_0    (tap_i_0),
    .in_i_1    (tap_i_1),
    .in_i_2    (tap_i_2),
    .in_q_m1   (tap_q_m1),
    .in_q_0    (tap_q_0),
    .in_q_1    (tap_q_1),
    .in_q_2    (tap_q_2),
    .out_valid (farrow_valid),
    .out_tag   (farrow_tag),
    .out_i     (farrow_i),
    .out_q     (farrow_q)
  );

  // Guard interval
  logic        guard_inject_ack;
  logic        word_strobe;
  logic [1:0]  word_channel;
  logic        word_valid;
  logic [15:0] word_i;
  logic [15:0] word_q;
  logic        word_symbol_start;
  logic        word_frame_start;
  logic        word_superframe_start;

  sfn_guard_inserter #(
    .NUM_CHANNELS (NUM_CHANNELS)
  ) u_guard (
    .clk                    (core_clk),
    .rst_n                  (core_reset_n),
    .scan_en                (scan_en),
    .phase                  (phase),
    .issue_slot             (issue_slot),
    .issue_valid            (issue_valid),
    .issue_channel          (issue_channel),
    .issue_kind             (issue_kind),
    .issue_guard_address    (issue_guard_address),
    .issue_half             (issue_half),
    .issue_symbol_start     (issue_symbol_start),
    .issue_frame_start      (issue_frame_start),
    .issue_superframe_start (issue_superframe_start),
    .farrow_valid           (farrow_valid),
    .farrow_tag             (farrow_tag),
    .farrow_i               (farrow_i),
    .farrow_q               (farrow_q),
    .inject_mask            (core_config.inject_mask),
    .inject_toggle          (core_config.inject_guard_toggle),
    .inject_ack_toggle      (guard_inject_ack),
    .word_strobe            (word_strobe),
    .word_channel           (word_channel),
    .word_valid             (word_valid),
    .word_i                 (word_i),
    .word_q                 (word_q),
    .word_symbol_start      (word_symbol_start),
    .word_frame_start       (word_frame_start),
    .word_superframe_start  (word_superframe_start),
    .single_error           (guard_single_error),
    .double_error           (guard_double_error)
  );

  // Lanes
  sfn_lane_tx u_lane_tx (
    .clk                   (core_clk),
    .rst_n                 (core_reset_n),
    .word_strobe           (word_strobe),
    .word_channel          (word_channel),
    .word_valid            (word_valid),
    .word_i                (word_i),
    .word_q                (word_q),
    .word_symbol_start     (word_symbol_start),
    .word_frame_start      (word_frame_start),
    .word_superframe_start (word_superframe_start),
    .lane_data             (lane_data),
    .lane_frame            (lane_frame),
    .fwd_clk               (fwd_clk)
  );

  // Status returned to the registers
  always_comb begin
    status.time_valid              = time_valid;
    status.time_seconds            = time_seconds;
    status.load_ack_toggle         = load_ack_toggle;
    status.inject_delay_ack_toggle = delay_inject_ack;
    status.inject_guard_ack_toggle = guard_inject_ack;
    status.running                 = running;
    status.head_valid              = head_valid;
    status.ecc_single              = ecc_single_count;
    status.ecc_double              = ecc_double_count;
    status.pps_rejected            = pps_rejected;
    status.pps_accepted            = pps_accepted;
    for (int c = 0; c < MAX_CHANNELS; c++) begin
      status.channel[c].targets_dropped = targets_dropped[c];
      status.channel[c].input_errors    = input_errors[c];
      status.channel[c].frame_idx       = frame_index[c];
      status.channel[c].frame_count     = frame_count[c];
    end
  end

endmodule
