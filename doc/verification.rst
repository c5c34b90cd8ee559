Verification plan
=================

The block is checked against the interface specification (Interface), not
against its RTL. A reference model and a self-checking testbench are written
from the specification alone, by someone other than the RTL's author, and they
touch the design only through its ports. The sign-off command then runs the
bench on the RTL and on both netlists, measures coverage and mutants, and
proves the netlists equal to the RTL. A few project checks cover what it does
not.

.. note::

   Results are recorded in ``runs/`` and in the README, not here. This note
   says what is run and against which limit.

Reference model
---------------

``tb/lfib_model_pkg.sv`` holds the model as a SystemVerilog class. It holds
the state that the specification defines (both table copies as codewords,
selectors, port state, pending bits, list heads and registers), and it
predicts each lookup result, register read and AXI response. For the final
revision it also keeps each port's hold-off timer as the earliest and latest
cycle at which its revert may be queued. Where the specification leaves an
outcome free (a lookup during a walk, a write and a read outstanding
together), the bench accepts every allowed outcome and checks what is fixed.

Testbench
---------

``tb/lfib_tb.sv`` (top ``lfib_tb``, design instance ``dut``) drives lane
requests, port events, AXI4-Lite transactions and the header vector, and it
checks each result against the model. It programs the tables over AXI, as
software would. It does not reach inside the design, override parameters or
write files, and it has a watchdog. ``clk`` runs at the period that sign-off
passes in (``+period_ns``), and ``axi_clk`` at twice that, with aligned rising
edges. A run passes when its last line is ``BENCH PASS``. The header vector
checker is on in every run.

The bench is run in Verilator, as sign-off builds it, and in the four-state
simulator. All twelve runs together stay under 40 seconds, because the
gate-level and mutant checks repeat them many times.

Runs
----

Each run is one plusargs entry and prints ``FIGURE latency_cycles``.

.. list-table::
   :header-rows: 1
   :widths: 16 32 36 16

   * - Run
     - Drives
     - Checks
     - Figures
   * - ``test=workload``
     - Random traffic on both lanes each cycle over a partly filled table
       (from index 0, over all banks), and a 1,024-group port-down walk
       during the traffic
     - All results, the walk's selectors and its end. This run also gives
       the activity for the power check.
     - ``lookups_per_cycle``, ``walk_cycles_per_group``
   * - ``test=walk_idle``
     - A 256-group walk with lane 1 idle and lane 0 timing its reads, walks
       of lists that hold one bit of every selector word beside group writes
       at the other bits, and all 64 ports down and up in consecutive cycles
     - At most 4 cycles a group plus a fixed overhead, the gap before every
       read of the long walk, every selector bit, ``PORT_STATE`` and
       ``PENDING`` for every port
     - ``walk_idle_cycles_per_group``, ``walk_read_gap_cycles``
   * - ``test=skew``
     - Traffic that holds one group bank and one label bank in both lanes,
       then a label write under hot traffic on one lane alone
     - Walks resume and finish once the traffic stops. The write is cancelled
       with SLVERR after about 1,024 cycles, and the next register read
       succeeds.
     - ``walk_skew_cycles_per_group``
   * - ``test=coherence``
     - Label and group writes under traffic on both lanes, and a group moved
       to another port while its port goes down, with the event swept over
       24 cycle offsets against the write
     - Both lanes give the same result for the same label in the same cycle.
       Requests after the B response see the new entry. The moved group's
       selector follows the specification's commit rule at every offset.
     -
   * - ``test=lists``
     - A looped list, an out-of-range link, and double-bit errors in list
       entries (one copy, both copies)
     - Cause, port and group in ``WALK_STATUS``, recovery from the other
       copy, and other pending walks still run
     -
   * - ``test=ecc``
     - Single- and double-bit errors in both tables by injection (data and
       check bits, each copy and both), group writes beside a bad kept half,
       and reads of an entry that is bad in one copy while the lane of the
       good copy holds its bank
     - Corrected results or DROP, counters and error addresses. The kept half
       is good after the write, or still uncorrectable if it was bad in both
       copies. The read waits for the good copy and returns its data.
     -
   * - ``test=punt``
     - Reserved labels, window edges, invalid entries, the reserved bit, group
       index range, invalid groups, POP and SWAP
     - Operation, label and next hop
     -
   * - ``test=axi``
     - Back-pressure on all channels, AW and W in both orders, unmapped
       addresses, partial ``wstrb``, writes to read-only registers, group
       index out of range
     - SLVERR rules, read-back of all RW registers (the ``HOLDOFF`` range
       reads 0 in the base), ``WALK_STATUS`` write 1 to clear, counters
       cleared on write
     -
   * - ``test=reset_core``
     - ``rst_n`` alone in mid-traffic, with a walk and a table write in
       flight
     - No result from before the reset, ``evt_ready`` and AXI ready timing,
       SLVERR for the cut transaction, the write in both copies or in
       neither, reset values, and a request and an AXI access in the first
       cycle after
     -
   * - ``test=reset_axi``
     - ``axi_rst_n`` alone in mid-traffic
     - Lookups and walks go on, registers keep their values, the slave is
       idle, and an access in the first ``axi_clk`` cycle after completes
     -
   * - ``test=events``
     - Two events for one port, events during a walk, and list edits around
       a port failure
     - ``PORT_STATE``, ``PENDING``, order of service from an idle walker,
       ``evt_ready``, and the two list-editing rules
     -
   * - ``test=hv``
     - Random header vector each cycle, through both resets
     - ``hv_out`` equals ``hv_in`` of two cycles earlier
     -

