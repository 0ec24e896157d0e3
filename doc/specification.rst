.. ----------------------------------------------------------------------------
.. specification.rst
.. Function, structure and budgets of the engine
.. ----------------------------------------------------------------------------

========================================
Implied-Price Engine Specification
========================================


1 Design
========

The implied-price engine (IPE) derives implied prices for one product group of
the derivatives matching ASIC, which carries four identical engines. It holds
up to 64 outright legs and 256 two-leg strategies per evaluation lane, with leg
ratios from 1 to 4. From the legs' top of book it prices implied-out bids and
offers for the strategies, and from strategy and leg books it prices implied-in
bids and offers for the legs. Second-generation implieds are the deepest it
produces.

The engine is one flat block, level ``ipe`` with top module ``ipe_top``, in
ASAP7 with the metal stack cut at M7. It is closed at 850 MHz at the SS corner
(0.63 V, 100 C). The parameter ``N_LANES`` sets the number of evaluation lanes
(4 to 6, default 6), and each lane holds 256 strategies.

Updates arrive on two 160-bit valid/ready links. The leg link carries leg
updates, configuration writes and status requests, and the strategy link
carries strategy updates. A leg update is written into the leg copy of each
lane and starts a walk of the leg's strategy list, which sends each strategy to
the lane that holds it. A strategy update goes to its lane alone. A lane prices
one strategy per cycle. Changed implied-out sides are quoted on ``strat_out``,
and implied-in candidates go to the implied-in table. Each change of a best
implied-in level is quoted on ``leg_out``, written into all leg copies, and
queued in the walker for a new walk of the leg. The ports and packets are
specified in the IPE Interface Specification.

1.1 Units
---------

The block is built from the units below. The hub units lie at the middle of the
long axis and the lanes to either side of them (section 9).

.. list-table::
   :header-rows: 1
   :widths: 17 24 41 18

   * - Unit
     - Instance and module
     - Function
     - Macros
   * - Leg ingress
     - ``u_leg_rx`` (``ipe_leg_rx``)
     - Decodes leg updates, configuration writes and status requests
     - none
   * - Strategy ingress
     - ``u_strat_rx`` (``ipe_strat_rx``)
     - Decodes strategy updates and sends each to its lane
     - none
   * - Configuration
     - ``u_config`` (``ipe_config``)
     - Leg table, counters, status responses, routing of configuration writes
     - none
   * - Fan-out walker
     - ``u_walker`` (``ipe_walker``)
     - Walks and rescans of leg lists, pending vectors, dispatch to the lanes
       against credits, leg copy broadcasts
     - 4 fan-out banks, ``fakeram_256x64``
   * - Implied-in table
     - ``u_leg_best`` (``ipe_leg_best``)
     - Best implied-in bid and offer of each leg with source strategy and
       origin leg, walk and rescan requests
     - none
   * - Evaluation lane
     - ``g_lane[i].u_lane`` (``ipe_lane``)
     - Ratio-weighted sums, quantity limits, best-side select, candidate
       filter, change detection, book write-back
     - ``fakeram_256x64``, ``fakeram7_256x256``, ``fakeram7_64x256``
   * - Leg egress
     - ``u_leg_tx`` (``ipe_leg_tx``)
     - Implied-in quotes, two a beat, and status responses on ``leg_out``
     - none
   * - Strategy egress
     - ``u_strat_tx`` (``ipe_strat_tx``)
     - Implied-out quotes of all lanes, conflated, two a beat on ``strat_out``
     - none
   * - Clock multiplexer
     - ``u_clock_mux`` (``ipe_clock_mux``)
     - Selects ``clk_scan`` in scan shift and ``clk_core`` otherwise
     - none
   * - Clock gates
     - ``ipe_clock_gate``
     - ``ICGx1_ASAP7_75t_R`` with ``scan_en`` as test enable; split and
       sized to ``ICGx4_ASAP7_75t_SL`` or ``ICGx8DC_ASAP7_75t_SL`` by the
       tree stage (section 11.1)
     - none
   * - SRAM wrappers
     - ``ipe_sram_256x64``, ``ipe_sram_256x256``, ``ipe_sram_64x256``
     - One wrapper per macro type, macro instance ``u_macro``
     - all

Kit cells are instantiated directly only in the clock multiplexer and the clock
gates.


2 Function
==========

2.1 Levels and strategies
-------------------------

Prices are signed 32-bit integers in ticks and quantities unsigned 22-bit
integers. A level is a price with a quantity. A level with quantity 0 is empty,
and its price is ignored.

A strategy S is named by an 11-bit id, its lane (3 bits, below ``N_LANES``)
followed by its index in the lane (8 bits). Its definition gives legs A and B,
which must differ, the ratios rA and rB (1 to 4), an enable bit, a quantity cap
and a kind. The kind is stored and has no effect. Buying one S buys rA of A and
sells rB of B. A disabled strategy gives empty implied-out sides and empty
implied-in candidates.

Each leg X has a real book bid(X) and ofr(X), set by leg updates, and each
strategy a real book bid(S) and ofr(S), set by strategy updates. All real books
are empty after reset. The quantity of bid(X) is written q_bid(X), and likewise
for the other levels.

2.2 Arithmetic
--------------

Intermediate results are exact. A price result outside [−2³¹, 2³¹ − 1] makes
that result empty. Quantity products saturate at 2²² − 1, and a result whose
quantity is 0 is empty. Floor ⌊ ⌋ and ceiling ⌈ ⌉ are mathematical on signed
values and round toward minus and plus infinity. Note that this differs from a
truncating divider for negative sums, where ⌊−7/3⌋ = −3 and not −2.

2.3 Implied-in candidates
-------------------------

The four implied-in candidates of S are one for each side of each
leg, from real prices only. Their prices and quantities are given below.

.. list-table::
   :header-rows: 1
   :widths: 12 34 38 16

   * - Candidate
     - Price
     - Quantity
     - Needs
   * - A bid
     - ⌊(bid(S) + rB·bid(B)) / rA⌋
     - rA·min(q_bid(S), ⌊q_bid(B) / rB⌋)
     - bid(S), bid(B)
   * - A offer
     - ⌈(ofr(S) + rB·ofr(B)) / rA⌉
     - rA·min(q_ofr(S), ⌊q_ofr(B) / rB⌋)
     - ofr(S), ofr(B)
   * - B bid
     - ⌊(rA·bid(A) − ofr(S)) / rB⌋
     - rB·min(q_ofr(S), ⌊q_bid(A) / rA⌋)
     - ofr(S), bid(A)
   * - B offer
     - ⌈(rA·ofr(A) − bid(S)) / rB⌉
     - rB·min(q_bid(S), ⌊q_ofr(A) / rA⌋)
     - bid(S), ofr(A)

