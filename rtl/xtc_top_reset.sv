module xtc_top_reset (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_mode,
  output logic [3:0] reset_level1
);

  logic rst_n_sync;

  xtc_sync #(.STAGES(3)) u_sync (
    .clk      (clk),
    .async_in (rst_n),
    .sync_out (rst_n_sync)
  );

  // one copy per tile row
  always_ff @(posedge clk) begin
    reset_level1 <= {4{~(rst_n_sync | test_mode)}};
  end

endmodule
