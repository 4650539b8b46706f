Carvel-SRE plan
===============

Carvel-SRE strips the MACsec SecTAG and ICV from the receive streams of eight
400G ports and realigns each frame so that it starts in lane 0 of its own
output word. It sits downstream of GCM decryption and upstream of the
packet-buffer writers. Eight identical strip tiles (``carvel_tile``) stand in
one row, one per port, over a strip of top logic (``carvel_top``) that holds
the AXI4-Lite slave, the per-port configuration and the per-port counters.
The kit is ASAP7, the core clock ``clk_core`` runs at 1.06 GHz (943 ps) at
the slow corner, and the sign-off that matters most is static IR drop under a
power virus. A second speed grade runs the same layout at 1.125 GHz (888 ps).

What is seen at the ports and registers is specified in the interface
document (Carvel-SRE interface). This plan explains how the block is built,
and derives its sizes and margins.

Tile pipeline
-------------

A word is 64 byte lanes of 512 bits. It arrives at most once a cycle with no
back-pressure, which is 543 Gb/s of bus for a 400G line. The tile works on it
in seven register stages, from south to north on the floorplan. Stage numbers
count cycles from the input register while valid words arrive in every cycle.

.. list-table::
   :header-rows: 1
   :widths: 8 22 70

   * - stage
     - unit
     - work
   * - 0
     - input register
     - captures ``in_*`` at the tile edge
   * - 1
     - frame locator
     - lane ownership (older and newer frame), byte offset of the word's
       first lane in each frame, header bytes 12 to 15 where they fall in this
       word, the lane limits of SecTAG and secure data as lane masks, stray-end
       and missing-end detection, ``evt_received``
   * - 2
     - mask generator
     - holds one word until the next valid word is in stage 1, then completes
       its keep mask, its close marks and each closing frame's outcome
   * - 3
     - prefix-sum compactor, first half
     - for every lane, the number of dropped lanes below it
   * - 4
     - prefix-sum compactor, second half
     - six-level byte shifter that moves each kept byte down by its count of
       dropped lanes, least significant bit first, so the kept bytes are
       packed from lane 0 with the older frame's first, and beside it the
       kept counts of the older and the newer frame
   * - 5
     - partial-word assembler
     - rotates the packed bytes by the open frame's fill and merges them into
       its residue word, updates the fill in the same cycle, aligns a newer
       frame into a fresh residue, and registers up to two completed words
   * - 6
     - output queue and output register
     - writes up to two words, reads one, and drives ``out_*``

The configuration is captured with the word in the input register, so a frame
copies the configuration presented with its start word. Stages 0 to 2 carry
about 550 to 660 bits each and stage 3 about 975, because the per-lane counts
travel with the data. The assembler's fill update and
rotate-and-merge form a one-cycle loop for back-to-back words of a frame,
which is the tile's hardest timing path.

Lane ownership and offsets
~~~~~~~~~~~~~~~~~~~~~~~~~~

Every lane of a valid word belongs to the older frame (open before the word),
the newer frame (started in it) or to none, by the table in the interface
document. A missing end gives the older frame no lane and closes it in that
word. The locator keeps, for the open frame, the number of its bytes before
the word, saturated at 127, because every decision of the mask generator
either falls within a frame's first 107 bytes or counts back from its end.
For the same reason a frame's length is kept saturated at 127.

Header bytes 12 to 15 of a frame that starts at lane ``s`` lie at lanes
``s+12`` to ``s+15`` of its first word, or at lanes 0 to 14 of its second
word when ``s`` is above 48. The locator picks each out with a byte
multiplexer on the lane index, so the mask generator always finds them in the
held word, in stage 1, or in the frame's state.

Keep mask
~~~~~~~~~

