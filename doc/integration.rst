Jalap-FEC integration notes
===========================

The hub demodulator carries four copies of this block, one per carrier
group. Each copy is a hard block with its own clock trees, power grid and ten
SRAM macros. Its ports and registers are described in the Jalap-FEC
interface document, and its memories in the Jalap-FEC memory map.

Every figure below for the 48% outline comes from the final database of
run clean-17 (SIGNOFF PASS, with its sign-off record at 333eda0), the
release run of release 1.3, and the parasitics of that run's sign-off
extraction, unless another source is named. The run's ``rtl/``, ``flow/``,
``constraints/``, ``signoff/`` and ``scripts/`` equal those of commit
c07125e. The hand-off views and their probes are clean-17's as well. The
compact outline has a section of its own (Compact outline). Release 1.0's
figures (run clean-5) are in the history of this document at commit
5e75fcb, and those of releases 1.1 and 1.2 (runs clean-15 and clean-16) at
commit b0bd98e. ``make handoff`` writes the views, and the scripts named in
each section give the figures again from any database.

Outline and pins
----------------

The block is a rectangle of 2,650.52 x 1,901.28 um, with a core of
2,630.28 x 1,879.52 um placed 10.12 um in from the west edge and 10.88 um up
from the south edge. The pins are placed by edge:

============================================  ====================================
Pins                                          Edge
============================================  ====================================
``sym_*``                                     west
``dec_*``                                     east
``apb_*``, ``scan_*``, ``test_mode``          south, at the row ends and the gaps
``clk``, ``rst_n``, ``pclk``, ``prst_n``      south, in the middle gap
============================================  ====================================

Signals use met1 to met4 inside the block. The abstract blocks every layer
from the south edge up to y = 1,890.64 um, so the parent routes nothing over
the block except in the strip of 10.64 um along the north edge, above the
core, where the block has no shapes.

Power grid at the boundary
--------------------------

The grid is built by the flow's power grid stage. Both supplies (VPWR, VGND)
have straps on met4 and met5, and the met1 rails follow the rows.

=====  ==========  =====  ===============  ==================================  ======  ====
Layer  Direction   Width  Pitch (per net)  First strap centre                  Count   Pins
=====  ==========  =====  ===============  ==================================  ======  ====
met4   vertical    1.6    27.14            VGND 13.57, VPWR 27.14 from core x  97, 96  no
met5   horizontal  1.6    27.2             VGND 13.6, VPWR 27.2 from core y    69, 69  yes
=====  ==========  =====  ===============  ==================================  ======  ====

Sizes are in um. VPWR and VGND straps alternate, 13.57 um apart on met4 and
13.6 um apart on met5. The met4 straps stop at the macros, whose own met4
rings are reached by the met5 straps that cross them. Every met5 strap runs
the full die width, from x = 0 to x = 2,650.52 um, and is a pin of its net,
so each supply has 69 pins on met5 that reach the west and east edges.

