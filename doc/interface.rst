Interface of Downstream-CGRA
============================

This note gives what is seen at the ports and programmer-visible registers of both levels, ``cgra_top`` and
``cgra_tile``. It is written so that a testbench and a reference model can be built from it and the sparse
issue rule in the specification (Sparse). Rates, floorplan and the derivation of the sizes are in the
specification.

Release 1.1 changes the tile's sparse issue rule, what a stop does to the links, when a configuration beat
waits for a job, when a tile's error is cleared, and what follows a bad top register address. Every port,
register and instruction field of both levels is as in v1.0. What the sparse rule changes at the ports is the
latency of sparse pairs, the end of a sparse job, and which register reads near a sparse slot are repeatable.

Conventions
-----------

- Every handshake is valid/ready. A word transfers in a cycle in which both are high at the rising edge of
  ``clk``. A valid, once raised, stays high with stable data until the transfer. Ready may change freely.
- Values are INT8 two's complement, accumulators INT32 with wraparound (modulo 2\ :sup:`32`).
- Byte ``k`` of a word or beat is bits ``[8k+7:8k]``. Word 0 of a line is bits ``[31:0]``.
- Tile rows count from 0 at the south (next to the control strip) to 3 at the north. Tile columns count from 0
  at the west. North is increasing row.
- Bitmap bit ``i`` set means position ``i`` holds a nonzero. Nonzeros are packed in ascending position, so a
  value's index is the count of set bits below its position.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 900 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - Core reset, active low, synchronized inside
   * - ``ev_clk``
     - in
     - 1
     -
     - Event clock, 200 MHz, asynchronous to ``clk``
   * - ``ev_rst_n``
     - in
     - 1
     - async
     - Event-domain reset, active low, synchronized inside
   * - ``event_start``
     - in
     - 1
     - ``ev_clk``
     - Job start request, one ``ev_clk`` cycle wide
   * - ``event_done``
     - out
     - 1
     - ``ev_clk``
     - Job end, one ``ev_clk`` cycle wide
   * - ``event_error``
     - out
     - 1
     - ``ev_clk``
     - Error report, one ``ev_clk`` cycle wide
   * - ``sp_rd_req_valid[3:0]``, ``sp_rd_req_ready[3:0]``
     - out, in
     - 4
     - ``clk``
     - Read request handshake, one bit per stream
   * - ``sp_rd_req_addr[63:0]``
     - out
     - 4 x 16
     - ``clk``
     - Read address of stream k in bits ``[16k+15:16k]``, in 64-bit words
   * - ``sp_rd_valid[3:0]``, ``sp_rd_ready[3:0]``
     - in, out
     - 4
     - ``clk``
     - Read data handshake, one bit per stream
   * - ``sp_rd_data[255:0]``
     - in
     - 4 x 64
     - ``clk``
     - Read data of stream k in bits ``[64k+63:64k]``
   * - ``sp_wr_valid``, ``sp_wr_ready``
     - out, in
     - 1
     - ``clk``
     - Partial-sum write handshake
   * - ``sp_wr_addr[15:0]``
     - out
     - 16
     - ``clk``
     - Write address, in 128-bit lines
   * - ``sp_wr_data[127:0]``
     - out
     - 128
     - ``clk``
     - Four INT32 partial sums, word 0 in bits ``[31:0]``
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - static
     - Scan shift enable and test mode. ``scan_en`` may be high only while ``test_mode`` is high, because
       it drives the scan flops' shift select directly.
   * - ``scan_in[31:0]``, ``scan_out[31:0]``
     - in, out
     - 32
     - ``clk``
     - Scan chains (shift mode only)

The read response channel of each stream returns data in request order. It has no tag. The block keeps the
count of outstanding reads on each stream and never has more than eight outstanding.

Jobs
----

A job is started by ``event_start``. The control strip first fetches the job descriptor on stream 0 from
address ``DESC_ADDR`` (0 after a core reset). The descriptor is a packet of kind top configuration. Its payload
writes the top registers below. When the last descriptor beat has been applied, all four streams start at
once, each reading ``COUNT_INNER x COUNT_OUTER`` beats from its address generator. A stream whose count is zero
stays idle.

