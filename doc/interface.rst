Whanganui-SSM interface
=======================

Whanganui-SSM takes coded groups from up to ``SLICES`` DSC slice encoders on
``core_clk``, multiplexes each slice's substreams into mux words in the order
that the receiver's decoder requests them, cuts each slice's mux stream into
one chunk per line, and sends each line as one DSI long packet striped over
four PHY lanes on ``lane_clk``. Software sets the geometry over APB on
``apb_clk``. This document gives what is seen at the ports and registers,
fully enough to build a checking testbench from it. ``SLICES`` is a
parameter of the top with its value fixed in the RTL.

The standards cited are VESA Display Stream Compression (DSC) Standard,
version 1.2, and MIPI Alliance Specification for Display Serial Interface
(DSI), version 1.3.

Ports
-----

All ports are active high except the resets. Buses are packed vectors, and
slice ``s``, substream ``j`` occupies the bits given in the table.

.. list-table::
   :header-rows: 1

   * - port
     - width
     - dir
     - clock
     - function
   * - ``core_clk``
     - 1
     - in
     -
     - main clock, 850 MHz
   * - ``core_rst_n``
     - 1
     - in
     - async
     - core domain reset
   * - ``enc_valid``
     - SLICES
     - in
     - core
     - bit ``s``: slice ``s`` offers a group
   * - ``enc_ready``
     - SLICES
     - out
     - core
     - bit ``s``: slice ``s`` takes the group offered in this cycle
   * - ``enc_data``
     - SLICES x 144
     - in
     - core
     - element of slice ``s``, substream ``j`` at ``[(4*s+j)*36 +: 36]``
   * - ``enc_size``
     - SLICES x 24
     - in
     - core
     - size in bits of that element at ``[(4*s+j)*6 +: 6]``
   * - ``disp_frame_start``
     - 1
     - in
     - core
     - one-cycle strobe at the start of each frame
   * - ``disp_line_start``
     - 1
     - in
     - core
     - one-cycle strobe at the start of each active line
   * - ``irq``
     - 1
     - out
     - core
     - interrupt, level, high while an enabled status bit is set
   * - ``apb_clk``
     - 1
     - in
     -
     - register clock, 100 MHz
   * - ``apb_rst_n``
     - 1
     - in
     - async
     - APB domain reset
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - 1
     - in
     - apb
     - APB3 (AMBA 3 APB Protocol Specification)
   * - ``apb_paddr``
     - 12
     - in
     - apb
     - byte address, bits 1:0 ignored
   * - ``apb_pwdata``
     - 32
     - in
     - apb
     - write data
   * - ``apb_prdata``
     - 32
     - out
     - apb
     - read data, valid in the cycle with ``apb_pready`` high
   * - ``apb_pready``
     - 1
     - out
     - apb
     - transfer completes
   * - ``apb_pslverr``
     - 1
     - out
     - apb
     - transfer rejected, valid with ``apb_pready``
   * - ``lane_clk``
     - 1
     - in
     -
     - PHY word clock, 187.5 MHz
   * - ``lane_rst_n``
     - 1
     - in
     - async
     - lane domain reset
   * - ``phy_lane<n>_data`` (n = 0 to 3)
     - 16
     - out
     - ``phy_lane<n>_clk``
     - two bytes of lane ``n`` per cycle, first byte in bits 7:0
   * - ``phy_lane<n>_hs_req``
     - 1
     - out
     - ``phy_lane<n>_clk``
     - high in every cycle of a high-speed burst
   * - ``phy_lane<n>_clk``
     - 1
     - out
     - generated
     - forwarded copy of ``lane_clk``
   * - ``scan_en``
     - 1
     - in
     -
     - scan shift enable, 0 in functional use
   * - ``test_mode``
     - 1
     - in
     -
     - reset synchronizer bypass, 0 in functional use
   * - ``scan_in``
     - 10
     - in
     - per chain
     - chain inputs: 0 to 7 on ``core_clk``, 8 on ``lane_clk``, 9 on ``apb_clk``
   * - ``scan_out``
     - 10
     - out
     - per chain
     - chain outputs, 0 in the RTL

