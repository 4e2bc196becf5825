Jalap-FEC interface
===================

The block has a symbol input and a decoded-bit output in the clk domain, an
APB register port in the pclk domain, and the test ports. Every stream is
valid/ready: a beat moves at a rising edge of its clock where both valid and
ready are 1. Valid, once high, stays high with its data unchanged until the
beat moves, and ready may change at any edge. Every output of the block comes
straight from a register.

Ports
-----

=================  ====  =====  ======  =====================================================
Port               Dir   Width  Clock   Meaning
=================  ====  =====  ======  =====================================================
clk                in    1      .       decoder clock, 80 MHz
rst_n              in    1      .       clk-domain reset, low active, asynchronous assertion
pclk               in    1      .       APB clock, 40 MHz, asynchronous to clk
prst_n             in    1      .       pclk-domain reset, low active, asynchronous assertion
sym_valid          in    1      clk     symbol beat valid
sym_ready          out   1      clk     symbol beat accepted
sym_first          in    1      clk     first symbol of a burst
sym_last           in    1      clk     last symbol of a burst
sym_data           in    16     clk     I sample in 15:8, Q sample in 7:0, two's complement
sym_scale          in    18     clk     scale word, Q2.15, read with sym_first
dec_valid          out   1      clk     decoded byte valid
dec_ready          in    1      clk     decoded byte accepted
dec_last           out   1      clk     last byte of a burst (byte 127)
dec_data           out   8      clk     decoded byte
apb_paddr          in    12     pclk    byte address, bits 1:0 ignored
apb_psel           in    1      pclk    APB select
apb_penable        in    1      pclk    APB access phase
apb_pwrite         in    1      pclk    write
apb_pwdata         in    32     pclk    write data
apb_prdata         out   32     pclk    read data, valid with apb_pready in a read
apb_pready         out   1      pclk    access done
apb_pslverr        out   1      pclk    access refused, valid with apb_pready
scan_en            in    1      .       scan shift enable, 0 in operation
test_mode          in    1      .       test mode, 0 in operation
scan_in            in    8      .       scan chain inputs
scan_out           out   8      .       scan chain outputs
=================  ====  =====  ======  =====================================================

``scan_en`` and ``test_mode`` must be 0 in operation. ``scan_out`` carries no
function outside scan shift.

Symbol input
------------

A burst is a run of up to 512 symbols. Symbol s of a burst (from 0) is the
s-th accepted beat from the one that has ``sym_first``.

- A beat with ``sym_first`` opens a burst, and ``sym_scale`` is taken from
  that beat alone. A beat with both ``sym_first`` and ``sym_last`` is a burst
  of one symbol.
- The burst is complete at the beat with ``sym_last`` or at its 512th symbol,
  whichever comes first. Symbols 0 to L-1 of a burst of length L are decoded,
  and symbols L to 511 are erasures.
- A beat with ``sym_first`` while a burst is open, not yet complete, restarts
  the burst: the symbols before it are dropped, and the restart counter
  (FRAMING) counts one.
- A beat without ``sym_first`` while no burst is open is accepted and
  discarded, and the discard counter (FRAMING) counts one. This covers the
  beats after the 512th symbol, beats before the first ``sym_first``, and the
  rest of a burst cut by a clk reset.
- ``sym_ready`` is 1 while a symbol buffer is free or is being filled, and 0
  while both buffers are held and while rst_n is low. The decoder takes
  complete bursts in the order they completed.

A buffer holds a burst from its completion until the burst's last demapping
pass has read its last symbol. A burst in its output, or one waiting for the
output after its last demapping pass, holds none, so more than two complete
bursts can be outstanding.

Decoded output
--------------

Each burst gives 128 bytes, payload byte 0 first. Bit j of byte b
(``dec_data[j]``) is information bit 8b + j, and ``dec_last`` is 1 on byte
127 alone. A burst's bytes come out in one run, with ``dec_valid`` at 1 from
its first byte until its last byte has moved, and ``dec_ready`` may stall
them at any beat. While the output stalls, the next burst's decoding goes on
up to its first edge-memory write, and then waits.

Burst timing
~~~~~~~~~~~~

With ``dec_ready`` held high, the last byte of a burst leaves at most 7,800
clk cycles after the later of its last symbol accepted and the previous
burst's last byte. Each cycle with ``dec_ready`` at 0 after the later of those
two events can add one cycle to this limit. A burst that waits for HOLD to be
cleared, or for the first configuration committed after a clk reset, is not
held to it. The CYCLES register gives the count from the start of the
burst's first demapping pass to its last byte.

Registers
---------

The registers are 32 bits wide at word addresses. An access takes two pclk
cycles, a setup and an access phase, with ``apb_pready`` 1 in the access
phase. Bits not listed read 0, and writes to them are ignored. The Reset
column gives CTRL's value after prst_n and the status registers' values after
rst_n. CONFIG keeps its value until the first configuration is committed.

