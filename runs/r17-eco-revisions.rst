R17: ECO 1 and ECO 2 on the routed base databases
=================================================

Both ECOs were taken into the routed base databases by the ECO stages of ``Makefile`` and
``flow/eco/``: ECO 1 into R14's slice (``build/dhe_slice/final/final.odb``, 8 threads) and ECO 2
into R15's top (``build/dhe/final/final.odb``, 6 threads). Each stage synthesizes the patched
tree with the base settings, computes the patch from the base and the revised netlists
(``flow/eco/patch.py``), applies it to the final database (``flow/eco/apply.tcl``), routes it
(``flow/eco/route.tcl``) and runs the base finish in the revision's own project root
(``flow/eco/root.sh``). The scripts are those of commit ``8b2dd18``.

The patch
---------

No tool computes a functional patch, so ``patch.py`` flattens both synthesized netlists and
compares every register input and output port. A net counts as the base one when its structure
is equal, or when its signature over 4,096 random patterns (uniform, and small signed values on
each bus with biased single bits) is equal and Yosys proves it by local SAT. Registers that
synthesis named afresh are paired by name without their cell suffix, or by clock and data
signature. The changed inputs' new cones are then mapped again for area with ABC, and kept where
smaller::

    eco1: paired 6 renamed registers in round 1
    eco1: 1 changed inputs, 7 new registers
    eco1: area mapping of the new cone: 31 cells against 48
    eco1: 31 new gates, 7 new registers, 1 reconnected inputs, 4 nets matched by proof
    eco2: paired 8 registers by name
    eco2: 8 changed inputs, 0 new registers
    eco2: area mapping of the new cone: 134 cells against 179
    eco2: 134 new gates, 0 new registers, 8 reconnected inputs, 56 nets matched by proof

A register input whose structure changed but whose signature did not is taken as unchanged
without a proof, since SAT on the dot products' cones did not end. A change that no pattern
reaches would therefore be left out of the patch, and only the sign-off's ``equiv`` check of the
final netlist against the revised one, which has not yet run on either revision, would find it.

Uniform patterns alone found no change in ECO 2: with random 48-bit terms the sum saturates
nearly always, so floor and round-half-to-even gave the same output on all 4,096 patterns. The
biased groups found the 8 changed inputs. ECO 2's first RTL form (rounding and saturation folded
into one 8-bit step with the upper bound at 126) gave 225 new cells, over the limit, because the
base requantizer computes no net that the new cone could reuse. The present form keeps the base
stage's saturation, takes the held value of the output register and adds the increment in a small
module, and computes the sticky bit without a carry chain. Its cone reuses the base output
register's data nets, and it passed ``make eco2-cases`` and the function checks (the
*Markeb-DHE verification* document, section *ECO revisions*).

The edits
---------

The new cells are placed at the middle of the pins they join and legalized with every base cell
locked. Each new register is a scan flop named as the register, clocked from the leaf net of the
nearest base register on its clock, and put in the chain just ahead of it, and the revision's
chain report is written from the base one. Gates left without loads are swept::

    eco1: edits: 31 gates, 7 registers, 1 reconnected inputs
    eco1: new cells 38, tie cells 0, swept cells 3, moved base cells 0
    eco2: edits: 134 gates, 0 registers, 8 reconnected inputs
    eco2: new cells 134, tie cells 0, swept cells 36, moved base cells 0

Neither base database has spare cells, so none were used.

The ECO limits
--------------

``checks/eco_limits.sh`` on the edited databases before the detailed route::

    eco1: limit gates   31 new and 0 reused spare logic cells, at most 149: met
    eco1: limit flops   7 new and 0 reused spare flops, at most 8: met
    eco1: limit moved   0 of 82593 existing cells moved (0.00%), at most 1% (825), 3 removed: met
    eco1: limit clock   0 changes to the clock tree of 1523 cells (0 cells added), at most 0: met
    eco1: limit leaf    0 of 7 new or reused flops off the existing clock leaf nets, at most 0: met
    eco1: limit chains  0 of 7 new or reused flops off the chains, 0 other chain faults, at most 0: met
    eco2: limit gates   134 new and 0 reused spare logic cells, at most 149: met
    eco2: limit moved   0 of 115142 existing cells moved (0.00%), at most 1% (1151), 36 removed: met
    eco2: limit clock   0 changes to the clock tree of 3854 cells (0 cells added), at most 0: met

Both ECOs are within the limits. The scan shift check passed on ECO 1's edited slice of the
patch's first mapping (48 gates) with the revision's chain report (4 chains, 12,339 stages).

The route
---------

Three ways of routing ECO 1's edited slice were tried before the one that the stage keeps:

==========================================================  =========================================
Route                                                        Result
==========================================================  =========================================
the changed nets alone, on the incremental global route      stopped at the first pass, DRT-1231 on
                                                             ``u_sequencer/word_acts[140]/SE``, a pin
                                                             of an untouched net (``net1748``)
the same with the nets of the base route's 27 violations     stopped there again; with that net cleared
cleared                                                      as well, 22,354 violations after the first
                                                             pass and 7,319 after the fifth
every wire cleared, on the incremental global route's        39,297 after the first pass and 6,524
guides                                                       after the tenth, where the base route had
                                                             938; stopped
every wire cleared, global and detailed route again with     0 overflow; 32,639, 11,901, 11,560,
the base stages' settings                                    4,136, 2,815, 1,867, 1,537, 1,338 and
                                                             1,056 after nine passes, where the base
                                                             route had 938; then killed (see below)
==========================================================  =========================================

So the stage clears every signal wire and routes the database again as the base stages did. The
placement, the clock tree's cells and every base cell stay, but no base wire is kept, so an ECO's
route costs a whole detailed route (84 minutes for the slice on 8 threads in R14). The last way
followed the base route's course pass for pass, and it is the one that ``flow/eco/route.tcl``
keeps.

ECO 1's route was killed by the kernel's out-of-memory killer in its tenth pass (the router held
15.5 GB), while a whole sign-off run of the slice's next base run and ECO 2's route ran beside
it. ECO 2's route had global route overflow in 4,293 places, mostly on M7 (4,223), as the
base top had, and 36,406 and 7,159 violations after its first two passes; it was stopped for
time. Neither revision has reached its finish, GDS, views or sign-off run, and neither route has
been run to its end.

What follows
------------

Run ``make eco1-dhe_slice-finish`` and ``make eco2-dhe-finish`` with no other large job beside
them, then the revisions' views, the ECO limits and scan shift on the final databases, and each
revision's sign-off configuration. The ``[frozen]`` tables of ``signoff/eco1_dhe_slice.toml`` and
``signoff/eco2_dhe.toml`` keep ``placement`` and ``clock_tree`` with an empty ``except``, so the
swept cells (3 and 36) and ECO 1's 7 new flops will need to be listed there once a run prints
their names. The slice's next base run (R16) has spare cells beside the score unit. The stage is
written to take unused spare flops for new registers and spare gates of a new gate's master
within 15 um, but it has not yet been run on a database with spares.
