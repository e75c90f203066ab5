==============
Sohar-KVS plan
==============

Sohar-KVS is the key-value cache scratchpad of one matrix core, built in ASAP7 for 1.06 GHz (943 ps) at SS,
0.63 V and 100 C. It stores 128 KB of FP8 keys and values in 64 physical pages spread over eight bank
partitions. A spine between the two rows of partitions holds the page table, the free-page allocator, the read
sequencer, the return mux and the APB registers. The top level is ``kvs`` and the hardened partition is
``kvs_bank``, which is placed eight times as ``u_bank0`` to ``u_bank7``. What the ports do is specified in
*Sohar-KVS interface*. This page is the plan of the design, its floorplan and clocking, and its budgets.

Lines that begin with "Measured:" hold the figures of synthesis and of the layout runs. A run name such as B2
(partition) or R6 (top) names the flow run that printed the figure. Figures that rest on the SRAM model, which
has a typical view only, are estimates.


Storage and addressing
======================

A page holds eight tokens of one head. A token takes four rows of 512 bits, so a page takes 32 rows of one
bank. Each bank holds four ``fakeram_256x128`` macros of 256 rows of 128 bits, which together form 256 rows of
512 bits, or eight pages.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Item
     - Rule
   * - Physical page p (0 to 63)
     - Bank p mod 8, slot p div 8
   * - Row in the bank
     - 32 x slot + 4 x (token mod 8) + k, where k is 0 and 1 for the key's low and high 512 bits and 2 and 3 for
       the value's
   * - Halves of a row
     - Half 0 is row bits 255:0, half 1 is row bits 511:256
   * - Macros of a bank
     - ``u_sram0`` holds half 0 bits 127:0, ``u_sram1`` half 0 bits 255:128, ``u_sram2`` half 1 bits 127:0 and
       ``u_sram3`` half 1 bits 255:128
   * - Allocation
     - Lowest-numbered free page first, so consecutive allocations rotate over the banks

A half write enables two macros and a full row write all four. A read enables all four.


Units
=====

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Unit
     - Level
     - Function
   * - ``kvs_wr_ingress``
     - spine
     - Two-entry skid buffer on the append/fill port, transfer checks and placement (W1), and the transfer
       register that holds a transfer's physical page from its first beat
   * - ``kvs_page_table``
     - spine
     - 16 sequences by 8 logical pages in flops, each a 6-bit page and a valid bit, with one read port for reads,
       and a registered copy of the entry at each sequence's accepted length for the append path
   * - ``kvs_free_list``
     - spine
     - 64-bit free bitmap with the owner of each page, the registered next-free page and the free count
   * - ``kvs_seq_state``
     - spine
     - Accepted and committed length of each sequence
   * - ``kvs_wr_issue``
     - spine
     - ``WBUF_DEPTH`` write credits per bank, issue of one beat a cycle to one bank
   * - ``kvs_read_seq``
     - spine
     - Four-entry request queue with the length snapshot, page lookup ahead of use, one row a cycle, credit
       return
   * - ``kvs_return_mux``
     - spine
     - OR of each column's two partitions, OR chain to the east, east return register
   * - ``kvs_apb_regs``
     - spine
     - APB slave on ``pclk``, registers and interrupt
   * - ``kvs_apb_bridge``
     - spine
     - Four-phase request and acknowledge between ``pclk`` and ``clk`` with held command and answer
   * - ``kvs_bank``
     - partition
     - Write buffer, SRAM port arbitration, forwarding and the registered read path
   * - ``kvs_wbuf``
     - partition
     - ``WBUF_DEPTH`` entries in a ring, each one beat with its row and half
   * - ``kvs_sram``, ``kvs_clock_gate``, ``kvs_sync``, ``kvs_reset_sync``
     - both
     - Wrappers of the macro, the clock-gate cell, the two-flop synchronizer and the reset synchronizer

Column c of the return mux merges ``u_bank{c}`` of the lower row and ``u_bank{c+4}`` of the upper row, with
column 0 at the west. The nets of the OR chain between columns are kept through synthesis, so one 512-bit bus
crosses each column boundary. ``rdat_valid``, ``rdat_last`` and ``rdat_error`` come from the sequencer's beat
slot, delayed to E6.

The write buffer follows the rule of banked data caches, in which a read checks the older pending writes to its
bank and takes their data. This rule is described in the survey *A Microarchitectural Survey of Next Generation
Microprocessors*, sections 10.3 (Load/Store Units) and 11.2 (Data Cache).


Read pipeline
=============

The sequencer turns a request into one row read a cycle. It looks up the next page while the current one
streams, so neither a new request nor a page crossing leaves a bubble. Edges are counted from the one that
samples the request.

.. list-table::
   :header-rows: 1
   :widths: 10 18 72

   * - Edge
     - Place
     - Action
   * - E0
     - spine west
     - Request sampled into the queue
   * - E1
     - spine west
     - Length snapshot, page table read, bank and row of the first row
   * - E2
     - spine west
     - Row command registered onto ``rc_*`` of one bank
   * - E3
     - partition
     - Command sampled at the pins, row compared with every buffer entry
   * - E4
     - partition
     - SRAM samples the address, forwarding select registered as an entry index
   * - E5
     - partition
     - SRAM data or forwarded halves registered onto ``rd_*``
   * - E6
     - spine east
     - Return register drives ``rdat_*``
   * - E7
     - outside
     - First beat sampled

The latency is 7 cycles against the 9 allowed. The two spare cycles are kept for a command or return station
across the spine, added to every bank alike, if placed timing needs one. A row that returns an error sends no
command to a bank. It takes a slot that is delayed by the same four cycles and carries zero data. A request frees
its queue entry when its last row is looked up at E1, and its credit pulse follows in the next cycle.

Each queue entry keeps a copy of its sequence's committed length that is one cycle old. It can only delay a row
by a cycle, because the committed length of a queued sequence never falls.


Write path and credit loop
==========================

A beat is sampled into the skid buffer at W0 and decided at W1. There the transfer checks run, the beat's page
is looked up or allocated, and a placed last beat moves the accepted length. A placed beat waits in the W1
register until the spine holds a credit for its bank, and it is issued at W2, where a last beat moves the
committed length.

.. list-table::
   :header-rows: 1
   :widths: 10 18 72

   * - Edge
     - Place
     - Action
   * - W0
     - spine west
     - Beat sampled into the skid buffer
   * - W1
     - spine west
     - Transfer checks, page lookup or allocation, placement or drop, accepted length, credit check
   * - W2
     - spine
     - Credit spent, beat registered onto ``wc_*``, committed length, an allocation made at W1 written into the
       table and the free bitmap
   * - W3
     - partition
     - Beat written into the next free entry at the pins
   * - W4
     - partition
     - Entry written to the SRAM in a cycle without a read, ``wc_credit`` registered with that write
   * - W5
     - spine
     - ``wc_credit`` sampled and added to the bank's count
   * - W6
     - spine
     - The returned credit spent on another beat

A page-opening first beat takes the registered next-free page at W1, and the allocation is written one edge
later. The write was moved out of the W1 cycle because the decision, the allocation and the table write
together took about 850 ps at the slow corner. The next-free page follows the bitmap one cycle late, so a first
beat that would be decided at the edge right after an allocation is written or a release takes effect stays one
more cycle in the skid buffer. In valid traffic the beat after an allocating first beat belongs to the same
transfer and takes its page from the transfer register, so appends across a page boundary never stall.

A credit spent at W2 can be spent again at W6, so the loop is 4 cycles. To send one beat a cycle into one bank,
the spine must hold a credit for each of the four beats issued at W2 to W5, so ``WBUF_DEPTH`` must be at least 4.
A depth of 3 would carry only three beats in every four cycles, and a depth of 2 only two. The requirement
accepts depths of 2 to 6, so the depth lies between 4 and 6. Each station added on the write path lengthens the
loop by one cycle and needs one more entry.

In the bank a read always takes the SRAM. The buffer writes its oldest entry at an edge that follows a cycle
with no command in the E3 register, together with the next entry when that is valid and holds the other half of
the same row, and ``wc_credit`` returns 0, 1 or 2. In every cycle in which the beat at W1 waits for a credit of
bank b, a row for bank b at E1 stays there and the lookup stalls behind it. The ``rc_*`` register loaded at the
end of that cycle therefore carries no row to bank b, and the bank drains two edges later. A beat waits at most
4 cycles. The pipeline model showed that a registered form of this rule, acting one cycle later, would allow 5.
A wait costs the read stream up to 4 cycles, but only when appends and reads meet in one bank, which the
throughput target excludes.

The ordering rule of *Sohar-KVS interface* is kept in two places. The spine issues no row of a token until the
token is below its committed length, and the bank lets a read sampled at or after the edge that writes a beat
see that beat. Data is never overwritten while it can be read, because appends and fills only add tokens at the
end of a sequence.

``WBUF_DEPTH`` is set after the first synthesis, within 4 to 6, to bring the partition nearest 20,000 cells.

Measured: ``WBUF_DEPTH`` is 6. The partition stays far below the estimate at every depth, so 6 is the depth
nearest 20,000 cells. No logic was added to reach a size.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - ``WBUF_DEPTH``
     - Trial synthesis of the partition, cells
     - Synthesis in the flow, cells
   * - 4
     - 6,498
     - 5,723 (run B1)
   * - 5
     - 7,883
     - not run
   * - 6
     - 8,228
     - 7,178, of which 2,142 flops (run B2)


Protocol models
===============

Two Murphi models checked the ordering before the RTL of ``kvs_wbuf``, ``kvs_wr_issue`` and ``kvs_read_seq`` was
written. ``make model`` runs both, and then a copy of each with one planted fault at a time. It passes only when
both models pass and each fault is caught on its expected property, and it fails any run that takes longer than
300 s. Neither model found a fault in the design as planned. The counterexamples below come from the planted
faults and from a tighter wait limit, and each is now a directed case of the testbench.

.. list-table::
   :header-rows: 1
   :widths: 14 44 22 10 10

   * - Model
     - What it follows
     - Size
     - States
     - Time, 4 threads
   * - Pipeline (``model/kvs_bank_pipe.m``)
     - One bank cycle by cycle, one rule per clock edge, with the spine's W1 and issue registers, its credit
       counter and ``rc_*`` register under the idle rule, the bank's entries, E3 and E4 registers and the check
       at E5
     - Depth 4, 2 rows, 2 halves
     - 477,076
     - 18 s
   * - Message (``model/kvs_messages.m``)
     - Atomic steps between producer, skid buffer and placement, issue, bank, read queue and sequencer,
       requester and release, in any interleaving
     - 2 sequences, 2 physical pages, 2 logical pages of 2 tokens per sequence, 2 beats a token, 1 bank, buffer
       depth 2, skid buffer 1, queue 1, requests of 1 token
     - 19,861,164
     - 134 s

