pdn-vias
========

Run ``full-w6`` left 619 ``M6.W.2`` markers in the sampled windows, all on
the grid's stacked vias from M5 to M8. Each stack was as tall as the 1.6 um
M8 strap (20 rows of cuts), so its M6 landing was 1.54 um tall against the
0.64 um that M6 allows across its direction.

We built the grid alone on this run's floorplan (``2_3_floorplan_tapcell.odb``
of W = 6) with four forms of the M5-to-M8 connection, streamed each to GDS
with the flow's own merge step, and ran the deck's rules for M4 to M9 and
their vias (the lines of the platform's KLayout deck that name those layers)
on the whole die. The grid-only layout has no signal routing, so rules that
need signal wires do not show here.

==========================================  =======  ==========================
connection                                  M6.W.2   other markers beyond
                                                     the stock rules
==========================================  =======  ==========================
``-cut_pitch 0.078`` (as in ``full-w6``)     2,695    none
``-cut_pitch 0.078 -max_columns 7``          2,695    none (no change)
``-split_cuts {M6 0.078 M7 0.078}``          0        102,410 ``M6.S.1``
``-cut_pitch 0.078 -max_rows 7``             0        none
==========================================  =======  ==========================

The grid now uses seven rows (``flow/pdn.tcl``). Its M6 landing is 0.52 um
tall, under the limit and not an even multiple of the minimum width. The
``V7.M7.EN.1`` markers of ``full-w6`` did not appear on any grid-only layout,
the old one included, so their cause lies with the routed design. The full
run shows whether they remain.

Not checked here: the drop with fewer cuts, which the sign-off drop check
measures on the full run.

Drop on VDD
-----------

Run ``full-w6b`` dropped 3.05% on VDD (limit 3%) with seven rows of cuts,
against 2.75% with twenty in ``full-w6``. The grid forms were compared on
the routed database of ``full-w6b``: the grid was taken out (``pdngen -ripup``)
and built again with each form. The drop was then computed by the
script that the sign-off command had generated for its drop check of
``full-w6b`` (OpenROAD's ``analyze_power_grid`` with that run's power per
instance, layer resistances and bump sources), pointed at each regridded
database outside the project. These are trial figures; the block's figure
is the sign-off command's on a full run (2.73% in ``full-w6c``). Signal wires stayed in place, so these layouts were judged
for drop only. Each form was also built alone on the floorplan and checked
with the deck's upper-layer rules, as above.

=================================================  ========  ==========================
form                                               VDD drop  markers beyond the stock
                                                             rules (grid only)
=================================================  ========  ==========================
as in ``full-w6b`` (M5 0.12 um, 7 rows, 1 column)  3.05%     none
8 rows                                             3.03%     none
M5 straps 0.216 um, 7 rows, 1 column               2.91%     none
M5 straps 0.216 um, 7 rows, 2 columns              2.74%     none
M5 straps 0.216 um, 7 rows, 3 columns              2.66%     7 ``V6.M7.AUX.2`` in the
                                                             via cell (every stack)
M5 straps 0.12 um at half the pitch (2.7 um)       2.64%     none
=================================================  ========  ==========================

The first row reproduces the sign-off figure of ``full-w6b``. More rows
barely help: the M5 straps and the single column of cuts carry most of the
drop. The grid now has 0.216 um M5 straps and stacks of seven rows and two
columns (``flow/pdn.tcl``). It keeps M5's pitch and takes 0.5 um of each
5.4 um for the pair of straps, against 0.62 um for straps at half the pitch.
The next full run measures its drop with the new placement.
