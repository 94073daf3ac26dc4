.. ============================================================================
.. interface.rst : ports, registers and behaviour of Mackinac-CCL
.. ============================================================================

=====================================
Mackinac-CCL interface specification
=====================================

1 Overview
==========

Mackinac-CCL labels the clusters of one lidar range image of 64 rows by 256
columns. Pixels arrive in row order on the range stream, one 16-bit range in
units of 4 mm each. Every pixel is linked to its left and upper neighbour by an
angle test and a depth-jump test, each at a strong and a weak threshold. Pass
one gives every pixel a provisional label by union-find, the resolve step turns
the classes that hold a strong link into final labels numbered from 1, and pass
two sends one 16-bit final label per pixel on the label stream. Label 0 is
background. Configuration and status are reached over AHB-Lite.

This document states everything that is seen at the ports and registers. The
reference model (model/) follows it bit for bit, and the testbench checks the
design against the model. Section 8 adds when this implementation enables its
SRAM macros and the label store's clock, which no port shows and which the
testbench checks at the macro pins.

2 Ports
=======

2.1 Port list
-------------

The block has the following ports. Every output is driven by a flop.

======================  =====  =====  ======  ===========================================
Port                    Dir    Width  Clock   Function
======================  =====  =====  ======  ===========================================
``clk``                 in     1      --      core clock, 100 MHz, or 125 MHz in the
                                              faster grade
``rst_n``               in     1      --      core reset, active low, asynchronous
``hclk``                in     1      --      bus clock, 50 MHz, asynchronous to ``clk``
``hresetn``             in     1      hclk    bus reset, active low
``rng_valid``           in     1      clk     range word offered
``rng_ready``           out    1      clk     range word accepted
``rng_data``            in     32     clk     range word, section 3.1
``lbl_valid``           out    1      clk     label offered
``lbl_ready``           in     1      clk     label accepted
``lbl_data``            out    16     clk     final label, 0 for background
``lbl_frame_start``     out    1      clk     first label of a frame
``lbl_row_end``         out    1      clk     last label of a row
``hsel``                in     1      hclk    AHB-Lite slave select
``haddr``               in     12     hclk    AHB-Lite address
``htrans``              in     2      hclk    AHB-Lite transfer type
``hwrite``              in     1      hclk    AHB-Lite write
``hsize``               in     3      hclk    AHB-Lite transfer size
``hwdata``              in     32     hclk    AHB-Lite write data
``hready``              in     1      hclk    AHB-Lite bus ready
``hreadyout``           out    1      hclk    AHB-Lite slave ready, always 1
``hrdata``              out    32     hclk    AHB-Lite read data
``hresp``               out    1      hclk    AHB-Lite response, always 0 (OKAY)
``irq``                 out    1      hclk    frame interrupt, active high, from release
                                              1.7 in the interrupt ECO layouts only
                                              (section 5.4)
``scan_en``             in     1      --      scan shift enable, 0 in functional use
``test_mode``           in     1      --      test mode, 0 in functional use
``scan_in``             in     8      --      scan chain inputs
``scan_out``            out    8      --      scan chain outputs
======================  =====  =====  ======  ===========================================

2.2 Timing at the ports
-----------------------

Input and output delays are counted from the mean arrival of the port's clock
at the block's registers. The chip top balances its clock to that mean, which
the block's Liberty view reports.

==================  ========================  ==========================
Interface           Budget each way           Revision B
==================  ========================  ==========================
Range stream        4.0 ns of ``clk``         5.0 ns
Label stream        4.0 ns of ``clk``         5.5 ns
AHB-Lite            9.0 ns of ``hclk``        9.0 ns
Scan (shift mode)   10.0 ns of 40 ns          10.0 ns
==================  ========================  ==========================

Every input is driven by an ``sg13g2_buf_4`` and every output sees 20 fF.

3 Streams
=========

3.1 Range stream
----------------

A range word is transferred in each ``clk`` cycle in which ``rng_valid`` and
``rng_ready`` are both high. The source must hold ``rng_data`` while
``rng_valid`` is high and ``rng_ready`` low, and may not withdraw a word once
offered. The block never waits for ``rng_valid`` to assert ``rng_ready``.

