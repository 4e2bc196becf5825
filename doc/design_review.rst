Jalap-FEC design review
=======================

The plan was reviewed before design work by working concrete cases through it:
ordinary operation, limits and mode changes, and the budgets. A second set of
cases, found by reading the plan and the requirements, was added later. Each
finding below states the case that fails, what the plan now says, and the test
or run that shows it handled. Bench runs are named by their plusargs
(``+test=NAME``), and "model" is the reference model's own checks.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 22 7 28 22

   * - No.
     - Failing case
     - Severity
     - Fix in the plan
     - Covered by
   * - 1
     - Five macros of 479.78 um with 60 um gaps need about 2,630 um in a 2,622 um core, so the side pins of the end macros face the core edge.
     - serious
     - Rows of four, centred, with about 260 um at each end; the channel pair stands in the central band.
     - Floorplan check in CI (macros legal, side pins one gap from the core edge); first placement and global route
   * - 2
     - At t = 0 check lane 1 needs storage lane 7, while "reversal then rotation" gives lane 6, wrong in every case.
     - serious
     - The network is s = (r - c) mod 8: negate the lane index, then rotate by r. It is its own inverse.
     - Model check of every (t, lane); bit-exact bench runs
   * - 3
     - A burst queued behind another is about 13,000 cycles from its last symbol to its last byte, against 7,800.
     - serious
     - The figure counts from the later of the burst's last symbol and the previous burst's last byte. CYCLES counts from D(0).
     - ``workload`` prints FIGURE burst_cycles, held to 7,800
   * - 4
     - D(0) of a burst reads the previous burst's a-priori sums, or unknown values after reset.
     - serious
     - D(0) takes every a-priori value as zero.
     - ``back_to_back`` (different payloads, first burst after reset); four-state simulation
   * - 5
     - Toggle handshakes lose phase when one domain alone is reset, and a write in the first pclk cycle after a short reset is lost.
     - serious
     - Four-phase level handshakes idle in the reset state, a reload after a clk reset, configuration applied between bursts, 200 ns minimum resets.
     - ``reset_clk`` (after an even and an odd number of writes), ``reset_pclk``, ``reset_both``
   * - 6
     - With a zero start, check 0 sends zero messages in every pass, and a ring from lane 7 would feed p(1023) into p(-1).
     - minor
     - Lane 0 starts from +31 for p(-1) = 0 and lane 7 ends at zero, in every pass.
     - Model decoding figures; bit-exact bench runs
   * - 7
     - Lane c's last window needs lane c+1's first-check metric, which lane c+1 rewrites earlier in the same pass.
     - minor
     - The current pass's value is specified for that boundary.
     - Model and bench agreement from C(1) on
   * - 8
     - At C cycle 104 the read needs rotation 4 and the write-back rotation 3, in reverse row order.
     - minor
     - Two networks and a backward address stream.
     - Bit-exact bench runs; cell count at synthesis
   * - 9
     - With dec_ready low, the output still reads edge rows 0 to 15 when the next burst's V(0) reads rows 0 to 2.
     - minor
     - V(0) does not read the edge memory, and its first write waits until the output has read every byte.
     - ``output_stall``
   * - 10
     - A mux between paired macros puts about 36 fF on a dout1 pin that allows 27.6 fF.
     - minor
     - A buffer at every muxed dout1 pin.
     - Sign-off electrical and timing checks
   * - 11
     - The macro asks for 40 ps on address and mask pins, and a flop gives about 80 ps.
     - minor
     - A strong driver at each pin, and the pins listed with the SDC's slew limit as their bound.
     - Sign-off electrical check; floorplan check of driver placement
   * - 12
     - Port 1 is not on one edge, so read addresses cross a gap that carries 80 to 100 nets.
     - minor
     - Pin description corrected, gap tracks budgeted for both ports and the south pins.
     - Global-route congestion at the first placement
   * - 13
     - The full-cycle budget left out the scan flop's clock-to-output and setup.
     - minor
     - Budget stated as 10.3 ns.
     - Placed timing at ss
   * - 14
     - The south-centre clock pins fell inside chn_g0 with rows of five.
     - minor
     - With rows of four the middle gap is at the centre.
     - Pin-side check in CI
   * - 15
     - The macro has only a typical Liberty view, so ss figures through it rest on a derate.
     - minor
     - Marked as estimates in the documents.
     - Documents; sign-off typical-view derate

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 22 7 28 22

   * - No.
     - Failing case
     - Severity
     - Fix in the plan
     - Covered by
   * - 16
     - Noise scaling on the sample alone moves a clean +1 to the middle of two levels at scale 2 and onto +3 at scale 3, and the sample's binary point was undefined.
     - serious
     - The sample byte stands for v/32, the max-log metric and labels are written out, and the level term u = S/2 is formed per burst with the same multiplier.
     - ``extremes`` (one signal under three scale words), demapper unit bench, model
   * - 17
     - A pclk reset alone leaves the decoder on the old configuration, and a reset during a transfer can commit a mix of old and reset bits.
     - serious
     - The register file is sent again after prst_n, and the clk side commits a shadow only if the request is still high three cycles after capture.
     - ``reset_pclk``, ``reset_both``
   * - 18
     - The tail of a burst cut by a clk reset could be stored as a short burst and decoded into wrong bytes with a normal dec_last.
     - serious
     - After a clk reset, symbols are discarded until one has sym_first, and sym_first inside an open burst restarts it.
     - ``reset_clk``, ``framing``
   * - 19
     - A short burst right after a clk reset starts before the reload arrives and is decoded with the reset configuration.
     - serious
     - D(0) waits until a configuration has been committed since the clk reset, also while pclk is in reset.
     - ``reset_clk``

