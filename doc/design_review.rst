=======================
Sohar-KVS design review
=======================

The plan was reviewed against the requirements before any design work, and the findings below were fixed in
*Sohar-KVS plan* and *Sohar-KVS interface*. Rows DR-1 to DR-12 come from the review of the plan, and rows R2-1 to
R2-5 from a second review of the interface. Row MT-1 works through the one top mutant that the mutant analysis
cannot catch, in the reset synchronizer's bypass cells. Rows RM2 and ECO-1 to ECO-8 come from the review of
revision 2 of the register map, which release 1.2 makes by an ECO on the routed top of release 1.1, and rows SP-1
and SP-2 from the review of the partition's spare cells, which release 1.3 adds by an ECO on the routed partition
B9. Rows MO-1 to MO-4 come from the review of revision 3 of the register map, which release 1.4 makes in metal only
on E7 with the spine's spare cells. Rows G-1 to G-4 come from the review of the 1.15 GHz speed grade, which release
1.5 builds as a new implementation of both levels at 869 ps. The ECO and metal-only configurations named in rows
ECO-1 to ECO-8 and MO-1 to MO-4 run at commit f012012; release 1.5 lays the top out again from the RTL of revision
3, and its bench runs ``release_done`` and ``release_done_resets`` still cover rows MO-1 to MO-4 at the ports. No
requirement was eased. In the last column a name
such as ``errors`` is a run of the top-level testbench (``+test=errors``), B1 and B2 are layout runs of the
partition, and the two Murphi models are the message model and the pipeline model. *Sohar-KVS plan*, section
Verification, lists what each testbench run drives.

