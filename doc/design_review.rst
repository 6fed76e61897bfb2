Kilwinning-RRU design review
============================

The plan for Kilwinning-RRU was reviewed before design work by reviewers who
had no part in it and had only the requirements and the plan. They worked
concrete cases through it, recomputed its budgets, and reported each fault
with a case that shows it. Findings R1 to R10 come from the first review and
R11 to R14 from a second review of the plan. R15 and R16 were found by the
testbench after the RTL was written, and their fixes are as the table says. R17 to R19 were found by the protocol models ("Kilwinning-RRU
specification, Protocol model, Findings"). R20 to R23 were found in the layout
and sign-off runs, R24 to R27 in the review of release 1.1's change, and R28
in simulation of releases 1.7 and 1.8 with evenly spaced hot-bank streams. The
1 GHz grade has findings of its own, G1 to G9, in its section below. They are
kept here in the same form. Every fix below is part of "Kilwinning-RRU
specification" or "Kilwinning-RRU interface".

Severity is high for wrong data, a lost update, a count that wraps or a
release that hangs, and medium for a missed target or a loss of rate.

The bench runs are runs of the top-level testbench, named by their plusargs.
Sign-off's bench check runs all twelve, and it passed (16 of 16 items) in run
bank-signoff-1, which gave the figures quoted with a run below. Some runs have
been extended since then to cover every bank, and the extended runs have not
been through sign-off yet.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - One retained page is read every cycle. Increments win over decrements,
       so after 256 lookups the 8-bit count wraps to 0, and a release can be
       granted while reads of the buffer are outstanding.
     - high
     - A bank raises ``cnt_high`` at a count of 240, and the top holds
       ``lkup_req_ready`` low while it is up. A waiting decrement of the same
       word joins the increment's read-modify-write.
     - bench run ``+test=counts``, peak count 249
   * - R2
     - Every lookup goes to one bank. Its inserts, deletes, decrements and
       release checks never get a slot, its credits run out, and the common
       ``upd_ready`` and ``rdc_ready`` stop all eight banks, wordline state
       updates included. The update rate falls to zero.
     - high
     - A bank requests a slot when its oldest waiting operation has made no
       progress for eight cycles, and the top drops ``lkup_req_ready`` for one
       cycle per request. Wordline state updates take no credit.
     - bench run ``+test=hotbank``, 0.9424 updates per cycle with every
       lookup in one bank
   * - R3
     - A bank has one free credit and an insert for it is accepted at edge n.
       The bank is known only after the hash, so the registered ``upd_ready``
       is still high at n+1, a second insert for that bank is accepted, and
       the queue overflows.
     - high
     - ``upd_ready`` and ``rdc_ready`` are high only while every bank has at
       least three free credits.
     - bench run ``+test=credits``
   * - R4
     - A core reset alone while host reads are outstanding clears the counts.
       The read completes that follow decrement zero counts, which either wrap
       (the buffer never releases and the chain blocks) or are lost (a release
       is granted with reads in flight).
     - high
     - A decrement of a zero count is dropped and sets ``dec_zero``. Host reads
       must be drained and the staging state sent again around a core reset
       alone.
     - bench run ``+test=core_reset``
   * - R5
     - The ring writes a new hash seed during traffic. Stored entries were
       placed under the old seed and now miss or alias, and an update and a
       lookup one cycle apart hash differently. A core reset alone also loses
       the core's copy of the seed.
     - high
     - The core copies the seed from the ring only during the clear after a
       core reset.
     - bench run ``+test=ring``
   * - R6
     - Flops with an asynchronous reset map to ``DFFASRHQNx1``, and no ASAP7
       scan flop has a reset pin, so either the reset is lost or the flops stay
       off the chains. Shifting with a reset active would also clear flops.
     - medium
     - Synchronous resets everywhere except the two reset synchronizers, which
       stay off the chains. Both reset ports are held deasserted in ``shift``.
     - ``make check-scan`` and ``check-scan-top`` shift a pattern through
       every chain at 100 MHz, and ``check-scan-faults`` must fail on the bad
       netlists that ``tests/cases/scan_fault.tcl`` makes (an SI pin open, one
       or two flops bypassed, a ``clk`` chain flop clocked by ``ring_clk``).
       ``make bank-equiv`` proves the placed scan netlist equal to the RTL
       in ``func``, and sign-off's equivalence check passed on the final
       bank (run bank-signoff-1). Closed in release 1.0.1 by ``make
       check-scan-final`` and ``check-scan-top-final``, which shift through
       every chain of the final netlists with the clock tree, hold cells and
       repair. Both passed on 2 bank chains and 18 top chains, 256 of 256
       bits each (run release-1.0.1).
   * - R7
     - A bank core sized at 56% from a netlist without scan reaches about 59%
       once the ``SDFHx1`` flops (25% larger) are swapped in.
     - medium
     - The outline is sized from the netlist with scan flops in, measured at
       global placement (107.41 x 107.46 um in the signed-off bank).
     - ``make bank-floorplan-check``, in CI. Run bank-place-1 read 56.20%,
       and the check failed on a netlist with a fifth of its cells removed
       (52.65%).
   * - R8
     - A bank has 706 macro inputs, each needing about 20 ps more hold at FF
       than a flop gives. At about five buffers a pin, hold cells take 8% of
       the cell area before scan, release chain and port hold are counted, and
       the total passes 10%.
     - medium
     - HB delay cells are allowed for hold repair, the macros' clock pins hang
       on the register tree, and hold cells are budgeted by population.
     - ``make check-hold-cells-bank``, which reads 3.5% of the cell area in
       the signed-off bank (run bank-route-3), made of macro pins 1.10%, scan
       paths 1.82%, bank ports 0.39%, release chain 0.02% and other paths
       0.21%. Closed at the top in run release-1, where
       ``check-hold-cells-top`` read 5.60% of the top's cell area (4.93%
       in the bank).
   * - R9
     - A column of three regfiles (95 um tall) in the middle of a 110 um bank
       leaves about 15 um for the 266 nets of the east SRAM, a detour of about
       90 um on the bucket-to-descriptor path.
     - medium
     - The regfiles stand side by side along the bank's far edge, and each half
       of the eight-way compare sits beside its SRAM.
     - run bank-place-1 records the congestion map (no global-route edge over
       capacity) and the bucket-to-descriptor path, with 451.8 ps of slack at
       global placement. The placer put both compare halves in the middle of
       the bank, which we left as it is with that slack.
   * - R10
     - An insert that reads only one bucket half cannot see an entry with the
       same key in the other half, so an LPN can be stored twice.
     - medium
     - Inserts and deletes read the whole bucket and write the half that
       changes.
     - bench run ``+test=order`` (same LPN inserted twice, first copy in ways
       4 to 7)
   * - R11
     - LPN X is inserted in buffer 10 and then rewritten to buffer 20, which
       overwrites the entry. A delete by LPN alone, meant for the old copy,
       removes the new one, and lookups of X miss and go to the unfinished
       QLC page.
     - high
     - A delete carries buffer and page and removes the entry only when key,
       buffer and page all match. Otherwise the delete-miss counter counts it.
     - bench run ``+test=order`` (rewritten page)
   * - R12
     - A wordline state update and a lookup of another buffer in the same
       64-bit descriptor word arrive in one cycle. The regfile's read data is
       undefined when the same edge writes the word being read.
     - high
     - The macro models return X in that case, so simulation shows it.
       Descriptor writes are held in a merging write buffer that writes only
       words not being read and forwards pending entries into reads.
     - bench run ``+test=descriptor``, which reads all eight ways of a
       bucket in every bank while state updates fill the write buffer
   * - R13
     - An insert whose entry encodes all ones (key 0x1FFFFF, buffer 511, page
       3) reads as empty if written to a way, so the page is lost. Sent to the
       stash instead, it leaves the old entry of the same key in a way, and
       lookups find a stale copy.
     - high
     - The entry goes to the stash, and the way with the same key is emptied
       in the same update. With the stash full, the insert is dropped and the
       way keeps its entry.
     - bench run ``+test=allones``
   * - R14
     - One hot bank with slot requests by age alone takes 18 cycles for each
       insert or delete (two bucket accesses, each waiting eight cycles plus
       its bubble). It receives one update in eight, so the update port is held
       to 8/18 = 0.44 updates per cycle, below half rate.
     - medium
     - A bank also requests slots while its insert and delete queue holds five
       or more operations, two per insert or delete. Lookups may stall under
       this contention.
     - bench run ``+test=hotbank``, 0.9424 updates and 0.8412 lookups per
       cycle
   * - R15
     - With one stash entry free, inserts of keys A and B that both need the
       stash are queued back to back, and a lookup of B follows. The lookup
       folds B's insert into its result, but B is dropped when it is applied,
       because A takes the last entry. The lookup has returned an entry that
       is never stored, which the order rule forbids.
     - high
     - A lookup decides the drop itself when nothing is pending ahead of the
       insert, and otherwise counts the insert as stored. The interface lets
       a lookup of a dropped insert's key return either entry for 64 cycles
       after the insert, and ``stash_full`` records the drop.
     - bench runs ``+test=stash`` (one insert dropped in every bank with the
       stash full, with lookups of its key around it) and ``+test=allones``.
       The reference model accepts either result inside the 64 cycles.
   * - R16
     - ``rst_n`` is asserted between two ``clk`` edges while a lookup is
       offered. The ready and result outputs are registers with a synchronous
       reset, so at the first edge after the assertion they still show their
       old values, and the lookup is taken at that edge and then lost. The
       interface had said the readies are low from the assertion. Timing of
       release 1.6's layout found the second half: there the readies fall
       from the assertion, but the registers that take the transfers were
       still cleared at the first edge by the same synchronizer output, which
       reaches them sooner than a ready's fall reaches a requester within its
       output delay, so for ``rst_n`` falling late in a cycle a transfer that
       the requester counts as accepted is lost.
     - high
     - Each ready output is its flag gated by the core reset synchronizer's
       output, which the assertion clears at once, so the readies are low from
       the assertion. The registers that take a transfer at a port take the
       flag and are reset one edge later, from ``core_rst_n``, so none is
       cleared at an edge at which its ready can still be taken as high
       ("Kilwinning-RRU specification, Resets"). The flags and response
       outputs are reset at the first edge. Releases 1.7 and 1.8 have both
       changes; release 1.6 has the gated readies only, and releases 1.0 to
       1.5 keep the flags on the pins.
     - ``make reset-window`` (the latest fall of each ready against its
       output delay and the earliest clear of each of its port's registers,
       at SS and FF on the changed top, with release 1.6's top as the bad
       input, which misses at all four ports); the locked bench's check at
       the first edge of a core reset (every
       ready low there) in runs ``+test=core_reset``, ``+test=ring``,
       ``+test=random +seed=7``, ``+test=hotbank+slots``,
       ``+test=allones+delete_after_drop`` and
       ``+test=release+release_fence+retain_rule``, with results and grants
       judged from the second edge and the exact edge at which the readies
       rise; it passes on releases 1.6, 1.7 and 1.8 (runs release-1.6 and
       release-1.7) and fails on releases 1.0 to 1.5, whose rows stand in
       ``signoff/pending``; and ``make check-xprop`` (every valid, ready and
       ``ring_out`` output known from the fourth edge after the assertion)
   * - R17
     - B is set retained at edge n, a lookup of X and the mark of B arrive
       at n+1, and the release of B at r = n+2. The token reaches bank 3 two
       edges ahead of an update accepted in the same cycle, and the check's
       first descriptor read at r+3 misses the state updates accepted at r-3
       to r-1. A check that passed on that read would let the lookup's
       increment land after the count read, and the grant would come with
       the read of X outstanding.
     - high
     - No RTL change. Every state update of the buffer restarts the check as
       it leaves the bank's three-cycle delay. The last update accepted
       before the release does so in the cycle after r+5, and the check
       cannot pass before r+8. The models now restart the check in the same
       way, and both fail without the restart.
     - bench run ``+test=release_fence`` (both directed tests of the
       finding), chained in ``+test=release+release_fence+retain_rule``
   * - R18
     - The release of B is accepted and waits on a read of Y. B is then set
       retained and X is inserted with buffer B. A lookup of X in bank 3 takes
       a retained slot after the token has left bank 3, and the grant comes
       with that read outstanding. No bank can see it, because the state
       update arrives after the token has passed.
     - high
     - The interface forbids setting a buffer retained between its release
       request and its grant, and leaves the unit's behaviour undefined when
       this is broken. The message model keeps the rule as an assumption on
       the staging manager.
     - bench run ``+test=retain_rule``, chained in
       ``+test=release+release_fence+retain_rule``, and its bad-input case
       ``+test=retain_violation``, in which the reference model must flag the
       stimulus and the run must fail
   * - R19
     - The all-ones key of a bucket stands in a way with buffer D and page Q,
       and the stash is full. An all-ones insert of that key is queued behind
       another insert, so the lookup counts it as stored, and a delete of the
       all-ones word follows. A lookup of the key after the delete misses,
       which the full-stash exception did not allow. The delete itself meets
       (D, Q), changes nothing and counts a delete miss.
     - high
     - No RTL change. The exception in "Kilwinning-RRU interface, Order" now
       allows the result of the later queued updates of the key applied with
       or without the dropped insert, for the same 64 cycles. Once the queue
       has drained the lookup returns (D, Q), and ``stash_full`` is set.
     - bench run ``+test=delete_after_drop`` in every bank, chained in
       ``+test=allones+delete_after_drop``
   * - R20
     - The top's static drop read 5.36% on VDD and 5.73% on VSS against its
       1.5% share. The analysis takes each bank's current in at the middle
       row of the bank's M5 supply pins, and the nearest stack of the top
       stood 3.55 um away on a 0.12 um pin, which alone took about 29 mV
       of the 37.5 mV (runs/top-ir-1.rst).
     - medium
     - The bank's M5 straps stand at 2.688 um (40 pins a net), the top's M8
       straps run in VDD and VSS pairs along each bank row's middle row at
       11.22 um, and the M9 straps at 10.8 um.
     - sign-off's ``ir`` check at the top (1.13% and 1.31% on the first
       layout with the new grid)
   * - R21
     - The top's repair on the global routes put about 2,900 buffers into the
       spine, on nets that run into or beside the banks, against crosstalk.
       No net broke a slew, load or fanout limit before it, and setup lost
       15 ps.
     - medium
     - The repair on the global routes runs at the top only when the routes
       break a limit. Slew, load and fanout are still judged by sign-off's
       ``electrical`` check on the extracted top.
     - the global route log's count of limit misses, and ``electrical``
   * - R22
     - With the port budgets from flat timing, the bank's layout constraints
       took chain 0's functional budgets (875 and 855 ps), which come from
       paths that functional mode switches off. Every ``scan_en`` endpoint
       then missed setup by 100 ps in the flow, and repair chased it through
       the bank, while sign-off passed.
     - medium
     - Layout keeps 40% of the period on chain 0's ports. Shift mode judges
       their setup at 10 ns.
     - the budget readback in ``make port-budgets`` and the bank flow's stage
       reports
   * - R23
     - Sign-off's gate-level runs of the top served wrong ring headers in nine
       of twelve runs, on both netlists. The simulator did not re-evaluate two
       gates of the top's ring node that read only ``ring_in`` when the
       bench's class wrote the interface (runs/top-gatesim-1.rst).
     - medium
     - The bench drives ``ring_in`` from a module variable set after its ring
       step. The design did not change.
     - sign-off's ``gatesim`` check, and ``make check-gatesim-top`` with the
       banks as their final netlists

