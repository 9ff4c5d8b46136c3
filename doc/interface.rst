=======================
Meltwater-IBP interface
=======================

Meltwater-IBP takes 10-bit luma on a 16-bit AXI4-Stream at its west edge and
sends 2x2 output quads on a 64-bit AXI4-Stream at its east edge. The input
stream also carries configuration commands and flush beats, and the output
stream also carries the status beats that answer read commands. Clock, reset
and scan enter at the south edge. The figures below are for ``PASSES`` = 3
and ``STRIPE_WIDTH`` = 976.

1 Ports
=======

The ports of module ``meltwater`` are listed below.

===================  =====  =====  =====  =====================================================
Port                 Dir    Width  Edge   Meaning
===================  =====  =====  =====  =====================================================
``clk``              in     1      south  clock, 941 ps (functional), 5 ns (scan shift)
``rst_n``            in     1      south  synchronous reset, active low
``s_axis_tdata``     in     16     west   sample in bits 9:0 (bits 15:10 ignored), or a command
``s_axis_tuser``     in     2      west   beat kind (section 2.1)
``s_axis_tlast``     in     1      west   last beat of a stripe row (column 975)
``s_axis_tvalid``    in     1      west   beat offered
``s_axis_tready``    out    1      west   high whenever no stage is in reset
``m_axis_tdata``     out    64     east   quad (section 3.1) or status word (section 3.2)
``m_axis_tuser``     out    2      east   bit 0 first quad of a frame, bit 1 status beat
``m_axis_tlast``     out    1      east   last quad of a stripe row, and every status beat
``m_axis_tvalid``    out    1      east   beat present, with no backpressure
``scan_en``          in     1      south  scan shift enable, 0 in the functional mode
``scan_in``          in     8      south  scan chain inputs
``scan_out``         out    8      south  scan chain outputs, 0 in the RTL
===================  =====  =====  =====  =====================================================

2 Input stream
==============

2.1 Beats
---------

A beat is accepted at a rising edge of ``clk`` at which ``s_axis_tvalid`` and
``s_axis_tready`` are both high. ``s_axis_tready`` is low only while a stage is
in reset (Meltwater-IBP specification, section 7.2), and the block applies no
other backpressure. The beat kinds are listed below.

==============  ===============  =========  ====================
``tuser``       Kind             Position   Sample
==============  ===============  =========  ====================
00              pixel            yes        ``tdata[9:0]``
01              start of frame   yes        ``tdata[9:0]``
10              configuration    no         none
11              flush            yes        0
==============  ===============  =========  ====================

Pixel, start-of-frame and flush beats are position beats. Each takes the next
position of one continuous sequence, columns 0 to 975 of one stripe row and
then the next row. Configuration beats take no position and do not advance the
pipeline. ``s_axis_tlast`` is expected high on column 975 and low on every
other position beat. The counters follow their own count and never
``s_axis_tlast``. The ``s_axis_tlast`` of a configuration beat is ignored.

2.2 Rows and frames
-------------------

The kind of a row is decided by its column-0 beat, as listed below.

================  ============  ================================================  ===============
Column-0 beat     Frame open    Row                                               Flag
================  ============  ================================================  ===============
start of frame    no            row 0 of a new frame, shadow copied to snapshot   none
start of frame    yes           row 0 of a new frame, shadow copied to snapshot   frame_short
pixel             yes           next row of the frame                             none
pixel             no            row 0 of a new frame, snapshot kept               start_missing
flush             no            flush row                                         none
flush             yes           flush row, the frame ends                         frame_short
================  ============  ================================================  ===============

A frame is ``stripes`` stripes of ``height`` rows each, both taken from the
snapshot at the frame's start. After the last row of its last stripe no frame
is in progress. The frame count (16 bits, wrapping) counts every frame start,
including one that sets start_missing.

Beats at columns 1 to 975 do not change the kind of their row. Their outcome is
listed below.

