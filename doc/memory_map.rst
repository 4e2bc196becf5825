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

Placement
---------

Each macro is placed by the floorplan stage from the wrapper instance that
holds it. Row macros turn dout1 toward the band between the rows (R0 in
the south row, MX in the north row), chn_g0 turns it down toward lanes 0
to 3 and chn_g1 up toward lanes 4 to 7. The tables give each macro's lower
left and upper right corners in um, in the die's coordinates, for the
outline of release 1.1 (die 2,650.52 x 1,901.28 um) and for the compact
outline (die 2,364.86 x 1,697.28 um), as both floorplan stages place them
from the same synthesis.

=======  ===========  ========================================  ========================================
Macro    Orientation  Release 1.1 outline                       Compact outline
=======  ===========  ========================================  ========================================
sym_b0   R0           275.54, 72.50 to 755.32, 470.00           132.94, 51.80 to 612.72, 449.30
sym_b1   R0           815.12, 72.50 to 1,294.90, 470.00         672.52, 51.80 to 1,152.30, 449.30
edg0_lo  R0           1,354.70, 72.50 to 1,834.48, 470.00       1,212.10, 51.80 to 1,691.88, 449.30
edg0_hi  R0           1,894.28, 72.50 to 2,374.06, 470.00       1,751.68, 51.80 to 2,231.46, 449.30
chn_g0   MX           815.58, 748.70 to 1,295.36, 1,146.20      672.52, 652.10 to 1,152.30, 1,049.60
chn_g1   R0           1,355.16, 748.70 to 1,834.94, 1,146.20    1,212.10, 652.10 to 1,691.88, 1,049.60
apr_g0   MX           275.54, 1,431.80 to 755.32, 1,829.30      132.94, 1,245.50 to 612.72, 1,643.00
apr_g1   MX           815.12, 1,431.80 to 1,294.90, 1,829.30    672.52, 1,245.50 to 1,152.30, 1,643.00
edg1_lo  MX           1,354.70, 1,431.80 to 1,834.48, 1,829.30  1,212.10, 1,245.50 to 1,691.88, 1,643.00
edg1_hi  MX           1,894.28, 1,431.80 to 2,374.06, 1,829.30  1,751.68, 1,245.50 to 2,231.46, 1,643.00
=======  ===========  ========================================  ========================================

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
