module xtc_tile_coefficient (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        reset,
  input  logic        write,
  input  logic [15:0] write_data,
  input  logic        update,
  input  logic [1:0]  error_negative,
  input  logic        earlier_valid,
  input  logic        earlier_negative,
  input  logic        later_valid,
  input  logic        later_negative,
  input  logic [15:0] step_weight,
  output logic [15:0] coefficient
);

  logic        earlier_down;
  logic        later_down;
  logic        double;
  logic        single;
  logic        down;
  logic        change;
  logic        load;
  logic [17:0] magnitude;
  logic [17:0] sum;
  logic [15:0] stepped;
  logic        gated_clk;

  // sign-sign term of each sample, zero for an invalid slot
  assign earlier_down = error_negative[0] ^ earlier_negative;
  assign later_down   = error_negative[1] ^ later_negative;
  assign double       = earlier_valid & later_valid & (earlier_down == later_down);
  assign single       = earlier_valid ^ later_valid;
  assign down         = earlier_valid ? earlier_down : later_down;
  assign change       = update & (double | single);

  // step and saturation
  assign magnitude = double ? {1'b0, step_weight, 1'b0} : {2'b00, step_weight};
  assign sum       = {{2{coefficient[15]}}, coefficient} + (magnitude ^ {18{down}}) + 18'(down);

  always_comb begin
    if (sum[17:15] == 3'b000 || sum[17:15] == 3'b111) begin
      stepped = sum[15:0];
    end else if (sum[17]) begin
      stepped = 16'h8000;
    end else begin
      stepped = 16'h7fff;
    end
  end

  // the write wins over an update in the same cycle
  assign load = reset | write;

  xtc_clock_gate u_gate (
    .clk       (clk),
    .enable    (load | change),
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