================  ===========================================  ===========================================
Beat              In a frame row                               In a flush row
================  ===========================================  ===========================================
pixel             sample ``tdata[9:0]``                        sample ``tdata[9:0]``, mixed_row
start of frame    counts as a pixel, start_misplaced           counts as a pixel, start_misplaced,
                                                               mixed_row
flush             sample 0, mixed_row                          sample 0
================  ===========================================  ===========================================

Every position of a frame row gives one quad, whatever its beats were. A flush
row gives none.

2.3 Flush
---------

A flush is ``PASSES`` + 3 whole flush rows (5,856 beats), with
``s_axis_tlast`` on the last beat of each row. Its ``tdata`` is ignored. It
pushes out every quad of the frames before it, and leaves the counters at
column 0, where a start of frame is legal. A flush row is its own neighbour
above and below, so its samples never reach a quad of a complete frame.

3 Output stream
===============

3.1 Quads
---------

Each frame row gives one quad beat for each of its 976 positions, including the
overlap columns. The writer keeps stripe columns 8 to 967 of every stripe. The
lanes of the quad of row r and column c are listed below, each a 10-bit sample
zero-extended to 16 bits.

==============  ====================  ===============
Bits            Output position       Phase
==============  ====================  ===============
15:0            (2r, 2c)              co-sited
31:16           (2r, 2c+1)            horizontal
47:32           (2r+1, 2c)            vertical
63:48           (2r+1, 2c+1)          diagonal
==============  ====================  ===============

From release 1.2 every sample of a quad is clamped to the output range
(section 4.2). Status beats (section 3.2) are never clamped.

On a quad beat ``m_axis_tuser[1]`` is 0 and ``m_axis_tuser[0]`` is 1 only for
the quad of column 0 of row 0 of stripe 0 of a frame. ``m_axis_tlast`` is 1 on
the quad of column 975. The quad of position p is presented two cycles after
the cycle in which the beat of position p + L is accepted, with L as given in
the Meltwater-IBP specification, section 2.3. ``m_axis_tvalid`` is high only in
cycles that carry a quad or a status beat, and the receiver must take every
such beat.

3.2 Status beats
----------------

A read command is answered by one status beat, presented two cycles after the
cycle in which the command is accepted. This is the output slot of the
command's own cycle, which no quad uses. On a status beat ``m_axis_tuser`` is
10 and ``m_axis_tlast`` is 1. The word is listed below.

========  =====================================================================
Bits      Content
========  =====================================================================
11:0      value of the register at the pointer (section 4.2)
15:12     0
24:16     pointer
31:25     0
38:32     sticky flags (section 4.3), flag 6 in bit 38 from release 1.5
47:39     0
63:48     frame count
========  =====================================================================

Every field holds its value after all earlier beats, in beat order. Bit 38
is 0 in releases 1.1 to 1.4. Flag 6 follows the output slots rather than the
input beats (section 4.5).

4 Configuration
===============

4.1 Commands
------------

A configuration beat carries one command, with its opcode in ``tdata[15:14]``.
The commands are listed below.

======  ============  ==========================================================
Op      Command       Effect
======  ============  ==========================================================
00      set pointer   pointer = ``tdata[8:0]``, bits 13:9 ignored
01      write         register at the pointer = ``tdata[11:0]``, then the pointer
                      is incremented (9 bits, wrapping), bits 13:12 ignored
10      read          one status beat for the register at the pointer, pointer
                      unchanged, bits 13:0 ignored
11      reserved      config_refused, no other effect
======  ============  ==========================================================

Commands take effect in beat order. The pointer is incremented by every write,
refused or not, and is 0 after reset.

4.2 Register map
----------------

The registers are shadow copies. All except the sticky flags take effect at the
next start-of-frame beat (Meltwater-IBP specification, section 6). A write
takes the bits of ``tdata`` given below, and a read returns the register
zero-extended into bits 11:0, with taps as 9-bit two's complement (0x1F0 for
-16).

