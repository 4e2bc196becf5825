# Jalap-FEC

Jalap-FEC is one iterative-demapping repeat-accumulate decoder of a satellite
return-link hub demodulator. It takes 16QAM bursts of up to 512 symbols,
demaps them with a-priori feedback from a rate-1/2 repeat-accumulate decoder
of eight lanes, runs six outer iterations and returns the 1,024 payload bits
a byte at a time. The block is built for sky130hd at 80 MHz, with ten
`sky130_sram_1kbyte_1rw1r_32x256_8` macros in place of the five withdrawn
512x32 macros of the earlier plan. It comes in two outlines from the same
RTL, constraints and testbench: `jalap_fec`, the outline of release 1.1
(1.4:1 at 48% starting utilization), and `jalap_fec_compact` (1.4:1 at 60%),
which `make ... OUTLINE=compact` builds.

![Routed layout of the compact outline, run clean-17 (release 1.3): cells in blue, macros in grey](runs/layout_release13_compact.png)

Release 1.3 stands at run clean-17: `make -j 3 signoff SIGNOFF_FLAGS="-j 8 --record"`,
one command from an empty build in a fresh clone whose RTL, flow,
constraints, sign-off configuration and scripts equal commit c07125e's,
rebuilt both outlines from the RTL to GDS, judged each, ran the project's
scripts on each and the whole reset sweep. Both sign-off runs ended
**SIGNOFF PASS**, with lock applied, in both modes at every corner:
`jalap_fec_compact` in a die of **4,013,049 um2** (goal at most 4,015,000)
at **97.65 mW** a copy, and `jalap_fec` at **97.32 mW**. Their
`runs/signoff.csv` was committed as 333eda0 ("Release 1.3" below has the
release check). Release 1.3 mends the register block's crossings, so that a
sink never commits a word captured while it was in reset, and runs the
floorplan check on the final database. Release 1.2 stands at run clean-16
(84c3906), release 1.1 at ab9ec6c (run clean-15) and release 1.0 at 5e75fcb
(run clean-5).

The pending list is empty. Each outline has its own locked limits, which
differ only in the outline goal (die area at most 5,040,000 um2 for
`jalap_fec`, 4,015,000 um2 for `jalap_fec_compact`); both hold power at
most 100 mW. Figures in the table come from run clean-17 unless another
source is named; release 1.2's are in `runs/signoff_release12.rst`.

## Targets and results

