// =============================================================================
// nwl_peak_match.sv: match window test of one peak list entry
// =============================================================================

module nwl_peak_match (
  input  logic        entry_valid,
  input  logic [13:0] entry_lag,
  input  logic [13:0] window_lo,
  input  logic [13:0] window_hi,
  input  logic        window_wrap,
  output logic        in_window
);

  logic above_lo;
  logic below_hi;

  assign above_lo = entry_lag >= window_lo;
  assign below_hi = entry_lag <= window_hi;

  // A wrapped window covers the end and the start of the half-frame
  assign in_window = entry_valid & (window_wrap ? (above_lo | below_hi) : (above_lo & below_hi));

endmodule
