// Fujara-SFN top-level testbench

module fujara_sfn_tb;

  localparam int NUM_CHANNELS = 4;
  localparam int LATENCY = 19;
  localparam logic [63:0] STEP_RESET = 64'd2017612633062;
  localparam logic [63:0] INC_RESET = 64'd18446744073;
  localparam logic [39:0] SCALE_RESET = 40'd201761263306;
  localparam logic [31:0] ID_VALUE = 32'h53464E01;

  // Settling margins in core cycles. The register copy follows a write within 10 pclk
  // cycles and the core pops a record within 40 cycles, so these leave room for both.
  localparam int CONFIG_SETTLE = 400;
  localparam int RECORD_SETTLE = 300;
  localparam int STOP_SETTLE = 24;
  localparam int STATUS_SETTLE = 400;

  localparam int EXPECT_IDLE = 0;
  localparam int EXPECT_WORD = 1;
  localparam int EXPECT_EITHER = 2;

  localparam int CHANNEL_IDLE = 0;
  localparam int CHANNEL_RUN = 1;

  localparam int WRITER_WAIT = 0;
  localparam int WRITER_WRITE = 1;
  localparam int WRITER_NEXT = 2;

  localparam int PACKET_TIMESTAMP = 0;
  localparam int PACKET_FRAME = 1;
  localparam int PACKET_CRC = 2;
  localparam int PACKET_LENGTH = 3;
  localparam int PACKET_OTHER = 4;

  // register addresses
  localparam logic [11:0] A_ID = 12'h000;
  localparam logic [11:0] A_CONTROL = 12'h004;
  localparam logic [11:0] A_STATUS = 12'h008;
  localparam logic [11:0] A_SECONDS_LOAD = 12'h00C;
  localparam logic [11:0] A_CPS = 12'h010;
  localparam logic [11:0] A_PPS_WINDOW = 12'h014;
  localparam logic [11:0] A_STEP_LO = 12'h018;
  localparam logic [11:0] A_STEP_HI = 12'h01C;
  localparam logic [11:0] A_RATE = 12'h020;
  localparam logic [11:0] A_SCALE_LO = 12'h024;
  localparam logic [11:0] A_SCALE_HI = 12'h028;
  localparam logic [11:0] A_INJECT_MASK = 12'h02C;
  localparam logic [11:0] A_ECC_COUNTS = 12'h030;
  localparam logic [11:0] A_PPS_COUNTS = 12'h034;
  localparam logic [11:0] A_PARSER_A = 12'h038;
  localparam logic [11:0] A_PARSER_B = 12'h03C;
  localparam logic [11:0] A_TIME_SECONDS = 12'h040;

  function automatic logic [11:0] a_offset(int c);
    return 12'(12'h100 + 32 * c);
  endfunction

  function automatic logic [11:0] a_mode(int c);
    return 12'(12'h104 + 32 * c);
  endfunction

  function automatic logic [11:0] a_symbols(int c);
    return 12'(12'h108 + 32 * c);
  endfunction

  function automatic logic [11:0] a_frame_symbols(int c);
    return 12'(12'h10C + 32 * c);
  endfunction

  function automatic logic [11:0] a_channel_counts(int c);
    return 12'(12'h110 + 32 * c);
  endfunction

  function automatic logic [11:0] a_frame_status(int c);
    return 12'(12'h114 + 32 * c);
  endfunction

  // ports
  logic core_clk = 0;
  logic core_rst_n = 0;
  logic pps_in = 0;
  logic scan_en = 0;
  logic [7:0] scan_in = 0;
  wire [7:0] scan_out;
  logic mi_clk = 0;
  logic mi_rst_n = 0;
  logic [63:0] mi_tdata = 0;
  logic [7:0] mi_tkeep = 0;
  logic mi_tlast = 0;
  logic mi_tvalid = 0;
  wire mi_tready;
  logic pclk = 0;
  logic presetn = 0;
  logic [11:0] apb_paddr = 0;
  logic apb_psel = 0;
  logic apb_penable = 0;
  logic apb_pwrite = 0;
  logic [31:0] apb_pwdata = 0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  logic [31:0] ifft_data = 0;
  logic [1:0] ifft_channel = 0;
  logic ifft_symbol_start = 0;
  logic ifft_superframe_start = 0;
  logic [3:0] ifft_superframe_idx = 0;
  logic ifft_valid = 0;
  wire [3:0] ifft_ready;
  logic [255:0] fb_in_data = 0;
  logic fb_in_valid = 0;
  wire [255:0] fb_out_data;
  wire fb_out_valid;
  wire [1:0] lane_data;
  wire lane_frame;
  wire fwd_clk;

  fujara_sfn dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .pps_in(pps_in),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .mi_clk(mi_clk),
    .mi_rst_n(mi_rst_n),
    .mi_tdata(mi_tdata),
    .mi_tkeep(mi_tkeep),
    .mi_tlast(mi_tlast),
    .mi_tvalid(mi_tvalid),
    .mi_tready(mi_tready),
    .pclk(pclk),
    .presetn(presetn),
    .apb_paddr(apb_paddr),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .ifft_data(ifft_data),
    .ifft_channel(ifft_channel),
    .ifft_symbol_start(ifft_symbol_start),
    .ifft_superframe_start(ifft_superframe_start),
    .ifft_superframe_idx(ifft_superframe_idx),
    .ifft_valid(ifft_valid),
    .ifft_ready(ifft_ready),
    .fb_in_data(fb_in_data),
    .fb_in_valid(fb_in_valid),
    .fb_out_data(fb_out_data),
    .fb_out_valid(fb_out_valid),
    .lane_data(lane_data),
    .lane_frame(lane_frame),
    .fwd_clk(fwd_clk)
  );

  // run selection and clocks
  string test_name = "";
  real core_period_ns = 1.0;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("period_ns=%f", core_period_ns)) core_period_ns = 1.0;
    #(0.3ns);
    forever begin
      #(core_period_ns * 0.5ns);
      core_clk = ~core_clk;
    end
  end

  initial begin
    #(1.37ns);
    forever begin
      #(3.2ns);
      mi_clk = ~mi_clk;
    end
  end

  initial begin
    #(2.11ns);
    forever begin
      #(5.0ns);
      pclk = ~pclk;
    end
  end

  // ---------------------------------------------------------------------------------
  // word, stimulus and interpolation arithmetic

  function automatic logic [3:0] word_parity(logic [39:0] w);
    return {^w[39:31], ^w[30:22], ^w[21:13], ^w[12:4]};
  endfunction

  function automatic logic [39:0] data_word(int c, logic [31:0] sample, bit symbol_start, bit valid);
    logic [39:0] w;
    w = {sample, 2'(c), symbol_start, valid, 4'b0};
    w[3:0] = word_parity(w);
    return w;
  endfunction

  function automatic logic [39:0] idle_word(int c);
    return data_word(c, 32'b0, 1'b0, 1'b0);
  endfunction

  function automatic logic [39:0] frame_word(int number, logic [2:0] lane0_flags, logic [2:0] lane1_flags);
    logic [39:0] w;
    w = {8'hB8, 7'(number), lane0_flags, lane1_flags, 15'b0, 4'b0};
    w[3:0] = word_parity(w);
    return w;
  endfunction

  function automatic logic [31:0] stimulus(int c, int f, int s, int j);
    logic [31:0] h;
    logic signed [15:0] i;
    logic signed [15:0] q;
    h = ((32'(c) << 28) ^ (32'(f) << 24) ^ (32'(s) << 14) ^ 32'(j)) * 32'h9E3779B1;
    i = $signed(h[31:16]) >>> 2;
    q = $signed(h[15:0]) >>> 2;
    return {i, q};
  endfunction

  function automatic logic [15:0] cubic(longint xm1, longint x0, longint x1, longint x2,
                                         longint mu, longint mu2, longint mu3);
    longint a1;
    longint a2;
    longint a3;
    longint s;
    longint y;
    a1 = x1 - xm1;
    a2 = 2 * xm1 - 5 * x0 + 4 * x1 - x2;
    a3 = -xm1 + 3 * x0 - 3 * x1 + x2;
    s = a1 * mu + a2 * mu2 + a3 * mu3;
    y = x0 + ((s + 65536) >>> 17);
    if (y > 32767) y = 32767;
    if (y < -32768) y = -32768;
    return 16'(y);
  endfunction

  function automatic logic [31:0] interpolate(int c, int f, int s, int n, int p, int mu, int mu2, int mu3);
    logic [31:0] t [4];
    longint i [4];
    longint q [4];
    for (int k = 0; k < 4; k++) begin
      t[k] = stimulus(c, f, s, (p - 1 + k + n) % n);
      i[k] = longint'($signed(t[k][31:16]));
      q[k] = longint'($signed(t[k][15:0]));
    end
    return {cubic(i[0], i[1], i[2], i[3], mu, mu2, mu3), cubic(q[0], q[1], q[2], q[3], mu, mu2, mu3)};
  endfunction

  function automatic int guard_length(int n, int code);
    case (code)
      0: return n / 128;
      1: return n / 32;
      2: return n / 16;
      3: return 19 * n / 256;
      4: return n / 8;
      5: return 19 * n / 128;
      default: return n / 4;
    endcase
  endfunction

  function automatic logic [31:0] crc32_update(logic [31:0] crc, logic [7:0] b);
    crc = crc ^ {b, 24'b0};
    for (int k = 0; k < 8; k++) crc = crc[31] ? ((crc << 1) ^ 32'h04C11DB7) : (crc << 1);
    return crc;
  endfunction

  function automatic logic [95:0] add_offset(logic [95:0] raw, logic [31:0] offset);
    return raw + {{32{offset[31]}}, offset, 32'b0};
  endfunction

  function automatic logic [63:0] step_for(longint cps);
    logic [127:0] num;
    num = (128'd875 << 64) + 128'(4 * cps);
    return 64'(num / 128'(8 * cps));
  endfunction

  function automatic logic [63:0] scale_for(longint cps);
    logic [127:0] num;
    num = (128'd875 << 64) + 128'(40 * cps);
    return 64'(num / 128'(80 * cps));
  endfunction

  function automatic logic [23:0] rate_for(longint cps);
    return 24'((cps * 64 + 3500) / 7000);
  endfunction

  // ---------------------------------------------------------------------------------
  // reporting

  int errors = 0;
  longint abs_cycle = 0;
  longint cycle0 = -1;
  int slot = 0;

  function automatic longint rel(longint a);
    return (cycle0 < 0) ? -1 : a - cycle0;
  endfunction

  function automatic void fail(string msg);
    errors++;
    if (errors <= 40) $display("ERROR [cycle %0d] %s", rel(abs_cycle), msg);
    if (errors == 40) $display("ERROR further errors are counted but not printed");
  endfunction

  function automatic void note(string msg);
    $display("[cycle %0d] %s", rel(abs_cycle), msg);
  endfunction

  // ---------------------------------------------------------------------------------
  // register shadow (APB side) and the copy the core uses

  logic [3:0] reg_enable;
  logic [31:0] reg_seconds_load;
  logic [31:0] reg_cps;
  logic [31:0] reg_window;
  logic [63:0] reg_step;
  logic [23:0] reg_rate;
  logic [63:0] reg_scale;
  logic [31:0] reg_offset [NUM_CHANNELS];
  logic [6:0] reg_mode [NUM_CHANNELS];
  logic [19:0] reg_symbols [NUM_CHANNELS];
  logic [11:0] reg_frame_symbols [NUM_CHANNELS];
  bit apb_load_toggle;
  bit apb_inject_delay_toggle;
  bit apb_inject_guard_toggle;
  bit core_load_ack;
  bit core_inject_delay_ack;
  bit core_inject_guard_ack;

  longint changed_offset [NUM_CHANNELS];
  longint changed_mode [NUM_CHANNELS];
  longint changed_enable [NUM_CHANNELS];
  longint changed_time_base = -100000;
  longint changed_pacing = -100000;
  longint changed_scale = -100000;
  longint changed_load = -100000;

  task automatic shadow_reset();
    reg_enable = 0;
    reg_seconds_load = 0;
    reg_cps = 32'd1000000000;
    reg_window = 32'd50000;
    reg_step = STEP_RESET;
    reg_rate = 24'd9142857;
    reg_scale = 64'(SCALE_RESET);
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      reg_offset[c] = 0;
      reg_mode[c] = 0;
      reg_symbols[c] = 2;
      reg_frame_symbols[c] = 1;
      changed_offset[c] = abs_cycle;
      changed_mode[c] = abs_cycle;
    end
    apb_load_toggle = 0;
    apb_inject_delay_toggle = 0;
    apb_inject_guard_toggle = 0;
    changed_time_base = abs_cycle;
    changed_pacing = abs_cycle;
    changed_scale = abs_cycle;
    changed_load = abs_cycle;
  endtask

  function automatic int mode_n(int c);
    return 1024 << reg_mode[c][1:0];
  endfunction

  function automatic int mode_g(int c);
    return guard_length(mode_n(c), int'(reg_mode[c][6:4]));
  endfunction

  function automatic int mode_s(int c);
    return (reg_symbols[c] < 2) ? 2 : int'(reg_symbols[c]);
  endfunction

  function automatic int mode_f(int c);
    return (reg_frame_symbols[c] == 0) ? 1 : int'(reg_frame_symbols[c]);
  endfunction

  // ---------------------------------------------------------------------------------
  // model state

  class Superframe;
    int channel;
    int idx;
    int n;
    int g;
    int symbols;
    int frame_symbols;
    int complete;
    longint complete_cycle [$];
    bit flushed;
    longint flush_cycle;
  endclass

  typedef struct {
    int idx;
    logic [95:0] raw;
    longint sent;
  } target_t;

  typedef struct {
    longint due;
    longint sent;
    bit is_timestamp;
    int channel;
    int idx;
    logic [95:0] raw;
    int frame_idx;
  } record_t;

  typedef struct {
    longint start;
    int kind;
    logic [39:0] word;
    logic [2:0] flags;
    longint match_cycle;
    int n;
    int g;
    int k;
    bit first;
    bit in_run;
  } expect_t;


  // channel (reader) side
  int ch_state [NUM_CHANNELS];
  Superframe ch_sf [NUM_CHANNELS];
  int ch_k [NUM_CHANNELS];
  logic [95:0] ch_due [NUM_CHANNELS];
  int ch_mu [NUM_CHANNELS];
  int ch_mu2 [NUM_CHANNELS];
  int ch_mu3 [NUM_CHANNELS];
  target_t ch_queue [NUM_CHANNELS][$];
  bit ch_head_first [NUM_CHANNELS];
  bit ch_enabled [NUM_CHANNELS];
  int ch_enable_pending [NUM_CHANNELS];
  longint ch_enable_deadline [NUM_CHANNELS];
  longint ch_stop_until [NUM_CHANNELS];
  bit ch_stop_seen [NUM_CHANNELS];
  int ch_matches [NUM_CHANNELS];
  int ch_emitted [NUM_CHANNELS];
  int ch_adjoined [NUM_CHANNELS];
  longint ch_last_match [NUM_CHANNELS];
  int ch_last_match_idx [NUM_CHANNELS];
  longint ch_latency_pending [NUM_CHANNELS];
  longint ch_head_changed [NUM_CHANNELS];
  longint ch_head_popped [NUM_CHANNELS];
  longint ch_state_changed [NUM_CHANNELS];
  int ch_last_residual_bin [NUM_CHANNELS];

  // counters as the block should hold them
  int cnt_dropped [NUM_CHANNELS];
  int cnt_input_errors [NUM_CHANNELS];
  int cnt_frame_idx [NUM_CHANNELS];
  int cnt_frame_records [NUM_CHANNELS];
  longint changed_channel_counts [NUM_CHANNELS];
  int cnt_pps_rejected = 0;
  int cnt_pps_accepted = 0;
  longint changed_pps_counts = -100000;
  int cnt_records_kept = 0;
  int cnt_crc_errors = 0;
  int cnt_length_errors = 0;
  int cnt_other = 0;
  longint changed_parser_counts = -100000;

  // writer side
  int wr_state [NUM_CHANNELS];
  Superframe wr_sf [NUM_CHANNELS];
  int wr_symbol [NUM_CHANNELS];
  int wr_position [NUM_CHANNELS];

  record_t records_in_flight [$];
  bit lenient_records = 0;
  expect_t expects [NUM_CHANNELS][$];

  bit cfg_valid = 0;
  longint cfg_valid_deadline = -1;

  // latency and residual statistics
  int latency_min = 1000000;
  int latency_max = -1;
  int latency_count = 0;
  bit residual_bins [80];
  int ch_latency_seen [NUM_CHANNELS];
  int ch_latency_last [NUM_CHANNELS];

  // ---------------------------------------------------------------------------------
  // time base model

  bit tb_known = 0;
  logic [95:0] tb_base;
  longint tb_snap;
  logic [63:0] tb_inc_old;
  logic [63:0] tb_inc_new;
  bit tb_first = 1;
  int tb_rejected_run = 0;
  bit tb_load_done = 0;
  bit tb_valid = 0;
  logic [31:0] tb_last_seconds;
  longint snaps [$];
  int relock_seen = 0;
  longint changed_time_valid = -100000;

  function automatic logic [95:0] time_at(longint m);
    logic [127:0] t;
    longint j;
    if (!tb_known) begin
      j = (cycle0 < 0) ? 0 : m - cycle0;
      if (j < 0) j = 0;
      t = 128'(INC_RESET) * 128'(j);
      return 96'(t);
    end
    j = m - tb_snap;
    if (j <= 127) t = 128'(tb_base) + 128'(tb_inc_old) * 128'(j);
    else t = 128'(tb_base) + 128'(tb_inc_old) * 128'd127 + 128'(tb_inc_new) * 128'(j - 127);
    return 96'(t);
  endfunction

  function automatic logic [63:0] increment_now(longint m);
    if (!tb_known) return INC_RESET;
    return (m - tb_snap >= 128) ? tb_inc_new : tb_inc_old;
  endfunction

  // cycles as a 96-bit time span at the current increment
  function automatic logic [95:0] span(longint m, longint cycles256);
    logic [127:0] t;
    t = (128'(increment_now(m)) * 128'(cycles256)) >> 8;
    return 96'(t);
  endfunction

  task automatic time_base_reset();
    tb_known = 0;
    tb_first = 1;
    tb_rejected_run = 0;
    tb_load_done = 0;
    tb_valid = 0;
    tb_last_seconds = 0;
    core_load_ack = 0;
    core_inject_delay_ack = 0;
    core_inject_guard_ack = 0;
    cnt_pps_rejected = 0;
    cnt_pps_accepted = 0;
    changed_pps_counts = abs_cycle;
    changed_time_valid = abs_cycle;
    snaps.delete();
  endtask

  task automatic time_base_edge(longint s);
    longint count;
    longint cps;
    longint window;
    int n;
    bit first;
    bit relock;
    bit load_now;
    logic [31:0] seconds_new;
    logic [127:0] q;
    if (!cfg_valid) begin
      if (cfg_valid_deadline >= 0) fail("bench: PPS edge while the register copy may be refreshing");
      if (s - p_reset_asserted <= 3) fail("bench: PPS edge too close to a presetn assertion");
      return;
    end
    if (s - changed_time_base < CONFIG_SETTLE) fail("bench: PPS edge too close to a time base register write");
    cps = longint'(reg_cps);
    window = longint'(reg_window);
    count = tb_known ? s - tb_snap : 0;
    if (count > 64'h3_FFFF_FFFF) count = 64'h3_FFFF_FFFF;
    first = tb_first;
    relock = 0;
    n = 1;
    if (!first) begin
      n = 0;
      for (int k = 1; k <= 4 && n == 0; k++) begin
        longint diff;
        diff = count - k * cps;
        if (diff < 0) diff = -diff;
        if (diff <= k * window) n = k;
      end
      if (n == 0) begin
        tb_rejected_run++;
        if (tb_rejected_run < 4) begin
          cnt_pps_rejected++;
          changed_pps_counts = s;
          note($sformatf("model: PPS edge rejected (count %0d, run %0d)", count, tb_rejected_run));
          return;
        end
        relock = 1;
        first = 1;
        n = 1;
        relock_seen++;
      end
    end
    load_now = (apb_load_toggle != core_load_ack);
    if (load_now && s - changed_load < CONFIG_SETTLE) fail("bench: PPS edge too close to a load request");
    if (load_now) begin
      seconds_new = reg_seconds_load;
      core_load_ack = apb_load_toggle;
    end else if (first) begin
      logic [95:0] now_time;
      now_time = time_at(s - 1);
      seconds_new = now_time[95:64] + 1;
    end else begin
      seconds_new = tb_last_seconds + 32'(n);
    end
    tb_inc_old = increment_now(s);
    if (first) q = (128'd1 << 64) / 128'(cps);
    else q = (128'(n) << 64) / 128'(count);
    tb_inc_new = (q > 128'hFFFF_FFFF_FFFF_FFFF) ? 64'hFFFF_FFFF_FFFF_FFFF : 64'(q);
    if (first) begin
      tb_valid = 0;
      tb_load_done = load_now;
    end else begin
      if (tb_load_done && !tb_valid) begin
        tb_valid = 1;
      end
      if (load_now) tb_load_done = 1;
    end
    changed_time_valid = s;
    tb_base = {seconds_new, 64'b0};
    tb_snap = s;
    tb_known = 1;
    tb_first = 0;
    tb_rejected_run = 0;
    tb_last_seconds = seconds_new;
    cnt_pps_accepted++;
    changed_pps_counts = s;
    note($sformatf("model: PPS edge accepted%s, n %0d, count %0d, seconds %0d, valid %0d",
                   relock ? " as relock" : (first ? " as first" : ""), n, count, seconds_new, tb_valid));
  endtask

  // ---------------------------------------------------------------------------------
  // cycle counting, readies and reset tracking

  longint core_reset_asserted = 0;
  longint core_reset_released = 0;
  longint p_reset_asserted = -100000;
  bit core_in_reset = 1;
  bit p_in_reset = 1;
  bit mi_in_reset = 1;
  bit need_cycle0 = 1;

  // times of the last assertions and edges, in ns
  real core_reset_time = -1.0;
  real mi_reset_time = -1.0;
  real core_edge_time = 0.0;
  real mi_edge_time = -1.0;
  int mi_edges_in_core_reset = 0;

  // IFFT driver state
  class IfftJob;
    int idx;
    int n;
    int symbols;
    longint not_before;
    int stall_symbol = -1;
    int stall_position = 0;
    longint stall_until = -1;
    int extra_start_symbol = -1;
    int extra_start_position = 0;
    int missing_start_symbol = -1;
    bit trailing_sample = 0;
    int cut_after = -1;
  endclass

  IfftJob jobs [NUM_CHANNELS][$];
  int drive_symbol [NUM_CHANNELS];
  int drive_position [NUM_CHANNELS];
  bit drive_trailing [NUM_CHANNELS];
  bit drive_hold [NUM_CHANNELS];
  int drive_channel = 0;
  bit present_refused = 0;
  int refused_presented = 0;
  int samples_taken [NUM_CHANNELS];
  int samples_taken_total = 0;
  longint ready_low_run [NUM_CHANNELS];
  longint ready_low_longest [NUM_CHANNELS];

  // bus pipe history
  logic [255:0] fb_history_data [4];
  logic fb_history_valid [4];
  int fb_checked = 0;

  // lane monitor
  logic [39:0] shift_lane0;
  logic [39:0] shift_lane1;
  logic [39:0] shift_frame;
  logic [2:0] lane0_flags;
  longint lane0_flags_start = -1;
  bit lane0_flags_known;
  logic [2:0] lane1_flags;
  longint lane1_flags_start = -1;
  bit lane1_flags_known;
  int words_checked = 0;
  int valid_words [NUM_CHANNELS];
  int frame_words_checked = 0;
  int frame_flags_seen [8];
  int frame_flags_lane1_seen [8];
  longint prev_fwd_sample_cycle = -10;
  logic prev_fwd = 0;

  // window counts for the workload figure
  longint window_start = -1;
  longint window_end = -1;
  int window_valid [NUM_CHANNELS];

  // reference comparison
  bit reference_active = 0;
  logic [63:0] reference_words [0:16383];
  int reference_count = 0;
  int reference_next = 0;
  longint reference_last = 0;

  // prefix and tail comparison per channel
  logic [39:0] prefix_words [NUM_CHANNELS][0:2047];
  int rule_symbol_valid [NUM_CHANNELS];
  int rule_symbols_checked = 0;

  task automatic clear_model_after_core_reset();
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      ch_state[c] = CHANNEL_IDLE;
      ch_sf[c] = null;
      ch_queue[c].delete();
      ch_head_first[c] = 1;
      ch_stop_until[c] = -1;
      ch_stop_seen[c] = 0;
      ch_latency_pending[c] = -1;
      ch_head_changed[c] = abs_cycle;
      ch_head_popped[c] = abs_cycle;
      ch_state_changed[c] = abs_cycle;
      cnt_dropped[c] = 0;
      cnt_input_errors[c] = 0;
      cnt_frame_idx[c] = 0;
      cnt_frame_records[c] = 0;
      changed_channel_counts[c] = abs_cycle;
      wr_state[c] = WRITER_WAIT;
      wr_sf[c] = null;
      expects[c].delete();
      rule_symbol_valid[c] = -1;
    end
    records_in_flight.delete();
    time_base_reset();
  endtask

  // ---------------------------------------------------------------------------------
  // reset control

  task automatic assert_resets(bit core, bit mi, bit p);
    if (core) begin
      core_reset_time = $realtime;
      mi_edges_in_core_reset = 0;
      core_rst_n = 0;
      core_in_reset = 1;
      core_reset_asserted = abs_cycle;
      need_cycle0 = 1;
      cycle0 = -1;
      cfg_valid = 0;
      cfg_valid_deadline = -1;
      clear_model_after_core_reset();

      // Cancel pending requests
      apb_load_toggle = 0;
      apb_inject_delay_toggle = 0;
      apb_inject_guard_toggle = 0;
    end
    if (mi) begin
      mi_reset_time = $realtime;
      mi_rst_n = 0;
      mi_in_reset = 1;
      mi_reset_packet_abort();
      // A record popped by the core is kept, one still in the FIFO is lost. Only the
      // young ones are in doubt, and runs that cannot resolve them treat that as an error.
      for (int r = records_in_flight.size() - 1; r >= 0; r--) begin
        if (abs_cycle - records_in_flight[r].sent <= 100) begin
          if (!lenient_records) fail("bench: mi reset while a record may be in the FIFO");
          records_in_flight.delete(r);
        end
      end
      cnt_records_kept = 0;
      cnt_crc_errors = 0;
      cnt_length_errors = 0;
      cnt_other = 0;
      changed_parser_counts = abs_cycle;
    end
    if (p) begin
      presetn = 0;
      p_in_reset = 1;
      p_reset_asserted = abs_cycle;
      cfg_valid = 0;
      cfg_valid_deadline = -1;
      for (int c = 0; c < NUM_CHANNELS; c++) begin
        if (reg_enable[c] && ch_enabled[c]) begin
          ch_enable_pending[c] = 2;
          ch_enable_deadline[c] = abs_cycle + 8;
          ch_stop_until[c] = abs_cycle + 8;
        end
      end
      shadow_reset();

      // Realign requests to the core's acknowledgments
      apb_load_toggle = core_load_ack;
      apb_inject_delay_toggle = core_inject_delay_ack;
      apb_inject_guard_toggle = core_inject_guard_ack;
    end
  endtask

  task automatic release_resets(bit core, bit mi, bit p);
    if (core) begin
      core_rst_n = 1;
      core_in_reset = 0;
      core_reset_released = abs_cycle;
    end
    if (mi) begin
      mi_rst_n = 1;
      mi_in_reset = 0;
    end
    if (p) begin
      presetn = 1;
      p_in_reset = 0;
    end
    if (!core_in_reset && !p_in_reset && !cfg_valid) cfg_valid_deadline = abs_cycle + CONFIG_SETTLE;
  endtask

  // The resets are low from time 0, but a flop only takes an asynchronous reset at an
  // edge of it, so outputs are not judged until every clock has had a few edges.
  bit resets_acted = 0;

  initial begin
    #(30ns);
    resets_acted = 1;
  end

  // Drive every reset low from time 0 and release them at their minimum length.
  initial begin
    shadow_reset();
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      ch_enabled[c] = 0;
      ch_enable_pending[c] = 0;
      changed_enable[c] = -100000;
      ch_matches[c] = 0;
      ch_emitted[c] = 0;
      ch_last_match[c] = -1;
      drive_hold[c] = 0;
      samples_taken[c] = 0;
      valid_words[c] = 0;
      window_valid[c] = 0;
      ready_low_run[c] = 0;
      ready_low_longest[c] = 0;
      ch_adjoined[c] = 0;
      drive_symbol[c] = 0;
      drive_position[c] = 0;
      drive_trailing[c] = 0;
      ch_last_residual_bin[c] = -1;
      ch_last_match_idx[c] = -1;
      ch_latency_seen[c] = 0;
      ch_latency_last[c] = -1;
    end
    for (int k = 0; k < 8; k++) begin
      frame_flags_seen[k] = 0;
      frame_flags_lane1_seen[k] = 0;
    end
    for (int b = 0; b < 80; b++) residual_bins[b] = 0;
    for (int p = 0; p < 3; p++) begin
      rate_phase_start[p] = 0;
      rate_phase_end[p] = 0;
      for (int k = 0; k < 3; k++) slip_windows[p][k] = 0;
    end
    for (int f = 0; f < 4; f++) for (int g = 0; g < 7; g++) mode_hit[f][g] = 0;
    shift_lane0 = 0;
    shift_lane1 = 0;
    shift_frame = 0;
    clear_model_after_core_reset();
    core_rst_n = 0;
    mi_rst_n = 0;
    presetn = 0;
  end

  // ---------------------------------------------------------------------------------
  // APB master

  localparam int APB_WRITE = 0;
  localparam int APB_READ = 1;
  localparam int APB_EXPECT = 2;
  localparam int APB_REFUSED = 3;
  localparam int APB_CONTROL = 4;

  typedef struct {
    int kind;
    bit write;
    logic [11:0] addr;
    logic [31:0] data;
    logic [31:0] expected;
    string what;
  } apb_request_t;

  apb_request_t apb_requests [$];
  logic [31:0] apb_results [int];
  int apb_posted = 0;
  int apb_completed = 0;
  int apb_accesses = 0;
  logic [3:0] want_enable = 0;

  function automatic int apb_post(int kind, bit write, logic [11:0] addr, logic [31:0] data,
                                  logic [31:0] expected, string what);
    apb_request_t r;
    r.kind = kind;
    r.write = write;
    r.addr = addr;
    r.data = data;
    r.expected = expected;
    r.what = what;
    apb_requests.push_back(r);
    apb_posted++;
    return apb_posted - 1;
  endfunction

  task automatic apb_wait(int ticket);
    while (apb_completed <= ticket) @(posedge pclk);
  endtask

  task automatic apb_write(logic [11:0] addr, logic [31:0] data);
    apb_wait(apb_post(APB_WRITE, 1, addr, data, 0, ""));
  endtask

  task automatic apb_read(logic [11:0] addr, output logic [31:0] data);
    int ticket;
    ticket = apb_post(APB_READ, 0, addr, 0, 0, "");
    apb_wait(ticket);
    data = apb_results[ticket];
    apb_results.delete(ticket);
  endtask

  task automatic apb_expect(logic [11:0] addr, logic [31:0] expected, string what);
    apb_wait(apb_post(APB_EXPECT, 0, addr, 0, expected, what));
  endtask

  // An access that must end with pslverr, and for a read with data 0.
  task automatic apb_refused(bit write, logic [11:0] addr);
    apb_wait(apb_post(APB_REFUSED, write, addr, 32'hFFFF_FFFF, 0, ""));
  endtask

  // Write CONTROL with the enables of want_enable as they are when the access starts,
  // so that channels changed from different threads never undo each other.
  task automatic write_control(logic [31:0] requests);
    apb_wait(apb_post(APB_CONTROL, 1, A_CONTROL, requests, 0, ""));
  endtask

  // APB master, one access at a time in request order
  initial begin
    apb_request_t r;
    logic [31:0] rdata;
    bit slverr;
    forever begin
      while (apb_completed == apb_posted) @(posedge pclk);
      r = apb_requests.pop_front();
      if (r.kind == APB_CONTROL) r.data = r.data | {28'b0, want_enable};
      @(negedge pclk);
      apb_paddr = r.addr;
      apb_pwrite = r.write;
      apb_pwdata = r.data;
      apb_psel = 1;
      apb_penable = 0;
      @(negedge pclk);
      apb_penable = 1;
      forever begin
        @(posedge pclk);
        if (apb_pready) break;
      end
      rdata = apb_prdata;
      slverr = apb_pslverr;
      if (r.write && !slverr) shadow_write(r.addr, r.data);
      if (!r.write && r.addr == A_CONTROL && !slverr) begin
        if (!rdata[9]) core_inject_delay_ack = apb_inject_delay_toggle;
        if (!rdata[10]) core_inject_guard_ack = apb_inject_guard_toggle;
      end
      case (r.kind)
        APB_REFUSED: begin
          if (!slverr) fail($sformatf("%s of 0x%03h without pslverr", r.write ? "write" : "read", r.addr));
          if (!r.write && rdata !== 0) fail($sformatf("refused read of 0x%03h returned 0x%08h", r.addr, rdata));
        end
        APB_EXPECT: begin
          if (slverr) fail($sformatf("%s: read of 0x%03h returned pslverr", r.what, r.addr));
          else if (rdata !== r.expected) fail($sformatf("%s: 0x%03h reads 0x%08h, expected 0x%08h", r.what, r.addr, rdata, r.expected));
        end
        default: if (slverr) fail($sformatf("APB %s of 0x%03h returned pslverr", r.write ? "write" : "read", r.addr));
      endcase
      if (r.kind == APB_READ) apb_results[apb_completed] = rdata;
      #(1ns);
      apb_psel = 0;
      apb_penable = 0;
      apb_accesses++;
      apb_completed++;
    end
  end

  function automatic void shadow_write(logic [11:0] addr, logic [31:0] data);
    int c;
    case (addr)
      A_CONTROL: begin
        for (c = 0; c < NUM_CHANNELS; c++) begin
          if (data[c] != reg_enable[c]) begin
            changed_enable[c] = abs_cycle;
            if (ch_enable_pending[c] != 0) fail("bench: enable changed while a change is still settling");
            ch_enable_pending[c] = data[c] ? 1 : 2;
            ch_enable_deadline[c] = abs_cycle + CONFIG_SETTLE;
            if (!data[c]) ch_stop_until[c] = abs_cycle + CONFIG_SETTLE;
          end
        end
        reg_enable = data[3:0];
        if (data[8] && apb_load_toggle == core_load_ack) begin
          apb_load_toggle = !apb_load_toggle;
          changed_load = abs_cycle;
        end
        if (data[9] && apb_inject_delay_toggle == core_inject_delay_ack) apb_inject_delay_toggle = !apb_inject_delay_toggle;
        if (data[10] && apb_inject_guard_toggle == core_inject_guard_ack) apb_inject_guard_toggle = !apb_inject_guard_toggle;
      end
      A_SECONDS_LOAD: begin
        reg_seconds_load = data;
        changed_load = abs_cycle;
      end
      A_CPS: begin
        reg_cps = data;
        changed_time_base = abs_cycle;
      end
      A_PPS_WINDOW: begin
        reg_window = data;
        changed_time_base = abs_cycle;
      end
      A_STEP_LO: begin
        reg_step[31:0] = data;
        changed_pacing = abs_cycle;
      end
      A_STEP_HI: begin
        reg_step[63:32] = data;
        changed_pacing = abs_cycle;
      end
      A_RATE: begin
        reg_rate = data[23:0];
        changed_pacing = abs_cycle;
      end
      A_SCALE_LO: begin
        reg_scale[31:0] = data;
        changed_scale = abs_cycle;
      end
      A_SCALE_HI: begin
        reg_scale[63:32] = data;
        changed_scale = abs_cycle;
      end
      default: begin
        if (addr >= 12'h100 && addr < 12'h100 + 32 * NUM_CHANNELS) begin
          c = (int'(addr) - 'h100) / 32;
          case (addr[4:0])
            5'h00: begin
              reg_offset[c] = data;
              changed_offset[c] = abs_cycle;
            end
            5'h04: begin
              reg_mode[c] = {data[6:4], 2'b0, data[1:0]};
              changed_mode[c] = abs_cycle;
            end
            5'h08: begin
              reg_symbols[c] = data[19:0];
              changed_mode[c] = abs_cycle;
            end
            5'h0C: begin
              reg_frame_symbols[c] = data[11:0];
              changed_mode[c] = abs_cycle;
            end
            default: ;
          endcase
        end
      end
    endcase
  endfunction

  // ---------------------------------------------------------------------------------
  // T2-MI sender

  typedef struct {
    logic [63:0] data;
    logic [7:0] keep;
    bit last;
    int gap;
    int packet;
  } beat_t;

  typedef struct {
    int id;
    int kind;
    bit is_timestamp;
    int channel;
    int idx;
    logic [95:0] raw;
    int frame_idx;
    bit unmodelled;
  } packet_t;

  beat_t mi_beats [$];
  packet_t mi_packets [$];
  int mi_packet_next = 0;
  int mi_packets_done = 0;
  int mi_gap_left = 0;
  bit mi_beat_taken = 0;
  int mi_ready_low_cycles = 0;
  real mi_packet_end_time = -1.0;
  int mi_beats_accepted = 0;
  logic [7:0] packet_bytes [$];

  task automatic mi_reset_packet_abort();
    int id;
    // The beat accepted last, if any, belongs to the packet that is cut.
    mi_beat_taken = 0;
    if (mi_beats.size() == 0) return;
    id = mi_beats[0].packet;
    while (mi_beats.size() > 0 && mi_beats[0].packet == id) void'(mi_beats.pop_front());
    if (mi_packets.size() > 0 && mi_packets[0].id == id) begin
      void'(mi_packets.pop_front());
      mi_packets_done++;
    end
  endtask

  typedef struct {
    int form;
    int channel;
    int idx;
    logic [39:0] seconds;
    int subseconds;
    int stream;
    bit bad_crc;
    int cut_bytes;
    int gap_every;
    logic [7:0] packet_type;
    int payload_bytes;
    int frame_idx;
    int kind;
    bit unmodelled;
  } packet_request_t;

  packet_request_t packet_requests [$];

  // Build header, payload and CRC into packet_bytes.
  function automatic void build_packet(logic [7:0] packet_type, int idx, int stream, logic [7:0] payload [$],
                                       int payload_bits, bit bad_crc);
    logic [31:0] crc;
    packet_bytes.delete();
    packet_bytes.push_back(packet_type);
    packet_bytes.push_back(8'(mi_packet_next));
    packet_bytes.push_back({4'(idx), 4'b0});
    packet_bytes.push_back({5'b0, 3'(stream)});
    packet_bytes.push_back(8'(payload_bits >> 8));
    packet_bytes.push_back(8'(payload_bits));
    foreach (payload[k]) packet_bytes.push_back(payload[k]);
    crc = 32'hFFFFFFFF;
    foreach (packet_bytes[k]) crc = crc32_update(crc, packet_bytes[k]);
    if (bad_crc) crc = crc ^ 32'h0000_0100;
    packet_bytes.push_back(crc[31:24]);
    packet_bytes.push_back(crc[23:16]);
    packet_bytes.push_back(crc[15:8]);
    packet_bytes.push_back(crc[7:0]);
  endfunction

  // Queue packet_bytes, cut or padded to a length, as beats.
  function automatic void queue_packet(packet_t info, int cut_bytes, int gap_every);
    beat_t b;
    int total;
    total = (cut_bytes > 0) ? cut_bytes : packet_bytes.size();
    info.id = mi_packet_next;
    mi_packet_next++;
    mi_packets.push_back(info);
    for (int k = 0; k < total; k += 8) begin
      b.data = 0;
      b.keep = 0;
      for (int j = 0; j < 8 && k + j < total; j++) begin
        b.data[8 * j +: 8] = (k + j < packet_bytes.size()) ? packet_bytes[k + j] : 8'h00;
        b.keep[j] = 1;
      end
      b.last = (k + 8 >= total);
      b.gap = (gap_every > 0 && k > 0 && ((k / 8) % gap_every) == 0) ? 2 : 0;
      b.packet = info.id;
      mi_beats.push_back(b);
    end
  endfunction

  function automatic void convert_request(packet_request_t r);
    logic [7:0] payload [$];
    packet_t info;
    info.channel = r.channel;
    info.idx = r.idx;
    info.raw = 0;
    info.frame_idx = 0;
    info.is_timestamp = 0;
    info.kind = r.kind;
    info.unmodelled = r.unmodelled;
    case (r.form)
      0: begin
        payload.push_back(8'h00);
        payload.push_back(r.seconds[39:32]);
        payload.push_back(r.seconds[31:24]);
        payload.push_back(r.seconds[23:16]);
        payload.push_back(r.seconds[15:8]);
        payload.push_back(r.seconds[7:0]);
        payload.push_back(8'(r.subseconds >> 19));
        payload.push_back(8'(r.subseconds >> 11));
        payload.push_back(8'(r.subseconds >> 3));
        payload.push_back({3'(r.subseconds), 5'b0});
        payload.push_back(8'd18);
        build_packet(8'h20, r.idx, r.stream, payload, 88, r.bad_crc);
        info.is_timestamp = 1;
        info.raw = {r.seconds[31:0], 64'(128'(r.subseconds) * 128'(reg_scale))};
        if (r.cut_bytes > 0) info.kind = PACKET_LENGTH;
        else if (r.bad_crc) info.kind = PACKET_CRC;
        else if (r.stream >= NUM_CHANNELS) info.kind = PACKET_OTHER;
        else info.kind = PACKET_TIMESTAMP;
      end
      default: begin
        payload.push_back(8'(r.frame_idx));
        for (int k = 1; k < r.payload_bytes; k++) payload.push_back(8'(k * 37 + 11));
        build_packet(r.packet_type, r.idx, r.stream, payload, r.payload_bytes * 8, r.kind == PACKET_CRC);
        info.frame_idx = r.frame_idx;
      end
    endcase
    queue_packet(info, r.cut_bytes, r.gap_every);
  endfunction

  function automatic void send_timestamp_raw(int c, int idx, logic [39:0] seconds, int subseconds, int stream,
                                             bit bad_crc, int cut_bytes, int gap_every);
    packet_request_t r;
    r.form = 0;
    r.channel = c;
    r.idx = idx;
    r.seconds = seconds;
    r.subseconds = subseconds;
    r.stream = stream;
    r.bad_crc = bad_crc;
    r.cut_bytes = cut_bytes;
    r.gap_every = gap_every;
    r.packet_type = 8'h20;
    r.payload_bytes = 11;
    r.frame_idx = 0;
    r.kind = PACKET_TIMESTAMP;
    r.unmodelled = 0;
    packet_requests.push_back(r);
  endfunction

  function automatic void send_timestamp(int c, int idx, logic [31:0] seconds, int subseconds);
    send_timestamp_raw(c, idx, {8'h00, seconds}, subseconds, c, 0, 0, 0);
  endfunction

  // A packet other than a timestamp. For L1-current (kind PACKET_FRAME) the first
  // payload byte is the frame_idx.
  function automatic void send_packet(logic [7:0] packet_type, int stream, int idx, int frame_idx,
                                      int payload_bytes, int kind);
    packet_request_t r;
    r.form = 1;
    r.channel = stream;
    r.idx = idx;
    r.seconds = 0;
    r.subseconds = 0;
    r.stream = stream;
    r.bad_crc = 0;
    r.cut_bytes = 0;
    r.gap_every = (payload_bytes > 16) ? 2 : 0;
    r.packet_type = packet_type;
    r.payload_bytes = payload_bytes;
    r.frame_idx = frame_idx;
    r.kind = kind;
    r.unmodelled = 0;
    packet_requests.push_back(r);
  endfunction

  function automatic void send_frame_start(int c, int idx, int frame_idx);
    send_packet(8'h10, c, idx, frame_idx, 3, PACKET_FRAME);
  endfunction

  function automatic void send_other_packet(logic [7:0] packet_type, int stream, int payload_bytes, int kind);
    send_packet(packet_type, stream, 3, 11, payload_bytes, kind);
  endfunction

  // An L1-current packet with one beat in every mi_clk cycle
  function automatic void send_frame_start_unbroken(int c, int idx, int frame_idx, int payload_bytes);
    packet_request_t r;
    send_packet(8'h10, c, idx, frame_idx, payload_bytes, PACKET_FRAME);
    r = packet_requests.pop_back();
    r.gap_every = 0;
    packet_requests.push_back(r);
  endfunction

  // A timestamp that the model does not queue. The run that sends it judges the
  // target's outcome from the counters itself.
  task automatic send_unmodelled_target(int c, int idx, logic [95:0] target, output logic [95:0] actual);
    packet_request_t r;
    logic [31:0] seconds;
    logic [31:0] offset_out;
    int subseconds;
    timestamp_for(target, reg_offset[c], 0, seconds, subseconds, offset_out, actual);
    send_timestamp(c, idx, seconds, subseconds);
    r = packet_requests.pop_back();
    r.unmodelled = 1;
    packet_requests.push_back(r);
  endtask

  task automatic wait_mi_idle();
    while (mi_beats.size() > 0 || packet_requests.size() > 0) @(posedge mi_clk);
    repeat (2) @(posedge mi_clk);
  endtask

  // mi_rst_n drops mi_tready at once. core_rst_n drops it after the first rising edge
  // of mi_clk that follows the assertion (or the next, if they share a time step), and a
  // beat taken at that edge belongs to the packet.
  function automatic bit mi_side_refuses();
    return mi_in_reset || (core_in_reset && mi_edges_in_core_reset > 1);
  endfunction

  always @(posedge mi_clk) begin
    mi_edge_time = $realtime;
    if (core_in_reset && $realtime > core_reset_time) mi_edges_in_core_reset++;
    mi_beat_taken = 0;
    if (mi_tvalid && mi_tready) begin
      mi_beat_taken = 1;
      mi_beats_accepted++;
      if (mi_side_refuses() && resets_acted) fail("mi_tready high while the T2-MI side is in reset");
      if (mi_tlast) packet_finished();
    end
    if (mi_side_refuses() && mi_tready && resets_acted) fail("mi_tready high during reset");
    if (mi_tvalid && !mi_tready && !mi_in_reset && !core_in_reset) mi_ready_low_cycles++;
  end

  // mi_tready changes only in the time step of a rising edge of mi_clk, apart from its
  // fall when mi_rst_n asserts
  always @(mi_tready) begin
    if (resets_acted && $realtime != mi_edge_time && !(mi_tready === 1'b0 && $realtime == mi_reset_time))
      fail($sformatf("mi_tready changed to %b at %0.3f ns, between rising edges of mi_clk", mi_tready, $realtime));
  end

  task automatic packet_finished();
    packet_t p;
    record_t r;
    longint due;
    mi_packet_end_time = $realtime;
    if (mi_packets.size() == 0) begin
      fail("bench: packet end without a packet");
      return;
    end
    p = mi_packets.pop_front();
    mi_packets_done++;
    changed_parser_counts = abs_cycle;
    case (p.kind)
      PACKET_CRC: cnt_crc_errors++;
      PACKET_LENGTH: cnt_length_errors++;
      PACKET_OTHER: cnt_other++;
      default: begin
        cnt_records_kept++;
        // A last beat taken at the edge that brings core_rst_n to the parser is counted,
        // and its record is cleared from the parser before it reaches the FIFO.
        if (core_in_reset) begin
          note("model: record of a packet ended as core_rst_n asserted is lost");
          return;
        end
        if (p.unmodelled) return;
        due = abs_cycle + RECORD_SETTLE;
        if (records_in_flight.size() > 0 && records_in_flight[$].due + 60 > due) due = records_in_flight[$].due + 60;
        r.due = due;
        r.sent = abs_cycle;
        r.is_timestamp = p.is_timestamp;
        r.channel = p.channel;
        r.idx = p.idx;
        r.raw = p.raw;
        r.frame_idx = p.frame_idx;
        records_in_flight.push_back(r);
      end
    endcase
  endtask

  always @(negedge mi_clk) begin
    while (packet_requests.size() > 0) convert_request(packet_requests.pop_front());
    if (mi_beat_taken && mi_beats.size() > 0) begin
      void'(mi_beats.pop_front());
      mi_beat_taken = 0;
      if (mi_beats.size() > 0) mi_gap_left = mi_beats[0].gap;
    end
    if (mi_beats.size() > 0 && mi_gap_left > 0) begin
      mi_gap_left--;
      mi_tvalid = 0;
    end else if (mi_beats.size() > 0) begin
      mi_tvalid = 1;
      mi_tdata = mi_beats[0].data;
      mi_tkeep = mi_beats[0].keep;
      mi_tlast = mi_beats[0].last;
    end else begin
      mi_tvalid = 0;
      mi_tlast = 0;
      mi_tkeep = 0;
    end
  end

  // ---------------------------------------------------------------------------------
  // PPS driver

  typedef struct {
    longint rise;
    longint fall;
  } pulse_t;

  pulse_t pps_pulses [$];

  // Schedule a pulse first sampled high at rising edge rise_cycle (DUT cycle numbering).
  task automatic pps_pulse(longint rise_cycle, int width);
    pulse_t p;
    p.rise = cycle0 + rise_cycle;
    p.fall = p.rise + width;
    if (pps_pulses.size() > 0 && pps_pulses[$].fall + 3 > p.rise) fail("bench: PPS pulses overlap");
    pps_pulses.push_back(p);
  endtask

  task automatic pps_drive();
    if (pps_pulses.size() == 0) return;
    if (abs_cycle + 1 == pps_pulses[0].rise) begin
      pps_in = 1;
      if (!core_in_reset) snaps.push_back(abs_cycle + 3);
    end
    if (abs_cycle + 1 == pps_pulses[0].fall) begin
      pps_in = 0;
      void'(pps_pulses.pop_front());
    end
  endtask

  // ---------------------------------------------------------------------------------
  // IFFT driver and writer model

  task automatic add_job(int c, int idx, int n, int symbols, longint not_before_rel);
    IfftJob j;
    j = new();
    j.idx = idx;
    j.n = n;
    j.symbols = symbols;
    j.not_before = (not_before_rel < 0) ? 0 : cycle0 + not_before_rel;
    jobs[c].push_back(j);
  endtask

  function automatic bit job_ready(int c);
    IfftJob j;
    if (jobs[c].size() == 0 || drive_hold[c]) return 0;
    j = jobs[c][0];
    if (abs_cycle + 1 < j.not_before) return 0;
    if (!drive_trailing[c] && drive_symbol[c] == j.stall_symbol && drive_position[c] == j.stall_position) begin
      if (j.stall_until < 0 || abs_cycle + 1 < j.stall_until) return 0;
    end
    return 1;
  endfunction

  task automatic drive_ifft();
    int chosen;
    IfftJob j;
    chosen = -1;
    if (ifft_ready == 4'b0 && !present_refused) begin
      ifft_valid = 0;
      return;
    end
    for (int k = 1; k <= NUM_CHANNELS; k++) begin
      int c;
      c = (drive_channel + k) % NUM_CHANNELS;
      if (chosen < 0 && job_ready(c) && ifft_ready[c]) chosen = c;
    end
    if (present_refused && (abs_cycle % 5) == 0) begin
      for (int c = 0; c < NUM_CHANNELS; c++) begin
        if (job_ready(c) && !ifft_ready[c]) chosen = c;
      end
      if (chosen >= 0 && !ifft_ready[chosen]) refused_presented++;
    end
    if (chosen < 0) begin
      ifft_valid = 0;
      return;
    end
    drive_channel = chosen;
    j = jobs[chosen][0];
    ifft_valid = 1;
    ifft_channel = 2'(chosen);
    ifft_superframe_idx = 4'(j.idx);
    if (drive_trailing[chosen]) begin
      ifft_data = stimulus(chosen, j.idx, j.symbols, 0);
      ifft_symbol_start = 0;
      ifft_superframe_start = 0;
    end else begin
      ifft_data = stimulus(chosen, j.idx, drive_symbol[chosen], drive_position[chosen]);
      ifft_symbol_start = (drive_position[chosen] == 0 && drive_symbol[chosen] != j.missing_start_symbol)
                        || (drive_symbol[chosen] == j.extra_start_symbol && drive_position[chosen] == j.extra_start_position);
      ifft_superframe_start = (drive_position[chosen] == 0 && drive_symbol[chosen] == 0);
    end
  endtask

  task automatic advance_job(int c);
    IfftJob j;
    j = jobs[c][0];
    if (drive_trailing[c]) begin
      drive_trailing[c] = 0;
      void'(jobs[c].pop_front());
      return;
    end
    drive_position[c]++;
    // A cut job ends after that many samples, and the next job follows at once.
    if (j.cut_after > 0 && drive_symbol[c] * j.n + drive_position[c] == j.cut_after) begin
      drive_symbol[c] = 0;
      drive_position[c] = 0;
      void'(jobs[c].pop_front());
      return;
    end
    if (drive_position[c] == j.n) begin
      drive_position[c] = 0;
      drive_symbol[c]++;
      if (drive_symbol[c] == j.symbols) begin
        drive_symbol[c] = 0;
        if (j.trailing_sample) drive_trailing[c] = 1;
        else void'(jobs[c].pop_front());
      end
    end
  endtask

  task automatic drop_jobs(int c);
    jobs[c].delete();
    drive_symbol[c] = 0;
    drive_position[c] = 0;
    drive_trailing[c] = 0;
  endtask

  function automatic bit writer_holds(int c, int idx);
    // Nested tests: the simulator may evaluate both sides of && on a null handle. A writer
    // that has finished its superframe holds none.
    if (wr_state[c] != WRITER_WRITE || wr_sf[c] == null) return 0;
    if (wr_sf[c].flushed) return 0;
    return wr_sf[c].idx == idx;
  endfunction

  function automatic bit writer_other(int c, int idx);
    if (wr_state[c] != WRITER_WRITE || wr_sf[c] == null) return 0;
    if (wr_sf[c].flushed) return 0;
    return wr_sf[c].idx != idx;
  endfunction

  // The writer holds superframe idx with symbol 0 written.
  function automatic bit first_written(int c, int idx, longint m);
    if (!writer_holds(c, idx)) return 0;
    return symbol_written(wr_sf[c], 0, m);
  endfunction

  // A sample taken at the edge that starts cycle t counts for tests after t.
  function automatic bit symbol_written(Superframe sf, int s, longint m);
    if (sf == null) return 0;
    if (sf.complete <= s) return 0;
    return sf.complete_cycle[s] < m;
  endfunction

  task automatic flush_writer(int c, longint m, bit stop_window);
    Superframe sf;
    sf = wr_sf[c];
    if (sf != null) begin
      if (sf.flushed) sf = null;
    end
    if (sf != null) begin
      sf.flushed = 1;
      sf.flush_cycle = m;
      if (stop_window && ch_state[c] == CHANNEL_RUN && ch_sf[c] == sf) ch_stop_until[c] = m + STOP_SETTLE;
    end
    wr_state[c] = WRITER_WAIT;
    wr_sf[c] = null;
  endtask

  task automatic input_error(int c, string what);
    cnt_input_errors[c]++;
    changed_channel_counts[c] = abs_cycle;
    note($sformatf("model: channel %0d input error, %s", c, what));
  endtask

  task automatic writer_start(int c, int idx);
    Superframe sf;
    // The register copy crosses as one word, so a mode written before the enable that
    // made the sample possible is already in the core.
    if (abs_cycle - changed_mode[c] < CONFIG_SETTLE && changed_enable[c] < changed_mode[c])
      fail("bench: superframe start too close to a mode write");
    if (ch_state[c] == CHANNEL_IDLE) begin
      foreach (records_in_flight[r]) begin
        if (records_in_flight[r].channel == c && records_in_flight[r].is_timestamp)
          fail($sformatf("bench: channel %0d superframe start taken while a timestamp is in flight", c));
      end
    end
    sf = new();
    sf.channel = c;
    sf.idx = idx;
    sf.n = mode_n(c);
    sf.g = mode_g(c);
    sf.symbols = mode_s(c);
    sf.frame_symbols = mode_f(c);
    sf.complete = 0;
    sf.flushed = 0;
    wr_sf[c] = sf;
    wr_state[c] = WRITER_WRITE;
    wr_symbol[c] = 0;
    wr_position[c] = 1;
  endtask

  task automatic writer_take(int c, bit symbol_start, bit superframe_start, int idx);
    Superframe sf;
    samples_taken[c]++;
    samples_taken_total++;
    if (core_in_reset) fail($sformatf("IFFT sample taken on channel %0d during core reset", c));
    // presetn clears the core's copy at the second rising edge after its assertion, and
    // ifft_ready follows one edge later. A sample taken up to then is flushed with the writer.
    if (!cfg_valid && cfg_valid_deadline < 0 && abs_cycle - p_reset_asserted <= 3) return;
    if (!cfg_valid) begin
      if (cfg_valid_deadline >= 0) cfg_valid = 1;
      else fail($sformatf("IFFT sample taken on channel %0d while the register copy is invalid", c));
    end
    if (!ch_enabled[c]) begin
      if (ch_enable_pending[c] == 1) ch_enabled[c] = 1;
      else begin
        fail($sformatf("IFFT sample taken on disabled channel %0d", c));
        return;
      end
    end
    if (ch_enable_pending[c] == 2) return;
    case (wr_state[c])
      WRITER_WAIT: if (superframe_start) writer_start(c, idx);
      WRITER_WRITE: begin
        sf = wr_sf[c];
        if (superframe_start || symbol_start != (wr_position[c] == 0)) begin
          input_error(c, $sformatf("sample out of place at symbol %0d position %0d", wr_symbol[c], wr_position[c]));
          flush_writer(c, abs_cycle, 1);
        end else begin
          wr_position[c]++;
          if (wr_position[c] == sf.n) begin
            sf.complete++;
            sf.complete_cycle.push_back(abs_cycle);
            wr_position[c] = 0;
            wr_symbol[c]++;
            if (wr_symbol[c] == sf.symbols) wr_state[c] = WRITER_NEXT;
          end
        end
      end
      default: begin
        if (superframe_start && symbol_start) writer_start(c, idx);
        else begin
          // The finished superframe is not flushed and goes on being emitted.
          input_error(c, "missing superframe start after the last symbol");
          wr_state[c] = WRITER_WAIT;
          wr_sf[c] = null;
        end
      end
    endcase
  endtask

  // ---------------------------------------------------------------------------------
  // channel model

  function automatic logic [95:0] target_value(int c, target_t t);
    return add_offset(t.raw, reg_offset[c]);
  endfunction

  task automatic drop_head(int c, longint m, string why);
    target_t t;
    t = ch_queue[c].pop_front();
    cnt_dropped[c]++;
    changed_channel_counts[c] = m;
    ch_head_first[c] = 1;
    ch_head_changed[c] = m;
    ch_head_popped[c] = m;
    note($sformatf("model: channel %0d target idx %0d dropped (%s)", c, t.idx, why));
  endtask

  task automatic end_run(int c, longint m, string why);
    if (ch_state[c] == CHANNEL_RUN) begin
      note($sformatf("model: channel %0d run ends (%s) after %0d samples", c, why, ch_emitted[c]));
    end
    ch_state[c] = CHANNEL_IDLE;
    ch_sf[c] = null;
    ch_head_first[c] = 1;
    ch_state_changed[c] = m;
  endtask

  // Reconcile the head with the writer. Returns 1 when something changed.
  task automatic reconcile(int c, longint m, output bit changed);
    changed = 0;
    if (ch_queue[c].size() > 0 && writer_other(c, ch_queue[c][0].idx)) begin
      int d;
      d = (wr_sf[c].idx - ch_queue[c][0].idx + 16) % 16;
      changed = 1;
      if (d >= 1 && d <= 7) drop_head(c, m, $sformatf("writer holds idx %0d", wr_sf[c].idx));
      else begin
        note($sformatf("model: channel %0d writer idx %0d flushed for head idx %0d", c, wr_sf[c].idx, ch_queue[c][0].idx));
        flush_writer(c, m, 0);
      end
    end
  endtask

  task automatic emit_sample(int c, longint m, inout expect_t e);
    Superframe sf;
    int ng;
    int s;
    int q;
    int p;
    bit head;
    logic [31:0] value;
    sf = ch_sf[c];
    ng = sf.n + sf.g;
    s = ch_k[c] / ng;
    q = ch_k[c] % ng;
    if (q < sf.g) p = sf.n - sf.g + q;
    else if (q < sf.n) p = q - sf.g;
    else p = sf.n - sf.g + (q - sf.n);
    value = interpolate(c, sf.idx, s, sf.n, p, ch_mu[c], ch_mu2[c], ch_mu3[c]);
    e.kind = EXPECT_WORD;
    e.word = data_word(c, value, q == 0, 1'b1);
    e.flags = {q == 0, q == 0 && (s % sf.frame_symbols) == 0, q == 0 && s == 0};
    e.n = sf.n;
    e.g = sf.g;
    e.k = ch_k[c];
    ch_k[c]++;
    ch_emitted[c]++;
    ch_due[c] = ch_due[c] + {32'b0, reg_step};
    if (m - changed_pacing < CONFIG_SETTLE && ch_enable_pending[c] != 2) fail("bench: sample due time too close to a SAMPLE_STEP write");
  endtask

  task automatic superframe_end(int c, longint m);
    bit next_ready;
    logic [95:0] half;
    logic [95:0] due;
    logic [96:0] twice;
    logic [95:0] target;
    target_t head;
    due = ch_due[c];
    next_ready = 0;
    if (ch_queue[c].size() > 0 && wr_sf[c] != ch_sf[c]) next_ready = first_written(c, ch_queue[c][0].idx, m);
    if (!next_ready) begin
      end_run(c, m, "superframe complete");
      return;
    end
    head = ch_queue[c][0];
    if (m - changed_offset[c] < CONFIG_SETTLE) fail("bench: superframe end too close to an offset write");
    target = target_value(c, head);
    half = {32'b0, reg_step >> 1};
    if (target < due - half) begin
      drop_head(c, m, "inside the running superframe");
      end_run(c, m, "next target dropped");
    end else if (target > due + half) begin
      end_run(c, m, "next target later");
    end else begin
      void'(ch_queue[c].pop_front());
      ch_head_first[c] = 1;
      ch_head_changed[c] = m;
      ch_sf[c] = wr_sf[c];
      ch_k[c] = 0;
      ch_adjoined[c]++;
      note($sformatf("model: channel %0d adjoins superframe idx %0d", c, head.idx));
    end
  endtask

  task automatic match(int c, longint m, logic [95:0] now, logic [95:0] target, inout expect_t e);
    logic [95:0] d;
    logic [63:0] product;
    int mu;
    longint residual256;
    d = now - target;
    if (d >= (96'd1 << 60)) mu = 65535;
    else begin
      product = 64'(d[59:28]) * 64'(reg_rate);
      product = product >> 20;
      mu = (product > 65535) ? 65535 : int'(product);
    end
    if (m - changed_pacing < CONFIG_SETTLE) fail("bench: match too close to a SAMPLE_RATE write");
    ch_mu[c] = mu;
    ch_mu2[c] = (mu * mu) >> 16;
    ch_mu3[c] = int'((longint'(ch_mu2[c]) * longint'(mu)) >> 16);
    ch_state[c] = CHANNEL_RUN;
    ch_state_changed[c] = m;
    ch_sf[c] = wr_sf[c];
    ch_k[c] = 0;
    ch_due[c] = target;
    ch_last_match_idx[c] = ch_queue[c][0].idx;
    void'(ch_queue[c].pop_front());
    ch_head_first[c] = 1;
    ch_head_changed[c] = m;
    ch_head_popped[c] = m;
    ch_matches[c]++;
    ch_last_match[c] = m;
    ch_latency_pending[c] = m;
    residual256 = longint'(128'(d) * 256 / 128'(increment_now(m)));
    if (residual256 / 256 < 80) begin
      residual_bins[residual256 / 256] = 1;
      ch_last_residual_bin[c] = int'(residual256 / 256);
    end
    emit_sample(c, m, e);
    e.first = 1;
    e.match_cycle = m;
    note($sformatf("model: channel %0d match idx %0d, mu %0d, residual %0d.%02d cycles, N %0d G %0d",
                   c, ch_last_match_idx[c], mu, residual256 / 256, (residual256 % 256) * 100 / 256,
                   ch_sf[c].n, ch_sf[c].g));
  endtask

  task automatic idle_test(int c, longint m, inout expect_t e);
    bit changed;
    target_t head;
    logic [95:0] target;
    logic [95:0] now;
    reconcile(c, m, changed);
    if (changed) begin
      if (ch_queue[c].size() > 0 && tb_known && time_at(m) >= target_value(c, ch_queue[c][0]))
        fail("bench: a reconciliation and a due target share a test cycle");
      return;
    end
    if (ch_queue[c].size() == 0) return;
    head = ch_queue[c][0];
    if (m - changed_offset[c] < CONFIG_SETTLE) begin
      target = target_value(c, head);
      if (tb_known && time_at(m + 80) >= target) fail("bench: head tested too close to an offset write");
    end
    target = target_value(c, head);
    if (!tb_known) begin
      if (target[95:64] == 0) fail("bench: target in second 0 before the time base is set");
      ch_head_first[c] = 0;
      return;
    end
    now = time_at(m);
    if (now >= target) begin
      if (ch_head_first[c]) drop_head(c, m, "passed");
      else if (tb_valid && cfg_valid && first_written(c, head.idx, m)) begin
        match(c, m, now, target, e);
      end else begin
        drop_head(c, m, $sformatf("not ready: valid %0d, writer %0d", tb_valid, writer_holds(c, head.idx)));
        if (writer_holds(c, head.idx)) flush_writer(c, m, 0);
      end
    end else ch_head_first[c] = 0;
  endtask

  task automatic run_test(int c, longint m, inout expect_t e);
    bit complete;
    Superframe sf;
    int ng;
    int s;
    int q;
    logic [95:0] now;
    sf = ch_sf[c];
    if (sf.flushed && m > sf.flush_cycle + STOP_SETTLE) begin
      end_run(c, m, "superframe flushed");
      return;
    end
    now = time_at(m);
    if (now < ch_due[c]) return;
    ng = sf.n + sf.g;
    s = ch_k[c] / ng;
    q = ch_k[c] % ng;
    complete = 1;
    if (q == 0 && s > 0) complete = symbol_written(sf, s, m);
    if (!complete) begin
      input_error(c, $sformatf("underrun at symbol %0d", s));
      if (wr_sf[c] == sf) flush_writer(c, m, 0);
      else sf.flushed = 1;
      end_run(c, m, "underrun");
      return;
    end
    emit_sample(c, m, e);
    if (sf.flushed) e.kind = EXPECT_EITHER;
    if (ch_k[c] == sf.symbols * ng) superframe_end(c, m);
  endtask

  task automatic apply_disable(int c, longint m);
    if (ch_state[c] == CHANNEL_RUN) end_run(c, m, "disabled");
    ch_queue[c].delete();
    ch_head_changed[c] = m;
    ch_head_popped[c] = m;
    if (wr_sf[c] != null) wr_sf[c].flushed = 1;
    wr_state[c] = WRITER_WAIT;
    wr_sf[c] = null;
    ch_enabled[c] = 0;
  endtask

  task automatic model_test(int c, longint m);
    expect_t e;
    e.start = m + LATENCY;
    e.kind = EXPECT_IDLE;
    e.word = idle_word(c);
    e.flags = 0;
    e.match_cycle = -1;
    e.n = 0;
    e.g = 0;
    e.k = -1;
    e.first = 0;
    e.in_run = 0;
    if (ch_stop_seen[c]) begin
      ch_stop_seen[c] = 0;
      if (ch_state[c] == CHANNEL_RUN) end_run(c, m, "stopped");
    end
    if (ch_enable_pending[c] != 0 && m >= ch_enable_deadline[c]) begin
      if (ch_enable_pending[c] == 2) apply_disable(c, m);
      else ch_enabled[c] = 1;
      ch_enable_pending[c] = 0;
    end
    if (ch_enabled[c] && cfg_valid) begin
      if (ch_state[c] == CHANNEL_IDLE) idle_test(c, m, e);
      else run_test(c, m, e);
    end else if (ch_enabled[c] && ch_state[c] == CHANNEL_RUN) begin
      run_test(c, m, e);
    end
    if (m <= ch_stop_until[c] && e.kind == EXPECT_WORD) e.kind = EXPECT_EITHER;
    e.in_run = (ch_state[c] == CHANNEL_RUN) || e.kind != EXPECT_IDLE;
    if (rel(e.start) >= ((c < 2) ? 80 : 100)) expects[c].push_back(e);
  endtask

  // Deliver records whose arrival time has come.
  task automatic deliver_records();
    while (records_in_flight.size() > 0 && records_in_flight[0].due <= abs_cycle) begin
      record_t r;
      int c;
      r = records_in_flight.pop_front();
      c = r.channel;
      if (!r.is_timestamp) begin
        cnt_frame_idx[c] = r.frame_idx;
        cnt_frame_records[c]++;
        changed_channel_counts[c] = abs_cycle;
      end else begin
        target_t t;
        if (abs_cycle - changed_scale < CONFIG_SETTLE + RECORD_SETTLE) fail("bench: timestamp too close to a SUBSECOND_SCALE write");
        if (ch_enable_pending[c] != 0) fail($sformatf("bench: timestamp for channel %0d while its enable settles", c));
        t.idx = r.idx;
        t.raw = r.raw;
        t.sent = r.sent;
        if (!cfg_valid && cfg_valid_deadline >= 0) fail("bench: timestamp while the register copy may be refreshing");
        if (!ch_enabled[c] || !cfg_valid) begin
          cnt_dropped[c]++;
          changed_channel_counts[c] = abs_cycle;
          note($sformatf("model: timestamp for disabled channel %0d dropped", c));
        end else if (ch_queue[c].size() >= 4) begin
          if (ch_head_popped[c] >= r.sent) fail("bench: full queue changed while a timestamp was in flight");
          cnt_dropped[c]++;
          changed_channel_counts[c] = abs_cycle;
          note($sformatf("model: timestamp idx %0d for channel %0d dropped, queue full", r.idx, c));
        end else begin
          if (ch_queue[c].size() == 0) begin
            logic [95:0] target;
            target = target_value(c, t);
            if (ch_state[c] == CHANNEL_IDLE && tb_known && target >= time_at(r.sent) && target <= time_at(abs_cycle + 80))
              fail($sformatf("bench: timestamp for channel %0d arrives too close to its target", c));
            ch_head_first[c] = 1;
            ch_head_changed[c] = abs_cycle;
          end
          ch_queue[c].push_back(t);
        end
      end
    end
  endtask

  // ---------------------------------------------------------------------------------
  // lane monitor

  task automatic word_finished(int c, longint start, logic [39:0] w);
    expect_t e;
    bit is_valid;
    logic [2:0] flags;
    bit flags_known;
    words_checked++;
    is_valid = w[4];
    if (w[3:0] !== word_parity(w)) fail($sformatf("channel %0d word at %0d has bad parity: %010h", c, rel(start), w));
    if (w[7:6] !== 2'(c)) fail($sformatf("channel %0d word at %0d carries channel %0d", c, rel(start), w[7:6]));
    if (!is_valid && w !== idle_word(c)) fail($sformatf("channel %0d idle word at %0d is not clean: %010h", c, rel(start), w));
    if (is_valid) valid_words[c]++;
    if (is_valid && window_start >= 0 && start >= window_start && start < window_end) window_valid[c]++;
    if (is_valid && ch_latency_pending[c] >= 0) begin
      int latency;
      latency = int'(start - ch_latency_pending[c]);
      ch_latency_pending[c] = -1;
      latency_count++;
      ch_latency_seen[c]++;
      ch_latency_last[c] = latency;
      if (latency < latency_min) latency_min = latency;
      if (latency > latency_max) latency_max = latency;
      if (latency != LATENCY) fail($sformatf("channel %0d emission latency %0d cycles", c, latency));
    end
    flags = 0;
    flags_known = 1;
    if (expects[c].size() == 0 || expects[c][0].start != start) begin
      fail($sformatf("bench: no expectation for channel %0d word at %0d", c, rel(start)));
      flags_known = 0;
    end else begin
      e = expects[c].pop_front();
      case (e.kind)
        EXPECT_IDLE: if (is_valid) fail($sformatf("channel %0d word at %0d is valid (%010h), expected idle", c, rel(start), w));
        EXPECT_WORD: begin
          if (w !== e.word) fail($sformatf("channel %0d word at %0d is %010h, expected %010h (sample %0d)", c, rel(start), w, e.word, e.k));
          flags = e.flags;
        end
        EXPECT_EITHER: begin
          if (!is_valid) ch_stop_seen[c] = 1;
          else begin
            if (w !== e.word) fail($sformatf("channel %0d word at %0d is %010h, expected %010h or idle", c, rel(start), w, e.word));
            flags = e.flags;
          end
        end
        default: ;
      endcase
      if (is_valid && e.n > 0) rule_check(c, e, w);
      slip_track(c, start, is_valid, e.in_run);
    end
    if (c < 2) begin
      lane0_flags = flags;
      lane0_flags_start = start;
      lane0_flags_known = flags_known;
    end else begin
      lane1_flags = flags;
      lane1_flags_start = start;
      lane1_flags_known = flags_known;
    end
    if (reference_active && c == 0) reference_check(start, w);
    if (reference_active && c == 1 && is_valid) fail("channel 1 sends a valid word in the reference run");
  endtask

  // Tail words equal the prefix, and a symbol has N+G valid words.
  task automatic rule_check(int c, expect_t e, logic [39:0] w);
    int q;
    q = e.k % (e.n + e.g);
    if (q == 0) begin
      rule_symbol_valid[c] = 0;
    end
    if (rule_symbol_valid[c] < 0) return;
    if (w[5] !== (q == 0)) fail($sformatf("channel %0d symbol start flag wrong at sample %0d", c, e.k));
    if (q < e.g) prefix_words[c][q] = w;
    else if (q >= e.n && w[39:8] !== prefix_words[c][q - e.n][39:8]) fail($sformatf("channel %0d tail word %0d differs from its prefix", c, q - e.n));
    rule_symbol_valid[c]++;
    if (q == e.n + e.g - 1) begin
      if (rule_symbol_valid[c] != e.n + e.g) fail($sformatf("channel %0d symbol has %0d valid words, expected %0d", c, rule_symbol_valid[c], e.n + e.g));
      rule_symbols_checked++;
      rule_symbol_valid[c] = -1;
    end
  endtask

  task automatic frame_finished(longint start, logic [39:0] w);
    int number;
    logic [2:0] f0;
    logic [2:0] f1;
    bit known;
    logic [39:0] expected;
    frame_words_checked++;
    number = int'(((start - cycle0 - 80) / 40) % 128);
    known = 1;
    f0 = 0;
    f1 = 0;
    if (lane0_flags_start == start) begin
      f0 = lane0_flags;
      known = known && lane0_flags_known;
    end else if (rel(start) >= 80) begin
      fail("bench: lane 0 word missing for a frame word");
    end
    if (rel(start) >= 120) begin
      if (lane1_flags_start == start - 20) begin
        f1 = lane1_flags;
        known = known && lane1_flags_known;
      end else fail("bench: lane 1 word missing for a frame word");
    end
    if (w[3:0] !== word_parity(w)) fail($sformatf("frame word at %0d has bad parity: %010h", rel(start), w));
    if (known) begin
      expected = frame_word(number, f0, f1);
      if (w !== expected) fail($sformatf("frame word at %0d is %010h, expected %010h", rel(start), w, expected));
      frame_flags_seen[f0]++;
      frame_flags_lane1_seen[f1]++;
    end else begin
      if (w[39:25] !== {8'hB8, 7'(number)} || w[18:4] !== 0) fail($sformatf("frame word at %0d is %010h", rel(start), w));
    end
  endtask

  task automatic reference_check(longint start, logic [39:0] w);
    longint r;
    r = rel(start);
    if (r > reference_last + 200) return;
    if (reference_next < reference_count && longint'(reference_words[reference_next + 1][63:40]) == r) begin
      if (w !== reference_words[reference_next + 1][39:0])
        fail($sformatf("reference: word %0d at cycle %0d is %010h, file has %010h", reference_next, r, w, reference_words[reference_next + 1][39:0]));
      reference_next++;
    end else begin
      if (w[4]) fail($sformatf("reference: valid word %010h at cycle %0d not in the file", w, r));
      if (reference_next < reference_count && longint'(reference_words[reference_next + 1][63:40]) < r)
        fail($sformatf("reference: word %0d of the file (cycle %0d) was not sent", reference_next, reference_words[reference_next + 1][63:40]));
    end
  endtask

  int lane_phase = 0;

  // Work that is not needed every cycle runs in its own process, woken by this event,
  // so that the per-cycle process stays small.
  event heavy_event;
  bit heavy_needed;
  int heavy_word_channel = -1;
  longint heavy_word_start;
  logic [39:0] heavy_word;
  logic [39:0] heavy_frame;
  int heavy_tested = -1;

  task automatic monitor_lanes();
    longint r;
    longint start;
    int finished;
    if (need_cycle0) begin
      // The lanes show the old word until the second edge after the reset asserts.
      if (lane_frame && abs_cycle > core_reset_asserted + 1) begin
        cycle0 = abs_cycle - 80;
        slot = 0;
        lane_phase = 0;
        need_cycle0 = 0;
        note("cycle 0 found from the first frame word");
        for (int c = 0; c < NUM_CHANNELS; c++) expects[c].delete();
        begin
          expect_t e;
          e.start = cycle0 + 80;
          e.kind = EXPECT_IDLE;
          e.word = idle_word(0);
          e.flags = 0;
          e.n = 0;
          e.g = 0;
          e.k = -1;
                e.first = 0;
          e.in_run = 0;
          e.match_cycle = -1;
          expects[0].push_back(e);
        end
        lane0_flags_start = -1;
        lane1_flags_start = -1;
      end else begin
        if (lane_data !== 2'b00 && resets_acted && abs_cycle > core_reset_asserted + 2) fail("a data lane is not 0 before the first frame word");
        return;
      end
    end
    r = abs_cycle - cycle0;
    start = abs_cycle - 39;
    finished = -1;
    // lane_phase counts the cycles since cycle 80 modulo 80
    if (r >= 80) begin
      shift_lane0 = {shift_lane0[38:0], lane_data[0]};
      shift_frame = {shift_frame[38:0], lane_frame};
      if (lane_phase == 39) finished = 0;
      if (lane_phase == 79) finished = 1;
    end
    if (r >= 100) begin
      shift_lane1 = {shift_lane1[38:0], lane_data[1]};
      if (lane_phase == 59) finished = 2;
      if (lane_phase == 19) finished = 3;
    end else if (lane_data[1] !== 1'b0) fail("lane 1 is not 0 before its first word");
    if (r >= 80) lane_phase = (lane_phase == 79) ? 0 : lane_phase + 1;
    if (finished >= 0) begin
      heavy_word_channel = finished;
      heavy_word_start = start;
      heavy_word = (finished < 2) ? shift_lane0 : shift_lane1;
      heavy_frame = shift_frame;
      heavy_needed = 1;
    end
  endtask

  // ---------------------------------------------------------------------------------
  // per-cycle processes

  always @(posedge core_clk) begin
    abs_cycle = abs_cycle + 1;
    core_edge_time = $realtime;
    slot = (slot == 79) ? 0 : slot + 1;
    if (ifft_valid && ifft_ready[ifft_channel]) begin
      writer_take(int'(ifft_channel), ifft_symbol_start, ifft_superframe_start, int'(ifft_superframe_idx));
      advance_job(int'(ifft_channel));
    end
    if (core_in_reset && resets_acted && abs_cycle > core_reset_asserted + 1 && ifft_ready !== 4'b0) fail("ifft_ready high during core reset");
    // The register copy follows the first status transfer back from the core, which
    // needs two pclk edges for the reset synchronizer and two for the toggle, so no
    // ready can rise within 30 core cycles of the release.
    if (!core_in_reset && resets_acted && abs_cycle - core_reset_released <= 30 && ifft_ready !== 4'b0)
      fail($sformatf("ifft_ready high %0d cycles after core_rst_n was released", abs_cycle - core_reset_released));
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      if (!ifft_ready[c]) begin
        ready_low_run[c]++;
        if (ready_low_run[c] > ready_low_longest[c]) ready_low_longest[c] = ready_low_run[c];
      end else ready_low_run[c] = 0;
    end
    if (!core_in_reset && abs_cycle > core_reset_released + 4) begin
      if (abs_cycle == prev_fwd_sample_cycle + 1 && fwd_clk === prev_fwd) fail("fwd_clk did not toggle between two rising edges");
    end else if (core_in_reset && abs_cycle > core_reset_asserted + 2 && fwd_clk !== 1'b0) fail("fwd_clk not 0 during core reset");
    prev_fwd = fwd_clk;
    prev_fwd_sample_cycle = abs_cycle;
  end

  always @(negedge core_clk) begin
    heavy_needed = 0;
    heavy_word_channel = -1;
    heavy_tested = -1;
    monitor_lanes();
    if (cfg_valid_deadline >= 0 && abs_cycle >= cfg_valid_deadline) begin
      cfg_valid = 1;
      cfg_valid_deadline = -1;
    end
    if (snaps.size() > 0 || records_in_flight.size() > 0) heavy_needed = 1;
    if (cycle0 >= 0) begin
      heavy_tested = (slot == 61) ? 0 : (slot == 21) ? 1 : (slot == 1) ? 2 : (slot == 41) ? 3 : -1;
      if (heavy_tested >= 0) heavy_needed = 1;
    end
    if (heavy_needed) ->heavy_event;
    pps_drive();
    drive_ifft();
    drive_bus();
  end

  always @(heavy_event) begin
    if (heavy_word_channel >= 0) begin
      word_finished(heavy_word_channel, heavy_word_start, heavy_word);
      if (heavy_word_channel < 2) frame_finished(heavy_word_start, heavy_frame);
    end
    while (snaps.size() > 0 && snaps[0] <= abs_cycle) begin
      time_base_edge(snaps[0]);
      void'(snaps.pop_front());
    end
    deliver_records();
    if (heavy_tested >= 0) model_test(heavy_tested, abs_cycle);
  end

  // bus pipe: two cycles of delay, only valid is reset
  logic [63:0] bus_random = 64'h1234_5678_9ABC_DEF0;

  task automatic drive_bus();
    int slot;
    slot = int'(abs_cycle[1:0]);
    if (abs_cycle > 8) begin
      logic [255:0] expected_data;
      logic expected_valid;
      int old;
      old = int'(2'(abs_cycle[1:0] + 2'd2));
      expected_data = fb_history_data[old];
      expected_valid = fb_history_valid[old];
      if (fb_out_data !== expected_data) fail("fb_out_data differs from fb_in_data two cycles earlier");
      if (!core_in_reset && abs_cycle > core_reset_released + 4 && abs_cycle > core_reset_asserted + 4) begin
        if (fb_out_valid !== expected_valid) fail("fb_out_valid differs from fb_in_valid two cycles earlier");
      end else if (core_in_reset && abs_cycle > core_reset_asserted + 2 && fb_out_valid !== 1'b0) begin
        fail("fb_out_valid high during core reset");
      end
      fb_checked++;
    end
    // Shift in 64 fresh bits a cycle, so every bit of the bus toggles.
    bus_random = {bus_random[62:0], 1'b0} ^ (bus_random[63] ? 64'h42F0E1EBA9EA3693 : 64'h0) ^ 64'(abs_cycle);
    fb_in_data = {fb_in_data[191:0], bus_random};
    fb_in_valid = bus_random[17];
    fb_history_data[slot] = fb_in_data;
    fb_history_valid[slot] = fb_in_valid;
  endtask

  always @(posedge pclk) begin
    if (p_in_reset && apb_pready && resets_acted) fail("apb_pready high during APB reset");
  end

  // ---------------------------------------------------------------------------------
  // scenario helpers

  longint watchdog_cycles = 1500000;

  // Loops in the runs are bounded by a variable so that the compiler keeps them as loops.
  int channel_count = NUM_CHANNELS;
  longint rate_phase_start [3];
  longint rate_phase_end [3];
  int slip_windows [3][3];
  bit slip_history [NUM_CHANNELS][$];

  // Sleep most of the way, then step to the falling edge of the last cycle.
  task automatic wait_cycles(longint n);
    longint t;
    t = abs_cycle + n;
    if (n > 2) #(real'(n - 2) * core_period_ns * 1ns);
    while (abs_cycle < t) @(negedge core_clk);
  endtask

  task automatic wait_rel(longint r);
    while (cycle0 < 0) wait_cycles(10);
    if (abs_cycle < cycle0 + r) wait_cycles(cycle0 + r - abs_cycle);
  endtask

  function automatic longint now_rel();
    return rel(abs_cycle);
  endfunction

  function automatic longint next_test(int c, longint a);
    longint phase;
    longint r;
    phase = (c == 0) ? 61 : (c == 1) ? 21 : (c == 2) ? 1 : 41;
    r = a - cycle0 - phase;
    if (r < 0) r = 0;
    return cycle0 + phase + 80 * ((r + 79) / 80);
  endfunction

  task automatic set_channel_enable(int c, bit on);
    want_enable[c] = on;
    write_control(0);
  endtask

  task automatic start_up();
    #(40ns);
    release_resets(1, 0, 0);
    #(0.7ns);
    release_resets(0, 0, 1);
    #(1.9ns);
    release_resets(0, 1, 0);
    while (cycle0 < 0) wait_cycles(10);
  endtask

  task automatic configure_time(longint cps, longint window);
    logic [63:0] step;
    logic [63:0] scale;
    apb_write(A_CPS, 32'(cps));
    apb_write(A_PPS_WINDOW, 32'(window));
    step = step_for(cps);
    apb_write(A_STEP_LO, step[31:0]);
    apb_write(A_STEP_HI, step[63:32]);
    apb_write(A_RATE, {8'b0, rate_for(cps)});
    scale = scale_for(cps);
    apb_write(A_SCALE_LO, scale[31:0]);
    apb_write(A_SCALE_HI, scale[63:32]);
  endtask

  task automatic configure_channel(int c, int fft, int guard, int symbols, int frame_symbols, logic [31:0] offset);
    apb_write(a_offset(c), offset);
    apb_write(a_mode(c), 32'((guard << 4) | fft));
    apb_write(a_symbols(c), 32'(symbols));
    apb_write(a_frame_symbols(c), 32'(frame_symbols));
  endtask

  task automatic request_load(logic [31:0] seconds);
    apb_write(A_SECONDS_LOAD, seconds);
    write_control(32'h100);
  endtask

  task automatic pps_periodic(longint first, longint period, int count);
    for (int k = 0; k < count; k++) pps_pulse(first + period * k, 100);
  endtask

  // Timestamp fields for a target, optionally with the offset that makes it exact.
  task automatic timestamp_for(logic [95:0] target, logic [31:0] offset, bit tune,
                               output logic [31:0] seconds, output int subseconds,
                               output logic [31:0] offset_out, output logic [95:0] actual);
    logic [95:0] raw;
    logic [95:0] diff;
    logic [127:0] sub;
    raw = target - {{32{offset[31]}}, offset, 32'b0};
    seconds = raw[95:64];
    // When the offset is tuned, round the subseconds away from the offset's sign, so
    // that the tuned offset moves toward zero and never wraps.
    if (!tune) sub = (128'(raw[63:0]) + 128'(reg_scale >> 1)) / 128'(reg_scale);
    else if (!offset[31]) sub = (128'(raw[63:0]) + 128'(reg_scale) - 1) / 128'(reg_scale);
    else sub = 128'(raw[63:0]) / 128'(reg_scale);
    if (sub * 128'(reg_scale) >= (128'd1 << 64)) begin
      seconds = seconds + 1;
      sub = 0;
    end
    if (sub >= (128'd1 << 27)) fail("bench: subseconds out of range");
    subseconds = int'(sub);
    raw = {seconds, 64'(sub * 128'(reg_scale))};
    offset_out = offset;
    if (tune) begin
      diff = target - raw;
      offset_out = diff[63:32] + 32'(diff[31]);
    end
    actual = add_offset(raw, offset_out);
  endtask

  // Send a timestamp whose target lies r256/256 cycles before test cycle m of channel c.
  // Without tuning the subsecond unit rounds the target, and m moves to the test cycle
  // that the rounded target meets.
  task automatic aim_target(int c, int idx, inout longint m, input longint r256, input logic [31:0] offset,
                            input bit tune, output logic [95:0] actual);
    logic [95:0] target;
    logic [31:0] seconds;
    logic [31:0] offset_out;
    int subseconds;
    target = time_at(m) - span(m, r256);
    timestamp_for(target, offset, tune, seconds, subseconds, offset_out, actual);
    while (time_at(m) < actual) m += 80;
    while (time_at(m - 80) >= actual) m -= 80;
    if (offset_out != reg_offset[c]) begin
      apb_write(a_offset(c), offset_out);
      wait_cycles(CONFIG_SETTLE);
    end
    send_timestamp(c, idx, seconds, subseconds);
  endtask

  // Find a subsecond value and a test cycle m of channel c in [first, last] where the
  // target equals T(m) in bits 95 to 16 and has bit 24 set, then set the offset and
  // send the timestamp. The low 32 bits of a target come from subseconds x SCALE only.
  task automatic aim_exact(int c, int idx, longint first, longint last, output longint m_found);
    logic [63:0] product;
    logic [95:0] t;
    logic [95:0] step;
    logic [95:0] target;
    logic [95:0] d;
    logic [31:0] seconds;
    logic [31:0] offset;
    logic [31:0] seed;
    int sub;
    bit found;
    longint m0;
    m0 = next_test(c, first);
    m_found = m0;
    found = 0;
    seed = 32'h2545_F491;
    sub = 0;
    step = 96'(128'(increment_now(m0)) * 128'd80);
    if (increment_now(m0) != increment_now(last)) fail("bench: exact target window crosses an increment switch");
    for (int tries = 0; tries < 100000 && !found; tries++) begin
      seed = seed * 32'd1664525 + 32'd1013904223;
      sub = int'(seed[31:5]);
      product = 64'(128'(sub) * 128'(reg_scale));
      if (product[24]) begin
        t = time_at(m0);
        for (longint m = m0; m <= last && !found; m += 80) begin
          if (t[31:16] == product[31:16] && t[15:0] >= product[15:0]) begin
            found = 1;
            m_found = m;
            target = {t[95:32], product[31:0]};
          end
          t = t + step;
        end
      end
    end
    if (!found) begin
      fail("bench: no subsecond value gives an exact target");
      return;
    end
    d = target - {32'b0, product};
    offset = d[63:32];
    seconds = d[95:64] + 32'(offset[31]);
    if (add_offset({seconds, product}, offset) != target || time_at(m_found) < target || time_at(m_found - 80) >= target)
      fail("bench: exact target arithmetic");
    note($sformatf("exact target for channel %0d at cycle %0d, subseconds %0d, offset 0x%08h, T(m) - target %0d",
                   c, rel(m_found), sub, offset, time_at(m_found) - target));
    apb_write(a_offset(c), offset);
    wait_cycles(CONFIG_SETTLE);
    send_timestamp(c, idx, seconds, sub);
  endtask

  // Send a timestamp for an absolute target with the channel's present offset.
  task automatic send_target(int c, int idx, logic [95:0] target, output logic [95:0] actual);
    logic [31:0] seconds;
    logic [31:0] offset_out;
    int subseconds;
    timestamp_for(target, reg_offset[c], 0, seconds, subseconds, offset_out, actual);
    send_timestamp(c, idx, seconds, subseconds);
  endtask

  function automatic logic [95:0] after_samples(logic [95:0] t, longint samples);
    return t + 96'(128'(reg_step) * 128'(samples));
  endfunction

  function automatic int superframe_samples(int fft, int guard, int symbols);
    int n;
    n = 1024 << fft;
    return symbols * (n + guard_length(n, guard));
  endfunction

  task automatic wait_match(int c, int previous, longint limit, string what);
    longint deadline;
    deadline = abs_cycle + limit;
    while (ch_matches[c] == previous && abs_cycle < deadline) wait_cycles(20);
    if (ch_matches[c] == previous) fail($sformatf("channel %0d: no match for %s", c, what));
  endtask

  function automatic bit holds_written(int c, int idx);
    if (!writer_holds(c, idx)) return 0;
    return wr_sf[c].complete >= 1;
  endfunction

  task automatic wait_written(int c, int idx, longint limit);
    longint deadline;
    deadline = abs_cycle + limit;
    while (!holds_written(c, idx) && abs_cycle < deadline) wait_cycles(50);
    if (!holds_written(c, idx)) fail($sformatf("channel %0d: symbol 0 of idx %0d not written", c, idx));
  endtask

  task automatic wait_emitted(int c, int samples, longint limit);
    longint deadline;
    deadline = abs_cycle + limit;
    while (ch_emitted[c] < samples && abs_cycle < deadline) wait_cycles(50);
    if (ch_emitted[c] < samples) fail($sformatf("channel %0d: %0d samples emitted, expected %0d", c, ch_emitted[c], samples));
  endtask

  task automatic disable_and_enable(int c);
    drive_hold[c] = 1;
    set_channel_enable(c, 0);
    wait_cycles(CONFIG_SETTLE + 100);
    drop_jobs(c);
    drive_hold[c] = 0;
    set_channel_enable(c, 1);
    wait_cycles(CONFIG_SETTLE + 100);
  endtask

  // Read every counter once the model has been quiet long enough.
  int check_posted = 0;
  int check_done = 0;
  int check_kinds [$];
  string check_whats [$];

  task automatic check_post(int kind, string what);
    int ticket;
    ticket = check_posted;
    check_kinds.push_back(kind);
    check_whats.push_back(what);
    check_posted++;
    while (check_done <= ticket) @(posedge pclk);
  endtask

  task automatic check_counters(string what);
    check_post(0, what);
  endtask

  task automatic check_status(string what);
    check_post(1, what);
  endtask

  task automatic check_seconds(string what);
    check_post(2, what);
  endtask

  // checks over APB, one at a time in request order
  initial begin
    int kind;
    string what;
    forever begin
      while (check_done == check_posted) @(posedge pclk);
      kind = check_kinds.pop_front();
      what = check_whats.pop_front();
      case (kind)
        0: counters_body(what);
        1: status_body(what);
        default: seconds_body(what);
      endcase
      check_done++;
    end
  end

  task automatic counters_body(string what);
    logic [31:0] data;
    longint quiet;
    bit busy;
    int rejected_low;
    int tries;
    tries = 0;
    do begin
      busy = 0;
      quiet = abs_cycle - STATUS_SETTLE;
      if (changed_pps_counts > quiet || changed_parser_counts > quiet || records_in_flight.size() > 0
          || mi_beats.size() > 0) busy = 1;
      for (int c = 0; c < channel_count; c++) if (changed_channel_counts[c] > quiet) busy = 1;
      if (busy) wait_cycles(100);
      tries++;
    end while (busy && tries < 200);
    if (busy) fail($sformatf("bench: counters never quiet for %s", what));
    apb_read(A_PPS_COUNTS, data);
    if (data[31:16] != 16'(cnt_pps_accepted)) fail($sformatf("%s: %0d accepted PPS edges, expected %0d", what, data[31:16], cnt_pps_accepted));
    if (data[15:0] != 16'(cnt_pps_rejected)) fail($sformatf("%s: %0d rejected PPS edges, expected %0d", what, data[15:0], cnt_pps_rejected));
    apb_read(A_PARSER_A, data);
    if (data != {16'(cnt_crc_errors), 16'(cnt_records_kept)})
      fail($sformatf("%s: PARSER_COUNTS_A 0x%08h, expected CRC %0d kept %0d", what, data, cnt_crc_errors, cnt_records_kept));
    apb_read(A_PARSER_B, data);
    if (data != {16'(cnt_other), 16'(cnt_length_errors)})
      fail($sformatf("%s: PARSER_COUNTS_B 0x%08h, expected other %0d length %0d", what, data, cnt_other, cnt_length_errors));
    for (int c = 0; c < channel_count; c++) begin
      apb_read(a_channel_counts(c), data);
      if (data != {16'(cnt_input_errors[c]), 16'(cnt_dropped[c])})
        fail($sformatf("%s: CHANNEL_COUNTS_%0d 0x%08h, expected input errors %0d dropped %0d", what, c, data, cnt_input_errors[c], cnt_dropped[c]));
      apb_read(a_frame_status(c), data);
      if (data != {16'(cnt_frame_records[c]), 8'b0, 8'(cnt_frame_idx[c])})
        fail($sformatf("%s: FRAME_STATUS_%0d 0x%08h, expected %0d records, idx %0d", what, c, data, cnt_frame_records[c], cnt_frame_idx[c]));
    end
    note($sformatf("counters checked (%s)", what));
  endtask

  // STATUS against the model, away from any change.
  task automatic status_body(string what);
    logic [31:0] data;
    logic [31:0] expected;
    bit busy;
    int tries;
    tries = 0;
    do begin
      busy = (abs_cycle - changed_time_valid < STATUS_SETTLE) || records_in_flight.size() > 0;
      for (int c = 0; c < channel_count; c++) begin
        if (abs_cycle - ch_head_changed[c] < STATUS_SETTLE || abs_cycle - ch_state_changed[c] < STATUS_SETTLE) busy = 1;
        if (ch_enable_pending[c] != 0) busy = 1;
      end
      if (busy) wait_cycles(100);
      tries++;
    end while (busy && tries < 300);
    if (busy) fail($sformatf("bench: status never quiet for %s", what));
    expected = {20'b0, 4'b0, 4'b0, 2'b0, cfg_valid, tb_valid};
    for (int c = 0; c < channel_count; c++) begin
      expected[4 + c] = (ch_state[c] == CHANNEL_RUN);
      expected[8 + c] = (ch_queue[c].size() > 0);
    end
    apb_read(A_STATUS, data);
    if (data != expected) fail($sformatf("%s: STATUS 0x%08h, expected 0x%08h", what, data, expected));
  endtask

  task automatic seconds_body(string what);
    logic [31:0] data;
    logic [95:0] t;
    longint guard;
    // Read well away from a second boundary, since the copy lags the core.
    guard = STATUS_SETTLE;
    t = time_at(abs_cycle);
    while (tb_known && (time_at(abs_cycle + guard)[95:64] != t[95:64] || time_at(abs_cycle - guard)[95:64] != t[95:64]
                        || abs_cycle - tb_snap < guard)) begin
      wait_cycles(50);
      t = time_at(abs_cycle);
    end
    apb_read(A_TIME_SECONDS, data);
    if (data != t[95:64]) fail($sformatf("%s: TIME_SECONDS %0d, expected %0d", what, data, t[95:64]));
    else note($sformatf("%s: TIME_SECONDS %0d", what, data));
  endtask

  task automatic check_requests(bit delay_pending, bit guard_pending, string what);
    logic [31:0] expected;
    expected = {21'b0, guard_pending, delay_pending, apb_load_toggle != core_load_ack, 4'b0, want_enable};
    apb_expect(A_CONTROL, expected, what);
  endtask

  // Count the samples in every window of 175 slots of a run, by phase of the time base.
  task automatic slip_track(int c, longint start, bit is_valid, bit in_run);
    int count;
    int phase;
    if (rate_phase_start[0] == 0) return;
    if (!in_run) begin
      slip_history[c].delete();
      return;
    end
    slip_history[c].push_back(is_valid);
    if (slip_history[c].size() > 175) void'(slip_history[c].pop_front());
    if (slip_history[c].size() < 175) return;
    count = 0;
    foreach (slip_history[c][k]) count += slip_history[c][k];
    phase = -1;
    for (int p = 0; p < 3; p++) begin
      if (start - 19 - 174 * 80 >= rate_phase_start[p] && start - 19 <= rate_phase_end[p]) phase = p;
    end
    if (phase < 0) return;
    if (count == 127) slip_windows[phase][0]++;
    else if (count == 128) slip_windows[phase][1]++;
    else if (count == 129) slip_windows[phase][2]++;
    else fail($sformatf("channel %0d: %0d samples in 175 slots", c, count));
  endtask

  task automatic finish_run();
    wait_cycles(300);
    if (latency_count > 0) begin
      $display("FIGURE emission_latency_min_cycles %0d", latency_min);
      $display("FIGURE emission_latency_max_cycles %0d", latency_max);
    end
    for (int c = 0; c < channel_count; c++) begin
      if (ch_latency_pending[c] >= 0 && ch_last_match[c] >= 0 && abs_cycle - ch_latency_pending[c] > 200)
        fail($sformatf("channel %0d matched but sent no word", c));
    end
    note($sformatf("summary: %0d data words, %0d frame words, %0d symbols checked by rule, %0d samples taken, %0d APB accesses, %0d bus beats",
                   words_checked, frame_words_checked, rule_symbols_checked, samples_taken_total, apb_accesses, fb_checked));
    note($sformatf("summary: matches %0d/%0d/%0d/%0d, valid words %0d/%0d/%0d/%0d",
                   ch_matches[0], ch_matches[1], ch_matches[2], ch_matches[3],
                   valid_words[0], valid_words[1], valid_words[2], valid_words[3]));
    if (errors == 0) $display("BENCH PASS");
    else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  always @(posedge core_clk) begin
    if (abs_cycle == watchdog_cycles) begin
      fail($sformatf("watchdog: run %s did not finish within %0d cycles", test_name, watchdog_cycles));
      $display("BENCH FAIL");
      $finish;
    end
  end

  // ---------------------------------------------------------------------------------
  // workload

  task automatic run_workload();
    int fft [NUM_CHANNELS];
    int guard [NUM_CHANNELS];
    logic [31:0] offset [NUM_CHANNELS];
    logic [95:0] target [NUM_CHANNELS];
    logic [95:0] actual;
    longint m [NUM_CHANNELS];
    longint p0;
    real window_us;
    real total;
    real minimum;
    real rate;
    int frame_idx;
    fft = '{0, 0, 1, 1};
    guard = '{0, 6, 2, 4};
    offset = '{32'h1000_0000, 32'hE000_0000, 32'h7FFF_0000, 32'h0000_0000};
    watchdog_cycles = 200000;
    start_up();
    note("workload: four channels at 1K and 2K, sustained emission");
    configure_time(20000, 2);
    for (int c = 0; c < channel_count; c++) configure_channel(c, fft[c], guard[c], 2, 2, offset[c]);
    want_enable = 4'hF;
    request_load(100);
    for (int c = 0; c < channel_count; c++) begin
      add_job(c, 1, 1024 << fft[c], 2, -1);
      add_job(c, 2, 1024 << fft[c], 2, -1);
    end
    wait_cycles(CONFIG_SETTLE + 50);
    p0 = now_rel() + 100;
    pps_periodic(p0, 20000, 8);
    wait_rel(p0 + 20000 + 100);
    check_status("time valid");
    for (int c = 0; c < channel_count; c++) begin
      m[c] = next_test(c, cycle0 + p0 + 20000 + 2500 + 9000 * c);
      aim_target(c, 1, m[c], 40 + 4000 * c, offset[c], 1, target[c]);
      send_target(c, 2, after_samples(target[c], superframe_samples(fft[c], guard[c], 2)), actual);
      send_frame_start(c, 1, 8 * c);
    end
    for (int c = 0; c < channel_count; c++) wait_match(c, 0, m[c] - abs_cycle + 500, "workload start");
    window_start = m[3] + 1000;
    window_end = window_start + 98000;
    note($sformatf("workload: measuring window %0d to %0d", rel(window_start), rel(window_end)));
    frame_idx = 20;
    while (abs_cycle < window_end + 100) begin
      logic [31:0] data;
      wait_cycles(7000);
      send_frame_start(frame_idx % 4, 1, frame_idx);
      frame_idx++;
      apb_read(A_STATUS, data);
      apb_read(A_ECC_COUNTS, data);
      if (data != 0) fail($sformatf("ECC_COUNTS 0x%08h without injection", data));
      note($sformatf("workload: %0d/%0d/%0d/%0d samples emitted", ch_emitted[0], ch_emitted[1], ch_emitted[2], ch_emitted[3]));
    end
    check_counters("end of workload");
    window_us = real'(window_end - window_start) * core_period_ns / 1000.0;
    total = 0;
    minimum = 1.0e9;
    for (int c = 0; c < channel_count; c++) begin
      rate = real'(window_valid[c]) / window_us;
      total += rate;
      if (rate < minimum) minimum = rate;
      note($sformatf("workload: channel %0d sent %0d samples in %0.3f us", c, window_valid[c], window_us));
    end
    note($sformatf("workload: %0d IFFT samples written, %0d lane words, %0d frame words", samples_taken_total, words_checked, frame_words_checked));
    $display("FIGURE output_msps %0.3f", total);
    $display("FIGURE channel_msps_min %0.3f", minimum);
    if (total < 36.5) fail($sformatf("output rate %0.3f MS/s below 36.5", total));
    if (minimum < 9.13) fail($sformatf("channel rate %0.3f MS/s below 9.13", minimum));
  endtask

  // ---------------------------------------------------------------------------------
  // latency

  typedef struct {
    int fft;
    int guard;
    int bin;
    int offset_kind;
    bit full;
    logic [31:0] offset;
  } trial_t;

  trial_t trials [NUM_CHANNELS][$];
  int threads_done = 0;
  bit mode_hit [4][7];
  int full_symbols_done = 0;

  // Match one superframe of channel c with the mode, offset and residual bin of tr. Only
  // offset kind 0 lets the offset move to make the target exact.
  task automatic latency_trial(int c, int idx, trial_t tr);
    int n;
    int g;
    int previous;
    int emitted;
    longint m;
    longint r256;
    logic [95:0] actual;
    n = 1024 << tr.fft;
    g = guard_length(n, tr.guard);
    configure_channel(c, tr.fft, tr.guard, 2, 1, tr.offset);
    wait_cycles(CONFIG_SETTLE);
    add_job(c, idx, n, 2, -1);
    wait_written(c, idx, 8 * n + 20000);
    m = next_test(c, abs_cycle + CONFIG_SETTLE + RECORD_SETTLE + 700);
    r256 = (tr.bin == 0) ? 2 : (tr.bin == 79) ? 79 * 256 + 252 : tr.bin * 256 + 128;
    previous = ch_matches[c];
    aim_target(c, idx, m, r256, tr.offset, tr.offset_kind == 0, actual);
    wait_match(c, previous, m - abs_cycle + 400, "latency trial");
    if (ch_last_match[c] != m) fail($sformatf("channel %0d matched at %0d, aimed at %0d", c, rel(ch_last_match[c]), rel(m)));
    else mode_hit[tr.fft][tr.guard] = 1;
    emitted = ch_emitted[c];
    if (tr.full) begin
      wait_emitted(c, emitted + n + g + 3, 130 * (n + g) + 2000);
      full_symbols_done++;
    end else wait_cycles(700);
  endtask

  task automatic latency_channel(int c);
    int idx;
    idx = 0;
    foreach (trials[c][t]) begin
      trial_t tr;
      tr = trials[c][t];
      idx = (idx + 1) % 16;
      latency_trial(c, idx, tr);
      note($sformatf("latency: channel %0d trial %0d done (%0dK, guard code %0d, bin %0d, offset 0x%08h%s)",
                     c, t, 1 << tr.fft, tr.guard, ch_last_residual_bin[c], reg_offset[c], tr.full ? ", full symbol" : ""));
      disable_and_enable(c);
    end
    threads_done++;
  endtask

  task automatic run_latency();
    trial_t all [$];
    int bin_order [80];
    longint cost [NUM_CHANNELS];
    int missing;
    watchdog_cycles = 1200000;
    for (int b = 0; b < 80; b++) bin_order[b] = b;
    for (int b = 79; b > 0; b--) begin
      int j;
      int t;
      j = $urandom_range(0, b);
      t = bin_order[b];
      bin_order[b] = bin_order[j];
      bin_order[j] = t;
    end
    for (int i = 0; i < 83; i++) begin
      trial_t tr;
      if (i < 28) begin
        tr.fft = i / 7;
        tr.guard = i % 7;
      end else begin
        tr.fft = 0;
        tr.guard = i % 7;
      end
      tr.full = (i < 14);
      tr.bin = (i < 80) ? bin_order[i] : 40;
      tr.offset_kind = (i < 80) ? 0 : i - 79;
      case (tr.offset_kind)
        0: tr.offset = 32'($urandom_range(0, 32'hE000_0000) - 32'h7000_0000);
        1: tr.offset = 32'h8000_0000;
        2: tr.offset = 32'h7FFF_FFFF;
        default: tr.offset = 32'h0000_0000;
      endcase
      all.push_back(tr);
    end
    for (int c = 0; c < channel_count; c++) cost[c] = 0;
    foreach (all[i]) begin
      int best;
      int n;
      best = 0;
      for (int c = 1; c < channel_count; c++) if (cost[c] < cost[best]) best = c;
      n = 1024 << all[i].fft;
      trials[best].push_back(all[i]);
      cost[best] += all[i].full ? 110 * (n + guard_length(n, all[i].guard)) + n + 3000 : n + 3500;
    end
    start_up();
    note("latency: 83 matches over every FFT size, guard fraction and residual bin, 1K and 2K symbols in full");
    configure_time(20000, 2);
    want_enable = 4'hF;
    request_load(100);
    wait_cycles(CONFIG_SETTLE + 50);
    pps_periodic(now_rel() + 100, 20000, 60);
    wait_rel(now_rel() + 20300);
    if (!tb_valid) fail("time not valid after two PPS edges");
    for (int c = 0; c < channel_count; c++) begin
      automatic int cc = c;
      fork
        latency_channel(cc);
      join_none
    end
    while (threads_done < NUM_CHANNELS) wait_cycles(1000);

    // A higher SAMPLE_RATE makes mu reach its limit of 65535 for a late residual. The
    // last trial uses a rate above 1023 with a short residual, so that the upper
    // bits of the rate are multiplied without saturation.
    note("latency: SAMPLE_RATE 400 with a residual of 20 and of 70 cycles, SAMPLE_RATE 1040 with 5 cycles");
    apb_write(A_RATE, 400);
    wait_cycles(CONFIG_SETTLE);
    for (int k = 0; k < 3; k++) begin
      longint m;
      logic [95:0] actual;
      int previous;
      int residual [3];
      residual = '{20, 70, 5};
      if (k == 2) apb_write(A_RATE, 1040);
      configure_channel(0, 0, 3, 2, 1, 32'h1000_0000);
      wait_cycles(CONFIG_SETTLE);
      add_job(0, 9 + k, 1024, 2, -1);
      wait_written(0, 9 + k, 20000);
      m = next_test(0, abs_cycle + CONFIG_SETTLE + RECORD_SETTLE + 700);
      previous = ch_matches[0];
      aim_target(0, 9 + k, m, residual[k] * 256, 32'h1000_0000, 1, actual);
      wait_match(0, previous, m - abs_cycle + 400, "latency trial with a raised SAMPLE_RATE");
      wait_cycles(700);
      note($sformatf("latency: mu %0d at SAMPLE_RATE %0d", ch_mu[0], reg_rate));
      if (k == 1 && ch_mu[0] != 65535) fail("mu did not reach 65535");
      if (k == 2 && (ch_mu[0] == 0 || ch_mu[0] == 65535)) fail("mu not inside its range at SAMPLE_RATE 1040");
      disable_and_enable(0);
    end
    missing = 0;
    for (int b = 0; b < 80; b++) if (!residual_bins[b]) missing++;
    if (missing > 0) fail($sformatf("%0d residual bins of 80 were not met", missing));
    else note("latency: the residual met every one of 80 one-cycle bins");
    missing = 0;
    for (int f = 0; f < 4; f++) for (int g = 0; g < 7; g++) if (!mode_hit[f][g]) missing++;
    if (missing > 0) fail($sformatf("%0d of 28 modes were not matched", missing));
    else note($sformatf("latency: every FFT size and guard fraction matched, %0d symbols emitted in full", full_symbols_done));
    check_counters("end of latency");
  endtask

  // ---------------------------------------------------------------------------------
  // latency sweep

  string sweep_ffts = "0123";
  string sweep_guards = "0123456";
  int sweep_matches = 2;
  logic [31:0] sweep_offsets [3] = '{32'h8000_0000, 32'h0000_0000, 32'h7FFF_FFFF};

  function automatic string guard_name(int code);
    case (code)
      0: return "1/128";
      1: return "1/32";
      2: return "1/16";
      3: return "19/256";
      4: return "1/8";
      5: return "19/128";
      default: return "1/4";
    endcase
  endfunction

  // Digits of a plusarg list, each below limit
  function automatic bit digits_valid(string list, int limit);
    if (list.len() == 0) return 0;
    for (int k = 0; k < list.len(); k++) begin
      if (list[k] < "0" || list[k] >= 8'("0" + limit)) return 0;
    end
    return 1;
  endfunction

  // Keep each channel's residual list in its own element, because the simulator shares an
  // automatic string between the forked calls of a task (Verilator 5.046).
  string sweep_residuals [NUM_CHANNELS];

  task automatic sweep_channel(int c);
    trial_t tr;
    int idx;
    int matched;
    int measured;
    int lowest;
    int highest;
    int previous_matches;
    int previous_seen;
    idx = 0;
    for (int f = 0; f < sweep_ffts.len(); f++) begin
      for (int g = 0; g < sweep_guards.len(); g++) begin
        for (int o = 0; o < 3; o++) begin
          tr.fft = sweep_ffts[f] - "0";
          tr.guard = sweep_guards[g] - "0";
          tr.offset = sweep_offsets[o];
          tr.offset_kind = 1 + o;
          tr.full = 0;
          matched = 0;
          measured = 0;
          lowest = 1000000;
          highest = -1;
          sweep_residuals[c] = "";
          for (int k = 0; k < sweep_matches; k++) begin
            tr.bin = (sweep_matches == 1) ? 40 : k * 79 / (sweep_matches - 1);
            previous_matches = ch_matches[c];
            previous_seen = ch_latency_seen[c];
            idx = (idx + 1) % 16;
            latency_trial(c, idx, tr);
            if (ch_matches[c] == previous_matches + 1) begin
              matched++;
              if (sweep_residuals[c].len() > 0) sweep_residuals[c] = {sweep_residuals[c], ","};
              sweep_residuals[c] = {sweep_residuals[c], $sformatf("%0d", ch_last_residual_bin[c])};
            end
            if (ch_latency_seen[c] == previous_seen + 1) begin
              measured++;
              if (ch_latency_last[c] < lowest) lowest = ch_latency_last[c];
              if (ch_latency_last[c] > highest) highest = ch_latency_last[c];
            end
            disable_and_enable(c);
          end

          // One line for each case, read by scripts/latency_table.py
          if (measured > 0)
            $display("LATENCY channel %0d fft %0dK guard %s offset 0x%08h matches %0d measured %0d min %0d max %0d bins %s",
                     c, 1 << tr.fft, guard_name(tr.guard), tr.offset, matched, measured, lowest, highest, sweep_residuals[c]);
          else
            $display("LATENCY channel %0d fft %0dK guard %s offset 0x%08h matches %0d measured 0 min - max - bins -",
                     c, 1 << tr.fft, guard_name(tr.guard), tr.offset, matched);
          if (matched != sweep_matches || measured != sweep_matches)
            fail($sformatf("channel %0d: %0d matches and %0d latencies of %0d in a sweep case", c, matched, measured, sweep_matches));
        end
      end
    end
    threads_done++;
  endtask

  task automatic run_latency_sweep();
    longint span_cycles;
    void'($value$plusargs("sweep_ffts=%s", sweep_ffts));
    void'($value$plusargs("sweep_guards=%s", sweep_guards));
    void'($value$plusargs("sweep_matches=%d", sweep_matches));
    if (!digits_valid(sweep_ffts, 4) || !digits_valid(sweep_guards, 7) || sweep_matches < 1) begin
      fail($sformatf("bad sweep: FFT codes '%s', guard codes '%s', %0d matches", sweep_ffts, sweep_guards, sweep_matches));
      return;
    end

    // Allow each match four channels' worth of symbol writing and the fixed waits
    span_cycles = 60000;
    for (int f = 0; f < sweep_ffts.len(); f++)
      span_cycles += longint'(sweep_guards.len() * 3 * sweep_matches) * (4 * (1024 << (sweep_ffts[f] - "0")) + 6000);
    watchdog_cycles = span_cycles;
    start_up();
    note($sformatf("latency sweep: FFT codes %s, guard codes %s, offsets 0x80000000, 0 and 0x7FFFFFFF, %0d matches a case, every channel",
                   sweep_ffts, sweep_guards, sweep_matches));
    configure_time(20000, 2);
    want_enable = 4'hF;
    request_load(100);
    wait_cycles(CONFIG_SETTLE + 50);
    pps_periodic(now_rel() + 100, 20000, int'(span_cycles / 20000) + 2);
    wait_rel(now_rel() + 20300);
    if (!tb_valid) fail("time not valid after two PPS edges");
    for (int c = 0; c < channel_count; c++) begin
      automatic int cc = c;
      fork
        sweep_channel(cc);
      join_none
    end
    while (threads_done < NUM_CHANNELS) wait_cycles(1000);
    check_counters("end of latency sweep");
  endtask

  // ---------------------------------------------------------------------------------
  // reference scenario

  task automatic run_reference();
    int fd;
    logic [63:0] step;
    logic [63:0] scale;
    watchdog_cycles = 420000;
    fd = $fopen("tests/cases/reference_expected.hex", "r");
    if (fd == 0) begin
      fail("tests/cases/reference_expected.hex is missing");
      return;
    end
    $fclose(fd);
    for (int k = 0; k < 16384; k++) reference_words[k] = 64'hFFFF_FFFF_FFFF_FFFF;
    $readmemh("tests/cases/reference_expected.hex", reference_words);
    if (reference_words[0] == 64'hFFFF_FFFF_FFFF_FFFF || reference_words[0] == 0 || reference_words[0] > 16383) begin
      fail("reference file has no entry count");
      return;
    end
    reference_count = int'(reference_words[0]);
    if (reference_words[reference_count] == 64'hFFFF_FFFF_FFFF_FFFF) begin
      fail("reference file is shorter than its entry count");
      return;
    end
    reference_last = longint'(reference_words[reference_count][63:40]);
    note($sformatf("reference: %0d expected words, first at cycle %0d, last at cycle %0d",
                   reference_count, reference_words[1][63:40], reference_last));
    start_up();
    step = 64'd100880631653099104;
    scale = 64'd10088063165309910;
    apb_write(A_CPS, 20000);
    apb_write(A_PPS_WINDOW, 2);
    apb_write(A_SECONDS_LOAD, 100);
    apb_write(A_STEP_LO, step[31:0]);
    apb_write(A_STEP_HI, step[63:32]);
    apb_write(A_RATE, 183);
    apb_write(A_SCALE_LO, scale[31:0]);
    apb_write(A_SCALE_HI, scale[63:32]);
    apb_write(a_offset(0), 32'h0000_1234);
    apb_write(a_mode(0), 32'h60);
    apb_write(a_symbols(0), 2);
    apb_write(a_frame_symbols(0), 1);
    want_enable = 4'h1;
    write_control(32'h100);
    if (now_rel() >= 5000) fail("reference: register writes not done before cycle 5000");
    for (int k = 0; k <= 20; k++) pps_pulse(6000 + 20000 * k, 100);
    add_job(0, 5, 1024, 2, 8000);
    reference_active = 1;
    wait_rel(9000);
    send_timestamp(0, 5, 103, 1234);
    wait_rel(10000);
    if (mi_beats.size() != 0) fail("reference: timestamp not sent before cycle 10000");
    while (now_rel() < reference_last + 260) begin
      wait_cycles(20000);
      note($sformatf("reference: %0d of %0d words matched", reference_next, reference_count));
    end
    if (ch_matches[0] != 1) fail($sformatf("reference: %0d matches, expected 1", ch_matches[0]));
    else note($sformatf("reference: match at cycle %0d, mu %0d", rel(ch_last_match[0]), ch_mu[0]));
    if (reference_next != reference_count) fail($sformatf("reference: %0d of %0d words seen", reference_next, reference_count));
    else note("reference: every word equals the model's file in value and cycle");
  endtask

  // ---------------------------------------------------------------------------------
  // rate against the time base

  task automatic run_rate();
    longint p0;
    longint rise;
    longint snap [12];
    longint periods [11];
    longint m [NUM_CHANNELS];
    logic [31:0] offset [NUM_CHANNELS];
    logic [95:0] target [NUM_CHANNELS];
    logic [95:0] actual;
    int k_total;
    string label [3];
    int guard [NUM_CHANNELS];
    watchdog_cycles = 500000;
    guard = '{0, 2, 0, 0};
    periods = '{50001, 50001, 50000, 50000, 49999, 49999, 49999, 49999, 49999, 49999, 49999};
    offset = '{32'h0100_0000, 32'h9000_0000, 32'h6000_0000, 32'hF000_0000};
    label = '{"+20 ppm", "0 ppm", "-20 ppm"};
    start_up();
    note("rate: PPS at +20, 0 and -20 ppm against CYCLES_PER_SECOND 50000 with two edges missing, adjoining superframes on four channels");
    configure_time(50000, 2);
    for (int c = 0; c < channel_count; c++) begin
      configure_channel(c, 0, guard[c], 2, 1, offset[c]);
      add_job(c, 1, 1024, 2, -1);
      add_job(c, 2, 1024, 2, -1);
    end
    want_enable = 4'hF;
    request_load(1000);
    wait_cycles(CONFIG_SETTLE + 50);
    p0 = now_rel() + 100;
    rise = p0;
    pps_pulse(rise, 100);
    snap[0] = cycle0 + rise + 2;
    // Edges 6 and 7 are missing, so edge 8 comes three seconds after edge 5, with a
    // count above 2^17.
    for (int k = 0; k < 11; k++) begin
      rise += periods[k];
      if (k != 5 && k != 6) pps_pulse(rise, 100);
      snap[k + 1] = cycle0 + rise + 2;
    end
    // A phase ends before the snap that starts the next one, since the time base steps
    // there by the cycle that the old increment missed.
    rate_phase_start[0] = snap[1] + 128;
    rate_phase_end[0] = snap[3] - 1;
    rate_phase_start[1] = snap[3] + 128;
    rate_phase_end[1] = snap[5] - 1;
    rate_phase_start[2] = snap[5] + 128;
    rate_phase_end[2] = snap[11];
    wait_rel(p0 + 50001 + 100);
    if (!tb_valid) fail("time not valid");
    for (int c = 0; c < channel_count; c++) begin
      k_total = superframe_samples(0, guard[c], 2);
      m[c] = next_test(c, cycle0 + p0 + 50001 + 2500 + 6000 * c);
      aim_target(c, 1, m[c], 3000 + 4400 * c, offset[c], 1, target[c]);
      send_target(c, 2, after_samples(target[c], k_total), actual);
    end
    for (int c = 0; c < channel_count; c++) wait_match(c, 0, m[c] - abs_cycle + 500, "rate start");
    while (abs_cycle < cycle0 + p0 + 410000) begin
      wait_cycles((cycle0 + p0 + 410000 - abs_cycle < 50000) ? cycle0 + p0 + 410000 - abs_cycle : 50000);
      note($sformatf("rate: %0d/%0d/%0d/%0d samples, time base increment %0d", ch_emitted[0], ch_emitted[1],
                     ch_emitted[2], ch_emitted[3], increment_now(abs_cycle)));
    end
    // The samples sent since each match against the time base, independent of the model.
    for (int c = 0; c < channel_count; c++) begin
      logic [127:0] elapsed;
      longint expected;
      elapsed = 128'(time_at(abs_cycle) - target[c]);
      expected = longint'(elapsed / 128'(reg_step)) + 1;
      note($sformatf("rate: channel %0d sent %0d samples on the lane, time base gives %0d", c, valid_words[c], expected));
      if (valid_words[c] > expected || valid_words[c] < expected - 2)
        fail($sformatf("channel %0d: %0d samples against %0d from the time base", c, valid_words[c], expected));
      if (ch_adjoined[c] != 1) fail($sformatf("channel %0d: superframes did not adjoin", c));
    end
    for (int p = 0; p < 3; p++) begin
      note($sformatf("rate: %s, windows of 175 slots with 127/128/129 samples: %0d/%0d/%0d", label[p],
                     slip_windows[p][0], slip_windows[p][1], slip_windows[p][2]));
    end
    if (slip_windows[0][0] == 0 || slip_windows[0][2] != 0) fail("rate: +20 ppm shows no slip of one sample against the core clock");
    if (slip_windows[1][0] != 0 || slip_windows[1][2] != 0 || slip_windows[1][1] == 0) fail("rate: 0 ppm is not 128 samples in every 175 slots");
    if (slip_windows[2][2] == 0 || slip_windows[2][0] != 0) fail("rate: -20 ppm shows no slip of one sample against the core clock");
    check_counters("end of rate");
  endtask

  // ---------------------------------------------------------------------------------
  // ECC injection

  task automatic run_ecc();
    longint p0;
    longint m [2];
    logic [95:0] actual;
    logic [31:0] data;
    int ng;
    watchdog_cycles = 200000;
    start_up();
    note("ecc: single and double errors in delay and guard words");
    configure_time(20000, 2);
    configure_channel(0, 0, 1, 2, 1, 32'h0);
    configure_channel(1, 0, 1, 2, 1, 32'h2000_0000);
    configure_channel(2, 0, 0, 2, 1, 32'h0);
    want_enable = 4'h7;
    request_load(100);
    drive_hold[0] = 1;
    drive_hold[1] = 1;
    add_job(0, 1, 1024, 2, -1);
    add_job(1, 1, 1024, 2, -1);
    ng = 1024 + 32;
    wait_cycles(CONFIG_SETTLE + 50);
    p0 = now_rel() + 100;
    pps_periodic(p0, 20000, 8);

    // delay word, one check bit
    apb_write(A_INJECT_MASK, 32'h01);
    write_control(32'h200);
    wait_cycles(CONFIG_SETTLE);
    check_requests(1, 0, "delay arm pending");
    drive_hold[0] = 0;
    wait_written(0, 1, 20000);
    wait_cycles(CONFIG_SETTLE);
    check_requests(0, 0, "delay arm done");

    // delay word, two check bits
    apb_write(A_INJECT_MASK, 32'h06);
    write_control(32'h200);
    wait_cycles(CONFIG_SETTLE);
    check_requests(1, 0, "second delay arm pending");
    drive_hold[1] = 0;
    wait_written(1, 1, 20000);
    wait_cycles(CONFIG_SETTLE);
    check_requests(0, 0, "second delay arm done");

    // guard word of channel 0's first prefix, one check bit
    apb_write(A_INJECT_MASK, 32'h10);
    write_control(32'h400);
    wait_cycles(CONFIG_SETTLE);
    check_requests(0, 1, "guard arm pending");
    wait_rel(p0 + 20000 + 100);
    if (!tb_valid) fail("time not valid");
    check_requests(0, 1, "guard arm pending after the load");

    // Channel 2's queue is filled while its writer holds nothing. Superframe 6 then
    // drops the head (idx 5) and is flushed for the next one (idx 8), which stays.
    note("ecc: four targets queued on channel 2, then reconciled against superframe 6");
    for (int k = 0; k < 4; k++) begin
      int queued_idx [4];
      queued_idx = '{5, 8, 4, 3};
      send_target(2, queued_idx[k], time_at(abs_cycle) + {32'(k + 20), 64'd0}, actual);
    end
    wait_mi_idle();
    wait_cycles(RECORD_SETTLE + 200);
    add_job(2, 6, 1024, 2, -1);
    m[0] = next_test(0, abs_cycle + 1500);
    aim_target(0, 1, m[0], 2000, 32'h0, 1, actual);
    m[1] = next_test(1, m[0] + 20000);
    aim_target(1, 1, m[1], 6000, 32'h2000_0000, 1, actual);
    wait_match(0, 0, m[0] - abs_cycle + 400, "ecc channel 0");
    wait_emitted(0, 40, 6000);
    wait_cycles(CONFIG_SETTLE);
    check_requests(0, 0, "guard arm done");

    // guard word of channel 1's first prefix, two check bits
    apb_write(A_INJECT_MASK, 32'h41);
    write_control(32'h400);
    wait_cycles(CONFIG_SETTLE);
    check_requests(0, 1, "second guard arm pending");
    wait_match(1, 0, m[1] - abs_cycle + 400, "ecc channel 1");
    wait_emitted(1, 40, 6000);
    wait_cycles(CONFIG_SETTLE);
    check_requests(0, 0, "second guard arm done");

    wait_emitted(0, ng + 2, 130 * ng);
    wait_emitted(1, ng + 2, 130 * ng);
    wait_cycles(STATUS_SETTLE);
    apb_read(A_ECC_COUNTS, data);
    if (data != {16'd5, 16'd5}) fail($sformatf("ECC_COUNTS 0x%08h, expected 5 double and 5 single", data));
    else note("ecc: 5 single and 5 double errors counted, output data unchanged");
    if (cnt_dropped[2] != 1 || ch_queue[2].size() != 3 || ch_queue[2][0].idx != 8)
      fail("bench: channel 2's queue did not go as planned");
    check_counters("end of ecc");
  endtask

  // ---------------------------------------------------------------------------------
  // T2-MI parser and target queues

  task automatic run_t2mi();
    longint p0;
    longint m [NUM_CHANNELS];
    logic [95:0] actual;
    logic [95:0] first;
    logic [95:0] one_second;
    int previous;
    watchdog_cycles = 120000;
    start_up();
    note("t2mi: packet outcomes, bursts, a full queue and a 1 s lead");
    configure_time(20000, 2);
    for (int c = 0; c < channel_count; c++) configure_channel(c, 0, 0, 2, 1, 32'h0);
    want_enable = 4'b0111;
    request_load(100);
    add_job(0, 1, 1024, 2, -1);
    add_job(1, 2, 1024, 2, -1);
    add_job(2, 3, 1024, 2, -1);
    wait_cycles(CONFIG_SETTLE + 50);
    p0 = now_rel() + 100;
    pps_periodic(p0, 20000, 4);

    // one packet of every outcome
    send_timestamp_raw(0, 1, 40'd200, 10, 0, 1, 0, 0);
    send_timestamp_raw(0, 1, 40'd200, 10, 0, 0, 16, 0);
    send_timestamp_raw(0, 1, 40'd200, 10, 0, 0, 24, 0);
    send_timestamp_raw(0, 1, 40'd200, 10, 0, 0, 4, 0);
    send_other_packet(8'h00, 0, 12, PACKET_OTHER);
    send_other_packet(8'h21, 1, 11, PACKET_OTHER);
    send_timestamp_raw(5, 1, 40'd200, 10, 5, 0, 0, 0);
    send_timestamp_raw(4, 1, 40'd200, 10, 4, 1, 0, 0);
    send_other_packet(8'h31, 2, 7, PACKET_CRC);
    for (int c = 0; c < channel_count; c++) send_frame_start(c, c + 4, 16 + c);
    send_timestamp_raw(3, 1, {8'hA5, 32'd200}, 10, 3, 0, 0, 1);
    wait_mi_idle();
    wait_cycles(RECORD_SETTLE + 100);
    check_counters("one packet of each outcome");

    // back-to-back burst of frame starts, then of timestamps for the disabled channel
    for (int k = 0; k < 32; k++) send_frame_start(k % 4, k % 16, 100 + k);
    for (int k = 0; k < 24; k++) send_timestamp(3, k % 16, 300 + k, 100 * k);
    wait_mi_idle();
    wait_cycles(RECORD_SETTLE + 3000);
    note($sformatf("t2mi: burst of 56 packets, mi_tready low for %0d beats", mi_ready_low_cycles));
    check_counters("burst");

    // channel 0 is given targets 1 to 6 s ahead, of which four fit its queue, while
    // channels 1 and 2 get near targets in between and must not wait for channel 0
    wait_rel(p0 + 20000 + 100);
    if (!tb_valid) fail("time not valid");
    one_second = {32'd1, 64'd0};
    m[0] = next_test(0, abs_cycle + 20000);
    first = time_at(m[0]) - span(m[0], 5000);
    for (int k = 0; k < 6; k++) begin
      send_target(0, 1 + k, first + one_second * k, actual);
      if (k == 1) begin
        m[1] = next_test(1, abs_cycle + 2500);
        aim_target(1, 2, m[1], 9000, 32'h0, 0, actual);
      end
      if (k == 3) begin
        m[2] = next_test(2, abs_cycle + 10000);
        aim_target(2, 3, m[2], 13000, 32'h0, 0, actual);
      end
    end
    wait_mi_idle();
    wait_cycles(RECORD_SETTLE + 100);
    check_counters("queue overflow");
    check_status("queues filled");
    wait_match(1, 0, m[1] - abs_cycle + 400, "channel 1 behind channel 0's lead");
    wait_match(2, 0, m[2] - abs_cycle + 400, "channel 2 behind channel 0's lead");
    check_status("channels 1 and 2 running");
    wait_match(0, 0, m[0] - abs_cycle + 400, "channel 0 after 1 s");
    wait_cycles(2000);
    check_status("channel 0 running with three targets queued");
    check_counters("end of t2mi");
  endtask

  // ---------------------------------------------------------------------------------
  // resets

  task automatic pulse_resets(bit core, bit mi, bit p);
    assert_resets(core, mi, p);
    #(40ns);
    release_resets(core, mi, p);
  endtask

  task automatic wait_core_back();
    while (cycle0 < 0) wait_cycles(10);
    wait_cycles(CONFIG_SETTLE + 50);
  endtask

  task automatic bring_channels(int first_idx, logic [31:0] seconds, bit load);
    for (int c = 0; c < channel_count; c++) configure_channel(c, 0, 0, 2, 1, 32'(32'h1000_0000 * c));
    want_enable = 4'hF;
    if (load) request_load(seconds);
    else write_control(0);
    for (int c = 0; c < channel_count; c++) add_job(c, first_idx, 1024, 2, -1);
  endtask

  task automatic start_runs(int idx, longint at_abs, int spacing);
    longint m [NUM_CHANNELS];
    logic [95:0] actual;
    int previous [NUM_CHANNELS];
    for (int c = 0; c < channel_count; c++) begin
      previous[c] = ch_matches[c];
      m[c] = next_test(c, at_abs + spacing * c);
      aim_target(c, idx, m[c], 3000 + 3000 * c, reg_offset[c], 0, actual);
    end
    for (int c = 0; c < channel_count; c++) wait_match(c, previous[c], m[c] - abs_cycle + 400, $sformatf("idx %0d", idx));
  endtask

  // ---------------------------------------------------------------------------------
  // record pop in the cycle of an mi_rst_n assertion

  localparam real MI_PERIOD_NS = 6.4;
  localparam int POP_REFUSED = 0;
  localparam int POP_JOINED = 1;
  localparam int POP_LOST = 2;

  // time of the rising edge that begins core cycle n
  function automatic real edge_time(longint n);
    return core_edge_time + real'(n - abs_cycle) * core_period_ns;
  endfunction

  function automatic real magnitude(real x);
    return (x < 0.0) ? -x : x;
  endfunction

  function automatic string pop_name(int outcome);
    case (outcome)
      POP_REFUSED: return "refused by the full queue";
      POP_JOINED: return "joined the queue";
      default: return "lost";
    endcase
  endfunction

  task automatic wait_until(longint cycle, string what);
    if (abs_cycle > cycle) fail($sformatf("bench: %s planned for cycle %0d, now %0d", what, rel(cycle), now_rel()));
    wait_cycles(cycle - abs_cycle);
  endtask

  // A pop trial on channel c. The queue holds head A and three more targets, and the
  // decision of test m drops A in cycle m + 3 (T(m - 80) < A <= T(m), and A was tested
  // before). Timestamp P ends on the stream offset_ns before cycle m - 27, in which
  // mi_rst_n is asserted. A record popped in cycle q joins in cycle q + 31, so P popped
  // earlier is refused by the full queue, P popped in cycle m - 27 joins after A has
  // left, and P still in the FIFO is lost.
  task automatic record_pop_trial(real wanted_ns, output int outcome, output real offset_ns);
    int c;
    longint m;
    real last_beat;
    real best;
    int base;
    int counts [3];
    logic [31:0] data;
    logic [95:0] actual;

    // choose the test and the edge of P's last beat
    best = 1.0e9;
    c = 0;
    m = 0;
    last_beat = 0.0;
    // Tests of one channel fall 80 cycles apart, which moves the mi_clk edges by 3.2 ns
    // against them, and the four channels' tests lie 20 cycles apart, which adds 0.8 ns.
    for (int probe = 0; probe < channel_count; probe++) begin
      for (int t = 0; t < 8; t++) begin
        longint test;
        real cycle_start;
        int first_edge;
        test = next_test(probe, abs_cycle + 600) + 80 * t;
        cycle_start = edge_time(test - 27);
        first_edge = int'((cycle_start - 30.0 - mi_edge_time) / MI_PERIOD_NS);
        for (int i = first_edge; i < first_edge + 6; i++) begin
          real mi_edge;
          mi_edge = mi_edge_time + MI_PERIOD_NS * real'(i);
          if (mi_edge < cycle_start - 1.0 && magnitude(mi_edge - cycle_start - wanted_ns) < best) begin
            best = magnitude(mi_edge - cycle_start - wanted_ns);
            c = probe;
            m = test;
            last_beat = mi_edge;
            offset_ns = mi_edge - cycle_start;
          end
        end
      end
    end
    if (best > 0.45) fail($sformatf("bench: no mi_clk edge within 0.45 ns of %0.2f ns before a pop trial's cycle", -wanted_ns));
    base = cnt_dropped[c];

    // fill the queue
    wait_until(m - 450, "pop trial queue");
    send_unmodelled_target(c, 1, time_at(m) - span(m, 40 * 256), actual);
    if (actual <= time_at(m - 80) || actual > time_at(m)) fail("bench: head target of a pop trial misses its test");
    for (int k = 0; k < 3; k++) send_unmodelled_target(c, 2 + k, time_at(m + 1000), actual);

    // send P so that its third and last beat is taken at last_beat
    do @(posedge mi_clk); while ($realtime < last_beat - 3.0 * MI_PERIOD_NS - 0.01);
    if (mi_beats.size() != 0 || packet_requests.size() != 0) fail("bench: stream busy before a pop trial's timestamp");
    send_unmodelled_target(c, 5, time_at(m + 2200), actual);

    // mi_rst_n in the middle of cycle m - 27
    wait_until(m - 27, "pop trial reset");
    #(0.2ns);
    pulse_resets(0, 1, 0);
    if (magnitude(mi_packet_end_time - last_beat) > 0.01)
      fail($sformatf("bench: pop trial timestamp ended at %0.2f ns, planned %0.2f ns", mi_packet_end_time, last_beat));

    // dropped targets after A, after the three behind it, and after P's own time
    wait_until(m + 600, "pop trial first read");
    apb_read(a_channel_counts(c), data);
    counts[0] = int'(data[15:0]) - base;
    wait_until(m + 1800, "pop trial second read");
    apb_read(a_channel_counts(c), data);
    counts[1] = int'(data[15:0]) - base;
    wait_until(m + 2900, "pop trial third read");
    apb_read(a_channel_counts(c), data);
    counts[2] = int'(data[15:0]) - base;
    if (data[31:16] != 16'(cnt_input_errors[c])) fail($sformatf("pop trial: CHANNEL_COUNTS_%0d 0x%08h shows input errors", c, data));
    if (counts[0] == 2 && counts[1] == 5 && counts[2] == 5) outcome = POP_REFUSED;
    else if (counts[0] == 1 && counts[1] == 4 && counts[2] == 5) outcome = POP_JOINED;
    else if (counts[0] == 1 && counts[1] == 4 && counts[2] == 4) outcome = POP_LOST;
    else begin
      fail($sformatf("pop trial on channel %0d: %0d, %0d and %0d targets dropped, which no pop gives", c, counts[0], counts[1], counts[2]));
      outcome = POP_LOST;
    end
    cnt_dropped[c] = base + counts[2];
    changed_channel_counts[c] = abs_cycle;
    note($sformatf("resets: channel %0d, last beat %0.2f ns before the cycle of mi_rst_n, timestamp %s", c, -offset_ns, pop_name(outcome)));
  endtask

  // Step P's last beat by 0.8 ns against the cycle of the assertion, so that one trial
  // pops P in exactly that cycle.
  task automatic run_record_pop_trials();
    int outcome;
    int previous;
    int joined;
    real offset;
    note("resets: mi_rst_n in the cycle in which a record is popped");
    want_enable = 4'hF;
    write_control(0);
    wait_cycles(CONFIG_SETTLE + 100);
    previous = POP_REFUSED;
    joined = 0;
    for (int j = 0; j < 17; j++) begin
      record_pop_trial(-16.0 + 0.8 * real'(j), outcome, offset);
      if (j == 0 && outcome != POP_REFUSED) fail("bench: the first pop trial does not pop the timestamp before the reset");
      if (outcome < previous) fail($sformatf("pop trials: timestamp %s after one that was %s", pop_name(outcome), pop_name(previous)));
      if (outcome == POP_JOINED) joined++;
      previous = outcome;
    end
    if (previous != POP_LOST) fail("bench: the last pop trial does not lose the timestamp");
    if (joined == 0) fail("no record popped in the cycle of an mi_rst_n assertion became a target");
    want_enable = 0;
    write_control(0);
    wait_cycles(CONFIG_SETTLE + 100);
    check_counters("after the pop trials");
  endtask

  // ---------------------------------------------------------------------------------
  // CONTROL requests written while the request bits realign

  // STATUS[1] is set at the eleventh to fifteenth rising edge of pclk after the release,
  // and writes are aimed up to three edges beyond that.
  localparam int COPY_FIRST_EDGE = 11;
  localparam int COPY_LAST_EDGE = 15;
  localparam int REALIGN_LAST_EDGE = 18;
  localparam longint REQUEST_CPS = 2000;

  // p leaves reset at the second edge after presetn is released, so a transfer that
  // starts in the next cycle is the first without a wait state and ends at the fourth.
  localparam int PRESETN_FIRST_EDGE = 4;

  real reset_release_time = 0.0;

  // rising edge of pclk at or just before now, counted from 1 after the release
  function automatic int edge_since_release();
    return $rtoi(($realtime - reset_release_time + 5.0) / 10.0);
  endfunction

  // One APB transfer on the pins, for runs that place it on a given edge. The setup
  // phase starts at the next falling edge of pclk. pready and the response change only
  // at rising edges, so they are sampled half a cycle before each one.
  task automatic apb_direct(bit write, logic [11:0] addr, logic [31:0] data,
                            output logic [31:0] rdata, output bit slverr, output int waits);
    @(negedge pclk);
    apb_paddr = addr;
    apb_pwrite = write;
    apb_pwdata = data;
    apb_psel = 1;
    apb_penable = 0;
    @(negedge pclk);
    apb_penable = 1;

    // Wait for pready
    waits = 0;
    while (!apb_pready && waits < 8) begin
      @(negedge pclk);
      waits++;
    end
    rdata = apb_prdata;
    slverr = apb_pslverr;
    @(posedge pclk);
    if (write && !slverr) shadow_write(addr, data);

    // End the transfer
    #(1ns);
    apb_psel = 0;
    apb_penable = 0;
    apb_accesses++;
  endtask

  task automatic request_realign_trial(bit core, int edge_number, logic [31:0] seconds);
    string what;
    logic [31:0] data;
    bit slverr;
    int waits;
    int reads;
    int read_edge;
    longint rise;
    longint seconds_elapsed;
    if (core) what = $sformatf("core_rst_n alone, request written at edge %0d", edge_number);
    else what = $sformatf("presetn alone, request written at edge %0d", edge_number);
    note($sformatf("requests: %s", what));

    // Pulse the reset for 40 ns and end the write at the given edge after the release
    @(negedge pclk);
    assert_resets(core, 0, !core);
    fork
      begin
        repeat (4) @(negedge pclk);
        release_resets(core, 0, !core);
        reset_release_time = $realtime;
      end
      begin
        repeat (edge_number + 1) @(negedge pclk);
        apb_direct(1, A_CONTROL, 32'h100, data, slverr, waits);
      end
    join
    if (waits != 0) fail($sformatf("%s: %0d wait states, write ended at edge %0d", what, waits, edge_since_release()));
    if (slverr) fail($sformatf("%s: write of CONTROL returned pslverr", what));

    // Poll STATUS until the register copy is valid
    reads = 0;
    do begin
      apb_direct(0, A_STATUS, 0, data, slverr, waits);
      read_edge = edge_since_release();
      reads++;
      if (data[1] && read_edge <= COPY_FIRST_EDGE + 1) fail($sformatf("%s: STATUS[1] set in a read ending at edge %0d", what, read_edge));
      if (!data[1] && read_edge >= COPY_LAST_EDGE + 2) fail($sformatf("%s: STATUS[1] clear in a read ending at edge %0d", what, read_edge));
    end while (!data[1] && reads < 20);
    note($sformatf("requests: STATUS[1] first read as set at edge %0d", read_edge));

    // Read the request back as pending
    apb_expect(A_CONTROL, 32'h100, $sformatf("%s, once STATUS[1] is set", what));

    // Program the time base again after presetn
    if (!core) begin
      apb_write(A_CPS, 32'(REQUEST_CPS));
      apb_write(A_PPS_WINDOW, 32'd2);
    end
    apb_write(A_SECONDS_LOAD, seconds);
    wait_cycles(CONFIG_SETTLE + 10);

    // Place the PPS edge on a whole second of the time base, unless it is a first edge
    while (cycle0 < 0) wait_cycles(10);
    rise = abs_cycle + 10;
    if (tb_known) begin
      seconds_elapsed = (rise + 2 - tb_snap + REQUEST_CPS - 1) / REQUEST_CPS;
      if (seconds_elapsed > 4) fail($sformatf("bench: %s: PPS edge %0d seconds after the last one", what, seconds_elapsed));
      rise = tb_snap + seconds_elapsed * REQUEST_CPS - 2;
    end
    pps_pulse(rise - cycle0, 100);
    wait_until(rise + 2 + CONFIG_SETTLE, "load check");

    // Check the load
    apb_expect(A_TIME_SECONDS, seconds, $sformatf("%s, after the PPS edge", what));
    apb_expect(A_CONTROL, 32'h0, $sformatf("%s, after the PPS edge", what));
    apb_expect(A_STATUS, core ? 32'h2 : 32'h3, $sformatf("%s, after the PPS edge", what));
    if (!core) return;

    // Send the next second's edge, at which the time becomes valid
    pps_pulse(rise + REQUEST_CPS - cycle0, 100);
    wait_until(rise + 2 + REQUEST_CPS + CONFIG_SETTLE, "valid check");
    apb_expect(A_STATUS, 32'h3, $sformatf("%s, after the next PPS edge", what));
    apb_expect(A_TIME_SECONDS, seconds + 1, $sformatf("%s, after the next PPS edge", what));
  endtask

  task automatic run_request_realign();
    note("requests: CONTROL load request at each pclk edge while the request bits realign");

    // Quiet the block and shorten the second
    want_enable = 0;
    write_control(0);
    for (int c = 0; c < channel_count; c++) drop_jobs(c);
    wait_mi_idle();
    apb_write(A_CPS, 32'(REQUEST_CPS));
    apb_write(A_PPS_WINDOW, 32'd2);
    wait_cycles(CONFIG_SETTLE + 100);

    // Write at each edge after core_rst_n, then after presetn. The loaded seconds step
    // by 10, so that no trial loads what the time base would reach without a load.
    for (int k = 1; k <= REALIGN_LAST_EDGE; k++) request_realign_trial(1, k, 32'(1000 + 10 * k));
    for (int k = PRESETN_FIRST_EDGE; k <= REALIGN_LAST_EDGE; k++) request_realign_trial(0, k, 32'(2000 + 10 * k));
    check_counters("after the request trials");
  endtask

  task automatic run_resets();
    longint p0;
    logic [31:0] data;
    int ticket;
    int old;
    int delay;
    int phase;
    watchdog_cycles = 500000;
    start_up();
    note("resets: all three together at 40 ns from the start");
    configure_time(20000, 2);
    bring_channels(1, 100, 1);
    wait_cycles(CONFIG_SETTLE + 50);
    p0 = now_rel() + 100;
    pps_periodic(p0, 20000, 4);
    wait_rel(p0 + 20000 + 100);
    start_runs(1, abs_cycle + 1500, 1500);
    wait_cycles(3000);
    check_status("running before the resets");

    // mi_rst_n alone, in the middle of a packet, with the next packet waiting
    wait_mi_idle();
    wait_cycles(RECORD_SETTLE + 100);
    send_packet(8'h10, 1, 3, 11, 60, PACKET_FRAME);
    send_frame_start(2, 1, 33);
    old = mi_beats_accepted;
    while (mi_beats_accepted < old + 3) @(posedge mi_clk);
    #(1ns);
    note("resets: mi_rst_n alone for 40 ns in the middle of a packet");
    pulse_resets(0, 1, 0);
    wait_mi_idle();
    wait_cycles(RECORD_SETTLE + 200);
    check_counters("after mi_rst_n");
    check_status("targets kept after mi_rst_n");

    // presetn alone, just after a PPS edge, with a read waiting for the reset to end
    wait_rel(p0 + 40000 + 300);
    @(negedge pclk);
    #(1ns);
    note("resets: presetn alone for 40 ns, a read started during the reset");
    assert_resets(0, 0, 1);
    for (int c = 0; c < channel_count; c++) begin
      drive_hold[c] = 1;
      drop_jobs(c);
    end
    ticket = apb_post(APB_EXPECT, 0, A_CPS, 0, 32'd1000000000, "read started during presetn");
    #(40ns);
    release_resets(0, 0, 1);
    apb_wait(ticket);
    apb_expect(A_CONTROL, 32'h0, "CONTROL after presetn");
    apb_expect(a_offset(1), 32'h0, "OFFSET_1 after presetn");
    apb_expect(a_symbols(2), 32'h2, "SYMBOLS_PER_SUPERFRAME_2 after presetn");
    apb_expect(A_PPS_WINDOW, 32'd50000, "PPS_WINDOW after presetn");
    configure_time(20000, 2);
    for (int c = 0; c < channel_count; c++) drive_hold[c] = 0;
    bring_channels(5, tb_last_seconds + 1, 1);
    wait_cycles(CONFIG_SETTLE + 100);
    check_counters("after presetn");
    wait_rel(p0 + 60000 + 100);
    start_runs(5, abs_cycle + 1500, 1500);
    wait_cycles(3000);

    // core_rst_n alone, 1 ns after a rising edge of mi_clk, with a packet arriving in
    // one beat a cycle and IFFT samples in transfer
    wait_mi_idle();
    wait_cycles(RECORD_SETTLE + 100);
    send_frame_start_unbroken(3, 3, 11, 40);
    for (int c = 0; c < channel_count; c++) add_job(c, 7, 1024, 2, -1);
    old = mi_beats_accepted;
    while (mi_beats_accepted < old + 2) @(posedge mi_clk);
    @(posedge mi_clk);
    #(1ns);
    // pps_in rises during the reset and stays high while the register copy is refreshed,
    // so the edge that the synchronizer sees after the release must be ignored.
    note("resets: core_rst_n alone for 40 ns in mid-packet and mid-traffic, pps_in rising during the reset");
    if (pps_pulses.size() != 0) fail("bench: PPS pulse scheduled across the core reset");
    assert_resets(1, 0, 0);
    #(15ns);
    pps_in = 1;
    #(25ns);
    release_resets(1, 0, 0);
    wait_cycles(300);
    pps_in = 0;
    wait_core_back();
    note("resets: core back, registers kept");
    apb_expect(A_CPS, 32'd20000, "CYCLES_PER_SECOND after core_rst_n");
    apb_expect(a_offset(3), 32'h3000_0000, "OFFSET_3 after core_rst_n");
    apb_expect(a_mode(0), 32'h0, "MODE_0 after core_rst_n");
    wait_mi_idle();
    wait_cycles(RECORD_SETTLE + 100);
    if (mi_beats_accepted != old + 7) fail($sformatf("%0d beats of the packet cut by core_rst_n taken, expected 7", mi_beats_accepted - old));
    check_status("after core_rst_n");
    check_counters("after core_rst_n");
    request_load(300);
    wait_cycles(CONFIG_SETTLE + 50);
    p0 = now_rel() + 100;
    pps_periodic(p0, 20000, 2);
    wait_rel(p0 + 20000 + 100);
    if (!tb_valid) fail("time not valid again after core_rst_n");
    start_runs(7, abs_cycle + 1500, 1500);
    wait_cycles(2000);
    check_counters("running again after core_rst_n");

    // resets in each cycle of a crossing
    want_enable = 0;
    write_control(0);
    for (int c = 0; c < channel_count; c++) drop_jobs(c);
    wait_cycles(CONFIG_SETTLE + 100);
    run_record_pop_trials();
    note("resets: presetn in each pclk cycle of a register transfer");
    for (int k = 0; k < 8; k++) begin
      apb_write(a_offset(3), 32'h1111_0000 + k);
      repeat (k) @(posedge pclk);
      #(1ns);
      pulse_resets(0, 0, 1);
      apb_expect(a_offset(3), 32'h0, $sformatf("OFFSET_3 after presetn %0d cycles into a transfer", k));
      wait_cycles(CONFIG_SETTLE);
      apb_read(A_STATUS, data);
      if (!data[1]) fail($sformatf("register copy not valid after presetn %0d cycles into a transfer", k));
    end
    note("resets: core_rst_n in each core cycle of a register transfer");
    for (int k = 0; k < 32; k++) begin
      apb_write(a_offset(3), 32'h2222_0000 + k);
      repeat (k) @(posedge core_clk);
      #(0.2ns);
      pulse_resets(1, 0, 0);
      apb_expect(a_offset(3), 32'h2222_0000 + k, $sformatf("OFFSET_3 after core_rst_n %0d cycles into a transfer", k));
      wait_core_back();
      apb_read(A_STATUS, data);
      if (data != 32'h2) fail($sformatf("STATUS 0x%08h after core_rst_n %0d cycles into a transfer", data, k));
    end
    note("resets: mi_rst_n in each mi_clk cycle of a FIFO transfer");
    lenient_records = 1;
    for (int k = 0; k < 10; k++) begin
      int c;
      int done;
      c = k % 4;
      old = cnt_frame_records[c];
      done = mi_packets_done;
      send_frame_start(c, k, 50 + k);
      while (mi_packets_done == done) @(posedge mi_clk);
      repeat (k) @(posedge mi_clk);
      #(1ns);
      pulse_resets(0, 1, 0);
      wait_cycles(RECORD_SETTLE + 200);
      apb_read(a_frame_status(c), data);
      if (data[31:16] == 16'(old + 1) && data[7:0] == 8'(50 + k)) begin
        cnt_frame_records[c] = old + 1;
        cnt_frame_idx[c] = 50 + k;
      end else if (data[31:16] != 16'(old)) fail($sformatf("FRAME_STATUS_%0d 0x%08h after mi_rst_n in a transfer", c, data));
    end
    lenient_records = 0;
    send_frame_start(1, 3, 77);
    wait_mi_idle();
    wait_cycles(RECORD_SETTLE + 200);
    check_counters("FIFO after mi_rst_n in transfers");
    note("resets: core_rst_n in each core cycle of a FIFO transfer");
    for (int k = 0; k < 40; k++) begin
      int done;
      done = mi_packets_done;
      send_frame_start(k % 4, k % 16, 90 + k);
      while (mi_packets_done == done) @(posedge mi_clk);
      repeat (k) @(posedge core_clk);
      #(0.2ns);
      pulse_resets(1, 0, 0);
      wait_core_back();
      check_counters($sformatf("core_rst_n %0d cycles after a record", k));
    end
    send_frame_start(2, 3, 78);
    wait_mi_idle();
    wait_cycles(RECORD_SETTLE + 200);
    check_counters("FIFO after core_rst_n in transfers");

    // all three together from a random point of running traffic
    configure_time(20000, 2);
    bring_channels(9, 500, 1);
    wait_cycles(CONFIG_SETTLE + 50);
    p0 = now_rel() + 100;
    pps_periodic(p0, 20000, 2);
    wait_rel(p0 + 20000 + 100);
    start_runs(9, abs_cycle + 1500, 1500);
    send_frame_start(0, 1, 5);
    delay = $urandom_range(500, 6000);
    wait_cycles(delay);
    // Keep the assertion off the rising edge of core_clk, 0.5 ns after the falling one,
    // where it could act at that edge or the next.
    phase = $urandom_range(1, 8);
    if (phase >= 5) phase++;
    #(0.1ns * phase);
    note($sformatf("resets: all three together for 40 ns, %0d cycles into traffic", delay));
    for (int c = 0; c < channel_count; c++) drop_jobs(c);
    lenient_records = 1;
    assert_resets(1, 1, 1);
    #(40ns);
    release_resets(0, 0, 1);
    #(0.1ns * $urandom_range(1, 30));
    release_resets(1, 0, 0);
    #(0.1ns * $urandom_range(1, 30));
    release_resets(0, 1, 0);
    lenient_records = 0;
    wait_core_back();
    configure_time(20000, 2);
    bring_channels(11, 700, 1);
    wait_cycles(CONFIG_SETTLE + 50);
    p0 = now_rel() + 100;
    pps_periodic(p0, 20000, 2);
    wait_rel(p0 + 20000 + 100);
    start_runs(11, abs_cycle + 1500, 1500);
    wait_cycles(2000);
    check_counters("end of resets");

    // requests written while the request bits realign
    run_request_realign();
  endtask

  // ---------------------------------------------------------------------------------
  // register map and changes during a run

  task automatic run_apb();
    logic [11:0] unmapped [$];
    logic [11:0] read_only [$];
    logic [31:0] read_only_value [$];
    logic [11:0] rw_addr [$];
    logic [31:0] rw_mask [$];
    logic [31:0] patterns [4];
    longint m [NUM_CHANNELS];
    logic [95:0] target [NUM_CHANNELS];
    logic [95:0] actual;
    logic [31:0] delta;
    int k_total;
    watchdog_cycles = 320000;
    start_up();
    note("apb: reset values, errors and field masks");

    // reset values
    apb_expect(A_ID, ID_VALUE, "ID");
    apb_expect(A_CONTROL, 32'h0, "CONTROL reset");
    apb_expect(A_SECONDS_LOAD, 32'h0, "SECONDS_LOAD reset");
    apb_expect(A_CPS, 32'd1000000000, "CYCLES_PER_SECOND reset");
    apb_expect(A_PPS_WINDOW, 32'd50000, "PPS_WINDOW reset");
    apb_expect(A_STEP_LO, STEP_RESET[31:0], "SAMPLE_STEP_LO reset");
    apb_expect(A_STEP_HI, STEP_RESET[63:32], "SAMPLE_STEP_HI reset");
    apb_expect(A_RATE, 32'd9142857, "SAMPLE_RATE reset");
    apb_expect(A_SCALE_LO, SCALE_RESET[31:0], "SUBSECOND_SCALE_LO reset");
    apb_expect(A_SCALE_HI, 32'(SCALE_RESET >> 32), "SUBSECOND_SCALE_HI reset");
    apb_expect(A_INJECT_MASK, 32'h0, "ECC_INJECT_MASK reset");
    apb_expect(A_ECC_COUNTS, 32'h0, "ECC_COUNTS reset");
    apb_expect(A_PPS_COUNTS, 32'h0, "PPS_COUNTS reset");
    apb_expect(A_PARSER_A, 32'h0, "PARSER_COUNTS_A reset");
    apb_expect(A_PARSER_B, 32'h0, "PARSER_COUNTS_B reset");
    apb_expect(A_TIME_SECONDS, 32'h0, "TIME_SECONDS reset");
    for (int c = 0; c < channel_count; c++) begin
      apb_expect(a_offset(c), 32'h0, "OFFSET reset");
      apb_expect(a_mode(c), 32'h0, "MODE reset");
      apb_expect(a_symbols(c), 32'h2, "SYMBOLS_PER_SUPERFRAME reset");
      apb_expect(a_frame_symbols(c), 32'h1, "SYMBOLS_PER_FRAME reset");
      apb_expect(a_channel_counts(c), 32'h0, "CHANNEL_COUNTS reset");
      apb_expect(a_frame_status(c), 32'h0, "FRAME_STATUS reset");
    end
    wait_cycles(CONFIG_SETTLE);
    apb_expect(A_STATUS, 32'h2, "STATUS once the register copy is valid");

    // unmapped addresses
    unmapped = '{12'h044, 12'h048, 12'h080, 12'h0FC, 12'h118, 12'h11C, 12'h138, 12'h15C, 12'h17C,
                 12'h180, 12'h184, 12'h194, 12'h1FC, 12'h200, 12'h204, 12'h400, 12'h7FC, 12'h800, 12'hF00, 12'hFFC};
    foreach (unmapped[i]) begin
      apb_refused(0, unmapped[i]);
      apb_refused(1, unmapped[i]);
    end

    // read-only registers refuse writes
    read_only = '{A_ID, A_STATUS, A_ECC_COUNTS, A_PPS_COUNTS, A_PARSER_A, A_PARSER_B, A_TIME_SECONDS};
    read_only_value = '{ID_VALUE, 32'h2, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0};
    for (int c = 0; c < channel_count; c++) begin
      read_only.push_back(a_channel_counts(c));
      read_only_value.push_back(32'h0);
      read_only.push_back(a_frame_status(c));
      read_only_value.push_back(32'h0);
    end
    foreach (read_only[i]) begin
      apb_refused(1, read_only[i]);
      apb_expect(read_only[i], read_only_value[i], "read-only register after a refused write");
    end

    // read-write fields
    rw_addr = '{A_SECONDS_LOAD, A_CPS, A_PPS_WINDOW, A_STEP_LO, A_STEP_HI, A_RATE, A_SCALE_LO, A_SCALE_HI, A_INJECT_MASK};
    rw_mask = '{32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'h00FF_FFFF,
                32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'h0000_007F};
    for (int c = 0; c < channel_count; c++) begin
      rw_addr.push_back(a_offset(c));
      rw_mask.push_back(32'hFFFF_FFFF);
      rw_addr.push_back(a_mode(c));
      rw_mask.push_back(32'h0000_0073);
      rw_addr.push_back(a_symbols(c));
      rw_mask.push_back(32'h000F_FFFF);
      rw_addr.push_back(a_frame_symbols(c));
      rw_mask.push_back(32'h0000_0FFF);
    end
    patterns = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5A5_A5A5, 32'h5A5A_5A5A};
    for (int p = 0; p < 4; p++) begin
      foreach (rw_addr[i]) apb_write(rw_addr[i], patterns[p] ^ (32'h0101_0101 * i));
      foreach (rw_addr[i]) apb_expect(rw_addr[i], (patterns[p] ^ (32'h0101_0101 * i)) & rw_mask[i], "read-write field");
    end

    // CONTROL: enables, unused bits and the three requests
    apb_write(A_INJECT_MASK, 32'h0);
    want_enable = 4'hA;
    write_control(32'hFFFF_F8F0);
    apb_expect(A_CONTROL, 32'h0000_000A, "CONTROL enables, unused bits ignored");
    wait_cycles(CONFIG_SETTLE + 100);
    want_enable = 4'h0;
    write_control(32'h700);
    apb_expect(A_CONTROL, 32'h0000_0700, "CONTROL with three requests pending");
    wait_cycles(CONFIG_SETTLE + 100);
    check_requests(1, 1, "requests stay pending");

    // changes during a run
    note("apb: mode, offset and enable changes during a run");
    configure_time(20000, 2);
    for (int c = 0; c < channel_count; c++) configure_channel(c, 0, 0, 2, 1, 32'(32'h0800_0000 * (c + 1)));
    want_enable = 4'hF;
    request_load(100);
    add_job(0, 1, 1024, 2, -1);
    add_job(0, 2, 2048, 3, -1);
    for (int c = 1; c < channel_count; c++) begin
      add_job(c, 1, 1024, 2, -1);
      add_job(c, 2, 1024, 2, -1);
    end
    wait_cycles(CONFIG_SETTLE + 50);
    pps_periodic(now_rel() + 100, 20000, 16);
    wait_rel(now_rel() + 20300);
    if (!tb_valid) fail("time not valid");
    check_requests(0, 1, "load and delay inject done, guard inject pending");
    k_total = superframe_samples(0, 0, 2);
    for (int c = 0; c < channel_count; c++) begin
      m[c] = next_test(c, abs_cycle + 1500 + 1700 * c);
      aim_target(c, 1, m[c], 2600 + 3900 * c, reg_offset[c], 0, target[c]);
    end
    send_target(0, 2, after_samples(target[0], k_total) + span(abs_cycle, 20000 * 256), actual);
    for (int c = 1; c < channel_count; c++) send_target(c, 2, after_samples(target[c], k_total), actual);
    for (int c = 0; c < channel_count; c++) wait_match(c, 0, m[c] - abs_cycle + 400, "first superframe");
    check_requests(0, 0, "guard inject done at the first prefix");
    wait_cycles(5000);
    apb_write(a_mode(0), 32'h11);
    apb_write(a_symbols(0), 32'h3);
    delta = 32'd644245094;
    apb_write(a_offset(1), reg_offset[1] + delta);
    wait_cycles(10000);
    note("apb: channel 2 disabled during its run");
    drive_hold[2] = 1;
    set_channel_enable(2, 0);
    wait_cycles(CONFIG_SETTLE + 100);
    if (ifft_ready[2]) fail("ifft_ready[2] high while channel 2 is disabled");
    check_status("channel 2 disabled");
    drop_jobs(2);
    drive_hold[2] = 0;
    set_channel_enable(2, 1);
    add_job(2, 4, 1024, 2, -1);
    wait_cycles(CONFIG_SETTLE + 100);
    wait_written(2, 4, 20000);
    m[2] = next_test(2, abs_cycle + 1500);
    aim_target(2, 4, m[2], 1234, reg_offset[2], 0, actual);
    wait_match(2, 1, m[2] - abs_cycle + 400, "channel 2 after enable");
    wait_match(0, 1, 270000, "channel 0 superframe in the new mode");
    if (ch_last_match_idx[0] != 2 || ch_sf[0] == null) fail("channel 0 did not go on with its next superframe");
    else if (ch_sf[0].n != 2048 || ch_sf[0].g != 64 || ch_sf[0].symbols != 3) fail("channel 0 did not take the new mode at its next superframe");
    wait_match(1, 1, 40000, "channel 1 superframe at the new offset");
    if (ch_adjoined[1] != 0 || ch_last_match_idx[1] != 2) fail("channel 1's next superframe did not move with its offset");
    if (ch_adjoined[3] != 1) fail("channel 3 did not adjoin its next superframe");
    wait_cycles(3000);
    check_status("after the changes");
    check_counters("end of apb");
  endtask

  // ---------------------------------------------------------------------------------
  // targets

  task automatic run_targets();
    longint p0;
    longint m [6];
    logic [95:0] t_a;
    logic [95:0] actual;
    logic [31:0] lowered;
    int k_total;
    watchdog_cycles = 320000;
    start_up();
    note("targets: passed, lowered offset, incomplete symbol and index mismatch");
    configure_time(20000, 2);
    configure_channel(0, 0, 0, 2, 1, 32'h2000_0000);
    configure_channel(1, 0, 0, 2, 1, 32'h0);
    configure_channel(2, 0, 2, 2, 1, 32'hF000_0000);
    configure_channel(3, 0, 0, 2, 1, 32'h0);
    want_enable = 4'hF;
    request_load(100);
    add_job(0, 1, 1024, 2, -1);
    add_job(0, 2, 1024, 2, -1);
    add_job(0, 3, 1024, 2, -1);
    add_job(2, 5, 1024, 2, -1);
    add_job(3, 7, 1024, 2, -1);
    add_job(3, 8, 1024, 2, -1);
    wait_cycles(CONFIG_SETTLE + 50);
    p0 = now_rel() + 100;
    pps_periodic(p0, 20000, 15);
    wait_rel(p0 + 20000 + 100);
    if (!tb_valid) fail("time not valid");
    k_total = superframe_samples(0, 0, 2);

    // channel 0: A, then B adjoining and C 20000 cycles after A's end
    m[0] = next_test(0, abs_cycle + 1500);
    aim_target(0, 1, m[0], 3000, reg_offset[0], 0, t_a);
    send_target(0, 2, after_samples(t_a, k_total), actual);
    send_target(0, 3, after_samples(t_a, k_total) + span(abs_cycle, 20000 * 256), actual);
    wait_match(0, 0, m[0] - abs_cycle + 400, "channel 0 superframe A");

    // lower channel 0's offset during A so that B falls inside A
    lowered = reg_offset[0] - 32'd1932735283;
    apb_write(a_offset(0), lowered);

    // channel 3: a target that has passed, then its superframe discarded
    wait_written(3, 7, 20000);
    send_target(3, 7, time_at(abs_cycle) - span(abs_cycle, 2000 * 256), actual);
    wait_mi_idle();
    wait_cycles(RECORD_SETTLE + 200);
    m[3] = next_test(3, abs_cycle + 6000);
    aim_target(3, 8, m[3], 4000, reg_offset[3], 0, actual);

    // channel 1: the first symbol is incomplete at the match
    m[1] = next_test(1, abs_cycle + 6000);
    aim_target(1, 4, m[1], 100, reg_offset[1], 0, actual);
    m[4] = next_test(1, m[1] + 8000);
    aim_target(1, 5, m[4], 2000, reg_offset[1], 0, actual);
    add_job(1, 4, 1024, 2, rel(m[1]) - 500);
    add_job(1, 5, 1024, 2, -1);

    // channel 2: the writer ahead of the head (idx 5 against 3)
    wait_written(2, 5, 20000);
    send_target(2, 3, time_at(abs_cycle) + span(abs_cycle, 40000 * 256), actual);
    m[2] = next_test(2, abs_cycle + 3000);
    aim_target(2, 5, m[2], 7000, reg_offset[2], 0, actual);

    wait_match(3, 0, m[3] - abs_cycle + 400, "channel 3 after the discarded superframe");
    if (ch_last_match_idx[3] != 8) fail("channel 3 matched the wrong superframe");
    wait_match(2, 0, m[2] - abs_cycle + 400, "channel 2 after the stale head");
    wait_match(1, 0, m[4] - abs_cycle + 400, "channel 1 after the incomplete symbol");
    if (ch_last_match_idx[1] != 5 || ch_last_match[1] != m[4]) fail("channel 1 did not match idx 5 at its target");
    wait_cycles(3000);
    check_counters("first drops");

    // channel 2: the writer behind the head (idx 9 against 11)
    disable_and_enable(2);
    add_job(2, 9, 1024, 2, -1);
    add_job(2, 11, 1024, 2, -1);
    wait_written(2, 9, 20000);
    m[5] = next_test(2, abs_cycle + 6000);
    aim_target(2, 11, m[5], 5000, reg_offset[2], 0, actual);
    wait_match(2, 1, m[5] - abs_cycle + 400, "channel 2 after flushing an old superframe");
    if (ch_last_match_idx[2] != 11) fail("channel 2 matched the wrong superframe");

    wait_match(0, 1, 270000, "channel 0 superframe C");
    if (ch_last_match_idx[0] != 3) fail("channel 0 did not go on with superframe C");
    wait_cycles(3000);
    check_counters("end of targets");
  endtask

  // ---------------------------------------------------------------------------------
  // PPS

  task automatic run_pps();
    longint p0;
    longint q;
    longint wraps [2];
    longint m;
    logic [95:0] actual;
    watchdog_cycles = 300000;
    start_up();
    note("pps: bounces, a glitch, a missing edge, a target equal to the time, seconds loads and a relock");
    configure_time(20000, 2);
    configure_channel(0, 0, 0, 2, 1, 32'h0);
    configure_channel(1, 0, 0, 2, 1, 32'h0);
    configure_channel(2, 0, 0, 2, 1, 32'h0);
    configure_channel(3, 0, 0, 2, 1, 32'h0);
    want_enable = 4'hF;
    request_load(100);
    add_job(0, 1, 1024, 2, -1);
    add_job(1, 1, 1024, 2, -1);
    add_job(2, 1, 1024, 2, -1);
    add_job(3, 1, 1024, 2, -1);
    wait_cycles(CONFIG_SETTLE + 50);
    p0 = now_rel() + 100;
    pps_pulse(p0, 100);
    pps_pulse(p0 + 5000, 100);
    pps_pulse(p0 + 20000, 100);
    pps_pulse(p0 + 25000, 100);
    pps_pulse(p0 + 26000, 3);
    pps_pulse(p0 + 39999, 100);
    pps_pulse(p0 + 45000, 100);
    pps_pulse(p0 + 80000, 100);
    pps_pulse(p0 + 85000, 100);
    pps_pulse(p0 + 100000, 100);
    pps_pulse(p0 + 105000, 100);
    pps_pulse(p0 + 120000, 100);
    pps_pulse(p0 + 125000, 100);
    pps_pulse(p0 + 129000, 100);
    pps_pulse(p0 + 133000, 100);
    pps_pulse(p0 + 137000, 100);
    pps_pulse(p0 + 142000, 100);
    pps_pulse(p0 + 157000, 100);
    pps_pulse(p0 + 162000, 100);
    pps_pulse(p0 + 177000, 100);
    pps_pulse(p0 + 182000, 100);

    wait_rel(p0 + 10000);
    check_status("after the first edge");
    check_seconds("after the first edge");
    wait_rel(p0 + 20000 + 100);
    m = next_test(0, abs_cycle + 1500);
    aim_target(0, 1, m, 5555, 32'h0, 0, actual);
    wait_rel(p0 + 30000);
    check_status("time valid");
    check_seconds("second edge");
    check_counters("bounces and a glitch");

    // The second measured increment differs from the first, and channel 3 gets a
    // target equal to the time of one of its tests in bits 95 to 16.
    wait_rel(p0 + 40200);
    aim_exact(3, 1, abs_cycle + CONFIG_SETTLE + RECORD_SETTLE + 700, cycle0 + p0 + 69000, m);
    wait_match(3, 0, m - abs_cycle + 400, "channel 3 at a target equal to the time");
    if (ch_last_match[3] != m) fail($sformatf("channel 3 matched at %0d, aimed at %0d", rel(ch_last_match[3]), rel(m)));
    wait_rel(p0 + 70000);
    check_seconds("coasting through a missing edge");
    wait_rel(p0 + 90000);
    check_seconds("edge after a missing one");
    check_status("still valid after a missing edge");
    request_load(105);
    wait_rel(p0 + 110000);
    check_seconds("load of the next second");
    // Channel 2 waits for a target at second 200, which the load to second 300 overtakes,
    // so it matches far behind its target with mu saturated.
    send_timestamp(2, 1, 200, 321);
    request_load(300);
    wait_rel(p0 + 130000);
    if (ch_matches[2] != 1 || ch_mu[2] != 65535) fail("channel 2 did not match behind its target with mu 65535");
    check_seconds("load of a new second");
    check_status("valid after a load");
    check_counters("before the relock");
    wait_rel(p0 + 146000);
    check_status("relock clears time valid");
    check_seconds("after the relock");
    request_load(400);
    wait_rel(p0 + 166000);
    check_seconds("load after the relock");
    check_status("not yet valid after the relock");
    wait_rel(p0 + 177000 + 100);
    if (!tb_valid) fail("time not valid again after the relock");
    m = next_test(1, abs_cycle + 1500);
    aim_target(1, 1, m, 8888, 32'h0, 0, actual);
    wait_match(1, 0, m - abs_cycle + 400, "channel 1 after the relock");
    wait_cycles(2000);
    check_status("running after the relock");
    if (relock_seen != 1) fail($sformatf("%0d relocks seen by the model, expected 1", relock_seen));
    check_counters("end of pps");

    // Relock at CPS 774,699 and take the next edge at CPS 6,100. The 127 cycles at
    // the first increment leave every later second of the coast to end on a carry out
    // of the low word alone, while the high word's sum over the two cycles is all ones.
    // The edges are placed so that the first two such seconds begin on test cycles of
    // channels 2 and 1, whose targets are those seconds exactly.
    note("pps: relock at CPS 774699, an edge at CPS 6100, and targets at the seconds that the low word's carry begins");
    wait_rel(p0 + 182200);
    for (int c = 0; c < 4; c++) disable_and_enable(c);
    add_job(1, 2, 1024, 2, -1);
    add_job(2, 2, 1024, 2, -1);
    apb_write(A_CPS, 32'd774699);
    request_load(500);
    q = now_rel() + CONFIG_SETTLE + 100;
    q += (33 - q % 80 + 80) % 80;
    pps_pulse(q, 100);
    pps_pulse(q + 500, 100);
    pps_pulse(q + 1000, 100);
    pps_pulse(q + 7100, 100);
    wait_rel(q + 1300);
    if (relock_seen != 2) fail($sformatf("%0d relocks seen by the model, expected 2", relock_seen));
    configure_time(6100, 2);
    wait_cycles(CONFIG_SETTLE);
    send_target(2, 2, {32'd502, 64'd0}, actual);
    if (actual != {32'd502, 64'd0}) fail("bench: target of channel 2 is not second 502 exactly");
    send_target(1, 2, {32'd503, 64'd0}, actual);
    if (actual != {32'd503, 64'd0}) fail("bench: target of channel 1 is not second 503 exactly");
    wait_rel(q + 7300);
    check_low_carry_wraps(wraps);
    if (next_test(2, wraps[0]) != wraps[0] || next_test(1, wraps[1]) != wraps[1])
      fail("bench: the seconds do not begin on test cycles of channels 2 and 1");
    check_seconds("edge at CPS 6100");
    check_status("time valid at CPS 6100");
    wait_match(2, ch_matches[2], wraps[0] - abs_cycle + 400, "channel 2 at the second that the low word's carry begins");
    if (ch_last_match[2] != wraps[0]) fail($sformatf("channel 2 matched at %0d, aimed at %0d", rel(ch_last_match[2]), rel(wraps[0])));
    check_seconds("coast after a second ended by the low word's carry");
    wait_match(1, ch_matches[1], wraps[1] - abs_cycle + 400, "channel 1 at the next such second");
    if (ch_last_match[1] != wraps[1]) fail($sformatf("channel 1 matched at %0d, aimed at %0d", rel(ch_last_match[1]), rel(wraps[1])));
    wait_cycles(2000);
    check_seconds("coast after two such seconds");
    check_counters("end of the coast");
  endtask

  // Find the first two seconds that begin after the last snap's increment switch, and
  // check that each begins on the low word's carry through an all-ones high word.
  task automatic check_low_carry_wraps(output longint found [2]);
    logic [95:0] t;
    logic [95:0] t_next;
    logic [63:0] increment;
    logic [32:0] low_sum;
    longint m;
    int seen;
    seen = 0;
    m = tb_snap + 128;
    while (seen < 2 && m < tb_snap + 100000) begin
      t = time_at(m);
      t_next = time_at(m + 1);
      if (t_next[95:64] != t[95:64]) begin
        increment = increment_now(m + 1);
        low_sum = {1'b0, t[31:0]} + {1'b0, increment[31:0]};
        if (t[63:32] + increment[63:32] != 32'hFFFF_FFFF || !low_sum[32])
          fail($sformatf("bench: the second that begins at cycle %0d after the snap does not begin on the low word's carry", m + 1 - tb_snap));
        else note($sformatf("model: second begins at cycle %0d after the snap, high word 0x%08h, increment 0x%016h",
                            m + 1 - tb_snap, t[63:32], increment));
        found[seen] = m + 1;
        seen++;
      end
      m++;
    end
    if (seen < 2) fail($sformatf("bench: %0d seconds begin within 100000 cycles of the snap, expected 2", seen));
  endtask

  // ---------------------------------------------------------------------------------
  // IFFT handshake

  task automatic run_ifft();
    longint p0;
    longint m [NUM_CHANNELS];
    longint m_b;
    longint m_c;
    logic [95:0] actual;
    IfftJob j;
    watchdog_cycles = 260000;
    start_up();
    note("ifft: per-channel ready, refused samples, structure errors and an underrun");
    configure_time(20000, 2);
    for (int c = 0; c < channel_count; c++) configure_channel(c, 0, 0, 2, 1, 32'(32'h0400_0000 * c));
    want_enable = 4'hF;
    request_load(100);
    present_refused = 1;
    add_job(0, 1, 1024, 2, -1);
    add_job(1, 1, 1024, 2, -1);
    jobs[1][0].trailing_sample = 1;
    // Channel 3's first superframe is cut after 300 samples by the start of the next,
    // so that start is an input error and the whole superframe behind it is lost.
    add_job(3, 14, 1024, 2, -1);
    jobs[3][0].cut_after = 300;
    add_job(3, 15, 1024, 2, -1);
    add_job(3, 1, 1024, 2, -1);
    add_job(2, 1, 1024, 2, -1);
    jobs[2][0].extra_start_symbol = 0;
    jobs[2][0].extra_start_position = 100;
    wait_cycles(CONFIG_SETTLE + 50);
    p0 = now_rel() + 100;
    pps_periodic(p0, 20000, 9);
    wait_rel(p0 + 20000 + 100);
    if (!tb_valid) fail("time not valid");
    m[0] = next_test(0, abs_cycle + 1500);
    aim_target(0, 1, m[0], 3100, reg_offset[0], 0, actual);
    m[1] = next_test(1, abs_cycle + 3500);
    aim_target(1, 1, m[1], 2222, reg_offset[1], 0, actual);
    m[3] = next_test(3, abs_cycle + 60000);
    aim_target(3, 1, m[3], 3333, reg_offset[3], 0, actual);
    m[2] = next_test(2, abs_cycle + 5000);
    aim_target(2, 1, m[2], 4444, reg_offset[2], 0, actual);

    // superframe b of channel 2 loses a symbol start in symbol 1
    add_job(2, 2, 1024, 2, rel(m[2]) + 1500);
    jobs[2][$].missing_start_symbol = 1;
    wait_match(0, 0, m[0] - abs_cycle + 400, "channel 0");
    wait_match(1, 0, m[1] - abs_cycle + 400, "channel 1");
    wait_cycles(m[2] - abs_cycle + 200);
    m_b = next_test(2, abs_cycle + 5000);
    aim_target(2, 2, m_b, 5555, reg_offset[2], 0, actual);
    wait_match(2, 0, m_b - abs_cycle + 400, "channel 2 superframe b");

    // superframe c of channel 2 stops in symbol 1 and underruns
    j = new();
    j.idx = 3;
    j.n = 1024;
    j.symbols = 2;
    j.not_before = 0;
    j.stall_symbol = 1;
    j.stall_position = 500;
    j.stall_until = -1;
    jobs[2].push_back(j);
    wait_cycles(CONFIG_SETTLE);
    m_c = next_test(2, abs_cycle + 6000);
    aim_target(2, 3, m_c, 6666, reg_offset[2], 0, actual);
    wait_match(2, 1, m_c - abs_cycle + 400, "channel 2 superframe c");
    wait_match(3, 0, m[3] - abs_cycle + 400, "channel 3 after waiting");
    note($sformatf("ifft: longest ready low run %0d/%0d/%0d/%0d cycles, %0d refused presentations",
                   ready_low_longest[0], ready_low_longest[1], ready_low_longest[2], ready_low_longest[3], refused_presented));
    if (ready_low_longest[3] < 40000) fail("channel 3's ready did not stay low while it waited for its target");
    if (refused_presented == 0) fail("no sample was presented to a channel with ready low");
    while (cnt_input_errors[1] == 0 && abs_cycle < m[1] + 125000) wait_cycles(1000);
    wait_cycles(3000);
    disable_and_enable(1);
    while (cnt_input_errors[2] < 3 && abs_cycle < m_c + 125000) wait_cycles(1000);
    wait_cycles(2000);
    if (cnt_input_errors[2] != 3 || cnt_dropped[2] != 1) fail($sformatf("channel 2: %0d input errors and %0d drops, expected 3 and 1", cnt_input_errors[2], cnt_dropped[2]));
    if (cnt_input_errors[1] != 1) fail("channel 1: the sample after the last symbol was not an input error");
    if (cnt_input_errors[3] != 1) fail("channel 3: the superframe start inside a superframe was not an input error");
    check_counters("end of ifft");
  endtask

  // ---------------------------------------------------------------------------------
  // frame lane

  task automatic run_frame();
    longint p0;
    longint m [NUM_CHANNELS];
    logic [95:0] actual;
    watchdog_cycles = 200000;
    start_up();
    note("frame: frame lane flags at emission starts on every channel");
    configure_time(20000, 2);
    for (int c = 0; c < channel_count; c++) configure_channel(c, 0, 0, 2, (c % 2 == 0) ? 1 : 2, 32'(32'h0300_0000 * c));
    want_enable = 4'hF;
    request_load(100);
    for (int c = 0; c < channel_count; c++) add_job(c, 1 + c, 1024, 2, -1);
    wait_cycles(CONFIG_SETTLE + 50);
    p0 = now_rel() + 100;
    pps_periodic(p0, 20000, 8);
    wait_rel(p0 + 20000 + 100);
    for (int c = 0; c < channel_count; c++) begin
      m[c] = next_test(c, abs_cycle + 1500 + 1300 * c);
      aim_target(c, 1 + c, m[c], 3000 + 4000 * c, reg_offset[c], 0, actual);
    end
    for (int c = 0; c < channel_count; c++) wait_match(c, 0, m[c] - abs_cycle + 400, "frame start");
    for (int c = 0; c < channel_count; c++) wait_emitted(c, 1032 + 3, 130 * 1032);
    wait_cycles(200);
    note($sformatf("frame: lane 0 flags 111/110/100 seen %0d/%0d/%0d times, lane 1 %0d/%0d/%0d times",
                   frame_flags_seen[7], frame_flags_seen[6], frame_flags_seen[4],
                   frame_flags_lane1_seen[7], frame_flags_lane1_seen[6], frame_flags_lane1_seen[4]));
    if (frame_flags_seen[7] != 2 || frame_flags_seen[6] != 1 || frame_flags_seen[4] != 1)
      fail("lane 0 frame flags not announced once for each symbol start");
    if (frame_flags_lane1_seen[7] != 2 || frame_flags_lane1_seen[6] != 1 || frame_flags_lane1_seen[4] != 1)
      fail("lane 1 frame flags not announced once for each symbol start");
    check_counters("end of frame");
  endtask

  // ---------------------------------------------------------------------------------
  // run selection

  // Each run sits in its own process, which keeps the generated code of one run together.
  bit run_known = 0;

  initial begin
    #(1ns);
    if (test_name == "workload") begin
      run_known = 1;
      run_workload();
      finish_run();
    end
  end

  initial begin
    #(1ns);
    if (test_name == "latency") begin
      run_known = 1;
      run_latency();
      finish_run();
    end
  end

  initial begin
    #(1ns);
    if (test_name == "latency_sweep") begin
      run_known = 1;
      run_latency_sweep();
      finish_run();
    end
  end

  initial begin
    #(1ns);
    if (test_name == "reference") begin
      run_known = 1;
      run_reference();
      finish_run();
    end
  end

  initial begin
    #(1ns);
    if (test_name == "rate") begin
      run_known = 1;
      run_rate();
      finish_run();
    end
  end

  initial begin
    #(1ns);
    if (test_name == "ecc") begin
      run_known = 1;
      run_ecc();
      finish_run();
    end
  end

  initial begin
    #(1ns);
    if (test_name == "t2mi") begin
      run_known = 1;
      run_t2mi();
      finish_run();
    end
  end

  initial begin
    #(1ns);
    if (test_name == "resets") begin
      run_known = 1;
      run_resets();
      finish_run();
    end
  end

  initial begin
    #(1ns);
    if (test_name == "apb") begin
      run_known = 1;
      run_apb();
      finish_run();
    end
  end

  initial begin
    #(1ns);
    if (test_name == "targets") begin
      run_known = 1;
      run_targets();
      finish_run();
    end
  end

  initial begin
    #(1ns);
    if (test_name == "pps") begin
      run_known = 1;
      run_pps();
      finish_run();
    end
  end

  initial begin
    #(1ns);
    if (test_name == "ifft") begin
      run_known = 1;
      run_ifft();
      finish_run();
    end
  end

  initial begin
    #(1ns);
    if (test_name == "frame") begin
      run_known = 1;
      run_frame();
      finish_run();
    end
  end

  initial begin
    #(2ns);
    if (!run_known) begin
      fail($sformatf("unknown run %s", test_name));
      finish_run();
    end
  end

endmodule
