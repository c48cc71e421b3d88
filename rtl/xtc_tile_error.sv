module xtc_tile_error #(
  parameter int TAPS   = 28,
  parameter int COPIES = 4
) (
  input  logic            clk,
  input  logic            scan_en,
  input  logic            reset,
  input  logic            err_valid,
  input  logic [1:0]      err_sign,
  input  logic            sgn_sample,
  input  logic [TAPS:0]   sign_valid,
  input  logic [TAPS:0]   sign_negative,
  output logic [TAPS-1:0] change,
  output logic [TAPS-1:0] down_low,
  output logic [TAPS-1:0] down_high,
  output logic [TAPS-1:0] double_low,
  output logic [TAPS-1:0] double_high
);

  localparam int TAPS_PER_COPY = (TAPS + COPIES - 1) / COPIES;

  logic       error_valid;
  logic       sample_valid;
  logic [1:0] error_negative [COPIES];
  logic       adapt;

  // input registers, the signs copied a few taps each
  always_ff @(posedge clk) begin
    if (reset) begin
      error_valid  <= 1'b0;
      sample_valid <= 1'b0;
    end else begin
      error_valid  <= err_valid;
      sample_valid <= sgn_sample;
    end
  end

  for (genvar c = 0; c < COPIES; c++) begin : copy
    always_ff @(posedge clk) begin
      error_negative[c] <= err_sign;
    end
  end

  // The reset clears the terms as well, because a term taken in the last
  // cycle before the reset would otherwise step a coefficient after it.
  assign adapt = error_valid & sample_valid & ~reset;

  // Sign-sign term of each tap, zero for an invalid slot. The direction and
  // the size are held twice, for the low and the high byte of the
  // coefficient, to keep each flop within the fan-out limit.
  for (genvar k = 0; k < TAPS; k++) begin : tap
    localparam int C = k / TAPS_PER_COPY;

    logic earlier_down;
    logic later_down;
    logic both;
    logic either;
    logic down;

    assign earlier_down = error_negative[C][0] ^ sign_negative[k+1];
    assign later_down   = error_negative[C][1] ^ sign_negative[k];
    assign both         = sign_valid[k+1] & sign_valid[k] & (earlier_down == later_down);
    assign either       = sign_valid[k+1] ^ sign_valid[k];
    assign down         = sign_valid[k+1] ? earlier_down : later_down;

    logic step;
    logic term_clk;

    assign step = adapt & (both | either);

    always_ff @(posedge clk) begin
      change[k] <= step;
    end

    // The direction and size are read only with change, so they load only
    // with it. The coefficient's update logic then stays still between
    // steps, which takes about two thirds of its switching on the workload.
    xtc_clock_gate u_term_gate (
      .clk       (clk),
      .enable    (step),
      .scan_en   (scan_en),
      .gated_clk (term_clk)
    );

    always_ff @(posedge term_clk) begin
      down_low[k]    <= down;
      down_high[k]   <= down;
      double_low[k]  <= both;
      double_high[k] <= both;
    end
  end

endmodule
