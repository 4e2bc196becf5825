Scan insertion and the shift simulation
=======================================

The scan stage (flow/scan.tcl) swaps every flop on the placed database
for its scan twin (dfxtp, dfrtp, dfstp and edfxtp to sdfxtp, sdfrtp,
sdfstp and sedfxtp), keeping the instance names. The pclk flops are found
by following pclk from its port. The clk flops are split into seven strips
of equal count, west to east, and each chain runs up its strip in 30 um
bands. A synchronizer's first stage is always followed by its own second
stage. The stage log read::

    scan: 9494 clk flops and 182 pclk flops swapped
    chain 0 clk 1357 ...
    chain 6 clk 1352 ...
    chain 7 pclk 182 registers.status_sink.shadow[19]$_DFFE_PP_ registers.status_sink.shadow[53]$_DFFE_PP_

The wider flops moved cells by up to 180 um in legalization, and
``repair_design`` then buffered the enable and the chain ends with 111
buffers (18 slew and 8 capacitance misses found).

scripts/scan_shift.sh builds the netlist with Verilator, with cell models
that Yosys writes from the slow Liberty and the clock-gate and SRAM models
of tb/models/. It shifts a pseudo-random pattern through all eight chains
at 25 MHz and holds each scan output to its input, delayed by the chain's
length. On the netlist of the scan database it gave::

    chain 6: 1352 flops, 69 bits checked
    chain 7: 182 flops, 1239 bits checked
    BENCH PASS

tests/cases/cut_scan_chain.py ties the scan input of chain 4's last flop
low in a copy of the netlist. The same script then failed, as it must::

    chain 4: cycle 1373 gave 0, expected 1
    BENCH FAIL: 33 of 1692 scan_out bits wrong

Both runs took about 2.5 minutes, nearly all of it in the Verilator build.
The run on the final netlist is part of ``make flow-signoff``.
