Turmeric-MLSE interface
=======================

This is what is seen at the ports and in the registers of ``turmeric``.
The function behind it is given in the specification (Turmeric-MLSE
specification, all sections).

Parameter
---------

=============== ======= ====================================================
name            value   meaning
=============== ======= ====================================================
``SUBDECODERS`` 16      sub-decoders, 13 to 16; a frame is 14 x SUBDECODERS
                        words
=============== ======= ====================================================

Ports
-----

All functional ports except the AHB group are timed on ``core_clk``. Port
budgets count from the mean clock arrival at the port registers, and every
port path starts or ends at a register next to its pin.

================== ===== ====== ======== ===================================
port               dir   width  clock    function
================== ===== ====== ======== ===================================
``core_clk``       in    1      -        core clock, 1.0 GHz
``core_rst_n``     in    1      async    core reset, active low
``fabric_clk``     in    1      -        fabric clock, 400 MHz, asynchronous
``fabric_rst_n``   in    1      async    fabric reset, active low
``in_valid``       in    1      core     sample word valid
``in_sof``         in    1      core     first word of a frame
``in_data``        in    128    core     16 samples, lane i in bits 8i+7:8i
``in_ready``       out   1      core     word can be accepted
``out_valid``      out   1      core     decision word valid
``out_sof``        out   1      core     first word of a frame
``out_data``       out   32     core     16 decisions, symbol i in 2i+1:2i
``out_ready``      in    1      core     decision word can be taken
``tx_in``          in    264    core     transmit bus in (256 data, 8 control)
``tx_out``         out   264    core     ``tx_in`` two core cycles later
``hsel``           in    1      fabric   AHB-Lite slave select
``haddr``          in    12     fabric   byte address
``htrans``         in    2      fabric   transfer type
``hwrite``         in    1      fabric   write
``hsize``          in    3      fabric   transfer size, only 2 (word) is legal
``hburst``         in    3      fabric   ignored
``hprot``          in    4      fabric   ignored
``hwdata``         in    32     fabric   write data
``hready``         in    1      fabric   bus ready
``hreadyout``      out   1      fabric   slave ready
``hresp``          out   1      fabric   0 OKAY, 1 ERROR
``hrdata``         out   32     fabric   read data
``scan_en``        in    1      static   scan shift enable, 0 in function
``test_mode``      in    1      static   test mode, 0 in function
``scan_in``        in    16     core     scan chain inputs
``scan_out``       out   16     core     scan chain outputs
================== ===== ====== ======== ===================================

Port budgets in function mode, from the mean clock arrival:

================================ ============== ==============
group                            input delay    output delay
================================ ============== ==============
``in_*``                         400 ps         400 ps
``out_*``                        450 ps         450 ps
``tx_*``                         550 ps         550 ps
AHB (``h*``)                     1.1 ns         1.1 ns
scan and test                    40% of period  40% of period
``core_rst_n``, ``fabric_rst_n`` none, 1.0 ns   none
                                 from the pin
================================ ============== ==============

The reset pins are asynchronous. In function mode their paths to the first
stage of their synchronizers are bounded to 1.0 ns from the pin, with no hold
check. In ``shift`` mode both clocks run at 10 ns and every port, the reset
pins included, is held to 40% of the period. Minimum delays are 0. Ports
are driven by a ``BUFx4_ASAP7_75t_R`` and loaded with 5 fF.

The mean clock arrival of each clock at each corner, the offsets of the
port registers from it and the tightest port arcs of the timing models are
given in the integration notes (Integration notes, Clocks).

Sample input
------------

A word is accepted in a cycle with ``in_valid`` and ``in_ready`` high.
``in_ready`` may fall and rise in any cycle and does not depend on
``in_valid`` or ``in_sof`` in the same cycle. It is low in every cycle in
which the core domain is in reset. With ``in_valid`` held high and
``out_ready`` held high the block accepts exactly one frame of
14 x SUBDECODERS words every 256 cycles in steady state. Framing by
``in_sof`` (discarded words, early and missing ``in_sof``, flush after 256
cycles without a word) is given in the specification (Turmeric-MLSE
specification, Stream and frames).

Decision output
---------------

