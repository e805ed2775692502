r07: frozen RTL through the clock tree
======================================

The frozen RTL (commit d8c885f, 96,937 cells at synthesis) was taken
through synthesis, placement and the designed clock tree stage with the flow
of commit ee0060d on 6 threads, to measure the two fixes that only a layout
shows: the buffered forwarded-clock delay and the idle ratio. The run stopped
after the tree by choice; it was not routed. Every figure below uses
parasitics estimated from placement.

::

   floorplan: core 148.176 x 223.560 um, die 150.336 x 225.720 um
   floorplan: utilization 52.96%, width to height 0.6660
   [INFO FLW-0938] 325 leaf nets padded, 389 delay buffers. core_clk arrivals
                   382.1 / 394.0 / 423.1 / 470.6 / 484.4 ps (min, 1%, median, 99%, max)
   [INFO RSZ-0032] Inserted 16619 hold buffers.
   idle to workload ratio 14.33% (limit 15%)
   IDLE POWER PASS

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - r06 (trial netlist)
     - r07, SS
     - r07, FF
   * - ``core_clk`` insertion, min / mean / max
     - 350 ps
     - 402 / 491 / 623 ps at SS
     - 423 / 495 / 570 ps
     - 277 / 341 / 406 ps
   * - ``core_clk`` global skew
     - 80 ps
     - 221 ps at SS
     - 147 ps
     - 129 ps
   * - register file clock pins
     - 350 ps
     - 417 to 514 ps at SS
     - 442 to 498 ps
     - 291 to 355 ps
   * - ``lane_clk`` insertion
     - 350 ps
     - 190 ps at SS
     - 191 ps
     - 120 ps
   * - lane windows
     - +/-40 ps
     - -90 to -25 ps at SS
     - -21.6 to +44.7 ps
     - -12.1 to +36.8 ps
   * - forwarded-clock spread
     - 150 ps
     - 18.9 ps at SS
     - 26.7 ps
     - 24.2 ps
   * - idle to full-load standard-cell power, TT
     - 15%
     - 17.4% (r04 database)
     - 14.33% (1.156 of 8.063 mW)
     -

The buffered delay moved every lane into its window at FF and lanes 0, 2
and 3 at SS. Lane 1 misses at SS by 4.7 ps on one output, whose data leaves
44.7 ps after its clock; the spread inside lane 1 is 57 ps, against 40 to
42 ps in the other lanes, so the outlier is that output's flop or pin buffer,
not the delay. The idle ratio now passes, with the packet unit's gate closed
in idle and the group registers loading only taken groups. Both figures must
be read again on the routed layout with extracted parasitics, where the
margins (0.7 points of ratio, about 5 ps of window) can move.

Clock insertion and skew still miss, for the reason given in r06, and hold
repair again needed over 16,000 buffers.
