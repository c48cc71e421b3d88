module xtc_tile_partial_sum #(
  parameter int TAPS = 28
) (
  input  logic            clk,
  input  logic [TAPS-1:0] first_positive,
  input  logic [TAPS-1:0] first_negative,
  input  logic [TAPS-1:0] second_one,
  input  logic [TAPS-1:0] second_two,
  input  logic [TAPS-1:0] second_negative,
  input  logic [TAPS-1:0] third_one,
  input  logic [TAPS-1:0] third_negative,
  input  logic [11:0]     coefficient [TAPS],
  output logic [20:0]     partial_sum
);

  localparam int WIDTH = 21;
  localparam int PAIRS = (TAPS + 1) / 2;
  localparam int DENSE = 3 * TAPS;
  localparam int ROWS  = DENSE + PAIRS;

  // column height held by the product register
  localparam int PRODUCT_HEIGHT = 13;

  // Each product row keeps its own width with the sign bit inverted, which
  // adds 2^11, 2^14 and 2^15 a tap. The offset takes them off again.
  localparam logic [WIDTH-1:0] OFFSET = WIDTH'(-TAPS * ((1 << 11) + (1 << 14) + (1 << 15)));

  // bits that can be non-zero in product row j of tap j / 3
  function automatic logic [WIDTH-1:0] dense_live(int j);
    if (j % 3 == 0) begin
      return WIDTH'(12'hfff);
    end else if (j % 3 == 1 && (j / 3) % 2 == 1) begin
      return WIDTH'({13'h1fff, 2'b11});
    end else if (j % 3 == 1) begin
      return WIDTH'({13'h1fff, 2'b01});
    end else if ((j / 3) % 2 == 1) begin
      return WIDTH'(16'hffff);
    end else begin
      return WIDTH'({12'hfff, 4'b0100});
    end
  endfunction

  function automatic logic [WIDTH-1:0] correction_live(int p);
    if (2 * p + 1 < TAPS) begin
      return WIDTH'(20);
    end else begin
      return WIDTH'(16);
    end
  endfunction

  function automatic logic [ROWS*WIDTH-1:0] live_rows();
    logic [ROWS*WIDTH-1:0] live;
    for (int i = 0; i < ROWS; i++) begin
      if (i < DENSE) begin
        live[i*WIDTH +: WIDTH] = dense_live(i);
      end else begin
        live[i*WIDTH +: WIDTH] = correction_live(i - DENSE);
      end
    end
    return live;
  endfunction

  logic [WIDTH-1:0] dense      [DENSE];
  logic [WIDTH-1:0] correction [PAIRS];
  logic [WIDTH-1:0] rows       [ROWS];
  logic [WIDTH-1:0] two_rows   [2];

  // partial products
  // Rows of weight 1, 4 and 16. A negative row is inverted, and the missing +1
  // of each is put into free low bits of the product's own rows. Even taps
  // leave 16 x third_negative over, odd taps 4 x second_negative.
  for (genvar k = 0; k < TAPS; k++) begin : tap
    logic [11:0] first_row;
    logic [12:0] second_row;
    logic [11:0] third_row;

    // The magnitudes are kept apart from the sign, so that a coefficient bit
    // enters each on one pin. Merged with the sign, the rows took both
    // polarities of the bit and loaded it past 24 pins.
    (* keep *) logic [12:0] second_magnitude;
    (* keep *) logic [11:0] third_magnitude;

    assign first_row        = ({12{first_positive[k]}} & coefficient[k]) | ({12{first_negative[k]}} & ~coefficient[k]);
    assign second_magnitude = ({13{second_one[k]}} & {coefficient[k][11], coefficient[k]}) | ({13{second_two[k]}} & {coefficient[k], 1'b0});
    assign third_magnitude  = {12{third_one[k]}} & coefficient[k];
    assign second_row       = second_magnitude ^ {13{second_negative[k]}};
    assign third_row        = third_magnitude ^ {12{third_negative[k]}};

    assign dense[3*k] = WIDTH'({~first_row[11], first_row[10:0]});

    if (k % 2 == 0) begin : even
      assign dense[3*k+1] = WIDTH'({~second_row[12], second_row[11:0], 1'b0, first_negative[k]});
      assign dense[3*k+2] = WIDTH'({~third_row[11], third_row[10:0], 1'b0, second_negative[k], 2'b00});
    end else begin : odd
      logic [15:0] third_wide;

      assign third_wide   = {third_row, {4{third_negative[k]}}};
      assign dense[3*k+1] = WIDTH'({~second_row[12], second_row[11:0], first_negative[k] & third_negative[k], first_negative[k] ^ third_negative[k]});
      assign dense[3*k+2] = WIDTH'({~third_wide[15], third_wide[14:0]});
    end
  end

  // leftover corrections, two taps a row
  for (genvar p = 0; p < PAIRS; p++) begin : pair
    if (2 * p + 1 < TAPS) begin : both
      assign correction[p] = WIDTH'({third_negative[2*p], 1'b0, second_negative[2*p+1], 2'b00});
    end else begin : last
      assign correction[p] = WIDTH'({third_negative[2*p], 4'b0000});
    end
  end

  for (genvar i = 0; i < ROWS; i++) begin : order
    if (i < DENSE) begin : product
      assign rows[i] = dense[i];
    end else begin : leftover
      assign rows[i] = correction[i-DENSE];
    end
  end

  // stages 4 and 5
  xtc_tile_compress #(
    .WIDTH        (WIDTH),
    .ROWS_IN      (ROWS),
    .FIRST_HEIGHT (PRODUCT_HEIGHT),
    .LIVE_IN      (live_rows()),
    .OFFSET       (OFFSET)
  ) u_compress (
    .clk      (clk),
    .rows_in  (rows),
    .rows_out (two_rows)
  );

  // stage 6, carry-propagate
  always_ff @(posedge clk) begin
    partial_sum <= two_rows[0] + two_rows[1];
  end

endmodule
