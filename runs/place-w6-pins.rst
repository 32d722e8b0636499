place-w6-pins
=============

Two changes to the W = 6 placement of `place-w6 <place-w6.rst>`_, made one
after the other, with the RTL unchanged:

* Pins were spread to six M4 or M5 tracks (0.288 um) apart. In place-w6 the
  pin placer had packed each bus at two tracks, so the 64 data pins of an
  LDPC port stood within about 6 um of each other.
* The outline was then sized after the scan swap instead of before it, so
  that global placement starts at the planned 46% and not at 47.3%.

What the tools reported
-----------------------

::

   [INFO FLW-0923] scan swap: 12830 flops swapped, 2 kept: u_clock_reset.u_divider_flop u_clock_reset.u_phase_flop
   [INFO FLW-0900] outline: cells 15198.0 um2, SRAMs 11235.8 um2, die 298.080 x 198.720 um, core 293.760 x 194.400 um, utilization 46.29%
   [INFO GPL-0042] Number of overflowed tiles: 131 (0.07%)
   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0032] Inserted 42 hold buffers.

Before and after
----------------

Slack is at the slow corner with ideal clocks, after the placement repair.

=================================  ===========  ===========  ===========
figure                             place-w6     pins spread  and outline
                                                             after swap
=================================  ===========  ===========  ===========
die                                294.84 x     294.84 x     298.08 x
                                   196.56 um    196.56 um    198.72 um
utilization, scan flops counted    47.3%        47.3%        46.3%
placed cells, without taps         109,062      109,060      108,998
overflowed routing tiles           0.13%        0.11%        0.07%
worst setup slack, clk             +18.9 ps     +97.5 ps     +100.7 ps
worst setup slack, cfg_clk         +514.4 ps    +509.9 ps    +507.1 ps
``eq_ready`` output                +52.2 ps     +100.0 ps    +112.0 ps
``ldpc_apr_ready`` output          +89.3 ps     +107.4 ps    +100.7 ps
``ldpc_ext_valid`` output          +95.3 ps     +121.5 ps    +116.6 ps
worst hold slack, fast corner      +0.4 ps      +0.1 ps      +0.2 ps
=================================  ===========  ===========  ===========

Spreading the pins moved the placement enough that the sample-word select of
place-w6 left the top of the list (+97.5 ps at ``u_feed.sample_word[5]``),
so the gain there is not the pins' alone. The select path is still the
longest internal path and keeps the register copy proposed in place-w6.

Worst paths now
---------------

=====================================================  ==========  =========
endpoint                                               clock       slack
=====================================================  ==========  =========
``ldpc_apr_ready`` output                              clk         +100.7 ps
``eq_ready`` output                                    clk         +112.0 ps
``ldpc_ext_valid`` output                              clk         +116.6 ps
``u_extrinsic_stream.buffer_valid``                    clk         +118.1 ps
``u_detector.u_branch_metric.apriori_costs[14]``       clk         +123.1 ps
``u_axil_regs.read_address[5]``, scan input            cfg_clk     +507.1 ps
=====================================================  ==========  =========

* The three outputs start at ``u_core_reset_sync.u_second_stage`` in the
  southwest corner, as the valid and ready outputs are ANDed with the
  synchronized reset. ``ldpc_apr_ready`` spends 380 ps of its 441 ps after
  the flop in two gates and four buffers on its way to the east edge.
* ``apriori_costs[14]`` starts at ``u_feed.step_index[0]``, which passes
  three buffers (276 ps, the last with 57 loads) before the select logic of
  the a priori LLR.

Not checked
-----------

As for `place-w8 <place-w8.rst>`_: ideal clocks, typical-only SRAM timing
with a derate, and no routing, DRC or drop analysis.
