Clean rebuild and the two-round ECO
===================================

Run clean-1: make signoff from a clean checkout
-----------------------------------------------

``make signoff`` ran once, from a fresh clone of commit 642fcd6 with an
empty ``build/``, on 8 cores (taskset), and ended with exit status 0 after
170 minutes (synthesis 2, placement 15, detailed routing 60, ECO 34,
sign-off run 43, the project's scripts 3). It rebuilt synthesis, floorplan, grid, placement, scan, the
trees, global and detailed routing, the extraction, the ECO round and the
GDS, then ran ``signoff run`` in both modes at every corner and the
project's scripts::

    SIGNOFF OPEN jalap_fec (not signed off): 27 passed; open: clocks, electrical; not applicable: lock, frozen, rebuilt, levels, faults

(lock is not applicable in a clone outside the project's folder, where the
locked limits are not beside it). Its databases equal those of the stages
run in turn: the md5 sums of 2_floorplan, 4_place, 5_2_cts and 5_3_grt
match those of runs place-2 to route-6, and the sign-off figures match run
signoff-1 (245 slew pins over at ss, worst 1.694 ns; port skew 0.67362 ns;
clock slew 374.2 ps). The scan shift simulation passed and failed on the
cut chain, and the four-state, memory latency, macro count (10, none of
512x32) and floorplan checks passed.

Run route-7 and signoff-2: two ECO rounds (commit 89e3396)
----------------------------------------------------------

Cause of the electrical misses. Loading sign-off's own ss extraction of the
route-6 database into OpenROAD gave 245 slew and 11 capacitance misses,
as sign-off did; the flow's extraction of the same database, with the
platform's rules file, gave 64 and 1. The flow now extracts with the kit's
maximum rules (slow corner) and minimum rules (fast corner), with the
contact resistances of the kit's Magic technology file.

Cause of the clock misses. The clock slew of 374 ps at tt was on
``sequencer.d_scale[11]``, which sat on a trunk net driving 11 leaf
buffers, and ``core/edge_write_data_1[0]`` on another trunk net; no clock
gate was involved. The port skew came from two scan-chain end registers,
``core/lanes[7]...payload_byte[2]`` 0.667 ns early and
``core/lanes[5].lane_unit/buffer/entry[29].stored[6]`` 0.642 ns late
(derated arrivals at ss from the flow's session, mean 5.397 ns over the
191 port registers that sign-off counts, scan ports included).

The ECO, run twice (5_4_route to 6_0_eco, 6_0_eco to 6_final), now sizes
drivers against the extraction one strength a pass with a 10% margin,
gives each register on a trunk net its own clkbuf_4, puts the delay cell
that comes nearest the mean ahead of a port register more than 0.4 ns early,
and moves a port register more than 0.4 ns late to the net ahead of its
leaf buffer. Round 1 (41 minutes)::

    eco: extracted setup 0.565 ns, hold -0.054 ns, 1220 slew and capacitance violations
    eco: sizing pass 1, 170 drivers over the limits with 10% margin, 166 sized up
    eco: 177 drive strengths raised, 4 drivers left over the limits with margin
    eco: core/lanes[7].lane_unit/variable_nodes.payload_byte[2]$_DFFE_PP_ clock 4.721 -> 5.547 ns against the mean 5.378, by sky130_fd_sc_hd__clkdlybuf4s50_1
    eco: core/lanes[5].lane_unit/buffer/entry[29].stored[6]$_DFF_P_ clock 6.050 -> 5.713 ns against the mean 5.378, from net clknet_0_core\/lanes\[5\]...entry_clk
    eco: 3 leaf buffers for trunk registers, 1 port register delay cells, 1 port registers moved up their tree
    eco: 512 nets rerouted

and round 2 (35 minutes) started at setup +0.906 ns, hold +0.011 ns and 16
violations, sized 8 drivers, put a clkdlybuf4s18_1 ahead of
``core/lanes[0]...all_apriori[2]`` (4.983 to 5.349 ns against 5.391) and
rerouted 23 nets. Antenna repair took three passes in each round and ended
at 0 nets. A first start of round 1 rerouted all 56,289 nets because a
variable of the clock section overwrote the list of unchanged cells; it was
stopped and the script fixed before the run recorded here.

``make flow-signoff SIGNOFF_FLAGS="-j 7 --record"`` on it (run signoff-2)::

    SIGNOFF FAIL jalap_fec (not signed off): 27 passed; failed: clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record

Clocks failed only because its pending rows no longer had a miss under
them; electrical kept 9 slew pins at 1.503 ns against 1.5, the scan-enable
pins of ``core/edge_write_data_0[24..]``, behind a buf_16 of the scan
enable's tree (``load_slew6390``) that no pass could size up further.

==========================  =====================  ==========================
Figure                      signoff-1 (route-6)    signoff-2 (route-7)
==========================  =====================  ==========================
Setup, func, ss             +0.826 ns              +0.821 ns
Hold, ff                    +0.016 ns              +0.0098 ns
Slew misses at ss           245 (worst 1.694 ns)   9 (worst 1.503 ns)
Capacitance misses at ss    11                     0
Port skew, clk, ss          0.674 ns               0.318 ns (limit 0.5)
Clock slew, tt              374.2 ps               147.2 ps (limit 150)
DRC markers                 0                      0 (236 rules, 2,501 s)
LVS                         clean                  clean (425,570 instances)
Placed cells                62,438                 62,606
Power                       121.1 mW               121.2 mW
IR drop                     0.04%                  0.04% (0.72 mV)
==========================  =====================  ==========================

The worst clock slew left, 147.2 ps at tt on
``apr_pair.one_bank.selected_bank``, is a leaf net, 3 ps under the limit;
hold at ff, +0.0098 ns on a scan data path into lane 3's window buffer,
was thin. The project's scripts passed as in clean-1.

Changes after signoff-2 (commits 2d3d9e8 and 2a93779): a driver that no
pass can size up drives a buf_8 placed at the centre of its loads; hold is
repaired against the extraction before the estimate-based repairs (in a
probe on the signoff-2 database, 25 endpoints under the 0.05 ns margin,
worst +0.010 ns, all raised to +0.053 ns); the four pending rows of
electrical and clocks are removed.

Run clean-2 and signoff-3: SIGNOFF PASS (commit 2a93779)
---------------------------------------------------------

The clone of run clean-1 pulled commit 2a93779 and ran ``make signoff``
again, on 8 cores: make rebuilt what the new commits changed (both
extractions of the routed database, both ECO rounds, the GDS), since the
scripts of every earlier stage are unchanged since 642fcd6, then ran the
whole sign-off run and the project's scripts, in 114 minutes (ECO round 1
36, round 2 22, sign-off run 49, DRC the longest at 2,854 s)::

    SIGNOFF PASS jalap_fec: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Round 1 gave 4 drivers with no larger size a buf_8 at the centre of their
