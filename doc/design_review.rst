=========================
Ballina-XDC design review
=========================

The architecture was reviewed against the requirements before design work began. Each fault below
was shown with a concrete case worked through the design, and the design was changed to fix it. A
second review of the specification added five cases (S1 to S5). A serious fault gives wrong data,
loses an SDU or misses a target. A minor fault is a wrong estimate or a gap that later work would
have exposed. A major fault, found only in the implementation, stops the flow, makes it much longer
or spoils a hand-off view. The last column names the testbench run, model or check that covers the
fix.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Ports 2 and 4 share ctx0. Fragments A (port 2), B (port 4, one beat) and A' (port 2)
       arrive back to back. A' reads ctx0 before the write-back of A has landed, and its
       previous fragment is B. Nothing is forwarded. A' reuses the counter and keystream of A
       and loses its tail, and the write-back of A' undoes the advance of A. A context
       command of port 2 in place of B fails the same way.
     - Serious
     - End contexts wait in a write-back buffer with their port index. Each context read is
       compared with the running context and the buffer and takes the newest match.
       Configuration writes use the same buffer. A write-back wins its bank, and a read of that
       bank waits. Tails follow the same rule.
     - hazards run, pipeline model
   * - R2
     - The latency table was one cycle short. Blocks were issued only as their beats arrived and
       the tail was read when the fragment reached the coalescer. A second fragment of an SDU
       with an 8-byte tail, or a start off a block boundary, reached the egress handshake in
       cycle 33 against the limit of 32.
     - Serious
     - Latency is counted from handshake to handshake. The dispatcher issues each block one beat
       before the first byte that needs it, the coalescer fetches the tail from the descriptor,
       and a completed line loads the egress register directly. The collector and the aligner
       take a cycle each, because the keystream bus has a register at each end. The worst case is
       cycle 30, two cycles inside the limit.
     - latency run
   * - R3
     - After the idle run the block gate and the ingress gate are closed, and a four-cycle reset
       clears only the ungated flops. Counters and PORT_BASE keep their values, the init
       sequencer does not start, and ``in_ready`` stays 1, which lets a beat in during reset.
       At power-up a stray busy slot behind a closed gate survives reset and later runs a block
       that is not collected.
     - Serious
     - Reset stage 1 forces the busy flop to 1 and is ORed into the enable of each gate.
       ``in_ready`` and ``out_valid`` are held low from stage 1. The minimum reset length counts
       the latch cycle of the gates.
     - reset run (reset after idle, beats offered during and right after reset), netlist
       simulation from random start states, four-state reset simulation
   * - R4
     - An SDU arrives as F1 (40 bytes), F2 (key index 3) and F3 (40 bytes, ``in_lf``). F2 is
       dropped and the tail leaves on an error line, but F3 then opens a new SDU and leaves as a
       good one although it is the end of the broken SDU. A context write that keeps the port
       enabled in mid-SDU does the same.
     - Serious
     - A discarding state (the spare encoding 01) drops the fragments of a broken SDU up to and
       including the next ``in_lf``. Fragments with key index 1 or 2 advance the counter also
       when they are dropped.
     - hazards run, message model
   * - R5
     - A reset after two lines of an open SDU loses the open state, and the packet buffer joins
       the next SDU of that port onto the broken one without an error. A reset in the middle of
       a configuration packet makes the next key word decode as a command.
     - Serious
     - The specification states what a reset of the block alone loses. The integration notes
       require ``rst_n`` to reset the output stage of the FEC decoder and the reassembly state
       of the packet buffer as well. The ONUs are not reset, so every port leaves reset with the
       unfinished bit set and discards the rest of an SDU that the reset cut.
     - reset run (reset in mid-traffic, state and decryption after the init sequencer, the rest
       of a cut SDU dropped), message model
   * - R6
     - With checkerboard bumps the L holds about seven bumps of each rail. With 41 mW of SRAM
       estimates and about 25 mW of cells, each VDD bump feeds about 9.4 mW, and the expected
       static drop is about 3.1% against the limit of 2.4%. The lower arm carried 25 mW of
       SRAM on three bumps.
     - Serious
     - An IR budget in the specification. The SRAMs are spread over the L so that no bump feeds
       more than two. M8 and M9 straps are 2 um wide, M5 to M7 straps cross each SRAM, and
       the M9 straps under each pad are feed points. The grid is analysed with estimated power at
       the first placement.
     - early IR analysis in the placement run record, sign-off IR check at full load
   * - R7
     - The lower arm could not hold four tail SRAMs and the output FIFO SRAM. Two facing pairs
       of tails and the ofifo need more width than the arm has, and the logic left in it would
       run at 70 to 79% local utilization.
     - Serious
     - The ofifo and the egress registers stand in the lower right of the left arm, beside the
       boundary with the lower arm. The egress pins span the bottom edge on both sides of that
       boundary.
     - CI floorplan check, global route without overflow (runs 7 and 9)
   * - R8
     - The size table was short by about 3,300 flops: the S-box stage registers (about 240 for
       each engine), the coalescer bank registers (about 850) and the ofifo side band (1,150).
     - Minor
     - The table is recounted, and the outline is sized from the synthesized netlist.
     - cell count of the first synthesis in its run record
   * - R9
     - The ingress gate took its enable from a port 120 um away, at the clock root. With a
       480 ps clock tree the enable path missed by up to 80 ps.
     - Minor
     - The ingress gate sits beside the ingress register at the notch edge, and its valid flop
       opens the block gate for the next cycle.
     - clock gating checks in placed and sign-off timing
   * - R10
     - The phase of the two slots of an engine can force an idle cycle. The period is then 22
       cycles instead of 21, and saturation falls from 54.9 to 52.4 Gb/s.
     - Minor
     - A slot is reloaded in the cycle in which its result is taken. The specification states
       the period that the design reaches, and six engines meet the line rate at 22 cycles.
     - saturation run, engine unit test (``tests/engine``)
   * - R11
     - The side band of a line had no room in the 256-bit ofifo word.
     - Minor
     - A 64-entry side-band register array beside the macro.
     - random runs with long stretches of ``out_ready`` low
   * - R12
     - A LINES read right after a fragment missed the lines of that fragment, and the response
       could overtake them.
     - Minor
     - Reads travel down the pipeline as descriptors, and the back-end counters are sampled at
       the coalescer.
     - hazards run (counters read right after traffic)
   * - R13
     - An error close with an empty tail had no legal line, because ``out_bytes`` ran from 1 to
       32.
     - Minor
     - ``out_bytes`` is 0 on an error line that carries no byte.
     - hazards run (SDU broken on a line boundary)
   * - R14
     - A context write stored the tail length and open state given by software. Writing back a
       context that had been read replayed old tail bytes, or unknown ones after power-up.
     - Minor
     - A context write takes the counter, ONU, key slot and enable, empties the tail, and sets
       the state from the old state and the enable.
     - hazards run (read-modify-write of an open and of an idle context), config run

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Port 7 is idle. An SDU arrives as F1 (key index 3), F2 and F3 (key index 1, F3 with
       ``in_lf``). F1 is dropped, but no SDU was open and the port stays idle. F2 and F3 then
       leave as a good SDU without its start. At the other end, when the last fragment of an
       open SDU has key index 3, the port discards up to the next ``in_lf`` and loses the whole
       next SDU, which is good.
     - Serious
     - After a dropped fragment of an enabled port, the state follows the ``in_lf`` of that
       fragment: idle if it is set, discarding if not. The error line leaves only if an SDU was
       open.
     - hazards run (drop at the start and at the end of an SDU), message model
   * - S2
     - Clear one-beat fragments A1 (port 2), B (port 4) and A2 (port 2) reach the coalescer in
       three successive cycles. The tail of A2 is fetched before A1 has produced its tail, so
       neither the line being assembled nor a pending write matches, and A2 merges with the old
       tail. Comparing only at the merge also fails when the tail write of A1 has already
       finished.
     - Serious
     - A fetched tail is compared with the line being assembled and with each pending tail
       write in each cycle from its fetch to its merge, and takes any newer tail of its port.
     - hazards run (clear A1, B, A2 back to back), back-end unit test, pipeline model
   * - S3
     - Port 7 has an open SDU, and its second fragment has key index 3. The port discards. A
       context write with enable 1 then makes it idle, and the rest of the SDU leaves as good.
       Disabling and enabling an open port before its ``in_lf`` does the same, because state 00
       cannot record an unfinished SDU.
     - Serious
     - An enabling write leaves an open or discarding port discarding. A disabled port keeps an
       unfinished bit in bit 11 of its context, set from the ``in_lf`` of each dropped fragment
       and applied when the port is enabled.
     - hazards run (context write and disabling in mid-SDU), message model
   * - S4
     - PORT_BASE is 1024, and 20 lines of Port-ID 1029 wait in the output FIFO with
       ``out_ready`` low. A write of PORT_BASE 2048 follows. The side band holds only the port
       index, and the 20 lines leave as Port-ID 2053.
     - Serious
     - The PORT_BASE change travels down the pipeline as a descriptor. The back end holds it
       until all earlier lines have left the egress register, and then switches its copy of
       PORT_BASE, which forms ``out_port``.
     - config run, which holds lines at the egress across each PORT_BASE write
   * - S5
     - A port at counter 0 receives 20 bytes with key index 1 and then a last fragment of 10
       bytes with key index 0. One rule leaves the counter at 20 and the rounding rule makes it
       32, and the next SDU decrypts from a different byte under each reading.
     - Serious
     - ``in_lf`` rounds the counter up to a multiple of 16 for all key indexes, dropped
       fragments included. Key indexes 0 and 3 only suppress the advance by length.
     - hazards run (last fragment clear or dropped, then the next encrypted SDU), message model