What they check
---------------

The pipeline model checks that each half of a read at E5 equals the latest beat written to that row half at or
before the edge that sampled the command, including a beat written at that same edge. It checks that a beat
never lands on a valid entry, that a forwarded entry is still valid at E5 and that the valid entries form one
queue. Credits, beats in flight, valid entries and ``wc_credit`` always add up to ``WBUF_DEPTH``, and the spine
never counts more credits than free entries. A beat at W1 waits at most 4 edges for a credit while the bank is
read in every cycle that the idle rule allows. Data is represented by the age of each copy of a row half, so the
state does not grow with the number of writes.

The message model checks that each physical page is free or mapped by exactly one sequence and logical page,
that every token below the accepted length is mapped, and that a beat is written only into a page of its own
sequence. A read row returns the reference data for a token that was complete at the request and an error beat
for any other, and it is never decided while an earlier last beat of its sequence is undecided. A message that a
state does not expect is an error, such as a beat for a full buffer, a credit above the depth, a request at a
full queue or an allocation with no free page. After new work stops, every path must reach the idle state,
which finds deadlocks. Only one last beat of a run carries a marked value, and a read from any wrong place
returns the wrong value on some path.

Larger sizes were run once by hand. The pipeline model passed at depth 5 (2,377,505 states, 108 s, also with
the wait limit of 4), at depth 6 (11,402,574 states, 605 s, wait limit 5) and with 3 rows at depth 4 (6,610,248
states, 467 s). The message model with a queue of 2, with a skid buffer of 2, or with 3 pages in 2 banks was
stopped before it finished, after up to 185 million states without an error, which is partial evidence only.

What they leave out
-------------------

The first message model (3 pages, 2 banks, skid buffer 2, queue 2, requests of 1 or 2 tokens, a free data bit
on every beat) had not finished after 204 million states and 15 minutes. It was cut to one marked data beat, a
skid buffer of 1, a queue of 1, requests of 1 token, 2 pages and 1 bank, in that order of effect. Neither model
covers these, which the testbench must:

- Pipeline model: reset, scan and clock gating, the macro's unknown output after an idle cycle, the data width,
  more than one bank, and the spine's choice of rows. Reads go to any row at any time and beats arrive in any
  row and half, which covers every order of appends and fills.
- Message model: two requests queued at once, requests of several tokens, rows at token 64 and above, more than
  one undecided last beat per request, several banks, the timing of the credit loop and the low half of the
  data. It also leaves out ``READ_OVERRUN``, the registers, a second ``RELEASE``, APB timing, the clock crossing
  and every reset.

Decisions they forced
---------------------

The models left these points open in the plan. Each is now specified in *Sohar-KVS interface* or built into the
RTL.

- The forwarding select is registered at E4 as an entry index, and the output register takes that entry's
  value from before the edge at which it may drain. The drain is therefore decided from the E3 register, never
  from ``rc_valid`` at the pins.
- The buffer is a first-in first-out ring. A pair drains only when the next entry is valid at the drain edge
  and holds the other half of the same row, so a beat written at that edge is never paired.
- The idle rule acts on the ``rc_*`` register loaded at the end of each waiting cycle, which bounds the wait at
  4 cycles.
- A request waits for every last beat of its sequence that is not yet decided at the edge that accepts it, one
  accepted at that edge included, and takes its snapshot when the last of them is decided.
- Only a placed first beat allocates. A beat that breaks the beat order allocates nothing, and a page allocated
  by a transfer that is dropped later stays mapped to its sequence.
- At a first beat the checks run in the order ``BEAT_ORDER``, ``SEQ_FULL`` or ``FILL_PAGE``, ``NO_PAGE``, and
  only one ``ERROR`` bit is set per transfer.
- A transfer keeps its physical page from its first beat. This is equal to a fresh lookup per beat only because
  a release cannot take effect in the middle of a transfer.
- A partly accepted transfer holds a release from its first beat's handshake to its last beat, under the
  ``wr_seq`` of its first beat.
- A release does not wait for beats already in a bank's buffer, because the bank keeps the order of issue and
  forwards the youngest entry.

Counterexamples and their tests
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 9 20 41 30

   * - Case
     - Fault
     - Failing case
     - Covered by
   * - PIPE-1
     - Wait limit of 3
     - A bank is read every cycle while four beats take its credits. The fifth beat finds none, the bank
       drains two edges after its reads stop, and the beat is issued after 4 edges.
     - ``findings``, ``ordering`` and ``resets`` (appends into a bank read without a break), with the 4-cycle
       wait assertion in ``kvs_wr_issue``
   * - PIPE-2
     - Oldest match forwarded
     - Two beats to one row half are pending, and a read sampled with the second returns the first.
     - ``findings`` (page released and reused, and a dropped token appended again, while its bank is read), the
       partition bench
   * - PIPE-3
     - A pair returns one credit
     - After a paired drain the spine's credits fall below the free entries.
     - ``findings`` and ``ordering`` (back-to-back appends into a bank after it went quiet), with the 16-cycle
       credit assertion
   * - PIPE-4
     - No idle cycle
     - With a row to the bank every cycle, the buffer never drains and the beat waits without bound.
     - ``findings`` (the ``wr_ready`` low run is bounded)
   * - M-1
     - Release ignores a partly accepted transfer
     - The release frees the page of a half-sent token, and the rest of the token overwrites a page that is
       free or owned by another sequence.
     - ``findings`` (release after 1 to 7 beats of a token and inside a fill), ``release``
   * - M-2
     - Snapshot taken at the head of the queue
     - A request accepted before a token's last beat returns data for it.
     - ``findings`` (request one edge before the last beat, alone and behind a 256-beat request), ``ordering``
   * - M-3
     - A pair returns one credit
     - One token into one bank leaves it a credit short for good, which deadlocks.
     - ``findings``, as PIPE-3
   * - M-4
     - Release keeps the valid bits
     - A released page is both free and mapped, and a later fill of the released sequence overwrites another
       sequence's data.
     - ``findings`` and ``release`` (release, page taken by another sequence, released sequence filled
       again), with the assertion that free and mapped pages add up to 64
   * - M-5
     - No wait for undecided last beats
     - A request accepted while the token's last beat is still in the skid buffer returns error beats for a
       complete token.
     - ``findings`` (requests at the last beat's edge and one and two edges later, also on an early
       ``wr_last``), ``ordering``
   * - M-6
     - Read checks the accepted length
     - A row is read before the token's last beat reaches the bank and returns old data.
     - ``findings`` (request on a token's last beat into a busy bank, swept over length and offset)

Two of these cannot be seen at the top ports. Forwarding from the younger of two entries of one row half
(PIPE-2) never decides a read there, because a token's eight beats push any older beat of that row half out of
the 6-entry buffer before a read of the token may issue. The partition bench drives ``kvs_bank`` alone for it.
The read's wait for the committed length (M-6) is also redundant at the ports, because whenever a last beat
waits for a credit the idle rule holds back every row to that bank, and otherwise forwarding at the same edge
serves the row. The ``findings`` run still carries the case.


Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1
   :widths: 16 28 56

   * - Name
     - Kind
     - Value
   * - ``clk``
     - core clock
     - 943 ps in ``func``, 10 ns in ``shift``
   * - ``pclk``
     - APB clock, asynchronous to ``clk``
     - 10 ns in both modes
   * - ``rst_n``
     - core reset, shared with the read requester
     - Active low, asserted asynchronously, released through ``kvs_reset_sync`` after two edges
   * - ``presetn``
     - APB reset
     - The same, on ``pclk``
   * - ``func``
     - functional mode
     - ``scan_en`` = 0, ``test_mode`` = 0
   * - ``shift``
     - scan shift mode
     - ``scan_en`` = 1, ``test_mode`` = 1, both clocks at 10 ns

Setup uncertainty is 28 ps and hold uncertainty 8 ps in both modes, and OCV is 5% early and late. The SRAM
model is derated by 10% because it has a typical view only. Every functional flop has a synchronous reset,
because ASAP7 has no scan flop with an asynchronous one. Only the two flops of each reset synchronizer are
asynchronous. ``test_mode`` bypasses them, and they are left out of the scan chains. The spine registers the
synchronized core reset once for each partition, and the partition registers it again at its pin. ``wr_ready``
and ``pready`` are ANDed with their domain's synchronized reset, so no transfer completes at an edge where a
reset starts. The reset lengths and what each reset does are given in *Sohar-KVS interface*, section Clocks and
resets.

Clock gates are ``kvs_clock_gate`` on the ICG cell with its test enable on ``scan_en``. The partition has seven,
one for each write-buffer entry and one for its output register, and the spine has one for each of the 16
page-table rows. Each enable includes reset, the table rows' enable includes release, and the output register's
enable includes the cycle after a read so that ``rd_data`` returns to zero. The data flops of the buffer entries
have no reset.


Scan
====

Scan is inserted after synthesis. The flops are swapped to SDFH cells after the floorplan and stitched by
location after the first global placement. SDFH has only an inverted output, so the chains invert. The partition
has four chains. The top has 16 chains on ``clk``, each through two partition chains and a share of the spine,
and one chain on ``pclk``. No chain mixes clocks, so no lockup latches are needed. The scan ports stand in the
RTL with their outputs tied low.

Measured: the partition's chains hold 535, 536, 535 and 536 flops (run B2). At the top (run R6), chains 0 to 15
hold 1,297 or 1,298 flops, which are two partition chains of 1,071 flops and 226 or 227 spine flops, and chain 16
holds 108 flops on ``pclk``. The longest chain takes 1,298 shift cycles, 12.98 us at 10 ns. A scan shift
simulation passed through every chain of the placed partition (run B2) and of the placed top (run R1).


Floorplan
=========

Partition
---------

The four macros stand in the south of the partition as two facing pairs. From west to east they are
``u_sram0`` (MY), column A, ``u_sram2`` (R0), ``u_sram1`` (MY), column B and ``u_sram3`` (R0). A macro's pins lie
on its west edge in R0, so each pair turns its pins towards the column between them. Column A holds row bits
127:0 and 383:256 (write-buffer data, forwarding mux and output register of that slice), and column B holds
bits 255:128 and 511:384. Each output register sits at the north end of its column, next to the partition pins,
so the return path starts at the edge. The read pins of a macro lie in its southern 37 um, so the SRAM path
climbs up to about 95 um of its column within the cycle (see `SRAM path`_).

The width stays near the planned 140 um. The core is 2,572 sites (138.888 um) wide, and the macros take 4 x 16.72 =
66.88 um of it, which leaves two columns of 36.0 um. The backs of ``u_sram2`` and ``u_sram1`` touch. The
floorplan sets the height from the synthesized cell area for 54% utilization and prints the derivation. For run
B2 it is:

.. list-table::
   :header-rows: 1
   :widths: 64 36

   * - Item
     - Area or size
   * - Four macros, 4 x 16.72 x 84 um
     - 5,617.9 um2
   * - Synthesized cells
     - 1,242.9 um2
   * - Swap of 2,142 flops to scan flops
     - 156.2 um2
   * - Buffers on about 800 ports
     - 58.3 um2
   * - Hold buffers on the SRAM inputs (50 ps of hold at every corner), allowance
     - 200.0 um2
   * - Core at 54%, (5,617.9 + 1,657.4) / 0.54
     - 13,472.8 um2
   * - Core, 138.888 um wide and 360 rows of 0.27 um
     - 138.888 x 97.200 um
   * - Die, with a 0.54 um margin on every side
     - 139.968 x 98.280 um

The macros' lower-left corners lie at y = 0.54 um and at x = 0.54 um (``u_sram0``), 53.264 um (``u_sram2``),
69.984 um (``u_sram1``) and 122.708 um (``u_sram3``).

Measured (run B2, placed): 8,444 cells and 1,786 tap and end cells, 7,174 um2 with the macros, 53.1% of the
core. The outline is 139.968 x 98.28 um, no longer the 140 x 118 um first estimated from 20,000 cells. The
routed partition of run B8 holds 1,335 hold buffers and 1,692.1 um2 of cells in all, and covers 54.5% of its
core.

Every partition pin lies on the north edge, on M3 and M5 in turn. Column A's 384 data pins (``wc_data[127:0]``,
``rd_data[127:0]`` and ``rd_data[383:256]``, interleaved by bit) lie over x = 0.5 to 66 um, the 33 control and
scan pins with ``clk`` over 66 to 74 um, and column B's 384 data pins over 74 to 139.5 um. The pins keep off the
stretches of the edge above the supply straps' via stacks.

