Block plan
==========

The ``lfib`` block is the MPLS label forwarding table of one packet pipeline,
and the chip holds eight of them. Each of its two lanes takes a label shim and
a 64-bit packet context each cycle and returns, 8 cycles later, the
operation, the outgoing label, a 12-bit next-hop index and the context. The
label picks an entry of the label table through a programmed window, and the
entry names a protection group. A selector bit for each group chooses the
group's primary or backup next hop. When a port fails, a fast-reroute walker
follows that port's list of groups and switches them to backup. Software
programs the tables over AXI4-Lite. The block is flat, in ASAP7 at 1.06 GHz
(0.943 ns), with 12 SRAM macros. What is seen at the ports and in the
registers is given in the interface specification (Interface), and this note
does not repeat it.

Lookup pipeline
---------------

Each lane is a fixed pipeline of eight register stages. It does not stall, and
the C8 register drives the result pins 8 cycles after the request. The
requirements allow 9 cycles, and we keep the ninth in reserve for one repeater
stage in case placement needs it.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Stage
     - Work
   * - C1
     - Capture shim, context and valid from the pins
   * - C2
     - Label = ``shim[31:12]``, reserved check (label below 16), offset =
       label - ``WIN_BASE``, window check, and the macro address registered
       as bank ``offset[1:0]`` and word ``offset[12:2]``
   * - C3
     - Label macro read in the lane's copy
   * - C4
     - 4:1 bank mux, raw 39-bit codeword registered
   * - C5
     - SEC-DED (39,32) correction, group index and entry flags registered
   * - C6
     - Group macro read in the lane's copy, and the 32-bit selector word
       (by ``group[9:5]``) registered
   * - C7
     - Bank and half select, raw 64-bit codeword registered, selector bit
       (by ``group[4:0]``) registered
   * - C8
     - SEC-DED (64,57) correction, next hop chosen by the selector, operation
       decided, result registered on the pins

The context follows in a delay line beside the stages. Stage valid bits have
a reset and run on ungated clocks. Data registers and the context line have no
reset and sit behind clock gates that the stage valid opens.

C7 to C8 is the tightest stage, because it holds the 64-bit correction, the
next-hop select and the operation decode. Whatever C8 needs that does not
depend on the corrected bits is computed in C7.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 14 22 24 8 8 24

   * - Table
     - Contents
     - Storage
     - Per copy
     - Total
     - Interleaving
   * - Label
     - 8,192 x (32 + 7 check bits)
     - ``fakeram7_2048x39``, 20.33 x 166.6 um
     - 4
     - 8
     - bank ``o[1:0]``, word ``o[12:2]`` (offset o)
   * - Group
     - ``NUM_GROUPS`` x (57 + 7), two entries a 128-bit word
     - ``fakeram_256x128``, 16.72 x 84.0 um
     - 2
     - 4
     - bank ``g[0]``, word ``g[9:2]``, half ``g[1]`` (group g)
   * - Selector
     - ``NUM_GROUPS`` bits, 32 words of 32
     - flip-flops, read by both lanes
     -
     -
     -
   * - List heads
     - 64 x (10-bit head + empty flag)
     - flip-flops
     -
     -
     -
   * - Port state
     - 64 state bits and 64 pending bits
     - flip-flops
     -
     -
     -
   * - Hold-off state (final revision)
     - 64 x (8-bit time, 8-bit count, running bit) in a ring, four flags a
       port
     - flip-flops
     -
     -
     -

Four label macros of 2,048 words hold the 8,192 labels of one copy, and two
group macros of 256 words, at two entries a word, hold 1,024 groups. Each lane
reads only its copy, so the two lanes do not compete for a macro.

The banks are interleaved on the low index bits, so that a table filled from
index 0 upwards spreads over all banks. With the high bits, the first 2,048
labels of a window and the first 512 groups would all sit in bank 0, and full
traffic on both lanes would hold that bank in both copies (Design review, R1).

The macros have no write mask, so a group write is a read-modify-write of the
128-bit word. Each macro sits behind a wrapper (``lfib_sram_label``,
``lfib_sram_group``, with the macro as ``u_macro``). Simulation uses our
macro models in ``models/``, because the kit's model ORs a written word into
the old one.

The macro model's clock pin takes 1.345 pJ on every edge, selected or not,
which is 2.85 mW a macro at 1.06 GHz. Each wrapper therefore clocks its macro
through a clock gate (``u_gate``), opened by ``clock_enable``. The core forms
that enable from registers only, as the OR of every claim on the copy and
bank:

* the lane's lookup (``c2_label_read`` and the bank bits, or the group read
  and ``g[0]``)
* the engine's registered read request for that copy and bank, and its commit
  request for that bank
* for a group bank, the walker's read request (``walk_request``) in that bank,
  in both copies

