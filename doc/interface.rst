.. ----------------------------------------------------------------------------
.. interface.rst
.. Ports, packets and ordering rules of ipe_top
.. ----------------------------------------------------------------------------

================================================
Implied-Price Engine Interface Specification
================================================

The implied-price engine (``ipe_top``) sits between the leg-book array to the
north and the strategy-book array to the south. It talks to each array over one
ingress and one egress link of 160 bits with valid/ready flow control. The leg
link carries leg updates, configuration writes and status requests in, and
implied-in quotes and status responses out. The strategy link carries strategy
updates in and implied-out quotes out. Clocks, reset and scan enter at the west
edge. The function behind the ports is given in the IPE Specification, and the
block is configured with ``N_LANES`` evaluation lanes (4 to 6).


1 Ports and transfers
=====================

1.1 Ports
---------

The ports of ``ipe_top`` are listed below. All link signals are sampled and
driven on the rising edge of ``clk_core``. The port timing budgets are given in
the IPE Specification, section 11.

===================  ===  =====  =====  =======================================================
Port                 Dir  Width  Edge   Function
===================  ===  =====  =====  =======================================================
``clk_core``         in   1      west   Functional clock, 850 MHz
``clk_scan``         in   1      west   Scan shift clock, 100 MHz, asynchronous to ``clk_core``
``rst_n``            in   1      west   Active-low synchronous reset, sampled by ``clk_core``
``scan_mode``        in   1      west   High in scan shift and scan capture
``scan_en``          in   1      west   High in scan shift
``scan_in``          in   16     west   Scan chain inputs, unused before scan insertion
``scan_out``         out  16     west   Scan chain outputs, 0 before scan insertion
``leg_in_valid``     in   1      north  Leg link ingress valid
``leg_in_ready``     out  1      north  Leg link ingress ready
``leg_in_data``      in   160    north  Leg updates, configuration writes, status requests
``leg_out_valid``    out  1      north  Leg link egress valid
``leg_out_ready``    in   1      north  Leg link egress ready
``leg_out_data``     out  160    north  Implied-in quotes, status responses
``strat_in_valid``   in   1      south  Strategy link ingress valid
``strat_in_ready``   out  1      south  Strategy link ingress ready
``strat_in_data``    in   160    south  Strategy updates
``strat_out_valid``  out  1      south  Strategy link egress valid
``strat_out_ready``  in   1      south  Strategy link egress ready
``strat_out_data``   out  160    south  Implied-out quotes
===================  ===  =====  =====  =======================================================

In functional operation ``scan_mode`` and ``scan_en`` are held at 0.
``clk_scan`` then reaches no register and may run or stand still.

1.2 Transfer rules
------------------

A transfer takes place at a rising edge of ``clk_core`` at which valid and ready
are both high. The four links follow the same rules:

* Once valid is high it stays high, and data stays unchanged, until the
  transfer. The block keeps this rule on ``leg_out`` and ``strat_out`` and
  relies on it for ``leg_in`` and ``strat_in``.
* A sender may raise valid whatever the state of ready.
* ``leg_in_ready`` and ``strat_in_ready`` are driven from registers and have no
  combinational path from any valid. They may stay low for any number of
  cycles.
* The block raises ``leg_out_valid`` and ``strat_out_valid`` without waiting
  for ready, and tolerates ready low for any number of cycles.


2 Common fields
===============

A packet carries its type in bits [159:156]. The type codes are listed
below.

===================  ====  ========================  ===============================
Name                 Code  Link                      Packet
===================  ====  ========================  ===============================
``PKT_BOOK``         1     ``leg_in``, ``strat_in``  Leg update, strategy update
``PKT_CONFIG``       2     ``leg_in``                Configuration write
``PKT_STATUS``       3     ``leg_in``, ``leg_out``   Status request, status response
``PKT_IMPLIED_IN``   4     ``leg_out``               Implied-in quote beat
``PKT_IMPLIED_OUT``  5     ``strat_out``             Implied-out quote beat
===================  ====  ========================  ===============================