Encoder link
------------

A group is taken in every ``core_clk`` cycle in which ``enc_valid[s]`` and
``enc_ready[s]`` are both high. The data and sizes must be stable while
``enc_valid[s]`` is high and ``enc_ready[s]`` is low, and ``enc_valid[s]``
must not fall before the group is taken. ``enc_ready[s]`` does not depend on
``enc_valid[s]`` in the same cycle.

An element is the low ``size`` bits of its 36-bit field, sent most
significant bit first. In every active substream its size is at least 1 and
at most the smaller of 36 and the substream's threshold ``T[j]`` (below), as
DSC's maxSeSize bounds it. Sizes are ignored in an inactive substream. A group
with an active size outside that range is outside this specification. The groups of a slice follow each other without
any marker. The slice knows its end from the geometry: a slice has
``groups_per_line * slice_height`` groups, where ``groups_per_line`` is
``ceil(slice_width / 3)``. The next group on the link belongs to the slice
below, and after the last slice row of a frame to the next frame.

A frame's first group must not be offered before the second ``core_clk``
cycle after that frame's ``disp_frame_start`` (the strobe in cycle c, the
first group in cycle c+2 or later), because a geometry commit that the strobe
takes reaches the slices only then. At a core reset the encoders drop
``enc_valid`` and abandon the interrupted frame's groups. The next frame's
first group follows the rule above.

