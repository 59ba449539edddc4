`timescale 1ns / 1ps

package ebp_tb_pkg;

  typedef struct {
    int unsigned first;
    int unsigned count;
    bit mark;
  } bag_t;

  typedef struct {
    logic [39:0] base;
    logic [15:0] stride;
    int unsigned first_low;
    int unsigned first_high;
  } table_t;

  // Every input of the unit changes this long after the clock edge, so the unit and every process of the
  // bench sample the new value at the next edge and never in the step of the edge itself.
  localparam realtime DRIVE_DELAY = 0.05;

  // shared state of the bench
  longint unsigned cycle;
  int errors;
  int pattern;
  bit scramble;
  bit error_rows [logic [39:0]];
  int unsigned late_rows [logic [39:0]];

  function automatic void fail(string message);
    errors++;
    if (errors <= 30 || errors % 100 == 0)
      $display("error at cycle %0d: %s", cycle, message);
  endfunction

  function automatic int unsigned random_range(int unsigned low, int unsigned high);
    if (high <= low)
      return low;
    return low + ($urandom % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return ($urandom % 100) < percent;
  endfunction

  function automatic logic [39:0] row_address(logic [39:0] base, logic [15:0] stride, logic [31:0] index);
    logic [63:0] step;
    step = 64'(index) * 64'(stride);
    return base + {step[33:0], 6'b0};
  endfunction

  // row content by address, shared with the reference model's cases
  function automatic logic [511:0] row_data(logic [39:0] address);
    logic [511:0] row;
    logic [31:0] r;
    logic [31:0] h;
    r = address[37:6];
    for (int j = 0; j < 64; j++) begin
      if (pattern == 1)
        row[8*j +: 8] = 8'h80;
      else if (pattern == 2)
        row[8*j +: 8] = 8'h7f;
      else begin
        h = r * 32'h9e3779b1 + 32'(j) * 32'h85ebca77;
        h = h ^ (h >> 15);
        row[8*j +: 8] = h[7:0];
      end
    end
    return row;
  endfunction

  function automatic logic [1535:0] add_row(logic [1535:0] sum, logic [511:0] row);
    logic [1535:0] result;
    for (int k = 0; k < 64; k++)
      result[24*k +: 24] = sum[24*k +: 24] + {{16{row[8*k+7]}}, row[8*k +: 8]};
    return result;
  endfunction

endpackage