A price is a signed two's-complement 32-bit number of ticks and a quantity an
unsigned 22-bit number. A level with quantity 0 is empty and its price has no
meaning. Every empty level that the block sends carries price 0.

Leg and strategy updates carry a book field in bits [107:0], laid out as
follows.

========  ==============  ========================
Bits      Field           Content
========  ==============  ========================
[31:0]    bid price       Signed, ticks
[53:32]   bid quantity    Unsigned, 0 for no bid
[85:54]   offer price     Signed, ticks
[107:86]  offer quantity  Unsigned, 0 for no offer
========  ==============  ========================

A leg is named by 6 bits (0 to 63). A strategy is named by an 11-bit id whose
upper 3 bits are its lane and lower 8 bits its index in the lane, so strategy
id 0x105 is index 5 of lane 1. In quote slots the side bit is 0 for a bid and 1
for an offer. Bits that the tables below mark as 0 are sent as 0 by the block
and are ignored on input.


3 Leg link ingress
==================

3.1 Leg update
--------------

A leg update replaces the real top of book of one leg. It is laid out as
follows.

=========  ========  ======================
Bits       Field     Content
=========  ========  ======================
[159:156]  type      ``PKT_BOOK`` (1)
[155:150]  leg       Leg number
[149:108]  (unused)  0
[107:0]    book      Book field (section 2)
=========  ========  ======================

3.2 Configuration write
-----------------------

A configuration write sets one word of a table. Its layout is given below.

=========  ========  =========================
Bits       Field     Content
=========  ========  =========================
[159:156]  type      ``PKT_CONFIG`` (2)
[155:152]  table     Table code, listed below
[151]      (unused)  0
[150:140]  address   Word address in the table
[139:64]   (unused)  0
[63:0]     data      Word to be written
=========  ========  =========================

The table codes, and the address bits that each table uses, are listed below.
Unused address bits are 0.

==================  ====  ===============================  ===================
Table               Code  Address                          Data
==================  ====  ===============================  ===================
``CFG_DEFINITION``  0     [150:148] lane, [147:140] index  Strategy definition
``CFG_FANOUT``      1     [149:140] fan-out word address   Fan-out word
``CFG_LEG_TABLE``   2     [145:140] leg                    Leg table entry
==================  ====  ===============================  ===================

A strategy definition (``strat_def_t``) is laid out as follows. A definition
must name two different legs.

=======  ==============  ============================================
Bits     Field           Content
=======  ==============  ============================================
[5:0]    ``leg_a``       Leg A
[11:6]   ``leg_b``       Leg B
[13:12]  ``ratio_a_m1``  Ratio of A less one (rA = 1 to 4)
[15:14]  ``ratio_b_m1``  Ratio of B less one (rB = 1 to 4)
[16]     ``enable``      1 to price the strategy, 0 for empty results
[18:17]  ``kind``        Stored only, no effect on pricing
[40:19]  ``qty_cap``     Quantity cap of the implied-out sides
[63:41]  (reserved)      0
=======  ==============  ============================================

The fan-out lists share one space of 1,024 words. A word (``fanout_word_t``) is
laid out as follows.

=======  ==========  ============================
Bits     Field       Content
=======  ==========  ============================
[11:0]   entry 0     Fan-out entry
[23:12]  entry 1     Fan-out entry
[35:24]  entry 2     Fan-out entry
[47:36]  entry 3     Fan-out entry
[59:48]  entry 4     Fan-out entry
[60]     ``last``    1 in the last word of a list
[63:61]  (reserved)  0
=======  ==========  ============================

Entry k occupies bits [12k+11:12k] of the word, with its fields as follows.

=============  =========  =======================================
Bits in entry  Field      Content
=============  =========  =======================================
[7:0]          ``index``  Strategy index in the lane
[10:8]         ``lane``   Lane of the strategy, below ``N_LANES``
[11]           ``valid``  1 if the entry names a strategy
=============  =========  =======================================