Top
---

The partitions sit in two rows of four with channels of about 10 um (the limit is 12 um). The lower row is
placed R0 with its pins facing north, and the upper row is placed MX with its pins facing south. Because MX keeps
x, bit i of the upper and the lower partition of a column lies at the same x, and one pin placement serves all
eight instances. The return mux merges each column's pair where their pins meet and carries one 512-bit bus east.

In ASAP7, M4 and M6 run east-west, along the spine band, and M5 and M7 run north-south. Partitions route on M1
to M6. The top routes on M1 to M7, and M8 and M9 carry only power.

The spine band between the rows is set by the wires that run east along it. At its west end these are the 353
nets that feed partition inputs and 515 partition output bits, 868 wires in all. M4 (pitch 0.048 um) and M6
(pitch 0.064 um) give 36.46 tracks per um. With half the tracks left for the spine's own logic, the vertical
drops and the clock trunk, the band is 868 / 18.23 = 47.79 um. A trial global route of the placed top with this
band had no overflow, with 24.7% of M4 and 22.1% of M6 used.

The column step is 150.336 um, a multiple of 0.432 um, so that the pins of every partition stay on the M3 and
M5 tracks. The flow derives the die from the partition outline. Run R6 used the partition's placed views at
depth 4, which were 93.69 um tall:

.. list-table::
   :header-rows: 1
   :widths: 64 36

   * - Dimension
     - Value
   * - Width, 139.968 + 3 x 150.336 + 2 x 5.184 um at the ends, channels of 10.368 um
     - 601.344 um
   * - Height, 2 x 93.690 + 47.790 + 2 x 5.130 um at the edges
     - 245.430 um

With the 98.28 um partition of run B2, the same derivation gives a height of 254.61 um at the same width.

Outlines
--------

The outlines below are those that 54% partition utilization gives, derived above, and they hold from RTL freeze
on. They are the goal for each level's die area.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Level
     - Die width
     - Die height
     - Die area
   * - ``kvs_bank``
     - 139.968 um
     - 98.280 um
     - 13,756.1 um2
   * - ``kvs``
     - 601.344 um
     - 254.610 um
     - 153,108.2 um2

Measured (run B8, routed): the partition's cells, taps and macros cover 54.5% of its core.

The request, append, APB, clock and test pins lie on the west edge of the spine band and ``rdat_*`` on its east
edge, on M4 and M6. Run R6 placed 409 pins on the west edge and 515 on the east edge. At every second track of
M4 and M6, a 47.79 um edge offers 871 sites (47.79 / 0.096 + 47.79 / 0.128). From run T15 on, the scan ports of
the eight clk chains through ``u_bank2``, ``u_bank3``, ``u_bank6`` and ``u_bank7`` lie on the east edge instead,
391 signal pins west and 531 east, because a chain enters its partition straight from its port (runs T15 and
T16).

Measured (run R6, placed): die 601.344 x 245.430 um, 28,188 spine cells of 4,015 um2, 74% of the die covered
including the partitions, largest channel 10.368 um.

Clock trees
-----------

The ``clk`` tree starts at the west pin, runs a trunk along the middle of the spine band and drops to each
partition's ``clk`` pin, which faces the band. Each partition pin is balanced against the spine's flops with the
partition's own insertion delay from its timing view. The port registers at both ends of the band are held
within 30 ps of their mean clock arrival, because the port budgets count from that mean. The clock-pin slew is
held to 60 ps at the typical corner and the tree is built to meet it at the slow corner. Inside the partition the
tree runs from the north pin down the middle and reaches the macro clock pins near the north end of the macros.
The ``pclk`` tree is local to the APB registers, the bridge's ``pclk`` side and the ``pclk`` chain at the west end.
The four column trees differ in size, because most spine registers stand at the west end and the write registers
in the middle, so buffers before the taps of the earlier columns delay them to the latest (from run T17). The
trunk runs in the middle of the row that holds the clock pin, clear of the grid's via pads on the row boundaries,
and the route stage balances the columns again on the global routes, which foretell the routed clock within a few
ps (from run T27, runs/clock_columns.rst).

Measured at sign-off, SS: the partition's clock reaches its registers after 167.9 ps with 11.9 ps of skew (run
B8), and the top's after 575.3 ps with 48.6 ps of skew among the spine's registers (run T12). The trunk is routed
at the least width on M6 and M7 (runs T10 to T12).


Power grid
==========

The partition grid uses M1 and M2 rails on the cell rows, M5 straps (0.12 um wide, a VDD and VSS pair every
5.4 um) and M6 straps (0.288 um wide, a pair every 5.4 um). The M5 straps cross the macros and connect to their
M4 supply pins. Their offset is the first M5 track at which both straps of a pair keep 0.1 um from every macro
pin end and halo edge, because a strap that only grazes a pin end gets no via. The M6 straps are the partition's
supply pins.

The top joins its M1 and M2 rails straight to M7 straps (0.288 um wide, a pair every 2.7 um) over everything,
because the spine band keeps M4 and M6 for its buses. The M7 straps also drop onto the partitions' M6 pins. Above
them lies an M8 and M9 mesh of 1.6 um straps, each rail every 8 um. The grid is fed at the chip's bumps, one VDD
and one VSS site every 40 um in x and y with the two nets offset by 20 um. Each site is taken as the points where
its rail's M8 and M9 straps cross under a 16 um pad. On the die of run R6 that gives 90 sites and 360 points per
net. The M7 pitch was halved twice, from 10.8 um to 2.7 um, in trial analyses of the placed top (runs R1 to R6),
because the drop was local under the free-list logic, where the rails ran up to 5.4 um to the next M7 stack.
Wider M7 straps closed M4 and M6 tracks under the via stacks and cost 46 ps on the write bus.

The static IR limit is 3% per rail. Because the drops of the two levels add, the partition gets 1% (7 mV at the
typical 0.7 V) from its M6 pins inward, and the top gets 2% (14 mV) from the bumps to the partition pins.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Current estimate at 0.7 V
     - Value
   * - One macro, 4 mW added to the model's own clock power of about 2.9 mW, all counted as accessed
     - 6.9 mW
   * - One partition, four macros and about 12 mW of cells
     - 40 mW, 57 mA
   * - Whole block, eight partitions and about 20 mW of spine
     - 340 mW, 0.49 A, about 5 mA per bump
   * - M2 rail between two M5 straps 5.4 um apart, under densely placed cells (12 mW over 3,000 um2 of cells and
       0.54 um of row per rail give 3.1 uA/um, and M1 and M2 together give 28 ohm/um)
     - 0.3 mV

Counting every macro as accessed makes the figure pessimistic. The cell power is an estimate until the workload
run gives the activity.

Measured at sign-off with the workload's activity: the partition draws 29.1 mW and drops 0.34% (run B8), and the
whole block draws 245.5 mW and drops 1.33% from the bumps (run T12). Both rest on the SRAM model's estimate.


Timing budgets
==============

The usable period is 943 - 28 = 915 ps. Every port meets a register at the die edge, and every partition input
and output is registered at its pins.

.. list-table::
   :header-rows: 1
   :widths: 40 24 36

   * - Path
     - Budget
     - Derivation
   * - ``rdat_*`` register to pin
     - 302 ps
     - 943 - 613 - 28
   * - ``rreq_*`` pin to register
     - 538 ps
     - 943 - 377 - 28
   * - ``wr_*`` pin to register, ``wr_ready`` register to pin
     - 443 ps
     - 943 - 472 - 28
   * - ``rreq_credit`` register to pin
     - 491 ps
     - 943 - 424 - 28
   * - APB ports
     - 6,972 ps
     - 10,000 - 3,000 - 28
   * - Partition pin to register, read command, write valid and half, credit register to pin
     - 302 ps
     - 943 x 35% - 28
   * - Partition pin to register, write row and data
     - 236 ps
     - 943 x 28% - 28
   * - Partition register to pin, read data
     - 170 ps
     - 943 x 21% - 28
   * - Outside the partition, pin to pin of two registers
     - 613, 679 and 745 ps
     - 943 x 65%, 72% and 79%

