Closure from an empty build
===========================

Runs clean-3 and clean-4: make signoff from an empty build
----------------------------------------------------------

Two fresh clones were placed beside the project's own checkout, each with an
empty ``build/`` linked to its own folder under ``/var/cache``, and ran
``make signoff`` side by side, each pinned to its own cores:

- clean-3 at commit fd845ed, the last commit with the earlier clock tree,
  on 7 cores with ``SIGNOFF_FLAGS="-j 7 --record"``. Up to global routing it
  gave the figures of clean-2 again (1,239 hold buffers at the tree, +0.19
  and -0.12 ns at global route), and it was stopped in detailed routing to
  leave the machine to clean-4.
- clean-4 at commit 936b9bc, with the tree of run tree-10
  (``runs/cts_trunk.rst``), on 8 cores with
  ``SIGNOFF_FLAGS="-j 8 --record --release"``.

clean-4 rebuilt every stage from the RTL to GDS in 161 minutes (12:27 to
15:08). Its sign-off step then stopped at once::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

since a release run compares its figures with ``runs/signoff.csv`` and so
cannot write it. ``make flow-signoff SIGNOFF_FLAGS="-j 14 --record"`` was
then run in the same clone and build. It rebuilt nothing (every stage was up
to date) and ran the sign-off run and the project's scripts on clean-4's
databases. The whole reset sweep (``make reset-sweep``, which ``make
signoff`` runs after ``flow-signoff``) had been run on its own in the same
clone at the same commit while the flow ran: 333 of 333 points passed, and
the broken register block failed it. So every part of ``make signoff`` ran
at 936b9bc on one build from empty, in three invocations rather than one.


The sign-off run on clean-4's databases ended ``SIGNOFF FAIL``, with lock applied, in both modes at every corner::

    SIGNOFF FAIL jalap_fec (not signed off): 27 passed; failed: antenna, electrical; not applicable: frozen, rebuilt, levels, faults, record

The project's scripts that follow the sign-off run in ``make flow-signoff``
passed: the scan shift simulation on the final netlist and its failure on a
cut chain, four-state, memory latency, the macro count (10, none of 512x32)
and the floorplan check (utilization 47.98%, outline 1.399:1).

Figures against the earlier tree (signoff-3 on the databases of clean-2):

============================  ==============  ==============
Figure                        signoff-3       clean-4
============================  ==============  ==============
Setup, func, ss (ns)          +0.829          +1.008
Hold, func, ff (ns)           +0.054          +0.066
Removal, shift, ss (ns)       +0.154          +0.016
Setup, shift, ss (ns)         +10.315         +10.299
Mean clk arrival at ss (ns)   5.175           3.663
Mean clk arrival at tt (ns)   2.872           2.039
Mean clk arrival at ff (ns)   1.902           1.351
Mean pclk arrival at ss (ns)  1.569           1.401
Clock skew (ns)               1.425           0.948
Port skew, largest (ns)       0.394           0.397
Clock slew at tt (ps)         147.1           145.3
Placed cells                  62,625          62,397
Cell area (um2)               560,574         552,417
Signal wire (um)              2,787,845       2,763,846
Clock power (mW)              17.6            15.4
Total power (mW)              121.2           118.8
IR drop (%)                   0.040           0.040
Branch coverage (%)           99.2            99.4
Mutants, all (%)              86.7            86.7
Mutants, control (%)          90.0            90.0
============================  ==============  ==============

The tree at sign-off
--------------------

``scripts/clock_tree_report.tcl`` on the final database with the sign-off
run's ss extraction (``build/flow/reports/6_final_tree.rpt``), arrivals in ns::

    tree: 9696 register clock pins, 20 macro clock pins, 268 clock gates
    tree: branch (clock, gate)                                   gates sinks   least   mean  largest
    tree: clk                                                            1   901   3.666  3.919  4.377
    tree: clk core/lanes[*].lane_unit/gate.gate                          8  1784   3.395  3.946  4.391
    tree: clk core/lanes[*].lane_unit/buffer/entry[*].gate.gate        256  6144   3.505  3.842  4.116
    tree: clk demap.gate.gate_copy2                                      1   171   3.422  3.451  3.477
    tree: clk demap.gate.gate_copy3                                      1   172   3.726  3.757  3.792
    tree: clk demap.gate.gate                                            1   171   3.428  3.447  3.467
    tree: clk demap.gate.gate_copy1                                      1   171   3.455  3.471  3.495
    tree: pclk                                                           1   182   1.426  1.471  1.547

Where the margin sits
---------------------