Because met5 is the top metal of the kit, the parent cannot drop vias onto
these pins from above. It joins each strap where it meets the west or east
edge, with met5 of its own abutting the strap end, for example from vertical
met4 rings beside the block, each strap via'd to its own net. The straps were
extended to the edge for this reason (run clean-2 had them end 10.12 um
inside the edge, under the abstract's met5 obstruction).

Static IR drop was signed off at 0.032% (0.571 mV) on VPWR and 0.022%
(0.387 mV) on VGND, at 97.3 mW (tt, the testbench's workload activity, each
macro at 5 mW). That figure holds every one of the 69 met5 pins of each net
at an ideal supply along its whole length, so it covers the block's own grid
below met5 only. Fed from its two ends, each strap adds its own drop. As an
estimate, with the load spread evenly along the straps, 54.1 mA per rail
(97.3 mW at 1.8 V) gives 0.78 mA a strap, and a 2,650 um strap of 1.6 um
at 0.0285 ohm/sq has 47.2 ohm, so the middle of a strap sits I R / 8 =
4.6 mV (0.26% of 1.8 V) below its ends. Fed from one end only, the figure
is four times larger (1.0%). Because the drops of the levels add, the parent must join every
strap at both ends and keep its own drop to the block's edge within what is
left of the specification's 3% per rail.

Power
-----

Each copy draws 97.32 mW at tt on the testbench's workload (the sign-off
run's figure, activity from the RTL simulation of the workload, each macro
at the specification's 5 mW on top of its Liberty power), so the four
copies of the line card draw about 389 mW. Of the 97.32 mW, the macros take
58.01 mW (50.00 by the specification's count and 8.01 from their Liberty
views, with their port clock gates stopping idle ports), the clock network
16.26 mW, the registers 12.49 mW and other logic 10.55 mW. Leakage is
0.10 mW at tt. Glitch power is left out, since the activity comes from a
simulation without cell delays, and the macro figures are estimates. The
groups by cell and cause are in the power recovery record of the runs.

Clocks
------

=====  =======  ==========================================================
Clock  Period   Ports timed against it
=====  =======  ==========================================================
clk    12.5 ns  ``sym_*`` (5.6 ns each way), ``dec_*`` (5.0 ns each way)
pclk   25 ns    ``apb_*`` (12.5 ns each way)
=====  =======  ==========================================================

clk is the demodulator's 160 MHz sample clock divided by two outside the
block, so the parent must deliver the divided clock (or its phase) to the
``clk`` pin and time the symbol and decoded streams against it. pclk is
asynchronous to clk, and the block handles every crossing between them. In
scan shift both clocks run at 40 ns.

Insertion delay
~~~~~~~~~~~~~~~

The parent balances its own tree against the block's insertion delay from
each clock pin to the block's registers and to the macros' clock pins
(``clk0``, ``clk1``). Figures are in ns, from an ideal edge at the pin
without the 5% derates, and include the pin's own wire to its first
buffers (for clk, three root buffers beside the pin, one for each branch).

=====  ======  =========  ======  =====  =======
Clock  Corner  Sinks      Least   Mean   Largest
=====  ======  =========  ======  =====  =======
clk    ss      registers  3.365   4.063  4.788
clk    ss      macros     4.130   4.601  5.087
clk    tt      registers  1.871   2.266  2.730
clk    tt      macros     2.351   2.612  2.877
clk    ff      registers  1.239   1.493  1.801
clk    ff      macros     1.571   1.727  1.889
pclk   ss      registers  1.370   1.430  1.578
pclk   tt      registers  0.785   0.821  0.909
pclk   ff      registers  0.533   0.558  0.615
=====  ======  =========  ======  =====  =======

There are 9,495 clk registers, 20 macro clock pins and 183 pclk registers.
In each Liberty view, the ``min_clock_tree_path`` value of a clock pin
equals the least register figure, and its ``max_clock_tree_path`` value the
largest over registers and macro clock pins (for clk, a macro's at every
corner). The macros' clock pins sit behind their port clock gates, so
their figures include the gate's delay. The largest register figure at ss,
4.788 ns, is the edge bank 0 write data register
(``core/edge_write_data_0``), 0.72 ns after the mean, and the clk reset
synchronizer's second stage follows at 4.765 ns. The views give the clock
pins a capacitance of 27.0 fF (clk) and 9.2 fF (pclk) at ss. The figures
come from ``scripts/clock_insertion.tcl``, one session for each corner, on
the database named by FINAL_ODB with the hand-off SPEF::

    CORNER=slow FINAL_ODB=build/flow/6_final.odb openroad -no_init -exit scripts/clock_insertion.tcl

Port timing
-----------

Every output comes straight from a register, and no input reaches an output
without one. The Liberty views give each port's timing against its clock pin
with the tree included: clock-to-output arcs start at the clock pin, and
setup and hold arcs are measured there. The views are written with no load
on the outputs, since the parent adds its own. ``scripts/view_probe.tcl``,
which ``make handoff`` runs on each view in a session of its own, reads the
view in a parent session and compares it with the block's flat timing on the
netlist and SPEF, derates off. On the views of run clean-17 the setup and
hold arcs of ``dec_ready``, ``apb_psel`` and ``sym_valid`` and the
clock-to-output arcs of ``dec_valid``, ``dec_last``, ``apb_pready`` and
``sym_ready`` agree with flat timing within 0.4 ps at every corner. The
views of clean-15 (release 1.1) had carried sign-off's 10 fF on every
output, so a parent read ``dec_valid`` 53 ps and ``apb_pready`` 105 ps late
at ss. The table gives the range over each group's pins in ns, for
outputs at 10 fF of the parent's plus the pin's own capacitance.

=================  =====  ======  ================  ================  ================
Ports              Clock  Arc     ss                tt                ff
=================  =====  ======  ================  ================  ================
``sym_*`` inputs   clk    setup   -2.832 to 0.713   -1.683 to 0.062   -1.162 to -0.059
``sym_*`` inputs   clk    hold    1.539 to 2.939    1.056 to 1.729    0.735 to 1.187
``sym_ready``      clk    output  5.172 to 5.204    2.866 to 2.908    1.903 to 1.924
``dec_ready``      clk    setup   0.290 to 0.857    -0.021 to 0.244   -0.090 to 0.028
``dec_ready``      clk    hold    2.340 to 2.690    1.476 to 1.651    1.019 to 1.116
``dec_*`` outputs  clk    output  6.010 to 6.484    3.325 to 3.619    2.178 to 2.375
``apb_*`` inputs   pclk   setup   -0.472 to 2.784   -0.344 to 1.278   -0.268 to 0.733
``apb_*`` inputs   pclk   hold    -0.718 to 0.620   -0.270 to 0.414   -0.117 to 0.303
``apb_*`` outputs  pclk   output  2.580 to 2.845    1.413 to 1.545    0.938 to 1.023
=================  =====  ======  ================  ================  ================

``scripts/port_timing.tcl`` lists these groups, the scan and reset pins and
the clock pins' tree figures at all three corners, from the views in
``build/handoff/``.

Note these points on the views:

- The arcs carry no on-chip variation derate. The parent applies its own,
  which then acts on the block's tree as it does on its own cells.
- A parent timer adds each output pin's capacitance (the block's own wire
  to the pin, 99.4 fF on ``dec_valid`` at ss) to the load that it looks up
  in the arc, which is right. At 10 fF of the parent's the view then reads
  ``dec_valid`` within 3.9 ps and ``dec_last`` within 1.9 ps of flat timing
  at ss, and every other probed output within 0.4 ps (``view_probe``
  figures of clean-17).
