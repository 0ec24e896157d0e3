.. ----------------------------------------------------------------------------
.. design_review.rst
.. Findings of the architecture review and their cover
.. ----------------------------------------------------------------------------

============================
IPE Design Review Findings
============================


1 Findings
==========

The architecture plan was reviewed before design work by reviewers who had only
the requirements and the plan, and who reported only faults they could show
with a failing case. Each finding, its severity, the fix adopted in the IPE
Specification or the reason for none, and the test or run that covers it are
listed below. Testbench runs are named as ``ipe_tb test=NAME``.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 33 22

   * - Finding
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - DR-1
     - With S1 = A − B, A at 100/101, S1 at 5/7 and B empty, the walk of A
       gives B an implied offer of 96 from S1. The pending walk of B then
       prices S1 from its own order and sends A a candidate built on A's own
       bid, which starts a third generation.
     - serious
     - Implied-in levels are first generation only. A combination skips an
       implied-in level whose origin is the strategy's other leg, and pending
       walks give implied-in candidates from real prices only.
     - ``ipe_tb test=generations``
   * - DR-2
     - With S = A − B, A bid 100, B offer 97 and a stored implied bid of 3, an
       improvement of B's implied offer from 99 to 98 makes B's pending walk
       price S at 2 and overwrite the valid 3.
     - serious
     - Every evaluation prices each side as the best of all combinations and
       compares the winner and its generation with the stored side.
     - ``ipe_tb test=generations``
   * - DR-3
     - Leg X's implied bid of 100 × 50 comes from S1. When S1 partly fills,
       fills out or drops to 90, the old best stays, and a better candidate
       from S3 during the rescan is compared against the stale 100 and lost.
     - serious
     - Lanes send empty candidates. Any change from the current source
       replaces the best at once and is quoted, and a worse or empty one also
       starts a rescan whose candidates pass the ordinary compare. Every change
       of a best is quoted, written into the leg copies and sets the walk
       pending bit.
     - ``ipe_tb test=rescan``
   * - DR-4
     - Two updates of leg A one cycle apart (bid withdrawn, then restored)
       make the second evaluation of S read the book before the first has
       written it, so S is left without its bid. Sustained, 24 changed
       evaluations on 6 lanes fill the book port.
     - serious
     - The book address is compared from read to write-back and the newest
       word forwarded. Write-backs are queued per lane and drained in cycles
       without a read, and the walker's credits cover book cycles. The budget
       counts E(1 + c)/N book cycles per lane and records that c = 1 leaves no
       margin.
     - ``ipe_tb test=hazards``, and ``ipe_tb test=workload`` for the rate
   * - DR-5
     - A one-tick move of a leg with 24 strategies changes 24 implied-out
       sides. At one quote per ``strat_out`` beat the backlog grows and the
       update interval approaches 24 cycles.
     - serious
     - Two quotes per beat, conflation of a waiting quote for the same
       strategy side, and cE/2 ``strat_out`` beats in the budget.
     - ``ipe_tb test=workload``
   * - DR-6
     - Each implied-in change costs every lane a read-modify-write of its leg
       copy, so at k = 2 a lane needs 9 of its 8 cycles.
     - serious
     - The implied half stays in the leg copy, because the best-of rule of
       DR-2 needs it. A leg update writes the whole record in one cycle, with
       the hub joining the implied half. The budget E/N + 1 + 2k is derived in
       the specification and k is measured.
     - ``ipe_tb test=workload``
   * - DR-7
     - A leg update with 24 strategies sends 24 candidates to a compare stage
       that takes one per cycle. The cell estimate also left out about 8,700
       scan flip-flops and wide read ports.
     - serious
     - Lanes filter candidates against their leg copy. ``ipe_leg_best``
       re-checks them and takes two per cycle, merging candidates for one leg.
       The estimate is raised to 12,000 cells for the unit and about 54,000
       for the block.
     - ``ipe_tb test=hazards`` (several lanes, one leg, one cycle) and
       ``ipe_tb test=workload``
   * - DR-8
     - With one fan-out slot per lane in each word, six legs that each belong
       to 256 strategies of one lane need 1,536 words of the 1,024.
     - serious
     - Five 12-bit entries (valid, lane, index) per word and a last-word flag.
       All 3,072 memberships then fit. The walker reads up to two words per
       cycle and dispatches one entry per lane per cycle.
     - ``ipe_tb test=capacity`` (a list in one lane, all 1,536 strategies
       defined)
   * - DR-9
     - A steady stream of strategy updates that improve both legs keeps the
       pending vectors busy. Leg updates, configuration writes and status
       requests then wait without bound.
     - serious
     - After each pending walk the walker admits one waiting ingress packet.
       The pending vectors merge repeated requests and cannot overflow.
     - ``ipe_tb test=config_status``
   * - DR-10
     - Selecting ``clk_scan`` by ``scan_en`` hands the registers a free-running
       ``clk_core`` at a random phase when ``scan_en`` falls, with a possible
       runt pulse and a varying number of capture edges.
     - serious
     - The chip's clock controller holds ``clk_core`` low during shift and
       gives the launch and capture pulses at 850 MHz, so the multiplexer
       switches only while both clocks are low. ``scan_en`` settles before the
       first pulse. The interface specification states the sequence.
     - Scan shift and capture simulations of the final netlist, driving the
       clocks by this sequence. These have not been run yet.
   * - DR-11
     - An 85 um slice held 83.2 um of macros, leaving 1.8 um for two 20 um
       channels, and the hub needed 73.4 um of its 60 um. The block needed
       613 um of 570 um.
     - serious
     - Channels sized by pin count (20 um and 10 um), slice order of
       definition memory, book and leg copy with both north channels over the
       book, fan-out banks back to back in 54 um, and a new cell-area
       estimate. The core is about 577 by 144 um.
     - The floorplan check of channel widths and pin sides, and the
       global-route congestion map
   * - DR-12
     - 84 mW of SRAM power draws about 120 mA per rail. At 25% of the M6 and
       M7 tracks the mesh alone drops 1.0 to 1.5% against the 0.6% planned,
       while the 1.2% given to the rails cannot be used.
     - moderate
     - The 3% is split as 1.8% in M6 and M7, 0.4% in M5 and the vias, 0.2% in
       the rails and 0.6% margin. M7 is a mesh at the widest strap width, the
       position of the feed grid is stated, and the track share is reported
       and held near 30%.
     - The sign-off IR analysis fed at the 40 um feed points, with the report
       of the M6 and M7 track share
   * - DR-13
     - The locked limit of 100,000 cells accepts a netlist far above the
       planned 50,000 placed cells.
     - moderate
     - No change. The locked figure is a ceiling at twice the planned size,
       because synthesis settings alone move the count by half. The planned
       size is held by the first synthesis count and ``N_LANES``, and placed
       cells are reported against 50,000.
     - The first synthesis count, recorded with the choice of ``N_LANES``
   * - DR-14
     - Growing a list in place takes two writes. A walk between them stops
       early, or runs into the next leg's list and prices those strategies
       for the wrong leg.
     - moderate
     - A new list is written to unused words and switched in by one write of
       the leg table entry. A walk uses the entry that it read at its start.
     - ``ipe_tb test=config_status``

