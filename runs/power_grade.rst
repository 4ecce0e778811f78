Power of the 1.35 GHz grade
===========================

The 1.35 GHz grade is the block on release 1.2's die with the core clocks at
740.7 and 1,481.5 ps. Its standard cells, which are every cell but the
register files, may draw at most 30% more workload power than those of
release 1.2, and at most 28% of the standard cells may be SLVT.

On the layout of release 2.0 the standard cells draw 21.32 mW against
18.01 mW in release 1.2, 18.4% more. Of the 3.31 mW added, 2.59 mW (78.3%)
is clock network. The SLVT share is 1.77% of the standard cells.

Method
------

``make power-groups`` splits the workload power of a final layout by group
(record "Power by group and clock gating"). The session now also writes the
footprint of each master in use. The script then adds up the standard cells by
threshold, taken from the suffix of the master (``_L``, ``_R``, ``_SL``), as
count, area, leakage and total power. Fill and tap cells are counted apart, as
in the sign-off's SLVT share, and draw no power. To give the leakage that the
threshold plan costs, the leakage of each LVT and SLVT cell is also scaled to
its RVT twin by the ratio of the two cells' leakage without a state condition
in the typical Liberty. For ``BUFx10`` that leakage is 61.3 nW as SLVT,
6.04 nW as LVT and 0.61 nW as RVT. ``POWER_LIMITS`` names the limits file
with the stated power of the register files (1.5 and 1.0 mW at 1.125 GHz, 1.8
and 1.2 mW at the grade).

``make power-compare`` reads the group and threshold tables of two results and
writes the increase by group and by threshold. It fails in these cases:

- the standard-cell increase is above ``POWER_INCREASE_LIMIT`` (30%)
- the SLVT share of the second layout is above 28%
- a table is missing, has another header, lacks a row or holds a line that
  cannot be parsed
- the groups or thresholds of a result do not add up to its totals
- the layout tool's total is more than 0.5% from the sign-off's

The clock network's share of the increase and the leakage are printed and not
judged.

Release 1.2 is taken with ``constraints/sapele_esm_high.sdc`` of today's
tree. In ``high`` at the 1.125 GHz grade, ``constraints/clocks.sdc`` issues
the same clock, uncertainty, propagation and derate commands as at commit
c0f0e27, with the same values.

Runs
----

Release 1.2 is the base layout of whole sign-off run 13 (commit c0f0e27),
with that run's TT SPEF, activity and report. The grade is the layout that
``make gds`` built at 8 threads in the working tree of commit 525c2c8, with
the outputs of the sign-off run that recorded its figures (``signoff run
signoff/sapele_esm_1350.toml --record``, SIGNOFF PASS, power 107.60 mW).
In both the layout tool's total equals the sign-off's to 0.01 mW.

.. code-block:: text

   make power-groups THREADS=4 POWER_DB=<run 13>/flow/final.odb SIGNOFF_OUT=<run 13>/signoff/sapele_esm \
       POWER_SDC=constraints/sapele_esm_high.sdc POWER_GROUPS_DIR=build/power-groups-1.2
   make power-groups THREADS=4 POWER_SPEF=build/signoff/sapele_esm_1350/parasitics/TT.spef \
       POWER_ACTIVITY=build/signoff/sapele_esm_1350/activity/activity.tcl \
       POWER_REPORT=build/signoff/sapele_esm_1350/report.json POWER_SDC=constraints/sapele_esm_1350_high.sdc \
       POWER_LIMITS=signoff/sapele_esm_1350.limits.toml POWER_GROUPS_DIR=build/power-groups-1350
   make power-compare POWER_BEFORE=build/power-groups-1.2 POWER_AFTER=build/power-groups-1350

Increase by group and threshold
-------------------------------

.. list-table:: Standard-cell power by group
   :header-rows: 1

   * - Group
     - Release 1.2, mW
     - 1.35 GHz, mW
     - Increase, mW
     - Increase, %
     - Points of Release 1.2's standard cells
     - Share of the increase, %
   * - Clock tree buffers and inverters
     - 5.95
     - 7.16
     - +1.21
     - 20.3
     - +6.7
     - 36.4
   * - Clock mux merge cells
     - 0.01
     - 0.01
     - +0.00
     - 19.1
     - +0.0
     - 0.0
   * - Clock gates
     - 0.11
     - 0.15
     - +0.04
     - 33.8
     - +0.2
     - 1.2
   * - Register clock pins
     - 7.83
     - 9.18
     - +1.35
     - 17.2
     - +7.5
     - 40.7
   * - **Clock network**
     - **13.90**
     - **16.50**
     - **+2.59**
     - **18.7**
     - **+14.4**
     - **78.3**
   * - Registers, other than the clock pin
     - 0.93
     - 1.12
     - +0.19
     - 20.6
     - +1.1
     - 5.8
   * - Hold cells
     - 0.12
     - 0.17
     - +0.05
     - 43.3
     - +0.3
     - 1.5
   * - Other logic
     - 3.06
     - 3.53
     - +0.48
     - 15.6
     - +2.6
     - 14.4
   * - Spare cells
     - 0.00
     - 0.00
     - +0.00
     - 3.4
     - +0.0
     - 0.0
   * - **Standard cells**
     - **18.01**
     - **21.32**
     - **+3.31**
     - **18.4**
     - **+18.4**
     - **100.0**
   * - Register files, Liberty
     - 58.56
     - 69.47
     - +10.91
     - 18.6
     - 
     - 
   * - Register files, stated power of the sign-off
     - 14.00
     - 16.80
     - +2.80
     - 20.0
     - 
     - 
   * - Total, sign-off
     - 90.57
     - 107.60
     - +17.02
     - 18.8
     - 
     - 

