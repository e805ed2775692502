Whanganui-SSM specification
===========================

Whanganui-SSM is the DSC substream multiplexer and DSI packetizer of a phone
display host. It takes the coded groups of up to four DSC slice encoders,
multiplexes each slice's substreams into mux words in the order in which the
receiver's decoder asks for them, cuts each slice's stream into one chunk per
line, joins the chunks of a line into one DSI long packet, and stripes the
packet over four PHY lanes. It is one flat hard block in ASAP7 at 850 MHz,
instantiated twice in the SoC (main and cover panel). The ports, registers and
the outcome of every request are given in the interface document of this
folder. This document gives the structure, the sizes and margins, the clocking
and the floorplan.

The standards cited are VESA Display Stream Compression (DSC) Standard,
version 1.2 (DSC 1.2), and MIPI Alliance Specification for Display Serial
Interface, version 1.3 (DSI 1.3).

Data flow
---------

Each slice is an independent pipeline on its own gated branch of ``core_clk``
up to its chunk buffer. The packet unit and the lane FIFO's write side are
shared on ``core_clk``, and the lane distributor runs on ``lane_clk``.

.. list-table::
   :header-rows: 1

   * - unit
     - per
     - function
   * - input stage
     - slice
     - registers one group (4 x 36 data bits, 4 x 6 size bits) and drives
       ``enc_ready``
   * - packer
     - substream
     - appends each element to a bit accumulator and writes 64-bit entries of
       the substream's bitstream to its balance FIFO
   * - balance FIFO
     - substream
     - one 64 x 64 1R1W SRAM (``fakeregfile_64x64``), pointers, and a read
       staging register that cuts W-bit words out of the 64-bit entries
   * - size FIFO
     - slice
     - each group's four sizes until the decoder model consumes them
   * - decoder model and scheduler
     - slice
     - the receiver's funnel shifters after the mux delay, one word a cycle
   * - chunk writer
     - slice
     - packs mux words into 64-bit entries, cuts chunks, pads the slice's end
   * - chunk buffer
     - slice
     - one 128 x 64 1R1W SRAM (``fakeregfile_128x64``), two halves of 64
       entries, one chunk each
   * - packet unit
     - block
     - line credits, header with ECC, chunks in slice order, CRC-16, null and
       end-of-transmission packets, 64 bits a cycle
   * - lane FIFO
     - block
     - 8 x 64-bit asynchronous FIFO, Gray pointers, written on ``core_clk``,
       read on ``lane_clk``
   * - lane distributor and lane clusters
     - block
     - byte striping over four lanes, HS request, forwarded clocks
   * - register file
     - block
     - APB slave on ``apb_clk``, geometry, derived values, commit checks
   * - configuration transfer and interrupts
     - block
     - commit crossing, ``core_clk`` shadow registers, interrupt status,
       ``irq``, status copy to ``apb_clk``
   * - gate control
     - block
     - always-on enables of the first-level clock gates

The number of slices in parallel is the parameter ``SLICES`` of the top,
which every size below follows. It is 3. Four slices were planned at about
55,000 cells, and the rule was to take the count nearer 50,000 placed
instances. The first synthesis gave 126,000 cells with four slices and 97,000
with three (run records r01 and r03), so three slices were chosen, with 15
SRAMs and a line taken in 160 groups a slice. The count is 1.7 times the
plan's estimate, mostly in the size FIFO (128 records of 24 bits in
flip-flops, with its read multiplexer, about 4.5 cells a bit) and in the
balance FIFO's read staging.

.. list-table::
   :header-rows: 1

   * - unit, four-slice synthesis
     - cells
     - flops
   * - size FIFO, each slice
     - 15,042
     - 3,278
   * - balance FIFOs, four a slice
     - 7,508
     - 788
   * - packers, four a slice
     - 6,168
     - 644
   * - chunk writer, each slice
     - 3,200
     - 431
   * - packet unit
     - 3,253
     - 572
   * - register file
     - 1,391
     - 137
   * - lane FIFO
     - 1,194
     - 565
   * - configuration and interrupts
     - 407
     - 129

