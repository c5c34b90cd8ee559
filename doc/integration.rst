Integration notes
=================

The ``lfib`` block is a flat hard block in ASAP7 that holds the MPLS label
table of one packet pipeline. The chip places eight of them. It has two clocks
(``clk`` at 1.06 GHz and ``axi_clk`` at half that), two synchronous resets, two
lookup lanes, a port event input, an AXI4-Lite slave and a 1,024-bit header
vector that passes straight through from the west edge to the east edge. Its
die is 261.036 x 184.140 um, with a core of 256.716 x 179.820 um, and this
outline was frozen with the RTL. The LEF gives the same one. The base revision (``lfib``) and the final revision
(``lfib_revert``) have the same outline and the same pin positions, so either
can be dropped into the same place. Behaviour at the ports is given in the
interface specification (Interface).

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
from each clock pin to the data pins of its domain, and no path from one clock
pin to the other. Chip timing on the model therefore does not see the internal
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
from the mean clock arrival at the block's port registers. All ports, clocks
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
plan, section Timing plan). The specification gives no budget for the resets.
We give both 300 ps in ``constraints/func.sdc``, because each fans out across
the block, and ``axi_rst_n`` also reaches handshake registers on ``clk``. The
scan ports are timed in shift mode only (``constraints/shift.sdc``). Chip
timing should use the block's Liberty views, which carry the routed block's
clock tree, rather than these figures.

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
Signal pins are on M7 or below, and the block routes signals on M1 to M7
only.

Header vector
-------------

``hv_out`` carries ``hv_in`` from two ``clk`` cycles earlier, through two
register stages and no more, as the neighbouring block's latency budget needs.
The first stage sits along the west edge and the second along the east edge.
The vector has no valid bit and no reset, and it keeps flowing through both
resets.

Power
-----

The supply pins (``VDD``, ``VSS``) are on the block's M8 straps. The chip's M9
grid must feed them. We analyse the block's drop with feed points only where
M9 straps cross the M8 straps. The M8 straps run east to west at a pitch of
10.8 um. We assume north-to-south M9 straps at a pitch of 43.2 um, so each M8
strap is fed about every 43 um along its length. The feed points are listed
for the sign-off IR drop check in ``signoff/feed_points.toml``, which
``make feed-points`` writes from the floorplan. A chip grid with a coarser M9 pitch leaves the
block with fewer feed points and a larger drop.

The specification's limit is a static drop of 3% per rail at SS (0.63 V), with
7 mW for each label macro and 10 mW for each group macro. The drop inside the
block and the drop in the chip grid up to the feed points add, so the 3% is
split between the two levels.

**The block's own drop is 0.94% on VDD and 1.44% on VSS** at SS with the
specification's macro power, fed only at those points (routed base, runs,
first routed base). The figure is an estimate, because the macro models are
typical only. The chip's drop from the bumps to the feed points must stay
within 3% less the block's drop, that is 1.5% on VSS.

Scan
----

* Eight chains, from ``scan_in[i]`` to ``scan_out[i]``, of equal length.
* ``scan_en`` must be held at 0 in functional mode. It is 1 in shift mode.
* Shift runs at 100 MHz (10 ns) on both clock ports, in phase.
* Each stage inverts the shifted data, because ASAP7's SDFH scan flip-flop
  has only a QN output. The pattern tools must take each chain's inversions
  from the chain list.
* A lockup latch sits wherever a chain passes from one clock to the other.

We deliver the chain list (each chain's cells in order) with the netlist.

Hand-off views
--------------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - View
     - Contents
   * - GDS
     - Routed layout, merged with the kit's cells and the macros
   * - LEF
     - Abstract with the frozen outline, signal pins, supply pins on M8, and
       obstructions on M1 to M7
   * - Liberty
     - One timing view per corner (SS, TT, FF), written one corner a session
       from an SDC without the driving-cell lines
   * - Netlist
     - Routed Verilog netlist with the scan chains stitched
   * - SPEF
     - Parasitics extracted from the routed layout
   * - SDC
     - One file per mode (``func``, ``shift``)
   * - Pin order
     - Edge and position of each pin, the same in both revisions

``make views`` builds all of them for the base revision from a clean
checkout into ``build/views``, and ``make revert-views`` for the final
revision into ``build/revert/layout/views``. It runs synthesis, layout and extraction as
needed, and it writes the views from the same databases that ``make
signoff`` checks. The SDC files are written as the timer resolved the
constraints, with the port delays counted from a register clock pin inside
the block.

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
