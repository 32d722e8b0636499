full-w6c
========

The third full pass of W = 6, and the first one uninterrupted: one
``make signoff SIGNOFF_ARGS=--record`` on a clean clone with an empty
``build/``, started at 16:55 on commit ``ca759cb``. The clone took the later
commits with ``git pull`` while the run went on, each before the stage that
reads the changed file: ``flow/eco.tcl`` (commits ``9adbf78``, ``9430165``
and ``2b059aa``) before the ECO stage, and ``signoff/pending`` (commits
``ddd245c`` and ``873b7d6``) before the sign-off command. Every stage
therefore ran from files equal to those of commit ``873b7d6``. The pending
row ``lvs:gds/wires`` (commit ``a2b0570``) came after the sign-off command
had started.

What changed against ``full-w6b``: the grid (0.216 um M5 straps, stacks of
two columns), the layer table refitted on ``full-w6b``, repairs to 80% of the
slew and capacitance limits, a fanout limit of 32 in the placement's repair,
scan chain 7's ports on ``cfg_clk``, and an ECO stage that routes the whole
block again (``runs/eco-trials.rst``).

Stages
------

On 8 threads, detailed routing and the ECO on 14:

====================  ========  ==========  =====================================
stage                 time      memory      result
====================  ========  ==========  =====================================
synthesis             9.7 min   1.1 GB
floorplan             3.8 min   1.3 GB      die 298.08 x 198.72 um, 46.37%
placement             32.3 min  2.2 GB      105 fanout and 107 slew repairs in
                                            the resizer (341 buffers)
clock tree            20.5 min  2.8 GB      28 chain buffers, 1,290 hold
                                            buffers; repair +92.3 ps setup
global route          26.0 min  4.2 GB      no overflow; no setup violation at
                                            the 55 ps target; 526 hold buffers
detailed route        45.9 min  22.3 GB     0 violations
ECO                   63.8 min  25.0 GB     see below; its detailed route took
                                            46.2 min and ended with 0 violations
final report          about     5.5 GB
                      16 min
====================  ========  ==========  =====================================

The ECO stage
-------------

::

   [INFO FLW-0980] ECO before: setup WNS 64.9 ps, hold WNS -3.1 ps
   [INFO FLW-0985] ECO before: 21 register clock pins over 55 ps at the slow corner, worst 101.2 ps
   (3 pins over the 320 ps slew limit, worst 361.1 ps at _189933_/B)
   [INFO FLW-0982] ECO: 4 clock buffers for 21 register clock pins over 55 ps at the slow corner
   [INFO RSZ-0038] Inserted 29 buffers in 21 nets.
   [INFO RSZ-0032] Inserted 320 hold buffers.
   [INFO FLW-0981] ECO: 353 new, 2 resized and 0 moved cells on 698 nets
   [INFO FLW-0983] ECO: wires of 116136 signal nets removed; every signal net is routed again
   [INFO FLW-0980] ECO after: setup WNS 68.1 ps, hold WNS -28.5 ps
   [INFO FLW-0985] ECO after: 0 register clock pins over 55 ps at the slow corner, worst 54.1 ps

The hold figures include the flow's margins (23 ps at the SRAM clock pins and
20 ps at the pins behind the new clock buffers). Timed without them on the
ECO's extraction, two endpoints missed hold at FF, both on registers behind
the new clock buffers: ``u_feed.current_llr_slot`` (-16.5 ps) and
``u_feed.apriori_enable[0]`` (-11.8 ps). The repair had not flagged them
before the reroute, and the stage has no repair round after it.

The ECO then wrote its database after ``extract_parasitics``, which drops the
router's patches from the wires; the sign-off routing check notes that no
wire has a patch. That is the cause of the routing, DRC and LVS misses
below. ``flow/eco.tcl`` now writes the database before the extraction
(commit after this run); no run has tried it yet.

Sign-off
--------

