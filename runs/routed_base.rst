First routed base and whole sign-off run
========================================

Two runs are recorded here. The first took the base to GDS and through the
whole sign-off command, and the second cut the hold repair that the first
showed (Second run, below).

The base was taken from the trial placement through the clock trees,
routing, fill, the ECO stage and the GDS merge, and the whole sign-off
command was run on it. ``make signoff`` on commit ``0ee4b10`` built the
layout and ran the project's own checks and the command. The macro timing
and power rest on the typical-only fakeram models, so the slack, power and
IR drop figures are estimates.

Overflow before routing
-----------------------

The trial placement left 243 tracks of global-route overflow at the east
pin edge of ``u_group_l0_b0``. M6 is the only horizontal layer over the
macros, the header vector takes about a quarter of it, and the read data of
the lane-0 group copy runs west over ``u_label_l0_b3`` to the lane's C7
registers in the south band. Keeping 10% of M6 and 20% of M4 for the router
instead of a flat 25% cut the overflow to 15 tracks on the same placement,
and a 2.16 um gap between the stacked group banks brought it to 5 at
placement and 12 at the routing stage. The gap also removed two M4 spacing
markers at the seam of the stacked banks. A hard blockage under the group
columns could not be legalized, and a soft blockage (809 tracks), a fence for
the C7 registers in the centre channel (3,793) and an adjustment over the
macros alone (3,430) were worse.

Stages
------

The flow's figures are its own timer's, at SS for setup. The sign-off row is
the command's, with extracted parasitics.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold SS / FF (ps)
     - Cells
     - Row utilization
     - Wall time
   * - Placement (ideal clocks)
     - +68.2
     - --
     - 28,673
     - 50.3% of 9,770 um2
     - 19 s
   * - Clock trees and repair
     - +5.8
     - -32.2 / -19.4
     - 31,916
     - --
     - 48 s
   * - Routing, fill
     - -62.5
     - +26.1 / +9.0
     - 36,066
     - 57.5%
     - 44 s
   * - ECO stage
     - -51.0
     - +9.0
     - 36,066
     - 57.5%
     - 9 s
   * - Sign-off, extracted
     - +6.9 (TNS 0)
     - +25.3 / +9.3
     - 36,066
     - --
     - 19 min

The flow's negative setup figures are one path, ``rst_n`` to ``evt_ready``.
Sign-off gives the clock's reference register the same latency at launch
and capture, while the router's timer derates the two differently, so it
reads this port path about 58 ps worse. This is also the likeliest reason for
the amount of hold repair (about 5,800 hold cells in all), and it is not
resolved.

Sign-off
--------

The command's verdict on the run of ``0ee4b10`` is SIGNOFF PASS, with 28
checks passed and antenna, frozen, rebuilt, levels, faults and record not
applicable. The block is still not signed off, because three of the
project's own checks fail (below). The first whole run failed only the structure check, on the five lockup
latches, the two constant response bits ``s_axi_bresp[0]`` and
``s_axi_rresp[0]``, and 34 unread inputs (``req*_shim[11:0]``, the AXI
protection attributes and address bits 1:0). Each of these is what the
specification asks for, so each is now allowed with its reason in the
sign-off configuration. Earlier partial runs had failed on slew at the
``scan_en`` tree (59 pins over, worst 366 ps against 320 ps), on 50 ports
without a buffer, and on the two M4 markers, and the flow now sizes the
``scan_en`` tree, buffers the ports and leaves the gap between the group
banks.

.. code-block:: text

   PASS  slack        setup/func/SS 0.026529 ns, hv_in[862] to u_hv_stage1.q[862]/D
                      output_setup/func/SS 0.006897 ns, rst_n to evt_ready
                      hold/func/FF 0.009253 ns, u_core.u_engine.flip_mask[20]/QN to u_core.u_engine.written[37]/SI
   PASS  ir           drop/VDD 0.93714 % (at most 3), 5.9 mV at u_core.u_group_l1_b1.u_macro
                      drop/VSS 1.4354 % (at most 3), 9.04 mV at u_hv_stage1.q[779]
   PASS  routing      0 violations, 0 opens of 38469 signal nets, 0 shorts, 0 nets above M7
   PASS  clocks       port_skew/func/SS/clk 0.03644 ns (at most 0.04715)
   PASS  power        147.7 mW on the run test=workload, mode func, corner SS

The IR drop is fed only at the 91 points a net where the chip's M9 straps
are assumed to cross the block's M8 straps (Integration notes, Power).

Worst paths by mode and corner, from the same run:

.. list-table::
   :header-rows: 1

   * - Check
     - Slack (ps)
     - Path
   * - setup, ``func``, SS
     - +26.5
     - ``hv_in[862]`` to ``u_hv_stage1.q[862]``
   * - output setup, ``func``, SS
     - +6.9
     - ``rst_n`` to ``evt_ready``
   * - hold, ``func``, SS
     - +25.3
     - ``u_core.u_lane0.c3_offset[11]`` to ``c4_offset[11]``
   * - hold, ``func``, FF
     - +9.3
     - ``u_core.u_engine.flip_mask[20]`` to ``written[37]`` (scan input)
   * - setup, ``func``, FF
     - +238.6
     - ``hv_in[796]`` to ``u_hv_stage1.q[796]``
   * - setup, ``shift``, SS
     - +4,736.7
     - ``scan_lockup_5`` to ``u_axi.s_axi_rdata[11]`` (scan input)

