Verification
============

The top-level testbench ``whanganui_ssm_tb`` checks Whanganui-SSM at its
ports against the interface document. It was written from that document and
the specification, not from the RTL, and it never refers to a signal inside
``dut``. It holds its own model of the multiplexing, the chunks and the
packets, drives the encoder links and the APB port, and receives the four
lanes as the PHY does. A run ends with ``BENCH PASS``, or stops at the first
``BENCH FAIL`` with the reason and the simulation time.

The bench runs on Verilator through ``signoff``, once for each of the twelve
runs listed in ``design.json``. Sign-off accepts no more than twelve, so
later checks are added to the run whose subject they share:

.. code-block:: sh

   signoff run signoff/whanganui_ssm.toml --only lock,design,bench

Bench structure
---------------

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``tb/whanganui_ssm_tb.sv``
     - ports, clocks, encoder driver, APB driver, reset watchers, run
       selection
   * - ``tb/ssm_tb_model.svh``
     - reference model of the mux stream, chunks and bursts
   * - ``tb/ssm_tb_lanes.svh``
     - lane receiver and burst checks
   * - ``tb/ssm_tb_flow.svh``
     - content generation, commits, frames, resets and bring-up
   * - ``tb/ssm_tb_tests.svh``
     - the twelve runs and the vector file reader

The clocks run at their stated periods (``core_clk`` from ``+period_ns``,
1.176 ns in sign-off, ``lane_clk`` 5.333 ns, ``apb_clk`` 10 ns), each from a
random phase. The bench buses are sized for four slices. Bring-up reads
``ID``, takes the slice count from it and leaves the slices above it idle.
Each reset is held for its minimum length plus a random extra of up to 16
``core_clk``, 4 ``lane_clk`` or 4 ``apb_clk`` cycles, and the checks start
four lane cycles after the last release. The random seed is derived from the
run name and can be set with ``+seed=N``.

Reference model
^^^^^^^^^^^^^^^

For each slice row the model runs the decoder recurrence of DSC 1.2,
section 6.8, with ``W``, ``T[j]`` and ``D`` from the interface tables. It
fills each request from the substream's bitstream, with zeros past its end,
cuts the mux stream into ``slice_height`` chunks of ``C`` bytes, pads the
last one, adds all-zero chunks where the stream ends early, and flags an
overrun when the stream is longer than the chunks. For each frame line it
builds the burst: the compressed pixel stream packet, the null packet and the
end of transmission packet, with the header ECC of DSI 1.3, section 9.5, and
the CRC-16 of the payload.

For every chunk the model also gives the number of groups that must have been
taken before the chunk can be complete. This is the group that holds the
request of the chunk's last word, plus ``D + 1`` by the release rule, or the
whole slice row when that comes first.

At the start of every run the model is checked against the values typed into
the interface document: the CRC of ``01 02 03`` is ``62C4``, the ECC of
``0B A0 05`` is ``02``, the ECC of the end of transmission header is ``01``,
and ``D`` is 83, 91 and 115. A broken model therefore fails every run.

Encoder driver
^^^^^^^^^^^^^^

Each slice has a queue of groups. The driver offers the head group with
``enc_valid``, keeps data and sizes stable until the group is taken, and
leaves a random idle cycle with a set probability (``gap_percent``). At the
panel's pace a slice may send ``groups_per_line`` groups for each
``disp_line_start``. Otherwise it sends as fast as ``enc_ready`` allows.
While ``enc_valid`` is low, random data and sizes stand on the bus.

Every active element size lies between 1 and the smaller of 36 and ``T[j]``,
as the interface document requires. Inactive substreams carry random sizes,
or in some frames sizes of 36 with all data bits set, which the block must
ignore.

.. list-table::
   :header-rows: 1

   * - content
     - element sizes
   * - workload
     - 4 to 12 bits in substream 0, 3 to 10 in the others
   * - random
     - 1 to 36 bits
   * - flat
     - 1 bit
   * - chroma 1
     - 1 to 8 bits in substream 0, 1 bit in the others
   * - fill
     - 36 bits in one substream for ``D + 5`` groups, 1 bit elsewhere
   * - heavy
     - 24 to 36 bits

