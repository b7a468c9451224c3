Markeb-DHE verification
=======================

The engine top is verified by one self-checking testbench, ``tb/dhe_tb.sv``, which drives only the
ports of ``dhe`` and compares every egress beat with the output of the Python reference model in
``model/``. The testbench and the model were written from the *Markeb-DHE specification* and the
*Markeb-DHE interface* documents, without reference to the RTL.

Reference model
---------------

The model is bit-exact for the arithmetic of the specification.

==================  =====================================================================
File                Contents
==================  =====================================================================
``numerics.py``     BF16 rounding with its flush and saturation rules, ``mul``, ``add``,
                    ``recip``, ``rsqrt``, ``tobf``, ``fix15``, ``sig``, ``silu``, the block
                    scale stage, and ``rq``, ``rq2`` and ``fq`` with floor rounding or, for
                    revision ECO 2, round-half-to-even
``tables.py``       the reciprocal, reciprocal square root, sigmoid and softmax power-of-two
                    tables, written as the ROMs ``recip_table``, ``rsqrt_table``,
                    ``sig_table`` and ``exp2_table``
``engine.py``       configuration and its check, KV fills, the tree mask, x0, the five passes
                    with block scales, attention, the per-node scales, and the draft and
                    status packets
``vectors.py``      the layers' weight tile streams, KV fills, ingress packets, expected
                    egress packets and the script of each run
==================  =====================================================================

Every value of the tables is computed from exact rationals, integer square roots or 60-digit
decimals, and the generator refuses a value that lies within 10^-40 of a rounding boundary. You
regenerate the tables with ``python3 model/tables.py`` and the vectors with
``python3 model/vectors.py``, which takes about a minute.

Testbench
---------

The testbench reads the vectors of one run from ``tests/cases/NAME/`` with ``$readmemh`` and
follows that run's script. The script queues ingress packets and NoC items (tiles of a layer, KV
fills, or a hold until a given ``stat_pass``), announces expected egress packets, waits for
events, and applies resets. A NoC master, an ingress sender and an egress checker run beside the
script. The checker compares the first and last flags of every beat and its data under a mask,
which leaves out header fields that the interface document does not define. A packet that the
script marks as cut must end early with a beat of zeros marked last, and the run fails if it
arrives whole.

After a reset of ``rst_n`` the NoC master leaves the rest of its item once the packet in hand ends.
The script can instead let it go on, as a master that cannot see ``rst_n`` does. The script can
also give a step a limit in cycles, counted as ``step_cycles`` is (section *Figures*), and wait
until the arrays have issued no word for a given number of cycles in a pass. A tile whose length
disagrees with its rows field is written whole, with its step number, into the run's
``fills.hex`` and is sent as a KV fill is.

=====================  ===============================================================
Plusarg                Meaning
=====================  ===============================================================
``+test=NAME``         the run, a folder under ``tests/cases/`` (default ``workload``)
``+seed=N``            seed of the stall, pause and reset-time generator (default 1)
``+period_ns=X``       ``clk`` period (default 0.889). ``noc_clk`` is 0.714 ns with a
                       phase drawn from the seed
``+max_cycles=N``      limit of the run in ``clk`` cycles (default 400,000)
=====================  ===============================================================

A run passes when its last line is ``BENCH PASS``. It fails with ``BENCH FAIL`` and a reason on
the first mismatching egress beat, an egress beat that no script step expects, a port that is
open while its reset is asserted, ``ing_ready`` high within 8 cycles after ``rst_n`` is released,
an unknown handshake output after reset, ``stat_issue`` high in a cycle in which ``stat_pass`` is
0, a step that takes longer than its limit, 30,000 cycles without any transfer or weight issue,
or the cycle limit. Because ``stat_issue`` and ``stat_pass`` are copies of one array state, the
testbench judges them together in every cycle from the release of the power-up reset.
``scan_en`` and ``scan_in`` are held at 0.

Every reset in the testbench lasts the specification's minimum of 16 ``clk`` periods, the first
one included, which holds both resets together from the power-up state.

Runs
----

The ``reset_sets`` run uses H = 512 and I = 256, 47 tiles a step. All other runs use H = 256,
with I = 1024 in the ``stalls`` run and I = 256 in the rest. Weights are random INT8, every
32-element block of every column has its own random BF16 scale, and the configuration constants
are set by the model so that each tensor uses the INT8 range.

