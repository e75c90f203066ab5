===================
Sohar-KVS interface
===================

Sohar-KVS is the key-value cache scratchpad of one matrix core. It holds the keys and values of up to 16
sequences of up to 64 tokens each in 128 KB of SRAM. You write tokens through the append/fill port, read them
through the read port, and release sequences and read the status through the APB registers. This page
specifies everything that you can see at the ports of the top level ``kvs`` and of its partition ``kvs_bank``.
How the block is built is described in *Sohar-KVS plan*.


Tokens, rows and beats
======================

A token is a 1024-bit key and a 1024-bit value. It is held as four 512-bit rows in the order k = 0 to 3: key
bits 511:0, key bits 1023:512, value bits 511:0 and value bits 1023:512. The append/fill port carries each row
as two 256-bit beats, half 0 (row bits 255:0) before half 1 (row bits 511:256), so a token is eight beats in
the order k0h0, k0h1, k1h0, k1h1, k2h0, k2h1, k3h0, k3h1. The read port returns each row as one 512-bit beat.

A sequence (0 to 15) has eight logical pages of eight tokens, and token t lies in logical page t div 8. When a
logical page is first written, the block maps it to one of its 64 physical pages. Each sequence has two
lengths, both counted in whole tokens from 0 to 64. The accepted length counts the tokens whose every beat was
accepted and placed. The committed length counts the tokens whose last beat has also been issued to the
storage. The committed length is never above the accepted length, and it catches up without further traffic.
Both lengths can be read in ``SEQ_LENGTH``.


Ports of ``kvs``
================

Every port is registered at the die edge. The inputs, ``rreq_credit``, ``wr_ready`` and the APB outputs meet
their registers at the west end of the block, and ``rdat_*`` at the east end. A budget is the delay outside the
block, counted from the mean clock arrival at the port registers. The minimum outside delay is 0. Every input
is driven by a ``BUFx2_ASAP7_75t_R`` and every output drives 10 fF.

.. list-table::
   :header-rows: 1
   :widths: 16 6 8 12 16 42

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Function
   * - ``clk``
     - in
     - 1
     -
     -
     - Core clock, 943 ps in ``func`` (869 ps in the 1.15 GHz grade) and 10 ns in ``shift``
   * - ``rst_n``
     - in
     - 1
     - none
     -
     - Core reset, active low, shared with the read requester
   * - ``pclk``
     - in
     - 1
     -
     -
     - APB clock, 10 ns, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - none
     -
     - APB reset, active low
   * - ``rreq_valid``
     - in
     - 1
     - ``clk``
     - input 377 ps
     - Read request, high for one cycle per request
   * - ``rreq_seq``
     - in
     - 4
     - ``clk``
     - input 377 ps
     - Sequence of the request
   * - ``rreq_token``
     - in
     - 6
     - ``clk``
     - input 377 ps
     - First token
   * - ``rreq_count``
     - in
     - 6
     - ``clk``
     - input 377 ps
     - Number of tokens minus one
   * - ``rreq_credit``
     - out
     - 1
     - ``clk``
     - output 424 ps
     - Credit return, high for one cycle per credit
   * - ``wr_valid``
     - in
     - 1
     - ``clk``
     - input 472 ps
     - Beat valid
   * - ``wr_op``
     - in
     - 1
     - ``clk``
     - input 472 ps
     - 0 for an append, 1 for a fill
   * - ``wr_seq``
     - in
     - 4
     - ``clk``
     - input 472 ps
     - Sequence
   * - ``wr_page``
     - in
     - 3
     - ``clk``
     - input 472 ps
     - Logical page of a fill, ignored for an append
   * - ``wr_last``
     - in
     - 1
     - ``clk``
     - input 472 ps
     - Last beat of a transfer
   * - ``wr_data``
     - in
     - 256
     - ``clk``
     - input 472 ps
     - Beat data
   * - ``wr_ready``
     - out
     - 1
     - ``clk``
     - output 472 ps
     - The block accepts a beat at an edge where ``wr_valid`` and ``wr_ready`` are both 1
   * - ``rdat_valid``
     - out
     - 1
     - ``clk``
     - output 613 ps
     - Read beat valid
   * - ``rdat_last``
     - out
     - 1
     - ``clk``
     - output 613 ps
     - Last beat of a request
   * - ``rdat_error``
     - out
     - 1
     - ``clk``
     - output 613 ps
     - Beat without data
   * - ``rdat_data``
     - out
     - 512
     - ``clk``
     - output 613 ps
     - Row data
   * - ``paddr``, ``pwdata``
     - in
     - 12, 32
     - ``pclk``
     - input 3.0 ns
     - APB address and write data
   * - ``psel``, ``penable``, ``pwrite``
     - in
     - 1
     - ``pclk``
     - input 3.0 ns
     - APB control
   * - ``prdata``
     - out
     - 32
     - ``pclk``
     - output 3.0 ns
     - APB read data
   * - ``pready``, ``pslverr``
     - out
     - 1
     - ``pclk``
     - output 3.0 ns
     - APB ready and error
   * - ``irq``
     - out
     - 1
     - ``pclk``
     - output 3.0 ns
     - Interrupt, active high, a level
   * - ``scan_en``
     - in
     - 1
     - none
     - input 3.0 ns in ``shift``
     - Scan enable, 0 in ``func``
   * - ``test_mode``
     - in
     - 1
     - none
     - static
     - 0 in ``func``, 1 in ``shift``
   * - ``scan_in``, ``scan_out``
     - in, out
     - 17
     - bits 15:0 ``clk``, bit 16 ``pclk``
     - 3.0 ns in ``shift``
     - Scan chains, ``scan_out`` tied low before scan insertion

