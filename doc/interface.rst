Interface
=========

The block looks up MPLS labels for one packet pipeline. Two lanes each take a
32-bit label shim and a 64-bit context per cycle and return, 8 cycles later,
the operation, the outgoing label, a 12-bit next-hop index and the context.
Labels index a label table through a programmed window. Each label entry
names a protection group, whose selector bit picks its primary or backup next
hop. A fast-reroute walker flips the selectors of every group on a failed
port's list. Software programs the block over AXI4-Lite.

This note is the reference for the testbench and the reference model. Every
behaviour that can be seen at the ports or in the registers is given here.
Where two requests meet on one address or resource, the outcome is given, or
the order is stated to be free.

Ports
-----

All inputs are sampled, and all outputs change, on the rising edge of the
port's clock. Every functional output is driven by a register, except
``evt_ready``, which is also gated by ``rst_n`` so that no event is taken in
the cycle in which the reset starts.

.. list-table::
   :header-rows: 1
   :widths: 22 6 10 62

   * - Port
     - Dir
     - Clock
     - Function
   * - ``clk``
     - in
     -
     - Core clock, 1.06 GHz (0.943 ns), or 1.12 GHz (0.893 ns) in the faster
       speed grade
   * - ``rst_n``
     - in
     - ``clk``
     - Core reset, synchronous, active low
   * - ``axi_clk``
     - in
     -
     - AXI4-Lite clock, ``clk`` divided by 2, rising edges on every other
       ``clk`` rising edge
   * - ``axi_rst_n``
     - in
     - ``axi_clk``
     - AXI4-Lite reset, synchronous, active low
   * - ``req0_valid``, ``req1_valid``
     - in
     - ``clk``
     - Lookup request on lane 0 or 1. There is no ready.
   * - ``req0_shim[31:0]``, ``req1_shim[31:0]``
     - in
     - ``clk``
     - Top label stack entry. The label is ``shim[31:12]``. The other bits
       are ignored.
   * - ``req0_ctx[63:0]``, ``req1_ctx[63:0]``
     - in
     - ``clk``
     - Packet context, returned unchanged
   * - ``rsp0_valid``, ``rsp1_valid``
     - out
     - ``clk``
     - Result of the lane's request of 8 cycles earlier
   * - ``rsp0_op[1:0]``, ``rsp1_op[1:0]``
     - out
     - ``clk``
     - Operation: 0 SWAP, 1 POP, 2 PUNT, 3 DROP
   * - ``rsp0_label[19:0]``, ``rsp1_label[19:0]``
     - out
     - ``clk``
     - Outgoing label
   * - ``rsp0_nhop[11:0]``, ``rsp1_nhop[11:0]``
     - out
     - ``clk``
     - Next-hop index
   * - ``rsp0_ctx[63:0]``, ``rsp1_ctx[63:0]``
     - out
     - ``clk``
     - The request's context
   * - ``evt_valid``
     - in
     - ``clk``
     - Port event offered
   * - ``evt_ready``
     - out
     - ``clk``
     - Port event accepted. High in every cycle except while ``rst_n`` is
       0 and in the first cycle after it.
   * - ``evt_port[5:0]``
     - in
     - ``clk``
     - Port number, 0 to 63
   * - ``evt_up``
     - in
     - ``clk``
     - 1 the port is up, 0 the port is down
   * - ``hv_in[1023:0]``
     - in
     - ``clk``
     - Header vector from the ingress pipeline
   * - ``hv_out[1023:0]``
     - out
     - ``clk``
     - ``hv_in`` delayed by exactly 2 cycles
   * - ``s_axi_*``
     - in/out
     - ``axi_clk``
     - AXI4-Lite slave, 16-bit byte address, 32-bit data: ``awvalid``,
       ``awready``, ``awaddr[15:0]``, ``awprot[2:0]``, ``wvalid``,
       ``wready``, ``wdata[31:0]``, ``wstrb[3:0]``, ``bvalid``, ``bready``,
       ``bresp[1:0]``, ``arvalid``, ``arready``, ``araddr[15:0]``,
       ``arprot[2:0]``, ``rvalid``, ``rready``, ``rdata[31:0]``,
       ``rresp[1:0]``
   * - ``scan_en``
     - in
     -
     - Scan shift enable, 0 in functional mode
   * - ``scan_in[7:0]``
     - in
     -
     - Scan chain inputs
   * - ``scan_out[7:0]``
     - out
     -
     - Scan chain outputs, 0 in the RTL