Two smaller corrections were made to the plan as well. The implied-out quantity
is min(⌊qA/rA⌋, ⌊qB/rB⌋), and the project writes its own simulation model of
``fakeram7_64x256``, because the kit ships only its Liberty and an empty
Verilog stub.

The testbench runs in the table pass, except ``ipe_tb test=workload``, whose
update interval of 8.20 cycles misses the 8.0 limit (run R11 in the run table).
The scan shift and capture simulations of DR-10, the IR analysis of DR-12 and
the global-route congestion map of DR-11 on the present netlist have not been
run yet. For DR-13 the first synthesis counts lie far above the planned size
(runs R01 and R02), so the finding stands as a miss of the planned size, not
only of the ceiling. Later changes to the architecture are reviewed in the same
way.


2 Second review
===============

A second reading of the plan against the requirements gave the five cases
below. Each was turned into a directed sequence of the testbench and run on the
design, and the sequence is named in the table. Cases that held for the plan
are given in the project's own words. All sequences below pass on the RTL of
run R11.

.. list-table::
   :header-rows: 1
   :widths: 6 32 9 31 22

   * - Case
     - Failing case in the plan
     - Outcome
     - Fix or reason for none
     - Covered by
   * - SR-1
     - A strategy that has just sent a better candidate for a leg withdraws
       it before its lane's leg copy names it as the source. The lane drops
       the empty candidate as not from the source, the hub then installs the
       better price, and the leg keeps a bid with no order behind it.
     - already handled
     - The lane's stale-copy guard forwards every candidate of a strategy,
       leg and side while an earlier candidate of theirs is unanswered and
       evaluations that may hold an older copy are in flight. Its overflow
       now also stops new leg reads until it clears.
     - ``ipe_tb test=rescan``, sequences "challenger withdrawn N cycles
       after its bid" (N = 1 to 4 and 6, two lanes) and "withdrawal behind a
       burst of candidates"
   * - SR-2
     - Disabling the source of a best, or moving it out of every list, prices
       nothing, so its implied-in price and its implied-out quotes stay live
       and block worse correct prices.
     - fixed
     - A definition write evaluates its strategy once with its stored book. A
       disabled strategy withdraws its implied-out sides and sends empty
       candidates for both legs. A strategy must be disabled before its legs
       change or it leaves a list (interface specification, section 3.2).
     - ``ipe_tb test=config_status``, "source of a best disabled, then moved
       out of the lists"
   * - SR-3
     - A walk stalled by egress back-pressure still reads an old list when
       the leg table is switched and the old words are rewritten for another
       leg.
     - already handled
     - A configuration write waits until the whole block is idle, so the
       switch is applied only after the walk ends, however long the stall.
       The interface specification now states that the old words are free
       once the switch is applied.
     - ``ipe_tb test=config_status``, "lists moved under a walk stalled near
       its start" and "... midway"
   * - SR-4
     - Two strategies give one leg the same implied-in price, and the first
       to arrive stays, so the final books and their second-generation prices
       depend on arrival order.
     - already handled
     - Levels are ordered by price, then larger quantity, then lower source
       strategy (specification, section 2.5), in the lane filter and in
       ``u_leg_best``, so the final best is the same in every order.
     - ``ipe_tb test=hazards``, "equal implied-in bids from lanes A and B"
       (eight lane pairs)
   * - SR-5
     - A pending walk also needs the walked leg's real book, which only the
       leg copy holds, so the plan's leg-copy budget is one read per
       evaluation short.
     - already handled
     - Each lane reads the walked leg once per walk into its walk register.
       The budget of section 5 of the specification counts these reads.
     - ``ipe_tb test=workload`` (update interval, a miss of its own)

