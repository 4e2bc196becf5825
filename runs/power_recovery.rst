Power recovery, release 1.1
===========================

Release 1.0 (run clean-5) drew 118.9 mW at tt on the workload, with each
macro counted at the specification's 5 mW on top of its Liberty power. The
goal of release 1.1 is at most 100 mW a copy, with every target and margin
of release 1.0 kept.

Where the power went
--------------------

``scripts/power_groups.py`` sorts a sign-off run's ``power/instances.tsv``
by cell group and by the cause that put a cell there (the flow's instance
names). Runs clean-5 (release 1.0), clean-6 and clean-15 (R, release 1.1),
in mW:

==================================  =========  =========  =========  =========  =========  =========
Group                               Cells (5)  mW (5)     Cells (6)  mW (6)     Cells (R)  mW (R)
==================================  =========  =========  =========  =========  =========  =========
Macros, added by the specification         10      50.00         10      50.00         10      50.00
Macros, Liberty power                      10      30.82         10       8.02         10       8.02
Macro port clock gates                      0       0.00         20       0.08         20       0.08
Clock gates, window-buffer entries        256       0.57        256       0.57        256       0.57
Clock gates, others                        12       0.13         52       0.27         12       0.13
Clock buffers and delay cells            1582      13.65       1679      11.05       1670      14.00
Clock tree dummy loads                    257       0.97        237       0.98        251       1.11
Enable flops (sedfxtp), lanes            1592       5.98        344       0.26       1592       6.05
Enable flops (sedfxtp), others            110       0.24        110       0.24        110       0.24
Flops, window-buffer entries             6144       0.22       6144       0.22       6144       0.22
Flops with reset (sdfrtp)                 780       2.82        780       2.83        780       2.82
Flops, others                            1050       3.27       2298       4.52       1050       3.11
Buffers, placement repair                2062       4.23       2028       4.12       2126       4.59
Buffers, macro address drivers            200       0.13        200       0.13        200       0.13
Buffers, macro read pins                  256       0.69        256       0.64        256       0.68
Buffers, ports                             98       0.00         98       0.00         98       0.00
Buffers, hold repair                      656       0.09       1069       0.51        465       0.23
Buffers, ECO                              124       0.15         43       0.09         30       0.11
Buffers and inverters, others            4069       0.85       4241       0.94       4067       0.81
Other logic                             36274       4.06      36462       4.34      36356       4.09
Total, with diodes, taps and fill      425955     118.89     425585      89.82     426607      97.01
==================================  =========  =========  =========  =========  =========  =========

Clean-5's tree had 1,285 ``clkbuf_16`` among its clock buffers, on 9,696 sinks.
Switching power was 16.6 mW of the total, on 456 pF of signal wire at tt.
Clean-6 is the first run with every fix below, and the table's second
column is its measurement. Clean-15, the release run of 1.1, has the port
clock gates without the lane gates: the macros' Liberty power fell by
22.80 mW and the lane enable flops stayed where they were. Its tree has
1,670 clock buffers and delay cells for 14.00 mW, against 13.65 mW in
clean-5, and its switching power was 16.9 mW on 460 pF of signal wire at
tt.

Causes and fixes
----------------

Macro clocks
~~~~~~~~~~~~

The SRAM's Liberty view charges 9.59 pJ on every edge of ``clk0`` and
``clk1``, whatever ``csb0`` and ``csb1`` say, so each port that runs free
costs 1.53 mW at 80 MHz, 30.7 mW for the twenty. We measured each port's
duty on the workload from the chip-select activity of clean-5's power run.
The ports are selected in 2.9% (``sym_b1`` port 0) to 45.0% (``edg0_lo``
port 1) of the cycles, 25.7% on average, so gating them is worth about
22.8 mW.

Each port now takes its clock from a ``sdlclkp_2`` in the SRAM wrapper,
enabled by the request that drives its chip select (plan, Memories, Port
clock gates). The change had its own design review (design review, Port
clock gates) and a bench of its own (``make macro-gate``). The tree stage
hangs each gate's clock pin where the macro pin used to hang and stands
the gate 4 um from the pin. A gate whose register is over 100 um away gets
its own buffer, fed from the leaf buffer's input, so the registers' leaf
net no longer carries the long wire that gave clean-5 its worst clock slew
(144.4 ps at ``edg1_pair.read_data_0[24]``).

