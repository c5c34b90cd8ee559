Speed grade 1.12 GHz for release 1.2
====================================

Release 1.2 adds a faster grade of both revisions, ``clk`` at 893 ps and
``axi_clk`` at 1,786 ps, with the port budgets at the specification's share of
each period. Each revision keeps one layout, which is signed off at 1.06 GHz
(``lfib``, ``lfib_revert``) and at 1.12 GHz (``lfib_1120``,
``lfib_revert_1120``) on the same GDS. The flow still closes each layout at
943 ps, and a speed grade stage after the ECO stage checks and closes it at
893 ps by threshold swaps alone. Both revisions meet both grades, the final
revision at 53.77% of its rows as routed.

Starting point
--------------

The released layouts of ``8c30c16`` were timed by sign-off at 893 ps (``signoff
run signoff/lfib_1120.toml --only timing`` and the same for
``lfib_revert_1120``). The base passed every timing check, its worst setup
slack +7.5 ps on an ``axi_clk`` to ``clk`` crossing. The final revision missed
setup by 2.3 ps on one endpoint of the walker loop:

.. code-block:: text

   FAIL  slack        35 of 36 items passed, 394 s
           fail setup/func/SS: -0.002296 ns (at least 0),
           u_core.u_walker.raw_entry[23]$_DFFE_PP_/QN to
           u_core.u_walker.state[0]$_SDFFE_PP0P_/D; 1 of 17934 endpoints miss

Sign-off's window for port registers narrowed from 47.15 to 44.65 ps and both
layouts stayed inside it (39.6 ps in the base, on ``hv_stage2.q[0]``, and
33.7 ps in the final revision). The worst path of each class came from
``make timing-classes`` on the netlists and parasitics of those runs, and is
in the tables below.

Causes and fixes
----------------

* Router flags between macro backs (design review M1). Each macro column was
  placed on a site, which left backs 20 to 28 nm apart, and the router's
  check flagged their wide M4 obstructions 6 times. A gap under 72 nm is now
  widened by whole sites, to 74 to 82 nm, and the router's last check counts
  0 in both revisions. The rows lose 37 um2 to the wider gaps (10,627 um2).
  The macros moved by one to four sites, so both layouts were placed and
  routed again, and the final revision could not be closed from its released
  routed database as the plan first intended.
* Pins. Spread again over the moved macros, 2,038 of the ``hv_in`` and
  ``hv_out`` pins came out one track away, since the spread also kept clear
  of the power grid's fill shapes between vias, which move with the macros.
  The floorplan now places every pin from the committed pin list. The list
  itself gave four AXI and response pins (``s_axi_awaddr[2]``,
  ``s_axi_awaddr[13]``, ``s_axi_wdata[3]``, ``rsp1_label[11]``) 48 nm from
  where they stood, because the first floorplan wrote the place that it
  asked for, not the one the pin took. It now writes the placed pins, and the
  LEF is unchanged since release 1.0.
* Scan enable tree. On a first re-placed layout, with the macro backs
  abutted (below), the final revision filled 54.02% of its rows at the
  routing stage, against 53.79% in release 1.1,
  and its ``scan_en`` tree had grown from 552 to 764 cells. The
  timing-driven placer builds that tree, 16 to 19 levels of small buffers and
  inverters, which the routing stage then sizes up. The flow now takes it
  out after global placement and builds its own: leaf buffers (``BUFx8``) on
  groups of up to 64 flip-flops cut across the longer side of their spread,
  then ``BUFx12f`` over up to 16 of them, and one root by the pin, 121 cells
  in the base and 148 in the final revision. At the routing stage the final
  revision's cells then took 5,709 um2 against 5,770 um2 before, 53.72% of
  the narrower rows, and 53.77% after the ECO stage.
* Walker loop, lookup and crossings. The re-placed layouts gave the walker
  loop 30 to 33 ps more setup slack than the released ones, the lookup 19 to
  38 ps and the base's crossings 64 ps, at both grades. No single change
  explains it: the placement differs from the first global placement on,
  since the macro columns and the scan enable tree changed, and the flow's
  targets at 943 ps did not.
