module xtc_top_input (
  input  logic        clk,
  input  logic        reset_level1,
  input  logic        tx_valid,
  input  logic [31:0] tx_sym,
  input  logic        adc_valid,
  input  logic [79:0] adc_data,
  output logic        symbol_valid,
  output logic [31:0] symbol_data,
  output logic        sample_valid,
  output logic [79:0] sample_data
);

  logic reset;

  xtc_top_reset_group #(.COPIES(1)) u_reset_group (
    .clk          (clk),
    .reset_level1 (reset_level1),
    .reset        (reset)
  );

  always_ff @(posedge clk) begin
    symbol_data <= tx_sym;
    sample_data <= adc_data;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      symbol_valid <= 1'b0;
      sample_valid <= 1'b0;
    end else begin
      symbol_valid <= tx_valid;
      sample_valid <= adc_valid;
    end
  end

endmodule
