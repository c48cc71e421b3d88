// Order of the two resets at power-up, against the interface, section
// Mailbox: CORE_RESET reads 1 after every core reset, the power-up reset
// among them, until software clears it with the core ready, whatever fabric
// resets come in between; a fabric reset alone leaves it at 0.
//
// Case 1: power-up with rst_n released, and the core ready, before hresetn
// is released. Case 2: a fabric reset alone after CORE_RESET was cleared.
// The run ends with RESET ORDER PASS or RESET ORDER FAIL.
`timescale 1ns/1ps
module xtc_reset_order_tb;

  localparam logic [11:0] MB_STATUS = 12'h00c;

  logic          clk = 1'b0;
  logic          hclk = 1'b0;
  logic          rst_n = 1'b0;
  logic          hresetn = 1'b0;
  logic          hsel = 1'b0;
  logic [11:0]   haddr = '0;
  logic [1:0]    htrans = 2'b00;
  logic          hwrite = 1'b0;
  logic [31:0]   hwdata = '0;
  logic          hreadyout;
  logic [31:0]   hrdata;
  logic          hresp;
  logic          out_valid;
  logic [95:0]   out_data;
  logic [107:0]  scan_out;
  int            errors = 0;

  always #0.5 clk = ~clk;
  always #1.985 hclk = ~hclk;

  xtc_top dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .tx_valid  (1'b0),
    .tx_sym    (32'b0),
    .adc_valid (1'b0),
    .adc_data  (80'b0),
    .err_valid (1'b0),
    .err_sign  (8'b0),
    .out_valid (out_valid),
    .out_data  (out_data),
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (3'b010),
    .hwdata    (hwdata),
    .hready    (hreadyout),
    .hreadyout (hreadyout),
    .hrdata    (hrdata),
    .hresp     (hresp),
    .scan_en   (1'b0),
    .test_mode (1'b0),
    .scan_in   (108'b0),
    .scan_out  (scan_out)
  );

  // one transfer, driven at falling edges of hclk; the data phase ends at
  // the first rising edge with hreadyout high
  task automatic transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                          output logic [31:0] rdata);
    @(negedge hclk);
    while (!hreadyout) @(negedge hclk);
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = address;
    hwrite = write;
    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = data;
    while (!hreadyout) @(negedge hclk);
    rdata = hrdata;
    @(posedge hclk);
  endtask

  task automatic read_status(output logic [31:0] status);
    transfer(1'b0, MB_STATUS, 32'b0, status);
  endtask

  // polls MB_STATUS until BUSY reads 0 and CORE_NOT_READY reads 0
  task automatic wait_settled(output logic [31:0] status);
    int polls = 0;
    do begin
      read_status(status);
      polls++;
    end while ((status[0] !== 1'b0 || status[3] !== 1'b0) && polls < 200);
    if (polls >= 200) begin
      $display("RESET ORDER FAIL: MB_STATUS %h after 200 polls", status);
      errors++;
    end
  endtask

  task automatic expect_status(input logic [31:0] status, input logic [31:0] expected, input string what);
    if (status !== expected) begin
      $display("RESET ORDER FAIL: MB_STATUS %h %s, expected %h", status, what, expected);
      errors++;
    end else begin
      $display("MB_STATUS %h %s", status, what);
    end
  endtask

  initial begin
    logic [31:0] status;
    logic [31:0] unused;
    // case 1: both resets low at power-up, rst_n released first
    repeat (8) @(posedge hclk);
    #0.3 rst_n = 1'b1;
    repeat (100) @(posedge hclk);
    @(negedge hclk);
    hresetn = 1'b1;
    wait_settled(status);
    expect_status(status, 32'h10, "after power-up with rst_n released before hresetn");
    transfer(1'b1, MB_STATUS, 32'h10, unused);
    read_status(status);
    expect_status(status, 32'h00, "after CORE_RESET is cleared with the core ready");
    // case 2: a fabric reset alone
    @(negedge hclk);
    hresetn = 1'b0;
    repeat (3) @(negedge hclk);
    hresetn = 1'b1;
    wait_settled(status);
    expect_status(status, 32'h00, "after a fabric reset alone");
    if (errors == 0) $display("RESET ORDER PASS");
    else $display("RESET ORDER FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #20000;
    $display("RESET ORDER FAIL: time-out");
    $finish;
  end

endmodule