================  =================================================================  ==============
Run               What it checks                                                     Review finding
================  =================================================================  ==============
``workload``      a full context of 96 positions and eight four-node steps through   1, 2, 9, 10,
                  depths 0 to 7, with the NoC and egress never paused. The scales    11, 13, 17,
                  of h and e put the x0 weight of node n in step d in shift class    18, 19
                  (d + 2n) mod 7 (below 2^8 for class 0, else top bit 7 + class),
                  on h in even steps and on e in odd ones. In each odd step d,
                  node (d - 1) / 2 has h and e 64 times smaller than the other
                  nodes, so that its peak of a (its scale times its largest
                  value) is 45 to 82 times smaller. A KV fill of 12 positions
                  reaches the FIFO head during the fourth step's attention,
                  which must not see it, and the fifth step must. A
                  configuration sent during the fifth step, which divides
                  ``c_att`` by 8, moves ``shift_o`` up by one and ``ctx_head``
                  to slot 40, is held until that step ends. The context of the
                  last three steps then wraps from slot 0 to slot 95. Prints the
                  figures below
``stalls``        one three-node step at I = 1024 with random egress stalls of up    1, 3, 4, 9,
                  to 64 cycles (twice as often once the down pass runs), and         15
                  pauses of up to 4 cycles before 5% of the NoC beats and of up
                  to 6 cycles before 40% of the ingress beats (8 cycles before
                  70% of the step packet's beats).
                  Its layer has blocks with zero scales, exponents beyond the
                  shift clamp at both ends and wrapping 48-bit accumulators. The
                  step has a negative pass exponent, a node with a zero h scale,
                  a node whose x0 weights add to more than one with eight
                  elements that saturate x0 at both ends, and constants that
                  saturate about 20% of q, k and v and 20 to 40% of a, m and y.
                  In every head one node's keys give L = 2^20 + 1 (16 keys of
                  weight 65536, one of weight 1, the rest 0) and all context V
                  rows hold the same values (1 to 16, 112 to 127, -1 to -16 and
                  -113 to -128). 2^40 mod L is then 1, so each of that node's 64
                  outputs lies within 128 units of 2^-40 of a rounding boundary
                  (o equals the value below zero and the value less 1 above it,
                  since the reciprocal is truncated). Before the step come seven
                  configurations with a field out of range (I = 128, 384 and
                  1280, H = 2304 and 0, ``ctx_head`` 96, ``ctx_count`` 97), sent
                  while ``egr_ready`` is held low for 300 cycles, so that
                  ingress must hold the later ones until the status queue
                  drains. Each is answered by its own status packet with code
                  2, checked in turn, with the registers kept. Then come an ingress
                  packet of unknown kind, tiles of the wrong index, NoC packets
                  of unknown kind of four and five beats, and three KV fills
                  whose header disagrees with ``noc_tlast`` (one position
                  announced and two sent, two announced and one sent, one
                  announced and 9 of its 16 data beats sent), all while no step
                  runs. The context is first filled with random rows. Tile 0
                  goes out 360 cycles ahead of the step packet, so that the
                  array starts while x0 rows still arrive, reads the feature
                  buffer in cycles that write an x0 row, and then catches up
                  with the rows that the pauses hold back. The boundary context
                  is a second fill of all 96 positions, which the NoC master
                  sends once ``stat_pass`` shows that the step packet has
                  started the step, ahead of tile 1 and of a tile of the wrong
                  step number. The step must apply the fill before its
                  attention, which the model confirms changes the draft
``resets``        ``noc_rst_n`` alone at 0 to 5 ``noc_clk`` cycles after a NoC beat  6, 7, 16
                  transfer in six running steps (each answered by status code 1),
                  three of them while the step packet still streams in, and in
                  the middle of a KV fill, which is then sent again. Both resets
                  at 0 to 3 ``noc_clk`` cycles after a NoC beat transfer.
                  ``rst_n`` alone at 0 to 5 ``clk`` cycles after a NoC beat
                  transfer with configurations waiting at ingress, in the middle
                  of a step packet, and between the two beats of a configuration
                  packet. Both resets at a random point of the O, gate and up, or
                  down pass, with ``noc_rst_n`` 8 cycles behind ``rst_n``. A
                  two-node step with a negative ``c_att`` that clamps every logit,
                  an ``r_a`` that saturates the residual term of a and an ``r_y``
                  of 2^-40, whose draft packet ``noc_rst_n`` cuts after 11 beats.
                  Egress must close the packet with a zero beat marked last and
                  send status code 1. ``noc_rst_n`` between steps with two tiles
                  of the next step already buffered, the first a tile 0 whose
                  header gives 17 of its 34 rows, which must be flushed. Then a
                  one-node step with 60 context positions from slot 20, wrapping
                  through slot 95, whose draft packet ``rst_n`` cuts after 11
                  beats. Dimension 0 of every context V row is -128, so o
                  saturates at -128 in three heads of that step
