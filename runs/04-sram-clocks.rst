SRAM clock pins
===============

Each SRAM clock pin must stay within about 0.2 ns of the registers that drive
and take its pins, because the read paths carry only 0.15 to 0.3 ns of slack
at full skew. The clock tree step measures this after the tree is built, and
the ECO step again on extracted wires (FLW-0941, FLW-0942 in their logs).

On the first layout of the current RTL (55,215 placed cells) the tree builder
had put every SRAM clock pin one level higher than its registers:

.. code-block:: text

   [INFO FLW-0941] u_trace_1.u_macro/B_CLK      -0.265 ns from 84 neighbouring registers
   [INFO FLW-0941] u_state_lo.u_macro/A_CLK     -0.258 ns from 140 neighbouring registers
   [INFO FLW-0942] Largest SRAM clock offset 0.265 ns (0.2 allowed).

A path report shows the same at the trace RAM (func, slow corner): the
clock reaches ``u_trace_0.u_macro/B_CLK`` at 1.899 ns and the read register
``u_trace_0.rd_data_q[3]`` at 2.162 ns. An early SRAM clock helps the read
paths and costs the address and write paths, which have about 5 ns to spare,
so it never showed as a timing failure.

The clock tree hook now puts a ``sg13g2_buf_2`` in front of each SRAM clock
pin that leads its registers by more than 0.1 ns, and marks it dont_touch so
that the repairs that follow keep it. All fourteen pins got one.

======================================== =========== ===========
figure                                   before      after
======================================== =========== ===========
largest SRAM offset, tree estimate ns    0.235       0.117
largest SRAM offset, routed ns           0.265       0.140
setup slack at global route ns           0.51        0.42
sign-off setup slack ns                  n/a         0.429
sign-off hold slack ns                   n/a         0.042
======================================== =========== ===========

The read paths of the trace RAMs are now the worst setup paths of the block
(``u_trace_0.u_macro`` to ``u_trace_0.rd_data_q[23]``, 0.449 ns at the slow
corner, with 6.96 ns of the SRAM's own clock-to-output). The worst hold path is
``u_state_hi.addr_q[4]`` into the state RAM's address at the fast corner, at
0.042 ns. The "before" column had no sign-off run, and the offsets are measured
against the slow corner only.
