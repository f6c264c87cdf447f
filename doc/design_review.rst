Design review
=============

The table lists the faults found in the plan and the requirements before design work (DR-1 to DR-16), the
faults of the design or of its checks that came to light later in runs r10 to r16 (DR-17 to DR-27), the faults
found in the release 1.1 change plan for the sparse issue rule, by a review that received only the
requirements, the specification and the plan, and by the first runs of the patched RTL (DR-28 to DR-36), and
the faults seen at the ports of both levels in simulation of the release 1.1 RTL (DR-37 onward). Each
row gives the failing case, its severity, the fix and the test or run that covers it. A row whose test or run
has not given a result yet says so, and a fault that is still open is named as such.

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
   * - DR-17
     - The top's power grid broke V6 spacing in its via stacks (V6.S.1-2-3, 25,898 markers), and the static
       VDD drop was 2.26% (15.8 mV) against the top's share of 2%, in run r10.
     - serious
     - An M8 and M9 mesh of 1.6 um straps on a 10 um pitch, via stacks at a cut pitch of 0.078 um from M2 to
       M7 and 0.114 um from M8 to M9, and bump rows starting over the middle of the strip, with 72 bumps and 216
       feed points a rail.
     - Run r13, stand-in sign-off on the routed top before its ECO. drc passes (3 of 3, on 387 of 1,935
       windows) and ir gives VDD 0.693% (4.85 mV) and VSS 0.889% (6.22 mV). Run r15 on the final top: drc and ir
       pass with the same drops.
   * - DR-18
     - Fifteen pins of the top were over the 320 ps slew limit at SS in run r10 (worst 444 ps). Extracted slew
       on long strip and channel wires was up to four times the flow's estimate, because coupling and detours
       are missing from the estimate (net1951, 103 um, 384 ps extracted against 145 ps estimated, run r12).
     - serious
     - At the top, the place and route stages repair long wires with a limit of 60 um and keep 20% margin on
       slew and load.
     - Run r13 stand-in, electrical passes with 0 pins over and a worst slew of 270.9 ps. Run r15 on the
       final top: electrical passes.
   * - DR-19
     - Stitching at the top rewired all 128 tile ``scan_in`` pins, so equiv and rtl found 128 of 3,664 tile
       inputs different from the synthesized netlist and the RTL (run r10). Chain 0 ended on the core reset
       synchronizer's first stage, which then drove ``scan_out[0]`` as well as its second stage.
     - serious
     - The top RTL wires chain ``8r + j`` through chain ``j`` of tiles (r, 0) to (r, 3), so every tile pin is
       as written in the RTL. The stitcher links only the top's own flops and puts each synchronizer's first
       stage directly ahead of its second stage, so it drives nothing else. The stitch stops if that cannot
       hold.
     - Run r13 stand-in, equiv and rtl pass (6 of 6 each), and crossings no longer reports a chain ending on a
       synchronizer stage. Run r15 on the final top: equiv, rtl and crossings pass.
   * - DR-20
     - ``reset_random`` (seed 1) failed on the top's final netlist in run r10, with ``event_error`` high for
       longer than one ``ev_clk`` cycle. The testbench drove ``scan_en`` high with ``test_mode`` low in its
       random traffic, which is outside every mode. After the scan swap every SE pin is ``scan_en``, so every
       strip flop shifted, whereas in RTL ``scan_en`` only opens the clock gates.
     - serious
     - The testbench keeps ``scan_en`` low outside test mode, and the interface note states that ``scan_en``
       may be high only while ``test_mode`` is high.
     - Top bench 16 of 16 on RTL. A diagnosis harness on the r12 netlists failed from seeds 1 to 3 with the
       testbench as it was and passed with SE tied low (3,716 departing registers on the routed netlist, then
       0). Run r15: gatesim passes on the final top netlist, 24 of 24.
   * - DR-21
     - The flat timing check counted the ``sp_*`` budgets from the mean clock arrival over all 66,535
       registers, 25.9 ps later at SS than sign-off's reference, and reported -6.5 ps on scratchpad inputs in
       run r10. In shift mode it left 29,168 registers behind clock gates untimed, because this OpenSTA drops a
       gate's unconditional clock arc once SE is held at 1, and the check counted them instead of failing.
     - serious
     - The budgets count from the 758 registers on the ``sp_*`` port paths, and the check prints its reference
       pin beside the SDC's. The check holds ``scan_en`` on the leaf pins behind its buffers instead of the
       port, which leaves the gates' SE pins free, and an untimed register or a gate held at 1 fails the check.
     - Stand-in inputs only (the tile's final netlist and parasitics, the top routed before its ECO), with 0
       untimed registers in every mode and corner. Without the gate fix the same script reported 29,168 and
       failed. Run r15 on the final top: flat timing passes in every mode with 0 untimed registers.
   * - DR-22
     - The top SDC cut hold between ``clk`` and ``ev_clk`` in shift mode too, where both clock pins come from
       one scan clock, so chain 0's step from the lockup latch into the event-clock flops had no hold check.
     - serious
     - In shift mode ``clk`` to ``ev_clk`` hold is timed, and only ``ev_clk`` to ``clk`` hold stays cut,
       because no chain steps that way.
     - Placed top of run r12, where all 152 ``ev_clk`` to ``clk`` endpoints are SDFH D pins, which ``scan_en``
       deselects, and the ``clk`` to ``ev_clk`` hold paths end on 6 D pins and 1 SI pin (worst +61 ps). In the
       run r13 stand-in, constrained and clocks pass, and the worst hold misses are at the scratchpad ports. Run r15 on the
       final top: constrained, clocks and slack pass in every mode.
   * - DR-23
     - The top's routed ECO did not route clean. In run r10 its detailed route stopped on DRT-1231 and
       routing every signal net again got through. In run r12 it stopped on DRT-1231 at SE pins that it had not
       touched (cause not found) and ended with 108 violations, and in run r13 with 364 (shorts on M2 at the
       west die edge), so the top has no final database. In r13 the ECO's ``repair_design`` with a 60 um wire
       limit put 324 buffers at the mouths of the 4 um edge corridor and the channels, where long nets cross a
       row of tiles and cannot be split.
     - serious
     - The ECO repairs slew and load with no wire length limit, since the place and route stages have already
       cut the long wires where the rows allow. Its detailed route runs in a stage of its own, with every
       signal wire removed, because routed incrementally it still stopped on DRT-1231 and left 7 violations
       at untouched cells in run r14. Delay cells go at load pins first, and the last setup misses are met
       by swapping path cells to SLVT on the routed database.
     - Run r15: the ECO routed clean (0 violations), and sign-off's slack check passes at the top (setup
       +3.7 ps, hold +11.9 ps). The ECO routes every signal net again (about 19 minutes), not only what it
       changed, so the incremental route is still open. Run r16 (clean build, the same figures) and a third
       attempt on its route stage, outside the flow: with the wires of every net within 2 um and one row of a
       changed cell removed as well (1,027 nets), a new session stopped on DRT-1231 at the same untouched SE
       pin as in r12 to r14; with that pin's net removed too, a second session routed the 1,028 nets clean,
       with timing within 2 ps of the full reroute, in half its CPU time but as long on the clock. Not taken
       into the flow in this release.
   * - DR-27
     - The top's ``6_eco`` stage, which swaps path cells to SLVT, prints a setup WNS of -1521.0 ps in runs
       r15 and r16, while the final stage reads +5.0 ps on the saved database and sign-off +3.682 ps.
     - minor
     - None in this release. A copy of the stage that asks for the design's worst slack after every swap and
       undo made the same 33 swaps with the same slacks and printed +5.0 ps: the session's timing is left
       stale by swaps and undos whose slack is asked at one endpoint only. No decision reads the figure.
     - Run r16, diagnostic copies of the stage on its routed database (record r16).
   * - DR-24
     - In the r13 stand-in the crossing check reported tile (0,3) ``scan_out[0]`` (``clk``) to the
       ``scan_out[0]`` port (``ev_clk``) as an unlisted crossing in func and capture. The stitcher moved the
       port to the new end of the chain but left the tiles' chain-end net named ``scan_out[N]``, and a netlist
       reader took that net for the port.
     - minor
     - The stitcher renames the net ``scan_tiles_out_N``, and stops if it cannot.
     - Run r15: crossings passes at the top with no unlisted crossing.
   * - DR-25
     - In the tile the mutant at ``tile_sparse_compress.sv`` line 62 (``u_rest.present[73]`` stuck at 1)
       survived the bench. In the top mutant 7 (``u_first.present[22]`` stuck at 1 in tile (3,0)) and control
       mutant 93 (``count_room`` stuck at 0) survived, and the else branches at ``loop_sequencer.sv`` lines 161
       and 177 were not reached (436 of 438 branches).
     - minor
     - The tile bench's ``sparse_latency``, ``rf_timing`` and ``links`` runs check more cases. The top bench's
       ``sparse`` run adds twin columns (streams 1 and 2 read one block from the same addresses in the same
       cycles), which kills mutant 93. Its ``errors`` and ``chain`` runs reach lines 161 and 177 and check their
       outcomes.
     - Bench, mutant and coverage checks on RTL at commits 8b76988, 6fe9fd1 and b8944f7, not in a numbered
       run. Tile 29 of 30 mutants, 562 of 562 lines and 258 of 258 branches. Top 29 of 30 and control 20 of
       20, 924 of 924 lines and 438 of 438 branches. Still open: line 62's mutant and mutant 7 survive, both
       with proofs stopped undecided. Line 161's decision is redundant with the abort path, so no port check
       can catch it being wrong. The ``chain`` run's start sweep lands on -7 to +1 edges, not -7 to +2.
   * - DR-26
     - The sparse latency limit of 4 cycles is met only by pairs of at most 16 value bytes. A longer pair waits
       for its last 16-byte chunk, so its operands reach the multipliers in cycle ``ceil(L / 8) + 2`` in
       column-only mode and ``4 + ceil((L - 16) / 16)`` in wide mode, up to 11 and 8 cycles at 68 bytes. At
       seed 8 such pairs took up to 6 cycles (9 at the ports), the largest count that random lengths met.
     - serious
     - None in v1.0, whose specification (Sparse) now gives the rule's worst case. Release 1.1 changes the
       issue rule (DR-28 to DR-34).
     - Tile bench ``test=sparse_latency`` (RTL, seed 8) holds pairs of up to 16 bytes to 4 cycles and checks
       longer pairs against the chunk rule. Open miss of the requirement for longer pairs.
   * - DR-28
     - 1.1 plan: in wide mode a pair whose first match lies in chunk 2 or 3, while its rounds already wait in
       the link receive registers, has its first operands in cycle ``j + 3`` (``j`` the chunk of the first
       match), because the filter takes one chunk a cycle. Every value is present, so this misses the
       requirement. In column-only mode chunk ``j`` is whole only in cycle ``2j``, a late-value case.
     - serious
     - The chunk-skip rule (specification, Sparse; ``eco/sparse_skip.patch``, applied after
       ``eco/sparse_issue.patch``): in wide mode a chunk 2 that completes no couple is dropped in the block
       stage while its round waits, and a first chunk that completes no couple takes the next waiting chunk
       with it. The v1.1 tag does not have it. Synthesis gives 36,031 cells (+1,155), and as an ECO of v1.0's
       tile it rewires 932 register inputs and adds 7,246 cells; placing and routing that patch took a new
       method (DR-36).
     - Tile bench ``test=sparse_latency``, seed 8, in ``signoff run --only bench`` of the patched RTL: 4 cycles
       in wide mode with the first match in chunk 2 (14 pairs) and chunk 3 (12 pairs); local runs of the same
       bench at seeds 1 to 40 print 4 in every run, over 882 such pairs. ``sparse_cycle_ratio`` 0.9748. Tile
       ECO and sign-off of the layout: run r20.
   * - DR-29
     - 1.1 plan, found by tile bench ``test=sparse_mixed`` (seed 9) on the patched RTL: each issue of a pair
       writes the slot's accumulator entry, and the number of issues now depends on when the values arrive. A
       register read sees an accumulate from the third issue after it, so a read of an entry that a MAC
       accumulates into, by a sparse slot or by one of the two slots after it, within two slots of the
       accumulate, gave an arrival-dependent partial sum (``east_out`` word 90 read 0x00000008, the model
       0xff2d1ad3).
     - serious
     - Specification rule for 1.1: schedules keep such reads three slots from the accumulate. Two more cases
       depend on the split and are kept out too: a sparse slot whose ALU writes its own accumulator entry
       (its accumulate output then holds only the last issue's products), and a sparse slot that reads on
       port 2 an entry that the slot before it writes with its ALU. The bench's generators avoid all three
       and the model fails on one as a bench fault (seen failing on seed 9 with the avoidance off).
     - Tile bench ``test=sparse_mixed``, seeds 1 to 72, on the patched RTL (local runs); a model copy with
       random first-issue sizes agreed with the 1.0 split on 11,943 clean schedules of 100,000.
   * - DR-30
     - 1.1 plan: the room test was stated as 24 stored couples before a chunk, but in wide mode two chunks can
       be written in one cycle (a pair's last round and the next pair's first chunk), 16 couples, which would
       overflow the 32-entry buffer (pairs shaped 8, 6, 8, 8 couples per chunk at full rate).
     - minor
     - The RTL has counted the same-cycle chunk's couples in the room test since 1.0; the specification
       states it.
     - Tile bench ``test=sparse_issue`` (local runs): sums right, 152 cycles for 152 budgeted; overflow is
       ruled out only through the sums.
   * - DR-31
     - 1.1 plan: the ready flag, take size and last flag are recomputed every cycle, so they can change while
       an issue waits in R or the datapath is stalled (a pair split 1 and 3 across chunks can leave as one
       issue of four).
     - minor
     - They are used only in the cycle in which the issue leaves R, by the lanes and the context alike.
     - Tile bench ``test=sparse_issue`` (local runs): the held issue takes all four couples, and a copy of the
       RTL that keeps the take size once ready fails.
   * - DR-32
     - 1.1 plan: the count of whole pairs less retired pairs reaches -2 (a retired pair in the filter and a
       zero-match pair behind it), which a 3-bit count cannot hold beside +4.
     - minor
     - A 4-bit signed count; a negative count holds job end.
     - Tile bench ``test=sparse_issue`` (local runs): both sums come out before the tail and the job waits for
       it; a copy of the RTL whose job end ignores the tail fails. The -2 count is inferred, not observed.
   * - DR-33
     - 1.1 plan: a pair whose first issue is not its retiring issue drives no port with its first operands,
       and a pair queued behind a busy pair waits on the rate, not on the pipeline.
     - minor
     - The latency figure is taken on an otherwise idle tile. The bench predicts every issue from the rule and
       checks the retiring issue's output cycle, so the first-operand count of such pairs is the rule's,
       checked through that output.
     - Tile bench ``test=sparse_latency`` for 1.1 (local runs, seeds 1 to 40): every pair's retiring output
       cycle matches the rule; 88 of the 110 pairs behind the figure are counted from the rule.
   * - DR-34
     - The patched tile routed clean (0 violations) with setup at -21.9 ps (run r17), and v1.0's timing ECO
       stage then stopped in ``repair_timing`` with RSZ-0074 on a net whose global-route guides reach one of
       three pins.
     - serious
     - v1.0's timing ECO stage is left out of the ECO's flow, since it routes every signal net again where the
       ECO routes only what it changed. The setup misses on the patch's own route are closed by v1.0's Vt
       stage, which swaps 37 cells to SLVT without moving a wire. The cause of RSZ-0074 in the guides of
       the incrementally routed net was not found.
     - Run r18 (first pass of r17's patch): setup +6.3 ps, hold +32.8 ps (SS) and +10.8 ps (FF) at the tile's
       final stage; run r18 on the proved patch: 41 swaps, setup +5.2 ps, hold +34.7 ps and +10.9 ps.
   * - DR-35
     - Sign-off of r17's patched tile (run r18) failed ``equiv`` and ``rtl``, and gate-level runs of every
       sparse test failed. The patch had taken old nets whose 8,192-pattern signatures matched, and had left
       registers whose input signatures matched, while the functions differed on rare states: a local
       gate-level run diverged first at ``u_sparse.u_gather.write_pointer[3]``, whose next state the patched
       cone computed as 0 and synthesis as 1 in a state that random patterns never drew.
     - serious
     - Simulation now only proposes. Every register input and output port that it calls unchanged, and every
       old net that the patch reuses, is proved equal by ABC (``&sat``) on a miter of the two netlists over
       shared register outputs and ports; an unproved pair, undecided ones included, is taken as changed or
       copied as logic. On r17's inputs 19 more register inputs were changed and 106 reused nets were copied.
     - Run r18: patch of 917 cells, 137 register inputs; sign-off ``equiv``, ``rtl`` and ``gatesim`` on the
       ECO'd tile, and a local gate-level run of the five sparse and error tests (all pass).
   * - DR-36
     - The ECO of the chunk-skip rule (DR-28): the incremental global route of a window around the changed
       cells stopped with a segmentation fault in ``updateDirtyRoutes`` (run r18). Left at the means of their
       neighbours, the patch's cells packed the gather unit's region (HPWL +24% in legalisation), and a full
       global route of the tile overflowed there (about 6,900 congested gcells, run r20). Spread, but
       repaired to a setup margin of 10 ps on placement estimates, the routed tile missed setup by 37.1 ps
       (TNS -7.3 ns), and 200 Vt swaps left -20.5 ps.
     - serious
     - The patch stage spreads the new cells by global placement with every start cell held in place (density
       0.75), repairs to a setup margin of 50 ps, destroys every signal wire and routes the tile again, first
       globally and then in detail. That repair also swapped three buffers of the clk tree to SLVT, which
       sign-off's ``frozen`` check refused, so a stage after the route gives every cell that drives a clock net
       its start cell back (``eco/tile_clock_restore.tcl``). A rerun of the incremental route that kept
       pin-less nets until the route had ended was stopped unfinished, so the fault's cause is not known.
     - Run r20: 0 routing violations, setup -4.3 ps after the route; after the clock tree's restore and 24 Vt
       swaps, setup +5.1 ps, hold +32.6 ps (SS) and +10.1 ps (FF) in the flow's final report; tile sign-off in
       the same run.
   * - DR-37
     - A configuration beat at the head of a tile's column receive buffer in the cycle in which the tile starts
       is written in that cycle, so a write to ``CTX``, ``RF``, ``II``, ``ITER`` or ``MODE`` right behind
       ``ARM`` acts on the starting job instead of the next.
     - serious
     - Fixed. A configuration beat is held in the column receive buffer from the cycle in which the tile starts
       until the job ends.
     - Tile bench ``arm_config`` (in the ``dense`` run): a write to ``CTX``, ``RF``, ``II`` or ``ITER`` right behind
       ``ARM`` acts on the next job. ``MODE`` behind ``ARM`` is not tested.
   * - DR-38
     - A descriptor payload beat right behind a bad top register address is written, because the address
       error and the job's abort follow the bad beat by one and two cycles. A ``COUNT_INNER`` or ``DESC_ADDR``
       written there acts on the next job.
     - serious
     - Fixed. The configuration decoder writes nothing while the address error or the job's abort is high.
     - Top bench ``after_errors`` (in the ``errors`` run): ``COUNT_INNER`` and ``DESC_ADDR`` written right behind
       a bad address.
   * - DR-39
     - A tile's ``stat_error`` is held until its next start and the strip reports only its rise, so a further
       error in a tile that has started no job since its last error is not reported, and a job whose
       configuration beat was dropped ends as clean.
     - serious
     - Fixed. ``stat_error`` is also cleared at each rise of the tile's registered ``ctrl_start``, so every tile
       error in a job reaches ``event_error``.
     - Top bench ``errors``: the second error in one tile, and ``after_errors``: a bad tile register address in
       two jobs in a row, mid-stream and as the first beat at read latency 1.
   * - DR-40
     - A stop clears neither a tile's link receive buffers nor its link output registers, and a stopped tile
       still takes its neighbours' words, so words of an aborted job stay in the links and become the next
       job's inputs, in both value modes.
     - serious
     - Fixed. From ``ctrl_stop`` until the stopped job ends, each tile empties its link receive buffers, takes
       every word offered without keeping it and loads no new word into a link output register. A word already
       offered stays until its handshake. The top holds ``ctrl_stop`` until the aborted job ends, so the job
       leaves no word in any link and the core needs no reset after it.
     - Top bench ``after_errors`` (in the ``errors`` run): a relay job aborted with words in the links, then a
       clean job checked against the model. Column-only mode only, since the top model has no wide mode.