``enc_ready`` is low while the block has no committed geometry, while the
core domain is in reset, and whenever taking a group could overflow the
slice's storage. After a commit it is high from cycle c+2 in every slice that
has finished the previous frame's groups, also after the first commit from
reset. A slice that still takes or drains them keeps ``enc_ready`` low for
every group past that frame's last slice end until it has loaded the new
geometry (see Commit). On the sustained workload (8 bits per component,
8 bits per pixel, at the panel's line pace) ``enc_ready`` stays high whenever
``enc_valid`` is high.

Substream multiplexing
----------------------

The multiplexing follows DSC 1.2, section 6.8 (substream multiplexing). The
component depth ``bpc`` and the chroma format set the mux word size ``W``,
the active substreams and each substream's request threshold ``T[j]``, which
is the standard's maxSeSize for that substream.

.. list-table::
   :header-rows: 1

   * - chroma format (``FORMAT.chroma``)
     - active substreams
     - ``T[0]``
     - ``T[1]``, ``T[2]``
     - ``T[3]``
   * - 0: RGB 4:4:4 (colour transform)
     - 0, 1, 2
     - 4 bpc + 4
     - 4 bpc + 4
     - inactive
   * - 1: YCbCr 4:4:4
     - 0, 1, 2
     - 4 bpc + 4
     - 4 bpc
     - inactive
   * - 2: native 4:2:2
     - 0, 1, 2, 3
     - 4 bpc + 4
     - 4 bpc
     - 4 bpc
   * - 3: native 4:2:0
     - 0, 1, 2, 3
     - 4 bpc + 4
     - 4 bpc
     - 4 bpc

``W`` is 48 for ``bpc`` of 8 and 10, and 64 for 12. The mux delay is
``D = W + T[0] - 1`` groups: 83 at 8 bits per component, 91 at 10 and 115
at 12.

Each active substream ``j`` of a slice has a bitstream ``B[j]``, the
concatenation of its elements of every group of the slice in order. The
slice's mux stream is defined by the receiver's decoder model. Every active
substream starts the slice with a fullness ``F[j]`` of 0. For each group
``g`` of the slice in order:

1. for each active substream ``j`` in ascending order, if ``F[j] < T[j]``, the
   next ``W`` bits of ``B[j]`` are appended to the mux stream as one mux word,
   and ``F[j]`` grows by ``W``;
2. then every ``F[j]`` falls by the size of group ``g``'s element in ``j``.

Bits beyond the end of ``B[j]`` are zeros: the last word of a substream is
padded with zeros, and a request after the end of ``B[j]`` gives an all-zero
word. No bit of the next slice ever enters a word of this one. Inactive
substreams give no words. A mux word for group ``g`` leaves only after group
``g + D`` has been taken, or after the slice's last group has been taken.

Chunks
------

``chunk_size`` (``C`` bytes) is ``ceil(slice_width * bits_per_pixel / 128)``,
with ``bits_per_pixel`` in sixteenths of a bit, as DSC 1.2, section 4.1 sets
it. It must lie between 1 and 512. A slice's mux stream, read as bytes with
the first bit in bit 7 of byte 0, is cut into ``slice_height`` chunks of
``C`` bytes. Chunk ``k`` of the slice carries line ``k`` of that slice row.
A mux word can straddle two chunks. Once the mux stream ends, the last chunk
in progress is padded with zero bytes, and every remaining chunk of the slice
is all zeros, so that every slice gives exactly ``slice_height`` chunks.

A mux stream longer than ``slice_height * C`` bytes is outside DSC's rate
control. Its bytes beyond that length are dropped, and ``IRQ_STATUS.overrun``
is set at most 512 ``core_clk`` cycles after the slice's last group has been
taken and the packet of its last line has been written to the lane FIFO,
whichever is later.

Line packets
------------

The packet of frame line ``L`` is sent once every active slice has finished
its chunk for line ``L`` and a line credit is available. Each ``core_clk``
cycle with ``disp_line_start`` high adds one credit, so strobes may come in
consecutive cycles, and each packet uses one. A strobe that arrives while no
chunk is ready is therefore kept, and packets that are still due after a
frame's last strobe are sent without waiting. Credits are
cleared by a ``disp_frame_start`` that finds the previous frame finished, and
a ``disp_line_start`` in the same cycle as that frame start is the new
frame's first credit. Credits saturate at 65,535. A line whose packet is lost
to a lane reset still counts towards the frame's ``pic_height`` packets.

Each line is one high-speed burst of whole 8-byte lane words, made of these
packets in order (DSI 1.3, sections 8.4 to 8.8):

.. list-table::
   :header-rows: 1

   * - packet
     - bytes
     - content
   * - compressed pixel stream, long packet
     - 4 + P + 2
     - data identifier ``{vc, 6'h0B}``, word count ``P`` (low byte first), ECC,
       payload, CRC-16 (low byte first)
   * - null packet, long packet
     - 4 + N + 2
     - ``{vc, 6'h09}``, word count ``N``, ECC, ``N`` zero bytes, CRC-16
   * - end of transmission, short packet
     - 4
     - ``{vc, 6'h08}``, ``8'h0F``, ``8'h0F``, ECC

The payload is chunk ``L`` of slice 0, then of slice 1, and so on for
``slice_count`` slices, so ``P = slice_count * C``. ``N`` is the smallest
count of 0 or more that makes ``P + N + 16`` a multiple of 8. For 1440-pixel
lines at 8 bits per pixel, ``P`` is 1,440, ``N`` is 0, and the burst is
1,456 bytes in 182 lane cycles.

The ECC is the 6-bit code of DSI 1.3, section 9.5, over the 24 bits of the
data identifier and word count, with bit 0 of the data identifier as data bit
0; its bits 7:6 are 0. The CRC is DSI's CRC-16 (polynomial
``x^16 + x^12 + x^5 + 1``, initial value ``16'hFFFF``, bytes taken least
significant bit first, no final inversion). The CRC of zero bytes is
``16'hFFFF``. As a check value, the CRC of the bytes ``8'h01, 8'h02, 8'h03``
is ``16'h62C4``, the ECC of the header bytes ``8'h0B, 8'hA0, 8'h05`` (a
1,440-byte payload on virtual channel 0) is ``8'h02``, and the ECC of the end
of transmission packet on virtual channel 0 is ``8'h01``.

Lanes
-----

Burst byte ``b`` goes to lane ``b mod 4``, as DSI 1.3, section 6.1 sets it.
In lane cycle ``k`` of a burst, ``phy_lane<n>_data[7:0]`` carries byte
``8k + n`` and ``phy_lane<n>_data[15:8]`` carries byte ``8k + 4 + n``. The
four lanes start and end every burst together.

``phy_lane<n>_hs_req`` is high in exactly the cycles of a burst, with no gap
inside it, and low between bursts, where ``phy_lane<n>_data`` is 0. Each
lane's data and request leave on the rising edge of its forwarded clock, and
the PHY samples them on the falling edge. The forwarded clock runs in the
cycle before a burst, in every cycle of the burst and in the two cycles after
it, and is low otherwise, so the PHY sees the request low on a falling edge
before and after every burst. A burst starts once the lane FIFO is full or
holds the burst's last word, so that it cannot run dry while the ``lane_clk``
period is at least 2.75 times the ``core_clk`` period. A lane word lost to a
reset in the cycle before a burst leaves that cycle's clock pulse with no
burst after it.

Registers
---------

Registers are 32 bits on word addresses. Fields not listed read 0 and ignore
writes.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - fields
     - reset
   * - ``0x000``
     - ``ID``
     - RO
     - 31:16 ``16'h5353``, 15:8 version ``8'h01``, 7:0 ``SLICES``
     - ``32'h5353_01SS``
   * - ``0x004``
     - ``CTRL``
     - RW
     - 0 ``commit``: write 1 to request a commit, reads 1 while one is pending
     - 0
   * - ``0x008``
     - ``STATUS``
     - RO
     - 0 ``commit_pending``, 1 ``configured``, 2 ``frame_busy``: set by a
       frame start that starts a frame, cleared when the frame is finished
     - 0
   * - ``0x00C``
     - ``IRQ_STATUS``
     - W1C
     - 0 ``frame_done``, 1 ``commit_done``, 2 ``frame_error``, 3 ``overrun``
     - 0
   * - ``0x010``
     - ``IRQ_ENABLE``
     - RW
     - 3:0, one enable for each bit of ``IRQ_STATUS``
     - 0
   * - ``0x020``
     - ``FORMAT``
     - RW
     - 3:0 ``bpc`` (8, 10 or 12), 5:4 ``chroma``, 10:8 ``slice_count``,
       13:12 ``vc``
     - 0
   * - ``0x024``
     - ``PIC_SIZE``
     - RW
     - 15:0 ``pic_height`` in lines
     - 0
   * - ``0x028``
     - ``SLICE_SIZE``
     - RW
     - 15:0 ``slice_width`` in pixels, 31:16 ``slice_height`` in lines
     - 0
   * - ``0x02C``
     - ``BPP``
     - RW
     - 9:0 ``bits_per_pixel`` in sixteenths of a bit
     - 0
   * - ``0x030``
     - ``DERIVED``
     - RO
     - 9:0 ``chunk_size`` in bytes, its low 10 bits (the commit check uses
       the whole value), 31:16 ``groups_per_line``, from the current register
       values
     - 0

The geometry registers are ``FORMAT``, ``PIC_SIZE``, ``SLICE_SIZE`` and
``BPP``. They take effect only through a commit. ``pic_height`` must be a
multiple of ``slice_height``.

Commit
^^^^^^

Writing 1 to ``CTRL.commit`` requests that the geometry registers be loaded
into the core domain. The request is rejected with ``apb_pslverr`` and has no
effect when the values are illegal: ``bpc`` not 8, 10 or 12, ``slice_count``
0 or over ``SLICES``, ``slice_width``, ``slice_height`` or ``pic_height`` 0,
``chunk_size`` 0 or over 512. A request is otherwise pending until the core
domain takes it at the first ``disp_frame_start`` that finds the previous
frame finished (or no frame started since the core domain left reset). There
the geometry is loaded, ``STATUS.configured`` is set, ``IRQ_STATUS.commit_done``
is set and the request ends. ``CTRL.commit`` and ``STATUS.commit_pending``
fall at most 2 ``core_clk`` and 3 ``apb_clk`` cycles after that strobe. The
new geometry applies from that frame on. A frame is finished once
``pic_height`` packets of it have been sent. A ``disp_frame_start`` while the
block has no committed geometry and no commit pending has no effect.

Each slice loads the new geometry at the start of cycle c+2 after the strobe
in cycle c if it has finished the previous frame's groups. A slice that still
takes or drains them keeps the previous geometry for them and refuses every
group past that frame's last slice end. This can follow an overrun, whose
excess bytes let the frame's packets finish before the slice's last groups.
The slice loads the new geometry once it has drained, and only then takes the
new frame's groups.

While a commit is pending, a write to a geometry register is rejected with
``apb_pslverr`` and changes nothing, so that the values loaded are the values
that were committed. A second commit request while one is pending is
accepted and has no further effect.

Interrupts
^^^^^^^^^^

``IRQ_STATUS`` lives in the core domain, and ``irq`` is high while any bit of
``IRQ_STATUS`` is set whose enable is set in the core domain's copy of the
enables. That copy equals ``IRQ_ENABLE`` except after an APB reset and, after
a core reset, until the enables are restored (see Resets).

.. list-table::
   :header-rows: 1

   * - bit
     - set when
   * - ``frame_done``
     - the last packet of a frame has been written to the lane FIFO
   * - ``commit_done``
     - a commit has been taken
   * - ``frame_error``
     - ``disp_frame_start`` arrives while the previous frame is not finished;
       the strobe is otherwise ignored
   * - ``overrun``
     - a slice's mux stream was longer than its chunks

A write to ``IRQ_STATUS`` clears the bits written as 1, and a write to
``IRQ_ENABLE`` sets the enables. Both pass to the core domain at once, and
the APB transfer completes (``apb_pready`` high) only after the core domain
has applied the write, after 4 wait states, and ``irq`` reflects the change
within 4 ``core_clk`` cycles after the completion. A transfer that starts
within 10 ``apb_clk`` cycles after the release of ``core_rst_n`` can take up
to 10 wait states, because it waits while the enables are restored. During a
core reset the transfer completes without the core domain, within 4 wait
states, and an enable write takes effect when the enables are restored (see
Resets). A bit that is set by its event in the same ``core_clk`` cycle as its
clear is applied stays set.

Reads of ``STATUS`` and ``IRQ_STATUS`` return a copy that the core domain
refreshes continuously, at most 8 ``apb_clk`` cycles old.

APB transfers
^^^^^^^^^^^^^

Transfers follow APB3. ``apb_pready`` is high in the first access cycle for
every transfer except writes to ``IRQ_STATUS`` and ``IRQ_ENABLE``. An
address outside the map, or a write to ``ID``, ``STATUS`` or ``DERIVED``,
completes with ``apb_pslverr`` high and no effect. ``apb_prdata`` is 0 when
``apb_pslverr`` is high.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - geometry write and a commit that the core domain takes
     - the write is rejected while the commit is pending, so the core loads
       the committed values
   * - commit request and ``disp_frame_start`` in the same cycle
     - the request is taken at that strobe if it reached the core domain by
       the end of the strobe's cycle, and otherwise at the next one. A
       request reaches the core domain at most 2 ``apb_clk`` and
       5 ``core_clk`` cycles after its transfer completes. Either order is
       allowed, and the geometry of a frame is never mixed
   * - interrupt event and its clear
     - the event wins, and the bit stays set
   * - two writes to ``IRQ_STATUS`` or ``IRQ_ENABLE``
     - applied in order, because the second waits for the first
   * - both halves of a slice's chunk buffer
     - a chunk is written into one half while the packet unit reads the
       other; the writer waits when both halves hold unsent chunks, and the
       packet unit waits for the slowest slice
   * - lane FIFO full
     - the packet unit waits; no data is lost
   * - lane FIFO empty inside a burst
     - cannot occur while the ``lane_clk`` period is at least 2.75 times the
       ``core_clk`` period (4.53 at the rated clocks). The 8 entries must
       cover the round trip of an entry, which is 4 ``lane_clk`` cycles
       through the write pointer synchronizer and the read, and 11
       ``core_clk`` cycles through the read pointer synchronizer, the packet
       unit's four-stage pipeline and an item in it that completes no lane
       word
   * - reset of one domain and a transfer in flight
     - see Resets

Resets
------

Each reset input is asserted asynchronously and released on its own clock
through a reset synchronizer. Every clock of the block must run while its
domain's reset is asserted. Each reset acts on its own domain alone, and the
other domains go on.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - effect
   * - ``core_rst_n``
     - 64 ``core_clk`` cycles
     - Slices, packet unit and interrupt status are cleared, and the geometry
       returns to unconfigured, so ``STATUS.configured`` is 0 and a new
       commit is needed. ``enc_ready`` is 0 from the first ``core_clk`` edge
       of the reset until a commit has been taken. A pending commit request
       is cancelled without ``commit_done``. A commit requested during the
       reset stays pending and is taken at the first ``disp_frame_start``
       after it has reached the core domain, at most 3 ``apb_clk`` and
       4 ``core_clk`` cycles after the release, except one requested in the
       first 3 ``apb_clk`` cycles of the reset, which is cancelled.
       ``CTRL.commit`` shows which. The lane FIFO is flushed, and a burst in
       progress ends at most 2 ``core_clk`` and 3 ``lane_clk`` cycles after
       ``core_rst_n`` is asserted. ``irq`` is 0. An ``IRQ_ENABLE`` write
       that meets the reset, or comes just after it, takes effect. The core
       domain then takes its enables from ``IRQ_ENABLE``, at most
       11 ``apb_clk`` cycles after the release.
   * - ``lane_rst_n``
     - 8 ``lane_clk`` cycles
     - The lane outputs go low and the forwarded clocks stop. The lane FIFO
       is flushed. Every packet that has begun but has not left the lanes
       when the core domain sees the reset (within 1 ``lane_clk`` and
       2 ``core_clk`` cycles of its assertion) is lost, the one being written
       included. ``frame_done`` is set when the frame's last packet is among
       them. After release, the next burst starts with the header of a new
       line's packet. Lines whose packets were lost are not sent again, and
       the slices go on with the frame.
   * - ``apb_rst_n``
     - 8 ``apb_clk`` cycles
     - The registers return to their reset values and ``apb_pready`` is 0.
       ``IRQ_ENABLE`` then reads 0, while ``irq`` follows the core domain's
       enables until the next ``IRQ_ENABLE`` write or core reset. A pending
       commit request is cancelled, and the core domain keeps its geometry
       and goes on. ``apb_rst_n`` is the APB bus reset, so the master
       abandons a transfer in flight. It has no effect. A clear or enable
       write in flight is abandoned too, but the core domain may already have
       applied it. The core domain raises no commit and changes no enable
       because of this reset.

No port takes a transfer while the logic behind it is in reset:
``enc_ready`` is 0 in core reset, ``apb_pready`` is 0 in APB reset, and
``phy_lane<n>_hs_req`` is 0 in lane reset. The first transfer may start in
the first cycle after a reset's release: a read of any register then returns
its reset value, or for ``STATUS`` and ``IRQ_STATUS`` the core domain's
current value. An APB transfer that starts within two ``apb_clk`` cycles of
the release of ``apb_rst_n`` takes up to two wait states, because the reset
synchronizer holds the register file for two more edges.

Test ports
----------

In functional use ``scan_en`` and ``test_mode`` are 0. With ``test_mode`` at 1
the reset synchronizers are bypassed, so that each reset port drives its
domain's reset directly. With ``scan_en`` at 1 every clock gate is open and
every chain shifts on the rising edge of its domain's clock, one bit a cycle
from ``scan_in[c]`` to ``scan_out[c]``. In the RTL the chains are not yet
stitched, and ``scan_out`` is 0.