Figures
-------

Sign-off turns each printed figure into ``bench_<name>``, taken from the
workload run or else the first run that prints it, and adds
``bench_min_<name>`` and ``bench_max_<name>`` over all runs.

.. list-table::
   :header-rows: 1
   :widths: 32 28 20 20

   * - Printed
     - Judged as
     - Limit
     - Planned
   * - ``latency_cycles``
     - ``bench_max_latency_cycles``
     - 9 or less
     - 8
   * - ``lookups_per_cycle``
     - ``bench_lookups_per_cycle``
     - 2.0 or more
     - 2.0
   * - ``walk_cycles_per_group``
     - ``bench_walk_cycles_per_group``
     - 6.0 or less
     - about 3.3
   * - ``walk_idle_cycles_per_group``
     - ``bench_walk_idle_cycles_per_group``
     - none in sign-off, the bench fails above 4 plus overhead
     - 3
   * - ``walk_read_gap_cycles``
     - ``bench_max_walk_read_gap_cycles``
     - 4 or less
     - 3
   * - ``walk_skew_cycles_per_group``
     - ``bench_walk_skew_cycles_per_group``
     - none
     - large, traffic-bound
   * - ``revert_walk_cycles_per_group`` (final revision)
     - ``bench_revert_walk_cycles_per_group``
     - 6.0 or less
     - about 3.3
   * - ``revert_idle_cycles_per_group`` (final revision)
     - ``bench_revert_idle_cycles_per_group``
     - none in sign-off, the bench fails above 4 a group plus 64 cycles
     - 3 plus the wait for the port's turn

The limits are the specification's, except the read gap, whose limit of 4 is
the requirements' (the specification gives 3). The walk figure runs from the
accepted down event to ``WALK_STATUS`` showing the walk done, divided by
1,024. The bench sees the end by polling over AXI, so the polling interval can
only make the figure larger.

Walker read gaps
----------------

The walker must issue each group read within 4 cycles of the previous read of
the same walk while the banks are free. A per-walk total would let one long
gap pass, so the bench judges each read. The gap of a read is defined as
follows:

* It is the number of cycles from the previous group read of the same walk to
  this read.
* A cycle does not count when the read waits because the lanes hold its bank,
  that is when each copy that the read may use has that bank read by its own
  lane in that cycle. A read may use both copies, except one repeated after
  an uncorrectable entry, which may use the other copy only. Only cycles from
  the third after the previous read on are taken out, since with the banks
  free the read is due then.
* Table writes and register accesses never hold a walker read, because the
  walker goes before the table access engine at every macro.
* The first read of a walk has no gap, and neither has the first read of a
  preempted revert after it resumes. What comes before these reads is not a
  gap: the list head, other walks (the down walks that preempted the revert),
  and in the final revision the wait for the port's turn among the hold-off
  timers.

A gap over 4 fails the run with ``$error``.

The bench sees only the ports, since sign-off rejects a bench that reaches
inside the design. A walker read does not show there, but the selector that
it sets does. In a timed walk every group is valid, belongs to the walked port
and has no error, and no table write runs, so every read sets its group's
selector a fixed number of cycles after the read. The selector changes are
then spaced as the reads. Lane 0 looks up the walk's groups, one a cycle, and
lane 1 stays idle, so no bank is held in both copies and every cycle counts.
The next hop of each answer tells whether the lookup saw the old or the new
selector, which bounds the first request cycle that sees the new one.