Release 1.1
-----------

Release 1.1 changes the bank's occupancy slot requests (see "Kilwinning-RRU
specification, Contention and stalls"). Before the RTL patch was written, the
change and the rule as worded in the documents went to one reviewer who had
only the requirements, the specification and the change. The reviewer built a
model of the queue and slot logic of eight banks with an apply engine written
from the specification, so the rates quoted below come from that model and
not from the design. Cases that found no fault: every kind of update at the
hot bank (each takes one queue place and a read and a write of its bucket,
and the fold never reads the occupancy), the count's high-water margin (slot
requests only remove accepted lookups, so the 240 mark and the 15 increments
in flight are unchanged), release checks and decrements under a hot bank (each
occupancy episode pulses in its first cycle and the hold-off loads only when
an episode ends), the release fence, lookup latency, a core reset at the edge
where the queue holds four with an operation leaving, credits, and pulses of
several banks in one cycle.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R24
     - The rule was worded as four or more operations "not counting one that
       leaves", but the RTL line ``valid[3] && !remove`` makes no request in
       a cycle in which an operation leaves, even with five to eight queued.
       Eight inserts to one bank in consecutive cycles give two low cycles of
       ``lkup_req_ready`` where the wording gives four.
     - medium
     - The documents now state the rule as the RTL has it: four or more
       operations and none leaving at that edge. It meets the rates on every
       stream (run hotbank-1), and the wording's variant took more lookups in
       the reviewer's model.
     - the ECO bench's ``slots`` burst check
   * - R25
     - The hot-bank rates were promised without a traffic condition. An
       insert or delete at the hot bank takes two cycles without a lookup
       there, so lookups can't exceed 1 - 2fU. With 20% of updates going to
       the hot bank as inserts and deletes, the model gave 0.676 lookups and
       0.811 updates per cycle.
     - medium
     - The interface states the rates for a hot bank that receives at most
       12% of all updates as inserts and deletes, and the specification
       derives the 13.9% beyond which no slot rule can give both.
     - the ECO bench's ``hotbank`` streams, 7.8 to 12.2% (run hotbank-1)
   * - R26
     - Six inserts to one bank in consecutive cycles under uniform traffic
       reach four with none leaving and cost one lookup, where release 1.0
       needed seven. The specification said a queue touching four costs no
       lookup. In the model, uniform lookups fell from 0.9997 to 0.9980 per
       cycle over 400,000 cycles.
     - low
     - The specification says which bursts cost a lookup. The ``workload``
       run keeps 1.0 lookups and 1.0 updates per cycle.
     - ``+test=workload`` on the ECO's RTL
   * - R27
     - The new text credited release 1.0's and release 1.1's figures to one
       run, and release 1.0's first-stream figures differ from those the
       older text quoted (0.9412 and 0.8450 against 0.9424 and 0.8412).
     - low
     - The specification names the run of each figure and says that the
       older figures came before R17 to R19.
     - runs hotbank-1 and bank-signoff-1
   * - R28
     - Every lookup goes to one bank, and 11% of all updates go to it, evenly
       spaced, alternately as an insert of a new key and a delete of the
       oldest such entry. Lookups fall to 0.7096 per cycle (0.6800 at 12%),
       where the interface promises 0.75 up to 12%. With three queued nothing
       is requested, since the 14-cycle hold-off starts again after every
       occupancy episode, and the occupancy pattern's phase restarts whenever
       an operation leaves. Reads then start in the first of two adjacent
       gaps, their writes meet a lookup and are held, and the operation
       behind is read and refused. Each insert or delete took 2.62 gaps.
     - medium
     - A starved bank (a lookup or its own gap in its input register for 16
       cycles running) asks for a pair of gaps two cycles apart for each
       insert or delete whose read has not started, beyond the pairs on their
       way, with pairs at least four cycles apart. Elsewhere the age and
       occupancy rules stand (releases 1.9 and 1.10).
     - ``make hot-share`` (even streams at 10 to 12%, random at 12%), which
       fails on releases 1.7 and 1.8 (``make hot-share-bad``); bench run
       ``+test=hotbank+slots``