The clock relation is fixed. Every rising edge of ``axi_clk`` coincides with a
rising edge of ``clk``, and the skew between the two clock ports must stay
within 20 ps at the block's boundary. Paths between the two clocks are timed
as synchronous with this skew added to their uncertainty.

The block comes in two speed grades on the same layout. The port delays
outside the block are given as a share of the period of the port's clock, and
they count from the mean clock arrival at the block's registers. At
1.12 GHz each delay is the share of the period rounded up to 0.1 ps. The least
delay outside the block is 0 ps at every port.

.. list-table::
   :header-rows: 1
   :widths: 34 18 24 24

   * - Ports
     - Share of the period
     - 1.06 GHz (``clk`` 943 ps, ``axi_clk`` 1,886 ps)
     - 1.12 GHz (``clk`` 893 ps, ``axi_clk`` 1,786 ps)
   * - ``req*`` inputs
     - 40.30%
     - 380 ps
     - 359.9 ps
   * - ``evt_valid``, ``evt_port``, ``evt_up`` inputs, ``evt_ready`` output
     - 49.85%
     - 470 ps
     - 445.2 ps
   * - ``rsp*`` outputs
     - 49.85%
     - 470 ps
     - 445.2 ps
   * - ``hv_in`` inputs, ``hv_out`` outputs
     - 54.09%
     - 510 ps
     - 483.1 ps
   * - ``s_axi_*`` inputs and outputs (``axi_clk``)
     - 49.85%
     - 940 ps
     - 890.4 ps

Every port is driven by a ``BUFx2_ASAP7_75t_R`` and each output drives 4 fF.
Scan shift runs at 100 MHz in both grades.

Lookup
------

A request is accepted in every cycle in which ``reqN_valid`` is 1 and
``rst_n`` is 1. Its result appears on the same lane exactly 8 cycles later:
a request presented in cycle n gives ``rspN_valid`` = 1 in cycle n + 8.
Results come in request order and are never dropped or stalled. While
``rspN_valid`` is 0, ``rspN_op``, ``rspN_label``, ``rspN_nhop`` and
``rspN_ctx`` are 0.

The label is ``shim[31:12]``. The result is decided in this order:

#. PUNT if the label is below 16 (reserved labels).
#. PUNT if the label is outside the window, that is below ``WIN_BASE``, or
   ``label - WIN_BASE`` not below ``WIN_SIZE``, or not below 8,192.
#. The offset ``label - WIN_BASE`` indexes the lane's copy of the label
   table. DROP if the entry has an uncorrectable error, its valid bit is 0,
   its reserved bit is 1, or its group index is not below ``NUM_GROUPS``.
#. The group index reads the lane's copy of the group table. DROP if the
   group entry has an uncorrectable error or its valid bit is 0.
#. Otherwise POP if the outgoing label is 3 (implicit null), else SWAP. The
   next hop is the group's primary next hop if its selector bit is 0, and
   its backup next hop if the bit is 1.

A ``WIN_BASE`` or ``WIN_SIZE`` write may come while lookups run. Each lookup
is decided by the old window or the new one, never by the new base with the
old size or the reverse, and both lanes use the same window in every cycle.
Lookups presented after the write's B response use the new window.

For PUNT and DROP, ``rspN_label`` and ``rspN_nhop`` are 0. For POP and SWAP,
``rspN_label`` is the entry's outgoing label (3 for POP). ``rspN_ctx`` is the
request's context in every case. Single-bit errors in either entry are
corrected and the result is as for the corrected entry.

Label entry (32 data bits, 7 check bits):

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31
     - valid
   * - 30:11
     - outgoing label
   * - 10
     - reserved, must be 0
   * - 9:0
     - group index

Group entry (57 data bits, 7 check bits):

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 11:0
     - primary next hop
   * - 23:12
     - backup next hop
   * - 29:24
     - primary port
   * - 35:30
     - backup port
   * - 45:36
     - list link, the next group on the same port's list
   * - 46
     - last in list
   * - 47
     - valid
   * - 56:48
     - reserved, stored and returned, otherwise unused