Options on top of the content give a black slice (1-bit elements), a heavy
slice row that overruns its chunks, a substream that ends exactly on a word
boundary, the directed first group of sizes 20, 30 and 8, and a last-group
search. The search redraws the last four groups of a slice row until one
substream asks for an all-zero word in the cycle right after its last real
word, following the model's recurrence.

Lane receiver
^^^^^^^^^^^^^

The receiver samples each lane's data and HS request on the falling edge of
that lane's forwarded clock, as the PHY does. It merges the lanes by DSI 1.3,
section 6.1 (byte ``8k + n`` from bits 7:0 of lane ``n`` in lane cycle
``k``, byte ``8k + 4 + n`` from bits 15:8) and checks each burst against the
next line due.

.. list-table::
   :header-rows: 1

   * - check
     - rule
   * - lanes together
     - all four lanes start and end a burst in the same lane cycle
   * - idle data
     - ``phy_lane<n>_data`` is 0 whenever the HS request is low
   * - forwarded clock
     - runs in the cycle before a burst, in every cycle of it and in the two
       cycles after it, and is low otherwise (sampled a quarter period after
       each ``lane_clk`` rising edge)
   * - structure
     - three packets with correct data identifiers, ECC, word counts and
       CRC, whole lane words, and nothing after the end of transmission
       packet
   * - content
     - every byte equals the model's burst for the line
   * - start time
     - the burst starts within its own frame, after at least ``L + 1`` line
       strobes, and after every slice has taken the groups that its chunk
       needs
   * - lane reset
     - from the third lane cycle of a lane reset the lanes are low and the
       forwarded clocks stopped. The first burst after it may skip lines that
       were due, which are counted as lost
   * - core reset
     - a burst cut short by a core reset must be a prefix of the line due

APB driver and watchers
^^^^^^^^^^^^^^^^^^^^^^^

All transfers run in one process, with the APB3 setup and access phases. A
transfer must complete in its first access cycle, except writes to
``IRQ_STATUS`` and ``IRQ_ENABLE`` and the first transfer after an APB reset.
The latter may take up to 4 wait states, because the reset synchronizer holds
the register file in reset for two ``apb_clk`` edges after the port is
released (1 wait state is measured). ``apb_pslverr`` must match the expected
outcome of every access, and ``apb_prdata`` must be 0 when it is high. Reads
of ``STATUS`` and ``IRQ_STATUS`` are made 10 ``apb_clk`` cycles after the
event they check, because the copy can be 8 cycles old.

.. list-table::
   :header-rows: 1

   * - watcher
     - fails when
   * - encoder ready
     - ``enc_ready[s]`` is high from the second ``core_clk`` edge of a core
       reset, or while no commit has been taken
   * - interrupt
     - ``irq`` is high from the second ``core_clk`` edge of a core reset
   * - APB ready
     - ``apb_pready`` is high from the second ``apb_clk`` edge of an APB
       reset
   * - progress
     - no group is taken and no lane word is sent for 20,000 ``core_clk``
       cycles while a frame is due
   * - watchdog
     - a run lasts more than 3 ms of simulated time

A frame is run as follows. The content is prepared and the bits per pixel
fitted to it, the geometry is committed when it changes, ``disp_frame_start``
is pulsed, the groups are queued, and the line strobes start 16 cycles later
at the run's spacing. Once every burst of the frame has matched, the bench
reads ``IRQ_STATUS`` and ``STATUS``. ``frame_done`` must be set, ``overrun``
must equal the model's flag, ``frame_error`` must be set only where the run
caused one, and ``irq`` must equal the OR of ``IRQ_STATUS & IRQ_ENABLE``. A
frame that takes a commit must also show ``commit_done``.

Runs
----

Findings are named by table and row of the design review, for example 1.4
for the fourth row of the first review. The lane receiver in every run
answers finding 1.6.

