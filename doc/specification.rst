Downstream-CGRA specification
=============================

Downstream-CGRA is the sparse-capable INT8 coarse-grained array of an edge-inference and sensor-hub SoC. It
is a 4x4 array of identical compute tiles with a control strip along its south edge, hardened on ASAP7 at
900 MHz at the SS corner (0.63 V, 100 C). Each tile runs a modulo schedule of up to 16 slots from its own
context store, on a flop-based register file, a 32-bit ALU and four INT8 multiply-accumulate lanes. A bitmap
intersection and gather pipeline feeds the lanes from sparse operands. The strip fetches data and
configuration from the SoC's shared SRAM over four read streams, writes partial sums back over one 128-bit
port, and exchanges start, done and error with the SoC on a 200 MHz event clock.

The ports, registers, instruction format and every observable rule are in the interface note, except the
sparse issue rule and the programming rule that follows from it, which are under Sparse below. This note gives
the structure, the rates, the clocking, the floorplan and the derivation of the main sizes.

Structure
---------

We harden two levels. ``cgra_tile`` is a hardened block placed 16 times, every copy in orientation R0.
``cgra_top`` holds the 16 copies and the strip logic. There are no memory macros, so every store is built
from flops.

.. list-table:: Tile units
   :header-rows: 1

   * - Unit
     - Contents
   * - ``tile_context``
     - 16-slot context store with a clock gate per slot, slot and iteration counters, instruction register,
       issue and stall
   * - ``tile_regfile``
     - ``RF_ENTRIES`` x 32 bits, four read and two write ports, a clock gate per entry
   * - ``tile_alu``
     - 32-bit ALU with its bypass into the next issue's operands
   * - ``tile_mac``
     - Four INT8 lanes, signed 8x8 products, sum of four, INT32 accumulate with wraparound
   * - ``tile_sparse``
     - Two-deep bitmap-pair queue, block popcounts, prefix offsets and match masks over two cycles
   * - ``tile_gather``
     - Byte assembly of the merged value stream, intake filter, couple buffers, lane operand registers
   * - ``tile_links``
     - Four 32-bit links with registered ready, two-word receive buffers and registered outputs
   * - ``tile_column``
     - Column receive buffer, row match, pass north, beat steering and configuration writes
   * - ``tile_ctrl``
     - Arm, start and stop, the datapath clock gate, busy and error status

.. list-table:: Top units
   :header-rows: 1

   * - Unit
     - Contents
   * - ``stream_ingress`` (x4)
     - Two-entry skid buffer at the pins, outstanding-read count, header decode, payload steering
   * - ``stream_addr_gen`` (x4)
     - 16-bit address generator with base, stride and two nested counts, descriptor fetch on stream 0
   * - ``config_decoder``
     - Top configuration packets to the top registers
   * - ``column_dist`` (x4)
     - Column bus into the bottom tile of each column
   * - ``loop_sequencer``
     - Job start, descriptor, stream start, completion and error collection
   * - ``psum_writer``
     - A queue per column on the bottom row's south links, line packing, address generation
   * - ``event_sync``
     - Event-clock logic and the handshakes to the core clock
   * - ``reset_sync`` (x2)
     - One reset synchronizer for each clock

Tile pipeline
-------------

An issue passes the stages I (context read into the instruction register), R (register-file and input reads
into operand registers), X (ALU and lane multiplies) and A (sum of the four products and the accumulate).
Write port 0 belongs to the ALU and write port 1 to the MAC lanes and to configuration writes. Read ports 0
and 1 serve the ALU, read port 2 the MAC weights or a link output, and read port 3 the accumulator in stage A.
Activations reach the lanes from a link input or the column operand register, never through a register-file
port.

An issue waits in stage R for the inputs that it reads, while the older issues drain, and an output without
room stops the whole datapath through its clock gate. Register operands are sampled in an issue's first
cycle in stage R, with the previous result bypassed there, and an accumulate that finishes while the next
issue still waits is written one issue later, so the result latencies counted in issues never change with
stalls. Tiles therefore step in lockstep
while data flows, and fall out of step without loss when one waits.

