Jalap-FEC memory map
====================

Five 512x32 macros of the earlier plan are replaced by ten
``sky130_sram_1kbyte_1rw1r_32x256_8`` macros (256 words of 32 bits, one
read-write port used for writes and one read port). Each earlier memory
becomes a pair of new macros with a bank select. The architecture and the
one-cycle read latency of every memory are unchanged.

Pairs
-----

The instance names are those of the final databases (runs clean-5 and
clean-15, releases 1.0 and 1.1). Each new
macro is the ``sram`` instance inside its wrapper (``rtl/sram_macro.sv``),
and each pair shares one bank-select and capture stage (``rtl/sram_pair.sv``).

========  =======================  ================  ================  ============================  ==================  =======
Memory    Earlier macro            Bank 0            Bank 1            Bank select                   Read                Latency
========  =======================  ================  ================  ============================  ==================  =======
Symbol    512x32, buffer in bit 8  ``sym_b0/sram``   ``sym_b1/sram``   earlier bit 8 (burst buffer)  one bank, muxed     1 cycle
Channel   512x32, word s           ``chn_g0/sram``   ``chn_g1/sram``   earlier bit 0 (s[0])          both banks, no mux  1 cycle
A-priori  512x32, word s           ``apr_g0/sram``   ``apr_g1/sram``   earlier bit 0 (s[0])          one bank, muxed     1 cycle
Edge 0    512x32, rows 0 to 383    ``edg0_lo/sram``  ``edg0_hi/sram``  earlier bit 8 (r[8])          one bank, muxed     1 cycle
Edge 1    512x32, rows 0 to 383    ``edg1_lo/sram``  ``edg1_hi/sram``  earlier bit 8 (r[8])          one bank, muxed     1 cycle
========  =======================  ================  ================  ============================  ==================  =======

Writers and readers:

- The input unit writes the symbol bank that it fills, and the demapper reads
  the bank of the burst that it decodes.
- The demapper writes one channel bank a cycle. The variable-node and check
  passes read the same word of both banks at once, one bank for each half of
  the lanes, so the channel pair needs no read mux and its macros can stand
  apart in the floorplan.
- The variable-node and check passes write the same word of both a-priori
  banks in one cycle, and the demapper reads one bank a cycle.
- The decoder core reads and writes both edge pairs at the same row. The
  output unit reads payload rows 0 to 15 of the low macros through the same
  read port, only while the decoder leaves the edge memory alone.

Addresses
---------

==========================  ================================  ====================
Earlier address (9 bits)    New macro                         New address (8 bits)
==========================  ================================  ====================
symbol b, word w = s[8:1]   sym_b<b>                          w
channel s[8:0]              chn_g<s[0]>                       s[8:1]
a-priori s[8:0]             apr_g<s[0]>                       s[8:1]
edge bank g, row r[8:0]     edg<g>_lo, for r < 256            r[7:0]
edge bank g, row r[8:0]     edg<g>_hi, for 256 <= r < 384     r[7:0]
==========================  ================================  ====================

Words 128 to 255 of each edge high macro are never used, since a bank has 384
rows.

Words
-----

==================  ==================================================================
Memory              Word layout
==================  ==================================================================
Symbol              symbol 2k in bits 15:0, symbol 2k+1 in bits 31:16, I above Q
Channel             four 6-bit LLRs, lane 4g+i in bits 6i+5:6i, bits 31:24 zero
A-priori            as channel
Edge                four 6-bit messages, lane 4g+i in bits 6i+5:6i, bits 31:24 zero
Edge rows 0 to 15   in the decision pass, payload byte 16c+i in byte (c mod 4) of row i
==================  ==================================================================

Port clocks
-----------

Each macro port has its own clock gate in the wrapper, enabled by the
request that drives the port's chip select, so a port is clocked only in
the cycles in which it is selected. The gates are ``<macro>/write_gate/gate``
for port 0 (``clk0``) and ``<macro>/read_gate/gate`` for port 1 (``clk1``),
for example ``edg0_lo/read_gate/gate``. In shift both ports are deselected
and both gates pass the clock. On idle cycles ``dout1`` holds the last word
read, and no reader uses it.

Timing
------

Each pair registers its bank select with the macro's own address register
and captures the selected word at the next rising edge, so every memory
keeps one cycle from address register to data register. The macro delivers
its data after the falling edge, so the select mux, the buffer at each
``dout1`` pin and the wire to the capture register share the second half of
the cycle. The memory read-latency bench measured one cycle for each of the
five memories and both bank selects (runs clean-5 and clean-15).