Protocol model findings
=======================

This section lists what the message model and the pipeline model found, and what had to be decided
to write them. Each row below is a rule that was broken on purpose in one model, with the shortest
sequence for which the model then failed and the test of the hazards run that now covers it. The
fragments of the pipeline sequences are one beat long, and idle cycles are counted at the ingress.
The hazards run keeps ``out_ready`` high, so the backpressure that one row needs comes from the
engines, which fall behind a long run of one-beat encrypted fragments.

The rules that the models needed are stated in the specification (sections Fragments, Packets,
Context forwarding and write-back, and Tail forwarding). Two rules fall to software and are given in
the integration notes:

* The counter of a port must be brought back in step with the ONU by a context write after a
  fragment is lost, because the block cannot notice the loss.
* PORT_BASE may be written only while every port is idle or disabled.

.. list-table::
   :header-rows: 1
   :widths: 10 32 34 24

   * - Model
     - Rule broken
     - Shortest failing sequence
     - Covered by, hazards run
   * - Message
     - A drop for key index 3 without ``in_lf`` leaves the port discarding. The broken model
       returned it to idle.
     - Port 2 enabled. A fragment with key index 3 and no ``in_lf``, then a clear 8-byte fragment
       with ``in_lf``, which left as a good SDU instead of being discarded.
     - Key index 3 on an idle port, then a clear last fragment
   * - Message
     - Discarded fragments with key index 1 or 2 advance the counter. The broken model froze it.
     - Port 2 disabled. A fragment without ``in_lf``, a context write that enables the port at
       counter 0, then two 8-byte fragments with key index 1 and ``in_lf``. The second must decrypt
       from keystream byte 16.
     - SDU left unfinished while disabled, then enabled, with an encrypted last fragment
   * - Message
     - Enabling a port whose unfinished bit is set makes it discarding. The broken model ignored the
       bit.
     - Port 2 disabled. A 16-byte fragment without ``in_lf``, a context write that enables the port,
       then a clear 8-byte fragment with ``in_lf``, which left as a good SDU.
     - The same with a clear last fragment
   * - Message
     - ``in_lf`` rounds the counter also on a dropped fragment. The broken model did not round.
     - Port 2 enabled at counter 8. A fragment with key index 3 and ``in_lf``, then an 8-byte
       fragment with key index 1 and ``in_lf``, which must decrypt from byte 16, not 8.
     - Key index 3 with ``in_lf`` on an idle port off a block boundary
   * - Message
     - A context write on an open port closes the SDU with an error line. The broken model sent
       none.
     - Port 2 enabled. A clear 8-byte fragment without ``in_lf``, then a context write that disables
       the port. An error line with 8 bytes must follow.
     - Disabling write on an open port with an 8-byte tail
   * - Message
     - A context write empties the tail. The broken model kept ``tail_bytes``.
     - As above, then a context read of port 2, which must show bits 15:12 as 0 and the unfinished
       bit 11 as 1.
     - The same test, its context read
   * - Message
     - A response leaves after exactly the lines ahead of it. The broken model counted no bytes
       ahead of it.
     - Port 2 enabled. An 8-byte fragment with ``in_lf``, then a context read of port 4. The
       response must leave after the line of port 2.
     - Context read right behind a one-beat SDU of another port
   * - Pipeline
     - Each read is compared with the write-back buffer. The broken model forwarded only from the
       fragment just ahead.
     - Ports 2, 4 and 2 back to back.
     - One-beat fragments of ports 2 and 4 alternating
   * - Pipeline
     - A read waits while a write-back uses its bank. The broken model read at once.
     - Port 2, one idle cycle, then ports 4 and 2.
     - One-beat A, one idle cycle, one-beat B and A' on the same bank
   * - Pipeline
     - A context write loads the running context. The broken model left it alone.
     - Port 2, a context write of port 2, then port 2, which must see the written context.
     - Context write of A between two one-beat SDUs of A
   * - Pipeline
     - Compares use the full 9-bit port index. The broken model compared the bank address only.
     - Ports 2, 2 and 3 back to back. Port 3 took the write-back entry of port 2, which has the same
       address in the other bank.
     - One-beat fragments on ports 2, 2 and 3
   * - Pipeline
     - A read takes the write-back entry or the SRAM word in its first cycle and holds it. The
       broken model resolved it in the cycle the beat left the stage.
     - Ports 2, 4 and 2 back to back, with backpressure holding the last one for a cycle.
     - Ports 2 and 4 alternating while the engines are saturated, which holds the context stage
   * - Pipeline
     - The read is skipped only when the beat just ahead ends a fragment of the port or writes its
       context. The broken model skipped it whenever the running context had the port.
     - Port 2, two idle cycles, then ports 3 and 2.
     - One-beat A, two idle cycles, one-beat fragments on ports 3 and 2
   * - Pipeline
     - A fetched tail takes a pending tail write of its port in every cycle up to its merge. The
       broken model compared at the merge only.
     - Clear one-beat A1 (port 2), B (port 4) and A2 (port 2), all fetched before the data of A1
       arrive.
     - Clear one-beat A1, B and A2 behind an encrypted fragment of another port
   * - Pipeline
     - The same rule. The broken model compared only in the cycle in which the read data return.
     - As above, with the data of A1 one cycle later.
     - The same test with one or two idle cycles before A1 and longer fragments in front
   * - Pipeline
     - A pending tail write wins over read data that return in the same cycle. The broken model let
       the read data win.
     - As above.
     - The same test behind an 8-byte or 16-byte fragment of port 3
   * - Pipeline
     - A fragment right behind one of its own port merges with the line register. The broken model
       used its fetched entry.
     - Clear one-beat A1 and A2 of port 2 back to back.
     - Clear one-beat A1, B and A2 back to back