The accumulate loop (read port 3, adder, write port 1, entry flops) and the ALU bypass each close in one cycle.
The review's budget for them was about 870 to 960 ps and 770 ps against the 1,111 ps period. These are the
paths that the register file's read muxes sit on, so the register file keeps its own hierarchy through
synthesis, and every run record gives its cell area and worst read and write slacks.

Rates
-----

Dense
~~~~~

A tile multiplies four INT8 pairs a cycle, so the array peaks at 16 x 4 = 64 MACs a cycle. In a dense loop the
weights stay in the register file and are read on port 2 in every issue, the accumulator is read on port 3
and written on port 1, and activations come from the column operand register. A 64-bit dense-operand beat
holds eight activations, so it serves two issues, and the column broadcasts it to its four rows (mask 1111).
A column bus therefore needs one beat every two cycles, and each stream delivers up to one beat a cycle.

``RF_ENTRIES``, the size parameter, is 8. The first synthesis of the tile gave 37,443 cells at 16 entries
and 34,495 at 8, against the plan's 26,000, so the smallest depth that the plan accepts comes nearest. The
entry fields of the instruction stay four bits wide, and entries 8 to 15 read zero.

The rate does not depend on ``RF_ENTRIES``. A dense loop uses two weight entries and one accumulator entry per
output, so with two outputs per tile it needs six entries, which fits 8, 16 and 24 alike. ``RF_ENTRIES``
changes only how many outputs and constants a schedule can keep.

.. list-table:: Dense rate against the register-file depth
   :header-rows: 1

   * - ``RF_ENTRIES``
     - Entries used by the workload loop
     - MACs a cycle per tile
     - Array
   * - 8
     - 3 (two weights, one accumulator)
     - 4
     - 64
   * - 16
     - 3
     - 4
     - 64
   * - 24
     - 3
     - 4
     - 64

Sparse
~~~~~~

For a pair with ``m`` matches the tile needs ``max(4, ceil(m / 4))`` cycles: four lanes take four matches a
cycle, and the pair queue, filter and bitmap delivery are built for one pair every four cycles. Every nonzero
of both operands must enter the tile, matched or not. With ``m`` at most 16, a pair has at most ``64 + m`` =
80 values (the union covers at most 64 positions), plus 16 bytes of bitmaps, so 96 bytes in four cycles. The
column bus delivers 8 bytes a cycle and the four links 16, so 24 bytes a cycle, which is exactly enough. With
``m`` above 16 the bound ``(64 + m + 16) / 24 <= m / 4`` holds for every ``m`` of 16 or more. In wide mode the
column carries the bitmaps and the first 16 value bytes of each pair, and the links carry the rest.

The filter writes only matched values into the buffers, as couples in match order, and the lanes take up to
four couples a cycle from the heads, wherever the matches lie in the 64 positions. The buffers hold 32
couples, 16 more than one pair can need, because two pairs in a row can deliver their matches at once. With A
full in both and B at positions 48 to 63 in the first and 0 to 15 in the second, the first pair's 16 matches
arrive in its last cycles and the second pair's in its first, so up to 28 couples wait together.

Because the value stream merges both operands in position order, a match's two values are adjacent, and a
buffer never fills with one operand while the other's partners wait behind it on the same column. This is
what keeps a column-only pair with more than 16 matches from blocking its column.

The array's sparse rate is bound by the scratchpad, not by the tiles. The SoC delivers 256 bits a cycle, one
64-bit beat a cycle on each column. In column-only mode a pair takes ``2 + max(2, ceil(L / 8))`` beats of its
column, where ``L`` is its count of nonzeros in both operands, and the four tiles of a column share those
beats. At half density (``L`` = 64) a column completes one pair every 10 cycles, so a tile gets a pair every 40
cycles, against the 4 to 16 that it can take. Dense jobs are not bound this way, because their operand beats
are broadcast.