``reset_sets``    four-node steps on sets sent back to back, and ``rst_n`` alone     7, 16
                  once the port has taken the header and two data beats of tile 0
                  of the second set, which then waits in the crossing FIFO. The NoC
                  master goes on sending, and the configuration and two steps of
                  depths 0 and 1 wait at ingress. Both drafts must be exact. The
                  cut step's draft is checked up to the reset
``short_odd``     a step whose set holds tile 5 with 135 of the 510 data beats that  7, 16
                  its rows field gives and tile 19 with 555, ``noc_tlast`` on the
                  last beat of each, then a depth-0 step on a whole set. Of the
                  first step's draft only the framing and the header's kind, node
                  count, step number and unused bits, which are zero, are checked.
                  The second step must be exact and end within the step budget,
                  W / 64 + 2,500 cycles (13,764)
``short_even``    as ``short_odd``, with a longer tile 8 (556 data beats) and with   7, 16
                  tile 14 shorter by an even count (436)
``header_tile``   as ``short_odd``, with tile 10 sent as its header alone, with      7, 16
                  ``noc_tlast`` on the header. The first step must still end and
                  send its draft packet
``abort_issue``   ``noc_rst_n`` alone in a four-node step whose arrays stall in the  7
                  down pass, because ``egr_ready`` is held low from the start of
                  that pass until 100 cycles after the reset, and then in the Q, K,
                  V pass of the next step. The draft header, the zero beat that
                  closes the packet and both status packets are checked, and
                  ``stat_issue`` must stay low while ``stat_pass`` is 0
================  =================================================================  ==============

After every reset of ``rst_n`` the first ingress packet is a configuration with I = 128, whose
status packet shows that ingress and egress take the first packet whole, and the valid
configuration follows it. The cut two-node step and the one-node step are the only steps of the
``resets`` run whose draft packets are checked, up to their cuts, so their first 11 beats check
the state that the resets before them leave.

The table gives each run's length and its time when the runs go one at a time, in a build with
the options of ``checks/eco_cases.sh``, which follow the sign-off's bench build. The times are the
range of two passes on the RTL of commit ``5dfae89``, at a load average of 6 to 10 on 15 cores.

=================  ==========  ============
Run                ``clk``     Time, s
                   cycles
=================  ==========  ============
``workload``       109,857     9.0 to 9.2
``stalls``         28,933      2.3 to 2.6
``resets``         44,390      3.5 to 3.8
``reset_sets``     76,641      6.3 to 7.2
``short_odd``      29,773      2.5 to 2.8
``short_even``     29,774      2.4
``header_tile``    29,774      2.4 to 2.5
``abort_issue``    16,531      1.3
all                365,673     30.7 to 30.8
=================  ==========  ============

The sign-off's bench check runs up to four runs at once with ``-j 4``. On the same RTL and machine
it gave 65 s in all for the eight runs (its figure ``rtl_simulation_s``) and 37 s for the first
three alone, and records B6 and B7 gave 34.7 to 44.9 s for the first three. The bench's bound of
40 s is therefore not met in the sign-off, which notes that gatesim and mutants then take longer.

Figures
-------

The ``workload`` run prints three figures.

==========================  =========================================================================
Figure                      Definition
==========================  =========================================================================
``macs_per_cycle``          256 times the cycles with ``stat_issue`` high divided by the cycles from
                            the first to the last issue of each projection pass (``stat_pass`` 1,
                            3, 4 and 5), summed over the eight steps and truncated to three decimals
``step_cycles``             the longest step, counted from the ``clk`` edge that takes the step
                            header on ingress to the edge that takes the last beat of its draft
                            packet, both included
``step_weights``            that step's weight count, ``2048 H + 3 I H`` (720,896)
==========================  =========================================================================

The sign-off compares ``macs_per_cycle`` with its minimum of 256, and ``step_cycles`` less
``step_weights / 64`` with the step budget of 2,500 cycles. Before the first step the script
waits 1,500 cycles so that the first tiles are buffered, as the interface document asks of the
NoC master.