Stream k feeds column k. The beats of a stream form packets, each a header beat followed by payload beats. The
payload beats of a tile packet go up column k's bus with the header's kind and row mask.

The job ends when every stream has received all its beats, every column bus and tile is idle, every tile has
ended its schedule, and the partial-sum writer has written every word, partial lines included. ``event_done``
then pulses once. A job that meets an error is aborted (see Errors) and ends the same way, with
``event_error`` pulsing in the same ``ev_clk`` cycle as ``event_done``.

An ``event_start`` while a job runs is ignored. The core finishes a job three to four ``ev_clk`` cycles before
``event_done`` reaches the port, so at the end of a job the rule is counted from the ``ev_clk`` edge at which
``event_done`` is high. A start that the block samples at the third edge before it, or later, starts the next
job, and the ``event_done`` that follows still belongs to the job before. A start sampled at the fifth edge
before it, or earlier, is ignored, and one at the fourth edge may be either. An ``event_start`` while the core
domain is in reset, or within the reset recovery time below, is dropped.

Address generators
~~~~~~~~~~~~~~~~~~

Stream k issues ``COUNT_OUTER[k] x COUNT_INNER[k]`` reads. Read number ``(j1, j0)``, with ``j0`` the inner
index, has the address ``BASE[k] + j1 * STRIDE[k] + j0``, modulo 2\ :sup:`16`. Reads are issued in order of
increasing ``j1``, then ``j0``. The descriptor fetch reads ``DESC_ADDR`` and then, once the header has arrived,
the number of payload beats that it gives, at consecutive addresses. A stream's count must end at the last
beat of a packet, otherwise the job's outcome is undefined.

Packets
~~~~~~~

.. list-table:: Header beat
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - ``[2:0]``
     - kind
     - 0 values, 1 bitmap A, 2 bitmap B, 3 dense operands, 4 tile configuration, 5 top configuration
   * - ``[6:3]``
     - rows
     - Destination rows of the stream's column, bit r for row r (tile kinds only)
   * - ``[15:7]``
     - reserved
     - Zero
   * - ``[31:16]``
     - beats
     - Number of payload beats that follow, 0 to 65535
   * - ``[63:32]``
     - reserved
     - Zero

A header with kind 6 or 7, or a top configuration packet anywhere but in the descriptor fetch, is an error. A
descriptor header of any other kind is an error too. A header of an allowed kind with zero beats is accepted and
has no effect. Top configuration payload beats carry a register address in bits ``[39:32]`` and a value in bits
``[31:0]``.

.. list-table:: Top registers
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Reset
     - Function
   * - ``0x00 + 4k``
     - ``BASE[k]``
     - 15:0
     - 0
     - First read address of stream k
   * - ``0x01 + 4k``
     - ``STRIDE[k]``
     - 15:0
     - 0
     - Address step of the outer count
   * - ``0x02 + 4k``
     - ``COUNT_INNER[k]``
     - 15:0
     - 0
     - Reads in the inner count
   * - ``0x03 + 4k``
     - ``COUNT_OUTER[k]``
     - 15:0
     - 0
     - Repeats of the inner count
   * - ``0x10 + k``
     - ``PSUM_BASE[k]``
     - 15:0
     - 0
     - First line address of column k's output region
   * - ``0x14``
     - ``DESC_ADDR``
     - 15:0
     - 0
     - Descriptor address of the next job

A write to any other address is an error. The registers keep their values from job to job.

Stale read data
~~~~~~~~~~~~~~~

A beat that arrives on a stream with no read outstanding is discarded and is an error (see Errors). Outside a job
it raises ``event_error`` once and has no other effect, except in the first cycles after an event reset (see
Resets). During a job it aborts the job like any other error. The SoC must also reset its port logic for the four
streams with ``rst_n``, because read data that was outstanding when ``rst_n`` was asserted cannot be told from new
data by the block alone.

Partial-sum writer
~~~~~~~~~~~~~~~~~~

