module xtc_tile_coefficient (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        reset,
  input  logic        write,
  input  logic [15:0] write_data,
  input  logic        update,
  input  logic        down_low,
  input  logic        down_high,
  input  logic        double_low,
  input  logic        double_high,
  input  logic [15:0] step_mask,
  output logic [15:0] coefficient
);

  logic [15:0] pass;
  logic [15:0] carry;
  logic        saturate;
  logic        saturate_low;
  logic [15:0] stepped;
  logic        load;
  logic        gated_clk;

  // Kept as nets, so that the prefix AND does not take the step mask and the
  // coefficient into every carry term, which loaded those flops past 24 pins.
  (* keep *) logic [15:0] above;
  (* keep *) logic [15:0] toward;

  // The step 2^p (p = STEP, or STEP + 1 for a double step) is added or taken
  // off as an increment or decrement of bits p and up, so the carry is a
  // prefix AND rather than a full adder. p = 16 always saturates.
  assign above[15:8] = double_high ? step_mask[14:7] : step_mask[15:8];
  assign above[7:0]  = double_low ? {step_mask[6:0], 1'b0} : step_mask[7:0];
  assign toward      = coefficient ^ {{8{down_high}}, {8{down_low}}};
  assign pass        = toward | ~above;

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      carry[j] = above[j];
      for (int i = 0; i < j; i++) begin
        carry[j] = carry[j] & pass[i];
      end
    end
  end

  // saturation
  assign saturate     = ~above[15] | (carry[15] & ~toward[15]);
  assign saturate_low = saturate & ~down_high;
  assign stepped      = ((coefficient ^ carry) & ~{16{saturate}}) | {down_high & saturate, {15{saturate_low}}};

  // the write wins over an update in the same cycle
  assign load = reset | write;

  xtc_clock_gate u_gate (
    .clk       (clk),
    .enable    (load | update),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (load) begin
      coefficient <= write_data;
    end else begin
      coefficient <= stepped;
    end
  end

endmodule