Scan shift check
----------------

``checks/scan_shift.py LEVEL`` shifts through every scan chain of a level's stitched database
(``7_stitch.odb``). It writes the netlist with ``write_verilog``, builds it with Verilator against
run-time copies of the kit's models of the combinational cells and the SRAM, and shifts from a
random start state with ``scan_en`` high. The kit models its scan flip-flop and clock gate with
UDP tables, which Verilator does not read, so ``checks/scan_cells.v`` gives both cells from their
Liberty functions. At the top each slice is a model of its four chains alone, built with the
lengths from the slice's chain report. The top run therefore covers the top's own flip-flops and
the order of the slices on each chain, and the slice run covers the inside of every slice.

Every stage is probed by its position in the chain report, and each phase lasts four cycles longer
than the longest chain.

===========  ===================================================================================
Phase        Fails when
===========  ===================================================================================
ones         a stage or an output does not hold the ones pattern, inverted once for each stage
zeros        the first zero reaches an output after other than the chain's length in edges, or a
             stage is wrong once the zeros have filled the chain
walking one  in any cycle, the one is not in exactly the stage that the report names
===========  ===================================================================================

The check also fails when a scan flip-flop of the netlist is on no chain of the report or on more
than one, and on a missing tool, file or report line. After the stitched design it runs the bad
inputs in ``tests/cases/scan`` and fails unless each shows exactly the failures listed for it in
the script: in the slice a swapped pair of stages of equal polarity, an open scan input and a
bypassed stage, and at the top a bypassed slice and a swapped pair on the ``noc_clk`` chain.

Coverage
--------

The sign-off's coverage check counts the lines and branches of the RTL that the runs reach
together, with all instances of a module counted as one. It takes the RTL and the runs from the
design files and needs no other setting. You run it for each level with::

    signoff run signoff/dhe.toml --only lock,design,bench,coverage --out build/signoff/NAME
    signoff run signoff/dhe_slice.toml --only lock,design,bench,coverage --out build/signoff/NAME

Both levels are above the specification's 90%. The figures below were taken on commit
``953cfcd`` with the top's eight runs and the slice's four (``build/signoff/r37_top_function``
and ``r37_slice``, record R37), and the line numbers are those of that commit.

=============  ===========================  ===========================
Level          Lines                        Branches
=============  ===========================  ===========================
``dhe``        99.171% (2,752 of 2,775)     97.628% (1,070 of 1,096)
``dhe_slice``  99.71% (1,377 of 1,381)      99.362% (467 of 470)
=============  ===========================  ===========================

The points that no run reaches are listed below, each with the reason why, as read from the RTL,
no input that follows the interface document reaches it. The reasons are not proved.

=================================  ==========================================================
Place                              Reason
=================================  ==========================================================
``output_scaler.sv`` line 107,     o never exceeds 127. The key that raises the maximum adds
saturation at 127                  at least 2^15 to L, and the floors of all rescales leave the
                                   weighted sum less than that above 127 L. Saturation at -128
                                   is reached in the ``resets`` run
``slice_sequencer.sv`` line 268,   unused state codes
``scale_unit.sv`` line 175
``softmax_weight.sv`` line 107     ``masked`` never rises, because the key sequencer issues
                                   only context keys younger than ``ctx_count``
``feature_broadcast.sv`` lines     the x0 lanes never wait for the bus. The MASK commands go
182 and 216                        before the stream, and the first unicast result comes after
                                   the last x0 row
``lane_split.sv`` lines 145, 162   a header or pad entry while a packet is open. Every packet
and 183                            ends with ``noc_tlast``, and either reset returns the parser
                                   to the header state, so each header finds it there
``scale_unit.sv`` lines 206, 208   the sum of squares of x0 arriving during the header
and 222                            program, or the last a element during the x0 program. The
                                   header program takes 32 cycles and the sum of squares comes
                                   at least H/4 = 64 cycles after the header. The x0 program
                                   takes 48 cycles, and the last a element comes after the
                                   whole Q, K, V pass
``step_control.sv`` lines 134,     a configuration, STEP or GO command that waits for the bus.
135, 137, 138, 140, 141, 152,      Each pair is a sending state's arm of the transition
153, 158, 159, 164 and 165         function and its wait. Only unicast results outrank these
                                   commands, and none is in flight between steps or when a
                                   pass has ended
