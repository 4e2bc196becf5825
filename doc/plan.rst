Jalap-FEC plan
==============

Jalap-FEC is one iterative-demapping decoder of the hub demodulator's return
link. It takes a 16QAM burst of up to 512 symbols, demaps it with a-priori
feedback from a repeat-accumulate decoder, runs six outer iterations and
returns the 1,024 payload bits eight at a time. The block is closed on
sky130hd at 80 MHz. Ten ``sky130_sram_1kbyte_1rw1r_32x256_8`` macros replace
the five 512x32 macros of the earlier plan, and the architecture, the burst
cycle count and the one-cycle read latency of every memory carry over
unchanged.

This document is the specification. What is seen at the ports and registers
is given in the Jalap-FEC interface document, and the findings against this
plan are in the Jalap-FEC design review.

Code
----

The code is a systematic repeat-accumulate code of rate 1/2.

- 1,024 information bits u(0) to u(1023), each repeated three times, give
  3,072 edges. Edge x in variable order belongs to information bit x div 3.
- The edges pass the quadratic permutation polynomial interleaver
  pi(y) = (47 y + 96 y^2) mod 3072. Edge y in check order is edge pi(y) in
  variable order.
- Check j (0 to 1023) combines the check-order edges 3j, 3j+1 and 3j+2 with
  the accumulator: p(j) = p(j-1) xor the three information bits, with
  p(-1) = 0.
- The codeword is u(0..1023) followed by p(0..1023).

The reference model checks on every run that pi is a bijection, that no check
meets one information bit twice, that the two-addition recurrence below gives
pi for every y, and that the eight-lane row and rotation property holds for
every cycle and lane.

Lanes
-----

We use eight lanes. Lane c owns information bits 128c to 128c+127, the
variable-order edges 384c to 384c+383, the checks 128c to 128c+127 and the
check-order positions 384c to 384c+383. The lane count must divide 1,024 for
the segments to be whole and for the row property to hold, so within the
accepted range of 6 to 10 only 8 works.

Row property. Since 96 x 384 = 12 x 3072 and 47 = -1 mod 8,
pi(384c + t) = pi(t) + 384 ((-c) mod 8) mod 3072. At cycle t (0 to 383) of a
check pass every check lane c therefore needs edge row pi(t) mod 384 of the
edge memory, from storage lane s = (r - c) mod 8 with r = pi(t) div 384. The
map from s to c is its own inverse, so the read network and the write-back
network have the same form: negate the lane index mod 8, then rotate by r.

Address streams. pi(t+1) = pi(t) + d(t) and d(t+1) = d(t) + 192, both mod
3072, with pi(0) = 0 and d(0) = 143. The backward stream uses
d(t-1) = d(t) - 192 and pi(t-1) = pi(t) - d(t-1). Both streams keep pi as a
row (0 to 383) and a rotation (0 to 7), and add in that mixed radix, so
neither divides.

Arithmetic
----------

Messages, channel LLRs and a-priori values are 6-bit two's complement numbers
held in the symmetric range -31 to +31, in units of 0.5 natural-log units. A
positive LLR favours bit value 0. sat6(x) clips an integer to -31 to +31. The
boxplus of a set of values, bp(...), is the min-sum form: its magnitude is the
least magnitude of the set, and it is negative when an odd number of the set
are negative (zero counts as positive).

Noise scaling
~~~~~~~~~~~~~

The multiplier takes a 20-bit signed operand A in Q5.14 and the 18-bit signed
scale word S in Q2.15 (``sym_scale``). Their 38-bit product P has 29
fractional bits. The result is R = P / 2^15 rounded half away from zero: for
P >= 0 one is added when bit 14 of P is set, and for P < 0 one is added when
bit 14 is set and any of bits 13 to 0 is set, after the arithmetic shift.
R is then saturated to -(2^19 - 1) to 2^19 - 1, so -2^19 never appears
(0x80001 and 0x7FFFF are the limits).

A sample byte v (I or Q, signed) stands for v / 32, so the 16QAM levels -3,
-1, +1 and +3 are bytes -96, -32, 32 and 96. In Q5.14 the sample is v x 2^9.
The scale word is S = 2 / N0 in the units where the levels are -3, -1, +1
and +3, so S = 1 / sigma^2 for a per-dimension noise variance sigma^2.

Each burst makes two kinds of products with its own scale word:

