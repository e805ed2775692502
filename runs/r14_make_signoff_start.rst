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
-1.0 ps: by the mending rule (100 ps of setup slack at SS for each buffer)
none of them has room for a chain, so they are left for the ECO stage. Not
read yet: which endpoints these are.

Tree stage and global route again, at 1daadbf
---------------------------------------------

After 1daadbf barred SLVT from the tree, the clone was pulled and ``make
global-route NUM_CORES=8`` redid the tree stage and the global route, their
stamps having changed (the stages before them were kept). So r14's build
now stands at global route with the flow of 1daadbf, its earlier stages run
on 4 threads and these two on 8.

::

   (clock tree, 9:29)
   [INFO FLW-0938] 439 leaf nets padded, 542 delay buffers. core_clk arrivals 289.7 / 294.2 / 323.4 / 355.8 / 364.7 ps (min, 1%, median, 99%, max)
   [INFO RSZ-0032] Inserted 11844 hold buffers.
   [INFO FLW-0939] pass 1: 3139 hold endpoints under the margin after repair, 3132 mended with buffer chains
   [INFO FLW-0939] pass 2: 766 hold endpoints under the margin after repair, 759 mended with buffer chains
   [INFO FLW-0939] pass 3: 260 hold endpoints under the margin after repair, 253 mended with buffer chains
   worst slack min 3.39
   worst slack max -100.30     (flow session, both corners, lane pins)

   (global route, 16:53)
   Total          4465399       1089772           24.40%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 832759 um
   worst slack min -24.52
   [INFO FLW-0940] global route, pass 1: 1826 hold endpoints under the margin, 1791 mended with buffer chains
   [INFO FLW-0940] global route, pass 2: 199 hold endpoints under the margin, 164 mended with buffer chains
   [INFO FLW-0940] global route, pass 3: 48 hold endpoints under the margin, 13 mended with buffer chains
   [INFO FLW-0941] global route: 2025 hold buffers added
   worst slack min -1.31
   worst slack max -105.16

The global routes read hold down to -24.5 ps before the chains, against
-5.0 ps with the SLVT trunk buffers; 35 endpoints stay under the margin, the
worst at -1.3 ps, left to the ECO stage. Which endpoints the -24.5 ps were
on was not read.