``step_control.sv`` line 142       a step packet with no nodes, which the interface does not
                                   allow
``ingress.sv`` line 184            a configuration packet longer than two beats, which the
                                   interface does not allow
=================================  ==========================================================

Mutants
-------

The sign-off's mutant check is run with::

    signoff run signoff/dhe.toml -j 3 --only lock,design,bench,mutants --out build/signoff/NAME

On commit ``953cfcd`` (record R37) the top's eight runs catch 26 of the 30 mutants drawn over all
modules (86.7%, at least 85) and 19 of the 20 drawn in control logic (95%, at least 70), with the
survivors below at the lines of that commit. For the slice (``signoff/dhe_slice.toml``) its four
runs catch 28 of 30 (2 more proved equivalent) and 19 of 20.

The check changes the RTL as Yosys reads it. There a register with a load condition is a
flip-flop behind a multiplexer that feeds its output back, and an inverted register is inverted
at its output, so its own hold path reads the inverse as well as its readers do. A copy of the
RTL that inverts only what the readers see is therefore a different mutant. Such a copy with
``score_first`` inverted in slice 0 failed the ``stalls`` run of record B5 at the header of its
draft packet.

The five survivors of the top's draw change no port of the engine, for the reasons below, which
are read from the RTL and not proved. The sign-off does not try to prove them, because the top is
too large for its analysis.

==========================================  ========================================================
Survivor                                    Why no port sees it
==========================================  ========================================================
``lane_split.sv`` line 371,                 ``credit_ok`` takes ``count_plural`` only in the cycle
``count_plural[6]`` inverted                that sends the first row of a tile, and the next cycle
                                            writes it again from ``count_nonzero``. It is read only
                                            for the first row of a tile, which needs a header in
                                            between, so the inverted value is never read
``noc_port.sv`` line 318,                   ``odd_load`` then also rises while ``rst_n`` is low or
``rst_n && !drain`` stuck at 1 in           the FIFO drains. In a core reset the read pointers hold
``odd_load``                                and nothing pops, so the extra load only fills an empty
                                            slot, and a cycle later the beat register, with the
                                            entry that the first load after the reset writes again.
                                            A drain moves the pointers to the write pointer and
                                            leaves the slot empty. The slot and the beat register
                                            are read only while the slot holds an entry
``step_control.sv`` line 269, ``state[3]``  the SEND_MASK arm of the command multiplexer then also
stuck at 0 in ``SEND_MASK``                 matches WAIT_END (code 12). ``cmd_valid`` is low in
                                            WAIT_END, and the bus multiplexer takes ``cmd_kind`` and
                                            ``cmd_data`` only with ``cmd_valid``, so the bus never
                                            carries them
``value_accumulate.sv`` line 107 in         ``window`` is the nine-bit window of the radix-4
slice 2, ``window[2*j+1] && window[2*j]``   recoding of a V byte or an output byte, not the window
stuck at 0                                  field of the configuration. The mutant changes a digit
                                            only where its three window bits are all ones, which is
                                            the digit 0, and then marks that digit negative.
                                            ``lane_product`` inverts a negative digit's row and adds
                                            its increment below the next row. The inverted zero row
                                            is 2^18 - 1 at the digit's weight and the increment adds
                                            1, which gives the 2^18 of a zero row, so no lane
                                            product changes
``key_sequencer.sv`` line 184,              the stored value toggles in each of the three hold
``score_first`` inverted in slice 0         cycles between loads, so the readers see the loaded
                                            value in phase 3 of the key slot, the only cycle in
                                            which ``softmax_weight`` reads it. A launch restarts
                                            both phase counters, and the first compare after it can
                                            then see the inverse. That compare never has a valid
                                            key, because ``busy`` falls long after the last key,
                                            and the flag then changes only ``distance_whole``,
                                            which ``weight_zero`` masks
==========================================  ========================================================

The slice's draw is judged by the same testbench, with the mutant in all eight slices. Its
survivor at ``feature_buffer.sv`` line 135 (``!array_read`` stuck at 1 in ``write_issue`` of FB1)
counts an x0 row twice when an array read meets the row's FB1 write, so the array can read a row
before the row is written. The ``stalls`` run catches it since its tile 0 goes out ahead of the
step packet (record B6). The three other survivors change no port of the engine, for the reasons
below. Two of them are proved, and the third is read from the RTL and not proved.

