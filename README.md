# Jalap-FEC

Jalap-FEC is one iterative-demapping repeat-accumulate decoder of a satellite
return-link hub demodulator. It takes 16QAM bursts of up to 512 symbols,
demaps them with a-priori feedback from a rate-1/2 repeat-accumulate decoder
of eight lanes, runs six outer iterations and returns the 1,024 payload bits
a byte at a time. The block is built for sky130hd at 80 MHz, with ten
`sky130_sram_1kbyte_1rw1r_32x256_8` macros in place of the five withdrawn
512x32 macros of the earlier plan.

![Routed layout, run clean-2: cells in blue, macros in grey](runs/layout.png)

`make signoff` at commit 2a93779 (run clean-2) rebuilt the level to GDS and
ended **SIGNOFF PASS** (29 checks passed, in both modes at every corner),
and the project's own scripts passed. That run was not from an empty build:
it was made in the clone of run clean-1 (a clean clone of commit 642fcd6
whose `make signoff` had rebuilt everything from an empty build), and make
rebuilt only the extractions, both ECO rounds and the GDS. The same
databases, judged again in the project's folder with lock (run signoff-3,
`--record`), gave SIGNOFF PASS. Figures in the table come from run
signoff-3 unless another source is named; run records are in `runs/`.

Since then the clock tree has been rebuilt (commit 936b9bc, run tree-10 in
`runs/cts_trunk.rst`): at the tree stage the mean clk insertion delay at ss
fell from 5.74 to 4.09 ns and the largest from 6.36 to 4.65 ns, with half the
hold buffers and no global-route overflow. The bench has gained a reset
sweep over every cycle of both transfers and runs at ITERATIONS 1 to 5, the
met5 supply straps reach the die edge, and the hand-off SDC stands alone.
`make signoff` from an empty build at 936b9bc (run clean-4, with
`--release --record`) was started in a fresh clone beside the project's
checkout; its result is not in this commit, so the figures below are from
the earlier tree.

The pending list is empty: the locked `cells = 74000` is a ceiling at twice
the first estimate, from which the size check takes its bar, and the plan
corrects the planned size to about 52,000 cells (Size and timing). The
locked limits also hold the outline as a goal (die area at most 5,040,000
um2, met by the 5,039,381 um2 die).

## Targets and results