| Target (specification) | `jalap_fec_compact` | `jalap_fec` | Source |
|---|---|---|---|
| clk 12.5 ns, setup at ss with 5% OCV, func | +0.256 ns | +0.443 ns | slack |
| Hold at ss, tt and ff, func | +0.069 ns (ff) | +0.031 ns (ff) | slack |
| Shift at 40 ns: setup, hold, removal | +10.09, +0.069, +0.097 ns | +10.48, +0.031, +0.104 ns | slack |
| pclk 25 ns, asynchronous to clk | 78 crossings, each with its listed scheme | the same | crossings |
| Slew, capacitance, fanout | 0 misses in both modes at every corner | the same | electrical |
| Port skew at ss (func 0.5 ns, shift 1.2 ns) | 0.395 ns, shift 0.395 ns | 0.391 ns, shift 0.703 ns | clocks |
| Clock slew at most 150 ps | 131.4 ps (tt) | 127.0 ps (tt) | clocks |
| Mean clk insertion delay, ss, tt, ff | 3.74, 2.10, 1.39 ns (pclk 1.58 ns at ss) | 4.06, 2.27, 1.49 ns (pclk 1.43 ns) | clocks |
| Signals on met1 to met4, grid on met4 and met5 | 0 router violations, 2,935,963 um of wire, none on met5 | 0, 2,789,416 um | routing |
| DRC and LVS | 0 markers (236 rules); LVS clean over 293,464 instances, SRAMs as black boxes | 0 markers; LVS clean over 425,971 instances | drc and lvs |
| Antenna rules | no violation | no violation | antenna |
| Static IR drop at most 3% per rail | 0.031% (0.559 mV) | 0.032% (0.571 mV) | ir |
| Power at tt on the workload, macros at 5 mW each on top of their Liberty power; at most 100 mW | 97.65 mW | 97.32 mW | power and goals |
| Burst cycle count at most 7,800 | 6,886 | 6,886 | bench and goals |
| Read latency of every memory one cycle | 1 cycle, all five memories and both banks | the same | memory latency bench |
| No 512x32 macro, at most ten macros | ten 256x32 macros in the final netlist | the same | macro count |
| Outline 1.4:1; die at most the outline goal | 2,344.16 x 1,675.52 um core (1.399:1, 60%), die 2,364.40 x 1,697.28 um = 4,013,049 um2, 63.6% routed | 2,630.28 x 1,879.52 um core (48%), die 5,039,381 um2, 50.8% routed | floorplan check on the final database; placement and goals |
| Edges: symbols west, decoded east, APB and scan south | as planned | as planned | floorplan check |
| Planned size about 52,000 cells (locked ceiling 74,000) | 51,894 at synthesis, 63,585 placed | 51,894, 62,414 placed | size and placement |
| Eight scan chains, clk and pclk apart | shift simulation passes on the final netlist, and fails with a chain cut | the same | scan shift script |
| Four-state reset simulation | no control output unknown after reset | the same | four-state script |
| Resets at every clk and pclk cycle of a transfer | 333 of 333 points pass (RTL, run once); a register block that asks for no reload fails | | reset sweep |
| Status copies and configuration after a reset of one domain | first status copy 527 to 551 ns after prst_n, at most 239 ns old; a burst waiting at rst_n's release holds under HOLD and runs with the ITERATIONS written during the reset; the released sink fails | | stale-transfer test, `make ci` |
| No mixed configuration committed | 640 points pass; a sink that takes its fields from two moments fails at 13 | | mixed-configuration test, `make ci` |
| Testbench, twelve runs bit-exact against the model | all pass on the RTL and on the synthesised and final netlists | the same | bench and gatesim |
| Coverage at least 90% of lines and branches | 100% lines, 99.45% branches | the same | coverage |
| Mutants: 85% of 30, 70% of 20 in control | 27 of 30 (90%), 18 of 20 (90%) | the same | mutants |
| Equivalence of the final netlist | with the synthesised netlist proved (9,698 next states); with the RTL proved but for 48 of 9,821 registers' next states, which rest on random runs | the same | equiv and rtl |

The margins that the project keeps, at sign-off of run clean-17:

| Margin | Kept | `jalap_fec_compact` | `jalap_fec` |
|---|---|---|---|
| Setup at ss | at least +0.5 ns | **not kept**: +0.256 ns, lane 7's accumulator (`core/backward_check[5]` to `accumulator.entry[7]`) | **not kept**: +0.443 ns, lane 4's accumulator |
| Func hold | at least +0.05 ns | +0.069 ns at ff, the scan input of `edg0_pair.read_data_0[25]` | **not kept**: +0.031 ns at ff, `demap.sym_read_address[2]` to `sym_b0/sram/addr1[2]` |
| Shift removal | at least +0.03 ns | +0.097 ns at ff, `prst_n` to `registers.status_sink.acknowledge` | +0.104 ns at ff |
| Clock slew | at least 5 ps under 150 | 131.4 ps | 127.0 ps |
| Shift port skew | at most release 1.1's 1.145 ns | 0.395 ns | 0.703 ns (`clk_reset.second_stage`) |

The causes of the three margins not kept are in `runs/signoff_release13.rst`
and under "Open items". The binding path of each check, mode and corner,
with its class, is in each run's margin report and in that record.

Macro timing rests on the macro's typical view with a 10% derate, and its
power on the 5 mW per macro of the specification, so every figure through a
macro is an estimate.

## RTL freeze

