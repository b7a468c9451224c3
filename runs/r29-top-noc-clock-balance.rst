R29: the top with noc_clk balanced at its port registers
========================================================

R29 takes R26's top from its clock tree to GDS again, with the NoC clock's units balanced where
sign-off measures them. The slice is R22's, and synthesis, scan, floorplan, power, global
placement, the stitch and detailed placement are R23's and R26's (their stamps match, so they
did not run again). Every stage ran with 8 threads (``make THREADS=8 -o dhe_slice-views -o
dhe_slice-finish dhe-views dhe-image_routed``): the clock tree from commit ``f9464ad``, the global
and detailed route from ``41f35f0``, and the eco, finish and views stages from ``a9a59bd``. The
files that these stages read are the same at the three commits. R28, a first form without the
enable sources' lead (below), ran from ``0016867`` and was stopped in its detailed route.

The cause in R26
----------------

Sign-off's ``clocks`` check on R26 put noc_clk's port registers 95.4 ps from the mean of its
registers at SS, against 5% of the period (35.7 ps). Its clock arrivals, grouped by the register
slice's gate copies, show each copy's registers within 3 ps of each other, and the copies
themselves spread (SS, sign-off's sink arrivals, mean of all noc_clk registers 575.2 ps)::

    gate copy                     registers  mean (ps)   x (um)
    u_out_gate/icg                79         668.9       558 to 580
    u_skid_gate/icg_leaf_8        187        633.6       496 to 557
    u_out_gate/icg_leaf_8         189        618.8       496 to 557
    u_skid_gate/icg               81         617.3       557 to 581
    u_skid_gate/icg_leaf_6        54         603.7       416 to 434
    u_out_gate/icg_leaf_7         191        597.2       433 to 494
    u_out_gate/icg_leaf_6         54         587.5       416 to 433
    u_skid_gate/icg_leaf_7        191        586.8       433 to 494

The clock stage had balanced every unit to within 564.8 to 587.0 ps on placement estimates. The
copies' delay chains, 13 to 17 ``BUFx2`` each, had been inserted at the gates, in the slice's
crowded rows under the north edge (y 205 to 212 um), and legalized apart: the capture chain of
``skid_data[86]`` ran 22 to 50 ps a buffer on 2 to 5.5 fF of wire, where the FIFO entries'
chains inside the spine ran 17 to 24 ps on under 1 fF. The same lateness made the NoC inputs'
hold misses (R26's record), since an input's hold is measured from the port budget's reference,
the register nearest the mean.

Of the 73 clock pins over the slew limit at TT (150.9 ps), 25 are the FIFO's write words, 33 the
fill lanes' registers, 12 the requantizer's and 3 the ingress's. The write words are
free registers of noc_clk, spread along the whole spine (x 17 to 575 um), and R26 hung all 557
free NoC registers on one buffer, whose tree's leaf clusters spanned up to 70 um.

What changed against R26
------------------------

=======================================  =========================================================
Change                                   Reason
=======================================  =========================================================
A delay chain for a pin within 12 um of  the chains in the north rows were legalized apart (above)
the spine's edge goes 8 um from the
spine's middle on the pin's side
(``0016867``)
noc_clk's free registers hang on a line  one buffer for all of them left the write words' leaf
along the spine with a buffer for each   clusters up to 70 um wide
leaf's share, as a wide gate's
registers do (``0016867``)
The hold repair on the global routes     the reference register is chosen when the SDC is read
reads the SDC again after the global
routes are estimated (``0016867``)
The free NoC registers that launch a     with the register slice's units at the mean, R28's clock
gate's enable, and lie on no port path,  stage left the skid gate's enable at -138.2 ps after its
are balanced 100 ps ahead of noc_clk's   repair (R26: -67.2 ps), since each gate stands ahead of
target (``f9464ad``)                     its registers by its own delay and the tree below it
=======================================  =========================================================

R28, the first form
-------------------

R28 ran the first three changes. Its clock stage put every NoC unit within 551.7 to 598.6 ps at
SS on placement estimates (R26: 520.0 to 708.1 ps), but the register slice's gate enables, which
R26 had met late, now missed by up to 138.2 ps after the stage's repair. From
``build/dhe/reports/clock_tree.rpt`` and ``global_route.rpt`` of R28::

    legalized            slow noc_clk registers  5695  arrival mean  569.7 ps  from  551.7 to  598.6 ps
    legalized            slow setup WNS   -138.2 ps  TNS     -1578.7 ps  hold WNS    10.5 ps  TNS       0.0 ps
    hold buffers        443
    hold repaired        slow setup WNS   -142.4 ps  TNS     -8049.0 ps  hold WNS    10.9 ps  TNS       0.0 ps
    hold repaired        fast setup WNS    108.2 ps  TNS         0.0 ps  hold WNS    -2.9 ps  TNS      -8.4 ps

Hold on the global routes came out at +10.9 ps at SS and -2.9 ps at FF before the 443 buffers'
incremental route was timed again (R26: -24.7 and -45.5 ps before its repair), so the balance
had taken the NoC inputs' misses at their cause. The worst paths were the eight gate copies'
enables, launched by the FIFO's take (``take = noc_reset_n_local && !drain_seen &&
!write_full``) from the reset, drain and read pointer synchronizers and the write counts. R28
was stopped halfway through its detailed route's first pass, and R29 added the lead.

Clock tree and global route
---------------------------

The clock stage found the 15 enable sources and hung them apart::

    Clocking 15 free NoC registers that launch gate enables ahead: even_written[0..2],
      odd_written[0..2], packet_start, u_drain_sync/q, u_noc_reset_sync/q, u_read_pointer_sync/q[0..5]
    Hung 542 free NoC registers on 10 leaf buffers
    Hung 15 lead NoC registers on 3 leaf buffers
    noc_clk balance: latest unit clock_part_30_buffer/A at 601.1 ps, target 601.1 ps
    noc_clk balance round 3: 101 units from 505.5 to 612.6 ps, target 601.1 ps, buffer 17.9 ps, 0 buffers added

(names shortened). From ``build/dhe/reports/clock_tree.rpt`` and ``global_route.rpt``::

    legalized            slow noc_clk registers  5695  arrival mean  605.6 ps  from  504.9 to  624.2 ps
    legalized            fast noc_clk registers  5695  arrival mean  380.5 ps  from  320.0 to  399.8 ps
    legalized            slow setup WNS    -99.4 ps  TNS      -990.2 ps  hold WNS    12.2 ps  TNS       0.0 ps
    legalized            fast setup WNS     57.6 ps  TNS         0.0 ps  hold WNS     5.6 ps  TNS       0.0 ps
    hold buffers        7656
    overflowing gcells  17
    noc_clk chain buffers removed 2
    before hold repair   slow setup WNS    -60.9 ps  TNS     -5818.3 ps  hold WNS    -4.4 ps  TNS      -4.4 ps
    before hold repair   fast setup WNS    109.8 ps  TNS         0.0 ps  hold WNS    -8.1 ps  TNS     -56.2 ps
    hold buffers        533
    overflowing gcells  0 after hold repair
    hold repaired        slow setup WNS    -50.8 ps  TNS     -5427.9 ps  hold WNS    -4.8 ps  TNS      -4.8 ps
    hold repaired        fast setup WNS    110.0 ps  TNS         0.0 ps  hold WNS    -8.6 ps  TNS    -176.0 ps

The lead units stand about 100 ps ahead (from 504.9 ps). The skid gate's enable read -62.7 ps
after the clock stage's repair (R28: -138.2 ps), and the worst ``clk`` path was the ingress's
configuration gate copy (-99.4 ps, R26 -67.1 ps), which the global routes and the eco stage's
swaps took off the list. After the hold repair on the global routes the worst path of ``clk``
was the tree mask's rows (-50.8 ps) and of ``noc_clk`` the skid gate (-30.9 ps).

=======================================  ======================  ======================
Figure (global routes, after hold        R26                     R29
repair)
=======================================  ======================  ======================
setup at SS                              -57.7 ps                -50.8 ps
hold at SS / FF before the repair        -24.7 / -45.5 ps        -4.4 / -8.1 ps
hold buffers on the global routes        938                     533
hold buffers at the tree                 7,844                   7,656
=======================================  ======================  ======================

Detailed route
--------------

The detailed route ran with 8 threads in 84 minutes (peak 9.5 GB). The violations after each of
its passes were 41,100, 8,521, 6,423, 1,189, 483, 366, 223, 163, 108, 52, 31, 18, 18, 16 (five
passes), and 15 in each of the last six (``build/dhe/reports/detail_route_drc.rpt``)::

    router violations   15

They lie on four NoC data wires. ``noc_tdata[408]`` and ``noc_tdata[423]`` drop from M7 to M6
over slice 1 at y 357.3 um, at the end of the top's M7 VDD straps, and short to VDD there (13
markers), ``noc_tdata[472]`` is too close to a VDD strap on M7 at (423.9, 355.6) um, and
``noc_tdata[223]`` meets a channel keep-out between slices 1 and 2 on M6 at (500.3, 340.0) um.
R23's route had left the same class at y 357.3 um (``noc_tdata[402]`` and ``[423]``), and R26's
route had left it clean.

