# Jalap-FEC

Jalap-FEC is one iterative-demapping repeat-accumulate decoder of a satellite
return-link hub demodulator. It takes 16QAM bursts of up to 512 symbols,
demaps them with a-priori feedback from a rate-1/2 repeat-accumulate decoder
of eight lanes, runs six outer iterations and returns the 1,024 payload bits
a byte at a time. The block is built for sky130hd at 80 MHz, with ten
`sky130_sram_1kbyte_1rw1r_32x256_8` macros in place of the five withdrawn
512x32 macros of the earlier plan.

![Routed layout, run clean-4: cells in blue, macros in grey](runs/layout.png)

`make signoff` from an empty build, in a fresh clone of commit 936b9bc
beside the project's own checkout (run clean-4), rebuilt the level from the
RTL to GDS in 161 minutes. Its sign-off step refused `--record` together
with `--release`, so `make flow-signoff` with `--record` was run again in
the same build, which rebuilt nothing. That sign-off run ended **SIGNOFF
FAIL** on two physical misses: one net over an antenna rule
(`edg0_macro_read_data_1[23]`) and one macro input 14 ps over the slew limit
at ss (`chn_g0/sram/din0[17]`, 1.514 ns against 1.5). Every other check
passed, with lock applied, in both modes at every corner, and the project's
scripts passed: the scan shift simulation on the final netlist and its
failure on a cut chain, four-state, memory latency, the macro count (10,
none of 512x32) and the floorplan check.
The whole reset sweep, the last part of `make signoff`, passed in the same
clone at the same commit. The earlier tree's databases signed off (run
clean-2 at 2a93779, judged again as signoff-3: SIGNOFF PASS). The record is
`runs/signoff_third.rst`.

The pending list is empty: the locked `cells = 74000` is a ceiling at twice
the first estimate, from which the size check takes its bar, and the plan
corrects the planned size to about 52,000 cells (Size and timing). The
locked limits also hold the outline as a goal (die area at most 5,040,000
um2). Figures in the table come from run clean-4 unless another source is
named.

## Targets and results