| Target (specification) | Result | Source |
|---|---|---|
| clk 12.5 ns, setup at ss with 5% OCV, func | +0.829 ns worst slack | signoff-3, slack |
| Hold at ss, tt and ff, func | +0.054 ns worst slack (ff) | signoff-3, slack |
| Shift at 40 ns, setup, hold and removal | setup +10.31 ns, hold +0.054 ns, removal +0.082 ns (ff) | signoff-3, slack |
| pclk 25 ns, asynchronous to clk | 78 crossings, each with its listed scheme | signoff-3, crossings |
| Slew, capacitance, fanout | 0 misses in both modes at every corner | signoff-3, electrical |
| Clock tree | port skew 0.317 ns against 0.5 (ss); clock slew 147.1 ps against 150 (tt) | signoff-3, clocks |
| Signals on met1 to met4, grid on met4 and met5 | 0 router violations, 2,787,845 um of signal wire, none on met5 | signoff-3, routing |
| DRC and LVS | 0 markers from the kit's deck (236 rules); LVS clean over 425,550 instances, SRAMs as black boxes | signoff-3, drc and lvs |
| Antenna rules | no violation | signoff-3, antenna |
| Static IR drop at most 3% per rail | 0.04% (0.72 mV) at 121.2 mW, grid fed over its met5 pins, macros at 5 mW each | signoff-3, power and ir |
| Burst cycle count at most 7,800 | 6,886 | signoff-3, bench and goals |
| Read latency of every memory one cycle | 1 cycle, all five memories and both banks | memory latency bench, clean-2 |
| No 512x32 macro, at most ten macros | ten 256x32 macros, no 512x32, in the final netlist | macro count, clean-2 |
| Outline 1.4:1 at 48% starting utilization | 2,630.28 x 1,879.52 um core (1.399:1), 47.98% at the floorplan, 50.9% routed | floorplan check on the placed database, clean-2; signoff-3, placement |
| Edges: symbols west, decoded east, APB and scan south | as planned | floorplan check on the placed database |
| Planned size about 52,000 cells (the plan's correction of the first estimate of 37,000; the locked ceiling is 74,000) | 51,954 cells at synthesis, 62,625 placed with scan, tree, repair and diodes | signoff-3, size and placement; the plan gives the reason |
| Eight scan chains, clk and pclk apart | 7 clk chains of 1,352 to 1,357 flops, 182 pclk flops on chain 7; shift simulation passes on the final netlist, and fails with a chain cut | scan shift script, clean-2 |
| Four-state reset simulation | no control output unknown after reset | four-state script, clean-2 |
| Testbench, twelve runs bit-exact against the model | all pass on the RTL, and on the synthesised and final netlists from four starts each | signoff-3, bench and gatesim |
| Coverage at least 90% of lines and branches | 100% lines, 99.2% branches | signoff-3, coverage |
| Mutants: 85% of 30, 70% of 20 in control | 26 of 30 (86.7%), 18 of 20 (90%) | signoff-3, mutants |
| Equivalence of the final netlist | with the synthesised netlist proved (9,676 registers, 45 outputs); with the RTL proved but for 48 of 9,799 registers' next states, which rest on 64 random runs of 20,000 cycles | signoff-3, equiv and rtl |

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
| `scripts/` | memory latency, four-state, reset sweep and floorplan checks; tree, path-class, insertion-delay and port-timing reports |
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
`+test=transfer_cut,reset_sweep +sweep_stride=23`; `make signoff` runs all
333 through `make reset-sweep`, which took 13.7 minutes on four cores from an
empty build folder and requires a register block that asks for no reload
after a clk reset to fail it.

| Target | What it does |
|---|---|
| `make cases` | regenerate the test vectors from the model |
| `make bench` | the testbench under `signoff` |
| `make latency`, `make four-state` | the memory and reset checks |
| `make reset-sweep` | all 333 points of the reset sweep, and a broken register block, which must fail |
| `make flow-place` | synthesis, floorplan, power grid and placement |
| `make flow-gds` | scan, clock trees, global and detailed routing, extraction, ECO and GDS |
| `make signoff` | everything above from a clean build, then `signoff run` in both modes at every corner, the tree and path-class reports, the scan shift simulation (and a cut chain, which must fail), the four-state and memory checks, the macro count, the floorplan check on the final database and the whole reset sweep |
| `make handoff` | GDS, LEF abstract, Liberty views for ss, tt and ff (one session each), netlist, SPEF of each corner from the sign-off run, and a stand-alone SDC of each mode read back in a plain session, in `build/handoff/` |

`make signoff` ran from a clean clone of commit 642fcd6 in one command
(run clean-1): 170 minutes on 8 cores, of which placement 15, detailed
routing 60, the ECO 34 and the sign-off run 43, most of that in DRC. With
the two ECO rounds of 2a93779 (run clean-2), the rounds took 36 and 22
minutes and the sign-off run 49.

## Open items

- No `make signoff` from an empty build has finished at a commit that holds
  the new tree, the reset sweep and the outline goal. Run clean-4 (936b9bc)
  was started; run clean-3 (fd845ed, the earlier tree) was started beside it
  and stopped in detailed routing to leave the machine to clean-4. Its
  stages up to global routing gave the figures of clean-2 again (1,239 hold
  buffers at the tree, +0.19 and -0.12 ns at global route).
- The new tree has been judged at the tree stage and at global route only.
  Its routed, extracted and signed-off figures (clock slew, port skew, hold)
  are not known yet. Run tree-6, with the same trunk, routed to 0 violations.
- Release 1.0 is not declared: it needs the release check on the database of
  a passing run from an empty build, and the hand-off views and integration
  figures from that database. The integration notes give the figures of
  clean-2.
- Thin margins at sign-off with the earlier tree: clock slew 147.1 ps against
  150 at tt on the leaf net of `apr_pair.one_bank.selected_bank`, and hold
  +0.054 ns at ff.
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