The runs named for R17 to R19 passed in bench-only sign-off runs of the top
and of the bank (16 of 16 items each). They have not been through a whole
sign-off run yet.

The other bench runs cover the plan as a whole rather than one finding.
``+test=workload`` measures the sustained rate and the latency (1.0 lookups
and 1.0 updates per cycle, 12 cycles), and ``+test=stash``, ``+test=release``
and ``+test=random`` cover the stash, the release chain and a random mix of
all operations.

The 1 GHz grade
---------------

The grade's plan was reviewed twice. The first review read the requirements,
the plan's section on the grade and release 1.1's figures, with nothing run,
and recomputed the budgets at 1.000 ns (G1 to G5). The plan was fixed for each
case before the grade was laid out. The second review had only the
requirements, the specification's section "The 1 GHz grade" as first written
and the release's run records, and worked cases through it (G6 to G9). The
grade needs no RTL change, so no patch of its own exists and no equivalence
proof beyond the sign-off's was needed.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - Port budgets stay in picoseconds, so the whole 176 ps comes out of the
       part inside each level. The top's ``scan_out[8]`` from bank 4's last
       chain flop (+144 ps at 850 MHz) misses by about 30 ps, and the bank's
       chain 0 port paths by 18 and 85 ps.
     - high
     - The top's long scan nets buffered by layout with a reserve of 90 ps
       (inputs) and 60 ps (outputs) on the scan ports, and the bank's port
       budgets set before layout and derived again from the grade's flat
       timing. The stitching already puts chain 0's last flop beside
       ``scan_out[0]`` (2 um in run release-1.2), but its first flop lies
       55 um from ``scan_in[0]``; the input closed without moving it
       (+18.0 ps in sign-off).
     - runs grade-1 (placed and routed timing of the port groups) and
       release-1.2 (flat timing in all eight placements, ``make
       grade-port-budgets``)
   * - G2
     - With currents growing with the clock, the top's drop goes from 1.31%
       to about 1.54% on VSS, over its 1.5% share, and the known remedies
       move supply pins that the grade keeps.
     - medium
     - The 3% per rail is shared as 1.0% bank and 2.0% top for the grade,
       with the supply pins where they are.
     - the grade's ``ir`` check at each level (run release-1.2)
   * - G3
     - The plan aimed at the serial lookup path. The first endpoints to fail
       are the stash clock gate enables (about -73 ps), the east bucket
       SRAM's write data (about -56 ps) and the same-buffer count update
       (about -43 ps).
     - medium
     - SLVT and sizing by slack in layout repair (synthesis keeps to LVT and
       RVT). The stash gates closed without being moved: the gate enables
       and the count update kept more than 50 ps in every routed layout, and
       the SRAMs' write data came second only to the scan ports.
     - run grade-1 (paths by class), the grade's sign-off ``slack``
   * - G4
     - The locked testbench cannot judge an RTL change alone: mutant 99 and
       five others survive it.
     - medium
     - No RTL change was made. A case for mutant 99 was sought outside the
       locked files and not found (see Mutants).
     - sign-off ``rtl`` and ``equiv`` of the grade's netlists against
       release 1.1's RTL
   * - G5
     - The flow sized the bank's outline from its netlist at 56%, and the
       placed-design check held 56 +/- 1%, so a larger grade netlist changes
       the outline or fails the check.
     - low
     - The grade sets the release's outlines explicitly, and the placed
       checks hold it to them and to its own utilization bound of 60% at
       global placement ("Kilwinning-RRU specification, The 1 GHz grade").
     - ``make grade-check-place``, ``grade-floorplan-check`` and their bad
       inputs in ``grade-place-faults``; sign-off ``frozen`` (outline, pins,
       pin order)
   * - G6
     - The specification listed no path of the top at 1.000 ns. Taking
       176 ps from release 1's figures, the flat group inside the spine goes
       from +172.6 to -3.4 ps and the top's sign-off worst from +143.4 to
       -32.6 ps.
     - high
     - The top was laid out again at 1.000 ns with SLVT open to its repair,
       and its own paths closed there. The specification now gives the top's
       and the flat figures of the grade.
     - the grade top's sign-off ``slack`` and flat timing by group (run
       release-1.2)
   * - G7
     - Chain 0's input budget of 720 ps misses on the plan's own numbers:
       the first layout needed 248.8 ps inside, and 720 ps leaves 245 ps.
     - medium
     - Layout now gives ``scan_in[0]`` its functional budget, so hold
       repair no longer pads it freely, and the budget comes from flat timing
       (790 ps) with the top keeping a reserve on its scan inputs.
     - the grade bank's sign-off ``slack`` on ``scan_in[0]``, ``make
       grade-port-budgets`` (run release-1.2)
   * - G8
     - The bank path table of the specification came from runs older than
       the release, and its worst row (+103.2 ps) was not release 1.1's worst
       (+36.3 ps in sign-off).
     - medium
     - The specification's table gives the grade's own worst paths by class
       from its routed layouts.
     - run grade-1 (paths by class)
   * - G9
     - The grade kept budgets set before layout, while the hand-off asks for
       budgets rebudgeted from flat timing, and nothing checked the grade's
       flat outside delays against them.
     - medium
     - ``make grade-port-budgets`` derives the budgets from the grade's flat
       timing and fails where any placement's outside delay falls outside
       the committed budgets. The committed budgets came from the grade's
       own flat timing (third layouts), and run release-1.2 compares them
       with those derived from its final layouts.
     - ``make grade-port-budgets`` and its bad inputs in
       ``grade-flat-faults`` (run release-1.2)