* Speed grade stage. It reads the ECO stage's routed database and the
  functional constraints at 893 ps, and takes faster flavours of the same
  footprint on the paths under 12 ps of setup on the router's extraction.
  It stops if a cell is added, removed, moved or resized, and takes back a
  swap that lowers a hold end. Run first on the released final revision, 13
  swaps took the router's worst slack at 893 ps from -12.0 to +13.7 ps with
  hold unchanged. On the new layouts the router read +14.9 ps (base) and
  +11.8 ps (final) before the stage, so it made no setup swap in the base
  and one, towards a slower flavour, in the final revision.
* Header vector columns (design review S1). The stage measures every column
  register against the mean on the extracted wires, at SS and FF, and gives
  a buffer of the branch over the latest east or earliest west register a
  faster or slower flavour until both are within 42 ps, from the chain's
  stages down. The final revision's earliest west register stood at -42.2 ps,
  and the first chain stage of the west branch went from LVT to RVT, which
  moved the column 8 ps later, to -34.4 ps. The base needed no swap (-28.9
  and +29.6 ps). Sign-off's port register window, 44.65 ps at 1.12 GHz, then
  read 33.5 ps in the base and 35.9 ps in the final revision, both on the
  latest east register at SS, and the west columns' hold at FF stayed
  positive (class header vector in the tables).
* ``rst_n`` to ``evt_ready`` (design review S3). The ECO stage sets a setup
  false path on it in its own session, and the speed grade stage a false path,
  so their repair, hold guard and worst slacks leave it out. Timed on
  sign-off's parasitics it is the worst reset path at 1.06 GHz in both
  revisions (+62.8 ps in the base, +65.3 ps in the final revision), and it
  keeps +37.6 and +40.1 ps at 1.12 GHz. The router's hold reading of the
  path, below its hold margin where sign-off's stands well above zero,
  stopped the stage's first column swap on its hold guard, so the stage
  leaves it out of that guard too.
* ECO delay cells. The ECO stage times the 1.06 GHz grade, and it now puts a
  delay cell within the hold margin only where the setup slack less the 50 ps
  of the shorter period keeps its 130 ps reserve. On the router's extraction
  the least setup slack at 893 ps through any delay cell is 61.1 ps in the
  base and 134.3 ps in the final revision.

Before and after
----------------

