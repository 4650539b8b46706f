Bench power over the whole block (T12, P20, P22, T17, P31)
==========================================================

The block draws the sum of its eight tiles and the top's own cells, and the
virus has to be the heaviest run for every one of them. ``make
power-compare-block`` takes the power of every bench run for each tile on
the routed tile of run T12 and for the top's own cells on the routed top
of run P20, at TT with the SPEF of each layout, and adds them up. It fails unless
the virus run draws the most at every tile, at the top's cells and in the
block total. The bench is that of commit b8e5a7d.

How the figures were taken
--------------------------

Every run loads the eight ports differently, if only through its random
payload, and several do it on purpose (the policy run disables a port, the
queue run sends each port bursts of its own length and count), so each tile is
taken with the activity of its own port. We first built one simulation with
the routed top and all eight routed tiles, but the simulator flattens every
instance and its build passed 16 GB and 27 minutes without leaving the
translation step, so we stopped it.

The block therefore runs as RTL with one routed copy of the tile placed next
to the eight RTL tiles. The copy takes the inputs of the tile of the port
named at run time (``+power_port``) and drives nothing, and every run goes
once for each port, 96 simulations in all. A tile's inputs do not depend on
its outputs, so the copy switches as the tile of that port does. Its
activity is recorded over the same window as at the tile level (the virus
run's steady window, every other run from the release of the tile's reset
to its end), and the tile's power comes from the routed tile netlist with
that activity. Port 0 gives a check. Its copy draws 25.999 mW in the virus
run, and the routed tile in place of tile 0 (``make power-compare``) gives
the same from its own activity file once that file is cleaned as below.

The top's own cells come from the top-level comparison (``make
power-compare-top``) run inside the same target, which simulates the routed
top with RTL tiles. Each run covers the same window in all nine parts, which
the target checks, so the parts add up to one workload.

The simulator's VCD writer puts out the value of a signal outside the
recorded scope with neither its code nor a line end, so a stray 0 or 1 sticks
to the front of the next line, and the power tool then drops that line. It
is often a timestamp: in the virus window of tile 0, 1,884 stray values hid
1,254 of the 5,021 timestamps. The tiles' files are cleaned as they are
written. For tile 0 in the virus run this moves the power from 25.936 to
25.999 mW (+0.24%). The tile-level and top-level comparisons still read the
files as written, and so do the top's cells here.

Results
-------

The virus run draws the most in every part::

    u_tile_0: The virus run draws the most: 25.796 mW, against 11.997 mW for test=overflow
    u_tile_1: The virus run draws the most: 25.258 mW, against 12.040 mW for test=overflow
    u_tile_2: The virus run draws the most: 25.476 mW, against 12.386 mW for test=overflow
    u_tile_3: The virus run draws the most: 25.369 mW, against 12.193 mW for test=overflow
    u_tile_4: The virus run draws the most: 24.935 mW, against 12.335 mW for test=queue
    u_tile_5: The virus run draws the most: 25.367 mW, against 12.124 mW for test=queue
    u_tile_6: The virus run draws the most: 26.424 mW, against 12.445 mW for test=overflow
    u_tile_7: The virus run draws the most: 26.630 mW, against 12.505 mW for test=overflow
    top: The virus run draws the most: 13.778 mW, against 8.368 mW for test=overflow
    The virus run draws the most in every part and in total: 219.033 mW, against 104.777 mW for test=overflow (109.0% more)

