eco-trials
==========

The ECO stage (``flow/eco.tcl``, ``make eco``) repairs slew, clock-pin slew
and hold on the routed, extracted database and routes the result again. Its
first form routed only the nets that it had changed, among the old wires of
every other net. That form never reached its end. All attempts below ran on
the routed database of run ``full-w6b`` (``5_3_fillcell.odb``), the first
two inside that run and the others in a trial variant beside it, on 8 or 14
threads.

Each attempt extracted the database and then reported::

   [INFO FLW-0980] ECO before: setup WNS 29.2 ps, hold WNS -1.6 ps
   [INFO FLW-0982] ECO: 6 clock buffers for 11 register clock pins over 55 ps at the slow corner
   [INFO RSZ-0038] Inserted 23 buffers in 21 nets.
   [INFO RSZ-0032] Inserted 284 hold buffers.

The hold figure includes the flow's 23 ps of extra hold uncertainty at the
SRAM clock pins and its 10 ps hold margin; sign-off read +1.6 ps at FF on
the same database.

=====  ==========================================  ==========================  ===============================
try    routing of the changed nets                 router, first pass          outcome
=====  ==========================================  ==========================  ===============================
1      wires of changed nets removed, every net    1,115,288 markers at 30%    stopped after 12 minutes
       keeps its guides; 320 cells moved by the
       legalizer
2      as 1, with every old cell locked during     1,124,730 markers at 30%    killed for lack of memory
       legalization (0 moved, 612 nets)                                        (26.9 GB) beside a sign-off run
3      as 2, and only the 624 changed or           1,124,733 markers at 30%    stopped
       unrouted nets keep their guides
4      every signal net's wire removed, guides     27,147 markers after the    routed clean (0 markers) in
       kept; the changed nets get new guides from  first pass, as in the       49.5 minutes on 8 threads,
       the incremental global route                main route                  23.8 GB; whole stage 73 minutes
=====  ==========================================  ==========================  ===============================

In try 3 the router's track assignment saw only the guided nets (2,735
vertical wires against 496,561 in try 1), yet the first pass stood at the
same count in the same part of the die as in try 2. The markers therefore do
not come from the changed nets: the router finds them when it works among
the old wires of a routed database. Try 3 also showed that reading the
specification's SDC again on top of the routed database's SDC replaces input
delays that have a reference pin, after which OpenSTA crashed (ORD-2018) in
a repeat of the trial; the ECO now times the routed database's own SDC.

Try 4 is the form that the flow now uses. It routes the whole block again
from the main global route's guides, as the main detailed route does, and
costs about as long. Its database, extracted again, read::

   [INFO FLW-0980] ECO after: setup WNS 21.5 ps, hold WNS -7.5 ps
   _182275_/A2      320.00  350.28  -30.28 (VIOLATED)
   wire11142/Y      320.00  348.75  -28.75 (VIOLATED)
   place4643/A      320.00  320.02   -0.02 (VIOLATED)

against 76 slew misses before (worst 477.6 ps). Timed without the flow's
SRAM margin, three hold endpoints missed, by 7.5, 3.5 and 1.1 ps, all on
registers behind the new clock buffers (``u_feed.current_llr_slot`` and
``u_feed.step_index[0]``): the extracted parasitics had no wire for the new
clock nets, so the hold repair saw those registers clocked too early. Two
changes to ``flow/eco.tcl`` follow from this trial, neither yet run:

* slew and capacitance are repaired to 80% of their limits, as in the main
  flow, so that routing everything again cannot lift a repaired pin over
  the limit;
* the clock pins behind the new buffers take 20 ps of extra hold
  uncertainty during the hold repair.