Speed grades
------------

The block is built in two speed grades, 1.06 GHz with ``clk`` at 943 ps and 1.15 GHz with ``clk`` at 869 ps. The
1.15 GHz grade has revision 3 of the register map, as release 1.4 has, and the two behave the same cycle for cycle
at every port and in every register. They differ only in the period of ``clk`` in ``func`` and in the port delays
that follow from it. The budgets in the table above are those of the 1.06 GHz grade, and the delays of both grades
are:

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Ports
     - 1.06 GHz grade, 943 ps
     - 1.15 GHz grade, 869 ps
   * - ``rreq_valid``, ``rreq_seq``, ``rreq_token``, ``rreq_count``
     - input 377 ps
     - input 348 ps
   * - ``rreq_credit``
     - output 424 ps
     - output 391 ps
   * - ``wr_valid``, ``wr_op``, ``wr_seq``, ``wr_page``, ``wr_last``, ``wr_data``
     - input 472 ps
     - input 435 ps
   * - ``wr_ready``
     - output 472 ps
     - output 435 ps
   * - ``rdat_valid``, ``rdat_last``, ``rdat_error``, ``rdat_data``
     - output 613 ps
     - output 565 ps

The APB and interrupt ports, ``pclk``, the test ports and the ``shift`` mode are the same in both grades. A time
that this page gives in ns, such as the 50 ns minimum length of a reset, holds for both grades, and a count of
``clk`` periods given beside it is that of the 1.06 GHz grade (50 ns is 53 periods at 943 ps and 57.5 at 869 ps).
The partition's budgets in section Partition ``kvs_bank`` are given in ps at 943 ps. The 1.15 GHz grade starts from
the same shares of its period (*Sohar-KVS plan*, section A 1.15 GHz speed grade).


Read port
=========

Requests and credits
--------------------

A request is one cycle with ``rreq_valid`` high. It asks for the tokens ``rreq_token`` to
``rreq_token + rreq_count`` of sequence ``rreq_seq``, which is 4 x (``rreq_count`` + 1) beats (4 to 256). The
beats are the rows of those tokens, token by token and in k order within a token.

The block has a queue of four requests and controls it with credits. After a core reset it gives you four
credits (see `Initial credits`_). You may send a request only while you hold a credit, and each request spends
one. A request sent without a credit is still accepted while the queue has room. A request that arrives while
four requests are queued is dropped, even when an entry frees at that same edge. It sets ``READ_OVERRUN`` at the
edge after the dropped request, and no beat and no credit follow it.

The block frees a request's queue entry when it looks up the request's last row, and ``rreq_credit`` is high
for the one cycle after that. Every credit gives a pulse of its own. A request's credit that falls due in one of
the four cycles of the initial credits is returned in the first cycle after them that carries no other credit.
Credits return in request order. Except for a credit moved past the initial credits, you sample a request's
credit at least 5 edges before you sample its last beat, and exactly 5 when nothing holds that row back.

Beats
-----

Each beat is one cycle with ``rdat_valid`` high. There is no backpressure, so you must take every beat. Beats
leave in request order and, within a request, in row order. ``rdat_last`` is high on the last beat of each
request. A beat with ``rdat_error`` high carries no data, and its ``rdat_data`` is zero. A request always
returns all its beats, whether they carry data or not. While ``rdat_valid`` is 0, ``rdat_last``, ``rdat_error``
and ``rdat_data`` are 0.

``rdat_valid`` can fall between two beats of a request. This happens when a row waits for its token to be
committed, when a write beat waits for a credit of the bank that the next row reads (see `Ready`_), or when a
request waits for the outcome of a last beat that is not yet placed (see `Ordering rule`_).

Latency and throughput
----------------------

Count the edges of ``clk`` from E0, the edge that samples the request. Without contention (an empty queue, every
token committed and no write waiting for a bank) you sample the first beat at E7, and each later beat one edge
after the one before. The specification's limit is 9 cycles. While requests are queued, the block returns one
beat per cycle. With appends at one beat in four to other banks, it returns at least 992 beats in every 1024
cycles.

Ordering rule
-------------

The rule is stated for whole tokens and is fixed for each request when the request is accepted. A token of the
request's sequence is complete for request R when its last beat was accepted at or before the edge that
accepts R, and the transfer that carried it was placed and not dropped. For a fill, the last beat is the fill's
64th beat, so all eight tokens of a fill become complete together.

- A row of a complete token returns the stored data. If that token is not yet committed, the row waits until
  it is, and it can leave one cycle later than the commit would allow.
- Every other row returns an error beat at its turn and never waits. This covers a token that is not complete
  for R, a token at 64 or above, and a row on a page that is not mapped. An error row reads no bank.