Both tables store a SEC-DED codeword: the data bits at codeword bits
[31:0] (label) or [56:0] (group), and the check bits above them, at [38:32]
or [63:57]. Any single flipped codeword bit is corrected. Any two flipped
codeword bits are detected as uncorrectable.

Lookups never wait for table writes, walks or register accesses.

Selectors, port state and walks
-------------------------------

Every group has one selector bit (0 primary, 1 backup), reset to 0. Each
group belongs to exactly one list, that of its primary port, and software
builds the lists through the group entries' links and the list heads. The
block keeps a state (up or down) and a pending-walk bit for each of the 64
ports. After ``rst_n`` every port is up and no walk is pending.

A port event is accepted in every cycle in which ``evt_valid`` and
``evt_ready`` are 1. Its effect is visible in ``PORT_STATE``, ``PENDING`` and
``WALK_STATUS.busy`` at most 2 cycles later.

.. list-table::
   :header-rows: 1

   * - Event
     - Port state before
     - Effect
   * - down
     - up
     - Port becomes down, its pending bit is set
   * - down
     - down
     - None
   * - up
     - down
     - Port becomes up, its pending bit is cleared. A walk of that port that
       has already started runs to its end.
   * - up
     - up
     - None

In the final revision an up event on a down port also starts the port's
hold-off timer, and the walker also runs revert walks (section Revertive
switchback).

The walker serves pending ports one at a time, in round-robin order. After a
walk of port p it starts the lowest pending port above p, or the lowest
pending port if none is above, and after ``rst_n`` the lowest pending port.
Every pending port is therefore walked before any port is walked a second
time, also a port that fails again during its own walk. Starting a walk clears
the port's pending bit. A walk reads the port's list head. If the list is
empty the walk ends at once. Otherwise it reads the head group and then each
linked group in turn. For each group read whose valid bit is 1 and whose
primary port is the walked port, it sets the selector to backup. The walk ends
normally after the group whose last flag is 1.

A walk ends early with an error (``WALK_STATUS``) in these cases, so that a
damaged list cannot hold the walker:

.. list-table::
   :header-rows: 1

   * - Cause code
     - Condition
   * - 1
     - The list head, or the link of a group whose last flag is 0, is not
       below ``NUM_GROUPS``
   * - 2
     - ``NUM_GROUPS`` groups were read and none had its last flag set
   * - 3
     - The group entry is uncorrectable in both copies

Each group read goes to the lane-0 copy when lane 0 does not read that bank in
that cycle, else to the lane-1 copy when lane 1 does not, else it waits. A
read that finds an uncorrectable entry is repeated in the other copy. With the
banks free, each read starts 3 cycles after the previous one, and a walk that
waits never waits longer than the lanes hold the bank in both copies. With the
walker idle and the bank free, the first group of a down walk is set for
requests presented from 4 cycles after its event is accepted, and in the final
revision the first group of a revert from 4 cycles after it is queued. Traffic
that reads one group bank in both lanes in every cycle holds walks for as long
as it lasts.

Two rules keep the selectors right when software edits a list around a port
failure:

* A group write sets the group's selector, in the cycle it commits, from the
  state of the new entry's primary port: 0 if the port is up, 1 if it is
  down. This overrides a walker write to the same selector in that cycle.
  Software returns a group to its primary next hop by writing the group again
  once the port is up.
* A group write whose new primary port is down, and a list-head write for a
  port that is down, set that port's pending bit, so that a new walk covers
  the changed list.

If a group write commits while the walker has read that group but not yet
set its selector, the walker reads the group again, so a walk always acts on
the entry as committed.

Lookups and selector flips meet on the selector array. A lookup reads its
selector bit once, in its sixth cycle. While a walk is running, whether a
given lookup sees the old or the new value is free. A lookup presented after
``WALK_STATUS.busy`` has been read as 0 for the walk sees every selector that
the walk set.

Table access
------------

Software reaches both tables through the register map. Every write goes to
both lane copies. Priority at each macro is lane first, then walker, then the
table access engine. The engine handles one access at a time.

