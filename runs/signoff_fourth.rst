Closure from an empty build, and release 1.0
============================================

The two misses of clean-4, read again
-------------------------------------

Read on clean-4's final database (``6_final.odb`` of the clone at 936b9bc):

- ``chn_g0/sram/din0[17]`` (1.514 ns against 1.5 at ss) is not driven by a
  hold delay cell, as the record of clean-4 said. Its net
  ``chn_g0/net4726`` runs from ``chn_g0/place4726`` (a ``buf_4`` placed at
  (1,019.9, 740.1) below the macro) to the pin at (1,022.3, 1,145.1) on the
  macro's far edge, and carries 50 ``diode_2`` cells beside the pin. The
  flow's route stage and ECO rounds put them there for the antenna rule of
  the pin, whose gate area in the run-time LEF is 0.06 um2. The diodes of
  the second and last ECO round came after that round's extraction, so no
  extraction of the flow saw the load that they added.
- ``edg0_macro_read_data_1[23]`` is driven by ``edg0_hi/read_buffer_876041``
  (a ``buf_2`` beside the macro's dout1 pin at x = 2,179.6 um), not by the
  macro, and reaches the bank-select ``mux2_1`` ``_2635_/A1`` at
  x = 1,841.6 um on the same row. The side area of the met1 that reaches
  the mux input before any via gives the ratio of 1,887. Four diodes stand
  10 to 20 um from the pin; they join the net higher up and do not protect
  that met1.
- In both ECO rounds of clean-4 the antenna passes ended with one net left,
  and the loop did not count after its last route.

The ECO stage, changed (commits 5445756, 9af520d, 2cbf419)
---------------------------------------------------------

- Three rounds in place of two (``6_0_eco``, ``6_1_eco``, ``6_final``),
  each from the extraction of the one before, so that the second round's
  repairs are seen by an extraction.
- At the start of a round, each pin that ``check_antennas`` lists (clock
  nets aside) gets a ``buf_16`` beside it. Its input gate of 1.485 um2
  takes the long wire at a twelfth of a ``mux2_1`` input's ratio and a
  twenty-fifth of a macro input's.
- After the round's route, diode passes (``repair_antennas``) and passes
  of buffers beside the pins left take turns, up to four, with a count
  after every route.
- The last round writes its database only with no antenna violation left;
  otherwise it writes ``6_final_failed.odb`` and the target fails.
- A delay cell left over the slew limit with no larger size drives a
  ``buf_8`` beside it; other such drivers keep the buffer at the centre of
  their load pins, which are now taken at the pin, not at the centre of the
  load's cell (for a macro that was the macro's centre).

Probes on clean-4's databases
-----------------------------

Each probe ran the changed ECO script on a copy of clean-4's ``6_0_eco``
database and extraction in a folder of its own.

======  ========  ============================================================
Probe   Code      Seen
======  ========  ============================================================
eco-1   5445756   Buffer at a macro pin only. ``chn_g0/sram/din0[23]`` was
                  cleared by its buffer; ``edg0_macro_read_data_1[23]`` was
                  not treated, since its driver is a buffer, and was left
                  with four other nets after the first route. Stopped in the
                  diode passes, having shown that.
eco-2   9af520d   ``buf_16`` beside each of the two pins left at the start:
                  both cleared. After the first route two other nets broke a
                  rule (``net5350`` at ``place5349/A``, and the input net of
                  a new ``buf_8`` beside a delay cell at ``chn_g0``); one
                  diode pass left one. Stopped in the third diode pass.
loop-1  2cbf419   The buffer pass of the antenna loop alone, copied from the
                  script into a scratch session on ``6_0_eco``, with
                  ``global_route -start_incremental`` called a second time
                  in the session (after a first start and end with no
                  change, not after a detailed route as in the stage), on
                  the two pins left there: two buffers, four nets rerouted,
                  no violation after the detailed route.
======  ========  ============================================================