The block reads the sequence's state in the cycle after the edge that accepts R. It keeps the accepted length,
which by then includes a last beat placed at that edge. For each last beat of the sequence that is still waiting
to be placed at that edge, including one accepted at that same edge, it waits for the outcome and counts the
token if the beat is placed. Only then does it look up R's first row. A token that becomes complete after R was
accepted never turns an error row of R into data, even when R waits behind a long request.

Appends and fills only add tokens at the end of a sequence, and a row is written again only after its page was
released and allocated anew. A read therefore never sees old and new data of one row.


Append/fill port
================

Beats and transfers
-------------------

A beat is transferred at a ``clk`` edge where ``wr_valid`` and ``wr_ready`` are both 1. ``wr_ready`` comes from
a register and does not depend on ``wr_valid``. ``wr_valid`` may fall, and the beat change, while ``wr_ready`` is
0. You may leave ``wr_valid`` low between the beats of a transfer, but you must not place another transfer
between them. A transfer is every beat from the first beat after a ``wr_last`` beat (or after a core reset) up to
and including the next beat with ``wr_last`` high.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Transfer
     - Rule
   * - Append (``wr_op`` = 0)
     - One token, eight beats in the order k0h0 to k3h1, with ``wr_last`` on beat 7 only. The token is added at
       the sequence's accepted length.
   * - Fill (``wr_op`` = 1)
     - Logical page j = ``wr_page`` of the sequence, 64 beats (its eight tokens in order, each in the append
       order), with ``wr_last`` on beat 63 only. A fill is taken only when the accepted length is exactly 8 x j.

Ready
-----

The block buffers two accepted beats that are not yet placed, and ``wr_ready`` falls when both places are
taken. ``wr_ready`` is registered from the two places, so it is 0 in the cycle after an edge that leaves both
taken. ``wr_ready`` is 0 only in these cases:

- During a core reset, and up to the third ``clk`` edge after ``rst_n`` rises (see `Core reset`_).
- Behind a placed beat that waits for a write credit of its bank. A beat waits only when reads of that bank
  have kept its write buffer from draining. It waits at most 4 cycles, because the bank is given an idle cycle
  for every cycle that the beat waits.
- For one cycle when the first beat of a transfer is held after an allocation or a release (see
  `Page allocation`_).

While you append into a bank that is read without a break, ``wr_ready`` is therefore low for at most 5
consecutive cycles. These are the 4 cycles of a wait, and one more when a release takes effect in its last
cycle. Faults never hold ``wr_ready`` low. Without reads of its bank, a beat never waits, so appends and fills
run at one beat per cycle.

Lengths
-------

A beat is placed when the block has checked it and found its page. A beat accepted at edge A is placed at A+1 and
issued to its bank at A+2. It is later only behind a held first beat (one edge) or a wait for a write credit (at
most 4 cycles each, see `Ready`_). The accepted length rises by 1 when an append's last beat is placed, and by 8
when a fill's last beat is placed. The committed length rises in the same steps when that last beat is issued to
its bank. A transfer that is dropped moves neither length.

Page allocation
---------------

A transfer opens a page when it is an append at an accepted length that is a multiple of 8, or a fill, and the
table entry of its logical page is not valid. Its first beat takes the lowest-numbered free physical page when
it is placed, and the table entry and the free pages are updated at the next edge. The transfer keeps that page
for all its beats. A first beat that carries ``wr_last`` is dropped and allocates nothing.

The block keeps the next free page in a register that follows the free pages one cycle late. A first beat that
would be placed at the edge right after the one at which an allocation is written or a release takes effect
therefore waits one edge more. In valid traffic the beat after an allocating first beat belongs to the same
transfer, so back-to-back appends across a page boundary never hold ``wr_ready`` low. With this wait, an
allocation sees every allocation and release made at earlier edges.

A page allocated by a transfer that is later dropped stays mapped to its sequence, is counted as used in
``STATUS``, and is used by the next transfer to that logical page. Physical page p lies in bank p mod 8, so
consecutive allocations rotate over the banks. This affects only the rate of the ports.

Dropped transfers
-----------------

A transfer that cannot be placed is still accepted beat by beat, but it is dropped as a whole, and one sticky
bit of ``ERROR`` is set.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - ERROR bit
     - Cause
   * - 0 ``BEAT_ORDER``
     - ``wr_last`` on a beat other than beat 7 of an append or beat 63 of a fill. Or no ``wr_last`` by that beat,
       and then every beat up to and including the next ``wr_last`` belongs to the dropped transfer. Or
       ``wr_op`` or ``wr_seq`` changes inside a transfer, or ``wr_page`` changes inside a fill.
   * - 1 ``SEQ_FULL``
     - An append to a sequence whose accepted length is 64.
   * - 2 ``FILL_PAGE``
     - A fill of logical page j while the accepted length is not 8 x j. This refuses a fill of a page that
       already holds tokens, a fill past the next page, and every fill at length 64.
   * - 3 ``NO_PAGE``
     - A transfer that must open a page when no physical page is free.

