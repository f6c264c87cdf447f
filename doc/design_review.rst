Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and worked from the requirements
and the plan alone. A second reading of the plan and the requirements added the cases DR-12 to DR-16; nothing
was run for it. Each row gives the failing case, its severity, the fix now in the specification and the
interface note, and the test or run that covers it. A row whose test has not run yet says so.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A pair with A full and 16 matches needs 80 values and two bitmaps in four cycles. The column bus and two
       links give 48 values, and a 16-value window cannot hold four matches spread over 31 positions.
     - serious
     - Intake of 192 bits a cycle (column bus and all four links, wide mode). Values are filtered on intake and
       the buffers hold matched couples only. The array's sparse bound is stated against 256 bits a cycle.
     - Tile bench ``test=sparse_rate``, ``FIGURE sparse_cycle_ratio``
   * - DR-2
     - With activations loaded through write port 1 and partial sums on read port 2, a tile reaches 32 to 60
       MACs a cycle, and the rate depends on ``RF_ENTRIES``.
     - serious
     - Weights on read port 2 every cycle, accumulator on port 3 and write port 1, activations straight from a
       link or the column operand register, link outputs that take the accumulate result or pass the opposite
       input. The rate is derived at 8, 16 and 24 entries.
     - Top bench ``test=workload``, ``FIGURE dense_macs_per_cycle``
   * - DR-3
     - Valid-only links lose words under back-pressure, and a writer that packs one word of each column into a
       line waits for the slowest column, which deadlocks with a global pause.
     - serious
     - Valid/ready links and column bus with a registered ready and a two-word receive buffer, stall through
       the datapath gate, one queue per column in the partial-sum writer, four words of one column per line.
     - Tile bench ``test=links`` (its no-drop, no-repeat check), top bench ``test=columns`` (bit-exact lines under random back-pressure)
   * - DR-4
     - A MAC result written at the end of stage A is seen by read ports 0 to 2 only three issues later, so a
       partial sum sent in the next slot is stale.
     - serious
     - The interface note states every result latency in issues, the ALU-wins rule, and that a link output can
       take the accumulate result directly.
     - Tile bench ``test=rf_timing``
   * - DR-5
     - A tile that passes only the beats it does not own never passes a broadcast (rows 1111) beyond row 0.
     - minor
     - A tile keeps a copy when its row bit is set and passes the beat north with its bit cleared while a
       higher bit remains set.
     - Tile bench ``test=broadcast``, top bench ``test=rowmask``
   * - DR-6
     - A core reset during a start handshake leaves the event side's request high, and the core then starts a
       job nobody asked for. An ``event_start`` during core reset is accepted.
     - serious
     - Each reset is also synchronized into the other domain and clears both ends of every handshake. The event
       side drops ``event_start`` while the core is in reset. Minimum reset lengths cover both synchronizer paths.
     - Top bench ``test=reset_traffic``, ``test=reset_random`` (alone and together), ``test=cdc_start``, ``test=cdc_done``
   * - DR-7
     - Read data outstanding when ``rst_n`` is asserted arrives after reset and is decoded as a header.
     - serious
     - Integration rule that ``rst_n`` also resets the SoC's stream port logic. The ingress counts outstanding
       reads and discards and flags a beat that arrives with none outstanding.
     - Top bench ``test=stale``
   * - DR-8
     - A paused bottom-row tile holds ``south_out_valid`` high, and a writer on the free clock takes the same
       word every cycle.
     - serious
     - A word transfers once, on its handshake, and the writer counts handshakes.
     - Top bench ``test=columns``, every line and word count checked at job end
   * - DR-9
     - Flops behind a closed clock gate never see their synchronous reset, so valids and counters leave reset
       unknown.
     - serious
     - Every clock gate's enable is ORed with its domain's reset, and the minimum reset length counts the
       gate's latch.
     - ``make xcheck`` (Icarus, no control output unknown after reset), top bench ``test=reset_random``; gate-level simulation not run yet
   * - DR-10
     - The tile sized at 52% before the scan-flop swap starts placement well above 52%, and the fixed top
       outline leaves no room.
     - serious
     - Size the tile at 52% of the scan-swapped netlist and the top from it, recomputed from the first
       synthesis.
     - Runs r01 and r03, CI floorplan check
   * - DR-11
     - The 64-position prefix popcount with the AND in one cycle needs about 1,120 ps at SS in LVT.
     - minor
     - Prefix popcount over two cycles, with the four-cycle latency counted from the receive register.
     - Tile bench ``test=sparse_latency``, placed tile timing (r03)
   * - DR-12
     - With operands sent as separate packets, a pair with 17 matches fed over the column alone fills the A
       buffer, the beat with the 17th A value blocks the column, and the B values behind it never arrive.
     - serious
     - A pair's values travel as one stream merged in position order, so a match's two values are adjacent and
       enter the buffers together as a couple.
     - Tile bench ``test=sparse_column`` (17 to 64 matches), top bench ``test=sparse``
   * - DR-13
     - With only full lines written, the last partial sums of a column whose count is not a multiple of four
       are lost or shift the next job's lines, and ``done`` can precede the last write.
     - serious
     - Partial lines are written zero padded at job end, regions are in whole lines, each job starts at
       ``PSUM_BASE``, and ``event_done`` follows the last write handshake.
     - Top bench ``test=columns`` (counts that are not a multiple of four)
   * - DR-14
     - Sixteen matched-value entries cannot take two pairs in a row that deliver their matches together (A full,
       B at 48 to 63 then 0 to 15), so two pairs take 11 cycles instead of 8.
     - serious
     - Couple buffers of 32 entries, and the alternating pattern in the rate run.
     - Tile bench ``test=sparse_rate``
   * - DR-15
     - Counting four cycles from the head of the pair queue gives five from the tile's input registers, against
       a limit of four.
     - serious
     - Block popcounts are computed as a bitmap enters the pair queue and stored with the pair, and the latency
       is defined and tested from the column receive register.
     - Tile bench ``test=sparse_latency``
   * - DR-16
     - The address generators are configured only by packets that arrive as read data, so after reset nothing
       can load the first configuration.
     - serious
     - Every job begins with a descriptor fetch on stream 0 from ``DESC_ADDR``, which is 0 after reset, with its
       length taken from the header.
     - Top bench ``test=chain`` (boot from address 0, then a chained descriptor)