- the scaled sample t = R(v x 2^9, S), for the I and the Q byte of each
  symbol;
- the level term u = R(2^13, S), which is S / 2 in Q5.14, formed once when
  the burst's D(0) starts and kept for its six demapping passes.

The level terms follow the scale word, so a change of scale weights the
distances to all four levels alike (the max-log metric is
-(y - x)^2 / N0 = t x - u x^2 plus a term common to all x).

Demapper
~~~~~~~~

Each symbol carries four bits. Position 0 is the sign bit of I, position 1 the
amplitude bit of I, position 2 the sign bit of Q and position 3 the amplitude
bit of Q. In each dimension the Gray labels (sign, amplitude) of the levels
are +3: (0, 0), +1: (0, 1), -1: (1, 1) and -3: (1, 0).

For one dimension, with t and u in Q5.14 and the a-priori values a_s (sign)
and a_a (amplitude) taken as A = a x 2^13 in Q5.14, the level metrics are

- M(+3) = 3t - 8u, M(+1) = t, M(-1) = -t, M(-3) = -3t - 8u,

and each bit whose label is 0 adds its a-priori value to the metric of the
level. The extrinsic value of a bit leaves out its own a-priori value:

- L_s = max(M(+3) + A_a, M(+1)) - max(M(-3) + A_a, M(-1))
- L_a = max(M(+3) + A_s, M(-3)) - max(M(+1) + A_s, M(-1))

Each L is then made a 6-bit value: sat6((L + 2^12) >> 13), with an arithmetic
shift, so halves round toward plus infinity. The largest magnitude of L is 1,564,672, so
the intermediate sums fit in 22 bits. With bytes as operands the magnitude of t is at most
2^18, so the multiplier's saturation is reached only by its own unit bench.

A symbol past the end of a short burst is an erasure: its four channel LLRs
are 0, whatever the a-priori values.

Variable nodes
~~~~~~~~~~~~~~

For information bit b with channel LLR l(b) and the three check messages
m0, m1, m2 of its edges 3b, 3b+1, 3b+2 (from the previous check pass, zero in
iteration 0):

- sum = m0 + m1 + m2, kept at 8 bits;
- the variable-to-check message on edge 3b+e is sat6(l(b) + sum - m_e);
- the a-priori value written for b is sat6(sum).

Accumulator
~~~~~~~~~~~

Check j has the variable-to-check messages v0, v1, v2 of its check-order
edges 3j, 3j+1, 3j+2 and the channel LLR lp(j) of parity bit p(j). The
forward metric alpha(j) is the LLR of p(j) from checks up to j, and the
backward metric beta(j) is the LLR of p(j) from checks after j:

- alpha(j) = sat6(lp(j) + bp(alpha(j-1), v0, v1, v2))
- beta(j-1) = bp(sat6(lp(j) + beta(j)), v0, v1, v2)

Check j sends