A transfer sets only the bit of its first fault. At a first beat the block checks ``BEAT_ORDER`` (``wr_last`` on
that beat) first, then ``SEQ_FULL`` or ``FILL_PAGE``, then ``NO_PAGE``, so a fill of the wrong page while no
page is free sets ``FILL_PAGE``. The bit set is always the lowest-numbered of the faults found at that beat. A
fault sets its bit at the edge after the block checks the faulty beat.

Beats of a dropped transfer that were already issued to a bank stay in its rows. They lie at or beyond the
accepted length, so no read returns them, and the next good transfer to those rows overwrites them.


Page release
============

You release a sequence by writing its number to ``RELEASE``. The release is then pending, and
``STATUS.RELEASE_BUSY`` reads 1. It takes effect at the first edge that follows a cycle in which none of these
holds:

- A queued or active read request names the sequence. A request holds the release until one cycle after the
  edge at which its last row is looked up.
- A beat of the sequence is in the append path of the spine and not yet taken by its bank, which takes it at the
  edge after it is issued.
- A transfer of the sequence is partly accepted, from the handshake of its first beat until its last beat is
  placed or dropped. The transfer is counted under the ``wr_seq`` of its first beat.

A release held by a transfer that is not dropped therefore takes effect at the fourth edge after its last beat is
accepted, later by the waits of `Ready`_.

At that edge the block returns every physical page mapped by the sequence to the free pages, clears the
sequence's eight table entries and both its lengths, and sets ``ERROR.RELEASE_DONE`` (see `Release done`_).
``RELEASE_BUSY`` is registered from the pending release and falls at the next edge. A request for the sequence
accepted at that edge or later sees an empty sequence. A beat accepted at that edge or later starts a transfer
to the empty sequence.

The release does not wait for beats that are already in a bank's write buffer. The bank writes beats in the
order it received them and a read takes the youngest matching beat, so a later owner of the page always sees
its own data.

A release waits for as long as you keep reading or writing the sequence, so stop both before you release it.
A producer that stops in the middle of a transfer keeps the release pending. A core reset cancels a pending
release. A write to ``RELEASE`` ends with ``pslverr`` = 1 and is ignored when a release is still pending at the
edge at which the core executes the write. A write that the core accepts clears ``RELEASE_DONE`` at that edge.


APB registers
=============

The APB port follows APB3 with a 12-bit byte address. Every register is 32 bits wide at a word address.
Undefined bits read 0, and writes to them are ignored.

.. list-table::
   :header-rows: 1
   :widths: 14 16 12 14 44

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - read
     - 0x4B56_5303
     - Constant, the revision of the register map (see `Register map revisions`_)
   * - 0x004
     - ``IRQ_ENABLE``
     - read, write
     - 0 (``presetn``)
     - Bits 6:0 enable the ``ERROR`` bit of the same number onto ``irq``
   * - 0x008
     - ``ERROR``
     - read, write 1 to clear
     - 0 (``rst_n``)
     - Bit 0 ``BEAT_ORDER``, 1 ``SEQ_FULL``, 2 ``FILL_PAGE``, 3 ``NO_PAGE``, 4 ``READ_OVERRUN``, 5 ``ERROR_BEAT``,
       6 ``RELEASE_DONE``
   * - 0x00C
     - ``STATUS``
     - read
     - 0x0000_4000 (``rst_n``)
     - Bit 0 ``RELEASE_BUSY``, bits 14:8 number of free physical pages (0 to 64)
   * - 0x010
     - ``RELEASE``
     - write
     -
     - Bits 3:0 sequence to release
   * - 0x100 + 4 x s
     - ``SEQ_LENGTH[s]``, s = 0 to 15
     - read
     - 0 (``rst_n``)
     - Bits 6:0 accepted length, bits 22:16 committed length

``ID`` and ``IRQ_ENABLE`` belong to the ``pclk`` domain. ``ERROR``, ``STATUS``, ``RELEASE`` and ``SEQ_LENGTH`` hold
core state. A read of ``ERROR`` is answered from a copy in the ``pclk`` domain, and a write to ``ERROR`` and
every access to the other three go through a clock bridge.

Access timing
-------------

The block decodes an access in the first cycle of ``psel``, and reads ``penable`` only during an APB reset. The
table gives the wait states, which are the cycles of the access phase with ``pready`` low, once both clock domains
have left reset.

.. list-table::
   :header-rows: 1
   :widths: 58 14 28

   * - Access
     - Wait states
     - ``pslverr``
   * - Read of ``ID``, ``IRQ_ENABLE`` or ``ERROR``, write of ``IRQ_ENABLE``
     - 0
     - 0
   * - Address not in the table (any address with ``paddr[1:0]`` not 0 among them), write to ``ID``,
       ``STATUS`` or ``SEQ_LENGTH``, read of ``RELEASE``
     - 0
     - 1, no effect
   * - Read of ``STATUS`` or ``SEQ_LENGTH``, write of ``RELEASE``
     - 5
     - 0, or 1 for a ``RELEASE`` refused because a release is pending
   * - Write of ``ERROR``
     - 8
     - 0
   * - Read of ``STATUS`` or ``SEQ_LENGTH`` or write of ``RELEASE`` while the APB side sees the core in reset
     - 2
     - 1, no effect
   * - Write of ``ERROR`` while the APB side sees the core in reset
     - 5
     - 1, no effect

