Integration notes
=================

The ``lfib`` block is a flat hard block in ASAP7 that holds the MPLS label
table of one packet pipeline. The chip places eight of them. It has two clocks
(``clk`` and ``axi_clk`` at half its rate), two synchronous resets, two lookup
lanes, a port event input, an AXI4-Lite slave and a 1,024-bit header vector
that passes straight through from the west edge to the east edge. The block
comes in two speed grades, with ``clk`` at 1.06 GHz or 1.12 GHz. Each
revision has one layout, timed by sign-off at both grades, so the two grades
share the layout and its views and differ only in their constraints. The base
is signed off at both grades. The final revision passes every sign-off check
but the items that its specification bench's one outdated case holds open
(Verification plan, section Final revision). Its die
is 261.036 x 184.140 um, with a core of 256.716 x 179.820 um, and this outline
was frozen with the RTL. The LEF gives the same one. The base revision
(``lfib``) and the final revision (``lfib_revert``) have the same outline and
the same pin positions, and the views of both name the cell ``lfib``, so
either can be dropped into the same place. Behaviour at the ports is given in
the interface specification (Interface).

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Grade
     - ``clk`` period
     - ``axi_clk`` period
   * - 1.06 GHz
     - 943 ps
     - 1,886 ps
   * - 1.12 GHz
     - 893 ps
     - 1,786 ps

``axi_clk`` must be ``clk`` divided by 2 outside the block, with each rising
edge of ``axi_clk`` on a rising edge of ``clk``. Inside the block the two are
timed as one synchronous system, and there are no synchronizers between them.

The skew between the ``clk`` and ``axi_clk`` ports at the block edge must
stay within 20 ps, either way, at both grades. The block's SDC adds these
20 ps to the uncertainty of the paths between the two clocks, and the block is
timed with it. A larger skew breaks hold on the paths from ``clk`` registers to
``axi_clk`` registers inside the block.

We cannot check this skew in the block, so the chip must. Block sign-off times
the block with ideal, aligned clock ports. The block's Liberty model has arcs
from each clock pin to the data pins that it times (from both clocks for
``rst_n``, ``axi_rst_n`` and ``scan_out``), and no path from one clock pin to
the other. Chip timing on the model therefore does not see the internal
paths between the two clocks, whose hold depends on this skew. The chip's
clock report must show the arrival difference at the two clock pins of each
``lfib`` instance, at each corner, within 20 ps.

Resets
------

Both resets are synchronous and active low, and each must be held for at least
4 ``clk`` cycles (2 ``axi_clk`` cycles). ``rst_n`` is timed on ``clk`` and
``axi_rst_n`` on ``axi_clk``.

* ``rst_n`` alone clears the lanes, the registers, the port state and any
  walk, and cancels a table access in progress. The AXI ready outputs stay low
  until the AXI side has seen ``rst_n`` released.
* ``axi_rst_n`` alone returns the AXI slave to idle and cancels a table access
  in progress. Lookups, walks, the tables and the registers are left as they
  are.

The tables are not cleared by either reset. The interface specification
(Interface, section Resets) gives the full behaviour.

Port timing
-----------

The table gives the delay that the chip's logic may take outside the block,
before an input or after an output, at each grade. All minimum delays are 0.
The delays count from the mean clock arrival at the block's registers. All
ports, clocks included, are timed with a ``BUFx2_ASAP7_75t_R`` driver and a
4 fF load. A weaker driver or a larger load takes time from the chip's side.

