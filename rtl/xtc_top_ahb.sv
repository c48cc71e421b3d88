module xtc_top_ahb (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        scan_en,
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic [31:0] hrdata,
  output logic        hresp,
  input  logic        busy,
  input  logic        done,
  input  logic        aborted,
  input  logic        core_not_ready,
  input  logic        core_reset,
  input  logic        rdata_load,
  input  logic [15:0] core_rdata,
  output logic        command_start,
  output logic [10:0] command_next,
  output logic [15:0] write_data,
  output logic        clear_core_reset
);

  localparam logic [1:0] MB_CMD = 2'd0;
  localparam logic [1:0] MB_WDATA = 2'd1;
  localparam logic [1:0] MB_RDATA = 2'd2;
  localparam logic [1:0] MB_STATUS = 2'd3;

  logic        transfer;
  logic        address_error;
  logic        command_write;
  logic        data_valid;
  logic        data_write;
  logic [1:0]  data_address;
  logic        data_address_error;
  logic        response_ready;
  logic        response_error;
  logic        command_wait;
  logic        target_error;
  logic        command_error;
  logic        write_accept;
  logic        read_accept;
  logic        wdata_write;
  logic [10:0] mb_cmd;
  logic [15:0] mb_rdata;
  logic        cmd_clock;
  logic        wdata_clock;
  logic        rdata_clock;

  // address phase
  assign transfer = hsel & hready & htrans[1];
  assign address_error = (hsize != 3'b010)
                       | (haddr[1:0] != 2'b00)
                       | (haddr[11:4] != 8'b0)
                       | (hwrite & (haddr[3:2] == MB_RDATA));
  assign command_write = hwrite & (haddr[3:2] == MB_CMD);

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      data_valid <= 1'b0;
      data_write <= 1'b0;
      data_address <= 2'b0;
      data_address_error <= 1'b0;
    end else if (hready) begin
      data_valid <= transfer;
      data_write <= hwrite;
      data_address <= haddr[3:2];
      data_address_error <= address_error;
    end
  end

  // response
  // A write of MB_CMD waits one cycle, so that its TARGET check reads hwdata
  // from a register edge rather than through to hreadyout and hresp.
  assign target_error = hwdata[12] & (hwdata[11:8] != 4'b0);
  assign command_error = busy | core_not_ready | target_error;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      response_ready <= 1'b1;
      response_error <= 1'b0;
      command_wait <= 1'b0;
    end else if (command_wait) begin
      response_ready <= ~command_error;
      response_error <= command_error;
      command_wait <= 1'b0;
    end else if (!response_ready) begin
      response_ready <= 1'b1;
      response_error <= 1'b1;
    end else if (transfer && address_error) begin
      response_ready <= 1'b0;
      response_error <= 1'b1;
    end else if (transfer && command_write) begin
      response_ready <= 1'b0;
      response_error <= 1'b0;
      command_wait <= 1'b1;
    end else begin
      response_ready <= 1'b1;
      response_error <= 1'b0;
    end
  end

  assign hreadyout = response_ready;
  assign hresp = response_error;

  assign write_accept = hresetn
                      & data_valid
                      & data_write
                      & ~data_address_error;
  assign read_accept = data_valid
                     & ~data_write
                     & ~data_address_error;

  assign command_start = hresetn & command_wait & ~command_error;
  assign wdata_write = write_accept & (data_address == MB_WDATA);
  assign clear_core_reset = write_accept & (data_address == MB_STATUS) & hwdata[4];
  assign command_next = {hwdata[16], hwdata[12:8], hwdata[4:0]};

  // registers
  xtc_clock_gate u_cmd_clock_gate (
    .clk       (hclk),
    .enable    (command_start | ~hresetn),
    .scan_en   (scan_en),
    .gated_clk (cmd_clock)
  );

  always_ff @(posedge cmd_clock) begin
    if (!hresetn) begin
      mb_cmd <= '0;
    end else begin
      mb_cmd <= command_next;
    end
  end

  xtc_clock_gate u_wdata_clock_gate (
    .clk       (hclk),
    .enable    (wdata_write | ~hresetn),
    .scan_en   (scan_en),
    .gated_clk (wdata_clock)
  );

  always_ff @(posedge wdata_clock) begin
    if (!hresetn) begin
      write_data <= '0;
    end else begin
      write_data <= hwdata[15:0];
    end
  end

  xtc_clock_gate u_rdata_clock_gate (
    .clk       (hclk),
    .enable    (rdata_load | ~hresetn),
    .scan_en   (scan_en),
    .gated_clk (rdata_clock)
  );

  always_ff @(posedge rdata_clock) begin
    if (!hresetn) begin
      mb_rdata <= '0;
    end else begin
      mb_rdata <= core_rdata;
    end
  end

  // read data
  always_comb begin
    hrdata = '0;
    if (read_accept) begin
      case (data_address)
        MB_CMD:    hrdata = {15'b0, mb_cmd[10], 3'b0, mb_cmd[9:5], 3'b0, mb_cmd[4:0]};
        MB_WDATA:  hrdata = {16'b0, write_data};
        MB_RDATA:  hrdata = {16'b0, mb_rdata};
        MB_STATUS: hrdata = {27'b0, core_reset, core_not_ready, aborted, done, busy};
        default:   hrdata = '0;
      endcase
    end
  end

endmodule