- The views are written in func mode. Shift is timed with the hand-off SDC
  on the netlist and SPEF.

Stand-alone SDC
~~~~~~~~~~~~~~~

The project's constraints count every port budget from the mean arrival of
the clock at the block's registers, through a procedure of the sign-off
command's installation, which a parent does not have. The hand-off SDC of
each mode (``jalap_fec.func.sdc``, ``jalap_fec.shift.sdc``) is therefore
written by ``flow/handoff_sdc.tcl`` on the final database at ss with the
sign-off SPEF, and each delay counting from a register's clock pin is moved
onto the clock port. At ss the reference register of clk arrives 4.266 ns
after the pin late and 3.860 ns early, 1.05 and 0.95 times the mean register
arrival of 4.063 ns, and that of pclk at 1.501 and 1.358 ns. So the numbers
are the specification's budgets shifted by those arrivals:

=================  ======  ============  ==========  ==========
Ports              Clock   Budget        -max        -min
=================  ======  ============  ==========  ==========
``sym_*`` inputs   clk     5.6           9.8658      3.8595
``sym_ready``      clk     5.6           1.3342      -3.8595
``dec_ready``      clk     5.0           9.2658      3.8595
``dec_*`` outputs  clk     5.0           0.7342      -3.8595
``apb_*`` inputs   pclk    12.5          14.0009     1.3579
``apb_*`` outputs  pclk    12.5          10.9991     -1.3579
=================  ======  ============  ==========  ==========

An input delay is the budget plus the arrival, and an output delay the budget
less it. The scan ports get their chain's clock in the same way, with 5.0 ns
in func and 16.0 ns in shift, and in shift the reset pins get 16.0 ns. The
numbers hold at ss only. At tt and ff the mean arrival is 2.266 and
1.493 ns, so a parent that times the block's ports at those corners uses the
views, or shifts the budgets by those figures.