Substream multiplexing
----------------------

The mux word size ``W``, the thresholds ``T[j]`` and the mux delay ``D``
follow DSC 1.2, section 6.8, and are tabulated in the interface document.
``T[j]`` is the standard's maxSeSize: ``4 bpc + 4`` for luma, the same for
the chroma of RGB after the colour transform, and ``4 bpc`` for the chroma
of YCbCr and of the native formats. ``D = W + T[0] - 1`` is 83, 91 and 115
groups at 8, 10 and 12 bits per component.

A mux word for group ``g`` leaves only after group ``g + D`` has been taken.
This guarantees that the word's bits are present. When substream ``j`` asks
for a word in group ``h``, its fullness is below ``T[j]``, so the word ends
at most ``T[j] + W - 1 <= D`` bits beyond the bits consumed before group
``h``. Every active element holds at least one bit, so groups ``h`` to
``h + D - 1`` carry at least ``D`` bits of substream ``j``, and the word is
complete once group ``h + D - 1`` is in. The rule waits for one group more,
which covers the packer's write latency. The bits can still sit in the
packer's accumulator, because the balance FIFO is written in whole 64-bit
entries. The read staging takes such bits from the accumulator and skips them
when their entry is read later.

After a request the fullness is at least ``T[j]``, because ``W >= T[j]`` at
every depth, so the fullness never goes negative when a group's sizes are
subtracted.

Rules settled by the protocol models
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The two Murphi models (``make model``, described with their sizes and
findings in the model folder's reference page) forced the following rules.
Each counterexample they found is replayed at full size by a testbench run.

- A group counts for release once its bits are in the SRAM or the packer's
  accumulator. The end of a slice counts once every active packer has written
  its padded last word, with the same write latency.
- Near the end of a slice the recurrence can request a word past the padded
  end of a substream (at most one a substream, because ``T[j] <= W + 1``).
  Such a request reads no FIFO, and the scheduler sends ``W`` zero bits.
- The read staging takes missing bits from the accumulator in the cycle of
  the read, or from the write data at that edge, and completes a partly taken
  entry from the packer's write data when that entry is written. A word can
  need the rest of one entry and the start of the next.
- The entry being read stays in use until the staging has taken all of it,
  so the packer never writes the entry being read, and the SRAM's
  read-during-write behaviour is never relied on.
- The size FIFO needs at least ``D + 1`` records.
- After a slice's last word, the next slice's words wait until the all-zero
  chunks for the rest of the slice have been written.

Storage bounds
^^^^^^^^^^^^^^

While the model waits with group ``h`` at its head, substream ``j`` holds at
most the bits of groups ``h`` to ``h + D - 1`` that have not yet been read
into words, plus the group in the input stage.

.. list-table::
   :header-rows: 1

   * - bits per component
     - ``D``
     - worst bits held, ``36 (D + 1)``
     - SRAM capacity
     - size FIFO records needed, ``D + 1``
   * - 8
     - 83
     - 3,024
     - 4,096
     - 84
   * - 10
     - 91
     - 3,312
     - 4,096
     - 92
   * - 12
     - 115
     - 4,176
     - 4,096
     - 116

At 12 bits per component the SRAM alone is 80 bits short, so the packer's
accumulator and the read staging register count as balance storage, and
``enc_ready`` is computed from exact bit counts of every group in flight. The
size FIFO has 128 records. The margin above ``D + 1`` absorbs the model's lag
behind the input, which grows by one cycle for each group in which two or
more substreams need a word.

Throughput
----------

The target panel is 1440 x 3200 at 120 Hz and 8 bits per pixel. A line lasts
1 / (120 x 3200) = 2.604 us, which is 2,214 ``core_clk`` cycles and 488
``lane_clk`` cycles. The payload is 1,440 bytes a line (4.42 Gb/s). With four
slices a slice line is 360 pixels, 120 groups and a 360-byte chunk; with
three it is 480 pixels, 160 groups and 480 bytes.

The lanes carry 64 bits a ``lane_clk`` cycle (12 Gb/s). A line's burst is the
1,446-byte long packet, a 6-byte null packet and the 4-byte end of
transmission, 1,456 bytes in 182 lane cycles, so the lanes are busy for 37%
of each line. The packet unit writes 8 bytes a ``core_clk`` cycle, 4.5 times
the lanes' rate. The 8-entry lane FIFO runs empty inside a burst only when the
``lane_clk`` period is under 2.75 times the ``core_clk`` period (4.53 here),
because its entries must cover the round trip of an entry through both
pointer synchronizers and the packet unit's pipeline (interface document,
Requests that meet).
The slices take a line's groups in 120 or 160 cycles, 5% or 7% of the line,
and the block is idle for the rest.