This run's global route left 21 gcells over capacity, at the east edge of
``u_label_l0_b3`` in the south band and two in the centre channel. The
pictures in ``runs/`` are of the second run below, drawn by
``scripts/layout_picture.tcl`` and ``scripts/congestion_picture.py`` (from the
router's congestion report and the final DEF).

Own checks
----------

.. code-block:: text

   FAIL  utilization: 57.5% of 9770 um2 of rows (base target 50% +- 2)
   PASS  scan: 7075 flops in 8 chains of 884 to 885, 5 lockup latches
   scan_shift: PASS, 8 chains shift 1024 pattern bits each, every stage as listed
   reset_x: PASS, control outputs known and idle in 256 cycles after reset
   slvt_share: PASS, SLVT 2.43% of 36066 cells, limit 25%
   FAIL  insertion_clk: latest register at 400.4 ps, limit 400 ps
   FAIL  skew_clk: 73.8 ps over the registers, limit 60 ps
   PASS  clock_offset: mean arrivals -8.7 ps apart, limit 20 ps either way
   FAIL  macro_lead: 9 macros lead their first register by less than 50 ps

The clock tree builder hangs the macros one tree level at a time, so their
lead over the registers that feed them runs from 3.0 ps (``u_group_l1_b1``)
to 88.7 ps (``u_label_l1_b1``). Hold into the macros is met at sign-off, by
hold cells where the lead falls short. Each miss stands in
``signoff/pending`` with its figure.

Not done
--------

* The platform has no layout for the fakeram macros, so they keep their LEF
  pins in the GDS, and the DRC and LVS checks treat them as black boxes.
* ASAP7 has no antenna rules, so no antenna check applies.
* The ECO stage found nothing to fix in this run. Its hold branch was only
  exercised with a forced 12 ps margin (8 pins, 20 nets rerouted, no new
  markers).
* The row utilization of 57.5% leaves no room for the final revision's 8%
  more cells at 54%, so the outline is not frozen and RTL freeze is not
  declared. The hold repair must be understood first.

Second run: hold repair
-----------------------

Each hold cell of the first run was counted by the driver of its chain and
the endpoint that it feeds. No hold cell fed a macro pin, so the short macro
lead was failing the clock report without costing cells. Most went to the
``hv_in`` ports (2,270), to scan hops from one flop's output to the next
flop's scan input (1,541), to logic (745), to the lane request ports (623)
and to output ports (542). Three causes stood out:

* Hold repair after global routing also padded ends that already met its
  margin: 3,070 cells where 327 ends missed. It now repairs missed ends only.
* The RVT tree reached 400 ps. The 5% derates scale with the insertion
  delay, and the 74 ps of skew made many scan hops miss hold. LVT tree
  buffers give 340 ps and 37 ps.
* The macros were moved up the tree against the mean register latency, not
  against the earliest register that feeds them. Each now climbs until it
  leads that register by 65 ps at SS estimates.

``make signoff`` on commit ``4468b23`` rebuilt the layout from the floorplan
with these changes.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``0ee4b10``
     - ``4468b23``
   * - Hold cells (clock tree stage, routing stage)
     - 3,257 and 2,551
     - 2,844 and 233
   * - Port buffers
     - 844
     - 1,315
   * - Cells, routed
     - 36,066
     - 33,688
   * - Row utilization, routed
     - 57.5%
     - 56.0%
   * - ``clk`` insertion, latest register (limit 400 ps)
     - 400.4 ps
     - 340.1 ps
   * - ``clk`` skew (limit 60 ps)
     - 73.8 ps
     - 37.3 ps
   * - Macro lead over the earliest feeding register (at least 50 ps)
     - 3.0 to 88.7 ps
     - 65.9 to 162.8 ps
   * - Mean offset of ``axi_clk`` against ``clk`` (limit 20 ps)
     - -8.7 ps
     - +12.1 ps
   * - SLVT share
     - 2.43%
     - 1.33%
   * - Sign-off setup, ``func``, SS
     - +6.9 ps
     - +30.2 ps (TNS 0)
   * - Sign-off hold, FF
     - +9.3 ps
     - +1.9 ps

The sign-off command again gives SIGNOFF PASS (28 checks, with the figures
recorded anew in ``signoff.csv``). Its worst paths are now
``u_core.u_lane0.c4_raw[9]`` to ``c5_group_read`` for setup at SS (+30.2 ps),
``rst_n`` to ``evt_ready`` at the ports (+35.8 ps), and ``scan_in[5]`` to
``u_core.u_engine.raw[60]`` (scan input) for hold at FF (+1.9 ps). IR drop is
0.94% on VDD and 1.44% on VSS, and the workload takes 147.5 mW. The routing
stage's global route leaves 15 gcells over capacity, drawn in
``congestion_route.png``, and the layout picture ``layout_route.png`` is of
this run.

The clock report now passes all eight lines. Row utilization still fails.
Two hold cells on each of the 1,024 ``hv_in`` bits (2,048 in all) are now
most of the remaining hold repair. The port feeds ``u_hv_stage1`` directly
with no minimum input delay, so each bit must cover the hold uncertainty and
the capture clock's latency and derate. Clocking ``u_hv_stage1`` earlier
raised the hold cells at the tree stage to 4,844, and timing the reference
register's clock without derate made sign-off fail hold on 91 endpoints, so
both were dropped. The 471 extra port buffers come where hold cells had
doubled as port buffers. A bound of 40 ps on the tree's skew made the
latency 24 ps later and was dropped too.
