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
chains inside the spine ran 17 to 24 ps on about 1 fF. The same lateness made the NoC inputs'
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

R28 ran the first three changes. Its clock stage put every noc_clk register within 551.7 to
598.6 ps at SS on placement estimates (R26: 520.0 to 708.1 ps), but the register slice's gate
enables, to which R26's late copies had given more time, now missed by up to 138.2 ps after the
stage's repair. From
``build/dhe/reports/clock_tree.rpt`` and ``global_route.rpt`` of R28::

    legalized            slow noc_clk registers  5695  arrival mean  569.7 ps  from  551.7 to  598.6 ps
    legalized            slow setup WNS   -138.2 ps  TNS     -1578.7 ps  hold WNS    10.5 ps  TNS       0.0 ps
    hold buffers        443
    hold repaired        slow setup WNS   -142.4 ps  TNS     -8049.0 ps  hold WNS    10.9 ps  TNS       0.0 ps
    hold repaired        fast setup WNS    108.2 ps  TNS         0.0 ps  hold WNS    -2.9 ps  TNS      -8.4 ps

Before the hold repair on the global routes, hold stood at +2.7 ps at SS and -6.9 ps at FF
(R26: -24.7 and -45.5 ps), and after its 443 buffers at +10.9 and -2.9 ps, so the balance had
taken the NoC inputs' misses at their cause. The worst paths were the eight gate copies'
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
swaps took off the list. Before the hold repair on the global routes the worst path of ``clk``
was the tree mask's rows (-60.9 ps) and of ``noc_clk`` the skid gate (-30.9 ps).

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

Sign-off
--------

The checks of ``signoff/dhe.toml`` were run on the finished top in groups, each with its own
folder and two jobs: ``--only structure,slack,electrical,parasitics,corners``
(``build/signoff/r29_a``), ``--only clocks`` (``r29_b``), ``--only equiv,rtl,gatesim,crossings``
(``r29_c``), ``--only grid,placement,macros,power,ir`` (``r29_d``), ``--only lvs,routing,antenna``
(``r29_e``) and ``--only sdc,constrained,exceptions`` (``r29_s``). A first start of these groups,
with ``--only drc`` (``r29_f``) beside them, filled the disk when the drc check had cut 601
windows of the GDS (9.2 GB), and every group that had not ended stopped on ``No space left on
device``. Those folders were removed, and the groups but ``drc`` were started again. ``drc`` was
not run again. Shortened from their reports::

    PASS  structure, parasitics, corners, equiv, crossings, gatesim, rtl, grid, placement, macros,
          power (685.97 mW)
    OPEN  slack        setup/func/SS: -0.06428 ns, u_noc_port/u_noc_reset_sync/q$_DFF_P_/QN to
                       u_noc_port/u_pin_slice/u_skid_gate/icg/ENA; 110 of 48395 endpoints miss,
                       by 1.221 ns in all
                       hold/func/SS: -0.032919 ns, scan_in[4] to
                       u_noc_port/write_word[128]$_DFF_P_/SI; 6 of 48378 endpoints miss
                       hold/func/FF: -0.027872 ns, scan_in[4] to
                       u_noc_port/write_word[128]$_DFF_P_/SI; 78 of 48378 endpoints miss
    OPEN  electrical   slew/func/SS: 137 pins over; worst wire10299/A 0.4605 ns (at most 0.32)
    OPEN  ir           drop/VDD: 4.3971 % (at most 1.5), 30.8 mV at u_slice5 (370.728, 95.528)
                       drop/VSS: 4.6516 % (at most 1.5), 32.6 mV at u_slice7 (870.264, 95.912)
    OPEN  clocks       slew/func/TT: 93.277 ps (at most 60), u_ingress/scale_h[27]$_DFF_P_/CLK;
                       55 of 22998 pins over
                       port_skew/func/SS/noc_clk: 0.02334 ns (at most 0.0357); 0 of 1031 port
                       registers over (TT 0.020131 ns, FF 0.03036 ns)
    PASS  sdc, constrained, exceptions
    FAIL  lvs          shorts: 1 shorts: VDD to noc_tdata[408] to noc_tdata[423]
    OPEN  routing      16 markers: 9 shorts on M6, 2 on M7 and 2 cut shorts on V6 of VDD with
                       noc_tdata[408] and noc_tdata[423] at y 357.3 um, an end-of-line keep-out
                       and a spacing on M7 (noc_tdata[408], noc_tdata[472]), and an M4 corner
                       spacing between middle_bus_beat[523] and net18571 at (84.4, 207.4) um
    N/A   antenna      the kit has no antenna rules

``noc_clk``'s port registers now meet the skew limit at every corner (23.3 ps at SS, 20.1 ps at
TT and 30.4 ps at FF against 35.7 ps; R26: 95.4 ps at SS with 538 over), around a mean of 617.4
ps at SS. The clock-pin slew misses at TT are all on ``clk``'s registers: 40 in the fill lanes,
12 in the requantizer and 3 in the ingress. The FIFO's write words, 25 of R26's 73, are off the
list.

