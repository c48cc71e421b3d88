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

  localparam int MOST = ROWS_IN + 1;

  typedef logic [MOST-1:0][WIDTH-1:0] masks_t;
  typedef logic [MOST-1:0][31:0]      groups_t;

  // A bit in live can vary with the inputs, a bit in ones is a constant 1,
  // and every other bit is 0.
  typedef struct packed {
    int     count;
    masks_t live;
    masks_t ones;
  } tree_t;

  // row masks
  function automatic tree_t input_rows();
    tree_t rows;
    rows       = '0;
    rows.count = ROWS_IN;
    for (int r = 0; r < ROWS_IN; r++) begin
      rows.live[r] = LIVE_IN[r*WIDTH +: WIDTH];
    end
    return rows;
  endfunction

  // sum and carry of each triple, then the rows left over
  function automatic tree_t compressed(tree_t rows);
    tree_t            result;
    int               triples;
    logic [WIDTH-1:0] zero_a;
    logic [WIDTH-1:0] zero_b;
    logic [WIDTH-1:0] zero_c;
    logic [WIDTH-1:0] one_a;
    logic [WIDTH-1:0] one_b;
    logic [WIDTH-1:0] one_c;
    logic [WIDTH-1:0] carry_zero;
    logic [WIDTH-1:0] carry_one;

    result       = '0;
    triples      = rows.count / 3;
    result.count = rows.count - triples;

    for (int t = 0; t < triples; t++) begin
      one_a  = rows.ones[3*t];
      one_b  = rows.ones[3*t+1];
      one_c  = rows.ones[3*t+2];
      zero_a = ~rows.live[3*t] & ~one_a;
      zero_b = ~rows.live[3*t+1] & ~one_b;
      zero_c = ~rows.live[3*t+2] & ~one_c;

      result.live[2*t] = rows.live[3*t] | rows.live[3*t+1] | rows.live[3*t+2];
      result.ones[2*t] = ~result.live[2*t] & (one_a ^ one_b ^ one_c);

      carry_one          = (one_a & one_b) | (one_a & one_c) | (one_b & one_c);
      carry_zero         = (zero_a & zero_b) | (zero_a & zero_c) | (zero_b & zero_c);
      result.live[2*t+1] = (~carry_one & ~carry_zero) << 1;
      result.ones[2*t+1] = carry_one << 1;
    end

    for (int r = 3 * triples; r < rows.count; r++) begin
      result.live[r-triples] = rows.live[r];
      result.ones[r-triples] = rows.ones[r];
    end
    return result;
  endfunction

  function automatic tree_t joined(tree_t rows);
    tree_t result;
    result                   = rows;
    result.ones[rows.count]  = OFFSET;
    result.count             = rows.count + 1;
    return result;
  endfunction

  // First fit: a row joins the first group whose bits it does not overlap.
  // Group numbers count from 1, and 0 drops a row that is always zero.
  function automatic groups_t grouping(tree_t rows);
    groups_t          group;
    logic [WIDTH-1:0] taken [MOST];
    logic [WIDTH-1:0] used;
    int               groups;
    bit               placed;
    int               key [MOST];
    int               rank [MOST];
    int               lowest;

    group  = '0;
    groups = 0;
    for (int r = 0; r < rows.count; r++) begin
      used   = rows.live[r] | rows.ones[r];
      placed = (used == '0);
      for (int g = 0; g < groups && !placed; g++) begin
        if ((taken[g] & used) == '0) begin
          taken[g] |= used;
          group[r]  = g + 1;
          placed    = 1'b1;
        end
      end
      if (!placed) begin
        taken[groups] = used;
        groups++;
        group[r] = groups;
      end
    end

    // Rows go in order of their top bit, and of their lowest bit downwards
    // where the tops are equal, so that a triple holds rows of about the same
    // span. Note that the reverse order of lowest bits leaves one stage 4 bit
    // that the tile holds constant.
    for (int g = 0; g < groups; g++) begin
      key[g] = 0;
      for (int j = 0; j < WIDTH; j++) begin
        if (taken[g][j]) begin
          key[g] = j * (WIDTH + 1);
        end
      end
      for (int j = WIDTH - 1; j >= 0; j--) begin
        if (taken[g][j]) begin
          lowest = j;
        end
      end
      key[g] += WIDTH - lowest;
    end
    for (int g = 0; g < groups; g++) begin
      rank[g] = 0;
      for (int h = 0; h < groups; h++) begin
        if (key[h] < key[g] || (key[h] == key[g] && h < g)) begin
          rank[g]++;
        end
      end
    end
    for (int r = 0; r < rows.count; r++) begin
      if (group[r] != 0) begin
        group[r] = rank[group[r]-1] + 1;
      end
    end
    return group;
  endfunction

  function automatic tree_t merged(tree_t rows, groups_t group);
    tree_t result;
    result = '0;
    for (int r = 0; r < rows.count; r++) begin
      if (group[r] != 0) begin
        result.live[group[r]-1] |= rows.live[r];
        result.ones[group[r]-1] |= rows.ones[r];
        if (group[r] > result.count) begin
          result.count = group[r];
        end
      end
    end
    return result;
  endfunction

  function automatic tree_t grouped(tree_t rows);
    return merged(rows, grouping(rows));
  endfunction

  function automatic int tallest(tree_t rows);
    int most;
    int height;
    most = 0;
    for (int j = 0; j < WIDTH; j++) begin
      height = 0;
      for (int r = 0; r < rows.count; r++) begin
        if (rows.live[r][j] || rows.ones[r][j]) begin
          height++;
        end
      end
      if (height > most) begin
        most = height;
      end
    end
    return most;
  endfunction

  // level that the stage 4 register follows
  function automatic int first_level();
    tree_t rows;
    int    level;
    rows  = grouped(input_rows());
    level = 0;
    while (tallest(rows) > FIRST_HEIGHT) begin
      rows = grouped(compressed(rows));
      level++;
    end
    return level;
  endfunction

  localparam int FIRST_LEVEL = first_level();

  // Each level takes away a third of the rows, so this bounds the levels of
  // both register stages.
  function automatic int most_levels();
    int count;
    int levels;
    count  = ROWS_IN + 1;
    levels = 0;
    while (count > 2) begin
      count -= count / 3;
      levels++;
    end
    return 2 * levels + 2;
  endfunction

  localparam int MOST_LEVELS = most_levels();

  typedef tree_t [MOST_LEVELS-1:0] plan_t;

  // Candidate rows of every level, with a count of -1 past the last level.
  // The offset joins as a constant row after the stage 4 register, so that
  // no stage 4 flop holds a constant.
  function automatic plan_t planned();
    plan_t plan;
    tree_t rows;
    int    level;
    for (int l = 0; l < MOST_LEVELS; l++) begin
      plan[l]       = '0;
      plan[l].count = -1;
    end
    plan[0] = input_rows();
    rows    = grouped(plan[0]);
    level   = 0;
    while (level <= FIRST_LEVEL || rows.count > 2) begin
      level++;
      plan[level] = (level == FIRST_LEVEL + 1) ? joined(rows) : compressed(rows);
      rows        = grouped(plan[level]);
    end
    return plan;
  endfunction

  localparam plan_t PLAN = planned();

  function automatic int last_level();
    int level;
    level = 0;
    while (level + 1 < MOST_LEVELS && PLAN[level+1].count >= 0) begin
      level++;
    end
    return level;
  endfunction

  localparam int LAST_LEVEL = last_level();

  function automatic int live_bits(tree_t rows, int count);
    int bits;
    bits = 0;
    for (int r = 0; r < count; r++) begin
      for (int j = 0; j < WIDTH; j++) begin
        bits += int'(rows.live[r][j]);
      end
    end
    return bits;
  endfunction

  // runs of equal bits in a mask, counted from bit 0
  function automatic int runs(logic [WIDTH-1:0] mask);
    int count;
    count = 1;
    for (int j = 1; j < WIDTH; j++) begin
      count += int'(mask[j] != mask[j-1]);
    end
    return count;
  endfunction

  function automatic int run_low(logic [WIDTH-1:0] mask, int run);
    int count;
    count = 0;
    for (int j = 1; j < WIDTH; j++) begin
      if (mask[j] != mask[j-1]) begin
        count++;
        if (count == run) begin
          return j;
        end
      end
    end
    return 0;
  endfunction

  function automatic int run_length(logic [WIDTH-1:0] mask, int run);
    int low;
    low = run_low(mask, run);
    for (int j = low + 1; j < WIDTH; j++) begin
      if (mask[j] != mask[low]) begin
        return j - low;
      end
    end
    return WIDTH - low;
  endfunction

  function automatic int bits_below(logic [WIDTH-1:0] mask, int low);
    int bits;
    bits = 0;
    for (int j = 0; j < low; j++) begin
      bits += int'(mask[j]);
    end
    return bits;
  endfunction

  localparam tree_t STAGE4_TREE  = grouped(PLAN[FIRST_LEVEL]);
  localparam int    STAGE4_COUNT = (STAGE4_TREE.count > 0) ? STAGE4_TREE.count : 1;
  localparam int    STAGE4_BITS  = live_bits(STAGE4_TREE, STAGE4_TREE.count);
  localparam tree_t STAGE5_TREE  = grouped(PLAN[LAST_LEVEL]);
  localparam int    STAGE5_BITS  = live_bits(STAGE5_TREE, STAGE5_TREE.count);

  logic [STAGE4_BITS-1:0] stage4_next;
  logic [STAGE4_BITS-1:0] stage4_bits;
  logic [WIDTH-1:0]       stage4_rows [STAGE4_COUNT];
  logic [STAGE5_BITS-1:0] stage5_next;
  logic [STAGE5_BITS-1:0] stage5_bits;

  // reduction levels
  for (genvar level = 0; level <= LAST_LEVEL; level++) begin : stage
    localparam tree_t   CANDIDATES = PLAN[level];
    localparam groups_t GROUP      = grouping(CANDIDATES);
    localparam tree_t   TREE       = merged(CANDIDATES, GROUP);
    localparam int      INPUTS     = (CANDIDATES.count > 0) ? CANDIDATES.count : 1;
    localparam int      COUNT      = (TREE.count > 0) ? TREE.count : 1;

    logic [WIDTH-1:0] candidate [INPUTS];
    logic [WIDTH-1:0] rows      [COUNT];

    if (level == 0) begin : load
      for (genvar r = 0; r < ROWS_IN; r++) begin : row
        assign candidate[r] = rows_in[r] & LIVE_IN[r*WIDTH +: WIDTH];
      end
    end else if (level == FIRST_LEVEL + 1) begin : join_offset
      for (genvar r = 0; r < CANDIDATES.count - 1; r++) begin : row
        assign candidate[r] = stage4_rows[r];
      end
      assign candidate[CANDIDATES.count-1] = OFFSET;
    end else begin : reduce
      localparam int ABOVE   = grouped(PLAN[level-1]).count;
      localparam int TRIPLES = ABOVE / 3;

      logic [WIDTH-1:0] above [(ABOVE > 0) ? ABOVE : 1];

      assign above = stage[level-1].rows;

      always_comb begin
        for (int t = 0; t < TRIPLES; t++) begin
          candidate[2*t]   = above[3*t] ^ above[3*t+1] ^ above[3*t+2];
          candidate[2*t+1] = ((above[3*t] & above[3*t+1]) | (above[3*t] & above[3*t+2]) | (above[3*t+1] & above[3*t+2])) << 1;
        end
        for (int r = 3 * TRIPLES; r < ABOVE; r++) begin
          candidate[r-TRIPLES] = above[r];
        end
      end
    end

    // Rows whose bits never overlap are merged by wiring alone.
    always_comb begin
      rows = '{default: '0};
      for (int r = 0; r < CANDIDATES.count; r++) begin
        if (GROUP[r] != 0) begin
          rows[GROUP[r]-1] |= candidate[r];
        end
      end
    end
  end

  // stage 4 register, live bits only
  for (genvar r = 0; r < STAGE4_COUNT; r++) begin : stage4_row
    localparam logic [WIDTH-1:0] LIVE = STAGE4_TREE.live[r];
    localparam logic [WIDTH-1:0] ONES = STAGE4_TREE.ones[r];
    localparam int               BASE = live_bits(STAGE4_TREE, r);

    for (genvar i = 0; i < runs(LIVE); i++) begin : run
      localparam int LOW    = run_low(LIVE, i);
      localparam int LENGTH = run_length(LIVE, i);

      if (LIVE[LOW]) begin : stored
        localparam int POSITION = BASE + bits_below(LIVE, LOW);

        assign stage4_next[POSITION +: LENGTH] = stage[FIRST_LEVEL].rows[r][LOW +: LENGTH];
        assign stage4_rows[r][LOW +: LENGTH]   = stage4_bits[POSITION +: LENGTH];
      end else begin : fixed
        assign stage4_rows[r][LOW +: LENGTH] = ONES[LOW +: LENGTH];
      end
    end
  end

  always_ff @(posedge clk) begin
    stage4_bits <= stage4_next;
  end

  // stage 5 register, live bits only
  for (genvar r = 0; r < 2; r++) begin : stage5_row
    localparam logic [WIDTH-1:0] LIVE = STAGE5_TREE.live[r];
    localparam logic [WIDTH-1:0] ONES = STAGE5_TREE.ones[r];
    localparam int               BASE = live_bits(STAGE5_TREE, r);

    for (genvar i = 0; i < runs(LIVE); i++) begin : run
      localparam int LOW    = run_low(LIVE, i);
      localparam int LENGTH = run_length(LIVE, i);

      if (LIVE[LOW]) begin : stored
        localparam int POSITION = BASE + bits_below(LIVE, LOW);

        assign stage5_next[POSITION +: LENGTH] = stage[LAST_LEVEL].rows[r][LOW +: LENGTH];
        assign rows_out[r][LOW +: LENGTH]      = stage5_bits[POSITION +: LENGTH];
      end else begin : fixed
        assign rows_out[r][LOW +: LENGTH] = ONES[LOW +: LENGTH];
      end
    end
  end

  always_ff @(posedge clk) begin
    stage5_bits <= stage5_next;
  end

endmodule
