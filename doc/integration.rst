Integration notes
=================

The ``lfib`` block is a flat hard block in ASAP7 that holds the MPLS label
table of one packet pipeline. The chip places eight of them. It has two clocks
(``clk`` at 1.06 GHz and ``axi_clk`` at half that), two synchronous resets, two
lookup lanes, a port event input, an AXI4-Lite slave and a 1,024-bit header
vector that passes straight through from the west edge to the east edge. Its
die is 261.036 x 184.140 um, with a core of 256.716 x 179.820 um, and this
outline was frozen with the RTL. The LEF gives the same one. The base
revision (``lfib``) and the final revision (``lfib_revert``) have the same
outline and the same pin positions, and the views of both name the cell
``lfib``, so either can be dropped into the same place. Behaviour at the ports
is given in the interface specification (Interface).

Clocks
------

``axi_clk`` must be ``clk`` divided by 2 outside the block, with each rising
edge of ``axi_clk`` on a rising edge of ``clk``. Inside the block the two are
timed as one synchronous system, and there are no synchronizers between them.

The skew between the ``clk`` and ``axi_clk`` ports at the block edge must
stay within 20 ps, either way. The block's SDC adds these 20 ps to the
uncertainty of the paths between the two clocks, and the block is timed with
it. A larger skew breaks hold on the paths from ``clk`` registers to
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
before an input or after an output. All minimum delays are 0. The delays count
from the mean clock arrival at the block's registers. All ports, clocks
included, are timed with a ``BUFx2_ASAP7_75t_R`` driver and a 4 fF load. A
weaker driver or a larger load takes time from the chip's side.

.. list-table::
   :header-rows: 1
   :widths: 50 12 16 22

   * - Ports
     - Dir
     - Clock
     - Outside delay
   * - ``req0_*``, ``req1_*``
     - in
     - ``clk``
     - 380 ps
   * - ``evt_valid``, ``evt_port``, ``evt_up``
     - in
     - ``clk``
     - 470 ps
   * - ``evt_ready``
     - out
     - ``clk``
     - 470 ps
   * - ``rsp0_*``, ``rsp1_*``
     - out
     - ``clk``
     - 470 ps
   * - ``hv_in``
     - in
     - ``clk``
     - 510 ps
   * - ``hv_out``
     - out
     - ``clk``
     - 510 ps
   * - ``rst_n``
     - in
     - ``clk``
     - 300 ps
   * - ``scan_in``
     - in
     - ``clk``
     - 470 ps
   * - ``scan_out``
     - out
     - ``clk``
     - 470 ps
   * - ``axi_rst_n``
     - in
     - ``axi_clk``
     - 300 ps
   * - ``s_axi_*`` inputs
     - in
     - ``axi_clk``
     - 940 ps
   * - ``s_axi_*`` outputs
     - out
     - ``axi_clk``
     - 940 ps

The budgets that are left inside the block are derived in the plan (Block
plan, section Timing plan). The specification gives no budget for the resets
or the scan ports, so they are set in ``constraints/func.sdc``. Both resets
get 300 ps, because each fans out across the block, and ``axi_rst_n`` also
reaches handshake registers on ``clk``. The scan ports get the event ports'
470 ps. They carry no data in functional mode, but the stitched chains start
at flip-flops on ``clk`` and end at flip-flops on either clock, and without a
budget those paths would be left untimed. In shift mode
(``constraints/shift.sdc``) every port gets 2 ns of the 10 ns shift cycle.
``scan_en`` is held by case analysis in both modes and is not timed. Chip
timing should use the block's Liberty views, which carry the routed block's
clock tree, rather than these figures.

