r30: the fixed outline, stopped in the route stage
=================================================

``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` in a fresh clone of
28bfe9d (RTL 8022bd1, the floorplan on the outline fixed at RTL freeze, the
slew split), with build/ an empty folder, started 2026-12-28 18:56:23 UTC.
It was stopped by hand at 20:47:51 UTC, in the detailed route of the route
stage's first repair round, when a defect report against 8022bd1 called for
a second RTL change (6d5f36c) before the layout: a run of 8022bd1 could no
longer be the layout to sign off. Its figures, read from its logs, are of
8022bd1 on the fixed outline.

- Floorplan: ``at 53% and 1:1.5 the area would give a die of 150.552 x
  225.720 um``; die 150.336 x 225.720 um, core 148.176 x 223.560 um,
  utilization 53.11%.
- Clock tree (14 min 33 s): ``core_clk`` arrivals 285.4 / 287.2 / 315.5 /
  355.6 / 364.1 ps (min, 1%, median, 99%, max) on the estimate, 210 leaf
  nets padded.
- Global route (10 min 52 s): 0 overflow (24.66% usage); setup -62.07 ps
  and hold -35.80 ps before its repairs, +9.15 and +2.94 ps after; 410,
  19 and 1 hold endpoints mended with chains in three passes, 682 cells
  added or resized.
- Detailed route: 0 violations. Repair round 1's extraction: setup +27.30
  ps, hold -1.05 ps, 165 slew misses; the slew repair buffered 14 nets (18
  buffers), 123 of 126 hold endpoints under 8 ps were mended, and the slew
  split put 42 of 65 loads of one net (net10438, the same balance FIFO
  write select as r28's net10431) behind a buffer for its 21 remaining
  misses. The round's detailed route was running when the run was stopped.

Nothing after the route stage ran: no sign-off and no own check.

The floorplan's outline check was also seen to fail on a bad input: with
``FLOORPLAN_DIE_WIDTH=150.3`` on r30's synthesized netlist, the floorplan
stopped with ``[ERROR FLW-0986] die 150.3 x 225.720 um: its core, 1.08 um
in, holds 2743.3333 sites and 414.0000 pairs of rows``.