Run clean-5: make signoff from an empty build at 2cbf419
--------------------------------------------------------

A fresh clone of commit 2cbf419 was placed beside the project's own
checkout, with an empty ``build/`` linked to its own folder under
``/var/cache``, and ran one command::

    make -j 2 signoff SIGNOFF_FLAGS="-j 8 --record"

pinned to eight cores, from 17:15 to 20:03 (168 minutes): the
whole reset sweep first, beside synthesis (333 of 333 points passed, and the
broken register block failed it), then the flow to GDS (19:24), the
sign-off run (19:24 to 19:58) and the project's scripts. Two earlier starts
of the same command, at 5445756 and 9af520d, were stopped by hand before
detailed routing when the probes above changed the ECO script; their builds
were emptied.

The sign-off run ended, with lock applied, in both modes at every
corner::

    SIGNOFF PASS jalap_fec: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

and wrote ``runs/signoff.csv``. The project's scripts that follow it in
``make flow-signoff`` passed: the scan shift simulation on the final netlist
and its failure on a cut chain, four-state, memory latency, the macro count
(10, none of 512x32) and the floorplan check (utilization 47.98%, outline
1.399:1).

The ECO rounds (``build/flow/logs/6_*eco.log``):

=======  ======================================  ==========================================
Round    At its start, by extraction             What it did
=======  ======================================  ==========================================
6_0_eco  setup +0.414 ns, hold -0.090 ns,        145 drivers sized up, 8 buffers for drivers
         1,276 slew and capacitance              with no larger size, 102 antenna buffers,
         violations, 13 antenna nets (14 pins)   3 macro output buffers, 1 port buffer, the
                                                 reset delay cells, 4 leaf buffers; 551 nets
                                                 rerouted; antenna passes: diodes left 1
                                                 net, buffers (6 pins) left none
6_1_eco  setup +1.088 ns, hold +0.025 ns,        7 drivers sized up, hold repair; 24 nets
         0 violations, 0 antenna nets            rerouted; one diode pass left none
6_final  setup +1.088 ns, hold +0.064 ns,        3 drivers sized up; 9 nets rerouted; no
         15 slew and capacitance violations,     antenna violation left
         0 antenna nets
=======  ======================================  ==========================================

The first round buffered 102 pins for 13 nets, where ``check_antennas``
counted 14 violating pins: the script takes every pin that the report lists
under a violating net, and the report lists each gate pin of such a net with
its ratios, violating or not. That costs area and a buffer delay on those
paths but breaks no rule; taking only the pins marked VIOLATED is the
correction to make in a later change. The third round began with 15 slew
and capacitance violations by extraction, which the second round's
estimate had not shown; its sizing cleared them for the sign-off run, and
no extraction of the flow followed the third round.

Figures against clean-4 (the same tree, and the ECO before this change):

============================  ==============  ==============
Figure                        clean-4         clean-5
============================  ==============  ==============
Setup, func, ss (ns)          +1.008          +1.016
Hold, func, ff (ns)           +0.066          +0.064
Removal, shift, ss (ns)       +0.016          +0.036
Setup, shift, ss (ns)         +10.299         +10.299
Mean clk arrival at ss (ns)   3.663           3.659
Mean clk arrival at tt (ns)   2.039           2.038
Mean clk arrival at ff (ns)   1.351           1.351
Mean pclk arrival at ss (ns)  1.401           1.401
Port skew, clk, ss (ns)       0.280           0.287
Clock slew at tt (ps)         145.3           144.4
Placed cells                  62,397          62,315
Cell area (um2)               552,417         555,006
Signal wire (um)              2,763,846       2,759,018
Total power (mW)              118.8           118.9
IR drop (%)                   0.040           0.040
Antenna nets                  1               0
Slew misses at ss             1               0
DRC markers                   0               0
LVS instances compared        426,235         425,955
============================  ==============  ==============

The tree at sign-off
--------------------

