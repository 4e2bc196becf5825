Clock wiring rule at global route
=================================

Run route-3 took placement place-2 (density 0.42) through the scan and
tree stages to global routing. Scan swapped 9,494 clk flops and 182 pclk
flops. The tree stage reported setup +0.82 ns and hold +0.02 ns at ss
(placement parasitics), with 1,239 hold buffers for 1,526 endpoints, most
of them scan data inputs on shift paths, and 2,500,170 um2 (51%).

Global routing then ran its 50 extra iterations without clearing the
overflow and began to drop the tree's non-default rule one net at a time,
each drop followed by another 50 iterations::

    [INFO GRT-0102] Start extra iteration 49/50
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_1_1_0_clk
    [INFO GRT-0102] Start extra iteration 1/50

The tree builder had given 558 clock nets a non-default rule. The run was
stopped after about eight minutes, and the same tree database was routed
globally twice with the rule removed from every net, the flow's adjustments
(0.3, 0.15, 0.05, 0.05) and signals on met1 to met4:

=====================  ===================  ===================
Figure                 clocks met3-met4     clocks met2-met4
=====================  ===================  ===================
Total overflow         0                    0
met2 usage             21.07%               21.58%
met4 usage             4.86%                3.89%
Runtime                1 min 51 s           1 min 51 s
=====================  ===================  ===================

The global-route stage (``flow/grt.tcl``) now removes the rule before
routing and keeps the clocks on met3 and met4 as planned (run route-4).