A byte is kept when its frame is delivered and, for a MACsec frame, its
offset is below 12 or at least ``12+T``, and below the end of the secure data
(``12+T+SL`` with ``SL != 0``, else 16 bytes before the frame's end). A
frame's end, once known, is held as the distance in lanes from the word's
start, so the ICV test counts back from the end without a full-width offset.
A delivered frame is MACsec or passed non-MACsec, not a runt and not from a
disabled port. Runts, dropped frames and frames of a disabled port keep no
byte. When the word is released, the frame's end lies in the held word or in
stage 1, or further away than the ICV and any valid padding can reach, so
every test above can be decided.

Hold and release
~~~~~~~~~~~~~~~~

A held word is released in the cycle in which the next valid word reaches
stage 1, which then takes its place. It is released at once, without waiting,
when no frame is open after it (the last frame before an idle period leaves
without waiting), or when the frame open after it is non-MACsec and its
EtherType has been seen, because such a frame has no ICV to wait for.

The mask is built on the way into the hold register from what the held word
shows, so at release the next word can only clear lanes: the whole open frame
when it turns out not to be delivered, the ICV of a frame that ends in the next
word, or lane 63 of a frame that starts at lane 51 and proves to be MACsec. A
cleared lane never lies below a kept lane of its frame, so the prefix counts
can start from the held mask. When the next valid word is late and the held
word holds a closed frame and the start of an open MACsec frame, the closed
frame is released alone, so that its outcome does not wait for the next word.

Closing a frame
~~~~~~~~~~~~~~~

The assembler closes a frame's output when the mask generator marks it. A
frame is marked in the word that holds its end, unless it was marked earlier
by the last-kept-word rule. That rule marks the held word as the frame's last
kept word when all of these hold:

* the frame has a kept byte in the held word,
* its end is in the word in stage 1, which has no kept byte of it,
* the frame is the held word's older frame, or the held word has no older
  frame.

The first two points keep ``out_eof`` on the frame's last output word when
its end word holds only ICV or padding bytes. The third point bounds the
completed words per cycle to two. Take frame Z of 104 bytes with an 8-byte
SecTAG that starts at lane 0 of word 1 (fill 56 after it), and frame A of 60
bytes with an 8-byte SecTAG and ``SL = 4`` that starts at lane 40 of word 2,
where Z ends. Z completes a full word and a 16-byte last word in word 2. A
keeps all its bytes in word 2, but being the newer frame it is not marked
there. It closes one word later, in word 3, which holds only its ICV and
padding, from its residue. Without the third point all three words would
complete in word 2.

A closing frame's outcome is final at its mark, because its end is then in
the held word or in stage 1. Runts and dropped frames close with their
residue discarded. No word of theirs can have completed before, because a
runt is shorter than 107 bytes and its kept bytes before the word that reveals
its end number fewer than 42. A frame closed by a missing end closes with an
error from its residue, and with a closing word of no data when its residue
is empty (a non-MACsec frame whose last full word has already left).

Assembler
~~~~~~~~~

The residue holds the open output frame's bytes that do not yet fill a word,
``fill`` bytes from lane 0. For each released word the compactor gives the
packed word ``P`` with the older frame's ``c_old`` kept bytes in lanes 0 up
and the newer frame's ``c_new`` kept bytes above them.

* The older frame's bytes are rotated up by ``fill`` and merged above the
  residue. When ``fill + c_old`` reaches 64 a full word completes and the
  bytes rotated round to lanes 0 up become the new residue. When the frame
  closes, whatever remains completes as its last word.
* The newer frame's bytes are shifted down by ``c_old`` into a fresh residue
  with fill ``c_new``. When it has no older frame and keeps all 64 lanes, it
  completes a full word at once.

The older frame completes at most two words (a full one and a last one) and
the newer frame at most one, and only when the word has no older frame, so no
word completes more than two. The completed words are registered in stage 5
with their flags: first word, last word, last lane, error.

Output queue
~~~~~~~~~~~~

The output register is the head of the queue. A completed word goes straight
into it when the queue is empty, and otherwise into the next of
``FIFO_DEPTH`` entries behind it. Each cycle the head leaves and up to two
words enter. A word that finds no room is dropped with the rest of its frame.
If the newest queued entry is an earlier word of that frame, it is given
``out_eof`` and ``out_error``. Such an entry always is the newest one when the
queue is full and the frame has an earlier word, because frames are written
in order and only the frame's own words can follow its earlier words.

Frame outcomes go with the completed words to the queue writer, which turns
them into the ``evt_*`` strobes, so an overflow found there replaces the
frame's first outcome.

Clock gating and resets
~~~~~~~~~~~~~~~~~~~~~~~

Each stage's registers are clocked through a clock-gate wrapper that is
enabled by that stage's load condition and opened by reset, because the
tile's reset is synchronous and every register must see edges during it. The
data registers have no reset, and the valid and state registers have a
synchronous one. When the reset starts while an output frame is open, the
output register loads one closing word instead of clearing.

So the input register's data is clocked only in cycles with ``in_valid``
high and in reset, and the output register's data only when it loads a word
to be shown and in reset, when it loads zero. The bench checks the second at
the ports, since ``out_data`` then holds its last word between words
(Carvel-SRE interface, Output queue). The first shows at no port: every
register that reads the input register's data loads only when its valid bit
is high or in reset, and then sees the same data with the gate open. A held
open input gate costs power alone, which is why two of the top's mutants
survive the bench.

Top
---

The top divides ``clk_core`` by two into ``clk_cfg`` at the south-west corner.
The AXI slave and the configuration registers are on ``clk_cfg``. The counters
are on ``clk_core``. A read samples the selected counter or register into a
read register of its own port, on ``clk_cfg``, and the slave takes that word
one ``clk_cfg`` cycle later. No synchronizer is needed because the clocks are
synchronous: the short path from a counter to its port's read register has a
whole ``clk_core`` cycle, and the long path across the strip to the slave a
whole ``clk_cfg`` cycle.

Each port's counters sit in the strip below its tile: seven 40-bit frame
counters and a 48-bit byte counter, each adding its tile's event count every
cycle. A clear written on ``clk_cfg`` toggles a flag that the ``clk_core``
side turns into a single-cycle clear, which takes precedence over the old
value but not over that cycle's increment.

Resets and the divider
~~~~~~~~~~~~~~~~~~~~~~

``rst_core_n`` is synchronized on ``clk_core`` and drives the counters and,
through one register per tile, each tile's ``rst_n``. ``rst_cfg_n`` is
synchronized on ``clk_cfg`` in four stages for the slave and the
configuration, and again on ``clk_core`` for the divider. While both
synchronized resets are asserted, the divider's register is held at 1, so
``clk_cfg`` runs at the ``clk_core`` rate. When either is released, the
register toggles again, low first, which gives ``clk_cfg`` a known phase after
every joint reset, also one held since power-up. We decode the joint reset
from the two ``clk_core`` synchronizers alone, because ``clk_cfg`` has no
known edges until the divider is known.

The faster rate is harmless only while the ``clk_cfg`` logic is in reset, so
the joint reset waits for the ``clk_core`` copy of ``rst_cfg_n`` and seven
registers behind it, nine ``clk_core`` edges in all. Whatever the order of the
two pins, the first ``clk_cfg`` edge at the faster rate then comes at least
three ``clk_core`` cycles after ``cfg_reset_n`` asserts, even when the
``clk_cfg`` synchronizer takes the pin one ``clk_cfg`` edge late. The joint
reset ends as soon as the copy releases, and ``cfg_reset_n`` then releases two
``clk_core`` cycles after the last edge at the faster rate, or with that edge
if the ``clk_cfg`` synchronizer takes the pin one cycle before the copy, which
still leaves its first edge out of reset a whole ``clk_cfg`` cycle later.

The divider is a register that toggles on ``clk_core`` and enables a kit clock
gate on ``clk_core``, so ``clk_cfg`` is every second pulse of ``clk_core``,
high for half a ``clk_core`` period. We take the divided clock from a gate
rather than from the register's output because its edges then stay aligned
with ``clk_core`` in the layout and in zero-delay simulation alike, where a
register's output would clock the ``clk_cfg`` registers after the
``clk_core`` registers had already changed. The toggling register is
``cfg_phase``, high in the cycle that ends on a ``clk_cfg`` rising edge. In
``scan_mode`` the gate's test pin holds it open, which bypasses the divider,
so every register shifts on ``clk_core`` and no separate clock multiplexer is
needed.

Reset synchronizers, clock gates and the divider are wrapper modules in
``rtl/lib``, each holding the kit cell or the few registers that it needs.

Floorplan
---------

The die is one row of eight tiles in R0 over a strip of top logic along the
south edge. The stream enters on the south edge from the MAC and decrypt
cluster and leaves on the north edge to the packet-buffer writers, so each
tile's input pins sit on its south edge straight above the die pins of its
port, and its output pins on its north edge straight below the die pins, in
lane order with lane 0 at the west. Pins are on M5, with M3 as the second
layer where an edge runs short (it has not been needed so far).

Tile outline
~~~~~~~~~~~~

The tile is sized so that the routed tile ends at 52% utilization. We start
from the synthesized area, swap in the scan flip-flops, add the growth that
the clock tree, repair and hold buffers bring, and divide by 0.52 at a width
to height of about 1:2. The kit grows 8 to 24% from the scan netlist to
routing on blocks that miss timing. This tile met timing with little repair
and grew 6.4% (run T4), so the outline adds that.

.. list-table:: Tile outline (``FIFO_DEPTH`` 3)
   :header-rows: 1
   :widths: 50 25 25

   * - step
     - figure
     - plan estimate
   * - synthesized cells, flip-flops (run T12)
     - 29,460, 7,037
     - 26,000, 5,300
   * - synthesized area
     - 4,495 um2
     -
   * - with scan flip-flops
     - 5,008 um2
     -
   * - with 6.4% growth
     - 5,329 um2
     - about 4,500 um2
   * - core at 52%
     - 71.6 by 143.6 um
     - 66 by 131 um
   * - die
     - 72.68 by 145.80 um (10,597 um2, goal at most 10,600)
     -
   * - routed utilization (run T12)
     - 51.3%
     - 52%

The tile has about a third more flip-flops than the plan's estimate, most of
them in the assembler's two registered output words (1,024), the output queue
(2,115 with the head) and the per-lane counts that travel with stage 3. The
first outline assumed 15% of growth and routed at 48.0% (run T4). The outline
from 6.4% routed at 52.1% and met timing with 90 ps to spare at SS (run T7).
The hold delay cells at the stream inputs (run T12) took 780 of the tile's
hold buffers, so the signed-off tile routes at 51.3%, and its outline came
out two rows taller than T7's because the netlist grew by 1.4 um2. The die
is then 3 um2 under the outline goal.

Inside the tile the units lie in horizontal bands in pipeline order from south
to north: input register and locator, mask generator, prefix count, byte
shifter, assembler and output queue. The bands are fences during global
placement only. In run T2 they cost 11% of wire length and gave 18 ps of
slack, against a placement without them.

Die
~~~

.. list-table:: Top floorplan (run P20)
   :header-rows: 1
   :widths: 50 25 25

   * - item
     - figure
     - limit or plan
   * - die
     - 624.24 by 164.16 um (102,475 um2, goal at most 102,500)
     - about 570 by 145 um in the plan
   * - channels between tiles
     - 5.1 um
     - at most 10 um
   * - west and east margins
     - 3.6 um
     -
   * - strip (48 rows)
     - 13.0 um
     - about 10 um
   * - band above the tiles (6 rows)
     - 1.6 um
     -

The die follows the measured tile, so it is 10% wider and 13% taller than the
plan's estimate. The band above the tiles holds the buffers of the stream
outputs, and the free rows of the strip between the corner region and the
port regions hold the delay cells of the stream inputs, each in line with
its pin (see Port budgets). Each port's counters and
configuration are placed in a region of the strip below its tile, filled to
half its area during global placement. The AXI slave, the divider and the
reset synchronizers take the west end of the strip, beside ``clk_core`` at the
south-west corner and the AXI pins on the west edge.

The strip had 40 rows and its port regions were filled to 60% until run P6.
Hold and repair buffers then crowded the regions, global routing overflowed
on the horizontal layers (M2, M4 and M6) by some 6,800 tracks, and the event
nets from the tiles into the counters went round the crowded spots, 65 ps
short at SS. With 48 rows and regions at 50%, global routing leaves about 150
edges over their adjusted capacity, all with free tracks, and the paths meet
timing (runs P7 to P9).

Planned size
~~~~~~~~~~~~

The requirements estimate 26,000 instances a tile and 11,000 at the top,
about 219,000 placed in all. The layouts of runs T17 and P31 have 32,664 a
tile and 27,518 at the top, 288,830 in all, taps, fill and decap aside. The
tables give each cause. ``FIFO_DEPTH`` stays at 3, which the queue
derivation needs, and no logic was cut or added to move the count. ``make
check-instances`` holds each level to these counts within 2% and prints the
estimate beside them, so that later growth is seen. Releases 1.0 and 1.1
(runs T12, P20 and P22) had 32,854 a tile and 34,609 and 34,652 at the top,
297,484 in all. The difference is the top's hold buffers: the repair no
longer pads ends that meet its margin, and the clock arrival at the tile
boundary leaves the stream no hold to repair (see Timing closure and Clock).

.. list-table:: Tile instances (run T17)
   :header-rows: 1
   :widths: 44 14 42

   * - cause
     - count
     - against the estimate
   * - flip-flops
     - 7,037
     - 5,300 in the estimate. Output queue 2,115 (three entries of a word
       and its flags behind the head), assembler 1,562 (two registered
       output words and the residue), prefix count 975 (the lane counts that
       travel with stage 3), mask generator 659, locator 641, input register
       545, shifter 540
   * - logic from synthesis, clock gates and ties
     - 22,029
     - about 20,700, the rest of the estimate
   * - port buffers
     - 1,104
     - 526 of them are hold delay cells at the stream inputs; 16 buffer the
       scan chains' ends
   * - hold buffers
     - 344
     - 322 on scan hops, 19 at other ports, 3 in front of registers (678 in
       T12)
   * - repair buffers and resized cells
     - 1,487
     -
   * - clock tree
     - 506
     -
   * - clock group buffers
     - 157
     - two in front of each of 65 clock gates after stage 3, three in
       front of each of the output register's nine (see Clock)
   * - total
     - 32,664
     - 26,000

.. list-table:: Top instances (run P31)
   :header-rows: 1
   :widths: 44 14 42

   * - cause
     - count
     - note
   * - flip-flops
     - 3,309
     - 3,192 in the eight ports' counters and configuration, 99 in the AXI
       slave, 18 in the divider and reset synchronizers
   * - logic from synthesis, clock gates and ties
     - 10,491
     -
   * - port buffers
     - 8,494
     - 4,216 hold delay cells at the stream inputs, 4,176 buffers at the
       stream outputs, 102 at the other ports
   * - hold buffers
     - 605
     - 310 on the scan hops, 197 at the other ports, 98 in front of the
       strip's registers, none at the stream pins (7,641 in P22, 5,560 of
       them at the stream pins)
   * - repair buffers and resized cells
     - 3,866
     -
   * - clock tree
     - 525
     -
   * - clock trunks
     - 164
     - the buffers and repeaters of the ``clk_core`` and ``clk_cfg`` trunks
       along the strip and their taps' delay buffers
   * - lockup latches
     - 64
     - eight chains leave each of eight tiles
   * - total
     - 27,518
     - 11,000