The range word has the following fields.

=======  ============  ======================================================
Bits     Name          Meaning
=======  ============  ======================================================
15:0     range         distance in units of 4 mm, 0 for no return
                       (and 0xFFFF from release 1.1)
16       return_valid  1 when the detector found a return
17       frame_start   1 on the first pixel of a frame
18       row_end       1 on the last pixel of a row
31:19    --            reserved, ignored
=======  ============  ======================================================

A pixel whose ``return_valid`` is 0, or whose range is 0, is stored as range 0.
It takes part in no link and gets label 0 without allocating one.

Release 1.1 adds the all-ones range (0xFFFF) as a no-return code. A pixel
whose range is 0xFFFF is treated as one whose ``return_valid`` is 0, whichever
value ``return_valid`` has. It is stored as range 0, takes part in no link and
gets label 0 without allocating one. Its frame position, its ``frame_start``
and ``row_end`` checks and the handshake are those of any other pixel. A frame
that holds such pixels allocates fewer labels, so its ``labels_used``, resolve
step and drain follow section 4.4 with that count. Release 1.0 stores the code
as range 65,535 like any other range.

3.2 Frame position and malformed frames
---------------------------------------

The block counts the position of every accepted pixel itself. The first pixel
accepted after a frame has ended (or after reset) is pixel 0 of a new frame,
row 0 and column 0. A frame has exactly 16,384 pixels, and pixel ``i`` lies in
row ``i / 256`` and column ``i mod 256``. The flags ``frame_start`` and
``row_end`` never move this count. A flag in the wrong place is counted and
otherwise ignored, as the following table gives.

=========================================================  =====================
Case                                                       Counted in
=========================================================  =====================
pixel 0 of a frame has ``frame_start`` = 0                 ``start_errors``
any other pixel has ``frame_start`` = 1                    ``start_errors``
a pixel in column 255 has ``row_end`` = 0                  ``row_end_errors``
a pixel in another column has ``row_end`` = 1              ``row_end_errors``
=========================================================  =====================

Each pixel adds at most one to each count. Both counts belong to the frame and
saturate at 255.

3.3 Label stream
----------------

A label is transferred in each ``clk`` cycle in which ``lbl_valid`` and
``lbl_ready`` are both high. While ``lbl_valid`` is high and ``lbl_ready`` low,
the block holds ``lbl_data``, ``lbl_frame_start`` and ``lbl_row_end`` and keeps
``lbl_valid`` high. ``lbl_ready`` may be low in any cycle, for any length.

Every frame gives exactly 16,384 labels in pixel order. ``lbl_frame_start`` is
1 with the label of pixel 0 and ``lbl_row_end`` is 1 with each label of column
255. ``lbl_data`` bits 15:10 are always 0.

3.4 Frame sequence
------------------

A frame passes through pass one (range stream accepted), the resolve step and
pass two (labels sent). ``rng_ready`` is low in the following cases, and
high in every other cycle:

- while ``rst_n`` is asserted, and until the core holds a configuration
  snapshot (section 6);
- in the cycle in which the core copies a configuration snapshot and in the
  cycle after it;
- in one or two cycles in which the core sees a configuration request that
  ``hresetn`` withdraws before it is copied (section 6.4, phase (b)), with no
  copy;
- in the cycle after pixel 0 of a frame is accepted, when a configuration
  request reaches the core in the cycle of that acceptance;
- during the stall cycles of pass one (section 4.4);
- with ``EDGE_MULTIPLIERS`` at 6, in every second cycle, since a pixel then
  takes two cycles;
- for up to a few cycles before pixel 16,383 is accepted, until every pixel
  ahead of it has its upper root, so that the drain that follows has a fixed
  length;
- from the acceptance of pixel 16,383 of a frame until three cycles after its
  last label has been transferred on the label stream.

The labels of a frame are sent only after its last pixel has been accepted, so
a frame's label stream never overlaps its own range stream, and the next frame
is accepted only after the last label has left.