``out_valid``, ``out_sof`` and ``out_data`` are registered. Once
``out_valid`` is high they hold until a cycle with ``out_ready`` high.
``out_valid`` is low in every cycle in which the core domain is in reset.
Frames leave in the order in which they were completed, 14 x SUBDECODERS
words each, with ``out_sof`` on the first.

Transmit pass-through
---------------------

``tx_out`` in cycle ``t`` equals ``tx_in`` in cycle ``t - 2``. The two
register banks have no reset and no clock gate, and keep running through
both resets.

AHB-Lite slave
--------------

The slave accepts a transfer in the address phase when ``hsel``,
``htrans[1]`` and ``hready`` are high. Only word transfers (``hsize`` = 2)
with ``haddr[1:0]`` = 0 are legal. Others end with ERROR and have no effect.
The data phase of every legal transfer holds ``hreadyout`` low until the core
domain has carried out the access, which takes a few cycles of each clock.
An ERROR response is the usual two cycles: ``hresp`` high with ``hreadyout``
low, then both high. IDLE and BUSY transfers (``htrans[1]`` low) get a
zero-wait OKAY response and have no effect, and ``hburst``, ``hprot`` and
``htrans[0]`` are not used. ``hrdata`` holds the data of the last completed
read until the next read completes. A fabric reset clears ``hrdata`` to 0.

While the fabric reset lasts ``hreadyout`` is high, ``hresp`` is 0 and
transfers are ignored. While the fabric sees the core domain in reset every
transfer ends with ERROR, and a transfer waiting for the core when the fabric
sees the core reset also ends with ERROR. A transfer whose acknowledge was
seen first ends with OKAY and, for a read, the data that was read. A
transfer whose address phase is sampled on the edge at which the fabric sees
the core reset end is carried out. One sampled on the edge at which the
fabric reset ends is ignored.

Registers
---------

Byte addresses. Unused bits read 0 and ignore writes. Addresses that are not
listed read 0 and ignore writes, with an OKAY response. Writes to read-only
registers are ignored. All registers are in the core domain and return to
their reset values on a core reset.

========== ====================== ===== =============== ==========================
address    name                   type  reset           fields
========== ====================== ===== =============== ==========================
0x000      ``ID``                 RO    0x544D0110      [31:16] 0x544D, [15:8]
                                                        version, [7:0]
                                                        SUBDECODERS
0x004      ``CONTROL``            RW    0x7             [0] ADAPT_ENABLE,
                                                        [1] LMS1_ENABLE,
                                                        [2] LMS2_ENABLE
0x008      ``THRESHOLDS``         RW    0x4000C0        [7:0] T0, [15:8] T1,
                                                        [23:16] T2, signed
0x00C      ``LEVELS``             RW    0x6020E0A0      [8c+7:8c] N(c), signed
0x010      ``MU``                 RW    8               [3:0] mu, 4 to 12
0x014      ``ECHO_DELAY1``        RW    64              [10:0] D1, 64 to 2,000
0x018      ``ECHO_DELAY2``        RW    128             [10:0] D2, 64 to 2,000
0x01C      ``ECHO_WEIGHT1``       RW    0               [9:0] W1, signed, read
                                                        sign-extended
0x020      ``ECHO_WEIGHT2``       RW    0               [9:0] W2, as W1
0x024      ``FRAMES_IN``          RO    0               complete frames accepted
0x028      ``FRAMES_OUT``         RO    0               frames whose last word
                                                        has left
0x02C      ``DROPPED_WORDS``      RO    0               words discarded while a
                                                        frame start was due
0x030      ``ABANDONED_FRAMES``   RO    0               partial frames ended by
                                                        ``in_sof``
0x034      ``FLUSHES``            RO    0               frames flushed without a
                                                        next word
0x100 +4p  ``ACC[p]``             RW    unwritten       [23:0] accumulator of
                                                        pattern p, read
                                                        sign-extended
0x200 +4p  ``TABLE[p]``           RO    N0(p mod 4)     [7:0] working table entry
                                                        p, read sign-extended
========== ====================== ===== =============== ==========================

``MU`` and the echo delays are clamped on write: a value below the range is
stored as its lower end and a value above it as its upper end, and reads
return the stored value. Counters wrap at 2^32. An unwritten accumulator
reads as ``N0(p mod 4) x 2^16`` (the specification, Table adaptation).