The RTL was frozen at commit 5427fcb for release 1.0. Release 1.1 changes
it for power, each change naming its reason from the power report of run
clean-5: a clock gate on each macro port in the SRAM wrapper (8f0a682,
with its enables taken ahead of `test_mode` at ce9628a), and five clock
gates inside each lane (0b86b19, taken out again at 7bac04a after run
clean-6). The RTL of releases 1.1 and 1.2 is that of 7bac04a. Release 1.3
changes one module, `handshake_sink`, at 21488b8, for the stale-transfer
test (`tb/unit/stale_transfer_tb.sv`, committed at 54a728d), which fails on
the frozen RTL: the first transfer that a sink accepts after its own reset
is acknowledged without being committed. No other commit after 7bac04a
changes the RTL, and none changes the locked testbench and test inputs.
Releases 1.2 and 1.3 add tests of their own (`make mixed-configuration`,
`make stale-transfer`) and test inputs, each in new files.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `jalap_fec` |
| `tb/` | top-level testbench, unit benches, simulation models of the SRAM and the clock-gate cell |
| `model/` | bit-exact reference model, case generator, BER run |
| `tests/cases/` | burst, multiplier and demapper vectors made by the model, deliberately broken test inputs and the layout edits that controls apply |
| `constraints/` | SDC for the func and shift modes |
| `flow/` | ORFS synthesis settings, the project's own Tcl stages, and the compact outline's settings (`outline_compact.tcl`) |
| `scripts/` | memory latency, port clock gate, four-state, scan shift and floorplan checks, the reset sweep, mixed-configuration and stale-transfer runs, tree and power reports |
| `signoff/` | sign-off configurations of both outlines (`jalap_fec.toml`, `jalap_fec_compact.toml`, with their common part), the locked limits and the pending list |
| `doc/` | specification, interface, memory map, review table, integration notes |
| `runs/` | run table and run records |

## Tools