The bench figures of a frame are defined as follows. ``frame_cycles`` counts
the ``clk`` cycles from the acceptance of pixel 0 to the transfer of the last
label, with ``lbl_ready`` always high and a pixel offered in every cycle.
``drain_cycles`` counts from the acceptance of pixel 16,383 to the transfer of
the last label, with ``lbl_ready`` always high. The design must keep
``frame_cycles`` at or below 52,000 for the workload and ``drain_cycles`` at or
below 100,000 for every frame.

The workload is the testbench's run of that name: six street scenes sent back
to back at the registers' reset values, each a ground plane below a horizon
at row 14 to 21 with 6 to 14 objects in front of it. Its frames use 123 to 476
labels, follow parent chains of at most 3 steps (339 to 644 steps a frame) and
take 16,425 to 16,500 cycles in pass one at 12 multipliers.

4 Labelling
===========

4.1 Neighbours
--------------

Pixel ``p`` in row ``y`` and column ``x`` has a left neighbour (row ``y``,
column ``x-1``) when ``x > 0`` and an upper neighbour (row ``y-1``, column
``x``) when ``y > 0``. The left neighbour uses the horizontal beam spacing and
the upper neighbour the vertical one. Pixels of different frames are never
neighbours.

4.2 Edge tests
--------------

The link between ``p`` and a neighbour ``n`` is computed in integer arithmetic
as follows. All values are unsigned. ``r_p`` and ``r_n`` are the stored 16-bit
ranges, and ``sin``, ``cos`` are the neighbour's beam spacing fields (Q0.16).
``tan_s``, ``k_s``, ``tan_w`` and ``k_w`` are the threshold fields (Q4.12).

