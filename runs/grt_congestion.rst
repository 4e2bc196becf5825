Global route overflow and repair at global route
================================================

With the tree fixed, global routing on met1 to met4 with adjustments of
0.45, 0.3, 0.1 and 0.1 finished with congestion::

    met2            544190        142144           26.12%             0 /  5 / 84
    met3            549573         92963           16.92%             2 /  0 / 33
    Total          1926611        386823           20.08%             3 /  7 / 125

Usage is only a fifth of the resources, so the overflow is local. The
congestion report puts it along the north edge of the channel pair
(y 1,100 to 1,200 um, x 1,300 to 1,900 um), where ``chn_g1`` turns its
dout1 pins to the north lanes, and along the dout1 edges of the symbol
pair. The estimate at placement had shown 4.

``repair_design`` inside ``global_route -start_incremental`` then ran for
over 25 minutes without finishing its first pass, and we stopped the run.

We tried lower adjustments on the same tree database (0.3, 0.15, 0.05 and
0.05), which took 7 minutes in place of 10:

=================  ===============  ===============
Figure             0.45/0.3/0.1     0.3/0.15/0.05
=================  ===============  ===============
Total overflow     125              92
met2 overflow      84               45
Total usage        20.1%            17.0%
=================  ===============  ===============

The flow now uses the lower adjustments, and the global-route stage
reports timing without repairing it, since the tree stage leaves setup and
hold met. The remaining overflow is left to the detailed router. Spreading
the logic at the channel pair's north edge (a soft blockage or a lower
density there) has not been tried.

The next run (route-1) routed globally with the lower adjustments in 6
minutes, again with an overflow of 92. Antenna repair then found 755
violations, inserted 433 jumpers on 355 nets, found 436 left and inserted
2,235 diodes. Its incremental routes after the diodes took over half an
hour and then stopped::

    [WARNING GRT-0243] Unable to repair antennas on net with diodes.
    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

The incremental router refuses the overflow that the first global route
was allowed to keep. ``repair_antennas`` now takes ``-allow_congestion``
as well (route-2). Whether 2,235 diodes at a ratio margin of 30 are needed
is open, and the repair after detailed routing will show how many nets
still break the rule.
