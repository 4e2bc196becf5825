Jalap-FEC integration notes
===========================

The hub demodulator carries four copies of this block, one per carrier
group. Each copy is a hard block with its own clock trees, power grid and ten
SRAM macros. Its ports and registers are described in the Jalap-FEC
interface document, and its memories in the Jalap-FEC memory map.

Every figure below comes from the final database of run clean-2 (commit
2a93779, SIGNOFF PASS) and the parasitics of that run's sign-off extraction,
unless another source is named. The figures will be replaced from the
release run. ``make handoff`` writes the views, and the scripts named in each
section give the figures again from any database.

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

Signals use met1 to met4 inside the block, and the abstract blocks met4 and
met5 over the whole outline, so the parent routes nothing over the block.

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

Static IR drop was signed off at 0.040% (0.723 mV) on VPWR and 0.027%
(0.489 mV) on VGND, at 121.2 mW (tt, the testbench's workload activity, each
macro at 5 mW). That figure holds every one of the 69 met5 pins of each net
at an ideal supply along its whole length, so it covers the block's own grid
below met5 only. Fed from its two ends, each strap adds its own drop. As an
estimate, with the load spread evenly along the straps, 67 mA per rail gives
0.98 mA a strap, and a 2,650 um strap of 1.6 um at 0.0285 ohm/sq has
47.2 ohm, so the middle of a strap sits I R / 8 = 5.8 mV (0.32% of 1.8 V)
below its ends. Fed from one end only, the figure is four times larger
(1.3%). Because the drops of the levels add, the parent must join every
strap at both ends and keep its own drop to the block's edge within what is
left of the specification's 3% per rail.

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
without the 5% derates, and include the pin's own wire to the first buffer
(about 0.55 ns for clk at ss).

=====  ======  =========  ======  =====  =======
Clock  Corner  Sinks      Least   Mean   Largest
=====  ======  =========  ======  =====  =======
clk    ss      registers  4.377   5.175  5.801
clk    ss      macros     4.995   5.317  5.630
clk    tt      registers  2.432   2.872  3.217
clk    tt      macros     2.786   2.972  3.156
clk    ff      registers  1.609   1.902  2.131
clk    ff      macros     1.849   1.970  2.089
pclk   ss      registers  1.531   1.569  1.644
pclk   tt      registers  0.863   0.887  0.941
pclk   ff      registers  0.569   0.587  0.622
=====  ======  =========  ======  =====  =======

There are 9,494 clk registers, 20 macro clock pins and 182 pclk registers.
The least and largest register figures equal the ``min_clock_tree_path``
and ``max_clock_tree_path`` values of the clock pins in each Liberty view.
The clock pins load the parent's driver with 179 fF (clk) and 128 fF (pclk)
at ss. The figures come from ``scripts/clock_insertion.tcl``, one session
for each corner, on the database named by FINAL_ODB with the hand-off SPEF::

    CORNER=slow FINAL_ODB=build/flow/6_final.odb openroad -no_init -exit scripts/clock_insertion.tcl

Port timing
-----------

Every output comes straight from a register, and no input reaches an output
without one. The Liberty views give each port's timing against its clock pin
with the tree included: clock-to-output arcs start at the clock pin, and
setup and hold arcs are measured there. We checked this at ss with the
derates off: the setup and hold arcs of ``dec_ready`` and ``apb_psel`` equal
the block's flat timing to 0.1 ps, and a parent timer reading the view puts
``dec_valid`` 7.57 ns after the clk pin, of which 5.18 ns is the tree. The
table gives the range over each group's pins in ns, for outputs at the
10 fF load used in sign-off.

