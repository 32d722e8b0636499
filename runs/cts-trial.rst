cts-trial
=========

A first look at the clock tree: the stock tree builder of the flow, run on the
W = 6 placement of `place-w6-pins <place-w6-pins.rst>`_ with none of the
planned structure (no trunk, no SLVT upper levels, SRAM clock pins left on
the tree) and no repair after it. It shows how far the stock tree lies from
the insertion and skew budget.

What the tools reported
-----------------------

``scripts/check_clock_tree.tcl`` on ``4_1_cts.odb`` at the slow corner with
the placement estimate::

   FAIL  clk/insertion      max 751.3 ps at u_detector.apriori_line[23]$_DFF_P_/CLK (min 594.4, mean 648.9 over 12231 sinks, 16 of them SRAMs), at most 350 ps
   FAIL  clk/skew           156.9 ps (594.4 at u_sample_ram2.u_macro/clk to 751.3), at most 80 ps
   FAIL  cfg_clk/insertion  max 1079.1 ps at u_axil_regs.error_reg[0]$_SDFF_PN0_/CLK (min 1054.6, mean 1064.1 over 620 sinks, 0 of them SRAMs), at most 420 ps
   PASS  cfg_clk/skew       24.4 ps (1054.6 at u_axil_regs.table_byte[17].target[2]$_SDFFE_PN0P_/CLK to 1079.1), at most 80 ps
   CLOCK TREE FAIL: 3 items failed

The stock tree put the 16 SRAM clock pins on a macro tree of their own, which
arrives about 150 ps before the register leaves, and built LVT buffers from
the pin in the southwest corner with no trunk rule.

Decision
--------

The stock tree misses the insertion budget by about 400 ps on ``clk`` and
660 ps on ``cfg_clk``, so the planned structure is needed: the wide-rule SLVT
trunk to the band's centre, the divider tapping the trunk ahead of the core
tree, and the SRAM clock pins hung on the register tree after it is built.
This is the next work on the clock tree.

Not checked
-----------

No timing repair, hold repair or routing followed the tree. The SRAM timing
rests on its typical-only model with a derate.