An answer comes 8 cycles after its request and a read follows every 3, so
the lookups are planned ahead. An earlier walk of the same kind, whose first
group is looked up in every cycle, gives the time from the event to the first
change. Each group is then looked up in the cycle before, at and after the
change that reads 3 cycles apart would give. A gap that is over 4 for certain
is an error. A gap whose bounds lie on both sides of 4 fails as not timed, so
a walk that drifts two cycles from the plan cannot pass unseen.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Run
     - Timed walks
     - Start taken from
   * - ``test=walk_idle``
     - The 256-group walk of port 17
     - The first walk of port 19
   * - ``test=revert`` (final revision)
     - A 64-group down walk of port 13, then its revert with a hold-off of 0
     - The same pair just before, with the up event offered a multiple of
       64 cycles later, at the same point of the hold-off timers' turn

Each of these runs prints ``walk_read_gap_cycles``, the largest gap that it
timed. In the final revision ``test=walk_idle`` still times its walk but does
not print, so the figure covers the down walk and the revert of
``test=revert``. Walks under lane traffic are judged by their rate only, and
the timing relies on the same delay from each read to its selector change.

Sign-off checks on function
---------------------------

* Bench: all runs pass on the RTL.
* Gate-level: all runs pass on the synthesized and on the final netlist,
  from three random start states and from all ones.
* Coverage: all runs together reach 90% of the RTL's lines and branches.
* Mutants: the runs catch 26 of 30 mutants drawn over all modules, and 14 of
  20 more in control logic. These are the sign-off command's default bars
  ``mutants_percent`` = 85 and ``control_mutants_percent`` = 70, which no
  limit of either revision changes. A survivor is answered with a better test.

In the final revision ``test=revert`` fails one case of the specification's
bench, and coverage and mutants are not measured there, because both need
every run to pass first. The case is listed in ``tb/pending`` and described
under Final revision below.

CI runs the bench at every landing, with mutants from the first landing whose
bench passes and coverage from RTL freeze on.

Project checks
--------------

A check that cannot run, for a missing tool, file or netlist, fails.

Four-state reset check (``tests/reset_x``)
   Starts all inputs and registers at X, drives both clocks, holds both resets
   low for 4 ``clk`` cycles with ``scan_en`` and the other inputs at 0, and
   releases them. It fails if any control output (``rsp0_valid``,
   ``rsp1_valid``, ``rsp0_op``, ``rsp1_op``, ``evt_ready``, the AXI ready
   outputs, ``s_axi_bvalid``, ``s_axi_rvalid``) is X or Z in any cycle after
   the reset. It runs on the RTL and on a netlist.

Scan shift simulation (``tests/scan_shift``)
   Runs a netlist with stitched chains in shift mode (``scan_en`` at 1, both
   clocks at 10 ns in phase), shifts a 1,024-bit pattern through each of the
   eight chains, and checks that it appears at ``scan_out[i]`` after the
   chain's length, with the inversions that the chain list predicts. It also
   compares every flop and lockup latch with the chain list's order in each
   cycle, so a list out of order fails even where ``scan_out`` is right. CI
   runs it on the placed netlist.

SLVT share (``scripts/slvt_share.py``)
   Counts the cells of a netlist or DEF by flavour, taps, fill, decap and
   macros left out, and fails above the specification's 25% of SLVT cells.

Clock tree (``scripts/clock_report.tcl``)
   On a database with clock trees, at SS with propagated clocks, it reports
   and judges for ``clk`` and ``axi_clk`` the insertion delay (400 ps at
   most) at the register clock pins and the skew (60 ps at most) over the
   registers of the trees. The two header vector columns are left out of the
   skew and reported apart, with their mean against the mean of ``clk``,
   since their branches set them early and late on purpose (Block plan,
   section Timing plan) and sign-off's port check bounds them. It also
   judges the mean offset
   between the two clocks (20 ps at most, the port skew that the SDC already
   allows), and each macro's clock lead over the earliest register that
   feeds it (50 ps at least, the macros' input hold, which the plan takes
   from the tree).

Walker read gap on a bad input (``tests/walk_gap``)
   Applies ``tests/cases/walker_stall_read.patch`` to a copy of the sources,
   which holds the sixth read of every walk for 3 more cycles, and runs
   ``test=walk_idle`` on that copy in the four-state simulator. It passes only
   if the bench fails on the read gap. The walk's rate stays at 3.047 cycles
   a group with that stall, so only the read gap check catches it.

