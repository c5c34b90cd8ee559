Reset answers, walk order and revert restarts
=============================================

Four faults in the RTL and one check weaker than its target, mended in both
revisions and laid out again in the frozen outline, pins and macro places.
No ECO script or metal-only change was used: both revisions were
synthesized and laid out anew by the same flow, and the spare groups stay
unused.

What changed
------------

* Kept answer (``d14bc8c``). The register file cleared ``cfg_ack`` on the
  first ``clk`` edge with ``rst_n`` at 0, before the AXI side had read it,
  and never acknowledged an access that the engine ended as ``rst_n`` came,
  so a write that had landed was answered SLVERR (label writes with the
  reset 8 or 9 cycles after the handshake, group high words at 12 or 13). A
  flop of its own now holds such an answer through the reset until the AXI
  side drops its request.
* Cancelled holders. A transfer taken at the ``axi_clk`` edge that first
  samples ``rst_n`` at 0 was carried out after the reset when it waited
  behind an engine access or an untaken response. A holder that is full
  while the core is seen in reset is now marked, and its transfer is
  answered SLVERR when it leaves.
* Round-robin walks. The walker took the lowest pending port at every start,
  so a port that failed again during its own walk held every higher pending
  port off (port 40 unwalked after 20 flaps of port 0). It now starts the
  lowest pending port above the last one walked, or the lowest if none is
  above.
* Revert restarts (final revision). Every group commit and list-head write
  restarted a running or preempted revert, so unrelated table maintenance
  held it off for as long as it lasted. Only a commit whose old or new
  primary port is the revert's, or whose old entry is uncorrectable, and a
  list-head write of its port restart it now. The engine reads the replaced
  entry of a group write in a read of its own, before the kept half.
* Floorplan check (``7d6daee``). The final revision's 54% is a ceiling as
  routed; the check passed up to 56% before.
* Benches (``a9cad4d``): ``tests/reset_answer`` and ``tests/walk_order``,
  with ``tests/faults`` putting each fault back into a copy of the sources.

Layout runs
-----------

Each row is both revisions laid out from synthesis. Utilization is the
routing stage's figure, which the floorplan check reads within 0.05 points
on the signed database; the 1.12 GHz figure is the speed grade
stage's worst setup at SS after its swaps, on the router's extraction, with
the ``rst_n`` to ``evt_ready`` path left out as that stage does. The first
row is release 1.4's final revision laid out again from ``e28d73a`` on this
machine.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Run
     - Final, synthesis (um2)
     - Final, routed
     - Final, 1.12 GHz
     - Base, routed
   * - Release 1.4 (``e28d73a``)
     - 4,063.8
     - 53.82%
     - +13.3 ps
     - --
   * - First cut: holder marks from ``rst_n``, 64-bit round-robin mask,
       kept answer in the access sequence's reset mux
     - 4,098.5
     - 54.80%
     - -15.4 ps
     - 49.24%
   * - Marks from the AXI side's registered ``rst_n``, restart compare on
       the registered commit port, and the clock tree stage's repair
       leaving the ``evt_ready`` path out
     - --
     - 54.28%
     - -13.7 ps
     - 49.15%
   * - Commit port from the staged low word, with and without that
       exception
     - 4,096.5
     - 54.17%, 54.14%
     - +12.1, +15.3 ps
     - 49.33%
   * - Round robin by rows, kept answer in a flop of its own
     - 4,094.3
     - 54.34%
     - +16.9 ps
     - 49.33%
   * - One mark for both write holders, final ``walk_port`` loaded only as
       a walk starts
     - 4,085.9
     - 54.32%
     - +12.4 ps
     - 49.34%
   * - Registered capture half in the final engine (``d14bc8c``, the record
       runs)
     - 4,090.1
     - 54.29%
     - +12.8 ps
     - 49.34%

The first cut missed 1.12 GHz on the crossing path from ``cfg_wdata`` through
the engine's data mux and the 64-way port state mux into the selector
words, behind a 114 ps hold buffer that hold repair had put on the
``cfg_wdata`` trunk for two short paths into ``staged_low`` and
``commit_late_port``. Release 1.4's layout had +91 ps on that path with no
such buffer. A group commit's port lies in the staged low word, so the
engine now takes it from there, and the label write's data no longer
reaches the selector inputs. The clock tree stage's exception moved the
repair of the ``evt_ready`` path to the routing stage (926 cells there
instead of 124) and saved nothing, so it was dropped.

In synthesis the first cut also put ``rst_n`` 9 gates deep into the register
file's access sequence (-59 ps at ideal clocks), which the kept answer's own
flop took out, and the round robin with a 64-bit mask and two 64-port
searches cost 7 um2 more than the search by rows.