A leg table entry (``leg_entry_t``) points a leg at its list. Its layout is
given below.

=======  =========  ==================================================
Bits     Field      Content
=======  =========  ==================================================
[9:0]    ``start``  Fan-out word address of the first word of the list
[10]     ``valid``  1 if the leg has a list
[63:11]  (unused)   0
=======  =========  ==================================================

A list is a run of consecutive word addresses from ``start`` to the first word
whose ``last`` bit is set, and it must end at or below address 1023. Entries
with ``valid`` at 0 are skipped. The list of a leg must name all strategies
that contain the leg, because the quiescent state of the IPE Specification,
section 2.9, assumes it. A list may name a strategy more than once, and
disabled strategies. An enabled strategy must be named only in the lists of
its own two legs. A leg without a valid entry has an empty list, and its
leg updates still reach the leg copies. To change a list, the new list is
written to unused words first and the leg table entry is then switched to it in
one write, because a walk that ran between two writes to a live list would see
half of the change.

A definition write is applied and then evaluates its strategy once, as a
strategy update with the stored real book would. To change the legs of a
strategy, or to take it out of a list, the strategy is first disabled by a
definition write with ``enable`` at 0 and its present legs, which withdraws its
implied-out sides and everything it gave to those legs. A fan-out or leg table
write takes effect at the next walk that starts after it.

3.3 Status request
------------------

A status request asks for one item and is answered on ``leg_out``
(section 5.2). Its layout is given below.

=========  ========  ==================================
Bits       Field     Content
=========  ========  ==================================
[159:156]  type      ``PKT_STATUS`` (3)
[155:152]  item      Item code (section 5.2)
[151]      (unused)  0
[150:140]  address   Leg, for the per-leg items
[139:132]  tag       Returned unchanged in the response
[131:0]    (unused)  0
=========  ========  ==================================

3.4 Dropped packets
-------------------

A packet that the block cannot use is taken off the link like any other,
dropped, and counted in the dropped-packet counter (section 5.3). It has no
other effect. The packets dropped are listed below.

============  ==============================================================
Link          Packet dropped
============  ==============================================================
``leg_in``    Type other than ``PKT_BOOK``, ``PKT_CONFIG`` or ``PKT_STATUS``
``leg_in``    Configuration write with a table code other than 0, 1 or 2
``leg_in``    ``CFG_DEFINITION`` write whose lane is ``N_LANES`` or above
``strat_in``  Type other than ``PKT_BOOK``
``strat_in``  Strategy update whose lane is ``N_LANES`` or above
============  ==============================================================

A status request with an unknown item code is not dropped. It is answered with
data 0.


4 Strategy link ingress
=======================

A strategy update replaces the real top of book of one strategy. It is laid out
as follows.

=========  ========  =================================
Bits       Field     Content
=========  ========  =================================
[159:156]  type      ``PKT_BOOK`` (1)
[155:153]  lane      Lane of the strategy
[152:145]  index     Index of the strategy in the lane
[144:108]  (unused)  0
[107:0]    book      Book field (section 2)
=========  ========  =================================


5 Leg link egress
=================

5.1 Implied-in quotes
---------------------

Every change of a leg's best implied-in bid or offer is quoted on ``leg_out``,
and a best that becomes empty is quoted as a withdrawal with quantity 0 and
price 0. A beat carries one or two quotes and is laid out as follows.

=========  ========  ================================
Bits       Field     Content
=========  ========  ================================
[159:156]  type      ``PKT_IMPLIED_IN`` (4)
[155:128]  (unused)  0
[127:64]   slot 1    Quote, valid when bit [127] is 1
[63:0]     slot 0    Quote, always valid
=========  ========  ================================

Each slot (``in_quote_t``) has the fields below, given for both slots.

