Area recovery for release 1.1
=============================

Release 1.0 (``c83cad2``) filled 55.7% of the final revision's rows as routed,
against the specification's 54%, and 53.6% as placed. The base filled 50.1%.
The gap was worked at its causes in both revisions, in the frozen outline and
pins, and both were signed off again. The final revision now fills 53.8% of
its rows as routed and the base 49.6%.

Causes and fixes
----------------

* Header vector wires. Synthesis gives each of the 1,024 bits one inverter
  between the stages. Placement repair then put two or three more inverters
  on every wire, about 240 um2 in each revision, because the placement
  estimate prices the 250 um wire at 32 ohm/um where the routed wire on M4 to
  M6 has 12 to 20. In the final revision a further 1,039 buffers went onto
  these wires at placement, and the clock tree stage swapped them for 1,040
  others. That was nearly all of the roughly 1,000 repair cells that the final
  revision needed beyond the base, not the walker's arbitration. The
  inverter is now resized and fixed in the lane-0 label pin channel about
  72 um east of the first stage, and both halves of the wire are held from
  placement repair. The routing stage's repair on global routes still puts a
  BUFx2 after the first stage on about 700 bits, whose SDFHx1 cannot drive
  72 um there. The wires now hold about 145 um2.
* Header vector clocks. The ``hv_in`` delay cells and the ``hv_out`` port
  cells fit only if each column's fixed clock branch sits at a known time
  against the mean register latency, which the port delays count from. The
  tree builder's latency came out between 352 and 384 ps from run to run, and
  in the final revision of 1.0 the west column was 10 ps late against the
  mean on global routes, where hold is repaired, so 442 ``hv_in`` paths took
  a hold cell. Extraction read those paths at 16 ps or more. In one trial an
  east column 21 ps late put 732 cells on ``hv_out``. Routing the branch
  wires first would not have helped, since the tree moves, so the chains are
  now laid out with spare stages, and after the tree is built stages come off
  each chain until the west column is at least 8 ps early and the east column
  at most 46 ps late, read on global routes. Neither class has taken a hold
  cell since.
* Request data ports. ``req*_shim`` and ``req*_ctx`` meet their C1 registers
  directly and took 100 to 340 hold cells from run to run. Their port buffer
  is now an HB4 delay cell, of the same area as the BUFx4 it replaces, which
  leaves more than 400 ps of the 535 ps budget. They take 72 and 119 hold
  cells in the final and base layouts below.
* Port wires. In one trial, setup repair on global routes put two inverters
  between the ``rst_n`` pin and its SLVT buffer, and the port stage then gave
  the port another buffer, 58 ps in all on the ``rst_n`` to ``evt_ready``
  path. Input port wires are now held from repair, and each input's buffer
  goes back beside its pin after global placement, since the placer had
  pulled some AXI data buffers 180 um inside.
* Sizing and the tree. ``repair_timing -recover_power`` on a placed final
  revision changed no cell. Giving spare slack back for area in placement and
  setup repair took 0.2 points off the placed rows. Sink clusters of up to 28
  registers within 60 um, against about 11 before, took the clock buffers of
  the final revision from 772 to 634 and 0.25 points off the routed rows.
* ECO delay cells. The ECO stage's HB4 costs about 104 ps at SS, and with a
  setup reserve of 100 ps it left ``rst_n`` to ``u_lane0.c1_valid`` at
  +16.9 ps in the first sign-off of these layouts. The reserve is now 130 ps.
  The next sign-off of the final revision passed with +17.0 ps, on ``rst_n``
  to the enable of lane 1's clock gate for stage C8, below the +20 ps that
  release 1.1 asks for. The ECO stage now sizes up the cells of every path
  under 30 ps of setup on the routed layout, without new buffers, and the
  final revision signs off with +47.7 ps.
* Hold-off state. The final revision's timers hold 1,344 of their 1,472
  flip-flops in five 64-port arrays and two 8-bit rings (table below), and
  the rest are the prescaler (15), the ring position (6), fanout copies per
  row of eight ports (24) and the saved revert (27). Every one holds a value
  that the specification's 64 hold-off times, timers and revert queue need,
  so the state is unchanged.

