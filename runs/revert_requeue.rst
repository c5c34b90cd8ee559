Revert restarts that queue a pass
=================================

One fault in the final revision's RTL, mended and laid out once more in the
frozen outline, pins and macro places. The flow changed on the way (west
column, ECO hold margins, the reset gate's input), so the base was laid out
and signed off again too. No ECO or metal-only script of an earlier layout
became unneeded.

RTL
---

A group commit or ``LIST_HEAD`` write that could change a revert's list
cleared ``revert_live``. A running revert was then dropped at its next group
and a preempted one lost its saved group, and either was queued to walk again
from the head. Port 8's list of 300 groups takes about 930 cycles to revert,
so edits every 600 cycles, of port 9's list or of a port 8 group, kept port
8's last group on backup for as long as they went on.

A restart now only queues the revert again (``c2323ec``). The running or
saved revert goes on, and the queued pass walks the edited list from its
head once it ends, after the other queued reverts in round-robin order. The
port to queue is registered with the request, since ``walk_port`` can move at
the end of a walk's last cycle, which also lets an edit in that last cycle
queue a pass. The pass of PICK that used to queue a dropped saved revert
(``requeue_waiting``, ``walk_requeue``) is gone. Synthesis gave 4,106.4 um2
of cells against 4,108.1 before.

The walk order bench's ``test=revert_edits_relink`` and
``test=revert_edits_own`` make both kinds of edit every 600 cycles for 20,000
cycles. On the previous RTL both ended with::

  ERROR cycle 57673: own: port 8's last group still on backup 20016 cycles after the up event, after 33 edits; WALK_COUNT counts 34 reverts

On the current RTL port 8's last group is back 978 cycles after the up event
(bound 1,920) in both, and ``WALK_COUNT`` rises by 23 over the 33 edits.
``tests/faults`` puts the old behaviour back with
``revert_restart_drops.patch`` and sees the same message, and
``revert_restart_any.patch`` was cut again for the new RTL.

The specification's bench fails one case, "commit restarts a preempted
revert", which expects the dropped saved revert of the old rule (the
verification plan gives the details). Its coverage, mutants, gate-level runs
of ``test=revert`` and the read gap goal that ``test=revert`` measures are in
``tb/pending`` for the final revision. Sign-off takes one pending list, so the
``placed_cells`` row moved there from ``signoff/pending``.

Layout
------

The first layout of the new RTL, with the flow as it stood, filled 54.01%
of its rows and missed hold at FF on all 1,024 ``hv_in`` bits, by 8.3 ps at
worst:

.. code-block:: text

   fail hold/func/FF -0.008324 ns (at least 0), hv_in[769] to u_hv_stage1.q[769]$_DFF_P_/D; 1024 of 17995 endpoints miss

The clock tree stage had left the west column at -9.3 ps against the mean
on global routes, just inside its -8 ps limit. On the routed database the
router read the capture clock at 225.2 ps at FF, sign-off at 239.1 ps, most
of it on the long wire from the column root to the first chain stage (33.6
against 44.7 ps). The west limit is now -24 ps, one stage earlier, and the
column stands at -34.4 ps.

The utilization came from the ECO stage, which gave every end under its
12 ps hold margin an HB4. Over 7,384 ends under 30 ps on that layout,
sign-off read the header vector ends up to 11.2 ps lower than the router,
the AXI ends up to 7.8 ps lower, and every other end at most 4.4 ps lower
(1.7 ps at the 5th percentile). The ECO stage now sizes each delay cell to
its end, starting from HB1, and keeps the 12 ps margin for the header
vector and AXI ends and 5 ps for the rest.

