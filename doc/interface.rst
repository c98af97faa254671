==================================
Boerne-HPU Interface Specification
==================================

Boerne-HPU is seen by three neighbours. The pixel matrix delivers hits on eight links timed by the forwarded column
clock ``clk_col``. The data-transmission block takes cluster records from a valid/ready port on ``clk_core``. The
fabric loads coefficients and controls the block through an AHB-Lite slave on ``clk_ahb``. The three clocks are
asynchronous to each other. The formats of hit words, coefficients and records are given in the Boerne-HPU Block
Specification, section 3, and the function behind the ports in its sections 4 to 7.


1 Conventions
=============

Every output is driven from a flop. Input and output delays are counted from the mean clock arrival at the port
registers, except on the links, which are timed from the ``clk_col`` pin because that clock is forwarded with the
data. Every input is assumed driven by a ``sky130_fd_sc_hd__buf_4`` and every output loaded with 20 fF. The clock
pins are assumed driven by a ``sky130_fd_sc_hd__clkbuf_8``. In scan shift every port is budgeted at 10 ns each side
(a fifth of the 50 ns shift period). Bit k of an 8-bit link port belongs to link k.


2 Ports
=======

The ports of ``boerne_hpu`` are listed below with their functional-mode budgets. A budget of a fifth of the period
means an input or output delay of 20% of the period of the clock named.

==================  ===  =====  ========  ===========================  ==============================================
Name                Dir  Width  Clock     Budget (min, max)            Description
==================  ===  =====  ========  ===========================  ==============================================
``clk_core``        in   1                clock pin                    core clock, 75 MHz
``clk_col``         in   1                clock pin                    column clock of the matrix, 40 MHz, forwarded
                                                                       with the links
``clk_ahb``         in   1                clock pin                    fabric clock, 50 MHz
``rst_core_n``      in   1      async     a fifth of the clk_core      reset of the clk_core domain, active low
                                          period
``rst_col_n``       in   1      async     a fifth of the clk_col       reset of the clk_col domain, active low
                                          period
``rst_ahb_n``       in   1      async     a fifth of the clk_ahb       reset of the clk_ahb domain, active low
                                          period
``test_mode``       in   1      static    a fifth of the period        1 in scan (every clock gate open, reset
                                                                       synchronizers bypassed), 0 in functional mode
``scan_en``         in   1      static    a fifth of the period        scan shift enable, connected by scan insertion
``scan_in``         in   8      chain     a fifth of the period        scan chain inputs
``scan_out``        out  8      chain     a fifth of the period        scan chain outputs
``link_data``       in   384    clk_col   input 1.0, 10.0 ns from pin  hit word of link k in bits 48k+47 to 48k
``link_valid``      in   8      clk_col   input 1.0, 10.0 ns from pin  link k presents a word
``link_stall``      out  8      clk_col   output 0, 12.5 ns from pin   link k cannot take a word
``rec_data``        out  64     clk_core  output 0, 6.0 ns             summary or member record
``rec_valid``       out  1      clk_core  output 0, 6.0 ns             a record is presented
``rec_ready``       in   1      clk_core  input 0, 6.7 ns              the receiver takes the record, used only by
                                                                       flop enables and state
``ahb_hsel``        in   1      clk_ahb   input 0, 10.0 ns             slave select
``ahb_haddr``       in   16     clk_ahb   input 0, 10.0 ns             byte address
``ahb_htrans``      in   2      clk_ahb   input 0, 10.0 ns             transfer type
``ahb_hwrite``      in   1      clk_ahb   input 0, 10.0 ns             1 for a write
``ahb_hsize``       in   3      clk_ahb   input 0, 10.0 ns             transfer size, only 2 (word) is accepted
``ahb_hwdata``      in   32     clk_ahb   input 0, 10.0 ns             write data
``ahb_hready``      in   1      clk_ahb   input 0, 10.0 ns             the previous data phase ends
``ahb_hreadyout``   out  1      clk_ahb   output 0, 9.0 ns             the slave ends the data phase
``ahb_hresp``       out  1      clk_ahb   output 0, 9.0 ns             1 for ERROR
``ahb_hrdata``      out  32     clk_ahb   output 0, 9.0 ns             read data
==================  ===  =====  ========  ===========================  ==============================================