Engine request hold (``tests/engine_hold``)
   The engine uses the register file's request and injection value without
   registering them. An assertion in the engine (for simulation only, so the
   netlist is unchanged) fails any bench run, in either simulator, in which
   ``start_group``, ``start_write``, ``start_index``, ``start_data`` or
   ``inject`` differ from the cycle before in a cycle in which the engine is
   out of IDLE, back to the start cycle. Reset cycles are left out. The CI
   step applies ``tests/cases/engine_read_data_flip.patch`` to a copy of the
   sources, which flips bit 56 of the request data during table reads, and
   runs ``test=ecc`` in the four-state simulator. It passes only if the
   unpatched copy passes and the patched one fails with the assertion's
   message. No read result shows the flipped bit, so only the assertion
   catches it.

Error counters (``tests/error_count``)
   The bench counts errors in tens of lookups, so a counter that loses the
   carry out of its lower six bits passes it (the one control mutant that
   survived in the base's draw, in the label uncorrectable count). A second
   bench, ``lfib_count_tb``, loads one label and one group entry with a
   single-bit error and one of each with a double-bit error, and looks each
   up in fixed single- and dual-lane patterns. Its ``test=carry`` run reads
   all four counters on both sides of each carry up to 320, after steps of
   one and of two, and then clears one. Its ``test=saturate`` run takes the
   label uncorrectable count to 65,537 lookups and expects 65,535. Every
   response's operation is checked as well. The base's and the final
   revision's sign-off configurations list it as an extra bench, so it
   counts for coverage and mutants outside a release (at a release only the
   specification's bench counts). The CI step also applies
   ``tests/cases/label_uncorrectable_carry.patch`` to a copy of the sources,
   which inverts bit 0 of that counter's upper increment, as the mutant
   does, and passes only if the bench fails on that counter's value.

Reset answers (``tests/reset_answer``)
   A second bench, ``lfib_reset_tb``, times ``rst_n`` against single AXI
   transfers. ``test=label_sweep`` and ``test=group_sweep`` write a label
   entry, or a group's high word after its low word, and start a 4-cycle reset
   0 to 25 ``clk`` cycles after the write's handshake. After each reset the
   entry is read back and looked up, and the answer must be SLVERR with the
   old entry or OKAY with the new one. ``test=answer_sweep`` does the same for
   a label read, a ``WIN_SIZE`` read, a read of a label entry that is
   uncorrectable in both copies and a write to ``ID``: a read must give SLVERR
   with ``rdata`` 0 or OKAY with its data, and the last two must be answered
   SLVERR at every offset. ``test=held_write_edge`` holds a label write in the
   engine with a lookup on its bank in every cycle, and
   ``test=held_response_edge`` holds a B or R response with its ready at 0. In
   both, a second label write, group high word or read is taken at the
   ``axi_clk`` edge that first samples ``rst_n`` at 0, which the bench's own
   monitor confirms, with resets of 4 to 9 cycles. That transfer must be
   answered SLVERR with ``rdata`` 0 and leave the tables as they were.

Walk order (``tests/walk_order``)
   A third bench, ``lfib_order_tb``, checks the round-robin order of down
   walks. In ``test=flap_starve`` port 0 (60 groups) goes down and up again
   every 150 cycles while port 40 (10 groups) waits, and port 40 must be
   walked within 1,000 cycles. In ``test=rewalk_order`` a low port fails again
   10, 60 or 110 cycles into its own walk, and the high port that was pending
   with it must be walked before the low port's second walk. There are four
   such pairs, each high port in a higher row of eight (row 5 in three, row 4
   in one), so that a search that takes a port from the wrong row is seen. In
   ``test=order_sweep`` port x walks a 120-group list while the fourteen ports
   of columns 1 to 7 of two other rows go down, and they must then be walked
   once each in round-robin order from x, which the head of each list shows as
   it goes to backup. Its four trials put every port outside column 0 behind
   an x of another row. On copies that let one port of any row into the search
   of the last port's row, 32 of 32 fail. In the final revision seven more runs
   time a 300-group revert: ``test=revert_unrelated`` rewrites a group of
   another port every 600 cycles and expects the revert to end within 1,920
   cycles and count once, and ``test=revert_edit``,
   ``test=revert_new_primary``, ``test=revert_list_head`` and
   ``test=revert_old_primary`` make the edits that must restart it (the
   preempted list relinked with one group made invalid, a new entry of the
   revert's port, a list-head write of that port, an entry moved off that
   port) and expect the whole list back on primary and ``WALK_COUNT`` to count
   the pass that the restart queues. ``test=revert_round_robin`` queues port 40's revert (30
   groups, hold-off 0) while port 0 (100 groups, hold-off 0) goes down every
   400 cycles and comes up 100 cycles later, inside its own walk, for 40
   rounds. Port 40's groups must all be back on primary within 1,650 cycles
   of its up event, which round-robin reverts give after port 0's second
   down walk and a preemption at most. ``WALK_COUNT`` must rise by 80 or 81,
   since whether one revert of port 0 starts just before its next down event
   is free. ``test=revert_relink`` writes group D of port 11, on no list,
   under port 11's hold-off, and once the revert has passed the ninth group
   relinks group X, whose primary port is 12, to D. D must be on primary once
   the revert ends, and ``WALK_COUNT`` must count the queued pass.
   ``test=revert_edits_relink`` and ``test=revert_edits_own`` edit the list
   every 600 cycles for 20,000 cycles from 300 cycles after port 8's up event,
   the first by relinking group A of port 9's four-group list between B and
   C, the second by rewriting the primary next hop of port 8's first group.
   Port 8's 300 groups must all be on primary within the revert bound of
   1,920 cycles while the edits go on, and once they stop the walker must go
   idle with ``WALK_COUNT`` up by 1 to one more than the edits. No run makes
   an old entry uncorrectable, so the rule that such a commit restarts a
   revert has no test. The benches first write the other
   entry of every group word they use, with the lanes idle, because a group
   write under traffic that merges an unwritten entry reads X in the
   four-state simulator, where the chip reads some value.

Window writes (``tests/window``)
   A fourth bench, ``lfib_window_tb``, looks up labels around both ends of
   two windows on both lanes in every cycle while the window moves. The label
   table holds entries 0 to 47 and 8,144 to 8,191, entry i with outgoing
   label 0x10000 + i, so every SWAP names its entry. ``test=base_down`` moves
   ``WIN_BASE`` from 0x313 to 0x300 and back 24 times with ``WIN_SIZE`` 8,192,
   ``test=base_up`` from 0x1 to 0xF with ``WIN_SIZE`` 16,383, and
   ``test=size_change`` writes ``WIN_SIZE`` 32 times with the base at 0x1F00.
   Each answer must match the old window or the new one, both lanes of a
   request cycle must use the same one, no old-window answer may follow a
   new-window one, and a request presented after the write's B response must
   use the new window.

Fault benches (``tests/faults``)
   Runs the three benches above on both revisions, where they must pass, and
   on copies of the sources with each fault put back, where they must fail
   with the fault's message: ``reset_answer_dropped.patch`` (the register
   file drops an answer as ``rst_n`` comes), ``reset_transfer_carried.patch``
   (a transfer taken at the reset edge is carried out after it) and
   ``walk_lowest_first.patch`` (lowest pending port first) on the base,
   ``window_end_late.patch`` (the window end registers follow a ``WIN_BASE``
   write a cycle late) on both, and ``revert_restart_any.patch`` (every
   commit and list-head write restarts a revert),
   ``revert_restart_drops.patch`` (a restart drops the running or saved
   revert),
   ``revert_lowest_first.patch`` (queued reverts lowest port first) and
   ``revert_relink_ignored.patch`` (a relink of another port's group leaves a
   revert running) on the final revision. All four sign-off configurations
   list the three benches as extra benches.

