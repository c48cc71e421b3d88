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
  longint     taken_at [int];
  int issued = 0;
  int presented = 0;

  bit         address_busy = 0;
  bit         address_cancelled = 0;
  int         address_id;
  ahb_request address_request;

  bit         data_busy = 0;
  bit         data_ours = 0;
  int         data_id;
  int         data_kind;
  int         data_step = 0;
  longint     data_taken = -1;
  ahb_request data_request;
  int         data_wait_left = 0;

  bit     reset_request = 1;
  bit     reset_seen = 0;
  bit     reset_sampled = 0;
  bit     reset_low = 0;
  longint reset_fall_cycle = -1;
  longint cycle_count = 0;
  bit     other_wait = 0;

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

  function automatic int transfer_kind(ahb_request request);
    if (request.size != 3'b010 || request.addr[1:0] != 2'b00 || request.addr[11:4] != 8'h00
        || (request.write && request.addr[3:2] == 2'b10))
      return KIND_ERROR;
    if (request.write && request.addr[3:2] == 2'b00) return KIND_COMMAND;
    return request.write ? KIND_WRITE : KIND_READ;
  endfunction

  function automatic string describe(ahb_request request);
    return $sformatf("ahb %s %h size %0d", request.write ? "write" : "read", request.addr, request.size);
  endfunction

  function automatic void check_idle_outputs(string where);
    if (hreadyout !== 1'b1 || hresp !== 1'b0)
      fail($sformatf("ahb %s: hreadyout %b hresp %b, expected ready and OKAY", where, hreadyout, hresp));
    if (hrdata !== 32'h0)
      fail($sformatf("ahb %s: hrdata %h, expected zero", where, hrdata));
  endfunction

  function automatic void expect_response(bit ready, bit error, string step);
    if (hreadyout !== ready || hresp !== error)
      fail($sformatf("%s, %s: hreadyout %b hresp %b, expected %b %b", describe(data_request), step, hreadyout,
                     hresp, ready, error));
  endfunction

  // the cycle that ends at this edge
  function automatic void check_cycle();
    if (!data_busy || !data_ours) begin
      check_idle_outputs(data_busy ? "data phase of another slave" : "no data phase");
      return;
    end
    case (data_kind)
      KIND_ERROR: expect_response(data_step > 0, 1'b1, data_step == 0 ? "first ERROR cycle" : "second ERROR cycle");
      KIND_COMMAND: begin
        if (data_step == 0) begin
          expect_response(1'b0, 1'b0, "wait cycle");
        end else if (data_step == 1) begin
          if (!(hreadyout === 1'b1 && hresp === 1'b0) && !(hreadyout === 1'b0 && hresp === 1'b1))
            fail($sformatf("%s after its wait cycle: hreadyout %b hresp %b, neither OKAY nor ERROR",
                           describe(data_request), hreadyout, hresp));
          else if (hresp === 1'b1 && data_request.response == RESPONSE_OKAY)
            fail($sformatf("%s data %h refused, expected OKAY", describe(data_request), data_request.wdata));
          else if (hresp === 1'b0 && data_request.response == RESPONSE_ERROR)
            fail($sformatf("%s data %h accepted, expected ERROR", describe(data_request), data_request.wdata));
        end else begin
          expect_response(1'b1, 1'b1, "second ERROR cycle");
        end
      end
      default: expect_response(1'b1, 1'b0, "OKAY cycle");
    endcase
    if (data_kind == KIND_READ) begin
      if ((hrdata & data_request.rdata_mask) !== (data_request.rdata_expected & data_request.rdata_mask))
        fail($sformatf("ahb read %h: hrdata %h, expected %h under mask %h", data_request.addr, hrdata,
                       data_request.rdata_expected, data_request.rdata_mask));
    end else if (hrdata !== 32'h0) begin
      fail($sformatf("%s: hrdata %h in a cycle without read data", describe(data_request), hrdata));
    end
  endfunction

  function automatic ahb_result outcome(bit error, bit reset, bit cancelled, longint taken);
    ahb_result result;
    result.error = error;
    result.reset = reset;
    result.cancelled = cancelled;
    result.rdata = (reset || cancelled) ? 32'h0 : hrdata;
    result.cycle = cycle_count;
    result.taken = taken;
    return result;
  endfunction

  // Sample at the rising edge, before the slave's registers move, and drive
  // at the falling edge. Two steps per cycle keep the simulator's work low.
  event recorded;

  always @(posedge hclk) begin
    reset_sampled = !hresetn;
    if (reset_sampled && !reset_low) reset_fall_cycle = cycle_count;
    reset_low = reset_sampled;
    if (reset_seen) begin
      if ($isunknown(hreadyout) || $isunknown(hresp) || $isunknown(hrdata))
        fail($sformatf("ahb outputs unknown: hreadyout %b hresp %b hrdata %h", hreadyout, hresp, hrdata));
      else check_cycle();
    end
    if (other_wait) data_wait_left--;
    if (data_busy && data_ours && data_kind == KIND_COMMAND && data_step == 0 && !reset_sampled) begin
      data_taken = cycle_count;
      taken_at[data_id] = cycle_count;
    end

    if (hready === 1'b1) begin
      if (data_busy)
        finished[data_id] = outcome(data_ours && hresp === 1'b1, 1'b0, 1'b0,
                                    data_kind == KIND_COMMAND ? data_taken : cycle_count);
      data_busy = 0;
      if (address_busy && address_cancelled) begin
        finished[address_id] = outcome(1'b0, 1'b0, 1'b1, -1);
      end else if (address_busy) begin
        data_busy = 1;
        data_id = address_id;
        data_request = address_request;
        data_ours = address_request.sel && address_request.trans[1];
        data_kind = transfer_kind(address_request);
        data_step = 0;
        data_taken = -1;
        data_wait_left = address_request.sel ? 0 : address_request.other_wait;
      end
      address_busy = 0;
    end else if (data_busy) begin
      data_step++;
    end

    // the master shares hresetn and abandons whatever is still open
    if (reset_sampled) begin
      if (data_busy) finished[data_id] = outcome(1'b0, 1'b1, 1'b0, -1);
      if (address_busy) finished[address_id] = outcome(1'b0, 1'b1, 1'b0, -1);
      data_busy = 0;
      address_busy = 0;
      reset_seen = 1;
    end
    ->recorded;
  end

  always @(negedge hclk) begin
    cycle_count++;
    if (!address_busy && queue.size() > 0) begin
      address_request = queue.pop_front();
      address_id = presented;
      presented++;
      address_busy = 1;
      address_cancelled = 0;
    end

    // A master that cancels its next transfer on an ERROR drives IDLE from
    // the ERROR cycle it chose.
    if (address_busy && data_busy && data_ours && hresp === 1'b1
        && ((data_request.cancel_next == CANCEL_FIRST && hreadyout === 1'b0)
            || (data_request.cancel_next == CANCEL_SECOND && hreadyout === 1'b1)))
      address_cancelled = 1;

    // hresetn low at a chosen edge of a transfer, 0 being the edge that samples its address phase
    if (address_busy && !data_busy && address_request.reset_edge == 0) reset_request = 1;
    if (data_busy && data_ours && data_request.reset_edge == data_step + 1) reset_request = 1;
    hresetn = !reset_request;

    if (address_busy) begin
      hsel = address_request.sel;
      haddr = address_request.addr;
      htrans = address_cancelled ? 2'b00 : address_request.trans;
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
    int kind;
    kind = transfer_kind(request);
    if (request.sel && request.trans[1] && kind != KIND_COMMAND
        && request.response != ((kind == KIND_ERROR) ? RESPONSE_ERROR : RESPONSE_OKAY))
      fail($sformatf("bench: %s issued with response %0d", describe(request), request.response));
    id = issued;
    issued++;
    queue.push_back(request);
  endtask

  task automatic await(int id, output ahb_result result);
    while (!finished.exists(id)) @(recorded);
    result = finished[id];
    finished.delete(id);
    if (taken_at.exists(id)) taken_at.delete(id);
  endtask

  // returns at the edge that ends the wait cycle of a write of MB_CMD, or
  // at the end of any other transfer
  task automatic await_taken(int id, output longint taken);
    while (!taken_at.exists(id) && !finished.exists(id)) @(recorded);
    taken = taken_at.exists(id) ? taken_at[id] : finished[id].taken;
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
    request.cancel_next = CANCEL_NONE;
    request.reset_edge = -1;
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

  task automatic drain();
    while (!idle()) @(recorded);
  endtask

endmodule