.. list-table::
   :header-rows: 1
   :widths: 14 66 20

   * - run
     - content
     - finding
   * - ``workload``
     - Two frames of 4 lines of 1,440 pixels at 8 bits per component, RGB,
       8 bits per pixel, with line strobes every 2,214 ``core_clk`` cycles.
       ``enc_ready`` must stay high whenever ``enc_valid`` is high. Prints
       the two figures below and gives the activity for power.
     - 1.8, 1.11
   * - ``idle``
     - Geometry committed, every interrupt enabled, 10 line strobes at the
       panel's pace and no groups. No burst may leave, ``irq`` stays low and
       ``IRQ_STATUS`` reads 0. Its activity stands for panel self-refresh.
     - 1.11
   * - ``depths``
     - Five frames at 10 and 12 bits per component in RGB, YCbCr 4:4:4 and
       native 4:2:0, on virtual channels 0 to 3, with random sizes and 10%
       idle cycles. One frame starts with the directed group of sizes 20, 30
       and 8 at 12 bits per component.
     - 1.4
   * - ``formats``
     - Six frames at 8 bits per component covering the four chroma formats,
       inactive substreams sized 36 with all bits set, one slice alone and
       ``SLICES - 1`` slices.
     - 1.2
   * - ``fill``
     - One substream at 36 bits for ``D + 5`` groups and the others at
       1 bit, at 8, 10 and 12 bits per component, in substreams 0 to 3, with
       ``enc_valid`` always high. Storage must neither overflow nor stall the
       slice. Every slice offers its first group in cycle c+2 of a frame
       start in cycle c and must have it taken there (encoder link), after
       the first commit from reset and from a core reset, with no commit and
       with a commit of the same or a new geometry. The run starts with every
       register and variable at a random value (``+verilator+rand+reset+2``,
       seed 8), so the first reset must leave nothing of the power-up state:
       on 8022bd1, whose slice geometry copies had no reset, the first
       frame's line 0 came out with an empty chunk (``frame 1 line 0 burst
       byte 4 is 00, expected 57``).
     - 1.4
   * - ``release``
     - Back-to-back groups with 1-bit chroma over 600-pixel slices at 8, 10
       and 12 bits per component, and flat content in native 4:2:2, so that
       words are read as soon as the release rule allows.
     - 1.5, 2.1
   * - ``slice_end``
     - One-line slices of full width, a black slice whose stream ends in its
       first chunk, substreams ending exactly on a word boundary at 8 and 12
       bits per component, two line strobes before the first complete chunk,
       an all-zero word right after a substream's last word while the next
       slice row arrives, slices of 2 and 3 lines with one or two groups a
       line, 13-line slices in a 26-line frame, and slices of one group
       (3 x 1 pixels, 1,023 sixteenths of a bit per pixel) after frames of
       30 x 2 slices, every slice offering from c+2. Each slice's words must
       stand in its own chunk (chunks).
     - 1.3, 2.2, 2.3, 2.4
   * - ``backpressure``
     - 30% idle cycles with line strobes every 50 cycles, heavy content at
       12 bits per component, full-width lines with strobes every 100
       cycles, and a frame whose first slice row overruns its chunks followed
       by one that fits. ``enc_ready`` must hold back at least one group.
       Then overruns followed by a commit at the next frame start: one slice
       of 300 x 2 pixels at 10 bits per component, native 4:2:2, with
       36-bit elements and one group every 41 cycles, committed to 255 x 3
       slices at 12 bits 60 to 500 cycles after its last group, and three
       slices whose slice 0 (20% of cycles) still offers the overrun frame
       when the next one starts. The old groups must be dropped under the
       old geometry, ``overrun`` must be set, and the new frame's bursts must
       equal the model (chunks, commit).
     - 1.4
   * - ``apb``
     - Reset values, errors on unmapped addresses and read-only registers,
       read-write fields with address bits 1:0 ignored, ``DERIVED`` for 16
       random geometries, 14 illegal commits, geometry locked while a commit
       is pending, geometry written across a frame start with and without a
       commit, a frame start while busy, clear and enable timing, an event
       swept against its clear, a commit requested again across the one being
       taken, back-to-back clears and enables, and a commit request swept over
       the end of a taken commit.
     - 1.12
   * - ``resets_alone``
     - An APB reset in traffic after one and after two commits, a lane reset
       between bursts (no line lost) and inside a burst (one line lost), a
       core reset in traffic with the next frame's first group offered in the
       first cycle after release, a core reset while idle with a commit
       pending, and an interrupt clear in each of the first 10 ``apb_clk``
       cycles after a core reset. An ``IRQ_ENABLE`` write in each of the
       first 8 ``apb_clk`` cycles of a core reset, one whose setup is 0 to
       60 ns ahead of the reset, and writes of ``4'hF`` then ``4'h7`` in
       each of the first 8 cycles after one: ``IRQ_ENABLE`` must read the
       value written and ``irq`` must follow it on ``commit_done`` or
       ``overrun`` (interrupts).
     - 1.1, 2.5, 2.6
   * - ``resets_min``
     - All three resets together and each alone at their minimum lengths,
       then sweeps: a core reset over 32 cycles of a commit crossing and 12
       cycles around the frame start that takes it, an APB reset over 6
       cycles of a commit crossing, a core reset over 16 points of an
       interrupt clear, an APB reset over 7 cycles of an interrupt clear, a
       lane reset in each lane cycle of a burst, and the three resets applied
       with ``test_mode`` high, where each port must respond after the first
       edge of its clock. Run with ``+random_cycles=0``.
     - 1.1, 2.5, 2.6
   * - ``vectors``
     - Replays the vector files of the reference model (below), after
       checking that the bench's own model gives the same bytes.
     - 1.6

