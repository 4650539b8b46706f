Carvel-SRE interface
====================

Carvel-SRE takes the decrypted receive streams of eight 400G ports, removes
the MACsec SecTAG and ICV from each frame and realigns every frame so that it
starts in lane 0 of its own output word. This document gives what is seen at
the ports and registers of both levels, ``carvel_top`` and the strip tile
``carvel_tile``, fully enough to build a testbench from.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 18 8 74

   * - port
     - dir
     - meaning
   * - ``clk_core``
     - in
     - core clock, 943 ps, or 888 ps in the 1.125 GHz grade. Every stream
       port and ``cfg_phase`` are timed on it.
   * - ``rst_core_n``
     - in
     - asynchronous, active low. Resets the tiles and the counters.
   * - ``rst_cfg_n``
     - in
     - asynchronous, active low. Resets the AXI4-Lite slave and the
       configuration registers.
   * - ``cfg_phase``
     - out
     - high in every ``clk_core`` cycle that ends on a rising edge of
       ``clk_cfg``
   * - ``scan_mode``, ``scan_en``
     - in
     - test mode and scan shift enable, both 0 in functional operation
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - scan chains

``clk_cfg`` is ``clk_core`` divided by two inside the top. Its rising edges
fall on every second rising edge of ``clk_core``, and ``cfg_phase`` tells an
outside AXI master which ones. The AXI4-Lite port is timed on ``clk_cfg``. A
master outside should launch on the ``clk_core`` edge that ends a cycle with
``cfg_phase`` high and sample on the same kind of edge.

Both reset inputs are synchronized inside the top, so they may change at any
time. A pulse shorter than one cycle of the clock concerned (``clk_core`` for
``rst_core_n``, ``clk_cfg`` for ``rst_cfg_n``) may be ignored. Counting
rising edges of the clock concerned after the pin changes, a core reset drops
``awready``, ``wready`` and ``arready`` by the fourth ``clk_core`` edge and
shows at the stream outputs (a closing word or ``out_valid`` low) from the
sixth. After its release the readies return by the sixth edge, and a tile
takes a frame start presented after the fifth. A configuration reset reaches
every AXI output, and leaves it, by the fifth ``clk_cfg`` edge. A core reset
reaches the AXI slave's ready outputs at least one ``clk_cfg`` cycle before
it reaches the counters, so no counter access is accepted once the counters
start to clear.

``clk_cfg`` keeps running through every reset. While both reset pins are low,
the divider passes every ``clk_core`` pulse, so ``clk_cfg`` runs at the
``clk_core`` rate and ``cfg_phase`` is high in every cycle. This starts at
most ten cycles after the later of the two pins falls. It ends within three
cycles after either pin rises, when ``cfg_phase`` goes low and starts to
alternate, so the divider leaves every joint reset in a known phase, also one
that has been held since power-up. The ``clk_cfg`` logic is in reset from at
least one ``clk_cfg`` cycle before the faster rate starts, and its first
``clk_cfg`` edge out of reset comes at least one whole ``clk_cfg`` cycle after
the last edge at the faster rate. Its AXI ready and valid outputs are
therefore low at every edge at the faster rate. A joint reset shorter than
eight cycles may end before the divider changes. Neither reset alone changes
the divider.

.. list-table:: What each reset does
   :header-rows: 1
   :widths: 20 80

   * - reset
     - effect
   * - ``rst_core_n`` alone
     - Every tile is flushed. A tile that has sent part of an output frame
       sends one more word with ``out_eof`` and ``out_error`` (see Reset of a
       tile). All counters are cleared and held at zero. Whether ``BYTES``
       counts the closing word is not specified. The AXI slave holds
       ``awready``, ``wready`` and ``arready`` low for as long as the core
       reset lasts, so no access is accepted while the counters are in reset.
       An access already accepted completes normally. The configuration
       registers keep their values.
   * - ``rst_cfg_n`` alone
     - The AXI slave and the configuration registers return to their reset
       values. Every AXI ready and valid output is low from the cycle the
       synchronized reset asserts until it releases. An access in progress is
       abandoned without a response. The tiles keep running with the
       configuration that each open frame copied at its start, and take the
       reset configuration at their next frame start. Counters keep counting.
   * - both
     - both of the above