.. list-table::
   :header-rows: 1
   :widths: 7 37 8 28 20

   * - Finding
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - DR-1
     - Appends stream into one bank at one beat a cycle with no reads. With a pin register ahead of the write
       buffer and a registered credit count, a credit returned five cycles after it was spent, so four credits
       carried four beats in five cycles and ``wr_ready`` fell once per token.
     - serious
     - The bank writes a beat straight into an entry at its pins, so the credit loop is 4 cycles.
       ``WBUF_DEPTH`` is 4 to 6, with one more entry for each station on the write path.
     - ``page_cross`` (no stall at depth 6), ``findings`` (back-to-back appends into a quiet bank), message
       model
   * - DR-2
     - A bank is read every cycle while a token is appended into it. The two halves of a row are written
       together in an idle cycle, but one credit came back. After four such pairs the spine counted a full
       buffer that was empty, writes to the bank stopped, and reads and credits stopped behind them.
     - serious
     - ``wc_credit`` is a two-bit count of the entries freed in the cycle.
     - ``ordering``, ``findings`` and ``resets`` (tokens into a bank read without a break, then back-to-back
       appends once it is quiet), with the 16-cycle credit assertion, pipeline model
   * - DR-3
     - Token 3 of sequence 5 carries ``wr_last`` on its fifth beat, or needs a page when none is free. It was
       dropped but counted as accepted, so a read of it waited forever for its commit, and a release of the
       sequence waited on that read.
     - serious
     - Only fully placed tokens count. A fault drops the whole transfer and moves neither length. Rows at or
       beyond the accepted length, at token 64 or above, or on an unmapped page return error beats at once.
     - ``errors`` (early ``wr_last``, no free page, full sequence, then reads of the dropped tokens),
       ``random``, message model
   * - DR-4
     - A fill of page 0 of a full sequence waited for a credit while a later read of token 0 returned the old
       half. A fill of page 5 of a sequence of 10 tokens hid tokens 40 to 47 or exposed tokens 10 to 15, which
       were never written.
     - serious
     - A fill is taken only for the next logical page and counted at its last beat. Any other fill is dropped
       with ``FILL_PAGE``, so data is never overwritten while it can be read.
     - ``errors`` (fills of a mapped page, past the length and off a page boundary), ``ordering`` (the next
       page filled and read at its last beat), message model
   * - DR-5
     - Sequence 3 is released while its page 0 maps physical page 5, which then goes to sequence 7. A fill of
       sequence 3 page 0 found the old entry valid and overwrote sequence 7's data, and a second release freed
       page 5 again. Gated table rows could also keep their power-up valid bits through reset.
     - serious
     - Release clears the sequence's eight valid bits in the cycle that frees its pages, reset clears every
       valid bit, and each row's gate enable includes reset and release.
     - ``release`` and ``findings`` (release, reuse by another sequence, refill of the released one), with the
       assertion that free and mapped pages add up to 64, ``resets`` from a random state
   * - DR-6
     - With every page allocated, a release frees eight, and a page-opening beat in the next cycle still saw no
       free page and was dropped. With page 5 next free, a release of page 2 still gave out page 5.
     - minor
     - The next-free page is recomputed after every allocation and release, before the next allocation.
     - ``errors`` (every page used, a release, a page opened at once), ``release`` (page-opening appends
       swept across a release)
   * - DR-7
     - An outline of 135 x 110 um gave (5,618 + 2,800) / 14,850 = 56.7%, and about 60% with hold cells and
       growth, against 54%.
     - minor
     - The partition's height is derived from its synthesized cell area at 54%, which gives 139.968 x 98.28 um,
       and the top's die follows from the partition outline.
     - B2 (53.1% placed), the floorplan check in CI
   * - DR-8
     - The key beats of token 5 are accepted and a read of token 5 returns error beats, although the rule then
       promised every beat accepted before the request.
     - minor
     - The ordering rule is stated for whole tokens.
     - ``ordering`` (requests at, before and after a token's last beat), ``errors``
   * - DR-9
     - ``rst_n`` falls between two edges and the registered ``wr_ready`` is still 1 at the next edge. The sender
       hands over a beat that the reset of the skid buffer clears at that same edge.
     - minor
     - ``wr_ready`` and ``pready`` are ANDed with their domain's asynchronously asserted reset.
     - Every run, which fails when ``wr_ready`` or ``pready`` is 1, or a transfer completes, at an edge where its
       domain's reset is asserted
   * - DR-10
     - The SRAM clock to output was budgeted at 218 ps, the typical view's figure without the 10% derate of a
       typical-only view.
     - minor
     - The budget is 240 ps, and the figure is marked as an estimate.
     - B2 (placed timing with the derate in the constraints), and the routed sign-off runs B8 and T12 with the
       same derate
   * - DR-11
     - The 4 mW added to each macro comes on top of the model's own clock power of about 2.9 mW, so each macro
       counts about 6.9 mW.
     - minor
     - None. The 4 mW is kept as added power, which makes the IR figure pessimistic, and the plan says so.
     - Static IR of both levels at sign-off: 0.34% in the partition (B8), 1.33% at the top (T12)
   * - DR-12
     - Setting the write-buffer depth by cell count could add entries only to reach a size.
     - minor
     - None. The depth is the requirement's own sizing parameter, each entry absorbs writes while its bank is
       read, and the credit loop bounds it below at 4.
     - Synthesis at depths 4, 5 and 6, B1 and B2
   * - R2-1
     - A release takes effect while the producer pauses between the beats of an append. The pages are freed
       and given to another sequence, and the rest of the token is then written through a cleared table.
     - serious
     - A release also waits while a transfer of the sequence is partly accepted, until its last beat is placed
       or dropped. A core reset cancels a pending release.
     - ``release`` (release with half a token accepted), ``findings`` (release after 1 to 7 beats of a token
       and inside a fill), message model
   * - R2-2
     - A core reset cuts a fill, and the producer, which does not share ``rst_n``, sends the rest of it. When a
       fill's tokens were counted every eight beats, the first eight remaining beats became a readable token 0
       of the reset sequence, holding data of another token.
     - serious
     - A fill's tokens become complete only at its last beat. The remainder ends with ``wr_last`` at the wrong
       beat and is dropped whole with ``BEAT_ORDER``.
     - ``ordering`` and ``errors`` (requests at a fill's last beat), ``resets`` (a token cut by a core reset
       and finished after it, and a fill of page 0 cut after 32 beats by a core reset alone, whose remainder is
       dropped with ``BEAT_ORDER``, reads as error beats and is then sent again in full)
   * - R2-3
     - The length check was made when a request reached the head of the queue. A request queued behind a long
       one returned data for a token completed after its acceptance, where the same request into an empty queue
       returned error beats. A check that ignored the skid buffer returned error beats for a token whose last beat
       was accepted before the request.
     - serious
     - Each request stores the accepted length at its acceptance and waits for the outcome of the sequence's
       last beats still in the append path before its first lookup.
     - ``ordering`` (requests queued behind two 256-beat requests), ``findings`` (requests one edge before,
       at and after a last beat), message model
   * - R2-4
     - The read requester leaves reset a few cycles after the block and misses the four initial credits, which
       came right after the block's release. It then holds no credit, and the read port stops for good.
     - serious
     - The requester shares ``rst_n``, and the first of the four credits comes in the 16th cycle after the
       block's reset is released.
     - ``resets`` and ``reset_sweep``, which check the four initial credits after every core reset
   * - R2-5
     - A write to ``RELEASE`` is crossing the clock bridge when one domain is reset. If the core side forgets the
       request while the APB side waits for its answer, the access never ends. If the APB side takes the old
       answer for a new access, or the core side sees the old request again, a command is lost or executed twice.
     - serious
     - A four-phase handshake. The APB side ends a waiting access with ``pslverr`` when it sees a core reset and
       starts no access until the answer is low. The core side executes nothing after its reset until it has
       seen the request low. Each reset lasts at least 50 ns, long enough for both synchronizers.
     - ``reset_sweep`` (a core or APB reset edge at each core cycle of a crossing access), ``apb``,
       ``resets``
   * - MT-1
     - ``test_mode`` is tied to 0 at the input of the bypass inverter ``u_test_mode_invert`` in ``kvs_reset_sync``.
       The AO22 then gives ``test_mode & rst_in_n | stage2``, no testbench run can tell it from the design, and the
       top's mutant analysis counts it as the one survivor of 30 drawn mutants (release run S4).
     - none
     - None, because the mutation changes no output. In test mode the bypass passes ``rst_in_n``, and the extra
       term ``stage2`` can be 1 only while ``rst_in_n`` is 1, because ``rst_in_n`` low clears ``stage2`` at once.
       In the functional mode the inverter's output is 1 anyway. The design is left as it is, and the mutant stays
       counted as a survivor.
     - ``make mutant-proof``, which proves the module equal to the mutated copy from any start state with the
       asynchronous clear of both stages, and must see a copy with the AO22's ``B2`` tied to 1 refused
   * - RM2
     - Revision 2 adds ``ERROR_BEAT`` (``ERROR`` bit 5), ``IRQ_ENABLE`` bit 5 and ``ID`` 0x4B56_5302. Cases: an
       error beat sets the bit and a beat with data does not; a clearing write against a new fault in the same
       cycle and against an error beat in the clearing window; a core reset alone and an APB reset alone with an
       error beat in flight; ``irq`` with bit 5 of ``IRQ_ENABLE`` set and clear; the delay of the ``pclk`` copy;
       the ``ID`` value.
     - change
     - Specified in *Sohar-KVS interface*, sections Error beats and Register map revisions, before the model,
       testbench and RTL were changed.
     - Revision 2 bench: in ``errors``, data and error beats, ``irq`` with and without the enable, the copy's
       delay over 32 ``clk`` phases, clearing writes swept over 160 cycles against error bursts, an APB reset and
       a core reset alone with beats in flight; in ``apb``, ``ID`` and ``IRQ_ENABLE`` bits 5:0; in ``random``,
       bit 5 against the model. Applied to the release 1.1 RTL, the bench fails in 8 of 12 runs.
   * - ECO-1
     - ``ERROR_WIDTH`` from 5 to 6 adds ``IRQ_ENABLE[5]``, two synchronizer flops of the error copy and a held data
       bit of the bridge, all on ``pclk``. Put on the ``clk`` tree and chain, ``IRQ_ENABLE[5]`` samples ``pwdata``
       on the wrong clock, equivalence fails on the register's clock, and the chain mixes clocks.
     - serious
     - Each new flop joins its own clock's tree at the nearest leaf net and its own clock's nearest chain, and no
       chain ends on a synchronizer's first stage.
     - Scan shift through every chain of the ECO's layout, crossings and equivalence in the ECO's sign-off
   * - ECO-2
     - With ``rtl/`` edited in place, make synthesizes the new RTL, and the start's DEF and netlist can never
       equal the routed top of release 1.1.
     - serious
     - The RTL, model and testbench change is a patch in ``eco/`` that make applies to a copy. ``rtl/``, ``tb/``,
       ``model/`` and the flow scripts stay as in release 1.1, and the start is rebuilt from this checkout.
     - The ECO stage, which compares the SHA-256 of the start's DEF and netlist with those of T27 and stops on a
       difference
   * - ECO-3
     - Signed off in the top's own configuration, the ECO's netlist is held to ``ID`` 0x4B56_5301 and a 5-bit
       ``ERROR`` by the RTL comparison, and pointing that configuration at the patched copy changes the frozen
       design.
     - serious
     - The ECO has a configuration of its own, ``kvs_eco``, which includes the top's locked limits and names a
       design file that lists the patched copy. The project's own checks run on the ECO's layout as well.
     - The whole sign-off of ``kvs_eco``
   * - ECO-4
     - A spare scan flop out of the chains is reported as a scan flop in no chain, and a chained one with its clock
       tied fails the check that every flop is clocked from a clock port.
     - serious
     - The spare flops stay out of the chains with their clocks tied, and the scan shift check is given their
       names with the reason.
     - Scan shift on the ECO's layout, which prints the spare list, and ``make test-scan-spares``
   * - ECO-5
     - The router moves untouched wires, the clock trunk among them. The trunk's M6 track is not reserved, and a
       bend of 33 to 40 ps between columns exceeds the least hold spare of +24.8 ps at the partition pins, on
       paths that the ECO did not touch.
     - serious
     - The ECO routes only the nets that it changes, with every other wire held, and the stage stops when the
       routed partition clock pins spread more than 2 ps beyond T27's 7.7 ps. Timing is repaired and judged on
       all paths, flat as well.
     - The goal on rerouted nets in ``kvs_eco``, the column spread of the ECO's layout, flat timing with its
       setup and hold spares
   * - ECO-6
     - The top's configuration lists ``pwdata[5]`` as an unread input, and revision 2 reads it.
     - minor
     - The ECO's configuration leaves ``pwdata[5]`` out of its list.
     - Structure check of ``kvs_eco``
   * - ECO-7
     - The plan put the return register 1,100 um from the bridge, on a die 601 um wide.
     - minor
     - Set from the placed distance. ``rdat_error`` is placed 512 um east of the ``ERROR`` flags, less than the
       600 um that the read data crosses in one cycle, so no stage is added.
     - Setup of the ECO's layout in sign-off and flat timing
   * - ECO-8
     - The number of ``clk`` cycles from an error beat to ``ERROR[5]`` was not fixed, nor what a beat does just
       before a clearing write.
     - minor
     - *Sohar-KVS interface*, section Error beats, fixes one cycle and the clearing window, and the testbench's
       clearing sequence allows for it.
     - ``errors`` of the revision 2 bench
   * - SP-1
     - Pointing ``kvs_eco`` and E7's GDS merge at the spared partition would leave no configuration that signs off
       E7 with B9, which is release 1.2 as handed over, and the ``kvs_eco`` rows of the record and of run S6 would
       describe another layout under the same name.
     - serious
     - ``kvs_eco`` and its merge stay as in release 1.2. Release 1.3's top has its own configuration,
       ``kvs_eco_spares``, which names E7's DEF and netlist, checked against the SHA-256 sums of S6
       (``bank_eco/top_start.sha256``), merges them with the spared partition's GDS into a GDS of its own, keeps
       the ``[frozen]`` table of ``kvs_eco`` against T27 and has its own record rows.
     - The release run signing off all five configurations, and the SHA-256 check of E7 in the stage
   * - SP-2
     - A status flop inside the partition is no sizing case: the partition's only outputs are ``wc_credit``,
       ``rd_valid``, ``rd_data`` and ``scan_out``, so synthesis sweeps a flop that nothing reads, and the frozen
       pins leave no pin to show it.
     - minor
     - The set is sized from four patches in ``bank_eco/sizing/`` that end at existing outputs (the pair-drain
       condition, the credit count, the youngest-match priority of the forwarding select, and a new state bit that
       reaches ``wc_credit`` and ``rd_*``), each mapped by ``make bank-spare-sizing``, with a margin of at least
       13% over the largest case and a floor of 1% of the placed cells.
     - The sizing printout in *Partition spare cells by ECO on B9 (P1 to P4)*
   * - MO-1
     - Release 3 takes effect and sets ``RELEASE_DONE``. Before the bit is cleared, software writes ``RELEASE`` for
       sequence 4, which is accepted while a read of sequence 4 is queued, polls ``ERROR``, sees the bit of release
       3 and appends to sequence 4. The pending release then clears sequence 4 and the new tokens are lost.
     - serious
     - A write to ``RELEASE`` that the core accepts clears the bit at the edge at which it is executed, and a
       refused one leaves it, so a set bit always belongs to the latest accepted release. No release can take
       effect at that edge. *Sohar-KVS interface*, section Release done, states the promise as ``RELEASE_BUSY``
       reading 0 once the bit reads 1.
     - ``release_done`` of the revision 3 bench (a second release accepted while the first one's bit is set, with
       the bit polled while the release is pending), ``equiv`` and ``bench`` of ``kvs_rev3``
   * - MO-2
     - The revision 2 bench with only the new ``ID`` compares all 32 bits of ``ERROR`` after a release and reads
       0 where revision 3 reads 0x40. A revision 2 driver that writes 0xFFFF_FFFF to ``IRQ_ENABLE`` keeps ``irq``
       high after the first release.
     - serious
     - The claim that revision 2 software runs unchanged is dropped. The register map revisions section says that
       a driver writes 0 to undefined bits and masks ``ERROR`` to the bits that it handles. The revision 2 bench's
       model sets bit 6 at each release and clears it at each accepted write to ``RELEASE``.
     - Every run of the revision 2 bench on the revision 3 copy (``bench`` of ``kvs_rev3``, 16 items), of which
       eight failed on ``ERROR`` before the model was updated
   * - MO-3
     - The plan named the edge at which the bridge's pending release ends and the one at which the registered
       ``STATUS`` field falls as one edge.
     - minor
     - The set edge is the first, once, in *Sohar-KVS interface* (sections Page release and Release done) and in
       the model. ``RELEASE_BUSY`` falls one edge later.
     - ``release_done`` (the set edge against the credit of the last read that holds the release, and
       ``RELEASE_BUSY`` read as 0 once the bit reads 1)
   * - MO-4
     - The back-to-back release run had no expected outcome.
     - minor
     - It is the case of MO-1: the second accepted write clears the bit, and the second release sets it again.
     - ``release_done`` (the second release case)
   * - G-1
     - The plan of the grade gave the partition's ports 35%, 28% and 21% of the period as the outside's shares.
       Those are the partition's own shares, and the released constraints give the outside 65%, 72% and 79%. As
       written, the read data would leave the spine 182.5 ps of the 869 ps cycle for its part of the return path,
       about 590 ps, and the top's flow and flat timing would miss by about 400 ps on every ``rd_data`` bit.
     - serious
     - The outside takes 65%, 72% and 79% of the period (564.85, 625.68 and 686.51 ps), and the partition keeps
       35%, 28% and 21%. The shares are revised once from the grade's first flat run, per port group, with the
       slack that drove the revision in the run record.
     - Flat timing of the grade with every port group's spare time at least 0 (``make own-checks-grade``)
   * - G-2
     - A return station across the band, the fallback for the return path, delays every read beat by one edge but
       neither ``rreq_credit`` nor the edge at which a release takes effect. The first beat comes at E8, a credit
       leads its last beat by 6 edges where the interface fixes exactly 5 for a row that nothing holds back, and
       the release 1.4 bench, whose clearing race takes the release edge from the credit, sees the error beat one
       edge late and fails.
     - serious
     - The grade has no station and keeps every port's behaviour cycle for cycle. The RTL changes only where a
       timing report shows a path that threshold voltage, sizing and placement cannot close, as a patch on the
       revision 3 copy that keeps the cycle behaviour, and the testbench passes on it unchanged.
     - ``bench`` of ``kvs_1150``: every run of the locked testbench on the grade's RTL
   * - G-3
     - The partition's sign-off configuration allows a least input delay of at most 3.8% of the period, 35.8 ps at
       943 ps, and its constraints give the write beats 35 ps. As a fraction of 869 ps the bound falls to 33.0
       ps, and the sdc check fails on the write beats.
     - minor
     - Least delays are hold figures and do not scale with the period, so the grade keeps them in ps (25 ps on the
       read command, 35 ps on the write beats, -10 ps on the read data), and the bound of ``kvs_bank_1150`` stays
       35.8 ps.
     - ``sdc`` of ``kvs_bank_1150``
   * - G-4
     - The SRAM power estimate of 4 mW per macro at 943 ps scales to 4 x 943 / 869 = 4.341 mW at 869 ps. Counted as
       4.34 mW, it was rounded down, while every port delay of the grade was rounded to the pessimistic side.
     - minor
     - The grade's partition limits count 4.35 mW per macro.
     - ``power`` and ``ir`` of ``kvs_bank_1150``
