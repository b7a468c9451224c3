R41: the top rebuilt with NoC pins on every eighth M7 track, routed without violations
======================================================================================

R41 rebuilds the base top from its pin stage on R37's synthesis, scan netlist, floorplan and
macros, with R37's slice, to take away R40's short of ``noc_tdata[472]`` and the setup paths
that R40's clock stage and scan stitch made. The top ran with 12 threads (``make THREADS=12 -o
dhe-macros -o dhe_slice-views -o dhe_slice-abstract -o dhe_slice-finish dhe-finish dhe-views
dhe-image_routed``): from its pin stage to its clock stage at ``65c1291``, its global route
stage again at ``f5c2088``, and from its stitch stage on at ``ba9d394``. Its placement report,
shift report and placement picture ran with 4 (``make THREADS=4 -o dhe-detail_place dhe-report
dhe-report_shift dhe-image``). ECO 1's top and ECO 2's top were not laid out again on R41
(below).

What changed
------------

=========================================  ============================================================
Change                                     Reason
=========================================  ============================================================
The NoC pins stand on every eighth M7      R40's global route put ``noc_tdata[471]``, ``[472]`` and
track, not every sixth: x 340.6 to 653.1   ``[473]`` in one gcell column over slice 1 with room for two,
um (``65c1291``)                           and ``[472]`` shorted to VDD in the detailed route. Every
                                           eighth track had routed without overflow in R40's trials
The global route and hold stages route 30  R40's one overflowing NoC wire went on to a 90-minute detailed
congestion rounds on overflow off the      route and its short. The spine, where every layer is the
spine, and stop if it stays                top's, is left to the detailed router (``f5c2088``; the first
(``flow/dhe/overflow.tcl``)                form, which stopped on any overflow, stopped R41's first
                                           global route on one spine gcell at the feature broadcast,
                                           x 898.3 um, y 201.8 um)
The clock stage takes the buffers off the  R40's reduction tree gate stood at x 777 um after detailed
enables of the clock gates that it splits  placement, 335 um east of its enable's driver; its copies
into copies, before its slew repair        stood from x 465 to 782 um, and the enable ran east through
                                           three buffers and back west through three more (-352 ps
                                           when the tree was built, -224.4 ps in the final report)
The clock stage's setup repair runs with   On R40's tree the repair took the buffers off a 750 um scan
``-skip_buffer_removal``                   link in the NoC FIFO and ended at -973.2 ps at SS, where the
                                           tree had left -352.0 ps (1.676 ns of slew at sign-off); the
                                           scan link into ``u_slice3`` fell the same way to -519.6 ps
A chain that goes on into the slices ends  R41's first clock stage (from ``65c1291``) left chains 0 and 1
on the free flop nearest its first         ending at x 50 and 104 um, linked to ``u_slice3``'s scan
slice's scan input (``ba9d394``)           inputs at x 986 um: -186.3 ps at SS on the global routes,
                                           through the slice's clock model. The long link now joins two
                                           top flops on one tree
=========================================  ============================================================

The first form's run
--------------------

The first run, from ``65c1291``, placed the top against the new pins and built its tree. The
clock stage took one buffer off the enables of its 4 split gates (the reduction tree gate was
not split on this placement), and its setup repair went from -307.2 ps to -102.3 ps at SS,
where R40's had gone from -352.0 ps to -973.2 ps. Its global route overflowed in one gcell, in
the spine at the feature broadcast, and the stage stopped there, as that form's gate was made
to; no NoC wire overflowed. With the gate moved off the spine (``f5c2088``) the global route
stage ran again and read setup -186.3 ps at SS on the scan link into ``u_slice3/scan_in[0]``
(-148.6 ps into ``scan_in[1]``), from ``g_lane[0].u_edge_fill/out_data[109]`` at x 50 um through
17 wire buffers; every other endpoint stood at -47 ps or better. That run was stopped in its
hold repair, and the stitch was changed (``ba9d394``).

The top
-------

The pin stage put the NoC pins from x 340.62 um (``noc_clk``) to 653.07 um, 0.512 um apart but
at the M7 straps (``build/dhe/logs/pins.log``). Global placement took 1,065 s, detailed placement
470 s, the clock stage 710 s, the global route stage 1,547 s (its hold repair included), the
detailed route 4,265 s (16 passes), the timing ECO stage 264 s, the finish 309 s and the views
353 s.

The stitch kept 8 free flops for the ends of chains 0 to 3 and 2 for chain 4. The clock stage
took one buffer off the split gates' enables and inserted 6,309 hold buffers. From
``build/dhe/reports/clock_tree.rpt`` and ``global_route.rpt``::

    tree built           slow setup WNS   -313.2 ps  TNS    -11168.4 ps  hold WNS  -129.5 ps  TNS  -31173.9 ps
    setup repaired       slow setup WNS    -40.9 ps  TNS      -221.8 ps  hold WNS  -129.5 ps  TNS  -31220.0 ps
    hold repaired        slow setup WNS    -37.8 ps  TNS      -199.2 ps  hold WNS    10.2 ps  TNS       0.0 ps
    hold buffers        6309
    overflowing gcells  1
    routed globally      slow setup WNS    -57.8 ps  TNS     -7959.0 ps  hold WNS   -19.3 ps  TNS    -100.9 ps
    overflowing gcells  1 after the trim
    hold buffers        1019
    overflowing gcells  0 after hold repair
    hold repaired        slow setup WNS    -57.8 ps  TNS     -8315.0 ps  hold WNS    -8.9 ps  TNS      -8.9 ps

The one overflowing gcell before the hold repair lies in the spine at (898.3, 201.8) um, on ten
nets of the feature broadcast (capacity 8, usage 10); none lies off the spine, and after the hold
repair's route none overflows. The detailed route went from 38,696 violations after its first
pass to 467 after the fourth, 2 from the ninth to the 14th, 8 after the 15th and 0 after the
16th (R40: 3 at the end, R37: 36).

The timing ECO stage swapped 127 cells. From ``build/dhe/reports/eco.rpt`` and ``final.rpt``::

    routed                   slow     setup WNS    -58.9 ps  TNS    -2883.1 ps  hold WNS   -31.8 ps  TNS    -62.1 ps
    routed                   fast     setup WNS    115.7 ps  TNS        0.0 ps  hold WNS   -19.5 ps  TNS   -452.4 ps
    swapped                  slow     setup WNS    -59.0 ps  TNS     -224.8 ps  hold WNS   -31.8 ps  TNS    -62.1 ps
    swapped                  fast     setup WNS    122.6 ps  TNS        0.0 ps  hold WNS   -19.5 ps  TNS   -453.8 ps
    swapped cells       127, 0 new, moved or resized
    hold misses at 120 endpoints are left listed: the routed wires stand
    standard cells 104877, SLVT 18719 (17.8%)

The worst setup endpoints of clk in ``final.rpt`` are R37's class: the ingress's configuration
gate copy ``u_ingress/u_config_gate/icg_leaf_7/ENA`` (-59.0 ps), the step control's state
register (-36.9 ps at ``state[1]``) and the reduction's group register (-22.2 ps). No scan link
is among them. noc_clk's worst setup is -26.1 ps, a scan input of the FIFO
(``g_entry[3].odd_word[313]``). The worst hold is ``scan_in[4]`` into the FIFO's write word
(-31.8 ps at SS), then the slices' result outputs into edge result lanes (-15.5 ps at SS).

The routed picture (``build/dhe/dhe_routed.png``) shows the NoC wires coming straight down over
slices 1 and 2, from x 340 to 653 um, to the spine.

.. image:: ../doc/images/dhe_routed_r41.png