Clocks and crossings
--------------------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - setup / hold uncertainty
   * - ``core_clk``
     - display PLL, west edge middle
     - 1.176 ns (850 MHz)
     - 35 / 10 ps
   * - ``lane_clk``
     - D-PHY word clock, east edge middle
     - 5.333 ns (187.5 MHz)
     - 160 / 10 ps
   * - ``phy_lane<n>_clk``
     - generated from ``lane_clk`` on each output port
     - 5.333 ns
     - 0 / 10 ps
   * - ``apb_clk``
     - peripheral fabric, north edge
     - 10 ns (100 MHz)
     - 300 / 10 ps

The three source clocks are asynchronous to each other. Each crossing is
bounded by ``set_max_delay -ignore_clock_latency`` of one ``core_clk`` period
with ``set_false_path -hold``. No clock groups are used.

.. list-table::
   :header-rows: 1

   * - crossing
     - scheme
   * - lane FIFO write pointer to ``lane_clk``, read pointer to ``core_clk``
     - Gray code through two-flop synchronizers
   * - lane FIFO words
     - held data, qualified by the synchronized write pointer
   * - geometry to the ``core_clk`` shadow
     - held data, qualified by a synchronized request and acknowledged back
   * - interrupt clear and enable writes
     - the same handshake, applied at once
   * - status to ``apb_clk``
     - held data with a handshake, refreshed continuously
   * - reset indications between domains
     - level through a two-flop synchronizer, which realigns the handshakes
       without raising a request
   * - reset inputs
     - reset synchronizer per domain, asserted asynchronously and released on
       the domain's clock

Held data is stable for at least two destination cycles before its qualifier
arrives, so the bound of one ``core_clk`` period is safe at any phase.

Resets
^^^^^^

Control registers reset synchronously, because the kit's scan flops have no
asynchronous reset, and data storage has no reset. Every clock gate is forced
open while its domain's synchronized reset is asserted, so that a gated
register sees the reset. The forwarded-clock gates are the exception: they
clock no register, and the forwarded clocks stop in lane reset.

The minimum lengths in the interface document cover the reset synchronizer
(two edges), the gate opening (one edge), the synchronous clear (one edge),
and the time for the other domains to see the reset indication through their
synchronizers (three of their cycles). For ``core_rst_n`` the slowest
observer is ``apb_clk``: 3 x 10 ns = 30 ns, or 26 ``core_clk`` cycles, plus
4 of its own, which 64 cycles cover twice over. For ``lane_rst_n`` the core
side sees the indication within 3 ``core_clk`` cycles (3.5 ns), less than one
lane cycle, so 4 lane cycles would do and 8 are required. For ``apb_rst_n``
the same reasoning gives 8 ``apb_clk`` cycles.

Modes and test
^^^^^^^^^^^^^^