The partition shares are those of the budget revision below. The first plan gave every partition port 65%
outside. The top's flow holds the spine to these shares: its synthesis, placement and setup repair time the
partition by a budget view, the slow view with each pin's setup or clock-to-output time moved by the pin's slack
at the partition's own budgets (from run T13). A slack at a partition pin of the top is then the spare time that
flat timing reports for that pin. The least outside delays of the partition's constraints (25 ps on the read
command, 35 ps on the write beats, 0 on the reset, credits and scan pins, -10 ps on the read data) bind the spine
in the same way: its hold repair at SS and FF times each partition by a hold budget view, whose hold and least
clock-to-output times are moved by each pin's hold slack at those budgets (from run T27). Flat timing fails where
a group's setup spare at SS or its hold spare at SS or FF is negative.

Return path
-----------

The longest path of the block runs from the output register of ``u_bank0`` or ``u_bank4`` across the spine to the
east return register, about 560 um, in one cycle.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Part, slow corner
     - Estimate
   * - Partition output register and its pin
     - 120 ps
   * - Column OR and the OR stages of the three columns to the east
     - 120 ps
   * - 560 um of M6 in six segments, each a ``BUFx4f_ASAP7_75t_R`` at 23 fF (65 ps) and 100 um of wire
       (0.38 x 1.19 kohm x 17.6 fF = 8 ps)
     - 440 ps
   * - Setup of the return register
     - 30 ps
   * - Total against 915 ps
     - 710 ps

About 590 ps of this lies outside the partition, against the first outside share of 613 ps. If placed timing
misses, a return station at the middle of the band is added for every bank alike, within the latency limit.

Measured (run R6, placed, SS, ideal clocks): the worst return path starts at ``u_bank4/rd_valid`` (122 ps clock
to output in the partition's placed view, which holds no insertion delay), passes the select buffers (88 ps) and
the column chain of one AO32 and three AO221 gates with six repeaters over about 560 um (588 ps), and reaches
``u_return_mux.rdat_data[300]`` at 798.5 ps against 890.0 ps required. Its slack is +91.6 ps, so no station is
needed.

The flat timing of the first routed pass found ``u_bank0/rd_valid`` to ``u_return_mux.rdat_data`` the worst path
of the design (+8.4 ps at SS), because each ``rd_valid`` qualified its partition's 512 data bits. A partition holds
``rd_data`` at zero while ``rd_valid`` is low, so the column merge is now a plain OR, and an assertion in the return
mux checks that each partition's data are zero while its ``rd_valid`` is low.

SRAM path
---------

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Part, slow corner
     - Estimate
   * - Macro clock to output, 218 ps in its typical view plus the 10% derate
     - 240 ps
   * - Forwarding mux with the select registered at E4
     - 40 ps
   * - Wire from the read pins to the output register at the north end, up to about 95 um with two buffers
     - 100 ps
   * - Setup of the output register
     - 30 ps
   * - Total against 915 ps
     - 410 ps

The macro's slow-corner delay is not modelled, so this slack is an estimate. The address side from the pin
register through the row compare and the port arbitration to the macro needs 50 ps of setup and 50 ps of hold.

Measured (run B2, placed, SS, ideal clocks): the partition's worst path is on the address side, from the write
buffer's read pointer through 13 stages to ``u_sram3``'s ``ce_in``, arriving at 768.7 ps against 865.0 ps.

Budget revision
---------------

The partition's port budgets were revised once, from the flat timing of the first routed pass (partition run
B6, top run T9, func mode). For each port group the table gives the worst flat slack over the eight instances,
the slack of the partition alone at its first budget of 65% on the same pins, and the spare. The spare is the
least difference of the two over pins and instances. A positive spare is time that the spine leaves unused
within its share, and a negative one is time that the spine takes from the partition's share. In hold, the
spare is the least delay that the spine gives a path above the budget's minimum of 0.

.. list-table::
   :header-rows: 1
   :widths: 16 20 14 12 18 10 10

   * - Group
     - Flat setup, SS (worst pin)
     - Alone setup at 65%
     - Spare setup
     - Flat hold, FF (worst pin)
     - Alone hold
     - Spare hold
   * - ``rc_*``
     - +550.3 ps (``u_bank2/rc_row[6]``)
     - +132.3 ps
     - +413.4 ps
     - +71.2 ps (``u_bank4/rc_row[5]``)
     - +15.0 ps
     - +52.7 ps
   * - ``wc_*``
     - +21.5 ps (``u_bank3/wc_data[220]``)
     - +37.7 ps
     - -87.3 ps
     - +90.6 ps (``u_bank0/wc_data[5]``)
     - +14.7 ps
     - +75.9 ps
   * - ``wc_credit``
     - +207.6 ps (``u_bank3/wc_credit[1]``)
     - +158.2 ps
     - +44.0 ps
     - +55.3 ps (``u_bank1/wc_credit[0]``)
     - +51.3 ps
     - +2.4 ps
   * - ``rd_*``
     - +8.4 ps (``u_bank0/rd_valid``)
     - +142.1 ps
     - -159.4 ps
     - +38.0 ps (``u_bank3/rd_data[200]``)
     - +44.3 ps
     - -10.0 ps

Every path met flat, but the write and read groups used more than the spine's 35%, and no single share fitted a
whole group. Within ``wc_*`` the write data need 74.3% outside (700.2 ps to ``u_bank7/wc_data[173]``) while
``wc_valid`` leaves the partition room only up to 69.0%. Within ``rd_*``, ``rd_valid`` needed 81.9% because it
qualified 512 data bits in the return mux, and ``rd_data`` needs 79.5% (749.4 ps from ``u_bank0/rd_data[264]``)
while the partition allows up to 80.1%. The revision therefore splits the groups by the spine's wiring:

.. list-table::
   :header-rows: 1
   :widths: 26 26 24 24

   * - Ports
     - Outside share (setup)
     - Least outside delay (hold)
     - Reason
   * - ``rc_valid``, ``rc_row``
     - 65%, unchanged
     - 25 ps, was 0
     - Half of the least flat delay of 52.7 ps
   * - ``wc_valid``, ``wc_half``
     - 65%, unchanged
     - 35 ps, was 0
     - Half of the group's least flat delay of 75.9 ps
   * - ``wc_row``, ``wc_data``
     - 72%, was 65%
     - 35 ps, was 0
     - 256 data bits cross the spine to every partition
   * - ``wc_credit``
     - 65%, unchanged
     - 0
     - Spare of +44.0 ps and +2.4 ps
   * - ``rd_valid``, ``rd_data``
     - 79%, was 65%
     - -10 ps, was 0
     - The return crosses the spine to the east edge, and the spine captures up to 10 ps after the
       partition launches

The raised least delays let the partition drop hold buffers ahead of its input registers, which returns setup
time to the write data. The return mux no longer qualifies the data with ``rd_valid`` (section Return path), so
one share serves ``rd_valid`` and ``rd_data``. The shares are set in ``constraints/kvs_bank.func.sdc`` and
``constraints/kvs_bank.shift.sdc`` and held by the port entries of ``signoff/kvs_bank.toml``. Both levels are
rebuilt and signed off on this revision, and it is the only one.


Cell budgets
============

.. list-table::
   :header-rows: 1
   :widths: 16 20 14 25 25

   * - Level
     - Plan
     - Limit
     - Synthesized
     - Placed
   * - ``kvs_bank``
     - 20,000 at depth 4
     - 40,000
     - 7,178 at depth 6 (B2)
     - 8,444 (B2)
   * - Spine
     - 16,000
     - 32,000
     - 18,994, of which 3,734 flops (R6)
     - 28,188 (R6)
   * - Unique
     - 36,000
     -
     - 26,172
     - 36,632
   * - All
     - 176,000
     -
     - 76,418
     - 95,740

The measured counts replace the estimates. A partition is about 7,200 synthesized and 8,400 placed cells, about
40% of the estimate, and the whole block about 96,000 placed cells. Placed counts leave out tap and end cells.

SLVT cells are at most 28% at each level, and LVT is unrestricted.

Measured: the SLVT share is 0% at both levels, because synthesis and placement use only LVT and RVT cells. LVT
cells are 10.3% of the partition (run B2) and 42.9% of the spine (run R1).


Verification
============

The testbench is written from *Sohar-KVS interface* by a different author than the RTL's and checks every beat
against a transaction-level reference model. Each run is selected with ``+test=NAME``.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - What it drives and checks
   * - ``workload``
     - Reads streaming from filled sequences with appends at one beat in four to other banks. It gives the
       throughput figure and the window of activity for power.
   * - ``latency``
     - First-beat latency of uncontended requests, of a read right after an append and of an error-only request
   * - ``page_cross``
     - Back-to-back appends and fills across page boundaries, with every stall cycle counted
   * - ``ordering``
     - Requests at, before and after a token's last beat, appends into a bank read without a break, requests
       behind long requests, a fill read at its last beat
   * - ``errors``
     - Every drop cause and the reads of the dropped tokens, reads past token 63, all pages used and then
       released, a request at a full queue, the interrupt enables
   * - ``release``
     - Release, reallocation and reuse, release with half a token accepted, behind queued reads, swept across
       page-opening appends, and held by reads while the next transfer's first beat waits in the skid buffer
       behind a stalled append
   * - ``apb``
     - Every register, its wait states and each ``pslverr`` case
   * - ``resets``
     - A start from a random state, each reset alone and both together at the 50 ns minimum, in mid-traffic,
       accesses in the first cycle after each reset, and the initial credits
   * - ``reset_sweep``
     - A core or APB reset edge at each core cycle of an access that crosses the clock bridge
   * - ``findings``
     - Every model counterexample, printed as PIPE-1 to PIPE-4 and M-1 to M-6
   * - ``random``
     - Random appends, fills, reads, broken transfers, releases and register accesses, with seeds 1 and 2

Every run also holds the RTL assertions that free and mapped pages add up to 64, that a quiet bank has all its
credits back after 16 cycles and that a write beat waits at most 4 cycles. Every run also fails when ``wr_ready`` or ``pready`` is 1, or a transfer
completes, at an edge where its domain's reset is asserted, and when ``rdat_last``, ``rdat_error`` or ``rdat_data``
is not 0 in a cycle without ``rdat_valid``. The partition bench drives ``kvs_bank`` alone for the write buffer's
forwarding order, which the top's ports cannot show.

Measured: all twelve runs pass, ``random`` counting once per seed, and so do the partition bench's nine runs. The
runs print these figures, which the top's sign-off bounds:

.. list-table::
   :header-rows: 1
   :widths: 40 16 22 22

   * - Line
     - Run
     - Bound
     - Measured
   * - ``FIGURE read_latency_cycles N``
     - ``latency``
     - at most 9
     - 7
   * - ``FIGURE read_beats_per_1024 N``
     - ``workload``
     - at least 992
     - 1024
   * - ``FIGURE page_cross_stall_cycles N``
     - ``page_cross``
     - 0
     - 0

