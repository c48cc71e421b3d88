// Port activity of one tile and of the top on a bench run, written as VCD
// files for the router's power pricing. Bound into xtc_tile and xtc_top
// beside the bench; only the instance named by the plusargs writes.
//   +power_vcd_tile=FILE +power_vcd_tile_path=xtc_tb.dut.g_victim[0].g_aggressor[0].u_tile
//   +power_vcd_top=FILE +power_vcd_from_ns=T +power_vcd_to_ns=T
module xtc_power_vcd #(
  parameter int    PORTS = 1,
  parameter int    TOTAL = 1,
  parameter string NAMES [20] = '{default: ""},
  parameter int    WIDTHS [20] = '{default: 0},
  parameter string LEVEL = "top"
) (
  input logic [TOTAL-1:0] ports
);

  int          file = 0;
  real         from_ns = 0.0;
  real         to_ns = 1.0e9;
  bit          started = 1'b0;
  longint      written = -1;
  logic [TOTAL-1:0] last;

  function automatic string code(int index);
    return $sformatf("p%0d", index);
  endfunction

  function automatic string bits(logic [TOTAL-1:0] value, int low, int width);
    string text = "";
    for (int b = width - 1; b >= 0; b--) begin
      text = {text, value[low + b] === 1'b1 ? "1" : value[low + b] === 1'b0 ? "0" : "x"};
    end
    return text;
  endfunction

  task automatic put_all(logic [TOTAL-1:0] value, bit every);
    int low = 0;
    for (int i = PORTS - 1; i >= 0; i--) begin
      if (every || bits(value, low, WIDTHS[i]) != bits(last, low, WIDTHS[i])) begin
        if (WIDTHS[i] == 1) begin
          $fwrite(file, "%s%s\n", bits(value, low, 1), code(i));
        end else begin
          $fwrite(file, "b%s %s\n", bits(value, low, WIDTHS[i]), code(i));
        end
      end
      low += WIDTHS[i];
    end
  endtask

  initial begin
    string path;
    string wanted;
    void'($value$plusargs("power_vcd_from_ns=%f", from_ns));
    void'($value$plusargs("power_vcd_to_ns=%f", to_ns));
    if (LEVEL == "tile") begin
      // %m names the initial block below this instance
      string here = $sformatf("%m");
      if ($value$plusargs("power_vcd_tile=%s", path) && $value$plusargs("power_vcd_tile_path=%s", wanted)) begin
        wanted = {wanted, ".u_power_vcd.u_writer."};
        if (here.len() > wanted.len() && here.substr(0, wanted.len() - 1) == wanted) begin
          file = $fopen(path, "w");
        end
      end
    end else if ($value$plusargs("power_vcd_top=%s", path)) begin
      file = $fopen(path, "w");
    end
    if (file != 0) begin
      $fwrite(file, "$timescale 1ps $end\n$scope module %s $end\n", LEVEL);
      for (int i = 0; i < PORTS; i++) begin
        if (WIDTHS[i] == 1) begin
          $fwrite(file, "$var wire 1 %s %s $end\n", code(i), NAMES[i]);
        end else begin
          $fwrite(file, "$var wire %0d %s %s [%0d:0] $end\n", WIDTHS[i], code(i), NAMES[i], WIDTHS[i] - 1);
        end
      end
      $fwrite(file, "$upscope $end\n$enddefinitions $end\n");
    end
  end

  // The first port is the clock. Each of its edges is written as it comes,
  // and the other ports 1 ps after a rising edge, once the registers that
  // drive them have taken their new values.
  task automatic put_time();
    longint stamp;
    real    now;
    // $realtime taken straight into the product reads whole ns here
    now = $realtime;
    stamp = longint'(now * 1000.0);
    if (stamp != written) begin
      $fwrite(file, "#%0d\n", stamp);
      written = stamp;
    end
  endtask

  always @(posedge ports[TOTAL-1] or negedge ports[TOTAL-1]) begin
    if (file != 0 && $realtime >= from_ns && $realtime <= to_ns) begin
      put_time();
      if (!started) begin
        $fwrite(file, "$dumpvars\n");
        put_all(ports, 1'b1);
        $fwrite(file, "$end\n");
        started = 1'b1;
        last = ports;
      end else begin
        put_all(ports, 1'b0);
        last = ports;
        if (ports[TOTAL-1] === 1'b1) begin
          #0.001;
          put_time();
          put_all(ports, 1'b0);
          last = ports;
        end
      end
    end
    if (file != 0 && $realtime > to_ns) begin
      $fclose(file);
      file = 0;
    end
  end

  final if (file != 0) $fclose(file);

endmodule

module xtc_power_vcd_tile (
  input logic        clk,
  input logic        rst,
  input logic [1:0]  sym_valid,
  input logic [7:0]  sym_data,
  input logic [1:0]  sgn_valid,
  input logic [1:0]  sgn_data,
  input logic        sgn_sample,
  input logic        err_valid,
  input logic [1:0]  err_sign,
  input logic        cfg_sel,
  input logic        cfg_write,
  input logic [4:0]  cfg_addr,
  input logic [15:0] cfg_wdata,
  input logic        scan_en,
  input logic        test_mode,
  input logic [5:0]  scan_in
);

  xtc_power_vcd #(
    .PORTS  (16),
    .TOTAL  (51),
    .NAMES  ('{"clk", "rst", "sym_valid", "sym_data", "sgn_valid", "sgn_data", "sgn_sample", "err_valid",
               "err_sign", "cfg_sel", "cfg_write", "cfg_addr", "cfg_wdata", "scan_en", "test_mode", "scan_in", "", "", "", ""}),
    .WIDTHS ('{1, 1, 2, 8, 2, 2, 1, 1, 2, 1, 1, 5, 16, 1, 1, 6, 0, 0, 0, 0}),
    .LEVEL  ("tile")
  ) u_writer (
    .ports ({clk, rst, sym_valid, sym_data, sgn_valid, sgn_data, sgn_sample, err_valid,
             err_sign, cfg_sel, cfg_write, cfg_addr, cfg_wdata, scan_en, test_mode, scan_in})
  );

endmodule

module xtc_power_vcd_top (
  input logic          clk,
  input logic          rst_n,
  input logic          tx_valid,
  input logic [31:0]   tx_sym,
  input logic          adc_valid,
  input logic [79:0]   adc_data,
  input logic          err_valid,
  input logic [7:0]    err_sign,
  input logic          hclk,
  input logic          hresetn,
  input logic          hsel,
  input logic [11:0]   haddr,
  input logic [1:0]    htrans,
  input logic          hwrite,
  input logic [2:0]    hsize,
  input logic [31:0]   hwdata,
  input logic          hready,
  input logic          scan_en,
  input logic          test_mode,
  input logic [107:0]  scan_in
);

  xtc_power_vcd #(
    .PORTS  (20),
    .TOTAL  (289),
    .NAMES  ('{"clk", "rst_n", "tx_valid", "tx_sym", "adc_valid", "adc_data", "err_valid", "err_sign", "hclk",
               "hresetn", "hsel", "haddr", "htrans", "hwrite", "hsize", "hwdata", "hready", "scan_en",
               "test_mode", "scan_in"}),
    .WIDTHS ('{1, 1, 1, 32, 1, 80, 1, 8, 1, 1, 1, 12, 2, 1, 3, 32, 1, 1, 1, 108}),
    .LEVEL  ("top")
  ) u_writer (
    .ports ({clk, rst_n, tx_valid, tx_sym, adc_valid, adc_data, err_valid, err_sign, hclk,
             hresetn, hsel, haddr, htrans, hwrite, hsize, hwdata, hready, scan_en, test_mode, scan_in})
  );

endmodule

bind xtc_tile xtc_power_vcd_tile u_power_vcd (.*);
bind xtc_top xtc_power_vcd_top u_power_vcd (.*);