- to edge k: c_k = bp(alpha(j-1), sat6(lp(j) + beta(j)), the two other v's);
- to parity bit p(j), as its a-priori value: sat6(bp(alpha(j-1), v0, v1, v2)
  + beta(j)).

Windows and boundaries. Lane c runs its 128 checks in four windows of 32
checks. The forward recursion runs through the lane's checks without a break.
The backward recursion of window w starts at the window's last check, from a
boundary value, and runs to its first check. The boundary values are:

- alpha(-1) = +31 in lane 0 (the strongest metric for p(-1) = 0), every pass;
- alpha(128c - 1) for lane c > 0 is the alpha(128c - 1) that lane c-1 formed
  in the previous check pass of the burst;
- beta(1023) = 0 at the end of lane 7, every pass;
- beta(128c + 32w + 31) for window w < 3 is the beta of that check that the
  lane formed in the previous check pass, when its window w+1 ran backward;
- beta(128c + 127) for lane c < 7 is the beta(128(c+1) - 1) that lane c+1
  forms in the current pass, when its window 0 ran backward.

Every stored boundary value is 0 at the start of a burst, so C(0) starts from
zero except at the two chain ends.

Decision
~~~~~~~~

After the last check pass, information bit b is decided as 1 when
l(b) + m0 + m1 + m2 < 0, and as 0 otherwise, with l(b) from the last
demapping pass and the m's from the last check pass.

Passes and schedule
-------------------

An outer iteration n (0 to N-1, N = 6 by default) has three passes.

==========  ======================  =========================================  ==========================================
Pass        Cycles at eight lanes   Reads                                      Writes
==========  ======================  =========================================  ==========================================
D(n)        512 + pipeline          symbol memory, a-priori memory             channel memory
V(n)        384 + pipeline          edge rows t, channel words 0 to 127        edge rows t, a-priori words 0 to 127
C(n)        384 + one window        edge rows pi(t) mod 384, words 128 to 255  edge rows, a-priori words 128 to 255
Decision    384 + pipeline          edge rows t, channel words 0 to 127        edge rows 0 to 15 (payload bytes)
==========  ======================  =========================================  ==========================================

- D(0) takes every a-priori value as zero, since the a-priori memory still
  holds the previous burst's values, or nothing after reset. D(n+1) reads the
  information a-priori values that V(n) wrote from the messages of C(n-1),
  and the parity a-priori values that C(n) wrote. This one-iteration lag is
  part of the frozen schedule.
- V reads three edge rows a bit, one a cycle. In V(0) the check messages are
  zero and V does not read the edge memory.
- C reads row pi(t) mod 384 in both edge banks at cycle t. From cycle 96 on,
  the write-back of the previous window (in reverse order, with its own
  rotation) shares the cycle with the read, so C uses two networks and the
  backward address stream.
- A check takes three cycles, so every operand of the forward and backward
  recursions except the previous metric is prepared in the two cycles before,
  and both recursions are one-cycle loops.
- The decision pass reads like V. Lane c packs its bits into payload bytes
  16c to 16c+15 and writes byte i to row i of its edge bank on port 0, in
  byte (c mod 4) of the word. The output unit reads the bytes back in payload
  order on port 1, only once the decision pass has left rows 0 to 255. The
  RTL starts the output later, in the cycle after the decision pass has
  written its last row, which is what the cycle budget below counts.

Start conditions:

- D(0) starts in the cycle after these conditions hold: a symbol buffer
  holds a complete burst, the decision pass of the previous burst has read
  the channel memory, the configuration has been committed since the last clk
  reset, and HOLD is 0 in the committed configuration.
- V(n) starts when D(n) has written channel word 127 of both groups (symbol
  255). Its first edge write waits until the output has read rows 0 to 15 of
  the previous burst.
- C(n) starts when V(n) has written its last row and D(n) has finished.
- D(n+1) starts when C(n) has read its last row. Its parity half (symbols 256
  to 511) waits for the end of C(n)'s last backward window. The backward run
  reads each parity channel word a second time instead of keeping it in the
  window buffer, so D(n+1) must not write channel words 128 to 255 before
  then either.
- The decision pass starts when C(N-1) has written its last row.
- The symbol buffer of a burst is freed when D(N-1) has read its last symbol.

Cycle budget
~~~~~~~~~~~~

========================================================  ===================
Quantity                                                  Estimate at 8 lanes
========================================================  ===================
Outer-iteration period (D info half, V, C)                264 + 390 + 384 = 1,038
Six iterations                                            6,228
Last backward window, decision pass, output drain         104 + 390 + 116
Idle decoder, last symbol accepted to last output beat    about 6,850
Back-to-back bursts, interval between last output beats   about 6,715
Limit (specification)                                     7,800
========================================================  ===================

The bench measures each burst from the later of its last symbol accepted and
the previous burst's last output beat, to its own last output beat, with
``dec_ready`` held high, and prints the largest as ``FIGURE burst_cycles``.

Memories
--------

Every memory keeps one cycle from its address register to its data register.
The macro registers the address at the rising edge and delivers data after
the falling edge. The bank-select mux, the pin buffer and the wire to the
capture register must finish in the half cycle that is left. Every memory
reads on port 1 and writes on port 0.

==========  ==========================  ==================  ==================================  ==================
Memory      Earlier macro               New macros          Word                                Bank select
==========  ==========================  ==================  ==================================  ==================
Symbol      1 x 512x32, buffer = bit 8  sym_b0, sym_b1      symbols 2k (15:0) and 2k+1 (31:16)  burst buffer
Channel     1 x 512x32, word s          chn_g0, chn_g1      four LLRs, lanes 4g to 4g+3         symbol bit 0
A-priori    1 x 512x32, word s          apr_g0, apr_g1      four LLRs, lanes 4g to 4g+3         symbol bit 0
Edge 0      1 x 512x32, rows 0 to 383   edg0_lo, edg0_hi    four messages, lanes 0 to 3         row bit 8
Edge 1      1 x 512x32, rows 0 to 383   edg1_lo, edg1_hi    four messages, lanes 4 to 7         row bit 8
==========  ==========================  ==================  ==================================  ==================

Word layouts:

- A symbol is I in bits 15:8 and Q in bits 7:0 of its half word.
- Lane c's field in a channel, a-priori or edge word is bits 6(c mod 4)+5 to
  6(c mod 4). Bits 31:24 are written as zero.
- Symbol s = 2k (k < 128) carries information bits 128c + k, c = 0 to 3, in
  its positions 0 to 3, and s = 2k+1 carries them for c = 4 to 7. Symbols
  256 + 2m and 257 + 2m carry parity bits 128c + m in the same way.
- Symbol s goes to channel group s mod 2, word s div 2. Word k (k < 128) of
  group g therefore holds information step k and word 128 + m holds parity
  step m, so V and C read one word from each group at the same address
  without a mux. Only D's symbol and a-priori reads and the edge banks switch
  between macros at read time.
- Edge row t of bank g holds the message of variable-order edge 384c + t in
  lane c's field, for the lanes c of the bank.
- During the decision pass rows 0 to 15 hold payload bytes, byte (c mod 4) of
  row i being payload byte 16c + i.

Port clock gates
~~~~~~~~~~~~~~~~

The macro's Liberty view charges 9.59 pJ on every edge of clk0 and clk1,
whether or not the port is selected, so a free-running port costs 1.53 mW at
80 MHz and the twenty ports 30.7 mW. On the workload (run clean-5) the ports are selected
in 3% (sym_b1 port 0) to 45% (edg0_lo port 1) of the cycles, 26% on average.
Each port's clock therefore comes from its own clock gate in the SRAM
wrapper (``sram_macro``):

=======  ================  =========================  ====================================
Port     Gate enable       Gate test enable           Chip select
=======  ================  =========================  ====================================
0        ``write_enable``  ``test_mode``              ``csb0 = ~(write_enable & ~test_mode)``
1        ``read_enable``   ``test_mode``              ``csb1 = ~(read_enable & ~test_mode)``
=======  ================  =========================  ====================================

- The enable is the request that drives the chip select, so in operation
  the macro sees a clock edge in exactly the cycles in which it is
  selected. The enable is taken ahead of ``test_mode``: with the enable
  held at 0 by case analysis in shift, the timer reads the gate's output as
  constant despite the test enable, and the macros would go unclocked.
- The gate's latch needs the request about 0.25 ns before the gate's own
  clock at ss, and that clock leads the macro's by the gate delay, so the
  request must reach the gate about 0.5 ns earlier than it must reach csb.
  The requests leave registers a cycle ahead with several nanoseconds to
  spare, and sign-off times the gating check at the gate.
- Reads keep their one-cycle latency. The address is registered at the
  gated rising edge and the data follows the falling edge, which the gate
  passes unchanged. On idle cycles dout1 holds the last word read, and the
  bank-select mux and capture register ignore it as before.
- In shift, ``test_mode`` holds both chip selects high and drives the gate's
  test enable, so the deselected ports see the clock through the gate. Shift
  timing then sees the same gate delay as func, and hold repair, which runs
  with the test ports free, covers both modes.
- Each gate is a ``sky130_fd_sc_hd__sdlclkp_2``. The flow takes the gate's
  clock from the leaf net of the register nearest the macro pin, as it did
  for the macro pin itself, and stands the gate 4 um from the pin, so the
  leaf net takes the long wire and the gate drives only a stub. The macro's
  clock then arrives one gate delay after its registers' (about 0.3 ns at
  ss). The half-cycle read path has over 2.5 ns of slack to give, and the
  hold checks at the macro's inputs grow by the same delay, which hold
  repair covers at the fast corner.

