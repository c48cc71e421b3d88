module xtc_top_reset_group #(
  parameter int COPIES = 1
) (
  input  logic              clk,
  input  logic              reset_level1,
  output logic [COPIES-1:0] reset
);

  logic reset_level2;

  always_ff @(posedge clk) begin
    reset_level2 <= reset_level1;
    reset <= {COPIES{reset_level2}};
  end

endmodule
