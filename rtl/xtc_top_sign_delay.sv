module xtc_top_sign_delay (
  input  logic       clk,
  input  logic       reset_level1,
  input  logic       symbol_valid,
  input  logic [7:0] symbol_sign,
  input  logic       sample_valid,
  input  logic [4:0] err_lag,
  output logic       sign_valid,
  output logic [7:0] sign_data,
  output logic       sign_sample
);

  // errors reach the tiles ERR_LAG + 11 cycles after their sample entered.
  // line stages 0 to 7 and the input, tap and column registers give the 11
  localparam int FIXED = 7;
  localparam int DEPTH = FIXED + 32;

  logic [3:0]       reset;
  logic [3:0]       lag_high;
  logic [7:0]       lag_low;
  logic [31:0]      lag_select;
  logic [7:0]       sign_line [DEPTH];
  logic [DEPTH-1:0] valid_line;
  logic [DEPTH-1:0] sample_line;
  logic [DEPTH-1:0] valid_shift;
  logic [DEPTH-1:0] sample_shift;
  logic [7:0]       tap_sign;
  logic             tap_valid;
  logic             tap_sample;

  xtc_top_reset_group #(.COPIES(4)) u_reset_group (
    .clk          (clk),
    .reset_level1 (reset_level1),
    .reset        (reset)
  );

  // lag copy, predecoded to keep each bit under 24 loads
  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      lag_high[i] <= (err_lag[4:3] == 2'(i));
    end
    for (int i = 0; i < 8; i++) begin
      lag_low[i] <= (err_lag[2:0] == 3'(i));
    end
    for (int j = 0; j < 32; j++) begin
      lag_select[j] <= lag_high[j / 8] & lag_low[j % 8];
    end
  end

  // delay line
  always_ff @(posedge clk) begin
    sign_line[0] <= symbol_sign;
    for (int j = 1; j < DEPTH; j++) begin
      sign_line[j] <= sign_line[j-1];
    end
  end

  assign valid_shift = {valid_line[DEPTH-2:0], symbol_valid};
  assign sample_shift = {sample_line[DEPTH-2:0], sample_valid};

  always_ff @(posedge clk) begin
    for (int j = 0; j < DEPTH; j++) begin
      if (reset[j / 10]) begin
        valid_line[j] <= 1'b0;
        sample_line[j] <= 1'b0;
      end else begin
        valid_line[j] <= valid_shift[j];
        sample_line[j] <= sample_shift[j];
      end
    end
  end

  // lag tap
  always_comb begin
    tap_sign = '0;
    tap_valid = 1'b0;
    tap_sample = 1'b0;
    for (int j = 0; j < 32; j++) begin
      tap_sign = tap_sign | (sign_line[FIXED + j] & {8{lag_select[j]}});
      tap_valid = tap_valid | (valid_line[FIXED + j] & lag_select[j]);
      tap_sample = tap_sample | (sample_line[FIXED + j] & lag_select[j]);
    end
  end

  always_ff @(posedge clk) begin
    sign_data <= tap_sign;
    if (reset[3]) begin
      sign_valid <= 1'b0;
      sign_sample <= 1'b0;
    end else begin
      sign_valid <= tap_valid;
      sign_sample <= tap_sample;
    end
  end

endmodule