Testbench gaps
--------------

These cases were found by checking the testbench against the specification
once the design had signed off. Neither needed a change to the design. The
mutant draw was repeated after the runs that cover them were added.

.. list-table::
   :header-rows: 1
   :widths: 4 22 7 28 22

   * - No.
     - Failing case
     - Severity
     - Fix in the plan
     - Covered by
   * - 20
     - Resets reached only 15 points of a transfer between the clocks, so most clk and pclk cycles of a configuration or status transfer never saw rst_n, prst_n or both at the minimum length of 200 ns.
     - serious
     - None in the design. The testbench places each kind of reset at every clk and every pclk cycle of both transfers (333 points) from random start states, with a symbol beat and an APB access in the first cycle after each release. It checks that no port accepts a transfer in reset, that CONFIG never reads a value that was not written, and that the next burst decodes bit-exactly with the configuration that the interface specification names for the case.
     - ``reset_sweep``: every 23rd point in CI (``+test=transfer_cut,reset_sweep``), all 333 in ``make reset-sweep``, which ``make signoff`` runs, together with a broken register block that must fail
   * - 21
     - No run combined ITERATIONS below six with short bursts back to back and dec_ready stalls, where the output and the next burst's first pass meet soonest on the edge memory.
     - minor
     - None in the design. Bursts of 1, 400 and 512 symbols run back to back at ITERATIONS 1 to 5, first with dec_ready high for the burst cycle counts, then with each output held up to 1,200 cycles at its first byte and random stalls after it.
     - ``few_iterations`` (``+test=output_stall,few_iterations``), bit-exact against the model
   * - 22
     - With rows 20 and 21 covered, the mutant draw still leaves four of 30 mutants over all modules and two of 20 in control logic alive.
     - minor
     - None in the design. No survivor changes what the ports show under the specification, for the reasons below.
     - Mutant draw: 26 of 30 and 18 of 20 caught, against bars of 26 and 14

The surviving mutants and why no run can catch them:

- ``demap.memory_apriori`` stuck at 1 adds a-priori reads at the address
  already in the demapper's pipeline. In D(0) the data are replaced by zero,
  and in later passes every read that the demapper uses still comes at its
  own cycle.
- One window-buffer entry clocked on the falling edge (lane 4, entry 6)
  captures the same register outputs half a cycle early. No read of that
  entry falls at the edge where it is written. The window buffer's own
  bench (``make window-buffer``, in ``make ci``) reads the entry written in
  the same cycle on every other cycle and fails on a copy with entry 6 on
  the inverted clock (41 wrong reads of 1,965).
- The pclk acknowledge synchronizer of the configuration source without reset
  on its second stage takes the reset first stage at the first pclk edge of
  any prst_n. The minimum prst_n is eight pclk periods, and the reset sweep
  applies exactly that length in every pclk cycle of a transfer.
- The sequencer flag ``v_finished`` held for one cycle only still starts C(n),
  because D(n) always finishes first. V(n) starts only after D(n) has
  written symbol 255 and needs 384 cycles and its pipeline against D's
  remaining 256 and pipeline. D never waits inside a pass, while an output
  stall can only hold V(0) back further. The ``few_iterations`` run tries this
  at ITERATIONS 1 with one-symbol bursts and stalls, and the mutant survives.
