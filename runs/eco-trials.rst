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
4      every signal net's wire removed, guides     see below                   see below
       kept; the changed nets get new guides from
       the incremental global route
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
costs about as long.
