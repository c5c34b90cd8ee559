Closure of both revisions
=========================

The base was signed off on ``2f12d3b``, but the final revision's routed rows
were 56.6% full against 54% (``make revert-signoff`` on ``a3683a3``). The run
record named two causes: hold repair added 517 cells more than in the base
(196 of them on ``hv_in``, where the base needed 17), and the hold-off state
added 1,472 flip-flops. The causes were worked in order, each was measured
after placement and after routing, and both revisions were signed off again
with the result.

Causes and fixes
----------------

* Header vector columns. The ``hv_in`` delay cells are fixed beside their
  flops and sized for the clock at the west column, which the tree builder
  placed anew in each revision. Each column now has a clock branch of its own,
  fixed at the floorplan: a root under the ``clk`` pin, a chain of buffers at
  the column's top, a driver at its middle, four trunk buffers and sixteen
  leaves of 64 flops. The tree builder never sees it. The placement estimate
  reads the branches' long wires about 30 ps slow (it prices every clock wire
  as M5), so repair after the tree now runs on global routes, as at the
  routing stage.
* Scan hops. Every hold cell on a scan input sat on a hop between two clock
  leaves, and about 3,000 of the 7,000 hops crossed leaves, because the chains
  are stitched before the tree exists. After the tree the chains are now
  reordered within each clock part, so that flops on one leaf follow each
  other: 624 leaf changes remain in the base and 756 in the final revision.
* Functional and port hold. The rest follows the clock arrival at the port
  registers and is left as it is. The ``hv_out`` ports got a delay cell in
  place of their buffer, which holds their output hold without a late east
  clock and saves 30 um2.
* Engine request registers. The two surviving engine mutants changed the load
  condition of registers that copied the request, which the register file
  holds for the whole access. No allowed input sequence can show the
  difference, so the copies were removed (125 flip-flops in each revision).
  The index stays registered, because without it the base walker's commit
  compare missed the clock by 23 ps in synthesis.

Before and after
----------------

Each step adds to the one above it. The first two steps were run on the
netlists of ``2f12d3b`` and ``a3683a3``, and their setup and hold are the
router's timing on the routed layout, before the ECO stage. The first and last
rows are the sign-off command's.

.. list-table:: Base
   :header-rows: 1
   :widths: 26 11 11 11 9 9 9 14

   * - Step
     - Cells placed, routed
     - Rows placed
     - Rows routed
     - Hold cells
     - Scan SI, port, functional
     - Setup SS (ps)
     - Hold SS, FF (ps)
   * - Before (``2f12d3b``)
     - 32,042, 33,904
     - 49.0%
     - 51.3%
     - 1,044
     - 611, 207, 226
     - +65.9
     - +29.6, +6.0
   * - Clock branches, repair on global routes
     - 32,128, 33,670
     - 49.1%
     - 50.8%
     - 867
     - 433, 209, 225
     - +4.6
     - -0.2, +2.0
   * - Scan order by clock leaf
     - 32,128, 33,119
     - 49.1%
     - 50.5%
     - 437
     - 56, 195, 186
     - +6.3
     - -1.6, +1.3
   * - Engine registers, ``hv_out`` delay cells, balance and ECO margin
       (signed off)
     - 31,641, 32,806
     - 48.4%
     - 50.1%
     - 486
     - 71, 251, 164
     - +65.2
     - +36.5, +7.7

.. list-table:: Final revision
   :header-rows: 1
   :widths: 26 11 11 11 9 9 9 14

   * - Step
     - Cells placed, routed
     - Rows placed
     - Rows routed
     - Hold cells
     - Scan SI, port, functional
     - Setup SS (ps)
     - Hold SS, FF (ps)
   * - Before (``a3683a3``)
     - 34,639, 36,780
     - 53.6%
     - 56.6%
     - 1,561
     - 604, 572, 385
     - +63.7
     - +23.4, +6.4
   * - Clock branches, repair on global routes
     - 34,041, 36,084
     - 53.7%
     - 55.9%
     - 1,379
     - 545, 337, 497
     - +8.7
     - -0.4, -17.1
   * - Scan order by clock leaf
     - 34,041, 36,550
     - 53.7%
     - 56.5%
     - 1,805
     - 87, 304, 1,414
     - +7.3
     - -0.3, -18.7
   * - Engine registers, ``hv_out`` delay cells, balance and ECO margin
       (signed off)
     - 34,695, 36,153
     - 53.6%
     - 55.7%
     - 970
     - 111, 635, 224
     - +39.7
     - +24.3, +7.5