A read of ``ERROR`` shows a bit set in the core within 3 ``pclk`` cycles. A write of 1 to an ``ERROR`` bit
clears it. The write completes 7 to 8 ``pclk`` cycles after the core has cleared the bit, so by then the read
copy and ``irq`` show the bit clear, unless a new fault has set it again. If a fault sets a bit in the same cycle
in which a write clears it, the bit stays set.

An access whose setup phase falls while the ``pclk`` domain is in reset, or in the last edges of its reset
synchronizer, is held with ``pready`` = 0 and completes normally after the reset is released. The block answers
an access phase whose setup phase it did not see. A write to ``RELEASE`` completes when the core has taken the
command, which may be before the release takes effect.

``irq`` is a register in the ``pclk`` domain. It is the OR over the synchronized ``ERROR`` bits masked by
``IRQ_ENABLE``, so it rises within 4 ``pclk`` cycles after a fault and stays high until the bits are cleared or
disabled. ``irq`` follows a write of ``IRQ_ENABLE`` from the edge at which the write completes.

Error beats
-----------

``ERROR_BEAT`` (bit 5) is set by every read beat that the block sends with ``rdat_error`` = 1, and never by a
beat with data. It is set at the ``clk`` edge at which you sample the beat, so it follows the beat by exactly
one ``clk`` cycle (from the edge at which ``rdat_error`` rises), with no register stage along the band in
between. From there it follows the rules of bits 0 to 4 above. A read of ``ERROR`` shows it within 3 ``pclk``
cycles of the beat, ``irq`` rises within 4 when bit 5 of ``IRQ_ENABLE`` is 1, and a core reset clears it.

A clearing write is executed by the core at one ``clk`` edge, which you cannot see from the APB side. An error
beat that you sample at that edge sets the bit again, as a fault in the clearing cycle does, so the bit reads 1
once the write has completed. An error beat sampled one edge earlier or before is cleared by the write. Because
the edge is not visible, a testbench must accept the bit as set after a clearing write whenever an error beat
was sampled between the first cycle of the write's ``psel`` and the write's completion. An error beat sampled
after the write has completed always sets the bit again.

A core reset clears ``ERROR_BEAT`` together with the beats in flight. A beat sampled at the first ``clk`` edge of a
core reset sets nothing, and no beat follows it. An APB reset alone clears ``IRQ_ENABLE`` and the ``pclk`` copy,
but not the bit in the core. After the APB reset the copy shows the bit again within 3 ``pclk`` cycles, and ``irq``
stays 0 until ``IRQ_ENABLE`` is written.

Release done
------------

``RELEASE_DONE`` (bit 6) tells software that a release has taken effect, so that it need not poll ``STATUS``,
whose reads take five wait states. It is an event, not a fault, but it follows the rules of bits 0 to 5, so that
one interrupt service routine reads and clears both kinds.

- It is set at the ``clk`` edge at which a release takes effect: the edge at which the pending release ends and
  the sequence's pages return (see `Page release`_). ``STATUS.RELEASE_BUSY`` falls one edge later, since it is
  registered from the pending release.
- A read of ``ERROR`` shows it within 3 ``pclk`` cycles of that edge, and ``irq`` rises within 4 when bit 6 of
  ``IRQ_ENABLE`` is 1.
- A write of 1 to bit 6 of ``ERROR`` clears it. A release that takes effect at the edge at which the core
  executes the clearing write leaves it set, as a fault does.
- A write to ``RELEASE`` that the core accepts clears it at the edge at which the core executes the write, so a
  set bit always belongs to the latest accepted release. No release can take effect at that edge, because the
  core accepts a write to ``RELEASE`` only when no release is pending.
- A write to ``RELEASE`` that is refused with ``pslverr`` = 1 sets and clears nothing. Neither does a pending
  release that a core reset cancels.
- A core reset clears it. An APB reset alone clears ``IRQ_ENABLE`` and the ``pclk`` copy, but not the bit in the
  core, and the copy shows it again within 3 ``pclk`` cycles after the APB reset.

Once software reads the bit as 1, a read of ``STATUS`` shows ``RELEASE_BUSY`` at 0, and the released sequence is
empty for every request accepted from then on. A bit that is still set from an earlier release when software writes
``RELEASE`` again is cleared by that write if the core accepts it, and set again when the new release takes effect.
Software that has written ``RELEASE`` and then reads ``RELEASE_DONE`` as 1 therefore knows that its own release has
taken effect, provided that the write ended with ``pslverr`` = 0 and was not kept on the bus across an APB reset
(see `APB reset`_).

The clearing edge of a write to ``ERROR`` or ``RELEASE`` is not visible at the ports. A testbench must accept
``RELEASE_DONE`` as set after a clearing write of ``ERROR`` whenever the release could have taken effect between
the first cycle of the write's ``psel`` and the write's completion.

Register map revisions
----------------------

