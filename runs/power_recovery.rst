Power recovery for release 1.3
==============================

Release 1.3 judges power and the static IR drop over the workload's traffic
window, from the bench's ``activity_start_ns`` to ``activity_end_ns``, where
both lanes are full and a 1,024-group walk runs. Each level had to come down
by 10% over that window with every other target kept. One lever did it at all
four levels: a clock gate in front of each table macro, which took the window
power 15% down. The standard cells were left as they were, for the reasons
below.

Starting point
--------------

We ran sign-off's bench, power and IR drop checks alone (``--only
bench,power,ir``) on the release 1.2 layouts with the window set in the
limits (``fdb0e74``, the layouts of ``0b8981a``). The breakdown is sign-off's.

.. list-table::
   :header-rows: 1
   :widths: 16 10 10 9 9 9 9 9 9 10

   * - Level
     - Power
     - Goal
     - Macros
     - Clock
     - Registers
     - Logic
     - Internal
     - Switching
     - IR drop VDD / VSS
   * - ``lfib``
     - 152.0 mW
     - 136.8
     - 132.6
     - 3.6
     - 8.3
     - 7.6
     - 43.9
     - 10.4
     - 0.95 / 1.53%
   * - ``lfib_1120``
     - 160.6 mW
     - 144.5
     - 140.1
     - 3.8
     - 8.7
     - 8.0
     - 46.3
     - 11.0
     - 1.00 / 1.61%
   * - ``lfib_revert``
     - 154.3 mW
     - 138.8
     - 132.6
     - 4.2
     - 9.7
     - 7.7
     - 45.6
     - 11.0
     - 0.97 / 1.53%
   * - ``lfib_revert_1120``
     - 163.0 mW
     - 146.7
     - 140.2
     - 4.5
     - 10.3
     - 8.1
     - 48.2
     - 11.6
     - 1.02 / 1.62%

Leakage is 1.7 mW at every level, 1.5 mW of it in the macros. Each macro's
model takes 2.855 mW on its clock pin at 1.06 GHz over the window, the same
for all twelve, whether the macro is read or not. That is 34.3 mW, the
largest part of the macros' power that the design can change. The other
96 mW is the specification's fixed figure per macro.

The standard cells by unit come from ``scripts/power_units.py``, which reads
sign-off's ``power/instances.tsv`` and gives a cell that synthesis left
unnamed to the unit of the first named cell that it drives. For the base at
1.06 GHz, in mW:

.. list-table::
   :header-rows: 1
   :widths: 40 12 16 16

   * - Unit
     - Cells
     - Release 1.2
     - Gated (1.3)
   * - Header vector columns (registers, clock branches, crossing wires)
     - 4,884
     - 9.15
     - 9.17
   * - Header vector delay and hold cells
     - 3,077
     - 0.89
     - 0.89
   * - Clock tree (with the macro clock buffers)
     - 548
     - 2.75
     - 2.87
   * - Lane 0
     - 3,356
     - 2.39
     - 2.40
   * - Lane 1
     - 3,395
     - 2.31
     - 2.34
   * - Walker
     - 3,537
     - 0.62
     - 0.61
   * - AXI4-Lite and registers
     - 3,260
     - 0.59
     - 0.59
   * - Table engine
     - 3,613
     - 0.53
     - 0.51
   * - Selector
     - 4,886
     - 0.09
     - 0.07
   * - Macro clock gates and their enables
     - --
     - --
     - 0.03
   * - Macro address, data and enable logic
     - 120
     - 0.05
     - 0.06
   * - Other hold cells
     - 336
     - 0.03
     - 0.03
   * - Scan enable tree and lockups
     - 126
     - 0.004
     - 0.004
   * - All standard cells
     - 31,226
     - 19.43
     - 19.57