``make handoff`` reads each written SDC back in a session that has only the
netlist, the kit's Liberty, the SRAM view, the slow SPEF and that file. The
file must not mention the sign-off installation or any inner pin, read_sdc
must give no warning, and the arrival at every input and the required time
at every output must equal those of the session with the project's
constraints to 0.1 ps (224 port delays in func, 226 in shift; the
unread inputs and the constant outputs have no path and are not compared).
The same read of the project's own func.sdc must fail, and does. An SDC with
one input delay moved by 10 ps also failed (a probe on the database of run
clean-2 when the check was written, not repeated on clean-17).

Resets
------

``rst_n`` resets the clk domain and ``prst_n`` the pclk domain. Both assert
asynchronously and release through two-flop synchronizers inside the block,
so the parent needs no synchronizer of its own. Each must stay low for at
least 200 ns, which covers both synchronizers and one handshake round trip
(the specification derives it). The two can be driven apart: a reset of one
domain leaves the other running, as the interface document describes. In
func the reset pins have no clock, and they are bounded to one period of
their domain. In shift they are timed like data against their domain's clock.

Test
----

``scan_en`` and ``test_mode`` must be tied or driven low in operation. In
shift both are high: every memory is deselected, the reset synchronizers are
bypassed so the reset pins control the flops, and the clock gates pass the
clock. The block has eight scan chains between ``scan_in[7:0]`` and
``scan_out[7:0]``: chains 0 to 6 hold clk flops (1,353 to 1,357 each) and
chain 7 the 183 pclk flops, so no chain mixes the two clocks. Each chain's
ports are timed against its own clock, with 5.0 ns each way in operation and
16.0 ns in shift.

Hand-off views
--------------

``make handoff`` writes these into ``build/handoff/``, where CORNER is
slow, typical or fast and MODE is func or shift:

===========================  =============================================================
File                         Contents
===========================  =============================================================
``jalap_fec.gds``            layout
``jalap_fec.lef``            abstract
``jalap_fec.CORNER.lib``     Liberty view, written in a session of its own from the func
                             constraints
``jalap_fec.v``              final netlist
``jalap_fec.CORNER.spef``    parasitics from the sign-off run's own extraction
``jalap_fec.MODE.sdc``       constraints of the mode, port delays as numbers at ss
===========================  =============================================================

The outline above is the floorplan's and is unchanged by routing.

Compact outline
---------------

The compact outline (``jalap_fec_compact``) is the same block, with the same
ports, clocks, modes and targets, in a smaller die. Its figures come from
the final database of the same run clean-17 (SIGNOFF PASS, release 1.3)
and that run's sign-off extraction. ``make handoff`` writes its views
into ``build/compact/handoff/``, under the same file names as above; the
cell is ``jalap_fec`` in both, so a parent uses one outline or the other.

Outline and pins
~~~~~~~~~~~~~~~~

The block is a rectangle of 2,364.40 x 1,697.28 um (4,013,049 um2), with a
core of 2,344.16 x 1,675.52 um placed 10.12 um in from the west edge and
10.88 um up from the south edge. The pins are on the same edges as in the
48% outline, at these positions along their edge (from the south-west
corner, in um):

============================================  ======  =====  ===================
Pins                                          Edge    Layer  Placed between
============================================  ======  =====  ===================
``sym_*`` (38)                                west    met3   423.98 and 449.14
``dec_*`` (11)                                east    met3   844.90 and 851.70
``apb_*`` (81)                                south   met2   20.93 and 122.13
``scan_in*``, ``scan_en``, ``test_mode``      south   met2   618.01 and 666.77
``scan_out*``                                 south   met2   1,697.17 and 1,703.61
``clk``, ``rst_n``, ``pclk``, ``prst_n``      south   met2   1,181.05 and 1,183.81
============================================  ======  =====  ===================

The APB pins stand two met2 tracks apart (0.92 um), against three in the
48% outline. The power grid has the same layers, widths and pitches as
above; 61 VPWR and 62 VGND straps on met5 run the full die width and are
the supply pins. As in the 48% outline, the abstract leaves a strip of
10.64 um along the north edge open.