The sparse latency must be at most 4 cycles from the bitmap pair in the tile's input registers to the first
gathered operands at the multipliers. Counted from bitmap B in the column receive register (cycle 0), with the
value beats right behind it, the pipeline is: block popcounts as the bitmap enters the pair queue (cycle 0),
prefix offsets and match masks (cycle 1), intake filter (cycle 2), buffer read into the lane operand
registers (cycle 3), so the first gathered operands are at the multipliers in cycle 4. The popcount of 64
positions with its prefix is split over two cycles, because in one cycle with the AND it needs about 1,120 ps
at SS in LVT.

The filter takes a pair's stream in chunks of 16 bytes, one chunk a cycle and in stream order. The first chunk
is the pair's two value beats of bytes 0 to 15, taken in the cycle in which the second of them is in the
column receive register, and not before cycle 2. Each later chunk (the next two value beats, or one link round
in wide mode) is taken once it is whole in its receive registers, and at the earliest in the cycle after the
chunk before it. The next pair's first chunk is taken only after the current pair's last chunk, in wide mode
in the same cycle as that last round at the earliest. A chunk is written only while the buffer holds at most 24
couples, counting the couples of a chunk written in the same cycle, so the 32 entries never overflow.

Release 1.1 adds two exceptions in wide mode, for a pair whose later rounds already wait in the link receive
registers (the chunk-skip rule):

- While the pair's bitmaps are in the block stage, its chunk 2 is dropped there when it completes no couple,
  its round is waiting, no pair waits for its first chunk and the filter has no later chunk of an earlier pair
  left. Only the A byte that chunk 2 carries into chunk 3 is kept. The pair's next later chunk is then chunk 3.
- A first chunk that completes no couple writes nothing. When the filter has no later chunk of an earlier pair
  left and the pair's next later chunk is waiting, the filter takes that chunk in the same cycle as the first
  chunk, and the later-chunk count starts one lower.

A chunk that completes no couple may still carry an A byte whose B partner opens the next chunk; that byte goes
with the carry, as it does between any two chunks. Column-only mode has no exception, since its later chunks
come on the same column beats as the first.

Issue rule
^^^^^^^^^^

Release 1.1 changes when a sparse issue leaves stage R and how many couples it takes. For the pair at the head
of the queue, with ``r`` of its matches not yet taken and ``s`` of its couples in the buffer:

- The pair's first issue goes as soon as ``s`` is at least 1 and takes ``min(4, r, s)`` couples. It takes
  fewer than four only when fewer are in the buffer and the pair has more matches left.
- Each later issue takes ``min(4, r)`` couples and waits until that many are in the buffer.
- The issue that takes the pair's last couple retires the pair. It does not wait for the pair's later
  chunks, which then hold no match.
- A pair with no match has one issue, which takes nothing and retires as soon as the pair is at the head of
  the queue, before any of its chunks is taken.

An issue's operands are at the multipliers two cycles after the filter takes the chunk that completes the
couples it takes, and one cycle after the pair's previous issue at the earliest. The ready flag, take size and
last flag are registers, formed at the end of every cycle from the next-state counts. They are used only in
the cycle in which the issue leaves R, by the lanes and the context alike. While an issue waits for another
input, or the datapath is stalled, they follow the buffer, so a pair that would split one and three can leave
as one retiring issue of four.

v1.0 stays a shipped release with its own rule. There every issue but the last takes exactly four couples and
waits until four are in the buffer, and the retiring issue also waits until the filter has taken the pair's
last chunk. A pair with at most four matches has only that issue, so its operands reach the multipliers in
cycle ``ceil(L / 8) + 2`` in column-only mode and ``4 + ceil((L - 16) / 16)`` in wide mode, however early its
matches lie. A pair with more than four matches has its first operands two cycles after the filter takes the
chunk with its fourth match. v1.0's specification gave up to 6 cycles (9 at the ports) for pairs over 16
bytes. That was the largest count its latency run met over random lengths at seed 8, not the bound of the
rule, which is given below.

