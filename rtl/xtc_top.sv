module xtc_top (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          tx_valid,
  input  logic [31:0]   tx_sym,
  input  logic          adc_valid,
  input  logic [79:0]   adc_data,
  input  logic          err_valid,
  input  logic [7:0]    err_sign,
  output logic          out_valid,
  output logic [95:0]   out_data,
  input  logic          hclk,
  input  logic          hresetn,
  input  logic          hsel,
  input  logic [11:0]   haddr,
  input  logic [1:0]    htrans,
  input  logic          hwrite,
  input  logic [2:0]    hsize,
  input  logic [31:0]   hwdata,
  input  logic          hready,
  output logic          hreadyout,
  output logic [31:0]   hrdata,
  output logic          hresp,
  input  logic          scan_en,
  input  logic          test_mode,
  input  logic [107:0]  scan_in,
  output logic [107:0]  scan_out
);

  logic [3:0]  reset_level1;

  logic        symbol_valid;
  logic [31:0] symbol_data;
  logic [7:0]  symbol_sign;
  logic        sample_valid;
  logic [79:0] sample_data;
  logic        sign_valid;
  logic [7:0]  sign_data;
  logic        sign_sample;
  logic [4:0]  err_lag;

  logic [95:0] tile_scan_in;

  logic [1:0]  column_sym_valid [4];
  logic [7:0]  column_sym_data [4];
  logic [1:0]  column_sgn_valid [4];
  logic [1:0]  column_sgn_data [4];
  logic        column_sgn_sample [4];

  logic [3:0]  row_err_valid;
  logic [7:0]  row_err_sign;
  logic [41:0] tile_psum [16];
  logic [3:0]  row_out_valid;

  logic [15:0] cfg_sel;
  logic [3:0]  cfg_write;
  logic [4:0]  cfg_addr [4];
  logic [15:0] cfg_wdata [4];
  logic [15:0] cfg_rdata [16];

  logic        busy;
  logic        done;
  logic        aborted;
  logic        core_not_ready;
  logic        core_reset;
  logic        rdata_load;
  logic        command_start;
  logic [10:0] command_next;
  logic [15:0] write_data;
  logic        clear_core_reset;
  logic        request;
  logic [10:0] hold_command;
  logic [15:0] hold_wdata;
  logic        core_ack;
  logic        core_ready;
  logic [15:0] core_rdata;

  // reset tree root
  xtc_top_reset u_reset (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .reset_level1 (reset_level1)
  );

  // west strip
  xtc_top_input u_west_input (
    .clk          (clk),
    .reset_level1 (reset_level1[0]),
    .tx_valid     (tx_valid),
    .tx_sym       (tx_sym),
    .adc_valid    (adc_valid),
    .adc_data     (adc_data),
    .symbol_valid (symbol_valid),
    .symbol_data  (symbol_data),
    .sample_valid (sample_valid),
    .sample_data  (sample_data)
  );

  for (genvar p = 0; p < 4; p++) begin : g_pair_sign
    assign symbol_sign[2*p] = symbol_data[8*p + 3];
    assign symbol_sign[2*p + 1] = symbol_data[8*p + 7];
  end

  xtc_top_sign_delay u_west_sign_delay (
    .clk          (clk),
    .reset_level1 (reset_level1[1]),
    .symbol_valid (symbol_valid),
    .symbol_sign  (symbol_sign),
    .sample_valid (sample_valid),
    .err_lag      (err_lag),
    .sign_valid   (sign_valid),
    .sign_data    (sign_data),
    .sign_sample  (sign_sample)
  );

  // column channels
  for (genvar a = 0; a < 4; a++) begin : g_column
    xtc_top_column u_channel_column (
      .clk          (clk),
      .reset_level1 (reset_level1[a]),
      .symbol_valid (symbol_valid),
      .symbol_data  (symbol_data[8*a +: 8]),
      .sign_valid   (sign_valid),
      .sign_data    (sign_data[2*a +: 2]),
      .sign_sample  (sign_sample),
      .sym_valid    (column_sym_valid[a]),
      .sym_data     (column_sym_data[a]),
      .sgn_valid    (column_sgn_valid[a]),
      .sgn_data     (column_sgn_data[a]),
      .sgn_sample   (column_sgn_sample[a])
    );
  end

  // east strip, error signs
  xtc_top_error u_east_error (
    .clk          (clk),
    .reset_level1 (reset_level1[2]),
    .err_valid    (err_valid),
    .err_sign     (err_sign),
    .row_valid    (row_err_valid),
    .row_sign     (row_err_sign)
  );

  // rows, alignment in the channels and the sum in the east strip
  for (genvar v = 0; v < 4; v++) begin : g_row
    logic        aligned_valid;
    logic [19:0] aligned_data;
    logic [41:0] row_psum [4];

    xtc_top_adc_align u_channel_adc_align (
      .clk           (clk),
      .reset_level1  (reset_level1[v]),
      .scan_en       (scan_en),
      .sample_valid  (sample_valid),
      .sample_data   (sample_data[20*v +: 20]),
      .aligned_valid (aligned_valid),
      .aligned_data  (aligned_data)
    );

    for (genvar a = 0; a < 4; a++) begin : g_tile_psum
      assign row_psum[a] = tile_psum[4*v + a];
    end

    xtc_top_row_sum u_east_row_sum (
      .clk           (clk),
      .reset_level1  (reset_level1[v]),
      .scan_en       (scan_en),
      .psum          (row_psum),
      .aligned_valid (aligned_valid),
      .aligned_data  (aligned_data),
      .out_valid     (row_out_valid[v]),
      .out_data      (out_data[24*v +: 24])
    );
  end

  // every row carries the same valid
  assign out_valid = row_out_valid[0];

  // Scan data reaches the tiles only while shifting, so that the scan-in
  // wires across the array stay still in functional mode.
  assign tile_scan_in = scan_in[95:0] & {96{scan_en}};

  // tile t = 4v + a: victim row v, aggressor column a
  for (genvar v = 0; v < 4; v++) begin : g_victim
    for (genvar a = 0; a < 4; a++) begin : g_aggressor
      xtc_tile u_tile (
        .clk        (clk),
        .rst        (reset_level1[v]),
        .sym_valid  (column_sym_valid[a]),
        .sym_data   (column_sym_data[a]),
        .sgn_valid  (column_sgn_valid[a]),
        .sgn_data   (column_sgn_data[a]),
        .sgn_sample (column_sgn_sample[a]),
        .err_valid  (row_err_valid[v]),
        .err_sign   (row_err_sign[2*v +: 2]),
        .psum       (tile_psum[4*v + a]),
        .cfg_sel    (cfg_sel[4*v + a]),
        .cfg_write  (cfg_write[a]),
        .cfg_addr   (cfg_addr[a]),
        .cfg_wdata  (cfg_wdata[a]),
        .cfg_rdata  (cfg_rdata[4*v + a]),
        .scan_en    (scan_en),
        .test_mode  (test_mode),
        .scan_in    (tile_scan_in[6*(4*v + a) +: 6]),
        .scan_out   (scan_out[6*(4*v + a) +: 6])
      );
    end
  end

  // the top's own chains are stitched by the flow
  assign scan_out[107:96] = '0;

  // north strip
  xtc_top_ahb u_north_ahb (
    .hclk             (hclk),
    .hresetn          (hresetn),
    .scan_en          (scan_en),
    .hsel             (hsel),
    .haddr            (haddr),
    .htrans           (htrans),
    .hwrite           (hwrite),
    .hsize            (hsize),
    .hwdata           (hwdata),
    .hready           (hready),
    .hreadyout        (hreadyout),
    .hrdata           (hrdata),
    .hresp            (hresp),
    .busy             (busy),
    .done             (done),
    .aborted          (aborted),
    .core_not_ready   (core_not_ready),
    .core_reset       (core_reset),
    .rdata_load       (rdata_load),
    .core_rdata       (core_rdata),
    .command_start    (command_start),
    .command_next     (command_next),
    .write_data       (write_data),
    .clear_core_reset (clear_core_reset)
  );

  xtc_top_mailbox_fabric u_north_mailbox (
    .hclk             (hclk),
    .hresetn          (hresetn),
    .rst_n            (rst_n),
    .test_mode        (test_mode),
    .command_start    (command_start),
    .command_next     (command_next),
    .write_data       (write_data),
    .clear_core_reset (clear_core_reset),
    .core_ack         (core_ack),
    .core_ready       (core_ready),
    .request          (request),
    .hold_command     (hold_command),
    .hold_wdata       (hold_wdata),
    .busy             (busy),
    .done             (done),
    .aborted          (aborted),
    .core_not_ready   (core_not_ready),
    .core_reset       (core_reset),
    .rdata_load       (rdata_load)
  );

  xtc_top_core_control u_north_control (
    .clk                 (clk),
    .reset_level1        (reset_level1[3]),
    .column_reset_level1 (reset_level1),
    .scan_en             (scan_en),
    .request             (request),
    .hold_command        (hold_command),
    .hold_wdata          (hold_wdata),
    .ack                 (core_ack),
    .ready               (core_ready),
    .core_rdata          (core_rdata),
    .err_lag             (err_lag),
    .cfg_rdata           (cfg_rdata),
    .cfg_sel             (cfg_sel),
    .cfg_write           (cfg_write),
    .cfg_addr            (cfg_addr),
    .cfg_wdata           (cfg_wdata)
  );

endmodule