This is a superset of the macro's chip enable, which also weighs bank use and
the walker's choice of copy, so no claim waits on the walker loop. A cycle
that the gate shuts is one that the macro would ignore. An assertion in each
wrapper checks in simulation that every cycle with the chip enable also opens
the gate. A gate built from the lanes' requests alone would lose engine writes
with idle lanes (Design review, P1).

The time to read a banked array is set more by the wires that carry the
address out to the banks and the data back than by the banks themselves. Tsai
et al. show this for cache arrays. In their model the address wiring from the
predecoder to the subarray decoders and the data wiring to the array edge take
most of the access time, and the delay saved by a partitioning comes mainly
from shortening them (Tsai et al., "Three-Dimensional Cache Design Exploration
Using 3DCacti", sections on the cache structure and on the delay model, and
the results on partitioning for performance). We therefore keep the four label
banks of each lane side by side, with the bank mux at their centre, and we put
the group banks of both copies together in one central pair. The walker and
the table access engine then reach both group copies over short wires.

Fast-reroute walker
-------------------

Port state and pending bits are flip-flops, so an event is taken in the cycle
it arrives and ``evt_ready`` is low only around reset. The walker serves
pending ports in round-robin order, from the lowest pending port above the
last one walked, so a port that keeps failing cannot hold the others off. In
the final revision queued reverts are chosen by the same search, from the
port of the last revert. A
walk reads the port's list head from the list-head registers and then runs a
three-cycle loop:

* W0 sends the group read to a copy whose bank is free.
* W1 captures the 64-bit entry and selects its half of the word.
* W2 corrects the entry, sets the selector to backup if the entry is valid and
  its primary port is the walked port, and computes the next link and its
  bank.

The next address depends on the corrected link of the entry just read, so the
loop cannot be pipelined further. With its bank free, a read starts every 3
cycles, within the 4 cycles that the requirements allow.

A read goes to the lane-0 copy if lane 0 does not read that group bank in that
cycle, else to the lane-1 copy if lane 1 does not, else it waits a cycle.
Lookups always win the banks.

With both lanes full of random traffic, each lane reads one of its two group
banks in a cycle, each with a probability of 1/2. A walker read is held only
when both lanes read its bank, which happens with a probability of 1/4. The
expected wait per read is then 1/4 + 1/16 + ... = 1/3 cycle, so a group takes
about 3 + 1/3 = 3.3 cycles. The requirement is one group per 6 cycles with both
lanes full, that is 6 x 1,024 = 6,144 cycles or 5.8 us for 1,024 groups at
1.06 GHz. At 3.3 cycles the same walk takes about 3,400 cycles (3.2 us).

Traffic that reads one group bank in both lanes each cycle holds walks to
that bank for as long as it lasts. This follows from lookups always winning.
The interface specification states it, and the bench measures a skewed
workload beside the random one.

A walk ends with an error on a link that is out of range, after
``NUM_GROUPS`` reads without a last flag, or on an entry that is uncorrectable
in both copies. A looped or damaged list therefore cannot hold the walker. An
uncorrectable entry is first read again from the other copy.

Two rules keep the selectors right while software edits lists around a port
failure:

* A group commit sets the group's selector from the state of its new primary
  port, overriding a walker write in the same cycle. In the base revision this
  is how software returns a group to its primary next hop (Design review, C1).
  In the final revision a port whose hold-off timer runs counts as down here,
  and a commit never meets a walker write (section Final revision).
* A group write with a down primary port, and a list-head write for a down
  port, set that port's pending bit again. The bit is cleared when a walk
  starts, not when it ends, so that an edit made during a walk gets a further
  walk (Design review, C2).

Table writes
------------

A software write goes to both copies and commits to both in the same
cycle, so the two lanes always see the same table. Each macro serves its lane
first, then the walker, then the table access engine, which handles one access
at a time.

* A label write commits in the first cycle in which neither lane reads that
  bank in its copy. With random traffic each lane reads a given bank one
  cycle in four, so (3/4)^2 = 9 cycles in 16 are free.
* A group write reads the 128-bit word from a copy that is free of lookups and
  the walker, and checks the kept half. An uncorrectable kept half is read
  again from the other copy. If it is bad in both, it is written back with its
  check bits unchanged, so that the error stays visible (Design review, C5).
  The merged word commits to both copies in a cycle in which neither lane nor
  the walker uses the bank in either copy, about one cycle in four with random
  traffic. In the final revision it also waits out the cycle after each group
  that the walker decides on, and it first reads the entry that it replaces,
  in a read of its own, for the primary port, link and last flag that the
  revert restart rule compares.
* A table read returns the corrected entry from a free copy, or from the other
  copy if the first is uncorrectable.

One lane alone that reads one bank each cycle holds a write to that bank.
To keep the register interface usable, a table access that has not finished
1,024 ``clk`` cycles after it started is cancelled with nothing committed and
answered with SLVERR (Design review, C3).

The error-injection register flips chosen codeword bits of the next table
write in chosen copies. It lets the bench make single- and double-bit errors
through the ports.

