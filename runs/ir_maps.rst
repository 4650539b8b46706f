Static IR maps and grid current (R1)
====================================

The sign-off command leaves the node voltages and resistor currents of its
static IR run in the ``ir`` folder of each level's run. The figures below
come from the run folders of the release rehearsal R1
(``build/signoff/carvel_tile`` and ``build/signoff/carvel_top``), whose
layouts came out as tile run T7 and top run P9. Both runs are at the power
of the virus run, 25.3 mW for the tile and 217.0 mW for the top with its
tiles. The final sign-off runs will write the same files, and their figures
will replace these. Every figure and picture here is made again by::

    make ir-maps grid-current IR_TILE_RUN="T7 (R1)" IR_TOP_RUN="P9 (R1)"

which writes the four maps to ``runs/`` and the tables to
``build/ir_report``. ``IR_TILE`` and ``IR_TOP`` name other run folders.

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
they are the M9 strap pieces under the pads (20 for VDD, 19 for VSS) and
the ends of the M9 straps on the north and south edges.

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

.. list-table:: Worst node of each level and rail (tile T7, top P9, R1 layouts)
   :header-rows: 1
   :widths: 12 18 16 26 28

   * - level, rail
     - worst drop
     - place (um)
     - node
     - under it
   * - tile, VDD
     - 2.52 mV (0.360%)
     - 46.79, 143.91
     - ``output799``
     - port buffer rows on the north edge, above the output queue band
   * - tile, VSS
     - 2.83 mV (0.405%)
     - 41.61, 143.64
     - ``output759``
     - port buffer rows on the north edge, above the output queue band
   * - top, VDD
     - 4.16 mV (0.595%)
     - 1.67, 4.59
     - ``clock_divider_delay_0_buffer``
     - west end of the strip at the south-west corner, among cells of
       ``u_port_0``, ``u_slave`` and ``u_clock_reset``
   * - top, VSS
     - 3.73 mV (0.532%)
     - 430.92, 12.96
     - ``clock_strip_5_delay_2_buffer``
     - strip below ``u_tile_5``, in the region of ``u_port_5``

In the tile both rails drop most in the four free rows along the north
edge, where the output port buffers stand. The rows just below them reach
at most 0.91 mV. Away from that edge the worst node is a clock leaf buffer
of the byte shifter (at 41.26, 61.83 um), with 2.40 mV on VDD and 2.54 mV
on VSS, in the bright row at the top of the shifter band in the maps.

In the top the worst nodes lie in the strip, which is 13 um high and lies
south of the first row of pads. The tiles' own nodes in the top run read
2.18 to 3.79 mV on VDD and 2.42 to 3.69 mV on VSS, and the band above the
tiles reads up to 3.19 mV and 3.29 mV. Each level stays within its share
of the budget, 0.8% for the tile and 1.6% for the top.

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
     - 2.52
     - 4.16
     - 6.69
     - 8.36
     - 21.0
   * - VSS
     - 2.83
     - 3.73
     - 6.56
     - 8.20
     - 21.0

The sum is an upper bound, because the top's worst node lies in the strip,
where no tile drop adds to it. The top's sign-off record adds the worst
rail of each level instead (4.16 mV and 2.83 mV), which gives 8.74 mV at
1.25 times, or 1.25% of 0.7 V, also within the limit.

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

.. list-table:: Peak grid current of the tile under the virus (T7, R1)
   :header-rows: 1

   * - layer
     - kind
     - width (um)
     - VDD peak (mA)
     - VDD per width (mA/um)
     - VSS peak (mA)
     - VSS per width (mA/um)
   * - M1
     - rail
     - 0.018
     - 0.015
     - 0.813
     - 0.014
     - 0.789
   * - V1
     - via
     -
     - 0.024
     -
     - 0.021
     -
   * - M2
     - rail
     - 0.018
     - 0.022
     - 1.220
     - 0.022
     - 1.213
   * - V2, V3, V4
     - via stack
     -
     - 0.061
     -
     - 0.071
     -
   * - M5
     - strap
     - 0.12
     - 0.124
     - 1.037
     - 0.119
     - 0.994
   * - V5
     - via
     -
     - 0.214
     -
     - 0.216
     -
   * - M6
     - pin strap
     - 0.288
     - 0.000
     - 0.000
     - 0.000
     - 0.000

.. list-table:: Peak grid current of the top under the virus (P9, R1)
   :header-rows: 1

   * - layer
     - kind
     - width (um)
     - VDD peak (mA)
     - VDD per width (mA/um)
     - VSS peak (mA)
     - VSS per width (mA/um)
   * - M1
     - rail
     - 0.018
     - 0.016
     - 0.864
     - 0.013
     - 0.719
   * - V1
     - via
     -
     - 0.025
     -
     - 0.022
     -
   * - M2
     - rail
     - 0.018
     - 0.025
     - 1.381
     - 0.021
     - 1.192
   * - V2, V3, V4
     - via stack
     -
     - 0.068
     -
     - 0.064
     -
   * - M5
     - strap
     - 0.12
     - 0.102
     - 0.851
     - 0.091
     - 0.761
   * - V5
     - via
     -
     - 0.168
     -
     - 0.147
     -
   * - M6
     - strap and tile pin
     - 0.288
     - 1.906
     - 6.618
     - 2.099
     - 7.288
   * - V6
     - via
     -
     - 1.712
     -
     - 2.153
     -
   * - M7
     - strap
     - 0.544
     - 1.263
     - 2.322
     - 1.270
     - 2.335
   * - V7
     - via
     -
     - 0.649
     -
     - 0.904
     -
   * - M8
     - strap
     - 1.6
     - 2.507
     - 1.567
     - 1.692
     - 1.057
   * - V8
     - via
     -
     - 1.022
     -
     - 0.804
     -
   * - M9
     - strap
     - 1.6
     - 3.247
     - 2.029
     - 2.503
     - 1.564

The tile's M6 straps carry no current, because they are its pins and its
run holds them at the supply over their whole length. Its largest current
is in the V5 vias under them. In the top run each tile draws its current
along its M6 pins to the middle of the tile. The M6 peaks lie at 117.70 um
and 506.50 um, the middles of ``u_tile_1`` and ``u_tile_6``. The top's M6
and V6 figures therefore describe the tile's abstract and not its grid.

The solver also links nodes that lie off the centre line of one 1.6 um
strap, so 21,607 of the top's M8 rows and 15,238 of its M9 rows on VDD run
at a slant. The top's largest current, 3.25 mA on M9, is such a link at the
north-east corner of the VDD pad that spans 254.12 to 270.12 um in x and
73.81 to 89.81 um in y, where the current leaves the pad.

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
sign-off report (2.52 and 2.83 mV in the tile, 4.16 and 3.73 mV in the top).

Not covered
-----------

* No IR analysis was run here. Every figure is read from the sign-off runs
  of R1.
* The voltage files hold one node for each instance, so the maps show the
  drop where cells sit, not on the straps between them. Each tile in the
  top is a single node.
* The pads' own current is left out of the sign-off run, and dynamic drop
  was not analysed.
* Current density is reported without a limit, because the kit gives none.