Mutants
-------

Sign-off's mutant check left eight survivors in the top's draw (27 of 30 and
15 of 20 caught). We read each mutated line to see what the mutant changes and
then looked for the difference at a port or in a ring register. Two of them
change the slot requests that the specification defines, and the ``slots``
run, chained in ``+test=hotbank+slots``, now catches both. It sends every
lookup to one bank and reads that bank's slot requests at ``lkup_req_ready``:
a lone insert must give exactly two low cycles, two cycles apart, and a burst
of six inserts must never hold the port low for three cycles running. After
it the same draw caught 28 of 30 and 16 of 20.

Mutant 99 shows only when a dropped all-ones insert is still queued after the
full-stash window of 64 cycles ("Kilwinning-RRU interface, Order") and nothing
waits ahead of it. A hot bank gives that case. We measured the queue with a
probe inside the banks, in a simulation apart from the bench. Over seeds 1 to
16 of the ``hotbank`` run, an insert or delete stayed up to 77 cycles in its
bank's queue, while the operations ahead of a newly queued one had all left
within 59 cycles. The window therefore covers the time for which the bank
may count a dropped insert as stored, but not the time that the insert itself
waits. The ``delete_after_drop`` run now ends in each bank with a directed
case. With the stash full, every lookup goes to the bank's all-ones key, three
inserts of other buckets are queued, and the all-ones insert of the key
follows them at edge a and is dropped. The queue stays below five, so only age
requests serve it, one operation in about 18 cycles. The lookups take the
insert as stored up to a+50 and see the drop from a+52, and the insert leaves
the queue at about a+72. With mutant 99 they take it as stored up to a+68, and
the lookups at a+65 and later fail. Note that this margin is four cycles.

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - Mutant
     - Change
     - Caught by, or why no port shows it
   * - 9
     - bank 0 slot requests, occupancy phase never advances
     - ``slots``: bank 0 pulses in every cycle while its queue is full, and
       the port was low 12 cycles running
   * - 91
     - bank 2 slot requests, the second pulse of a pair is lost
     - ``slots``: the two low cycles of one insert came 15 cycles apart
   * - 99
     - bank 5, a queued all-ones insert that will be dropped is not seen as
       dropped by lookups
     - ``delete_after_drop`` on release 1.0: the lookups of the key from
       a+65 to a+68 return (511, 3), after the window, where the bank has to
       see the drop. From release 1.1 on it survives, and a proof shows why
       (below)
   * - 13
     - bank 4 ring node, ``writing`` inverted
     - Not observable. The inverted bit also feeds the register's hold path,
       so it toggles after the header and is back to the true value in the
       data phase, the only phase that uses it.
   * - 29
     - column 1, reset value of ``lkup_bucket_out`` bit 4
     - Not observable. The register loads the hashed bucket on every edge
       after the reset, and the banks use the bucket only with a lookup
       valid, which the reset clears.
   * - 93
     - bank 4 descriptor delay, reset of the second stage's valid lost
     - Not observable. An update in that stage survives the reset, but by
       the time it arrives its fields hold the zeros of the spine registers'
       reset, so it writes the cleared descriptor into buffer 0.
   * - 102
     - bank 5 descriptor write buffer, a placed entry 1 also writes its low
       half
     - Not observable. The low half's valid bit is cleared on the same edge,
       so neither the regfile write mask nor forwarding uses that data before
       an update of that half rewrites it.
   * - 109
     - bank 1 release check, buffer register loaded on every edge
     - Not observable. The register then follows bank 2's check buffer,
       which changes only when bank 2 takes a new token. Only one release is
       in progress at a time, so bank 1 holds the right buffer for as long as
       it checks. The bench holds the ports to that rule in every run.

The reason for 109 rests on a rule of the interface, that only one release is
in progress at a time. Every run fails if ``rls_req_ready`` is high between a
release's acceptance and its grant, if a grant comes with no release in
progress, or if it names another buffer. The release run fails on a copy of
the top whose ``rls_req_ready`` rises again one cycle after an acceptance, so
that a second token can enter the chain. The reasons for 13, 29, 93 and 102
rest on details inside the design (a register's hold path, a reset value that
the next edge overwrites, zero fields in the spine registers, a valid bit
cleared on the same edge) and on no rule of the interface, so no port
assertion stands behind them.

Both bad inputs run in ``make check-faults``: the mutant 99 change in every
bank must fail ``+test=allones+delete_after_drop``, and the early
``rls_req_ready`` must fail ``+test=release+release_fence+retain_rule``.

The figures come from bench-only and mutant-only sign-off runs of the top
(bench 16 of 16 items, mutants 28 of 30 and 17 of 20) and a bench-only run of
the bank (16 of 16). The five uncaught mutants are 13, 29, 93, 102 and 109, and
their reasons come from reading the RTL, not from a proof.

Under release 1.1's rule the directed case of ``delete_after_drop`` no longer
catches mutant 99. Three operations ahead of the dropped insert make four
queued, so occupancy requests now drain the queue by about edge a+20, and with
fewer than four queued only age requests serve it, one operation in about 18
cycles, so the insert is applied by about a+52. In either case it leaves
before the full-stash window of 64 cycles ends, and what the mutant changes
stays within what the interface allows. The ECO's mutant draws (bench-only
and mutant-only sign-off runs on the patched tree) caught 28 of 30 and 16 of
20 at the top and 28 of 30 and 19 of 20 in the bank's configuration, and 99
is among the top's survivors.

For the grade we looked for traffic that keeps a dropped insert queued past
the full-stash window under release 1.1's rule, and found none, so mutant 99
of the top's draw stays a survivor for that reason. A fourth queued operation
now starts occupancy requests, and with three or fewer the bank gets a pair of
free edges about every 18 cycles, enough for one operation, so the insert
leaves about 3 x 18 cycles after it was accepted. With a probe inside the
banks (a scratch copy of the tree, not part of the project) we measured at most
59 cycles in 80 hot-bank streams and at most 55 in 760 directed cases in bank
5 with decrements, idle cycles and lookups to another bank, where release
1.0's rule gave 74. With the mutant in every bank, the directed case's
lookups took the insert as stored up to a+51, which the interface allows. The
reasoning came from reading the RTL and a cycle trace of one bank, not from a
proof, and the 59 cycles were the worst seen, not a bound.

