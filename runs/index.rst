Runs
====

Each row is a run that decided something. Timing is setup in ``func`` at SS
with 5% OCV and ideal clocks until the clock tree is built. Area is the
standard-cell area with taps, without the macros. The macro timing rests on
the typical-only fakeram models, so every slack here is an estimate.

.. list-table::
   :header-rows: 1
   :widths: 18 12 10 10 8 10 8 10 14

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow (tracks)
     - DRC
     - Area (um2)
   * - First synthesis, 768 groups (first synthesis)
     - ``085bf07``
     - synthesis
     - +60.3 (ideal wires)
     - 0
     - not run
     - --
     - --
     - 3,510
   * - First synthesis, 1,024 groups (first synthesis)
     - ``085bf07``
     - synthesis
     - +47.6 (ideal wires)
     - 0
     - not run
     - --
     - --
     - 3,732
   * - First placement, no repair (trial placement)
     - ``085bf07``
     - global placement
     - -78.5
     - -145.7
     - not run
     - not recorded
     - --
     - 4,675
   * - CI placement after the engine and repair fixes (trial placement)
     - ``64675f0``
     - global placement
     - +84.1
     - 0
     - not run
     - 243
     - --
     - 4,921
   * - Routed base, whole sign-off (first routed base)
     - ``0ee4b10``
     - GDS, sign-off
     - +6.9
     - 0
     - +9.3 (FF)
     - 12
     - 0
     - 5,618
   * - Routed base, hold repair cut (first routed base, second run)
     - ``4468b23``
     - GDS, sign-off
     - +30.2
     - 0
     - +1.9 (FF)
     - 15
     - 0
     - 5,471

   * - Routed base, rows sized for the routed base
     - ``2f12d3b``
     - GDS, sign-off
     - +65.9
     - 0
     - +6.0 (FF)
     - 1
     - 0
     - 5,467
   * - Final revision, first cut (final revision: first RTL and bench)
     - ``82e7256``
     - detailed routing, stopped
     - +28.9 (placed)
     - 0
     - not run
     - 12,742
     - over 10,000
     - 6,509 (placed)
   * - Final revision, second cut (final revision: second cut)
     - ``7e51987``
     - GDS, sign-off
     - +63.7
     - 0
     - +6.4 (FF)
     - 6
     - 0
     - 6,040
   * - Base, closure (closure of both revisions)
     - ``95795e5``
     - GDS, sign-off
     - +65.2
     - 0
     - +7.7 (FF)
     - 32
     - 0
     - 5,340
   * - Final revision, closure (closure of both revisions)
     - ``06a88c0``
     - GDS, sign-off
     - +39.7
     - 0
     - +7.5 (FF)
     - 51
     - 0
     - 5,940
   * - Base, area recovery (area recovery for release 1.1)
     - ``76e3a94``
     - GDS, sign-off
     - +57.5
     - 0
     - +7.3 (FF)
     - 52
     - 0
     - 5,291
   * - Final revision, area recovery (area recovery for release 1.1)
     - ``76e3a94``
     - GDS, sign-off
     - +47.7
     - 0
     - +9.4 (FF)
     - 25
     - 0
     - 5,742
   * - Base, 1.06 and 1.12 GHz (speed grade 1.12 GHz for release 1.2)
     - ``4bfbb93``
     - GDS, sign-off at both grades
     - +62.8, +18.5 at 1.12 GHz
     - 0
     - +5.9 (FF)
     - 60
     - 0
     - 5,246
   * - Final revision, 1.06 and 1.12 GHz (speed grade 1.12 GHz for release
       1.2)
     - ``4bfbb93``
     - GDS, sign-off at both grades
     - +65.3, +27.9 at 1.12 GHz
     - 0
     - +7.2 (FF)
     - 8
     - 0
     - 5,714

   * - Base, macro clock gates, 1.06 and 1.12 GHz (power recovery for release
       1.3)
     - ``448c6b8``
     - GDS, sign-off at both grades
     - +52.6, +2.6 at 1.12 GHz
     - 0
     - +7.6 (FF)
     - 73
     - 0
     - 5,225
   * - Final revision, macro clock gates, 1.06 and 1.12 GHz (power recovery
       for release 1.3)
     - ``448c6b8``
     - GDS, sign-off at both grades
     - +54.5, +23.0 at 1.12 GHz
     - 0
     - +4.6 (FF)
     - 7
     - 0
     - 5,714
   * - Base, selector clear register and spare cells, 1.06 and 1.12 GHz
       (reset margin and spare cells for release 1.4)
     - ``391a3f0``
     - GDS, sign-off at both grades
     - +66.1, +23.7 at 1.12 GHz
     - 0
     - +2.9 (FF)
     - 18
     - 0
     - 5,244, spares included
   * - Final revision, spare cells, 1.06 and 1.12 GHz (reset margin and spare
       cells for release 1.4)
     - ``391a3f0``
     - GDS, sign-off at both grades
     - +52.3, +27.1 at 1.12 GHz
     - 0
     - +2.1 (FF)
     - 21
     - 0
     - 5,719, spares included
   * - Base, reset answers and round-robin walks, 1.06 and 1.12 GHz (reset
       answers, walk order and revert restarts)
     - ``88f04ff``
     - GDS, sign-off at both grades
     - +66.3, +20.4 at 1.12 GHz
     - 0
     - +5.6 (FF)
     - 43
     - 0
     - 5,245, spares included
   * - Final revision, the same and the revert restart rule, 1.06 and 1.12 GHz
       (reset answers, walk order and revert restarts)
     - ``88f04ff``
     - GDS, sign-off at both grades; floorplan check fails on utilization
     - +63.0, +13.0 at 1.12 GHz
     - 0
     - +10.5 (FF)
     - 20
     - 0
     - 5,772, spares included (54.31% of the rows)
   * - Base, window select flop and reset paths repaired at the ECO stage,
       1.06 and 1.12 GHz (window writes, revert order and reset margin)
     - ``bdca314``
     - GDS, sign-off at both grades
     - +62.5, +19.4 at 1.12 GHz
     - 0
     - +8.3 (FF)
     - 5
     - 0
     - 5,258, spares included (49.48% of the rows)
   * - Final revision, the same with round-robin reverts and relink restarts,
       1.06 and 1.12 GHz (window writes, revert order and reset margin)
     - ``bdca314``
     - GDS, sign-off at both grades
     - +60.4, +24.6 at 1.12 GHz
     - 0
     - +6.5 (FF)
     - 10
     - 0
     - 5,727, spares included (53.89% of the rows)
   * - Both revisions, restarts that queue a pass, west column a stage
       earlier and ECO hold margin by class, 1.06 and 1.12 GHz (revert
       restarts that queue a pass)
     - ``32de0f4``
     - GDS, sign-off at both grades (final revision OPEN on the pending
       list)
     - base +59.4, +34.2 at 1.12 GHz; final +53.4, +21.1 at 1.12 GHz
     - 0
     - base +5.6 (FF), final +3.9 (FF)
     - base 7, final 18
     - 0
     - base 5,256, final 5,738, spares included (49.46% and 53.99% of the
       rows)

