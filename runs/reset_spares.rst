Reset margin and spare cells for release 1.4
============================================

Release 1.3 met 1.12 GHz in the base by 2.6 ps, on ``rst_n`` into the clock
gate of selector word 1. This work gives each of the four kinds of ``rst_n``
endpoint at least 20 ps of setup at SS at 1.12 GHz in both revisions, makes
the view check fail on a negative slack, and adds spare cell groups to both
layouts. Both revisions were synthesized and laid out again in the same
outline, pins and macro places.

What changed
------------

* RTL (``957a65e``): in the base, as in the final revision, a register of
  ``~rst_n`` opens the 32 selector word gates and clears their 1,024 bits one
  cycle behind the reset, so ``rst_n`` no longer reaches those gates. No port
  reads a selector in that cycle (specification, Reset). The final revision's
  RTL patch was regenerated and gives the same final RTL. Sign-off's lock,
  design, bench, mutants and coverage checks passed on the base, and the
  four-state reset check passed from X and from two random starts.
* No reset buffer tree was built. The through path's report on the layout
  of the RTL change alone (base, 1.12 GHz, SS) shows ``rst_n``, one port
  buffer (BUFx4, SLVT), the AND gate (AND2x4, SLVT) and the port buffer of
  ``evt_ready``: it is driven from the root net by the pin already, with
  89.8 ps of its 119.8 ps used.
* Spare cells (``2052779``, ``3e428ce``): 64 groups in the base and 16 in
  the final revision, each two NAND2, two NOR2, three inverters, a buffer,
  an AO21 and an AO22 around one TIELO that ties every input. The kit has no
  mux cell, so a mux is made from the AO22 and one inverter. Outputs are
  open. The groups are placed after the first global placement, in
  proportion to the logic outside the header vector fences, then fixed with
  dont_touch, so the clock tree and the repairs go round them. They hold
  gates only, as the plan allows (design review T1); no spare flip-flop was
  tried. Sign-off's structure, equivalence and RTL checks took the spares
  with no entry in the configuration.
* View check (``56fe722``): ``tests/liberty_check`` fails on a setup or hold
  slack below zero.
* ECO and speed grade stages (``328a0b9``): one routed-timing preamble; the
  ``rst_n`` to ``evt_ready`` exception stays, with its cause in its comment.

Reset endpoints by kind
-----------------------

``make timing-classes`` on the sign-off runs' netlists and parasitics; setup
at SS in ps. "Before" is release 1.3 (``2f6e417``) laid out again on this
machine and timed by ``signoff run --only slack`` at 1.12 GHz; its base
netlist's checksum differs from the release record's, and its reset figures
equal those of the release 1.3 record runs where both were read (through,
strobe, register). "After" is the record runs of release 1.4.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Kind, SS, 1.06 / 1.12 GHz
     - Base, 1.3
     - Base, 1.4
     - Final, 1.3
     - Final, 1.4
   * - ``evt_ready`` through path
     - 65.7 / 40.5
     - 66.1 / 40.9
     - 54.5 / 29.3
     - 52.3 / 27.1
   * - Write strobes into the macros
     - 108.6 / 58.6
     - 132.8 / 82.8
     - 109.6 / 59.6
     - 126.4 / 76.4
   * - Clock gate enables
     - 51.7 / 1.7 (selector word 1)
     - 82.7 / 32.7 (lane 0 C8 gate)
     - 111.1 / 61.1
     - 114.5 / 64.5
   * - Register resets
     - 77.6 / 27.6
     - 89.0 / 39.0
     - 83.1 / 33.1
     - 103.4 / 53.4

Every kind has 20 ps or more at 1.12 GHz in both revisions; the least is the
final revision's through path, 27.1 ps. Hold of the reset's paths at FF
(1.12 GHz) is 25.1 ps or more.

Timer comparison of the through path
------------------------------------

