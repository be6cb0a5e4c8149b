// T2-MI packet parser

module sfn_t2mi_parser
  import sfn_pkg::*;
#(
  parameter int NUM_CHANNELS = 4
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               link_rst_n,
  input  logic               ready_rst_n,
  input  logic [63:0]        s_tdata,
  input  logic [7:0]         s_tkeep,
  input  logic               s_tlast,
  input  logic               s_tvalid,
  output logic               s_tready,
  output logic               rec_valid,
  input  logic               rec_ready,
  output sfn_record_t        rec_data,
  output sfn_parser_status_t status
);

  localparam logic [31:0] CRC_POLY       = 32'h04C11DB7;
  localparam logic [7:0]  TYPE_TIMESTAMP = 8'h20;
  localparam logic [7:0]  TYPE_L1_CURRENT = 8'h10;

  logic        beat;
  logic        first_beat;
  logic [10:0] beat_count;
  logic [31:0] crc;
  logic [31:0] crc_next;
  logic [63:0] masked_data;
  logic [3:0]  kept_bytes;
  logic [14:0] packet_bytes;

  logic [7:0]  header_type;
  logic [3:0]  header_superframe_idx;
  logic [2:0]  header_stream_id;
  logic [7:0]  header_frame_idx;
  logic [13:0] header_expected_bytes;
  logic [31:0] stamp_seconds;
  logic [26:0] stamp_subseconds;

  logic [7:0]  packet_type;
  logic [3:0]  superframe_idx;
  logic [2:0]  stream_id;
  logic [7:0]  frame_idx;
  logic [13:0] expected_bytes;
  logic [13:0] beat_expected_bytes;
  logic [31:0] seconds;
  logic [26:0] subseconds;

  logic        length_error;
  logic        crc_error;
  logic        type_kept;
  logic        stream_kept;
  logic        finish_record;
  logic        finish_crc_error;
  logic        finish_length_error;
  logic        finish_other;

  // Accept a beat unless a finished record waits for FIFO space. rst_n and link_rst_n
  // fall after a rising edge of clk; ready_rst_n, the stream's own reset mi_rst_n
  // through a synchronizer of its own, falls at once.
  assign s_tready = ready_rst_n & link_rst_n & ~(rec_valid & ~rec_ready);
  assign beat     = s_tvalid & s_tready;
  assign first_beat = beat_count == 11'd0;

  // Mask bytes beyond tkeep
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      masked_data[8*k +: 8] = s_tkeep[k] ? s_tdata[8*k +: 8] : 8'h00;
    end
  end

  // Advance the CRC by one beat, byte 0 first and MSB first within a byte. Masked
  // bytes enter as zeros. Zero bytes after the end only multiply the register by a
  // power of x modulo the polynomial, which is invertible, so the zero residue test
  // of the whole packet is unchanged.
  always_comb begin
    crc_next = crc;
    for (int k = 0; k < 8; k++) begin
      for (int i = 7; i >= 0; i--) begin
        if (crc_next[31] ^ masked_data[8*k + i]) begin
          crc_next = {crc_next[30:0], 1'b0} ^ CRC_POLY;
        end else begin
          crc_next = {crc_next[30:0], 1'b0};
        end
      end
    end
  end

  // Count bytes of the last beat
  always_comb begin
    kept_bytes = 4'd0;
    for (int k = 0; k < 8; k++) begin
      if (s_tkeep[k]) begin
        kept_bytes = 4'(k + 1);
      end
    end
  end

  assign packet_bytes = {1'b0, beat_count, 3'b000} + {11'd0, kept_bytes};

  // Decode header fields of the first beat
  assign beat_expected_bytes = 14'd10 + 14'(({1'b0, s_tdata[39:32], s_tdata[47:40]} + 17'd7) >> 3);

  // Take header fields from the beat itself when the packet ends on it
  assign packet_type    = first_beat ? s_tdata[7:0] : header_type;
  assign superframe_idx = first_beat ? s_tdata[23:20] : header_superframe_idx;
  assign stream_id      = first_beat ? s_tdata[26:24] : header_stream_id;
  assign frame_idx      = first_beat ? s_tdata[55:48] : header_frame_idx;
  assign expected_bytes = first_beat ? beat_expected_bytes : header_expected_bytes;
  assign seconds        = (beat_count == 11'd1) ? {s_tdata[7:0], s_tdata[15:8], s_tdata[23:16], s_tdata[31:24]} : stamp_seconds;
  assign subseconds     = (beat_count == 11'd1) ? {s_tdata[39:32], s_tdata[47:40], s_tdata[55:48], s_tdata[63:61]} : stamp_subseconds;

  // Classify the packet at its last beat
  assign length_error = {1'b0, expected_bytes} != packet_bytes;
  assign crc_error    = crc_next != 32'd0;
  assign type_kept    = (packet_type == TYPE_TIMESTAMP) | (packet_type == TYPE_L1_CURRENT);
  assign stream_kept  = 32'(stream_id) < NUM_CHANNELS;

  assign finish_length_error = beat & s_tlast & length_error;
  assign finish_crc_error    = beat & s_tlast & ~length_error & crc_error;
  assign finish_other        = beat & s_tlast & ~length_error & ~crc_error & ~(type_kept & stream_kept);
  assign finish_record       = beat & s_tlast & ~length_error & ~crc_error & type_kept & stream_kept;

  // Track position and CRC within the packet
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_count <= '0;
      crc        <= '1;
    end else if (beat) begin
      if (s_tlast) begin
        beat_count <= '0;
        crc        <= '1;
      end else begin
        if (beat_count != '1) begin
          beat_count <= beat_count + 11'd1;
        end
        crc <= crc_next;
      end
    end
  end

  // Capture header and timestamp fields
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_type           <= '0;
      header_superframe_idx <= '0;
      header_stream_id      <= '0;
      header_frame_idx      <= '0;
      header_expected_bytes <= '0;
      stamp_seconds         <= '0;
      stamp_subseconds      <= '0;
    end else if (beat) begin
      if (first_beat) begin
        header_type           <= packet_type;
        header_superframe_idx <= superframe_idx;
        header_stream_id      <= stream_id;
        header_frame_idx      <= frame_idx;
        header_expected_bytes <= expected_bytes;
      end
      if (beat_count == 11'd1) begin
        stamp_seconds    <= seconds;
        stamp_subseconds <= subseconds;
      end
    end
  end

  // Hold the record until the FIFO takes it. Records not yet in the FIFO are
  // dropped with it on a link reset.
  always_ff @(posedge clk) begin
    if (!rst_n || !link_rst_n) begin
      rec_valid <= 1'b0;
    end else if (finish_record) begin
      rec_valid <= 1'b1;
    end else if (rec_ready) begin
      rec_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rec_data <= '0;
    end else if (finish_record) begin
      rec_data.is_timestamp   <= packet_type == TYPE_TIMESTAMP;
      rec_data.channel        <= stream_id[1:0];
      rec_data.superframe_idx <= superframe_idx;
      if (packet_type == TYPE_TIMESTAMP) begin
        rec_data.seconds    <= seconds;
        rec_data.subseconds <= subseconds;
      end else begin
        rec_data.seconds    <= {24'd0, frame_idx};
        rec_data.subseconds <= '0;
      end
    end
  end

  // Count outcomes, one counter per packet
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status <= '0;
    end else begin
      if (finish_record && status.records_kept != '1) begin
        status.records_kept <= status.records_kept + 16'd1;
      end
      if (finish_crc_error && status.crc_errors != '1) begin
        status.crc_errors <= status.crc_errors + 16'd1;
      end
      if (finish_length_error && status.length_errors != '1) begin
        status.length_errors <= status.length_errors + 16'd1;
      end
      if (finish_other && status.other_dropped != '1) begin
        status.other_dropped <= status.other_dropped + 16'd1;
      end
    end
  end

  // Check that one outcome is counted per packet
  always_ff @(posedge clk) begin
    if (rst_n && beat && s_tlast) begin
      assert (3'(finish_record) + 3'(finish_crc_error) + 3'(finish_length_error) + 3'(finish_other) == 3'd1);
    end
  end

endmodule
