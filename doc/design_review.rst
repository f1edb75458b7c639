.. ============================================================================
.. design_review.rst    Review findings against the architecture plan
.. ============================================================================

============================
Sunchales-XIP Design Review
============================

1 Review
========

The architecture plan was reviewed against the hand-off sheet before any
design work: concrete cases were worked through it and its budgets were
recomputed, and each finding below comes with the case that fails. The plan
was fixed for every finding. Four further cases raised
against the plan are listed as C1 to C4, with the rules of the design
specification, section 14.

The findings, their fixes and the runs that cover them are listed below,
with the result of the covering test or run. A status of open means that the
covering run has not met the finding's target.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 30 22 8

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - R1
     - With one entry free, writes to new lines in two consecutive cycles both
       complete without wait states, the second finds no entry, and a read of
       its line returns old data.
     - serious
     - A write is granted only while the registered flag of four free
       entries is set, one grant a cycle in the address phase. Every granted
       write owns its entry before a later read searches the CAM, so the
       search needs no unallocated writes.
     - ``wbuf_full``: buffer filled by back-to-back writes from two ports to
       new lines, each read back on the next cycle. Message model at two
       entries.
     - passed in ``wbuf_full`` and the message model
   * - R2
     - A write to an unmapped region, a region disabled just before, a flash
       window or the instruction port completes OKAY, because the region hit
       is known only at the end of cycle 1.
     - serious
     - Window and region hit are decoded in the address phase for reads and
       writes, and ERROR starts in cycle 1. A region change applies to
       address phases after its APB transfer completes.
     - ``errors``: each of the four writes with no entry created, and a
       region disabled one cycle before the write.
     - passed in ``errors``
   * - R3
     - A data phase waiting on a fill completes OKAY when the response flops
       reset, and an address phase just before the internal release completes
       unserved.
     - serious
     - ``rst_mem_n`` is the AHB reset shared with the masters, the response
       resets with ``HREADYOUT`` high, and a transfer that arrives before the
       block is ready is held in wait states until served.
     - ``resets``: ``rst_mem_n`` in mid-traffic, and an address phase in
       every cycle of the release including the first after it.
     - passed in ``resets_mem``
   * - R4
     - Valid bits held in SRAM are not reset. A random tag word can hit after
       power-up, and a drained line stays valid after a reset before its
       invalidation.
     - serious
     - The valid bits are 1,024 resettable flops in the cache unit.
     - ``resets``: reset between a drain and its invalidation. Gate-level
       runs from random SRAM contents and the four-state reset simulation.
     - passed in ``resets_mem``. Gate-level runs open
   * - R5
     - A reset synchronizer on a read strobe never releases, because the
       strobe is quiet after reset, and the first miss hangs.
     - serious
     - The FIFO write sides take ``rst_mem_n`` directly. The quiet strobe is
       an integration requirement, and the minimum reset length covers the
       strobe tail. The crossing is listed with this reason.
     - ``resets``: ``rst_mem_n`` in mid-burst with the strobes stopped
       between bursts, and the first read after release.
     - passed in ``resets_mem``
   * - R6
     - A read stalled on a partly covering entry looks up again when the entry
       frees, and hits the stale line before its invalidation is written.
     - serious
     - Invalidation is requested when the drain starts, and the entry stays
       a stall-only match until the device write and both invalidations are
       done.
     - ``ordering``: cached line, partial write, stalled read, drain.
       Pipeline model.
     - passed in ``ordering`` and both models
   * - R7
     - A fetch of the victim line during a fill returns new words under the
       old tag, and RAM and flash misses in one set can take the same victim.
     - serious
     - The victim is chosen at miss time among ways the other fill has not
       reserved. Its valid bit is cleared before the first data word, and the
       new tag and valid bit are written after the last.
     - ``ordering``: victim line fetched during a fill, and misses to both
       devices in one set.
     - passed in ``ordering``
   * - R8
     - A forward read of a word merged at the same edge, or a lookup of a tag
       word being written, gets undefined bits from the macro.
     - serious
     - The bypass of the plan was replaced (C2). No lookup is issued to a set
       written through port 0 in that cycle, a colliding forward read is
       retried, and the wrappers assert that no collision reaches a macro.
     - ``ordering``: forward during a merge and lookup during a fill, with
       the wrapper assertion active in every run.
     - passed in ``ordering`` and the pipeline model
   * - R9
     - A draining entry covering bytes 0 to 7 and a newer entry holding only
       byte 0 both match, and the read returns the old byte 0 from the older
       one.
     - serious
     - A read forwards only from the newest match, only when it alone covers
       the bus word and is not draining. Otherwise it stalls until every
       match has drained.
     - ``ordering``: write to a line during its drain, then a read of it.
       Message model.
     - passed in ``ordering`` and the message model
   * - R10
     - With one transfer outstanding per port and a 4-cycle hit, the three
       ports reach at most 0.75 hits a cycle, not one.
     - moderate
     - The requirement is read as pipeline capacity, one lookup and one write
       a cycle. The specification states the port bound.
     - ``workload``: the three figures and the sustained read-hit and write
       rates.
     - passed in ``workload``: 750 read hits and 1,000 writes a kilocycle
   * - R11
     - At the unit estimate of 0.52 mm\ :sup:`2` of cells no outline that
       holds the macros reaches 55% utilization, and the size parameter moves
       only about 8,000 cells.
     - serious
     - The outline is derived from the measured cell area at the first
       synthesis. If the macros set it, the achieved utilization is reported
       with that reason.
     - first synthesis and floorplan report
     - reported: the macros set the outline, 27.9% row utilization on the
       final layout against the 55% target (run R6)
   * - R12
     - A strip above bank 0 would carry about 250 nets on about 218 tracks,
       and the south corners have no rows for PHY launch flops or the rck
       trees.
     - serious
     - All AHB pins lie within the centre column's north edge and all PHY
       pins within its south edge. APB and scan pins enter at a channel of at
       least 120 um in bank 0's column.
     - global route at first placement
     - failed at the first global route (41,512 tracks over); with the
       480 um corridor the design routes on met1 to met5 with no router DRC
       marker (runs R2 to R6). Global routing still ends 66 tracks over on
       57 gcells (run R6), which detailed routing closes; listed open
   * - R13
     - The hit decision keeps 0.2 to 0.5 ns after the tag data, which a
       0.4 ns skew between the bank and cache taps removes.
     - moderate
     - The tag SRAMs and the decision flops share the cache tap, and the
       logic after the tag output is held to seven levels.
     - placed timing at the slow corner
     - passed: placed clk_mem WNS +0.31 ns (run P3); routed, sign-off
       meets setup at ss_100C_1v60 on every path (runs S2 and S3)
   * - R14
     - A 0.4 ns offset between taps puts the PHY launch flops 0.34 ns from
       the mean arrival, past the 0.3 ns window, and an rck target of 0.3 ns
       uses its whole window.
     - moderate
     - The taps that hold port registers are balanced within 0.15 ns, and
       the rck trees are aimed at 0.2 ns.
     - region insertion and skew table
     - passed for the port registers: sign-off's clocks check holds every
       register on a port path within the allowed distance of the mean at
       every corner (runs S2 and S3), and the taps that hold port registers
       lie within 0.12 ns of one another at ss_100C_1v60 (plan 0.15 ns;
       run R6); rck skew 0.08 and 0.10 ns. The clk_mem skew across all
       regions (0.90 ns against 0.6) stays open
   * - C1
     - A drain that starts before a fill's tag write invalidates nothing, and
       the fill then leaves a stale line valid.
     - serious
     - A drain does not start while a HyperRAM fill of either cache line it
       covers is active, from the miss until the fill's tag and valid bit are
       written.
     - ``ordering``: write to a line whose fill is in progress, with its
       entry next to drain.
     - passed in ``ordering`` and the message model
   * - C2
     - The collision bypass has no source for the unwritten bytes of a
       partial-word write.
     - serious
     - There is no bypass. No lookup is issued to a set written through port
       0 in the same cycle, and a forward read that would collide is retried.
     - ``ordering``: forward during a merge and lookup during a fill.
     - passed in ``ordering`` and the pipeline model
   * - C3
     - Later writes to a line can stall a read or a fetch forever.
     - serious
     - A fetch never waits for entries, since a miss starts a fill only when
       its own CAM search found none. A stalled read records the newest
       entry of its line and waits only for that entry to be freed. It then
       looks up without the CAM search, and no drain starts until it is
       served. A drain no longer waits for writes to its line, which could
       hold it off for good (specification, sections 4.4 and 4.7).
     - Both models with the bound on the drains that a stalled read sees,
       the message model also with a writer at every drain start, and
       variants without the rule, which must fail.
       ``tests/cases/murphi_starved_read.json`` and a bounded-wait directed
       test in the testbench.
     - fixed: both models pass, and the variants without the rule fail on
       the bound. The starved-read and bounded-wait tests pass in the
       ``ordering`` run of run S7's bench; the longest wait seen was 171
       cycles against the bound of 178 at L = 12
   * - C4
     - The read strobe can stop before the last beat reaches the FIFO.
     - serious
     - The PHY gives at least two rising strobe edges with ``rx_valid`` low
       after the last beat, which write the beat and update the pointer.
     - ``fifo``: exactly two trailing edges after the last beat.
     - passed: every run gives exactly two trailing edges

