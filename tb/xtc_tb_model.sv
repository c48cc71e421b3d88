module xtc_tb_model
  import xtc_tb_pkg::*;
(
  input logic        clk,
  input logic        rst_n,
  input logic        test_mode,
  input logic        tx_valid,
  input logic [31:0] tx_sym,
  input logic        adc_valid,
  input logic [79:0] adc_data,
  input logic        err_valid,
  input logic [7:0]  err_sign,
  input logic        out_valid,
  input logic [95:0] out_data
);

  // core configuration
  int coef [TILES][TAPS];
  int step [TILES];
  bit freeze [TILES];
  int err_lag;

  // input history by edge, cleared by a core reset
  bit          tx_ok [HISTORY];
  logic [31:0] tx_code [HISTORY];
  bit          adc_ok [HISTORY];
  logic [79:0] adc_word [HISTORY];
  int          expected [HISTORY][8];

  // updates between the error edge and the coefficient edge
  bit pending_ok [8];
  int pending_term [8][TILES][TAPS];

  bit [5:0] reset_history = '1;
  bit [2:0] test_history = '0;
  longint   edge_count = 0;
  bit       reset_seen = 0;
  int       reset_count = 0;
  longint   update_count = 0;

  bit          exp_valid;
  logic [95:0] exp_data;

  // edge 7 after rst_n falls may still process or may already be in reset
  longint      either_edge = -1;
  bit          either_now = 0;
  bit          other_valid;
  logic [95:0] other_data;

  bit check_enable = 1;
  int row_masked [PAIRS];

  bit watching = 0;
  int watch_tile;
  int watch_addr;
  int watch_values [$];

  function automatic void clear_core();
    for (int t = 0; t < tiles_count; t++) begin
      for (int k = 0; k < taps_count; k++) coef[t][k] = 0;
      step[t] = 4;
      freeze[t] = 1;
    end
    err_lag = 0;
    for (int h = 0; h < HISTORY; h++) begin
      tx_ok[h] = 0;
      adc_ok[h] = 0;
    end
    for (int p = 0; p < samples_count; p++) pending_ok[p] = 0;
  endfunction

  function automatic int slot_index(longint position);
    return int'(position % HISTORY);
  endfunction

  // level of symbol j of a pair, 0 for an invalid or lost slot
  function automatic int level_at(int pair, longint symbol, longint now);
    longint position;
    int phase;
    int slot;
    if (symbol < 0) return 0;
    position = symbol >> 1;
    phase = int'(symbol & 1);
    if (now - position >= HISTORY) return 0;
    slot = slot_index(position);
    if (!tx_ok[slot]) return 0;
    return line_level(tx_code[slot][8 * pair + 4 * phase +: 4]);
  endfunction

  function automatic int sign_at(int pair, longint symbol, longint now);
    int level;
    level = level_at(pair, symbol, now);
    if (level > 0) return 1;
    if (level < 0) return -1;
    return 0;
  endfunction

  function automatic void compute_output(longint input_edge);
    int slot;
    int sum;
    int adc;
    longint symbol;
    slot = slot_index(input_edge);
    for (int v = 0; v < pairs_count; v++) begin
      for (int f = 0; f < phases_count; f++) begin
        sum = 0;
        symbol = 2 * input_edge + f;
        for (int a = 0; a < pairs_count; a++) begin
          for (int k = 0; k < taps_count; k++) begin
            sum += level_at(a, symbol - k, edge_count) * coef_taps(coef[4 * v + a][k]);
          end
        end
        adc = int'($signed(adc_word[slot][20 * v + 10 * f +: 10]));
        expected[slot][2 * v + f] = cancel_residual(64 * adc - sum);
      end
    end
  endfunction

  function automatic void schedule_update(logic [7:0] signs);
    longint sample_edge;
    int slot;
    int due;
    int error_0;
    int error_1;
    sample_edge = edge_count - 9 - err_lag;
    due = int'((edge_count + 4) % 8);
    pending_ok[due] = 0;
    if (sample_edge < 0 || edge_count - sample_edge >= HISTORY) return;
    slot = slot_index(sample_edge);
    if (!adc_ok[slot]) return;
    pending_ok[due] = 1;
    for (int v = 0; v < pairs_count; v++) begin
      error_0 = signs[2 * v] ? -1 : 1;
      error_1 = signs[2 * v + 1] ? -1 : 1;
      for (int a = 0; a < pairs_count; a++) begin
        for (int k = 0; k < taps_count; k++) begin
          pending_term[due][4 * v + a][k] =
            error_0 * sign_at(a, 2 * sample_edge - k, edge_count) +
            error_1 * sign_at(a, 2 * sample_edge + 1 - k, edge_count);
        end
      end
    end
  endfunction

  function automatic void apply_update();
    int due;
    due = int'(edge_count % 8);
    if (!pending_ok[due]) return;
    pending_ok[due] = 0;
    for (int t = 0; t < tiles_count; t++) begin
      if (freeze[t]) continue;
      for (int k = 0; k < taps_count; k++) begin
        if (pending_term[due][t][k] != 0) begin
          coef[t][k] = sat16(longint'(coef[t][k]) + (longint'(pending_term[due][t][k]) <<< step[t]));
          update_count++;
        end
      end
    end
  endfunction

  function automatic void output_due(output bit valid, output logic [95:0] data);
    valid = 0;
    data = '0;
    if (edge_count < 8 || !adc_ok[slot_index(edge_count - 8)]) return;
    valid = 1;
    for (int s = 0; s < samples_count; s++) data[12 * s +: 12] = 12'(expected[slot_index(edge_count - 8)][s]);
  endfunction

  // A reset cut short by test_mode reaches the top's registers and not the
  // tiles. The samples and symbols in the top's pipeline are lost and
  // ERR_LAG is cleared. The sign delay is cleared too, which is not
  // followed here, so the bench holds the errors off around such a reset.
  function automatic void reset_top_only();
    err_lag = 0;
    tx_ok[slot_index(edge_count - 1)] = 0;
    for (int d = 1; d <= 8; d++) adc_ok[slot_index(edge_count - d)] = 0;
    pending_ok[int'((edge_count + 3) % 8)] = 0;
  endfunction

  // Reset acts six edges after rst_n is first sampled low, as the
  // synchronizer and reset tree of the RTL do, unless test_mode was high
  // three edges before, where the tree leaves the synchronizer. In the tiles
  // test_mode at the edge itself also holds it off. The interface leaves one
  // edge open at each end, so the bench sends nothing at edge 7 after a
  // release and the comparison at edge 7 after an assertion takes either.
  always @(posedge clk) begin
    bit reset_top;
    bit reset_acts;
    int slot;
    reset_top = !reset_history[5] && !test_history[2];
    reset_acts = reset_top && !test_mode;
    reset_history = {reset_history[4:0], rst_n};
    test_history = {test_history[1:0], test_mode};
    edge_count++;
    slot = slot_index(edge_count);
    either_now = edge_count == either_edge;
    if (either_now) output_due(other_valid, other_data);
    if (reset_acts) begin
      clear_core();
      reset_seen = 1;
      reset_count++;
      tx_code[slot] = tx_sym;
      adc_word[slot] = adc_data;
      exp_valid = 0;
      exp_data = '0;
    end else begin
      apply_update();
      if (reset_top) reset_top_only();
      tx_ok[slot] = tx_valid && !reset_top;
      tx_code[slot] = tx_sym;
      adc_ok[slot] = adc_valid && !reset_top;
      adc_word[slot] = adc_data;
      if (edge_count >= 2 && adc_ok[slot_index(edge_count - 2)]) compute_output(edge_count - 2);
      output_due(exp_valid, exp_data);
      if (err_valid && !reset_top) schedule_update(err_sign);
      else pending_ok[int'((edge_count + 4) % 8)] = 0;
      if (either_now) begin
        other_valid = 0;
        other_data = '0;
      end
    end
    if (watching && watch_values[$] != coef[watch_tile][watch_addr]) watch_values.push_back(coef[watch_tile][watch_addr]);
  end

  function automatic bit output_matches(bit valid, logic [95:0] data);
    if (out_valid !== valid) return 0;
    for (int s = 0; s < samples_count; s++) begin
      if (valid && row_masked[s / 2] > 0) continue;
      if (out_data[12 * s +: 12] !== data[12 * s +: 12]) return 0;
    end
    return 1;
  endfunction

  // compare in the middle of the cycle, after the outputs settle
  always @(negedge clk) begin
    if (reset_seen && check_enable) begin
      if ($isunknown(out_valid) || $isunknown(out_data)) begin
        fail($sformatf("out_valid or out_data unknown at edge %0d", edge_count));
      end else if (either_now && output_matches(other_valid, other_data)) begin
        // the other outcome of edge 7 after rst_n fell
      end else if (out_valid !== exp_valid) begin
        fail($sformatf("out_valid %0b, expected %0b at edge %0d", out_valid, exp_valid, edge_count));
      end else begin
        for (int s = 0; s < samples_count; s++) begin
          if (exp_valid && row_masked[s / 2] > 0) continue;
          if (out_data[12 * s +: 12] !== exp_data[12 * s +: 12])
            fail($sformatf("out_data pair %0d phase %0d is %0d, expected %0d (valid %0b) at edge %0d",
                           s / 2, s % 2, $signed(out_data[12 * s +: 12]), $signed(exp_data[12 * s +: 12]),
                           exp_valid, edge_count));
        end
      end
    end
  end

  function automatic void config_write(int target, int addr, logic [15:0] value);
    if (target < TILES && addr < TAPS) coef[target][addr] = int'($signed(value));
    else if (target < TILES && addr == CONTROL_ADDR) begin
      step[target] = int'(value[3:0]);
      freeze[target] = value[4];
    end else if (target == LAG_TARGET && addr == 0) err_lag = int'(value[4:0]);
  endfunction

  function automatic logic [15:0] config_value(int target, int addr);
    if (target < TILES && addr < TAPS) return 16'(coef[target][addr]);
    if (target < TILES && addr == CONTROL_ADDR) return {11'b0, freeze[target], 4'(step[target])};
    if (target == LAG_TARGET && addr == 0) return {11'b0, 5'(err_lag)};
    return 16'h0000;
  endfunction

  function automatic void mask_row(int row, bit on);
    if (on) row_masked[row]++;
    else row_masked[row]--;
  endfunction

  // record every value of one coefficient while a read is in flight
  function automatic void watch_begin(int target, int addr);
    watch_values.delete();
    watch_tile = target;
    watch_addr = addr;
    watch_values.push_back(coef[target][addr]);
    watching = 1;
  endfunction

  function automatic bit watch_end(logic [15:0] value);
    watching = 0;
    foreach (watch_values[i]) if (16'(watch_values[i]) == value) return 1;
    return 0;
  endfunction

  initial begin
    for (int r = 0; r < pairs_count; r++) row_masked[r] = 0;
    clear_core();
  end

endmodule