Old-to-new memory map
~~~~~~~~~~~~~~~~~~~~~

The address map from the five earlier macros to the ten new ones, with the
instance names, is the Jalap-FEC memory map.

Read path budget
~~~~~~~~~~~~~~~~

At ss, 1.60 V, 100 C the clock period of 12.5 ns leaves 6.25 ns after the
falling edge. The capture register's setup (0.48 ns for a scan flop), the
setup uncertainty (0.375 ns) and 5% OCV on the clock (about 0.3 ns) leave
about 4.8 ns from the falling edge, of which the macro's own clock-to-output
takes most. The pin buffer, the mux and up to 180 um of wire take about 2 ns.
The macro has a typical Liberty view only, so every ss figure through it
rests on a 10% derate and is an estimate.

Clocks, resets and modes
------------------------

=====  =======  =================================================
Clock  Period   Source
=====  =======  =================================================
clk    12.5 ns  port clk, the 160 MHz sample clock divided by two
pclk   25 ns    port pclk, asynchronous to clk
both   40 ns    the same ports in scan shift
=====  =======  =================================================

The register file sits in the pclk domain, everything else in the clk domain.

Resets
~~~~~~

``rst_n`` (clk domain) and ``prst_n`` (pclk domain) assert asynchronously and
release through two-flop reset synchronizers. A reset of one domain alone
leaves the other running.

