Design review
=============

The plan was reviewed against the requirements before design work, and again
by a second reading. Each finding below is a concrete failing case of the plan
as it then stood. The fix is part of the specification, and the last column
names the testbench run (``+test=NAME``), model or flow step that covers it.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 40 8 32 20

   * - failing case
     - severity
     - fix
     - covered by
   * - Control registers reset synchronously behind gated clocks, so a reset
       asserted while a unit is idle reaches no clock edge and ``enc_ready``
       can keep a power-up 1 through reset.
     - high
     - Every clock gate is forced open while its domain's synchronized reset is
       asserted; the minimum reset length counts the gate latency.
     - four-state reset simulation; ``resets_alone``, ``resets_min``
   * - RGB 4:4:4 has three substreams; a model that treats substream 3 as
       active reads its empty FIFO, and chroma thresholds differ from luma in
       YCbCr and the native formats (32 at 8 bits per component).
     - high
     - The chroma format gives the active substreams and ``T[j]`` per
       substream from DSC 1.2; inactive substreams are never compared.
     - ``formats``; assertion that no inactive substream is picked; Murphi
       mux model
   * - A packer holding a partial word at slice end never writes it, so the
       last request finds an empty FIFO and the frame stops.
     - high
     - At slice end the partial word is padded with zeros and requests past
       the end give zero words; the last chunk is padded.
     - ``slice_end``; both Murphi models
   * - maxSeSize taken as 36 at every depth gives wrong requests at 12 bits
       per component and a FIFO that fills before release at 10.
     - high
     - ``D`` and ``T[j]`` per depth and format; the balance FIFO stores the
       bitstream densely (4,096 bits); exact bit counts drive ``enc_ready``.
     - ``depths``, ``fill``; storage bounds in the specification
   * - A head group released as soon as group ``h + D`` arrives reads the
       word that group ``h + D - 1`` completes in the cycle it is written.
     - high
     - A group counts for release only once its bits are in balance storage;
       an assertion checks that every read finds a whole word.
     - ``release``; read assertion
   * - The 1,446-byte packet leaves half a 16-bit word on lanes 2 and 3, so a
       stray byte follows the CRC.
     - medium
     - Each burst is padded to whole lane words with a null packet and an end
       of transmission packet, 1,456 bytes in 182 lane cycles.
     - lane receiver in every run
   * - The unit table summed short of its own rows and priced flops below
       scan-flop area, so the outline was drawn for the wrong slice count.
     - high
     - Totals corrected; every floorplan figure follows ``SLICES``, which the
       first synthesis count sets.
     - first synthesis count; floorplan check in CI
   * - A lane goal of 60 bits a cycle let a distributor that loses one cycle
       in 16 pass, and nothing measured one group per slice per cycle.
     - medium
     - Goals of 63.5 lane bits per HS cycle and 1.0 group per valid cycle.
     - ``workload`` figures in the bench check
   * - The data flop's clock to output is slower than the forwarded-clock
       gate's, so data lands 55 ps after its clock at SS.
     - medium
     - A fixed delay cell, dont_touch, in each forwarded-clock branch.
     - sign-off timing on ``phy_lane*``; per-lane skew script
   * - Two gate levels put the worst flop near 352 ps of insertion and an
       SRAM clock pin near 378 ps; SRAM pins hung on the tree late unbalance
       it.
     - medium
     - First-level gates beside the clock pin; SRAM clock pins are sinks of
       their slice's gated tree; insertion budget of 320 ps.
     - clock tree stage; insertion and skew script
   * - An ungated trunk to mid-die gates and SLVT leakage give an idle ratio
       near 16%.
     - medium
     - First-level gates at the root; trunk and always-on control in LVT;
       SLVT kept out of low-activity banks.
     - ``workload`` and ``idle`` power; ratio script
   * - Geometry written across a frame start mixes configurations, and an
       interrupt clear waits for the next frame start.
     - medium
     - Geometry takes effect through a commit at a frame start; interrupt
       clears and enables cross at once.
     - ``apb``

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 40 8 32 20

   * - failing case
     - severity
     - fix
     - covered by
   * - At 8 bits per component with one substream at 1 bit per group, the
       second word is needed while its last bits are still in the packer's
       accumulator; waiting for the 64-bit entry overfills the size FIFO.
     - high
     - The read staging takes missing bits from the accumulator and skips
       them when the entry is read.
     - ``release``; Murphi pipeline model
   * - A flat slice can end more than one chunk early, so padding only the
       chunk in progress leaves the slice one chunk short and shifts every
       later line.
     - high
     - After the mux stream ends, the writer pads the chunk in progress and
       writes all-zero chunks until the slice has ``slice_height`` chunks.
     - ``slice_end``
   * - A substream whose last word is full still gets requests before the
       slice's last group; without a rule they stall or take the next
       slice's bits.
     - high
     - Requests past a substream's end give zero words, and no bit of the
       next slice enters this slice's words.
     - ``slice_end``; Murphi mux model
   * - Line strobes that arrive before the first chunk is complete merge if
       held as a flag, so the frame's last line is never sent.
     - medium
     - Strobes are counted as credits; each packet uses one, and packets due
       after the last strobe leave without waiting.
     - ``slice_end``
   * - A lane reset alone leaves the gated write pointer at its old value, so
       a stale burst follows, and a packet interrupted mid-way continues
       without its header.
     - high
     - The reset indication opens the other side's gate and clears both
       pointers; the packet unit discards the rest of the packet.
     - ``resets_alone``
   * - A toggle handshake sees a false request when only one side is reset,
       depending on the parity of earlier commits.
     - high
     - Each reset crosses as a synchronized indication that realigns both
       sides without a request; a core reset leaves the block unconfigured.
     - ``resets_alone``, ``resets_min``

Review of the layout changes
----------------------------

The changes that the first layout runs called for (the slice group register
on the ungated clock, the packet unit's gate closed while a frame waits for
chunks, and the buffered forwarded-clock delay) were reviewed against the
requirements and the specification. The gated design was compared every
cycle with a copy whose first-level gates were held open, over the twelve
bench runs, 25 seeds of each and 73 random runs with commits, resets and
frame errors, with no difference at the ports.

.. list-table::
   :header-rows: 1
   :widths: 40 8 32 20

   * - failing case
     - severity
     - fix
     - covered by
   * - The slice's group register on the ungated clock loads whenever
       ``enc_ready`` is high, so in self-refresh 504 flops are clocked every
       cycle, which takes the idle ratio back over 15%.
     - high
     - The group register loads only a taken group (``enc_valid`` and
       ``enc_ready``), so its synthesis gate stays closed in idle.
     - ``idle`` run; ``make idle-power``
   * - A group offered in the cycle of ``disp_frame_start``, or the cycle
       after, is taken while a commit at that strobe has not yet reached the
       slice, so it is processed with the old geometry.
     - medium
     - The interface states that a frame's first group comes no earlier than
       the second cycle after the strobe.
     - encoder driver of the bench, which offers from cycle c+2
   * - The forwarded-clock branch's figures in the specification counted the
       delay pair without the gate, and the window keeps only about 8 ps at
       SS, which a resize of an output flop or pin buffer can use up.
     - low
     - Figures corrected; the window's dependence on those cell types is
       stated and measured by ``make check-clocks`` on the final layout.
     - ``make check-clocks``