Each bottom-row tile's ``south_out`` feeds a queue of its column. The writer takes a word on the link
handshake, once. It packs four consecutive words of one column into a line, first word in word 0, and writes
the line to that column's next line address, starting at ``PSUM_BASE[k]`` for each job and increasing by one
for each line. Full lines are picked round-robin among the columns that hold one, and up to two picked lines
wait for ``sp_wr_ready``. When the job's other end conditions hold, every partial line is written with its
unused words set to zero. ``event_done`` follows the handshake of the last line. Output regions are counted in
whole lines.

Event port
~~~~~~~~~~

``event_start``, ``event_done`` and ``event_error`` are single-cycle pulses on ``ev_clk``. Each crosses
between the clocks by a four-phase handshake through two-flop synchronizers, so a second pulse of the same
kind before the first has completed its handshake is merged with it. Pulses of ``event_start`` are at least
12 ``ev_clk`` cycles apart in normal use. A job that ends while the ``event_done`` of the job before is still
crossing waits for that handshake, so each job still gives its own ``event_done``. An error outside a job and
the end of a job with an error can reach the event side on neighbouring edges. The second of them then waits one
``ev_clk`` cycle, so ``event_error`` is never high for two cycles in a row, and errors that arrive on one edge give
one pulse. An error outside a job that arrives on the edge of a clean job's end is given with its ``event_done``, so
the pair then reads like the end of a failed job. Errors raised in the few cycles after the core has finished a
job, before its ``event_done`` is out, can arrive this way.

Column bus and tile ports
-------------------------

.. list-table:: Tile ports
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``, ``rst_n``
     - in
     - 1
     - Core clock, synchronous reset from the top's reset tree
   * - ``tile_row[1:0]``, ``tile_col[1:0]``
     - in
     - 2
     - Position straps, constant
   * - ``{north,east,south,west}_in[31:0]``, ``_in_valid``, ``_in_ready``
     - in, in, out
     - 32+1+1
     - Link inputs
   * - ``{north,east,south,west}_out[31:0]``, ``_out_valid``, ``_out_ready``
     - out, out, in
     - 32+1+1
     - Link outputs
   * - ``col_in_valid``, ``col_in_kind[2:0]``, ``col_in_rows[3:0]``, ``col_in_data[63:0]``, ``col_in_ready``
     - in (ready out)
     - 72+1
     - Column bus from the south
   * - ``col_out_valid``, ``col_out_kind[2:0]``, ``col_out_rows[3:0]``, ``col_out_data[63:0]``, ``col_out_ready``
     - out (ready in)
     - 72+1
     - Column bus to the north
   * - ``ctrl_start``
     - in
     - 1
     - Job active, level
   * - ``ctrl_stop``
     - in
     - 1
     - Abort, one cycle or more
   * - ``stat_busy``
     - out
     - 1
     - Tile armed, running, draining, holding a column beat, or in row 0 holding a ``south_out`` word
   * - ``stat_error``
     - out
     - 1
     - Sticky error, cleared by reset, by the start of a job and by each rise of ``ctrl_start``
   * - ``scan_en``, ``test_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, in, in, out
     -
     - Scan

Every link output and ``col_out`` comes from a register, and every ``_in_ready`` and ``col_in_ready`` from a
flop. A receiver has a two-word buffer, so words flow at one a cycle, and a word is never lost or repeated
except after a stop, which drops words (see Start, stop and status).
Inside the array, tile (r, c) ``north_out`` drives tile (r+1, c) ``south_in``, and ``east_out`` drives tile (r,
c+1) ``west_in``, with the matching valids and readies. At the array's edges, inputs are never valid and
outputs other than the bottom row's ``south_out`` are always ready, so a word sent off the array is dropped.

Column beats
~~~~~~~~~~~~

A tile keeps a copy of a beat whose row bit (bit ``tile_row``) is set, and passes the beat north with its own
bit cleared while a higher bit remains set. A beat with neither is dropped. A beat that must be both kept and
passed leaves the receive buffer only when both can take it. Beats of one column are delivered in stream order.