Implementation findings
=======================

The plan left the following cases open. Each was found in a run or by the mutant draw, and the
last column names the check that now covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - I1
     - The scan chains were stitched by location, so 9,701 of 14,410 neighbours hung on different
       clock gates. A shift path between branches that part near the root sees about 800 ps of
       clock that its ends do not share, and the 5% derate on it needed 14,381 hold buffers.
     - Minor
     - Chains group the flops by clock gate and keep the groups of one engine and of the block
       gate together (run 16: 203 neighbours differ, 3,656 hold buffers).
     - scan shift check, layout check, hold at sign-off
   * - I2
     - The first flop of a chain is a port register, because ``scan_in`` has a budget in the
       functional mode. The clock ECO searched from the data ports only, and two such flops in
       engine 1 sat up to 84 ps before the mean arrival (run 14).
     - Minor
     - The port search, which the tree stage and the ECO share, starts at ``scan_in`` too.
     - sign-off's port skew at every corner (run 15: none of 487 over 50 ps)
   * - I3
     - The plan gave no figure for how soon the block clock stops after the last transfer. A busy
       flop stuck at 1, which keeps the block clock running, changed no output and survived the
       mutant draw.
     - Minor
     - The specification states that the block clock stops one cycle after the block has
       emptied, and the idle run checks it.
     - idle run
   * - I4
     - A write enable of ``tail0`` stuck at 1 writes only the tail that is being read, which the
       reading fragment then rewrites or empties, so no output changes and the mutant survived.
     - Minor
     - The model writes each case's tail writes, and the testbench compares every tail SRAM write
       with them at the SRAM pins.
     - every bench run with a tail write
   * - I5
     - The ECO extracted parasitics in the session that then routed the changed nets. Extraction
       rewrites the routed wires, so the router started every net again and ran out of memory
       (run 14).
     - Minor
     - The ECO is split. A session with extraction writes a change list, and a second session, in
       which nothing is extracted, plays it on the router's database.
     - run 15
   * - I6
     - The port registers were brought to the mean arrival only by the ECO on the routed database,
       and the router cannot keep its wires around the change (run 15), so ``make signoff`` held
       two full detailed routes of 2 h 40 min each.
     - Major
     - The clock tree stage balances the port registers with estimated parasitics and adds the
       scan outputs' port buffers, which the ECO used to add. The ECO moves the tree only for a
       port register beyond 48 ps, and repairs only a setup miss over 15 ps or a hold miss over
       10 ps. Anything less is left to the threshold swaps, and an empty change list skips the
       second route.
     - port registers at the tree stage (run 19), sign-off's port skew
   * - I7
     - The hand-off timed all three Liberty views with one SPEF, its abstract obstructed the notch
       on every layer, so the FEC decoder could not be placed there, and its library list named a
       release of the INVBUF library that the kit does not ship.
     - Major
     - Each view is timed with sign-off's extraction of its corner, the abstract's obstructions
       are cut back to the L, and each library is the platform's first release.
     - ``make handoff`` on run 15
   * - I8
     - Bringing an early port register to the mean delays its clock, and with a minimum input
       delay of 0 ps that comes straight off the hold slack of its input. In run 15 the worst hold
       slack, +4.9 ps at FF, is ``scan_in[2]`` into the first flop of chain 2, which the ECO had
       delayed.
     - Minor
     - Hold repair after the tree stage's balancing sees these paths. No further fix while sign-off
       passes.
     - sign-off's hold at FF
   * - I9
     - Hold repair at global route routes each new buffer incrementally. Once a reroute left
       overflow that it could not clear, every later update searched the nets around it, and the
       step slowed to one buffer every two minutes (run 19, over 90 minutes in the step).
     - Major
     - Hold is repaired at the tree stage and, after detailed routing, by the threshold swaps or
       the ECO. Global route repairs hold only where at most 100 endpoints lie within 5 ps of a
       miss (run 22: 12 endpoints, 7 buffers).
     - run 19's global route trial (15 min 36 s); run 22's global route trial
   * - I10
     - Repair with estimated parasitics left setup at 0.0 ps after global route and hold at
       +7.2 ps after the tree stage (run 19's trial, no setup margin and 10 ps of hold margin).
       After detailed routing and extraction setup missed by 18.3 ps and hold by 23.4 ps, beyond
       the threshold swaps, so the ECO's 331 cells would have needed a second detailed route of
       about 2 h 40 min.
     - Major
     - Setup is repaired with 10 ps to spare at the floorplan, the tree stage and global route.
       Hold is repaired at the tree stage with 10 ps and then with 20 ps to spare, and input
       ports with a further 20 ps in the second call, so that the routed result stays within the
       swaps' reach (run 19c: the swaps alone took setup from -18.3 to +4.6 ps). The ECO moves
       the tree only past 48 ps.
     - run 21 (``make signoff``): setup -4.1 ps and hold +1.8 ps after routing, empty change
       list, sign-off's slack check passes
   * - I11
     - Hold repair with 20 or 25 ps of margin in one call left a scan input at -43 ps after
       12,117 buffers, where a margin of 10 ps mends it.
     - Minor
     - Hold is repaired in two calls, with 10 ps and then with the full margin.
     - run 20 and its tree-stage trial, run 21's tree stage
   * - I12
     - No step of the flow checks the clock-pin slew at TT after routing. In run 21 one leaf
       buffer stood about 25 um from its 12 loads, and they saw 62.5 ps against 60 ps.
     - Major
     - The tree stage moves each leaf buffer more than 10 um from the centroid of its loads onto
       it (45 of 602 on run 21's placement). The leaf buffer's SLVT twin alone had given 61.1 ps
       (run 21b).
     - sign-off's clocks check: fails on run 21 (62.5 ps), passes on run 23 (41.8 ps at TT)
   * - I13
     - The tree stage repairs input hold with a -20 ps minimum input delay and then sets it back
       to 0. OpenSTA keeps the lower of two minimum delays on a port that counts from a reference
       pin, so the -20 ps stayed in the SDC of every later stage. The ECO and the final report of
       run 23 read -1.8 ps of hold at FF on ``in_data[61]``, where sign-off read +8.6 ps as the
       worst of the block.
     - Major
     - The input margin is gone: the tree stage repairs hold in one call and leaves the input
       budgets as sign-off has them. With the margin taken out of run 23's SDC, the final
       report's slack equals sign-off's at SS and FF for hold (run 23b).
     - ``make flow-timing`` (fails on run 23: hold 10.4 ps apart at FF, 6.7 ps at TT)
   * - I14
     - The SDC that the stages hand on names the register that lay nearest the mean arrival at
       the tree stage. The designed tree moves it 3.9 to 6.7 ps off each corner's routed mean,
       so the stock final report of run 31 read hold at SS 3.9 ps and setup at TT 6.7 ps away
       from sign-off.
     - Major
     - The final stage times each corner in a session of its own with the constraints read after
       the extraction, which gives sign-off's slack exactly (run 31's database). The ECO and the
       swaps, with both corners in one session, still count from one register for both (3.2 ps
       at SS in run 31).
     - ``make flow-timing`` (fails on run 31, passes on the per-corner sessions)
   * - I15
     - The ECO's route keeps every untouched wire, but the rerouted nets run beside untouched
       ones. In run 33's first round ``in_data[58]`` gained 2.6 fF from its new neighbours and
       its input buffer saw 331 ps of slew at SS against 320 ps, which the ECO, judging the
       untouched net by its old wire, had read as 297 ps.
     - Major
     - Slew and capacitance misses at SS trigger the ECO's repair, and the analysis runs again on
       each routed result, for up to four routed rounds.
     - sign-off's electrical check (fails on run 33's first round); run 33
   * - I16
     - A net of a local tree that drives a register as well as leaf buffers is routed on the
       signal layers, while the tree stage estimates it on the clock layers. In run 37 two such
       nets, one ``BUFx12`` each for eleven leaf buffers and a register across 57 um, gave the
       register 67.3 and 60.8 ps of clock-pin slew at TT against 60 ps.
     - Major
     - The ECO splits every buffer-driven clock net where a load sees more than 60 ps at SS with
       extracted parasitics, and drives half of its loads, by location, from a copy of the buffer.
     - sign-off's clocks check: fails on run 37 (67.3 ps), passes on run 38 (46.8 ps at TT)