The first access after a reset is accepted in the first ``clk_cfg`` cycle in
which the slave's ready outputs are high again, and completes as any other.

Stream ports
------------

Each tile serves one port. At the top, each tile's stream signals are
flattened over the eight ports, port ``p`` in bits ``[W*p +: W]`` of the top's
signal, where ``W`` is the tile signal's width (``in_data[4095:0]``,
``in_sof_pos[47:0]``, ``out_valid[7:0]`` and so on).

.. list-table:: Tile stream ports (all on ``clk_core``)
   :header-rows: 1
   :widths: 18 6 8 68

   * - port
     - dir
     - width
     - meaning
   * - ``in_valid``
     - in
     - 1
     - the word is valid in this cycle; all other inputs are ignored when 0
   * - ``in_data``
     - in
     - 512
     - 64 byte lanes; lane ``i`` is ``in_data[8*i+7:8*i]``, lane 0 earliest
   * - ``in_sof``, ``in_sof_pos``
     - in
     - 1, 6
     - a frame starts at this lane
   * - ``in_eof``, ``in_eof_pos``
     - in
     - 1, 6
     - a frame ends at this lane (its last byte)
   * - ``out_valid``
     - out
     - 1
     - an output word is presented
   * - ``out_data``
     - out
     - 512
     - lane order as at the input
   * - ``out_sof``
     - out
     - 1
     - first word of a frame
   * - ``out_eof``, ``out_eof_pos``
     - out
     - 1, 6
     - last word of a frame and its last lane; ``out_eof_pos`` is 63 on
       words that are not last
   * - ``out_error``
     - out
     - 1
     - on the last word of a damaged frame; the receiver must discard it

There is no back-pressure on either side. Output lanes beyond
``out_eof_pos`` of a last word carry no frame data and their value is not
specified.

Input protocol
~~~~~~~~~~~~~~

A frame is a sequence of bytes from its start lane to its end lane, across one
or more valid words, without the frame check sequence. A valid word holds at
most one start and at most one end. Words in which ``in_valid`` is low are
ignored, also inside a frame. A tile keeps a frame open from its start to its
end. The lanes of a valid word belong to frames as follows.

.. list-table::
   :header-rows: 1
   :widths: 20 24 56

   * - frame open before the word
     - flags
     - lanes
   * - no
     - none
     - the word is idle
   * - no
     - start at ``s``
     - ``s`` to 63 belong to a new frame, which stays open
   * - no
     - start at ``s``, end at ``e >= s``
     - ``s`` to ``e`` are a whole frame
   * - no
     - end only, or end at ``e < s`` with a start at ``s``
     - the end is a stray end (protocol error); a start is taken as above
   * - yes
     - none
     - all lanes belong to the open frame
   * - yes
     - end at ``e``
     - 0 to ``e`` end the open frame
   * - yes
     - end at ``e``, start at ``s > e``
     - 0 to ``e`` end the open frame; ``s`` to 63 start a new one
   * - yes
     - start at ``s``, and no end or an end at ``e >= s``
     - missing end (protocol error): the open frame is closed with an error
       and none of this word's lanes belong to it; ``s`` onwards start a new
       frame as if none had been open

Frame format
~~~~~~~~~~~~

Bytes are numbered from 0 at a frame's start. Bytes 0 to 11 are the
destination and source addresses and bytes 12 and 13 the EtherType, byte 12
being the high byte. A frame is a MACsec frame when its EtherType equals the
configured MACsec EtherType (0x88E5 after reset). Its SecTAG then starts at
byte 12 and is ``T`` bytes long, 8 when the SC bit (bit 5 of byte 14) is 0 and
16 when it is 1. ``SL`` is bits 5:0 of byte 15. The last 16 bytes of the
frame's protected part are its ICV.

* With ``SL = 0`` the ICV is the frame's last 16 bytes, and the tile keeps
  bytes 0 to 11 and ``12+T`` to ``L-17``, for a frame of ``L`` bytes.
* With ``SL != 0`` the secure data is ``SL`` bytes long, the ICV follows it,
  and any bytes after the ICV are padding. The tile keeps bytes 0 to 11 and
  ``12+T`` to ``12+T+SL-1``. A correctly padded frame is
  ``max(60, 28+T+SL)`` bytes long.

