Trial placement at 1.06 GHz
===========================

The full block, at 1,024 groups, was taken through the floorplan, the scan
swap, global placement, scan stitching and repair, with the functional
constraints at SS (0.63 V, 100 C), 5% OCV, 28 ps setup uncertainty and ideal
clocks. Two runs decided something.

First run
---------

The first placement had no repair after global placement, so the figures are
those of the synthesized cells on placed wires. Three endpoints failed, all in
the table write engine:

.. code-block:: text

   u_core.u_group_l0_b0.u_macro/ce_in      865.00  943.48  -78.48 (VIOLATED)
   u_core.u_engine.kept_uncorrectable/D    873.68  909.96  -36.28 (VIOLATED)
   u_core.u_engine.done_error/D            882.20  913.11  -30.91 (VIOLATED)

The path to the macro enable ran from the access's bank register through an
inverter chain, a chain of AO21 and OA21 gates and an AO221 that drove the
macro pin with a 290 ps slew. It decoded the access's bank against the busy
flags of the lanes and the walker in the same cycle. Slew reached 506 ps
against the 320 ps limit at several pins, because the stage had no design
repair.

Fixes
-----

* RTL: the engine registers a claim for each copy and bank, so a macro
  enable is the claim gated by that bank's busy flags. The kept half's
  syndrome is registered before its correction. The twelve bench runs give
  identical logs before and after.
* Flow: design repair (slew, capacitance, fanout, wires over 200 um) and
  setup repair with a 10 ps margin follow scan stitching, and a short design
  repair follows again. The router's buffering against crosstalk is off,
  because it added about 310 buffers and a third more overflow.
* Flow: a target density of 0.70 instead of 0.60 keeps the centre channel's
  logic near the group banks. Over five placements of an earlier netlist it
  halved the median global-route overflow at the group pin edges (663 to 158
  tracks).

Result
------

This run is CI's placement of commit ``64675f0`` from a clean checkout.

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - ``64675f0``
   * - Worst setup slack, ``func``, SS (ps)
     - -78.5
     - +84.1
   * - Total negative slack (ps)
     - -145.7
     - 0
   * - Placed cells, taps excluded
     - 29,050
     - 28,462
   * - Taps and end caps
     - 9,077
     - 9,077
   * - Cell area with taps (um2)
     - 4,675
     - 4,921
   * - Utilization of the 9,842 um2 of rows
     - 47.5%
     - 50.0%
   * - Slew, capacitance and fanout violations
     - many, up to 506 ps slew
     - 0
   * - Global-route overflow (tracks)
     - not recorded
     - 243

The worst paths are now in the walker's loop (raw group entry through the
correction to the next request), at 84 to 119 ps of slack, and ``rst_n`` to
``evt_ready`` at 88 ps:

.. code-block:: text

   slack_ps  depth  startpoint                          endpoint
   84.1      16     u_core.u_walker.raw_entry[29]/QN    u_core.u_walker.walk_request/D
   88.1      1      rst_n                               evt_ready
   95.1      11     u_core.u_walker.raw_entry[29]/QN    u_core.u_walker.selector_write/D
   98.4      18     u_core.u_walker.raw_entry[29]/QN    u_core.u_walker.retry/D
   111.0     15     u_core.u_lane1.c4_raw[7]/QN         u_core.u_lane1.c5_group_read/D

The floorplan check passed all seven lines:

.. code-block:: text

   PASS  placement: legal after legalizing a copy
   PASS  utilization: 50.0% of 9842 um2 of rows (base target 50% +- 2)
   PASS  macros: 12 macros in 10 columns as planned
   PASS  keep-outs: 1.08 um halos clear of rows and cells on 12 macros after legalizing a copy
   PASS  pins: 2590 ports on their planned edges and spans
   PASS  scan: 7075 flops in 8 chains of 884 to 885, 6 lockup latches
   PASS  layers: signals on M2-M7, from the database and settings, 0 routed shapes

Checks seen failing
-------------------

The stages were given bad inputs once each. Placement failed on an SDC with a
misspelled port, on an SDC without the ``hv_out`` delays (unconstrained
endpoints), on a macro moved onto another, on a macro moved outside the core,
on supply vias removed, and on the M1 rails removed. The last needed a rail
check of the project's own, because the grid check only asks that the shapes
present are joined. A macro moved 10 nm off its grid passed the placement
stage, so ``make place`` also runs the floorplan check, which failed on it.
The floorplan check also failed on the base layout judged as the final
revision (50% against 54%), on a label macro turned from N to FN, on an M8
wire on a signal net, and on a missing layout or chain list. Equivalence of
the placed netlist failed on a copy with one AND2 turned into an OR2. The
commands and the lines that each trial printed are kept with the tool notes
(``tools/logs/bad_input_trials.txt``).

Not checked
-----------

* Clocks are ideal: there is no clock tree yet, so the macros' early clock
  and the 50 ps hold on their inputs are not timed. Hold was not analysed.
* The 243 tracks of overflow sit at the east pin edge of ``u_group_l0_b0``
  and the south band below the centre channel, where the group banks' read
  data turn west over the macros on M6, the only horizontal layer there, which
  the header vector already half fills. A taller south band, a narrower centre
  channel, the AXI pins over the group pair only, a density of 0.52, soft
  blockages at the group pin edges and routability-driven placement were each
  tried and did no better. This must be cleared before detailed routing.
* The figures rest on the fakeram models, which are typical-only, so the
  macro timing is an estimate.
