// Stop and restart of the gated core clock, on the ungated branch. A stop request
// closes the RAM windows, stops new slots and fusion loops, waits for the core
// to drain and for the bus side to acknowledge the closing, masks the output
// valid, shuts the root gate and then acknowledges. When the request falls the
// gate opens first and the core resumes one cycle later, with a flush only if
// the stop was acknowledged.
module clkctl (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       core_stop_req,
  output logic       core_stop_ack,
  output logic       gate_enable,
  output logic       valid_mask,
  output logic       window_closed,
  output logic       stop_seen,
  input  logic       close_ack,
  output logic       slot_enable,
  output logic       fuse_enable,
  output logic       restart_flush,
  input  logic       chan_busy,
  input  logic [3:0] corr_busy,
  input  logic       fuse_busy,
  input  logic       fus_valid_raw,
  input  logic       fus_ready
);

  typedef enum logic [2:0] {
    STEP_RUNNING,
    STEP_DRAINING,
    STEP_MASKED,
    STEP_SHUT,
    STEP_STOPPED,
    STEP_OPENING
  } step_t;

  // Synchronizers
  logic stop_sync;
  logic close_ack_sync;

  sync_2ff #(.WIDTH(2)) u_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({core_stop_req, close_ack}),
    .q     ({stop_sync, close_ack_sync})
  );

  // Drain detection
  logic core_idle;
  logic core_idle_q;
  logic offer_safe;

  assign core_idle  = !chan_busy && (corr_busy == '0) && !fuse_busy;
  assign offer_safe = !(fus_valid_raw && valid_mask) || fus_ready;

  // Sequence
  step_t step_q;
  logic  closed_q;
  logic  mask_q;
  logic  gate_q;
  logic  ack_q;
  logic  flush_q;

  // The core must look idle for two cycles in a row, because a unit may drop
  // busy one cycle before the next unit raises it for the same slot.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_idle_q <= 1'b0;
    end else begin
      core_idle_q <= core_idle;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_q   <= STEP_RUNNING;
      closed_q <= 1'b0;
      mask_q   <= 1'b1;
      gate_q   <= 1'b1;
      ack_q    <= 1'b0;
      flush_q  <= 1'b0;
    end else begin
      flush_q <= 1'b0;

      case (step_q)
        // A close_ack still high from the last stop must fall before the
        // window closes again, or the new closing would count as acknowledged.
        STEP_RUNNING: begin
          if (stop_sync && !close_ack_sync) begin
            closed_q <= 1'b1;
            step_q   <= STEP_DRAINING;
          end
        end

        STEP_DRAINING: begin
          if (!stop_sync) begin
            closed_q <= 1'b0;
            step_q   <= STEP_RUNNING;
          end else if (core_idle && core_idle_q && close_ack_sync && offer_safe) begin
            mask_q <= 1'b0;
            step_q <= STEP_MASKED;
          end
        end

        STEP_MASKED: begin
          if (!stop_sync) begin
            closed_q <= 1'b0;
            mask_q   <= 1'b1;
            step_q   <= STEP_RUNNING;
          end else begin
            gate_q <= 1'b0;
            step_q <= STEP_SHUT;
          end
        end

        // A fall seen here abandons the stop before the acknowledge. The gate
        // reopens through OPENING, which leaves out the flush because the drain
        // only stopped reading the FIFO.
        STEP_SHUT: begin
          if (!stop_sync) begin
            gate_q <= 1'b1;
            step_q <= STEP_OPENING;
          end else begin
            ack_q  <= 1'b1;
            step_q <= STEP_STOPPED;
          end
        end

        STEP_STOPPED: begin
          if (!stop_sync) begin
            gate_q <= 1'b1;
            step_q <= STEP_OPENING;
          end
        end

        STEP_OPENING: begin
          mask_q   <= 1'b1;
          ack_q    <= 1'b0;
          closed_q <= 1'b0;
          flush_q  <= ack_q;
          step_q   <= STEP_RUNNING;
        end

        default: begin
          step_q <= STEP_RUNNING;
        end
      endcase
    end
  end

  assign core_stop_ack = ack_q;
  assign gate_enable   = gate_q;
  assign valid_mask    = mask_q;
  assign window_closed = closed_q;
  assign stop_seen     = stop_sync;
  assign slot_enable   = !closed_q;
  assign fuse_enable   = !closed_q;
  assign restart_flush = flush_q;

  // Stop rules, checked once the signals are known after reset
  a_mask_offer: assert property (@(posedge clk)
    ($past(mask_q) !== 1'b1) || (mask_q !== 1'b0)
    || ($past(!fus_valid_raw || fus_ready) === 1'b1));

  a_gate_after_mask: assert property (@(posedge clk)
    (gate_q !== 1'b0) || (mask_q === 1'b0));

  a_ack_after_gate: assert property (@(posedge clk)
    (ack_q !== 1'b1) || (gate_q === 1'b0) || (step_q == STEP_OPENING));

endmodule