The project needs the machine's `signoff` command (version 1.6d), which is
its sign-off: only SIGNOFF PASS counts as signed off. It also uses
OpenROAD-flow-scripts, OpenROAD and its timer `sta` (the view probe), Yosys with read_slang, Verilator 5.046,
Icarus Verilog 13 (the four-state simulation, and the memory latency and
port clock gate benches, whose stimulus Verilator would order ahead of a
gated clock's edge), KLayout, the sky130A PDK with its SRAM macros, and
Python 3 with NumPy.

## Use

The test command, which CI runs, is

    make ci

Its ten targets run side by side (`make -j 6` inside `make ci`). It
passed from a clean clone with an empty HOME on commit f4334d7, with the
interface and plan corrected after release 1.3, in 12 minutes (694 s), on
4c9fc96, the README of release 1.3, in 755 s, and at release 1.2, with nine
targets, on 7afda14 in 14 minutes. It runs the model's own tests, the
testbench with coverage and mutants through
`signoff run --only lock,design,bench,coverage,mutants`, the memory
read-latency bench (and its broken copy, which must fail), the port clock
gate bench (and a wrapper without the gates, which must fail), the window
buffer bench (and an entry on the inverted clock, which must fail), the
four-state reset simulation (and its broken copy), the mixed-configuration
test (and its mixing sink, which must fail), the stale-transfer test (and
the released sink, which must fail), and the flow of each outline
through placement with the floorplan check (and a die grown past the
outline goal, which must fail) and `signoff run --early` on the placed
database. The bench's reset sweep runs 15 of its 333 points there, every
23rd, in the run `+test=transfer_cut,reset_sweep +sweep_stride=23`.

| Target | What it does |
|---|---|
| `make cases` | regenerate the test vectors from the model |
| `make bench` | the testbench under `signoff` |
| `make latency`, `make macro-gate`, `make window-buffer`, `make four-state` | the memory, port clock gate, window buffer and reset checks |
| `make reset-sweep` | all 333 points of the reset sweep, and a broken register block, which must fail |
| `make flow-place` | synthesis, floorplan, power grid and placement; add `OUTLINE=compact` for the compact outline, in `build/compact/` |
| `make mixed-configuration` | 640 points of CTRL writes and resets across the configuration transfer with HOLD set, each commit checked in the clk domain, and a sink that mixes two moments, which must fail |
| `make stale-transfer` | status reads after prst_n alone of 200 ns to 3 us, and a burst waiting through rst_n alone with CTRL written during the reset, each at four pclk phases, then the released handshake sink, which must fail |
| `make flow-gds` | scan, clock trees, global and detailed routing, extraction, three ECO rounds and GDS |
| `make signoff` | for both outlines side by side (`make -j 3 signoff`), everything above from a clean build, then `signoff run` in both modes at every corner, the tree and path-class reports, the flow's own timing report on the last ECO round in both modes, the scan shift simulation (and a cut chain, which must fail), the four-state, memory and port clock gate checks, the macro count, the floorplan check on the final database (and a copy with one address driver moved 40 um, which must fail) and the whole reset sweep |
| `make handoff` | for both outlines, GDS, LEF abstract, Liberty views for ss, tt and ff (one session each, with no output load), netlist, SPEF of each corner from the sign-off run, and a stand-alone SDC of each mode read back in a plain session, in `build/handoff/` and `build/compact/handoff/`; then each view's arcs against flat timing (`scripts/view_probe.tcl`), and the slow view read as the fast one, which must fail |

## Closed

- Interface and plan after release 1.3 (a010734, f4334d7, documents and
  one testbench comment only): four false statements corrected
  (`sym_ready` after rst_n, how long a burst holds its symbol buffer, a
  prst_n after a CTRL write, the bound on the demapper's scaled sample)
  and eight added (status reset values, STATUS fields, the 1 us commit
  bound, the status age's reference point, `dec_valid` within a burst,
  the burst limit under `dec_ready` stalls, when D(0) starts, an access
  held through prst_n). A probe bound into the design and run with the
  sign-off bench list, the reset sweep, the mixed-configuration and the
  stale-transfer tests (39 runs) agreed with the five statements that the
  open items list. The probe is not in the repository.
- Release 1.3: both outlines signed off again on the mended RTL (run
  clean-17, `runs/signoff_release13.rst`). A handshake sink acknowledges
  the first transfer after its own reset without committing it, since its
  source may have captured that word while the sink was in reset. The
  first status copy after prst_n now arrives 527 to 551 ns after the
  release and at most 239 ns old, where it was up to 3.25 us old, and a
  burst waiting at rst_n's release runs on the CTRL written during the
  reset, under HOLD not at all (`make stale-transfer`, in CI, which fails on
  the released sink). The changed plan was reviewed with its own cases
  (design review, rows 34 to 41).
- `make signoff` runs the floorplan check on the final database, with
  every test but the one for unrouted nets, so the address-driver test
  that the sign-off waiver on the SRAM address and mask pins rests on is
  applied to the layout that becomes GDS. It passed on both final
  databases of clean-17 (200 address drivers each, every one a `buf_8`
  within 20 um of its pin), and a copy with one driver moved 40 um fails.
- Release 1.2: the compact outline `jalap_fec_compact` signed off at its
  own outline goal (die 4,013,830 um2 against 4,015,000, 20.4% less than
  release 1.1's) with every target and margin of release 1.1 met, and
  `jalap_fec` signed off again from the same commit with the same figures
  (run clean-16, `runs/signoff_release12.rst`).
- The compact floorplan, designed from the data flow (plan, Compact
  outline): rows of four and the channel pair kept, strips of 40 um
  along the south and north edges so the bands are 196 and 203 um, APB pins
  at two met2 tracks, density 0.45 and read buffers on the channel pair.
  It was reviewed against the requirements (design review, rows 27 to 33)
  and judged at placement, tree and global route before routing (runs
  compact-A to compact-E, `runs/compact_floorplan.rst`).
- Tree stage of the compact outline: each clock gate moves beside the
  buffer that it drives. Setup at the tree stage went from +0.54 to
  +1.48 ns and hold buffers from 551 to 382 (compact-C against compact-E).
- The reset synchronizers count among the compact outline's port
  registers, so the ECO holds them to its window: shift port skew 0.380 ns
  against release 1.1's 1.145 ns.
- Hand-off views written with no output load, and each view's arcs held to
  flat timing by `scripts/view_probe.tcl` in `make handoff`, with a wrong
  corner that must fail. On the views of run clean-16 every probed arc
  agrees with flat timing within 0.4 ps in both outlines, and outputs at
  10 fF of the parent's within 3.2 ps; the control failed on every arc.
- The mixed-configuration test (`make mixed-configuration`, in CI): a mix
  committed and replaced while HOLD is set is caught, where the reset sweep
  misses it.
- Each run's margin report names the binding path of every check, mode and
  corner, with its class.
- The floorplan check holds each outline's die to its own outline goal,
  and fails on a die three sites wider.
- Port clock gates on the ten macros (plan, Memories, Port clock gates),
  reviewed with their own cases (design review, rows 23 to 26) and held by
  `make macro-gate`, which fails on a wrapper without them. In runs clean-6
  and clean-15 they cut the macros' Liberty power from 30.8 to 8.0 mW.
- Release 1.1: 97.01 mW a copy in run clean-15, SIGNOFF PASS from an empty
  build at ab9ec6c with setup +0.658 ns at ss, func hold +0.052 ns, shift
  removal +0.187 ns and clock slew 124.1 ps (`runs/power_recovery.rst`).
- Tree stage for release 1.1: a leaf buffer far from its registers moves to
  them, a register far from its leaf joins a nearer leaf of the same tree
  or a leaf buffer of its own for its side, and a leaf whose register
  clock slew is estimated over 0.19 ns at ss is cut in two. Clock slew at
  tt went from 390 ps (clean-8) to 124.1 ps (clean-15).
- ECO for release 1.1: the shift reset release is repaired with the shift
  mode's input delays on the reset pins, a late port register takes a
  buffer of its own from higher up its tree, and port register arrivals
  are measured as sign-off measures port skew (midway between early and
  late, against the mean over all registers). The flow's own final report
  is written in both modes on the last round's extraction, and in clean-15
  it read the sign-off run's setup and hold (+0.658 and +0.052 ns) to
  the three digits that it prints.
- ECO stage: antenna buffers only beside the pins that `check_antennas`
  marks VIOLATED, the flow's own extraction and timing report after the
  last round (`reports/6_final_flow.rpt`), a second detailed route when the
  first stops on a pin without an access point (DRT-1231), and setup
  repaired to 0.6 ns in each round.
- Closure from an empty build: one `make signoff` at one commit (2cbf419,
  run clean-5) from an empty build in a fresh clone, SIGNOFF PASS with the
  locked outline goal, the project's scripts and the whole reset sweep
  passing. The two misses of clean-4 were fixed at their cause in the ECO
  stage: a third round sees the second round's extraction, a `buf_16`
  beside each pin left over an antenna rule takes its long wire, diodes and
  such buffers take turns after each route, and the last round stops on a
  violation left (`runs/signoff_fourth.rst`).
- The clock tree: the clk pin drives three branches balanced at the pin,
  the demapper's clock gate is split in four and each lane's gate stands at
  its registers. The mean clk insertion delay at ss fell from 5.17 ns
  (signoff-3) to 3.66 ns (clean-5), and the clock checks pass; the
  attempts are in `runs/cts_trunk.rst`.
- Tests that the specification asks for: resets at every cycle of both
  transfers between the clocks, and ITERATIONS 1 to 5 with short bursts and
  output stalls. The mutant draw was repeated with them (design review,
  Testbench gaps).
- The locked outline goal, and an empty pending list.
- Hand-off from the release database: GDS, LEF abstract, Liberty for ss, tt
  and ff (one session each, with the tree's insertion delay), the final
  netlist, the SPEF of each corner and a stand-alone SDC for each mode, read
  back in a plain session; supply straps that reach the block's edge; the
  integration notes, memory map and interface outcomes at the release run's
  figures.

## Open items

- The lane gates (0b86b19) saved about 4.5 mW. To use them again, the tree
  stage must hang the phase gates at the lane gate's output and balance
  the lane-clock registers against the phase-gated ones, keep the phase
  gates' leaf nets short, and keep port registers (the payload bytes) off
  them.
- A clock buffer sizing step after the tree (run tree-11) saved 2.55 mW of
  clock buffer power at the tree stage but moved port skew to 0.36 to
  0.49 ns against 0.5; it is not in the flow.
- In clean-6, sign-off's constrained check passed in shift on a netlist
  whose macros the flow's own shift check (in `make ci`) had found
  unclocked through the gate enable held at 0 by case analysis. Each was
  run on its own database (the placed one and the routed one); the two
  were not compared on one database.
- Setup at ss is +0.256 ns in the compact outline and +0.443 ns in
  release 1.1's, under the +0.5 ns that the project keeps (release 1.2:
  +0.738 and +0.658 ns). Both bind on the accumulator recursion from
  `core/backward_check[5]`, which reaches lane 7 of the compact outline
  through five repeaters of about 1 ns each. The ECO's setup repair to
  0.6 ns runs on global-route estimates, which read +2.5 to +3.1 ns after
  each round, so it repaired nothing while the extraction read less.
- Func hold of release 1.1's outline is +0.031 ns at ff
  (`demap.sym_read_address[2]` to `sym_b0/sram/addr1[2]`), under the
  +0.05 ns kept. The last ECO round repaired hold to 0.052 ns by extraction
  and then rerouted 12 nets, and the flow does not extract again after its
  last round. The compact outline's remedies (hold repaired to 0.065 ns,
  the reset synchronizers among the port registers, clock gates beside
  their trees) were not applied to this outline. Its shift port skew is
  0.703 ns against 1.2 (1.145 ns in release 1.2).
- The port registers' clock repairs stay in the ECO on the routed database.
  At the tree stage, on placement estimates, the same repairs made port
  skew worse on the compact tree (the worst register from 0.363 to
  0.638 ns late, run compact-D), so the tree stage makes none. The ECO's
  port measure uses procedures of the sign-off installation that the SDC
  sources (`::clock_arrival::latencies`, `at_vertex`, `active_edge`,
  `macros`); their names are not in its help beyond `at_mean_arrival` and
  `mean_clock_arrival`, so a later version of the command may change them.
- The compact outline's die is 1,951 um2 (0.05%) under its goal, two site
  columns of its height (781 um2 each). The core follows the synthesized
  area, so a little more synthesized area would put it over; the floorplan
  check in CI and in `make signoff` would then fail.
- Global route overflowed 54 in the compact outline and 37 in release
  1.1's (clean-16: 67 and 63, in G-cells cut by the macros' dout1 edges);
  detailed routing left no violation in either.
- Three mutants of the draw over all modules and two in control logic
  survive in clean-17 (`demap.memory_apriori` stuck at 1, one window-buffer
  entry on the inverted clock, `v_finished` held one cycle, lane 2's
  start-metric load, and `registers.status_source.request` never reset,
  new with the mended sink), each argued in the design review (Testbench
  gaps, Stale handshake words) as showing nothing at the ports; the
  arguments rest on reading the RTL, not on proofs.
- The stale-transfer test reads FRAMING alone for the status copy's age,
  runs without cell delays at four pclk phases, and takes the iteration
  count of a burst from CYCLES against a calibration run. No run reads
  status back to back across the fall of rst_n. The review of the mended
  plan computed, on a model and not in a run, that a read in the three
  pclk cycles after rst_n falls may return a copy up to about 560 ns old,
  which the interface specification allows as the last copy, and found
  the minimum-reset derivation's sum incomplete (design review, rows 35
  and 40); the 200 ns minimum holds in the reset sweep, and the derivation
  text stands as it was.