The router's timer, set up as the speed grade stage sets it, read the
routed grade databases of release 1.4 at 1.12 GHz: base setup -23.9 ps at SS
and hold -2.4 ps at FF, final -35.5 and +3.4 ps, where sign-off reads +40.9
and +30.8 ps (base) and +27.1 and +37.0 ps (final). A probe on release 1.3's
layouts put both timers' reports side by side: driver, slews, parasitics
and derates agree, and the gap is the reference arrival of the output delay,
which the router's timer takes from the capture side of the register that
``evt_ready``'s output delay names (325.0 ps, early, for setup; late for
hold), with no reconvergence credit against the input delay on the same
register. Sign-off takes both from the data's side, where they cancel. The
gap is that register's late-to-early spread, about 63 ps at SS and 34 ps at
FF. It is not a setting of the flow, so the exception stays in the ECO and
speed grade stages with that reason; sign-off times the path in full. The
probe scripts are not in the repository.

A second finding of that probe was not applied: both stages choose the port
reference register before the parasitics are read, which offsets their
reading of port paths by +5.7 ps (base) and +16.0 ps (final) at SS, and
reading the parasitics first changed the layouts.

View check
----------

``tests/liberty_check/all_views.sh`` on the committed views of ``391a3f0``
(worst slack in ps and its group):

.. list-table::
   :header-rows: 1
   :widths: 12 10 10 12 28 28

   * - View
     - Corner
     - Grade
     - Verdict
     - Setup
     - Hold
   * - base
     - SS
     - 1060 / 1120
     - PASS / PASS
     - 65.43 evt out / 15.75 rst_n in
     - 38.15 rsp out
   * - base
     - TT
     - 1060 / 1120
     - PASS / PASS
     - 88.32 / 63.12 evt out
     - 17.40 rsp out
   * - base
     - FF
     - 1060 / 1120
     - PASS / PASS
     - 100.18 / 74.98 evt out
     - 4.01 rsp out
   * - final
     - SS
     - 1060 / 1120
     - PASS / PASS
     - 51.77 / 26.57 evt out
     - 41.74 rsp out
   * - final
     - TT
     - 1060 / 1120
     - PASS / PASS
     - 78.69 / 53.49 evt out
     - 12.35 rsp out
   * - final
     - FF
     - 1060 / 1120
     - FAIL / FAIL
     - 93.60 / 68.40 evt out
     - -3.54 rsp out

The check failed once on release 1.3's base SS view at 1.12 GHz (``rst_n``
-0.22 ps), which the old check passed. The final revision's FF view fails
output hold on ``rsp*`` by 3.54 ps at both grades, as release 1.3's did
(-3.05 ps), while sign-off reads the block's output hold at FF at +37.0 ps
and more. The check counts a model's output from the latest clock sink, which
is pessimistic for output hold and for input setup; the same effect reads
the base's ``rst_n`` through path 25 ps worse in the SS view (15.75 ps) than
sign-off does (40.9 ps). CI runs only the SS views, so it does not see the
FF miss. The miss is open.

Spare cells
-----------

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Figure
     - Base
     - Final revision
   * - Groups
     - 64
     - 16
   * - Spare cells
     - 704
     - 176
   * - Spare area
     - 52.3 um2 (1.05% of 4,979.8 um2)
     - 13.1 um2
   * - Places
     - Centre channel (most), lane channels between macro columns, south
       band, north edge
     - The same regions, fewer groups

The final revision takes 16 groups: trial builds of this flow at 12, 16, 20
and 24 groups routed to 53.98, 53.82, 54.04 and 54.00% of the rows, as the
spares move the logic and the repairs after placement vary. The floorplan
check's ``spares`` line passed on both routed layouts and was seen to fail on
a copy of the base with one spare unfixed, one input untied and two without
dont_touch. ``layout_route.png`` and ``layout_final_revision.png`` ring the
groups.

Before and after per level
--------------------------

Release 1.3 figures are its record runs on ``448c6b8``. Release 1.4 figures
are ``make signoff``, ``make signoff-1120``, ``make revert-signoff`` and
``make revert-signoff-1120`` with ``--record`` on ``391a3f0``, all SIGNOFF
PASS (29, 29, 30 and 30 checks) with every own check passing.

