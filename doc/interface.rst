Markeb-DHE interface
====================

This document gives everything that is seen at the ports of the engine top (``dhe``) and of the
hardened slice (``dhe_slice``): signals, packet formats, the configuration fields, and the outcome
wherever two requests meet on one address or resource. Bit ranges are little-endian and inclusive.
Byte ``i`` of a beat is bits ``8i+7:8i``. BF16 fields are 16 bits wide, with the value rules of the
specification (section *Number formats*).

Engine ports
------------

================  =====  =====  ==========  ===============================================
Port              Dir    Width  Clock       Function
================  =====  =====  ==========  ===============================================
``clk``           in     1      --          core clock, 889 ps
``rst_n``         in     1      async       core reset, active low
``noc_clk``       in     1      --          NoC weight port clock, 714 ps, asynchronous
``noc_rst_n``     in     1      async       NoC port reset, active low
``noc_tvalid``    in     1      noc_clk     AXI4-Stream valid
``noc_tready``    out    1      noc_clk     AXI4-Stream ready
``noc_tdata``     in     512    noc_clk     AXI4-Stream data
``noc_tlast``     in     1      noc_clk     last beat of a packet
``ing_valid``     in     1      clk         ingress beat valid
``ing_ready``     out    1      clk         ingress beat accepted when both are high
``ing_data``      in     256    clk         ingress beat
``ing_first``     in     1      clk         first beat (header) of a packet
``ing_last``      in     1      clk         last beat of a packet
``egr_valid``     out    1      clk         egress beat valid
``egr_ready``     in     1      clk         egress beat taken when both are high
``egr_data``      out    256    clk         egress beat
``egr_first``     out    1      clk         first beat (header) of a packet
``egr_last``      out    1      clk         last beat of a packet
``stat_issue``    out    1      clk         the arrays applied a weight word this cycle
``stat_pass``     out    3      clk         pass that the arrays are in
``scan_en``       in     1      --          scan shift enable, also the clock gates' test enable
``scan_in``       in     5      --          scan chain inputs
``scan_out``      out    5      --          scan chain outputs
================  =====  =====  ==========  ===============================================

A transfer happens on a rising edge of its clock when valid and ready are both high. Valid never
waits for ready. While a port's logic is in reset, its ready is low (``noc_tready``,
``ing_ready``) or its valid is low (``egr_valid``).

``stat_issue`` and ``stat_pass`` are registered copies of slice 0's array state, delayed by a fixed
number of cycles. They let the cluster's scheduler and the testbench measure the array rate.

=============  ==================
``stat_pass``  Pass
=============  ==================
0              idle
1              Q, K, V
2              attention
3              O
4              gate and up
5              down
=============  ==================

Scan chains
-----------

Every flip-flop of the engine is on exactly one scan chain, and every chain shifts by one stage on
each rising edge of its clock while ``scan_en`` is high. Both clocks run at 10 ns in shift.

=====  ===============  ================  ===========  ================================================
Chain  Input            Output            Clock        Stages, in shift order
=====  ===============  ================  ===========  ================================================
0-3    ``scan_in[c]``   ``scan_out[c]``   ``clk``      the top's own ``clk`` flip-flops, then chain ``c``
                                                       of slices 0 to 7 in turn
4      ``scan_in[4]``   ``scan_out[4]``   ``noc_clk``  the NoC port's ``noc_clk`` flip-flops
=====  ===============  ================  ===========  ================================================

Each slice has four chains, from its ``scan_in[c]`` to its ``scan_out[c]``, all on ``clk``, with
lengths that differ by at most one. The top shares its own ``clk`` flip-flops out over chains 0 to
3 so that the four engine chains also differ by at most one stage. Gated branches of one clock
share a chain, and no chain holds flip-flops of both clocks. Where a chain passes a synchronizer,
its second stage directly follows its first, so no chain ends on a first stage.

Every stage drives the next stage's scan input from its inverted output, because the kit's scan
flip-flop has only an inverted output. A bit that stage 1 takes in is therefore held inverted by
stage 2 one edge later and inverted again by stage 3 after another, and on a chain of N stages it
reaches the output after exactly N edges, inverted when N is odd. The flow orders each chain by
placement, so the order and the lengths follow the layout. They are written, with each chain's
polarity, to ``reports/scan_chains.rpt`` in each level's build folder, where the scan shift check
reads them. In the RTL the scan outputs are tied low, and the flow removes the tie cells when it
stitches the chains.