.. list-table::
   :header-rows: 1
   :widths: 36 8 14 21 21

   * - Ports
     - Dir
     - Clock
     - Outside delay at 1.06 GHz
     - Outside delay at 1.12 GHz
   * - ``req0_*``, ``req1_*``
     - in
     - ``clk``
     - 380 ps
     - 359.9 ps
   * - ``evt_valid``, ``evt_port``, ``evt_up``
     - in
     - ``clk``
     - 470 ps
     - 445.2 ps
   * - ``evt_ready``
     - out
     - ``clk``
     - 470 ps
     - 445.2 ps
   * - ``rsp0_*``, ``rsp1_*``
     - out
     - ``clk``
     - 470 ps
     - 445.2 ps
   * - ``hv_in``
     - in
     - ``clk``
     - 510 ps
     - 483.1 ps
   * - ``hv_out``
     - out
     - ``clk``
     - 510 ps
     - 483.1 ps
   * - ``rst_n``
     - in
     - ``clk``
     - 300 ps
     - 300 ps
   * - ``scan_in``
     - in
     - ``clk``
     - 470 ps
     - 445.2 ps
   * - ``scan_out``
     - out
     - ``clk``
     - 470 ps
     - 445.2 ps
   * - ``axi_rst_n``
     - in
     - ``axi_clk``
     - 300 ps
     - 300 ps
   * - ``s_axi_*`` inputs
     - in
     - ``axi_clk``
     - 940 ps
     - 890.4 ps
   * - ``s_axi_*`` outputs
     - out
     - ``axi_clk``
     - 940 ps
     - 890.4 ps

At 1.12 GHz each data port keeps the specification's share of the period,
rounded up to 0.1 ps. The specification's own table (Interface, section
Ports) rounds these to whole picoseconds, and the block is timed with the
figures above. The budgets that are left inside the block are derived in the
plan (Block plan, sections Timing plan and Speed grade 1.12 GHz). The
specification gives no budget for the resets or the scan ports, so they are
set in ``constraints/func.sdc``, which takes the grade from the Tcl variable
``LFIB_GRADE`` (1060 by default, or 1120). Both resets get 300 ps at both
grades, because each fans out across the block, and the chip's reset
synchronizer and its wire to the block do not get faster with the clock.
``axi_rst_n`` also reaches handshake registers on ``clk``. The scan ports get
the event ports' budget. They carry no data in functional mode, but the
stitched chains start at flip-flops on ``clk`` and end at flip-flops on either
clock, and without a budget those paths would be left untimed. In shift mode
(``constraints/shift.sdc``) every port gets 2 ns of the 10 ns shift cycle at
either grade. ``scan_en`` is held by case analysis in both modes and is not
timed. Chip timing should use the block's Liberty views, which carry the
routed block's clock tree, rather than these figures.

Sign-off measured these mean arrivals over the registers of each clock, with
the port's driver and midway between the early and late derates (``make
signoff`` and ``make revert-signoff`` with ``--record`` on ``32de0f4``, the
commit that the layouts and views come from). Both grades time the same clock
trees on the same parasitics, so the means do not depend on the grade, and the
1.12 GHz runs (``make signoff-1120`` and ``make revert-signoff-1120`` with
``--record`` on ``32de0f4``) measured the same figures. The block's SDC takes
the register nearest the mean as its reference, at that register's late
arrival for setup and its early arrival for hold.

.. list-table::
   :header-rows: 1
   :widths: 22 22 18 18 20

   * - Clock
     - Revision
     - SS
     - TT
     - FF
   * - ``clk``
     - base
     - 355.1 ps
     - 258.4 ps
     - 205.4 ps
   * - ``axi_clk``
     - base
     - 342.9 ps
     - 260.4 ps
     - 213.5 ps
   * - ``clk``
     - final
     - 352.2 ps
     - 257.4 ps
     - 205.4 ps
   * - ``axi_clk``
     - final
     - 337.5 ps
     - 253.0 ps
     - 205.5 ps

Paths through the block
-----------------------

One input reaches an output without passing a register. ``rst_n`` gates
``evt_ready``, so that ``evt_ready`` is low while the block is in reset. The
routed netlists of both revisions (``make views`` and ``make revert-views`` on
``32de0f4``) were searched for others by ``make through-paths``, which traces
the timer's arcs back from every output to the inputs other than the clocks,
with no constraints at all. There are none. The same search found a path that
was added to a copy of the base's netlist, an AND gate from ``hv_in[0]`` into
the port buffer of ``hv_out[0]``.

