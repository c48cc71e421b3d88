module xtc_tile_delay_line #(
  parameter int SLOTS  = 25,
  parameter int COPIES = 3
) (
  input  logic             clk,
  input  logic             scan_en,
  input  logic [COPIES-1:0] reset,
  input  logic [1:0]       sym_valid,
  input  logic [7:0]       sym_data,
  output logic [SLOTS-1:0] valid,
  output logic [3:0]       code [SLOTS]
);

  localparam int SLOTS_PER_COPY = (SLOTS + COPIES - 1) / COPIES;

  for (genvar i = 0; i < SLOTS; i++) begin : slot
    logic       source_valid;
    logic [3:0] source_code;
    logic       slot_reset;
    logic       gated_clk;
    logic [3:0] stored_code;

    // slot 0 holds the later symbol of the pair
    if (i < 2) begin : head
      logic [3:0] symbol;

      assign symbol       = sym_data[4*(1-i) +: 4];
      assign source_valid = sym_valid[1-i];
      assign source_code  = {symbol[3] ^ symbol[2], symbol[2], symbol[1] ^ symbol[0], symbol[0]};
    end else begin : shift
      assign source_valid = valid[i-2];
      assign source_code  = code[i-2];
    end

    assign slot_reset = reset[i / SLOTS_PER_COPY];

    always_ff @(posedge clk) begin
      if (slot_reset) begin
        valid[i] <= 1'b0;
      end else begin
        valid[i] <= source_valid;
      end
    end

    xtc_clock_gate u_gate (
      .clk       (clk),
      .enable    (source_valid | slot_reset),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      stored_code <= source_code;
    end

    assign code[i] = stored_code;
  end

endmodule
