Lane regions at placement
=========================

The placer left the south channel and the east half of the band nearly
empty and packed the lanes into the north channel and the west of the band
(runs/layout.png). Global route after the tree then overflowed at the north
edge of the channel pair, where ``chn_g1`` turns its dout1 pins to the north
lanes. Run place-lanes-1 tried to follow the plan's floorplan instead, with
lanes 0 to 3 held to the south side of the band and lanes 4 to 7 to the
north side.

We gave each lane group an inclusive region and a group holding its lanes'
cells (16,958 and 16,968 cells), ahead of global placement on the same grid
database as place-1. Each region runs from the west edge of ``chn_g0`` to
60 um short of the core's east edge, over its own channel and its own half
of the east end. A strip 96 um tall is left across the middle of the east
end for the networks and address streams. Everything else in flow/place.tcl
was unchanged, and a copy of the tree and global-route stages (without
antenna repair) followed it.

Two first attempts did not reach a placed database:

* Regions over the channels alone held the lanes at 80% of the free area,
  against a placement density of 0.60, so we stopped that run and widened
  them to the east end.
* The placer takes only the bounding box of a region, so a region of two
  boxes (channel plus east end) let it put 1,129 south and 1,207 north lane
  cells over the channel pair. With one box the placement was the same,
  and the detailed placer stopped on a lane cell at the region's corner::

      [ERROR DPL-0017] cannot place instance core/lanes\[2\].lane_unit/buffer/_1849_.

  We therefore removed the groups and regions after global placement and
  legalized without them. The lane cells stayed where the regions had put
  them (largest move 173 um).

The placement follows the plan's picture (place_lane_regions.png), but the
lanes now stand on both sides of the channel pair. Every lane exchanges
messages with every storage lane through the networks, and the backward
check index goes to all eight window buffers, so these wires now cross the
channel pair. The macros block the lower layers, and the estimate overflowed
over them::

    met1            491832        177415           36.07%             4 /  1 / 1100
    met2            511538        176782           34.56%             1 /  5 / 1578
    Total          1900490        533293           28.06%             6 /  9 / 2762

Of the 2,762, the congestion report puts 2,378 over ``chn_g0`` and
``chn_g1`` and 294 along their north edges. The placer's own congestion
estimate had shown the same, since it inflated the cells by 37% against 2%
in place-1. The worst setup path at placement runs from
the backward check index in the core to the window buffer of lane 5::

    20    0.325    1.393    2.040    6.445 ^ core/lanes[5].lane_unit/buffer/place4577/X (sky130_fd_sc_hd__buf_4)
    51    0.528    0.856    1.174    7.619 v core/lanes[5].lane_unit/buffer/_1836_/Y (sky130_fd_sc_hd__inv_8)
    27    0.297    0.635    1.421    9.040 v core/lanes[5].lane_unit/buffer/place3914/X (sky130_fd_sc_hd__buf_4)
                                    -0.802   slack (VIOLATED)

=====================================  ===================  ===================
Figure                                 Before               place-lanes-1
=====================================  ===================  ===================
Legalized HPWL                         1,621,074 um         2,855,454 um
Estimate overflow                      6                    2,762
Estimate wirelength                    2,846,677 um         4,652,980 um
Where the estimate overflows           north edge of        over the channel
                                       ``chn_g1`` (6)       pair (2,378)
Setup WNS (ss, ideal clocks)           +1.63 ns             -0.80 ns
Setup TNS                              0.00                 -26.30
Slew violators in the summary          94                   224
Design area after placement            2,378,184 um2 (48%)  2,392,079 um2 (48%)
Setup WNS after the tree               +0.60 ns             +0.06 ns
Hold WNS after the tree                +0.05 ns             +0.05 ns
=====================================  ===================  ===================

The estimates use the adjustments of flow/route_estimate.tcl (0.45, 0.35,
0.1 and 0.1). The placement figures before are those of place-1, and the
estimate was run again on its database for this table, giving 6 rather than
the 4 of its first estimate. The tree figures before are those of route-1.
The tree stage recovered setup to +0.06 ns and inserted 1,014 hold buffers,
but the lanes' cross-band wires are the lasting cost.

We do not adopt the regions. The lanes want to stay together around the
networks, so the overflow at ``chn_g1`` should be treated where it is, with
a soft blockage or a lower density along the channel pair's north edge, or
with the networks and address streams held between the lane groups while
the lanes stay free.

For reference, the lines tried, in flow/place.tcl before global placement::

    proc lane_region {name lanes west south east north} {
        global block
        set region [odb::dbRegion_create $block $name]
        $region setRegionType INCLUSIVE
        odb::dbBox_create $region $west $south $east $north
        set group [odb::dbGroup_create $region $name]
        foreach inst [$block getInsts] {
            if {[regexp {^core/lanes\\\[(\d)\\\]\.} [$inst getName] -> lane] && $lane in $lanes} {
                $group addInst $inst
            }
        }
    }

    set channel_box [[dict get $sram_insts chn_g0] getBBox]
    set channel_west [$channel_box xMin]
    set band_east [expr {[[$block getCoreArea] xMax] - [ord::microns_to_dbu 60]}]
    set band_middle [expr {([$channel_box yMin] + [$channel_box yMax]) / 2}]
    set network_half [ord::microns_to_dbu 48]
    lane_region south_lanes {0 1 2 3} $channel_west [[[dict get $sram_insts edg0_lo] getBBox] yMax] \
        $band_east [expr {$band_middle - $network_half}]
    lane_region north_lanes {4 5 6 7} $channel_west [expr {$band_middle + $network_half}] \
        $band_east [[[dict get $sram_insts edg1_lo] getBBox] yMin]

and after ``global_placement``, since the detailed placer stops on them::

    foreach group [$block getGroups] {
        set region [$group getRegion]
        foreach inst [$group getInsts] {
            $group removeInst $inst
        }
        odb::dbGroup_destroy $group
        odb::dbRegion_destroy $region
    }

What was not checked:

* Global route after the tree (0.3, 0.15, 0.05 and 0.05) gave no figure.
  Its first 50 extra iterations took about 20 minutes, against 6 for
  route-1, and the router then took the non-default rule off
  ``clknet_0_clk`` (GRT-0273) and began another 50. We stopped it there, so
  there is no overflow to set against route-1's 92.
* The DPL-0017 stop was not traced further. Exclusive regions, which would
  also keep repair and tree buffers out of the channels, were not tried.
* Lanes held to their own channel one lane at a time, and the networks held
  between the lane groups, were not tried.
