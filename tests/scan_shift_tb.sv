module scan_shift_tb;

  import scan_shift_pkg::*;

  localparam int MAX_LENGTH = 250;
  localparam int FLUSH = MAX_LENGTH + 50;
  localparam int PATTERN = 2 * MAX_LENGTH;

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  logic [PATTERN-1:0] pattern [CHAINS];
  logic idle [CHAINS];
  int length [CHAINS];
  int mismatches [CHAINS];
  int failures = 0;

  scan_shift_dut dut (
    .clk(clk),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // shift clock, 4.0 ns
  always #2 clk = ~clk;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int index = 0; index < PATTERN; index++) begin
        pattern[chain][index] = 1'($urandom);
      end
      // The first bit is a one, so that its arrival after the flush of zeros
      // gives the chain's length.
      pattern[chain][0] = 1'b1;
      length[chain] = -1;
      mismatches[chain] = 0;
    end

    // flush with zeros
    repeat (FLUSH) @(negedge clk);
    for (int chain = 0; chain < CHAINS; chain++) begin
      idle[chain] = scan_out[chain];
      if ($isunknown(scan_out[chain])) begin
        $display("chain %0d: scan_out is %b after %0d shifts of zeros", chain, scan_out[chain], FLUSH);
        failures++;
      end
    end

    // A bit given in one cycle shows at scan_out after as many cycles as the
    // chain has flops, inverted if the chain inverts an odd number of times.
    for (int cycle = 0; cycle < PATTERN + MAX_LENGTH + 1; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (length[chain] < 0 && scan_out[chain] !== idle[chain]) begin
          length[chain] = cycle;
        end
        if (length[chain] >= 0 && cycle - length[chain] < PATTERN) begin
          if (scan_out[chain] !== (pattern[chain][cycle - length[chain]] ^ idle[chain])) begin
            mismatches[chain]++;
          end
        end
      end
      scan_in = '0;
      if (cycle < PATTERN) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          scan_in[chain] = pattern[chain][cycle];
        end
      end
      @(negedge clk);
    end

    // results
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, %s, %0d mismatches", chain, length[chain],
               idle[chain] ? "inverting" : "not inverting", mismatches[chain]);
      if (length[chain] < 1 || length[chain] > MAX_LENGTH) begin
        $display("chain %0d: no pattern seen at scan_out within %0d flops", chain, MAX_LENGTH);
        failures++;
      end else if (EXPECTED[chain] > 0 && length[chain] != EXPECTED[chain]) begin
        $display("chain %0d: %0d flops shifted, %0d traced in the netlist", chain, length[chain], EXPECTED[chain]);
        failures++;
      end
      if (mismatches[chain] != 0) begin
        failures++;
      end
    end
    if (failures != 0) begin
      $error("SCAN SHIFT FAIL: %0d faults", failures);
    end else begin
      $display("SCAN SHIFT PASS: %0d chains", CHAINS);
    end
    $finish;
  end

endmodule