``scripts/margin_classes.py`` reads the sign-off run's own endpoint tables
(``timing/func/CORNER/sta.tsv``) and gives the worst slack of each class
(``build/flow/reports/6_final_margin.rpt``)::

    Setup at ss_100C_1v60
         1.644 ns  SRAM read, dout1 through the bank select to the capture register: edg0_hi/sram/dout1[9] -> edg0_pair.read_data_0[9]$_DFF_P_/D
         6.293 ns  Address streams into the edge macros: core/edge_write_row[1]$_DFF_PN0_/Q -> edg0_lo/sram/addr0[1]
         6.191 ns  Write data into the macros: core/check_pass$_DFF_PN0_/Q -> apr_g1/sram/din0[5]
         8.187 ns  Other macro inputs: demap.apr_read_address[2]$_DFF_PN0_/Q -> apr_g0/sram/addr1[2]
         1.454 ns  Accumulator recursion: core/backward_check[5]$_DFFE_PN0P_/Q -> core/lanes[4].lane_unit/accumulator.entry[5]$_DFFE_PP_/D
         3.258 ns  Multiplier stages: demap.scale_word[7]$_DFFE_PP_/Q -> demap.in_phase_multiplier/compressed_sum[24]$_DFF_P_/D
         6.081 ns  Read and write networks: core/read_network.source[3]$_SDFF_PN1_/Q -> core/lanes[1].lane_unit/message[2]$_SDFF_PP0_/D
         3.761 ns  Window buffers: core/forward_check[5]$_DFFE_PN0P_/Q -> core/lanes[3].lane_unit/buffer/entry[11].gate.gate/GATE
         1.008 ns  Input ports: sym_first -> symbol_input.sym_ready$_DFF_PN0_/D
         1.421 ns  Other register paths: core/check_pass$_DFF_PN0_/Q -> core/edge_write_data_0[18]$_DFF_P_/D
    
    Hold at ff_n40C_1v95
         6.346 ns  SRAM read, dout1 through the bank select to the capture register: chn_g1/sram/dout1[24] -> chn_pair.read_data_1[24]$_DFF_P_/D
         0.372 ns  Address streams into the edge macros: decoded_output.read_enable[1]$_DFF_PN0_/Q -> edg1_lo/sram/csb1
         0.078 ns  Write data into the macros: demap.in_phase_metrics/amplitude_llr[3]$_SDFF_PP0_/Q -> chn_g0/sram/din0[9]
         0.151 ns  Other macro inputs: demap.chn_write_address[4]$_DFFE_PN0P_/Q -> chn_g1/sram/addr0[4]
         0.076 ns  Accumulator recursion: core/lanes[5].lane_unit/buffer/entry[17].stored[18]$_DFF_P_/Q -> core/lanes[5].lane_unit/accumulator.backward_partial[1]$_DFFE_PP_/SCD
         0.095 ns  Multiplier stages: demap.quadrature_multiplier/compressed_carry[25]$_DFF_P_/Q -> demap.in_phase_multiplier/rounded[4]$_DFF_P_/SCD
         0.115 ns  Read and write networks: core/lanes[6].lane_unit/variable_nodes.payload_byte[0]$_DFFE_PP_/Q -> core/write_network.source[20]$_SDFF_PN1_/SCD
         0.102 ns  Window buffers: core/lanes[1].lane_unit/buffer/entry[15].stored[1]$_DFF_P_/Q -> core/lanes[1].lane_unit/buffer/entry[3].stored[0]$_DFF_P_/SCD
         0.106 ns  Input ports: sym_scale[6] -> symbol_input.buffer_scale[24]$_DFFE_PN0P_/D
         0.066 ns  Other register paths: core/lanes[7].lane_unit/variable_nodes.payload_byte[3]$_DFFE_PP_/Q -> core/edge_write_data_1[28]$_SDFF_PN0_/SCD

At ss the binding class is "Input ports" at +1.008 ns. The half-cycle
read path (dout1 through the bank select to the capture register) has
+1.644 ns left. At ff the least hold slack is in "Other register paths"
(+0.066 ns).

Worst setup path of clk at ss (from timing/func/ss_100C_1v60/setup.rpt)::

    Startpoint: sym_first (input port clocked by clk)
    Endpoint: symbol_input.sym_ready$_DFF_PN0_
              (rising edge-triggered flip-flop clocked by clk)
                                           13.8532   data arrival time
                                 -0.3750   15.5201   clock uncertainty
                                 -0.6587   14.8614   library setup time
                                           14.8614   data required time
                                           14.8614   data required time
                                          -13.8532   data arrival time
                                            1.0082   slack (MET)

Worst hold path of clk at ff (from timing/func/ff_n40C_1v95/hold.rpt)::

    Startpoint: core/lanes[7].lane_unit/variable_nodes.payload_byte[3]$_DFFE_PP_
    Endpoint: core/edge_write_data_1[28]$_SDFF_PN0_
              (rising edge-triggered flip-flop clocked by clk)
                                            1.5826   data arrival time
                                  0.0500    1.5819   clock uncertainty
                                 -0.0657    1.5162   library hold time
                                            1.5162   data required time
                                            1.5162   data required time
                                           -1.5826   data arrival time
                                            0.0664   slack (MET)


What failed and what was not run
--------------------------------

- Antenna: ``edg0_macro_read_data_1[23]`` breaks the met1 side-area rule at
  ``_2635_/A1`` (a bank-select ``mux2_1``), with a ratio of 1,887 against
  400 (``antenna/antenna.rpt``). The flow's own report after the second ECO
  round (``reports/6_final_antenna.rpt``) lists the same violation: the
  round's antenna repair inserted 14 diodes and left this net, and the flow
  does not stop on a net left over. A buffer beside the mux input, or a
  diode there, in an ECO round on the routed database is the fix to try,
  and the ECO should fail when a violation is left.
- Slew: ``chn_g0/sram/din0[17]`` at 1.514 ns against 1.5 at ss in both
  modes. Its driver is one of the five hold delay cells at ``chn_g0`` that
  the second ECO round left over its 10% margin (``chn_g0/hold6521``,
  ``hold6577``, ``hold6586``, ``hold6593``, ``hold6662``); the flow's
  extraction read the pin at 1.42 ns. The buffer that the ECO puts at the
  centre of the loads does not help a weak driver far from them; a buffer
  beside the driver is the fix to try. (Corrected in the record of run
  clean-5, signoff_fourth.rst: the pin's driver is ``chn_g0/place4726``, a
  ``buf_4``, and the net carries 50 antenna diodes; the hold delay cells
  drive other nets.)
- The release check (``--release``) did not run: it refused ``--record`` in
  the same run, and a run of its own after the recorded one did not fit in
  the session. ``make handoff`` was not run on clean-4's database.
- clean-3 (the earlier tree) was stopped in detailed routing, so the two
  trees are compared at sign-off against signoff-3 (the databases of
  clean-2), not against a second run from an empty build.