- A burst waiting at rst_n's release now starts 365 to 394 ns after it,
  against 116 to 124 ns before the mend (stale-transfer test), since the
  first configuration transfer is discarded. The burst cycle count starts
  at D(0), so it does not include this wait.
- Five statements of the interface rest on that probe alone, and no
  committed test checks them: `sym_ready` at the third clk edge after
  rst_n's release (642 releases), `dec_valid` held from a burst's first
  byte to its last (157,032 byte moves), a CTRL write committed within
  1 us (3,153 writes, 313.1 ns at most), one cycle of the burst limit for
  each `dec_ready`-low cycle (1,227 bursts, 6,955 cycles at most but for
  one that waited for its first configuration while prst_n was low, which
  the limit leaves out), and an access held through prst_n completing at
  the fourth pclk edge after the release (234 accesses). On changed copies of the RTL the probe
  reported each departure: a one-stage reset synchronizer (`sym_ready` at
  the second edge, held accesses at the third), a two-entry output queue
  (`dec_valid` 0 after half the byte moves), a configuration transfer that
  starts 48 pclk cycles late (commits 1.25 to 1.47 us after the write)
  and a decoder start 1,023 cycles late (7,909 cycles). The sign-off
  bench passed the two-entry queue in all four of its tests tried
  (workload, registers, reset_pclk, reset_clk) and the late transfer in
  two of them. A fourth complete burst taken behind a stalled output with
  ITERATIONS at 1 was read from the RTL and not run.