NoC weight and KV-fill stream
-----------------------------

The NoC master sends packets of 512-bit beats. The first beat of each packet is its header and
``noc_tlast`` marks its last beat. ``noc_rst_n`` resets the NoC master together with the port, so
the first beat after ``noc_rst_n`` is a header. ``noc_tready`` comes from a register, and the
port takes one beat in every ``noc_clk`` cycle while its crossing FIFO has room. The specification
(section *Clocks*) gives the FIFO's stages, the cycles from a beat's handshake to its entry, and
the pointer loop that frees its entries. ``noc_clk`` may stop while the NoC port is idle, outside a
reset.

Header beat:

==========  =====================================================================
Bits        Field
==========  =====================================================================
3:0         kind: 1 weight tile, 2 KV fill; other kinds are dropped whole
15:8        step number of the weight tile (modulo 256)
31:16       tile index within the step, from 0
47:40       weight tile: rows in the tile, a multiple of 17 from 17 to 255
54:48       KV fill: first context slot, 0 to 95
62:56       KV fill: positions, 1 to 96
==========  =====================================================================

The engine ignores bits that the table does not list, and the fields of the other kind.

Data beats carry 64 bits for each slice: bits ``64s+63:64s`` go to slice ``s``. Two beats make
one 128-bit row, the first beat giving row bits 63:0.

A weight tile holds ``rows`` rows for every slice, sent as ``2 * rows`` data beats. Rows come in
groups of 17. Rows 0 to 15 of a group hold eight weight words, word ``w`` in rows ``2w`` and
``2w+1``. Row 16 holds the group's eight block scales. Within a word, byte ``8c+i`` of the 32
bytes (row ``2w`` giving bytes 0 to 15) is the INT8 weight of column ``c`` for dot-product element
``8w+i`` of the current block pair. The scale of block ``b`` (words ``4b`` to ``4b+3``) of column
``c`` is BF16 field ``4b+c`` of row 16. A step's weight stream is the Q, K, V, O, gate and up, and
down passes in that order, cut into tiles of 15 groups (255 rows), the last tile of the step
holding the remainder. The order of words within each pass is given in the specification (section
*Weight stream*).

A KV fill holds 16 data beats for each position: rows 0 to 3 of K, then rows 0 to 3 of V. Row
``r`` of a position holds dimensions ``16r`` to ``16r+15`` of the slice's head, byte ``i`` being
dimension ``16r+i``. Positions go to context slots ``first``, ``first+1`` and on, modulo 96.

Acceptance rules:

- A weight tile is used when its tile index is the one expected and, for an index other than 0,
  its step number equals that of tile 0 of the same step. Any other tile is dropped whole. The
  expected index starts at 0 after either reset, counts up, and returns to 0 after the last tile
  of a step (its count follows from the configured H and I).
- A KV fill is applied as soon as it reaches the head of the crossing FIFO, except while the
  slices' K and V banks are in use by attention. It then waits at the head. Attention never waits
  for the NoC, so a waiting fill cannot hang the engine.
- A fill that is applied before a step's attention starts is seen by that attention. A fill
  placed between the last tile of one step and tile 0 of the next gives the next step the new
  context. A fill may also come among a step's tiles. That step's attention then sees the rows
  applied before it starts, and the rest are applied after it ends.
- ``noc_tlast`` ends every packet, and the header's count must agree with it. A packet that
  disagrees leaves the running step's result undefined, but the next packet is still found from
  its first beat.

Ingress
-------

Ingress carries configuration and step packets from the tensor cluster. ``ing_first`` is high on
the header beat and ``ing_last`` on the last beat. A configuration packet is two beats; a step
packet is one header beat and ``H/4`` data beats.

Header bits 3:0 give the kind: 1 configuration, 2 step. Any other kind is dropped up to its last
beat.