=======  ========  ======  ===========  ===========================================================
Address  Name      Access  Reset        Fields
=======  ========  ======  ===========  ===========================================================
0x000    CTRL      RW      0x0000_0006  2:0 ITERATIONS, 8 HOLD
0x004    STATUS    RO      0x0000_0000  0 DECODING, 1 BUFFER0_HELD, 2 BUFFER1_HELD, 3 CONFIG_COMMITTED
0x008    BURSTS    RO      0x0000_0000  15:0 bursts whose last byte has left since the clk reset
0x00C    CYCLES    RO      0x0000_0000  15:0 cycles of the last burst, first demapping pass to last byte
0x010    FRAMING   RO      0x0000_0000  7:0 restarts, 23:8 discarded beats, since the clk reset
0x014    ID        RO      0x4A46_0100  block identifier
0x018    CONFIG    RO      0x0000_0006  the configuration committed in the clk domain, in CTRL's layout
=======  ========  ======  ===========  ===========================================================

- ITERATIONS is the number of outer iterations, 1 to 6. A write of 0 or 7
  stores 6.
- HOLD stops the decoder from starting a new burst. A burst in decoding
  finishes, and the input keeps filling free buffers.
- BURSTS and the two FRAMING counts wrap. CYCLES stops at 65,535 for a
  burst that takes longer, as one behind a long ``dec_ready`` stall can.
- CTRL takes effect in the clk domain at the start of the next burst's first
  demapping pass. Bursts already started keep the configuration they started
  with. The value of a CTRL write, or of a later one, is committed in the clk
  domain within 1 us of the end of its access, unless a reset is low in that
  time.
- DECODING is 1 from the start of a burst's first demapping pass until its
  last byte has left. BUFFERn_HELD is 1 from the completion of a burst in
  symbol buffer n until its last demapping pass has read its last symbol. A
  burst opens in buffer 0 if that buffer is free, otherwise in buffer 1.
  CONFIG_COMMITTED is 1 once a configuration has been committed since the clk
  reset.
- STATUS, BURSTS, CYCLES, FRAMING and CONFIG are status registers. They are
  copied from the clk domain in a continuous loop and are at most 500 ns old
  at the end of the access that reads them. All five come from the same
  copy, so they agree with one another.

An access ends with ``apb_pslverr`` in these cases, and a read then returns 0:

- an address that is not in the table, or a write to a read-only register
  (the write has no effect);
- a read of a status register while the clk domain is in reset, and after
  either reset until the first copy from the clk domain has arrived, which
  is at most 1 us after the later release. A read that starts within three
  pclk cycles of rst_n falling may still return the last copy.

While prst_n is low, ``apb_pready`` is 0 and no access completes. An access
that the master holds through prst_n, or starts while it is low, completes
after the release as one that starts in the first cycle after it. The reset
synchronizer keeps the register file in reset for two pclk cycles after
prst_n rises, so an access that starts within three pclk cycles of the
release completes with at most two wait states.

Resets
------

Each reset must stay low for at least 200 ns (16 clk or 8 pclk periods).

====================  ==========================================================================
Event                 What is seen
====================  ==========================================================================
rst_n low             ``sym_ready`` and ``dec_valid`` 0, the burst in progress and the stored
                      bursts are lost, status reads end with PSLVERR, APB writes still complete
rst_n released        ``sym_ready`` rises at the third clk edge after the release. Symbols are
                      then accepted and discarded until one has ``sym_first``. No burst starts
                      decoding until the register file's contents, taken after the release, are
                      committed in the clk domain, so the first burst uses the programmed
                      configuration
prst_n low            ``apb_pready`` 0, registers back to their reset values
prst_n released       accesses complete, the first ones with up to two wait states. The register
                      file's reset values reach the clk domain and take effect from the next burst
====================  ==========================================================================

The decoder waits while pclk is in reset, if it has no committed
configuration since its own reset.

Where requests meet
-------------------

- Two CTRL writes in quick succession: the clk domain ends with the last
  value written. Whether it also commits an earlier one for a burst that
  starts in between is free, but it never commits a mix of two values.
- A CTRL write while a burst decodes: the burst finishes with its own
  configuration, and the new one applies from the next burst.
- A status read while a copy arrives: the read returns the old or the new
  copy, whole.
- A prst_n within 62.5 ns of the end of a CTRL write cuts its transfer, and
  the clk domain keeps its earlier configuration. A later prst_n may find the
  write already committed. The reset values follow in both cases, never a
  mix.
- A CTRL write while rst_n is low: the write completes, and the first
  configuration committed after the release is the register file's contents
  taken after the release, so a first burst waits under HOLD or runs with the
  written ITERATIONS (unless a prst_n has since returned CTRL to its reset
  value). The same holds for status: the first copy after prst_n is taken
  after the release.
- A ``sym_first`` in the same beat as a burst's 512th symbol of another
  burst cannot happen, since a beat belongs to one burst. A ``sym_first`` on
  the beat after a complete burst opens the next burst in the other buffer.
- The output and the next burst's first pass share the edge memory. The next
  burst's variable-node pass starts only once the output has read payload
  rows 0 to 15, so bytes are never overwritten, and the output has the read
  port to itself while it reads.
- A CTRL write that sets HOLD while a complete burst is ready to start:
  whether that burst starts is free. Once HOLD has been committed in the
  clk domain, no further burst starts until a write clears it.
- A burst's last byte in the cycle in which the next burst starts: both
  take effect. BURSTS counts the finished burst, STATUS.DECODING stays 1, and
  each burst keeps its own CYCLES count.
- rst_n and prst_n low together: each domain behaves as in the table above.
  After both are released, the register file's contents (its reset values
  unless CTRL has been written since) are sent to the clk domain, and no
  burst starts before they are committed, whichever reset ends first.