The register file holds the address, data and injection value of an access
until the engine has answered it, so the engine keeps no copy of them. Only
the table index is registered again in the engine, because the walker of the
base revision compares it with the group that it is reading. Taken straight
from the address mux in the register file, that path missed the clock by
23 ps in synthesis with ideal clocks.

Configuration
-------------

The AXI4-Lite slave (prefix ``s_axi_``, 32-bit data, 16-bit byte address)
runs on ``axi_clk``. The register file and the table access engine run on
``clk``. The slave hands each access to the core over a four-phase request and
acknowledge, and both sides drive it from registers. A signal from ``clk`` to
``axi_clk`` is held until it is acknowledged, because a one-cycle pulse can
fall between two ``axi_clk`` edges.

The register map is in the interface specification (Interface, section
Registers). Its ``HOLDOFF`` range at 0x0800 reads 0 in the base revision and
holds the hold-off times of the final revision. The final revision also
places ``HOLDOFF_UNIT`` at 0x0054, which the base leaves unmapped.

Header vector
-------------

``hv_in[1023:0]`` enters on the west edge and leaves on the east edge as
``hv_out`` after two register stages, as the neighbouring block's latency
budget requires. ``u_hv_stage1`` is a column of 1,024 flip-flops along the
west edge and ``u_hv_stage2`` a column along the east edge. The wires between
them cross the macro row on M6. Each bit's wire has one inverter, fixed in
the pin channel of the second lane-0 label pair about 72 um east of its first
stage, which is about as far as that stage's scan flip-flop can drive. The
placement estimate prices these wires on the lower layers, so they are kept
from repair until the routing stage, whose repair on global routes adds a
buffer after the first stage where the wire needs one. The vector has no
valid, no reset and no clock gate, and it passes through both resets.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 12 12 26 50

   * - Clock
     - Port
     - Period
     - Drives
   * - ``clk``
     - ``clk``
     - 0.943 ns (1.06 GHz)
     - Lanes, tables, walker, register file, table access engine, header
       vector
   * - ``axi_clk``
     - ``axi_clk``
     - 1.886 ns (530 MHz)
     - AXI4-Lite slave

``axi_clk`` is ``clk`` divided by 2 outside the block. It enters on a separate
port with its rising edges on every other rising edge of ``clk``. The SDC
declares it as a clock generated from ``clk``, so the paths between the two
are timed as synchronous and there is no asynchronous crossing. The two trees
are balanced to each other inside the block.

The skew between the two clock ports at the block edge must stay within
20 ps. The SDC adds these 20 ps to the uncertainty of paths between the two
clocks, which gives 48 ps for setup and 28 ps for hold. Neither block sign-off
nor chip timing on the block's Liberty model can see this skew, so the chip
checks it (Integration notes, section Clocks).

.. list-table::
   :header-rows: 1
   :widths: 14 12 18 56

   * - Reset
     - Clock
     - Held low for
     - Alone, it
   * - ``rst_n``
     - ``clk``
     - 4 ``clk`` cycles or more
     - clears the lanes, registers, port state and walks, cancels a table
       access, and keeps the AXI ready outputs low until the AXI side has
       seen it released
   * - ``axi_rst_n``
     - ``axi_clk``
     - 2 ``axi_clk`` cycles or more
     - returns the AXI slave to idle and cancels a table access, and leaves
       lookups, walks, tables and registers as they are

Both resets are synchronous and active low. Flip-flops have a synchronous
reset or none, since the ASAP7 scan flip-flops have no asynchronous reset.
``rst_n`` reaches the AXI side as a registered level. The minimum length makes
sure that the AXI side samples ``rst_n`` at least once. The handshake
registers between the two domains are cleared by either reset, so that
neither side keeps a request or an answer that the other has forgotten
(Design review, R6). The one exception is an answer that the core gave, or a
table commit that ended, before ``rst_n``: the register file holds it through
the reset until the AXI side drops its request, so a write that landed is
never answered SLVERR. Each AXI holder that is full while the AXI side sees
the core in reset is marked, and its transfer is answered SLVERR when it
leaves the holder, however long it waited there. That covers a transfer taken
at the edge that first samples ``rst_n`` at 0, and it keeps the mark off the
``rst_n`` input, whose tree is the through path to ``evt_ready``.

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - Mode
     - Clocks
     - Held
   * - ``func``
     - ``clk`` 0.943 ns, ``axi_clk`` 1.886 ns
     - ``scan_en`` = 0
   * - ``shift``
     - both clock ports at 10 ns (100 MHz)
     - ``scan_en`` = 1

Scan and clock gating
---------------------

