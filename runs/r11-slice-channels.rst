R11: the slice with thinned pin channels, through global and detailed route
===========================================================================

The slice RTL of R5 was taken through the back-end stages with 6 threads. Synthesis to global
route ran on commit ``acf8246``, which changes the floorplan, the power grid, the scan stitch and
the scan enable's tree against R8, and detailed route followed on the same stages. The ECO,
finish and sign-off stages were not reached.

What changed against R8
-----------------------

=============================  ==================================================================
Change                         Reason
=============================  ==================================================================
Core at 1.6:1, the             R8's feature-buffer channel overflowed at its mouth
feature-buffer channel 8 um
wider than the other three
Partial blockages hold the     a first global route of channels filled to the core's density
channels to 30% (weight,       overflowed 34,352 times over the back-to-back macros, carrying q
feature) and 20% (K, V)        store and KV bank nets between channels. At 30% in all four, 687
                               overflows stayed over K1 and V0; at 20% there, none
M6 straps at 5.4 um across     R6 dropped 2.1% at the south edge, under no M6 strap
the strip below the row
scan_en's tree built by        case analysis held scan_en constant, so repair left 12,451 pins on
repair_design                  one wire (R6's 690 ns slew)
Chains stitched gate by gate   chains stepping between clock-gate branches every few flops took
                               10,747 hold buffers, 3,700 of them on SI pins; after: 5,856
Clock-tree leaves of at most   R6's 84 ps clock slew on one leaf of 38 registers
16 sinks within 30 um
=============================  ==================================================================

Tool lines (``build/dhe_slice/reports/floorplan.rpt``, ``detail_place.rpt``, ``clock_tree.rpt``,
``global_route.rpt`` and the stage logs)::

    core                237.600 x 148.500 um (1.60:1)
    utilization         45.9%
    before setup repair      default  setup WNS    -67.6 ps  TNS     -191.1 ps
    after setup repair       default  setup WNS     22.1 ps  TNS        0.0 ps
    legalized                slow     setup WNS      6.9 ps  TNS        0.0 ps  hold WNS    21.7 ps
    legalized                fast     setup WNS    309.6 ps  TNS        0.0 ps  hold WNS     4.9 ps
    [INFO RSZ-0032] Inserted 5856 hold buffers.
    overflowing gcells  0 routed
    routed globally          slow     setup WNS    -44.9 ps  TNS     -596.4 ps  hold WNS    14.6 ps
    repaired                 slow     setup WNS     -2.9 ps  TNS       -7.8 ps  hold WNS    15.4 ps
    repaired                 fast     setup WNS    295.7 ps  TNS        0.0 ps  hold WNS     2.3 ps
    SLVT 20779 of 81999 cells (25.3%), no swap needed

.. image:: ../doc/images/dhe_slice_placed_r11.png

The strips under the macro pairs hold 61.8% to 65.8% of their area at floorplan against the plan's
60%, since the cells that left the channels went there. That miss is listed (``region_density``).

Detailed route
--------------

The router's violations fell from 35,006 after its first pass to 95 after its twentieth, at
about seven minutes a pass, and its next pass had not ended after more than an hour when this
record was written, so the stage wrote no database. The violations stayed in the strip between x = 60 and 140 um and y = 20 and
60 um (M3 spacing, end-of-line keep-outs on M2 to M4, shorts on M2 and M3). There the cells stand
dense: after the tree and the route's repair, 10 um squares of the strip hold up to 90% of their
area in cells, and 46 squares hold over 70%, most along the south edge where the port registers
meet the pins.

The timing ECO stage
--------------------

The ECO stage (``flow/scripts/eco.tcl``, between detailed route and finish) was first tried by
hand on R6's routed slice, whose database had been saved from its session under gdb. On the
extracted parasitics it resized 244 cells (setup from -96.2 to -28.7 ps at SS) and added 35 hold
buffers, then its incremental detailed route stopped with ``checkConnectivity break`` on 67 nets,
most of which the ECO had not touched, and wrote no database. A first version that let setup
repair buffer crashed in ``makeBufferedNet`` (RSZ-0075, then signal 11), so setup repair in the
stage only resizes. The stage has not run on a clean routed database yet.

A second placement
------------------

To give the strip room, the channels were held to 50% (weight, feature) and 25% (K, V) in a second
placement with 4 threads, on the same RTL, taken through the clock tree and global route. It is
the flow's setting from commit ``d500374`` on. Its tool lines::

    density/channel_u_wt0: 26.4%    density/strip_u_wt0: 61.7%
    density/channel_u_fb0: 27.5%    density/strip_u_fb0: 61.4%
    density/channel_u_k0:  12.7%    density/strip_u_k0:  60.7%
    density/channel_u_v0:  12.2%    density/strip_u_v0:  58.3%
    [INFO RSZ-0032] Inserted 6354 hold buffers.
    overflowing gcells  0 routed
    repaired                 slow     setup WNS    -10.1 ps  TNS      -39.7 ps  hold WNS    22.4 ps
    repaired                 fast     setup WNS    277.4 ps  TNS        0.0 ps  hold WNS     3.1 ps
    SLVT 20796 of 82514 cells (25.2%), no swap needed

After its global route, 23 squares of the strip hold over 70% and the densest 87%, against 46 and
90% in the first placement. Its detailed route was not run.

Diagnosis
---------

Thinning the channels cured the global route: no overflow, and setup within 10 ps after repair
where R8 read -914.2 ps. The cells that left the channels crowd the strip, three of whose four
parts stay over the plan's 60% at floorplan (``region_density``, listed), and the densest squares
along the south edge are where the router is left with violations. The tree's 5,856 to 6,354 hold
buffers add to them. The densest squares sit where the pins are packed four tracks apart, over
about 70 um of the 238 um edge.

What followed
-------------

Not done yet: the second placement's detailed route; pins spread along the south edge (a first
try at eight and twelve tracks apart stopped in pin placement, PPL-0115, since the bus groups
found no room); fewer hold buffers from a tree that balances the gated branches; and the finish,
views and a whole sign-off run of the routed slice.
