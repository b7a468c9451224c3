R43: the design built again from an empty build folder, with the hold ECO's route tried again
==============================================================================================

R43 builds the slice, the top and ECO 1's slice from an empty build folder on a new machine, with
two changes at ``7a03b3c``: the ECO stage's hold ECO routes again after a pin without an access
point, and ``make signoff`` signs off each level after its own build.

Commands and commits:

- slice: ``make THREADS=10 dhe_slice-detail_route dhe_slice-abstract`` (synthesis to detailed
  route at ``860d89f``), then ``make THREADS=10 dhe_slice-views dhe_slice-abstract`` (ECO stage,
  finish, views and abstract at ``7a03b3c``);
- top: ``make THREADS=4 dhe-synth`` at ``860d89f``, then ``make THREADS=11 -o dhe_slice-views -o
  dhe_slice-abstract -o dhe_slice-finish dhe-finish`` at ``7a03b3c``;
- ECO 1's slice: ``make THREADS=4 -o dhe_slice-finish eco1-dhe_slice-views`` at ``7a03b3c``;
- the slice's sign-off: ``make THREADS=4 -o dhe_slice-views signoff-level-dhe_slice``.

What changed
------------

=========================================  ============================================================
Change                                     Reason
=========================================  ============================================================
The hold ECO is run again, up to four      Its detailed route takes every standing wire as its start
times, after each pin without an access    and stops at a pin whose wire lands where the pin has no
point, with that pin's net cleared         access point in the ECO's session (DRT-1231). The ECO stage
(``flow/scripts/eco.tcl``,                 (``hold_eco``) reads the pin from the attempt's log and adds
``flow/scripts/eco_hold.tcl``)             it to ``build/LEVEL/eco_hold_pins.txt``; the next attempt
                                           drops the wires of those pins' nets and routes them again
                                           with the ECO's nets. After four such stops the database
                                           stands as the swaps left it and every hold miss is listed
                                           with its hold and setup slack in ``eco_hold.rpt``. Any
                                           other failure fails the stage
``make signoff`` runs each level's         One failed build stopped the whole target before any
sign-off after its own build, in one       sign-off run. Now a level whose build fails is not signed
``make -k`` run (``signoff-level-LEVEL``)  off, nor one that builds on it; the others are, and the
                                           target still fails
=========================================  ============================================================

Tests of the change, run here
-----------------------------

- The ECO stage's ``hold_eco`` procedure, run by ``tclsh`` against a stand-in ``openroad`` that
  prints a DRT-1231 line and exits 1: with the stand-in passing at its third call, two pins were
  added and the third attempt ended the loop; with it never passing, four pins were added, the
  list run was made and its report took the four pins; with a stand-in that exits 139 without a
  pin, the procedure failed with ``hold ECO attempt 1 failed without a pin to clear``. The
  stand-in and harness were scratch files outside the repository.
- ``eco_hold.tcl`` with ``ECO_HOLD_LIST=1`` on the slice's swapped database (rebuilt from
  ``11_detail_route.odb`` and ``eco_swaps.txt`` by ``eco_swap.tcl``): 14 misses listed, worst
  ``u_kv_bank/u_k0/macro/addr_in[5]`` at -12.6 ps, and the database's sha256 unchanged.
- ``eco_hold.tcl`` with one pin, ``bus_data_q\[0\]$_DFF_P_/SE``, in ``ECO_HOLD_PINS`` on the same
  database at 2 threads: its net ``net2859`` was cleared and routed again with the ECO's 32 nets
  (33 in all), the route ended with 3 violations, and the written database holds a wire on the
  net's 16 pins.

Slice
-----

The slice synthesized to 72,688 cells, as R42's. The detailed route took 2,434 s and left 6
violations. From ``build/dhe_slice/reports/eco.rpt``, ``eco_hold.rpt`` and ``final.rpt``::

    routed      slow  setup WNS  -46.2 ps   fast  hold WNS  -12.6 ps
    swapped     slow  setup WNS    1.3 ps   (2 cells swapped)
    hold misses         14 endpoints
    hold buffers        21 (BUFx2_ASAP7_75t_R)
    nets routed again   32
    router violations   3 after the ECO route
    extracted   slow  setup WNS    1.5 ps   fast  hold WNS   -4.5 ps  TNS  -6.7 ps
    standard cells 84312, SLVT 21389 (25.4%)

The hold ECO's route ended at its first attempt. Two SRAM address inputs still miss hold at FF
after extraction, ``u_kv_bank/u_k1/macro/addr_in[3]`` (-4.45 ps) and ``addr_in[0]`` (-2.29 ps).
The 3 violations are an M4 short and two M4 spacings, at (197.85, 108.14) and (75.16, 75.46) um.
The ECO stage took 985 s.

ECO 1's slice
-------------

Its route took 3,974 s at 4 threads. The route repair stage's first attempt stopped at a pin
without an access point, ``fill_data_q\[108\]$_DFF_P_/SE``; its second attempt cleared that net
with the violation nets and kept round 1 (5 violations). The swap stage (1,426 s) swapped 2 cells
and buffered 3 hold endpoints with 3 buffers, its route ending at the first attempt with 3
violations. After extraction: setup -2.4 ps at SS, hold -2.3 ps at FF at
``u_kv_bank/u_v0/macro/we_in``.

Top
---

The top's detailed route took 4,362 s at 11 threads and left no violation. Its global route stage
read setup -82.0 ps at SS and hold -18.5 ps at FF after its repairs, with one overflowing gcell.
From ``build/dhe/reports/eco.rpt``::

    routed   slow  setup WNS  -170.7 ps  hold WNS  -42.3 ps   fast  hold WNS  -30.6 ps
    swapped  slow  setup WNS  -170.8 ps  (257 cells swapped)

The hold ECO's detailed route stopped at a pin without an access point in its first two attempts,
each about 17 minutes and at about half of the router's first pass:
``u_feature_broadcast/work_e\[115\]$_DFF_P_/SE`` and ``u_noc_port/g_entry\[3\].even_word\[123\]$_DFF_P_/SI``.
The third attempt, with both pins' nets cleared, ended: from ``eco_hold.rpt`` and ``final.rpt``::

    hold misses         171 endpoints
    hold buffers        236 (BUFx2_ASAP7_75t_R)
    nets routed again   407 (the two cleared nets among them)
    router violations   0 after the ECO route
    left                u_noc_port/write_word[260]$_DFF_P_/SI: hold -19.2 ps, setup 12.1 ps after 1 buffers
    extracted   slow  setup WNS  -170.8 ps  hold WNS  -18.2 ps   fast  hold WNS  -18.4 ps  TNS  -20.8 ps
    standard cells 106065, SLVT 18812 (17.7%)

The ECO stage took 5,233 s, three quarters of it in the three attempts; the finish 297 s. Hold at
FF went from -30.6 ps (TNS -1,015.9 ps) to -18.4 ps (TNS -20.8 ps). Setup at SS stays at
-170.8 ps, the class that R42's global route named at the reduction's tree gate copies; it was not
worked on in R43. The top's views, picture and sign-off were not made.

Sign-off
--------

The slice's run (``build/signoff/dhe_slice``) ends ``SIGNOFF OPEN dhe_slice (not signed off): 25
passed; open: routing, slack, clocks, electrical``, ``lvs``, ``drc`` and ``ir`` passing. ECO 1's
slice, the top and both revisions' tops had no sign-off run in R43, and ``make signoff`` was not
run to its end: its builds and runs take more than one working session here.
