# Revision 0x02 on the spare cells of release 2.2
#
# Every row joins one pin to one net, in the order the ECO stage applies them. Nets are named as in the
# 2.2 final layout, and nets that start with eco_ are new. A net of "-" leaves the pin unconnected. Loads
# and layers describe the net that the pin joins as it is in 2.2: its sink pins and the routing layers of
# its wiring (1 = Metal1), "new" for a net that 2.2 does not have and "none" for one without wiring. A row
# that leaves a pin unconnected gives them for the net that the pin leaves.
#
# instance                     pin    net in 2.2              net in 0x02              loads  layers  function

# Wait counter: counts in the window phase and in the stall phase after the window start, else clears
spare_core_22_aoi21_1          A1     spare_core_22_tie_4     _02251_                  4      1-3     phase_q is STALL
spare_core_22_aoi21_1          A2     spare_core_22_tie_4     _05318_                  6      1-3     no window start (valid outside WINDOW)
spare_core_22_aoi21_1          B1     spare_core_22_tie_4     _01015_                  4      1-4     phase_q is WINDOW
_05962_                        Y      _01016_                 -                        5      1-3     old driver of not-WINDOW, left open
spare_core_22_aoi21_1          Y      -                       _01016_                  5      1-3     not counting, to the nine count bits
_09940_                        A      _05318_                 spare_core_22_tie_2      8      1-3     hold term of the count bits forced off
_08236_                        B_N    _01015_                 net14923                 5      1-4     count bit 8 takes counting, not WINDOW

# Command time-out: phase_q STALL, next phase STALL and the count at 511 turn the next phase into ERROR_FIRST
spare_core_22_nor2_0           A      spare_core_22_tie_2     _04091_                  1      1-3     count not at 511
spare_core_22_nor2_0           B      spare_core_22_tie_2     net15114                 1      1-3     next phase bit 0
spare_core_22_nor2_0           Y      -                       eco_stall_end            new    -       count at 511 and next phase bit 0 low
spare_core_22_nand2_2          A      spare_core_22_tie_2     _02251_                  4      1-3     phase_q is STALL
spare_core_22_nand2_2          B      spare_core_22_tie_2     eco_stall_end            new    -
spare_core_22_nand2_2          Y      -                       eco_stall_end_n          new    -
spare_core_22_aoi21_0          A1     spare_core_22_tie_4     _02251_                  4      1-3     phase_q is STALL
spare_core_22_aoi21_0          A2     spare_core_22_tie_4     eco_stall_end            new    -
spare_core_22_aoi21_0          B1     spare_core_22_tie_4     net15133                 2      1-3     next phase bit 1, inverted
u_ahb_regs.phase_q[1]$_DFF_PN0_ D     net15134                eco_phase_1_d            new    -       next phase bit 1, low on a time-out
spare_core_22_aoi21_0          Y      -                       eco_phase_1_d            new    -
spare_core_22_oai21_0          A1     spare_core_22_tie_4     net15133                 2      1-3     next phase bit 1, inverted
spare_core_22_oai21_0          A2     spare_core_22_tie_5     eco_stall_end_n          new    -
spare_core_22_oai21_0          B1     spare_core_22_tie_4     _05343_                  2      1-4     next phase bit 2, inverted
_09836_                        Y      _05344_                 -                        2      1-3     old driver of next phase bit 2, left open
spare_core_22_oai21_0          Y      -                       _05344_                  2      1-3     next phase bit 2, high on a time-out (phase_q[2] and hresp_q)

# CORE_TIMEOUT, IRQ_STATUS bit 3: set by a wait that ends in ERROR at the count of 511, cleared by writing 1
spare_hclk_01_nor2_0           A      spare_hclk_01_tie_2     _04091_                  1      1-3     count not at 511
spare_hclk_01_nor2_0           B      spare_hclk_01_tie_2     _01016_                  5      1-3     not counting
spare_hclk_01_nor2_0           Y      -                       eco_wait_end             new    -
spare_hclk_01_nand2_0          A      spare_hclk_01_tie_1     eco_wait_end             new    -
spare_hclk_01_nand2_0          B      spare_hclk_01_tie_1     _05344_                  2      1-3     next phase bit 2 (ERROR_FIRST while counting)
spare_hclk_01_nand2_0          Y      -                       eco_timeout_set_n        new    -
spare_hclk_01_nand2_3          A      spare_hclk_01_tie_2     net7663                  6      1-4     ahb_hwdata[3]
spare_hclk_01_nand2_3          B      spare_hclk_01_tie_2     _01845_                  3      1-3     register write to IRQ_STATUS
spare_hclk_01_nand2_3          Y      -                       eco_timeout_keep         new    -
spare_hclk_01_nand2_1          A      spare_hclk_01_tie_1     eco_timeout_q            new    -
spare_hclk_01_nand2_1          B      spare_hclk_01_tie_1     eco_timeout_keep         new    -
spare_hclk_01_nand2_1          Y      -                       eco_timeout_hold_n       new    -
spare_hclk_01_nand2_2          A      spare_hclk_01_tie_2     eco_timeout_hold_n       new    -
spare_hclk_01_nand2_2          B      spare_hclk_01_tie_2     eco_timeout_set_n        new    -
spare_hclk_01_nand2_2          Y      -                       eco_timeout_d            new    -
spare_hclk_01_flop_0           D      spare_hclk_01_tie_0     eco_timeout_d            new    -       CORE_TIMEOUT flop
spare_hclk_01_flop_0           CLK    spare_hclk_01_tie_7     clknet_leaf_36_u_hclk_mux_clk  6  1-3     its tap in spare_taps.txt
spare_hclk_01_flop_0           Q      -                       eco_timeout_q            new    -       reset stays on net11051 (hrst_n), scan pins stay tied

