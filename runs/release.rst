Release 1.4
===========

Release 1.4 is commit ``e28d73a``. It gives every kind of ``rst_n`` endpoint
at least 20 ps of setup at SS at 1.12 GHz in both revisions, adds spare cell
groups to both layouts, and makes the view check fail on a negative slack
(runs, reset margin and spare cells for release 1.4). The repository was
cloned afresh at that commit under the project's parent folder, with an empty
``build/``, and the steps below were run on 2026-12-22, on a machine of 15
cores. The final revision's layout was built with ``make revert-views`` beside
the first sign-off run, and each sign-off run then ran alone. Every step ended
with exit 0. All four sign-off runs used ``--release``, under which nothing may
stay open, and each compared its figures with ``runs/signoff.csv`` (record),
the locked files with their reference (lock) and the committed views with the
ones just built (rebuilt).

.. list-table::
   :header-rows: 1
   :widths: 46 14 40

   * - Command
     - Wall time
     - Result
   * - ``make signoff SIGNOFF_FLAGS=--release``
     - 13 min 58 s
     - own checks 6 passed, 0 failed; SIGNOFF PASS, 30 checks
   * - ``make revert-views``, beside the step above
     - 2 min 56 s
     - the final revision's synthesis, layout and views
   * - ``make signoff-1120 SIGNOFF_FLAGS=--release``
     - 11 min 29 s
     - own checks 6 passed, 0 failed; SIGNOFF PASS, 30 checks
   * - ``make revert-signoff SIGNOFF_FLAGS=--release``
     - 13 min 46 s
     - own checks 6 passed, 0 failed; SIGNOFF PASS, 31 checks
   * - ``make revert-signoff-1120 SIGNOFF_FLAGS=--release``
     - 14 min 47 s
     - own checks 6 passed, 0 failed; SIGNOFF PASS, 31 checks
   * - ``make timing-classes``, on the base's runs beside the third step,
       and on the final revision's after the last
     - about 2 min each
     - the four kinds of ``rst_n`` endpoint, as in the record runs

The first step includes synthesis and the base's layout from the floorplan to
GDS. CI (``.ci/run``) passed 16 steps of 16 in 8 min from another
clean clone, of ``8b5a582``, beside these runs. That commit adds the counter
bench (``tests/error_count``) and lists it in the sign-off configurations as
an extra bench, which a release run does not count, and changes no source,
constraint or layout script.

Verdicts
--------

.. code-block:: text

   signoff run signoff/lfib.toml -j 8 --release --out build/signoff/run
   PASS  lock         3 of 3 items passed
   PASS  rebuilt      9 of 9 items passed
   PASS  goals        6 of 6 items passed
   PASS  record       22 of 22 items passed
   SIGNOFF PASS lfib: 30 passed; not applicable: frozen, antenna, levels, faults

   signoff run signoff/lfib_1120.toml -j 8 -D build=build --release --out build/signoff_1120/run
   PASS  lock         3 of 3 items passed
   PASS  rebuilt      9 of 9 items passed
   PASS  goals        6 of 6 items passed
   PASS  record       22 of 22 items passed
   SIGNOFF PASS lfib_1120: 30 passed; not applicable: frozen, antenna, levels, faults

   signoff run signoff/lfib_revert.toml -j 8 -D build=build --release --out build/revert/layout/signoff/run
   PASS  lock         3 of 3 items passed
   PASS  rebuilt      9 of 9 items passed
   PASS  frozen       4 of 4 items passed
   PASS  goals        7 of 7 items passed
   PASS  record       24 of 24 items passed
   SIGNOFF PASS lfib_revert: 31 passed; not applicable: antenna, levels, faults

.. code-block:: text

   signoff run signoff/lfib_revert_1120.toml -j 8 -D build=build --release --out build/revert/layout/signoff_1120/run
   PASS  lock         3 of 3 items passed
   PASS  rebuilt      9 of 9 items passed
   PASS  frozen       4 of 4 items passed
   PASS  goals        7 of 7 items passed
   PASS  record       24 of 24 items passed
   SIGNOFF PASS lfib_revert_1120: 31 passed; not applicable: antenna, levels, faults

Antenna is not applicable because ASAP7 states no antenna rules, levels
because no macro is a hardened block of the project's own, and frozen for the
base, which freezes nothing. No fault cases are listed.

Own checks
----------

The project's own checks ran before each sign-off run, on the same layout at
both grades, and gave the same results at both.

