First routed database and ECO rounds
====================================

Run route-4 took the tree database of run route-3 (placement place-2)
through global routing, detailed routing and the ECO stage. The stages
are the committed ones of commits 21666cc (global route) and dea0867
(detailed route); extraction and ECO rounds are listed below with theirs.

Global route
------------

With the tree's non-default rule removed (``grt_clock_rule.rst``), global
routing on met1 to met4 finished in 2 min 5 s::

    Total          2202661        390892           17.75%             0 /  0 /  0

Antenna repair at global route (five iterations, ratio margin 30) found 918
violations, inserted 665 jumpers and 5,594 diodes, and left 46. The stage's
report, on global-route parasitics: setup +0.19 ns, hold -0.12 ns at ss,
2,514,169 um2 (51%).

Detailed route
--------------

The first detailed route reached 0 violations in its stubborn-tiles
iterations (33,679 after the first pass, 14,188 after the third), in about
45 minutes on 8 threads. ``check_antennas`` then found 73 nets, repair
added 581 diodes, and the second detailed route ended at 0 violations
again with 13 nets over the antenna ratio. Wire length 2,782,781 um (met1
1,165,627, met2 1,031,436, met3 486,942, met4 98,775, met5 0), 438,334 vias.
The stage took 67 minutes.

The routed database extracts (``flow/extract.tcl``) with setup +0.794 ns,
hold -0.116 ns and 848 slew and capacitance violations at the flow's two
corners.

ECO rounds
----------

======  =========  ===================================================  ==============================
Round   Script     Repair                                               Outcome
======  =========  ===================================================  ==============================
6_0     dea0867    repair_design and repair_timing on wire-load models  database written, judged below
6_1     3bcec1f    the same on placement estimates, 20% margin          stopped for the next script
6_2     3bcec1f    drivers sized up from the extraction first           stopped for the next script
final   c020c0c    as 6_2, with macro output, port and reset fixes      run route-5
======  =========  ===================================================  ==============================

Round 6_0 saw 58 slew and 4 capacitance violations, since repair without
extracted parasitics fell back to wire-load models (EST-0027), resized 37
cells, added 5 buffers and 21 hold buffers, and rerouted 161 nets. The
placement estimate of round 6_1 saw 70 and 5. One net shows why: a buf_2 in
lane 3 drives eight loads 1 mm away, with 0.321 pF of extracted wire and
0.168 pF by the placement estimate, so its loads see 2.53 ns against 1.41.
Sizing up the drivers of every net over the limits by the extraction (58 of
65 could grow) took the same extraction from 848 misses to 48 before any
rerouting.

Sign-off on round 6_0
---------------------

``signoff run signoff/jalap_fec.toml -D final=6_0_eco`` on the database of
round 6_0 (GDS streamed from its DEF) passed lock, design, size, structure,
equiv, crossings, placement, bench, parasitics, corners, coverage, antenna,
power, ir, macros, rtl, exceptions, constrained, routing and gatesim, and
failed:

- electrical: 566 slew misses at ss (worst ``chn_g0/sram/din0[21]``,
  2.357 ns against 1.5), 26 capacitance misses (worst
  ``chn_g1/sram/dout1[0]``, 56.96 fF against 27.56), and ``scan_in[7]``
  reaching logic with no buffer;
- slack: removal in shift only, from rst_n to its synchronizer (-0.891 ns
  at ss) and from prst_n to its own (-0.303 ns);
- clocks: port skew 0.674 ns against 0.5 at ss (2 of 191 port registers),
  and clock slew 373.72 ps against 150 at tt on two pins behind a clock
  gate;
- sdc: no ``[[timing.port]]`` budget for the scan ports in func.

The final round's script answers the first two; the sign-off configuration
gained the scan ports' func budget. Clock skew at the ports and clock slew
are left to the next round.