==========================================  ========================================================
Survivor                                    Why no port sees it
==========================================  ========================================================
``attention_unit.sv`` line 254, bit 1 of    ``combine_node`` then reads ``stage_node[1]``, two
the index 3 of ``stage_node`` inverted      cycles younger than ``stage_node[3]``. The node number
                                            changes only when an output walk starts. The key
                                            sequencer leaves 11 key slots (44 cycles) after the end
                                            of each node, so walks start at least 44 cycles apart,
                                            and the last combine of a walk comes 35 cycles after its
                                            start. Both stages therefore hold the same node in every
                                            cycle with ``stage_valid[3]`` high, the only cycles in
                                            which the scaler takes the node. Proved
``softmax_weight.sv`` line 82, the next     the check inverts the register's input on its hold path
value of ``have_maximum`` inverted          too, so the stored value toggles in the three cycles
                                            between compare cycles and is right again in each
                                            compare cycle. Only a reset or a launch, which restarts
                                            the phase, leaves it inverted there. It is then read
                                            with no key, where it changes only ``distance_whole``,
                                            which ``weight_zero`` masks, or with a node's first key,
                                            where ``key_first`` alone sets ``fresh``. That key
                                            writes the right value again. Proved
``q_store.sv`` line 101 in node 3, bank 7,  the bank then also loads while the result count stands
the accept and node term of ``result_hit``  at 124 to 127, 380 to 383 or 636 to 639, with or
stuck at 1                                  without a result. The loads at the 128th, 384th and
                                            640th result write the right word before anything reads
                                            the bank. The K write-out reads it within 16 write
                                            cycles after the 256th result, which only fill rows can
                                            delay, and the count needs 124 more results, seven
                                            column groups of at least 128 cycles, to reach 380. The
                                            V write-out is alike, and attention reads after the
                                            768th result. This rests on the fill rate that the NoC
                                            port allows, a row for each slice every 1.6 cycles on
                                            average, so a slice fed a fill row in every cycle would
                                            show the mutant
==========================================  ========================================================

Both proofs are properties of ``attention_unit`` with every input free after one cycle of reset,
proved by SymbiYosys with ``abc pdr`` (record B6). The first asserts that ``stage_node[1]`` equals
``stage_node[3]`` whenever ``stage_valid[3]`` is high, and fails after 46 cycles when the gap is
one key slot. The second asserts that a register following the mutated next-state function equals
``have_maximum`` in every compare cycle with a key that is not the node's first.

What is not covered
-------------------

- H = 2048 with I = 8192. One step streams 851,968 cycles of weights, far beyond the 40 seconds
  that all runs share, so finding 2 is covered at H = 256 with I = 256 and 1024 instead.
- Steps of two nodes, except for the first 11 beats of the draft packet that the ``resets`` run
  cuts.
- The first tiles after each ``noc_rst_n`` of the ``resets`` run, but the last, are used only by
  steps that the next reset abandons, so they are checked only through the state that the final
  step sees.
- The ECO revisions' runs on their final netlists. The bench runs on the patched RTL only (section
  *ECO revisions*).
- A KV fill whose header count disagrees with ``noc_tlast`` while a step runs. The ``stalls`` run
  sends such fills only between steps. Weight tiles that disagree are sent during a step by the
  ``short_odd``, ``short_even`` and ``header_tile`` runs.
- A context of no positions (``ctx_count`` 0).
- A step aborted while a status packet waits in egress, so the order of an abort's and a
  rejection's status packets in the queue is not checked.
- ``noc_rst_n`` asserted ahead of ``rst_n``. Both resets start together or ``rst_n`` leads.
- Scan shift, which has its own check (section *Scan shift check*), and the four-state check
  after reset, which has its own script.

ECO revisions
-------------

Each revision's patch in ``eco/`` is applied by ``make eco1-tree`` or ``make eco2-tree`` to a copy
of the frozen RTL in ``build/REVISION/tree``. The model writes the revisions' runs with its
``eco1`` and ``half_even`` options into ``tests/cases/eco1_window/`` and
``tests/cases/eco2_round/``. ``checks/eco_cases.sh REVISION TEST...`` builds the testbench on the
patched RTL and on the base RTL with Verilator, as the sign-off does, and passes only when every
named run passes on the patched RTL and fails on the base RTL. ``make eco1-cases`` and
``make eco2-cases`` run it, and then run it once more on a run that the base RTL also passes,
which must fail.