.. code-block:: text

   base   PASS  utilization: 49.35% of 10627 um2 of rows (base routed target 50% +- 2), 31910 cells,
                31206 without spares, 704 spares of 52.3 um2
          PASS  spares: 64 groups of 11 cells, 704 in all, 52.3 um2, fixed and tied off
          scan_shift: 13277095 stage values checked against the chain list, 0 wrong
          scan_shift: PASS, 8 chains shift 1024 pattern bits each, every stage as listed
          reset_x: PASS, control outputs known and idle in 256 cycles after reset (from X, and seed 1)
          slvt_share: PASS, SLVT 2.69% of 31910 cells, limit 25%
          PASS  skew_clk: 49.6 ps over the tree's registers, limit 60 ps
          PASS  clock_offset: mean arrivals -16.6 ps apart, limit 20 ps either way
          PASS  macro_lead: every macro leads its registers by 50 ps or more
   final  PASS  utilization: 53.82% of 10627 um2 of rows (final routed target 54% +- 2), 33437 cells,
                33261 without spares, 176 spares of 13.1 um2
          PASS  spares: 16 groups of 11 cells, 176 in all, 13.1 um2, fixed and tied off
          scan_shift: 17637711 stage values checked against the chain list, 0 wrong
          scan_shift: PASS, 8 chains shift 1024 pattern bits each, every stage as listed
          reset_x: PASS, control outputs known and idle in 256 cycles after reset (from X, and seed 1)
          slvt_share: PASS, SLVT 3.34% of 33437 cells, limit 25%
          PASS  skew_clk: 35.9 ps over the tree's registers, limit 60 ps
          PASS  clock_offset: mean arrivals 0.9 ps apart, limit 20 ps either way
          PASS  macro_lead: every macro leads its registers by 50 ps or more

The figures of all four runs equal those of the record runs on ``391a3f0``:
the power over the traffic window is 128.8 and 136.2 mW in the base at 1.06
and 1.12 GHz, and 131.0 and 138.5 mW in the final revision, against goals of
136.8, 144.5, 138.8 and 146.7 mW. The worst setup slack is +66.1 and +23.7 ps
in the base and +52.3 and +27.1 ps in the final revision, and the worst hold
slack +2.9 and +2.1 ps at FF.

The timing by class on the release runs' netlists and parasitics gives the
same four kinds of ``rst_n`` endpoint at SS at 1.12 GHz as the record runs:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Revision
     - Through path
     - Write strobes
     - Clock gate enables
     - Register resets
   * - Base
     - 40.9 ps
     - 82.8 ps
     - 32.7 ps
     - 39.0 ps
   * - Final
     - 27.1 ps
     - 76.4 ps
     - 64.5 ps
     - 53.4 ps

Sign-off's own listing at 1.12 GHz reads the endpoints inside the block 0.3
ps (base) to 1.4 ps (final) tighter than the timing by class, which times the
same netlist and parasitics in a session of its own, and the through path the
same: 40.9, 82.5, 32.4 and 38.7 ps in the base, and 27.1, 75.0, 63.1 and 52.0
ps in the final revision, in the order of the table.

Views
-----

Every committed view in ``views/base`` and ``views/final``, 18 files, is
byte for byte the one that the release run built, and ``git status`` showed
the clone's tree unchanged after all the steps. Both revisions' LEF and pin
order files are identical. The views that are not committed are:

.. list-table::
   :header-rows: 1
   :widths: 30 16 54

   * - File
     - Bytes
     - SHA-256
   * - base ``lfib.gds``
     - 63,245,708
     - ``a782fa19bc442a86de218661d7e31e170c46600c0ee00fd1bb0730e1edf676ec``
   * - base ``lfib.v``
     - 6,276,495
     - ``3fc1309deed2680cacb3e44aeef08e7aa0e22172938c9dbe7ade6757ff5a5fde``
   * - base ``lfib.spef``
     - 77,501,109
     - ``835905febec87f37bfbc4ca757dd510bc0a40153b4ab0894e1cb191d3626ad4b``
   * - final ``lfib.gds``
     - 62,887,672
     - ``f1667a29c81a7131d386bd6016592b5d9c87a672c369d3d4ff0e4a9531c48bce``
   * - final ``lfib.v``
     - 6,500,952
     - ``7abdf0830bf38ff482a060cc625b30d7c98f56ee923c17967a5bc8225fefac75``
   * - final ``lfib.spef``
     - 78,690,273
     - ``a8b8c9f1972bd6370a1ca0c8ff9b89cccd60aeffc9290a081cf55b744b801d1b``

