module xtc_tile_reset #(
  parameter int COPIES = 12
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              test_mode,
  output logic [COPIES-1:0] local_reset
);

  logic              reset_first;
  logic [COPIES-1:0] reset_copy;

  always_ff @(posedge clk) begin
    reset_first <= rst;
    reset_copy  <= {COPIES{reset_first}};
  end

  // gate after the copies, because in test mode they hold scan data
  assign local_reset = reset_copy & ~{COPIES{test_mode}};

endmodule