Enable flops in the lanes
~~~~~~~~~~~~~~~~~~~~~~~~~

1,592 ``sedfxtp_1`` in the lanes sat behind only their lane's gate and drew
5.98 mW. Each lane now has five more gates below its own: three that pass
the lane clock in one phase each, one for the forward metric and one for
the window's start, end and boundary metrics. They clock 192 of the 199
enable flops of a lane, which become plain scan flops; only the 7-bit
variable-node message sum stays an enable flop. The estimate before the
run was a saving of 3.7 to 4.8 mW. Since a plain scan flop has a smaller
setup time than ``sedfxtp``, the tree stage's worst setup rose from +0.49 ns
(macro gates alone) to +0.71 ns.

The clock tree
~~~~~~~~~~~~~~

The tree builder was given clkbuf_4, clkbuf_8 and clkbuf_16 and logged
clkbuf_16 as its sink and characterisation buffer: with no sink buffer
named, it infers one at a max-capacitance derate of 0.01, which picks the
strongest. Giving it clkbuf_8 leaves (derate 1.0) made 1,455 buffers and
one more level for no gain. A sizing step after the tree, tried on the
tree-stage input of power-1 (run tree-11), takes each clock buffer down to
the smallest size whose load slew stays within 0.175 ns at ss at registers
and 0.30 ns between buffers:

==========================================  ===============================  =======================================
tree-11, estimates at the tree stage        Builder's sizes                  Sized
==========================================  ===============================  =======================================
Clock buffers                               1,269 clkbuf_16                  650 clkbuf_16, 310 clkbuf_8, 309 clkbuf_4
Clock net capacitance, pins and wire        103.6 pF                         100.5 pF
Clock buffer power at tt, workload          13.84 mW                         11.29 mW
Port skew at ss                             0.302 ns                         0.359 ns
Setup at ss, hold after the stage           +0.49, +0.09 ns                  +1.37, +0.09 ns
==========================================  ===============================  =======================================

The port skew moved between 0.36 and 0.49 ns from one trial of the step to
the next, against the limit of 0.5 ns, because the branch balance lands
differently after the sizing. The step is not in the flow: the other fixes
meet the goal without it, and the balance would first have to aim the free
branch at the port registers' mean. Cutting the buffer that the builder
puts after each clock gate, for one level less, stopped OpenROAD with
EST-0104 at the next estimate in three tries.

Smaller fixes
~~~~~~~~~~~~~