The functional column counts the output ports too. In the second and third
rows of the final revision, 254 and 1,165 of its cells stand on ``hv_out``:
the east branch ran early against the tree in the global-route view, where
hold is repaired, and a hold cell went onto almost every ``hv_out`` path. The
delay cells at the ``hv_out`` ports removed that class.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` on ``95795e5`` and ``make
revert-signoff SIGNOFF_FLAGS=--record`` on ``06a88c0`` (the same layouts) end
with every own check passing and SIGNOFF PASS from the command, which also
compares the committed views with the ones just built (rebuilt) and holds
the final revision's ports, pins, pin order and outline to the base's
(frozen).

.. code-block:: text

   base   PASS  utilization: 50.1% of 10664 um2 of rows (base target 50% +- 2)
          PASS  skew_clk: 41.1 ps over the registers, limit 60 ps
          PASS  clock_offset: mean arrivals -8.2 ps apart, limit 20 ps either way
          PASS  slack   setup/func/SS 0.083074 ns, rst_n to u_core.u_walker.event_down/D
                        output_setup/func/SS 0.065164 ns, rst_n to evt_ready
                        hold/func/FF 0.007732 ns, hv_in[194] to u_hv_stage1.q[194]/D
          PASS  clocks  port_skew/func/SS/clk 0.025998 ns (at most 0.04715)
          PASS  rebuilt 8 of 8 items passed
          PASS  goals   bench_max_walk_read_gap_cycles 3 (at most 4), die_area_um2 48067 (at most 48068)
          SIGNOFF PASS lfib: 29 passed; not applicable: frozen, antenna, levels, faults, record

   final  PASS  utilization: 55.7% of 10664 um2 of rows (final target 54% +- 2)
          PASS  skew_clk: 43.0 ps over the registers, limit 60 ps
          PASS  clock_offset: mean arrivals 1.2 ps apart, limit 20 ps either way
          PASS  slack   setup/func/SS 0.039726 ns, rst_n to u_core.u_lane1.u_gate_c8.u_icg/ENA
                        hold/func/FF 0.007471 ns, hv_in[832] to u_hv_stage1.q[832]/D
          PASS  frozen  ports, pins, pin_order, outline: 0 changes
          PASS  goals   bench_revert_walk_cycles_per_group 3.318 (at most 6)
          SIGNOFF PASS lfib_revert: 30 passed; not applicable: antenna, levels, faults, record

Both revisions keep 0 router violations, 0 DRC violations judged and LVS
passes. IR drop is 0.91% and 1.43% (base) and 0.92% and 1.55% (final) at the
assumed M9 feed points, and the power of the workload at SS is 146.5 and
150.3 mW. The macro timing and power rest on the typical-only fakeram models
and are estimates. ``congestion_route.png`` shows the base's 29 gcells over
capacity at the routing stage. The pictures of these two layouts have since
been replaced by those of the area recovery for release 1.1.

What failed or was left open
----------------------------

* The first sign-off of the branches stopped in every check that reads the
  netlist, because each branch net carried its driver's name. The nets were
  renamed (``d5378b3``).
* The project's clock report then found 62.6 ps of ``clk`` skew against the
  plan's 60, and 21.5 ps between the means of ``clk`` and ``axi_clk`` against
  20. The east branch lost a buffer, and the balance of the two trees steps in
  16 ps and allows for the estimate's error on the branches.
* Sign-off's extraction reads the branches' long wires up to 11 ps slower than
  the router's, and the next run missed hold by 0.6 ps at FF on one scan
  input. The ECO stage now puts a delay cell on endpoints within 12 ps of a
  miss that have 100 ps of setup to spare (33 in the base, 44 in the final
  revision).
* The branches' delay is the same in both revisions by construction, but the
  routes of their long wires are not: the west column's clock came 6 ps later
  in the final revision, and 440 ``hv_in`` paths there still took a hold cell.
  Spreading the chain of buffers along the north edge matched the estimate to
  extraction within 2 ps, but its one final-revision run did not route (20%
  of the die over capacity at the global route) and was not pursued.
* The port registers of the request lanes (``req0_ctx``, ``req1_ctx`` and the
  shims) still take about 180 hold cells in each revision. Their clock
  arrives later than the mean that the port budgets count from.
