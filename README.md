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
it was made in the clone of run clean-1, a clean clone of
commit 642fcd6 whose `make signoff` had rebuilt everything from an empty
build in one command (SIGNOFF OPEN then, with clocks and electrical on the
pending list); after the pull, make rebuilt the extractions, both ECO rounds
and the GDS, whose inputs had changed, while the scripts of every earlier
stage are unchanged since 642fcd6. Lock is not applicable in a clone outside
the project's folder, so the same databases were judged again in the
project's folder (run signoff-3, `--record`): SIGNOFF PASS with lock
passed and the same figures. The pending list is empty: the locked
`cells = 74000` is a ceiling at twice the first estimate, from which the
size check takes its bar, and the plan corrects the planned size to about
52,000 cells (Size and timing). The locked limits also hold the outline as
a goal (die area at most 5,040,000 um2). Figures in the table come
from run signoff-3 unless another source is named; run records are in
`runs/`.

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

It took 16.4 and 19.4 minutes from a clean clone with an empty HOME on
commits 2d3d9e8 and fcc2bf9, on 7 of the machine's cores while other runs
held the rest, with its five targets side by side
(`make -j 5` inside `make ci`); run one after another they took 25 to 30
minutes (commits 9280117 and 17180f9). It runs the
model's own tests, the testbench with coverage and mutants through
`signoff run --only lock,design,bench,coverage,mutants`, the memory
read-latency bench (and its broken copy, which must fail), the four-state
reset simulation (and its broken copy), and the flow through placement with
the floorplan check and `signoff run --early` on the placed database.

| Target | What it does |
|---|---|
| `make cases` | regenerate the test vectors from the model |
| `make bench` | the testbench under `signoff` |
| `make latency`, `make four-state` | the memory and reset checks |
| `make flow-place` | synthesis, floorplan, power grid and placement |
| `make flow-gds` | scan, clock trees, global and detailed routing, extraction, ECO and GDS |
| `make signoff` | everything above from a clean build, then `signoff run` in both modes at every corner, the scan shift simulation (and a cut chain, which must fail), the four-state and memory checks, the macro count and the floorplan check on the final database |
| `make handoff` | GDS, LEF abstract, Liberty views for ss, tt and ff (one session each), netlist, SPEF of each corner from the sign-off run, SDC of both modes, in `build/handoff/` |

`make signoff` ran from a clean clone of commit 642fcd6 in one command
(run clean-1): 170 minutes on 8 cores, of which placement 15, detailed
routing 60, the ECO 34 and the sign-off run 43, most of that in DRC. With
the two ECO rounds of 2a93779 (run clean-2), the rounds took 36 and 22
minutes and the sign-off run 49.

## Open items

- Thin margins at sign-off: clock slew 147.1 ps against 150 at tt on the
  leaf net of `apr_pair.one_bank.selected_bank`, which no ECO step touches,
  and hold +0.054 ns at ff.
- The passing run clean-2 was incremental on the build of clean-1 (see
  above); a single `make signoff` from an empty build at 2a93779 or later
  has not run. The stages it reused have the same scripts at both commits,
  and clean-1 showed them reproduce exactly.
- The clock source latency at ss is about 5.2 ns (mean register arrival),
  so the 5% derate acts on a large base.
- Four mutants of the draw over all modules survive, with no check found
  at the ports that the specification supports for them: extra a-priori reads
  whose data D(0) forces to zero (demapper), one window-buffer entry clocked
  on the falling edge (its inputs are registers, so it captures the same
  value), an acknowledge synchronizer stage without reset (any reset of the
  specified length clocks it clear), and a sequencer flag that D always
  outruns. Two control mutants survive for like reasons (a boundary-metric
  load whose source is stable, an idle macro read).
- IR drop is judged with the grid fed over all its met5 pins, as the block's
  pins; the parent's real feed points are not known here.