The register map has three revisions, which software tells apart by ``ID``. This page describes revision 3.
The fields of revisions 1 and 2 read as in revision 3 except for the items in the table, and their other
behaviour is the same. Release 1.1 of the block carries revision 1, releases 1.2 and 1.3 revision 2, and release
1.4 revision 3.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Register
     - Revision 1
     - Revision 2
     - Revision 3
   * - ``ID``
     - 0x4B56_5301
     - 0x4B56_5302
     - 0x4B56_5303
   * - ``ERROR``
     - Bits 4:0. Bits 6:5 read 0, and a write of 1 to them is ignored.
     - Bits 5:0, with bit 5 ``ERROR_BEAT``. Bit 6 reads 0, and a write of 1 to it is ignored.
     - Bits 6:0, with bit 6 ``RELEASE_DONE``
   * - ``IRQ_ENABLE``
     - Bits 4:0. Bits 6:5 read 0, and writes to them are ignored.
     - Bits 5:0. Bit 6 reads 0, and writes to it are ignored.
     - Bits 6:0

Software written for an earlier revision does not run unchanged on revision 3 in every case. Every release
now sets ``RELEASE_DONE``, so software that writes 1 to undefined bits of ``IRQ_ENABLE`` gets ``irq`` after the
first release and keeps it high until it clears bit 6, and software that compares every bit of ``ERROR`` sees
bit 6 after each release. A driver therefore writes 0 to undefined bits and masks ``ERROR`` to the bits that it
handles, and a driver that does so runs on all three revisions.


Where requests meet
===================

This table gives the outcome wherever two requests meet on one token, row, page or resource. Where the outcome
may go either way, the table says that the order is free.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Read of a token whose last beat is accepted at the same edge as the request
     - The token is complete for the request, and its rows return data.
   * - Read of a token whose last beat is accepted one or more edges after the request
     - Error beats for that token, even if the request is still queued when the token completes.
   * - Read of a token between the committed and the accepted length
     - Data. The rows wait until the token is committed, and no error is raised.
   * - Read of a token whose append or fill is partly accepted
     - Error beats for every token of that transfer.
   * - Read of a token of a dropped transfer
     - Error beats.
   * - Request that reaches token 64 or above (``rreq_token + rreq_count`` > 63)
     - Error beats for those tokens. The request still returns 4 x (``rreq_count`` + 1) beats.
   * - Two requests for the same tokens
     - Both return the same data, in request order.
   * - Read and append in the same bank
     - Both complete with the rule above. The read takes the SRAM first. In each cycle in which a write beat
       waits for that bank's credit, the next row for the bank is held back, and the rows behind it wait too,
       so a wait shows as up to 4 gaps on ``rdat_valid``.
   * - Request without a credit, queue not full
     - Accepted and served like any other, and its credit is returned. You then hold one credit more than the
       queue can take.
   * - Request without a credit, queue full
     - Dropped. ``READ_OVERRUN`` is set, and no beat and no credit follow.
   * - Request at the edge at which a full queue frees an entry
     - Dropped with ``READ_OVERRUN``, because the queue still counts as full at that edge.
   * - Release against queued or active reads of the sequence
     - The release waits for them, and they return the data of the sequence before the release.
   * - Request accepted at the edge at which the release takes effect, or later
     - Error beats only, because the sequence is empty.
   * - Release against beats of the sequence in the spine's append path
     - The release waits until each of them is taken by its bank, the edge after its issue, or dropped.
   * - Release against a partly accepted transfer
     - The release waits until the transfer's last beat is placed or dropped, and then frees the transfer's
       tokens too.
   * - Release against beats already issued to a bank
     - No visible effect. They are written before any later beat to the same row, and no read returns them.
   * - Allocation at the edge at which a release takes effect
     - The allocation takes the page that was lowest free before the release, or is dropped with ``NO_PAGE``
       if none was free. A first beat that would be placed at the next edge waits one edge and then sees the
       released pages.
   * - Write to ``RELEASE`` while an earlier release is about to take effect
     - The order is free. The write is refused with ``pslverr`` if the earlier release is still pending when
       the core executes it, and is taken otherwise.
   * - Appends back to back across a page boundary
     - No stall. The first beat of the new page allocates it at once.
   * - Transfer after a drop that left a page mapped
     - It uses the mapped page and allocates nothing.
   * - Fault and clearing write on one ``ERROR`` bit in the same cycle
     - The bit stays set.
   * - Release that takes effect at the edge at which the core executes a clearing write of ``RELEASE_DONE``
     - The bit stays set.
   * - Write to ``RELEASE`` accepted while ``RELEASE_DONE`` is still set from an earlier release
     - The bit is cleared at the edge at which the core executes the write, and set again when the new release
       takes effect.
   * - Write to ``RELEASE`` refused because a release is pending
     - ``pslverr`` = 1. ``RELEASE_DONE`` keeps its value, and the pending release sets it when it takes effect.
   * - Core reset while a release is pending
     - The release is cancelled and does not set ``RELEASE_DONE``. The reset clears the bit.
   * - Access to ``STATUS``, ``RELEASE`` or ``SEQ_LENGTH``, or a write to ``ERROR``, while the core is in reset
     - ``pslverr`` = 1, ``prdata`` = 0 and no effect. See `Core reset`_.
   * - Read of ``ERROR`` while the core is in reset
     - Answered from the ``pclk`` copy, which falls to 0 within 3 ``pclk`` cycles.
   * - Core register access cut by ``presetn``
     - The command may or may not take effect, and the order is free. It is never repeated. Read ``STATUS`` after
       the reset. An access kept on the bus across the reset ends after it with ``pslverr`` = 0 and ``prdata`` =
       0 (see `APB reset`_).
   * - Core reset in the middle of a transfer
     - The beats that follow the reset form a new transfer with a broken beat order, which is dropped with
       ``BEAT_ORDER`` up to its ``wr_last``.