2 Floorplan Review
==================

The floorplan of specification section 10, which replaced the corridor
floorplan to reach the 55% outline, was reviewed against the hand-off sheet
by a reviewer who had no part in it and read only the requirements and the
specification. The review came after the first placements and tree builds of
the new arrangement (runs F1 to F4), but before any full run to sign-off.
The findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 30 22 8

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - F1
     - The top and bottom rows of each macro column face the core edge with
       their write ports, and only the core and die margins (14 to 19 um)
       lie outside them, with no rows for repeaters or antenna diodes.
     - high
     - None in the outline, since outer channels would take the die over
       the 4.4 mm\ :sup:`2` limit. The write ports there are reached on
       met1 to met4 in the margins; met5 is obstructed along the top and
       bottom edges of the macro columns, so that no wire comes down onto
       such an input through via4.
     - Global routing and sign-off's antenna check of run S7.
     - passed: no overflow at those edges and no antenna violation in run S7
   * - F2
     - Way read registers held in the write channel are a row away from the
       read data and block the write channel.
     - high
     - The bank registers are not held anywhere; they settle in the logic
       column between the read channels and the cache. The write channels
       carry soft blockages (run F1 showed 0.36 to 0.42 ns of sink slew in
       the bank trees with the registers held there).
     - Runs F2 onward.
     - fixed
   * - F3
     - The tag decision path leaves out the wire across the small-SRAM
       column.
     - medium
     - The tag read ports face the logic column, so the tag data leaves
       beside the cache control. The path is timed on the placed and routed
       layouts.
     - Setup at ss after the ECO, sign-off slack.
     - passed: setup +0.119 ns at ss by sign-off (run S7)
   * - F4
     - The 55% is counted over rows that include soft-blocked channels;
       cells can only start on 0.94 mm\ :sup:`2`.
     - medium
     - The starting utilization is defined as the cell area over all rows
       at the start of placement, as the floorplan check measures it. The
       utilization of the rows outside the soft blockages is reported
       beside it (specification section 13.8).
     - Floorplan check in CI.
     - passed: 56.5% at the start of placement; 69% over the rows outside the blockages
   * - F5
     - The clock plan was not derived again for the new floorplan;
       ``clk_mem`` is 1,465 um from bank 1's outer pins.
     - high
     - The trunk was rebuilt (stations drive their near taps, the root mux
       drives the first segments), gates stand in the middle of their clock
       pins after placement, SRAM clock pins get their own branches, and
       units are gathered in regions during global placement
       (specification sections 7.1 and 13.5). After routing, the first
       ECO round gives the clock pins that arrive more than 0.5 ns early
       clock buffers on the extracted wires.
     - Clock report on the extracted final layout.
     - passed: insertion 3.876 ns at ss with 5% variation, skew 0.494 ns
       (run S11, trees of section 3 below; S10 had 5.16 ns)
   * - F6
     - Gate places in section 7.1 contradict section 10.
     - medium
     - Section 7.1 rewritten for the new floorplan.
     - Clock report (gate within 30 um of its recorded tap).
     - fixed
   * - F7
     - The supply enters only at the met5 strap ends on the west and east
       core edges, and the drop along 1.2 mm of strap to the logic column
       was not counted.
     - medium
     - Sign-off's static IR check on the final layout measures it against
       the 2% limit.
     - Sign-off ``ir``.
     - passed: 0.18% static drop (run S7, an estimate on the SRAM power figures)
   * - F8
     - Smaller inconsistencies: corridor width, logic column width, small
       SRAMs both centred and on the grid, enable wire length.
     - low
     - Texts corrected; the small SRAMs stand on the grid nearest to the
       centre of their bank row.
     - None needed.
     - fixed

