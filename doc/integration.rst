Hornachos-MAP integration notes
===============================

``hornachos_map`` is a flat hard block for the read channel's detector. Four
copies serve one SoC. Each copy takes the equalizer's samples on its west
edge, talks to the LDPC decoder on its east edge and is configured over
AXI4-Lite on its south edge. The ports and registers are in the Hornachos-MAP
interface                          specification.

Clocks
------

``clk`` comes from the read channel's clock spine and enters at the
southwest corner. ``clk_phase`` is the output of the SoC's divide-by-2 of the
same spine clock, the one that clocks the AXI4-Lite master. It must toggle on
every ``clk`` cycle in both the functional and the scan shift mode, and it is
timed as a ``clk``-domain input with 420 ps of outside delay. The block
rebuilds ``cfg_clk`` from it, so the AXI ports are in phase with the master
after any reset.

The block's own insertion delay is budgeted at 350 ps on ``clk`` and 420 ps
on ``cfg_clk``, with at most 80 ps of skew in each. The SoC's spine must
balance other loads of the same clock against the measured figures below,
from the routed and extracted database of run ``full-w6d``, which the
sign-off command passes but which misses the ``clk`` insertion and skew
budgets of our own clock-tree check.

==========================================  ========  ========  ========
figure                                      SS        TT        FF
==========================================  ========  ========  ========
``clk`` mean arrival at the port registers  318.7 ps  258.5 ps  226.9 ps
``cfg_clk`` mean arrival                    375.3 ps  291.9 ps  247.4 ps
==========================================  ========  ========  ========

At SS the ``clk`` sinks arrive from 277.1 to 409.5 ps (mean 343.9 ps) and
the ``cfg_clk`` sinks from 356.4 to 415.5 ps (mean 402.5 ps). The latest
``clk`` sinks are registers behind the clock-pin buffers that the clock-tree
step adds for slew; at the clock tree the ``clk`` sinks spanned 269.2 to
394.0 ps.

The mean arrivals are the sign-off command's, with the 5% late derate. The
insertion figures are our clock-tree check's at SS with the same derate.
SRAM clock pins are among the sinks, and their timing view is typical only,
so those figures are estimates.

Resets
------

``rst_n`` resets the core and ``axi_aresetn`` the configuration domain. Both
may be asserted at any time and are released inside the block through
two-flop synchronizers. A core reset ends any stream without its last beat, so
the equalizer's and the LDPC decoder's stream sides must be reset together with
``rst_n``. A configuration reset alone leaves the streams running.

Port timing
-----------

Outside delays are counted from the mean clock arrival at the block's port
registers.

=================================  ============  =========================
interface                          edge          outside delay, each way
=================================  ============  =========================
equalizer (``eq_*``)               west          420 ps of ``clk``
LDPC a priori (``ldpc_apr_*``)     east, upper   600 ps of ``clk``
LDPC extrinsic (``ldpc_ext_*``)    east, lower   600 ps of ``clk``
AXI4-Lite (``axi_*``)              south         1,100 ps of ``cfg_clk``
``clk_phase``                      southwest     420 ps of ``clk``
scan (``scan_*``)                  west, east    40% of the period of the chain's clock
=================================  ============  =========================

Every port is driven by a ``BUFx4`` and loaded with 10 fF in the block's
constraints. Scan chain 7 (``scan_in[7]``, ``scan_out[7]``) counts from
``cfg_clk``, the other chains from ``clk``.

Scan
----

The block has eight scan chains, ``scan_in[i]`` to ``scan_out[i]``, with
``scan_en`` as the shift enable and ``scan_mode`` held high through the whole
test. The configuration domain shifts on ``cfg_clk`` at half the shift clock
and has its own chain.

Both modes hold ``scan_en`` and ``scan_mode`` by case analysis, low in the
functional mode and high in shift, so neither is timed and the models have
no arcs on them. The tester must settle both before the first shift edge.
The block's constraints have no capture mode, so the change of ``scan_en``
between shift and capture is not timed either.

Views
-----

``make views`` writes the hand-off views from the final database: the GDS,
an abstract LEF (pins on their edges, obstructions on M1 to M8, supply pins
on the M9 straps), a Liberty model at each of SS, TT and FF, the netlist,
one SPEF for all corners (the kit has one set of extraction rules) and the
SDC of each mode. Their contents and limits are in the Hornachos-MAP flow
notes, section Hand-off views.

Every arc of the models starts at the rising edge of the ``clk`` pin. The
ports that the block times against ``cfg_clk`` have their arcs there too:
the ``axi_*`` ports, ``axi_aresetn`` and scan chain 7. Their figures include
the divider flop and the ``cfg_clk`` tree, and they hold only on the ``clk``
edges on which ``cfg_clk`` rises. ``cfg_clk`` is ``clk_phase`` two ``clk``
edges later, so with ``clk_phase`` taken from the SoC's divider as above,
these are the edges on which the AXI master clock rises.

The top must keep that phase and time these ports over two ``clk`` cycles
for setup and at the launch edge for hold. With the master clock ``axi_clk``,
divided by 2 from the spine clock, and the block ``u_map``:

.. code-block:: tcl

   set cfg_inputs [get_pins -filter "direction == input" {u_map/axi_* u_map/scan_in[7]}]
   set cfg_outputs [get_pins -filter "direction == output" {u_map/axi_* u_map/scan_out[7]}]
   set_multicycle_path 2 -setup -end -from [get_clocks axi_clk] -to $cfg_inputs
   set_multicycle_path 1 -hold -end -from [get_clocks axi_clk] -to $cfg_inputs
   set_multicycle_path 2 -setup -start -through $cfg_outputs -to [get_clocks axi_clk]
   set_multicycle_path 1 -hold -start -through $cfg_outputs -to [get_clocks axi_clk]

Without them the top checks setup one ``clk`` cycle early and lets the
outputs launch on edges on which ``cfg_clk`` does not rise.

The models are written from the functional constraints, and they also serve
scan shift, with the shift clock on ``clk``. The scan ports' paths are the
same in both modes, and the functional constraints time every scan input
and output. In shift the SoC's divided shift clock takes the place of
``axi_clk`` for scan chain 7, with the same multicycle paths.
``scan_en`` and ``scan_mode`` have no arcs (see Scan), and neither have
``axi_awaddr[1:0]``, ``axi_araddr[1:0]``, ``axi_bresp[0]`` and
``axi_rresp[0]``, which the block ignores or ties to 0.

Power
-----

The block's supply pins are its M9 straps, VDD and VSS pairs on an 8 um pitch.
The static drop of the block is analysed with the SoC's bumps above it on a
40 um grid, VDD and VSS alternating along each row and column, the first bump
centre 20 um in from the die's southwest corner, and each bump taken as a
16 um pad. Each SRAM is counted at 3 mW. A different bump grid needs the
drop analysis again, and the block's share of the drop limit must be agreed
with the SoC, since the drops of the levels add. Run ``full-w6d`` measured 2.73%
on VDD and 2.60% on VSS with these bumps, both estimates, against the 3%
that the block is given.

