ci-scan
=======

The CI path (``.ci/run``, which calls ``make ci``) on a clean clone with an
empty home folder, after the scan flops were moved ahead of the outline's
sizing. The earlier order sized the core from the plain flops, so the floorplan
and scan check failed its utilization item on the CI database.

What the tools reported
-----------------------

Before, with the swap after the floorplan::

   [INFO FLW-0900] outline: cells 14262.7 um2, SRAMs 11235.8 um2, die 294.840 x 196.560 um, core 290.520 x 192.240 um, utilization 45.66%
   FAIL  utilization            47.72% (cells 15417 um2, SRAMs 11236 um2, core 55850 um2), planned 46% within 1.0 points

After, with the swap first::

   [INFO FLW-0900] outline: cells 15198.0 um2, SRAMs 11235.8 um2, die 298.080 x 198.720 um, core 293.760 x 194.400 um, utilization 46.29%
   PASS  utilization            46.67% (cells 15419 um2, SRAMs 11236 um2, core 57107 um2), planned 46% within 1.0 points
   FLOORPLAN CHECK PASS
   PASS  placement    2 of 2 items passed, 23 s
   PASS  exceptions   3 of 3 items passed, 155 s
   PASS  constrained  19 of 19 items passed, 156 s
   PASS  sdc          20 of 20 items passed, 156 s

The first attempt of this run stopped in synthesis, because ORFS ran its
synthesis steps in parallel under the job server of ``make -j2``; ORFS now runs
with ``-j1``.

=============================  ==================  ==================
figure                         before              after
=============================  ==================  ==================
die                            294.84 x 196.56 um  298.08 x 198.72 um
utilization at the floorplan   45.7%               46.3%
utilization at placement       47.7%               46.7%
=============================  ==================  ==================

The sources' half (model check, four-state simulation, and the sign-off
command on the design, the testbench with 10 runs, the mutants and the goals)
passed in the same run. The whole CI took 21 minutes on 15 cores while other
runs shared the machine. The lock check printed N/A there, because the clone
had no locked limits beside it.

Not checked: timing was not repaired in the CI path, and no detailed
placement, clock tree or routing was run.