# IRQ_ENABLE bit 3
spare_hclk_01_mux2_0           A0     spare_hclk_01_tie_5     eco_enable_q             new    -
spare_hclk_01_mux2_0           A1     spare_hclk_01_tie_5     net7663                  6      1-4     ahb_hwdata[3]
spare_hclk_01_mux2_0           S      spare_hclk_01_tie_5     _01878_                  2      1-3     register write to IRQ_ENABLE
spare_hclk_01_mux2_0           X      -                       eco_enable_d             new    -
spare_hclk_01_flop_1           D      spare_hclk_01_tie_0     eco_enable_d             new    -       IRQ_ENABLE bit 3 flop
spare_hclk_01_flop_1           CLK    spare_hclk_01_tie_7     clknet_leaf_43_u_hclk_mux_clk  6  1-3     its tap in spare_taps.txt
spare_hclk_01_flop_1           Q      -                       eco_enable_q             new    -       reset stays on net11051 (hrst_n), scan pins stay tied

# irq with bit 3
spare_core_15_aoi21_1          A1     spare_core_15_tie_4     eco_timeout_q            new    -
spare_core_15_aoi21_1          A2     spare_core_15_tie_4     eco_enable_q             new    -
spare_core_15_aoi21_1          B1     spare_core_15_tie_4     _04724_                  1      1-3     irq from bits 0 to 2
u_ahb_regs.irq$_DFF_PP0_       D      _04724_                 eco_irq_d                new    -
spare_core_15_aoi21_1          Y      -                       eco_irq_n                new    -
spare_core_15_inv_1            A      spare_core_15_tie_3     eco_irq_n                new    -
spare_core_15_inv_1            Y      -                       eco_irq_d                new    -

# Read data bit 3 of IRQ_STATUS and IRQ_ENABLE
spare_core_15_nand2_2          A      spare_core_15_tie_2     _00834_                  3      1-3     index is IRQ_STATUS
spare_core_15_nand2_2          B      spare_core_15_tie_2     eco_timeout_q            new    -
spare_core_15_nand2_2          Y      -                       eco_read_status_n        new    -
spare_core_15_nand2_3          A      spare_core_15_tie_2     _00829_                  3      1-3     index is IRQ_ENABLE
spare_core_15_nand2_3          B      spare_core_15_tie_2     eco_enable_q             new    -
spare_core_15_nand2_3          Y      -                       eco_read_enable_n        new    -
spare_core_15_aoi21_0          A1     spare_core_15_tie_4     eco_read_status_n        new    -
spare_core_15_aoi21_0          A2     spare_core_15_tie_4     eco_read_enable_n        new    -
spare_core_15_aoi21_0          B1     spare_core_15_tie_4     _00758_                  1      1-3     no register read in this cycle
spare_core_15_aoi21_0          Y      -                       eco_read_bit3            new    -
spare_core_15_nor2_0           A      spare_core_15_tie_2     net7710                  1      1-2     ahb_hrdata[3] of 2.2
spare_core_15_nor2_0           B      spare_core_15_tie_2     eco_read_bit3            new    -
spare_core_15_nor2_0           Y      -                       eco_hrdata_3_n           new    -
spare_core_15_inv_0            A      spare_core_15_tie_3     eco_hrdata_3_n           new    -
output7710                     A      net7710                 eco_hrdata_3             new    -       ahb_hrdata[3] output buffer
spare_core_15_inv_0            Y      -                       eco_hrdata_3             new    -

# Revision 0x02: bit 1 moves to its tie-high cell, and bit 0 to the tie-low cell of bit 1, which 2.2 has
# routed already. The pin of bit 0's own tie-low cell lies under a Metal2 wire of u_fuse._03652_, which
# the ECO must not move.
_05780_                        A2     u_ahb_regs.u_revision.g_bit[1].low   _01789_     0      none    ID bit 1, from g_bit[1].u_high
_07925_                        B      u_ahb_regs.u_revision.g_bit[0].high  u_ahb_regs.u_revision.g_bit[1].low  1  1-3  ID bit 0, from g_bit[1].u_low