A candidate is empty if a level that it needs is empty, if S is disabled, if
its price leaves the range or if its quantity is 0. It carries S as its source
and the other leg as its origin (B for the candidates of A, A for those of B).
The quantity cap does not apply to implied-in candidates.

2.4 Implied-out sides
---------------------

Implied-in levels are first generation only. Each leg thus has one implied
level per side, and that level is the only input of the second generation. In
pricing S, the implied-in level iX of leg X is usable only if it is not empty
and its origin is not the other leg of S (for iA the origin must not be B, for
iB not A). This skip keeps one resting order from counting twice in one price.

Each side of S is the best of three combinations, listed below. A combination
that needs an implied level which is not usable does not take part.

.. list-table::
   :header-rows: 1
   :widths: 9 7 34 50

   * - Side
     - Gen.
     - Price
     - Quantity
   * - Bid
     - 1
     - rA·bid(A) − rB·ofr(B)
     - min(⌊q_bid(A) / rA⌋, ⌊q_ofr(B) / rB⌋)
   * - Bid
     - 2
     - rA·ibid(A) − rB·ofr(B)
     - min(⌊q_ibid(A) / rA⌋, ⌊q_ofr(B) / rB⌋)
   * - Bid
     - 2
     - rA·bid(A) − rB·iofr(B)
     - min(⌊q_bid(A) / rA⌋, ⌊q_iofr(B) / rB⌋)
   * - Offer
     - 1
     - rA·ofr(A) − rB·bid(B)
     - min(⌊q_ofr(A) / rA⌋, ⌊q_bid(B) / rB⌋)
   * - Offer
     - 2
     - rA·iofr(A) − rB·bid(B)
     - min(⌊q_iofr(A) / rA⌋, ⌊q_bid(B) / rB⌋)
   * - Offer
     - 2
     - rA·ofr(A) − rB·ibid(B)
     - min(⌊q_ofr(A) / rA⌋, ⌊q_ibid(B) / rB⌋)

The quantity of each combination is first limited to ``qty_cap``. A combination
whose quantity is then 0, or whose price leaves the range, is empty. The winner
is the best combination by section 2.5, or an empty level with generation 0 if
all are empty. No combination of generation 3 exists. Every evaluation prices
both sides this way, whatever started it.

2.5 Order between levels
------------------------

Two levels of one side are compared by the rules below, applied in order until
one decides. Any non-empty level is better than an empty one.

====  =========================  =========================
Rule  Bid side                   Offer side
====  =========================  =========================
1     Higher price is better     Lower price is better
2     Larger quantity is better  Larger quantity is better
3     Implied-in: lower source   Implied-in: lower source
      strategy id is better      strategy id is better
4     Implied-out: lower         Implied-out: lower
      generation is better       generation is better
====  =========================  =========================

2.6 Change detection
--------------------

Each implied-out side of S is stored in the strategy book as a price, a
quantity and a generation. An evaluation compares its winner with the stored
side. Any difference in price, quantity or generation is written back to the
book and quoted on ``strat_out``. A winner that is empty where the stored side
was not is a withdrawal, and it is quoted with quantity 0, price 0 and
generation 0.

2.7 Best implied-in level of a leg
----------------------------------

Each leg X holds, for each side, a best implied-in level with its price,
quantity, source and origin. All are empty after reset. A candidate c for leg X
and one side is decided as follows:

#. If c has the same source as the best and the best is not empty, c replaces
   the best when it differs from it in price or quantity, and the best becomes
   empty if c is empty. An empty c counts as a difference. If c is worse than
   the old best, or empty, the rescan pending bit of X is also set.
#. Otherwise c replaces the best if it is better.
#. Otherwise nothing changes.

Every change of a best, to empty included, has three effects. It is quoted on
``leg_out`` with generation 1, and an empty best is quoted as a withdrawal with
quantity 0 and price 0. Its implied half is broadcast into the leg copy of
every lane. It also sets the walk pending bit of X, and the strategies of X are
then priced again with the new level.

A source that worsens or empties can leave a better price in another strategy
of the list, which is why the rescan bit is set. The rescan is an ordinary walk
whose candidates pass the same compare. It can only improve the best, and
nothing is written when it ends.

2.8 Walks and events
--------------------

A walk of leg X evaluates every strategy in the fan-out list of X, whether a
leg update, the walk pending bit or the rescan pending bit started it. Every
evaluation prices both implied-out sides. A candidate depends on real books
alone and not on the real book of the leg it is for, so an evaluation forms the
two candidates of one leg only. A walk started by a leg update of X or by the
walk pending bit forms the candidates of each strategy's other leg and clears
the walk pending bit of X. A walk started by the rescan pending bit (a rescan)
forms the candidates of X itself and clears both pending bits of X. A strategy
update forms the candidates of both legs in two passes through the lane, one
cycle apart. The events of the block and their effects are listed below.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Event
     - Effect
   * - Leg update of X
     - The real book of X is written into each lane's leg copy as a whole
       record, joined with the current implied half of X. A walk of X follows.
   * - Strategy update of S
     - Goes to the lane of S, which writes the real book of S and evaluates S.
   * - Change of a best
     - As in section 2.7.
   * - Definition write
     - Is written, and the strategy is then evaluated once in its lane as a
       strategy update is, with its real book read from the strategy book. A
       disabled strategy gives empty implied-out sides, so stored sides are
       withdrawn, and empty candidates for both legs, which lower any best
       that it is the source of.
   * - Fan-out or leg table write
     - Takes effect at the next walk that starts after it.

2.9 Quiescent state
-------------------

Once no work is left, every best implied-in level equals the best (section 2.5)
of the current candidates of all enabled strategies that contain the leg, and
every stored implied-out side equals section 2.4 evaluated with those bests.
This holds provided the list of each leg names all strategies that contain the
leg, and each strategy whose inputs changed has been evaluated since. A
strategy must be disabled by a definition write before its legs change and
before it leaves a list, because only the evaluation of the disabled strategy
withdraws what it gave to its old legs.
The last quote sent for each leg and side, and for each strategy and side,
equals this state, and where no quote was sent the state is empty.


3 Pipeline and latency
======================

3.1 Idle latency
----------------

Latency is counted from the edge that accepts an update (E1) to the edge that
accepts its first quote, in an idle block with the egress ready held high. For
a leg update the quote is that of the first entry of the leg's list. A
quote accepted at edge En has a latency of n − 1 cycles. The limit is 14
cycles. The plan had 12, and the pipeline takes 13 on both paths. The stages of
the two paths are given below.