Every other frame is non-MACsec and is passed unchanged or dropped whole, as
the port's policy says.

Outcomes
~~~~~~~~

Every frame that starts while its port is enabled is counted once as received
and ends in exactly one outcome, unless a core reset cuts it, when it may end
without an outcome. The first row that applies is taken.

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - outcome
     - when
     - output
   * - overflow
     - one of its output words found the output queue full (see Output
       queue)
     - the words that fitted, the last of them with ``out_eof`` and
       ``out_error``; nothing if its first word did not fit
   * - protocol error
     - closed by a missing end, or a MACsec frame with ``SL != 0`` longer
       than ``max(60, 28+T+SL)`` bytes
     - a frame ending with ``out_error`` (content below), or nothing for a
       frame that is dropped by policy or has not received its byte 13
   * - runt
     - shorter than 60 bytes, or a MACsec frame with ``SL != 0`` shorter
       than ``28+T+SL`` bytes
     - nothing
   * - dropped
     - non-MACsec and the port's policy is drop
     - nothing
   * - passed
     - non-MACsec and the policy is pass
     - the frame unchanged
   * - stripped
     - MACsec
     - the kept bytes, in order

A frame that starts while its port is disabled is discarded whole and counted
nowhere, whatever happens to it later. A stray end is counted as one protocol
error while the port is enabled, and is otherwise ignored.

A delivered frame starts in lane 0 of a word with ``out_sof``, fills every
lane of every word but its last, and ends with ``out_eof``. A frame that fits
one word has ``out_sof`` and ``out_eof`` on the same word. Between two frames
the output only idles. A frame ending with ``out_error`` has the same framing,
but its content and its number of words are not specified, and its last word
may carry no frame data at all (a closing word: ``out_data`` zero,
``out_eof_pos`` 0).

Configuration in mid-frame
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each frame copies the port's enable, policy and MACsec EtherType in the cycle
its start is taken. A configuration write in mid-frame therefore acts from the
port's next frame start on. Because the configuration registers are on
``clk_cfg``, a start taken in the same ``clk_cfg`` cycle as the write's
completion may see either value.

Output queue
~~~~~~~~~~~~