loads, and the hold repair against the extraction added 20 hold buffers
(hold +0.051 ns by extraction after it); round 2 started at setup +0.902
ns, hold +0.053 ns and 32 slew and capacitance pins over, sized 12
drivers, buffered 3, added the delay cell of ``all_apriori[2]`` and
rerouted 36 nets. The scan shift simulation passed and failed on the cut
chain; the four-state, memory latency, macro count (10, none of 512x32)
and floorplan checks (47.98%, 1.399:1) passed.

Lock is not applicable in a clone outside the project's folder. The same
databases, copied into the project's folder, were judged again by
``signoff run signoff/jalap_fec.toml -j 7 --record`` (run signoff-3)::

    SIGNOFF PASS jalap_fec: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

with lock passed and every figure equal to clean-2's but the RTL
simulation's wall time; runs/signoff.csv is its record.

==========================  =====================  ==========================
Figure                      signoff-2 (route-7)    signoff-3 (clean-2)
==========================  =====================  ==========================
Setup, func, ss             +0.821 ns              +0.829 ns
Hold, ff                    +0.0098 ns             +0.054 ns
Removal, shift, ff          met                    +0.082 ns
Slew misses at ss           9 (1.503 ns)           0 (worst 0.097 ns at a macro pin)
Capacitance misses at ss    0                      0
Port skew, clk, ss          0.318 ns               0.317 ns (limit 0.5)
Clock slew, tt              147.2 ps               147.1 ps (limit 150)
DRC markers                 0                      0 (236 rules)
LVS                         clean                  clean (425,550 instances)
Placed cells                62,606                 62,625
Wire                        2,784,692 um           2,787,845 um
Power                       121.2 mW               121.2 mW
IR drop                     0.04%                  0.04% (0.72 mV)
==========================  =====================  ==========================

The clock slew is 2.9 ps under its limit on the leaf net of
``apr_pair.one_bank.selected_bank``, which no ECO step touches. The
layout picture in runs/layout.png is of this run's final database.