.. list-table:: Power of each part (mW, TT)
   :header-rows: 1

   * - run
     - tile 0
     - tile 1
     - tile 2
     - tile 3
     - tile 4
     - tile 5
     - tile 6
     - tile 7
     - top
     - block
   * - ``+test=virus``
     - 25.796
     - 25.258
     - 25.476
     - 25.369
     - 24.935
     - 25.367
     - 26.424
     - 26.630
     - 13.778
     - 219.033
   * - ``+test=sustained``
     - 11.620
     - 11.705
     - 11.582
     - 11.671
     - 11.705
     - 11.688
     - 11.610
     - 11.576
     - 6.420
     - 99.577
   * - ``+test=queue``
     - 11.597
     - 11.414
     - 11.733
     - 11.940
     - 12.335
     - 12.124
     - 11.103
     - 10.993
     - 7.985
     - 101.224
   * - ``+test=frames``
     - 8.173
     - 8.693
     - 8.323
     - 8.945
     - 8.260
     - 8.406
     - 8.758
     - 8.019
     - 5.797
     - 73.374
   * - ``+test=protocol``
     - 4.755
     - 4.699
     - 4.680
     - 4.663
     - 4.450
     - 3.763
     - 4.298
     - 4.144
     - 5.335
     - 40.787
   * - ``+test=overflow``
     - 11.997
     - 12.040
     - 12.386
     - 12.193
     - 11.526
     - 11.317
     - 12.445
     - 12.505
     - 8.368
     - 104.777
   * - ``+test=policy``
     - 7.006
     - 7.778
     - 8.629
     - 7.272
     - 8.260
     - 7.660
     - 8.689
     - 7.622
     - 5.971
     - 68.887
   * - ``+test=core_reset``
     - 6.006
     - 5.891
     - 5.758
     - 5.564
     - 5.694
     - 5.880
     - 5.832
     - 5.729
     - 5.889
     - 52.243
   * - ``+test=cfg_reset``
     - 4.704
     - 4.371
     - 4.259
     - 4.221
     - 4.385
     - 4.494
     - 4.030
     - 4.130
     - 5.401
     - 39.995
   * - ``+test=registers``
     - 1.697
     - 1.530
     - 1.567
     - 1.868
     - 1.831
     - 2.647
     - 1.558
     - 1.639
     - 4.628
     - 18.965
   * - ``+test=random``
     - 6.697
     - 6.768
     - 7.190
     - 6.533
     - 5.911
     - 7.022
     - 6.494
     - 5.802
     - 6.122
     - 58.539
   * - ``+test=random +seed=7``
     - 7.498
     - 7.140
     - 6.616
     - 6.505
     - 6.913
     - 6.853
     - 6.394
     - 6.890
     - 6.173
     - 60.982

No run comes near the virus anywhere. At every tile the next run is the
overflow or the queue run, at 12.0 to 12.5 mW against 24.9 to 26.6 mW, and
at the top's cells it is the overflow run (8.368 against 13.778 mW). In
total the virus draws 219.0 mW against 104.8 mW for the overflow run.

The ports differ most in the registers run (1.53 to 2.65 mW), the protocol
run (3.76 to 4.76 mW) and the policy run (7.01 to 8.69 mW). The virus itself
spreads by 7% between ports (24.94 to 26.63 mW) because each port gets its
own random payload. Tile 0 times eight would put the tiles at 206.4 mW in
the virus run against the 205.3 mW taken port by port, and at 56.0 against
62.9 mW in the policy run.

The top's cells give the figures of ``make power-compare-top`` on the same
netlist (13.778 mW for the virus), and tile 0 those of ``make
power-compare`` (25.732 mW for the virus) to within 0.3%, the difference
coming from the cleaned files. On the layouts of runs T7 and P9 the same
target gave 220.7 mW for the virus against 108.6 mW for the overflow run.

What was not checked
--------------------

- The whole block on gates in one simulation, for the reason above.
- The scan inputs of tiles 1 to 7. On silicon each takes the previous
  tile's ``scan_out``, the last flip-flop of a chain, which toggles in
  functional mode. Here it is held at 0, since the RTL tile ties
  ``scan_out`` low. This touches 8 scan inputs of each tile and the lockup
  latches behind them.
- The wires driven by the tiles' outputs, which belong to neither part, as
  in run P10.
- Glitches, since the simulation has no delays, as at both levels.
- The SPEF is that of each layout. The sign-off extracts its own, and its
  virus power of the tile was 2.5% lower in run T5.
- The top's cells read files that still hold the stray values.
- The removal of the tiles' activity files after the analysis (all but the
  virus and registers runs, which the self-test needs) came after the full
  run. There the same files were removed by hand.

The self-test (``make power-compare-block-selftest``) failed the block on a
tile whose virus activity was swapped for the registers run's, on a missing
activity file, on a part's results without the virus row, and on a total
inflated past the virus. The tile-level self-test, run on the files of tile
3, failed on its three bad inputs as it should.