* A label write commits to both copies in the same cycle, in the first cycle
  in which neither lane reads that bank in its own copy. Note that one lane
  alone, reading one bank in every cycle, holds a label write to that bank
  until the traffic stops or the access is cancelled (below).
* A group write first reads the 128-bit word that holds the entry, from a
  copy whose bank is free of lookups and the walker. The other entry in the
  word (the kept half) is checked. If it is uncorrectable, the word is read
  again from the other copy. If the kept half is uncorrectable in both, it
  is written back with its check bits unchanged, so that the error stays
  visible. A kept half with a single-bit error is written back corrected.
  The new word then commits to both copies in one cycle in which neither
  lane nor the walker uses that bank in either copy. In the final revision
  the word is read once more before that, from either copy, for the primary
  port of the entry being replaced (section Revertive switchback).
* A table read returns the corrected entry from a free copy, reading the
  other copy if the first is uncorrectable.

Because both copies commit in one cycle, both lanes always see the same
table. A lookup whose label read falls in or before the commit cycle sees the
old entry, and one after it the new. From the ports, a request presented
after the write's B response sees the new entry, and the two lanes give the
same result for the same label in every cycle.

An access that has not finished 1,024 ``clk`` cycles after it started is
cancelled, commits nothing, and is answered with SLVERR. With the slave idle,
an access starts at the ``clk`` edge 5 cycles after the edge of the request's
last handshake, and ``bvalid`` or ``rvalid`` of a cancelled one rises at the
edge 1,032 cycles after it. This keeps the
register interface usable under traffic that holds a bank.

Each table macro is clocked through a clock gate of its own, which is open
only in cycles with a lane lookup, a walker read or an engine access claiming
that copy and bank. A gated macro holds its contents and its last read word,
so the gating cannot be seen at the ports. The gates' test enable is tied
low. In scan shift a macro is clocked, and may be written, whenever the scan
registers that hold its claims happen to shift a claim in, so the tables'
contents are undefined after scan test and software must load them again.

Error injection
---------------

``ERR_INJECT`` flips chosen codeword bits of the next table write, so that the
testbench can make single- and double-bit errors through the ports. Each of
the two positions, when enabled, flips that bit of the written codeword in the
copies that the copy mask selects. For a group write the positions count
within the written entry's 64-bit codeword. Positions 39 to 63 flip nothing on
a label write. Two enabled positions that are equal flip nothing. The register
clears itself when the write commits, and keeps its value when the write is
cancelled.

Error counters count lookups. Each lane's lookup that corrects a single-bit
error adds 1 to the table's corrected count, and each lookup that finds an
uncorrectable entry adds 1 to the uncorrectable count and captures the table
index and lane in the error address register. When both lanes capture in one
cycle, lane 0's is kept. Counters saturate at 65,535. Errors found by the
walker and by table reads are reported in ``WALK_STATUS`` and in the AXI
response instead.

Registers
---------

Byte addresses. Bits [1:0] of the address are ignored. Unlisted bits read 0
and are ignored on writes. Reset values are set by ``rst_n``.