There are two modes, ``func`` and ``shift``. In ``shift`` every clock port
carries the 100 MHz scan clock, and ``scan_en`` and ``test_mode`` are 1; in
``func`` both are 0 by case analysis. Scan is full. Chains are built per clock
domain and balanced within a domain: chains 0 to 7 on ``core_clk``, 8 on
``lane_clk`` and 9 on ``apb_clk``. No chain ends on a synchronizer's first
stage. Within a domain the chains follow the leaves of the clock tree, so
that consecutive flops share their clock net wherever they can and a shift
step keeps its whole clock path in common. The reset synchronizers' flops
have an asynchronous reset and are not on a chain. ``scan_en`` drives the
scan multiplexers and the test enable of every clock gate, and
``test_mode`` bypasses the reset synchronizers.

Power and clock gating
----------------------

In panel self-refresh the core clock runs with no groups and the lanes in low
power. Standard-cell power there must be at most 15% of the sustained
workload's. The slices work about 5% of each line, so the idle floor is what
matters. Gating has two levels. The first-level gates (one per slice, one for
the packet unit, one for the lane FIFO's write side) sit beside the
``core_clk`` pin, so that only a short trunk runs ungated, and are enabled by
the always-on gate control, which watches the timing strobes and each unit's
busy output. Every gate enable comes from a register. Each slice's group
register and ``enc_ready`` are clocked by the ungated ``core_clk``, so a
group is taken while the slice's gate is closed, and the group register's
valid bit holds the slice busy for the next edge, which opens its gate.
The enable of a gate beside the clock pin has about the tree's insertion
less time than a register path, so an input port cannot drive it. Register
banks below are gated by their enables with the kit's ICG through synthesis
clock gating, so that only the written size FIFO record and the active packer
registers are clocked. In the layout each gate below the first level is
copied once per cluster of the sinks that it clocks, and each copy sits by
its cluster and drives it directly, with no buffer tree between nested
gates; a copy keeps its gate's enable and test enable. The SRAM clock pins are sinks of their slice's gated
tree. ``lane_clk`` logic is gated when no burst is in progress, and the
register file is clocked only during an APB access or a crossing.

Cells are mapped, placed, clocked and repaired in LVT. SLVT is used only
where a path needs it (at most 28% of cells) and is kept out of the clock
tree and the always-on control, because its leakage is about ten times
LVT's. Once the routed design has had its last repairs, every LVT or SLVT
cell whose paths keep their slack takes the next higher threshold (SLVT to
LVT, LVT to RVT; the three share outline and pins, so no wire moves),
judged for setup at SS and for hold and setup at FF, one corner at a time,
against 20 ps of setup and 5 ps of hold or each endpoint's own slack where
that is less. The clock network, the lane pin cells and the forwarded
clocks' delay cells keep their threshold. On release 1.0's layout this
gave 98,384 cells the higher threshold and cut leakage at TT by three
quarters (a study on r21, and r24 with the flow's stage).

The routed tree's spread can differ from the tree stage's estimate (r31:
73.2 ps estimated, 82.3 ps routed at SS). The last step before the final
stage measures the ``core_clk`` skew as the clock check does and, while it
is over the 80 ps limit less a 4 ps margin, gives the LVT cells that drive
the earliest registers' clock pins their RVT twin, at SS and then at FF.
It only slows early leaves: SLVT stays out of the clock network.

Hold is repaired with the kit's delay cells (HB1xp67 to HB4xp67), which the
platform bars from synthesis and other repair. HB4xp67 gives about 35 ps at
FF for the area of a BUFx4, where a BUFx2 gives 13 ps, so the same hold
margin takes about a third of the cells, at the same setup cost at SS for
each ps of hold.

Insertion budget
^^^^^^^^^^^^^^^^

The insertion delay of ``core_clk`` must be at most 350 ps at the slow corner
with derate, SRAM clock pins included, and its skew at most 80 ps. The tree
stage's estimate should come to 330 ps or less. The detailed route moved the
tree of r11 30 to 55 ps later than its estimate and the rebuilt tree of r14
17 ps earlier. The budget below is the
path to the farthest register, in the south or north band, 150 um from the
pin. It is computed by ``flow/scripts/clock_budget.py`` from the kit's
slow-corner tables and the platform's wire figures, with a late derate of 5%.

.. list-table::
   :header-rows: 1

   * - stage
     - cells and load
     - budget (ps)
     - arrival (ps)
   * - pin and root buffer
     - the SDC's BUFx2 driver, one BUFx24 beside the pin driving the five
       first-level gates and the ungated buffer
     - 48
     - 48
   * - first-level gate
     - ICGx8DC beside the pin
     - 36
     - 84
   * - trunk
     - 150 um of M7 at the default width and double spacing to the band's
       tree root
     - 26
     - 110
   * - tree
     - two BUFx24 levels, 40 um of wire each
     - 84
     - 194
   * - leaf buffer
     - BUFx24 driving 16 gate copies over 60 um
     - 68
     - 262
   * - gate copy
     - ICGx4 driving 24 registers over 35 um
     - 61
     - 323

The tree is then sized to its loads: each buffer of the ungated tree and of
the trees below the first-level gates takes the smallest buffer that keeps
the slews of its net under 40 ps on the estimate and lets no register or
register file clock pin below it arrive later than the median register or
its own arrival, whichever is later. The budget above is the path of the
latest registers, which sizing leaves as late or earlier; the early
registers may come later, up to the median, which leaves less for the
latency pads. On r23's placement the sizing made 298 of 480 such buffers
smaller and every quantile of the arrivals 10 to 12 ps earlier, since the
smaller buffers load the levels above less (r24).

The 7 ps left against the estimate's 330 ps leaves no room for the builder's
extra buffer where a net feeds both registers and gates, so the trunk must
run on M6 or M7: on M5 the same 150 um takes about 44 ps of wire. Every clock
net that feeds only buffers and gates, from the pin to the gated trees' leaf
buffers, is routed at double spacing, which cuts its coupling. The kit's
width tables allow no double width (M4 and M5 take 0.024 or 0.120 um, M6 and
M7 0.032 or 0.160 um), and a 0.048 um trunk width left the detailed route
with rect-only violations on M5 that it did not clear (run r17). The tree
stage reads every clock net at M5's resistance, so its estimate of the far
bands is pessimistic: on r14 the routed insertion was 347.2 ps against an
estimate of 364.7 ps.

The enable of a gate copy is captured at the copy's clock pin, which is one
gate delay (about 55 ps) ahead of the registers that launch into it, and the
kit's ICG needs about 45 ps of setup against a flop's 25 ps. An enable path
therefore has about 75 ps less than a register path, or about 980 ps of
logic and wire at the slow corner, and the enables of synthesis clock gates
that decode a FIFO pointer are the deepest such paths.

Lane outputs
------------

Each lane's output cluster holds that lane's 16 data flops, its HS request
flop, the enable flop and clock gate of its forwarded clock, and a fixed delay
in the forwarded-clock branch, all on one leaf of the ``lane_clk`` tree. The
tree builder clusters the ``lane_clk`` sinks by place and splits each lane's
flops over two leaves, so the tree stage's post hook moves the gate onto the
leaf of most of the lane's output flops and the others onto that leaf: an
output whose flop shares less clock path with its forwarded clock gets less
common path credit from the timer and widens the lane's window (lane 0's
``data[15]`` in run r25, 6.2 ps at SS). The
delay is a hold buffer (HB1xp67) followed by a BUFx4 that drives the pin, so
that the pin's load does not set the delay. With the hold buffer alone driving
the pin (about 157 ps at SS and 74 ps at FF into 18 fF), the clock left 25 to
90 ps after its data at SS on the trial tree of run r06. The pair alone takes
about 74 ps at SS and 38 ps at FF, and with the gate the branch takes 92 to
95 ps and 49 to 50 ps, which centres the window at both corners with about
8 ps to spare at SS. The window depends on the output flops' and pin
buffers' cell types as well: the output flops are SDFHx1 in SLVT, and every
inverter and buffer between an output flop and its pin is set to SLVT at
its size and marked dont_touch in the ECO stage, since no stage of the flow
times the lane pins (its sessions load both corners, which mixes the
generated clocks' latencies). With the pin buffers left in LVT the late
data of lanes 1 to 3 came 9 to 11 ps over the window at SS (run r19). Each
output flop's QN drives only its pin's inverter and a buffer beside the
flop that starts its scan hop (BUFx2, dont_touch, placed by the tree
stage), since a scan hop that leaves the cluster put up to 6.4 fF on the
QN and made its data 20 ps later (run r19). The
delay cells and the gate are marked dont_touch. On the routed layout each
lane's window sits where its own wires put it (release 1.0: lane 1's
latest data at +36.0 ps at SS, 4.0 ps inside the limit), so after the
threshold voltage stage each lane's delay cell and pin buffer take the
threshold, their own (LVT) or RVT, that gives the lane's pins the largest
smallest output setup and hold slack over SS and FF as the constraints
count them, with the forwarded clocks' 1 ps setup and 10 ps hold
uncertainty: the flow measures the four combinations with the clock check
itself and keeps the best for each lane (a tie keeps fewer RVT cells).
RVT only delays the forwarded clock, which suits windows that sit late; it
cannot narrow a lane's spread of outputs. The PHY samples on the falling edge with
0.9 ns setup and 0.6 ns hold, which a 40 ps window meets with over 1.7 ns to
spare.

Floorplan
---------

The outline is a rectangle 2:3 wide to tall at 53% starting utilization.
The floorplan script derives it from the synthesized cell area with scan
flops and the macro area: for the frozen RTL the die is 150.3 x 225.7 um
(commit d8c885f). Data flows from west to east. Each slice has a horizontal band, slice 0 at
the north, with its encoder pins on the west edge beside it. In each band the
input stage, packers and most of the size FIFO sit in the west part; the four
balance FIFOs stand in one row as two facing pairs (the west macro of each
pair mirrored with its pins east, the east one as drawn with its pins west),
so that each pair's pins share one channel; the chunk buffer sits at the east
end, mirrored so that its pins face east. A strip along the east edge holds
the packet unit at mid height, the lane FIFO and distributor, and the four
lane output clusters at their pins. A strip along the north edge holds the
register file, the configuration transfer and the interrupts beside the APB
pins.

All SRAM pins are on one edge in M4, so macros stand only as drawn (R0) or
mirrored about the vertical axis (MY). Halos leave room for the hold buffers
that the SRAMs' 50 ps hold time needs, and M5 to M7 route over the macros.

The east-edge pin order follows the PHY's lanes, lane 0 at the north, each
lane's clock pin in the middle of its data pins. It is a committed file of
the flow.

Power grid
^^^^^^^^^^

The grid has M1 and M2 rails, M5 and M6 straps over the standard cells, M7
straps, and M8 and M9 straps that carry the block's supply pins. The SoC
feeds the block at its M9 pins, so those pins are the feed points of the
static drop analysis. The SRAMs draw 1.2 mW each (64 x 64) and 1.8 mW
(128 x 64), 19.8 mW with three slices and 26.4 mW with four, and dominate the
static drop. The drop limit is 3% of the supply on each rail, for this level
alone; a parent level adds its own drop on top.

Verification
------------

The self-checking top-level testbench is written from the interface document
by someone other than the RTL's author. It holds its own reference model of
the multiplexing, chunking and packets, and a lane receiver that merges the
four lanes and checks every burst. Its runs and what they cover are listed in
the testbench's verification plan. A bit-exact reference model in Python
(``model/``) computes the same byte streams from groups and register settings,
writes vector files that one testbench run replays, and measures the size
FIFO lag and the balance storage occupancy on the workloads. Two small Murphi
models check the substream mux protocol and the slice pipeline before and
beside the RTL (``make model``).