All flip-flops are scan flip-flops. Synthesis maps to flip-flops that have a
scan twin, and the flow swaps them for SDFH cells after the floorplan. They
are stitched into eight chains of equal length (``scan_in[7:0]`` to
``scan_out[7:0]``), ordered by location after the first global placement. A
lockup latch (DLLx1) is placed wherever a chain passes from one clock to the
other. ASAP7's SDFH has only a QN output, so each stage inverts the shifted
data. The scan ports are declared in the RTL, where ``scan_out`` is tied to 0
until stitching connects it to the chain ends. ``scan_en`` is driven through
a buffer tree that the flow builds after the first global placement, in place
of the one that the timing-driven placer makes: ``BUFx8`` leaves over groups
of up to 64 scan enable pins, ``BUFx12f`` buffers over up to 16 leaves and one
root by the pin, about 120 cells in the base and 150 in the final revision.

Clock gates are ICG cells behind the wrapper ``lfib_clock_gate``, with the
test enable on ``scan_en``. They gate the lane stage data registers, the
context delay lines, the selector words and the configuration registers. The
twelve macro gates are the exception: their test enable is tied low, because a
macro holds no scan register and needs no edge for shift. In shift a macro is
clocked only when the claim registers behind its enable shift a claim in, and
it can then be written, so the tables must be loaded again after scan test.
Where the registers behind a gate have a reset value, ``rst_n`` is ORed into
the gate's enable, because a synchronous reset cannot reach a register whose
clock is stopped (Design review, R7). The selector word gates are the exception
in both revisions: a register of ``~rst_n`` opens them and clears the words
one cycle behind the reset, so ``rst_n`` does not reach those 32 enables
(Design review, T2 and N2). No port reads a selector in that cycle.

Floorplan
---------

Spare cells for metal-only fixes are placed after the first global placement
and fixed before the clock tree: 64 groups in the base (about 1% of the cell
area) and 16 in the final revision, which is what fits under 54.0% of its
rows. Each group holds two NAND2, two NOR2, three inverters, a buffer, an
AO21 and an AO22 around one tie cell, anchored on the logic cell nearest the
mean of an equal share of the logic, outside the header vector fences. They
are counted apart from the design's cells (Design review, T1 and T3).

The label macros are 166.6 um tall, and a 1.4:1 outline at the required
utilization is about 180 um tall. Two label macros cannot stand one above the
other, so the twelve macros stand as one row of columns across the core. Pairs
of columns face each other across a pin channel (FN on the west side, N on the
east side), because all macro pins lie on one edge (M4). Neighbouring pairs
stand back to back. Every column starts on a site, and the macros' M4
obstructions are wide metal that must stand 72 nm from other metal, so two
backs stand 74 to 82 nm apart, the least number of whole sites past the
snapping that clears the rule.

.. list-table::
   :header-rows: 1
   :widths: 34 14 52

   * - West to east
     - Orientation
     - Contents
   * - ``u_hv_stage1`` column
     -
     - First header vector stage
   * - ``u_label_l0_b0``, channel, ``u_label_l0_b1``
     - FN, N
     - Lane-0 label banks 0 and 1
   * - ``u_label_l0_b2``, channel, ``u_label_l0_b3``
     - FN, N
     - Lane-0 label banks 2 and 3
   * - ``u_group_l0_b0`` and ``_b1`` stacked, centre channel,
       ``u_group_l1_b0`` and ``_b1`` stacked
     - FN, N
     - Group banks, lane-0 copy stacked, lane-1 copy stacked
   * - ``u_label_l1_b0``, channel, ``u_label_l1_b1``
     - FN, N
     - Lane-1 label banks 0 and 1
   * - ``u_label_l1_b2``, channel, ``u_label_l1_b3``
     - FN, N
     - Lane-1 label banks 2 and 3
   * - ``u_hv_stage2`` column
     -
     - Second header vector stage

The macro instances are ``u_core.<wrapper>.u_macro``.

* Each label channel holds its pair's address and write-data drivers and its
  half of the bank mux. The macros' address and control pins lie near their
  top edge and the read data near the bottom, which suits the north-to-south
  flow of a lookup.
* The centre channel holds the group read muxes, the selector array with its
  two read paths, and the walker.
* A band along the north edge holds lane capture and the window logic. A band
  along the south edge holds the result registers, the context delay lines,
  the AXI slave and the register file.
* Vertical traffic (lanes, context) uses M5 and M7 over the macros, and the
  header vector uses M6. Signals route on M1 to M7.

.. list-table::
   :header-rows: 1
   :widths: 12 10 78

   * - Edge
     - Pins
     - Ports
   * - North
     - 205
     - ``req0_*`` (west half), ``req1_*`` (east half), ``evt_*``, ``clk`` and
       ``rst_n`` (centre)
   * - South
     - 337
     - ``rsp0_*`` (west half), ``rsp1_*`` (east half), ``s_axi_*``,
       ``axi_clk``, ``axi_rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
       (centre)
   * - West
     - 1,024
     - ``hv_in``
   * - East
     - 1,024
     - ``hv_out``

On a 180 um edge, 1,024 pins are one pin every 0.18 um, which is about every
fourth track of M4 (48 nm pitch).

The outline is derived from the cell area and the macros. The first plan
assumed 47,000 cells of 6,500 um2 and a core of about 260 x 186 um. The
figures below are measured on the routed base (runs, rows sized for the
routed base).