No build of the record runs survives on this machine, so these checksums
could not be compared with theirs. A GDS file carries the time at which it was
written, so its checksum changes from one build to the next.

Not covered
-----------

* The netlists are build outputs only, as every netlist of the project is,
  and so are the GDS and SPEF.
* CI does not run the layout or any sign-off run, which took 54 minutes
  together here.
* The final revision's FF timing view still fails the view check on ``rsp*``
  output hold by 3.54 ps. The view check is the project's own and no part of
  the sign-off command, and CI times the SS views only (README, Open).


Release 1.3
===========

Release 1.3 is commit ``2f6e417``. It adds a clock gate to each table macro
and cuts the power over the traffic window by 15% at all four levels (runs,
power recovery for release 1.3). The repository was cloned afresh at that
commit under the project's parent folder, with an empty ``build/``, and the
steps below were run on 2026-12-22, on a machine of 15 cores. The final
revision's layout was built with ``make revert-views`` beside the first
sign-off run, and each sign-off run then ran alone. Every step ended with exit
0. All four sign-off runs used ``--release``, under which nothing may stay
open, and each compared its figures with ``runs/signoff.csv`` (record), the
locked files with their reference (lock) and the committed views with the
ones just built (rebuilt).

.. list-table::
   :header-rows: 1
   :widths: 46 14 40

   * - Command
     - Wall time
     - Result
   * - ``make signoff SIGNOFF_FLAGS=--release``
     - 34 min 27 s
     - own checks 6 passed, 0 failed; SIGNOFF PASS, 30 checks
   * - ``make revert-views``, beside the step above
     - 5 min 59 s
     - the final revision's synthesis, layout and views
   * - ``make signoff-1120 SIGNOFF_FLAGS=--release``
     - 23 min 18 s
     - own checks 6 passed, 0 failed; SIGNOFF PASS, 30 checks
   * - ``make revert-signoff SIGNOFF_FLAGS=--release``
     - 26 min 34 s
     - own checks 6 passed, 0 failed; SIGNOFF PASS, 31 checks
   * - ``make revert-signoff-1120 SIGNOFF_FLAGS=--release``
     - 21 min 56 s
     - own checks 6 passed, 0 failed; SIGNOFF PASS, 31 checks
   * - ``make views`` and ``make revert-views``
     - 5 s each
     - views already built by the steps above

The first step includes synthesis and the base's layout from the floorplan to
GDS. CI (``.ci/run``) passed from another clean clone of the same commit
beside these runs, 15 steps of 15 in 17 min.

Verdicts
--------

.. code-block:: text

   signoff run signoff/lfib.toml -j 8 --release --out build/signoff/run
   PASS  lock         3 of 3 items passed
   PASS  rebuilt      9 of 9 items passed
   PASS  goals        6 of 6 items passed
   PASS  record       22 of 22 items passed
   SIGNOFF PASS lfib: 30 passed; not applicable: frozen, antenna, levels, faults

   signoff run signoff/lfib_1120.toml -j 8 -D build=build --release --out build/signoff_1120/run
   PASS  lock         3 of 3 items passed
   PASS  rebuilt      9 of 9 items passed
   PASS  goals        6 of 6 items passed
   PASS  record       22 of 22 items passed
   SIGNOFF PASS lfib_1120: 30 passed; not applicable: frozen, antenna, levels, faults

   signoff run signoff/lfib_revert.toml -j 8 -D build=build --release --out build/revert/layout/signoff/run
   PASS  lock         3 of 3 items passed
   PASS  rebuilt      9 of 9 items passed
   PASS  frozen       4 of 4 items passed
   PASS  goals        7 of 7 items passed
   PASS  record       24 of 24 items passed
   SIGNOFF PASS lfib_revert: 31 passed; not applicable: antenna, levels, faults

.. code-block:: text

   signoff run signoff/lfib_revert_1120.toml -j 8 -D build=build --release --out build/revert/layout/signoff_1120/run
   PASS  lock         3 of 3 items passed
   PASS  rebuilt      9 of 9 items passed
   PASS  frozen       4 of 4 items passed
   PASS  goals        7 of 7 items passed
   PASS  record       24 of 24 items passed
   SIGNOFF PASS lfib_revert_1120: 31 passed; not applicable: antenna, levels, faults