.. list-table::
   :header-rows: 1
   :widths: 32 17 17 17 17

   * - Figure
     - Base, 1.3
     - Base, 1.4
     - Final, 1.3
     - Final, 1.4
   * - Setup at SS, 1.06 GHz
     - +52.6 ps
     - +66.1 ps
     - +54.5 ps
     - +52.3 ps
   * - Setup at SS, 1.12 GHz
     - +2.6 ps
     - +23.7 ps
     - +23.0 ps
     - +27.1 ps
   * - Hold at FF
     - +7.6 ps
     - +2.9 ps
     - +4.6 ps
     - +2.1 ps
   * - Port register window at SS (limit 47.15 / 44.65 ps)
     - 29.0 ps
     - 24.4 ps
     - 38.1 ps
     - 38.1 ps
   * - SLVT share
     - 3.2%
     - 2.7%
     - 3.0%
     - 3.3%
   * - Cells without spares (sign-off's placed cells)
     - 31,263
     - 31,206 (31,910)
     - 33,431
     - 33,261 (33,437)
   * - Spare cells
     - none
     - 704, 52.3 um2
     - none
     - 176, 13.1 um2
   * - Sign-off cell area
     - --
     - 4,979.8 um2
     - --
     - 5,454.9 um2
   * - Rows, routed (10,627 um2)
     - 49.17%
     - 49.35%
     - 53.77%
     - 53.82%
   * - Power over the window, 1.06 / 1.12 GHz
     - 129.2 / 136.5 mW
     - 128.8 / 136.2 mW
     - 131.0 / 138.5 mW
     - 131.0 / 138.5 mW
   * - IR drop VDD / VSS, 1.06 GHz
     - 0.86 / 1.37%
     - 0.88 / 1.36%
     - 0.91 / 1.37%
     - 0.94 / 1.38%
   * - IR drop VDD / VSS, 1.12 GHz
     - 0.90 / 1.45%
     - 0.93 / 1.43%
     - 0.96 / 1.45%
     - 0.99 / 1.45%

Hold at FF fell to +2.9 and +2.1 ps, on ``scan_in[0]`` into the first header
vector stage (base) and a lane register into the header vector's scan input
(final). The ECO stage gives a delay cell only to a pin whose setup slack
keeps its reserve, and these paths' setup at 1.12 GHz (70 ps and less) is
under it, so they stay within the ECO's 12 ps margin. Both are positive at
sign-off; the margin is smaller than release 1.3's.

Excerpts
--------

::

   lfib            SIGNOFF PASS lfib: 29 passed; not applicable: frozen, antenna, levels, faults, record
   lfib_1120       SIGNOFF PASS lfib_1120: 29 passed; not applicable: frozen, antenna, levels, faults, record
   lfib_revert     SIGNOFF PASS lfib_revert: 30 passed; not applicable: antenna, levels, faults, record
   lfib_revert_1120 SIGNOFF PASS lfib_revert_1120: 30 passed; not applicable: antenna, levels, faults, record
   base   PASS  utilization: 49.35% of 10627 um2 of rows (base routed target 50% +- 2), 31910 cells, 31206 without spares, 704 spares of 52.3 um2
          PASS  spares: 64 groups of 11 cells, 704 in all, 52.3 um2, fixed and tied off
          slvt_share: PASS, SLVT 2.69% of 31910 cells, limit 25%
          slvt_share: PASS, SLVT 3.34% of 33437 cells, limit 25% (final)
   final  PASS  utilization: 53.82% of 10627 um2 of rows (final routed target 54% +- 2), 33437 cells, 33261 without spares, 176 spares of 13.1 um2
          PASS  spares: 16 groups of 11 cells, 176 in all, 13.1 um2, fixed and tied off
   probe  FAIL  spares: spare_g03_nand2_1 is PLACED; spare_g05_inv_2 is not dont_touch; spare_g05_inv_2/A is not on spare_tie_g05; spare_g07_nor2_1 is not dont_touch

What failed or is open
----------------------

* The final revision's FF view fails the view check on ``rsp*`` output hold
  by 3.54 ps (above).
* Release 1.4 is not yet released: the four sign-offs with ``--release`` from
  a clean clone have not been run.
* The macro clock gates stay tied off in test (design review N5).
