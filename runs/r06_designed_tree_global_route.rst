r06: designed clock tree, first routed layout
=============================================

The trial netlist with the slice gates enabled from registers (RTL of commit
1c4ba9d, 95,828 cells at synthesis) was taken through placement, the
designed clock tree stage and global route with the flow of commit b44bf7e,
global route without timing repair as in ae5418c, then detailed route,
the final stage and GDS.

Clock tree
----------

The tree is built on explicit clock nets. The RTL's gates each get a tree,
and the 233 gates that synthesis added with at most 40 registers, spread
over at most 30 um, drive them directly as ICGx3. The builder's root
buffers are moved beside the clock pins, and leaf nets that arrive more than
30 ps before the median register get a buffer chain.

::

   [INFO FLW-0936] 283 clock nets get a tree, 233 gates drive their registers directly
   [INFO FLW-0938] 183 leaf nets padded, 304 delay buffers. core_clk arrivals
                   380.2 / 383.3 / 411.4 / 470.3 / 494.2 ps (min, 1%, median, 99%, max)
   [INFO RSZ-0032] Inserted 16860 hold buffers.
   worst slack max -71.50
   worst slack min -105.56

The arrivals above are at SS without derate, with clock wires estimated on
M5. ``make check-clocks`` on the same database reads the platform's default
clock wire resistance (51 ohm/um, not M5's 19) and the 5% derate, so its
figures are higher. They are estimates from placement.

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - r04 (stock tree)
     - r06, SS
     - r06, FF
   * - ``core_clk`` insertion, min / mean / max
     - 350 ps
     - 506 / 572 / 687 ps
     - 402 / 491 / 623 ps
     - 263 / 340 / 458 ps
   * - ``core_clk`` global skew
     - 80 ps
     - 180 ps
     - 221 ps
     - 195 ps
   * - register file clock pins
     - 350 ps
     - 538 to 603 ps
     - 417 to 514 ps
     - not read
   * - ``lane_clk`` insertion
     - 350 ps
     - 199 ps
     - 190 ps
     - 119 ps
   * - lane windows
     - +/-40 ps
     - -232 to -118 ps
     - -90 to -25 ps
     - -39 to +7 ps
   * - forwarded-clock spread
     - 150 ps
     - 18.9 ps
     - 18.9 ps
     - not read

Diagnosis. Two gate levels in series do not fit the 350 ps insertion cap at
SS. An ICG takes 60 to 135 ps there with real loads (the plan assumed 25 ps),
so a register behind a slice gate and a second-level gate carries two of
them on top of the trunk and the tree. Padding at SS also leaves the tree
unbalanced at FF, where gates and buffers scale differently, and the scan
chains, stitched by location before the tree, join registers clocked up to
120 ps apart. That is where the hold buffers go. The lane windows at SS were
outside because the hold buffer alone drove the pin (157 ps into 18 fF); the
RTL now puts a BUFx4 behind it (commit 5789b5b).

Global route
------------

The first global route ran the stage's timing repair. Its hold repair stalled
and was stopped after 56 minutes::

   3750 |  0 | 6463 | 0 | +2.4% | -81.192 | -4818.721 | gen_slice[0].u_slice.u_size_fifo.storage[4][8]_reg/SI

The second ran without repair (commit ae5418c), in 9 minutes::

   Total          4424484       1065004           24.07%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 803360 um

Timing on the global routes, one corner a session, ``func.sdc``:

.. list-table::
   :header-rows: 1

   * - corner
     - setup WNS
     - setup TNS
     - setup misses
     - hold WNS
     - hold misses
   * - SS
     - -66.4 ps
     - -2,975 ps
     - 220
     - -119.7 ps
     - 713
   * - FF
     - +44.5 ps
     - 0
     - 0
     - -84.0 ps
     - 2,107

The setup misses are the balance FIFOs' slot data (131, to -66.4 ps), the
enables of second-level gates on early branches (to -55.1 ps), ``enc_ready``
(-45.1 ps) and packer fill data (-42.5 ps). The hold misses are scan inputs
(size FIFO storage 870 at FF, packer write data 182, balance FIFO slots 134)
and the lane pins, which are judged one corner at a time.

Detailed route, final and GDS
-----------------------------

Detailed routing took 2 h 26 min on 8 threads and 35 GB, and converged::

   [INFO DRT-0199]   Number of violations = 30713.   (first pass)
   [INFO DRT-0199]   Number of violations = 3154.    (first optimization)
   [INFO DRT-0199]   Number of violations = 2022.
   [INFO DRT-0199]   Number of violations = 44.
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 613320 um.
   Total number of vias = 1133814.

The ECO stage was not run on this database: the final stage and the GDS
were made straight from the filled database (``do-5_route do-finish
do-gds``), because its script had not yet run on a routed database. The
flow's own drop analysis reported 2.01% on VDD and 2.22% on VSS. The final
stage wrote no GDS until ``do-gds`` was added to the flow's final target.

Timing on the routed layout, extracted parasitics, one corner a session
(``flow/scripts`` of this run, not sign-off):

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup WNS
     - setup TNS
     - setup misses
     - hold WNS
     - hold misses
   * - func, SS
     - -56.3 ps
     - -1,156 ps
     - 37
     - -119.0 ps
     - 818
   * - func, FF
     - +40.2 ps
     - 0
     - 0
     - -78.6 ps
     - 2,034
   * - shift, SS
     - +693 ps
     - 0
     - 0
     - +2.6 ps
     - 0
   * - shift, FF
     - +764 ps
     - 0
     - 0
     - -18.5 ps
     - 5

The shift figures leave out the registers behind clock gates whose test
enable is held at 1, which OpenSTA passes no edge through; signoff times
them.

Own checks on the final layout, with its SPEF:

.. list-table::
   :header-rows: 1

   * - check
     - SS
     - FF
     - result
   * - ``core_clk`` insertion, min / mean / max
     - 344 / 391 / 469 ps
     - 213 / 249 / 314 ps
     - fails at SS (350 ps)
   * - ``core_clk`` global skew
     - 124 ps
     - 101 ps
     - fails (80 ps)
   * - register file clock pins
     - 349 to 421 ps
     - 219 to 278 ps
     - fails at SS
   * - ``lane_clk`` insertion
     - 179 ps
     - 108 ps
     - passes
   * - lane windows
     - -87 to -33 ps
     - -37 to -1 ps
     - fails at SS (the hold buffer alone drives the pin in this RTL)
   * - forwarded-clock spread
     - 13.4 ps
     - 12.0 ps
     - passes
   * - idle to full-load power (TT)
     - 24.9% (3.66 of 14.70 mW)
     -
     - fails; this RTL has neither the packet gate nor the group register fix
   * - scan shift, ten chains
     -
     -
     - passes, 17,757 flops
   * - SLVT share
     - 4.88% of 113,985 cells
     -
     - passes

Routed clock wires on M5 to M7 took the SS insertion from 623 ps (placement
estimate at the platform's clock wire resistance) to 469 ps.

Sign-off run of the whole level
-------------------------------

``signoff run signoff/whanganui_ssm.toml --out build/signoff/full_r06`` (configuration of a37afdb) on
the r06 layout, both modes, SS, TT and FF, took about 21 minutes. A FAIL whose
only failing item is a pending row means that the check now passes and its
row must go; the pending list has been rewritten from this run. The checks
that miss on their own items are rtl (the layout is of RTL 1c4ba9d, older
than the frozen RTL), structure (two unread address bits, now allowed),
slack, clocks, electrical and record.

::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   FAIL  antenna      0 of 1 items passed, 28 s
   FAIL  placement    4 of 5 items passed, 52 s
   PASS  size         2 of 2 items passed, 54 s
   OPEN  structure    5 of 6 items passed, 65 s
   FAIL  grid         7 of 8 items passed, 80 s
   PASS  design       14 of 14 items passed, 92 s
   PASS  bench        17 of 17 items passed, 97 s
   PASS  coverage     3 of 3 items passed, 140 s
   FAIL  equiv        6 of 7 items passed, 184 s
   FAIL  macros       11 of 12 items passed, 256 s
   PASS  mutants      2 of 2 items passed, 271 s
   FAIL  crossings    11 of 12 items passed, 328 s
   OPEN  electrical   6 of 13 items passed, 398 s
   FAIL  parasitics   3 of 4 items passed, 400 s
   OPEN  slack        29 of 39 items passed, 406 s
   FAIL  corners      11 of 12 items passed, 406 s
   FAIL  lvs          7 of 8 items passed, 436 s
   FAIL  gatesim      24 of 25 items passed, 629 s
   FAIL  power        5 of 6 items passed, 655 s
   FAIL  drc          3 of 4 items passed, 814 s
   FAIL  ir           2 of 3 items passed, 850 s
   OPEN  rtl          4 of 6 items passed, 1131 s
   FAIL  routing      6 of 7 items passed, 1169 s
   FAIL  exceptions   3 of 4 items passed, 1485 s
   FAIL  constrained  19 of 20 items passed, 1485 s
   OPEN  clocks       20 of 22 items passed, 1486 s
   FAIL  sdc          22 of 23 items passed, 1486 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   OPEN  record       0 of 1 items passed, 0 s
   SIGNOFF FAIL whanganui_ssm (not signed off): 7 passed; failed: gatesim, equiv, crossings, placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, sdc, constrained, exceptions; open: rtl, structure, slack, clocks, electrical, record; not applicable: frozen, rebuilt, levels, faults

Worst items::

   setup/func/SS: -0.056274 ns, ...u_packer.end_entry[1]_reg/QN to ...u_balance_fifo.slot_data[36]_reg/D;
                  37 of 37212 endpoints miss
   hold/func/FF: -0.082038 ns, scan_in[0] to gen_slice[0].u_slice.u_size_fifo.storage[4][8]_reg/SI;
                  2219 of 37191 endpoints miss
   output_hold/func/SS: -0.057185 ns, gen_lane[3].u_cluster.data[6]_reg/QN to phy_lane3_data[6]
   slew/func/TT (clocks): 101.64 ps (at most 60), gen_slice[1].u_slice.u_chunk_writer.assembly[4]_reg/CLK;
                  4631 of 17763 pins over
   slew/func/SS (electrical): 58 pins over; worst _171115_/SE 0.3867 ns (at most 0.32)
   port_buffers: scan_in[4], scan_in[5], scan_in[8], scan_out[0], scan_out[1]

Figures: routing 0 violations, 613,320 um of wire; DRC 0 violations; IR
drop 1.02% (7.1 mV) with the M9 straps as feed points; power 58.2 mW on the
workload at TT, of which 44.3 mW are the register files' fixed budgets; die
33,638 um2, 59.8% utilized after the tree and repair; clock latency 358 ps
at SS (mean register arrival), clock skew 157 ps, port skew 124 ps.

Not done in this run
--------------------

The ECO stage, ``make signoff`` as one target and ``--record``. The ECO
stage's script was tried on the global-route database up to its
reroute: its first version crashed in ``find_timing_paths`` objects freed by
an edit (now read before any edit), and has not run since.

Next
----

Restitch the scan chains after the tree by clock leaf, so that a chain's
neighbours share a clock; balance the tree at FF as well as SS; decide
whether a second gate level can stay under the 350 ps cap, or whether the
synthesis gates should take the slice enable and hang on the trunk.