- The reset sweep's status-transfer window ends 7 to 24 ns after the last
  whole status transfer that it covers, so its margin at that end is thin.
- The mixed-configuration test simulates without cell delays, so a sink
  that samples its word before the request is synchronized commits a mix
  only through skew or metastability, which it cannot show (sign-off's
  crossing check covers that scheme). It steps the disturbance in 2.05 ns,
  reads the committed value through the internal names
  `registers.config_hold` and `config_iterations`, cannot tell a mix that
  equals an allowed value, and decodes only with ITERATIONS 1 and 2.
- IR drop is judged with the grid fed over all its met5 pins at an ideal
  supply. Fed from the strap ends, as the parent must, an estimate adds
  about 0.26% in either outline (integration notes).
- Every figure through a macro rests on its typical view with a 10% derate
  and its power on 5 mW per macro.
- The sign-off DRC notes that it did not check density, and LVS and DRC
  take the SRAM macros as black boxes.
- The views shipped with release 1.1 (run clean-15) carried the sign-off
  load of 10 fF on every output, so a parent that adds its own load read
  outputs 12 to 106 ps late. Releases 1.2 and 1.3 write the views without
  it.

## Release 1.3

Release 1.3 of Jalap-FEC mends the register block's crossings and runs the
floorplan check on the final database. It rests on run clean-17: in a fresh
clone beside the project's own checkout, whose `rtl/`, `flow/`,
`constraints/`, `signoff/` and `scripts/` equal commit c07125e's, from an
empty build,

    make -j 3 signoff SIGNOFF_FLAGS="-j 8 --record"

