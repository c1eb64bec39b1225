======================================
Hambledon-DDMC interface specification
======================================

1 Overview
==========

The block ``ddmc`` takes one correlator lane per reflection channel on its
west edge and returns, for every channel, one window update per integration
and a stream of map and status packets on its east edge. ``N`` below is the
top parameter ``NUM_CHANNELS``, 5 in release 1.0 and 6 in the six-channel
derivative. All behaviour in this
document is seen at the ports. Register stages inside the block are named only
where a latency is specified.

2 Ports
=======

The ports are listed below by interface. Lane ``c`` of a bus occupies the bits
shown, so ``cor_data[32c+31:32c]`` is the word of channel ``c``.

======================  =====  =====  ========  ========================================
Port                    Dir    Width  Clock     Function
======================  =====  =====  ========  ========================================
``clk_core``            in     1                core clock, 115 MHz
``rst_core_n``          in     1                core reset, asynchronous, active low
``clk_dl``              in     1                downlink clock, 50 MHz
``rst_dl_n``            in     1                downlink reset, asynchronous, active low
``cor_valid``           in     N      clk_core  lane word valid, one bit per channel
``cor_data``            in     32N    clk_core  lane words
``win_valid``           out    N      clk_core  window update strobe, one per channel
``win_delay``           out    24N    clk_core  window delay of each channel
``win_doppler``         out    24N    clk_core  window Doppler of each channel
``dl_valid``            out    1      clk_dl    stream word valid
``dl_ready``            in     1      clk_dl    stream word accepted
``dl_data``             out    64     clk_dl    stream word
``dl_first``            out    1      clk_dl    first word of a packet
``dl_last``             out    1      clk_dl    last word of a packet
``scan_en``             in     1      clk_core  scan shift enable
``test_mode``           in     1      clk_core  test mode, bypasses reset synchronizers
``scan_in``             in     8      clk_core  scan chain inputs
``scan_out``            out    8      clk_core  scan chain outputs
======================  =====  =====  ========  ========================================

In functional operation ``scan_en`` and ``test_mode`` are held low. The scan
outputs are driven low in the RTL and connected to the chains in layout.

3 Lane words
============

3.1 Word types
--------------

A lane word is taken from ``cor_data`` in every ``clk_core`` cycle in which
its ``cor_valid`` bit is high. The lane never stalls, and it has no ready
output. Bit 31 selects the word type.

=========  ===========  ==================================================
Bits       Bin word     Configuration word
=========  ===========  ==================================================
31         0            1
30         reserved     commit
29         reserved     register address [5]
28:24      index [8:4]  register address [4:0]
23:20      index [3:0]  value [23:20]
19:10      I            value [19:10]
9:0        Q            value [9:0]
=========  ===========  ==================================================

The bin index is ``delay * 8 + doppler``, with the delay row in index bits
8:3 and the Doppler column in bits 2:0. I and Q are 10-bit two's complement
values. Reserved bits are ignored.

3.2 Bin power and accumulation
------------------------------

The power of a bin is ``I * I + Q * Q`` (20 bits, at most 2^19). Each channel
holds two map halves of 512 sums of 32 bits. One half accumulates while the
other is read out. In the accumulating half a bin adds its power to the sum of
its index, saturating at 2^32 - 1. In the first coherent period of an
integration the bin writes its power in place of the old sum.

A coherent period ends with a bin whose index is 511. An integration ends with
the last bin of its last coherent period, and the next bin starts the next
integration whatever its index. After a core reset the lane discards every bin
until one with index 0 arrives, and that bin starts the first integration.
The number of discarded bins is reported (section 6.3). Configuration words
are taken during that time.

Bins of a coherent period are expected in ascending index order, one apart. A
bin whose index is not one more than that of the bin before it in the same
period (or not 0 at the start of a period) is out of order. It is accumulated
like any other bin and counted (section 6.3). An index may repeat within a
period, and each copy adds to the sum. In the first period a copy that arrives
while the sum of an earlier copy is still in flight (taken within three
``clk_core`` cycles of it) adds to that sum, and a later copy writes its own
power in place of the sum, as every bin of the first period does. A copy adds
only to a sum of its own integration, so the first period of an integration
never adds to a sum of the integration before it.

3.3 Peak and noise floor
------------------------

The peak of a map is the largest sum written during the last coherent period
of its integration. Where several sums are equal, the first written is the
peak. The peak bin is the index of that sum, and the peak row and peak column
are its delay row and Doppler column.

The noise sum is the total of the sums written by those of the period's first
448 bins whose index is below 32 (delay rows 0 to 3). It is 37 bits wide and
saturates at 2^37 - 1, and where an index repeats each written sum counts. In a period in ascending order
these are exactly the 32 bins of rows 0 to 3. The threshold product is formed
while the rest of the period arrives, so a period of fewer than 480 bins has
no noise floor, and its peak is not detected.