.. list-table::
   :header-rows: 1
   :widths: 16 22 8 14 40

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ``ID``
     - RO
     - 0x4C46_4942
     - Block identifier
   * - 0x0004
     - ``REVISION``
     - RO
     - 1 or 2
     - 1 in the base revision, 2 in the final revision (revertive
       switchback)
   * - 0x0008
     - ``WIN_BASE``
     - RW
     - 0
     - [19:0] lowest label of the window
   * - 0x000C
     - ``WIN_SIZE``
     - RW
     - 0
     - [13:0] number of labels in the window. Values above 8,192 act as
       8,192.
   * - 0x0010
     - ``ERR_INJECT``
     - RW
     - 0
     - [5:0] position A, [6] enable A, [13:8] position B, [14] enable B,
       [17:16] copy mask (bit 0 lane-0 copy, bit 1 lane-1 copy, 0 means both)
   * - 0x0014
     - ``WALK_STATUS``
     - RO, W1C
     - 0
     - [0] busy (a walk is running or pending, and in the final revision
       also a revert walk that is queued, running or preempted; a down
       event on a port that is already down can also set it for one
       cycle), [1] error,
       sticky, write 1 to clear, [3:2] cause of the last error, [9:4] its
       port, [25:16] the group being read when it ended
   * - 0x0018
     - ``WALK_COUNT``
     - RO
     - 0
     - [15:0] walks counted, wrapping. A down walk counts when it ends. A
       revert walk of the final revision counts when it starts.
   * - 0x0020
     - ``LABEL_CORRECTED``
     - RO, write clears
     - 0
     - [15:0] count
   * - 0x0024
     - ``LABEL_UNCORRECTABLE``
     - RO, write clears
     - 0
     - [15:0] count
   * - 0x0028
     - ``LABEL_ERROR_ADDR``
     - RO, write clears
     - 0
     - [12:0] table index, [16] lane, [31] valid
   * - 0x0030
     - ``GROUP_CORRECTED``
     - RO, write clears
     - 0
     - [15:0] count
   * - 0x0034
     - ``GROUP_UNCORRECTABLE``
     - RO, write clears
     - 0
     - [15:0] count
   * - 0x0038
     - ``GROUP_ERROR_ADDR``
     - RO, write clears
     - 0
     - [9:0] group, [16] lane, [31] valid
   * - 0x0040, 0x0044
     - ``PORT_STATE``
     - RO
     - all 1
     - one bit a port, ports 0 to 31 then 32 to 63, 1 up
   * - 0x0048, 0x004C
     - ``PENDING``
     - RO
     - 0
     - pending-walk bit a port, same order
   * - 0x0050
     - ``NUM_GROUPS``
     - RO
     - ``NUM_GROUPS``
     - [11:0] size of the group table, 1,024 in this design
   * - 0x0054
     - ``HOLDOFF_UNIT``
     - RW
     - 0
     - final revision only, [3:0] s, which makes the unit of the hold-off
       times 64 x 2^s ``clk`` cycles. Not in the base revision's map.
   * - 0x0400 + 4p
     - ``LIST_HEAD[p]``
     - RW
     - 0x0001_0000
     - [9:0] first group of port p's list, [16] list empty
   * - 0x0600 + 4w
     - ``SELECTOR[w]``
     - RO
     - 0
     - selectors of groups 32w to 32w + 31, bit i for group 32w + i, for w
       below 32. Bits of groups not below ``NUM_GROUPS`` read 0.
   * - 0x0800 + 4p
     - ``HOLDOFF[p]``
     - RW
     - 0
     - final revision only, [7:0] hold-off time of port p in units, [8]
       write 1 to end port p's running timer, not stored, reads 0. The base
       revision answers OKAY, reads 0 and ignores writes.
   * - 0x4000 + 8g
     - ``GROUP[g]`` low
     - RW
     - table
     - write: stage entry bits [31:0]. read: corrected bits [31:0]
   * - 0x4004 + 8g
     - ``GROUP[g]`` high
     - RW
     - table
     - write: entry bits [56:32] from [24:0], commit with the staged low
       word. read: corrected bits [56:32] in [24:0]
   * - 0x8000 + 4i
     - ``LABEL[i]``
     - RW
     - table
     - label entry i, i = label - ``WIN_BASE``

The staged low word is one register, shared by every group. ``rst_n`` clears
it to 0. A high-word write to group g commits it with whatever low word was
staged last. The
tables are not cleared by any reset.

AXI4-Lite behaviour
-------------------

The slave holds one write address, one write data and one read address.
``awready``, ``wready`` and ``arready`` are high while the slave holds none of
that kind and both domains are out of reset. Write address and data may come
in either order. A write is answered on B and a read on R, and each response
is held until its ready. When a write and a read are both waiting, they are
served in turn, so neither waits behind more than one access of the other
kind. The order between a write and a read that are outstanding together is
therefore free, and software must wait for the B response before it reads
what it wrote. A holder is freed at the ``axi_clk`` edge at which its access
passes to the core, which waits until the previous access is answered and
the previous response of the same kind has been taken.

SLVERR is returned, with nothing written and ``rdata`` 0, for:

* an address that the map does not list;
* a write whose ``wstrb`` is not 4'b1111;
* a write to a read-only register (``ID``, ``REVISION``, ``PORT_STATE``,
  ``PENDING``, ``NUM_GROUPS``, ``SELECTOR``, ``WALK_COUNT``);