.. list-table:: First operands under the v1.0 rule, cycles from bitmap B in the column receive register, every value right behind the bitmaps (derived from the rule, not measured)
   :header-rows: 1

   * - Pair
     - Column only
     - Wide
   * - At most four matches, ``L`` = 68 (the longest such pair)
     - 11 (14 at the ports)
     - 8 (11 at the ports)
   * - More than four matches, the fourth in chunk 2
     - 6 (5 when chunk 2 is a single last beat)
     - 5
   * - More than four matches, the fourth in chunk 5
     - 11
     - 8

Rate under the issue rule
^^^^^^^^^^^^^^^^^^^^^^^^^

Issuing fewer than four couples early can cost an issue slot. A pair with ``m`` of 1 or more makes
``1 + ceil((m - p) / 4)`` issues, where ``p`` (1 to ``min(4, m)``) is what its first issue takes, against
``ceil(m / 4)`` in v1.0.

- With ``m`` up to 12 that is at most ``1 + ceil(11 / 4)`` = 4 issues, within the budget of four cycles
  whatever ``p`` is.
- With ``m`` of 13 or more the pair makes one issue more than ``ceil(m / 4)`` when ``p`` is smaller than the
  last group of the v1.0 split, ``m - 4 * (ceil(m / 4) - 1)``. That never happens when ``m`` mod 4 is 1.

The extra issue costs at most one cycle, and not on every pair. A partial first issue goes only when the lanes
have caught up with the filter and turn to a pair with fewer than four of its couples in the buffer, a cycle
in which v1.0 would have issued nothing. Issue ``k`` of the pair then needs couples up to ``p + 4(k - 1)``,
never more than the ``4k`` of v1.0's issue ``k``, so no issue leaves later than its v1.0 counterpart, and the
added last issue leaves at most one cycle after v1.0's last. While the lanes are the bottleneck (``m`` over
16), the filter runs ahead by up to 24 couples and four queued pairs, so the next pair's first four couples are
already in the buffer when the lanes turn to it, and its first issue is full. The cycle is therefore paid
once each time the lanes catch up, not once a pair. Against this, the retiring issue no longer waits for the
pair's tail, and a pair without matches retires from the head of the queue. The pair queue still takes one
bitmap pair every four cycles at most.

The chunk-skip rule adds no issue. A chunk that it drops or takes early writes the same couples as before, or
none, and never later, so in every cycle the buffer holds at least the couples that it held without the rule.
A first issue then takes at least as many couples, and the count ``1 + ceil((m - p) / 4)`` can only fall.

Latency
^^^^^^^

With every value right behind the bitmaps, a pair whose first match lies in its first chunk has its first
operands at the multipliers in cycle 4, in both modes and for any length up to 128 value bytes. A pair whose
first match lies in chunk ``j`` has them two cycles after the filter takes chunk ``j``:

- In column-only mode chunk ``j`` is whole when its last beat is in the column receive register, in cycle
  ``2j``, or ``2j - 1`` when it is the pair's last chunk and holds one beat. Those pairs wait for their values,
  and two cycles from the value is the bound for late values. A first match in chunk 5 occurs only at ``L`` =
  65, where chunk 5 is one beat, hence cycle 11.
- In wide mode each link receive buffer holds two words, so only the rounds of chunks 2 and 3 can be waiting
  before the first chunk is taken. Under the chunk-skip rule a pair whose first match lies in chunk 2 has that
  chunk taken with its first chunk in cycle 2, and a pair whose first match lies in chunk 3 has chunk 2
  dropped in the block stage and chunk 3 taken with its first chunk. Both have their first operands in cycle
  4. Chunks 4 and 5 arrive as the waiting rounds leave, which makes them late-value cases: their first
  operands come two cycles after the filter takes the chunk, in cycles 5 and 6 when every round follows at
  full rate (Design review, DR-28).

