cts-pin-buffers
===============

Two trials of the clock-tree step with clock-pin buffers, on run
``full-w6c``'s placed database (``3_place.odb``), in variant ``ctstrial``
on 4 threads: ``make orfs VARIANT=ctstrial ORFS_TARGETS="do-4_1_cts
do-4_cts"`` and then ``make check-clock-tree VARIANT=ctstrial``.

Why
---

In run ``full-w6c`` only the ECO stage buffered register clock pins for
slew, after the last hold repair that could see their wires, and two of the
registers behind those buffers missed hold at sign-off (``full-w6c``). The
pins that the ECO found over 55 ps at SS were already slow in the clock-tree
step's placement estimate (clock wires on M5), which was read on
``full-w6c``'s databases:

=====================================  ===========  ============  ==========
pins                                   clock tree   global route  routed
                                       (estimate)   (estimate)    (extracted)
=====================================  ===========  ============  ==========
``u_feed.word_to_read[1]``, ``[2]``    109.1 ps     96.7 ps       90.5 ps
``u_feed.apriori_enable[0]``           80.3 ps      78.0 ps       101.2 ps
``u_feed.current_llr_slot``            75.1 ps      73.0 ps       63.6 ps
22 ``u_feed.sample_word`` pins, worst  44.8 ps      58.3 ps       62.3 ps
``column[2].delay.metrics[281]``       41.0 ps      below 45 ps   62.0 ps
=====================================  ===========  ============  ==========

All at SS. Routing raised some pins' slew by half over the clock-tree
estimate, so the step's limit is 40 ps at SS; 33 pins on 7 nets were over it.

Trials
------

====================  ===================  ===================  ==================
figure                ``full-w6c``         trial 1: one         trial 2: groups
                      (no buffers)         ``BUFx4`` a net      within 20 um,
                                                                ``BUFx12``
====================  ===================  ===================  ==================
buffers               none                 7 for 33 pins        10 for 33 pins
slow pins after       33 over 40 ps        22 pins at 50.4 ps,  none over 40 ps
(estimate, SS)                             worst 55.0 ps
clk insertion, max    357.4 ps             402.9 ps             394.0 ps
                      (``word_to_read``)   (``current_llr``)    (``word_to_read``)
clk insertion, min    284.8 ps             269.2 ps             269.2 ps
clk skew              72.6 ps              133.7 ps             124.8 ps
cfg_clk               386.6 ps, 53.4 ps    386.6 ps, 53.4 ps    386.6 ps, 53.4 ps
setup / hold after    +92.3 / +7.9 ps      +88.0 / +8.0 ps      +88.0 / +8.0 ps
the step's repair
hold buffers          1,290                1,288                1,285
step time             20.5 min (8 thr.)    22.2 min (4 thr.)    22.9 min (4 thr.)
====================  ===================  ===================  ==================

Insertion and skew are the clock-tree check's (``scripts/check_clock_tree.tcl``,
SS, late derate). Setup and hold are the step's own report after its repair,
with the flow's margins.

What they showed
----------------

* Trial 1: the net ``clknet_4_8_0_u_feed.feed_clock`` had slow pins in two
  places 80 um apart (``word_to_read`` at x = 37 um, ``current_llr_slot`` at
  x = 120 um, the driver at x = 163 um). One buffer at their centre stood at
  x = 65 um and left both on long wires; and a ``BUFx4`` driving the 22
  ``sample_word`` pins gave them 50.4 ps, more than the 44.8 ps without it.
* Trial 2 grouped the pins within 20 um (the 22 ``sample_word`` pins lay in a
  box of 16.4 by 7.0 um) and used the tree's ``BUFx12``: no pin over 40 ps
  in the estimate.
* Both trials raised the latest ``clk`` insertion and the skew. The
  ``word_to_read`` pair stands 126 um from its net's driver, so the wire up to
  the new buffer's input keeps most of its delay, and the buffer adds its own.
  The skew check at the clock tree, which ``full-w6c`` passed, fails in both.
  The routed check already failed in ``full-w6c`` (411.8 ps, 121.1 ps), from
  the ECO's buffers on the same pins.

Trial 2 is the flow's setting from commit ``746a738`` on, and run
``full-w6d`` is the first full run with it. What was not tried: a repeater
half way along the long leaf wires, or sink clustering that keeps the
``word_to_read`` registers off a net whose driver is 126 um away.
