// =============================================================================
// nwl_peak_list_tb.sv: peak list against the model's trace
// =============================================================================

`timescale 1ns/1ps

module nwl_peak_list_tb;

  // ===========================================================================
  // Constants
  // ===========================================================================

  localparam int ENTRIES   = 16;
  localparam int MAX_LINES = 32768;
  localparam int ENTRY_BITS = 41;

  // ===========================================================================
  // Device under test
  // ===========================================================================

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        scan_en = 1'b0;
  logic        clear = 1'b0;
  logic        ahead_valid = 1'b0;
  logic [13:0] ahead_lag = '0;
  logic        metric_valid = 1'b0;
  logic [23:0] metric = '0;
  logic [13:0] metric_lag = '0;
  logic [1:0]  metric_root = '0;

  logic [15:0] list_valid;
  logic [23:0] list_metric [0:ENTRIES-1];
  logic [13:0] list_lag [0:ENTRIES-1];
  logic [1:0]  list_root [0:ENTRIES-1];
  logic [4:0]  list_count;

  nwl_peak_list dut (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .clear        (clear),
    .ahead_valid  (ahead_valid),
    .ahead_lag    (ahead_lag),
    .metric_valid (metric_valid),
    .metric       (metric),
    .metric_lag   (metric_lag),
    .metric_root  (metric_root),
    .list_valid   (list_valid),
    .list_metric  (list_metric),
    .list_lag     (list_lag),
    .list_root    (list_root),
    .list_count   (list_count)
  );

  // ===========================================================================
  // Run control
  // ===========================================================================

  real    clk_period_ns = 1.0;
  string  folder = "tests/cases/peak_list";
  string  only_case = "";
  int     errors = 0;
  int     max_errors = 1;
  longint cycle = 0;

  // Directed cases first, then the sustained stream of a whole search
  string  case_names [10] = '{"tie_in_window", "tie_outside_window", "full_list", "wrap_zero",
                             "wrap_last", "invalid_zero", "equal_metrics", "first_match",
                             "eco_window", "sustained"};

  function automatic void fail(input string message);
    errors++;
    $display("BENCH FAIL: %s (cycle %0d)", message, cycle);
    if (errors >= max_errors) $fatal(1, "stopped after %0d failures", errors);
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle == 200000) begin
      fail("watchdog");
      $fatal(1, "watchdog");
    end
  end

  // ===========================================================================
  // Case files
  // ===========================================================================

  // Lines are {valid, root[1:0], lag[13:0], metric[23:0]}; a set top bit
  // marks a line that the file did not fill
  logic [43:0]  metric_lines [0:MAX_LINES-1];
  logic [659:0] trace_lines [0:MAX_LINES-1];
  int           lines;

  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic read_case(input string name);
    string path;
    path = {folder, "/", name, "/"};
    if (!file_exists({path, "metrics.hex"}) || !file_exists({path, "trace.hex"})) begin
      fail($sformatf("case %s: metrics.hex or trace.hex missing in %s", name, folder));
      return;
    end
    foreach (metric_lines[i]) metric_lines[i] = 44'h800_0000_0000;
    foreach (trace_lines[i]) trace_lines[i] = {1'b1, 659'd0};
    $readmemh({path, "metrics.hex"}, metric_lines);
    $readmemh({path, "trace.hex"}, trace_lines);
    lines = 0;
    while (lines < MAX_LINES && metric_lines[lines][43] === 1'b0) lines++;
    if (lines == 0 || lines == MAX_LINES) fail($sformatf("case %s: %0d metric lines", name, lines));
    for (int i = 0; i < MAX_LINES; i++) begin
      if ((trace_lines[i][659] === 1'b0) != (i < lines)) begin
        fail($sformatf("case %s: trace.hex and metrics.hex differ in length", name));
        return;
      end
    end
  endtask

  // ===========================================================================
  // Stimulus and check
  // ===========================================================================

  function automatic logic [40:0] list_entry(input int index);
    return {list_valid[index], list_root[index], list_lag[index], list_metric[index]};
  endfunction

  function automatic string entry_text(input logic [40:0] entry);
    return $sformatf("valid %0d root %0d lag %0d metric %0d", entry[40], entry[39:38], entry[37:24],
                     entry[23:0]);
  endfunction

  // Fields of an invalid entry are free; its valid bit is not
  function automatic void check_list(input string name, input int line);
    logic [40:0] expected;
    logic [40:0] actual;
    int count;
    count = 0;
    for (int i = 0; i < ENTRIES; i++) begin
      expected = trace_lines[line][ENTRY_BITS * (ENTRIES - i) - 1 -: ENTRY_BITS];
      actual   = list_entry(i);
      count   += int'(expected[40]);
      if ($isunknown(actual[40]) || actual[40] != expected[40] ||
          (expected[40] && actual !== expected)) begin
        fail($sformatf("case %s line %0d entry %0d: %s, expected %s", name, line, i,
                       entry_text(actual), entry_text(expected)));
        return;
      end
    end
    if (list_count !== 5'(count)) begin
      fail($sformatf("case %s line %0d: list_count %0d, expected %0d", name, line, list_count, count));
    end
  endfunction

  task automatic drive_point();
    #(clk_period_ns * 0.2);
  endtask

  task automatic drive_line(input int line);
    logic [43:0] now;
    logic [43:0] next;
    now  = line >= 0 && line < lines ? metric_lines[line] : '0;
    next = line + 1 >= 0 && line + 1 < lines ? metric_lines[line + 1] : '0;
    metric_valid = now[40];
    metric_root  = now[39:38];
    metric_lag   = now[37:24];
    metric       = now[23:0];
    ahead_valid  = next[40];
    ahead_lag    = next[37:24];
  endtask

  // Line t is applied at edge t, and the list after it is read before edge t + 1
  task automatic run_case(input string name);
    read_case(name);
    @(posedge clk);
    drive_point();
    rst = 1'b1;
    clear = 1'b0;
    drive_line(-1);
    metric_valid = 1'b0;
    repeat (3) @(posedge clk);
    drive_point();
    rst = 1'b0;
    clear = 1'b1;
    @(posedge clk);
    drive_point();
    clear = 1'b0;
    metric_valid = 1'b0;
    ahead_valid = metric_lines[0][40];
    ahead_lag = metric_lines[0][37:24];
    @(posedge clk);
    if (list_valid !== 16'd0 || list_count !== 5'd0) fail($sformatf("case %s: list not empty after clear", name));

    drive_point();
    drive_line(0);
    for (int line = 0; line < lines; line++) begin
      @(posedge clk);
      drive_point();
      drive_line(line + 1);
      @(negedge clk);
      check_list(name, line);
    end
    $display("case %s: %0d cycles match", name, lines);
  endtask

  // ===========================================================================
  // Main
  // ===========================================================================

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    void'($value$plusargs("folder=%s", folder));
    void'($value$plusargs("case=%s", only_case));
    void'($value$plusargs("max_errors=%d", max_errors));
    fork
      forever #(clk_period_ns / 2.0) clk = ~clk;
    join_none

    if (only_case != "") begin
      run_case(only_case);
    end else begin
      foreach (case_names[i]) run_case(case_names[i]);
    end

    repeat (2) @(posedge clk);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d failures", errors);
    end
    $finish;
  end

endmodule