The tile testbench's ``sparse_latency`` run measures at the ports, so it runs unchanged on the netlists. An
input is in its receive register in the cycle after its handshake, and output valid rises two cycles after
the operands reach the multipliers, behind the pair-sum and link output registers, so the count from bitmap B
is the port figure less three. Each pair runs on an otherwise idle tile, with the pair before it retired and
its last chunk taken before the new bitmap B arrives. Under load the latency is bounded by the rate. Only the
retiring issue drives an output, so a pair with one issue is measured directly. For a pair with more issues
the bench predicts every issue from the rule and checks the retiring issue's output cycle against the
prediction, and the first-operand count is the rule's. The run checks every pair this way, holds pairs whose
first match lies in chunk 1, and wide-mode pairs whose first match lies in chunk 2 or 3 with its round in by
cycle 2, to 4 cycles (7 at the ports for those with one issue), and holds column-only pairs of at most four
matches with late value beats to 2 cycles from the last beat of the chunk that holds their last match. Its
``FIGURE sparse_latency_cycles`` is the largest count over the pairs that it holds to 4. The table gives the
counts of seed 8 from ``signoff run`` of the patched RTL's bench (``--only bench``), with the chunk-skip rule.

.. list-table:: Sparse latency, tile testbench run ``test=sparse_latency``, seed 8, release 1.1 RTL with the chunk-skip rule
   :header-rows: 1

   * - Pairs
     - Column only
     - Wide
     - Pairs in the run, column only / wide (of them with one issue)
   * - First match in chunk 1, ``L`` 14 to 128, from bitmap B
     - 4
     - 4
     - 55 / 55 (11 / 11)
   * - First match in chunk 2, from bitmap B
     - 6
     - 4
     - 10 / 14 (9 / 10)
   * - First match in chunk 3, from bitmap B
     - 8
     - 4
     - 11 / 12 (9 / 9)
   * - First match in chunk 4, from bitmap B
     - 10
     - 5
     - 2 / 1 (0 / 0)
   * - First match in chunk 5 (``L`` = 65), from bitmap B
     - 11
     - 6
     - 5 / 1 (5 / 1)
   * - No match, from bitmap B to the retiring issue's operands
     - 3
     - 3
     - 11 / 11 (11 / 11)
   * - First match in chunk 1 and one issue, bitmap B handshake to output valid
     - 7
     - 7
     - 11 / 11
   * - At most four matches, value beats spread out, from the last beat of the chunk with the last match in the
       column receive register
     - 2
     -
     - 17

Over seeds 1 to 40 (local runs of the same bench binary, ``+test=sparse_latency`` alone) every run passes
and prints 4, over 5,326 pairs held to 4, of them 882 wide-mode pairs with the first match in chunk 2 or 3.
The counts are those of the table, except that column-only pairs with the first match in chunk 2 or 3 also
gave 5 and 7, where that chunk was the pair's last and held one beat. The other late-value cases, counted from
the arrival of the last value that the retiring issue needs, depend on how many rounds wait and how many
issues the last chunk completes. At seed 8 they gave 2 to 6 cycles, and over seeds 1 to 40 up to 7 in wide
mode with more than four matches and the rounds sent before the bitmaps. Each of them matched the rule through
its retiring issue.

Job end and stop
^^^^^^^^^^^^^^^^

A pair can now retire before its tail has been taken, so the gather unit keeps a signed count of pairs made
whole less pairs retired. It runs from -2 (a retired pair still in the filter, and a pair without matches
behind it that has retired too) to 4, so it is four bits wide. A negative count means that a retired pair still
has chunks to come, and it holds job end. A job ends only when its issues have left the pipeline and the
filter has taken every chunk of every retired pair. ``stat_busy`` and done follow job end as before, so a job
never ends with values of its own still to come. The tile testbench's ``sparse_issue`` run (seed 13) holds a
retired pair's tail back, sees ``stat_busy`` stay high, and sees it fall three cycles after the last tail input
is taken, in both modes. The -2 count is derived and has not been observed.

A stop (``ctrl_stop``) or a core reset clears the sparse unit, the signed count included, and does not wait
for a tail. The stop also flushes the tile's links until the stopped job has ended (interface note, Start,
stop and status). What becomes of the rest of the stopped pair depends on when it arrives:

- In wide mode, rounds that wait in the link receive buffers at the stop, or arrive while the links are
  flushed, are dropped. A round that reaches a tile after its flush has ended waits in the link receive
  buffers and is read by the next job as its own link input. At the top ``ctrl_stop`` is held until the aborted
  job has ended and every tile flushes over those cycles, so no round is left for the next job.