.. list-table:: Standard-cell power by threshold
   :header-rows: 1

   * - Threshold
     - Cells, % Release 1.2
     - Cells, % 1.35 GHz
     - Leakage, uW Release 1.2
     - Leakage, uW 1.35 GHz
     - Release 1.2, mW
     - 1.35 GHz, mW
     - Increase, mW
     - Share of the increase, %
   * - LVT
     - 4.7
     - 14.7
     - 2.1
     - 7.9
     - 0.52
     - 1.65
     - +1.13
     - 34.0
   * - RVT
     - 92.5
     - 83.6
     - 6.5
     - 6.1
     - 11.01
     - 12.24
     - +1.23
     - 37.1
   * - SLVT
     - 2.8
     - 1.8
     - 36.4
     - 30.6
     - 6.48
     - 7.43
     - +0.96
     - 28.9
   * - **Standard cells**
     - **100.0**
     - **100.0**
     - **45.0**
     - **44.6**
     - **18.01**
     - **21.32**
     - **+3.31**
     - **100.0**
   * - The same cells as RVT
     - 
     - 
     - 7.1
     - 7.2
     - 
     - 
     - 
     -

.. code-block:: text

   PASS standard cells: 18.01 to 21.32 mW, +18.4% (at most 30%)
   PASS SLVT share: 1.77% of 55,544 standard cells, 2.23% of their area (at most 28%)
   info clock network: 13.90 to 16.50 mW, 78.3% of the increase, not judged
   info leakage: 44.6 uW, 37.4 uW above the same cells as RVT, 0.21% of the standard cells' power, not judged

The core clock alone would raise the power by 20% (1.35 over 1.125) at
release 1.2's energy a cycle. The workload runs in 13% less time at the
grade, and the standard cells spend about the same energy in it, so the
increase is mostly the same work done faster. The clock network holds 77% of
release 1.2's standard-cell power, which is why it takes most of the
increase, against the 20% that the plan expected of it.

Thresholds of the grade
-----------------------

.. list-table:: Standard-cell power by threshold, layout tool
   :header-rows: 1

   * - Threshold
     - Cells
     - Cells, %
     - Area, um2
     - Area, %
     - Leakage, uW
     - Leakage as RVT, uW
     - mW
     - % of standard cells
   * - LVT
     - 8,139
     - 14.7
     - 879.9
     - 10.4
     - 7.9
     - 0.8
     - 1.65
     - 7.7
   * - RVT
     - 46,420
     - 83.6
     - 7,428.9
     - 87.4
     - 6.1
     - 6.1
     - 12.24
     - 57.4
   * - SLVT
     - 985
     - 1.8
     - 189.3
     - 2.2
     - 30.6
     - 0.3
     - 7.43
     - 34.9
   * - **Standard cells**
     - **55,544**
     - **100.0**
     - **8,498.1**
     - **100.0**
     - **44.6**
     - **7.2**
     - **21.32**
     - **100.0**
   * - Fill and tap cells, not counted
     - 353,108
     - 
     - 10,041.7
     - 
     - 0.0
     - 
     - 0.00
     -

Setup repair takes LVT and sizing first and SLVT only for what is left (record
The 1.35 GHz grade, Threshold plan). The thresholds cost 37.4 uW of leakage
at the typical corner over the same cells as RVT, 0.21% of the standard
cells' workload power. Release 1.2 paid 37.9 uW in the same way.

A first layout of the grade, before the RTL change and with one repair pass
over all thresholds (commit 180c7bc, sign-off run so-1350-a), drew 21.05 mW
(+16.9%) with 4.49% SLVT and 50.1 uW of leakage above RVT.

Checks seen failing
-------------------

Each of these inputs made ``make power-compare`` or the script fail with a
FAIL line or an error and exit 1:

.. code-block:: text

   FAIL standard cells: 18.01 to 21.05 mW, +16.9% (at most 5%)
   FAIL SLVT share: 4.49% of 54,718 standard cells, 3.92% of their area (at most 4%)
   FAIL power compare: build/power-compare-bad/missing/thresholds.tsv is missing
   FAIL power compare: build/power-compare-bad/unparsed/thresholds.tsv line 4 is not parsed: ['SLVT', '1,495', ...]
   FAIL power compare: build/power-compare-bad/header/groups.tsv has the header ['group', 'cells', 'power_mw'], expected ['group', 'cells', 'power_w']
   FAIL power compare: build/power-compare-bad/norow/groups.tsv lacks ['hold'] or holds unknown rows []
   FAIL power compare: build/power-compare-bad/thresholds: the thresholds add up to 19.009 mW, the standard-cell groups to 18.009 mW
   FAIL power compare: build/power-compare-bad/signoff: layout tool 90.57 mW against the sign-off's 95.57 mW, more than 0.5% apart

The first line is the grade against a limit of 5% (``POWER_INCREASE_LIMIT=5``),
the second the same with an SLVT limit of 4%, and the others are copies of
release 1.2's tables with one file removed or one line changed. The script of
``make power-groups`` stopped on a footprint table without ``SDFHx1``
(``masters.tsv has no area for SDFHx1_ASAP7_75t_R``), on a missing footprint
table, and on the RVT Liberty files alone (``the Liberty has no leakage for
OR2x2_ASAP7_75t_SL or OR2x2_ASAP7_75t_R``).

Not checked
-----------

The leakage as RVT scales each cell by the Liberty ratio without a state
condition and is an estimate, and no RVT layout was built or timed. Leakage
was taken at the typical corner only. The session's stop on a master that
the database lacks was not provoked.