====  ===============================================  ============================================
Edge  Leg update to implied-out quote                  Strategy update to implied-in quote
====  ===============================================  ============================================
E1    Input register in ``u_leg_rx``                   Input register in ``u_strat_rx``
E2    Decode, leg table read                           Decode, lane select, dispatch register
E3    Fan-out bank read, full broadcast launched       Update book slot at the lane input
E4    Dispatch register, one entry per lane            Definition read
E5    Transport register at the lane input             Leg copy read of leg B into the walk register
E6    Definition read                                  Leg copy read of leg A
E7    Leg copy read of the other leg                   Ratio products, strategy book read
E8    Ratio products, strategy book read               Sums, quantity limits, numerators
E9    Sums, quantity limits, numerators                Division by the ratio, filter, lane output
E10   Best side, change detection, lane output         Candidate queue in ``u_leg_best``
E11   Transport pair in ``u_strat_tx``                 Pick and table read
E12   Lane queue with conflation                       Decision registered
E13   Output register                                  Output register in ``u_leg_tx``
E14   Quote accepted                                   Quote accepted
====  ===============================================  ============================================

A walk entry carries the walked leg, whose record the lane takes from its walk
register. A walk evaluation thus reads only the other leg from the leg copy. The
full broadcast of a leg update reaches the lanes before the walk's dispatch
entries, and it is visible to their reads (section 4.3).

Each crossing of the long axis has exactly one register at each end. The sender
registers what it sends and the receiver registers it once more at its input,
so a valid or a credit takes two edges from the sender's logic to the
receiver's. The far lane lies about 290 um from the hub, and the transport
register gives that wire a full cycle. Queues on the idle path are bypassed
when empty.

3.2 Unit budgets
----------------

Each unit is held to the edges below. Both paths take 13 cycles, which keeps
one cycle in hand against the limit.

=========================================  ======  ======  ======  ======
Boundary                                   Leg     Leg     Strat.  Strat.
                                           plan    now     plan    now
=========================================  ======  ======  ======  ======
Update accepted, ingress input register    E1      E1      E1      E1
Dispatch entry in the lane input register  E5      E5      E3      E3
Result in the lane output register         E10     E10     E9      E9
Hub transport register                     E11     E11     E10     E10
Decision registered in ``u_leg_best``      (none)  (none)  E11     E12
Egress output register                     E12     E13     E12     E13
Quote accepted                             E13     E14     E13     E14
Latency in cycles                          12      13      12      13
=========================================  ======  ======  ======  ======

Each path gained one stage from a timing report. On the leg path,
``strat_out_ready`` reached the egress queue entries through the pop and
conflation logic, 280 ps short after placement in run R08, so lane quotes now
land in a transport pair and are compared with the queue in the next cycle. On
the strategy path, the implied-in decision (table read, compare and write) took
909 ps on the synthesized unit and was split over two stages (632 ps, run R10).

A stage added to either path needs a reason from a timing report.

3.3 Feedback loop
-----------------

The loop runs from a lane result through ``u_leg_best`` to the walker. A lane
forwards a candidate only if it can change the best of its leg and side as held
in the lane's leg copy. It must be better than that best, or come from that
best's source and differ from it, or come from a source that has a candidate
for the same leg and side forwarded and not yet answered by a credit. The last
condition guards against a leg copy that has not yet received the broadcast of
an earlier decision. ``u_leg_best`` re-checks each candidate against its own
table, and decides one bid and one offer candidate per cycle, picked round
robin over the lanes' queue heads. Each side picks a lane head and reads the
table for its leg in one cycle, judges it against that read in the next, with
a change decided in the cycle before forwarded, and writes a change into the
table at once. The table has one read port per side. A
leg update's full broadcast, an implied broadcast and a status read each take
both ports for one cycle, in which no candidate is decided, so every implied
broadcast carries the current bid and offer of its leg. The table returns a
candidate's credit only after it has decided on it and sent the broadcast that
the decision caused, if any.

The walker keeps one 64-bit pending vector for walks and one for rescans, so
repeated requests for a leg merge and the feedback never stalls the lanes. The
pending bits that a change sets are raised in the cycle its broadcast is taken,
so the broadcast always reaches the lanes ahead of the walk. After each walk
started by a pending bit, the walker admits one waiting ingress packet, so
pending work cannot starve either link. The walker dispatches only against the
credits of each lane, and egress back-pressure stalls the lanes without losing
a quote.


4 Memories
==========

4.1 Macros
----------

The block uses 22 single-ported macros of the kit at six lanes, each behind a
wrapper whose macro instance is ``u_macro``. They are listed below.

.. list-table::
   :header-rows: 1
   :widths: 16 26 18 10 10 20

   * - Memory
     - Instance
     - Macro
     - Words × bits
     - Count
     - Size (um)
   * - Strategy definitions
     - ``g_lane[i].u_lane.u_def_ram``
     - ``fakeram_256x64``
     - 256 × 64
     - one per lane
     - 16.72 × 42.00
   * - Strategy book
     - ``g_lane[i].u_lane.u_book_ram``
     - ``fakeram7_256x256``
     - 256 × 256
     - one per lane
     - 33.25 × 84.00
   * - Leg copy
     - ``g_lane[i].u_lane.u_leg_ram``
     - ``fakeram7_64x256``
     - 64 × 256
     - one per lane
     - 33.25 × 46.80
   * - Fan-out banks
     - ``u_walker.g_bank[j].u_fanout_ram``
     - ``fakeram_256x64``
     - 256 × 64
     - 4
     - 16.72 × 42.00

A read returns its word in the next cycle only, because the macro drives X on
its output when it is not enabled. The user of a wrapper registers the data
where it is needed later. Writes always carry the whole word. The macro pins
all lie on one edge on M4. The testbench uses the project's own macro models,
in which a write replaces the word and a read returns the old word, because
the kit's models OR the write data into the word and the kit ships no model for
``fakeram7_64x256``.

4.2 Lane words
--------------

The words of the two wide lane memories are laid out as below. The definition
and fan-out words are those of the configuration writes (IPE Interface
Specification, section 3.2).

====================  =========  ==================================================
Word                  Bits       Field
====================  =========  ==================================================
Leg copy              [107:0]    Real book of the leg
(``leg_record_t``)    [178:108]  Implied-in bid (price, quantity, source, origin)
                      [249:179]  Implied-in offer (price, quantity, source, origin)
                      [255:250]  Reserved
Strategy book         [107:0]    Real book of the strategy
(``strat_record_t``)  [163:108]  Implied-out bid (price, quantity, generation)
                      [219:164]  Implied-out offer (price, quantity, generation)
                      [255:220]  Reserved
====================  =========  ==================================================

4.3 Access schedule
-------------------

