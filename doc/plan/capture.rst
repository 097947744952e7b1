Capture
=======

The capture unit (u_capture, clk_smp) counts the position of every beat in the
superframe, picks the programmed fields out of the sample stream and writes
them into a ring of four capture buffers (u_cap0 to u_cap3). A full buffer is
handed to the reference generator in clk_est, which returns it when its last
update has been accepted. The unit takes its beats from the raw tap of the
input stage, so it sees the samples before correction.

Position Counter
----------------

The position counter counts valid beats of the raw tap. A cycle without a
valid beat leaves it unchanged, so the position, like the beat phase, follows
the converter's samples and not the clock. After rst_smp_n the first valid beat
has position 0. The beat after a beat whose position is SF_LEN or more has
position 0, so a superframe holds SF_LEN + 1 beats.

frame_strobe is registered inside the capture unit, which lines it up with the
beat that entered the sample port in the same cycle. A strobe gives that beat
the position SF_OFFSET. When the strobe comes in a cycle without a valid beat,
the next valid beat gets SF_OFFSET. A strobe that gives the same position as
the counter would have given is in step and changes nothing. Any other strobe
realigns the counter, and the field table is disarmed until the end of the
superframe that it starts, so no field is taken from a superframe whose start
was not seen. A realigning strobe that gives its beat a position of SF_LEN or
more arms the entries at that beat, because the next beat starts a superframe.

The boundary output is high for one clk_smp cycle, two cycles after the beat
at position 0 entered the sample port. The coefficient bank applies a waiting
coefficient set at this pulse.

Field Table
-----------

The field table has eight entries, each programmed by the FIELD_START,
FIELD_SHAPE, FIELD_SPACING and FIELD_REF registers (Astilbe-TICAL Interface,
register map). An entry names a field that recurs REPEAT times in a
superframe. Its occurrence k, for k from 0 to REPEAT - 1, starts at the
position below and takes WORDS beats.

.. code-block:: text

   start(0)    = START
   start(k)    = start(k-1) + SPACING         (k = 1 .. REPEAT - 1)
   beat(k, i)  = start(k) + i * STRIDE_ODD    (i = 0 .. WORDS - 1)
   sym_addr(0) = SYM_BASE
   sym_addr(k) = sym_addr(k-1) + SYM_INCR     (12 bits, modulo 4096)
   STRIDE_ODD  = STRIDE with bit 0 forced to 1

An occurrence counts its stride in valid beats, so it finishes normally when it
crosses the end of the superframe. An occurrence in progress also completes
when a strobe realigns the count. A start position that the counter never
reaches is never taken. The capture unit forces bit 0 of the stride to 1 itself
(strides 1, 3, ..., 255), because the beat phase of word i is
(p0 + i * STRIDE) mod 4. An odd stride steps through all four phases in any
four consecutive words, so a field of 4m words gives every one of the 16
sub-streams m samples. A stride of 2 mod 4 would reach only two phases and a
stride of 0 mod 4 only one.

The entries are armed at the last beat of every superframe (the beat whose
position is SF_LEN or more), which restarts each enabled entry at occurrence 0.
An entry then stays armed until it starts an occurrence k of REPEAT - 1 or
more, with REPEAT as it is at that start, or until a realigning strobe disarms
it. An entry whose REPEAT is lowered below the occurrences already taken
therefore takes one more. The following rules decide which occurrences are
captured.

1. One occurrence is captured at a time. An occurrence that starts while
   another is being captured, up to and including the beat of its last word,
   is dropped.
2. When two entries start on the same beat, the lower entry number is taken
   and the others are dropped. The others are dropped also when rule 4
   refuses the lower entry.
3. An occurrence that comes while CAP_EN is 0 or est_in_reset is high is
   dropped, and its entry moves on. An occurrence already started when CAP_EN
   falls completes.
4. An occurrence starts only if the buffer at the ring pointer is free. An
   entry without LAST also needs at least two free buffers, so one buffer
   always stays free for the field that ends the estimate.
5. An occurrence that rule 4 refuses is skipped and counted in OVERRUN. A
   dropped occurrence is not counted. Both still advance their entry to the
   next occurrence.

