module xtc_tile_compress #(
  parameter int                       WIDTH         = 21,
  parameter int                       ROWS_IN       = 84,
  parameter int                       FIRST_ROWS    = 12,
  parameter logic [ROWS_IN*WIDTH-1:0] LIVE_IN       = '1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] rows_in  [ROWS_IN],
  output logic [WIDTH-1:0] rows_out [2]
);

  function automatic int rows_after(int levels);
    int count;
    count = ROWS_IN;
    for (int level = 0; level < levels; level++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  function automatic int levels_to(int target);
    int levels;
    levels = 0;
    while (rows_after(levels) > target) begin
      levels = levels + 1;
    end
    return levels;
  endfunction

  // bits that can be non-zero in each row after some levels
  function automatic logic [ROWS_IN*WIDTH-1:0] live_after(int levels);
    logic [ROWS_IN*WIDTH-1:0] live;
    logic [ROWS_IN*WIDTH-1:0] next;
    logic [WIDTH-1:0]         a;
    logic [WIDTH-1:0]         b;
    logic [WIDTH-1:0]         c;
    int                       count;
    int                       triples;
    live  = LIVE_IN;
    count = ROWS_IN;
    for (int level = 0; level < levels; level++) begin
      next    = '0;
      triples = count / 3;
      for (int t = 0; t < triples; t++) begin
        a = live[3*t*WIDTH +: WIDTH];
        b = live[(3*t+1)*WIDTH +: WIDTH];
        c = live[(3*t+2)*WIDTH +: WIDTH];
        next[2*t*WIDTH +: WIDTH]     = a | b | c;
        next[(2*t+1)*WIDTH +: WIDTH] = ((a & b) | (a & c) | (b & c)) << 1;
      end
      for (int r = 3 * triples; r < count; r++) begin
        next[(r-triples)*WIDTH +: WIDTH] = live[r*WIDTH +: WIDTH];
      end
      live  = next;
      count = 2 * triples + count % 3;
    end
    return live;
  endfunction

  localparam int FIRST_LEVEL = levels_to(FIRST_ROWS);
  localparam int LAST_LEVEL  = levels_to(2);

  // rows are full width and wrap, which is exact because the sum fits
  for (genvar level = 0; level <= LAST_LEVEL; level++) begin : stage
    localparam int COUNT = rows_after(level);

    logic [WIDTH-1:0] rows [COUNT];

    if (level == 0) begin : load
      assign rows = rows_in;
    end else begin : reduce
      localparam int                       PREVIOUS = rows_after(level - 1);
      localparam int                       TRIPLES  = PREVIOUS / 3;
      localparam logic [ROWS_IN*WIDTH-1:0] LIVE     = live_after(level);

      logic [WIDTH-1:0] combined [COUNT];

      for (genvar t = 0; t < TRIPLES; t++) begin : triple
        logic [WIDTH-1:0] a;
        logic [WIDTH-1:0] b;
        logic [WIDTH-1:0] c;

        assign a = stage[level-1].rows[3*t];
        assign b = stage[level-1].rows[3*t+1];
        assign c = stage[level-1].rows[3*t+2];

        assign combined[2*t]   = a ^ b ^ c;
        assign combined[2*t+1] = ((a & b) | (a & c) | (b & c)) << 1;
      end

      for (genvar r = 3 * TRIPLES; r < PREVIOUS; r++) begin : pass
        assign combined[r-TRIPLES] = stage[level-1].rows[r];
      end

      // pipeline registers after the first and the last level, on live bits only
      if (level == FIRST_LEVEL || level == LAST_LEVEL) begin : held
        for (genvar r = 0; r < COUNT; r++) begin : row
          for (genvar i = 0; i < WIDTH; i++) begin : column
            if (LIVE[r*WIDTH+i]) begin : live
              logic stored;

              always_ff @(posedge clk) begin
                stored <= combined[r][i];
              end

              assign rows[r][i] = stored;
            end else begin : zero
              assign rows[r][i] = 1'b0;
            end
          end
        end
      end else begin : direct
        assign rows = combined;
      end
    end
  end

  assign rows_out = stage[LAST_LEVEL].rows;

endmodule