built both outlines and ended SIGNOFF PASS for `jalap_fec_compact` and for
`jalap_fec`, with the project's scripts passing on each and the whole reset
sweep passing (9,259 s on 15 cores). The moved-driver control of the
floorplan check was replaced by its form of 2e2e4ae before the sign-off
stage ran, since the first form looked for an instance name that the flow
does not make. Its `runs/signoff.csv` was committed as 333eda0, and in the
same clone at that commit

    signoff run signoff/jalap_fec.toml --release --out build/signoff/release -j 7
    signoff run signoff/jalap_fec_compact.toml --release --out build/signoff/release_compact -j 7

on the same databases each ended **SIGNOFF PASS** with the release flag
(30 passed each): nothing open, the pending list without a row, the lock
unchanged, every goal met (power 97.318 and 97.652 mW against 100; die
area 5,039,381 um2 against 5,040,000 and 4,013,049 um2 against 4,015,000;
burst cycles 6,886 against 7,800), and every figure of the record, 16 of
16 items each, equal to the recorded one. `make -j 2 handoff` in the same
clone wrote the views of both outlines from the same databases, in
`build/handoff/` and `build/compact/handoff/`, and their view probes
passed (the wrong-corner control failed as it must). Commits after
c07125e change only documents, records, one comment in the
mixed-configuration testbench and the moved-driver control. From
a clean checkout of any of them, `make -j 3 signoff` and then
`make handoff` rebuild the release.

| Figure | Release 1.1 outline | Compact outline |
|---|---|---|
| Die | 2,650.52 x 1,901.28 um, 5,039,381 um2 | 2,364.40 x 1,697.28 um, 4,013,049 um2 (-20.4%) |
| Standard-cell area, routed utilization | 554,948 um2, 50.8% | 559,603 um2, 63.6% |
| Setup at ss, func hold at ff | +0.443, +0.031 ns | +0.256, +0.069 ns |
| Port skew at ss, func and shift | 0.391, 0.703 ns | 0.395, 0.395 ns |
| Clock slew, mean clk insertion at ss | 127.0 ps, 4.063 ns | 131.4 ps, 3.745 ns |
| Signal wire | 2,789,416 um | 2,935,963 um |
| Power | 97.32 mW | 97.65 mW |

The run, its causes and figures against release 1.2 are recorded in
`runs/signoff_release13.rst`, the mend's review in the design review (rows
34 to 41), and the integration figures in the integration notes.

## Release 1.2

Release 1.2 of Jalap-FEC adds the compact outline and rests on run
clean-16: in a fresh clone of commit 84c3906 beside the project's own
checkout, from an empty build,

    make -j 3 signoff SIGNOFF_FLAGS="-j 8 --record"

built both outlines and ended SIGNOFF PASS for `jalap_fec_compact` and for
`jalap_fec`, with the project's scripts passing on each and the whole reset
sweep passing (9,719 s on 15 cores). Its `runs/signoff.csv` was committed as
03fcc8a, and in the same clone at that commit

    signoff run signoff/jalap_fec.toml --release --out build/signoff/release -j 7
    signoff run signoff/jalap_fec_compact.toml --release --out build/signoff/release_compact -j 7