The cell counts are those of release 1.2. The other three levels split the
same way. All standard cells together went from 20.50 to 20.66 mW in
``lfib_1120``, from 21.66 to 21.48 mW in ``lfib_revert`` and from 22.86 to
22.67 mW in ``lfib_revert_1120``. The header vector's 9.15 mW splits
into 3.82 mW in its 2,048 registers (3.06 mW of it internal, mostly the clock
pins), 3.15 mW in the 1,053 ``INVx4`` cells that drive its wires across the
block (3.01 mW of it switching, mostly wire), and 0.76 mW in its two clock
branches.

Macro clock gates
-----------------

Each wrapper now clocks its macro through an ICG, opened by the OR of the
registered claims on that copy and bank (Block plan, Memories). The claims are
a superset of the chip enable, so the gate costs the walker loop nothing, and
an assertion checks in every bench run that the gate is open in each cycle
that enables the macro. With the table engine's claim left out of the label
gates, the assertion failed 11 of the 12 bench runs (all but ``test=hv``). The
first version used the chip enable itself as the gate's enable. Its path runs
through the walker's copy choice, and at the clock tree stage of the final
revision the gate of ``u_group_l0_b1`` read -230 ps before repair, which
inserted 1,123 buffers against 254 in release 1.2. That version was dropped
before routing.