===========  =================================================================  ================
Revision     Runs                                                               Result
===========  =================================================================  ================
ECO 1        ``eco1_window``: four four-node steps over a full context of 96    passes on ECO 1,
             positions with window limits 0, 1, 95 and 127, keys that outweigh  fails on the
             all others on each side of the limits 1 and 95, and tree slots     base
ECO 2        ``eco2_round/ties`` and ``eco2_round/saturation`` (directed ties   all ten pass on
             of both parities and signs, and values next to saturation, in      ECO 2, fail on
             every ``rq``, ``rq2`` and ``fq`` use), and the base design's       the base
             eight runs written again with round-half-to-even
===========  =================================================================  ================

Each revision's sign-off bench also carries the base design's runs with their seeds. The top
bench of ECO 1 runs the base's eight runs unchanged and ``eco1_window``, because the patched slice
masks no further key while the window field is 0. Its slice bench runs ``workload``, ``stalls``,
``resets``, ``abort_issue`` and ``eco1_window``. The bench of ECO 2 runs the ten ``eco2_round``
runs. Of those, ``reset_sets``, ``short_odd``, ``short_even``, ``header_tile`` and ``abort_issue``
differ from the base design's vectors only in the constants of each configuration packet, which
the model calibrates with the revision's rounding, and in the expected egress. On the RTL of
commit ``7b491b2``, at a load average of 9 to 12 on 15 cores, the sign-off's bench check with
``-j 4`` passed every run and gave 72 s in all for the top of ECO 1, 53 s for its slice and 67 s
for ECO 2, so none of the three meets the bench's bound of 40 s.

The patched RTL also passed the sign-off's lock, design, bench, coverage and mutants checks of
``signoff/eco1_dhe_slice.toml`` and ``signoff/eco2_dhe.toml``: ECO 1 with lines 99.71%, branches
99.37% and 28 of 30 mutants, ECO 2 (the present form, whose rounding step adds to the whole part
alone and leaves the base saturation to select the result) with lines 99.39%, branches 98.18%,
26 of 30 mutants and 19 of 20 control mutants (record R25). No mutant was drawn in the new logic
of either revision.

Checks beside the sign-off
--------------------------

The targets that the sign-off does not measure have short scripts of their own under ``checks/``.
``make checks`` runs each one on the latest build product that it needs. A check that fails, or
cannot run because its input is not built, counts as failed unless ``signoff/pending`` lists its
key (the first word of its name), and then it is open. A listed key under which nothing fails is a
failure, so that its row is removed. Before that, it runs each check on its bad input under
``tests/cases/`` and passes only if the check fails there. Every script prints its progress and
ends with one ``PASS`` or ``FAIL`` line and a matching exit status, and a missing file, a report
section that is not there or a line that cannot be read is a failure.

=================  ===========================================  ======================================
Check              Input                                        Passes when
=================  ===========================================  ======================================
``four_state``     the RTL, and the top's synthesized or final  after both resets are held 16 ``clk``
                   netlist with the slice's RTL or final        cycles from an unknown start, no
                   netlist                                      handshake or status output is unknown
                                                                in the next 256 cycles
``slvt_share``     each level's netlist or database             at most 28% of the standard cells are
                                                                SLVT (taps, fill and decaps left out)
``utilization``    the slice's ``6_power.odb``                  46% within 1, by the utilization rule
                                                                of ``checks/floorplan.tcl``
``channel_width``  the top's ``6_power.odb``                    every channel between neighbouring
                                                                slices is at most 12 um, by the
                                                                channel rule of
                                                                ``checks/floorplan.tcl``
``lane_stages``    the top's synthesized netlist or database    each lane pin of a slice has the same
                                                                count of register stages on all eight
                                                                slices
``ir_sum``         ``report.json`` of a whole sign-off run of   the slice's and the top's static drop
                   each level                                   add up to at most 2.5% on each rail
``flat_timing``    both levels' ``final/final.v`` and           no negative setup or hold slack in
                   ``final/final.spef``, which serves both      ``func`` and ``shift`` at SS and FF,
                   corners (one set of extraction rules)        one corner in each OpenSTA session
=================  ===========================================  ======================================

The four-state check watches ``noc_tready``, ``ing_ready``, ``egr_valid``, ``egr_first``,
``egr_last``, ``stat_issue`` and ``stat_pass``, with every data and framing input unknown and every
valid low. Icarus cannot elaborate the project's SystemVerilog, so the check has yosys write the RTL
as plain Verilog with its processes unoptimized and no register given a start value. It simulates
a run-time copy of the kit's fakeram model that writes the word instead of ORing it into the old
one, and the kit's RVT cell models renamed for the LVT and SLVT cells.

