# Jalap-FEC

Jalap-FEC is one iterative-demapping repeat-accumulate decoder of a satellite
return-link hub demodulator. It takes 16QAM bursts of up to 512 symbols,
demaps them with a-priori feedback from a rate-1/2 repeat-accumulate decoder
of eight lanes, runs six outer iterations and returns the 1,024 payload bits
a byte at a time. The block is built for sky130hd at 80 MHz, with ten
`sky130_sram_1kbyte_1rw1r_32x256_8` macros in place of the five withdrawn
512x32 macros of the earlier plan.

![Routed layout, run clean-15 (release 1.1): cells in blue, macros in grey](runs/power_clean15.png)

Release 1.1 stands at run clean-15: `make -j 2 signoff SIGNOFF_FLAGS="-j 8 --record"`,
one command from an empty build in a fresh clone of commit ab9ec6c beside
the project's own checkout, rebuilt the level from the RTL to GDS, judged
it and ran the project's scripts and the whole reset sweep. Its sign-off
run ended **SIGNOFF PASS**, with lock applied, in both modes at every
corner, at **97.01 mW** a copy against the goal of at most 100 mW, and
the project's scripts passed. Its `runs/signoff.csv` was committed as
2941cfe, and the release check on the same databases ended SIGNOFF PASS
("Release 1.1" below). Release 1.0 stands at commit 5e75fcb (run clean-5,
118.9 mW).

The pending list is empty. The locked limits hold the outline as a goal
(die area at most 5,040,000 um2) and the power goal (at most 100 mW).
Figures in the table come from run clean-15 at commit ab9ec6c unless
another source is named; release 1.0's are in `runs/signoff_fourth.rst`
and, by group, in `runs/power_recovery.rst`.

## Targets and results

