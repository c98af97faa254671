========================
Boerne-HPU Design Review
========================

The Boerne-HPU Implementation Plan was reviewed before design work by readers who had only that plan and the
Boerne-HPU block implementation specification. They worked concrete cases through it step by step and recomputed its
budgets. Findings DR-1 to DR-13 come from that review. A second review of the revised plan examined five further
cases, numbered SR-1 to SR-5. The clock trunk, revised after the first fully signed-off database missed its latency
targets, was reviewed once more with the plan, the requirements and that database's clock figures, giving CR-1 to
CR-5. Cases FR-1 to FR-5 were found after release 1.0 by directed simulation of its RTL in legal use and by a
recount of the skew budget with the early derate. A review of those fixes, worked on the requirements and the
revised Block and Interface Specifications, gave cases FR-6 to FR-14. Cases FR-15 to FR-17 were found by directed
simulation of the mended RTL. Each case was worked through on the plan, and its fix is part of the Boerne-HPU Block
Specification. Section numbers in the table refer to that document.


1 Findings
==========

The findings are listed below with the test or run that covers each. A name in the last column is a run of the
top-level testbench, unless a script or report is named.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 30 20

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-1
     - Link 0 is asleep and link 1 busy when both receive hits of equal time. The write-pointer synchronizer of
       link 0 sat behind its gate, so its hit reached the merger at edge 8 or 9 instead of 6, beyond the lateness
       bound, and the cluster split.
     - high
     - Synchronizer and empty flag on the always-on clock, unregistered link enable, bank addressed from the FIFO
       head, six cycles counted from the empty flag (section 5).
     - idle (equal times on an idle link and a busy neighbour), and the wake-up measurement, one core edge on
       every link on the clock-tree netlist of run r05 (the routed netlist is not built yet)
   * - DR-2
     - A lone hit empties its FIFO at edge 1. The link enable fell while the hit still needed the region clock, so
       the hit froze in the pipe or its credit was lost. After four lone hits the link stalled for good.
     - high
     - The link enable includes valid pipe stages and outstanding credits, the credit counter is always on, and the
       engine enable includes the merger buffers and the close pipe (sections 4, 9.2).
     - idle (lone hits on every link, each link asleep between its own hits), and the STATUS read at the end of
       every run
   * - DR-3
     - With ``rec_ready`` low for 10 us at 64 Mhit/s and three-hit clusters, all 24 slots filled in about 1.1 us.
       Several hundred hits were then dropped, and ``link_stall`` never rose.
     - high
     - A hit with no slot stalls the engine input while any slot is closing, and is dropped only when none is
       (section 7.5).
     - backpressure
   * - DR-4
     - With both FIFO pointers at 9, a core reset alone returned the read pointer to 0 and replayed nine stale
       words. A column reset alone made the read side see 23 words.
     - high
     - Either reset clears both pointer sides, and ``link_stall`` stays high until both are out of reset
       (section 10, refined by SR-2).
     - reset_core, reset_col
   * - DR-5
     - A bank write during a 10 us core reset held ``ahb_hreadyout`` low for 500 cycles. An AHB reset in
       mid-request left the handshake out of step, with a phantom access or stale read data.
     - high
     - The core status crosses into clk_ahb, transfers get ERROR while the core is in reset, and either reset clears
       both halves of the handshake (section 10).
     - reset_core, reset_ahb
   * - DR-6
     - With clk_col ungated, 6,536 FIFO and capture flops drew about 9.1 mW at idle, about 27% of full load against
       a target of 15%.
     - high
     - One clk_col gate per FIFO word on its write select and one per capture register (section 9.2).
     - idle-power script, 13.57% on the clock-tree netlist of run r05 (the routed netlist is not built yet)
   * - DR-7
     - After a pause of 1.0 ms, the next hit compared as 0.638 ms earlier than the stored newest time, so every new
       slot closed at once for the next 0.638 ms.
     - high
     - The newest time is invalid while no slot is open and is loaded from the next hit. ``FLUSH`` stays below half
       the time range (sections 7.3, 7.4).
     - rollover
   * - DR-8
     - A credit round trip of ten cycles with four credits allowed 0.4 hits per cycle (30 Mhit/s), so 64 Mhit/s on
       two neighbouring column groups was accepted at only 60 Mhit/s.
     - medium
     - Six credits per link and merger buffers of six hits (sections 4, 6.1).
     - rewrite (links 3 and 4 at 32 Mhit/s each, ``link_stall`` must stay low), workload
   * - DR-9
     - A join in cycle n and a flush in cycle n+1 closed the slot before the join's energy landed. A hit that
       matched the slot taken by the arbiter was neither recorded nor counted.
     - medium
     - Closing slots match no hit, and the close stage reads energy, size and member count after the last
       accumulation (sections 7.4, 7.6).
     - flush
   * - DR-10
     - A 446 um walk curve near the middle of the 530 um lower band left about 84 um, or 180 to 230 usable tracks,
       for at least 265 wires.
     - medium
     - Member store and walk curve at the ends of the lower band, with one register stage at their ports
       (section 12).
     - global-route congestion report of the first placed run (run r06). The lower band did not overflow there.
       The bank channels and the upper band over link 5 did, which is open.
   * - DR-11
     - A coefficient write delayed by one cycle met the next read of the same word while that pixel fired
       repeatedly.
     - medium
     - The write is held until a cycle without a read of the same word, a bounded wait (section 8).
     - rewrite, on all eight banks and the walk curve. Weak with the kit's SRAM models, which write and read whole
       words, so a missing hold cannot show. The testbench's own macro models return a corrupted word when port 1
       reads the word that port 0 writes, and only with them does the run test the hold.
   * - DR-12
     - The walk curve was left out of the typical-only handling, although it also has only a typical Liberty view
       and the 0.04 ns pin slew limit.
     - low
     - All three macro types get the 10% derate, the run-time view and the macro-pin entries (section 8).
     - sign-off sdc and electrical checks of the first full run
   * - DR-13
     - The cell ceiling of 76,000 is enforced with a margin of 1.5 times, so a netlist of 114,000 cells, three
       times the estimate, passes.
     - medium
     - None. The ceiling stays at twice the estimate because synthesis settings alone move the count by half. The
       project's own count is compared with the estimate of 38,000, with ``SLOTS`` as the lever, and ``SLOTS`` is set
       to 16, the value nearest it (section 1).
     - synthesis of run r01 and of the flow: 57,474 standard cells at 16 slots, above the estimate at every legal ``SLOTS``
   * - SR-1
     - After a stall, a link holds hits older than the newest merged time. Whenever its merger buffer was
       momentarily empty, the merger issued later hits of other links, so the backlog reached the engine more than
       ``LATE`` behind and its clusters split.
     - high
     - A catch-up flag per link holds the merger while that link's buffer is empty, until the link has been quiet
       for ``CATCHUP`` cycles (section 6.3).
     - backpressure
   * - SR-2
     - A reset of one domain cleared flops of the other domain asynchronously. A write pointer cleared in mid
       transition changed several Gray bits at once, so the read side could sample a pointer that was never
       written and read words that were never stored.
     - high
     - Every flop is cleared only by its own reset. A four-phase handshake of two link-up flags, one in each domain,
       makes the other side clear its pointers synchronously, and the read side accepts only a write pointer at
       most one Gray step ahead (sections 4, 10).
     - reset_core, reset_col
   * - SR-3
     - The plan did not say whether a word presented while ``link_stall`` is high transfers. A matrix that counts
       such a word as sent loses it, and a block that takes it can overflow its FIFO.
     - high
     - A word transfers only at an edge with ``link_valid`` 1 and ``link_stall`` 0. Stall is registered and rises
       while a word still fits (section 4).
     - every run: the link driver obeys the rule, and a duplicated or lost word breaks the record match
   * - SR-4
     - With ``rec_ready`` held low, the engine stalled and no hit merged for ``FLUSH`` cycles. The flush then closed
       every open slot while later hits of those clusters waited in the FIFOs, and the clusters split.
     - medium
     - The FLUSH idle count runs only in cycles in which no hit is anywhere in the block (section 7.4).
     - backpressure
   * - SR-5
     - A closing slot waiting behind a full output FIFO while other slots took hits saw the newest time move more
       than half the range past its earliest time. Its close condition turned false after the wrap, and it took
       hits again.
     - high
     - The closing flag is held until the slot is freed, and a closing slot matches no hit (section 7.4).
     - rollover. Weak: with the close rule as built, a mutant that recomputes the closing flag instead of holding it
       was not caught by this run. The last round of the slots run, in which clusters closed by a flush command
       while ``rec_ready`` is 0 must take no later hit, was added for it.

   * - CR-1
     - The trunk budget took the pin driver unloaded and the trunk wires at about 0.10 fF/um. With the first stage
       530 um from the pin and one cell driving both 823 um branches, a one-level region reached 3.47 to 3.53 ns
       with derate, and clk_col 3.12 ns.
     - high
     - First stage at the pin, one driver for each direction at a branch point, and the region mean set from the
       first trial at the clock tree stage (section 9.3).
     - the clock report at the clock tree stage (run r13), and on run r24's final database, where clk_core
       insertion reads 3.385 ns against 3.5 ns and clk_col 2.736 ns against 3.0 ns
   * - CR-2
     - Sinks in opposite halves share about 0.4 ns of clock path, so the 5% derates give 0.25 ns of skew between
       identical regions, and a region with one more level below its gate reached 0.65 ns, 0.75 ns with unequal
       clone loads.
     - high
     - Every sink one leaf below one gate, clones loaded alike and balanced by sizing, ungated sinks behind gates
       with the enable tied high (section 9.3).
     - the clock report's skew with every gate open and each region alone (run r13: met on placement
       parasitics; run r24's final database: 1.066 ns and 0.841 to 1.012 ns, open), and hold at ff in sign-off
       (met in run r24)
   * - CR-3
     - Each bank's ``clk0`` lay about 0.8 mm from its region's gate in the upper band, so those sinks came 0.42 ns
       after their own pipe flops.
     - high
     - A row tap under each bank, with its own clones of the region's gate beside ``clk0`` (section 9.3).
     - the clock report's per-region minimum and maximum (run r13)
   * - CR-4
     - The engine was clocked from points 823 um away on either side, so merger-to-engine paths across the middle
       shared only the pin driver and the first stage, with 0.16 ns more derate pessimism.
     - medium
     - A third first-level branch of equal stages to taps inside the engine (section 9.3).
     - setup on the merger-to-engine paths in the sign-off runs of run r23, the first routed run with the new
       trunk, and of run r24: setup met at every corner, worst +0.219 ns and +0.218 ns
   * - CR-5
     - With a write at t = 0 the read side's empty flag falls after its two-stage synchronizer, and the gate opened
       2.05 to 3.05 core cycles after the write.
     - medium
     - The wake-up is counted from the clk_col edge that writes an empty FIFO, and the link region is woken from
       the capture register's valid synchronized into clk_core (section 9.2).
     - ``scripts/wake_up.sh`` counting from the write edge: 3.93 to 4.01 core cycles to the first gated edge on
       run r12's final database (fails), at most 1.15 cycles with the capture valid wake on a clock tree database of
       commit ``430ff3e`` (passes), and 0.94 to 1.15 cycles on run r24's final database (passes)
   * - FR-1
     - With ``rec_ready`` held low for 1 ms while every slot was taken and a hit waited for the closing one, the
       open slots never met their close condition against the later times, and 160 new hits were lost. Closing
       slots kept a stale newest time valid, so every cluster after the pause split, and a slot stayed open for
       1 ms while only words below ``TOT_THRESHOLD`` arrived, because the FLUSH idle count needs an idle block.
     - high
     - Open slots and the newest time age out 52,500 to 60,000 core cycles after they are opened or loaded,
       whatever holds the block, and a hit far behind the newest time closes every open slot (sections 7.3, 7.4).
     - backpressure, rollover, idle
   * - FR-2
     - While the merger waited behind a flagged link, another link filled its merger buffer and queued words in
       its FIFO without raising ``link_stall``. When the merger resumed, that buffer ran empty for a few cycles
       while older words were still queued, later heads of other links passed them, and 22 of 48 groups split.
     - high
     - The catch-up flag is also set while a link's FIFO holds a word without a credit (section 6.3).
     - reset_col, backpressure
   * - FR-3
     - A column reset cleared a write pointer at 31 to 0, which is one Gray step. When the read side sampled the
       clear one edge before the link-up flag, it popped a word written 16 words earlier.
     - high
     - No reset moves the write pointer. A read-hold flag holds the read side while the handshake clears the
       pointer, and the read side leaves the hold only after it has read the cleared pointer (sections 4, 10).
     - fault runs ``gray_step`` and ``link_up_skew`` (``tests/run_bench.sh``)
   * - FR-4
     - ``FLUSH`` written below the running idle count closed the open slots only after the count had wrapped,
       31,389 core cycles after the write.
     - low
     - The idle close holds once the count has reached or passed ``FLUSH`` (section 7.4).
     - flush
   * - FR-5
     - Skew was measured on late arrivals alone. Two sinks in opposite halves of the strip share only the root,
       so the early derate takes about 0.26 ns of the 0.7 ns between them, and the trims' 0.55 ns window left too
       little for it.
     - high
     - Skew is the latest late arrival minus the earliest early arrival with the common path credited, and the
       trims hold the late arrivals to a 0.40 ns window (section 9.3).
     - the clock report on every clock tree and final database
   * - FR-6
     - With the age close of FR-1, a record-port stall of 40,000 core cycles split a cluster: its first hit took
       the last free slot, a far hit waited for a slot, the second hit waited behind it, and the slot aged out.
       A column reset as long split a cluster whose second hit was held in the merger.
     - high
     - The age close comes 52,500 to 60,000 core cycles after a slot opens, so a wait shorter than 0.7 ms less
       ``WINDOW`` + ``LATE`` ages out no cluster (section 7.4).
     - backpressure, reset_col
   * - FR-7
     - A flagged link that receives words below ``TOT_THRESHOLD`` at least once every ``CATCHUP`` cycles keeps its
       flag set with an empty merger buffer, so the merger issues nothing and the other links stall.
     - high
     - A word that the pipe will drop is no hit for the flag. The pipe judges the FIFO head and its first stage
       by the tests of its second stage, and a FIFO whose only word is such a word counts as holding none
       (section 6.3).
     - reset_col
   * - FR-8
     - With ``CATCHUP`` below 8, the stall cause cleared before a word held at the port during a reset reached the
       read side, and that word was merged out of order.
     - medium
     - The minimum of 8 is stated (section 6.3).
     - none
   * - FR-9
     - After a stall longer than half the range, new hits overtook held hits in the merger and closed their
       clusters, and a hit one whole range later joined a held cluster.
     - medium
     - Every hit carries its age from the cycle in which the block takes it, and a hit held until it is stale
       leaves as a cluster of its own (section 7.4). The order of held and new hits after such a stall is not
       restored, and this is stated (Interface Specification section 4).
     - backpressure
   * - FR-10
     - ``FLUSH`` = 1 with hits of one cluster 70 core cycles apart split the cluster.
     - medium
     - The lower bound of ``FLUSH`` is stated (section 7.4).
     - none
   * - FR-11
     - A column reset at a write edge could store a partly cleared capture word with a pointer step.
     - medium
     - The capture data bits have no reset, as built, and this is stated (section 4).
     - none
   * - FR-12
     - A core reset of 1 ns gave a core link-up pulse too short for the column side, which then never cleared its
       pointer.
     - medium
     - The core reset sets the core's synchronizer of the column flag, as built, so the core link-up flag stays low
       until the column side has dropped its own. This is stated (section 10).
     - reset_core
   * - FR-13
     - With a metastable first sample, ``link_stall`` rose at the fourth clk_col edge after a core reset, and 21
       words were lost on a link against the 20 stated.
     - low
     - Four edges and 21 words are stated (Interface Specification section 9).
     - none
   * - FR-14
     - At ``WINDOW`` = ``LATE`` = 65,535, a jump hit could join a slot that its own jump set closing.
     - low
     - The outcome is stated (section 7.3).
     - none
   * - FR-15
     - With the age count stopped by the mend of FR-6, a record-port stall of 1.434 to 1.638 ms left the open
       slots and the newest time as they were. The new hits compared as slightly earlier than the newest time and
       were no jump, so all 160 new hits were lost.
     - high
     - The age count runs whatever holds the block, and the age close moves to 52,500 to 60,000 core cycles
       (section 7.4).
     - backpressure
   * - FR-16
     - Hits held in the links through a stall longer than half the range loaded the newest time again after it
       had aged, and the slots they opened aged from their opening. New hits that followed by 1.434 to 1.638 ms
       compared as slightly earlier than that newest time and each opened a slot that closed at once, and a hit
       one whole range after a held hit joined its cluster.
     - medium
     - Every hit carries its age in epoch ticks from the cycle in which the block takes it, through the FIFO, the
       pipe, the merger buffer and the engine. A slot and the newest time take the age of their hit. A stale hit
       never loads the newest time and joins no slot, and the slot it opens closes at once (sections 7.3 and 7.4).
     - backpressure
   * - FR-17
     - Words that the matrix held behind ``link_stall`` through a record-port stall of 1.434 to 1.638 ms were taken
       with age 0. The first loaded the newest time after the block's own hits had aged, and 60 groups of four
       touching hits that followed in wall-clock time compared as 0 to 2^17 LSBs behind it, so every group split.
     - high
     - Each link counts the wait of a held word into its age, and ages the words queued behind it from their time
       stamps against the held word's time stamp plus its wait (sections 4 and 7.4).
     - backpressure