``scripts/clock_tree_report.tcl`` on the final database with the sign-off
run's ss extraction (``build/flow/reports/6_final_tree.rpt``), arrivals in
ns::

    tree: 9696 register clock pins, 20 macro clock pins, 268 clock gates
    tree: branch (clock, gate)                                   gates sinks   least   mean  largest
    tree: clk                                                            1   901   3.680  3.927  4.392
    tree: clk core/lanes[*].lane_unit/gate.gate                          8  1784   3.385  3.929  4.369
    tree: clk core/lanes[*].lane_unit/buffer/entry[*].gate.gate        256  6144   3.506  3.843  4.114
    tree: clk demap.gate.gate_copy2                                      1   171   3.401  3.430  3.456
    tree: clk demap.gate.gate_copy3                                      1   172   3.703  3.734  3.766
    tree: clk demap.gate.gate                                            1   171   3.407  3.426  3.446
    tree: clk demap.gate.gate_copy1                                      1   171   3.434  3.449  3.468
    tree: pclk                                                           1   182   1.426  1.471  1.547

Where the margin sits
---------------------

``scripts/margin_classes.py`` on the sign-off run's endpoint tables
(``build/flow/reports/6_final_margin.rpt``)::

    Setup at ss_100C_1v60
         1.762 ns  SRAM read, dout1 through the bank select to the capture register: edg0_hi/sram/dout1[9] -> edg0_pair.read_data_0[9]$_DFF_P_/D
         6.268 ns  Address streams into the edge macros: core/edge_write_row[1]$_DFF_PN0_/Q -> edg0_lo/sram/addr0[1]
         6.180 ns  Write data into the macros: core/check_pass$_DFF_PN0_/Q -> apr_g1/sram/din0[5]
         7.765 ns  Other macro inputs: core/apr_write_address[2]$_DFFE_PN0P_/Q -> apr_g0/sram/addr0[2]
         1.381 ns  Accumulator recursion: core/backward_check[5]$_DFFE_PN0P_/Q -> core/lanes[4].lane_unit/accumulator.entry[5]$_DFFE_PP_/D
         3.258 ns  Multiplier stages: demap.scale_word[7]$_DFFE_PP_/Q -> demap.in_phase_multiplier/compressed_sum[24]$_DFF_P_/D
         6.042 ns  Read and write networks: core/read_network.source[3]$_SDFF_PN1_/Q -> core/lanes[1].lane_unit/message[2]$_SDFF_PP0_/D
         3.759 ns  Window buffers: core/forward_check[5]$_DFFE_PN0P_/Q -> core/lanes[0].lane_unit/buffer/entry[26].gate.gate/GATE
         1.016 ns  Input ports: sym_first -> symbol_input.sym_ready$_DFF_PN0_/D
         1.267 ns  Other register paths: core/check_pass$_DFF_PN0_/Q -> core/edge_write_data_0[18]$_DFF_P_/D

    Hold at ff_n40C_1v95
         6.345 ns  SRAM read, dout1 through the bank select to the capture register: chn_g1/sram/dout1[24] -> chn_pair.read_data_1[24]$_DFF_P_/D
         0.382 ns  Address streams into the edge macros: decoded_output.read_enable[1]$_DFF_PN0_/Q -> edg1_lo/sram/csb1
         0.064 ns  Write data into the macros: demap.in_phase_metrics/amplitude_llr[3]$_SDFF_PP0_/Q -> chn_g0/sram/din0[9]
         0.138 ns  Other macro inputs: demap.chn_write_address[4]$_DFFE_PN0P_/Q -> chn_g1/sram/addr0[4]
         0.082 ns  Accumulator recursion: core/lanes[5].lane_unit/buffer/entry[17].stored[18]$_DFF_P_/Q -> core/lanes[5].lane_unit/accumulator.backward_partial[1]$_DFFE_PP_/SCD
         0.095 ns  Multiplier stages: demap.quadrature_multiplier/compressed_carry[25]$_DFF_P_/Q -> demap.in_phase_multiplier/rounded[4]$_DFF_P_/SCD
         0.106 ns  Read and write networks: core/lanes[6].lane_unit/variable_nodes.payload_byte[0]$_DFFE_PP_/Q -> core/write_network.source[20]$_SDFF_PN1_/SCD
         0.101 ns  Window buffers: core/lanes[1].lane_unit/accumulator.parity_apriori[1]$_SDFFCE_PP1P_/Q -> core/lanes[0].lane_unit/buffer/entry[22].stored[19]$_DFF_P_/SCD
         0.105 ns  Input ports: sym_scale[6] -> symbol_input.buffer_scale[24]$_DFFE_PN0P_/D
         0.069 ns  Other register paths: demap.scale_word[8]$_DFFE_PP_/Q -> sequencer.channel_free$_DFFE_PN1P_/SCD