Antenna is not applicable because ASAP7 states no antenna rules, levels
because no macro is a hardened block of the project's own, and frozen for the
base, which freezes nothing. No fault cases are listed.

Own checks
----------

The project's own checks ran before each sign-off run, on the same layout at
both grades, and gave the same results at both.

.. code-block:: text

   base   PASS  utilization: 49.2% of 10627 um2 of rows (base routed target 50% +- 2)
          scan_shift: 13277095 stage values checked against the chain list, 0 wrong
          scan_shift: PASS, 8 chains shift 1024 pattern bits each, every stage as listed
          reset_x: PASS, control outputs known and idle in 256 cycles after reset (from X, and seed 1)
          slvt_share: PASS, SLVT 3.19% of 31263 cells, limit 25%
          PASS  skew_clk: 35.4 ps over the tree's registers, limit 60 ps
          PASS  clock_offset: mean arrivals -3.2 ps apart, limit 20 ps either way
          PASS  macro_lead: every macro leads its registers by 50 ps or more
   final  PASS  utilization: 53.8% of 10627 um2 of rows (final routed target 54% +- 2)
          scan_shift: 17637711 stage values checked against the chain list, 0 wrong
          scan_shift: PASS, 8 chains shift 1024 pattern bits each, every stage as listed
          reset_x: PASS, control outputs known and idle in 256 cycles after reset (from X, and seed 1)
          slvt_share: PASS, SLVT 3.04% of 33431 cells, limit 25%
          PASS  skew_clk: 37.1 ps over the tree's registers, limit 60 ps
          PASS  clock_offset: mean arrivals -12.4 ps apart, limit 20 ps either way
          PASS  macro_lead: every macro leads its registers by 50 ps or more

The figures of all four runs equal those of the record runs on ``448c6b8``:
the power over the traffic window is 129.2 and 136.5 mW in the base at 1.06
and 1.12 GHz, and 131.0 and 138.5 mW in the final revision, against goals of
136.8, 144.5, 138.8 and 146.7 mW. The worst setup slack is +52.6 and +2.6 ps
in the base and +54.5 and +23.0 ps in the final revision, and the worst hold
slack +7.6 and +4.6 ps at FF.

Views
-----

Every committed view in ``views/base`` and ``views/final``, 18 files, is
byte for byte the one that the release run built. Both revisions' LEF and pin
order files are identical. The views that are not committed are:

.. list-table::
   :header-rows: 1
   :widths: 30 16 54

   * - File
     - Bytes
     - SHA-256
   * - base ``lfib.gds``
     - 61,295,774
     - ``1d29c441e2e6f47f873249682b5735b04e6fdf83902cd20ff4218aa722fd1e67``
   * - base ``lfib.v``
     - 6,281,633
     - ``03f0e8592f88300360a7d0e60e6dcdf40d5210b76343ed504704de03125b13f5``
   * - base ``lfib.spef``
     - 76,903,662
     - ``1cf6b1d2a10fa0930f1ae653e46aefc01af0219835066c44980064e7a4170a0b``
   * - final ``lfib.gds``
     - 62,744,402
     - ``cf0892ce33051d9fc2c13b24c979fee6bf885d02de8ac6db9ac1d91bb8ea7859``
   * - final ``lfib.v``
     - 6,501,803
     - ``2bc2f16bb5adb08e0f60960a26a225ea495a55d2eeb5e7968627f697594ccd86``
   * - final ``lfib.spef``
     - 78,836,447
     - ``9f4d94c19434e7f3fd217364c87e53fdfeba207ef4dc46f96b1cce82f60838f0``

The netlists and parasitics equal those of the record runs' builds. A GDS file
carries the time at which it was written, so its checksum changes from one
build to the next. With the date fields of its library and structure records
zeroed, each GDS equals the one that the record runs' build wrote.

Not covered
-----------

* The netlists are build outputs only, as every netlist of the project is,
  and so are the GDS and SPEF.
* CI does not run the layout or any sign-off run, which take about two hours
  together on this machine.


Release 1.2
===========

Release 1.2 is commit ``0b8981a``. It adds the 1.12 GHz grade, with one
layout of each revision for both grades (runs, speed grade 1.12 GHz for
release 1.2). The repository was
cloned afresh at that commit under the project's parent folder, with an empty
``build/``, and the steps below were run on 2026-12-21, on a machine of 15
cores. The final revision's layout was built with ``make revert-views`` beside
the first sign-off run, and each sign-off run then ran alone. Every step ended
with exit 0. All four sign-off runs used ``--release``, under which nothing may
stay open, and each compared its figures with ``runs/signoff.csv`` (record),
the locked files with their reference (lock) and the committed views with the
ones just built (rebuilt).