Two sweeps need the exact cycle in which the block does something that the
ports do not show. The commit sweep in ``apb`` starts every trial at the same
phase of ``core_clk`` against ``apb_clk`` (every 1.47 us, the common period of
the two clocks), reads ``CTRL`` in one trial and writes ``CTRL.commit`` in the
next at the same cycle. A write in a cycle where ``CTRL`` reads 1 must leave
no request behind, and a write where it reads 0 must leave one pending. The
event-against-clear sweep in ``apb`` first finds the offset at which an
event survives its clear and then repeats the trial around it, and it fails
if no event ever meets its clear.

Figures
-------

The ``workload`` run prints two figures, which the limits file holds as
goals.

.. list-table::
   :header-rows: 1

   * - figure
     - definition
     - goal
     - result
   * - ``bench_lane_bits_per_cycle``
     - bits sent on the four lanes divided by the ``lane_clk`` cycles with HS
       request high
     - at least 63.5
     - 64.0
   * - ``bench_groups_per_valid_cycle``
     - groups taken divided by the ``core_clk`` cycles with ``enc_valid``
       high, summed over slices
     - at least 1.0
     - 1.0

The results come from ``signoff run signoff/whanganui_ssm.toml --only
lock,design,bench``, which reports all twelve runs passing and
``rtl_simulation_s`` of 1.8 s for the twelve runs together, against a budget
of 40 s.

Assertions in the RTL
---------------------

The RTL's assertions are active in every run, and a failed assertion fails
the run.

.. list-table::
   :header-rows: 1

   * - module
     - assertion
     - stressed by
   * - ``ssm_input_stage``
     - active element size between 1 and 36; no second slice end while one
       is pending
     - ``depths``, ``slice_end``
   * - ``ssm_size_fifo``
     - no write to a full FIFO of 128 records; no pop while empty
     - ``fill``, ``release``, ``backpressure``
   * - ``ssm_packer``
     - no accumulator spill during a slice-end flush
     - ``slice_end``
   * - ``ssm_balance_fifo``
     - every word read is fully staged, both parts of a straddling word;
       staging moves only after a recent request; entries written in order;
       no overflow of 64 entries
     - ``release``, ``fill``, ``depths``
   * - ``ssm_decoder_model``
     - no inactive substream picked; no request to a FIFO that is not ready
     - ``formats``, ``release``
   * - ``ssm_slice``
     - at most one mux word per cycle
     - every run with groups
   * - ``ssm_chunk_writer``
     - no queue overflow; chunks handed over and read only when ready
     - ``slice_end``, ``backpressure``
   * - ``ssm_packet_unit``
     - bursts end on whole lane words; chunks read only from slices with a
       ready chunk; no write to a full lane FIFO
     - ``backpressure``, ``slice_end``
   * - ``ssm_lane_fifo``
     - no overflow; pointers in range
     - ``backpressure``, ``resets_min``
   * - ``ssm_lane_distributor``
     - lane FIFO never empty inside a burst
     - ``workload``, ``backpressure``