=================  ==========================  =======  ==================  ========================================
Address            Register                    Bits     Reset               Notes
=================  ==========================  =======  ==================  ========================================
0x000 to 0x003     horizontal taps h0 to h3    8:0      -16, 144, 144, -16  signed 1.8, columns c-1 to c+2
0x004 to 0x007     vertical taps v0 to v3      8:0      -16, 144, 144, -16  signed 1.8, rows r-1 to r+2
0x008              noise shift                 2:0      2
0x009              stripe height               11:0     2160                below ``PASSES`` + 3 refused
0x00A              stripes per frame           3:0      4                   0 in bits 3:0 refused
0x00B              sticky flags                6:0      0                   write 1 to clear, read gives the flags
0x00C              frame count, bits 11:0      none     0                   read only, a write is refused
0x00D              output lower bound lo       9:0      0                   bits 11:10 ignored, read as 0
0x00E              output upper bound hi       9:0      1023                bits 11:10 ignored, read as 0
0x100 to 0x11F     gain table of pass 1        7:0      128                 unsigned 0.8, entry = noise index
0x120 to 0x13F     gain table of pass 2        7:0      128                 as pass 1
0x140 to 0x15F     gain table of pass 3        7:0      128                 as pass 1
any other          none                        none                         a write is refused, a read gives 0
=================  ==========================  =======  ==================  ========================================

A refused write leaves every register unchanged and sets config_refused.

The output bounds at 0x00D and 0x00E are new in release 1.2. Release 1.1
refused a write to either address and set config_refused, and release 1.2
accepts it. Addresses 0x00F to 0x0FF and 0x160 to 0x1FF stay refused. Like
every shadow register, the bounds are copied to the snapshot at the next
start-of-frame beat, and a read returns the shadow. They reach the output
with the first quad of that frame (Meltwater-IBP specification, section 6).

Each output sample y is the estimate x rounded to 10 bits and saturated
(y = 1023 for x >= 4094, else (x + 2) >> 2). It leaves as lo where y < lo,
as hi where y > hi, and as y otherwise. With lo above hi, a sample below lo
gives lo and every other sample gives hi. The reset values pass every sample
unchanged, so with them every quad equals that of release 1.1.

4.3 Sticky flags
----------------

The flags are set by the events listed below, read at 0x00B and in every
status beat, and cleared only by writing 1 to their bit at 0x00B or by reset.

=====  ===============  =====================================================================
Bit    Flag             Set by
=====  ===============  =====================================================================
0      tlast            ``s_axis_tlast`` low at column 975, or high at another column
1      start_misplaced  a start-of-frame beat at column 1 to 975
2      frame_short      a start-of-frame or flush beat at column 0 while a frame is in progress
3      start_missing    a pixel beat at column 0 while no frame is in progress
4      mixed_row        a flush beat in a frame row, or a pixel or start beat in a flush row
5      config_refused   a refused write or a reserved command
6      range_clamped    a clamped quad presented on ``m_axis`` (release 1.5)
=====  ===============  =====================================================================

A command and a position beat never share a cycle. A flag set and cleared by
the same command ends cleared, and a flag set by a later beat is set again.

A clamped quad is a quad of a frame row, presented with ``m_axis_tvalid``
high, in which the output range changed at least one sample. A sample is
changed where y < lo or y > hi, with y the estimate rounded and saturated to
1023 (section 4.2). Quads within the range, status beats and the empty slots
of flush rows never set flag 6. Estimates of 4094 and 4095 saturate to 1023
and are not changed at hi = 1023, so they do not set it. With the reset
bounds no sample is changed, flag 6 stays 0 and every beat equals that of
release 1.4.

A write to 0x00B with bit 6 at 1 clears flag 6, and one with bit 6 at 0
leaves it as it is. Bit 6 of the value read at 0x00B and bit 38 of the same
status beat always agree.

4.4 Register map by release
---------------------------

