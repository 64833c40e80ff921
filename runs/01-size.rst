Size and tap count
==================

The first synthesis of the whole block counted 42,103 cells (6,421
registers) at 12 taps, against the requirements' estimate of 32,000 and the
plan's own estimate of about 40,000. The plan sets TAPS within 8 to 16 to come
nearest 32,000, so we synthesized again at 8 taps.

===== ======== ========== ===================
TAPS  cells    registers  area um2 (with RAMs)
===== ======== ========== ===================
12    42,103   6,421      1,661,491
8     40,987   5,881      1,629,021
===== ======== ========== ===================

A tap costs only about 45 cells a band, because each correlator's complex
multiplier is shared by all taps and is most of its 3,400 cells. Eight taps is
therefore the setting nearest 32,000, and the block stays about 9,000 cells
(28%) over the estimate. The excess is in the fixed parts: the channelizer
(about 6,000 cells, 1,239 registers for its six-deep histories), fusion (four
16x8 and one 16x16 complex multiplier) and the registers that keep every
configuration, counter and handshake. Nothing was cut or padded to reach the
figure. Both runs used the slow-corner library with the layout estimate and
the flow's constraints of the time, so the timing figures are estimates only.