The estimate counted the datapath's logic well but had a fifth fewer
flip-flops and no allowance for the cells that timing adds at this clock.
The top's own logic is about 14,000 cells, near its estimate. Its count is
set by the 8,392 stream pins, each of which needs a cell in the top because
sign-off reads the tiles by their timing models. Up to run P9 each stream
bit had a plain buffer in the top and one in the tile, and the top added
hold buffers behind its own, 308,130 instances in all (runs T7 and P9,
``runs/top_stream_buffers.rst``).

The layouts built at 888 ps for both grades have 32,803 a tile (run T20),
within 2%. The top of release 2.0 (run P36) had 28,621, 4.0% over: 691
more hold buffers than P31, 184 more cells from synthesis and 239 more from
the repair. Its hold buffers stood at the stream inputs of tiles 2 and 3,
which the trunk reaches last, at the counters' read registers, on scan hops
and at the AXI inputs (see Clock). The top of run P45, built since release
2.1, has 27,961, 1.6% over, and 290,385 in all: the stream's data, start
and end inputs take HB2 as their port buffer, the AXI inputs that meet one
register HB4, and the hold repair before routing may use the hold delay
cells, which leaves 601 hold buffers (record Instance count of the top).

Port budgets
------------

The top's stream budgets (425 ps in, 470 ps out) count from the mean clock
arrival of the top's own registers, those of the strip, at every corner, and
the tile's count from the tile's own mean. The registers that take and drive
the stream are the tiles' input and output registers, which are clocked on
purpose ahead of and behind that mean (see Clock). The MAC cluster and the
writers must therefore see a clock whose latency matches the strip's mean,
the register that sign-off counts from, and not the tiles' port registers.
The stream's hold at sign-off bounds how far they may stray: in run P45 the
inputs keep +22.0 ps at FF at the tiles' pins, so the cluster's clock may
come at most that much early, and the outputs +69.8 ps, so the writers' may
come at most that much late. The integration notes give the figures.