Ingress registers every beat before it decodes it. ``ing_ready`` is high only in cycles in which
the engine also takes the beat held from the cycle before, if there is one, so no beat waits behind
another. With ``ing_valid`` held high, the engine takes the first two h and e pairs in the four
cycles after the header, and then one pair every four cycles from the 35th cycle, so the last data
beat of a step packet is taken H/2 + 24 cycles after its header. The port stays closed while the
held beat ends a packet and in the cycle after the engine takes it, so a beat that ends a packet
closes the port for at least two cycles and the next header waits at the port until the engine can
start it. A header waits while a step runs, and while fewer than two places of the egress status
queue are free (section *Egress*). A step starts at the earliest in the cycle after the port takes
its header.

Configuration packet
~~~~~~~~~~~~~~~~~~~~

Beat 0 (header):

==========  ==============  =============================================================
Bits        Field           Meaning
==========  ==============  =============================================================
3:0         kind            1
27:16       ``hidden``      H, 256 to 2048 in steps of 256
45:32       ``mlp``         I, 256 to 8192 in steps of 256, at most 4H
54:48       ``ctx_head``    context slot of the newest context position, 0 to 95
62:56       ``ctx_count``   valid context positions, 0 to 96
70:64       ``window``      window limit of revision ECO 1, 0 to 127 (0 means none)
79:72       ``shift_qkv``   accumulator exponent of the Q, K, V pass (signed)
87:80       ``shift_o``     accumulator exponent of the O pass (signed)
95:88       ``shift_gu``    accumulator exponent of the gate and up pass (signed)
103:96      ``shift_down``  accumulator exponent of the down pass (signed)
==========  ==============  =============================================================

The engine ignores bits that the table does not list.

Beat 1 holds BF16 constants, field ``k`` in bits ``16k+15:16k``:

=====  ============  =================================================================
Field  Name          Use
=====  ============  =================================================================
0      ``c_q``       q requantize constant
1      ``c_k``       k requantize constant
2      ``c_v``       v requantize constant
3      ``c_att``     score to base-2 logit
4      ``k_a``       scale of a against the RMS of x0
5      ``c_o``       O pass requantize constant
6      ``r_a``       reciprocal of ``k_a``
7      ``c_gu``      gate and up constant
8      ``r_m``       reciprocal of the scale of m
9      ``c_d``       down pass requantize constant
10     ``k_y``       scale of y against the RMS of a
11     ``r_y``       reciprocal of ``k_y``
=====  ============  =================================================================

The engine ignores bits 255:192.

The specification (section *Scales*) gives how each constant enters the arithmetic, and section
*Window limit (revision ECO 1)* gives which keys ``window`` masks and from which step. Every
value of ``window`` is in range, and the field has no effect in the base design. A
configuration with a value out of range is rejected whole: the registers keep their values and
egress sends a status packet with code 2, one for every rejected configuration. A configuration
packet that arrives during a step waits until the step ends (``ing_ready`` stays low), so
configuration never changes mid-step.

Step packet
~~~~~~~~~~~

Header:

==========  ===========================================================================
Bits        Field
==========  ===========================================================================
3:0         kind, 2
6:4         node count N, 1 to 4
15:8        step number
18:16       depth, 0 to 7. Depth 0 starts a new tree and clears the mask
63:32       node ``n`` (``n`` = 0 to 3) in bits ``32+8n+7:32+8n``: bits 4:0 tree index,
            bit 5 has a parent, bit 6 unused, bit 7 unused
95:64       parent tree index of node ``n`` in bits ``64+8n+4:64+8n``
191:128     BF16 scale of h for node ``n`` in bits ``128+16n+15:128+16n``
255:192     BF16 scale of e for node ``n`` in bits ``192+16n+15:192+16n``
==========  ===========================================================================

The engine ignores bits that the table does not list. Fields of absent nodes are ignored.

Data beat ``2k`` holds h and beat ``2k+1`` holds e for elements ``8k`` to ``8k+7`` of every
node: byte ``4i+n`` is element ``8k+i`` of node ``n``. Bytes of absent nodes are ignored. The
last data beat is ``H/4 - 1``.

A step packet is accepted only when no step is running. Its header starts the step. Its data
streams straight into the Q, K, V pass, so the step's first weight tile should already be in
flight.

Egress
------

Egress sends one draft packet at the end of each step, and a status packet when a step is
aborted or a configuration is rejected.

Draft packet header:

==========  =====================================================
Bits        Field
==========  =====================================================
3:0         kind, 8
6:4         node count N
15:8        step number
191:128     BF16 scale of y for node ``n`` in bits ``128+16n+15:128+16n``
==========  =====================================================