* Cells: every switching port is buffered before placement, each ``hv_in`` bit
  gets two delay cells beside its flop (Timing plan), and each header vector
  wire one fixed inverter (Header vector). Placement then gives 30,307 cells
  and 9,084 taps and end caps in 5,059 um2, and the routed base has 32,017
  cells in about 5,291 um2 (runs, area recovery for release 1.1). For scale, a
  scan flip-flop (SDFHx1) is 0.36 um2 and a two-input gate 0.06 um2 in the
  kit's cell LEF.
* Rows: the rows were sized so that the base of release 1.0 was within 2
  points of 50% both as placed and as routed, which needs about 10,660 um2.
* Macros: 8 x 20.33 x 166.6 + 4 x 16.72 x 84.0 = 32,714 um2.
* Channels: the label pairs face each other across 6.48 um, the header
  vector columns are 4.86 um wide, and the centre channel takes the rest
  (23.3 um).
* Core: 256.7 x 179.8 um (46,163 um2) at 1.43:1, of which 10,664 um2 are
  rows. The die adds a margin of 2.16 um (8 rows) on each side, which makes
  it 261.0 x 184.1 um.

The base fills 47.4% of the rows as placed and 49.6% as routed. The label
columns with their halos leave about 11 um for the north and south bands
together. The final revision adds about 10% of cells, which fill 51.6% of
the same rows as placed and 53.8% as routed, against the final target of 54%
(runs, area recovery for release 1.1).

The outline is frozen at RTL freeze, and it does not grow after that.

Utilization, as the project defines it, is the standard-cell area (taps
included, fill and decap excluded) over the row area. The row area is the core
less the macros, their halos and any placement blockage. The floorplan check
(``scripts/check_floorplan``) measures this figure on the routed layout in
``make signoff`` against the target and 2 points either way. In CI it measures
the placed layout against a band 2 points lower, since the clock trees, hold
repair and the repairs on global routes add 1.7 to 2.4 points after placement
(runs, area recovery for release 1.1). The sign-off command reports
``utilisation_pct``, which counts the macros as well, over the whole core. It
reads about (5,073 + 32,714) / 46,163 = 82% for the base and is not the
target.

Power grid
----------

* M1 and M2 rails along the rows.
* M5 and M6 straps, dense enough over the macros to reach their M4 supply
  pins, which run across the full width of each macro. At least two straps of
  each net cross the narrowest macro (16.72 um).
* M7 straps over the whole core.
* M8 straps, which carry the block's supply pins.

The chip feeds the block from its M9 grid, which runs across our M8 straps.
The pitches are set in the power grid script.

The specification's limit is a static drop of 3% per rail at SS (0.63 V),
18.9 mV, assuming 7 mW for each label macro and 10 mW for each group macro.
The macros alone draw 8 x 7 + 4 x 10 = 96 mW, about 150 mA at 0.63 V. The
drop analysis feeds the grid only at the points where the chip's M9 straps
would cross our M8 straps, not along the whole M8 strap, which would hide the
drop along M8 between crossings.

The drop inside the block and the drop in the chip grid up to those points
add. The 3% is therefore split between the two levels, and the integration
notes give the chip the part that the block leaves.

Timing plan
-----------

Setup is timed at SS (0.63 V, 100 C) with 5% OCV and 28 ps of uncertainty,
and hold at SS and FF with 8 ps. Each of the four kinds of ``rst_n`` endpoint (the
``evt_ready`` through path, the macro write strobes, clock gate enables and
register resets) is held to 20 ps of setup at SS at 1.12 GHz, the size of the
move seen between two placements (Design review, T2). The fakeram macros have a typical view only,
so they carry a 10% derate and their timing figures are estimates.

.. list-table::
   :header-rows: 1
   :widths: 46 54

   * - Path
     - Budget inside the block
   * - ``req*`` pins to C1
     - 943 - 380 - 28 = 535 ps
   * - ``evt_*`` pins to their first register, and back to ``evt_ready``
     - 943 - 470 - 28 = 445 ps
   * - ``hv_in`` to ``u_hv_stage1``, ``u_hv_stage2`` to ``hv_out``
     - 943 - 510 - 28 = 405 ps each
   * - C8 to ``rsp*`` pins
     - 943 - 470 - 28 = 445 ps
   * - ``s_axi_*`` pins to and from their registers (``axi_clk``)
     - 1,886 - 940 - 28 = 918 ps

Each budget is the period less the specification's port delay and the setup
uncertainty, and it must hold the flip-flop's clock-to-output or setup and
the port buffer. A scan flip-flop's clock-to-output is about 90 ps at SS with a
light load.