The tile's budgets are the top's plus what the top spends between its pins
and the tile's, measured on the routed top at SS over every stream bit. Each
stream pin has one buffer inside the tile and one cell in the top, because
sign-off reads the tile by its timing model and wants a buffer between every
top port and the tile pin behind it. On the way in, the top's cell is a
hold delay cell, chosen while the trunk reached the tiles' input registers
later than the mean arrival that the budget counts from, at FF: HB2 on the
data, start and end bits since run P45, 7.5 ps slower than HB1 at FF, and
HB1 on ``in_valid``, whose budget counts the top's share more closely.
The tile's own buffer on every stream input but ``in_valid`` is a larger
hold delay cell, which gives most of that delay once in each tile (record of
runs T8 to T11). What the top spends is therefore mostly hold delay, which
is slow at SS. Since run P23 the input stage is clocked ahead of that mean
(see Clock), and the delay cells stay, so that the stream's hold does not
rest on the clock offset alone. Paths between the strip's
registers and the tile have a whole ``clk_core`` period, because every
``clk_cfg`` edge is a ``clk_core`` edge.

.. list-table:: Tile port budgets (ps, maximum delay; every minimum is 0)
   :header-rows: 1
   :widths: 20 12 68

   * - ports
     - budget
     - derivation
   * - ``in_data``, ``in_sof*``, ``in_eof*``
     - 595 in
     - 425 at the die pin, plus 170 for the driver, the top's delay cell,
       the strip wire and the top's hold buffers in front of some bits
       (at most 136.5 ps at SS in run P20, 85.0 ps on average)
   * - ``in_valid``
     - 565 in
     - 425 at the die pin, plus 140 for the top's share of this pin's path
       at SS, which has no hold delay cell: flat timing, counted from the
       strip's register, read that share as 132 ps in run P35, 129 ps in
       P36 and 145 ps in the trial P34
   * - ``out_*``
     - 630 out
     - 470 at the die pin, plus 160 for the wire, the top's port buffer on
       its 10 fF load and the top's hold buffers behind some bits, which the
       shift mode's mean arrival asks for (at most 141.7 ps at SS in run
       P20, 63.0 ps on average)
   * - ``cfg_*``, ``rst_n``
     - 250 in
     - 90 of clock to output in the strip, 60 of wire and buffer, 100 of
       clock skew between strip and tile
   * - ``evt_*``
     - 400 out
     - 200 for the counters' 48-bit add, 30 of setup, 70 of wire and buffer,
       100 of clock skew
   * - ``scan_*`` in shift mode
     - 4,000
     - the top's shift budget; ``scan_in`` has 5,500, because the previous
       tile's lockup latch passes data after the falling edge at 5,000

Timing closure
--------------

Both levels are placed, clocked and repaired by OpenROAD-flow-scripts with
our hooks, at SS for setup and at SS and FF for hold. From the clock tree on,
the layout times its own copy of the functional constraints. In that copy
``scan_en`` is free, so that hold repair sees the shift paths, but its setup
is cut, because the enable is static in functional operation and sign-off
times shift at 10 ns. At the top the copy also holds the AXI inputs to the
hold requirement of the shift mode, in which they count from the mean
arrival of all registers rather than of ``clk_cfg``'s.

Before routing, the top's copy counts the stream inputs 25 ps later for
hold, which leaves their hold delay to the repair after routing. The 4,216
stream inputs have nearly the same slack in each tile, so the repair before
routing, which aims 8 ps above zero on estimated wires, buffered most of
them, and without the allowance the top ended with 1,722 more hold buffers
(runs P15 and P16). The estimates themselves read hold at these inputs
within 1 ps of sign-off at global route (run P9, ``runs/top_correlation.rst``),
so the allowance corrects no model.

After routing, a step on the routed database moves each scan chain's end
beside its ``scan_out`` port (see Test). The top is then repaired on
extracted wires from the real constraints in three sessions: a functional
one with FF alone, for hold, then a functional one with both corners, then a
shift session. With both corners loaded the port budgets count from the
register nearest the mean over both, while sign-off reads one corner at a
time, and at FF that read hold at the tiles' ``scan_in`` pins 4.7 ps better
than sign-off did (run P24). Each session routes the nets that it changes
and takes back a round that makes timing worse. The shift session repairs
no slew or capacitance. Its repair of them used to buffer the tiles'
event outputs, whose setup it times only at 10 ns, and took 17 ps from the
event paths into the counters' clock gates (run P9), which the functional
session had closed.