The scan ports are timed on the clock of their chain. Every reset pin is asserted asynchronously and released through
a two-flop synchronizer in its own domain. With ``test_mode`` at 1 the flops see the reset pins directly.


3 Links
=======

A word transfers on link k at a rising ``clk_col`` edge at which ``link_valid[k]`` is 1 and ``link_stall[k]`` is 0.
At any other edge the word is not taken, and the matrix holds it until an edge at which it is. A word presented while
``link_stall[k]`` is high is never taken, however long the stall lasts. The block places no other condition on
``link_valid``.

``link_stall[k]`` is a registered output. It rises when the FIFO of link k and its capture register together could
not take another word, so every word presented at an edge with stall low fits. It is also high while either the
clk_col or the clk_core domain is in reset and until both are out of reset (section 9).

Bits 47:42 of a word are ignored. A word whose column[5:3] differs from k is dropped and counted in
``COLUMN_ERRORS[k]``. A word with a ToT below ``TOT_THRESHOLD`` is dropped and counted in ``THRESHOLD_COUNT``.
Every other word enters the engine and is counted either in ``HIT_COUNT`` or in ``LOST_COUNT``.

Hits of equal calibrated time on different links may reach the link ports with a spread of 5 ns at the default
``LATE``, the part of the lateness bound that the block's own latency leaves over (Boerne-HPU Block Specification,
section 6.2). A word that arrives later than this, relative to a later word already taken on any link, can split its
cluster. A word within this spread does not split its cluster. Time that a word spends queued inside the block,
while the merger or the engine waits, does not count as lateness, because such words are merged in time order
(Boerne-HPU Block Specification, section 6.3).


4 Record Port
=============

A record transfers at a rising ``clk_core`` edge at which ``rec_valid`` and ``rec_ready`` are both 1. Once
``rec_valid`` is 1 it stays 1, and ``rec_data`` holds, until the record transfers. While ``rec_valid`` is 0,
``rec_data`` keeps the last record presented, or 0 after a core reset. Only a core reset ends a record without a
transfer. ``rec_ready`` may be held low for any time. The block then holds up to five records (four in its output
FIFO and one on the port), the backpressure reaches the links as ``link_stall``, and no hit is lost while any slot
is closing. A stall shorter than 52,500 core cycles (0.7 ms) less ``WINDOW`` + ``LATE``, and shorter than 0.6 ms,
changes no cluster. After a longer stall, clusters whose hits straddle its end can split, and hits held in the block
until they are 52,500 to 60,000 core cycles old leave as clusters of one hit each (Boerne-HPU Block Specification,
section 7.4). A word that waits in the matrix behind ``link_stall`` is aged from the start of its wait, and the
words queued behind it from their time stamps. A word taken 0.64 ms or more after its time stamp therefore leaves as
a cluster of one hit, and the hits that follow it cluster as usual (Boerne-HPU Block Specification, section 4).

Every cluster produces one summary record. When bit 5 of the summary is 1, exactly ceil(M / 2) member records
follow it directly, with M the lower of the size (bits 11:6) and ``SEGMENT``. Records of different clusters may leave
in any order.

The sustained rate of 64 Mhit/s is specified with member readout off. With member readout on, the sustained rate
is far lower, as given in the Boerne-HPU Block Specification, section 7.6, and traffic above it fills the slots and
raises ``link_stall``.


5 AHB-Lite Slave
================

5.1 Transfers
-------------

A transfer is taken at a rising ``clk_ahb`` edge at which ``ahb_hsel``, ``ahb_htrans[1]`` and ``ahb_hready`` are 1.
IDLE and BUSY transfers get a zero-wait OKAY response. The slave accepts only word transfers (``ahb_hsize`` = 2) at
word-aligned addresses. Each beat of a burst is handled as a single transfer.