Macro clock gates
   Each table macro's wrapper asserts, in simulation only, that every cycle
   with the macro's chip enable also has its clock gate's enable. The gate's
   enable is formed apart from the chip enable, from the registered claims
   on the macro, so a claim left out of it would let a macro miss an access
   that the bench might not see at the ports. With the table engine's claim
   left out of the label gates, the assertion failed 11 of the 12 bench runs
   under sign-off's bench check. The coherence run writes both tables with
   idle lanes and again under random traffic on both lanes, then reads every
   entry back over AXI4-Lite, against the reference model.

Row utilization (``scripts/check_floorplan.tcl``)
   Part of the floorplan check, with the halos, pin sides, macro order and
   orientation, chains and routing layers. A routed layout must lie within
   2 points of its revision's target and at or below its ceiling, 52% for
   the base and 54% for the final revision, and a placed one 2 points lower
   at both ends.

Equivalence
   The synthesized netlist is proved equal to the RTL by the equivalence
   checker (``make eq``), with both clocks listed, ``scan_en`` held at 0 and
   the scan outputs left out. CI proves the placed netlist, with its scan
   chains, in the same way. With two clocks the checker's clock-domain
   rules are off, so glitches and crossings are left to the crossing check
   of sign-off. Only a completed proof passes. Sign-off then proves the
   final netlist equal to the synthesized one and matches it against the RTL.

