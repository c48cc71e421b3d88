module xtc_top_core_control (
  input  logic        clk,
  input  logic        reset_level1,
  input  logic [3:0]  column_reset_level1,
  input  logic        scan_en,
  input  logic        request,
  input  logic [10:0] hold_command,
  input  logic [15:0] hold_wdata,
  output logic        ack,
  output logic        ready,
  output logic [15:0] core_rdata,
  output logic [4:0]  err_lag,
  input  logic [15:0] cfg_rdata [16],
  output logic [15:0] cfg_sel,
  output logic [3:0]  cfg_write,
  output logic [4:0]  cfg_addr [4],
  output logic [15:0] cfg_wdata [4]
);

  localparam logic [4:0] LAG_TARGET = 5'd16;
  localparam int FINISH_STEP = 5;

  logic        reset;
  logic        request_seen;
  logic        start;
  logic        finish;
  logic        active;
  logic [2:0]  step;
  logic [3:0]  issue;
  logic        command_write;
  logic [4:0]  command_address;
  logic [15:0] command_wdata;
  logic [15:0] tile_select;
  logic [3:0]  column_select;
  logic        lag_select;
  logic [15:0] column_rdata [4];
  logic [15:0] selected_rdata;

  xtc_top_reset_group #(.COPIES(1)) u_reset_group (
    .clk          (clk),
    .reset_level1 (reset_level1),
    .reset        (reset)
  );

  xtc_sync #(.STAGES(3)) u_request_sync (
    .clk      (clk),
    .async_in (request),
    .sync_out (request_seen)
  );

  // handshake and sequence
  assign start = ready & request_seen & ~ack & ~active;
  assign finish = active & (step == 3'(FINISH_STEP));

  always_ff @(posedge clk) begin
    if (reset) begin
      ready <= 1'b0;
      ack <= 1'b0;
      active <= 1'b0;
      step <= '0;
      issue <= '0;
    end else begin
      if (!request_seen) begin
        ready <= 1'b1;
      end
      if (!request_seen) begin
        ack <= 1'b0;
      end else if (finish) begin
        ack <= 1'b1;
      end
      if (start) begin
        active <= 1'b1;
      end else if (finish) begin
        active <= 1'b0;
      end
      if (start) begin
        step <= '0;
      end else if (active) begin
        step <= step + 3'd1;
      end
      issue <= {4{start}};
    end
  end

  // command capture from the holding registers, stable while the request is high
  always_ff @(posedge clk) begin
    if (start) begin
      command_write <= hold_command[10];
      command_address <= hold_command[4:0];
      command_wdata <= hold_wdata;
      for (int t = 0; t < 16; t++) begin
        tile_select[t] <= (hold_command[9:5] == 5'(t));
      end
      for (int a = 0; a < 4; a++) begin
        column_select[a] <= ~hold_command[9] & (hold_command[6:5] == 2'(a));
      end
      lag_select <= (hold_command[9:5] == LAG_TARGET) & (hold_command[4:0] == 5'd0);
    end
  end

  // ERR_LAG
  always_ff @(posedge clk) begin
    if (reset) begin
      err_lag <= '0;
    end else if (issue[0] & command_write & lag_select) begin
      err_lag <= command_wdata[4:0];
    end
  end

  // configuration bus, one set per column
  for (genvar a = 0; a < 4; a++) begin : g_column
    logic [3:0]  column_sel;
    logic [15:0] column_tile_rdata [4];

    for (genvar v = 0; v < 4; v++) begin : g_row
      assign column_tile_rdata[v] = cfg_rdata[4*v + a];
      assign cfg_sel[4*v + a] = column_sel[v];
    end

    xtc_top_cfg_column u_cfg_column (
      .clk             (clk),
      .reset_level1    (column_reset_level1[a]),
      .scan_en         (scan_en),
      .issue           (issue[a]),
      .tile_select     ({tile_select[12 + a], tile_select[8 + a], tile_select[4 + a], tile_select[a]}),
      .command_write   (command_write),
      .command_address (command_address),
      .command_wdata   (command_wdata),
      .tile_rdata      (column_tile_rdata),
      .cfg_sel         (column_sel),
      .cfg_write       (cfg_write[a]),
      .cfg_addr        (cfg_addr[a]),
      .cfg_wdata       (cfg_wdata[a]),
      .column_rdata    (column_rdata[a])
    );
  end

  // read data, held while the acknowledge is high
  // the tile read data is sampled one cycle after its earliest load. the
  // tiles hold it until the next read, so the margin costs only mailbox latency
  always_comb begin
    selected_rdata = {11'b0, err_lag & {5{lag_select}}};
    for (int a = 0; a < 4; a++) begin
      selected_rdata = selected_rdata | (column_rdata[a] & {16{column_select[a]}});
    end
  end

  always_ff @(posedge clk) begin
    if (finish & ~command_write) begin
      core_rdata <= selected_rdata;
    end
  end

endmodule