.. list-table:: Final revision, by cause, release 1.0 and the signed-off layout
   :header-rows: 1
   :widths: 46 27 27

   * - Cause
     - Release 1.0
     - Release 1.1
   * - Cells on the header vector wires
     - 2 to 3 inverters a bit and about 1,040 buffers
     - 1,024 fixed inverters and a BUFx2 on about 700 bits
   * - ``hv_in`` hold cells
     - 442
     - 0
   * - ``hv_out`` hold cells
     - 0
     - 0
   * - Request data port hold cells
     - about 180
     - 72
   * - Clock tree buffers (``clkbuf*``)
     - 772
     - 629
   * - All hold cells
     - 970
     - 343
   * - Cells routed, rows routed
     - 36,153, 55.7%
     - 33,770, 53.8%

The hold cell counts by port were read from the routed netlists by walking
each hold chain back to its port. The hold-off state was read as well and
left as it is:

.. list-table:: Hold-off state of the final revision
   :header-rows: 1
   :widths: 24 10 66

   * - Register
     - Bits
     - Holds
   * - ``holdoff_ring``
     - 512
     - ``HOLDOFF[p]``, the 8-bit hold-off time of each port
   * - ``count_ring``
     - 512
     - the 8-bit timer of each port
   * - ``running_ring``
     - 64
     - whether the timer runs, since it runs HOLDOFF + 1 ticks and a count
       of 0 can still be running
   * - ``armed``
     - 64
     - an up event taken whose timer waits for its port's turn, up to 66
       cycles
   * - ``holdoff_zero``
     - 64
     - ``HOLDOFF[p]`` is 0, so that a commit at the up event selects the
       primary at once, before the port's turn comes
   * - ``primary_ready``
     - 64
     - the port is up and its timer has expired, which a group commit reads
   * - ``reverts``
     - 64
     - the queue of revert walks

Before and after
----------------

Rows are the floorplan check's utilization, placed and as routed after the
ECO stage. Hold cells are those of ``scripts/hold_cells.py`` on the routed
netlist, with the scan, port and functional classes. Setup and hold are the
router's after the ECO stage, on its own extraction. The trial rows ran the
flow as it stood between ``e5400db`` and ``b8861cf``, each step adding to the
one above it, and the last row of each table is the sign-off run.

.. list-table:: Final revision
   :header-rows: 1
   :widths: 34 14 9 9 9 13 12

   * - Step
     - Cells placed, routed
     - Rows placed
     - Rows routed
     - Hold cells
     - Scan SI, port, functional
     - Setup, hold (ps)
   * - Release 1.0 (``c83cad2``, sign-off)
     - 34,695, 36,153
     - 53.6%
     - 55.7%
     - 970
     - 111, 635, 224
     - +39.7, +7.5
   * - Repeater in the channel, wires held at placement
     - 31,781, 33,848
     - 51.6%
     - 54.0%
     - 497
     - 114, 168, 215
     - -51.4, +12.1
   * - West chain one stage shorter, request delay cells, port wires held
     - 31,911, 35,023
     - 52.0%
     - 55.0%
     - 1,454
     - 100, 46, 1,308
     - +6.9, +2.0
   * - Chains trimmed after the tree
     - 31,870, 34,089
     - 51.7%
     - 54.1%
     - 631
     - 138, 190, 303
     - +6.1, +0.2
   * - Slack given back for area, input wires alone held
     - 31,619, 33,670
     - 51.5%
     - 53.9%
     - 360
     - 118, 78, 164
     - -6.0, +6.9
   * - Clusters of up to 28 registers
     - 31,619, 33,329
     - 51.5%
     - 53.6%
     - 283
     - 102, 60, 121
     - +11.2, +3.3
   * - Input buffers at their pins, ECO reserve 130 ps (signed off)
     - 31,797, 33,770
     - 51.6%
     - 53.8%
     - 343
     - 105, 87, 151
     - +47.7, +9.4