Vector files
------------

The ``vectors`` run reads ``tests/cases/vectors.lst`` and replays each file
that it names. The reference model in ``model/`` writes these files
(``python3 model/ssm_model.py --case all``). A file that needs more slices
than ``ID`` reports would be skipped with a message; every listed file fits
three slices, so all four are replayed.

.. list-table::
   :header-rows: 1

   * - file
     - bpc, chroma
     - slices
     - lines
     - replayed with ``SLICES`` = 3
   * - ``rgb8_word_end.vec``
     - 8, RGB
     - 3
     - 8
     - yes
   * - ``rgb8_three_slices.vec``
     - 8, RGB
     - 3
     - 6
     - yes
   * - ``ycbcr444_10bpc.vec``
     - 10, YCbCr 4:4:4
     - 2
     - 2
     - yes
   * - ``native420_12bpc.vec``
     - 12, native 4:2:0
     - 3
     - 8
     - yes

Coverage and mutants
--------------------

Both checks repeat the twelve runs:

.. code-block:: sh

   signoff run signoff/whanganui_ssm.toml --only coverage,mutants

.. list-table::
   :header-rows: 1

   * - figure
     - result
     - bar
   * - line coverage
     - 99.6% (921 of 925; RTL 6d5f36c)
     - 90%
   * - branch coverage
     - 99.1% (456 of 460; RTL 6d5f36c)
     - 90%
   * - mutants, whole design
     - 30 of 30 caught
     - 26 of 30
   * - mutants, control logic
     - 19 of 20 caught, one survivor
     - 14 of 20

The following checks are aimed at mutants that the broader runs do not
catch.

.. list-table::
   :header-rows: 1

   * - mutant
     - what it changes at the ports
     - caught by
   * - ``ssm_regfile.sv:223``, ``!commit_pending`` stuck at 1
     - a commit request in the last cycle of a pending commit starts a second
       commit
     - ``apb``, commit request swept over the end of a taken commit
   * - ``ssm_regfile.sv:227``, held ``slice_height[3]`` stuck at 0
     - slices of 8 lines or more are committed short
     - ``slice_end``, 13-line slices
   * - ``ssm_config_sync.sv:168``, ``!irq_busy`` stuck at 1
     - an interrupt write during the enable restore after a core reset
       replaces the restore, so the core keeps its enables at 0
     - ``resets_alone``, clear swept after a core reset
   * - ``ssm_balance_fifo.sv:198``, ``request`` inverted for
       ``pick_zero_first``
     - a zero word requested in the cycle after the substream's last word
       carries stale or next-slice bits
     - ``slice_end``, zero word right after the last word

