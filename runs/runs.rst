Runs
====

Each row is one run of the flow, named by the last stage that it
reached. The commit is the one checked out when the run started; a plus
sign marks flow scripts that were changed and not yet committed. Slacks
are at ss for setup and over both corners for hold, from the stage's own
report (estimates before routing, the flow's extraction after it; for the
tree-N runs and clean-3, the global-route stage's). Overflow is the global
router's total. Areas are the stage's design area.

==========  ========  ==================================  ========  ====  ========  ========  =====  ==================
Run         Commit    Stage reached                       WNS ns    TNS   Hold ns   Overflow  DRC    Area um2
==========  ========  ==================================  ========  ====  ========  ========  =====  ==================
place-1     139a703+  placement (rebuilt from RTL)        +1.63     0.00  +0.14     n/a       n/a    2,378,184 (48%)
cts-1       f1d7d67+  global route, stopped GRT-0029      +0.60     0.00  +0.05     n/a       n/a    2,496,068 (50%)
cts-2       f1d7d67+  tree, stopped on dont-use order     n/a       n/a   n/a       n/a       n/a    n/a
cts-3       f1d7d67+  tree, macro pin on pclk, stopped    +0.60     0.00  +0.05     n/a       n/a    2,496,058 (50%)
grt-1       cae7588+  global route, repair stalled        +0.60     0.00  +0.05     125       n/a    2,496,058 (50%)
route-1     cae7588+  antennas, stopped GRT-0232          +0.60     0.00  +0.05     92        n/a    2,496,058 (50%)
route-2     e735fc3   global route, stopped unfinished    n/a       n/a   n/a       n/a       n/a    n/a
lanes-1     e735fc3+  tree, regions trial (estimate)      +0.06     n/a   +0.05     2,762     n/a    2,392,079 (48%)
place-2     2d7f8f6+  placement at density 0.42           +1.79     0.00  +0.15     0 (est.)  n/a    2,380,498 (48%)
place-3     2d7f8f6+  placement at density 0.34           +1.67     0.00  +0.09     stopped   n/a    2,382,325 (48%)
route-3     452f793   global route, stopped in NDR loop   +0.82     0.00  +0.02     n/a       n/a    2,500,170 (51%)
route-4     dea0867   routed, ECO round 6_0 (extracted)   +0.79     0.00  -0.12     0         0      2,514,169 (51%)
route-5     c020c0c   ECO, stopped at check_placement     +0.79     0.00  -0.12     0         0      n/a
route-6     d416ff6   ECO and GDS, signoff-1              +0.83     0.00  +0.02     0         0      2,516,919 (51%)
clean-1     642fcd6   make signoff from a clean clone     +0.83     0.00  +0.02     0         0      2,516,919 (51%)
route-7     89e3396   two ECO rounds and GDS, signoff-2   +0.82     0.00  +0.01     0         0      2,517,294 (51%)
clean-2     2a93779   make signoff, SIGNOFF PASS          +0.83     0.00  +0.05     0         0      2,517,502 (51%)
tree-3      4ddc1db+  global route, pin buffers           +0.43     0.00  -0.09     0         n/a    2,511,515 (51%)
tree-6      2e09487+  detailed route, three branches      +0.61     0.00  -0.01     40        0      2,504,049 (51%)
tree-8      863d03c+  global route, no lane copies        -0.83     -9.8  +0.05     0         n/a    n/a
tree-10     fd845ed+  global route, adopted tree          +0.61     0.00  0.00      0         n/a    2,505,725 (51%)
clean-3     fd845ed   make signoff, stopped in routing    +0.19     0.00  -0.12     0         n/a    2,514,169 (51%)
clean-4     936b9bc   make signoff, SIGNOFF FAIL          +1.01     0.00  +0.02     0         0      2,509,346 (51%)
clean-5     2cbf419   make signoff, SIGNOFF PASS          +1.02     0.00  +0.04     0         0      2,511,934 (51%)
power-1     8f0a682+  first ECO round, DRT-1231 stop      +0.14     0.00  -0.02     0         n/a    2,506,808 (51%)
power-2     0b86b19   tree stage, lane gates              +0.71     0.00  +0.09     n/a       n/a    n/a
power-3     72391df   tree stage, macro clock buffers     +0.71     0.00  +0.09     n/a       n/a    n/a
clean-6     393dd9f   make signoff, SIGNOFF FAIL          +0.42     0.00  +0.07     0         0      2,507,515 (51%)
clean-7     ce9628a   first ECO round, stopped            -0.04     n/a   +0.07     n/a       n/a    n/a
clean-8     0baebae   resumed from grt, SIGNOFF FAIL      +0.62     0.00  +0.06     31        0      2,509,900 (51%)
clean-9     9fa9727   make signoff, stopped in sign-off   +0.62     0.00  +0.06     31        0      2,509,900 (51%)
clean-10    97d0093   make signoff, stopped in routing    n/a       n/a   n/a       n/a       n/a    n/a
clean-11    e882430   make signoff, machine replaced      n/a       n/a   n/a       n/a       n/a    n/a
clean-12    e499442   make signoff, SIGNOFF FAIL          +0.61     0.00  +0.06     60        0      2,510,422 (51%)
clean-13    8c9b3fa   make signoff, SIGNOFF FAIL          +0.69     0.00  +0.05     59        0      2,510,817 (51%)
clean-14    a9ed528   make signoff, SIGNOFF FAIL          +0.63     0.00  +0.05     63        0      2,510,070 (51%)
clean-15    ab9ec6c   make signoff, SIGNOFF PASS          +0.66     0.00  +0.05     63        0      2,510,445 (51%)
compact-A   7845d0c+  compact, GRT, 60 um strips          -0.05     0.05  -0.14     113       n/a    2,493,907 (63%)
compact-B   7845d0c+  compact, GRT, density 0.55          -0.24     0.39  -0.07     215       n/a    2,492,103 (63%)
compact-C   7845d0c+  compact, GRT, 40 um strips          -0.33     0.87  +0.02     89        n/a    2,491,440 (63%)
compact-D   7845d0c+  compact, tree, port repair there    +1.48     0.00  +0.10     n/a       n/a    n/a
compact-E   7845d0c+  compact, to ECO 6_1, then stopped   +0.78     0.00  +0.06     61        0      n/a
clean-16    84c3906   make signoff, SIGNOFF PASS          +0.66     0.00  +0.05     63        0      2,510,445 (51%)
clean-16c   84c3906   same run, compact, SIGNOFF PASS     +0.74     0.00  +0.07     67        0      2,494,638 (64%)
clean-17    c07125e+  make signoff, SIGNOFF PASS          +0.44     0.00  +0.03     37        0      2,511,877 (51%)
clean-17c   c07125e+  same run, compact, SIGNOFF PASS     +0.26     0.00  +0.07     54        0      2,499,370 (64%)
==========  ========  ==================================  ========  ====  ========  ========  =====  ==================

Records:

* place_scan_enable.rst: placement with the test ports free of case analysis
* scan_insertion.rst: scan chains and the shift simulation
* cts_dont_use.rst: the platform's dont-use cells
* cts_macro_clock.rst: macro clock pins on the register tree
* grt_congestion.rst: overflow at global route and repair there

route-1 rebuilt the tree stage from the same scripts,     and its slacks are
the tree stage's, since the global-route stage never reported. route-2 is
the same flow with antenna repair allowed the global route's overflow.
* route_stopped.rst: the two routing runs that did not reach detailed routing
* place_lane_regions.rst: lane groups held to their channels, not adopted (run lanes-1, place-lanes-1 in the record)
* place_density.rst: placement at densities 0.42 and 0.34, the first adopted (runs place-2, place-3)
* grt_clock_rule.rst: the tree's non-default rule and global-route overflow (run route-3)
* route_first.rst: global and detailed routing, the ECO rounds and the sign-off run on round 6_0 (runs route-4, route-5)
* signoff_first.rst: the final ECO round and the first whole sign-off run (runs route-6, signoff-1)
* compact_floorplan.rst: the compact outline's floorplan, density and tree trials at placement, tree and global route (runs compact-A to compact-E)
* signoff_release12.rst: release 1.2, both outlines from one make signoff at 84c3906, figures and binding paths (run clean-16; clean-16c is its compact outline)
* signoff_release13.rst: release 1.3, the mended handshake sink and the floorplan check on the final database, both outlines from one make signoff (run clean-17, whose moved-driver control is 2e2e4ae's; clean-17c is its compact outline)
* signoff_second.rst: make signoff from a clean clone, and the two-round ECO from the kit's per-corner extraction (runs clean-1, route-7, signoff-2, clean-2, signoff-3)
* signoff_third.rst: make signoff from an empty build with the new tree, and the earlier tree beside it (runs clean-3, clean-4), with the final tree and the worst slack by path class
* cts_trunk.rst: the clock tree read by branch and level, and ten attempts at its insertion delay (runs tree-1 to tree-10; tree-10 adopted)
* signoff_fourth.rst: the two misses of clean-4 read again, the ECO changed and probed, make signoff from an empty build (run clean-5, SIGNOFF PASS) and the release check on its databases
* power_recovery.rst: release 1.1's power work, by group and cause, before and after, with runs power-1 to power-3, tree-11, clean-6 and the runs after it
