// =============================================================================
// fakeram7_2048x39.v: simulation model of the single-port SRAM macro
// =============================================================================

// A write is a plain write of the whole word. The read data is registered on the
// clock edge, returns the old word when the same cycle writes it, and holds while
// ce_in is low.
module fakeram7_2048x39 (
  input  wire         clk,
  input  wire         ce_in,
  input  wire         we_in,
  input  wire [10:0]  addr_in,
  input  wire [38:0]  wd_in,
  output reg  [38:0]  rd_out
);

  reg [38:0] mem [0:2047];

  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= mem[addr_in];
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
    end
  end

endmodule
