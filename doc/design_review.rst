Design review
=============

The plan was read before design work by reviewers who had no part in it and saw
only the requirements and the plan. Each finding below was shown with a concrete
failing case and changed the plan. A second reading of the plan later added S1 to
S3, and a reading of two later changes (the accumulator's third version and the RGMII
receive timing) added S4 to S6. The last column names the test or run that covers the finding, and says so
where that test does not exist yet.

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
     - Vote-stream study (doc/vote_path.rst: 0.994 in the lowest window on the hexagon part; the plates with slots stay below the aim, see S6); accumulator unit testbench, tail-merge case
   * - R2
     - Two lanes cannot share one table EBR, since a true dual-port EBR is at most 18 bits a port, so sharing caps each lane at a point every other clock
     - serious
     - One 512 x 36 table copy in each lane
     - Vote lane unit testbench (one point a clock)
   * - R3
     - A bottom-heavy 7% frame leaves a voting tail of 2 to 4 ms. With a 2.5 ms deadline the clear ends outside vertical blanking, and which edges were voted depends on SRAM arbitration
     - serious
     - Deadline 1.4 ms after the last pixel, after which the reader hands out nothing more, so the voted edges are a prefix of the list. The result carries the count, and the specification derives the distributions that are never truncated
     - Edge reader unit testbench (prefix at the deadline); sequencer testbench (truncated flag against the final count). A truncated frame in the top-level testbench is not written yet
   * - R4
     - Refinement that searches a 9-bit edge map needs 81 K words for four peaks, 1.4 times the SRAM limit in 1 ms
     - serious
     - One-bit row-major and column-major edge maps, so an axis search reads up to three words. Budget 28 K words in 1 ms, rate-limited
     - Model accuracy run (at most 18,380 words for four peaks). Refinement RTL is not built yet
   * - R5
     - A reset of one domain resets one pointer of an asynchronous FIFO, and the reader then takes stale entries as commands
     - serious
     - Every asynchronous FIFO resets both halves through a request and acknowledge handshake, and neither port takes a transfer until it completes
     - CDC primitive testbench (resets of either side in mid-traffic on four clock pairs); top-level testbench, reset of each domain
   * - R6
     - A memory reset while frame N refines and N+1 votes leaves N waiting forever for lost reads
     - serious
     - A memory reset drops and reports every frame with an active SRAM client. Refinement reads time out
     - Top-level testbench, memory reset in mid-frame; sequencer testbench, memory resets at random points. Refinement time-out not built
   * - R7
     - A camera that comes back with power-on settings fails every frame until the host reprograms it
     - serious
     - The host writes the setup list once and the I2C master replays it (see S2 for the final rule)
     - Sensor I2C unit testbench; top-level testbench with the I2C slave model
   * - R8
     - A table needs two packets, so a frame between them, or a lost second packet, votes with a mixed table. A trigger code changing at exposure can latch as a third code
     - serious
     - Staging area, commit with point count and CRC, effective at the next frame start. Trigger lines sampled twice around the exposure edge, mismatch flagged
     - Network unit testbench (commit and CRC); template store unit testbench; top-level testbench, trigger-unstable frame
   * - R9
     - Frame N's result leaves after N+1's exposure, so one latch reports N+1's encoder count with N's pose
     - minor
     - The latch travels with each frame's record. A frame without an exposure edge is flagged
     - Top-level testbench (encoder and trigger in each result, no-exposure frame)
   * - R10
     - 8-bit angles give 10 or 11 codes per 15-degree bin
     - minor
     - 480 codes a turn, 20 codes a bin
     - Model unit tests; vote lane unit testbench
   * - R11
     - Suppression that does not wrap lets a part near 0 degrees take two of the four slots
     - minor
     - Bins 23 and 0 are neighbours in suppression
     - Model unit tests; accumulator unit testbench, rotation wrap
   * - R12
     - The 32,768-edge cap needs more lane time than a frame leaves, so a capped frame always truncates
     - minor
     - None needed. The cap is the SRAM list size and truncation handles the rest, with the flag
     - Specification, "Edges that are never truncated"
   * - S1
     - A streaming top-four list with replacement loses a true peak when its shoulders are scanned first: each shoulder evicts an unrelated entry, and a model that copies the scan order agrees with the RTL
     - serious
     - Four passes over the accumulator, each taking the best cell not suppressed by the earlier picks. The result no longer depends on the scan order
     - Model unit test and accumulator unit testbench, both with the shoulder case
   * - S2
     - A camera that powers up in standby gives no PIXCLK until it is configured, and a brief reset can restart it with default exposure at the same geometry, so replay on PIXCLK return or on geometry failures never comes
     - serious
     - The setup list is replayed after every dropped frame and every 100 ms while no good frame arrives, whether PIXCLK runs or not, after nine SCL clocks of bus recovery
     - Sensor I2C unit testbench (periodic replay while no frame arrives, which needs no PIXCLK, replay after a drop, stop on a missing acknowledge); top-level testbench, replay after geometry errors
   * - S3
     - A memory reset in the middle of a table commit leaves a slot half new and half old, and every later frame votes with it without a flag
     - serious
     - The staged table is kept until the copy completes, and the copy restarts after a memory reset. The slot's valid bit is cleared before the copy and set after it, its CRC is stored and checked at every load, and a bad table is flagged
     - Template store unit testbench, memory reset during the copy; top-level testbench, memory reset during a commit (0 of 386 slot words wrong)
   * - S4
     - With the PHY's receive delay on, RXC arrives centred in the data and the clock network adds 2.0 to 3.0 ns, so the IDDRX1F hold margin is -1.9 ns
     - serious
     - The PHY's receive delay is off (board strap), and the clock network's insertion delay places the capture edge in the nibble
     - RGMII timing budget (doc/rgmii_timing.rst); the testbench cannot show pad or network delays
   * - S5
     - RGMII allows 45 to 55% duty, so one nibble lasts 3.6 ns. With the clock insertion at 3.0 ns and the pad delay at 0.4 ns the receive hold margin is -0.1 ns, and no capture point passes
     - serious
     - The budget takes clock and pad delays at the same corner, since they share the die, and checks both edges at 3.6 ns (setup 0.5 ns, hold 0.3 ns). A DELAYF trim on the data inputs is not built
     - RGMII timing budget, receive section
   * - S6
     - A head-only lane FIFO window hands out one entry every other clock. On a plate with a 120 x 30 px slot the table alternates between features 75 px apart, tail merge finds only 1.41 votes an entry, and the lanes accept 0.71 pairs a clock on average and 0.53 in the lowest window (0.58 and 0.41 with three slots, below the need of 0.63)
     - serious
     - The entry behind the head requests a bank while the head is in flight (third version), so a FIFO hands out one entry a clock and the crossbar still reads heads only. The plate parts join the acceptance study
     - Vote-stream study, table-shape runs; Murphi bank model of the third version

The SRAM and RGMII interface timing at speed grade 8 had no budget when the plan
was read. Those budgets are written in doc/sram_timing.rst and doc/clock_reset.rst
and have not been read by anyone outside the design work.

The 12-bit accumulator cell (144 EBR where the requirements estimated 108) was
checked against the peak height of about 3,000 votes and kept.