- While rst_n is low, ``sym_ready`` and ``dec_valid`` are 0, any burst in
  progress is lost, and an APB read of a status register ends with
  PSLVERR. After rst_n, the input unit discards symbols until one has
  ``sym_first``, and the decoder starts no burst until a configuration has
  been committed since its own reset.
- While prst_n is low, ``apb_pready`` is 0 and the register file holds its
  reset values. After prst_n the register file sends its whole contents to
  the clk domain again, so the decoder follows the reset values from its next
  burst on.

Configuration reaches clk and status returns through four-phase level
handshakes whose idle state is the reset state of both ends. A transfer
carries the whole configuration or the whole status word. Each sink is level
sensitive: while idle with its acknowledge low, it captures the data into a
shadow register when it sees its synchronized request high, commits the
shadow only if the request is still high three cycles later, and only then
acknowledges. A request that falls in that window (its source was reset)
leaves the sink's word as it was, so neither side takes a word from a source
that is being reset. The committed configuration takes effect when the next
burst's D(0) starts.

A source whose sink is in reset starts a transfer within a few cycles, with
the word captured as its request rises, and holds it open until the sink's
reset ends. A sink therefore acknowledges the first transfer that it accepts
after its own reset without committing it, and that transfer does not count
as a commit. The source then starts a new transfer, which captures its data
after the release, so the first configuration committed after rst_n and the
first status copy after prst_n are both current. A CTRL write that completes
while rst_n is low is therefore the one the first burst uses, unless a
prst_n follows it and returns CTRL to its reset value.

The pclk side starts a transfer when CTRL is written, after its own reset,
and whenever it is idle while the clk side reports that it holds no
committed configuration (after a clk reset, and until a commit is seen). A
write during a transfer waits and gets a transfer of its own. The request rises at the first pclk edge after
the access that writes CTRL, so a prst_n that falls within 62.5 ns of the
end of that access cuts the transfer and leaves the clk domain on its earlier
configuration until the reset values arrive. The clk side's status words travel the other way in a
continuous loop of transfers.

Minimum reset length. A reset must be seen by the other domain and must let
a transfer that it cuts come back to idle. The clk side's running flag crosses
a two-flop pclk synchronizer (two pclk periods, 50 ns), and one handshake
round trip takes three clk and three pclk periods (112.5 ns), since each
direction crosses a two-flop synchronizer and a register. Together with the
two-cycle reset synchronizer of the reset domain this gives 187.5 ns, so both
rst_n and prst_n must stay low for at least 200 ns (16 clk or 8 pclk
periods).

Modes
~~~~~

The modes are func and shift. In shift, ``scan_en`` and ``test_mode`` are 1,
every memory is deselected, the reset synchronizers are bypassed, and the
clock gates pass the clock through their test enable. Full scan uses eight
chains, and no chain mixes clk and pclk flops.

Clock gates (``sky130_fd_sc_hd__sdlclkp`` with ``scan_en`` on its test
enable) stop each lane, the demapper and every window-buffer entry when idle.
Synchronizers, clock gates and SRAMs are behind wrappers.

Floorplan
---------

The outline is a rectangle 1.4 times as wide as it is tall, sized for 48%
starting utilization from the first synthesis. With 1.91 mm2 of macros and
about 0.45 mm2 of cells the core is about 2,620 x 1,870 um. Five macros of
479.78 um do not fit across that width with room for their side pins, so the
rows hold four.

