module xtc_top_row_sum (
  input  logic        clk,
  input  logic        reset_level1,
  input  logic        scan_en,
  input  logic [41:0] psum [4],
  input  logic        aligned_valid,
  input  logic [19:0] aligned_data,
  output logic        out_valid,
  output logic [23:0] out_data
);

  logic                reset;
  logic [20:0]         hop [4][2];
  logic [19:0]         hop_sample;
  logic                hop_valid;
  logic                residual_clock;
  logic                residual_valid;
  logic signed [23:0]  residual [2];
  logic signed [23:0]  residual_next [2];
  logic                out_clock;
  logic                out_load;
  logic [1:0]          round_up;
  logic [11:0]         rounded [2];
  logic [1:0]          positive_overflow;
  logic [1:0]          negative_overflow;
  logic [11:0]         cancelled [2];

  xtc_top_reset_group #(.COPIES(1)) u_reset_group (
    .clk          (clk),
    .reset_level1 (reset_level1),
    .reset        (reset)
  );

  // partial-sum hop, stage 7
  // every column's sum and the ADC sample are registered as they are, and
  // column 3's subtraction from 64 x adc is part of the sum in stage 8
  for (genvar a = 0; a < 4; a++) begin : g_hop
    logic        hop_clock;
    logic [41:0] data;

    xtc_clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (aligned_valid | reset),
      .scan_en   (scan_en),
      .gated_clk (hop_clock)
    );

    always_ff @(posedge hop_clock) begin
      data <= psum[a];
    end

    assign hop[a][0] = data[20:0];
    assign hop[a][1] = data[41:21];

    if (a == 3) begin : g_sample
      logic [19:0] sample;

      always_ff @(posedge hop_clock) begin
        sample <= aligned_data;
      end

      assign hop_sample = sample;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      hop_valid <= 1'b0;
    end else begin
      hop_valid <= aligned_valid;
    end
  end

  // 64 x adc less the four sums, stage 8
  always_comb begin
    for (int f = 0; f < 2; f++) begin
      residual_next[f] = 24'(signed'({hop_sample[10*f +: 10], 6'b0}))
                       - 24'(signed'(hop[3][f]))
                       - 24'(signed'(hop[0][f]))
                       - 24'(signed'(hop[1][f]))
                       - 24'(signed'(hop[2][f]));
    end
  end

  xtc_clock_gate u_residual_clock_gate (
    .clk       (clk),
    .enable    (hop_valid | reset),
    .scan_en   (scan_en),
    .gated_clk (residual_clock)
  );

  always_ff @(posedge residual_clock) begin
    residual <= residual_next;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      residual_valid <= 1'b0;
    end else begin
      residual_valid <= hop_valid;
    end
  end

  // round half to even and saturate, stage 9
  // only the low 12 bits of residual / 16 are incremented. overflow is found
  // from the upper bits in parallel, with q = 2047 and q = -2049 as the two
  // cases that rounding moves across the limit
  always_comb begin
    for (int f = 0; f < 2; f++) begin
      round_up[f] = residual[f][3] & (residual[f][4] | (residual[f][2:0] != 3'b0));
      rounded[f] = residual[f][15:4] + 12'(round_up[f]);
      positive_overflow[f] = ~residual[f][23]
                           & ((residual[f][22:15] != 8'h00)
                              | ((residual[f][14:4] == 11'h7ff) & round_up[f]));
      negative_overflow[f] = residual[f][23]
                           & (residual[f][22:15] != 8'hff)
                           & ~((residual[f][22:15] == 8'hfe)
                               & (residual[f][14:4] == 11'h7ff)
                               & round_up[f]);
      if (positive_overflow[f]) begin
        cancelled[f] = 12'h7ff;
      end else if (negative_overflow[f]) begin
        cancelled[f] = 12'h800;
      end else begin
        cancelled[f] = rounded[f];
      end
    end
  end

  // an invalid sample loads zero, so the gate also opens on the outgoing valid
  assign out_load = residual_valid & ~reset;

  xtc_clock_gate u_out_clock_gate (
    .clk       (clk),
    .enable    (residual_valid | out_valid | reset),
    .scan_en   (scan_en),
    .gated_clk (out_clock)
  );

  always_ff @(posedge out_clock) begin
    out_valid <= out_load;
    out_data <= out_load ? {cancelled[1], cancelled[0]} : 24'b0;
  end

endmodule