.. list-table:: Beat kinds at a tile
   :header-rows: 1

   * - Kind
     - Name
     - Taken by
   * - 0
     - values
     - Sparse intake (see Sparse operands)
   * - 1, 2
     - bitmap A, bitmap B
     - Pair queue. Bitmap A is always followed by bitmap B
   * - 3
     - dense operands
     - The column operand register, eight INT8 values
   * - 4
     - configuration
     - Tile registers. Held in the receive buffer from the cycle in which the tile starts a job until the job
       ends. A tile that is armed and has not started takes them, for the job that it is armed for
   * - 5, 6, 7
     - none
     - Dropped, error

A tile checks the kind only of a copy that it keeps.

A configuration beat carries the register address in bits ``[39:32]``, the target column in bits ``[41:40]``
and the value in bits ``[31:0]``. A beat whose column differs from ``tile_col`` is dropped with an error.

.. list-table:: Tile registers
   :header-rows: 1

   * - Address
     - Name
     - Function
   * - ``0x00`` to ``0x1F``
     - ``CTX``
     - Context slot ``addr[4:1]``, low half (``addr[0]`` = 0) or high half of its 64-bit instruction
   * - ``0x20`` to ``0x2F``
     - ``RF``
     - Register-file entry ``addr[3:0]``, through write port 1
   * - ``0x30``
     - ``II``
     - Initiation interval minus one, bits ``[3:0]``, so 1 to 16 slots
   * - ``0x31``
     - ``ITER``
     - Iterations of the schedule, bits ``[15:0]``
   * - ``0x32``
     - ``MODE``
     - Bit 0 wide value intake (links carry value rounds)
   * - ``0x33``
     - ``ARM``
     - Any write arms the tile for one job
   * - others
     -
     - Dropped, error

A write to ``RF`` with ``RF_ENTRIES`` below 16 and an entry at or above it is dropped with an error, and an
instruction field that names such an entry reads zero and writes nothing. The
register file, context store and registers keep their values across jobs and are cleared by reset.

Start, stop and status
~~~~~~~~~~~~~~~~~~~~~~

``ctrl_start`` and ``ctrl_stop`` are registered at the tile's edge, so each acts one cycle after it is seen at
the port. Counting from the registered copy, a tile starts a job in the cycle after it is armed while
``ctrl_start`` is high, or in the cycle after ``ctrl_start`` rises while it is armed. Starting clears ``ARM``
and ``stat_error``, and each rise of ``ctrl_start`` clears ``stat_error`` as well. A job issues slots 0, 1,
... ``II`` - 1, then again, for ``ITER`` iterations, and ends when the last issue has left the pipeline and,
from release 1.1, the tile has taken every value beat and round of every pair that has retired. A job
with ``ITER`` = 0 ends at once. At the end of a job the column operand register and all sparse state are
cleared.

``ctrl_stop`` aborts: no slot issues after the cycle in which it is seen, and ``ARM``, the column operand
register and the sparse state are cleared. After ``ctrl_stop`` the issues in flight end without waiting
for room at their outputs. Their output words are dropped, and the register-file entries that they write are
undefined. While ``ctrl_stop`` is high the tile still passes beats north, but discards its own copies of every
kind.

The tile flushes its links while ``ctrl_stop`` is high and, in a tile that runs a job, until the stopped job has
ended. It empties its four link receive buffers, takes every word offered without keeping it, and loads no new
word into a link output register. A word already in an output register stays until its handshake. At the top
``ctrl_stop`` is held until the aborted job has ended, so every tile flushes over the same cycles and an aborted
job leaves no word in any link, in both value modes. In column-only mode, value beats that arrive after
``ctrl_stop`` has fallen are dropped with an error (specification, Sparse).

``stat_busy`` is high while the tile is armed, running or draining, while its column receive buffer holds a
beat, while ``col_out_valid`` is high, and, in row 0, while ``south_out_valid`` is high.

Instructions
------------

Each slot holds a 64-bit instruction. Every field acts in the same issue.

