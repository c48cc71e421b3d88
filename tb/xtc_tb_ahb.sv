module xtc_tb_ahb
  import xtc_tb_pkg::*;
(
  input  logic        hclk,
  output logic        hresetn,
  output logic        hsel,
  output logic [11:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  output logic        hready,
  input  logic        hreadyout,
  input  logic [31:0] hrdata,
  input  logic        hresp
);

  ahb_request queue [$];
  ahb_result  finished [int];
  int issued = 0;
  int completed = 0;

  bit         address_busy = 0;
  ahb_request address_request;
  bit         data_busy = 0;
  bit         data_ours = 0;
  ahb_request data_request;
  bit         data_error_cycle = 0;
  int         data_wait_left = 0;

  bit     reset_request = 1;
  bit     reset_seen = 0;
  bit     reset_sampled = 0;
  longint cycle_count = 0;
  bit     other_wait = 0;
  bit     error_second = 0;

  assign hready = other_wait ? 1'b0 : hreadyout;

  initial begin
    hresetn = 1'b0;
    hsel = 1'b0;
    haddr = '0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hsize = 3'b010;
    hwdata = '0;
  end

  function automatic bit idle();
    return queue.size() == 0 && !address_busy && !data_busy;
  endfunction

  function automatic void check_idle_outputs(string where);
    if (hreadyout !== 1'b1 || hresp !== 1'b0)
      fail($sformatf("ahb %s: hreadyout %b hresp %b, expected ready and OKAY", where, hreadyout, hresp));
    if (hrdata !== 32'h0)
      fail($sformatf("ahb %s: hrdata %h, expected zero", where, hrdata));
  endfunction

  function automatic void check_data_phase();
    bit okay_seen;
    if (!data_busy || !data_ours) begin
      check_idle_outputs(data_busy ? "data phase of another slave" : "no data phase");
      return;
    end
    if (error_second) begin
      if (hreadyout !== 1'b1 || hresp !== 1'b1)
        fail($sformatf("ahb %s %h: second ERROR cycle has hreadyout %b hresp %b",
                       data_request.write ? "write" : "read", data_request.addr, hreadyout, hresp));
      return;
    end
    okay_seen = hreadyout === 1'b1 && hresp === 1'b0;
    if (data_request.response == RESPONSE_OKAY || (data_request.response == RESPONSE_ANY && okay_seen)) begin
      if (!okay_seen)
        fail($sformatf("ahb %s %h: expected OKAY, hreadyout %b hresp %b",
                       data_request.write ? "write" : "read", data_request.addr, hreadyout, hresp));
      else if (data_request.write && hrdata !== 32'h0)
        fail($sformatf("ahb write %h: hrdata %h in a write data phase", data_request.addr, hrdata));
      else if (!data_request.write && (hrdata & data_request.rdata_mask) !== (data_request.rdata_expected & data_request.rdata_mask))
        fail($sformatf("ahb read %h: hrdata %h, expected %h under mask %h", data_request.addr, hrdata,
                       data_request.rdata_expected, data_request.rdata_mask));
      return;
    end
    if (hreadyout !== 1'b0 || hresp !== 1'b1)
      fail($sformatf("ahb %s %h size %0d: expected ERROR, hreadyout %b hresp %b",
                     data_request.write ? "write" : "read", data_request.addr, data_request.size, hreadyout, hresp));
    data_error_cycle = 1;
  endfunction

  // Sample at the rising edge, before the slave's registers move, and drive
  // at the falling edge. Two steps per cycle keep the simulator's work low.
  event recorded;

  always @(posedge hclk) begin
    ahb_result result;
    reset_sampled = !hresetn;
    data_error_cycle = 0;
    if (reset_seen) begin
      if ($isunknown(hreadyout) || $isunknown(hresp) || $isunknown(hrdata))
        fail($sformatf("ahb outputs unknown: hreadyout %b hresp %b hrdata %h", hreadyout, hresp, hrdata));
      else check_data_phase();
    end
    if (other_wait) data_wait_left--;
    if (reset_seen && data_busy && data_ours && !error_second && data_error_cycle) begin
      error_second = 1;
    end else if (hready === 1'b1) begin
      if (data_busy) begin
        result.error = error_second || (data_ours && hresp === 1'b1);
        result.rdata = hrdata;
        result.cycle = cycle_count;
        finished[completed] = result;
        completed++;
      end
      error_second = 0;
      data_busy = address_busy;
      if (address_busy) begin
        data_request = address_request;
        data_ours = address_request.sel && address_request.trans[1] && hresetn;
        data_wait_left = address_request.sel ? 0 : address_request.other_wait;
      end
      address_busy = 0;
    end
    if (reset_sampled) reset_seen = 1;
    ->recorded;
  end

  always @(negedge hclk) begin
    cycle_count++;
    hresetn = !reset_request;
    if (!address_busy && queue.size() > 0) begin
      address_request = queue.pop_front();
      address_busy = 1;
    end
    if (address_busy) begin
      hsel = address_request.sel;
      haddr = address_request.addr;
      htrans = address_request.trans;
      hwrite = address_request.write;
      hsize = address_request.size;
    end else begin
      hsel = 1'b0;
      haddr = 12'($urandom);
      htrans = 2'($urandom);
      hwrite = 1'($urandom);
      hsize = 3'($urandom);
    end
    hwdata = (data_busy && data_request.write) ? data_request.wdata : $urandom;
    other_wait = data_busy && data_wait_left > 0;
  end

  task automatic issue(ahb_request request, output int id);
    id = issued;
    issued++;
    queue.push_back(request);
  endtask

  task automatic await(int id, output ahb_result result);
    while (!finished.exists(id)) @(recorded);
    result = finished[id];
    finished.delete(id);
  endtask

  function automatic ahb_request word(bit write, logic [11:0] addr, logic [31:0] wdata, int response);
    ahb_request request;
    request.sel = 1'b1;
    request.trans = 2'b10;
    request.write = write;
    request.size = 3'b010;
    request.addr = addr;
    request.wdata = wdata;
    request.response = response;
    request.rdata_expected = '0;
    request.rdata_mask = '0;
    request.other_wait = 0;
    return request;
  endfunction

  task automatic write(logic [11:0] addr, logic [31:0] wdata, int response = RESPONSE_OKAY);
    int id;
    ahb_result result;
    issue(word(1'b1, addr, wdata, response), id);
    await(id, result);
  endtask

  // with a zero mask the caller checks the data
  task automatic read(logic [11:0] addr, output logic [31:0] rdata, input logic [31:0] expected = '0,
                      input logic [31:0] mask = '0, input int response = RESPONSE_OKAY);
    int id;
    ahb_request request;
    ahb_result result;
    request = word(1'b0, addr, '0, response);
    request.rdata_expected = expected;
    request.rdata_mask = mask;
    issue(request, id);
    await(id, result);
    rdata = result.rdata;
  endtask

  task automatic check_read(logic [11:0] addr, logic [31:0] expected);
    logic [31:0] rdata;
    read(addr, rdata, expected, '1);
  endtask

  task automatic fabric_reset(int cycles);
    while (!idle()) @(recorded);
    reset_request = 1;
    repeat (cycles) @(posedge hclk);
    reset_request = 0;
  endtask

  task automatic drain();
    while (!idle()) @(recorded);
  endtask

endmodule