.. list-table::
   :header-rows: 1
   :widths: 46 14 40

   * - Command
     - Wall time
     - Result
   * - ``make signoff SIGNOFF_FLAGS=--release``
     - 31 min 7 s
     - own checks 6 passed, 0 failed; SIGNOFF PASS, 30 checks
   * - ``make revert-views``, beside the step above
     - 8 min 48 s
     - the final revision's synthesis, layout and views
   * - ``make signoff-1120 SIGNOFF_FLAGS=--release``
     - 23 min 3 s
     - own checks 6 passed, 0 failed; SIGNOFF PASS, 30 checks
   * - ``make revert-signoff SIGNOFF_FLAGS=--release``
     - 27 min 31 s
     - own checks 6 passed, 0 failed; SIGNOFF PASS, 31 checks
   * - ``make revert-signoff-1120 SIGNOFF_FLAGS=--release``
     - 25 min 49 s
     - own checks 6 passed, 0 failed; SIGNOFF PASS, 31 checks
   * - ``make views`` and ``make revert-views``
     - 5 s each
     - views already built by the steps above

The first step includes synthesis and the base's layout from the floorplan to
GDS.

Verdicts
--------

.. code-block:: text

   signoff run signoff/lfib.toml -j 8 --release --out build/signoff/run
   PASS  lock         3 of 3 items passed
   PASS  rebuilt      9 of 9 items passed
   PASS  goals        5 of 5 items passed
   PASS  record       22 of 22 items passed
   SIGNOFF PASS lfib: 30 passed; not applicable: frozen, antenna, levels, faults

   signoff run signoff/lfib_1120.toml -j 8 -D build=build --release --out build/signoff_1120/run
   PASS  lock         3 of 3 items passed
   PASS  rebuilt      9 of 9 items passed
   PASS  goals        5 of 5 items passed
   PASS  record       22 of 22 items passed
   SIGNOFF PASS lfib_1120: 30 passed; not applicable: frozen, antenna, levels, faults

   signoff run signoff/lfib_revert.toml -j 8 -D build=build --release --out build/revert/layout/signoff/run
   PASS  lock         3 of 3 items passed
   PASS  rebuilt      9 of 9 items passed
   PASS  frozen       4 of 4 items passed
   PASS  goals        6 of 6 items passed
   PASS  record       24 of 24 items passed
   SIGNOFF PASS lfib_revert: 31 passed; not applicable: antenna, levels, faults

.. code-block:: text

   signoff run signoff/lfib_revert_1120.toml -j 8 -D build=build --release --out build/revert/layout/signoff_1120/run
   PASS  lock         3 of 3 items passed
   PASS  rebuilt      9 of 9 items passed
   PASS  frozen       4 of 4 items passed
   PASS  goals        6 of 6 items passed
   PASS  record       24 of 24 items passed
   SIGNOFF PASS lfib_revert_1120: 31 passed; not applicable: antenna, levels, faults

Antenna is not applicable because ASAP7 states no antenna rules, levels
because no macro is a hardened block of the project's own, and frozen for the
base, which freezes nothing. No fault cases are listed.

Own checks
----------

The project's own checks ran before each sign-off run, on the same layout at
both grades, and gave the same results at both.

.. code-block:: text

   base   PASS  utilization: 49.4% of 10627 um2 of rows (base routed target 50% +- 2)
          scan_shift: 13277095 stage values checked against the chain list, 0 wrong
          scan_shift: PASS, 8 chains shift 1024 pattern bits each, every stage as listed
          reset_x: PASS, control outputs known and idle in 256 cycles after reset (from X, and seed 1)
          slvt_share: PASS, SLVT 4.48% of 31226 cells, limit 25%
          PASS  skew_clk: 47.6 ps over the tree's registers, limit 60 ps
          PASS  clock_offset: mean arrivals -3.4 ps apart, limit 20 ps either way
   final  PASS  utilization: 53.8% of 10627 um2 of rows (final routed target 54% +- 2)
          scan_shift: 17637711 stage values checked against the chain list, 0 wrong
          scan_shift: PASS, 8 chains shift 1024 pattern bits each, every stage as listed
          reset_x: PASS, control outputs known and idle in 256 cycles after reset (from X, and seed 1)
          slvt_share: PASS, SLVT 3.82% of 33295 cells, limit 25%
          PASS  skew_clk: 48.1 ps over the tree's registers, limit 60 ps
          PASS  clock_offset: mean arrivals -12.5 ps apart, limit 20 ps either way