At ss the binding class is "Input ports" at +1.016 ns, then the
accumulator recursion at +1.381 ns. The half-cycle read path (dout1 through
the bank select to the capture register) has +1.762 ns left. At ff the
least hold slack is in "Write data into the macros" (+0.064 ns).

Worst setup path of clk at ss (from ``timing/func/ss_100C_1v60/setup.rpt``)::

    Startpoint: sym_first (input port clocked by clk)
    Endpoint: symbol_input.sym_ready$_DFF_PN0_
              (rising edge-triggered flip-flop clocked by clk)
                                           13.8494   data arrival time
                                 -0.3750   15.5240   clock uncertainty
                                 -0.6587   14.8653   library setup time
                                           14.8653   data required time
                                          -13.8494   data arrival time
                                            1.0159   slack (MET)

Worst hold path of clk at ff (from ``timing/func/ff_n40C_1v95/hold.rpt``)::

    Startpoint: demap.in_phase_metrics/amplitude_llr[3]$_SDFF_PP0_
                (rising edge-triggered flip-flop clocked by clk)
    Endpoint: chn_g0/sram (falling edge-triggered flip-flop clocked by clk)
                                            1.6302   data arrival time
                                  0.0500    1.6219   clock uncertainty
                                 -0.0560    1.5659   library hold time
                                            1.5659   data required time
                                           -1.6302   data arrival time
                                            0.0643   slack (MET)

The least slack of any kind is shift removal at ss, +0.036 ns, from
``rst_n`` to ``demap.chn_write_address[2]$_DFFE_PN0P_/RESET_B``.

The release check
-----------------

``runs/signoff.csv`` from clean-5 was committed as f955d82 and pulled into
the clone, and the release check ran there on clean-5's databases, in a
sign-off folder of its own, from 19:59 to 20:35::

    signoff run signoff/jalap_fec.toml --release --out build/signoff/release -j 12

It ended::

    SIGNOFF PASS jalap_fec: 30 passed; not applicable: frozen, rebuilt, levels, faults

with ``release: true`` in its report, nothing open, the pending list without
a row, both goals met (burst cycles 6,886 against at most 7,800; die area
5.0394e+06 against at most 5.04e+06 um2) and all 14 recorded figures equal
to the record (16 of 16 record items). Notes that the run printed: the
macros are black boxes in LVS and DRC (the kit's SRAM), DRC did not check
density, and IR drop is static with ideal supplies over the 207 met5 pin
shapes of each net.

Hand-off views
--------------

``make handoff`` ran in the same clone on clean-5's databases and the
record run's extraction (19:39 to 19:43, before the pull of f955d82, which
changed only ``runs/``). It wrote the GDS, the LEF abstract, the Liberty
views for ss, tt and ff (one session each), the netlist, the SPEF of each
corner and the SDC of each mode, and read each SDC back in a plain session:
224 port delays in func and 226 in shift agreed to 0.1 ps, and the read of
``constraints/func.sdc`` failed as it must. ``scripts/clock_insertion.tcl``
(one session a corner) and ``scripts/port_timing.tcl`` then gave the
integration notes' tables from those views.