3.4 Throughput
--------------

Every lane accepts one word per cycle on every cycle. A full map of 512 bins
on every channel is taken in 512 cycles, and no bin is lost in any case,
including a refused swap (section 5.3).

4 Configuration
===============

4.1 Register map
----------------

Each channel has its own set of configuration registers, written by packets
on its own lane. The registers are listed below. Delay values are in units of
1/256 of a delay row, and Doppler values in units of 1/256 of a Doppler column.

=======  ==================  ======  ===========  ==============  =====================================
Address  Register            Type    Range        Reset value     Function
=======  ==================  ======  ===========  ==============  =====================================
0x00     ``START``           none    any          none            starts a packet, value ignored
0x01     ``PRED_DELAY``      u24     any          0x000000        predicted delay of map row 32
0x02     ``PRED_DOPPLER``    s24     any          0x000000        predicted Doppler of map column 4
0x03     ``DELAY_RATE``      s24     any          0x000000        delay step per integration
0x04     ``DOPPLER_RATE``    s24     any          0x000000        Doppler step per integration
0x05     ``GAIN``            u9      0 to 256     64              blend gain, 1/256 units
0x06     ``THRESHOLD``       u12     16 to 4095   48              peak-to-noise ratio, 1/16 units
0x07     ``INT_LENGTH``      u10     40 to 1000   40              coherent periods per integration
=======  ==================  ======  ===========  ==============  =====================================

An address from 0x08 to 0x3F is a bad address. A value outside the range of
its register, including set bits above its width, is out of range. Both make
the word bad.

4.2 Packets
-----------

A packet is a start word (address 0x00), any number of register words and a
last word whose commit bit is set. The start word itself may carry the commit
bit. Words of one packet may be interleaved with bins in any pattern.

The lane keeps three register sets: the active set, which the tracker uses, a
pending set with a pending flag, and a staging set. Packets are handled as
follows.

1. A start word opens a packet. The staging set is loaded from the pending set
   if the pending flag is set, else from the active set.
2. A register word of an open packet writes its value into the staging set.
3. At the commit word, a packet with no bad word is copied whole into the
   pending set, and the pending flag is set.
4. At the commit word, a packet with a bad word is rejected. The pending flag
   is cleared, which cancels any pending packet. Both events are reported.
   Words after the bad word are not written.
5. A start word in an open packet abandons the open packet (reported as
   rejected) and opens a new one. The pending set is not touched.
6. A word other than a start word that arrives with no packet open is dropped
   and counted, whether or not its commit bit is set. After a core reset no
   packet is open.

A packet's written marks are those of its own register words, whichever set
it was staged from. At a good commit the marks of a packet that is still
pending are added to them, so a packet that replaces a pending one keeps that
one's predictions. A pending set that has already become active leaves no
marks behind, so its predictions are never applied twice. A start word with its
commit bit set commits the staged copy unchanged. Bit 29 of the status word
is set only when a pending packet existed at the rejected commit.

Writes of ``PRED_DELAY`` and ``PRED_DOPPLER`` are marked in the set that holds
them, so that a pending packet that writes only one of them replaces only that
one at the update.

4.3 Commit point
----------------

The tracker update that ends integration ``k`` is the only point at which the
active set changes. The update uses the active set of integration ``k``. If
the pending flag is set when the last bin of ``k`` is taken, the pending set
becomes the active set of integration ``k + 1`` at that update, and the
pending flag is cleared. Lane order decides, since bins and configuration
words share the lane. A commit word taken before the last bin of ``k`` is
applied at the end of ``k``. A commit word taken in the same or any later
cycle waits for the update that ends ``k + 1``, whatever the state of the
update pipeline.

``INT_LENGTH`` of the new active set sets the length of integration ``k + 1``.

5 Tracking and compression
==========================

5.1 Tracker update
------------------

At the end of every integration the tracker of the channel computes a window
from its previous window (``W_delay``, ``W_doppler``, both 0 after reset) and
the active set of that integration.

The peak is detected when ``peak_sum * 512 > THRESHOLD * noise_sum``, which
compares the peak with the mean of the 32 noise bins times ``THRESHOLD / 16``.
With the peak row ``r`` and peak column ``d`` of the finished map, the new
window is::

    W_delay   = W_delay   + DELAY_RATE   + (detected ? GAIN * (r - 32) : 0)
    W_doppler = W_doppler + DOPPLER_RATE + (detected ? GAIN * (d - 4)  : 0)