* a group access with g not below ``NUM_GROUPS``;
* a table access cancelled after 1,024 cycles;
* a table read that is uncorrectable in both copies;
* a transaction cut off by ``rst_n``.

``awprot`` and ``arprot`` are ignored.

Resets
------

Both resets are synchronous and active low, and each must be held for at
least 4 ``clk`` cycles (2 ``axi_clk`` cycles). No port accepts a transfer
while the logic behind it is in reset.

``rst_n`` alone:

* clears the lanes. Results of requests accepted before the reset are never
  returned after the first edge at which ``rst_n`` is sampled at 0, and
  ``rspN_valid`` stays 0 until requests accepted after the reset come out. A
  request presented in the first cycle with ``rst_n`` at 1 is accepted
  normally;
* returns every register to its reset value. The window is empty after it, so
  every lookup punts until software programs ``WIN_SIZE``;
* ends any walk and clears the port state and pending bits;
* cancels a table access in progress without committing it. The transaction
  that started it is answered with SLVERR. An access that committed, or was
  answered by the core, before the first ``clk`` edge at which ``rst_n`` is
  sampled at 0 is answered as without the reset;
* holds ``evt_ready`` at 0 during the reset and for the first cycle after it;
* holds the AXI ready outputs at 0 until the AXI side has seen ``rst_n``
  return to 1, that is for up to 2 ``clk`` cycles after it. Because the
  ready outputs are registers on ``axi_clk``, a transfer can still be taken
  at the ``axi_clk`` edge at which ``rst_n`` is first seen at 0. It is
  answered with SLVERR and has no effect, however long it waits for an
  earlier access or response. A transfer taken before that edge that has not
  yet passed to the core is either answered with SLVERR and has no effect,
  or carried out after the reset and answered normally.

``axi_rst_n`` alone:

* returns the AXI slave to idle. A response that has not been taken is
  dropped. Ready outputs are 0 during the reset;
* cancels a table access in progress. An access whose commit falls in the
  first ``clk`` cycle of the reset may still commit to both copies. Either
  way no answer is given, and a write is never left in one copy only;
* leaves lookups, walks, the tables and every register unchanged.

``hv_out`` follows ``hv_in`` through both resets.

Header vector
-------------

``hv_out`` in cycle n + 2 equals ``hv_in`` in cycle n, in every cycle. The
vector carries no valid and is not reset.

Revertive switchback (final revision)
-------------------------------------

The final revision adds a hold-off time for each port, in ``HOLDOFF[p]``
[7:0], counted in units of 64 x 2^s ``clk`` cycles, where s is
``HOLDOFF_UNIT`` [3:0] (0x0054, RW, reset 0). One unit therefore runs from 64
cycles (60 ns) to 2,097,152 cycles (1.98 ms), and a hold-off up to 255 units.
``REVISION`` reads 2. In the base revision 0x0054 is not in the map.

Timers and revert walks:

* An up event on a down port starts the port's hold-off timer. When the
  timer expires, a revert walk of the port is queued. If ``HOLDOFF[p]`` is 0
  the timer expires at once.
* A revert walk reads the port's list as a down walk does, with the same
  copy choice, retries and errors. For each group read whose valid bit is 1
  and whose primary port is the walked port, it sets the selector back to
  primary (0). Other groups on the list keep their selectors.
* A down event on the port cancels its timer and any revert of that port,
  whether queued, running or preempted. A revert sets no selector after the
  down event has taken effect in ``PORT_STATE``, and the down walk that the
  event starts sets the list's groups to backup again.
* The timers are served one port a cycle, in a turn of 64 cycles, and the
  wait for the port's turn comes before the revert's first group read. From
  that read on, the revert's reads are spaced as those of a down walk.

Order of walks:

* Down walks take priority. A down walk that becomes pending while a revert
  walk runs preempts it at the next group boundary, before the revert's next
  group read. The revert resumes at its saved group, with its count of
  reads, once no down walk is pending, so a port that keeps flapping
  elsewhere delays a revert but cannot cancel it. A preempted revert resumes
  before any other revert starts, so at most one revert is preempted at a
  time.