======================================  ===========  ====================================
Quantity                                Width        Definition
======================================  ===========  ====================================
``near``                                16           ``min(r_p, r_n)``
``far``                                 16           ``max(r_p, r_n)``
``near_sin``                            32           ``near * sin``
``near_cos``                            32           ``near * cos``
``d``                                   16           ``far - near_cos[31:16]``
``lhs``                                 28           ``near_sin[31:4]``
``rhs_t``, for t in s, w                32           ``tan_t * d``
``jump``                                16           ``far - near``
``depth_t``, for t in s, w              32           ``k_t * near``
``angle_ok_t``                          1            ``lhs > rhs_t``
``depth_ok_t``                          1            ``{jump, 12'b0} <= depth_t``
``strong``                              1            ``angle_ok_s and depth_ok_s``
``weak``                                1            ``angle_ok_w and depth_ok_w``
======================================  ===========  ====================================

The comparisons are between the values zero-extended to 32 bits. Because
``cos`` is below 1.0, ``near_cos[31:16]`` never exceeds ``near`` and ``d``
never goes below 0. When either range is 0 both ``strong`` and ``weak`` are 0.

The angle test is the integer form of ``near * sin(a) > tan(t) * (far - near *
cos(a))`` and the depth-jump test the form of ``far - near <= k * near``. The
pair is *linked* when ``strong`` or ``weak`` is 1, and the link is *strong*
when ``strong`` is 1. Strong and weak thresholds are independent, so a link can
be strong without being weak.

4.3 Pass one
------------

Pass one visits the pixels of a frame in raster order and keeps a table of
provisional labels 1 to 1023. Each label has a parent label and a seeded bit.
A label whose parent is itself is a root. The root of a class is always its
smallest label. Label 0 means no label: it is never allocated, merged or given
a table entry.

For pixel ``p`` with range ``r_p``:

1. If ``r_p`` is 0, ``p`` gets label 0 and nothing else happens.
2. The left candidate ``L`` is the root of the left neighbour's label when the
   left pair is linked and that label is not 0, and none otherwise. The upper
   candidate ``U`` is formed the same way from the upper neighbour. A link to
   a pixel of label 0 is dropped, strong or not.
3. With no candidate, ``p`` gets the next free label ``N`` (1, 2, 3, ... in
   order of need) as a new root with seeded bit 0. When 1023 labels have been
   allocated in the frame, ``p`` gets label 0 instead, the frame's
   ``overflow`` status is set, and nothing else happens for ``p``.
4. With one candidate, ``p`` gets it.
5. With two different candidates, the larger root gets the smaller as its
   parent, the smaller one's seeded bit becomes the OR of both, and ``p`` gets
   the smaller. With two equal candidates ``p`` gets that label.
6. If a link that was kept in step 2 is strong, the seeded bit of the root of
   ``p``'s class is set.

A label's root is found by following parents until a label is its own parent.
The order of merges, and any shortening of parent chains, does not change the
classes, so the result is defined by the rules above alone.

4.4 Resolve and pass two
------------------------

After pass one, the final label of every class is decided. The roots that are
seeded are numbered 1, 2, 3, ... in ascending order of root label, which is the
raster order of the class's first pixel. Every other class is background. The
final label of a pixel is the number of its class's root, or 0 for a
background class and for a pixel of label 0. The number of seeded classes is
the frame's ``classes`` status and the number of labels allocated its
``labels_used`` status.

Pass two sends the final label of every pixel in raster order. Pass one may
stall the range stream while it follows parent chains. A pixel's upper label
is followed to its root before the pixel is accepted, so stalls delay only the
acceptance of pixels. From the acceptance of pixel 16,383 the frame takes a
fixed pipeline delay, the resolve step and pass two, so ``drain_cycles``
depend only on ``labels_used`` and on ``lbl_ready``. With ``lbl_ready`` high,
``drain_cycles`` is 16,410 plus two for each label used, and 16,405 when no
label is used. The 1024-word store derivative takes one cycle more, and
``EDGE_MULTIPLIERS`` at 6 five more.

5 Registers
===========

5.1 Bus transfers
-----------------

The block is an AHB-Lite slave with zero wait states. A transfer is taken in
an address phase in which ``hsel``, ``hready`` and ``htrans[1]`` are 1 (NONSEQ
or SEQ); IDLE and BUSY transfers and cycles with ``hsel`` low do nothing.
``hreadyout`` is always 1 and ``hresp`` always 0, for every address, access
and size.

A write takes effect at the end of its data phase, so a read in the next
transfer returns the new value. The write data lanes follow the address and
size as in the following table; ``hsize`` above 2 is taken as a word.

=========  ================  ==================================
``hsize``  ``haddr[1:0]``    Bytes written
=========  ================  ==================================
0 (byte)   ``b``             lane ``b``
1 (half)   ``0x`` / ``1x``   lanes 0 and 1 / lanes 2 and 3
2 (word)   any               all four lanes
=========  ================  ==================================

Reads return the whole word whatever the size. Only the word offsets of the
register map in section 5.2 are mapped, with ``haddr[11:6]`` at 0; every other
address, offsets 0x24 to 0x3C included, is unmapped. In the interrupt ECO
layouts of release 1.7, offset 0x24 is mapped as IRQ_ENABLE and the unmapped
offsets start at 0x28. An unmapped read returns 0, an unmapped write and a
write to a read-only field are ignored, and both complete with OKAY.

5.2 Register map
----------------

The registers lie at the following word offsets. Reset values are those after
``hresetn``.

=======  =============  ======  ===============  ================================
Offset   Name           Access  Reset            Content
=======  =============  ======  ===============  ================================
0x00     CONTROL        W       --               bit 0 APPLY (byte lane 0), reads 0
0x04     STATUS         R/W1C   0                section 5.3
0x08     BEAM_H         RW      0xFFFF_0190      15:0 SIN_H, 31:16 COS_H
0x0C     BEAM_V         RW      0xFFFE_01CA      15:0 SIN_V, 31:16 COS_V
0x10     STRONG         RW      0x00CD_02D2      15:0 TAN_STRONG, 31:16 K_STRONG
0x14     WEAK           RW      0x0266_0166      15:0 TAN_WEAK, 31:16 K_WEAK
0x18     FRAME_COUNT    R       0                15:0 frames completed
0x1C     LABELS         R       0                10:0 labels used, 25:16 classes,
                                                 31 overflow of the last frame
0x20     ERRORS         R       0                7:0 start errors, 15:8 row end
                                                 errors of the last frame
0x24     IRQ_ENABLE     RW      0                bit 0 FRAME_DONE, bit 1 OVERFLOW
                                                 (byte lane 0), release 1.7
                                                 interrupt ECO layouts only
=======  =============  ======  ===============  ================================

SIN and COS fields are Q0.16 fractions of the beam spacing's sine and cosine,
TAN fields Q4.12 tangents of the threshold angles, and K fields Q4.12 ratios of
the depth-jump test. The reset values stand for a horizontal spacing of
0.35 degrees, a vertical spacing of 0.40 degrees, angle thresholds of 10 and 5
degrees and depth ratios of 0.05 and 0.15.

FRAME_COUNT, LABELS and ERRORS hold the last status snapshot from the core
(section 6.3). FRAME_COUNT counts the frames completed since ``rst_n`` was last
released and wraps at 16 bits.

5.3 STATUS
----------

The STATUS register has the following fields.

=====  ===============  ======  ==================================================
Bit    Name             Access  Meaning
=====  ===============  ======  ==================================================
0      BUSY             R       the core is inside a frame (synchronized level)
1      CONFIGURED       R       the core holds a configuration snapshot
                                (synchronized level)
2      APPLY_PENDING    R       an applied set has not yet been taken by the core
8      OVERFLOW         R/W1C   a status snapshot with overflow has arrived
9      FRAME_DONE       R/W1C   a status snapshot has arrived (release 1.7
                                interrupt ECO layouts only)
=====  ===============  ======  ==================================================

A read of STATUS returns the value that the register takes at the edge that
ends the read's address phase (BUSY and CONFIGURED as they stood before that
edge), so a read whose address phase is the data phase of a write already
returns what that write leaves behind.

