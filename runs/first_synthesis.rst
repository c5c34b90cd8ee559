First synthesis and the group count
===================================

The full block was synthesized at the SS corner with the real clock, at both
ends of the accepted group range, to set ``NUM_GROUPS`` (Design review, R8).
Both runs used the RTL of commit ``085bf07`` and the settings of
``tools/synth.tcl``.

.. list-table::
   :header-rows: 1

   * - ``NUM_GROUPS``
     - Cells
     - Flip-flops
     - Cell area (um2)
     - SLVT share
     - Ideal setup slack (ps)
   * - 768
     - 22,458
     - 6,813
     - 3,510
     - 7.2%
     - 60.3
   * - 1,024
     - 23,972
     - 7,093
     - 3,732
     - 1.4%
     - 47.6

The cell counts include the clock gates (116 at 1,024 groups, 108 at 768)
and exclude the 12 macros. Each 256 groups cost about 1,500 cells, most of
them the selector flops and their read multiplexers. The trial placement at 1,024 groups (runs, trial
placement) adds the scan swap, the taps and the repair buffers and reaches
about 29,000 placed cells.

Decision
--------

The requirements expect about 47,000 placed cells. The nearest value in the
range is 1,024, and it is still about 18,000 cells short. ``NUM_GROUPS`` is
kept at 1,024, and the planned size is corrected in the plan (Sizing), with
no logic added. Values above 1,024 would need a third group macro in
each copy, which the floorplan cannot hold.

What was not checked: the counts are before layout. Only the 1,024 value was
placed.
