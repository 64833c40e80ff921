package nueces_pkg;

  // correlator length, 8 to 16; a second MAC per band is built from SLOT_MIN_CYCLES (14)
  // Eight taps come nearest the 32,000-cell estimate (see runs/).
  localparam int TAPS = 8;

  // channelizer delay in band samples, and the launch-to-peak delay
  localparam int CHAN_DELAY = 3;
  localparam int DELAY = TAPS - 1 + CHAN_DELAY;

  // Range bins a pulse, 1,024 in the long-fiber part, and the part code in ID
`ifdef NUECES_LONG
  localparam int         BINS      = 1024;
  localparam logic [7:0] PART_CODE = 8'h02;
`else
  localparam int         BINS      = 512;
  localparam logic [7:0] PART_CODE = 8'h01;
`endif

  // Bin counters carry the pulse number modulo 16 above the bin
  localparam int BIN_BITS   = $clog2(BINS);
  localparam int COUNT_BITS = BIN_BITS + 4;

  // A state RAM is one 512-word macro for each 512 bins
  localparam int STATE_WORDS = 512;
  localparam int STATE_BANKS = BINS / STATE_WORDS;

  localparam int SLOT_MIN_CYCLES = 14;

  // active configuration as the core uses it
  typedef struct packed {
    logic [3:0][7:0] band_offset;
    logic [3:0]      set_first;
    logic [3:0]      set_last;
    logic [2:0]      alpha;
    logic [3:0]      beta;
  } config_t;

endpackage