The 110 setup misses, grouped by start and end (``timing/func/SS/sta.tsv``): five of the skid and
output gates' copies from the reset synchronizer (-64.3 ps to -27.3 ps), six registers from
``egr_ready``, the step control's state and abort status and the egress head (-62.7 ps), which the
flow's final report had at -42.6 ps (a difference that was not traced), 81 of the ingress's beat
registers from ``ing_data`` (-19.2 ps) and two from ``ing_last`` (-15.4 ps), and 16 of the register
slice's output registers from ``noc_tdata`` (-10.4 ps). The hold misses at FF are the scan flop
above (-27.9 ps), the near fill lanes from the FIFO's even and odd data registers and the near
result lanes from the middle ones (up to -6.7 ps), and the write words from the register slice's
output (-5.3 ps). ``wire10299``, the worst slew pin, is the first buffer of ``noc_tdata[215]`` at
the spine's north edge (x 514.0 um, y 209.8 um), at the end of its M7 run over the north slices, on
which no buffer can stand. Its neighbours on the list are the same buffers of other NoC data bits,
buffers in the NoC port and the FIFO's write words.

=======================================  ======================  ======================
Figure (sign-off)                        R26                     R29
=======================================  ======================  ======================
setup at SS                              -59.8 ps, 51 endpoints  -64.3 ps, 110 endpoints
hold at SS                               -45.2 ps, 139           -32.9 ps, 6
hold at FF                               -39.2 ps, 208           -27.9 ps, 78
slew pins at SS                          140                     137
noc_clk port skew at SS                  95.4 ps, 538 registers  23.3 ps, none
clock-pin slew at TT                     150.9 ps, 73 pins       93.3 ps, 55 pins
static IR, VDD and VSS                   4.397%, 4.652%          4.397%, 4.652%
=======================================  ======================  ======================

Flat timing and scan
--------------------

``checks/flat_timing.sh`` on the final netlists of R29 and R22 with both SPEF files, one session
a mode and corner (``build/flat_timing/``)::

    FAIL flat_timing: func SS: setup WNS -64.3 ps, hold WNS -32.9 ps
    flat_timing: func SS: worst hold path into the slices 73.8 ps, to u_slice5/bus_data_q[127]$_DFF_P_/D
    flat_timing: func SS: worst hold path out of the slices -31.6 ps, to g_lane[6].u_edge_result/out_data[36]$_DFF_P_/D
    FAIL flat_timing: func FF: hold WNS -27.9 ps
    flat_timing: func FF: worst hold path into the slices -7.0 ps, to u_slice3/bus_data_q[122]$_DFF_P_/D
    flat_timing: func FF: worst hold path out of the slices -20.2 ps, to g_lane[5].u_edge_result/out_data[28]$_DFF_P_/D
    FAIL flat_timing: shift SS: hold WNS -30.3 ps
    flat_timing: shift SS: worst hold path out of the slices 11.0 ps, to g_lane[6].u_edge_result/out_valid$_SDFF_PN0_/D
    FAIL flat_timing: shift FF: hold WNS -24.1 ps
    flat_timing: shift FF: worst hold path into the slices -0.9 ps, to u_slice7/fill_valid_q$_DFF_P_/D
    FAIL flat_timing: 4 of 4 sessions failed (func SS func FF shift SS shift FF)

The worst hold in each session is the top's own scan flop from ``scan_in[4]``. Hold into the
slices, met in every session of R26 (+7.9 ps at FF), now misses by 7.0 ps at FF at a slice's bus
input register and by 0.9 ps in shift at FF. These paths were not traced in R29. Hold out
of the slices into the edge result lanes misses by 31.6 ps at SS (R26: 35.3 ps).

``checks/scan_shift.py`` on the final database passes, and its bad input is caught::

    scan_shift: dhe: 5 chains, 121782 stages, 213 s
    scan_shift: bad input top_chain_faults caught: 5 failures, as expected
    scan_shift: PASS

Hand-off
--------

``make THREADS=8 -o dhe_slice-views -o dhe_slice-finish handoff-base`` collected the base
revision's 21 views, R29's top and R22's slice, into ``build/handoff/base`` (1,100 MB; the top's
GDS 444.6 MB, netlist 79.9 MB, SPEF 225.9 MB, abstract 38.0 MB and models of 744 to 749 kB).
The ECO revisions' hand-offs were collected from R27's builds (``make handoff-eco1``, 1,097 MB,
and ``make handoff-eco2``, 1,103 MB).

What follows
------------

- ``noc_clk``'s gate enables: the FIFO's take reaches the register slice's eight gate copies
  from the reset, drain and pointer synchronizers through the take logic in the spine. A lead
  of 100 ps took the worst after the clock stage from -138.2 ps (R28) to -62.7 ps, and it reads
  -64.3 ps routed. A larger lead for the take's sources, or the take's logic placed at the
  register slice's centre, is the next step.
- ``clk``: the step control from ``egr_ready`` and the ingress beat registers from ``ing_data``,
  input paths on which sign-off reads 20 ps more than the flow's final report.
- Hold at the NoC port's first scan flop from ``scan_in[4]``, which every repair since R23 has
  left; the NoC data inputs' slew on their unbuffered M7 runs over the north slices.
- The NoC data wires at the end of the M7 VDD straps over slice 1 (y 357.3 um) and at the
  channel keep-outs, IR over the south row, and ``drc`` on the top, which needs more than 9 GB
  of disk for its windows.
