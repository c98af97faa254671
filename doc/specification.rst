==============================
Boerne-HPU Block Specification
==============================

Boerne-HPU decodes, calibrates and clusters the hits of the 64 x 64 pixel matrix of a photon-counting timing
detector readout chip. One instance sits between the pixel matrix and the data-transmission block. Eight
column-group links deliver hit words on the matrix's column clock. Every hit is calibrated with coefficients of its
own pixel, the eight streams are merged in time order, and hits that touch in space and time are joined into
clusters. Each cluster leaves as one 64-bit summary record with a walk-corrected time, optionally followed by its
member pixels. An AHB-Lite slave loads the coefficients and the walk curve and holds the control registers and
counters.

The block is one flat sky130hd level (``boerne_hpu``) with ten SRAM macros. The core clock runs at 75 MHz on a
planned trunk with regional clock gates. The cluster engine takes one hit per core cycle (75 Mhit/s), above the
64 Mhit/s that the matrix sustains. Ports, registers and the outcome of concurrent requests are specified in the
Boerne-HPU Interface Specification.


1 Main Figures
==============

The main figures of the block are listed below. Cell counts are those of the block as synthesized at the chosen
number of slots.

==================================  ====================================================
Figure                              Value
==================================  ====================================================
Links                               8, link k carries columns 8k to 8k+7
Engine rate                         75 Mhit/s, one hit per core cycle
Sustained rate                      64 Mhit/s or more, member readout off
Rate of one link alone              40 Mhit/s
Time stamp                          20 bits of 1.5625 ns, range 1.638 ms
SRAM macros                         8 coefficient banks, member store, walk curve
Open-cluster slots, planned         24 (16 to 32 accepted)
Open-cluster slots, chosen          16 (``SEGMENT`` 16)
Standard cells, planned             61,387 at 16 slots (run r12's synthesis), which
                                    replaces the first estimate of 38,000
Cell ceiling                        76,000
==================================  ====================================================

The number of slots (parameter ``SLOTS``) moves the size more than any other choice and sets the hit density at
which clusters are lost. Trial synthesis of the whole block (run r01, generic mapping without buffers, macros
included) gave the counts below.

=====  ===========
SLOTS  Cells
=====  ===========
16     41,975
24     45,938
32     49,966
=====  ===========

``SLOTS`` is set to 16, the value nearest the first estimate of 38,000, which lay below the count at every legal
value. Each slot costs about 500 cells. The flow's synthesis, which maps for delay and only to flops with a scan
twin, gave 61,387 standard cells and the ten macros at 16 slots in run r12 (RTL of commit ``4c1b33b``), which is the
planned count above. The block stays below the cell ceiling.


2 Units and Data Flow
=====================

The units are listed below in data-flow order. Every unit is at full size.

=====================  ======  ==================  ==========================================================
Unit                   Copies  Clock               Function
=====================  ======  ==================  ==========================================================
Link ingress           8       clk_col, clk_core   capture register, 16-word asynchronous FIFO, stall, read
                                                   side and credit counter on the always-on core clock
Calibration pipe       8       clk_core, link      column and threshold checks, energy, calibrated time
                               region
Coefficient bank       8       clk_core, link      ``sky130_sram_2kbyte_1rw1r_32x512_8``, port 1 read by the
                               region              pipe, port 0 on the memory access bus
Merger                 1       clk_core, engine    eight buffers of six hits, earliest head first, one hit
                                                   per cycle
Cluster engine         1       clk_core, engine    ``SLOTS`` slots in flops, match and key update in one cycle
Member store           1       clk_core, own gate  ``sky130_sram_1kbyte_1rw1r_32x256_8``, one segment per slot
Close and walk         1       clk_core, engine    close arbiter, walk correction, record build
Walk curve             1       clk_core, own gate  ``sky130_sram_1kbyte_1rw1r_8x1024_8``, read by seed ToT
Record port            1       clk_core, engine    four-record output FIFO, output register, valid/ready
AHB slave and bridge   1       clk_ahb, clk_core   AHB-Lite slave, request/acknowledge crossing, registers,
                                                   counters, memory access bus
Clock and reset        1       all                 clock gates, wake logic, reset synchronizers
=====================  ======  ==================  ==========================================================


3 Data Formats
==============

3.1 Time and Its Order
----------------------

A time stamp is 20 bits wide, {coarse[15:0], fine[3:0]}. One LSB is 1/16 of a clk_col period (1.5625 ns), so the
range is 2^20 LSBs (1.638 ms) and half the range is 0.819 ms. Times wrap, and every comparison is rollover-aware:

* a is earlier than b when (b - a) mod 2^20 lies in 1 to 2^19 - 1,
* the signed difference d(b, a) is (b - a) mod 2^20 read as a 20-bit two's complement number.

The order is meaningful only between times less than half the range apart. Sections 7.3 and 7.4 keep every
comparison that the engine makes inside that span.

3.2 Hit Word
------------

A link carries one 48-bit hit word per transfer, with the fields below. Only bits 41:0 are stored.

=====  ===========  ======================================
Bits   Field        Meaning
=====  ===========  ======================================
47:42  reserved     ignored
41:36  column       0 to 63
35:30  row          0 to 63
29:14  coarse time  clk_col periods
13:10  fine time    1/16 clk_col period
9:0    ToT          time over threshold, raw counts
=====  ===========  ======================================

3.3 Coefficient Word and Calibration
------------------------------------

Bank k holds the coefficients of the 512 pixels of column group k at address {column[2:0], row[5:0]}. Its 32-bit
word is laid out as follows.

=====  ===========  ==================================================================
Bits   Field        Use
=====  ===========  ==================================================================
31:24  walk_scale   unsigned, carried with the hit, used when the hit is a cluster seed
23:16  time_offset  unsigned, time LSBs
15:8   tot_offset   unsigned, ToT counts
7:0    gain         unsigned, 4.4 fixed point
=====  ===========  ==================================================================

The pipe computes the calibrated time as (time - time_offset) mod 2^20. The energy is
((ToT - tot_offset) x gain) >> 4 when ToT is greater than tot_offset, and 0 otherwise. This is a 10-bit by 8-bit
product, and the 14-bit result reaches at most 16,304.

The pipe also checks the raw column and ToT. A word on link k whose column[5:3] differs from k is dropped and
counted in ``COLUMN_ERRORS[k]``. A word that passes this check but has a ToT below ``TOT_THRESHOLD`` is dropped and
counted in ``THRESHOLD_COUNT``. A word that fails both is counted only as a column error.

3.4 Calibrated Hit
------------------

The pipe passes each hit to the merger and the engine as the 64-bit word below.

=====  ===========  ==============================
Bits   Field        Source
=====  ===========  ==============================
63:58  column       hit word
57:52  row          hit word
51:32  time         calibrated
31:18  energy       calibrated
17:8   ToT          hit word, raw
7:0    walk_scale   coefficient word
=====  ===========  ==============================

3.5 Walk Curve
--------------

The walk curve is a table of 1024 unsigned 8-bit entries addressed by the raw ToT of the cluster seed. The walk is
(curve[ToT] x walk_scale) >> 6, at most 1016 LSBs, and the corrected time is (seed time - walk) mod 2^20. The seed
is the hit with the earliest calibrated time in the cluster. Between hits of equal time, the one that joined first
stays the seed.

3.6 Summary Record
------------------

Every cluster produces one 64-bit summary record on ``rec_data``, laid out as follows.

=====  ========================================================================================
Bits   Field
=====  ========================================================================================
63:44  corrected time of the seed
43:38  seed column
37:32  seed row
31:12  energy sum, 2^20 - 1 when bit 2 is set
11:6   size (hits joined), saturating at 63
5      members follow (``CTRL.MEMBERS`` as sampled when the close arbiter picked the slot)
4      member list truncated (size greater than ``SEGMENT``, also with member readout off)
3      a hit of this cluster matched more than one slot and joined this one, the lowest-numbered
2      energy sum saturated (the sum of the joined energies exceeded 2^20 - 1)
1      size saturated (a hit joined when the size was already 63)
0      reserved, 0
=====  ========================================================================================

A size of 63 with bit 1 clear means exactly 63 hits. Because a hit carries at most 16,304, the energy sum can
saturate only in a cluster of more than 64 hits.

3.7 Member Words and Member Records
-----------------------------------

The member store holds one 32-bit member word per stored hit: column in bits 31:26, row in bits 25:20 and calibrated
time in bits 19:0. Slot s owns the segment of words s x ``SEGMENT`` to s x ``SEGMENT`` + ``SEGMENT`` - 1, where
``SEGMENT`` = floor(256 / ``SLOTS``). The first ``SEGMENT`` hits that join the cluster are stored.

The segment sizes for the accepted range of ``SLOTS`` are given below.

=========  =========  ======================
SLOTS      SEGMENT    Member words used
=========  =========  ======================
16         16         256, as built
24         10         240
32         8          256
=========  =========  ======================

With member readout, M = min(size, ``SEGMENT``) members follow the summary in ceil(M / 2) member records, with no
other record in between. Bits 63:32 of a member record hold the first member word and bits 31:0 the second. The
second half of the last record is 0 when M is odd. Members appear in join order, which is not otherwise specified,
so a testbench compares them as a set.


4 Link Ingress
==============

Each link has a 42-bit capture register, a FIFO of 16 words of 45 bits (the word and its age), and the stall
logic on clk_col. A word is
captured when ``link_valid`` is high and ``link_stall`` low, and it is written into the FIFO at the next clk_col
edge. ``link_stall`` is a registered output. It is high when the FIFO and the capture register together could not
take another word, and from a reset of either side until the handshake of section 10 has ended. The transfer rule seen at the port is given in the
Boerne-HPU Interface Specification, section 3.

The FIFO pointers are 5-bit Gray counts, each synchronized by two flops into the other clock. The read side runs on
the always-on core clock and holds the write-pointer synchronizer, the read pointer, a registered empty flag and the
credit counter. Because clk_core is faster than clk_col, a written pointer moves by at most one Gray step between two
core samples. The read side therefore accepts a new synchronized write pointer only when it equals the previous one
or is exactly one step ahead, and it ignores any other value.

No reset moves the write pointer. It is stored only as its Gray count, without a reset, and it is cleared only by
the handshake of section 10, while the read side is held idle. The word registers take their clock enable from an
unreset copy of the capture valid, so a reset asserted at a write edge either stores the word and steps the pointer,
or stores the word in the next free place without a step, where it is never read. The capture register's data
bits have no reset, so a reset at a write edge never stores a partly cleared word.

Each link holds six credits, the depth of its merger buffer. A pop takes a credit, and a credit returns when the
merger dequeues the hit or when the pipe drops it. At 40 Mhit/s a lone link delivers 0.53 hits per core cycle, and
the round trip from pop to credit return is about ten core cycles, so six credits keep a lone link at its full rate.
The counter is on the always-on clock, so no credit is lost while the link region sleeps.

A word presented while ``link_stall`` is high waits in the matrix, and its time stamp is as old as its wait. Each
link counts that wait in steps of 1024 clk_col periods (25.6 us, a quarter of an age tick), up to 63 steps, and the
word takes the wait as its age when it is captured. The words that the matrix queued behind a held word follow it
at once. Their age is read from their time stamps against the matrix time, which starts as the held word's time
stamp plus its wait and counts on in steps. The backlog spans the steps from one before the held word's time stamp
up to the matrix time. A word whose time stamp lies in the span takes its distance from the matrix time as its lag,
and the first word at the matrix time, or outside the span, ends the backlog. After a wait of 62 steps or more,
nearly the whole range, the time stamps can no longer be ordered against the matrix time, so every word of that
backlog is stale until an edge at which the matrix presents no word.

The lag is stored with the word in the FIFO as 3 bits: whole age ticks from 0 to 6, rounded up from the steps, and 7
for a stale word, a lag of 25 steps (0.64 ms) or more. The ticks counted at the read side are added to it.


5 Calibration Pipe
==================

The path from the FIFO head to the merger takes at most six core cycles once a credit is available, counted from the
core edge e0 at which the always-on empty flag falls. The wake-up of a sleeping region is included, so a region that was asleep loses no cycle.
The stages are listed below.

====  ======================================================================================================
Edge  Action
====  ======================================================================================================
e0    empty flag falls, the gate enable is already high from the synchronized capture valid (section 9.2)
e1    gated edge with pop (a credit is needed), the bank takes {column[2:0], row} straight from the FIFO head,
      the head word enters stage 1
e2    coefficient word registered without logic in front (it leaves the macro after the falling edge)
e3    checks, the products ToT x gain and tot_offset x gain, and calibrated time registered as the pipe output
e4    transport register in the bank channel, which takes the energy as the difference of the two products
e5    merger buffer write, the hit can be selected at e6
====  ======================================================================================================


6 Merger
========

6.1 Selection
-------------

The merger holds one buffer of six calibrated hits per link. In each core cycle it passes one hit to the engine input
register, under valid/ready from the engine. Among the links with a hit at the head of their buffer it takes the
earliest time in rollover-aware order. Equal times go to the lowest link number, and so do times exactly half the
range apart. When the heads span more than half the range, so that none is earliest, the merger issues nothing for
one cycle and then takes the lowest-numbered link with a hit.

6.2 Lateness Bound
------------------

A hit can reach the engine later than hits of other links with later time stamps, because links wake, synchronize
and deliver independently. The register ``LATE`` bounds this lateness and keeps a slot open long enough for late
hits. It covers a hit that is popped as soon as its FIFO shows it, and a hit that waits behind a stall or for a
credit is kept in order by the catch-up rule of section 6.3. The default is derived from the latency of the block,
as shown below.

=====================================================  ===========  ============
Contribution                                           Time         Time LSBs
=====================================================  ===========  ============
FIFO head to merger, 6 core cycles                     80.0 ns      51.2
Pointer synchronization and empty flag, 3 core cycles  40.0 ns      25.6
Link transfer, one clk_col period                      25.0 ns      16.0
Sum                                                    145.0 ns     92.8
Default of ``LATE``, rounded up                        150.0 ns     96
=====================================================  ===========  ============

The 3.2 LSBs (5 ns) left over at the default are the spread that the matrix may add between hits of equal time on
different links. A matrix with a larger spread needs a larger ``LATE``, at the cost of slots that stay open longer.
A difference of ``time_offset`` between neighbouring pixels adds to the lateness, so ``LATE`` must be raised by the
largest such difference.

6.3 Catch-Up Rule
-----------------

A link holds a backlog of hits that are older than the newest merged time when it has been stalled, and also when a
word has waited in its FIFO for a credit. The second case arises without any stall whenever the merger or the engine
waits long enough for the link's merger buffer to fill. While such a link's buffer is momentarily empty, the other
links would otherwise run ahead and its hits would arrive later than ``LATE``, because the pipe refills the buffer
five to six cycles after each credit. Each link therefore has a catch-up flag on the always-on clock. While a link's
catch-up flag is set and its merger buffer is empty, the merger issues nothing.

The flag is a register, updated at the end of each core cycle. It is set while either of the causes below holds, and
each cause is set and cleared as shown.

===========  ====================================  ================================================================
Cause        Set in a cycle in which               Cleared after
===========  ====================================  ================================================================
Stall        the synchronized ``link_stall`` is    ``CATCHUP`` consecutive core cycles (default 32) in which the
             high                                  synchronized stall is low and the FIFO, pipe and transport
                                                   register hold no hit
Credit wait  the FIFO holds a hit and the link     the first core cycle in which the FIFO, pipe and transport
             has no credit                         register hold no hit
===========  ====================================  ================================================================

After a stall the matrix may still hold words at the port, so the stall cause waits ``CATCHUP`` cycles. A word held
at the port reaches the read side up to seven core cycles after the synchronized stall falls, so ``CATCHUP`` must be
at least 8. A smaller value can let such a word be merged out of order. The backlog of a credit wait lies wholly in
the FIFO and the pipe, so that cause ends as soon as they are empty, whatever ``CATCHUP`` holds. A core reset sets
the stall cause of every link, and so does a column reset, because it raises the stall of all eight links.

A word that finds no credit when the empty flag falls (edge e0 of section 5) would have been popped at e1 at the
soonest, and its link's flag is set from e1, so the merger never passes it. The flag never holds back the link's own
pipe, so a wait ends when the link's next hit reaches its buffer or when the flag clears.

A word that the pipe will drop (a ToT below ``TOT_THRESHOLD`` or a column error) is no hit here. The pipe judges the
FIFO's head word and the word in its first stage by the same tests as its second stage, and a FIFO whose only word
is such a word counts as holding no hit. A link that receives only such words therefore clears its flag as a quiet
link does, and never holds the merger.


7 Cluster Engine
================

7.1 Slots
---------

The engine holds ``SLOTS`` slots in flops. Each slot contains the open and closing flags, the bounding box
(col_min, col_max, row_min, row_max), the earliest time, the seed (column, row, ToT, walk_scale), the energy sum,
the size and the multi-match flag. A hit H matches slot s when s is open and not closing and all of the following
hold:

* the column of H lies in col_min - 1 to col_max + 1,
* the row of H lies in row_min - 1 to row_max + 1,
* the magnitude of d(t_H, earliest_s) is at most ``WINDOW``.

7.2 Match, Choice and Update
----------------------------

H joins the lowest-numbered matching slot. When several slots match, that slot's multi-match flag is set and
``MULTI_COUNT`` counts the hit. When none matches, H takes the lowest-numbered free slot, which opens with a bounding
box of H's pixel, H as seed and H's time as the earliest time.

The key update (open flag, bounding box, earliest time and seed) is made at the end of the match cycle, so the next
hit sees it. A hit earlier than the slot's earliest time becomes the new seed. The energy sum (saturating), the size
(saturating at 63) and the member write follow one cycle later, because matching does not use them. The member word
is written to address s x ``SEGMENT`` + count while the count is below ``SEGMENT``.

7.3 Newest Time
---------------

The engine keeps the newest merged time in a register with a valid bit. A hit loads it, at the latest in the cycle
in which the hit enters the match stage, in the following cases:

* the register is not valid,
* the hit is later than the newest time,
* the hit lies 2^17 to 2^19 LSBs behind the newest time ((newest - hit) mod 2^20 in 2^17 to 2^19).

A stale hit (section 7.4) never loads it. A hit 2^17 to 2^19 LSBs behind lies beyond the largest ``WINDOW`` +
``LATE`` (131,070 LSBs), so in legal traffic it can only follow a jump of more than half the range. It is taken as a
time jump, which also sets every open slot closing (section 7.4). A stale hit is no time jump.

The newest time keeps the age of the hit that loaded it. The valid bit is cleared when no slot is taken and no hit
is in the engine, and when that hit becomes stale (section 7.4). A newest time therefore never outlives half the
range, and a stale newest time does not close new slots at once after a pause or a stall, however long it lasts.

The jump hit is matched before the closing flags change. When 2 x ``WINDOW`` + ``LATE`` reaches 2^17, it can
therefore join a slot within ``WINDOW`` of it, which its jump then sets closing.

7.4 Close Conditions
--------------------

An open slot starts closing when one of the following first holds:

* the newest time is valid and earliest + ``WINDOW`` + ``LATE`` is earlier than the newest time,
* the age of the hit that opened the slot reaches 8,
* at once, when a stale hit opened the slot,
* a time jump (section 7.3),
* the FLUSH idle count reaches or passes ``FLUSH``,
* a flush command is written (``CTRL.FLUSH_CMD``).

The sum in the first condition is taken mod 2^20 and compared in the rollover-aware order of section 3.1, so the
condition holds when (newest - earliest) mod 2^20 lies in ``WINDOW`` + ``LATE`` + 1 to 2^19 - 1 + ``WINDOW`` +
``LATE``. This agrees with d(newest, earliest) > ``WINDOW`` + ``LATE`` except for differences from 2^19 to
2^19 - 1 + ``WINDOW`` + ``LATE``, which occur only after a jump of about half the range. The slot closes in that
case.

The closing flag then stays set until the slot is freed, and a closing slot matches no hit. Because the flag is
held, a slot that waits behind a full output FIFO for longer than half the time range still closes, even though
its close condition would no longer hold after the wrap.

The age epoch ticks every 7,500 core cycles (100 us). Its counter runs on the engine clock, which runs whenever a
hit is anywhere in the block or a slot is taken, and nothing else stops it. Every hit carries its age through the
FIFO, the pipe, the merger buffer and the engine registers. The age starts from the hit's wait in the matrix
(section 4), which is 0 for a word taken when first presented, and each tick since the block took the hit (the
cycle in which its word became readable at the core side of its link FIFO) adds one. A hit becomes stale when its
age reaches 8. A hit that did not wait in the matrix is stale 52,500 to 60,000 core cycles after it was taken, and a
word that waited 0.64 ms or more in the matrix is stale when it is captured. A stale hit joins no
slot, never loads the newest time and is no time jump. It takes a free slot, or waits for one as any hit does
(section 7.5), and that slot is set closing at once, so the hit leaves as a cluster of its own. A slot takes the age
of the hit that opens it, so it is set closing by age 52,500 to 60,000 core cycles after that hit was taken, or
sooner when the hit waited in the matrix, whether or not hits arrive and whatever holds the block. The bounds
are derived below at the 75 MHz core clock.

==========================================================  ===========  ==========
Quantity                                                    Core cycles  Time LSBs
==========================================================  ===========  ==========
Half the time range                                         61,440       524,288
Latest close by age                                         60,000       512,000
Earliest close by age                                       52,500       448,000
Largest ``WINDOW`` + ``LATE``                               15,360       131,070
Left for the delay from a hit's time stamp to the engine    1,440        12,288
==========================================================  ===========  ==========

The earliest close by age comes after the largest ``WINDOW`` + ``LATE``, so no slot is aged out while a hit that
belongs to it can still arrive. A wait inside the block shorter than 52,500 cycles less ``WINDOW`` + ``LATE``
(0.7 ms at most) therefore splits no cluster. A slot whose hits were first presented at the link ports within
19.2 us of their time stamps closes before any hit lies half a range past its earliest time, however long its hits
then waited behind ``link_stall`` or inside the block.

After a longer wait, a cluster whose hits straddle its end can split, because its slot ages out first, and hits that
waited until they became stale leave as clusters of one hit each.

The FLUSH idle count counts core cycles in which no hit is anywhere in the block. This means every link FIFO is empty
as seen by its read side, every pipe and transport register is empty, every merger buffer is empty and the engine
input register is empty. Any hit anywhere holds the count at 0, so a stall from the record port never counts as idle
time. When the count reaches ``FLUSH`` (default 3750 cycles, 50 us), every open slot is set closing and the count
restarts from 0. When ``FLUSH`` is written below the running count, the open slots are set closing in the next idle
cycle. A ``FLUSH`` of 0 acts as 1. The largest value, 32,767 cycles (437 us), stays below half the time range.
``FLUSH`` must exceed the time over which hits of one cluster can reach the block, (``WINDOW`` + ``LATE``) x
1.5625 ns, which is 19 cycles at the defaults, or clusters can split.

7.5 Full Slots
--------------

A hit that matches no slot and finds no free slot waits one cycle, so that the closing flags reflect its time. Then,
while any slot is closing, the engine input stalls until a slot is freed, and the hit takes that slot. The stall
propagates through the merger buffers, the credits and the FIFOs to ``link_stall``, and no hit is lost. When no slot
is closing, the hit is dropped and counted in ``LOST_COUNT``.

7.6 Close Arbiter and Walk Correction
-------------------------------------

The close arbiter picks the lowest-numbered closing slot that is not already in the close pipe, at most one per
cycle and only while the output FIFO has room. The close pipe reads the energy sum, size and flags two cycles after
the pick, after the accumulation of the last join has landed. It reads the walk curve by the seed ToT through one
register stage at each side of the macro, multiplies by the seed walk_scale, subtracts the walk from the seed time
and builds the summary record. With member readout, the member words are read from port 1 of the member store and
packed two per record behind the summary.

Records enter an output FIFO of four entries, which feeds the ``rec_data`` register, so the output holds up to five
records. A summary that finds the FIFO full at the end of the pipe is discarded there, and its slot, still closing,
is picked again. While a member readout runs, no other summary is written, and summaries that reach the end of the
pipe meanwhile are handled in the same way. The slot is freed when its summary (readout off) or its last member
record (readout on) has been written into the output FIFO. While a bus write to the walk curve waits, the arbiter
leaves one cycle without a pick, so that the write finds a cycle without a close read (section 8).

With member readout on, a slot is freed only about every 9 to 12 core cycles, which is 6 to 8 million clusters per
second. The sustained hit rate with readout on is therefore far below 64 Mhit/s, and denser traffic fills the slots
and stalls the links. This is a limit of the design. The 64 Mhit/s target applies with readout off.

Records of different clusters may leave in any order. Member records always follow their own summary directly.


8 Memories
==========

The ten SRAMs are the kit's macros, listed below.

=====================================  =====  ================  =====================================================
Macro                                  Count  Size (um)         Use
=====================================  =====  ================  =====================================================
``sky130_sram_2kbyte_1rw1r_32x512_8``  8      683.10 x 416.54   coefficient bank k, port 1 pipe, port 0 access bus
``sky130_sram_1kbyte_1rw1r_32x256_8``  1      479.78 x 397.50   member store, port 0 joins and access bus, port 1
                                                                readout
``sky130_sram_1kbyte_1rw1r_8x1024_8``  1      455.30 x 446.46   walk curve, port 1 close pipe, port 0 access bus
=====================================  =====  ================  =====================================================

All three types ship with a typical-corner Liberty view only. Sign-off derates them by 10%, and every figure that
rests on them is an estimate. Read data leaves a macro after the falling edge of its clock, so it is registered at
the next rising edge with no logic in between. The kit's view puts a 0.04 ns slew limit on the address and mask pins
that no cell meets. The flow reads a run-time copy of the view without that limit, and the pins are listed as macro
pins with that reason.

The memory access bus reaches port 0 of every macro through one register stage on the macro's own gated clock. An
access is a request strobe of one core cycle, with address, write and data valid in that cycle, and the memory
answers with a done pulse of one core cycle, read data valid with it. The region gate stays open while the access
is pending.

Port 0 never writes a word in a cycle in which port 1 reads the same word. The rules that hold a bus access are
listed below.

==================  ==========================================================================================
Macro               Bus access
==================  ==========================================================================================
coefficient bank    a write is held while port 1 reads the same word for the pipe, and the wait is bounded
                    because a link delivers fewer words than there are core cycles
walk curve          a write is held until a cycle without any close read, and the close arbiter leaves such a
                    cycle free while the write waits
member store        joins write port 0 first, so an access waits for a cycle without a join, and a write is
                    also held while the readout reads the same word on port 1
==================  ==========================================================================================


9 Clocking
==========

9.1 Clocks
----------

The block has three clocks, asynchronous to each other in both modes.

========  =========  ==============================================  ============================
Clock     Frequency  Source                                          Pin
========  =========  ==============================================  ============================
clk_core  75 MHz     chip clock generator, main clock                middle of the lower edge
clk_col   40 MHz     matrix column readout clock, forwarded with     middle of the upper edge
                     the links
clk_ahb   50 MHz     fabric clock                                    lower edge, by the AHB pins
========  =========  ==============================================  ============================

Setup uncertainty is 3% of each period and hold uncertainty is 50 ps. In scan shift all three pins run at 20 MHz.

9.2 Regions and Gates
---------------------

Every clock gate is an instance of the wrapper ``boerne_clock_gate`` around ``sky130_fd_sc_hd__sdlclkp_4``, with SCE
on ``test_mode`` so that every gate is open in scan. Synthesis infers no other gate. The clock tree stage clones each
gate where its registers spread, with the same enable (section 9.3). The gated regions are listed below.

==============  ========  ===========  ================================  ==========================================
Region          Clock     Gates        Contents                          Enable
==============  ========  ===========  ================================  ==========================================
link k          clk_core  1 per link   pipe, bank k and its port         the synchronized capture valid, or not
                                       registers                         empty, or a valid pipe stage, or a credit
                                                                         outstanding, or an access to bank k
                                                                         pending, or ``LINK_FORCE_ON[k]``
engine          clk_core  1            merger, engine, close pipe,       any link region's enable
                                       record port                       (``LINK_FORCE_ON`` included), a non-empty
                                                                         merger buffer, an open slot, a busy close
                                                                         pipe, a non-empty output FIFO, an access
                                                                         to an engine memory pending,
                                                                         ``ENGINE_FORCE_ON``
member store    clk_core  1            macro and its port registers      engine enable
walk curve      clk_core  1            macro and its port registers      engine enable
registers       clk_core  1            control registers and event       a register write, the flush command
                                       counters                          pulse, a counted event, or the core reset
access          clk_core  1            AHB bridge access registers,      an access starting or under way, or the
                                       response word and memory answer   AHB side not yet seen down after a core
                                                                         reset
FIFO word       clk_col   16 per link  one FIFO word                     write select of that word
capture         clk_col   1 per link   capture register                  ``link_valid`` and not ``link_stall``
==============  ========  ===========  ================================  ==========================================

The always-on part of clk_core holds the trunk, the FIFO read sides with their synchronizers, pointers, empty flags
and read data path, the credit counters, the catch-up flags, the wake logic, the AHB bridge's synchronizers and
access state, and the registers of the counted events. clk_ahb is not gated. The registers region keeps its clock
running while the core reset holds, and the access region until the AHB side has been seen down after it, because a
simulator resets a register only on an edge of its clock or reset.

A link enable is an unregistered OR of always-on flops, timed against the early clock of its gate within one cycle.
The wake-up is counted from the clk_col edge that writes a word into an empty FIFO to the first core edge that the
gate passes. The empty flag falls only after the write pointer has crossed its synchronizer, so a gate opened by it
passes its first edge up to four core cycles after the write. Each link region is therefore woken from the capture
register's valid, which rises one clk_col period before the write and crosses into clk_core through a
``boerne_sync`` of its own. The empty flag falls at most two core edges after the synchronized valid drops, inside
the idle count, and it stays the only qualifier of the head word. ``scripts/wake_up.sh`` measures at most 1.15 core
cycles (15.4 ns) on every link, on the synthesized netlist and again on a clock tree database, where the enable
slack is +4.54 ns or more with parasitics estimated from placement. On the final database of run r12, which woke
from the empty flag, it measures 3.93 to 4.01 cycles. The engine enable carries one register, which costs no cycle
because the first hit reaches the merger four cycles after its link region wakes. A gate closes after four core
cycles with no enable term. Gating clk_col matters for idle power, because its FIFO and capture flops would
otherwise hold idle power near a quarter of full load.

9.3 Trunk Plan
--------------

Both clocks are distributed by equal-path trunks of inverting cells (``clkinv_4`` to ``clkinv_16``), with an even
number of inversions to every sink. Every sink sits one leaf below one gate, and every gate sees the clock after
the same number of trunk stages, so no region is padded to another's latency.

The clk_core trunk starts with one inverter at its pin. Two first-level inverters beside it drive along the lower
edge to x = W/4 and 3W/4 (W is the core width), where one inverter for each direction drives up to the mouth of an
odd bank channel (W/8, 3W/8, 5W/8, 7W/8). At each mouth one inverter rises through the channel to the upper band and
feeds one inverter for each of the two banks beside it, and one inverter for each of those banks drives along the
lower edge of the bank row. The member store and walk curve branches leave from the W/8 and 7W/8 mouths. A third
first-level inverter feeds the engine branch, whose points are the centres of its gates halved twice, so that it
has as many stages as the long branches. The last trunk stage is a tap driver beside each group of up to four gates.

Each region's gate is cloned where its registers spread: a gate drives up to four leaves within 250 um, and every
clone has the enable and test enable of the gate it copies. Sinks that no gate clocks sit behind gates of the same
cell with the enable tied high, so that they see the same gate delay at every corner. A leaf holds up to 20 sinks
within 150 um, and every SRAM clock pin has a leaf of its own. clk_col has the same first levels along the upper
band without the root inverter, and the last inverter of each link drives up to twelve of its word and capture gates
itself, which saves two stages for its lower insertion limit. clk_ahb gets a small tree of leaves under one branch
level.

The trunk is balanced by sizing alone. From the pin down, each trunk cell takes the drive that brings the mean
arrival at the leaf inputs below it nearest the median of its clock's cells at that level, with its output edge kept
within 0.30 ns. Each clock gate is then sized in the same way, and each leaf by the mean arrival at its sinks against
the median over all sinks of its clock. A leaf below a gate with its enable tied high clocks in every cycle, idle or
not, so it takes the smallest size whose mean arrival lies within 0.10 ns of that of its best size. The trunk plan, with each region's gate and planned mean latency, is the
file ``flow/trunk_plan.tcl``, which the flow and the clock report read. After the tree, a clk_core leaf whose earliest
register lies below the planned band gets one more buffer and delay cells toward the planned mean, as far as its
latest register stays inside the band. A port register earlier than its clock's mean by more than 0.2 ns gets delay
in the same way, up to its clock's mean. A register that misses setup at the clock tree stage gets a later clock only
where the room left by the paths that it launches, its clock's latest sink and the top of the planned band holds the
leaf buffer, and never past that room.

The routed trunk departs from the placement estimate branch by branch, while the sinks below one gate stay within
about 0.1 ns of each other. The ECO stage on the routed block therefore trims clk_core on its extracted parasitics
(``flow/clock_trim.tcl``): a clock delay cell, ``clkbuf_1`` to ``clkdlybuf4s50_1``, goes in front of each gate whose
sinks come early, so that the late arrival of every sink lies within the trim window of 0.40 ns below that of the
latest sink of the block, and each region's mean reaches 3.05 ns, 0.10 ns above the lower edge of the planned band.
No gate's latest sink may pass the latest sink of the block, and that sink is held to 3.40 ns. A gate is only ever
delayed, so the trims move regions toward the planned mean and pad none to the latest region.

Insertion delay is the latest clock arrival at a register or macro clock pin at ss_100C_1v60 with the 5% late derate
on cells and wires, counted from the clock pin with the ``clkbuf_8`` driver that the constraints give it. Skew is
counted as a setup skew report counts it: the late arrival at one sink minus the early arrival (5% early derate) at
another, less the difference between the late and the early arrival at the last pin that the two clock paths share.
It is the largest such value over the sinks of one clock, for every gate open and for each region open alone with the
always-on sinks. Clock gate pins are not sinks.

The derates take a share of the skew limit that no trim can remove. At one corner a sink's early arrival is 0.95/1.05
of its late one, so the skew of two sinks is the difference of their late arrivals plus 0.095 of the earlier sink's
late arrival beyond the last shared pin. Sinks in opposite halves of the strip share only the root inverter, whose
output switches at 0.26 ns. With the latest sink at 3.40 ns and the earliest at the foot of a window W, the skew is
W + 0.095 x (3.40 - W - 0.26) ns, which reaches 0.7 ns at W = 0.44 ns. The derates then take 0.26 ns of the limit.
The trim window of 0.40 ns leaves 0.04 ns for the tap nets that the ECO stage routes again after the trims.

The planned mean latency of every region, a mean of late arrivals, is 3.20 ns. It was set from the first trial of
this trunk at the clock tree stage (run r13), where the region means lay between 3.13 and 3.28 ns with placement
parasitics: about 2.15 ns of trunk to the gates, 0.45 ns of gate and 0.40 ns of leaf, with the derate. The planned
latencies at the slow corner are given below.

========  ==================  ==================  ==============================================
Clock     Insertion delay     Skew                Region mean latency
========  ==================  ==================  ==============================================
clk_core  3.5 ns at most      0.7 ns at most      3.20 ns planned for every region, within 0.25 ns
clk_col   3.0 ns at most      0.6 ns at most      none
clk_ahb   as built            as built            none
========  ==================  ==================  ==============================================

The clk_core figures hold with any set of regional gates open.

9.4 Crossings
-------------

The crossings are the FIFO pointers (two-flop synchronizers, wrapper ``boerne_sync``), the FIFO words (qualified by
the pointers), the capture valid that wakes each link region, the AHB request and acknowledge toggles, the stall
level for the catch-up flags, and the link-up, read-hold and domain-up flags of section 10. Every reset is asserted
asynchronously and released through the two-flop synchronizer ``boerne_reset_sync`` in its own domain.


10 Resets
=========

Every flop is cleared asynchronously only by the reset of its own clock domain. A domain learns of a reset elsewhere
through flags that cross in two-flop synchronizers, and it then clears its own side of the crossing synchronously.
The FIFO write pointers and words have no reset. They are unknown after power-up until the first handshake clears
the pointer.

Each link FIFO is coupled by a handshake of three flags. The column side holds a link-up flag, cleared by the column
reset. The core side holds a link-up flag, cleared by the core reset, and a read-hold flag, set by the core reset.
The steps below follow a reset of either domain.

1. The core side sets its read-hold flag while it sees the column flag low, and it raises its link-up flag once it
   has seen the column flag low. The core reset sets the core's synchronizer of the column flag, so the core
   keeps its link-up flag low until the column side has dropped its own. A core reset of any length is therefore
   caught, including one too short for the
   40 MHz side to sample.
2. The column side drops its flag while it sees the core link-up flag low.
3. With its own flag low and both core flags seen high, the column side clears its write pointer, and it raises its
   flag at the next clk_col edge.
4. The core side clears its read-hold flag once it sees the column flag high and its synchronized write pointer at
   zero.
5. The column side takes words again once it sees the read-hold flag low.

While the read-hold flag is set or the column flag is seen low, the core side holds its read pointer and
write-pointer view cleared and the empty flag set. Until step 5 the column side writes nothing and holds
``link_stall`` high. Because no reset moves the write pointer, the read side sees no pointer change between the
assertion of a reset and its own hold, and it leaves the hold only after it has read the cleared pointer, whatever
the delay of each synchronizer. The read side therefore never takes a pointer that was not written.

The core and AHB domains are coupled by two up flags, each cleared by its own domain's reset and
synchronized into the other domain. The AHB flag follows the core flag as the AHB side sees it, so it falls once
the AHB side has seen a core reset and cleared its request toggle. After a reset the core side raises its flag only
once it has seen the AHB flag low, and it takes no request until the AHB flag is high again. A core reset shorter
than a clk_ahb period is therefore still seen by the AHB side, and a request toggle left from before it is never
taken as a new request. Each side takes the other side as up while its own reset holds.

The outcome of each reset asserted alone is given below. The port timing of each case is in the Boerne-HPU Interface
Specification, section 9.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Reset
     - Own domain
     - Other domains
   * - ``rst_core_n``
     - Slots, merger, pipes, read sides, credits, catch-up flags, close pipe, output FIFO, registers and counters
       return to their reset values. Open clusters and records being built are discarded.
     - The clk_col side discards the capture register, holds ``link_stall`` high and clears its write pointer
       through the handshake, which ends after both sides are out of reset. FIFO contents are lost. The AHB side answers every
       transfer with ERROR and ends an outstanding one the same way.
   * - ``rst_col_n``
     - Capture registers and column link-up flags are cleared and ``link_stall`` is set. The write pointers keep
       their values until the handshake clears them.
     - The read side sees the column flag fall, stops popping and holds its read pointer and write-pointer view
       cleared until the handshake ends. FIFO contents not yet popped are lost. Every catch-up flag is set, because
       the stall of all eight links is high. Hits already popped continue through the pipes, merger and engine and
       are reported, after the merger has held them for ``CATCHUP`` core cycles from the moment the links are quiet
       again.
   * - ``rst_ahb_n``
     - The AHB slave is idle and its half of the handshake is cleared.
     - An outstanding access completes on the core side and its answer is discarded. The core side clears its half
       of the handshake. Registers keep their values.

No reset clears the SRAM contents.


11 Test
=======

The block has eight scan chains, and the flow assigns each chain to one clock domain, so no lockup latch is needed.
Every domain has at least one chain, and no chain ends on the first stage of a synchronizer. In scan shift
(``test_mode`` = 1, ``scan_en`` = 1) all three clocks run at 20 MHz, every clock gate is open through SCE and every
reset synchronizer is bypassed, so the flops see the reset pins directly. ``scan_en``, ``scan_in`` and ``scan_out``
are declared in the RTL and connected by scan insertion.


12 Floorplan
============

12.1 Outline and Bands
----------------------

The floorplan follows the data flow from the links on the upper edge to the record and AHB ports on the lower edge.
The core is a strip six times as long as it is tall, and its area is set by 46% starting utilization (section 12.4).
Link k takes one eighth of the width, so the links keep the matrix's column order at a pitch of about 820 um. At the
synthesized area of commit ``c6c1af3`` the core is 6,572.48 um by 1,093.44 um, divided into the bands below, from the
top.

============  ============  ==================================================================================
Band          Height        Contents
============  ============  ==================================================================================
Upper band    149.32 um     link pins in column order, clk_col pin at the middle, the ingress and pipe of link k
                            above bank k, clk_col trunk
Bank row      416.54 um     eight coefficient banks, bank k centred under link k, channels between the banks
Lower band    527.58 um     merger and engine at the middle, member store at the left end, walk curve at the
                            right end, clk_core trunk, pipe outputs and memory access bus, record, AHB, test and
                            reset pins
============  ============  ==================================================================================

The bank row channels carry the transport registers, the pipe outputs, the clk_core taps and the memory access bus.
A bank is 683.1 um wide at a link pitch of 821.56 um, so a channel is 138.46 um wide (118.46 um between halos). The
two engine macros sit at the ends of the lower band, outside the outermost channels, where the band carries little
traffic. A walk curve of 446.46 um near the middle would leave about 80 um of the lower band for the 265 or more
wires of four pipe outputs, the access bus and the trunk. The registers of the merger and the cluster engine are
held in a placement region two link pitches wide at the middle of the lower band, because the merger's buffers
otherwise spread towards their links and its selection path no longer fits one cycle.

12.2 Macro Placement
--------------------

Macros are placed by script from their instance names, with halos of 10 um and no standard-cell row narrower than
14 um beside them. Their top edges lie 0.8 um above a multiple of 6.9 um, the routing grid that SRAM pins meet
cleanly. Their placement is given below. In the kit's view, port 0 pins lie on the lower and left sides and port 1
pins on the upper and right sides.

================  ==========================================  ===========  ======================================
Macro             Lower-left corner                           Orientation  Reason
================  ==========================================  ===========  ======================================
bank k            centred on x = (k + 0.5) x pitch, at the    R0           port 1 faces up to the pipe, port 0
                  base of the bank row                                     down to the access bus
member store      left end of the lower band, 40 um from the  R0           port 1, read for member readout, faces
                  core edges                                               the engine
walk curve        right end of the lower band, 40 um from     MY           port 1, read at every close, faces the
                  the core edges                                           engine
================  ==========================================  ===========  ======================================

The 40 um between an engine macro and the core edge leave a channel for the pins on the macro's outer sides.

12.3 Pins
---------

The upper edge carries the 50 pins of link k (48 data, valid and stall) in column order over link k's eighth of the
width, an average pitch of about 16 um, and ``clk_col`` at the middle. The lower edge carries ``clk_core`` at the
middle with the 66 record port pins around it, the 90 AHB pins and ``clk_ahb`` to its right, and the 18 test pins and
3 reset pins to its left.

12.4 Derived Sizes
------------------

The macro area is the sum below::

  8 x 683.1 x 416.54 + 479.78 x 397.5 + 455.3 x 446.46 um2
  = 2,276,308 + 190,713 + 203,273 um2 = 2,670,294 um2 (2.67 mm2)

Utilization is the instance area of standard cells and macros over the core area, and starts at 46%. The outline was
frozen with the RTL, from the standard-cell area A of run r12's netlist (about 660,200 um2): the core area is
(2,670,294 um2 + A) / 0.46, six times as long as it is tall, rounded to rows and to a whole number of site pairs per
link. The floorplan holds the resulting figures and no longer recomputes them from each synthesis. The netlist of
commit ``430ff3e`` (660,402 um2) fills the frozen core to 46.0%.

The values that the outline rests on are listed below.

=====================================  ==========================
Value                                  Figure
=====================================  ==========================
Macro area                             2.67 mm2
Standard-cell area A (run r12)         0.66 mm2
Core width and height                  6,587.20 um by 1,098.88 um
Core area                              7,238,542 um2
Die, with 10.12 um and 10.88 um edges  6,607.44 um by 1,120.64 um
Die area                               7,404,560 um2 (limit 7,405,000 um2)
Link pitch                             823.40 um, bank channels 140.30 um
=====================================  ==========================

12.5 Power Grid
---------------

The power grid is made of met1 rails along the standard-cell rows, met4 stripes and met5 straps. The SRAM rings are
joined from the met5 straps. Signals route on met1 to met4, and met5 carries only power, as it does for the chip.

12.6 Static IR Drop
-------------------

Static IR drop is held to 3% per rail at the slow corner, with each ``32x512`` macro drawing 4 mW and each other
macro 3 mW. The analysis feeds each rail at stated points on the met5 straps rather than along the whole length of
every strap. These points are given to the top-level owner in the Boerne-HPU Integration Notes, and the drop of the
chip grid up to them is outside the block's 3%. The feed points used by the analysis are listed below.

======  ========================================  ======================================  ====================
Rail    met5 strap                                Feed point x, y (um)                    Status
======  ========================================  ======================================  ====================
VPWR    27 straps at y = 30.88 + 40k (k = 0 to    x = 30.00 and 6,590.00 on every strap,  analysed in run r24
        26), x = 29.32 to 6,590.92                54 points
VGND    27 straps at y = 50.88 + 40k (k = 0 to    x = 50.00 and 6,570.00 on every strap,  analysed in run r24
        26), ending at x = 6,570.92; the two      54 points
        short straps under the engine macros
        are not fed
======  ========================================  ======================================  ====================


13 Timing Budgets
=================

The internal budgets at the slow corner with 5% OCV are listed below. The usable core period is 13.333 ns less
0.4 ns of uncertainty. Port budgets are in the Boerne-HPU Interface Specification, section 2.

=================================================  ===============================================================
Path                                               Budget
=================================================  ===============================================================
slot match, choice and key update                  one core cycle, no exception
merger selection and refill                        one core cycle at one hit per cycle
bank or walk curve data to its register            half a period less the macro's delay
gate enable to its gate                            one core cycle, against the gate's early clock
pipe output to merger input, far regions           one transport register in the channel
credit return to the pipe                          within the round trip that sizes the merger buffers
member store and walk curve ports to the engine    one register stage at each end
=================================================  ===============================================================

The block is flat, so the flat timing across a hierarchy that a partitioned design needs has no second level to
join. Sign-off timing of ``boerne_hpu`` is the timing of the whole block.


14 Targets
==========

The targets are the limits of the Boerne-HPU block implementation specification. They hold at ss, 1.60 V and
100 C with OCV, and hold time also at ff, in both modes. They are listed below with the check that measures each.

================================================================  ===================================
Target                                                            Measured by
================================================================  ===================================
Starting utilization 46%                                          project script on the floorplan
clk_core insertion delay at most 3.5 ns with any gates open       project clock script
clk_core skew at most 0.7 ns with any gates open                  project clock script
Mean latency of each region within 0.25 ns of the trunk plan      project clock script
clk_col insertion delay at most 3.0 ns                            project clock script
clk_col skew at most 0.6 ns                                       project clock script
Idle standard-cell power at most 15% of full load                 idle-power script
Gate opens within two core cycles of its FIFO going non-empty     wake-up measurement, routed netlist
Static IR drop at most 3% per rail                                sign-off
Sustained rate at least 64 Mhit/s, member readout off             testbench workload run, sign-off
Cell count at most 76,000                                         sign-off
================================================================  ===================================