A property now decides both ("Kilwinning-RRU specification, The full-stash
window", run window-1). On release 1.1's RTL, which releases 1.2 to 1.4
share, k-induction proves that no operation is pending ahead of an insert 52
cycles after its load (edge a+4), and a bounded search reaches 51, so every
lookup accepted from a+53 on sees a drop: the window is kept with 12 cycles
to spare, and this item is closed. Mutant 99 differs from the RTL only while
a dropped all-ones insert is queued and not done, and k-induction proves that
such an insert is done within 62 cycles of its load (61 is reached), and
that the drop a lookup predicts is the one that the insert meets (W2 below,
run window-2). A
lookup accepted at a+65 or later reads the queue at load+64 and never finds
it, so the mutant's results stay inside what the interface allows, and
mutant 99 survives for that proved reason. Both properties break on release
1.0's RTL (the window at step 84, the dropped insert still queued at 64
cycles at step 83), which is why release 1.0.1's directed case caught the
mutant there.

The 59 cycles above came from a probe outside the project whose measuring
points were not kept, so they cannot be set beside the proof's 51 cycles,
which count from the insert's load to the last operation ahead being done.

The bank's configuration draws its mutants inside ``u_bank_0`` and runs them
under the top's bench. Its draw in the grade's release runs (run release-1.2)
left three survivors, which this section had not named before. The locked
bench cannot change, so a second bench outside it
(``tests/bench/rru_mutant_cases_tb.sv``) has a directed case for each, judged
against the interface. ``make check-mutant-cases`` runs it on the patched tree,
which must pass with 100 seeds, and on a copy with each mutant in bank 0 only
(``tests/cases/mutant_*.patch``), which must fail its case. It runs in CI.
Sign-off's own mutant check runs the locked bench alone, so its draw still
lists the three as survivors. Naming the new bench in the released
configurations would change them after the release.

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - Mutant
     - Change
     - Caught by
   * - 7
     - bank 0 ring node, register 0's address decode always hits
     - ``ring_missing_register``: with ``dec_zero`` set by a read complete of
       a zero count, reads of bank 0's missing addresses 0x03, 0x80 and 0xFF
       return 0x02 where the interface gives 0 ("Kilwinning-RRU interface,
       Configuration ring")
   * - 22
     - bank 0, bit 4 of a folded insert's entry stuck at 1 in the compare
       against the second pending word
     - ``fold_pending_conflict``: a lookup that meets a queued insert misses
       the descriptor write pending in the buffer's second entry, and the
       regfile reads and writes one word on the same edge. The lookup of the
       inserted key returns kind 0 with every field 0 where kind 2 (SLC copy)
       is expected ("Kilwinning-RRU interface, Order").
   * - 106
     - bank 0 descriptor write buffer, the reset of the second entry's
       valid bit lost
     - ``descriptor_reset``: after the power-up reset, one entry per buffer
       is stored and looked up, and each must show a cleared descriptor. The
       mutant shows only where random power-up values set the entry's valid
       bit (about one seed in four with Verilator 5.046), so the check runs
       up to 100 seeds and stops at the first that fails. By reading, a core
       reset while the second entry holds a write would show it as well. The
       case makes none, and the locked bench's core resets in traffic did not
       reach that state in release 1.6's draw, where the mutant survives as
       107 (``rru_bank_eco2``, run release-1.6).

The wide-bucket derivative's bank configuration draws its mutants inside
``u_bank_0`` of the derivative's tree and runs them under the top's bench, as
release 1.4's does. The draw caught 28 of 30 (one more proved equivalent) and
19 of 20, as release 1.4's did, and line and branch coverage stayed at 100%
(656 lines and 233 branches, where release 1.4 had 658 and 237, because the two
half writes and their data selects are gone). Three of the drawn mutants lie
in the code that the derivative changed, and the locked bench caught each: bit
61 of the SRAM's write data inverted (13), the apply's term of
``bucket_write`` inverted (100), and the apply's ``write`` stuck at 0 (109).
The survivors are release 1.4's three, with 106 now numbered 107. Each lies in
code that the derivative leaves alone, and no bucket write reaches it. ``make
check-wide-mutant-cases`` runs the directed cases above on the derivative's
tree, which must pass with 100 seeds, and on a copy with each mutant in bank 0
(the same ``tests/cases/mutant_*.patch``), which must fail its case: mutant 7
fails ``ring_missing_register`` and mutant 22 ``fold_pending_conflict`` at seed
1, and mutant 107 fails ``descriptor_reset`` first at seed 8. The derivative's
top draw left 13, 28, 93, 99, 102 and 109, release 1.4's top survivors with 29
now numbered 28, and their reasons above stand. Release 1.6's top draw left
the same six changes as 13, 28, 93, 98, 101 and 108 (28 of 30 and 16 of 20),
and its bank configuration's draw 7, 22 and 107 (run release-1.6). Its bank
RTL is release 1.5's, which ``make check-wide-mutant-cases`` runs. Release
1.7's draws left the same: 13, 28, 93, 98, 101 and 108 at the top and 7, 22
and 107 in the bank configuration. Release 1.8's top draw left the same six
changes with 28 numbered 29, and its bank configuration's draw 7, 22 and 106,
release 1.4's three, which ``make check-mutant-cases`` runs (run
release-1.7). None of the survivors lies in the reset of the port registers,
whose timing the reset window judges on the layout.

The compact derivative
----------------------

