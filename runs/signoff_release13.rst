Release 1.3: run clean-17
=========================

Release 1.3 mends the register block's two crossings, so that a sink never
commits a word captured while it was in reset, and runs the floorplan check
on the final database in ``make signoff``. Run clean-17 is one
``make -j 3 signoff SIGNOFF_FLAGS="-j 8 --record"`` from an empty build in
a fresh clone, on 15 cores, whose ``rtl/``, ``flow/``, ``constraints/``,
``signoff/`` and ``scripts/`` equal those of commit c07125e. The moved-driver
control of the floorplan check (``tests/cases/moved_address_driver.tcl``) was
replaced by its form of 2e2e4ae before the sign-off stage ran, since the
first form looked for an instance name that the flow does not make. It took
9,259 s.

::

    SIGNOFF PASS jalap_fec_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS jalap_fec: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    check_floorplan: pass on build/compact/flow/6_final.odb (final, utilization 59.95%, outline 1.399:1, die 4013049 um2, 10 macros, 200 address drivers)
    check_floorplan: pass on build/flow/6_final.odb (final, utilization 47.97%, outline 1.399:1, die 5039381 um2, 10 macros, 200 address drivers)
    reset sweep: 333 of 333 points done, 0 missing, 11 slices on 4 jobs in 22 s
    RESET SWEEP PASS

The compact outline's routed layout (cells in blue, macros in grey):

.. image:: layout_release13_compact.png

Release 1.1's outline (``jalap_fec``):

.. image:: layout_release13.png

Cause and fix
-------------

When one side of a register-block crossing is reset, the source on the
running side starts a transfer within a few cycles and holds it, with the
word captured then, until the sink leaves reset. The sink committed that
word as its first. ``make stale-transfer`` shows it on the released sink: the
first status copy after a 3 us prst_n was 3.23 to 3.25 us old, and after
rst_n a waiting burst started with one iteration under HOLD. The sink now
acknowledges the first transfer after its own reset without committing it
(21488b8). On this RTL the test passes, with the first status copy 527 to
551 ns after the release and 201 to 239 ns old at every prst_n length.

The floorplan check read the placed database in ``make signoff``. It now
takes the final one there, with every test but the one for unrouted nets,
and a copy with one address driver moved 40 um must fail it::

    FAIL apr_g0/sram/addr0[0] has its driver 34.2 um away
    FAIL apr_g0/sram/addr0[0] has its driver 35.6 um away

(``jalap_fec`` and ``jalap_fec_compact``). Every addr0, addr1 and wmask0 pin
of both final databases is driven by its own ``buf_8`` address driver; the
ECO's hold buffers on those paths stand ahead of the driver.

Figures
-------

==================================================  ==================  ==================  ==================
Figure (sign-off)                                   compact, clean-17   base, clean-17      base, clean-16
==================================================  ==================  ==================  ==================
Die                                                 4,013,049 um2       5,039,381 um2       5,039,381 um2
Utilization, routed                                 63.6%               50.8%               50.8%
Cells at synthesis, placed                          51,894, 63,585      51,894, 62,414      52,075, 62,833
Setup WNS, ss, func                                 +0.256 ns           +0.443 ns           +0.658 ns
Hold WNS, ff, func and shift                        +0.069 ns           +0.031 ns           +0.052 ns
Shift removal, ff                                   +0.097 ns           +0.104 ns           +0.187 ns
Port skew at ss, func clk, shift clk                0.395, 0.395 ns     0.391, 0.703 ns     0.266, 1.145 ns
Clock slew, worst (tt)                              131.4 ps            127.0 ps            124.1 ps
Mean clk insertion delay at ss                      3.745 ns            4.063 ns            3.820 ns
Signal wire                                         2,935,963 um        2,789,416 um        2,775,640 um
Router, DRC, antenna violations                     0, 0, 0             0, 0, 0             0, 0, 0
Static IR drop (VPWR)                               0.031%              0.032%              0.032%
Power at tt on the workload                         97.65 mW            97.32 mW            97.01 mW
Burst cycles                                        6,886               6,886               6,886
Mutants, all and control                            27/30, 18/20        27/30, 18/20        27/30, 19/20
==================================================  ==================  ==================  ==================