The records beside this table are "First synthesis and the group count",
"Trial placement at 1.06 GHz", "First routed base and whole sign-off run",
"Rows sized for the routed base", "Final revision: first RTL and bench",
"Final revision: second cut, layout and sign-off", "Closure of both
revisions", "Release 1.0", "Area recovery for release 1.1", "Speed grade
1.12 GHz for release 1.2", "Power recovery for release 1.3", "Reset margin
and spare cells for release 1.4", "Reset answers, walk order and revert
restarts", "Window writes, revert order and reset margin", "Revert restarts that queue
a pass" and the releases.
``layout_route.png`` and ``layout_final_revision.png`` are the routed base and
final revision of the record runs on ``32de0f4``, with the spare groups
ringed, and
``congestion_route.png`` the base's
congestion at the routing stage of the closure runs. ``layout_place.png`` is
the placed base of ``2f12d3b``. ``signoff.csv`` holds the figures that the
sign-off command recorded on the record runs on ``32de0f4`` of all four levels,
against which its record check compares later runs.

RTL freeze
----------

The base revision's RTL is frozen as it stands in ``f0e24a5``, the last
change to ``rtl/``, and the outline with it: a die of 261.036 x 184.140 um
(core 256.716 x 179.820 um) with the pin positions of ``2f12d3b``. From here
on an RTL change needs a reason from a report, a review or a failing test,
and the final revision comes as a patch in ``eco/``.