With the west column earlier, design repair in the base put the ``rst_n``
input of the ``evt_ready`` gate behind an inverter pair and a slew buffer,
and the ECO stage stopped on it. It now follows buffers and inverter pairs
back to the port buffer and moves the input onto that buffer's net.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Final revision run
     - Routed
     - Signed
     - ``hv_in`` hold at FF
   * - New RTL, flow as before
     - 53.95%
     - 54.01% (49 HB4)
     - -8.3 ps
   * - and delay cells sized from HB1
     - 53.95%
     - 53.99% (48 HB1, 1 HB2)
     - not signed off
   * - and the west limit at -24 ps
     - 53.98%
     - 54.01% (48 HB1, 1 HB2)
     - +7.7 ps (slack check alone)
   * - and the ECO hold margin by class (the layout signed off)
     - 53.98%
     - 53.99% (12 HB1, 1 HB2)
     - +7.7 ps

One more attempt was taken back: the routing stage's design repair with no
slew or load margin (the ECO stage repairs both again on extracted wires)
inserted 387 buffers in place of 148 and filled 54.18%. Its cause was not
sought.

Sign-off
--------

``make signoff``, ``make signoff-1120``, ``make revert-signoff`` and ``make
revert-signoff-1120`` with ``--record`` on ``32de0f4``. The base gave SIGNOFF
PASS at both grades (29 checks each). The final revision gave SIGNOFF OPEN at
both grades: 25 checks passed, and the five that did not (bench, coverage,
mutants, gatesim, goals) fail only on the items in ``tb/pending``. Every own
check passed in both revisions at both grades. The "before" columns are the
record runs on ``bdca314``.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - Base, before
     - Base
     - Final, before
     - Final
   * - Setup at SS, 1.06 GHz
     - +62.5 ps
     - +59.4 ps
     - +60.4 ps
     - +53.4 ps
   * - Setup at SS, 1.12 GHz
     - +19.4 ps
     - +34.2 ps
     - +24.6 ps
     - +21.1 ps
   * - Hold at SS, FF
     - +23.4, +8.3 ps
     - +24.5, +5.6 ps
     - +34.1, +6.5 ps
     - +24.3, +3.9 ps
   * - ``hv_in`` hold at FF
     - not recorded
     - +17.6 ps
     - not recorded
     - +7.7 ps
   * - ``clk`` and ``axi_clk`` mean arrivals apart
     - -15.4 ps
     - -15.6 ps
     - -13.2 ps
     - -15.2 ps
   * - ``clk`` skew over the tree's registers
     - 52.4 ps
     - 57.5 ps
     - 40.0 ps
     - 40.8 ps
   * - Power, 1.06 and 1.12 GHz
     - 128.8, 136.2 mW
     - 128.9, 136.2 mW
     - 131.0, 138.5 mW
     - 131.0, 138.5 mW
   * - Cells without spares
     - 30,602
     - 30,631
     - 33,098
     - 33,401
   * - Row utilization
     - 49.48%
     - 49.46%
     - 53.89%
     - 53.99%

The least hold at FF in the final revision, +3.9 ps, is a scan path inside
lane 0 (``c5_group[1]`` into ``c6_group[1]``/SI), one of the ends that now
keep the ECO stage's 5 ps margin. Timing by class at SS at 1.12 GHz on the 1.06 GHz runs' netlists and
parasitics (``make timing-classes``) gives the ``rst_n`` kinds as 34.2 ps
(``evt_ready`` through path), 62.4 ps (macro write strobes), 55.8 ps (clock
gate enables) and 87.4 ps (register resets) in the base, and 28.2, 51.7, 47.7
and 43.1 ps in the final revision, so every kind keeps the 20 ps goal. The
least setup at 1.12 GHz is the through path in the base and a lane 1 lookup
path (``c4_raw[21]`` into ``c5_group_read``, 21.1 ps) in the final revision.
The base's mutant draws caught 30 of 30 and 20 of 20 with the extra benches,
and its coverage is 99.3% of lines and 99.0% of branches.

Not done: the final revision's coverage and mutants were not measured, since
sign-off runs neither while the specification's bench fails. The final
revision fills its rows 0.01 points under the 54% ceiling, and the spread
of the clock tree stage's repair from run to run still has no known cause. No
bench makes a replaced group entry uncorrectable, so that case of the restart
rule is still untested.