2 Not Judged
============

Static IR drop was not judged, because the plan gave no feed points. The Block Specification, section 12.6, now
states that the rails are fed at points on the met5 straps that are handed to the top-level owner, with coordinates
taken from the first routed layout.

3 Known Weaknesses of the Bench
===============================

The bench's known weaknesses are listed here with the mutant survivors they leave. Inverting bit 1 of a link's
committed count leaves the stall unchanged, because the stall compares the count with 16 and reads only bits 5 and
4. A link region's idle hold without a reset differs only between the assertion of the core reset and the next core
edge, while the flops behind that gate are held in reset. A bank stage that repeats its request while an access is
pending rewrites or rereads the same word, inside the gate's four-cycle close, so neither the records nor the gate
enable change. Inverting the reset flag of the registers region stops its clock while the reset holds and keeps it
running afterwards, so it costs idle power and changes no output that the bench reads once the resets have had an
edge. A slot whose age loses bit 3 between epoch ticks differs only after a stale hit has opened it. The age still
reads 8 in the first cycle after the allocation, which sets the closing flag, and the flag keeps the slot from
matching until it is freed, so the age that restarts from 0 is never read. Without its FIFO term, the FLUSH idle
count runs on only in the cycle between the empty flag falling and the pop, which lies within the one-cycle spread
of the pointer synchronizer. Inverting bit 1 at the input of the step counter's adder steps the count through 0,
3, 2, 1, 4, 7 and so on, so the step pulse still comes once in 1024 clk_col periods, two edges earlier. A matrix
wait then counts one step more or fewer only when a step pulse falls within two edges of the wait's start or end.
The backpressure run's pair held 24 steps at link 4 takes the edge at which that link's stall falls after the hold
from a traced run, so a design change that moves the fall needs the edge traced again. The Gray-step check on the link
FIFO's write pointer acts only under metastability, which RTL simulation does not model, so the directed run
``tests/run_bench.sh gray_step`` forces the synchronized pointer of link 2 two, three, five and sixteen steps ahead
and one step back and fails if the read side takes any of them. The same run shows the read side the pointer clear
of a column reset (from 31, from 5 seen part-way as 6, and from 1) at edges from the fall of its link-up level to
after its rise, and fails if the read side pops a word that was not written. The run ``link_up_skew`` makes column
resets after exactly 31 words with the FIFO empty while the synchronized link-up level reaches the core one edge
after the pointer, and fails on the same pop. These runs force signals inside the
block, so they are not part of the default bench or of sign-off. The fault run ``spurious_step`` fails on every
design and is kept as a miss. It shows the read side a one-step pointer change before its hold, which cannot be told
from a write, and the write side no longer makes one, because no reset moves its pointer. Every run also reports a
same-cycle read and write of member word 0 and walk entry 0 at 910 ns, before the tables are loaded, because the
resets start low without a falling edge and the port registers behind closed gates are not cleared in simulation.