The figures of all four runs equal those of the record runs (runs, speed
grade 1.12 GHz for release 1.2): the worst setup slack is +62.8 and +18.5 ps
in the base at 1.06 and 1.12 GHz, and +65.3 and +27.9 ps in the final
revision, and the worst hold slack +5.9 and +7.2 ps at FF.

Views
-----

Every committed view in ``views/base`` and ``views/final``, 18 files, is
byte for byte the one that the release run built. Both revisions' LEF and pin
order files are identical. The views that are not committed are:

.. list-table::
   :header-rows: 1
   :widths: 30 16 54

   * - File
     - Bytes
     - SHA-256
   * - base ``lfib.gds``
     - 63,027,150
     - ``19a8f63b3c7083dfa268d35021b3495927829ed1360384b70b0a8616cb504c61``
   * - base ``lfib.v``
     - 6,290,062
     - ``91de361a0401c2e08a4202cbe0db14e1f52ede5783593b419c737e707d055c67``
   * - base ``lfib.spef``
     - 78,021,469
     - ``df0b91144153199abbf91ff4423ba2b9bb24b9b02a42f389979293f34ad5ed01``
   * - final ``lfib.gds``
     - 63,151,550
     - ``e150c0196fc5158c078bc52d15cd1bf2d568816d50d6e1976f038c89fcf5d6f7``
   * - final ``lfib.v``
     - 6,512,414
     - ``a884f693a894fc784c70845bd9df5a8003a146aa49d0800c7615ae0324a76e07``
   * - final ``lfib.spef``
     - 78,899,560
     - ``18e3d4070030832370baf8ece0f3964e3d3b5e7577463fab1de70c88741de38d``

The netlists and parasitics equal those of the record runs' builds. A GDS file
carries the time at which it was written, so its checksum changes from one
build to the next.

Not covered
-----------

* The netlists are build outputs only, as every netlist of the project is,
  and so are the GDS and SPEF.
* CI does not run the layout or any sign-off run, which take about two hours
  together on this machine.


Release 1.1
===========

Release 1.1 is commit ``8c30c16``. It carries the area recovery (runs, area
recovery for release 1.1). The repository was cloned afresh at that commit,
with an empty ``build/``, and the four steps below were run in sequence on
2026-12-21, on a machine of 15 cores. Each step ended with exit 0. Both
sign-off runs used ``--release``, under which nothing may stay open, and both
compared their figures with ``runs/signoff.csv`` (record), the locked files
with their reference (lock) and the committed views with the ones just built
(rebuilt).

.. list-table::
   :header-rows: 1
   :widths: 46 14 40

   * - Command
     - Wall time
     - Result
   * - ``make signoff SIGNOFF_FLAGS=--release``
     - 36 min 40 s
     - own checks 6 passed, 0 failed; SIGNOFF PASS, 30 checks
   * - ``make revert-signoff SIGNOFF_FLAGS=--release``
     - 35 min 56 s
     - own checks 6 passed, 0 failed; SIGNOFF PASS, 31 checks
   * - ``make views``
     - 6 s
     - views already built by ``make signoff``
   * - ``make revert-views``
     - R6 s
     - views already built by ``make revert-signoff``

The first step includes synthesis and the layout from the floorplan to GDS,
and the second the final revision's patched copy, synthesis and layout.

Verdicts
--------

.. code-block:: text

   signoff run signoff/lfib.toml -j 8 --release --out build/signoff/run
   PASS  lock         3 of 3 items passed
   PASS  rebuilt      8 of 8 items passed
   PASS  goals        5 of 5 items passed
   PASS  record       22 of 22 items passed
   SIGNOFF PASS lfib: 30 passed; not applicable: frozen, antenna, levels, faults

   signoff run signoff/lfib_revert.toml -j 8 -D build=build --release --out build/revert/layout/signoff/run
   PASS  lock         3 of 3 items passed
   PASS  rebuilt      8 of 8 items passed
   PASS  frozen       4 of 4 items passed
   PASS  goals        6 of 6 items passed
   PASS  record       24 of 24 items passed
   SIGNOFF PASS lfib_revert: 31 passed; not applicable: antenna, levels, faults