| Target (specification) | Result | Source |
|---|---|---|
| clk 12.5 ns, setup at ss with 5% OCV, func | +1.008 ns worst slack | clean-4, slack |
| Hold at ss, tt and ff, func | +0.066 ns worst slack (ff) | clean-4, slack |
| Shift at 40 ns, setup, hold and removal | setup +10.30 ns, hold +0.066 ns (ff), removal +0.016 ns (ss, `rst_n` to `demap.chn_write_address[2]`) | clean-4, slack |
| pclk 25 ns, asynchronous to clk | 78 crossings, each with its listed scheme | clean-4, crossings |
| Slew, capacitance, fanout | 1 pin over at ss in both modes (chn_g0/sram/din0[17] 1.514 ns against 1.5); none at tt and ff, no capacitance or fanout miss | clean-4, electrical |
| Clock tree | port skew 0.280 ns against 0.5 (ss); clock slew 145.3 ps against 150 (tt); mean clk insertion delay 3.66 ns at ss, 2.04 at tt, 1.35 at ff, pclk 1.40 ns at ss | clean-4, clocks and timing |
| Signals on met1 to met4, grid on met4 and met5 | 0 router violations, 2,763,846 um of signal wire, none on met5 | clean-4, routing |
| DRC and LVS | 0 markers from the kit's deck (236 rules); LVS clean over 426,235 instances, SRAMs as black boxes | clean-4, drc and lvs |
| Antenna rules | 1 net over: `edg0_macro_read_data_1[23]` on met1 at `_2635_/A1` (side-area ratio 1,887 against 400) | clean-4, antenna |
| Static IR drop at most 3% per rail | 0.04% (0.72 mV) at 118.8 mW, grid fed over its met5 pins, macros at 5 mW each | clean-4, power and ir |
| Burst cycle count at most 7,800 | 6,886 | clean-4, bench and goals |
| Read latency of every memory one cycle | 1 cycle, all five memories and both banks | memory latency bench, clean-4 |
| No 512x32 macro, at most ten macros | ten 256x32 macros, no 512x32, in the final netlist | macro count, clean-4 |
| Outline 1.4:1 at 48% starting utilization; die at most 5,040,000 um2 | 2,630.28 x 1,879.52 um core (1.399:1), 5,039,381 um2 die, 50.8% routed | floorplan check, clean-4; clean-4, placement and goals |
| Edges: symbols west, decoded east, APB and scan south | as planned | floorplan check, clean-4 |
| Planned size about 52,000 cells (the plan's correction of the first estimate of 37,000; the locked ceiling is 74,000) | 51,954 cells at synthesis, 62,397 placed with scan, tree, repair and diodes | clean-4, size and placement; the plan gives the reason |
| Eight scan chains, clk and pclk apart | shift simulation passes on the final netlist, and fails with a chain cut | scan shift script, clean-4 |
| Four-state reset simulation | no control output unknown after reset | four-state script, clean-4 |
| Resets at every clk and pclk cycle of a transfer | 333 of 333 points pass; a register block that asks for no reload after a clk reset fails | reset sweep, clean-4 |
| Testbench, twelve runs bit-exact against the model | all pass on the RTL, and on the synthesised and final netlists from four starts each | clean-4, bench and gatesim |
| Coverage at least 90% of lines and branches | 100% lines, 99.4% branches | clean-4, coverage |
| Mutants: 85% of 30, 70% of 20 in control | 26 of 30 (86.7%), 18 of 20 (90%) | clean-4, mutants |
| Equivalence of the final netlist | with the synthesised netlist proved (9,676 registers); with the RTL proved but for 48 of 9,799 registers' next states, which rest on 64 random runs of 20,000 cycles | clean-4, equiv and rtl |

Macro timing rests on the macro's typical view with a 10% derate, and its
power on the 5 mW per macro of the specification, so every figure through a
macro is an estimate.

## RTL freeze

The RTL is frozen at commit 5427fcb, the last to change `rtl/`, declared in
commit 6e4d048. The routed timing, the sign-off runs and the review table
called for no RTL change: every miss above lies in the layout and its
clock tree. From here on,
an RTL change needs a reason from a report, a review finding or a failing
test, named in its commit message.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `jalap_fec` |
| `tb/` | top-level testbench, unit benches, simulation models of the SRAM and the clock-gate cell |
| `model/` | bit-exact reference model, case generator, BER run |
| `tests/cases/` | burst, multiplier and demapper vectors made by the model, deliberately broken test inputs |
| `constraints/` | SDC for the func and shift modes |
| `flow/` | ORFS synthesis settings and the project's own Tcl stages |
| `scripts/` | memory latency, four-state and floorplan checks |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, memory map, review table, integration notes |
| `runs/` | run table and run records |

## Tools

The project needs the machine's `signoff` command (version 1.6d), which is
its sign-off: only SIGNOFF PASS counts as signed off. It also uses
OpenROAD-flow-scripts and OpenROAD, Yosys with read_slang, Verilator 5.046,
Icarus Verilog 13, KLayout, the sky130A PDK with its SRAM macros, and Python 3
with NumPy.

## Use

The test command, which CI runs, is

    make ci

It took 20 minutes from a clean clone with an empty HOME on commit 936b9bc,
while two flow runs held the machine's cores, with its five targets side by
side (`make -j 5` inside `make ci`). It runs the model's own tests, the
testbench with coverage and mutants through
`signoff run --only lock,design,bench,coverage,mutants`, the memory
read-latency bench (and its broken copy, which must fail), the four-state
reset simulation (and its broken copy), and the flow through placement with
the floorplan check and `signoff run --early` on the placed database. The
bench's reset sweep runs 15 of its 333 points there, every 23rd, in the run
`+test=transfer_cut,reset_sweep +sweep_stride=23`.

| Target | What it does |
|---|---|
| `make cases` | regenerate the test vectors from the model |
| `make bench` | the testbench under `signoff` |
| `make latency`, `make four-state` | the memory and reset checks |
| `make reset-sweep` | all 333 points of the reset sweep, and a broken register block, which must fail |
| `make flow-place` | synthesis, floorplan, power grid and placement |
| `make flow-gds` | scan, clock trees, global and detailed routing, extraction, two ECO rounds and GDS |
| `make signoff` | everything above from a clean build, then `signoff run` in both modes at every corner, the tree and path-class reports, the scan shift simulation (and a cut chain, which must fail), the four-state and memory checks, the macro count, the floorplan check on the final database and the whole reset sweep |
| `make handoff` | GDS, LEF abstract, Liberty views for ss, tt and ff (one session each), netlist, SPEF of each corner from the sign-off run, and a stand-alone SDC of each mode read back in a plain session, in `build/handoff/` |

## Closed

- The clock tree: the clk pin drives three branches balanced at the pin,
  the demapper's clock gate is split in four and each lane's gate stands at
  its registers. The mean clk insertion delay at ss fell from 5.17 ns
  (signoff-3) to 3.66 ns (clean-4), and the clock checks pass; the
  attempts are in `runs/cts_trunk.rst`.
- Tests that the specification asks for: resets at every cycle of both
  transfers between the clocks, and ITERATIONS 1 to 5 with short bursts and
  output stalls. The mutant draw was repeated with them (design review,
  Testbench gaps).
- The locked outline goal, and an empty pending list.
- Hand-off: a stand-alone SDC for each mode, the Liberty views with the
  tree's insertion delay, and supply straps that reach the block's edge.

## Open items

- Closure from an empty build is not signed off at 936b9bc. The two misses
  of clean-4 are for an ECO round on its routed database: a diode (or a
  buffer at the mux) on `edg0_macro_read_data_1[23]`, whose met1 side area
  reaches a ratio of 1,887 against 400 at `_2635_/A1` (the second ECO
  round's repair left it, and its own report lists it), and a stronger driver for `chn_g0/sram/din0[17]`,
  one of five hold delay cells at `chn_g0` (`hold6521`, `hold6577`,
  `hold6586`, `hold6593`, `hold6662`) that the ECO left over its 10% margin,
  since a buffer at the centre of the loads does not help a weak driver far
  from them. The flow's extraction read that pin at 1.42 ns, sign-off at
  1.514. A buffer beside such a driver, not at the loads, is the fix to try.
- `make signoff` at 936b9bc ran in three invocations on one build from
  empty (the flow and the refused sign-off step, the sign-off run with
  `--record`, and the reset sweep), not in one command.
- Release 1.0 is not declared. `signoff run --release` compares its
  figures with `runs/signoff.csv` and refuses `--record` in the same run,
  so the release check needs a run of its own after a recorded one. The
  hand-off views have not been written from a database of the new tree, and
  the integration notes still give the figures of clean-2, whose tree had
  about 1.5 ns more insertion delay.
- Margins at sign-off: clock slew 145.3 ps against 150 at tt
  (`apr_pair.one_bank.selected_bank$_DFFE_PP_`), hold +0.066 ns in func at ff, and removal +0.016 ns in shift at ss.
- Four mutants of the draw over all modules and two in control logic
  survive, each argued in the design review (Testbench gaps) as showing
  nothing at the ports; the arguments rest on reading the RTL, not on proofs.
- The reset sweep's status-transfer window ends 7 to 24 ns after the last
  whole status transfer that it covers, so its margin at that end is thin.
  Its no-mixed-configuration check rests on CONFIG reads and the next
  burst's bytes, so a mix committed and replaced before the next burst
  starts, while HOLD is set, could go unseen.
- IR drop is judged with the grid fed over all its met5 pins at an ideal
  supply. Fed from the strap ends, as the parent must, an estimate adds
  about 0.32% (integration notes).

## Release 1.0

Release 1.0 is not declared (see Open items). It needs a signed-off run of
the new tree from an empty build, `signoff run signoff/jalap_fec.toml
--release` passing on that run's databases after a recorded run, and the
hand-off views and integration figures from them.