| Target (specification) | Result | Source |
|---|---|---|
| clk 12.5 ns, setup at ss with 5% OCV, func | +0.658 ns worst slack (at least +0.5 kept for release 1.1) | clean-15, slack |
| Hold at ss, tt and ff, func | +0.052 ns worst slack (ff; at least +0.05 kept) | clean-15, slack |
| Shift at 40 ns, setup, hold and removal | setup +10.39 ns, hold +0.052 ns, removal +0.187 ns (ff, `prst_n` to `registers.running_synchronizer.q`; at least +0.03 kept) | clean-15, slack |
| pclk 25 ns, asynchronous to clk | 78 crossings, each with its listed scheme | clean-15, crossings |
| Slew, capacitance, fanout | 0 misses in both modes at every corner | clean-15, electrical |
| Clock tree | port skew 0.266 ns against 0.5 (ss); clock slew 124.1 ps against 150 (tt); mean clk insertion delay 3.82 ns at ss, 2.12 at tt, 1.40 at ff, pclk 1.44 ns at ss | clean-15, clocks and timing |
| Signals on met1 to met4, grid on met4 and met5 | 0 router violations, 2,775,640 um of signal wire, none on met5 | clean-15, routing |
| DRC and LVS | 0 markers from the kit's deck (236 rules); LVS clean over 426,607 instances, SRAMs as black boxes | clean-15, drc and lvs |
| Antenna rules | no violation | clean-15, antenna |
| Static IR drop at most 3% per rail | 0.032% (0.571 mV) at 97.0 mW, grid fed over its met5 pins, macros at 5 mW each | clean-15, power and ir |
| Power at tt on the workload, each macro at 5 mW on top of its Liberty power; at most 100 mW (release 1.1) | 97.01 mW (118.9 mW in clean-5, release 1.0) | clean-15, power and goals |
| Burst cycle count at most 7,800 | 6,886 | clean-15, bench and goals |
| Read latency of every memory one cycle | 1 cycle, all five memories and both banks | memory latency bench, clean-15 |
| No 512x32 macro, at most ten macros | ten 256x32 macros, no 512x32, in the final netlist | macro count, clean-15 |
| Outline 1.4:1 at 48% starting utilization; die at most 5,040,000 um2 | 2,630.28 x 1,879.52 um core (1.399:1), 5,039,381 um2 die, 50.8% routed | floorplan check, clean-15; clean-15, placement and goals |
| Edges: symbols west, decoded east, APB and scan south | as planned | floorplan check, clean-15 |
| Planned size about 52,000 cells (the plan's correction of the first estimate of 37,000; the locked ceiling is 74,000) | 52,075 cells at synthesis, 62,833 placed with scan, tree, repair and diodes | clean-15, size and placement; the plan gives the reason |
| Eight scan chains, clk and pclk apart | shift simulation passes on the final netlist, and fails with a chain cut | scan shift script, clean-15 |
| Four-state reset simulation | no control output unknown after reset | four-state script, clean-15 |
| Resets at every clk and pclk cycle of a transfer | 333 of 333 points pass; a register block that asks for no reload after a clk reset fails | reset sweep, clean-15 |
| Testbench, twelve runs bit-exact against the model | all pass on the RTL, and on the synthesised and final netlists from four starts each | clean-15, bench and gatesim |
| Coverage at least 90% of lines and branches | 100% lines, 99.4% branches | clean-15, coverage |
| Mutants: 85% of 30, 70% of 20 in control | 27 of 30 (90%), 19 of 20 (95%) | clean-15, mutants |
| Equivalence of the final netlist | with the synthesised netlist proved (9,696 next states, 9,676 registers' clocks and resets); with the RTL proved but for 48 of 9,819 registers' next states, which rest on 64 random runs of 20,000 cycles | clean-15, equiv and rtl |

Macro timing rests on the macro's typical view with a 10% derate, and its
power on the 5 mW per macro of the specification, so every figure through a
macro is an estimate.

## RTL freeze

The RTL was frozen at commit 5427fcb for release 1.0. Release 1.1 changes
it for power, each change naming its reason from the power report of run
clean-5: a clock gate on each macro port in the SRAM wrapper (8f0a682,
with its enables taken ahead of `test_mode` at ce9628a), and five clock
gates inside each lane (0b86b19, taken out again at 7bac04a after run
clean-6). The RTL of release 1.1 is that of 7bac04a; no commit after it
changes the RTL, the testbench or the test inputs.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `jalap_fec` |
| `tb/` | top-level testbench, unit benches, simulation models of the SRAM and the clock-gate cell |
| `model/` | bit-exact reference model, case generator, BER run |
| `tests/cases/` | burst, multiplier and demapper vectors made by the model, deliberately broken test inputs |
| `constraints/` | SDC for the func and shift modes |
| `flow/` | ORFS synthesis settings and the project's own Tcl stages |
| `scripts/` | memory latency, port clock gate, four-state, scan shift and floorplan checks, tree and power reports |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, memory map, review table, integration notes |
| `runs/` | run table and run records |

## Tools

The project needs the machine's `signoff` command (version 1.6d), which is
its sign-off: only SIGNOFF PASS counts as signed off. It also uses
OpenROAD-flow-scripts and OpenROAD, Yosys with read_slang, Verilator 5.046,
Icarus Verilog 13 (the four-state simulation, and the memory latency and
port clock gate benches, whose stimulus Verilator would order ahead of a
gated clock's edge), KLayout, the sky130A PDK with its SRAM macros, and
Python 3 with NumPy.

## Use

The test command, which CI runs, is

    make ci

It passed from a clean clone with an empty HOME on commit 3a7b7a7
(release 1.1's README) in 12 minutes, with its seven targets side by side
(`make -j 5` inside `make ci`), and took 18 minutes on an otherwise idle
machine at release 1.0's commit 5e75fcb. It runs the model's own tests, the
testbench with coverage and mutants through
`signoff run --only lock,design,bench,coverage,mutants`, the memory
read-latency bench (and its broken copy, which must fail), the port clock
gate bench (and a wrapper without the gates, which must fail), the window
buffer bench (and an entry on the inverted clock, which must fail), the four-state
reset simulation (and its broken copy), and the flow through placement with
the floorplan check and `signoff run --early` on the placed database. The
bench's reset sweep runs 15 of its 333 points there, every 23rd, in the run
`+test=transfer_cut,reset_sweep +sweep_stride=23`.

| Target | What it does |
|---|---|
| `make cases` | regenerate the test vectors from the model |
| `make bench` | the testbench under `signoff` |
| `make latency`, `make macro-gate`, `make window-buffer`, `make four-state` | the memory, port clock gate, window buffer and reset checks |
| `make reset-sweep` | all 333 points of the reset sweep, and a broken register block, which must fail |
| `make flow-place` | synthesis, floorplan, power grid and placement |
| `make flow-gds` | scan, clock trees, global and detailed routing, extraction, three ECO rounds and GDS |
| `make signoff` | everything above from a clean build, then `signoff run` in both modes at every corner, the tree and path-class reports, the flow's own timing report on the last ECO round in both modes, the scan shift simulation (and a cut chain, which must fail), the four-state, memory and port clock gate checks, the macro count, the floorplan check on the final database and the whole reset sweep |
| `make handoff` | GDS, LEF abstract, Liberty views for ss, tt and ff (one session each), netlist, SPEF of each corner from the sign-off run, and a stand-alone SDC of each mode read back in a plain session, in `build/handoff/` |

## Closed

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
- Margins at sign-off of release 1.1 (clean-15): func hold +0.052 ns at ff
  (`core/lanes[4].lane_unit/accumulator.boundary[0][5]` to
  `chn_pair.read_data_1[1]`'s scan input) against the +0.05 ns kept;
  shift port skew at ss 1.145 ns against its limit of 1.2
  (`clk_reset.second_stage`), on which no margin is set. Shift removal
  (+0.187 ns), clock slew (124.1 ps) and setup (+0.658 ns) keep wider
  margins.
- The port registers' clock repairs (a late register's own buffer, an
  early one's delay cell) and the registers on trunk nets are still made
  in the ECO on the routed database, not in the tree stage; only the leaf
  moves, regrouping and cuts were moved there. The ECO's port measure
  uses procedures of the sign-off installation that the SDC sources
  (`::clock_arrival::latencies`, `at_vertex`, `active_edge`, `macros`);
  their names are not in its help beyond `at_mean_arrival` and
  `mean_clock_arrival`, so a later version of the command may change
  them.
- Three mutants of the draw over all modules and one in control logic
  survive in clean-15 (`demap.memory_apriori` stuck at 1, one
  window-buffer entry on the inverted clock, `v_finished` held one cycle,
  and lane 2's start-metric load), each argued in the design review
  (Testbench gaps) as showing nothing at the ports; the arguments rest on
  reading the RTL, not on proofs.
- The reset sweep's status-transfer window ends 7 to 24 ns after the last
  whole status transfer that it covers, so its margin at that end is thin.
  Its no-mixed-configuration check rests on CONFIG reads and the next
  burst's bytes, so a mix committed and replaced before the next burst
  starts, while HOLD is set, could go unseen.
- IR drop is judged with the grid fed over all its met5 pins at an ideal
  supply. Fed from the strap ends, as the parent must, an estimate adds
  about 0.26% at 97 mW (integration notes).
- Two probes in the integration notes (view arcs against flat timing, and
  the output pin load) were made on the views of clean-2 and not repeated on
  the release views.
- Every figure through a macro rests on its typical view with a 10% derate
  and its power on 5 mW per macro.
- The sign-off DRC notes that it did not check density, and LVS and DRC
  take the SRAM macros as black boxes.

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