- The start-metric register of lane 2's backward run loading in every cycle
  but the load cycle ends with the same value. Its sources (the window number,
  the stored boundary metric and lane 3's first-check metric) do not change
  between the cycle before the load and the window's start.
- ``edg1_lo`` selected for reading in every cycle changes only its read data
  between reads, and every user takes the data in the cycle after its own
  read. In shift it reads the array too, which no scan chain sees.

Port clock gates
----------------

Each macro port now takes its clock from a clock gate of its own in the
SRAM wrapper, enabled by the request that drives its chip select, with
``test_mode`` on the gate's test enable (plan, Memories, Port clock gates).
We worked the cases below through the change cycle by cycle, against the
plan's clock, mode and power plans, and ran the memory latency bench,
the four-state simulation and the testbench's twelve runs on the changed
RTL. All of them pass, and the burst figure stays at 6,886 cycles. The
clock-tree stage was read but not run, so the layout figures below come
from the release tree's log and an STA probe with the kit's Liberty views,
and are estimates until the next routed run.

.. list-table::
   :header-rows: 1
   :widths: 4 22 7 28 22

   * - No.
     - Failing case
     - Severity
     - Fix in the plan
     - Covered by
   * - 23
     - The clock-tree stage stands each gate beside the ungated flop nearest its macro pin, so the gate's own output drives the wire to the pin. In the release tree 13 of the 20 pins were 82 to 521 um from that flop (apr_g0 clk0 521 um, edg0_hi clk1 499 um, sym_b1 clk0 415 um). With 0.215 fF/um of met3 and the 6.9 fF pin, a sdlclkp_2 gives a slew at the pin of 0.19 ns at 89 um and 0.80 ns at 521 um at tt, against the 150 ps limit at register clock pins (the macro counts as a register in STA). Its delay at ss is 0.42 to 0.94 ns at those lengths, where the plan counts 0.2 to 0.4 ns.
     - serious
     - Fixed in the tree stage, which now stands each gate 4 um from its macro pin, so that the leaf net takes the long wire as it did before the change (that tree met 150 ps). At 30 um the gate gives 0.11 ns of slew at tt and 0.35 ns of delay at ss. The plan gives the delay that follows.
     - Sign-off clocks check (clock-pin slew at tt) and slack on the next routed run; the tree stage's log line for each gate
   * - 24
     - The plan says that the request has the same setup at the gate as at csb. At ss the gate's latch needs 0.25 ns before the gate's clock, which arrives 0.32 to 0.94 ns before the macro's, while csb needs 0.11 ns before the macro's clock. A request with 0.3 ns of slack at csb misses the gate by 0.16 to 0.78 ns, and the port then gets no edge in a selected cycle, which loses a write or leaves the previous word on dout1.
     - minor
     - The plan now states the gating check on its own. With the gate 4 um from the macro pin, the request must reach the gate about 0.5 ns earlier at ss than it must reach csb.
     - Sign-off slack check, gating item at ss
   * - 25
     - The plan says that timing in shift is unchanged. In shift the clock passes the gate through its test enable, so every macro input's hold check loses the same gate delay as in func, 0.11 to 0.40 ns at ff. The release's worst hold slack in both modes was +0.064 ns at ff.
     - minor
     - The plan now states that shift timing sees the gate's delay as func does. Hold repair after the tree runs with test_mode free, so it sees both modes.
     - Sign-off hold in shift at ff
   * - 26
     - Found by the shift-mode constraint check of ``make ci`` on the placed database, not by the review. With the gate's enable taken as ``write_enable & ~test_mode``, case analysis in shift holds it at 0, and the timer then reads the gate's output as constant although the test enable is 1. Both ports of every macro went unclocked in shift, and the 64 channel-pair capture registers, fed only from the macros, had no constraint.
     - serious
     - The gates now take ``write_enable`` and ``read_enable`` ahead of ``test_mode``, which still holds both chip selects high and drives the test enable. Operation is unchanged, since ``test_mode`` is 0 there.
     - ``make ci`` (the flow's shift SDC check on the placed database) and sign-off's constrained check in shift

Cases that showed no fault:

- Idle and selected cycles of each port, back-to-back writes and reads, and
  a read or write after 200 idle cycles. The gate's latch takes the request
  in the low phase, so the pin rises in exactly the selected cycles. The
  address is registered at the gated edge and the data follows the falling
  edge, so the read latency stays one cycle.
- dout1 on idle cycles. It holds the last word read, where the macro model
  made it unknown before the change. The capture register still loads in every cycle, but
  every user takes its data only in the cycle after its own read, as noted
  for the ``edg1_lo`` mutant above.
- Glitches. The request and test_mode change after the rising edge, while
  the latch is closed, and the output is the clock ANDed with the latch, so
  no runt pulse reaches the macro.
- A clk reset in mid-burst. An asynchronous reset of the request in the
  high phase leaves the pulse already started whole, and csb was registered
  at the edge. In the low phase it closes the gate and raises csb together.
  A reset that falls on the rising edge can shorten the pulse, as it could
  break the csb setup before the change. The memories need no contents
  across a clk reset.
- Power-up. The latch is unknown until the first low phase of clk, and
  then follows the request. The requests are held low by reset, so no edge
  follows. In silicon a latch that powers up at 1 with the clock high gives
  one falling edge, which writes nothing without a selected rising edge.
- Shift (scan_en and test_mode at 1). Both chip selects are high, both
  gates pass every edge, and no write reaches the array. At the func and
  shift boundary test_mode changes with the latch closed or the clock low,
  so it cannot make a pulse, and a request dropped by test_mode is dropped
  at the gate and csb alike.
- The half-cycle read path. By the STA probe the falling edge reaches the
  macro 0.32 to 0.68 ns after the gate's clock at ss. The plan's Read path
  budget leaves about 2.8 ns of the 4.8 ns after the pin buffer, the mux
  and the wire, so the path keeps its margin even with the gates of row 23.
- Hold at the macro inputs. The gate delays the macro's clock by 0.11 to
  0.40 ns at ff, so the release's worst func hold (+0.064 ns, write data
  into chn_g0) would be about -0.1 ns before repair. Hold repair after the
  tree is expected to cover it, at the cost of delay cells on the macro
  inputs, which the next routed run must show.
- The memory latency bench now builds with Icarus. Built with Verilator,
  the locked bench fails on the gated wrapper (edg0 and edg1 measure one
  read of eight, at seven edges), because its stimulus comes from an
  initial block. The
  testbench's own runs, which sign-off builds with Verilator, drive the
  macros only through the design's registers and pass.

We recomputed the power figures from the macro's 9.589466 pJ on every edge
of clk0 and clk1. A free-running port takes 1.534 mW at 80 MHz and the
twenty ports 30.69 mW. The duties on the workload run from 2.9% (sym_b1
port 0) to 45.0% (edg0_lo and edg1_lo port 1), 25.7% on average. These
match the plan. The plan gives no gated total, which is 7.88 mW, a saving
of 22.8 mW. The twenty gates' own clock pins add about 0.05 mW at tt. In
shift at 25 MHz every port is clocked, 9.59 mW for the twenty.

=================  ============  ============  ====================
Macro              Port 0 duty   Port 1 duty   Gated power (mW)
=================  ============  ============  ====================
apr_g0, apr_g1     22.1%         18.4%         0.621 each
chn_g0, chn_g1     22.1%         34.9%         0.875 each
edg0_hi, edg1_hi   22.1%         22.1%         0.678 each
edg0_lo, edg1_lo   44.4%         45.0%         1.372 each
sym_b0             4.4%          26.5%         0.474
sym_b1             2.9%          17.6%         0.315
Total                                          7.880
=================  ============  ============  ====================

``make macro-gate`` runs a bench of its own on one wrapper, driven from
registers on clk, and counts edges at the macro's clock pins. It passes on
the gated wrapper, and fails on a copy with both ports on the free-running
clock, which shows an edge in every idle cycle.

============================================  ========  ========
Figure (gated wrapper, 1,104 cycles)          clk0      clk1
============================================  ========  ========
Cycles selected                               191       384
Rising edges at the pin                       231       424
Rising edges in idle cycles                   0         0
Selected cycles without an edge               0         0
Edges in the 40 test-mode cycles              40        40
Edges in power-up and reset cycles            0         0
Reads checked, wrong                                    384, 0
Reads after a 200-cycle idle run                        2
Back-to-back reads                                      32
Test-mode writes, words changed on read-back  40, 0
============================================  ========  ========

On the free-running copy the same bench counts 873 and 680 edges in idle
cycles and 538 idle cycles on which dout1 is unknown, and ends BENCH FAIL.
The bench takes the gate's power-up state from the cell model, which
resolves in the first low phase, so a latch that powers up at 1 is not
covered.

Compact outline review
----------------------

The plan's section on the compact outline was reviewed in the same way,
against the requirements and the changed plan, with release 1.1's layout
and sign-off reports as the measured reference. The review worked the lanes'
area against each band, the pins against the gaps and edges, the half-cycle
reads, the port paths, the clock and port skew, the straps and the strips.

.. list-table::
   :header-rows: 1
   :widths: 4 22 7 28 22

   * - No.
     - Failing case
     - Severity
     - Fix in the plan or flow
     - Covered by
   * - 27
     - The lane area was counted without the placer's padding (37,000 um2 a lane). Padded, a lane group is 190,500 um2 and needs 423,000 to 480,000 um2 at 0.45, 92 to 109% of a band's rows, and the flow holds no lane to a band.
     - serious
     - The plan counts padded areas, says that each lane group fills its band and spills beside the channel pair, and no longer claims a band per lane group.
     - Placement and global route of compact-C (overflow 89, none in the strips); the compact outline's sign-off run
   * - 28
     - Up to 63 nets cross a section of the south strip in release 1.1, not about 45, more than the 60 met3 tracks of a 41 um strip.
     - minor
     - The plan states the measured 63 nets and counts the strip's met1 tracks beside met3.
     - Global route of compact-C (no overflow in a strip); detailed route and DRC of the compact outline
   * - 29
     - The die follows the synthesized cell area. 1,640 um2 more cells (0.39%) round the core one site wider and put the die at 4,015,391 um2, over the goal of 4,015,000.
     - minor
     - The floorplan check fails when the die exceeds the outline goal of the outline's own limits.
     - Floorplan check in CI, and its control on a die three sites wider (``tests/cases/oversized_die.tcl``), which fails
   * - 30
     - Trial A's tree stage ran a port-register repair that left the clk port registers at +0.676 ns against the 0.5 ns limit, and no repair covers the reset synchronizers, which set shift port skew in release 1.1 (1.145 ns against 1.2).
     - minor
     - The tree-stage repair was tried again after the clock gates moved (+0.363 ns worst before it, +0.638 after) and dropped. The ECO keeps the repairs after routing, and the compact outline counts the reset synchronizers among its port registers.
     - Sign-off port skew, func and shift, at ss on the compact outline
   * - 31
     - The plan cited trials compact-A and compact-B that the run records did not hold.
     - minor
     - Both trials and compact-C are recorded with their overflow and its place.
     - Run records (compact outline floorplan trials)
   * - 32
     - The plan put each capture register within 200 um across and 240 um along the band of its macro, but registers follow their loads (694 um in release 1.1), and the two macros of a pair are 539.58 um apart.
     - none
     - The plan quotes the measured distance and slack (1.06 ns at ss) instead.
     - Sign-off setup, SRAM read class of the margin report
   * - 33
     - The channel pair's dout1 pins have no read buffer, and in release 1.1 one of them carried 27.52 fF against 27.56 fF. In compact-A lanes fed by chn_g0 stood north of the pair, around the macro from its dout1 edge.
     - minor
     - The compact outline gives the channel pair's pins read buffers too.
     - Sign-off capacitance and slew on the compact outline

Checked and passing: the APB pins at a 0.92 um pitch (111 slots for 81),
the other pin ranges inside their edges and gaps with 5 um clearance, no
range near a macro's side pins, the port paths (each edge's range is nearer
its unit than in release 1.1), the clock (the far corners 2,858.7 um from
the clk pin, against 3,205.5 um), IR drop (about 0.04% over all met5 pins,
and 0.26% at a strap's middle fed from both ends), address drivers and taps
in the 40 um strips.

Stale handshake words
---------------------

A test written after release 1.2 found that a handshake sink committed, as
its first word after its own reset, a word that its source had captured
while the sink was in reset (row 34). The changed plan (Resets) was then
reviewed in the same way, with cycle-by-cycle cases of each reset alone,
both together and overlapping in each order, CTRL writes before, during and
after a reset, and HOLD, worked on an event model of both handshakes built
from the plan alone.

.. list-table::
   :header-rows: 1
   :widths: 4 22 7 28 22

   * - No.
     - Failing case
     - Severity
     - Fix in the plan or design
     - Covered by
   * - 34
     - FRAMING read back to back after a 3 us prst_n alone first returned, 276 to 286 ns after the release, the discard count of three cycles after prst_n fell, a copy 3.23 to 3.25 us old. After rst_n alone, with CTRL 0x001 committed and 0x106 (HOLD) written during the reset, a two-symbol burst started with one iteration while CTRL held HOLD.
     - serious
     - A sink acknowledges the first transfer that it accepts after its own reset without committing it, and the source's next transfer captures current data.
     - ``make stale-transfer`` (in CI): status after prst_n of 200 ns to 3 us and configuration after rst_n with writes at 300 to 1,200 ns into the reset, each at four pclk phases; the released sink fails both
   * - 35
     - The plan gave the three-cycle check to the clk side only. A status request seen high on pclk just before rst_n resets the clk side's status word would be committed with reset values, readable for up to two pclk cycles.
     - serious
     - The plan now states that each sink is level sensitive and runs the three-cycle check. Both crossings already used the same sink.
     - The reset sweep's rst_n points in every clk cycle of a status transfer (STATUS read during rst_n, BURSTS, CONFIG and FRAMING after it). No run reads status back to back across the fall of rst_n.
   * - 36
     - With the re-send read as one transfer after a held one, rst_n then prst_n 200 ns apart left no transfer after the discarded one, and no burst could start until CTRL was written.
     - serious
     - The pclk side sends whenever it is idle and its synchronized CONFIG_COMMITTED, which resets to 0, is 0. A CTRL write during a transfer gets a transfer of its own.
     - ``reset_both``, the reset sweep's points with both resets, ``make stale-transfer``
   * - 37
     - A sink that captures on a rising synchronized request sees no rise after its reset when the held request is already high, and never acknowledges.
     - serious
     - The plan states that the sink is level sensitive and resets to idle.
     - ``make stale-transfer`` (every reset ends with the request high), the reset sweep, the four-state simulation
   * - 38
     - The Resets bullet said the decoder waits for a configuration transfer, which the discarded transfer would meet, so a burst could start on reset values under HOLD.
     - minor
     - Both the plan and the interface specification say committed since the decoder's own reset, and the discarded transfer does not count.
     - ``make stale-transfer``, configuration under HOLD
   * - 39
     - The interface said that the clk domain keeps its earlier configuration after a prst_n while a configuration transfer is open, but the write is committed from about 75 ns after its access while the transfer stays open longer.
     - minor
     - The interface states the outcome by time: within 62.5 ns the earlier configuration, later possibly the written one, then the reset values in every case and never a mix.
     - ``make mixed-configuration`` (prst_n points)
   * - 40
     - The minimum-reset derivation gives 187.5 ns, but its own terms give 212.5 ns for prst_n with the two-pclk reset synchronizer, and it leaves out the three-cycle check. The model found every reset of 50 ns or longer clean.
     - minor
     - None in this release. The 200 ns minimum stands, and the derivation text was not reworked.
     - The reset sweep at 200 ns in every clk and pclk cycle of both transfers
   * - 41
     - A CTRL write completed while rst_n is low is not the one the first burst uses if a prst_n follows it, since CTRL returns to its reset value.
     - minor
     - The plan and the interface say so.
     - Not run as a case of its own

Checked and passing on the model: each reset alone from 30 ns to 3 us
started at every point of a transfer, both together, overlaps in each
order, a second reset 0 to 800 ns after the first release, CTRL writes from
150 ns before rst_n to 700 ns after its release, and HOLD set and cleared
during rst_n. None committed a word taken before the sink left reset or a
mix, deadlocked, or ended on a value other than the last one written.

Two figures of the review are left as they are. With the three-cycle check
on the pclk side, a status read that starts within three pclk cycles of
rst_n falling may return a copy up to about 560 ns old, past the 500 ns of
the interface specification, which allows that window the last copy. The
first configuration commit after rst_n now comes about 29 clk cycles after
the release, against about 8 before, which a burst's cycle count does not
include.

The mutant draw on this RTL (``make mutants``) caught 27 of 30 and 18 of 20.
Its survivors are the ``demap.memory_apriori``, window-buffer entry 6,
``v_finished`` and lane 2 start-metric mutants above, and one new one:
``registers.status_source.request`` never reset. A request left high through
rst_n lets the pclk sink commit a word that rst_n has reset, but only after
the synchronized running flag has fallen, so every status read in that time
ends with PSLVERR. After the release the pclk sink accepts only a transfer
that starts after it, since the source first drops the held request once it
sees the acknowledge. No run reads such a word at the ports.