Each lane schedules its own accesses. The order of priority on each memory is
given below.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Memory
     - Schedule
   * - Leg copy
     - Broadcasts first, each in its arrival cycle, then evaluation reads in
       the free cycles in order. A full broadcast from a leg update writes the
       whole record in one cycle. An implied broadcast from a change of a best
       carries only the implied half, and it is merged by a read-modify-write,
       the read in its arrival cycle and the merged word written in the next.
       The hub sends at most one broadcast in any two consecutive cycles, so a
       read-modify-write always ends before the next one starts. A strategy
       update or a definition evaluation reads leg B once into the walk
       register and leg A once for each of its two passes.
   * - Strategy book
     - Read in stage A, the cycle after the leg copy read, once the pass's two
       quote credits are there. Every pass that reaches stage S2 leaves its
       word in the result registers, where a changed word, or the word of a
       strategy update with its new real book, is pending. A pending word
       moves to the write-back registers when they are free or being written.
       The write-back registers take the port in any cycle without a book
       read, and ahead of a read when S2 is about to replace a pending word or
       when the waiting read is of a strategy with a pending write.
   * - Definitions
     - Evaluation reads. A definition write arrives only while the block is
       idle, and the lane then evaluates that strategy once.
   * - Fan-out banks
     - Walker reads, up to two words per cycle from different banks.
       Configuration writes arrive only while the block is idle.

A broadcast received in some cycle is visible to every leg copy read made for a
dispatch entry received in the same cycle or later.

The strategy book has a write-back queue of two words (the result registers
and the write-back registers) and no forwarding. A lane does not issue an
evaluation of a strategy while an earlier evaluation of the same strategy is
between its leg copy read and stage S2, and a book read of a strategy with a
pending write waits in stage A until that write is made. Back-to-back
evaluations of one strategy therefore see each other's results, and so do
back-to-back updates of one leg. Every term of the port decision is a register,
and the result registers are loaded on every S2 pass, so the change decision
of S2 drives no macro pin and no register enable. A lane frees a dispatch entry, returning its credit, when
the entry issues.

The book of a strategy update is held in the lane's update book slot, one per
lane, which the walker fills only against a separate update credit. The slot is
freed, and its credit returned, when the second pass of the update has taken
the book. The update's header keeps its place among the walk entries in the
dispatch queue (16 entries of 16 bits), so every evaluation sees the writes of
earlier entries, and back-to-back updates of one strategy are evaluated in
order.

4.4 Fan-out lists
-----------------

The lists of all legs share a space of 1,024 words, interleaved over the four
banks by the two low address bits (bank = address[1:0], row = address[9:2]). A
list is a run of consecutive words, each holding five entries of 12 bits
(valid, lane, index) and a last-word flag. Because each entry names its lane, a
list of F strategies takes ⌈F/5⌉ words however its strategies are spread over
the lanes. The 3,072 leg memberships of 1,536 strategies need at most (3,072 +
4 × 64) / 5 words, that is 665 of the 1,024. The walker reads up to two words
per cycle and dispatches up to one entry per lane per cycle. It holds up to
three word pairs. A lane takes its next entry from the oldest pair that holds
one for it, so each lane sees each list in order, and a pair is read only when
it is sure to find a free slot.

A list is changed by writing the new list to unused words and then switching
the leg's table entry in one write. A walk uses the table entry that it read
at its start.


5 Throughput
============

The block must take one book update every 8 cycles, sustained, with a mean of
E = 24 strategy evaluations per accepted update over first walks, pending walks
and rescans. The rate is specified for N_LANES = 6; fewer lanes give a longer
interval. The workload offers updates as fast as the block takes them, and
its configuration balances the lists over the N = 6 lanes. Two more properties
of the workload set the demand: c, the share of evaluations that change an
implied-out side, and k, the number of implied-in best changes per update. Both
are measured by the workload run, and until that run has been made the
estimates c = 0.6 and k = 1 are used.

The strategy book and the leg copy are single-ported without a write mask. A
changed evaluation therefore costs the book two cycles, a read and a write, so
a lane's book needs E(1 + c)/N cycles per update, plus two for each strategy
update in that lane. A lane's leg copy needs E/N evaluation reads of the other
leg, one full write for the leg update and two cycles for each of the k
read-modify-writes. A walk started by a pending bit also needs the real book of
the walked leg, which only the leg copy holds. Each lane reads it once per
walk into its walk register and holds it for all the walk's evaluations, so
the k pending walks add at most k reads, E/N + 1 + 3k cycles in all. A
strategy update reads both of its legs, two cycles, which count against its
own book budget. The demand on each resource is derived below.

.. list-table::
   :header-rows: 1
   :widths: 24 28 12 14 22

   * - Resource
     - Demand per update
     - Capacity per 8 cycles
     - At c = 0.6, k = 1 (estimate)
     - Bound
   * - Strategy book, per lane
     - E(1 + c)/N, plus 2 per strategy update in the lane
     - 8
     - 6.4
     - c ≤ 1 without strategy updates
   * - Leg copy, per lane
     - E/N + 1 + 3k
     - 8
     - 8
     - k ≤ 1
   * - Definitions, per lane
     - E/N
     - 8
     - 4
     - none
   * - ``strat_out`` beats
     - cE/2
     - 8
     - 7.2
     - c ≤ 2/3 without conflation
   * - ``leg_out`` beats
     - k/2, plus status responses
     - 8
     - 0.5
     - none below that of the leg copy
   * - Walker dispatch cycles
     - E/N
     - 8
     - 4
     - none

At c = 1 the book port is exactly full, so the 8-cycle rate leaves no margin
there, and ``strat_out`` would need 12 beats. The rate therefore holds only
where part of the evaluations change nothing, as with quantity-only updates
and prices that stay behind the best, or where conflation merges repeated
quotes of one strategy side. A burst on one strategy side costs one beat. The
leg copy allows at most one best change per update at E = 24. The walker reads
a list of 24 entries as 5 words in 3 cycles and dispatches it in 4 cycles when
the list is balanced over the lanes.

The workload run of runs R11 to R23 measured E = 25.80, c = 0.31 and k = 0.49,
and an update interval of 8.20 cycles, which missed the limit of 8.0. Counted
cycle by cycle over the workload window by ``scripts/stall_probe.sh`` (run
R25, seed 0, mean of the six lanes), each lane's L stage was busy in 98% of the
cycles, and its cycles went to:

==========================================  ===========  ===========
Use of a lane's L stage                     Before R25   Since R25
==========================================  ===========  ===========
Cycles in the window                        7,854        7,589
X reads (one per pass)                      53.1%        55.2%
Y reads into the walk register              15.3%        15.9%
Broadcast writes and read-modify-writes     21.3%        22.0%
Stage A waiting (book port, quote credits)  4.5%         4.9%
Waits at L for credits                      4.2%         0.6%
Interlock                                   0.1%         0.0%
Idle, waiting for the walker                1.5%         1.4%
==========================================  ===========  ===========