The path is timed against both budgets, 300 ps before ``rst_n`` and the event
ports' budget after ``evt_ready``, both counted from the mean clock arrival. A
``clk`` cycle leaves 915 ps after the setup uncertainty at 1.06 GHz and 865 ps
at 1.12 GHz. The block takes its own delay and 4 to 7 ps at SS in the
``BUFx2_ASAP7_75t_R`` that drives ``rst_n``, and the rest belongs to the chip.
The block's delay runs from pin to pin, early to late, as the timing views
give it with the block's 5% derates, and the hold margin is sign-off's. The hold margin is what minimum outside
delays of 0 leave at FF, at either grade.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Revision
     - Delay at SS
     - Delay at FF
     - Hold margin at FF
   * - base
     - 63 to 80 ps
     - 39 to 45 ps
     - 33 ps
   * - final
     - 69 to 86 ps
     - 41 to 47 ps
     - 35 ps

Either side may take the spare time while the other keeps to its budget. The
next table gives the side's limit in that case. The limits follow from the
sign-off setup slack at SS of the paths from ``rst_n`` and of the paths to
``evt_ready`` (``make signoff``, ``make signoff-1120``, ``make
revert-signoff`` and ``make revert-signoff-1120`` with ``--record`` on
``32de0f4``). Limits and margins are rounded down. Before ``rst_n`` counts up
to the driver's input, and after ``evt_ready`` counts from the pin.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Revision
     - Grade
     - Before ``rst_n``
     - After ``evt_ready``
   * - base
     - 1.06 GHz
     - 359 ps
     - 529 ps
   * - base
     - 1.12 GHz
     - 334 ps
     - 479 ps
   * - final
     - 1.06 GHz
     - 353 ps
     - 523 ps
   * - final
     - 1.12 GHz
     - 328 ps
     - 473 ps

In both revisions the through path is the tightest path from ``rst_n`` at
both grades, and it sets both limits. It has 59.4 and 34.2 ps in the base and
53.4 and 28.2 ps in the final revision. At 1.12 GHz the paths from ``rst_n``
to registers, gates and macros lose the whole 50 ps, while the through path
loses 25.2 ps, since the budget of ``evt_ready`` gives back 24.8 ps. The next
path from ``rst_n`` at 1.12 GHz is the enable of a register file clock gate in
the base, with 54.1 ps, and the synchronous reset of a lane register in the
final revision, with 42.1 ps.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 10 10 80

   * - Edge
     - Pins
     - Ports
   * - North
     - 205
     - ``req0_*`` (west half), ``req1_*`` (east half), ``evt_valid``,
       ``evt_ready``, ``evt_port``, ``evt_up``, ``clk``, ``rst_n`` (centre)
   * - South
     - 337
     - ``rsp0_*`` (west half), ``rsp1_*`` (east half), ``s_axi_*``,
       ``axi_clk``, ``axi_rst_n``, ``scan_en``, ``scan_in[7:0]``,
       ``scan_out[7:0]`` (centre)
   * - West
     - 1,024
     - ``hv_in[1023:0]``
   * - East
     - 1,024
     - ``hv_out[1023:0]``

The pin order file gives all positions, as the pins were placed. It is the
same for both revisions. Signal pins are on M5 on the north and south edges
and on M4 on the west and east edges, and the block routes signals on M2 to M7
only.

Release 1.1's pin order file gave four south pins 48 nm west of where they
stood (``s_axi_awaddr[2]``, ``s_axi_awaddr[13]``, ``s_axi_wdata[3]`` and
``rsp1_label[11]``). The LEF and the GDS always had them right, and the LEF
has not changed since release 1.1. A chip that took pin positions from the
old file must take these four again.

Header vector
-------------

``hv_out`` carries ``hv_in`` from two ``clk`` cycles earlier, through two
register stages and no more, as the neighbouring block's latency budget needs.
The first stage sits along the west edge and the second along the east edge.
The vector has no valid bit and no reset, and it keeps flowing through both
resets.