OVERFLOW is set by every status snapshot whose overflow bit is 1 and cleared by
writing 1 to bit 8. When both happen in one cycle it stays set. OVERFLOW rises
one ``hclk`` cycle after LABELS shows the snapshot. All other bits read as 0.
FRAME_DONE is set by every status snapshot and cleared by writing 1 to bit 9,
in the same way (section 5.4). Layouts without the interrupt read bit 9 as 0.

APPLY_PENDING is set by every apply and cleared when the core acknowledges a
transfer that started after the last apply. A transfer that only resends the
applied set, because CONFIGURED fell, does not set it. BUSY and CONFIGURED read
0 in a read whose address phase ends at the first or second ``hclk`` edge
after ``hresetn`` is released, while their synchronizers fill. After
``hresetn`` the bus side reloads the holding register only when the
acknowledge is low and at least four ``hclk`` cycles have passed since the
request fell or the reset was released.

5.4 Frame interrupt
-------------------

Release 1.7 adds a frame interrupt to the two metal ECO layouts of release
1.1, by an all-layer ECO of each. In these interrupt ECO layouts the port
``irq``, the register IRQ_ENABLE and STATUS.FRAME_DONE are added, and every
other behaviour is that of release 1.1. The other layouts have none of the
three.

``irq`` is driven by a flop on ``hclk`` that ``hresetn`` clears
asynchronously, so it is low while ``hresetn`` is asserted. At every rising
edge of ``hclk`` it takes the value

   ``(FRAME_DONE and IRQ_ENABLE[0]) or (OVERFLOW and IRQ_ENABLE[1])``

of the flags and the enable as they stood before that edge. FRAME_DONE,
OVERFLOW and IRQ_ENABLE change only at rising edges of ``hclk`` and when
``hresetn`` is asserted. IRQ_ENABLE bits 31:2 read as 0. A read of
IRQ_ENABLE, like one of STATUS (section 5.3), returns the value that the
register takes at the edge that ends the read's address phase (BUSY and
CONFIGURED as they stood before that edge).

Edges are counted as follows. A snapshot arrives at edge A (section 6.3). The
first read that returns them is one whose address phase ends at edge A+1,
and a read of STATUS at that edge already returns FRAME_DONE (and OVERFLOW
for a snapshot with overflow) at 1. A write takes effect at edge D, the
edge that ends its data phase. The edges at which ``irq`` changes are given
in the following table.

