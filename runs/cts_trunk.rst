Clock tree insertion delay
==========================

Reading the tree
----------------

We read the tree of run clean-1 (the tree stage of clean-2 is the same
database) with ``scripts/clock_tree_report.tcl`` at ss, with placement
parasitics. The clk registers arrive between 4.91 and 6.36 ns, 5.74 ns on
average, and the pclk registers at 1.95 ns:

====================================  =====  =====  =====  =======
Branch (clk)                          Sinks  Least  Mean   Largest
====================================  =====  =====  =====  =======
Free registers and the macros         901    5.457  5.832  6.292
Lane gates (8)                        1,784  4.913  5.402  5.818
Window-buffer entry gates (256)       6,144  5.249  5.854  6.358
Demapper gate                         685    5.339  5.470  5.567
====================================  =====  =====  =====  =======

The tree builder puts the 265 clock gates at the leaves of one tree (its
"macro" tree), the free registers on a second, and then balances with
delay buffers. The longest path shows where the time goes::

    tree:    1 clkbuf_16   wire 0.755 cell 0.715  out 1.470  clkbuf_0_clk
    tree:    4 clkbuf_16   wire 0.003 cell 0.291  out 2.484  delaybuf_24_clk
      ... five more delay buffers ...
    tree:   14 clkbuf_16   wire 0.002 cell 0.276  out 5.344  clkbuf_leaf_52_clk
    tree:   15 sdlclkp_2   wire 0.001 cell 0.375  out 5.720  core/lanes[5]...entry[31].gate.gate
    tree:   17 clkbuf_16   wire 0.001 cell 0.334  out 6.354  clkbuf_1_0__f_...entry[31].entry_clk

Three causes stand out. The port drives about 1 mm of wire to the first
buffer at the die centre (0.76 ns of wire, and 0.72 ns in that buffer for
the slow edge it receives). The free registers carry seven delay buffers
(1.84 ns) and the entry gates' paths up to eight, so the builder's balance
overshoots: the entry-gate registers end 0.45 ns after the lane gates'.
The demapper's gate drives 685 registers over 1.1 x 0.5 mm, four levels
below the gate. The macros' clock pins hang on free-register leaves as
before.

Attempts
--------

Every attempt starts from the scan database of clean-1 and runs the tree
stage (``flow/cts.tcl`` in a copy) and, where it looked worth it, global
routing (``flow/grt.tcl``). Figures are at ss with placement parasitics
for the tree stage and global-route parasitics after it.

==========  ===============================================  ===================  =====  ======  ======  ========  =============
Run         Change                                           clk least/mean/max   Hold   Setup   Hold    Overflow  GRT setup/hold
                                                             (ns, tree stage)     bufs   (tree)  (tree)
==========  ===============================================  ===================  =====  ======  ======  ========  =============
clean-1     as built                                         4.91 / 5.74 / 6.36   1,239  +0.82   +0.02   0         +0.19 / -0.12
tree-1      ``-no_insertion_delay`` alone                    3.45 / 4.91 / 6.23   457    -0.21   +0.08   not run
tree-2      ``-delay_buffer_derate 0``                       same as clean-1      1,239  +0.82   +0.02   not run
tree-3      pin buffers, demapper gate in four copies        4.31 / 4.81 / 5.41   926    +0.75   +0.03   0         +0.43 / -0.09
tree-4      three branches from the pin, balanced there      3.87 / 4.49 / 5.87   847    -0.06   +0.08   not run
tree-5      tree-3 and each lane gate in two copies          3.83 / 4.90 / 5.61   1,095  +0.87   +0.04   45
tree-6      tree-4 with lane copies, no builder trunk        3.66 / 4.13 / 4.81   643    +1.01   +0.08   40        +0.61 / -0.01
tree-7      tree-6 with the gates in one branch              3.66 / 4.20 / 5.22   648    -0.09   +0.09   18        -0.98 / +0.03
tree-8      tree-6 without lane copies                       3.51 / 4.34 / 5.51   744    -0.07   +0.08   0         -0.83 / +0.05
tree-9      tree-7 without lane copies                       3.55 / 4.34 / 6.73   72     -0.09   -0.17   stopped
tree-10     tree-8 with each lane gate at its registers      3.54 / 4.09 / 4.65   650    +0.92   +0.08   0         +0.61 / 0.00
==========  ===============================================  ===================  =====  ======  ======  ========  =============

- tree-2 changed nothing: the option is not read by this version of the
  tree builder's command, and the log equals clean-1's.
- tree-1 shows the structure without any balance: the free registers at
  3.9 ns and the lane and demapper branches at 5.5 ns.
- From tree-4 on, the clk pin drives three roots that stand beside it: the
  large gates (eight lane gates and the demapper's four copies), the 256
  entry gates and the free registers. Each gets a tree of its own with
  ``-no_insertion_delay``, and delay cells at the pin bring each branch's
  mean arrival within 0.1 ns of the latest. From tree-6 on, the two buffers
  that the builder puts between the pin and the three roots are taken out.
  pclk has a buffer at its pin.
- A lane gate left where placement put it drove a long wire to its own tree
  (tree-4 and tree-8, 1.39 to 1.52 ns in the gate), and the setup misses of
  tree-4, tree-7 and tree-8 are on those lanes: for example
  ``core/backward_check[5]`` to ``lanes[3]...accumulator.entry[1]`` at
  -0.070 ns, captured 1.39 ns late at the gate.
- Two copies of each lane gate (tree-5 to tree-7) put more clock wire into
  the channels around the channel pair, on met3 and met4 only, and global
  routing kept 18 to 45 overflows at the north edge of ``chn_g1`` (the
  congestion report names ``chn_macro_read_address[0]`` at x 1,697 um,
  y 1,145 um). Detailed routing of tree-6 still ended with 0 violations
  (31,470 after the first pass, 14,315 after the second, against 33,679 and
  15,659 for clean-1); it was stopped in its antenna step, since tree-10 had
  replaced it.
- tree-9 merged the gates into one branch with the lane gates unmoved; its
  lanes were 1 ns late and its hold repair stopped at -0.17 ns, so it was
  stopped at global route.

Adopted
-------

tree-10 is the flow's tree stage from commit 936b9bc: three branches from
the pin, the demapper's gate in four copies at the centre of their
registers, each lane's gate moved to the centre of its registers, and pclk's
pin buffer. At the tree stage it lowers the mean clk arrival at ss from
5.74 to 4.09 ns and the largest from 6.36 to 4.65 ns, with half the hold
buffers, and pclk from 1.95 to 1.61 ns. Global routing ends with no
overflow, setup +0.61 ns and hold 0.00 ns against +0.19 and -0.12 ns.

Its figures after routing, extraction and sign-off come from the full run
of that commit, recorded in the closing run's record.