The project's own scripts cover scan shift through every chain, a four-state simulation in which no control
output is unknown after reset, flat timing across both levels, and the floorplan and scan targets above.

RTL freeze
----------

The RTL under ``rtl/`` is frozen at commit 90148f3, the last change that the first full pass at both levels called
for (the return mux merges the partitions' data by OR alone). From that commit on, CI also runs the line and branch
coverage of both levels, and the outlines in section Outlines are the die-area goal of each level. A later change
of function is made as an ECO on the frozen design.

Measured at freeze: coverage 100% of lines and 99.2% of branches at the top, 100% and 100% in the partition.
The mutant analysis catches 30 of 30 drawn mutants at the top, with 20 of 20 control mutants, and 30 of 30 with
20 of 20 in the partition.

One change of the frozen RTL followed, with no change of function. The reset synchronizer wrapper
``kvs_reset_sync`` instantiates its test-mode bypass as kit cells (an inverter and an AO22), because synthesis
had merged the bypass with the second stage into a gate whose consensus term passed the raw reset in the
functional mode, and the crossings check could not verify the resets (record *Top: the reset crossing verified
(T14)*). The partition's design bench is its own bench from then on, so that a release counts it.

Release 1.0
-----------

Release 1.0 is commit 092597a, the RTL of the freeze with the reset bypass as kit cells, the layouts of
partition run B8 and top run T17, and the scripts that check them. Its release run is S4 (runs/release.rst): a
clean checkout of the commit with an empty build folder, on 8 cores.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - ``make signoff``: layouts of both levels, sign-off of each, the project's own scripts
     - SIGNOFF PASS for ``kvs_bank`` (29 checks) and ``kvs`` (30 checks); own scripts PASS
     - 3,874 s (layouts 293 s, ``kvs_bank`` 348 s, ``kvs`` 2,008 s, own scripts 1,225 s)
   * - ``make handoff``
     - views and manifest written; abstract checks and flat timing PASS; top Liberty compared with routed timing
     - 709 s
   * - ``signoff run signoff/kvs_bank.toml --release``
     - SIGNOFF PASS, 29 checks, nothing open
     - 386 s
   * - ``signoff run signoff/kvs.toml --release``
     - SIGNOFF PASS, 30 checks, nothing open
     - 2,061 s

At the release, the benches that count give 100% of lines and branches in the partition and 100% of lines and
99.6% of branches at the top. The mutant analysis catches 30 of 30 drawn mutants and 20 of 20 control mutants in
the partition, and 29 of 30 and 20 of 20 at the top, whose survivor cannot be caught (README, weaknesses). The
layouts that S4 rebuilt are those of runs B8 and T17, bit for bit.

Release 1.1
-----------

Release 1.1 is commit 068104f, the same RTL, with the layouts of partition run B9 and top run T27. It holds
the spine to the least-delay side of the partition budgets as well as the latest side, balances the routed clock
columns, reads the partition's wires before its constraints and compares the hand-off views on their hold side.
Its release run is S5 (runs/release.rst), a clean checkout of the commit with an empty build folder, on 8 cores.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - ``make signoff``: layouts of both levels, sign-off of each, the project's own scripts
     - SIGNOFF PASS for ``kvs_bank`` (29 checks) and ``kvs`` (30 checks); own scripts PASS
     - 3,953 s (layouts 313 s, ``kvs_bank`` 342 s, ``kvs`` 2,033 s, own scripts 1,265 s)
   * - ``make handoff``
     - views and manifest written; abstract checks, Liberty comparison of both levels and flat timing PASS
     - 847 s
   * - ``signoff run signoff/kvs_bank.toml --release``
     - SIGNOFF PASS, 29 checks, nothing open
     - 375 s
   * - ``signoff run signoff/kvs.toml --release``
     - SIGNOFF PASS, 30 checks, nothing open
     - 2,047 s

At the release the benches that count give 100% of lines and branches in the partition and 100% of lines and
99.6% of branches at the top. The mutant analysis catches 30 of 30 drawn and 20 of 20 control mutants in the
partition, and 29 of 30 and 20 of 20 at the top, whose survivor ``make mutant-proof`` proves equivalent.
The layouts that S5 rebuilt are those of runs B9 and T27, bit for bit.

Revision 2 of the register map, by ECO
--------------------------------------

Revision 2 adds ``ERROR_BEAT`` (``ERROR`` bit 5, set by every read beat sent with ``rdat_error`` = 1), bit 5 of
``IRQ_ENABLE`` and ``ID`` 0x4B56_5302 (*Sohar-KVS interface*, sections Error beats and Register map revisions).
Release 1.1 stays the frozen design: ``rtl/``, ``tb/``, ``model/`` and the flow scripts of release 1.1 are
unchanged, and make still rebuilds its layouts bit for bit. The change is two patches in ``eco/``, the model and
testbench first and the RTL second, which make applies to a copy in ``build/eco/src``.

The RTL change widens ``ERROR_WIDTH`` to 6 and takes ``error_event[5]`` from the ``rdat_error`` register. That
register stands 512 um east of the ``ERROR`` flags in T27, less than the 600 um that the read data crosses in one
cycle, so no register stage is added, and the bit is set at the ``clk`` edge at which the beat is sampled. The
change adds one flop on ``clk`` (``ERROR[5]``) and four on ``pclk`` (``IRQ_ENABLE[5]``, the two synchronizer
stages of the error copy's bit 5 and the bridge's held data bit 5), and changes the next state of ``irq`` and of
``rdata_reg`` bits 0, 1 and 5.

The revision 2 bench keeps the twelve runs. ``errors`` gains a directed case for each case of design review row
RM2: data beats and error beats, ``irq`` with and without bit 5 enabled, the delay of the ``pclk`` copy with the
beat swept over 32 ``clk`` phases, clearing writes swept over 160 cycles against error bursts, an APB reset alone
and a core reset alone with beats in flight. ``apb`` checks ``ID`` and that ``IRQ_ENABLE`` holds bits 5:0. The
random runs check bit 5 against the model. Because the clearing edge cannot be seen at the ports, the bench takes
bit 5 either way for an error beat between the first cycle of the write and 3 ``pclk`` cycles before its end.

The layout is an ECO on the routed top of release 1.1 (T27 on B9), described step by step in *Sohar-KVS
integration notes*, section Changing the released top, with its runs in the record *Top ECO: revision 2 of the
register map on release 1.1 (E1 to E7)*. The same ECO puts 8 clusters of 36 spare cells into the spine band.

Measured on E7 (the flow's own timing and the whole sign-off of ``kvs_eco``):

.. list-table::
   :header-rows: 1

   * - Figure
     - T27 (release 1.1)
     - E7 (revision 2)
   * - Cells added, removed, resized, moved (sign-off ``[frozen]``)
     - 
     - 337 added (41 of the change, 8 buffers, 288 spares), 15 removed, 0 resized, 0 moved
   * - Nets rerouted (sign-off ``[frozen]``)
     - 
     - 132, the nets that the change touches, 15 of them removed
   * - Setup and hold at SS, flow timing
     - +19.2 ps, +63.3 ps
     - +19.2 ps, +60.9 ps
   * - Hold at FF, flow timing
     - +27.4 ps
     - +27.5 ps
   * - Partition clock pins at SS, flow timing
     - 433.2 to 440.9 ps (7.7 ps)
     - 433.2 to 440.9 ps (7.7 ps)
   * - Error beat to ``ERROR[5]``, slack at SS
     - 
     - +239.0 ps
   * - Sign-off setup and hold
     - +24.9 ps, +23.4 ps
     - +23.6 ps, +23.2 ps

Release 1.2
-----------

Release 1.2 is commit 5769b1e: revision 2 of the register map and the spare cells of the spine, with the layouts of
partition run B9 and top run E7, the ECO on T27. Its release run is S6 (*Releases 1.0 to 1.4: the release runs*), a
clean checkout of the commit with an empty build folder, on 8 cores.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - ``make signoff``: layouts of both levels and the ECO, sign-off of each configuration, the project's own
       scripts on both tops
     - SIGNOFF PASS for ``kvs_bank`` (29 checks), ``kvs`` (30 checks) and ``kvs_eco`` (31 checks); own scripts
       PASS
     - 5,654 s (layouts 527 s, ``kvs_bank`` 289 s, ``kvs`` 1,553 s, ``kvs_eco`` 1,601 s, own
       scripts 1,676 s)
   * - ``make handoff``
     - views of B9 and E7 and manifest written; abstract checks, Liberty comparison of both levels and flat timing
       PASS
     - 621 s
   * - ``signoff run signoff/kvs_bank.toml --release``
     - SIGNOFF PASS, 29 checks, nothing open
     - 303 s
   * - ``signoff run signoff/kvs.toml --release``
     - SIGNOFF PASS, 30 checks, nothing open
     - 1,453 s
   * - ``signoff run signoff/kvs_eco.toml --release``
     - SIGNOFF PASS, 31 checks, nothing open
     - 1,446 s

The layouts that S6 rebuilt are those of runs B9, T27 and E7, bit for bit.

Spare cells in the partition, by ECO
------------------------------------

Release 1.2 has spare cells in the spine only, so a fix inside ``kvs_bank`` would reopen the partition's layout,
its views and the flat timing of all eight instances. Release 1.3 adds five clusters of spare cells to the routed
partition B9 by ECO, and hands the spared partition over with the released top E7. The partition's RTL, function,
ports, pins and budgets do not change, and neither do the scripts that build B9, T27 and E7.

The set is sized from four changes of the partition's control logic that end at its outputs, each written as a
patch in ``bank_eco/sizing/`` and never applied to a released layout. ``make bank-spare-sizing`` synthesizes each
patched copy onto the spare cell types alone and cuts the new cones at the nets of B9, as the spine's sizing does.

.. list-table::
   :header-rows: 1

   * - Case
     - Change
     - Reaches
     - Cells to copy
   * - ``pair_order``
     - a drain is paired only in beat order
     - ``rd_data``, ``wc_credit``
     - 88 gates
   * - ``initial_credits``
     - after reset the bank returns its depth as credits, two a cycle
     - ``wc_credit``
     - 8 gates, 2 flops
   * - ``forward_order``
     - forwarding matches ranked by age from the write pointer
     - ``rd_data``
     - 104 gates
   * - ``partner_wait``
     - a lone half 0 at the head waits one idle cycle for its half 1, in a new state bit
     - ``rd_data``, ``wc_credit``
     - 169 gates, 1 flop

A status flop that nothing reads is no sizing case, since synthesis sweeps it and the frozen pins give it no
output. The count is an upper bound for a change made by hand, because the method copies each changed register's
whole cone back to nets whose function B9 keeps. The largest count of each type over the four cases is 42 INVx1,
28 NAND2x1, 31 NOR2x1, 25 AOI21x1, 15 OAI21x1, 12 AOI22x1, 26 OAI22x1 and 2 flops (181 cells). Each cluster holds
2 scan flops, a clock gate, 10 INVx1, 7 NAND2x1, 7 NOR2x1, 6 AOI21x1, 4 OAI21x1, 3 AOI22x1, 6 OAI22x1, an AO22x1 for
the 2:1 mux that the kit lacks, 2 BUFx2 and its tie cell, 50 cells. The five clusters hold every type of the
largest case with at least 13% margin (NOR2x1, 35 against 31), and their 250 cells are 2.5% of the 9,947 logic
cells of B9, above the floor of 1%. They take 27.3 um2, which raises the partition's utilization from 54.30% to
about 54.5% against the target of 54% +/- 3 points.

The reach of a cluster follows from the least output capacitance limit of the spare gates, 23 fF for AOI21x1 at
SS. At 0.167 fF per um of signal wire, half that limit is 69 um of wire, so every logic cell must lie within 60 um
(10 fF) of a cluster's centre, and a metal-only fix then needs no repeater. The clusters stand where the
partition's logic is:

.. list-table::
   :header-rows: 1

   * - Cluster
     - Planned centre (um)
     - Logic nearest to it
   * - 0
     - 35.3, 58.0
     - the write buffer entries in the west channel
   * - 1
     - 104.7, 58.0
     - the write buffer entries in the east channel
   * - 2
     - 25.0, 87.5
     - the west end of the band above the SRAMs: the read register
   * - 3
     - 70.0, 90.0
     - the middle of the band: the pointers, the credit count, the command register and the forwarding select
   * - 4
     - 115.0, 87.5
     - the east end of the band: the read register

With these centres the farthest logic cell lies about 46 um from its nearest cluster. Every spare keeps 3 um from
the port buffers at the north edge and 4 um from the SRAMs, outside their 2 um halos, so the middle cluster has
the 3 um of band between those clearances. A centre that has too little free room moves by one 10 um window at a
time, at most 20 um, to a window that has three times the cluster's area free of cells, of the start's M1 and M2
wires, of the via columns under the M5 straps of the grid and of those clearances.

The ECO stage (``make bank-spares-layout``) starts from B9 as make rebuilds it and checks the SHA-256 of its DEF,
netlist and synthesis. It takes out the fill, creates each cluster with every input on its own tie cell, and places
the spares with every start cell locked and the row stretches under the start's M1 and M2 wires, the via columns and
the clearances blocked. It routes the five tie nets with every other wire held, as the spine's ECO did, fills the
rows again and fails if a start cell moved, turned or changed type or a start net's wiring differs. It then times
the spared partition and B9 at SS and FF in both modes and fails if an input's setup or hold arc, an output's latest
or least arrival, the worst internal setup or hold path or a register's clock arrival moves by more than 0.5 ps. An
input's arc is its required time less its arrival at the port, and the port paths are timed without clock
reconvergence pessimism, so that the comparison leaves out the register that the port budgets take as their
reference. The constraints take the register nearest the mean clock arrival, and a change of a hundredth of a ps in
that mean, as the tie wires' coupling to the clock nets gives, can choose another register, whose common clock path
with the port's register differs by several ps. The views of the spared partition must have B9's pins and
obstructions and arcs within 0.5 ps of B9's at SS, TT and FF.

The spare flops have their clock pins tied low and stay outside the four chains, as in the spine, so the
partition's clock tree, chains and hold figures stay those of B9. Every instance carries the spares, mirrored or
not, so the flat cell count rises by 2,000. The spared partition is signed off as ``kvs_bank_spares``, with a
``[frozen]`` table against B9, and E7 with it as ``kvs_eco_spares``, whose DEF and netlist are E7's, checked
against the sums of run S6. ``kvs_bank``, ``kvs`` and ``kvs_eco`` stay releases 1.1 and 1.2 as they were.

Release 1.3
-----------

Release 1.3 is commit e0119cc: the spare cells of the partition, with the layouts of partition run P4, the ECO on
B9, and top run E7 of release 1.2, merged with P4's GDS and timed with its views. Its release run is S7 (*Releases
1.0 to 1.4: the release runs*), a clean checkout of the commit with an empty build folder.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - ``make signoff``: layouts of both levels, the top's ECO and the partition's spare ECO, sign-off of each of
       the five configurations, the project's own scripts on the three releases' pairs
     - SIGNOFF PASS for ``kvs_bank`` (29 checks), ``kvs`` (30), ``kvs_eco`` (31), ``kvs_bank_spares`` (30) and
       ``kvs_eco_spares`` (31); own scripts PASS
     - about 8,770 s on 8 cores (layouts 766 s, sign-off 6,605 s, own scripts about 1,400 s)
   * - ``make handoff``
     - views of P4 and of E7 with P4 and manifest written; abstract checks, Liberty comparison of both levels and
       flat timing PASS
     - 817 s
   * - ``signoff run signoff/NAME.toml --release`` on the five configurations, on 12 cores
     - SIGNOFF PASS on all five (``kvs_bank_spares`` 30, ``kvs_eco_spares`` 31, ``kvs_bank`` 29, ``kvs`` 30,
       ``kvs_eco`` 31 checks), nothing open
     - 4,563 s, one after the other

The layouts that S7 rebuilt are those of runs B9, T27, E7 and P4, bit for bit.

Revision 3 of the register map, in metal only
---------------------------------------------

Revision 3 adds ``RELEASE_DONE``, bit 6 of ``ERROR`` (*Sohar-KVS interface*, section Release done), so that
software need not poll ``STATUS``. Release 1.4 makes it on the released top E7, with the spared partition P4, in
metal only: every cell of E7, fill included, keeps its type, name and place, and only connections and wires
change. The RTL and testbench change is a pair of patches in ``eco/`` (``rev3_bench.patch``, then
``rev3_rtl.patch``) that make applies after revision 2's to a copy in ``build/rev3/src``. The RTL patch ORs the
bridge's ``release_valid`` into bit 6 of the error events and clears the bit when the core accepts a write to
``RELEASE``. It widens the error copy, ``IRQ_ENABLE`` and the held write data by one bit, which gives five new flops:
``error_flags[6]`` on ``clk``, and ``held_data[6]``, ``irq_enable[6]`` and the two synchronizer stages of the
copy's bit 6 on ``pclk``.

Sizing
~~~~~~

``make rev3-synth`` synthesizes the revision 3 copy twice, by the top's own script (the netlist that sign-off
compares with) and onto the spine's spare types alone (``ECO_SPARE_TYPES``), as the spine's sizing target does.
The stage then compares the second netlist with E7's own netlist, register by register, with ``scan_en`` and
``test_mode`` held at 0 and the scan outputs left out, and proves with the solver that 8,179 of the 8,180 shared
endpoints keep their cones. Three registers change (``irq``, ``rdata_reg[0]``, whose ``ID`` bit changes, and
``rdata_reg[6]``), five are new, and the new cones end at 162 nets that E7 already has. The cones take 44 gates:
4 AOI21x1, 1 AOI22x1, 1 INVx1, 12 NAND2x1, 15 NOR2x1, 5 OAI21x1 and 6 OAI22x1. Five of those gates are the
complement of a net that E7 already has, so each is replaced by an inverter of that net, which drops six gates
more. The change then takes 38 gates (4 AOI21x1, 1 AOI22x1, 6 INVx1, 7 NAND2x1, 10 NOR2x1, 4 OAI21x1 and 6 OAI22x1)
and 5 flops.

