// ADC port registers and FIFO write, adc_clk domain
module adc_capture (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hb_rst_n,
  input  logic [11:0] adc_i,
  input  logic [11:0] adc_q,
  input  logic        adc_frame,
  output logic        wr_en,
  output logic [25:0] wr_data,
  output logic        heartbeat
);

  logic [11:0] i_q;
  logic [11:0] q_q;
  logic        frame_q;
  logic        running_q;
  logic        gap_q;
  logic        heartbeat_q;

  // Port registers
  always_ff @(posedge clk) begin
    i_q     <= adc_i;
    q_q     <= adc_q;
    frame_q <= adc_frame;
  end

  // One word a cycle after reset, the first one marked as a gap
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running_q <= 1'b0;
      gap_q     <= 1'b1;
    end else begin
      running_q <= 1'b1;
      gap_q     <= !running_q;
    end
  end

  assign wr_en   = running_q;
  assign wr_data = {gap_q, frame_q, i_q, q_q};

  // The heartbeat ignores rst_n, which the clock-loss hold and adc_rst_n drive, because the hold is released
  // only by heartbeat edges and an adc reset must not look like a lost adc_clk. hb_rst_n is the core reset.
  always_ff @(posedge clk or negedge hb_rst_n) begin
    if (!hb_rst_n) begin
      heartbeat_q <= 1'b0;
    end else begin
      heartbeat_q <= !heartbeat_q;
    end
  end

  assign heartbeat = heartbeat_q;

endmodule