The clock tree stage takes the gates off the tree before it is built, places
each beside its macro's clock pin behind the ``BUFx4`` that was already
there, and climbs the tree with the gate's clock pin until the macro pin leads
its feeding registers by 65 ps. The gates' enables are timed against the
gates' early clocks with the ICG's 82 to 94 ps of setup. At sign-off at
1.12 GHz their least slack is 96.0 ps in the base (the gate of
``u_group_l1_b1``, from the walker's ``walk_group[0]``) and 114.4 ps in the
final revision.

Both revisions were synthesized and placed afresh. Each macro's clock pin
power over the window, base at 1.06 GHz, in mW:

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Macros
     - Release 1.2
     - Gated
     - Clocked cycles
   * - Label banks, eight
     - 2.855 each
     - 0.632 to 0.672
     - 22.1 to 23.5%
   * - Group banks, four
     - 2.856 each
     - 1.332 to 1.695
     - 46.7 to 59.4%

The group gates open for the walker's read request in both copies, since the
copy is chosen late in the walker loop, so a group bank is clocked somewhat
more often than it is read. The saving rests on the fakeram models' clock-pin
energy. A compiled memory draws less clock energy when deselected, so the
saving on silicon is smaller than the sign-off figure.

Before and after
----------------

Release 1.2 figures are its record runs on ``4bfbb93`` and ``be396cf`` for
timing, clocks, cells and rows, and the starting-point runs above for power
and drop. Release 1.3 figures are ``make signoff``, ``make signoff-1120``,
``make revert-signoff`` and ``make revert-signoff-1120`` with ``--record`` on
``448c6b8``. Power is over the window at SS. Setup is at SS, hold at FF,
both with the sign-off command's derates.

.. list-table::
   :header-rows: 1
   :widths: 32 17 17 17 17

   * - Figure
     - Base, 1.2
     - Base, 1.3
     - Final, 1.2
     - Final, 1.3
   * - Power over the window, 1.06 GHz
     - 152.0 mW
     - 129.2 mW
     - 154.3 mW
     - 131.0 mW
   * - Power over the window, 1.12 GHz
     - 160.6 mW
     - 136.5 mW
     - 163.0 mW
     - 138.5 mW
   * - Macros, 1.06 / 1.12 GHz
     - 132.6 / 140.1
     - 109.6 / 115.9
     - 132.6 / 140.2
     - 109.5 / 115.8
   * - Clock network, 1.06 / 1.12 GHz
     - 3.6 / 3.8
     - 3.7 / 3.9
     - 4.2 / 4.5
     - 4.1 / 4.3
   * - Registers, 1.06 / 1.12 GHz
     - 8.3 / 8.7
     - 8.3 / 8.7
     - 9.7 / 10.3
     - 9.7 / 10.3
   * - Logic, 1.06 / 1.12 GHz
     - 7.6 / 8.0
     - 7.6 / 8.0
     - 7.7 / 8.1
     - 7.6 / 8.1
   * - Switching, 1.06 GHz
     - 10.4
     - 10.5
     - 11.0
     - 10.7
   * - Leakage
     - 1.74
     - 1.71
     - 1.73
     - 1.72
   * - Setup at SS, 1.06 GHz
     - +62.8 ps
     - +52.6 ps
     - +65.3 ps
     - +54.5 ps
   * - Setup at SS, 1.12 GHz
     - +18.5 ps
     - +2.6 ps
     - +27.9 ps
     - +23.0 ps
   * - Hold at FF
     - +5.9 ps
     - +7.6 ps
     - +7.2 ps
     - +4.6 ps
   * - Port register window at SS (44.65 ps at 1.12 GHz)
     - 33.5 ps
     - 29.0 ps
     - 35.9 ps
     - 38.1 ps
   * - SLVT share
     - 4.5%
     - 3.2%
     - 3.8%
     - 3.0%
   * - Cells (sign-off's placed cells)
     - 31,226
     - 31,263
     - 33,295
     - 33,431
   * - Cell area with taps
     - 5,246.0 um2
     - 5,224.8 um2
     - 5,713.8 um2
     - 5,714.0 um2
   * - Rows, routed (10,627 um2)
     - 49.36%
     - 49.17%
     - 53.77%
     - 53.77%
   * - IR drop VDD / VSS, 1.06 GHz
     - 0.95 / 1.53%
     - 0.86 / 1.37%
     - 0.97 / 1.53%
     - 0.91 / 1.37%
   * - IR drop VDD / VSS, 1.12 GHz
     - 1.00 / 1.61%
     - 0.90 / 1.45%
     - 1.02 / 1.62%
     - 0.96 / 1.45%

The breakdown is in mW. The final revision's cell area rose by 0.17 um2, and
its rows stay 0.23 points under 54.0% (5,738.7 um2). Every other target of the
specification held at all four levels (README, Status).

Standard cells
--------------

We did not size down standard cells. Half of their power is the header
vector, whose registers' clock pins and crossing wires do not shrink with the
cell size. Its 1,053 wire drivers take 0.15 mW of internal power in all, which
is the most that a smaller driver could save, while they set the 330 ps
crossing between the two stages. The clock tree's 2.9 mW sits on a tree that
holds the port register window with 15.6 ps (base) and 6.5 ps (final
revision) to spare at 1.12 GHz, so trimming it would risk that window.
Of each lane's 2.4 mW, 1.5 mW is its 879 registers, which take a new request
in every cycle of the window. The worst setup at 1.12 GHz is 2.6 ps in the
base, so a cell that gives up delay has little room. The gates alone left 7.6
to 8.2 mW under each goal.

Scan
----

The macro gates' test enable is tied low, because a macro holds no scan
register. In shift a macro is clocked only when the claim registers behind its
gate hold a claim, and it may then be written, so the tables must be loaded
again after scan test (specification, Table access). The project's scan shift
simulation passed on both routed netlists, with every stage of all eight
chains as the chain list gives it.

Flow scripts
------------

The clock tree, routing, ECO and speed grade stages now source their
library and constraint preamble from ``flow/corners.tcl``. To show that the
move alone changes no layout, the final revision was built with the stages
before the move and again after it, with the macro gates in both. Every DEF
from the floorplan to the final layout had the same SHA-256 before and after,
and so had the GDS once the date fields of its library and structure records
were zeroed.

.. code-block:: text

   370fe8b7...e5a3  1_floorplan.def   (before and after)
   f92bde60...60fb  3_cts.def
   83559f39...6531  4_route.def
   33e0069c...b271  5_eco.def
   2aca84e9...78ba  6_grade.def, final.def
   40dc2ec8...e654  final.gds, dates zeroed

Timing models at both grades
----------------------------

``make grade-models`` and ``make revert-grade-models`` wrote each revision's
timing models at 1.06 and 1.12 GHz at SS, TT and FF. All six pairs were the
same file.

.. code-block:: text

   lfib_SS.lib: the same at 1.06 and 1.12 GHz
   lfib_TT.lib: the same at 1.06 and 1.12 GHz
   lfib_FF.lib: the same at 1.06 and 1.12 GHz

Excerpts
--------

Sign-off, ``make signoff`` on ``448c6b8`` (base, 1.06 GHz):

.. code-block:: text

   PASS  power        4 of 4 items passed
           note: activity is counted from 26184 to 29922 ns of the run's 31374.8
   total: 129.2 mW on the run test=workload, mode func, corner SS
   PASS  ir           2 of 2 items passed
   drop/VDD: 0.85508 % (at most 3), 5.39 mV at clkbuf_2_0__f__07867_ (80.514, 76.95)
   drop/VSS: 1.3722 % (at most 3), 8.64 mV at hv_clock_west_leaf5 (5.238, 63.72)
   goals/power_mw: 129.17 (at most 136.8)

``make signoff-1120`` and ``make revert-signoff-1120`` on ``448c6b8``:

.. code-block:: text

   goals/power_mw: 136.53 (at most 144.5)
   goals/power_mw: 138.46 (at most 146.7)
   clocks/port_skew/func/SS/clk: 0.029014 ns (at most 0.04465), u_hv_stage2.q[243]$_DFF_P_/CLK at 0.381, mean 0.352
   clocks/port_skew/func/SS/clk: 0.03808 ns (at most 0.04465), u_hv_stage2.q[961]$_DFF_P_/CLK at 0.3958, mean 0.3577

The clock tree stage of the base (``3_cts.log``), each gate hung on the tree:

.. code-block:: text

   u_core.u_group_l0_b0.u_macro on clknet_1_0_0_clk, 86.8 ps ahead
   u_core.u_group_l0_b1.u_macro on clknet_1_0_0_clk, 75.9 ps ahead
   u_core.u_label_l0_b0.u_macro on clknet_0_clk, 136.3 ps ahead
   u_core.u_label_l1_b1.u_macro on clknet_0_clk, 162.2 ps ahead

The project's clock report on the routed base, macro leads over the earliest
feeding register at SS (74.6 to 147.2 ps in the base, 65.6 to 149.5 ps in the
final revision):

.. code-block:: text

   macro                               clock_ps   registers  first_ps   lead_ps
   u_core.u_group_l0_b1.u_macro           267.9         170     342.5      74.6
   u_core.u_label_l1_b1.u_macro           198.8          74     346.0     147.2
   PASS  macro_lead: every macro leads its registers by 50 ps or more

Pictures
--------

``layout_route.png`` is the routed base and ``layout_final_revision.png`` the
routed final revision of ``448c6b8``.

What failed or went unchecked
-----------------------------

* The chip enable as the gate's enable (above) failed timing at the clock
  tree stage by 230 ps before repair and cost 870 more repair buffers. It was
  replaced by the registered claims.
* The worst setup at 1.12 GHz in the base fell from +18.5 to +2.6 ps, on the
  path from ``rst_n`` to the clock gate of selector word 1. The re-placed
  reset tree is longer. The speed grade stage found no threshold swap that
  helped, since the path's buffers are SLVT already.
* Hold at FF is +7.6 ps in the base and +4.6 ps in the final revision, against
  +5.9 and +7.2 ps in release 1.2.
* The standard-cell lever was not taken (above), so its saving is not known.
* The whole-run average power is no longer recorded, since the limits judge
  the window.
* The first record runs of the base, at both grades, failed sign-off's
  rebuilt check, because the new views had not been committed yet. Both
  passed every check when run again on ``448c6b8``, which commits them.
