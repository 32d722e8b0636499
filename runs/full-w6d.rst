full-w6d
========

The fourth full pass of W = 6, and the first that the sign-off command
passes. One ``make signoff SIGNOFF_ARGS=--record`` on a clean clone with an
empty ``build/``, started at 22:39 on commit ``08912ab``. The clone took the
commits ``613750b`` to ``46700b8`` with ``git pull`` at 23:12 to 23:14, while
the placement ran and before the clock-tree step began (23:25). Those commits
change ``flow/clock.mk``, ``flow/clock_pin_buffers.tcl`` and documents, and
only the clock-tree step and the ECO read the two files, so every stage ran
from files equal to those of commit ``46700b8``. ``signoff/pending`` is that
of ``08912ab``.

What changed against ``full-w6c``:

* The clock-tree step buffers every register clock pin over 40 ps at SS in
  its estimate, one SLVT ``BUFx12`` for each group of slow pins within 20 um,
  before the trees are balanced and repaired (``runs/cts-pin-buffers.rst``).
* The ECO keeps its own clock-pin pass at 55 ps, with 50 ps of extra hold
  uncertainty on the pins that it buffers (it buffered none in this run).
* The ECO writes its database before the extraction, which drops the
  router's patches.

Stages
------

On 8 threads, detailed routing and the ECO on 14:

====================  ========  ==========  =====================================
stage                 time      memory      result
====================  ========  ==========  =====================================
synthesis             10.0 min  1.1 GB      111,999 cells
floorplan             4.2 min   1.3 GB      die 298.08 x 198.72 um
placement             31.8 min  2.2 GB      341 buffers in the resizer
clock tree            20.7 min  2.8 GB      10 clock-pin buffers for 33 pins,
                                            27 chain buffers, 1,285 hold
                                            buffers; repair +88.0 ps setup,
                                            +8.0 ps hold (flow margins)
global route          28.0 min  4.2 GB      no overflow; 512 hold buffers
detailed route        46.6 min  22.1 GB     0 violations
ECO                   56.9 min  24.8 GB     see below; its detailed route took
                                            39.0 min and ended with 0 violations
final report          15.2 min  5.5 GB      setup +74.7 ps at SS
sign-off command      54.3 min
====================  ========  ==========  =====================================

The run reached the sign-off command at 02:14, 3 h 35 min after its start,
and the command ended at 03:09.

The ECO stage
-------------

::

   [INFO FLW-0980] ECO before: setup WNS 80.2 ps, hold WNS -2.5 ps
   [INFO FLW-0985] ECO before: 0 register clock pins over 55 ps at the slow corner, worst 45.5 ps
   (2 pins over the 320 ps slew limit, worst 363.0 ps at _189933_/B)
   [INFO FLW-0982] clock pin buffers: 0 BUFx12_ASAP7_75t_SL for 0 register clock pins over 55 ps at the slow corner
   [INFO RSZ-0038] Inserted 23 buffers in 17 nets.
   [INFO RSZ-0032] Inserted 330 hold buffers.
   [INFO FLW-0981] ECO: 353 new, 3 resized and 0 moved cells on 705 nets
   [INFO FLW-0983] ECO: wires of 116183 signal nets removed; every signal net is routed again
   [INFO FLW-0980] ECO after: setup WNS 74.7 ps, hold WNS 7.8 ps
   [INFO FLW-0985] ECO after: 0 register clock pins over 55 ps at the slow corner, worst 46.6 ps

The hold figures include the flow's 23 ps margin at the SRAM clock pins.
The clock-tree step's buffers left no clock pin for the ECO to buffer.

Sign-off
--------

``signoff run signoff/hornachos_map.toml --record`` (from ``make signoff``),
54 minutes::

   SIGNOFF PASS hornachos_map: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=============================  ===========================  ==========================
figure                         full-w6c                     full-w6d
=============================  ===========================  ==========================
setup, func SS / TT / FF       +74.1 / +201.0 / +264.7 ps   +74.7 / +200.0 / +265.9 ps
hold, FF / TT / SS             -16.5 / -6.1 / +10.7 ps      +8.7 / +13.9 / +20.8 ps
clock-pin slew at TT           50.5 ps, none over           45.1 ps, none over
data slew at SS                none over, 298.1 ps          none over, 300.4 ps
port skew, clk at SS           43.9 ps (limit 58.8)         42.2 ps
VDD / VSS drop                 2.73% / 2.60%                2.73% / 2.60%
DRC beyond the stock rules     34,208 in 5 rules            none
router violations (check)      48,009                       0
LVS                            15 M2 wires unmatched        clean
power at TT                    147.7 mW                     147.7 mW
cells (SLVT check)             116,363                      116,417
=============================  ===========================  ==========================