on the same databases each ended **SIGNOFF PASS** with the release flag
(30 passed each): nothing open, the pending list without a row, the lock
unchanged, every goal met (power 97.012 and 97.337 mW against 100; die
area 5,039,381 um2 against 5,040,000 and 4,013,830 um2 against 4,015,000;
burst cycles 6,886 against 7,800), and every figure of the record, 16 of
16 items each, equal to the recorded one. The views of `make handoff` come
from the same databases in the same clone, in `build/handoff/` and
`build/compact/handoff/`. Commits after 84c3906 change only documents,
records and `scripts/port_timing.tcl`, a report that no make target runs.
From a clean checkout of any of them, `make -j 3 signoff` and then
`make handoff` rebuild the release.

| Figure | Release 1.1 outline | Compact outline |
|---|---|---|
| Die | 2,650.52 x 1,901.28 um, 5,039,381 um2 | 2,364.86 x 1,697.28 um, 4,013,830 um2 (-20.4%) |
| Bands between the macro rows | 279 um (south), 286 um (north) | 203 um (south), 196 um (north) |
| Standard-cell area, routed utilization | 553,517 um2, 50.8% | 554,871 um2, 63.5% |
| Setup at ss, func hold at ff | +0.658, +0.052 ns | +0.738, +0.067 ns |
| Port skew at ss, func and shift | 0.266, 1.145 ns | 0.371, 0.380 ns |
| Clock slew, mean clk insertion at ss | 124.1 ps, 3.820 ns | 129.1 ps, 3.479 ns |
| Signal wire | 2,775,640 um | 2,812,487 um |
| Power | 97.01 mW | 97.34 mW |

The compact outline's floorplan, its trials and the run are recorded in
`runs/compact_floorplan.rst` and `runs/signoff_release12.rst`, its plan in
the plan (Compact outline), its review in the design review (rows 27 to
33), and its integration figures in the integration notes (Compact
outline).

## Release 1.1

Release 1.1 of Jalap-FEC rests on run clean-15: `make signoff` from an
empty build in a fresh clone at commit ab9ec6c (SIGNOFF PASS, 97.01 mW a
copy), whose `runs/signoff.csv` was committed as 2941cfe, and

    signoff run signoff/jalap_fec.toml --release --out build/signoff/release -j 12

on that run's databases in the same clone at 2941cfe, which ended
**SIGNOFF PASS** with the release flag: nothing open, the pending list
without a row, the lock unchanged, every goal met (power 97.012 mW against
100; die area 5,039,381 um2 against 5,040,000; burst cycles 6,886 against
7,800), and every figure of the record equal to the recorded one. The
views of `make handoff` come from the same databases, in the same clone.
Commits after ab9ec6c change only documents and records. From a clean
checkout of any of them, `make signoff` and then `make handoff` rebuild
the release.

| Cause (clean-5, mW) | Fix | Clean-15 (mW) |
|---|---|---|
| Macro clock pins, 30.82 | a clock gate on each port, enabled by its chip-select request | 8.02, and 0.08 for the gates |
| Clock buffers and delay cells, 13.65 | no sizing adopted; leaves moved, regrouped and cut for slew | 14.00 |
| Lane enable flops, 5.98, and other flops, 3.27 | lane gates tried in clean-6 and taken out | 6.05 and 3.11 |
| Placement repair buffers, 4.23 | left alone | 4.59 |
| Total 118.89 | | 97.01 |

The record of the work, by group and by cause, with runs power-1 to
clean-15, is `runs/power_recovery.rst`; the run table is `runs/runs.rst`.

## Release 1.0

Release 1.0 of Jalap-FEC rests on run clean-5: `make signoff` from an empty
build at commit 2cbf419 (SIGNOFF PASS), whose `runs/signoff.csv` was
committed as f955d82, and

    signoff run signoff/jalap_fec.toml --release --out build/signoff/release -j 12

on that run's databases in the same clone at f955d82, which ended
**SIGNOFF PASS**: nothing open, the pending list without a row, and
every goal met (die area 5,039,381 um2 against 5,040,000; burst cycles
6,886 against 7,800), with every figure of the record within its 2%. The
views of `make handoff` come from the same databases. Commits after f955d82
change only documents and records, and commit 5e75fcb declares the
release. From a clean checkout of that commit,
`make signoff` and then `make handoff` rebuild it, as they did from an
empty build at 2cbf419 in run clean-5.
