module xtc_top_adc_align (
  input  logic        clk,
  input  logic        reset_level1,
  input  logic        scan_en,
  input  logic        sample_valid,
  input  logic [19:0] sample_data,
  output logic        aligned_valid,
  output logic [19:0] aligned_data
);

  localparam int STAGES = 5;

  logic              reset;
  logic [STAGES:0]   stage_valid;
  logic [19:0]       stage_data [STAGES+1];

  xtc_top_reset_group #(.COPIES(1)) u_reset_group (
    .clk          (clk),
    .reset_level1 (reset_level1),
    .reset        (reset)
  );

  assign stage_valid[0] = sample_valid;
  assign stage_data[0] = sample_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid[STAGES:1] <= '0;
    end else begin
      stage_valid[STAGES:1] <= stage_valid[STAGES-1:0];
    end
  end

  for (genvar k = 1; k <= STAGES; k++) begin : g_stage
    logic        stage_clock;
    logic [19:0] data;

    xtc_clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (stage_valid[k-1] | reset),
      .scan_en   (scan_en),
      .gated_clk (stage_clock)
    );

    always_ff @(posedge stage_clock) begin
      data <= stage_data[k-1];
    end

    assign stage_data[k] = data;
  end

  assign aligned_valid = stage_valid[STAGES];
  assign aligned_data = stage_data[STAGES];

endmodule