Final revision
--------------

The final revision's RTL and bench changes are patches in ``eco/``
(``revert_rtl.patch`` and ``revert_bench.patch``), which ``make revert-src``
applies to a copy of the frozen sources. ``make revert-function`` runs the
sign-off command's function checks on that copy with
``signoff/lfib_revert.toml``. The patched bench is for the final revision
only, since it expects ``REVISION`` to read 2.

The sign-off command takes at most twelve runs, so the final revision's bench
replaces ``test=hv`` with ``test=revert`` and runs the header vector sequence
at the end of ``test=reset_axi``. The other runs change as follows:

* Identification expects ``REVISION`` to read 2.
* ``test=workload`` also times a revert walk of its 1,024 groups under full
  traffic, with a hold-off of 0.
* ``test=axi`` reads back ``HOLDOFF_UNIT`` and ``HOLDOFF``, writes both with
  partial strobes, and takes 0x0058 as its unmapped address in place of
  0x0054.
* ``test=events`` expects a group written during its port's hold-off to go to
  backup.
* Runs that bring ports up while they check selectors set a hold-off longer
  than the run, so that no revert undoes what they check.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Run
     - Stimulus
     - Checked
   * - ``test=revert``
     - Down, up and expiry under traffic; ``HOLDOFF`` 0; every port's timer
       at units 0, 1 and 2, and port 9's at unit 3; ``HOLDOFF_UNIT`` changed
       under a running timer; a down event at 24 offsets during a revert; a
       down walk on another port at every step of a revert; a revert
       cancelled while running, preempted or queued; a commit during a
       preempted revert; a commit during a hold-off; ``HOLDOFF`` bit 8; a
       port flapping during another port's revert; ``HOLDOFF`` and
       ``HOLDOFF_UNIT`` writes cut off by ``axi_rst_n`` at 96 offsets; up
       events during a ``HOLDOFF`` write; every port down and up again over
       132 one-cycle steps; several pending walks and reverts; walk errors
       in a revert; a down walk and a revert timed read by read; ``rst_n``
     - No selector returns to primary before U x ``HOLDOFF`` cycles or on a
       port that is down (Design review, R4), and each revert is queued by
       U x (``HOLDOFF`` + 1) + 80. Groups of other primaries stay on backup.
       A preempted revert resumes before a lower port's. A commit of a group
       of the revert's port restarts a preempted revert and a ``LIST_HEAD``
       write of its port a running one. The first case expects the restart
       to drop the saved revert, which the specification no longer asks for
       (see below).
       ``WALK_COUNT`` exactly in six cases of cancel, preemption and
       restart, ``PENDING`` showing down walks only, the old or new value
       after a cut write. Order of service, ``WALK_STATUS.busy``, the
       register fields, their reset and ``REVISION`` 2.

The workload run prints ``revert_walk_cycles_per_group``, which the bench and
the final revision's sign-off both hold to 6.0. The revert run prints
``revert_idle_cycles_per_group``, which only the bench judges, because it
includes the wait for the port's turn among the hold-off timers. The revert
run also prints ``walk_read_gap_cycles`` (Walker read gaps). The figures of
the final revision are in ``runs/``.

The bench's case "commit restarts a preempted revert" was written for a
restart that drops the revert's saved group and walks the list again from
the head, where the commit has made group 481 uncorrectable, so that the
groups from list position 5 on stay on backup. Under the restart rule of the
specification the preempted revert goes on from group 480 and restores them,
and the pass that the commit queued then ends at group 481 with the error.
The run fails on those five selectors alone: each later read of
``SELECTOR[15]`` differs in the same five bits, 23 reads in all. The bench is
locked, so the item stands in ``tb/pending`` with coverage and mutants of
the final revision, which cannot run while it fails. The rule that stands is
checked by ``test=revert_edit``, ``test=revert_edits_relink`` and
``test=revert_edits_own`` of the walk order bench.

Review findings
---------------

Each finding of the design review names the run or check that covers it, in
the last column of its table (Design review). That table is the list, and it
is not repeated here.
