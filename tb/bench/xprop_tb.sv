// Four-state reset check: after the resets, no control output may be unknown
module xprop_tb;
  logic        adc_clk = 1'b0;
  logic        adc_rst_n;
  logic [11:0] adc_i = '0;
  logic [11:0] adc_q = '0;
  logic        adc_frame = 1'b0;
  logic        hclk = 1'b0;
  logic        hresetn;
  logic        ahb_hsel = 1'b0;
  logic [15:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = '0;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hready = 1'b1;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic        irq;
  logic        core_clk = 1'b0;
  logic        core_rst_n;
  logic        core_stop_req = 1'b0;
  logic        core_stop_ack;
  logic [31:0] fus_data;
  logic        fus_first;
  logic        fus_last;
  logic        fus_valid;
  logic        fus_ready = 1'b1;
  logic        scan_clk = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;
`ifdef NUECES_LONG
  localparam int FRAME = 4096;
`else
  localparam int FRAME = 2048;
`endif
  int          errors = 0;
  int          sample = 0;
  bit          checking = 1'b0;

`ifdef NUECES_LONG
  nueces_csc_long dut (.*);
`else
  nueces_csc dut (.*);
`endif

  always #4.1665 core_clk = ~core_clk;
  always #15.625 adc_clk = ~adc_clk;
  always #8.3335 hclk = ~hclk;

  // Samples with a frame marker every frame
  always @(posedge adc_clk) begin
    adc_i     <= 12'(sample * 37);
    adc_q     <= 12'(sample * 11);
    adc_frame <= (sample % FRAME) == 0;
    sample    <= sample + 1;
  end

  // AHB write, one transfer
  task automatic bus_write(input logic [15:0] address, input logic [31:0] data);
    @(posedge hclk);
    ahb_hsel   <= 1'b1;
    ahb_haddr  <= address;
    ahb_htrans <= 2'b10;
    ahb_hwrite <= 1'b1;
    @(posedge hclk);
    ahb_hsel   <= 1'b0;
    ahb_htrans <= 2'b00;
    ahb_hwrite <= 1'b0;
    ahb_hwdata <= data;
    do @(posedge hclk); while (!ahb_hreadyout);
  endtask

  // Control outputs
  // In operation scan_out carries the last register of each chain, which on a netlist may be a datapath
  // register without reset, so it is no control output here.
  always @(negedge core_clk) begin
    if (checking && $isunknown({fus_valid, fus_first, fus_last, core_stop_ack})) begin
      errors++;
      if (errors < 10) $display("unknown core-side control output at %t", $time);
    end
  end

  always @(negedge hclk) begin
    if (checking && $isunknown({ahb_hreadyout, ahb_hresp, irq})) begin
      errors++;
      if (errors < 10) $display("unknown bus-side control output at %t", $time);
    end
  end

  // The resets fall at time 0 rather than start low, so that the asynchronous resets act before the first
  // clock edge, as in silicon. A reset set low in its declaration never falls, and the unit assertions then
  // sample unknown registers at that edge.
  initial begin
    {core_rst_n, adc_rst_n, hresetn} = 3'b000;
    #200;
    core_rst_n = 1'b1;
    adc_rst_n  = 1'b1;
    hresetn    = 1'b1;
    #200;
    checking = 1'b1;

    // Configure, clear the state and run
    bus_write(16'h0008, 32'h1);
    bus_write(16'h0008, 32'h2);
    bus_write(16'h0004, 32'h1);
    #150000;

    if (errors == 0) begin
      $display("XPROP PASS");
    end else begin
      $display("XPROP FAIL: %0d unknown control outputs", errors);
      $error("unknown control outputs");
    end
    $finish;
  end
endmodule
