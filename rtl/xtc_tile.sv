module xtc_tile (
  input  logic        clk,
  input  logic        rst,
  input  logic [1:0]  sym_valid,
  input  logic [7:0]  sym_data,
  input  logic [1:0]  sgn_valid,
  input  logic [1:0]  sgn_data,
  input  logic        sgn_sample,
  input  logic        err_valid,
  input  logic [1:0]  err_sign,
  output logic [41:0] psum,
  input  logic        cfg_sel,
  input  logic        cfg_write,
  input  logic [4:0]  cfg_addr,
  input  logic [15:0] cfg_wdata,
  output logic [15:0] cfg_rdata,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [5:0]  scan_in,
  output logic [5:0]  scan_out
);

  localparam int TAPS       = 28;
  localparam int SLOTS      = TAPS + 1;
  localparam int GROUP_TAPS = 14;
  localparam int GROUPS     = (TAPS + GROUP_TAPS - 1) / GROUP_TAPS;
  localparam int MASK_TAPS  = 7;
  localparam int MASKS      = (TAPS + MASK_TAPS - 1) / MASK_TAPS;

  // reset copies, each kept to about 20 loads
  localparam int LINE_COPIES    = (SLOTS + 9) / 10;
  localparam int HISTORY_COPIES = (SLOTS + 19) / 20;
  localparam int ERROR_COPIES   = (TAPS + 7) / 8;
  localparam int CONTROL_FIRST  = 1;
  localparam int DATA_FIRST     = CONTROL_FIRST + GROUPS;
  localparam int LINE_FIRST     = DATA_FIRST + GROUPS;
  localparam int HISTORY_FIRST  = LINE_FIRST + LINE_COPIES;
  localparam int RESET_COPIES   = HISTORY_FIRST + HISTORY_COPIES;

  logic [RESET_COPIES-1:0] local_reset;

  logic [SLOTS-1:0] symbol_valid;
  logic [3:0]       symbol_code [SLOTS];

  // The digit selects are kept as nets, so that each slot has one recoder
  // shared by its two taps. Folded into the row gates, they loaded a
  // delay-line bit with up to 36 pins.
  (* keep *) logic [SLOTS-1:0] first_positive;
  (* keep *) logic [SLOTS-1:0] first_negative;
  (* keep *) logic [SLOTS-1:0] second_one;
  (* keep *) logic [SLOTS-1:0] second_two;
  (* keep *) logic [SLOTS-1:0] second_negative;
  (* keep *) logic [SLOTS-1:0] third_one;
  (* keep *) logic [SLOTS-1:0] third_negative;

  logic [SLOTS-1:0] sign_valid;
  logic [SLOTS-1:0] sign_negative;

  logic [TAPS-1:0] change;
  logic [TAPS-1:0] down_low;
  logic [TAPS-1:0] down_high;
  logic [TAPS-1:0] double_low;
  logic [TAPS-1:0] double_high;

  logic [TAPS-1:0]   write;
  logic [15:0]       write_data  [GROUPS];
  logic [15:0]       step_mask   [MASKS];
  logic [GROUPS-1:0] freeze;

  logic [15:0] coefficient [TAPS];
  logic [11:0] multiplier  [TAPS];

  // the flow stitches the chains
  assign scan_out = '0;

  xtc_tile_reset #(
    .COPIES (RESET_COPIES)
  ) u_reset (
    .clk         (clk),
    .rst         (rst),
    .test_mode   (test_mode),
    .local_reset (local_reset)
  );

  // symbol delay line and recoding
  xtc_tile_delay_line #(
    .SLOTS  (SLOTS),
    .COPIES (LINE_COPIES)
  ) u_delay_line (
    .clk       (clk),
    .scan_en   (scan_en),
    .reset     (local_reset[LINE_FIRST +: LINE_COPIES]),
    .sym_valid (sym_valid),
    .sym_data  (sym_data),
    .valid     (symbol_valid),
    .code      (symbol_code)
  );

  for (genvar i = 0; i < SLOTS; i++) begin : slot
    xtc_tile_booth u_booth (
      .valid           (symbol_valid[i]),
      .code            (symbol_code[i]),
      .first_positive  (first_positive[i]),
      .first_negative  (first_negative[i]),
      .second_one      (second_one[i]),
      .second_two      (second_two[i]),
      .second_negative (second_negative[i]),
      .third_one       (third_one[i]),
      .third_negative  (third_negative[i])
    );
  end

  // taps and adder trees, slot k + 1 - f feeds tap k in phase f
  for (genvar k = 0; k < TAPS; k++) begin : tap
    assign multiplier[k] = coefficient[k][15:4];
  end

  xtc_tile_partial_sum #(
    .TAPS (TAPS)
  ) u_phase0 (
    .clk             (clk),
    .first_positive  (first_positive[SLOTS-1:1]),
    .first_negative  (first_negative[SLOTS-1:1]),
    .second_one      (second_one[SLOTS-1:1]),
    .second_two      (second_two[SLOTS-1:1]),
    .second_negative (second_negative[SLOTS-1:1]),
    .third_one       (third_one[SLOTS-1:1]),
    .third_negative  (third_negative[SLOTS-1:1]),
    .coefficient     (multiplier),
    .partial_sum     (psum[20:0])
  );

  xtc_tile_partial_sum #(
    .TAPS (TAPS)
  ) u_phase1 (
    .clk             (clk),
    .first_positive  (first_positive[TAPS-1:0]),
    .first_negative  (first_negative[TAPS-1:0]),
    .second_one      (second_one[TAPS-1:0]),
    .second_two      (second_two[TAPS-1:0]),
    .second_negative (second_negative[TAPS-1:0]),
    .third_one       (third_one[TAPS-1:0]),
    .third_negative  (third_negative[TAPS-1:0]),
    .coefficient     (multiplier),
    .partial_sum     (psum[41:21])
  );

  // adaptation inputs
  xtc_tile_sign_history #(
    .SLOTS  (SLOTS),
    .COPIES (HISTORY_COPIES)
  ) u_sign_history (
    .clk       (clk),
    .reset     (local_reset[HISTORY_FIRST +: HISTORY_COPIES]),
    .sgn_valid (sgn_valid),
    .sgn_data  (sgn_data),
    .valid     (sign_valid),
    .negative  (sign_negative)
  );

  xtc_tile_error #(
    .TAPS   (TAPS),
    .COPIES (ERROR_COPIES)
  ) u_error (
    .clk           (clk),
    .scan_en       (scan_en),
    .reset         (local_reset[0]),
    .err_valid     (err_valid),
    .err_sign      (err_sign),
    .sgn_sample    (sgn_sample),
    .sign_valid    (sign_valid),
    .sign_negative (sign_negative),
    .change        (change),
    .down_low      (down_low),
    .down_high     (down_high),
    .double_low    (double_low),
    .double_high   (double_high)
  );

  // configuration
  xtc_tile_config #(
    .TAPS       (TAPS),
    .GROUP_TAPS (GROUP_TAPS),
    .GROUPS     (GROUPS),
    .MASK_TAPS  (MASK_TAPS),
    .MASKS      (MASKS)
  ) u_config (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_reset    (local_reset[0]),
    .control_reset (local_reset[CONTROL_FIRST +: GROUPS]),
    .data_reset    (local_reset[DATA_FIRST +: GROUPS]),
    .cfg_sel       (cfg_sel),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .coefficient   (coefficient),
    .write         (write),
    .write_data    (write_data),
    .step_mask     (step_mask),
    .freeze        (freeze),
    .cfg_rdata     (cfg_rdata)
  );

  // coefficient bank
  for (genvar k = 0; k < TAPS; k++) begin : bank
    localparam int G = k / GROUP_TAPS;

    xtc_tile_coefficient u_coefficient (
      .clk         (clk),
      .scan_en     (scan_en),
      .reset       (local_reset[CONTROL_FIRST + G]),
      .write       (write[k]),
      .write_data  (write_data[G]),
      .update      (change[k] & ~freeze[G]),
      .down_low    (down_low[k]),
      .down_high   (down_high[k]),
      .double_low  (double_low[k]),
      .double_high (double_high[k]),
      .step_mask   (step_mask[k / MASK_TAPS]),
      .coefficient (coefficient[k])
    );
  end

endmodule
