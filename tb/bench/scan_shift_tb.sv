// Scan shift through every chain of the gate-level netlist
`timescale 1ns/1ps

module scan_shift_tb;
  localparam int  CHAINS = 8;
  localparam int  EXTRA_BITS = 256;
  localparam time HALF_PERIOD = 20ns;

  logic        adc_clk = 1'b0;
  logic        adc_rst_n = 1'b1;
  logic [11:0] adc_i = '0;
  logic [11:0] adc_q = '0;
  logic        adc_frame = 1'b0;
  logic        hclk = 1'b0;
  logic        hresetn = 1'b1;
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
  logic        core_rst_n = 1'b1;
  logic        core_stop_req = 1'b0;
  logic        core_stop_ack;
  logic [31:0] fus_data;
  logic        fus_first;
  logic        fus_last;
  logic        fus_valid;
  logic        fus_ready = 1'b0;
  logic        scan_clk = 1'b0;
  logic        test_mode = 1'b1;
  logic        scan_en = 1'b1;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  int length [CHAINS];
  bit parity [CHAINS];
  bit pattern [CHAINS][];
  int mismatches [CHAINS];
  int longest = 0;
  int errors = 0;

`ifdef NUECES_LONG
  nueces_csc_long dut (.*);
`else
  nueces_csc dut (.*);
`endif

  initial begin
    // Chain lengths and parities from the netlist trace
    for (int k = 0; k < CHAINS; k++) begin
      int value;
      if (!$value$plusargs($sformatf("length%0d=%%d", k), length[k]) || length[k] < 1) begin
        $error("SCAN FAIL: no length for chain %0d", k);
        $finish;
      end
      if (!$value$plusargs($sformatf("parity%0d=%%d", k), value)) begin
        $error("SCAN FAIL: no parity for chain %0d", k);
        $finish;
      end
      parity[k] = value[0];
      if (length[k] > longest) longest = length[k];
    end

    for (int k = 0; k < CHAINS; k++) begin
      pattern[k] = new[longest + EXTRA_BITS];
      for (int n = 0; n < longest + EXTRA_BITS; n++) pattern[k][n] = 1'($urandom);
    end

    // Shift mode settles with the scan clock low
    #(10 * HALF_PERIOD);

    // Shift every chain at once
    // After cycle + 1 rising edges, the last flop of chain k holds the bit that went in length[k] cycles earlier.
    for (int cycle = 0; cycle < longest + EXTRA_BITS; cycle++) begin
      for (int k = 0; k < CHAINS; k++) scan_in[k] = pattern[k][cycle];
      #HALF_PERIOD scan_clk = 1'b1;
      #HALF_PERIOD scan_clk = 1'b0;
      for (int k = 0; k < CHAINS; k++) begin
        automatic int source = cycle + 1 - length[k];
        if (source >= 0 && scan_out[k] !== (pattern[k][source] ^ parity[k])) begin
          mismatches[k]++;
          if (mismatches[k] <= 3)
            $display("chain %0d, cycle %0d: scan_out %b, expected %b", k, cycle + 1, scan_out[k],
                     pattern[k][source] ^ parity[k]);
        end
      end
    end

    // Result
    for (int k = 0; k < CHAINS; k++) begin
      $display("chain %0d: %0d flops, parity %0d, %0d bits checked, %0d mismatches", k, length[k], parity[k],
               longest + EXTRA_BITS - length[k] + 1, mismatches[k]);
      if (mismatches[k] > 0) errors++;
    end
    if (errors == 0) begin
      $display("SCAN PASS");
    end else begin
      $error("SCAN FAIL: %0d of %0d chains gave wrong bits", errors, CHAINS);
    end
    $finish;
  end
endmodule