Each column has a clock branch of its own, built at the floorplan and left
alone by the clock tree builder, and stages come off each branch once the tree
is built. At SS the west column is clocked 39.1 ps before the registers' mean
arrival in the base and 34.4 ps before it in the final revision, and the east
column 29.7 and 21.2 ps after it (the project's clock report on the router's
parasitics, ``make signoff`` and ``make revert-signoff`` with ``--record`` on
``32de0f4``). Each ``hv_in`` pin passes two delay cells fixed beside its
flop, and each ``hv_out`` pin is driven by a delay cell (``HB2xp67_ASAP7_75t_R``) in place of a buffer.
Both give the hold that a minimum outside delay of 0 needs. The delay cell is a
weaker driver than the other ports' buffers, so a load above 4 fF costs
``hv_out`` more than the other outputs.

Power
-----

The supply pins (``VDD``, ``VSS``) are on the block's M8 straps. The chip's M9
grid must feed them. The block's drop is analysed with feed points only where
M9 straps cross the M8 straps. The M8 straps run east to west at a pitch of
10.8 um. North-to-south M9 straps are assumed at a pitch of 43.2 um, so each
M8 strap is fed about every 43 um along its length. The feed points are listed
for the sign-off IR drop check in ``signoff/feed_points.toml``, which ``make
feed-points`` writes from the floorplan. A chip grid with a coarser M9 pitch
leaves the block with fewer feed points and a larger drop.

The specification's limit is a static drop of 3% per rail at SS (0.63 V), with
7 mW for each label macro and 10 mW for each group macro at 1.06 GHz. At
1.12 GHz the macro power is scaled with the clock, to 7.4 and 10.6 mW, and the
workload runs ``clk`` at that grade's period. The drop inside the block and
the drop in the chip grid up to the feed points add, so the 3% is split
between the two levels.

Power and the drop are judged over the workload's traffic window, from the
bench's ``activity_start_ns`` to ``activity_end_ns`` (26.2 to 30.0 us of the
run at 1.06 GHz), where both lanes take a request in every cycle and a
1,024-group walk runs. The rest of the run is mostly register programming with
idle lanes, so an average over the whole run would read lower.

Each table macro is clocked through its own clock gate, which is open only in
cycles with a claim on that macro. Over the window a label macro is clocked in
22 to 24% of the cycles and a group macro in 46 to 60%. The sign-off figures
take the macros' clock energy from the fakeram models, 1.345 pJ on each edge.
A compiled memory draws less clock energy when deselected, so the saving on
silicon is smaller than these figures show.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - Revision
     - Grade
     - Power over the window
     - Macros
     - Clock tree
     - Registers
     - Logic
   * - base
     - 1.06 GHz
     - 128.9 mW
     - 109.5 mW
     - 3.5 mW
     - 9.3 mW
     - 6.5 mW
   * - base
     - 1.12 GHz
     - 136.2 mW
     - 115.8 mW
     - 3.7 mW
     - 9.9 mW
     - 6.8 mW
   * - final
     - 1.06 GHz
     - 131.0 mW
     - 109.5 mW
     - 4.2 mW
     - 10.8 mW
     - 6.6 mW
   * - final
     - 1.12 GHz
     - 138.5 mW
     - 115.8 mW
     - 4.4 mW
     - 11.4 mW
     - 6.9 mW

The block's own drop at SS over the window, with the specification's macro
power and fed only at the feed points, is given below. The power and drop
figures come from ``make signoff``, ``make signoff-1120``, ``make
revert-signoff`` and ``make revert-signoff-1120`` with ``--record`` on
``32de0f4``. They are estimates, because the macro models are typical only.

.. list-table::
   :header-rows: 1
   :widths: 20 20 30 30

   * - Revision
     - Grade
     - VDD
     - VSS
   * - base
     - 1.06 GHz
     - 0.95% (5.97 mV)
     - 1.37% (8.62 mV)
   * - base
     - 1.12 GHz
     - 1.00% (6.30 mV)
     - 1.44% (9.10 mV)
   * - final
     - 1.06 GHz
     - 0.97% (6.12 mV)
     - 1.36% (8.57 mV)
   * - final
     - 1.12 GHz
     - 1.03% (6.46 mV)
     - 1.44% (9.05 mV)