Hold repair, before routing and after it, keeps no slack above its margin.
The layout tool otherwise pads ends that already meet the margin, and on the
top of run P22 that padding placed most of the 7,641 hold buffers, 2,031 of
them at stream outputs with 32 ps of hold in hand
(``runs/boundary_baseline.rst``).

The margins of the repair follow the measured difference between the
layout's timing and sign-off's on the same routed database (run P9). On
extracted wires the layout reads setup at most 5.1 ps better than sign-off,
at the stream inputs, where it counts the port budgets from a reference
register 7 ps early, so setup repair aims 6 ps above zero. Hold repair after
routing aims 5 ps above zero. The largest difference seen on hold was on a
tile's configuration input, which the layout read 6.2 ps better than
sign-off did, with 19.4 ps to spare at sign-off; at the stream inputs the
layout read hold 0.7 to 6.4 ps worse than sign-off (run P9). Since the
repair no longer pads, an end at the margin keeps what the margin gives,
and sign-off's least hold at the top is +7.2 ps (run P36).

Sign-off times the top with the tiles as their Liberty models. ``make
flat-timing`` times the flat layout in both modes at every corner and splits
the paths into those inside a tile, between the top and a tile, and in the
top alone (results in the runs records).

Clock
-----

The ``clk_core`` pin is at the south-west corner. A trunk runs east along the
strip to each tile's clock pin at the middle of its south edge and to the
strip's registers, balanced at the taps. The trunk is a tree of SLVT buffers
on a rule of double width and spacing, with repeaters at most 80 um apart.
The divider's gate hangs on the root, and ``clk_cfg`` has a trunk of its own
below it, built the same way two rows lower, with taps beside those of
``clk_core``. Insertion from the corner pin must be at most 595 ps for
``clk_core`` and 714 ps for ``clk_cfg``, and the skew across all tiles at
most 100 ps. We budgeted about 150 ps for a tile's own tree; the routed tile
took 185 ps at SS from its pin (run T7), before its later stages were held
back by two and three buffers.

Arrival at the tile boundary
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The stream's port budgets count from the mean clock arrival of the strip's
registers, with minimum delays of 0 and 8 ps of hold uncertainty. The
registers that take and drive the stream are the tiles' own, so the clock
arrival of a tile's input stage against that mean sets the hold of every
stream input, and that of its output register the hold of every output.
Until release 1.1 the top repaired this bit by bit. At FF the input stage's
latest registers came 8 to 15 ps after the mean and the output register
3 ps before it to 4 ps after it (run P22, ``runs/boundary_baseline.rst``),
and 3,529 hold buffers stood in front of the stream inputs.

The budgets count from one register, the one nearest the mean, which may
stand at either end of the strip. For a tile at the other end the two clock
paths then share only the trunk up to its middle, and the 5% derates act on
the rest of both. Between runs P25 and P26, which differ in one clock gate
of the tile, that register moved from the strip's east end to its west end,
and the least hold of a stream input before the repair after routing fell
from +14.1 to -5.3 ps at FF. The arrival is therefore set with room for
either end, by two means:

- Inside the tile, stages 0 to 3 and the event register keep the tree's own
  arrival, and the clock gates of every later stage take their clock
  through two more SLVT buffers (``flow/tile/clock_groups.tcl``). The data
  word passes stages 0 to 3 as plain register copies, so the early group
  holds them together, and its paths into stage 4's shifter gain the
  offset. The event register stays early because its outputs end at the
  counters' clock gates in the strip, the top's least setup.
- At the top the strip taps are held back by seven buffers instead of four,
  so that the strip's mean falls between the two groups.

The two buffers and the seven follow from the baseline. At FF one SLVT
buffer is about 8.5 ps, and the input stage's latest registers stood up to
15 ps after the mean (P22), with some 20 ps more to allow for a reference
register at the far end of the strip, while the outputs had 27 ps of hold to
spare before the repair. Three strip buffers move the mean about 25 ps later
against the input stage, and two buffers after stage 3 keep the later
stages near the mean. The output register takes a third (see below).

The output register takes one buffer more than the rest of the later
stages. Without it, with the strip taps one buffer later than now (run P29,
on tile T16), the repair at global route read the outputs under its margin
and put 3,476 hold buffers on them.

With these, at FF the input stage's latest registers come 13 to 21 ps before
the strip's mean, and the output register's mean 1 to 9 ps after it, in the
flat timing of run P31. Before the repair after routing every stream bit then
keeps at least 7 ps of hold above the repair's margin of 5 ps in both modes
(12.1 ps at the worst input, 12.9 ps at the worst output), in the layout's
own reading with one corner loaded as sign-off reads it. One strip buffer
fewer or more gives the top 685 and 590 hold buffers against 605 (runs P32
and P33). The cost falls on setup and insertion. The inputs' setup at SS
keeps 87.5 ps or more at the tiles' ``in_valid`` pins (+95.4 ps in P22),
the event paths into the counters' gates keep 12.5 ps (+11.9 ps in P22), and
insertion rises to 579.4 ps against the limit of 595. The trunk reaches the
eight tile pins within 8.4 ps at FF. Trimming that spread would need a delay below one buffer, and each
tile's input stage already spreads over 8 ps inside, so the trunk was left
as built.

The layouts built at 888 ps (runs T20 and P36) keep the same taps, but the
strip's own trees came out about 9 ps shallower: the strip's mean is
342.0 ps at FF against 350.8 ps in P31. At FF the input stage's latest
registers now come 4.5 to 13.1 ps before it (``make clock-groups``), tiles
2 and 3, which take the trunk's clock latest, the nearest, and the top puts
451 hold buffers at the tiles' ``in_data`` pins, 405 of them in those two
tiles. The trunk reaches the tile pins within 9.0 ps at FF and 10.5 ps at
SS. A strip tap one buffer longer takes those buffers away but puts the
strip's latest register about 19 ps later, past the insertion limit from
582.6 ps, and unpadded input gates take them away but give back the
port-register band at 888 ps (record Closure of the 1.125 GHz grade).
Tiles 2 and 3 come last because the trunk's net from its west node was
routed round by the die's south edge, 25 um longer than its twin in the
east. Since run P45 the stream's data, start and end inputs take a larger
hold delay cell in the top instead (see Port budgets), and the top puts 3
hold buffers at the tiles' stream pins (record Instance count of the top).
The clock is as in P36: in P45 the input stage's latest registers come 3.2
to 12.9 ps before the strip's mean at FF, and the trunk reaches the tile
pins within 10.2 ps at FF and 11.0 ps at SS.