The lanes, not the walker, set the rate. A book write-back does not
displace a book read while another cycle is free (section 4.3), a pass takes
its quote credits in stage A, the walker holds three word pairs, and the
candidate credits that S2 leaves unused serve the next X read. With the
frozen RTL the workload run gives 7.92 cycles at E = 26.13 (seed 0, the draw
that sign-off runs). The rate follows E at about 0.31 cycles per evaluation:
the other draws of the workload (seeds 1 to 5) have E = 26.75 to 27.82,
above the 24 of the requirement, and give 8.19 to 8.59 cycles, which miss
the limit. At E = 24 the same rate would be about 7.3 cycles. Deeper quote queues (10 or 12
credits a lane) gave 7.76 to 7.88 cycles at seed 0, but took the block over
the locked cell ceiling of 150,000 (run R25).


6 Clocks and reset
==================

6.1 Clocks
----------

The block has one functional clock and one test clock, listed below.

============  =========  ========  ========================================
Clock         Frequency  Period    Use
============  =========  ========  ========================================
``clk_core``  850 MHz    1.176 ns  Functional mode and scan capture
``clk_scan``  100 MHz    10 ns     Scan shift, asynchronous to ``clk_core``
============  =========  ========  ========================================

The clock multiplexer ``u_clock_mux`` at the west edge selects ``clk_scan``
when ``scan_mode`` and ``scan_en`` are both high and ``clk_core`` otherwise.
All registers and SRAM clock pins run on its output, and the block has a
single clock tree. Clock gating uses only ``ipe_clock_gate`` or gates inserted
by synthesis, and no other logic lies on a clock.

6.2 Reset
---------

``rst_n`` is an active-low synchronous reset in the ``clk_core`` domain. It is
registered at the west edge and pipelined to each unit as an active-high reset.
Only control state is reset (valids, states, pointers, credits and counters),
and datapath registers are not. After reset the memories are cleared by a sweep
of 256 cycles, and the ingress links hold ready low until edge R+260. The sweep
writes 0 into every word of the fan-out banks, and into the quantity fields
and enable bits of the lane memories, which is enough to make every level empty
and every definition disabled. The other lane fields keep arbitrary values that
no result can reach, because a level with a quantity of 0 is empty. The port
behaviour, edge by edge, is given in the IPE Interface Specification,
section 7.

Because ``rst_n`` is the only reset and belongs to ``clk_core``, a reset of
that domain alone resets the whole block. It discards everything in flight,
and quotes not yet transferred are lost. ``clk_scan`` has no functional state,
since it reaches the registers only in scan shift, and it has no reset. Scan
shift leaves arbitrary values in all registers and, through the enables of
the macros, in the memories. A reset with its clear sweep must therefore
follow a scan test before functional traffic.


7 Modes and scan
================

The block runs in three modes, set by the two scan pins as below.

=======  =============  ===========  ======================  ========
Mode     ``scan_mode``  ``scan_en``  Clock at the registers  Period
=======  =============  ===========  ======================  ========
func     0              0            ``clk_core``            1.176 ns
shift    1              1            ``clk_scan``            10 ns
capture  1              0            ``clk_core``            1.176 ns
=======  =============  ===========  ======================  ========

All flip-flops are scan flip-flops in 16 chains, whose lengths differ by at
most one flop. The chains are stitched by placement after global placement,
with all ``scan_in`` and ``scan_out`` pins on the west edge. The SRAM macros
are not in the chains. The test enable of each clock gate is driven by
``scan_en``, so that shift reaches all registers.

The two clocks are asynchronous and must never reach the registers together.
The chip's clock controller therefore holds ``clk_core`` low during shift and
gives the launch and capture pulses at 850 MHz. The multiplexer then switches
only while both clocks are low, and ``scan_en`` settles at every pin within
the controller's wait of 2,352 ps before the launch pulse (section 11). The pin sequence is given in the IPE Interface
Specification, section 10.


8 Sizing
========

``N_LANES`` can be 4, 5 or 6. Each lane brings three macros and 256 strategies,
and the walker has four fan-out banks at any lane count. The macro count is
therefore 3 × ``N_LANES`` + 4. It is exactly 22 at six lanes, which is the
planned configuration. The macro figures at each lane count are given below.

===========  ==========  ======  ==========  ================
``N_LANES``  Strategies  Macros  Macro area  Cells (estimate)
===========  ==========  ======  ==========  ================
4            1,024       16      23,014 um²  44,300
5            1,280       19      28,066 um²  49,300
6            1,536       22      33,117 um²  54,300
===========  ==========  ======  ==========  ================

The planned size is about 50,000 placed cells. The cell figures above are
planning estimates by unit, listed below, and they assume hub units of one size
at all lane counts. The cell counts of the first synthesis at 4, 5 and 6 lanes
replace these estimates, and ``N_LANES`` is chosen from them.

================  ================  =======  =======  =======
Unit              Module            4 lanes  5 lanes  6 lanes
================  ================  =======  =======  =======
Leg ingress       ``ipe_leg_rx``    1,500    1,500    1,500
Strategy ingress  ``ipe_strat_rx``  800      800      800
Configuration     ``ipe_config``    2,500    2,500    2,500
Fan-out walker    ``ipe_walker``    4,000    4,000    4,000
Implied-in table  ``ipe_leg_best``  12,000   12,000   12,000
Evaluation lanes  ``ipe_lane``      20,000   25,000   30,000
Leg egress        ``ipe_leg_tx``    1,500    1,500    1,500
Strategy egress   ``ipe_strat_tx``  2,000    2,000    2,000
Total                               44,300   49,300   54,300
================  ================  =======  =======  =======

Of the six-lane estimate, about 15,000 cells are flip-flops. The locked cell
limit of the level (100,000) is a ceiling at twice the planned size, because
synthesis settings alone can move the count by half.

8.1 Synthesis counts
--------------------

The first synthesis at six lanes (run R01) gave 459,133 cells, of which 55,476
were flip-flops. Three rounds of reduction without a change of function
followed (runs R04, R10 and R11), together with an area-oriented mapping
script (run R09). The counts below leave out buffers and ties, as the locked
``size`` check does. The block figure is the flow's synthesis of run R11, and
the unit figures come from each unit synthesized alone with the same script.