The output register holds the word shown on ``out_*``, and ``FIFO_DEPTH``
further words wait behind it (``FIFO_DEPTH`` is 3 in this design unless the
plan's sizing section says otherwise). In each cycle the word in the output
register leaves, and up to two completed words then enter in order. A word
that finds no room is dropped, together with every later word of its frame.
If an earlier word of the same frame is still waiting in the queue, the newest
such word is given ``out_eof`` and ``out_error`` and ends the frame there.
Otherwise the frame is dropped whole. Either way the frame's outcome is
overflow and no other frame is touched.

The data of the output register is clocked only at an edge that loads a
word to be shown, and at every edge while the tile is in reset, when it
loads zero. Between words ``out_data`` therefore holds the last word shown,
and from the start of a reset until the first word after it ``out_data`` is
zero. The flags ``out_sof``, ``out_eof``, ``out_eof_pos`` and ``out_error``
have a meaning only while ``out_valid`` is high, and their values in other
cycles are not specified.

Within the 400G envelope below, the queue never overflows, except on
streams with non-MACsec frames of 65 to 70 bytes passed back to back while
``clk_core`` runs below 1.1236 GHz. Such streams can bring more than one
output word a cycle, which the output cannot carry at any depth. At 943 ps
each of these lengths can overflow the queue, alone or alternating with other
frames. At 888 ps the exception does not apply.

400G envelope
~~~~~~~~~~~~~

The upstream sends words within a token bucket of wire bytes. The bucket
gains 50 bytes a nanosecond, so its gain in each cycle is 50 times the
``clk_core`` period in nanoseconds. A valid word costs the bytes of its lanes
that belong to frames plus 24 for each frame end that it holds (the frame
check sequence, preamble and gap), and may be sent only when the bucket holds
at least its cost, which is then taken out. Frames may follow each other in
the same word without idle lanes.

The bucket's size is the largest cost of a word (88) plus one cycle's gain,
rounded up to a whole byte. A word that waits for its cost therefore never
loses gain to the limit, and a greedy upstream sends exactly 400 Gb/s of wire
bytes over time, whatever the frame lengths. A smaller bucket would hold short
frames below the line rate, because words could only be sent in whole cycles.

The output shows at most one word a cycle. A non-MACsec frame of ``L``
bytes from 65 to 70 takes two output words for ``L + 24`` bytes of line, so
such frames back to back need a ``clk_core`` of at least
``2 x 50 / (L + 24)`` GHz, which is 1.1236 GHz at 65 bytes and 1.0638 GHz at
70. No other frame needs as much, and the output carries every 400G mix from
1.1236 GHz up. The envelope at the two clock periods of the block is as
follows.

.. list-table:: Envelope at 943 ps (1.06 GHz)
   :widths: 30 70

   * - gain a cycle
     - 47.15 bytes
   * - bucket size
     - 136 bytes
   * - mixes carried
     - every mix without non-MACsec frames of 65 to 70 bytes

.. list-table:: Envelope at 888 ps (1.125 GHz)
   :widths: 30 70

   * - gain a cycle
     - 44.40 bytes
   * - bucket size
     - 133 bytes
   * - mixes carried
     - every mix

Latency
~~~~~~~

The latency of an output word counts from the cycle in which the input word
that holds its last byte is presented on ``in_*`` to the cycle in which the
word is shown on ``out_*``. For a last word that holds no byte of the input
word that closed it, the closing input word counts instead if it came later.
While ``in_valid`` is high in every cycle, every output word's latency is at
most 11 cycles, which is at most 10 cycles from the tile's input register to
its output register. When ``in_valid`` drops, a word can wait in the tile
until the next valid word arrives, unless no frame is open after it.

Reset of a tile
~~~~~~~~~~~~~~~

While the core reset is asserted a tile shows ``out_valid`` low, except in the
first cycle of the reset when an output frame is open (its first word has
been shown, its last has not). That cycle shows one closing word with
``out_eof`` and ``out_error`` and ``out_sof`` low. After the reset the tile
ignores its input until the next frame start, and counts no error for the
tail of a frame that was cut by the reset.

Configuration and events between tile and top
----------------------------------------------

.. list-table:: Tile ports to and from the top (all on ``clk_core``)
   :header-rows: 1
   :widths: 24 6 8 62

   * - port
     - dir
     - width
     - meaning
   * - ``rst_n``
     - in
     - 1
     - synchronous reset of the tile, active low
   * - ``cfg_enable``
     - in
     - 1
     - port enable
   * - ``cfg_pass``
     - in
     - 1
     - non-MACsec policy, 1 pass, 0 drop
   * - ``cfg_ethertype``
     - in
     - 16
     - MACsec EtherType
   * - ``evt_received``
     - out
     - 1
     - a frame start was taken while enabled, high in the second cycle after
       the start is presented
   * - ``evt_stripped``, ``evt_passed``, ``evt_dropped``, ``evt_runt``,
       ``evt_proto``, ``evt_overflow``
     - out
     - 2 each
     - the number of frames that took this outcome in this cycle (0 to 2);
       ``evt_proto`` also counts stray ends
   * - ``evt_bytes``
     - out
     - 7
     - bytes shown on ``out_*`` in this cycle: 64, ``out_eof_pos + 1`` on a
       last word, 0 when ``out_valid`` is low
   * - ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, in, out
     - 1, 8, 8
     - scan

A frame's outcome event comes no earlier than the cycle its end (or missing
end) is presented and no later than 12 cycles after its end or the cycle its
last word is shown, whichever is later. A stray end's event comes no later
than 12 cycles after its word, counted from the next valid word when the same
word starts a frame.

AXI4-Lite slave
---------------

The slave has 12-bit addresses, 32-bit data and the usual channels
(``s_axil_awvalid``, ``awready``, ``awaddr``, ``awprot``, ``wvalid``,
``wready``, ``wdata``, ``wstrb``, ``bvalid``, ``bready``, ``bresp``,
``arvalid``, ``arready``, ``araddr``, ``arprot``, ``rvalid``, ``rready``,
``rdata``, ``rresp``, all prefixed ``s_axil_``). It runs on ``clk_cfg``.
The protection inputs are ignored and every response is OKAY.

* The write address and write data are accepted independently, in either
  order or together. Once both are held, the write is performed in the next
  cycle and the response is raised in that cycle. No further write address or
  data is accepted before the cycle after the one in which the response is
  taken.