- The ECO's antenna buffers now go beside the pins that ``check_antennas``
  marks VIOLATED, not beside every pin of a violating net (102 buffers for
  14 such pins in clean-5's first round).
- The last ECO round is now extracted by the flow, and
  ``reports/6_final_flow.rpt`` gives the flow's slack and electrical
  figures on it beside the sign-off run's.
- An incremental detailed route that stops on a pin without an access point
  (DRT-1231, seen in power-1's first ECO round on
  ``decoded_output.dec_data[6]/RESET_B``) runs again with that instance's
  nets unrouted. In power-1 the second attempt routed and the round ended
  with no antenna violation.

Left alone: the data-path buffers. The 2,062 buffers of placement repair
draw 4.23 mW, almost all of it as switching power on the long nets that
they drive, which the wire would cost without them, and the port clock
gates and lane gates were enough for the goal.

Runs
----

=========  ========  =========================================================================
Run        Commit    What it showed
=========  ========  =========================================================================
power-1    8f0a682+  Port clock gates alone, synthesis to the first ECO round. Tree stage
                     +0.49 ns setup, +0.09 ns hold, 531 hold buffers; global route +0.14 ns.
                     The first ECO round stopped on DRT-1231 at
                     ``decoded_output.dec_data[6]/RESET_B``; with the retry of 393dd9f it
                     routed at the second attempt and ended with no antenna violation.
power-2    0b86b19   Port and lane gates, to the tree stage: +0.71 ns, +0.09 ns, 1,061 hold
                     buffers. Lane-clock registers at 3.26 ns mean insertion at ss, the
                     phase-gated ones at 4.75 ns (up to 5.99).
power-3    72391df   As power-2 with the macro clock buffers: 14 of 20 gates took one
                     (registers 105 to 800 um from the pin), +0.71 ns, +0.09 ns.
tree-11    (trial)   Clock buffer sizing after the tree, on power-1's scan database, not
                     adopted (table above).
clean-6    393dd9f   ``make signoff`` from an empty build: 89.8 mW, SIGNOFF FAIL on clock
                     slew, port skew and shift removal (below).
clean-7    ce9628a   ``make signoff`` from an empty build with the gates' enables ahead of
                     ``test_mode``, brought to c2d9666 (ECO setup margin) before its first
                     ECO round. Stopped in that round once clean-6 showed the lane gates'
                     clock misses, which clean-7 shares: global route -0.82 ns, first
                     round's extraction -0.035 ns before its repairs.
clean-8    0baebae   ``make signoff`` from an empty build without the lane gates, resumed
                     from global route: 96.9 mW, SIGNOFF FAIL on shift removal, port skew
                     and clock slew (below).
clean-9    9fa9727   Clean-8's flow from an empty build, stopped in its sign-off run.
clean-10   97d0093   Leaf moves and the ECO's port taps, stopped in detailed routing.
clean-11   e882430   With far registers regrouped; lost when the machine was replaced.
clean-12   e499442   Clean-11's flow from an empty build: 96.95 mW, SIGNOFF FAIL on clock
                     slew alone (below).
clean-13   8c9b3fa   A leaf buffer for registers on a far side: 96.99 mW, SIGNOFF FAIL on
                     port skew alone (below).
clean-14   a9ed528   Leaves cut in two by their estimated slew: 96.96 mW, clock slew
                     124.06 ps, SIGNOFF FAIL on port skew alone (0.504 ns, below).
clean-15   ab9ec6c   Both fixes: SIGNOFF PASS at 97.01 mW, the release run of 1.1 (below).
=========  ========  =========================================================================

Clean-6
~~~~~~~

.. image:: power_clean6.png
   :alt: Routed layout of run clean-6, cells in blue, macros in grey

Clean-6 met the power goal with 10 mW to spare and passed every check but
two. From its sign-off run:

::

    PASS  power        4 of 4 items passed
    FAIL  slack        42 of 45 items passed
          fail removal/shift/ss_100C_1v60: -0.071231 ns (at least 0), rst_n to
               registers.config_sink.check_count[0]$_DFF_PN0_/RESET_B; 5 of 794 endpoints miss
    FAIL  clocks       13 of 16 items passed
          fail port_skew/func/ss_100C_1v60/clk: 0.68768 ns (at most 0.5),
               core/lanes[7].lane_unit/variable_nodes.payload_byte[6]$_DFF_P_/CLK at 4.706, mean 4.018
          fail slew/func/tt_025C_1v80: 355.66 ps (at most 150),
               core/lanes[3].lane_unit/variable_nodes.payload_byte[4]$_DFF_P_/CLK; 59 of 9676 pins over

=============================================  ==================  ==================
Figure (sign-off run)                          clean-5             clean-6
=============================================  ==================  ==================
Power at tt, workload, macros at 5 mW          118.9 mW            89.8 mW
Setup, func, ss                                +1.016 ns           +0.418 ns
Hold, func, ff                                 +0.064 ns           +0.071 ns
Removal, shift, ss                             +0.036 ns           -0.071 ns
Clock slew at tt                               144.4 ps            355.7 ps
Port skew, clk, ss                             0.287 ns            0.688 ns
Mean clk insertion at ss                       3.66 ns             4.02 ns
Static IR drop                                 0.040%              0.032%
Signal wire                                    2,759,018 um        2,805,666 um
Placed cells                                   62,315              64,660
DRC, LVS, antenna, routing                     clean               clean
Mutants, all and control                       86.7%, 90%          93.3%, 100%
=============================================  ==================  ==================

All three come from the tree. The 59 pins over the slew limit sit on leaf
nets of the lanes' phase gate 2, each a ``clkbuf_16`` driving 6 to 17
registers spread across the lane, plus the lane gates' clock pins on
``clknet_1_*_clk_large`` and one macro gate's clock pin at the end of its
buffer's 702 um net. The payload-byte registers drive ``dec_data`` and
stand behind phase gate 2, 0.69 ns after the port registers' mean. The
phase gates also pushed the large branch's mean later, so the branch
balance put a ``clkdlybuf4s50_1`` (0.93 ns at ss) ahead of the free branch
where clean-5 had a ``clkdlybuf4s25_1``, and shift removal from ``rst_n``
to the free branch's registers went from +0.036 to -0.071 ns.

The flow's own final report read setup +0.418 ns at ss, on one path from a
lane-clock register to a phase-gated one through seven ``dlygate4sd3_1``
hold cells (hold slack at ff 0.553 ns). Clean-6's constrained check passed
in shift, although the flow's own shift check on the placed database of
ce9628a's parent had found 64 unconstrained endpoints (design review, row
26); that check stands in ``make ci``.