- South row in R0, 60 um in from the core edge, west to east: sym_b0, sym_b1,
  edg0_lo, edg0_hi. North row in MX, 60 um in from the north edge: apr_g0,
  apr_g1, edg1_lo, edg1_hi. Gaps are 60 um, so a row is 2,099 um wide and is
  centred, leaving about 260 um at each end.
- Every row macro turns its dout1 edge to the central band, so each read mux
  and capture register sits in the band beside its pair. The port-0 edge
  faces a 60 um strip with rows and taps, where the write drivers sit.
- chn_g0 and chn_g1 stand side by side in the middle of the band, chn_g0 in
  MX with dout1 down toward lanes 0 to 3, chn_g1 in R0 with dout1 up toward
  lanes 4 to 7.
- The input unit sits at the west end, the demapper in the west of the band,
  lanes 0 to 3 along the south channel, lanes 4 to 7 along the north channel,
  the networks, address streams and sequencer east of the channel pair, the
  output unit at the east edge and the APB unit at the south-west end.
- Symbol pins are on the west edge and decoded-output pins on the east edge.
  APB and scan pins use the south edge's row ends and gaps, with clk, rst_n,
  pclk and prst_n in the middle gap.
- Signals use met1 to met4. The grid has met4 and met5 straps, with met5
  crossing the macros to reach their met4 rings.

Compact outline
---------------

The derivative ``jalap_fec_compact`` has the same RTL, constraints, ports
and targets in a smaller die: 1.4:1 at 60% starting utilization. With the
same synthesis (415,372 um2 of cells, 1,907,126 um2 of macros) the
floorplan's formula gives a core of 2,344.62 x 1,675.52 um and a die of
2,364.86 x 1,697.28 um (4,013,830 um2, against 5,039,381 um2 for the
48% outline). ``OUTLINE=compact`` selects its settings in the flow.

We kept the arrangement of the 48% outline after trying the others on
paper against the data flow:

- Five macros do not fit across the core (5 x 479.78 = 2,398.9 um against
  2,344.62 um), so a row still holds four and two macros are left for the
  middle.
- Turned macros (R90) would put the 32 dout1 pins of each on a side
  facing a 60 um gap, so the bank-select muxes and capture registers of
  the half-cycle read would sit in the gaps, away from the lanes.
- The channel pair feeds every lane without a mux, lanes 0 to 3 from
  chn_g0 and lanes 4 to 7 from chn_g1. In the middle of the core it is
  nearest to both lane groups and to the edge banks in the rows, so it
  stays there with its dout1 edges toward the two bands.

What changes is the height left for the bands. The core is 204 um lower,
and three macros of 397.5 um stand in each column, so with the strips of
60 um of the 48% outline each band would be about 181 um high. In the first
placement trial (compact-A in the run records) global routing overflowed at
the dout1 edges of sym_b0, sym_b1 and chn_g1. The strips along the south
and north edges carry only the port-0 buses and the read addresses on the
outer edges. In release 1.1 up to 63 nets crossed a section of the south
strip (under edg0_lo), 31 to 36 of them on met1. A 41 um strip holds 60 met3
tracks and about 57 usable met1 tracks, so we set the strips to 40 um, which
gives the bands 20 um more, and judged the strips at global route
(compact-C overflowed nowhere in them).

==========================================  ======================  ======================
Figure                                      48% outline             Compact outline
==========================================  ======================  ======================
Core                                        2,630.28 x 1,879.52 um  2,344.62 x 1,675.52 um
Strips, south and north                     60 um                   40 um (41 and 43 after snapping)
Bands between the macro rows                about 283 um            203 um (south), 196 um (north)
Width beside a row of four macros           265 um each end         123 um each end
Logic area beside the channel pair          805 x 398 um each side  662 x 398 um each side
Free core outside the macros                3.04 mm2                2.02 mm2
Placement density                           0.42                    0.45
==========================================  ======================  ======================

- The placer counts each cell with a site of padding on both sides. So
  counted, a lane is about 47,600 um2 at placement (37,000 um2 bare), a
  lane group 190,500 um2, and at the density of 0.45 a group wants about
  423,000 um2 of rows, or about 480,000 um2 with the placer's allowance for
  pin density. The south band has 465,500 um2 of rows and the north band
  446,400 um2, so a lane group fills its band and spills into the regions
  beside the channel pair. The flow does not hold lanes to bands (a trial
  of lane regions overflowed global routing, run lanes-1), and in the
  release 1.1 layout the lanes were placed by their connections, lanes 0
  and 1 north of the channel pair among them.