The offsets are made for the pin timing of the stream, but sign-off's clock
check, which bounds the port registers at 5% of the period around each
level's mean arrival, asks for no register to be listed apart: in T17 the
tile's port registers lay within 35.1 ps of the tile's mean at SS, against
its bound of 47.2 ps, the input stage being the earliest. In T20, built at
888 ps with the first stages' smallest gates padded (see The 1.125 GHz
grade), they lie within 38.7 ps, the output register being the furthest,
against 47.15 ps at 943 ps and 44.4 ps at 888 ps.

``clk_cfg`` and the shift mode
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the shift mode every register takes ``clk_core``, the ``clk_cfg``
registers through the divider's open gate, so the port budgets count from the
mean over all registers. Until run P22 the tree builder spread ``clk_cfg``
from the gate over the whole strip, with LVT buffers and thin wires that scale
with the corner unlike the trunk. Its registers came 20.4 ps before the
strip's ``clk_core`` registers at FF and 7.2 ps before them at SS, and the
shift mode's mean lay 3.5 ps before the functional one at FF. Since run P25
``clk_cfg`` reaches its registers through a trunk of the same design. The
gate drives only a root buffer beside it, as the pin does, and each
``clk_cfg`` tap is held back by one buffer fewer than the strip taps. With
five strip buffers and three in the ``clk_cfg`` taps, the two clocks' means
lay within 1 ps of each other at FF and at SS, and so did the two modes'
means (P25). The strip's own trees are deeper in some builds than in others,
which the ``clk_cfg`` trunk can't follow. With seven strip buffers and five
in the ``clk_cfg`` taps, ``clk_cfg`` came 13 ps before ``clk_core`` at FF and
18 ps at SS (P30), and with six 10 and 14 ps (P31), so the shift mode's mean
lies 2.0 ps before the functional one at FF and 2.7 ps at SS, against 3.5
and 0.7 ps in P22. Every stream bit keeps its hold above the margin in both
modes, so this costs no hold buffers. In P36, with the strip's trees
shallower, ``clk_cfg`` comes 2.6 ps before ``clk_core`` at FF and 6.2 ps at
SS, and the shift mode's reference 0.5 ps before the functional one at FF
and 1.2 ps at SS; the paths from the counters into the ``clk_cfg`` read
registers then take hold buffers, 489 at the strip's registers against 98
in P31.

Hold in the scan capture cycle (``scan_mode`` on, ``scan_en`` off) is timed
by the functional mode. The same trees clock every register in both, and the
divider's gate passes each ``clk_core`` edge with the same delay whether its
test pin holds it open or the divider enables it. Every ``clk_cfg`` edge is a
``clk_core`` edge, so each launch and capture of the capture cycle between
the two clock groups is one that the functional mode also checks for hold,
on the same paths with the same arrivals, and between registers of one group
the checks are the same ones.

Clock insertion
~~~~~~~~~~~~~~~

``make clock-insertion`` measures insertion and skew on the flat layout, the
top's netlist with the eight tiles' netlists and every level's extracted
parasitics, one corner a session. Times are late arrivals from the corner pin
with the SDC's 5% late derate. ``make clock-groups`` gives each tile
register group's mean and latest arrival against the strip's mean.

.. list-table:: Clock insertion and skew on the flat layout (run P36, either grade)
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - corner
     - ``clk_core`` latest (595)
     - ``clk_cfg`` latest (714)
     - skew over all tiles (100)
     - spread at tile pins
   * - SS
     - 582.6 ps
     - 580.2 ps
     - 85.8 ps
     - 10.5 ps
   * - TT
     - 460.0 ps
     - 448.5 ps
     - 66.9 ps
     - 9.4 ps
   * - FF
     - 395.4 ps
     - 378.6 ps
     - 57.7 ps
     - 9.0 ps

In P31, the layout of release 1.3, these were 579.4, 576.2, 80.5 and 9.8 ps
at SS.

Power grid and IR drop
----------------------

VDD and VSS bumps lie on a 50 um grid over the die, alternating like a
checkerboard, so each rail has one bump per 5,000 um2. Each feeds its rail at
the M9 straps inside a 16 um pad. The requirement allows 3% of 0.7 V at 1.25
times the virus power, which is 2.4% at the virus power. We share it as 0.8%
for the tile and 1.6% for the top, because their drops add and the spreading
from sparse bumps through M8 and M9 dominates.

Inside the tile the grid is M1 and M2 rails with M5 and M6 straps every
5.4 um, closer on M6 (3.35 um) over the prefix count, shifter and assembler
bands, where the virus draws most. That pitch leaves 75% of the M6 tracks
there to signals. The tile's supply pins are its M6 straps. The top's M7 over
the tiles carries only straps (0.544 um every 2.56 um), and M8 and M9 are
nearly solid (1.6 um every 5.2 um).

