// APB register file and clock-domain copies

module sfn_apb_regs
  import sfn_pkg::*;
#(
  parameter int NUM_CHANNELS = 4
) (
  input  logic               pclk,
  input  logic               p_rst_n,
  input  logic               p_ready_rst_n,
  input  logic               p_core_rst_n,
  input  logic               p_mi_rst_n,
  input  logic [11:0]        apb_paddr,
  input  logic               apb_psel,
  input  logic               apb_penable,
  input  logic               apb_pwrite,
  input  logic [31:0]        apb_pwdata,
  output logic [31:0]        apb_prdata,
  output logic               apb_pready,
  output logic               apb_pslverr,
  input  logic               core_clk,
  input  logic               core_p_rst_n,
  output sfn_config_t        core_config,
  output logic               config_valid,
  input  sfn_status_t        status,
  input  logic               mi_clk,
  input  logic               mi_p_rst_n,
  input  sfn_parser_status_t parser_status
);

  localparam logic [31:0] ID_VALUE = 32'h53464E01;

  localparam logic [11:0] ADDR_ID              = 12'h000;
  localparam logic [11:0] ADDR_CONTROL         = 12'h004;
  localparam logic [11:0] ADDR_STATUS          = 12'h008;
  localparam logic [11:0] ADDR_SECONDS_LOAD    = 12'h00C;
  localparam logic [11:0] ADDR_CYCLES          = 12'h010;
  localparam logic [11:0] ADDR_PPS_WINDOW      = 12'h014;
  localparam logic [11:0] ADDR_STEP_LO         = 12'h018;
  localparam logic [11:0] ADDR_STEP_HI         = 12'h01C;
  localparam logic [11:0] ADDR_SAMPLE_RATE     = 12'h020;
  localparam logic [11:0] ADDR_SCALE_LO        = 12'h024;
  localparam logic [11:0] ADDR_SCALE_HI        = 12'h028;
  localparam logic [11:0] ADDR_INJECT_MASK     = 12'h02C;
  localparam logic [11:0] ADDR_ECC_COUNTS      = 12'h030;
  localparam logic [11:0] ADDR_PPS_COUNTS      = 12'h034;
  localparam logic [11:0] ADDR_PARSER_COUNTS_A = 12'h038;
  localparam logic [11:0] ADDR_PARSER_COUNTS_B = 12'h03C;
  localparam logic [11:0] ADDR_TIME_SECONDS    = 12'h040;

  localparam logic [4:0] CHANNEL_OFFSET       = 5'h00;
  localparam logic [4:0] CHANNEL_MODE         = 5'h04;
  localparam logic [4:0] CHANNEL_SYMBOLS      = 5'h08;
  localparam logic [4:0] CHANNEL_FRAME        = 5'h0C;
  localparam logic [4:0] CHANNEL_COUNTS       = 5'h10;
  localparam logic [4:0] CHANNEL_FRAME_STATUS = 5'h14;

  localparam int STATUS_BUNDLE_WIDTH = STATUS_WIDTH + 1;

  // Registers
  logic [MAX_CHANNELS-1:0] enable;
  logic [31:0]             seconds_load;
  logic [31:0]             cycles_per_second;
  logic [31:0]             pps_window;
  logic [63:0]             sample_step;
  logic [23:0]             sample_rate;
  logic [63:0]             subsecond_scale;
  logic [6:0]              inject_mask;
  sfn_channel_config_t [MAX_CHANNELS-1:0] channel;

  // Requests
  logic [2:0] request_toggle;
  logic [2:0] request_early;
  logic [2:0] request_written;
  logic [2:0] ack_toggle;
  logic [2:0] pending;
  logic       aligned;

  // Copies from the other clocks
  logic [STATUS_BUNDLE_WIDTH-1:0] status_bundle;
  logic [STATUS_BUNDLE_WIDTH-1:0] status_bundle_copy;
  logic                           status_copy_valid;
  sfn_status_t                    status_copy;
  logic                           config_valid_copy;
  sfn_parser_status_t             parser_copy;
  sfn_config_t                    config_source;
  logic                           config_source_rst_n;

  // Access decode
  logic        write_access;
  logic        channel_space;
  logic [1:0]  channel_index;
  logic [4:0]  channel_register;
  logic        channel_mapped;
  logic        mapped;
  logic        writable;
  logic [31:0] read_value;

  // Decode the address
  assign write_access     = apb_psel & apb_penable & apb_pwrite & apb_pready;
  assign channel_space    = apb_paddr[11:7] == 5'b00010;
  assign channel_index    = apb_paddr[6:5];
  assign channel_register = apb_paddr[4:0];
  assign channel_mapped   = channel_space & (32'(channel_index) < NUM_CHANNELS);

  always_comb begin
    mapped   = 1'b0;
    writable = 1'b0;
    case (apb_paddr)
      ADDR_ID, ADDR_STATUS, ADDR_ECC_COUNTS, ADDR_PPS_COUNTS,
      ADDR_PARSER_COUNTS_A, ADDR_PARSER_COUNTS_B, ADDR_TIME_SECONDS: begin
        mapped = 1'b1;
      end
      ADDR_CONTROL, ADDR_SECONDS_LOAD, ADDR_CYCLES, ADDR_PPS_WINDOW, ADDR_STEP_LO,
      ADDR_STEP_HI, ADDR_SAMPLE_RATE, ADDR_SCALE_LO, ADDR_SCALE_HI, ADDR_INJECT_MASK: begin
        mapped   = 1'b1;
        writable = 1'b1;
      end
      default: begin
        if (channel_mapped) begin
          case (channel_register)
            CHANNEL_OFFSET, CHANNEL_MODE, CHANNEL_SYMBOLS, CHANNEL_FRAME: begin
              mapped   = 1'b1;
              writable = 1'b1;
            end
            CHANNEL_COUNTS, CHANNEL_FRAME_STATUS: begin
              mapped = 1'b1;
            end
            default: begin
              mapped = 1'b0;
            end
          endcase
        end
      end
    endcase
  end

  // Select read data
  always_comb begin
    read_value = 32'd0;
    case (apb_paddr)
      ADDR_ID:              read_value = ID_VALUE;
      ADDR_CONTROL:         read_value = {21'd0, pending, 4'd0, enable};
      ADDR_STATUS:          read_value = {20'd0, status_copy.head_valid, status_copy.running, 2'd0, config_valid_copy, status_copy.time_valid};
      ADDR_SECONDS_LOAD:    read_value = seconds_load;
      ADDR_CYCLES:          read_value = cycles_per_second;
      ADDR_PPS_WINDOW:      read_value = pps_window;
      ADDR_STEP_LO:         read_value = sample_step[31:0];
      ADDR_STEP_HI:         read_value = sample_step[63:32];
      ADDR_SAMPLE_RATE:     read_value = {8'd0, sample_rate};
      ADDR_SCALE_LO:        read_value = subsecond_scale[31:0];
      ADDR_SCALE_HI:        read_value = subsecond_scale[63:32];
      ADDR_INJECT_MASK:     read_value = {25'd0, inject_mask};
      ADDR_ECC_COUNTS:      read_value = {status_copy.ecc_double, status_copy.ecc_single};
      ADDR_PPS_COUNTS:      read_value = {status_copy.pps_accepted, status_copy.pps_rejected};
      ADDR_PARSER_COUNTS_A: read_value = {parser_copy.crc_errors, parser_copy.records_kept};
      ADDR_PARSER_COUNTS_B: read_value = {parser_copy.other_dropped, parser_copy.length_errors};
      ADDR_TIME_SECONDS:    read_value = status_copy.time_seconds;
      default: begin
        if (channel_mapped) begin
          case (channel_register)
            CHANNEL_OFFSET:       read_value = channel[channel_index].offset;
            CHANNEL_MODE:         read_value = {25'd0, channel[channel_index].guard, 2'd0, channel[channel_index].fft_size};
            CHANNEL_SYMBOLS:      read_value = {12'd0, channel[channel_index].symbols_per_superframe};
            CHANNEL_FRAME:        read_value = {20'd0, channel[channel_index].symbols_per_frame};
            CHANNEL_COUNTS:       read_value = {status_copy.channel[channel_index].input_errors, status_copy.channel[channel_index].targets_dropped};
            CHANNEL_FRAME_STATUS: read_value = {status_copy.channel[channel_index].frame_count, 8'd0, status_copy.channel[channel_index].frame_idx};
            default:              read_value = 32'd0;
          endcase
        end
      end
    endcase
  end

  // Register the response in the setup phase, so the access phase completes at once
  // A transfer whose setup phase fell in reset has no response yet: its access phase
  // waits one cycle while the response is taken.
  logic response_valid;
  logic response_capture;

  assign response_capture = apb_psel & ~response_valid;

  always_ff @(posedge pclk) begin
    if (!p_rst_n) begin
      response_valid <= 1'b0;
    end else if (response_capture) begin
      response_valid <= 1'b1;
    end else if (!apb_psel || (apb_penable && apb_pready)) begin
      response_valid <= 1'b0;
    end
  end

  always_ff @(posedge pclk) begin
    if (!p_rst_n) begin
      apb_prdata  <= '0;
      apb_pslverr <= 1'b0;
    end else if (response_capture) begin
      apb_prdata  <= (apb_pwrite || !mapped) ? 32'd0 : read_value;
      apb_pslverr <= apb_pwrite ? ~writable : ~mapped;
    end else if (!apb_psel) begin
      apb_prdata  <= '0;
      apb_pslverr <= 1'b0;
    end
  end

  // p_rst_n falls after a rising edge of pclk; p_ready_rst_n, presetn through a
  // synchronizer of its own, falls at once.
  assign apb_pready = p_ready_rst_n & p_rst_n & response_valid;

  // Write the registers
  always_ff @(posedge pclk) begin
    if (!p_rst_n) begin
      enable            <= '0;
      seconds_load      <= '0;
      cycles_per_second <= CYCLES_PER_SECOND_RESET;
      pps_window        <= PPS_WINDOW_RESET;
      sample_step       <= SAMPLE_STEP_RESET;
      sample_rate       <= SAMPLE_RATE_RESET;
      subsecond_scale   <= SUBSECOND_SCALE_RESET;
      inject_mask       <= '0;
    end else if (write_access) begin
      case (apb_paddr)
        ADDR_CONTROL:      enable               <= apb_pwdata[MAX_CHANNELS-1:0];
        ADDR_SECONDS_LOAD: seconds_load         <= apb_pwdata;
        ADDR_CYCLES:       cycles_per_second    <= apb_pwdata;
        ADDR_PPS_WINDOW:   pps_window           <= apb_pwdata;
        ADDR_STEP_LO:      sample_step[31:0]    <= apb_pwdata;
        ADDR_STEP_HI:      sample_step[63:32]   <= apb_pwdata;
        ADDR_SAMPLE_RATE:  sample_rate          <= apb_pwdata[23:0];
        ADDR_SCALE_LO:     subsecond_scale[31:0]  <= apb_pwdata;
        ADDR_SCALE_HI:     subsecond_scale[63:32] <= apb_pwdata;
        ADDR_INJECT_MASK:  inject_mask          <= apb_pwdata[6:0];
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge pclk) begin
    for (int c = 0; c < MAX_CHANNELS; c++) begin
      if (!p_rst_n) begin
        channel[c].offset                 <= '0;
        channel[c].fft_size               <= '0;
        channel[c].guard                  <= '0;
        channel[c].symbols_per_superframe <= 20'd2;
        channel[c].symbols_per_frame      <= 12'd1;
      end else if (write_access && channel_mapped && channel_index == 2'(c)) begin
        case (channel_register)
          CHANNEL_OFFSET: begin
            channel[c].offset <= apb_pwdata;
          end
          CHANNEL_MODE: begin
            channel[c].fft_size <= apb_pwdata[1:0];
            channel[c].guard    <= apb_pwdata[6:4];
          end
          CHANNEL_SYMBOLS: begin
            channel[c].symbols_per_superframe <= apb_pwdata[19:0];
          end
          CHANNEL_FRAME: begin
            channel[c].symbols_per_frame <= apb_pwdata[11:0];
          end
          default: begin
          end
        endcase
      end
    end
  end

  // Track the request bits of CONTROL. After a reset of either side the request
  // toggles are realigned to the core's acknowledge toggles before the first copy
  // is sent, so a reset never creates or repeats a request. A request written in
  // that interval is kept in request_early and issued at the realignment, which
  // also takes the request bits of a write at its own edge.
  assign request_written = (write_access && apb_paddr == ADDR_CONTROL) ? apb_pwdata[10:8] : 3'b000;
  assign ack_toggle = {status_copy.inject_guard_ack_toggle, status_copy.inject_delay_ack_toggle, status_copy.load_ack_toggle};
  assign pending    = aligned ? (request_toggle ^ ack_toggle) : request_early;

  always_ff @(posedge pclk) begin
    if (!p_core_rst_n) begin
      aligned <= 1'b0;
    end else if (status_copy_valid) begin
      aligned <= 1'b1;
    end
  end

  always_ff @(posedge pclk) begin
    if (!p_rst_n) begin
      request_toggle <= '0;
      request_early  <= '0;
    end else if (!aligned) begin
      if (status_copy_valid) begin
        request_toggle <= ack_toggle ^ (request_early | request_written);
        request_early  <= '0;
      end else begin
        request_early <= request_early | request_written;
      end
    end else begin
      request_toggle <= request_toggle ^ (request_written & ~pending);
    end
  end

  // Send the register copy to the core
  always_comb begin
    config_source                     = '0;
    config_source.enable              = enable;
    config_source.seconds_load        = seconds_load;
    config_source.load_toggle         = request_toggle[0];
    config_source.cycles_per_second   = cycles_per_second;
    config_source.pps_window          = pps_window;
    config_source.sample_step         = sample_step;
    config_source.sample_rate         = sample_rate;
    config_source.subsecond_scale     = subsecond_scale;
    config_source.inject_mask         = inject_mask;
    config_source.inject_delay_toggle = request_toggle[1];
    config_source.inject_guard_toggle = request_toggle[2];
    config_source.channel             = channel;
  end

  assign config_source_rst_n = p_core_rst_n & aligned;

  sfn_cdc_bundle #(.WIDTH(CONFIG_WIDTH)) u_config_cdc (
    .src_clk   (pclk),
    .src_rst_n (config_source_rst_n),
    .src_data  (config_source),
    .dst_clk   (core_clk),
    .dst_rst_n (core_p_rst_n),
    .dst_data  (core_config),
    .dst_valid (config_valid)
  );

  // Bring the core status back with the validity of the core copy
  assign status_bundle = {config_valid, status};

  sfn_cdc_bundle #(.WIDTH(STATUS_BUNDLE_WIDTH)) u_status_cdc (
    .src_clk   (core_clk),
    .src_rst_n (core_p_rst_n),
    .src_data  (status_bundle),
    .dst_clk   (pclk),
    .dst_rst_n (p_core_rst_n),
    .dst_data  (status_bundle_copy),
    .dst_valid (status_copy_valid)
  );

  assign config_valid_copy = status_bundle_copy[STATUS_BUNDLE_WIDTH-1];
  assign status_copy       = status_bundle_copy[STATUS_WIDTH-1:0];

  // Bring the parser counters over. The copy reads zero until its first transfer.
  sfn_cdc_bundle #(.WIDTH(PARSER_STATUS_WIDTH)) u_parser_cdc (
    .src_clk   (mi_clk),
    .src_rst_n (mi_p_rst_n),
    .src_data  (parser_status),
    .dst_clk   (pclk),
    .dst_rst_n (p_mi_rst_n),
    .dst_data  (parser_copy),
    /* verilator lint_off PINCONNECTEMPTY */
    .dst_valid ()
    /* verilator lint_on PINCONNECTEMPTY */
  );

endmodule