Clocks and resets
=================

``clk`` and ``pclk`` are asynchronous. Both clocks run continuously, also while either reset is asserted. ``rst_n``
resets the ``clk`` domain and ``presetn`` the ``pclk`` domain. Each reset is asserted asynchronously and released
through a synchronizer after two edges of its clock. No port accepts a transfer while the logic behind it is in
reset. ``wr_ready`` falls as soon as ``rst_n`` falls and ``pready`` as soon as ``presetn`` falls, so no transfer
completes at an edge where its domain is in reset.

Core reset
----------

A core reset alone clears the whole ``clk`` domain. It clears the append path, every table entry, the lengths,
the read queue, the write credits, the partitions' write buffers and read pipelines, the ``ERROR`` bits and a
pending release, and it frees all 64 pages. The SRAM contents are kept but cannot be read, because every length
is 0. ``IRQ_ENABLE`` is kept.

- ``rdat_valid`` and ``rreq_credit`` are 0 after the first ``clk`` edge at which the reset is asserted. Beats
  and credits of requests accepted before the reset are lost, and the read requester, which shares ``rst_n``,
  drops its own state.
- A request offered while the core is in reset is ignored.
- ``wr_ready`` rises again at the latest after the third ``clk`` edge after ``rst_n`` rises. A beat offered
  then is accepted and placed normally.
- The APB side sees the core reset within 3 ``pclk`` edges after ``rst_n`` falls, and sees it end within 3
  ``pclk`` edges after ``rst_n`` rises. From the time it sees the reset until it sees its end, every access to
  ``STATUS``, ``RELEASE`` or ``SEQ_LENGTH`` and every write to ``ERROR`` ends with ``pslverr`` = 1 and
  ``prdata`` = 0 and has no effect. An access that is waiting for the core when the APB side sees the reset ends
  the same way. A command that the core had not seen before its reset is never executed after it, and after its
  reset the core executes nothing until it has seen the APB side idle. In the 3 ``pclk`` edges after ``rst_n``
  falls or rises, the order is free. An access whose first ``psel`` cycle falls in those edges, or that waits for
  the core at one of them, may end either way.

APB reset
---------

An APB reset alone clears the ``pclk`` domain. ``IRQ_ENABLE`` and ``irq`` become 0, and the bridge's ``pclk``
side goes idle. The core side then sees the bridge idle and returns to idle too. A command of an access cut by
the reset may or may not take effect in the core. The ``pclk`` side starts no new core access until it has seen
the core side idle, so a late answer is never taken for a new access. An access started while the ``pclk`` domain
is in reset is held with ``pready`` = 0 until the domain leaves reset, and then completes normally. The core
state is kept.

An access that the block opened before the reset, and that you keep in its access phase (``psel`` and
``penable`` high) until the ``pclk`` domain leaves reset, is not executed again. The block ends it without effect,
whatever its address, with ``pslverr`` = 0 and ``prdata`` = 0, at the 4th ``pclk`` edge after ``presetn`` rises, or
at the 5th when ``presetn`` rises too close to an edge for the synchronizer to take it at once. An access set up
in the reset and read with no wait states ends at the same edge. A command that the held access carried to the
core may or may not have taken effect before the reset. An access whose ``psel`` falls during the reset is
forgotten, and the next cycle with ``psel`` high opens a new access.

Reset lengths
-------------

Both resets must be asserted for at least 50 ns, which is five ``pclk`` periods and 53 ``clk`` periods. The
table shows what each length must cover.

.. list-table::
   :header-rows: 1
   :widths: 46 54

   * - What the reset must clear
     - Time needed
   * - ``clk`` flops with a synchronous reset (the synchronizer output falls at once)
     - 1 ``clk`` edge
   * - Partition flops, behind the spine's reset register and the partition's pin register
     - 3 ``clk`` edges, 2.8 ns
   * - Gated flops (write buffer, output register, table rows), whose gate enables include reset
     - within the 3 edges above
   * - The APB side seeing a core reset through its two-flop synchronizer, so a waiting access is cancelled
     - the pulse must hold 3 ``pclk`` edges, more than 30 ns
   * - ``pclk`` flops with a synchronous reset
     - 1 ``pclk`` edge, up to 10 ns
   * - The core side seeing the bridge request fall and dropping its answer before the ``pclk`` side leaves
       reset
     - 1 ``pclk`` edge and 4 ``clk`` edges, about 14 ns

The core reset needs more than 30 ns and the APB reset more than 14 ns. The specification sets 50 ns for both,
which gives two ``pclk`` periods of margin and one rule for each reset, alone or together.

Initial credits
---------------

After a core reset the block drives four ``rreq_credit`` pulses on four consecutive cycles. The first is high in
the 16th ``clk`` cycle after the synchronized reset is released. Counted from ``rst_n``, you sample it at the
18th ``clk`` edge after ``rst_n`` rises, or at the 19th when ``rst_n`` rises too close to an edge for the
synchronizer to take it at once. The requester must leave its reset before then, which holds because it shares
``rst_n``. The delay keeps the credits from arriving while the requester is still in reset. A request's credit
that falls due in one of these four cycles comes after them (see `Requests and credits`_).