The first count did not fit the two clusters beside the bridge, which hold 10 NAND2x1 and 12 NOR2x1, and the
next cluster east lies about 115 um from the bridge's logic. With five gates there, their wires crossed the clock
trunks of the band, and four rounds of routing left six of them closer to a clock net than its rule (run M1 of
*Metal-only change: revision 3 of the register map on E7*). The inverters, and a spare of another type where it
lies nearer (a NAND2x1 as an OAI21x1 with its A inputs joined, a NOR2x1 as an AOI22x1 with both pairs joined, an
inverter as a NAND2x1 with both inputs joined, each counted as 20 um of wire), keep the whole change in clusters 0
and 1, so no long net crosses the band.

Assignment
~~~~~~~~~~

Each gate and flop takes the free spare that can hold it nearest to the centre of the pins that its nets reach,
shortest pairs first. Moves and swaps follow while they shorten the wire. Each net also counts 20 um for every fF
by which its estimated load passes 15 fF (0.25 fF a um of wire, 0.6 fF a pin), so that the nets of x1 gates stay
within one cluster where they can: an x1 gate reaches the slew limit of 320 ps at SS near 18 fF.

Taps keep the change's wire off weak drivers. The change's loads on a start net take the output of a spare buffer
of their own where the net's driver, smaller than x4, has less than 150 ps of setup slack at SS in E7: without
it, the wire and pins that the change hung on the decode of the bridge's held command took the crossing from that
command into ``clk`` from +103.7 ps to -136.0 ps (run M2). ``pwdata[6]``, which E7 left unread and unbuffered, gets
a buffer too. Then up to three trials of the whole change, each routed and timed at SS with the taps of the trials
before it, find the nets that it takes past the slew limit, and each gets a tap as well. In M13 the first trial
found none, so the two taps are those of ``pwdata[6]`` and ``_08622_`` (21.9 ps of slack). The assignment, from the
report of the stage (``bridge`` is ``u_apb_bridge``, ``regs`` is ``u_apb_regs``):