3 Clock Structure Review
========================

The ``clk_mem`` structure of specification section 7.1 (head buffers beside
the root mux, trees built by script below the gates, spaced clock wires on
the upper layers and the slow-corner wire model) was reviewed against the
hand-off sheet before its first flow run (run F23), by a reviewer who had
no part in it and read only the requirements and the specification. Two
trials of the tree stage in a scratch build folder, which debugged the
tree script, came before the findings. The
reviewer recomputed the stage budget of section 13.5 from the slow Liberty
and worked the floorplan's gate places through it. The findings are listed
below.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 30 22 8

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - K1
     - Gates taken at 1,440 to 1,800 um from the mux need the repeater that
       the budget leaves out (0.45 ns more), and 5% of on-chip variation on
       about 3.1 ns adds 0.15 ns, which takes the latest sink to 4.0 to
       4.1 ns.
     - high
     - The gates stand at the middle of their clock pins after placement,
       so the branches are 480 to 1,674 um, and none has a repeater (with
       one, bank 1 became the slowest region, run F30). The banks' trees
       are a level shallower, and section 13.5 now says so. The clock
       report counts the insertion with 5% of variation added to the latest
       late arrival.
     - Clock report on the tree stage and on the extracted final layout.
     - passed: 3.876 ns with variation at ss, 3.692 ns without (run S11)
   * - K2
     - Counted as latest late arrival with 5% variation less earliest early
       arrival with 5% less, the skew of a 0.4 ns plan is about 0.68 ns.
     - high
     - Not adopted up to release 2.0, which read the skew limit as the
       spread of the late arrivals at one corner. Adopted from release
       2.1: the requirements state every target at the slow corner with
       on-chip variation, and the spread leaves out the variation of every
       stage below the last common pin, which sign-off's timing checks
       count between any two registers. The limit is counted with
       variation over every pair of clock pins, less the variation of the
       shared path (specification section 7.3, section 6 below).
     - Clock report at ss and ff on the extracted final layout.
     - up to 2.0 not adopted (S11: 0.494 ns spread; the 1.025 ns then
       reported added the derate twice). Release 2.1: see section 6.
   * - K3
     - A leaf of 24 sinks in a 300 um box needs 600 to 1,000 um of wire,
       which takes the clock-pin slew past 150 ps at tt.
     - medium
     - The leaf box is 160 um. The tree stage reports every clock pin over
       0.22 ns at ss.
     - Sign-off clock-pin slew at tt.
     - passed: 139.8 ps at tt (run S11)
   * - K4
     - A bank's leaves lie in the logic column and at both edges of the bank
       column, about 900 um apart, so one root driving them all sees 0.5 pF
       and 0.8 to 0.95 ns.
     - medium
     - The bank trees have two roots beside the gate, each over half of the
       leaves. Their arrivals are evened out on the extracted wires in the
       first ECO round.
     - Clock report, bank regions.
     - passed: bank spreads 0.095 and 0.133 ns at ss (run S11)
   * - K5
     - Halving at the median gives powers of two, not the level counts of
       section 7.1, and the regions of 96 sinks or fewer fit neither rule.
     - low
     - The split is in proportion to the leaves needed. Section 7.1 lists
       the counts and depth of each region as built, and the rule for a
       tree of four leaves or fewer.
     - Tree stage log of run F23.
     - fixed
   * - K6
     - Port registers may sit 0.3 ns from the mean arrival with the 0.5 ns
       ECO window, which is the limit.
     - medium
     - None in the clock plan: sign-off measures the port-register skew in
       both modes against its limit, and the tree balance keeps each
       region's spread near 0.2 ns.
     - Sign-off port skew.
     - passed: sign-off port skew 0.174 ns in func at ss (limit 0.5), 0.511 ns in shift (limit 1.2), run S11
   * - K7
     - The free branch's taps hold no gate, against "every tap holds exactly
       one gate".
     - low
     - Section 7.1 now says that each of the seven gated taps holds one gate
       and the free branch, which the requirement does not gate, has two
       ungated taps.
     - Clock report (one gate on each gated tap's branch).
     - fixed
   * - K8
     - Section 13.7 counts 12,170 flops against 9,042 in section 7.1, and
       section 9 keeps the 4 ns depth of the old trees.
     - low
     - Both corrected.
     - None needed.
     - fixed
   * - K9
     - The clock-pin slew limit is not stated in the clock budgets.
     - low
     - Added to section 7.3 (150 ps at tt at every flop and SRAM clock pin).
     - Sign-off clock-pin slew.
     - fixed

4 ECO 1 Review
==============

The rule of interface specification section 7.3 for ``CTRL.CACHE_INV``
during a line fill, and the stale flag of specification section 4.2 that
implements it, were reviewed before the RTL patch was committed and before
any bench or layout run, by a reviewer who had no part in the change and
read only the requirements and the specification with the new rule. A
draft of the patch existed in a scratch copy and was not shown. The
reviewer worked each cycle of a fill of each engine, reads waiting on a
fill, two fills at once, drain invalidations, a second write, both resets
during the handshake and lookups in flight through the rule, and stopped
with four serious findings. Twenty further cases passed. The findings are
listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 30 22 8

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - E1
     - ``CTRL.CACHE_INV`` in the cycle of a fill's tag write. The flag is
       set in that cycle but read only from the next, so the tag write sets
       the valid flop at the edge at which the pulse clears it. Neither
       document said which wins, and if the set wins the fault of release
       1.1 returns.
     - serious
     - Specification 4.2 states that the clear wins. The RTL's next state
       of a valid flop already applies the clear after the set, so the
       patch is unchanged.
     - ``cache_inv_fill``: cycle *I* in every cycle of a fill of each
       engine, the tag-write cycle included. Pipeline model with
       ``INV_STALE``.
     - passed
   * - E2
     - Interface 4.6 still said that the lines of a fill may stay valid
       after ``CTRL.CACHE_INV``, two more of its rows were no longer true,
       and specification 15 still listed the weakness with a different
       restriction (flash idle against both idle).
     - serious
     - The three rows of 4.6 now point to section 7.3, and section 15
       states the release 1.1 restriction once (both sequencers idle).
     - ``cache_inv_fill`` fails on the release 1.1 RTL and passes on the
       patched RTL (``runs/E1_cache_inv_eco.rst``, section 1, and run
       S12).
     - passed
   * - E3
     - The flag was not tied to its fill. Read with "busy" as section 7.2
       uses it, a fill whose miss follows cycle *I*, or one that starts
       just after a stale fill, keeps the flag and leaves its line
       invalid, fill after fill.
     - serious
     - Specification 4.2 gives the next state in registered terms:
       ``stale_next = cache_inv | (stale & busy)`` with ``busy`` the
       engine's state in the current cycle. An engine takes a miss only
       while idle and never in its tag-write cycle, so the flag clears at
       the edge that starts a fill. The patch already does this.
     - ``cache_inv_fill`` counts device reads: a line whose fill starts
       after cycle *I* is read once and then hits. Pipeline model.
     - passed
   * - E4
     - Each write that lands in a fill costs every read waiting on it one
       more fill, beyond the bound of specification 4.7 (225 against 178
       cycles at L = 12). Writes closer than a fill time hold such a read,
       and with it every drain, without bound.
     - serious
     - The cost is inherent in the rule. Interface 3.4 lists the wait,
       7.3 asks software for 1 us between writes, specification 4.4 and
       4.7 give the increment, and section 15 lists the weakness.
     - Not covered by a test. ``cache_inv_fill`` keeps its writes 1 us
       apart.
     - open, documented
   * - E5
     - Specification 4.2, 4.7 and 14 ended a fill when its "tag and valid
       bit" are written, which a stale fill never does.
     - minor
     - A fill ends at its tag write, whether or not it sets the valid flop.
     - ``cache_inv_fill``: every read that waited on a stale fill of either
       engine completes.
     - passed
   * - E6
     - The rows for lookups in flight gave no outcome for a lookup delayed
       by arbitration, and the row for a waiting read was wrong for a
       HyperRAM read that the write buffer forwards after the fill.
     - minor
     - The rows are keyed on the cycle of the tag compare, and a waiting
       read is served as any read of its line after the fill.
     - Not covered by a test.
     - wording only
   * - E7
     - The edge count of cycle *I* and the ``PREADY`` delay could not be
       derived from the documents, and the ``rst_mem_n`` row left out the
       exception of interface 2.3.
     - minor
     - Specification 4.2 describes the path from the APB shim to the
       valid flops. The ``rst_mem_n`` row cites section 2.3.
     - ``cache_inv_fill`` places cycle *I* by the 4th or 5th edge rule and
       sweeps both. The count itself is not measured.
     - passed

The bench of the ECO also measured a read miss at 46 cycles on the HyperRAM
(``LATENCY`` 12) and 50 on the flash (``DUMMY`` 16), where interface 3.3 said
about 23 plus the latency. Section 3.3 now gives 34 plus the latency.

5 Release 2.0 Review
====================

The plan of release 2.0 (specification section 19: one clock gate for each
SRAM port, enabled by the port's select) was reviewed before the RTL was
written, by a reviewer who had no part in the change and read only the
requirements, the requirements of the change and the specification with
its new section, together with the kit's SRAM and cell views. The reviewer
worked the tag read into the hit decision, the gate enables at both
corners, the selects, hold at the SRAM inputs, the insertion limit, the
first cycle after each reset alone, scan shift, read data of a port with
and without a clock in the kit's model and in gate-level simulation, the
collision rule and the power derivation. The review found two serious
faults and stopped short of five. The findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 30 22 8

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - P1
     - Port 0 of the four bank macros at the core's north and south corners
       has its clock pin on the core edge, with the nearest row about
       380 um away in the read channel. The gate cannot stand beside the
       pin, and driving that wire alone it takes about 0.50 ns with 0.26 ns
       of slew at ss and 0.13 to 0.16 ns at tt, against the 0.15 ns limit.
       Leaving the four ports ungated would cost about 10.5 mW and miss the
       power target.
     - serious
     - A gate farther than 100 um from its pin drives it through a
       ``clkbuf_16`` beside the gate (specification 19.4). The bank trees
       are shallower than the cache tree, which absorbs the added stage
       (19.5). The four ports take writes only, so their later clock costs
       only hold at their inputs (19.6).
     - Clock report: distance, insertion and slew at every SRAM pin.
       Sign-off timing and clock-pin slew. Run S13: the four pins keep the
       insertion under 4.0 ns (3.768 ns at the block's latest sink), and
       the clock-pin slew at tt is 147.3 ps.
     - passed
   * - P2
     - Every figure of the plan was read on release 1.2, which is release
       1.1's layout with ECO 1's cells, while release 2.0 is synthesized,
       placed and routed afresh. The tree stage's go rule of 3.7 ns allows
       3.85 ns extracted, 4.04 ns with variation, over the 4.0 ns limit.
     - serious
     - Run B1 builds release 1.2's sources through the same flow without
       port gates as the baseline. Release 2.0 goes to detailed routing only
       at a predicted latest sink of 3.65 ns or less (19.5).
     - Run B1 and its record. The tree stage's prediction against the
       extracted insertion in the clock report. Run S13 went to routing at
       3.472 ns predicted and extracted 3.768 ns with variation.
     - passed
   * - P3
     - The gate's delay (0.34 to 0.38 ns at ss with one pin, not 0.3 ns)
       and its latch setup (0.29 ns rising, 0.44 ns falling, not 0.2 ns)
       were wrong, and the text had the enable gaining slack where it loses
       it.
     - minor
     - Figures and reasoning corrected. The enable keeps about +0.54 to
       +0.64 ns against a budget of +0.3 ns (19.6).
     - Clock report: enable setup of every port gate at ss. Run S13:
       +0.94 ns at the worst gate.
     - passed
   * - P4
     - An SRAM pin that had a small leaf of its own in release 1.2 (about
       0.30 ns) moves about 0.08 ns later behind its gate, not earlier, which
       took the bank data read below its budget of +0.9 ns.
     - minor
     - Budgets set for a move of either sign on every pin, with 0.3 ns or
       more for the new placement (19.6).
     - ``make sram-timing`` on the final layout, per SRAM pin. Run S13:
       every read budget holds, and the address into the banks' port 1
       keeps +0.17 ns against its budget of +0.6 ns (19.6).
     - address budget missed, sign-off timing met
   * - P5
     - The hold budget at the SRAM inputs started from their own worst
       slack (+0.26 ns), while the requirements of the change quote the
       worst register hold (+0.176 ns).
     - minor
     - Both are listed apart, each with its own budget (19.6).
     - Sign-off hold at ff. ``make sram-timing``. Run S13: +0.28 ns at the
       SRAM inputs and +0.175 ns at the registers.
     - passed
   * - P6
     - The table of enables named signals of the parent units, two names
       for the one lookup select, and a registered lookup valid would open
       the tag gates one edge late and leave port 1 holding the previous
       lookup's word, which the kit's model does not flag.
     - minor
     - Each gate's enable is the wrapper's own ``cs0`` or ``cs1``, the
       signal that the macro's ``csb`` takes for the same edge. The table
       names the units' signals only as the drivers of the selects (19.4).
     - Gate enable check: each port's clock against its select at every
       edge.
     - passed
   * - P7
     - The checks did not cover the new gates. A port gate held open changes
       no output, so it survives every run of the locked bench.
     - minor
     - The gate enable check samples each port's clock half a nanosecond
       after each edge of its wrapper's clock and requires it high exactly
       when the port was selected (19.8). With port 1 held open in the
       256x32 wrapper (both tag and both write-buffer macros), both gate runs
       failed in their first checked cycles while all twelve bench runs
       passed.
     - ``tests/bench/run.sh verilator gates_ordering gates_resets_mem``, in
       CI.
     - passed
   * - P8
     - Wording: the macros were not clocked in reset in release 1.2, since
       the regional gates were closed; the readers omitted the tag
       invalidation read; the clock pins are 753 um and 578 um apart, not
       500 to 700 um; 57.8 mW against 58.1 mW; two names for one group.
     - wording
     - Corrected (19.3, 19.4, 19.7, 19.8).
     - none needed
     - passed

Ten cases passed: the tag read against a clock move of 0.1 ns either way,
the enable hold at ff (about +0.38 ns), the selects (all registered, none
through the address-phase decode), hold at the SRAM inputs behind a gate
near its pin, the insertion at those pins, the first cycle after each
reset alone, scan shift with the test enable low, read data with and
without a clock in the kit's model and at gate level, the collision rule,
and the power derivation (143.9 mW, 6.1 mW under the target with all 24
ports gated).

6 Release 2.1 Review
====================

The plan of release 2.1 (specification sections 7.3 and 13.5: the skew
limits counted with on-chip variation, mids held to a 400 um span and the
ECO balance aimed at the pair) was reviewed before the first layout run,
by a reviewer who had no part in the plan and read only the requirements
and the specification. The reviewer reproduced the budget's algebra and
every figure of run S13, and worked the gate enables, hold at the SRAM
inputs, the port windows, the hit decision, the fast corner and the
clock-pin slew through. The review found three serious faults. The
findings are listed below, with their status from the runs of
``runs/V1_skew_variation.rst``.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 30 22 8

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - Q1
     - With the latest sink near 3.45 ns and a 0.25 ns window the floor is
       3.20 ns, the variation term 0.254 ns and the figure 0.504 ns; the
       0.1 ns by which later rounds moved subtrees in S13 takes it to
       0.604 ns.
     - serious
     - The window is 0.20 ns and the aim 0.10 ns (about 0.46 ns planned).
       The figure is measured on the final layout after the last round.
     - Clock report at ss and ff.
     - limit met, plan missed: 0.554 ns at ss, 0.270 ns at ff (run
       S15); routed cells landed up to 0.16 ns after their trials
   * - Q2
     - As written, a subtree is lifted until its earliest sink is inside
       the window, which would push its own latest sink past the latest of
       the block (the ports gate from 3.405 to 3.599 ns).
     - serious
     - The balance already holds a subtree's own latest sink to the aim
       (a gate or buffer is delayed only while that holds, and the walk
       goes on to the levels below and to single pins). The specification
       now says so. The second round measures again on routed wires.
     - Clock report (insertion) on the final layout.
     - passed: insertion 3.584 ns at ss (S15), 3.588 ns in release 2.0
   * - Q3
     - A lift of 0.2 to 0.35 ns at ss is 0.08 to 0.14 ns at ff and comes
       off the hold of the paths into the lifted registers (+0.175 ns
       today); scan hops in shift see the same cells.
     - serious
     - Each func ECO round repairs hold at both corners after the balance,
       with its 0.15 ns margin. Shift slack is checked after the last func
       round and stops the flow on a miss. The shift balance is not moved
       unless that check fails.
     - Sign-off hold in func and shift at every corner.
     - passed: hold +0.171 ns (func) and +0.179 ns (shift) at ff (S15)
   * - Q4
     - The cache registers at 3.45 ns against ramseq give 0.604 ns, not
       the 0.560 ns stated.
     - minor
     - Not a fault: those registers hang from the same wide mid as the
       group. The specification now names the pair behind 0.560 ns.
     - Run S13 clock tree files.
     - closed
   * - Q5
     - The balance lifts ramseq, so "not later than the others" cannot
       hold as written.
     - minor
     - Reworded: no later than the window allows, with the HyperRAM
       outputs' margin shown again.
     - Sign-off setup of the HyperRAM outputs.
     - passed by sign-off setup at every corner (S15); the outputs'
       own margin was not read out
   * - Q6
     - The lifts raise the mean arrival from which the port budgets count;
       the views and integration notes keep the old mean.
     - minor
     - Sign-off times the port budgets from the mean arrival of the
       layout in every run. The views and the integration notes are
       generated again from the final layout.
     - Sign-off timing; views and clock table.
     - passed with little to spare: mean 3.27 ns at ss (+0.21 ns); the
       recovery of ``rst_mem_n`` keeps +0.050 ns (S15)
   * - Q7
     - The bank lookup address (+0.17 ns) loses up to 0.21 ns if its
       launch register is lifted and its macro pin is not; the split moves
       tag SRAM 0's pins about 0.2 ns earlier.
     - minor
     - Each ECO round repairs setup after the balance, and the SRAM pin
       slack report reads every SRAM pin group.
     - Sign-off setup; ``make sram-timing``.
     - sign-off met; the bank 0 lookup address keeps +0.098 ns, under
       the +0.6 ns budget (S15)
   * - Q8
     - The reason against a shared trunk stage fails; it is worth 0.03 to
       0.05 ns.
     - minor
     - The reason is corrected. The stage is kept for a second attempt.
     - Run record.
     - not evaluated: the attempts went to the balance (runs V2 to V4)
   * - Q9
     - One level less needs about 70 and 130 sinks a leaf, not 48.
     - wording
     - Corrected.
     - none needed
     - closed
   * - Q10
     - As written, the span rule would also split the roots and add a
       level to the banks; the cache needs a third root.
     - minor
     - The rule applies below the roots only (as built), and the
       specification gives the new counts (cache 17 mids under 3 roots).
     - ``tests/test_tree.py``; tree stage log.
     - passed: cache 17 mids under 3 roots, write buffer 25 under 4 (S15)
   * - Q11
     - A delay cell far from its load breaks the network slew limit and
       slows the edge into a leaf.
     - minor
     - Each trial cell is placed at its load and kept only if the slew at
       that load stays within the tree stage's 0.22 ns.
     - Clock report (network slew); sign-off clock-pin slew at tt.
     - passed: 0.687 ns network slew at ss, 146.1 ps at tt (S15)
   * - Q12
     - The number of delay cells is not bounded; 7.8 mW of the power goal
       remains.
     - minor
     - The power table is run on the final layout.
     - ``make power-table``; sign-off ``power_mw``.
     - passed: 142.72 mW, clock network +0.49 mW (S15)
   * - Q13
     - The rck trees have no figure with variation and no step that
       corrects a miss.
     - minor
     - The clock report gives the rck figures at both corners (S13:
       0.102 and 0.175 ns at ss). No step corrects them; they are
       0.3 ns inside the limit.
     - Clock report.
     - passed: 0.101 and 0.177 ns at ss (S15)
   * - Q14
     - Nothing computes the figure at ff, on sign-off's parasitics or
       after the last round.
     - minor
     - The clock report computes it pair by pair at ss and ff on the
       sign-off SPEF, and ``make signoff`` fails above the limits.
     - Clock report in ``make signoff``.
     - closed
   * - Q15
     - Wording: the 0.15 ns row of section 7.3 is an offset between tap
       means, the insertion figures disagree, a column is mislabelled.
     - wording
     - Corrected.
     - none needed
     - closed

7 Release 2.2 Review
====================

The plan of release 2.2 (specification section 21: register-level clock
gates, their place in the tree, the timing budgets and the expected power)
was reviewed before the first layout run, by a reviewer who had no part in
the plan and read only the requirements and the specification. The
reviewer worked the gate and register counts against the tree's fanout,
the gate stage's slew and delay, insertion and skew with variation at ss
and ff, each gate's enable setup and hold, scan shift and capture, the
equivalence claims, the power arithmetic and the ungated groups, and found
three serious faults. The findings are listed below, with their status
from the runs of ``runs/H1_register_gates.rst``.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 30 22 8

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - G1
     - The region gates' enable, an APB write of region r, decodes the
       request address held in ``pclk`` registers, so 32 gate enables and
       their copies would start on ``pclk``, which only an exception could
       time, against the rule that every gate enable meets setup and hold
       with no exceptions.
     - serious
     - Every region gate opens on ``access``, the ``clk_mem`` strobe of
       any APB access, so every gate enable starts on ``clk_mem``. Section
       21.2 names each enable's source.
     - Clock report (register-level enable slack); sign-off slack.
     - passed: every register-level enable +1.798 ns setup at ss, +0.563 ns hold at ff (S17); +2.111 ns and +0.636 ns (S19)
   * - G2
     - With every group full the write buffer has 509 loads above its
       leaves, and at the 84% fill of run F23 about 577, against 576 that
       two levels of 12 under four roots hold; a third level adds about
       0.56 ns and breaks the 4.0 ns insertion limit.
     - serious
     - Up to six roots beside a regional gate, and a tree that two levels
       of 8 cannot hold takes the fanout that does (12 for the write
       buffer). The tree stage prints each tree's levels, and a layout
       with a third level above the gates is stopped there.
     - Tree stage log; clock report (insertion).
     - passed: two levels above the gates in every region, write buffer fanout 12 under 6 roots (S17); insertion missed for another cause: 4.080 ns at ss (S17), 4.355 ns (S19)
   * - G3
     - The plan's 0.50 ns skew with variation at ss needs a spread of
       0.22 ns, which the unchanged balance did not reach in release 2.1
       (0.29 ns); with that spread the figure is about 0.57 ns.
     - serious
     - The ECO balance lifts sinks more than 0.15 ns before the latest to
       within 0.07 ns (0.20 and 0.10 ns in release 2.1), and from the
       second round on it no longer follows sinks that routing took past
       the latest sink before the balance.
     - Clock report at ss and ff on the final layout.
     - open: 0.738 ns at ss, 0.294 ns at ff (S17); 1.018 ns at ss, 0.344 ns at ff (S19); ECO cells land later once routed than in their trials, as every tree net that an edit changes is laid anew (run H12)
   * - G4
     - The port budgets count from the mean arrival, which moves with the
       insertion; the ungated port registers move against it, and the
       ``rst_mem_n`` recovery had +0.050 ns in release 2.1.
     - minor
     - Section 21.5 states the move and the margin to keep; sign-off's
       clocks check holds the port registers to the mean.
     - Sign-off slack and clocks.
     - passed: sign-off clocks check; rst_mem_n and every setup +0.089 ns at ss (S17); S19 missed setup at ss by 0.044 ns from ``u_cache.busy_q`` into the ports' regional gate enable, another path (in ``tb/pending``)
   * - G5
     - The CAM search launches from the gated entry registers into the
       ungated decision registers and loses what a gate is slower than a
       leaf.
     - minor
     - Budgeted at 0.03 ns (section 21.5); the round's setup repair covers
       the rest.
     - Sign-off slack at ss.
     - passed: setup +0.089 ns at ss (S17)
   * - G6
     - The lookup and write pipeline loads in 14 to 28% of the cycles, not
       in most cycles, so the stated reason for leaving it ungated is
       wrong.
     - minor
     - The reason is corrected: about 2 mW for some 70 gates and copies
       on the paths with the least margin.
     - none needed
     - closed
   * - G7
     - The power table leaves out the larger level above the gates and the
       balance cells.
     - minor
     - Rows for both in section 21.6.
     - ``make power-table``; sign-off ``power_mw``.
     - passed: 106.29 mW, gates 3.61 mW (S17); 107.30 mW, gates 3.47 mW (S19)
   * - G8
     - The +2.0 ns setup row does not fit the valid groups, whose
       invalidation term leaves about +0.9 ns.
     - minor
     - A row for the valid groups in section 21.5.
     - Clock report (register-level enable setup).
     - passed: worst valid-group enable +1.798 ns at ss (S17); every register-level enable +2.111 ns or more (S19)
   * - G9
     - Stage figures disagree with sections 13.5 and 19.6 (leaf 0.42 ns,
       latch setup 0.29 and 0.44 ns).
     - wording
     - Corrected.
     - none needed
     - closed
   * - G10
     - Wrong section references, a unit table that adds to 9,745 and a
       gated share counted against all registers.
     - wording
     - Corrected (9,043 ``clk_mem`` registers, 82.8% gated).
     - none needed
     - closed
