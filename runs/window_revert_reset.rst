Window writes, revert order and reset margin
============================================

Three faults in the RTL, one reset margin lost at 1.12 GHz and a final
revision over its 54% ceiling, mended together and laid out once more in the
frozen outline, pins and macro places. Both revisions were synthesized and
laid out anew by the flow, which now ends its ECO stage with two scripted
edits on the routed database (below). No older ECO or metal-only script
existed to keep.

RTL
---

* Window bounds (``8ecab59``, ``d9aa6b5``, both revisions). A ``WIN_BASE``
  write loaded ``win_base`` at once, while the window end registers followed
  from it a cycle later, so for one cycle the lanes compared against the new
  base and the old end. With the base moved from 0x313 to 0x300, label
  0x2311 presented 5 cycles after the write's handshake looked up entry 17,
  another label's entry. The end registers now take the written base at the
  edge that loads ``win_base``. The first cut selected the written base from
  the access decode, and the AXI side's ``cfg_write`` then reached the end
  adder in one cycle, -1.1 ps at 1.12 GHz on the base's layout; a flop set
  in DECODE selects it now.
* Revert order (final revision). Queued reverts were chosen lowest port
  first, so port 0 failing every 400 cycles held port 40's revert off for as
  long as it went on (16,322 cycles in the bench). The down walks' row search
  became a function, and reverts are chosen by it after the last revert's
  port.
* Relink restart (final revision). A commit that changed the link of a
  group whose primary port was another port's left a running revert going,
  so a group linked into the list under the revert stayed on backup. The
  engine's read of the replaced entry now also compares its link and last
  flag with the new entry's.

Each fault has a bench run that fails with it put back (``tests/faults``):
``window_end_late.patch`` fails 39 of 48 base moves in ``test=base_down`` and
27 in ``test=base_up`` (``tests/window``), ``revert_lowest_first.patch``
leaves port 40's 30 groups on backup past the 1,650-cycle bound of
``test=revert_round_robin``, and ``revert_relink_ignored.patch`` leaves group
D on backup in ``test=revert_relink``. The specification's bench passes on
both revisions with the new rules, so no locked-bench item needed a pending
row.

Layout
------

The final revision filled 54.31% of its rows in the last record runs. The
new RTL adds 18 um2 in synthesis (4,090.1 to 4,108.1 um2). Each row below is
the final revision's layout from synthesis on this RTL, with the routing
stage's figure before the ECO stage and the floorplan check's figure on the
signed database where it was run.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Run
     - Placed
     - Routed
     - Signed
   * - First stage SDFHx2, column spans mended, scan order nearest first,
       ECO stage reset timing (``8ecab59``)
     - 52.55%
     - 54.07%
     - 54.12%
   * - and sink clusters of 40 within 75 um
     - 52.55%
     - 54.02%
     - --
   * - and HB4 alone on ``hv_in``
     - 51.66%
     - 53.94%
     - --
   * - and HB4 with HB1 on ``hv_in``
     - 52.35%
     - 53.89%
     - --
   * - Placer's own repair passes left out
     - 52.11%
     - 53.67%
     - 53.71%
   * - and the window select flop (``d9aa6b5``)
     - 52.24%
     - 53.99%
     - 54.04%
   * - and the through path left out of setup repair at the tree and
       routing stages
     - 52.24%
     - 53.94%
     - --
   * - and HB4 with HB1 on ``hv_in`` (the layout signed off)
     - 52.16%
     - 53.86%
     - 53.89%
   * - and a hold margin of 6 ps at the tree and routing stages
     - 52.16%
     - 53.80%
     - 54.32%

The causes, read from the logs and netlists:

* The routing stage's repair on global routes put a ``BUFx2`` after the
  header vector's first stage on 593 bits, where global routes read the
  SDFHx1's wire of about 72 um at 220 to 360 ps of slew. An SDFHx2 takes the
  stage; it costs 14.9 um2 in all against 43.2 um2 of buffers, and the
  routing stage added 254 cells where it had added about 900. It did not fit
  at first, because the column placement advanced each west span by the
  delay cells' width twice and left 0.65 um unused in every row.
* The timing-driven placer's own repair passes at overflows of 0.3 and 0.18
  kept 183 um2 of buffers (``GPL-1013``), 1.7 points of the rows, on cells
  still far from their places. With ``-keep_resize_below_overflow 0`` they
  keep nothing, the repairs after global placement size and buffer the
  placed netlist, and placement's worst slack went from 33.3 to 48.1 ps.
* The clock tree stage's repair varies from run to run by 400 to 1,100 added
  cells. In one run it put 709 buffers on paths from ``rst_n`` after sizing
  had left the ``rst_n`` to ``evt_ready`` path at -50.7 ps on the router's
  timer, which reads that path about 64 ps worse than sign-off. The path is
  now left out of setup repair at the tree and routing stages, as it was at
  the ECO and grade stages.