The routed top (``build/dhe/dhe_routed.png``), with the NoC wires on M7 over slices 1 and 2:

.. image:: ../doc/images/dhe_routed_r29.png

Timing ECO and finish
---------------------

From ``build/dhe/reports/eco.rpt`` and ``final.rpt``::

    routed                   slow     setup WNS   -104.9 ps  TNS    -5583.9 ps  hold WNS   -45.8 ps  TNS   -614.3 ps
    routed                   fast     setup WNS     82.6 ps  TNS        0.0 ps  hold WNS   -35.8 ps  TNS   -198.6 ps
    swapped                  slow     setup WNS    -64.3 ps  TNS     -362.5 ps  hold WNS   -45.8 ps  TNS   -614.3 ps
    swapped cells       176, 0 new, moved or resized
    hold misses at 163 endpoints are left listed: the routed wires stand
    extracted                slow     setup WNS    -64.3 ps  TNS     -362.5 ps  hold WNS   -45.8 ps  TNS   -614.3 ps
    extracted                fast     setup WNS     86.0 ps  TNS        0.0 ps  hold WNS   -35.8 ps  TNS   -198.6 ps
    standard cells 105941, SLVT 19456 (18.4%)

=======================================  ======================  ======================
Figure (routed and extracted, SS)        R26                     R29
=======================================  ======================  ======================
worst ``clk`` setup                      -49.1 ps                -42.6 ps
worst ``noc_clk`` setup                  -59.8 ps                -64.3 ps
setup TNS                                -0.675 ns               -0.363 ns
hold at SS / FF                          -57.4 / -48.1 ps        -45.8 / -35.8 ps
hold TNS at SS / FF                      -5.167 / -2.321 ns      -0.614 / -0.199 ns
hold endpoints                           473                     163
router violations                        2                       15
standard cells                           106,310                 105,941
SLVT share                               18.6%                   18.4%
=======================================  ======================  ======================

``clk``'s worst paths are the step control's state from ``egr_ready`` (-42.6 ps at
``state[1]``), as in R26. ``noc_clk``'s are the register slice's gate enables: the skid gate
(-64.3 ps), its copy ``icg_leaf_8`` (-53.4 ps), the output gate (-43.1 ps) and the other copies
(-27.5 ps and less). The worst hold endpoint is the NoC port's first scan flop,
``u_noc_port/write_word[128]``, at its scan input from ``scan_in[4]`` (-45.8 ps at SS), which
every repair since R23 has left. The NoC inputs into the skid registers now miss by up to 15.4
ps at SS (R26: 57.4 ps), and ``clk``'s worst hold endpoints, the fill and result lanes'
registers and the reduction's entries, by up to 6.7 ps.