Sign-off measured these mean arrivals over the registers of each clock, with
the port's driver and midway between the early and late derates (``make
signoff`` and ``make revert-signoff`` on ``76e3a94``). The block's SDC takes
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
     - 326.3 ps
     - 238.6 ps
     - 190.3 ps
   * - ``axi_clk``
     - base
     - 334.4 ps
     - 252.1 ps
     - 205.5 ps
   * - ``clk``
     - final
     - 360.2 ps
     - 263.3 ps
     - 210.3 ps
   * - ``axi_clk``
     - final
     - 353.7 ps
     - 266.0 ps
     - 216.1 ps

Paths through the block
-----------------------

One input reaches an output without passing a register. ``rst_n`` gates
``evt_ready``, so that ``evt_ready`` is low while the block is in reset. The
routed netlists of both revisions were searched for others, with the timer
from every input other than the clocks to every output and no constraints at
all. There are none. The same search found a path that was added to a copy of
the netlist, from ``hv_in[0]`` to the port buffer of ``hv_out[0]``.

The path is timed against both budgets, 300 ps before ``rst_n`` and 470 ps
after ``evt_ready``, both counted from the mean clock arrival. A ``clk`` cycle
leaves 915 ps after the setup uncertainty. The block takes its own delay and
5 to 7 ps at SS in the ``BUFx2_ASAP7_75t_R`` that drives ``rst_n``, and the
rest belongs to the chip. Either side may take the spare time while the other
keeps to its budget. The table gives the side's limit in that case, and the
hold margin left at FF by minimum outside delays of 0.

.. list-table::
   :header-rows: 1
   :widths: 12 16 16 18 18 20

   * - Revision
     - Delay at SS
     - Delay at FF
     - Before ``rst_n``
     - After ``evt_ready``
     - Hold margin at FF
   * - base
     - 62 to 76 ps
     - 38 to 43 ps
     - 363 ps
     - 533 ps
     - 31 ps
   * - final
     - 71 to 86 ps
     - 42 to 47 ps
     - 353 ps
     - 523 ps
     - 36 ps

The delays run from pin to pin, early to late, with the block's derates and
sign-off's parasitics. The limits follow from the sign-off setup slack at SS
(``make signoff`` and ``make revert-signoff`` on ``76e3a94``), which is
63.9 ps on the path in the base and 53.1 ps in the final revision. Limits and
margins are rounded down. Before ``rst_n`` counts up to the driver's input,
and after ``evt_ready`` counts from the pin.

In both revisions the through path is the tightest from ``rst_n``, so it sets
the limit before ``rst_n``. The next has 68.2 ps of setup at SS in the base,
to lane 1's response registers, and 72.1 ps in the final revision, to the
enable of lane 1's clock gate for stage C8.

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

The pin order file gives all positions. It is the same for both revisions.
Signal pins are on M5 on the north and south edges and on M4 on the west and
east edges, and the block routes signals on M2 to M7 only.

Header vector
-------------

``hv_out`` carries ``hv_in`` from two ``clk`` cycles earlier, through two
register stages and no more, as the neighbouring block's latency budget needs.
The first stage sits along the west edge and the second along the east edge.
The vector has no valid bit and no reset, and it keeps flowing through both
resets.

Each column has a clock branch of its own, built at the floorplan and left
alone by the clock tree builder, and stages come off each branch once the tree
is built. At SS the west column is clocked 23.0 ps before the registers' mean
arrival in the base and 39.9 ps before it in the final revision, and the east
column 31.4 and 27.8 ps after it (the project's clock report on the router's
parasitics, ``make signoff`` and ``make revert-signoff`` on ``76e3a94``). Each
``hv_in`` pin passes two delay cells fixed beside its flop, and each ``hv_out``
pin is driven by a delay cell (``HB2xp67_ASAP7_75t_R``) in place of a buffer.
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
7 mW for each label macro and 10 mW for each group macro. The drop inside the
block and the drop in the chip grid up to the feed points add, so the 3% is
split between the two levels.

