module xtc_tile_partial_sum #(
  parameter int TAPS = 24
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

  // rows held by the product register, set for about 850 ps per stage
  localparam int PRODUCT_ROWS = 12;

  localparam logic [WIDTH-1:0] FULL = '1;

  // bits that can be non-zero in product row j of tap j / 3
  function automatic logic [WIDTH-1:0] dense_live(int j);
    if (j % 3 == 0 || (j / 3) % 2 == 1) begin
      return FULL;
    end else if (j % 3 == 1) begin
      return (FULL << 2) | WIDTH'(1);
    end else begin
      return (FULL << 4) | WIDTH'(4);
    end
  endfunction

  function automatic logic [WIDTH-1:0] correction_live(int p);
    if (2 * p + 1 < TAPS) begin
      return WIDTH'(20);
    end else begin
      return WIDTH'(16);
    end
  endfunction

  // each correction row is the third of a triple, so the first level absorbs it
  function automatic logic [ROWS*WIDTH-1:0] live_rows();
    logic [ROWS*WIDTH-1:0] live;
    for (int i = 0; i < ROWS; i++) begin
      if (i < 3 * PAIRS && i % 3 == 2) begin
        live[i*WIDTH +: WIDTH] = correction_live(i / 3);
      end else if (i < 3 * PAIRS) begin
        live[i*WIDTH +: WIDTH] = dense_live(2 * (i / 3) + i % 3);
      end else begin
        live[i*WIDTH +: WIDTH] = dense_live(i - PAIRS);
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
    logic [WIDTH-1:0] multiplicand;
    logic [WIDTH-1:0] second_magnitude;
    logic [WIDTH-1:0] third_magnitude;
    logic [WIDTH-1:0] second_row;

    assign multiplicand     = WIDTH'(signed'(coefficient[k]));
    assign second_magnitude = ({WIDTH{second_one[k]}} & multiplicand) | ({WIDTH{second_two[k]}} & (multiplicand << 1));
    assign third_magnitude  = {WIDTH{third_one[k]}} & multiplicand;
    assign second_row       = (second_magnitude ^ {WIDTH{second_negative[k]}}) << 2;

    assign dense[3*k] = ({WIDTH{first_positive[k]}} & multiplicand) | ({WIDTH{first_negative[k]}} & ~multiplicand);

    if (k % 2 == 0) begin : even
      assign dense[3*k+1] = second_row | WIDTH'(first_negative[k]);
      assign dense[3*k+2] = ((third_magnitude ^ {WIDTH{third_negative[k]}}) << 4) | WIDTH'({second_negative[k], 2'b00});
    end else begin : odd
      assign dense[3*k+1] = second_row | WIDTH'({first_negative[k] & third_negative[k], first_negative[k] ^ third_negative[k]});
      assign dense[3*k+2] = (third_magnitude << 4) ^ {WIDTH{third_negative[k]}};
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
    if (i < 3 * PAIRS && i % 3 == 2) begin : spread
      assign rows[i] = correction[i/3];
    end else if (i < 3 * PAIRS) begin : front
      assign rows[i] = dense[2*(i/3)+i%3];
    end else begin : back
      assign rows[i] = dense[i-PAIRS];
    end
  end

  // stages 4 and 5
  xtc_tile_compress #(
    .WIDTH      (WIDTH),
    .ROWS_IN    (ROWS),
    .FIRST_ROWS (PRODUCT_ROWS),
    .LIVE_IN    (live_rows())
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
