module xtc_tile_compress #(
  parameter int                       WIDTH        = 21,
  parameter int                       ROWS_IN      = 98,
  parameter int                       FIRST_HEIGHT = 13,
  parameter logic [ROWS_IN*WIDTH-1:0] LIVE_IN      = '1,
  parameter logic [WIDTH-1:0]         OFFSET       = '0
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] rows_in  [ROWS_IN],
  output logic [WIDTH-1:0] rows_out [2]
);

  localparam int NONE = -1;

  // Bits are counted per column. A level puts every three bits of a column
  // into a full adder and two left over into a half adder. The carry out of
  // the top column is dropped, which is exact because the sum fits. The
  // offset joins after the first register, so no flop holds a constant.
  function automatic logic [WIDTH*8-1:0] heights_after(int levels, int offset_level);
    int height [WIDTH];
    int next   [WIDTH];
    logic [WIDTH*8-1:0] packed_heights;
    for (int j = 0; j < WIDTH; j++) begin
      height[j] = 0;
      for (int r = 0; r < ROWS_IN; r++) begin
        height[j] += int'(LIVE_IN[r*WIDTH+j]);
      end
    end
    for (int level = 1; level <= levels; level++) begin
      for (int j = 0; j < WIDTH; j++) begin
        if (level - 1 == offset_level) begin
          height[j] += int'(OFFSET[j]);
        end
      end
      for (int j = 0; j < WIDTH; j++) begin
        next[j] = height[j] / 3 + ((height[j] % 3 == 0) ? 0 : 1);
        if (j > 0) begin
          next[j] += height[j-1] / 3 + ((height[j-1] % 3 == 2) ? 1 : 0);
        end
      end
      height = next;
    end
    for (int j = 0; j < WIDTH; j++) begin
      packed_heights[8*j +: 8] = 8'(height[j]);
    end
    return packed_heights;
  endfunction

  function automatic int tallest(int levels, int offset_level);
    logic [WIDTH*8-1:0] heights;
    int most;
    heights = heights_after(levels, offset_level);
    most    = 0;
    for (int j = 0; j < WIDTH; j++) begin
      if (int'(heights[8*j +: 8]) > most) begin
        most = int'(heights[8*j +: 8]);
      end
    end
    return most;
  endfunction

  function automatic int first_level();
    int level;
    level = 0;
    while (tallest(level, NONE) > FIRST_HEIGHT) begin
      level++;
    end
    return level;
  endfunction

  localparam int FIRST_LEVEL = first_level();

  function automatic int last_level();
    int level;
    level = FIRST_LEVEL + 1;
    while (tallest(level, FIRST_LEVEL) > 2) begin
      level++;
    end
    return level;
  endfunction

  localparam int LAST_LEVEL = last_level();

  function automatic int height(int level, int column);
    logic [WIDTH*8-1:0] heights;
    heights = heights_after(level, FIRST_LEVEL);
    return int'(heights[8*column +: 8]);
  endfunction

  // bits that a level reduces, with the offset after the first register
  function automatic int input_height(int level, int column);
    return height(level - 1, column) + ((level - 1 == FIRST_LEVEL) ? int'(OFFSET[column]) : 0);
  endfunction

  // row that gives bit i of a column of the input
  function automatic int row_of(int column, int i);
    int count;
    count = 0;
    for (int r = 0; r < ROWS_IN; r++) begin
      if (LIVE_IN[r*WIDTH+column]) begin
        if (count == i) begin
          return r;
        end
        count++;
      end
    end
    return 0;
  endfunction

  for (genvar level = 0; level <= LAST_LEVEL; level++) begin : stage
    for (genvar j = 0; j < WIDTH; j++) begin : column
      localparam int HEIGHT = height(level, j);

      logic [HEIGHT:0] bits;

      assign bits[HEIGHT] = 1'b0;

      if (level == 0) begin : load
        for (genvar i = 0; i < HEIGHT; i++) begin : position
          assign bits[i] = rows_in[row_of(j, i)][j];
        end
      end else begin : reduce
        localparam int PREVIOUS = height(level - 1, j);
        localparam int INPUTS   = input_height(level, j);
        localparam int TRIPLES  = INPUTS / 3;
        localparam int HALVES   = (INPUTS % 3 == 2) ? 1 : 0;
        localparam int SUMS     = TRIPLES + HALVES;
        localparam int LOWER    = (j > 0) ? input_height(level, j - 1) : 0;
        localparam int CARRIES  = LOWER / 3 + ((LOWER % 3 == 2) ? 1 : 0);

        logic [INPUTS:0] reduced;
        logic [SUMS:0]   carry;
        logic [HEIGHT:0] combined;

        for (genvar i = 0; i < PREVIOUS; i++) begin : earlier
          assign reduced[i] = stage[level-1].column[j].bits[i];
        end

        if (INPUTS > PREVIOUS) begin : offset
          assign reduced[PREVIOUS] = 1'b1;
        end

        assign reduced[INPUTS]  = 1'b0;
        assign carry[SUMS]      = 1'b0;
        assign combined[HEIGHT] = 1'b0;

        for (genvar t = 0; t < TRIPLES; t++) begin : triple
          logic a;
          logic b;
          logic c;

          assign a = reduced[3*t];
          assign b = reduced[3*t+1];
          assign c = reduced[3*t+2];

          assign combined[t] = a ^ b ^ c;
          assign carry[t]    = (a & b) | (a & c) | (b & c);
        end

        if (HALVES == 1) begin : half
          assign combined[TRIPLES] = reduced[3*TRIPLES] ^ reduced[3*TRIPLES+1];
          assign carry[TRIPLES]    = reduced[3*TRIPLES] & reduced[3*TRIPLES+1];
        end else if (INPUTS % 3 == 1) begin : pass
          assign combined[TRIPLES] = reduced[3*TRIPLES];
        end

        for (genvar t = 0; t < CARRIES; t++) begin : carried
          assign combined[HEIGHT-CARRIES+t] = stage[level].column[j-1].reduce.carry[t];
        end

        // pipeline registers after the first and the last level
        if (level == FIRST_LEVEL || level == LAST_LEVEL) begin : held
          for (genvar i = 0; i < HEIGHT; i++) begin : position
            logic stored;

            always_ff @(posedge clk) begin
              stored <= combined[i];
            end

            assign bits[i] = stored;
          end
        end else begin : direct
          for (genvar i = 0; i < HEIGHT; i++) begin : position
            assign bits[i] = combined[i];
          end
        end
      end
    end
  end

  for (genvar j = 0; j < WIDTH; j++) begin : result
    if (height(LAST_LEVEL, j) > 1) begin : two
      assign rows_out[0][j] = stage[LAST_LEVEL].column[j].bits[0];
      assign rows_out[1][j] = stage[LAST_LEVEL].column[j].bits[1];
    end else begin : one
      assign rows_out[0][j] = stage[LAST_LEVEL].column[j].bits[0];
      assign rows_out[1][j] = 1'b0;
    end
  end

endmodule
