module xtc_tile_sign_history #(
  parameter int SLOTS  = 25,
  parameter int COPIES = 2
) (
  input  logic              clk,
  input  logic [COPIES-1:0] reset,
  input  logic [1:0]        sgn_valid,
  input  logic [1:0]        sgn_data,
  output logic [SLOTS-1:0]  valid,
  output logic [SLOTS-1:0]  negative
);

  localparam int LOADS_PER_COPY = (SLOTS + 2 + COPIES - 1) / COPIES;

  logic [1:0] input_valid;
  logic [1:0] input_negative;

  // input register, level with the error register
  always_ff @(posedge clk) begin
    if (reset[0]) begin
      input_valid <= 2'b00;
    end else begin
      input_valid <= sgn_valid;
    end
    input_negative <= sgn_data;
  end

  for (genvar i = 0; i < SLOTS; i++) begin : slot
    logic source_valid;
    logic source_negative;

    if (i < 2) begin : head
      assign source_valid    = input_valid[1-i];
      assign source_negative = input_negative[1-i];
    end else begin : shift
      assign source_valid    = valid[i-2];
      assign source_negative = negative[i-2];
    end

    always_ff @(posedge clk) begin
      if (reset[(i + 2) / LOADS_PER_COPY]) begin
        valid[i] <= 1'b0;
      end else begin
        valid[i] <= source_valid;
      end
      negative[i] <= source_negative;
    end
  end

endmodule
