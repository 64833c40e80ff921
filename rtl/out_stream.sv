// Output skid FIFO, eight words of fused bins
module out_stream (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [31:0] in_data,
  input  logic        in_first,
  input  logic        in_last,
  output logic [3:0]  space,
  input  logic        valid_mask,
  input  logic        fus_ready,
  output logic        fus_valid,
  output logic [31:0] fus_data,
  output logic        fus_first,
  output logic        fus_last,
  output logic        fus_valid_raw
);

  logic [33:0] entry [8];
  logic [2:0]  write_pointer;
  logic [2:0]  read_pointer;
  logic [3:0]  count;
  logic        pop;

  assign fus_valid_raw = (count != '0);
  assign fus_valid     = fus_valid_raw && valid_mask;
  assign pop           = fus_valid && fus_ready;

  // a word arriving this cycle already takes its entry
  assign space = 4'd8 - count - 4'(in_valid);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      if (in_valid) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 3'd1;
      end
      count <= count + 4'(in_valid) - 4'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      entry[write_pointer] <= {in_first, in_last, in_data};
    end
  end

  // Entries have no reset, so the flags are held low while nothing is offered.
  assign fus_data  = entry[read_pointer][31:0];
  assign fus_first = fus_valid_raw && entry[read_pointer][33];
  assign fus_last  = fus_valid_raw && entry[read_pointer][32];

  // fuse never pushes into a full FIFO
  assert property (@(posedge clk) in_valid |-> (count != 4'd8));

endmodule
