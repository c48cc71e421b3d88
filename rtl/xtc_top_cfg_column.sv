module xtc_top_cfg_column (
  input  logic        clk,
  input  logic        reset_level1,
  input  logic        scan_en,
  input  logic        issue,
  input  logic [3:0]  tile_select,
  input  logic        command_write,
  input  logic [4:0]  command_address,
  input  logic [15:0] command_wdata,
  input  logic [15:0] tile_rdata [4],
  output logic [3:0]  cfg_sel,
  output logic        cfg_write,
  output logic [4:0]  cfg_addr,
  output logic [15:0] cfg_wdata,
  output logic [15:0] column_rdata
);

  logic       reset;
  logic       bus_clock;
  logic [3:0] row_select_low;
  logic [3:0] row_select_high;

  xtc_top_reset_group #(.COPIES(1)) u_reset_group (
    .clk          (clk),
    .reset_level1 (reset_level1),
    .reset        (reset)
  );

  // one-cycle select per tile of the column
  always_ff @(posedge clk) begin
    if (reset) begin
      cfg_sel <= '0;
    end else begin
      cfg_sel <= tile_select & {4{issue}};
    end
  end

  xtc_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (issue | reset),
    .scan_en   (scan_en),
    .gated_clk (bus_clock)
  );

  // the row select is held twice, one copy for each byte of the read data,
  // because one register fed 26 loads after routing
  always_ff @(posedge bus_clock) begin
    if (reset) begin
      row_select_low  <= '0;
      row_select_high <= '0;
    end else begin
      row_select_low  <= tile_select;
      row_select_high <= tile_select;
    end
    cfg_write <= command_write;
    cfg_addr <= command_address;
    cfg_wdata <= command_wdata;
  end

  // tile read data, one row at a time
  always_ff @(posedge clk) begin
    column_rdata[7:0] <= ({8{row_select_low[0]}} & tile_rdata[0][7:0])
                       | ({8{row_select_low[1]}} & tile_rdata[1][7:0])
                       | ({8{row_select_low[2]}} & tile_rdata[2][7:0])
                       | ({8{row_select_low[3]}} & tile_rdata[3][7:0]);
    column_rdata[15:8] <= ({8{row_select_high[0]}} & tile_rdata[0][15:8])
                        | ({8{row_select_high[1]}} & tile_rdata[1][15:8])
                        | ({8{row_select_high[2]}} & tile_rdata[2][15:8])
                        | ({8{row_select_high[3]}} & tile_rdata[3][15:8]);
  end

endmodule
