First whole sign-off run
========================

Run route-6 took the routed database of run route-4 through the ECO stage
of commit d416ff6 and streamed the GDS. Run signoff-1 is ``make
flow-signoff SIGNOFF_FLAGS="-j 10 --record"`` on it: ``signoff run`` in
both modes at every corner, then the project's own scripts. The flow
stages up to detailed routing are those of runs route-3 and route-4
(commits 452f793, 21666cc and dea0867, whose scripts for those stages are
unchanged at d416ff6); the whole chain was not rebuilt from a clean
checkout in one command.

ECO round
---------

The round read the routed database with its extraction (setup +0.794 ns,
hold -0.116 ns, 848 slew and capacitance misses), then::

    eco: 2 macro outputs over their limits, 1 unbuffered inputs ({scan_in[7]})
    eco: 64 drivers of nets over the limits by extraction, 58 sized up, 6 left as they are
    eco: 2 macro output buffers, 1 port buffers, reset delay cells added

and the repairs on placement estimates resized 45 cells, added 12 buffers
and 11 hold buffers. 327 nets were rerouted, and two rounds of antenna
repair (133 diodes, 7 jumpers) left 0 nets over the ratio. The detailed
router ended each pass at 0 violations. The stage took about half an hour.

Sign-off
--------

``signoff run`` ended::

    SIGNOFF FAIL jalap_fec (not signed off): 27 passed; failed: clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record

in 50 minutes, DRC the longest at 2,605 s. The two pending rows for the
misses were written while the run went on, after it had read the list, so
it gave FAIL and not OPEN. A second run of electrical and clocks alone
(``signoff run --only electrical,clocks``) on the same database, with the
rows in place, gave both as OPEN with the same figures::

    SIGNOFF PARTIAL jalap_fec (not signed off): 0 passed; open: clocks, electrical

========================  =======================  ============================
Figure                    signoff-0 (round 6_0)    signoff-1 (route-6)
========================  =======================  ============================
Setup, func, ss           +0.566 ns                +0.826 ns
Hold, func, ff            +0.059 ns                +0.016 ns
Removal, shift, ss        -0.891 ns                met (slack passes 48 of 48)
Slew misses at ss         566                      245
Capacitance misses at ss  26                       11
Port buffers              scan_in[7] missing       all in place
Port skew, clk, ss        0.674 ns                 0.674 ns
Clock slew, tt            373.72 ps                374.2 ps
DRC markers               0                        0 (236 rules)
LVS                       clean                    clean (425,399 instances)
Power                     121.1 mW                 121.1 mW
IR drop                   0.04%                    0.04% (0.72 mV)
========================  =======================  ============================

The slew and capacitance misses left are on long nets whose drivers are
already at the sizes that the ECO allows or that had no larger size, most
in the two multipliers and the lanes' fan-out trees. The port skew comes
from two port registers in lane 7 clocked 0.674 ns ahead of the mean
register arrival, and the clock slew from two registers behind one clock
gate in the sequencer. Each stands in ``signoff/pending`` with its figure
and next step.

The project's scripts in the same run: the scan shift simulation passed on
the final netlist (all eight chains) and failed, as it must, with one chain
cut (33 of 1,692 bits wrong); the four-state simulation, the memory latency
bench (one edge for every memory and bank) and the macro count (ten, none of
512x32) passed. The floorplan check was given the final database, where its
test that nothing is routed before the route stage cannot hold::

    FAIL _0000_ is routed before the route stage

It is written for the placed database, and make signoff again runs it there,
where it passes (utilization 47.98%, outline 1.399:1, 10 macros).

Hand-off. ``make handoff`` then wrote the GDS, LEF abstract, netlist, SDC,
the three corners' SPEF from this run and a Liberty view per corner, each in
a session of its own; dec_valid leaves clk after 6.89 to 10.44 ns in the
slow view and 2.48 to 3.51 ns in the fast one, over the load table.