Clean-8
~~~~~~~

Clean-8 is clean-6 without the lane gates, with the macro clock buffers
halfway to their gates and the ECO's setup margin of 0.6 ns. It started
from an empty build in a fresh clone at 0baebae and was stopped with a
session during detailed routing. The next session resumed it in the same
clone from its global-route database (``make flow-signoff``, which redid
detailed routing, the ECO rounds and the sign-off run). Run clean-9, a
``make signoff`` from an empty build at 9fa9727 (the same flow and RTL),
reproduced clean-8's stage figures to the last digit through its third
ECO round and was stopped in its sign-off run once clean-8 had failed.

- Reset sweep: 333 of 333 points, and the broken register block failed.
- Tree stage: setup +1.18 ns, hold +0.09 ns after 392 hold buffers (650 in
  clean-5, 1,061 in power-2). The branch balance put a ``clkdlybuf4s25_1``
  ahead of the free branch, as in clean-5. 12 of the 20 macro gates took
  a clock buffer.
- Global route: 31 overflows (met3 19, met2 7, met4 5). Detailed routing
  cleared them and ended with no violation.
- ECO: extracted setup +0.624 ns and hold +0.063 ns at the start of the
  second round, +0.625 and +0.062 ns at the start of the third.

Its sign-off run measured 96.9 mW and failed three items:

::

    FAIL  slack        45 of 48 items passed
          fail removal/shift/ss_100C_1v60: -0.27583 ns (at least 0), rst_n to
               demap.chn_write_address[4]$_DFFE_PN0P_/RESET_B; 10 of 794 endpoints miss
    FAIL  clocks       12 of 16 items passed
          fail port_skew/func/ss_100C_1v60/clk: 0.84237 ns (at most 0.5),
               clk_reset.first_stage$_DFF_PN0_/CLK at 4.635, mean 3.792; 3 of 191 port registers over
          fail slew/func/tt_025C_1v80: 390.43 ps (at most 150),
               demap.chn_write_address[4]$_DFFE_PN0P_/CLK; 30 of 9676 pins over

Each comes from a part of the tree that no stage of the flow judged:

- Clock slew. Two leaf buffers of the demapper's fourth gate copy stood
  at their branch point, about 450 um west of their 20 registers, the
  demapper's channel-memory write registers. The tree builder leaves such a buffer
  where its level of the tree put it. The tree stage now moves a leaf
  buffer that stands more than 100 um from the median of its registers to
  that median, and a register that is then still over 150 um from its
  leaf joins the nearest leaf fed from the same net. On clean-8's scan
  database this moved 11 of 845 leaves and regrouped 7 registers, with
  the tree stage's slacks unchanged (+1.16 and +0.10 ns).
- Port skew. The reset synchronizer of clk, a port register through
  ``rst_n``, sits beside the clock pin on a leaf whose buffer is fed over
  1.2 mm from a level-4 buffer that drives nine others. The ECO moves a
  late port register to the net ahead of its leaf only where that net
  drives fewer than four buffers, so it left this one. Such a register
  now takes a ``clkbuf_8`` of its own from the net one level further up,
  and a register that this makes early gets its delay cell in the next
  round.
- Shift removal. In shift, ``rst_n`` reaches the registers through the
  synchronizer's test bypass, a ``mux2_8`` that drives 13 reset pins at
  0.69 ns of slew at ss (0.94 ns of removal time). The failing registers
  are clocked 0.44 ns after the register that the input delay counts
  from.
  Func cuts hold from the reset pins, and the flow's repairs ran in func
  with the test ports free, so no stage saw this check. The ECO now adds
  the shift mode's minimum input delays on the reset pins before its hold
  repair, and the flow's final report is also written in shift
  (``reports/6_final_flow_shift.rpt``). A probe on clean-8's final
  database with the flow's own extraction read -0.276 ns, as sign-off
  did, and 20 hold cells raised it to +0.75 ns at ss.