================  ================  ============  ===========
Unit              Module            Cells         Flip-flops
================  ================  ============  ===========
Evaluation lane   ``ipe_lane``      16,287 each   3,013 each
Implied-in table  ``ipe_leg_best``  25,512        13,287
Strategy egress   ``ipe_strat_tx``  10,519        3,423
Fan-out walker    ``ipe_walker``    6,344         958
Configuration     ``ipe_config``    3,789         1,223
Leg egress        ``ipe_leg_tx``    2,279         414
Leg ingress       ``ipe_leg_rx``    712           275
Strategy ingress  ``ipe_strat_rx``  638           249
Block, mapped     ``ipe_top``       146,487       37,939
================  ================  ============  ===========

The block lies under the locked ceiling of 150,000 synthesized cells (1.5
times the 100,000 of the limits), but about three times the planned 50,000.
The plan's unit estimates do not hold for one evaluation per lane per cycle.
An evaluation needs six ratio-weighted sums, four quantity divisions by a
leg ratio, two candidate divisions, about twelve wide compares and the control
of its pipeline, which is about 12,000 cells per lane before its registers. The
implied-in table holds 9,088 flip-flops in any form, because every macro is
taken, and its six candidate queues another 3,600.

``N_LANES`` stays at 6, because the macro count of exactly 22 is met only at
six lanes. The counts at 4 and 5 lanes have not been synthesized. The distance
to the planned size is an open item of the level.

8.2 RTL freeze
--------------

The RTL is frozen at commit c6d7d38. It was first frozen at commit 831ba2e
(run R13). Each change since had its reason from a failing test: the lanes'
book schedule and the walker's slots (commit 684b0f1, run R25) from the
workload run (section 5), the walker's slot age bits declared as one vector
(commit 4eef43b, the same logic) from the reset check, which Icarus did not
elaborate, and the lanes' candidate credit check (commit 8e2dd46, run R26)
from a walk of 256 strategies in one lane, which took 318 cycles instead of
255 (section 1). Commit c6d7d38 declares that check's register ahead of its
use, the same logic, for Icarus. Run R26 was built from the RTL of 8e2dd46.
After freeze an RTL change needs a reason from a report, a review or a
failing test. The frozen netlist and the outline that it gives at
the planned starting utilization and aspect ratio are listed below, with
those of R26's netlist and of the first freeze.

===================================  ===================  ===================  ==================
Figure                               Commit c6d7d38       Run R26 (8e2dd46)    Run R13 (831ba2e)
===================================  ===================  ===================  ==================
Cells, buffers and ties included     162,097 (22 macros)  161,938 (22 macros)  159,015
Cells for the ``size`` check         149,771              149,650              146,470
Flip-flops                           39,445               39,445               37,939
Area of cells and macros             57,056 um²           57,046 um²           56,520 um²
Die outline                          691.20 × 172.80 um   691.20 × 172.80 um   691.20 × 172.80 um
Die area                             119,439 um²          119,439 um²          119,439 um²
Starting utilization                 52.32% of the core   52.31% of the core   51.77% of the core
===================================  ===================  ===================  ==================

9 Floorplan
===========

9.1 Outline
-----------

The outline is 4:1 with the long axis east-west. It lies in the channel between
the leg-book array to the north and the strategy-book array to the south, and
is sized at RTL freeze for a starting utilization of 52%. Utilization is the
area of standard cells and macros over the core area at floorplan. The core is
derived below for six lanes.

.. list-table::
   :header-rows: 1
   :widths: 34 46 20

   * - Quantity
     - Derivation
     - Value
   * - Macro area
     - 10 × 16.72 × 42.00 + 6 × 33.25 × 84.00 + 6 × 33.25 × 46.80
     - 33,117 um²
   * - Flip-flop area (estimate)
     - 15,000 scan flip-flops at about 0.37 um²
     - 5,550 um²
   * - Other cell area (estimate)
     - 39,000 cells at about 0.12 um²
     - 4,680 um²
   * - Placed area
     - Sum of the three
     - 43,347 um²
   * - Core area
     - Placed area / 0.52
     - 83,360 um²
   * - Core outline
     - Height √(83,360 / 4), width four times the height
     - 577 × 144 um
   * - Starting utilization
     - 43,347 / (577 × 144)
     - 52.2%

At fewer lanes the outline is derived in the same way from the counts of the
first synthesis.

9.2 Placement
-------------

The hub (ingress, egress, configuration, walker, implied-in table and the four
fan-out banks) lies at the middle of the long axis. It sits under the leg link
pins on the north edge and over the strategy link pins on the south edge. Lanes
0 to 2 lie to the west and lanes 3 to 5 to the east, each in a slice 86.98 um
wide. The six slices take 521.88 um of the core's 686.88 um and the hub the
remaining 165 um.

Each macro stands upright with its pin edge facing east or west, flush with
the north or south core edge. A macro with a 256-bit word (523 or 525 pins)
faces a channel of at least 20 um, a 256x64 macro (141 pins) one of at least
10 um, and no two pin edges share a channel. A strategy book must not overlap a
north macro in x unless 16 um lie between them, which keeps a band free for the
long buses. Under a definition memory the gap is 144 − 84 − 42 = 18 um, which
is enough, and under a leg copy it is 144 − 84 − 46.8 = 13.2 um, which is not.

A lane slice is laid out as below, with x measured from the slice's west edge.

================================  =====  ==============  =====
Object                            Row    x (um)          Width
================================  =====  ==============  =====
Definition memory, pins east      north  0 to 16.72      16.72
Channel of the definition memory  north  16.72 to 26.72  10
Channel of the leg copy           north  26.72 to 46.72  20
Leg copy, pins west               north  46.72 to 79.97  33.25
Strategy book, pins east          south  13.47 to 46.72  33.25
Channel of the strategy book      south  46.72 to 66.72  20
Free to the next slice            north  79.97 to 86.98  7.01
================================  =====  ==============  =====

The two north channels lie side by side over the strategy book, whose pins
face the free area under the leg copy. The book overlaps only the definition
memory in x, where the 18 um gap allows it.

In the hub, the fan-out banks stand back to back in two pairs, one on the north
edge and one on the south edge. Each pair takes 10 + 2 × 16.72 + 10 = 53.4 um
with its channels, which leaves about 112 um of the hub's 165 um beside the
banks.

The first floorplan gave the hub 67 um and the slices the rest of the core
(103.31 um each, once the outline of section 9.1 had grown from 577 to
686.88 um), on an estimate of about 4,600 um² of hub logic that the placer
would spread into the inner slices. The frozen netlist puts 18,490 of its
37,939 flip-flops in the hub's units, 13,153 of them in the implied-in table.
The table then covered the inner slices, and lane 3's leg-copy read data
crossed it in the one congested spot of the global route, where the clock
leaves of the table's gates were routed round the congestion and lost up to
242 ps (runs R15 to R17). With the slices at about their planned 85 um and the
hub at 165 um, the same netlist placed and routed globally with no overflow,
and no clock wire lost more than 70 ps (run R18). This is the floorplan
adopted.