Setup is the worst slack at SS in ``func``, hold the worst at FF. The rows of
each class are the worst path whose endpoint or start falls in it, from
``make timing-classes`` (OpenSTA on sign-off's netlist and parasitics).
Before is release 1.1 (``8c30c16``), after is ``4bfbb93``.

.. list-table:: Base, worst slack by class (ps), before and after
   :header-rows: 1
   :widths: 34 22 22 22

   * - Class
     - Setup, 1.06 GHz
     - Setup, 1.12 GHz
     - Hold at FF
   * - Walker loop
     - +62.6, +95.7
     - +12.6, +45.7
     - +16.4, +16.3
   * - Lookup, selector and bank muxes
     - +76.8, +114.5
     - +26.8, +64.5
     - +11.8, +11.5
   * - Macro outputs
     - +340.9, +300.3
     - +290.9, +250.3
     - +104.2, +106.8
   * - Port paths
     - +156.7, +147.9
     - +131.5, +122.7
     - +20.4, +12.2
   * - Header vector
     - +113.5, +125.3
     - +90.4, +102.2
     - +19.2, +14.9
   * - axi_clk and clk crossings
     - +57.5, +121.4
     - +7.5, +71.4
     - +7.3, +11.5
   * - Reset tree
     - +63.9, +62.8
     - +19.1, +19.5
     - +29.8, +31.0
   * - Scan inputs (SI, scan ports)
     - +137.5, +89.5
     - +112.3, +64.3
     - +11.0, +5.9
   * - Other
     - +109.0, +110.9
     - +59.0, +60.9
     - +12.6, +14.5
   * - SLVT share of cells
     - 4.99%, 4.48%
     -
     -
   * - Cells routed, taps and fill aside
     - 32,017, 31,226
     -
     -
   * - Rows filled as routed
     - 49.6%, 49.4%
     -
     -

.. list-table:: Final revision, worst slack by class (ps), before and after
   :header-rows: 1
   :widths: 34 22 22 22

   * - Class
     - Setup, 1.06 GHz
     - Setup, 1.12 GHz
     - Hold at FF
   * - Walker loop
     - +47.7, +77.9
     - -2.3, +27.9
     - +15.1, +13.2
   * - Lookup, selector and bank muxes
     - +88.3, +107.1
     - +38.3, +57.1
     - +12.8, +10.2
   * - Macro outputs
     - +350.7, +329.2
     - +300.7, +279.2
     - +95.0, +94.7
   * - Port paths
     - +166.7, +204.6
     - +141.5, +179.4
     - +10.5, +13.9
   * - Header vector
     - +110.8, +126.5
     - +87.7, +103.4
     - +26.6, +20.3
   * - axi_clk and clk crossings
     - +104.7, +80.0
     - +54.7, +30.0
     - +9.4, +16.6
   * - Reset tree
     - +53.1, +65.3
     - +23.2, +28.8
     - +27.9, +28.4
   * - Scan inputs (SI, scan ports)
     - +101.9, +185.2
     - +76.7, +160.0
     - +10.3, +6.1
   * - Other
     - +94.1, +110.3
     - +44.1, +60.3
     - +14.0, +12.9
   * - SLVT share of cells
     - 3.57%, 3.82%
     -
     -
   * - Cells routed, taps and fill aside
     - 33,770, 33,295
     -
     -
   * - Rows filled as routed
     - 53.8%, 53.8%
     -
     -

Report excerpts
---------------

The runs with ``--record`` on the layouts of ``4bfbb93``; ``make
revert-signoff-1120`` ran on ``be396cf``, whose changes are in the sign-off
configuration only.

.. code-block:: text

   signoff run signoff/lfib.toml -j 8 --record --out build/signoff/run
   PASS  slack        36 of 36 items passed
         setup/func/SS 0.068529 ns, rst_n to u_core.u_selector.g_word[31].g_used.u_gate.u_icg/ENA
         hold/func/FF 0.00585 ns, u_core.u_lane0.rsp_op[0]$_SDFF_PP0_/QN to u_hv_stage1.q[8]$_DFF_P_/SI
   PASS  clocks       port_skew/func/SS/clk 0.033454 ns (at most 0.04715)
   SIGNOFF PASS lfib: 29 passed; not applicable: frozen, antenna, levels, faults, record

   signoff run signoff/lfib_1120.toml -j 8 --record --out build/signoff_1120/run
   PASS  slack        setup/func/SS 0.018529 ns, rst_n to u_core.u_selector.g_word[31].g_used.u_gate.u_icg/ENA
   PASS  clocks       port_skew/func/SS/clk 0.033454 ns (at most 0.04465)
   FAIL  power        fail period/clk: the workload test=workload runs clk at 0.944 ns,
                      and the mode func signs it off at 0.893 ns
   SIGNOFF FAIL lfib_1120 (not signed off): 27 passed; failed: power, ir

   signoff run signoff/lfib_1120.toml -D build=build --record --only bench,power,ir -j 4
   PASS  power        total 154.2 mW on the run test=workload +period_ns=0.893, mode func, corner SS
   PASS  ir           drop/VDD 0.96714 %, drop/VSS 1.6033 % (at most 3)

   signoff run signoff/lfib_revert.toml -j 8 -D build=build --record --out build/revert/layout/signoff/run
   PASS  slack        setup/func/SS 0.07788 ns, u_core.u_walker.raw_entry[9]$_DFFE_PP_/QN to
                      u_core.u_walker.state[1]$_SDFFE_PP0P_/D
   PASS  frozen       4 of 4 items passed
   SIGNOFF PASS lfib_revert: 30 passed; not applicable: antenna, levels, faults, record

   signoff run signoff/lfib_revert_1120.toml -j 8 -D build=build --record --out build/revert/layout/signoff_1120/run
   PASS  slack        setup/func/SS 0.02788 ns, u_core.u_walker.raw_entry[9]$_DFFE_PP_/QN to
                      u_core.u_walker.state[1]$_SDFFE_PP0P_/D
   PASS  clocks       port_skew/func/SS/clk 0.035884 ns (at most 0.04465)
   PASS  power        157.1 mW;  ir 0.97095 % VDD, 1.6059 % VSS
   SIGNOFF PASS lfib_revert_1120: 30 passed; not applicable: antenna, levels, faults, record

The base's first run at 1.12 GHz failed power and IR drop because its bench
ran the workload at 943 ps. Sign-off reads the clocks' periods from the
design description, so each grade now has its own, written by ``make
signoff-1120`` from ``design.json``, whose workload run applies 893 ps. The
base's bench, power and IR drop checks were then run again with ``--record``
and passed. The final revision's run at 1.12 GHz came after the change and
passed whole.

The speed grade stage's summary of the final revision:

.. code-block:: text

   threshold_swaps          2 (L>R, SL>R)
   column_swaps_west        1 hv_clock_west_stage1 BUFx12f_ASAP7_75t_L>BUFx12f_ASAP7_75t_R
   hv_column_window_ps      west earliest -34.4 at ss, east latest 29.5 at ss, window 42.0
   worst_setup_slack_ss_ps  11.8 before, 13.0 after (1.12 GHz, rst_n to evt_ready left out)
   eco_delay_cells          50, least setup slack through them 134.3 ps

Pictures
--------

``layout_route.png`` is the routed base and ``layout_final_revision.png`` the
routed final revision of ``f79b759``.

What failed or went unchecked
-----------------------------

* Macro backs abutted exactly. Moving the second of each back-to-back pair
  onto its neighbour left five macros off the site grid, which the floorplan
  check fails. The backs are widened instead.
* The clock tree stage trimming the east column on its latest register
  against 42 ps on global routes. In the final revision it took off a stage
  at 42.6 ps and the latest register fell to 23.6 ps, which would cost hold
  cells on ``hv_out``. The stage's trim on the column mean was kept, and the
  window is held in the speed grade stage on extracted wires.
* The speed grade stage's first run on a new layout stopped on its own check:
  the swap repair took a hold delay cell (``HB4xp67``) to a buffer of the
  same footprint. Delay cells are now kept from the swaps.
* The first scan enable trees. Halving the pins gave 273 buffers in the final
  revision, setup repair at placement took some of them out and left one
  buffer driving 140 pins, and marking the buffers as fixed before the tree
  was complete stopped the script. The placer's tree also held a clock
  inverter (``CKINVDCx16``), which the script's check rejected until it was
  counted with the inverters.
* The timing model at 1.12 GHz was written once for the base at SS and
  compared with the 1.06 GHz one: it differs only in its header line, so one
  set of timing models serves both grades. The TT and FF models were not
  compared.
* The column trim by leaf buffers. Five west leaves of the final revision
  went from LVT to RVT and moved its earliest west register by 0.5 ps, and
  the stage passed on a mean taken before the swaps. The trim now starts at
  the chain's stages and takes the mean again after each swap. Starting at
  the root instead moved the column by 12 ps, and the stage's hold guard then
  stopped on the router's reading of ``rst_n`` to ``evt_ready``, which the
  stage now leaves out of that guard.
* The first sign-off run of the base at 1.12 GHz, as described above. A
  design description with a thirteenth bench run for the grade's workload
  failed the design check (at most 12 runs), so the grade's description runs
  the workload itself at 893 ps.
* The class figures come from OpenSTA, not from sign-off. On the walker loop
  at 893 ps they equal sign-off's, and on the worst hold path at FF they are
  within 1.1 ps of it.
* CI times the committed views with the 1.06 GHz budgets only. A copy of that
  check with the 1.12 GHz periods and budgets passed on all six views once,
  and is not part of the project.