The block's own drop at SS with the specification's macro power, fed only at
those points, is given below (``make signoff`` and ``make revert-signoff`` on
``76e3a94``). The figures are estimates, because the macro models are typical
only.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Revision
     - VDD
     - VSS
   * - base
     - 0.91% (5.75 mV)
     - 1.51% (9.53 mV)
   * - final
     - 0.91% (5.76 mV)
     - 1.52% (9.60 mV)

**The chip's drop from the bumps to the feed points must stay within 3% less
the block's drop**, that is 2.08% on VDD and 1.47% on VSS for the final
revision, rounded down, which also covers the base.

Scan
----

* Eight chains, from ``scan_in[i]`` to ``scan_out[i]``, whose lengths differ
  by one flip-flop at most (868 and 869 in the base, 1,052 and 1,053 in the
  final revision).
* ``scan_en`` must be held at 0 in functional mode. It is 1 in shift mode.
* Shift runs at 100 MHz (10 ns) on both clock ports, in phase.
* Each stage inverts the shifted data, because ASAP7's SDFH scan flip-flop
  has only a QN output. The pattern tools must take each chain's inversions
  from the chain list.
* A lockup latch sits wherever a chain passes from one clock to the other.

The chain list (Hand-off views) gives each chain's cells in order, with the
clock and the output of each stage.

Hand-off views
--------------

Both revisions deliver the same set of files. The timing views, abstract, pin
order and chain list are committed, one folder a revision (``views/base`` and
``views/final``), and each begins with a line that says ``make views`` wrote
it. The layout, netlist and parasitics are build outputs and are not
committed. ``make views`` writes all of them for the base into
``build/views``, and ``make revert-views`` for the final revision into
``build/revert/layout/views``. The release record (Runs, release 1.1) lists
the GDS, netlist and SPEF of each revision with its size and checksum.

.. list-table::
   :header-rows: 1
   :widths: 24 52 24

   * - File
     - Contents
     - Corner and mode
   * - ``lfib.gds``
     - Routed layout, merged with the kit's cells and the macros
     - --
   * - ``lfib.v``
     - Routed Verilog netlist with the scan chains stitched
     - --
   * - ``lfib.spef``
     - Parasitics that the router extracted from the routed layout, which the
       timing views were written from
     - One set for all corners
   * - ``lfib.lef``
     - Abstract with the frozen outline, signal pins, supply pins on the M8
       straps, and obstructions over the whole outline on M1 to M8
     - --
   * - ``lfib_SS.lib``, ``lfib_TT.lib``, ``lfib_FF.lib``
     - Timing model, one corner a file
     - ``func`` at SS, TT and FF
   * - ``lfib_func.sdc``, ``lfib_shift.sdc``
     - The block's constraints as the timer resolved them, one mode a file
     - ``func`` and ``shift``, resolved at SS
   * - ``lfib_pins.txt``
     - Edge, layer and position of each pin
     - --
   * - ``lfib_scan_chains.txt``
     - Each chain's cells in order (Scan)
     - --

``make views`` runs synthesis, layout and extraction as needed, and it writes
the views from the layout that ``make signoff`` checks, after the ECO stage.
Each corner's timing model is written in a session of its own. The models and
the SDC files are written from a copy of the block's SDC without its
driving-cell line, because the port drivers belong to the chip. The SDC files
count the port delays from a register clock pin inside the block.

The LEF and the pin order file are identical in both revisions, and CI
compares them. Sign-off's rebuilt check compares every committed view with the
one that ``make views`` or ``make revert-views`` has just built, so a layout
that changes a view fails sign-off until the new view is committed. Both runs
on ``76e3a94`` passed it. The GDS, netlist and SPEF are not compared there.

Liberty views
-------------

Each view gives every delay arc twice, with the early delays in the group
that has an ``sdf_cond`` and the late delays in the other. The delays are
underated, so the chip's derates apply to the block as to any cell. Derated by
0.95 and 1.05, the through arc gives the delays of the routed netlist on the
router's parasitics within 0.5 ps, the view being the slower.