=======  =========  ==========  =======================================
Slot 0   Slot 1     Field       Content
=======  =========  ==========  =======================================
[31:0]   [95:64]    price       Implied-in price, 0 for a withdrawal
[53:32]  [117:96]   quantity    Implied-in quantity, 0 for a withdrawal
[59:54]  [123:118]  leg         Leg quoted
[60]     [124]      side        0 bid, 1 offer
[62:61]  [126:125]  generation  Always 1
[63]     [127]      valid       1 for a quote
=======  =========  ==========  =======================================

Two quotes share a beat when two are waiting. Slot 0 holds the older quote.
The other fields of a slot whose valid bit is 0 are to be ignored. Implied-in
quotes are never merged, and the quotes of one leg and side leave in the order
of the changes.

5.2 Status responses
--------------------

Each status request is answered by one response beat, laid out as follows.

=========  ========  ========================
Bits       Field     Content
=========  ========  ========================
[159:156]  type      ``PKT_STATUS`` (3)
[155:152]  item      Item code of the request
[151]      (unused)  0
[150:140]  address   Address of the request
[139:132]  tag       Tag of the request
[131:128]  (unused)  0
[127:0]    data      Item data, listed below
=========  ========  ========================

The items and their data are listed below. Data bits not named are 0.

==================  ========  ==============================================================
Item                Code      Data
==================  ========  ==============================================================
``STS_COUNTERS_A``  0         [31:0] leg updates accepted, [63:32] strategy updates accepted,
                              [95:64] configuration writes applied, [127:96] packets dropped
``STS_COUNTERS_B``  1         [31:0] evaluations started, [63:32] evaluations that changed an
                              implied-out side, [95:64] implied-in best changes,
                              [127:96] implied-out quotes sent
``STS_BEST_BID``    2         [70:0] best implied-in bid of leg address[5:0]
``STS_BEST_OFFER``  3         [70:0] best implied-in offer of leg address[5:0]
``STS_LEG_TABLE``   4         [10:0] leg table entry of leg address[5:0] (section 3.2)
other               5 to 15   0
==================  ========  ==============================================================

A best implied-in level (``implied_level_t``) is returned as follows.

=======  ========  ==============================================
Bits     Field     Content
=======  ========  ==============================================
[31:0]   price     Price of the best, 0 when empty
[53:32]  quantity  Quantity of the best, 0 when empty
[64:54]  source    Strategy id of the strategy that gave the best
[70:65]  origin    The strategy's other leg
=======  ========  ==============================================

When the best is empty, source and origin have no meaning.

5.3 Counters
------------

The eight counters are 32 bits wide, are cleared by reset and wrap. They count
as follows.

===============================  ==========================================================
Counter                          Counts
===============================  ==========================================================
Leg updates accepted             Leg updates taken from ``leg_in``
Strategy updates accepted        Strategy updates taken from ``strat_in`` and not dropped
Configuration writes applied     Configuration writes applied to a table
Packets dropped                  Packets dropped on either ingress link (section 3.4)
Evaluations started              Strategy evaluations started, over all lanes
Evaluations that changed a side  Evaluations that changed at least one implied-out side
Implied-in best changes          Changes of a leg's best bid or offer, withdrawals included
Implied-out quotes sent          Quote slots transferred on ``strat_out``
===============================  ==========================================================

A strategy update or a definition write is one evaluation in two passes.


6 Strategy link egress
======================

Each change of a strategy's implied-out bid or offer is quoted on
``strat_out``, and a side that becomes empty is quoted as a withdrawal with
quantity 0, price 0 and generation 0. A beat carries one or two quotes and is
laid out as follows.

=========  ========  ================================
Bits       Field     Content
=========  ========  ================================
[159:156]  type      ``PKT_IMPLIED_OUT`` (5)
[155:144]  (unused)  0
[143:72]   slot 1    Quote, valid when bit [140] is 1
[71:0]     slot 0    Quote, always valid
=========  ========  ================================

Each slot (``out_quote_t``) has the fields below, given for both slots.