The worst hold endpoint at FF is
``u_detector.u_update_array.column[1]...survivor[3]`` (+8.7 ps); at SS it is
the scan input of ``u_feed.word_to_read[0]`` (+20.8 ps). The deck ran on 120
of the die's 600 windows and ran 258 rules; 56,696 markers lie in 16 rules
that stock blocks break too. The SRAM's views are typical only and its
power is taken as 3 mW, so the timing at its pins, the power and the drop are
estimates. ``runs/signoff.csv`` holds this run's figures.

Own checks
----------

``make signoff`` runs them after the sign-off command. The clock-tree, SLVT,
RC correlation and scan shift checks were also run by hand in the clone
beside the sign-off command, on the same databases, with the same results.

======================  ======  ===================================================
check                   result  figures
======================  ======  ===================================================
floorplan and scan      PASS
reset reach             PASS
clock tree, tree        FAIL    clk 394.0 ps at ``u_feed.word_to_read[2]`` (limit
                                350), skew 124.8 ps (limit 80); cfg_clk 386.6 ps,
                                skew 53.4 ps
clock tree, routed      FAIL    clk 409.5 ps at ``u_feed.word_to_read[2]``, skew
                                132.4 ps; cfg_clk 415.5 ps, skew 59.1 ps
SLVT share              PASS    16.27% of 116,417 cells
stage margins           PASS    placement +120.0, clock tree +88.0, global route
                                +73.2 ps; sign-off +74.7 ps, 1.4 ps above global
                                route (at most 50 below)
layer RC fit            PASS    fitted beside the database, not adopted
RC correlation          PASS    M2 -0.72%, M3 -0.60%, M4 -0.61%, M5 -1.40%, M6
                                -0.74%, M7 +2.12%; 0 of the 1,000 worst endpoints
                                over 50 ps (worst -49.2 ps at
                                ``u_feed.sample_word[51]``, mean -9.7 ps)
scan shift              PASS    8 chains in 3,818 clk cycles
======================  ======  ===================================================

The check on the tree also ran by hand at 00:05 on the clone's
``4_cts.odb`` and gave the figures of ``runs/cts-pin-buffers.rst``, trial 2,
which ran the same step on the same placement. The ``word_to_read`` pair
stands 126 um from its leaf net's driver. The layer table was fitted on
``full-w6b`` and is judged here on a database that it was not fitted on.

Views
-----

``make views check-views``, the end of ``make signoff`` (views from 03:30,
read-back ended at 03:49)::

   CHECK VIEWS PASS

The LEF, the three Liberty models, the netlist with the SPEF and both SDC
files, and the GDS were read back. All 54 compared arcs passed: input setup
and hold at ``eq_valid``, ``eq_data[0]`` and ``ldpc_apr_data[0]`` agree to
0.0 ps, and clock-to-output at ``eq_ready``, ``ldpc_ext_data[0]`` and
``ldpc_ext_valid`` within 1.7 ps. The models have no arcs on 22 port names:
the ``axi_*`` ports and scan chain 7, timed against ``cfg_clk``, and
``scan_en`` and ``scan_mode``. The block's own timing in those sessions,
from the SDC without driving cells, read worst hold +20.8 ps at SS, +13.9 ps
at TT and +5.0 ps at FF (sign-off, with the SDC's driving cells: +8.7 ps at
FF).

``make signoff`` then ended with ``Error 2``, because the two clock-tree
checks fail; every other own check, the views and their read-back passed.

Handling
--------

While the own checks ran, a ``make layout-image IMAGE_STAGE=6_final`` in the
clone found the clock-tree stamp changed (``make signoff`` had hashed the
stage inputs at its start, before the pull) and started the clock-tree step
again, on 2 threads, at 02:43, beside the sign-off command. It was stopped at
03:13 in the step's own script, before it wrote a database: no file in
``results/`` changed after 02:14, but the clock-tree step's log and its
``4_cts_final.rpt`` in the clone are those of the stopped rerun. The
clock-tree figures above come from the stage log as read at 00:04, before
that. The layout picture was then drawn from a DEF written by OpenROAD from
``6_final.odb`` outside the Makefile, with ``flow/layout_image.py``.