The register map of each release is listed below.

=======  ======================================================================
Release  Register map
=======  ======================================================================
1.1      section 4.2 without the output bounds, a write to 0x00D or 0x00E
         refused, flags in bits 5:0
1.2      output bounds at 0x00D and 0x00E added
1.3      two-pass derivative, gain tables at 0x100 to 0x13F (section 6)
1.4      as release 1.2
1.5      flag 6 (range_clamped) added in bit 6 of 0x00B and bit 38 of the
         status word
=======  ======================================================================

Releases 1.1 to 1.4 read 0 in bit 6 of 0x00B and in bit 38 of every status
beat, and ignore a write of bit 6. A host that clears every flag of release
1.4 with 0x3F at 0x00B leaves flag 6 set in release 1.5, and 0x7F clears all
seven flags in every release.

4.5 Order of flag 6
-------------------

Flag 6 is set by quads as they leave, so its order is that of the output
slots. An accepted position beat is an advance. The output slot of a quad is
the advance of beat p + L, at which the quad of position p leaves (section
3.1). A configuration beat never shares a cycle with an advance, so a read, a
clear and a quad never share a slot. The cycles of each event are listed
below, with cycle a the cycle in which the beat is accepted.

==================  ==========================  ==========================================
Event               Beat accepted in cycle a    Seen on ``m_axis``
==================  ==========================  ==========================================
quad of position p  beat p + L                  the quad in cycle a + 2
read                the read command            its status beat in cycle a + 2
clear of flag 6     write to 0x00B, bit 6 = 1   flag 6 cleared in the status beat of every
                                                later read, until a later quad sets it
==================  ==========================  ==========================================

A status beat shows flag 6 set exactly when a clamped quad had its slot at
an advance after the last clear or reset and before the read command. On
``m_axis`` these are the clamped quads presented before the status beat and
after the empty slot of the clear. A clear removes the sets of every quad
whose slot came before the write beat, and a clamped quad at a later advance
sets flag 6 again. The cases of a clamped
quad in the slot next to a read or a clear are listed in section 5. Reset
clears flag 6 with the other flags, and the quads due at a reset are not
presented (section 5), so they never set it.

5 Requests that meet
====================