**The chip's drop from the bumps to the feed points must stay within 3% less
the block's drop**, that is 2.02% on VDD and 1.63% on VSS at 1.06 GHz, and
1.97% and 1.55% at 1.12 GHz. Each figure is taken from the revision with the
larger drop and rounded down, so it covers both revisions.

Scan
----

* Eight chains, from ``scan_in[i]`` to ``scan_out[i]``, whose lengths differ
  by one flip-flop at most (869 and 870 in the base, 1,055 and 1,056 in the
  final revision).
* ``scan_en`` must be held at 0 in functional mode. It is 1 in shift mode.
* Shift runs at 100 MHz (10 ns) on both clock ports, in phase, at either
  grade.
* Each stage inverts the shifted data, because ASAP7's SDFH scan flip-flop
  has only a QN output. The pattern tools must take each chain's inversions
  from the chain list.
* A lockup latch sits wherever a chain passes from one clock to the other.
* The table macros' clock gates have their test enable tied low. In shift a
  macro is clocked, and may be written, only when the scan registers behind
  its gate's enable hold a claim, so the tables must be loaded again after
  scan test.

The chain list (Hand-off views) gives each chain's cells in order, with the
clock and the output of each stage.

Hand-off views
--------------

Both revisions deliver the same set of files, and one set serves both grades
except for the functional SDC, which is written once for each grade. The
timing views, abstract, pin order and chain list are committed, one folder a
revision (``views/base`` and ``views/final``), and each begins with a line
that says ``make views`` wrote it. The layout, netlist and parasitics are
build outputs and are not committed. ``make views`` writes all of them for the
base into ``build/views``, and ``make revert-views`` for the final revision
into ``build/revert/layout/views``. The release record (Runs) lists the GDS,
netlist and SPEF of each revision of a release with its size and checksum.

.. list-table::
   :header-rows: 1
   :widths: 24 46 30

   * - File
     - Contents
     - Corner, mode and grade
   * - ``lfib.gds``
     - Routed layout, merged with the kit's cells and the macros
     - --
   * - ``lfib.v``
     - Routed Verilog netlist with the scan chains stitched
     - --
   * - ``lfib.spef``
     - Parasitics that the router extracted from the routed layout after the
       speed grade stage, which the timing views were written from
     - One set for all corners
   * - ``lfib.lef``
     - Abstract with the frozen outline, signal pins, supply pins on the M8
       straps, and obstructions over the whole outline on M1 to M8
     - --
   * - ``lfib_SS.lib``, ``lfib_TT.lib``, ``lfib_FF.lib``
     - Timing model, one corner a file
     - ``func`` at SS, TT and FF, either grade
   * - ``lfib_func.sdc``
     - The block's functional constraints as the timer resolved them
     - ``func`` at 1.06 GHz, resolved at SS
   * - ``lfib_func_1120.sdc``
     - The same for the faster grade
     - ``func`` at 1.12 GHz, resolved at SS
   * - ``lfib_shift.sdc``
     - The block's shift constraints as the timer resolved them
     - ``shift`` at either grade, resolved at SS
   * - ``lfib_pins.txt``
     - Edge, layer and position of each pin
     - --
   * - ``lfib_scan_chains.txt``
     - Each chain's cells in order (Scan)
     - --

``make views`` runs synthesis, layout and extraction as needed, and it writes
the views from the layout that ``make signoff`` and ``make signoff-1120``
check, which is that of the speed grade stage after the ECO stage. Each
corner's timing model is written in a session of its own. The models and the
SDC files are written from a copy of the block's SDC without its driving-cell
line, because the port drivers belong to the chip. The SDC files count the
port delays from a register clock pin inside the block.