The products are signed and the sums wrap modulo 2^24. Map row 32 and column
4 are the reference bin of both window values, for the replica generator and
the tracker alike. One delay row is 256 units of ``win_delay`` and one Doppler
column is 256 units of ``win_doppler``.

If the pending set becomes active at this update and has ``PRED_DELAY``
written, that value replaces the computed ``W_delay``. ``PRED_DOPPLER`` acts
alike on ``W_doppler``. The replaced value is the window that is sent and the
base of the next update.

5.2 Window update port
----------------------

For each integration, ``win_valid[c]`` is high for exactly one cycle, and
``win_delay`` and ``win_doppler`` of that channel carry the new window in that
cycle. They keep their values until the next update. Updates of different
channels are independent and may fall in the same cycle.

The latency is counted in ``clk_core`` cycles at the ports. If the last bin
of an integration is on ``cor_data`` in cycle ``t``, ``win_valid`` is high in
cycle ``t + 10``. The specification's bound is ``t + 11``.

5.3 Ping-pong halves and the swap
---------------------------------

At the end of an integration the finished half is handed to the compressor and
the other half starts to accumulate, unless the compressor has not finished
sending the map of the integration before. In that case the halves do not
swap. The lane keeps accumulating into the same half, whose first period
overwrites it, the map of the integration that just ended is dropped, and the
status packet of that integration reports the drop. The tracker update is
sent in either case. The swap is refused when the last mantissa of the earlier
map has not been taken by the end of the cycle after the last bin of the
integration is on the port.

5.4 Compressed window
---------------------

The compressor reads a window of 16 delay rows by 8 Doppler columns from the
finished half. The first row is ``s = r - 8``, limited to 0 to 48, so the
window holds indexes ``8s`` to ``8s + 127`` in index order. The exponent is
the bit length of ``peak_sum`` minus 16, or 0 if that is negative. Each
mantissa is its sum shifted right by the exponent, and fits in 16 bits because
no sum of the map exceeds the peak. Where a bin of the window was not written
in the last period (possible only out of order) its sum may exceed the peak,
and the mantissa keeps bits 15 to 0 of the shifted sum.

6 Map stream
============

6.1 Transfer
------------

The stream leaves on ``clk_dl``. A word is transferred in a cycle in which
``dl_valid`` and ``dl_ready`` are both high. While ``dl_valid`` is high and
``dl_ready`` is low, ``dl_data``, ``dl_first`` and ``dl_last`` hold. Every
packet starts with a word whose ``dl_first`` is high and ends with a word whose
``dl_last`` is high. A receiver discards any unfinished packet when it sees
``dl_first``. Words are packed from the most significant bit down, and the last
word of a packet is padded with zeros.

6.2 Map packet
--------------

A map packet has 34 words: a header word, a 32-bit record header and the 128
mantissas in window order, 2,144 bits padded to 2,176. Word 1 carries the
record header in bits 63:32 and mantissas 0 and 1. Words 2 to 32 carry four
mantissas each, the first in bits 63:48. Word 33 carries mantissas 126 and 127
in bits 63:32 and zeros in bits 31:0. The header fields are listed below.

=====  ======================================================
Bits   Map header word
=====  ======================================================
63:60  type, 0x1
59:57  channel
56:52  exponent
51:46  first window row ``s``
45:37  peak bin
36     peak detected
35:32  zero
31:16  integration number of the channel, from 0 after reset, wrapping
15:0   packet length in words, 34
=====  ======================================================

The record header is ``peak_sum``.

6.3 Status packet
-----------------

Each channel sends one status packet of two words for every integration. Its
fields are listed below.

=====  ======================================================
Bits   Status header word
=====  ======================================================
63:60  type, 0x2
59:57  channel
56:32  zero
31:16  integration number
15:0   packet length in words, 2
=====  ======================================================

=====  ======================================================
Bits   Status word
=====  ======================================================
63:48  bins discarded after the last core reset, saturating, reported once
47:40  bins out of order in this integration, saturating at 255
39:32  configuration words dropped without a packet, saturating at 255
31     map of this integration dropped (swap refused)
30     a packet was rejected
29     a pending packet was cancelled
28     a pending set became active at this update
27     peak detected
26     the stream was flushed since the last status packet
25     a packet was cut by a flush while the core ran
24     an earlier status record of this channel was overwritten
23:0   zero
=====  ======================================================

Counts and bits 30 and 29 cover the words taken since the previous status
record of the channel, up to and including the last bin of the integration.
A flush is reported in the first status packet sent after it, whatever its
channel, by bit 26 and, where it cut a packet, by bit 25.

If a status record is still waiting when the next one of the same channel is
made, the new record replaces it and sets bit 24. The counts of the old record
are added to the new one, saturating, and bits 30 and 29 of both are combined
by OR. Bits 31, 28 and 27 and the integration number are those of the new
record.