OVERRUN saturates at 0xFFFF. The overrun_clear pulse sets it to 0 and takes
priority over a skip in the same cycle.

The field table can be written during capture. A write is in force from the
clk_smp cycle in which its bvalid rises, and each beat is compared with the
table two clk_smp cycles after it entered the sample port. ENABLE, START and
SYM_BASE are read only at the beat that arms the entry, so a write of them
takes effect from the next superframe. The other fields are read at the beat
that starts an occurrence, and every field of that occurrence comes from the
table as it was when that beat was compared. Occurrence k therefore starts at
the beat at position start(k-1) + SPACING, with SPACING as it was when that
beat was compared, and adds the SYM_INCR of the same moment. When a write puts
start(k-1) + SPACING at or before a position already compared, no beat
matches. The entry then takes no further occurrence in that superframe unless
a later write moves start(k-1) + SPACING ahead of the count again, and it is
armed as usual at the end of the superframe.

Buffers and Words
-----------------

The buffers are used in ring order 0, 1, 2, 3, 0 and so on. The ring pointer
moves on when an occurrence starts, and the reference generator takes the
buffers in the same order. Word i of an occurrence is written at address i.
Each 64-bit word holds one beat and a tag, laid out as follows.

=========  ======  ===============================================
Bits       Field   Content
=========  ======  ===============================================
[47:0]     beat    raw beat as delivered by the input stage
[57:48]    index   word number i within the occurrence (0 to 127)
[59:58]    phase   beat phase n mod 4 of the captured beat
[60]       last    LAST of the entry
[63:61]    entry   field table entry (0 to 7)
=========  ======  ===============================================

Every buffer has a descriptor, written when its occurrence starts and stable
while the buffer is full. The descriptor bits are listed below (56 bits).

=========  =========  ===================================================
Bits       Field      Content
=========  =========  ===================================================
[0]        store      STORE of the entry
[12:1]     sym_addr   sym_addr(k)
[36:13]    start_pos  position of the first captured beat, start(k)
[44:37]    stride     STRIDE_ODD
[51:45]    words      WORDS - 1
[52]       last       LAST of the entry
[55:53]    entry      field table entry
=========  =========  ===================================================

A beat reaches the buffer's write port three clk_smp cycles after it appears
on the raw tap. The full flag of the buffer rises in the cycle after the write
of the last word, five cycles after that beat entered the sample port.

Buffer Handshake
----------------

Ownership of each buffer passes between the domains by two levels: full
(capture to clk_est) and release (reference generator to clk_smp). Each
crosses a sync_2ff of its receiving domain, and the descriptor and buffer
contents are only read while the synchronised full flag is high, so they need
no synchroniser. The capture side of each buffer has the four states below.

========  ====  ===========================================================
State     full  Leaves when
========  ====  ===========================================================
free      0     an occurrence starts in this buffer (to writing)
writing   0     the last word is written (to full)
full      1     synchronised release is 1 (to draining)
draining  0     synchronised release is 0 (to free)
========  ====  ===========================================================

The reference generator raises release when the last update of the buffer
has been accepted and lowers it once it sees full low again. Only a free
buffer counts as free in the start rules.

When est_in_reset is high, every buffer goes to draining, an occurrence in
progress stops and the ring pointer returns to 0. A buffer leaves draining
only after release has been seen low, so a release that was high when
clk_est went into reset is never taken for a new one. The capture unit's own
reset has the same effect and also clears the position counter, the field
table and OVERRUN.

Capture Schedule
----------------

The estimator is far slower than capture, so the field table is a schedule
that keeps its load within capacity. Each captured word gives four updates,
and the estimator takes 76 / EST_MACS clk_est cycles for each on average. Draining a
buffer of W words therefore takes

.. code-block:: text

   D(W) = 304 W / EST_MACS   clk_est cycles   (190 ns per word at EST_MACS = 2)

when the buffers follow one another without a gap. A buffer that is picked up
by an idle reference generator adds the start-up time of the reference
generator section (33 clk_est cycles at most from the full flag to the first
update offered).