Compact's clean-16 figures were setup +0.738 ns, hold +0.067 ns, shift
removal +0.244 ns, port skew 0.371 and 0.380 ns, 97.34 mW and a die of
4,013,830 um2 (``signoff_release12.rst``). The synthesized netlist is 181
cells smaller than release 1.2's, and the compact core one site column
narrower.

Binding paths
-------------

From each run's margin report:

======================  ===============================================================
Check                   Binding path
======================  ===============================================================
Setup, ss, compact      +0.256 ns, accumulator recursion: ``core/backward_check[5]`` to
                        ``core/lanes[7]...accumulator.entry[7]``
Setup, ss, base         +0.443 ns, accumulator recursion: ``core/backward_check[5]`` to
                        ``core/lanes[4]...accumulator.entry[5]``
Hold, ff, compact       +0.069 ns, ``core/lanes[3]...entry[2].stored[14]`` to
                        ``edg0_pair.read_data_0[25]``, scan input
Hold, ff, base          +0.031 ns, other macro inputs: ``demap.sym_read_address[2]`` to
                        ``sym_b0/sram/addr1[2]``
Removal, shift, ff      +0.097 ns compact (``prst_n`` to ``registers.status_sink.acknowledge``),
                        +0.104 ns base (``prst_n`` to ``registers.running_synchronizer.q``)
======================  ===============================================================

The compact setup path crosses the die from ``core/backward_check[5]`` to
lane 7 through five repeaters of about 1 ns each (``core/place4568`` to
``core/lanes[7].lane_unit/buffer/place4553``) before lane 7's own logic.

Flow
----

The ECO's rounds read, by the flow's own extraction::

    jalap_fec_compact
    eco: extracted setup -0.170 ns, hold -0.735 ns, 1865 slew and capacitance violations
    eco: extracted setup 0.264 ns, hold 0.061 ns, 18 slew and capacitance violations
    eco: extracted setup 0.256 ns, hold 0.061 ns, 0 slew and capacitance violations
    jalap_fec
    eco: extracted setup -0.227 ns, hold -1.038 ns, 1390 slew and capacitance violations
    eco: extracted setup 0.466 ns, hold 0.020 ns, 4 slew and capacitance violations
    eco: extracted setup 0.442 ns, hold 0.019 ns, 0 slew and capacitance violations

- The rounds' setup repair to 0.6 ns ran on global-route estimates, which
  read +2.5 to +3.1 ns after each round, so it found nothing to repair
  (``RSZ-0098 No setup violations found``) while the extraction read
  +0.26 and +0.44 ns.
- In ``jalap_fec`` the last round repaired hold to 0.052 ns by extraction
  and rerouted 12 nets, after which sign-off read +0.031 ns at
  ``sym_b0/sram/addr1[2]``. The flow does not extract again after its last
  round, so nothing caught the loss.
- Global route overflowed 37 (base) and 54 (compact); detailed routing
  ended with ``[INFO DRT-0199]   Number of violations = 0.`` in both.
- Release 1.1's outline now has the port-register repair of the ECO at work
  in round 6_1 (``core/edge_write_data_0[24]`` and ``clk_reset.first_stage``
  each given a buffer of its own), and its shift port skew fell from 1.145
  to 0.703 ns.

The project's scripts passed on both final databases: the scan shift
simulation (and its cut chain, which failed with
``BENCH FAIL: 33 of 1690 scan_out bits wrong`` in both), the four-state,
memory latency and port clock gate benches, the macro count
(``macro_count: 10 macros, 0 of 512x32``) and the floorplan check above.

Not met: the project's own margins of +0.5 ns of setup (compact +0.256,
base +0.443 ns) and +0.05 ns of func hold (base +0.031 ns). Sign-off holds
both at zero, and both outlines pass it. Not checked in this run: density
in DRC (the deck says so), and the SRAM macros' insides in DRC and LVS,
which take them as black boxes.
