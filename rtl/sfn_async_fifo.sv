// Asynchronous FIFO with Gray pointers

module sfn_async_fifo #(
  parameter int WIDTH = 66,
  parameter int DEPTH = 8
) (
  input  logic             wr_clk,
  input  logic             wr_rst_n,
  input  logic             wr_valid,
  output logic             wr_ready,
  input  logic [WIDTH-1:0] wr_data,
  input  logic             rd_clk,
  input  logic             rd_rst_n,
  output logic             rd_valid,
  input  logic             rd_ready,
  output logic [WIDTH-1:0] rd_data
);

  localparam int ADDR_WIDTH = $clog2(DEPTH);
  localparam int PTR_WIDTH  = ADDR_WIDTH + 1;

  logic [WIDTH-1:0]     storage [DEPTH];
  logic [PTR_WIDTH-1:0] wr_binary;
  logic [PTR_WIDTH-1:0] wr_gray;
  logic [PTR_WIDTH-1:0] wr_binary_next;
  logic [PTR_WIDTH-1:0] rd_gray_in_wr;
  logic [PTR_WIDTH-1:0] rd_binary;
  logic [PTR_WIDTH-1:0] rd_gray;
  logic [PTR_WIDTH-1:0] rd_binary_next;
  logic [PTR_WIDTH-1:0] wr_gray_in_rd;
  logic                 full;
  logic                 empty;
  logic                 push;
  logic                 pop;

  // Check depth
  initial begin
    assert (DEPTH >= 4 && (1 << ADDR_WIDTH) == DEPTH);
  end

  // Write side. wr_rst_n and rd_rst_n fall and rise only after a rising edge of their
  // own clock, so wr_ready and rd_valid change only after those edges too.
  assign full     = wr_gray == {~rd_gray_in_wr[PTR_WIDTH-1:PTR_WIDTH-2], rd_gray_in_wr[PTR_WIDTH-3:0]};
  assign wr_ready = wr_rst_n & ~full;
  assign push     = wr_valid & wr_ready;
  assign wr_binary_next = wr_binary + PTR_WIDTH'(1);

  always_ff @(posedge wr_clk) begin
    if (!wr_rst_n) begin
      wr_binary <= '0;
      wr_gray   <= '0;
    end else if (push) begin
      wr_binary <= wr_binary_next;
      wr_gray   <= wr_binary_next ^ (wr_binary_next >> 1);
    end
  end

  // Store the record
  always_ff @(posedge wr_clk) begin
    if (push) begin
      storage[wr_binary[ADDR_WIDTH-1:0]] <= wr_data;
    end
  end

  sfn_sync #(.WIDTH(PTR_WIDTH)) u_rd_gray_sync (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .d     (rd_gray),
    .q     (rd_gray_in_wr)
  );

  // Read side
  assign empty    = rd_gray == wr_gray_in_rd;
  assign rd_valid = rd_rst_n & ~empty;
  assign pop      = rd_valid & rd_ready;
  assign rd_data  = storage[rd_binary[ADDR_WIDTH-1:0]];
  assign rd_binary_next = rd_binary + PTR_WIDTH'(1);

  always_ff @(posedge rd_clk) begin
    if (!rd_rst_n) begin
      rd_binary <= '0;
      rd_gray   <= '0;
    end else if (pop) begin
      rd_binary <= rd_binary_next;
      rd_gray   <= rd_binary_next ^ (rd_binary_next >> 1);
    end
  end

  sfn_sync #(.WIDTH(PTR_WIDTH)) u_wr_gray_sync (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (wr_gray),
    .q     (wr_gray_in_rd)
  );

endmodule
