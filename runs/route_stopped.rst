Routing runs that did not finish
================================

Run route-1 took the tree database through global routing with the lowered
layer adjustments (overflow 92) and into antenna repair. Repair inserted
jumpers and diodes, and the incremental global route after it stopped::

    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.
    Error: grt.tcl, 24 GRT-0232

The incremental route after antenna repair refuses to finish with overflow
left, so ``-allow_congestion`` was added to it for route-2.

Run route-2 started at the same global route and was stopped at its 21st of
50 extra iterations, with no database written. So no run has reached
detailed routing, and there is no GDS and no sign-off verdict.

The cause of both is the same overflow at the north edge of the channel pair
and at the symbol pair's dout1 edge. The placement crowds the logic into the
north channel and the west of the band and leaves the south channel nearly
empty (``runs/layout.png``), so the next change is to the placement rather
than to the router's settings: guide lanes 0 to 3 into the south channel and
lanes 4 to 7 into the north channel, as the plan places them.

=================  ==========================  ===========
Figure             route-1                     route-2
=================  ==========================  ===========
Overflow at start  92                          92
Antenna repair     433 jumpers, 2,235 diodes   not reached
End                GRT-0232                    stopped
=================  ==========================  ===========
