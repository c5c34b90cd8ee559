Rows sized for the routed base
==============================

The second routed run (``4468b23``) passed the sign-off command, but the rows
were 50.3% full at placement and 56.0% once routed. The cells added after
placement were the cause, as this breakdown of the routed database shows:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Cells added after placement
     - Cells
     - um2
     - Points of the rows
   * - Hold cells (2,048 of them on ``hv_in``)
     - 3,077
     - 263
     - 2.7
   * - Port buffers at the routing stage
     - 1,315
     - 134
     - 1.4
   * - Clock tree buffers
     - 651
     - 120
     - 1.2
   * - Repair buffers and resizing
     - --
     - 36
     - 0.4

Taps and end caps take another 265 um2 (2.7 points) in every run, since each
row piece between macros has its own.

Cause
-----

Each ``hv_in`` flop captures a port that has no minimum input delay outside
the block. The port's delay counts from a reference register at the mean clock
arrival, and the 5% derates make that reference early and the flop's clock
late. At FF the hold check on ``hv_in[5]`` read:

.. code-block:: text

   172.8 ^ u_core.u_walker.g_head[43].stored[7]$_DFF_P_/CLK   (reference, early)
   174.7 v hv_in[5] (in)
   200.9 ^ u_hv_stage1.q[5]$_DFF_P_/CLK                        (capture, late)
   211.7   data required time (8 ps uncertainty, 2.8 ps hold)

That asks for 37 ps of delay on every bit, 47 ps with the repair's margin, and
hold repair gave each bit two delay cells. The port buffers came at the
routing stage, after the other cells had been placed.

What was tried
--------------

* Moving the leaf buffers of ``u_hv_stage1`` up the tree until the flops
  led the mean latency by 20 ps. Each level moved a leaf by 25 to 80 ps, so
  most moves overshot the 47 ps port window and were undone, and the leaves
  that moved loaded the upper tree nets, which made the whole tree later. After
  61 moves ``u_hv_stage1`` led the mean by only 1.1 ps, and the code was
  dropped.
* One HB4 delay cell as each ``hv_in`` port buffer, placed by the placer.
  Hold repair still added 864 cells there (HB1 and HB2), and the placer spread
  some of the HB4 cells 30 to 60 um along the column, where repair buffered
  them again.

Fix
---

* Two delay cells in series (HB4 and HB2, about 55 ps at FF) on each
  ``hv_in`` bit, fixed beside its flop in the west column at the floorplan.
  The columns grow from 4.32 to 4.86 um to hold them.
* Every other switching port gets its buffer before global placement, under
  ``dont_touch``, so that the rows are sized with them. The ``hv_out``
  buffers join the east column's fence. The routing stage buffers only the
  scan ports and what is left, and judges an output port by its driver
  alone.
* The ``rst_n`` and ``evt_ready`` buffers are SLVT. That in-to-out path lost
  43 ps at placement to two RVT port buffers in series.
* The label channels grow from 5.40 to 6.48 um, and the core from 251.7 to
  256.7 um, which gives 10,664 um2 of rows.

Result
------

``make signoff`` on ``2f12d3b`` gives SIGNOFF PASS, with 28 checks passed and
frozen, antenna, rebuilt, levels, faults and record not applicable. The
project's own checks all pass, with the rows 51.3% full.

.. code-block:: text

   PASS  slack        setup/func/SS 0.082833 ns, rst_n to u_core.u_lane0.u_gate_c8.u_icg/ENA
                      output_setup/func/SS 0.065851 ns, rst_n to evt_ready
                      hold/func/SS 0.029629 ns, u_core.u_lane0.c2_valid$_SDFF_PP0_/QN to c2_ctx[55]/SI
                      hold/func/FF 0.005971 ns, s_axi_araddr[15] to u_axi.ar_addr[15]$_SDFFE_PP0P_/D
   PASS  ir           drop/VDD 0.91365 % (at most 3), 5.76 mV at u_core.u_group_l0_b1.u_macro
                      drop/VSS 1.3317 % (at most 3), 8.39 mV at port_buffer1417
   PASS  routing      0 violations, 0 opens of 36335 signal nets, 0 shorts, 0 nets above M7
   PASS  clocks       port_skew/func/SS/clk 0.019556 ns (at most 0.04715)
   PASS  power        147.6 mW on the run test=workload, mode func, corner SS
   PASS  utilization: 51.3% of 10664 um2 of rows (base target 50% +- 2)

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - ``4468b23``
     - ``2f12d3b``
   * - Core, um
     - 251.7 x 179.8
     - 256.7 x 179.8
   * - Rows, um2
     - 9,770
     - 10,664
   * - Row utilization, placed
     - 50.3%
     - 49.0%
   * - Row utilization, after the tree
     - 54.2%
     - 50.8%
   * - Row utilization, routed
     - 56.0%
     - 51.3%
   * - Hold cells, routed
     - 3,077
     - 1,044
   * - Port buffers (placement, routing)
     - 0 and 1,315
     - 1,510 and 4, with 2,048 delay cells on ``hv_in``
   * - Cells, placed and routed
     - 28,673 and 33,688
     - 32,042 and 33,904
   * - Setup, ``func``, SS
     - +30.2 ps
     - +65.9 ps
   * - Hold, SS and FF
     - +24.7 and +1.9 ps
     - +29.6 and +6.0 ps
   * - Global-route overflow at the routing stage
     - 15
     - 1
   * - Clock ``clk``: insertion, skew
     - 340.1, 37.3 ps
     - 343.2, 41.5 ps
   * - IR drop, VDD and VSS
     - 0.94%, 1.44%
     - 0.91%, 1.33%
   * - SLVT share
     - 1.3%
     - 2.4%

Placement's worst path is now ``rst_n`` to ``evt_ready`` at +36.4 ps with
ideal clocks, and the router's timer reads it 58 ps worse than sign-off, as
before. The router's hold repair left that port's output hold at -1.7 ps,
which sign-off reads as +30.9 ps at FF. The macro timing and the power rest
on the typical-only fakeram models, so those figures are estimates. The final
revision's rows are not measured yet.