=======  =========  ==========  ========================================
Slot 0   Slot 1     Field       Content
=======  =========  ==========  ========================================
[31:0]   [103:72]   price       Implied-out price, 0 for a withdrawal
[53:32]  [125:104]  quantity    Implied-out quantity, 0 for a withdrawal
[64:54]  [136:126]  strategy    Strategy id
[65]     [137]      side        0 bid, 1 offer
[67:66]  [139:138]  generation  1 or 2, 0 for a withdrawal
[68]     [140]      valid       1 for a quote
[71:69]  [143:141]  (reserved)  0
=======  =========  ==========  ========================================

Two quotes share a beat when two are waiting. The other fields of a slot whose
valid bit is 0 are to be ignored.

While a quote for a strategy and side waits in the block, a newer quote for the
same strategy and side replaces it in its place in the queue. The last quote
sent for each strategy and side is therefore always the latest value, and
intermediate values may be skipped.


7 Reset and memory clear
========================

``rst_n`` is the only reset and belongs to the ``clk_core`` domain. It is
sampled at rising edges of ``clk_core``. In the rules below, X is the first
edge that samples ``rst_n`` low, and R is the first edge after it that samples
``rst_n`` high. One edge with ``rst_n`` low is enough. The behaviour at the
ports is given in the table below.

================  ====================================  ======================================
Edges             ``leg_in_ready``, ``strat_in_ready``  ``leg_out_valid``, ``strat_out_valid``
================  ====================================  ======================================
X                 As before the reset                   As before the reset
After X to R+259  Low                                   Low
R+260 on          High in an idle block                 Low until a quote or response exists
================  ====================================  ======================================

No packet is accepted from X up to and including R+259. Because the ready
outputs are registers, ready can still be high at X itself, and a packet
transferred at X is discarded with the rest of the traffic in flight. An egress
beat offered before X may still be transferred at X. Any other quote or
response that has not been transferred by X is lost. At R+260 both ingress
links accept a transfer.

After R the block clears its memories in a sweep of 256 cycles, which accounts
for most of the 260 edges. The fan-out banks are written with 0, and so are the
quantity fields and enable bits of the lane memories. All definitions are then
disabled, all real and
implied books are empty and all lists are empty. The leg table, the pending
bits, all queues, the counters and the best implied-in table are reset. The
leg table is reset to 0. After reset no leg has a list and all bests are
empty. No quote leaves the block
after a reset until traffic arrives.

``clk_scan`` drives no functional state and has no reset of its own. Scan
shift leaves arbitrary values in the registers and memories, and the block must
be reset before functional traffic follows a scan test.


8 Ordering and contention
=========================

