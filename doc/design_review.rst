Design review
=============

The plan was reviewed independently. The readers got only the requirements and
the plan, worked concrete cases through them step by step, and reported only
faults that they could show with a failing case. The plan was then fixed for
each finding. Findings R1 to R9 come from a first review before any design
work, C1 to C5 from a second review of the plan, and F1 to F6 from a review
of the final revision's specification after its first cut. L1 to L4 come from
a review of release 1.0 (``c83cad2``). S1 to S3 come from a review of the
plan's speed grade at 1.12 GHz, and M1 and M2 from a review of release 1.1
(``8c30c16``). P1 to P4 come from a review of the plan's power recovery,
W1 to W5 from a review of release 1.2 (``0b8981a``), T1 to T3 from a review of
the plan's reset margin and spare cells, and N1 to N6 from a review of
release 1.3 (``2f6e417``).

.. list-table::
   :header-rows: 1
   :widths: 14 32 9 30 15

   * - Finding
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1 Banks on high address bits
     - Groups 0 to 399 and the first 1,500 labels of the window sit in bank
       0. With both lanes full, bank 0 is busy in both copies in each cycle,
       so walks start no read and writes do not complete.
     - High
     - Interleave on the low bits (label bank ``o[1:0]``, group bank
       ``g[0]`` and half ``g[1]``). Table reads use either copy.
     - ``test=workload``
   * - R2 Hot bank holds walks and writes
     - One LSP whose entries share a bank, carried in both lanes each
       cycle, holds that bank in both copies for as long as it lasts.
     - High (stated limit)
     - None in the design, because lookups must always win. The
       specification states the limit, and the bench measures a skewed
       workload.
     - ``test=skew``
   * - R3 Copies written in different cycles
     - The engine writes copy 0 while lane 1 holds the bank in copy 1, so
       the lanes give different results for one label.
     - Medium
     - A write commits to both copies in one cycle. The read half of a group
       write may come from either copy.
     - ``test=coherence``
   * - R4 Revert on a port that failed again (final revision)
     - Port 7 fails again while its revert runs. The down walk sets its
       groups to backup, and the resumed revert sets them back to primary on
       a dead port.
     - High
     - A down event cancels the port's timer and any queued, running or
       preempted revert. A revert writes a selector only while its port is
       up, and a preempted revert resumes at its saved group.
     - ``test=revert`` of the final revision's bench (``make
       revert-function``)
   * - R5 Looped or damaged list holds the walker
     - A list edited in two writes is briefly A, B, C, A, and a walk started
       then does not end. A double-bit error in the last entry, or a link
       beyond ``NUM_GROUPS``, does the same.
     - High
     - End the walk with an error on an out-of-range link or after
       ``NUM_GROUPS`` reads. Read an uncorrectable entry again from the
       other copy, and end the walk if that fails too.
     - ``test=lists``
   * - R6 One side of the clock handshake reset alone
     - ``axi_rst_n`` alone clears the AXI side while the core still holds a
       read answer, so the next read returns old data. ``rst_n`` alone can
       leave a group write in one copy, and a one-cycle ``rst_n`` can fall
       between ``axi_clk`` edges.
     - High
     - Either reset clears the handshake registers. AXI ready stays low
       until both domains are out of reset. A transaction cut by ``rst_n``
       gets SLVERR, commits are all or nothing, and resets last 4 ``clk``
       cycles or more.
     - ``test=reset_core``, ``test=reset_axi``
   * - R7 Reset behind closed clock gates
     - With ``rst_n`` low and no writes, the gates of the configuration
       registers and selector words stay closed. The window and selectors
       stay unknown, and the first lookup gives an unknown operation.
     - Medium
     - ``rst_n`` is ORed into the enable of every gate whose registers have
       a reset value. Stage valid bits are on ungated clocks. In the final
       revision the selector words take a copy of ``rst_n`` registered once.
     - Four-state reset simulation (``tests/reset_x``), gate-level bench
       runs from random starts (sign-off gatesim)
   * - R8 More than 1,024 groups does not fit
     - A first count about 1,500 cells short would choose 1,280 or 1,536
       groups. That needs three group macros a copy, 14 in all, and three
       stacked are 252 um tall in a 186 um core.
     - High
     - ``NUM_GROUPS`` stays within 768 to 1,024, which keeps 12 macros. A
       shortfall at 1,024 corrects the planned size.
     - First synthesis record in ``runs/``
   * - R9 Utilization counted over halos
     - The free area of 13,700 um2 included halos and back gaps. With 2 um
       halos the rows are about 7,400 um2, so 6,500 um2 of cells is 87% and
       the final 7,020 um2 is 94%, which cannot be placed.
     - High for the final revision
     - Count utilization over the row area, state the halos (about 1 um on
       pin edges, backs abutted), and size the outline from the rows (about
       260 x 186 um).
     - Row utilization check (``scripts/check_floorplan``) on the placed base
       in CI and the routed base in ``make signoff``, then on the final
       revision's layouts
   * - C1 No way back to the primary next hop
     - Group 20 has primary port 5 and backup port 9. Port 5 fails and the
       walk sets backup. Port 5 is repaired, but the base has no revert and
       no selector write. When port 9 fails later, group 20 is only on port
       5's list, so its traffic is lost though port 5 is up. Whether a group
       write keeps or clears its selector was also open.
     - High
     - A group commit sets the selector from the new primary port's state in
       the same cycle (up gives primary, down gives backup), overriding a
       walker write. Software restores primaries by writing the groups again.
       In the final revision revert walks restore them after the hold-off, a
       port whose timer runs counts as down, and a commit waits out the
       walker's selector write instead of overriding it.
     - ``test=events``, and ``test=revert`` in the final revision
   * - C2 Group linked in around a port failure stays on primary
     - Software writes group N with a link to A, then points the list head at
       N. The port fails between the two writes, the walk starts from the old
       head, and N stays on primary on a dead port. Another down event does
       nothing, since the port is already down.
     - High
     - A group write whose primary port is down, or a list-head write for a
       down port, sets that port's pending bit again. The bit is cleared when
       a walk starts, not when it ends.
     - ``test=events``
   * - C3 One hot lane blocks table writes forever
     - A commit needs the bank free in both copies in one cycle. Lane 0 on
       one bank each cycle blocks writes to it, and lane 0 on even groups
       with lane 1 on odd groups blocks every group write. The AXI port
       hangs, along with the window write that could stop the traffic.
     - High
     - Every table access is limited to 1,024 ``clk`` cycles, then cancelled
       with nothing committed and answered with SLVERR. The specification
       states that one lane alone can block a write.
     - ``test=skew``
   * - C4 Skew between the two clock ports is unchecked
     - An ``axi_clk`` 40 ps late breaks ``clk`` to ``axi_clk`` hold paths
       that closed with 8 ps of uncertainty. Block sign-off has ideal ports,
       and chip timing on the Liberty model has no path between the two
       clock ports, so neither sees it.
     - Medium to high
     - A limit of 20 ps on the skew between the two clock ports, added to
       the setup and hold uncertainty between the clocks in the SDC, and a
       chip-level check that the integration notes require.
     - SDC inter-clock uncertainty and the integration notes' skew check
   * - C5 Group write copies an uncorrectable error
     - Groups 0 and 2 share word 0 of bank 0. Group 2 is bad in copy 0 and
       good in copy 1. A write to group 0 reads the word from copy 0 and
       commits the merged word to both, so the good copy of group 2 is lost,
       and new check bits can make the bad data look valid.
     - High
     - The engine checks the kept half and reads the other copy if it is
       uncorrectable. If both are bad, the kept half is written back with its
       check bits unchanged.
     - ``test=ecc``
   * - F1 Hold-off state against the 8% size
     - 64 values of 8 bits and 64 timers of 9 bits (a timer counts one unit
       more, so as never to end early) are 1,088 flip-flops, which alone take
       about 7.4% of the routed base's cell area. The final revision could
       then miss 54%.
     - High
     - Measure the patched RTL in synthesis and placement before the layout
       of the final revision, and cut the state if it misses. Done on the
       second cut, and the state was kept as specified.
     - Final revision synthesis and placement records in ``runs/``
   * - F2 List edited under a revert
     - Port 5's list is a, b, c. The revert restores a and is preempted with
       b saved. Software links a to c and writes b invalid. The revert
       resumes at b, follows its old link and never reads c, which stays on
       backup with port 5 up.
     - High
     - A group commit or a ``LIST_HEAD`` write that can change the list of a
       revert that runs or is preempted restarts that revert: it goes on and
       is queued again, so that it walks its list once more from the head
       after it ends. The specification (Interface, section Revertive
       switchback) gives the edits that count.
     - ``test=revert`` (final revision), with a commit during a preempted
       revert and a ``LIST_HEAD`` write during a running one
   * - F3 Preempted revert against a lower queued one
     - Port 40's revert is preempted, and port 2's timer ends meanwhile.
       Resuming at the saved group and serving the lowest port first give
       different orders, and two preempted reverts would need two saved
       groups.
     - Medium
     - A preempted revert resumes before any other revert starts, with its
       count of reads, so one saved slot serves.
     - ``test=revert`` (final revision)
   * - F4 Group writes and backup failures during a hold-off
     - A group write during port 5's hold-off sets its selector to primary,
       early. If the group's backup port fails during the hold-off, nothing
       moves it back to the healthy primary.
     - Medium
     - During a port's hold-off a commit whose primary is that port sets
       backup. A ``HOLDOFF[p]`` write with bit 8 set ends the hold-off at
       once. The backup failure case is stated.
     - ``test=revert`` (final revision)
   * - F5 Outcomes left open
     - ``PENDING`` during a revert, ``WALK_COUNT`` of reverts, the read count
       across a preemption, an up event against a late ``HOLDOFF`` write, and
       the bound for ``HOLDOFF`` 0 were not stated.
     - Low
     - Each is stated in the specification.
     - ``test=revert`` (final revision), except the read count across a
       preemption, which no run drives to the ``NUM_GROUPS`` limit
   * - F6 New flip-flops left off the scan chains
     - A layout ECO on the frozen database names no step that stitches the
       new flip-flops into the chains.
     - Low
     - The final revision is built by the same flow from its patched RTL, on
       the base's floorplan, so the chains are stitched over every flip-flop.
     - Scan shift check on the final revision's netlist
   * - L1 Release named by a tag
     - The README and the release record name release 1.0 by a tag as well
       as by its commit, but the repository carries no tags, so a checkout
       by that name fails.
     - Low
     - Each release is named by its commit alone (release 1.0 is
       ``c83cad2``), and no file mentions the tag.
     - No check (documents only)
   * - L2 Run records in the first person
     - The release and closure records, and several other records and
       notes, tell in the first person plural who cloned, ran, measured
       and signed off. They read as one person's account, not as a record
       of the runs.
     - Low
     - Every sentence that tells what was run, measured, chosen or found
       states it impersonally, with the run or its object as the subject.
       Notes that state the design itself keep their voice.
     - No check (wording is not checked)
   * - L3 Mutant bar without a source
     - The README gives 26 of 30 mutants, and 14 of 20 in control, as the
       specification, but neither the interface specification nor the
       limits of either revision state it, so a reader cannot tell where
       the bar is set or what may change it.
     - Low
     - The README and the verification plan name it as the sign-off
       command's default bars ``mutants_percent`` = 85 and
       ``control_mutants_percent`` = 70, which no limit of either revision
       changes.
     - Sign-off mutants check, whose items print both bars in every run
       (``at least 85``, ``at least 70``)
   * - L4 Held request unchecked in the engine
     - Since the engine change that removed its request copies, the engine
       uses the register file's held request and injection value directly,
       and nothing checked that they stay still from the engine's start
       until it is idle again. A request that moved during an access could
       reach the macros as a word mixed from two requests.
     - Medium
     - A simulation-only assertion in the engine fails every bench run in
       which they change.
     - CI step ``engine-hold``, which applies
       ``tests/cases/engine_read_data_flip.patch`` (a request data bit that
       flips during table reads, which no read result shows) and expects the
       assertion to fail the bench, and every bench run of both revisions
   * - S1 Port register window moves with the period
     - Sign-off holds port registers within 5% of the period of the mean
       register latency, 47.15 ps at 943 ps but 44.65 ps at 893 ps. The
       base's latest ``hv_stage2`` register stood at 39.65 ps, and the clock
       tree stage trims the east column on its mean up to 46 ps on global
       routes, 16 ps a stage. A tree 6.6 ps later keeps a column mean of
       38 ps, whose latest register at about 46 ps fails at 893 ps.
     - High
     - The speed grade stage measures both columns on the extracted wires
       at SS and FF and, while the latest east or the earliest west
       register stands more than 42 ps from the mean, gives a buffer of its
       branch a faster or a slower threshold flavour, the chain's stages
       first, each about 8 ps a swap. No cell is added. The stage stops if these swaps
       leave any hold end lower than it was, ``hv_in`` and ``hv_out``
       included.
     - Sign-off ``clocks`` (port registers) at ``lfib_1120`` and
       ``lfib_revert_1120``, the stage's column figures and the clock
       report's earliest and latest column registers
   * - S2 Final revision has 17 um2 of rows left
     - 53.84% of 10,664 um2 leaves 16.7 um2 under 54.0%. A fresh closure at
       893 ps starts without spare slack, so the 0.2 points that the slack
       give-back recovered come back, and the ECO's margin-driven sizing
       reaches more paths than the step that cost 0.2 points.
     - High
     - The flow still closes each revision at 943 ps. A scripted stage after
       the ECO closes the routed database at 893 ps by same-footprint
       threshold swaps alone, and it stops if a cell is added, removed,
       moved or resized.
     - Floorplan check on the routed final revision, and the speed grade
       record's before-and-after table
   * - S3 Router's reading of ``rst_n`` to ``evt_ready``
     - The router reads this through path about 55 ps worse than sign-off.
       At 893 ps the project's 300 ps reset budget stays while ``evt_ready``
       falls to 445 ps, so the path loses 25 ps. The ECO's setup repair to
       a 30 ps margin then works a path that it cannot shorten, and the
       flow's own worst slack never turns positive.
     - Medium
     - Closure is judged by the sign-off command's timing. The ECO stage and
       the speed grade stage set a setup false path from ``rst_n`` to
       ``evt_ready`` in their own sessions, with the reason beside it, so
       their repair and worst slack leave it out. Sign-off times it.
     - Sign-off ``slack`` at both grades, and the speed grade record's table
       by class
   * - M1 Router flags between macro backs
     - The README gives 0 router violations, while the open list and the
       recovery record give 6 M4 spacing flags from the router's last
       check. Each column was placed on a site, so macros standing back to
       back were left up to one site apart, 28 nm at ``u_label_l0_b1`` and
       ``u_label_l0_b2`` (x = 55.27 um). Their M4 obstructions are wide
       metal, which must stand 72 nm from other metal.
     - Low
     - Each column still starts on a site, and a gap between backs that is
       under 72 nm is widened by whole sites until it is not, to 74 to
       82 nm. The rows lose 37 um2 to the four wider gaps. The pins keep
       their frozen places, since the floorplan now places each from the
       committed pin list.
     - The router's last check in both revisions, given in the README beside
       sign-off's ``routing`` and ``drc`` counts
   * - M2 Pending row of an old release
     - The ``placed_cells`` row in the pending list gives release 1.0's
       figures (31,641 placed, ``95795e5``), not those of the release that
       it stands in.
     - Low
     - The row gives the figures of the sign-off runs of this release, with
       their commit.
     - Sign-off ``size`` at each level, and the pending list read against
       ``runs/signoff.csv``
   * - P1 Gate enables that leave out the table engine
     - Each chip enable includes the engine's read and commit claims. A label
       gate built from the lane's requests alone stays shut when a label
       write from AXI4-Lite commits with idle lanes, so neither copy is
       written and the write is still answered OKAY. Under traffic, an
       engine read of a bank that the lane is not using gets no edge, and the
       engine takes the word that the lane's last read left on the macro's
       output, a valid codeword of another label, with no error.
     - High
     - Each gate opens on the OR of every registered claim on its copy and
       bank: the lane's lookup, the engine's read and commit requests, and
       for a group bank the walker's read request in that bank. The wrapper
       asserts in simulation that a cycle which enables the macro also opens
       its gate.
     - Every bench run, among them ``test=coherence``, which writes both
       tables with idle lanes and under traffic on both lanes and reads every
       entry back. The assertion was seen to fail in 11 of the 12 runs with
       the engine's claim left out of the label gates.
   * - P2 The final revision's rows under an RTL change
     - 53.77% of 10,627 um2 leaves 24.4 um2 under 54.0%. An RTL change means
       a fresh synthesis and placement, so the swap-only route of the speed
       grade does not apply. Twelve gates, the enable logic, any new flops
       and the 0.2 points that a fresh closure cost before would give
       54.04%.
     - High
     - The enables are ORs of existing registers, with no new flop, and the
       gates reuse the macro clock buffers that the clock tree stage already
       placed.
     - The floorplan check on the routed final revision after the speed
       grade stage, with cell area before and after in the power recovery
       record
   * - P3 A gated macro clock in the clock tree stage
     - The clock tree stage stopped when a macro's clock pin was on a net
       other than the tree's, and its climb ended at any driver that is not
       a buffer or inverter. Left to the tree builder, each gate's clock pin
       would be balanced with the registers, so the macro pin would arrive
       one gate delay after its registers, not 50 ps ahead. A gate driving
       the 25 fF macro pin directly takes about 190 ps with about 370 ps of
       transition at SS, over the slew limit.
     - Medium
     - The stage takes each gate's clock pin off the tree before the tree is
       built, places the gate beside the macro's pin with a buffer between
       them, and climbs the tree with the gate's clock pin until the macro
       pin leads its registers by 65 ps. The gate's enable is timed against
       the gate's own early clock, with its 94 ps setup at SS.
     - The clock tree stage's macro lead, the clock report's ``macro_lead``,
       and sign-off ``slack`` (gating checks) and ``electrical`` on both
       layouts
   * - P4 The power goal over the whole run
     - With no window, sign-off's power covers the whole run, 83% of it with
       idle lanes. Gates that shut only when the lanes are idle would then
       bring the base to about 118 mW and pass a 136.8 mW goal while the
       traffic window stays near 146 mW.
     - Medium
     - The specification's limits set the window to the bench's
       ``activity_start_ns`` and ``activity_end_ns`` at every level, so power
       and IR drop are judged over traffic.
     - Sign-off ``power`` and ``ir`` on the release 1.2 layouts at all four
       levels, which read the window's figures before any change
   * - W1 Power judged over the whole run
     - The README's power row (145.9 mW for the base at 1.06 GHz) was the
       average of the whole workload run, below the traffic window's
       152.0 mW.
     - Medium
     - The window is set at every level. The README's power row and the
       integration notes' power section name the window that each figure
       covers.
     - Sign-off ``power`` at all four levels
   * - W2 Liberty check at one grade
     - CI timed the committed views with the 1.06 GHz budgets only, while
       the integration notes say that one set of timing models serves both
       grades.
     - Low
     - CI's Liberty check times the views at both grades.
     - ``tests/liberty_check`` in CI
   * - W3 1.12 GHz model compared at SS only
     - The 1.12 GHz timing model was compared with the 1.06 GHz one at SS
       alone, so a difference at TT or FF would not have been seen.
     - Low
     - Both grades' models are compared at SS, TT and FF, and the
       integration notes say which models serve which grade.
     - The comparison in the power recovery record
   * - W4 Repeated preamble in the flow scripts
     - The clock tree, routing, ECO and speed grade stages each repeated the
       same library-loading lines, so a change to one could be missed in
       another.
     - Low
     - The lines stand once in a sourced file, and the layouts' checksums
       before and after the change show that it alone moves no cell or wire.
     - The checksum comparison in the power recovery record
   * - W5 Two commits named for one picture
     - The README named the picture's layout as ``4bfbb93`` while the speed
       grade record named ``f79b759``.
     - Low
     - The README and the records name the same commit for each picture.
     - Reading the README against ``runs/``
   * - T1 Spare flip-flops with tied clocks and off the chains
     - A spare scan flip-flop with its clock pin tied is a register that no
       clock reaches: the timer reports it as unclocked, so sign-off's
       ``constrained`` check fails, the floorplan check counts a scan flop
       in no chain, and equivalence has no RTL register to pair it with.
     - High
     - The spare groups hold gates only, as the plan allows: two NAND2, two
       NOR2, three inverters, a buffer, an AO21 and an AO22 (with one of the
       inverters, the kit's stand-in for a mux) around one TIELO. No spare
       flip-flop was tried.
     - Sign-off ``constrained``, ``structure``, ``equiv`` and ``rtl`` and
       the floorplan check's ``scan`` and ``spares`` on both routed layouts
       (record runs of release 1.4)
   * - T2 A balanced reset tree starves the shortest reset budgets
     - The ``evt_ready`` gate has 119.8 ps at 1.12 GHz and the engine's
       write strobes reach macro pins clocked 65 to 150 ps early. A tree
       balanced like the scan enable tree puts these gates two or three
       buffers deep, about 100 ps more, and both fail.
     - High
     - No reset tree was built. The path reports showed the through path
       already driven from the root net by the pin (one port buffer and
       the AND gate, 89.8 of 119.8 ps), and the shortest class in the base
       was the clock gates of the selector words. Those 32 gates now open
       on a register of ``~rst_n``, one cycle behind the reset, as in the
       final revision, so ``rst_n`` no longer reaches them. Each of the
       four kinds of endpoint is held to 20 ps at SS at 1.12 GHz.
     - The timing by class at SS at both grades and at FF, with the through
       path, the strobes, the gate enables and the register resets apart
       (reset margin and spare cells record); the view check at both grades
   * - T3 Spare cells counted as design
     - About 500 base spare cells would sit in the cell count that the
       pending row compares with the requirements' figure of about 47,000.
     - Low
     - Spares carry names that start with ``spare_``, and the stage
       summaries, the floorplan check, the README, the pending row and the
       records give the count without spares and the spares' count and
       area beside it.
     - The floorplan check's ``utilization`` and ``spares`` lines; the
       README and the pending row
   * - N1 View check passes a negative slack
     - ``tests/liberty_check`` failed only on a port group with no timed
       path, so it passed release 1.3's base SS view at 1.12 GHz, which
       reads ``rst_n`` at -0.22 ps.
     - High
     - The check fails on a setup or hold slack below zero of any port
       group or of the through path, and on a missing path.
     - ``tests/liberty_check`` in CI (SS views at both grades), seen to fail
       on release 1.3's base SS view at 1.12 GHz; every committed view at
       SS, TT and FF and both grades once by
       ``tests/liberty_check/all_views.sh``
   * - N2 The reset is the base's worst class and moves with placement
     - Release 1.3's base met 1.12 GHz by 2.6 ps on ``rst_n`` into the clock
       gate of selector word 1, where release 1.2 had 19.5 ps on the same
       class.
     - High
     - The base's selector words are cleared a cycle behind ``rst_n``
       (T2). The reset's four kinds of endpoint have at least 20 ps at SS
       at 1.12 GHz in both revisions.
     - Timing by class before and after (reset margin and spare cells
       record); locked bench, mutants, coverage, equivalence and the
       four-state reset check on the changed RTL
   * - N3 A timer difference taken on trust
     - The ECO and speed grade stages left ``rst_n`` to ``evt_ready`` out of
       their repair because the router's timer read it 55 ps worse than
       sign-off, with no cause found.
     - Medium
     - The cause was found in the two timers' reports of the path: the
       router's timer takes an output delay's reference arrival from the
       capture side (early for setup, late for hold) with no reconvergence
       credit against the input delay on the same register, so it reads
       the path worse by that register's late-to-early gap. The exception
       stays, and its comment names the cause.
     - The timer comparison in the reset margin and spare cells record;
       sign-off ``slack`` at all four levels times the path in full
   * - N4 No spare cells
     - A fix found after the base layers are fixed needs a new placement.
     - Medium
     - Spare groups in both revisions: 64 in the base and 16 in the final
       revision, placed in proportion to the logic and fixed before the
       clock tree.
     - The floorplan check's ``spares`` line, seen to fail on a layout with
       a spare unfixed, one untied and two without dont_touch
   * - N5 Macros clocked in scan shift
     - The macro clock gates' test enable is tied low, so in shift a macro
       is clocked and may be written whenever the claim registers behind
       its gate shift a claim in.
     - Medium
     - None in this release. The specification says that the tables are
       loaded again after scan test, and the README lists the item as
       open.
     - Not covered: no test writes a macro in shift
   * - N6 Two small repeats
     - The two memory wrappers repeat their clock gate instance, and the
       ECO and speed grade stages shared six lines after their preamble.
     - Low
     - The six lines are folded into the stages' shared routed-timing
       preamble; rerun from the same routed databases, the ECO and speed
       grade stages gave byte-identical DEF, SPEF, databases and netlists
       in both revisions. The wrappers' clock gate stays: each is one
       instance of the shared gate module with its own enable, and a fold
       would read no better.
     - The checksum comparison in the reset margin and spare cells record

The review also recomputed the plan's budgets. These hold on its figures:

* Port budgets of all interfaces
* Macro read paths, about 240 ps in the macro and 216 ps after it, of 943 ps
* The walker's correction stage, about 720 ps at RVT
* The C7 to C8 stage, about 790 ps at RVT and the tightest in the block
* The header vector's crossing between its two stages, about 330 ps
* Early macro clocking for the 50 ps of macro hold, which costs about 100 ps
  of setup on the macro inputs, where there is slack
* The walk rate with random traffic, 3.3 cycles a group
* Pin counts per edge (205 north, 337 south, 1,024 west, 1,024 east)

M6 over the macro row is about 82% used by the header vector and the other
east-west nets after the router's derating. That is tight but was not shown to
fail. IR drop could not be judged before the M8 strap pitch and the feed points
were fixed.
