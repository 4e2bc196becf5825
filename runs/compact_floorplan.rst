Compact outline: floorplan trials
=================================

The compact outline (``OUTLINE=compact``, limits of ``jalap_fec_compact``)
places the same netlist as release 1.1 in a die of 4,013,830 um2 at 60%
starting utilization. Its arrangement and the reasons for it are in the plan
(Compact outline). These trials judged it at placement and global route,
each from the release's synthesis (415,372 um2 of cells) with the flow of
the working tree at the time, before the first run to GDS.

Trials
------

- compact-A kept the 60 um strips of the 48% outline along the south and
  north core edges, which leaves bands of about 181 um between the macro
  rows, and placed at a density of 0.45.
- compact-B placed the same floorplan at 0.55.
- compact-C narrowed the strips to 40 um (41 and 43 um after the macro tops
  snap to the 6.9 um grid), so the bands are 203 um (south) and 196 um
  (north), at 0.45.

The placer reads 34.8% of the core as cells (GPL-0019, cells padded by a
site on each side), against 22.3% in the 48% outline::

    [INFO GPL-0016] Core area:                  3928457.702 um^2
    [INFO GPL-0019] Utilization:                    34.791 %

==============================  ================  ================  ================  ============
Figure                          compact-A         compact-B         compact-C         clean-15
==============================  ================  ================  ================  ============
Strips, density                 60 um, 0.45       60 um, 0.55       40 um, 0.45       60 um, 0.42
Placed setup WNS, ss            +1.71 ns          +2.03 ns          +2.03 ns          n/a
Placed hold WNS                 +0.08 ns          +0.09 ns          +0.09 ns          n/a
Global-route overflow           113               215               89                63
Overflow by layer (2 to 4)      16, 29, 68        17, 142, 55       18, 21, 50        5, 16, 42
==============================  ================  ================  ================  ============

Diagnosis
---------

Every overflow of compact-A lay in G-cells that a macro edge cuts, at the
dout1 edges of sym_b0 and sym_b1 (y 462 to 469 um, x 131 to 559 um) and of
chn_g1 (y 1,028 to 1,049 um, x 1,504 to 1,690 um), with a capacity of 0
and a usage of 1::

    violation type: Horizontal congestion
        srcs: net:apr_macro_write_data_1\[10\]
        comment: capacity:0 usage:1 overflow:1
        bbox = (1683.6000, 1028.1000) - (1690.5000, 1035.0000) on Layer -

Release 1.1 (clean-15) overflowed 63 in the same kind of G-cell, all at the
top edge of chn_g1, and routed without a violation. The compact outline adds
the sym pair's edge, where the band beside the demapper and the input unit
is full. Packing the cells tighter (compact-B) raised the overflow on met3,
while the 40 um strips of compact-C gave the bands 20 um and lowered it to
89, none of it in the strips. We took compact-C's floorplan and density.

Compact-A's tree stage ran a partly edited tree script and compact-C's the
tree of release 1.1, so their timing after the tree is not a verdict on
the tree that the compact outline builds now. At compact-C's global route
the worst setup path by placement estimate was +0.54 ns on lane 2's
accumulator (``core/backward_check[5]`` to ``accumulator.entry[15]``),
carrying three hold delay cells (3.55 ns). Lane 2's clock gate stood
476 um from the first buffer of its tree and drove that wire itself::

     1    0.11    0.87    1.01   15.18 ^ core/lanes[2].lane_unit/gate.gate/GCLK (sky130_fd_sc_hd__sdlclkp_2)

so its registers' clock came about 0.9 ns after the window-buffer entries
that feed them, and hold repair filled the gap. The tree stage of the
compact outline now moves each clock gate beside the buffer that it drives
(section GATE OUTPUTS of the tree script).

Tree stage
----------

Two trials of the tree stage ran on compact-C's scan database with the
clock gates moved (compact-D with a repair of port registers at the tree
stage, compact-E without it), and compact-E went on to global route:

=====================================  ================  ================  ================
Figure (tree stage, ss)                compact-C         compact-D         compact-E
=====================================  ================  ================  ================
Clock gates moved beside their tree    none              251               251
Setup WNS by estimate                  +0.54 ns          +1.48 ns          +1.48 ns
Hold WNS by estimate                   +0.09 ns          +0.10 ns          +0.09 ns
Hold buffers                           551               431               382
clk port registers against the mean    n/a               -0.379, +0.363    -0.379, +0.363
... after the tree-stage repair        n/a               -0.317, +0.638    not made
Global-route overflow                  89                not run           61
=====================================  ================  ================  ================

Lane 2's accumulator no longer binds. Its worst path at compact-E's tree
stage is lane 3's accumulator at +1.48 ns, with no hold cells.

The port-register repair that the ECO makes after routing (a delay cell at
an early register, a late register moved up its tree or given a buffer of
its own) was tried at the tree stage with a 0.3 ns window. Before it, every
clk port register of compact-D was within 0.38 ns of the mean of all
registers. The repair gave 49 early registers of the output unit a delay
cell each and hung 22 late ones of the input unit on two shared clkbuf_8
taps, and the taps' load made the nets above them later, so the worst
register ended 0.638 ns late::

    cts: before, 193 port registers on clk at 3.194 to 3.936 ns against the mean 3.573 at the slow corner
    cts: after, 193 port registers on clk at 3.263 to 4.218 ns against the mean 3.580 at the slow corner
    cts: 49 port register delay cells, 0 port registers moved up their tree, 22 on 2 clkbuf_8 taps

On compact-A's database, with the tree of release 1.1, the same repair took
port skew from 0.613 to 0.560 ns and put two registers that had been inside
the window outside it. So the tree stage makes no port-register repair, and
the ECO keeps its repairs, measured on the extracted database as sign-off
measures them, with its 0.4 ns window.

Routing trial
-------------

Compact-E went on through detailed routing and two ECO rounds with the
flow's own extraction, and was stopped in its second round once the
release run had started. Its global route read -0.18 ns of setup and
-0.55 ns of hold by the router's own parasitics, where the placement
estimate on the same database read +0.08 ns of hold; the extraction after
detailed routing judged it:

=================================================  ==============  ==============
Figure (flow extraction, ss setup, ff hold)        ECO round 6_0   ECO round 6_1
=================================================  ==============  ==============
Detailed-route violations                          0               n/a
Setup WNS before the round's repairs               +0.227 ns       +0.776 ns
Hold WNS before, after the round's hold repair     -0.768, +0.066  +0.057, +0.067
Slew and capacitance violations before repair      1,569           13
clk port registers against the mean (3.50 ns)      -0.354, +0.310  -0.370, +0.295
=================================================  ==============  ==============

In release 1.1 (clean-15) the same rounds read -0.345 and +0.659 ns of
setup. No port register was outside the ECO's 0.4 ns window, so the ECO made
no port-register repair.

Not checked here: the last ECO round, GDS and sign-off of these trials. The
run records of the compact outline's first run to GDS follow.
