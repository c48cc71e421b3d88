module xtc_tile_error #(
  parameter int GROUPS = 3
) (
  input  logic              clk,
  input  logic              input_reset,
  input  logic [GROUPS-1:0] group_reset,
  input  logic              err_valid,
  input  logic [1:0]        err_sign,
  input  logic              sgn_sample,
  output logic [GROUPS-1:0] adapt,
  output logic [1:0]        error_negative [GROUPS]
);

  logic       error_valid;
  logic       sample_valid;
  logic [1:0] error_sign;

  always_ff @(posedge clk) begin
    if (input_reset) begin
      error_valid  <= 1'b0;
      sample_valid <= 1'b0;
    end else begin
      error_valid  <= err_valid;
      sample_valid <= sgn_sample;
    end
    error_sign <= err_sign;
  end

  // one copy a group of taps
  for (genvar g = 0; g < GROUPS; g++) begin : group
    always_ff @(posedge clk) begin
      if (group_reset[g]) begin
        adapt[g] <= 1'b0;
      end else begin
        adapt[g] <= error_valid & sample_valid;
      end
      error_negative[g] <= error_sign;
    end
  end

endmodule