Utilization
-----------

The final revision fills 54.31% of its rows on the signed database, over the
54% ceiling, and the floorplan check of ``make revert-signoff`` fails it::

   FAIL  utilization: 54.31% of 10627 um2 of rows (final routed band 52.0% to 54.0%),
         34061 cells, 33885 without spares, 176 spares of 13.1 um2

Against release 1.4 laid out again, the new logic adds 26.3 um2 in synthesis
and 20.0 um2 at placement (51.85% to 52.03%), and the stages after placement
added 242 um2 where release 1.4's added 210. Most of the difference is at the
clock tree stage, which added 632 cells against 295: its setup repair found
264 endpoints under the margin, the worst at -240 ps into the engine's
codeword registers on the estimate (53 and -109 ps in release 1.4), and its
hold repair put in 368 buffers against 291. The routing stage's slew repair
put 758 buffers on global routes, against 741. Across the five final layouts
as the RTL was trimmed the routed figure ran from 54.14% to 54.34%. Without
its 16 spare groups (13.1 um2) the final revision would still fill 54.19%. The
miss stands with its figure in ``signoff/pending``.

Sign-off
--------

``make signoff``, ``make signoff-1120``, ``make revert-signoff`` and ``make
revert-signoff-1120`` with ``--record`` on ``88f04ff``. Each gave SIGNOFF
PASS (29, 29, 30 and 30 checks), and every own check passed but the final
revision's floorplan check, at both grades. Release 1.4's record runs on
``391a3f0`` are the "before" columns.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - Base, 1.4
     - Base
     - Final, 1.4
     - Final
   * - Setup at SS, 1.06 GHz
     - +66.1 ps
     - +66.3 ps
     - +52.3 ps
     - +63.0 ps
   * - Setup at SS, 1.12 GHz
     - +23.7 ps
     - +20.4 ps
     - +27.1 ps
     - +13.0 ps
   * - Hold at SS, FF
     - +21.1, +2.9 ps
     - +30.8, +5.6 ps
     - +26.5, +2.1 ps
     - +36.1, +10.5 ps
   * - Port registers from the mean (SS)
     - 24.4 ps
     - 33.8 ps
     - 38.1 ps
     - 36.3 ps
   * - Power, 1.06 and 1.12 GHz
     - 128.8, 136.2 mW
     - 128.8, 136.1 mW
     - 131.0, 138.5 mW
     - 131.0, 138.4 mW
   * - Cells without spares
     - 31,206
     - 31,387
     - 33,261
     - 33,885
   * - Row utilization
     - 49.35%
     - 49.36%
     - 53.82%
     - 54.31%

Timing by class on the runs' netlists and parasitics (``make
timing-classes``), setup at SS at 1.12 GHz, gives the base's ``rst_n``
kinds as 41.1 ps (``evt_ready`` through path), 26.8 ps (macro write
strobes), 48.9 ps (clock gate enables) and 21.2 ps (register resets), and
the final revision's as 39.8, 58.0, 31.2 and 13.7 ps. The base keeps the
20 ps that release 1.4 gave every kind; the final revision's register resets
fall short of it, on ``rst_n`` into ``u_regs.label_uncorrectable_event[1]``,
which is also its worst path at 1.12 GHz (+13.0 ps at sign-off).

Sign-off's mutant draws were 29 of 30 and 19 of 20 in the base and 30 of 30
and 19 of 20 in the final revision, with the extra benches. The survivors
were ``last_row[4]`` stuck at 1 on one of the gates that take row 4 into the
round robin's search of the last port's row, and ``!answer_kept`` stuck at
1 in the answer flops' enable, the second in both revisions. ``cceb32a``
adds an ``answer_sweep`` run with a read of an uncorrectable entry, which
fails on a copy with the second mutant. It also added a pair of ports in row
4 to ``rewalk_order``, which failed on a copy that lets port 36 into that
search, but CI's draw on ``cceb32a`` put the mutant on another column and it
survived. ``7cb536c`` adds ``order_sweep``, which puts every port outside
column 0 behind a last port of another row: 32 of 32 copies that let one
such port into the search fail it. CI from a clean checkout of ``bd30f02``
passed 17 steps of 17, and its mutant draws, with these benches, caught 30 of
30 and 20 of 20 in both revisions.

Committed views: every one of the twelve runs of
``tests/liberty_check/all_views.sh`` passes, the least margins being the
final revision's FF output hold on ``rsp*`` (1.55 ps) and its SS setup on
``rst_n`` at 1.12 GHz (1.43 ps).
