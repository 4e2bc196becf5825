Placement density
=================

Runs place-2 and place-3 placed the same netlist and floorplan at lower
target densities than place-1 (0.60), each followed by the global-route
estimate of the placement (``flow/route_estimate.tcl``: met1 to met4,
adjustments 0.45, 0.35, 0.1 and 0.1). Both also gave every tie-cell load a
tie cell of its own (``repair_tie_fanout``, 158 LO and 40 HI cells).

Diagnosis. The cells fill 23% of the free core (the placer's own figure,
GPL-1004: cell area over free area 0.23). At a target density of 0.60 the
placer packed them into about a third of the band, in the north channel
and the west, and the networks' wires overflowed met2 and met3 there once
the tree was built (overflow 92 to 125, ``grt_congestion.rst``). The placer
suggests 0.456 to use half of the free space.

=====================  ===============  ===============  ===================
Figure                 place-1 (0.60)   place-2 (0.42)   place-3 (0.34)
=====================  ===============  ===============  ===================
Placed setup WNS, ss   +1.63 ns         +1.79 ns         +1.67 ns
Placed hold WNS        +0.14 ns         +0.15 ns         +0.09 ns
Legalized HPWL         1,621,074 um     1,786,585 um     1,923,736 um
Estimate overflow      4                0                router stopped
Estimate runtime       5 min 29 s       1 min 25 s       n/a
Slew violators         94 (tie nets)    44 (multipliers) 44 (multipliers)
=====================  ===============  ===============  ===================

The estimate of place-3 stopped in its third extra iteration::

    [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (221, 108) usage=65535 limit=2200

so it gives no figure. The flow takes 0.42 (place-2), whose band is filled
more evenly (``place_density.png``), and continues from it to the tree,
routing and GDS. The 44 slew violators are pins in the two multipliers at
1.55 to 1.57 ns against 1.5 ns; the tree stage's repair_design runs again
on them.