Where two requests meet on one address or one resource, the outcome is as given
below. "Order free" means that either order may be seen, and that the quiescent
state (IPE Specification, section 2.9) is the same in both.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Two leg updates of one leg, back to back
     - Applied in link order, and the later one wins. Every evaluation sees the
       result of every earlier write to the same leg record or strategy word,
       so the final quotes equal those of the same updates sent far apart.
       Quotes caused by the earlier update may appear before them.
   * - Two strategy updates of one strategy, back to back
     - As for one leg twice.
   * - A leg update and a strategy update accepted at the same edge
     - Order free.
   * - A configuration write against traffic
     - The write waits at the head of ``leg_in`` until the whole block has
       been idle (no walk, no pending bit and nothing queued or in flight in a
       lane, hub queue or broadcast) for five cycles in a row. While it waits,
       the packets behind it on ``leg_in`` wait too, although the two-entry
       input queue may take one more of them off the link (``leg_in_ready``
       can stay high for one transfer after the write). ``strat_in_ready`` is
       low from the second edge after the edge that takes the write until the
       write is applied. Strategy updates taken up to then are processed
       before it. The write is applied in one cycle and the next packet may
       follow. Each update accepted before it sees the
       old configuration and each update after it the new one. Quotes already
       queued at an egress need not have left.
   * - A configuration write against a list being walked
     - Cannot occur, because a configuration write waits for the block to be
       idle, however long a stalled egress holds a walk. The words of a list
       that a leg table write has replaced are therefore free as soon as that
       write is applied, which is before the next packet on ``leg_in`` is
       processed, and a later configuration write may reuse them.
   * - A status request against traffic
     - Status requests are answered in their link order. A response reflects
       every packet accepted on ``leg_in`` before the request. Whether it
       reflects work still in flight, and strategy updates accepted around it,
       is order free.
   * - Two candidates for one leg and side, from one lane or several, in one
       cycle or close together
     - Decided one after the other by the rule of the IPE Specification,
       section 2.7, in an order that is free, except that two candidates of
       the same strategy are decided in the order of their evaluations. The
       implied-in quotes in between may differ with the order. The final best
       does not.
   * - Two implied-out quotes for one strategy and side waiting in the block
     - The newer replaces the older in place. The latest value is sent and
       intermediate values may be skipped.
   * - Implied-in quotes against status responses on ``leg_out``
     - They share the link in any order and never share a beat. Status
       responses keep their own order, and so do the implied-in quotes of one
       leg and side.
   * - Pending walks against waiting ingress packets
     - After each walk started by a pending bit, one waiting ingress packet is
       admitted, so neither link waits without bound under sustained
       feedback.


9 Back-pressure
===============

Either egress may hold ready low for any length of time. Nothing is lost or
reordered, except implied-out values skipped by the replacement rule of
section 6. The effect of each egress is given below.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Egress held
     - Effect
   * - ``leg_out_ready`` low
     - ``leg_out_valid`` and the beat stay as they are. Implied-in quotes and
       status responses wait in the leg egress. Once it is full, the implied-in
       table stops taking candidates, the lanes stop as their candidate credits
       run out, the walker stops as its dispatch credits run out, and both
       ingress readies fall. Implied-out quotes already made still leave on
       ``strat_out``.
   * - ``strat_out_ready`` low
     - ``strat_out_valid`` and the beat stay as they are. Implied-out quotes
       wait in one queue per lane and keep being replaced by newer values for
       the same strategy and side. A lane whose queue is full stops, the walker
       stops as its dispatch credits run out, and both ingress readies fall.
       Implied-in quotes and status responses already made still leave on
       ``leg_out``.

When ready returns, the waiting beats leave and the block resumes without any
action at the ports.


10 Scan pins and test clocking
==============================

A clock multiplexer at the west edge gives all registers and SRAM clock pins
``clk_scan`` when ``scan_mode`` and ``scan_en`` are both high, and ``clk_core``
otherwise. The two clocks are asynchronous, and the chip's clock controller must
switch them in the sequence below. The multiplexer then changes over only while
both clocks are low, and no runt pulse or extra edge reaches the registers.

#. With ``clk_core`` stopped low, ``scan_mode`` and ``scan_en`` are raised.
#. ``clk_scan`` shifts the 16 chains at up to 100 MHz. ``clk_core`` stays low.
#. ``clk_scan`` stops low, and ``scan_en`` is lowered. The controller then
   waits at least 2,352 ps (two ``clk_core`` periods) from the edge of its own
   that lowers ``scan_en`` to the launch pulse, so that ``scan_en`` has settled
   at all registers, clock gates and the multiplexer. Up to 588 ps of that wait
   (half a period) may be spent outside the block.
#. The controller gives two pulses of ``clk_core`` at 850 MHz, one to launch
   and one to capture, and stops ``clk_core`` low again.
#. ``scan_en`` is raised with both clocks low, at least the same 2,352 ps
   before the first edge of ``clk_scan``, and the next shift starts at step 2.

To leave scan, ``scan_mode`` and ``scan_en`` are lowered with both clocks
stopped, and a reset follows (section 7). Each chain runs from ``scan_in[i]``
to ``scan_out[i]``.
