module xtc_tile_config #(
  parameter int TAPS       = 28,
  parameter int GROUP_TAPS = 14,
  parameter int GROUPS     = 2,
  parameter int MASK_TAPS  = 7,
  parameter int MASKS      = 4
) (
  input  logic              clk,
  input  logic              scan_en,
  input  logic              read_reset,
  input  logic [GROUPS-1:0] control_reset,
  input  logic [GROUPS-1:0] data_reset,
  input  logic              cfg_sel,
  input  logic              cfg_write,
  input  logic [4:0]        cfg_addr,
  input  logic [15:0]       cfg_wdata,
  input  logic [15:0]       coefficient [TAPS],
  output logic [TAPS-1:0]   write,
  output logic [15:0]       write_data  [GROUPS],
  output logic [15:0]       step_mask   [MASKS],
  output logic [GROUPS-1:0] freeze,
  output logic [15:0]       cfg_rdata
);

  localparam logic [4:0] CONTROL_ADDRESS = 5'd31;
  localparam logic [3:0] STEP_RESET      = 4'd4;

  logic [GROUPS-1:0] write_select;
  logic [4:0]        address [GROUPS];
  logic [4:0]        control [GROUPS];
  logic              bus_clk;
  logic              read;
  logic              read_clk;
  logic [15:0]       read_data;

  // bus copies, one a group of taps
  xtc_clock_gate u_bus_gate (
    .clk       (clk),
    .enable    (cfg_sel | read_reset),
    .scan_en   (scan_en),
    .gated_clk (bus_clk)
  );

  for (genvar g = 0; g < GROUPS; g++) begin : group
    logic        selected;
    logic        writing;
    logic [4:0]  stored_address;
    logic [15:0] stored_data;
    logic [3:0]  step;
    logic        frozen;
    logic        control_write;
    logic        control_clk;

    always_ff @(posedge clk) begin
      if (control_reset[g]) begin
        selected <= 1'b0;
      end else begin
        selected <= cfg_sel;
      end
    end

    always_ff @(posedge bus_clk) begin
      writing        <= cfg_write;
      stored_address <= cfg_addr;
      stored_data    <= cfg_wdata;
    end

    assign write_select[g] = selected & writing;
    assign address[g]      = stored_address;

    // a reset loads zero through the write path of every coefficient
    assign write_data[g] = stored_data & ~{16{data_reset[g]}};

    // control word
    assign control_write = write_select[g] & (stored_address == CONTROL_ADDRESS);

    xtc_clock_gate u_control_gate (
      .clk       (clk),
      .enable    (control_write | control_reset[g]),
      .scan_en   (scan_en),
      .gated_clk (control_clk)
    );

    always_ff @(posedge control_clk) begin
      if (control_reset[g]) begin
        step   <= STEP_RESET;
        frozen <= 1'b1;
      end else begin
        step   <= stored_data[3:0];
        frozen <= stored_data[4];
      end
    end

    assign control[g] = {frozen, step};
    assign freeze[g]  = frozen;

    // Bits STEP and up of the step mask, decoded at the write and copied
    // every MASK_TAPS taps, because the mask reaches every bit of the bank.
    for (genvar m = 0; m < MASKS; m++) begin : mask
      if (m * MASK_TAPS / GROUP_TAPS == g) begin : copy
        logic [15:0] stored_mask;

        always_ff @(posedge control_clk) begin
          if (control_reset[g]) begin
            stored_mask <= 16'hffff << STEP_RESET;
          end else begin
            stored_mask <= 16'hffff << stored_data[3:0];
          end
        end

        assign step_mask[m] = stored_mask;
      end
    end
  end

  // coefficient writes
  for (genvar k = 0; k < TAPS; k++) begin : tap
    localparam int G = k / GROUP_TAPS;

    assign write[k] = write_select[G] & (address[G] == 5'(k));
  end

  // read back
  always_comb begin
    read_data = '0;
    for (int k = 0; k < TAPS; k++) begin
      if (address[k / GROUP_TAPS] == 5'(k)) begin
        read_data = read_data | coefficient[k];
      end
    end
    if (address[0] == CONTROL_ADDRESS) begin
      read_data = read_data | 16'(control[0]);
    end
  end

  assign read = group[0].selected & ~group[0].writing;

  xtc_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (read | read_reset),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (read_reset) begin
      cfg_rdata <= '0;
    end else begin
      cfg_rdata <= read_data;
    end
  end

endmodule
