// Memory access counter

module macro_activity_counter (
  input wire clk,
  input wire ce
);

  longint cycles = 0;
  longint accesses = 0;

  always @(posedge clk) begin
    cycles++;
    if (ce === 1'b1) accesses++;
  end

  final $display("MACRO_ACTIVITY %m %0d %0d", accesses, cycles);

endmodule

bind sfn_sram_2048x39 macro_activity_counter macro_activity_counter (.clk(clk), .ce(ce));