- In column-only mode, value beats of the stopped pair that arrive after ``ctrl_stop`` has fallen find no pair
  waiting and are dropped with an error. At the top the column buses are drained before ``ctrl_stop`` falls.

Register reads near a sparse slot
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Each issue of a sparse slot accumulates into the slot's ``mac_acc`` entry, and under the 1.1 rule the number
of issues that a pair makes depends on when its values arrive. Read ports 0 to 2 see an accumulate only from
the third issue after it (interface note, Register-file timing), so a read close behind a sparse accumulate, or
across a sparse slot, can see a partial sum that depends on value arrival. We count slot occurrences across
iterations, so that with ``N`` slots in the schedule slot ``s`` of iteration ``i`` is occurrence ``iN + s``. A
schedule must not contain any of these cases:

- Occurrence ``q`` reads entry ``E`` on port 0, 1 or 2, an occurrence ``w`` with ``q - 2 <= w <= q``
  accumulates into ``E`` (``mac_op`` 1 or 2 with ``mac_acc`` = ``E``), and at least one of the occurrences from
  ``w`` to ``q`` is a sparse slot. ``w`` = ``q`` arises only for a sparse slot that reads its own accumulator.
- A sparse slot whose ALU writes its own ``mac_acc`` entry. Write port 0 wins over the accumulate of the issue
  before the retiring one, so the entry ends with the ALU result plus the last issue's products, and the
  products of the earlier issues are lost.
- A sparse slot that reads on port 2 an entry that the ALU of the occurrence before it writes. Port 2 sees an
  ALU result from the second issue after it, so the read gets the new value only when the sparse slot makes
  more than one issue.

A read counts only when its value is used. That is port 0 when the slot's ALU writes an entry below
``RF_ENTRIES`` with an operation other than move, port 1 when it does so with ``alu_bsel`` 0 or 3, and port 2
for a dense MAC's weights or for an output that selects read port 2 and acts in that iteration (``out_last``).
A read three or more occurrences after the accumulate, or with no sparse slot from ``w`` to ``q``, gives what it
gave in v1.0, and so does every output of an accumulate result (``out_sel`` 1). The first case must therefore
be met by keeping such reads three slots behind the accumulate. v1.0 split a pair by its match count alone, so
these reads were repeatable there, and schedules written for v1.0 must be checked again. The tile's reference
model refuses a job that breaks the rule, and the testbench's schedule generators keep clear of it (Design
review, DR-29).

Measured rates
~~~~~~~~~~~~~~

The top testbench's workload run prints ``FIGURE dense_macs_per_cycle`` over a steady-state window of at least
1,000 cycles. The tile testbench prints ``FIGURE sparse_cycle_ratio``: the cycles between the first and the
last accepted bitmap pair divided by the sum of ``max(4, ceil(m / 4))`` over those pairs, with full, disjoint,
random, widely spread and alternating bitmaps at full input rate. The goals are at least 64 and at most 1.0.

With the 1.1 rule and the chunk-skip rule the ``sparse_rate`` run (seed 6) gives ``sparse_cycle_ratio``
0.9748, 928 cycles for 952 budgeted, in ``signoff run`` of the patched RTL's bench (``--only bench``). The 1.1
rule alone gave 0.9769 (930 cycles) in a local Verilator run, and v1.0's RTL gives 0.9758 at the same seed
(929 cycles). The run's last segment, 32 pairs of kinds drawn at random, has a ratio of 1.012 with the
chunk-skip rule (1.1 rule alone 1.024, v1.0 1.018). The goal is set on the whole run, not on a segment.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - func
     - capture
     - shift
   * - ``clk``
     - ``clk``
     - 1.111 ns
     - 1.111 ns
     - 10 ns
   * - ``ev_clk``
     - ``ev_clk``
     - 5 ns
     - 5 ns
     - 10 ns

