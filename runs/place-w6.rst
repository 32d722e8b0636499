place-w6
========

A trial at W = 6, the smallest width the latency budget allows, with the RTL
and flow settings of `place-w8 <place-w8.rst>`_. It measured what one window
column costs and placed the design again, so that W can be set from placed
counts.

What the tools reported
-----------------------

::

   [INFO FLW-0900] outline: cells 14262.7 um2, SRAMs 11235.8 um2, die 294.840 x 196.560 um, core 290.520 x 192.240 um, utilization 45.66%
   [INFO FLW-0923] scan swap: 12830 flops swapped, 2 kept: u_clock_reset.u_divider_flop u_clock_reset.u_phase_flop
   [INFO GPL-0042] Number of overflowed tiles: 235 (0.13%)
   [INFO RSZ-0098] No setup violations found

Before and after
----------------

=======================================  ===========  ===========
figure                                   W = 8        W = 6
=======================================  ===========  ===========
synthesized cells                        135,855      111,615
placed cells, without taps               133,347      109,062
scan flops                               16,150       12,830
die                                      311.04 x     294.84 x
                                         207.36 um    196.56 um
utilization at the floorplan             46.2%        45.7%
worst setup slack, slow corner           +53.5 ps     +18.9 ps
worst hold slack, fast corner            +0.2 ps      +0.4 ps
SLVT share of placed cells               15.5%        18.8%
=======================================  ===========  ===========

A window column costs about 12,120 cells. With the clock tree and the hold
buffers still to come, W = 6 should end near 119,000 placed cells and W = 8
near 145,000, against the 50,000 of the requirements. W = 6 comes nearest,
and we propose it. No W in the accepted range reaches the target, which
needs a change to the architecture.

Worst paths
-----------

The smaller die brought the SRAM read path to the top:

=====================================================  ========
endpoint                                               slack
=====================================================  ========
``u_feed.sample_word[45]``                             +18.9 ps
``u_feed.sample_word[33]``                             +24.4 ps
``u_feed.sample_word[4]``                              +44.9 ps
``eq_ready`` output                                    +52.2 ps
=====================================================  ========

``u_feed.current_sample_slot[0]`` selects among the read words of the eight
sample SRAMs, which stand in the northwest and southwest corners. Its
path takes 88 ps in the flop, 515 ps in six buffers that spread it over both
SRAM rows (fanouts 4, 9, 24, 4, 26 and 24), and 165 ps in four wire buffers
between the select gates and the register. A copy of the select register at each SRAM row would
remove most of that wire.

Not checked
-----------

As for `place-w8 <place-w8.rst>`_: ideal clocks, typical-only SRAM timing
with a derate, and no routing, DRC or drop analysis. The hold buffers and the
clock tree are estimated, not built.