========== ======= ======= ================ ==================================== ============
Spare      Type    Cluster Takes            In the cone of                       Place (um)  
========== ======= ======= ================ ==================================== ============
spare_0_0  SDFHx1  0       register         bridge.held_data[6]                  46.2, 135.4
spare_0_1  SDFHx1  0       register         regs.u_error_sync.stage1[6]          42.0, 134.6
spare_0_2  SDFHx1  0       register         regs.irq_enable[6]                   43.3, 134.6
spare_0_7  INVx1   0       INVx1            regs.irq_enable[6]                   38.2, 135.1
spare_0_8  INVx1   0       INVx1            bridge.held_data[6]                  38.4, 135.1
spare_0_10 NAND2x1 0       NAND2x1          regs.irq_enable[6]                   40.9, 135.4
spare_0_11 NAND2x1 0       NAND2x1          regs.irq_enable[6]                   41.1, 135.1
spare_0_12 NAND2x1 0       NAND2x1          regs.rdata_reg[0], regs.rdata_reg[6] 41.5, 135.1
spare_0_13 NAND2x1 0       NAND2x1          regs.rdata_reg[6]                    41.8, 135.1
spare_0_14 NAND2x1 0       NAND2x1          regs.irq_enable[6]                   42.1, 135.1
spare_0_15 NOR2x1  0       NOR2x1           regs.rdata_reg[6]                    42.4, 135.1
spare_0_16 NOR2x1  0       NOR2x1           regs.rdata_reg[0]                    42.8, 135.1
spare_0_17 NOR2x1  0       NOR2x1           regs.irq_enable[6]                   41.3, 135.4
spare_0_18 NOR2x1  0       NOR2x1           regs.irq                             43.1, 135.1
spare_0_19 NOR2x1  0       NOR2x1           regs.u_error_sync.stage1[6]          43.4, 135.1
spare_0_20 NOR2x1  0       NOR2x1           regs.rdata_reg[0]                    41.6, 135.4
spare_0_21 AOI21x1 0       AOI21x1          regs.rdata_reg[0]                    42.0, 135.4
spare_0_22 AOI21x1 0       AOI21x1          regs.irq                             42.4, 135.4
spare_0_23 OAI21x1 0       OAI21x1          regs.rdata_reg[0]                    42.8, 135.4
spare_0_24 OAI21x1 0       OAI21x1          regs.irq_enable[6]                   43.3, 135.4
spare_0_25 OAI21x1 0       OAI21x1          regs.rdata_reg[6]                    43.7, 135.4
spare_0_26 OAI21x1 0       NAND2x1 as OAI21 regs.rdata_reg[0], regs.rdata_reg[6] 43.8, 135.1
spare_0_27 AOI22x1 0       NOR2x1 as AOI22  regs.u_error_sync.data_out[6]        44.8, 135.1
spare_0_28 AOI22x1 0       AOI22x1          regs.rdata_reg[0]                    44.2, 135.4
spare_0_29 OAI22x1 0       OAI22x1          regs.rdata_reg[0]                    45.3, 135.1
spare_0_30 OAI22x1 0       OAI22x1          regs.irq                             44.7, 135.4
spare_0_31 OAI22x1 0       OAI22x1          bridge.held_data[6]                  45.3, 135.4
spare_0_33 BUFx2   0       buffer           tap of pwdata[6]                     40.6, 135.1
spare_1_0  SDFHx1  1       register         regs.u_error_sync.data_out[6]        99.6, 142.7
spare_1_1  SDFHx1  1       register         bridge.error_flags[6]                102.1, 140.3
spare_1_4  INVx1   1       INVx1            bridge.error_flags[6]                113.7, 138.9
spare_1_9  INVx1   1       INVx1            regs.rdata_reg[6]                    115.5, 136.2
spare_1_11 NAND2x1 1       INVx1 as NAND2   bridge.error_flags[6]                101.0, 138.4
spare_1_13 NAND2x1 1       INVx1 as NAND2   regs.rdata_reg[6]                    100.5, 136.8
spare_1_14 NAND2x1 1       NAND2x1          regs.rdata_reg[6]                    100.8, 136.8
spare_1_19 NOR2x1  1       NOR2x1           bridge.error_flags[6]                100.8, 140.3
spare_1_21 AOI21x1 1       AOI21x1          regs.rdata_reg[6]                    99.1, 140.3
spare_1_22 AOI21x1 1       AOI21x1          bridge.error_flags[6]                99.3, 113.5
spare_1_23 OAI21x1 1       OAI21x1          bridge.error_flags[6]                99.6, 140.3
spare_1_27 AOI22x1 1       NOR2x1 as AOI22  regs.irq                             101.6, 144.0
spare_1_28 AOI22x1 1       NOR2x1 as AOI22  regs.irq                             102.2, 144.0
spare_1_29 OAI22x1 1       OAI22x1          regs.irq                             102.1, 113.5
spare_1_30 OAI22x1 1       OAI22x1          regs.irq                             99.0, 114.1
spare_1_31 OAI22x1 1       OAI22x1          regs.rdata_reg[6]                    128.8, 135.9
spare_1_34 BUFx2   1       buffer           tap of _08622_                       100.5, 140.3
========== ======= ======= ================ ==================================== ============

The new flops take the clock leaf net of a chained register of their own clock whose output drives the next scan
input directly, chosen nearest to the flop counted with that scan input, and follow that register in its chain:
``error_flags[6]`` after ``u_seq_state.committed_length[5]`` on a ``clk`` leaf, ``held_data[6]``,
``irq_enable[6]`` and the first synchronizer stage after ``u_apb_regs.rdata_reg[10]`` on ``pclk``, and the second
stage after ``u_apb_bridge.access_rdata[0]``. No chain ends on a synchronizer's first stage. The change's 85 nets
reach 29 um at the median and 77 um at most (the half perimeter of a net's pins), the longest being a net of the
``irq`` cone between the two clusters. Cluster 0 keeps 7 spares and cluster 1 keeps 18, and clusters 2 to 7 keep
their 35 each:

.. list-table::
   :header-rows: 1

   * - Cluster
     - Spares left
   * - 0
     - 1 AO22x1, 1 BUFx2, 1 ICGx1, 4 INVx1
   * - 1
     - 1 AO22x1, 1 BUFx2, 1 ICGx1, 4 INVx1, 2 NAND2x1, 5 NOR2x1, 3 OAI21x1, 1 SDFHx1
   * - 2 to 7, each
     - 1 AO22x1, 2 AOI21x1, 2 AOI22x1, 2 BUFx2, 1 ICGx1, 6 INVx1, 5 NAND2x1, 6 NOR2x1, 4 OAI21x1, 3 OAI22x1,
       3 SDFHx1

Nine gates of revision 2's cones of ``irq`` and ``rdata_reg`` lose every load. They stay in place with their
inputs on the nearest tie net and count as spares from now on (``build/kvs_rev3/reports/new_spares.tsv``).

Stage and sign-off
~~~~~~~~~~~~~~~~~~

``make rev3-layout`` starts from E7 and P4 as make rebuilds them and checks the SHA-256 of their DEF and netlists
against release run S7 (``eco/rev3_start.sha256``). The edit connects the spares by script on E7's routed
database and fails if any cell was added, removed or changed. Only the changed nets are routed, with every other
net held as special wiring, in rounds until none lies closer to a clock net than that clock net's rule, as
revision 2's ECO did. No fill is added or moved. The stage fails on a cell added, removed, resized, renamed or
moved (fill included), on a changed wire outside the list of changed nets, and on a routed partition clock pin
spread more than 2 ps over E7's 7.7 ps. It reports the largest change of a start register's clock arrival at SS
and FF, and the worst paths through the change in both modes. ``make test-metal-check`` shows each of these checks
failing on a bad input. Repair adds no cell, so slew, capacitance, setup and hold rest on the choice of spare,
clock leaf and tap.

The sixth sign-off configuration, ``kvs_rev3``, includes the top's locked limits and the bump map, names the
revision 3 copy and its synthesis, the stage's DEF and a GDS of its own merged with P4's, and P4's views. Its
``[frozen]`` table has E7's DEF as start and keeps ports, pins, pin order, outline, placement and base layers, with
the goals cells added, removed, resized and moved at 0, and nets rerouted at most the 108 changed nets that the
stage lists with their reasons. ``pwdata[6]`` is read now and leaves the unread-input list, and the crossings name
the spare flops that carry bit 6 of the error flags and of the held data. The five configurations of releases 1.1
to 1.3 stay as they are.

Release 1.4
-----------

Release 1.4 is commit f39ccca: revision 3 of the register map in metal only, with the layouts of partition run P4
and top run M13, the change on E7 with P4's views and GDS. Its release run is S8 (*Releases 1.0 to 1.4: the
release runs*), a clean checkout of the commit with an empty build folder.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - ``make signoff SIGNOFF_CORES=12``: layouts of both levels, the top's ECO, the partition's spare ECO, the
       metal-only stage, sign-off of each of the six configurations, the project's own scripts on the four
       releases' pairs
     - SIGNOFF PASS for ``kvs_bank`` (29 checks), ``kvs`` (30), ``kvs_eco`` (31), ``kvs_bank_spares`` (30),
       ``kvs_eco_spares`` (31) and ``kvs_rev3`` (31); own scripts PASS
     - 7,447 s (layouts 902 s, sign-off 5,203 s, own scripts about 1,340 s)
   * - ``make handoff``
     - views of P4 and of M13 with P4 and manifest written; abstract checks, Liberty comparison of both levels and
       flat timing PASS
     - 650 s
   * - ``signoff run signoff/NAME.toml --release`` on the six configurations, on 11 cores
     - SIGNOFF PASS on all six (``kvs_bank_spares`` 30, ``kvs_rev3`` 31, ``kvs_eco_spares`` 31, ``kvs_bank``
       29, ``kvs`` 30, ``kvs_eco`` 31 checks), nothing open
     - 5,229 s, one after the other

The layouts that S8 rebuilt are those of runs B9, T27, E7, P4 and M13, bit for bit.

Revision 3 laid out again
-------------------------

Two faults at the ports of ``kvs`` had to be mended in the spine's RTL: an access that its master keeps on the
bus across an APB reset was executed a second time, and a request's credit that fell due in a cycle of the
initial credits was lost (*Sohar-KVS interface*, sections APB reset and Requests and credits). M13 is already
two changes deep on T27, and its spine spares near the APB bridge are nearly used up, so both mends go into one
new layout of the top, made from the RTL, rather than into a third change of M13.

- Revision 3 of the register map is now the RTL in ``rtl/``, with its testbench and model in ``tb/`` and
  ``model/``. Both mends are made there, so every configuration builds them.