================================  ==============================  ====================================
Event                             Flag or enable                  ``irq``
================================  ==============================  ====================================
snapshot arrives at edge A        FRAME_DONE, and OVERFLOW for a  rises at edge A+2, if the flag's
                                  snapshot with overflow, set at  enable bit is 1 and ``irq`` was low
                                  edge A+1
write of 1 to STATUS bit 9 or 8,  the flag cleared at edge D      falls at edge D+1, unless the other
data phase ended by edge D                                        flag and its enable hold it high
write of IRQ_ENABLE, data phase   IRQ_ENABLE changes at edge D    rises or falls at edge D+1 as the
ended by edge D                                                   new enable and the flags give
================================  ==============================  ====================================

A clearing write whose data phase ends at edge A+1, the edge at which the
snapshot sets the flag, leaves the flag set, and ``irq`` then rises at A+2
as without the write. A write that clears FRAME_DONE at edge A+2 makes
``irq`` a pulse of exactly one cycle, unless OVERFLOW holds it high. An
event that arrives while its enable bit is 0 keeps its flag set, and
``irq`` rises one edge after the data phase of the write that sets the
enable bit.

Software is expected to clear FRAME_DONE before it reads FRAME_COUNT, LABELS
and ERRORS, so that a snapshot that arrives during the reads sets the flag
again. Section 6.5 gives the cases in which FRAME_DONE and the frames that
the core completes differ.

6 Configuration and status crossings
====================================

6.1 Configuration snapshot
--------------------------

Writes change only the registers BEAM_H to WEAK. Writing 1 to CONTROL.APPLY
copies all four registers, whole, into the bus side's applied set. The applied
set is what the core is sent; the registers themselves never reach it.

The bus side sends the applied set to the core through a four-phase request
and acknowledge handshake with two-flop synchronizers. It loads a holding
register (which has no reset) from the applied set, then raises the request,
and holds the register until the acknowledge has risen and fallen again. A
transfer starts when the handshake is idle and either an apply has been made
since the last transfer started (even one that leaves the values unchanged),
or the core reports through
STATUS.CONFIGURED that it holds no snapshot. The applied set is loaded with the
reset values by ``hresetn``, and a transfer of it is due after every
``hresetn``.

An apply during a transfer changes the applied set but not the holding
register, and the new set is sent after the transfer ends. Of several applies
the last one therefore reaches the core, whole.

The core copies the holding register only between frames, from when the last
label of a frame has been transferred (or from reset) until the first pixel of
the next frame is accepted. ``rng_ready`` is low in the cycle of the copy and
in the cycle after it. The snapshot that the core holds when a frame's pixel 0
is accepted is used for the whole frame. A request that reaches the core
before the cycle in which a frame's pixel 0 is accepted is copied before that
pixel, and one that reaches it in that cycle after that frame.

With the handshake idle and no frame in the core, the core copies the applied
set at most 2 ``hclk`` cycles and 6 ``clk`` cycles after the edge that ends the
apply's data phase, and APPLY_PENDING falls at most 4 ``hclk`` cycles after the
copy.

6.2 Resets
----------

The two resets are independent. Each clears only its own domain.

``rst_n`` is asserted asynchronously and released through a two-flop
synchronizer. It clears the core: the frame in progress is dropped, the label
stream stops at once (``lbl_valid`` low), the core's snapshot is discarded and
its status counters are cleared. After the release ``rng_ready`` stays low
until the core has copied a snapshot, which the bus side sends because
CONFIGURED has fallen. That snapshot is the applied set, so a reset of the core
alone never brings in registers that were written but not applied. The next
pixel accepted is pixel 0 of a new frame.

``hresetn`` is asserted asynchronously and released synchronously to ``hclk``
by the bus. It clears the registers, the applied set, the status registers and
the bus side of both handshakes. A transfer in the first ``hclk`` cycle after
the release is accepted. A frame in progress in the core goes on with the
snapshot that the core holds, and the reset values reach the core between
frames as a new snapshot.