.. list-table:: Instruction fields
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - ``[3:0]``
     - ``alu_op``
     - 0 none, 1 add, 2 sub (a - b), 3 and, 4 or, 5 xor, 6 shift left, 7 shift right logical, 8 shift right
       arithmetic (by ``b[4:0]``), 9 minimum, 10 maximum (signed), 11 move b, 12 to 15 none
   * - ``[7:4]``
     - ``alu_dst``
     - Entry written through write port 0
   * - ``[11:8]``
     - ``alu_a``
     - Entry read on read port 0
   * - ``[15:12]``
     - ``alu_b``
     - Entry read on read port 1
   * - ``[17:16]``
     - ``alu_bsel``
     - b operand: 0 read port 1, 1 immediate, 2 input word, 3 reserved (read port 1)
   * - ``[25:18]``
     - ``imm``
     - Immediate, sign-extended
   * - ``[27:26]``
     - ``mac_op``
     - 0 none, 1 dense, 2 sparse, 3 none
   * - ``[28]``
     - ``mac_clear``
     - In iteration 0, the slot's first issue accumulates from zero instead of the entry
   * - ``[32:29]``
     - ``mac_acc``
     - Accumulator entry, read port 3 and write port 1
   * - ``[36:33]``
     - ``mac_w``
     - Entry read on read port 2 (weights, or a link output)
   * - ``[39:37]``
     - ``in_src``
     - Input word: 0 column operand low half (bytes 0 to 3), 1 high half (bytes 4 to 7), 2 north, 3 east, 4
       south, 5 west, 6 and 7 none (a zero word, and no input is read)
   * - ``[44:40]``
     - ``take``
     - Consume: bit 0 column operand, bits 1 to 4 north, east, south, west input
   * - ``[52:45]``
     - ``out_sel``
     - Two bits each for north ``[46:45]``, east, south, west ``[52:51]``: 0 none, 1 accumulate result, 2 the
       opposite input (north output takes ``south_in``), 3 read port 2
   * - ``[53]``
     - ``out_last``
     - Outputs act only in the last iteration
   * - ``[63:54]``
     - reserved
     - Zero

An issue reads an input when its ``in_src`` word is used (``mac_op`` dense, or ``alu_bsel`` 2 with ``alu_op`` 1
to 11), when an output passes it, or when its ``take`` bit is set. The issue waits until every input that it
reads is valid, and until every output that it writes has room. While an issue waits for an input, no later
issue enters stage R and the older issues complete behind it. An output without room stops the whole datapath
through its clock gate. In both cases the result latencies below, counted in issues, stay as they are. An input
whose ``take`` bit is clear is left in place for a later issue. A link input in wide value mode must not be read
by instructions.

Dense MAC: lane ``i`` (0 to 3) multiplies byte ``i`` of the read port 2 word by byte ``i`` of the input word.
The accumulate result is the entry's value (or zero, with ``mac_clear`` in iteration 0) plus the sum of the
four products, modulo 2\ :sup:`32`. It is written back to ``mac_acc``. With ``mac_op`` 1 and ``mac_acc`` equal
in consecutive issues, the accumulation closes every cycle.

An output with ``out_sel`` 1 takes the issue's accumulate result (zero when ``mac_op`` is 0 or 3).

Register-file timing
~~~~~~~~~~~~~~~~~~~~

An issue passes through four stages, one cycle each in the absence of stalls: I (instruction register), R
(read ports 0 to 2 and inputs), X (ALU, multiplies) and A (read port 3, sum and accumulate, outputs loaded). A
write is readable in the cycle after it. In slots, counting issue ``n`` and the later issue ``n + k``:

.. list-table:: Result latencies
   :header-rows: 1

   * - Result of issue ``n``
     - Seen by issue ``n + k``
     - Path
   * - ALU result
     - ALU operands a and b from ``k`` = 1
     - Bypass at ``k`` = 1, register file after
   * - ALU result
     - read port 2 from ``k`` = 2, read port 3 from ``k`` = 0
     - Register file (read port 3 is read in stage A, after the write)
   * - Accumulate result
     - read port 3 from ``k`` = 1
     - Register file, so the accumulate loop closes in one slot
   * - Accumulate result
     - read ports 0 to 2 from ``k`` = 3
     - Register file
   * - Accumulate result
     - a link output of the same issue
     - Direct, ``out_sel`` 1