The block's supply pins are the pieces of the M9 straps under the bumps'
pads and nothing else. The grid builder also gives every strap that reaches
the die's edge a pin there, which would feed the grid from the edges, where
the chip has no supply, so the flow removes those pins (up to run P9 they
stood, and sign-off's drop of the top was fed over them too).

The top grid was sized by an estimate before the floorplan was settled (run
P0, recorded in runs/): at 2.7 W/mm2 of virus power spread over the die it
drops 0.40% when fed at the bump pins and 0.62% when fed at the 16 um pads,
against the top's 1.6%. These figures are estimates, since the power is spread
evenly and not taken from a simulation. At the power of the virus run the
routed tile drops 0.380% (2.66 mV, 25.1 mW a tile) against its 0.8% (run
T12), and the top with its tiles 0.888% (6.22 mV, 214.7 mW) against its
1.6% (run P20), fed at its bumps alone. The two drops add, so at 1.25 times
the virus power the block drops at most 1.57% (11.0 mV) against 3%
(``runs/ir_maps.rst``).

Test
----

Every register is a scan flip-flop and every clock gate takes ``scan_en`` on
its test pin. Registers have synchronous resets or none, because the kit's
scan flip-flops have no asynchronous reset. The flow swaps the flip-flops for
scan flip-flops after the floorplan and stitches eight chains a tile by
location after global placement. Each top chain runs through chain ``j`` of
tiles 0 to 7 and then through the top's own segment, with a lockup latch
where it leaves a tile. Each chain ends on the ``clk_core`` flip-flop of the
strip nearest its ``scan_out`` port, so ``scan_out`` leaves a flip-flop
beside its port and meets the functional output delay, which it could not
from a latch (review change C5). The ports stand under the last tile, while
the stitch ends each segment at the west side of its column, so a step on
the routed database moves each chain's end to the flop nearest its port;
chains that ended up to 587 um away missed the output delay in flat timing
(run record "Scan chain ends beside the scan_out ports", runs P21 and P22).
The kit's scan flip-flops have only an inverting output, so a chain inverts
at every stage and the shift simulation allows for it. ``make
shift-sim-tile`` and ``make shift-sim-top`` shift a random pattern through
every chain of the routed netlists and find each chain's length. The tile's chains hold 879 or 880
flip-flops, the top's 7,438 to 7,455, and the lengths add up to the 59,605
scan flip-flops of the block.

The 1.125 GHz grade
-------------------

The second grade runs ``clk_core`` at 1.125 GHz, timed at 888 ps (888.9 ps
rounded down), and ``clk_cfg`` at half of it, so that the output keeps up
with short frames. At 943 ps a 400G line of back-to-back non-MACsec frames
of 65 to 70 bytes brings more than one output word a cycle, because each
frame takes two output words, and no queue depth can carry that (Output
queue sizing, Streams that no depth carries). The output keeps up with every
400G mix from 1.1236 GHz up (Carvel-SRE interface, 400G envelope), which
1.125 GHz clears.

One layout serves both grades. It is closed at 888 ps and signed off twice,
under the released limits of ``carvel_tile`` and ``carvel_top`` at 943 ps and
under those of ``carvel_tile_1125`` and ``carvel_top_1125`` at 888 ps. A chip
can then use it at either clock with the same GDS, LEF, Liberty and netlist.
What depends on the clock is handed off for each grade: the SDC, the virus
activity and the IR maps drawn from it, since the virus draws more power at
the faster clock.

The grade's targets are the released ones with the two clocks shortened.
Modes, clock names and port prefixes are those of the released levels.

.. list-table:: Targets of the 1.125 GHz grade
   :header-rows: 1
   :widths: 40 60

   * - target
     - figure
   * - ``clk_core`` period
     - 888 ps
   * - ``clk_cfg`` period
     - 1,776 ps
   * - setup
     - at SS, 5% OCV, 28 ps of uncertainty
   * - hold
     - at FF, 8 ps of uncertainty
   * - stream input and output delay at the top
     - 425 ps and 470 ps, not scaled with the period
   * - AXI4-Lite input and output delay
     - 1,040 ps of ``clk_cfg``, not scaled with the period
   * - clock insertion from the corner pin
     - at most 595 ps for ``clk_core`` and 714 ps for ``clk_cfg``
   * - skew across all tiles
     - at most 100 ps
   * - outlines and layers
     - those of the released levels
   * - SLVT share
     - at most 28% at each level
   * - scan shift
     - 100 MHz
   * - input register to output register
     - at most 10 cycles
   * - static IR drop
     - at most 3% at 1.25 times the virus power at TT, with the virus run
       at 888 ps
   * - ``FIFO_DEPTH``
     - 3

Every figure of the constraints that follows the period, the reset bound
among them, is derived from the period, so that each grade's SDC comes from
one source. The RTL counts cycles, not time, so the tile's rules do not
change with the clock. Only the line's pacing does, and ``FIFO_DEPTH`` 3
carries every 400G mix at 888 ps (Output queue sizing, Choice of depth).

At 888 ps every setup path of the released layouts that is timed over one
``clk_core`` cycle loses the 55 ps by which the period shrinks, since the
uncertainty and the port delays stay as they are. Paths timed over a
``clk_cfg`` cycle lose twice that.

.. list-table:: Setup of the released layouts (runs T17 and P31) at 888 ps
   :header-rows: 1
   :widths: 52 24 24

   * - paths
     - at 943 ps
     - at 888 ps, estimated
   * - the tile's least setup
     - +48.9 ps
     - about -6 ps
   * - event paths from the tiles into the counters' clock gates
     - +12.5 ps
     - about -42.5 ps
   * - the tiles' ``in_valid`` pins
     - +87.5 ps
     - +32.5 ps

A placed and routed trial of the released RTL at 888 ps, with the released
flow and only the period changed (runs T18 and P34, record Trial layouts of
the 1.125 GHz grade), found no long path: every register-to-register group
inside the tile kept more than +30 ps. Its three thin spots were physical,
and the released layouts (runs T20 and P36, record Closure of the 1.125 GHz
grade) close them at their causes:

- ``in_valid`` into the input group's clock gates missed by 11.2 ps in the
  tile alone, because it had the 595 ps budget of the other stream inputs,
  whose top share includes hold delay that ``in_valid`` does not have. It
  now has its own budget from the top's measured share (Port budgets), and
  no clock moved. SLVT input gates, the trial's first idea, would have
  clocked the input stage earlier, while the clock check's band for a port
  register is 44.4 ps at 888 ps and the trial's earliest port register
  stood 40.2 ps out.
- Flat hold at the top's ``scan_in`` pins read 4 to 6 ps worse than the
  tile's model because the flat script counted the top's budgets from a
  mean over every register, the tiles' included, and not from the strip's.
  Counted as the plan and sign-off count, those pins keep +11.8 ps at FF in
  the trial.
- The tile's clock spread (80 ps in T18 against 70 ps in T17) came from the
  tree builder, which reached a few small clock gates of the first stages
  through short branches. Those gates now take one buffer each
  (``flow/tile/clock_groups.tcl``), and the spread is 71.5 ps in T20, within
  3 ps over builds one padding step either side.

A path that physical means cannot close is fixed in the RTL. That RTL is
then the RTL of both grades, keeps every behaviour that the interface
specification gives at the ports, and is reviewed as an architecture
change. None was needed.

Verification
------------

The reference model (``model/``) and the self-checking bench (``tb/``) are
written from the interface document. The bench drives all eight ports through
the top and compares every delivered frame and every counter with the model.
An immediate check in every cycle holds every output word's latency to 11
cycles port to port while valid words arrive in every cycle. The tile is
tested where it stands, and its power is taken from the instance of port 0.
``make power-compare`` runs every bench run with that instance replaced by the
routed tile and computes the tile's power for each, so that the virus can be
shown to draw the most on the same routed netlist. ``make power-compare-top``
does the same for the top's own cells on the routed top netlist, with the
tiles as RTL. The virus draws the most at both levels (runs T5 and P10).

.. list-table:: Bench runs
   :header-rows: 1
   :widths: 22 78

   * - run
     - what it covers
   * - ``+test=virus``
     - the power virus: back-to-back 64-byte MACsec frames with an end and a
       start in every word, random payload, valid in every cycle on all
       ports, and AXI writes and reads throughout, so every clock gate is
       open; prints ``virus_start_ns`` and ``virus_end_ns``
   * - ``+test=sustained``
     - a 400G MACsec mix paced at the envelope on all ports; prints
       ``line_gbps``
   * - ``+test=queue``
     - the queue's worst cases at the envelope (MACsec 89 to 103 bytes,
       non-MACsec 71 to 78 bytes)
   * - ``+test=frames``
     - directed frames: the ICV-only end word, the three-completion case,
       SL and padding, both SC values
   * - ``+test=protocol``
     - stray and missing ends, a missing end after a valid gap, over-long
       padding, runts
   * - ``+test=overflow``
     - non-MACsec frames of 65 to 70 bytes at line rate, then whole frames
       lost to the full queue after a missing end
   * - ``+test=policy``
     - pass and drop, a disabled port, another EtherType, a configuration
       write in mid-frame
   * - ``+test=core_reset``, ``+test=cfg_reset``
     - each reset alone in mid-traffic, with an access in the first cycle
       after it ends
   * - ``+test=registers``
     - every register, byte strobes, unmapped addresses, a read and a write
       together, split reads, clears with traffic
   * - ``+test=random +reseed=7``
     - random mixes of all of the above, then again from a full reset with
       seed 7
   * - ``+test=speed_grade +period_ns=0.888``
     - the sustained, queue, overflow and virus tests in turn at 888 ps