The two clocks are asynchronous. Setup uncertainty is 35 ps and hold uncertainty 10 ps in every mode, with 5%
derates early and late. Setup is signed off at SS and hold at SS and FF.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode``
   * - func
     - 0
     - 0
   * - shift
     - 1
     - 1
   * - capture
     - 0
     - 1

``rst_n`` resets the core domain and ``ev_rst_n`` the event domain. Each is synchronized in the top, and each
is also synchronized into the other domain, so that both ends of every handshake clear when either reset is
asserted. ASAP7 has no scan flop with an asynchronous reset, so every functional flop has a synchronous reset
or none, and each tile receives a synchronous reset from a three-stage registered tree. Every clock gate's
enable is ORed with its domain's reset, so gated flops see clock edges during reset. In test mode the
synchronized resets are replaced by their pins, so that scan controls them.

The minimum reset length of 16 ``ev_clk`` cycles (80 ns, 72 core cycles) covers the reset's own synchronizer
and its copy in the other domain in series (four cycles of the slower clock, 20 ns), the three reset-tree
stages and the clock-gate latches (under 5 ns), and the four-phase handshakes' return path, with twice that
as margin. The interface note states what each reset alone does.

The scratchpad response channel has no tag, so a core reset cannot tell stale read data from new. The
integration notes require that ``rst_n`` also resets the SoC's port logic for the four streams, and the ingress
discards and flags a beat that arrives with no read outstanding.

Start, done and error cross between the clocks by four-phase handshakes through two-flop synchronizers in
``event_sync``. Synchronizers and clock gates sit behind the wrappers ``cgra_sync`` and ``cgra_clock_gate``,
which wraps ``ICGx1_ASAP7_75t_R`` with its SE pin on ``scan_en``.

Scan and clock gating
---------------------

After synthesis the flow swaps every flop for ``SDFHx1_ASAP7_75t_R`` on the database, because OpenROAD's
``scan_replace`` fails on ASAP7. That cell has only QN, so chains invert. Each tile has eight chains of under
600 flops, stitched by location after global placement, with ``scan_in`` on the west edge and ``scan_out`` on
the east edge. The top joins them into 32 chains: chain ``8r + j`` runs from a west pin through chain ``j`` of
tiles (r, 0) to (r, 3) and back to a west pin, and the strip's own flops are spread over the 32 chains.
Event-clock flops sit at the end of one chain behind a lockup latch. No chain ends on a synchronizer's first
stage.

Clock gates stand on every register-file entry (write hits), on every context slot (configuration writes),
on each tile's datapath (idle or stalled), and on each 32-bit word slot of the partial-sum writer's queues.
The writer's gates replace an enable multiplexer on each of its flops, which cost about 2,000 cells of the
top's 14,000. The link and column receive buffers, the sparse intake,
configuration and status stay on the free clock.

Floorplan
---------

The tile's link pins sit on their own edges, and each input pin is level with its opposite output pin
(``east_out[i]`` with ``west_in[i]``, ``north_out[i]`` with ``south_in[i]`` and so on), so that a link between
neighbours routes straight across the channel. The column bus enters on the south edge and leaves on the north
edge at the same x. Clock, reset, control, status, scan enable and the straps are on the south edge near its
centre. Scan inputs are on the west edge and scan outputs on the east edge. The register file and ALU sit in
the centre with the MAC lanes beside them, the sparse and gather units between the column input and the lanes,
the context store in the north-west quadrant, and the link registers at their edges. Tile signals route on M1
to M6.

The top places the tiles on a 4x4 grid with channels of 12 um at most, and a control strip about 20 um tall
along the south edge. Stream k's pins, ingress, address generator and column distributor lie under column k,
with the configuration decoder, sequencer and partial-sum writer in the middle of the strip. The write port's
pins are in the middle of the south edge, and the core clock pin at its centre. Resets, event, scan and test
pins are on the west edge, with the event and reset synchronizers at the west end of the strip. Top signals
route to M7, and M8 and M9 carry power.

Sizes
~~~~~

