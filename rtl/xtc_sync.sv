module xtc_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic async_in,
  output logic sync_out
);

  // no reset, so a reset of the receiving domain cannot fake a level
  logic [STAGES-1:0] sync_stage;

  always_ff @(posedge clk) begin
    sync_stage <= {sync_stage[STAGES-2:0], async_in};
  end

  assign sync_out = sync_stage[STAGES-1];

endmodule