Every accepted transfer crosses into clk_core and is answered with wait states (``ahb_hreadyout`` low) until the core
side has performed it. The number of wait states depends on the phase of the clocks and on the resource, and is not
fixed. A memory access also waits for its memory as given in section 10. Write data is sampled during the wait
states, so it must be valid from the first data-phase cycle. Read data is valid on ``ahb_hrdata`` in the cycle in
which ``ahb_hreadyout`` returns to 1 with ``ahb_hresp`` at 0. A register write is in effect when its transfer
completes.

5.2 Error Response
------------------

An ERROR response lasts two cycles: ``ahb_hreadyout`` 0 with ``ahb_hresp`` 1, then ``ahb_hreadyout`` 1 with
``ahb_hresp`` 1. A transfer that gets ERROR has no effect. The response to each irregular case is listed below.

==========================================================  ================================================
Case                                                        Response
==========================================================  ================================================
``ahb_hsize`` other than 2                                  ERROR
``ahb_haddr[1:0]`` other than 0                             ERROR
address outside the memory map (section 6)                  ERROR
transfer while the core domain is in reset                  ERROR
transfer outstanding when the core reset is asserted        ERROR, ending its wait states
write to a read-only register or to reserved bits           OKAY, ignored
read of a reserved register address                         OKAY, reads 0
==========================================================  ================================================


6 Memory Map
============

The memory map is given below in byte addresses. Every location is one 32-bit word.

=================  =================================================================================
Range              Content
=================  =================================================================================
0x0000 to 0x3FFF   coefficient banks, bank k at 0x0000 + 0x800 x k, word {column[2:0], row} at offset
                   4 x word
0x4000 to 0x4FFF   walk curve, entry i at 0x4000 + 4 x i in bits 7:0, upper bits read 0 and are
                   ignored on write
0x5000 to 0x53FF   member store, word i at 0x5000 + 4 x i, read and write
0x5400 to 0x7FFF   unmapped
0x8000 to 0x807F   registers
0x8080 to 0xFFFF   unmapped
=================  =================================================================================

The SRAM contents are not initialized and no reset clears them. The coefficient banks and the walk curve must be
loaded before hits arrive.


7 Registers
===========

The registers are listed below. Addresses inside 0x8000 to 0x807F that are not listed are reserved.

=======  ===============  ======  ==========  ==================================================
Address  Name             Access  Reset       Content
=======  ===============  ======  ==========  ==================================================
0x8000   CTRL             RW      0x00000000  control bits, below
0x8004   STATUS           RO      none        gate and slot status, below
0x8008   WINDOW           RW      64          [15:0] join window, time LSBs
0x800C   LATE             RW      96          [15:0] lateness bound, time LSBs
0x8010   FLUSH            RW      3750        [14:0] idle core cycles before a flush
0x8014   TOT_THRESHOLD    RW      0           [9:0] lowest ToT kept
0x8018   CATCHUP          RW      32          [7:0] quiet core cycles that end a catch-up, 0 acts as 1
0x801C   ID               RO      0xB0E50010  identification, below (value for 16 slots)
0x8020   HIT_COUNT        RO      0           counter, section 8
0x8024   CLUSTER_COUNT    RO      0           counter, section 8
0x8028   LOST_COUNT       RO      0           counter, section 8
0x802C   MULTI_COUNT      RO      0           counter, section 8
0x8030   THRESHOLD_COUNT  RO      0           counter, section 8
0x8040   COLUMN_ERRORS    RO      0           [15:0] at 0x8040 + 4 x k for link k, section 8
=======  ===============  ======  ==========  ==================================================

Every write to CTRL sets all of its read-write fields, so a flush command also rewrites ``MEMBERS`` and the force-on
bits. The fields of CTRL are listed below.