Data beat ``k`` (``k`` = 0 to ``H/8 - 1``) holds elements ``8k`` to ``8k+7`` of y for every
node, byte ``4i+n`` being element ``8k+i`` of node ``n``. Bytes of absent nodes are zero.

The scale fields of absent nodes are undefined.

Status packet, one beat, with both ``egr_first`` and ``egr_last`` high:

==========  =====================================================
Bits        Field
==========  =====================================================
3:0         kind, 9
11:8        code: 1 step aborted by ``noc_rst_n``, 2 configuration rejected
23:16       step number (code 1), zero for code 2
==========  =====================================================

In draft and status packets, header bits that the tables do not list are zero.

The draft header goes out with the step's first y value. If a step is aborted while its draft
packet is open, egress closes the packet with one zero beat marked last and then sends the status
packet. A step ends when egress hands over the last beat of its draft packet. An abort while that
beat waits in the port register lets the draft end whole, and the status packet follows.

Status packets wait in a queue of four places behind the egress port register and go out in the
order of their events, ahead of any later draft header. An abort comes only from a running step
and a rejection only while no step runs, so the two never arrive together. Ingress takes no packet
header while fewer than two places are free, which bounds the queue, so that no status packet is
lost. With ``egr_ready`` held low, egress therefore holds at most five status packets, one in the
port register and four in the queue, and further configurations wait at ingress.

When ``egr_ready`` is low, egress holds its beat and, once its buffer is nearly full, stalls the
whole engine.

Slice ports
-----------

Every slice port lies on the slice's spine edge and is registered inside the slice. The top
drives and samples every slice port from a register, with one number of stages for each lane
kind, equal for all eight slices.

=================  =====  =====  ================================================================
Port               Dir    Width  Function
=================  =====  =====  ================================================================
``clk``            in     1      core clock
``rst_n``          in     1      synchronous reset from the top's synchronizer, active low
``slice_id``       in     3      the slice's index, tied by the top
``scan_en``        in     1      scan shift enable
``scan_in``        in     4      scan chain inputs
``scan_out``       out    4      scan chain outputs
``fill_valid``     in     1      a fill row is present
``fill_kind``      in     2      0 weight row, 1 K row, 2 V row, 3 flush the tile buffer
``fill_last``      in     1      last row of a weight tile
``fill_addr``      in     9      K or V row address, slot times 4 plus row
``fill_data``      in     128    the row
``tile_free``      out    1      one cycle per tile buffer emptied
``kv_open``        out    1      the K and V banks take fill rows
``bus_valid``      in     1      broadcast bus beat
``bus_kind``       in     3      command kind
``bus_dest``       in     4      bit 3 set for all slices, else the one slice of bits 2:0
``bus_data``       in     128    command data
``stall``          in     1      hold the array and the result lane
``res_valid``      out    1      result lane beat
``res_sum``        out    48     partial sum or Q, K, V result
``res_residual``   out    8      residual element, or zero where the slice does not own it
``stat_issue``     out    1      the array applied a weight word to a node slot this cycle
``stat_pass``      out    3      pass of the array, coded as ``stat_pass`` of the engine
=================  =====  =====  ================================================================

Fill lane
~~~~~~~~~

The top sends at most one row per cycle. A weight row goes to the tile buffer being written, and
``fill_last`` closes that tile. The slice raises ``tile_free`` for one cycle each time the array
has read a whole tile. The top keeps a count of free tile buffers for each slice, starting at 2
after reset or a flush, takes one at the first row of a tile, and sends no row of a new tile
while any slice's count is zero. K and V rows are written at ``fill_addr`` of the K or V bank.
The top sends them only while all eight ``kv_open`` are high. A slice lowers ``kv_open`` at least
16 cycles before its attention starts and raises it when attention ends. A flush empties both tile
buffers and returns the slice's tile count to 2 (the top resets its counts at the same time).

Every fill lane has four register stages between the top's lane split and the slice port. A row
that the lane split takes from the crossing FIFO in cycle t is at the slice's fill ports in cycle
t + 4, and a flush likewise. The top sees ``tile_free`` and ``kv_open`` three cycles after the
slice drives them.