The long buses run on M2 and M4 in the free band between the rows and on M6 over
the macros. The pins are placed by edge as below.

=====  ====  =====================================================================
Edge   Pins  Ports
=====  ====  =====================================================================
North  324   ``leg_in_*``, ``leg_out_*``, centred on the hub
South  324   ``strat_in_*``, ``strat_out_*``, centred on the hub
West   37    ``clk_core``, ``clk_scan``, ``rst_n``, ``scan_mode``, ``scan_en``,
             ``scan_in``, ``scan_out``
=====  ====  =====================================================================

The 324 pins of each link are spread across the hub at a pitch of ten
vertical tracks (0.48 um), about 156 um in all. The floorplan is judged at
global placement and global route by the congestion map and by the timing of
the transport stages.


10 Power grid
=============

The grid shares M1 to M7 with the signals. Its layers are used as below.

======  ==========  ======================================================
Layer   Direction   Use
======  ==========  ======================================================
M1, M2  horizontal  Standard-cell rails
M5      vertical    Straps, with a via stack down to each rail of their net
                    that they cross, and the connection of the macros over
                    their M4 power pins
M6      horizontal  Straps
M7      vertical    Mesh of straps at the kit's widest strap width, carrying
                    the feed points
======  ==========  ======================================================

VDD and VSS are fed at M7 feed points, and the IR analysis is fed at exactly
those points. Chip integration must feed the block at the same pattern, which
is given below for the die of 691.20 x 172.80 um, counted from its south-west
corner. ``scripts/power_sources.tcl`` writes it from the routed grid into
``signoff/ipe_sources.toml``.

==================  =======================================================
Item                Value
==================  =======================================================
VDD columns         17, at x = 16.888 um and every 40 um up to 656.888 um
VSS columns         17, at x = 34.388 um and every 40 um up to 674.388 um
Rows, both nets     5, at y = 6.4, 46.4, 86.4, 126.4 and 166.4 um
Points per net      17 × 5 = 85
Current per point   about 3.8 mA (223.4 mW at 0.7 V, run R29)
==================  =======================================================

The analysis uses the SRAM powers of the requirements, 6 mW per 256x256 macro
and 3 mW per other macro, 84 mW in all. These are estimates. The macros alone
draw about 120 mA per rail, about 1.4 mA per feed point. The static drop limit
of 3% per rail is split as below.

==================  ====
Part of the grid    Drop
==================  ====
M6 and M7           1.8%
M5 and the vias     0.4%
Rails on M1 and M2  0.2%
Margin              0.6%
Total               3.0%
==================  ====

The core grid's M5 straps end at the macros' halo of 2 um. The rail that
runs just outside the halo, 2.01 um from a macro's north or south edge,
would then cross no strap for the width of the macro and be fed along its
own M1 and M2 (about 28 ohm/um) from up to 43 um away. The grid stage
(``flow/scripts/rail_vias.tcl``) extends those straps across that rail and
draws their via stacks, 36 of them, so that every rail meets a via stack to
M5 at least every 10 um; ``scripts/check_rails.tcl`` checks this on the
final database.

M6 and M7 also carry the long buses, so the grid's share of their tracks is
held near 30%. The share is measured and reported with the IR analysis.

Before the detailed route the rows are filled with the kit's decap cells, the
widest first, and with plain fillers where a gap is narrower than the
smallest decap (4 sites), so that the router sees the decaps' M1 and no fill
is added over finished wires (run R19: 192,175 decaps and 122,722 fillers).


11 Timing budget
================

The period is 1,176 ps. Setup is checked at SS with 35 ps of uncertainty and
5% OCV, and hold at SS and FF with 8 ps. The SRAMs have typical views only, so
their timing carries a 10% derate and the figures that rest on it are
estimates. The budget of a stage is derived below.

===========================================  ==============
Item                                         Value
===========================================  ==============
Period                                       1,176 ps
Setup uncertainty                            35 ps
OCV, 5% of a full-period path                about 59 ps
Left for a register-to-register stage        about 1,080 ps
Left for wire in a transport stage           about 950 ps
SRAM clock to output, 218 ps derated by 10%  240 ps
SRAM input setup, 50 ps derated by 10%       55 ps
Left after the SRAM output in a read stage   about 800 ps
===========================================  ==============

A transport stage has about 950 ps for about 290 um of buffered wire on M4 to
M7. A path that misses by more than 5% of the period (59 ps) in placed timing
at SS, with scan flip-flops, clock gates, OCV and uncertainty included, is
fixed in the RTL and not in the flow. SLVT cells are limited to 28% of all
cells, and LVT cells are not limited.

The link ports have the external delays below. They are counted from the mean
arrival of ``clk_core`` at the port registers, so the block's insertion delay
does not reduce them and only the skew of a port register against that mean
does. Each link port is registered directly behind the pin.

====================  =====  ========================  ======================
Ports                 Edge   Input and output delay    Left inside the block
====================  =====  ========================  ======================
``leg_*``             north  530 ps                    611 ps
``strat_*``           south  470 ps                    671 ps
Reset and scan ports  west   50% of the mode's period  553 ps (func, capture)
====================  =====  ========================  ======================

The figures left inside the block take off the 35 ps of uncertainty. In shift
mode all ports have 50% of the 10 ns period.

In capture mode ``scan_en`` is not held by case analysis. Its paths to the
scan-enable pins of the flip-flops, the test enables of the clock gates and
the clock multiplexer's select are bounded instead by a maximum delay of
2,352 ps from the port, which is
the controller's wait after it changes ``scan_en`` (IPE Interface
Specification, section 10) and includes the port's input budget of 588 ps.
The same bound stands in the implementation constraints, so the flow buffers
the net of about 40,000 pins for it. The arcs from the clock multiplexer's
select to its output are disabled in every mode, because the select changes
only while both clocks are low, and a path from ``scan_en`` would otherwise
run on through the clock tree. The select's input pins then end the bound
as internal endpoints. The functional and shift modes hold ``scan_en``
constant, and ``scan_mode`` is constant in every mode.

11.1 Clock tree
---------------