- The top is built by the top flow of release 1.1 against B9's views. The eight spare clusters of the spine
  (E7's contents, 36 cells each) are placed on the band's mid-line before global placement, as the 1.15 GHz grade
  places them. The spare flops stay unclocked and out of the chains, and the tree builder and the scan enable
  report leave the spares out.
- The top keeps T27's pins. The floorplan script places the pins in the order of the synthesized netlist, which a
  new synthesis changes, so the placement stage puts every pin where T27 has it, from the pin table that the grade
  already uses (``flow/kvs/pin_table.tcl``).
- The routed top is merged with P4's GDS and timed with P4's views, as E7 was in release 1.3, and the
  configuration ``kvs`` signs it off with P4. P4 stays the ECO on B9 of release 1.3, so ``kvs_bank`` and
  ``kvs_bank_spares`` are signed off as before, and the hand-off is P4 with the new top.
- The revision 2 ECO, the metal-only change of revision 3 and the spare sizing synthesis leave the build and CI.
  Their scripts and patches stay in ``flow/eco.mk``, ``flow/rev3.mk``, ``flow/bank_sizing.mk``, ``flow/kvs_eco/``,
  ``flow/kvs_rev3/`` and ``eco/``, and run at commit f012012, the last commit that builds releases 1.1 to 1.4.
- ``make signoff`` signs off five configurations: ``kvs_bank``, ``kvs_bank_spares``, ``kvs``, ``kvs_bank_1150``
  and ``kvs_1150``.

The runs are recorded in *Top: laid out again with the port mends (T28 to T32)*.

A 1.15 GHz speed grade
----------------------

The accelerator's faster bin runs its matrix cores at 1.15 GHz, and release 1.5 adds a second speed grade of the
block for it, with ``clk`` at 869 ps (1,150.7 MHz) at SS, 0.63 V and 100 C. The grade has the function of revision 3
of the register map (``ID`` 0x4B56_5303), and every port behaves as in release 1.4, cycle for cycle. Its outlines,
pin sides and port placement are those of P4 and M13, which lets it take the same site and package. The
microarchitecture, the pipeline and the read latency do not change.

The grade is a new implementation of both levels from the revision 3 sources, not an ECO. The partition and the top
are synthesized, placed, clocked and routed at 869 ps from their first run, from the same RTL as the 1.06 GHz
grade, mends included. This section was written before the grade's first layout run and gives rules. The runs and their figures are
recorded in *The 1.15 GHz grade: both levels at 869 ps*.

Port budgets of the grade
~~~~~~~~~~~~~~~~~~~~~~~~~

Each port delay keeps its fraction of the period, because the block's neighbours run on the same clock. The delay at
869 ps is the delay at 943 ps scaled by 869/943 and rounded up to the ps. What is left of the period after that
delay and the 28 ps of setup uncertainty is the budget of the path between the pin and its register.

.. list-table::
   :header-rows: 1

   * - Port group
     - Delay at 943 ps
     - Fraction
     - Delay at 869 ps
     - Pin to register or register to pin, 869 - delay - 28
   * - ``rreq_*`` input
     - 377 ps
     - 40%
     - 348 ps
     - 493 ps
   * - ``wr_*`` input, ``wr_ready`` output
     - 472 ps
     - 50%
     - 435 ps
     - 406 ps
   * - ``rdat_*`` output
     - 613 ps
     - 65%
     - 565 ps
     - 276 ps
   * - ``rreq_credit`` output
     - 424 ps
     - 45%
     - 391 ps
     - 450 ps

The fractions are rounded to the whole percent. The credit's 424 ps is 44.96% of 943 ps, so its delay at 869 ps is
390.7 ps and rounds up to 391 ps, where 45% of 869 ps would round up to 392 ps. The uncertainty stays 28 ps for
setup and 8 ps for hold, because clock jitter and the skew margin do not scale with the period. The APB clock and
scan shift stay at 100 MHz with their budgets of 3.0 ns.

Partition budgets of the grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The partition starts from the shares of section Budget revision. They are the outside's shares: the spine takes 65%,
72% or 79% of the period, and the partition keeps 35%, 28% or 21%.

.. list-table::
   :header-rows: 1

   * - Ports
     - Outside share
     - Outside delay at 869 ps
     - Partition's share
     - Pin to register or register to pin, less 28 ps
   * - ``rc_*``, ``wc_valid``, ``wc_half``, ``wc_credit``, ``rst_n``, ``scan_in``, ``scan_out``
     - 65%
     - 564.85 ps
     - 304.15 ps
     - 276.15 ps
   * - ``wc_row``, ``wc_data``
     - 72%
     - 625.68 ps
     - 243.32 ps
     - 215.32 ps
   * - ``rd_valid``, ``rd_data``
     - 79%
     - 686.51 ps
     - 182.49 ps
     - 154.49 ps

Note that the percentages must be read as the outside's. Taken as the spine's own share, 21% would leave the spine
182.5 ps for its part of the return path, which takes about 590 ps (section Return path), and every ``rd_data`` bit
would miss by about 400 ps in the top's flow and in flat timing. The shares are revised once from the grade's first
flat run, per port group, as the 1.06 GHz budgets were, and the run record gives the flat slack and the spare that
drove each change.

The least outside delays stay in ps, because they are hold figures and do not scale with the period: 25 ps on the
read command, 35 ps on the write beats and -10 ps on the read data. The partition's sign-off configuration allows a
least input delay of at most 35.8 ps, which is 3.8% of 943 ps. ``kvs_bank_1150`` keeps that bound in ps. As 3.8% of
869 ps it would be 33.0 ps, below the 35 ps of the write beats, and the sdc check would fail on them.

Power and outlines
~~~~~~~~~~~~~~~~~~

The estimate of 4 mW per SRAM while accessed holds at 943 ps and scales with the clock. The grade counts
4 x 943 / 869 = 4.341 mW, rounded up to 4.35 mW per macro, added to the model's own clock power as at 1.06 GHz.
The IR drop stays within 1% in the partition and 2% at the top. The outlines of section Outlines stay, and with
them the die-area goals: 139.968 x 98.280 um for the partition and 601.344 x 254.610 um for the top.

Where the time comes from
~~~~~~~~~~~~~~~~~~~~~~~~~

At 943 ps, sign-off of P4 gives +29.9 ps of setup at SS, and flat timing of M13 with P4 on the sign-off parasitics
gives +22.2 ps (release run S8). The grade takes 74 ps from every cycle. A path that has the whole cycle between two
registers loses all of it, so the worst partition paths must become about 44 ps faster (74 - 29.9 = 44.1) and the
worst top paths about 52 ps (74 - 22.2 = 51.8). A port path loses only the part of the 74 ps that its budget leaves
inside, for example 15.5 ps on the partition's read data (21%) and 37 ps on ``wr_*`` at the top (443 ps down to 406
ps). Sign-off's worst path in P4 runs from a read data register to its pin, so 44 ps is an upper bound for the
partition.

The flow takes the time from these levers, in this order:

- Threshold voltage. The 1.06 GHz partition is 90% RVT cells and its spine 57% (runs B2 and R1). An LVT cell is
  about 20% faster than its RVT twin at SS, and an SLVT cell about 16% faster than the LVT one. For example, BUFx4f
  at SS with a 5 ps input slew and 11.52 fF of load has a rising delay of 38.2 ps (RVT), 30.1 ps (LVT) and 25.3 ps
  (SLVT) in the kit's Liberty. LVT is unrestricted. SLVT is limited to 28% of cells per level by the specification,
  and the flow stops using it at 24% to leave room for hold repair and later changes.
- The return path. The partition's output register drives about 560 um of M6 to the east return register in one
  cycle (section Return path). In the flow's flat timing of M13 with P4, the read data of ``u_bank4`` reach that
  register with +70.6 ps at SS (release 1.4's flat timing summary of P4 and M13), less than the 74 ps that the grade takes.
  Its repeaters and the column OR gates go to LVT or SLVT and are resized, and the bus stays on M6.
- The partition's address side. Its worst placed path at 943 ps runs from the write buffer's read pointer through 13
  stages to ``u_sram3``'s ``ce_in`` (run B2). The SRAM's clock-to-output of 240 ps and its setup do not change, and
  the time must come from those stages.
- No return station. *Sohar-KVS interface* puts the first beat at E7 and returns a request's credit exactly 5 edges
  before its last beat when nothing holds the row back, and the testbench checks both. A station would change both,
  and the grade therefore cannot use the fallback of section Return path. An RTL change is made only where a timing
  report shows a path that the levers above cannot close. It is made in ``rtl/``, serves both grades, and keeps
  every port cycle for cycle (logic moved within its stage, or a select decoded one stage earlier), and the
  testbench must pass on it unchanged.

Carried over from the 1.06 GHz work
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grade builds into its first layout what the released flows could only add by ECO or could not take without
changing their layouts:

- Spare cells at both levels, five clusters of 50 in the partition and eight of 36 in the spine, of the types of P4
  and E7 and placed by their rules. They are don't-touch, and the spare flops stay out of the chains and are listed
  in the scan check with their reason.
- The partition's port budgets take their reference register by a rule that a fraction of a ps of clock movement
  cannot change. In P4 the spare cells' tie wires moved the mean clock arrival by hundredths of a ps, and the
  constraints took another register than in B9 (*Partition spare cells by ECO on B9 (P1 to P4)*).
- The spine's clock trunk keeps its M6 track reserved from placement on, because a rebuild of the top without the
  reservation routed the partition clock pins 40 ps apart (T26).
- The flow's own final timing uses the via resistances of the sign-off extraction (17.2 ohm a cut on V1 to V3, 11.8
  ohm on V4 and V5, 8.2 ohm on V6 and V7 and 6.3 ohm on V8 and V9). Its final setup at SS must then lie within 10 ps
  of sign-off's at each level. In release 1.4 the two were 12.3 ps apart at the top (M13, +9.6 ps in the flow and
  +21.9 ps at sign-off) and 26.2 ps apart in the partition (P4, +3.7 ps and +29.9 ps). B9 had read +19.9 ps in the
  flow before the reference register moved.
- Hand-off views, flat timing per instance, and the scan shift, four-state and level checks, as for the 1.06 GHz
  grade.

Verification and sign-off of the grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The testbench of the 1.06 GHz grade (``tb/`` and the reference model) serves the grade unchanged, because the grade
must behave at its ports exactly as the 1.06 GHz grade does. Nothing in it is changed to make
the grade pass. A run that the grade's netlist or layout fails stays in the bench and is listed in the pending list
with its figure.

Two sign-off configurations are added, ``kvs_bank_1150`` for the grade's partition and ``kvs_1150`` for its top
with that partition. Each includes a limits file of its own name with ``clk`` at 869 ps and the other limits and
goals of the 1.06 GHz grade. The top's carries the port delays above, and the partition's counts 4.35 mW per SRAM.
``make signoff`` signs off both beside the three of the 1.06 GHz grade. The project's own scripts run on the
grade's pair as on the 1.06 GHz pair (``make own-checks-grade``), and flat timing fails where a port group's spare
time is negative.