Both clock periods
~~~~~~~~~~~~~~~~~~

The bench paces its line from its clock period by the envelope's rule
(Carvel-SRE interface, 400G envelope), and the sign-off of each grade runs
the bench at both periods: the speed grade's run at 888 ps and every other
run at 943 ps. In the speed grade's overflow test the paced ports with 65 to
70 byte frames expect every frame whole, while the unpaced ports and the
frames lost whole after a missing end still force overflows.

The RTL counts cycles, not time, so a run at 888 ps differs from one at
943 ps only in the pacing of its line. The 943 ps runs stay in every
configuration all the same. The queue faults of the review table are caught
only by a stream that fills the third queue entry, and the queue run's
bursts of 71 to 73 byte non-MACsec frames fill it only under the 943 ps
line. At 888 ps only non-MACsec frames of 65 to 70 bytes reach that entry
(Output queue sizing, Choice of depth), and whether a run catches the faults
there depends on how it places those frames. The planted queue faults are
therefore caught by the 943 ps runs.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit eec8b15, the last change to ``rtl/`` and
``model/``. The first full pass of both levels through layout and sign-off
called for no further RTL change: every miss it found was mended in the
floorplan, the scan stitching, the constraints of the layout or the repair
steps. A change to the RTL from here on goes through the review table with
its reason, and both levels are signed off again. The closing pass (runs T12
and P20) changed no RTL. It changed the layout's port buffers, the tile's
stream budgets and the repair margins (review change C6), and the bench
gained directed bursts in its queue run, which the project's faults for
findings R1 and R2 need to be caught. Moving the scan chains' ends beside
their ports (runs P21 and P22) changed no RTL either.

.. include:: queue_bound.rst

Sizing the output queue
~~~~~~~~~~~~~~~~~~~~~~~

The derivation above needs three entries behind the output register at both
periods. At 943 ps only back-to-back non-MACsec frames of 71 to 73 bytes need
that many, and at 888 ps only non-MACsec frames of 65 to 70 bytes, the
streams that the released clock cannot carry. Every MACsec stream needs at
most two. SC=0 frames of 89 to 93 bytes would need three if the hold
released every word whole. A frame that ends in a waiting word leaves the
hold as soon as the next word is late, so its completed words enter the
queue a cycle earlier, clear of the two that the next word completes.

A simulation probe of the tile (not kept in the repository) feeds the RTL at
depth 3 with the words of the derivation's own streams in the cycles in
which the derivation sends them. It compares the queue's count behind the
output register and the cycle of every output word with the derivation, and
agreed with it in every stream that it ran:

* back to back from every start lane for 64 frames at both periods: SC=0
  MACsec frames of 86 to 109 and 150 to 173 bytes, SC=1 MACsec frames of 94
  to 113 and 158 to 178 bytes and non-MACsec frames of 60 to 96, 126 to 156
  and 190 to 212 bytes, and each of these cut short after the frame at which
  the derivation's stop at a frame end gives its figure,
* non-MACsec frames of 71 to 80 bytes with every idle-lane placement from
  start lanes 0 and 32 at both periods,
* at 888 ps, non-MACsec frames of 65 to 70 bytes for 200 frames from every
  start lane with every placement,
* every mix that the derivation finds at two entries or more, at both
  periods, leaving out at 943 ps those with frames of 65 to 70 bytes.

At 943 ps, 1,000 non-MACsec frames of 65 to 70 bytes with one idle lane
after each end in 112 to 6 overflows in the RTL, which is the derivation's
count of entries at the end less the three that fit. The rest of the
derivation is the model's alone: the other lengths, the runs of 200 frames
for each class of start lanes and of 1,000 frames at 888 ps, the idle-lane
placements at other lengths, and the mixes that need at most one entry. The
probe takes its pacing from the derivation, so the envelope's arithmetic is
checked only by the bench. With the queue fault that drops the write-through
planted, the probe sees the counts and output cycles change at both periods.

Bursts of non-MACsec frames of 71 to 73 bytes from a full bucket fill
exactly three entries in every tile at 943 ps, which the queue run drives and
which the queue faults of the review table need to be caught. Depth 2 would
therefore drop words at either period, and depths 3 and 4 both carry every
stream at 888 ps and every stream but the 65 to 70 byte ones at 943 ps. We
keep ``FIFO_DEPTH`` at 3, the one nearest the planned 26,000 cells of the
two.

.. list-table:: Tile size against ``FIFO_DEPTH`` (run T1, synthesis at SS)
   :header-rows: 1
   :widths: 16 20 20 20 24

   * - depth
     - cells
     - flip-flops
     - area (um2)
     - carries the envelope
   * - 2
     - 28,406
     - 6,516
     - 4,238
     - no
   * - 3
     - 29,633
     - 7,037
     - 4,494
     - yes (chosen)
   * - 4
     - 31,696
     - 7,558
     - 4,732
     - yes
   * - 5
     - 33,278
     - 8,079
     - 4,990
     - yes, but a full queue would exceed the latency limit