Power and the other figures of clean-8's sign-off run: setup +0.625 ns at
ss, func hold +0.062 ns at ff, mean clk insertion 3.79 ns at ss, IR drop
0.032%, DRC, LVS, antenna and routing clean, mutants 90% of all and 95%
in control. The groups are in the table at the top of this record.

Clean-12 and clean-13
~~~~~~~~~~~~~~~~~~~~~

Both started from an empty build in fresh clones, side by side, clean-12
at e499442 (the flow of e882430) on eight cores and clean-13 at 8c9b3fa
on seven. The ECO's repair of the shift reset release and its port taps
held in both: every slack item passed, with shift removal at least
+0.212 ns (clean-12, ff, ``prst_n``), and no pin broke an electrical
limit. Each failed one clock item:

::

    clean-12  FAIL  clocks  14 of 16 items passed
              fail slew/func/tt_025C_1v80: 163.75 ps (at most 150),
                   core/lanes[7].lane_unit/buffer/entry[14].stored[18]$_DFF_P_/CLK; 32 of 9676 pins over
              (port_skew/func/ss_100C_1v60/clk passed at 0.4987 ns, core/edge_write_data_1[2])
    clean-13  FAIL  clocks  15 of 16 items passed
              fail port_skew/func/ss_100C_1v60/clk: 0.52082 ns (at most 0.5),
                   core/edge_write_data_1[2]$_DFF_P_/CLK at 4.338, mean 3.817; 1 of 191 port registers over
              (slew/func/tt_025C_1v80 passed at 139.26 ps)

=============================================  ==================  ==================
Figure (sign-off run)                          clean-12            clean-13
=============================================  ==================  ==================
Power at tt, workload, macros at 5 mW          96.95 mW            96.99 mW
Setup, func, ss                                +0.605 ns           +0.687 ns
Hold, func, ff                                 +0.061 ns           +0.052 ns
Removal, shift, worst corner                   +0.212 ns (ff)      +0.181 ns (ff)
Clock slew at tt                               163.75 ps           139.26 ps
Port skew, clk, ss                             0.499 ns            0.521 ns
Mean clk insertion at ss                       3.81 ns             3.82 ns
Static IR drop                                 0.032%              0.032%
Mutants, all and control                       90%, 95%            90%, 95%
=============================================  ==================  ==================

- Clock slew. The slowest leaf of clean-12 was a window-buffer entry leaf
  of lane 7: one ``clkbuf_16`` driving 16 registers over 240 x 110 um, on
  0.12 pF of wire. A probe on clean-12's tree-stage database with
  placement parasitics read 160.8 ps at tt there, so the estimate tracks
  sign-off's 163.75 ps within 3 ps on this net. With clean-13's leaf buffers
  for registers on a far side, the worst entry leaf was estimated at
  142.1 ps and signed off at 139.26 ps, only 10.7 ps under the limit. The tree stage now also cuts in two, across the longer
  side of its registers' box, any leaf whose slowest register clock pin is
  estimated over 0.19 ns at ss (about 0.127 ns at tt on these nets). On
  clean-12's scan database this cut 6 entry leaves in one pass and took the
  worst leaf estimate at tt to 124.7 ps, with the stage's slacks unchanged
  (+1.15 ns setup, +0.10 ns hold). The stage must estimate delays again
  (``sta::find_delays``) after each pass: without it a first trial read the
  old slews and cut the same leaves three times over.
- Port skew. ``core/edge_write_data_1[2]`` was 0.499 ns late at ss in
  clean-12 and 0.521 ns in clean-13. The ECO compared each port
  register's late arrival with the mean of the port registers alone, which
  put it 0.384 ns late, inside the 0.4 ns window; sign-off takes each
  register midway between its early and late latency, against the mean
  over all registers of the clock. The ECO now measures so, through the
  procedures that the SDC already sources from the sign-off installation.
  On clean-13's routed database it then finds this register late, beside
  the two that the earlier measure found.