* The scan order by clock leaf joined leaves in the order of their first
  appearance, with hops of up to 177 um that loaded functional outputs, 33 fF
  on ``u_axi.cfg_wdata[14]``, -240 ps on the tree stage's estimate into the
  engine's codeword registers. Taking the nearest leaf next took the hop wire
  from 28.4 to 20.4 mm on release 1.4's placement and the worst estimate to
  -172 ps. Most of the tree stage's repair on those paths remains, since the
  AXI data registers drive the whole register file.
* Each ``hv_in`` bit takes an HB1 in place of its HB2, 14.9 um2 less, which
  leaves about 53 ps of delay at FF against the 45 to 55 ps that the port's
  hold needs. HB4 alone took 470 hold cells back on those paths.

A hold margin of 6 ps in place of 10 saved 0.06 points at routing, but the
ECO stage then put delay cells on every hold end under its 12 ps, and the
signed database came to 54.32%. Sink clusters of 40 saved 0.05 points and
were not kept either.

Reset margin
------------

On the last record runs the final revision's worst path at 1.12 GHz was
``rst_n`` into ``u_regs.label_uncorrectable_event[1]`` at +13.0 ps. The first
layout on the new RTL read -9.3 ps on the router's extraction into lane 1's
C8 clock gate enable, behind a reset tree of ten cells with an INVx1 in its
trunk. ``rst_n`` keeps its 300 ps at 1.12 GHz, so its paths lose the whole
50 ps there, and the speed grade stage can only swap thresholds on cells that
were already SLVT. The ECO stage now times ``rst_n`` with 50 ps more input
delay, so that its sizing of every path under 30 ps reaches the reset paths
with their 1.12 GHz slack, and the speed grade stage's swaps see ``rst_n`` 10
ps late. On the router's extraction every path from ``rst_n`` into a
register, macro or clock gate then kept 30 ps or more at 1.12 GHz in both
revisions.

Leaving the through path out of the earlier stages' setup repair let their
hold repair, which reads it about 33 ps worse than sign-off, put an HB1 on
it, and the gate stayed the AND2x2 that placement gave it: -84.4 ps on the
router's timer at 1.12 GHz. The ECO stage now takes any buffer or delay cell
out between the gate and the ``evt_ready`` port buffer, makes the gate an
SLVT AND2x4, and moves the reset tree's loads off the ``rst_n`` port buffer
behind a root buffer of their own, since that buffer drove 8 fF of tree wire
where release 1.4's drove 2 fF.

Sign-off
--------

``make signoff``, ``make signoff-1120``, ``make revert-signoff`` and ``make
revert-signoff-1120`` with ``--record`` on ``bdca314``. Each gave SIGNOFF PASS (29, 29, 30 and 30 checks), and every own check passed in both revisions at both grades. The
"before" columns are the record runs on ``88f04ff``.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - Base, before
     - Base
     - Final, before
     - Final
   * - Setup at SS, 1.06 GHz
     - +66.3 ps
     - +62.5 ps
     - +63.0 ps
     - +60.4 ps
   * - Setup at SS, 1.12 GHz
     - +20.4 ps
     - +19.4 ps
     - +13.0 ps
     - +24.6 ps
   * - Hold at SS, FF
     - +30.8, +5.6 ps
     - +23.4, +8.3 ps
     - +36.1, +10.5 ps
     - +34.1, +6.5 ps
   * - ``clk`` and ``axi_clk`` mean arrivals apart
     - -7.7 ps
     - -15.4 ps
     - 3.4 ps
     - -13.2 ps
   * - Power, 1.06 and 1.12 GHz
     - 128.8, 136.1 mW
     - 128.8, 136.2 mW
     - 131.0, 138.4 mW
     - 131.0, 138.5 mW
   * - Cells without spares
     - 31,387
     - 30,602
     - 33,885
     - 33,098
   * - Row utilization
     - 49.36%
     - 49.48%
     - 54.31%
     - 53.89%

Timing by class at SS at 1.12 GHz on the 1.06 GHz runs' netlists and
parasitics (``make timing-classes``) gives the ``rst_n`` kinds as 37.3 ps
(``evt_ready`` through path), 41.2 ps (macro write strobes), 40.5 ps (clock
gate enables) and 50.7 ps (register resets) in the base, and 35.2, 35.1, 40.2
and 39.6 ps in the final revision: every kind keeps the 20 ps goal. The
1.12 GHz sign-off run of the final revision reads its macro write strobe at
32.9 ps. The least
setup at 1.12 GHz is on ``axi_rst_n_registered`` into ``win_end_wraps``, 19.4
ps in the base and 24.6 ps in the final revision, through the window end
select that the window mend added.

Sign-off's mutant draws caught 30 of 30 and 20 of 20 in both revisions with
the extra benches, and the specification's bench alone 30 of 30 and 17 of 20.
All twelve runs of ``tests/liberty_check/all_views.sh`` on the committed views
pass; the least margins are the final revision's FF output hold on
``scan_out`` (0.15 ps) and its SS setup on ``rst_n`` at 1.12 GHz (20.88 ps).

Not done: the clock tree stage's run-to-run spread was measured but its cause
was not sought, so the final revision's 0.11 points under the ceiling rest on
this one layout. No bench makes a replaced group entry uncorrectable, so that
case of the restart rule is still untested.