=========================  =========================================================
Stage                      Register
=========================  =========================================================
1, at the lane split       the row's valid (one copy a lane), kind, last mark and
                           address, and the NoC port's beat registers for its data
2, near                    the lane's near fill register, on the spine
3, middle                  the lane's middle fill register
4, edge                    the lane's edge fill register, beside the slice's edge
=========================  =========================================================

The last row that the top sends before it sees ``kv_open`` fall is at the slice port at most six
cycles after the slice lowered ``kv_open`` there, well within the 16 cycles by which ``kv_open``
leads attention.

Broadcast bus
~~~~~~~~~~~~~

The top sends at most one command per cycle. A slice takes a command when ``bus_dest[3]`` is set
or ``bus_dest[2:0]`` equals its ``slice_id``.

==========  ========  ======================================================================
Kind        Name      Data
==========  ========  ======================================================================
0           CONFIG    bits 1:0 word. Word 0: 27:16 H, 45:32 I, 54:48 ``ctx_head``,
                      62:56 ``ctx_count``, 79:72 ``shift_qkv``, 87:80 ``shift_o``, 95:88
                      ``shift_gu``, 103:96 ``shift_down``. Word 1: 31:16 ``c_att``
1           STEP      6:4 node count, 15:8 step number, 39:32 to 63:56 the tree index of
                      nodes 0 to 3 (5 bits each, one byte apart)
2           X0        half of an x0 row, low half first (bits 127:0, then 255:128)
3           MASK      33:32 node, 31:0 the node's mask row, 46:40 window
4           RESULT    7:0 one INT8 result for the addressed slice (q, k, v, a or m)
5           GO        2:0 the pass to start (2 attention, 4 gate and up, 5 down)
6           ABORT     none: the step is abandoned
==========  ========  ======================================================================

Bits 46:40 of MASK carry the configured ``window``, the same value in every MASK command of a
step. The base slice's MASK decode ignores them. The ECO 1 slice loads them into its window limit with
every MASK command (the specification, section *Window limit (revision ECO 1)*).

Result lane
~~~~~~~~~~~

A slice sends at most one result per cycle, and none while ``stall`` is high at its port register.
The top keeps a four-entry FIFO for each lane. In the O, gate and up, and down passes the
reduction pops one entry of every lane together, once all eight FIFOs hold one. In the Q, K, V pass
slice ``k`` sends the 16 results of a column group from cycle ``16k`` after the group closes, and
the reduction pops the lanes in turn.

Results of a column group come in the order column 0 to 3, and within a column node 0 to 3. In the
O pass the slice that owns element ``j`` sends ``x0[n][j]`` as the residual, and in the down pass
``a[n][j]``. Every other slice sends zero.

Order where requests meet
-------------------------

==========================================  =============================================================
Requests                                    Outcome
==========================================  =============================================================
KV fill and attention on the K and V banks  The fill waits at the FIFO head while any slice's
                                            ``kv_open`` is low. Attention never waits.
KV fill and the Q, K, V write of k and v    The fill row is written first. The k or v write waits one
                                            cycle.
x0 row write and array read in the          The array read takes the first cycle of each four-cycle word
feature buffer                              period, and a pending x0 row is written in one of the other
                                            three.
Unicast result and array read in the        As for x0 rows: the read keeps its cycle and the result row is
feature buffer                              written in another.
Residual read and array read                The array read keeps its cycle.
Configuration during a step                 Held at ingress until the step ends.
New ``window`` and a running step           The running step keeps the limit of its MASK commands.
(revision ECO 1)                            The new one applies from the next step header.
Rejected configurations or aborts while     Each gets its own status packet, in the order of the
egress holds a status packet                events. A header waits at ingress while fewer than two
                                            places of the status queue are free.
Step packet during a step                   Held at ingress until the step ends.
Stall and every lane                        Stall stops weight issue, result sends and the top's
                                            reduction together. The NoC port and the fill lanes go on
                                            until the tile buffers are full. Ingress goes on until the
                                            broadcast bus would have to wait.
Weight tile while the tile buffers are      The tile waits in the crossing FIFO and ``noc_tready``
full                                        falls once the FIFO and the two-entry pin register
                                            slice in front of it are full.
Reset of one domain and the crossing FIFO   Given in the specification (section *Resets*).
==========================================  =============================================================