* A read address is accepted when no read response is waiting. For an
  address accepted in ``clk_cfg`` cycle ``n``, the data is sampled at the
  ``clk_cfg`` edge that ends cycle ``n+1``, and ``rvalid`` is raised with the
  data in cycle ``n+3``. No further read is accepted before the cycle after
  the one in which the response is taken.
* A read and a write are served independently. When the read address is
  accepted in the same cycle as the last of the write address and data, the
  read returns the value from before the write. When it is accepted later,
  it returns the written value.
* Reads of unmapped addresses return 0. Writes to unmapped addresses and to
  read-only fields are ignored. Byte strobes apply to the configuration
  register; the clear registers act when ``wstrb[0]`` is 1.
* Addresses are taken as byte addresses of 32-bit words; bits 1:0 are
  ignored.

Register map
------------

Port ``p`` (0 to 7) has its registers at ``0x100*p`` plus the offsets below.
Global registers start at 0x800.

.. list-table:: Per-port registers
   :header-rows: 1
   :widths: 12 20 8 60

   * - offset
     - name
     - access
     - fields
   * - 0x00
     - ``CONFIG``
     - RW
     - bit 0 enable (reset 1), bit 1 pass non-MACsec (reset 1), bits 31:16
       MACsec EtherType (reset 0x88E5); other bits read 0
   * - 0x04
     - ``CLEAR``
     - W
     - writing 1 to bit 0 clears all eight counters of the port; reads 0
   * - 0x10, 0x14
     - ``RECEIVED``
     - R
     - frames received, bits 31:0 and 39:32
   * - 0x18, 0x1C
     - ``STRIPPED``
     - R
     - MACsec frames delivered
   * - 0x20, 0x24
     - ``PASSED``
     - R
     - non-MACsec frames passed
   * - 0x28, 0x2C
     - ``DROPPED``
     - R
     - non-MACsec frames dropped by policy
   * - 0x30, 0x34
     - ``RUNT``
     - R
     - runts
   * - 0x38, 0x3C
     - ``PROTOCOL``
     - R
     - protocol errors, stray ends included
   * - 0x40, 0x44
     - ``OVERFLOW``
     - R
     - frames damaged by a full output queue
   * - 0x48, 0x4C
     - ``BYTES``
     - R
     - output bytes (the sum of ``evt_bytes``), bits 31:0 and 47:32

.. list-table:: Global registers
   :header-rows: 1
   :widths: 12 20 8 60

   * - address
     - name
     - access
     - fields
   * - 0x800
     - ``INFO``
     - R
     - bits 3:0 number of ports (8), bits 11:8 ``FIFO_DEPTH``; other bits
       read 0
   * - 0x804
     - ``CLEAR_ALL``
     - W
     - writing 1 to bit 0 clears the counters of every port; reads 0

Counters
~~~~~~~~

Frame counters are 40 bits wide and the byte counter 48. They are on
``clk_core``, count every event of their port and wrap around at their width.

* Split reads. Reading the low word of any counter (offsets 0x10, 0x18 and
  so on) also copies that counter's high bits into one snapshot register
  shared by all counters. Reading the high word of any counter returns the
  snapshot register, not the live value, so a low read followed by a high read
  of the same counter gives one consistent value. The snapshot is zero after
  a configuration reset.
* Clear. A clear write takes effect in one ``clk_core`` cycle. A read
  accepted two or more ``clk_cfg`` cycles after the cycle in which the
  clear's ``bvalid`` is raised sees the cleared counter plus the events
  since. If a clear and an event fall in the same ``clk_core`` cycle, the
  counter holds the event's increment afterwards, so the event is never lost.
* A read returns the counter as it stood at the ``clk_core`` edge at which
  the data is sampled, so events in that cycle are not yet included.

Scan
----

Each tile has eight scan chains and the top eight. Top chain ``j`` runs from
``scan_in[j]`` through the top's own segment and then through chain ``j`` of
tiles 0 to 7 to ``scan_out[j]``. Scan flip-flops of the kit hold the
complement of their data, so a chain inverts at every stage. In ``scan_mode``
the divider is bypassed and every register is clocked by ``clk_core``;
``scan_en`` selects shift. Until the chains are stitched the scan outputs are
tied low.