Release 1.1 review
==================

The plan of release 1.1 (clock and hold recovery) was checked against the requirements, the
specification and the run records for faults against the budgets and at the limits.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - Sign-off's parasitics were to drive the ECO, but sign-off extracts ``final.odb``, which does
       not exist when the ECO runs in a clean build, and in a reused build it is the previous
       run's layout. Nor had the parasitics been shown to cause the flow's -1.8 ps of hold at FF
       against sign-off's +8.6 ps.
     - Serious
     - The two endpoints were traced through both tools first. The cause was the input margin
       left in the flow's SDC (I13), not the parasitics: with it removed, the flow's own
       extraction of run 23's database gives sign-off's slack at SS and FF.
     - ``make flow-timing``: the flow's worst slack within 3 ps of sign-off's at each corner
   * - C2
     - Cutting the hold margin before the ECO could take what it leaves: the ECO repairs only
       hold misses past -10 ps, swaps cannot delay an input port or a scan input, and run 19c left
       -6.8 and -4.0 ps there, so misses of 0 to -10 ps would reach sign-off. Each non-empty
       change list also costs a full detailed route of 2 h 40 min.
     - Serious
     - The swaps judge by updated timing (run 26). The margin is cut only as far as the delay
       cells allow with the scan inputs and inputs still covered (15 ps, run 29), and the ECO
       repairs every miss that the swaps cannot reach, with extraction equal to sign-off's. Its
       detailed route keeps every wire that the list does not touch, and takes out the net of
       any pin that the router finds without access before it tries again (run 32). That route
       takes about as long as a full one, but the untouched nets keep the parasitics that the
       ECO judged.
     - runs 24, 26, 29 and 32; hold at FF in the release run
   * - C3
     - The hold-buffer target leaves no room for the measured drift. Repair adds about 900
       buffers a picosecond of margin (3,615 at 10 ps in run 19, 13,317 with the 20 ps call in
       run 22), so 5,000 allows about 11 ps, while hold drifted by 11.5 to 26 ps from the tree
       stage to the routed result.
     - Serious
     - The kit's hold delay cells (about three times the delay of ``BUFx2`` for 1.4 times the
       area) make a picosecond of margin cheap until the scan inputs come in. The drift is
       measured for each class of endpoint (run 27), and 15 ps gives 3,216 buffers on the
       designed tree (run 29).
     - ``make hold-buffers`` and hold at FF in the release run
   * - C4
     - A 500 ps insertion target sits at the topology's floor: run 18's designed tree read
       521.7 ps before legalization and repair, and its record puts the floor at 480 to 500 ps.
     - Serious
     - The target is 550 ps, lower where the derived stage budget allows.
     - ``make clock-targets``
   * - C5
     - No step acted on the 40 ps port-register target. The tree stage aims at 30 ps, and the
       routed result read 42.5 to 45.4 ps on the same engine 1 register in three runs. A tree
       move in the ECO cost 34.5 ps of setup in run 21.
     - Serious
     - The tree stage's aim is lowered by the measured shift, and the ECO acts at 40 ps.
     - sign-off's port skew and ``make clock-targets`` at 40 ps
   * - C6
     - The area change moves the recorded figures past the record check's 2%, and a missed area
       goal fails ``--release``. The clock-power saving could not be shown either way from the
       records, since run 18's tree shortens only the tree above the block gate.
     - Minor
     - The release run uses ``--record``. A target missed after three well-founded attempts
       leaves release 1.0 as the signed-off release, which the README then says. The clock-power
       target is a reduction, with the saving derived by part of the tree.
     - ``make clock-power``; the release run's record