The tree starts at the clock multiplexer and is built of SLVT ``BUFx12``
buffers, routed on M4 to M7. The 515 clock gates that synthesis inserts, up
to 811 registers each, are split before the tree is built into copies of at
most 24 registers within 50 um (half perimeter), each at its registers'
centre on the gate's clock, enable and scan enable (2,252 gates in run R22).
A copy of at least 16 registers over at least 30 um is an
``ICGx8DC_ASAP7_75t_SL`` and every other one an ``ICGx4_ASAP7_75t_SL`` (since
run R25): in R22, ICGx4 copies of 23 or 24 registers over 42 to 47 um gave
their registers a clock slew of 91 to 98 ps at SS and up to 75.7 ps at TT,
above the limit of 60 ps, and the ICGx8DC has half the ICGx4's output
transition at the same load. The tree is built on the gates'
clock net alone, so that each gate drives its registers with no buffer below
it and its clock pin comes only the gate's own delay before them: with
buffers below the gates, their clock pins led the launching registers of
their enables by up to 226 ps at SS (run R21). The SRAM clock pins are taken off the clock net
while the tree is built and then hung, each through a buffer of its own, one
level above the nearest leaf buffer, so that an SRAM starts ahead of the
registers next to it and the balance below brings it to them. The tree builder
balances the gated branches against the free flip-flops only coarsely, so the
flow then delays every early branch by a chain of buffers ahead of its gate or
leaf buffer, until its mean arrival at SS nears the 85th percentile of all
leaves.

The tree is held to the bounds below at SS and at FF, on the late arrival of
the rising edge at every register and SRAM clock pin, as the timer gives
them (``scripts/clock_skew.tcl``).

===================================================  ==========
Bound                                                Value
===================================================  ==========
Spread of arrivals over all registers and SRAMs      120 ps
Distance of any SRAM from the registers' mean        40 ps
===================================================  ==========


11.2 Repair on the routed database
----------------------------------

After the detailed route the flow repairs the block once more on the
route's own extracted parasitics (``make eco``: ``flow/scripts/eco.tcl``),
since the estimates of the stages before it miss the long wires that the
router lays (run R19: 279 pins above the slew limit and setup at SS of
-179.4 ps on wires of up to 319 ps). The repair takes the fill out, buffers
every output port that logic drives and every long input of the clock
multiplexer's select gate, and runs the resizer's slew repair, its setup
repair bounded to 300 iterations, the slew repair again, and its hold repair
with a margin of 8 ps and at most 1% more instances in buffers.

Useful skew on the routed database (a chain of the tree's ``BUFx12``
buffers at the clock pin of each late gate and register) was tried in run
R24 and is not part of the flow: in R24 the chains' wires, unextracted while
the step and the repair ran, took the spread of arrivals to 176.8 ps at SS
against the bound of section 11.1 and hold at FF to -26.2 ps after the
route. Its script is kept in ``flow/retired/eco_skew.tcl`` and runs at
commit 91d580c (``ECO_SKEW=1``).

It holds every unchanged cell in place, puts the fill back where no new or
resized cell covers it, routes the touched nets globally, and then routes
every net again from its guide (``flow/scripts/eco_route.tcl``): with only
the touched nets open, the router stopped on pins without an access point
on untouched nets (run R20). The final stage reads the repaired route
(``ECO=1``, the default).

The repair times the nets that it adds or changes without their wires,
since their extracted parasitics stay on the old nets: in run R27 it ended
at -39.1 ps at SS, and the final extraction gave -141.1 ps, through a gate
copy whose new net had been timed without its wire. A last round on a final
database (``make eco-round``, in a build folder of its own) runs the slew
and hold repair alone (``ECO_SETUP=0``) and routes only the nets that it
touched (``ECO_ROUTE_ALL=0``), in rounds that add the nets of pins without
an access point. On R27 (run R28) it added 170 buffers, routed 1,493 nets
again in five rounds, and met hold in the flow's final report.

A metal-only round (``make rail-round``, in a build folder of its own,
``flow/scripts/rail_patch.tcl``) draws on a final database the rail via
stacks of section 10 that its grid stage did not yet draw, takes the wires
of the signal nets that come within 60 nm of the new shapes on M3 to M5,
and routes those nets alone from their guides; no cell moves. On a database
whose grid stage drew them it draws nothing.

12 Verification
===============

The self-checking top-level testbench ``ipe_tb`` is written from this
specification and the interface specification by an engineer other than the
author of the RTL. It compares each quote with a reference model of section 2,
and at the end of each run it checks that the last quote of each leg side and
strategy side equals the quiescent state of section 2.9. Its runs are listed
below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Run
     - Content
   * - ``ipe_tb test=workload``
     - Sustained leg and strategy updates as fast as the block takes them,
       with lists balanced over the lanes. Measures the update interval, the
       fan-out, c and k, and gives the activity for power analysis.
   * - ``ipe_tb test=latency_leg``
     - Single leg updates into an idle block with both egress links ready.
       Measures the idle latency of the implied-out path.
   * - ``ipe_tb test=latency_strat``
     - Single strategy updates into an idle block with both egress links
       ready. Measures the idle latency of the implied-in path.
   * - ``ipe_tb test=generations``
     - Second-generation prices, the origin skip, the absence of generation 3,
       and the best of all combinations reached in either order.
   * - ``ipe_tb test=rescan``
     - A source that partly fills, fills completely or worsens, with a better
       candidate arriving during the rescan.
   * - ``ipe_tb test=hazards``
     - Back-to-back updates of one leg and of one strategy, leg and strategy
       updates at one edge, and candidates for one leg from several lanes in
       one cycle.
   * - ``ipe_tb test=capacity``
     - A list held wholly in one lane, and all 1,536 strategies defined.
   * - ``ipe_tb test=backpressure``
     - Each egress held not ready, at random and for long stretches, with no
       quote lost and implied-out quotes conflated.
   * - ``ipe_tb test=reset``
     - A reset alone and a reset in mid-traffic, the ready and valid levels
       through the reset and the clear, and a transfer at the first edge that
       accepts one.
   * - ``ipe_tb test=config_status``
     - Configuration writes against traffic, a list rewritten while its leg
       is walked, every status item and counter, dropped packets, and the wait
       of leg link packets behind a sustained stream of strategy updates.
   * - ``ipe_tb test=limits``
     - Prices at both ends of the range, quantity saturation, the quantity cap,
       ratios of 4, and the rounding of negative prices.
   * - ``ipe_tb test=random``
     - Random configurations and traffic on both links with random egress
       back-pressure, checked against the model at each quiet point.

The testbench prints the figure lines below, whose limits are given in the
sections named.

========================================  ========  ============
Figure line                               Run       Limit
========================================  ========  ============
``FIGURE update_interval_cycles``         workload  Section 5
``FIGURE fanout_per_update``              workload  Section 5
``FIGURE idle_latency_cycles``            latency   Section 3.1
``FIGURE changed_share``                  workload  Recorded (c)
``FIGURE implied_in_changes_per_update``  workload  Recorded (k)
========================================  ========  ============

The final netlist also gets a scan shift simulation through each chain and a
capture simulation, both driving the clocks in the sequence of the IPE
Interface Specification, section 10. A four-state simulation checks that no
control output is unknown after reset.