Accesses that meet the data path
--------------------------------

The settings act on the data path in core cycles, not in words. A change made
while the block is empty (no word accepted for 600 cycles and every frame
delivered) has a defined effect from the next accepted word. A change made
during traffic takes effect from a word, or for the sub-decoders from a
frame, that is not specified. The table below gives the outcome where a
request meets the data path on one address or resource.

=========================================== ===================================
case                                        outcome
=========================================== ===================================
``ACC[p]`` write while updates of ``p``     The write and the updates are
are in flight                               applied in one order through the
                                            update pipeline, with the same
                                            forwarding. The write replaces the
                                            accumulator and writes the shadow
                                            entry. Updates ordered after it
                                            act on the written value, and
                                            those ordered before it are lost.
                                            The order between the write and
                                            words in flight is free.
``ACC[p]`` write with the block empty       Every later word sees the written
                                            value. ``TABLE[p]`` shows it after
                                            the next frame's copy.
``ACC[p]`` read during updates              Returns the value after every
                                            update ordered before the read;
                                            the order against words in flight
                                            is free.
``TABLE[p]`` read during a table copy       Returns the old or the new entry,
                                            never a mix of the two.
``ECHO_WEIGHTk`` write while LMS runs       The write replaces the weight.
                                            Steps not yet applied (those of
                                            the last eight words) are applied
                                            on top of the written value. Which
                                            word first uses it is free during
                                            traffic, and is the next accepted
                                            word when the block is empty.
``ECHO_DELAYk`` write that changes it       Takes effect from a free word
                                            during traffic, and from the next
                                            accepted word when the block is
                                            empty. For the first word that
                                            uses the new delay, lanes below
                                            ``Dk mod 16`` get no echo term and
                                            no LMS product from tap k.
``MU``, ``LEVELS``, ``CONTROL`` during      Takes effect from a free word.
traffic                                     Each field of ``CONTROL`` takes
                                            effect from a free word of its
                                            own.
``THRESHOLDS`` during traffic               Takes effect from a free word in
                                            the canceller and from a free
                                            cycle in the sub-decoders.
Out-of-range ``MU`` or ``ECHO_DELAYk``      Clamped on write, see above.
Two bus accesses                            Carried out one at a time in bus
                                            order.
Counter read while its event occurs         Returns the count as it stood in
                                            the core cycle in which the access
                                            is carried out. An event counted
                                            in that cycle is not included and
                                            shows in a later read. Which
                                            events of the transfer's own time
                                            are included is free.
``ECHO_WEIGHTk`` read while LMS runs        Returns the weight of the core
                                            cycle in which the access is
                                            carried out. Which steps of words
                                            in flight it includes is free.
``ACC[p]`` access while words enter         A word update takes precedence, so
with ``ADAPT_ENABLE`` set                   the access enters the update
                                            pipeline in the first cycle in
                                            which no word enters, and the
                                            transfer waits for it. After 256
                                            core cycles without such a cycle
                                            the block holds ``in_ready`` low
                                            for one cycle to make one, so the
                                            data phase lasts at most 280
                                            ``core_clk`` cycles plus 8
                                            ``fabric_clk`` cycles. With
                                            ``ADAPT_ENABLE`` clear the access
                                            never waits for words.
Adaptation and the frame-boundary swap      Frame ``f`` is decoded with the
                                            table as it stood after the update
                                            of its tail word, or at its flush
                                            for a flushed frame. Updates of
                                            later words, and ``ACC`` writes
                                            ordered after that point, reach
                                            the decoders from frame ``f + 1``,
                                            even when they are applied before
                                            the decoders start frame ``f``.
``ACC[p]`` write and a frame's tail word    A write ordered before the tail
                                            word's update (for a flushed
                                            frame, before its flush) is in
                                            that frame's table. During traffic
                                            this order is free, so the first
                                            frame that uses the written value
                                            is free.
Fabric reset during a write                 May or may not take effect. An
                                            ``ACC`` access that the core has
                                            started always completes, and the
                                            next ``ACC`` access waits for it.
Word with ``in_sof`` in the last cycle of   The word is the tail and the frame
a flush count                               is not flushed.
Words discarded while a flush count runs    Count as cycles in which no word
                                            enters, so they do not stop the
                                            flush.
=========================================== ===================================