Power and IR drop
~~~~~~~~~~~~~~~~~

Each copy draws 97.65 mW at tt on the testbench's workload, counted as
above: the macros 58.00 mW, the clock network 16.44 mW, the registers
12.48 mW and other logic 10.74 mW, with 0.10 mW of leakage. Four copies
draw about 391 mW. Static IR drop was signed off at 0.030% (0.543 mV) on
VPWR and 0.031% (0.559 mV) on VGND with the grid fed over all its met5
pins. Fed from both ends of its straps, with 0.89 mA a strap over 42.1 ohm
(2,364.40 um of 1.6 um met5), the middle of a strap sits about 4.7 mV
(0.26%) below its ends, as in the 48% outline.

Insertion delay
~~~~~~~~~~~~~~~

From ``scripts/clock_insertion.tcl`` on the compact database with its
hand-off SPEF, one session a corner, in ns from an ideal edge at the pin:

=====  ======  =========  ======  =====  =======
Clock  Corner  Sinks      Least   Mean   Largest
=====  ======  =========  ======  =====  =======
clk    ss      registers  3.312   3.745  4.315
clk    ss      macros     3.846   4.284  4.542
clk    tt      registers  1.859   2.101  2.422
clk    tt      macros     2.149   2.394  2.537
clk    ff      registers  1.229   1.387  1.586
clk    ff      macros     1.425   1.572  1.660
pclk   ss      registers  1.482   1.580  1.689
pclk   tt      registers  0.850   0.908  0.974
pclk   ff      registers  0.571   0.608  0.651
=====  ======  =========  ======  =====  =======

The clk tree is 0.32 ns shorter at ss than in the 48% outline. Its largest
register figure (4.315 ns) is at a window-buffer entry of lane 3, and the
clk reset synchronizer, which the compact outline holds to the port
registers' window, arrives at 3.852 ns.

Port timing
~~~~~~~~~~~

Setup and hold arcs and clock-to-output delays in ns at the clock pin, as
above, from the compact views of clean-17. ``view_probe`` found every
probed arc within 0.4 ps of flat timing at every corner, and outputs at
10 fF of the parent's within 0.9 ps.

=================  =====  ======  ================  ================  ================
Ports              Clock  Arc     ss                tt                ff
=================  =====  ======  ================  ================  ================
``sym_*`` inputs   clk    setup   -2.319 to 1.153   -1.373 to 0.383   -0.944 to 0.123
``sym_*`` inputs   clk    hold    1.052 to 2.450    0.752 to 1.430    0.532 to 0.972
``sym_ready``      clk    output  5.496 to 5.644    2.989 to 3.107    1.953 to 2.018
``dec_ready``      clk    setup   0.559 to 1.328    0.127 to 0.482    0.009 to 0.166
``dec_ready``      clk    hold    1.991 to 2.407    1.225 to 1.440    0.849 to 0.971
``dec_*`` outputs  clk    output  5.169 to 6.163    2.827 to 3.371    1.855 to 2.181
``apb_*`` inputs   pclk   setup   0.149 to 2.635    -0.085 to 1.197   -0.107 to 0.680
``apb_*`` inputs   pclk   hold    -0.596 to 0.767   -0.202 to 0.489   -0.082 to 0.347
``apb_*`` outputs  pclk   output  2.720 to 3.019    1.493 to 1.638    0.986 to 1.077
=================  =====  ======  ================  ================  ================

At ss the decoded outputs come 0.3 to 0.8 ns earlier than in the 48%
outline, and 0.32 ns of that comes from the shorter tree. The stand-alone SDC of
each mode is written and read back as above, against the compact outline's
own reference arrivals.

Macro estimates
---------------

The SRAM has a typical Liberty view only, so the sign-off timing at ss and ff
uses it with a 10% derate on its delays, and every figure through a macro is
an estimate. This holds for the block's read paths, which pass through the
macros, and for its sign-off slack. The macros' clock pin figures above are
arrivals at the macros and do not rest on their view.