=================  =====  ======  ================  ================  ================
Ports              Clock  Arc     ss                tt                ff
=================  =====  ======  ================  ================  ================
``sym_*`` inputs   clk    setup   -3.091 to -0.201  -1.833 to -0.352  -1.226 to -0.323
``sym_*`` inputs   clk    hold    2.570 to 3.749    1.578 to 2.152    1.077 to 1.439
``sym_ready``      clk    output  6.671 to 6.719    3.642 to 3.695    2.402 to 2.434
``dec_ready``      clk    setup   -0.476 to -0.445  -0.478 to -0.424  -0.413 to -0.408
``dec_ready``      clk    hold    2.998 to 3.434    1.793 to 1.977    1.238 to 1.335
``dec_*`` outputs  clk    output  6.736 to 7.498    3.641 to 4.106    2.391 to 2.686
``apb_*`` inputs   pclk   setup   -0.593 to 2.495   -0.402 to 1.213   -0.290 to 0.716
``apb_*`` inputs   pclk   hold    -0.685 to 0.732   -0.276 to 0.470   -0.151 to 0.325
``apb_*`` outputs  pclk   output  2.715 to 2.964    1.483 to 1.608    0.976 to 1.054
=================  =====  ======  ================  ================  ================

``scripts/port_timing.tcl`` lists these groups, the scan and reset pins and
the clock pins' tree figures at all three corners, from the views in
``build/handoff/``.

Note these points on the views:

- The arcs carry no on-chip variation derate. The parent applies its own,
  which then acts on the block's tree as it does on its own cells.
- A parent timer adds each output pin's capacitance (0.115 pF on
  ``dec_valid`` and 0.131 pF on ``dec_last``, the block's own wire to the
  pin) to the load that it looks up in the arc. In a probe at ss with
  10 fF this read ``dec_valid`` 53 ps and ``apb_pready`` 107 ps later than
  the block's flat timing, which is pessimistic for setup and optimistic for
  hold by that much.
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
onto the clock port. At ss the reference register of clk arrives 5.433 ns after the pin
late and 4.916 ns early, 1.05 and 0.95 times the mean register arrival of
5.175 ns, and that of pclk at 1.647 and 1.490 ns. So the numbers are the
specification's budgets shifted by those arrivals:

=================  ======  ============  ==========  ==========
Ports              Clock   Budget        -max        -min
=================  ======  ============  ==========  ==========
``sym_*`` inputs   clk     5.6           11.0332     4.9158
``sym_ready``      clk     5.6           0.1668      -4.9158
``dec_ready``      clk     5.0           10.4332     4.9158
``dec_*`` outputs  clk     5.0           -0.4332     -4.9158
``apb_*`` inputs   pclk    12.5          14.1469     1.4901
``apb_*`` outputs  pclk    12.5          10.8531     -1.4901
=================  ======  ============  ==========  ==========

An input delay is the budget plus the arrival, and an output delay the budget
less it. The scan ports get their chain's clock in the same way, with 5.0 ns
in func and 16.0 ns in shift, and in shift the reset pins get 16.0 ns. The
numbers hold at ss only. At tt and ff the mean arrival is 2.872 and
1.902 ns, so a parent that times the block's ports at those corners uses the
views, or shifts the budgets by those figures.

``make handoff`` reads each written SDC back in a session that has only the
netlist, the kit's Liberty, the SRAM view, the slow SPEF and that file. The
file must not mention the sign-off installation or any inner pin, read_sdc
must give no warning, and the arrival at every input and the required time
at every output must equal those of the session with the project's
constraints to 0.1 ps (224 port delays in func, 226 in shift on clean-2; the
unread inputs and the constant outputs have no path and are not compared).
The same read of the project's own func.sdc must fail, and does. An SDC with
one input delay moved by 10 ps also failed.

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
``scan_out[7:0]``: chains 0 to 6 hold clk flops (1,352 to 1,357 each) and
chain 7 the 182 pclk flops, so no chain mixes the two clocks. Each chain's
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

Macro estimates
---------------

The SRAM has a typical Liberty view only, so the sign-off timing at ss and ff
uses it with a 10% derate on its delays, and every figure through a macro is
an estimate. This holds for the block's read paths, which pass through the
macros, and for its sign-off slack. The macros' clock pin figures above are
arrivals at the macros and do not rest on their view.