Antenna is not applicable because ASAP7 states no antenna rules, and levels
because no macro is a hardened block of the project's own. No fault cases are
listed. A first clone of the same commit, in another folder, gave the base
SIGNOFF PASS with the lock check not applicable (29 checks), since the
sign-off command found no locked reference there. That run was stopped before
the final revision's and is not the release run.

Own checks
----------

.. code-block:: text

   base   PASS  utilization: 49.6% of 10664 um2 of rows (base routed target 50% +- 2)
          scan_shift: 13279004 stage values checked against the chain list, 0 wrong
          scan_shift: PASS, 8 chains shift 1024 pattern bits each, every stage as listed
          reset_x: PASS, control outputs known and idle in 256 cycles after reset (from X, and seed 1)
          slvt_share: PASS, SLVT 4.99% of 32017 cells, limit 25%
          PASS  skew_clk: 51.9 ps over the tree's registers, limit 60 ps
          PASS  clock_offset: mean arrivals 1.9 ps apart, limit 20 ps either way
   final  PASS  utilization: 53.8% of 10664 um2 of rows (final routed target 54% +- 2)
          scan_shift: 17637711 stage values checked against the chain list, 0 wrong
          scan_shift: PASS, 8 chains shift 1024 pattern bits each, every stage as listed
          reset_x: PASS, control outputs known and idle in 256 cycles after reset (from X, and seed 1)
          slvt_share: PASS, SLVT 3.57% of 33770 cells, limit 25%
          PASS  skew_clk: 33.5 ps over the tree's registers, limit 60 ps
          PASS  clock_offset: mean arrivals -9.7 ps apart, limit 20 ps either way

The figures of both runs equal those of ``make signoff`` and ``make
revert-signoff`` on ``76e3a94`` (runs, area recovery for release 1.1): the
worst setup slack is +57.5 and +47.7 ps, the worst hold slack +7.3 and
+9.4 ps at FF.

Views
-----

Every committed view in ``views/base`` and ``views/final`` is byte for byte
the one that the release run built. Both revisions' LEF and pin order files
are identical. The views that are not committed are:

.. list-table::
   :header-rows: 1
   :widths: 30 16 54

   * - File
     - Bytes
     - SHA-256
   * - base ``lfib.gds``
     - 62,085,978
     - ``3a3f3fd84b9f68f3b78d97f23542827f53ba1ffe2aec75070a2af880535ad3de``
   * - base ``lfib.v``
     - 6,247,756
     - ``ddf434265b55d3f46e54c63ff80fe7ec0e9beb97010754d884126201e4f48bb0``
   * - base ``lfib.spef``
     - 77,520,995
     - ``478e2b0837668be885826827194cbd2b5d5f12bd2b3e60830cab57ed42ec9bfc``
   * - final ``lfib.gds``
     - 62,289,954
     - ``39c8be1ec1bb1a888cb0582bf06a9704ed6616181f54447826ffc097cbcba52c``
   * - final ``lfib.v``
     - 6,435,981
     - ``2f92c79e6a5017e3c886cb7312ac4d0f5150c62d986b2493d7589d50bb4751b0``
   * - final ``lfib.spef``
     - 77,513,329
     - ``53bcff6211195057068b26086ed0f68495237dac764f001b30a996c43f546a7b``

The netlists and parasitics of the record runs on ``76e3a94`` had the same
sizes and checksums. A GDS file carries the time at which it was written, so
its checksum changes from one build to the next, while its size stayed the
same.

Not covered
-----------

* The netlists are build outputs only, as every netlist of the project is,
  and so are the GDS and SPEF.
* CI does not run the layout or either sign-off run, which take about an
  hour together on this machine.


Release 1.0
===========

Release 1.0 is commit ``c83cad2``. The repository was cloned afresh at that
commit, with an empty ``build/``, and the four steps below were run in
sequence on 2026-12-21, on a machine of 15 cores. Each step ended with
exit 0. Both sign-off runs used ``--release``, under which nothing may stay
open, and both compared their figures with ``runs/signoff.csv`` (record) and
the committed views with the ones just built (rebuilt).

.. list-table::
   :header-rows: 1
   :widths: 46 14 40

   * - Command
     - Wall time
     - Result
   * - ``make signoff SIGNOFF_FLAGS=--release``
     - 21 min 30 s
     - own checks 6 passed, 0 failed; SIGNOFF PASS, 30 checks
   * - ``make revert-signoff SIGNOFF_FLAGS=--release``
     - 22 min 36 s
     - own checks 6 passed, 0 failed; SIGNOFF PASS, 31 checks
   * - ``make views``
     - 2 s
     - views already built by ``make signoff``
   * - ``make revert-views``
     - 2 s
     - views already built by ``make revert-signoff``

