Placement with the test ports free
==================================

The placement before this run left scan_en under case analysis during
``repair_design``, so the net from the port buffer into the 265 clock gates
was never buffered. The report read::

    core/lanes[7].lane_unit/buffer/entry[10].gate.gate/SCE    1.50    6.33   -4.83 (VIOLATED)

We now unset the case analysis on scan_en and test_mode for the repair and
set it again for the reports (flow/place.tcl). The run rebuilt synthesis,
floorplan, grid and placement from the current RTL.

=====================  ========  =========
Figure                 Before    After
=====================  ========  =========
Worst SCE slew         6.33 ns   under 1.5
Setup WNS (ss, ideal)  +1.64 ns  +1.63 ns
Setup TNS              0.00      0.00
Hold WNS               +0.15 ns  +0.14 ns
Design area            48%       48%
=====================  ========  =========

What is still open:

* 94 pins still break the 1.5 ns slew limit. The worst are the inputs of
  the address drivers of the upper rows (3.24 ns at ``edg1_hi``) and the
  unused ``din0[31:24]`` bits of ``chn_g0``. Every one of these nets is
  driven by a tie cell, which ``repair_design`` leaves alone. The fix is
  ``repair_tie_fanout`` in the placement stage, which has not been run.
* The dont-use list was added to flow/place.tcl after this run. The placed
  database holds no probe or lpflow cell, so it was kept.