Test ports
==========

In ``func``, ``scan_en`` and ``test_mode`` are 0. In ``shift``, both are 1, both clocks run at 10 ns,
``test_mode`` passes both resets straight to the flops, and ``scan_en`` enables every clock gate. There are 17
chains. Chain c (0 to 15) runs on ``clk`` through a share of the spine and through partition ``u_bankB`` with
B = c div 2, first its chain 2 x (c mod 2) and then its chain 2 x (c mod 2) + 1. Chain 16 runs on ``pclk``. The
data inverts along a chain, because the scan flop has only an inverted output. The ports ``scan_in[c]`` and
``scan_out[c]`` lie at the end of the block nearer the chain's partition, on the west edge for ``u_bank0``,
``u_bank1``, ``u_bank4`` and ``u_bank5`` and on the east edge for the others. The other test ports are on the west
edge.


Partition ``kvs_bank``
======================

The partition holds one bank of 256 rows of 512 bits, a write buffer of ``WBUF_DEPTH`` beats and the read path.
``WBUF_DEPTH`` is 6, and the top passes no other value. The spine drives the partition with read commands and
write beats and merges its read data with that of the other partitions. Every input and output is registered at
the pins. A budget is the outside share of the period, counted from the mean clock arrival at the pin registers:
65% for most pins, 72% for the write row and data and 79% for the read data (*Sohar-KVS plan*, section Budget
revision). The least outside delays are 25 ps for the read command, 35 ps for the write beat, -10 ps for the read
data and 0 for the other pins.

.. list-table::
   :header-rows: 1
   :widths: 16 6 8 20 50

   * - Port
     - Dir
     - Width
     - Budget
     - Function
   * - ``clk``
     - in
     - 1
     -
     - Core clock
   * - ``rst_n``
     - in
     - 1
     - input 613 ps
     - Synchronous reset from the spine, active low
   * - ``rc_valid``, ``rc_row``
     - in
     - 1, 8
     - input 613 ps
     - Read command for one row
   * - ``wc_valid``, ``wc_half``
     - in
     - 1, 1
     - input 613 ps
     - Write beat valid, and the half of the row that it writes
   * - ``wc_row``, ``wc_data``
     - in
     - 8, 256
     - input 679 ps
     - Row and data of the write beat
   * - ``wc_credit``
     - out
     - 2
     - output 613 ps
     - Number of buffer entries freed in the cycle, 0 to 2
   * - ``rd_valid``, ``rd_data``
     - out
     - 1, 512
     - output 745 ps
     - Row data of a read, zero when ``rd_valid`` is 0
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - test
     - 1, 4, 4
     - 6.5 ns in ``shift``
     - Scan enable and four chains

Reads
-----

A read command is sampled at E3. The SRAM samples the address at E4, and ``rd_valid`` and ``rd_data`` are
registered at E5, so the data is on the pins two edges after the command is sampled. A read always takes the
SRAM. It sees every write beat sampled at or before the edge that samples its command and none sampled later.
It compares its row with every valid buffer entry and takes each half from the youngest matching entry, or from
the SRAM when none matches.

Writes and credits
------------------

A write beat goes straight into the next free buffer entry at the edge that samples it (W3), and the entries
are written to the SRAM in the order they arrived. At edge t + 1, when no read command was sampled at edge t,
the oldest entry is written to the SRAM. The next entry is written with it when it is valid at that edge and
holds the other half of the same row, and a beat sampled at that same edge is never paired. ``wc_credit`` is
registered with that write and gives the number of entries freed, 0 to 2, for one cycle.

The spine holds ``WBUF_DEPTH`` credits for each bank. It spends one for each beat that it sends, samples
``wc_credit`` at W5 and can spend the returned credit at W6, so it never sends a beat to a full buffer. The
loop from spending a credit to spending it again is 4 cycles (*Sohar-KVS plan*, section Write path and credit
loop). When neither a read command nor a write beat has gone to a bank for 16 cycles, the spine's count for that
bank equals ``WBUF_DEPTH``. In every cycle in which a beat waits for a bank's credit, the spine sends that bank
no read command at the next edge, so the bank can write its oldest entry.

Reset
-----

``rst_n`` is a synchronous reset, registered at the pin. The spine registers the core's synchronized reset once
more for each partition, so a partition enters and leaves reset two ``clk`` edges after the spine. While in reset
the partition drives ``rd_valid``, ``rd_data`` and ``wc_credit`` to 0 and empties its buffer. Reads in flight
are lost, and the SRAM contents are kept. A beat still in the buffer when the reset reaches the pin may or may
not be written to the SRAM, so its row half is undefined until it is written again. The top never shows this,
because every length is 0 after a core reset. The partition takes commands and beats at every edge after the one at
which its pin register samples ``rst_n`` high, and drops any presented at that edge. The first write beat after
a reset reaches the pins no earlier than five edges after the spine's release, and the first read command
follows the initial credits, so no command reaches a partition in reset.
