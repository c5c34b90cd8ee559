Final revision: first RTL and bench
===================================

The final revision adds revertive switchback to the frozen base as two
patches in ``eco/``. ``make revert-function`` applies them to a copy of the
sources and runs the sign-off command's function checks with
``signoff/lfib_revert.toml``. CI runs the same target.

Design
------

The 64 hold-off times and timer counts turn in a ring of 64 entries that
moves one port a cycle, so each port comes to the head once every 64 cycles,
the unit of ``HOLDOFF``, and one decrementer serves every timer. A
``HOLDOFF`` access waits in the register block until its port reaches the
head. Each port keeps four flags (armed, running, revert queued, hold-off of
0). The choice of the next revert and the check for a waiting down walk come
from flip-flops, so the walker's loop keeps its logic depth. A revert checks
for a pending down walk before each group read, and saves its port, group and
count when it gives way.

Function
--------

``make revert-function`` on the working tree that became this record's
commit:

.. code-block:: text

   PASS  lock         1 of 1 items passed
   PASS  design       14 of 14 items passed
   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
           note: survivor 96 (control): lfib_engine.sv:81: u_core.u_engine.start stuck at 1
   figures: bench_walk_cycles_per_group=3.311 bench_revert_walk_cycles_per_group=3.301
            bench_revert_idle_cycles_per_group=3.281 bench_latency_cycles=8

Coverage is 99.3% of lines and 99.1% of branches, and the mutants check
catches 30 of 30 and 19 of 20 in control. The one survivor is the base
engine's, which also survives the base bench.

Size
----

Synthesis of the patched copy, against the base:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Base
     - Final revision
   * - Cells
     - 23,924
     - 28,998 (+21.2%)
   * - Flip-flops
     - 7,075
     - 9,435
   * - Setup slack, ideal clocks and wires
     - +61.2 ps
     - -40.9 ps

The requirements expect about 8% more cells. The 64 hold-off values and
their timers take 2,048 flip-flops, 8.6% of the base on their own, so the
specification's 16-bit ``HOLDOFF`` in units of 64 cycles cannot meet that
figure. The specification now has 8-bit hold-off times in a shared unit. The worst ideal paths are the selector words behind
``selector_write``, whose fanout of 28 to 45 is left to the repairs after
placement. ``make revert-layout`` on ``82e7256`` took the first cut through the base's
flow. Placement filled 61.0% of the rows (39,026 cells and 9,084 taps), with
+28.9 ps of setup at ideal clocks, and the clock tree stage added 1,078 hold
cells. The global router then left 12,742 gcells over capacity, a quarter of
the die above what detailed routing can fill, peaking at 154% in the south
band under the group banks (115, 15 um). Detailed routing still had over
10,000 violations after its first passes and was stopped. This cut does not
fit the outline.

Not run
-------

Gate-level simulation, equivalence, structure, crossings and every layout
check of the final revision, since its layout did not route.
