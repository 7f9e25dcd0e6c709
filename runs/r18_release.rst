R18: release 1.3 rebuilt from a fresh clone
============================================

R17 built release 1.3 at commit 9bf49e3, but one of its steps failed: the stage manifest did not
know the clamp ECO's stage. Commit 61b4cf8 fixed the script and took the ``leakage_power_mw`` rows
out of ``runs/signoff.csv``, and those steps were then run again on R17's build. R18 builds the
documented state from scratch, so that the release rests on one run in which every step passed.

Commit 2965104 was cloned afresh, ``build/`` linked to an empty cache folder,
and built by one ``make signoff THREADS=8 RECORD=1 RUN_NAME=R18``. It took 124 minutes (R17 took
142) and up to 12.3 GB, and ended::

   signoff: failed steps: none
   signoff: 36 passed, 0 failed

``signoff run`` in R18::

   SIGNOFF PASS jiangxi_cal: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS jiangxi_cal_hold_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS jiangxi_cal_clamp_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS jiangxi_cal_leakage_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

R18 repeated R17 bit for bit. ``make stage-manifest`` wrote ``runs/stage_manifest.tsv`` unchanged,
so every stage from synthesis to ``11_clamp_eco_gds`` has R17's hash. ``RECORD=1`` left
``runs/signoff.csv`` unchanged. Every figure in the four ``report.json`` files equals R17's but
the bench's wall time (``rtl_simulation_s``). The layout picture and the zoom picture came out
byte-identical to the committed ones from R17, and the generated integration figures and Liberty
comparison differ only in the run's name. The figures of R17's run record therefore stand for R18:
setup +7.07, +7.07, +6.94 and +5.48 ps on releases 1.0 to 1.3, hold +2.41, +10.02, +10.00 and
+10.00 ps, power 65.0586, 65.0586, 64.6946 and 64.7021 mW, leakage 1.20648, 1.20648, 1.17786 and
1.17788 mW.

Release runs
------------

``signoff run --release`` ran on R18's build at commit 2965104, the four configurations side by
side on 3 threads each (about 38 minutes)::

   SIGNOFF PASS jiangxi_cal: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS jiangxi_cal_hold_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS jiangxi_cal_leakage_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS jiangxi_cal_clamp_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Each record check passed 22 of 22 items against ``runs/signoff.csv``. ``signoff lock`` passes on
the clone with ``tb/`` unchanged.

Step times
----------

The steps that take more than a minute (``scripts/stage_times.py``, ``build/stage_times.rst``):

.. list-table::
   :header-rows: 1

   * - Step
     - Wall time (min)
     - Peak memory (GB)
   * - ``flow`` (synthesis to GDS of release 1.0)
     - 42.6
     - 12.3
   * - ``hold-eco``
     - 12.1
     - 12.2
   * - ``leakage-eco``
     - 19.0
     - 2.3
   * - ``clamp-eco``
     - 16.1
     - 12.3
   * - ``signoff-clamp-eco`` (8 threads)
     - 13.5
     - 7.6
   * - sign-off of 1.0, 1.1 and 1.2 in the background (4 threads each)
     - 25.5, 25.8, 24.6
     - 7.4, 6.7, 8.0
   * - ``views``, ``liberty-compare``, ``netlist-latency``
     - 4.4, 3.2, 3.5
     - 1.2, 1.1, 0.9

What failed or went unchecked
-----------------------------

Nothing failed in R18. What R17's record lists as open stays open, since R18 changed no input.