The minimum lengths of the resets are the following.

===========  ==================================================================
Reset        Minimum length
===========  ==================================================================
``rst_n``    4 ``clk`` cycles, with ``clk`` running
``hresetn``  4 ``hclk`` cycles, with ``clk`` running at least as fast as
             ``hclk``
===========  ==================================================================

Four ``hclk`` cycles cover the core's request synchronizer and the fall of
its acknowledge, so no copy of the holding register can still be under way
when the bus side loads it again.

6.3 Status snapshot
-------------------

When the last label of a frame has been transferred, the core forms the
frame's status (frame count, labels used, classes, overflow, start errors and
row end errors) and sends it to the bus side by a handshake of the same form.
If an earlier status transfer is still in progress, the newest status waits and
replaces any older one not yet sent. The bus side copies the snapshot into
FRAME_COUNT, LABELS and ERRORS, and sets STATUS.OVERFLOW when its overflow bit
is 1. The snapshot arrives at edge A, the rising edge of ``hclk`` at which
FRAME_COUNT, LABELS and ERRORS take its values. With no earlier status transfer
under way, the snapshot arrives at most 4 ``clk`` cycles and 4 ``hclk`` cycles
after the frame's last label has been transferred.

6.4 A reset during a transfer
-----------------------------

The outcome of a reset in each phase of a transfer is given in the following
table. The phases are those of the four-phase handshake: (a) idle, (b) request
raised and not yet seen by the receiver, (c) receiver has copied and raised
its acknowledge, (d) request lowered, acknowledge not yet lowered. A phase
is judged at the receiver's synchronizer input, so a reset within two
receiving clock cycles of a phase boundary can give the outcome of either
adjacent phase. Every outcome delivers a snapshot whole or not at all.

==========  =======  ==================================================================
Transfer    Reset    Outcome
==========  =======  ==================================================================
config      rst_n    (a) to (d): the core loses its snapshot; the bus side finishes or
                     abandons the transfer as the acknowledge falls, then sends the
                     applied set again because CONFIGURED is low. The core ends with
                     the applied set.
config      hresetn  (a), (b): nothing reaches the core from the old transfer, or the
                     old applied set does, whole. (c), (d): the core holds the old
                     applied set. In every phase the reset values follow as the next
                     snapshot and are used from the first frame that starts after the
                     core has copied them.
status      rst_n    (a) to (d): a snapshot not yet copied by the bus side is lost;
                     one already copied stays. The core's frame count restarts at 0.
status      hresetn  (a), (d): the status registers read their reset values until the
                     next frame's snapshot. (b), (c): the snapshot in flight is copied
                     again after the release, so the registers show the last frame.
==========  =======  ==================================================================

In the interrupt ECO layouts, a reset during a status transfer leaves
FRAME_DONE, IRQ_ENABLE and ``irq`` as the following table gives. Both
resets together means that each is asserted while the other is, in either
order. The rule of the adjacent phases applies here too.

=========  ===========  ======================================================================
Reset      Phase        FRAME_DONE, IRQ_ENABLE and ``irq``
=========  ===========  ======================================================================
hresetn    (a) to (d)   All three read 0 from the assertion, and IRQ_ENABLE stays 0 until it
                        is written.
hresetn    (a), (d)     FRAME_DONE stays 0 until the next snapshot arrives, which in (a) can
                        be that of a frame whose status was waiting in the core.
hresetn    (b), (c)     The snapshot in flight arrives after the release and sets FRAME_DONE.
                        In (c) it had set FRAME_DONE before the reset, so the same snapshot
                        sets it a second time.
rst_n      (a) to (d)   None of the three is cleared, since they lie in the bus domain.
rst_n      (a), (b)     A snapshot not yet copied by the bus side is lost, and FRAME_DONE is
                        not set for its frame.
rst_n      (c), (d)     The snapshot has arrived and set FRAME_DONE, which the reset leaves
                        set. Nothing arrives again.
both       (a) to (d)   All three read 0 from the assertion of hresetn. No snapshot arrives
                        after the releases, and FRAME_DONE stays 0 until the first snapshot
                        of a frame completed after ``rst_n`` is released.
