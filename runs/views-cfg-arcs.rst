views-cfg-arcs
==============

The timing models of release 1.0 have no arcs on the ``axi_*`` ports and
scan chain 7, which the block times against ``cfg_clk``. ``write_timing_model``
relates arcs only to the pins that a clock is defined on, and ``cfg_clk`` is
defined on the divider's buffer inside the block. It also ignores the SDC's
port delays, so re-expressing those delays against ``clk`` would change
nothing. ``flow/views.tcl`` now writes a second model with ``cfg_clk``
defined on the ``clk`` port as well and stopped there, and keeps the ``clk``
pin's clock-tree arcs from the first model (flow notes, Hand-off views).

No final database of the present flow exists yet, so the views were written
from a development database of the placed design: ``3_place.odb`` of a
placement of the full design at W = 6, with ideal clocks. A script outside
the repository read it, set the clocks propagated, wrote the database and
netlist again as ``6_final.odb`` and ``6_final.v``, and wrote
``6_final.spef`` from ``estimate_parasitics -placement``. A placed database
has no GDS, so a text file stood in for it. The clock nets are unbuffered,
so every figure below is far from the block's real timing. The figures show
only that the models agree with the block's own timing on the same files.

Views
-----

``make views NUM_CORES=4`` took 5.1 minutes and ``make check-views`` 10.7
minutes. Each model now has 465 arc sets against 300 before::

   PASS liberty SS: 465 arc sets on clock clk, arcs on every port but scan_en, scan_mode, axi_awaddr[0],
        axi_awaddr[1], axi_araddr[0], axi_araddr[1], axi_bresp[0], axi_rresp[0] (also without: , listed but with arcs: )
   FAIL gds: read hornachos_map.gds Stream has unknown format
   FAIL gds: top cells [], expected hornachos_map
   CHECK VIEWS FAIL: 2 failed checks

The two GDS lines fail on the stand-in file, and every other line passed.
All 108 compared arcs passed. At SS:

======================  ======================  ==========  ==========  ==========
arc                     port                    model (ps)  block (ps)  difference
======================  ======================  ==========  ==========  ==========
setup, rise             ``axi_wdata[0]``        -394.4      -394.4      0.0
hold, rise              ``axi_wdata[0]``        481.1       481.1       0.0
setup, rise             ``axi_arvalid``         -307.9      -307.9      0.0
setup, rise             ``scan_in[7]``          -575.4      -575.4      0.0
hold, rise              ``scan_in[7]``          663.8       663.8       0.0
clock to output, rise   ``axi_rdata[0]``        939.3       939.7       -0.4
clock to output, rise   ``axi_bvalid``          996.6       997.4       -0.8
clock to output, rise   ``scan_out[7]``         1,574.3     1,575.6     -1.3
setup, rise             ``eq_data[0]``          -4,763.0    -4,763.0    0.0
clock to output, rise   ``ldpc_ext_data[0]``    1,609.0     1,610.4     -1.4
======================  ======================  ==========  ==========  ==========

Input checks agreed to 0.0 ps at every corner, and clock-to-output lay 0.4
to 1.4 ps under the block's own. The block side leaves out clock
reconvergence credit: in a small netlist with the same divider, the
reference pin of the SDC's input delay gave the ``cfg_clk`` inputs 3.4 ps of
credit, which a launch at the top does not get, and the comparison failed by
that much until the credit was left out.

Six port names have no arcs, and the check now requires exactly those:
``scan_en`` and ``scan_mode``, which both modes hold by case analysis,
``axi_awaddr[1:0]`` and ``axi_araddr[1:0]``, which the registers ignore,
and ``axi_bresp[0]`` and ``axi_rresp[0]``, which are tied to 0. The pattern
``axi_*`` had hidden the last four.

An earlier stand-in, made the same way from the database after global
placement with pins (``3_2_place_iop.odb``), gave the same input agreement
but missed the 10 ps clock-to-output tolerance by 17 to 38 ps at TT and FF,
on outputs of both clocks. Its output nets ran unbuffered to the pins, and
the model leaves out their resistance.

Check on a bad input
--------------------

The check was run on a copy of the views whose three models had every timing
group removed from the ``axi_*`` and scan chain 7 pins (165 in each, which
leaves what the release 1.0 script wrote)::

   FAIL liberty SS: 300 arc sets on clock clk, arcs on every port but scan_en, scan_mode, ...
        (also without: axi_aresetn axi_arready axi_arvalid axi_awready axi_awvalid, listed but with arcs: )
   FAIL liberty SS: no setup path from axi_wdata[0] (rise)
   FAIL liberty SS: no path to scan_out[7] (rise)
   FAIL compare SS clock_to_output_fall axi_bvalid: only one side has a value
   CHECK VIEWS FAIL: 113 failed checks

At each corner the port list, 18 measurements and 18 comparisons failed,
and the two GDS lines failed as above.

Shift mode
----------

No model is written from ``shift.sdc``. A trial did so on the stand-in from
``3_2_place_iop.odb``, and its models had arcs on 12 ports only, none of
them a scan port. With ``scan_en`` held high, OpenSTA disables the clock
gate's unconditioned ``CLK`` to ``GCLK`` arc::

   CLK -> GCLK combinational
     Disabled by constant
     ^ -> ^ 3628.55:3897.97
   CLK -> GCLK combinational
     Condition: ENA+(!ENA*SE)
     v -> v 2595.87:2805.57

The kit's ``ICGx1`` describes the rising edge only in that arc, and the
tool disables an arc without a condition once a conditional arc applies.
Registers behind a clock gate then get no rising clock edge in shift. On the
stand-in from ``3_place.odb``, ``check_setup -unconstrained_endpoints``
found 26,536 unconstrained endpoints with ``shift.sdc`` and none with
``func.sdc``. The flow's own shift timing therefore leaves those registers
out. The sign-off command's manual states that it times registers behind a
clock gate whose enable is held at 1, so its shift figures should include
them. Its shift reports were not read for this, and no routed database was
checked.

Use at the top
--------------

The SS model was placed in a small netlist with a divider that makes
``axi_clk`` from the spine clock, a flop on ``axi_clk`` driving
``axi_wdata[0]`` and one capturing ``axi_rdata[0]``, and timed with the
multicycle paths of the integration notes. Setup at ``axi_wdata[0]`` moved
from one spine period after the launch (1,176.5 ps) to two (2,353.0 ps),
and hold stayed at the launch edge. The path from ``axi_rdata[0]`` moved
from one spine period between launch and capture to two, with its hold
check at the launch edge. The four address bits without arcs give a warning
there (``is not a valid endpoint``).

The models were written a second time after the last change to
``flow/views.tcl``, which moved its procedure, and were identical.

Not run
-------

* the views of a final routed and extracted database, and the GDS part of
  the check,
* the clock-to-output comparison on routed output nets, which decides the
  10 ps tolerance,
* any model of the shift mode beyond the trial above.