.. list-table:: Base
   :header-rows: 1
   :widths: 34 14 9 9 9 13 12

   * - Step
     - Cells placed, routed
     - Rows placed
     - Rows routed
     - Hold cells
     - Scan SI, port, functional
     - Setup, hold (ps)
   * - Release 1.0 (``c83cad2``, sign-off)
     - 31,641, 32,806
     - 48.4%
     - 50.1%
     - 486
     - 71, 251, 164
     - +65.2, +7.7
   * - Repeater in the channel (INVx3), wires held at placement
     - 29,593, 31,981
     - 47.3%
     - 49.8%
     - 619
     - 82, 362, 175
     - +8.5, +2.0
   * - West chain one stage shorter, request delay cells, port wires held
     - 29,606, 31,444
     - 47.1%
     - 49.2%
     - 441
     - 89, 119, 233
     - +5.0, -5.5
   * - Chains trimmed after the tree
     - 30,023, 32,021
     - 47.4%
     - 49.7%
     - 464
     - 93, 166, 205
     - +1.6, -1.9
   * - Slack given back for area, input wires alone held
     - 30,273, 32,063
     - 47.4%
     - 49.7%
     - 328
     - 86, 91, 151
     - +5.7, -3.6
   * - Clusters of up to 28, input buffers at their pins, ECO reserve 130 ps
       (signed off)
     - 30,307, 32,017
     - 47.4%
     - 49.6%
     - 408
     - 82, 144, 182
     - +57.5, +7.3

The first and last rows of each table are the sign-off command's setup and
hold at SS and FF. The router's own timing reads the ``rst_n`` to
``evt_ready`` path from a register's clock pin with its derates, about 55 ps
worse than sign-off, which counts it from the mean. The negative setup of the
final revision's row "Slack given back for area" was that path. The worst
paths of the other trial rows were not kept. In the second step of the final
revision the tree came out 30 ps later than in the others, and the east
column, fixed then, put a hold cell on nearly every ``hv_out`` path.

Sign-off
--------

Both revisions were signed off by ``make signoff`` and ``make
revert-signoff`` with ``--record`` on ``76e3a94``, from layouts built there
from an empty build folder, and the views they built are those committed in
``00925f2``. The base run took 24 min 0 s and the final revision's 19 min
46 s. Each revision's synthesis, layout and views took about 7 minutes.
Lines from the final revision's report:

.. code-block:: text

   setup/func/SS        0.047704 ns, u_core.u_walker.raw_entry[23]$_DFFE_PP_/QN
                        to u_core.u_walker.state[0]$_SDFFE_PP0P_/D
   hold/func/SS         0.035406 ns
   hold/func/FF         0.009379 ns, u_core.u_regs.cfg_rdata[12]$_DFFE_PP_/QN
                        to u_axi.s_axi_rdata[12]$_SDFFE_PP0P_/D
   port_skew/func/SS/clk  0.033674 ns (at most 0.04715),
                        u_hv_stage2.q[768]$_DFF_P_/CLK at 0.3938, mean 0.3602
   drop/VDD             0.91492 % (at most 3)
   drop/VSS             1.5232 % (at most 3)
   total                148.4 mW on the run test=workload, mode func, corner SS
   routing rules        0 violations
   frozen               ports, pins, pin_order, outline: 0 changes
   SIGNOFF PASS lfib_revert: 30 passed; not applicable: antenna, levels,
                        faults, record

And from the base's:

.. code-block:: text

   setup/func/SS        0.057452 ns, u_axi.cfg_wdata[24]$_SDFFE_PP0P_/QN
                        to u_core.u_engine.written[122]$_DFF_P_/D
   hold/func/FF         0.007286 ns, u_core.u_regs.cfg_rdata[0]$_DFFE_PP_/QN
                        to u_axi.s_axi_rdata[0]$_SDFFE_PP0P_/D
   port_skew/func/SS/clk  0.039646 ns (at most 0.04715),
                        u_hv_stage2.q[0]$_DFF_P_/CLK at 0.366, mean 0.3263
   drop/VDD             0.9119 %, drop/VSS 1.5129 % (at most 3)
   total                145.7 mW on the run test=workload, mode func, corner SS
   SIGNOFF PASS lfib: 29 passed; not applicable: frozen, antenna, levels,
                        faults, record