The schedule must keep to the three rules below. Times are in ns, with one
valid beat per clk_smp cycle, and t_est is the clk_est period (1.25 ns).

1. Load. The sum of D(W) x t_est over all occurrences of a superframe must be
   less than SF_LEN + 1 minus the budget of rule 3.
2. Ring. An occurrence without LAST is captured only if the occurrence two
   before it in capture order has been released when it starts. This always
   holds when every occurrence starts after the previous one has been
   released, that is when consecutive starts are at least
   (W - 1) x STRIDE_ODD + 1 + 50 + D(W) x t_est apart, with W and STRIDE_ODD
   of the earlier occurrence (50 ns covers the capture pipeline, the
   synchroniser and the start-up of the reference generator).
3. Last field. The field with LAST must end early enough for its updates to
   reach the lanes at the next boundary. With the last word of that field
   captured at position P_L, the condition is

   .. code-block:: text

      SF_LEN - P_L  >=  5 + 4 + t_est x (B + 33 + (4 W - 1) x 76 / EST_MACS + L + P)

   where W is its word count, B the clk_est cycles that the reference
   generator still needs for the buffers ahead of it (0 when they have all
   been released), L = 38 the estimator's update latency and P the
   cycles of coefficient post-processing from the last write-back to the
   request (Coefficient Post-processing section). 5 ns is the capture
   pipeline to the full flag and 4 ns the request synchroniser and the
   boundary pulse.

At EST_MACS = 2 a 16-word last field with B = 0 and P = 1,670 cycles needs
5,178 ns, so it should end at least 5.2 µs of beats before the end of the
superframe. Fields should have a multiple of four words so that every
sub-stream gets the same number of samples.

Ports
-----

The capture unit has the ports below. All are synchronous to clk_smp except
cap_release, which comes from clk_est and is synchronised inside. The field
vectors hold entry i at the slice of its width starting at bit i times that
width.

==============  ===  ======  ================================================
Port            Dir  Width   Function
==============  ===  ======  ================================================
clk             in   1       clk_smp
rst_n           in   1       synchronous reset, active low
beat_valid      in   1       raw tap: valid beat
beat_data       in   48      raw tap: beat
beat_phase      in   2       raw tap: beat phase n mod 4
frame_strobe    in   1       frame strobe from the port, registered here
cap_en          in   1       CTRL CAP_EN
sf_len          in   24      SF_LEN
sf_offset       in   24      SF_OFFSET
field_enable    in   8       FIELD_START ENABLE, one bit per entry
field_last      in   8       FIELD_START LAST
field_start     in   8 x 24  FIELD_START position
field_words     in   8 x 7   FIELD_SHAPE WORDS - 1
field_stride    in   8 x 8   FIELD_SHAPE STRIDE (bit 0 is ignored)
field_repeat    in   8 x 12  FIELD_SHAPE REPEAT - 1
field_spacing   in   8 x 24  FIELD_SPACING
field_sym_base  in   8 x 12  FIELD_REF SYM_BASE
field_store     in   8       FIELD_REF STORE
field_sym_incr  in   8 x 12  FIELD_REF SYM_INCR
overrun_clear   in   1       clears OVERRUN
est_in_reset    in   1       clk_est reset, synchronised into clk_smp
boundary        out  1       superframe boundary pulse
overrun         out  16      OVERRUN
cap_wen         out  4       write enable, one per buffer
cap_waddr       out  7       write address, shared by the four buffers
cap_wdata       out  64      write data, shared by the four buffers
cap_full        out  4       full flag, one per buffer (to clk_est)
cap_desc        out  4 x 56  descriptor, one per buffer (to clk_est)
cap_release     in   4       release, one per buffer (from clk_est)
==============  ===  ======  ================================================

Each capture buffer is a cap_buffer wrapper around one fakeregfile_128x64. Its
write port (wclk, wen, waddr, wdata) is on clk_smp and its read port (rclk,
ren, raddr, rdata) on clk_est, with one cycle of read latency. The wrapper
writes whole words, with the macro's write mask tied to all ones.
