module xtc_top_mailbox_fabric (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        command_start,
  input  logic [10:0] command_next,
  input  logic [15:0] write_data,
  input  logic        clear_core_reset,
  input  logic        core_ack,
  input  logic        core_ready,
  output logic        request,
  output logic [10:0] hold_command,
  output logic [15:0] hold_wdata,
  output logic        busy,
  output logic        done,
  output logic        aborted,
  output logic        core_not_ready,
  output logic        core_reset,
  output logic        rdata_load
);

  typedef enum logic [1:0] {
    IDLE,
    REQUEST,
    RELEASE,
    FLUSH
  } phase_t;

  phase_t     phase;
  logic [1:0] settle;
  logic       ack_seen;
  logic       ready_seen;
  logic       rst_n_seen;

  // crossings from the core
  xtc_sync #(.STAGES(2)) u_ack_sync (
    .clk      (hclk),
    .async_in (core_ack),
    .sync_out (ack_seen)
  );

  xtc_sync #(.STAGES(2)) u_ready_sync (
    .clk      (hclk),
    .async_in (core_ready),
    .sync_out (ready_seen)
  );

  xtc_sync #(.STAGES(2)) u_reset_sync (
    .clk      (hclk),
    .async_in (rst_n),
    .sync_out (rst_n_seen)
  );

  assign core_not_ready = ~ready_seen | ~(rst_n_seen | test_mode);

  // holding registers
  // no reset, because after a fabric reset the core can still be sampling them
  always_ff @(posedge hclk) begin
    if (command_start) begin
      hold_command <= command_next;
      hold_wdata <= write_data;
    end
  end

  // record of a core reset
  // no fabric reset: it sets from the fabric's own view of the core, which
  // every core reset (the power-up reset among them) holds not ready for
  // more than three hclk edges, and only software clears it, with the core
  // ready, so a fabric reset before or during that time cannot erase it
  always_ff @(posedge hclk) begin
    core_reset <= (core_reset & ~clear_core_reset) | core_not_ready;
  end

  // handshake
  // a fabric reset can cut a request short, and the core may still take it.
  // FLUSH waits three cycles before trusting a low acknowledge, which covers
  // the core's synchronizer and command sequence with clk at 1.0 GHz
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      phase <= FLUSH;
      request <= 1'b0;
      settle <= 2'd3;
      done <= 1'b0;
      aborted <= 1'b0;
    end else begin
      case (phase)
        IDLE: begin
          if (command_start) begin
            phase <= REQUEST;
            request <= 1'b1;
            done <= 1'b0;
            aborted <= 1'b0;
          end
        end
        REQUEST: begin
          if (core_not_ready) begin
            phase <= IDLE;
            request <= 1'b0;
            aborted <= 1'b1;
          end else if (ack_seen) begin
            phase <= RELEASE;
            request <= 1'b0;
          end
        end
        RELEASE: begin
          if (core_not_ready) begin
            phase <= IDLE;
            aborted <= 1'b1;
          end else if (!ack_seen) begin
            phase <= IDLE;
            done <= 1'b1;
          end
        end
        FLUSH: begin
          if (settle != 2'd0) begin
            settle <= settle - 2'd1;
          end else if (core_not_ready || !ack_seen) begin
            phase <= IDLE;
          end
        end
        default: begin
          phase <= IDLE;
        end
      endcase
    end
  end

  assign busy = (phase != IDLE);

  // the core holds its read data while the acknowledge is high
  assign rdata_load = (phase == REQUEST) & ack_seen & ~core_not_ready & ~hold_command[10];

endmodule
