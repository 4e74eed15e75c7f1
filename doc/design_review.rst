Design review
=============

The plan was read before design work by reviewers who had no part in it and saw
only the requirements and the plan. Each finding below was shown with a concrete
failing case and changed the plan. A second reading of the plan later added S1 to
S3, and a reading of two later changes (the accumulator's third version and the RGMII
receive timing) added S4 to S6. A reading of the vote path's fourth version
(queues at the banks) added S7 to S9, and one of the fifth (queues at bank clusters)
S10 and S11. A reading of the changes that closed the external interfaces and the
clocks (frame start, SRAM and RGMII capture, ``LOCAL_MAC`` crossing, sensor clock
tolerance) added S12, and one of the frame-sequencing mends (frame writer busy,
result hold, command slot, clear after reset) S13 to S15. The last column names the
test or run that covers the finding in this tree, and says plainly where none does.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Consecutive votes of one lane hit the same accumulator word in runs, so without merging the crossbar accepts 0.42 to 0.75 pairs per lane per clock against 0.63 needed, and a frame with axis-aligned clutter needs 27 ms of voting
     - serious
     - A vote for the word at a lane FIFO's tail is added to that entry. The FIFO depth and bank mapping are chosen from the model's vote streams, aiming at 0.9 (third version at depth 16, the specification's mapping)
     - Vote-stream study of the fifth version (run record "Vote-stream study, fifth version"), in which every scene kind of the hexagon and both plates accepts at least 0.951 pairs a clock on average and 0.784 in the lowest window, with 1.13 to 1.71 votes an entry. Accumulator unit testbench, cases ``tail merge runs`` and ``merge limit``, against a reference whose queue fills and ready bits follow every merge clock by clock
   * - R2
     - Two lanes cannot share one table EBR, since a true dual-port EBR is at most 18 bits a port, so sharing caps each lane at a point every other clock
     - serious
     - One 512 x 36 table copy in each lane
     - Vote lane unit testbench, scenario ``rate``, which prints 15,360 pairs in 15,384 clocks for 40 edges and 384 points without stalls (a printed figure, no check). Rates runs, 0.994 pairs a lane and clock after the last pixel of each deadline frame (run record Rates 02)
   * - R3
     - A bottom-heavy 7% frame leaves a voting tail of 2 to 4 ms. With a 2.5 ms deadline the clear ends outside vertical blanking, and which edges were voted depends on SRAM arbitration
     - serious
     - Deadline 1.36 ms (122,400 clocks) after the last pixel, first set at 1.4 ms and lowered for the fast end of the sensor clock tolerance, after which the reader hands out nothing more, so the voted edges are a prefix of the list. The result carries the count, and the specification derives the distributions that are never truncated
     - Edge reader unit testbench (prefix at the deadline). Sequencer testbench (truncated flag against the final count). Top-level testbench, ``truncated_frame`` (a noise frame with ``DEADLINE`` 2000 votes fewer edges than it found, carries flag 1 and equals the model at its voted count) and ``deadline_recovery``. Rates runs, where both frames with every edge in the lower half reach the 1.36 ms deadline, are flagged truncated and equal the model (run record Rates 02)
   * - R4
     - Refinement that searches a 9-bit edge map needs 81 K words for four peaks, 1.4 times the SRAM limit in 1 ms
     - serious
     - One-bit row-major and column-major edge maps, so an axis search reads up to three words. Budget 28 K words a frame, with reads rate-limited to two in any seven clocks (at most 25.7 K in any 1 ms)
     - Accuracy run 05 (at most 18,380 words for four peaks). Refinement unit testbench, which fails on a third request within seven clocks (planted fault ``rate_three``). Rates runs, at most 17,390 refinement words in any 1 ms against 25,700, and every refinement's map reads equal to its port's requests (run record Rates 02)
   * - R5
     - A reset of one domain resets one pointer of an asynchronous FIFO, and the reader then takes stale entries as commands
     - serious
     - Every asynchronous FIFO resets both halves through a request and acknowledge handshake, and neither port takes a transfer until it completes
     - CDC FIFO unit testbench, with one-sided resets of random length in mid-traffic (at least ten of each side, and ten with words in flight) between clk_sys and clk_mem, clk_pix and the 125 MHz network clocks, in both directions, and planted faults that drop the handshake. Top-level testbench, ``pix_reset``, ``rx_reset``, ``tx_reset``, ``mem_reset``, ``refine_mem_reset`` and ``sys_reset``
   * - R6
     - A memory reset while frame N refines and N+1 votes leaves N waiting forever for lost reads
     - serious
     - A memory reset drops and reports every frame with an active SRAM client. Refinement reads time out
     - Top-level testbench, ``mem_reset`` (mem PLL unlocked at a frame start) and ``refine_mem_reset`` (unlocked at the first one-bit map read of a refinement, which is reported with flags 0 and 6 and followed by a good frame). Sequencer testbench, memory resets at random points while frames refine and vote, and refinements that end with ``timed_out`` (23 refinements cut and 11 timed out with seed 1). Refinement unit testbench, a lost read ends the refinement with ``timed_out`` (planted faults ``time_out_*``). A lost read cannot be caused from the pins, so the time-out has no top-level case
   * - R7
     - A camera that comes back with power-on settings fails every frame until the host reprograms it
     - serious
     - The host writes the setup list once and the I2C master replays it (see S2 for the final rule)
     - Sensor I2C unit testbench (replay after a drop, periodic replay, stop on a missing acknowledge). Top-level testbench, ``sensor_standby`` and ``sensor_setup_replay`` with the I2C slave model
   * - R8
     - A table needs two packets, so a frame between them, or a lost second packet, votes with a mixed table. A trigger code changing at exposure can latch as a third code
     - serious
     - Staging area, commit with point count and CRC, effective at the next frame start. Trigger lines sampled twice around the exposure edge, mismatch flagged
     - Network unit testbench (staging writes, and the commit request with its count and CRC). Template store unit testbench (refused commits, staging ignored while a commit is pending, copy at the frame start, damaged slot flagged). Top-level testbench, ``table_commit_bad_crc``, ``table_commit_bad_count``, ``table_select_mid_frame`` and ``trigger_unstable``. Rates runs, where the plate table is downloaded and committed while frame 0 runs, frame 0 equals the model with its own table and frame 2 with the plate's
   * - R9
     - Frame N's result leaves after N+1's exposure, so one latch reports N+1's encoder count with N's pose
     - minor
     - The latch travels with each frame's record. A frame without an exposure edge is flagged
     - Top-level testbench (encoder and trigger in each result, ``no_exposure_flag``). Rates runs, where each deadline frame sends its result about 0.7 ms after the next frame's exposure and its packet is compared with its own latch
   * - R10
     - 8-bit angles give 10 or 11 codes per 15-degree bin
     - minor
     - 480 codes a turn, 20 codes a bin
     - Model unit tests (``test_vote_by_hand``, rotation bin of a wrapped angle difference). Vote lane unit testbench (every one of the 480 angle differences voted, each pair equal to the model's)
   * - R11
     - Suppression that does not wrap lets a part near 0 degrees take two of the four slots
     - minor
     - Bins 23 and 0 are neighbours in suppression
     - Model unit tests (``test_peak_search``, bin 1 suppressed by bin 23). Accumulator unit testbench, case ``rotation wrap`` and planted fault ``rotation_wrap``
   * - R12
     - A frame at the 32,768-edge cap needs 12.6 M pairs, 19.42 ms of all eight lanes at 0.9 pairs a clock, against 19.65 ms from the first line to the deadline at 21 MHz and 19.29 ms at the fast end of the sensor clock tolerance. A capped frame is voted whole only when its edges are spread evenly or sit high in the frame, and at the fast end only when they sit high
     - minor
     - None needed. The cap is the SRAM list size and truncation handles the rest, with the flag
     - Specification, "Edges that are never truncated" (derivation only). No simulation fills the edge list to the cap
   * - S1
     - A streaming top-four list with replacement loses a true peak when its shoulders are scanned first: each shoulder evicts an unrelated entry, and a model that copies the scan order agrees with the RTL
     - serious
     - Four passes over the accumulator, each taking the best cell not suppressed by the earlier picks. The result no longer depends on the scan order
     - Model unit test and accumulator unit testbench, both with the shoulder case
   * - S2
     - A camera that powers up in standby gives no PIXCLK until it is configured, and a brief reset can restart it with default exposure at the same geometry, so replay on PIXCLK return or on geometry failures never comes
     - serious
     - The setup list is replayed after every dropped frame and every 100 ms while no good frame arrives, whether PIXCLK runs or not, after nine SCL clocks of bus recovery
     - Sensor I2C unit testbench (periodic replay while no frame arrives, which needs no PIXCLK, replay after a drop, stop on a missing acknowledge). Top-level testbench, ``sensor_standby`` (a sensor in standby without PIXCLK gets the list from the retry timer) and ``sensor_setup_replay`` (replay after a geometry error)
   * - S3
     - A memory reset in the middle of a table commit leaves a slot half new and half old, and every later frame votes with it without a flag
     - serious
     - The staged table is kept until the copy completes, and the copy restarts after a memory reset. The slot's valid bit is cleared before the copy and set after it, its CRC is stored and checked at every load, and a bad table is flagged
     - Template store unit testbench, memory reset in the middle of a 384-point copy (the copy restarts and the slot is complete) and a damaged slot flagged at its load. Top-level testbench, ``mem_reset`` during the commit copy at a frame start (0 of 386 slot words wrong, the next frame good)
   * - S4
     - With the PHY's receive delay on, RXC arrives centred in the data and the clock network adds 2.0 to 3.0 ns, so the IDDRX1F hold margin is -1.6 ns with the grade-8 hold of 0.197 ns (-1.9 ns with the 0.5 ns first assumed)
     - serious
     - The PHY's receive delay is off (board strap), and the clock network's insertion delay places the capture edge in the nibble
     - RGMII interface timing, section Receive (the hold margin with the delay on). The strap is on the board and no run has the PHY's delay on. ``rgmii_corner`` runs the delay-off timing only
   * - S5
     - RGMII allows 45 to 55% duty, so one nibble lasts 3.6 ns. With the clock insertion at 3.0 ns and the pad delay at 0.4 ns the receive hold margin is -0.1 ns, and no capture point passes
     - serious
     - The budget takes every figure at its own end and the IDDRX1F aperture of the grade-8 timing data (setup 0.305 ns, hold 0.197 ns) in place of 0.5 ns each. Both edges then close with the data delay lines at zero taps, setup 0.095 ns and hold 0.203 ns, and any tap would only shorten setup
     - RGMII interface timing, section Receive. Top-level testbench, ``rgmii_corner`` at the setup corner and at both hold corners (in CI). ``make -C sim/tb rgmii-planted``, where four 30 ps taps fail the setup corner and both hold corners pass (outside CI)
   * - S6
     - A head-only lane FIFO window hands out one entry every other clock. On a plate with a 120 x 30 px slot the table alternates between features 75 px apart, tail merge finds only 1.41 votes an entry, and the lanes accept 0.71 pairs a clock on average and 0.53 in the lowest window (0.58 and 0.41 with three slots, below the need of 0.63)
     - serious
     - The entry behind the head requests a bank while the head is in flight (third version), so a FIFO hands out one entry a clock and the crossbar still reads heads only. The plate parts join the acceptance study
     - Vote-stream study of the fifth version with both plates (run record "Vote-stream study, fifth version", three-slot plate 0.970 on average and 0.784 in the lowest window). Murphi model of the cluster queues (run record "Murphi model of the vote path, fifth version"), where the entry behind an oldest entry in flight is regranted by the other bank. Accumulator unit testbench, replay cases ``head_in_flight_next_entry`` and ``cluster_request_next_bank``
   * - S7
     - The fourth version does not fit its budget. One group of it (96 queues of 16 x 18 bits, 12 banks, G and C) synthesizes to 9,206 LUT4, 540 CCU2C and 480 DPR16X4 and packs into 13,696 logic cells and 480 RAMW slices, where the third version's group gives 7,177 cells and 72 RAMW slices in the same flow. A queue alone synthesizes to 58 LUT4, 3 CCU2C and 5 DPR16X4, which is 84 LUT4 with its RAM and 5 RAMW slices besides, so the 288 queues alone take about 24,200 LUT4 and 1,440 RAMW slices, twice the 12,000 LUT4 for crossbar, merge and banks, and the three groups take 41,088 cells (3.4 times the budget). Put in place of the third version's groups in the pack of pnr-07 (47,420 cells) they give about 67,000 of 83,640 cells (80%), more than the 58,922 (70%) of pnr-01, whose routing did not converge. The 288 ready bits back to the lanes (36 a lane, where the third version has one) add long wires on top
     - serious
     - Open. A queue for every lane and bank cannot meet the budget, because its storage alone (1,440 DPR16X4 with their RAMW slices) takes 8,640 LUT4 sites. One queue per lane and cluster of three banks (96 queues) brings the three groups to about 25,000 cells by the same figures, near the third version, at the cost of an arbitration loop over three banks and of waits behind a head for another bank of the cluster. The study must measure the chosen form, and a pack of the whole design must show the fit before the fourth version's RTL replaces the third
     - Whole-design pack of commit 4f52c40: 75,660 of 83,640 cells (90%), and place and route 08, whose four seeds had not finished routing when the run was stopped (runs/pnr-08). The fifth version (a queue per lane and cluster of three banks) replaced the fourth, see S10
   * - S8
     - Each group's idle flag is one register beside its banks, but it covers G, which sits near the lanes. The OR of G's eight valid bits therefore crosses the device in the same clock as the OR of the 96 queue fills, the C registers and the pipelines of 12 banks along the row, against the section's own rule that no wire crosses the row with logic behind it. The third version's flag path was the worst path of pnr-07 (12.92 ns against 11.11 ns). Registering G's OR near the lanes is not enough by itself. With a vote in O in clock 10 and ``scan_start`` in clock 11, the flag of clock 12 sees G of clock 10 and C of clock 11, both empty. ``start_idle`` takes it at the end of clock 12, and the search starts in clock 13 with the vote in its queue
     - minor
     - Register the OR of G's valid bits near the lanes and load ``start_idle`` only from the second clock of a pending start. A start in clock t then sees G of t - 3 and the rest of t - 2, with t - 3 never before ``scan_start``. In the example ``start_idle`` is first loaded at the end of clock 13 and sees G of clock 11 busy
     - Fixed in the fifth version, one clock later than proposed here because the cluster registers add one on the row side too: G's busy register near the lanes, an idle register per cluster, the group flag a register of those, and ``start_idle`` loaded from ``scan_waited``, a copy of ``scan_pending`` a clock late. A start in clock t sees every part of the groups as they were in clock t - 3. Scan handover model (runs/murphi-scan-handover-v5.md): the group flag taking G directly, ``start_idle`` loaded from the first pending clock and a cluster flag blind to its queues each fail; accumulator unit testbench, case ``handover_last_vote_first_word``
   * - S9
     - The specification still gives the lane the third version's interface (one ``vote_ready``, a transfer on an edge where valid and ready are both high, ``acc_idle`` over the FIFOs) and 12,000 LUTs for crossbar, merge and banks. A lane built to it holds its pair in its output register while ``vote_ready`` is low, where the fourth version takes O into G in every clock and counts O as a vote already past the lane. The lane needs 36 ready inputs and their registered copy, a 12-to-1 select for each group ahead of O, an O that holds a pair for one clock and a ``lane_idle`` that covers O
     - minor
     - The specification's vote path interface, ``acc_idle`` and device budget are rewritten with the fourth version, before its RTL
     - Specification, section Vote path (``queue_ready``, the lane's registered copy and output register, ``lane_idle``, ``acc_idle``). Lane unit testbench (a pair is sent only when its copy allows, ``lane_idle`` covers O, planted faults ``ready-uncopied`` and ``idle-blind-out``). The device budget keeps the requirements' 12,000 LUTs, and S7 and S10 record the excess
   * - S10
     - The fifth version brings the design back only to the size at which pnr-01 did not route. A minimal RTL of the fifth version's group put in place of the fourth version's in the RTL of commit 4f52c40 packs the whole design into 58,063 of 83,640 logic cells (69%), 859 cells below pnr-01 (58,922, routing did not converge) and 10,643 above pnr-07 (47,420, one seed of four routed). The three groups take about 23,500 cells, twice the budget row of 12,000, because the rest of the design grew by about 8,700 cells since pnr-07 (refinement, the front end's frame registers), and the 12 bank pipelines of a group take more than half of its 8,771 cells
     - serious
     - None within the fifth version's rules. A place and route run of the whole design on four seeds decides. If it does not route, the cells must come out of the bank pipelines or outside the vote path
     - Whole-design pack of commit 63279c6 (57,637 of 83,640 cells, 68%). Every seed routes from place and route 09 on. Place and route 14 (commit d741587, 57,899 cells packed) meets every clock on all four seeds, clk_sys 90.4 to 97.8 MHz. The commits after d741587 have not been placed and routed
   * - S11
     - The vote path document and the specification described the fifth version while the RTL was still the fourth. With eight lanes voting only for bank 0 of group 0, lane 0's ``bank_ready[0][0][0]`` falls while ``bank_ready[0][0][1]`` stays high, and ``acc_idle`` shows the groups two clocks late, so a testbench written from the specification fails
     - minor
     - The fifth version's RTL replaced the fourth (commit 63279c6) before either landed
     - Accumulator unit testbench (the ready bit of every lane and cluster, ``acc_idle`` three clocks late)
   * - S12
     - The sequencer now decides a frame start from RUN, the ring and the buffers one clock back (Design specification, section Frame sequence), but its unit testbench still predicts the decision from the clock of the start. With seed 5 and crowded frames, frame 63 starts in the clock in which frame 59's result is sent, so slot 3 freed only on the edge that began that clock. The RTL drops frame 63 at its start as specified, and the testbench, which expected it stored, fails on its storage, latch, slot and dropped flag, and then on frame 65, which the RTL stores where the testbench predicted a parity conflict. The four runs of ``make -C sim/unit/ctrl`` never meet such a clock, and a copy of the RTL that decides from the current flags passes all four, so the one-clock rule has no test. Nor has the older race that the same change removed. The RTL before it fails with seeds 26 and 56 and crowded frames (with seed 26 its results stop), and CI runs neither seed
     - minor
     - The random testbench's model decides a frame start before it handles a result seen in the same clock, as the specification says, and a directed testbench places frame starts in the clock that frees a record or a buffer, one clock after and two after (12 cases). Planted faults that decide the ring or the buffers from the current flags fail, and so does the RTL before the change (6 of the 12 cases, among them the stall of every later result)
     - Sequencer unit testbench, directed cases ``ring_*``, ``buffers_*``, ``dropped_frame_*`` and ``waiting_frame_*`` in ``make -C sim/unit/ctrl`` (CI). Seed 5 with crowded frames now fails only the testbench's own coverage check at 80 frames, not on the decision

   * - S13
     - A memory reset while a stored frame is in its peak search or waits for refinement clears the refinement's table counts (``ght_refine`` is reset by the sys reset or the memory reset), and no table load follows before that frame is refined. A 192x160 part frame with the mem PLL unlocked for 2 us at 65 us or 187 us after its last edge-list read gives flags 0x0000 and pose 0 not found, where the same frame undisturbed gives flags 0x0100 and pose 0 found. The frame had no SRAM client active, so it must be refined normally
     - serious
     - None yet. Clearing the counts with the sys reset only gave the undisturbed result in both cases of a scratch testbench. Listed in the README's known issues
     - None in the tree; the scratch case was not added to the testbench
   * - S14
     - With the result held for the formatter, ``DROP_COUNT`` counted a dropped result when the sequencer raised it and ``LAST_FLAGS`` when the formatter took it, so with four payloads queued a register read in the following 1.4 us showed a drop that ``LAST_FLAGS`` did not
     - minor
     - ``DROP_COUNT`` counts at the take
     - Sequencer unit testbench, ``DROP_COUNT`` against the dropped results taken in every clock (the earlier frame control fails it 15 times in one run)
   * - S15
     - Three sentences of the new specification text were not true of the RTL: a result without the dropped flag was said to come from complete maps and edge list, which flags 2 and 9 contradict; a memory reset after a dropped frame's result was formed was said to flag that frame; and the writer's state at a frame start is two clocks old, not one
     - minor
     - The interface and design specifications say it as the RTL does
     - None (documents)

The SRAM and RGMII interface timing at speed grade 8 had no budget when the plan
was read. Both budgets are now written (SRAM interface timing, RGMII interface
timing), and the reading of the interface closure below worked through their sums.

The 12-bit accumulator cell (144 EBR where the requirements estimated 108) was
checked against the peak height of about 3,000 votes and kept.

Fourth version of the vote path
-------------------------------

S7 to S9 come from a reading of "Fourth version: queues at the banks" in the vote
path document. The rules of that section held up in every case we worked through,
and the faults found are in cost, placement and documents.

We counted the ready margin clock by clock. The fill sampled at the start of clock
t sets the bank's ready register at the end of t and the lane's copy at the end of
t + 1, so the decision of t + 2 is the first that sees it. The pushes at the ends of
clocks t to t + 5 come from C, G and O and from the decisions of t, t + 1 and t + 2,
which makes six. From reset, with no pops and the lane sending whenever its copy
allows, the queue holds 10 entries in clock 13 and keeps its bit high. The bank's
bit falls in clock 15, the lane's copy in clock 16, and the fill reaches 16 in
clock 19 and stops there. With a margin of 5, or with one more register in the
ready path, it reaches 17. Ready registers and copies that reset high are safe,
because the decisions of the first two clocks after reset add at most two entries.

=====  ====  ==========  ====  =====  =====  =====  ========
Clock  Fill  Bank ready  Copy  O      G      C      Decision
=====  ====  ==========  ====  =====  =====  =====  ========
13     10    high        high  vote   vote   vote   send
14     11    high        high  vote   vote   vote   send
15     12    low         high  vote   vote   vote   send
16     13    low         low   vote   vote   vote   hold
17     14    low         low          vote   vote   hold
18     15    low         low                 vote   hold
19     16    low         low                        hold
=====  ====  ==========  ====  =====  =====  =====  ========

The in-flight, regrant and merge rules were followed through a queue holding A and
B. A vote merged in A's grant clock is written before the in-flight clock, in which
S0 reads A from the read port. B is regranted in A's in-flight clock and can still
take a merge in that clock. A matching vote is refused a merge only when its entry
is the queue's only one and in flight. A push into a full queue on the edge on which
its oldest entry leaves writes the very slot that S0 samples on that edge. S0 still
takes the old entry, because the distributed RAM's write lands after the edge and
its read is asynchronous, and any other queue RAM must keep that behaviour.

``acc_idle`` with G and C in the group flags keeps the handover rule. A vote in O
in clock 10 is in G in clock 11, in C in clock 12 and in its queue in clock 13, so
the flag of clock 12 shows clock 11 busy, as in the third version.

Eight lanes that send votes that never merge to one bank each get an update every
eight clocks, as in the third version, because the bank takes one a clock. A lane
alone on a bank gets one a clock through the regrant. With eight lanes on one cell
each lane merges at most eight votes into an entry between its grants, well below
the limit of 31. After the deadline a bank holds at most 8 x 16 = 128 entries, and
the two edges that each lane holds (768 pairs) fit in the 41 us left in vertical
blanking unless the tail runs below 0.21 pairs a clock.

One bank with its eight queues routes at 133.2 MHz out of context. Its worst path
(7.51 ns) runs from a queue's read pointer through the queue RAM, the in-flight
select and the forward compare, so the loops inside a bank are not the limit.

Not checked: the acceptance of the fourth version has no run record, so the claim
that one-field entries accept as well as three-field ones and the figures on the
plates are open. The 288 ready wires and the fan-out from G to the clusters were
counted but not placed.

Fifth version of the vote path
------------------------------

S10 and S11 come from a reading of "Fifth version: queues at bank clusters" and
"Frame handover" in the vote path document. To work the cases clock by clock, the
reading used a minimal RTL of the fifth version's group of its own and a Verilator
testbench for it, both outside the project, in which eight lanes send through O, G
and C with random idle clocks. 80 runs (random banks, seven lanes on bank 0, all
lanes on cluster 0, a lone last vote) found no lost or doubled vote and no push into a
full queue, and 40 of them filled a queue to 16.

The ready margin holds. A lane sends at most one vote a clock to a group and so to one
of its four queues there, whatever the bank. A queue requests one bank, so at most one
grant register of its cluster names it and it loses at most one entry a clock. The
three banks of a cluster can take three entries in one clock, but from three queues.
With a margin of 6 the fill reached exactly 16, and with 5 it reached 17 with 6 to 14
votes lost a run.

The request of the entry behind the oldest was followed through a queue holding A
(bank 0), B (bank 1) and C (bank 0). Bank 0 grants A in clock 1. In clock 2 A is in
flight, the queue requests bank 1 with B from the second bank RAM, and bank 1 grants
B. At the end of clock 2 bank 0's S0 takes A and the pointer moves to B. In clock 3 B
is in flight through bank 1's grant register and the queue requests bank 0 with C. A
vote merged into B in clock 2 is in the word that bank 1's S0 takes at the end of
clock 3. Taking the request from the oldest entry's bank while it is in flight lost 111
to 249 cells a run, and a merge into the only entry in flight lost 10.

The idle chain was followed with a lone vote in O in clock 3 and ``scan_start`` in
clock 4. The search started in clock 16, after the update had left S4, and with
``start_idle`` loaded from ``scan_pending`` it started in clock 6 with the vote in its
queue. The late cluster hold never meets a request, because a search starts only on a
view at or after ``scan_start`` in which G, C and every queue are empty, and no lane
sends until the next frame after ``scan_done``.

The drain after the deadline fits. A cluster's eight queues hold at most 128 entries,
so one bank has at most 152 updates left with the votes in O, G and C (1.7 us). The
two edges a lane still holds (768 pairs) take 10.9 us at the study's worst window of
0.784, against the 41 us left in vertical blanking. Eight lanes whose votes never merge
and all fall in one bank still get 1/8 pair a clock, below the 0.21 that the tail
needs, as in the earlier versions.

One cluster of the minimal RTL, with its EBR placed as in the floorplan, routed out of
context at 126.4 MHz. Its worst path (7.91 ns) is the loop from a grant register
through the in-flight OR, the bank RAM read and the request to the round-robin grant,
inside the cluster. Not checked in the reading: the Murphi models, the peak search
with the late hold (reasoned only), and place and route of the whole design.

Interface and clock closure
---------------------------

S12 comes from a reading of the changes since commit 98dbe1a that close the external
interfaces and the clocks. We worked each one through with concrete cases, clock by
clock where it is logic and sum by sum where it is a budget. Only S12 failed.

The frame start decision holds up. Between two frame starts the only record that
becomes busy is an overflow frame's, and that happens only while ``overflow_count``
is not zero, so the ring-full flag is already high. The overflow record is never
stored, so the buffer flag cannot rise either, and a one-clock-old flag can only
refuse a frame. A frame that starts in the clock in which a result is sent is
dropped, takes its record in the next clock with the dropped flag and a zero latch,
and its result leaves in order. A frame that starts in the clock of the result state
itself, which the RTL before the change queued for a record it never gave out, now
gets its record in the clock after the slot frees. When that clock carries another
frame start, the overflow take waits one more clock. The specification's sentence
does not say so, and no result changes.

The receive sums of the RGMII budget come out as printed (setup 0.095 ns, holds
0.203 ns), and the three corners of ``rgmii_corner`` put the capture edge exactly
that far from a data change. Four 30 ps taps take 0.12 ns off setup. The SRAM read,
write and turnaround sums also come out as printed. We followed a write through the
controller. A command registered at edge k reaches the SRAM edge k + 2 with its
address and k + 4 with its data, the drive enable is on from edge k + 3 to the falling
edge after k + 4, and ``sram_oe_n`` is high over the same span, which is the timing
that the budget's edge E assumes. With the testbench's return delays the capture edge
comes 0.17 ns after the word is valid at the late end (6.37 ns, 30 ps taps) and
0.19 ns before it changes at the early end (2.10 ns, 20 ps taps). Both budgets
still rest on assumed clock insertions, as the status table says.

The ``LOCAL_MAC`` handover takes at most one clk_sys and four clk_rx cycles, counted
as the specification counts them, and the acknowledge is back at most four clk_sys
cycles later, about 88 ns after the write. A second ``LOCAL_MAC_LO`` write needs at
least twelve clk_sys cycles, since the command unit fetches three words for every
register it writes, so it never waits behind the first handover and also reaches
the filter within the 100 ns of the interface specification. The copy loads only in
the receiver's IDLE and WAIT_IDLE states and the filter compares only in BODY, so no
frame is filtered on a mix. The hold register is stable for two clk_rx edges before
the load. The PLL dividers put clk_tx90 one VCO period (2 ns) after clk_tx.

The sensor clock figures of the specification come out as printed: a deadline of at
most 1.365 ms, 63.0 edges a line and 2,295 extra edges at the fast end, 6.69 M pairs
for the bottom-heavy frame and about 220 edges short at the cap. R12 had said that a
capped frame always truncates, which does not hold, and its failing case now gives
the figures. The readings of the fourth and fifth versions above quote 41 us left in
vertical blanking after the search, from the 1.4 ms deadline at 21 MHz. With
1.36 ms that is 81 us at 21 MHz and 48 us at the fast end. Eight lanes whose last
votes all fall in one bank take about 68 us for their 768 pairs at 1/8 pair a clock,
so at the fast end that frame's clear ends after the blanking, which the
specification's limit of 0.19 pairs a clock already states.

Not checked in this reading: the I/O budgets, whose document was not yet readable,
the sys reset figure and the clock and reset document, which are still being
written, and the interface specification beyond its ``LOCAL_MAC`` section. No place
and route was run.

Frame-sequencing mends
----------------------

S13 to S15 come from a reading of the four mends that a top-level simulation asked
for: the frame writer's busy flag and the refused frame start, the result held until
the formatter takes it, the command slot decided at a frame's first word, and the
accumulator cleared after every sys reset. We worked each through clock by clock,
with a scratch top-level case for S13. The writer's busy flag can stay high only
while the memory PLL stays unlocked, the held result's poses stay stable because no
refinement starts under it, the overflow range survives a frame start, an overflow
take and a freed record in one clock and the wrap of the frame number, and the
command slot decision holds against a slot freed in the same clock, one-word frames,
back-to-back frames, an ARP request between commands and an rx reset. A second reset
during the clear restarts it, and votes still in the bank pipelines at the reset
land before the clear reaches their words. S13 is older than the mends, which make
its window longer.

Not checked in this reading: the unit testbenches and their planted faults, the
asynchronous FIFO's reset handshake, the MAC receive, the edge reader, the lanes and
the template store.