The outcome wherever two requests meet on one register, slot or row is listed
below.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - A write and a read of the same register in one packet
     - Beat order. The read returns the value written.
   * - Two read commands in a row
     - One status beat each, in command order, each in the slot of its own
       command.
   * - A write just before a start-of-frame beat
     - The new value applies to the frame that the beat starts.
   * - A write just after a start-of-frame beat
     - The new value applies to the next frame started by a start-of-frame
       beat. A read sees it at once.
   * - A write before a frame that begins without a start-of-frame beat
     - The frame keeps the old snapshot and sets start_missing. The write
       waits for the next start-of-frame beat.
   * - A write of a bound and a read of it in the same frame (release 1.2)
     - The read returns the value written. The quads of the frame keep the
       bounds that they started with, and the new value applies from the
       first quad of the next frame started by a start-of-frame beat.
   * - Quads of a frame that leave after the next start-of-frame beat
       (release 1.2)
     - They keep the bounds of their own frame. The new bounds apply from the
       first quad of the new frame.
   * - A start-of-frame beat between a write of lo and a write of hi
       (release 1.2)
     - The frame that the beat starts takes the new lo and the old hi, and
       the new hi applies from the next frame. If the new lo is above the old
       hi, that frame gives the outcome of crossed bounds (section 4.2). Two
       writes with no start-of-frame beat between them apply to the same
       frame.
   * - A read command beside quads
     - The status beat takes the free output slot of the command's cycle.
       Quads keep their positions and never meet status beats.
   * - A clamped quad at the last advance before a read (release 1.5)
     - The read shows flag 6 set, in bit 38 and, at 0x00B, in bit 6 of the
       value.
   * - A clamped quad at the first advance after a read (release 1.5)
     - The read shows flag 6 as it was before the quad, 0 unless an earlier
       quad set it. The next read shows it set.
   * - A clamped quad at the last advance before a clear of flag 6
       (release 1.5)
     - Flag 6 is cleared, and the next read shows 0 unless a later quad set
       it again.
   * - A clamped quad at the first advance after a clear of flag 6
       (release 1.5)
     - Flag 6 is set again, and the next read shows it set.
   * - A configuration beat inside a row
     - It takes no position, and the row and its quads are unchanged.
   * - Flush beats
     - They advance the pipeline like pixel beats of a row whose samples are
       0, and give no quad.
   * - ``s_axis_tlast`` out of place
     - tlast is set. The counters are unchanged.
   * - A start-of-frame beat at column 1 to 975
     - start_misplaced is set and the beat counts as a pixel. No frame
       starts, and the counters are unchanged.
   * - A frame shorter than ``PASSES`` + 3 rows
     - Cannot be configured. The height write is refused and sets
       config_refused.
   * - A frame cut short by a start-of-frame beat
     - frame_short is set and the new frame starts. Every position of the cut
       frame's rows still gives a quad, and its last rows take the rows that
       follow in input order as their rows below.
   * - The bounds of a frame cut short by a start-of-frame beat
       (release 1.2)
     - The cut frame's rows leave with the bounds that the output stage
       loads when the frame's first row reaches it, ``PASSES`` + 2 rows
       after that row entered. After a cut at ``PASSES`` + 2 rows or fewer,
       these are the bounds of the frame that cut it. After a later cut they
       are the cut frame's own.
   * - A frame cut short by a flush row
     - frame_short is set and the frame ends. Its quads are given as for a cut
       by a start of frame.
   * - A short flush
     - A start of frame after any whole number of flush rows is legal. After n
       flush rows, with n below ``PASSES`` + 3, the quads of the last
       L - 976 n positions of the frame stay in the pipeline until later
       position beats push them out.
   * - A write to 0x00C or to an unused address, or a reserved command
     - Refused, config_refused set. A refused write still increments the
       pointer.
   * - A reset during traffic
     - ``s_axis_tready`` falls as the Meltwater-IBP specification, section
       7.2, gives. ``m_axis_tvalid`` is low from cycle a, which begins at the
       first edge that samples ``rst_n`` low, to cycle b + 1, where b is the
       first edge after it that samples ``rst_n`` high, and stays low until a
       beat accepted after the reset reaches the output. The last beat before
       the reset leaves in cycle a - 1, and the quads and status beats due
       from cycle a on are lost: none of them is presented after the reset.
       After the reset the registers hold their reset
       values, the flags, the frame count and the pointer are 0, no frame is
       in progress and the next position beat is column 0.

6 Two-pass derivative
=====================

Release 1.3 adds a derivative with ``PASSES`` = 2 and five SRAMs
(Meltwater-IBP specification, section 13). Its ports, beats, quads, status
beats, flags and the outcomes of section 5 are those above with
``PASSES`` = 2, without flag 6 of release 1.5. The differences from the
three-pass block are listed below.

====================================  ==================  ==================
Item                                  Three passes        Two passes
====================================  ==================  ==================
Gain tables                           0x100 to 0x15F      0x100 to 0x13F
Addresses 0x140 to 0x15F              gain table of       refused, a read
                                      pass 3              gives 0
Least stripe height                   6                   5
Flush (``PASSES`` + 3 rows)           5,856 beats         4,880 beats
Latency L                             4,903 beats         3,922 beats
Cut after this many rows or fewer     5                   4
takes the new frame's bounds
Flag 6 (range_clamped)                from release 1.5    none, bit 6 of
                                                          0x00B and bit 38
                                                          read 0
Outline and pin places                release 1.0         the derivative's
                                                          own
====================================  ==================  ==================

The derivative's outline and pin places are given in the Meltwater-IBP
integration notes.
