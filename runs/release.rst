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
