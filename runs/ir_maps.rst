Static IR maps and grid current (T12, P20, P22, T17, P31, T20, P36)
===================================================================

The sign-off command leaves the node voltages and resistor currents of its
static IR run in the ``ir`` folder of each level's run. The figures below
come from the release runs of the signed-off layouts, tile run T12 and top
run P20 (``closing_signoff.rst``), at the power of the virus run, 25.1 mW
for the tile and 214.7 mW for the top with its tiles. Every figure and
picture here is made again by::

    make ir-maps grid-current IR_TILE_RUN=T12 IR_TOP_RUN=P20

which writes the four maps to ``runs/`` and the tables to
``build/ir_report``. ``IR_TILE`` and ``IR_TOP`` name other run folders.

The top's two maps in ``runs/`` were drawn again from the release run of
P22, whose scan chains end beside their ports (``chain_ends.rst``), with
``IR_TOP_RUN=P22``. P22's worst nodes are those of P20 in the table below,
with 0.889% (6.22 mV) on VDD and 0.854% (5.98 mV) on VSS, and its peak
currents differ from P20's tables by 0.001 mA/um at most (M1, M2 and M5 on
VDD) at the tables' precision. The tile's maps came out the same, byte for
byte.

Since release 2.1 the four maps in ``runs/`` are those of T20 and P45 at
1.06 GHz, drawn from R9's sign-off runs by ``make ir-maps-1060
IR_MAPS=runs IR_TILE_RUN=T20 IR_TOP_RUN=P45``, and the maps of the
1.125 GHz grade, at its virus power at 888 ps, are
``runs/tile_1125_ir_vdd.png`` and the like, drawn by ``make ir-maps-1125``
with the same settings. The tile's maps came out byte for byte as in
release 2.0. The top's worst nodes are in ``release_2_1.rst``; the tables
below stay those of T12 and P20.

How the figures are made
------------------------

``scripts/ir_map.py`` reads the supply node of every placed instance from
``VDD.voltage.csv`` and ``VSS.voltage.csv``. The drop is 0.7 V minus the
node voltage on VDD and the node voltage on VSS. Each map bin (0.54 um in
the tile, 1.08 um in the top) shows the worst node in it, and bins without
a node take the worst of their neighbours for up to three bins. The tile's
bands are taken from the placed cells of the run's DEF, with each band edge
on the row where the fewest cells of the units on either side lie on the
wrong side. The edges between bands come out within one row of the fences
that the floorplan step printed. The top's run has one node for each tile, in its middle, so each tile is
drawn hatched in the colour of that node. Feeds are those of the run's IR
script. In the tile they are its 34 M6 pin straps of each rail. In the top
they are the M9 strap pieces under the pads (20 for VDD, 19 for VSS). Up to
run P9 the top also had supply pins at the ends of its M7 to M9 straps on
the north and south edges, which fed the grid from places where the chip
has no supply. The flow now removes them, and the top's worst drop rose
from 0.595% to 0.888%.

.. list-table:: Maps
   :header-rows: 1

   * - level
     - VDD
     - VSS
   * - tile
     - ``runs/tile_ir_vdd.png``
     - ``runs/tile_ir_vss.png``
   * - top
     - ``runs/top_ir_vdd.png``
     - ``runs/top_ir_vss.png``

Drop at virus power
-------------------

.. list-table:: Worst node of each level and rail (T12, P20)
   :header-rows: 1
   :widths: 12 18 16 26 28

   * - level, rail
     - worst drop
     - place (um)
     - node
     - under it
   * - tile, VDD
     - 2.58 mV (0.369%)
     - 14.90, 63.45
     - ``u_assembler._08493_``
     - the assembler band, near its south edge
   * - tile, VSS
     - 2.66 mV (0.380%)
     - 52.30, 144.18
     - ``output850``
     - port buffer rows on the north edge, above the output queue band
   * - top, VDD
     - 6.22 mV (0.888%)
     - 352.51, 13.23
     - ``clock_strip_4_buffer``
     - top row of the strip under ``u_tile_4``, at the trunk's tap for the
       strip, half way between two rows of pads
   * - top, VSS
     - 5.98 mV (0.854%)
     - 21.20, 162.00
     - ``output4684``
     - the band above ``u_tile_0``, among the stream output buffers, north
       of the last row of pads