- The demapper (about 100,000 um2 padded at placement) takes most of the
  west region beside the channel pair at 0.45, and the networks, address
  streams, sequencer and output unit (about 28,000 um2 padded) the east
  region with the lanes that spill into it.
- At a density of 0.45 the cells (34.8% of the core by the placer's count)
  spread over about three quarters of the free core. A trial at 0.55
  (compact-B) packed them tighter and overflowed global routing more, so
  the density stays near the 48% outline's 0.42.
- The half-cycle reads keep their budget. The capture registers follow
  their loads, so they are not always in the band beside their pair. In
  release 1.1 the worst read path had a capture register 694 um north of
  its edg0_lo pin and 1.06 ns of slack at ss. The same dout1 bit of the two
  macros of a row pair stands 539.58 um apart, so the far pin's buffered
  wire to the mux is at least 270 um. No distance between the bands is
  longer in the compact outline than in the 48% one.
- Pin ranges follow the macros by formula. The 81 APB pins have the 103 um
  at the south-west end of the rows, which holds them only at a pitch of
  two met2 tracks (0.92 um), so the compact outline places pins at 0.5 um
  spacing. Symbol pins have 398 um of the west edge beside the south row,
  and the decoded-output pins 796 um of the east edge between the rows.
  Scan pins use the gaps of the south row, and clk, rst_n, pclk and prst_n
  the middle gap.
- The power grid keeps its strap pitches (met4 27.14 um, met5 27.2 um), so
  the grid over the smaller core has the same density per unit area and
  carries the same current over a fifth less area.
- The clock tree keeps its three branches from the clk pin in the middle
  of the south edge. The far corners of the core are 2,860 um from the pin
  by Manhattan distance, against 3,200 um in the 48% outline. Each clock
  gate stands beside the first buffer of the tree that it drives, so that a
  branch's clkbuf_16 and not the gate's own output drives the wire between
  them; in the first trials a lane gate 476 um from its tree put hold delay
  cells on that lane's accumulator paths.
- The reset synchronizers count among the port registers, whose clock the
  ECO holds within 0.4 ns of the mean, since they set shift port skew
  (1.145 ns against 1.2 ns in release 1.1).
- Hold is repaired to 0.065 ns in the ECO, so that the compact outline's
  func hold stays at least release 1.1's +0.052 ns.

Size and timing
---------------

The plan of record estimated about 37,000 cells. The first synthesis (run
place-1 in the run records) gave 52,032 cells with the ten macros, 415,104 um2
of standard cells and 8,137 flops in the lanes alone, so we correct the
planned size to about 52,000 cells before repair, the clock tree and scan.
The lane count stays at eight. Two causes account for most of the growth:

- Synthesis maps for delay (ABC's delay script with Yosys's own adder
  mapping), which takes more and smaller cells than an area mapping, so the
  multipliers and the max-log adders are about twice the earlier estimate.
- Each lane's window buffer reads any of its 32 entries into the backward
  recursion, so it carries a 32-to-1 mux of 24 bits beside its 768 flops.

================================================  ================  ==========================================
Unit                                              Estimate (cells)  First synthesis
================================================  ================  ==========================================
Lanes, 8 x (VNU, accumulator, window buffer)      24,000            33,932
Demapper with two 20x18 multipliers               5,000             12,518
Two permutation networks and two address streams  1,500             1,892 (with core control)
Memory wrappers, input and output units           2,000             3,690 (top level, with the macro wrappers)
Sequencer, APB, synchronizers, clock gates        2,100             (in the top level)
Buffers from repair and the clock tree            2,400             not yet built
Total                                             about 37,000      52,032
================================================  ================  ==========================================

At ss, 1.60 V, 100 C a full-cycle path has about 10.3 ns for logic and wire
after the 375 ps uncertainty, 5% OCV and a scan flop's clock-to-output
(0.81 ns) and setup (0.48 ns). The critical paths are expected in the
accumulator recursions, the multiplier stages, the address streams into the
edge macros' address pins (about 8.7 ns with 2.2 mm of wire) and the networks
with their wires between lane groups.

RTL freeze
----------

The RTL is frozen at commit 5427fcb, the last commit that changes the RTL.
The first routed database, the sign-off runs on it and the review table
called for no RTL change. After the freeze, an RTL change needs a reason from
a report, a review finding or a failing test, named in its commit message.