The survivor is ``ssm_config_sync.sv:145`` with ``!commit_ack_seen`` stuck
at 1. It lets the APB side raise a new commit request while it still sees
the acknowledge of the previous one. The core drops that acknowledge within
about 4 ns of the request falling, and the synchronizer shows it to the APB
side two ``apb_clk`` edges later. At the stated clocks the acknowledge is
therefore gone before the early request could be taken as acknowledged, and
the only change at the ports is that a commit request written in the first
cycle after the previous one ends reaches the core one ``apb_clk`` cycle
sooner. The interface document leaves that latency free ("either order is
allowed" for a commit and a frame start that meet), so no port check can
catch this mutant without a latency that the specification does not state.
It would lose the request only if three ``core_clk`` cycles took longer than
two ``apb_clk`` cycles.

Five branch points are not reached.

.. list-table::
   :header-rows: 1

   * - point
     - reason
   * - ``ssm_lane_fifo.sv:101``, flush waiting for the read pointer
     - The read side clears its pointer within about 20 ns of either reset,
       well inside the minimum reset lengths, so the pointer is always zero
       when the flush ends.
   * - ``ssm_lane_fifo.sv:103``, write clock with no write
     - The write side's clock gate opens only for a reset, a write or a
       flush, and these are the other branches.
   * - ``ssm_packet_unit.sv:306``, default state
     - No state encoding outside the defined states is reachable.
   * - ``ssm_balance_fifo.sv:149``, slice jump ahead of the staging
     - No stimulus found. Staging runs one entry past the read entry, and a
       slice ends only after its last bits are requested.
   * - ``ssm_input_stage.sv:170``, negative occupancy
     - No stimulus found. A request needs its bits staged, so the read
       position does not pass the write position.

Checks on the layout
--------------------

Targets of the requirements that ``signoff`` does not measure have checks of
their own. Each is a make target that fails on a miss, on a missing input and
on a figure it cannot read, and each was seen to fail once on a bad input.
``make signoff`` runs them all after the sign-off run, side by side
(``make own-checks``), each into its own log, and fails if any of them
fails or leaves no status; ``make own-checks`` was seen to fail on the
manifest check against views of another layout.

.. list-table::
   :header-rows: 1

   * - target
     - checks
     - seen to fail on
   * - ``check-clocks``
     - ``core_clk`` insertion (350 ps) and global skew (80 ps), register file
       clock pins, ``lane_clk`` insertion (350 ps), each lane's window
       (+/-40 ps) and the forwarded-clock spread (150 ps), at SS and FF in
       ``func`` and ``shift``
     - tightened limits; a lane delay cell bypassed in a scratch copy
   * - ``idle-power``
     - standard-cell power of the ``idle`` run at most 15% of the
       ``workload`` run, at SS and at TT
     - the two activity files swapped (575%); a port-only annotation (0.2%
       of pins); on r29's layout, a corner without its libraries
       (``POWER_CORNER=XX``), a limit of 1% (9.67% at TT) and a SPEF that
       does not exist
   * - ``scan-chains``
     - every chain of the final database traced from ``scan_in`` to
       ``scan_out`` against the chain file: each flop at its position, the
       polarity alternating and matching the inversions on the way, the
       chains in their domains and balanced
     - a chain file with two flops swapped and one polarity flipped
   * - ``scan-shift``
     - a known pattern through every scan chain in shift conditions
     - a netlist with one chain broken
   * - ``check-slvt``
     - SLVT share at most 28% of the standard cells
     - a doctored copy at 52.4%
   * - ``reset-x``
     - no control output unknown after the minimum-length resets (Icarus,
       four-state)
     - the core reset left out

Clock tree and lane windows
^^^^^^^^^^^^^^^^^^^^^^^^^^^

``make check-clocks`` reads the final database and its SPEF, one corner per
OpenROAD session, because a generated clock's latency mixes corners when
several are loaded. Without a SPEF the parasitics are estimated from
placement and every figure is marked as an estimate. Arrivals carry the
derates of the SDC. ``core_clk`` insertion and global skew are taken from
late arrivals at the register clock pins, with the register file clock pins
listed apart. A lane's window is late data against the early forwarded clock
and early data against the late one, with the shared part of the tree
credited once. A clock transition limit in the SDC would be measured at every
pin of the tree; the SDCs set none today, and the check says so.

Idle power
^^^^^^^^^^

``make idle-power`` simulates the ``workload`` and ``idle`` runs of the
bench on the final netlist with Verilator, with the kit's combinational
models and ``power/cells.v`` for flops and clock gates, whose enable latch
keeps a closed gate's tree still. Each run writes a SAIF file over a window:
four lines of the second workload frame, or eight idle lines with no APB
access and no HS burst. OpenSTA reads both with the layout's parasitics,
once at SS (0.63 V, 100 C), the corner of the targets, and once at TT, and
leaves the register file macros out of both sums. Releases up to 1.1
reported the TT reading only. Each reading takes the libraries of all three
thresholds, since the threshold voltage stage gives the layout R cells, and
fails when its corner lacks any of the 15. The check fails above 15% at
either corner, when the layout's SPEF is missing (until b03cd23 it then
estimated the wires from placement and printed only a note), when
either file annotates fewer than 95% of the pins, when the report lacks a
figure, or when a standard cell other than fill, decap and tap cells has no
power model, which would count as zero: the reading as it was before
8c92e52 failed so on a layout with R cells (75,854 cells without a model,
runs/r24_power_levers.rst).

