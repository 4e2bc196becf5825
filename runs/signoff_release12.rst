Release 1.2: run clean-16
=========================

Run clean-16 is one ``make -j 3 signoff SIGNOFF_FLAGS="-j 8 --record"`` from
an empty build in a fresh clone of commit 84c3906, on 15 cores. It built both
outlines side by side (``build/flow`` and ``build/compact/flow``) from the
RTL to GDS, ran ``signoff run`` on each, the project's scripts on each
final database, and the whole reset sweep once. It took 9,719 s.

::

    SIGNOFF PASS jalap_fec_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS jalap_fec: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    reset sweep: 333 of 333 points done, 0 missing, 11 slices on 4 jobs in 22 s
    RESET SWEEP PASS

The outline of release 1.1 came out the same as in clean-15: the placed, tree
and routed databases have the same md5 sums, and every sign-off figure is
equal but the RTL simulation's run time (17.8 s against 14.5 s). The compact outline is the floorplan of trial compact-C with the
clock gates moved as in compact-E (``compact_floorplan.rst``).

The compact outline's routed layout (cells in blue, macros in grey):

.. image:: layout_compact.png

Figures
-------

==================================================  ==================  ==================
Figure (sign-off, clean-16)                         jalap_fec_compact   jalap_fec
==================================================  ==================  ==================
Die                                                 4,013,830 um2       5,039,381 um2
Utilization, routed                                 63.5%               50.8%
Cells placed (synthesis 52,075)                     63,551              62,833
Setup WNS, ss, func                                 +0.738 ns           +0.658 ns
Hold WNS, ff, func and shift                        +0.067 ns           +0.052 ns
Shift removal, worst corner (ff)                    +0.244 ns           +0.187 ns
Port skew at ss, func clk, shift clk                0.371, 0.380 ns     0.266, 1.145 ns
Clock slew, worst (tt)                              129.1 ps            124.1 ps
Mean clk insertion delay at ss                      3.479 ns            3.820 ns
Signal wire                                         2,812,487 um        2,775,640 um
Router, DRC, antenna violations                     0, 0, 0             0, 0, 0
Static IR drop (VPWR)                               0.030%              0.032%
Power at tt on the workload                         97.34 mW            97.01 mW
Clock network power                                 16.07 mW            15.93 mW
Burst cycles                                        6,886               6,886
==================================================  ==================  ==================

Binding paths
-------------

From each run's margin report (``reports/6_final_margin.rpt``), which reads
the sign-off run's own endpoint tables, with the path class:

======================  ===============================================================  ===============================================================
Check                   jalap_fec_compact                                                jalap_fec
======================  ===============================================================  ===============================================================
Setup, ss               +0.738 ns, accumulator recursion: ``core/backward_check[5]``     +0.658 ns, accumulator recursion: ``core/backward_check[5]``
                        to ``core/lanes[3]...accumulator.entry[2]``                      to ``core/lanes[6]...accumulator.entry[7]``
Hold, ff                +0.067 ns, window buffers: ``core/lanes[2]...edge_message[1]``   +0.052 ns, other register paths: ``core/lanes[4]...boundary[0][5]``
                        to ``core/lanes[4]...entry[24].stored[0]``, scan input           to ``chn_pair.read_data_1[1]``, scan input
Removal, shift, ff      +0.244 ns, input port: ``prst_n`` to                             +0.187 ns, input port: ``prst_n`` to
                        ``registers.config_source.acknowledge_synchronizer.q``           ``registers.running_synchronizer.q``
Removal, func, ff       +0.452 ns, ``pclk_reset.second_stage`` to                        +0.388 ns, ``pclk_reset.second_stage`` to
                        ``registers.status_sink.data[3]``                                ``registers.running_synchronizer.q``
======================  ===============================================================  ===============================================================

In the compact outline the SRAM read class has 1.840 ns of setup at ss
(``edg0_lo/sram/dout1[0]`` to ``edg0_pair.read_data_0[0]``), against
1.063 ns in release 1.1's outline.

Flow
----

The compact flow's stages, with the tool's lines:

- Global route overflowed 67, all in G-cells cut by the dout1 edges of the
  south row and of chn_g1, as in the trials; detailed routing ended with
  ``[INFO DRT-0199]   Number of violations = 0.``
- The tree stage moved 251 clock gates beside the buffer that each drives
  (``cts: 251 clock gates moved beside the buffer that they drive``).
- The ECO's three rounds read, by the flow's own extraction::

      eco: extracted setup 0.476 ns, hold -0.688 ns, 1985 slew and capacitance violations
      eco: extracted setup 0.734 ns, hold 0.035 ns, 20 slew and capacitance violations
      eco: extracted setup 0.738 ns, hold 0.067 ns, 0 slew and capacitance violations

  Its last round equals the sign-off figures to the three digits that it
  prints. Hold was repaired to 0.065 ns in each round, against 0.05 in
  release 1.1's outline.
- The ECO found every clk port register within its 0.4 ns window in every
  round (3.108 to 3.825 ns against the mean 3.479 ns in the last), so it
  made no port-register repair; the reset synchronizers were among the port
  registers measured. The tree stage makes none, for the reason in
  ``compact_floorplan.rst``.

The project's scripts passed on both final databases: the scan shift
simulation (and its cut chain, which failed with
``BENCH FAIL: 33 of 1692 scan_out bits wrong`` in the compact outline), the
four-state, memory latency and port clock gate benches, the macro count
(``macro_count: 10 macros, 0 of 512x32``) and the floorplan check::

    check_floorplan: pass (utilization 59.95%, outline 1.399:1, die 4013830 um2, 10 macros)
    check_floorplan: pass (utilization 47.99%, outline 1.399:1, die 5039381 um2, 10 macros)

Not checked in this run: density in DRC (the deck says so), and the SRAM
macros' insides in DRC and LVS, which take them as black boxes.