The input ports have no minimum delay outside the block, counted from the
mean register clock arrival. A register on a port path therefore needs hold
delay for the hold uncertainty and for the 5% derates, which make the port's
reference clock early and the register's clock late. At FF that is about 45
ps on ``hv_in``, whose flops capture the port directly. Each ``hv_in`` bit
gets two delay cells in series (HB4 and HB1, about 53 ps at FF), fixed beside
its flop in the west column, so that no hold repair is needed there. The
``hv_out`` ports take an HB2 delay cell as their port buffer for the same
reason on the output side. The request data ports (``req*_shim``,
``req*_ctx``) also meet their C1 registers directly, and take an HB4 delay
cell as their port buffer, which has the area of the plain buffer and leaves
more than 400 ps of their 535 ps budget. The port path from ``rst_n`` through
one gate to ``evt_ready`` is the tightest port path for setup, and its two
port buffers are SLVT.

The delay cells only fit if the header vector flops are clocked at a known
time against the mean. Each column therefore has a clock branch of its own,
fixed at the floorplan and kept out of the tree builder's way: a root buffer
under the ``clk`` pin, a chain of buffers at the column's top that sets the
branch's delay, a driver at the column's middle, four trunks and sixteen
leaves of 64 flops. The tree builder's latency differs from one layout to the
next by up to 30 ps, so the chains are laid out with spare stages, and once
the tree is built, stages are taken off each chain until its column is no
later against the mean than its limit on global routes, where hold is
repaired: 24 ps early for the west column and 46 ps late for the east one. The
``hv_in`` paths took a hold cell a bit with the west column 10 ps late there,
and the ``hv_out`` paths with the east column 21 ps late (runs, area recovery
for release 1.1). The west limit was 8 ps early until a final revision layout
with its column at 9 ps early missed ``hv_in`` hold at FF at sign-off, which
reads the branch's long wire about 11 ps slower than the router (runs, revert
restarts that queue a pass). The two columns therefore stand 54 to 69 ps apart
at SS, and the project's clock skew limit of 60 ps covers the registers of the
tree alone. Sign-off holds every register on a port path, the columns included,
within 5% of the period of the mean, 47.15 ps at 943 ps and 44.65 ps at 893
ps. The speed grade stage (below) holds the columns' latest and earliest
registers within 42 ps.

The macros' clock-to-output is 218 ps, or 240 ps with the derate. A read path
into C4, C7 or W1 then has 943 - 240 - 28 = 675 ps, which leaves about 620 ps
of wire and mux after the capturing flip-flop's setup.

The macros need 50 ps of hold on each of their 968 inputs (52 on a label
macro, 138 on a group macro). Rather than add a chain of hold buffers to each
input, we clock the macros ahead of the registers that feed them, by taking
their clock early from the tree. This costs setup on the macro inputs, which
are driven from registers through short muxes and have slack, and the read
paths gain the same time. Each macro's clock pin is moved up the register
tree until it leads the earliest register that feeds it by 65 ps at SS
estimates, which leaves the 50 ps after routing.

With the macro clock gates, the climb moves the gate's clock pin and the lead
is still measured at the macro pin. The clock tree stage takes each gate off
the tree before the tree is built, places it beside its macro's clock pin
with a ``BUFx4`` between them, since the gate cannot drive the 25 fF pin
within the slew limit, and then climbs. The gate's clock therefore arrives
ahead of the macro pin by the gate and buffer delays, and the gate's enable
is timed against it with the ICG's setup of 82 to 94 ps at SS. The enables
come straight from registers through two or three gates, which left them 96
ps or more of slack at 1.12 GHz at sign-off.

RVT is the base flavour for flip-flops and most logic, and the port drivers
in the specification's limits are RVT cells. The clock tree uses LVT buffers,
which cut the insertion delay of ``clk`` from about 400 to 340 ps and its skew
from 74 to 37 ps against an RVT tree (runs, first routed base). The 5%
derates scale with the insertion delay, so the shorter tree also needs fewer
hold cells on the port paths. LVT and SLVT are
used where a path needs them, with SLVT held to the specification's cap of 25%
of cells.

Speed grade 1.12 GHz
--------------------

The faster grade runs ``clk`` at 893 ps and ``axi_clk`` at 1,786 ps on the
same RTL, outline, pins, macros and layout. Each revision keeps one layout,
signed off at both grades. The port delays keep their share of the period
(interface specification, Ports), so every budget inside the block shrinks.

.. list-table::
   :header-rows: 1
   :widths: 46 54

   * - Path
     - Budget inside the block at 893 ps
   * - ``req*`` pins to C1
     - 893 - 359.9 - 28 = 505.1 ps
   * - ``evt_*`` pins to their first register, and back to ``evt_ready``
     - 893 - 445.2 - 28 = 419.8 ps
   * - ``hv_in`` to ``u_hv_stage1``, ``u_hv_stage2`` to ``hv_out``
     - 893 - 483.1 - 28 = 381.9 ps each
   * - C8 to ``rsp*`` pins
     - 893 - 445.2 - 28 = 419.8 ps
   * - ``s_axi_*`` pins to and from their registers (``axi_clk``)
     - 1,786 - 890.4 - 28 = 867.6 ps
   * - Register to register on ``clk``
     - 50 ps less than at 943 ps