The first step includes synthesis and the layout from the floorplan to GDS,
and the second the final revision's patched copy, synthesis and layout.

Verdicts
--------

.. code-block:: text

   signoff run signoff/lfib.toml -j 8 --release --out build/signoff/run
   PASS  rebuilt      8 of 8 items passed
   PASS  goals        5 of 5 items passed
   PASS  record       22 of 22 items passed
   SIGNOFF PASS lfib: 30 passed; not applicable: frozen, antenna, levels, faults

   signoff run signoff/lfib_revert.toml -j 8 -D build=build --release --out build/revert/layout/signoff/run
   PASS  rebuilt      8 of 8 items passed
   PASS  frozen       4 of 4 items passed
   PASS  goals        6 of 6 items passed
   PASS  record       24 of 24 items passed
   SIGNOFF PASS lfib_revert: 31 passed; not applicable: antenna, levels, faults

Antenna is not applicable because ASAP7 states no antenna rules, and levels
because no macro is a hardened block of the project's own. No fault cases are
listed.

Own checks
----------

.. code-block:: text

   base   PASS  utilization: 50.1% of 10664 um2 of rows (base target 50% +- 2)
          scan_shift: 13275186 stage values checked against the chain list, 0 wrong
          scan_shift: PASS, 8 chains shift 1024 pattern bits each, every stage as listed
          reset_x: PASS, control outputs known and idle in 256 cycles after reset (from X, and seed 1)
          slvt_share: PASS, SLVT 3.17% of 32806 cells, limit 25%
          PASS  skew_clk: 41.1 ps over the registers, limit 60 ps
          PASS  clock_offset: mean arrivals -8.2 ps apart, limit 20 ps either way
   final  PASS  utilization: 55.7% of 10664 um2 of rows (final target 54% +- 2)
          scan_shift: 17635618 stage values checked against the chain list, 0 wrong
          reset_x: PASS, control outputs known and idle in 256 cycles after reset (from X, and seed 1)
          slvt_share: PASS, SLVT 8.24% of 36153 cells, limit 25%
          PASS  skew_clk: 43.0 ps over the registers, limit 60 ps
          PASS  clock_offset: mean arrivals 1.2 ps apart, limit 20 ps either way

The figures of both runs equal those of ``make signoff`` on ``95795e5`` and
``make revert-signoff`` on ``06a88c0`` (runs, closure of both revisions): the
worst setup slack is +65.2 and +39.7 ps, the worst hold slack +7.7 and
+7.5 ps at FF.

Views
-----

Every committed view in ``views/base`` and ``views/final`` is byte for byte
the one that the release run built. Both revisions' LEF and pin order files
are identical. The views that are not committed are:

.. list-table::
   :header-rows: 1
   :widths: 30 16 54

   * - File
     - Bytes
     - SHA-256
   * - base ``lfib.gds``
     - 61,484,922
     - ``bbaaf2d87077802c72d59bf9330ccf22e0a0f12c71e5423b47671ad3ec9e5d64``
   * - base ``lfib.v``
     - 6,314,099
     - ``e9314df5c69698efe90207ac545cab2e977a8a19f0627bda5c86c395f31ceb11``
   * - base ``lfib.spef``
     - 71,712,023
     - ``d9266b5e82227b0fb4548e6124c7c20aa20d1d4d2275c5a2e6732d23a9fba87b``
   * - final ``lfib.gds``
     - 65,330,182
     - ``19b6253fb4ced4a2c3e786a86621aaa869403ae6132676ebdea49c0fabbf620b``
   * - final ``lfib.v``
     - 6,622,826
     - ``e00ee74433ebfcf332bc26093043c1a637eab2ceee99368c8158f5009d0e6f1e``
   * - final ``lfib.spef``
     - 78,762,377
     - ``e1aa22c1dd115b5cbe4f1ac5df5ad6e2a099005dbc0c4bb1764dcb6cbba03297``

The netlist of an earlier build of the same commit's layout had the same
checksum. A GDS file carries the time at which it was written, so its
checksum changes from one build to the next.

Not covered
-----------

* The netlists are build outputs only, as every netlist of the project is,
  and so are the GDS and SPEF.
* CI does not run the layout or either sign-off run, which take about 45
  minutes together.