Clean-14 (a9ed528, the leaf cut without the ECO's new measure) started
from an empty build beside clean-13's sign-off run. The tree stage cut the
same 6 leaves as on clean-12's scan database, and sign-off read the clock
slew at 124.06 ps at tt (``core/lanes[1].lane_unit/buffer/entry[2]``),
against 124.7 ps estimated at the tree stage. It failed port skew alone,
at the same register as clean-13:

::

    FAIL  clocks       15 of 16 items passed
          fail port_skew/func/ss_100C_1v60/clk: 0.50412 ns (at most 0.5),
               core/edge_write_data_1[2]$_DFF_P_/CLK at 4.322, mean 3.818; 1 of 191 port registers over

Its other figures: 96.96 mW, setup +0.633 ns at ss, func hold +0.053 ns at
ff, shift removal +0.187 ns at ff, IR drop 0.032%, mutants 90% and 95%.

Clean-15, the release run
~~~~~~~~~~~~~~~~~~~~~~~~~

.. image:: power_clean15.png
   :alt: Routed layout of run clean-15, cells in blue, macros in grey

Clean-15 is ``make -j 2 signoff SIGNOFF_FLAGS="-j 8 --record"`` from an
empty build in a fresh clone at ab9ec6c, which has both fixes above. It
started on seven cores while clean-14 was in global routing, and ran on
all fifteen from its second ECO round on (the thread counts are fixed in
the flow, so the cores change only the time). The tree stage cut the same 6
leaves. The ECO's first round found three port registers late by the new
measure (``clk_reset.first_stage``, ``core/edge_write_data_0[24]`` and
``core/edge_write_data_1[2]``, 0.51 to 1.06 ns after the mean of 3.816 ns)
and gave each a ``clkbuf_8`` of its own from the net one level up; the
second round found the port registers at 3.707 to 4.085 ns against the
mean of 3.820 ns, and nothing to move. The flow's own final report on the
last round's extraction read setup +0.658 ns at the slow corner and hold
+0.052 ns at the fast corner, as sign-off did. From the sign-off run:

::

    PASS  slack        48 of 48 items passed
    PASS  clocks       16 of 16 items passed
    PASS  power        4 of 4 items passed
    PASS  goals        3 of 3 items passed
    SIGNOFF PASS jalap_fec: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

    port_skew/func/ss_100C_1v60/clk  0.26591 ns (at most 0.5), decoded_output.next_byte[6]$_DFFE_PN0P_/CLK at 4.086, mean 3.82
    slew/func/tt_025C_1v80           124.06 ps (at most 150), core/lanes[1].lane_unit/buffer/entry[2].stored[23]$_DFF_P_/CLK
    goals power_mw                   97.012 (at most 100)

The project's scripts passed after it (tree and path-class reports, scan
shift and the cut chain that must fail, four-state, memory latency, port
clock gates, macro count, floorplan check), and the whole reset sweep
passed its 333 points, with the broken register block failing.

=============================================  ==================  ==================
Figure (sign-off run)                          clean-5 (1.0)       clean-15 (1.1)
=============================================  ==================  ==================
Power at tt, workload, macros at 5 mW          118.9 mW            97.01 mW
Setup, func, ss                                +1.016 ns           +0.658 ns
Hold, func, ff                                 +0.064 ns           +0.052 ns
Removal, shift, worst corner                   +0.036 ns (ss)      +0.187 ns (ff)
Clock slew at tt                               144.4 ps            124.06 ps
Port skew, clk, ss                             0.287 ns            0.266 ns
Mean clk insertion at ss                       3.66 ns             3.82 ns
Static IR drop                                 0.040%              0.032%
Signal wire                                    2,759,018 um        2,775,640 um
Placed cells                                   62,315              62,833
DRC, LVS, antenna, routing                     clean               clean
Mutants, all and control                       86.7%, 90%          90%, 95%
=============================================  ==================  ==================

By cause, against clean-5 (the table at the top of this record): the port
clock gates took the macros' Liberty power from 30.82 to 8.02 mW for
0.08 mW in the gates, 22.72 mW net. The clock tree drew 0.35 mW more in
its buffers and delay cells (1,670 against 1,582) and 0.14 mW more in its
dummy loads. The hold buffers
fell from 656 to 465. Placement repair buffers and other logic are within
0.4 mW of clean-5. The lane gates, which saved about 4.5 mW in clean-6,
are not in the release (open items in the README).

Shift port skew at ss is 1.145 ns against its limit of 1.2 ns, at
``clk_reset.second_stage``, the synchronizer stage that the test bypass
passes in shift; it was 1.041 ns in clean-12. The specification sets no
margin on it, and the record leaves it as a thin one.