``make power-compare-block`` took 60 minutes on 6 threads beside other runs
(97.5 minutes on 4 threads for T7 and P9), its self-test 4.1 minutes and
``make virus-activity`` 3.5 minutes. The self-test passed on the results of
both pairs of layouts::

    Self-test: the block comparison failed on a swapped tile, a missing activity file, a missing figure and an inflated total, as it should

Run P22
-------

``make power-compare-block POWER=build/power_p22 POWER_JOBS=4`` on the
routed tile of T12 and the routed top of P22, whose scan chains end beside
their ports (``chain_ends.rst``), took 79 minutes beside the top's release
run. It passed::

    u_tile_0: The virus run draws the most: 25.796 mW, against 11.997 mW for test=overflow
    u_tile_1: The virus run draws the most: 25.258 mW, against 12.040 mW for test=overflow
    u_tile_2: The virus run draws the most: 25.476 mW, against 12.386 mW for test=overflow
    u_tile_3: The virus run draws the most: 25.369 mW, against 12.193 mW for test=overflow
    u_tile_4: The virus run draws the most: 24.935 mW, against 12.335 mW for test=queue
    u_tile_5: The virus run draws the most: 25.367 mW, against 12.124 mW for test=queue
    u_tile_6: The virus run draws the most: 26.424 mW, against 12.445 mW for test=overflow
    u_tile_7: The virus run draws the most: 26.630 mW, against 12.505 mW for test=overflow
    top: The virus run draws the most: 13.787 mW, against 8.376 mW for test=overflow
    The virus run draws the most in every part and in total: 219.042 mW, against 104.785 mW for test=overflow (109.0% more)

The block's figures are P20's to 0.1 mW; the top's own cells read 13.787 mW
under the virus against 13.778 mW. The self-test on these results
(4.1 minutes) failed its four bad inputs as it should::

    Self-test: the block comparison failed on a swapped tile, a missing activity file, a missing figure and an inflated total, as it should

``make handoff HANDOFF_RUN=P22 POWER=build/power_p22`` then
wrote the 37 files of the hand-off from this build, with the virus
activity of this run, in 4.4 minutes.

Runs T17 and P31 (release 1.2)
------------------------------

``make signoff`` now ends with ``make power-compare-block``, and the release
run R5 ran it on T17 and P31 with ``POWER_JOBS=8`` (40 minutes). It
passed::

    u_tile_0: The virus run draws the most: 26.249 mW, against 12.450 mW for test=overflow
    u_tile_1: The virus run draws the most: 25.692 mW, against 12.492 mW for test=overflow
    u_tile_2: The virus run draws the most: 25.927 mW, against 12.839 mW for test=overflow
    u_tile_3: The virus run draws the most: 25.803 mW, against 12.645 mW for test=overflow
    u_tile_4: The virus run draws the most: 25.379 mW, against 12.792 mW for test=queue
    u_tile_5: The virus run draws the most: 25.801 mW, against 12.582 mW for test=queue
    u_tile_6: The virus run draws the most: 26.853 mW, against 12.897 mW for test=overflow
    u_tile_7: The virus run draws the most: 27.058 mW, against 12.956 mW for test=overflow
    top: The virus run draws the most: 13.034 mW, against 8.147 mW for test=overflow
    The virus run draws the most in every part and in total: 221.796 mW, against 108.179 mW for test=overflow (105.0% more)

.. list-table:: Virus and sustained runs against release 1.1 (mW)
   :header-rows: 1
   :widths: 34 22 22 22

   * - part
     - run
     - T12, P22
     - T17, P31
   * - tile on its own (``make power-compare``)
     - virus, next, sustained
     - 25.732, 11.984, 11.607
     - 26.186, 12.437, 12.091
   * - top's own cells (``make power-compare-top``)
     - virus, next, sustained
     - 13.787, 8.376, 6.424
     - 13.034, 8.147, 6.530
   * - whole block
     - virus, next, sustained
     - 219.042, 104.785, 99.58
     - 221.796, 108.179, 103.555

Each tile draws 0.45 to 0.48 mW more in every run. Its only added cells that
switch in every run, whatever the stream does, are the 157 clock buffers in
front of its later stages; the power was not split cell by cell. The top's
own cells draw 0.75 mW less under the virus, with 7,036 fewer hold buffers,
most of them on stream bits that toggle at the virus's full rate.