=====  ===============  ======  ====================================================================
Bits   Field            Access  Function
=====  ===============  ======  ====================================================================
0      MEMBERS          RW      member readout enable, sampled when the close arbiter picks a slot
1      FLUSH_CMD        W       writing 1 sets every open slot closing, reads 0
2      CLEAR            W       writing 1 clears every counter, reads 0
15:8   LINK_FORCE_ON    RW      bit k holds the clock gate of link region k open
16     ENGINE_FORCE_ON  RW      holds the engine, member store and walk curve gates open
=====  ===============  ======  ====================================================================

The fields of STATUS are listed below. They show the state in the core cycle in which the read is performed.

=====  ================  ==========================================================
Bits   Field             Content
=====  ================  ==========================================================
7:0    CATCH_UP          catch-up flag of link k in bit k
15:8   LINK_ENABLE       clock gate enable of link region k in bit k + 8
16     ENGINE_ENABLE     clock gate enable of the engine region
29:24  OPEN_SLOTS        number of slots taken, closing slots included
=====  ================  ==========================================================

The fields of ID are listed below.

=====  ================  ==========================================================
Bits   Field             Content
=====  ================  ==========================================================
31:16  CODE              0xB0E5
7:0    SLOTS             number of cluster slots of this build
=====  ================  ==========================================================

The unnamed bits of every register read 0. A ``FLUSH`` of 0 acts as 1.


8 Counters
==========

The counters count the events below. They are 32 bits wide except ``COLUMN_ERRORS``, which is 16 bits wide. They
wrap, and they are cleared by ``CTRL.CLEAR`` and by the core reset.

================  ==========================================================================
Counter           Event
================  ==========================================================================
HIT_COUNT         a hit entered the engine and joined or opened a slot
CLUSTER_COUNT     a summary record was written into the output FIFO
LOST_COUNT        a hit was dropped because no slot was free and none was closing
MULTI_COUNT       a hit matched more than one slot
THRESHOLD_COUNT   a hit was dropped below the ToT threshold, up to eight in one core cycle
COLUMN_ERRORS[k]  a word on link k was outside its column group
================  ==========================================================================

Counting from the last clear or core reset, with no column reset since and no counter wrapped, the words taken by
the links of an idle block equal the sum of ``HIT_COUNT``, ``LOST_COUNT``, ``THRESHOLD_COUNT`` and every
``COLUMN_ERRORS[k]``.


9 Resets
========

What each reset asserted alone does at the ports is listed below. The internal effect is given in the Boerne-HPU
Block Specification, section 10.

.. list-table::
   :header-rows: 1
   :widths: 12 30 22 36

   * - Reset
     - Links
     - Record port
     - AHB-Lite port
   * - ``rst_core_n``
     - ``link_stall`` rises within three clk_col edges (four when the synchronizer is metastable) and stays high until both domains are out of reset. Until
       then it follows the FIFO as before, and words taken in those edges are lost. Words are lost as given below.
     - ``rec_valid`` is 0. Open clusters and records not yet taken are discarded.
     - From the second clk_ahb edge after ``rst_core_n`` falls (the third when the synchronizer is metastable),
       every transfer gets ERROR, one outstanding included. Registers and counters return to their reset values.
   * - ``rst_col_n``
     - ``link_stall`` is 1. On every link the word in the capture register and the words that the read side has not
       popped when it sees the reset are lost, at most 17 per link.
     - Hits already popped are clustered and reported, later than usual (see below).
     - Normal.
   * - ``rst_ahb_n``
     - Normal.
     - Normal.
     - ``ahb_hreadyout`` is 1, ``ahb_hresp`` 0, ``ahb_hrdata`` 0, and no transfer is taken. A write outstanding when
       the reset is asserted is either performed completely or not at all, and the answer of a read is discarded.
       Registers keep their values.

A core reset loses, on each link, the words held in its FIFO and capture register when ``rst_core_n`` falls (at most
17) and the words taken in the edges before ``link_stall`` rises (at most 3, or 4 when the synchronizer is
metastable), so at most 21 words per link. It also loses every hit past the FIFOs and every cluster not yet taken from the record port.