The lane check follows each slice pin through buffers, inverters and registers, and through a gate
only when its other inputs come from the reset fanout registers. Stages are counted from the slice
pin to the first logic that merges other data, so the count includes the register that feeds the
lane.


ECO limits
~~~~~~~~~~

Each ECO revision is a script on the base routed database, and ``checks/eco_limits.sh BASE.odb
ECO.odb [REPORT]`` holds the result to the ECO limits. It dumps each database with OpenROAD into
``build/eco_limits/``, compares the dumps with ``checks/eco_limits.py``, prints one line for each
limit with its measured figure, and ends with ``PASS eco limits`` or with ``FAIL eco limits`` and
the limits that were exceeded. Given a REPORT path, it also writes its whole output there.
Instances are matched by name. Fill is left out of every count, because an ECO round removes the
fill and places it again.

==========  =========================================================================================
Limit       Fails when
==========  =========================================================================================
``gates``   150 or more new or reused spare cells other than flops, taps and fill (buffers,
            inverters and clock gates count as gates)
``flops``   more than 8 new or reused spare flops
``moved``   more than 1% of the base database's cells and macros have another place or orientation
            (taps do not add to the count that the 1% is taken of, but a moved tap counts as moved).
            Removed cells are listed and not counted
``clock``   a buffer, inverter or clock gate of the base clock tree has another master, place,
            orientation, input net or output net, or was removed, or a cell joined the tree
``leaf``    a new or reused flop is clocked from a net other than one that a base clock buffer or
            clock gate drives and that already clocks flops in the base database
``chains``  a new or reused flop is on no chain from a base ``scan_in`` port, a base chain no longer
            ends at its ``scan_out`` port, a flop is on two chains or on none, or a base flop left its
            chain
==========  =========================================================================================

The clock tree is found by tracing every clock pin of a flop, clock gate or SRAM back through
buffers, inverters and clock gates. A logic gate in a clock path ends the trace, so it is not a
clock cell, but any flop behind it fails ``leaf``. Chains are walked from each ``scan_in`` port
through buffers and inverters to the next flop's scan input, a slice's scan input of the same
index or a ``scan_out`` port. Spare cells are the instances whose names begin with ``spare``, and
one counts as reused when any of its connections differs from the base database. A missing
database, an OpenROAD error or crash, a dump without its end line and a dump line that cannot be
read all fail the check.

``checks/eco_limits_case.sh CASE BASE`` applies one edit script of ``tests/cases/eco_limits`` to a
copy of the base database in ``build/eco_limits/cases/`` and runs the check on the copy, or
compares one of the small dumps there with their base dump. It passes only when the outcome
matches the case's name: a ``good_`` case passes, a ``dump_`` case fails before any limit is
judged, and every other case fails the limit that its name begins with and no other. On the
slice's final database of run R14 (82,593 cells and macros besides taps and fill), the results were:

==========================  ===================================================  =============
Case                        Measured                                             Result
==========================  ===================================================  =============
the database against        every figure 0                                       passes
itself
``good_20_gates_1_flop``    20 gates, 1 flop on its neighbour's clock leaf and   passes
                            in its chain, nothing moved after legalization
``gates_160_new``           160 gates                                            fails gates
``flops_9_new``             9 flops                                              fails flops
``moved_2_percent``         1,652 cells moved (2.00%), at most 825               fails moved
``clock_buffer_resized``    a leaf buffer from BUFx8 to BUFx12f                  fails clock
``clock_buffer_moved``      a leaf buffer moved by 0.54 um                       fails clock
``leaf_new_clock_net``      a flop on a net that a new AND2 drives               fails leaf
``leaf_trunk_net``          a flop on a net that drives 15 clock buffers and     fails leaf
                            no flop
``chains_flop_left_out``    a flop with its scan input tied low                  fails chains
==========================  ===================================================  =============

Each case took 24 to 34 s with two threads in three timed runs, the slice against itself 19 to
24 s, and the top's final database of run R15 against itself passed in 74 s. Of the small dumps,
eight reused spare flops pass, nine fail ``flops``, and the empty dump, the dump without its end
line and the dump with a short line each fail before any limit. The routed databases of both
levels hold no spare cells. ``make checks`` does not run this check yet.