The timing models hold no period and no port budget, and one set serves both
grades. ``make grade-models`` and ``make revert-grade-models`` write each
revision's models at both grades and at SS, TT and FF, from the same layout in
a folder of their own, and fail unless each corner's two files are the same.
On ``e28d73a`` (release 1.4) all six pairs were byte-identical. The check was
not run again on the layouts of ``32de0f4``.

The LEF and the pin order file are identical in both revisions, and CI
compares them. Sign-off's rebuilt check compares every committed view with the
one that ``make views`` or ``make revert-views`` has just built, so a layout
that changes a view fails sign-off until the new view is committed. ``make
signoff``, ``make signoff-1120``, ``make revert-signoff`` and ``make
revert-signoff-1120`` with ``--record`` on ``32de0f4`` passed it, the SDC of
the 1.12 GHz grade included. The GDS, netlist and SPEF are not compared there.

Liberty views
-------------

Each view gives every delay arc twice, with the early delays in the group
that has an ``sdf_cond`` and the late delays in the other. The delays are
underated, so the chip's derates apply to the block as to any cell. Derated by
0.95 and 1.05, the through arc gives the delays of the routed netlist on the
router's parasitics within 0.5 ps at SS and FF in both revisions, the view
being the slower (both timed with the port driver and load below, the views
of ``32de0f4``).

The through arc from ``rst_n`` to ``evt_ready`` is the only combinational arc
in every view. The table gives its delay at a ``BUFx2_ASAP7_75t_R`` driver and
a 4 fF load, early to late and underated, and the slack of the through path
when the view is timed as described below, against the sign-off slack
(``make signoff``, ``make signoff-1120``, ``make revert-signoff`` and ``make
revert-signoff-1120`` with ``--record`` on ``32de0f4``). The 1.12 GHz figures on the view
come from the check below with ``--grade 1120``. Hold does not depend on the grade, and the
1.12 GHz runs give the same hold as the 1.06 GHz ones.

.. list-table::
   :header-rows: 1
   :widths: 11 7 16 17 17 16 16

   * - Revision
     - View
     - Arc delay
     - Setup and hold on the view, 1.06 GHz
     - Setup and hold at sign-off, 1.06 GHz
     - Setup on the view, 1.12 GHz
     - Setup at sign-off, 1.12 GHz
   * - base
     - SS
     - 67.3 to 76.7 ps
     - 58.4 and 61.6 ps
     - 59.4 and 60.8 ps
     - 33.2 ps
     - 34.2 ps
   * - base
     - TT
     - 50.6 to 54.6 ps
     - 83.7 and 43.8 ps
     - 84.3 and 43.3 ps
     - 58.5 ps
     - 59.1 ps
   * - base
     - FF
     - 41.1 to 43.1 ps
     - 96.7 and 33.5 ps
     - 97.2 and 33.2 ps
     - 71.5 ps
     - 72.0 ps
   * - final
     - SS
     - 73.5 to 82.5 ps
     - 52.2 and 67.8 ps
     - 53.4 and 66.7 ps
     - 27.0 ps
     - 28.2 ps
   * - final
     - TT
     - 54.4 to 58.5 ps
     - 79.5 and 47.6 ps
     - 80.4 and 46.9 ps
     - 54.3 ps
     - 55.2 ps
   * - final
     - FF
     - 43.7 to 45.4 ps
     - 94.2 and 36.1 ps
     - 94.8 and 35.6 ps
     - 69.0 ps
     - 69.6 ps

The clock pins carry the clock tree's latency as its earliest and latest sink,
not as the mean that the budgets count from. On ``clk`` the earliest sink is
an SRAM macro, whose clock is hung ahead of the registers. In the base the
latest is a flop of the second header vector stage, whose column is clocked
late (Header vector), and in the final revision it is a selector flop. The
range is therefore wide at SS (189.1 to 400.9 ps in the base and 194.4 to 391.6 ps in
the final revision, port driver included). Its midpoint lies 60.1 ps before
the registers' mean in the base and 59.2 ps in the final revision. To check
the budgets on a view, take the mean arrival from the table in Port timing.