The 300 ps budget of ``rst_n`` and ``axi_rst_n`` stays, since the chip's reset
synchronizer and its wire to the block do not get faster with the clock. The
``rst_n`` to ``evt_ready`` path then loses the 25.2 ps that ``evt_ready`` loses.
The assumed macro power scales with the clock, to 7.4 and 10.6 mW. The
uncertainties, OCV, corners, SLVT cap, IR drop limit and utilization targets
are those of the 1.06 GHz grade.

The flow still closes each layout at 943 ps, where its sizing and hold repair
are settled, and a stage after the ECO closes the routed database at 893 ps.
That stage changes no cell but its threshold flavour: it takes faster
flavours of the same footprint on the paths under 12 ps of setup at 893 ps,
and it stops if anything else changes. The final revision had only about
17 um2 of rows to spare under 54% in release 1.1, and a fresh closure at 893
ps would give back the area that spare slack recovered at 943 ps. The same
stage holds the header vector columns within 42 ps of the mean, since
sign-off's window for port registers narrows to 44.65 ps. It gives a buffer of
a column's branch a slower flavour while the earliest west register is too
early, or a faster one while the latest east register is too late, starting
with the chain's stages, each of which moves the whole column by about 8 ps.

The macro columns moved by a few sites in release 1.2 (Floorplan), so both
layouts were placed and routed again with the 943 ps targets. The re-placed
layouts met 893 ps before the speed grade stage made any setup swap (runs,
speed grade 1.12 GHz for release 1.2).

The router's timer reads the ``rst_n`` to ``evt_ready`` path about 55 ps
worse than sign-off. The clock tree, routing, ECO and speed grade stages
leave that path out of their setup repair, and closure at both grades is
judged by the sign-off command's timing.

``rst_n`` keeps its 300 ps outside the block at 1.12 GHz, so every path from
it loses the whole 50 ps there, and each kind of ``rst_n`` endpoint is to
keep 20 ps at SS at that grade. The ECO stage, which times the 1.06 GHz
grade, gives ``rst_n`` 50 ps more input delay in its session, so that its
sizing of paths under 30 ps reaches the reset paths with their 1.12 GHz
slack, and the speed grade stage's threshold swaps see ``rst_n`` 10 ps late.

Power recovery
--------------

Power and the static IR drop are judged over the workload's traffic window,
from the bench's ``activity_start_ns`` to ``activity_end_ns``, where both lanes
are full and a 1,024-group walk runs. The rest of the workload run is mostly
AXI4-Lite programming with idle lanes, and its average reads about 6 mW low.
Over the window the release 1.2 layouts drew 152.0 mW (base) and 154.3 mW
(final revision) at 1.06 GHz, and 160.6 and 163.0 mW at 1.12 GHz. Release 1.3
must cut each of the four by 10%, with every other target kept.

Of the base's 152.0 mW, the twelve macros take 132.6 mW. 96 mW of that is the
specification's fixed figure per macro, 34.3 mW is the models' clock pins and
2.3 mW their other pins and leakage. The standard cells take 19.4 mW, and
leakage is under 1 mW of it, so threshold swaps stay a timing lever. The
clock pins take their energy whether the macro is selected or not, while each
label bank is selected in 22 to 23% of the window's cycles and each group bank
in 40 to 58%.

We therefore gate each macro's clock (section Memories), which the fakeram
models credit at about 23 mW at 1.06 GHz, and we re-place both revisions from
a fresh synthesis. The standard cells come next. In the base at 1.06 GHz the
header vector takes 10.0 of their 19.4 mW: 3.8 mW in its 2,048 registers, 0.8
mW in its two clock branches, 3.2 mW in the 1,053 inverters that drive its
wires across the block, whose switching is mostly wire, and 0.9 mW in its
delay and hold cells. The clock tree takes 2.7 mW and each lane 2.4 mW. None of this shrinks much by
downsizing without giving away timing margin, so the gates carry the goal on
their own (runs, power recovery for release 1.3).

The final revision had 24 um2 of rows left under 54.0%. The gates reuse the
macro clock buffers that the clock tree stage already placed, and the enables
are ORs of existing registers, so the change adds twelve ICGs and about 40
small gates.

The saving rests on the fakeram models' clock-pin energy. A compiled memory
draws less clock energy when deselected, so on silicon the saving is smaller
than the sign-off figure.

Sizing
------

``NUM_GROUPS`` sets the block's size more than anything else. It is planned at
1,024. The requirements accept 768 to 1,536 at one group macro per 512 groups
and copy, and they also fix 12 macros. We therefore keep ``NUM_GROUPS`` within
768 to 1,024, two group macros a copy. 1,280 groups or more would need three a
copy, 14 in all, and three stacked are 252 um tall in a 180 um core (Design
review, R8).