The project's own checks passed in both runs:

.. code-block:: text

   base   utilization: 49.6% of 10664 um2 of rows (base routed target 50% +- 2)
   final  utilization: 53.8% of 10664 um2 of rows (final routed target 54% +- 2)
   base   slvt_share: PASS, SLVT 4.99% of 32017 cells, limit 25%
   final  slvt_share: PASS, SLVT 3.57% of 33770 cells, limit 25%
   base   skew_clk: 51.9 ps over the tree's registers, limit 60 ps
          u_hv_stage1 column: -23.0 ps, u_hv_stage2 column: 31.4 ps against the mean
   final  skew_clk: 33.5 ps over the tree's registers, limit 60 ps
          u_hv_stage1 column: -39.9 ps, u_hv_stage2 column: 27.8 ps against the mean
   final  insertion_clk: latest register at 393.3 ps, limit 400 ps

The scan shift through every chain, the four-state reset check and the clock
report passed as well. The macro timing, power and IR drop rest on the
typical-only fakeram models and are estimates. The routed pictures
``layout_route.png`` and ``layout_final_revision.png`` are of these two
layouts.

The router's last check on both layouts counts 6 M4 spacing flags, each along
the full height of two macros that stand back to back 28 nm apart in the
frozen floorplan (for example ``u_label_l0_b1`` and ``u_label_l0_b2`` at
x = 55.27 um). They lie between the macros' own obstructions, not on any
wire. Sign-off's routing rules count 0 violations and its DRC deck 0, with
the macros as black boxes. The same macro placement stood in release 1.0,
whose records give 0 router violations. Its router logs were not kept, so
whether the router flagged these pairs then is not known.

What failed or was left open
----------------------------

* A first repeater in the centre channel, halfway along the wire, left each
  SDFHx1 to drive 125 um: 1,581 slew violations at placement and 1,616
  buffers. Upsizing the first stage to SDFHx2 does not fit, since two bits of
  flop and delay cells fill a row of the 4.86 um column but for one site.
* Fixed repeaters alone did not help: timing-driven placement buffers the
  wires before any repair runs, so they are held from the start, and the
  scan stitch, which joins scan inputs to them, lifts that hold for its own
  step (``ODB-0373`` otherwise).
* The first measure of the columns against the mean, taken before the SDC
  was read against the built tree, read them about 30 ps later than the
  clock tree stage's report does, and took too many stages off.
* Holding the wires of output ports as well kept hold repair off
  ``evt_ready``, whose router view then missed hold, so only input wires are
  held.
* ``set_opt_config -area_per_period 0.5``, alone or with the spare slack
  given back, changed the placed rows by under 0.2 points, within the spread
  of one run to the next. A tree without BUFx12f took 0.1 points and clusters
  of 20 within 40 um 0.2, with the ECO's view of hold at -5.2 ps, and neither
  was kept.
* The router's timing still misreads the ``rst_n`` to ``evt_ready`` path, and
  its setup repair on global routes runs for that path alone. The numbers of
  the trial runs are the router's, and only the two signed-off rows are the
  sign-off command's.
* The tap cells and end caps (9,084, 265 um2, 2.5 points of the rows) were
  not looked at, since two end caps stand on every row piece of the narrow
  channels. Nor was the scan enable tree, which the routing stage sizes up
  by fanout (about 20 um2 in each revision).
* The final revision's synthesis still leaves +5.8 ps with ideal clocks on
  ``event_port`` to ``pending[62]`` in the walker. Placement repair now adds
  fewer buffers to the final revision than to the base (2,626 against
  3,152), so the RTL patch was not changed.