The through arc from ``rst_n`` to ``evt_ready`` is the only combinational arc
in every view. The table gives its delay at a ``BUFx2_ASAP7_75t_R`` driver and
a 4 fF load, early to late and underated, and the slack of the through path
when the view is timed as described below, against the sign-off slack
(``make signoff`` and ``make revert-signoff`` on ``76e3a94``).

.. list-table::
   :header-rows: 1
   :widths: 14 10 20 28 28

   * - Revision
     - View
     - Arc delay
     - Setup and hold on the view
     - Setup and hold at sign-off
   * - base
     - SS
     - 65.4 to 73.3 ps
     - 62.9 and 58.9 ps
     - 63.9 and 57.9 ps
   * - base
     - TT
     - 49.3 to 52.5 ps
     - 86.5 and 42.0 ps
     - 87.2 and 41.4 ps
   * - base
     - FF
     - 40.1 to 41.6 ps
     - 98.7 and 32.2 ps
     - 99.2 and 31.8 ps
   * - final
     - SS
     - 74.9 to 82.1 ps
     - 52.6 and 69.0 ps
     - 53.1 and 68.5 ps
   * - final
     - TT
     - 55.4 to 58.7 ps
     - 79.3 and 48.5 ps
     - 79.8 and 48.1 ps
   * - final
     - FF
     - 44.4 to 45.6 ps
     - 94.1 and 36.9 ps
     - 94.5 and 36.5 ps

The clock pins carry the clock tree's latency as its earliest and latest sink,
not as the mean that the budgets count from. On ``clk`` the earliest sink is
an SRAM macro, whose clock is hung ahead of the registers. The latest is a
flop of the second header vector stage in the final revision, whose column is
clocked late (Header vector), and a scan lockup latch in the base. The range
is therefore wide at SS (177.3 to 373.4 ps in the base and 185.8 to 404.1 ps
in the final revision, port driver included). Its midpoint lies 51.0 ps
before the registers' mean in the base and 65.2 ps in the final revision. To
check the budgets on a view, take the mean arrival from the table in Port
timing.

Checking a Liberty view
-----------------------

``tests/liberty_check/run.sh VIEW_DIR`` times a view as an integrator would,
and ``--corner`` picks TT or FF instead of SS. A wrapper passes every port of
``lfib`` straight through. The timer reads the view and the kit's buffers,
applies the block's clocks, uncertainties, derates, case analysis, driver,
loads and port budgets at the wrapper's ports, and reports the worst setup and
hold slack of each port group and of the through path. Having no mean, the
check counts the budgets from the view's latest sink. The run fails when a
file is missing or when a group, or the through path, has no timed path. A
copy of the base's SS view without the through arc failed with ``rst_n >
evt_ready`` untimed.

All six committed views pass. For the base SS view the check and sign-off
(``make signoff`` on ``76e3a94``) give these slacks. Sign-off lists each
endpoint's worst path only, so an input group's figure is the worst of the
paths that it lists from that group.

.. list-table::
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - Ports
     - Setup on the view
     - Hold on the view
     - Setup at sign-off
     - Hold at sign-off
   * - ``req0_*``, ``req1_*``
     - 191.9 ps
     - 125.9 ps
     - 209.4 ps
     - 54.7 ps
   * - ``evt_valid``, ``evt_port``, ``evt_up``
     - 150.9 ps
     - 126.6 ps
     - 201.0 ps
     - 56.7 ps
   * - ``hv_in``
     - 132.1 ps
     - 153.2 ps
     - 155.4 ps
     - 74.2 ps
   * - ``rst_n``
     - 49.7 ps
     - 58.9 ps
     - 63.9 ps
     - 57.9 ps
   * - ``scan_in``
     - 122.1 ps
     - 124.9 ps
     - 136.6 ps
     - 53.9 ps
   * - ``s_axi_*`` inputs
     - 409.3 ps
     - 86.8 ps
     - 414.4 ps
     - 59.3 ps
   * - ``axi_rst_n``
     - 206.8 ps
     - 113.5 ps
     - 190.6 ps
     - 78.2 ps
   * - ``rsp0_*``, ``rsp1_*``
     - 162.6 ps
     - 49.9 ps
     - 157.6 ps
     - 118.9 ps
   * - ``evt_ready``
     - 62.9 ps
     - 58.9 ps
     - 63.9 ps
     - 57.9 ps
   * - ``hv_out``
     - 134.6 ps
     - 125.5 ps
     - 114.4 ps
     - 200.9 ps
   * - ``scan_out``
     - 146.2 ps
     - 50.1 ps
     - 110.1 ps
     - 121.9 ps
   * - ``s_axi_*`` outputs
     - 648.5 ps
     - 94.8 ps
     - 668.4 ps
     - 127.0 ps

