package xtc_tb_pkg;

  localparam int TAPS = 28;
  localparam int PAIRS = 4;
  localparam int TILES = 16;
  localparam int HISTORY = 128;

  localparam logic [11:0] MB_CMD = 12'h000;
  localparam logic [11:0] MB_WDATA = 12'h004;
  localparam logic [11:0] MB_RDATA = 12'h008;
  localparam logic [11:0] MB_STATUS = 12'h00C;

  localparam int STATUS_BUSY = 0;
  localparam int STATUS_DONE = 1;
  localparam int STATUS_ABORTED = 2;
  localparam int STATUS_NOT_READY = 3;
  localparam int STATUS_CORE_RESET = 4;

  localparam int CONTROL_ADDR = 31;
  localparam int LAG_TARGET = 16;

  localparam int FAIL_LIMIT = 25;

  localparam int RESPONSE_OKAY = 0;
  localparam int RESPONSE_ERROR = 1;
  localparam int RESPONSE_ANY = 2;

  // how the master treats the next transfer when this one gets ERROR
  localparam int CANCEL_NONE = 0;
  localparam int CANCEL_FIRST = 1;
  localparam int CANCEL_SECOND = 2;

  localparam int KIND_READ = 0;
  localparam int KIND_WRITE = 1;
  localparam int KIND_COMMAND = 2;
  localparam int KIND_ERROR = 3;

  typedef struct {
    bit        sel;
    bit [1:0]  trans;
    bit        write;
    bit [2:0]  size;
    bit [11:0] addr;
    bit [31:0] wdata;
    int        response;
    bit [31:0] rdata_expected;
    bit [31:0] rdata_mask;
    int        other_wait;
    int        cancel_next;
    int        reset_edge;
  } ahb_request;

  // taken is the cycle count at the edge that ends the wait cycle of a write
  // of MB_CMD, or at the end of the data phase of any other transfer
  typedef struct {
    bit        error;
    bit        reset;
    bit        cancelled;
    bit [31:0] rdata;
    longint    cycle;
    longint    taken;
  } ahb_result;

  int error_count = 0;

  // loop bounds as variables, which keeps the simulator from unrolling the
  // model's nested loops into a body too large to compile
  int taps_count = TAPS;
  int pairs_count = PAIRS;
  int tiles_count = TILES;
  int phases_count = 2;
  int samples_count = 8;

  function automatic void fail(string message);
    error_count++;
    $display("BENCH FAIL %0t: %s", $realtime, message);
    if (error_count >= FAIL_LIMIT) begin
      $display("BENCH FAIL stopped after %0d errors", error_count);
      $finish;
    end
  endfunction

  function automatic int code_value(logic [3:0] code);
    return int'($signed(code));
  endfunction

  function automatic int line_level(logic [3:0] code);
    return 2 * code_value(code) + 1;
  endfunction

  // sign of a slot for the update, 0 for an invalid one
  function automatic int slot_sign(bit valid, logic [3:0] code);
    if (!valid) return 0;
    return code[3] ? -1 : 1;
  endfunction

  function automatic int sat16(longint value);
    if (value > 32767) return 32767;
    if (value < -32768) return -32768;
    return int'(value);
  endfunction

  function automatic int coef_taps(int coef);
    return coef >>> 4;
  endfunction

  // residual / 16, ties to even, then clipped to 12 bits
  function automatic int cancel_residual(int residual);
    int quotient;
    int remainder;
    quotient = residual >>> 4;
    remainder = residual & 15;
    if (remainder > 8 || (remainder == 8 && quotient[0])) quotient++;
    if (quotient > 2047) return 2047;
    if (quotient < -2048) return -2048;
    return quotient;
  endfunction

  function automatic logic [31:0] command_word(int target, int addr, bit write);
    logic [31:0] word;
    word = '0;
    word[4:0] = addr[4:0];
    word[12:8] = target[4:0];
    word[16] = write;
    return word;
  endfunction

  // known answers of the arithmetic, checked at the start of every run
  function automatic void check_arithmetic();
    if (line_level(4'h8) != -15 || line_level(4'h7) != 15 || line_level(4'hf) != -1 || line_level(4'h0) != 1)
      fail("model: line level");
    if (cancel_residual(8) != 0 || cancel_residual(24) != 2 || cancel_residual(-8) != 0 || cancel_residual(-24) != -2)
      fail("model: ties to even");
    if (cancel_residual(9) != 1 || cancel_residual(7) != 0 || cancel_residual(-9) != -1 || cancel_residual(-7) != 0)
      fail("model: rounding");
    if (cancel_residual(2047 * 16 + 8) != 2047 || cancel_residual(-2048 * 16 - 8) != -2048 || cancel_residual(-2048 * 16 - 9) != -2048)
      fail("model: output saturation");
    if (sat16(32767 + 32) != 32767 || sat16(-32768 - 2) != -32768 || sat16(-5) != -5)
      fail("model: sat16");
    if (coef_taps(-32768) != -2048 || coef_taps(-1) != -1 || coef_taps(15) != 0 || coef_taps(16) != 1)
      fail("model: coefficient bits");
    if (slot_sign(1'b0, 4'h8) != 0 || slot_sign(1'b1, 4'h8) != -1 || slot_sign(1'b1, 4'h0) != 1)
      fail("model: slot sign");
  endfunction

endpackage