In the top the worst nodes lie in the strip and in the band above the
tiles, both narrow and on the die's long edges, outside the three rows of
pads at 31.8, 81.8 and 131.8 um. The tiles' own nodes in the top run read
2.47 to 4.73 mV on VDD. Each level stays within its share of the budget,
0.8% for the tile and 1.6% for the top.

Both levels together
--------------------

The drops of the two levels add, and a static drop scales with current.
For each rail we therefore add the tile's worst node to the top's worst
node, both at virus power, and multiply the sum by 1.25. The limit is 3% of
0.7 V, 21 mV (``ir_map.py combine``):

.. list-table:: Worst drop of both levels at 1.25 times virus power
   :header-rows: 1

   * - rail
     - tile (mV)
     - top (mV)
     - sum at virus power (mV)
     - sum at 1.25 times (mV)
     - limit (mV)
   * - VDD
     - 2.58
     - 6.22
     - 8.80
     - 11.00
     - 21.0
   * - VSS
     - 2.66
     - 5.98
     - 8.64
     - 10.80
     - 21.0

The sum, 11.0 mV or 1.57% of 0.7 V, is an upper bound, because the top's
worst nodes lie in the strip and the band, where no tile drop adds to them.

Grid current
------------

``scripts/grid_current.py`` reads ``VDD.current.csv`` and
``VSS.current.csv``. Each row is one resistor of the solver's mesh with its
current in amperes. A row between two layers is a via (V1 joins M1 and M2),
and a row on one layer is a piece of wire. Its width is that of the
supply wire in the run's DEF that holds both ends, or, in the top, of the
tile abstract's M6 pin. The tables give the peak of each layer and the peak
of current over width. The kit's technology LEF gives no current density
limit, so none is judged.


.. list-table:: Peak grid current of carvel_tile under the virus, run T12
   :header-rows: 1

   * - layer
     - kind
     - width (um)
     - VDD peak (mA)
     - VDD peak per width (mA/um)
     - VSS peak (mA)
     - VSS peak per width (mA/um)
   * - M1
     - rail
     - 0.018
     - 0.014
     - 0.788
     - 0.014
     - 0.791
   * - V1
     - via
     -
     - 0.022
     -
     - 0.023
     -
   * - M2
     - rail
     - 0.018
     - 0.022
     - 1.220
     - 0.024
     - 1.332
   * - V2
     - via
     -
     - 0.063
     -
     - 0.068
     -
   * - V3
     - via
     -
     - 0.063
     -
     - 0.068
     -
   * - V4
     - via
     -
     - 0.063
     -
     - 0.068
     -
   * - M5
     - strap
     - 0.12
     - 0.116
     - 0.970
     - 0.112
     - 0.930
   * - V5
     - via
     -
     - 0.196
     -
     - 0.201
     -
   * - M6
     - strap
     - 0.288
     - 0.000
     - 0.000
     - 0.000
     - 0.000


.. list-table:: Peak grid current of carvel_top under the virus, run P20
   :header-rows: 1

   * - layer
     - kind
     - width (um)
     - VDD peak (mA)
     - VDD peak per width (mA/um)
     - VSS peak (mA)
     - VSS peak per width (mA/um)
   * - M1
     - rail
     - 0.018
     - 0.018
     - 0.997
     - 0.014
     - 0.764
   * - V1
     - via
     -
     - 0.024
     -
     - 0.027
     -
   * - M2
     - rail
     - 0.018
     - 0.027
     - 1.518
     - 0.023
     - 1.264
   * - V2
     - via
     -
     - 0.069
     -
     - 0.064
     -
   * - V3
     - via
     -
     - 0.069
     -
     - 0.064
     -
   * - V4
     - via
     -
     - 0.069
     -
     - 0.064
     -
   * - M5
     - strap
     - 0.12
     - 0.109
     - 0.907
     - 0.107
     - 0.891
   * - V5
     - via
     -
     - 0.157
     -
     - 0.148
     -
   * - M6
     - strap and tile pin
     - 0.288
     - 2.148
     - 7.458
     - 2.498
     - 8.674
   * - V6
     - via
     -
     - 1.949
     -
     - 2.366
     -
   * - M7
     - strap
     - 0.544
     - 1.465
     - 2.693
     - 1.239
     - 2.278
   * - V7
     - via
     -
     - 0.797
     -
     - 0.906
     -
   * - M8
     - strap
     - 1.6
     - 3.275
     - 2.047
     - 2.114
     - 1.321
   * - V8
     - via
     -
     - 0.642
     -
     - 1.178
     -
   * - M9
     - strap
     - 1.6
     - 3.818
     - 2.386
     - 1.994
     - 1.246