At sign-off the worst paths of ``rst_n`` and ``evt_ready`` are the through
path, and so are those of the view, except the setup of ``rst_n`` (below).
Four things separate the other figures:

* The counting point. The check counts from the view's latest sink, 373.4 ps
  on ``clk`` and 343.5 ps on ``axi_clk``. Sign-off counts from its reference
  register, at 353.9 ps for setup and 298.7 ps for hold on ``clk``, and at
  358.0 and 311.7 ps on ``axi_clk``. On ``clk`` the view's inputs therefore
  lose about 20 ps of setup and gain about 75 ps of hold, and its outputs do
  the reverse. On ``axi_clk`` the inputs gain about 15 ps of setup and 32 ps
  of hold, and the outputs lose as much. The through path counts from the same
  point at both ends and is not moved.
* The listing. The worst path from the event inputs, ``evt_valid`` to the
  walker's ``event_rise`` register, ends where a path from ``rst_n`` is worse,
  so sign-off does not list it. Timed with the block's SDC on sign-off's
  parasitics it has 167.6 ps of setup. The worst paths of the other groups are
  listed.
* Extraction. The views are written from the router's parasitics, and
  sign-off extracts its own. With the same netlist and SDC, and counted from
  the same point, sign-off's parasitics clock the west column about 4 ps
  later, which gives ``hv_in`` 4 ps more setup and 4 ps less hold. They also
  give the ``rsp*`` outputs 14 ps more setup and 6 ps less hold, the
  ``s_axi_*`` inputs 16 ps and the ``s_axi_*`` outputs 6 ps more setup,
  ``scan_out`` 17 ps and ``scan_in`` 6 ps less setup, and the event inputs
  5 ps more hold. The other figures move by 4 ps or less.
* The model. On the router's parasitics and with the block's SDC, the routed
  netlist gives the check's figures within 1 ps once the counting point is
  taken out, except the ``s_axi_*`` inputs, which the view reads 4 ps lower
  in setup and 8 ps lower in hold.

In the base's SS view the worst setup from ``rst_n`` is 49.7 ps, on the pin's
own setup arc, which stands for the paths to lane 1's response registers
(Paths through the block). Sign-off gives the worst of them 68.2 ps. The
view's later counting point (373.4 against 353.9 ps) takes 19.5 ps of the
difference, and the router's parasitics give about 1 ps back. In the final
revision's SS view the through path is the worst from ``rst_n``.

Checks left to the chip
-----------------------

The block cannot check these itself, and chip integration must cover them:

* The skew between the ``clk`` and ``axi_clk`` pins of each instance is
  within 20 ps at each corner.
* ``axi_clk`` is ``clk`` divided by 2, with aligned rising edges.
* The chip's IR drop up to the feed points is within 3% less the block's
  measured drop.
* Each reset is held low for at least 4 ``clk`` cycles.
* ``scan_en`` is held at 0 in functional mode.
* No port is driven more weakly than by a ``BUFx2_ASAP7_75t_R`` or loaded with
  more than 4 fF.
* The chip's logic before ``rst_n`` and after ``evt_ready`` fits the limits
  in Paths through the block.
