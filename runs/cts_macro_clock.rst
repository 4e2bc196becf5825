Macro clock pins on the wrong clock
===================================

The tree stage takes the SRAMs' clock pins off the net before
``clock_tree_synthesis`` and hangs each on the leaf net of the nearest
ungated flop, so that a macro is clocked with the registers that capture
its read data. In the first run with the dont-use list the log showed::

    cts: sym_b1/sram/clk0 on clknet_4_15__leaf_pclk, 404 um from its flop

The nearest flop to the write-side clock pin of ``sym_b1`` was a register
of the pclk side, so the symbol memory would have been written on pclk.
The check only excluded gated branches. It now walks each leaf up to its
root and takes only leaves of the macro's own clock net. The run was
stopped at global routing.

After the fix all 20 pins are on clk leaves. The read-side pins (clk1) are
within 77 um of their flop except ``apr_g1`` (254 um), ``edg0_hi`` (583 um)
and ``edg1_hi`` (571 um), whose capture registers sit on gated branches or
further along the band. Those three wires are an open item for the next
tree.

===========================================  ======================
Figure (5_2_cts, placement parasitics, ss)   After the fix
===========================================  ======================
Setup WNS                                    +0.60 ns
Hold WNS (both corners, 0.1 ns margin)       +0.05 ns
Hold buffers                                 1,211
Worst read-path slack through dout1          +2.75 ns
Design area                                  2,496,058 um2 (50%)
===========================================  ======================

The tree's source latency at ss reaches 5.59 ns, because the tree builder
balances the ungated registers against the deepest gated branch (the
demapper's gate with 685 sinks). That latency is a large base for the 5%
derate and is the main lever for the next tree.
