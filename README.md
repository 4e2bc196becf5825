# Jalap-FEC

Jalap-FEC is one iterative-demapping repeat-accumulate decoder of a satellite
return-link hub demodulator. It takes 16QAM bursts of up to 512 symbols,
demaps them with a-priori feedback from a rate-1/2 repeat-accumulate decoder
of eight lanes, runs six outer iterations and returns the 1,024 payload bits
a byte at a time. The block is built for sky130hd at 80 MHz, with ten
`sky130_sram_1kbyte_1rw1r_32x256_8` macros in place of the five withdrawn
512x32 macros of the earlier plan.

![Placed layout, run place-1: cells in blue, macros in grey](runs/layout.png)

The design is **not signed off**. The RTL, the testbench with coverage and
mutants, the constraints and the flow through placement are closed and run in
CI. Scan and the clock trees are built, and global routing runs with 92
overflows left. Detailed routing, the ECO stage, the GDS, the hand-off views
and the whole sign-off run are written as scripts and have not yet run to
completion. The figures below come from commit 3c297fc (function) and from
the runs listed in the run table (`runs/runs.rst`).

## Targets and results

| Target (specification) | Result | Source |
|---|---|---|
| clk 12.5 ns, setup at ss with OCV | WNS +0.60 ns after the clock tree (+1.63 ns placed, ideal clocks) | runs cts-3 and place-1 |
| pclk 25 ns, asynchronous to clk | no failing path after the clock tree | run cts-3 |
| Hold at ss and ff | +0.05 ns after the clock tree and hold repair | run cts-3 |
| Global route on met1 to met4 | overflow 92 with lowered adjustments (125 in run grt-1) | `runs/grt_congestion.rst` |
| Burst cycle count at most 7,800 | 6,886 | bench `+test=workload`, commit 5427fcb |
| Read latency of every memory one cycle | 1 cycle, all five memories and both banks | memory latency bench |
| No 512x32 macro, at most ten macros | ten 256x32 macros, no 512x32 | synthesis, run place-1 |
| Outline 1.4:1 at 48% starting utilization | 2,630.28 x 1,879.52 um core (1.399:1), 47.98% | floorplan check, run place-1 |
| Edges: symbols west, decoded east, APB and scan south | as planned | floorplan check, run place-1 |
| Signals on met1 to met4, grid on met4 and met5 | as planned up to placement | floorplan check, run place-1 |
| Static IR drop at most 3% per rail | not yet measured | |
| Planned size about 37,000 cells | 52,032 cells at synthesis (51,964 in the rebuild) | run place-1; the plan gives the reason |
| Eight scan chains, clk and pclk apart | 7 clk chains of about 1,355 flops, 182 pclk flops on chain 7; shift simulation passes on all 8 | scan record (`runs/scan_insertion.rst`) |
| Testbench, twelve runs bit-exact against the model | all pass, 16 s of simulation | `signoff --only bench`, commit 3c297fc |
| Coverage at least 90% of lines and branches | 100% lines, 99.2% branches | `signoff --only coverage` |
| Mutants: 85% of 30, 70% of 20 in control | 26 of 30 (86.7%), 18 of 20 (90%) | `signoff --only mutants` |

Macro timing at ss rests on the macro's typical view with a 10% derate, so
every figure through a macro is an estimate.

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

It takes about 40 minutes on this machine, over the 20 minutes aimed at,
mostly in placement. It runs the model's own tests, the testbench with coverage and mutants
through `signoff run --only lock,design,bench,mutants,coverage`, the memory
read-latency bench (and its broken copy, which must fail), the four-state
reset simulation, and the flow through placement with the floorplan check
and `signoff run --early` on the placed database.

| Target | What it does |
|---|---|
| `make cases` | regenerate the test vectors from the model |
| `make bench` | the testbench under `signoff` |
| `make latency`, `make four-state` | the memory and reset checks |
| `make flow-place` | synthesis, floorplan, power grid and placement |
| `make signoff` | the whole sign-off run |

## Open items

- No run has reached detailed routing: route-1 stopped in the global route
  after antenna repair (GRT-0232) and route-2 was stopped unfinished
  (`runs/route_stopped.rst`). Detailed routing, the ECO stage, GDS, the
  hand-off views and a whole `make signoff` run have therefore not run, so no sign-off verdict exists for
  timing, layout, decks, power or IR drop, and nothing in those groups is
  claimed here.
- Global routing leaves 92 overflows at the north edge of the channel pair
  and at the symbol pair's dout1 edge. The placed logic crowds the north
  channel and the west of the band and leaves the south channel and the east
  of the band nearly empty (see the picture), against the plan's placement
  of lanes 0 to 3 along the south channel. Holding the lane groups in
  their channels (run place-lanes-1, `runs/place_lane_regions.rst`) made it
  worse, 2,762 overflows over the channel pair and -0.80 ns placed, because
  every lane talks to every other through the networks; the next try is a
  soft blockage or lower density along the channel pair's north edge.
- 94 pins break the 1.5 ns slew limit after placement, all on nets driven by
  tie cells; `repair_tie_fanout` in placement has not been run.
- The clock source latency at ss is 5.59 ns, so the 5% derate acts on a
  large base, and the clk1 pins of edg0_hi, edg1_hi and apr_g1 are 250 to
  580 um from the leaf flops that clock them.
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