Write port 0 (ALU of issue ``n + 1``) and write port 1 (accumulate of issue ``n``) reach the register file in
the same cycle. When both hit one entry, the ALU result is written and the accumulate result is lost. The
accumulate result still goes to any output of issue ``n`` that selects it. A configuration write to ``RF``
happens only while the tile runs no job.

Sparse operands
---------------

A sparse job multiplies pairs of 64-position vectors held as a bitmap and packed values. For each pair the
column delivers bitmap A, then bitmap B, then the pair's values. The values of a pair form one merged stream:
for every position ``p`` from 0 to 63 where either bitmap is set, A's value if bitmap A has ``p``, then B's
value if bitmap B has ``p``. The stream holds ``L = popcount(A) + popcount(B)`` bytes, and a match (a position
set in both) gives two adjacent bytes.

.. list-table:: Value delivery
   :header-rows: 1

   * - ``MODE[0]``
     - Column beats of kind values
     - Link rounds
   * - 0 (column only)
     - ``max(2, ceil(L / 8))`` beats carry the stream, zero padded
     - None
   * - 1 (wide)
     - Exactly 2 beats carry bytes 0 to 15, zero padded
     - ``ceil((L - 16) / 16)`` rounds, when ``L`` > 16, carry bytes 16 onwards

A link round is one word on each of ``north_in``, ``east_in``, ``south_in`` and ``west_in`` (stream bytes 0 to
3, 4 to 7, 8 to 11 and 12 to 15 of the round). The tile takes the four words of a round in one cycle, when all
four are valid. The last beat and the last round of a pair are zero padded. Beats and rounds of a pair follow
its bitmaps, and the next pair's bitmaps follow the pair's last value beat on the column.

A sparse MAC issue (``mac_op`` 2) takes up to four of the next matches of the pair at the head of the queue
and multiplies A's value by B's value in each. Lanes without a match give zero. How many matches an issue takes
and when it goes are set by the issue rule in the specification (Sparse). From release 1.1 a pair's first issue
takes the matches already filtered in, so the split depends on when the values arrive. While the pair has
matches left after the issue, the slot issues again, in the same iteration, and only the MAC acts on these
repeated issues. The issue that takes the pair's last matches, or the only issue of a pair with no match,
retires the pair and carries all the instruction's other fields. So one iteration of a schedule with one
sparse slot is one pair. A pair cut by a stop puts out no word, and the entries that its instruction
writes are undefined.

The tile accepts one pair every ``max(4, ceil(m / 4))`` cycles for a pair with ``m`` matches, with its inputs
at full rate in wide mode. With bitmap B in the tile's column receive register in cycle 0 and every value
right behind it, a pair whose first match lies in its first 16 stream bytes has its first gathered operands at
the multipliers in cycle 4 in release 1.1, whatever its length, and so has a wide-mode pair whose first match
lies in its second or third 16 bytes while those rounds wait in the link receive registers (the chunk-skip
rule). Seen at the ports, for such a pair with all
its matches, at most four, in those 16 bytes, in a one-slot sparse loop whose output takes the accumulate
result, the output's valid rises at most seven cycles after the cycle of bitmap B's ``col_in`` handshake. The
other cases, late values and the counts of v1.0 are in the specification (Sparse).

A value beat with no pair waiting for values, or a bitmap B without a bitmap A before it, is dropped with an
error. In wide mode a link round that arrives before its pair is ready waits in the link receive buffers.

Errors
------

A tile's errors set ``stat_error``, which holds until reset, the tile's next start or the next rise of its
``ctrl_start``. At the top, the rise of a tile's ``stat_error``, a bad header kind, a bad top configuration
address and a stale read beat raise an error. ``ctrl_start`` rises at the start of every job's streams, so every
tile error in a job reaches ``event_error``. An error during a job aborts it: the tiles get ``ctrl_stop`` until
the job ends and flush their links, the streams issue no more reads, the outstanding reads are received and
discarded, the column buses are drained, and the job ends with ``event_done`` and ``event_error`` together. The
lines that an aborted job writes are not results. A bad top register address in the descriptor, in its last
payload beat as well, ends the job before the streams start, so the job reads nothing beyond its descriptor.
No payload beat after the bad one is applied. An error outside a job pulses ``event_error`` alone.