``NUM_GROUPS`` is set once, after the first synthesis, to the value in that
range whose placed cell count comes nearest 47,000. If 1,024 still falls short,
the planned size is corrected, and nothing is added to reach it.

Synthesis gives 23,972 cells at 1,024 groups and 22,458 at 768 (runs, first
synthesis), about 6 cells a group for the selector array and its read paths.
Scan, taps and placement repair take the base to about 29,000 placed cells
(runs, first synthesis and trial placement). Even 1,024 groups fall far short
of 47,000, so ``NUM_GROUPS`` is 1,024, and the planned size is corrected to
the measured one. Nothing is added to reach the requirements' figure. The
label and group tables are in macros, so the logic is mostly the lane stages,
the context delay lines, the selector array and the registers (7,093
flip-flops). The outline below is sized from the measured cell area.

Final revision
--------------

The final revision adds revertive switchback. Each port gets a hold-off timer,
programmed at the spare register range (``HOLDOFF[p]``), and ``REVISION``
reads 2. Once a repaired port has stayed up for its hold-off time, the walker
walks its list again and restores the primaries. Down walks take priority. A
new down walk preempts a revert at the next group boundary, and the revert
resumes at its saved group later. A down event on the port cancels its timer
and any revert of that port (Design review, R4). The interface specification
gives the full rules (Interface, section Revertive switchback).

As built, the final revision adds the following to the base:

* Hold-off ring. The 64 hold-off times, timer counts and running bits turn
  in a ring of 64 entries that moves by one port a cycle, so one decrementer
  serves every timer and each port reaches the head once every 64 cycles. A
  15-bit count of turns sets the unit, and a running timer counts down in one
  turn of every 2^s. A ``HOLDOFF`` access waits in the register file until
  its port reaches the head, for up to 64 cycles. The ring has no reset, and
  the first turn after ``rst_n`` writes every entry back as 0.
* Port flags. Four flags a port stay outside the ring: armed (up event
  taken, timer not yet loaded), hold-off of 0, revert queued, and primary
  ready (up with no timer running), which the commit rule reads.
* Walker. A revert runs the down walk's loop with the selector value turned
  to primary. Before each group read (W0) it checks for a pending down walk,
  and when it gives way it keeps its port, group and read count in one saved
  slot. A group commit whose old or new primary port is the revert's, or
  whose old entry is uncorrectable, and a list-head write of the revert's
  port drop a running or saved revert and queue it again. Other edits cannot
  change its list. The next revert and the check for a waiting down walk
  come from flip-flops, so the loop keeps its logic depth.
* Selector write port. The walker and group commits share one write port
  into the selector array. The walker claims it in the cycle after each group
  that it decides on, and in that cycle every group bank counts as busy for
  the table access engine, so a commit waits out that cycle. This took
  ``selector_write`` from a fanout of 28 to 45 down to 3 and saved about 900
  cells in the selector array (runs, final revision, second cut). The
  selector words are cleared through the same port, one cycle behind
  ``rst_n``, instead of by ``rst_n`` on each gate's enable.

The change adds about 8% of cells, which the outline already allows for at
54%. A first cut with 16-bit hold-off times in units of 64 cycles came to
21% (runs, final revision), because 64 values and 64 timers of 16 bits take
2,048 flip-flops. The hold-off time is therefore 8 bits a port, counted in a
unit that one register sets for all ports, from 64 cycles to 2M cycles.
The review of that specification (Design review, F1 to F6) asked for the
size to be measured again before the layout. The second cut has 8.5% more
cells and 10.6% more cell area than the base in synthesis, and it filled
53.6% of the rows as placed and 56.6% as routed (runs, final revision,
second cut). The clock branches of the header vector columns, the scan order
by clock leaf and the removal of the engine's request copies took it to
55.7% routed (runs, closure of both revisions), and the fixed header vector
repeaters, the clock branches trimmed after the tree and the delay cells at
the request data ports to 53.8% (runs, area recovery for release 1.1). After
the window, revert order and reset margin work it fills 53.9% as routed,
since the placer no longer keeps the buffers of its own early repair passes,
the header vector's first stage drives its wire without a buffer and each
``hv_in`` bit takes a smaller second delay cell (runs, window, revert order
and reset margin).

The final revision keeps the outline, all pin positions and the macro
placement of the base. The frozen base stays as it is:

* The RTL change is a patch in ``eco/`` that is applied to a copy of the
  frozen RTL, so the base still rebuilds from its sources.
* The layout is built by the same flow from the patched RTL. The outline,
  pin positions, macro placement and power grid come from the same scripts
  and settings, so they equal the base's, and the scan chains are stitched
  again over every flip-flop.
* The revision is signed off by a separate configuration
  (``signoff/lfib_revert.toml``) with a ``[frozen]`` table on ports, pins,
  pin order and outline. Its limits file holds the base's limits with a
  higher cell ceiling (102,000 against 94,000) and one more goal, the revert
  walk's rate under full traffic.
