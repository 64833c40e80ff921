// Watches adc_clk from the ungated core clock through the heartbeat toggle of the adc domain.
// Six core cycles without a heartbeat edge raise adc_hold, which keeps the adc domain and both
// FIFO sides in reset. Sixteen regular edges in a row, each within five cycles of the one before,
// release it, and an irregular gap starts the count again. adc_hold comes out of reset high, so
// the adc clock must first prove itself after every core reset. While the root gate is shut for
// a stop the hold does not rise, and the edge-free count starts again when the gate opens.
module clk_monitor (
  input  logic clk,
  input  logic rst_n,
  input  logic gate_open,
  input  logic heartbeat,
  output logic adc_hold
);

  localparam logic [2:0] LossCycles   = 3'd6;
  localparam logic [2:0] RegularGap   = 3'd5;
  localparam int unsigned ReleaseEdges = 16;

  logic       heartbeat_sync;
  logic       heartbeat_last_q;
  logic       toggled;
  logic       regular;
  logic [2:0] quiet_q;
  logic [2:0] quiet_next;
  logic [3:0] regular_count_q;
  logic       hold_q;

  // Edge detect
  sync_2ff #(
    .WIDTH (1)
  ) u_heartbeat_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (heartbeat),
    .q     (heartbeat_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      heartbeat_last_q <= 1'b0;
    end else begin
      heartbeat_last_q <= heartbeat_sync;
    end
  end

  // The controller may stop core_clk once the stop is acknowledged, and the synchronizer then holds the
  // heartbeat from before the stop, so the edge-free count runs on from there when core_clk runs again.
  // The hold therefore never rises while the gate is shut, and without a hold the count starts again at
  // zero in the cycle the gate opens, which is at least two cycles after core_clk runs again. Edges are
  // still counted and judged meanwhile, so a hold from a core reset during the stop can be released
  // before the restart.
  logic gate_open_last_q;
  logic gate_opening;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gate_open_last_q <= 1'b1;
    end else begin
      gate_open_last_q <= gate_open;
    end
  end

  assign gate_opening = gate_open && !gate_open_last_q;
  assign toggled      = heartbeat_sync ^ heartbeat_last_q;

  // Edge-free cycles since the last edge
  always_comb begin
    if (toggled || (gate_opening && !hold_q)) begin
      quiet_next = 3'd0;
    end else if (quiet_q == LossCycles) begin
      quiet_next = quiet_q;
    end else begin
      quiet_next = quiet_q + 3'd1;
    end
  end

  // The count starts saturated so that the first edge after reset is never taken as regular.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quiet_q <= LossCycles;
    end else begin
      quiet_q <= quiet_next;
    end
  end

  assign regular = toggled && quiet_q < RegularGap;

  // Hold and release
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_q          <= 1'b1;
      regular_count_q <= 4'd0;
    end else if (!hold_q) begin
      hold_q          <= gate_open && (quiet_next == LossCycles);
    end else if (regular && regular_count_q == 4'(ReleaseEdges - 1)) begin
      hold_q          <= 1'b0;
      regular_count_q <= 4'd0;
    end else if (regular) begin
      regular_count_q <= regular_count_q + 4'd1;
    end else if (toggled) begin
      regular_count_q <= 4'd0;
    end
  end

  assign adc_hold = hold_q;

endmodule
