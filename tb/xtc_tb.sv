module xtc_tb;

  import xtc_tb_pkg::*;

  real   period_ns = 1.0;
  string test_name = "workload";
  int    seed = 1;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  bit   clk_run = 1;

  logic         rst_n = 1'b0;
  logic         tx_valid = 1'b0;
  logic [31:0]  tx_sym = '0;
  logic         adc_valid = 1'b0;
  logic [79:0]  adc_data = '0;
  logic         err_valid = 1'b0;
  logic [7:0]   err_sign = '0;
  logic         out_valid;
  logic [95:0]  out_data;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [107:0] scan_in = '0;
  logic [107:0] scan_out;

  logic        hresetn;
  logic        hsel;
  logic [11:0] haddr;
  logic [1:0]  htrans;
  logic        hwrite;
  logic [2:0]  hsize;
  logic [31:0] hwdata;
  logic        hready;
  logic        hreadyout;
  logic [31:0] hrdata;
  logic        hresp;

  xtc_top dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .tx_valid  (tx_valid),
    .tx_sym    (tx_sym),
    .adc_valid (adc_valid),
    .adc_data  (adc_data),
    .err_valid (err_valid),
    .err_sign  (err_sign),
    .out_valid (out_valid),
    .out_data  (out_data),
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hwdata    (hwdata),
    .hready    (hready),
    .hreadyout (hreadyout),
    .hrdata    (hrdata),
    .hresp     (hresp),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  xtc_tb_model u_model (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .tx_valid  (tx_valid),
    .tx_sym    (tx_sym),
    .adc_valid (adc_valid),
    .adc_data  (adc_data),
    .err_valid (err_valid),
    .err_sign  (err_sign),
    .out_valid (out_valid),
    .out_data  (out_data)
  );

  xtc_tb_ahb u_ahb (
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hwdata    (hwdata),
    .hready    (hready),
    .hreadyout (hreadyout),
    .hrdata    (hrdata),
    .hresp     (hresp)
  );

  // clocks
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      if (clk_run || clk) clk = ~clk;
    end
  end

  // hclk phase chosen so that its edges never meet those of clk at 1 ns
  localparam real HCLK_NS = 4.0;

  initial begin
    #1.37;
    forever #(HCLK_NS / 2.0) hclk = ~hclk;
  end

  initial begin
    #(400000.0 * (period_ns > 1.0 ? period_ns : 1.0));
    fail("watchdog");
    $finish;
  end

  // traffic settings
  int tx_percent = 0;
  int adc_percent = 0;
  int err_percent = 0;
  int err_negative_percent = 50;
  int adapt_hold = 0;
  int force_valid = 0;
  int tx_pattern = 0;
  bit channel_on = 0;
  bit closed_loop = 0;
  int loop_lag = 0;
  longint last_error_cycle = -100;

  localparam int PATTERN_RANDOM = 0;
  localparam int PATTERN_POSITIVE = 1;
  localparam int PATTERN_NEGATIVE = 2;
  localparam int PATTERN_EXTREME = 3;

  // bench-side history, indexed by the cycle of the drive
  longint      cycle = 0;
  int          level_history [PAIRS][2 * TAPS];
  logic [15:0] channel [TILES * 32];
  int          far_history [256][8];
  bit          out_history_valid [256];
  logic [95:0] out_history [256];
  bit          drive_valid_history [64];
  logic [79:0] drive_adc_history [64];

  // measurements
  bit     count_on = 0;
  longint count_cycles = 0;
  longint count_valid = 0;
  bit     stats_on = 0;
  longint stats_samples = 0;
  real    stats_sum = 0.0;
  real    stats_square = 0.0;
  bit     latency_on = 0;
  bit     latency_drive = 0;
  bit     latency_strict = 0;
  int     latency_seen = -1;
  longint latency_inputs = 0;
  longint latency_outputs = 0;
  bit     adc_history_valid [64];
  bit     aligned_check = 0;
  longint aligned_outputs = 0;

  // core reset edges as the model counts them; edge 1 is the one that rst_n moves next to
  longint      reset_edge = -1;
  longint      quiet_edge = -1;
  logic [79:0] probe_adc;
  int          probe_count = 0;

  function automatic logic [3:0] next_code();
    case (tx_pattern)
      PATTERN_POSITIVE: return 4'($urandom_range(7, 0));
      PATTERN_NEGATIVE: return 4'($urandom_range(15, 8));
      PATTERN_EXTREME: return ($urandom_range(3, 0) == 0) ? 4'($urandom) : ($urandom_range(1, 0) ? 4'h7 : 4'h8);
      default: return 4'($urandom);
    endcase
  endfunction

  // the output with every coefficient at 0: each sample times 4
  function automatic logic [95:0] expand_adc(logic [79:0] adc);
    logic [95:0] data;
    for (int s = 0; s < samples_count; s++) data[12 * s +: 12] = {adc[10 * s +: 10], 2'b00};
    return data;
  endfunction

  function automatic bit chance(int percent);
    return $urandom_range(99, 0) < percent;
  endfunction

  function automatic logic [9:0] channel_sample(int pair, int phase, int far);
    int sum;
    int sample;
    sum = 0;
    for (int a = 0; a < pairs_count; a++)
      for (int k = 0; k < taps_count; k++)
        sum += int'($signed(channel[(4 * pair + a) * 32 + k])) * level_history[a][2 * TAPS - 2 + phase - k];
    sample = ((sum + 32) >>> 6) + far + int'($urandom_range(4, 0)) - 2;
    if (sample > 511) sample = 511;
    if (sample < -512) sample = -512;
    return 10'(sample);
  endfunction

  // observe the outputs of this cycle, then drive the inputs of this cycle
  always @(negedge clk) begin
    int slot;
    int out_sample;
    int lag_slot;
    bit matched;
    logic [3:0] code;
    cycle++;
    slot = int'(cycle % 256);
    out_history_valid[slot] = out_valid;
    out_history[slot] = out_data;

    if (count_on) begin
      count_cycles++;
      if (out_valid) count_valid++;
    end

    // the sample sent at edge 8 after a release must come out
    if (quiet_edge >= 0 && u_model.edge_count == quiet_edge + 9) begin
      probe_count++;
      if (out_valid !== 1'b1)
        fail($sformatf("sample sent at edge 8 after rst_n rose at edge %0d did not come out", reset_edge));
      else if (out_data !== expand_adc(probe_adc))
        fail($sformatf("sample sent at edge 8 after the release: out_data %h, sent %h", out_data, probe_adc));
    end

    // with every coefficient at 0 the output is the ADC input of nine cycles before, times 4
    if (aligned_check) begin
      lag_slot = int'((cycle + 64 - 9) % 64);
      if (out_valid !== adc_history_valid[lag_slot])
        fail($sformatf("out_valid %b, adc_valid nine cycles before was %b", out_valid, adc_history_valid[lag_slot]));
      else if (out_valid) begin
        aligned_outputs++;
        if (out_data !== expand_adc(drive_adc_history[lag_slot]))
          fail($sformatf("out_data %h with zero coefficients, ADC input nine cycles before was %h", out_data,
                         drive_adc_history[lag_slot]));
      end
    end

    if (stats_on && out_valid === 1'b1) begin
      for (int s = 0; s < samples_count; s++) begin
        out_sample = int'($signed(out_data[12 * s +: 12])) - 4 * far_history[int'((cycle + 247) % 256)][s];
        stats_samples++;
        stats_sum += out_sample;
        stats_square += real'(out_sample) * real'(out_sample);
      end
    end

    if (latency_on && out_valid === 1'b1) begin
      matched = 0;
      for (int latency = 1; latency < 20 && !matched; latency++) begin
        lag_slot = int'((cycle + 64 - latency) % 64);
        if (drive_valid_history[lag_slot]) begin
          matched = 1;
          for (int s = 0; s < samples_count; s++)
            if (int'($signed(out_data[12 * s +: 12])) != 4 * int'($signed(drive_adc_history[lag_slot][10 * s +: 10])))
              matched = 0;
          if (matched) begin
            drive_valid_history[lag_slot] = 0;
            latency_outputs++;
            if (latency_seen < 0) latency_seen = latency;
            else if (latency != latency_seen) fail($sformatf("latency %0d cycles after %0d cycles before", latency, latency_seen));
          end
        end
      end
      if (!matched && latency_strict) fail($sformatf("output %h of cycle %0d matches no input", out_data, cycle));
    end

    for (int a = 0; a < pairs_count; a++)
      for (int j = 0; j < 2 * TAPS - 2; j++) level_history[a][j] = level_history[a][j + 2];

    // nothing valid at edge 7 after a release, a valid sample at edge 8
    tx_valid = (force_valid > 0) || chance(tx_percent);
    if (u_model.edge_count + 1 == quiet_edge) tx_valid = 1'b0;
    if (u_model.edge_count + 1 == quiet_edge + 1) tx_valid = 1'b1;
    for (int a = 0; a < pairs_count; a++) begin
      for (int f = 0; f < phases_count; f++) begin
        code = next_code();
        tx_sym[8 * a + 4 * f +: 4] = code;
        level_history[a][2 * TAPS - 2 + f] = tx_valid ? line_level(code) : 0;
      end
    end

    adc_valid = (force_valid > 0) || chance(adc_percent);
    if (u_model.edge_count + 1 == quiet_edge) adc_valid = 1'b0;
    if (u_model.edge_count + 1 == quiet_edge + 1) adc_valid = 1'b1;
    if (channel_on) begin
      for (int s = 0; s < samples_count; s++) begin
        far_history[slot][s] = 4 * line_level(4'($urandom));
        adc_data[10 * s +: 10] = channel_sample(s / 2, s % 2, far_history[slot][s]);
      end
    end else begin
      adc_data = 80'({$urandom, $urandom, $urandom});
      for (int s = 0; s < samples_count; s++) far_history[slot][s] = 0;
    end
    if (u_model.edge_count + 1 == quiet_edge + 1) probe_adc = adc_data;
    drive_valid_history[int'(cycle % 64)] = latency_drive && adc_valid;
    drive_adc_history[int'(cycle % 64)] = adc_data;
    adc_history_valid[int'(cycle % 64)] = adc_valid;
    if (latency_drive && adc_valid) latency_inputs++;

    err_valid = (adapt_hold == 0) && ((force_valid > 0 && err_percent > 0) || chance(err_percent));
    if (u_model.edge_count + 1 == quiet_edge) err_valid = 1'b0;
    if (err_valid) last_error_cycle = cycle;
    if (closed_loop) begin
      lag_slot = int'((cycle + 256 - loop_lag) % 256);
      for (int s = 0; s < samples_count; s++) begin
        out_sample = int'($signed(out_history[lag_slot][12 * s +: 12])) - 4 * far_history[int'((cycle + 247 - loop_lag) % 256)][s];
        err_sign[s] = out_sample < 0;
      end
    end else begin
      for (int s = 0; s < samples_count; s++) err_sign[s] = chance(err_negative_percent);
    end

    scan_in = 108'({$urandom, $urandom, $urandom, $urandom});
  end

  task automatic wait_clk(int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic wait_hclk(int cycles);
    repeat (cycles) @(posedge hclk);
  endtask

  // A new period starts at a falling edge of clk, so the rising edge already
  // scheduled keeps its place and the rising edges stay on the grid of the
  // first period. Changed at another time, the rising edges move by half a
  // period about half the time, and rst_n moves timed from hclk miss them.
  task automatic set_period(real period);
    @(negedge clk);
    period_ns = period;
  endtask

  task automatic traffic(int tx, int adc, int err, int negative = 50);
    tx_percent = tx;
    adc_percent = adc;
    err_percent = err;
    err_negative_percent = negative;
  endtask

  function automatic int reset_low_edges();
    int edges;
    edges = int'($ceil(12.0 / period_ns));
    return edges > 12 ? edges : 12;
  endfunction

  // rst_n moves 1 ps before or after a rising edge of clk, chosen at random,
  // so that edge 7 after the move can go either way
  task automatic edge_position(output bit early, output longint position);
    early = 1'($urandom);
    @(negedge clk);
    if (early) begin
      #(period_ns / 2.0 - 0.001);
      position = u_model.edge_count + 1;
    end else begin
      @(posedge clk);
      #0.001;
      position = u_model.edge_count;
    end
  endtask

  function automatic void note_reset(bit level, bit early);
    string move;
    string side;
    move = level ? "rises" : "falls";
    side = early ? "before" : "after";
    $display("rst_n %s 1 ps %s edge %0d", move, side, reset_edge);
  endfunction

  task automatic core_reset_assert();
    bit early;
    edge_position(early, reset_edge);
    rst_n = 1'b0;
    u_model.either_edge = reset_edge + 6;
    note_reset(1'b0, early);
  endtask

  task automatic core_reset_release();
    bit early;
    edge_position(early, reset_edge);
    rst_n = 1'b1;
    quiet_edge = reset_edge + 6;
    note_reset(1'b1, early);
  endtask

  // Called 1 ps before or after a rising edge of clk. rst_n stays low for
  // exactly the minimum time, so it rises on the same side of a later edge.
  task automatic core_reset_exact(bit early);
    reset_edge = early ? u_model.edge_count + 1 : u_model.edge_count;
    rst_n = 1'b0;
    u_model.either_edge = reset_edge + 6;
    note_reset(1'b0, early);
    #(reset_low_edges() * period_ns);
    rst_n = 1'b1;
    reset_edge += reset_low_edges();
    quiet_edge = reset_edge + 6;
    note_reset(1'b1, early);
  endtask

  task automatic core_reset_minimum();
    bit early;
    longint position;
    edge_position(early, position);
    core_reset_exact(early);
  endtask

  task automatic wait_edge(longint last);
    while (u_model.edge_count < last) @(negedge clk);
  endtask

  // one edge more than the minimum, which covers a fall just after an edge
  // and a rise just before one
  task automatic core_reset_pulse(int cycles);
    int width;
    width = cycles > reset_low_edges() ? cycles : reset_low_edges() + 1;
    core_reset_assert();
    wait_edge(reset_edge + width - 2);
    core_reset_release();
  endtask

  // every pulse of rst_n keeps to the minimum width with clk running
  realtime reset_fall_time = 0.0;
  int      reset_low_count = 0;

  always @(posedge clk) if (rst_n === 1'b0) reset_low_count++;

  always @(negedge rst_n) begin
    reset_fall_time = $realtime;
    reset_low_count = 0;
  end

  always @(posedge rst_n) begin
    if ($realtime - reset_fall_time < 12.0 - 0.0005 || reset_low_count < 12)
      fail($sformatf("bench: rst_n low for %0.3f ns and %0d edges of clk", $realtime - reset_fall_time, reset_low_count));
  end

  // every move of rst_n lies 1 ps from a rising edge of clk
  realtime clk_rise_time = 0.0;
  realtime rst_n_move_time = -1.0;

  always @(posedge clk) begin
    if (rst_n_move_time >= 0.0) begin
      if ($realtime - rst_n_move_time > 0.0015 && rst_n_move_time - clk_rise_time > 0.0015)
        fail($sformatf("bench: rst_n moved at %0.3f ns, not 1 ps from a rising edge of clk", rst_n_move_time));
      rst_n_move_time = -1.0;
    end
    clk_rise_time = $realtime;
  end

  always @(posedge rst_n or negedge rst_n) rst_n_move_time = $realtime;

  // mailbox
  bit expect_core_reset = 0;
  bit command_junk = 0;

  function automatic logic [31:0] status_word(bit busy, bit done, bit aborted, bit not_ready, bit core_reset);
    logic [31:0] word;
    word = '0;
    word[STATUS_BUSY] = busy;
    word[STATUS_DONE] = done;
    word[STATUS_ABORTED] = aborted;
    word[STATUS_NOT_READY] = not_ready;
    word[STATUS_CORE_RESET] = core_reset;
    return word;
  endfunction

  task automatic read_status(output logic [31:0] status);
    u_ahb.read(MB_STATUS, status);
    if (status[31:5] !== '0) fail($sformatf("MB_STATUS %h has bits above 4", status));
  endtask

  // BUSY must clear within 20 hclk cycles of the command at 1 ns, longer with a slower clk
  function automatic longint busy_limit();
    return (period_ns > 1.0) ? longint'(20.0 * period_ns) + 4 : 20;
  endfunction

  longint busy_longest = 0;

  task automatic poll_idle(longint since, output logic [31:0] status, input longint limit = 0);
    if (limit == 0) limit = busy_limit();
    forever begin
      read_status(status);
      if (!status[STATUS_BUSY]) break;
      if (status[STATUS_DONE] || status[STATUS_ABORTED])
        fail($sformatf("MB_STATUS %h: DONE or ABORTED with BUSY", status));
      if (u_ahb.cycle_count - since > limit) begin
        fail($sformatf("mailbox still BUSY %0d hclk cycles after the command", u_ahb.cycle_count - since));
        break;
      end
    end
  endtask

  task automatic mailbox(int target, int addr, bit write, logic [15:0] value, output logic [15:0] rdata,
                         output logic [31:0] status);
    logic [31:0] command;
    logic [31:0] junk;
    logic [31:0] data;
    int id;
    ahb_result result;
    command = command_word(target, addr, write);
    junk = command_junk ? ($urandom & 32'hfffe_e0e0) : 32'h0;
    if (write) u_ahb.issue(u_ahb.word(1'b1, MB_WDATA, {16'($urandom), value}, RESPONSE_OKAY), id);
    u_ahb.issue(u_ahb.word(1'b1, MB_CMD, command | junk, RESPONSE_OKAY), id);
    u_ahb.await(id, result);
    wait_hclk(2);
    poll_idle(result.taken, status);
    if (u_ahb.cycle_count - result.taken > busy_longest) busy_longest = u_ahb.cycle_count - result.taken;
    if (status !== status_word(0, 1, 0, 0, expect_core_reset))
      fail($sformatf("mailbox command %h ended with MB_STATUS %h", command, status));
    if (command_junk) u_ahb.check_read(MB_CMD, command);
    rdata = '0;
    if (!write) begin
      u_ahb.read(MB_RDATA, data);
      if (data[31:16] !== '0) fail($sformatf("MB_RDATA %h has bits above 15", data));
      rdata = data[15:0];
    end
  endtask

  function automatic bit is_coefficient(int target, int addr);
    return target < TILES && addr < TAPS;
  endfunction

  // Configuration commands run with clk slowed to this period, because a
  // command then costs about a third of the core cycles it takes at 1 ns.
  // Zero keeps the run's clock.
  real config_period = 4.0;

  task automatic config_mailbox(int target, int addr, bit write, logic [15:0] value, output logic [15:0] rdata,
                                output logic [31:0] status);
    real base_period;
    base_period = period_ns;
    if (config_period > period_ns) set_period(config_period);
    mailbox(target, addr, write, value, rdata, status);
    if (period_ns != base_period) set_period(base_period);
  endtask

  // A write lands in the core at a cycle the bench cannot know, so updates
  // stop around it and the data of the row it changes is not compared. DONE
  // is seen at least ten core cycles after the landing, more than the six
  // that a coefficient takes to reach out_data. After an ERR_LAG write the
  // errors wait until the tiles' sign histories hold only signs taken at the
  // new lag, about 19 cycles after the landing.
  task automatic serve_write(int target, int addr, logic [15:0] value);
    logic [15:0] rdata;
    logic [31:0] status;
    adapt_hold++;
    while (cycle - last_error_cycle < 8) @(negedge clk);
    if (is_coefficient(target, addr)) u_model.mask_row(target / 4, 1);
    u_model.config_write(target, addr, value);
    config_mailbox(target, addr, 1, value, rdata, status);
    wait_clk(target == LAG_TARGET ? 16 : 4);
    if (is_coefficient(target, addr)) u_model.mask_row(target / 4, 0);
    adapt_hold--;
  endtask

  task automatic serve_read(int target, int addr, output logic [15:0] value);
    logic [31:0] status;
    logic [15:0] expected;
    if (is_coefficient(target, addr)) u_model.watch_begin(target, addr);
    else expected = u_model.config_value(target, addr);
    config_mailbox(target, addr, 0, 16'h0, value, status);
    if (is_coefficient(target, addr)) begin
      if (!u_model.watch_end(value))
        fail($sformatf("tile %0d coefficient %0d reads %h, model has %h", target, addr, value,
                       16'(u_model.coef[target][addr])));
    end else if (value !== expected) begin
      fail($sformatf("target %0d address %0d reads %h, expected %h", target, addr, value, expected));
    end
  endtask

  // a read for the bulk read-back, with the status and the read data
  // fetched back to back
  int readback_wait = 6;

  task automatic quick_read(int target, int addr, output logic [15:0] value);
    int id;
    int status_id;
    int data_id;
    ahb_result result;
    ahb_result status;
    ahb_result data;
    u_ahb.issue(u_ahb.word(1'b1, MB_CMD, command_word(target, addr, 0), RESPONSE_OKAY), id);
    u_ahb.await(id, result);
    wait_hclk(readback_wait);
    forever begin
      u_ahb.issue(u_ahb.word(1'b0, MB_STATUS, '0, RESPONSE_OKAY), status_id);
      u_ahb.issue(u_ahb.word(1'b0, MB_RDATA, '0, RESPONSE_OKAY), data_id);
      u_ahb.await(status_id, status);
      u_ahb.await(data_id, data);
      if (!status.rdata[STATUS_BUSY]) break;
      if (u_ahb.cycle_count - result.taken > busy_limit()) begin
        fail($sformatf("mailbox still BUSY %0d hclk cycles after the command", u_ahb.cycle_count - result.taken));
        break;
      end
    end
    if (u_ahb.cycle_count - result.taken > busy_longest) busy_longest = u_ahb.cycle_count - result.taken;
    if (status.rdata !== status_word(0, 1, 0, 0, expect_core_reset))
      fail($sformatf("read of target %0d address %0d ended with MB_STATUS %h", target, addr, status.rdata));
    if (data.rdata[31:16] !== '0) fail($sformatf("MB_RDATA %h has bits above 15", data.rdata));
    value = data.rdata[15:0];
  endtask

  function automatic logic [15:0] reset_value(int target, int addr);
    if (target < TILES && addr == CONTROL_ADDR) return 16'h0014;
    return 16'h0000;
  endfunction

  // +full=1, the full regression
  function automatic bit full_regression();
    int level = 0;
    void'($value$plusargs("full=%d", level));
    return level != 0;
  endfunction

  // words for the next read-back, as 32 * target + address
  int readback_words [$];
  real readback_period = 4.0;

  function automatic void add_word(int target, int addr);
    int word;
    word = 32 * target + addr;
    foreach (readback_words[i]) if (readback_words[i] == word) return;
    readback_words.push_back(word);
  endfunction

  // every control word, ERR_LAG and every coefficient that the model holds
  // at a value other than 0; the outputs show bits 15 to 4 of the others,
  // and the full regression reads those as well
  function automatic void add_held();
    bit every_word;
    every_word = full_regression();
    for (int t = 0; t < tiles_count; t++) begin
      for (int k = 0; k < taps_count; k++) if (every_word || u_model.coef[t][k] != 0) add_word(t, k);
      add_word(t, CONTROL_ADDR);
    end
    add_word(LAG_TARGET, 0);
  endfunction

  // The listed words, against the model or against the reset values, with
  // traffic stopped. clk is slowed, because a command then costs fewer core
  // cycles, and core cycles are what the simulator spends its time on.
  task automatic read_words(bit reset_values);
    logic [15:0] value;
    logic [15:0] expected;
    real base_period;
    int traffic_kept [4];
    int errors_before;
    int target;
    int addr;
    traffic_kept = '{tx_percent, adc_percent, err_percent, err_negative_percent};
    errors_before = error_count;
    traffic(0, 0, 0);
    wait_clk(8);
    base_period = period_ns;
    set_period(readback_period);
    foreach (readback_words[i]) begin
      target = readback_words[i] / 32;
      addr = readback_words[i] % 32;
      quick_read(target, addr, value);
      expected = reset_values ? reset_value(target, addr) : u_model.config_value(target, addr);
      if (value !== expected)
        fail($sformatf("read-back: target %0d address %0d reads %h, expected %h", target, addr, value, expected));
    end
    set_period(base_period);
    wait_clk(4);
    traffic(traffic_kept[0], traffic_kept[1], traffic_kept[2], traffic_kept[3]);
    if (error_count == errors_before) $display("read-back of %0d words passed", readback_words.size());
    readback_words.delete();
  endtask

  // one process runs the mailbox commands, so that their long bodies are
  // compiled once rather than at every call
  localparam int REQUEST_READ = 0;
  localparam int REQUEST_WRITE = 1;
  localparam int REQUEST_WORDS = 2;

  int          request_kind;
  int          request_target;
  int          request_addr;
  logic [15:0] request_value;
  bit          request_pending = 0;

  initial forever begin
    wait (request_pending);
    case (request_kind)
      REQUEST_WRITE: serve_write(request_target, request_addr, request_value);
      REQUEST_WORDS: read_words(request_value[0]);
      default: serve_read(request_target, request_addr, request_value);
    endcase
    request_pending = 0;
  end

  task automatic check_words(bit reset_values = 0);
    request_kind = REQUEST_WORDS;
    request_value = 16'(reset_values);
    request_pending = 1;
    wait (!request_pending);
  endtask

  task automatic config_write(int target, int addr, logic [15:0] value);
    request_kind = REQUEST_WRITE;
    request_target = target;
    request_addr = addr;
    request_value = value;
    request_pending = 1;
    wait (!request_pending);
  endtask

  task automatic config_read(int target, int addr, output logic [15:0] value);
    request_kind = REQUEST_READ;
    request_target = target;
    request_addr = addr;
    request_pending = 1;
    wait (!request_pending);
    value = request_value;
  endtask

  task automatic config_check(int target, int addr);
    logic [15:0] value;
    config_read(target, addr, value);
  endtask

  task automatic set_all_steps(int step_value, int freeze_value = 0);
    for (int t = 0; t < tiles_count; t++) config_write(t, CONTROL_ADDR, 16'({freeze_value[0], 4'(step_value)}));
  endtask

  function automatic logic [15:0] random_coefficient(int magnitude);
    int value;
    value = int'($urandom_range(2 * magnitude, 0)) - magnitude;
    return 16'(value * 16 + int'($urandom_range(15, 0)));
  endfunction

  task automatic wait_core_ready();
    logic [31:0] status;
    longint since;
    since = u_ahb.cycle_count;
    forever begin
      read_status(status);
      if (!status[STATUS_NOT_READY] && !status[STATUS_BUSY]) break;
      if (u_ahb.cycle_count - since > 200) begin
        fail($sformatf("core not ready, MB_STATUS %h", status));
        break;
      end
    end
  endtask

  task automatic clear_core_reset();
    logic [31:0] status;
    read_status(status);
    u_ahb.write(MB_STATUS, 32'h0000_0010);
    expect_core_reset = 0;
    status[STATUS_CORE_RESET] = 1'b0;
    u_ahb.check_read(MB_STATUS, status);
  endtask

  // a pulse of the minimum width is always seen by the fabric
  task automatic settle_core_reset();
    logic [31:0] status;
    wait_core_ready();
    read_status(status);
    if (!status[STATUS_CORE_RESET]) fail($sformatf("MB_STATUS %h after a core reset, CORE_RESET clear", status));
    clear_core_reset();
  endtask

  // fabric reset released with a write and a read in its first cycle
  task automatic release_fabric(logic [31:0] wdata);
    int id;
    ahb_request request;
    u_ahb.issue(u_ahb.word(1'b1, MB_WDATA, wdata, RESPONSE_OKAY), id);
    request = u_ahb.word(1'b0, MB_WDATA, '0, RESPONSE_OKAY);
    request.rdata_expected = {16'h0, wdata[15:0]};
    request.rdata_mask = '1;
    u_ahb.issue(request, id);
    u_ahb.reset_request = 0;
    u_ahb.drain();
  endtask

  task automatic start_up(bit clock_stopped = 0);
    clk_run = !clock_stopped;
    rst_n = 1'b0;
    wait_hclk(4);
    release_fabric(32'h5a5a_c3c3);
    if (clock_stopped) return;
    wait_clk(10);
    core_reset_release();
    wait_core_ready();
    expect_core_reset = 1;
    u_ahb.check_read(MB_STATUS, status_word(0, 0, 0, 0, 1));
    clear_core_reset();
  endtask

  // software's bring-up after a core reset: ERR_LAG, then STEP with FREEZE cleared
  task automatic configure(int lag, int step_value);
    config_write(LAG_TARGET, 0, 16'(lag));
    set_all_steps(step_value);
  endtask

  task automatic read_back_tile(int target);
    for (int k = 0; k < taps_count; k++) config_check(target, k);
    config_check(target, CONTROL_ADDR);
  endtask

  task automatic finish_run();
    u_ahb.drain();
    wait_clk(20);
    if (u_model.reset_seen == 0) fail("the core reset never acted");
    if (quiet_edge >= 0 && probe_count == 0) fail("no sample was sent at edge 8 after a release");
    if (busy_longest > 0) $display("FIGURE mailbox_busy_hclk %0d", busy_longest);
    $display("core cycles %0d, hclk cycles %0d", u_model.edge_count, u_ahb.cycle_count);
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", error_count);
    $finish;
  endtask

  // the whole run keeps clk at 1 ns, because its activity gives the power
  task automatic run_workload();
    realtime window_start;
    config_period = 0.0;
    start_up();
    traffic(100, 100, 0);
    configure(7, 6);
    traffic(100, 100, 100);
    wait_clk(300);

    force_valid++;
    wait_clk(20);
    count_cycles = 0;
    count_valid = 0;
    count_on = 1;
    window_start = $realtime;
    wait_clk(2000);
    count_on = 0;
    $display("FIGURE samples_per_cycle %0.3f", 8.0 * real'(count_valid) / real'(count_cycles));
    $display("FIGURE workload_start_ns %0.0f", window_start);
    $display("FIGURE workload_end_ns %0.0f", $realtime);
    force_valid--;

    for (int i = 0; i < 3; i++) config_check($urandom_range(TILES - 1, 0), $urandom_range(TAPS - 1, 0));
    config_check($urandom_range(TILES - 1, 0), CONTROL_ADDR);
    config_check(LAG_TARGET, 0);
  endtask

  task automatic run_latency();
    start_up();
    traffic(100, 70, 0);
    wait_clk(30);
    latency_on = 1;
    latency_drive = 1;
    wait_clk(20);
    latency_strict = 1;
    wait_clk(800);
    latency_strict = 0;
    latency_drive = 0;
    wait_clk(25);
    latency_on = 0;
    if (latency_inputs == 0 || latency_inputs != latency_outputs)
      fail($sformatf("%0d samples in, %0d found at the output", latency_inputs, latency_outputs));
    if (latency_seen > 0) $display("FIGURE latency_cycles %0d", latency_seen);

    // the same latency with taps, updates and gaps, held by the model
    configure(0, 4);
    for (int v = 0; v < pairs_count; v++)
      for (int k = 0; k < 2; k++) config_write(4 * v + (v + k) % PAIRS, k * 7 + v, random_coefficient(600));
    traffic(90, 80, 100);
    wait_clk(400);
  endtask

  task automatic run_converge();
    real initial_power;
    real mean;
    real power;
    logic [15:0] value;
    int deviation;
    int worst;
    start_up();
    $readmemh("tests/cases/channel.hex", channel);
    configure(3, 4);
    loop_lag = 3;
    channel_on = 1;
    closed_loop = 1;
    traffic(100, 100, 0);
    wait_clk(60);

    stats_samples = 0;
    stats_sum = 0.0;
    stats_square = 0.0;
    stats_on = 1;
    wait_clk(300);
    stats_on = 0;
    initial_power = stats_square / real'(stats_samples);

    // STEP 4, then 2
    traffic(100, 100, 100);
    wait_clk(1200);
    set_all_steps(2);
    wait_clk(400);

    stats_samples = 0;
    stats_sum = 0.0;
    stats_square = 0.0;
    stats_on = 1;
    wait_clk(400);
    stats_on = 0;
    mean = stats_sum / real'(stats_samples);
    power = stats_square / real'(stats_samples);
    $display("FIGURE residual_power_start %0.1f", initial_power);
    $display("FIGURE residual_power %0.1f", power);
    $display("FIGURE residual_mean %0.3f", mean);
    if (power > 400.0 || power * 100.0 > initial_power)
      fail($sformatf("residual power %0.1f after convergence, %0.1f before", power, initial_power));
    if (mean > 1.5 || mean < -1.5) fail($sformatf("residual mean %0.3f after convergence", mean));

    traffic(100, 100, 0);
    wait_clk(20);
    worst = 0;
    for (int t = 0; t < tiles_count; t++) begin
      for (int k = 0; k < taps_count; k++) begin
        if (!(t == 0 || (t % 5 == 0 && k < 8) || k == 2 || k == 3)) continue;
        config_read(t, k, value);
        deviation = coef_taps(int'($signed(value))) - int'($signed(channel[t * 32 + k]));
        if (deviation < 0) deviation = -deviation;
        if (deviation > worst) worst = deviation;
        if (deviation > 12)
          fail($sformatf("tile %0d tap %0d converged to %0d, channel has %0d", t, k,
                         coef_taps(int'($signed(value))), int'($signed(channel[t * 32 + k]))));
      end
    end
    $display("FIGURE coefficient_error_max %0d", worst);
  endtask

  // Back-to-back writes of MB_CMD, with and without an IDLE transfer between:
  // the second and third meet BUSY in their wait cycles. A refused write
  // leaves the mailbox idle, so the one after it is taken.
  task automatic command_pairs();
    logic [31:0] first;
    logic [31:0] status;
    ahb_request idle_transfer;
    int id;
    ahb_result result;
    first = command_word(LAG_TARGET, 0, 0);
    idle_transfer = u_ahb.word(1'b1, MB_WDATA, 32'h0000_0bad, RESPONSE_OKAY);
    idle_transfer.trans = 2'b00;
    for (int gap = 0; gap < 2; gap++) begin
      u_ahb.issue(u_ahb.word(1'b1, MB_CMD, first, RESPONSE_OKAY), id);
      if (gap > 0) u_ahb.issue(idle_transfer, id);
      u_ahb.issue(u_ahb.word(1'b1, MB_CMD, command_word(gap, 9, 1), RESPONSE_ERROR), id);
      u_ahb.issue(u_ahb.word(1'b1, MB_CMD, command_word(LAG_TARGET, 0, 1), RESPONSE_ERROR), id);
      u_ahb.await(id, result);
      poll_idle(result.cycle, status);
      if (status !== status_word(0, 1, 0, 0, 0)) fail($sformatf("MB_STATUS %h after commands back to back", status));
      u_ahb.check_read(MB_CMD, first);
    end

    u_ahb.issue(u_ahb.word(1'b1, MB_CMD, command_word(LAG_TARGET + 4, 0, 1), RESPONSE_ERROR), id);
    u_ahb.issue(u_ahb.word(1'b1, MB_CMD, command_word(LAG_TARGET, 1, 0), RESPONSE_OKAY), id);
    u_ahb.await(id, result);
    poll_idle(result.taken, status);
    if (status !== status_word(0, 1, 0, 0, 0))
      fail($sformatf("MB_STATUS %h after a command that followed a refused one", status));
    u_ahb.check_read(MB_CMD, command_word(LAG_TARGET, 1, 0));
    u_ahb.check_read(MB_RDATA, 32'h0);
  endtask

  // An ERROR followed by a write of MB_WDATA that the master cancels in the
  // first or the second ERROR cycle, or keeps, then by a read presented
  // during the ERROR cycles. Both an address error and a refused write of
  // MB_CMD give the ERROR.
  task automatic error_cancels();
    ahb_request failing;
    ahb_request request;
    logic [31:0] kept;
    logic [31:0] written;
    int id;
    ahb_result result;
    kept = 32'h0000_5a01;
    for (int source = 0; source < 2; source++) begin
      for (int mode = CANCEL_NONE; mode <= CANCEL_SECOND; mode++) begin
        u_ahb.write(MB_WDATA, kept);
        if (source == 0) failing = u_ahb.word(1'b1, MB_RDATA, 32'h0000_ffff, RESPONSE_ERROR);
        else failing = u_ahb.word(1'b1, MB_CMD, command_word(17 + mode, 2, 1), RESPONSE_ERROR);
        failing.cancel_next = mode;
        written = 32'h0000_a500 | 32'(4 * source + mode);
        u_ahb.issue(failing, id);
        u_ahb.issue(u_ahb.word(1'b1, MB_WDATA, written, RESPONSE_OKAY), id);
        u_ahb.await(id, result);
        if (result.cancelled != (mode != CANCEL_NONE))
          fail($sformatf("bench: cancel mode %0d, cancelled %b", mode, result.cancelled));
        u_ahb.check_read(MB_WDATA, result.cancelled ? kept : written);
      end
      failing.cancel_next = CANCEL_NONE;
      u_ahb.issue(failing, id);
      request = u_ahb.word(1'b0, MB_WDATA, '0, RESPONSE_OKAY);
      request.rdata_expected = kept;
      request.rdata_mask = '1;
      u_ahb.issue(request, id);
      request = u_ahb.word(1'b0, MB_STATUS, '0, RESPONSE_OKAY);
      request.rdata_expected = status_word(0, 1, 0, 0, 0);
      request.rdata_mask = '1;
      u_ahb.issue(request, id);
      u_ahb.await(id, result);
    end
    u_ahb.check_read(MB_CMD, command_word(LAG_TARGET, 1, 0));
  endtask

  // A write of MB_CMD is decided by BUSY in its wait cycle. Back-to-back
  // reads of MB_STATUS after a command find the edge at which BUSY clears.
  // The same command is then followed by a second one whose wait cycle
  // starts two edges before, one edge before, at and one edge after that
  // edge, so BUSY clears after the wait cycle, at its end, at its start and
  // in the cycle before it.
  task automatic busy_edges();
    ahb_request idle_transfer;
    ahb_request request;
    logic [31:0] command;
    logic [31:0] second;
    logic [31:0] status;
    int reads [40];
    int id;
    int clear_index;
    bit taken;
    ahb_result result;
    command = command_word(LAG_TARGET, 0, 0);
    second = command_word(LAG_TARGET, 1, 0);
    idle_transfer = u_ahb.word(1'b0, MB_STATUS, '0, RESPONSE_OKAY);
    idle_transfer.trans = 2'b00;
    u_ahb.issue(u_ahb.word(1'b1, MB_CMD, command, RESPONSE_OKAY), id);
    foreach (reads[i]) u_ahb.issue(u_ahb.word(1'b0, MB_STATUS, '0, RESPONSE_OKAY), reads[i]);
    clear_index = -1;
    foreach (reads[i]) begin
      u_ahb.await(reads[i], result);
      if (clear_index < 0 && !result.rdata[STATUS_BUSY]) clear_index = i;
    end
    $display("FIGURE busy_clear_read %0d", clear_index);
    if (clear_index < 2) begin
      fail($sformatf("BUSY clear in read %0d after a command", clear_index));
      return;
    end

    for (int gap = clear_index - 2; gap <= clear_index + 1; gap++) begin
      taken = gap >= clear_index;
      u_ahb.issue(u_ahb.word(1'b1, MB_CMD, command, RESPONSE_OKAY), id);
      repeat (gap) u_ahb.issue(idle_transfer, id);
      u_ahb.issue(u_ahb.word(1'b1, MB_CMD, second, taken ? RESPONSE_OKAY : RESPONSE_ERROR), id);
      request = u_ahb.word(1'b0, MB_STATUS, '0, RESPONSE_OKAY);
      request.rdata_expected = status_word(taken, !taken, 0, 0, 0);
      request.rdata_mask = '1;
      u_ahb.issue(request, id);
      u_ahb.await(id, result);
      poll_idle(result.cycle, status);
      if (status !== status_word(0, 1, 0, 0, 0)) fail($sformatf("MB_STATUS %h after the second command", status));
      u_ahb.check_read(MB_CMD, taken ? second : command);
    end
  endtask

  task automatic ahb_expect(bit write, logic [11:0] addr, logic [2:0] size, int response,
                            logic [31:0] wdata = 32'h0);
    int id;
    ahb_request request;
    ahb_result result;
    request = u_ahb.word(write, addr, wdata, response);
    request.size = size;
    u_ahb.issue(request, id);
    u_ahb.await(id, result);
  endtask

  task automatic run_ahb();
    logic [31:0] wdata_now;
    logic [31:0] rdata_now;
    logic [31:0] command_now;
    logic [31:0] status;
    logic [15:0] value;
    logic [15:0] first;
    logic [15:0] second;
    int id;
    int target;
    int tap;
    ahb_request request;
    ahb_result result;
    logic [11:0] misaligned [5] = '{12'h001, 12'h002, 12'h003, 12'h005, 12'h00e};
    logic [11:0] unmapped [10] = '{12'h010, 12'h014, 12'h01c, 12'h040, 12'h080, 12'h100, 12'h204, 12'h400, 12'h800, 12'hffc};
    int bad_targets [4] = '{17, 18, 24, 31};
    int full_tiles [1] = '{6};
    real base_period;
    start_up();
    traffic(90, 90, 60);

    // registers after reset
    u_ahb.check_read(MB_CMD, 32'h0);
    u_ahb.check_read(MB_RDATA, 32'h0);
    u_ahb.check_read(MB_WDATA, 32'h0000_c3c3);
    u_ahb.check_read(MB_STATUS, 32'h0);

    // fields
    u_ahb.write(MB_WDATA, 32'hffff_ffff);
    u_ahb.check_read(MB_WDATA, 32'h0000_ffff);
    u_ahb.write(MB_WDATA, 32'h1234_5678);
    u_ahb.check_read(MB_WDATA, 32'h0000_5678);
    u_ahb.write(MB_STATUS, 32'hffff_ffef);
    u_ahb.check_read(MB_STATUS, 32'h0);

    // write and read back to back
    u_ahb.issue(u_ahb.word(1'b1, MB_WDATA, 32'h0000_1357, RESPONSE_OKAY), id);
    request = u_ahb.word(1'b0, MB_WDATA, '0, RESPONSE_OKAY);
    request.rdata_expected = 32'h0000_1357;
    request.rdata_mask = '1;
    u_ahb.issue(request, id);
    u_ahb.await(id, result);
    wdata_now = 32'h0000_1357;

    // sizes and alignment
    for (int size = 0; size < 8; size++) begin
      if (size == 2) continue;
      ahb_expect(1'b1, MB_WDATA, 3'(size), RESPONSE_ERROR, 32'h0000_abcd);
      ahb_expect(1'b0, MB_WDATA, 3'(size), RESPONSE_ERROR);
    end
    u_ahb.check_read(MB_WDATA, wdata_now);
    foreach (misaligned[i]) begin
      ahb_expect(1'b1, misaligned[i], 3'b010, RESPONSE_ERROR, 32'h0000_2468);
      ahb_expect(1'b0, misaligned[i], 3'b010, RESPONSE_ERROR);
    end
    u_ahb.check_read(MB_WDATA, wdata_now);

    // unmapped addresses
    foreach (unmapped[i]) begin
      ahb_expect(1'b1, unmapped[i], 3'b010, RESPONSE_ERROR, 32'h0001_0000);
      ahb_expect(1'b0, unmapped[i], 3'b010, RESPONSE_ERROR);
    end
    u_ahb.check_read(MB_WDATA, wdata_now);
    u_ahb.check_read(MB_STATUS, 32'h0);

    // read-only MB_RDATA and refused commands
    ahb_expect(1'b1, MB_RDATA, 3'b010, RESPONSE_ERROR, 32'h0000_ffff);
    u_ahb.check_read(MB_RDATA, 32'h0);
    foreach (bad_targets[i]) begin
      ahb_expect(1'b1, MB_CMD, 3'b010, RESPONSE_ERROR, command_word(bad_targets[i], 0, 1));
      ahb_expect(1'b1, MB_CMD, 3'b010, RESPONSE_ERROR, command_word(bad_targets[i], 3, 0));
    end
    u_ahb.check_read(MB_CMD, 32'h0);
    u_ahb.check_read(MB_STATUS, 32'h0);

    // transfers that are not for the slave
    request = u_ahb.word(1'b1, MB_WDATA, 32'h0000_0bad, RESPONSE_OKAY);
    request.trans = 2'b00;
    u_ahb.issue(request, id);
    request.trans = 2'b01;
    u_ahb.issue(request, id);
    request.trans = 2'b10;
    request.sel = 1'b0;
    u_ahb.issue(request, id);
    request.trans = 2'b11;
    u_ahb.issue(request, id);
    u_ahb.await(id, result);
    u_ahb.check_read(MB_WDATA, wdata_now);

    // another slave stretches its data phase while ours waits in the address phase
    request = u_ahb.word(1'b0, MB_CMD, '0, RESPONSE_OKAY);
    request.sel = 1'b0;
    request.other_wait = 3;
    u_ahb.issue(request, id);
    u_ahb.issue(u_ahb.word(1'b1, MB_WDATA, 32'h0000_7531, RESPONSE_OKAY), id);
    request = u_ahb.word(1'b0, MB_WDATA, '0, RESPONSE_OKAY);
    request.rdata_expected = 32'h0000_7531;
    request.rdata_mask = '1;
    u_ahb.issue(request, id);
    u_ahb.await(id, result);

    // an ERROR followed at once by a good write
    u_ahb.issue(u_ahb.word(1'b1, 12'h018, 32'h0000_1111, RESPONSE_ERROR), id);
    u_ahb.issue(u_ahb.word(1'b1, MB_WDATA, 32'h0000_2222, RESPONSE_OKAY), id);
    u_ahb.await(id, result);
    u_ahb.check_read(MB_WDATA, 32'h0000_2222);

    // coefficient load and readback during traffic
    command_junk = 1;
    foreach (full_tiles[i]) begin
      for (int k = 0; k < taps_count; k++) config_write(full_tiles[i], k, random_coefficient(2047));
      config_write(full_tiles[i], 0, 16'h7fff);
      config_write(full_tiles[i], TAPS - 1, 16'h8000);
    end
    foreach (full_tiles[i]) read_back_tile(full_tiles[i]);
    for (int t = 1; t < tiles_count; t += 4) begin
      tap = $urandom_range(TAPS - 1, 0);
      config_write(t, tap, random_coefficient(1500));
      config_check(t, tap);
    end

    // control words, ERR_LAG and addresses outside the map
    for (int t = 0; t < tiles_count; t++) config_write(t, CONTROL_ADDR, 16'hffe0 | 16'((t + 3) % 16) | ((t % 3 == 0) ? 16'h10 : 16'h0));
    for (int t = 0; t < tiles_count; t++) config_check(t, CONTROL_ADDR);
    config_write(LAG_TARGET, 0, 16'hffd5);
    config_check(LAG_TARGET, 0);
    config_write(2, TAPS, 16'h1234);
    config_write(2, 30, 16'h4321);
    config_write(LAG_TARGET, 1, 16'h001f);
    config_write(LAG_TARGET, CONTROL_ADDR, 16'h001f);
    config_check(2, TAPS);
    config_check(2, 30);
    config_check(LAG_TARGET, 1);
    config_check(LAG_TARGET, 31);
    config_check(LAG_TARGET, 0);
    config_check(2, CONTROL_ADDR);
    for (int k = 0; k < taps_count; k += 5) config_check(2, k);
    command_junk = 0;

    // MB_WDATA rewritten in the cycle after MB_CMD
    adapt_hold++;
    while (cycle - last_error_cycle < 8) @(negedge clk);
    target = 5;
    tap = 7;
    first = 16'h3a5c;
    second = 16'hc5a3;
    u_model.mask_row(target / 4, 1);
    u_model.config_write(target, tap, first);
    u_ahb.issue(u_ahb.word(1'b1, MB_WDATA, {16'h0, first}, RESPONSE_OKAY), id);
    u_ahb.issue(u_ahb.word(1'b1, MB_CMD, command_word(target, tap, 1), RESPONSE_OKAY), id);
    u_ahb.issue(u_ahb.word(1'b1, MB_WDATA, {16'h0, second}, RESPONSE_OKAY), id);
    u_ahb.await(id, result);
    poll_idle(result.cycle, status);
    if (status !== status_word(0, 1, 0, 0, 0)) fail($sformatf("MB_STATUS %h after the command", status));
    u_ahb.check_read(MB_WDATA, {16'h0, second});
    wait_clk(14);
    u_model.mask_row(target / 4, 0);
    config_check(target, tap);

    // MB_CMD while BUSY is refused, MB_WDATA is not
    u_ahb.issue(u_ahb.word(1'b1, MB_CMD, command_word(target, tap, 0), RESPONSE_OKAY), id);
    u_ahb.issue(u_ahb.word(1'b1, MB_CMD, command_word(target, tap, 1), RESPONSE_ERROR), id);
    u_ahb.issue(u_ahb.word(1'b1, MB_WDATA, 32'h0000_0f0f, RESPONSE_OKAY), id);
    u_ahb.await(id, result);
    poll_idle(result.cycle - 2, status);
    if (status !== status_word(0, 1, 0, 0, 0)) fail($sformatf("MB_STATUS %h after the command", status));
    u_ahb.check_read(MB_CMD, command_word(target, tap, 0));
    u_ahb.check_read(MB_RDATA, {16'h0, first});
    u_ahb.check_read(MB_WDATA, 32'h0000_0f0f);
    adapt_hold--;

    // MB_RDATA keeps the last read through a write command
    config_write(1, 2, 16'h0246);
    u_ahb.check_read(MB_RDATA, {16'h0, first});
    config_read(1, 2, value);
    u_ahb.check_read(MB_RDATA, {16'h0, value});

    // every coefficient of every tile, checked at the output
    traffic(0, 0, 0);
    wait_clk(20);
    base_period = period_ns;
    if (period_ns < 4.0) set_period(4.0);
    command_pairs();
    error_cancels();
    busy_edges();
    for (int t = 0; t < tiles_count; t++) begin
      for (int k = 0; k < taps_count; k++) begin
        do value = map_coefficient();
        while (coef_taps(int'($signed(value))) == coef_taps(u_model.coef[t][k]));
        u_model.config_write(t, k, value);
        mailbox(t, k, 1, value, first, status);
      end
    end
    set_period(base_period);
    traffic(100, 100, 0);
    wait_clk(100);
    for (int t = 2; t < tiles_count; t += 4) config_check(t, $urandom_range(TAPS - 1, 0));
  endtask

  // The clock is slowed to 4 ns for the load, because a command then costs
  // about a quarter of the core cycles it takes at 1 ns.
  // Small values keep the sums of the check clear of the output rails.
  function automatic logic [15:0] map_coefficient();
    int value;
    value = int'($urandom_range(36, 0)) + 4;
    if ($urandom_range(1, 0) == 1) value = -value;
    return 16'(value * 16 + int'($urandom_range(15, 0)));
  endfunction

  task automatic load_random_config();
    for (int t = 0; t < tiles_count; t++) config_write(t, $urandom_range(TAPS - 1, 0), random_coefficient(1800));
  endtask

  task automatic run_core_reset();
    logic [31:0] status;
    logic [31:0] wdata_kept;
    logic [31:0] command_kept;
    logic [31:0] rdata_kept;
    logic [15:0] value;
    longint released;
    int fall_edge;
    int frozen_cycles;
    frozen_cycles = full_regression() ? 2000 : 1000;
    start_up();
    traffic(100, 100, 0);
    config_write(LAG_TARGET, 0, 16'd13);
    for (int t = 0; t < tiles_count; t++) config_write(t, CONTROL_ADDR, 16'({t % 5 == 2, 4'(1 + t % 7)}));
    load_random_config();
    for (int k = 0; k < 4; k++) config_write(12, k * 7, random_coefficient(1000));
    config_read(12, 5, value);
    u_ahb.write(MB_WDATA, 32'h0000_beef);
    wdata_kept = 32'h0000_beef;
    command_kept = command_word(12, 5, 0);
    rdata_kept = {16'h0, value};

    traffic(100, 100, 100, 30);
    wait_clk(300);

    // core reset alone, traffic and errors going on; out_valid falls at edge 7 or 8
    // the words held before the reset are read back once the core is frozen
    add_held();
    core_reset_assert();
    fall_edge = 0;
    for (int j = 0; j < 10; j++) begin
      @(negedge clk);
      if (out_valid === 1'b0 && fall_edge == 0) fall_edge = int'(u_model.edge_count - reset_edge) + 1;
    end
    $display("FIGURE reset_fall_edge %0d", fall_edge);
    if (fall_edge != 7 && fall_edge != 8) fail($sformatf("out_valid fell at edge %0d after rst_n fell", fall_edge));
    wait_hclk(4);
    read_status(status);
    if (status !== status_word(0, 1, 0, 1, 1)) fail($sformatf("MB_STATUS %h in a core reset", status));
    ahb_expect(1'b1, MB_CMD, 3'b010, RESPONSE_ERROR, command_word(3, 3, 1));
    u_ahb.check_read(MB_CMD, command_kept);
    u_ahb.check_read(MB_WDATA, wdata_kept);
    u_ahb.check_read(MB_RDATA, rdata_kept);
    wait_clk(60);
    force_valid++;
    core_reset_release();
    released = u_model.edge_count;
    wait_clk(30);
    force_valid--;
    aligned_check = 1;
    expect_core_reset = 1;
    wait_core_ready();
    u_ahb.check_read(MB_STATUS, status_word(0, 1, 0, 0, 1));
    u_ahb.check_read(MB_CMD, command_kept);
    u_ahb.check_read(MB_WDATA, wdata_kept);
    u_ahb.check_read(MB_RDATA, rdata_kept);
    clear_core_reset();

    // frozen after reset: errors go on, nothing is configured, the output is the ADC input
    wait_edge(released + frozen_cycles);
    aligned_check = 0;
    $display("FIGURE frozen_outputs %0d", aligned_outputs);
    if (aligned_outputs < frozen_cycles * 9 / 10) fail($sformatf("only %0d outputs checked while frozen", aligned_outputs));
    check_words(1);

    // a second reset with the errors biased the other way and ERR_LAG at its largest
    config_write(LAG_TARGET, 0, 16'd31);
    traffic(100, 100, 100, 80);
    wait_clk(100);
    core_reset_pulse(20);
    expect_core_reset = 1;
    wait_clk(150);
    wait_core_ready();
    clear_core_reset();
    traffic(100, 100, 0);
    wait_clk(10);
    for (int k = 0; k < 4; k++) config_check(0, k);
    config_check(0, CONTROL_ADDR);
    config_check(LAG_TARGET, 0);

    test_mode_resets();
  endtask

  // test_mode moves in the middle of a cycle, away from the edges of clk
  task automatic set_test_mode(bit level);
    @(negedge clk);
    test_mode = level;
  endtask

  // rst_n moved without the bookkeeping of a core reset; sampled is the first
  // edge that samples the new level
  task automatic move_rst_n(bit level, output longint sampled);
    bit early;
    longint position;
    string move;
    string side;
    edge_position(early, position);
    rst_n = level;
    sampled = early ? position : position + 1;
    move = level ? "rises" : "falls";
    side = early ? "before" : "after";
    $display("rst_n %s 1 ps %s edge %0d, test_mode %b", move, side, position, test_mode);
  endtask

  // With scan_en low, test_mode high holds both synchronized core resets
  // inactive and changes nothing else.
  task automatic test_mode_resets();
    logic [31:0] status;
    longint sampled;
    int tile;

    // A pulse of rst_n in test mode resets nothing. The core goes on
    // cancelling and adapting, and a command during the pulse ends DONE
    // with CORE_RESET clear.
    config_write(LAG_TARGET, 0, 16'd6);
    for (int t = 0; t < tiles_count; t++) config_write(t, CONTROL_ADDR, 16'(5 + t % 3));
    traffic(100, 100, 100, 40);
    wait_clk(50);
    set_test_mode(1'b1);
    wait_clk(8);
    move_rst_n(1'b0, sampled);
    wait_clk(4);
    config_check(11, 2);
    wait_clk(20);
    move_rst_n(1'b1, sampled);
    wait_clk(10);
    set_test_mode(1'b0);
    wait_clk(100);
    read_status(status);
    if (status !== status_word(0, 1, 0, 0, 0))
      fail($sformatf("MB_STATUS %h after a pulse of rst_n in test mode", status));
    for (int t = 0; t < tiles_count; t++) add_word(t, CONTROL_ADDR);
    add_word(LAG_TARGET, 0);
    check_words();

    // test_mode rising three edges after rst_n is sampled low lets one edge
    // of reset through the top's tree and none through the tiles' copies,
    // which keep their adapted coefficients and delay lines. Errors stay off,
    // because the model does not follow the sign delay through it.
    traffic(100, 100, 0);
    wait_clk(20);
    move_rst_n(1'b0, sampled);
    wait_edge(sampled + 3);
    test_mode = 1'b1;
    wait_edge(sampled + 16);
    move_rst_n(1'b1, sampled);
    wait_clk(10);
    set_test_mode(1'b0);
    wait_clk(60);
    wait_core_ready();
    read_status(status);
    if (status[STATUS_CORE_RESET]) clear_core_reset();
    add_word(LAG_TARGET, 0);
    check_words();

    // A core reset that test_mode cuts short once it has acted leaves the
    // core at its reset values. The data of the last command stays on the
    // configuration bus, where a tile whose reset ignored test_mode would
    // load it into its coefficients.
    tile = $urandom_range(TILES - 1, 0);
    config_write(tile, 9, 16'h1230);
    traffic(100, 100, 100, 30);
    wait_clk(20);
    core_reset_assert();
    wait_edge(reset_edge + 12);
    set_test_mode(1'b1);
    wait_clk(10);
    move_rst_n(1'b1, sampled);
    wait_clk(10);
    set_test_mode(1'b0);
    expect_core_reset = 1;
    wait_core_ready();
    clear_core_reset();
    aligned_outputs = 0;
    aligned_check = 1;
    wait_clk(200);
    aligned_check = 0;
    $display("FIGURE test_mode_outputs %0d", aligned_outputs);
    if (aligned_outputs < 150) fail($sformatf("only %0d outputs checked after the reset cut short", aligned_outputs));
    for (int t = 0; t < tiles_count; t++) add_word(t, CONTROL_ADDR);
    add_word(tile, 9);
    add_word(LAG_TARGET, 0);
    check_words(1);
  endtask

  task automatic run_fabric_reset();
    logic [31:0] status;
    real base_period;
    int id;
    ahb_result result;
    start_up();
    traffic(100, 100, 0);
    load_random_config();
    config_write(LAG_TARGET, 0, 16'd5);

    // commands in flight, hresetn falling 1 to 8 hclk edges after the command is taken
    traffic(100, 100, 100);
    for (int kind = 0; kind < 3; kind++)
      foreach (fabric_delays[i]) fabric_race(kind, fabric_delays[i]);
    $display("FIGURE fabric_race_landed %0d", fabric_landed);
    $display("FIGURE fabric_race_dropped %0d", fabric_dropped);

    // hresetn low at each edge of a transfer, and a first access after it
    foreach (edge_cases[i]) reset_edge_case(edge_cases[i][0], edge_cases[i][1], edge_cases[i][2]);
    $display("FIGURE reset_edge_landed %0d", edge_landed);
    $display("FIGURE reset_edge_dropped %0d", edge_dropped);

    // At 1 GHz the core has taken every command before hresetn falls. With
    // clk at 40 ns the fall can come first, so both outcomes are reached.
    fabric_landed = 0;
    fabric_dropped = 0;
    base_period = period_ns;
    set_period(40.0);
    foreach (fabric_delays[i]) fabric_race(0, fabric_delays[i]);
    set_period(base_period);
    wait_clk(2);
    $display("FIGURE fabric_race_slow_landed %0d", fabric_landed);
    $display("FIGURE fabric_race_slow_dropped %0d", fabric_dropped);
    add_held();
    check_words();

    traffic(100, 100, 0);
    for (int t = 0; t < tiles_count; t++) config_write(t, CONTROL_ADDR, 16'(3 + t % 4));
    config_write(LAG_TARGET, 0, 16'd9);
    config_check(7, 3);
    u_ahb.write(MB_WDATA, 32'h0000_d00d);
    traffic(100, 100, 100);
    wait_clk(200);

    // fabric reset alone, with a transfer presented while it is low
    u_ahb.drain();
    u_ahb.reset_request = 1;
    wait_hclk(2);
    u_ahb.issue(u_ahb.word(1'b1, MB_WDATA, 32'h0000_7777, RESPONSE_OKAY), id);
    u_ahb.issue(u_ahb.word(1'b1, MB_CMD, command_word(4, 4, 1), RESPONSE_OKAY), id);
    u_ahb.await(id, result);
    wait_hclk(2);
    release_fabric(32'h0000_6116);
    poll_idle(u_ahb.cycle_count, status);
    if (status !== 32'h0) fail($sformatf("MB_STATUS %h after a fabric reset", status));
    u_ahb.check_read(MB_CMD, 32'h0);
    u_ahb.check_read(MB_RDATA, 32'h0);
    u_ahb.check_read(MB_WDATA, 32'h0000_6116);
    wait_clk(100);
    for (int t = 0; t < tiles_count; t += 5) config_check(t, CONTROL_ADDR);
    config_check(LAG_TARGET, 0);
    config_check(7, 3);
    for (int t = 1; t < tiles_count; t += 3) config_check(t, $urandom_range(TAPS - 1, 0));

    // a core reset that software has not yet cleared, then a fabric reset:
    // CORE_RESET still reads 1, so software knows to reload
    traffic(100, 100, 100);
    core_reset_pulse(20);
    expect_core_reset = 1;
    wait_clk(150);
    u_ahb.drain();
    u_ahb.reset_request = 1;
    wait_hclk(2);
    release_fabric(32'h0000_0f0f);
    wait_core_ready();
    read_status(status);
    if (status !== status_word(0, 0, 0, 0, 1))
      fail($sformatf("MB_STATUS %h after a core reset and then a fabric reset", status));
    clear_core_reset();
    config_check(LAG_TARGET, 0);
    config_check(7, CONTROL_ADDR);

    // a core reset that starts and ends inside a fabric reset is still reported
    config_write(LAG_TARGET, 0, 16'd4);
    u_ahb.drain();
    u_ahb.reset_request = 1;
    wait_hclk(2);
    core_reset_pulse(20);
    expect_core_reset = 1;
    wait_clk(150);
    release_fabric(32'h0000_0e0e);
    wait_core_ready();
    read_status(status);
    if (status !== status_word(0, 0, 0, 0, 1))
      fail($sformatf("MB_STATUS %h after a core reset inside a fabric reset", status));
    clear_core_reset();
    config_check(LAG_TARGET, 0);
  endtask

  logic [11:0] cleared_registers [3] = '{MB_CMD, MB_WDATA, MB_RDATA};

  // The first transfer after hresetn rises is answered normally. The
  // mailbox is BUSY for at least three hclk cycles after the reset, so a
  // write of MB_CMD then is refused.
  task automatic first_access(int access);
    int id;
    ahb_request request;
    ahb_result result;
    case (access)
      0: begin
        request = u_ahb.word(1'b0, MB_STATUS, '0, RESPONSE_OKAY);
        request.rdata_expected = status_word(1, 0, 0, 0, 0);
        request.rdata_mask = '1;
        repeat (3) u_ahb.issue(request, id);
        u_ahb.reset_request = 0;
        u_ahb.await(id, result);
      end
      1: release_fabric(32'($urandom));
      2: begin
        u_ahb.issue(u_ahb.word(1'b1, MB_CMD, command_word(1, 1, 1), RESPONSE_ERROR), id);
        u_ahb.reset_request = 0;
        u_ahb.await(id, result);
        u_ahb.check_read(MB_CMD, 32'h0);
      end
      default: begin
        foreach (cleared_registers[i]) begin
          request = u_ahb.word(1'b0, cleared_registers[i], '0, RESPONSE_OKAY);
          request.rdata_mask = '1;
          u_ahb.issue(request, id);
        end
        u_ahb.reset_request = 0;
        u_ahb.await(id, result);
      end
    endcase
  endtask

  // kind, the edge of the transfer at which hresetn is sampled low (0 samples
  // its address phase), and the first access after the reset
  int edge_cases [13][3] = '{
    '{0, 0, 2}, '{0, 1, 0}, '{0, 2, 3}, '{0, 2, 2},
    '{1, 0, 1}, '{1, 1, 1}, '{1, 2, 0}, '{1, 3, 1},
    '{2, 1, 3}, '{2, 2, 2},
    '{3, 0, 0}, '{3, 1, 1},
    '{4, 1, 3}};
  int edge_landed = 0;
  int edge_dropped = 0;

  // hresetn low at one edge of a transfer: a write of MB_CMD that is taken
  // (kind 0) or refused (1), an address error (2), a read (3) and a write of
  // MB_WDATA (4). A transfer whose last cycle ends at that edge completes,
  // and the master abandons any other. A command taken at the end of its
  // wait cycle is in flight when hresetn is low at the end of its OKAY cycle.
  task automatic reset_edge_case(int kind, int low_edge, int access);
    logic [31:0] status;
    logic [15:0] value;
    logic [15:0] previous;
    logic [15:0] seen;
    int target;
    int addr;
    int id;
    int last_edge;
    ahb_request request;
    ahb_result result;
    case (kind)
      0: begin
        do begin
          target = $urandom_range(TILES - 1, 0);
          addr = $urandom_range(TAPS - 1, 0);
        end while (u_model.coef[target][addr] == 0);
        previous = 16'(u_model.coef[target][addr]);
        do value = random_coefficient(2000);
        while (value == previous);
        u_model.mask_row(target / 4, 1);
        u_ahb.write(MB_WDATA, {16'($urandom), value});
        request = u_ahb.word(1'b1, MB_CMD, command_word(target, addr, 1), RESPONSE_OKAY);
        last_edge = 2;
      end
      1: begin
        request = u_ahb.word(1'b1, MB_CMD, command_word(20, 3, 1), RESPONSE_ERROR);
        last_edge = 3;
      end
      2: begin
        request = u_ahb.word(1'b1, MB_RDATA, 32'h0000_1234, RESPONSE_ERROR);
        last_edge = 2;
      end
      3: begin
        value = 16'($urandom);
        u_ahb.write(MB_WDATA, {16'h0, value});
        request = u_ahb.word(1'b0, MB_WDATA, '0, RESPONSE_OKAY);
        request.rdata_expected = {16'h0, value};
        request.rdata_mask = '1;
        last_edge = 1;
      end
      default: begin
        request = u_ahb.word(1'b1, MB_WDATA, 32'h0000_4321, RESPONSE_OKAY);
        last_edge = 1;
      end
    endcase
    u_ahb.drain();
    request.reset_edge = low_edge;
    u_ahb.issue(request, id);
    u_ahb.await(id, result);
    if (result.reset != (low_edge < last_edge) || result.error != (low_edge == last_edge && kind inside {1, 2}))
      fail($sformatf("bench: transfer of kind %0d with hresetn low at edge %0d ended with reset %b error %b",
                     kind, low_edge, result.reset, result.error));
    if (hresetn !== 1'b0) fail("bench: hresetn high after the transfer");
    wait_hclk(1);
    first_access(access);
    poll_idle(u_ahb.cycle_count, status);
    if (status !== 32'h0) fail($sformatf("MB_STATUS %h after hresetn low at edge %0d of a transfer", status, low_edge));
    if (kind != 0) return;

    // a command is executed as accepted or not at all, and not at all when
    // hresetn is low before its wait cycle ends
    wait_clk(16);
    config_mailbox(target, addr, 0, 16'h0, seen, status);
    if (seen === value && low_edge == 2) edge_landed++;
    else if (seen === previous) edge_dropped++;
    else fail($sformatf("target %0d address %0d reads %h after hresetn low at edge %0d of its command, expected %h%s",
                        target, addr, seen, low_edge, previous, low_edge == 2 ? $sformatf(" or %h", value) : ""));
    u_model.config_write(target, addr, seen);
    wait_clk(14);
    u_model.mask_row(target / 4, 0);
  endtask

  int fabric_delays [6] = '{1, 2, 3, 4, 6, 8};
  int fabric_landed = 0;
  int fabric_dropped = 0;

  // Every tile is frozen, so the words stay as written while the error
  // signs run, and the model can hold both outcomes until the read.
  task automatic fabric_race(int kind, int delay);
    logic [31:0] status;
    logic [15:0] value;
    logic [15:0] previous;
    logic [15:0] written;
    logic [15:0] seen;
    int target;
    int addr;
    int id;
    ahb_request request;
    ahb_result result;
    case (kind)
      0: begin
        // a loaded coefficient, so that a write of the wrong data shows
        do begin
          target = $urandom_range(TILES - 1, 0);
          addr = $urandom_range(TAPS - 1, 0);
        end while (u_model.coef[target][addr] == 0);
        do value = random_coefficient(2000);
        while (value == 16'(u_model.coef[target][addr]));
      end
      1: begin
        target = $urandom_range(TILES - 1, 0);
        addr = CONTROL_ADDR;
        value = 16'({1'b1, 4'(u_model.step[target] + 1 + delay)});
      end
      default: begin
        target = LAG_TARGET;
        addr = 0;
        value = 16'((u_model.err_lag + 1 + delay) % 32);
      end
    endcase
    previous = u_model.config_value(target, addr);
    u_model.config_write(target, addr, value);
    written = u_model.config_value(target, addr);
    u_model.config_write(target, addr, previous);
    if (kind == 0) u_model.mask_row(target / 4, 1);

    // one edge after the command is taken is the end of its OKAY cycle
    request = u_ahb.word(1'b1, MB_CMD, command_word(target, addr, 1), RESPONSE_OKAY);
    if (delay == 1) request.reset_edge = 2;
    u_ahb.issue(u_ahb.word(1'b1, MB_WDATA, {16'($urandom), value}, RESPONSE_OKAY), id);
    u_ahb.issue(request, id);
    u_ahb.await(id, result);
    if (delay == 1 && u_ahb.reset_fall_cycle <= result.taken) begin
      fail("write of MB_CMD ended before the edge after its wait cycle");
      u_ahb.reset_request = 1;
    end
    if (delay > 1) begin
      wait_hclk(delay - 2);
      u_ahb.reset_request = 1;
    end
    while (u_ahb.reset_fall_cycle <= result.taken) @(u_ahb.recorded);
    if (u_ahb.reset_fall_cycle - result.taken != delay)
      fail($sformatf("bench: hresetn sampled low %0d hclk edges after the command, not %0d",
                     u_ahb.reset_fall_cycle - result.taken, delay));
    wait_hclk(1);
    release_fabric(32'($urandom));
    poll_idle(u_ahb.cycle_count, status);
    if (status !== 32'h0)
      fail($sformatf("MB_STATUS %h after a fabric reset %0d hclk edges after a command", status, delay));

    // with clk slowed, a command cut short can still run after BUSY clears
    wait_clk(16);

    // the word holds its old value or the written one, and its neighbours are untouched
    config_mailbox(target, addr, 0, 16'h0, seen, status);
    if (seen === written) fabric_landed++;
    else if (seen === previous) fabric_dropped++;
    else fail($sformatf("target %0d address %0d reads %h after a fabric reset %0d edges after the command, neither %h nor %h",
                        target, addr, seen, delay, previous, written));
    u_model.config_write(target, addr, seen);
    wait_clk(14);
    if (kind == 0) u_model.mask_row(target / 4, 0);
    add_word(target, addr);
    if (target < TILES) begin
      if (addr > 0) add_word(target, addr - 1);
      if (addr + 1 < TAPS) add_word(target, addr + 1);
      add_word(target, CONTROL_ADDR);
      add_word(target ^ 1, addr);
    end
    add_word(LAG_TARGET, 0);
    check_words();
  endtask

  int wait_race_outcomes [3] = '{0, 0, 0};

  // rst_n falls early or late in the hclk cycle that starts at edge S +
  // position, where edge S samples a write of MB_CMD and starts its wait
  // cycle, so CORE_NOT_READY rises in the wait cycle, at its end or after it. The write is refused;
  // or it is taken and the next transfer reads ABORTED 1 and BUSY 0; or it
  // is taken and the next transfer reads BUSY 1. The outcomes must come in
  // that order as the fall moves later.
  task automatic wait_race(int position, bit late, inout int last, input bit clear_busy);
    logic [31:0] status;
    logic [31:0] seen;
    logic [15:0] value;
    int target;
    int tap;
    int id;
    int status_id;
    int outcome;
    string side;
    string decision;
    ahb_result result;
    ahb_result next;
    target = $urandom_range(TILES - 1, 0);
    tap = $urandom_range(TAPS - 1, 0);
    value = random_coefficient(2000) | 16'h0100;
    u_model.mask_row(target / 4, 1);
    u_ahb.write(MB_WDATA, {16'h0, value});
    @(posedge hclk);
    fork
      begin
        wait_hclk(3 + position);
        if (late) #(HCLK_NS / 2.0);
        core_reset_pulse(13);
      end
      begin
        wait_hclk(2);
        u_ahb.issue(u_ahb.word(1'b1, MB_CMD, command_word(target, tap, 1), RESPONSE_ANY), id);
        u_ahb.issue(u_ahb.word(1'b0, MB_STATUS, '0, RESPONSE_OKAY), status_id);
        u_ahb.await(id, result);
        u_ahb.await(status_id, next);
      end
    join
    seen = next.rdata;
    if (result.error) outcome = 0;
    else if (seen[STATUS_ABORTED] && !seen[STATUS_BUSY]) outcome = 1;
    else outcome = 2;
    side = late ? "late" : "early";
    decision = result.error ? "refused" : "taken";
    $display("rst_n falls %s in hclk cycle %0d from the wait cycle of a write of MB_CMD: %s, next MB_STATUS %h",
             side, position, decision, seen);
    case (outcome)
      0: if (seen[STATUS_BUSY] || !seen[STATUS_NOT_READY])
           fail($sformatf("MB_STATUS %h after a write of MB_CMD refused as the core became not ready", seen));
      1: if (seen !== status_word(0, 0, 1, 1, 1))
           fail($sformatf("MB_STATUS %h after the core became not ready as a write of MB_CMD was taken", seen));
      default: if (!seen[STATUS_BUSY] || seen[STATUS_DONE] || seen[STATUS_ABORTED])
                 fail($sformatf("MB_STATUS %h in the transfer after a write of MB_CMD was taken", seen));
    endcase
    if (outcome < last) fail($sformatf("rst_n later in the transfer, yet outcome %0d after %0d", outcome, last));
    last = outcome;
    wait_race_outcomes[outcome]++;

    poll_idle(u_ahb.cycle_count, status, 80);
    if (outcome > 0 && status[STATUS_DONE] == status[STATUS_ABORTED])
      fail($sformatf("MB_STATUS %h after a command taken as rst_n fell", status));
    wait_clk(10);
    if (clear_busy) clear_core_reset_busy();
    else settle_core_reset();
    wait_clk(14);
    u_model.mask_row(target / 4, 0);
    config_check(target, tap);
  endtask

  // CORE_RESET cleared by a write of MB_STATUS while a command is in flight
  task automatic clear_core_reset_busy();
    logic [31:0] status;
    ahb_request request;
    int id;
    ahb_result result;
    wait_core_ready();
    read_status(status);
    if (!status[STATUS_CORE_RESET]) fail($sformatf("MB_STATUS %h after a core reset, CORE_RESET clear", status));
    u_ahb.issue(u_ahb.word(1'b1, MB_CMD, command_word(LAG_TARGET, 0, 0), RESPONSE_OKAY), id);
    u_ahb.issue(u_ahb.word(1'b1, MB_STATUS, 32'h0000_0010, RESPONSE_OKAY), id);
    request = u_ahb.word(1'b0, MB_STATUS, '0, RESPONSE_OKAY);
    request.rdata_expected = status_word(1, 0, 0, 0, 0);
    request.rdata_mask = '1;
    u_ahb.issue(request, id);
    u_ahb.await(id, result);
    expect_core_reset = 0;
    poll_idle(result.cycle, status);
    if (status !== status_word(0, 1, 0, 0, 0))
      fail($sformatf("MB_STATUS %h after CORE_RESET was cleared while BUSY", status));
  endtask

  int race_done = 0;
  int race_aborted = 0;

  task automatic race_case(int delay, int width, bit pending);
    logic [31:0] status;
    logic [15:0] value;
    int target;
    int tap;
    int id;
    longint taken;
    ahb_result result;
    target = $urandom_range(TILES - 1, 0);
    tap = $urandom_range(TAPS - 1, 0);
    value = random_coefficient(2000) | 16'h0100;
    if (pending) begin
      u_model.mask_row(target / 4, 1);
      u_model.config_write(target, tap, value);
      u_ahb.issue(u_ahb.word(1'b1, MB_WDATA, {16'h0, value}, RESPONSE_OKAY), id);
      u_ahb.issue(u_ahb.word(1'b1, MB_CMD, command_word(target, tap, 1), RESPONSE_OKAY), id);
      u_ahb.await_taken(id, taken);
    end
    wait_clk(delay);
    core_reset_pulse(width);
    if (pending) begin
      u_ahb.await(id, result);
      poll_idle(taken, status, 60 + width);
      if (status[STATUS_DONE] == status[STATUS_ABORTED])
        fail($sformatf("MB_STATUS %h after a reset %0d cycles wide, %0d after the command", status, width, delay));
      if (status[STATUS_ABORTED] && !status[STATUS_CORE_RESET])
        fail($sformatf("MB_STATUS %h: ABORTED without CORE_RESET", status));
      if (status[STATUS_ABORTED]) race_aborted++;
      else race_done++;
    end
    wait_clk(10);
    settle_core_reset();
    if (pending) begin
      wait_clk(14);
      u_model.mask_row(target / 4, 0);
    end
    config_check(target, tap);
  endtask

  int read_done = 0;
  int read_aborted = 0;
  int read_load_index = -1;

  // MB_RDATA is read back to back after the command. Read j shows the value
  // loaded at edge j + 1 of hclk after the command was taken, which is where
  // the fabric saw the acknowledge. The first read finds that edge, and the
  // others put the reset a given number of clk cycles after it.
  task automatic read_race(int offset);
    logic [31:0] status;
    logic [31:0] data;
    logic [15:0] value;
    int target;
    int tap;
    int id;
    int reads [16];
    int load_index;
    ahb_request request;
    ahb_result result;
    ahb_result data_result;
    target = $urandom_range(TILES - 1, 0);
    tap = $urandom_range(TAPS - 1, 0);
    u_ahb.read(MB_RDATA, data);
    do value = random_coefficient(2000);
    while (value == data[15:0]);
    config_write(target, tap, value);

    u_ahb.issue(u_ahb.word(1'b1, MB_CMD, command_word(target, tap, 0), RESPONSE_OKAY), id);
    request = u_ahb.word(1'b0, MB_RDATA, '0, RESPONSE_OKAY);
    foreach (reads[i]) u_ahb.issue(request, reads[i]);
    u_ahb.await(id, result);
    if (offset >= 0) begin
      #(HCLK_NS * read_load_index);
      wait_clk(offset);
      core_reset_minimum();
    end
    load_index = -1;
    foreach (reads[i]) begin
      u_ahb.await(reads[i], data_result);
      if (load_index < 0 && data_result.rdata[15:0] === value) load_index = i;
    end
    if (offset < 0) begin
      read_load_index = load_index;
      $display("FIGURE read_load_hclk %0d", load_index);
      if (load_index < 0) fail($sformatf("MB_RDATA never showed %h after the read command", value));
      poll_idle(result.cycle, status);
      return;
    end
    if (load_index != read_load_index)
      fail($sformatf("MB_RDATA loaded at hclk edge %0d after the command, %0d before", load_index, read_load_index));

    poll_idle(result.cycle, status, 60);
    if (status[STATUS_DONE] == status[STATUS_ABORTED])
      fail($sformatf("MB_STATUS %h after a core reset %0d cycles after the acknowledge", status, offset));
    if (status[STATUS_ABORTED] && !status[STATUS_CORE_RESET])
      fail($sformatf("MB_STATUS %h: ABORTED without CORE_RESET", status));
    if (status[STATUS_DONE]) begin
      read_done++;
      u_ahb.check_read(MB_RDATA, {16'h0, value});
    end else begin
      read_aborted++;
    end
    wait_clk(10);
    settle_core_reset();
    config_check(target, tap);
  endtask

  task automatic run_reset_race();
    logic [31:0] status;
    int last_outcome;
    int delays [12] = '{0, 1, 2, 3, 4, 5, 7, 9, 12, 16, 24, 40};
    int widths [12] = '{13, 14, 15, 13, 17, 14, 20, 15, 25, 13, 52, 14};
    start_up(1);

    // clk stopped, rst_n low and AHB active
    wait_hclk(4);
    read_status(status);
    if (status[4:1] !== 4'b1100) fail($sformatf("MB_STATUS %h with clk stopped in reset", status));
    ahb_expect(1'b1, MB_CMD, 3'b010, RESPONSE_ERROR, command_word(1, 1, 1));
    ahb_expect(1'b1, MB_CMD, 3'b010, RESPONSE_ERROR, command_word(16, 0, 0));
    u_ahb.check_read(MB_CMD, 32'h0);
    u_ahb.write(MB_WDATA, 32'h0000_9999);
    u_ahb.check_read(MB_WDATA, 32'h0000_9999);
    clk_run = 1;
    wait_clk(12);
    core_reset_release();
    wait_core_ready();
    u_ahb.check_read(MB_STATUS, status_word(0, 0, 0, 0, 1));
    clear_core_reset();

    // pulses of several widths and phases against a pending command
    traffic(100, 100, 0);
    foreach (delays[i]) race_case(delays[i], widths[i], 1);
    race_case(3, 13, 0);
    race_case(5, 14, 0);
    $display("FIGURE race_done %0d", race_done);
    $display("FIGURE race_aborted %0d", race_aborted);

    // rst_n moved across the wait cycle of a write of MB_CMD
    last_outcome = 0;
    for (int position = -2; position <= 0; position++)
      for (int late = 0; late < 2; late++) wait_race(position, late, last_outcome, position == 0 && late == 1);
    $display("FIGURE wait_race_refused %0d", wait_race_outcomes[0]);
    $display("FIGURE wait_race_aborted %0d", wait_race_outcomes[1]);
    $display("FIGURE wait_race_busy %0d", wait_race_outcomes[2]);
    foreach (wait_race_outcomes[i])
      if (wait_race_outcomes[i] == 0) fail($sformatf("no rst_n position gave outcome %0d of a write of MB_CMD", i));

    // a read that the fabric has just seen acknowledged, then a core reset
    traffic(100, 100, 100);
    for (int offset = -1; offset <= 12; offset++) read_race(offset);
    $display("FIGURE read_race_done %0d", read_done);
    $display("FIGURE read_race_aborted %0d", read_aborted);
    traffic(100, 100, 0);

    // clk stopped again with rst_n low, after the minimum low time
    wait_clk(5);
    core_reset_assert();
    wait_edge(reset_edge + reset_low_edges());
    clk_run = 0;
    wait_hclk(5);
    read_status(status);
    if (status[STATUS_NOT_READY] !== 1'b1 || status[STATUS_CORE_RESET] !== 1'b1)
      fail($sformatf("MB_STATUS %h with clk stopped in reset", status));
    ahb_expect(1'b1, MB_CMD, 3'b010, RESPONSE_ERROR, command_word(2, 2, 1));
    wait_hclk(10);
    clk_run = 1;
    wait_clk(12);
    core_reset_release();
    wait_core_ready();
    clear_core_reset();
    config_write(6, 6, 16'h1230);
    config_check(6, 6);
    wait_clk(50);
  endtask

  int minimum_aborted = 0;

  // rst_n low for exactly the minimum time, starting at a given offset from
  // a rising edge of hclk, with or without a command taken at that edge
  task automatic minimum_case(real offset, bit early, bit pending);
    logic [31:0] status;
    int tiles [2];
    int taps [2];
    int target;
    int tap;
    int id;
    longint taken;
    ahb_result result;
    foreach (tiles[i]) begin
      tiles[i] = $urandom_range(TILES - 1, 0);
      taps[i] = $urandom_range(TAPS - 1, 0);
      config_write(tiles[i], taps[i], random_coefficient(2000) | 16'h0109);
    end
    config_write(tiles[0], CONTROL_ADDR, 16'(1 + $urandom_range(14, 0)));
    config_write(LAG_TARGET, 0, 16'($urandom_range(31, 1)));
    target = $urandom_range(TILES - 1, 0);
    tap = $urandom_range(TAPS - 1, 0);

    // the write may land before the reset acts, so its row is not compared until the reset
    if (pending) begin
      u_model.mask_row(target / 4, 1);
      u_ahb.issue(u_ahb.word(1'b1, MB_WDATA, {16'h0, random_coefficient(2000) | 16'h0101}, RESPONSE_OKAY), id);
      u_ahb.issue(u_ahb.word(1'b1, MB_CMD, command_word(target, tap, 1), RESPONSE_OKAY), id);
      u_ahb.await_taken(id, taken);
    end else begin
      wait_hclk(1);
    end
    #(offset);
    if (pending) $display("rst_n falls %0.3f ns after the rising edge of hclk that took a command", offset);
    else $display("rst_n falls %0.3f ns after a rising edge of hclk, no command pending", offset);
    core_reset_exact(early);
    if (pending) begin
      u_ahb.await(id, result);
      poll_idle(taken, status, 60);
      if (status[STATUS_DONE] !== 1'b0 || status[STATUS_ABORTED] !== 1'b1 || status[STATUS_CORE_RESET] !== 1'b1)
        fail($sformatf("MB_STATUS %h after a minimum core reset with a command pending, expected ABORTED", status));
      else minimum_aborted++;
    end
    wait_clk(10);
    settle_core_reset();
    if (pending) u_model.mask_row(target / 4, 0);

    foreach (tiles[i]) begin
      add_word(tiles[i], taps[i]);
      add_word(tiles[i], CONTROL_ADDR);
    end
    for (int k = 3; k < taps_count; k += 8) add_word(tiles[0], k);
    add_word(target, tap);
    add_word(target, CONTROL_ADDR);
    add_word($urandom_range(TILES - 1, 0), $urandom_range(TAPS - 1, 0));
    add_word(LAG_TARGET, 0);
    check_words(1);
  endtask

  task automatic run_reset_minimum();
    realtime start;
    real lead;
    start_up();
    traffic(100, 100, 100);

    // the four rising edges of clk within one hclk period, each 1 ps before and after
    @(posedge hclk);
    start = $realtime;
    @(posedge clk);
    lead = $realtime - start;
    for (int pending = 0; pending < 2; pending++)
      for (int phase = 0; phase < 8; phase++)
        minimum_case(lead + (phase / 2) * period_ns + ((phase % 2 == 0) ? -0.001 : 0.001), phase % 2 == 0, pending);
    $display("FIGURE minimum_aborted %0d", minimum_aborted);
  endtask

  function automatic bit same_coefficients(int snapshot [TILES][TAPS]);
    for (int t = 0; t < tiles_count; t++)
      for (int k = 0; k < taps_count; k++)
        if (u_model.coef[t][k] != snapshot[t][k]) return 0;
    return 1;
  endfunction

  task automatic run_tx_quiet();
    int snapshot [TILES][TAPS];
    start_up();
    traffic(100, 100, 0);
    load_random_config();
    set_all_steps(8);
    traffic(100, 100, 100, 90);
    wait_clk(300);

    // our transmitter quiet while the error stays biased
    traffic(0, 100, 100, 90);
    wait_clk(80);
    snapshot = u_model.coef;
    wait_clk(500);
    if (!same_coefficients(snapshot)) fail("model coefficients moved with tx_valid low");
    traffic(0, 100, 0);
    wait_clk(10);
    read_back_tile(0);
    for (int k = 0; k < taps_count; k += 3) config_check(6, k);
    for (int t = 1; t < tiles_count; t += 2) config_check(t, $urandom_range(TAPS - 1, 0));

    traffic(100, 100, 100, 90);
    wait_clk(200);
    if (same_coefficients(snapshot)) fail("model coefficients did not move with tx_valid high");
    traffic(100, 100, 0);
    wait_clk(10);
    for (int k = 0; k < taps_count; k += 4) config_check(3, k);
  endtask

  task automatic run_gaps();
    start_up();
    traffic(100, 100, 0);
    load_random_config();
    config_write(LAG_TARGET, 0, 16'd0);
    for (int t = 0; t < tiles_count; t++) config_write(t, CONTROL_ADDR, (t % 3 == 0) ? 16'd6 : 16'd4);

    // random gaps with continuous transmission
    traffic(100, 50, 100);
    wait_clk(400);

    // a burst of 100 valid samples, then a gap
    for (int i = 0; i < 4; i++) begin
      traffic(100, 100, 100);
      wait_clk(100);
      traffic(100, 0, 100);
      wait_clk(20 + 10 * i);
    end

    // single-cycle gaps
    for (int i = 0; i < 60; i++) begin
      traffic(100, 100, 100);
      wait_clk(1 + i % 7);
      traffic(100, 0, 100);
      wait_clk(1);
    end

    // gaps on both streams
    traffic(70, 80, 100);
    wait_clk(400);
    traffic(100, 100, 0);
    wait_clk(10);
    for (int k = 2; k < taps_count; k += 3) config_check(4, k);
    config_check(4, CONTROL_ADDR);
    for (int t = 1; t < tiles_count; t += 2) config_check(t, $urandom_range(TAPS - 1, 0));
  endtask

  task automatic run_saturation();
    start_up();

    // every coefficient to the negative rail in one update
    traffic(100, 100, 0);
    set_all_steps(15);
    tx_pattern = PATTERN_NEGATIVE;
    force_valid++;
    traffic(100, 100, 100, 0);
    wait_clk(40);
    traffic(100, 100, 0);
    force_valid--;
    wait_clk(10);
    config_check(0, 0);
    config_check(15, TAPS - 1);

    // both output rails with the largest partial sums
    tx_pattern = PATTERN_EXTREME;
    wait_clk(400);

    // positive rail, then bouncing between the rails
    tx_pattern = PATTERN_NEGATIVE;
    traffic(100, 100, 100, 100);
    wait_clk(30);
    traffic(100, 100, 0);
    wait_clk(10);
    config_check(5, 3);
    tx_pattern = PATTERN_RANDOM;
    traffic(100, 100, 100);
    wait_clk(200);

    // sat16 near the rails with smaller steps
    traffic(100, 100, 0);
    for (int t = 0; t < tiles_count; t++) config_write(t, CONTROL_ADDR, 16'(11 + t % 4));
    config_write(1, 1, 16'h7ff0);
    config_write(2, 2, 16'h8010);
    traffic(100, 100, 100);
    wait_clk(200);
    traffic(100, 100, 0);
    wait_clk(10);
    config_check(1, 1);
    config_check(2, 2);

    // ties: a lone coefficient of 8, 4, 12 or -8 in bits 15:4
    core_reset_pulse(13);
    wait_clk(10);
    settle_core_reset();
    config_write(0, 0, 16'h0080);
    config_write(5, 3, 16'h0040);
    config_write(10, 7, 16'h00c0);
    config_write(15, TAPS - 1, 16'hff80);
    traffic(100, 100, 0);
    wait_clk(300);
    traffic(80, 90, 0);
    wait_clk(300);
  endtask

  task automatic run_freeze();
    int snapshot [TILES][TAPS];
    int lags [4] = '{1, 18, 13, 0};
    start_up();
    traffic(100, 100, 0);
    load_random_config();
    for (int t = 0; t < tiles_count; t++) config_write(t, CONTROL_ADDR, 16'({t % 2 == 0, 4'((t * 5) % 16)}));
    config_write(LAG_TARGET, 0, 16'd31);
    snapshot = u_model.coef;
    traffic(100, 100, 100);
    wait_clk(400);
    for (int t = 0; t < tiles_count; t += 2)
      for (int k = 0; k < taps_count; k++)
        if (u_model.coef[t][k] != snapshot[t][k]) fail($sformatf("model: frozen tile %0d moved", t));
    traffic(100, 100, 0);
    wait_clk(10);
    for (int t = 0; t < tiles_count; t++) config_check(t, CONTROL_ADDR);
    for (int t = 0; t < tiles_count; t += 2) config_check(t, $urandom_range(TAPS - 1, 0));
    for (int k = 0; k < taps_count; k += 3) config_check(7, k);

    // the other half frozen, other steps and lags
    for (int t = 0; t < tiles_count; t++) config_write(t, CONTROL_ADDR, 16'({t % 2 == 1, 4'((t * 3 + 1) % 16)}));
    foreach (lags[i]) begin
      config_write(LAG_TARGET, 0, 16'(lags[i]));
      traffic(100, 100, 100);
      wait_clk(100);
      traffic(100, 100, 0);
      wait_clk(10);
      config_check($urandom_range(TILES - 1, 0), $urandom_range(TAPS - 1, 0));
    end
    for (int t = 1; t < tiles_count; t += 2) config_check(t, $urandom_range(TAPS - 1, 0));
    for (int k = 1; k < taps_count; k += 3) config_check(8, k);

    // every ERR_LAG, all tiles adapting from the reset coefficients
    core_reset_pulse(13);
    wait_clk(10);
    settle_core_reset();
    set_all_steps(4);
    traffic(100, 100, 100);
    for (int lag = 0; lag < 32; lag++) begin
      config_write(LAG_TARGET, 0, 16'(lag));
      wait_clk(24);
    end
    traffic(100, 100, 0);
    wait_clk(10);
    for (int k = 0; k < taps_count; k += 3) config_check(13, k);
  endtask

  // each run in a process of its own, which keeps every compiled body small
  bit run_known;

  function automatic bit chosen(string name);
    string test = "workload";
    void'($value$plusargs("test=%s", test));
    return test == name;
  endfunction

  initial begin
    $timeformat(-9, 1, " ns", 12);
    void'($value$plusargs("test=%s", test_name));
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    check_arithmetic();
    run_known = test_name inside {"workload", "latency", "converge", "ahb", "core_reset", "fabric_reset",
                                  "reset_race", "reset_minimum", "tx_quiet", "gaps", "saturation", "freeze"};
    if (!run_known) begin
      fail($sformatf("unknown test %s", test_name));
      $finish;
    end
  end

  initial if (chosen("workload")) begin run_workload(); finish_run(); end
  initial if (chosen("latency")) begin run_latency(); finish_run(); end
  initial if (chosen("converge")) begin run_converge(); finish_run(); end
  initial if (chosen("ahb")) begin run_ahb(); finish_run(); end
  initial if (chosen("core_reset")) begin run_core_reset(); finish_run(); end
  initial if (chosen("fabric_reset")) begin run_fabric_reset(); finish_run(); end
  initial if (chosen("reset_race")) begin run_reset_race(); finish_run(); end
  initial if (chosen("reset_minimum")) begin run_reset_minimum(); finish_run(); end
  initial if (chosen("tx_quiet")) begin run_tx_quiet(); finish_run(); end
  initial if (chosen("gaps")) begin run_gaps(); finish_run(); end
  initial if (chosen("saturation")) begin run_saturation(); finish_run(); end
  initial if (chosen("freeze")) begin run_freeze(); finish_run(); end

endmodule