The plan of release 1.3 ("Kilwinning-RRU specification, The compact
derivative") was reviewed twice, with nothing run. The first review had the
requirements, the plan and release 1.1's figures (C1 to C4), and the plan was
fixed for each of its cases. The second review had the same
inputs with the section as fixed, recomputed the derivative's sizes, budgets
and drops, and worked cases through them (D1 to D4), and the specification
was fixed again. Figures on the drop rest on the typical-only SRAM views and
are estimates.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The top's analysis feeds each bank's current in at the middle row of
       its M5 pins, where the stacks equal the bank's M5 straps per net, 39 in
       the release and 35 in a 94.2 um core. Each stack carries 1.54 mA
       instead of 1.38 mA, and the top's VSS drop goes from 1.31% to about
       1.46% against 1.5% (estimates). The plan's "fewer M8 crossings" was
       wrong, because the M8 pitch is the row distance over 11 and every bank
       keeps nine.
     - medium
     - The 3% per rail is split as 1.0% in the bank and 2.0% in the top, as
       in the 1 GHz grade. The bank's own drop is expected near 0.7%.
     - sign-off's drop check of both levels (run release-1.3). It extracts
       the routed nets and stopped on the placed bank ("extraction found no
       routed net"), so the drops were read on the routed levels
   * - C2
     - Macros and halos do not shrink, so the cell density in the remaining
       rows rises from 37.7% to about 56.5%, and a placement density of 0.60
       leaves about 3.5 points for repair and the move of the compare halves.
       The release already had 7 global-route edges one track over at 37.7%.
     - medium
     - The routing risk is judged on row density, the hold room at the macro
       pins is sized from the hold cells that the release used there, and the
       placement density is set from the row density with room for repair.
     - run compact-1: row density measured at the first global placement
       (55.5%), hold room from the release's hold cells, density 0.62 before
       the closure's global routes
   * - C3
     - At 1.176 ns ``chain_out`` at 470 ps lets a bank spend 671 ps inside,
       while ``chain_in`` at 540 ps is 53 ps above the largest outside delay
       measured (486.9 ps at ``u_bank_4``). A compact bank whose
       ``chain_out`` path is 60 ps longer, still within its own budget,
       breaks its neighbour's ``chain_in``, as happened in the grade.
     - low
     - ``chain_in`` is set from ``chain_out``'s allowance plus the hop (about
       700 ps) before the bank is laid out, and the budgets are then derived
       from the derivative's flat timing.
     - ``chain_in`` at 780 ps (D2), and ``make compact-port-budgets``, in which
       every placement stays within the committed budgets (run compact-2)
   * - C4
     - The top's pin script gives regions only, and release 1.0's order came
       from the placer following registers that move in a new die. The
       grade's script fixes release 1.0's coordinates, which lie outside a
       417.4 um die on the east. Either way sign-off's ``frozen`` check fails
       on the pin order.
     - low
     - Release 1.0's pins are moved by one offset per edge (west and east
       down with the spine, east onto the new edge, south west with the
       channel) and fixed.
     - sign-off's ``frozen`` check of ports and pin order at both levels
       (runs compact-2 and release-1.3)

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - The grid keeps the release's M8 pitch of 11.22 um. The middle rows of
       the two bank rows now stand 112.12 um apart, 9.99 pitches where the
       release had 11.00, so the pairs counted from each row land at y 107.16
       and 107.08 um, on the spine's middle (107.12 um), where the H-tree's
       M6 branches run. The release kept its nearest pairs 5.6 um off the
       middle, and a branch that detoured around M8 stacks there spread the
       taps 19.8 ps in the early layouts of run top-route-1.
     - medium
     - The M8 pitch is the distance between the bank rows' middle rows over
       11, which is 10.19 um here (the release's 11.22 um is 123.46 / 11).
       Every bank keeps nine crossings, and the nearest pairs stand 5.10 um
       from the spine's middle.
     - the top's grid script already derives the M8 pitch this way
       (``flow/rru_top/pdn.tcl``), so only the specification changed; tap
       spread 4.1 ps at SS (run compact-2)
   * - D2
     - ``chain_in`` is set from ``chain_out``'s 671 ps plus a hop of about
       30 ps, which is 701 ps, so the 700 ps chosen is 1 ps short and keeps
       none of the 50 ps margin that budgets from flat timing keep. A bank
       that uses its ``chain_out`` budget breaks its neighbour's input. The
       grade allowed 110 ps above ``chain_out``'s inside (605 against
       495 ps).
     - low
     - ``chain_in`` at 780 ps (671 + 110), which leaves 361 ps inside the
       bank, three times the 123 ps that the release's bank used at
       ``u_bank_4``. ``chain_out`` at 470 ps still covers that inside and a
       hop of up to 109 ps.
     - constraints/rru_bank_compact.budgets.sdc; flat timing and the budget
       check of the release chain in all eight placements (run compact-2)
   * - D3
     - After the first layouts every bank port budget is derived again from
       flat timing with the release's margins, the largest outside delay plus
       50 ps. In the release that gave ``chain_in`` 540 ps, 161 ps under the
       701 ps that ``chain_out`` still allows. A bank laid out again against
       the derived budgets, as the attempts after a failure at 70% are, can
       break its neighbour's input, as the grade's derived 475 ps were
       broken.
     - low
     - After the derivation ``chain_in`` is kept at no less than
       ``chain_out``'s allowance plus the hop, as the grade kept 605 ps, and
       the budget check fails where it is not.
     - the committed ``chain_in`` stays at 780 ps where the derivation gave
       580 to 660 ps (run compact-2). ``make compact-port-budgets`` holds it
       to 701 ps, and ``make compact-flat-faults`` fails it on a copy at
       540 ps
   * - D4
     - The row density divides by 4,764 um² of rows, but the 140 um² of soft
       blockage at the macro pins keeps global placement out, so the placer
       sees 2,571.8 / 4,624 um² = 55.6%, not 54.0%. A setting five points
       above 54.0% leaves 3.4 points (157 um²) for the 240 um² that repair
       and the clock tree added in the release. That growth (56% to 58.2%)
       is run release-1's. Run release-1.2, which the plan cites, grew from
       56.42% to 57.76%.
     - low
     - Row density is taken over the rows less the soft blockages (55.6%),
       and the placement density is set at least 5.2 points above it (0.61).
       The growth is cited to run release-1.
     - density 0.62 set before the closure's global routes (run compact-1)

Spare cells
-----------