6.4 Packet order
----------------

The packer takes packets whole and in round-robin order of channels. In the
cycle after the last word of a packet is written into the FIFO, it grants the
next packet to the first channel after the last granted one, in ascending
order with wrap, that has a packet waiting. After a core reset the search
starts at channel 0. A granted channel sends its status packet if one is
waiting, else its map packet. A map packet can wait while its status packet is
sent, so a channel's status packet of integration ``k`` precedes its map
packet of ``k``. The one exception is a status packet cut by a flush. Its
record was taken at the grant and is not sent again, so the map packet of
``k`` then follows with no status packet of ``k`` before it.

7 Resets
========

7.1 Core reset
--------------

``rst_core_n`` resets every register of the lanes and the packer and the
control state of the FIFO's write side asynchronously. The FIFO pointers and
storage have no reset and are cleared by the flush. Its release is synchronized to
``clk_core`` and takes effect three edges after the port rises. While the core
is in reset and in those cycles, lane words are ignored, ``win_valid`` is low
and no configuration is taken. The first word taken is the one sampled at the
third rising edge of ``clk_core`` after ``rst_core_n`` rises, or at the fourth
where the rise falls within the synchronizer's recovery window before the
first edge. The SRAM contents
are not reset. The configuration registers and windows take their reset
values. The stream is flushed (section 7.3).

The minimum length of ``rst_core_n`` low is two ``clk_core`` periods.

7.2 Downlink reset
------------------

``rst_dl_n`` resets the downlink output register and the control state of
the FIFO's read side asynchronously, so ``dl_valid`` is low while it is
asserted. The FIFO pointers are cleared by the flush, not by the reset. The
lanes, the packer and the configuration keep running. The stream is flushed
(section 7.3), and the packet that the packer was sending, if any, is cut.

The minimum length of ``rst_dl_n`` low is two ``clk_dl`` periods.

7.3 Stream flush
----------------

A reset of either port flushes the stream FIFO by a handshake between the two
clocks, so that neither side clears a register that the other side is
sampling. The side that was not reset first stops on its own clock, within
four of its edges. The read side drives ``dl_valid`` low at a ``clk_dl`` edge,
and a word that was offered and not yet taken is withdrawn and not sent. The
write side stops writing. Both FIFO pointers are then cleared, and both sides
start again from an empty FIFO. The handshake completes whatever the length of
the reset pulse, and after both resets end it takes at most 16 ``clk_dl``
cycles.

While the stream is flushed the packer writes nothing and grants no packet, so
records wait in their lanes. The rest of a packet cut by the flush is read
from its lane and discarded, and is never completed. A cut map's rest is
discarded at one mantissa per ``clk_core`` cycle, and no packet is granted
before that is done. After both resets end, the first word of a waiting packet
is offered within 24 ``clk_dl`` cycles, or, where the flush cut a map, within
160 ``clk_core`` cycles of the reset's assertion, whichever is later. A packet
counts as cut (status bit 25) when it was granted and its last word was not
yet written into the FIFO when the flush began. Words lost inside the FIFO or
the output register are reported by bit 26 alone. A core reset resets the
packer too, so after it no record of a packet in progress remains, and bit 26
alone reports the flush. The receiver then treats any packet that it holds
open as cut. The next packet starts with ``dl_first``. The first status packet
after the flush reports it (section 6.3). Words taken by the receiver before
the flush stay valid, and no word is sent twice or out of order.

7.4 Test mode
-------------

In ``test_mode`` the reset synchronizers are bypassed, so ``rst_core_n`` and
``rst_dl_n`` drive the resets directly.

8 Where requests meet
=====================

The cases in which two requests meet on one address or resource are listed
below with their outcome.

===============================================  ================================================
Case                                             Outcome
===============================================  ================================================
bin index repeats while its sum is in flight     the second copy adds to the in-flight sum
same index repeats in the first period           as above, the first copy's power is kept
commit word in the cycle before the last bin     applied at the end of this integration
commit word with or after the last bin           applied at the end of the next integration
new packet while another is pending              staged from the pending set, replaces it
swap while the compressor still reads            no swap, newest map dropped, bins kept
all channels update in one cycle                 independent ports, all in that cycle
several channels with packets waiting            round-robin, one whole packet per grant
status and map of one channel waiting            status packet first
status record waiting when the next is made      replaced, counts summed, bit 24 set
reset while a packet is sent                     packet cut, flush reported, next has dl_first
first cycle after the core reset ends            word sampled at the third edge is taken
first cycle after the downlink reset ends        dl_valid low until the flush completes
===============================================  ================================================