* Queued reverts are served round robin, after every pending down walk.
  After a revert of port p the next is the lowest queued revert above p, or
  the lowest queued revert if none is above. The first revert after
  ``rst_n`` is the lowest queued one. The walker chooses from the reverts
  queued by the cycle before its choice, so a revert queued just as the
  walker chooses may wait behind another port's.
* These edits restart a revert that runs or is preempted: a group commit
  whose old or new entry has the revert's port as its primary port, a group
  commit that changes the group's next link or last flag, whatever its
  primary port, a group commit whose old entry is uncorrectable, and a
  ``LIST_HEAD`` write of the revert's port. A restart queues the revert again
  and leaves it going: a running revert goes on with its next group and a
  preempted one keeps its saved group, so an edit holds back none of the
  groups that the revert still reaches. Once it ends, the queued pass walks
  the list from the head, in its turn with the other queued reverts. A list
  edited under a revert is therefore walked again in full after the edit,
  and edits that come more often than a revert lasts keep queueing passes
  but do not delay the groups' return to primary. A group commit that
  changes only other fields (next hops, backup port, valid or reserved bits)
  of a group whose old and new primary port is another port, and a
  ``LIST_HEAD`` write of another port, restart nothing.

Group commits and bit 8:

* While port p's timer runs, a group commit whose new primary port is p sets
  the selector to backup (1), as if the port were still down, but it does not
  set p's pending bit. The revert then returns the group to primary if the
  group is on p's list. The base revision's commit rule holds otherwise, so
  once p's timer has expired such a commit sets primary, also while the
  revert is queued or running.
* A ``HOLDOFF[p]`` write with bit 8 set ends port p's running timer when the
  write takes effect, before its B response, and so queues the revert. Bits
  [7:0] are written as by any ``HOLDOFF`` write. Bit 8 is not stored and
  reads 0. With no timer running, for example while the port is down, bit 8
  has no effect.

A group whose backup port fails while its primary port's timer runs stays on
its backup until the revert, or a ``HOLDOFF[p]`` write with bit 8 set, ends
the hold-off.

Timers and register accesses:

* With a unit of U cycles, the timer counts whole units, so a revert is
  queued between U x ``HOLDOFF[p]`` and U x (``HOLDOFF[p]`` + 1) + 80 cycles
  after the up event is accepted, never earlier. With ``HOLDOFF[p]`` at 0 it
  is queued within 80 cycles.
* A ``HOLDOFF_UNIT`` write while a timer runs can end that timer's current
  unit at any time from the write up to one new unit plus 64 cycles after
  it. Every later unit has the new length.
* An up event on a port that is already up does not restart its timer, and a
  ``HOLDOFF`` write does not change a timer that is already running. A read
  of ``HOLDOFF[p]`` returns the programmed time, not the running count.
* A ``HOLDOFF`` access waits for its port's turn, so it can take up to 64
  ``clk`` cycles longer than other register accesses. For an up event before
  the write's B response, the timer may take the old or the new value. The
  commit rule and ``WALK_STATUS.busy`` may then follow the old value while
  the timer takes the new one.
* A ``HOLDOFF`` or ``HOLDOFF_UNIT`` write that ``axi_rst_n`` cuts off is
  written in full or not at all, as other register writes are.
* ``rst_n`` clears every ``HOLDOFF[p]``, ``HOLDOFF_UNIT``, timer and revert.

Status registers:

* ``WALK_STATUS.busy`` covers revert walks that are queued, running or
  preempted, as well as down walks. A running timer alone does not set it.
  An up event on a port whose ``HOLDOFF[p]`` is 0 sets it within 2 cycles,
  because that revert is due at once.
* ``WALK_COUNT`` counts each pass of a revert walk once when it starts from
  the list head, including one that is later cancelled or ends with an error.
  The pass that a restart queues counts when it starts, and a resumed revert
  does not count again. A revert cancelled while it is queued is not
  counted.
* ``PENDING`` shows down walks only.
* A revert walk that meets a damaged list ends with an error in
  ``WALK_STATUS``, with its own port, as a down walk does.

The start and end of a revert are not seen at the ports. When its port's down
event comes as the revert is about to start, or a group commit or
``LIST_HEAD`` write that restarts it comes as the revert is about to start or
has just read its last group, whether the revert had already started or ended
is free, and with it whether ``WALK_COUNT`` counts one pass more.
