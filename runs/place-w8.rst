place-w8
========

The first run at full size, with W = 8, through detailed placement and the
placement repair at both corners. It sized the outline, stitched the scan
chains and gave the first cell count and the first placed timing.

What the tools reported
-----------------------

::

   [INFO FLW-0900] outline: cells 17524.2 um2, SRAMs 11235.8 um2, die 311.040 x 207.360 um, core 306.720 x 203.040 um, utilization 46.18%
   [INFO FLW-0923] scan swap: 16150 flops swapped, 2 kept: u_clock_reset.u_divider_flop u_clock_reset.u_phase_flop
   [INFO FLW-0932] scan chains: 7 on clk, 1 on cfg_clk, lengths 2218 2219 2219 2219 2219 2219 2219 618
   [INFO GPL-0042] Number of overflowed tiles: 199 (0.10%)
   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0032] Inserted 50 hold buffers.

The placed design holds 133,347 cells (without taps), 15.5% of them SLVT.
``signoff run --early`` on the placed database passed its sdc, constrained,
exceptions and tap checks.

Timing
------

All paths met setup at the slow corner with ideal clocks. The worst are port
paths and the wide selects behind them:

=====================================================  ==========  ========
endpoint                                               clock       slack
=====================================================  ==========  ========
``ldpc_apr_ready`` output                              clk         +53.5 ps
``ldpc_ext_valid`` output                              clk         +77.7 ps
``u_extrinsic_stream.buffer_data[225]``, from          clk         +112.3 ps
``ldpc_ext_ready``
``u_extrinsic_stream.buffer_data[140]``, from          clk         +133.8 ps
``read_returned_half``
``u_detector.u_update_array.column[5]`` survivor       clk         +145.6 ps
``u_axil_regs.table_byte[7].target[3]``, scan input    cfg_clk     +559.1 ps
=====================================================  ==========  ========

* ``ldpc_apr_ready`` starts at the core reset synchronizer in the southwest
  corner and crosses the die to the east edge (488 ps of the 541.5 ps the
  port budget leaves, four buffers of wire).
* ``ldpc_ext_ready`` reaches the data flops of the extrinsic skid buffer
  through a NAND2, an OR5 and a buffer, with fanouts of 16, 10 and 16.
* ``read_returned_half`` passes four levels of buffers (fanouts 19, 29, 41
  and 42) before it reaches the select logic of the same flops.

Decision
--------

Synthesis gave 135,855 cells against the 45,000 to 60,000 that the plan
estimated, so a trial at W = 6 followed (`place-w6 <place-w6.rst>`_).

Not checked
-----------

No clock tree was built, so every slack rests on ideal clocks, and the port
budgets will move once ``at_mean_arrival`` has a tree to measure. The SRAM
timing comes from its typical-only model with a 10% derate, so the SRAM paths
are estimates. Routing, DRC and the drop analysis were not run.