The tile's M6 straps carry no current, because they are its pins and its
run holds them at the supply over their whole length. Its largest current
is in the V5 vias under them. In the top run each tile draws its current
along its M6 pins to the middle of the tile. The M6 peaks lie at 117.7 um
and 506.0 um, the middles of ``u_tile_1`` and ``u_tile_6``. The top's M6
and V6 figures therefore describe the tile's abstract and not its grid.

The solver also links nodes that lie off the centre line of one 1.6 um
strap, so 21,607 of the top's M8 rows and 14,888 of its M9 rows on VDD run
at a slant. The top's largest current, 3.82 mA on M9, is such a link at the
north-east corner of the VDD pad centred at 262.1, 81.8 um, where the
current leaves the pad.

Checks of the scripts
---------------------

Both scripts stop with an error on a file they cannot read or a line they
cannot parse. A file cut at a line end still parses, so ``ir_map.py`` also
needs a node for every placed instance of the DEF, and ``grid_current.py``
needs as many rows as the solver's log counts resistors. A copy of the
tile's run with cut files was seen to fail each way::

    $ head -c 2000000 VDD.voltage.csv (cut inside line 42396)
    ir_map: error: build/h_ir/bad_tile/ir/VDD.voltage.csv:42396: cannot parse 'FILLER_58_'
    $ head -n 50000 VDD.voltage.csv (cut at a line end)
    ir_map: error: build/h_ir/bad_tile/ir/VDD.voltage.csv: no node for 31620 of 81619 placed instances, such as hold9486
    $ head -c 3000000 VDD.current.csv
    grid_current: error: build/h_ir/bad_tile/ir/VDD.current.csv:63150: cannot parse 'M1,18.8820,119.0700,M2,18'
    $ head -n 100000 VDD.current.csv
    grid_current: error: build/h_ir/bad_tile/ir/VDD.current.csv: 99999 resistors, but the solver's log counts 359031

``make ir-maps`` on that copy stopped with an error as well. A missing
file and a ``combine`` without the top's VSS record also gave errors. The
worst drops found by ``ir_map.py`` are those of the run's logs and of the
sign-off report. The checks of the scripts were run on a copy of the R1
tile run.

Not covered
-----------

* No IR analysis was run here. Every figure is read from the sign-off runs
  of T12, P20 and P22.
* The voltage files hold one node for each instance, so the maps show the
  drop where cells sit, not on the straps between them. Each tile in the
  top is a single node.
* The pads' own current is left out of the sign-off run, and dynamic drop
  was not analysed.
* Current density is reported without a limit, because the kit gives none.

Runs T17 and P31 (release 1.2)
------------------------------

The four maps in ``runs/`` are now those of the release run R5 on the
layouts of T17 and P31 (``release_1_2.rst``), drawn by ``make ir-maps
grid-current IR_TILE_RUN=T17 IR_TOP_RUN=P31`` on that run's results. The
virus power reads 25.6 mW for the tile and 217.6 mW for the top with its
tiles.

.. list-table:: Worst node of each level and rail (T17, P31)
   :header-rows: 1
   :widths: 12 18 16 30 24

   * - level, rail
     - worst drop
     - place (um)
     - node
     - under it
   * - tile, VDD
     - 2.43 mV (0.347%)
     - 15.42, 63.45
     - ``u_assembler._07377_``
     - the assembler band, near its south edge, as in T12
   * - tile, VSS
     - 2.52 mV (0.359%)
     - 45.85, 16.20
     - ``clkbuf_leaf_0_u_locator_g_data_4__u_data__001_``
     - the locator band near the south edge
   * - top, VDD
     - 6.37 mV (0.910%)
     - 585.95, 13.77
     - ``clock_strip_7_delay_0_buffer``
     - the strip under ``u_tile_7``, at the first of the seven delay
       buffers of its strip tap
   * - top, VSS
     - 5.95 mV (0.850%)
     - 603.86, 162.00
     - ``output7567``
     - the band above ``u_tile_7``, among the stream output buffers

The top's worst VDD node moved to a strip tap's delay buffers, which switch
every cycle and stand together beside the tile's clock pin; it reads
0.15 mV more than P22's worst node. Added, at 1.25 times the virus power the two levels drop at most
11.00 mV on VDD and 10.58 mV on VSS, against 21 mV.

