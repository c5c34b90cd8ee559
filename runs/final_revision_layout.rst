Final revision: second cut, layout and sign-off
===============================================

The first cut of the final revision (``runs/``, first RTL and bench) came
to 21% more cells than the base and did not route. The specification now
holds 8-bit hold-off times in a unit that ``HOLDOFF_UNIT`` sets for every
port, and it answers the six findings of the review of the final revision
(Design review, F1 to F6).

RTL and bench
-------------

Each port's hold-off time and count turn in a ring of 64 entries with one
shared prescaler, and four flags a port remain outside it. The walker and
group commits now share one selector write port: the walker claims the cycle
after each group that it decides on, and a commit waits out that cycle. This
took ``selector_write`` from a fanout of 28 to 45 down to 3, and it saves
about 900 cells in the selector array.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Synthesis
     - Base
     - First cut
     - Second cut
   * - Cells
     - 23,924
     - 28,998
     - 25,961 (+8.5%)
   * - Flip-flops
     - 7,075
     - 9,435
     - 8,547
   * - Cell area, um2
     - 3,721
     - 4,720
     - 4,117 (+10.6%)
   * - Setup slack, ideal clocks and wires
     - +61.2 ps
     - -40.9 ps
     - +44.6 ps

``make revert-function`` passes with the new bench: mutants 30 of 30 and 19
of 20 in control (the one survivor is the base engine's), coverage 99.4% of
lines and 99.2% of branches. The revert walk takes 3.32 cycles a group with
both lanes full, and 4.19 with idle lanes, where a revert with a hold-off of
0 waits for its port's slot in the ring.

Layout
------

``make revert-layout`` builds the final revision by the base's flow, from the
same floorplan, pins and power grid.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Base (``2f12d3b``)
     - Final (``7e51987``)
   * - Cells placed, with 9,084 taps apart
     - 32,042
     - 34,639
   * - Row utilization, placed
     - 49.0%
     - 53.6%
   * - Row utilization, routed
     - 51.3%
     - **56.6%**
   * - Hold cells, routed
     - 1,044
     - 1,561
   * - Global-route overflow at the routing stage
     - 1
     - 6
   * - Cells, routed
     - 33,904
     - 36,780

Sign-off
--------

``make revert-signoff SIGNOFF_FLAGS=--record`` on ``7e51987`` gives SIGNOFF
PASS from the command, with 29 checks passed, and the frozen check finds no
change in ports, pins, pin order or outline against the base.

.. code-block:: text

   PASS  slack        setup/func/SS 0.067792 ns, u_core.u_lane0.c4_raw[16]$_DFF_P_/QN to c5_group_read
                      output_setup/func/SS 0.063727 ns, rst_n to evt_ready
                      hold/func/FF 0.006437 ns, u_core.u_walker.raw_entry[4]$_DFFE_PP_/QN to
                        u_core.u_selector.g_word[11].g_used.stored[28]$_DFFE_PP_/SI
   PASS  frozen       ports, pins, pin_order, outline: 0 changes
   PASS  ir           drop/VDD 0.91651 %, drop/VSS 1.3986 % (at most 3)
   PASS  routing      0 violations, 0 opens of 39197 signal nets, 0 shorts
   PASS  power        150.2 mW on the run test=workload, mode func, corner SS
   FAIL  utilization: 56.6% of 10664 um2 of rows (final target 54% +- 2)

A second run, ``make revert-signoff`` on ``a3683a3``, checks the same
layout with the bench's added checks (exact ``WALK_COUNT`` and ``PENDING``,
writes cut off by ``axi_rst_n``, up events during a ``HOLDOFF`` write). It
gives SIGNOFF PASS with 30 checks passed, the record check now among them,
and the same figures.

The project's own checks pass except row utilization: the scan shift through
all eight chains (1,068 to 1,069 flip-flops each), the four-state reset check
on the final netlist, the SLVT share (1.7%) and the clock report (``clk``
343.7 ps and 50.3 ps of skew, macro leads of 73 to 173 ps).

The routed rows are 56.6% full, 0.6 points over the band that the final
revision is held to, though the placed figure of 53.6% meets 54%. The
flip-flops that the hold-off state needs are larger than the average cell, so
the cell area grows 10.6% for 8.5% more cells, and hold repair added 517 cells
more than in the base, 196 of them on ``hv_in`` where the base's tree needed 17.
The final revision keeps the base's scripts and settings, which are frozen,
so this stands as a listed miss in ``signoff/pending``. The macro timing and
the power rest on the typical-only fakeram models, so those figures are
estimates.
