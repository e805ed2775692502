r14: ``make signoff`` from a clean clone with the rebuilt tree stage, started
=============================================================================

``make global-route NUM_CORES=4`` in a fresh clone of 26e99cb, with
``build`` a link to an empty folder, beside r12's last stages. It stopped at
global route by design: the detailed route (about 2 h 30 min) and the ECO
stage's route from no wires (as long again) did not fit in this session.
The build is kept outside the repository, so that ``make signoff
NUM_CORES=8 SIGNOFF_ARGS=--record`` in the same clone can continue it; its
stamps then redo only what changed since.

Stage times (ORFS's own lines, 4 threads):

::

   synthesis                1:12
   floorplan                0:25
   global placement         4:20
   resizing, detailed placement   1:29
   clock tree               9:54
   global route            20:49

The placement repeats r11's: the tree stage's lines are those of r13's
trial 7 on r11's placement, line for line.

::

   (clock tree)
   [INFO FLW-0942] 5 first-level core_clk gates beside the pin
   [INFO FLW-0943] 504 core_clk gates below the first level drive their sinks directly, 1734 copies added
   [INFO FLW-0938] 439 leaf nets padded, 534 delay buffers. core_clk arrivals 289.7 / 294.0 / 323.0 / 355.5 / 363.7 ps (min, 1%, median, 99%, max)
   [INFO RSZ-0032] Inserted 11780 hold buffers.
   [INFO FLW-0939] pass 1: 3162 hold endpoints under the margin after repair, 3154 mended with buffer chains
   [INFO FLW-0939] pass 2: 779 hold endpoints under the margin after repair, 771 mended with buffer chains
   [INFO FLW-0939] pass 3: 260 hold endpoints under the margin after repair, 252 mended with buffer chains
   worst slack min 3.40

   (global route)
   Total          4465387       1089051           24.39%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 832093 um
   worst slack min -4.99
   [INFO FLW-0940] global route, pass 1: 1521 hold endpoints under the margin, 1489 mended with buffer chains
   [INFO FLW-0940] global route, pass 2: 40 hold endpoints under the margin, 8 mended with buffer chains
   [INFO FLW-0940] global route, pass 3: 32 hold endpoints under the margin, 0 mended with buffer chains
   [INFO FLW-0941] global route: 1497 hold buffers added
   worst slack min -1.02
   worst slack max -114.26     (flow session, both corners, lane pins)

Against r11 at the same stage: 1,497 chain buffers at global route instead
of 4,608, and the stage took 21 min on 4 threads instead of 32 min on 8.
32 endpoints stay under the 8 ps margin with none mended, the worst at
-1.0 ps: their setup slack at SS is too small for a chain by the mending
rule (100 ps a buffer), so they are left for the ECO stage. Not read yet:
which endpoints these are.