=========  ===========  ======================================================================

``irq`` follows the flags and the enable by the rules of section 5.4 after
every release, and a transfer in the first ``hclk`` cycle after ``hresetn``
may read or write STATUS and IRQ_ENABLE.

6.5 What FRAME_DONE reports
---------------------------

FRAME_DONE reports that a status snapshot has arrived, not that a frame has
been completed. The two differ in two cases. When ``hresetn`` is released
while the handshake of a snapshot is in phase (b) or (c), that snapshot
arrives after the release, and in (c) it is the second copy of a snapshot
that has already set FRAME_DONE. When ``rst_n`` is asserted in the drain of
a frame, the frame is dropped and gives no snapshot, and when it is asserted
after the frame's last label but before the bus side has copied the
snapshot, the snapshot is lost. In both cases FRAME_DONE is not set for that
frame.

Software tells a repeated snapshot by FRAME_COUNT. It keeps the FRAME_COUNT
that it read with the last FRAME_DONE. A repeat can only follow ``hresetn``,
and it carries the same FRAME_COUNT as the copy before the reset, whereas
the next new snapshot carries a count one higher. The count also steps by
more than one when a newer snapshot replaced one not yet sent, and it
restarts at 1 with the first frame after ``rst_n``, so software that
asserts ``rst_n`` takes the next snapshot as new whatever its count.

7 Test
======

``test_mode`` and ``scan_en`` are 0 in functional use. With ``test_mode`` at 1
the synchronized core reset is held inactive and every clock gate is open
while ``scan_en`` is 1. ``hresetn`` resets the bus flops directly, so the
tester holds it high through scan shift and capture. All flops are scan flops in eight chains, seven on
``clk`` and one on ``hclk``, from ``scan_in[i]`` to ``scan_out[i]``; the
integration notes give their lengths. The RTL ties ``scan_out`` to 0 and the
chains are stitched in the layout.

8 Macro enables and clock gates
===============================

8.1 SRAM macros
---------------

The block holds the nine SRAM macros of the following table. A port is
enabled in a cycle in which its ``MEN`` pin is 1 at the rising edge of its
clock. The label store's macros are clocked by the label store's clock gate,
and all others by ``clk``.

======================================  =====  ===================  ==================
Macro                                   Count  Memory               Ports
======================================  =====  ===================  ==================
``RM_IHPSG13_2P_256x16_c2_bm_bist``     1      range line buffer    A reads, B writes
``RM_IHPSG13_2P_256x16_c2_bm_bist``     1      label line buffer    A reads, B writes
``RM_IHPSG13_2P_1024x32_c2_bm_bist``    1      equivalence table    A reads, B writes
``RM_IHPSG13_1P_512x64_c2_bm_bist``     6      label store          A reads and writes
======================================  =====  ===================  ==================

8.2 Between frames
------------------

A frame occupies the block from the acceptance of its pixel 0 to the transfer
of its last label. Outside that time in functional use, including while
``rst_n`` is asserted, no SRAM port is enabled and the label store's clock gate
is closed. The label store's macros then see no rising clock edge.

8.3 Accesses in a frame
-----------------------

Every frame makes the SRAM accesses of the following table, whatever its
scene, gaps on ``rng_valid`` and back-pressure on ``lbl_ready``. Pixels of
row 0 have no upper neighbour, and neither line buffer is read for them. The
label store packs six labels to a word, the last word of a frame holding four.
A frame cut short by ``rst_n`` makes fewer accesses. The equivalence table's
accesses depend on the scene.

===================  ==============================================  =========
Memory               Accesses                                        Per frame
===================  ==============================================  =========
range line buffer    one read for each pixel of rows 1 to 63          16,128
range line buffer    one write for each pixel                        16,384
label line buffer    one read for each pixel of rows 1 to 63          16,128
label line buffer    one write for each pixel                        16,384
label store          2,731 word writes in pass one, and one read of   5,462
                     each word in pass two, over its six macros
===================  ==============================================  =========