Checking a Liberty view
-----------------------

``tests/liberty_check/run.sh VIEW_DIR`` times a view as an integrator would,
at the 1.06 GHz grade, or at 1.12 GHz with ``--grade 1120``, and ``--corner``
picks TT or FF instead of SS. A wrapper passes every port of ``lfib`` straight
through. The timer reads the view and the kit's buffers, applies the block's
clocks, uncertainties, derates, case analysis, driver, loads and port budgets
of the grade at the wrapper's ports, and reports the worst setup and hold
slack of each port group and of the through path. Having no mean, the check
counts the budgets from the view's latest sink. The run fails when a file is
missing, when the grade is unknown, when a group, or the through path, has
no timed path, or when any of them has a setup or hold slack below zero. A
copy of the base's SS view without the through arc failed with ``rst_n >
evt_ready`` untimed, and release 1.3's base SS view failed at 1.12 GHz with
``rst_n`` at -0.22 ps. ``tests/liberty_check/all_views.sh`` times every
committed view at SS, TT and FF at both grades and tables the worst slack of
each.

The committed views are those of the layouts on ``32de0f4``, which the record
runs rebuilt and compared, and all twelve runs pass on them. The least
margins are the final revision's. Its FF view has 7.14 ps of output hold on
``rsp*``, against 46.4 ps at sign-off at FF, since counting from the latest
sink is pessimistic for output hold. Its SS view has 27.0 ps of setup on the
through path at 1.12 GHz, against 28.2 ps at sign-off. Release 1.4's final FF
view failed output hold on ``rsp*`` by 3.54 ps. CI runs the SS views of both
revisions at both grades. For the base SS view the check and sign-off at SS
(``make signoff`` and ``make signoff-1120`` with ``--record`` on ``32de0f4``)
gave these slacks. Hold is the same at both grades. Sign-off lists each endpoint's
worst path only, so an input group's figure is the worst of the paths that it
lists from that group.

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Ports
     - Setup on the view
     - Hold on the view
     - Setup at sign-off
     - Hold at sign-off
     - Setup on the view, 1.12 GHz
     - Setup at sign-off, 1.12 GHz
   * - ``req0_*``, ``req1_*``
     - 132.3 ps
     - 129.6 ps
     - 146.3 ps
     - 56.1 ps
     - 102.4 ps
     - 116.4 ps
   * - ``evt_valid``, ``evt_port``, ``evt_up``
     - 102.4 ps
     - 137.4 ps
     - 118.6 ps
     - 62.4 ps
     - 77.2 ps
     - 93.4 ps
   * - ``hv_in``
     - 142.6 ps
     - 149.3 ps
     - 163.8 ps
     - 65.9 ps
     - 119.5 ps
     - 140.7 ps
   * - ``rst_n``
     - 58.4 ps
     - 61.6 ps
     - 59.4 ps
     - 25.3 ps
     - 33.2 ps
     - 34.2 ps
   * - ``scan_in``
     - 83.4 ps
     - 121.7 ps
     - 94.6 ps
     - 41.8 ps
     - 58.2 ps
     - 69.4 ps
   * - ``s_axi_*`` inputs
     - 369.3 ps
     - 79.8 ps
     - 371.4 ps
     - 40.1 ps
     - 318.9 ps
     - 321.0 ps
   * - ``axi_rst_n``
     - 301.4 ps
     - 104.3 ps
     - 290.2 ps
     - 72.7 ps
     - 251.4 ps
     - 240.2 ps
   * - ``rsp0_*``, ``rsp1_*``
     - 177.3 ps
     - 64.1 ps
     - 174.8 ps
     - 132.8 ps
     - 152.1 ps
     - 149.6 ps
   * - ``evt_ready``
     - 58.4 ps
     - 61.6 ps
     - 59.4 ps
     - 60.8 ps
     - 33.2 ps
     - 34.2 ps
   * - ``hv_out``
     - 134.4 ps
     - 121.6 ps
     - 126.0 ps
     - 197.4 ps
     - 111.3 ps
     - 102.9 ps
   * - ``scan_out``
     - 174.6 ps
     - 52.6 ps
     - 161.1 ps
     - 129.6 ps
     - 149.4 ps
     - 135.9 ps
   * - ``s_axi_*`` outputs
     - 717.6 ps
     - 90.1 ps
     - 731.9 ps
     - 126.3 ps
     - 667.2 ps
     - 681.5 ps