``signoff run signoff/hornachos_map.toml --record`` (from ``make signoff``),
55 minutes::

   SIGNOFF FAIL hornachos_map (not signed off): 24 passed; failed: routing, drc, lvs; open: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record
   fail gds/wires: 15 wires, vias or pins of the database are missing from the GDS: on M2 at 142.494 22.023 um, ...
   fail rule/V1.M2.EN.2: 32197 of 'enclosure of V1 by M2 on one side : 5nm' ...; stock blocks have none
   fail rule/M3.S.6: 1723, rule/M2.S.6: 276, rule/V1.S.3: 10, rule/M4.S.2: 2; stock blocks have none
   fail rules/Min_Area/M2: 37200 ... note: no wire has a patch: extract_parasitics drops them
   fail hold/func/FF: -0.016539 ns ... to u_feed.current_llr_slot$_DFF_P_/SI; 2 of 26870 endpoints miss [open]
   fail hold/func/TT: -0.006076 ns ... 1 of 26870 endpoints miss [open]

=============================  ===========================  ==========================
figure                         full-w6b                     full-w6c
=============================  ===========================  ==========================
setup, func SS / TT / FF       +30.2 / +132.1 / +185.7 ps   +74.1 / +201.0 / +264.7 ps
hold, FF / TT / SS             +1.6 / +10.1 / +18.5 ps      -16.5 / -6.1 / +10.7 ps
clock-pin slew at TT           133.9 ps, 9 pins over        50.5 ps, none over
data slew at SS                76 pins over, 477.6 ps       none over, 298.1 ps
port skew, clk at SS           57.8 ps (limit 58.8)         43.9 ps
VDD / VSS drop                 3.05% / within 3%            2.73% / 2.60%
DRC beyond the stock rules     0                            34,208 in 5 rules
router violations (check)      0                            48,009
power at TT                    147.7 mW                     147.7 mW
cells                          116,375                      116,363
=============================  ===========================  ==========================

The pending rows named the hold misses before the command started. The row
for the 15 GDS wires was added while it ran, and the routing and DRC rows
after it; each names this run and the cause above.

Own checks
----------

Run by hand in the clone beside and after the sign-off command, because the
make run's own checks were stopped to leave time for the records:

======================  ======  ===================================================
check                   result  figures
======================  ======  ===================================================
floorplan and scan      PASS
reset reach             PASS
clock tree, tree        FAIL    clk 357.4 ps (limit 350), skew 72.6 ps; cfg_clk
                                386.6 ps, skew 53.4 ps
clock tree, routed      FAIL    clk 411.8 ps at ``u_feed.current_llr_slot``, skew
                                121.1 ps; cfg_clk 412.7 ps, skew 59.3 ps
SLVT share              PASS    16.29% of 116,363 cells
stage margins           PASS    placement +120.0, clock tree +94.1, global route
                                +79.5 ps; sign-off +74.1 ps, 5.4 ps below global
                                route (at most 50)
layer RC fit            PASS    fitted beside the database, not adopted
RC correlation          FAIL    M2 -0.79%, M3 -0.70%, M4 -0.78%, M5 -1.15%, M6
                                -0.70%, M7 +1.59% (all pass); 1 of the 1,000 worst
                                endpoints over 50 ps (-53.0 ps at
                                ``u_feed.sample_word[59]``, estimate pessimistic)
scan shift              PASS    8 chains in 3,818 clk cycles
======================  ======  ===================================================

The routed clock figures include the ECO's four clock buffers, which add up
to about 50 ps at ``u_feed``. The layer table was fitted on ``full-w6b`` and
judged here on a database that it was not fitted on.

Views
-----

``make views check-views`` in the clone, by hand, after the sign-off
command (views started at 21:32, read-back ended at 21:45)::

   CHECK VIEWS PASS

The LEF, the three Liberty models, the netlist with the SPEF and both SDC
files, and the GDS were read back. All 54 compared arcs passed: input setup
and hold at ``eq_valid``, ``eq_data[0]`` and ``ldpc_apr_data[0]`` agree to
0.0 ps, and clock-to-output at ``eq_ready``, ``ldpc_ext_data[0]`` and
``ldpc_ext_valid`` within 1.7 ps. The block's own timing at FF in that
session read -16.5 ps of hold, the miss above.