Conflicts
---------

Where two requests can meet on one address or resource, the outcome is given below, or the order is stated to
be free. The last column names the top testbench run (``test=NAME``) and the step of it that shows the outcome.

.. list-table:: Meetings at the top's ports
   :header-rows: 1

   * - Meeting
     - Outcome
     - Top testbench
   * - Two streams read one address, in one cycle or in any order
     - Each stream receives the word that the SoC returns for its own request. The block compares no addresses
       between streams and never writes through one, so the SoC may serve the reads in any order.
     - ``sparse``, twin columns: streams 1 and 2 read one block of pairs from the same addresses in the same
       cycles
   * - Two columns write lines to one address (output regions that overlap)
     - Both lines are written, each with its own column's words. Which of them the address keeps depends on the
       order in which the columns' lines become ready, so the order is free and regions should not overlap.
     - ``sparse``, twin columns: columns 1 and 2 write different sums into one region
   * - A line write and a read of the same address in one job
     - The block does not order them. The read returns what the SoC holds when it serves the read, so a job must
       not read its own output region.
     - None, because the outcome is the SoC's
   * - A descriptor writes one top register twice
     - Payload beats are applied in order, so the later value holds.
     - ``sparse``, twin columns: ``DESC_ADDR`` written twice
   * - ``event_start`` while a job runs
     - Ignored, except in the last cycles before ``event_done`` (see Jobs)
     - ``chain``: a start in mid-job, and starts from seven edges before ``event_done`` to two after it
   * - Two ``event_start`` pulses within one handshake
     - One job (see Event port)
     - ``chain``: two starts two edges apart
   * - The end of a job and the ``event_done`` of the job before, still crossing
     - The job waits for the handshake, and each job gives its own ``event_done`` (see Event port)
     - ``chain``: a job with an empty descriptor and no stream counts, started from four edges before the
       ``event_done`` of the job ahead to the edge of it
   * - ``event_start`` in a reset or in its recovery time
     - Dropped, at the edges given under Resets
     - ``reset_traffic``: a start inside each reset and at eight edges from 1 to 12 after it
   * - A read beat with no read outstanding
     - Discarded, and an error (see Stale read data)
     - ``errors``
   * - An error outside a job and the end of a job
     - After a failed job, a report that arrives on the edge after the other waits one cycle, and reports on
       one edge give one pulse. After a clean job, an error on the edge of ``event_done`` is given with it (see
       Event port).
     - ``errors``: an unrequested beat in each cycle from 25 ns before ``event_done`` to 5 ns after it, at a
       clean and at a failed job
   * - A reset during a start, done or error transfer
     - See Resets
     - ``cdc_start``, ``cdc_done``, ``errors``

Inside a tile, requests meet at the register file and at the configuration registers.

.. list-table:: Meetings inside a tile
   :header-rows: 1

   * - Meeting
     - Outcome
   * - Both write ports on one register-file entry in one cycle
     - The ALU result is written and the accumulate result is lost. The accumulate result still goes to any
       output of its own issue that selects it (see Register-file timing).
   * - A configuration beat for a tile that runs a job
     - From the cycle in which the job starts, the beat waits in the column receive buffer until the job has
       ended, and the beats behind it wait too. The write then acts for the next job, so a configuration write
       to ``RF`` happens only while the tile runs no job.
   * - A register read within two slots of an accumulate into the same entry, with a sparse slot among them
     - From release 1.1 the value read depends on when the sparse pair's values arrive. Schedules must not
       contain such a read (specification, Sparse, with the two further cases given there).

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Minimum length
   * - ``rst_n``
     - Every core-domain register, every tile, the core end of each event handshake, and the event end through
       its synchronized copy
     - 16 ``ev_clk`` cycles (80 ns)
   * - ``ev_rst_n``
     - Every event-domain register, and the core end of each event handshake through its synchronized copy
     - 16 ``ev_clk`` cycles (80 ns)