The worst paths of ``evt_ready`` at sign-off and on the view are the through
path. Four things separate the other figures, at either grade:

* The counting point. The check counts from the view's latest sink, 400.9 ps
  on ``clk`` and 355.3 ps on ``axi_clk``. Sign-off counts from its reference
  register near the mean (355.1 and 342.9 ps), at that register's late
  arrival for setup and its early arrival for hold. The view's inputs on
  ``clk`` therefore read less setup and much more hold than sign-off, and its
  outputs on ``clk`` much less hold, while their setup stays within 14 ps of
  sign-off's. The through path counts from the same point at both ends and
  is not moved.
* The listing. Sign-off lists each endpoint's worst path only, so a group's
  worst path can hide behind another group's at the same endpoint.
* Extraction. The views are written from the router's parasitics, and
  sign-off extracts its own.
* The model. The view stands for the routed netlist with the block's SDC,
  and its arcs carry the netlist's delays to within a few picoseconds.

In the base's SS view the worst setup from ``rst_n`` is the through path at
both grades, as at sign-off. The pin's own setup arc stands for the paths from
the pin to the clock gates' enables, the macros' write strobes and the
registers' resets. At 1.12 GHz sign-off gives the worst of them 54.1 ps, on
the enable of a register file clock gate, and the view 40.1 ps, because the
view counts from a later point than the block's constraints do. Release 1.3's
base view read -0.2 ps there, so a chip that timed it at 1.12 GHz saw
``rst_n`` short, and the view check failed on it. Take the mean arrival from
the table in Port timing to check the reset's budget.

In the final revision's SS view the worst setup from ``rst_n`` is the through
path at both grades, 52.2 ps on the view against 53.4 ps at sign-off at
1.06 GHz, and 27.0 against 28.2 ps at 1.12 GHz. At 1.12 GHz the pin's own
setup arc reads 31.0 ps on the view, against 42.1 ps at sign-off on the
synchronous reset of a lane register.

Checks left to the chip
-----------------------

The block cannot check these itself, and chip integration must cover them:

* The skew between the ``clk`` and ``axi_clk`` pins of each instance is
  within 20 ps at each corner.
* ``axi_clk`` is ``clk`` divided by 2, with aligned rising edges.
* The chip's IR drop up to the feed points is within 3% less the block's
  measured drop at the chip's grade.
* Each reset is held low for at least 4 ``clk`` cycles.
* ``scan_en`` is held at 0 in functional mode.
* No port is driven more weakly than by a ``BUFx2_ASAP7_75t_R`` or loaded with
  more than 4 fF.
* The chip's logic before ``rst_n`` and after ``evt_ready`` fits the limits
  of its grade in Paths through the block.
* Software loads both tables again after scan test, since shift can write
  them (Scan).

Spare cells
-----------

Both layouts carry spare cell groups for a metal-only fix: 64 groups in the
base (704 cells, 52.3 um2) and 16 in the final revision (176 cells,
13.1 um2). Each group holds two NAND2, two NOR2, three inverters, a buffer,
an AO21 and an AO22, all RVT, beside one TIELO whose output ties every input
of the group; outputs are open. A mux is made from the AO22 and an inverter,
since the kit has none. All are named ``spare_g<group>_<kind>_<n>``, with the
tie nets ``spare_tie_g<group>``, are fixed and dont_touch, and lie in the
centre channel, the lane channels and the south band, none in the header
vector columns (``runs/layout_route.png``). The groups hold no flip-flop. The
netlist, GDS and SPEF carry them like any other cell; they add no port and no
timing arc to the LEF and timing views.

