Jalap-FEC integration notes
===========================

The hub demodulator carries four copies of this block, one per carrier
group. Each copy is a hard block with its own clock trees, power grid and ten
SRAM macros. Its ports and registers are described in the Jalap-FEC
interface document, and its memories in the Jalap-FEC memory map.

Outline and pins
----------------

The block is a rectangle of 2,650.52 x 1,901.28 um (core 2,630.28 x
1,879.52 um), figures of the first placement. The pins are placed by edge:

====================================  ==============================================
Pins                                  Edge
====================================  ==============================================
``sym_*``                             west
``dec_*``                             east
``apb_*``, ``scan_*``, ``test_mode``  south, at the row ends and the gaps
``clk``, ``rst_n``, ``pclk``,         south, in the middle gap
``prst_n``
====================================  ==============================================

Signals use met1 to met4. The block's grid has met4 and met5 straps, so the
parent joins its supplies (VPWR, VGND) on met5 and must keep its own signal
routing off met5 over the block.

Clocks and port timing
----------------------

=====  =======  ==========================================================
Clock  Period   Ports timed against it
=====  =======  ==========================================================
clk    12.5 ns  ``sym_*`` (5.6 ns each way), ``dec_*`` (5.0 ns each way)
pclk   25 ns    ``apb_*`` (12.5 ns each way)
=====  =======  ==========================================================

The budgets count from the mean arrival of the block's clock at its port
registers. Every output comes straight from a register, and no input reaches
an output without one. clk is the demodulator's 160 MHz sample clock divided
by two outside the block, so the parent must deliver the divided clock (or
its phase) to the ``clk`` pin and time the symbol and decoded streams against
it. pclk is asynchronous to clk, and the block handles every crossing
between them.

In scan shift both clocks run at 40 ns.

The scan ports are timed against their own chain's clock: ``scan_in[6:0]``
and ``scan_out[6:0]`` against clk, ``scan_in[7]`` and ``scan_out[7]``
against pclk, with 5.0 ns each way in operation and 16.0 ns in shift. In
shift the reset pins are timed like data against their domain's clock, with
16.0 ns each way.

Resets
------

``rst_n`` resets the clk domain and ``prst_n`` the pclk domain. Both assert
asynchronously and release through two-flop synchronizers inside the block,
so the parent needs no synchronizer of its own. Each must stay low for at
least 200 ns. The two can be driven apart: a reset of one domain leaves the
other running, as the interface document describes.

Test
----

``scan_en`` and ``test_mode`` must be tied or driven low in operation. In
shift both are high: every memory is deselected, the reset synchronizers are
bypassed so the reset pins control the flops, and the clock gates pass the
clock. The block has eight scan chains between ``scan_in[7:0]`` and
``scan_out[7:0]``, and no chain mixes clk and pclk flops.

Hand-off views
--------------

``make handoff`` writes the GDS, a LEF abstract, Liberty timing views for
the slow, typical and fast corners (each written in a session of its own),
the final netlist, the SPEF of each corner from the sign-off run's own
extraction and the SDC of both modes, all under ``build/handoff/``. They
were written from the final database of run clean-2 (commit 2a93779, SIGNOFF
PASS) and the SPEF of that run's sign-off extraction. The outline above is
the floorplan's and is unchanged by routing. In the slow view dec_valid
leaves 6.78 to 10.43 ns after clk over the load table, in the fast view
2.42 to 3.51 ns. Every timing figure through a
macro rests on the macro's typical view with a 10% derate, so the slow and
fast views are estimates at those pins.
