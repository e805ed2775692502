r13: first-level gates beside the pin and cloned gates, trial on r11's placement
================================================================================

Run r11's final layout missed the ``core_clk`` insertion (522.7 ps at SS
against 350 ps) and skew (170.0 ps against 80 ps). The clock path diagnosis
(``flow/scripts/diag_clock_paths.tcl``, at SS with r11's extracted
parasitics of the routed database before its ECO) walked every register's
clock path back to the pin and found three causes:

- the first-level gates (one per slice, the packet unit's and the lane FIFO
  write side's) sat where the placer and the tree builder put them, 70 to
  140 um from the pin, behind two root buffer levels; as ICGx2 they took 48
  to 138 ps to drive their nets, so the gated trees began 152 to 244 ps after
  the pin. The builder moves a gate to the middle of its sinks;
- every gate below them (the RTL's banks, the packet unit's and lane FIFO's
  inner gates, the gates that synthesis adds) had a tree of its own, two
  buffer levels deep. The packet unit's accumulator registers sit behind
  three gates in series, 8 buffers, 522.7 ps; the lane FIFO's entries behind
  two, up to 493.0 ps; the slices' gated registers 360 to 470 ps;
- routing moved the trees apart: against the tree stage's own estimate of
  the same tree, the slices arrived 10 to 45 ps earlier after routing and the
  packet unit and lane FIFO 30 to 55 ps later.

This trial reran the tree stage of the flow at 5972307 on r11's placed
database (``3_place.odb`` of the frozen RTL, copied into a work folder of its
own), through ORFS's ``do-cts`` on 4 threads, beside r12's ECO stage, then a
global route with the stage's hold mending replaced by the diagnosis, so as
to read the tree with the parasitics of the global routes. It was not routed
in detail, and the figures below are estimates.

Changes (5972307):

- the first-level gates become ICGx8DC and are held firm beside the pin,
  driven by one root buffer of their own, as the specification places them;
- the pin's other sinks (ungated registers and the gates that synthesis put
  on the ungated clock) go behind a buffer beside the pin, whose net gets its
  own tree, so that the first-level gates do not hang on a leaf of it;
- every gate below the first level is cloned, one copy per cluster of at
  most 24 sinks within 16 um (median bisection of its sinks), and each copy
  (ICGx4) drives its cluster directly, with no tree under it. A copy keeps
  every input of its gate: the enable, the clock and ``scan_en``. Gates are
  handled deepest first, so a gate's clusters include the copies below it;
- the builder takes the gates for macro sinks and gave each leaf buffer 4 of
  them; it now clusters them 16 to a leaf within 30 um.

Trials on the way, each read at the tree stage on the placement estimate at
SS after the latency balancing (FLW-0938: min, 1%, median, 99%, max in ps);
each changed one thing, from the paths of the one before:

=====  =====================================================  =========================================
trial  change                                                 core_clk arrivals (ps)
=====  =====================================================  =========================================
r11    tree stage of r11 (reference)                          391.5 / 398.7 / 426.7 / 475.4 / 488.6
1      gates moved beside the pin, gates below cloned         396.3 / 402.3 / 433.2 / 458.1 / 463.0
       (16 sinks, 12 um); the builder moved the first-level
       gates back to the middle of their sinks
2      first-level gates held firm; ungated sinks behind a    327.9 / 329.5 / 358.8 / 389.2 / 392.6
       buffer; clusters of 24 sinks within 16 um
3      that buffer held firm beside the pin (the builder      311.0 / 318.2 / 347.6 / 378.4 / 380.5
       had moved it 70 um)
4      gates 16 to a leaf within 30 um (4 before)             304.6 / 309.6 / 338.6 / 371.0 / 379.1
5      one root buffer of the flow's own for the six cells    287.0 / 290.7 / 319.6 / 352.1 / 360.2
       beside the pin (the builder gave them two levels,
       69 ps)
6      whole stage: stopped on DPL-0033, the firm cells off   -
       the site grid; they are now put on a row's sites
7      whole stage, as committed                              289.7 / 294.0 / 323.0 / 355.5 / 363.7
8      a buffer ahead of each cluster of registers on the     294.5 / 296.1 / 325.4 / 365.5 / 383.0
       tree nets (dropped: the builder then clustered all
       sinks up to 50 um across and the latest leaf got
       worse)
9      register clusters of 20 within 25 um instead of the    287.4 / 293.8 / 322.5 / 361.9 / 373.3
       builder's choice (dropped, worse)
10     SLVT barred while the tree is built (1daadbf): trial   289.7 / 294.2 / 323.4 / 355.8 / 364.7
       7 had put two SLVT buffers on the trunks to the
       packet unit and the lane FIFO; none after it
11     a buffer halfway from each first-level gate to the     289.7 / 295.3 / 324.0 / 355.7 / 372.4
       middle of its sinks, driving the gate's tree
       (dropped, worse)
=====  =====================================================  =========================================

Figures of trial 7, from the stage's own lines:

::

   [INFO FLW-0942] 5 first-level core_clk gates beside the pin
   [INFO FLW-0943] 504 core_clk gates below the first level drive their sinks directly, 1734 copies added
   [INFO FLW-0936] 11 clock nets get a tree, 1 gates drive their registers directly
   [INFO FLW-0937] 17488 core_clk registers, median arrival 323.0 ps
   [INFO FLW-0938] 439 leaf nets padded, 534 delay buffers. core_clk arrivals 289.7 / 294.0 / 323.0 / 355.5 / 363.7 ps (min, 1%, median, 99%, max)
   [INFO RSZ-0046] Found 10003 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 11780 hold buffers.
   worst slack max -111.41
   worst slack min -54.72
   [INFO FLW-0939] pass 1: 3162 hold endpoints under the margin after repair, 3154 mended with buffer chains
   [INFO FLW-0939] pass 2: 779 hold endpoints under the margin after repair, 771 mended with buffer chains
   [INFO FLW-0939] pass 3: 260 hold endpoints under the margin after repair, 252 mended with buffer chains
   worst slack min 3.40
   Elapsed time: 9:34.66

   (global route, no hold mending)
   Total          4465387       1089051           24.39%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 832093 um

Against r11's tree stage: 486 tree buffers instead of 2,310, plus the 1,734
gate copies; 11,780 resizer hold buffers instead of 16,863 and 4,177 chain
buffers instead of 6,066; 122,368 instances after the stage instead of
130,192. The worst setup slack of the stage, -111.41 ps, is at
``phy_lane1_hs_req``, as in r11 (-110.72 ps): the lane pins are read with both
corners loaded, where the generated lane clocks mix corners.

``core_clk`` register arrivals at SS by the gates on the path, on the
placement estimate and with the parasitics of the global routes (diagnosis
script; an RTL gate below the first level counts under its own name where
it kept that name, and S is a gate that synthesis added or a copy of any
gate):

::

   group                                         count   placement estimate      global routes
                                                          min   mean    max    min   mean    max
   ungated, behind synthesis gates                  504  292.6  303.0  310.9  305.2  314.9  324.7
   slice 0                                          821  309.3  324.3  357.2  319.9  333.8  365.2
   slice 0 > S                                     4459  303.4  331.0  354.5  308.4  334.9  362.2
   slice 1                                          821  294.6  308.4  314.3  297.1  311.3  318.5
   slice 1 > S                                     4456  293.3  303.6  319.1  294.4  308.4  327.5
   slice 2                                          821  323.3  341.1  356.5  319.5  338.0  353.8
   slice 2 > S                                     4459  312.5  337.8  363.7  313.4  334.1  358.7
   lane FIFO write side                               8  299.3  299.9  300.5  294.1  296.0  298.0
   lane FIFO write side > entry gates                80  300.2  304.4  310.2  298.6  304.2  312.6
   lane FIFO write side > S                         440  294.1  304.5  320.6  291.3  302.7  321.5
   packet unit                                      147  294.7  301.4  321.2  292.7  299.7  323.0
   packet unit > inner gates                         74  300.7  307.6  311.1  295.1  305.3  310.3
   packet unit > inner gates > S                     23  345.9  352.6  355.2  345.0  351.9  354.6
   packet unit > S                                  220  293.6  305.2  318.3  285.2  302.0  312.1
   packet unit > S > S                               33  321.2  335.5  338.6  316.7  331.9  335.4
   ungated, direct                                  122  289.7  303.6  314.3  290.1  305.6  317.2

   register file clock pins (30), placement estimate: 298.8 to 354.7 ps (r11: 377.6 to 414.1 ps)

The latest register with the global routes' parasitics is in slice 0, at
365.2 ps (skew 80.0 ps over all 17,488 registers):

::

       0.0  port                            -        -  core_clk
      49.6  BUFx24_ASAP7_75t_L            5.1    113.4  core_clk_root_buf/Y
      83.9  ICGx8DC_ASAP7_75t_L           2.1    113.7  gen_slice[0].u_clock_gate.u_icg/GCLK
     171.6  BUFx24_ASAP7_75t_L           84.9    178.2  clkbuf_regs_3_/Y
     201.8  BUFx24_ASAP7_75t_L           84.9    179.6  clkbuf_0_gen_slice[0].u_clock_gate.gated_clk_regs/Y
     243.8  BUFx24_ASAP7_75t_L           92.8    196.8  clkbuf_2_2_0_gen_slice[0].u_clock_gate.gated_clk_regs/Y
     280.9  BUFx24_ASAP7_75t_L           92.8    163.6  clkbuf_3_5__f_gen_slice[0].u_clock_gate.gated_clk_regs/Y
     363.1  BUFx24_ASAP7_75t_L          133.2    161.2  clkbuf_leaf_43_gen_slice[0].u_clock_gate.gated_clk_regs/Y

Diagnosis of what is left: the first-level gates now begin the gated trees
84 ps after the pin (152 to 244 ps in r11). The trunk from the pin to the
far bands (slices 0 and 2) takes 88 to 100 ps; the builder splits a net
that feeds both registers and gates behind one more buffer
(``clkbuf_regs_*``, 30 ps); and its register leaves serve clusters up to
50 um across, 82 ps on the latest leaf. The estimate misses the limit by
about 15 ps and meets the skew limit with no margin, and r11 showed that the
detailed route can move the trees by 30 to 55 ps either way, so the routed
result is not yet known. Not yet tried: a non-default rule (double width and
spacing) on the trunks, and a leaf limit on the register trees that does not
also change how the builder clusters the gates.
