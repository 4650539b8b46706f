One buffer for each stream bit (T8 to T12, P11 to P20)
=======================================================

Up to run P9 every stream bit passed two buffers in series about 13 um apart:
the top's port buffer and then the tile's own, on the way in and on the way
out. That is 8,494 cells in the top and as many again in the tiles. We tried
to keep one buffer for each bit, and kept the tile's. The tile is hardened
once and placed eight times, so its own buffers give every copy the same pin
capacitance and drive, and its timing model holds wherever it stands. The
top's buffer sat at the other end of the same wire.

Outputs
-------

Run P11 took out the top's buffer on every stream pin. Sign-off's
electrical check then failed on every output::

    FAIL  electrical   12 of 13 items passed, 100 s
          fail port_buffers: 4176 ports meet logic with no buffer or pad between: out_data[0], ...

Sign-off reads the tile by its timing model, so it sees a tile output pin
drive the port directly and cannot see the buffer inside the tile. The
stream outputs therefore keep the top's buffer, and only the 4,216 stream
inputs lose it (``flow/top/port_buffers.tcl``). The inputs passed the check
in P11 and in every run after it.

Hold at the stream inputs
-------------------------

Without the top's buffer the stream inputs need more hold delay. At FF the
trunk reaches the tiles at different times, and the tiles' input registers
were clocked up to 16.5 ps later against the top's mean arrival than their
data arrived (run P15). The top's repair mended that with two hold buffers a
bit, 8,317 in all, up to 164 ps at SS in front of some tiles. The tile's
port buffer on every stream input but ``in_valid`` then became a hold delay
cell (HB4xp67, 21 ps slower than BUFx2 at FF), kept from resizing
(``flow/tile/global_place.tcl``). ``in_valid`` keeps its BUFx2, because it
opens the input register's clock gates. With the delay on ``in_valid`` too
(run T9), the gates' enable came late at SS and the tile's repair moved the
input registers' clock about 40 ps later, which undid the gain. The delay
cells also took 780 of the tile's own hold buffers, which had done the same
work at the tile's level.

Run P18 then failed sign-off's electrical check again, on three inputs::

    FAIL  electrical   12 of 13 items passed, 131 s
          fail port_buffers: 3 ports meet logic with no buffer or pad between: in_data[3168], in_eof_pos[36], in_eof_pos[42]

Those three were the only stream inputs that the top's repair had left
without a hold buffer, so their ports met the tile pin directly. Sign-off
wants a cell in the top at every stream input, whether or not hold needs
one. In the final runs (T12, P20) the top's buffer at each stream input is
back, as a small hold delay cell (HB1xp67), and the tile's input budget
covers what the top spends up to its pin. Holding the tile's inputs against
15 ps before its own mean arrival instead (run T11) put a hold buffer on
most stream inputs inside every tile and saved fewer in the top.

The measured shares were taken on each routed top at SS, from every die pin
to its tile pin and from every tile pin to its die pin, with the driver of
the SDC. In P20 the inputs take 79.8 ps on average and 131.3 ps at most
before their tile pin, plus 5.2 ps of driver, against the 170 ps in the
tile's input budget of 595 ps. The outputs take 63.0 ps on average and
141.7 ps at most after their tile pin, against the 160 ps in the tile's
output budget of 630 ps.

Repair sessions and margins
---------------------------

Two findings of the timing comparison (``top_correlation.rst``) went in with
these runs. The shift session after routing no longer repairs slew and
capacitance, which had buffered the tiles' event outputs and taken 17 ps
from their setup into the counters' clock gates (P11 read -4.9 ps there at
sign-off). The setup margin of the repair went from 30 to 6 ps, the measured
5.1 ps by which the layout reads setup better than sign-off, rounded up
(run P14). A third functional session after the shift session, and reading
the constraints again after a placement estimate, both cost hold buffers
(P13) and were dropped.

The allowance of 25 ps at the stream inputs before routing stays. Without
it (run P16) the repair before routing buffered these paths at its 8 ps
margin on estimated wires, and the top ended with 1,722 more hold buffers
than with it (P15), where the repair after routing does that work at 5 ps on
extracted wires.

Results
-------

.. list-table:: Instances by run (taps, fill and decap aside)
   :header-rows: 1
   :widths: 14 42 11 11 11 11

   * - run
     - change
     - tile
     - top
     - top hold buffers
     - block
   * - T7, P9
     - before: two buffers for each stream bit
     - 33,895
     - 36,970
     - 9,422
     - 308,130
   * - P12
     - stream inputs unbuffered in the top; shift session without limit repair
     - 33,981
     - 33,438
     - 10,429
     - 305,286
   * - P13
     - a third functional session, with and without reading the constraints again
     - 33,981
     - 36,958, 35,199
     - 13,681, 11,989
     - 308,806, 307,047
   * - P14
     - setup margin 6 ps
     - 33,981
     - 33,368
     - 10,327
     - 305,216
   * - T8, P15
     - tile budgets 595 and 630 ps from the share measured in P14
     - 33,922
     - 35,957
     - 12,706
     - 307,333
   * - P16
     - P15 without the hold allowance before routing
     - 33,922
     - 37,646
     - 14,428
     - 309,022
   * - T9, P17
     - hold delay cells at every stream input, budgets 595 and 630 ps
     - 32,960
     - 37,256
     - 14,413
     - 300,936
   * - T10, P18
     - hold delay cells at the tile's stream inputs, budget 435 ps
     - 32,765
     - 35,298
     - 12,111
     - 297,418
   * - T11, P19
     - inputs held against 15 ps early in the tile
     - 33,296
     - 33,264
     - 10,464
     - 299,632
   * - T12, P20
     - P18 with a hold delay cell as the top's buffer at each stream input, tile budgets 595 and 630 ps
     - 32,854
     - 34,609
     - 7,599
     - 297,441

The counts move by a few thousand between runs that differ in a detail.
Every one of the 4,216 stream inputs and 4,176 stream outputs has nearly the
same hold slack as the other bits of its tile, so a shift of a few
picoseconds in a tile's clock or in a margin decides for thousands of bits
at once whether they get a hold buffer. The tile's own hold buffers fell
from 1,542 to 755 once the delay cell stood at each input.

P20 gives sign-off's electrical check and slack at every corner in both
modes a pass (``--only electrical,slack``, hold +11.1 ps at FF), and is the
layout that the closing sign-off runs take. The block has 10,689 fewer
instances than at P9, 3.5%. The top's hold buffers fell from 9,422 to 7,599
and the tile's from 1,542 to 678.

What was not done
-----------------

Each stream output still passes two plain buffers, the tile's and the top's,
because sign-off wants one in the top. The outputs also carry 2,148 hold
buffers in the top in P20, mostly for the shift mode, whose mean clock
arrival differs. A delay cell as the tile's output buffer would move that
delay into the tile as well. It was not tried.
