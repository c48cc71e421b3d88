module xtc_top_error (
  input  logic       clk,
  input  logic       reset_level1,
  input  logic       err_valid,
  input  logic [7:0] err_sign,
  output logic [3:0] row_valid,
  output logic [7:0] row_sign
);

  logic       reset;
  logic       input_valid;
  logic [7:0] input_sign;

  xtc_top_reset_group #(.COPIES(1)) u_reset_group (
    .clk          (clk),
    .reset_level1 (reset_level1),
    .reset        (reset)
  );

  // input registers
  always_ff @(posedge clk) begin
    input_sign <= err_sign;
    if (reset) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= err_valid;
    end
  end

  // row registers, pair v to row v
  always_ff @(posedge clk) begin
    row_sign <= input_sign;
    if (reset) begin
      row_valid <= '0;
    end else begin
      row_valid <= {4{input_valid}};
    end
  end

endmodule
