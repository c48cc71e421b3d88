module xtc_top_column (
  input  logic       clk,
  input  logic       reset_level1,
  input  logic       symbol_valid,
  input  logic [7:0] symbol_data,
  input  logic       sign_valid,
  input  logic [1:0] sign_data,
  input  logic       sign_sample,
  output logic [1:0] sym_valid,
  output logic [7:0] sym_data,
  output logic [1:0] sgn_valid,
  output logic [1:0] sgn_data,
  output logic       sgn_sample
);

  logic reset;
  logic symbol_valid_column;
  logic sign_valid_column;

  xtc_top_reset_group #(.COPIES(1)) u_reset_group (
    .clk          (clk),
    .reset_level1 (reset_level1),
    .reset        (reset)
  );

  always_ff @(posedge clk) begin
    sym_data <= symbol_data;
    sgn_data <= sign_data;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      symbol_valid_column <= 1'b0;
      sign_valid_column <= 1'b0;
      sgn_sample <= 1'b0;
    end else begin
      symbol_valid_column <= symbol_valid;
      sign_valid_column <= sign_valid;
      sgn_sample <= sign_sample;
    end
  end

  // tx_valid covers both phases
  assign sym_valid = {2{symbol_valid_column}};
  assign sgn_valid = {2{sign_valid_column}};

endmodule
