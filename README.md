# Jalap-FEC

Jalap-FEC is one iterative-demapping repeat-accumulate decoder of a satellite
return-link hub demodulator. It takes 16QAM bursts of up to 512 symbols,
demaps them with a-priori feedback from a rate-1/2 repeat-accumulate decoder
of eight lanes, runs six outer iterations and returns the 1,024 payload bits
a byte at a time. The block is built for sky130hd at 80 MHz, with ten
`sky130_sram_1kbyte_1rw1r_32x256_8` macros in place of the five withdrawn
512x32 macros of the earlier plan.

![Routed layout, run route-6: cells in blue, macros in grey](runs/layout.png)

The design is **not signed off**. The first whole sign-off run on a routed
database (run signoff-1, `make flow-signoff` on the GDS of run route-6,
commit d416ff6) ended **SIGNOFF FAIL**: 27 checks passed, among them slack
in both modes at every corner, DRC, LVS, antenna, routing, power and IR
drop, and two failed, electrical (245 slew and 11 capacitance misses at ss)
and clocks (port skew and clock slew on two registers each). Both misses
stand in `signoff/pending` with their figures, and a run of those two
checks alone against that list gives them as OPEN (`runs/signoff_first.rst`).
The project's own scripts in that run passed, except the floorplan check,
which was run on the final database by mistake and is now run on the placed
one, where it passes. The RTL is frozen (see below). Figures in the table
come from run signoff-1 unless another source is named.

## Targets and results

| Target (specification) | Result | Source |
|---|---|---|
| clk 12.5 ns, setup at ss with 5% OCV, func | +0.826 ns worst slack | signoff-1, slack |
| Hold at ss, tt and ff, func | +0.016 ns worst slack (ff) | signoff-1, slack |
| Shift at 40 ns, setup, hold and removal | setup +10.32 ns, hold +0.016 ns; removal met | signoff-1, slack |
| pclk 25 ns, asynchronous to clk | 78 crossings, each with its listed scheme | signoff-1, crossings |
| Slew, capacitance, fanout | 245 slew misses at ss (worst 1.694 ns against 1.5), 11 capacitance misses (worst 216.9 fF against 198.7); fanout met | signoff-1, electrical; pending |
| Clock tree | port skew 0.674 ns against 0.5 (2 of 191 port registers, ss); clock slew 374.2 ps against 150 (2 of 9,676 pins, tt) | signoff-1, clocks; pending |
| Signals on met1 to met4, grid on met4 and met5 | 0 router violations, 2,783,883 um of signal wire, none on met5 | signoff-1, routing |
| DRC and LVS | 0 markers from the kit's deck (236 rules); LVS clean over 425,399 instances, SRAMs as black boxes | signoff-1, drc and lvs |
| Antenna rules | no violation | signoff-1, antenna |
| Static IR drop at most 3% per rail | 0.04% (0.72 mV) at 121.1 mW, grid fed over its met5 pins, macros at 5 mW each | signoff-1, power and ir |
| Burst cycle count at most 7,800 | 6,886 | signoff-1, bench and goals |
| Read latency of every memory one cycle | 1 cycle, all five memories and both banks | memory latency bench, signoff-1 |
| No 512x32 macro, at most ten macros | ten 256x32 macros, no 512x32, in the final netlist | macro count, signoff-1 |
| Outline 1.4:1 at 48% starting utilization | 2,630.28 x 1,879.52 um core (1.399:1), 47.98% at the floorplan, 50.9% routed | floorplan check on the placed database; signoff-1, placement |
| Edges: symbols west, decoded east, APB and scan south | as planned | floorplan check on the placed database |
| Planned size about 37,000 cells | 51,954 cells at synthesis, 62,438 placed with scan, tree, repair and diodes | signoff-1, size and placement; the plan gives the reason |
| Eight scan chains, clk and pclk apart | 7 clk chains of 1,352 to 1,357 flops, 182 pclk flops on chain 7; shift simulation passes on the final netlist, and fails with a chain cut (33 of 1,692 bits wrong) | scan shift script, signoff-1 |
| Four-state reset simulation | no control output unknown after reset | four-state script, signoff-1 |
| Testbench, twelve runs bit-exact against the model | all pass on the RTL, and on the synthesised and final netlists from four starts each | signoff-1, bench and gatesim |
| Coverage at least 90% of lines and branches | 100% lines, 99.2% branches | signoff-1, coverage |
| Mutants: 85% of 30, 70% of 20 in control | 26 of 30 (86.7%), 18 of 20 (90%) | signoff-1, mutants |
| Equivalence of the final netlist | with the synthesised netlist proved; with the RTL proved but for 48 of 29,796 points, which rest on random runs | signoff-1, equiv and rtl |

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

It took 25 to 30 minutes on this machine from a clean clone (commits
9280117 and 17180f9), over the 20 minutes aimed at, mostly in placement. It runs the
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

`make signoff` was not run from a clean build in one command: run
signoff-1 rebuilt the ECO, the GDS and the checks on the routed database of
run route-4. The stages took about 2 hours to GDS with 4 and 8 threads
(placement 15 minutes, detailed routing 67, ECO 30), and the sign-off run
about 50 minutes, most of it in DRC.

## Open items

- Electrical: 245 slew misses at ss (worst
  `demap.quadrature_multiplier/_3240_/B1`, 1.694 ns against 1.5) and 11
  capacitance misses (worst `core/place3704/X`, 216.9 fF against 198.7), on
  long nets whose drivers the ECO could not size up further. The next ECO
  round buffers them from the extracted figures. The flow's wire estimate
  gives long nets about half their extracted capacitance, which is why
  repair before routing leaves them.
- Clocks: port skew 0.674 ns against 0.5 at ss on two port registers in lane
  7, and clock slew 374.2 ps against 150 at tt on two registers behind one
  clock gate in the sequencer. Neither has a fix yet.
- `make signoff` has not run from a clean checkout in one command; its
  stages ran in turn (runs route-3 to route-6) from the committed scripts.
- The clock source latency at ss is about 5.2 ns (mean register arrival),
  so the 5% derate acts on a large base.
- Four mutants of the draw over all modules survive, and we found no check
  at the ports that the specification supports for them: extra a-priori reads
  whose data D(0) forces to zero (demapper), one window-buffer entry clocked
  on the falling edge (its inputs are registers, so it captures the same
  value), an acknowledge synchronizer stage without reset (any reset of the
  specified length clocks it clear), and a sequencer flag that D always
  outruns. Two control mutants survive for like reasons (a boundary-metric
  load whose source is stable, an idle macro read).
- The locked limit `cells = 74000` is twice the specification's 37,000 cells;
  it is listed in `signoff/pending`.
- IR drop is judged with the grid fed over all its met5 pins, as the block's
  pins; the parent's real feed points are not known here.
- CI takes 25 to 30 minutes, over the 20 aimed at.
