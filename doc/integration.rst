Jalap-FEC integration notes
===========================

The hub demodulator carries four copies of this block, one per carrier
group. Each copy is a hard block with its own clock trees, power grid and ten
SRAM macros. Its ports and registers are described in the Jalap-FEC
interface document, and its memories in the Jalap-FEC memory map.

Every figure below comes from the final database of run clean-5 (commit
2cbf419, SIGNOFF PASS, and SIGNOFF PASS in the release check at f955d82),
the release run, and the parasitics of that run's sign-off extraction,
unless another source is named. ``make handoff`` writes the views, and the
scripts named in each section give the figures again from any database.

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
(0.489 mV) on VGND, at 118.9 mW (tt, the testbench's workload activity, each
macro at 5 mW). That figure holds every one of the 69 met5 pins of each net
at an ideal supply along its whole length, so it covers the block's own grid
below met5 only. Fed from its two ends, each strap adds its own drop. As an
estimate, with the load spread evenly along the straps, 66 mA per rail gives
0.96 mA a strap, and a 2,650 um strap of 1.6 um at 0.0285 ohm/sq has
47.2 ohm, so the middle of a strap sits I R / 8 = 5.6 mV (0.31% of 1.8 V)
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
without the 5% derates, and include the pin's own wire to its first
buffers (for clk, three root buffers beside the pin, one for each branch).

=====  ======  =========  ======  =====  =======
Clock  Corner  Sinks      Least   Mean   Largest
=====  ======  =========  ======  =====  =======
clk    ss      registers  3.224   3.659  4.161
clk    ss      macros     3.544   3.866  4.183
clk    tt      registers  1.799   2.038  2.308
clk    tt      macros     2.002   2.186  2.368
clk    ff      registers  1.193   1.351  1.517
clk    ff      macros     1.334   1.453  1.570
pclk   ss      registers  1.358   1.401  1.473
pclk   tt      registers  0.776   0.803  0.854
pclk   ff      registers  0.525   0.544  0.577
=====  ======  =========  ======  =====  =======

There are 9,494 clk registers, 20 macro clock pins and 182 pclk registers.
In each Liberty view, the ``min_clock_tree_path`` value of a clock pin
equals the least register figure, and its ``max_clock_tree_path`` value the
largest over registers and macro clock pins (for clk, a macro's at every
corner). The views give the clock pins a capacitance of 33.5 fF (clk) and
9.2 fF (pclk) at ss. The figures come from ``scripts/clock_insertion.tcl``, one session
for each corner, on the database named by FINAL_ODB with the hand-off SPEF::

    CORNER=slow FINAL_ODB=build/flow/6_final.odb openroad -no_init -exit scripts/clock_insertion.tcl

Port timing
-----------

Every output comes straight from a register, and no input reaches an output
without one. The Liberty views give each port's timing against its clock pin
with the tree included: clock-to-output arcs start at the clock pin, and
setup and hold arcs are measured there. A probe on the views of run clean-2
(the earlier tree) at ss with the derates off found the setup and hold arcs
of ``dec_ready`` and ``apb_psel`` equal to the block's flat timing to
0.1 ps, and a parent timer reading the view put ``dec_valid`` 7.57 ns after
the clk pin, of which 5.18 ns was the tree; that probe was not repeated on
the release views. The table gives the range over each group's pins in ns,
for outputs at the 10 fF load used in sign-off.

=================  =====  ======  ================  ================  ================
Ports              Clock  Arc     ss                tt                ff
=================  =====  ======  ================  ================  ================
``sym_*`` inputs   clk    setup   -2.514 to 1.278   -1.463 to 0.450   -1.014 to 0.206
``sym_*`` inputs   clk    hold    1.381 to 2.624    0.945 to 1.523    0.652 to 1.039
``sym_ready``      clk    output  5.188 to 5.237    2.841 to 2.895    1.874 to 1.908
``dec_ready``      clk    setup   0.932 to 1.035    0.264 to 0.387    0.084 to 0.116
``dec_ready``      clk    hold    1.552 to 2.002    1.008 to 1.209    0.718 to 0.828
``dec_*`` outputs  clk    output  5.289 to 6.010    2.856 to 3.297    1.873 to 2.154
``apb_*`` inputs   pclk   setup   -0.431 to 2.654   -0.322 to 1.299   -0.249 to 0.760
``apb_*`` inputs   pclk   hold    -0.849 to 0.569   -0.358 to 0.389   -0.193 to 0.284
``apb_*`` outputs  pclk   output  2.546 to 2.801    1.400 to 1.525    0.934 to 1.013
=================  =====  ======  ================  ================  ================

``scripts/port_timing.tcl`` lists these groups, the scan and reset pins and
the clock pins' tree figures at all three corners, from the views in
``build/handoff/``.

Note these points on the views:

- The arcs carry no on-chip variation derate. The parent applies its own,
  which then acts on the block's tree as it does on its own cells.
- A parent timer adds each output pin's capacitance (the block's own wire
  to the pin) to the load that it looks up in the arc. In a probe on the
  views of clean-2 at ss with 10 fF (0.115 pF on ``dec_valid`` and
  0.131 pF on ``dec_last`` there) this read ``dec_valid`` 53 ps and
  ``apb_pready`` 107 ps later than the block's flat timing, which is
  pessimistic for setup and optimistic for hold by that much. The probe was
  not repeated on the release views.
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
onto the clock port. At ss the reference register of clk arrives 3.842 ns
after the pin late and 3.477 ns early, 1.05 and 0.95 times the mean register
arrival of 3.659 ns, and that of pclk at 1.471 and 1.331 ns. So the numbers
are the specification's budgets shifted by those arrivals:

=================  ======  ============  ==========  ==========
Ports              Clock   Budget        -max        -min
=================  ======  ============  ==========  ==========
``sym_*`` inputs   clk     5.6           9.4424      3.4765
``sym_ready``      clk     5.6           1.7576      -3.4765
``dec_ready``      clk     5.0           8.8424      3.4765
``dec_*`` outputs  clk     5.0           1.1576      -3.4765
``apb_*`` inputs   pclk    12.5          13.9706     1.3305
``apb_*`` outputs  pclk    12.5          11.0294     -1.3305
=================  ======  ============  ==========  ==========

An input delay is the budget plus the arrival, and an output delay the budget
less it. The scan ports get their chain's clock in the same way, with 5.0 ns
in func and 16.0 ns in shift, and in shift the reset pins get 16.0 ns. The
numbers hold at ss only. At tt and ff the mean arrival is 2.038 and
1.351 ns, so a parent that times the block's ports at those corners uses the
views, or shifts the budgets by those figures.

``make handoff`` reads each written SDC back in a session that has only the
netlist, the kit's Liberty, the SRAM view, the slow SPEF and that file. The
file must not mention the sign-off installation or any inner pin, read_sdc
must give no warning, and the arrival at every input and the required time
at every output must equal those of the session with the project's
constraints to 0.1 ps (224 port delays in func, 226 in shift; the
unread inputs and the constant outputs have no path and are not compared).
The same read of the project's own func.sdc must fail, and does. An SDC with
one input delay moved by 10 ps also failed (a probe when the check was
written, not repeated on the release database).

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