The plan of release 1.4 ("Kilwinning-RRU specification, Spare cells") was
reviewed twice, with nothing run. The first review had the requirements, the
plan and release 1.3's figures (S1 to S5), and the plan was fixed for each of
its cases before any layout. The second review had the requirements, the
specification's section as first written and release 1.3's figures, worked the
section through with the kit's LEF and Liberty and a model of the placement
rules, and showed P1 to P8. It also recomputed and found to hold the group's
cells, widths and area, the three ties, the row fit, the bank's and top's
spare area, the utilization with and without spares, the sizing case's
equations and cell counts, the hold cost of a path into a spare flop (about
4 ps at FF), the spare gates' load on the bank's tree (about 2.3%) and their
power (about 0.35 mW for the block), and that ``spare_g*`` does not match the
top's ``spare_valid`` and ``spare_data``.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - With every spare flop's and clock gate's clock pin tied low, the bank
       has 40 to 60 register clock pins that no clock reaches, which the
       timing setup check reports and no constraint can hide. A later fix
       would have to add an unbalanced branch to a routed clock leaf beside
       +10.1 ps of hold.
     - high
     - Each group's clock gate takes its clock from the tree with its enables
       tied low and clocks the group's flops, so the tree is built with them.
       Tried with one group first.
     - run spare-trial (one group: every sign-off check but the record
       passed), ``make spare-clock-report`` (spare flops within their clock's
       spread), the clock pins check of ``make spare-checks``
   * - S2
     - The bank places the same netlist at 70.62%, and the groups add about
       half a point, so a count with spares falls outside 70% within one
       point.
     - medium
     - The window applies without ``spare_g*`` cells and the total is
       reported. The placed-design and floorplan checks take that option.
     - ``make COMPACT_VARIANT=spare compact-check-place
       compact-floorplan-check``, and ``make spare-check-faults``, in which the
       placed-design check with the spares counted fails at 71.3%
   * - S3
     - Three groups of the first mix fit a six-bit counter with no margin, and
       the project's only ECO stage copies logic in as new cells, which
       ``base_layers`` forbids.
     - high
     - The mix gains a NAND2, a NOR2 and an XOR2. The specification maps the
       case gate by gate with a group to spare. The metal-only stage is the
       next release's work.
     - the specification's sizing case (with P7), and the four-groups rule of
       ``make spare-checks`` at every sizing place
   * - S4
     - The top's cells lie along a 16 um spine and up the trunk's channel, so
       a 15 um reach would need about 20 groups there.
     - medium
     - The grid applies to the bank. The top's groups go to named places,
       whose distances are checked.
     - the named-set checks of ``make spare-checks`` at the top
   * - S5
     - Groups fixed at release 1.3's register positions before global
       placement hold nothing in place, and the release chain's ends stand
       90 um apart.
     - medium
     - Groups are placed after global placement where the named register sets
       landed, and the final placement is checked for each set's distance.
     - the named-set checks of ``make spare-checks`` and their bad input
       (the queue's groups moved away)

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - Every group of the bank is on ``clk``, yet each bank has 48 flops on
       ``ring_clk``. A fix to the ring registers would need ring logic on
       ``clk`` (a new crossing) or a gate's CLK moved to another tree, which
       S1's rule forbids.
     - medium
     - The bank's ring node is a named place with a group on ``ring_clk``.
     - the clock pins check of ``make spare-checks`` (the ring node's nearest
       group on ``ring_clk``, and the bad input that swaps two gates' clocks)
   * - P2
     - A ``chain_in`` set centred at (88, 90) um has its four nearest groups at
       0, 22.0, 31.9 and 40.7 um, because the lattice column over the east
       SRAM gets no group and the set's own group suppresses the corner's.
       In 7 of 18 squares the group stands 4.7 to 8.9 um from its point,
       beyond the 1.6 um that the pitch's derivation allowed.
     - medium
     - Each sizing place gets groups of its own until four groups on its clock
       stand within 30 um. The reach rests on the cover pass and the check,
       not on the pitch.
     - ``flow/common/spare_place.tcl`` (sizing cover), the four-groups rule
       and the distance grid of ``make spare-checks`` with their bad inputs
   * - P3
     - The budgets stay release 1.3's while both trees change, and release
       1.3's record shows outside delays moving by up to 60 ps between
       assemblies against a 50 ps margin.
     - medium
     - Flat timing, the tap report and the budget check of all eight
       placements run on this release's layouts.
     - ``make COMPACT_VARIANT=spare compact-flat-timing compact-tap-report
       compact-port-budgets`` (run release-1.4)
   * - P4
     - The spares leave 354 flops off the chains and 177 clock gates with SE
       tied low, while the specification and the chain checks assume every
       flop on a chain and every gate's SE on ``scan_en``.
     - medium
     - The Test section states the exception. The scan shift, placed-design
       and floorplan checks count flops and gates named ``spare_g*`` with a
       tied SE apart, and every other flop must still be on a chain.
     - ``make COMPACT_VARIANT=spare compact-scan-final compact-scan-top-final
       compact-check-place compact-floorplan-check``, and the scan shift of
       ``make spare-check-faults`` with one spare flop renamed, which fails
   * - P5
     - Each top place has one group, so no place at the top can take the
       sizing case, and the credit logic holds 16 counters.
     - medium
     - The credit and release logic get four groups on ``clk`` within 30 um,
       and the specification states that a counter elsewhere in the spine
       takes groups from several places.
     - the four-groups rule of ``make spare-checks`` at the top's credit and
       release logic
   * - P6
     - The spares take the placement-density margin: routed row density over
       the unblocked rows goes from 0.612 to about 0.625, above the 0.62
       setting.
     - low
     - None. The density stays 0.62, since the routed banks closed with 4 to
       11 global-route overflow edges against release 1.3's 7, and with no
       violation.
     - runs spare-2 to spare-4 and release-1.4
   * - P7
     - The sizing case's counter has no reset, which the Resets section asks
       for, and "each 0 frees a NAND2" is false for bit 0.
     - low
     - The reset joins the clear at the cost of two NAND2, and the left-over
       list and the wording are fixed.
     - the specification's sizing case
   * - P8
     - The cell names, the numbering and the stage at which the spares are
       counted are not stated, and CI stops before the groups exist.
     - low
     - The specification gives a name for each cell, the numbering rule and
       ``3_3_place_gp`` as the first stage that holds the groups. CI places
       the groups into its own placed bank and checks them.
     - ``make spare-ci`` in CI

The metal-only change
---------------------

The plan of the metal-only change (planned, not made: release 1.4's bank
with a fix of the full-stash window rewired onto its spares,
"Kilwinning-RRU specification, The full-stash window") had one review
before anything ran, with the
requirements, the plan and the project's RTL, interface, specification and
spare maps. It showed five faults (M1 to M5), and the plan was changed for
each. The plan's first step, the property, then proved that release 1.4's
bank keeps the window (run window-1), so no fix was made, and the faults
that concern the fix (M1, M4, M5) were not exercised.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - The ECO's make include applies every patch in ``eco/`` to the one tree
       that releases 1.1 to 1.4 synthesize, so a window patch there would go
       into releases 1.1 to 1.4, ``make spare`` would lay out a release 1.4
       that was never taped out, and the directed case could no longer fail
       on release 1.4's RTL.
     - high
     - The fix's patch would get its own folder and tree (release 1.0's RTL,
       release 1.1's patch, then the fix), with the existing tree pinned to
       release 1.1's patch.
     - Not exercised: no patch was written, and ``eco/`` holds release 1.1's
       two patches alone.
   * - M2
     - A property on the queue and slot modules alone cannot be decided:
       neither sees lookups or gaps, and a gap becomes progress only through
       the read start, the apply, the held write, the in-order rule for stash
       operations, the count unit's pops and the release unit's check
       requests.
     - high
     - The property runs on ``rru_bank`` with the memory wrappers and the
       stash as black boxes. The environment drops a lookup only at the
       bank's own slot gaps (input register empty at s+6 after a request
       loaded at s) and adds what the interface allows; the measure runs from
       the insert's load at a+4 to the last operation ahead of it being done,
       against 64 cycles.
     - ``formal/window_env.sv``, ``make window-property``: proved by
       k-induction, 51 cycles reached and 52 proved (run window-1)
   * - M3
     - The plan's case did not exist: with three operations ahead the queue
       holds four and occupancy requests drain it, so at most two wait ahead
       under the age rule, and the estimate of 29 cycles an operation (87 in
       all) was wrong.
     - high
     - The estimate was removed and the property decides. Its search is
       seeded with a first operation entering an empty queue while a
       decrement or a release check is one cycle from coming due, and with
       release checks restarted by state updates.
     - the reach targets of ``make window-property`` (all four reached), and
       the worst trace, which has two operations ahead (run window-1)
   * - M4
     - The fix's flops would not shift: with their group's clock gate's scan
       enable tied low, the gate closes in shift whenever the fix's enable is
       low, and wiring it to ``scan_en`` fails the floorplan check's
       scan-enable item.
     - high
     - Each used gate's scan enable would go to ``scan_en`` with its flops,
       and the floorplan check would accept it for the mapping's groups only.
     - Not exercised: no spare was used.
   * - M5
     - A group used only for gates cut into existing nets keeps its gate's
       enable tied and would count as unused, and flat timing and the tap
       report, which leave every ``spare_g*`` pin out by name, would miss the
       fix's flops.
     - medium
     - The used cells would be read from the committed mapping, and each
       check and script would leave out only the unused ones.
     - Not exercised: no spare was used.

The property itself was then reviewed once, with the project's RTL,
interface and specification, for any way in which the model allows less than
the top and the interface, which would make the proofs unsound. The review
matched the environment to the top edge for edge, found every cut to add
behaviour, and reran the window's proof and its worst trace. It found no
such way, and showed four lesser faults (W1 to W4).

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - W1
     - A job that must break passed on any failed assertion. With the window
       assertion made vacuous and another one failing, job ``worst`` still
       ended ``ok``.
     - medium
     - The assertions carry labels, each job names the one that must break,
       and the script fails a trace that breaks another.
     - a job naming the wrong assertion for ``worst`` fails (``WINDOW FAIL:
       0 of 1``), and every job of run window-2 names its own
   * - W2
     - The mutant 99 argument assumed that a drop which a lookup predicts is
       the drop at the insert's apply, since the stash is a black box.
     - medium
     - A third property proves that once nothing is pending ahead of the
       insert, no other operation takes or frees a stash entry before it is
       done, and the stash changes only by such writes.
     - job ``stash_order`` and its bad input ``stash_order_fault`` (run
       window-2)
   * - W3
     - The clear was said to be cut to two cycles, but ``init_done`` rises
       three cycles after reset in the trace.
     - low
     - The specification and the template say three.
     - the specification's text
   * - W4
     - The model takes one core reset from power-up, with the ring reset
       tied to it, so a core reset in mid-run and a ring reset alone are not
       in it.
     - low
     - The specification states the limit and its reason (a later core
       reset takes no transfer from its assertion on and leaves a state that
       the model reaches from power-up; nothing on the ring reaches the
       queue).
     - the specification's text

The wide-bucket derivative
--------------------------

The plan of release 1.5 ("Kilwinning-RRU specification, The wide-bucket
derivative") had one review before anything ran, with the requirements, the
plan, the project's RTL, specification, macro placement scripts and run
records, and the kit's views of the new macro. It found the whole-row write
ordering sound and showed B1 to B5, and the plan was changed for each. A
second review had only the requirements, the specification's section as first
written and release 1.4's figures, and worked concrete cases through the
derivative by hand: operations on one bucket and on two at positions 0 and 1
with lookups at each cycle, a delete in way 6 beside a held write, the clear
against a first insert, the floorplan and utilization arithmetic, the clock
and drop budgets. It found the whole-row rules, the clear, the macro areas,
pin pitch, strap count, capture band, hold room, utilization estimate, drop
and clock budgets to hold, and showed V1 to V16. The layout itself showed one
fault that neither review had (L1).

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - With release 1.3's regfile order the count regfile's back faces 202 of
       the 256 ``rd_out`` pins across one share (7.13 um), which leaves 108
       um² of rows for 202 capture flops and at least 202 nets north.
     - medium
     - The regfiles are packed against the east core edge, so the SRAM's
       channel is two shares wide, with a guide region for the capture band.
     - ``flow/rru_bank/wide_macros.tcl``, the floorplan check's channel shares
       (``make wide-floorplan-check``, with a bad input that moves the count
       regfile), run release-1.5 (routed with no violation)
   * - B2
     - The constraints and flat timing derate ``*/fakeram_256x128`` by name,
       so the new macro would be timed at 218 ps on its capture arc, or the
       pattern would match nothing.
     - medium
     - The macros are found by query (memory instances), with their checks
       derated too.
     - ``make wide-check-derate`` (every macro at 1.10, 0.90 and 55 ps checks;
       release 1.3's constraints fail it), flat timing's MISS on a bank
       without memories
   * - B3
     - The new macro's power cannot go into the compact limits files, which
       ``make check-compact-limits`` holds and releases 1.3 and 1.4 read.
     - medium
     - Locked limits files of the derivative's own.
     - ``signoff/rru_bank_wide.limits.toml`` and ``rru_top_wide.limits.toml``
       from the lock, ``make check-compact-limits`` unchanged
   * - B4
     - The top's outside delays and spine trees are fixed to release 1.4's
       bank, so new budgets or a different insertion would break hold at the
       boundary, and a new top would break its own ``frozen`` check.
     - low to medium
     - The bank reads release 1.4's budget file, and its port-register
       insertion stays within 20 ps of release 1.4's at SS and FF.
     - ``make wide-check-insertion`` (after the tree and on the final bank,
       with a 0 ps limit and an added clock buffer as bad inputs), flat timing
       and the budget cover of all eight placements (run release-1.5)
   * - B5
     - In a fixed outline utilization is an outcome, about 70.97% against the
       compact check's 70% within one point.
     - low
     - The placed-design check holds the derivative at no more than 72.0%
       without spares.
     - ``make wide-check-place-bank`` (CHECK_OUTLINE=wide, with a bank filled
       to 72.27% as bad input), run release-1.5
   * - L1
     - In the first wide layout a VDD strap of the core grid stood over
       descriptor regfile 0's pin column. Its via onto the regfile's M4
       strap ended 27 nm from the wires into the pins level with it, and the
       top's DRC found 20 M4.S.2 markers (40 nm), which the bank's own sampled
       windows had missed.
     - high
     - The macro script moves a macro by whole M3 tracks until every M5 strap
       lies 0.1 um inside its pin edge or 40 nm outside it.
     - ``flow/rru_bank/wide_macros.tcl``, the top's DRC in runs wide-1 and
       release-1.5
   * - V1
     - The channel widths stated after the strap move (13.82, 7.16, 14.63 um)
       contradict a move of descriptor regfile 0 alone, and the capture band
       was sized on 14.25 um.
     - medium
     - The specification gives every macro's final position and channel
       width (the count regfile moves with regfile 0) and sizes the band on
       13.82 um.
     - the specification's table, the floorplan check's shares
   * - V2
     - A mean over both clocks could pass with ``ring_clk`` 57 ps early, the
       mean bounds no single register, and release 1.4's reference figures
       were not stated.
     - medium
     - Means per clock, release 1.4's figures in a table, and flat timing of
       all eight placements as the deciding check for single paths.
     - ``make wide-check-insertion`` (per clock), flat timing in run
       release-1.5
   * - V3
     - "Exactly four" memories cannot hold in flat timing (32) or at the top
       (none, the bank is an abstract).
     - medium
     - The count is stated for each context; flat timing fails on none.
     - the specification, ``scripts/flat_timing.tcl``
   * - V4
     - "10% each way" on checks read as late 1.10 and early 0.90 gives hold
       45 ps, and 218 ps was wrong for release 1.3's constraints (228.9 ps).
     - medium
     - A table of the four factors and figures, hold at ``-cell_check -early
       1.10``.
     - ``make wide-check-derate``
   * - V5
     - How 8.0 mW enters the drop was unstated, while the bank's power figure
       reads the Liberty tables of one SRAM.
     - medium
     - Stated: the drop takes the locked ``macro_mw``, and the power figure
       falls by about one SRAM.
     - sign-off's ir check of ``rru_bank_wide`` (run release-1.5)
   * - V6
     - The row property shows that each write's image is current, not that
       each change lands: a held row discarded while its operation is marked
       done would pass both assertions.
     - medium
     - A third assertion that each change of the followed bucket reaches the
       SRAM, with a bad input that drops a held row.
     - ``make row-property``: ``row_landed`` proved at depth 30 and searched
       to 60 steps; the bad input ``tests/cases/wide_lost_held.patch`` breaks
       it at step 20 while ``row_kept`` and ``row_image`` hold on it
   * - V7
     - The pin edge had no pass criterion, and the strap pair beside the pins
       was not described.
     - medium
     - The criterion and the straps at the pin edge are stated.
     - the specification, runs wide-1 and release-1.5 (no overflow without
       free tracks, no router violation, DRC clean)
   * - V8
     - The kept-top check compared neither Liberty pins nor strap counts.
     - medium
     - Strap counts are compared shape for shape. The bank's Liberty views
       were set beside release 1.4's with ``scripts/compare_liberty.py`` at
       SS and FF: the same pins and the same 379 arcs, every table changed by
       the new layout (794 of 1,116 at other indices), so no pin-by-pin bound
       is checked; the top's sign-off and flat timing read the new views.
     - ``make wide-kept-top``, run release-1.5
   * - V9
     - The two guide regions could overlap by up to 8.8 x 11.8 um.
     - low
     - The write strip starts at the capture band's top.
     - ``flow/rru_bank/wide_macros.tcl``
   * - V10
     - The utilization estimate counted flops only.
     - low
     - The apply already forms all eight new ways, so the held row adds flops
       only; the measured figure is given.
     - run release-1.5 (placed-design check)
   * - V11
     - The hold room was sized from release 1.4's cells at 50 ps checks,
       while the derivative's checks are 55 ps.
     - low
     - Left as sized; the routed bank's hold cells at ``wd_in`` are
       reported against it.
     - run release-1.5
   * - V12
     - Design review B1's 68% applied release 1.3's hold strip beside outputs.
     - low
     - B1 rests on the 202 nets through the gap as well.
     - this table
   * - V13
     - The spare group count was unstated, and the SRAM covers four whole
       grid squares.
     - low
     - Release 1.4's count, 23, by leaving out served grid squares and
       filling the farthest sites.
     - ``make wide-spare-checks`` (count and mix, grid, named sets)
   * - V14
     - The write-data path to 256 bits had no estimate.
     - low
     - Its slack is reported from sign-off and flat timing.
     - run release-1.5
   * - V15
     - The section called ``frozen`` working while Status called it pending,
       and some figures named no run.
     - low
     - Aligned, with runs named.
     - the specification
   * - V16
     - No attempt rule before the fallback to a new top.
     - low
     - Three different, well-founded attempts, as elsewhere.
     - the specification