Release 1.2 review
==================

The plan of release 1.2 (spare cells) was checked against the requirements, the specification, the
flow, the release 1.1 run records and the sign-off tool's documentation for faults at the limits and
against the budgets. The area and cell budgets held. D1, D2 and D6 are covered in release 1.2, D2 by the derivation in the specification and D1
and D6 by checks of the release run. D3, D4, D5 and D7 concern the first metal-only change on this
base, which is a later job. Release 1.2 gives only its start and its written method, and these
cases are covered when that change is signed off.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - A 20 um grid that skips the halos does not give the 25 um reach. Between the tail pairs the
       rows run only in x 199.3 to 207.3 um and 248.7 to 256.7 um, 49.4 um apart, so one grid
       column at most falls into them, and a register at the foot of the other channel is about
       40 um from a grid group. The gaps in the top row leave 4 um of rows, 24.7 um apart. Beside
       any long excluded edge a square grid reaches half a pitch across plus a pitch along, 30 um.
     - Serious
     - Groups also stand along the centre line of every channel between facing macros that the
       grid misses, and the placement script adds a group wherever a row point or a placed
       functional cell is more than 21 um from every group. In the placement trial of run 34 the
       channels took 10 groups (five between tail0 and tail1, five between key0 and key1) and
       none was needed for reach, with a worst reach of 20.0 um. In run 35's final database the
       worst reach is 20.25 um.
     - the project's reach check in ``make signoff`` (``make spare-cells``), passed in run 35
   * - D2
     - The pitch was to come from wire delay, which is not what a spare costs. A 50 um round trip
       is about 7 ps of wire, but a ``NAND2xp5`` at LVT SS goes from 21.4/14.3 ps into one pin to
       54.0/43.4 ps into 25 um and a pin, and the original driver takes about 4.3 fF more. The
       dispatcher's endpoints at +18.4 to +20.2 ps could not take even an adjacent spare.
     - Serious
     - The specification derives the cost from the kit's LVT SS tables: the driver's added delay,
       the spare's delay with the slower edge that reaches it, both wires, and the slower edge at
       the receiving pin. The plan's figures are the spare's own at 40 ps of input slew (into
       0.72 and 4.80 fF). With an x1 driver one ``NAND2xp5`` adds 109.9 ps at 25 um and 23.1 ps
       beside the driver. A change needs 150 ps of setup slack at SS for one gate at the reach,
       and no spare serves below about 30 ps. The pitch stays 20 um, which leaves room in the
       spare budget of 290 um2 for the channel and reach groups.
     - the derivation in the specification (section Spare cells), read from the cell tables
   * - D3
     - The rehearsal was planned on the route stage's database, which read hold -5.0 ps at SS and
       -4.7 ps at FF and ten slew misses in runs 30 and 33, and lacks the ECO's cells, the swaps
       and the final fill. A metal-only stage cannot mend any of it.
     - Serious
     - No rehearsal in release 1.2. The first metal-only change starts from the signed-off
       release 1.2 final database, identified by the SHA-256 checksums of its netlist and DEF in
       the release record.
     - the later change's sign-off run
   * - D4
     - "Every other wire kept" is not what this flow's router does. In run 32 it changed 20 nets,
       three of them not on the change list, and the ECO's fourth try reroutes every signal net.
       The router moves neighbours and clock trunks whatever their wire type, and ``[frozen]``
       with ``base_layers`` alone holds no wire.
     - Serious
     - The method routes only the changed nets, in a session read from the DEF with every other
       net held as special wiring, and splices the new wires back. The change's configuration
       keeps ``layers`` for the masks that must not change, with goals of no added, moved or
       resized cell and at most the patch's nets rerouted.
     - the later change's ``frozen`` check and goals
   * - D5
     - A metal-only change signed off with ``--only frozen,equiv`` and timing gets SIGNOFF
       PARTIAL at best, and leaves out routing, DRC, LVS, structure and gate simulation, which
       rewired metal can break. A DEF streamed from another folder loses its signal vias with
       warnings only.
     - Serious
     - The change's own configuration includes the same limits and runs whole, and its GDS is
       streamed from the DEF in the flow's own folder.
     - the later change's sign-off run
   * - D6
     - The stitching stage ends with ``check_setup``, which reports any register clock pin
       without a clock, and the layout check requires every SDFH flop on a chain. Spare flops
       made before that check, or counted as functional, fail both.
     - Minor
     - The groups are made after the stitching and its ``check_setup``. The chain checks count
       functional flops only, as do the size, hold-buffer, gated-flop and clock-power figures,
       which report the spares apart.
     - ``make test`` and ``make signoff`` passing with the spares in (run 35)
   * - D7
     - A trial change on an unmerged branch would leave a record of files that the repository
       does not hold. A used spare needs a new net at its output, while the change may create no
       instance.
     - Minor
     - No trial change (D3). The patch may name new nets but no new instance.
     - the later change's patch and its goal of no added cell