The tile's starting utilization of 52% is counted on the netlist after the scan-flop swap, because the swap
alone adds area to every flop. The outline follows from the first synthesis and is fixed at RTL freeze. The
figures below are filled in from the runs that measured them.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - Tile cells, ``RF_ENTRIES`` = 16 and 8
     - 37,443 and 34,495
     - First synthesis, run r01
   * - Tile outline
     - see runs
     - 52% of the scan-swapped cell area, near square
   * - Top outline
     - see runs
     - Four tile pitches of tile width plus 12 um channels, plus the strip

The requirements plan the whole array at about 430,000 cells, 16 tiles of 26,000 and 14,000 cells of the
top's own. The table sets the measured counts beside that estimate. The flow's counts for the top include
its 16 tile instances, which are left out here, and the whole array is 16 tiles plus the top's own cells.

.. list-table:: Planned size of the whole array
   :header-rows: 1

   * - Figure
     - Tile
     - Top's own cells
     - Whole array (16 x tile + top)
     - Source
   * - Planning estimate
     - 26,000
     - 14,000
     - 16 x 26,000 + 14,000 = 430,000
     - Requirements
   * - Synthesized
     - 34,701
     - 16,339 (16,355 less 16 tiles)
     - 16 x 34,701 + 16,339 = 571,555
     - Run r12 synthesis (tile also r10)
   * - Placed, before the clock tree
     - 33,574
     - 18,336 (18,352 less 16 tiles)
     - 16 x 33,574 + 18,336 = 555,520
     - Tile run r12, top run r15
   * - Final
     - 37,827
     - 22,481 (22,497 less 16 tiles)
     - 16 x 37,827 + 22,481 = 627,713
     - Tile run r12 (rebuilt identical in r14), top run r15

The array comes out 33% over the estimate at synthesis and 46% over when final, and the tile carries most of
the excess. The locked ``cells`` limit of each level is a ceiling against runaway growth, not the planned size.

Power
-----

The tile has M1 and M2 follow-pin rails, M5 vertical and M6 horizontal straps, and its supply pins on M6. The
top adds M7 vertical straps that join the tiles' M6 pins and the strip's and channels' rails, and an M8 and
M9 mesh of 1.6 um straps on a 10 um pitch, in which the two rails alternate every 5 um. M9 has a high sheet
resistance, so the fine mesh spreads each bump's current before it reaches M7. The bumps stand in rows 50 um
apart, the first over the middle of the strip, where the clock trunk and the strip's logic draw their
current. In each row the rails alternate every 25 um, so each rail has a bump every 50 um in both directions,
and a bump's pad feeds its rail's M9 strap at three points 6 um apart. The static drop limit of 3% per rail is
shared out as 1% inside the tile and 2% in the top, because the two levels' drops add.

Budgets
-------

- Scratchpad interface: 720 ps in and out against the mean clock arrival at the interface registers. An input
  goes straight into the skid buffer and an output comes straight from a flop. Of the 1,111 ps period, 35 ps of
  uncertainty and about 30 ps of register setup leave 326 ps after the input delay, so nothing is decoded before
  the first register.
- Event port: 2.5 ns in and out on ``ev_clk``.
- Tile links: a flop at each end. The tile's port budgets give 40% of the period (444 ps) inside each tile and
  20% (222 ps) to the channel, so the tile's SDC sets input and output delays of 60% of the period (667 ps).
- Control and status wires between the strip and the tiles: a flop at each end, up to about 400 um of repeated
  wire between them.
- Crossings between ``clk`` and ``ev_clk`` are bounded at one core period (1.111 ns) with their latency
  ignored.
- SLVT: at most 28% of the cells at each level. Flops and clock buffers are LVT, and SLVT goes only where slack
  needs it, in order of slack gained per unit of leakage. This is the sensitivity order of the cell assignment
  algorithm in the paper on a power consumption reduction strategy using mixed-VTH cells with unbalanced timing
  arcs (section 3, Cell Assignment Algorithm), run from the fast side. The leakage argument for keeping
  low-threshold cells off non-critical paths is that of *A Low Power Standard Cell Library Development*
  (section 1.3, Multi-threshold CMOS Technology).
