module xtc_tile_sign_history #(
  parameter int SLOTS  = 29,
  parameter int COPIES = 2
) (
  input  logic              clk,
  input  logic [COPIES-1:0] reset,
  input  logic [1:0]        sgn_valid,
  input  logic [1:0]        sgn_data,
  output logic [SLOTS-1:0]  valid,
  output logic [SLOTS-1:0]  negative
);

  localparam int SLOTS_PER_COPY = (SLOTS + COPIES - 1) / COPIES;

  // slots 0 and 1 load from the pins, level with the error input register
  for (genvar i = 0; i < SLOTS; i++) begin : slot
    logic source_valid;
    logic source_negative;

    if (i < 2) begin : head
      assign source_valid    = sgn_valid[1-i];
      assign source_negative = sgn_data[1-i];
    end else begin : shift
      assign source_valid    = valid[i-2];
      assign source_negative = negative[i-2];
    end

    always_ff @(posedge clk) begin
      if (reset[i / SLOTS_PER_COPY]) begin
        valid[i] <= 1'b0;
      end else begin
        valid[i] <= source_valid;
      end
      negative[i] <= source_negative;
    end
  end

endmodule