Both resets are asynchronous at their pins and pass a two-flop synchronizer in their own domain, in both
directions, because no scan flop of the kit has an asynchronous reset. A domain is therefore in reset from
the third rising edge of its clock after the pin falls until the third rising edge after the pin rises. A
transfer can still complete at the first three edges after the pin falls, and none completes after them. In
test mode the synchronizers are bypassed and the pins act at the next edge. Each is also synchronized into the other domain. The minimum length covers the two
synchronizers in series (four cycles of the slower clock), the three-stage reset tree to the tiles, and the
clock-gate latches, which open while their domain is in reset, with margin. After a reset is released,
``event_start`` is dropped when sampled before the eighth rising edge of ``ev_clk`` after the release, and is
taken from the tenth. At the eighth and ninth edges after a release of either reset it may be taken or
dropped. The scratchpad ports accept their first transfer in the cycle after the core's synchronized reset
ends: ``sp_rd_ready`` and ``sp_wr_valid`` are low while the core is in reset, and ``sp_rd_req_valid`` is low
until a job starts.

A core reset alone aborts a job without ``event_done``. A pending ``event_start`` crossing is cleared, so no job
starts after the reset that was not asked for after it. An event reset alone clears the event side. A job
that runs on goes on, and its ``event_done`` is dropped if the event side was in reset when it completed.

A done or an error that is still crossing when either reset is asserted is reported once or not at all, and never
after the reset has ended. The core end of each handshake leaves reset only when the event reset's copy has
reached the core, at the third ``clk`` edge after the event domain's synchronizer releases, which is up to about
12 ``clk`` cycles after ``ev_rst_n`` rises. An error raised before then is dropped. So after both resets, a read
beat with no read outstanding that the block takes in its first cycles is discarded without ``event_error``.

Reset checks
~~~~~~~~~~~~

The runs below apply each reset alone and both together in each situation, at the minimum length of 80 ns.
Two steps hold a reset longer: in ``reset_traffic`` the event reset over the end of a job lasts until 150
cycles after the job's last line, and the core reset that receives an ``event_start`` lasts at least 18
``ev_clk`` cycles. The first reset of every run other than ``reset_random`` lasts 100 ns.
In test mode, ``reset_traffic`` also asserts ``ev_rst_n`` alone in every second ``clk`` cycle of the 22 ns
before ``event_done``.

.. list-table:: Top testbench runs for each reset
   :header-rows: 1

   * - Situation
     - ``rst_n`` alone
     - ``ev_rst_n`` alone
     - Both together
   * - From a random start
     - ``reset_random`` seed 2, from a random state of both domains, then ``ev_rst_n`` alone. Four-state:
       ``make xcheck XCHECK_ARGS=+core_only``
     - ``reset_random`` seed 3, from a random state with the core left as it started, then ``rst_n`` alone
     - ``reset_random`` seed 1. Four-state: ``make xcheck``
   * - In mid-traffic
     - ``reset_traffic``: two traffic jobs, and each column inside a sparse pair. ``errors``: reads
       outstanding in a packet
     - ``reset_traffic``: a job that runs on, and a job that ends inside the reset
     - ``reset_traffic``: two traffic jobs
   * - Access in the first cycle after the reset
     - ``reset_traffic``: a read beat offered in the first ``clk`` cycle, and ``event_start`` at ``ev_clk``
       edges 1, 2, 4, 7, 8, 9, 10 and 12 after the release
     - ``reset_traffic``: ``event_start`` at the same edges
     - ``reset_traffic``: a read beat in the first ``clk`` cycle, and ``event_start`` at the same edges
   * - In each ``clk`` cycle of a start transfer
     - ``cdc_start``
     - ``cdc_start``
     - ``cdc_start``
   * - In each ``clk`` cycle of a done transfer
     - ``cdc_done``
     - ``cdc_done``
     - ``cdc_done``
   * - In each ``clk`` cycle of an error transfer
     - ``errors``
     - ``errors``
     - ``errors``

A start transfer is swept from the ``ev_clk`` edge that raises ``event_start`` until 20 ns after the descriptor
read of an undisturbed start, a done transfer from the end of a job until 20 ns after its undisturbed
``event_done``, and an error transfer from the handshake of a read beat with no read outstanding until 20 ns
after its undisturbed ``event_error``.
