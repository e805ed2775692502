r18: a 20 ps latency padding window at the tree stage and global route, on r14's placement
==========================================================================================

A trial for the ``core_clk`` skew (82.1 ps at SS on r14's final layout,
against 80 ps). The tree stage pads each leaf net whose registers arrive more
than ``CLOCK_PAD_WINDOW`` before the median register on the estimate; the
flow's value is 30 ps. Here it was 20 ps, with everything else as in e7fce90,
through ORFS's ``do-cts`` and ``do-5_1_grt`` on 6 threads in a build folder
of its own, on r14's placement (the frozen RTL). Nothing here was routed in
detail.

The tree stage's own lines, 30 ps (the release run of 8b06d3e, whose tree
stage is the same) against 20 ps:

::

   30 ps  [INFO FLW-0938] 445 leaf nets padded, 548 delay buffers. core_clk arrivals 289.7 / 294.3 / 323.5 / 355.8 / 364.7 ps (min, 1%, median, 99%, max)
   20 ps  [INFO FLW-0938] 945 leaf nets padded, 1027 delay buffers. core_clk arrivals 299.2 / 303.2 / 324.5 / 355.8 / 364.7 ps (min, 1%, median, 99%, max)
   20 ps  [INFO FLW-0944] 115 clock trunk nets at double spacing

and the global route stage's (after its setup repair and hold chains):

::

   30 ps  Total  4465398  1100331  24.64%  0 / 0 / 0     worst slack min -3.64   worst slack max 10.91   1094 cells added or resized
   20 ps  Total  4465398  1101718  24.67%  0 / 0 / 0     worst slack min -3.91   worst slack max 10.25   1164 cells added or resized

The estimate's spread falls from 75.0 to 65.5 ps; the latest registers do
not move, so the gain is all at the early end, where r14's routed tree had
gained most (the earliest register 24.6 ps under its estimate, the latest
17.5 ps). Timing at global route is the same within 0.7 ps.

Its cost is in the clock network. The padding cells, counted on the tree
stage's database by tracing each one up through buffers to a clock gate or
to the clock port (a scratch OpenROAD script, not committed):

::

   30 ps  pads behind a gate: 522 (470 BUFx2, 52 BUFx12)   pads on ungated branches: 85 (78 BUFx2, 7 BUFx12)
   20 ps  pads behind a gate: 996 (932 BUFx2, 64 BUFx12)   pads on ungated branches: 111 (95 BUFx2, 16 BUFx12)

Pads put ahead of a second-level gate toggle whenever the gate above them
is open, and the 26 more on ungated branches toggle in idle too. The idle
to full-load ratio kept 0.88 points in r12 (14.12% against 15%), which
about 90 uW more of idle power would use up; this trial's effect on it was
not measured, since ``make idle-power`` needs a final netlist and the
machine's memory was held by the release run's detailed route.

Not adopted: the flow keeps 30 ps until the release run's skew is read. If
that run misses the skew again, this window is the next change to route,
with ``make idle-power`` on its layout.