Scan shift
^^^^^^^^^^

The tree stage stitches the chains again along the leaves of the tree and
writes the chain file anew, so the file is checked against the database
before the simulation reads it. ``make scan-chains`` traces each chain
through buffers and inverters in the database named by ``SCAN_DB`` and
fails where a flop, its position or its polarity differs from the file, as
well as on every rule of the placement's scan check.

``make scan-shift`` runs the stitched netlist (``6_final.v``, or the file
named by ``SCAN_NETLIST``) in Icarus with ``scan_en`` and ``test_mode`` at 1,
the resets inactive and the three clocks at 100 MHz. Every chain takes a
walking one through as many zeros as it has flops, followed by 256 bits of
PRBS31, and ``scan_out`` must return each bit exactly one chain length later,
inverted where the chain file says so. A wrong or unknown bit, or a chain
missing from the chain file, fails the run. The cells are the kit's RVT models,
as they are for the R cells and renamed to the L and SL cells, with 20 ps
from clock to flop output, because
the clock tree has no delay in this simulation and would otherwise race the
chains. A run takes about 4.5 minutes. A netlist with the SI of one flop of
chain 3 tied to 0 failed with 134 wrong bits on that chain alone.

What is not covered
-------------------

- Random inputs before the first reset are not applied in the configured
  ``resets_min`` run (``+random_cycles=0``). With random inputs and
  unreset state the RTL's assertions judge values that the specification
  does not define, and the balance FIFO's staging assertion fails at once.
  The reset behaviour from an unknown state is left to the four-state
  simulation (``make reset-x``), to gatesim's random starts, and to the
  ``fill`` run's random power-up start at one seed (8). Of seeds 1 to 100
  of that start on the mended RTL (a private build of the bench, not kept),
  50 pass and 50 stop on an RTL assertion within the first 7 ns, while the
  core reset is still held (39 "two mux words in one cycle", 4 "lane FIFO
  pointers out of range", 4 "chunk writer queue overflow", 2 in a balance
  FIFO, 1 in an input stage), since the assertions are gated by
  synchronized resets whose own flops start random. None of the 100 failed
  a bench check; the runs that stopped were not judged after reset.
- Only the stated clock periods are run. The crossings at other frequency
  ratios, and the lane FIFO running empty in a burst below the interface
  document's 2.75 ratio of clock periods, are not exercised by the runs of
  ``design.json``. The ratio was found by a sweep of private copies of the
  bench (1.50 to 4.53), which is not kept.
- Two runs fail at seeds other than their own, each for a reason in the
  bench rather than the design, as seen on 8022bd1 with seeds 2 to 9 of
  eight runs. ``slice_end`` at seed 5 stops on the encoder driver's own
  limit ("bench: no tail found for slice 1 substream 2"), as it does on the
  frozen RTL with the lane fix alone. ``apb`` at seed 3 asserts a core reset
  in the same time step as a ``core_clk`` edge, and the ``enc_ready`` watcher
  samples the pin at that edge before the design has taken the asynchronous
  reset ("enc_ready[0] high in core cycle 1 of the core reset"). The
  design.json seeds pass.
- Several cases depend on a sweep reaching one cycle: the interrupt event
  against its clear, a commit requested while another is taken, the resets
  swept over the commit and interrupt crossings, and the interrupt clear after
  a core reset. Only the commit sweep aligns its trials to the clock phases.
  The others cover the cycles by offset and can miss a cycle if the latency
  of a crossing changes.
- ``CTRL.commit`` written across the end of a taken commit has one outcome
  per cycle, but the interface document gives no latency for the commit
  crossing, so the bench checks only that the outcome agrees with what
  ``CTRL`` reads in that cycle.
- Scan shift and the forwarded-clock window at the pins are outside the
  bench. They are left to the project's own scripts and to sign-off timing.