A column reset raises the stall of all eight links, so it sets every catch-up flag (Boerne-HPU Block Specification,
section 6.3). The merger issues no hit while a link with its flag set has an empty merger buffer, so the first hits
after a column reset wait until the flags clear, ``CATCHUP`` core cycles after the links are quiet again. Words that
the pipe drops leave a link quiet. A core reset sets every catch-up flag in the same way.

After a reset ends, each port returns in its own time. ``link_stall`` falls about ten clk_col cycles after the later
of the two domains leaves reset, when the FIFO handshake has ended (Boerne-HPU Block Specification, section 10), and
the first word presented at an edge with stall low is taken.

After ``rst_core_n`` rises, every transfer gets ERROR until the core status has reached the AHB side. This takes
five clk_core edges (two in the reset synchronizer, two in the synchronizer of the AHB side's up flag, which the core
reset holds at 1, and one for the status flag), and at least three clk_core edges after the AHB side's up flag has
fallen, which it does at the third clk_ahb edge after ``rst_core_n`` falls. The status then reaches the AHB side
after two clk_ahb edges. Each synchronizer can take one edge more when metastable. The next transfer is performed
normally. An AHB reset alone starts the slave with the core status up, so it
causes no ERROR.

After ``rst_ahb_n`` rises the slave takes transfers from the third rising ``clk_ahb`` edge (the fourth when the
release meets the setup window of the first synchronizer flop). A transfer presented earlier is answered OKAY with
no effect and read data 0, so the master must stay idle for those cycles. A testbench waits for these conditions
rather than counting cycles.


10 Concurrent Requests
======================

Where two requests meet on one address or resource, the outcome, or the freedom of the order, is given below.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Requests
     - Outcome
   * - AHB write to a coefficient word and a pipe read of the same word in the same cycle
     - The write is held until a cycle without that read. The read returns the old word. Every record uses either
       the old or the new word, never a mixture of the two.
   * - AHB write to the walk curve and close reads
     - The write is held until a cycle without any close read, and the close arbiter leaves such a cycle free while
       the write waits. A close read returns the old entry until the write is done. Every record uses either the old
       or the new entry.
   * - AHB read of a coefficient word or walk curve entry during pipe or close reads
     - No conflict. The read returns the stored word.
   * - Join of a hit and close of the same slot
     - A hit never joins a closing slot, and it opens or joins another slot instead. The close reads energy, size
       and member count after the accumulation of the last join, so the record holds every hit that joined.
   * - Hit in the match stage and a flush command in the same cycle
     - The order is free. The hit either joins its slot before the slot closes or opens a new slot.
   * - Member write of a join and member readout of a closing slot
     - They never meet on one word. A closing slot takes no join, and its segment is written again only after the
       slot is freed, which happens after its last member record.
   * - AHB access to the member store and engine writes
     - Engine writes have priority, and the AHB access waits for a cycle without one. Member store content read
       over AHB is meaningful only while the engine is idle.
   * - AHB write to a member store word that a readout reads in the same cycle
     - The write is held until a cycle without that read, and the member record holds the old word.
   * - Register write and traffic
     - The new value applies within two core cycles of the write. Whether a hit in flight sees the old or the new
       value is free.
   * - ``CTRL.CLEAR`` and counted events
     - An event within one core cycle of the clear may or may not be counted.
   * - Counter read and counted events
     - The read returns the value before or after an event of the same cycle.
   * - Change of ``CTRL.MEMBERS`` and closing slots
     - Each cluster follows the value at the pick that wrote its summary, as bit 5 of the summary shows.
   * - AHB access during a core reset or an AHB reset
     - ERROR during a core reset, and no transfer taken during an AHB reset, as given in section 9.
   * - Memory write outstanding when the core reset is asserted
     - The value of the addressed word is not defined, so software writes it again after the reset.
   * - Link words after a core reset
     - At most 20 per link are lost, as given in section 9. Words presented while ``link_stall`` is high are neither
       taken nor lost.
